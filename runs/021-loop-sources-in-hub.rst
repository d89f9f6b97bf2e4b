.. ---------------------------------------------------------------------------
.. 021-loop-sources-in-hub.rst  Address maps and U registers in the hub
.. ---------------------------------------------------------------------------

=================================================================
Run 021: the address maps and U registers join the hub region
=================================================================

1 Cause
=======

The whole sign-off run 020 missed setup at ss by 0.769 ns on 99 ends. Its
worst path ran from line 0's U register
(gen_line[0].u_delay_accum.u_frame[11]) into the arbiter's room register
room_both[5][3]. The U register's frames and banks decide next_ready and
next_count, and these set the arbiter's rooms in the same cycle
(specification, section 4.6). The accumulator fence of run 020 held the
whole delay accumulator, its U register included, in the east part of
channel A, about 700 um from the arbiter.

The address maps and the accumulators' U registers
(``gen_line?*?.u_addr_map.*`` and ``gen_line?*?.u_delay_accum.u_*``) now
join the hub region with the arbiter and the crossbar (commit 368c955).
With them, the three regions of the hub column no longer fit between the
tables at a hub density of 0.60 (the flow stopped with FLW-0020, 1,309 um
of height needed against 1,286 um), so the hub region takes 0.62.

2 Trials at the global route
============================

Each trial was built from the netlist of run 019 to the global route in a
build folder of its own (4 threads), with the settings of run 020 (met4
straps 108.8 um apart, hub and assembly regions at 0.60, accumulator
fences). The columns are those of the run 020 record.

==================================== ======== ========= ======= ========= =============== ========
Trial                                Demand   Over-     Wire    Tightest  Hub V / H       WNS
                                              flowing   (m)     gcell                     (ns)
==================================== ======== ========= ======= ========= =============== ========
F1: run 020 (commit bb8a874)         59.71%   117,839   11.93   395%      18,317 / 14,149 -0.598
g1: F1, line controllers in the      --       141,776   --      --        --              met
accumulator fences, fences from
x = 1,000 um
h1: F1, address maps and U           58.90%   108,978   11.84   342%      17,792 / 9,950  -0.100
registers in the hub at 0.62
h2: h1, line controllers in the      --       131,212   --      --        --              met
fences, fences from x = 1,000 um
==================================== ======== ========= ======= ========= =============== ========

- h1 cut the overflow by 7.5% against F1 and brought the setup slack after
  the global-route repair from -0.598 to -0.100 ns. Kept (commit 368c955).
- With the line controllers inside the accumulator fences (g1, h2), setup
  was met at the global route, but the overflow rose by 20% in both
  trials. Not kept. The line controllers stay in the east end of channel
  B, where the placer put them in run 020.
- Trials scatter by about 15% at this congestion (run 020, F2 against D1),
  so the 7.5% of h1 is within one trial's scatter; the gain in slack is
  not.

3 Run
=====

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` at commit
368c955 built the layout from the RTL to the GDS and ran the whole
sign-off command and the own checks. The synthesized netlist is that of
run 019 (99,614 cells). The placement repair ended at +0.710 ns. The
global route equals trial h1's (58.90% of the tracks asked, 108,978
overflowing, 11.84 m of wire), so the build is again the same at 4 and 8
threads. The router stopped after four rounds with 425,612 violations
(339,105 shorts), against 454,853 in run 020.

The flow gate (``make flow-gate``) on this layout: no unconstrained
endpoint, no unmatched constraint, the 14 macros legal, every supply pin
connected, every signal net with wire; open are 17 opens left by the
router, its 425,612 violations, setup at ss in the flow's own timing
(WNS -0.161 ns, TNS -1.49 ns, from the arbiter's occupancy into a
replay-queue entry) and hold at ff (-0.004 ns, bank 11's write row
register into its SRAM's address).

The sign-off verdict was SIGNOFF OPEN: 22 checks passed and the same 7 as
in run 020 are open. The open figures are listed in the following table
against run 020.

=============== ============================== ==============================
Check           Run 020                        Run 021
=============== ============================== ==============================
routing         48,459 rule violations and     47,846 rule violations and
                296,372 shorts                 273,131 shorts
drc             101,887 markers                101,409 markers
lvs             1,224 shorts, 2,158 points at  1,315 shorts, 1,944 points at
                the SRAM edges                 the SRAM edges
antenna         1,599 nets                     1,636 nets
setup at ss     -0.769 ns (99 ends)            -0.012 ns (1 end)
hold, func      met                            -0.062 ns at tt, -0.044 ns at
                                               ff (4 ends)
hold, shift     -0.029 ns at tt, -0.042 ns at  -0.062 ns at tt, -0.046 ns at
                ff (up to 25 ends)             ff (up to 17 ends)
clock slew, tt  193 ps on 780 pins             200 ps on 577 pins
electrical      2,578 pins over slew, 13 over  3,024 pins over slew, 4 over
                capacitance                    capacitance
core_clk (own   3.43 to 5.07 ns at ss, skew    3.38 to 4.80 ns at ss, skew
check)          1.64 ns at ss, 0.97 ns at tt,  1.41 ns at ss, 0.89 ns at tt,
                0.67 ns at ff                  0.63 ns at ff
=============== ============================== ==============================

Setup at ss is 12 ps short on one end, a line 1 delay accumulator's
curve_q[1] into its own slope_q[21]; the arbiter's loop from the rooms
and the occupancy now meets in sign-off's timing, while the flow's own
timing on its extraction still finds it 0.161 ns short. The hold misses
in mode func are bank 11's write row register into its SRAM's address
pin (gen_bank[11].u_bank.write_row[5] into addr0[5]), and in mode shift
those and lane 1's write_gray[0] into its first synchronizer stage. The
shorts and the core_clk skew fell, while the slew misses rose; the
latest core_clk sink at ss is now bank 3's read_select register.

Power at tt is 308.1 mW on the workload, static IR drop is 0.124% on VGND
and 0.120% on VPWR, coverage is 99.38% of lines and 98.63% of branches,
and 28 of 30 mutants are caught. The other own checks pass: scan shift
through 16 chains of 1,139 flops, reset state, rx_clk skew (at most
0.030 ns), Gray buses (at most 2.54 ns and 0.34 ns of spread at ss),
utilization 37.9% and SRAM ports. runs/signoff.csv holds the figures
that this run recorded.

4 Not checked
=============

The trials were not routed in detail, and their timing rests on the global
routes' estimates. Timing, slew and the clock figures of the sign-off run
rest on parasitics of a shorted route. The DRC deck's density rules were
not run. No ECO was made on the routed layout: its hold and setup ends
are left until the route closes, since each ECO reroutes the touched nets
through the same overflowing hub column.

5 Excerpt of the sign-off log
=============================

The check lines of the whole sign-off run, the verdict and the own checks'
lines, copied from the log of ``make signoff`` (run 021, commit 368c955);
each check's item lines are left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        20 of 20 items passed, 35 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  placement    4 of 4 items passed, 229 s
    OPEN  antenna      0 of 1 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  crossings    9 of 9 items passed, 510 s
    PASS  parasitics   3 of 3 items passed, 585 s
    OPEN  electrical   11 of 19 items passed, 609 s
    OPEN  slack        37 of 42 items passed, 732 s
    PASS  corners      12 of 12 items passed, 734 s
    PASS  power        7 of 7 items passed, 892 s
    PASS  macros       11 of 11 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  exceptions   3 of 3 items passed, 1122 s
    PASS  constrained  19 of 19 items passed, 1122 s
    OPEN  clocks       20 of 22 items passed, 1122 s
    PASS  sdc          27 of 27 items passed, 1123 s
    PASS  rtl          7 of 7 items passed, 1352 s
    OPEN  routing      4 of 20 items passed, 1407 s
    PASS  mutants      2 of 2 items passed, 1418 s
    OPEN  lvs          8 of 11 items passed, 1518 s
    OPEN  drc          3 of 17 items passed, 2443 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tsu (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    scan_shift: PASS 16 chains of 1139 to 1139 flops, 56-bit pattern
    reset_state: PASS 21 control outputs known on rtl, netlist
    clock_tree: FAIL over the limits: core_clk at ss, tt, ff
    gray_buses: PASS 8 buses at ss and ff within 4.5 ns and 1.0 ns spread
    utilization: PASS 37.9% against 55%
    sram-ports: PASS 766 SRAM address, data, write-enable and mask bits of 14 macros, no reset in their cones
