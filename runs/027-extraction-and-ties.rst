.. ---------------------------------------------------------------------------
.. 027-extraction-and-ties.rst  ECO extraction, tie-cell room, ECO trials
.. ---------------------------------------------------------------------------

=====================================================================
Run 027: the ECO's extraction, room for tie cells, and ECO trials
=====================================================================

1 Cause
=======

The whole sign-off run 026 read setup at ss -0.299 ns on 32 ends where the
ECO stage's own timing had read +0.007 ns, one npc.2 and one m3.7 marker,
slew over the limit on 6,107 pins (the scan-enable tree) and the own
clock-tree check over at ss (4.114 ns, skew 0.646 ns).

Setup. The final layout of run 026 was timed at ss in mode func with the
same constraints and four sets of parasitics (OpenROAD's extraction in
the open tools for the first three, the router's own for the last two):

================================================ ============ =============
Parasitics                                       Worst setup  Core-clock
                                                 (ns)         TNS (ns)
================================================ ============ =============
sign-off's SPEF (parasitics group, run 026)      -0.30        -1.83
kit's max calibre rules, nominal LEF cut ohms    -0.30        -1.83
platform's pattern rules, cuts without ohms      -0.01        -0.01
router's extraction, calibre rules, cut ohms,    -0.15
ECO result before metal fill
router's extraction, the same, after metal fill  -0.49
================================================ ============ =============

The flow's technology LEF gives the cut layers no resistance, and the
ECO and the final report extracted with the platform's pattern rules;
the kit's worst-case rules with the cut resistances of its nominal
technology LEF reproduce sign-off's figure exactly. The same layout
without metal fill, read as DEF by OpenROAD with those rules, also gave
-0.30 ns: sign-off's extraction does not count the fill, the router's
does. The worst path is lane 3's head_data into u_deskew.release_data[98]:
13 repeaters over about 8 ns of wire from the lane's edge to the deskew,
launched 0.44 ns later than it is captured.

npc.2. The marker at (189.19, 1757.96) um is a conb_1 tie cell
(gen_bank[9].u_bank.u_sram.u_macro_212606) whose left neighbour is an
o21ai_0. In the final layout of run 026, 38 of the 131 tie cells abutted
another cell; before the ECO, none of the 103 did: the routed-design
repair adds tie cells and places them against others.

core_clk. scripts/analysis/clock_paths.tcl on the result of trial a: the
latest sinks hang on two taps. clock_tap_9 (117 flops over 4.2 ns with
the 5% late derate) sits behind clock_spine_east_2, whose net takes
1,358 um of wire, and a clkbuf_4 delay cell; clock_tap_187 (129 flops)
hangs straight on clock_spine_east_47, whose net takes 2,312 um and
reaches the tap 1.0 ns after the spine's input.

2 Changes tried (reverted)
==========================

These were committed in a3acf14, 186be57, 221ba17, 96f6db8 and e9a163e and
reverted in fff5aa3 and 1c35465 after the build of section 4; the flow is
again that of run 026.

- flow/extraction.tcl sets each cut layer's resistance from the kit's
  nominal technology LEF; the ECO stage and the final report extract with
  the kit's worst-case (max calibre) rules (flow/flow.mk, RCX_SLOW_RULES
  and CUT_LEF).
- After the repair, the ECO stage pads tie cells by a site on each side,
  places every tie cell that abuts another cell again with all other
  cells locked, and routes its nets again (flow/eco.tcl and the ECO hook
  of the make include of the tools).
- The ECO settings move from flow/config.mk to flow/eco.mk, which only
  the ECO and the finish read, so that they can change without a new
  placement.

3 Trials
========

All trials ran the ECO stage on the route of run 026 (the same router
result: 442, 280, then 0 violations), at 8 threads.

========================== ============ ====================================
Trial                      Judged by    Result
========================== ============ ====================================
a: kit's calibre rules     ECO stage,   ECO before: setup -0.072 ns, hold
and cut resistances,       sign-off     +0.044 ns, 429 slew and 23
setup margin 0             slack and    capacitance pins; after, 51
                           electrical   rounds: +0.002 ns, +0.044 ns, 19
                                        and 0; sign-off (slack,
                                        electrical): setup at ss -0.124 ns
                                        on 2 ends (lane1_data[2] into lane
                                        1's input register, and lane 3's
                                        head_data into the deskew at
                                        -0.077 ns),
                                        hold +0.030 ns, slew 6,114 pins;
                                        kept
b: a with scan_en's case   ECO stage    7,341 pins over limits at the
analysis lifted and its                 start; the first round reached 427
paths cut in the ECO                    but setup -4.555 ns; every round
                                        was taken back, 5,740 slew pins
                                        left on the ECO's own timing;
                                        dropped
c: a with a setup margin   ECO stage    every round taken back (the best
of 0.15 ns                              lost up to 3.8 ns of setup or left
                                        violations); the route left as it
                                        was, -0.072 ns; dropped
d: a with a setup margin   ECO stage    every round taken back; -0.072 ns;
of 0.25 ns                              dropped
e: tie cells given room    copy of a's  37 of 131 tie cells abutted a cell
on a's result              result       and moved; 15 nets routed again in
                                        10 s with no violation, open net
                                        or antenna; kept, after the repair
f: delay cells ahead of    copy of a's  71 taps over 3.85 ns (no derate);
late taps made faster      result       30 delay cells made faster; the
(scripts/analysis/                      latest sink stayed at 4.13 ns
clock_delays.tcl, target                (4.14 after routing), because taps
3.85 ns)                                9 and 187 have no slower delay cell
                                        ahead of them; setup fell to
                                        -0.123 ns and hold to +0.018 ns on
                                        the ECO's own timing; dropped
g: a and e, with the tie   ECO stage    every round of the repair taken
cells' padding set before  (first build back (the first lost 3.8 ns of
the repair                 of run 027)  setup, the second left 15 router
                                        violations); setup -0.072 ns left;
                                        stopped, and the padding is set
                                        only after the repair
========================== ============ ====================================

A setup margin makes every round of the routed-design repair fail on
this route, so the step from the ECO's extraction to sign-off's (about
0.15 ns on the long repeated wires) is not covered by a margin.

4 Build of run 027
==================

The flow of section 2 (trials a and e), ``make gds THREADS=8`` from the
floorplan on, then ``signoff run --only slack,electrical,drc,routing,
antenna,lvs`` on the result (not a whole sign-off run, and not recorded
in runs/signoff.csv):

- Route as in run 026: the router's call ended at 442 violations,
  finish_route left 280 markers, one more call left none.
- ECO stage, its own timing: setup at ss -0.072 ns before and +0.002 ns
  after, hold +0.044 ns, 19 slew pins; 37 tie cells moved, none left
  abutting.
- Sign-off groups: routing, antennas and LVS pass; DRC 1 marker (m3.7 at
  (1207.40, 488.34) um; the npc.2 marker is gone); setup at ss -0.340 ns
  on 6 ends, worst lane2_data[22] into lane 2's input register; 23 pins
  over their capacitance limit, the worst the input ports lane2_data[22]
  (906.7 fF) and lane2_data[15] (894.6 fF) against 353.4 fF; slew on
  6,440 pins at ss, the worst an antenna diode on a repeater's input at
  5.1 ns.

============================ ========================== ==========================
Item                         Run 026                    Build of run 027
============================ ========================== ==========================
Setup at ss                  -0.299 ns, 32 ends         -0.340 ns, 6 ends
Capacitance pins             0                          23 (lane 2's input ports)
Slew pins at ss              6,107                      6,440
DRC markers                  2 (m3.7, npc.2)            1 (m3.7)
============================ ========================== ==========================

The build is worse than run 026 on setup, capacitance and slew. Trial
a's sign-off groups on the same route read -0.124 ns and no capacitance
miss; the only step that the build adds to trial a is the tie-cell step
after the repair, which is therefore the likely cause of lane 2's port
misses. That was not traced. The flow was reverted to run 026's, whose whole sign-off
run stays the project's figure. Kept from this run: the measured cause
of the setup gap between the ECO and sign-off (the extraction rules and
the cut resistances), the tie-cell analysis of the npc.2 marker, and the
two late taps of the core_clk tree.
