#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# resets_tied_off.py       Netlist copy in which no flop is reset
# ----------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: resets_tied_off.py NETLIST COPY")
        return 1
    text = open(sys.argv[1]).read()
    text, count = re.subn(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1(1'b1)", text)
    if count == 0:
        print(f"resets_tied_off: no reset pin in {sys.argv[1]}")
        return 1
    with open(sys.argv[2], "w") as copy:
        copy.write(text)
    print(f"resets_tied_off: {count} reset pins tied inactive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
