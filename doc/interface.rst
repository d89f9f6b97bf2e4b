.. ---------------------------------------------------------------------------
.. interface.rst            TSU ports, registers and their rules
.. ---------------------------------------------------------------------------

=======================
Dewas-TSU interface
=======================

1 Ports
=======

The TSU has four lane inputs on its west edge, two focal-point streams on
its east edge, and its clock, resets, register port and scan pins on its
north edge. Clock port names equal the clock names of the constraints. The
pin counts are 140 west, 518 east and 118 north.

1.1 Lanes
---------

The lane ports are listed in the following table, for L = 0 to 3. All lane
inputs are launched on the rising edge of rx_clkL and are valid at the pins
1.2 to 4.8 ns after that edge at its pin.

================== ===== ===== ========= =====================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= =====================================
rx_clkL            in    1               Lane clock, 100 MHz, from the PHY
laneL_data[31:0]   in    32    rx_clkL   Lane word, two samples
laneL_marker       in    1     rx_clkL   Word 0 of the first frame of an
                                         acquisition
laneL_valid        in    1     rx_clkL   A word is present in this cycle
================== ===== ===== ========= =====================================

1.2 Output streams
------------------

The stream ports are listed in the following table. Bit L and data bits
256L to 256L + 255 belong to line L. Outputs have an output delay of 4.0 ns
and fp_ready an input delay of 4.0 ns, against core_clk.

================== ===== ===== ========= =====================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= =====================================
fp_valid[1:0]      out   2     core_clk  A beat is presented
fp_last[1:0]       out   2     core_clk  The beat is beat 1 of a focal point
fp_data[511:0]     out   512   core_clk  Beat data, 256 bits a line
fp_ready[1:0]      in    2     core_clk  The receiver takes the beat
================== ===== ===== ========= =====================================

1.3 Clock and resets
--------------------

The clock and reset ports are listed in the following table. Resets are
active low, asserted asynchronously and released through a synchronizer in
the TSU.

================== ===== ===== ========= =====================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= =====================================
core_clk           in    1               Core clock, 105 MHz, same root as
                                         beamsum
core_rst_n         in    1     async     Reset of the whole block
rx_rst0_n to       in    1     async     Reset of lane L, both sides of its
rx_rst3_n                each            buffer
================== ===== ===== ========= =====================================

1.4 Register port
-----------------

The register port is listed in the following table. It is four-phase and
asynchronous to core_clk (section 4).

================== ===== ===== ========= =====================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= =====================================
cfg_req            in    1     async     Request
cfg_write          in    1     async     1 for a write, 0 for a read
cfg_addr[9:0]      in    10    async     Word address
cfg_wdata[31:0]    in    32    async     Write data
cfg_ack            out   1     core_clk  Acknowledge
cfg_rdata[31:0]    out   32    core_clk  Read data, valid while cfg_ack is
                                         high
================== ===== ===== ========= =====================================

1.5 Scan and test
-----------------

The scan and test ports are listed in the following table. The scan ports
are timed in mode shift only, with 10 ns each way against scan_clk.

================== ===== ===== ========= =====================================
Port               Dir   Width Clock     Function
================== ===== ===== ========= =====================================
scan_clk           in    1               Shift clock, 25 MHz, on all five
                                         roots in mode shift
scan_en            in    1     scan_clk  Shift enable
test_mode          in    1     static    Selects scan_clk at every root and
                                         bypasses the reset synchronizers
scan_in[15:0]      in    16    scan_clk  Chain inputs
scan_out[15:0]     out   16    scan_clk  Chain outputs
================== ===== ===== ========= =====================================

In mode func, test_mode and scan_en must be held low. In mode shift both are
held high and every reset pin must be held inactive (high), because the
reset synchronizers pass the raw pins.

2 Output streams
================

Each line has its own valid/ready stream. A beat is transferred at a rising
edge of core_clk at which fp_valid[L] and fp_ready[L] are both high. Once
fp_valid[L] is high it stays high, and fp_data and fp_last of that line stay
unchanged, until the beat is transferred. fp_ready[L] may be low for any
number of cycles. The line then stalls and no data is lost. While
fp_valid[L] is low, fp_data and fp_last of that line carry no meaning.

A focal point leaves as two beats, beat 0 first. The beat format is listed
in the following table. Channel c occupies bits 16 (c mod 16) + 15 down to
16 (c mod 16) of the line's 256 bits, fp_data[256L + 255 : 256L].

====== ======= ========== =================================================
Beat   fp_last Channels   Bits of channel c within the beat
====== ======= ========== =================================================
0      0       0 to 15    16c + 15 down to 16c
1      1       16 to 31   16 (c - 16) + 15 down to 16 (c - 16)
====== ======= ========== =================================================

Each half-word is the sample of section 2.5 of the specification, moved
unchanged, or zero where the read was not made (specification, section
4.4). Focal points of a line leave in the order in which they were started.
The order between the two lines is free.

Without conflicts and with fp_ready high, beat 0 of a focal point is
presented in cycle 12 and beat 1 in cycle 16, counting the first delay
update of that focal point as cycle 0, and a line presents two beats every
eight cycles. With LINES = 2, two running lines start their focal points
in the same cycle, and two lines started by one write keep the same focal
point until one of them is held back (specification, section 3.3). Two
such lines on one profile, with fp_ready high on both, therefore present
each beat in the same cycle, also after a window hold. After a stall of
one line's stream (fp_valid high and fp_ready low), that line stays behind
by the focal points that it lost. Once both have run for 255 cycles without
a stall or a window hold, the lines start their focal points in the same
cycle again, from the first focal point after the ones that they are then
issuing. Their beats then leave within a few cycles of each other, since
lines on different focal points share few reads. A line never waits for
the other line to reach its focal point.

3 Lanes
=======

A word is taken at a rising edge of rx_clkL at which laneL_valid is high.
Lane L carries channels 8L to 8L + 7 as words 0 to 7 of each frame, and the
word format is listed in the following table.

============ ================================================================
Bits         Content
============ ================================================================
[15:0]       Even sample of the frame (n = 2f), channel 8L + w
[31:16]      Odd sample of the frame (n = 2f + 1), channel 8L + w
============ ================================================================

laneL_marker is high on word 0 of the first frame of an acquisition, on all
four lanes. The lanes may be skewed by up to eight words against one
another. A skew of 12 words or more sets SKEW_ERROR and the markers are
searched again. A skew of 9 to 11 words may align or set SKEW_ERROR,
because the lane clocks are asynchronous to the core clock.

The lanes may send at any rate up to one word a cycle. The TSU drains up to
105 Mwords/s a lane while aligned, and the buffer of a lane holds 16 words.
A word that meets a full buffer is dropped, and the next stored word is
marked. When that word reaches the deskew, it sets LANE_OVERFLOW[L], also
while the lanes are unaligned, and drops alignment if they are aligned. Words received while the lanes are unaligned are discarded until a
marker is at the head of a lane.

4 Register port
===============

4.1 Handshake
-------------

An access follows the steps of the following table.

===== ====================================================================
Step  Action
===== ====================================================================
1     The host sets cfg_write, cfg_addr and cfg_wdata, then raises cfg_req.
2     The TSU synchronizes cfg_req, performs the access on its
      synchronized level, then raises cfg_ack. For a read, cfg_rdata is
      valid while cfg_ack is high.
3     The host lowers cfg_req after it has seen cfg_ack high.
4     The TSU lowers cfg_ack after it has seen cfg_req low.
5     The host may raise cfg_req again after it has seen cfg_ack low.
===== ====================================================================

cfg_write, cfg_addr and cfg_wdata must reach the pins no later than cfg_req
rises and must stay stable while cfg_req is high. cfg_rdata is stable while
cfg_ack is high. Outside reset every access is performed once, in the
order of the requests.

The timing of the port in core_clk cycles, outside reset, is listed in the
following table.

========================================= ============ ============
Interval                                  Minimum      Maximum
========================================= ============ ============
cfg_req rises to cfg_ack rises            2 cycles     10 cycles
cfg_req falls to cfg_ack falls            2 cycles     4 cycles
========================================= ============ ============

4.2 Reset of the port
---------------------

While the core is in reset, cfg_ack is low and no access is performed.
cfg_ack falls when the reset is asserted, also in the middle of an access.
A request that is high when the reset ends is synchronized and performed
after the reset, even if it had already been performed before the reset. A
request that rises in the first cycle after the reset ends is performed
normally. A reset of a lane alone has no effect on the register port.

5 Registers
===========

5.1 Register map
----------------

cfg_addr is a word address. The registers are listed in the following
table, where L is the line (0 or 1). Unmapped addresses read 0, and writes
to them or to read-only registers are ignored. Every access is acknowledged.
Bits not listed in sections 5.2 to 5.4 read 0 and are ignored when written.

============= ============= ====== =========================================
Address       Name          Access Content
============= ============= ====== =========================================
0x000         ID            RO     Identification
0x001         CONTROL       WO     Start and abort per line, reads 0
0x002         STATUS        RW1C   Sticky flags, aligned level
0x003         FRAME         RW     Frame being written, preset
0x004         MARKER        RO     Frame of the newest marker
0x010 + 8L    LINE_CONFIG   RW     Profile and count of the next start
0x011 + 8L    LINE_STATUS   RO     State, expiry, limit, bound frame
0x012 + 8L    LINE_DONE     RO     Focal points completed
0x013 + 8L    LINE_LATENCY  RO     Latency of focal point 0
0x014 + 8L    LINE_HOLD     RO     Cycles held for the window
0x015 + 8L    LINE_CONFLICT RO     Cycles an offer was not accepted
0x016 + 8L    LINE_ELAPSED  RO     Cycles of the whole line
0x100 - 0x1FF TABLE0        RW     Coefficient table of line 0
0x200 - 0x2FF TABLE1        RW     Coefficient table of line 1
============= ============= ====== =========================================

Table word a of line L is at 0x100 x (L + 1) + a. All registers read 0
after a core reset, except ID and the table words. The table words keep
their contents through every reset and are undefined after power-up.

5.2 ID, CONTROL and STATUS
--------------------------

The fields of ID, CONTROL and STATUS are listed in the following table.

======== ======= ============== =============================================
Register Bits    Field          Meaning
======== ======= ============== =============================================
ID       [31:8]  0x545355       Constant
ID       [7:4]   VERSION        1
ID       [3:0]   LINES          Number of lines (0x5453_5512 with two)
CONTROL  [1:0]   START          Write 1 to start line L
CONTROL  [5:4]   ABORT          Write 1 to abort line L
STATUS   [3:0]   LANE_OVERFLOW  A word of lane L met a full buffer
STATUS   [4]     SKEW_ERROR     Lanes skewed beyond the deskew's reach
STATUS   [5]     MARKER_ERROR   Marker on some lanes only, or not at word 0
STATUS   [6]     LANE_RESET     A lane that had left reset was reset while
                                the core ran
STATUS   [9:8]   LATE           Line L returned a zero for a late frame
STATUS   [11:10] ALIGN_LOST     Line L returned a zero after alignment loss
STATUS   [13:12] ENDED          Line L returned a zero after a new marker
STATUS   [15:14] TABLE_REFUSED  A write to the running profile of line L
                                was refused
STATUS   [16]    ALIGNED        The lanes are aligned (level, read only)
======== ======= ============== =============================================

The sticky bits of STATUS are cleared by writing 1 to them. An event that
sets a bit in the cycle of a clearing write leaves the bit set. LATE,
ALIGN_LOST and ENDED are set when a request meets the rule of the
specification, section 4.1.

5.3 FRAME and MARKER
--------------------

The fields of FRAME and MARKER are listed in the following table. Frame
numbers read as 12 x block + pos, in 0 to 49,151.

======== ======= ============== =============================================
Register Bits    Field          Meaning
======== ======= ============== =============================================
FRAME    [15:0]  X              Frame being written, or preset when written
FRAME    [16]    ALIGNED        The lanes are aligned (read only)
MARKER   [15:0]  FRAME          Frame of the newest marker
MARKER   [16]    SEEN           A marker was seen since the core reset
======== ======= ============== =============================================

A preset is taken only while the lanes are unaligned, both lines are IDLE
and the value is below 49,152. A preset moves X by any amount, while the
age of a read is checked only once, in stage M (specification, section
4.2), so a preset while a line runs would let a queued read meet a moved
X. It takes effect within 8 core_clk cycles after cfg_ack
rises, and the next marker that aligns the lanes starts that frame.

5.4 Line registers
------------------

The fields of the line registers are listed in the following table.

============= ======= ========== ============================================
Register      Bits    Field      Meaning
============= ======= ========== ============================================
LINE_CONFIG   [1:0]   PROFILE    Profile of the next start, 0 to 3
LINE_CONFIG   [31:16] COUNT      Focal points of the next start, 1 to 65,535
LINE_STATUS   [2:0]   STATE      0 IDLE, 1 ARMED, 2 SEEDING, 3 RUNNING,
                                 4 DRAINING
LINE_STATUS   [4]     EXPIRED    The line fell 8,192 frames behind
LINE_STATUS   [5]     LIMIT      A limit frame is set
LINE_STATUS   [31:16] F0         Frame of the bound marker
LINE_DONE     [15:0]  DONE       Focal points whose beat 1 has left
LINE_LATENCY  [7:0]   LATENCY    Cycles from the first update of focal point
                                 0 to the transfer of its beat 1, inclusive,
                                 saturating at 255
LINE_HOLD     [31:0]  HOLD       Cycles in which a group was held for its
                                 window
LINE_CONFLICT [31:0]  CONFLICT   Cycles in which the line's offer was not
                                 accepted
LINE_ELAPSED  [31:0]  ELAPSED    Cycles from the first update of focal point
                                 0 to the transfer of the last beat 1,
                                 inclusive
============= ======= ========== ============================================

The counters are cleared by START and count while the line runs. HOLD,
CONFLICT and ELAPSED saturate at 2^32 - 1. Without conflicts and with fp_ready
high, LATENCY reads 17. LIMIT and F0 keep the values of the last line in
IDLE, and in IDLE and ARMED the LIMIT bit is free (an abort in IDLE may set
it). F0 keeps the frame of the last bound marker until the line binds again.

6 Table words
=============

Each table holds four profiles of 64 words, and profile p, channel c uses
two words. Their format is listed in the following table. The recursion
that uses them is given in the specification, section 2.5.

=================== ======= ============= ===================================
Table address       Bits    Field         Format
=================== ======= ============= ===================================
64p + 2c            [31:0]  INITIAL_DELAY Unsigned, 15 fraction bits, samples
                                          from the first sample of the bound
                                          marker frame
64p + 2c + 1        [31:16] SLOPE         Signed, 12 fraction bits, samples
                                          per focal point
64p + 2c + 1        [15:0]  CURVE         Signed, 2^-20 samples per focal
                                          point squared
=================== ======= ============= ===================================

7 Requests that meet
====================

7.1 Line commands in each state
-------------------------------

The effect of START, ABORT and a marker on a line in each state is listed in
the following table. A marker here is one whose word 0 the deskew releases,
at frame Fm. A START with COUNT 0 is ignored in every state.

========== ========================== ============================ ==========================
State      START                      ABORT                        Marker
========== ========================== ============================ ==========================
IDLE       Latches PROFILE and COUNT, Sets LIMIT to X, no other    No effect on the stream
           clears the counters, goes  effect
           to ARMED
ARMED      Ignored                    Back to IDLE, no marker      Binds: F0 = Fm, LIMIT and
                                      bound, nothing issued        EXPIRED cleared, SEEDING
SEEDING    Ignored                    Sets LIMIT to X, issues no   Sets LIMIT to Fm (ENDED)
                                      focal point, IDLE when the   if no limit is set
                                      seeding ends
RUNNING    Ignored                    Sets LIMIT to X, issues no   Sets LIMIT to Fm (ENDED)
                                      more, started focal points   if no limit is set
                                      leave (held groups with
                                      zeros, no flag), then IDLE
DRAINING   Ignored                    Sets LIMIT to X, remaining   Sets LIMIT to Fm (ENDED)
                                      groups as in RUNNING         if no limit is set
========== ========================== ============================ ==========================

A line aborted in SEEDING, RUNNING or DRAINING passes DRAINING on its way to
IDLE. An ignored START sets no flag. LINE_DONE after an abort counts the
focal points that left. A START and an ABORT of one line in one CONTROL
write act on the state before the write, so a line in IDLE is left ARMED
and a line in any other state is aborted.

7.2 Markers and starts
----------------------

A line binds to the first marker released after its START was performed.
Because the marker passes the lane buffers and the START passes the
register synchronizer, the outcome at the pins is given in the following
table. A marker is said to arrive when its word 0 is at the pins of the last
of the four lanes.

=============================================== =============================
Case                                            Outcome
=============================================== =============================
Marker arrives after cfg_ack of the START rises Bound, if no marker was
                                                released in between
Marker arrives 16 or more core_clk cycles       Never bound, the line waits
before cfg_req of the START rises               for the next marker
Marker arrives between these                    Either, the order is free
One CONTROL write with both START bits          Both lines bind to the same
                                                marker
Two START writes with no marker between them    Both lines bind to the same
                                                marker
Two START writes with a marker between them     The lines bind to different
                                                markers (F0 shows which)
A second marker while a line bound to the       LIMIT = second marker's
first is running                                frame, zeros with ENDED for
                                                frames at or after it, the
                                                count completes
A marker that realigns the lanes after a loss   LIMIT stays at the loss
of alignment                                    frame, reason ALIGN_LOST
=============================================== =============================

7.3 Register accesses
---------------------

The outcome of accesses that meet a running line or another access is
listed in the following table.

================================================ ============================
Case                                             Outcome
================================================ ============================
Table write to the profile that its line has     Refused, word unchanged,
latched, while the line is not IDLE              TABLE_REFUSED[L] set,
                                                 acknowledged
Table write to another profile while the line    Performed, the seed is not
seeds or runs                                    affected
Table read of any word while the line seeds      Performed, returns the word
Table write while the line is IDLE, then START   The seed reads the new word
LINE_CONFIG write while the line is not IDLE     Stored for the next START,
                                                 the running line keeps its
                                                 profile and count
START while the line is not IDLE                 Ignored (section 7.1)
FRAME preset while aligned                       Ignored, no flag,
                                                 acknowledged
FRAME preset of 49,152 or more                   Ignored
FRAME preset while either line is not IDLE       Ignored, no flag,
                                                 acknowledged
FRAME preset in the cycles in which the lanes    Taken or ignored, the order
align                                            is free
STATUS clear in the cycle of a new event         The bit stays set
Two four-phase requests back to back             Each performed once, in
                                                 order
================================================ ============================

7.4 Resets
----------

The outcome at the ports of each reset, during it and when it ends, is
listed in the following table.

================================================ ============================
Case                                             Outcome
================================================ ============================
Register access during core reset                Not performed, cfg_ack low
Register request held across a core reset        Performed after the reset
Register request in the first cycle after a      Performed normally
core reset
Table write cut by a core reset                  Every other word unchanged,
                                                 the addressed word holds its
                                                 old or its new value
fp_ready during core reset                       Ignored, fp_valid low
Beat presented when the core reset is asserted   Dropped, fp_valid falls
Lane words while core_rst_n or rx_rstL_n is low  Dropped, no flag
Lane words at the first two rx_clkL edges after  Dropped, no flag
the lane's reset ends (rx_rstL_n high, and the
third core_clk edge after core_rst_n rose)
Lane word at the third edge                      Taken or dropped, free
Lane words from the fourth edge on               Taken, and discarded until
                                                 a marker on all four lanes
                                                 aligns them
rx_rstL_n asserted while the lanes are aligned   LANE_RESET, alignment lost,
                                                 lines complete with zeros
                                                 and ALIGN_LOST from frame X
                                                 of the loss on
rx_rstL_n asserted while the lanes are unaligned LANE_RESET, no other effect
                                                 on the lines
================================================ ============================

If a reset edge meets the SRAM clock edge of a table write, the addressed
word may be undefined in silicon. No other word is affected.

7.5 One line
------------

With LINES = 1 the line-1 ports and registers are fixed as listed in the
following table.

================================= ==========================================
Port or register                  Value
================================= ==========================================
fp_valid[1], fp_last[1]           0
fp_data[511:256]                  0
fp_ready[1]                       Not read
ID                                0x5453_5511
CONTROL bits 1 and 5              Ignored
STATUS bits 9, 11, 13 and 15      0
0x018 to 0x01E, 0x200 to 0x2FF    Unmapped
================================= ==========================================
