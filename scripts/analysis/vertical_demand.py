#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vertical_demand.py       Vertical wire demand in a box of a DEF, by unit
# ----------------------------------------------------------------------------
"""Estimate the vertical wire demand inside a box of a placed DEF, by unit.

Each signal net with pins on both sides of some height inside the box, and
with its pins' box reaching into the box's x range, is charged the part of
its pins' y extent that lies inside the box. The sum over the box's height
is the number of vertical tracks that the nets would fill if each ran once
through it, which compares with the tracks that met2 and met4 offer. Each
net is charged to the unit of its logical driver: buffers, inverters and
delay cells are traced back as in edge_crossings.py, the cells that
synthesis left at the top level (names _N_) count as "top logic", and the
replay queues as "queue". With --sinks the pairs of driver unit and sink
units are listed too.
"""

import argparse
import collections
import importlib.util
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("edge_crossings", os.path.join(HERE, "edge_crossings.py"))
EDGE = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(EDGE)

TOP_CELL = re.compile(r"_\d+_")
QUEUE = re.compile(r"u_arbiter\.gen_queue\[\d+\]|gen_bank\[\d+\]\.u_bank\.u_replay_queue")


def unit(inst):
    if inst is None:
        return "undriven"
    if inst.startswith("PIN:"):
        return "ports"
    name = inst.replace("\\", "")
    if TOP_CELL.fullmatch(name):
        return "top logic"
    if QUEUE.match(name):
        return "queue"
    return EDGE.unit(inst)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the box looked at, in um")
    parser.add_argument("--top", type=int, default=14, help="units listed")
    parser.add_argument("--sinks", action="store_true", help="list driver and sink units as well")
    arguments = parser.parse_args()
    x0, y0, x1, y1 = arguments.box
    if y1 <= y0 or x1 <= x0:
        raise SystemExit("vertical_demand: the box is empty")

    components, pins, nets = EDGE.read_def(arguments.def_file)
    if not components or not nets:
        raise SystemExit("vertical_demand: no components or nets read")

    driver_of = {}
    sinks_of = collections.defaultdict(list)
    pass_input = {}
    pass_output = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = f"PIN:{pin}"
                else:
                    sinks_of[net].append(f"PIN:{pin}")
                continue
            master = components.get(inst, (None,))[0]
            if master is None:
                continue
            if EDGE.is_output(master, pin):
                driver_of[net] = inst
                if EDGE.PASS_CELL.match(master):
                    pass_output[inst] = net
            else:
                sinks_of[net].append(inst)
                if EDGE.PASS_CELL.match(master) and pin == "A":
                    pass_input[inst] = net

    def logical_driver(net, depth=0):
        inst = driver_of.get(net)
        if inst in pass_input and depth < 64:
            return logical_driver(pass_input[inst], depth + 1)
        return inst

    def logical_sinks(net, depth=0):
        found = set()
        for inst in sinks_of.get(net, []):
            if inst in pass_output and depth < 64:
                found |= logical_sinks(pass_output[inst], depth + 1)
            else:
                found.add(inst)
        return found

    by_driver = collections.Counter()
    by_pair = collections.Counter()
    total = 0.0
    counted = 0
    for net, connections in nets.items():
        points = []
        for inst, pin in connections:
            if inst == "PIN":
                where = pins.get(pin, {}).get("xy")
            else:
                where = components[inst][1:] if inst in components else None
            if where:
                points.append(where)
        if len(points) < 2:
            continue
        if driver_of.get(net) and not driver_of[net].startswith("PIN:"):
            master = components[driver_of[net]][0]
            if "clkbuf" in master or "clkinv" in master or "dlclkp" in master:
                continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if max(xs) < x0 or min(xs) > x1:
            continue
        low, high = max(min(ys), y0), min(max(ys), y1)
        if high <= low:
            continue
        span = high - low
        source = unit(logical_driver(net))
        by_driver[source] += span
        total += span
        counted += 1
        if arguments.sinks:
            sink_units = sorted({unit(sink) for sink in logical_sinks(net)}) or ["none"]
            by_pair[(source, ", ".join(sink_units[:3]) + (" and more" if len(sink_units) > 3 else ""))] += span

    height = y1 - y0
    print(f"vertical_demand: {counted} nets, {total / height:.0f} tracks' worth of vertical wire "
          f"across the box ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um")
    print()
    print("  tracks  driver unit")
    for name, span in by_driver.most_common(arguments.top):
        print(f"{span / height:8.0f}  {name}")
    if arguments.sinks:
        print()
        print("  tracks  driver unit -> sink units")
        for (source, sinks), span in by_pair.most_common(arguments.top):
            print(f"{span / height:8.0f}  {source} -> {sinks}")


if __name__ == "__main__":
    main()
