#!/usr/bin/env python3
"""Timing and utilization summary of one full-size seed"""
import argparse
import json
import re
import sys
from collections import defaultdict

from clock_tree import CLOCK_PINS, ClockModel, TreeError

TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
# cell types of the routed design and the timing database entries that hold their register timing
FAMILIES = {
    "TRELLIS_FF": ("SLOGICB",),
    "TRELLIS_COMB": ("SLOGICB", "SCCU2C", "SDPRAME"),
    "TRELLIS_RAMW": ("SDPRAME",),
    "DP16KD": ("DP16KD:",),
    "IOLOGIC": ("IOLOGIC:",),
    "SIOLOGIC": ("IOLOGIC:",),
    "MULT18X18D": ("MULT18X18D:",),
}
# cells whose outputs start an unclocked path: pins, PLL flags, clock buffers, constants
SOURCES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF",
           "OSCG", "GSR", "SGSR", "JTAGG", "DTR", "START", "USRMCLK", "VCC", "GND"}
# cells that pass data through, with their clock and write inputs, which start no combinational arc
PASS_THROUGH = {
    "TRELLIS_COMB": ("WCK", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"),
    "TRELLIS_RAMW": ("WCK",),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
}
# insertion of the link clock over the probe clock that the edge-clock phase check allows, in ns
PHASE_LOW = 0.0
PHASE_HIGH = 2.0


def hold_requirements(path):
    """Largest hold time of each cell family in ns, from the Trellis timing database"""
    with open(path) as handle:
        cells = json.load(handle)
    worst = {}
    for cell_type, prefixes in FAMILIES.items():
        holds = [max(entry["hold"]) for name, entries in cells.items() if name.startswith(prefixes)
                 for entry in entries if entry.get("type") == "SetupHold"]
        if not holds:
            raise KeyError(f"no hold figures for {cell_type}")
        worst[cell_type] = max(holds) / 1000.0
    return worst


def cell_minimums(path):
    """Shortest delay through each cell type in ns, from the Trellis timing database"""
    with open(path) as handle:
        cells = json.load(handle)
    arcs = defaultdict(list)
    for name, entries in cells.items():
        family = name.split(":")[0]
        for entry in entries:
            if entry.get("type") == "IOPath":
                arcs[family].append((entry["from_pin"], entry["to_pin"], min(entry["rising"] + entry["falling"])))

    def shortest(families, source, sink):
        found = [delay for family in families for start, end, delay in arcs[family]
                 if re.fullmatch(source, start) and re.fullmatch(sink, end)]
        if not found:
            raise KeyError(f"no delay from {source} to {sink} in {', '.join(families)}")
        return min(found) / 1000.0

    logic = ("SLOGICB", "SCCU2C", "SDPRAME")
    data = r"(?!CLK|WCK).*"
    return {
        ("TRELLIS_FF", "launch"): shortest(("SLOGICB",), "CLK", r"Q\d"),
        ("TRELLIS_COMB", "launch"): shortest(("SDPRAME",), "WCK", r"F\d"),
        ("TRELLIS_COMB", "F"): shortest(logic, data, r"F\d"),
        ("TRELLIS_COMB", "OFX"): shortest(logic, data, r"OFX\d"),
        ("TRELLIS_COMB", "FCO"): shortest(logic, data, "FCO"),
        ("TRELLIS_RAMW", "WADO"): shortest(("SRAMWB",), data, r"WADO\d"),
        ("TRELLIS_RAMW", "WDO"): shortest(("SRAMWB",), data, r"WDO\d"),
        ("DP16KD", "launch"): shortest(("DP16KD",), r"CLK[AB]", r"DO[AB]\d+"),
        ("MULT18X18D", "launch"): shortest(("MULT18X18D",), r"CLK\d", "P"),
        ("MULT18X18D", "P"): shortest(("MULT18X18D",), data, "P"),
        ("IOLOGIC", "launch"): shortest(("IOLOGIC",), "CLK", r"RXDATA\d|INFF"),
        ("SIOLOGIC", "launch"): shortest(("IOLOGIC",), "CLK", r"RXDATA\d|INFF"),
    }


def clock_edge(cell, port):
    """Edge of a clock pin, from the inversion setting of the cell"""
    parameters = cell["parameters"]
    for name in (f"{port}MUX", "CLKMUX"):
        if parameters.get(name) == "INV":
            return "negedge"
    return "posedge"


def hold_margins(model, report, cell_types, holds, cell_delays, periods):
    """Worst hold margin of every clock, every report endpoint paired with the registers of its cone"""
    cells = model.cells

    # clock pins of every register
    pins = defaultdict(list)
    skews = {}
    for cell_name, port, (net, low, high, unknown, _) in model.register_pins(local=True):
        pins[cell_name].append((net, clock_edge(cells[cell_name], port), low, high))
        count, earliest, latest, pips = skews.get(net, (0, low, high, 0))
        skews[net] = (count + 1, min(earliest, low), max(latest, high), pips + unknown)
    if not pins:
        raise ValueError("the routed design has no register clock pins")

    # Earliest arrival at the start of every net, per launch clock and edge, from the registers of
    # its fan-in cone. nextpnr's shortest arrival adds the slow delay of every route, so this walk
    # adds the fast route delay to the nearest sink and the fast delay of each cell instead. Each
    # entry holds that arrival, the clock arrival of its register and the earliest clock arrival
    # of any register on the key.
    cone = {}

    def merge(found, key, total, launch, earliest):
        if key in found:
            old_total, old_launch, old_earliest = found[key]
            if old_total <= total:
                total, launch = old_total, old_launch
            earliest = min(earliest, old_earliest)
        found[key] = (total, launch, earliest)

    def launches(bit):
        if bit in cone:
            return cone[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            found = {}
            inputs = []
            through = 0.0
            if current in model.driver:
                source, source_port = model.driver[current]
                cell = cells[source]
                kind = cell["type"]
                registered = source in pins and (kind not in ("IOLOGIC", "SIOLOGIC")
                                                 or re.fullmatch(r"RXDATA\d|INFF", source_port))
                if registered:
                    start = cell_delays[(kind, "launch")]
                    for net, edge, low, _ in pins[source]:
                        merge(found, (net, edge), low + start, low, low)
                if kind in PASS_THROUGH:
                    through = cell_delays[(kind, re.sub(r"\d+$", "", source_port))]
                    inputs = [b for p, bits in cell["connections"].items()
                              if cell["port_directions"].get(p) == "input" and p not in PASS_THROUGH[kind]
                              for b in bits if isinstance(b, int)]
                elif kind in SOURCES:
                    found[("<pin>", "")] = (0.0, 0.0, 0.0)
                elif not registered:
                    raise ValueError(f"{source}.{source_port} of type {kind} is neither logic, register "
                                     f"nor source")
            else:
                found[("<pin>", "")] = (0.0, 0.0, 0.0)
            pending = [b for b in inputs if b not in cone and b != current]
            if pending and not expanded:
                stack.append((current, True))
                for b in pending:
                    if b not in cone:
                        stack.append((b, False))
                continue
            for b in inputs:
                route = model.nearest_sink(model.net_of_bit[b]) if b in model.net_of_bit else 0.0
                for key, (total, launch, earliest) in cone.get(b, {}).items():
                    merge(found, key, total + route + through, launch, earliest)
            cone[current] = found
        return cone[bit]

    # shortest arrival per input
    endpoints = {}
    skipped = defaultdict(int)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if len(endpoint["delay"]) != 2:
                raise ValueError(f"endpoint {endpoint['cell']}.{endpoint['port']} has no min and max delay")
            event = endpoint["event"]
            if not event.startswith(("posedge ", "negedge ")):
                skipped["async"] += 1
                continue
            key = (endpoint["cell"], endpoint["port"], event)
            endpoints[key] = min(endpoints.get(key, float(endpoint["delay"][0])), float(endpoint["delay"][0]))
    if not endpoints:
        raise ValueError("the report has no clocked endpoints")

    worst = {}
    for (cell_name, port, event), data in endpoints.items():
        if cell_name not in cells:
            raise ValueError(f"report endpoint {cell_name} is not in the routed design")
        cell_type = cell_types[cell_name]
        if cell_type not in holds:
            raise ValueError(f"no hold figure for {cell_name} of type {cell_type}")
        edge, clock = event.split(" ", 1)
        capture = [high for net, _, _, high in pins.get(cell_name, ()) if net == clock]
        if not capture:
            raise ValueError(f"{cell_name}.{port} is captured on {clock}, but no clock pin of the cell is on it")

        found = {}
        for bit in cells[cell_name]["connections"].get(port, []):
            if isinstance(bit, int):
                net = model.net_of_bit.get(bit)
                route = model.sink_route(net, cell_name, port) if net else 0.0
                for key, (total, launch, earliest) in launches(bit).items():
                    merge(found, key, total + route, launch, earliest)
        same = {launch_edge: value for (net, launch_edge), value in found.items() if net == clock}
        if not same:
            skipped["pin" if all(net == "<pin>" for net, _ in found) else "crossing"] += 1
            continue

        # Keep the report's arrival where it is earlier, then add half a period for the opposite edge.
        half = periods.get(clock, 0.0) / 2
        candidates = []
        for launch_edge, (total, launch, earliest) in same.items():
            if earliest + data < total:
                total, launch = earliest + data, earliest
            shift = 0.0 if launch_edge == edge else half
            candidates.append((total + shift, launch + shift))
        total, launch = min(candidates)
        margin = total - max(capture) - holds[cell_type]
        if clock not in worst or margin < worst[clock][0]:
            worst[clock] = (margin, launch, total - launch, max(capture), holds[cell_type], f"{cell_name}.{port}")
    return worst, skipped, skews


def link_phase(model):
    """Insertion of each link clock over its probe clock at the phase check, against the stated 0 to 2 ns"""
    failures = 0
    print(f"link phase, link clock at the samplers less probe clock at the toggle, allowed {PHASE_LOW:.1f} "
          f"to {PHASE_HIGH:.1f} ns")
    for side in ("left", "right"):
        prefix = f"clocks.{side}_start."
        registers = [name for name, cell in model.cells.items()
                     if cell["type"] == "TRELLIS_FF" and name.startswith(prefix)]
        toggles = [name for name in registers
                   if re.fullmatch(re.escape(prefix) + r"probe_toggle(_TRELLIS_FF_Q)?", name)]
        samplers = [name for name in registers
                    if re.fullmatch(re.escape(prefix) + r"(rise|fall)_meta(_TRELLIS_FF_Q)?", name)]
        divider = f"{prefix}divider"
        if len(toggles) != 1 or len(samplers) != 2 or divider not in model.cells:
            raise KeyError(f"{side} phase check cells not found (toggle {len(toggles)}, samplers "
                           f"{len(samplers)}, divider {divider in model.cells})")
        toggle = model.pin_arrival(toggles[0], "CLK")
        links = [model.pin_arrival(name, "CLK") for name in samplers]
        if toggle is None or None in links:
            raise KeyError(f"{side} phase check registers have no clock")
        edge_net = model.net_of_bit[model.cells[divider]["connections"]["CLKI"][0]]
        edge = model.wire_arrival(edge_net, model.pin_wire(divider, "CLKI", edge_net))
        pads = [arrival for cell_name, port, arrival in model.register_pins()
                if port == "ECLK" and arrival[0].startswith(f"eclk_{side}")]
        pad_text = f"{min(p[1] for p in pads):.3f}-{max(p[2] for p in pads):.3f} ns" if pads else "none"
        low = min(link[1] for link in links) - toggle[2]
        high = max(link[2] for link in links) - toggle[1]
        verdict = "ok" if PHASE_LOW <= low and high <= PHASE_HIGH else "FAIL"
        failures += verdict == "FAIL"
        buffers = ", ".join(links[0][4])
        print(f"  {side:5s}  {low:6.3f} to {high:6.3f} ns  probe {toggle[1]:.3f}-{toggle[2]:.3f} ns, "
              f"edge clock at the divider {edge[0]:.3f}-{edge[1]:.3f} ns and at the I/O logic {pad_text}, "
              f"link {min(l[1] for l in links):.3f}-{max(l[2] for l in links):.3f} ns through {buffers} "
              f"(no delay figure)  {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed_dir", help="folder with pnr.log and report.json")
    parser.add_argument("--paths", type=int, default=5, help="worst paths to list")
    parser.add_argument("--timing", default=TIMING, help="Trellis cell timing of the speed grade")
    parser.add_argument("--link-phase", action="store_true", help="check the routed skew of the link phase check")
    args = parser.parse_args()

    try:
        with open(f"{args.seed_dir}/report.json") as handle:
            report = json.load(handle)
        with open(f"{args.seed_dir}/pnr.log") as handle:
            log = handle.read()
        fmax = report["fmax"]
        utilization = report["utilization"]
        paths = report["critical_paths"]
        with open(f"{args.seed_dir}/routed.json") as handle:
            modules = list(json.load(handle)["modules"].values())
        if len(modules) != 1:
            raise ValueError("routed.json is not a flat design")
        cell_types = {name: cell["type"] for name, cell in modules[0]["cells"].items()}
        holds = hold_requirements(args.timing)
        cell_delays = cell_minimums(args.timing)
        model = ClockModel(modules[0])
    except (OSError, ValueError, KeyError, TreeError) as error:
        print(f"full_report: FAIL, unreadable report in {args.seed_dir}: {error}")
        return 1
    if not fmax:
        print("full_report: FAIL, the report has no clocks")
        return 1
    luts = re.search(r"Total LUT4s:\s+(\d+)/\s*(\d+)", log)
    ffs = re.search(r"Total DFFs:\s+(\d+)/\s*(\d+)", log)
    if not luts or not ffs:
        print("full_report: FAIL, the log has no logic utilisation")
        return 1

    # utilization
    print("utilization")
    print(f"  LUT4            {int(luts.group(1)):7d} / {luts.group(2)}")
    print(f"  FF              {int(ffs.group(1)):7d} / {ffs.group(2)}")
    for cell, label in (("DP16KD", "EBR"), ("MULT18X18D", "MULT18X18D"), ("TRELLIS_RAMW", "DPR16X4"),
                        ("EHXPLLL", "EHXPLLL"), ("TRELLIS_IO", "IO")):
        entry = utilization.get(cell, {"used": 0, "available": 0})
        print(f"  {label:15s} {entry['used']:7d} / {entry['available']}")

    # clocks
    failed = 0
    periods = {clock: 1000.0 / figures["constraint"]
               for clock, figures in fmax.items() if figures.get("constraint")}
    print("clocks")
    for clock, figures in sorted(fmax.items()):
        target = figures.get("constraint", 0.0)
        verdict = "ok" if figures["achieved"] >= target else "FAIL"
        failed += verdict == "FAIL"
        print(f"  {clock:45s} {figures['achieved']:8.2f} MHz  target {target:7.2f}  {verdict}")

    # Hold, which nextpnr-ecp5 does not analyse: the shortest data arrival from the report, with
    # the clock arrival at launch and capture taken from the routed clock tree of that clock.
    try:
        holds_by_clock, skipped, skews = hold_margins(model, report, cell_types, holds, cell_delays, periods)
    except (TreeError, KeyError, ValueError) as error:
        print(f"full_report: FAIL, hold check cannot run: {error}")
        return 1
    print("hold, launch clock + shortest data - capture clock - hold time, launch from the input's fan-in cone")
    for clock, (margin, launch, data, capture, hold, where) in sorted(holds_by_clock.items()):
        verdict = "ok" if margin >= 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"  {clock:45s} {margin:6.2f} ns  ({launch:.3f} + {data:.3f} - {capture:.3f} - {hold:.3f})"
              f"  {where}  {verdict}")
    print("clock skew within each clock net, latest less earliest register clock pin")
    for clock, (count, low, high, unknown) in sorted(skews.items()):
        print(f"  {clock:45s} {high - low:6.3f} ns  {count} pins, {unknown} pips at nextpnr's default figure")
    print(f"  not hold-checked: {skipped['crossing']} inputs fed only from another clock (flow/crossings.py), "
          f"{skipped['pin']} fed only from pins, PLL flags or constants, "
          f"{skipped['async']} inputs of pins and unclocked cells")

    # link clock phase check
    if args.link_phase:
        try:
            failed += link_phase(model)
        except (TreeError, KeyError) as error:
            print(f"full_report: FAIL, link phase figure cannot be computed: {error}")
            return 1
    else:
        print("link phase: not checked, run without --link-phase")

    # worst paths
    print("worst paths")
    ranked = []
    for path in paths:
        total = sum(float(step["delay"]) for step in path["path"])
        source = path["path"][0]["from"]["cell"] if path["path"] else "?"
        sink = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        ranked.append((total, path["from"], path["to"], source, sink, len(path["path"])))
    for total, start, end, source, sink, steps in sorted(ranked, reverse=True)[:args.paths]:
        print(f"  {total:6.2f} ns  {start} -> {end}  {source} -> {sink}  ({steps} steps)")

    print(f"full_report: {'FAIL' if failed else 'PASS'}, {failed} clock, hold or link phase check(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
