"""Input lane, sync and output frames"""
import binascii
import random

import pytest

from l1tf import formats
from test_crc import crc32_mpeg2_from_zlib

K28_5, K28_1, K27_7, K29_7 = 0x1BC, 0x13C, 0x1FB, 0x1FD


def test_lane_frame_positions():
    stubs = [0x12345640, 0xFFFFFFC0]
    frame = formats.build_lane_frame(0x0102, stubs)
    assert len(frame) == 250
    assert frame[:3] == [K27_7, 0x01, 0x02]
    assert frame[3:11] == [0x12, 0x34, 0x56, 0x40, 0xFF, 0xFF, 0xFF, 0xC0]
    assert frame[11:246] == [K28_5] * 235
    data = bytes([0x01, 0x02, 0x12, 0x34, 0x56, 0x40, 0xFF, 0xFF, 0xFF, 0xC0, 2])
    crc = binascii.crc_hqx(data, 0xFFFF)
    assert frame[246:] == [K29_7, 2, crc >> 8, crc & 0xFF]


def test_lane_frame_full_and_empty():
    rng = random.Random(60)
    stubs = [rng.randrange(1 << 26) << 6 for _ in range(60)]
    frame = formats.build_lane_frame(7, stubs)
    assert frame[3 + 4 * 59] == stubs[59] >> 24
    assert frame[243:246] == [K28_5] * 3 and frame[246:248] == [K29_7, 60]
    empty = formats.build_lane_frame(7, [])
    crc = binascii.crc_hqx(bytes([0, 7, 0]), 0xFFFF)
    assert empty[3:246] == [K28_5] * 243 and empty[246:] == [K29_7, 0, crc >> 8, crc & 0xFF]
    parsed = formats.parse_lane_frame(frame)
    assert parsed["errors"] == [] and parsed["stubs"] == stubs and parsed["event"] == 7
    bad = formats.parse_lane_frame(formats.build_lane_frame(7, stubs, bad_crc=True))
    assert "crc" in bad["errors"]


def test_sync_frame():
    frame = formats.build_sync_frame(0xBEEF)
    assert frame[:3] == [K28_1, 0xBE, 0xEF] and frame[3:] == [K28_5] * 247
    assert formats.parse_sync_frame(frame) == 0xBEEF
    assert formats.parse_sync_frame(formats.idle_frame()) is None


def test_invalid_symbol_ends_stubs():
    stubs = [(0x100 + k) << 6 for k in range(6)]
    frame = formats.build_lane_frame(7, stubs)
    frame[16] = formats.INVALID
    parsed = formats.parse_lane_frame(frame)
    assert parsed["header"] and parsed["stubs"] == stubs[:3]
    assert "code error" in parsed["errors"]
    sync = formats.build_sync_frame(0x0C01)
    sync[1] = formats.INVALID
    assert formats.parse_sync_frame(sync) is None
    assert formats.character_text(formats.INVALID) == "200"
    assert formats.parse_character_text("200") == formats.INVALID
    with pytest.raises(ValueError):
        formats.parse_character_text("201")


def test_lane_merge_order():
    a, b = ["a0", "a1", "a2"], ["b0"]
    merged = formats.merge_lanes(a, b)
    assert [m[0] for m in merged] == ["a0", "b0", "a1", "a2"]
    assert [(m[1], m[2]) for m in merged] == [(0, 0), (1, 0), (0, 1), (0, 2)]
    merged = formats.merge_lanes([], ["b0", "b1"])
    assert [m[0] for m in merged] == ["b0", "b1"]
    merged = formats.merge_lanes(list(range(60)), list(range(100, 160)))
    assert len(merged) == 120 and merged[118][0] == 59 and merged[119][0] == 159


def test_output_frame_and_lanes():
    header = formats.pack_header(9, tracks=3, roads=2, combinations=5)
    tracks = [0x1111111111111111, 0x2222222222222222, 0x3333333333333333]
    words = formats.build_output_frame(header, tracks)
    assert len(words) == 5
    data = b"".join(w.to_bytes(8, "big") for w in [header] + tracks)
    assert words[-1] == (9 << 48) | (5 << 32) | crc32_mpeg2_from_zlib(data)
    lanes = formats.output_lane_characters(words)
    assert lanes[0][0] == K27_7 and lanes[1][0] == K27_7
    assert lanes[0][1:9] == list(header.to_bytes(8, "big"))
    assert lanes[1][1:9] == [0x11] * 8
    assert lanes[0][9:17] == [0x22] * 8
    assert len(lanes[0]) == 1 + 24 and len(lanes[1]) == 1 + 16
    assert formats.parse_output_lanes(lanes[0] + [K28_5], lanes[1] + [K28_5]) == words


def test_longest_frame_fits_the_period():
    words = formats.build_output_frame(formats.pack_header(0, tracks=48), [0] * 48)
    lanes = formats.output_lane_characters(words)
    assert len(words) == 50 and len(lanes[0]) == len(lanes[1]) == 201
    assert 201 * 20e-9 < 5e-6


def test_flagged_empty_frame():
    words = formats.flagged_empty_frame(3, reset=1, bad_lanes=0x801)
    assert len(words) == 2
    assert words[0] == (3 << 48) | (1 << 38) | (0x801 << 24)
    assert words[1] >> 32 == (3 << 16) | 2
