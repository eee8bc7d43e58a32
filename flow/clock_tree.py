#!/usr/bin/env python3
"""Routed clock arrival at every clocked cell"""
import argparse
import json
import re
import sys
import types
from collections import defaultdict

TRELLIS = "/usr/local/share/trellis"
DEVICE = "LFE5U-85F"
SPEED = "speed_8"

# nextpnr's figure for a pip whose class has no entry in the Trellis database, in ns
DEFAULT_PIP = 0.050
# nextpnr scales every Trellis interconnect figure by this factor when it builds its chip database
TRELLIS_SCALE = 1.1

# clock pins of the cells that hold registers
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "TRELLIS_RAMW": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK", "ECLK"),
    "SIOLOGIC": ("CLK",),
}
# clock buffers, input pin and output pin, with no delay figure in the database
BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "CLKDIVF": ("CLKI", "CDIVX"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
}


class TreeError(Exception):
    pass


def load_pip_classes():
    """Trellis pip classifier with a plain tile-name parser in place of the pytrellis binding"""
    tiles = types.ModuleType("tiles")

    def pos_from_name(name, chip_size, row_bias, col_bias):
        match = re.match(r"R(\d+)C(\d+)", name)
        if not match:
            raise TreeError(f"unparsed tile name {name}")
        return int(match.group(1)), int(match.group(2))

    tiles.pos_from_name = pos_from_name
    sys.modules.setdefault("tiles", tiles)
    sys.path.insert(0, f"{TRELLIS}/timing/util")
    try:
        import pip_classes
    except ImportError as error:
        raise TreeError(f"Trellis pip classes not found under {TRELLIS}: {error}")
    finally:
        sys.path.pop(0)
    return pip_classes


class ClockModel:
    def __init__(self, module, trellis=TRELLIS):
        self.module = module
        self.cells = module["cells"]
        try:
            with open(f"{trellis}/database/ECP5/{DEVICE}/globals.json") as handle:
                self.globals = json.load(handle)
            with open(f"{trellis}/database/ECP5/timing/{SPEED}/interconnect.json") as handle:
                self.interconnect = json.load(handle)
        except (OSError, ValueError) as error:
            raise TreeError(f"Trellis database unreadable: {error}")
        self.pip_classes = load_pip_classes()
        self.class_cache = {}
        self.default_pips = 0

        # nets by bit, preferring the name that carries the routing
        self.net_of_bit = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_of_bit or "ROUTING" in net["attributes"]):
                    self.net_of_bit[bit] = name
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

        self.trees = {}
        self.root_arrival = {}
        self.arrival_cache = {}
        self.nearest_cache = {}

    # wire names
    @staticmethod
    def split(wire):
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(.+)", wire)
        if not match:
            raise TreeError(f"unparsed wire name {wire}")
        return int(match.group(1)), int(match.group(2)), match.group(3)

    @staticmethod
    def pip_ends(pip):
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)", pip)
        if not match:
            raise TreeError(f"unparsed pip name {pip}")
        x, y = int(match.group(1)), int(match.group(2))
        source = (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
        sink = (x + int(match.group(6)), y + int(match.group(7)), match.group(8))
        return source, sink

    def quadrant(self, x, y):
        for name, box in self.globals["quadrants"].items():
            if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
                return name
        raise TreeError(f"tile X{x}/Y{y} is in no clock quadrant")

    def alias(self, x, y, base):
        """The wire that a tile-local global wire stands for, or None"""
        match = re.fullmatch(r"G_HPBX(\d\d)00", base)
        if match:
            for tap, span in self.globals["taps"].items():
                column = int(tap[1:])
                if span["lx0"] <= x <= span["lx1"]:
                    return f"X{column}/Y{y}/L_HPBX{match.group(1)}00"
                if span["rx0"] <= x <= span["rx1"]:
                    return f"X{column}/Y{y}/R_HPBX{match.group(1)}00"
            raise TreeError(f"no branch tap serves column {x}")
        match = re.fullmatch(r"G_VPTX(\d{4})", base)
        if match:
            spine = self.globals["spines"].get(f"{self.quadrant(x, y)}{x}")
            if spine and (spine["x"], spine["y"]) != (x, y):
                return f"X{spine['x']}/Y{spine['y']}/{base}"
            return None
        match = re.fullmatch(r"G_HPRX(\d\d)00", base)
        if match:
            return f"X0/Y0/G_{self.quadrant(x, y)}PCLK{int(match.group(1))}"
        return None

    # pip delay, as nextpnr-ecp5 builds it from the Trellis database
    def pip_delay(self, source, sink, fanout):
        key = (source[2], sink[2], source[0] - sink[0], source[1] - sink[1])
        if key not in self.class_cache:
            if "FCO" in source[2] or "FCI" in sink[2] or any(k in source[2] for k in ("F5", "FX")) \
                    or any(k in sink[2] for k in ("FXA", "FXB")):
                self.class_cache[key] = "zero"
            else:
                name_from = f"R{source[1]}C{source[0]}_{source[2].replace('JCLK', 'CLK')}"
                name_to = f"R{sink[1]}C{sink[0]}_{sink[2]}"
                self.class_cache[key] = self.pip_classes.get_pip_class(name_from, name_to)
        name = self.class_cache[key]
        if name == "zero":
            return 0.0, 0.0, name
        entry = self.interconnect.get(name)
        if entry is None:
            self.default_pips += 1
            return DEFAULT_PIP, DEFAULT_PIP, "default"
        low = (entry["delay"][0] * TRELLIS_SCALE + fanout * entry["fanout"][0]) / 1000.0
        high = (entry["delay"][2] * TRELLIS_SCALE + fanout * entry["fanout"][2]) / 1000.0
        return min(low, high), max(low, high), name

    # routing tree of one net
    def tree(self, net_name):
        if net_name in self.trees:
            return self.trees[net_name]
        net = self.module["netnames"].get(net_name)
        if net is None or "ROUTING" not in net["attributes"]:
            raise TreeError(f"clock net {net_name} has no routing")
        fields = net["attributes"]["ROUTING"].rstrip(";").split(";")
        if len(fields) % 3 != 0 or not all(f.isdigit() for f in fields[2::3]):
            raise TreeError(f"clock net {net_name} has a malformed ROUTING attribute")
        wires = {fields[i]: fields[i + 1] for i in range(0, len(fields), 3)}

        parent = {}
        roots = set()
        for wire, pip in wires.items():
            x, y, base = self.split(wire)
            if pip:
                source, sink = self.pip_ends(pip)
                if (sink[0], sink[1], sink[2]) != (x, y, base):
                    raise TreeError(f"pip {pip} does not drive {wire} in {net_name}")
                source_name = f"X{source[0]}/Y{source[1]}/{source[2]}"
                if source_name not in wires:
                    alias = self.alias(*source)
                    if alias in wires:
                        source_name = alias
                    else:
                        roots.add(source_name)
                parent[wire] = (source_name, source, (x, y, base))
            else:
                alias = self.alias(x, y, base)
                if alias is not None and alias in wires:
                    parent[wire] = (alias, None, None)
                else:
                    roots.add(wire)
        for root in roots:
            if re.search(r"/(G_(HPBX|VPTX|HPRX|VPFS|HPF[EW]|[UL][LR]PCLK)|[LR]_HPBX)", root):
                raise TreeError(f"global wire {root} of {net_name} does not lead back to its source")
        children = defaultdict(int)
        for wire, (source_name, source, _) in parent.items():
            if source is not None:
                children[source_name] += 1

        delays = {}
        for wire, (source_name, source, sink) in parent.items():
            if source is None:
                delays[wire] = (source_name, 0.0, 0.0, None)
            else:
                low, high, name = self.pip_delay(source, sink, children[source_name])
                delays[wire] = (source_name, low, high, name)
        by_base = defaultdict(list)
        for wire in wires:
            by_base[wire.rsplit("/", 1)[1]].append(wire)
        self.trees[net_name] = (delays, roots, set(wires), by_base)
        return self.trees[net_name]

    def wire_arrival(self, net_name, wire, local=False):
        """Earliest and latest arrival at a wire from the clock source, or from the net's own driver
        when local, and the pips without a class"""
        key = (net_name, wire, local)
        if key in self.arrival_cache:
            return self.arrival_cache[key]
        delays, roots, _, _ = self.tree(net_name)
        path = []
        cursor = wire
        while cursor not in roots:
            if cursor not in delays:
                raise TreeError(f"wire {cursor} of {net_name} does not lead back to its source")
            if len(path) > 10000:
                raise TreeError(f"routing loop in {net_name}")
            path.append(cursor)
            cursor = delays[cursor][0]
        low, high, unknown, buffers = (0.0, 0.0, 0, []) if local else self.source_arrival(net_name)
        for step in reversed(path):
            _, step_low, step_high, name = delays[step]
            low += step_low
            high += step_high
            unknown += name == "default"
        result = (low, high, unknown, buffers)
        self.arrival_cache[key] = result
        return result

    def sink_route(self, net_name, cell_name, port):
        """Earliest route delay to one slice register input, or to the nearest sink of the net"""
        cell = self.cells[cell_name]
        match = re.fullmatch(r"(X\d+/Y\d+)/SLICE([ABCD])\.FF(\d)", cell["attributes"].get("NEXTPNR_BEL", ""))
        if cell["type"] == "TRELLIS_FF" and match and port in ("M", "DI", "CE", "LSR"):
            index = "ABCD".index(match.group(2))
            number = index * 2 + int(match.group(3)) if port in ("M", "DI") else index
            wire = f"{match.group(1)}/{port}{number}_SLICE"
            net = self.module["netnames"].get(net_name)
            if net is not None and "ROUTING" in net["attributes"]:
                delays, _, wires, _ = self.tree(net_name)
                if wire in wires:
                    return self.wire_arrival(net_name, wire, local=True)[0]
        return self.nearest_sink(net_name)

    def nearest_sink(self, net_name):
        """Earliest route delay from the driver of a net to any of its sinks, zero without routing"""
        if net_name in self.nearest_cache:
            return self.nearest_cache[net_name]
        net = self.module["netnames"].get(net_name)
        result = 0.0
        if net is not None and "ROUTING" in net["attributes"]:
            delays, roots, _, _ = self.tree(net_name)
            inner = {source for source, _, _, _ in delays.values()}
            known = {root: 0.0 for root in roots}
            for wire in delays:
                path = []
                cursor = wire
                while cursor not in known:
                    if cursor not in delays or len(path) > 10000:
                        raise TreeError(f"wire {cursor} of {net_name} does not lead back to its source")
                    path.append(cursor)
                    cursor = delays[cursor][0]
                low = known[cursor]
                for step in reversed(path):
                    low += delays[step][1]
                    known[step] = low
            leaves = [known[wire] for wire in delays if wire not in inner]
            result = min(leaves) if leaves else 0.0
        self.nearest_cache[net_name] = result
        return result

    def source_arrival(self, net_name):
        """Arrival at the driver pin of a net, through clock buffers back to a PLL, pin or oscillator"""
        if net_name in self.root_arrival:
            return self.root_arrival[net_name]
        net = self.module["netnames"][net_name]
        bit = net["bits"][0]
        if bit not in self.driver:
            raise TreeError(f"clock net {net_name} has no driver")
        cell_name, _ = self.driver[bit]
        cell = self.cells[cell_name]
        if cell["type"] in BUFFERS:
            in_port, _ = BUFFERS[cell["type"]]
            upstream = self.net_of_bit.get(cell["connections"][in_port][0])
            wire = self.pin_wire(cell_name, in_port, upstream)
            low, high, unknown, buffers = self.wire_arrival(upstream, wire)
            result = (low, high, unknown, buffers + [cell["type"]])
        else:
            result = (0.0, 0.0, 0, [])
        self.root_arrival[net_name] = result
        return result

    # the routed wire of a cell pin
    def pin_wire(self, cell_name, port, net_name):
        cell = self.cells[cell_name]
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if not bel:
            raise TreeError(f"{cell_name} is not placed")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/([A-Za-z0-9_]+)(?:\.(\w+))?", bel)
        if not match:
            raise TreeError(f"unparsed bel {bel} of {cell_name}")
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        kind = cell["type"]
        _, _, wires, by_base = self.tree(net_name)
        candidates = []
        if kind in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
            index = "ABCD".index(site[-1])
            candidates = [f"X{x}/Y{y}/{port}{index}_SLICE"]
            if port == "WCK":
                candidates += [f"X{x}/Y{y}/WCK{i}_SLICE" for i in range(4)]
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            letter = site[-1]
            candidates = [f"X{x}/Y{y}/J{port}{letter}_{kind}", f"X{x}/Y{y}/{port}{letter}_{kind}"]
        elif kind == "DCCA":
            candidates = [f"X0/Y0/G_CLKI_{site}"]
        elif kind == "ECLKSYNCB":
            candidates = [f"X{x}/Y{y}/ECLKI_{site.split('_')[0]}"]
        elif kind == "CLKDIVF":
            candidates = [f"X{x}/Y{y}/CLKI_{site}"]
        elif kind == "TRELLIS_ECLKBUF":
            candidates = [f"X{x}/Y{y}/JECLK{site[-1]}"]
        elif kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            suffix = {"DP16KD": "EBR", "MULT18X18D": "MULT18", "ALU54B": "ALU54"}[kind]
            near = []
            for wire in by_base.get(f"J{port}_{suffix}", []) + by_base.get(f"{port}_{suffix}", []):
                wx, wy, _ = self.split(wire)
                if abs(wx - x) + abs(wy - y) <= 3:
                    near.append((abs(wx - x) + abs(wy - y), wire))
            near.sort()
            if len(near) > 1 and near[0][0] == near[1][0]:
                raise TreeError(f"{cell_name}.{port}: {near[0][1]} and {near[1][1]} are equally near")
            candidates = [wire for _, wire in near[:1]]
        else:
            raise TreeError(f"{cell_name}: no clock pin model for cell type {kind}")
        for wire in candidates:
            if wire in wires:
                return wire
        raise TreeError(f"{cell_name}.{port} ({kind} at {bel}) has no routed wire in {net_name}")

    def pin_arrival(self, cell_name, port, local=False):
        """(clock net, earliest, latest, pips without class, buffers) of a clock pin, or None if unused"""
        cell = self.cells[cell_name]
        bits = cell["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int) or bits[0] not in self.driver:
            return None
        net_name = self.net_of_bit[bits[0]]
        if net_name.startswith(("$PACKER_GND", "$PACKER_VCC")):
            return None
        wire = self.pin_wire(cell_name, port, net_name)
        low, high, unknown, buffers = self.wire_arrival(net_name, wire, local)
        return net_name, low, high, unknown, buffers

    def register_pins(self, local=False):
        """Every connected clock pin of every register cell"""
        for cell_name, cell in self.cells.items():
            for port in CLOCK_PINS.get(cell["type"], ()):
                found = self.pin_arrival(cell_name, port, local)
                if found:
                    yield cell_name, port, found


def load_module(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise TreeError(f"unreadable {path}: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or "cells" not in modules[0] or "netnames" not in modules[0]:
        raise TreeError(f"{path} is not a flat routed design")
    return modules[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    args = parser.parse_args()
    try:
        model = ClockModel(load_module(args.routed))
        clocks = defaultdict(list)
        for cell_name, port, (net, low, high, _, _) in model.register_pins():
            _, local_low, local_high, _, _ = model.pin_arrival(cell_name, port, local=True)
            clocks[net].append((low, high, local_low, local_high, f"{cell_name}.{port}"))
    except TreeError as error:
        print(f"clock_tree: FAIL, {error}")
        return 1

    # insertion from the clock source, skew within the clock net
    print(f"{'clock net':40s} {'pins':>6s} {'insertion':>13s} {'skew':>6s}  earliest and latest pin")
    for net, pins in sorted(clocks.items()):
        earliest = min(pins, key=lambda p: p[2])
        latest = max(pins, key=lambda p: p[3])
        insertion = f"{min(p[0] for p in pins):.3f}-{max(p[1] for p in pins):.3f}"
        skew = latest[3] - earliest[2]
        print(f"{net:40s} {len(pins):6d} {insertion:>13s} {skew:6.3f}  {earliest[4]}, {latest[4]}")
    print(f"clock_tree: PASS, {sum(len(p) for p in clocks.values())} clock pins on {len(clocks)} nets, "
          f"{model.default_pips} pips timed with nextpnr's default figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
