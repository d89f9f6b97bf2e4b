.. ---------------------------------------------------------------------------
.. 029-shared-reads-and-lane-resets.rst  Revision 2 and its layout
.. ---------------------------------------------------------------------------

=====================================================================
Run 029: shared reads, lane resets into the core domain, tag strips
=====================================================================

Revision 2 of the RTL (specification, section 11) changes the arbiter, the
banks' request tags and the lanes' core-side resets, so the block was laid
out again from synthesis. All builds were made at the tool versions of
tools/README.rst, the official one at 8 threads and the trials at 5 to 7.

1 Sustained rate on one profile
===============================

Cause. With both lines on one profile the two lines read the same frames
and channels, so each bank took up to twice one line's load (up to 12
reads a focal point against 8 grants), and the four-cycle start offset of
line 1 was lost when both lines were released from their first window
hold by the same frame. On the RTL before the change (9bf7706) the new
workload acquisitions gave the following.

========================================== ============ ============ ===========
Acquisition                                Before       After        LINE_CONFLICT
                                           (worse line) (worse line) after
========================================== ============ ============ ===========
Opposite gradients (-3.0, +3.0)            8.205        8.205        --
Both lines on -181/64, SLOPE 0x11F9        8.819        7.995        0
Both lines on +182/64, SLOPE 0x1695        9.291        8.000        0
Gradients -181/64 and -182/64              8.770        8.014        0
+182/64, start phases half a sample apart  8.338        8.007        0
========================================== ============ ============ ===========

Fix. Lines started by one write run in step, offers of the same group form
a pair that is accepted whole or not at all, and a member whose bank, row,
half and flags are equal on both lines is read once for both (commits
d75aa0e and d2c46d6). After a window hold the lines now leave beat 1 in the
same cycle (same_profile run), where line 1 left it one cycle after line 0
before. The first version also took the next pair's shared counts from the
U registers and carried line 1's flags in the tag; a rate harness on the
simulator (210 random cases of one profile and of nearby profiles, not in
the tree) read the same rates to the third decimal without both, so
d2c46d6 dropped them. Requiring equal slots as well (one tag bit) put 21
of those 210 cases above 8.4 instead of 14, all of them nearby profiles.

Known limit. Nearby profiles at a low SLOPE stay above 8.4: the
same_profile run records gradients 46/64 and 45/64 at SLOPE 0.484 at
9.396 cycles on both lines (9.396 before the change too). In the harness,
every case above 8.4 had a SLOPE below 0.5 samples a focal point or, for
two of 112 pairs of unrelated gradients, both before and after the change
(up to 8.734).

2 Lane resets
=============

A lane reset cleared head_valid, the read pointers and the write
pointer's synchronizer of the lane's core side asynchronously, and
head_valid reached the deskew's release and the other lanes' pointers
within the cycle. The lane-resets check (own check, scripts/checks) reads
329 violations a lane on the synthesized netlist of 9bf7706 and none on
that of b89328c, where the reset reaches the core domain through the reset
catcher and u_lane_up_sync only. Its fault case (lane 0's head_valid reset
from the catcher again) is refused with 339 violations.

3 Layout
========

The synthesized netlist grew from 89,675 to 92,446 cells, mostly in the
replay queues (+774), the arbiter (+610), the banks (+389) and the lanes
(+283). The layout of run 028 (its RTL rebuilt here) gave the global route
and detailed route of the first row of the following table. Every change
of the netlist moved the placement by far more than its cells: the lane
change alone, 283 cells in the west strip, more than doubled the overflow.
Overflow is the global router's total after its last pass, before repair.

===================================== ============= =================================
Build                                 Overflow      Detailed route
===================================== ============= =================================
RTL of run 028 (9bf7706)              15,981        0 markers after 2 calls
d75aa0e + b89328c                     38,444        50,512 violations at iteration
                                                    7 of the first call, stopped
d2c46d6, tag in the port-1 strip      37,889        6,461 markers after 4 calls,
                                                    4,927 of the last call's 6,374
                                                    between x = 750 and 1,000 um
                                                    (column gap 1)
Trial: equal slots and flags          38,097        34,192 violations at iteration
(one tag bit)                                       3, stopped
Trial: 9bf7706 + lane change only     39,441        not routed
Trial: 9bf7706 + pair rule only       30,138        not routed
Trial: hub regions at 0.50            --            placement stopped (FLW-0022,
                                                    the accumulators lost the
                                                    column end)
Trial: routability density 0.70       41,483        not routed
d2c46d6, tag in the port-0 strip      32,616        3 markers after 4 calls (1,464,
                                                    49, 8, 3), 0 after the ECO
                                                    stage routed their 6 nets
                                                    again
===================================== ============= =================================

Cause. The markers of the third row sat in column gap 1 and over the
banks beside it, where the tag pipeline crossed each bank from its port-0
strip (grant, access and data tags) to the port-1 strip (result tag): 13
bits a bank with shared reads, against 10 before, and their repeaters
(862 repair buffers in that box against 627 in run 028's placement).

Fix. The result's tag and valid bit join the rest of the tag pipeline in
the port-0 strip (TSU_TAG_SITE write in flow/regions.tcl), so that only the
capture register's load enable and half select cross the macro. The
results' data still leave from the port-1 strip.

4 Sign-off
==========

The whole sign-off run 029 (``make signoff SIGNOFF_FLAGS=--record`` on the
layout of commit 823f281) ended SIGNOFF FAIL with 26 groups passed, because
the clocks check failed on clock-pin slew at tt, which the pending list did
not hold at the start of the run. Every failed item now has its own row in
signoff/pending. The groups that passed include routing, DRC, LVS,
antennas, hold in both modes at every corner, IR drop, power, parasitics,
equivalence, crossings, the gate-level bench, coverage and mutants.

==================================== ================ ================
Figure                               Run 028          Run 029
==================================== ================ ================
Cells, synthesized                   89,661           92,432
First global route, tracks over      15,826           32,616
Setup at ss                          -0.019 ns, 1 end -0.760 ns, 171 ends
Recovery at ss                       met              -0.246 ns, 5 ends
Output setup at ss                   met              -0.110 ns, 1 end
Hold, worst of both modes            +0.052 ns        +0.000 ns (0.205 ps)
Slew at ss, pins over                6,321            8,016
Capacitance at ss, driver pins over  17               10
Clock-pin slew at tt                 met              154.3 ps, 16 pins
core_clk at ss (own check)           3.574 to 4.311   3.456 to 4.146 ns,
                                     ns, skew 0.737   skew 0.690
Power (workload at tt)               322 mW           324.7 mW
Static IR drop                       0.12%            0.14%
==================================== ================ ================

The worst setup paths run from core_rst_n into the lane reset
synchronizers' bypass inputs, which hold a 4.5 ns budget from the pin,
from line 1's group counter into its U register and from the write
broadcast into bank 2. The ECO stage took back all ten rounds of its
repair, because most of their cells did not route on this congested
layout (RCX-0953 in tools/logs/029-shared-reads-and-tag-strips.txt), so
none of these was repaired. A layout that routes with the overflow of run
028 was not reached in this run: the placement of every changed netlist
tried here overflowed on 30,000 tracks or more.

Not checked in this run: the hand-off views were not rebuilt (those of
run 028 stand in build/handoff only after ``make handoff``), and the
Gray skew report was not renewed (the own gray-buses check passed at ss
and ff). The surviving mutant at the deskew's ``head_valid & lane_up``
(lane 0's lane_up stuck at 1) changes the outcome only in the one cycle
in which a lane reset has reached lane_up and not yet cleared the lane's
head, which the specification does not time, so no bench case separates
it; it stays as a listed survivor (28 of 30 caught, 20 of 20 in control
logic).
