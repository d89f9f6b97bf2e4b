#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edge_crossings.py        Nets across a vertical line of a DEF, by unit
# ----------------------------------------------------------------------------
"""Count the nets of a DEF that cross a vertical or horizontal line, by unit.

A net crosses when it has pins on both sides of the line and its pins' box
overlaps the given span of the line in y. Pins are placed at their cell's
origin (or at the I/O pin). Each crossing net is charged to the units of
its logical driver and logical sinks: buffers, inverters and delay cells
that the layout or synthesis put on the way are traced through, so that a
repeated signal counts once for each of its crossing nets but is named by
the unit that makes it and the units that read it. The horizontal tracks
that the span offers on met1 and met3, the layers that run across it, are
given for comparison, outside the macros that the line passes over (the
SRAMs block met1 to met3), when their LEFs are given.
"""

import argparse
import collections
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|bufbuf)\w*_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SCAN_PINS = {"SCD"}


def is_output(master, pin):
    if pin in OUTPUT_PINS:
        return True
    return master.startswith("sky130_sram") and pin.startswith("dout")


def unit(name):
    """Unit of an instance: the first part of its name, per line for gen_line."""
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "layout cells" if not name.startswith("PIN:") else "ports"
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    if first == "gen_line[*]":
        return "line." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return first


def read_def(path):
    components = {}
    pins = {}
    nets = {}
    section = None
    current = None
    collecting = False
    units = 1000
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    components[found[1]] = (found[2], int(found[3]) / units, int(found[4]) / units)
            elif section == "pins":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    direction = re.search(r"DIRECTION\s+(\w+)", stripped)
                    pins[current] = {"direction": direction[1] if direction else None}
                elif current:
                    direction = re.search(r"DIRECTION\s+(\w+)", stripped)
                    if direction:
                        pins[current]["direction"] = direction[1]
                    placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if placed:
                        pins[current]["xy"] = (int(placed[1]) / units, int(placed[2]) / units)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    collecting = True
                    stripped = stripped[2 + len(current) + 1:]
                if collecting and current is not None:
                    head = stripped.split("+", 1)[0]
                    nets[current].extend(CONNECTION.findall(head))
                    if "+" in stripped or stripped.endswith(";"):
                        collecting = False
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    line = parser.add_mutually_exclusive_group(required=True)
    line.add_argument("--x", type=float, help="a vertical line, in um")
    line.add_argument("--y", type=float, help="a horizontal line, in um")
    parser.add_argument("--span", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="the part of the line looked at, in um")
    parser.add_argument("--top", type=int, default=20, help="pairs of units listed")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros")
    arguments = parser.parse_args()

    components, pins, nets = read_def(arguments.def_file)
    if not components or not nets:
        raise SystemExit("edge_crossings: no components or nets read")

    # A horizontal line is handled as a vertical one with x and y exchanged
    across = arguments.y is not None
    if across:
        components = {name: (master, y, x) for name, (master, x, y) in components.items()}
        for pin in pins.values():
            if pin.get("xy"):
                pin["xy"] = pin["xy"][::-1]

    # Drivers and sinks of each net, and the nets around each pass cell
    driver_of = {}
    sinks_of = collections.defaultdict(list)
    sink_pins = collections.defaultdict(list)
    pass_input = {}
    pass_output = {}
    location = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                key = f"PIN:{pin}"
                location[key] = pins.get(pin, {}).get("xy")
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = key
                else:
                    sinks_of[net].append(key)
                continue
            master = components.get(inst, (None,))[0]
            if master is None:
                continue
            location[inst] = components[inst][1:]
            if is_output(master, pin):
                driver_of[net] = inst
                if PASS_CELL.match(master):
                    pass_output[inst] = net
            else:
                sinks_of[net].append(inst)
                sink_pins[net].append(pin)
                if PASS_CELL.match(master) and pin == "A":
                    pass_input[inst] = net

    def logical_driver(net, depth=0):
        inst = driver_of.get(net)
        if inst in pass_input and depth < 64:
            return logical_driver(pass_input[inst], depth + 1)
        return inst

    def logical_sinks(net, depth=0):
        found = set()
        for inst, pin in zip(sinks_of.get(net, []), sink_pins.get(net, [])):
            if inst in pass_output and depth < 64:
                found |= logical_sinks(pass_output[inst], depth + 1)
            else:
                found.add((inst, pin))
        return found

    x_line = arguments.y if across else arguments.x
    y0, y1 = arguments.span
    crossing = collections.Counter()
    total = 0
    scan = 0
    for net, connections in nets.items():
        points = []
        for inst, pin in connections:
            key = f"PIN:{pin}" if inst == "PIN" else inst
            if location.get(key):
                points.append(location[key])
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if not (min(xs) < x_line <= max(xs)):
            continue
        if max(ys) < y0 or min(ys) > y1:
            continue
        driver = logical_driver(net)
        source = unit(driver) if driver else "undriven"
        sinks = logical_sinks(net)
        if sinks and all(pin in SCAN_PINS for _, pin in sinks):
            scan += 1
        sink_units = sorted({unit(sink) for sink, _ in sinks}) or ["none"]
        crossing[(source, ", ".join(sink_units[:3]) + (" and more" if len(sink_units) > 3 else ""))] += 1
        total += 1

    # Open length of the span outside the macros on the line
    sizes = {}
    for lef in arguments.lef:
        for block in open(lef).read().split("\nMACRO ")[1:]:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if size:
                sizes[block.split()[0]] = (float(size[2]), float(size[1])) if across \
                    else (float(size[1]), float(size[2]))
    blocked = []
    for master, x, y in components.values():
        if master in sizes:
            width, height = sizes[master]
            if x < x_line < x + width:
                blocked.append((max(y, y0), min(y + height, y1)))
    blocked = sorted(interval for interval in blocked if interval[0] < interval[1])
    covered = 0.0
    reach = y0
    for low, high in blocked:
        if high > reach:
            covered += high - max(low, reach)
            reach = high
    open_length = (y1 - y0) - covered

    # Tracks across it: met1 at 0.34 um and met3 at 0.68 um for a vertical
    # line, met2 at 0.46 um and met4 at 0.92 um for a horizontal one
    if across:
        tracks = open_length * (1 / 0.46 + 1 / 0.92)
        names = ("y", "x", "vertical", "met2 and met4")
    else:
        tracks = open_length * (1 / 0.34 + 1 / 0.68)
        names = ("x", "y", "horizontal", "met1 and met3")
    print(f"edge_crossings: {total} nets cross {names[0]} = {x_line:g} um between "
          f"{names[1]} = {y0:g} and {y1:g} um")
    print(f"edge_crossings: {open_length:.1f} um of that span lie outside the macros given, "
          f"with {tracks:.0f} {names[2]} tracks on {names[3]} "
          f"({0.8 * tracks:.0f} after a 20% reduction)")
    print(f"edge_crossings: {scan} of the crossing nets reach only scan inputs (SCD)")
    print()
    print(f"{'nets':>7}  driver unit -> sink units")
    for (source, sinks), count in crossing.most_common(arguments.top):
        print(f"{count:>7}  {source} -> {sinks}")
    rest = sum(crossing.values()) - sum(count for _, count in crossing.most_common(arguments.top))
    if rest:
        print(f"{rest:>7}  other pairs")


if __name__ == "__main__":
    main()
