#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inverted_gate.py         Netlist copy with one gate inverted
# ----------------------------------------------------------------------------
# The driver of one register's data input is turned into its complement
# cell. Where the library has no complement of that cell (repair may have
# rebuilt the driver as, say, an o32a), an inverter is put between the
# driver and the data pin instead. Either way that register's next state is
# inverted, which an equivalence run must report.

import argparse
import re
import sys

# Cell families of sky130_fd_sc_hd and their complements, with output pins
COMPLEMENTS = {
    "buf": ("inv", "X", "Y"),
    "clkbuf": ("clkinv", "X", "Y"),
    "and2": ("nand2", "X", "Y"),
    "and3": ("nand3", "X", "Y"),
    "and4": ("nand4", "X", "Y"),
    "or2": ("nor2", "X", "Y"),
    "or3": ("nor3", "X", "Y"),
    "or4": ("nor4", "X", "Y"),
    "a21o": ("a21oi", "X", "Y"),
    "a22o": ("a22oi", "X", "Y"),
    "a31o": ("a31oi", "X", "Y"),
    "a211o": ("a211oi", "X", "Y"),
    "o21a": ("o21ai", "X", "Y"),
    "o22a": ("o22ai", "X", "Y"),
    "o31a": ("o31ai", "X", "Y"),
    "o211a": ("o211ai", "X", "Y"),
    "xor2": ("xnor2", "X", "Y"),
    "mux2": ("mux2i", "X", "Y"),
}
for family, (complement, pin, other_pin) in list(COMPLEMENTS.items()):
    COMPLEMENTS[complement] = (family, other_pin, pin)

PREFIX = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)
    return match.group(1).strip() if match else None


def cells_of(liberty):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(liberty).read(), re.M))


def complement_cell(cell, available):
    family, strength = re.fullmatch(PREFIX + r"(\w+?)_(\d+)", cell).groups()
    if family not in COMPLEMENTS:
        return None
    other, pin, other_pin = COMPLEMENTS[family]
    strengths = sorted(int(name.rsplit("_", 1)[1]) for name in available
                       if re.fullmatch(PREFIX + other + r"_\d+", name))
    if not strengths:
        return None
    chosen = int(strength) if int(strength) in strengths else strengths[0]
    return f"{PREFIX}{other}_{chosen}", pin, other_pin


def insert_inverter(text, register, data_net, driver, available, copy_path):
    """Put an inverter between the register's data pin and its driver."""
    inverter = f"{PREFIX}inv_1"
    if inverter not in available:
        print(f"inverted_gate: no complement of {driver.group(1)} for {data_net}, "
              f"and no {inverter} in the library")
        return 1
    new_net = "inverted_gate_net"
    if re.search(r"\b" + new_net + r"\b", text):
        print(f"inverted_gate: the netlist already has a net {new_net}")
        return 1
    connections = register.group(3)
    pattern = re.compile(r"(\.D\(\s*)" + re.escape(data_net) + r"(\s*\))")
    rewired, count = pattern.subn(lambda m: m.group(1) + new_net + " " + m.group(2), connections, count=1)
    if count != 1:
        print(f"inverted_gate: could not rewire the D pin of {register.group(2).strip()}")
        return 1
    inserted = (f" wire {new_net};\n {inverter} inverted_gate_inv (.A({data_net} ), "
                f".Y({new_net} ));\n")
    changed = (text[register.start():register.start(3)] + rewired
               + text[register.end(3):register.end()])
    text = text[:register.start()] + "\n" + inserted + changed + text[register.end():]
    with open(copy_path, "w") as copy:
        copy.write(text)
    print(f"inverted_gate: {driver.group(1)} driving {data_net} has no complement; "
          f"{inverter} put between it and {register.group(2).strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", default="u_cfg_port.cfg_ack",
                        help="register whose data input loses its driver's polarity")
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = list(INSTANCE.finditer(text))

    # Data input of the register
    register = [match for match in instances
                if match.group(2).strip().lstrip("\\").startswith(args.register + "$")
                or match.group(2).strip().lstrip("\\") == args.register]
    if len(register) != 1:
        print(f"inverted_gate: {len(register)} registers named {args.register}")
        return 1
    data_net = pin_net(register[0].group(3), "D")
    if data_net is None:
        print(f"inverted_gate: {args.register} has no D pin")
        return 1

    # Its driver, turned into the complement cell
    drivers = [match for match in instances
               if data_net in (pin_net(match.group(3), "X"), pin_net(match.group(3), "Y"))]
    if len(drivers) != 1:
        print(f"inverted_gate: {len(drivers)} drivers of {data_net}")
        return 1
    driver = drivers[0]
    available = cells_of(args.lib)
    replacement = complement_cell(driver.group(1), available)
    if replacement is None:
        return insert_inverter(text, register[0], data_net, driver, available, args.copy)
    cell, pin, other_pin = replacement
    connections = re.sub(r"\." + pin + r"\(", "." + other_pin + "(", driver.group(3))
    changed = (text[driver.start():driver.start(1)] + cell
               + text[driver.end(1):driver.start(3)] + connections + text[driver.end(3):driver.end()])
    text = text[:driver.start()] + changed + text[driver.end():]

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"inverted_gate: {driver.group(2).strip()} driving {data_net} "
          f"changed from {driver.group(1)} to {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
