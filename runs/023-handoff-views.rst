.. ---------------------------------------------------------------------------
.. 023-handoff-views.rst    Hand-off views on the layout of run 023
.. ---------------------------------------------------------------------------

===================================================
Run 023: hand-off views, read back, and Gray report
===================================================

1 Cause
=======

The hand-off views are meant to reach chip integration as the tools there
read them. Up to commit 8cf196b ``make handoff`` copied the flow's single
SPEF and netlist, and the committed constraints, which source the sign-off
helper by its path on this machine. Read on the layout of run 023, the
other views showed the faults listed below.

- The abstract blocked every used layer over the whole die, met5 and the
  pins included. OpenROAD found 1,020 obstruction rectangles over pin
  shapes of their own layer, and the top's met5 grid could not lie on the
  supply straps.
- The flow's netlist leaves out the 152 antenna diodes, whose pins the
  parasitics name. OpenROAD, reading the netlist with an extraction of the
  same layout, warned 938 times of a net and 152 times of an instance not
  found.
- One SPEF, extracted with the platform's rules, served every corner, and
  mode shift had no timing views.

2 Fix
=====

The views are now written from the final layout into build/handoff by the
make rules in mk/handoff.mk and tools/handoff.mk, each staged by content,
and each is read back by the tool that consumes it. The changes are listed
in the following table.

============== ================================ ================================
View           Before                           After
============== ================================ ================================
LEF            every layer blocked over the die obstructions cut back around each
                                                pin by its layer's spacing, met5
                                                open only on the supply straps
Netlist        flow's netlist, no diodes, no    netlist with the diodes, and a
               supply pins                      second one with VPWR and VGND on
                                                every cell
SPEF           one set, platform's rules        one set a corner, the kit's
                                                maximum, nominal and minimum RC
                                                rules for ss, tt and ff
SDC            committed files, which source a  expanded on the final netlist at
               helper by path                   all three corners and written
                                                back, no source, path or
                                                variable left
Liberty        mode func at ss, tt and ff       modes func and shift at ss, tt
                                                and ff, each from its corner's
                                                SPEF, one session a view
Read-back      none                             every view, with a fault case
                                                for each kind
============== ================================ ================================

The first net of the name map shows the three extractions against the
flow's: 2.74 fF (minimum RC), 3.12 fF (nominal) and 3.54 fF (maximum),
against 3.34 fF with the platform's rules.

3 Run
=====

``make handoff`` at commit 80b250d ran on a copy of the build of run 023
(layout built at commit 60ba81f); the layout stages were current and did
not run. The read-back lines were::

    readback-gds: PASS top tsu, 2897.54 x 2233.12 um, 778 pins labelled and drawn, fill shapes met1 1269 met2 99868 met3 40981 met4 110464 met5 204756
    readback-lef: PASS 778 pins, 2897.54 x 2233.12 um, obstructions on li1 met1 met2 met3 met4 met5 nwell pwell
    readback-liberty-func-ss: PASS 776 ports, arcs: 1130 Reg Clk to Q, 195 setup, 5 width, 5 period, 5 min clock tree path, 5 max clock tree path, 138 hold
    readback-liberty-shift-ss: PASS 776 ports, arcs: 1130 Reg Clk to Q, 1 width, 1 period, 1 min clock tree path, 1 max clock tree path, 16 hold, 16 setup
    readback-netlist: PASS 776 ports, 133237 instances, parasitics ss tsu_ss.spef (779 unloaded drivers), tt tsu_tt.spef (779 unloaded drivers), ff tsu_ff.spef (779 unloaded drivers)
    readback-sdc-func: PASS tsu_func.sdc on tsu.v, clocks core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
    readback-sdc-shift: PASS tsu_shift.sdc on tsu.v, clocks scan_clk
    readback-supply-netlist: PASS 778 ports, 339103 instances, every supply pin connected

The tt and ff Liberty views gave the same arcs as ss. From an empty
build/handoff the views and their read-back took 9 minutes at 4 threads.
``make handoff-faults`` saw each read-back refuse its damaged copy, with
these first lines of its result and its log (paths shortened)::

    readback-lef: FAIL 3 error or warning lines in readback-lef.log
    [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file faults/tsu.lef at line 7270, on token ANTENNA.
    readback-liberty-func-ss: FAIL 1 error or warning lines in readback-liberty-func-ss.log
    Error: 164 faults/tsu_func_ss_100C_1v60.lib line 10737, syntax error
    readback-sdc-func: FAIL 1 error or warning lines in readback-sdc-func.log
    Warning 366: tsu_func.sdc line 75, port 'fp_ready_n[0]' not found.
    readback-gds: FAIL the GDS does not read: Unexpected end-of-file (position=201693220, record number=19357208, cell=tsu)
    readback-netlist: FAIL 2 error or warning lines in readback-netlist.log
    [ERROR STA-0171] faults/tsu.v line 381156, syntax error
    readback-spef: FAIL 9 error or warning lines in readback-spef.log
    [WARNING STA-1650] faults/tsu_ss.spef line 268167, net _00001__renamed not found.

``make gray-report RUN=023 LAYOUT_COMMIT=60ba81f`` wrote 023-gray-skew.txt
in this folder: every bus meets both limits at ss and ff, with the worst
delay 2.820 ns and spread 0.113 ns at ss (lane 0's read pointer) and
0.978 ns and 0.065 ns at ff. The own check on the flow's single SPEF gave
2.81 ns and 0.12 ns at ss in run 023. ``make gray-report-faults`` saw the
report refuse a missing ff SPEF, a warning line that it does not know and
a log without one bit.

4 Figures of run 023 for the integration notes
==============================================

The clock-tree check of run 023 (``make signoff`` at commit 60ba81f, on
the flow's SPEF, without OCV derates) gave the insertion of core_clk at
each corner in these lines of its result::

    corner  clock      sinks srams    first     last    skew  max ins max skew  verdict
    ss      core_clk   15392    28    3.436    4.416   0.980      4.0      0.6  FAIL
    tt      core_clk   15392    28    1.967    2.534   0.567      4.0      0.6  ok
    ff      core_clk   15392    28    1.341    1.739   0.399      4.0      0.6  ok

rx_clk0 to rx_clk3 reached their registers at 1.628 to 3.098 ns at ss
with at most 0.035 ns of skew. The power report by instance of the same
run, at tt on the workload, gave 5.84 mW for each bank and 4.04 mW for
each table, against 315.4 mW for the block.

5 Not checked
=============

``make handoff`` was not run from a clean checkout, because that builds
the layout again; the layout stages of the copy were current by their
stamps. The views were not used in a chip: no top read the abstract, the
Liberty views were not compared with flat timing of the block, and the
SDC read-back checks names and clocks, not slacks. The timing models
leave out exceptions given with -to or -through, so the register port's
outputs and, in mode func, scan_out keep their plain clocked arcs. The
static IR drop with the supplies on the strap ends alone was not
measured. Every figure rests on parasitics of a route with shorts and
one open net.
