#!/usr/bin/env python3
"""Routed delays between the pins and their registers"""
import argparse
import json
import re
import sys

from clock_tree import BUFFERS, TRELLIS, SPEED, ClockModel, TreeError, load_module

# logic levels walked between a pin and a register before giving up
DEPTH = 4


def load_cells(trellis):
    path = f"{trellis}/database/ECP5/timing/{SPEED}/cells.json"
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise TreeError(f"Trellis cell timing unreadable: {error}")


def io_path(cells, family, source, sink):
    """Earliest and latest delay of one cell arc in ns"""
    for entry in cells.get(family, []):
        if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            delays = entry["rising"] + entry["falling"]
            return min(delays) / 1000.0, max(delays) / 1000.0
    raise TreeError(f"no {source} to {sink} arc in {family}")


def setup_hold(cells, family, pin):
    for entry in cells.get(family, []):
        if entry["type"] == "SetupHold" and entry["pin"] == pin:
            return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
    raise TreeError(f"no setup and hold of {pin} in {family}")


class Pins:
    def __init__(self, module, cells):
        self.module = module
        self.model = ClockModel(module)
        self.cells = cells
        self.clock_to_q = io_path(cells, "SLOGICB", "CLK", "Q0")
        self.lut = io_path(cells, "SLOGICB", "A0", "F0")

        # sinks of every net by bit
        self.sinks = {}
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.sinks.setdefault(bit, []).append((name, port))

    def net_name(self, bit):
        name = self.model.net_of_bit.get(bit)
        if name is None:
            raise TreeError(f"bit {bit} has no net")
        return name

    def pin_wire(self, cell_name, port, net_name):
        """Routed wire of a slice, I/O logic or pad pin"""
        cell = self.module["cells"][cell_name]
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        kind = cell["type"]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.model.pin_wire(cell_name, port, net_name)
        match = re.fullmatch(r"(X\d+/Y\d+)/SLICE([ABCD])\.(K|FF)(\d)", bel)
        if match:
            index = "ABCD".index(match.group(2))
            number = index * 2 + int(match.group(4))
            if kind == "TRELLIS_FF" and port in ("CE", "LSR"):
                number = index
            return f"{match.group(1)}/{port}{number}_SLICE"
        match = re.fullmatch(r"(X\d+/Y\d+)/PIO([ABCD])", bel)
        if match:
            wire = {"I": "PADDO", "T": "PADDT", "IOLDO": "IOLDO", "IOLTO": "IOLTO"}.get(port)
            if wire:
                return f"{match.group(1)}/{wire}{match.group(2)}_PIO"
        match = re.fullmatch(r"(X\d+/Y\d+)/USRMCLK", bel)
        if match:
            return f"{match.group(1)}/J{port}_CCLK"
        raise TreeError(f"{cell_name}.{port}: no pin wire for {kind} at {bel}")

    def route(self, net_name, cell_name, port):
        """Earliest and latest route delay from the driver of a net to one sink pin"""
        wire = self.pin_wire(cell_name, port, net_name)
        if wire not in self.model.tree(net_name)[2]:
            raise TreeError(f"{cell_name}.{port} has no routed wire {wire} in {net_name}")
        low, high, _, _ = self.model.wire_arrival(net_name, wire, local=True)
        return low, high

    def clock(self, cell_name, port="CLK"):
        """Clock arrival at a register from the PLL output, or from the package pin of a pin clock"""
        found = self.model.pin_arrival(cell_name, port)
        if found is None:
            raise TreeError(f"{cell_name}.{port} has no clock")
        net, low, high, _, _ = found

        # add the input buffer of a clock that enters on a pin
        bit = self.module["netnames"][net]["bits"][0]
        for _ in range(DEPTH):
            source, _ = self.model.driver.get(bit, (None, None))
            if source is None:
                raise TreeError(f"clock net {net} has no driver")
            cell = self.module["cells"][source]
            if cell["type"] in BUFFERS:
                bit = cell["connections"][BUFFERS[cell["type"]][0]][0]
                continue
            if cell["type"] == "TRELLIS_IO":
                pad_low, pad_high = io_path(self.cells, f"PIO:IOTYPE={cell['attributes'].get('IO_TYPE')}",
                                            "PAD", "PADDI")
                low, high = low + pad_low, high + pad_high
            break
        return net, low, high

    def forward(self, net_name, bit, depth=0):
        """Register inputs reached from a pin net: (register, port, earliest, latest)"""
        found = []
        for cell_name, port in self.sinks.get(bit, []):
            cell = self.module["cells"][cell_name]
            if cell["type"] in ("EHXPLLL", "DCCA"):
                nearest = self.model.nearest_sink(net_name)
                found.append((cell_name, port, nearest, nearest))
                continue
            low, high = self.route(net_name, cell_name, port)
            if cell["type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD"):
                found.append((cell_name, port, low, high))
            elif cell["type"] == "TRELLIS_COMB" and depth < DEPTH:
                out = cell["connections"]["F"][0]
                for register, pin, later_low, later_high in self.forward(self.net_name(out), out, depth + 1):
                    found.append((register, pin, low + self.lut[0] + later_low, high + self.lut[1] + later_high))
            else:
                raise TreeError(f"{net_name} reaches {cell_name} ({cell['type']}), no register within {DEPTH} levels")
        return found

    def backward(self, bit, depth=0):
        """Registers that drive a net to a pin: (register, clock net, earliest, latest at the net's driver)"""
        if bit not in self.model.driver:
            raise TreeError(f"bit {bit} has no driver")
        cell_name, port = self.model.driver[bit]
        cell = self.module["cells"][cell_name]
        if cell["type"] == "TRELLIS_FF":
            net, low, high = self.clock(cell_name)
            return [(cell_name, net, low + self.clock_to_q[0], high + self.clock_to_q[1])]
        if cell["type"] == "TRELLIS_COMB" and depth < DEPTH:
            found = []
            for pin in ("A", "B", "C", "D"):
                bits = cell["connections"].get(pin, [])
                if not bits or not isinstance(bits[0], int):
                    continue
                net_name = self.net_name(bits[0])
                if net_name.startswith(("$PACKER_GND", "$PACKER_VCC")):
                    continue
                low, high = self.route(net_name, cell_name, pin)
                for register, clock, start_low, start_high in self.backward(bits[0], depth + 1):
                    found.append((register, clock, start_low + low + self.lut[0], start_high + high + self.lut[1]))
            return found
        raise TreeError(f"{cell_name} ({cell['type']}) drives a pin and is no register within {DEPTH} levels")


def io_mode(cell, port):
    """Mode of the I/O logic register behind one of its pad-side ports"""
    used = {name for name, bits in cell["connections"].items() if bits and isinstance(bits[0], int)}
    if port == "PADDI" and "RXDATA0" in used:
        return "IDDRX1F"
    if port == "PADDI" and "INFF" in used:
        return "IREG"
    if port == "IOLDO" and "TXDATA1" in used:
        return "ODDRX1F"
    if port == "IOLDO" and "TXDATA0" in used:
        return "OREG"
    if port == "IOLTO" and "TSDATA0" in used:
        return "TSREG"
    raise TreeError(f"I/O logic mode behind {port} not recognised")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--trellis", default=TRELLIS)
    args = parser.parse_args()

    try:
        print(f"io_timing: reading {args.routed}")
        module = load_module(args.routed)
        if not module.get("ports"):
            raise TreeError(f"{args.routed} has no ports")
        cells = load_cells(args.trellis)
        pins = Pins(module, cells)
        rows = []

        # find the pad cell of every port bit
        pads = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_IO":
                bits = cell["connections"].get("B", [])
                if not bits or not isinstance(bits[0], int):
                    raise TreeError(f"pad cell {name} has no pad net")
                pads[bits[0]] = name
        for port, info in sorted(module["ports"].items()):
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                if bit not in pads:
                    raise TreeError(f"port {label} has no pad cell")
                pad = module["cells"][pads[bit]]
                io_type = pad["attributes"].get("IO_TYPE")
                site = pad["attributes"].get("LOC", pad["attributes"].get("NEXTPNR_BEL"))
                family = f"PIO:IOTYPE={io_type}"
                if family not in cells:
                    raise TreeError(f"{label}: no pad timing for {io_type}")

                # pad to register
                out = pad["connections"].get("O", [])
                if out and isinstance(out[0], int) and out[0] in pins.sinks:
                    pad_in = io_path(cells, family, "PAD", "PADDI")
                    net_name = pins.net_name(out[0])
                    for register, pin, low, high in pins.forward(net_name, out[0]):
                        target = module["cells"][register]
                        if target["type"] in ("EHXPLLL", "DCCA"):
                            rows.append((label, site, io_type, "clock", f"{register}.{pin}", "-",
                                         pad_in[0] + low, pad_in[1] + high, 0, 0, 0, 0))
                        elif target["type"] in ("IOLOGIC", "SIOLOGIC"):
                            mode = io_mode(target, pin)
                            clock, clock_low, clock_high = pins.clock(register)
                            setup, hold = setup_hold(cells, f"IOLOGIC:MODE={mode}", "DI")
                            rows.append((label, site, io_type, "in", f"{mode} {register}", clock,
                                         pad_in[0] + low, pad_in[1] + high, clock_low, clock_high, setup, hold))
                        else:
                            clock, clock_low, clock_high = pins.clock(register)
                            setup, hold = setup_hold(cells, "SLOGICB", "M0" if pin == "M" else "DI0")
                            rows.append((label, site, io_type, "in", f"{register}.{pin}", clock,
                                         pad_in[0] + low, pad_in[1] + high, clock_low, clock_high, setup, hold))

                # register to pad
                for port_name, arc in (("I", "PADDO"), ("T", "PADDT"), ("IOLDO", "PADDO"), ("IOLTO", "PADDT")):
                    drive = pad["connections"].get(port_name, [])
                    if not drive or not isinstance(drive[0], int) or pad["parameters"].get("DIR") == "INPUT":
                        continue
                    net_name = pins.net_name(drive[0])
                    if net_name.startswith(("$PACKER_GND", "$PACKER_VCC")):
                        rows.append((label, site, io_type, "out", "constant", "-", 0, 0, 0, 0, 0, 0))
                        continue
                    pad_out = io_path(cells, family, arc, "PAD")
                    low, high = pins.route(net_name, pads[bit], port_name)
                    driver, _ = pins.model.driver[drive[0]]
                    if module["cells"][driver]["type"] in ("IOLOGIC", "SIOLOGIC"):
                        mode = io_mode(module["cells"][driver], port_name)
                        clock, clock_low, clock_high = pins.clock(driver)
                        cell_low, cell_high = io_path(cells, f"IOLOGIC:MODE={mode}", "CLK", port_name)
                        rows.append((label, site, io_type, "out" if arc == "PADDO" else "enable",
                                     f"{mode} {driver}", clock,
                                     clock_low + cell_low + low + pad_out[0],
                                     clock_high + cell_high + high + pad_out[1], 0, 0, 0, 0))
                        continue
                    for register, clock, start_low, start_high in pins.backward(drive[0]):
                        rows.append((label, site, io_type, "out" if arc == "PADDO" else "enable",
                                     register, clock, start_low + low + pad_out[0],
                                     start_high + high + pad_out[1], 0, 0, 0, 0))

        # configuration clock through USRMCLK, whose own delay is in no database
        for name, cell in module["cells"].items():
            if cell["type"] != "USRMCLK":
                continue
            for port_name in ("PADDO", "PADDT"):
                drive = cell["connections"].get(port_name, [])
                if not drive or not isinstance(drive[0], int):
                    raise TreeError(f"{name}.{port_name} is not connected")
                low, high = pins.route(pins.net_name(drive[0]), name, port_name)
                for register, clock, start_low, start_high in pins.backward(drive[0]):
                    rows.append(("CCLK", "-", "USRMCLK", "out" if port_name == "PADDO" else "enable",
                                 register, clock, start_low + low, start_high + high, 0, 0, 0, 0))
    except (TreeError, KeyError) as error:
        print(f"io_timing: FAIL, {error}")
        return 1

    # Print inputs from the pad to the register pin, with the setup and hold that this leaves at
    # the pad against the clock source, and outputs from the clock source to the pad.
    print(f"{'port':16s} {'site':5s} {'standard':9s} {'dir':6s} {'clock':34s} {'delay':>13s} "
          f"{'clock at reg':>13s} {'setup':>6s} {'hold':>6s}  register")
    for label, site, io_type, direction, register, clock, low, high, clock_low, clock_high, setup, hold in rows:
        if register == "constant":
            print(f"{label:16s} {site:5s} {io_type:9s} {direction:6s} {'-':34s} {'tied':>13s}")
            continue
        clock_text = f"{clock_low:.3f}-{clock_high:.3f}" if direction == "in" else ""
        if direction == "clock":
            print(f"{label:16s} {site:5s} {io_type:9s} {direction:6s} {'-':34s} {low:6.3f}-{high:6.3f} "
                  f"{'':>13s} {'':6s} {'':6s}  {register}")
            continue
        pad_setup = setup + high - clock_low
        pad_hold = hold - low + clock_high
        timing = f"{pad_setup:6.3f} {pad_hold:6.3f}" if direction == "in" else f"{'':6s} {'':6s}"
        print(f"{label:16s} {site:5s} {io_type:9s} {direction:6s} {clock:34s} {low:6.3f}-{high:6.3f} "
              f"{clock_text:>13s} {timing}  {register}")
    print(f"io_timing: PASS, {len(rows)} pin paths, {pins.model.default_pips} pips timed with nextpnr's default figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
