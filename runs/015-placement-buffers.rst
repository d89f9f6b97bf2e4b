.. ---------------------------------------------------------------------------
.. 015-placement-buffers.rst  Placement without kept trial buffers, outline
.. ---------------------------------------------------------------------------

==================================================
Run 015: placement buffers and the outline at cap
==================================================

1 Cause
=======

The timing-driven global placement of run 009 repairs slew, load and
fanout twice while it spreads the cells, and keeps what it inserted. In
the rebuilt run 009 the first repair came at a density overflow of 0.30,
with the cells still bunched, and added 138,640 um2 (27.4%). Both added
158,164 um2 (31.2%), and the placement ended with 12.21 m of wire length.
The placer's lines are kept in tools/logs/015-placement-buffers.txt.

The buffer trees were then stretched by the spreading that followed.
``scripts/analysis/net_trees.py`` on the placed DEF of run 009 finds 8.25 m
of its 10.59 m of half-perimeter wire length on nets that buffers,
inverters and delay cells drive, and 7,178 such cells in the trees of the
216 offer bits of the address maps alone.

2 Runs
======

Both runs started from the netlist and floorplan of run 009 and were built
to the global route in build folders of their own (4 threads). The first
set GPL_KEEP_OVERFLOW to 0, so that the placement weights nets by slack but
keeps no buffer, and the repair after placement buffers the final places.
The second added the outline growth from 1.10 to 1.125 of the 55% outline,
which gives a die of 2,901.7 x 2,235.8 um (6.49 mm2, under the 6.5 mm2
limit), an east column of 690.2 um and read channels of 167.8 um.

The results are listed in the following table against the rebuilt run 009.
Demand and overflow are from the first pass of the global route.

=============================== ============ ============ ============
Figure                          Run 009      No kept      and growth
                                             buffers      1.125
=============================== ============ ============ ============
Placement wire length (GPL)     12.21 m      7.47 m       7.21 m
Buffers of the repair after     4,135        15,864       15,771
placement
Placed setup at ss after repair +0.56 ns     +0.50 ns     +0.85 ns
Route demand                    90.93%       78.30%       69.36%
Overflowing tracks              398,036      303,573      249,761
Global wire length              15.97 m      13.99 m      13.23 m
Share of the die over capacity  54%          37%          30%
Tightest gcell                  (2373.6,     (2180.4,     (2180.4,
                                1738.8)      1518.0)      1531.8)
=============================== ============ ============ ============

The same script on the placed DEF of the second run gives 9.02 m, of
which 6.40 m is on nets driven by pass cells, and 5,362 pass cells in the
offers' trees. Both changes were kept (commit 1734155). The floorplan now holds a growth
that would take the die past the limit at the limit, because the outline
depends on the synthesized area.

3 What is left
==============

The overflow of the second run lies in the hub column, and mostly on its
vertical layers. The congestion report of that run lists 88,159 tracks of
vertical overflow and 37,766 of horizontal overflow in the column between
the tables. ``scripts/analysis/edge_crossings.py --y 1110 --span 2210
2897`` on its placed DEF counts 2,666 nets across the middle of the
column, against 1,792 vertical tracks on met2 and met4 after the router's
20% reduction. Of those, 1,040 are the address maps' offers into the
arbiter: each offer bit reaches all twelve replay queues, which the
placer spreads over the hub, so its buffered tree crosses the middle of
the column about five times. At the channel mouths (``--x 2100``), 1,657
nets meet 2,010 horizontal tracks (82%).

4 Not checked
=============

Neither run was routed in detail, and the timing after the tree and the
global route was read from the logs only.
