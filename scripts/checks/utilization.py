#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py           Outline and utilization of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Outline rule of the specification (section 8.1)
TARGET = 0.55
ASPECT = 1.3
MAX_DIE_UM2 = 6.5e6

# The outline is rounded up to whole sites and rows, and the floorplan
# lowers the growth in steps of 0.001 to stay under the die limit.
GROWTH_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def finish(result, verdict, lines):
    result.parent.mkdir(parents=True, exist_ok=True)
    result.write_text("\n".join([f"utilization: {verdict}"] + lines) + "\n")
    print(f"utilization: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size in um and class of every macro and site."""
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", text,
                                           re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            group = re.search(r"\bCLASS\s+([^;]+);", body)
            entry = (float(size[1]), float(size[2]), group[1].split() if group else [])
            (masters if kind == "MACRO" else sites)[name] = entry
    return masters, sites


def read_growth(path):
    """Growth of the outline as recorded in the flow settings."""
    text = Path(path).read_text()
    match = re.search(r"^export\s+TSU_GROWTH\s*\??=\s*([\d.]+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no TSU_GROWTH setting")
    return float(match[1])


def read_netlist(path, masters):
    """Cell area of the synthesized netlist, each flop at its scan twin's size."""
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        twin = re.sub(r"^sky130_fd_sc_hd__df([rxs])tp_", r"sky130_fd_sc_hd__sdf\1tp_", master)
        if twin not in masters:
            raise CheckError(f"{path}: cell {twin} is in no LEF")
        width, height, _ = masters[twin]
        area += width * height
        count += 1
    if count == 0:
        raise CheckError(f"{path}: no standard cells")
    return area, count


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE")
    dbu = int(units[1])

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    die_area = (int(die[3]) - int(die[1])) * (int(die[4]) - int(die[2])) / dbu / dbu

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                      text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW statements")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section[2].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        source = re.search(r"\+ SOURCE (\w+)", match[3])
        placed = re.search(r"\+ (PLACED|FIXED|COVER)", match[3])
        components.append((match[1], match[2], source[1] if source else "NETLIST",
                           bool(placed)))
    if len(components) != int(section[1]):
        raise CheckError(f"{path}: read {len(components)} of {section[1]} components")
    return dbu, die_area, rows, components


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

def measure(arguments):
    result = Path(arguments.result)
    for path in [arguments.def_file, arguments.netlist, arguments.config] + arguments.lef:
        if not Path(path).is_file():
            return finish(result, "FAIL", [f"missing {path}"])

    masters, sites = read_lef(arguments.lef)
    dbu, die_area, rows, components = read_def(arguments.def_file)
    recorded_growth = read_growth(arguments.config)
    netlist_area, netlist_count = read_netlist(arguments.netlist, masters)

    # The core is the box around every row
    left = bottom = None
    right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        width, height, _ = sites[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1 = x0 + int(count_x) * max(int(step_x) / dbu, width)
        y1 = y0 + int(count_y) * max(int(step_y) / dbu, height)
        left = x0 if left is None else min(left, x0)
        bottom = y0 if bottom is None else min(bottom, y0)
        right = x1 if right is None else max(right, x1)
        top = y1 if top is None else max(top, y1)
    core = (right - left) * (top - bottom)

    areas = {"macro": 0.0, "synthesized": 0.0, "added": 0.0, "tap": 0.0, "filler": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = 0
    for name, master, source, placed in components:
        if master not in masters:
            raise CheckError(f"{name}: master {master} is in no LEF")
        width, height, group = masters[master]
        if group[:1] == ["BLOCK"]:
            kind = "macro"
        elif "WELLTAP" in group or "ENDCAP" in group or source == "DIST":
            kind = "tap"
        elif "SPACER" in group or re.search(r"__(decap|fill)", master):
            kind = "filler"
        elif source == "TIMING":
            kind = "added"
        else:
            kind = "synthesized"
        unplaced += not placed
        areas[kind] += width * height
        counts[kind] += 1
    if counts["macro"] == 0:
        raise CheckError("no macros in the layout")
    if unplaced:
        raise CheckError(f"{unplaced} components are not placed")

    free = core - areas["macro"]
    starting = areas["synthesized"] / free

    # Outline at 55% before growth, and the growth that the layout shows
    first_core = areas["macro"] + netlist_area / TARGET
    first_width = (first_core * ASPECT) ** 0.5
    growth = core / first_core
    aspect = (right - left) / (top - bottom)
    placed_logic = (areas["synthesized"] + areas["added"]) / free
    with_taps = (areas["synthesized"] + areas["added"] + areas["tap"]) / free

    table = [
        ("Core area", core, "", ""),
        (f"Macros ({counts['macro']})", areas["macro"], "", ""),
        ("Core area outside the macros", free, "", ""),
        ("Synthesized netlist with scan flops", netlist_area, netlist_count,
         netlist_area / free),
        ("Synthesized cells as placed", areas["synthesized"], counts["synthesized"],
         starting),
        ("Cells added by the layout", areas["added"], counts["added"], areas["added"] / free),
        ("All logic cells", areas["synthesized"] + areas["added"],
         counts["synthesized"] + counts["added"], placed_logic),
        ("Tap cells", areas["tap"], counts["tap"], areas["tap"] / free),
        ("All cells but fill and decaps", areas["synthesized"] + areas["added"] + areas["tap"],
         counts["synthesized"] + counts["added"] + counts["tap"], with_taps),
    ]
    lines = ["", f"Layout {arguments.def_file}", "",
             f"{'':<36} {'um2':>12} {'cells':>8} {'share':>7}"]
    for label, area, count, share in table:
        share_text = f"{100 * share:6.1f}%" if share != "" else ""
        lines.append(f"{label:<36} {area:>12.0f} {count!s:>8} {share_text:>7}")
    lines += ["",
              f"Outline at {100 * TARGET:.0f}% before growth: {first_core:.0f} um2 "
              f"({first_width:.1f} x {first_width / ASPECT:.1f} um)",
              f"Core as built: {right - left:.1f} x {top - bottom:.1f} um, aspect {aspect:.3f} "
              f"against {ASPECT}",
              f"Growth: {growth:.3f} as built, {recorded_growth:.3f} recorded",
              f"Die: {die_area / 1e6:.3f} mm2 against at most {MAX_DIE_UM2 / 1e6:.1f} mm2",
              "",
              "The outline is the macros plus the synthesized netlist with its flops as scan",
              f"flops at {100 * TARGET:.0f}%, times the recorded growth. The floorplan may lower the",
              "growth only to keep the die at its limit. Cells as placed exclude taps, fill,",
              "decaps and the cells that the layout added (SOURCE TIMING), and repair has",
              "resized or removed some of the synthesized ones."]

    misses = []
    if growth > recorded_growth + GROWTH_TOLERANCE:
        misses.append(f"growth {growth:.3f} over the recorded {recorded_growth:.3f}")
    if growth < recorded_growth - GROWTH_TOLERANCE and die_area < 0.995 * MAX_DIE_UM2:
        misses.append(f"growth {growth:.3f} under the recorded {recorded_growth:.3f} "
                      "with the die below its limit")
    if growth < 1.0 - GROWTH_TOLERANCE:
        misses.append(f"core under the {100 * TARGET:.0f}% outline ({100 * starting:.1f}% "
                      "utilization)")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        misses.append(f"aspect {aspect:.3f} against {ASPECT}")
    if die_area > MAX_DIE_UM2:
        misses.append(f"die {die_area / 1e6:.3f} mm2 over {MAX_DIE_UM2 / 1e6:.1f} mm2")

    summary = (f"growth {growth:.3f} (recorded {recorded_growth:.3f}), aspect {aspect:.3f}, "
               f"die {die_area / 1e6:.3f} mm2, as built {100 * starting:.1f}%")
    if misses:
        return finish(result, "FAIL " + "; ".join(misses), lines + [""] + misses)
    return finish(result, f"PASS {summary}", lines)


def main():
    parser = argparse.ArgumentParser(description="Core utilization of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="flow settings with TSU_GROWTH")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()
    try:
        return measure(arguments)
    except (CheckError, OSError, ValueError) as error:
        return finish(Path(arguments.result), "FAIL", [str(error)])


if __name__ == "__main__":
    sys.exit(main())
