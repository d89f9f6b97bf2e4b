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

# The first copy's enable goes to the enable of a replay-queue gate of
# another bank, whose entry loads on other requests. A gate of the copy's
# own bank can share its enable logic, which the merge rightly proves equal.
copy = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+_copy\d+)\s*\(\s*\.GATE\(([^()]*?)\)", text)
bank = re.match(r"\\gen_bank\[(\d+)\]", copy[1]) if copy else None
other = None
for match in re.finditer(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\gen_bank\[(\d+)\]\.u_bank\.u_replay_queue\.\S+\s*\(\s*\.GATE\(([^()]*?)\)", text):
    if (not bank or match[1] != bank[1]) and match[2] != copy[2]:
        other = match
        break
if not copy or not other:
    sys.exit("gate_copy_rewired: no copy or no other enable found")
other = (other[0], other[2])
start, end = copy.span(2)
text = text[:start] + other[1] + text[end:]
open(arguments.output, "w").write(text)
print(f"gate_copy_rewired: {copy[1]} now enabled by {other[1]}")
