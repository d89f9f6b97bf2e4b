#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_copy_rewired.py     Netlist copy with one clock-gate copy's enable moved
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Move the enable of the first clock-gate copy")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# The first copy's enable goes to the enable of a gate of another unit
copy = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+_copy\d+)\s*\(\s*\.GATE\(([^()]*?)\)", text)
other = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\gen_bank\S+\.u_replay_queue\.\S+\s*\(\s*\.GATE\(([^()]*?)\)", text)
if not copy or not other or copy[2] == other[1]:
    sys.exit("gate_copy_rewired: no copy or no other enable found")
start, end = copy.span(2)
text = text[:start] + other[1] + text[end:]
open(arguments.output, "w").write(text)
print(f"gate_copy_rewired: {copy[1]} now enabled by {other[1]}")
