Design review table
===================

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each finding below was
shown by a failing case, and the plan and the specification were fixed for it. A
second reading of the plan against the requirements added the cases S1 to S3, and
a review of the scanning shaper the cases T1 to T5, and a review of the
strict-priority class the cases P1 to P6. The last column names the test (tests/sim_tests.txt, run by ``make sim``) or run
(runs/) that covers the finding.

=====  ==============================================  ========  ===============================================  =============================
Id     Failing case                                    Severity  Fix                                              Covered by
=====  ==============================================  ========  ===============================================  =============================
R1     Symbols spaced evenly over 0.5 ms at μ = 3      serious   The timebase counts Ts exactly and gives the     test r1_boundaries
       (837.05 cycles each). Boundary 1 falls 47.9               first symbol of each half subframe its extra
       cycles early, so a window with O = 0 opens                16 Ts.
       0.51 us early.
R2     A 1,518-byte frame needs 1,145 cycles on the    serious   Windows are absolute times, two entries per      test r2_long_frames
       wire but a μ = 3 period is at most 885, so                flow by target parity, and C may reach two
       every frame over about 1,100 bytes is dropped.            periods (1,671 cycles at μ = 3).
R3     X (1,518 B) granted at 0, Y (1,000 B, close     serious   Grant only when the wire frees within the        test r3_xyz
       3,000) granted at 12 for the wire at 1,184. Z             grant latency plus one decision interval.
       (100 B, open 100, close 1,400) can then only
       start at 1,949 and is dropped late.
R4     Flow with one frame F1 granted at 1,000, pop    serious   The queue manager alone owns head, tail and      test r4_commit_pop
       writes 'empty' at 1,005, F2 commits at 1,002.             count, and a commit and a pop on one flow in
       F2 and every later frame of the flow are lost             one cycle are applied in one update.
       and their cells leak.
R5     Control message for symbol n+1 queued ahead     serious   The message type is part of the flow key.        test r5_planes
       of user-plane frames for symbol n of the same
       eAxC ID blocks them until they are late.
R6     Three ports finish 1,518-byte frames together.  serious   4 KB receive FIFOs (two blocks each), and the    tests r6_three_ports,
       The third waits 5.06 us while its 2 KB FIFO               uplink sizing derived in the specification       r6_eight_ports
       fills in 4.4 us, losing one frame in six at               (Uplink sizing).
       62% uplink load.
R7     A tx_clk reset clears only the read pointer     serious   Each crossing FIFO resets as one unit, and the   tests resets_in_clk,
       (write 700, read 650), so the MAC resends                 side that stays up aborts its partial frame.     resets_tx, resets_rx,
       stale frames outside any window check.                                                                     resets_up
R8     Link lost at 10.20 s and retrained at 10.30 s   serious   PPS keeps being measured while only the link     test link_loss_relock
       with PPS healthy. Waiting for a pulse resumes             is down, so relock needs no pulse.
       at 11.00 s, 78,000 symbols late.
R9     49-byte frames need 8 core cycles but last 7.8  minor     Runts and giants are dropped and counted in      test r9_fragments
       on the link, and 1-byte fragments fill the CDC            in_clk, and a nearly full FIFO drops whole
       FIFO in about 190 cycles.                                 frames.
R10    The mask stage samples three or four cycles     minor     Eligibility is defined at the mask-stage         test r10_window_open
       before the grant, so a window opening inside              cycle, which each grant reports.
       the pipeline looks like an ordering fault.
R11    64-byte cells: a 65-byte frame takes two, so    minor     32-byte cells (768 a port), and the              test r11_buffer_full
       the buffer holds 192 and fills in 25 us.                  specification gives capacity by frame length.
R12    Port 6 placed in the lower right, but bank 2    minor     Port 6 on the right next to bank 2 (Y 8 to 74)   regions port6 and port7 of
       spans rows 11 to 44 of the right edge.                    and port 7 in the lower right, each held there   make full, run
                                                                 by a region of make full.                        full/2026-12-22-floorplan
S1     PPS pulses of one second fall in radio frames   serious   PPS_POSITION is the position within a 10 ms      test pps_loss_relock
       0, 100, 200, 44. A register holding frame 0               frame. The host loads the frame number once at
       steps the card 44 frames off after an outage,             a pulse it chooses, the frame number counts
       and every frame is then dropped as early or               through holdover, and a relock steps only to
       late.                                                     the nearest matching position.
S2     A 1,400-byte frame whose first eCPRI message    serious   Admission uses the stored length: bytes are      test s2_stored_length
       says 60 bytes passes admission as three cells,            counted as stored, burst limit and share are
       needs 44, and is charged 1,300 bytes too                  checked at the frame's end, and running out of
       little and sent past its window.                          cells mid-frame returns the chain as a counted
                                                                 drop.
S3     The frame lane is high for frames and low       serious   The training block carries the pattern on the    test s3_frame_lane_skew
       when idle, so it cannot be trained. One bit               frame lane too, as pulses shorter than a legal
       late, every frame loses its first byte and                frame that the receiver removes without
       fails its FCS.                                            counting them.
T1     Late heads dropped only when the lookahead      serious   Late drops no longer wait for the gate. The      test t1_late_heads
       gate opens, once per grant. Port 0 at μ = 3,              head path drops a head that is late when it is
       flow 0 keeps the wire busy, 120 late control              reported, and each mask-stage cycle drops one
       frames of flows 1 to 30 sit ahead of flow 31's            late flow in round-robin order. A tag more
       F, which waits past 128 symbols until its tag             than 80 ahead of its entry's counts as late.
       reads as on time and is sent in the window of
       S + 256. H2 behind late H1 misses its window.
T2     Every late frame in a flow costs about 32       serious   The head path tests each newly reported head     test t2_late_latency
       cycles. An on-time F behind six late 64-byte              and drops a late one 3 to 5 cycles later, so
       frames, one every 10 cycles, leaves 208 to 215            late frames arriving at the link rate are gone
       cycles after its last byte, against 187.                  before the next commits. The latency section
                                                                 gives the cost of a queued run of late frames.
T3     A CREDIT write in m to m + 2 does not cancel    minor     A CREDIT write to the port in m - 16 to m + 2    test t3_credit_write
       the decision of m. B_max written from 1,518               cancels the grant of m, the last cycle read
       to 256 in m + 1, and a 1,200-byte frame is                unregistered. A write always leaves the credit
       granted in m + 2. Model gives a credit of                 at the new B_max, in the specification, the
       -944, the RTL 0.                                          model and the RTL.
T4     Hold and tx_port_reset are read at m - 10 in    minor     A grant needs no holdover in m - 10, m or m +    test t4_reset_grant
       the specification and at m in the RTL. A reset            1 and no port reset in m - 10 or m to m + 2,
       rising in m + 1 or m + 2 lets a grant through,            the last cycle read unregistered. A frame
       counted as sent and as uncorrectable.                     granted before a reset rose and cut by it
                                                                 counts once in each of sent and uncorrectable.
T5     "A window can open up to 32 cycles late" is up  minor     The bound is stated as flow number plus 19       test t5_window_flow31
       to 49 for flow 31. Flow 31 with O = 0, C = 120            cycles (the entries now land a cycle later
       and 64-byte frames sends in one boundary phase            behind each port's copy of the boundary
       of eight, flow 0 in all.                                  strobe), and the specification gives the host
                                                                 the smallest usable window, C >= max(O, f +
                                                                 19) + G + W(L). The design is not changed.
P1     "Grow the shaper by no more than a tenth" has   serious   The specification states the base, 3,297 LUTs    out-of-context run of
       no base. A tenth of the estimate's 2,300 LUTs             of the shaper synthesized alone before the       port_shaper (runs/ooc) and
       is already below the scan's size, a tenth of              class, so the limit is 3,626, and the image      the full-size run of the
       its measured size is 50% more.                            must meet every clock again.                     class (runs/full)
P2     A class-1 head of flow 31 (O = 0) reported at   minor     The wait counts from the latest of the head      test priority_wait
       b + 1 waits until b + 1,228, not x + 1,195,               report, the entry and credit write (b + f + 2)
       because its entry is written at b + 33.                   and open - 10, and the host rule for a window
                                                                 that must carry the frame is given.
P3     A CLASS write in m* + 1 takes m*, m* + 8 and    minor     Every mask-stage cycle that passes without a     tests priority_class_write,
       m* + 16, so the frame starts at x + 1,217,                decision adds 8 cycles, and a host write         priority_lost_decisions
       above the "8 per decision in the last 16                  cancels m from w - 2 to w + 16. The event
       cycles" rule. The event queue's "nearly full"             queue's threshold is given (more than six of
       has no number.                                            eight).
P4     A late class-0 flow ahead in the round-robin    minor     The scan drop takes the first late class-1       tests priority_late_drop
       drop order lets a class-0 1,518-byte frame                flow, and otherwise the first late class-0       (the P4 case on the pins)
       take the wire before a class-1 frame queued               flow, round robin within each class from the     and priority_drop_streak
       behind a late class-1 head, 1,154 cycles.                 class's own pointer. After 31 class-1 drops in
                                                                 a row that passed over a late class-0 flow,
                                                                 the next drop takes class 0, so a late class-1
                                                                 head waits for at most 33 scan drops and a
                                                                 class-0 head for at most 991.
P5     Earliest deadline first, an invariant of the    minor     Listed among the specification's limits:         test priority_class
       requirements, now holds only within a class.              earliest deadline within a class, and the
                                                                 first release's order with every CLASS at 0.
P6     The cancel window names no reference cycle,     minor     The window counts in the cycle the write         test priority_class_write
       and whether a write in m + 2 removes the scan             reaches the port, and the interface gives the
       drop of m is not given.                                   drop's outcome (m - 16 to m + 1 no drop, m + 2
                                                                 the drop stands).
=====  ==============================================  ========  ===============================================  =============================

Figures the review recomputed and found to hold: the PLL settings, the exact 3 to
4 ratio of core_clk to tx_clk, the ingress rate (6.4 bytes a core cycle, 65-byte
frames in 10.3 cycles), the latency path against 187 cycles, the selector's
decision rate against the 63 cycles a minimum frame takes on a port, the bank pin
counts, the A/B pairs of banks 2 and 3, a PCLK pin for every RXC, and the resource
totals of the estimate. Not worked through: per-unit resource estimates, SPI MISO
timing at 12.5 MHz and the uplink FIFO sizing under bursts aligned across all
eight radio units (both since worked out, in the interface document and in the
specification's Uplink sizing). The review of the class also worked through the
scan lag, the wire gate and back-to-back class-1 frames, the invariants of window,
credit and target, which the class does not touch, the starvation of class-0
frames, which are then dropped late and counted, the latency budget, holdover and
power-on reset, and the CLASS address, and found them sound. It did not work
through the timing of the extra class bit in the scan's compare.

Groups of late frames
---------------------

A run of late frames queued in one flow is removed one frame every 16 to 18 cycles
(the specification, Latency), and one flow can hold 383 of them. To meet the latency
limit behind such a run, a change was designed and reviewed before any RTL was
written. It was not built, and the specification describes the design as it is.
In the proposal the queue manager keeps each flow's queue as groups of consecutive
frames. A committed frame opens a new group when the flow is empty, when its tag is
newer than the newest tag of the last group, or when the last group is the head
group, and otherwise joins the last group. Each group has a record (newest tag,
shortest length, frame count, bytes, last cell). The head and tail records of each
flow are kept in LUT RAM and the others in a group table of three block RAMs a
port, addressed by the group's first cell. The head report carries the group's
newest tag and shortest length. The head path asks for a group drop when the
newest tag is late by the tag rules, or when its entry matches and even the
shortest frame no longer fits, and the queue manager then unlinks the group and
sends one late event with its count. After a TIMING or WINDOW write the shaper
drops the flow's heads alone until the flow has been empty two boundaries after
the write. Under four conditions (frames committed in target order, no granted
frame of S - 1 shorter than one still queued, no TIMING or WINDOW write in the two
boundaries before, no late heads of other flows) a run of any length was bounded
at four commands, 123 cycles from t0 against 187.

We worked the cases by hand against the proposal and the queue manager, port
shaper and statistics RTL that it would change, cycle by cycle where it mattered,
with the specification's figures (13 cycles from a command to the next head report,
3 to 5 more to a head-path drop, 16 cycles between deciding mask-stage cycles after
a drop). Nothing was simulated.

=====  ==============================================  ========  ===============================================  =============================
Id     Failing case                                    Severity  Fix                                              Covered by
=====  ==============================================  ========  ===============================================  =============================
L1     Groups of S - 1 whose shortest frame was sent.  serious   No exact fix at this cost, since the shortest    test t2_late_latency extended
       At μ = 0 (C = 10,000, credit 236 after the                of the frames still queued is a sliding          (64-byte frame sent, eight
       boundary of S) a flow's head group holds a                minimum. State it in the Limits with its bound:  256-byte frames of S - 1 late
       64-byte frame and eight 256-byte frames of                the group rule catches up W(L) - W(L_s) cycles   ahead of F)
       S - 1. The 64-byte frame is granted, the                  after the frames turn late, so the limit holds
       others wait for credit and turn late together             behind at most seven such frames, or when
       at t0, but the record still says 64 bytes, so             W(L) - W(L_s) is at most 114 cycles (about 150
       the group rule fires only 144 cycles later                bytes).
       (W(256) - W(64)). The 256-byte frames go one
       every 18 cycles, the eighth at t0 + 135, and
       F's first byte leaves at up to t0 + 195,
       against 187.
L2     Late heads of other flows of the port.          serious   State it in the Limits with its cost: each       test t1_late_heads extended
       Condition four is not among the uncovered                 other flow whose late head the scan drops first  (six flows with late runs, F
       cases of the Latency section or in the Limits.            adds at least 16 cycles, so the limit holds      behind the last in
       Flows 0 to 5 of a port each hold a late run of            with up to four of them. The scan spacing comes  round-robin order)
       S - 1, all reported before t0 (overload of one            from the m + 16 rule, so a faster fix would
       port makes several flows late at once), F is              change the scan itself.
       behind flow 5's run, which needs the four
       commands of the table, and the round robin
       starts at flow 0. With m1 the first mask-stage
       cycle after t0, the scan drops flow k's head
       at m1 + 16k + 2, flow 5's at m1 + 82, its
       groups follow at m1 + 99, 117 and 135, and F's
       first byte leaves at up to t0 + 202.
L3     The TIMING and WINDOW hold-off can last for     serious   Make groups of one tag: a commit joins the last  test t2_late_latency extended
       good. It ends only when the flow has no head              group only when its tag equals the group's tag.  (WINDOW write with frames
       frame two boundaries after the port's latest              All frames of a group then share one entry, so   held a symbol ahead, then a
       write, and a flow whose frames arrive a symbol            a write of A, O or C changes nothing for the     late run)
       ahead of their window is never empty. After               group test and no hold-off is needed. In-order
       one WINDOW write (C from 1,671 to 1,600) such             traffic gives the same groups as now. Otherwise
       a flow drops heads alone from then on, and a              end the hold-off at the flow's second entry
       later run of 383 frames costs 6,900 cycles. A             rewrite after the write, without waiting for
       write to any other flow of the port restarts              the flow to empty.
       the count, and the Latency section's third
       condition states two boundaries only.
L4     The choice between the tail record and the      serious   Read the group table in the engine cycle that    test r4_commit_pop extended
       table word has no cycle. A flow holds head                issues the refresh, at the next frame's first    (one and two commits closing
       group H and tail T. A group drop of H applies             cell, and choose there, with a bypass from the   the tail during the refresh,
       in c, and the refresh reads T's first cell at             operation in the write stage. The head report    records checked against the
       c + 4 and finds it equal to the tail record's.            keeps its 13 cycles and the kept record is not   model)
       A commit of a newer tag applied at c + 6                  needed. Also state that the tail record is
       writes T to the table and makes itself the                tested first.
       tail. If the choice was made at the read, the
       refresh applied at c + 10 loads T and sets the
       one-group flag with two groups queued, and the
       next commit overwrites the new tail record. If
       the choice is made at the refresh, two such
       commits 10 cycles apart (the window stretched
       by link reads lost to the walker) leave the
       kept record at the second group, and the
       refresh takes a table word read before T was
       written.
L5     The tail group's tag can wrap at the join       minor     Groups of one tag (L3) remove it. Otherwise a    test late_group_wrap (new)
       test. With A = 0 and H = 63, X (tag s + 63)               commit joins only when its tag is 0 to 80
       commits to an empty flow at symbol s and waits            behind the group's tag.
       for credit, and Y (tag s - 1, d = -1) opens a
       group behind it. At s + 64, Z (tag s + 127)
       differs from Y's tag by 128, reads as not
       newer and joins Y's group. When X goes, the
       group's tag s - 1 is late and the group drop
       removes Z, 63 symbols before its window,
       counted as late.
L6     After relock the first period has entries of    minor     Groups of one tag (L3) remove it. Otherwise the  test link_loss_relock
       one parity only. Head R (tag B + A) is                    proposal must say that such a frame is           extended (a group with a
       followed by Q (B + A) and P (B + A - 1,                   late.                                            frame of the parity not yet
       admitted with d = -1), so Q and P form a                                                                   written)
       group. R is sent, and Q no longer fits before
       B + 1, so the group is dropped whole, although
       P has no valid entry and is not late by the
       rules for a head. P could never be sent, but
       the reference model's check of each drop
       fails.
L7     The cost is about twice the estimate. The       serious   Groups of one tag, which leaves the shaper only  out-of-context runs of
       estimate counts 200 LUT4 and 40 CCU2C for the             a second fit test on the group's shortest        queue_manager and port_shaper
       queue manager's record logic and adds counted             length (about 100 LUTs). Keep every group        with the groups, then the
       LUTs to packed cells. Sketches of the records             record in the group table, at the first cell of  full-size run (runs/ooc,
       and the group test (table below) give about               the group's first queued frame, so that each     runs/full)
       1,770 LUTs a port, so the card would need                 engine operation reads and writes the table
       about 88,000 logic cells after packing against            once, with a command and a commit of one flow
       83,640, and the shaper alone 3,926 LUTs                   applied in successive cycles and a send
       against its 3,626. The records in spare table             carrying the head record to the refresh, which
       entries, which the proposal offers as a                   writes it at the next frame's first cell. About
       saving, need up to four accesses of the                   550 LUTs a port, 92% of the logic cells.
       two-port block in one operation (a merged
       commit and send reads and writes both
       records).
=====  ==============================================  ========  ===============================================  =============================

These cases were worked and found to hold:

* A run of 383 late 64-byte frames of S - 1 (766 cells, with F's two the whole
  buffer) goes in two commands when the head group is one frame and in at most
  four when it holds many, at μ = 0 and μ = 3 alike, because every command costs
  the same 18 cycles whatever the numerology.
* Tags 7, 7, 6, 8, 9 committed to an empty flow form {7}, {7, 6}, {8} and {9}, and
  with F for symbol 10 the groups whose tag is 7 or older are late a period before
  t0, so at most two groups are left ahead of F.
* Frames of S - 2 are late at t0 even when the entry of S is not written yet (flow
  31 with O = 0), because their own window closed by the boundary at which F's
  window opens, so the three-group argument stands although its stated reason needs
  the fit rule.
* A CREDIT or CLASS write in m - 16 to m + 2 cancels the scan drop or F's own
  decision but never a head-path drop, and SPI words are at least 240 cycles apart,
  so one write adds at most 24 cycles to the chain (147 of 187).
* A group drop in m - 8 to m - 1 takes only the decision of m, and in the chain the
  last group drop comes at least 23 cycles before the first mask-stage cycle that
  can grant F.
* A group drop made in the cycle hold rises (the shaper reads hold a cycle late) is
  taken before the flush, which waits for cmd_valid, the refresh and the engine's
  event slot, so its frames count once as late and the rest of the flow once as
  flush.
* A grant at m + 2 never meets a pending group drop of its flow, because a late
  group has a late head, the scan judges on entries at least as new and a later
  now, and a scan drop of that flow cancels the pending drop.
* During a tx_clk reset the group drop does not wait for the frame being read out
  or discarded, the two chains are disjoint, and both returns wait for the
  refresh's read of the link they would overwrite.
* A commit merged with a group drop of a one-group flow becomes the flow's only
  group and is reported at once, and with a tail group it joins or opens behind the
  tail while the refresh enters the old tail (apart from L4).
* A merged commit that fails the share check, which still counts the dropped group,
  is retried after the drop rather than dropped as early_share, and the flow's
  queued bytes, which QUEUE reads, equal the sum over its groups after every
  operation in the table of operations.
* The 10-bit amount field carries a group's count (at most 384), the statistics
  unit adds amounts with its forwarding of the two events ahead, and the event
  queues cannot fill, since a merge group gets at most 0.35 events a cycle against
  the 0.5 it can pass.
* Lowering C from 1,671 to 100 with groups queued drops no frame early while the
  hold-off lasts, because only a group holding more than one tag can mix entries
  written before and after the write.
* The proposal's sums hold: 123 cycles from t0 with 64 to spare, 177 with
  three single drops, 6,900 cycles for 383 single drops, 766 LUTs a port by its own
  counting rule, and 173 of 208 block RAMs (three DP16KD of 1K x 18 a port).

Latency conditions
~~~~~~~~~~~~~~~~~~

We recomputed the budget from t0 and get the proposal's 123 cycles. The first
condition, frames committed in target order, is one that users can accept, since a
baseband sends each flow's frames in symbol order. Its second half, that every
frame ahead is older than F, leaves out the frames of F's own symbol, which is the
common case when a symbol is split over several frames and the last one is the
shortest. The cost there can be worse than a late F. With eight 256-byte frames of
S ahead of a 64-byte F, F itself stops fitting 144 cycles after them, while its
head is reported 125 to 148 cycles after t0, so F is often dropped as late, and the
Limits do not say that the card can lose an on-time frame this way. The second
condition (L1) fails in ordinary traffic, because the order of frame lengths within
a symbol is the baseband's choice. The third holds for the written rule only if the
hold-off ends as stated, which it does not (L3). The fourth (L2) fails exactly when
late runs form, under overload of a port, and it is the one case missing from the
list of uncovered cases and from the Limits.

Resources
~~~~~~~~~

The estimate was checked with sizing sketches of the new parts, written for this
review and synthesized alone with synth_ecp5 -nowidelut (they are not kept in the
repository). The sketches hold the records, their update muxes and adders and the
group table, and for the design as written also the kept record and the shaper's
second entry copy, group test and hold-off. They leave out the queue manager's own
count and bytes arithmetic, which exists already. A sketch also registers a few
fields that the units have already, so its figures may be high by some tens of
flip-flops and LUTs. LUTs are counted as the out-of-context records count them,
LUT4 plus twice the CCU2C plus four for each DPR16X4.

========================================================  ====  =====  =======  ===  ======  =====
Part, per port                                            LUT4  CCU2C  DPR16X4  FF   DP16KD  LUTs
========================================================  ====  =====  =======  ===  ======  =====
Proposal's estimate                                       290   70     84       330  3       766
Sketch as written, queue manager                          828   61     60       444  3       1,190
Sketch as written, shaper (243 LUT4 without hold-off)     407   40     24       202  0       583
Groups of one tag, head record in LUT RAM, queue manager  561   31     36       288  3       767
Groups of one tag, every record in the table              342   31     12       219  3       452
Groups of one tag, shaper                                 26    36     0        46   0       98
========================================================  ====  =====  =======  ===  ======  =====

The card packs 71,834 logic cells from 63,148 counted LUTs, 1.14 cells a LUT. At
that rate the proposal's own 6,128 LUTs come to about 78,800 cells (94.2%),
not 93%, the design as written (1,773 LUTs a port by the sketches) to about 88,000
(105%), which does not fit, and groups of one tag with every record in the table
(550 a port) to about 76,800 (91.9%). The last sketch leaves out the head record
that a send must carry to its refresh, about 53 flip-flops and as many LUTs. The
shaper alone would take 3,926 LUTs as written against its class limit of 3,626, and
about 3,440 with groups of one tag. Block RAMs go from 149 to 173 of 208 in every
version.

At 85.9% the image meets core_clk by 7.1 to 10.3% (100.40 to 103.44 MHz), router1
ended 25 to 33% above the placer's estimates, and one seed spent 6,497 s in routing
congestion. No image of the project has been routed above 86.5%, and the parallel
shaper's 94% did not place. So the design as written cannot close at 93.75 MHz, and
the changed one, near 92%, cannot be expected to without a full-size run.

Judgement
~~~~~~~~~

The group mechanism is the right kind of fix, since nothing that removes one frame
a command can meet the limit behind hundreds of frames. It should not be built as
written, because it does not fit the device (L7) and its hold-off and record choice
are faulty (L3, L4). It should be changed to groups of one tag (which removes L3,
L5, L6 and the shaper's second entry copy), with every group record in the group
table and the record chosen at the refresh's issue (L4, L7), and the Limits should
state L1, L2 and the loss of F behind frames of its own symbol with their bounds.
The changed queue manager should be synthesized and run out of context, and the
card run at full size with it, before the rest of the RTL is committed to.

The change was therefore not built in this form. The changed design above was
then built with every record in the group table and sized out of context (see
the late-groups sizing record). It took 658 LUTs a port rather than 550, the card
packed to 77,677 logic cells (92.9%), and the queue manager alone met 125 MHz on
one seed of three (115.3 to 125.5 MHz). A third attempt shared the write stage's
sums, dropped its operand copies and the group table's bypass, and kept the
shaper's late amounts in LUT RAM. That brought it to 425 LUTs a port and 75,603
cells (90.4%), with the queue manager (134.1 to 141.2 MHz) and the shaper (137.6
to 139.5 MHz) meeting 125 MHz alone on every seed. The bypass that row L4 asks
for is not needed any more, because an operation on the flow in the write stage
now waits that cycle, and both testbenches check that no used record is read in
the cycle its write lands.

The third attempt is merged here with the class-first scan drops of case P4.
The scan still drops one frame at a time by class, and only the head path drops
groups. Merged, the card synthesizes to 67,115 LUTs and packs to 76,205 logic
cells (91.1%), 602 more than the third attempt, which was sized without the
class-first scan drops and the reset-count fixes. The merged design has had no
out-of-context or full-size run at that point. The Limits state L1, L2 and the
loss of F with the bounds of the built design.

The rows' cases were then written as top-level tests of their own rather than as
extensions of the tests that the table names:

======  ===============================================  =========================================
Row     Test                                             Result on the built design
======  ===============================================  =========================================
L1      late_group_shortest                              F at t0 + 168.3, within 187
L1      late_group_own_target                            F queued with its own target's frames is
                                                         dropped late at t0 + 149 (known miss), F
                                                         arriving at t0 leaves at t0 + 74.3
L2      late_group_four_flows, late_group_six_flows      F at t0 + 140.3 and 172.5 behind three and
                                                         five other late flows
L3      late_group_window_write                          runs of 48 after a WINDOW or TIMING write
                                                         go in two drops, F at 73.5 and 70.5
L4      late_group_refresh                               390 head reports match the groups
                                                         stored, with commits inside the refresh
L5      late_group_wrap                                  Z is not dropped with Y's group and is
                                                         sent in its own window
L6      late_group_relock                                P, whose entry is not yet written, goes
                                                         alone after its boundary
L7      out-of-context and full-size runs                see the release record
======  ===============================================  =========================================

late_group_tags also shows frames of newer tags staying queued behind a late
group, and fails, with the three tests of L4 to L6, when the join ignores the tag.

Groups of one tag as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

This review was made after the RTL was written, on the merged design. We read the
queue manager, the port shaper and the statistics unit against the specification
(Groups, Late drops at the head, Latency, Limits) and the interface's rules for
requests that meet, and worked the cases below through the RTL cycle by cycle. To
confirm the latency figures and the counts, we also simulated one port's queue
manager and shaper together in a scratch testbench that is not kept in the
repository. It feeds frames through the SECDED encoder, writes window entries and
flow registers directly, and has no MAC, rollover engine or statistics unit. Its
figures are F's mask-stage cycle plus G and the preamble, counted from t0 as in the
Latency budget. The top-level testbench and the reference model were not run.

=====  ==============================================  ========  ===============================================  =============================
Id     Failing case                                    Severity  Proposed fix                                     Test that would cover it
=====  ==============================================  ========  ===============================================  =============================
G1     Late runs behind F's flow in the drop order.    serious   State in the Limits that every other flow with   test t1_late_heads extended
       The Limits count only the flows whose late                a late run counts, ahead of F's flow in the      (late runs on flows 0 to 6
       head the scan drops before F's, at 16 to 24               drop order or behind it, at 16 to 32 cycles      turning late together, F
       cycles each, and allow three. Flows 0 to 6 of             each. With that count the limit of three stands  behind flow 3's run)
       a port each hold a head group of three 64-byte            (the bench gives at most 165 cycles with three
       frames, reported before t0, and a second group            such flows anywhere, 197 with four). To win the
       of three, all of one tag that turns late at               margin back, a head-path drop could veto only a
       t0, and F waits behind flow 3's run. F's                  decision that names its own flow instead of
       mask-stage cycle is t0 + 191, so its first                cancelling the scan it falls in.
       byte may leave at t0 + 221. The queue manager
       has one refresh, and a command waits for a
       queued refresh and for the last release, so
       flow 0's second group drop, found at t0 + 53,
       is taken at t0 + 62, and flow 3's heads are
       reported 14 and 16 cycles after its commands.
       F is reported at t0 + 128, and the head-path
       and scan drops of flows 4 to 6 then cancel
       every mask-stage cycle from t0 + 143 to t0 +
       183. With flows ahead only, the four flows
       cost 16, 24, 24 and 32 cycles.
G2     A TIMING write that lowers A rewrites an entry  minor     Have the rollover engine leave an entry alone    test t2_late_latency extended
       already written. With A lowered from 3 to 2,              when it already holds the tag it would write or  (TIMING write lowering A by
       the boundary after the write writes target B +            a newer one, so that an entry already written    one while a late group of the
       2 again, with its own tag and bounds one                  keeps its bounds, as the Windows section says    rewritten target waits at the
       period later. A group judged late at its                  of host writes. Otherwise state under Late       head)
       report x, on the entries written up to x - 1,             drops at the head that a write lowering A can
       is dropped whole in x + 3 or later even when              drop frames that the rewritten window would
       the rewrite came in between and every frame of            take.
       it fits the new window. In the bench an entry
       of the same tag rewritten with a later close
       in cycle x still lets the group of two go at x
       + 4. The scan and a single head-path drop
       already do this to one frame, and groups make
       it a whole group. The reason given under Late
       drops at the head (later state only makes a
       frame later) does not hold across such a
       write, and the reference model, which judges a
       head-path drop on the entries of the drop
       cycle less four, would report this drop as not
       late.
=====  ==============================================  ========  ===============================================  =============================

These cases were worked and hold:

* One flow whose head group of three was reported before t0, with a second group
  of three behind it and F behind that. The scan drops the head, the head path
  drops the two groups, and F's figure is t0 + 94 to t0 + 101 over the eight
  phases of t0 on the grid, inside the budget's 105. A head report comes 13 cycles
  after a command made at step s of the grid, which puts x + 3 back at step s, so
  a lone chain's head-path drops come 3 cycles after their report, or 4 after a
  scan drop.
* 384 frames of 64 bytes, the whole buffer, in one flow (P sent, a head group of
  ten, a second group of 372 and F). The late counter takes 382 frames in three
  events, the last one of 372, and F's figure is t0 + 99. The 10-bit count of the
  record, the head report, the event queues and the statistics unit's adder carry
  it, since a flow never holds more than 384 frames.
* Stale shortest length. The Limits' bounds are safe with room to spare. With a
  second group behind, F stays within 187 up to W(L) - W(L_s) = 96 cycles (181)
  and with up to seven frames left when the group turns late, and goes over from
  102 cycles (193) or eight frames (197). The example of a sent 64-byte frame and
  eight 256-byte frames gives t0 + 181 without a second group, under the 195
  stated.
* F of its own target. Behind the eight 256-byte frames, a 64-byte F is reported
  at t0 + 128, stops fitting at t0 + 144 and is dropped as late by the scan of
  t0 + 144, as the Limits say. Out-of-order tags give a group of one frame per
  change of tag and cost 18 cycles a frame, also as stated.
* Every removed frame counted once. In every bench run the frames sent, the late
  amounts, the flush amounts and the frames left add up to the frames committed.
  The runs raised hold in every cycle from t0 - 4 to t0 + 70, held tx_port_reset
  for 60 cycles from every cycle in that range and across P's read-out, committed
  one or two more frames of the group's tag in every cycle from t0 - 30 to t0 + 80,
  and wrote CREDIT or CLASS of another flow in every cycle from t0 - 4 to t0 + 70.
  No group record was used after a read in the cycle its write landed.
* The head group's count. The shaper's amount for a group drop is the count of the
  last head report, and the queue manager removes the count of the record it reads
  at the command. They agree because the head group is never joined and every send
  or single drop is followed by a head report that carries the record less that
  frame.
* Scan drop, head-path drop and grant of one flow. The head path never commits in
  m to m + 2, its commit masks the flow and cancels the scan in flight, and a grant
  or scan drop of the flow clears a pending head-path drop, so no head gets two
  commands. A CREDIT or CLASS write cancels scans but never a head-path drop, and
  costs F at most 24 cycles in the bench.
* Commits and commands on one flow in successive cycles. The second waits one
  cycle for the first one's write stage, and a commit still issues well within the
  eight cycles before the next frame end could overwrite its slot.
* A grant's send command. A decision needs the command port idle in m + 1, so at
  most one refresh is in flight at a grant, and the send command can wait only for
  that refresh's first link read, about three cycles of the G budget's margin. In
  the bench with 6 and 12 flows of late runs beside eight flows of on-time frames,
  every send command was taken in m + 3.
* Holdover and relock. The hold and entry_clear signals rise together. A head found late on
  entries read just before the clear waits behind hold and is cleared by its flow's
  flush report, and a group drop made in the cycle hold rises is applied before the
  flush, since the flush waits for cmd_valid. After relock every group is of one
  parity, so the case L6 is gone.
* Tag wrap. A group shares its head's tag and entry, so the group test uses the
  head's tag rules. A group cannot hold frames of S and S + 256. A frame of S + 256
  is admitted at least 178 symbols after S, and a group is joined only while a head
  waits ahead of it, which is sent, or turns late within 80 symbols and is then
  dropped within the scan-drop bound of Late drops at the head.
* Core reset clears the pending drop, the event queues and the engine, and the
  group table needs no clearing because each record is written at its group's
  commit before any read uses it.
* Class-first scan drops. Head-path drops leave the class pointers and the streak
  alone, so the bounds of 33 and 991 scan drops stand, though each head-path drop
  can still take a decision (G1).
* Late frames at the link rate to other flows of F's port can cancel four of F's
  mask-stage cycles in a row (32 cycles, worked by hand), which the plain budget's
  96 cycles of margin absorb. The Latency table does not list it.

The groups work as the specification describes them. Each group drop removes
exactly the frames that the shaper counts, the write-stage hold and the record at
the first cell keep the table consistent with no bypass, and holdover, port resets
and host writes leave every frame counted once. What fails is the latency
derivation around other flows (G1), which the Limits should state before the
release, and a minor gap in the reasoning for stale drops after a TIMING write
(G2).

Both rows were then run on the pins. late_group_drop_order puts late runs on
flows 0 to 6 of port 5 with F behind flow 3. F left at t0 + 199.5, against the
bench's t0 + 221, and by t0 + 152.3 with three late flows ahead, after or on both
sides. late_group_advance_write lowers A by one on every port with the rewrite
placed from x - 1 to x + 9 of the group's report x, and groups of two that fit
the rewritten window were dropped whole after rewrites in x to x + 3. Both tests
are listed known misses, and the Limits now count every other late flow (G1)
and state the drop after a write that lowers A (G2). Neither proposed RTL fix
was made.

The first release run of the merged design found one more case, which the
review had passed as holding (a grant's send command): in rates_tx a commit of
the granted flow, taken in the grant cycle m + 2, held the send command until
m + 5 through the engine and its write stage, and four ports each showed one
13-byte gap in 1,188 back-to-back frames. The shaper now names the flow it may
grant in m + 2, a commit of that flow waits out the cycle unless it has already
waited for a command, and the send goes first in m + 3. rates_tx then showed
12-byte gaps only, and both testbenches check that no commit slot is
overwritten (Specification, Port buffer and queues). We did not examine the timing and size of the merged design, the top-level
testbench or reference model, full-length rate runs, or the statistics unit under
the load of all eight ports.

Groups kept in order of length
------------------------------

A revision of the specification keeps each group's frames in order of length. A
committed frame joins the flow's last group only when its tag equals the group's
tag, it is not shorter than the group's last frame, and the last group is not the
head group. The record keeps the length of the group's last frame, its longest,
in place of the shortest, and the head report gives the head frame's own length
as the group's shortest, so a group is late exactly when its head is. The change
aims at two cases of the Limits that the release misses. One is F queued behind
longer frames of its own target, which late_group_own_target drops as late at
t0 + 149 behind eight 256-byte frames. The other is a stale shortest length, where a
group's 64-byte frame is sent, eight 256-byte frames stay, and F can leave as late
as t0 + 195.

This review was made on the specification before any of its RTL was written. We
read the revised sections Late drops at the head, Latency, Port buffer and queues,
Groups and the Limits, the two reviews of groups above, the queue manager and the
port shaper as they stand (the join test and record sums of the write stage, the
refresh's carried record, the head report, the head path's group test and the
late amount), the testbench's group monitor and the late_group tests that depend
on the join rule. The cases were worked by hand with the figures of the Latency
budget: at most 9 cycles from t0 to the first scan drop, 18 for each further
group (13 to the head report and 5 to its drop), and 60 from F's head report to
its first destination byte (13 + 17 + 24 + 6), against 187 from t0. A short
script, kept outside the repository, formed the groups of each frame sequence
under the release's rule, the proposed rule and the fix of row J1 and added up
those steps. Nothing was simulated, and no test of the repository was run.

=====  ==============================================  ========  ===============================================  =============================
Id     Failing case                                    Severity  Proposed fix                                     Test that would cover it
=====  ==============================================  ========  ===============================================  =============================
J1     A run of one tag whose lengths fall often.      serious   Let a fall open at most one group in a run of    new test
       Every frame shorter than the one before it                one tag. A frame shorter than the last group's   late_group_falling_lengths (a
       opens a group, and each group costs a head                last frame opens a new group, marked unordered,  head frame, S - 1 frames of
       report and a head-path drop, 18 cycles. Take F            only when the last group is ordered, and every   65 and 64 bytes alternating
       (64 bytes, target S) behind 306 frames of                 later frame of the tag joins an unordered last   until the buffer is full,
       S - 1 that alternate 65 and 64 bytes, fill the            group whatever its length. The record's length   then a 64-byte F of S, F
       buffer beside F and wait for credit until the             field holds the last length of an ordered group  within 187 cycles of t0 and
       64-byte frames stop fitting at t0 (the 65-byte            and the shortest of an unordered one, and the    the run gone in at most four
       ones a cycle earlier). The proposal keeps them            flag takes the top bit of the count, since nine  drops)
       as [65] and 153 groups of [64, 65] or [64], so            bits carry the 384 frames that a port can hold.
       after the scan drop of the head, F's first                The head report gives the head length for an
       byte leaves up to t0 + 2,823                              ordered group and the record's shortest for an
       (9 + 153 x 18 + 60). The release's rule keeps             unordered one. A run of one tag is then at most
       them in two groups, inside the Latency table's            three groups (t0 + 123), both target cases stay
       105. Lengths falling from 96 to 64 bytes over             fixed for runs with one fall, and the stale
       and over give about 250 groups in the same                length and the single drops of the own target
       cells and about t0 + 4,550. The Limits name               stay in the Limits for unordered groups only.
       the case without a bound, and the latency
       limit holds only with at most four falls in
       the run ahead of F.
J2     The Latency section still says that frames      minor     Give the order that the budget assumes as        test t6_late_run extended
       committed in target order leave at most two               target order with lengths that do not fall       (each run of S - 1 ending in
       groups of S - 1 ahead of F, and its table has             within a target, and add one group drop to the   one shorter frame, F within
       two group drops. A symbol that the baseband               table for each fall in the run ahead of F. With  187 cycles of t0 and the run
       splits into full frames and a shorter last one            the fix of J1 the table has three group drops    gone in at most four drops)
       (three of 1,518 bytes and one of 600, say) is             and a worst case of 123 cycles.
       in target order, but behind a head group of
       several frames it now forms three groups: the
       rest of the head group, the group opened
       behind it and the group that the 600-byte
       frame opens. F then leaves up to t0 + 123
       rather than 105, and each further fall in the
       run adds 18 cycles (177 with four falls, 195
       with five).
J3     The example in the Groups section does not      minor     Correct the example. Better, let the scan drop   test late_group_shortest with
       hold in its usual case. After the 64-byte head            the head group as well. An ordered group is      its traced drops checked (a
       is sent, the head report of [256, 256] comes              late exactly when its head is, so the scan       scan drop of one 256-byte
       about 13 cycles later, while 256 bytes still              needs only the head group's count beside each    frame and a head-path drop of
       fit. When they stop fitting, the scan drops               flow's head (32 x 10 bits of LUT RAM a port)     seven, or one scan drop of
       the first 256-byte frame alone and the head               and the scan drop's amount in the event table.   eight with the change)
       path drops the other one at its report 16 to              That takes 18 cycles off every chain that
       18 cycles later, so the group goes in two                 starts with a scan drop, 105 to 87 in the
       commands, not one. A late head takes its whole            Latency table.
       group only on the head path, and every chain
       whose head was reported before t0 starts with
       this single scan drop.
J4     The late_group tests and their monitor are      minor     Change the monitor with the rule: join on the    tests late_group_tags,
       written for the release's join.                           last frame's length, expect the head length as   late_group_refresh and
       late_group_tags commits 64, 96, 80, 72 and 64             the shortest, restore the last length when a     late_group_shortest with the
       bytes of one tag behind a head frame and                  frame runs out of cells, and fail a head-path    changed monitor
       expects one group drop of four. Under the                 drop whose count is not the head group's.
       proposal these form [64, 96], [80], [72] and              late_group_tags keeps its run and expects the
       [64], every drop takes one frame, and the test            drops that the new rule gives, and adds a run
       fails. Port 0 of late_group_refresh commits               of rising lengths that must go in one group
       64, 96, 80 and 72 bytes, so the refresh after             drop. Port 0 of late_group_refresh gets rising
       its first group drop reads another group of               lengths (64, 72, 80, 96). Each check must be
       the run instead of the tail group that the                seen to fail once on a join that ignores the
       later commits close, and the case of row L4 is            length.
       left to port 1. The monitor joins without
       looking at the length, expects the minimum as
       the shortest, restores that minimum when a
       frame runs out of cells, and accepts a
       head-path drop of one frame from a group of
       several, which the proposal never makes.
=====  ==============================================  ========  ===============================================  =============================

These cases were worked and hold:

* The two target cases. With a 64-byte frame granted ahead of them, the eight
  256-byte frames of F's own target form a group of their own and F, being
  shorter, opens another. When 256 bytes stop fitting, the scan drops one frame
  by t0 + 9, the head path drops the other seven by t0 + 27, F is reported by
  t0 + 40 and reaches its mask-stage cycle by t0 + 57, well before t0 + 143, when it
  would stop fitting. Its first byte leaves by t0 + 87, whether F was queued with
  the run or arrived at t0. With two 64-byte frames granted ahead, the second one
  heads the group [64, 256 x 8], and the report after its send gives 256 bytes
  and a count of eight, which is exact. F leaves by t0 + 87 there too, against
  168.3 measured and 195 allowed in the release.
* F of one length behind a run of the same length. Equal lengths join, so a run
  of one tag and one length is still the head group and at most one group behind
  it, and the Latency table's 105 cycles and the runs of t6_late_run are as
  before. 383 frames of 64 bytes form two groups, and the one behind the head goes
  in one event.
* Counting. The head group is never joined, so the count of the last head report
  is the count of the record that the queue manager reads at the group drop, and
  each frame is counted once, as sent, as late in one event or as a flush drop.
  A flow's group count (10 bits) and the group table (1,024 words, one record at
  a group's first cell) have room for a group per frame, at most 384 a port. The
  frame count needs nine of its ten bits.
* A commit that joins while the refresh carries the record. The carried record is
  always the head group's, which no commit joins, and the head group's longest
  length is never read. A commit that joins the next group before the refresh
  issues is seen, because the refresh reads the table when it issues. A commit
  that comes after the send's write stage finds one group left and opens a new
  one, which costs at most the second group of a run.
* The join test reads nothing new. The last group's record is already read when
  the commit issues, and the length compare takes the place of the minimum in the
  write stage.
* Holdover, flush, relock and resets. A commit in holdover is dropped before the
  join test, a flush takes every group, a group drop made as hold rises is applied
  before the flush, and after relock every group is of one parity. A group drop
  during a tx_clk reset does not wait for the frame being read. Core reset needs
  no clearing of the table, since a new group's record is written at its commit
  with its own length as the longest.
* Tag wrap. The join still needs equal tags, so a group cannot hold frames of S
  and S + 256, for the reasons given in the review of groups as built.
* A TIMING write that lowers A (row G2). A head judged late on the old entry is
  now always dropped with its group, but every frame behind it is at least as long
  and so late on the same entry. The Limits item, which names the whole head
  group, stands as written.
* Late heads of other flows (row G1) cost the same as before, since the change
  touches neither the scan nor the m + 16 rule.

The ordered groups fix both target cases, and the arguments for counting, the
refresh, holdover and the tag wrap carry over unchanged. But the proposal moves
the cost of frame lengths into the number of groups. Every fall in length opens a
group, and the order of lengths within a symbol is the baseband's choice, so a run
that the release removes in two commands can take hundreds (J1), while an ordinary
split symbol already adds a group that the Latency section does not count (J2).
We would not build it as written. With the bounded fall of J1 a run of one tag is
at most three groups and F leaves by t0 + 123, and the stale length and the own
target's single drops are left only in runs with two or more falls. The Latency
section, the Groups example and the tests should follow (J2 to J4). If the rule is
built as written, the head path's second fit test, head_shortest and the choice
between a group's count and one frame no longer change any outcome, so they should
be removed rather than kept. The units document (head_shortest) and the
verification document (the monitor's stale shortest) describe the release's rule
and need the same change.

Not examined: the timing of the length compare in the queue manager's write stage,
where it now feeds the group count and the table's write address (the unit alone
already missed 125 MHz on one seed of the release run), the size of the change,
the interface document's version register, and the reference model, which judges
each group drop frame by frame and was not read. No RTL, top-level testbench or
reference model was run.

What was built
~~~~~~~~~~~~~~

The groups were built with the bounded fall of J1: a fall in length within a tag
opens one unordered group, which keeps the shortest length and takes every later
frame of the tag, so a run of one tag is at most three groups. The queue manager
keeps each flow's last group (tag, length, kind) in a small table of its own,
because the head group's record moves with each refresh. The fix of J3 was built
too: the shaper keeps each flow's head group count and whether its shortest is
the head's own, and the scan then drops the whole head group, which takes one
command off every chain (t0 + 89 in the Latency budget, 108 with an unordered
group). The proposed fixes of G1 and G2 were built as well. A head-path drop
strikes its own flow from the scan in flight and leaves the rest of the scan
standing, and the rollover engine skips a write whose target is not newer than
the newest it has written for the flow.

=====  =============================================================  =========================================
Row    Status                                                         Test
=====  =============================================================  =========================================
G1     Fixed for flows behind F's flow in the drop order. Each flow   late_group_drop_order passes (t0 +
       ahead still costs a scan decision of 16 cycles, so every       136.5). late_group_all_flows fails at t0
       other flow of the port late ahead of F gives t0 + 568.2        + 568.2, a listed known miss
G2     Fixed. The entry already written keeps its bounds              late_group_advance_kept passes.
                                                                      late_group_advance_write waits for the
                                                                      rewrite that the fix removes and stays a
                                                                      listed known miss
J1     Fixed by the unordered group                                   late_group_falling_lengths passes (F at
                                                                      t0 + 75.3 to 103.3)
J2     The Latency section counts the third group (108)               late_group_falling_lengths, third run
J3     Fixed by the scan's group drop                                 late_group_shortest, ordered run
J4     The monitor and the group tests follow the new rules           late_group_tags, late_group_refresh,
                                                                      late_group_shortest
=====  =============================================================  =========================================

late_group_own_target now passes (F at t0 + 73.0 and 75.0), and
late_group_stale_shortest passes (F at t0 + 75.3 to 80.3 over four phases of
t0). The stale shortest length stays only in unordered groups, where
late_group_shortest measured F at t0 + 179.3.
