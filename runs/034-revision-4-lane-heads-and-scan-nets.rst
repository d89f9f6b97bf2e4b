.. ---------------------------------------------------------------------------
.. 034-revision-4-lane-heads-and-scan-nets.rst  Run 034
.. ---------------------------------------------------------------------------

==================================================================
Run 034: revision 4, lane heads beside the deskew, scan nets' slew
==================================================================

Run 034 is the layout of revision 4 (specification, section 11) built from
synthesis, with four changes to the layout flow, and a whole sign-off run
on it (``make signoff SIGNOFF_FLAGS=--record`` at commit a5a4e92; the
layout's inputs are those of commit d711a75, and a5a4e92 changes only the
pending list).

1 Changes
=========

Step rule (RTL, commits 6c0bd91 and 88a8a07). A line no longer waits for
the other line to reach its focal point, and of two lines on one marker
only the line more than seven focal points behind moves a focal point
after conflicts. With LINES = 1 the absent line's step signals are driven.
The bench's cases Q2 and Q3 (one consumer pausing periodically) went from
8.856 and 8.921 to 8.027 and 8.246 cycles on the line not held back, M1
from 8.504 to 8.000, and the bench's figure from 8.504 to 8.396.

Lane heads (flow/regions.tcl, commit 5fbc90c). Each lane's head registers
and the three cells in front of them, short of the buffer's read
multiplexer, join the write fence beside the deskew. The deskew's
one-cycle release had run from one lane's band to the deskew and back to
another lane's band.

Top-level cells of the release (flow/regions.tcl, commit 4d40156).
Synthesis leaves part of the deskew's release logic at the top level.
Global placement put those cells over the banks beside the write fence,
and legalization carried them into channels A and C, 500 um away. They
now join the write fence (168 cells).

Scan-enable tree (flow/fanout_tree.tcl, commit 5fbc90c). The node levels
are held to 250 um, with repeaters on longer ways; they had been grouped
without a span, and their nets crossed the die.

Scan and test nets in the edit stage (flow/scan_slew.tcl, tools/edits.tcl,
commits cf3ff24 and d711a75). The flow's case analysis holds scan_en,
test_mode and the scan inputs constant, so no repair saw their slew. The
edit stage lifts it for one round of repair_design, routes that round and
sets it again.

2 Builds
========

Each change was judged at the global route, on the flow's estimate of the
routed wires, before the next build. The figures are the flow's own.

=============================== ================= ================= =================
Figure                          Revision 4, flow  Lane heads with   Lane heads with
                                of run 033 (A)    read pointers     the release
                                                  (B)               cells (run 034)
=============================== ================= ================= =================
Global route, total congestion  48,500            41,698            27,996
Worst setup estimate at the     -1.08 ns          -1.92 ns          -0.15 ns
global route                    (TNS -62.9)       (TNS -38.6)       (one end)
ECO, setup at ss                -0.925 ns         --                +0.131 ns
Edit stage, setup / hold        -0.902 / +0.032   --                +0.129 / +0.134
=============================== ================= ================= =================

Build A is the new RTL on run 033's flow: its worst paths ran from lane 2's
lane_up synchronizer through the deskew into lane 1's heads. In build B the
read pointers stood beside the deskew too, and the pointer's way to the
buffer's multiplexer and back cost 1.9 ns. A fourth build, with the heads
but without the release cells (the first netlist of revision 4), reached
-0.536 ns after the ECO: its release still ran through cells in channels A
and C. Run 034's detailed route closed after one further call of the
route stage's own hook.

The edit stage's first version repaired the scan nets with a slew margin
of 20%. It also buffered the register port's outputs and left setup at
-0.768 ns on cfg_rdata[16]; a second round left five routing violations.
The stage now runs one round without a margin: with the case analysis
lifted the flow read 2,281 pins over the slew limit before it and 36
after.

3 Whole sign-off run 034
========================

``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF OPEN: 28 groups
passed and electrical was open on the rows of signoff/pending alone. The
groups that passed include slack (setup at ss +0.088 ns, hold +0.114 ns
in both modes at every corner), clocks (clock-pin slew met at tt),
routing, DRC (kit deck, metal fill included), LVS, antennas, IR drop
(0.101%), power (324.6 mW at tt on the workload's activity), equivalence,
the gate-level bench, coverage (99.44% of lines, 98.74% of branches),
mutants (28 of 30, control 19 of 20) and the goals (bench_focal_cycles
8.396 against 8.4). The record's 16 figures were written to
runs/signoff.csv. Electrical is open on:

- slew over 0.75 ns on 31 pins at ss, 6 at tt and 3 at ff, worst 2.478 ns
  at the input of load_slew192583 and 2.27 ns at antbuf192709. Both sit on
  nets of the edit stage's slew repair that its incremental route took
  over 2,445 um for a span of about 300 um at the west end of channel B,
  and over 2,138 um for 170 um beside line 1's table; the other 27 pins
  are at 0.751 to 0.83 ns, most of them scan-enable pins of clock-gate
  copies in bank 7's replay queue and line 1's assembly;
- capacitance on one pin in mode shift at ss, the repair buffer
  load_slew192558 at 483.6 fF against 353.4 fF, which drives the second
  of those nets.

Before the edit stage's scan-net repair, a run of ``signoff run --only
slack,electrical,clocks`` on the same layout read slew over 0.75 ns on
2,128 pins at ss (1,984 of them scan-enable pins, up to 1.26 ns) and 16
at tt, none at ff, and capacitance met in both modes. The repair thus took
the count at ss from 2,128 to 31 and brought the two detoured nets.

The own checks pass but for the clock trees: core_clk at ss 3.585 to
4.243 ns against 4.0 ns, skew 0.658 ns against 0.6 ns; tt (skew 0.405 ns)
and ff (0.292 ns) pass. The flow gate passes (setup at ss +0.055 ns on
the flow's own final timing). The synthesized netlist has 91,573 cells.
The hand-off views read back and refuse their damaged copies
(runs/034-handoff-readback.txt), the Gray buses meet their limits at ss
and ff (runs/034-gray-skew.txt), and the lane-offset run is bit-exact on
the RTL and on the final netlist (runs/034-lane-offset.txt).

4 Against runs 028 and 033
==========================

The figures of the three whole sign-off runs are listed in the following
table.

===================================== ============= ============= =============
Figure                                Run 028       Run 033       Run 034
===================================== ============= ============= =============
Setup at ss                           -0.019 ns,    -0.459 ns,    +0.088 ns
                                      1 end         64 ends
Hold, both modes                      met           met           met
                                                    (+0.125 ns)   (+0.114 ns)
Slew over 0.75 ns at ss / tt / ff     6,321 / 1,845 2,814 / 281   31 / 6 / 3
                                      / 1,180       / 94
Capacitance at ss / tt                17 / 0 pins   29 / 10 pins  0 / 0 pins in
                                                                  mode func, 1
                                                                  in mode shift
                                                                  at ss
Clock-pin slew (150 ps at tt)         met           173.48 ps,    met
                                                    8 pins
core_clk at ss (own check)            3.574 to      3.683 to      3.585 to
                                      4.311 ns,     4.286 ns,     4.243 ns,
                                      skew 0.737 ns skew 0.603 ns skew 0.658 ns
Sustained rate (bench figure)         --            8.504 cycles  8.396 cycles
===================================== ============= ============= =============

Run 034 is better than run 028 on every figure of the table, and better
than run 033 on all but the core_clk skew at ss and the one capacitance
miss in mode shift.

5 Open
======

Three items stay open: slew on 31 pins at ss (6 at tt, 3 at ff),
capacitance on one pin in mode shift, and the core_clk tree at ss. The
worst slew and the capacitance miss are on two nets that the edit stage's
incremental route detoured; a second round of its repair left routing
violations and was dropped, so they need a route of their own or a
repair that places its buffers away from the crowded spots. The rest of
the slew misses are scan-enable pins a few picoseconds over, behind leaf
buffers that the clock-gate copies of the tree stage load with up to 34
pins; the tree stage could give those copies leaf buffers of their own.
The core_clk skew at ss is 0.058 ns over its limit. The sustained rate
stays a known miss of the design, though no bench case misses it
(specification 4.5).
