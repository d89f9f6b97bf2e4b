.. ---------------------------------------------------------------------------
.. 005-hub-column.rst     Wider east column and assembly regions
.. ---------------------------------------------------------------------------

=============================================
Run 005: wider east column, assembly regions
=============================================

1 Run
=====

Stage: global route (``make global-route``) at growth 1.10 (6.37 mm2), on
the flow of run 004 with two changes:

* The west strip is sized from its own units (lane receivers, deskew and
  write swizzle at 60%, at least 90 um), and the east column takes the
  rest of the width. Up to run 004 the west strip took all the width that
  growth gave and stood at 60% empty.
* Each assembly gets a region of its own in the hub at 55%, line 0 south
  and line 1 north of the arbiter's region.

The router's lines are kept in ``tools/logs/004-hub-regions.txt``. The
floorplan and region steps reported::

    West strip 93.0 um, east column 663.5 um, write strips 71.9 um, read channels 162.1 um
    Region hub       614 x 711 um at (2247, 751): 28351 cells, 270334 um2
    Region assembly0 614 x 249 um at (2247, 502): 7244 cells, 84143 um2
    Region assembly1 614 x 252 um at (2247, 1462): 7400 cells, 85198 um2

2 Cause and fix
===============

Run 004 left the assemblies in channel A, fed by the crossbar across bank
column 3. The hub was 530 um wide and could not hold the arbiter, the
crossbar and both assemblies. The east column is now 663.5 um wide and
holds all three regions, with a 40 um strip beside column 3 and a 10 um
strip at the east pins left free.

The positions of the main units after placement are listed in the
following table (10% and 90% of their cells, in um).

=========================== ============= ============= =============
Unit                        x             y             Run 004 x
=========================== ============= ============= =============
Arbiter with queues         2,286 - 2,816 818 - 1,479   2,410 - 2,815
Assembly, line 0            2,301 - 2,755 546 - 726     1,086 - 2,041
Assembly, line 1            2,299 - 2,765 1,485 - 1,664 1,299 - 2,471
Accumulators, line 0        330 - 1,837   329 - 612     49 - 833
Accumulators, line 1        616 - 1,788   1,596 - 2,176 472 - 1,777
=========================== ============= ============= =============

3 Results
=========

The figures are listed in the following table against run 004.

=============================== ================ ================
Figure                          Run 004          Run 005
=============================== ================ ================
Placed WNS / TNS, before repair -2.58 / -153 ns  -3.95 / -496 ns
Placed WNS / TNS, after repair  +0.74 ns / 0     +1.06 ns / 0
WNS after tree and repair       +0.34 ns         +0.75 ns
Hold WNS after tree             +0.060 ns        +0.052 ns
core_clk insertion, skew        not read         3.32 - 3.71, 0.40 ns
Route demand                    92.9%            89.5%
Overflow (tracks)               472,715          367,498
Nets across the worst cut       6,001 of 2,981   5,674 of 3,924
=============================== ================ ================

Before repair, the worst placed ends are the replay-queue entries of the
arbiter. The placement repair meets them with 8,317 buffers and 62,192
resized cells. The rx trees end at 1.69 to 2.10 ns with at most 0.086 ns
of skew.

The overflow was summed over tiles of 200 um. It lies in two places: along
the whole west edge of the hub (x = 2,200 to 2,600 um, from channel A to
channel C, about 10,000 to 14,600 tracks a tile), and along channel B over
columns 2 and 3 (3,000 to 10,000 a tile). The worst cut now closes the
centre of columns 2 and 3 with the hub, so every bus between the channels
and the hub crosses it. The nets across a cut at x = 2,240 um (the strip
beside column 3), traced back through buffers, are listed by the unit that
drives them in the following table.

=========================================== ======
Driver                                      Nets
=========================================== ======
Arbiter (grants to the banks)               381
Address maps of both lines                  301
Delay accumulators of both lines            137
Assembly of line 0                          110
Read crossbar                               104
=========================================== ======

4 Repeat with the routing settings
==================================

The run was repeated with the settings that detailed routing will use: the
SRAM LEF copies with a gate area on every input, the antenna and padding
hooks around the global route, and a hold margin of 0.15 ns. The repair
after the tree then met hold with 0.150 ns at 558 more buffers, and setup
stayed at +0.75 ns. The global route gave 89.6% and 375,997 overflowing
tracks with the same worst cut, so the margin costs little routing. The
antenna hook runs only after a global route that finishes, and it has not
run yet.

5 Decision and open items
=========================

The hub units now sit where the plan puts them, and placed timing meets
with 1.06 ns to spare, but the design does not route. Total demand is
below capacity, so the fault is where the wires meet, not their sum. The
next steps are to hold each line's accumulators and address map to the east
halves of its channels, so that the request buses enter the hub from the
channels beside it, and to read the map again. The arbiter and its queues
take 27,000 cells against the 10,000 of the plan, and their grant and
request buses set the load on the hub edge. Any change to their width is
an RTL decision.

The logic of lanes 1 and 2 came out in each other's band of the west
strip (lane 1 at y = 1,583 to 1,705 um), away from its pins. This was not
followed up.

Not checked: detailed routing, routed timing, antenna repair, DRC and IR
drop. All timing rests on placement parasitics and the typical SRAM view,
so the figures are estimates.
