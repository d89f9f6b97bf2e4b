#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py        Picture of the global router's overflow
# ----------------------------------------------------------------------------
"""Draw the overflow of a global-route congestion report over the macros.

Each congested gcell of the report is painted by its usage over capacity,
yellow for one track over and red for twenty or more. Macros of the DEF
are grey-blue, the rest of the die black.
"""

import argparse
import re
import struct
import zlib

MACRO = re.compile(r"-\s+\S+\s+(sky130_sram_\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)"
                   r"\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)")


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--scale", type=float, default=4.0, help="um a pixel")
    parser.add_argument("output")
    arguments = parser.parse_args()

    sizes = {}
    for lef in arguments.lef:
        for block in open(lef).read().split("\nMACRO ")[1:]:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if size:
                sizes[block.split()[0]] = (float(size[1]), float(size[2]))

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width_um, height_um = int(die[3]) / units, int(die[4]) / units
    scale = arguments.scale
    width, height = int(width_um / scale) + 1, int(height_um / scale) + 1
    pixels = [[(20, 20, 20)] * width for _ in range(height)]

    for found in MACRO.finditer(text):
        if found[1] not in sizes:
            raise SystemExit(f"congestion_map: no size for {found[1]}")
        x0, y0 = int(found[2]) / units, int(found[3]) / units
        macro_width, macro_height = sizes[found[1]]
        for y in range(int(y0 / scale), min(height, int((y0 + macro_height) / scale))):
            for x in range(int(x0 / scale), min(width, int((x0 + macro_width) / scale))):
                pixels[y][x] = (60, 60, 90)

    overflow = {}
    capacity = usage = None
    cells = 0
    for line in open(arguments.report):
        comment = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if comment:
            capacity, usage = int(comment[1]), int(comment[2])
            continue
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if box and usage is not None:
            cells += 1
            x0, y0, x1, y1 = map(float, box.groups())
            for y in range(int(y0 / scale), min(height, int(y1 / scale) + 1)):
                for x in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
                    overflow[(x, y)] = max(overflow.get((x, y), 0), usage - capacity)
    if cells == 0:
        raise SystemExit(f"congestion_map: no congested gcell read in {arguments.report}")
    for (x, y), value in overflow.items():
        if value > 0:
            share = min(1.0, value / 20)
            pixels[y][x] = (255, int(255 * (1 - share)), 0)

    rows = [[channel for pixel in row for channel in pixel] for row in reversed(pixels)]
    write_png(arguments.output, width, height, rows)
    print(f"congestion_map: {cells} congested gcells drawn into {arguments.output}")


if __name__ == "__main__":
    main()
