.. ---------------------------------------------------------------------------
.. 020-hub-column-room.rst   Room in the hub column: sites, straps, fences
.. ---------------------------------------------------------------------------

=======================================================================
Run 020: room in the hub column, wider strap pitch, fenced accumulators
=======================================================================

1 Cause
=======

The placed DEF of run 019 was measured with
``scripts/analysis/region_area.py``. The hub column between the tables
(x 2,206 to 2,900 um, y 480 to 1,760 um) holds 0.642 mm2 of cells in
0.888 mm2, or 72%: the arbiter 0.226 mm2 (its twelve replay queues
0.171 mm2, 16,556 cells), the assemblies 0.174 mm2, layout buffers and
top-level cells 0.147 mm2 and the crossbar 0.032 mm2. The rest of the
block averages 19%. The placement repair of run 019 started from -6.38 ns
and inserted 18,842 buffers, most of them on the offers, each of whose
bits reaches the eight entries of all twelve replay queues.

The layout itself can only give the hub more room or more tracks: the
outline is at its area limit and its aspect ratio is fixed by the
requirements, and the RTL is frozen. The trials below look at both.

2 Trials at the global route
============================

Each trial was built from the netlist of run 019 to the global route in a
build folder of its own (4 threads; the build is the same at 8 threads).
The figures are listed in the following table. Demand and overflowing
tracks are from the global router's final congestion report, the tightest
gcell from its first warning, Hub V / H is the overflow that
``congestion_boxes.py`` sums over the box (2247, 799) to (2889, 1443) um,
and WNS is the setup slack at ss after the repair on the global routes.

==================================== ======== ========= ======= ========= =============== ========
Trial                                Demand   Over-     Wire    Tightest  Hub V / H       WNS
                                              flowing   (m)     gcell                     (ns)
==================================== ======== ========= ======= ========= =============== ========
Run 019 (commit 2faa53c)             61.21%   150,648   11.95   423%      34,240 / 23,268 -0.011
Corner: assemblies beside the        67.71%   191,161   13.09   966%      17,361 / 9,501  -1.276
tables, rest at the column ends
Corner, density 0.55, assemblies     72.77%   196,696   13.92   1,324%    18,165 / 8,761  -1.828
at 0.50
Mouth: assemblies in the east        69.13%   231,547   13.17   1,089%    21,209 / 8,311  -1.452
480 um of channels A and C
D1: met4 straps 108.8 um apart       59.52%   133,750   11.92   414%      29,227 / 22,302 +0.032
D2: D1, placement not timing-driven  60.38%   141,120   12.07   364%      30,480 / 20,594 -0.804
D3: met4 straps 217.6 um apart       59.23%   132,566   11.98   416%      28,054 / 22,795 -0.085
E1: D1, hub and assembly regions     59.64%   115,969   11.93   395%      25,127 / 17,083 -1.328
at 0.60
E2: D1, 20 um strip east of the      61.41%   167,767   12.27   531%      32,279 / 26,176 -1.656
banks instead of 40 um
E3: D1, placement not routability-   59.17%   143,995   11.85   454%      26,885 / 24,546 -0.928
driven
F1: E1 and delay accumulator fences  59.71%   117,839   11.93   395%      18,317 / 14,149 -0.598
F2: D1 and delay accumulator fences  61.63%   153,503   12.31   594%      30,928 / 24,656 -0.528
==================================== ======== ========= ======= ========= =============== ========

- With the assemblies out of the column (corner and mouth), the hub box's
  overflow halved, as expected from its cell area. But the strips beside
  the tables are 148 um wide, and the assemblies' own wires overflowed
  there up to 966% (corner); in the channel mouths they met the read
  buses (mouth). Both also pushed the delay accumulators away from the
  tables and the address maps, and setup at the global route fell to
  -1.3 to -1.8 ns on the accumulators' adders and on the stream outputs.
  Not kept; the options stay in flow/regions.tcl (commit c13aa86).
- The met4 straps and their via stacks to the rails take met2 to met4
  tracks. At twice the pitch (D1) the router had 2.9% more tracks, and
  the overflow fell by 11% with setup met. Four times the pitch (D3) gave
  no more. Kept at 108.8 um (commit 597d8d3).
- Hub and assembly regions at 0.60 (E1) fill the column and cut the
  overflow by another 13%. In that trial one of line 1's delay
  accumulators was placed on both sides of bank row 4 (its flops spread
  from y = 1,714 to 2,230 um) and its own adder missed by 1.33 ns. Fences
  for the accumulators (F1) keep each in its channel's east part and the
  strip beside its table; with them the overflow stayed within 2% of E1,
  the hub box's vertical overflow fell to 18,317, and channel B took more
  horizontal overflow (12,806 against 6,803). Kept (commit 01c79ba).
- Placement without timing weights (D2), without routability inflation
  (E3), with a narrower strip east of the banks (E2) and with the fences
  alone (F2) were worse. F2 against D1 shows how far single trials scatter
  at this congestion: the fences alone moved the overflow by 15%.

3 Run
=====

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` at commit
bb8a874 (the netlist of run 019, the met4 pitch of D1 and the regions
of F1) built the layout from the netlist to the GDS and ran the whole
sign-off command and the own checks. Its global route equals trial F1's
(59.71%, 117,839 tracks), so the build is the same at 4 and 8 threads.
The router stopped after three rounds with 454,853 violations, against
526,135 in run 019.

The verdict was SIGNOFF OPEN: 22 checks passed and the same 7 as in run
019 are open. The open figures are listed in the following table against
run 019.

=============== ============================== ==============================
Check           Run 019                        Run 020
=============== ============================== ==============================
routing         47,731 rule violations and     48,459 rule violations and
                343,637 shorts                 296,372 shorts
drc             117,649 markers                101,887 markers
lvs             1,366 shorts, 2,017 points at  1,224 shorts, 2,158 points at
                the SRAM edges                 the SRAM edges
antenna         1,661 nets                     1,599 nets
setup at ss     -0.412 ns (5 ends)             -0.769 ns (99 ends)
hold, func      -0.068 ns at tt, -0.073 ns at  met
                ff (up to 5 ends)
hold, shift     -0.129 ns at tt, -0.117 ns at  -0.029 ns at tt, -0.042 ns at
                ff (up to 46 ends)             ff (up to 25 ends)
clock slew, tt  204 ps on 1,120 pins           193 ps on 780 pins
electrical      3,297 pins over slew, 13 over  2,578 pins over slew, 13 over
                capacitance                    capacitance
core_clk (own   3.28 to 4.53 ns at ss, skew    3.43 to 5.07 ns at ss, skew
check)          1.25 ns at ss, 0.77 ns at tt   1.64 ns at ss, 0.97 ns at tt,
                                               0.67 ns at ff
=============== ============================== ==============================

The shorts, DRC markers, antennas, slews and hold misses fell with the
overflow. The worst setup path now runs from line 0's U register
(gen_line[0].u_delay_accum.u_frame[11]) into the arbiter's room register
room_both[5][3]: the accumulator fence took the U register into channel
A, about 700 um from the arbiter, while its frames decide next_ready and
so the rooms in the same cycle. Run 021 moves it. The latest core_clk
sink is in the deskew unit in the west strip (u_deskew.release_data[21]).

Power at tt is 308.5 mW on the workload, static IR drop is 0.144% on VGND
and 0.113% on VPWR (against 0.097% in run 019, with half the met4
straps), coverage is 99.38% of lines and 98.63% of branches, and 28 of 30
mutants are caught. The other own checks pass: scan shift through 16
chains of 1,139 flops, reset state, Gray buses, utilization 38.3% and
SRAM ports. The figures that run 020 recorded were not committed;
runs/signoff.csv holds those of run 021.

4 Not checked
=============

The trials were not routed in detail, and their timing rests on the global
routes' estimates. Timing, slew and the clock figures of the sign-off run
rest on parasitics of a shorted route. The DRC deck's density rules were
not run.
