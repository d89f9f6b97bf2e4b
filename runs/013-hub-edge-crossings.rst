.. ---------------------------------------------------------------------------
.. 013-hub-edge-crossings.rst  Nets across the channel mouths west of the hub
.. ---------------------------------------------------------------------------

==========================================
Run 013: nets across the hub's west mouths
==========================================

1 Run
=====

An analysis of the final DEF of run 009 (the layout that run 012 signed
off), made with ``scripts/analysis/edge_crossings.py`` on the build of
commit e783c0c::

    python3 scripts/analysis/edge_crossings.py build/flow/tsu_final.def \
      --x 2100 --span 0 2211.36 --lef build/flow/lef/*.lef --top 40

The line x = 2,100 um runs over bank column 3 (x 1,524.8 to 2,207.9 um),
just west of the hub. The banks block met1 to met3, so every horizontal
wire between the hub and the rest of the die passes this line in the
channels or strips: 545.2 um of the 2,211.4 um die height, at y 0 to 74.9
(south strip), 491.4 to 654.5 (channel A), 1,071.0 to 1,144.4 (channel B),
1,560.9 to 1,717.1 (channel C) and 2,133.6 to 2,211.4 (north strip). The
script charges each crossing net to the unit of its logical driver and
the units of its logical sinks, tracing through buffers, inverters and
delay cells.

2 Results
=========

1,742 nets cross the line, against 2,405 horizontal tracks on met1 and met3
in the open 545.2 um, or 1,924 after the global router's 20% reduction:
90.5% of the tracks, before the cell rails and pin access on met1 take
their share. 47 of them reach only scan inputs. The largest groups are
listed in the following table.

====================================== ======= =============================
Driver unit to sink units              Nets    Bus
====================================== ======= =============================
Banks to the read crossbar             231     read results
Arbiter to banks                       219     grants
Banks to banks                         113     --
Delay accumulators to themselves and   209     line regions that the line
the address maps                               cuts
Register file, register port and       189     configuration and read-back
tables among themselves, line
controllers to the register file
Other pairs                            781     --
Total                                  1,742
====================================== ======= =============================

The groups add up the script's rows: the accumulators' rows to themselves
(107), to the address maps (26) and to either with layout cells between
(37, 22, 17); the configuration rows u_regs to u_regs (38), line
controllers and tables to u_regs (33 each), tables to tables (24), u_regs
to the register port (19), the register port to u_regs and the tables
(18, 14) and to itself (10).

For comparison, a line through the hub at x = 2,300 um, which no macro
blocks between the tables, is crossed by 5,571 nets (the address maps'
offers into the arbiter 608, the arbiter within itself 516, the
assemblies 657), against 7,805 tracks after the reduction (71%).

3 Reading
=========

The grants and read results are about a quarter (450) of the nets at the
mouths. Keeping the request tags in the hub and sending only row, half and
chip select to the banks, with only the 16 data bits back, would remove
about half of them, taking the mouths from about 90% to about 79% of
their tracks. That alone is unlikely to close the route, which also
suffers from the hub's density (72.6%, run 010). The configuration and
read-back nets (about 189) and the accumulators that the line cuts (about
209) come from units placed on both sides of the line; fencing the line
regions and the register file clear of the mouths, or wider channels A
and C (the outline may grow by 0.15 mm2 to its cap), are the other levers.

4 Not checked
=============

The count uses cell origins and the nets' boxes, so a net that crosses the
line twice counts once, and the track figure ignores the cell rails and
the power grid's met4 and met5. No layout was built from this reading.
