.. ---------------------------------------------------------------------------
.. integration.rst          Notes for placing the TSU in the chip
.. ---------------------------------------------------------------------------

===============================
Dewas-TSU integration notes
===============================

1 Block
=======

The TSU is delivered as one hard block, ``tsu``, in sky130hd with LINES = 2.
The chip carries four of them, one for each 32-channel quarter of the probe,
between the lane PHYs and the beamsum block. The outline is a 1.3:1
rectangle of at most 6.5 mm2, derived from the synthesized area (about
2,700 x 2,080 um at 1.0 mm2 of cells in the first cut). The layout of run
022 is 2,897.54 x 2,233.12 um (6.471 mm2); the hand-off LEF gives the
outline of the layout that is handed over. The block is timed at ss_100C_1v60
with 5% OCV, and hold also at ff. Ports and registers are specified in the
interface document (Dewas-TSU interface).

2 Clocks
========

The clock roots of the block are listed in the following table. Each root
has a clock mux at its pin that selects scan_clk when test_mode is high.

=========== ========= =========================================================
Root        Period    Integration
=========== ========= =========================================================
core_clk    9.523 ns  From the chip clock spine, on the same root as beamsum. The
                      insertion delay inside the block is at most 4.0 ns to
                      every flop and SRAM clock pin, to match beamsum, and the
                      skew at most 0.6 ns.
rx_clk0 to  10.0 ns   From the lane PHY of each lane, asynchronous to core_clk
rx_clk3               and to one another. Skew at most 0.5 ns.
scan_clk    40 ns     From the tester, in mode shift only.
=========== ========= =========================================================

The east ports are timed against the mean arrival of core_clk at the
block's registers. The chip must therefore time fp_valid, fp_last, fp_data
and fp_ready with the block's own insertion delay, not with an ideal clock
at the pin. The lane inputs are timed against rx_clkL at its pin.

3 Resets
========

core_rst_n and rx_rst0_n to rx_rst3_n are active low. They may be asserted
asynchronously and are released inside the block through 2-flop
synchronizers, so the chip needs no synchronizer of its own for them. A
reset of lane L alone may be used to recover a lane PHY. It drops the
alignment of all four lanes, and the block aligns again on the next marker.
core_rst_n resets the whole block, including the lanes. SRAM contents
survive every reset and are undefined after power-up, so the coefficient
tables must be written after power-up.

4 Power
=======

The block uses VPWR and VGND. The macros' supply pins vccd1 and vssd1 are
joined to VPWR and VGND inside the block, through their met4 rings and via4
to met5. Inside the block there are met1 rails and met4 straps outside the
macros. Signals use met1 to met4 only.

met5 carries the chip's grid. The block's met5 straps are part of it and
are fed where they leave the block on its west and east edges, so the chip's
met5 straps must meet them there at the same pitch and offset. The static
IR limit of 3% per rail (48 mV) is measured from those feed points. The
chip's own drop to the feed points adds to it and must be kept within the
share that the chip sets for its grid. For IR the macros draw 6 mW a bank
and 2 mW a table, 76 mW in all.

5 Pins
======

The pins are placed by edge as listed in the following table.

====== ================================================= =====
Edge   Pins                                              Count
====== ================================================= =====
West   rx_clkL, laneL_data, laneL_marker, laneL_valid,   140
       lane 0 south to lane 3 north, each lane beside
       its receiver
East   fp_valid, fp_last, fp_data, fp_ready, between     518
       the two coefficient tables, beside the hub
North  core_clk, core_rst_n, rx_rst0_n to rx_rst3_n,     118
       cfg_*, scan_clk, scan_en, test_mode, scan_in,
       scan_out
====== ================================================= =====

The lane PHYs should sit west of the block and the beamsum inputs east of
it. The lane inputs reach the pins 1.2 to 4.8 ns after rx_clkL at its pin.
The chip has 4.0 ns from the east output pins to its next register, and
fp_ready must reach the block 4.0 ns after the clock edge. The register port
is asynchronous. Its fields must reach the pins no later than cfg_req and
stay stable while cfg_req is high.

6 Modes and test
================

The modes are listed in the following table, with the pins that the chip
or the tester must hold.

====== ========= ======= ======================================================
Mode   test_mode scan_en Held by the chip or tester
====== ========= ======= ======================================================
func   0         0       scan_clk may be idle, scan_in is ignored
shift  1         1       scan_clk at 25 MHz, every reset pin high
====== ========= ======= ======================================================

In mode shift the reset synchronizers pass the raw reset pins, so the
tester must hold core_rst_n and rx_rst0_n to rx_rst3_n high to avoid
resetting flops in the middle of a shift. There are 16 balanced chains from
scan_in[15:0] to scan_out[15:0], with lockup latches where a chain passes
from one clock root to another. Only shift is constrained, and the block
has no capture mode of its own. SRAM chip selects are held inactive while
scan_en is high, so shifting leaves the tables and banks unchanged.

7 Hand-off views
================

The Makefile builds the views listed in the following table from the
routed database.

============ ===============================================================
View         Content
============ ===============================================================
GDS          Layout with the SRAM macros merged
LEF          Abstract with pins, met1 to met4 obstructions and met5 straps
Liberty      Timing views at ss_100C_1v60 and at ff
Netlist      Verilog of the routed block with its scan chains
SPEF         Parasitics of the routed block
SDC          Constraints of modes func and shift
============ ===============================================================

The SRAM macros have a typical timing view only. Sign-off derates them by
10%, and every timing figure on an SRAM path in these views is an estimate.
