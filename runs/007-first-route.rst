.. ---------------------------------------------------------------------------
.. 007-first-route.rst    First detailed route and GDS of the full design
.. ---------------------------------------------------------------------------

=============================================
Run 007: first detailed route and GDS
=============================================

1 Run
=====

Stage: GDS (``make gds``) at growth 1.10, with the lane bands of run 006
and without line fences. The global route was allowed to finish with its
congestion, the detailed route was bounded to 2,700 s, and the flow went
on to filler cells, metal fill, the final report, the final DEF and the
GDS merge. The router's lines are kept in ``tools/logs/006-first-route.txt``.

The write swizzle RTL changed between runs 006 and 007, so the netlist was
synthesized again. Its smaller cell area gave an outline of 2,869.5 x
2,211.4 um (6.345 mm2) against 6.37 mm2 before.

The outputs are listed in the following table.

=============================== ==============================================
Output                          Path
=============================== ==============================================
Final DEF                       ``build/flow/tsu_final.def``
Merged GDS                      ``build/flow/tsu_final.gds``
SRAM LEFs of the layout         ``build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef``,
                                ``build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef``
Routed picture                  ``doc/images/tsu_routed.png``
=============================== ==============================================

2 Cause and fix
===============

The global route overflows along the hub's west edge, around both
assemblies and along the strips beside the tables, where the arbiter's
request and grant buses and the crossbar's data meet. The detailed router
found 1,177,310 violations in its first pass and stopped at once, because
168,492 nets meet in more places than further rounds can part. It did not
use its time limit. The worst places lie on the strip beside column 3, at
x = 2,200 to 2,216 um, and beside the north table.

The final report stopped twice. Extraction refused the shorted layout, so
the report now extracts with connection faults allowed, and the static IR
analysis looked for a supply named VDD, so the flow now names VPWR and
VGND. Both changes only let the report finish on a route that does not
close.

The floorplan check took its cell area from the placed design, which the
placement repair changes by many points, and it failed on utilization. It
now reads the synthesized netlist with every flop at the size of its scan
twin, as the plan defines starting utilization, and holds the result to
within one point of the planned figure. It passes on this placement and
still refuses the rotated-bank case.

3 Results
=========

The figures are listed in the following table against the lane-band run
of run 006. Timing is at ss_100C_1v60 for setup and at ss and ff for
hold.

=============================== ================ ================
Figure                          Run 006, lanes   Run 007
=============================== ================ ================
Placed WNS / TNS, before repair -4.07 / -418 ns  -2.71 / -446 ns
Placed WNS, after repair        +0.86 ns         +0.58 ns
WNS after tree and repair       +0.51 ns         +0.50 ns
Hold WNS after tree             +0.150 ns        +0.150 ns
Route demand                    85.4%            91.2%
Overflow (tracks)               340,157          410,146
Global wire length              15.30 m          16.07 m
WNS / TNS on global routes      not run          -0.81 / -64.1 ns
Hold WNS on global routes       not run          +0.052 ns
Router violations               not run          1,177,310
Antenna nets left               not run          2,294
Routed wire length, vias        not run          12.59 m, 1,683,330
=============================== ================ ================

The router's violations by kind are listed in the following table.

=============================== ==============
Kind                            Count
=============================== ==============
Short, met1 to met4             1,019,670
Metal spacing                   139,158
Cut short                       17,923
Cut spacing                     531
Open                            22
Min hole                        6
=============================== ==============

The final report on the extracted route gives the figures in the
following table.

=============================== ==================== ====================
Figure                          ss_100C_1v60         ff_n40C_1v95
=============================== ==================== ====================
Setup WNS / TNS                 -0.512 / -36.2 ns    +2.847 / 0 ns
Hold WNS / TNS                  +0.335 / 0 ns        -0.062 / -0.062 ns
core_clk insertion              3.81 to 5.34 ns      not read
core_clk setup skew             1.72 ns              not read
rx_clk setup skew               0.39 to 0.43 ns      not read
=============================== ==================== ====================

Static IR drop from the same report, at 1.8 V and the default activity, is
0.09% on VPWR and 0.08% on VGND.

4 Decision and open items
=========================

The figures after the detailed route rest on a layout with over a million
shorts, on extraction with faults allowed and on the typical SRAM view.
They are estimates and show only that the flow reaches GDS. The core_clk
insertion of 5.34 ns and the skew of 1.72 ns come from the detoured clock
wires and break the specification's limits of 4.0 ns and 0.6 ns.

The design will not route at this outline. The overflow follows the
arbiter's buses at the hub edge, which no fence of the line units removed
(run 006), and the outline is within 0.16 mm2 of its limit. The width of
the arbiter's request and grant buses and of its replay queues is an RTL
decision.

Not checked: sign-off DRC, LVS, antennas after a clean route, routed
timing on a closed route, and the IR figure at the specification's
activity.
