#!/usr/bin/env python3
"""Duplicate removal at every in-flight distance, bit-exact against the model"""
import argparse
import pathlib
import random
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from run_duplicates import Builder, check, distinct, stimulus_text, track  # noqa: E402

# Candidates in flight, from the duplicate removal rule of the specification
IN_FLIGHT = 4

# Sweep the gap from 0 (back to back, distance 1) to 13 (distance 14). This runs well past the
# in-flight count, into the registered list, and also past the 11 of the earlier kept list.
DISTANCES = range(0, 14)
SHARE = 3


def variant(base, shared, stubs, chi2):
    """a track that keeps the layers in shared from base and takes the rest from stubs"""
    return track([base["stubs"][l] if l in shared else stubs[l] for l in range(6)], chi2)


# ---------------------------------------------------------------------------
# cases, each a builder over every gap d: the later track arrives d + 1 cycles after the
# earlier one, so d = 0 is back to back

def case_list():
    cases = []

    def add(name):
        def register(builder):
            cases.append((name, builder))
            return builder
        return register

    @add("pair at every distance, later better, worse and tied, idle between")
    def pair_idle(rng, b):
        for d in DISTANCES:
            for outcome, delta in (("better", -1), ("worse", 1), ("tied", 0)):
                first = track([10, 11, 12, 13, 14, 15], 5000)
                b.add(first)
                b.gap(d)
                b.add(variant(first, (0, 2, 4), [20, 21, 22, 23, 24, 25], 5000 + delta))
                # a new track after the pair shows which slot is next
                b.add(track([30, 31, 32, 33, 34, 35], 100))
                b.end()

    @add("pair at every distance, later better and worse, new tracks between")
    def pair_filled(rng, b):
        for d in DISTANCES:
            for delta in (-7, 7):
                first = track([10, 11, 12, 13, 14, 15], 6000)
                used = [first]
                b.add(first)
                for _ in range(d):
                    used.append(distinct(rng, used))
                    b.add(used[-1])
                b.add(variant(first, (3, 4, 5), [20, 21, 22, 23, 24, 25], 6000 + delta))
                b.add(distinct(rng, used))
                b.end()

    @add("take-over of two slots, then a track sharing only with the emptied slot, at every distance")
    def emptied(rng, b):
        for d in DISTANCES:
            for delta in (-5, 5):
                one = track([1, 1, 1, 9, 9, 9], 5000)
                two = track([8, 8, 8, 2, 2, 2], 6000)
                b.add(one)
                b.add(two)
                b.add(track([1, 1, 1, 2, 2, 2], 4000))
                b.gap(d)
                # shares three layers with the emptied slot only, so it is new whatever its chi2
                b.add(track([8, 8, 8, 7, 7, 7], 6000 + delta))
                # shares with the take-over, so it is judged against it
                b.add(track([5, 5, 5, 2, 2, 2], 4000 + delta))
                b.end()

    @add("four combinations of one track in consecutive cycles, every chi2 order, then a repeat at every distance")
    def four(rng, b):
        orders = [(a, c, e, f) for a in range(4) for c in range(4) for e in range(4) for f in range(4)
                  if len({a, c, e, f}) == 4]
        for number, order in enumerate(orders):
            base = [40, 41, 42, 43, 44, 45]
            # each combination swaps one layer, so any two share at least four
            for k, rank in enumerate(order):
                stubs = list(base)
                stubs[k] = 50 + k
                b.add(track(stubs, 3000 + 10 * rank))
            d = number % len(DISTANCES)
            b.gap(d)
            b.add(track(base, 3005 + 10 * rng.randrange(4)))
            b.end()

    @add("five-layer tracks missing the same layer never share it, at every distance")
    def absent(rng, b):
        for d in DISTANCES:
            for missing in range(6):
                mask = 0x3F & ~(1 << missing)
                present = [l for l in range(6) if l != missing]
                first = track([10, 11, 12, 13, 14, 15], 5000, mask)
                b.add(first)
                b.gap(d)
                # shares two present layers only, so it is new whatever its chi2
                stubs = [20, 21, 22, 23, 24, 25]
                for l in present[:SHARE - 1]:
                    stubs[l] = first["stubs"][l]
                b.add(track(stubs, 4000, mask))
                # shares three present layers, so it is a duplicate
                stubs = [30, 31, 32, 33, 34, 35]
                for l in present[:SHARE]:
                    stubs[l] = first["stubs"][l]
                b.add(track(stubs, 4500, mask))
                b.end()

    @add("last track of an event, first of the next at every distance, never folded")
    def boundary(rng, b):
        for d in DISTANCES:
            for with_last in (True, False):
                for delta in (-3, 3):
                    first = track([10, 11, 12, 13, 14, 15], 7000)
                    b.add(distinct(rng, [first]))
                    b.add(first, end=with_last)
                    if not with_last:
                        b.end()
                        gap = d - 1 if d > 0 else 0
                    else:
                        gap = d
                    b.gap(gap)
                    # the same stubs in the next event: new, in slot 0
                    b.add(track(first["stubs"], 7000 + delta))
                    b.add(variant(first, (0, 1, 2), [60, 61, 62, 63, 64, 65], 7000 - delta))
                    b.end()

    @add("take-over at the end of an event, its kill never reaches the next event's slots, at every distance")
    def boundary_kill(rng, b):
        for d in DISTANCES:
            for late in (False, True):
                one = track([1, 1, 1, 9, 9, 9], 5000)
                two = track([8, 8, 8, 2, 2, 2], 6000)
                b.add(one)
                b.add(two)
                # empties slot 1 at the event's end, on the take-over itself or a cycle later
                b.add(track([1, 1, 1, 2, 2, 2], 4000), end=not late)
                if late:
                    b.end()
                b.gap(d)
                # The next event repeats the stubs of the last one, so anything folded over the
                # boundary changes its slots: new in slot 0, dropped, then a take-over of slot 0.
                b.add(track([8, 8, 8, 2, 2, 2], 100))
                b.add(track([1, 1, 1, 2, 2, 2], 200))
                b.add(track([8, 8, 8, 7, 7, 7], 50))
                kept = track([30, 31, 32, 33, 34, 35], 200)
                b.add(kept)
                b.add(variant(kept, (1, 3, 5), [70, 71, 72, 73, 74, 75], 300))
                b.add(variant(kept, (0, 2, 4), [80, 81, 82, 83, 84, 85], 150))
                b.end()

    @add("the 48th track, then a duplicate of it or a new track at every distance")
    def cap(rng, b):
        for d in DISTANCES:
            for kind in ("better", "worse", "new", "after take-over"):
                used = []
                for _ in range(47):
                    used.append(distinct(rng, used))
                    b.add(used[-1])
                if kind == "after take-over":
                    # slots 3 and 4 merge, one slot is left empty and never reused
                    b.add(track(used[3]["stubs"][:3] + used[4]["stubs"][3:], 0))
                last = distinct(rng, used)
                used.append(last)
                b.add(last)
                b.gap(d)
                if kind == "better":
                    b.add(variant(last, (0, 1, 5), [0, 1, 2, 3, 4, 5], max(0, last["chi2"] - 1)))
                elif kind == "worse":
                    b.add(variant(last, (0, 1, 5), [0, 1, 2, 3, 4, 5], last["chi2"] + 1))
                b.add(distinct(rng, used))
                b.end()

    return cases


# ---------------------------------------------------------------------------
# planted faults, each on a copy of the RTL: (name, original text, planted text). A fault whose
# line is not in the RTL once fails the run, because the check would no longer be seen to work.

FAULTS = [
    ("in-flight count one smaller",
     "direct_same[d]   <= stage_candidate[d - 1] && stage_epoch[d - 1] == epoch;",
     "direct_same[d]   <= stage_candidate[d - 1] && stage_epoch[d - 1] == epoch && d != 4;"),
    ("direct compares across the event boundary",
     "direct_same[d]   <= stage_candidate[d - 1] && stage_epoch[d - 1] == epoch;",
     "direct_same[d]   <= stage_candidate[d - 1];"),
    ("slots of the ended event seen behind an end two or three cycles ahead",
     "fresh = stage_end[1] || stage_end[2] || stage_end[3];", "fresh = stage_end[1];"),
    ("the slots of the ended event cleared a cycle late",
     "            if (stage_end[3]) begin", "            if (stage_end[4]) begin"),
    ("an absent layer counted as shared",
     "probe_key[8 * l +: 8] = mask[l] ? {1'b1, stubs[7 * l +: 7]} : 8'h7f;",
     "probe_key[8 * l +: 8] = mask[l] ? {1'b1, stubs[7 * l +: 7]} : 8'h00;"),
]


def compile_bench(work, rtl):
    vvp = work / "duplicates_tb.vvp"
    command = ["iverilog", "-g2005", "-Wall", "-o", str(vvp), "tb/fit/duplicates_tb.v"] + rtl
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        sys.exit("FAIL: the testbench does not compile")
    return vvp


def run_cases(work, rtl, wanted, seed):
    vvp = compile_bench(work, rtl)
    passed = failed = 0
    for name, build in case_list():
        if not wanted(name):
            continue
        rng = random.Random(f"{seed}:{name}")
        builder = Builder()
        build(rng, builder)
        stimulus = work / "stimulus.txt"
        log = work / "log.txt"
        stimulus.write_text(stimulus_text(builder.cycles))
        run = subprocess.run(["vvp", "-n", str(vvp), f"+stimulus={stimulus}", f"+log={log}", f"+share={SHARE:x}"],
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or "ERROR" in run.stdout or "FAIL" in run.stdout:
            problems, statistics = [f"{name}: simulation failed: {run.stdout[-300:]} {run.stderr[-300:]}"], {}
        else:
            problems, statistics = check(name, builder, SHARE, log)
        if problems:
            failed += 1
            print(f"FAIL {name}", flush=True)
            for problem in problems:
                print(f"  {problem}", flush=True)
        else:
            passed += 1
            print(f"ok   {name} ({', '.join(f'{k} {v}' for k, v in statistics.items())})", flush=True)
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--only", help="run the cases whose name contains one of these, comma separated")
    parser.add_argument("--rtl", default="rtl/fit/fit_duplicates.v")
    parser.add_argument("--planted", action="store_true",
                        help="run every case on each planted fault instead, each case must fail on one")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if not args.planted:
        print(f"distances 1 to {DISTANCES[-1] + 1}, {IN_FLIGHT} candidates in flight", flush=True)
        parts = args.only.split(",") if args.only else None
        passed, failed = run_cases(work, [args.rtl], lambda name: not parts or any(p in name for p in parts),
                                   args.seed)
        if passed + failed == 0:
            print(f"FAIL no case matches {args.only}")
            return 1
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    # every case must fail on at least one planted fault
    caught = {name: [] for name, _ in case_list()}
    missed = applied = 0
    source = pathlib.Path(args.rtl).read_text()
    for number, (fault, original, planted) in enumerate(FAULTS):
        if source.count(original) != 1:
            print(f"FAIL fault {number} ({fault}): its line is not in {args.rtl} once", flush=True)
            missed += 1
            continue
        applied += 1
        folder = work / f"fault{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        copy = folder / "fit_duplicates.v"
        copy.write_text(source.replace(original, planted))
        print(f"     fault {number}: {fault}", flush=True)
        for name, _ in case_list():
            _, failed = run_cases(folder, [str(copy)], lambda other: other == name, args.seed)
            if failed:
                caught[name].append(number)
    if not applied:
        print(f"FAIL no planted fault applies to {args.rtl}")
        missed += 1
    for name, faults in caught.items():
        if faults:
            print(f"ok   {name}: fails on fault {', '.join(str(f) for f in faults)}")
        else:
            missed += 1
            print(f"FAIL {name}: passes on every planted fault")
    print(f"{len(caught) - sum(1 for f in caught.values() if not f)} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
