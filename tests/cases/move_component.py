#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_component.py        Layout copy with one cell moved far away
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one component moved")
    parser.add_argument("--pattern", required=True, help="regular expression on the name")
    parser.add_argument("--to", nargs=2, type=float, required=True, metavar=("X_UM", "Y_UM"))
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    name = re.compile(arguments.pattern)
    placement = re.compile(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)")
    dbu = None
    moved = None
    in_components = False
    with open(arguments.source) as source, open(arguments.copy, "w") as copy:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and moved is None and line.lstrip().startswith("- "):
                instance = line.split()[1]
                if name.search(instance) and placement.search(line):
                    x, y = (round(value * dbu) for value in arguments.to)
                    line = placement.sub(f"+ PLACED ( {x} {y} )", line)
                    moved = instance
            copy.write(line)

    if moved is None:
        print(f"move_component: no placed component matches {arguments.pattern}")
        return 1
    print(f"move_component: {moved} moved to {arguments.to[0]} {arguments.to[1]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
