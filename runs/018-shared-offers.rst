.. ---------------------------------------------------------------------------
.. 018-shared-offers.rst    Offers with shared group fields, whole sign-off
.. ---------------------------------------------------------------------------

=============================================================
Run 018: offers with shared group fields, whole sign-off run
=============================================================

1 Cause and change
==================

The address maps' offers were the largest net trees of run 015, and each
offer bit crosses the hub column about five times on its way to the
twelve replay queues. Synthesis keeps every register, so the four
requests of a group carried the group's slot and group number four times,
and the line and member index as flops of constant value. Commit d959f38
registers slot and group number once per offer and only zero, late, half
and frame per member (81 flops a line instead of 108). The arbiter
rebuilds each request from them, and the outputs are the same cycle for
cycle in all twelve bench runs. Synthesis gives 98,007 cells against
100,914, and the arbiter 23,944 cells against 27,954.

With the smaller netlist the outline at growth 1.125 shrank to 6.44 mm2,
so the growth was raised to 1.14, which the floorplan holds at the area
limit (2,903.5 x 2,238.6 um, 6.4997 mm2, commit 6b44126).

2 Run
=====

``make gds THREADS=8`` at commit 6b44126, then ``make signoff
SIGNOFF_FLAGS=--record JOBS=8 THREADS=8`` on that build at commit 1523a04
(documents only since). The sign-off command took about 42 minutes.

The layout is compared with run 017 in the following table.

=============================== ============== ==============
Figure                          Run 017        Run 018
=============================== ============== ==============
Synthesized cells               100,914        98,007
Die                             6.48 mm2       6.50 mm2
Placed setup at ss after repair +0.72 ns       +0.74 ns
Route demand                    68.93%         64.17%
Overflowing tracks              224,555        172,592
Tightest gcell                  1,704%         568%
Global wire length              13.25 m        12.37 m
Router violations               805,712        582,530
=============================== ============== ==============

3 Sign-off
==========

The verdict was SIGNOFF OPEN: 22 checks passed and 7 are open under their
pending rows. The open figures are listed in the following table against
run 017.

=============== ============================== ==============================
Check           Run 017                        Run 018
=============== ============================== ==============================
routing         67,050 rule violations and     49,256 rule violations and
                531,841 shorts                 385,114 shorts
drc             161,375 markers                123,346 markers
lvs             1,063 shorts, 4,766 points at  1,308 shorts, 993 points at
                the SRAM edges                 the SRAM edges
antenna         1,689 nets                     1,596 nets
setup at ss     -0.639 ns (77 ends)            -0.347 ns (49 ends)
output at ss    -0.106 ns                      met
hold, func      -0.011 ns at ff (1 end)        met
hold, shift     -0.221 ns at tt, -0.169 ns at  met at ss, -0.095 ns at tt,
                ff                             -0.100 ns at ff (up to 29
                                               ends)
clock slew, tt  281 ps on 752 pins             182 ps on 651 pins
electrical      2,863 pins over slew, 7 over   2,513 pins over slew, 8 over
                capacitance                    capacitance
core_clk (own   3.71 to 4.71 ns at ss, skew    3.60 to 4.49 ns at ss, skew
check)          1.00 ns at ss, 0.64 ns at tt   0.89 ns at ss, met at tt and
                                               ff
=============== ============================== ==============================

Power at tt is 308 mW on the workload and static IR drop passes. The other
own checks pass: scan shift through 16 chains of 1,121 flops, reset state,
Gray buses, utilization 37.9% and SRAM ports. runs/signoff.csv holds the
figures that this run recorded.

4 Not checked
=============

Timing on this layout rests on parasitics of a shorted route. The DRC
deck's density rules were not run. The change was not given a design
review case, because the offers carry the same requests and the
specification's units, stages and rules are unchanged.
