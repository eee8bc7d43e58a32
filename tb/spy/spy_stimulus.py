#!/usr/bin/env python3
"""Spy testbench inputs and expected records from the model"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from l1tf import formats, spy  # noqa: E402

CASES = ("nominal", "busy", "ci_short", "lane_down", "caps")
END_MARK = 0xFFFFFFFF

# Segments of the control run: N, and whether the rule restarts at the segment's first event.
# The testbench resets the core before the first, writes N = 12 during a core reset before the
# second, resets the host side before the third and writes N = 16 before the fourth.
CONTROL_SEGMENTS = ((8, True), (12, True), (12, False), (16, True))


def source_events(case_root):
    events = []
    for name in CASES:
        events += spy.case_events(os.path.join(case_root, name))
    return events


def event_words(event, layers, frame):
    words = [event, spy.bad_lanes_of(frame)] + [len(stubs) for stubs in layers]
    for stubs in layers:
        words += stubs
    words.append(len(frame))
    for word in frame:
        words += [word >> 32, word & 0xFFFFFFFF]
    return words


def control_captures(first_number, count):
    length = count // len(CONTROL_SEGMENTS)
    captured, next_event = [], None
    for segment, (every, restart) in enumerate(CONTROL_SEGMENTS):
        start = first_number + segment * length
        if restart:
            next_event = spy.captured_events(start, every, 1)[0]
        while next_event < start + length:
            captured.append(next_event % spy.EVENT_MODULUS)
            next_event += every
    return captured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--capture", type=int, default=72, help="events of the capture run")
    parser.add_argument("--ring-bits", type=int, default=12)
    parser.add_argument("--held", type=int, default=6, help="records held after the capture run")
    parser.add_argument("--extra", type=int, default=3, help="captures skipped once the ring is full")
    parser.add_argument("--reset-run", type=int, default=48, help="events around the sdram reset")
    parser.add_argument("--after", type=int, default=24, help="events of the run after the reset")
    parser.add_argument("--every", type=int, default=8)
    parser.add_argument("--control", type=int, default=80, help="events of the control run, four segments")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    pool = source_events(arguments.cases)
    ring = 1 << arguments.ring_bits
    fill = arguments.every * (ring - arguments.held + arguments.extra)
    runs = [("capture", arguments.capture, True), ("fill", fill, False),
            ("reset", arguments.reset_run, True), ("after", arguments.after, True),
            ("control", arguments.control, True)]
    print(f"spy_stimulus: {len(pool)} model events, runs "
          + ", ".join(f"{name} {count}" for name, count, _ in runs))

    # events of each run, numbered on from 1000
    stream, plan, expected = [], [], []
    number, taken = 1000, 0
    for name, count, from_cases in runs:
        plan += [count, number]
        first_number = number
        run = []
        for _ in range(count):
            if from_cases:
                _, layers, frame = pool[taken % len(pool)]
                taken += 1
                frame = spy.renumbered_frame(frame, number)
            else:
                layers = [[] for _ in range(formats.LAYERS)]
                frame = formats.build_output_frame(formats.pack_header(number), [])
            run.append((number, layers, frame))
            stream += event_words(number, layers, frame)
            number = (number + 1) % spy.EVENT_MODULUS
        # the capture and the run after the reset start at ring index 0 after a quiet enable,
        # and the control run goes on in the ring after the run after the reset
        if name in ("capture", "after"):
            captured = set(spy.captured_events(first_number, arguments.every, count))
            index = 0
        elif name == "control":
            captured = set(control_captures(first_number, count))
        else:
            continue
        run_number = {"capture": 0, "after": 1, "control": 2}[name]
        for event, layers, frame in run:
            if event in captured:
                words = spy.record_words(event, index, layers, spy.bad_lanes_of(frame), frame)
                expected += [run_number, index, len(words)] + words
                index += 1
    expected.append(END_MARK)

    for file_name, words in (("events.hex", stream), ("plan.hex", plan), ("records.hex", expected)):
        with open(os.path.join(arguments.out, file_name), "w") as handle:
            handle.write("".join(f"{word:08x}\n" for word in words))
    print(f"spy_stimulus: {len(stream)} stream words, {len(expected)} record words in {arguments.out}")


if __name__ == "__main__":
    main()
