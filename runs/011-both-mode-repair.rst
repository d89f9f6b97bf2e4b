.. ---------------------------------------------------------------------------
.. 011-both-mode-repair.rst   Trial of one layout constraint for both modes
.. ---------------------------------------------------------------------------

====================================
Run 011: repair in both modes, tried
====================================

1 Run
=====

Sign-off on the layout of run 009 fails hold in mode shift, because the
flow reads the functional constraints alone and never repairs a scan_clk
path. ``signoff run --only slack,electrical`` on that layout gave:

::

    fail hold/shift/ss_100C_1v60: -1.4028 ns, scan_in[12] to
      gen_bank[11].u_bank.write_data[10]$_DFFE_PP_/SCD; 7 of 38824 endpoints miss
    fail port_buffers: 2 ports meet logic with no buffer or pad between:
      scan_in[12], scan_in[2]

The trial gave the flow a constraint file of its own that left test_mode
and scan_en free, defined scan_clk beside the pin clocks (physically
exclusive), timed the scan ports against scan_clk, and cut hold on
scan_clk at the functional data pins, gate enables and SRAM pins. The
flow was built through GDS with it (``make gds``); synthesis kept the
functional file.

2 Cause and fix
===============

Three faults of the trial file were found and mended before its last
build. The reset synchronizers' bypass carried each reset pin's 4.5 ns
bound to every flop of its domain, which the repair buffered (-1.49 ns on
the global routes); that path was cut. An input delay on test_mode ran on
through the root muxes into every clock pin, so the tree's balancing aimed
at 18.56 ns and added 1,732 delay cells; test_mode got none. The balancing
then saw scan_clk as well, later than core_clk by its wire to the root
mux, and aimed at 5.73 ns; it was held to core_clk during the balancing
(3.75 ns).

The last build is compared with the layout of run 009 in the following
table. Sign-off figures are from ``--only slack,electrical`` on each
layout.

=============================== ==================== ====================
Figure                          Run 009              Trial
=============================== ==================== ====================
Router violations               1,303,601            1,224,896
Setup at ss, func               -0.229 ns (24 ends)  -1.023 ns (293 ends)
Hold at ss / ff, func           met                  -0.249 / -0.106 ns
Hold at ss, shift               -1.403 ns (7 ends)   -1.875 ns (163 ends)
Hold at ff, shift               -0.497 ns (7 ends)   -0.732 ns (175 ends)
=============================== ==================== ====================

Sign-off times the data pins of the scan flops in mode shift too, so the
cut at the functional data pins hid the crossings from write_gray into
the read side's synchronizers, which the changed tree then broke. Every
figure was worse than in run 009.

3 Decision
==========

The trial was dropped and the flow reads the functional constraints
again, so the layout is that of run 009. The seven shift-mode misses at
the chain inputs stay open in signoff/pending. Their repair needs hold
buffers on the scan_in paths alone, as an ECO on the routed database,
once the route closes.

4 Not checked
=============

Every routed figure of both layouts rests on parasitics of a shorted
route. The trial file is not kept in the repository.
