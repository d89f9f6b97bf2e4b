#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py            Scan chain shift simulation on the layout netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16

# Shifted into every chain, first bit first: a walking one, alternating
# bits, a walking zero and pairs, so that a chain one flop too long or too
# short, stuck or inverted shows a mismatch.
PATTERN = "00000000" "10000000" "01010101" "01010101" "11111111" "01111111" "00110011"

PERIOD_NS = 40

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

PASSING = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__(sdf|sedf)\w*_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM", "dout0", "dout1"}


class CheckError(Exception):
    pass


def finish(result, verdict, lines):
    result.parent.mkdir(parents=True, exist_ok=True)
    text = [f"scan_shift: {verdict}"] + lines
    result.write_text("\n".join(text) + "\n")
    print(f"scan_shift: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = path.read_text()
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        if not pins:
            continue
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    ports = {}
    for port, net in ALIAS.findall(text):
        ports.setdefault(net, []).append(port)
        ports.setdefault(port, []).append(port)
    if not cells:
        raise CheckError(f"no cell instances read from {path}")
    return cells, loads, ports


def next_elements(net, cells, loads, ports):
    """Chain elements that net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in ports.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if SCAN_FLOP.search(cell) and pin == "SCD":
                found.append(("flop", name, inversions))
            elif LOCKUP.search(cell) and pin == "D":
                found.append(("latch", name, inversions))
            elif PASSING.search(cell) and pin == "A" and pins.get("X"):
                pending.append((pins["X"], inversions))
            elif INVERTING.search(cell) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"], inversions + 1))
    return found


def trace_chain(index, cells, loads, ports):
    net = f"scan_in[{index}]"
    flops = []
    latches = 0
    inversions = 0
    visited = set()
    while True:
        found = next_elements(net, cells, loads, ports)
        if len(found) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(item[1] for item in found[:4]) or "nothing"
            raise CheckError(f"chain {index}: after {where} the chain reaches {names}")
        kind, name, steps = found[0]
        inversions += steps
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends on {name}")
            return flops, latches, inversions % 2
        if name in visited:
            raise CheckError(f"chain {index} loops at {name}")
        visited.add(name)
        if kind == "latch":
            latches += 1
        else:
            flops.append(name)
        net = cells[name][1].get("Q", "")
        if not net:
            raise CheckError(f"chain {index}: {name} drives nothing")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(path, chains):
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inverted = "".join(str(invert) for _, _, invert in reversed(chains))
    longest = max(len(flops) for flops, _, _ in chains)
    bits = "".join(reversed(PATTERN))
    quarter = PERIOD_NS // 4
    bench = f"""`timescale 1ns/1ps

module tsu_scan_shift_tb;

  localparam int CHAINS  = {CHAINS};
  localparam int BITS    = {len(PATTERN)};
  localparam int CYCLES  = {longest + len(PATTERN)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {CHAINS}'b{inverted};
  localparam logic [BITS-1:0]   PATTERN  = {len(PATTERN)}'b{bits};

  logic         rx_clk0, rx_clk1, rx_clk2, rx_clk3;
  logic [31:0]  lane0_data, lane1_data, lane2_data, lane3_data;
  logic         lane0_marker, lane1_marker, lane2_marker, lane3_marker;
  logic         lane0_valid, lane1_valid, lane2_valid, lane3_valid;
  wire  [1:0]   fp_valid;
  wire  [1:0]   fp_last;
  wire  [511:0] fp_data;
  logic [1:0]   fp_ready;
  logic         core_clk, core_rst_n;
  logic         rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n;
  logic         cfg_req, cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_clk, scan_en, test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];

  tsu dut (.*);

  initial begin
    {{rx_clk0, rx_clk1, rx_clk2, rx_clk3, core_clk}} = '0;
    {{lane0_data, lane1_data, lane2_data, lane3_data}} = '0;
    {{lane0_marker, lane1_marker, lane2_marker, lane3_marker}} = '0;
    {{lane0_valid, lane1_valid, lane2_valid, lane3_valid}} = '0;
    fp_ready  = '0;
    {{cfg_req, cfg_write, cfg_addr, cfg_wdata}} = '0;
    {{core_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n}} = '1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_clk  = 1'b0;
    scan_in   = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    #{PERIOD_NS};

    // Drive, rising edge, falling edge, then compare
    for (int shifted = 0; shifted < CYCLES; shifted++) begin
      scan_in = shifted < BITS ? {{CHAINS{{PATTERN[shifted]}}}} : '0;
      #{quarter} scan_clk = 1'b1;
      #{2 * quarter} scan_clk = 1'b0;
      #{quarter // 2};
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = shifted + 1 - LENGTH[chain];
        if (index >= 0 && index < BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (PATTERN[index] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = shifted + 1;
          end
        end
      end
      #{quarter - quarter // 2};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d LENGTH %0d CHECKED %0d MISMATCHES %0d FIRST %0d",
               chain, LENGTH[chain], checked[chain], mismatches[chain], first_miss[chain]);
    end
    $display("SCAN SHIFT END");
    $finish;
  end

endmodule
"""
    path.write_text(bench)


def bench(arguments):
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    cells, loads, ports = read_netlist(netlist)

    chains = [trace_chain(index, cells, loads, ports) for index in range(CHAINS)]

    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.search(cell)}
    chained = [name for flops, _, _ in chains for name in flops]
    if len(chained) != len(set(chained)):
        raise CheckError("a flop lies on two chains")
    missing = scan_flops - set(chained)
    if missing:
        raise CheckError(f"{len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'inverted':>9}  first  last\n")
        for index, (flops, latches, invert) in enumerate(chains):
            first, last = (name.lstrip("\\") for name in (flops[0], flops[-1]))
            table.write(f"{index:<6} {len(flops):>6} {latches:>8} {invert:>9}  {first}  {last}\n")
    write_bench(out / "tsu_scan_shift_tb.sv", chains)
    print(f"scan_shift: traced {CHAINS} chains, {len(chained)} flops, "
          f"{min(len(c[0]) for c in chains)} to {max(len(c[0]) for c in chains)} a chain")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(arguments):
    result = Path(arguments.result)
    log = Path(arguments.log)
    table = Path(arguments.chains)
    for path in (log, table):
        if not path.is_file():
            return finish(result, "FAIL", [f"missing {path}"])

    chains = {}
    for line in table.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit():
            return finish(result, "FAIL", [f"unparsed chain table line: {line}"])
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]), int(fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        return finish(result, "FAIL", [f"chain table lists {len(chains)} chains"])

    status = Path(arguments.status).read_text().strip() if arguments.status else "0"
    rows = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) MISMATCHES (\d+) FIRST (-?\d+)$",
                         line.strip())
        if match:
            rows[int(match[1])] = tuple(int(value) for value in match.groups()[1:])
        elif line.strip() == "SCAN SHIFT END":
            ended = True
        elif line.startswith("CHAIN") or line.startswith("SCAN SHIFT"):
            return finish(result, "FAIL", [f"unparsed line in {log}: {line}"])
    if not ended or status != "0":
        return finish(result, "FAIL", [f"the simulation did not finish (exit {status}), see {log}"])

    lines = ["", f"{'chain':<6} {'flops':>6} {'lockups':>8} {'checked':>8} {'mismatches':>11}"
             f" {'first':>6}  verdict"]
    failed = 0
    for index in range(CHAINS):
        length, latches, _ = chains[index]
        if index not in rows:
            return finish(result, "FAIL", [f"no result for chain {index} in {log}"])
        simulated, checked, mismatches, first = rows[index]
        ok = simulated == length and checked == len(PATTERN) and mismatches == 0
        failed += not ok
        lines.append(f"{index:<6} {length:>6} {latches:>8} {checked:>8} {mismatches:>11}"
                     f" {first if first >= 0 else '-':>6}  {'ok' if ok else 'FAIL'}")
    if arguments.source:
        lines += ["", f"Netlist: {arguments.source}"]
    lengths = [chains[index][0] for index in range(CHAINS)]
    summary = (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{len(PATTERN)}-bit pattern")
    if failed:
        return finish(result, f"FAIL {failed} of {summary}", lines)
    return finish(result, f"PASS {summary}", lines)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("bench", help="trace the chains and write the testbench")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--result", required=True)
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--source", help="what was simulated")
    verdict.add_argument("--result", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "bench":
            return bench(arguments)
        return judge(arguments)
    except (CheckError, OSError, ValueError) as error:
        return finish(Path(arguments.result), "FAIL", [str(error)])


if __name__ == "__main__":
    sys.exit(main())
