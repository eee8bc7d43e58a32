#!/usr/bin/env python3
"""Cells of the duplicate removal by function, from a flat Yosys JSON netlist"""
import argparse
import pathlib
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "match"))
from unit_resources import charge, classify, line, load, own_counts  # noqa: E402

# function, instance path, register name; the first match wins
FUNCTIONS = [
    # kept list at af3f897
    ("Slot compare: layer matches and half counts", r"", r"slot_count|slot_half"),
    ("Slot compare: χ² (CCU2C) and live slots", r"", r"slot_better|slot_lower|slot_live|slot_beatable"),
    ("Direct compares with the candidates ahead", r"", r"ahead_\w+|near_beaten|direct_\w+"),
    ("Duplicate flags, masked variants and reductions", r"",
     r"slot_duplicate|variant_\w+|pending_duplicate|pending_beaten|third_\w+|second_\w+|next_second_\w+"
     r"|reduced_\w+|choice_\w+|choose|fresh|view_\w+|near_\w+|take_dup|take_beaten|new_dup|new_beaten"
     r"|drop_dup|drop_beaten"),
    ("Decision, pending and slot sets, filled bits", r"",
     r"replace_1|new_1|kept_\d|alive|near_gate|pending_slots|second_gate|slot_set|stale|filled|next_slot|used_up"
     r"|overflow\w*|set_\d|used|take_\d|new_\d"),
    ("Lowest slot, position and output filled bits", r"",
     r"slot_choice|position\w*|kept_list|ended_\w+|count_\w+|done_\w+|partial_\w+"),
    ("Slot contents (keys, masks, χ²)", r"", r"slot_stubs|slot_mask|slot_chi2|slot_key"),
    ("Candidate pipeline and compare copies", r"",
     r"stage_\w+|quarter_\w+|write_stubs|write_mask|write_chi2|write_key|epoch|compare_\w+"),
    ("Track word ring and track write", r"", r"ring\w*|track_\w+"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist of fit_duplicates")
    args = parser.parse_args()
    print(f"duplicates_resources: functions of fit_duplicates in {args.netlist}", flush=True)
    modules = load(args.netlist)
    if "fit_duplicates" not in modules:
        sys.exit("duplicates_resources: FAIL, no module fit_duplicates in the netlist")
    module = modules["fit_duplicates"]
    table, unmatched = classify(charge(module), FUNCTIONS)

    print("| Function | LUT4 equivalent | LUT4 | CCU2C | DPR16X4 | FF | EBR |")
    print("|---|---|---|---|---|---|---|")
    whole = defaultdict(float)
    for name in dict.fromkeys(name for name, _, _ in FUNCTIONS):
        if name in table:
            print(line(name, table[name]))
            for kind, value in table[name].items():
                whole[kind] += value
    other = defaultdict(float)
    for counts in unmatched.values():
        for kind, value in counts.items():
            other[kind] += value
            whole[kind] += value
    if other:
        print(line("Other (outputs, unmatched registers)", other))
    print(line("Total", whole))
    for key, counts in sorted(unmatched.items(), key=lambda item: -item[1]["LUT4"])[:8]:
        print(f"  unmatched {key}: {counts['LUT4']:.1f} LUT4, {counts['TRELLIS_FF']:.0f} FF")

    listed = own_counts(module)
    if abs(whole["LUT4"] - listed["LUT4"]) > 0.5 or abs(whole["TRELLIS_FF"] - listed["TRELLIS_FF"]) > 0.5:
        print(f"duplicates_resources: FAIL, shares {whole['LUT4']:.1f} LUT4 and {whole['TRELLIS_FF']:.1f} FF "
              f"against {listed['LUT4']} and {listed['TRELLIS_FF']} in the netlist")
        return 1
    print("duplicates_resources: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
