#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_state.py           Known control outputs after reset, four states
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["fp_valid[0]", "fp_valid[1]", "fp_last[0]", "fp_last[1]", "cfg_ack"] + \
          [f"scan_out[{bit}]" for bit in range(16)]

RESET_CYCLES = 8
CHECK_CYCLES = 48

# The lane clocks start out of phase with core_clk and with one another
RX_START_NS = [1.1, 2.3, 3.7, 4.9]

ROW = re.compile(r"OUTPUT (\S+) SAMPLES (\d+) UNKNOWN (\d+) FIRST (-?\d+)$")


class CheckError(Exception):
    pass


def finish(result, verdict, lines):
    result.parent.mkdir(parents=True, exist_ok=True)
    result.write_text("\n".join([f"reset_state: {verdict}"] + lines) + "\n")
    print(f"reset_state: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def bench(arguments):
    checks = [f'    sample("{name}", {name}, {index});' for index, name in enumerate(OUTPUTS)]
    rx_clocks = "\n".join(
        f"  initial begin\n    #{start};\n    forever #5.0 rx_clk{lane} = ~rx_clk{lane};\n  end\n"
        for lane, start in enumerate(RX_START_NS))
    text = f"""`timescale 1ns/1ps

module tsu_reset_state_tb;

  localparam int OUTPUTS = {len(OUTPUTS)};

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

  string names   [OUTPUTS];
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first   [OUTPUTS];
  bit    sampling;

  tsu dut (.*);

  task automatic sample(string name, logic value, int index);
    names[index] = name;
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first[index] < 0) first[index] = int'($time);
    end
  endtask

  initial begin
    {{rx_clk0, rx_clk1, rx_clk2, rx_clk3, core_clk, scan_clk}} = '0;
    {{lane0_data, lane1_data, lane2_data, lane3_data}} = '0;
    {{lane0_marker, lane1_marker, lane2_marker, lane3_marker}} = '0;
    {{lane0_valid, lane1_valid, lane2_valid, lane3_valid}} = '0;
    fp_ready  = '1;
    {{cfg_req, cfg_write, cfg_addr, cfg_wdata}} = '0;
    {{test_mode, scan_en, scan_in}} = '0;
    {{core_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n}} = '1;
    sampling = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first[index]   = -1;
    end

    // Every reset at once, clocks running
    #1.0;
    {{core_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n}} = '0;
    repeat ({RESET_CYCLES}) @(posedge core_clk);
    @(negedge core_clk);
    {{core_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n}} = '1;

    sampling = 1'b1;
    repeat ({CHECK_CYCLES}) @(posedge core_clk);
    @(negedge core_clk);
    sampling = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s SAMPLES %0d UNKNOWN %0d FIRST %0d",
               names[index], samples[index], unknown[index], first[index]);
    end
    $display("RESET STATE END");
    $finish;
  end

  initial begin
    #4.7615;
    forever #4.7615 core_clk = ~core_clk;
  end

{rx_clocks}
  // Outputs are looked at on both core_clk edges once the resets are released
  always @(posedge core_clk or negedge core_clk) begin
    if (sampling) begin
      #0.5;
{chr(10).join(checks)}
    end
  end

endmodule
"""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "tsu_reset_state_tb.sv").write_text(text)
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def read_run(label, log, status):
    if not log.is_file():
        raise CheckError(f"{label}: missing {log}")
    code = status.read_text().strip() if status.is_file() else "missing"
    rows = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = ROW.match(line)
        if match:
            rows[match[1]] = tuple(int(value) for value in match.groups()[1:])
        elif line == "RESET STATE END":
            ended = True
        elif line.startswith("OUTPUT ") or line.startswith("RESET STATE"):
            raise CheckError(f"{label}: unparsed line in {log}: {line}")
    if not ended or code != "0":
        raise CheckError(f"{label}: the simulation did not finish (exit {code}), see {log}")
    missing = [name for name in OUTPUTS if name not in rows]
    if missing:
        raise CheckError(f"{label}: no result for {', '.join(missing)}")
    return rows


def judge(arguments):
    result = Path(arguments.result)
    runs = []
    for entry in arguments.run:
        label, log, status = entry.split(":", 2)
        runs.append((label, read_run(label, Path(log), Path(status))))

    lines = ["", f"Outputs sampled on both core_clk edges for {CHECK_CYCLES} cycles after "
                 f"{RESET_CYCLES} cycles of reset, all resets together.", ""]
    header = f"{'output':<14}" + "".join(f" {label:>16}" for label, _ in runs)
    lines.append(header)
    failed = {label: [] for label, _ in runs}
    for name in OUTPUTS:
        cells = []
        for label, rows in runs:
            count, unknown, first = rows[name]
            if count == 0:
                failed[label].append(name)
                cells.append("not sampled")
            elif unknown:
                failed[label].append(name)
                cells.append(f"X from {first} ns")
            else:
                cells.append(f"known ({count})")
        lines.append(f"{name:<14}" + "".join(f" {cell:>16}" for cell in cells))
    lines.append("")
    for label, source in (entry.split("=", 1) for entry in arguments.source or []):
        lines.append(f"{label}: {source}")

    misses = []
    for label, names in failed.items():
        if names:
            more = f" and {len(names) - 3} more" if len(names) > 3 else ""
            misses.append(f"{label}: {', '.join(names[:3])}{more}")
    if misses:
        return finish(result, f"FAIL unknown after reset on {'; '.join(misses)}", lines)
    labels = ", ".join(label for label, _ in runs)
    return finish(result, f"PASS {len(OUTPUTS)} control outputs known on {labels}", lines)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("bench", help="write the testbench")
    writing.add_argument("--out", required=True)
    writing.add_argument("--result", required=True)
    verdict = commands.add_parser("judge", help="read the simulation logs")
    verdict.add_argument("--run", action="append", required=True, help="LABEL:LOG:STATUS")
    verdict.add_argument("--source", action="append", help="LABEL=what was simulated")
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
