.. ---------------------------------------------------------------------------
.. 031-revision-3-gaps-and-padding.rst  Revision 3's route, gaps and padding
.. ---------------------------------------------------------------------------

=====================================================
Run 031: revision 3, column gaps and assembly padding
=====================================================

Run 031 went on from the build of run 030 with the fewest markers
(accumulators' channel share 0.3, assemblies 0.50, hub 0.56, accumulators
0.73: 5,859 markers after three calls), on the same netlist of revision 3
(the RTL of the branch ``rev3``). No build closed its detailed route, so
no ECO stage, GDS or sign-off ran, and main went back to revision 2
(README, Status). The flow settings of these trials are on the branch
``rev3`` (flow/place_repair.tcl, flow/global_route.tcl, flow/config.mk,
tools/route_finish.tcl). Builds marked 8 routed at 8 threads, as CI does,
and those marked 7 at 7; placement and the global route gave the same
databases at 4 and at 7 threads (checked on the sums that the flow logs).

1 Where the markers were
========================

The 5,859 markers of run 030's best build lay in two places, read from the
route's final DRC report and the nets of the routed database:

- About 3,000 in gap 1 beside banks 3 and 4 (x = 780 to 810 um, y = 600
  to 1,000 um), met3 and met2 shorts at the macros' side pins, where the
  router listed "more nets than tracks". 193 cells stood in that stretch
  of the gap, against 76 in run 029: offer decode that synthesis shares
  among the banks, and the placed repair's buffers, on nets from channel
  A to both banks.
- About 1,800 in the west half of line 1's assembly (x = 2,540 to 2,640
  um, y = 1,320 to 1,460 um), on the assembly's own select nets of 8 to
  21 pins. The cells there covered 69% of the area with 0.42 signal pins
  a square um (0.34 beside it), and 42% of them were buffers and logic
  of the placed repair. The global placer packs each region's cells at
  the design's target density (PLACE_DENSITY 0.68), whatever density the
  region was sized for, which is why trading the regions' densities in
  run 030 only moved the markers.

2 Trials
========

Overflow is the global router's total after its last pass, as in run 030. The
detailed route gives the markers after the route stage's calls, or the
count where a build that was not converging was stopped.

======================================== ======== ==========================
Build                                    Overflow Detailed route
======================================== ======== ==========================
Run 030's best build                     38,064   5,859 after three calls
A soft blockages over the column gaps at 37,837   23,113 in the first call,
global placement (8)                              not converging, stopped
B A with PLACE_DENSITY 0.60              54,965   not routed
C A with PLACE_DENSITY 0.56              41,396   not routed
D A with partial blockages over the      --       the placer raised the
assemblies (60% and 75%)                          assemblies to 0.82 to
                                                  0.85, legalization failed
E A with the routability aim at 0.9      43,791   not routed
F blockages over the gaps after the      38,928   5,010, then 2,837, 2,197
placed repair, assemblies legalized               and 1,045 after three
with 3 free sites each side (8)                   calls
G the padding alone (7)                  39,130   about 43,800 in the first
                                                  call, stopped
H the gap blockages alone (7)            38,084   57,473 after three calls
K F with blockages of 120 um at the      58,225   146,307 after six calls,
tables' hub-side corners (8)                      stopped; placed setup
                                                  -7.46 ns
L K with the channel share at 0.2 (7)    50,353   33,826 after five calls,
                                                  stopped
M F with the accumulators at 0.68 (8)    57,168   14,450 in the first call,
                                                  stopped
N F with the accumulators at 0.65 (7)    50,273   about 24,000 in the first
                                                  call, stopped
P F with corner blockages of 40 um (8)   37,441   43,207 after eight calls
Q F with corner blockages of 60 um (7)   39,078   362,279 after the first
                                                  call, stopped; placed
                                                  setup -5.92 ns
R F with 0.6, 0.45, 0.2 and 0.15 of      164,106  52,477 after eight calls
met1 to met4 kept back at the global
route, after placement (7)
S F without the channel share, the       41,731   1,353 after eight calls
assemblies at 0.56 (7)
======================================== ======== ==========================

Build F came closest. Its route was carried on from its database in a
session of its own (outside the flow, at 8 and at 7 threads, which gave
the same counts): two more calls left 1,011 and 1,009 markers, the router
repeating its choices, and calls with a new router seed each left 594
and then 734. The hook of the branch ``rev3`` now takes a new seed after a
call that gains less than a twentieth, which the flow has not yet run.

All of build F's last markers lay within about 100 um of the south-west
corner of line 1's table (x = 2,300 to 2,410 um, y = 1,680 to 1,810 um),
where the accumulators' strip west of the table meets the end of the hub
column, and where the wires from that strip to the column, to the
accumulators' share in channel C and to the table's write port all pass.
The accumulators fill their regions there at about full density once
repaired, as they did in run 029. Blockages at that corner (K, P, Q)
pushed the accumulators' cells far off and broke the route everywhere,
and lower accumulator densities (M, N) changed the global placement and
routed worse than F. Without the channel share (S) the same corner stayed
the last to route.

3 Findings
==========

- The gap blockages and the assembly padding act after global placement
  and helped only together (F against G and H).
- Any change of the global placement, and even a small one of the
  legalization in the hub column, moved the detailed route's markers by
  thousands; the global route's overflow did not predict them (P had the
  lowest overflow of all and one of the worst routes).
- In build S, 102 of the 120 nets with the most markers at that corner
  were line 1's delay accumulator's own (the registers of one group and
  channel, and the repair's buffers and rebuilt logic among them), in
  regions that the repairs fill to about full density, as in run 029.
- A build of revision 3 did not come within reach of a closed route in
  runs 030 and 031. The hub column's end at line 1's table is the last
  place that does not route, and it needs room that the present outline
  does not give without moving logic out of the column.

Build R kept more of met1 and met2 back for the pins at the global route,
on build F's placement, and routed far worse. Build S gave the
accumulators' channel share back to the column's ends, whose room came
from assemblies at 0.56, and kept F's gaps and padding: its count fell by
a fifth or more with each call, from 5,504 after the router's own call to
1,353 after the eighth, and its last markers lay again at line 1's table
corner and in the column's end below it (x = 2,300 to 2,500 um, y =
1,600 to 1,800 um), with a smaller group in the west half of line 1's
assembly.
