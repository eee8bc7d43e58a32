#!/usr/bin/env python3
"""Duplicate removal testbench driver: hazard cases against the model's duplicate removal"""
import argparse
import pathlib
import random
import subprocess
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from l1tf import emulator, formats  # noqa: E402

RTL = ["rtl/fit/fit_duplicates.v"]
FULL = 0x3F


# ---------------------------------------------------------------------------
# model

def model_slots(candidates, share):
    """{slot: serial} and overflow count from the model's own duplicate removal"""
    combinations = [(n, 0, 0, c["mask"], c["stubs"], None) for n, c in enumerate(candidates)]
    fitted = [emulator.Candidate(n, (0, 0, 0, 0), c["chi2"], True) for n, c in enumerate(candidates)]
    model = types.SimpleNamespace(config=emulator.Config(dup_share=share))
    kept, overflow, log = emulator.Emulator.remove_duplicates(model, combinations, fitted)
    slots, where = {}, {}
    for entry in log:
        if entry[0] == "new":
            slots[entry[2]] = entry[1]
            where[entry[1]] = entry[2]
        elif entry[0] == "replace":
            for removed in entry[2]:
                del slots[where.pop(removed)]
            slots[entry[3]] = entry[1]
            where[entry[1]] = entry[3]
    if [slots[s] for s in sorted(slots)] != kept:
        raise RuntimeError("the slot replay of the model's log does not give its kept list")
    return {s: candidates[k]["serial"] for s, k in slots.items()}, overflow


# ---------------------------------------------------------------------------
# stimulus: a list of cycles, each {"candidate": track} and/or {"end": event}, or {}

def track(stubs, chi2, mask=FULL):
    return {"stubs": [s if mask >> l & 1 else 0 for l, s in enumerate(stubs)], "mask": mask, "chi2": chi2}


class Builder:
    def __init__(self):
        self.cycles = []
        self.events = []
        self.current = []
        self.serial = 0

    def add(self, candidate=None, end=False):
        cycle = {}
        if candidate is not None:
            self.serial += 1
            candidate = dict(candidate, serial=self.serial)
            self.current.append(candidate)
            cycle["candidate"] = candidate
        if end:
            self.events.append({"number": len(self.events), "candidates": self.current})
            self.current = []
            cycle["end"] = self.events[-1]
        self.cycles.append(cycle)

    def gap(self, count):
        for _ in range(count):
            self.add()

    def end(self):
        self.add(end=True)


def stimulus_text(cycles):
    lines = []
    for cycle in cycles:
        candidate = cycle.get("candidate")
        stubs = 0
        if candidate:
            for layer, stub in enumerate(candidate["stubs"]):
                stubs |= stub << (7 * layer)
        number = cycle["end"]["number"] if "end" in cycle else 0
        lines.append(f"{int(cycle.get('rst', 0))} {int(candidate is not None)} {int('end' in cycle)} {stubs:011x} "
                     f"{(candidate or {}).get('mask', 0):02x} {(candidate or {}).get('chi2', 0):05x} "
                     f"{(candidate or {}).get('serial', 0):016x} {number:012x}")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# cases

def distinct(rng, used, mask=FULL):
    """a track that shares no stub with any track in used"""
    while True:
        stubs = [rng.randrange(64, 128) for _ in range(6)]
        if all(all(stubs[l] != u["stubs"][l] for l in range(6)) for u in used):
            return track(stubs, rng.randrange(1 << 20), mask)


def case_list():
    cases = []

    def add(name, share=3):
        def register(builder):
            cases.append((name, share, builder))
            return builder
        return register

    @add("back-to-back duplicates, better, worse and tied")
    def back_to_back(rng, b):
        for pattern in ("down", "up", "tie", "zigzag"):
            base = [rng.randrange(64) for _ in range(6)]
            chi2 = 5000
            for n in range(8):
                chi2 += {"down": -100, "up": 100, "tie": 0, "zigzag": 300 if n % 2 else -400}[pattern]
                b.add(track(base, chi2))
            b.end()

    @add("chains through different layers, each at every distance")
    def chains(rng, b):
        for spacing in range(0, 14):
            stubs = [1, 1, 1, 1, 1, 1]
            chi2 = 90000
            for n in range(6):
                # shift which half the next one shares
                half = n % 2
                stubs = [s + (n + 2 if (l >= 3) == half else 0) for l, s in enumerate(stubs)]
                chi2 -= rng.choice([0, 10, 1000])
                b.add(track(stubs, chi2))
                b.gap(spacing)
            b.end()

    @add("replacement of two slots, then a duplicate of the replacement at every distance")
    def replacement(rng, b):
        for spacing in range(0, 14):
            for outcome in ("better", "worse", "tie", "dead"):
                first = track([1, 1, 1, 9, 9, 9], 5000)
                second = track([8, 8, 8, 2, 2, 2], 6000)
                joined = track([1, 1, 1, 2, 2, 2], 4000)
                b.add(first)
                b.add(second)
                b.add(joined)
                b.gap(spacing)
                if outcome == "dead":
                    # shares only with the emptied slot
                    b.add(track([8, 8, 8, 7, 7, 7], 100))
                else:
                    chi2 = {"better": 3000, "worse": 4500, "tie": 4000}[outcome]
                    b.add(track([5, 5, 5, 2, 2, 2], chi2))
                b.add(track([8, 8, 8, 6, 6, 6], 200))
                b.end()

    @add("a pending track killed, then a duplicate of the killed one only")
    def killed(rng, b):
        for spacing in range(0, 14):
            b.add(track([1, 1, 1, 2, 2, 2], 5000))
            b.add(track([1, 1, 1, 3, 3, 3], 4000))
            for _ in range(spacing):
                b.add(distinct(rng, []))
            b.add(track([4, 4, 4, 2, 2, 2], 9000))
            b.end()

    @add("two old slots replaced, then tracks sharing only with the emptied slots, at every distance")
    def old_slots(rng, b):
        for spacing in range(0, 14):
            for fillers in (0, 12):
                first = track([1, 1, 1, 9, 9, 9], 5000)
                second = track([8, 8, 8, 2, 2, 2], 6000)
                used = [first, second]
                b.add(first)
                b.add(second)
                # the two are in the filled bits when the replacement comes
                for _ in range(fillers):
                    used.append(distinct(rng, used))
                    b.add(used[-1])
                b.add(track([1, 1, 1, 2, 2, 2], 4000))
                for _ in range(spacing):
                    used.append(distinct(rng, used))
                    b.add(used[-1])
                b.add(track([8, 8, 8, 7, 7, 7], 100))
                b.add(track([1, 1, 1, 6, 6, 6], 100))
                b.add(distinct(rng, used))
                b.end()

    @add("the 48th and the 49th track, at full rate and spaced")
    def cap(rng, b):
        for variant in range(6):
            used = []
            for n in range(47):
                used.append(distinct(rng, used))
                b.add(used[-1])
                if variant >= 3:
                    b.gap(rng.randrange(3))
            last = distinct(rng, used)
            b.add(last)
            used.append(last)
            if variant in (0, 3):
                # the 49th is new, so it overflows
                b.add(distinct(rng, used))
            elif variant in (1, 4):
                # the 49th is a better duplicate of the 48th
                b.add(track(last["stubs"], last["chi2"] // 2))
                b.add(distinct(rng, used))
            else:
                # a replacement that empties two slots, then new tracks, never in the empty slots
                one, two = used[5], used[6]
                b.add(track(one["stubs"][:3] + two["stubs"][3:], 1))
                b.add(distinct(rng, used))
                b.add(track(used[10]["stubs"], 0))
            b.end()

    @add("event ends with and after the last candidate, the next event repeats it")
    def boundaries(rng, b):
        for spacing in range(0, 6):
            # the first track is old enough to sit in the filled bits when the event ends
            a = distinct(rng, [])
            b.add(a)
            for _ in range(12):
                b.add(distinct(rng, [a]))
            b.add(track(a["stubs"], a["chi2"] + 1), end=True)
            b.gap(spacing)
            # a new track after it shows whether the repeat took a slot
            b.add(track(a["stubs"], a["chi2"] + 5))
            b.add(distinct(rng, [a]))
            b.end()
            b.end()
            b.add(track(a["stubs"], 7), end=True)
            b.add(track(a["stubs"], 7), end=True)
            for _ in range(3):
                b.end()

    @add("a take-over of two slots, then two more tracks at every pair of in-flight distances")
    def in_flight(rng, b):
        for first_gap in range(6):
            for second_gap in range(6):
                for middle in ("better", "worse", "new"):
                    for last in ("first", "middle", "both"):
                        old_one = track([1, 1, 1, 7, 7, 7], 5000)
                        old_two = track([8, 8, 8, 2, 2, 2], 6000)
                        used = [old_one, old_two]
                        b.add(old_one)
                        b.add(old_two)
                        # the two old tracks reach the slots before the take-over compares
                        for _ in range(6):
                            used.append(distinct(rng, used))
                            b.add(used[-1])
                        joined = track([1, 1, 1, 2, 2, 2], 4000)
                        b.add(joined)
                        # fill a gap with new tracks when it is even, with idle cycles when it is odd
                        for gap in (first_gap, second_gap):
                            if gap % 2:
                                b.gap(gap)
                            else:
                                for _ in range(gap):
                                    used.append(distinct(rng, used))
                                    b.add(used[-1])
                            if gap is first_gap:
                                if middle == "new":
                                    second = distinct(rng, used)
                                else:
                                    second = track([1, 1, 1, 3, 3, 3], 3000 if middle == "better" else 4500)
                                used.append(second)
                                b.add(second)
                        chi2 = rng.choice([100, 3500, 4000, 9000])
                        if last == "first":
                            b.add(track([4, 4, 4, 2, 2, 2], chi2))
                        elif last == "middle":
                            b.add(track([5, 5, 5] + second["stubs"][3:], chi2))
                        else:
                            b.add(track([1, 1, 1] + second["stubs"][3:], chi2))
                        b.add(distinct(rng, used))
                        b.end()

    @add("take-over chains of halves copied from the tracks just before, full rate")
    def half_chains(rng, b):
        for _ in range(300):
            event = []
            for _ in range(rng.randrange(6, 12)):
                # each half is new or copied from one of the last four tracks
                stubs = []
                for half in range(2):
                    if event and rng.random() < 0.7:
                        stubs += rng.choice(event[-4:])["stubs"][3 * half:3 * half + 3]
                    else:
                        stubs += [rng.randrange(120) for _ in range(3)]
                candidate = track(stubs, rng.randrange(6))
                event.append(candidate)
                b.add(candidate)
            b.end()

    def random_events(rng, b, count, alphabet, near, gap):
        for _ in range(count):
            event = []
            for _ in range(rng.randrange(0, 90)):
                if event and rng.random() < near:
                    base = rng.choice(event)
                    stubs = [rng.randrange(alphabet) if rng.random() < 0.3 else s for s in base["stubs"]]
                    candidate = track(stubs, max(0, base["chi2"] + rng.randrange(-40, 41)), base["mask"])
                else:
                    missing = rng.randrange(7)
                    mask = FULL if missing == 6 else FULL & ~(1 << missing)
                    candidate = track([rng.randrange(alphabet) for _ in range(6)], rng.randrange(400), mask)
                event.append(candidate)
                if rng.random() < gap:
                    b.gap(rng.randrange(1, 12))
                b.add(candidate, end=False)
            if rng.random() < 0.5 and event:
                b.cycles.pop()
                b.current.pop()
                b.serial -= 1
                b.add(event[-1], end=True)
            else:
                b.end()
            b.gap(rng.choice([0, 0, 1, 3]))

    for share in range(7):
        def random_case(rng, b, share=share):
            random_events(rng, b, 12, 3 if share < 4 else 2, 0.5, 0.15)
        add(f"random duplicates at share {share}", share)(random_case)

    @add("random, full rate, many duplicates and caps")
    def dense(rng, b):
        random_events(rng, b, 20, 5, 0.6, 0.0)

    return cases


# ---------------------------------------------------------------------------
# run and check

def number(text):
    """a hex value, or -1 for one with unknown bits, which never matches"""
    try:
        return int(text, 16)
    except ValueError:
        return -1


def read_log(path):
    writes, ends, finished = [], [], False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "T":
                writes.append((number(fields[1]), number(fields[2]), int(fields[3])))
            elif fields[0] == "D":
                ends.append({"bank": number(fields[1]), "number": number(fields[2]), "filled": number(fields[3]),
                             "count": number(fields[4]), "overflow": number(fields[5]), "cycle": int(fields[6])})
            elif fields[0] == "E":
                finished = True
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
    if not finished:
        raise ValueError(f"{path}: the simulation did not finish")
    return writes, ends


def check(name, builder, share, log):
    try:
        writes, ends = read_log(log)
    except ValueError as error:
        return [f"{name}: {error}"], {}
    problems = []
    if len(ends) != len(builder.events):
        return [f"{name}: {len(ends)} events ended, expected {len(builder.events)}"], {}
    memory = {}
    position = 0
    statistics = {"events": len(ends), "tracks": 0, "overflows": 0}
    for event, ended in zip(builder.events, ends):
        # the words of this event were written before its end came out
        while position < len(writes) and writes[position][2] <= ended["cycle"]:
            address, word, _ = writes[position]
            memory[address] = word
            position += 1
        slots, overflow = model_slots(event["candidates"], share)
        want_filled = sum(1 << s for s in slots)
        got = {s: memory.get(ended["bank"] << 6 | s) for s in range(48) if ended["filled"] >= 0 and ended["filled"] >> s & 1}
        statistics["tracks"] += len(slots)
        statistics["overflows"] += overflow > 0
        label = f"{name}: event {event['number']}"
        if ended["number"] != event["number"]:
            problems.append(f"{label}: descriptor {ended['number']}")
        elif ended["bank"] != event["number"] % 8:
            problems.append(f"{label}: bank {ended['bank']}")
        elif ended["filled"] != want_filled:
            problems.append(f"{label}: filled {ended['filled']:012x}, expected {want_filled:012x}")
        elif got != slots:
            problems.append(f"{label}: slots hold {got}, expected {slots}")
        elif ended["count"] != len(slots):
            problems.append(f"{label}: count {ended['count']}, expected {len(slots)}")
        elif ended["overflow"] != int(overflow > 0):
            problems.append(f"{label}: overflow {ended['overflow']}, expected {int(overflow > 0)}")
        if problems:
            break
    return problems, statistics


def compile_bench(work):
    vvp = work / "duplicates_tb.vvp"
    command = ["iverilog", "-g2005", "-Wall", "-o", str(vvp), "tb/fit/duplicates_tb.v"] + RTL
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        sys.exit("FAIL: the testbench does not compile")
    return vvp


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--only", help="run the cases whose name contains one of these, comma separated")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    vvp = compile_bench(work)

    passed = failed = 0
    for name, share, build in case_list():
        if args.only and not any(part in name for part in args.only.split(",")):
            continue
        rng = random.Random(f"{args.seed}:{name}")
        builder = Builder()
        build(rng, builder)
        stimulus = work / "stimulus.txt"
        log = work / "log.txt"
        stimulus.write_text(stimulus_text(builder.cycles))
        run = subprocess.run(["vvp", "-n", str(vvp), f"+stimulus={stimulus}", f"+log={log}", f"+share={share:x}"],
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or "ERROR" in run.stdout or "FAIL" in run.stdout:
            problems, statistics = [f"{name}: simulation failed: {run.stdout[-300:]} {run.stderr[-300:]}"], {}
        else:
            problems, statistics = check(name, builder, share, log)
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"ok   {name} ({', '.join(f'{k} {v}' for k, v in statistics.items())})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
