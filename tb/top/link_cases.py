#!/usr/bin/env python3
"""Write the top-level link cases that the model's own case list does not hold"""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from l1tf import cases, formats  # noqa: E402
from l1tf.emulator import decode_period  # noqa: E402

# lane 7 (layer 3, right side) sends idles in every period, as a lane that never aligns contributes
DEAD_LANE = 7

# The testbench sends a character written 200 as D.1 with the alternate D.x.7 code where the primary
# one is due. Both forms are neutral and leave the running disparity where it was.
INVALID_SYMBOLS = {-1: 0b0111011000, 1: 0b1000100111}
COMMAS = ("0011111", "1100000")
DOUBLE_HEADER_LANE = 8


class Unfit(Exception):
    """The drawn event does not show what its case needs."""


def dead_lane(emulator, seed):
    rng = np.random.default_rng(seed)
    case = cases.Case(emulator)
    for number in range(8):
        case.add(0x0900 + number, cases.simulated_lanes(rng, cases.BUSY if number % 4 == 3 else cases.NOMINAL),
                 down=(DEAD_LANE,))
    return case


def frame_of(emulator, event, period):
    event_input = decode_period(period[:formats.DATA_LANES], event, period[formats.DATA_LANES])
    return emulator.run(event_input).frame


def line_bits(characters, running):
    """Serial bits of one lane's period from a running disparity, with 200 as the testbench sends it."""
    bits = []
    for character in characters:
        if character == formats.INVALID:
            symbol = INVALID_SYMBOLS[running]
        else:
            symbol, running = formats.encode_8b10b(character, running)
        bits.append(format(symbol, "010b"))
    return "".join(bits)


def check_symbol_grid(characters):
    """Raise Unfit when an invalid symbol and a neighbour form a comma off the symbol grid, which would
    realign the receiver. Both running disparities at the start of the period are tried."""
    for running in (-1, 1):
        bits = line_bits(characters, running)
        for offset in range(len(bits) - 6):
            if offset % 10 and bits[offset:offset + 7] in COMMAS:
                raise Unfit(f"comma off the symbol grid at bit {offset}")


def first_fit(build, seed, attempts=40):
    """The case of the first seed from seed on that shows the fault."""
    for offset in range(attempts):
        try:
            return build(seed + offset)
        except Unfit as reason:
            print(f"link_cases: seed {seed + offset} skipped, {reason}", flush=True)
    raise RuntimeError(f"no seed from {seed} on fits in {attempts} attempts")


def double_header(emulator, seed):
    rng = np.random.default_rng(seed)
    case = cases.Case(emulator)
    for number in range(6):
        event = 0x0A00 + number
        lanes = cases.simulated_lanes(rng, cases.NOMINAL)
        period = cases.period_characters(event, lanes)
        if number == 1:
            # no stubs, then a second K27.7 inside the skew window
            frame = formats.build_lane_frame(event, [])
            frame[4] = formats.K27_7
            period[DOUBLE_HEADER_LANE] = frame
        result = case.add_period(event, period)

        # every later event must change when the lane's stubs go missing
        if number > 1:
            lost = list(period)
            lost[DOUBLE_HEADER_LANE] = formats.build_lane_frame(event, [])
            if frame_of(emulator, event, lost) == result.frame:
                raise Unfit(f"event {event:04x} does not depend on the stubs of lane {DOUBLE_HEADER_LANE}")
    return case


def stub_code_error(emulator, seed):
    rng = np.random.default_rng(seed)
    case = cases.Case(emulator)
    for number in range(3):
        event = 0x0B00 + number
        lanes = cases.simulated_lanes(rng, cases.NOMINAL)
        if number != 1:
            case.add_period(event, cases.period_characters(event, lanes))
            continue

        # the lane with the most stubs sends six, the second byte of stub 3 invalid
        lane = max(range(formats.DATA_LANES), key=lambda index: len(lanes[index]))
        if len(lanes[lane]) < 6:
            raise Unfit("no lane holds six stubs")
        lanes[lane] = lanes[lane][:6]
        period = cases.period_characters(event, lanes)
        period[lane] = list(period[lane])
        period[lane][16] = formats.INVALID
        check_symbol_grid(period[lane])
        result = case.add_period(event, period)

        # the event must change when the broken stub and those after it are kept
        kept = list(period)
        kept[lane] = list(period[lane])
        kept[lane][16] = 0x00
        if frame_of(emulator, event, kept) == result.frame:
            raise Unfit(f"event {event:04x} does not depend on stubs 3 to 5 of lane {lane}")
        broken = lane
    return case, broken


def sync_code_error(emulator, seed):
    rng = np.random.default_rng(seed)
    case = cases.Case(emulator)
    for number in range(3):
        event = 0x0C00 + number
        period = cases.period_characters(event, cases.simulated_lanes(rng, cases.NOMINAL))
        if number == 1:
            sync = list(period[formats.DATA_LANES])
            sync[1] = formats.INVALID
            check_symbol_grid(sync)
            period[formats.DATA_LANES] = sync
        result = case.add_period(event, period)
        if formats.unpack_header(result.header)["sync_err"] != (number == 1):
            raise RuntimeError(f"event {event:04x} has the wrong sync_err")
    return case


def summary_rows(case):
    """The model's table rows, with sync_err among the flags."""
    rows = cases.summary_rows(case)
    for number, result in enumerate(case.results):
        if formats.unpack_header(result.header)["sync_err"]:
            flags = rows[number][-1]
            rows[number] = rows[number][:-1] + ("sync_err" if flags == "none" else flags + " sync_err",)
    return rows


def write_case(folder, case, text):
    size = case.write(str(folder))
    name = folder.name
    (folder / "README.rst").write_text(
        f"{name}\n{'=' * len(name)}\n\n"
        "Generated by tb/top/link_cases.py from the model and the bank and constants in data/.\n"
        + text + "\n" + cases.summary_table(summary_rows(case)))
    print(f"link_cases: {folder}, {len(case.results)} events, {size / 1e6:.2f} MB", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--data", default=str(ROOT / "data"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    # check the invalid symbols against the model's code table
    for running, symbol in INVALID_SYMBOLS.items():
        if bin(symbol).count("1") != 5:
            raise RuntimeError(f"invalid symbol {symbol:010b} is not neutral")
        for start in (-1, 1):
            try:
                formats.decode_8b10b(symbol, start)
            except formats.CodeError:
                continue
            raise RuntimeError(f"symbol {symbol:010b} decodes at running disparity {start:+d}")

    print("link_cases: loading the bank and constants", flush=True)
    emulator = cases.load_emulator(args.data)
    write_case(out / "dead_lane", dead_lane(emulator, 113),
               f"Eight events in which lane {DEAD_LANE} sends only idles, so the lane is bad in every event and\n"
               "contributes no stubs. The top-level scenario dead_lane keeps the lane's pair silent from\n"
               "power-up, so it never finds an eye, and every frame must still match.\n")

    write_case(out / "double_header", first_fit(lambda seed: double_header(emulator, seed), 211),
               f"Six nominal events. In event 0a01 lane {DOUBLE_HEADER_LANE} sends K27.7, its event number and "
               "K28.5,\nthen a second K27.7 at character 4 and an empty trailer, so the lane is bad in that "
               "event only.\nEvery later event changes when the lane's stubs are left out.\n")

    case, lane = first_fit(lambda seed: stub_code_error(emulator, seed), 307)
    write_case(out / "stub_code_error", case,
               f"Three nominal events. In event 0b01 lane {lane} sends six stubs, and character 16, the second "
               "byte\nof stub 3, is an invalid symbol of neutral disparity (200 in lanes.txt). The lane is bad "
               "and\ncontributes stubs 0 to 2 only. The event changes when the lane keeps all six stubs.\n")

    write_case(out / "sync_code_error", first_fit(lambda seed: sync_code_error(emulator, seed), 401),
               "Three nominal events. In event 0c01 the first event-number character of the sync lane is an\n"
               "invalid symbol of neutral disparity (200 in lanes.txt), so the period has no valid boundary\n"
               "and the event carries sync_err.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
