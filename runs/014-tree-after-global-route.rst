.. ---------------------------------------------------------------------------
.. 014-tree-after-global-route.rst   Where the core_clk tree loses its skew
.. ---------------------------------------------------------------------------

================================================
Run 014: where the core_clk tree loses its skew
================================================

1 Run
=====

The core_clk tree met its limits on the placed design (run 005) and
missed them on the routed layout of run 009 (skew 2.56 ns at ss in run
012). To find the step that breaks it, the layout of run 009 was written
as DEF after the tree (4_cts) and after the global route with its repairs
(5_1_grt), and the clock-tree check (``scripts/checks/clock_tree.tcl``)
was run on both with wires estimated from the placement, so that the
shorted route plays no part. Four trials of the global-route stage
followed in a build folder of their own, each judged at the global route.

2 Results
=========

The check's core_clk figures are listed in the following table.

========== ========================= =========================
Corner     After the tree (4_cts)    After the global route
                                     (5_1_grt)
========== ========================= =========================
ss         3.358 to 3.852 ns, skew   3.355 to 5.058 ns, skew
           0.494 ns                  1.704 ns
tt         skew 0.318 ns             skew 0.975 ns
ff         skew 0.236 ns             skew 0.661 ns
========== ========================= =========================

Between the two databases, 479 flops, 91 clock gates and 162 cells of
the clkbuf kind (of the tree and of earlier repairs) moved by more than
20 um; the farthest flop moved 498 um. On the
latest sink's path the gated clock net grew from 0.013 to 0.118 pF, and
the clock gate's output from 0.104 to 0.549 ns of slew. Positions printed
around each step of the stage showed the moves inside the repair of slew
and load (repair_design) that follows the first global route, which adds
4,511 buffers and legalizes; in the crowded column gaps and channels the
delay accumulators' flops and their clock gates were pushed out.
Detailed placement after it moved nothing.

The trials are listed in the following table.

================================= ============================================
Trial                             Result
================================= ============================================
Setup repair of the stage without identical to run 009 (8,151 buffers
cell moves and without placing    removed, 20,933 inserted, WNS -0.024 ns), so
again                             that repair was not the cause
Registers, clock gates, lockups   the stage's setup repair ended at WNS
and tree buffers (22,202 cells)   -5.085 ns with 1,662 ends failing, against
locked during the repairs         -0.024 ns and 2: the new buffers landed far
                                  from their nets
The tree evened out after the     the command read a core_clk skew of
repairs (repair_clock_tree        3,067 ps before and after two rounds and
-max_skew 0.5)                    kept no change to core_clk
Both repairs of the stage skipped the stage stopped at the placement check
(SKIP_INCREMENTAL_REPAIR = 1)     after the antenna repair (DPL-0033), on
                                  flops, clock gates, tie cells and earlier
                                  repair cells, so the stage's legalization
                                  has more to settle than the new buffers
================================= ============================================

3 Decision
==========

None of the trials was kept; the flow is that of run 009. The tree breaks
because the gaps and channels are too full for the repairs of the global
route to add buffers without moving the registers, which is the same
density that keeps the route from closing (runs 010 and 013). Room in the
line regions and the gaps, or fewer repair buffers, has to come first;
the tree is then to be checked again at the global route, where this
reading can be repeated in minutes.

4 Not checked
=============

The trials were not routed in detail, and the clock-tree check was not
run on their databases. The diagnosis printed positions of two cells (a
flop of line 0's accumulators and its clock gate) around each step, from
a hook that was written for this reading and not kept, as were the
trials' settings; the counts of moved cells come from the two DEFs. The
DEFs were written with flow/write_def.tcl and checked with the clock-tree
script and an empty SPEF_FILE.
