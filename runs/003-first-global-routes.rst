.. ---------------------------------------------------------------------------
.. 003-first-global-routes.rst  Outline growth against the first routes
.. ---------------------------------------------------------------------------

===================================
Run 003: first global routes
===================================

1 Runs
======

Stage: placement, clock tree and global route (``make global-route``) of
the netlist of run 001 (103,043 cells), at the outline of 55% and after one
and two steps of growth. Timing is at ss on placement parasitics.

The figures of the three outlines are listed in the following table.
Utilization is that of the floorplan, and in brackets that of all placed
cells, repair buffers included.

====================== ============== ============== ==============
Figure                 Growth 1.00    Growth 1.05    Growth 1.10
====================== ============== ============== ==============
Outline (um)           2,742 x 2,113  2,809 x 2,165  2,875 x 2,217
Area                   5.79 mm2       6.08 mm2       6.37 mm2
Utilization            0.549 (0.684)  0.479          0.423 (0.519)
Route demand           127.2%         108.3%         89.5%
Demand on met3         144.7%         119.8%         106.2%
Die above capacity     94%            84%            67%
core_clk insertion     3.56 to 5.10   3.49 to 3.90   3.34 to 3.77
core_clk skew          1.54 ns        0.41 ns        0.44 ns
Setup WNS, placed      not read       -2.26 ns       -3.37 ns
Setup WNS after tree   not read       +0.32 ns       +0.12 ns
Hold WNS after tree,   not read       +0.089 /       +0.078 /
ss / ff                               +0.060 ns      +0.055 ns
====================== ============== ============== ==============

The placed figures use ideal clocks, and TNS was -581 ns at growth 1.05 and
-814 ns at 1.10. Before the tree the worst ends are stream outputs and the
arbiter's one-cycle accept loop (-2.86 ns at 1.10). The repair after the
tree meets setup with no TNS at both outlines.

2 Cause
=======

No outline routes. The router names one cut in every run. At growth 1.05
it lies across the middle bank column, where 4,853 nets must cross 2,588
tracks. The router's lines are kept in
``tools/logs/003-first-global-routes.txt``.

The plan counts about 1,100 bus bits across that column (the write
broadcast in three strips and the grant and result buses of six banks in
two read channels). The placement shows why five times as many cross: the
units are spread over the die. The positions of the cells of some units at
growth 1.05 are listed in the following table (x in um, the hub starts at
2,270 um).

========================== ======== ======== ======== ========
Unit                       Cells    x 10%    x 50%    x 90%
========================== ======== ======== ======== ========
u_arbiter (with queues)    27,283   76       864      2,132
gen_line[0].u_delay_accum  16,729   465      1,223    1,823
gen_line[1].u_delay_accum  16,998   1,989    2,594    2,751
gen_line[0].u_assembly     7,222    2,148    2,472    2,691
========================== ======== ======== ======== ========

The arbiter, which the plan puts in the hub, has its median cell in column
1, and the two lines' accumulators take the south-west and the east. Each
grant and request bus then crosses the die twice. Growth lowers the demand
by about 19 points a step, but does not remove the cut. At the cap of
6.5 mm2 (growth 1.12) the channels would gain only another 4%.

3 Fix tried
===========

Placement regions were tried on a trial netlist with the same units: the
registers and logic of each unit held to its region of the plan (west
strip, hub, line regions, register port, and each bank's ports beside it).
The placer keeps every other cell out of a region. With regions round the
banks, the glue logic and the repair buffers found no room, and detailed
placement came out 321,240 sites short. Without them, placement passed,
but the cells left outside the regions crowded into channel B and the cut
grew to 12,316 nets against 1,056 tracks. The regions were withdrawn.

4 Decision and open items
=========================

The outline takes two steps of growth (1.10, 6.37 mm2): it is the first at
which the total demand falls below the capacity, and the clock tree meets its
limits from 1.05 on. The design does not route yet. The next work is to
hold the hub and line units to their regions while leaving every channel
open to the glue logic and the repair buffers, then to read the congestion
map by unit before any further growth.

Not checked: detailed routing, routed timing, IR drop and DRC.
