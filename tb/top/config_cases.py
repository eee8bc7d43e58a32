#!/usr/bin/env python3
"""Write the top-level cases of skew windows and timed register writes"""
import argparse
import pathlib
import shutil
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from l1tf import cases, formats  # noqa: E402
from l1tf.emulator import Config  # noqa: E402

# link cycles of data lanes 0 to 11 against the sync lane
SKEWS = (-13, -10, -7, -4, -2, 0, 2, 4, 7, 10, 13, 1)

# The accepted range may be off the window by a small fixed amount, so a lane closer than this to
# an edge is taken as either good or bad, and sends an empty frame.
EDGE = 2

EMPTY = None


def lane_state(skew, window):
    if abs(skew) <= window - EDGE:
        return "in"
    if abs(skew) >= window + EDGE:
        return "out"
    return "edge"


class ScenarioCase(cases.Case):
    """A case with a scenario.txt for the testbench: lane skews, timed writes, lanes of either state."""

    def __init__(self, emulator, config, skewed, skews=SKEWS, lead_frames=False):
        super().__init__(emulator, config)
        self.skewed, self.skews, self.lead_frames = skewed, skews, lead_frames
        self.writes, self.either = [], []

    def write_register(self, period, cycle, name, value):
        self.writes.append(f"write {period} {cycle} {name} {value}")

    def add_windows(self, event, occupancy, rng, windows):
        """One period that may be processed with any of windows. A lane inside every window sends
        stubs, a lane outside every window sends stubs and is bad, and every other lane sends an
        empty frame and may be either."""
        settled = []
        for skew in SKEWS:
            states = {lane_state(skew, window) for window in windows}
            settled.append(states.pop() if states in ({"in"}, {"out"}) else "either")
        if occupancy is EMPTY:
            lanes = [[] for _ in range(formats.DATA_LANES)]
        else:
            lanes = cases.simulated_lanes(rng, occupancy)
            lanes = [[] if state == "either" else lane for lane, state in zip(lanes, settled)]
        outside = tuple(lane for lane, state in enumerate(settled) if state == "out")
        event &= 0xFFFF

        # the lanes as sent, and as the event must take them
        period = cases.period_characters(event, lanes)
        taken = cases.period_characters(event, lanes, down=outside)
        self.add_period(event, period, taken)
        mask = sum(1 << lane for lane, state in enumerate(settled) if state == "either")
        if mask:
            self.either.append(f"either {len(self.periods) - 1} 0x{mask:03x}")

    def add_plain(self, event, occupancy, rng):
        if occupancy is EMPTY:
            self.add(event, [[] for _ in range(formats.DATA_LANES)])
        else:
            self.add(event, cases.simulated_lanes(rng, occupancy))

    def write(self, folder):
        size = super().write(folder)
        lines = []
        if self.lead_frames:
            lines += ["# data lanes send empty frames in the lead periods", "lead_frames"]
        if self.skewed:
            lines += ["# lane skews in link cycles against the sync lane"]
            lines += [f"skew {lane} {skew}" for lane, skew in enumerate(self.skews)]
        if self.writes:
            lines += ["# register writes: period, link cycles after its boundary, register, value"] + self.writes
        if self.either:
            lines += ["# bad_lanes bits that may take either value in the event of a period"] + self.either
        text = "\n".join(lines) + "\n"
        (pathlib.Path(folder) / "scenario.txt").write_text(text)
        return size + len(text)


# skew window set at configuration, before the lanes align
def window_at_configuration(emulator, seed, window, occupancy, first_event):
    rng = np.random.default_rng(seed)
    case = ScenarioCase(emulator, Config(skew_window=window), True)
    for number in range(6):
        case.add_windows(first_event + number, occupancy, rng, (window,))
    return case


# SKEW_WINDOW written while phased, where the events of the period before a write to the one
# after it may be processed with either value
def window_during_run(emulator, seed):
    rng = np.random.default_rng(seed)
    case = ScenarioCase(emulator, Config(), True)
    plan = [(3, 4), (7, 0), (11, 8)]
    before = [16] + [value for _, value in plan]
    for period in range(16):
        windows = (16,)
        for step, (write_period, value) in enumerate(plan):
            if period >= write_period - 1:
                windows = (before[step], value) if period <= write_period + 1 else (value,)
        case.add_windows(0x0c00 + period, cases.NOMINAL, rng, windows)
    for write_period, value in plan:
        case.write_register(write_period, 10, "SKEW_WINDOW", value)
    return case


# LATENCY raised from 100, at which no result is ready in time, after a pause of empty frames
def latency_raise(emulator, seed):
    rng = np.random.default_rng(seed)
    case = ScenarioCase(emulator, Config(latency=100), False)
    for period in range(17):
        case.add_plain(0x0d00 + period, EMPTY if 8 <= period < 14 else cases.NOMINAL, rng)
    case.write_register(13, 300, "LATENCY", 813)
    return case


# LATENCY raised from 900 to 1000 in a pause, just after a frame has started at the old slot
def latency_pause(emulator, seed):
    rng = np.random.default_rng(seed)
    case = ScenarioCase(emulator, Config(latency=900), False)
    for period in range(10):
        case.add_plain(0x0e00 + period, EMPTY if 2 <= period < 8 else cases.NOMINAL, rng)
    case.write_register(5, 300, "LATENCY", 1000)
    return case


# thirty tower tracks, of which about one event in ten keeps 20 or more
TOWER = dict(signal=30, pileup=0, noise=0)


# LATENCY lowered from 813 to 338 while the frame of event 0f02 is on the lanes, so the new slot of
# 0f03 falls inside it, written back three periods later, then lowered to 503 after the new slot
# of 0f08 has passed
def latency_lower(emulator, seed):
    rng = np.random.default_rng(seed)
    case = ScenarioCase(emulator, Config(), False)
    for period in range(13):
        event = 0x0f00 + period

        def make():
            return cases.simulated_lanes(rng, TOWER)

        def accept(lanes):
            return 20 <= len(emulator.run(cases.lanes_input(event, lanes)).tracks) <= 30

        case.add(event, cases.search(200, make, accept, f"event {event:04x} of 20 to 30 tracks"))
    case.write_register(4, 281, "LATENCY", 338)
    case.write_register(7, 281, "LATENCY", 813)
    case.write_register(10, 100, "LATENCY", 503)
    return case


def plant_late(source, target):
    """Copy a case with the late flag set in the header of its first frame, tracks and CRC kept
    consistent, which a late frame may not carry."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    lines = (pathlib.Path(source) / "expected.txt").read_text().split("\n")
    words = int(lines[0].split()[3])
    frame = [int(line, 16) for line in lines[1:1 + words]]
    if words < 3:
        raise RuntimeError(f"{source}: the first frame has no track to keep")
    frame[0] |= 1 << 36
    data = [byte for word in frame[:-1] for byte in formats.word_bytes(word, 8)]
    frame[-1] = formats.pack_trailer(frame[0] >> 48, words, formats.crc32_mpeg2(data))
    lines[1:1 + words] = [f"{word:016x}" for word in frame]
    (pathlib.Path(target) / "expected.txt").write_text("\n".join(lines))


def plant_no_trailer(source, target):
    """Copy a case whose first frame with tracks ends after its last track, without its trailer."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    lines = (pathlib.Path(source) / "expected.txt").read_text().split("\n")
    index = 0
    while index < len(lines) and lines[index].startswith("frame ") and int(lines[index].split()[3]) < 3:
        index += 1 + int(lines[index].split()[3])
    if index >= len(lines) or not lines[index].startswith("frame "):
        raise RuntimeError(f"{source}: no frame with tracks")
    number, words = lines[index].split()[1], int(lines[index].split()[3])
    lines[index] = f"frame {number} words {words - 1}"
    del lines[index + words]
    (pathlib.Path(target) / "expected.txt").write_text("\n".join(lines))
    return number


SKEW_TEXT = ("The data lanes are sent at fixed skews of -13, -10, -7, -4, -2, 0, +2, +4, +7, +10, +13 and +1\n"
             "link cycles against the sync lane (lanes 0 to 11, scenario.txt). A lane at least 2 link cycles\n"
             "inside the window is good, one at least 2 outside is bad and contributes no stubs, and a lane\n"
             "nearer the edge sends an empty frame and may be either.\n")

DESCRIPTIONS = {
    "skew_window_4": "Six events of empty lane frames with SKEW_WINDOW 4, written at configuration before\n"
                     "the lanes align.\n",
    "skew_window_0": "Six events of empty lane frames with SKEW_WINDOW 0, written at configuration before\n"
                     "the lanes align.\n",
    "skew_window_6": "Six nominal events with SKEW_WINDOW 6, written at configuration before the lanes\n"
                     "align. The lanes outside the window carry stubs, which must not reach the event.\n",
    "skew_window_run": "Sixteen nominal events. SKEW_WINDOW is 16 from configuration and is written to 4, 0\n"
                       "and 8 ten link cycles after the boundaries of periods 3, 7 and 11. The events of\n"
                       "the period before each write to the one after it may take either window, and\n"
                       "their lanes that change state send empty frames.\n",
    "latency_raise": "LATENCY 100 from configuration, at which the results cannot reach the framer in time,\n"
                     "eight nominal events, six of empty lane frames, then LATENCY 813 written 300 link\n"
                     "cycles after the boundary of period 13, and three nominal events.\n",
    "latency_pause": "LATENCY 900 from configuration, two nominal events, six of empty lane frames, in\n"
                     "which LATENCY 1000 is written 300 link cycles after the boundary of period 5, then\n"
                     "two nominal events.\n",
    "latency_lower": "Thirteen events of 20 to 30 tracks at the default LATENCY 813. LATENCY 338 is written\n"
                     "281 link cycles after the boundary of period 4, while the frame of event 0f02, which\n"
                     "started at 188, is on the lanes and before the new slot of event 0f03 at 338. That\n"
                     "slot falls inside the frame, so 0f03 is not framed and 0f02 must be sent whole.\n"
                     "LATENCY 813 is written back 281 link cycles after the boundary of period 7, and\n"
                     "LATENCY 503 is written 100 link cycles after the boundary of period 10, after the\n"
                     "new slot of event 0f08 and before its old one, so 0f08 is not framed either.\n",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "config_writes"))
    parser.add_argument("--data", default=str(ROOT / "data"))
    parser.add_argument("--plant-late", nargs=2, metavar=("CASE", "COPY"),
                        help="only write a copy of CASE whose first frame is late but keeps its tracks")
    parser.add_argument("--plant-no-trailer", nargs=2, metavar=("CASE", "COPY"),
                        help="only write a copy of CASE whose first frame with tracks has no trailer")
    args = parser.parse_args()

    if args.plant_late:
        plant_late(*args.plant_late)
        print(f"config_cases: {args.plant_late[1]}, first frame of {args.plant_late[0]} late with its tracks")
        return 0
    if args.plant_no_trailer:
        number = plant_no_trailer(*args.plant_no_trailer)
        print(f"config_cases: {args.plant_no_trailer[1]}, frame of event {number} without its trailer")
        return 0

    print("config_cases: loading the bank and constants", flush=True)
    emulator = cases.load_emulator(args.data)
    built = {
        "skew_window_4": window_at_configuration(emulator, 121, 4, EMPTY, 0x0a00),
        "skew_window_0": window_at_configuration(emulator, 122, 0, EMPTY, 0x0a10),
        "skew_window_6": window_at_configuration(emulator, 123, 6, cases.NOMINAL, 0x0b00),
        "skew_window_run": window_during_run(emulator, 124),
        "latency_raise": latency_raise(emulator, 125),
        "latency_pause": latency_pause(emulator, 126),
        "latency_lower": latency_lower(emulator, 127),
    }
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README.rst").write_text(
        "Skew window and LATENCY write cases\n===================================\n\n"
        "Generated by tb/top/config_cases.py from the model and the bank and constants in data/.\n"
        "Each folder is a top-level case with a scenario.txt for the testbench (lane skews, register\n"
        "writes during the run, lanes of either state), described in tb/top/README.rst under Skew\n"
        "windows and timed writes. The expected frames depend on that file, which the model's own\n"
        "check of the cases one level up does not read.\n")
    for name, case in built.items():
        folder = pathlib.Path(args.out) / name
        size = case.write(str(folder))
        skewed = name.startswith("skew")
        (folder / "README.rst").write_text(
            f"{name}\n{'=' * len(name)}\n\n"
            "Generated by tb/top/config_cases.py from the model and the bank and constants in data/.\n"
            + DESCRIPTIONS[name] + ("\n" + SKEW_TEXT if skewed else "") + "\n"
            + cases.summary_table(cases.summary_rows(case)))
        print(f"config_cases: {folder}, {len(case.results)} events, {size / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
