#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_enable_cut.py       Netlist copy with one chain's head flop unscanned
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie low the scan enable of a chain's head flop")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    head = re.compile(r"^\s*sky130_\w+\s+\S+\s*\([^;]*?\.SCD\(scan_in\[%d\]\)[^;]*;" % arguments.chain,
                      re.M)
    match = head.search(text)
    if not match:
        print(f"scan_enable_cut: no flop takes scan_in[{arguments.chain}]")
        return 1
    instance, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", match[0])
    if count != 1:
        print(f"scan_enable_cut: the head of chain {arguments.chain} has {count} SCE pins")
        return 1
    with open(arguments.copy, "w") as copy:
        copy.write(text[:match.start()] + instance + text[match.end():])
    print(f"scan_enable_cut: {match[0].split()[1]} no longer shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
