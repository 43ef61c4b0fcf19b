#!/usr/bin/env python3
"""Draw a small PNG of a placed design: one pixel block a tile, coloured by the unit of its cells.

usage: placement_png.py PLACED.json OUT.png

PLACED.json is nextpnr's --write output or the placement that
flow/dump_placement.py writes before routing.
"""
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("u_table", (220, 60, 60)),
    ("u_aes", (240, 160, 40)),
    ("u_record", (60, 160, 220)),
    ("u_steer", (80, 190, 90)),
    ("u_route", (40, 120, 60)),
    ("u_host", (170, 90, 200)),
    ("u_lookup", (200, 200, 60)),
    ("g_parser", (120, 200, 200)),
    ("g_port", (140, 140, 140)),
]
OTHER = (90, 90, 90)
SCALE = 4


def unit_of(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    placed = []
    if "modules" in design:
        for module in design["modules"].values():
            for name, cell in module.get("cells", {}).items():
                bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
                match = re.match(r"X(\d+)/Y(\d+)/", bel)
                if match:
                    placed.append((name, int(match.group(1)), int(match.group(2))))
    else:
        placed = [(name, cell[0], cell[1]) for name, cell in design.get("cells", {}).items()]
    tiles = {}
    for name, x, y in placed:
        tiles.setdefault((x, y), {}).setdefault(unit_of(name), 0)
        tiles[(x, y)][unit_of(name)] += 1
    if not tiles:
        raise SystemExit("no placed cells found")
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = max(counts.items(), key=lambda item: item[1])[0]
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    with open(sys.argv[2], "wb") as handle:
        handle.write(png(width * SCALE, height * SCALE, pixels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
