#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_trees.py             Wire length and buffers of each logical net
# ----------------------------------------------------------------------------
"""Sum the half-perimeter wire length of a placed DEF by logical net.

Buffers, inverters and delay cells are traced through, so that a signal
and the tree of layout buffers that repeats it count as one logical net,
named by the register or port that drives it. Nets are grouped by that
driver's name with indices and synthesis numbers folded, and each group is
listed with its wire length, its nets and the pass cells in its trees.
"""

import argparse
import collections
import re

from edge_crossings import PASS_CELL, is_output, read_def


def group_name(driver):
    if driver.startswith("PIN:"):
        return "port " + re.sub(r"\[\d+\]", "[*]", driver[4:])
    name = re.sub(r"\[\d+\]", "[*]", driver.replace("\\", ""))
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"(^|\.)_\d+_$", r"\1_N_", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--top", type=int, default=25, help="groups listed")
    arguments = parser.parse_args()

    components, pins, nets = read_def(arguments.def_file)
    if not components or not nets:
        raise SystemExit("net_trees: no components or nets read")

    driver_of = {}
    pass_input = {}
    length = {}
    for net, connections in nets.items():
        points = []
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin, {}).get("xy"):
                    points.append(pins[pin]["xy"])
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = f"PIN:{pin}"
                continue
            if inst not in components:
                continue
            master, x, y = components[inst]
            points.append((x, y))
            if is_output(master, pin):
                driver_of[net] = inst
            elif PASS_CELL.match(master) and pin == "A":
                pass_input[inst] = net
        if len(points) > 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            length[net] = max(xs) - min(xs) + max(ys) - min(ys)

    def root(net):
        for _ in range(64):
            inst = driver_of.get(net)
            if inst not in pass_input:
                break
            net = pass_input[inst]
        return net

    total = sum(length.values())
    buffered = 0.0
    wire = collections.Counter()
    roots = collections.defaultdict(set)
    cells = collections.Counter()
    for net, value in length.items():
        top = root(net)
        name = group_name(driver_of.get(top, "undriven"))
        wire[name] += value
        roots[name].add(top)
        if top != net:
            buffered += value
            cells[name] += 1

    print(f"net_trees: {total / 1e6:.2f} m of half-perimeter wire length on {len(length)} nets")
    print(f"net_trees: {buffered / 1e6:.2f} m of it on nets driven by pass cells, "
          f"{sum(cells.values())} pass cells in all")
    print()
    print(f"{'wire (m)':>9} {'nets':>7} {'cells':>7}  driver")
    for name, value in wire.most_common(arguments.top):
        print(f"{value / 1e6:9.3f} {len(roots[name]):7d} {cells[name]:7d}  {name}")


if __name__ == "__main__":
    main()
