#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py             Routed layout against the open-item list
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# The layout figures give slack to 0.1 ps
SLACK_TOLERANCE = 0.001

SUPPLY_NETS = ("VPWR", "VGND")

CORNERS = {"ss": "slow", "ff": "fast"}

MACRO_FAULTS = {
    "macros-outside":     "outside the die",
    "macros-off-grid":    "off the manufacturing grid",
    "macros-unplaced":    "unplaced",
    "macros-overlapping": "overlapping pairs",
}

# Files of the layout flow under its work folder
STAGES = "sky130hd/tsu/base"


class Miss(Exception):
    """An input that is missing or cannot be read."""


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class Patterns:
    """Named tool messages, one or more regular expressions each."""

    def __init__(self, path):
        self.table = {}
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                raise Miss(f"{path}:{number}: no pattern after {fields[0]}")
            self.table.setdefault(fields[0], []).append(re.compile(fields[1].strip()))

    def match(self, name, text):
        if name not in self.table:
            raise Miss(f"no pattern named {name}")
        for pattern in self.table[name]:
            found = pattern.search(text)
            if found:
                return found
        return None


def read_pending(paths):
    """Keys of the project's own rows, which have no colon."""
    keys = set()
    for path in paths:
        path = Path(path)
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            key = line.split()[0] if line.strip() else ""
            if key and not key.startswith("#") and ":" not in key:
                keys.add(key)
    return keys


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Miss(f"missing {path}")
    return path.read_text(errors="replace")


def read_figures(path):
    """Figures that flow_gate.tcl measured on the final DEF."""
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        name = fields[0]
        if name in ("setup", "hold") and len(fields) == 4:
            figures[(name, fields[1])] = (float(fields[2]), float(fields[3]))
        elif len(fields) >= 2 and fields[1].isdigit():
            figures[name] = (int(fields[1]), fields[2:])
        else:
            raise Miss(f"{path}: unparsed line: {line}")
    return figures


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def constraints(arguments, patterns):
    """Warnings of the constraints wherever the flow or the gate read them."""
    logs = sorted(arguments.logs.glob("*.log"))
    if not logs:
        raise Miss(f"no logs in {arguments.logs}")
    unfinished = [log.name for log in logs if log.name.endswith(".tmp.log")]
    if unfinished:
        raise Miss(f"stage unfinished: {' '.join(unfinished)}")
    sources = logs + [Path(arguments.synthesis_log), arguments.layout / "layout.log"]
    found = []
    for source in sources:
        for line in read_text(source).splitlines():
            if patterns.match("constraint-message", line):
                found.append(f"{source.name}: {line.strip()}")
    if found:
        return False, f"{plural(len(found), 'warning')} on the constraints, first {found[0]}"
    return True, f"no warnings on the constraints in {len(sources)} logs"


def unconstrained(arguments, patterns):
    """Endpoints without a timing check, from the setup check on the final DEF."""
    headings = {}
    objects = []
    current = None
    check_setup = arguments.layout / "check_setup.log"
    for line in read_text(check_setup).splitlines():
        if not line.strip() or patterns.match("setup-note", line):
            continue
        heading = patterns.match("setup-heading", line)
        if heading:
            current = heading[2]
            headings[current] = int(heading[1])
        elif current and patterns.match("setup-object", line):
            if patterns.match("setup-unconstrained", current):
                objects.append(line.strip())
        else:
            raise Miss(f"{check_setup.name}: unparsed line: {line.strip()}")
    count = sum(value for name, value in headings.items()
                if patterns.match("setup-unconstrained", name))
    others = ", ".join(f"{value} {name}" for name, value in headings.items()
                       if not patterns.match("setup-unconstrained", name))
    text = plural(count, "unconstrained endpoint")
    if objects:
        text += f" ({' '.join(objects[:3])})"
    if others:
        text += f", with {others}"
    return count == 0, text


def macros(figures):
    count = figures["macros"][0]
    faults = []
    for name, text in MACRO_FAULTS.items():
        value, examples = figures[name]
        if value:
            faults.append(f"{value} {text} ({' '.join(examples)})")
    if count == 0:
        return False, "no macros in the final DEF"
    if faults:
        return False, f"{count} macros, " + ", ".join(faults)
    return True, f"{count} macros inside the die, on the grid, apart"


def supply(arguments, patterns, figures):
    pins = figures["supply-pins"][0]
    value, examples = figures["supply-unconnected"]
    connected = set()
    faults = []
    for line in read_text(arguments.logs / "6_report.log").splitlines():
        found = patterns.match("grid-connected", line)
        if found:
            connected.add(found[1])
        elif patterns.match("grid-fault", line):
            faults.append(line.strip())
    missing = [net for net in SUPPLY_NETS if net not in connected]
    text = f"{value} of {pins} supply pins without their supply net"
    if examples:
        text += f" ({' '.join(examples)})"
    if missing:
        text += f", and the grid of {' '.join(missing)} is not reported connected"
    if faults:
        text += f", and {faults[0]}"
    return value == 0 and pins > 0 and not missing and not faults, text


def read_drc(arguments, patterns):
    """Violation count by type from the router's DRC report."""
    counts = {}
    drc_report = arguments.reports / "5_route_drc.rpt"
    with open(drc_report, errors="replace") as report:
        for line in report:
            found = patterns.match("drc-type", line)
            if found:
                counts[found[1]] = counts.get(found[1], 0) + 1
            elif line.strip() and not patterns.match("drc-detail", line):
                raise Miss(f"{drc_report.name}: unparsed line: {line.strip()[:80]}")
    return counts


def router_log(arguments, patterns):
    """Violations and opens left by the router, from its last count."""
    count = None
    opens = 0
    unfinished = False
    route_log = arguments.logs / "5_2_route.log"
    for line in read_text(route_log).splitlines():
        found = patterns.match("router-count", line)
        if found:
            count = int(found[1])
            opens = 0
        found = patterns.match("router-open-row", line)
        if found:
            opens = sum(int(value) for value in found[1].split())
        unfinished |= bool(patterns.match("router-unfinished", line))
    if count is None:
        raise Miss(f"{route_log.name}: no violation count")
    return count, opens, unfinished


def eco_markers(arguments, patterns):
    """Nets of the route's markers and the markers left after the ECO stage
    routed them again, or None where the ECO log holds no such step."""
    eco_log = arguments.flow.parent / "eco.log"
    if not eco_log.is_file():
        return None
    nets = left = None
    for line in read_text(eco_log).splitlines():
        found = patterns.match("eco-marker-nets", line)
        if found:
            nets = int(found[1])
        found = patterns.match("eco-markers-left", line)
        if found:
            left = int(found[1])
    if nets is None:
        return None
    if nets > 0 and left is None:
        raise Miss(f"{eco_log.name}: the markers' nets were not reported routed again")
    return nets, left or 0


def route_drc(arguments, patterns):
    counts = read_drc(arguments, patterns)
    logged, _, unfinished = router_log(arguments, patterns)
    total = sum(counts.values())
    if total != logged:
        return False, f"the DRC report holds {total} violations and the router's log {logged}"
    largest = sorted(counts.items(), key=lambda item: -item[1])[:3]
    text = plural(total, "violation")
    if largest:
        text += " (" + ", ".join(f"{count} {kind}" for kind, count in largest) + ")"
    if unfinished:
        text += ", the router stopped repairing"
    left = total
    eco = eco_markers(arguments, patterns)
    if total > 0 and eco is not None:
        nets, left = eco
        text += f" after the route, {left} after the ECO stage routed their {nets} nets again"
    return left == 0, text


def route_open(arguments, patterns, figures):
    _, opens, _ = router_log(arguments, patterns)
    value, examples = figures["nets-unrouted"]
    nets = figures["signal-nets"][0]
    text = f"{plural(opens, 'open')} left by the router, {value} of {nets} signal nets without wire"
    if examples:
        text += f" ({' '.join(examples)})"
    return opens == 0 and value == 0 and nets > 0, text


def final_slack(arguments):
    """Worst setup and hold slack over both corners in the final report."""
    metrics_file = arguments.logs / "6_report.json"
    metrics = json.loads(read_text(metrics_file))
    try:
        return {"setup": float(metrics["finish__timing__setup__ws"]),
                "hold": float(metrics["finish__timing__hold__ws"])}
    except KeyError as error:
        raise Miss(f"{metrics_file.name}: no {error}")


def slack(figures, reported, check, corner):
    worst, total = figures[(check, CORNERS[corner])]
    both = min(figures[(check, name)][0] for name in CORNERS.values())
    if abs(both - reported[check]) > SLACK_TOLERANCE:
        raise Miss(f"the final report gives {reported[check]:.3f} ns over both corners, "
                   f"the layout figures {both:.3f} ns")
    return worst >= 0, f"WNS {worst:.3f} ns, TNS {total:.2f} ns"


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(arguments):
    patterns = Patterns(arguments.patterns)
    pending = read_pending(arguments.pending)

    figures = arguments.layout / "layout.txt"
    items = [
        ("flow-unconstrained", lambda: unconstrained(arguments, patterns)),
        ("flow-sdc-unmatched", lambda: constraints(arguments, patterns)),
        ("flow-macros", lambda: macros(read_figures(figures))),
        ("flow-supply", lambda: supply(arguments, patterns, read_figures(figures))),
        ("flow-route-open", lambda: route_open(arguments, patterns, read_figures(figures))),
        ("flow-route-drc", lambda: route_drc(arguments, patterns)),
    ]
    for check in ("setup", "hold"):
        for corner in CORNERS:
            items.append((f"flow-slack-{check}-{corner}",
                          lambda check=check, corner=corner: slack(
                              read_figures(figures), final_slack(arguments), check, corner)))

    lines = []
    failed = False
    missed = False
    for key, check in items:
        unread = False
        try:
            passed, text = check()
        except (Miss, OSError, ValueError, KeyError) as error:
            passed, text, unread = False, f"cannot be read: {error}", True
        if unread:
            state = "FAIL"
            failed = True
        elif passed and key in pending:
            state = "STALE"
            text += ", and the pending row must go"
            failed = True
        elif passed:
            state = "pass"
        elif key in pending:
            state = "pending"
            missed = True
        else:
            state = "FAIL"
            failed = True
        lines.append(f"{key:<22} {state:<8} {text}")

    known = {key for key, _ in items}
    for key in sorted(pending):
        if key.startswith("flow-") and key not in known:
            lines.append(f"{key:<22} {'STALE':<8} pending row of no item")
            failed = True

    verdict = "FAIL" if failed else "OPEN" if missed else "PASS"
    lines.append(f"FLOW GATE {verdict}")
    print("\n".join(lines))
    if arguments.result:
        Path(arguments.result).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.result).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Routed layout against the open-item list")
    parser.add_argument("--flow", required=True, type=Path,
                        help="work folder of the layout flow, with logs/ and reports/")
    parser.add_argument("--synthesis-log", required=True)
    parser.add_argument("--layout", required=True, type=Path,
                        help="folder of flow_gate.tcl's figures and logs")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("--result")
    arguments = parser.parse_args()
    arguments.logs = arguments.flow / "logs" / STAGES
    arguments.reports = arguments.flow / "reports" / STAGES
    try:
        return judge(arguments)
    except (Miss, OSError) as error:
        print(f"flow_gate: {error}")
        print("FLOW GATE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
