.. ---------------------------------------------------------------------------
.. 002-clock-tree-trial.rst  First core_clk tree on the placed design
.. ---------------------------------------------------------------------------

==============================
Run 002: core_clk tree trial
==============================

1 Run
=====

Stage: clock tree on the placed design (``make cts clock-report``), with the
trunk, spines and taps built by ``flow/cts.tcl``, leaf trees by the tree
builder, tap balancing and timing repair by ``flow/cts_balance.tcl``.
Insertion delay and skew are measured by ``flow/clock_report.tcl`` at
ss_100C_1v60 on placement parasitics, as late arrivals with the 5% derate
of the constraints, at every flop, latch and SRAM clock pin.

The first trials ran on a netlist of the planned size (84,000 cells,
15,550 flops, the 14 macros under their instance names) while the RTL was
being completed. The last row is the full netlist of run 001, at growth
1.05.

2 Cause and fix
===============

The first structure gave every tap a tree of its own and the builder a
tree of its own below each clock gate. A gate that clocks 2,500 flops
across the die then ended 3 ns after the taps::

    core_clk   13310 all       4.079    7.414    3.336  skew over 0.6

Clock gates are now copied at the leaves, one copy for every 16 of their
flops within a 50 um square, and the copies are sinks of the taps. The
builder balances each tap's tree but not the taps against each other, and
trees of the same size came out 0.4 to 1.5 ns deep. The taps are therefore
formed by splitting the sinks, weighted by the flops behind each gate, in
halves across their longer side until a group weighs at most 150 flops and
spans at most 200 um, never across a bank row. Taps of clock gates drive
the gates straight, without a builder tree. The root mux is sized to
mux2_8 and drives the trunk without a buffer, and trunk drivers feed six
spine drivers each. After the trees are built, delay cells ahead of the
early taps hold every tap within 0.15 ns of the latest one, before and
again after the timing repair.

The insertion delay and skew at each step are listed in the following
table.

========================================== ============== ========
Structure                                  core_clk (ns)  Skew (ns)
========================================== ============== ========
Taps per channel, trees below clock gates  4.08 to 7.41   3.34
Clock gates copied at the leaves           3.84 to 5.16   1.32
Taps by weighted split, trunk drivers      2.16 to 3.77   1.61
Delay cells ahead of early taps            3.51 to 3.86   0.35
Full netlist, growth 1.05                  3.49 to 3.90   0.41
Full netlist, growth 1.10 (run 003)        3.34 to 3.77   0.44
========================================== ============== ========

On the full netlist the tree has 345 taps, 91 spine and 19 trunk drivers,
2,477 clock gate copies and 599 delay cells. The four lane trees end at
1.73 to 2.26 ns with at most 0.063 ns of skew each.

3 Results
=========

The figures of the full netlist at growth 1.05, after the tree and the
timing repair, are listed in the following table.

===================================== ===================================
Figure                                Value
===================================== ===================================
core_clk insertion delay, ss          3.49 to 3.90 ns (limit 4.0)
core_clk skew, ss                     0.41 ns (limit 0.6)
rx_clk insertion delay, ss            1.73 to 2.26 ns (planned 1.0)
rx_clk skew, ss                       0.024 to 0.063 ns (limit 0.5)
Setup WNS / TNS, ss                   +0.32 ns / 0
Hold WNS, ss / ff                     +0.089 ns / +0.060 ns
===================================== ===================================

4 Not checked
=============

All figures rest on placement parasitics, since the design does not route
yet (run 003), and on the typical SRAM view, so they are estimates. The
lane trees are twice as deep as the 1.0 ns that the lane hold budget
assumed. Hold at ff still meets, but the lane registers are not yet held
beside their pins. At growth 1.00 the denser placement left the balanced
taps 4.26 ns late and the tree failed (3.56 to 5.10 ns), which run 003
records.
