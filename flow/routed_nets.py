#!/usr/bin/env python3
"""Unrouted nets of a routed design"""
import argparse
import json
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        module = next(iter(design["modules"].values()))
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"routed_nets: FAIL, cannot read {args.routed}: {error}")
        return 1

    # drivers and loads of every bit
    drivers = defaultdict(int)
    loads = defaultdict(int)
    for cell in cells.values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        drivers[bit] += 1
                    else:
                        loads[bit] += 1

    # A net that nextpnr left unrouted is written with an empty ROUTING attribute. Global nets
    # that its global router skipped are among them, and the router reports nothing for those.
    checked = 0
    unrouted = []
    for name, net in sorted(netnames.items()):
        bits = net["bits"]
        if len(bits) != 1 or not isinstance(bits[0], int):
            continue
        if not drivers[bits[0]] or not loads[bits[0]]:
            continue
        checked += 1
        if not net.get("attributes", {}).get("ROUTING", "").strip():
            unrouted.append((name, loads[bits[0]]))

    print(f"routed_nets: {checked} nets with a driver and a load")
    for name, count in unrouted:
        print(f"  FAIL  {name}: no routing to its {count} loads")
    if checked == 0:
        print("routed_nets: FAIL, no net with a driver and a load")
        return 1
    print(f"routed_nets: {'FAIL' if unrouted else 'PASS'}, {len(unrouted)} unrouted")
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
