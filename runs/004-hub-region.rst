.. ---------------------------------------------------------------------------
.. 004-hub-region.rst     Placement repair and a region for the hub
.. ---------------------------------------------------------------------------

=========================================
Run 004: placement repair and hub region
=========================================

1 Run
=====

Stage: global route (``make global-route``) of the netlist of run 001 at
growth 1.10 (6.37 mm2), with three changes to the placement stage:

* The arbiter with its replay queues and the read crossbar are held to one
  region in the hub by ``flow/regions.tcl``.
* Setup is repaired on the legal placement by ``flow/place_repair.tcl``,
  with the constraints as they are and ideal clocks. The region is taken
  off before that repair.
* Every scan chain ends on a flop with an asynchronous reset or set
  (section 4).

Timing is at ss with scan flops, clock gates, 5% derate and 0.3 ns
uncertainty, on placement parasitics. The router's lines are kept in
``tools/logs/004-hub-regions.txt``.

2 Cause and fix
===============

The placer takes every region as closed to all cells that are not its
members, whatever the region type, so an inclusive region is not available.
Run 003 had fenced every unit and left no room for glue logic and repair
buffers. This run fences the arbiter and crossbar alone. The region is
sized for its members at 62%, spans the hub from a 40 um strip beside bank
column 3 (kept for the read-port registers of banks 5 and 8) to a 10 um
strip at the east pins, and is centred on channel B::

    Hub region 480 x 909 um at (2381, 652): 28351 cells, 270334 um2, density 0.62

The arbiter moved into the hub as planned. Its cells now lie between
x = 2,410 and 2,815 um (10% and 90%), against 76 to 2,132 um in run 003.

3 Results
=========

The figures are listed in the following table against run 003 at the same
outline.

=============================== ================ ================
Figure                          Run 003          Run 004
=============================== ================ ================
Placed WNS / TNS, before repair -3.37 / -814 ns  -2.58 / -153 ns
Placed WNS / TNS, after repair  not run          +0.74 ns / 0
WNS after tree and repair       +0.12 ns         +0.34 ns
Hold WNS after tree             +0.078 ns        +0.060 ns
Route demand                    89.5%            92.9%
Overflow (tracks)               341,157          472,715
Nets across the worst cut       3,617 of 1,566   6,001 of 2,981
=============================== ================ ================

The placed timing now meets the limit of -0.48 ns with margin, so no path
is left for an RTL change. The routes got worse. With the arbiter in the
hub, the two assemblies moved into channel A, the crossbar feeds them
across bank column 3, and the worst cut lies across that column. The nets
across a cut at x = 2,000 um, traced back through buffers to the unit that
drives them, were counted by unit. The largest groups are listed in the
following table.

=========================================== ======
Driver                                      Nets
=========================================== ======
Read crossbar (hub)                         415
Assembly of line 1 (outputs and own nets)   187
Assembly of line 0 (outputs and own nets)   164
Delay accumulators of both lines            194
=========================================== ======

The hub has 0.66 mm2, and the arbiter and crossbar at 62% take 0.44 mm2 of
it. The assemblies (0.17 mm2) cannot fit beside them, because the arbiter
came out at 27,000 cells against the 10,000 of the plan. Run 005 widens
the hub.

4 Scan chain ends
=================

Chains now end on a flop with an asynchronous reset or set that belongs to
no synchronizer. Most stretches of the location order hold no such flop,
so the 16 ends are chosen before the cut: for each chain, the free one
nearest to where its stretch ends, with a change of root counted as
200 um. The stitch reported::

    Stitched 17949 scan flops into 16 chains of 1121 to 1122 with 4 lockup latches

A query of the stitched database of run 005 found every scan output driven
by an sdfrtp cell, none of them in a synchronizer. The project's own scan
shift and four-state reset simulations were run on the netlist of the
clock-tree layout of run 005 (with the routing settings), and both passed::

    reset_state: PASS 21 control outputs known on rtl, netlist
    scan_shift: PASS 16 chains of 1121 to 1122 flops, 56-bit pattern

5 Not checked
=============

Detailed routing, routed timing, DRC and IR drop were not reached. The
scan and reset simulations were not run on the netlist of this run itself.
