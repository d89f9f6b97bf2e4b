.. ---------------------------------------------------------------------------
.. 019-hub-regions.rst      X register a line, top-level cells fenced
.. ---------------------------------------------------------------------------

=====================================================================
Run 019: an X register for each line, the top-level cells in the hub
=====================================================================

1 Cause
=======

The layout of run 018 was built again by CI in a clean clone of commit
6999480, with the same global route as run 018 (64.17% of the tracks
asked, 172,592 overflowing). Its placed DEF and congestion report were
read with two scripts added in this run:

- ``scripts/analysis/congestion_boxes.py`` sums the overflow of the 20,000
  most congested gcells that the router lists by box and direction. On
  the hub region between the tables, (2247, 799) to (2889, 1443) um, it
  finds 45,069 tracks of vertical and 17,543 of horizontal overflow, the
  largest share of the die.
- ``scripts/analysis/vertical_demand.py`` charges each net the part of its
  pins' y extent inside that box. It finds 1,959 tracks' worth of vertical
  wire against 1,810 tracks on met2 and met4 after the router's reduction,
  and about 580 of them belong to the crossbar: its selects and their
  1,280 outputs ran from the one shared X register in the middle of the
  hub to the assemblies south and north of it. The address maps' offers
  (371) and the replay queues (346) come next.

The tightest gcell (568%, at (2180, 1532) um) lay in the 40 um strip
between bank column 3 and the hub regions. The cells that synthesis
leaves at the top level (about 6,400, named _N_: logic that it moved
across module borders) had no region, and about 1,600 of them were placed
in that strip, beside the placement buffers; in trial B below, the line
controllers and the register file crowded it as well.

2 Trials at the global route
============================

Each trial was built to the global route in a build folder of its own (4
threads) and compared with the CI build of run 018 (8 threads). The
figures are listed in the following table. Hub V and H are the vertical
and horizontal overflow that ``congestion_boxes.py`` sums over the 20,000
listed gcells in the box (2247, 799) to (2889, 1443) um, and WNS is the
setup slack at ss after the repair on the global routes.

=================================== ======== ========= ======= ========= =============== ========
Trial                               Demand   Over-     Wire    Tightest  Hub V / H       WNS
                                             flowing   (m)     gcell                     (ns)
=================================== ======== ========= ======= ========= =============== ========
Run 018 (CI build of 6999480)       64.17%   172,592   12.37   568%      45,069 / 17,543 -0.428
Stream pins beside each assembly    64.17%   172,592   12.37   568%      same            -0.428
Outline at aspect 1.4               64.45%   173,811   12.40   429%      --              -0.722
A: X register for each line, both   63.54%   149,546   12.30   385%      21,553 / 11,683 -0.564
copies in the hub region
B: copies in the assembly regions   64.41%   178,420   12.51   967%      --              --
C: top-level cells in the regions,  63.31%   162,803   12.23   495%      62,016 / 23,952 -1.188
RTL of 6999480
D: B and C                          61.61%   154,443   11.99   877%      32,172 / 21,028 -0.708
E: D, assemblies at 0.65            61.75%   160,554   12.05   406%      31,586 / 25,322 -0.903
F: D, hub 0.66, assemblies 0.65     61.21%   150,648   11.95   423%      34,240 / 23,268 -0.011
G: A and C, hub 0.66, assemblies    61.70%   154,846   12.01   473%      34,118 / 19,394 +0.03
0.65
H: A, hub 0.66, assemblies 0.65     62.71%   169,958   12.20   418%      31,049 / 27,763 -1.022
=================================== ======== ========= ======= ========= =============== ========

- The stream pins were limited to a span beside each line's assembly
  instead of half the hub's edge each. The pin placer had already put
  them there (fp_data[255] at y = 715.7 um either way), and the layout was
  the same. Not kept.
- The outline at an aspect of 1.4 instead of 1.3 widens the east column
  from 663 to 798 um and cuts the read channels from 170 to 144 um, and
  the overflow moved from the hub to the channels. An aspect of 1.5 leaves
  the write strips at 54.1 um, under their 55 um, and the floorplan
  refused it. Not kept.
- An X register for each line (commit 312b8d3) takes the crossbar's
  selects out of the middle of the hub: with both copies in the hub region
  (A) its vertical overflow halved. Fenced with the assemblies (B, the
  region patterns of commit 329d0ed without the top-level cells), the
  copies left their selects, which synthesis puts at the top level, with
  no region, and the strip west of the hub reached 967%.
- The top-level cells join the hub-column region that holds most of the
  cells they share nets with, when these outnumber their neighbours
  outside the regions (commit 329d0ed): 4,240 cells with the X register
  copies, 5,172 without. Without the copies (C) they crowd the hub region.
- Packing the regions at 0.66 (hub) and 0.65 (assemblies) instead of 0.62
  and 0.55 leaves more of the column's height to the units around them
  (155 um in F, against 22 um in D).

Trials A, D, F and G lie within 4% of one another in overflow, while
their setup slack differs by up to 0.7 ns, and H, which differs from A
in its densities only, lost 20,000 tracks and 0.46 ns; single trials at
this level of congestion are noisy. F, with the least demand and wire and
a setup slack within 0.02 ns of met, was kept (commit 329d0ed).

A build of the kept changes with a hold margin of 0.30 ns in mode shift
(commits ef80438 and a19a3a5) inserted 14,875 hold buffers after the tree,
nearly one for every scan link, against 68 at 0.15 ns. It was stopped
after its global route (147,905 tracks overflowing, WNS -1.848 ns on a
reset recovery path) and the margin was reverted (commits 15b8c3f and
2faa53c).

3 Run
=====

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` at commit
2faa53c built the layout from the netlist to the GDS and ran the whole
sign-off command and the own checks. Its global route equals that of the
last trial above (61.21%, 150,648 tracks, 11.95 m), since the build is
the same at 4 and 8 threads.

The layout is compared with run 018 in the following table. Demand and
overflow are from the first pass of the global route, and the router's
count is that of its last pass.

=============================== ============== ==============
Figure                          Run 018        Run 019
=============================== ============== ==============
Synthesized cells               98,007         99,614
Route demand                    64.17%         61.21%
Overflowing tracks              172,592        150,648
Tightest gcell                  568%           423%
Global wire length              12.37 m        11.95 m
Setup at ss after the global    -0.428 ns      -0.011 ns
route repair
Router violations               582,530        526,135
Router opens                    16             15
=============================== ============== ==============

The route still stops after its first passes (the router's log excerpt is
in tools/logs/019-hub-regions.txt). The congestion picture of the README
shows the overflow that is left in the hub region, where the address
maps' offers are now the largest vertical demand (523 of 1,619 tracks'
worth across the box of section 1, by ``vertical_demand.py``), followed by
the replay queues (344) and the results that cross to the other line's X
register copy (177).

4 Sign-off
==========

``make signoff`` took 65 minutes, the build included. The verdict was
SIGNOFF OPEN: 22 checks passed and 7 are open under their pending rows
(routing, antenna, drc, lvs, slack, clocks, electrical). The open figures
are listed in the following table against run 018.

=============== ============================== ==============================
Check           Run 018                        Run 019
=============== ============================== ==============================
routing         49,256 rule violations and     47,731 rule violations and
                385,114 shorts                 343,637 shorts
drc             123,346 markers                117,649 markers
lvs             1,308 shorts, 993 points at    1,366 shorts, 2,017 points at
                the SRAM edges                 the SRAM edges
antenna         1,596 nets                     1,661 nets
setup at ss     -0.347 ns (49 ends)            -0.412 ns (5 ends)
hold, func      met                            -0.068 ns at tt, -0.073 ns at
                                               ff (up to 5 ends)
hold, shift     met at ss, -0.095 ns at tt,    met at ss, -0.129 ns at tt,
                -0.100 ns at ff (up to 29      -0.117 ns at ff (up to 46
                ends)                          ends)
clock slew, tt  182 ps on 651 pins             204 ps on 1,120 pins
electrical      2,513 pins over slew, 8 over   3,297 pins over slew, 13 over
                capacitance                    capacitance
core_clk (own   3.60 to 4.49 ns at ss, skew    3.28 to 4.53 ns at ss, skew
check)          0.89 ns at ss, met at tt and   1.25 ns at ss and 0.77 ns at
                ff                             tt, met at ff
=============== ============================== ==============================

The routing and DRC figures fell with the overflow, while the timing,
slew and clock figures rose. They rest on parasitics of a shorted route,
and the worst slews sit on the nets that now cross the hub to the X
register copies (u_read_xbar.line_data[0][10][14]/D at 2.53 ns at ss).
The new hold misses in mode func are scan links between neighbouring
delay accumulator flops; the flow's own timing shows the same path at ff
(-0.047 ns), now listed as flow-slack-hold-ff.

Power at tt is 308 mW on the workload, static IR drop is 0.097% and
passes, coverage is 99.38% of lines and 98.63% of branches, and 28 of 30
mutants are caught. The other own checks pass: scan shift through 16
chains of 1,139 flops, reset state, Gray buses (at most 2.54 ns and a
spread of 0.68 ns at ss), utilization 37.9% and SRAM ports.
runs/signoff.csv holds the figures that this run recorded.

5 Not checked
=============

Timing on this layout rests on parasitics of a shorted route. The DRC
deck's density rules were not run. The X register copies were not given
a design review case: the specification's units, stages and results are
unchanged, and the bench passes all twelve runs against the reference
model with the same figures. The trials of section 2 were not routed in
detail.
