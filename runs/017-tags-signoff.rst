.. ---------------------------------------------------------------------------
.. 017-tags-signoff.rst     Layout with the tags in the hub, whole sign-off
.. ---------------------------------------------------------------------------

================================================================
Run 017: tags in the hub, shift-mode hold, whole sign-off run
================================================================

1 Run
=====

The layout was built to the GDS with ``make gds THREADS=8`` at commit
72ec088, which holds the settings of run 015 (no kept placement buffers,
growth 1.125), the request tags in the hub (commit 321a64f), the register
port's input arrival, and the shift-mode hold session after the tree.
``make signoff SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` then ran the whole
sign-off command and the own checks on it at commit 3ce5e8c (documents
only since 72ec088), in the working tree's build folder. The run took
about 57 minutes, 53 of them in the sign-off command, most of that in the
kit's DRC deck.

A build of the same settings on the RTL before the tag change (commit
5768afa with the constraints of a0e1b22) was routed first, as a
comparison.

2 Layout
========

The layouts are compared with run 009 in the following table. Demand and
overflow are from the first pass of the global route, and the router's
count is that of its last pass.

=============================== ============ ============ ============
Figure                          Run 009      Run 015      Run 017
                                             settings,    (tags in the
                                             RTL before   hub)
                                             the tags
=============================== ============ ============ ============
Synthesized cells               101,640      101,654      100,914
Route demand                    90.93%       70.64%       68.93%
Overflowing tracks              398,036      272,661      224,555
Router violations               1,303,601    833,737      805,712
Setup at ss after the global    --           --           -0.425 ns
route repair
Hold buffers in mode shift      --           61           68
=============================== ============ ============ ============

The router still stops after its first pass. The overflow lies in the hub
column, as the congestion picture of the README shows.

3 Sign-off
==========

The verdict was SIGNOFF OPEN: 22 checks passed and 7 are open under their
pending rows (routing, drc, lvs, antenna, slack, clocks, electrical).
Against run 012, the scan inputs now have their port buffers, the hold
misses at the scan inputs are gone, and the scan_clk port skew passes, so
clocks keeps only the clock-pin slew at tt. The open figures are listed in
the following table against run 012.

=============== ============================== ==============================
Check           Run 012 (layout of run 009)    Run 017
=============== ============================== ==============================
routing         75,997 rule violations and     67,050 rule violations and
                895,219 shorts                 531,841 shorts
drc             185,230 markers                161,375 markers
lvs             858 shorts, 8,302 points at    1,063 shorts, 4,766 points at
                the SRAM edges                 the SRAM edges
antenna         2,194 nets                     1,689 nets
setup at ss     -0.229 ns (24 ends)            -0.639 ns (77 ends)
output at ss    -0.521 ns (fp_valid[0])        -0.106 ns (fp_data[421])
hold, func      met                            -0.011 ns at ff (1 end)
hold, shift     -1.403 ns at ss (7 ends, scan  -0.087 ns at ss, -0.221 ns
                inputs and lane 3)             at tt, -0.169 ns at ff (lane
                                               3's buffer words, up to 93
                                               ends)
clock slew, tt  1,213 ps on 1,076 pins, and    281 ps on 752 pins
                scan_clk port skew 1.260 ns
electrical      2,337 pins over slew, 10 over  2,863 pins over slew, 7 over
                capacitance, 2 ports without   capacitance
                buffers
core_clk, ss    3.55 to 6.11 ns, skew 2.56 ns  3.71 to 4.71 ns, skew 1.00 ns
(own check)
=============== ============================== ==============================

Power at tt is 313 mW on the workload, static IR drop passes, and the
other own checks pass (scan shift through 16 chains of 1,124 to 1,125
flops, reset state, Gray buses, utilization 38.4%, SRAM ports).
runs/signoff.csv holds the figures that this run recorded.

4 Reading
=========

Timing on this layout rests on parasitics of a shorted route and moves
with it. The shift-mode hold misses are the rx_clk3 to core_clk paths of
lane 3 (buffer words into head_data), which the repair after the tree
left with its 0.15 ns margin on estimated wires. For case R14, the
banks' read-port registers meet setup at ss on this layout, the worst at
+0.531 ns (frame_x into bank 4's read_select), so the path from the frame
register through the hub's re-check to the bank is the tightest of them
and has little margin.

5 Not checked
=============

The comparison build on the RTL before the tags was not signed off. The
DRC deck's density rules were not run.
