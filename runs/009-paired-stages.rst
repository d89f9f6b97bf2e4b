.. ---------------------------------------------------------------------------
.. 009-paired-stages.rst    Route after the netlist and chain fixes
.. ---------------------------------------------------------------------------

==========================================
Run 009: renamed clock nets, paired stages
==========================================

1 Run
=====

Stage: the whole flow to GDS (``make gds``) at the outline of run 007,
after two fixes that run 008 called for: the clock-tree and lockup nets
got names of their own, and the scan stitch keeps every synchronizer's
first stage followed by its own second stage. It is the layout that CI
builds and gates.

2 Results
=========

The figures of the flow's final report and of the checks run on this
layout are listed in the following table against run 007.

=============================== ============== ==============
Figure                          Run 007        Run 009
=============================== ============== ==============
Placed WNS at ss after repair   +0.58 ns       +0.56 ns
Routed setup WNS / TNS at ss    -0.512 / -36.2 -0.210 / -2.31
Routed hold WNS at ff           -0.062 ns      +0.073 ns
Router violations               1,177,310      1,303,601
Router opens                    22             35
Sign-off rtl, equiv, power, ir  not readable   pass
Sign-off structure, crossings   not readable   pass
core_clk at ss, own check       3.90 to 5.09   3.55 to 6.11
=============================== ============== ==============

The scan chains stay at 1,120 to 1,121 flops, and the floorplan check and
the own scan shift and reset checks pass. Static IR drop by the sign-off
check is 0.12% (2.15 mV), fed over every met5 strap.

3 Not checked
=============

The whole sign-off run was not repeated on this layout; only its netlist
checks were. The route still does not close, and its timing and clock
figures rest on parasitics of a shorted route.
