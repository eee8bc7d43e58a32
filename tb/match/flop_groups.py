#!/usr/bin/env python3
"""Flip-flops of a synthesized match unit, grouped by what they hold"""
import argparse
import collections
import json
import re
import sys

# first match wins; names are the netlist's with every index replaced by [*]
GROUPS = [
    ("Hit bitmap, fill side", r"^(fill|clear|quarter\[\*\]\.(hit_take|code|clear)"
                              r"|layer\[\*\]\.(hit_take|row_address|row_hit|bit_hit|clear|filled))$"),
    ("Hit bitmap, snapshot side", r"^(snapshot|quarter\[\*\]\.snapshot_take|queue_empty|tap_index"
                                  r"|layer\[\*\]\.(bank|tap|held|free))$"),
    ("Broadcast command and load word", r"^(cmd_data|load_word|cmd_address|cmd_load|cmd_slot|cmd_sweep)$"),
    ("Group broadcast stage", r"^group\[\*\]\.unit\.group_(load|slot|address|data)$"),
    ("Engine load data copies", r"^group\[\*\]\.unit\.engine\[\*\]\.unit\.load_data$"),
    ("Engine load strobes and addresses", r"^group\[\*\]\.unit\.engine\[\*\]\.unit\.load_(lane|address_lane)[01]$"),
    ("Bank write path", r"^(bank_take|bank_index|bank_word|group\[\*\]\.unit\.group_bank_(write|address|data)"
                        r"|group\[\*\]\.unit\.engine\[\*\]\.unit\.(write_lane|write_address|bank\.both))$"),
    ("Engine pattern word pipeline", r"^group\[\*\]\.unit\.engine\[\*\]\.unit\.(word2|word3|slot[1-4])$"),
    ("Engine lookup stages", r"^group\[\*\]\.unit\.engine\[\*\]\.unit\.(half|pair)$"),
    ("Fired vectors and counts", r"^(group\[\*\]\.unit\.engine_fired|group_fired|group_any|group_count|fired|fired_any"
                                 r"|fired_sum)$"),
    ("Engine readout latches", r"^group\[\*\]\.unit\.engine\[\*\]\.unit\.latch_(word|mask)$"),
    ("Road bus", r"^(group\[\*\]\.unit\.engine_road|group_road|road_word|pull_lanes|group\[\*\]\.unit\.group_pull_lanes)$"),
    ("Ranking and readout slots", r"^(room|room_full|overflow|rank_address|slot_.*|sweep_tags|tags_clear"
                                  r"|marker_(slot|fired|count|address))$"),
    ("Road pull and field alignment", r"^(delay_.*|remaining|group_left|pulls|pulling|pull_address|rank|meta_.*"
                                      r"|align_.*|end_pending|end_summary|marker_(end|summary))$"),
    ("Sequencer and event queue", r"^(rst_q|close_take|close_descriptor|idle|loading|sweeping|last_load|load_count"
                                  r"|sweep_address|sweep_done|hold|hold_zero|event_.*|first_dropped|snapshot_free"
                                  r"|snapshot_taken|snapshot_busy)$"),
    ("Road outputs", r"^road_(valid|data|end|event|bad|buffer|kept|overflow)$"),
]


def flop_names(module):
    """Name of the net on each TRELLIS_FF's Q output, preferring visible short names"""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    flops = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        candidates = sorted(names.get(cell["connections"]["Q"][0], []), key=len)
        flops.append(candidates[0] if candidates else None)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synth_ecp5 JSON of match_unit, flattened")
    parser.add_argument("--top", default="match_unit")
    parser.add_argument("--prefix", default="", help="instance prefix to strip, such as unit. for match_unit_ooc")
    parser.add_argument("--names", action="store_true", help="also list the count of every register name")
    args = parser.parse_args()

    # read the netlist
    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"flop_groups: FAIL, cannot read {args.top} from {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1
    flops = flop_names(module)
    if not flops:
        print(f"flop_groups: FAIL, no TRELLIS_FF in {args.netlist}")
        print("0 passed, 1 failed")
        return 1

    # group them by name
    totals = collections.Counter()
    by_name = collections.Counter()
    unnamed = unmatched = 0
    for name in flops:
        if name is None:
            unnamed += 1
            continue
        if args.prefix and name.startswith(args.prefix):
            name = name[len(args.prefix):]
        pattern = re.sub(r"\[\d+\]", "[*]", name)
        by_name[pattern] += 1
        for label, expression in GROUPS:
            if re.match(expression, pattern):
                totals[label] += 1
                break
        else:
            unmatched += 1
            print(f"flop_groups: no group for {name}")

    # print the table
    print(f"flop_groups: {args.netlist}")
    print(f"| {'Group':40s} | {'FF':>6s} |")
    print(f"|{'-' * 42}|{'-' * 8}|")
    for label, _ in GROUPS:
        print(f"| {label:40s} | {totals[label]:6,d} |")
    print(f"| {'Total':40s} | {len(flops):6,d} |")
    if args.names:
        for pattern, count in sorted(by_name.items(), key=lambda item: -item[1]):
            print(f"flop_groups: {count:6d} {pattern}")

    failed = (unnamed > 0) + (unmatched > 0)
    if unnamed:
        print(f"flop_groups: FAIL, {unnamed} flip-flops drive no named net")
    if unmatched:
        print(f"flop_groups: FAIL, {unmatched} flip-flops are in no group")
    print(f"{1 - min(failed, 1)} passed, {min(failed, 1)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
