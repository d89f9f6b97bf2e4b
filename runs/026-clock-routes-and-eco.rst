.. ---------------------------------------------------------------------------
.. 026-clock-routes-and-eco.rst  Clock net lengths, route end and ECO stage
.. ---------------------------------------------------------------------------

=====================================================================
Run 026: clock net lengths, route end and the ECO stage
=====================================================================

1 Cause
=======

The whole sign-off run 025 left lane 3's core side failing setup,
removal and hold in both modes, the own clock-tree and Gray checks, 805
clock pins over the slew limit at tt, 6,439 slew and 14 capacitance
misses and 72 antenna nets. The layout of run 025 was rebuilt from a
clean checkout (the same first global route, 27,200 tracks over, and no
router violation) and read with scripts/analysis/clock_paths.tcl (clock
arrivals at ss on the extracted routed wires, tree cell by cell) and a
count of the clock pins over the limit by driving net:

- Lane 3's core-side flops sat on three taps. After the tree they were
  estimated at 3.71 to 3.76 ns; routed, taps 306 and 307 reached their
  flops at 3.85 to 3.89 ns and tap 308 at 4.89 to 4.90 ns. Tap 308 hung
  on spine driver clock_spine_west_83 in channel B, whose net ran to taps
  up to 1,100 um north through the west strip and took 4,742 um of wire
  (its neighbour clock_spine_west_82: 966 um). The delay cell behind it
  saw the slow edge of that net and the tap came 0.65 ns later than at
  the balance, which used placement estimates. The routed wire of the
  west strip's spines had gone round its vertical congestion.
- The clock pins over the slew limit were nearly all behind clock-gate
  copies (434 of 453 nets), each driving 16 flops over 120 to 184 um of
  wire; the rest behind taps that drove their flops straight over up to
  370 um.
- Slew and capacitance misses lay on nets that the repairs had buffered
  on estimates and the routes made longer, the scan-enable tree's upper
  levels among them, and no stage repaired on the routed wires.

2 Changes
=========

- Clock-gate copies drive at most 8 flops (16 before), and the tree
  builder's leaf clusters hold at most 16 sinks within 60 um
  (flow/cts.tcl).
- The route stages route the core_clk nets of the trunk, the spines, the
  taps and the delay chains first, each within 1.5 times the half
  perimeter of its pins plus 100 um (a hook of the make include of the
  tools, which names the router's own command).
- The route is carried on after the router's own end: the router ends a
  call when its count stops falling, and the hook mends the markers and
  calls it again while markers or open nets are left, up to three more
  calls, then writes the count of a check of the whole layout.
- A new ECO stage (make target ``eco``, between ``route`` and ``gds``)
  repairs the routed database on its extracted wires at both corners in
  rounds of repair, routing and extraction, each taken back if it costs
  more than it gains (flow/eco.tcl with the router's own repair, see
  tools/README.rst). Its margins are in flow/config.mk.

3 Trials
========

Each trial was built from the floorplan on the netlist of run 025.

========================== ============ ====================================
Trial                      Built to     Result
========================== ============ ====================================
ECO in OpenROAD commands   ECO on the   one round of repair_design and
alone, on the layout of    routed       repair_timing, 1,036 nets routed
run 025                    database     again: the detailed route did not
                                        converge east of line 1's table
                                        (3,115 to 3,172 violations in 16
                                        passes); dropped
Routed-design repair of    ECO on the   setup at ss -0.933 to +0.012 ns,
the router, on the layout  routed       hold -0.307 to +0.058 ns, slew and
of run 025                 database     capacitance misses 323 and 11 to 24
                                        and 0, no violation, 1 antenna net;
                                        51 rounds, 21 minutes at 8 threads
                                        (its own timing); kept
a: scan-enable tree with   detailed     first global route 21,665 tracks
node spans of 400 and      route        over; the router ended its call
1,000 um and buf_16 nodes               after 12 rounds with 347 violations
                                        east of line 1's table, 2 open nets
                                        and 1,711 antenna nets
b: repeaters on the clock  clock tree   repair_clock_nets at 300 um put 344
nets longer than 300 um                 buffers on 96 nets, and the taps
                                        were held to 6.75 to 6.91 ns
                                        against the 4.0 ns limit (3.69 to
                                        3.77 ns without); dropped
c: gate copies of 8, leaf  detailed     first global route 15,826 tracks
clusters, clock net        route        over; the router ended its call
lengths (kept)                          after 5 rounds with 442 violations,
                                        2 open nets and 1,569 antenna nets;
                                        one more call after finish_route
                                        (outside the flow) left none
d: c and the scan-enable   detailed     first global route 27,160 tracks
tree of a                  route        over; the router ended its call
                                        after 10 rounds with 1,796
                                        violations
========================== ============ ====================================

Changes for the misses of section 5 were tried after the whole
sign-off at 8 threads, e from the floorplan, f and g on run 026's route:

========================== ============ ====================================
Trial                      Built to     Result
========================== ============ ====================================
e: scan-enable tree        detailed     the tree's 1,616 cells repaired
repaired with scan_en's    route        with scan_en's case analysis lifted
case analysis lifted and                and then held from later repairs;
held, ECO setup margin                  first global route 23,816 tracks
0.35 ns                                 over; the router's call ended with
                                        1,175 violations, and three more
                                        calls left 936, 844 and 808
                                        markers; stopped
f: run 026 with scan_en's  ECO stage    route as in run 026; the ECO's own
case analysis lifted in                 timing saw 7,365 pins over their
the ECO stage, setup                    limits; every round was taken back
margin 0.35 ns                          (the first reached 325 pins but lost
                                        setup to -2.172 ns), and the
                                        database left as routed (setup
                                        -0.012 ns, 7,028 slew pins);
                                        dropped
g: run 026's route, ECO    ECO stage    one round of eleven kept (the
setup margin 0.35 ns and                others lost up to 2.0 ns of setup
conb_1 padding                          or left violations); setup -0.012
                                        ns and 368 slew pins on the ECO's
                                        own timing against +0.007 ns and
                                        24 in run 026; dropped without a
                                        sign-off run
========================== ============ ====================================

The router's own end of a call is the same at 6 and 8 threads (trial c
and the build of run 026 both ended at 442 violations). The scan-enable
tree of trial a was not kept: both builds with it ended their first call
with more violations, and the ECO stage repairs the slew on its nets.

4 Build of run 026
==================

Trial c with the route end and the ECO stage, ``make gds THREADS=8``:

- Placed WNS +0.62 ns after the repair; taps held to 3.692 ns with 499
  delay cells.
- First global route: 15,826 tracks over (run 025: 27,200), 58.6% of
  the tracks asked for, 11.37 m of wire.
- Detailed route: the router's call ended after 5 rounds with 442
  violations; finish_route left 280 markers and open nets, and one more
  call ended with no violation and no open net (205 seconds). No antenna
  net is over the ratio.
- Lane 3's core-side flops are reached at 3.694 to 3.721 ns at ss on the
  routed wires (run 025: 3.848 to 4.899 ns), by
  scripts/analysis/clock_paths.tcl on the router's result.
- ECO stage: before it, setup at ss -0.013 ns, hold +0.054 ns, 415 slew
  and 21 capacitance misses on its own extraction.
- ECO stage, 39 rounds in about 19 minutes at 8 threads: setup at ss
  +0.007 ns, hold +0.054 ns, 24 slew and no capacitance miss, no antenna
  net, on its own extraction after the last round.

5 Whole sign-off
================

``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` on the build above
(commits 3d0a14c and 699fc09 hold its flow), 44 minutes 45 seconds for the
sign-off command and the own checks. SIGNOFF FAIL: 24 groups passed, the
antenna and clock groups failed only on their pending rows of run 025,
which no longer fail, and DRC, slack and electrical are open.

============================ ========================== ==========================
Item                         Run 025                    Run 026
============================ ========================== ==========================
Routing, LVS                 pass                       pass
DRC markers                  0                          2 (m3.7, npc.2)
Antenna nets                 72                         0
Setup at ss                  -1.796 ns, 108 ends        -0.299 ns, 32 ends
Output setup at ss           -0.354 ns (cfg_rdata[19])  -0.014 ns (cfg_rdata[11])
Hold, mode func, ss          -0.829 ns                  met (+0.031 ns worst)
Hold, mode shift, ss         -0.952 ns                  met
Removal at ss                -0.890 ns                  met
Clock-pin slew at tt         210.2 ps on 805 pins       met
Slew pins at ss              6,439                      6,107
Capacitance pins             14                         0
core_clk at ss (own check)   over at ss, tt and ff      3.468 to 4.114 ns, skew
                                                        0.646 ns; tt and ff met
Gray buses (own check)       lane 3 read over at ss     pass
Power, workload at tt        320 mW                     323 mW
============================ ========================== ==========================

- Setup: the worst of the 32 ends are lane 3's head_data into the
  deskew's release registers (-0.299 ns), then the register port's
  access_wdata (-0.153 ns) and lane 0's head_data (-0.067 ns); the ECO's
  own timing read +0.007 ns at worst. The ECO aims at
  no margin, so the step from its extraction to sign-off's is left as a
  miss.
- Slew: 5,604 of the pins are scan-enable pins of flops; mode func holds
  scan_en by case analysis, so the repairs see no slew on its nets and
  shrank or took away buffers of its tree (665 of the 1,533 are left in
  the final layout, 150 of them at buf_2).
- DRC: one metal-3 hole and one npc.2 marker; the router's own check
  counts no violation.
- Own checks: scan shift, reset state, Gray buses, utilization and SRAM
  ports pass; the clock-tree check misses at ss only, last in line 0's
  delay accumulator.
