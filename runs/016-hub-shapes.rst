.. ---------------------------------------------------------------------------
.. 016-hub-shapes.rst       Two other shapes of the hub regions, tried
.. ---------------------------------------------------------------------------

==================================
Run 016: hub region shapes, tried
==================================

1 Runs
======

Run 015 left the hub column short of vertical tracks, with the address
maps' offers crossing its middle about five times a bit. Two other shapes
of the hub's fences were tried on the netlist, floorplan and settings of
run 015 (growth 1.125, no kept placement buffers), each built to the
global route in a build folder of its own with a changed copy of
flow/regions.tcl.

- Hub west, assemblies east. The arbiter and crossbar took the west part
  of the column over its whole height (401 x 1,279 um, facing every
  channel mouth), and each assembly the east part beside its stream pins
  (239 x 640 um), so that the traffic between them would run across the
  column on the horizontal layers.
- A region for each replay queue. Each bank's queue with its grant
  register was fenced in a box of 213 x 144 um, those of banks 0 to 5 in
  two rows of three south of the rest of the hub and those of banks 6 to
  11 north of it, so that each offer bit would run to twelve compact
  groups instead of spreading over the hub.

2 Results
=========

The results are listed in the following table against the second run of
run 015. Demand and overflow are from the first pass of the global route.

=============================== ============ ============ ============
Figure                          Run 015      Hub west,    A region for
                                             assemblies   each queue
                                             east
=============================== ============ ============ ============
Placement wire length (GPL)     7.21 m       7.88 m       8.48 m
Placed setup at ss after repair +0.85 ns     +0.51 ns     +0.67 ns
Route demand                    69.36%       79.22%       81.96%
Overflowing tracks              249,761      358,195      421,885
Global wire length              13.23 m      14.92 m      15.31 m
Share of the die over capacity  30%          42%          41%
=============================== ============ ============ ============

Both shapes were worse in every figure and were dropped. The tall hub
stretches the offers and the accept loop over 1,279 um, and the queue
fences keep the placer from sharing the offers' trees between queues, so
that the wire grew in both. The fences of run 015 stay. The placer's
lines are kept in tools/logs/016-hub-shapes.txt.

3 Not checked
=============

Both runs were stopped during the repair after the global route, so no
timing after the global route was read, and neither was routed in detail.
