#!/usr/bin/env python3
"""Cell types of the synthesized netlist and the model that simulates each"""
import re
import sys
from collections import Counter

MODELS = {
    "LUT4": "Yosys common_sim.vh",
    "TRELLIS_FF": "Yosys common_sim.vh",
    "TRELLIS_DPR16X4": "Yosys common_sim.vh",
    "PFUMX": "Yosys common_sim.vh",
    "L6MUX21": "Yosys common_sim.vh",
    "TRELLIS_IO": "tb/top/netlist_trellis_io.v",
    "VLO": "Yosys common_sim.vh",
    "VHI": "Yosys common_sim.vh",
    "CCU2C": "Yosys ccu2c_sim.vh",
    "\\$_TBUF_": "Yosys simcells.v",
    "DP16KD": "tb/top/netlist_dp16kd.v",
    "MULT18X18D": "tb/fit/MULT18X18D.v",
    "CLKDIVF": "tb/prims/CLKDIVF.v",
    "DCCA": "tb/prims/DCCA.v",
    "DELAYF": "tb/prims/DELAYF.v",
    "ECLKSYNCB": "tb/prims/ECLKSYNCB.v",
    "EHXPLLL": "tb/prims/EHXPLLL.v",
    "IDDRX1F": "tb/prims/IDDRX1F.v",
    "IDDRX2F": "tb/prims/IDDRX2F.v",
    "ODDRX2F": "tb/prims/ODDRX2F.v",
    "ODDRX1F": "rtl/top/sim/ODDRX1F.v",
    "USRMCLK": "rtl/top/sim/USRMCLK.v",
}
KEYWORDS = {"module", "endmodule", "wire", "reg", "assign", "input", "output", "inout", "always", "initial",
            "begin", "end", "if", "else", "case", "endcase", "default", "integer", "parameter", "localparam"}


def main():
    if len(sys.argv) != 2:
        print("usage: netlist_cells.py NETLIST")
        return 2
    counts = Counter()
    modules = set()
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"^module (\S+?) ?\(", line)
            if match:
                modules.add(match.group(1))
            match = re.match(r"^  (\\?[A-Za-z_$][^\s(#]*) +(#\(|\S+ +\($)", line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    if not counts:
        print(f"netlist_cells: FAIL no cell instances found in {sys.argv[1]}")
        return 1
    missing = 0
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        model = MODELS.get(name) or ("netlist module" if name in modules else None)
        print(f"  {name:16} {count:7d}  {model or 'NO MODEL'}")
        missing += model is None
    if missing:
        print(f"netlist_cells: FAIL {missing} cell types have no model")
        return 1
    print(f"netlist_cells: {sum(counts.values())} cells of {len(counts)} types, each with a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
