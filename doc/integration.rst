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
between the lane PHYs and the beamsum block. The block is timed at
ss_100C_1v60 with 5% OCV, and hold also at ff_n40C_1v95. Ports and
registers are specified in the interface document (Dewas-TSU interface).

Figures in these notes name the run that measured them. The final layout
is that of run 034 (revision 4 of the RTL), which routes clean, meets
setup and hold and passes DRC and LVS but is **not signed off** (section
12). Its outline is 2,903.06 x 2,238.56 um (6.499 mm2, within the
specification's limit of 6.5 mm2). Figures measured on it are marked
*(run 034)*; figures marked *(run 033)* were measured on the layout of
revision 3 and not again. The pin map,
supply straps and floorplan are those of the earlier layouts, so their
figures keep the mark *(run 026)*; figures marked *(run 028)* or *(run
029)* were measured on the layouts of revision 1 and 2 and not again, and
the few older ones keep
the mark of the layout of run 023. The hand-off LEF gives the outline of the layout
that is handed over.

2 Pins
======

2.1 Pin map
-----------

Signal pins lie on three edges, each on one metal, as listed in the
following table *(run 026)*. Positions are in um along the edge from the
south-west corner of the block, so west and east pins count upwards and
north pins to the east. West and east pins are met3 rectangles of 0.8 x
0.3 um, north pins met2 rectangles of 0.14 x 0.485 um, each touching the
outline.

====== ===== ====================================== ======= ===============
Edge   Layer Pins                                   Count   Span (um)
====== ===== ====================================== ======= ===============
West   met3  lane0_data, lane0_marker,              35      60.2 - 513.1
             lane0_valid, rx_clk0
West   met3  lane1_*, rx_clk1                       35      616.4 - 1,044.8
West   met3  lane2_*, rx_clk2                       35      1,180.8 - 1,624.2
West   met3  lane3_*, rx_clk3                       35      1,722.1 - 2,183.1
East   met3  fp_data[255:0], fp_last[0],            259     645.0 - 1,008.1
             fp_ready[0], fp_valid[0]
East   met3  fp_valid[1], fp_ready[1], fp_last[1],  259     1,235.2 - 1,586.1
             fp_data[511:256]
North  met2  rx_rst0_n to rx_rst3_n, core_rst_n     5       5.8 - 411.5
North  met2  core_clk, scan_clk                     2       1,509.0 - 1,513.6
North  met2  scan_en                                1       1,837.5
North  met2  cfg_*                                  77      2,679.3 - 2,888.1
North  met2  scan_in[15:0], scan_out[15:0],         33      28.8 - 2,809.0
             test_mode                                      (spread)
====== ===== ====================================== ======= ===============

The lane PHYs should sit west of the block, lane 0 to the south, and the
beamsum inputs east of it, between the block's two coefficient tables. The
south edge has no pins. The supply pins are described in section 7.1.

2.2 Port timing
---------------

The budgets at the pins are listed in the following table. They are the
specification's, and the hand-off SDC holds them with every value
resolved.

=========================== ========================================= ===============
Ports                       Budget                                    Reference
=========================== ========================================= ===============
laneL_data, laneL_marker,   valid 1.2 to 4.8 ns after the rising edge rx_clkL at its
laneL_valid                                                           pin
fp_valid, fp_last, fp_data  output delay 4.0 ns, 0.0 ns for hold      mean core_clk
                                                                      arrival
fp_ready                    input delay 4.0 ns, 0.0 ns for hold       mean core_clk
                                                                      arrival
cfg_*, resets               asynchronous, 4.5 ns from the pin to the  none
                            first register
cfg_ack, cfg_rdata          asynchronous, 4.5 ns from the register to none
                            the pin
scan_in, scan_out           10 ns each way, mode shift only           mean scan_clk
                                                                      arrival
=========================== ========================================= ===============

The east ports are timed against the mean arrival of core_clk at the
block's registers, so the chip must time fp_valid, fp_last, fp_data and
fp_ready with the block's own insertion delay (section 3.1), not with an
ideal clock at the pin. The hand-off SDC names the register whose arrival
is nearest that mean at every corner as the reference pin.

3 Clocks
========

3.1 core_clk
------------

core_clk comes from the chip clock spine, on the same root as beamsum, at
105 MHz (9.523 ns). Its root mux sits at the north pin. The specification
limits the insertion delay to 4.0 ns to every flop and SRAM clock pin,
so that beamsum can be matched, and the skew to 0.6 ns. The insertion at
each corner is listed in the following table *(run 034)*, measured by the
clock-tree check on the routed layout without the OCV derates, on the
flow's final extraction (the kit's worst-case rules with cut resistances,
metal fill counted, at every corner).

========= ================= ========= ========= ===========================
Corner    Insertion (ns)    Middle    Skew (ns) Against the limits
========= ================= ========= ========= ===========================
ss        3.585 to 4.243    3.91      0.658     insertion and skew over
tt        2.019 to 2.424    2.22      0.405     met
ff        1.363 to 1.655    1.51      0.292     met
========= ================= ========= ========= ===========================

The middle of the range stands for the tree's arrival. The chip should
balance beamsum's core_clk root to the block's mean insertion at each
corner, which the hand-off Liberty views carry as the clock-tree arcs of
core_clk. The routed tree of run 034 misses the insertion limit at ss by
0.243 ns and the skew limit there by 0.058 ns, and meets both at tt and
ff; its spine drivers stand in the channels of the taps that they feed.
Run 033 read 3.683 to 4.286 ns at ss (skew 0.603 ns), run 032 3.570 to
5.094 ns (skew 1.524 ns), and run 028 3.574 to 4.311 ns (skew 0.737
ns). The placed tree met them
(3.32 to 3.71 ns, skew 0.40 ns, run 005).

3.2 rx_clk0 to rx_clk3
----------------------

Each rx_clkL comes from the lane PHY of lane L at 100 MHz (10.0 ns). The
four are asynchronous to core_clk and to one another, so the chip needs no
balancing between them and core_clk. The lane inputs are timed against
rx_clkL at the block's pin, so the PHY must deliver data 1.2 to 4.8 ns
after the rising edge there, whatever the clock's insertion inside the
block. The specification limits the rx skew to 0.5 ns. The insertion and
skew at ss are listed in the following table *(run 034)*.

========= ================= =========
Clock     Insertion (ns)    Skew (ns)
========= ================= =========
rx_clk0   1.802 to 1.836    0.034
rx_clk1   1.806 to 1.913    0.106
rx_clk2   1.811 to 1.865    0.053
rx_clk3   1.506 to 1.536    0.030
========= ================= =========

A lane's clock must run while its reset is released, because the reset
is released by a synchronizer on that clock (section 4).

3.3 scan_clk
------------

scan_clk comes from the tester at 25 MHz (40 ns) and is used in mode shift
only. Each of the five roots has a clock mux at its pin that selects
scan_clk when test_mode is high.

4 Resets
========

core_rst_n and rx_rst0_n to rx_rst3_n are active low. Each is asserted
asynchronously and released inside the block through a two-flop
synchronizer on its domain's clock, so the chip needs no synchronizer of
its own. The release takes effect after the second rising edge of that
clock. The effect of each reset alone is listed in the following table.

=============== ===========================================================
Reset           Effect
=============== ===========================================================
core_rst_n      Every flop of the block is reset, both sides of every lane
                included. A lane's rx side takes it from a core-clock
                register of the lane and is released three core_clk edges
                and two rx_clkL edges after the pin. Lane buffers are held
                empty and lane words are dropped, fp_valid and cfg_ack are
                low, and no request is accepted. The registers return to
                their reset values and the lanes are unaligned.
rx_rstL_n       The buffer of lane L is emptied on both sides and its words
                are dropped. The alignment of all four lanes is lost
                (LANE_RESET) and the block aligns again on the next marker.
                Running lines complete their counts with zeros for the
                frames after the loss. The register port and the output
                streams go on.
=============== ===========================================================

SRAM contents survive every reset and are undefined after power-up, so
the coefficient tables must be written after power-up. The sequence after
power-up is listed in the following table.

===== ======================================================================
Step  Action
===== ======================================================================
1     Hold core_rst_n and rx_rst0_n to rx_rst3_n low, test_mode and scan_en
      low.
2     Start core_clk, and each rx_clkL as its PHY locks.
3     Release core_rst_n. A register access may start in the first cycle
      after the release.
4     Release each rx_rstL_n once its clock runs. Lane words are taken from
      the fourth rx_clkL edge after the later of the rise of rx_rstL_n and
      the third core_clk edge after the rise of core_rst_n.
5     Write both coefficient tables and the line registers, then start the
      lines.
===== ======================================================================

A lane reset may be used alone to recover a lane PHY at any time. A core
reset in mid-traffic drops a beat that is presented and any access in
progress, as the interface document states (section 7.4 there).

5 Register port
===============

The register port is four-phase and asynchronous to core_clk. The host
sets cfg_write, cfg_addr and cfg_wdata, raises cfg_req, waits for cfg_ack
high, lowers cfg_req and waits for cfg_ack low. The timing at the pins is
listed in the following table.

======================================== ==================================
Interval                                 Value
======================================== ==================================
cfg_req rises to cfg_ack rises           2 to 10 core_clk cycles
cfg_req falls to cfg_ack falls           2 to 4 core_clk cycles
Fields before cfg_req rises              0 ns or more at the pins, held
                                         while cfg_req is high
cfg_req and fields, pin to first         at most 4.5 ns (constraint)
register
cfg_ack and cfg_rdata, register to pin   at most 4.5 ns (constraint)
======================================== ==================================

cfg_ack and cfg_rdata are loaded by the same core_clk edge, and cfg_rdata
holds while cfg_ack is high. The host must sample cfg_rdata at least
4.5 ns after it first sees cfg_ack high. A two-flop synchronizer on a host
clock of up to 222 MHz meets this.

6 Test
======

The modes are listed in the following table, with the pins that the chip
or the tester must hold.

====== ========= ======= ======================================================
Mode   test_mode scan_en Held by the chip or the tester
====== ========= ======= ======================================================
func   0         0       scan_clk may be idle, scan_in is ignored
shift  1         1       scan_clk at 25 MHz, every reset pin high
====== ========= ======= ======================================================

There are 16 balanced chains from scan_in[15:0] to scan_out[15:0], of
1,116 or 1,117 flops each *(run 026)*, with a lockup latch where a chain
passes from one clock root to another. With test_mode high scan_clk drives
all five roots, and the reset synchronizers pass the raw reset pins, so
the tester must hold core_rst_n and rx_rst0_n to rx_rst3_n high to avoid
resetting flops in the middle of a shift. Only shift is constrained, and
the block has no capture mode of its own. SRAM chip selects are held
inactive while scan_en is high, so shifting leaves the tables and banks
unchanged.

7 Power
=======

7.1 Supply connection
---------------------

The block has one supply pair, VPWR and VGND, at 1.8 V nominal. The
macros' vccd1 and vssd1 join them inside the block through their met4
rings and via4 to met5. Inside the block there are met1 rails and met4
straps outside the macros, and signals use met1 to met4 only.

The supply pins are the block's met5 straps, which belong to the chip's
grid. They run east to west across the whole block and are fed where they
leave it on the west and east edges, so the chip's met5 straps must meet
them there at the same pitch and offset. Their positions are listed in
the following table *(run 026)*, as the centre of each strap above the
block's south edge.

====== ====== ============ ============== ===============================
Net    Width  Pitch        Centres        Count
====== ====== ============ ============== ===============================
VGND   3.2 um 54.4 um      32.64 um +     41, k = 0 to 40
                           54.4 k
VPWR   3.2 um 54.4 um      59.84 um +     40, k = 0 to 39
                           54.4 k
VPWR   3.2 um                             three short straps, at
                                          2,198.10 um from x = 71.80 to
                                          2,898.46 um, at 25.50 um from
                                          x = 71.80 to 2,249.40 um and at
                                          22.10 um from x = 2,356.60 to
                                          2,898.46 um
====== ====== ============ ============== ===============================

The three short VPWR straps stop short of the edges and are fed through
the grid below them.

7.2 IR drop
-----------

The specification limits the static IR drop to 3% per rail, and in a
hierarchy the drops of the levels add. The specification
does not yet share the limit out. **This document states the share: the
block takes at most 1.0% per rail, from its west and east feed points to
any cell or macro pin, and the chip grid keeps the other 2.0% up to those
feed points.**

The figures behind the share are listed in the following table. Sign-off
measured the drop with every met5 strap held at the supply along its whole
length, which covers the met4 straps, the vias and the rails but not the
met5 straps themselves. Their drop from the edges is estimated with the
formula of the specification (section 8.5), I x R x L / (8 H), with the
block's power of run 023, 315.4 mW (175 mA), 0.48 ohm per square for the
straps (3.2 um at 54.4 um), L = 2.90 mm and H = 2.23 mm. The power of
run 028 is slightly higher (section 7.3) and is not yet in the estimate.

=============================================== ============ ============
Part                                            Drop         Source
=============================================== ============ ============
met4, vias and rails (met5 held), VGND          0.12%        run 028
met4, vias and rails (met5 held), VPWR          0.12%        run 028
met5 straps from the west and east feeds        about 0.77%  estimate
Block, worse rail                               about 0.89%  estimate
Share stated above                              1.0%
=============================================== ============ ============

The sign-off run of the final layout also held the whole straps, so the
drop with the feeds at the edges alone has not been measured. The share
rests on the estimate, which leaves little margin.

7.3 Power
---------

The power of the workload run (the sustained bench run, with activity
from simulation, at tt) is listed in the following table.
The SRAMs have no power view that the flow can trust, so their figures
and the total are estimates. For the IR analysis the specification takes
6 mW a bank and 2 mW a table, 76 mW in all.

============================= ============ ================================
Part                          Power        Note
============================= ============ ================================
Block                         322.0 mW     sign-off figure at tt
                                           (run 028)
Each bank (12)                5.84 mW      from the power report by
                                           instance (run 023)
Each coefficient table (2)    4.04 mW      from the power report by
                                           instance (run 023)
============================= ============ ================================

8 Blockages
===========

The block is a hard macro, and the chip places no cell and draws no shape
inside its outline, with the one exception of the met5 grid straps laid
on the block's own. The hand-off LEF holds these obstructions:

- met1 to met4, li1 and the wells over the whole outline, cut back around
  each signal pin by the layer's spacing, so that the chip's wires can
  reach the pins at the edge;
- met5 over the whole outline except the supply straps and 1.6 um of
  spacing around them.

The block holds its own metal fill on met1 to met5, so the chip's fill
step must leave the outline out. The chip's wires reach the signal pins
from outside the outline, on the pin's own layer.

9 Timing constraints and exceptions
===================================

The constraints are given for each mode, func and shift. Each hand-off SDC
stands alone: it sources nothing, names no path and holds every value
resolved, and its port budgets name a register clock pin of the hand-off
netlist as their reference. The exceptions, with their reasons, are
listed in the following table.

============================================ ====== ===========================
Exception                                    Mode   Reason
============================================ ====== ===========================
test_mode and scan_en held at 0              func   functional mode
scan_in held at 0, paths to scan_out cut     func   no flop takes its scan
                                                    input, and the tester reads
                                                    scan_out in shift only
Maximum delay 4.5 ns without clock latency,  func   register port fields,
no hold check, from cfg_req, cfg_write,             qualified by the
cfg_addr, cfg_wdata, core_rst_n,                    synchronized cfg_req, and
rx_rst0_n to rx_rst3_n                              resets released by
                                                    synchronizers
Input delay 0 ns on cfg_req and the fields   func   gives the request
against core_clk                                    synchronizer an arrival
                                                    within the bound above
Maximum delay 4.5 ns, no hold check, to      func   sampled by the host on its
cfg_ack and cfg_rdata                               own clock after
                                                    synchronizing cfg_ack
Maximum delay 4.5 ns without clock latency,  func   Gray pointers into
no hold check, between each rx_clkL and             synchronizers, and buffer
core_clk, both ways                                 words qualified by the
                                                    synchronized pointer
Cell delays of the SRAMs derated by 10%      both   typical view only
test_mode, scan_en and every reset held at 1 shift  scan shift, resets held
                                                    inactive by the tester
Paths from the functional inputs and to the  shift  no flop takes a
functional outputs cut                              functional input while
                                                    scan_en is high, and the
                                                    tester reads no functional
                                                    output
============================================ ====== ===========================

The Liberty views are timing models of the block in one mode at one
corner. They leave out path exceptions given with -to or -through, so the
arcs to cfg_ack, cfg_rdata and, in mode func, scan_out are the plain
clocked arcs and may be tighter than the constraints. The register port
and the resets have no clocked budget in either view.

10 Gray pointer crossings
=========================

Each lane's Gray write pointer crosses into core_clk and its read pointer
into rx_clkL, five bits each, into the first stage (sync_meta) of a
two-flop synchronizer. The specification allows 4.5 ns from launch to that
stage and 1.0 ns of arrival spread across a bus, at ss and ff. The worst
figures over the eight buses are listed in the following table *(run
028)*, from the Gray report on the hand-off's extraction at each corner
with the OCV derates (``make gray-report``, every bit in the run records).

====== ================= ============ =========================
Corner Worst delay (ns)  Worst        Against the limits
                         spread (ns)
====== ================= ============ =========================
ss     1.908             0.306        met
ff     0.602             0.126        met
====== ================= ============ =========================

At both corners the worst delay is that of lane 0's read pointer and the
worst spread that of lane 1's read pointer. The own Gray check of the
sign-off run, on the flow's single extraction, gives 1.906 ns and 0.290 ns
at ss.

11 Hand-off views
=================

``make handoff`` builds the views listed in the following table into
build/handoff from the final layout, and each is read back by the tool
that consumes it. A read-back fails on an error or warning in its log, on
a missing object, or on a session that stops before its verdict, and
``make handoff-faults`` shows each one refusing a damaged copy.

========================= ==================================== ==================
View                      Content                              Read back by
========================= ==================================== ==================
tsu.gds                   Layout with the SRAMs, metal fill on KLayout: top cell,
                          the fill datatypes, pins on the pin  outline, every
                          and drawing datatypes                pin's label and
                                                               shapes, fill
tsu.lef                   Abstract: outline, pins by edge and  OpenROAD, with the
                          layer, supply pins on met5,          kit's technology
                          obstructions as in section 8         LEF
tsu_func_CORNER.lib,      Timing models at ss_100C_1v60,       OpenSTA: ports
tsu_shift_CORNER.lib      tt_025C_1v80 and ff_n40C_1v95, each  against the LEF,
                          written in a session of its own      arcs
tsu.v                     Netlist without supply pins, antenna OpenROAD, with the
                          diodes included                      parasitics
tsu_supply.v              Netlist with VPWR and VGND on every  OpenROAD: every
                          cell, fill and taps included         supply pin
                                                               connected
tsu_ss.spef, tsu_tt.spef, Parasitics of each corner, with the  OpenROAD: every
tsu_ff.spef               kit's maximum, nominal and minimum   loaded net
                          RC rules                             annotated
tsu_func.sdc,             Constraints of each mode, standing   OpenSTA, against
tsu_shift.sdc             alone                                the netlist
========================= ==================================== ==================

The flow itself extracts one set of parasitics, with the platform's
rules. The hand-off extracts each corner again from the final layout with
the kit's rules, the same sets that sign-off reads. The SRAMs have a
typical timing view only, which every corner uses with a 10% derate, so
every timing figure on an SRAM path in these views is an estimate.

12 Not signed off
=================

The block is not signed off. The final layout, that of run 034, passes
setup and hold in both modes at every corner, capacitance in mode func,
clock-pin slew, routing, DRC (the kit's deck, metal fill included), LVS
and antennas. Its whole sign-off run leaves open the items listed in the
following table *(run 034)*.

======================== ===================== ================================
Check                    Figure                Where
======================== ===================== ================================
Slew, limit 0.75 ns      31 pins at ss, 6 at   two repair buffers' nets that
                         tt, 3 at ff (worst    the edit stage's route detoured
                         2.478 ns)             (2,445 um for about 300 um at
                                               the west end of channel B, and
                                               2,138 um for 170 um beside line
                                               1's table), and scan-enable
                                               pins of clock-gate copies at
                                               0.751 to 0.77 ns
Capacitance              1 pin in mode shift   the repair buffer that drives
                         at ss (483.6 fF       the second of those nets, on a
                         against 353.4 fF)     test net
core_clk insertion at ss 3.585 to 4.243 ns     clock-tree check, section 3.1
                         against 4.0 ns
core_clk skew at ss      0.658 ns against 0.6  clock-tree check, section 3.1
                         ns
Sustained rate           every bench case at   two lines on one marker whose
                         or under 8.4 (8.396); samples differ at a low SLOPE
                         34 of 1,200 and 20 of (specification 4.5)
                         1,600 drawn cases
                         over 8.4, worst 9.547
======================== ===================== ================================

The slew misses sit on test nets and on two nets of the edit stage's
slew repair; the functional paths through them meet their timing. Lines
whose reads are not shared can also fall behind the age limit of
specification 4.2 at a low SLOPE and return zeros with LATE (the bench's
case M3, 33 half-words on line 1). The IR share of section 7.2 rests on an
estimate of the met5 drop, and the power of the banks and tables in
section 7.3 is still that of run 023.

The hand-off views and the Gray report by bus and bit were made from the
layout of run 034 (runs/034-handoff-readback.txt, runs/034-gray-skew.txt).
