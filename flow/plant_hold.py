#!/usr/bin/env python3
"""Planted faults for the hold and link phase checks"""
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
# each planted pip has no Trellis class, so the check times it at nextpnr's 50 ps
PLANTED_PIP = 0.050


def load(path):
    with open(path) as handle:
        return json.load(handle)


def save(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


def lengthen_clock(module, cell_name, delay):
    """Insert planted pips between the slice clock mux and the clock input of one register"""
    cell = module["cells"][cell_name]
    match = re.fullmatch(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.FF\d", cell["attributes"]["NEXTPNR_BEL"])
    x, y, index = match.group(1), match.group(2), "ABCD".index(match.group(3))
    clock_bit = cell["connections"]["CLK"][0]
    net = next(n for n in module["netnames"].values()
               if clock_bit in n["bits"] and "ROUTING" in n["attributes"])
    sink = f"X{x}/Y{y}/CLK{index}_SLICE"
    fields = net["attributes"]["ROUTING"].rstrip(";").split(";")
    position = fields.index(sink)
    source = fields[position + 1].split("->")[0].split("_", 2)[2]
    steps = math.ceil(delay / PLANTED_PIP)
    chain = [f"PLANTED{i}" for i in range(steps)]
    planted = []
    previous = source
    for wire in chain:
        planted += [f"X{x}/Y{y}/{wire}", f"X{x}/Y{y}/0_0_{previous}->0_0_{wire}", fields[position + 2]]
        previous = wire
    fields[position + 1] = f"X{x}/Y{y}/0_0_{previous}->0_0_CLK{index}_SLICE"
    net["attributes"]["ROUTING"] = ";".join(planted + fields) + ";"
    return f"{cell_name} clock {steps} pips later"


def direct_capture(module, report):
    """A slice register fed straight from another slice's register on the same clock"""
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            driver[cell["connections"]["Q"][0]] = name
    for net in sorted(report["detailed_net_timings"], key=lambda n: n["net"]):
        for endpoint in net["endpoints"]:
            capture = cells.get(endpoint["cell"])
            if not capture or capture["type"] != "TRELLIS_FF" or endpoint["port"] not in ("M", "DI"):
                continue
            launch = driver.get(capture["connections"][endpoint["port"]][0])
            if not launch or cells[launch]["connections"]["CLK"] != capture["connections"]["CLK"]:
                continue
            if cells[launch]["attributes"]["NEXTPNR_BEL"].split(".")[0] != \
                    capture["attributes"]["NEXTPNR_BEL"].split(".")[0]:
                return endpoint["cell"]
    raise SystemExit("plant_hold: no register-to-register pair between two slices")


def plant(kind, source, target, delay):
    os.makedirs(target, exist_ok=True)
    for name in ("pnr.log", "report.json"):
        shutil.copy(f"{source}/{name}", f"{target}/{name}")
    routed = load(f"{source}/routed.json")
    module = next(iter(routed["modules"].values()))
    report = load(f"{source}/report.json")
    if kind == "hold":
        what = lengthen_clock(module, direct_capture(module, report), delay)
    elif kind == "phase":
        toggle = next(name for name, cell in module["cells"].items()
                      if cell["type"] == "TRELLIS_FF" and name.startswith("clocks.left_start.probe_toggle"))
        what = lengthen_clock(module, toggle, delay)
    elif kind == "section":
        del report["detailed_net_timings"]
        save(f"{target}/report.json", report)
        what = "report without detailed_net_timings"
    elif kind == "routing":
        name = min(n for n, net in module["netnames"].items()
                   if n.startswith("$glbnet$") and "ROUTING" in net["attributes"])
        fields = module["netnames"][name]["attributes"]["ROUTING"].split(";")
        position = next(i for i in range(1, len(fields), 3) if fields[i])
        fields[position] = "X0/Y0/garbled"
        module["netnames"][name]["attributes"]["ROUTING"] = ";".join(fields)
        what = f"{name} with a garbled pip"
    elif kind == "cell":
        endpoint = report["detailed_net_timings"][0]["endpoints"][0]["cell"]
        module["cells"][endpoint]["type"] = "PLANTED_CELL"
        what = f"{endpoint} of an unknown type"
    else:
        raise SystemExit(f"plant_hold: unknown fault {kind}")
    save(f"{target}/routed.json", routed)
    return what


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed seed folder with routed.json, report.json and pnr.log")
    parser.add_argument("work", help="folder for the planted copies")
    parser.add_argument("--delay", type=float, default=1.0, help="clock delay planted, ns")
    parser.add_argument("--no-link-phase", action="store_true", help="image without the link phase check")
    args = parser.parse_args()

    # run the check on the design itself first
    report = [sys.executable, f"{FLOW}/full_report.py"] + ([] if args.no_link_phase else ["--link-phase"])
    kinds = ["hold", "section", "routing", "cell"]
    if not args.no_link_phase:
        kinds.insert(1, "phase")
    clean = subprocess.run(report + [args.design], capture_output=True, text=True)
    print(f"plant_hold: clean design, {clean.stdout.strip().splitlines()[-1]}", flush=True)
    if clean.returncode != 0:
        print(clean.stdout)
        print("plant_hold: FAIL, the check fails on the unplanted design")
        return 1

    # plant one fault per copy
    missed = 0
    for kind in kinds:
        target = f"{args.work}/{kind}"
        what = plant(kind, args.design, target, args.delay)
        result = subprocess.run(report + [target], capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        flagged = [line.strip() for line in lines if "FAIL" in line]
        if result.returncode != 0 and flagged:
            print(f"  caught  {kind}: {what}; {flagged[0]}", flush=True)
        else:
            missed += 1
            print(f"  missed  {kind}: {what}; {lines[-1] if lines else 'no output'}", flush=True)
    caught = len(kinds) - missed
    print(f"plant_hold: {'PASS' if missed == 0 else 'FAIL'}, {caught} of {len(kinds)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
