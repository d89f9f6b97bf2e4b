.. ---------------------------------------------------------------------------
.. 024-queues-at-banks.rst  Replay queues beside their banks (revision 1)
.. ---------------------------------------------------------------------------

=====================================================================
Run 024: replay queues beside their banks (revision 1)
=====================================================================

1 Cause
=======

The first global route of run 023 overflowed on 94,796 tracks, nearly
half of them in the hub column between the tables. Across that region the
placed nets needed about 1,340 tracks of vertical wire against about
1,660, and the offers into the twelve replay queues and the queues
themselves took 613 of them (scripts/analysis/vertical_demand.py). Revision
1 of the specification (sections 3.2, 4.2, 4.6 and 11) moves each bank's
queue, grant select and read-port register into the bank's port-0 strip
and keeps only the accept loop in the hub, which sends the accepted offers
out on a registered offer broadcast (stage B). Synthesis of the new RTL
gives 89,675 cells against 95,720, the arbiter 21,473 um2 against 189,319,
and each bank's logic about 14,400 to 14,900 um2 against 2,900.

2 Floorplan
===========

The bank strips are now sized from their cells at 60% (40.8 um; 14 um in
run 023). The accumulators had filled the east parts of channels A and C,
which the taller strips narrow, and the hub column had room to spare once
the queues left it (hub region 52,625 um2 against 259,559). Four settings
were judged at the first global route of the new netlist, each built to
the global route at 8 threads. Overflow is counted by region from the
congestion report (scripts/analysis/congestion_boxes.py, which reads the
20,000 most congested gcells), horizontal and vertical, and WNS is that of
the repair after the global route at ss.

=============================== ========= ============== ============== ======
Trial                           Over-     Hub column     Channels A, B, WNS
                                flowing   H / V          C, H           (ns)
=============================== ========= ============== ============== ======
Run 023 (queues in the hub)     94,796    10,073/22,191  4,401/2,167/   -1.20
                                                         4,530
a: accumulators in channels A   220,773   1,399/16,443   41,471/2,059/  not
and C from x = 123 um                                    33,145         kept
b: accumulators at the hub      98,538    6,612/19,169   15,327/7,226/  not
column's ends, beside the tables                         4,745          kept
c: b, growth held at the die    89,540    13,633/19,283  7,745/4,303/   -2.80
limit, channel B taller                                  5,291
d: c, read strip takes the      51,428    13,375/12,502  3,558/754/     -0.44
capture register's cone (kept)                           5,036
=============================== ========= ============== ============== ======

In trial a each accumulator's 32 channel values gathered along its
channel into the U register in the hub (74,616 tracks over in channels A
and C, mostly horizontal). In trial b the accumulators take the strip west
of their table and the end of the hub column next to it, at 70%. In trial
c the die returns to its limit (growth 1.164, 6.499 mm2, since the netlist
is 5% smaller), and the least channel heights go from 45/170/75/170/45 to
40/165/95/165/40 um, because each result now carries its 11-bit tag (162
bits in channel B). Its worst path ran from bank 7's read data through a
load select that stood in the port-0 strip, across the macro and back
(-2.80 ns): only the cells on the read-data nets had joined the port-1
strip. Trial d puts the whole cone from the read data to the capture
register into that strip, and the overflow fell by 43%, the wire from
12.43 to 10.83 m, and the demand from 64.6% to 55.8%.

The placed densities by region of trial d are listed in the following
table (the floorplan's region report).

===================== ============ ============ =========
Region                Cells        Area (um2)   Density
===================== ============ ============ =========
Bank port-0 strips    1,490-1,584  28,003 each  54.7-56.4%
Bank port-1 strips    61-62        5,464 each   18.9-19.3%
Hub (accept loop,     5,272        84,102       62.1%
address maps)
Assemblies, each      9,844-9,877  178,476-     59.9-60.0%
                                   179,760
Accumulators, each    16,471-      226,812-     69.8-69.9%
                      16,670       227,400
Lanes, each           1,704-1,762  43,803-      59.9-60.0%
                                   44,361
===================== ============ ============ =========

Setup at ss after the tree of trial d, on placement parasitics with 5%
derate (scripts/analysis/stage_paths.tcl), on the offer broadcast (stage
B, hub register to each bank's offer register) was 3.74 to 5.16 ns and on
the queue stage (Q, into the read-port register) 1.71 to 2.73 ns, over
banks 0, 2, 3, 5, 6, 8, 9 and 11, the corner and middle banks of each row
(review case R18). Trial c gave 3.50 to 5.17 and 0.92 to 2.84 ns.

The hub column is not yet free of overflow: it holds 25,877 of the 51,244
tracks listed, and the channel mouths and gaps most of the rest.

3 Run
=====

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` at commit
43fa7ac built the layout of trial d to the GDS (10 minutes) and ran the
whole sign-off command and the own checks (49 minutes in all). The
floorplan is 6.499 mm2 with channels of 44.5, 183.5, 105.6, 183.5 and 44.5
um (south first), and the placement repair ended at +0.92 ns. The router
left 154,548 violations after seven rounds (293,170 in run 023) and 33
opens, and every signal net has wire. The flow gate: no unconstrained
endpoint, no unmatched constraint, the macros legal, every supply pin
connected; open are the router's opens and violations and setup at ss in
the flow's own timing (WNS -0.744 ns, TNS -1.66 ns).

The run ended SIGNOFF FAIL, because the pending row for parasitics no
longer had a miss to cover: every net now has wire and the parasitics pass
at every corner. The row was dropped (``signoff run --only parasitics``
then passed), so the layout stands at SIGNOFF OPEN with 22 checks passed
and seven open, each on a pending row with this run's figures. The open
figures are listed in the following table against run 023.

=============== ============================== ==============================
Check           Run 023                        Run 024
=============== ============================== ==============================
routing         58,764 rule violations and     32,480 rule violations and
                184,626 shorts, 1 open net     86,359 shorts, no open net
drc             87,877 markers                 39,574 markers
lvs             1,105 shorts, 1 open, 1,975    679 shorts, no open, 202
                points at the SRAM edges       points at the SRAM edges
antenna         1,552 nets                     1,668 nets
parasitics      1 net partial                  met
setup at ss     -0.893 ns (172 ends)           -0.571 ns (4 ends)
output setup    -0.278 ns (14 ends)            met
recovery        -0.585 ns (6 ends)             met
hold, func      met (+0.094 ns at ff)          met (+0.085 ns at ff)
hold, shift     -0.191 to -0.203 ns (5 ends)   met (+0.082 ns at ff)
clocks          192 ps of slew at tt on 653    184.8 ps of slew at tt on 705
                pins                           pins; port skew met
electrical      2,953 pins over slew, 8 over   3,036 pins over slew, 12 over
                capacitance                    capacitance
core_clk (own   3.44 to 4.42 ns at ss, skew    3.47 to 4.52 ns at ss, skew
check)          0.98 ns at ss, met at tt       1.05 ns at ss, 0.69 ns at tt,
                                               met at ff (0.49 ns)
=============== ============================== ==============================

- The router's rule violations fell by 45%, the shorts by 53% and the DRC
  markers by 55%; LVS has no open and a third of its shorts. They still
  lie mostly in the hub column at channel B's level (x = 2,220 to 2,550
  um, y = 800 to 1,450 um), where the first global route overflows.
- The worst setup path lies inside line 1's delay accumulator
  (u_frame[52] to u_frame[35], -0.571 ns, 4 ends); the accumulators now
  sit at the north and south ends of the hub column. The long grant wire
  of run 023 is gone with the queues: stage B has 3.74 ns and stage Q
  1.71 ns or more after the tree.
- The output setup, the recovery of the core reset into the far banks and
  hold in mode shift are met on this layout. Nothing was changed for them
  at their cause: the output copies of the beat and head registers came
  with revision 1, and the reset and shift-hold paths moved with the
  placement. They are not closed by design and may return.
- The slew misses are led by the scan enable of the deskew's release_data
  registers (4.02 ns at ss), a net that the repair left without a proper
  tree, and the clock-pin slew by the leaf trees of the accumulators in
  the hub column.

Power at tt is 317.7 mW on the workload (315.4 mW in run 023), static IR
drop 0.153%, coverage 99.40% of lines and 98.65% of branches, and 28 of 30
mutants with all 20 control mutants are caught. The own checks other than
the clock tree pass: scan shift through 16 chains of 1,116 or 1,117
flops, reset state, rx_clk skew (at most 0.031 ns), Gray buses, the
outline (growth 1.165 against 1.170 recorded at the die limit, aspect
1.299, 6.499 mm2, 35.8% as built) and SRAM ports. runs/signoff.csv holds
the figures that this run recorded.

The check lines of the whole sign-off run at commit 43fa7ac, the verdict
and the own checks' lines, copied from the log of ``make signoff``; each
check's item lines are left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        20 of 20 items passed, 48 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  crossings    9 of 9 items passed, 195 s
    OPEN  antenna      0 of 1 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  macros       11 of 11 items passed, 288 s
    FAIL  parasitics   3 of 4 items passed, 396 s
    OPEN  electrical   11 of 19 items passed, 396 s
    OPEN  slack        41 of 42 items passed, 400 s
    PASS  corners      12 of 12 items passed, 400 s
    PASS  power        7 of 7 items passed, 748 s
    PASS  exceptions   3 of 3 items passed, 884 s
    OPEN  clocks       20 of 22 items passed, 884 s
    PASS  constrained  19 of 19 items passed, 885 s
    PASS  sdc          27 of 27 items passed, 885 s
    PASS  ir           2 of 2 items passed, 905 s
    PASS  rtl          7 of 7 items passed, 1046 s
    PASS  gatesim      24 of 24 items passed, 1068 s
    OPEN  routing      4 of 20 items passed, 1197 s
    PASS  mutants      2 of 2 items passed, 1212 s
    OPEN  lvs          8 of 11 items passed, 1231 s
    OPEN  drc          3 of 17 items passed, 2093 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tsu (not signed off): 21 passed; failed: parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    scan_shift: PASS 16 chains of 1116 to 1117 flops, 56-bit pattern
    reset_state: PASS 21 control outputs known on rtl, netlist
    clock_tree: FAIL over the limits: core_clk at ss, tt
    gray_buses: PASS 8 buses at ss and ff within 4.5 ns and 1.0 ns spread
    utilization: PASS growth 1.165 (recorded 1.170), aspect 1.299, die 6.499 mm2, as built 35.8%
    sram-ports: PASS 766 SRAM address, data, write-enable and mask bits of 14 macros, no reset in their cones

After the run, one more trial was judged at the global route (6 threads,
so not comparable exactly with the runs at 8): trial e, least channel
heights of 40/155/115/155/40 um (built 44.5/172.3/127.9/172.3/44.5),
because the nets that cross x = 2,000 um in channel B filled its tracks
(319 against 318) while channels A and C used 82% and 67% of theirs. It
overflowed on 62,095 tracks (hub column 10,945 horizontal and 14,477
vertical; channels A, B and C 6,636, 1,506 and 7,034 horizontal) with WNS
-0.67 ns, worse than trial d, and was not kept. Trial f kept the
accumulators' U registers with their accumulators instead of in the hub,
since each accumulator now sits at an end of the hub column and its
32 channel values run to the U register in the middle. It overflowed on
57,423 tracks (hub column 10,203 and 13,155; channels A, B and C 3,139,
2,985 and 4,073) with WNS -0.18 ns, and was not kept either. Trial d built
again at 6 threads gave the same 51,428 tracks, so trials e and f compare
with it directly.

4 Not checked
=============

- DRC density rules were not run (the deck's density step is off), and no
  ECO was made: the route does not close, so an ECO on this layout would
  rest on shorted wires.
- The detailed route of this run was made although the hub column is not
  free of overflow, which the closure plan asks for before detailed
  routing is tried. It is the route that ``make gds`` and CI build, and it
  is recorded here for its figures, not as a closure attempt.
- The results into both lines' X registers were not moved: the
  assemblies already sit between the mouths that their results enter
  (south strip and channel B for line 0, channel B and north strip for line
  1), and their share of the hub column's overflow was not measured
  separately.
- Trials a and b were not timed after the global route (their reports
  were overwritten by the next trial), and no trial was repeated at
  another thread count.
