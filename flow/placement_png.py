#!/usr/bin/env python3
"""Placement picture of a routed design, coloured by unit"""
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter

COLOURS = {
    "stubs": (230, 159, 0),
    "match": (0, 114, 178),
    "fit": (213, 94, 0),
    "core": (204, 121, 167),
    "link": (0, 158, 115),
    "registers": (240, 228, 66),
    "host": (150, 80, 200),
    "clocks": (86, 180, 233),
    "io": (120, 120, 120),
    "other": (60, 60, 60),
}
BACKGROUND = (250, 250, 250)
GRID = (225, 225, 225)


def unit_of(cell_name, cell_type):
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "io"
    parts = re.split(r"[.]", cell_name.lstrip("\\"))
    if parts[0] == "datapath" and len(parts) > 1:
        parts = parts[1:]
    if parts[0] == "core" and len(parts) > 2 and parts[1] in ("stubs", "match", "fit"):
        return parts[1]
    if parts[0] in ("core", "registers", "clocks"):
        return parts[0]
    if parts[0] in ("host", "flash", "spy", "arbiter"):
        return "host"
    if parts[0].startswith(("layers", "sync", "tracks", "left_period")):
        return "link"
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3, help="pixels per tile")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        cells = module["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"placement_png: FAIL, unreadable {args.routed}: {error}")
        return 1

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_png: FAIL, unparsed BEL {bel} of {name}")
            return 1
        placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell["type"])))
    if not placed:
        print("placement_png: FAIL, no placed cells")
        return 1

    # Draw the 85F grid of 126 by 95 tiles, denser tiles darker
    columns, rows = 127, 96
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x in range(0, width, 10 * scale):
        for y in range(height):
            pixels[y][x] = GRID
    tiles = Counter()
    for x, y, unit in placed:
        tiles[(x, y, unit)] += 1
    for (x, y, unit), count in tiles.items():
        colour = COLOURS[unit]
        shade = min(1.0, 0.45 + 0.1 * count)
        colour = tuple(int(255 - (255 - c) * shade) for c in colour)
        for dy in range(scale):
            for dx in range(scale):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(args.png, width, height, pixels)

    units = Counter(unit for _, _, unit in placed)
    print(f"placement_png: {len(placed)} cells, {width} x {height} pixels, " +
          ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
