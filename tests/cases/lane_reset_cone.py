#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_reset_cone.py       Netlist with lane 0's head_valid on the lane reset
# ----------------------------------------------------------------------------
"""Writes a copy of a netlist in which the head_valid register of lane 0
takes its asynchronous reset from the lane's reset catcher, as it did before
lane_up, for the lane reset check to refuse."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Lane reset as the core side catches it
catcher = re.compile(r"\\gen_lane\[0\]\.u_lane_rx\.u_core_reset_sync\.u_bypass\s*\((.*?)\);", re.S)
found = catcher.findall(text)
if len(found) != 1:
    sys.exit(f"found {len(found)} reset catchers for lane 0, expected one")
output = re.search(r"\.X\s*\(\s*([^()]*?)\s*\)", found[0])
if not output:
    sys.exit("the reset catcher of lane 0 has no output net")
catch_net = output.group(1) + " "

# Reset pin of the head_valid flop
flop = re.compile(r"(sky130_fd_sc_hd__s?df[rb]\w*\s+\\gen_lane\[0\]\.u_lane_rx\.head_valid\S*\s*\()(.*?)(\);)", re.S)


def rewire(match):
    body, count = re.subn(r"\.RESET_B\s*\(\s*[^()]*?\s*\)", lambda _: f".RESET_B({catch_net})", match.group(2))
    if count != 1:
        sys.exit("the head_valid flop of lane 0 has no reset pin")
    return match.group(1) + body + match.group(3)


text, count = flop.subn(rewire, text)
if count != 1:
    sys.exit(f"found {count} head_valid flops with reset for lane 0, expected one")
open(target, "w").write(text)
