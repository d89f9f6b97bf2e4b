#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_resets.py           Lane resets stay out of core data cones
# ----------------------------------------------------------------------------
"""Fails when a core_clk register that a lane reset pin clears
asynchronously drives the data side of a register or SRAM pin that the same
lane reset does not clear.

A lane reset inside a core cycle would change such a register between two
core edges, and the registers behind it could capture values that never
belong together. The core side must see a lane reset only through the
synchronizer that makes lane_up."""

import re
import sys
import time
from pathlib import Path

LANES = range(4)
CORE_CLOCK = "core_clk"
SCAN_OUT = "scan_out"
SYNCHRONIZER = "sync_meta"

PREFIX = "sky130_fd_sc_hd__"
MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"}
MACRO_OUTPUTS = {"dout0", "dout1"}

# ----------------------------------------------------------------------------
# Cells of the kit
# ----------------------------------------------------------------------------

# Storage cells: clock pin, asynchronous pins, other pins
FLOP, LATCH, GATE = "flop", "latch", "clock gate"
STORAGE = {}
for family, clock, asynchronous, data in (
        ("dfxtp",   "CLK",    "",              "D"),
        ("dfxbp",   "CLK",    "",              "D"),
        ("dfrtp",   "CLK",    "RESET_B",       "D"),
        ("dfrbp",   "CLK",    "RESET_B",       "D"),
        ("dfrtn",   "CLK_N",  "RESET_B",       "D"),
        ("dfstp",   "CLK",    "SET_B",         "D"),
        ("dfsbp",   "CLK",    "SET_B",         "D"),
        ("dfbbp",   "CLK",    "RESET_B SET_B", "D"),
        ("dfbbn",   "CLK_N",  "RESET_B SET_B", "D"),
        ("edfxtp",  "CLK",    "",              "D DE"),
        ("edfxbp",  "CLK",    "",              "D DE"),
        ("sdfxtp",  "CLK",    "",              "D SCD SCE"),
        ("sdfxbp",  "CLK",    "",              "D SCD SCE"),
        ("sdfrtp",  "CLK",    "RESET_B",       "D SCD SCE"),
        ("sdfrbp",  "CLK",    "RESET_B",       "D SCD SCE"),
        ("sdfrtn",  "CLK_N",  "RESET_B",       "D SCD SCE"),
        ("sdfstp",  "CLK",    "SET_B",         "D SCD SCE"),
        ("sdfsbp",  "CLK",    "SET_B",         "D SCD SCE"),
        ("sdfbbp",  "CLK",    "RESET_B SET_B", "D SCD SCE"),
        ("sdfbbn",  "CLK_N",  "RESET_B SET_B", "D SCD SCE"),
        ("sedfxtp", "CLK",    "",              "D DE SCD SCE"),
        ("sedfxbp", "CLK",    "",              "D DE SCD SCE"),
        ("dlxtp",   "GATE",   "",              "D"),
        ("dlxtn",   "GATE_N", "",              "D"),
        ("dlxbp",   "GATE",   "",              "D"),
        ("dlxbn",   "GATE_N", "",              "D"),
        ("dlrtp",   "GATE",   "RESET_B",       "D"),
        ("dlrtn",   "GATE_N", "RESET_B",       "D"),
        ("dlrbp",   "GATE",   "RESET_B",       "D"),
        ("dlrbn",   "GATE_N", "RESET_B",       "D"),
        ("dlclkp",  "CLK",    "",              "GATE"),
        ("sdlclkp", "CLK",    "",              "GATE SCE")):
    kind = GATE if family.endswith("clkp") else LATCH if family.startswith("dl") else FLOP
    STORAGE[family] = (kind, clock, set(asynchronous.split()), set(data.split()))
STORAGE_OUTPUTS = {"Q", "Q_N", "GCLK"}

LOGIC = set("""
a2111o a2111oi a211o a211oi a21bo a21boi a21o a21oi a221o a221oi a222oi
a22o a22oi a2bb2o a2bb2oi a311o a311oi a31o a31oi a32o a32oi a41o a41oi
and2 and2b and3 and3b and4 and4b and4bb
buf bufbuf bufinv clkbuf clkdlybuf4s15 clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50
clkinv clkinvlp conb dlygate4sd1 dlygate4sd2 dlygate4sd3
dlymetal6s2s dlymetal6s4s dlymetal6s6s ebufn einvn einvp
fa fah fahcin fahcon ha inv maj3 mux2 mux2i mux4
nand2 nand2b nand3 nand3b nand4 nand4b nand4bb
nor2 nor2b nor3 nor3b nor4 nor4b nor4bb
o2111a o2111ai o211a o211ai o21a o21ai o21ba o21bai o221a o221ai o22a o22ai
o2bb2a o2bb2ai o311a o311ai o31a o31ai o32a o32ai o41a o41ai
or2 or2b or3 or3b or4 or4b or4bb xnor2 xnor3 xor2 xor3
""".split())
LOGIC_OUTPUTS = {"X", "Y", "Z", "COUT", "COUT_N", "SUM", "HI", "LO"}

# Diodes, taps, fill and decaps carry no signal
PASSIVE = {"diode", "decap", "fill", "tap", "tapvgnd", "tapvgnd2", "tapvpwrvgnd"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}

# Cells that the clock trace passes, and the pins it follows through them.
# The scan clock mux passes either root, so both data pins are followed.
CLOCK_PASS = {family: ("A",) for family in
              ("buf", "bufbuf", "bufinv", "clkbuf", "inv", "clkinv", "clkinvlp",
               "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
               "dlygate4sd1", "dlygate4sd2", "dlygate4sd3",
               "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s")}
CLOCK_PASS.update({"dlclkp": ("CLK",), "sdlclkp": ("CLK",), "mux2": ("A0", "A1"), "mux2i": ("A0", "A1")})
ASSIGN = "assign"

FAMILY = re.compile(PREFIX + r"(\w+?)_(\d+)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


class Netlist:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.net_id = {}
        self.net_names = []
        self.cells = []          # (name, cell, family, pins) with pins {pin: [net ids]}
        self.modules = 0
        self.parse()

    def net(self, key):
        number = self.net_id.get(key)
        if number is None:
            number = self.net_id[key] = len(self.net_names)
            self.net_names.append(key)
        return number

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 4):self.position + 4])
            raise CheckError(f"unparsed text near '{context}', expected '{expected}'")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"expected a number, found '{token}'")
        return int(token)

    # Bits of an expression, most significant first
    def bits(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.bits())
                if self.take() == "}":
                    return bits
        match = CONSTANT.match(token)
        if match:
            width, base, digits = match.groups()
            digits = digits.replace("_", "")
            if base in "hH":
                value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else "xxxx"
                                for digit in digits)
            elif base in "oO":
                value = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else "xxx"
                                for digit in digits)
            elif base in "dD":
                value = format(int(digits), "b")
            else:
                value = digits.lower()
            width = int(width) if width else len(value)
            value = value.rjust(width, "0")[-width:]
            return [self.net(f"<{bit}>") for bit in value]
        if token.isdigit():
            return [self.net(f"<{bit}>") for bit in format(int(token), "032b")]
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            raise CheckError(f"unparsed net expression '{token}'")
        base = token + " " if token[0] == "\\" else token
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [self.net(f"{base}[{index}]") for index in self.span(high, low)]
        if token in self.ranges:
            high, low = self.ranges[token]
            return [self.net(f"{base}[{index}]") for index in self.span(high, low)]
        return [self.net(token)]

    @staticmethod
    def span(high, low):
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.add(name)
            if self.take() == ";":
                return

    def instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if pin in SUPPLY_PINS:
                del pins[pin]
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        match = FAMILY.match(cell)
        family = match.group(1) if match else cell
        self.cells.append((name.lstrip("\\"), cell, family, pins))

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                self.modules += 1
                self.take()
                if self.peek() == "(":
                    while self.take() != ";":
                        pass
                else:
                    self.take(";")
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.cells.append((ASSIGN, ASSIGN, ASSIGN, {"A": [source], "X": [target]}))
            elif token in MACROS or token.startswith(PREFIX):
                self.instance(token)
            else:
                raise CheckError(f"unparsed statement starting '{token} {self.peek()}'")
        if self.modules != 1:
            raise CheckError(f"expected one flat module, found {self.modules}")

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            return [self.net_id.get(f"{port}[{index}]") for index in self.span(high, low)]
        return [self.net_id.get(port)]

    def display(self, net):
        return self.net_names[net].lstrip("\\").replace(" [", "[")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        count = len(netlist.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.kinds = []
        self.names = []
        unknown = {}

        for index, (name, cell, family, pins) in enumerate(netlist.cells):
            self.names.append(name)
            if family == ASSIGN or family in LOGIC:
                outputs = LOGIC_OUTPUTS
                self.kinds.append(("logic", family))
            elif family in STORAGE:
                kind, clock, asynchronous, data = STORAGE[family]
                extra = set(pins) - {clock} - asynchronous - data - STORAGE_OUTPUTS
                if extra:
                    raise CheckError(f"{name} ({cell}) has unknown pins {', '.join(sorted(extra))}")
                outputs = STORAGE_OUTPUTS
                self.kinds.append((kind, family))
            elif cell in MACROS:
                outputs = MACRO_OUTPUTS
                self.kinds.append(("macro", cell))
            elif family in PASSIVE:
                outputs = set()
                self.kinds.append(("passive", family))
            else:
                unknown[cell] = unknown.get(cell, 0) + 1
                self.kinds.append((None, cell))
                continue
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        if self.driver[net] is not None:
                            raise CheckError(f"net {netlist.display(net)} has two drivers")
                        self.driver[net] = (index, pin)
                else:
                    for net in nets:
                        self.loads[net].append((index, pin))
        if unknown:
            listed = ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items()))
            raise CheckError(f"unknown cell types {listed}")

        self.ports = set()
        for port in netlist.inputs:
            for net in netlist.port_bits(port):
                if net is not None:
                    if self.driver[net] is not None:
                        raise CheckError(f"input port {netlist.display(net)} is driven inside")
                    self.ports.add(net)

    def outputs(self, index):
        kind = self.kinds[index][0]
        pins = self.netlist.cells[index][3]
        names = LOGIC_OUTPUTS if kind == "logic" else STORAGE_OUTPUTS if kind in (FLOP, LATCH, GATE) \
            else MACRO_OUTPUTS if kind == "macro" else ()
        return [net for pin in names for net in pins.get(pin, ())]

    # Storage cells whose asynchronous pins the port reaches through logic
    def reset_by(self, port):
        seen = {port}
        waiting = [port]
        members = set()
        while waiting:
            net = waiting.pop()
            for index, pin in self.loads[net]:
                kind, family = self.kinds[index]
                if kind == "logic":
                    for output in self.outputs(index):
                        if output not in seen:
                            seen.add(output)
                            waiting.append(output)
                elif kind in (FLOP, LATCH, GATE) and pin in STORAGE[family][2]:
                    members.add(index)
        return members

    # Clock ports behind a clock pin, through the cells in CLOCK_PASS only
    def clock_roots(self, net, memo, trail=()):
        if net in memo:
            return memo[net]
        if net in trail:
            raise CheckError(f"clock loop through {self.netlist.display(net)}")
        if net in self.ports:
            roots = {self.netlist.display(net)}
        elif self.driver[net] is None:
            raise CheckError(f"clock net {self.netlist.display(net)} has no driver")
        else:
            index, _ = self.driver[net]
            family = self.kinds[index][1]
            if family not in CLOCK_PASS and family != ASSIGN:
                raise CheckError(f"clock net {self.netlist.display(net)} comes from "
                                 f"{self.names[index]} ({self.netlist.cells[index][1]}), "
                                 "which the clock trace does not pass")
            pins = self.netlist.cells[index][3]
            roots = set()
            for pin in CLOCK_PASS.get(family, ("A",)):
                for source in pins.get(pin, ()):
                    roots |= self.clock_roots(source, memo, trail + (net,))
        memo[net] = roots
        return roots

    # A latch whose output reaches scan inputs and scan_out only is a lockup
    # latch between two chain segments, and its D pin belongs to the chain.
    def is_lockup(self, index):
        seen = set(self.outputs(index))
        waiting = list(seen)
        sinks = 0
        while waiting:
            net = waiting.pop()
            if self.netlist.net_names[net].startswith(SCAN_OUT + "["):
                sinks += 1
            for load, pin in self.loads[net]:
                kind, family = self.kinds[load]
                if kind == "logic":
                    for output in self.outputs(load):
                        if output not in seen:
                            seen.add(output)
                            waiting.append(output)
                elif kind in (FLOP, LATCH, GATE) and pin == "SCD":
                    sinks += 1
                elif kind != "passive":
                    return False
        return sinks > 0


# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

def check_lane(design, lane, clock_memo):
    netlist = design.netlist
    port = netlist.net_id.get(f"rx_rst{lane}_n")
    reset_members = design.reset_by(port)
    core_members = set()
    for index in reset_members:
        family = design.kinds[index][1]
        clock_pin = STORAGE[family][1]
        clock_nets = netlist.cells[index][3].get(clock_pin, [])
        if len(clock_nets) != 1:
            raise CheckError(f"{design.names[index]} has no clock net")
        if CORE_CLOCK in design.clock_roots(clock_nets[0], clock_memo):
            core_members.add(index)
    if not core_members:
        raise CheckError(f"lane {lane}: no core_clk register is reset by rx_rst{lane}_n, "
                         "so the lane's reset catcher was not found")

    # Forward through logic from every output of the core members
    origin = {}
    waiting = []
    for index in core_members:
        for net in design.outputs(index):
            origin[net] = (index, 0)
            waiting.append(net)
    violations = {}
    lockups = {}
    while waiting:
        net = waiting.pop()
        source, depth = origin[net]
        for load, pin in design.loads[net]:
            kind, family = design.kinds[load]
            if kind == "logic":
                for output in design.outputs(load):
                    if output not in origin:
                        origin[output] = (source, depth + 1)
                        waiting.append(output)
                continue
            if kind == "macro":
                violations.setdefault(load, (pin, source, depth))
                continue
            if kind == "passive":
                continue
            _, clock, asynchronous, _ = STORAGE[family]
            # Scan inputs shift only in test mode, with every reset pin held
            # inactive, so chains between the lanes are left out.
            if pin == clock or pin in asynchronous or pin == "SCD":
                continue
            if load in reset_members:
                continue

            # The lane_up synchronizer takes the catcher on purpose
            if SYNCHRONIZER in design.names[load]:
                continue
            if kind == LATCH and pin == "D":
                if load not in lockups:
                    lockups[load] = design.is_lockup(load)
                if lockups[load]:
                    continue
            violations.setdefault(load, (pin, source, depth))
    return reset_members, core_members, violations


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def register_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def finish(result, verdict, lines):
    result.parent.mkdir(parents=True, exist_ok=True)
    result.write_text("\n".join([f"lane-resets: {verdict}"] + lines) + "\n")
    print(f"lane-resets: {verdict}")
    for line in lines:
        print(line)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lane_resets.py NETLIST RESULT")
    path, result = Path(sys.argv[1]), Path(sys.argv[2])
    started = time.monotonic()
    if not path.is_file():
        finish(result, f"FAIL netlist {path} missing", [])
        sys.exit(1)

    try:
        netlist = Netlist(path.read_text())
        for port in [CORE_CLOCK] + [f"rx_rst{lane}_n" for lane in LANES]:
            if port not in netlist.inputs or port in netlist.ranges or port not in netlist.net_id:
                raise CheckError(f"input port {port} missing or unused")
        design = Design(netlist)

        lines = []
        failing = set()
        clock_memo = {}
        for lane in LANES:
            reset_members, core_members, violations = check_lane(design, lane, clock_memo)
            failing |= violations.keys()
            lines.append(f"lane {lane}: {len(reset_members)} registers reset by rx_rst{lane}_n, "
                         f"{len(core_members)} of them on core_clk, violations {len(violations)}")

            # One line for each register, with its first bit, lanes last
            groups = {}
            for load in sorted(violations, key=lambda load: design.names[load]):
                groups.setdefault(register_of(design.names[load]), []).append(load)
            order = sorted(groups, key=lambda register: (register.startswith("gen_lane["), register))
            for register in order[:20]:
                loads = groups[register]
                pin, source, depth = violations[loads[0]]
                lines.append(f"  {register} ({counted(len(loads), 'bit')}): {design.names[loads[0]]}/{pin} "
                             f"<- {depth} cells <- {design.names[source]}")
            if len(groups) > 20:
                lines.append(f"  and {len(groups) - 20} more registers")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        finish(result, f"FAIL {error}", [])
        sys.exit(1)

    print(f"{len(netlist.cells)} cells in {time.monotonic() - started:.0f} s")
    if failing:
        finish(result, f"FAIL core registers on a lane reset feed {counted(len(failing), 'register')} "
                       "or SRAM pins outside it", lines)
        sys.exit(1)
    finish(result, "PASS no register outside a lane reset takes data from core registers "
                   "that the lane resets asynchronously", lines)


if __name__ == "__main__":
    main()
