.. ---------------------------------------------------------------------------
.. 001-outline-first-cut.rst  Outline of the first synthesis at 55%
.. ---------------------------------------------------------------------------

=====================================
Run 001: outline of the first netlist
=====================================

1 Run
=====

Stage: synthesis and floorplan of the full netlist (LINES = 2), with the
outline derived by ``flow/floorplan.tcl`` and the region plan placed by
``flow/macro_place.tcl``.

Synthesis gave 103,043 cells with 17,949 registers and 0.958 mm2 of cells.
Counted with every flop as its scan twin, the cells take 1.070 mm2, and the
macros 3.796 mm2. The floorplan step reported::

    Cells 1070216 um2 with 17949 flops as scan flops (+112364 um2), macros 3795887 um2
    Core 2732.40 x 2102.56 um at utilization 0.549, growth 1.00; die 5.79 mm2
    West strip 93.3 um, east column 529.8 um, write strips 58.1 um, read channels 131.0 um

2 Findings
==========

The width of the outline is set by the macros rather than by the cells.
Three bank columns, two gaps of 30 um and an east column of 529.8 um (a
30 um gap, the table and 20 um for its port-1 address pins) take 2,639 um,
so a west strip of 90 um needs a core 2,729 um wide. At 55% that core is
reached only from 1.063 mm2 of scan cells. An earlier version of the RTL
with 1.054 mm2 left the west strip 86.4 um wide, and the step refused the
outline with ``TSU_GROWTH 1.003 fits``. The present netlist fits at 1.00 by
3 um.

The outline at 55% is therefore set by the first synthesis as planned, and
the growth factor stays a recorded step. Run 003 takes the first steps, on
the evidence of the global routes.

The region sizes that the floorplan derives at growth 1.00 are listed in the
following table against the plan's first cut.

===================== ============ =============
Region                First cut    Derived
===================== ============ =============
West strip            90 um        93.3 um
East column           500 um       529.8 um
Write strips (3)      55 um        58.1 um
Read channels (2)     124 um       131.0 um
Outline               2,700 x      2,742 x
                      2,080 um     2,113 um
===================== ============ =============

3 Not checked
=============

Timing and routing of this outline are in run 003.
