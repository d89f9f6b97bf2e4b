.. ---------------------------------------------------------------------------
.. 033-two-line-bank-table-and-band-spines.rst  Run 033
.. ---------------------------------------------------------------------------

=====================================================================
Run 033: the bank table against two lines, spines in their channels
=====================================================================

Run 033 is the layout of revision 3 with a new bank offset table and four
changes to the layout flow, built from synthesis, with a whole sign-off
run on it (``make signoff SIGNOFF_FLAGS=--record`` at commit 55c71d6; the
layout's inputs are those of commit dc2975b, and 55c71d6 changes only the
specification).

1 Changes
=========

Bank offset table (RTL constant, commit f369c2b). The table h was chosen
against one line's reads. Two lines on one marker whose reads are not all
shared ask one bank for the sum of their loads, which can exceed the eight
grants of a focal point for as long as a low SLOPE keeps the pattern.
scripts/bank_offsets.py now chooses h against such pairs (specification
4.5). The summed squared excess over the grants falls from 69,240 to
37,463 over 117,923 patterns; one line's worst load rises from 7 to 8
reads to one bank in a focal point and from 2 to 3 in a group. At the new
table every bench run passes; the workload's cases M1 and M2 take 8.504
and 8.000 cycles (8.935 and 8.683 before), the new cases R (a fixed draw
of 48 acquisitions of the same class) none over 8.4 (3 of 48 before), and
``make rate-sweep`` 41 of 1,200 over 8.4, worst 9.547 (80, worst 9.741,
before). The rate miss stays.

Scan-enable tree (flow/fanout_tree.tcl, commits 4e34337 and d7cb475). In
run 032 the placed repair's area recovery took 723 of the tree's 1,539
buffers away and the clock tree stage 205 more, because case analysis
holds scan_en in both modes and no path through the tree is timed. The
tree's cells are now marked dont_touch once all their pins are connected.
The first version marked each buffer as it was made and stopped the
placement with ODB-0369 (the next level could not connect the buffer's
input); that build is not counted.

Edit stage in both modes (flow/eco.tcl, tools/edits.tcl, commits 25816d9
and b07e0f3). Mode shift's scenes are added beside mode func's, so that
the edit stage's hold repair sees both modes. On run 032's ECO database
this took shift hold at ff from -0.018 to +0.122 ns and func setup at ss
from +0.006 to -0.031 ns (flow extraction). The ECO's setup margin went
from 0 to 0.12 ns.

Clock spines (flow/cts.tcl, commit dc2975b). Every spine driver of
core_clk stood in channel B. In run 032 a gap-1 spine net took 3,685 um of
wire for four taps within 600 um of it. Now each band's spine drivers, and
the trunk drivers that feed them, stand in that band's channel (A, B or
C).

2 Builds
========

The placement is the same byte for byte at 7 and 8 threads (the two
builds' 3_place.odb have one checksum), and so are the stage stamps up to
the clock tree. Build B was made at 7 threads in a second work tree; its
build folder was then copied into main's, and ``make gds`` at 8 threads
found the inputs of every stage after synthesis unchanged.

=============================== ======================= =======================
Figure                          A: spines in channel B  B: spines in their
                                (8 threads)             bands' channels (run
                                                        033)
=============================== ======================= =======================
Placed setup after repair       +0.30 ns                +0.30 ns (same
                                                        placement)
core_clk at the global route    3.363 to 5.364 ns,      3.507 to 4.755 ns,
(ss, estimated wires)           skew 2.001 ns           skew 1.248 ns
Global route, total congestion  46,301                  48,349
Route                           0 markers after the     0 markers after the
                                third call              router's own call
ECO, setup at ss                -0.557 to -0.358 ns     -0.561 to -0.298 ns
                                (TNS -26.2 ns)          (TNS -5.8 ns)
Edit stage, setup at ss / hold  -0.343 ns / +0.113 ns   -0.288 ns / +0.112 ns
=============================== ======================= =======================

The setup and hold figures of this table are the flow's own timing on its
extraction. Build B became run 033.

3 Trials not taken
==================

Tap delays on the routed wires (flow/clock_rebalance.tcl, which no stage
calls). After the route the taps' outputs arrived between 3.18 and 4.15
ns, so the script steps the clkdlybuf4s delay cells ahead of each tap one
size up or down against the median, routes the changed nets and extracts
again, for up to four rounds. On run 033's ECO database it narrowed the
taps' spread from 0.97 to 0.72 ns, but setup at ss fell from -0.298 to
-0.627 ns. Run before the ECO, on the routed database, it gave the same
spread, and the ECO then ended at -0.585 ns (TNS -17.0 ns) against -0.298
ns (TNS -5.8 ns) without it. The repairs use the skew that the tree has,
so evening out the taps cost setup; the script is kept for the record.

Diodes alone at the global route's antenna repair (``repair_antennas
-diode_only``). The repair put 2,853 diodes where run 033's put 330 and
256 repeaters and load gates, and the ECO's setup at ss before its repair
was -1.961 ns (TNS -146 ns) against -0.561 ns. The build was stopped in
the ECO stage.

4 Whole sign-off run 033
========================

``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF FAIL: 25 groups
passed, among them routing, DRC (kit deck, metal fill included), LVS,
antennas, IR drop, power, equivalence, the gate-level bench, coverage
(99.44% of lines, 98.74% of branches) and mutants (27 of 30, control 19 of
20). It failed on:

- slack: setup at ss -0.459 ns on 64 of 40,471 ends (12.77 ns in all),
  the worst from one lane's head_valid through the deskew's release into
  another lane's head register; and the pending row of run 032's hold
  miss in mode shift, under which nothing failed any more (hold is met in
  both modes, +0.125 ns at worst);
- electrical: capacitance over the limit on 29 pins at ss and 10 at tt
  (worst the input port lane2_data[2], 756.8 fF against 353.4 fF), and
  slew over 0.75 ns on 2,814 pins at ss, 281 at tt and 94 at ff;
- clocks: clock-pin slew 173.48 ps against 150 ps on 8 of 18,483 clock
  pins at tt, in line 1's assembly;
- goals: bench_focal_cycles 8.504 against 8.4 (open, listed).

The record's 16 figures were written to runs/signoff.csv. The own checks
pass but for the clock trees: core_clk at ss 3.683 to 4.286 ns against
4.0 ns, skew 0.603 ns against 0.6 ns; skew 0.386 ns at tt and 0.297 ns at
ff, which pass. The flow gate reads setup at ss -0.407 ns (TNS -12.40
ns). The synthesized netlist has 92,471 cells; power on the workload's
activity at tt is 327.85 mW.

Causes, as far as they were read:

- Setup. The failing ends are the deskew's release: the four lanes' head
  registers stand in the west strip from y = 300 to 1,790 um and the
  deskew near channel B, and one cycle carries a head_valid to the
  deskew and its release back to every lane's head (8.9 ns of data path
  on the worst end at the edit stage), with the capture clock 0.39 ns
  earlier than the launch clock there.
- Capacitance and slew on lane 2's inputs. The router took lane 2's input
  nets and their buffers' nets near y = 1,300 to 1,650 um in the west
  strip over 3.5 to 3.8 mm of wire for spans of about 0.3 mm, and an
  antenna load gate of the global route's repair hangs on lane2_data[2].
- Slew on the scan-enable pins. The tree is kept, but a cell marked
  dont_touch also keeps the repairs off its nets, so the tree's upper
  levels, whose nets cross the die, are not buffered: 2,186 of the 3,062
  entries of the slew report at ss are scan-enable pins and 258 the
  tree's own pins (7,641 and 362 in run 032).

5 Against runs 028 and 032
==========================

===================================== ============= ============= =============
Figure                                Run 028       Run 032       Run 033
===================================== ============= ============= =============
Setup at ss                           -0.019 ns,    -0.100 ns,    -0.459 ns,
                                      1 end         7 ends        64 ends
Hold, both modes                      met           -0.035 ns,    met
                                                    4 ends        (+0.125 ns)
                                                    (shift, ff)
Recovery, output setup                met           met           met
Slew over 0.75 ns at ss / tt / ff     6,321 / 1,845 8,282 / 2,397 2,814 / 281
                                      / 1,180       / 1,802       / 94
Capacitance at ss / tt                17 / 0 pins   0 / 0 pins    29 / 10 pins
Clock-pin slew (150 ps at tt)         met           met (140.1    173.48 ps,
                                                    ps)           8 pins
core_clk at ss (own check)            3.574 to      3.570 to      3.683 to
                                      4.311 ns,     5.094 ns,     4.286 ns,
                                      skew 0.737 ns skew 1.524 ns skew 0.603 ns
Sustained rate (bench figure)         --            8.935 cycles  8.504 cycles
===================================== ============= ============= =============

Run 033 is better than run 028 on slew, on the core_clk tree and on hold
in mode shift (which run 032 missed), and worse on setup, on capacitance
and on clock-pin slew at tt.

6 Next
======

The scan-enable tree needs its upper levels built with repeaters, or the
repairs need to see its nets (for example with the case analysis on
scan_en lifted for a design repair), since dont_touch keeps them off. The
deskew's release path needs either room in the floorplan (the lanes' heads
nearer each other) or the clock tree's skew on it; the trial above shows
that evening out the taps alone costs setup elsewhere. Lane 2's detoured
input nets and the antenna load gate on one of them need the global
route's congestion in the west strip near channel C read first.
