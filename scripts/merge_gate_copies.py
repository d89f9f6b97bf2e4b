#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gate_copies.py     Fold clock-gate copies back into their gate
# ----------------------------------------------------------------------------
"""Fold the clock-gate copies of the layout back into their original gate.

The clock tree copies each clock gate once for every group of its flops
(instance <gate>_copy<N>, output net <gate>_copy<N>_net). Each copy is
checked to be a true copy: a clock gate of the same function, whose clock,
enable and scan enable each come from the same driver as the original's,
through buffers and pairs of inverters only. Where the repair has rebuilt
an enable's logic, the two enables must instead be the same function of
the nets at the edge of their cones (ten levels, sixteen nets at most),
which is evaluated for every input pattern. The edge is taken first at
the nets that both cones share. Its loads then move to
the original's output and the copy is removed. Anything else stops the
script with an error, so a netlist that it passes holds no other change.
"""

import argparse
import re
import sys

GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(?:clk)?(?:buf|dlybuf4s\d+|dlygate4sd\d+)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(?:clk)?inv_\d+$")
COPY_NAME = re.compile(r"^(?P<gate>.+)_copy\d+$")
INSTANCE = re.compile(r"^\s*(?P<cell>\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<body>.*?)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Refused(Exception):
    pass


def read_functions(liberty):
    """Output functions of the combinational cells, by cell and pin."""
    functions = {}
    text = open(liberty).read()
    cells = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text))
    for index, cell in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*?)'
                               r'function\s*:\s*"([^"]+)"', body):
            functions.setdefault(cell[1], {})[pin[1]] = pin[3]
    return functions


class Cones:
    """Functions of nets over the nets at the edge of a bounded cone."""

    def __init__(self, instances, functions, depth=10, leaves=16):
        self.functions = functions
        self.depth = depth
        self.limit = leaves
        self.driver = {}
        for name, (cell, pins, _, _) in instances.items():
            for pin, function in functions.get(cell, {}).items():
                if pin in pins:
                    self.driver[pins[pin]] = (cell, pin, pins)

    def leaves(self, net, depth, found, stop=frozenset()):
        if depth == 0 or net not in self.driver or net in stop:
            found.add(net)
            return
        cell, pin, pins = self.driver[net]
        for name in re.findall(r"[A-Za-z_]\w*", self.functions[cell][pin]):
            self.leaves(pins[name], depth - 1, found, stop)

    def nodes(self, net, depth, found):
        found.add(net)
        if depth == 0 or net not in self.driver:
            return
        cell, pin, pins = self.driver[net]
        for name in re.findall(r"[A-Za-z_]\w*", self.functions[cell][pin]):
            self.nodes(pins[name], depth - 1, found)

    def value(self, net, depth, patterns, memo):
        if net in patterns:
            return patterns[net]
        key = (net, depth)
        if key not in memo:
            cell, pin, pins = self.driver[net]
            expression = self.functions[cell][pin]
            expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"_v[{name[0]!r}]", expression)
            expression = expression.replace("!", "~").replace("+", "|")
            inputs = {name: self.value(pins[name], depth - 1, patterns, memo)
                      for name in re.findall(r"[A-Za-z_]\w*", self.functions[cell][pin])}
            memo[key] = eval(expression, {}, {"_v": inputs})
        return memo[key]

    def equal(self, first, second):
        """True only when both nets are the same function of shared edge nets.

        The cones are cut first at the nets that both of them hold, since a
        repair that rebuilds or clones part of an enable leaves the rest
        shared. Where that cut is too wide, the cones are cut at their full
        depth instead.
        """
        first_nodes = set()
        second_nodes = set()
        self.nodes(first, self.depth, first_nodes)
        self.nodes(second, self.depth, second_nodes)
        shared = frozenset((first_nodes & second_nodes) - {first, second})
        edge = set()
        self.leaves(first, self.depth, edge, shared)
        self.leaves(second, self.depth, edge, shared)
        if len(edge) > self.limit:
            edge = set()
            self.leaves(first, self.depth, edge)
            self.leaves(second, self.depth, edge)
        if len(edge) > self.limit:
            return False
        edge = sorted(edge)
        mask = (1 << (1 << len(edge))) - 1
        patterns = {}
        for index, net in enumerate(edge):
            bits = 0
            for pattern in range(1 << len(edge)):
                if pattern >> index & 1:
                    bits |= 1 << pattern
            patterns[net] = bits
        memo = {}
        return (self.value(first, self.depth, patterns, memo) & mask) == \
               (self.value(second, self.depth, patterns, memo) & mask)


def statements(text):
    """Split the module body into statements, each with its end offsets."""
    start = 0
    for match in re.finditer(r";", text):
        yield start, match.end(), text[start:match.end()]
        start = match.end()
    yield start, len(text), text[start:]


def read_instances(text):
    instances = {}
    drivers = {}
    for begin, end, statement in statements(text):
        found = INSTANCE.match(statement)
        if not found or found["cell"] in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(found["body"]))
        instances[found["name"]] = (found["cell"], pins, begin, end)
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (found["name"], found["cell"], pins)
    return instances, drivers


def source(net, drivers):
    """Follow buffers and inverters back to the first other driver."""
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return net, inversions
        name, cell, pins = drivers[net]
        if BUFFER_CELL.match(cell):
            net = pins["A"]
        elif INVERTER_CELL.match(cell):
            net = pins["A"]
            inversions += 1
        else:
            return net, inversions
    raise Refused(f"{net} passes more than 64 buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instances, drivers = read_instances(text)
    cones = Cones(instances, read_functions(arguments.liberty))
    rebuilt = 0

    merged = {}
    removed = []
    for name, (cell, pins, begin, end) in instances.items():
        copy = COPY_NAME.match(name.lstrip("\\"))
        if not copy or not GATE_CELL.match(cell):
            continue
        original = "\\" + copy["gate"] if name.startswith("\\") else copy["gate"]
        if original not in instances:
            raise Refused(f"{name}: no gate {original}")
        original_cell, original_pins, _, _ = instances[original]
        if not GATE_CELL.match(original_cell):
            raise Refused(f"{name}: {original} is a {original_cell}")
        for pin in ("CLK", "GATE", "SCE"):
            root, inversions = source(pins[pin], drivers)
            original_root, original_inversions = source(original_pins[pin], drivers)
            if root == original_root and inversions % 2 == original_inversions % 2:
                continue
            if pin != "CLK" and cones.equal(pins[pin], original_pins[pin]):
                rebuilt += 1
                continue
            raise Refused(f"{name}: {pin} from {root} ({inversions} inversions), "
                          f"its gate's from {original_root} ({original_inversions})")
        merged[pins["GCLK"]] = original_pins["GCLK"]
        removed.append((begin, end))

    if not removed:
        raise Refused("no clock-gate copies found")

    # Drop the copies, then move their loads to the original outputs
    pieces = []
    last = 0
    for begin, end in sorted(removed):
        pieces.append(text[last:begin])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    identifier = re.compile(r"\\\S+(?=\s)|[A-Za-z_][\w$]*")
    lines = []
    for line in text.splitlines(keepends=True):
        declared = re.match(r"\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*;", line)
        if declared and declared[1] in merged:
            continue
        lines.append(line)
    text = identifier.sub(lambda word: merged.get(word[0], word[0]), "".join(lines))
    remaining = set(identifier.findall(text)) & set(merged)
    if remaining:
        raise Refused(f"{len(remaining)} copy outputs still named after the merge")

    open(arguments.output, "w").write(text)
    print(f"merge_gate_copies: {len(removed)} copies folded into "
          f"{len(set(merged.values()))} gates, {rebuilt} enables proved equal "
          f"over their cones")


if __name__ == "__main__":
    try:
        main()
    except Refused as refusal:
        print(f"merge_gate_copies: {refusal}", file=sys.stderr)
        sys.exit(1)
