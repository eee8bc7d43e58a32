"""Committed test cases against a second reading of the formats"""
import os
from functools import lru_cache
from pathlib import Path

import pytest

import reference

ROOT = Path(__file__).resolve().parents[2]
CASES = Path(os.environ.get("L1TF_CASES", ROOT / "tests" / "cases"))
DATA = Path(os.environ.get("L1TF_DATA", ROOT / "data"))
REQUIRED = ["ci_short", "nominal", "busy", "caps", "dr1_adjacent", "dr2_fullrate", "lane_order", "dup_chain"]
NAMES = sorted(set(REQUIRED) | {p.parent.name for p in CASES.glob("*/lanes.txt")})
FILES = ["config.txt", "lanes.txt", "events.txt", "roads.txt", "combinations.txt", "tracks.txt", "expected.txt"]


@lru_cache(maxsize=None)
def tables():
    bank = reference.read_hex_file(DATA / "bank.hex", 14, 14336)
    return bank, reference.read_constants(DATA / "constants.hex")


@lru_cache(maxsize=None)
def case(name):
    folder = CASES / name
    config = reference.read_config(folder / "config.txt")
    periods = reference.read_lanes(folder / "lanes.txt")
    machine = reference.Reference(*tables(), config)
    first = reference.sync_event(periods[0][12])
    assert first is not None, "the first period has no sync boundary, so the counter is never phased"
    events = []
    for number, period in enumerate(periods):
        event = (first + number) & 0xFFFF
        sync_error = int(reference.sync_event(period[12]) != event)
        layers, bad_lanes = reference.event_input(period, event)
        result = machine.frame(event, layers, bad_lanes, sync_error)
        result.update(event=event, layers=layers, bad_lanes=bad_lanes)
        events.append(result)
    return folder, config, events


@pytest.mark.parametrize("name", NAMES)
def test_case_files_present(name):
    for file_name in FILES:
        assert (CASES / name / file_name).is_file(), f"{name}/{file_name} is missing"


@pytest.mark.parametrize("name", NAMES)
def test_events_match_lanes(name):
    folder, _, events = case(name)
    blocks = []
    for line in reference.data_lines(folder / "events.txt"):
        fields = line.split()
        if fields[0] == "event":
            blocks.append((int(fields[1]), []))
        elif fields[0] == "layer":
            assert int(fields[1]) == len(blocks[-1][1])
            blocks[-1][1].append((int(fields[2]), []))
        else:
            assert len(fields) == 1 and len(fields[0]) == 8
            blocks[-1][1][-1][1].append(int(fields[0], 16))
    assert [b[0] for b in blocks] == [e["event"] for e in events]
    for (number, layers), event in zip(blocks, events):
        assert [count for count, _ in layers] == [len(stubs) for stubs in event["layers"]]
        assert [stubs for _, stubs in layers] == event["layers"], f"event {number}"


@pytest.mark.parametrize("name", NAMES)
def test_roads_match(name):
    folder, _, events = case(name)
    blocks = reference.read_blocks(folder / "roads.txt", ["event", "fired", "kept"])
    assert len(blocks) == len(events)
    for (numbers, lines), event in zip(blocks, events):
        assert numbers == [event["event"], event["fired"], len(event["roads"])], f"event {numbers[0]}"
        roads = [(int(r), int(i), int(w, 16), int(m, 16)) for r, i, w, m in lines]
        assert roads == event["roads"], f"event {numbers[0]}"


@pytest.mark.parametrize("name", NAMES)
def test_combinations_match(name):
    folder, _, events = case(name)
    blocks = reference.read_blocks(folder / "combinations.txt", ["event", "count", "overflow"])
    assert len(blocks) == len(events)
    for (numbers, lines), event in zip(blocks, events):
        count = len(event["combinations"])
        assert numbers == [event["event"], count, event["total"] - count], f"event {numbers[0]}"
        for fields, combination in zip(lines, event["combinations"]):
            index, rank, constant_set, mask, stubs = combination
            assert len(fields) == 16
            assert [int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16)] == [index, rank,
                                                                                            constant_set, mask]
            assert [int(s, 16) for s in fields[4:10]] == stubs
            coords = [(event["layers"][l][stubs[l]] >> 10) & 0x3FFFFF if mask >> l & 1 else 0 for l in range(6)]
            assert [int(c, 16) for c in fields[10:16]] == coords, f"event {numbers[0]} combination {index}"


@pytest.mark.parametrize("name", NAMES)
def test_tracks_match(name):
    folder, _, events = case(name)
    blocks = reference.read_blocks(folder / "tracks.txt", ["event", "candidates"])
    assert len(blocks) == len(events)
    for (numbers, lines), event in zip(blocks, events):
        assert numbers == [event["event"], len(event["fits"])]
        for k, (fields, (parameters, chi2, passed)) in enumerate(zip(lines, event["fits"])):
            assert [int(f) for f in fields] == [k] + parameters + [chi2, int(passed)], f"event {numbers[0]} #{k}"


@pytest.mark.parametrize("name", NAMES)
def test_expected_frames_match(name):
    folder, _, events = case(name)
    lines = reference.data_lines(folder / "expected.txt")
    frames = []
    for line in lines:
        if line.startswith("frame"):
            _, number, _, words = line.split()
            frames.append((int(number), int(words), []))
        else:
            assert len(line) == 16
            frames[-1][2].append(int(line, 16))
    assert [f[0] for f in frames] == [e["event"] for e in events]
    for (number, count, words), event in zip(frames, events):
        assert count == len(words)
        assert words == event["frame"], f"event {number}"


@pytest.mark.parametrize("name", NAMES)
def test_config_in_range(name):
    config = reference.read_config(CASES / name / "config.txt")
    assert 0 < config["LATENCY"] < 4096 and 0 < config["DUP_SHARE"] < 8 and 0 <= config["SKEW_WINDOW"] < 64
    assert 0 <= config["CHI2_CUT_6"] < (1 << 20) and 0 <= config["CHI2_CUT_5"] < (1 << 20)
