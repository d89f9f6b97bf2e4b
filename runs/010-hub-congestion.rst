.. ---------------------------------------------------------------------------
.. 010-hub-congestion.rst    Where the global routes overflow, and two trials
.. ---------------------------------------------------------------------------

=======================================
Run 010: hub congestion and two trials
=======================================

1 Run
=====

The layout of run 009 was built again from a clean build folder on a new
machine (``make gds``, 8 threads). It gave the same 1,303,601 router
violations, so the flow repeats exactly. The global router's congestion
report of that run was drawn with ``scripts/analysis/congestion_map.py``
and the placed DEF was measured by region with
``scripts/analysis/region_area.py``. Two placement trials followed, each
judged at the global route in a build folder of its own, with the netlist,
floorplan and every other setting of run 009.

2 Cause
=======

The overflow lies almost entirely in the east column between the two
coefficient tables, with smaller bands in column gap 1 and channel B. The
channels A and C, the north and south strips and the west strip hold no
overflowing gcell. The cell area in the east column between the tables
(x 2,210 to 2,870 um, y 505 to 1,710 um) after placement is listed in the
following table.

=============================== ==============
Cells                           Area (mm2)
=============================== ==============
Arbiter and replay queues       0.246
Assemblies                      0.162
Layout buffers and tree cells   0.148
Crossbar, taps and other        0.022
Total, in 0.795 mm2             0.578 (72.6%)
=============================== ==============

The whole block holds 1.330 mm2 of cells in 2.55 mm2 outside the macros
(52%), so the hub column is packed far above the rest. Of its layout
buffers, 24,287 are repair buffers of the timing-driven global placement,
which grew the cell area by 31.2% (158,164 um2) while it placed. At the
50% that a block of this kind routes at, the hub's cells would need about
1.16 mm2 against the 0.795 mm2 that the column offers between the tables.

3 Trials
========

The trials are listed in the following table against the rebuilt run 009.
Demand is the global router's first pass, before its repair.

=============================== ============ ============ ==============
Figure                          Run 009      Placement    No hub fences,
                                             not timing-  not timing-
                                             driven       driven,
                                                          density 0.56
=============================== ============ ============ ==============
Placed WNS after repair at ss   +0.56 ns     +0.51 ns     +0.43 ns
Route demand                    90.93%       78.14%       85.64%
Overflowing tracks              398,036      313,272      419,241
Global wire length              15.97 m      13.91 m      15.03 m
=============================== ============ ============ ==============

Without timing-driven placement the demand fell by 13 points, but the
repair on the global routes then ran 24 rounds between -0.29 and -0.57 ns
without converging and was stopped. Without the hub fences and at a lower
density the placer filled the channels, and the worst overflow moved to
the mouths of channel A at x = 814 and 2,180 um. Neither trial was kept.

4 Decision
==========

No placement setting gives the hub column the area that its cells need.
Closing the route needs fewer cells in the hub (the arbiter is 2.8 times
its planned size) or another place for part of them, which is a change to
the architecture and its review. The layout keeps the placement of run
009.

5 Not checked
=============

The trials were not routed in detail. The congestion report lists at most
20,000 gcells, so the picture shows the worst of them and not every
overflowing one.
