#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_ports.py            SRAM address and data cones hold no reset
# ----------------------------------------------------------------------------
"""Fails when a register with an asynchronous reset or set lies in the
fan-in of an SRAM address, data, write-enable or mask pin.

An asynchronous reset that reached those registers could move the address
or data while chip select is still active and overwrite a word that the
specification keeps across resets. Only the chip select may be cut by a
reset."""

import re
import sys
from pathlib import Path

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
GUARDED = ("addr0", "addr1", "din0", "web0", "wmask0")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
RESET_PINS = {"RESET_B", "SET_B"}

# Instances
instance_re = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in re.split(r",(?![^\[]*\])", text) if net.strip()]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_ports.py NETLIST RESULT")
    netlist, result = Path(sys.argv[1]), Path(sys.argv[2])
    if not netlist.is_file():
        result.write_text(f"sram-ports: FAIL netlist {netlist} missing\n")
        sys.exit(f"FAIL netlist {netlist} missing")
    text = netlist.read_text()

    driver = {}
    macros = []
    for cell, name, body in instance_re.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: nets_of(nets) for pin, nets in pin_re.findall(body)}
        if cell in MACROS:
            macros.append((name, pins))
            continue
        inputs = [net for pin, nets in pins.items() if pin not in OUTPUTS for net in nets]
        for pin in OUTPUTS & pins.keys():
            for net in pins[pin]:
                driver[net] = (name, cell, pins, inputs)

    if len(macros) != 14:
        line = f"sram-ports: FAIL found {len(macros)} SRAM macros, expected 14"
        result.write_text(line + "\n")
        sys.exit(line)

    # Fan-in cones, stopping at registers
    misses = []
    checked = 0
    for macro, pins in macros:
        for pin in GUARDED:
            for start in pins.get(pin, []):
                checked += 1
                seen, waiting = set(), [start]
                while waiting:
                    net = waiting.pop()
                    if net in seen or net not in driver:
                        continue
                    seen.add(net)
                    name, cell, cell_pins, inputs = driver[net]
                    if "Q" in cell_pins or "Q_N" in cell_pins:
                        if RESET_PINS & cell_pins.keys():
                            misses.append(f"{macro}/{pin} from {name} ({cell})")
                        continue
                    waiting.extend(inputs)

    if misses:
        lines = [f"sram-ports: FAIL {len(misses)} SRAM port cones hold a register with reset or set"] + misses[:20]
        result.write_text("\n".join(lines) + "\n")
        print(lines[0])
        for line in lines[1:]:
            print("  " + line)
        sys.exit(1)
    line = f"sram-ports: PASS {checked} SRAM address, data, write-enable and mask bits of 14 macros, no reset in their cones"
    result.write_text(line + "\n")
    print(line)


if __name__ == "__main__":
    main()
