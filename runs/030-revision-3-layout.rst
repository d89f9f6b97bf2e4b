.. ---------------------------------------------------------------------------
.. 030-revision-3-layout.rst  Revision 3 and layouts that did not close
.. ---------------------------------------------------------------------------

==========================================================
Run 030: revision 3, layouts that did not close
==========================================================

Revision 3 of the RTL (specification, section 11) keeps the two lines in
step and moves the core reset into the lanes and banks, so the block was
laid out again from synthesis. No layout of revision 3 closed its detailed
route, so no ECO, GDS or sign-off ran on it, and the last signed-off
figures remain those of run 029 on revision 2. All builds were made at the
tool versions of tools/README.rst, the official ones at 8 threads and some
trials at 7 (placement and global route were the same at 7 and 8 threads
on the one netlist built both ways).

1 Sustained rate
================

Cause. Two lines whose reads are not shared put up to twice one line's
load on one bank, and at a low SLOPE the same bank stays the heaviest for
many focal points. Revision 2 shared reads only while both lines offered
the same group in the same cycle, which window holds and a stalled output
undid. The bench's new acquisitions gave the following on the RTL of
revision 2 (commit 965ff54) and of revision 3 (commit 9ac806d,
then without the word-wide share, as committed).

=============================================== ============ ============
Acquisition (worse line, judged line for F, Q)  Revision 2   Revision 3
=============================================== ============ ============
Opposite gradients, focal points 128 to 639     8.205        8.200
L0 to L4, gradients 46/64 and 45/64, SLOPE      9.381 to     8.007
0.484                                           9.396
S0 to S4, one profile, fp_ready[1] low 15 to 22 8.382 to     7.995
cycles                                          8.648
U, gradients 51/64 and -185/64, SLOPE 0.689     9.377        8.000
F, line 1 held by its frames (line 0)           8.000        8.000
Q, fp_ready[0] low 48 of 160 cycles (line 1)    8.045        8.030
=============================================== ============ ============

Fix. Running lines start their focal points together, lines bound to one
marker keep the same focal point (a line up to seven ahead waits), no line
waits while either has had its output stalled or a group held in the last
255 cycles, and line 0 moves one focal point against line 1 while lines
far apart keep meeting in one bank (section 3.3). The rules were reviewed
by reading (review cases R24 to R34) and model-checked before the RTL.

Limit. A scratch sweep of the rate measure (1,078 random cases over the
covered range, outside the repository) finds 8 cases above 8.4, up to
9.246: lines on one marker whose samples differ by one sample or more
within one word at a SLOPE below 0.45. A share of the word with both
halves cleared all of them in the same sweep, but it did not route
(section 2).

2 Layout
========

Every layout of revision 3 left its detailed route far from closed. The
router's diagnosis was the same each time: the count falls too slowly,
more room is needed at the places listed, which were the west halves of
the two assembly regions (x = 2,250 to 2,750 um, where the bank results
enter the crossbar copies) and, once the accumulators were packed tighter,
their regions at the ends of the hub column. Overflow is the global
router's total after its last pass. Run 029 on revision 2 is given for
comparison.

================================================= =========== ===================
Build                                             Overflow    Detailed route
================================================= =========== ===================
Run 029, revision 2                               32,616      3 markers, 0 after
                                                              the ECO stage
Revision 3 with the word-wide share, accumulators 55,930      did not close; the
0.75                                                          ECO stage's global
                                                              route stopped on
                                                              congestion
Trials with the word-wide share (accumulators     60,243 to   not routed
0.73 and assemblies 0.55; broadcast registers     72,763
fenced in the west strip; tags in the read
strips)
Revision 3 (9ac806d + half-word share),           34,983      50,490 markers
accumulators 0.75, assemblies 0.53, hub 0.56
Assemblies 0.50, hub 0.60, accumulators 0.78      38,751      84,120 markers
Trial: assemblies 0.50, hub 0.62, accumulators    43,220      30,069 markers
0.77
Trial: assemblies 0.48, hub 0.62, accumulators    28,680      78,842 markers, most
0.80                                                          in the accumulators
Trial: assemblies 0.46, hub 0.66, accumulators    42,277      195,318 violations
0.82
Accumulators' share 0.3 in the channel's east     38,064      5,859 markers after
end, assemblies 0.50, hub 0.56, accumulators                  the last call
0.73
Trial: the same with a share of 0.5               58,538      about 55,000, not
                                                              converging, stopped
Trials at the global route only: hub 0.60 or      41,036 to   not routed
0.62 with accumulators 0.73 or 0.74; line         74,981
controllers unfenced
================================================= =========== ===================

Cause. The hub column holds the accumulators at its ends, the assemblies
and the hub between them, and in run 029 its detailed route closed at the
edge. Revision 3's hub region is 22 um taller (line controllers and the
synthesis cells that join them), which took the room at the column's ends
that the accumulators needed at 0.73 (FLW 22), and each trade of density
between the hub, the assemblies and the accumulators moved the markers
from one region to another without closing. The global router's overflow
did not predict the detailed route: the lowest overflow of all (28,680)
gave one of the worst routes. The word-wide share added 192 nets from the
banks into line 1's crossbar copy and raised the overflow by about 20,000
tracks (review case R27), so it was taken back.

The one change that moved logic out of the column, a share of the
accumulators in the east end of their channel beside the column's end
(TSU_ACCUM_CHANNEL_SHARE 0.3), took the route from 30,069 to 5,859
markers, the router's count still falling when its time ran out ("at this
pace 13,240 s more are wanted"). It did not close, so it too stopped
before the ECO stage. The router's option to slide wires off the tracks
(-spread_off_track) left the count of two builds unchanged.

Not done. A route of the 0.3 build with more time, and a larger share of
the column's logic moved out in a way that does not crowd the channel (a
share of 0.5 did), are the next steps; each needs its own floorplan
trials. No ECO, GDS,
extraction, own check or sign-off ran on a layout of revision 3, and the
core reset changes of revision 3 (sections 7.2 and 7.3) are therefore
unmeasured on a routed layout: at the global route the banks' recovery
read +0.24 ns and the core_rst_n paths to the lanes were gone from the
worst paths.

3 Reset paths
=============

Run 029 missed the 4.5 ns bound of core_rst_n to the lanes' reset
synchronizers by 0.760 ns, and recovery from the core reset synchronizer
to bank 4's queue pointers by 0.246 ns. Revision 3 feeds a lane's rx side
from core_up, a core-clock register of the lane, so core_rst_n reaches only
the core's synchronizers, and gives the banks a synchronizer of their own
on core_rst_n (u_bank_rst_sync) whose output reaches only each bank's own
synchronizer. A first version that released each bank's synchronizer from
the core's reset tree missed recovery at bank 7 by 1.52 ns at the global
route, because that tree is a long buffer chain to the far banks.
