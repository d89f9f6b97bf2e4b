#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_off_die.py         Layout copy with one macro beyond the die
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Clearance in um between the die's east edge and the moved macro
CLEARANCE = 100.0


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one macro east of the die")
    parser.add_argument("--instance", default=r"gen_bank\[0\].u_bank.u_sram.u_macro",
                        help="component name as the DEF writes it")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    placement = re.compile(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)")
    dbu = None
    east = None
    moved = False
    in_components = False
    with open(arguments.source) as source, open(arguments.copy, "w") as copy:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                east = max(int(value) for value in re.findall(r"-?\d+", line)[0::2])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and not moved and line.split()[1:2] == [arguments.instance]:
                if dbu is None or east is None or not placement.search(line):
                    break
                x = east + round(CLEARANCE * dbu)
                line = placement.sub(lambda found: f"+ {found[1]} ( {x} 0 )", line)
                moved = True
            copy.write(line)

    if not moved:
        print(f"macro_off_die: {arguments.instance} was not found placed after the die area")
        return 1
    print(f"macro_off_die: {arguments.instance} moved to x {x / dbu:.2f} um, east of the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
