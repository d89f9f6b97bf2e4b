.. ---------------------------------------------------------------------------
.. 028-extraction-ties-and-hole-rules.rst  ECO extraction, tie stage, holes
.. ---------------------------------------------------------------------------

=======================================================================
Run 028: the ECO's extraction, a tie stage, and the router's hole rules
=======================================================================

All builds of this run were made on a new machine of the same kind, with
the tool versions of tools/README.rst, at 8 threads. The first build
(A below) reproduced the layout of run 026 exactly up to the router's
result: the same first global route (15,826 tracks over, 58.62% of the
tracks asked for, 11.37 m of wire), and sign-off's DRC markers at the
same two places. A whole flow to the GDS took about 35 minutes here.

1 Causes
========

Setup. Run 027 traced the step from the ECO stage's own timing to
sign-off's to the extraction (run 027 record, section 1): the platform's
pattern rules, with no resistance on the cuts, read about 0.3 ns more
slack on the long repeated wires than sign-off. With the kit's worst-case
rules and cut resistances in the ECO (trial a of run 027), sign-off read
-0.124 ns on two ends. The worst of these, lane1_data[2] into lane 1's
input register, runs through eleven cells over 6 ns. Traced through the
stages' databases (scripts of this run, not kept):

- After global placement, the input port's buffer (input767) stood at
  (147.8, 597.0) um, 390 um south of its port at (0.4, 987.7) um and of
  its register at (54.9, 959.8) um. The stock flow puts a buffer on each
  input before global placement, outside every fence, and the lane
  fences fill the west strip beside the lane pins, so the placer kept
  the buffers out of the strip: 127 of the 211 loads of input ports
  (scan_en aside) stood over 100 um from their port.
- The router then took that net's wire round the south-west of the die,
  and the ECO's repair hung seven repeaters along the detour, from
  (154.6, 19.0) to (799.0, 16.3) and back to (74.1, 962.9) um.
- The second end, lane 3's head_data[2] into u_deskew.release_data[98]
  (-0.077 ns), is a chain of 15 repeaters that the ECO hung on a long
  routed wire from lane 3 to the deskew.

Slew. Sign-off's slew misses (6,114 pins at ss) are scan-enable pins at
3.30 ns. The tree of flow/fanout_tree.tcl stands as built after the
placed design's first repair (1,534 buffers, depth 7), where mode func's
case analysis on scan_en leaves its upper levels, which span the die,
with 150 slew misses at ss when the case analysis is lifted. The setup
repair of flow/place_repair.tcl then reshaped it: 1,211 cells with
inverter pairs and 214 buf_2, and 2,573 slew misses with the case
analysis lifted. On the final layout the tree's level-2 nodes drive up
to 252 pins each.

npc.2. After the ECO, 37 of the 131 tie cells abut another cell (the
placement keeps them apart: none of the 103 abutted in the router's
result); the marker at (189.19, 1757.96) um is one of them.

m3.7. The marker at (1207.40, 488.34) um is a hole of 0.315 by 0.305 um
(0.096 um2, against 0.2 um2) inside one met3 polygon: one net's wire
closes a loop round it. The platform's technology LEF gives a least
enclosed area (MINENCLOSEDAREA) for met1 and met2 only, so the router
never checked met3 to met5 for the kit's rules m3.7, m4.7 and m5.7.
The layout tool's file of extra design rules takes the rule, but its
checker reports that it does not check it (tools/README.rst), so the
rule goes into the technology LEF that the layout reads.

2 Builds and trials
===================

========================== ============ ====================================
Build or trial             Judged by    Result
========================== ============ ====================================
A: run 026's flow with the ECO stage,   ECO before: setup -0.072 ns, hold
kit's worst-case rules     sign-off     +0.044 ns, 429 slew and 23
and cut resistances in     (slack,      capacitance pins; after 51 rounds:
the ECO and the final      electrical,  +0.002 ns, +0.044 ns, 19 and 0.
report (commits 76d14e4,   drc,         Sign-off: setup at ss -0.124 ns on
bf15f7f)                   routing,     2 ends (as trial a of run 027),
                           antenna,     slew 6,114 pins at ss, DRC m3.7
                           lvs)         and npc.2 as in run 026; routing,
                                        antennas and LVS pass; kept
tie cells given room on a  sign-off     37 tie cells moved, their nets
copy of A's ECO result,    (slack,      routed again with no violation;
in a session of its own    electrical,  slack and electrical exactly as A;
                           drc)         DRC: only m3.7 left; kept as the
                                        stage ties
tie padding set before     ECO stage    every round of the repair taken
the ECO's repair, on A's                back (the first lost 3.8 ns of
route                                   setup): -0.072 ns left; dropped
                                        (as trial g of run 027)
B: scan-enable slew        detailed     repair_design with scan_en's case
repaired after the placed  route        analysis lifted added 312 buffers
and the tree's setup                    after each repair (2,573 and 3,975
repairs                                 slew misses before, none after);
                                        first global route 22,087 tracks
                                        over; the router's call ended with
                                        338 markers and three more calls
                                        left 51; dropped
C1: input buffers in their detailed     186 input buffers placed in their
loads' fence, beside the   route        loads' fence at its point nearest
port                                    the port; first global route
                                        19,720 tracks over; the router
                                        stalled at 400 to 430 violations
                                        from its 16th to its 22nd
                                        iteration; stopped
C2: C1, the tree repaired  detailed     the tree held (1,617 cells) from
in its own stage with      route        the placed repair on; first global
scan_en free and held                   route 25,587 tracks over; 2,214
from then on                            violations at the 8th iteration;
                                        stopped. (A first try that also
                                        held the tree's nets stopped in
                                        the clock tree step, whose gate
                                        copies connect to them.)
========================== ============ ====================================

Trials on the ECO stage alone, each on a copy of A's router result:

========================== ============ ====================================
Trial                      Judged by    Result
========================== ============ ====================================
input port chains moved    ECO stage    50 ports, 105 buffers moved and
before the repair                       routed with no violation; then
                                        every round of the repair taken
                                        back: -0.072 ns and 420 slew pins
                                        left; dropped
the layout tool's own       ECO stage    its model read setup at -10.6 ns
sign-off model set during               before the repair; after it, with
the repair                              the model taken off, -1.700 ns;
                                        dropped, and the same with the
                                        repair's widest gains stopped
input port chains moved    sign-off     on A's ECO result: 50 ports and
after the ECO, with the    (slack,      128 buffers moved, hold lost
tie cells, hold repaired   electrical)  (-0.044 ns), then 97 hold buffers;
                                        sign-off setup at ss -0.065 ns on
                                        2 ends (lane 3 into the deskew
                                        left, lane 1's input closed);
                                        kept as the stage edits
repair_design in the edit  edit stage   293 buffers on 170 nets; their
stage for the ECO's slew                routes overflowed (1,387
and capacitance misses                  violations, setup -1.0 ns), and
                                        the stage stopped on them; dropped
========================== ============ ====================================

B and C2 are the fifth and sixth attempts at the scan-enable slew (runs
026 and 027 records hold the first four). Like C1 they moved the first
global route by 25 to 60% and left the detailed route open, where the
route of run 026 closes in one more call.

3 Hole rules in the technology LEF
==================================

A3 is A with the ties stage and the layout's run-time technology LEF
(flow/flow.mk), which adds MINENCLOSEDAREA of 0.2, 0.2 and 0.14 um2 to
met3, met4 and met5. Placement and first global route came out exactly
as A's (15,826 tracks over); the detailed route differed from its first
pass and closed with no marker and no open net after one more call.
Sign-off's DRC found no marker. The ECO on this route kept one round of
twelve (before: setup -0.116 ns, 413 slew and 22 capacitance pins; after:
-0.052 ns, 312 and 20), and sign-off read setup at ss -0.291 ns on
lane2_data[22] and -0.019 ns on cfg_wdata[18], with 21 lane 2 input pins
over their capacitance limit (lane2_data[22] driving 900 fF): the same
input-port detours as on A's route, there on lane 2. With the edit stage
(input chains, tie cells, hold), diodes and dummy loads of the router's
antenna cure moving with the chains, no input port is over its limit.

4 Build of run 028
==================

The flow of commit d052624 (the extraction of section 1, the hole rules
of section 3, and the edit stage with input chains, tie cells and hold),
``make gds THREADS=8``:

- Placement and first global route as in run 026 (placed setup +0.62 ns;
  15,826 tracks over); the router's call ended with 286 markers and open
  nets, and one more call left none.
- ECO stage: before, setup at ss -0.116 ns, 413 slew and 22 capacitance
  pins; one round kept in twelve; after, -0.052 ns, 312 and 20, hold
  +0.044 ns, no antenna net (its own timing).
- Edit stage: 52 input ports, 158 cells of their chains (buffers, hold
  buffers, diodes and dummy loads) placed beside port and logic; 29 of 125
  tie cells given room; routed with no violation; hold fell to -0.272 ns
  on 7 ends and 119 hold buffers brought it to +0.127 ns; setup -0.052 ns,
  291 slew and 16 capacitance pins on its own timing.
- Flow gate: setup at ss -0.092 ns (TNS -0.32 ns) on the final
  extraction, metal fill counted; hold met at ss and ff; no router
  violation or open net.

A clean clone of commit d052624 with the pending rows of section 6 passed
``.ci/run`` with an empty HOME in 44 minutes, beside the whole sign-off
run below, and rebuilt the same layout (the same flow-gate figures).

5 Whole sign-off
================

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` on the build
above, about 45 minutes. SIGNOFF OPEN: 27 groups passed, slack and
electrical open.

============================ ========================== ==========================
Item                         Run 026                    Run 028
============================ ========================== ==========================
Routing, LVS, antennas       pass                       pass
DRC markers                  2 (m3.7, npc.2)            0
Setup at ss                  -0.299 ns, 32 ends         -0.019 ns, 1 end
                                                        (cfg_wdata[18])
Output setup at ss           -0.014 ns (cfg_rdata[11])  met
Hold, both modes             met (+0.031 ns)            met (+0.052 ns)
Recovery and removal         met                        met
Slew pins at ss              6,107                      6,321 (5,593 scan enable)
Capacitance pins at ss       0                          17 (21 in mode shift)
core_clk at ss (own check)   3.468 to 4.114 ns, skew    3.574 to 4.311 ns, skew
                             0.646 ns                   0.737 ns
IR drop, worse rail          0.12%                      0.12%
Power, workload at tt        323 mW                     322 mW
============================ ========================== ==========================

A whole sign-off run on A with the ties stage (commit d3384a4), made
before the hole rules and the input chains, read: SIGNOFF OPEN, 26 groups
passed; DRC m3.7 only, setup at ss -0.124 ns on 2 ends, slew 6,114 pins,
no capacitance miss; own clock-tree check 3.562 to 4.276 ns. Its
runs/signoff.csv was replaced by that of the run above.

- Setup: the one end left is the register port's input cfg_wdata[18],
  whose logic lies about 1,000 um from its pin on the north edge, beyond
  the 150 um within which the edit stage mends input chains.
- Capacitance: long nets of the ECO's repair that its taken-back rounds
  left; repair_design in the edit stage overflowed the route (section 2).
- core_clk: the own check now reads the final extraction with the kit's
  worst-case rules, cut resistances and metal fill, which moves the late
  sinks about 0.2 ns later than run 026's platform rules did; the latest
  sink is in line 0's delay accumulator, as before.

6 Pending rows
==============

signoff/pending lists slack and electrical of sign-off, the own
clock-tree check and the flow gate's setup at ss, each with its figure
from this run; the DRC row and the flow gate's hold row at ff went.
