.. ---------------------------------------------------------------------------
.. 023-bank-port-fences.rst  Bank ports into channels A and C, fenced
.. ---------------------------------------------------------------------------

=====================================================================
Run 023: bank ports face channels A and C, with fenced port logic
=====================================================================

1 Cause
=======

On the placed layout of run 022 no cell stood in the south or north
strip. The write-port and read-address registers of the banks in rows 1
and 4, with their lane selects, sat in channel B and the column gaps,
about 1,000 um from their pins. Each bank's logic followed the write
broadcast, whose bits reach all twelve banks, to the middle of the die, so
the write data and row nets of six banks ran up or down a 30 um gap past
a whole bank row. The read-address registers of all banks sat east of x =
1,658 um. The cells were counted by box on the placed DEF
(``tsu_placed.def``) with a one-off script (not committed).

Two changes follow. Each bank's port logic is fenced beside its own pins
(``flow/regions.tcl``): a 14 um strip along the macro's port-0 edge takes
the write port, the lane select and the read-address registers (seven of
port 1's nine address pins lie on the port-0 edge or on the port-0 half of
the side edge), and an 8 um strip along the port-1 edge takes the capture
register with its half select, whose data pins lie on that edge. With
port 0 facing the south strip, channel B and the north strip, as up to run
022, the broadcast must then reach three channels. Rows 1 and 3 are
therefore mirrored about x (``flow/macro_place.tcl``), so that port 0 of
rows 1 and 2 faces channel A and that of rows 3 and 4 channel C, each one
bank row from the broadcast's source, and the results leave through the
south strip, channel B and the north strip (specification, sections 8.3,
8.4 and 8.7).

2 Trials at the global route
============================

Each trial was built from the netlist of commit 07d1294 to the global
route in a build folder of its own; the lines behind the table are in
tools/logs. Demand, overflow and wire are the
first global route's, and WNS is that of the repair after it at ss. Two
builds of one setting at 6 and 8 threads gave the same figures.

==================================== ======== ========= ======= =========
Trial                                Demand   Over-     Wire    WNS
                                              flowing   (m)     (ns)
==================================== ======== ========= ======= =========
Run 022 (port 0 to the south strip,  57.85%   106,286   11.46   -0.64
channel B, north strip; no fences)
a: bank fences                       64.92%   137,158   12.63   -0.89
b: a, SRAM top edges 0.8 um above    65.16%   119,486   12.66   -0.17
the router's 6.9 um grid (1.5 um in
run 022)
e: run 022, top edges at 0.8 um      57.76%   113,919   11.46   -1.77
d: bank fences, port 0 to channels   62.72%   94,796    12.26   -1.20
A and C (kept)
d, top edges at 0.8 um               62.86%   97,790    12.28   -0.80
d, deskew and write swizzle fenced   62.56%   97,270    12.18   -0.90
in the west 650 um of channel B
d, swizzle fence, 10 um instead of   65.60%   140,334   12.69   -0.74
40 um between column 3 and the hub
d, 60 um between column 3 and the    67.47%   115,911   13.11   -2.30
hub (3 threads)
d, 70 um between column 3 and the    66.99%   114,521   13.00   -1.46
hub, hub region at 0.64 (3 threads)
d, channel heights 35 : 180 : 75 :   62.48%   96,746    12.20   -1.10
180 : 35 instead of 45 : 170 : 75 :
170 : 45
==================================== ======== ========= ======= =========

The overflow of the 20,000 most congested gcells, which the router lists,
was summed by box with ``scripts/analysis/congestion_boxes.py`` and is
listed in the following table for run 022's layout and trial d.

================================== ================ ================
Box                                Run 022 H / V    Trial d H / V
================================== ================ ================
Gaps 1 and 2                       207 / 5,752      468 / 5,123
Channels A, B and C                17,017 / 364     11,098 / 344
Hub column, rows 2 and 3           10,961 / 22,977  10,073 / 22,191
East column, rows 1 and 4          8,739 / 4,055    7,240 / 5,678
Over the macros' edges             4,531 / 4,220    1,617 / 5,804
================================== ================ ================

- With the fences alone (a, b) the broadcast went down and up the gaps to
  the south and north strips, and the overflow rose. With port 0 facing
  channels A and C (d) the channels' horizontal overflow fell by a third,
  channel B's by 75% (8,669 to 2,167 tracks), and the total by 11%.
  The wire grew by 7%, because each bank's logic now lies along 683 um of
  its edge and the broadcast spans two channels.
- The top-edge offset scattered both ways (b against a, e and the d pair
  against their partners) and stays at 1.5 um.
- Fencing the deskew and the swizzle at the west end of channel B did not
  move the broadcast's vertical runs out of the gaps (97,270 against
  94,796).
- The 40 um strip between bank column 3 and the hub carries the vertical
  wires between the channels' mouths and the hub column: at 10 um the
  overflow rose by 48%. Wider strips (60 and 70 um) narrowed the hub
  column and did not help either.
- Taller channels A and C at the expense of the south and north strips,
  which had no overflow, did not help either (96,746).
- The hub column between the tables is unchanged at about 33,000 tracks
  of listed overflow, nearly half of it. Its vertical wire, estimated with
  ``scripts/analysis/vertical_demand.py`` over the hub region of trial d,
  is 1,337 tracks' worth against about 1,660 tracks on met2 and met4:
  316 from the address maps' offers to the twelve queues, 297 inside the
  queues, 180 from the banks' results to both lines' X registers and 180
  inside the arbiter.

3 Run
=====

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` at commit
60ba81f built the layout from the RTL of commit 07d1294 to the GDS and ran
the whole sign-off command and the own checks (1 hour 48 minutes). The
floorplan is 6.471 mm2 with channels of 49.6, 187.2, 82.6, 187.2 and 49.6
um (south first), the placement repair ended at +0.53 ns, and the global
route equals trial d's. The router left 293,170 violations after six
rounds (385,058 in run 022) and one net without wire (net293426). The
flow gate: no unconstrained endpoint, no unmatched constraint, the macros
legal, every supply pin connected; open are the router's 38 opens and its
violations and setup at ss in the flow's own timing (WNS -0.960 ns, TNS
-95.06 ns). Hold at ff in the flow's timing now passes (+0.084 ns), so
its pending row was dropped.

The verdict was SIGNOFF OPEN: 21 checks passed and eight are open, each
on a pending row, which now carries the figures of this run. The open
figures are listed in the following table against run 022.

=============== ============================== ==============================
Check           Run 022                        Run 023
=============== ============================== ==============================
routing         44,972 rule violations and     58,764 rule violations and
                246,142 shorts, 1 open net     184,626 shorts, 1 open net
drc             90,687 markers                 87,877 markers
lvs             1,226 shorts, 3,749 points at  1,105 shorts, 1 open, 1,975
                the SRAM edges                 points at the SRAM edges
antenna         1,598 nets                     1,552 nets
setup at ss     -0.277 ns (22 ends)            -0.893 ns (172 ends)
output setup    met                            -0.278 ns (14 ends)
recovery        met                            -0.585 ns (6 ends)
hold, func      -0.058 ns at ss, -0.148 ns at  met at every corner
                tt, -0.103 ns at ff            (+0.094 ns at ff)
hold, shift     the same ends and figures      -0.191 ns at ss, -0.203 ns at
                                               tt, -0.198 ns at ff (5 ends)
clocks          187 ps of slew at tt on 945    192 ps of slew at tt on 653
                pins; port skew 0.531 ns       pins; port skew met
electrical      2,466 pins over slew, up to 7  2,953 pins over slew, 8 over
                over capacitance               capacitance
core_clk (own   3.44 to 4.36 ns at ss, skew    3.44 to 4.42 ns at ss, skew
check)          0.92 ns at ss, 0.61 ns at tt   0.98 ns at ss, met at tt
                                               (0.57 ns) and ff
=============== ============================== ==============================

- The shorts fell by 25%, the DRC markers by 3%, the shorts in LVS and
  the macro-edge points by about half, and hold in mode func and the port
  skew are met. The router's other rule violations and the slew misses
  rose.
- The worst setup path now runs from the arbiter's grant register in the
  hub into bank 0's read-row register, which the fence holds beside bank 0
  at the west end of channel A, about 2,300 um away. Up to run 022 the
  read-row registers sat near the hub and the long wire lay between them
  and the SRAMs' address pins, whose budget is the whole cycle. A trial
  that left the read-address registers out of the fences (6 threads,
  after this run) gave 95,499 tracks of overflow and WNS -1.41 ns at the
  global route, against 94,796 and -1.20 ns, and was not kept; it was not
  routed, so its effect on this path is unknown. A register stage on the
  grant was not tried.
- Recovery misses on the core reset into the banks' data_valid registers
  in the far read strips (bank 9 in the north strip), and hold in mode
  shift on lane 3's read pointer into its first synchronizer stage.

Power at tt is 315.4 mW on the workload (298.7 mW in run 022), static IR
drop is 0.170%, coverage is 99.38% of lines and 98.63% of branches, and
29 of 30 mutants are caught. The own checks other than the clock tree pass:
scan shift through 16 chains of 1,110 or 1,111 flops, reset state, rx_clk
skew (at most 0.035 ns), Gray buses (at most 2.81 ns and 0.12 ns of spread
at ss), utilization 37.6% and SRAM ports. runs/signoff.csv holds the
figures that this run recorded.

The check lines of the whole sign-off run at commit 60ba81f, the verdict
and the own checks' lines, copied from the log of ``make signoff``; each
check's item lines are left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        20 of 20 items passed, 36 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  crossings    9 of 9 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 228 s
    OPEN  antenna      0 of 1 items passed, 233 s
    PASS  grid         7 of 7 items passed, 302 s
    OPEN  parasitics   0 of 3 items passed, 448 s
    OPEN  electrical   11 of 19 items passed, 448 s
    PASS  corners      12 of 12 items passed, 450 s
    OPEN  slack        36 of 42 items passed, 450 s
    PASS  macros       11 of 11 items passed, 695 s
    PASS  gatesim      24 of 24 items passed, 781 s
    PASS  power        7 of 7 items passed, 876 s
    OPEN  clocks       20 of 22 items passed, 894 s
    PASS  constrained  19 of 19 items passed, 894 s
    PASS  exceptions   3 of 3 items passed, 894 s
    PASS  sdc          27 of 27 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1029 s
    PASS  rtl          7 of 7 items passed, 1061 s
    OPEN  lvs          7 of 11 items passed, 1252 s
    OPEN  routing      3 of 20 items passed, 1320 s
    OPEN  drc          3 of 17 items passed, 1976 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tsu (not signed off): 21 passed; open: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    scan_shift: PASS 16 chains of 1110 to 1111 flops, 56-bit pattern
    reset_state: PASS 21 control outputs known on rtl, netlist
    clock_tree: FAIL over the limits: core_clk at ss
    gray_buses: PASS 8 buses at ss and ff within 4.5 ns and 1.0 ns spread
    utilization: PASS 37.6% against 55%
    sram-ports: PASS 766 SRAM address, data, write-enable and mask bits of 14 macros, no reset in their cones

4 Not checked
=============

The trials were not routed in detail except trial d (293,170 router
violations after six rounds against 385,058 in run 022, one net without
wire). The DRC deck's density rules were not run. No ECO was made.
