.. ---------------------------------------------------------------------------
.. 025-hub-column-room.rst  Hub column room, write path and control fences
.. ---------------------------------------------------------------------------

=====================================================================
Run 025: hub column room, write path and control fences
=====================================================================

1 Cause
=======

The first global route of run 024 overflowed on 51,428 tracks. By region
(scripts/analysis/congestion_boxes.py on the congestion report, and a
count of the nets in each region's congested gcells by the units that
they join, buffers traced through):

- Hub column, 25,877 tracks. About half of the net incidences in its
  congested gcells were nets of the assemblies (slots, output selects and
  the crossbar selects that synthesis put in the assembly). The placed
  density there was 65 to 87% in 60 um tiles, although the assemblies
  were fenced at 60%: the placer's routability mode swells cells in
  congested bins and lets the other bins fill up to 99%. The crossings of
  horizontal lines across the column (at most 1,501 nets against 1,816
  tracks) were not the limit; the local wiring was.
- Gaps 1 and 2 and the banks' tops, 5,608 and 8,308 tracks, nearly all
  vertical. The deskew and the write swizzle were not fenced: the
  broadcast registers stood in gap 1 and channels A to C around x = 700
  um, the lanes' words ran along channel A to them, and the broadcast
  (148 bits) climbed gap 1 (78 tracks) and the banks to channels A and C.
- Channels A and C, 3,646 and 5,062 tracks, horizontal: the lanes' words
  on their way to the deskew, the write and offer broadcasts and the
  banks' own strip logic.

2 Trials
========

Each trial was built from the floorplan to the first global route (7 or
8 threads; trial d of run 024 gave the same route at 6 and 8) on the
synthesized netlist of run 024. The overflow is the global route's total
and its split by region (listed gcells), and WNS is that after the
placement repair at ss.

===== ============================================= ======= ====== ====== ====== ====== ====== ====== ====== ======
Trial Change (each on the trial above, but y)       Over-   West   Gaps   Chan-  Chan-  Chan-  Hub    East   Over
                                                    flow    strip         nel A  nel B  nel C  column ends   banks
===== ============================================= ======= ====== ====== ====== ====== ====== ====== ====== ======
024 d run 024 as signed off                         51,428  28     5,608  3,646  816    5,062  25,877 1,899  8,308
x     write fence at the west edge and channel B's  40,897  5,854  14     3,822  5,640  3,926  16,961 615    4,065
      west end; assemblies 0.50, hub 0.56
y     x, routability density cap 0.75, controllers  67,027  8,402  2,883  5,093  14,815 1,689  15,934 811    10,869
      fenced in channel B's east end at 0.45
z     x, cap 0.75, controllers in the hub region;   28,996  6,031  795    4,553  32     1,787  13,302 1,964  532
      hub 0.56, assemblies 0.55, accumulators 0.73
v1    z, assemblies 0.53, accumulators also beyond  29,652  6,742  1,301  3,927  420    3,584  8,928  4,013  737
      their tables, buffer trees, write fence 640
      um long, column 2 unmirrored
v2    v1, column 2 mirrored                         27,948  6,289  2,346  3,684  466    2,458  8,997  2,752  955
w1    v2, write fence at the strip's size           33,274  6,503  1,555  4,970  110    2,380  11,590 5,504  656
w2    w1, channel least heights 40/172/81/172/40    27,200  6,570  1,068  3,921  471    1,346  9,726  3,516  582
      (kept)
t2    w2, column 2 unmirrored                       32,330  6,337  253    3,691  271    2,861  13,904 4,340  449
===== ============================================= ======= ====== ====== ====== ====== ====== ====== ====== ======

Placed WNS after the repair was +0.62 to +1.05 ns in every trial (w2
+0.62 ns). Wire length at the first global route was 10.84 m in trial x,
11.65 m in z and 11.35 m in w2 (10.83 m in run 024), with the demand at
55.3%, 60.0% and 58.7% of the tracks.

- Trial x: the write fence took the gaps from 5,608 to 14 tracks and the
  banks' tops from 8,308 to 4,065, and put 5,854 into the west strip,
  which the broadcast now climbs. The lower hub densities took the hub
  column to 16,961. Channel B's mouth rose to 5,640: the line controllers,
  register file and register port, unfenced, had sat in the gaps between
  the accumulators and the assemblies, which the assemblies now filled,
  and moved to the mouth where the results enter the hub column.
- Trial y: fenced in channel B the controllers took the results' way
  (14,815 in channel B). Trial z: in the hub region they cost nothing
  there (32) and the total fell to 28,996.
- Trials v1 and v2: with the accumulators also in the strips beyond their
  tables (with the tables' own port logic) the hub column fell to about
  9,000. The write fence stretched to 640 um let the broadcast take gap 1
  as well, which filled it (1,301 and 2,346) without emptying the west
  strip. Column 2 unmirrored, whose write and read pins then lie at the
  same ends as in columns 1 and 3, did not relieve channel A in v1 or t2.
- Trial w2: channels A and C took 7 um of the least height each from
  channel B, which the controllers and the write path had left.

The trials of the same settings but one differ by up to 30% in the hub
column and the east ends (w1 against v2, which differ only in the write
fence's length, far from the hub), so a single trial moves the figures
by about that much there; the changes kept are those whose region
figures moved by more (write fence, controllers' site, hub column
densities) and those with a cause of their own (buffer trees).

What remains at the first global route of trial w2:

- West strip, 6,570 tracks, vertical: at the height of lane 1, 369 nets
  cross a horizontal line through the strip (trial z) against 256 tracks,
  126 of them the write broadcast, 120 the lanes' own nets and their words
  into the deskew. A wider strip narrows the hub column, whose regions
  then no longer fit (trial t1 stopped at the floorplan check, FLW-22).
- Hub column, 9,726, and the east ends, 3,516.
- Channels A and C, 3,921 and 1,346: across channel A at x = 1,100 um,
  691 nets cross against 646 tracks (trial v2), 343 of them the banks' own
  strip nets.

3 Buffer trees
==============

The scan enable (18,228 pins, 28 of them behind an inverter) and the core
reset after its synchronizer (1,837 pins) were chains of the repair up to
35 and about 45 buffers deep in run 024, and the deskew's release
registers saw 4.02 ns of slew on scan enable at ss. The flow now builds
their trees before the repair after global placement (flow/fanout_tree.tcl):
leaf groups of at most 20 pins within 150 um under buf_4, then at most 8 a
buffer under buf_8, each buffer in the fence that holds most of its loads.
Trial w2 built 1,533 buffers on 2 and 4 levels for the scan enable and
292 on 3 levels for the reset, in place of 1 and 135 cells.

4 Whole sign-off
================

The main configuration (trial w2) was built from the synthesized netlist
to the GDS and signed off by ``make signoff SIGNOFF_FLAGS=--record JOBS=8
THREADS=8`` at commit 986c2d7, in 78 minutes 49 seconds; the build of
this layout repeated trial w2's first global route exactly.

- Global route: 27,200 tracks over at the first pass (run 024: 51,428),
  58.7% of the tracks asked for, 11.35 m of wire.
- Detailed route: no violation and no open net, in 24 minutes 48 seconds
  (run 024: 154,548 violations and 33 open nets). The router's own
  antenna check lists 72 nets.
- Sign-off: routing, DRC (kit deck with the fill; the deck reports that
  density was not checked) and LVS pass, as do rtl, equiv, structure,
  crossings, power (320 mW), IR drop, parasitics, gate-level bench,
  mutants and coverage. Open:

  ============ ==================================================================
  Group        Figure
  ============ ==================================================================
  antenna      72 nets; lane3_data[2] at 1950 against 400 on met4 at its input
               buffer, lane2_data[8] at 544 on met3
  slack        setup at ss -1.796 ns on 108 ends (lane 3, head_gap into
               read_pointer[3]); removal -0.890/-0.592/-0.394 ns at ss/tt/ff
               (lane 3's core reset into read_gray); hold in mode func
               -0.829/-0.545/-0.384 ns (scan inputs of lane 3's head_data); hold
               in mode shift -0.952/-0.721/-0.501 ns (lane 3's write_gray into
               its first synchronizer stage); output setup -0.354 ns on
               cfg_rdata[19]
  clocks       clock-pin slew at tt up to 210.2 ps on 805 of 17,868 pins
  electrical   6,439 pins over the slew limit at ss (rebuffer170938/A at 4.95 ns,
               on the upper levels of the scan-enable tree) and 14 over
               capacitance
  ============ ==================================================================

- Own checks: scan shift, reset state, utilization (growth 1.165, aspect
  1.299, 6.499 mm2, 36.1% as built) and SRAM ports pass; the clock-tree
  check fails on core_clk at ss, tt and ff, and the Gray check on lane
  3's read pointer at ss.
- The flow's own timing agrees on the cause: setup WNS -1.239 ns and TNS
  -14.57 ns at ss, hold -0.452 ns at ss and -0.284 ns at ff, all in lane
  3's core side, where the core_clk tree reaches neighbouring flops 3.5
  and 5.1 ns after the root.

The route closed with the congestion of section 2 left at the first
global route: the router's later passes and the detailed router resolved
it. Lane 3's misses are new: in run 024 hold was met in both modes, and
setup missed by 0.571 ns inside line 1's delay accumulator.
