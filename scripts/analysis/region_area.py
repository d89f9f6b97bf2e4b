#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# region_area.py           Cell area by unit inside a box of a DEF
# ----------------------------------------------------------------------------
"""Sum the standard-cell area of a placed DEF inside a box, by unit.

A cell belongs to the box when its origin lies inside. Its unit is the first
part of its name (per line for gen_line, one for all banks and lanes), and
cells that the layout added without a path (buffers, tree and repair cells)
count as one group. SRAMs are left out, taps and fill count as physical.
"""

import argparse
import collections
import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def cell_areas(lef_files):
    areas = {}
    for lef in lef_files:
        for block in open(lef).read().split("\nMACRO ")[1:]:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if size:
                areas[block.split()[0]] = float(size[1]) * float(size[2])
    return areas


def unit(name, master):
    if re.search(r"tap|fill|decap", master):
        return "physical"
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "layout buffers and tree"
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    return f"line.{parts[1]}" if first == "gen_line[*]" else first


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um, the whole die if left out")
    arguments = parser.parse_args()

    areas = cell_areas(arguments.lef)
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    x0, y0, x1, y1 = arguments.box or die
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    by_unit = collections.Counter()
    for found in COMPONENT.finditer(components):
        name, master = found[1], found[2]
        x, y = int(found[3]) / units, int(found[4]) / units
        if "sram" in master or not (x0 <= x < x1 and y0 <= y < y1):
            continue
        if master not in areas:
            raise SystemExit(f"region_area: no size for {master}")
        by_unit[unit(name, master)] += areas[master]

    box_area = (x1 - x0) * (y1 - y0)
    total = sum(by_unit.values())
    print(f"box {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um: {box_area / 1e6:.3f} mm2, "
          f"cells {total / 1e6:.3f} mm2 ({100 * total / box_area:.1f}%)")
    for name, area in by_unit.most_common():
        print(f"  {name:28s} {area / 1e6:8.4f} mm2")


if __name__ == "__main__":
    main()
