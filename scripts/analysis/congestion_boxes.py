#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_boxes.py      Global-route overflow summed over named boxes
# ----------------------------------------------------------------------------
"""Sum the overflow of a global-route congestion report over named boxes.

The report lists each congested gcell with its direction and its usage over
capacity ("congestion:N"). Each gcell is charged to the first box, given as
NAME=X0,Y0,X1,Y1 in um, that holds its lower-left corner, or to "elsewhere",
and the sums are printed by box and direction. The router writes at most
20,000 gcells, the most congested first, so on a crowded layout the sums
cover those only and fall short of its total overflow. A report with no
gcell read is an error.
"""

import argparse
import collections
import re

KIND = re.compile(r"^violation type:\s*(\w+)")
OVER = re.compile(r"congestion:(\d+)")
BOX = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)")


def parse_box(text):
    name, _, numbers = text.partition("=")
    values = [float(v) for v in numbers.split(",")]
    if not name or len(values) != 4:
        raise argparse.ArgumentTypeError(f"not NAME=X0,Y0,X1,Y1: {text}")
    return name, values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("boxes", nargs="+", type=parse_box, metavar="NAME=X0,Y0,X1,Y1")
    arguments = parser.parse_args()

    sums = collections.Counter()
    kind = None
    over = None
    cells = 0
    with open(arguments.report) as text:
        for line in text:
            found = KIND.match(line)
            if found:
                kind, over = found[1], None
                continue
            found = OVER.search(line)
            if found:
                over = int(found[1])
                continue
            found = BOX.search(line)
            if found and kind and over is not None:
                x, y = float(found[1]), float(found[2])
                where = "elsewhere"
                for name, (x0, y0, x1, y1) in arguments.boxes:
                    if x0 <= x < x1 and y0 <= y < y1:
                        where = name
                        break
                sums[(where, kind)] += over
                cells += 1
    if not cells:
        raise SystemExit("congestion_boxes: no congested gcell read")

    names = [name for name, _ in arguments.boxes] + ["elsewhere"]
    total = sum(sums.values())
    print(f"congestion_boxes: {cells} congested gcells listed, {total} tracks over on them")
    print(f"{'box':<14} {'horizontal':>11} {'vertical':>9}")
    for name in names:
        print(f"{name:<14} {sums[(name, 'Horizontal')]:>11} {sums[(name, 'Vertical')]:>9}")


if __name__ == "__main__":
    main()
