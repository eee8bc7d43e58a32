#!/usr/bin/env python3
"""Clock domain crossings of a routed design, checked against the stated bounds"""
import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "TRELLIS_RAMW": ["WCK"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "ECLK", "SCLK"}
# cells whose outputs are the start of a path, not passed through
SOURCES = set(SEQUENTIAL) | {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "TRELLIS_ECLKBUF",
                             "USRMCLK", "DCUA", "EXTREFB", "GSR", "SGSR", "JTAGG", "OSCG", "DTR", "START"}


class CheckError(Exception):
    pass


def load_json(path, sections):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"unreadable {path}: {error}")
    for section in sections:
        if section not in data:
            raise CheckError(f"{path} has no {section} section")
    return data


def load_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+(?:\.\d+)?)\s*(period|periods|ns)\s+"
                                 r"(synchronizer|held|reset)\s+(.+)", text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed rule: {line.rstrip()}")
            pattern, launch, amount, unit, kind, note = match.groups()
            try:
                compiled = re.compile(pattern)
            except re.error as error:
                raise CheckError(f"{path}:{number}: bad pattern {pattern}: {error}")
            clocks = launch.split(",")
            if "" in clocks or ("*" in clocks and len(clocks) > 1):
                raise CheckError(f"{path}:{number}: launch clocks {launch} are neither * nor a list of names")
            rules.append({"line": number, "pattern": compiled, "text": pattern, "launch": launch, "clocks": clocks,
                          "amount": float(amount), "unit": unit, "kind": kind, "note": note, "hits": 0})
    if not rules:
        raise CheckError(f"{path} holds no rules")
    return rules


def log_crossings(path):
    """Domain pairs of the cross-domain sections of the nextpnr log"""
    pairs = set()
    header = re.compile(r"Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")
    body = re.compile(r"Info:\s+(type curr\s+total name"
                      r"|(clk-to-q|source|routing|logic|setup|hold)\s+-?[0-9.]+\s+-?[0-9.]+ (Source|Net) \S.*"
                      r"|Sink \S+"
                      r"|Defined in:"
                      r"|\S+:\d+\.\d+-\d+\.\d+"
                      r"|-?[0-9.]+ ns logic, -?[0-9.]+ ns routing)$")
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            match = header.match(line)
            if match:
                pairs.add((match.group(1), match.group(2)))
                inside = True
            elif inside and not line.strip():
                inside = False
            elif inside and not body.match(line):
                raise CheckError(f"{path}:{number}: unparsed line in a cross-domain section: {line}")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--report", required=True, help="JSON report with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()

    try:
        routed = load_json(args.routed, ["modules"])
        report = load_json(args.report, ["fmax", "detailed_net_timings"])
        rules = load_rules(args.rules)
        logged = log_crossings(args.log)
        if not report["detailed_net_timings"]:
            raise CheckError(f"{args.report} has an empty detailed_net_timings section")
        modules = list(routed["modules"].values())
        if len(modules) != 1 or "cells" not in modules[0] or "netnames" not in modules[0]:
            raise CheckError(f"{args.routed} is not a flat routed design")
        module = modules[0]

        # nets and drivers
        names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                    names[bit] = name
        driver = {}
        for cell_name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            driver[bit] = (cell_name, port)

        def clock_of(cell_name):
            cell = module["cells"][cell_name]
            events = set()
            for port in SEQUENTIAL.get(cell["type"], []):
                bits = cell["connections"].get(port, [])
                if bits and isinstance(bits[0], int):
                    name = names.get(bits[0], "?")
                    # a clock pin tied to a constant leaves that part of the cell unregistered
                    if name.startswith(("$PACKER_GND", "$PACKER_VCC")) or bits[0] not in driver:
                        continue
                    edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
                    events.add(f"{edge} {name}")
            return events

        # launch domains behind one cell input, through combinational cells
        launch_cache = {}

        def launches(cell_name, port):
            bits = module["cells"][cell_name]["connections"].get(port, [])
            found = defaultdict(set)
            stack = [b for b in bits if isinstance(b, int)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in launch_cache:
                    for domain, cells in launch_cache[bit].items():
                        found[domain] |= cells
                    continue
                if bit not in driver:
                    continue
                source, _ = driver[bit]
                cell = module["cells"][source]
                events = clock_of(source)
                if cell["type"] in SOURCES and (events or cell["type"] not in SEQUENTIAL):
                    for event in events or {"<" + cell["type"] + ">"}:
                        found[event].add(source)
                    continue
                for in_port, in_bits in cell["connections"].items():
                    if cell["port_directions"].get(in_port) == "input" and in_port not in CLOCK_PORTS:
                        stack.extend(b for b in in_bits if isinstance(b, int))
            return found

        sinks = defaultdict(list)
        for cell_name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            sinks[bit].append((cell_name, port))

        def structure(kind, cell_name, port, captured):
            """Empty when the capture input has the form its kind needs"""
            cell = module["cells"][cell_name]
            if kind == "reset":
                if port != "LSR" or cell["parameters"].get("SRMODE") != "ASYNC":
                    return "not an asynchronous set or reset input"
            if kind == "synchronizer":
                if cell["type"] != "TRELLIS_FF":
                    return "first stage is not a flip-flop"

                # Only routing may lie between the launching flop and the first stage, because a LUT
                # there can glitch or mix clocks.
                bits = [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]
                source = driver.get(bits[0]) if len(bits) == 1 else None
                if source is None or module["cells"][source[0]]["type"] != "TRELLIS_FF" or source[1] != "Q":
                    feeding = sorted({name for cells in launches(cell_name, port).values() for name in cells})
                    driven = f"{module['cells'][source[0]]['type']} {source[0]}" if source else "no cell"
                    return (f"first stage is driven by {driven}, not straight from a flip-flop, "
                            f"and reached from {', '.join(feeding) or 'nothing'}")
                followers = [sink for bit in cell["connections"].get("Q", []) for sink in sinks.get(bit, [])]
                if len(followers) != 1:
                    return f"first stage drives {len(followers)} inputs, not one second stage"
                follower, follower_port = followers[0]
                if module["cells"][follower]["type"] != "TRELLIS_FF" or follower_port not in ("M", "DI"):
                    return "first stage does not drive a flip-flop data input directly"
                if captured not in clock_of(follower):
                    return "second stage is on another clock"
            return ""

        periods = {f"posedge {clock}": 1000.0 / figures["constraint"]
                   for clock, figures in report["fmax"].items() if figures.get("constraint")}

        # endpoints of the routed report
        arrival = defaultdict(float)
        capture = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                key = (endpoint["cell"], endpoint["port"])
                if len(endpoint["delay"]) != 2:
                    raise CheckError(f"endpoint {key} has no min and max delay")
                arrival[key] = max(arrival[key], float(endpoint["delay"][1]))
                capture[key] = endpoint["event"]

        crossings = []
        for key in sorted(capture):
            cell_name, port = key
            if cell_name not in module["cells"]:
                raise CheckError(f"report endpoint {cell_name} is not in the routed design")
            if not capture[key].startswith(("posedge", "negedge")):
                continue
            sources = launches(cell_name, port)
            # both edges of one clock are one domain, timed by nextpnr as a half-period path
            foreign = {domain: cells for domain, cells in sources.items()
                       if domain.startswith(("posedge", "negedge"))
                       and domain.split(" ", 1)[1] != capture[key].split(" ", 1)[1]}
            if foreign:
                crossings.append((key, capture[key], foreign))
    except (CheckError, OSError, KeyError, TypeError) as error:
        print(f"crossings: FAIL, {error}")
        return 1

    failed = 0
    pairs_seen = set()
    print(f"crossings: {len(crossings)} capture inputs fed from another clock")

    # a rule names a clock by a part of its net name, or names every clock by *
    def named(rule, domain):
        return rule["clocks"] == ["*"] or any(clock in domain for clock in rule["clocks"])

    for (cell_name, port), captured, foreign in crossings:
        # take the first rule that names every launch clock, else the closest for the report
        matching = [r for r in rules if r["pattern"].fullmatch(f"{cell_name}.{port}")]
        covering = [r for r in matching if all(named(r, domain) for domain in foreign)]
        partial = [r for r in matching if any(named(r, domain) for domain in foreign)]
        rule = (covering + partial + matching + [None])[0]
        for domain in foreign:
            pairs_seen.add((domain, captured))
        launch_text = ", ".join(sorted(foreign))
        delay = arrival[(cell_name, port)]
        if rule is None:
            failed += 1
            print(f"  FAIL  {cell_name}.{port}  {launch_text} -> {captured}  {delay:.2f} ns, no stated crossing")
            continue
        rule["hits"] += 1
        unnamed = sorted(domain for domain in foreign if not named(rule, domain))
        if unnamed:
            failed += 1
            print(f"  FAIL  {cell_name}.{port}  launched by {launch_text}, rule line {rule['line']} "
                  f"names {rule['launch']} and leaves out {', '.join(unnamed)}")
            continue
        problem = structure(rule["kind"], cell_name, port, captured)
        if problem:
            failed += 1
            print(f"  FAIL  {cell_name}.{port}  {rule['kind']} (rule line {rule['line']}): {problem}")
            continue
        if rule["unit"] == "ns":
            bound = rule["amount"]
        else:
            if captured not in periods:
                failed += 1
                print(f"  FAIL  {cell_name}.{port}  capture clock {captured} has no constraint")
                continue
            bound = rule["amount"] * periods[captured]
        verdict = "ok" if delay <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"  {verdict:4s}  {cell_name}.{port}  {launch_text} -> {captured}  "
              f"{delay:.2f} ns <= {bound:.2f} ns  {rule['kind']}, {rule['note']}")

    # A stated crossing can be absent where synthesis removed its logic, so it is only listed.
    for rule in rules:
        if rule["hits"] == 0:
            print(f"  unused rule line {rule['line']} ({rule['text']})")
    for launch, captured in sorted(logged):
        if launch.startswith("<") or captured.startswith("<"):
            continue
        if launch.split(" ", 1)[1] == captured.split(" ", 1)[1]:
            continue
        if (launch, captured) not in pairs_seen:
            failed += 1
            print(f"  FAIL  the log reports {launch} -> {captured}, which no listed crossing covers")

    checks = len(crossings) + len(logged)
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
