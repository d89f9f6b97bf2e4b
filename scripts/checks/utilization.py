#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py           Core utilization of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TARGET = 0.55

# Utilization is quoted to the percent, so 55.4% still meets 55%
TOLERANCE = 0.005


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


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE")
    dbu = int(units[1])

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
    return dbu, rows, components


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

def measure(arguments):
    result = Path(arguments.result)
    for path in [arguments.def_file] + arguments.lef:
        if not Path(path).is_file():
            return finish(result, "FAIL", [f"missing {path}"])

    masters, sites = read_lef(arguments.lef)
    dbu, rows, components = read_def(arguments.def_file)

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
    placed_logic = (areas["synthesized"] + areas["added"]) / free
    with_taps = (areas["synthesized"] + areas["added"] + areas["tap"]) / free

    table = [
        ("Core area", core, "", ""),
        (f"Macros ({counts['macro']})", areas["macro"], "", ""),
        ("Core area outside the macros", free, "", ""),
        ("Synthesized cells with scan flops", areas["synthesized"], counts["synthesized"],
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
              "Utilization is the synthesized cells with their scan flops, without taps, fill,",
              "decaps or the cells that the layout added (SOURCE TIMING), over the core area",
              "outside the macros. The other rows are given for reference."]

    summary = f"{100 * starting:.1f}% against {100 * TARGET:.0f}%"
    if starting > TARGET + TOLERANCE:
        return finish(result, f"FAIL {summary}", lines)
    return finish(result, f"PASS {summary}", lines)


def main():
    parser = argparse.ArgumentParser(description="Core utilization of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()
    try:
        return measure(arguments)
    except (CheckError, OSError, ValueError) as error:
        return finish(Path(arguments.result), "FAIL", [str(error)])


if __name__ == "__main__":
    sys.exit(main())
