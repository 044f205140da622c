#!/usr/bin/env python3
# =============================================================================
# placement_png.py : small placement picture from a routed nextpnr netlist
# =============================================================================

import argparse
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS = 127, 96

# -----------------------------------------------------------------------------
# Units by hierarchical cell name, first match wins
# -----------------------------------------------------------------------------

UNITS = [
    ("u_shell.u_link_rx",       (230, 120,  40), "link receiver"),
    ("u_shell.u_conditioning",  ( 40, 160, 230), "conditioning"),
    ("u_shell.u_ping_timing",   (150, 100, 220), "ping timing"),
    ("u_shell.u_beam_output",   ( 60, 190,  90), "beam output"),
    ("u_shell.u_register_file", (200, 200,  60), "register file"),
    ("u_shell.",                (150, 150, 150), "other shell"),
    ("u_core.",                 (220,  50,  60), "beam core"),
]
BACKGROUND = (24, 24, 28)
OTHER = (255, 255, 255)


def unit_of(name):
    for prefix, colour, _label in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y * width + x] for x in range(width)), ()))
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    netlist = json.load(open(args.routed))
    modules = [module for module in netlist["modules"].values() if module.get("cells")]
    if len(modules) != 1:
        sys.exit("placement_png: expected one flattened module with cells")

    tiles = {}
    placed = 0
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_png: unparsed BEL {bel!r} of {name}")
        column, row = int(match.group(1)), int(match.group(2))
        tiles.setdefault((column, row), []).append(unit_of(name))
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cell found")

    scale = args.scale
    width, height = COLUMNS * scale, ROWS * scale
    pixels = [BACKGROUND] * (width * height)
    for (column, row), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for y in range(row * scale, (row + 1) * scale - 1):
            for x in range(column * scale, (column + 1) * scale - 1):
                pixels[y * width + x] = colour
    write_png(args.png, pixels, width, height)

    print(f"placement_png: {placed} cells in {len(tiles)} tiles")
    for _prefix, colour, label in UNITS:
        print(f"  {label:14s} rgb{colour}")


if __name__ == "__main__":
    main()
