#!/usr/bin/env python3
"""Placement density and routing congestion by unit"""
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def unit_of(cell_name):
    name = cell_name.lstrip("\\")
    parts = name.split(".")
    if parts[0] == "datapath" and len(parts) > 1:
        parts = parts[1:]
    head = re.sub(r"\[\d+\]$", "", parts[0])
    if head == "core" and len(parts) > 2:
        second = parts[1]
        if second == "match" and len(parts) > 3 and parts[2].startswith("groups"):
            return "core.match.engines"
        if second == "fit" and len(parts) > 2 and parts[2].startswith("duplicates"):
            return "core.fit.duplicates"
        return "core." + re.sub(r"\[\d+\]$", "", second)
    return head


def load_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    cells = modules[top]["cells"]
    bit_names = {}
    for net_name, net in modules[top].get("netnames", {}).items():
        if net_name.startswith("$"):
            continue
        for bit in net["bits"]:
            bit_names.setdefault(bit, net_name)
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            raise ValueError(f"unparsed BEL {bel} of {name}")
        # name packer-made cells after the net they drive
        if name.startswith("$"):
            for pin in ("F", "Q", "OFX", "A", "B", "C", "D"):
                bits = cell.get("connections", {}).get(pin, [])
                if bits and bits[0] in bit_names:
                    name = bit_names[bits[0]]
                    break
        placed.append((name, cell["type"], int(match.group(1)), int(match.group(2)), match.group(3), cell))
    return placed


def control_set(cell):
    params = cell.get("connections", {})
    return tuple(tuple(params.get(pin, [])) for pin in ("CLK", "LSR", "CE"))


def read_heatmap(path):
    grid = []
    with open(path) as handle:
        for row in csv.reader(handle):
            values = [float(value) for value in row if value.strip() != ""]
            grid.append(values)
    if not grid or not any(grid):
        raise ValueError(f"empty heatmap {path}")
    return grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed nextpnr JSON")
    parser.add_argument("--heatmap", help="router2 congestion-by-coordinate CSV, one row per X")
    parser.add_argument("--hot", type=int, default=40, help="hot tiles to list")
    args = parser.parse_args()

    # gather cells by tile
    print(f"congestion: reading {args.design}", file=sys.stderr)
    cells = load_cells(args.design)
    tile_luts = Counter()
    tile_ffs = Counter()
    tile_units = defaultdict(Counter)
    tile_sets = defaultdict(set)
    unit_luts = Counter()
    unit_ffs = Counter()
    unit_tiles = defaultdict(set)
    # charge unnamed packer cells to the main unit of their tile
    named = defaultdict(Counter)
    for name, cell_type, x, y, bel, cell in cells:
        if cell_type in LOGIC and not name.startswith("$"):
            named[(x, y)][unit_of(name)] += 1

    for name, cell_type, x, y, bel, cell in cells:
        if cell_type not in LOGIC:
            continue
        if name.startswith("$"):
            unit = named[(x, y)].most_common(1)[0][0] if named[(x, y)] else "unnamed"
        else:
            unit = unit_of(name)
        if cell_type == "TRELLIS_FF":
            tile_ffs[(x, y)] += 1
            unit_ffs[unit] += 1
            tile_sets[(x, y)].add(control_set(cell))
        else:
            tile_luts[(x, y)] += 1
            unit_luts[unit] += 1
        tile_units[(x, y)][unit] += 1
        unit_tiles[unit].add((x, y))
    if not tile_luts:
        raise SystemExit("congestion: FAIL, no placed logic cells")

    # report density by unit
    print("Unit | LUT4 | FF | PFU tiles | LUT4 per tile | FF per tile | share of tiles with 7 or 8 LUT4")
    print("---|---|---|---|---|---|---")
    small = [unit for unit in unit_tiles if unit_luts[unit] + unit_ffs[unit] < 20]
    for unit in sorted(unit_tiles, key=lambda u: -unit_luts[u]):
        if unit in small:
            continue
        tiles = unit_tiles[unit]
        full = sum(1 for tile in tiles if tile_luts[tile] >= 7)
        print(f"{unit} | {unit_luts[unit]:,} | {unit_ffs[unit]:,} | {len(tiles):,} | "
              f"{sum(tile_luts[t] for t in tiles) / len(tiles):.2f} | "
              f"{sum(tile_ffs[t] for t in tiles) / len(tiles):.2f} | {100.0 * full / len(tiles):.0f} %")

    print(f"{len(small)} smaller groups (top-level glue, pins, reset copies) with "
          f"{sum(unit_luts[u] for u in small)} LUT4 and {sum(unit_ffs[u] for u in small)} FF left out")

    # report slice packing over the device
    used = set(tile_luts) | set(tile_ffs)
    sets = Counter(len(tile_sets[tile]) for tile in used)
    print()
    print(f"PFU tiles used: {len(used):,}; LUT4 per used tile {sum(tile_luts.values()) / len(used):.2f}, "
          f"FF per used tile {sum(tile_ffs.values()) / len(used):.2f}")
    print("control sets per tile: " + ", ".join(f"{count}: {tiles}" for count, tiles in sorted(sets.items())))

    if not args.heatmap:
        return

    # list the hot tiles with the units placed around them
    grid = read_heatmap(args.heatmap)
    hot = sorted(((value, x, y) for x, row in enumerate(grid) for y, value in enumerate(row)), reverse=True)
    total = sum(value for value, _, _ in hot)
    print()
    print(f"heatmap {args.heatmap}: total {total:.0f}, {sum(1 for v, _, _ in hot if v > 0)} tiles above zero")
    print("X | Y | congestion | LUT4 in 3x3 | units in 3x3")
    print("---|---|---|---|---")
    region_units = Counter()
    for value, x, y in hot[:args.hot]:
        around = Counter()
        luts = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                around.update(tile_units.get((x + dx, y + dy), {}))
                luts += tile_luts.get((x + dx, y + dy), 0)
        region_units.update(around)
        names = ", ".join(f"{unit} {count}" for unit, count in around.most_common(3))
        print(f"{x} | {y} | {value:.0f} | {luts} | {names}")
    print()
    print("cells around the hot tiles by unit: " +
          ", ".join(f"{unit} {count}" for unit, count in region_units.most_common(10)))

    # weigh the congestion by the units of each tile
    unit_heat = Counter()
    for x, row in enumerate(grid):
        for y, value in enumerate(row):
            units = tile_units.get((x, y))
            if not units or value <= 0:
                continue
            cells_here = sum(units.values())
            for unit, count in units.items():
                unit_heat[unit] += value * count / cells_here
    print("congestion charged to units by their share of each tile: " +
          ", ".join(f"{unit} {100.0 * heat / total:.1f} %" for unit, heat in unit_heat.most_common(12)))


if __name__ == "__main__":
    main()
