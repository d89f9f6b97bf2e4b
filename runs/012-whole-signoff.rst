.. ---------------------------------------------------------------------------
.. 012-whole-signoff.rst    Whole sign-off run from a clean checkout
.. ---------------------------------------------------------------------------

=================================================
Run 012: whole sign-off run from a clean checkout
=================================================

1 Run
=====

Stage: ``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` in a fresh
clone of commit f7724a4, with an empty build folder and an empty
environment (``env -i`` with only PATH, a new HOME and TMPDIR). The target
rebuilt the layout from the sources to the GDS, ran ``signoff run
signoff/tsu.toml`` with every check in both modes (func, shift) at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and then the project's own
checks. The layout is that of run 009, built again: the router left the
same 1,303,601 violations. Since run 009 the GDS carries the metal fill on
each metal's fill layer (met1 to met5, datatype 28).

The sign-off run took about 61 minutes on eight cores, of which the kit's
DRC deck took 3,632 s. The verdict was SIGNOFF FAIL: 21 checks passed, 7
are open under their pending rows, and record failed only because the
pending row ``tsu:record`` no longer failed (runs/signoff.csv was written,
and the row is now removed). lock, frozen, rebuilt, levels and faults did
not apply.

2 Results
=========

The checks are listed by result in the following table.

================ ============================================================
Result           Checks
================ ============================================================
Passed           design, size, bench, structure, grid, placement, crossings,
                 coverage, equiv, parasitics, corners, macros, gatesim,
                 constrained, exceptions, sdc, power, mutants, ir, rtl, goals
Open, pending    routing, drc, lvs, antenna, slack, clocks, electrical
Failed           record (a pending row that no longer failed)
Not applicable   lock, frozen, rebuilt, levels, faults
================ ============================================================

The open checks' figures are listed in the following table.

=============== =============================================================
Check           Figure
=============== =============================================================
routing         75,997 violations of the router's checker (Cut_Short on via3
                10,640, Metal_Spacing on met3 11,269, on met1 9,849, Short on
                met3 8,890 and more) and 895,219 shorts
drc             185,230 markers of the kit deck (m3.2 61,945, m1.2 49,807,
                m2.2 30,308, m4.2 22,127, m4.7 17,719 and more)
lvs             858 shorts; wires touching the SRAMs' inner met3 at 6,981
                points on the banks and 1,321 on the tables
antenna         2,194 nets over the ratio (cfg_wdata[21] at 1,775 against 400)
slack           setup at ss -0.229 ns (24 of 38,989 ends); output fp_valid[0]
                -0.521 ns at ss; hold in mode shift -1.403 ns at ss, -0.795
                ns at tt, -0.497 ns at ff (7 ends); hold and recovery in mode
                func met
clocks          clock-pin slew at tt 1,213 ps against 150 ps on 1,076 of
                17,934 pins; scan_clk port skew at ss 1.260 ns against 1.2 ns
electrical      slew at ss 2,337 pins over 0.75 ns (load_slew93821/A at
                3.094 ns), capacitance 10 pins; scan_in[2] and scan_in[12]
                meet a scan flop with no buffer
=============== =============================================================

The recorded figures (runs/signoff.csv) include 101,640 synthesized cells,
1.549 mm2 of cell area, 12.84 m of wire, 322.34 mW and a worst setup slack
of -0.521 ns and hold slack of -1.403 ns over both modes.

Some lines of the report::

    FAIL  slack      setup/func/ss_100C_1v60: -0.22871 ns (at least 0),
                     gen_line[0].u_assembly.filled[0][29]$_DFF_PN0_/Q to
                     gen_line[0].u_line_ctrl.elapsed_active$_DFFE_PN0P_/D;
                     24 of 38989 endpoints miss, by 1.186 ns in all
    FAIL  slack      hold/shift/ss_100C_1v60: -1.4028 ns (at least 0), scan_in[12]
                     to gen_bank[11].u_bank.write_data[10]$_DFFE_PP_/SCD;
                     7 of 38824 endpoints miss, by 2.054 ns in all
    FAIL  clocks     port_skew/shift/ss_100C_1v60/scan_clk: 1.2602 ns (at most 1.2),
                     gen_bank[11].u_bank.write_data[10]$_DFFE_PP_/CLK at 6.041,
                     mean 4.781; 1 of 32 port registers over
    FAIL  routing    shorts: 895219 shorts
    FAIL  drc        rule/m3.2: 61945 of 'm3.2 : min. m3 spacing : 0.3um'
    FAIL  lvs        shorts: 858 shorts
    PASS  equiv      6 of 6 items passed, 321 s
    PASS  rtl        7 of 7 items passed, 1155 s
    SIGNOFF FAIL tsu (not signed off): 21 passed; failed: record; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults

The own checks that followed gave::

    scan_shift: PASS 16 chains of 1120 to 1121 flops, 56-bit pattern
    reset_state: PASS 21 control outputs known on rtl, netlist
    clock_tree: FAIL over the limits: core_clk at ss, tt, ff
    gray_buses: PASS 8 buses at ss and ff within 4.5 ns and 1.0 ns spread
    utilization: FAIL
    sram-ports: PASS 766 SRAM address, data, write-enable and mask bits of
                14 macros, no reset in their cones

The clock-tree check read core_clk insertion of 3.550 to 6.112 ns at ss
(skew 2.561 ns), 2.006 to 3.629 ns at tt (1.623 ns) and 1.355 to 2.554 ns
at ff (1.199 ns), against 4.0 ns and 0.6 ns, on 15,554 flops and 28 SRAM
clock pins. The four rx_clk trees spread by 0.007 to 0.020 ns.

3 Causes and fixes
==================

The layout misses all follow from the unclosed route of run 009 (runs 007
and 010 give the cause: the hub column holds 72.6% of cells and the
global routes overflow along its west edge). The routed timing, the clock
tree figures and the slew rest on parasitics of that shorted route. The
worst functional setup path runs from an assembly's filled flag to the
line controller across the hub.

Of the seven shift-mode hold misses, the report's five worst paths end at
the chain inputs scan_in[12] (-1.403 ns) and scan_in[15] (-0.249 ns) and at
three bits of lane 3's write-pointer synchronizer (-0.138 to -0.070 ns),
which mode shift times as scan_clk paths. The first flop behind
scan_in[12] is clocked 1.26 ns after the mean arrival of scan_clk, which
is also the port-skew miss. The flow repairs in the functional mode only;
run 011 tried both modes and was worse.

The utilization check failed because ``make signoff`` builds straight to
the GDS and the check read a placed DEF that only CI's placed-design step
wrote. The check now asks for that DEF first (commit dcf6f58); run alone
on the same build folder it passed at 40.4% against 55%.

The row ``tsu:record`` was removed, and runs/signoff.csv, which this run
wrote, is committed.

4 Not checked
=============

The sign-off run was not repeated after the utilization fix, which changes
no layout input. Density was not checked by the DRC deck (the sign-off
command's note). The SRAMs are black boxes to DRC and LVS.
