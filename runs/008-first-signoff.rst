.. ---------------------------------------------------------------------------
.. 008-first-signoff.rst    Whole sign-off run on the first route
.. ---------------------------------------------------------------------------

==============================
Run 008: first whole sign-off
==============================

1 Run
=====

Stage: ``signoff run signoff/tsu.toml`` with every check, on the layout of
run 007 (final DEF and GDS, synthesized netlist of commit 2f60301), in both
modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. It took about an hour
on eight cores. The verdict was SIGNOFF FAIL, with 13 checks passed.

2 Results
=========

The checks are listed by result in the following table.

================ ============================================================
Result           Checks
================ ============================================================
Passed           lock, design, size, bench, coverage, placement, grid,
                 macros, corners, exceptions, constrained, sdc, goals
Failed, layout   routing, drc, lvs, antenna, slack, clocks, electrical
Failed, netlist  rtl, structure, crossings, equiv, power, ir, parasitics,
read             gatesim (final)
Failed, bench    mutants (23 of 30), gatesim (synthesized netlist, resets)
Not written      record
================ ============================================================

Some lines of the report::

    FAIL  slack      setup/func/ss_100C_1v60: -0.74339 ns, u_write_swizzle.frame_x[4]
                     to gen_bank[10].u_bank.access_late; 142 of 38997 endpoints miss
    FAIL  slack      recovery/func/ss_100C_1v60: -0.60121 ns, u_core_rst_sync.stage_q
                     to gen_bank[9].u_bank.port_enable/RESET_B
    FAIL  routing    shorts: 799323 shorts
    FAIL  drc        rule/m3.2: 57280, rule/m1.2: 46752, rule/m2.2: 27981, rule/m4.2: 21462
    ERROR rtl        final.v:188404: Cannot add cell `\clock_spine_east_0' because a
                     signal with the same name was already created

3 Causes and fixes
==================

The layout failures all follow from the unclosed route of run 007. The
worst setup path is the frame number of the write side reaching the age
re-check in the bank read ports across the die, on parasitics of a route
full of shorts.

The netlist failures had one cause in the flow: the clock-tree script
named each buffer's output net after the buffer, and the lockup latches
likewise, so that the final netlist declared the same name twice. The nets
now end in ``_net``. With that layout, a run of the netlist checks alone
passed rtl, equiv, parasitics, power and gatesim (24 of 24). structure then
failed only on the four lockup latches, which are now listed as allowed,
and crossings on a chain that passed through a synchronizer's first stage
and on scan_out in the functional mode. The stitch now keeps each first
stage followed by its own second stage, and scan_out's crossing is listed
with its reason.

The bench failures were answered by better tests: 28 of 30 mutants are
now caught, and the resets run compares only table words that it wrote,
since words never written are undefined after power-up.

On the layout of run 009, with these fixes, structure and crossings pass
as well (runs of those checks alone).

4 Not checked
=============

The whole run was not repeated on the layout with the renamed nets and the
new chain order. Static IR drop has no sign-off figure, because the run
that would give it could not read the netlist. The misses stand in
signoff/pending with their figures.
