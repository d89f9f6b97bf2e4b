#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_driving_cells.py   SDC without its driving cells
# ----------------------------------------------------------------------------

import argparse
import sys


def commands(lines):
    command = []
    for line in lines:
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield command
            command = []
    if command:
        yield command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    # A timing model counts the clock port's driving cell into every arc,
    # and the router writes these lines against the slow library, which the
    # other corners do not load. The top sets its own drivers.
    kept = []
    dropped = 0
    for command in commands(lines):
        words = command[0].split()
        if words and words[0] == "set_driving_cell":
            dropped += 1
            continue
        kept.extend(command)

    if dropped == 0:
        sys.exit(f"strip_driving_cells: no set_driving_cell in {args.source}")

    with open(args.target, "w") as target:
        target.writelines(kept)
    print(f"{dropped} set_driving_cell commands dropped")


if __name__ == "__main__":
    main()
