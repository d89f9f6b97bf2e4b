#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_standalone.py        Hand-off SDC held to stand alone
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Commands that the timer writes back; anything else is a helper or a
# procedure that the chip would not have.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_timing_derate",
}
OBJECT_NAME = re.compile(r"\{[^{}]*\}")


def commands(lines):
    """Commands with their continuation lines joined"""
    command = ""
    for line in lines:
        command += line.rstrip("\n")
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        yield command
        command = ""
    if command:
        yield command


def problems_of(command):
    """What keeps one command from standing alone"""
    # Names of netlist objects stand in braces and may hold $, / or [ ]
    bare = OBJECT_NAME.sub("{}", command)
    words = bare.split()
    found = []
    if words[0] not in SDC_COMMANDS:
        found.append(f"command {words[0]}")
    if "$" in bare:
        found.append("a variable")
    for inner in re.findall(r"\[\s*([^\s\]]+)", bare):
        if inner not in {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets",
                         "get_lib_cells", "get_lib_pins", "list", "all_inputs", "all_outputs",
                         "all_clocks", "all_registers", "current_design"}:
            found.append(f"command {inner}")
    if re.search(r"(^|[\s\"=])(/|~/)\S", bare):
        found.append("an absolute path")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source-name", required=True, help="committed SDC it was made from")
    parser.add_argument("--mode", required=True)
    parser.add_argument("written")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.written) as written:
        lines = written.readlines()

    # ------------------------------------------------------------------------
    # Repeats
    # ------------------------------------------------------------------------

    # With every corner loaded, each derate on an SRAM comes back once for
    # each copy of its library. Repeats of a whole command are dropped.
    kept = []
    seen = set()
    for command in commands(lines):
        if command.strip() and not command.startswith("#"):
            if command in seen:
                continue
            seen.add(command)
        kept.append(command)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    problems = []
    clocks = 0
    for number, command in enumerate(kept, 1):
        if not command.strip() or command.startswith("#"):
            continue
        if command.split()[0] == "create_clock":
            clocks += 1
        for problem in problems_of(command):
            problems.append(f"command {number}: {problem}: {command[:120]}")
    if clocks == 0:
        problems.append("no create_clock")
    if problems:
        print(f"sdc_standalone: FAIL {args.target}", file=sys.stderr)
        for problem in problems[:20]:
            print(f"  {problem}", file=sys.stderr)
        return 1

    header = [
        f"# Mode {args.mode} of the TSU, expanded from {args.source_name} on the final",
        "# netlist. Port budgets name a register clock pin of that netlist as their",
        "# reference, so this file goes with the netlist and parasitics it came with.",
    ]
    with open(args.target, "w") as target:
        target.write("\n".join(header + kept) + "\n")
    print(f"sdc_standalone: {args.target}: {len(kept)} lines, {clocks} clocks, "
          f"{len(list(commands(lines))) - len(kept)} repeats dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
