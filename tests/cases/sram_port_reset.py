#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_port_reset.py       Netlist with a reset on one SRAM address register
# ----------------------------------------------------------------------------
"""Writes a copy of a netlist in which the register behind bit 0 of bank 0's
write address gains an asynchronous reset, for the SRAM port check to
refuse."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"sky130_fd_sc_hd__(s?)dfxtp_(\d)(\s+\\gen_bank\[0\]\.u_bank\.write_row\[0\]\S*\s*\()")
text, count = pattern.subn(r"sky130_fd_sc_hd__\1dfrtp_\2\3.RESET_B(core_rst_n), ", text, count=1)
if count != 1:
    sys.exit("no register found for bit 0 of bank 0's write address")
open(target, "w").write(text)
