.. ---------------------------------------------------------------------------
.. 006-line-fences.rst    Line fences in the read channels, lane bands
.. ---------------------------------------------------------------------------

=============================================
Run 006: line fences and lane bands
=============================================

1 Run
=====

Stage: global route (``make global-route``) at growth 1.10, on the flow of
run 005 with the global route allowed to finish with congestion, in two
variants:

* Line fences and lane bands. Each line's accumulators, address map and
  line controller were fenced at 60% in the east end of the bank area,
  line 0 in the east half of the south strip and the east part of
  channel A, line 1 in channel C and the north strip. Each lane's logic was
  fenced at 60% in its quarter of the west strip, beside its pins.
* Lane bands alone.

Both variants ran on the netlist of run 005. The region step reported::

    Region line0     2 boxes, first at (792, 491) to (2207, 654): 18348 cells, 182386 um2, 60% full
    Region line1     2 boxes, first at (800, 1561) to (2207, 1724): 18538 cells, 182470 um2, 60% full
    Region lane0     1 boxes, first at (5, 41) to (98, 513): 1726 cells, 26375 um2, 60% full
    Region lane1     1 boxes, first at (5, 595) to (98, 1068): 1722 cells, 26415 um2, 60% full

2 Results
=========

The figures of both variants are listed in the following table against
run 005.

=============================== ================ ================ ================
Figure                          Run 005          Line fences and  Lane bands
                                                 lane bands       alone
=============================== ================ ================ ================
Placed WNS, before repair       -3.95 ns         -15.29 ns        -4.07 ns
Placed WNS, after repair        +1.06 ns         +0.75 ns         +0.86 ns
WNS after tree and repair       +0.75 ns         +0.46 ns         +0.51 ns
Hold WNS after tree             +0.150 ns        +0.150 ns        +0.150 ns
Route demand                    89.6%            104.2%           85.4%
Overflow (tracks)               375,997          611,935          340,157
Global wire length              16.04 m          18.15 m          15.30 m
=============================== ================ ================ ================

The congestion report of the global router was summed by area of the
floorplan (its worst 20,000 gcell edges, overflow in tracks). The areas
with the most overflow are listed in the following table.

=============================== ================ ================
Area                            Line fences and  Lane bands
                                lane bands       alone
=============================== ================ ================
Hub region                      70,875           52,775
Channel B, east half            44,300           17,401
Column gaps                     20,786           10,217
Over bank column 3              20,386           13,683
Strip beside column 3           11,978           12,796
Channel B, west half            11,234           3,269
Assembly regions                15,078           38,203
Tables and their strips         18,801           32,960
=============================== ================ ================

3 Cause and decision
====================

The line fences made the route worse everywhere except at the assemblies
and the tables. A fence keeps every other cell out, so the two fences
closed most of channels A and C to the bank port registers, the write
swizzle and the register block, which then moved into channel B and the
column gaps beside the buses. Channel B and the column gaps doubled their overflow,
and the placed WNS before repair fell to -15.29 ns. The line fences were
dropped.

The lane bands alone cut the overflow by 10% against run 005 and put each
lane's logic beside its own pins, which ends the swap of lanes 1 and 2.
They are kept. The remaining overflow lies in the hub, its assemblies and
the strips along the tables, that is along the arbiter's request and
grant buses, so no fence of the line units can remove it. A change of
the arbiter's width is an RTL decision.

Not checked: detailed routing and routed timing.
