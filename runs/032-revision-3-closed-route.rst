.. ---------------------------------------------------------------------------
.. 032-revision-3-closed-route.rst  Revision 3's first closed route
.. ---------------------------------------------------------------------------

=============================================
Run 032: revision 3, the accumulators' padding
=============================================

Run 032 went on from build F of run 031 (column gaps blocked after the
placed repair, assemblies legalized with 3 free sites each side, 1,045
markers after three calls) on the same netlist of revision 3, and built
the first layout of revision 3 whose detailed route closed. The whole
sign-off ran on it. Main took revision 3 back with it (commit 46a265a),
so the branch ``rev3`` that the records of runs 030 and 031 name is now
main's tree.

1 Cause
=======

A density map of build F's placement after the placed repair (cell area in
bins of 50 um, read from its database) showed the accumulators at 85 to
102% in the ends of the hub column beside each table (y = 1,643 to 1,791
um beside line 1's table, y = 443 to 594 um beside line 0's), and right
below and above them a band about 55 um high between the accumulators'
fences and the assemblies' (y = 1,586 to 1,643 um and 594 to 648 um) at
12 to 22%. The last markers of run 031 lay on the accumulators' own nets at
line 1's table corner. The fences are taken off before the placed repair,
so the legalization after it may move cells into that band, but it moves a
cell only where the cell overlaps another.

2 Fix
=====

TSU_PAD_REGIONS entries take a site count of their own (NAME:SITES), and
the accumulators' regions are legalized with one free site each side
(flow/place_repair.tcl, flow/config.mk). The 33,989 accumulator cells then
stood at 75 to 86% in the column's ends and 35 to 58% in the band, and the
placed setup after the repair was +0.46 ns (+0.68 ns in build F).

=========================================== ======== =====================
Build                                       Overflow Detailed route
=========================================== ======== =====================
Build F of run 031                          38,928   1,045 after three
                                                     calls
X1: the branch's head, build F with the     38,928   5,010, then 2,837
route hook's new seed after a slow call (8)          after the first call,
                                                     as build F; stopped
X2: X1 with the accumulators padded by one  39,124   1,242 after the
site (7)                                             router's own call, 1
                                                     after the second, 0
                                                     after the third
Run 032: X2 from main, ``make signoff``     39,124   1,242, 2, 1, then 0
(8)                                                  after the third call
=========================================== ======== =====================

Overflow is the global router's total after its last pass, as in runs 030
and 031. Builds marked 8 ran at 8 threads, as CI does, and 7 at 7; X2 and
run 032 had the same placement (the same placed setup and overflow) and
the same counts. The route stage took 549 seconds for its calls.

3 After the route
=================

The ECO stage found no marker left. The flow's own timing on its final
extraction read setup at ss -0.317 ns (TNS -2.19 ns) before the ECO and
+0.006 ns after it, hold +0.044 ns, and 8 pins past their slew or load
limit; after the edit stage, +0.005 ns setup, +0.122 ns hold, 50 slew
pins and no capacitance pin. The flow gate, which times the final DEF and
SPEF apart, reads -0.172 ns (TNS -1.19 ns) at ss.

4 Whole sign-off run 032
========================

``make signoff`` at commit cb38d63 (main with revision 3, the padding and
the bench's cases M1 and M2). It ended SIGNOFF FAIL: 24 groups passed,
among them routing, DRC (kit deck, metal fill included), LVS, antennas,
IR drop, power, the gate-level bench, coverage, mutants and equivalence.
These failed:

- slack: setup at ss -0.100 ns on 7 of 40,694 ends (0.355 ns in all), the
  write broadcast into bank 5's write register; hold in mode shift at ff
  -0.035 ns on 4 of 40,512 ends, lane 3's buffer words into its head
  register. Recovery, removal and output setup met.
- electrical: slew over 0.75 ns on 8,282 pins at ss, 2,397 at tt and
  1,802 at ff, most of them scan-enable pins behind the scan-enable tree.
  Capacitance met at every corner.
- goals: bench_focal_cycles 8.935 against 8.4 (case M1, the design's known
  miss, specification 4.5).
- crossings: eight crossings from core_up to the rx side's reset
  synchronizers had no entry. signoff/tsu.toml now lists them as a reset
  crossing, and ``--only crossings`` then passed 10 of 10 items.
- record: five figures had moved from run 029's (runs/signoff.csv), which
  ``--only bench,placement,routing,slack,exceptions,record --record``
  renewed.
- clocks and, for capacitance, electrical: rows of signoff/pending from
  run 029 under which nothing failed any more.

The own check of the clock trees reads core_clk at ss 3.570 to 5.094 ns
against 4.0 ns, skew 1.524 ns against 0.6 ns; skew 0.927 ns at tt and
0.677 ns at ff. The latest sinks are in bank 4's replay queue, behind a
spine buffer in column gap 1 that drives 0.78 pF at a slew of 1.16 ns and
a delay cell of 1.09 ns that the tree's balancing inserted. Run 029's tree
read 3.456 to 4.146 ns. The spine buffers of gap 1 stand at its mouth in
channel B (y = 1,093 to 1,129 um), outside the gap blockages, which cover
only the bank rows; they spread over x = 750 to 850 um, against 786 to
805 um in run 029. The balancing (flow/cts_balance.tcl) sized its delay
cells on placement estimates, and behind the routed spine buffer's slew
the delay cell takes 1.09 ns where 0.45 ns was counted. Why the spine
buffers spread, and whether the balancing should be redone after the
route, was not found out in this run.

===================================== ================= ====================
Figure                                Run 028           Run 032
                                      (revision 1)      (revision 3)
===================================== ================= ====================
Setup at ss                           -0.019 ns, 1 end  -0.100 ns, 7 ends
Hold, both modes                      met               -0.035 ns, 4 ends
                                                        (shift, ff)
Recovery, output setup                met               met
Slew over 0.75 ns at ss               6,321 pins        8,282 pins
Capacitance at ss                     17 pins           0 pins
Clock-pin slew                        met               met
core_clk at ss (own check)            3.574 to 4.311    3.570 to 5.094 ns,
                                      ns, skew 0.737 ns skew 1.524 ns
===================================== ================= ====================

Run 032 is worse than run 028 on setup, hold, slew and the clock tree,
and better on capacitance.

5 Trial: hold of mode shift after the edit stage
================================================

Build X3 added a second session to the edit stage on run 032's routed
database: mode shift's constraints alone at both corners, hold repaired to
the ECO's margin (0.02 ns) on the extracted wires, the buffers routed with
the router's edit routing. The flow read hold in mode shift at -0.041 ns
before and +0.122 ns after, with no routing violation. Its whole sign-off
run was stopped after the slack check, which failed: hold in mode shift
met, but setup at ss in mode func fell to -0.591 ns on 14 ends (2.458 ns
in all), from lane 0's head_valid into lane 3's head_data, the register
behind the new hold buffers. A session that sees only mode shift cannot
guard mode func's setup on the same pins, so X3 was not taken: the hold
miss of mode shift (0.035 ns, a test-mode miss) stays open rather than a
mission-mode setup miss of 0.591 ns. Its script is not in the tree. A
hold repair that times both modes at once is the next thing to try.
