#!/usr/bin/env python3
"""Plant faults in a copy of the fit unit and check that the testbench catches each one"""
import argparse
import pathlib
import shutil
import subprocess
import sys

UNIT = "tb/fit/run_fit.py"
DUPLICATES = "tb/fit/run_duplicates.py"
HAZARDS = "back-to-back,chains,replacement,killed,old slots,48th,event ends,in-flight,take-over chains"

# file, original text, planted text, testbench, cases that must catch it
FAULTS = [
    # the take-over variant misses the kill of the candidate one ahead
    ("rtl/fit/fit_duplicates.v",
     "assign take_terms_dup[y]    = view_dup[y] && !view_dup_3[y] && !set_4[y] && !set_5[y];",
     "assign take_terms_dup[y]    = view_dup[y] && !set_4[y] && !set_5[y];",
     DUPLICATES, HAZARDS),
    # the slots of the candidates three and four ahead take each other's flags
    ("rtl/fit/fit_duplicates.v",
     "assign patch_dup[z]     = set_4[z] ? direct_dup[3] : set_5[z] && direct_dup[4];",
     "assign patch_dup[z]     = set_4[z] ? direct_dup[4] : set_5[z] && direct_dup[3];",
     DUPLICATES, HAZARDS),
    # the variants of a take-over and of a new track one ahead are swapped
    ("rtl/fit/fit_duplicates.v",
     "duplicate = take_4 ? take_dup : new_4 ? new_dup : drop_dup;",
     "duplicate = new_4 ? take_dup : take_4 ? new_dup : drop_dup;",
     DUPLICATES, HAZARDS),
    # the candidate three ahead counts as killed by a comparison with its neighbour
    ("rtl/fit/fit_duplicates.v", "wire            alive_3 = kept_5 && !(take_4 && near_dup_4);",
     "wire            alive_3 = kept_5 && !(take_4 && near_dup_3[1]);", DUPLICATES, HAZARDS),
    # a tie drops the kept track instead of the candidate
    ("rtl/fit/fit_duplicates.v", "slot_beatable[n]      <= used[n] && !fresh && quarter_chi2[n / 12] >= slot_chi2[n];",
     "slot_beatable[n]      <= used[n] && !fresh && quarter_chi2[n / 12] > slot_chi2[n];", DUPLICATES, HAZARDS),
    # the list of the previous event is seen when its end is three ahead
    ("rtl/fit/fit_duplicates.v", "fresh = stage_end[1] || stage_end[2] || stage_end[3];",
     "fresh = stage_end[1] || stage_end[2];",
     DUPLICATES, HAZARDS),
    # the output list keeps the slots that a take-over emptied
    ("rtl/fit/fit_duplicates.v", "wire [SLOTS-1:0] filled_next = (filled & ~set_5) | position_5;",
     "wire [SLOTS-1:0] filled_next = filled | position_5;", DUPLICATES, HAZARDS),
    ("rtl/fit/fit_fitter.v", "negative ? 9'h100 : 9'h0ff;", "negative ? 9'h100 : 9'h0fe;", UNIT, "arith"),
    ("rtl/fit/fit_unit.v", "(out_mask == 6'h3f ? fit_pass_6[out_turn] : fit_pass_5[out_turn])",
     "fit_pass_6[out_turn]", UNIT, "cuts"),
    ("rtl/fit/fit_writer.v", "select_last   <= left == 6'd1;", "select_last   <= left == 6'd2;", UNIT, "arith"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--only", type=int, help="plant only this fault")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    root = pathlib.Path(__file__).resolve().parents[2]
    caught = missed = 0
    for number, (path, original, planted, bench, cases) in enumerate(FAULTS):
        if args.only is not None and number != args.only:
            continue
        copy = work / f"fault{number}"
        shutil.rmtree(copy, ignore_errors=True)
        for folder in ("rtl/fit", "tb/fit"):
            shutil.copytree(root / folder, copy / folder)
        (copy / "model").symlink_to(root / "model")
        target = copy / path
        text = target.read_text()
        if text.count(original) != 1:
            print(f"FAIL fault {number}: the line to change is not in {path} once")
            missed += 1
            continue
        target.write_text(text.replace(original, planted))
        print(f"     fault {number} in {path}, {bench} --only {cases}", flush=True)
        run = subprocess.run([sys.executable, bench, "work", "--only", cases],
                             cwd=copy, capture_output=True, text=True, timeout=1800)
        detail = next((line.strip() for line in run.stdout.splitlines() if line.startswith("  ")), "")
        if run.returncode != 0 and detail:
            caught += 1
            print(f"ok   fault {number} caught: {detail}")
        else:
            missed += 1
            print(f"FAIL fault {number} in {path} not caught")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
