.. ---------------------------------------------------------------------------
.. design_review.rst        Faults found in the plan and their cover
.. ---------------------------------------------------------------------------

=========================
Dewas-TSU design review
=========================

1 Result
========

The plan was reviewed before any design work, against the requirements
alone, by reviewers who had no part in it. They worked concrete cases
through it and recomputed its budgets. Cases R1 to R9 come from that review.
Cases R10 to R13 come from a second review of the plan, made by reading
only, with nothing run. Cases R14 to R17 come from a review, by reading
only, of the change that keeps the request tags in the hub (section 8.4),
made before its RTL. Cases R18 to R20 come from a review, by reading only,
of revision 1, which moves the replay queues into their banks (section 11
of the specification), made before its RTL. Cases R21 and R22 were found
in the RTL of revision 1, the first with a cycle model of the arbitration
rules and the second by reading the reset paths of the lanes. Case R23
was found in the RTL of revision 2 with the bench's rate cases. Cases R24
to R34 come from a review, by reading only, of revisions 2 and 3 (sections
3.3, 4.2, 4.5 and 4.6 and section 2 of the interface document), made
before the RTL of revision 3. Cases R35 to R38 were found in the RTL of
revision 3 by runs at its ports: a simulation of the LINES = 1 build from
random start values, a periodic stall of one consumer, and two lines on
one marker at a low SLOPE, and R38 by comparing interface section 2 with
specification 3.3. Cases R39 to R44 come from a review, by reading only,
of revision 4 (sections 3.3, 4.5, 4.6 and 11, and section 2 of the
interface document), made before its layout. Every fault was fixed in the
specification or is listed with the reason for no fix.

The faults are listed in the following table, with the test or run that
covers each. Bench runs are named by their ``+test`` plusarg. The status gives the
last result of each test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 17 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With a linear bank offset (c + floor(c/24)) a delay that falls by 2
       samples a channel cancels the frame step, so channels 0 to 23 share
       one bank. A line then needs 16 to 24 cycles a focal point and falls
       189 frames behind in about 40 us.
     - high
     - A non-linear offset table h, chosen by a committed script against
       gradients of -3 to +3 samples a channel and the focusing curvature
       from 20 to 150 mm, with h(w), h(w+8), h(w+16) and h(w+24) distinct.
     - workload (steered lines at the ends of the range), bank offset script
       report and check
     - passed: workload run (focal_cycles 8.205); offset script check
   * - R2
     - Bank 7 holds 4 entries and each line offers 4 requests to it. Each
       line's own check passes, the queue reaches 11 of 8, three reads are
       lost and both lines hang.
     - high
     - Joint accept. Both offers are taken only if occupancy plus both
       counts fit, else the line that has the turn if it fits. Counts are computed one
       stage early.
     - model (both models), crowd
     - passed: both models, crowd run
   * - R3
     - A read of the oldest allowed frame waits in a queue until the lanes
       write the same row, and returns the newer sample without LATE. A
       binary 16-bit frame counter makes the ring position jump at its
       wrap.
     - high
     - Age re-checked at grant against the frame being written, late reads
       return zero with LATE. The frame counter counts modulo 49,152.
       Since revision 1 the single stage-M check at 186 frames covers the
       wait (R20).
     - late_wrap
     - passed: late_wrap run (also in the whole sign-off run 012), and on
       the RTL of revision 1 with reads at 186 and 187 frames behind a
       full queue
   * - R4
     - The regions needed 2,849 x 2,166 um in an outline of 2,800 x
       2,150 um that started at 45%, and 55% was not defined.
     - high
     - Utilization defined on the synthesized cell area with scan flops.
       The outline is derived from it at 55% and the regions sum to it.
       The line units move into the channels. Growth in recorded steps up
       to 6.5 mm2.
     - floorplan check, first global route overflow
     - open: outline and floorplan check pass; global routes overflow (runs 003 to 007; 106,286 tracks in run 022, 94,796 in run 023)
   * - R5
     - Line 1 starting at group 4 has a latency of 17 cycles with no spare,
       and two slots limit a line to 8.5 cycles a focal point.
     - medium
     - Three slots a line. Lines started by one write run in step
       (section 3.3 since R21).
     - latency, workload
     - passed: latency run (17 cycles), workload run
   * - R6
     - From the Liberty the clock insertion reaches 3.8 to 4.0 ns instead of
       3.6 ns, and a centred trunk would cross banks that block met1 to
       met4.
     - medium
     - Budget from the Liberty, 4.0 ns with no margin. Trunk down the gap
       between columns 2 and 3, branches along channel B and the gaps,
       tree trial before routing.
     - clock tree trial
     - open: met on the placed tree (3.32 to 3.71 ns, skew 0.40 ns, run 005); missed after the unclosed route (up to 6.11 ns, skew 2.56 ns, runs 009 and 012); met after the tree (skew 0.49 ns at ss on estimated wires) and lost in the repair after the global route, which moves sinks out of the crowded gaps (run 014); 3.44 to 4.36 ns and skew 0.92 ns at ss after the unclosed route of run 022, 3.44 to 4.42 ns and 0.98 ns in run 023
   * - R7
     - Six complex gates take 7.6 to 8.3 ns against 7.7 ns, and stage M had
       about ten levels with a modulo 12.
     - medium
     - Five complex gates a stage. The accumulators keep the index so that
       stage M has no modulo.
     - placed timing
     - passed at placement (WNS +1.06 ns, run 005); routed setup open (-0.277 ns at ss on 22 ends in the whole sign-off run 022, -0.893 ns on 172 ends in run 023, where the bank fences hold the read-row registers at their banks)
   * - R8
     - A lane reset during a line leaves the line waiting for good, or lets
       it finish on the next acquisition without a flag.
     - medium
     - The write side records the last aligned frame. Later frames return
       zero with ALIGN_LOST and the line completes. Abort per line.
     - resets
     - passed: resets run (also in the whole sign-off run 012)
   * - R9
     - In mode shift the reset synchronizers sit in the chains and reset
       every core flop in the middle of a shift.
     - medium
     - With test_mode high the reset synchronizer passes the raw pin, which
       the tester holds inactive.
     - scan shift simulation
     - passed: scan shift script on the routed netlist of run 009, 16 chains, and again in the whole sign-off runs 012, 021 and 022
   * - R10
     - All lanes go quiet while a group waits for a frame. An abort waits
       for started focal points that cannot leave, so the line hangs, and
       after the next acquisition the group would mix two transmit events.
     - high
     - A per-line LIMIT frame. Abort sets it to the frame being written and
       a new marker sets it for lines bound to an older marker. Requests
       at or after it return zero, with ENDED for a new marker.
     - abort
     - passed: abort run
   * - R11
     - An asynchronous core reset during a table or bank write changes the
       SRAM address while chip select is still active and overwrites
       another word, although SRAM contents must survive resets.
     - high
     - The SRAM address, data and write-enable registers have no reset.
       Chip select is cut by an enable flop with asynchronous reset.
     - resets (table contents after a core reset during a write), netlist
       check of the port registers
     - passed: resets run (table survives a core reset during a write) and the SRAM port-cone script
   * - R12
     - After a stall of 2.5 to 4.9 ms the modular frame compare wraps and
       returns samples one counter wrap later without LATE.
     - high
     - A line that falls 8,192 frames behind is EXPIRED, and returns zeros
       with LATE until its count ends.
     - backpressure
     - passed: backpressure run
   * - R13
     - The marker that a START binds to was not defined, and two lines
       started by two writes could bind to different transmit events.
     - medium
     - START binds to the first marker released after the write. One
       CONTROL write starts both lines. State and bound frame are shown in
       LINE_STATUS.
     - abort
     - passed: abort run
   * - R14
     - The age re-check now sits in the hub, ahead of the hop across the
       die to the bank's read-port register. If X came from the write
       broadcast register in the west strip, the path would hold two hops
       and the compare in one cycle (about 12 ns against 6.9 ns).
     - high
     - The compare and the hop are the same as before, in the other
       order. frame_x is a register loaded only from the frame counter,
       so it is placed at its loads in the hub and the counter's hop to it
       is a stage of its own. Setup at ss on the read-port registers
       decides.
     - placed and routed setup at ss to gen_bank[*].u_bank.read_select
     - passed with +0.531 ns at ss in run 017 (frame_x to bank 4), on
       parasitics of an unclosed route; the re-check is gone since
       revision 1 (R20)
   * - R15
     - A zero or late read leaves the bank's capture register unchanged,
       so without the zero and LATE bits at the bank its stale word would
       reach a slot.
     - medium
     - The crossbar keeps the data of zero and late reads out of its
       selects, from the tags that reach the X register with the data.
     - late_wrap, abort and expiry runs (zero reads with LATE), compared
       cycle by cycle with the RTL before the change
     - passed: all twelve bench runs, outputs identical to the RTL of
       commit 729abcc
   * - R16
     - The three tag stages add about 360 flops and twelve compares to the
       hub, which is already the most crowded region (0.016 mm2 more).
     - low
     - Accepted. The banks lose their tag registers (15,644 um2 less in
       synthesis) and the hub gains the crossbar's (12,481 um2 more).
     - synthesis areas by unit
     - passed: synthesis of commit 321a64f, 101,344 cells
   * - R17
     - The read channels' use of 37% counts only the grant and result
       buses, while the nets of the address maps and the register file now
       also run there, and the plan still described the narrow buses as a
       future step.
     - low
     - The channel table says what it counts, and section 8.7 describes
       the change as made.
     - crossings at the channel mouths
     - fixed in the specification (sections 8.4 and 8.7)
   * - R18
     - The hop from the hub to the farthest bank is about 2,300 um and
       took the whole of run 023's worst path (-0.893 ns at ss, grant
       register to bank 0's read-row register). Putting it in front of the
       queue's compare, count, entry select and bypass in one stage cannot
       meet timing, and keeping stage P as well makes the latency 18
       cycles against the limit of 17.
     - high
     - The hop has its own stage B, ending in an offer register at each
       bank, and the queue stage Q loads the read-port register directly.
       Stage P is dropped, and the latency is 17 cycles with no spare.
     - latency run (FIGURE latency_cycles 17), pipeline model with the new
       stages, placed setup at ss on the offer broadcast and the queue
       stage into the farthest banks
     - passed: latency_cycles 17 in the bench, both Murphi models (make
       model), setup at ss after the tree on placement parasitics 3.74 to
       5.16 ns on stage B and 1.71 to 2.73 ns on stage Q (run 024); in the
       whole sign-off run 026 the worst setup misses in its report lie in
       the deskew, the register port and lane 0; in run 028 one end misses,
       the register port's input cfg_wdata[18] (-0.019 ns)
   * - R19
     - The queue with its grant logic adds 14,000 to 16,000 um2 to each
       bank's port-0 strip, which is 14 um high and already holds the
       write port and the read-address registers. At 60% the strip needs
       35 to 40 um, and the outline (6.471 of 6.5 mm2) cannot grow to
       absorb it.
     - medium
     - The strips are sized from the queue's synthesized area, and the
       accumulator area that they displace in channels A and C moves west
       of x = 1,100 um, where those channels are nearly empty.
     - placed densities by region and first global route by region
       against run 023
     - passed: densities (port-0 strips 54.7 to 56.4%, accumulators
       70%, run 024); first global route 51,428 tracks over against
       94,796 (run 024), 15,826 in run 026, whose detailed route ends with
       no violation and no open net and passes sign-off's routing and LVS;
       run 028 repeats that global route and passes DRC as well
   * - R20
     - A re-check at the bank against the write broadcast's frame sees F
       while X is already F + 1 in a cycle with no released word, so a
       request for F - 188 that passed stage M would be read instead of
       returning zero with LATE. A FRAME preset while the lanes are
       unaligned freezes the broadcast frame the same way, and the compare
       sits at the end of the long hop.
     - medium
     - The re-check is dropped. The stage-M limit becomes 186 frames,
       derived in section 4.2 from the frame steps possible before the
       SRAM samples, and a FRAME preset is taken only while both lines
       are IDLE.
     - late_wrap and backpressure runs at the new limit with a full queue
       ahead of the oldest read, registers run with a FRAME preset while
       a line runs
     - passed: all twelve bench runs on the RTL of revision 1, with 52
       reads at 186 frames read and 78 at 187 returned zero with LATE
       behind a full queue
   * - R21
     - Two lines on one steep profile read the same frames and channels,
       so a bank takes up to twice one line's load, and the four-cycle
       start offset of line 1 is lost at the first window hold. The worse
       line takes 8.8 to 9.3 cycles a focal point.
     - high
     - Lines started by one write run in step. Offers of the same group
       form a pair that is accepted whole, and a read of the same
       half-word is made once for both lines (section 4.6).
     - workload (both lines on one profile at both signs of gradient, and
       on nearby profiles), same_profile (line offset after a window hold)
     - passed in the whole sign-off run 029 for one profile; nearby
       profiles took 9.396 there (R23)
   * - R22
     - A lane reset cleared the lane's core-side registers asynchronously,
       and head_valid reached the deskew's release and the other lanes'
       pointers unsynchronized, so a reset inside a cycle could leave them
       with values that never belong together.
     - high
     - The lane reset enters the core domain through a 2-flop synchronizer
       and clears the core side synchronously (section 7.2).
     - lane-resets structural check of the layout netlist, resets run
     - passed in the whole sign-off run 029, and on the layout netlists of
       revision 3 (runs 032 and 033)
   * - R23
     - Two lines whose reads are not shared put up to twice one line's
       load on one bank: nearby profiles (46/64 and 45/64, SLOPE 0.484)
       drift apart after their first window holds and take 9.4 cycles a
       focal point, two lines on one profile take 8.4 to 8.7 after one
       output stalled for 15 to 22 cycles, and lines on unrelated
       gradients at a low SLOPE take up to 9.4.
     - high
     - Revision 3: lines start their focal points together, and a line
       moves one focal point while the lines keep meeting in one bank
       (section 3.3). Run 033: the bank offset table is chosen against two
       lines whose reads are not all shared (section 4.5). Revision 4: no
       line waits for the other to reach its focal point, and of lines on
       one marker only the one behind moves. Lines on one marker whose
       samples differ by a sample or more at a low SLOPE still miss 8.4.
     - workload cases L0 to L4, S0 to S4, U, Q to Q3, M1 and M2, each
       judged against 8.4; cases S5, M3 and the 48 drawn cases R of the
       remaining miss, judged by sign-off's goal; make rate-sweep, outside
       sign-off
     - every bench case at or under 8.4 (worst R at 8.396, simulator run
       of commit 4d40156); make rate-sweep finds 34 of 1,200 drawn cases
       over 8.4 (worst 9.547) and 20 of 1,600 in its broad draws, 11 of
       421 of them on unrelated gradients and 7 of 400 after a stall
   * - R24
     - Line B needs one new frame every focal point and is held at group
       0 for its window, while line A is never held. A waits at group 0
       while B moves, and both run at B's frame rate, about 10.5 cycles a
       focal point, although all of A's frames are written.
     - medium
     - Neither line waits while either has had a group held for its
       window in the last 255 cycles (section 3.3).
     - workload case F (line 0 judged, line 1 held by its frames)
     - passed: case F, line 0 at 8.000 (simulator run of commit 5605890)
   * - R25
     - fp_ready[0] is low for 48 of every 160 cycles. Line 1 gets ahead
       during each stall and, 31 cycles after it, waits for line 0 to
       catch up, so both run at about 10.7 cycles a focal point.
     - medium
     - Revision 3: the waits start only after 255 cycles without a stall
       or a hold on either line. Revision 4: a line never waits for the
       other to reach its focal point (section 3.3).
     - workload case Q (line 1 judged, line 0's output stalled
       periodically)
     - passed: case Q, line 1 at 8.005 (simulator run of commit 4d40156)
   * - R26
     - Interface section 2 promised that lines on one profile present
       each beat in the same cycle and return to it after a stall, which
       fails while the other line is held, for stalls that leave the
       lines more than seven focal points apart, and it gave no bound on
       a wait at group 0.
     - medium
     - Interface section 2 and specification 3.3 state the conditions
       and the longest wait.
     - none (documents)
     - fixed in the documents
   * - R27
     - A shared read that gives line 1 the other half of the word needs
       16 more data bits from each bank to line 1's crossbar copy, which
       the channel budget of section 8.4 does not hold: the south and
       north strips would carry about 141 of 141 tracks.
     - medium
     - Taken back: with the word-wide shared read the first global route
       overflowed on 55,930 to 65,241 tracks and the detailed route of run
       030 did not complete; without it, 34,983. Shared reads cover one
       half-word, as in revision 2.
     - first global routes of the trials of run 030
     - confirmed, change taken back
   * - R28
     - An offer refused in its M register is not checked for its age
       again. With all four reads of two groups in one bank, a read can
       be sampled 189 frames behind X.
     - low
     - Section 4.2 states the case. It lies outside the covered range,
       and the read still finds its own word.
     - none
     - listed, not tested
   * - R29
     - Issued counts compared modulo 256 make lines 257 to 263 focal
       points apart look one to seven apart.
     - low
     - Full 16-bit counts are compared.
     - none (reading of the RTL)
     - fixed
   * - R30
     - A rate of 9.396 cycles a focal point inside the covered range was
       recorded as a known limit, not as a miss.
     - high
     - As R23.
     - workload cases L0 to L4
     - as R23
   * - R31
     - A line whose group 7 is held in U while its next group is 0 reads
       as ready, so the other line can wait for it while the write side
       is quiet.
     - low
     - A line with a group held in the last 255 cycles is not waited for.
     - none (reading of the RTL)
     - fixed
   * - R32
     - The room counted from the second cycle of a pair could be read as
       applying to the occupancy update too, which would make the hub
       counter differ from its bank.
     - low
     - Section 4.6 states that the occupancy always counts line 1's
       unshared members exactly.
     - bench probes (hub counter against bank occupancy in every cycle)
     - passed: the twelve probe runs of revision 3 (simulator run of
       commit 5605890)
   * - R33
     - A line that ends its seeding while the other line is in the middle
       of a focal point waits up to seven cycles, against "issues its
       first focal point in the cycle after its seeding ends".
     - low
     - Section 3.3 says the line is ready to issue then. LATENCY counts
       from the first update, so it is not affected.
     - latency
     - passed: latency run, 17 cycles (simulator run of commit 5605890)
   * - R34
     - Section 4.5 gave twice one line's load as 12 reads, where the
       table's worst of 7 doubles to 14.
     - low
     - Section 4.5 gives 14.
     - none (documents)
     - fixed in the documents
   * - R35
     - With LINES = 1 the step signals of the absent line were undriven, so
       line 0 could read the other line as calm, moving and at another
       group and never issue a focal point; which it did depended on the
       start values.
     - high
     - Revision 4 drives them in the absent line's block. A lint of the
       LINES = 1 build refuses undriven nets.
     - bench-one-line (four states and seven random two-state starts),
       lint-one-line
     - passed: both in the simulator runs of commit 4d40156; failed before
       the fix (four-state run and start 6, six undriven nets)
   * - R36
     - fp_ready[1] low for 40 cycles in every 400: after each pause line 0
       waited at group 0 for line 1 to catch up, and ran at line 1's rate,
       8.82 cycles a focal point.
     - high
     - Revision 4: a line never waits for the other to reach its focal
       point (section 3.3).
     - workload case Q2 (line 0 judged), pipeline model step check and its
       ahead fault copy
     - passed: Q2 at 8.027 (8.856 before the fix, simulator run of commit
       4d40156); make model and make model-faults at commit afb7137
   * - R37
     - Two lines on one marker whose reads are not shared at a low SLOPE:
       M1 (one sample later, SLOPE 0.2) took 8.504 cycles, and M3
       (gradients 138/64 and 180/64, SLOPE 0.119) 9.194 cycles on line 0,
       returning 16 half-words zero with LATE.
     - high
     - Revision 4's step rule takes M1 to 8.000 and M3 to 8.317; M3's
       line 1 still reaches the age limit (section 4.5). No mend of the
       bank load itself in this revision.
     - workload cases M1 (judged), M3 (recorded, listed miss), make
       rate-sweep
     - M1 passed; M3 is a listed miss (33 half-words zero with LATE on
       line 1, simulator run of commit 4d40156)
   * - R38
     - Interface section 2 said the lines return to step 31 cycles after a
       stall, where specification 3.3 and the RTL use 255 cycles without a
       stall or a window hold.
     - low
     - Both state the rule of revision 4 in the same terms.
     - none (documents)
     - fixed in the documents
   * - R39
     - Line 0 moved one focal point back after conflicts whenever the
       lines were more than seven focal points apart, also when it was
       ahead. With fp_ready[1] low 100 of every 400 cycles on one profile
       at SLOPE 0.2, line 0 kept closing the distance to the held line and
       followed its rate.
     - high
     - Of lines on one marker only the line more than seven focal points
       behind moves (section 3.3).
     - workload case Q3 (line 0 judged); a draw of 240 such acquisitions
       gave 52 over 8.4 before the fix and 2 after
     - passed: Q3 at 8.246 (8.921 with the earlier rule), simulator run of
       commit 4d40156
   * - R40
     - Section 4.5 still said that lines on one profile are kept on the
       same focal point, and section 3.3 that lines apart share no reads,
       where they share the reads of the same half-word.
     - low
     - Both sections corrected.
     - none (documents)
     - fixed in the documents
   * - R41
     - The wait bound of section 3.3 was one cycle short (eight cycles
       without conflicts), and a moved focal point costs nine cycles and
       one of the other line, not eight.
     - low
     - Section 3.3 states both.
     - none (documents)
     - fixed in the documents
   * - R42
     - Interface section 2 spoke of fp_ready low where the rule counts a
       stall (fp_valid high and fp_ready low), and gave no settling point.
     - low
     - Interface section 2 uses the stall and says from which focal point
       the lines start together.
     - workload cases S0 to S4 (paired starts from focal point 100)
     - passed
   * - R43
     - Nothing said how the step rule and the move of a focal point behave
       with LINES = 1.
     - low
     - Section 3.3: the absent line never makes line 0 wait or move.
     - bench-one-line
     - passed (simulator run of commit 4d40156)
   * - R44
     - Revision 4 leaves two lines on one profile apart after a stall, so a
       single stall at a low SLOPE puts them in the class of the known
       miss, which no bench case recorded.
     - medium
     - Listed with the miss (section 4.5); workload case S5 records it.
     - workload case S5 (recorded), make rate-sweep (one output stalled)
     - listed: S5 at 8.095; 7 of 400 drawn acquisitions over 8.4, worst
       8.859 (make rate-sweep at commit 4d40156)
