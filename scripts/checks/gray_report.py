#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gray_report.py           Per-bit Gray pointer skew report from a log
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

DELAY_LIMIT = 4.5
SPREAD_LIMIT = 1.0
CORNERS = ("ss", "ff")
LANES = ("0", "1", "2", "3")
POINTERS = ("write", "read")
BITS = ("0", "1", "2", "3", "4")

# Every line of the timing session's log must be one of these, so that a
# warning or a message nobody has read cannot pass unseen.
RECORD = re.compile(r"^gray-bit (ss|ff) ([0-3]) (write|read) ([0-4]) (\S+) "
                    r"(-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)$")
KNOWN = [
    re.compile(r"^\[INFO [A-Z]+-\d+\] "),
    # Each corner reads the SRAMs' one typical view again, and only the
    # first corner's libraries are paired with the LEF masters. Neither
    # changes a delay.
    re.compile(r"^\[WARNING STA-1140\] \S+/sky130_sram_\w+\.lib line 1, library \w+ already exists\.$"),
    re.compile(r"^\[WARNING ORD-2056\] The following \d+ liberty cell\(s\) do not have LEF masters "
               r"and will be marked as dont-use:$"),
    re.compile(r"^  sky130_\w+$"),
    re.compile(r"^gray_buses: (PASS|FAIL)"),
    re.compile(r"^corner +lane +pointer +launch +min delay +max delay +spread +verdict$"),
    re.compile(r"^(ss|ff) +[0-3] +(write|read) +\S+ +-?\d+\.\d{3} +-?\d+\.\d{3} +-?\d+\.\d{3}  \S"),
    re.compile(r"^\s*$"),
]


def parse(log):
    records = {}
    unparsed = []
    verdict = None
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        match = RECORD.match(line)
        if match:
            corner, lane, pointer, bit, clock = match.groups()[:5]
            launch, early, late = (float(value) for value in match.groups()[5:])
            key = (lane, pointer, corner)
            if bit in records.setdefault(key, {}):
                unparsed.append(f"line {number}: bit {bit} given twice: {line}")
            records[key][bit] = (clock, launch, early, late)
            continue
        if line.startswith("gray_buses: "):
            verdict = line.split()[1]
        if not any(pattern.match(line) for pattern in KNOWN):
            unparsed.append(f"line {number}: {line}")
    return records, verdict, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--layout", required=True, help="what the layout is, for the header")
    parser.add_argument("--parasitics", required=True, help="what the parasitics are")
    parser.add_argument("--made-by", required=True, help="commit of the scripts")
    parser.add_argument("--check-result", type=Path, help="result file of the timing session")
    args = parser.parse_args()

    problems = []
    if not args.log.exists():
        records, verdict, unparsed = {}, None, []
        problems.append(f"no log {args.log}")
    else:
        records, verdict, unparsed = parse(args.log)
    if args.check_result and args.check_result.exists():
        lines = args.check_result.read_text().splitlines()
        if lines and ": FAIL" in lines[0] and len(lines) > 1 and not lines[1].startswith("Layout"):
            problems.append(f"the timing session stopped: {lines[1]}")
    problems += [f"unparsed {line}" for line in unparsed[:10]]
    if len(unparsed) > 10:
        problems.append(f"and {len(unparsed) - 10} more unparsed lines")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    layout = "{:<13} {:<6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>11}  {}"
    header = layout.format("Bus", "Corner", "Bit 0", "Bit 1", "Bit 2", "Bit 3", "Bit 4",
                           "Worst", "Spread", "Limits", "Verdict")
    rows = [header, "-" * len(header)]
    misses = []
    for lane in LANES:
        for pointer in POINTERS:
            for corner in CORNERS:
                bus = f"lane {lane} {pointer}"
                bits = records.get((lane, pointer, corner), {})
                if sorted(bits) != list(BITS):
                    problems.append(f"{bus} at {corner}: bits {sorted(bits)} in the log")
                    continue
                delays = [bits[bit][3] - bits[bit][1] for bit in BITS]
                spread = max(bits[bit][3] for bit in BITS) - min(bits[bit][2] for bit in BITS)
                over = []
                if max(delays) > DELAY_LIMIT:
                    over.append("delay")
                if spread > SPREAD_LIMIT:
                    over.append("spread")
                if over:
                    misses.append(f"{bus} at {corner}")
                figures = [f"{value:.3f}" for value in delays + [max(delays), spread]]
                rows.append(layout.format(bus, corner, *figures, f"{DELAY_LIMIT} / {SPREAD_LIMIT}",
                                          " and ".join(over) + " over" if over else "met"))

    expected = "FAIL" if misses else "PASS"
    if verdict is None:
        problems.append("the timing session gave no verdict")
    elif not problems and verdict != expected:
        problems.append(f"the timing session says {verdict}, the records {expected}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    if problems:
        summary = "gray_skew: FAIL the report could not be made"
        body = problems
    else:
        if misses:
            summary = f"gray_skew: FAIL over {DELAY_LIMIT} ns or {SPREAD_LIMIT} ns: " + "; ".join(misses)
        else:
            summary = (f"gray_skew: PASS 8 buses at ss and ff within {DELAY_LIMIT} ns "
                       f"and {SPREAD_LIMIT} ns spread")
        body = [
            f"Layout: {args.layout}",
            f"Parasitics: {args.parasitics}",
            f"Report made by commit {args.made_by}, from {args.log.name}",
            "",
            "Each bit's delay runs from the launching register's clock pin to the D pin",
            "of its sync_meta stage, the later of rise and fall, with the OCV derates.",
            "The write pointer is launched on rx_clkL and the read pointer on core_clk.",
            "Spread is the latest minus the earliest arrival at the five D pins, launch",
            "latency included. Times in ns.",
            "",
        ] + rows
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join([summary, ""] + body) + "\n")
    print(summary)
    return 0 if summary.startswith("gray_skew: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
