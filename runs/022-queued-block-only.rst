.. ---------------------------------------------------------------------------
.. 022-queued-block-only.rst  Queued requests without the frame's position
.. ---------------------------------------------------------------------------

=====================================================================
Run 022: queued requests carry the frame's block but not its position
=====================================================================

1 Cause
=======

On the layout of run 021 the hub box between the tables, (2247, 799) to
(2889, 1443) um, still had 17,792 tracks of vertical and 9,950 of
horizontal overflow at the global route, the largest share of the die.
The arbiter and its twelve replay queues, 218,644 um2 of the synthesized
netlist (``u_arbiter``, 24,507 cells), are about 2.5 times their planned
size, and the offers, whose bits reach the eight entries of all twelve
queues, were the largest share of the vertical wire across the hub region
(run 019).

Each queue entry held a whole request of 27 bits, the frame's position
among them. A request waits in the queue of bank (h(c) + pos) mod 12
(specification, section 2.3), so the position is known from the queue's
bank and the request's channel. Commit f0ddc03 (made again as 07d1294)
keeps only the frame's block in the queues and the grant registers, and
the grant works the position out again for the age check
(specification, sections 4.2 and 11). Behaviour is unchanged: the bench passes all twelve runs with the
same figures (8.205 cycles a focal point, 16 cycles of latency), and a
copy that took the position as 0 failed the backpressure run.

The synthesized netlist is listed by unit in the following table (cell
areas from the slow Liberty, macros left out; synthesis at 8 threads).

=============================== ================== ==================
Unit                            Run 021            Run 022
=============================== ================== ==================
Replay queues                   17,566 cells,      15,027 cells,
                                157,256 um2        133,223 um2
Arbiter without its queues      6,941 cells,       6,206 cells,
                                61,388 um2         56,096 um2
Whole netlist                   99,614 cells,      95,706 cells,
                                928,589 um2        897,099 um2
=============================== ================== ==================

The address maps' offer registers lost their position bits (10,636 to
9,950 um2). The other units moved by up to 5% either way between the two
syntheses (the register file 7,900 to 7,545 um2, the lanes 89,759 to
91,509 um2).

2 Trials at the global route
============================

Each trial was built from the new RTL to the global route in a build
folder of its own at 8 threads. The columns are those of the run 020
record.

==================================== ======== ========= ======= ========= =============== ========
Trial                                Demand   Over-     Wire    Tightest  Hub V / H       WNS
                                              flowing   (m)     gcell                     (ns)
==================================== ======== ========= ======= ========= =============== ========
Run 021 (commit 368c955)             58.90%   108,978   11.84   342%      17,792 / 9,950  -0.100
p1: new RTL, flow of run 021         57.85%   106,286   11.46   380%      15,471 / 8,862  -0.801
p2: p1, growth 1.20 (outline at      59.08%   115,372   11.83   398%      16,697 / 9,170  -2.635
the limit), hub region filling the
column at 0.56
p3: p1, growth 1.20                  57.28%   103,988   11.49   415%      15,927 / 10,306 -2.665
==================================== ======== ========= ======= ========= =============== ========

- With the new RTL the hub region holds 259,559 um2 of cells (26,562)
  against 290,109 um2 (29,318), and at the density of 0.62 it is 658 um
  high instead of 728. The hub box's vertical overflow fell by 13% and the
  global wire by 3%; the total overflow fell by 2.5%, within the scatter
  of single trials (about 15%, run 020).
- The smaller netlist shrinks the outline at the growth of 1.14 from
  6.4997 to 6.471 mm2 (die 2,897.5 x 2,233.1 um). p3 raises the growth to
  1.20, which the floorplan holds at the limit (1.144, 6.499 mm2). Its
  overflow was the lowest, but the repair after the global route left
  the write broadcast's word select into bank 11's write data 2.67 ns
  short, against 0.80 ns (bank 1) in p1. p2, whose hub region also filled
  the column (0.56), had more overflow than p1 and a reset recovery path
  into the register port 2.64 ns short. Neither was kept: the outline
  stays at 6.471 mm2, within the limit.
- The write broadcast's word select (u_write_swizzle.broadcast_word) into
  the banks' write data registers crosses the die from the west strip to
  column 3 and was the worst path of p1 and p3; it was already the worst
  routed path of run 019 (-0.412 ns).

3 Run
=====

The first ``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8``, at
commit f0ddc03, stopped in detailed routing. The router left 385,058
violations after four rounds, against 425,612 in run 021, and one net
(net174820) whose wire misses its driver pin rebuffer177844/Y. The stock
route step stops on such a net ("Design has unrouted nets"), so no GDS
was written. The RTL change was taken back (commit 6ca3c4e) while the
route step was given ``flow/route_open.tcl`` (commit 0c92fb9), which
reports the open nets and goes on to the GDS, and the change was then
made again (commit 07d1294).

The second run, at commit 07d1294, built the layout from the RTL to the
GDS and ran the whole sign-off command and the own checks. The floorplan
is 6.471 mm2, the placement repair ended at +0.663 ns, the global route
equals trial p1's, and the router left the same 385,058 violations and
the open net. The flow gate: no unconstrained endpoint, no unmatched
constraint, the macros legal, every supply pin connected, every signal
net with wire; open are the router's 25 opens, its 385,058 violations,
setup at ss in the flow's own timing (WNS -0.438 ns, TNS -11.57 ns, the
write broadcast's word select into bank 0's write data) and hold at ff
(-0.062 ns, bank 11's write row into its SRAM's address).

The verdict was SIGNOFF FAIL: 21 checks passed, the seven of run 021 are
open, and parasitics failed, because the open net has partial parasitics
at every corner and signoff/pending had no row for it. The row
tsu:parasitics was added with that figure, and ``signoff run --only
parasitics`` on the same layout then gave OPEN. The open figures are
listed in the following table against run 021.

=============== ============================== ==============================
Check           Run 021                        Run 022
=============== ============================== ==============================
routing         47,846 rule violations and     44,972 rule violations and
                273,131 shorts, no open net    246,142 shorts, 1 open net
parasitics      pass                           1 net with partial
                                               parasitics (the open net)
drc             101,409 markers                90,687 markers
lvs             1,315 shorts, 1,944 points at  1,226 shorts, 3,749 points at
                the SRAM edges                 the SRAM edges
antenna         1,636 nets                     1,598 nets
setup at ss     -0.012 ns (1 end)              -0.277 ns (22 ends)
hold, func      met at ss, -0.062 ns at tt,    -0.058 ns at ss, -0.148 ns at
                -0.044 ns at ff (4 ends)       tt, -0.103 ns at ff (up to 3
                                               ends)
hold, shift     -0.062 ns at tt, -0.046 ns at  -0.058 ns at ss, -0.148 ns at
                ff (up to 17 ends)             tt, -0.103 ns at ff (up to 7
                                               ends)
clocks          200 ps of slew at tt on 577    187 ps of slew at tt on 945
                pins                           pins; port skew at ss 0.531 ns
                                               on 4 port registers
electrical      3,024 pins over slew, 4 over   2,466 pins over slew, up to 7
                capacitance                    over capacitance
core_clk (own   3.38 to 4.80 ns at ss, skew    3.44 to 4.36 ns at ss, skew
check)          1.41 ns at ss, 0.89 ns at tt,  0.92 ns at ss, 0.61 ns at tt,
                0.63 ns at ff                  met at ff
=============== ============================== ==============================

The shorts, rule violations, DRC markers, antennas, slew misses and the
core_clk skew fell, while setup, hold, clock slew, the macro-edge points
and the one open net are worse. Setup at ss now misses on the delay
accumulators' own adders (line 0, fraction_q into block_q), in the
flow's own timing on the write broadcast's word select; hold misses on
the same bank port as in run 021, now at ss too. All of these rest on
parasitics of a shorted route.

Power at tt is 298.7 mW on the workload, static IR drop is 0.143% on VGND
and 0.115% on VPWR, coverage is 99.38% of lines and 98.63% of branches,
and 29 of 30 mutants are caught. The other own checks pass: scan shift
through 16 chains of 1,110 or 1,111 flops, reset state, rx_clk skew (at
most 0.034 ns), Gray buses (at most 2.84 ns and 0.30 ns of spread at ss),
utilization 37.7% and SRAM ports. runs/signoff.csv holds the figures that
this run recorded.

4 Observations not acted on
===========================

These were read on the placed DEF of run 021, with
``scripts/analysis/edge_crossings.py``, ``congestion_boxes.py`` and a
one-off count of where each bank's port registers sit (not committed).

- Channel B at x = 1,200 um is crossed by 426 nets against 259
  horizontal tracks after the router's reduction: the banks' own write
  data and read row nets (about 100), the write broadcast (about 70) and
  their buffers. Its west part (x 96 to 1,523 um) had 7,381 tracks of
  horizontal overflow, the second largest share after the hub.
- The read-port registers of all twelve banks (read_row, read_select)
  sit at x = 1,658 um or east of it, most of them in the 40 um strip east
  of bank column 3 or inside the hub, and not in their read channels,
  whose east parts the accumulator fences fill. Their nets to the SRAMs'
  port-1 address pins therefore run along channel B and the gaps.
- The write broadcast's word select (u_write_swizzle.broadcast_word) has
  one register for all twelve banks and crosses the die; it is the worst
  path of several builds (-0.412 ns routed in run 019, -0.80 to -2.67 ns
  at the global route of p1 and p3, -0.438 ns in the flow's timing of run
  022).

5 Not checked
=============

The trials were not routed in detail, and their timing rests on the global
routes' estimates. Timing, slew and the clock figures of the sign-off run
rest on parasitics of a shorted route. The DRC deck's density rules were
not run. No ECO was made on the routed layout, and the open net was not
repaired.

6 Excerpt of the sign-off log
=============================

The check lines of the whole sign-off run at commit 07d1294, the verdict
and the own checks' lines, copied from the log of ``make signoff``; each
check's item lines are left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        20 of 20 items passed, 45 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  grid         7 of 7 items passed, 114 s
    OPEN  antenna      0 of 1 items passed, 207 s
    PASS  placement    4 of 4 items passed, 211 s
    PASS  crossings    9 of 9 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  macros       11 of 11 items passed, 388 s
    FAIL  parasitics   0 of 3 items passed, 402 s
    OPEN  electrical   11 of 19 items passed, 407 s
    OPEN  slack        34 of 42 items passed, 417 s
    PASS  corners      12 of 12 items passed, 423 s
    OPEN  clocks       19 of 22 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  constrained  19 of 19 items passed, 804 s
    PASS  sdc          27 of 27 items passed, 805 s
    PASS  power        7 of 7 items passed, 891 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  gatesim      24 of 24 items passed, 1183 s
    OPEN  routing      3 of 19 items passed, 1264 s
    PASS  rtl          7 of 7 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1346 s
    OPEN  lvs          8 of 11 items passed, 1390 s
    OPEN  drc          3 of 16 items passed, 2217 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tsu (not signed off): 21 passed; failed: parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    scan_shift: PASS 16 chains of 1110 to 1111 flops, 56-bit pattern
    reset_state: PASS 21 control outputs known on rtl, netlist
    clock_tree: FAIL over the limits: core_clk at ss, tt
    gray_buses: PASS 8 buses at ss and ff within 4.5 ns and 1.0 ns spread
    utilization: PASS 37.7% against 55%
    sram-ports: PASS 766 SRAM address, data, write-enable and mask bits of 14 macros, no reset in their cones
