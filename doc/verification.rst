Fronthaul shaper card: verification
====================================

The card is verified by a self-checking top-level testbench under Verilator. It
drives the real top level, fh_top, through its pins, and a reference model written
from the specification predicts every drop and counter and checks the
invariants of the specification on every frame that leaves a port.

Testbench structure
-------------------

==========================  =======================  ===========================================
Part                        File                     What it does
==========================  =======================  ===========================================
Harness                     tb/tb_top.sv             fh_top, the 25 MHz reference, the models
                                                     below, the test selected by +TEST=<name>
ECP5 primitives             sim/ecp5/\*.sv           behavioural PLL, edge clock, DDR, delay and
                                                     block RAM cells, with an eye window on
                                                     IDDRX2F
Baseband LVDS source        tb/bfm/lvds_source.sv    training blocks, frames, per-lane skew,
                                                     forwarded clock with a ppm offset
RGMII PHYs (x8)             tb/bfm/rgmii_phy.sv      capture of every transmitted frame with its
                                                     pin times, receive frames on a clock with a
                                                     ppm offset, with their faults
Uplink monitor              tb/bfm/lvds_sink.sv      decodes frames and training blocks from the
                                                     uplink pins and checks the link format
SPI host                    tb/bfm/spi_host.sv       register writes and reads at 12.5 MHz
PPS source                  tb/bfm/pps_source.sv     pulses with a ppm offset, gaps on request
Frame builder               tb/tb_frames.sv          Ethernet and eCPRI headers, FCS, bad FCS,
                                                     runts, giants, fragments
Reference model             tb/model/\*.sv           timebase, admission, queues, shaper rules,
                                                     counters, invariant checks; receive MACs,
                                                     receive FIFOs, merge and receive counters
Tests                       tb/tests/\*.sv           one task per test
==========================  =======================  ===========================================

Time base of the checks
~~~~~~~~~~~~~~~~~~~~~~~

All checks count in core cycles. The harness reads the design's free-running cycle
counter (u_timebase.cycle_count) and records the simulation time of the core_clk
edge at which it was zero. A pin event at time t is then at (t - t0) / 10,666.67 ps
core cycles, as a real number. A byte on TXD occupies one tx_clk period from the
rising edge that carries its low nibble.

Late-drop log
~~~~~~~~~~~~~

The harness keeps every late drop of every port in ``drop_log[port]``, in trace
order. It samples the shaper's trace_late at each core_clk edge, from the edge at
which the cycle count is known, in the same process that reports the drop to the
model. Each record (drop_record_t) contains:

=====  ======================================================================
Field  Meaning
=====  ======================================================================
cycle  core cycle of the trace, on the time base above
flow   the flow within the port (trace_late_flow)
scan   1 for a scan drop, 0 for a head-path drop
count  frames removed (trace_late_count), more than one for a group drop
=====  ======================================================================

A scan drop carries its mask-stage cycle m and is traced in m + 2, while a
head-path drop carries the cycle before its trace, so scan is set when the widened
trace_late_mask_cycle is not the cycle before. ``drop_log_frames(port, flow,
from_cycle, to_cycle)`` sums count over one flow's records with from_cycle <=
cycle <= to_cycle. The log is never cleared. A test notes the size of
``drop_log[port]`` or the cycle at which a case starts and reads only the records
after it.

t6_late_run and every late_group test, with the group monitor that several of
them share, take their drops from this log. When they moved to it from their own
copies of the trace, each of the twelve gave the same log as before, apart from
run times, with the same three listed failures. The group monitor still
reads trace_late itself to take dropped frames off the groups it builds, in step
with the grants and head reports of the same cycle. t1_late_heads,
priority_class, priority_late_drop and priority_lost_decisions read the trace
themselves because they need the mask-stage cycle, which the log does not keep,
and priority_hold_reset checks trace_late against the port's reset in each cycle.

Reference model interface
~~~~~~~~~~~~~~~~~~~~~~~~~

The model is a package of classes with one object, ``model``, in the harness. The
harness and the models of the pins call:

=========================================  ============================================
Call                                       When
=========================================  ============================================
model.host_write(address, data, cycle,     a register write takes effect, unsure when it
unsure)                                    may have done so a cycle earlier
model.ingress_frame(bytes, flag_lengths,   the last byte of a flag pulse leaves the LVDS
last_byte_cycle)                           source (frames, runts, giants, fragments)
model.egress_frame(port, bytes,            the last byte of a frame leaves TXD, with the
first_preamble_cycle, first_data_cycle,    time of its first preamble byte, of its first
end_cycle, tx_error)                       destination-address byte, and of the end of its
                                           last byte
model.pps_seen(cycle)                      the design's timebase saw a pulse (from its
                                           trace)
model.boundary_seen(cycle, symbol)         the design's boundary strobe, for comparison
model.decision_seen(cycle, flow, result)   the parser's admission decision trace
model.grant_seen(port, flow, mask_cycle,   a shaper grant trace, with the cycle in
start, cycle)                              which it was seen
model.late_seen(port, flow, mask_cycle,    a shaper late-drop trace, likewise
cycle)
model.link_seen(up, cycle)                 the ingress link went up or down
model.head_seen(port, flow, present,       head_valid at a shaper's input, with its
length, tag, cycle)                        fields (see Required grants)
model.shaper_cycle(port, cycle,            every core cycle, ahead of the port's grant
cmd_valid, ev_valid, grant)                and drop traces, with the shaper's cmd_valid
                                           and ev_valid and whether it traced a grant
model.check_counters()                     end of test, after the harness has read every
                                           counter over SPI into model.read_counter()
model.errors                               number of mismatches so far
=========================================  ============================================

The model computes its own timebase, admission decisions and flow queues. Where
the rule depends on the exact cycle of a decision, the model takes that cycle from
the design's trace and recomputes the decision itself, so the decision is checked
and not copied.

The pin models round the end of a byte up to the next core cycle, so a call can
name a cycle whose clock edge has not come yet. The model's timebase therefore
runs only up to the last edge that the harness has reported (timebase_limit).
Without that limit, a PPS pulse traced at that edge found the model one cycle
past it and put the model's boundaries a cycle behind the design's for the rest
of the test. Short tests seldom end a frame on the pins next to a pulse, but at the
full ingress rate it happened within the first millisecond of rates_ingress.

The SPI host model gives each write the core cycle in which it takes effect,
three cycles after the first core edge that follows the last SCK rise. A rise
that falls on a core edge (within 0.001 cycles) can be taken at that edge or at
the next, and the host's writes come on a 20 ns grid that meets the core edges
every 160 ns. In the registers test 12 of 124 writes were such, and each took
effect a cycle before the cycle the model had given it. Such writes are given
the later cycle and marked unsure. The model's credit changes in the later
cycle, as before, and the checks of the scan cancel window below treat an unsure
write as landing in either cycle.

Required grants
~~~~~~~~~~~~~~~

The order check of each grant catches a shaper that grants the wrong flow, but
not one that lets a mask-stage cycle pass without a grant it had to make. So the
model also checks every mask-stage cycle m of every port, in cycle m + 2, once
the grant of m would have been traced. A grant is required when all of these
hold:

* the gate is open, wire_free <= m + G + D on the state of m - 10;
* at least one flow is surely eligible on that state, as the order check judges
  it, with its head frame reported by the design and its entry written before
  m - 11;
* the card is surely not in holdover in m - 10, m or m + 1, nor the port's
  tx_clk domain in reset in m - 10 or m to m + 2;
* none of the specification's reasons to pass applies, as listed below.

A required grant that does not come is an error naming the port, m, the eligible
flow, its length, tag and close, its credit and wire_free. A listed reason that
surely applies excuses the cycle, and one that may apply skips it. A cycle with
the gate open and no flow surely eligible, but one that may be, is skipped as
well.

======================================  ===============================================
Reason to pass                          How the model knows it
======================================  ===============================================
Decision (grant or scan drop) in        the design's grant and drop traces, exact
m - 8
CREDIT or CLASS write in m - 16 to      the SPI host's write cycle. An unsure write
m + 2                                   with one of its two cycles inside skips m
Head-path drop in m - 8 to m - 1        the drop trace, whose cycle is the drop's
Command port busy in m + 1              the shaper's cmd_valid or the queue manager's
                                        cmd_held high in m + 1
Counter event queue above six of its    not visible. Taken as at most one event in the
eight events in m + 1                   last cycle with the shaper's ev_valid low, plus
                                        two for each grant or drop traced since four
                                        cycles before it. Above six skips m
======================================  ===============================================

The head report matters because the model only bounds when the queue manager
reports a head (after its commit or the command before it). A flow counts as
surely eligible only when the design's last head_valid for it, after its last
command and by the end of m - 10, named the model's head frame with its length
and tag. Otherwise the scan might not have seen it. head_valid, cmd_valid and
ev_valid are read on each port_shaper instance. They are ports of the unit
interfaces document, not trace outputs, so the netlist run reads them on its RTL
copy. The shaper's own trace outputs give only grants and drops.

A scan drop from m does not excuse m, because a grant and a drop can come from
the same mask-stage cycle. The check runs ahead of the port's traces of m + 2,
so that the grant of m has not yet taken its head off the model's queue, and
places first every frame whose commit may have begun by m - 10, as the grant
check does.

The counts go on the MODEL SUMMARY line, as required grants checked, excused
and skipped as unsure. ``+MODEL_REQUIRED_TRACE`` prints each flow's verdict and
each cycle's reasons.

=====================  =========  ========  ========  ========
Test                   Grants     Checked   Excused   Skipped
=====================  =========  ========  ========  ========
smoke                  10         10        0         0
all_ports              144        133       0         29
drift                  904        904       0         0
latency                16         16        0         44
t1_late_heads          146        146       19        0
priority_class_write   16         16        22        0
t4_reset_grant         16         5         0         88
All 53 tests           3,061      3,027     116       199
=====================  =========  ========  ========  ========

These are from ``make sim`` with eight jobs at commit 3a39da9, in which all 53
tests passed in 717 s with 96.5% of the RTL lines covered, as before the check.
A checked cycle with a grant is the usual case, since the shaper grants the
first cycle it can. The skipped cycles of t4_reset_grant lie around its tx_clk
resets, whose rise the model places only within 16 cycles of the register
write, and those of latency before the design's head report.

The check was seen to fail on a copy of port_shaper.sv in the build folder that
skips every fourth grant it would make (its grant_commit held low on a count of
the grants it wanted). Nothing else in it changed.

=============  ========================================================================
Test           First failing check
=============  ========================================================================
smoke          port 0 mask-stage cycle 54872 made no grant while flow 0 was eligible
               (64 bytes, close 56266, credit 2,000, wire free from 54119), 3 errors
credit_debit   port 3 mask-stage cycle 52456 made no grant while flow 0 was eligible
               (64 bytes, close 53928, credit 808, wire free from 52485), 2 errors
all_ports      port 0 mask-stage cycle 361952 made no grant while flow 0 was eligible
               (1,074 bytes, close 363337, credit 3,036, wire free from 361477), 33
               errors in 173 cycles checked
=============  ========================================================================

No other check of the three tests reported an error on this change, because a
skipped grant only delays its frame, which still left in its window and in
order.

Not checked: that a mask-stage cycle must make a scan drop, a required grant
whose flow becomes surely eligible only with a head report that the design
makes late or never (the model's own bounds leave it unsure), the event queue's
real fill, and which flow the required grant goes to (the order check covers
that).

Link port check
~~~~~~~~~~~~~~~

The queue manager's link table has registered write and read ports, and a read
that takes the address of a write in the cycle that write lands would see the old
link (see the specification, Port buffer and queues). tb_top, for every port, and
the queue manager's unit testbench fail on any cycle in which the write register
holds a write and the read address register holds the same address for a refresh
read, a send read or a walker read that is kept (walk_accept). Walker reads that
are dropped are not checked.

The walker meets a write only when it reaches the tail of the returned cells, which
needs a nearly full buffer. The unit testbench therefore holds the buffer within
three cells of full while it stores and sends 1,200 frames of 64 to 96 bytes, and
it fails when no dropped walker read met a write there, or when it saw no link
read at all. With the walker's check made against the current tail instead of the
tail of the read's own cycle, the unit testbench fails on this check first and on
corrupted frames after it.

Link write port check
~~~~~~~~~~~~~~~~~~~~~

The link table's write port takes one link a cycle, and a claim that loses the
priority choice in the same cycle as another would be lost (see the specification,
Port buffer and queues). tb_top, for every port, and the queue manager's unit
testbench fail on any cycle in which more than one of the store side's link, the
two frame-end entries, a link patch taken, or a return appended to a non-empty
chain is high. The unit testbench counts store links made while a return waited
and fails when there were none; in its run 3,992 of 37,864 store links met one.
With the store side's reservation taken out of the returns' and patches' wait (on
a copy of queue_manager.sv in the build folder), the unit testbench fails on this
check at cycle 13,356, a store link and a patch in one cycle. The top-level copy
has not been seen to fail.

Commit slot check
~~~~~~~~~~~~~~~~~

A frame end posts its commit to a one-entry slot, and the engine must take it
before the next frame end of the port posts another. tb_top, for every port, and
the queue manager's unit testbench fail when a commit is posted while the slot
still holds one that the engine has not applied. The unit testbench drives
grant_near in step 2 of a free-running eight-cycle grid with a random flow as
grant_near_flow, under its random commands. Its check was seen to fail, with 262
slots overwritten, on a design that kept every commit off the engine in steps 1
and 2 and let a command go first there. The top-level copy has not been seen to
fail.

Priority class
--------------

The model keeps each flow's class from the host's writes of CLASS (field 6, bit
0), in the cycle that the port's registers take the write, and predicts the
register's read value. The order check of every grant goes through each other
flow that was eligible in the grant's mask-stage cycle m, with the classes as
written by the end of m - 10. A flow of a higher class, of the same class and an
earlier deadline, or of the same class, an equal deadline and a lower flow number
makes the grant an error when that flow was surely eligible. When its
eligibility depends on a cycle that the pins do not show, such as its head
report, the grant is counted as ambiguous, as for deadlines before.

A CREDIT or CLASS write to a port in cycles m - 16 to m + 2 stops the grant of
the mask-stage cycle m, and one in m - 16 to m + 1 its scan drop as well. The
model checks both on every grant and every scan drop, for CREDIT writes too,
which it did not check before the class was added. A write that is unsure by a cycle and has only one
of its two cycles in the window makes the decision ambiguous. Head-path drops are
not affected by the writes. That a mask-stage cycle outside every such window
grants when it can is checked for grants by the model (see Required grants), and
for scan drops only by priority_class_write and, for one drop, by priority_class.

Every scan drop is also checked against the drop order. A scan drop that passes
over a surely late flow of the other class is an error unless the streak allowed
it: a class-0 drop needs a streak of 31, and a class-1 drop one below 31. A drop
of either class is an error when a flow of the same class that comes before it in
round-robin order from that class's pointer was surely late. The model keeps one
pointer per class and port and moves it on every scan drop, including a drop of a
head that holdover has flushed.

The model cannot always tell whether a scan saw a class-0 flow late, because a
head report is not seen at the pins. So it keeps the streak as the set of counts
the shaper can hold, starting from {0}. A class-1 drop with a class-0 flow surely
late shifts every count up by one, a drop with one possibly late also keeps 0, and
any other drop leaves {0}. A drop that passed over the other class removes the
counts that would not have allowed it. Only a drop that no count in the set allows
is an error. Classes are taken on the state of m - 10, which no CLASS write can
change unseen, since a write in m - 16 to m + 1 takes the drop. A drop whose order
depends on a flow's head report is counted as ambiguous.

The order check was seen to fail on the shaper as it was before the class-first
rule (commit 92d69c3), which drops late flows round robin whatever their class.
The case was a test in a copy of the testbench in the build folder. On port 2,
flow 0 holds the wire with a 1,518-byte frame while flows 2 and 5 (class 0) and
9 and 12 (class 1) each queue a 64-byte frame whose window (O = 0, C = 600)
closes before the wire frees, so all four turn late in one scan. With the old
shaper the drops came in the order 2, 5, 9, 12 and the model reported four
errors, the first of them "port 2 dropped class-0 flow 2 while class-1 flow 9 was
late". With the current shaper they came as 9, 12, 2, 5 and the model reported
none. The check was not run against a shaper with one pointer shared by both
classes.

The streak check was seen to fail on the class-first shaper without the streak
(commit 91bcdf2), with priority_drop_streak run in a copy of the repository in the
build folder. The model reported one error, "port 3 dropped class-1 flow 4 after
31 class-1 drops in a row while class-0 flow 31 was late", and the test failed on
"flow 31 was scan drop 48, after more than 33 class-1 drops". Flow 31 was the last
of the 48 scan drops there, taken once no class-1 head was left. With the streak,
flow 31 was scan drop 34, after flows 1 to 30 and then 1 to 3, in the scan where
the old shaper had dropped flow 4, and the model reported no error. The first two
scan drops came before flow 31's entry was written (entries are written from b + 3
to b + 33, and drops are 16 cycles apart), so flow 31 came exactly at the test's
limit of 33 drops before it, which is the rule's own bound for this stimulus.

Priority tests
~~~~~~~~~~~~~~

=========================  ================================================================
Test                       Stimulus and checks
=========================  ================================================================
priority_class             Port 1: one 64-byte frame on each of flows 25 to 31, all queued
                           before their windows open at one boundary. Flows 25, 28, 30
                           and 31 are class 1 with deadlines (close offsets 1,400, 1,200,
                           1,400, 1,600) later than those of the class-0 flows 26, 27 and
                           29 (800, 1,000, 800). The frames must leave the pins in the order
                           28, 25, 30, 31, 26, 29, 27, and once every class is written back
                           to 0, in the order of the deadlines alone, 26, 29, 27, 28, 25,
                           30, 31. Port 6, in the same window: class 1 on flows 0, 31, 1
                           (credit for the first of its two frames only, R = 0) and 2 (its
                           window opens 500 cycles after the others'), class 0 on 3, 4 and
                           5 with two frames each. The port must start with 31, 1, 0 and 3,
                           never send flow 1's second frame (one late drop), send class-0
                           frames while flow 2's window is closed, and start no class-0
                           frame later than G + D after flow 2's opening ahead of flow 2.
                           A CLASS write to port 6 in m - 1 of the scan drop of flow 1's
                           second frame, leaving flow 3 at class 0, must move the drop
                           from m to m + 16.
priority_class_write       Port 5: flow 21 (later deadline) and flow 20, one 100-byte frame
                           each per attempt, queued before their window. A CLASS write of
                           flow 21, alternately to 0 and to 1, lands in m - 17, m - 16 or
                           m - 2 to m + 3 of the mask-stage cycle m at the opening, placed
                           like t3_credit_write's CREDIT writes and read back from the
                           port's strobe. For a write in cycle c up to m + 2 the first grant
                           must go to the flow that the new class puts first, from the first
                           grid cycle after c + 16. For a write in m + 3 it must go from m to
                           the flow of the old class. The frames must leave the pins in that
                           order, CLASS must read the new value, and each CREDIT_NOW must be
                           8,000 less 100 bytes for each frame of its flow sent.
priority_wait              Port 2: the worst wait of a class-1 frame (see below).
priority_lost_decisions    Port 2: priority_wait's worst case, placed again on each attempt,
                           with one, two or three of the class-1 frame's decisions taken
                           by a scan drop, a drop command held in m1 + 1 or host writes,
                           none by a head-path drop of another flow in m1 - 4, and with
                           writes to another port next to them (see below). One more
                           case holds a head-path drop's command behind a refresh of
                           the queue manager. The
                           grant trace must name the first grid cycle that the rules leave
                           and start at max(m + G, wire_free), and the first preamble byte
                           on TXD must come within 1,195 cycles of the head report plus 8
                           for each decision lost.
priority_hold_reset        Port 4: flow 0 is class 1 with the latest deadline, flow 1 class
                           0, both open 600 cycles after the boundary. An in_clk reset is
                           aimed so that holdover (the shaper's hold input) rises in m + 1,
                           then in m + 2, of the first mask-stage cycle m that sees both
                           heads. In m + 1 nothing may be granted and both frames must be
                           flushed. In m + 2 the class-1 frame must be granted from m and
                           sent, and the class-0 frame flushed. After relock CLASS must
                           read 1 and the class-1 frame go first from m. The port's tx_clk
                           is then held in reset over an opening with a third, class-1 flow
                           whose window closes in the reset: that head must be dropped as
                           late during the reset, nothing granted, and the first grant
                           after the release must go to flow 0 in the first mask-stage
                           cycle that sees the port out of reset. Last, a 1,000-byte
                           class-1 frame is cut by a tx_clk reset and must count as sent
                           and as one uncorrectable frame, and the next class-1 frame
                           leaves whole. No frame may start on the port later than 33
                           cycles after holdover or the reset began, until it ended.
priority_late_drop         Port 7: six late class-0 heads and a late class-1 head, all
                           turned late in one mask-stage cycle while a busy frame holds
                           the wire, with an on-time class-1 frame behind the late one and
                           a 1,518-byte class-0 frame (see below). The scan must drop the
                           class-1 head first, from the first cycle that sees it late,
                           and then the class-0 heads in round-robin order. The class-1
                           frame behind it must be granted when the gate opens and leave
                           ahead of the long frame.
priority_drop_streak       Port 3 at numerology 3: flow 0 (class 0) holds the wire with a
                           1,518-byte frame, flows 1 to 30 (class 1) each queue a 500-byte
                           and a 64-byte frame, and flow 31 (class 0) a 500-byte frame, all
                           for one symbol and queued before their entries are written. With
                           C = 380 the 500-byte frames turn late when their entries are
                           written and the 64-byte frames some 300 cycles later, so class-1
                           heads stay late for more than 40 scan drops. Flow 31 must be
                           dropped by a scan within the first 34, with class-1 scan drops
                           still after it, and only the busy frame may be sent.
registers                  CLASS of flows 0 and 255 reads 0 after reset, 1 after a burst of
                           ones over all eight fields of flows 0, 37 and 255, and for flow
                           37 reads 0, 1, 0 and 1 after writes of 0xFFFFFFFE, 0x80000001, 0
                           and 1, with its CREDIT_NOW unchanged and flows 36 and 38 at 0.
                           Each read is also checked against the model. An MDIO write
                           command is followed, while bit 31 still reads 1, by a second
                           one: MDIO_COMMAND must keep reading the first command, the
                           frame on mdio (taken at each rising edge of mdc) must carry
                           the first command's PHY, register and data, and no second
                           frame may follow within 100 us. With host_spi accepting the
                           write while busy, the register read fails (seen once in a
                           scratch copy).
r5_planes                  The control-plane flow is class 1. Each control message shares
                           its window and deadline with the user frames sent a symbol after
                           it, and must leave ahead of the second of them. The first may go
                           before it when the scan does not yet see flow 1's entry.
=========================  ================================================================

Worst wait of a class-1 frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

priority_wait builds the case of the specification (Priority class). A 65-byte
frame of flow 0 is granted from m0 on an idle port and frees the wire in m0 + 88,
so the 1,518-byte frame behind it is granted from m = m0 + 56 and starts in
m + 32, as late as G + D allows. Flow 1 (class 0) has a 64-byte frame whose
deadline lies between those of flows 0 and 2, and flow 2 is class 1.
Flow 2's frame is timed on the LVDS link so that its head is reported in m - 9,
the first cycle that the scan of m does not see. The test traces the head report
at the shaper's input (head_valid, head_flow and head_present of the unit
interfaces document) and moves the aim by the miss after each attempt. It
measures from the head report to the frame's first preamble byte on TXD, so the
figure starts inside the card and ends on the pins. Once it has measured, it aims
one cycle earlier, where the scan of m sees the head and must grant flow 2 from m.

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
Head report (x)                                cycle 55751, m - 9 of the long frame's
                                               m = 55760
Long frame                                     granted from m, planned start m + 32
Class-1 frame, start planned by the shaper     x + 1,195
Class-1 frame, first preamble byte on TXD      x + 1,185.5 (12.645 us)
Bound of the specification                     x + 1,195
Flow 1's frame                                 after the class-1 frame, as required
Head reported in m - 10 (the first attempt)    class-1 frame granted from m
=============================================  ==========================================

The shaper plans exactly the bound, and the MAC starts the frame 9.5 cycles
earlier because each frame starts as soon as its data and the gap allow (G is 24
cycles in the plan, 14.0 to 14.5 measured).

Decisions lost during the wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

priority_lost_decisions takes priority_wait's placement (class-1 head reported in
m - 9 of the long frame's mask-stage cycle) and counts from the first grid cycle
m1 that can grant the class-1 frame once the long frame holds the wire, which is
1,160 cycles after the long frame's cycle. Each attempt is evaluated only when the
head, the long frame's grant and start and the write all land where they were
aimed, and otherwise tried again (four attempts at most per case).

The scan drop comes from a class-0 flow whose window (O = 834, C = 1,385) opens
while the long frame holds the wire and closes before a 64-byte frame could
follow it, so it is never eligible. The late rule then drops it first in
m1 - 8 whatever the phase of the boundary on the grid, and the next decision
after a drop is m1 + 8. Writes are placed with t3_credit_write's helper and go to
flow 1 of the port itself (CLASS rewritten to 0, CREDIT to its own value) or to
flow 1 of port 3 (CLASS set to 1).

The head-path drops come from flow 4, whose window closes 100 cycles after the
boundary. A 64-byte frame of flow 4 for the symbol in progress at m1 is admitted
(d = -1) and is late when it reaches its head, so the head path drops it three
cycles after the report, or at the first cycle after that which is not m, m + 1
or m + 2 of the grid. It is aimed at a report in m1 - 7 for a drop in m1 - 4, and
at m1 - 4 for a drop in m1 - 1.
Such a drop no longer takes the decision of the scan it falls in, because that
scan cannot name flow 4 (its head was not yet reported in m1 - 10). So a drop in
m1 - 4 must leave m1 to the class-1 frame. A drop in m1 - 1 still takes m1, for
another reason: the queue manager takes the command into its own register in m1
and holds it there in m1 + 1, so the command port is busy when m1 reads it. The
test reads the head report (head_valid, head_flow) and the drop (trace_late with
late_commit low) on port 2's shaper. For these cases it also checks that nothing
else took m1: no grant or scan drop from m1 - 8, and no more than six events in
the shaper's event queue (event_count) in m1 + 1.

In every case the expected grant cycle skips a grid cycle m whose m + 1 finds
the command port busy or more than six events in port 2's event queue, as read
from the shaper in that cycle, so these two reasons are checked wherever they
occur. The command port counts as busy while the shaper has a command (cmd_valid
or cmd_spare) and while the queue manager holds one in its register (cmd_held).

=====================================  ========  ============  ============  ========
Case                                   Lost      Start         First         Bound
                                                 planned       preamble
=====================================  ========  ============  ============  ========
scan drop in m1 - 8                    1         x + 1,201     x + 1,193.5   1,203
head-path drop held behind a refresh   0         x + 1,195     x + 1,186.5   1,195
CLASS write to the port in m1 + 2      3         x + 1,217     x + 1,209.25  1,219
CREDIT write to the port in m1 - 8     2         x + 1,209     x + 1,201.5   1,211
CLASS write to port 3 in m1 + 2        0         x + 1,195     x + 1,186.75  1,195
CREDIT write to port 3 in m1 - 8       0         x + 1,195     x + 1,186.5   1,195
head-path drop in m1 - 4               0         x + 1,195     x + 1,186.25  1,195
head-path drop in m1 - 1               1         x + 1,201     x + 1,193.25  1,203
=====================================  ========  ============  ============  ========

x is the head report. With one lost decision the grant comes from m1 + 8 and
starts in m1 + 32, six cycles after the wire frees, so the shaper's plan is 6
cycles over the 1,195 but inside the 8 that the specification adds. Every case
was placed on its first attempt. In the m1 - 1 case flow 4's command was in the
queue manager's register in m1 + 1 and taken by its engine in that cycle, the
only reason for m1 to pass, and the class-1 frame was granted from m1 + 8.

When a head-path drop still took every scan it fell in, the m1 - 4 case lost one
decision (granted from m1 + 8). On the current design the test's expectation of
that time fails it ("class-1 frame granted from m+0 starting 76178, expected from
m+8 starting 76184"). A decision named by both a head-path drop and its own scan
is not produced here, since the class-1 flow is never late.

The queue manager now holds each shaper command in its own register, so a drop
command no longer waits at the shaper. In the second case of the table it waits
in that register instead. Flow 5 is flow 3 with a close 8 cycles sooner (C =
1,377), so the scan drops its first frame from m1 - 16. Its second frame is for
the next symbol, so the drop makes the queue manager refresh flow 5's head. Flow
4's late frame is reported in m1 - 14 and dropped by the head path in m1 - 11.
Its command was in the queue manager's register from m1 - 9 and waited there 3
cycles beyond the register's own one for flow 5's refresh (taken in m1 - 6). The
test checks that the command waited at least three cycles and that the port in
m1 + 1 was busy exactly when the command was taken after m1. The port was idle
in m1 + 1, no decision came from m1 - 8, and the class-1 frame was granted from
m1 with the wait of priority_wait. Measured at the shaper, as the test did before
the register, the command was taken the cycle after the drop in all four
attempts and the case was never placed ("the case was not placed in 4
attempts").

Both 64-byte frames are aimed by their last byte on the LVDS link. in_clk takes
the link four bytes at a time, so the test puts the last byte of every aimed frame
in the same place of a four-byte group. The head report then follows that byte by
a fixed delay, which only the core clock's edge rounds. Each report bounds the
delay to a cycle's width, the reports of both frames narrow the bounds together
(from 41.9 to 42.9 cycles at the start), and each frame is aimed at the middle of
its cycle. The test used to aim a frame by its first byte and move the aim by a
whole cycle after each miss. Since release 6.0 the ingress FIFO hands words to the
core 0.625 cycles later, and the report then moved by a cycle with the phase of
in_clk. The held case was not placed in four attempts: the first had flow 4
reported in m1 - 13 and dropped in m1 - 10, so its command waited only 2 cycles,
and the class-1 head of the other three came in m - 10 or m - 8. With the aim by
the last byte, every case was placed on its first attempt at the default link
settings. Over seven runs, the default one and six with other lane skews and link
rates from -80 to +70 ppm, two of the 56 cases took a second attempt.

An attempt that misses can leave flow 3 or flow 5 room to be sent, for example
when a class-1 head in m - 10 takes the long frame's cycle and the long frame
then misses its window. The counters of those flows are therefore checked against
the drops that the shaper's trace showed.

The event queue above six in m1 + 1 is not produced either. The shaper's drops and
its decisions both wait for room (six events or fewer), so the queue can hold
seven in m1 + 1 only if a drop in m1 - 9 or earlier filled it to seven and the
statistics unit then took nothing from port 2 for ten cycles. Port 2's slot is one
of four in its group (the shapers of ports 0 to 3). A group passes at most one
event every second cycle, the parser goes first, and the groups are taken round
robin. Port 2 waits ten cycles or more for its slot only when most of the other
groups hold events too, and the two groups of queue managers have an event only
for a frame dropped at the queue, at most one per frame on the link. Seven events
would also need port 2 to drop late heads faster than it drains, about one every
eight cycles, for tens of cycles before m1 - 9. The port makes a scan drop at most
every 16 cycles and the head path one per refresh of the same flow. Port 2 never
held more than one event in the test, and we did not build the multi-port case.

Class-1 frames at holdover and at tx_clk resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

priority_hold_reset aims the in_clk reset with the lag from the RESET_CTRL strobe
to the rise of hold, 3 cycles on this design, and both holdover rounds landed on
the first try (hold in 52865 for m = 52864, and in 59554 for m = 59552). The port's
tx_clk reset over the opening ran from cycle 67736 to 68926 against a boundary in
68145, so the short class-1 window (close 700) ended in the reset. The
specification leaves CLASS to power-on reset alone (RW registers and the tables
are cleared only by it), so the test expects it kept across holdover and both
tx_clk resets.

The reference model counts the decision of m as ambiguous in both holdover rounds
("decided on a head that holdover flushed"), because it takes holdover from the
link trace and not from hold, so the grant or its absence at the edge is checked
only by the test itself. With a grant let through in m + 1 (see the planted changes
below) the model reported no error.

Late class-1 head among late class-0 heads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

priority_late_drop builds review case P4 with the rule that the scan drop takes
the first late class-1 flow in round-robin order if there is one, and otherwise the
first late class-0 flow. All frames are queued in the symbol before their windows,
so their heads are reported before their entries are written and the head path
never finds them late. Times are from the boundary b at which the windows open.

=====  =====  ==============  ===================================================
Flow   Class  Window (O, C)   Frames
=====  =====  ==============  ===================================================
0      0      100, 600        one 300-byte busy frame, granted from m0 = b + 100
                              to b + 107 and freeing the wire in m0 + 264
1-6    0      150, 345        one 64-byte frame each
7      1      150, 462        a 220-byte frame, then a 64-byte frame
8      0      150, 1,640      one 1,518-byte frame
=====  =====  ==============  ===================================================

No head of flows 1 to 7 fits behind the busy frame, and each turns late in the
first mask-stage cycle after b + 267 (m + G + W(L) > close), which is m0 + 168 on
every grid phase. Flow 7's 64-byte frame stays on time until b + 384. The gate
first opens in m0 + 232, four drops later. Dropping the class-1 head first lets
its second frame be reported and seen by then, and as class 1 it is granted ahead
of flow 8. Dropping class-blind from flow 0 takes flows 1 to 6 first, so flow 8
takes the wire at the gate and flow 7's second frame turns late behind it.

The test logs every drop of port 7 from the shaper's trace_late, with late_commit
telling a scan drop from a head-path drop, and the grants from the grant trace. It
checks the drop order (7, then 1 to 6, all from the scan), the mask-stage cycle of
the first drop, the grant of flow 7's second frame from m0 + 232, the order on TXD
(flows 0, 7, 8), that no late head was sent, and flow 7's sent and late counters
and the late counters of flows 1 to 6.

===========================================  ==========================================
Design                                       Result
===========================================  ==========================================
As it stands (class-blind drops)             fails: ``port 7 dropped flows 1 2 3 4 5 6
                                             7 7h, expected 7 1 2 3 4 5 6``. Flow 8 is
                                             granted from m0 + 232, flow 7's second
                                             frame is dropped late by the head path and
                                             never sent, and flow 7's counters read 2
                                             late and 0 sent
Copy of port_shaper.sv with class-first      every check of the test passes (drops 7 1
drops, in the build folder                   2 3 4 5 6, flow 7 granted from m0 + 232,
                                             flow 8 from m0 + 296), and the model
                                             reports 6 errors, one for each class-0 flow
                                             that its class-blind order check expected
                                             first
The copy, with ``+CORRUPT_EXPECTATION``      fails on the first drop's cycle, which
                                             the test then expects 8 cycles earlier
===========================================  ==========================================

In both runs the busy frame was granted from b + 107, and a run took 81 to 86 s. The test is listed in
tests/known_misses.txt until the design drops by class. The reference model's
drop-order check follows the specification, which still gives the class-blind
order, and it must change with the design. The case has one late class-1 flow, and
its class-0 flows lie after the pointer, so it does not tell one shared
round-robin pointer from a pointer per class.

Priority checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change below was made by hand in a copy of the RTL in the build folder
(port_shaper.sv only), built with make sim-build and run on priority_class,
priority_class_write, priority_wait, registers and r5_planes, and the first six
also on t3_credit_write. None is in the repository or in the planted-fault table.

=========================  ===========================================  =======================================================
Planted change             Tests that failed                            First failing check
=========================  ===========================================  =======================================================
Class ignored in the       priority_class, priority_class_write,        port 1 sent flows 26 29 27 28 25 30 31, expected 28 25
pick (every lane read as   priority_wait, r5_planes                     30 31 26 29 27. priority_wait: the class-1 head in
class 0)                                                                m - 10 not granted from m, flow 1 ahead of the class-1
                                                                        frame, and a wait of 1,248.5 cycles above 1,195
Lanes of a row ordered     priority_class, priority_class_write,        port 1 sent flows 26 29 28 30 31 27 25
by deadline alone          priority_wait, r5_planes
Rows ordered by deadline   priority_class                               port 1 sent flows 28 25 26 27 30 31 29, and two class-0
alone                                                                   frames of port 6 never sent
CLASS writes cancel no     priority_class, priority_class_write         scan drop of flow 1 from m + 0, expected m + 16. In
scan                                                                    priority_class_write the first grant from m + 0 after a
                                                                        write in m - 16 and the model's error on it
A CLASS write in m + 2     priority_class_write                         model: port 5 grant from m with a CLASS write in m + 2,
does not stop the grant                                                 and the first grant from m + 0, expected m + 24
Field 6 decoded as CREDIT  all five                                     registers: 0x1002 reads 0xFFFFFFFF. priority_class_write:
(bit 2 of the field                                                     flow 21 CREDIT_NOW reads 0, expected 8,000
ignored)
CLASS reads 0              registers, priority_class_write              flow 37 CLASS reads 0, expected 1, and the model's
                                                                        prediction
A write of 0 leaves        priority_class, priority_class_write,        every class 0: port 1 sent flows 28 25 30 31 26 29 27
class 1                    registers
Class 1 eligible without   priority_class                               flow 1's frame beyond its credit sent, no class-0 frame
credit                                                                  while flow 2's window was closed
Class 1 eligible before    priority_class, priority_class_write         model: grant not eligible, window opens later. Port 6
its window opens                                                        sent flows 1 31 0 3
=========================  ===========================================  =======================================================

t3_credit_write passed on the six changes it was run on, since none touches a
CREDIT write. Two checks could not be reached by a change of the design, so each
was seen to fail with ``+CORRUPT_EXPECTATION`` on the design as it stands.
priority_class then puts flow 2's opening at the other flows' and fails on three
class-0 frames started after it ahead of flow 2. priority_class_write expects the
other flow after a write in m + 3 and fails there, because a write after the grant
cycle cannot undo a grant.

The two later tests were checked the same way. The first three changes below were
run on both tests, the last two on priority_hold_reset alone (and the last also on
t4_reset_grant):

==========================  ========================  ====================================================
Planted change              Test that failed          First failing check
==========================  ========================  ====================================================
CREDIT and CLASS writes     priority_lost_decisions   model: port 2 granted flow 1 (class 0) over flow 2
taken by every port's                                 (class 1), then the class-1 frame granted from m1 +
shaper (port match                                    80, not m1, and a wait of 1,271.5 cycles above
dropped in fh_top)                                    1,195 after the CLASS write to port 3
Grant not stopped by        priority_hold_reset       holdover from m + 1: class-1 frame granted from m
holdover in m + 1                                     and sent
Grant also stopped by       priority_hold_reset       holdover from m + 2: class-1 frame not granted from m
holdover in m + 2                                     and not sent
CLASS cleared by the        priority_hold_reset       model: port 4 granted flow 1 (class 0) over flow 0
port's tx_clk reset                                   (class 1), the class-1 frame granted 56 cycles late,
                                                      and CLASS reads 0
Scan drops stopped while    priority_hold_reset       0 late drops on port 4 during its tx_clk reset,
the tx_clk domain is in                               expected 1 (the model reported no error, and
reset                                                 t4_reset_grant passed)
==========================  ========================  ====================================================

With head-path drops no longer cancelling the scan they fall in (drop_commit
replaced by late_commit in scan_spoiled), priority_lost_decisions failed on both
head-path cases, first ``head-path drop in m - 8 to m - 1, attempt 0: class-1
frame granted from m+0 starting 68658, expected from m+8 starting 68664``, and
passed its other five cases. The reference model reported no error on this
change, because it requires grants but never forbids one that a reason to pass
allowed it to skip. With ``+CORRUPT_EXPECTATION`` the two head-path cases fail
like the others (granted from m1 + 8 against m1, and waits of 1,192.25 and 1,192.5
cycles above 1,187). The check that no other reason took m1 was not seen to fail.

The case held behind a refresh was seen to fail in two ways on the design as it
stands. With ``+CORRUPT_EXPECTATION`` it fails like the others (granted from m1
against m1 - 8, and a wait of 1,185.25 cycles above 1,179). In a scratch copy of
the test that leaves out flow 5's second frame, so that no refresh is made, flow
4's command was taken after 1 cycle (in m1 - 10). That run still asked for one
cycle and passed, so the demand was raised to three, which would refuse it. The
scratch copy was not run again with the new demand. Not seen to fail: the check that the held command was
offered before m1 - 8, the check that the port in m1 + 1 matches the cycle the
command was taken, flow 5's drop cycle, and the skip of a grid cycle for a busy
port or a full event queue, which no case reached.

The test now follows the rule that a head-path drop takes only a decision that
names its flow, and it counts the queue manager's command register as part of a
busy command port. On the current design the m1 - 4 case loses nothing, and the
m1 - 1 case loses m1 to the busy port, so the skip of a grid cycle for a busy
port is now reached. With ``+CORRUPT_EXPECTATION`` all eight cases fail on the grant cycle
and the bound, 16 errors in all (for example "head-path drop in m - 1, attempt
0: class-1 frame granted from m+8 starting 71168, expected from m+0" and "class-1
frame waited 1193.25 cycles, above 1187"). The expectations of the previous
design failed the m1 - 4 case (granted from m+0, expected from m+8), and the old
measure of the held command, taken at the shaper, never placed its case. The
check that the port in m1 + 1 matches the cycle the held command was taken was
still not seen to fail.

priority_lost_decisions passed on the holdover change in m + 1 and on the cleared
CLASS, and priority_hold_reset on the decode change, which its single port does
not see. Checks that no change above reaches were seen to fail with
``+CORRUPT_EXPECTATION`` on the design as it stands. priority_lost_decisions then
expects each class-1 grant 8 cycles earlier and lowers each wait bound by 16
cycles, and fails on every case on both (for example, the scan drop case granted
from m1 + 8 against m1, and a wait of 1,192.5 cycles above 1,187).
priority_hold_reset lets the quiet interval begin 33 cycles before holdover or
the reset instead of 33 after, and fails on the class-1 frame granted before
holdover in m + 2 (started in cycle 59567.5, holdover from 59554). Not seen to
fail: the check of the drop's own cycle and of the number of decisions the
placement takes (both guard the stimulus), and in priority_hold_reset the count
of cut frames and the uncorrectable count.

Run time
~~~~~~~~

Each new test simulates 0.98 to 1.28 ms, of which about 580 us is the card's
start up to synchronization and 200 to 300 us the counter reads at the end. At
12 to 14 us of simulated time a second they take over the minute we aim at for a
CI test. In ``make sim`` with six jobs at commit 2b46d1b they took 96 s
(priority_class), 89 s (priority_class_write) and 76 s (priority_wait), and all
53 tests of the list passed in 15.6 minutes, with 96.5% of the RTL lines covered
(port_shaper 99.5%). No test of the list had a grant or drop inside a cancel
window, nor one left ambiguous by an unsure write.

priority_lost_decisions and priority_hold_reset end their own steps at 0.76 and
0.88 ms of simulated time, before the counter reads. Run with
scripts/run_tests.py, seven jobs, beside the other priority tests and registers,
they took 82 s and 97 s (priority_class 95 s, priority_class_write 90 s,
priority_wait 74 s, r5_planes 79 s, registers 110 s), and 79 s and 88 s when run
two at a time. priority_lost_decisions now has grants cancelled by writes in its
cancel windows, and no grant inside one. With its two head-path cases it took 89 s
alone, and priority_hold_reset 97 s. With the case held behind a refresh it took 117 s
alone (111 s before the case was added, on the same busy machine). The whole list was not run for these
two tests.

priority_drop_streak took 135 s run alone, and the whole list was not run for it
either. The other priority tests, t1_late_heads, drops and smoke passed on the
shaper with the streak before the test was added.

Not covered
~~~~~~~~~~~

* A decision taken by a busy command port or by a full counter event queue is
  not run in the worst wait (see Decisions lost during the wait), and neither is
  a scan drop together with a host write. The closest case holds a drop command
  for 4 cycles and leaves m1 to grant.
* Holdover is entered only through an in_clk reset in priority_hold_reset, and
  the model does not check the grant at the holdover edge (see above).
* A class-1 frame cut by a tx_clk reset is run once, with the reset about 1.5 us
  into a 1,000-byte frame, and no class-1 head is reported while its port is in
  reset.
* The cancel window's effect on drops is run once, for one scan drop after a
  write in m - 1.
* The streak is run once, in priority_drop_streak, where it reaches 31 a single
  time. No test has a CLASS write, a head-path drop of a class-0 head or holdover
  during a streak, and the bound of 991 drops for a class-0 head is derived, not
  simulated.

Late runs and latency
---------------------

The latency test and t2_late_latency measure a frame on the pins, from the end
of its last byte on the LVDS frame lane (the harness's frame-lane watcher, which
ignores pulses shorter than 32 bytes) to its first destination-address byte on
TXD (the PHY model's capture). t6_late_run measures the same span for an on-time
64-byte frame F that has a run of late frames of its own flow queued ahead of it,
the case that the specification lists among its limits.

Stimulus
~~~~~~~~

The run and F are frames of flow 31 of port 2 at numerology 0, with A = 1, O = 0,
C = 6,804, a credit rate and burst limit of 64 bytes and a share of 65,535 bytes.
We use numerology 0 because F must stay inside its own window while the run is
removed. F's window is as long as the run's, and the run's must still be open
when F's opens, so it lasts one period and a little more. At numerology 0 that is
6,804 cycles, enough for 383 drops of 16 cycles. At numerology 3 even the longest
window (1,671 cycles) would close on F after about 100 of the 383 drops, and there
would be no figure.

Credit run. In the period before the run's window, the test sends N + 1 frames
of 64 bytes for one target. The flow earns 64 bytes a period, so the first frame
is granted at the opening and the other N wait for credit. The test only uses
periods of the ordinary length (6,689 or 6,690 cycles), so the window closes 114
or 115 cycles after the next boundary b. The run can no longer fit from about
b + 37, which is before the scan sees the refill of flow 31 (written in b + 33,
seen from b + 43), so no run frame is ever granted. F is sent at b for the next
target, with its window open and the port idle, and its last byte comes 11.6 to
13.2 cycles after b, before the first drop. N is 6, 12, 48 and 383. With 383 the
batch fills all 768 cells of the port, and F takes the two cells that the first
frame returned.

Wire run. Flow 0 of the same port, whose deadline is one cycle before the
run's, sends a chain of six frames from the opening, back to back on the wire.
They are 1,518 bytes long except the third, which the test sizes from the second
frame's start so that the chain frees the wire 30 cycles before the run's close
(1,264 bytes in the run below). The run's flow has its credit, so only the wire
holds the run back. The chain holds cells too, so 335 run frames are sent before
the opening and the other 48 once the chain's last frame has been read out of the
buffer. F is sent so that its last byte comes just after the wire is free (11.2
cycles after). The run can no longer fit from 78 cycles before its close, but the
wire must stay busy until at least 54 cycles before the close, or the run would
be granted. So a run made late by the wire always loses a few frames before F can
arrive on an idle port. Here four were gone and 379 were ahead of F.

Checks
~~~~~~

For every run the test counts:

* the run frames that the parser admitted before F's last byte (its decision
  trace), without the first frame of a credit run;
* the records of flow 31 in the harness's late-drop log, those before F's last
  byte, and those made by the scan rather than the head path;
* the flow's QUEUE register, read after the first frame's grant in a credit run;
* the flow's late, sent and early_cells counters before and after.

Every run frame must be admitted, none dropped for cells, each traced once as a
late drop, and the late counter must grow by the run's length while sent grows
by F and the first frame only. F must be sent, and the test fails when its latency
is above 187 cycles. An F dropped as late fails with the time its window allowed.
The reference model checks every grant, drop and counter as in the other tests.
It does not measure F's latency, because F is not alone on its port when it is
committed.

Results
~~~~~~~

Before the groups of late frames, when the head path removed one frame a command:

=================  =============  ==============  ================  ===========
Run                Late frames    One drop every  Latency (cycles)  187 cycles
                   ahead of F     (cycles)
=================  =============  ==============  ================  ===========
Credit, 6          6              16.20           163.1             met
Credit, 12         12             16.09           260.9             missed
Credit, 48         48             16.04           831.9             missed
Credit, 383        383            16.00           6,193.6 (66 us)   missed
Wire, 383          379            16.00           6,108.8           missed
=================  =============  ==============  ================  ===========

The latency is about 66 cycles plus 16 for each late frame ahead of F. The first
frame of a run goes by the scan and the rest by the head path, one every 16
cycles. The specification's Limits item takes 16 to 18 cycles a frame and says
that a frame behind six or more can miss. Six still met the limit here, and by
this fit the first miss is behind eight. Runs of seven and eight were not
simulated. In every credit run QUEUE read
N frames and 64N bytes, and in every run each run frame was admitted, traced once as a late drop and
counted once as late, no frame was dropped for cells, and the model found no
error.

With groups of one tag (see the specification, Groups) the same runs gave:

=================  =============  ==============  ================  ===========
Run                Late frames    Drops traced    Latency (cycles)  187 cycles
                   ahead of F     (by the scan)
=================  =============  ==============  ================  ===========
Credit, 6          6              2 (1)           99.3              met
Credit, 12         12             2 (1)           101.2             met
Credit, 48         48             2 (1)           96.2              met
Credit, 383        383            2 (1)           97.6              met
Wire, 383          0              2 (1)           77.3              met
=================  =============  ==============  ================  ===========

The scan drops the run's first frame and the head path drops the rest as one
group. In the credit runs the run turns late about 25 cycles after F's last byte,
so the latency from there is about 74 cycles. In the wire run both drops came
before F's last byte, so no late frame was left ahead of F. The late counter grew
by each run's length, the traced drops summed with trace_late_count carry the
same frames, QUEUE read N frames and 64N bytes, and the model found no error.
Until the test counted each trace's frames it failed on its check that each run
frame is traced as a drop of its own, and it counted the wire run's two traces as
two frames gone, so it reported 381 frames ahead of F where none was.

The model checks every group drop: each frame it takes must have the head's tag
and be late by the rules for a head, and each is counted once. With
``+MODEL_BAD_INPUT=group`` the model takes one frame more than the design on the
first group drop, and t6_late_run then fails with "frame 5 has tag 14, the head
13" and "frame 5 of 6 not late". A change planted in a scratch copy, which lets a
commit join the last group whatever its tag, is not found by t1_late_heads,
t2_late_latency, drops or t6_late_run, because none of them commits a frame of
another tag behind a head group that a group drop then takes. The group tests
below do, and so does the queue manager's unit testbench, since it checks every head report's
group against its queue ("head group of flow 3 (tag 19, shortest 65, 15
frames): frame 36 has tag 35"). It checks that every frame of a reported head
group has the head's tag and at least the group's shortest length, and takes a
group drop off its own queue by the reported count. A directed part
commits frames of one tag (100, 200, 200, 250, 120, 300, 90 and 400 bytes) and
checks each report's tag, count, shortest and head length while the head is sent,
dropped alone or dropped with its group. The frames behind the head form an
ordered group of three, whose shortest follows the head, and an unordered group
of four opened by the fall to 120 bytes, whose 90-byte shortest stays after that
frame is sent. Frames of the tag committed behind the unordered head group then
open an ordered group (50, 60) and, at the fall to 55 bytes, another unordered
one. A random part sends runs of one tag on four flows to a slow shaper
that drops groups. With ordered and unordered groups it made 392 group drops of
548 frames, the largest of 14, and on the release's join 378 of 645, the largest
of 19. On the release's join the directed part fails at its first report of the
ordered group ("flow 24 reports tag 7, 7 frames, shortest 90, length 200,
expected 7, 3, 200, 200").

With ``+CORRUPT_EXPECTATION`` the test expects one run frame more than it sends,
and the admitted count, the late counter and the traced drops are each seen to
fail in every run. The latency check is seen both to pass (behind 6) and to fail.

t6_late_run simulates 2.29 ms. Run alone it took 202 s, on a machine shared with
other jobs.

Merged with the class-first scan drops and the reset-count fixes, the design gave
the same five latencies (99.3, 101.2, 96.2, 97.6 and 77.3 cycles) and the same
two traced drops a run, and the model found no error. With
``+MODEL_BAD_INPUT=group`` the merged design fails with "frame 5 has tag 14, the
head 13", as before. On the merged design t2_late_latency, t1_late_heads,
latency (78.6 cycles at worst), r4_commit_pop, drops, smoke, priority_late_drop,
priority_drop_streak, priority_class, priority_wait, priority_lost_decisions,
priority_hold_reset, resets_in_visible, all_ports, reset_core and the queue
manager's unit testbench pass. The rest of the test list, the rate runs and the
planted faults were not run on it.

Groups of one tag
~~~~~~~~~~~~~~~~~

Four tests build the groups of the specification (Groups) at the top level, on
the cases of the design review's Groups of late frames. They share a monitor
(tb/tests/late_group_monitor.sv) that follows each watched flow on the queue
manager's ports. It builds the flow's groups by the specification's rules from
the frames on the write port (tag and stored length at the last word), the
grants and the traced late drops, and takes a frame back when the queue manager
counts it short of cells. A frame joins the flow's last group when it has the group's tag, the group is not
the head group, and the group is unordered or the frame is not shorter than its
last frame. A frame of the tag that is shorter than the last frame of an ordered
group opens an unordered group, and the monitor does so also when that group is
the head group, since the specification's rule names no exception. Every head
report of the flow must then give the head frame's tag and length and the head
group's count and shortest length. The shortest is the head frame's length for
an ordered group, and for an unordered one the shortest length committed to it,
which stays after that frame has gone. When that shortest is the head frame's
own length, as it always is for an ordered group, a late head makes the whole
group late, so a scan drop must then take the whole head group with the count
of the head report, and otherwise exactly one frame. A head-path drop must take
the whole head group, or one frame only when the shortest is below the head
frame's length. When a frame is counted short of cells the monitor takes it back and
restores the group's last length.

At the end each test checks that every frame admitted to the flow since its
start was counted exactly once: the late counter grew by the late frames that
the test expects, the traced drops summed with trace_late_count carry the same
number, and the admitted frames equal the late, sent and early_cells counts.
The reference model must find no error, and it checks every frame of every group
drop for the head's tag and the late rules.

==================  ======  ==============================================================
Test                Case    Stimulus
==================  ======  ==============================================================
late_group_tags     join    Port 2 flow 7, A = 1, C = 700, credit 100 bytes a period. A
                            head frame and a run of five frames of S, then one frame each
                            of S + 1 to S + 3, all stored before the head frame is
                            granted, so each newer frame finds the run's last group
                            behind the head. The run falls (64, 96, 80, 72 and 64 bytes)
                            in the first pass and rises (64, 72, 80, 96 and 96) in the
                            second.
late_group_refresh  L4      Ports 0 and 1, flow 4, A = 1, C = 600 and 760, credit 100
                            bytes a period. Each of 30 iterations queues a head frame, a
                            run of four frames of S (64, 72, 80 and 96 bytes on port 0,
                            64 on port 1) and a tail group of two frames of S +
                            1. The run goes in one scan drop of its whole group, and
                            frames of S + 2 reach the queue manager around that drop, one frame on port 0 moved by one cycle each
                            iteration, two back to back (10 cycles apart) on port 1 moved
                            by two. Every cell of both ports is used once beforehand, and
                            port 1 is filled to 16 free cells by 376 frames held for 62
                            symbols, so that the spare queue runs short.
late_group_wrap     L5      Port 3 flow 2, A = 0, H = 63, C = 1,671, R = 0 and B_max = 64,
                            so credit comes only from host writes. A first frame takes
                            the credit, then X (s + 63) and Y (s - 1, d = -1) are queued
                            at s and Z (s + 127) at s + 64. X turns late without credit,
                            Y goes after it, and a CREDIT write at s + 67 lets Z go.
late_group_relock   L6      Port 5 flow 3, A = 1, O = 300, C = 500, one 64-byte frame of
                            credit a period. After a 20 us link loss, at the first
                            boundary B after relock, R and Q1 to Q3 of B + 1 and P of B
                            (d = -1) are queued. R is sent, the Q frames turn late, and
                            P's entry stays invalid until B + 1.
==================  ======  ==============================================================

Beyond the counts, late_group_tags checks the frames of each late drop of the
run in order (2 and 3 for the falling pass, 5 for the rising one) and
that the newer frames are sent in order. late_group_refresh checks
that at least 8 iterations a port stored a frame of S + 2 between six cycles
before the group drop command and the next head report, and that on port 1 the
walker took the link port ahead of the refresh (walk_urgent) in at least three of
them. late_group_wrap checks that X and Y are not sent, that Z is sent and that
its grant falls after the boundary of its symbol. late_group_relock checks that
the Q frames go before the entry of P's parity is written at B + 1 and P alone
after it.

Port 0 of late_group_refresh had a falling run (64, 96, 80 and 72 bytes) until
groups were kept in order of length. Under that rule the run would form [64, 96]
and the unordered [80, 72], so the refresh after the first group drop would read
another group of the run rather than the tail group, and case L4 would be left
to port 1. The rising run keeps it one group on both ports.

Since the scan drops a whole head group when the head report gave the head's own
length as the shortest, all four pass with these figures:

==================  ============================================================================
Test                Result
==================  ============================================================================
late_group_tags     Falling pass: a scan drop of 2 (the ordered [64, 96]), then a head-path drop
                    of 3 (the unordered [80, 72, 64]). Rising pass: one scan drop of 5. The
                    three newer frames sent in each pass. 9 frames admitted a pass, late +5,
                    sent +4.
late_group_refresh  Group drop command (the scan's) at +526 to +532 (port 0) and +686 to +692
                    (port 1) cycles after the window opened, next head report 13 to 16 cycles
                    after it. A frame of S + 2 stored inside the refresh in 20 (port 0) and 28
                    (port 1) of 30 iterations, urgent walker reads in the refresh in 10 of the
                    port 1 iterations. 150 and 173 head groups checked, late +150 and +173,
                    sent +90 each, and 7 frames of port 1 short of cells (early_cells).
late_group_wrap     Z stored in symbol s + 64 and queued in its own group, X taken by the scan
                    718 cycles later and Y by a head-path drop of one frame. Z granted 19
                    cycles after the boundary of s + 127. Late +2, sent +2.
late_group_relock   Q1 to Q3 taken by one scan drop of 3 at 432 cycles after B, and P by the
                    scan at 856, after its entry was written. Late +4, sent +1, 3 head groups
                    checked.
==================  ============================================================================

Before the scan took whole groups, late_group_tags removed its passes in 1, 1
and 3 and in 1 and 4 frames, late_group_relock took Q2 and Q3 by a head-path
group drop of 2 at 449 and checked four head groups, and late_group_refresh had
its group drop from the head path 17 cycles after the scan drop of the run's
first frame. With the monitor of that time all four failed on the first scan
drop of more than one frame ("scan drop of 2 frames at cycle 54562, the head
group holds 2 and is ordered").

For the frames of port 1 that late_group_refresh loses for want of cells the
reference model's cell count is ambiguous (cells are free only if sent frames
have returned theirs), and the model then takes the frame as admitted. A wrong
guess would show as a grant of a frame that the model holds behind the dropped
one. The run ended with no model error, so neither the stimulus nor the model
was changed, but the model still decides such a frame by assumption.

Every head report after a group drop gave the group that the monitor expected,
with one or two commits closing the tail group anywhere in the refresh. The
refresh took 13 cycles from the command alone and up to 17 with a commit or an
urgent walker read in it, the same on the release's queue manager with the
shaper's command register. The specification's Latency budget counts 13 cycles
from a command to the next head report, so such a refresh takes up to four
cycles of the margin that the budget leaves.

On the release's join (groups of one tag whatever their lengths) late_group_tags
and late_group_refresh fail, and late_group_wrap and late_group_relock pass,
since their frames are all 64 bytes long:

* late_group_tags: "head group at cycle 53968 has 5 frames, shortest 64,
  expected 2 and 64", then a head-path drop of 4 where the monitor holds [96]
  alone, and "falling lengths: run removed in 2 drops, expected 3". The rising
  pass fails only on the shortest ("has 4 frames, shortest 64, expected 4 and
  72"), because the release's record keeps the sent frame's length.
* late_group_refresh: 60 head reports with a stale shortest of 64 bytes, where
  the ordered group's head gives 72 (the run after its scan drop) or 100 (the
  tail group after its 64-byte frame was sent).

With ``+CORRUPT_EXPECTATION`` each test expects one late frame more, the
monitor one frame more in the first head group it checks and in the first scan
drop, and each of the
tests' own checks asks for one more frame or iteration (late_group_wrap for a
grant 100,000 cycles later). All four then fail on the head group check, the
late counter, the traced drops and the admitted count, late_group_tags on the
frames of its first drop, late_group_relock on the drops before and after P's
entry, late_group_wrap on Z's grant and late_group_refresh on the iterations
stored in the refresh and those with urgent walker reads. On the current design
late_group_tags and late_group_relock were run again this way and failed on
every one of these checks, the monitor's scan drop included ("scan drop of 2
frames at cycle 54562, expected 3" and "scan drop of 3 frames at cycle 57706,
expected 4"), with 10 and 6 errors. The check of late_group_relock for three
head groups is not part of the bad input. It failed on the current design while
it still asked for four ("3 head groups checked, expected at least 4"). The
monitor's rule that a head-path drop of one frame needs a shortest below the
head's length was not seen to fail, because the design took the whole group in
every such head-path drop, and no bad input was planted for it. With the join that ignores the tag planted in a scratch
copy, all four fail on the model's group drop check and on the monitor:

* late_group_tags: "group drop on port 2 flow 7: frame 4 has tag 65, the head
  64", a head group of 8 frames where 5 were expected, a group drop of 7 and the
  three newer frames not sent (late +8, sent +1).
* late_group_relock: P taken by the group drop of Q2 and Q3 ("frame 2 of 3 not
  late: ... entry invalid"), the review's case L6.
* late_group_wrap: Z taken by the group drop of Y ("frame 1 has tag 192, the
  head 64") and not sent, the review's case L5.
* late_group_refresh: the tail group of S + 1 taken with the run ("frame 3 has
  tag 85, the head 84"), 240 model errors.

The plant is not in tests/faults/table.csv, whose rows are drawn by
plant_faults.py from its fixed operators, none of which removes one term of a
condition. The sent counter check was seen to fail only there, and the refresh
test's check that each iteration has a group drop followed by a head report was
not seen to fail.

The four tests simulate 0.7 to 1.9 ms each and took 83 to 209 s each, run two to
four at a time on a shared machine.

Late runs on other flows
~~~~~~~~~~~~~~~~~~~~~~~~

late_group_drop_order puts late runs on several flows of port 5 at numerology 1
(A = 1, O = 0, C = 3,432 and one 64-byte frame of credit a period). Before the
window opens, every run flow gets a primer and three frames of one target. The
primer goes at the opening, and three more frames of the target follow once it
has gone, so each flow holds a head group of three, reported before t0, and a
second group of three. F, the next target's frame on flow 3, is sent as its
window opens. The runs' window closes 87 or 88 cycles after that boundary, so
they can no longer fit from 10 or 11 cycles after it, before any scan sees the
refill written there. F's last byte came 11.5 to 13.3 cycles after the boundary,
so t0 is F's last byte in every case.

The test fails when F's first TXD byte comes more than 187 cycles after its last
LVDS byte. For every run flow it checks that the six run frames were admitted and
each counted once by the late counter and once in the traced drops (summed with
trace_late_count), and that only the primer and F were sent. The scan's round
robin carries over from case to case, so the test notes which flows the scan
reached before flow 3:

==========  ========  ========  ===========  ================  ===========  ==========
Late flows  Ahead of  After     F reported   F's mask-stage    F's first    187 cycles
            flow 3    flow 3    (from t0)    cycle (from t0)   byte
==========  ========  ========  ===========  ================  ===========  ==========
0 to 6      3         3         115.2        178.2             199.5        missed
3 to 6      0         3         86.7         121.7             142.7        met
1, 3, 5, 6  2         1         103.5        119.5             140.5        met
0 to 3      3         0         114.8        130.8             152.3        met
==========  ========  ========  ===========  ================  ===========  ==========

In the first case, the head-path drops of flows 4 to 6 after F's report cancel
every decision until t0 + 178, as the design review found for row G1. The card
reports F 13 cycles earlier than the review's bench (t0 + 128) and grants it
from t0 + 178.2 rather than t0 + 191, and the MAC adds 21.3 cycles where the
bench's t0 + 221 counts the worst case of 30. The head path also left flow 2's
second group to the scan there, which dropped it only in F's own mask-stage
cycle. Every run frame was counted once and the model found no error. The
case fails the limit and is listed in tests/known_misses.txt. The Limits allow
three other flows dropped ahead of F's flow and say nothing of those after it.

A lowered advance
~~~~~~~~~~~~~~~~~

late_group_advance_write uses flow p of each port p at numerology 0 (A = 3, O = 0
and one 64-byte frame of credit a period). In each of two rounds every flow gets
a primer and three frames of target T before the window opens at boundary B - 1.
The primer goes at once and the other three wait for credit. After B - 1 the test
writes TIMING with A = 2, so at B the rollover engine writes the entry of T again,
with a close one period later. C is written in each round so that the group can
no longer fit on the old entry just before B. The scan then drops the head, and
the rest of the group (two frames) is reported at x, 13 cycles after that drop.
Port p's entry is rewritten p cycles after port 0's, so the eight ports place
the rewrite over eight successive cycles around x. The symbol lengths repeat with
the testbench's PPS period of one half subframe, so the test predicts B - 1 and B
exactly from the previous half subframe.

The test fails when a head-path group drop comes after the rewrite of its entry
while every frame of the group fits the rewritten window, and when no port had
its rewrite between x and x + 3. On every port it checks that the four frames
of each round were admitted and counted once as sent or late, and that the
traced drops add up to the late counter. The model judges each head-path drop on
the entries of its cycle less four. The results of the two rounds:

===============  =====  ==============================  ===========================
Rewrite          Ports  Head path                       Model
===============  =====  ==============================  ===========================
x - 1            1      group kept, one frame sent in   no error
                        the new window
x                1      group dropped in x + 4          drop not late (2 errors)
x + 1 to x + 3   5      group dropped in x + 4          no error
x + 4 to x + 9   9      group dropped in x + 4, before  no error
                        or with the rewrite
===============  =====  ==============================  ===========================

So six groups of two frames that fit their rewritten window were dropped whole,
as the design review's row G2 predicts, and the test is listed in
tests/known_misses.txt.

The rollover engine now skips a target that is not newer than the flow's newest
(Specification, Window entries and the rollover engine), so the rewrite at B is
no longer made. The test then fails on every port and round at its first check,
which looks for that rewrite, and stays listed. The model reports no error, and
the final count finds the eight frames of every flow counted once.

late_group_advance_kept checks the rule itself on the same flows (A = 3, O = 0,
C = 6,750 and 6,000 bytes of credit). Four 64-byte frames of target T are sent
before their window opens at boundary B, TIMING is written with A = 2 after B,
and one frame of T + 1 follows. The test fails when the entry of T is written
again within 40 cycles of B + 1, when T + 1 is not written within 40 cycles of
B + 2, or when any of the five frames is not sent or is counted late. Every port
p wrote T 2 + p cycles after B, left it alone at B + 1 and wrote T + 1 2 + p
cycles after B + 2, and all 40 frames were sent with no model error. Built with
the rollover engine and model from before the change, the same test failed on
every port, with T written again 2 + p cycles after B + 1. With
``+CORRUPT_EXPECTATION`` it expects that rewrite, and on the current design it
fails on every port.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

With ``+CORRUPT_EXPECTATION``, late_group_drop_order checks F against 67 cycles
instead of 187 and expects one run frame more on every flow. Each of the four
cases then fails its latency check, and every flow fails its admitted count,
late counter and traced drops. late_group_advance_write expects one frame more on
every port, which fails the admitted count, the sent and late total and the
traced-drop sum on all sixteen ports and rounds. It also takes each rewrite as
eight cycles earlier, so the group check fails on the nine ports whose drop came
before or with the rewrite as well as on the six above.

late_group_drop_order simulates 1.63 ms and late_group_advance_write 2.36 ms.
Run two at a time on the shared machine, they took 163 to 185 s and 222 to 249 s.

Not covered
~~~~~~~~~~~

* Runs of seven and eight frames, where the first miss was expected before the
  groups.
* Runs committed out of target order are run only as a whole buffer of
  alternating targets (late_group_out_of_order, see Groups of late frames).
* The wire run with F on an idle port and all 383 frames ahead, which cannot be
  built (see Stimulus).
* In late_group_refresh the walker took the link port ahead of the refresh only
  while port 1 had 16 free cells. Since the scan drops the run whole, 7 frames
  of port 1 are counted under early_cells in the run, so the monitor's handling
  of such a frame now runs, with no model error.
* The group tests keep to one flow per port and frames committed in target
  order, apart from Y, P and the frames of the join test.
* In the wire run the model cannot tell whether the last 48 run frames find
  their cells, because it does not know when the chain's last frame leaves the
  buffer. It notes 23 such commits as ambiguous, and the early_cells counter and
  the admitted count show that none was dropped.

Groups of late frames
---------------------

Six tests run the cases of the design review's tables of late groups (rows L1
to L3, J1 and J3) on the groups of one tag. Each puts runs of late frames ahead of an
on-time 64-byte frame F on port 3 at numerology 0, with A = 1 and O = 0, and
measures F from t0 to its first destination byte on TXD. As in the
specification's Latency section, t0 is the later of F's last byte on the LVDS
frame lane and the first cycle in which the run no longer fits (close - G - W(L)
+ 1). Unless F is queued with the run, the test sends it so that its last byte
comes one to three cycles before that cycle.

Stimulus
~~~~~~~~

late_group_shortest (L1, J3). Flow 4 has C = 6,942, a credit rate of 32 bytes
and a burst limit of 256. In the period before the opening it gets leading frames
and eight 256-byte frames of one target, and the leading frames are granted at
the opening. The credit left (at most 128 bytes, 160 after the next refill) never
covers a 256-byte frame, and the eight stop fitting about 31 cycles after the
next boundary, when F, for the next target, arrives. In the ordered run the
leading frames are two of 64 bytes. The first is the head group alone, and the
second heads the ordered group [64, 256 x 8], so after its grant the head report
gives eight frames and 256 bytes. In the unordered run the leading frames are 64,
65 and 64 bytes. The fall to 64 opens an unordered group with the eight, whose
record keeps 64 bytes after that frame has gone, so the eight stop fitting 144
cycles before their group does. This is the Limits item on a stale shortest
length in an unordered group.

late_group_own_target (the Limits item, frames of F's own target). The same
flow gets one 64-byte frame, eight 256-byte frames and F, all of one target. In
the first case F is sent with them before the opening and joins their group. In
the second it arrives as the run stops fitting, when that group is already the
head group, so F opens a group of its own.

late_group_four_flows and late_group_six_flows (L2). Flows 0 to 3, or 0 to 5,
have C = 6,850, a credit rate of 64 bytes and a burst limit of 128. Each gets
seven 128-byte frames of one target before the opening. The first is granted at
the opening and the rest wait for credit, while F of the last flow has its 64
bytes after the next refill. Three frames of the last flow are held back until
its first frame has been granted, so they open a second group, and that flow
needs a scan drop and two group drops. All runs stop fitting in the same cycle,
about 36 cycles after the next boundary. The round robin starts at flow 0, so
F's flow comes last.

late_group_falling_lengths (J1, J2). Flow 31 has C = 6,804 as in t6_late_run,
with a credit rate and burst limit of 65 bytes. Before the opening it gets a
64-byte primer and 306 frames of one target whose lengths alternate between 65
and 64 bytes, which with the primer take 767 of the 768 cells. The primer is
granted at the opening and leaves one byte of credit, so the run waits until it
no longer fits, about 36 and 37 cycles after the next boundary. F, 64 bytes for
the next target, is sent at that boundary into the primer's cells. A run that
starts with 65 bytes forms [65] and an unordered group of 305, and one that
starts with 64 bytes forms [64, 65] and an unordered group of 304. In a third
run the primer is followed by 150 frames of 64 bytes, and 186 alternating frames
from 65 bytes come 200 cycles after the opening, once the 64-byte frames are the
head group. They form [65] and an unordered group of 185, so the run is three
groups, the case that the Latency section budgets at t0 + 123.

late_group_window_write (L3). Flow 31 is set up as in t6_late_run (R = B_max =
64 bytes, C = 6,804). For three periods it gets one 64-byte frame a period, sent
two symbols ahead of its target, so it always holds a frame whose window opens
a period later. In the first of these periods the host writes WINDOW (C from
6,804 to 6,800) while QUEUE reads one frame. Two periods later the frame then
queued is followed by 48 frames of its own target. It is granted at the
opening, they wait for credit, and F for the next target is sent at the
following boundary, so the flow is never empty from the write to F. A second
round does the same after a TIMING write (H from 4 to 5).

Checks
~~~~~~

In every case the test counts the frames that its flows admitted (the parser's
decision trace). The late and sent counters must grow by that number together,
the traced late drops of the flows, each counted with its trace_late_count, must
add up to the late counter's growth, and QUEUE must read zero at the end. The
frames granted at the opening must be sent. F must be sent, and the test fails
when its latency from t0 is above 187 cycles. late_group_window_write also fails
when a run goes in more than three traced drops, the scan drop and two group
drops of the specification's Latency table. late_group_falling_lengths fails
unless each run goes in exactly one scan drop, which takes the ordered head
group whole, and one head-path drop for each group behind it (two drops in
all from 65 and from 64 bytes, three behind the level frames).
late_group_shortest fails when the ordered run goes in anything but one scan
drop of eight frames, and when the unordered run goes in anything but eight
drops of one frame.
late_group_shortest, late_group_own_target and late_group_falling_lengths also
watch their flow with the group monitor (see Groups of one tag). The reference
model checks every grant and every drop, each group drop frame by frame, and
each test ends with no model error.

Results
~~~~~~~

The drops ahead of F are given from t0, by the scan (s) or the head path (h),
with the frames each one removed:

=========================  ==================================  ==============  =================
Test and case              Drops ahead of F                    F from t0       Limits
=========================  ==================================  ==============  =================
shortest, ordered          8 at +5 s                           73.0            87
shortest, unordered        8 single, +7 s to +129 h            179.3           up to 195
own_target, F queued       8 at +5 s                           57.3            87
own_target, F at t0        8 at +7 s                           75.0            87
falling_lengths, from 65   1 at +7 s, 305 at +26 h             75.3            87
falling_lengths, from 64   2 at +9 s, 304 at +28 h             77.3            105
falling_lengths, level     150 at +3 s, 1 and 185 from +22 h   87.5            123
four_flows                 3 runs of 6, then 1 s, 2 h, 3 h     140.3           153 to 177
six_flows                  5 runs of 6, then 1 s, 2 h, 3 h     172.5           185 to 225
window_write, WINDOW       1 at +6 s, 47 at +25 h              73.5            87 (no hold-off)
window_write, TIMING       1 at +3 s, 47 at +20 h              70.5            87 (no hold-off)
=========================  ==================================  ==============  =================

From F's last byte the latency is 0.8 to 2.3 cycles longer, except in
late_group_window_write, where F came 21.6 and 22.7 cycles before t0 (95.1 and
93.2 cycles from its last byte). The Limits column for L2 is the Latency table's
105 cycles plus 16 to 24 for each other flow. The counts held in every case and
the model found no error.

The rows for late_group_shortest, late_group_own_target and
late_group_falling_lengths are from the design in which the scan drops a whole
head group when its head report gave the head's own length as the shortest, and
the others from the release. In the ordered run of late_group_shortest the scan
dropped all eight 256-byte frames in one group drop, and F left at t0 + 73.0. The
Latency table's 87 cycles count a scan drop of the head frame and a head-path
group drop, so the figure now has one command in hand. In the unordered run the
head report gives 64 bytes as the shortest, below the head's 256, so the scan
dropped the first frame alone and the eight went one at a time, 17 to 20 cycles
apart, as the Limits item on a stale shortest length in an unordered group says.
The last left at t0 + 129 and F's first byte followed 50.3 cycles later, so the
limit held with 7.7 cycles to spare.

With F queued among the frames of its own target, the eight 256-byte frames form
an ordered group and F, being shorter, opens an unordered group of its own. The
scan dropped the eight whole and F was sent at t0 + 57.3 (t0 + 73.0 when the
head path took seven of them). On the release's join F was dropped as late at
t0 + 149 after eight single drops.

Behind 306 alternating frames, late_group_falling_lengths took two drops from
either length, a scan drop of the ordered head group ([65], or [64, 65]) and a
head-path drop of the unordered group behind it. Behind the level frames the
scan dropped all 150 of them, and the head path took [65] and the unordered
group of 185 at +22 and +39. F left at t0 + 75.3, 77.3 and 87.5, inside the
Latency section's 87, 105 and 123, and 16 cycles sooner than with a scan drop of
one frame wherever the head group held more than one. Every frame was admitted,
the late counter grew by 306, 306 and 336, and the traced drops carried the same
frames. On the release's join, whose record keeps the shortest of one group, the
first two runs took two and three drops (F at t0 + 75.3 and 77.3), and only the
monitor failed ("head group at cycle 81585 has 306 frames, shortest 64, expected
1 and 65").

Behind other flows each late flow cost 16 cycles. The scan drops came exactly 16
apart (t0 + 9, 25, 41, 57, 73 and 89 with six flows), and each flow's group drop
fell two cycles after the next scan drop, outside every cancel window, so no
decision was lost. F's own flow then took group drops at t0 + 106 and 122. The
limit held with five other flows, where the Limits item promises it only up to
three, because these runs never reached the 24-cycle spacing.

After the WINDOW and TIMING writes each run of 48 went in one scan drop and one
group drop, the same as without a write, so the groups of one tag have no
hold-off.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

With ``+CORRUPT_EXPECTATION`` every test expects one admitted frame more, one
frame left in QUEUE at the end and a limit of 60 cycles instead of 187, and
late_group_window_write expects two frames in QUEUE at the write and at most one
traced drop a run. Each of these checks failed in every case of the five tests
(for example "6 flows: 36 frames in the traced late drops, expected 37" and
"WINDOW write: the run of 48 went in 2 traced drops, expected at most 1"). The
check that F is sent failed on the design itself. The check that the first
frames are sent is the harness's expect_sent and was not made to fail here.

late_group_shortest and late_group_falling_lengths were run the same way on the
current design. late_group_shortest then also asks for a scan drop of nine
frames in the ordered run and nine drops in the unordered one, and
late_group_falling_lengths for one head-path drop more in each run. Every check
failed in each run of both tests, for example "ordered run: drops 8s, expected
one scan drop of 9", "unordered run: drops 1s 1h 1h 1h 1h 1h 1h 1h, expected 8
of one frame each" and "run behind level frames: run removed in 1 scan and 2
head-path drops, expected 1 and 3". The monitor failed on its first head group
("has 1 frames, shortest 64, expected 2 and 64") and on its first scan drop,
where it asks for one frame more ("scan drop of 8 frames at cycle 88250,
expected 9").

On the release's join, where a commit of the tag joins the last group whatever
its length and the record keeps the shortest, the tests that use differing
lengths fail and the others pass:

==========================  ============================  ===========================
Test                        Release's join                Current design
==========================  ============================  ===========================
late_group_tags             fails (drops 1, 4)            passes (drops 2, 3 and 5)
late_group_refresh          fails (60 stale shortests)    passes
late_group_shortest         fails (8 single drops)        passes (F at t0 + 73.0)
late_group_own_target       fails (F dropped late)        passes (F at t0 + 57.3)
late_group_falling_lengths  fails (monitor only)          passes (F by t0 + 87.5)
late_group_wrap             passes                        passes
late_group_relock           passes                        passes
==========================  ============================  ===========================

In late_group_shortest on the release's join the ordered run went in eight
single drops, the head-path drops of one frame from what the monitor holds as an
ordered group each failed ("head-path drop of 1 frames at cycle 88267, the head
group holds 7 and is ordered"), and F left at t0 + 177.3.

With the monitor's join planted in a scratch copy to ignore the length, as in
the release, late_group_tags, late_group_shortest and late_group_falling_lengths
fail on the merged queue manager at the first group that a fall opens (for
example "head group at cycle 81585 has 1 frames, shortest 65, expected 306 and
65" and "head-path drop of 1 frames at cycle 54579, the head group holds 4 and
is ordered"), with 4, 15 and 6 errors.

The seven tests took 87 to 228 s each, run three at a time on a shared machine.
late_group_falling_lengths simulates its three runs in about 1.6 ms.

Every flow, stale lengths and alternating targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more tests take the worst cases of the Limits item on queued runs of late
frames to the pins. They are written for two changes to the late path. A
head-path drop takes only a decision of the scan in flight that names its own
flow, so late runs of other flows cost F only the scan drops made before its
flow in the drop order, about 16 cycles each. A committed frame joins a group
only when it is at least as long as the group's last frame, so the head frame is
always the shortest of its group and the head report's shortest length is the
head frame's. They share late_group_chain.sv, which records the head reports of
one port, reads a span of flow counters in one SPI burst, and takes the drops
from the testbench's drop log. t0 is defined as in the tests above.

late_group_all_flows puts a late run on every flow of port 6 at numerology 0
(A = 1, O = 0, C = 6,777, R = B_max = 64 bytes). The odd flows 1 to 29 are class
1. Every flow gets a primer and three 64-byte frames of one target before the
opening, and three more once all 32 primers have gone (the last was granted at
opening + 1,969), so each flow holds a head group of three and a second group of
three. The scan drops class 1 first and each class in round-robin order from
flow 0, so F's flow 31, of class 0, comes last. F is sent as its window opens,
and the runs stop fitting 11 cycles after that boundary, before any scan sees
the refill there. The test also fails when any other flow is first reached by
the scan after flow 31.

late_group_stale_shortest runs the Limits' example eight times on flow 5 of port
4 at numerology 1 (C of about 3,597, R = 32 and B_max = 256 bytes). Two 64-byte
frames and eight 256-byte frames of one target go in before the opening. The
first 64-byte frame is the head group alone, so the other nine form one group,
and both 64-byte frames are granted at the opening. In the last four rounds
three more 256-byte frames follow once that group is the head group, and open a
second group. Each round writes C a few cycles longer so that t0 falls at a
different place on the decision grid. The test also checks every head report of
the flow, which must give the head frame's length as the group's shortest.

late_group_out_of_order fills port 1's buffer from flow 9 at numerology 0 (C =
6,777, R = B_max = 64 bytes, share 65,535). A primer and 383 frames of 64 bytes
go in before the opening, the primer and the even frames for the target whose
window opens there and the odd frames for the target before it. Every change of
tag opens a group, so each run frame is a group of its own. The primer goes at
the opening, F takes its two cells at the next boundary, and the run stops
fitting 11 cycles after that boundary.

In each test every run flow must have admitted its frames, its late counter and
the frames of its drops in the drop log must both grow by exactly the run, and
its sent counter by the frames granted and F. F must leave within 187 cycles of
t0. The model found no error in any run. On the design as it stands:

===========================  =====================================  ==================  ==============
Test and case                Drops ahead of F                       F from t0           Limits
===========================  =====================================  ==================  ==============
all_flows                    flow 31 first reached at +764, after   847.2               601 to 1,097
                             32 scan and 61 head-path drops
stale_shortest, alone        8 single, the first at +4 to +9 s,     167.3 to 172.3      up to 195
                             the last at +117 to +125 h
stale_shortest, second       8 single, then the group of 3 at       183.0 to 188.3      up to 195
group                        +133 to +140 h
out_of_order                 383 single, one by the scan, 16.0      6,164.1             about 6,900
                             cycles apart, the last at +6,114.9
===========================  =====================================  ==================  ==============

The Limits column is the Latency table's 105 cycles plus 16 to 32 for each other
late flow, or 18 cycles for each frame taken alone. In late_group_all_flows the
scan reached the class-1 flows from t0 + 4 to t0 + 316 and the class-0 flows
from t0 + 380, 16 to 64 cycles apart, so each other flow cost about 24 cycles.
F was reported at t0 + 810 and granted from t0 + 826. With one scan drop of 16
cycles for each flow ahead, F would leave near t0 + 600 by our count, still far
above 187, so we expect this test to stay a known miss after the change to the
head path.

In late_group_stale_shortest the first scan decision came 2 to 7 cycles after
t0, and F's figure grew with it, the worst being the second group behind and the
decision 7 cycles after t0 (188.3). The group of eight kept the shortest length
64 of the frame already sent, so every round also failed the check of the head
report (the first was "head group alone, round 1: head report at t0 -3282.0
gives a group of 8 with shortest 64, head frame 256 bytes"). Once the head
frame is the shortest of its group, the eight should go in one group drop at
t0, and F should follow within the Latency table's 105 cycles.

In late_group_out_of_order the run took 383 commands, as the Limits item says,
and F still left about 600 cycles before its own window closed at t0 + 6,765.
Neither change to the late path shortens this chain.

All three are listed in tests/known_misses.txt. Their last checks of F come at
1.4, 1.7 and 1.1 ms of simulated time, and the runs took 213 s, 193 s and 124 s
on a shared machine (late_group_stale_shortest alone, the others three at a
time).

With ``+CORRUPT_EXPECTATION`` each test checks F against 60 cycles, expects one
frame more admitted, one more late, one more in the drop log and one more sent
on its last flow, and late_group_all_flows expects one other flow after flow 31.
late_group_stale_shortest adds one byte to the first head report's expected
shortest length. Each of these checks failed, for example "32 flows: 0 other
flows first reached by the scan after flow 31 or never, expected 1", "alternating
targets: flow 9 lost 383 frames in traced late drops, expected 384" and "head
group alone, round 1: head report at t0 -5802.0 gives a group of 1 with
shortest 64, head frame 64 bytes".

Not covered
~~~~~~~~~~~

* A head-path drop that cancels a decision during the chain of L2 with up to six
  flows. These runs never produced one. late_group_all_flows has such drops,
  but with 32 flows.
* In L3, a write to another flow of the port, and a run of more than 48 frames.
* F arriving later than t0. Each case has one phase of F against the run, and
  only late_group_stale_shortest moves t0 on the decision grid.
* Runs of alternating targets shorter than the whole buffer, and late runs of
  other flows mixed with a stale shortest length.
* A frame shorter than the last frame of an ordered head group. The Groups
  section lets it open an unordered group, and the monitor expects that, but no
  test commits one, so that reading has not been compared with the queue
  manager.
* t6_late_run has no run whose lengths fall.

Receive path and uplink
-----------------------

Each PHY model sends its queue of receive frames on RXC, RX_CTL and RXD, with
the data changed 2 ns ahead of each RXC edge, as a PHY with its own clock delay
does. A queued frame gives its bytes from the destination address to the FCS and
the faults to apply: the preamble length, no SFD, RX_ER on one line byte, RXC
stopped after a given byte, and RX_ER with RX_DV low (false carrier). The PHY
reports what it put on the pins, byte by byte with its time, to the receive model
(tb/model/uplink_model_pkg.sv). The uplink monitor samples both edges of the
forwarded clock, finds the word boundary from the first whole training block, and
then decodes every word as part of a block or a frame. It fails a test on any
break of the link format it can see:

* a word that starts neither a frame nor a block, a bad block, or a frame whose
  last word is not frame bytes followed by gap bytes (flag low, 0x00);
* a frame longer than 1,518 bytes;
* a frame that starts more than 512 words after the start of the last block;
* a frame inside the first TRAINING_CYCLES up_clk cycles after the up_clk reset
  ends (the harness watches u_clock_reset.up_rst, and the testbench sets
  TRAINING_CYCLES to 1,500).

A frame that stops when the up_clk reset begins is reported as cut.

At the end of every test the harness waits until the PHYs have sent everything
and the uplink has carried no frame for 30 us. The model then decides every
receive frame, and the harness reads the 64 receive counters (0x0040 to 0x007F)
in one SPI burst and compares each with the model's count. A test with no receive
traffic expects them all at zero. The model works in this order:

1. The MAC rules of the specification give each frame its kind (error, runt,
   giant, bad FCS or good) from the bytes on the pins.
2. A frame being received when its port's rx_clk reset begins is a reset drop,
   whatever its kind, because the MAC never reaches its end. A frame sent
   entirely while its port's rx_clk domain is held is seen by no MAC and counted
   nowhere. A frame cut by its stopped RXC is a reset drop, and each stop of more
   than 1 us is one clock loss.
3. A frame being received when the up_clk reset begins, or started while it is
   held, keeps its kind when it is an error, runt, giant or bad FCS, and is a
   reset drop when it is good, also when it had overflowed first. A good frame
   within the timing bounds of either up_clk reset edge may go either way. It is
   forwarded when the uplink carried it and a reset drop otherwise, and the
   counters must agree exactly, so the frame moved exactly one of the two.
4. Each uplink frame is matched by its bytes to the earliest unmatched good frame
   of one port, so frames leave each port in order. An uplink frame that matches
   none, or repeats one, is an error.
5. The receive FIFO of each port is rebuilt from the receive pin times and the
   uplink word times, and each good frame either fits or overflows.
6. Every frame predicted to be forwarded must have been matched whole, and no
   other frame may be. The frame in progress on the uplink when the up_clk
   reset begins must be cut, and only that one.
7. At each decision of the merge after training, the uplink must hold the frame
   of the first port after the last one served whose frame was surely whole,
   or a block when none was. Decisions within the timing bounds below are left
   open and counted.

The model's timing bounds cover what the pins do not show. A prediction that
depends on where inside a bound an event fell is an error that asks for more
margin in the stimulus, never a pass, except for the FIFO decisions of a test
that allows either outcome (below).

===================================================  ======================
Bound                                                Range
===================================================  ======================
Uplink word read as the MAC sees it, against the     -100 to +300 ns
last byte of the word written on the receive pins
Words the read side holds ahead of the merge         0 to 8
FIFO size at which a word finds it full              1,023 or 1,024 words
Last frame byte on the pins to frame whole at the    20 to 400 ns
merge
Merge decision to the first word on the pins         0 to 150 ns
Reset register write to the rx_clk reset, at either  -50 to +150 ns
edge; up_rst to the receive side's view of it
Receive clock stop counted as a loss                 over 1 us, none under
                                                     0.5 us
Frame start after a released reset                   200 ns of margin
===================================================  ======================

The eight-word read-ahead comes from the read side showing the first word of a
waiting frame at once. The specification does not give its depth.

A test can hand the model the first rx_clk cycle after an rx_clk reset as it
finds it in the design (``receive_model.rx_release_seen(port, time)``). The edge
must fall inside the release window of the register write. The model then
applies the rule of the specification without margin: a frame whose first RX_DV
is sampled on the pins at one of the last four edges of the reset or later is
received, and one sampled at an earlier edge of the reset is ignored whole.
first_access_rx and rx_second_reset do this.

A test can also have the FIFO decided from the design's own view of the read
pointer (``receive_model.trace_reads``). The harness then records, for every word
that a MAC offers to its FIFO, the read pointer as the write side saw it
(u_fifo.read_ptr_wr, sampled at the falling edge of RXC before the word is
written). The model keeps its own write pointer, the words of the frames that it
has kept, and compares each word against the traced pointer. Every traced
pointer must lie within the read delay and read-ahead bounds of the reads on the
uplink, so the trace is checked as well. Because the specification leaves the
FIFO at 1,023 or 1,024 words, each port is decided at both sizes, and the design
must follow one of them for the whole test. Only rates_uplink_short does this,
and its outcomes follow 1,024 words on every port.

A test can instead accept either outcome for a FIFO decision that falls inside
the read delay bounds (``receive_model.fifo_either_allowed``). Such a frame is
forwarded when the uplink carried it whole and an overflow otherwise, and the
FIFO goes on from there as the uplink shows it, so every later decision is still
predicted exactly. The decisions taken this way are counted in the model's
summary line. Because the outcome then comes from the design, the harness also
closes each port's totals from the pins, the uplink and the counters read,
without the model's outcomes:

* the seven counters of kinds 0 to 6 must add up to the frames that reached the
  port's MAC (every frame but those sent while its rx_clk domain was held);
* the forwarded counter must equal the frames of the port carried whole on the
  uplink;
* no port may still show a whole frame to the merge (rx_frame_ready), since the
  totals leave no room for frames waiting in a FIFO at the end.

Only r6_eight_ports allows either outcome.

``+UPLINK_BAD_INPUT=byte`` flips a byte of the first good frame before the
uplink frames are matched, and ``+UPLINK_BAD_INPUT=count`` adds one to the
predicted forwarded count of port 0. Either must make every receive test fail.
``+UPLINK_BAD_INPUT=either`` gives each good frame at an up_clk reset edge, and
each FIFO decision taken from the uplink, the outcome the uplink did not show.
``+UPLINK_BAD_INPUT=trace`` shows the model every traced read 32 words late.
``+UPLINK_MODEL_VERBOSE`` prints each FIFO decision with the room left at read
delays from -100 to +400 ns.

Receive tests
~~~~~~~~~~~~~

=================  ================================================================
Test               Stimulus and checks
=================  ================================================================
rx_uplink_basic    twelve good frames of 64 to 1,518 bytes on each port, with short
                   preambles on some, the ports from -80 to +81 ppm at 30% of line
                   rate; all forwarded
rx_errors          bad FCS, runts, giants, RX_ER in the preamble, in mid-frame and
                   on the last byte, no SFD, a broken preamble, precedence between
                   the kinds, and false carrier; each counted as its kind, none
                   forwarded, the good frames between them forwarded
rx_clock_stop      port 3's RXC stopped for 10 us, 700 bytes into a maximum frame,
                   while the other ports send; STATUS shows the clock absent and
                   present again, one clock loss and one reset drop, and the port's
                   later frames forwarded
r6_three_ports     ten aligned maximum frames back to back on ports 0, 3 and 6;
                   none lost, uplink load 62%
r6_eight_ports     three aligned maximum frames on every port, none lost, then
                   fourteen back to back at the full line rate; each outcome
                   predicted or, within the read delay bounds, taken from the
                   uplink, and each port's totals closed
rx_uplink_resets   an rx_clk reset of port 2 while its next frame arrives and a
                   whole frame waits, with a frame sent while it is held; an
                   up_clk reset while the merge sends and every port receives, and
                   short frames started during it; what is forwarded, cut, refused
                   and counted, and the order after training
drift_rx           fifty frames of 64 to 1,000 bytes on each port with the PHYs at
                   +60 to -59 ppm, together with the ingress traffic of drift
rx_preambles       eight or nine frames of 64 to 1,518 bytes on each port at 30% of
                   line rate, three of them on every port with a preamble of 0, 1,
                   8, 9, 15 or 23 bytes, and a 64 and a 1,518-byte frame with none;
                   all forwarded
rx_up_reset_kinds  six ports at 96% of line rate with maximum frames, so that their
                   FIFOs overflow, and an up_clk reset 11 us into their sixth frame.
                   Being received then: three good frames (two of which had found
                   the FIFO full), a bad FCS frame that had found it full, RX_ER and
                   a giant. Started while it is held: a runt, RX_ER, no SFD, bad FCS,
                   a giant and good frames. Frames aimed at the predicted reset edges
                   on ports 6 and 7: a runt spanning the start, a good frame ending
                   50 ns after it and one starting 100 ns after the release, within
                   the uncertainty, and frames well clear of both edges
rx_second_reset    ports 2 and 5 held in rx_clk reset and released by one write;
                   port 5's frame rises on the pins in the first cycle and port 2's
                   four edges earlier, so that it reaches the MAC in the first cycle.
                   A second reset cuts both, port 2 sends a frame while it is held,
                   and both send a frame after it. Each cut frame is one reset drop
                   and never on the uplink, the held frame is counted nowhere, and
                   the later frames are forwarded
=================  ================================================================

Apart from the frames that rx_up_reset_kinds aims at the up_clk reset edges, the
receive tests keep their frames 200 ns from every reset edge. A frame whose RX_DV
rises on the pins in the first rx_clk cycle after a reset is covered by
first_access_rx (Reset tests) and rx_second_reset. Its rise reaches the MAC four
edges later, in the fifth cycle after the release. A frame whose rise reaches the
MAC itself in the first cycle is covered by rx_second_reset and by the receive
port's unit testbench (below), and one whose rise reaches it at the last edge of
the reset by the unit testbench.

rx_up_reset_kinds and rx_second_reset aim at reset edges that they predict from
the last SCK rise of the register write: rx_request and up_request fall or rise
at the fifth core edge after the first core edge that follows it, u_rx_release
takes two RXC edges more and up_rst is released at the second up_clk edge. Both
tests read the landing back from the design and fail when it is off.

Preambles of any length, every kind of frame around an up_clk reset, a second
rx_clk reset after a first-cycle frame and overflows at the full line rate of all
eight ports (rates_uplink_short, Rate runs) are now covered, and so is the rule
for a frame whose first RX_DV is sampled in the last cycles of an rx_clk reset.
rx_second_reset with +AIM_SHIFT=-1 puts port 2's frame five edges before the
first cycle, and the model and the design both ignore it, while port 5's frame at
the last edge is received. first_access_rx with +AIM_SHIFT=-1 puts its frame at
the last edge too, and the model and the design both forward it. Both runs fail
on their landing check, as they must.

In ``make sim`` with four jobs at commit 8c52328, on a machine at a load of
about 27, rx_preambles took 52 s for 496 us of simulated time, rx_second_reset
57 s for 536 us and rx_up_reset_kinds 40 s for 455 us. About 200 us of each is
the SPI reads of the counters at the end. All 50 tests of the list passed, in
25.7 minutes, with 96.6% of the RTL lines covered.

Each check of the three new receive tests was run once on a bad input:

==================================  ===================================================
Run                                 Result
==================================  ===================================================
rx_preambles                        uplink frame 376 matches no frame received, and
+UPLINK_BAD_INPUT=byte              frame 0 of port 0 never reached the uplink: FAIL
rx_preambles                        counter 0x0040 reads 9 against the model's 10, and
+UPLINK_BAD_INPUT=count             the model counts 10 against the test's 9: FAIL
rx_up_reset_kinds +AIM_SHIFT=-4     the reset 4 us earlier, before any frame found its
                                    FIFO full, and every aimed frame 4 us off its
                                    edge: no overflowed frame refused, four outcomes
                                    and the runt's span wrong: FAIL
rx_up_reset_kinds                   the two frames at the edges take the other
+UPLINK_BAD_INPUT=either            outcome, and four counters of ports 6 and 7
                                    differ from the model: FAIL
rx_second_reset +AIM_SHIFT=1        both landings one edge late: FAIL
rx_second_reset +AIM_SHIFT=-1       both landings one edge early, and port 2's frame,
                                    now five edges before the first cycle, is
                                    ignored by the model and the design alike, so it
                                    is not the expected reset drop: FAIL
rx_second_reset                     port 2's reset drops read 1 against 2: FAIL
+CORRUPT_EXPECTATION
==================================  ===================================================

Not covered: a frame that starts or ends within the timing bounds of an rx_clk
reset edge without a first cycle given, and a good frame within those of an
up_clk reset edge, whose outcome the model takes from the uplink rather than
predicting it. An up_clk reset that begins inside a frame's last cycles, an RXC
stop inside a frame that an up_clk reset refused, and a second rx_clk reset
fewer than three cycles after a first-cycle frame started (below the SPI's reach)
are not run. Outside rates_uplink_short the FIFO is decided from the read delay
bounds, at 1,023 or 1,024 words, and in r6_eight_ports a decision inside those
bounds is taken from the uplink.

Eight ports at the full line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r6_eight_ports used to run its sustained part with 66-byte gaps (96% of the line
rate). A port then sends eight frames in the time of five rounds of the merge, so
its frames keep their place in the round, and the smallest margin of a decision
was 20 words. With the 12-byte gaps of the full line rate the place
drifts from frame to frame (Uplink sizing in the specification), and some frames
arrive just as their FIFO frees enough room. The test now runs at the full rate,
takes those decisions from the uplink and closes each port's totals, as
described above. The burst frames before it must still be decided exactly.

With the PHYs at their nominal rate the sustained frames came out as follows.
F and o are predicted (forwarded, overflow), while f and x were taken from the
uplink:

====  ===================
Port  Sustained frames
====  ===================
0     FFFoFoFFoFxFFo
1     FFFFFoFFoFoFFo
2     FFFFFoFoFFoFoF
3     FFFFxFFoFfoFoF
4     FFFFoFFoFoFFoF
5     FFFFoFoFFoFoFF
6     FFFfoFoFFoFoFF
7     FFFoFFoFoFFoFo
====  ===================

Across read delays of -100 to +400 ns, the two frames that the design dropped
inside the bounds (frame 13 of port 0 and frame 7 of port 3) lacked 1 to 17 words
of room, which the eight words of read-ahead cover. The two that it forwarded
(frame 12 of port 3 and frame 6 of port 6) went from 2 to 4 words short at the
early end to 12 or 13 words to spare at the late end. Every port's seven counters
added up to its 17 frames, and its forwarded counter to the 12 or 13 frames that
the uplink carried from it.

=========================================  ==================  ==================
Figure                                     66-byte gaps        12-byte gaps
=========================================  ==================  ==================
Sustained frames dropped as overflows      32 of 112           34 of 112
Decisions taken from the uplink            none allowed        4 (2 forwarded)
Smallest margin of a predicted decision    20 words            8 words
Simulated time                             682 us              677 us
CPU time of one run                        51.5 s              53.0 s
=========================================  ==================  ==================

The test was run on bad inputs and on changes planted in a scratch copy of the
RTL, none of them committed:

===============================================  ===============================================
Run                                              Result
===============================================  ===============================================
+UPLINK_BAD_INPUT=either                         the four decisions take the other outcome, and
                                                 the forwarded and overflow counters of ports 0
                                                 and 6 differ from the model by one: FAIL
+UPLINK_BAD_INPUT=count                          counter 0x0040 reads 12 against the model's
                                                 13: FAIL
The FIFO counts a kept frame as an overflow      frame 12 of port 3 and frame 6 of port 6 are
when one of its words found 16 or fewer words    forwarded and counted as overflows. Counters
free                                             0x006B and 0x006E read 5 against 4, and "port
                                                 3: 17 frames received, the counters add up to
                                                 18": FAIL
The same with 4 words or fewer                   no kept frame came that close, so the change
                                                 never acted: PASS
The overflow counter misses its fourth event     every overflow counter is one short, and "port
on every port                                    1: 17 frames received, the counters add up to
                                                 16": FAIL
The FIFO full at 1,016 or 1,008 words            the two frames forwarded inside the bounds
                                                 become overflows, and the frame after each is
                                                 then forwarded as predicted: PASS
The FIFO full at 992 words                       frame 11 of port 6, predicted forwarded, never
                                                 reached the uplink, and frames 12 and 15 were
                                                 forwarded against a sure overflow: FAIL
The FIFO full at 960 words                       19 frames on four ports against their
                                                 prediction: FAIL
None of the changes enabled                      the outcomes above: PASS
===============================================  ===============================================

So a FIFO that forwards a frame it counted as an overflow, or a counter that
misses an event, fails the test even where the outcome was taken from the
uplink. A FIFO up to 16 words short of its size does not, because every frame
that it changes lies inside the bounds. Only rates_uplink_short, with its traced
read pointer, decides at 1,023 and 1,024 words exactly, and it was not run on
these changes.

rx_uplink_basic, rx_uplink_resets, rx_clock_stop, r6_three_ports, drift_rx and
rates_uplink were run with the model before and after the change. Each passed
both times with the same log, apart from the new count in the summary line, which
was zero. The other receive tests were not run on it.

Receive port at a reset release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive port's unit testbench (tests/unit/rx_port) aims frames at the release
of an rx_clk reset. It predicts the release from the core_clk edge at which
rx_request falls and the two flops of u_rx_release, and it puts the frame's first
RX_DV on the pins four RXC edges ahead of the MAC edge it aims at. The landing is
then read back from the design: the edge at which the first stage of u_rx_release
rose, the edge after which rx_rst was low, the IDDRX1F's first sample of RX_DV and
the edge at which the MAC first took RX_DV high. A landing one edge off fails the
case. Every forwarded frame is compared byte for byte, and the eight event counts
are checked exactly.

=====================  ==================================  ===========================  =========================
Case                   Stimulus                            Expected                     Result
=====================  ==================================  ===========================  =========================
overflow then reset    two maximum frames wait with the    one reset drop, no           pass
                       merge side stalled, and the rx_clk  overflow, and all three
                       reset cuts a third while it         frames forwarded once the
                       overflows; a 100-byte frame starts  merge side reads
                       at the MAC in the first cycle
refusal then reset     a 1,000-byte frame is refused by    one reset drop, and the      pass
                       an up_clk reset, which ends, and    120-byte frame and a frame
                       the rx_clk reset then cuts it; a    behind it forwarded
                       120-byte frame in the first cycle
start in the last      RX_DV rise at the MAC at the last   the frame ignored and        pass
reset cycle            edge with rx_rst high               counted nowhere, the frame
                                                           behind it forwarded
idle reset             rx_clk reset with no frame, and a   the frame and the one        pass
                       64-byte frame in the first cycle    behind it forwarded, no
                                                           other count
up_clk reset in a      a 1,000-byte frame in the first     the frame refused and        pass
first-cycle frame      cycle, and an up_clk reset of 20    counted as a reset drop,
                       cycles about 300 bytes into it      the frame behind forwarded
=====================  ==================================  ===========================  =========================

The last two cases first failed, the idle reset with one reset drop too many and
the up_clk case with the frame forwarded with 984 of its bytes. Both came from one
cause in the receive FIFO. It sees the domain reset through a synchronizer on the
MAC's running flop, so it still saw the reset for two cycles after the frame_start
of a first-cycle frame, took the open frame for one that the reset cut, set
cut_due and cleared frame_open, so an up_clk reset inside the frame no longer
refused it. The FIFO now marks a frame that starts while it still sees the reset
(started_after_release), and that reset neither closes nor cuts it. All five
cases pass since.

With the MAC as it was before its strobes were gated by the domain reset (gated
by running instead), the first two cases failed as follows, while the idle reset
passed and the up_clk case failed as above:

.. code-block:: text

   ERROR 319244739: overflow then reset, merge side stalled: event 5 (overflow) count 2, expected 1 (mod 16)
   ERROR 346182045: overflow then reset: 1 expected frames not forwarded
   ERROR 350498280: frame 63 forwarded as 70 bytes, expected 120 bytes (first bytes 0054 against 0053)
   ERROR 377325597: refusal then reset: event 6 (reset (rx_clk)) count 7, expected 6 (mod 16)

The landing check was seen to fail with the pin-to-MAC depth of the bench set to
three. Every case then reported its frame one edge late at the MAC, for example
``overflow then reset: RX_DV rose at the MAC at edge 39398, not 39397``.

Not covered here: a second rx_clk reset that cuts a first-cycle frame. The
top-level test rx_second_reset shows it, with the frame reaching the MAC in the
first cycle and the second reset about 4.6 us later. It is counted once as a
reset drop.

Back-to-back frames of any length
---------------------------------

A port with a backlog must send at its full line rate, with 12-byte gaps, whatever
the lengths of its frames. The shaper gets there by booking each grant's wire time
in quarter cycles (specification, Earliest deadline and tie-break), and the
reference model books wire_free the same way, with the quarters early beside it,
and checks every grant's start against that booking. The fit check and the gate
keep the whole cycle. The model's unit checks book four 67-byte frames as 66, 65,
65 and 65 cycles, and a planted whole-cycle start of the third raises "grant
start".

backlog_line_rate runs two backlogs at numerology 1, each on a port of its own
with one flow (A = 2, H = 8, O = 0, C = 6,687, a rate and burst limit of 60,000
bytes and a share of 65,535). All frames are committed in the period before the
window of their target S opens, and the test fails when that boundary comes first.

=======  ==================================================================
Port     Backlog
=======  ==================================================================
1        80 frames of 67 bytes for S
6        22 frames for S and 13 for S + 1, 64 to 1,518 bytes, in an order in
         which every L mod 4 follows every other
=======  ==================================================================

The 22 frames for S take 4,309 cycles of wire, more than a period, so port 6
reaches its frames for S + 1 after their window has opened and goes on without a
pause. Both runs end about 2,000 cycles before their close. A 67-byte frame takes
87 byte times with its preamble and gap, 696 ns.

The test measures each gap on the pins, from the end of a frame on TXD to the
first preamble byte of the next, and requires every gap of both backlogs to be 12
byte times, the first one included. It also requires every frame to be sent whole
and in order, the last frame for each target to end by its close, and the flows'
sent counters to match. The model checks each frame's window as usual.

========================  =====================================  =============================
Shaper                    67-byte backlog, port 1                Mixed backlog, port 6
========================  =====================================  =============================
Whole-cycle booking       19 of 79 gaps not 12: 14 bytes once,   4 of 34 gaps of 13 to 15
(before b7929d0)          then 16 after every fourth frame.      bytes, 0.999038 Gb/s
                          703.49 ns a frame, 0.989348 Gb/s
Quarter-cycle booking     every gap 12 bytes, 696.00 ns a        every gap 12 bytes,
                          frame, 1.000000 Gb/s                   1.000000 Gb/s
========================  =====================================  =============================

On the whole-cycle shaper the test failed with these lines:

.. code-block:: text

   67-byte backlog: gap of 14 bytes after frame 4 (67 bytes), which ended in cycle 65149.75
   67-byte backlog: gap of 16 bytes after frame 8 (67 bytes), which ended in cycle 65412.25
   ERROR 67-byte backlog: 19 of 79 gaps on port 1 are not 12 bytes (12 to 16)
   mixed backlog: gap of 13 bytes after frame 16 (169 bytes), which ended in cycle 67694.50
   mixed backlog: gap of 15 bytes after frame 21 (1518 bytes), which ended in cycle 69133.00
   ERROR mixed backlog: 4 of 34 gaps on port 6 are not 12 bytes (12 to 15)
   TEST backlog_line_rate FAIL model: grant start 64972, model 64971 (129 errors)

The verdict names the model first, because the model already books in quarter
cycles. It reported 105 grant starts one to four cycles later than its booking and
24 mask-stage cycles that made no grant while the flow was eligible. With the
quarter-cycle shaper the test passes with no model error in 115 grants. It
simulates 1.16 ms, of which 611 us is the card's start up to synchronization, and
took 104 s run alone and 90 s in the list, so it is among the longer tests of the
list rather than under the minute we aim at. The whole list of 79 tests ran on the
build of 67afcbf with four jobs in 48 minutes: 76 passed, and the three that failed
are the listed misses late_group_all_flows (t0 + 568.2), late_group_advance_write
and late_group_out_of_order (t0 + 6,764.9), with no model error in any test but
the one that scoreboard_selfcheck plants.

The rate runs ask the same of all eight ports at once, over backlogs of 64-byte,
67-byte and mixed frames measured over up to 0.8 ms (Rate runs).

Rate runs
---------

The tests of the CI list carry short traffic. Four long tests show the rates of
the specification instead, each at its limit for a millisecond or more of
simulated time, rates_ingress three times with the link's frames on eight, six
and four ports. They are listed in tests/rate_tests.txt, outside the CI list, and
``make rates`` runs them on the binary of ``make sim``. Every frame goes through
the reference model and the receive model as in the other tests, so a rate test
fails on any frame that the model does not predict, as well as on a short rate.

Each test prints one line per figure:

    RATE <test> <figure> <value> <unit> [min|max <limit> PASS|FAIL]

A figure with a limit is a check, and the test fails when it is missed.
scripts/rate_figures.py collects the lines of every log into
build/rates/figures.txt, counts each test as ``rates:<test>``, and fails a test
that printed no checked figure or a line it cannot read, even if the test itself
passed. A failing test that is listed in tests/known_misses.txt under that name
does not fail ``make rates``.

Stimulus
~~~~~~~~

rates_ingress
    The link at its full rate for 2 ms: 9,000 frames of 65 bytes, then 9,000 of
    64 or 65 bytes at random, each followed by the one gap byte that the link
    format requires, with training blocks only where the format demands them.
    The frames are dealt to the eight ports in turn, over four flows a port,
    at numerology 3 with a window of 0 to 1,671 cycles and credits and shares
    that never bind.

rates_tx
    All eight ports sending 64-byte frames back to back for 0.9 ms at numerology
    0. The frames come in batches of 108 a port, one batch for each symbol, and
    each batch waits for its own window. The link first fills every port with
    3.25 batches (702 of 768 cells) and then goes on at its full rate.

rates_tx +RATE_FRAMES=67 and +RATE_FRAMES=mixed
    The same with batches of 104 frames of 67 bytes, or of 16 frames of 64 to
    1,518 bytes. The mixed batch is 64, 700, 65, 300, 1,518, 128, 67, 613, 1,517,
    66, 201, 1,023, 94, 742, 75 and 1,515 bytes, which is the order in which a
    port sends a batch that is queued whole, because the four flows of a port
    share each close and the lowest flow goes first. Every L mod 4 follows every
    other once in it, counting the step from the last frame back to the first,
    and each port starts five places further on than the one before. The prefill
    stops at 702 cells on any port, which is 234 frames of 67 bytes a port and
    295 mixed frames in all.

rates_uplink
    All eight receive PHYs sending 1,518-byte frames from a common start, first
    44 frames each with a 1,311-byte gap (90% of what the uplink carries), then
    80 frames each with a 66-byte gap (96% of the line rate, 160% of what the
    uplink carries). The PHY clocks run at their nominal rate, and each port
    then sends eight frames in the time of five rounds of the merge, so the
    overflows keep their place in the round and every decision stays tens of
    words clear of the read delay bounds.

rates_ingress +RATE_PORTS=6 and +RATE_PORTS=4
    The stimulus of rates_ingress with the frames dealt to the first six or four
    ports only, which then cannot send them as fast as the link brings them.

rates_uplink_short
    All eight receive PHYs sending 1,800 frames of 64 bytes back to back from a
    common start, with the 12-byte gap, the PHYs at +40 to -37 ppm. The model
    takes the read pointer that each FIFO's write side saw from the design (see
    Receive path and uplink).

What the specification predicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame of L bytes takes L + 1 byte times on the link with its gap byte, and the
training blocks take at most 0.8% of it. A 65-byte frame therefore comes every
66 byte times (110 ns, 10.3 core cycles) and brings nine words, which is the
tightest case for the parser. A 64-byte frame comes every 10.2 cycles with eight
words. The link carries 9.2 million 64-byte frames a second.

On a port a frame of L bytes takes 8 + L + 12 byte times with its preamble and
the 12-byte gap, which is 3 (L + 20) / 4 core cycles, and the shaper books
exactly that (specification, Earliest deadline and tie-break). A 64-byte frame
takes 84 byte times (63 cycles, 672 ns) and a 67-byte frame 87 (65.25 cycles,
696 ns), so a port with a backlog sends at its full line rate of 1 Gb/s,
preamble and gap included, whatever the lengths. The whole-cycle plan that the
shaper used before, W(L) + 9 cycles, gives 66 cycles for 67 bytes, 98.86% of the
line rate, and 6,762 cycles for the mixed batch against its 6,756. Eight ports
take 11.9 million 64-byte frames a second, 29% more than the link can bring, so
with the frames spread evenly every port runs at 77% and the specification drops
nothing. Only when the link's frames go to fewer ports
(``+RATE_PORTS=n`` with n of six or less) do the ports fall behind, and the
frames then wait until they are late at the head or find no cells. The test
then leaves those drops to the model and requires each loaded port to keep its
line rate. That is more than the specification gives, because a late drop takes
a decision of the shaper (after a scan drop the next decision is m + 16, and a
head-path drop in m - 8 to m - 1 lets m pass without one), so a grant that could
have started as the wire frees comes a mask-stage cycle later. Both variants
fail on that check alone and are listed as known misses (Results).

Eight ports can never all be fed at their line rate from the link, since the
link brings 0.78 of what they need with 64-byte frames and 0.61 with 1,518-byte
frames. rates_tx therefore drains a backlog. A port sends 1.49 million frames a
second and the link brings each port 1.15 million, so a backlog of 351 frames
lasts about 1 ms. A batch of 108 frames takes 6,804 cycles of wire, more than
the longest symbol at numerology 0 (6,738.28 cycles), so the next batch's
window has always opened when a port reaches it, and the lag of 115 cycles a
symbol stays far inside the window of 13,375 cycles. A batch of 104 frames of
67 bytes takes 6,786 cycles and the mixed batch 6,756. The link brings a port
0.76 of its line rate with 67-byte frames and 0.62 with the mix, and the prefill
is smaller in frames, so the backlog lasts about 0.7 ms and 0.4 ms. Those runs
therefore have nine and six batches instead of twelve, and a backlog that
outlasts the batches measured by about 140 frames of 67 bytes and about
4,000 cycles with the mix, by a count of the link's and the ports' times.

The uplink sends a 1,518-byte frame in 380 words and a block of four words at
least every 512, which the specification rounds to 383 words, 391,600 frames or
4.76 Gb/s of frames a second. Under a load above that, the test requires the
uplink to carry at least 150 million / (380 x (1 + 4/512)) = 391,677 frames a
second while the ports keep it busy. The model decides each overflow from the
pin times, as in the receive tests.

A 64-byte frame takes 17 words of the uplink. While every port has a frame
waiting, the merge sends one frame after another and a block after every 30 of
them, the first at which 512 words have passed since the last block. That is 30
frames in 514 words, 8.755 million frames or 4.48 Gb/s of frames a second, and
eight ports offer 11.9 million, so once the FIFOs are full about 26% of the frames
overflow. At this rate a frame's decision can fall anywhere within the read delay
bounds, and without the traced read pointer most overflows would be left
undecided.

Checks
~~~~~~

==================  ===============================================================
Test                Fails when
==================  ===============================================================
rates_ingress       the frame bytes on the link pins come short of
                    4.8 Gb/s x 0.992 x L / (L + 1) for the frames sent; a frame is
                    not admitted or not sent; any flow drop counter or the runt,
                    giant, ingress overflow or unclassified counter is above zero.
                    With +RATE_PORTS below eight, the late, no-cells and share drops
                    are left to the model, and each loaded port must meet the line
                    rate below.
rates_tx            a port's line rate (preamble, frame and 12-byte gap) over all
                    its frames but the last batch's (1,188 of 64 bytes, 832 of 67
                    bytes or 80 mixed) is short of their exact wire time with
                    12-byte gaps, 3 (L + 8) / 4 + 9 cycles a frame, which is
                    1 Gb/s, so a single gap of 13 bytes fails it; a frame is not
                    sent; any drop counter is above zero.
rates_uplink        below: the uplink's payload rate is under 98% of the rate offered
                    on the receive pins, or any frame overflows. Above: the uplink's
                    frame rate or payload rate from 15 us after the start to the end
                    of the receive traffic is short of the figure above. In both, a
                    frame is neither forwarded nor an overflow.
rates_uplink_short  from 5 us after the start to the end of the receive traffic, the
                    uplink's frames need more than 17 words an interval and four for
                    each block, ceil((n - 1) / 30) of them for n frames, which is the
                    schedule above at its worst phase; a frame is neither forwarded
                    nor an overflow; any overflow is not predicted, or a traced read
                    pointer lies outside the read delay bounds.
==================  ===============================================================

Each rate test also prints the minimum and maximum gap on every port it
measures, and the number of gaps longer than 12 bytes.

Results
~~~~~~~

Measured by ``make rates`` at commit 1397977, where all three tests of the list then passed:

======================================================  ==================  ==================
Figure                                                  Measured            Required
======================================================  ==================  ==================
rates_ingress: frame bytes on the link pins             4.6907 Gb/s         4.6892 Gb/s
rates_ingress: frames on the link pins                  9.055 M/s
rates_ingress: frames offered, admitted, sent           18,000 each         all
rates_ingress: drops of any kind, ingress overflows     0                   0
rates_tx: line rate of each port over 1,188 frames      1.000 Gb/s          1 Gb/s
rates_tx: frame bytes a second on each port             0.7619 Gb/s
rates_tx: gaps on each port, shortest and longest       12 and 12 bytes
rates_tx: frames sent of 10,368, drops                  10,368, 0           all, 0
rates_uplink below: offered on the receive pins         4.326 Gb/s
rates_uplink below: uplink frame payload                4.289 Gb/s          4.239 Gb/s
rates_uplink below: overflows                           0 of 352            0
rates_uplink above: offered on the receive pins         7.632 Gb/s
rates_uplink above: uplink frames                       392.675 k/s         391.677 k/s
rates_uplink above: uplink frame payload                4.7687 Gb/s         4.7565 Gb/s
rates_uplink above: overflows                           230 of 640 (35.9%)  each predicted
======================================================  ==================  ==================

The link carries frames at 99.23% of its byte times, which is the share left by
one gap byte a frame and a block every 2,048 byte times, so the margin over the
required rate is only the 0.03% between that and the 0.8% the link format
allows. The ports send 64-byte frames exactly as the shaper plans them, 84 byte
times a frame with no longer gap, for 798 us on all eight at once. The uplink
sends two maximum frames and a block in every 764 words, one frame per 382 words
against the 383 of the specification. The overflows (35.9%) come in below the
37.7% that the uplink's capacity implies for the offered rate, because the
frames that still wait in the FIFOs when the ports stop, about two a port, are
forwarded after them. The smallest margin of an overflow decision from full was
15 words, and no overflow was left undecided. Of the 8,696 round-robin checks of the merge, 1,338 fell within the
timing bounds and were left open, as in the other receive tests.

``make rates`` took 22 minutes with the three tests in parallel on a machine at
a load of 25 to 30: rates_ingress 1,310 s for about 4 ms of simulated time,
rates_tx 1,253 s for 4 ms and rates_uplink 929 s for 2 ms. The reference model
checked 18,000 and 10,368 frames on the ports and 279 counters in each of the
first two, with no error.

``make rates`` at commit e42b13c ran the six entries of the list, three at a time
on a machine at a load of about 27, in 17 minutes: rates_ingress 385 s,
+RATE_PORTS=6 380 s, +RATE_PORTS=4 371 s, rates_tx 330 s, rates_uplink 244 s and
rates_uplink_short 223 s. The three runs above passed with the same figures to
the last digit printed. The new ones gave:

======================================================  ===================  ===================
Figure                                                  Measured             Required
======================================================  ===================  ===================
rates_ingress, six ports: sent, late drops              17,585, 415          each predicted
rates_ingress, six ports: line rate of the loaded       0.99684 to 0.99701   0.99701 to 0.99707
ports                                                   Gb/s                 Gb/s: FAIL
rates_ingress, four ports: sent, late drops             11,690, 6,310        each predicted
rates_ingress, four ports: line rate of the loaded      0.99288 to 0.99320   0.99704 to 0.99708
ports                                                   Gb/s                 Gb/s: FAIL
rates_uplink_short: offered on the receive pins         6.095 Gb/s,
                                                        11.905 M/s
rates_uplink_short: uplink frames                       8,754.89 k/s         8,754.70 k/s
rates_uplink_short: uplink frame payload                4.4825 Gb/s          4.4824 Gb/s
rates_uplink_short: overflows                           3,356 of 14,400      each predicted
                                                        (23.3%)
rates_uplink_short: traced read pointers checked        230,400              all within bounds
======================================================  ===================  ===================

The reference model found no error in either overload run, and the line rate is
their only failing check. With six ports, on port 0 the scan drop of mask-stage
cycle 147608 cancels the decision of 147616, in which the wire frees within G + D
and a flow is eligible, and the grant of 147624 starts 3 cycles after wire_free.
With four ports, 494 of the 749 cycles that port 0's grants start late follow
scans that a head-path drop fell in, for example the scans of 58912 and 58920 with
the wire free from 58944 and the grant of 58928 starting in 58952. The rest follow
scan drops. Both are rules of the specification, which says nothing of a port's
line rate while it drops late frames, so the check asks for more than the
specification gives. Both runs are listed in tests/known_misses.txt.

In rates_uplink_short the uplink keeps the schedule exactly: 10,535 frames in
the window, each 17 words after the one before or 21 with a block, one block in
every 30. Every port's outcomes follow a FIFO of 1,024 words, the 1,023-word
reading of the specification giving other outcomes on each. The overflows
(23.3%) come in below the 26.5% of the capacity because each FIFO first takes 64
frames and the frames waiting at the end are forwarded after the ports stop.
The first version of the model's bound on the head report, 12 cycles after a
grant, made the four-port run fail with 184 model errors on scan drops, in which
the design rightly did not see a head reported 14 cycles after its grant (13
after the command, as the specification measures it). The bound is 14 since.

The line-rate check asks for the exact wire time. We ran the six rates_ingress
and rates_tx entries of the list with it on the RTL of the queue manager's m + 3
hold (below), each from a list of its own, six at a time on a loaded machine, in
319 to 404 s each. rates_uplink and rates_uplink_short were not run on that RTL
here. The release run's make rates gives the figures of the whole list.

=============================  ==========  =======================  =====================  =========================
Run                            Frames a    Line rate (Gb/s)         Gaps over 12 bytes     Result
                               port
=============================  ==========  =======================  =====================  =========================
rates_tx                       1,188       1.000000 on every port   none                   pass, 798.3 us a port
rates_tx +RATE_FRAMES=67       832         1.000000 on every port   none                   pass, 579.1 us a port
rates_tx +RATE_FRAMES=mixed    80          1.000000 on every port   none                   pass, 360.3 us a port
rates_ingress +RATE_PORTS=6    2,919       0.999741 to 0.999891     8 to 10 a port, up     FAIL (listed), 364 late
                                                                    to 23 bytes            drops
rates_ingress +RATE_PORTS=4    2,916       0.998703 to 0.998852     50 to 59 a port, up    FAIL (listed), 6,242 late
                                                                    to 38 bytes            drops
=============================  ==========  =======================  =====================  =========================

The 67-byte run first lost one byte in 6,656 gaps. On port 0 a frame was granted
with wire_free at m + 25, the least lead that the gate leaves after a grid cycle
that could not grant, and the queue manager took a commit of another flow in
m + 3. Its engine was then busy in m + 4, the send went in m + 5, and the frame's
data reached the MAC after the 12-byte gap had run out (0.999986 Gb/s on port 0).
No commit, refresh or flush step is taken in m + 3 now (specification, Port
buffer and queues), and the run keeps 12-byte gaps on every port. The model did
not see this loss, because it only requires the first preamble byte by the booked
start, which is rounded up to a whole cycle.

The overload runs reach 0.9987 to 0.9999 Gb/s and fail against the exact wire
time. Their longest gaps (up to 23 and 38 bytes) are about the size of one or more
grid steps of 8 cycles (10.7 byte times), as where a late drop takes a decision,
which the specification allows while a port drops late frames. That loss was
traced at e42b13c (above) and not traced again. The whole-cycle plan would have
asked about 0.9970 of their mix of 64 and 65-byte frames, which they meet (worked
out from the required figures of the earlier runs, not run).

The four-port run gave one model error on the RTL before the m + 3 hold: port 2's
mask-stage cycle 95696 made no grant while flow 2 was eligible. A drop command
was held in the queue manager's command register from 95686 to 95698, so the
command port was busy in m + 1, which is one of the specification's reasons for
m to pass. The model took a busy command port only from the shaper's cmd_valid
and now takes the queue manager's cmd_held too, and the run gives no model error.
Each known miss names the text its failure must contain, so that a listed run
failing for another reason, as this one did under its line-rate entry, fails the
suite.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The switch ``+RATE_EXPECT=f`` multiplies every required rate by f, and
``+RATE_SCALE=f`` scales the number of frames. rates_ingress also takes
``+RATE_GAP_BYTES=n``, which slows the link by widening every gap, and
``+RATE_LATE_FRAMES=n``, which sends its first n frames for a symbol four
periods back, so that the parser drops them as late. Each check was run once on
such an input:

============================================  ============================================
Run                                           Result
============================================  ============================================
rates_ingress +RATE_GAP_BYTES=2               link byte rate 4.6207 Gb/s against 4.6892:
                                              FAIL
rates_ingress +RATE_LATE_FRAMES=5             not admitted 5 and not sent 5 against 0:
                                              FAIL
rates_tx +RATE_EXPECT=1.01                    line rate 1.000 Gb/s against 1.010 on each
                                              of the eight ports: FAIL
rates_uplink +RATE_EXPECT=1.01                uplink frame rate 392.675 k/s against
                                              395.594: FAIL
rate_figures.py on a log with a figure line   that test fails as unreadable and with no
cut short, and with no results file           figures; with no results file the script
                                              stops with an error (exit 1)
rates_uplink_short +RATE_SCALE=0.5            uplink frame rate 8,755.12 k/s against
+RATE_EXPECT=1.01                             8,842.28: FAIL
rates_uplink_short +RATE_SCALE=0.25           every traced pointer outside the read delay
+UPLINK_BAD_INPUT=trace                       bounds (57,632 errors): FAIL
============================================  ============================================

Each line-rate check against the exact wire time was also run on a scratch
copy of the RTL in which port_shaper books whole cycles again, as before the
quarter-cycle booking (wire_free set to start + W(L) + 9 and the quarters early
kept at zero). Both runs failed on every port, and on the model as well, which
books quarter cycles:

=============================  ===========================  ====================  =============================
Run on the whole-cycle copy    Line rate (Gb/s)             Gaps over 12 bytes    Old requirement, W(L) + 9
=============================  ===========================  ====================  =============================
rates_tx +RATE_FRAMES=67       0.988704 to 0.988717         207 a port, up to     0.988636, which they meet
                               against 1: FAIL              18 bytes
rates_tx +RATE_FRAMES=mixed    0.999157 to 0.999179         17 to 21 a port, up   0.999113, which they meet
                               against 1: FAIL              to 17 bytes
=============================  ===========================  ====================  =============================

.. code-block:: text

   port 0: gap of 15 bytes after frame 4, which ended in cycle 115365.3
   RATE rates_tx port0_line_rate 0.988704 Gb/s min 1 FAIL
   TEST rates_tx FAIL model: grant start 49652, model 49651 (9336 errors)

The old requirement in the last column was worked out from the lengths, not
run, and shows that the check as it was would have let the whole-cycle shaper
pass. The 64-byte run was not repeated on the copy, since W(64) + 9 is the exact
wire time of a 64-byte frame.

The first four runs used the build of the first results above, which read
+RATE_SCALE too late (fixed since). They therefore ran at full length despite the
0.05 and 0.25 given, and the two rates_ingress runs reached their 3,000 us
time-out after printing the failing figures. The two rates_uplink_short runs were
scaled as given.

Hold and clock crossings
------------------------

Setup is judged from nextpnr's own report, but hold and the clock crossings are
judged from the routed SDF by scripts/sdf_timing.py. Every full-size run passes
``--sdf`` to nextpnr and runs the check on each seed, and the run summary lists
both verdicts.

We do not take hold from nextpnr alone. Its source (the timing analyser in
common/kernel/timing.cc) does run a min-delay analysis after routing, with the
routed delay of each clock pin included, and prints ``N Hold/min time
violations`` only when N is above zero. The analysis has three gaps on the
ECP5, which the test in tests/hold shows:

* Two clocks that come from one net through logic are related by the cell
  delays between them only, and the difference is applied with the wrong sign. A
  flop pair whose capture clock passes six LUTs (2.6 ns of hold violation) is
  passed, and the same pair with the launch clock delayed is flagged, although it
  is safe.
* Outputs of one PLL are not related at all, so no hold check is made between
  them. The card has no synchronous path between PLL outputs, because every such
  crossing is an asynchronous FIFO or a handshake.
* Every routed delay enters the analysis as one value, the slowest of the speed
  grade's figures.

The SDF check traces each clock pin back to its source, which is an input pad, a
PLL output, a CLKDIVF output or a flop used as a clock, through every buffer, LUT
and edge clock cell on the way. Two flops belong to one clock when their pins
reach the same source, and the whole traced delay of each side counts. For
every endpoint in one clock it takes the earliest data arrival (launch clock,
clock-to-out, routing and logic) and requires it to come after the capture clock
arrival plus the flop's hold figure from the SDF's SETUPHOLD entry. The check is
made in each of the three columns of the SDF triples, with launch and capture in
the same column. The shared part of a global clock network cannot be told apart
in the SDF, so no on-chip variation is applied between launch and capture. A path
from the falling edge to the rising edge of one clock is checked as if both were
the rising edge, which can only add pessimism.

For a crossing, the check takes the largest delay from the launching flop's clock
pin to the first destination flop (clock-to-out, routing and logic, slowest
column) over every endpoint of the crossing. scripts/crossings.txt assigns each
endpoint to a crossing of the clock and reset plan by its launch clock, capture
clock and instance name, with the bound from the clock and reset plan (Routed
delay bounds). An endpoint that no row matches, and a bounded crossing with no
path in the routed design, fail the check.

============================  ===================================================
Case (tests/hold/run.sh)      Expected result
============================  ===================================================
Clean pair                    SDF check passes, nextpnr reports no hold violation
Capture clock through 6 LUTs  SDF check fails, nextpnr reports nothing
Launch clock through 6 LUTs   SDF check passes, nextpnr reports a violation
Crossing, 10 ns bound         passes
Crossing, 0.1 ns bound        fails, its row reads FAIL
Crossing not in the table     fails, reported as unlisted, with no bounded row
                              to fail as well
Bounded crossing, no path     fails, its row reads "no path found"
Garbled or missing SDF        check stops with an error (exit 2)
I/O delay report on the pair  scripts/io_delays.py stops with an error (exit 2),
                              because the SDF has none of the card's I/O cells
============================  ===================================================

The same two faults were also planted once in a copy of scripts/crossings.txt and
run on the routed SDF of the full card (commit f2d17df, seed 1). With X8's bound
lowered to 1.00 ns and X12's row removed, the check exited 1 with twelve X8 rows
at FAIL (up to 1.430 ns) and ``unlisted crossing up_clk -> core_clk: 1
endpoints``. The committed table passes on the same SDF.

The nextpnr rows pin down the tool's present behaviour. If a later nextpnr
changes it, the test fails and the gaps above must be established again. The
test takes 12 to 25 s and runs in CI as the suite's stage hold
(``bash tests/hold/run.sh <folder>``).

Line coverage gate
------------------

Every test runs with Verilator line coverage, and ``make sim`` merges the files of
all tests of the test list. It fails when fewer than 90% of the lines of the RTL
of rtl/files.f are hit (the make variable COVERAGE_MIN), or when a test of the
list left no coverage file. The report ends in a line such as
``Gate: 95.5% of RTL lines against the required 90.0%: PASS``, which the CI suite
counts as the check sim:coverage.

A failing test writes its coverage as well. The main loop that Verilator generates
writes the file only after the final blocks and then always returns 0, so the
harness's final block calls ``exit_with_coverage`` (tb/sim_exit.cpp), which writes
the file named by ``+verilator+coverage+file+`` and exits with status 1. A test
that crashes or is stopped at its time-out leaves no file, and the gate names it.

Four-state run
--------------

Verilator has two states, so a flop that no reset reaches starts at zero there and
the top-level tests cannot tell it from a reset one. ``make fourstate`` therefore
runs the top level once in Icarus Verilog 13 (``-g2012``), where every variable
starts unknown, with a small testbench of its own (tests/fourstate/tb_fourstate.sv)
and the primitive models of sim/ecp5. It shows that no output pin and no domain
reset is unknown after power-on reset.

Stimulus
~~~~~~~~

The testbench drives the 25 MHz reference and holds pps_in, spi_sck and spi_mosi
low and spi_cs_n high. The eight RGMII receive clocks run at 125 MHz, each at its
own phase, with RX_CTL and RXD low, so that the receive domains leave reset. The
LVDS source sends training blocks from time zero on a forwarded clock of exactly
300 MHz, with the data edge-aligned. The PLL models lock after 4 us and the
power-on count runs its 4,096 core cycles. One microsecond after core_clk leaves
reset, the testbench clears PHY_CONTROL over SPI and starts an MDIO write (PHY 1,
register 0, data 0x1140). Once the ingress link is up, the source sends one 64-byte
eCPRI frame, which the card counts as unclassified because the
classifier table is empty after power-on. The testbench then reads ID and the
unclassified frame counter over SPI and expects 0x46480600 and 1. The PPS period
and the uplink training time are shortened as in the Verilator testbench (15,360 Ts
and 1,500 up_clk cycles).

Checks
~~~~~~

A domain counts as released at the first rising edge of its clock at which the
design's own reset signal of that domain is low. From that edge to the end of the
run, every output pin of the domain is sampled after every edge of its clock and
must be 0 or 1. The first unknown value ends the run with a line that names the
pin, its value, the time and the time since the release, for example
``TEST fourstate FAIL rgmii_tx_ctl[3] is x at 47781.000 ns, 1.000 ns after the
tx_clk port 3 reset was released``.

==========  ===============================  ======================  ==========================================
Domain      Pins                             Sampled                 Values checked as well
==========  ===============================  ======================  ==========================================
core_clk    mdc, mdio, phy_reset_n,          2 ns after each         phy_reset_n low until the write to
            spi_miso                         rising edge             PHY_CONTROL starts and high from 1 us
                                                                     after it. The MDIO write frame after its
                                                                     preamble, taken at the rising edges of
                                                                     mdc, within 40 us of the command.
                                                                     spi_miso may be Z while spi_cs_n is high
                                                                     and for four core cycles after it falls
                                                                     (the chip select synchronizer), never X
tx_clk,     rgmii_txc, rgmii_tx_ctl,         1 ns after each edge,   TX_CTL low in both halves, since nothing
each port   rgmii_txd                        both halves of the      is queued, and TXC equal to tx_clk
                                             DDR output
up_clk      lvds_out_clk, lvds_out_frame,    0.8 ns after each edge  every data lane equal to the frame lane,
            lvds_out_data                    of the uplink edge      the frame lane repeating P from 1 us after
                                             clock, once a bit time  the release, and the forwarded clock
                                                                     changing at every bit time
==========  ===============================  ======================  ==========================================

mdio is checked with the board's pull-up in place, so a released line reads 1. The
specification gives no value of TXD while TX_EN is low, so TXD is only required to
be 0 or 1. The uplink values follow from the merge rules: with no frame in any
receive FIFO the merge sends nothing but training blocks.

These resets are sampled at every rising edge of the reference from the first one,
and 1 ns after every rising edge of their own clock, through the whole run, in
reset or not: core_rst, tx_rst of each port, up_rst, in_rst of the ingress logic,
rx_rst, base_rst and up_base_rst of each receive port, and divider_reset of the
ingress and uplink edge clocks. Each must be 0 or 1.

The run also fails when a domain was never released, when a domain was sampled on
fewer than 90% of its edges since its release, when MISO was sampled fewer than 64
times with chip select low, and at 400 us of simulated time (``+LIMIT_US``). Every
domain is checked for at least 20 us after its release (``+CHECK_US``), and in
practice for longer, because the run ends only after the SPI reads and the MDIO
frame.

Results
~~~~~~~

The run passes on the design as it stands:

=================================  ==========================================
Figure                             Value
=================================  ==========================================
core_clk reset released            47.756 us
tx_clk port 0 released             47.780 us
rx_clk port 0 released             47.949 us
in_clk released                    48.157 us
up_clk released                    48.177 us
Ingress link up                    67.404 us
MDIO write frame complete          85.292 us
End of the run                     85.292 us
Checked after release              about 37 us of every domain: 3,519 core
                                   cycles, 9,378 tx_clk half cycles of each
                                   port, 22,269 uplink bit times, 1,836 MISO
                                   samples with chip select low
Run time                           85 to 103 s on one core
=================================  ==========================================

``make fourstate-faults`` runs the same testbench on three planted faults,
selected by ``+FAULT``, and each run must fail with the expected name in its FAIL
line (``scripts/run_tests.py check --expect-fail``). Together they take about
two minutes. ``make test`` runs both targets in a thread of its own and counts them
as the checks fourstate and fourstate-faults, and ``make release`` runs them too.

===========  ===========================================  ===========================================
Fault        Planted                                      FAIL line
===========  ===========================================  ===========================================
tx_enable    line_enable of port 3's transmit MAC         rgmii_tx_ctl[3] is x at 47781.000 ns,
             forced to X until tx_rst[3] falls, then      1.000 ns after the tx_clk port 3 reset was
             released, as a flop without reset would be   released
rx_reset     rx_rst of port 5 forced to X 1 us after its  reset g_port[5].u_rx.rx_rst is x at
             release                                      48938.500 ns
uplink_lane  lvds_out_data[6] held low 1 us after the     lvds_out_data is 10111111 with
             up_clk release                               lvds_out_frame at 1 at 49177.467 ns, which
                                                          no training block gives
===========  ===========================================  ===========================================

Not covered
~~~~~~~~~~~

* Only power-on reset is run. No soft reset, loss of PLL lock, loss of the
  ingress clock or receive clock stop is exercised.
* No frame leaves an RGMII port and none arrives on the receive pins, so TX_CTL
  and TXD are seen idle only and the uplink carries training blocks only. A flop
  without reset that only a frame loads, and that a frame would then put on a
  pin, is not seen.
* No MDIO read is run, so mdio is never driven by a PHY.
* pps_in stays low, so the timebase never locks and the card stays in holdover.
* Internal signals other than the resets are not checked. An unknown value that
  stays inside the card is not reported.
* Pins are sampled once after each clock edge, so an unknown value shorter than
  that interval is missed.
* The primitive models start their outputs and internal state at zero, as the
  device's global set/reset does, so an unknown value cannot start inside one.

Netlist smoke test
------------------

``make netlist-smoke`` runs the test smoke on the synthesized netlist of the whole
card, in the same harness and against the same reference model as on the RTL. It
passes only on the test's own PASS line and a zero exit, as every top-level test
does. It is one of the parts of ``make release`` and not of ``make test``, because
it takes over half an hour (see Run time below). Its stages write only in
build/netlist and its fault folders, so it runs beside the release's other parts,
which share build/synth and build/sim.

The netlist
~~~~~~~~~~~

The card's own netlist has the one-second PPS period, and its timebase would need
over two seconds of simulated time to lock. The stage netlist-synth therefore runs
scripts/synth.tcl again, unchanged, with the testbench's two top-level parameters
(PPS_PERIOD_TS 15,360 and TRAINING_CYCLES 1,500, read from tb/tb_top.sv) given
to read_slang. Only the logic sized by those two numbers differs from the card's
netlist. The smoke netlist of the run below holds:

================  ==========  ==================  ==========
Cell              Count       Cell                Count
================  ==========  ==================  ==========
LUT4              40,943      ODDRX1F             48
TRELLIS_FF        36,976      DELAYG              40
CCU2C             6,008       IDDRX1F             40
TRELLIS_DPR16X4   2,399       ODDRX2F             10
DP16KD            149         DELAYF, IDDRX2F     9 each
$_TBUF_           2           EHXPLLL, CLKDIVF,   2 each
                              ECLKSYNCB
ECLKBRIDGECS      1
================  ==========  ==================  ==========

scripts/write_netlist.tcl reads the JSON netlist, renames its top to
fh_top_netlist and writes it with ``write_verilog -noattr``. Synthesis, writing,
the Verilator build and the run are stages of their own, each redone only when
its inputs change.

Cell models
~~~~~~~~~~~

The logic cells are simulated with the models of the installed yosys, read from
``yosys-config --datdir`` where they lie. Where yosys has no model that can be
simulated, the project's own model in sim/ecp5 is used:

===========================================  ===============================================
Cells                                        Model
===========================================  ===============================================
LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4     yosys, ecp5/common_sim.vh and ecp5/ccu2c_sim.vh
$_TBUF_ (drivers of mdio and spi_miso)       yosys, simcells.v
DP16KD (149)                                 sim/ecp5/DP16KD.sv
EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF,   sim/ecp5, the models of the RTL run
DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F,
ODDRX2F
===========================================  ===============================================

The yosys cell library declares DP16KD in ecp5/cells_sim.v as a black box with
parameters and no behaviour, so its outputs would never be driven, and the I/O and
clock cells exist only as black boxes in ecp5/cells_bb.v. The harness therefore
reads common_sim.vh and ccu2c_sim.vh, which cells_sim.v includes, rather than
cells_sim.v itself, whose DP16KD would clash with ours. Verilator ignores the
specify blocks of the yosys models, so the netlist runs with zero cell delay, like
the RTL.

sim/ecp5/DP16KD.sv is the one block RAM model of the project. The RTL runs use it
for the FIFOs, which instantiate DP16KD themselves, and the netlist run for every
block, including those that yosys infers. The 149 blocks of the smoke netlist come
in six settings:

==========================================  ======  ======  ===============  ==========  ======
Memories                                    Blocks  Widths  Write mode       REGMODE     Reset
==========================================  ======  ======  ===============  ==========  ======
queue buffers and links, parser timing      114     18      READBEFOREWRITE  NOREG       ASYNC
table (inferred)
parser class table, statistics counters     8       9       READBEFOREWRITE  NOREG       ASYNC
(inferred)
rollover shadow memory (inferred)           1       36      NORMAL           NOREG       ASYNC
receive FIFOs                               16      18      NORMAL           B only      SYNC
transmit FIFOs                              8       36      NORMAL           OUTREG      SYNC
ingress FIFO                                2       36      NORMAL           NOREG       SYNC
==========================================  ======  ======  ===============  ==========  ======

In every block port A writes and port B reads (WEB is tied low), the chip selects
are tied low and INITVAL is zero. The inferred blocks tie RST low, so their ASYNC
reset mode never acts in the card. Beyond these settings the model also
covers INITVAL contents, widths of 1, 2 and 4 bits, an 18-bit port beside a 9-bit
one, WRITETHROUGH and chip select codes, which yosys can place as the design
changes. It stops the simulation with a message on anything else: an inverted
clock (CLKAMUX or CLKBMUX), a 36-bit port beside a narrower one, two different
widths when one is below nine bits, REGMODE_A unequal to REGMODE_B at 36 bits,
INIT_DATA other than STATIC, and a write on port B at 36 bits. A read on one port
of a word that the other port writes at the same edge returns the old word. The
model uses no localparam, because synthesis reads it for the ports and parameters
of DP16KD and would pass a localparam on to every FIFO's cell.

The primitive testbench (tests/prim, run by make prim-verilator and make
prim-icarus) holds 18 dp16kd checks in three groups. The FIFO group covers both
FIFO layouts with and without the output register, byte enables, chip selects,
CE, OCE and RST. The second group covers INITVAL, an 18-bit port beside a 9-bit
one, WRITETHROUGH on port B, 4-bit words and a 36-bit write colliding with a read.
The third uses the netlist's own settings: READBEFOREWRITE at 18 and 9 bits, a
write and a read of one row at one edge, byte enables, RST clearing port B between
edges in ASYNC mode, and WRITETHROUGH on port A. Each group was seen to fail, in
both simulators, on a broken copy of the model:

========================================  =================================================
Broken model                              dp16kd checks that failed
========================================  =================================================
output register bypassed                  noreg_latency, outreg_latency, chip_select,
                                          clock_enable, output_enable, reset
36-bit byte lanes 2 and 3 swapped         36_bit_collision, noreg_latency, outreg_latency,
                                          byte_enable, chip_select, clock_enable,
                                          output_enable, reset, read_before_write_collision,
                                          read_before_write_enables, async_reset
INITVAL rows 18 bits apart instead of 20  initval, write_blocked, reset_write
WRITETHROUGH on port B returns the old    write_through
word
WRITETHROUGH on port A returns the old    read_before_write
word
READBEFOREWRITE returns the new word      read_before_write, read_before_write_enables,
                                          narrow
ASYNC reset taken only at a clock edge    async_reset
========================================  =================================================

These copies were made by hand and are not part of CI. Before the third group was
written, a model whose WRITETHROUGH port A returned the old word passed every
check.

Hierarchy the netlist has lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harness reads these signals inside the design. The netlist keeps none of them
under that name, and synthesis removes the trace outputs, since nothing on the
card reads them:

=============================================  ================================================
Signal                                         Used for
=============================================  ================================================
u_clock_reset.core_clk                         the clock of every trace
u_timebase.cycle_count                         cycle zero of every check
u_timebase.trace_pps, boundary, symbol         model.pps_seen and model.boundary_seen, and the
                                               target symbol of each smoke frame
u_parser.trace_decision and its fields         model.decision_seen
u_ingress.link_up, trace_lane_tap              model.link_seen, and the log
g_port[p].u_shaper.trace_grant, trace_late     model.grant_seen and model.late_seen
and their fields
u_clock_reset.up_rst                           the uplink monitor's training window after an
                                               up_clk reset, and the receive model
=============================================  ================================================

The watchers that other tests add to the harness (t1_late_heads, t3_credit_write,
t4_reset_grant, reset_core, priority_class, priority_wait, priority_lost_decisions,
priority_hold_reset, priority_late_drop and the four tests of Resets at a frame's
edge) read more of the design, but take no part in smoke. priority_late_drop reads
port 7's trace_late, trace_late_flow, trace_late_mask_cycle and late_commit, and
priority_lost_decisions reads port 2's head_valid, head_present, head_flow,
late_commit, cmd_valid, cmd_spare and event_count beside the trace outputs.

Built with the define NETLIST (Verilator's ``-DNETLIST``), tb_top puts the netlist
on the pins and a copy of the RTL, fed from the same input pins, in place of dut.
The signals above come from the copy. Every pin model, the LVDS source and sink,
the PHYs, the SPI host and the PPS source, works on the netlist's pins. From core
cycle zero on, each of the netlist's 62 output bits (spi_miso only while spi_cs_n
is low) is compared with the copy's 1 ps after every change of either side, and
one difference fails the test. The 1 ps lets the two sides settle in different
delta cycles of one time step. Before cycle zero the netlist's flops hold their
reset values, as on the device, while the RTL's hold zero until their reset
reaches them, so the outputs during power-on reset are not compared.

So the netlist run makes these checks of the RTL smoke run on the netlist itself:
every frame's bytes, order, TX_ER, window and start time against the model (the
PHY models capture the netlist's TXD), every counter that the model predicts (read
over the netlist's SPI), and the training blocks on its uplink. It does not check
the admission decisions, grants, late drops, boundaries and PPS pulses of the
netlist directly. The model checks them on the copy's traces, and the netlist is
held to them through its pins, which must match the copy's at every change.

Smoke is a short test, and the netlist run is only as wide as smoke:

* Ten 64-byte frames go to one flow of port 0. Ports 1 to 7 send nothing, so
  their transmit paths are seen idle only.
* No frame arrives on the receive pins, so the 16 blocks of the receive FIFOs
  and the uplink merge carry no data (the uplink model reports 0 frames
  received), and the uplink shows training blocks only.
* Smoke measures no latency (0 latencies in the model's summary).
* A difference inside the netlist that never reaches a pin during the test is
  not seen, as in any simulation.

Planted netlist faults
~~~~~~~~~~~~~~~~~~~~~~

``make netlist-smoke NETLIST_FAULT=lut`` inverts the truth table of the first LUT,
by name, that drives the D input of a flop of the line byte register of port 0's
transmit MAC, and ``NETLIST_FAULT=output`` ties rgmii_txd[0] low and leaves its
ODDRX1F driving an unused net. Each writes and builds its netlist in a folder of
its own (build/netlist-fault-lut and so on), shares the synthesis of the plain
run, and must make the run fail. In the run below the LUT was
g_port[0].u_tx.u_mac.word_last_LUT4_B_Z_LUT4_D, whose INIT 16'b1111111110101000
became 16'b0000000001010111. The three runs were made on one commit.

=====================  ==========================================================
Netlist                Verdict of make netlist-smoke
=====================  ==========================================================
as synthesized         ``TEST smoke PASS``. The model checked 10 frames, 10
                       grants, 10 decisions, 61 boundaries and 31 counters with
                       no error, and every output pin change matched the RTL
                       copy.
NETLIST_FAULT=lut      ``FAIL netlist: output pins differ from the RTL's 397864
                       times, first at 47944001 ps: rgmii_txd[3] netlist 1 RTL
                       0``. TXD[3] of port 0 differs from the copy's in every
                       tx_clk cycle from 47.9 us on, before any frame, and the
                       model also reports every frame wrong (10 errors, the
                       first ``port 0 frame differs: 71 bytes, model 64``).
NETLIST_FAULT=output   ``FAIL netlist: output pins differ from the RTL's 2119
                       times, first at 606412001 ps: rgmii_txd[0] netlist 0 RTL
                       1``. The first difference is in the preamble of the first
                       frame, and the model reports every frame wrong (10
                       errors, the first ``port 0 frame differs: byte 2 is 4e,
                       model 5e``).
=====================  ==========================================================

A pin difference leads the verdict, ahead of the model's errors and of a
time-out, because it names the fault's effect where the model only sees frames.

Run time
~~~~~~~~

Icarus Verilog 13 was tried first on a bench that held the netlist alone with
free-running input clocks. Its elaboration of the netlist had not finished after
35 minutes and was stopped, so the run uses Verilator. The Verilator build holds
the netlist and the RTL copy (256 C++ files, 230 MB). Its C++ is compiled at -O1,
where make sim keeps Verilator's default of -Os, because g++ took 215 s at -Os and
35 s at -O1 for one 1 MB file of the netlist's evaluation code, and the build has
about 60 files of that size. Files over 2 MB are compiled at -O0, as in make sim.

The plain run was made with ``make netlist-smoke SIM_BUILD_JOBS=4`` in one
invocation from an empty build folder, on the shared machine at a load of 34 to 37
on 15 cores. The two fault runs started once its synthesis was done, found that
stage up to date and ran beside it:

==========================================  ==========  ==========  ==========
Stage                                       Plain       lut         output
==========================================  ==========  ==========  ==========
netlist-synth (scripts/synth.tcl)           509 s       shared      shared
netlist-write                               9 s         11 s        7 s
netlist-build, Verilator                    465 s       443 s       440 s
netlist-build, g++ at -O1, 4 jobs           484 s       431 s       366 s
netlist-run                                 492 s       474 s       383 s
Whole target                                1,960 s     1,362 s     1,199 s
==========================================  ==========  ==========  ==========

The plain run simulated 1.04 ms on one thread, about 2.1 us a second. Together
this is over half an hour, far above the five minutes that make test could take on
top of synthesis, so the run stays in make release.

Planted faults
--------------

CI plants faults in copies of the design and of its flow, and fails unless the
check named for each one fails on it. The faults are the rows of
tests/faults/table.csv:

==========  ==================================================================
Column      Content
==========  ==================================================================
id          F001, F002 and so on, never reused
seed        the seed of the draw that added the row
file        the file that holds the line
module      the enclosing module of an RTL line
block       the enclosing always, if, for, case and begin lines, innermost last
line        the line's code, comment removed and white space collapsed
operator    one of the operators below
before      text of the line that the fault replaces, found exactly once in it
after       the text put in its place
check       the check that must fail on the fault
status      active, or equivalent when the fault was shown to change nothing
note        the reason for an equivalent fault
==========  ==================================================================

``python3 scripts/plant_faults.py draw --seed S --rtl N --flow M`` appends N rows
drawn from the RTL and M from the LPF, scripts/synth.tcl and the nextpnr call of
scripts/full_run.sh. ``--flow-from FILE`` draws the flow rows from that one file,
because the LPF holds nearly every candidate line. It picks lines at random among those that an operator applies
to, and for each line one of its operators:

======================  ============================================================
Operator                Fault
======================  ============================================================
inverted_condition      ``if (c)`` becomes ``if (!(c))``
off_by_one              a constant outside a bit range goes one up or down
swapped_operands        the operands of ``-``, ``<``, ``<=``, ``>``, ``>=`` or the two
                        arms of ``?:`` change places
stuck_enable            a strobe, valid or enable is tied to ``'0`` or ``'1`` where it
                        is assigned or connected
changed_comparison      ``<`` and ``<=`` swap, and so do ``>`` and ``>=``
changed_frequency       a FREQUENCY constraint is scaled by 0.8 or 1.25
changed_io_standard     LVCMOS25 becomes LVCMOS33, LVDS becomes LVCMOS25
moved_pin               a LOCATE moves to an unused ball of the same bank
changed_device          ``--85k``, ``--package CABGA381`` or ``--speed 8`` of nextpnr
                        is changed
dropped_option          ``-nowidelut``, ``hierarchy -check`` or nextpnr's ``--lpf``
                        is removed
======================  ============================================================

A line of a file that has a unit testbench is drawn three times as often as any
other RTL line, because its fault is checked by a unit build rather than a build
of the whole top level. A fault that Verilator cannot elaborate is not added. Each
row gets the cheapest check expected to catch it: the unit testbench that lists
its file (unit:<name>), otherwise one short top-level test (sim:smoke, or
sim:resets_rx and sim:resets_up for the receive ports and the uplink), and the pin
check (pins) for constraints and flow settings.

A row finds its line again by the line's code within its module, and by the
enclosing blocks only when that code occurs more than once, so edits elsewhere in
the file do not move it. A row whose line is no longer found exactly once fails
the run. When its line is renamed, moved or rewritten, the row's line, before and
after are changed so that the same fault follows it. A row leaves the table only
when its fault no longer builds or its logic is deleted, and later draws only add
rows. A fault shown to be equivalent stays, with status equivalent and the reason,
and another row is drawn in its place. A fault that survives its check and is not
equivalent shows a hole in the checks. A test that catches it is then written from
the specification and named in the row's check, with the reason in its note. F005
is such a row: smoke let a wrong credit debit through, and credit_debit catches it.

``make faults`` applies each row to a copy of the repository in a temporary
folder and runs the row's check there. It fails when an active row's check
passes, when a row's line is not found, when a fault no longer builds, or when a
row's check is a known miss. Each check also runs once on an unchanged copy and
must pass there. In ``make test`` these reference runs are left out, because the
suite's own stages run the same checks on the same design, and each row is
counted as a check of its own (faults:F001 and so on). The logs are in
build/faults.

Reset tests
-----------

A reset of core_clk is the card's power-on reset, so the testbench makes it the
way the board would: it forces LOCK of PLL A or PLL B low for a few microseconds
while the PLL model keeps its clocks running. The cycle counter restarts with the
reset, so the harness stops feeding the model while core_rst is held, then finds
cycle zero again and starts a fresh model. Nothing the model knew before the reset
can be true afterwards, and the old model must have no error at that point.

The first-access tests take each release cycle from the design and aim the access
at it, then check that it landed there. A miss fails the test.

==================  ==============================================  ===============================================
Test                Release taken from                              Landed when
==================  ==============================================  ===============================================
first_access_core   u_clock_reset.por_count, 16 cycles ahead, and   exactly three core_clk edges lie between the
                    the fall of core_rst                            first SCK rise at the pin and the fall of
                                                                    core_rst, and the SPI slave shows the bit in
                                                                    the next cycle
first_access_rx     the first stage of u_rx_release going high,     RX_DV on the pins, as the IDDRX1F sampled it,
                    plus the synchronizer's depth in RXC periods,   is low at the last edge with rx_rst high and
                    and rx_rst                                      high at the first edge with it low
first_access_tx     tx_port_reset of the port, the shaper's input   the first grant carries the first mask-stage
                                                                    cycle at or after ten cycles past the first
                                                                    cycle with tx_port_reset low
first_access_up     up_rst                                          the frames ended on the RX pins at least 1 us
                                                                    before the second up_clk reset began, that
                                                                    reset began inside the training after the
                                                                    first, and the three ports show whole frames
                                                                    to the merge after the first up_clk cycle
first_access_in     in_rst of the ingress logic                     the LVDS source is still sending training
                                                                    blocks 1 us after the first in_clk cycle
==================  ==============================================  ===============================================

Once the access has landed, each test checks what the specification promises
for it:

==================  ============================================================
Test                Served when
==================  ============================================================
first_access_rx     the 64-byte frame that starts in the first rx_clk cycle and a
                    200-byte frame behind it are both forwarded in the receive
                    model, matched whole and in order on the uplink, and the
                    receive counters read two forwarded frames on port 5 and
                    nothing else
first_access_up     the frames of ports 6, 2 and 4 are forwarded, the first of
                    them starts on the uplink 0 to 0.5 us after the training that
                    follows the first up_clk cycle, they are the first frames
                    after the release and follow each other as uplink items in
                    the order 2, 4, 6, and the receive counters read one
                    forwarded frame on each of these ports and nothing else
==================  ============================================================

The plusarg +AIM_SHIFT=1 moves each aim by one cycle (one RXC period for a
receive port, one core cycle for SPI, training stopped before the in_clk release,
frames sent after the up_clk reset has begun), and +CORRUPT_EXPECTATION spoils
one expected value in the other tests. Each test fails with either. For
first_access_rx, +AIM_SHIFT=-1 puts the frame's first RX_DV in the last cycle of
the reset, which also fails.

first_access_rx and first_access_up queue their frames on the PHY models like the
receive tests do, so the receive model and the uplink monitor check them as well.

Resets at a frame's edge
~~~~~~~~~~~~~~~~~~~~~~~~

Every dropped frame must be counted exactly once, and the reset table of the
specification (Resets) says how for each domain. The hard cases are the cycles in
which a frame crosses a clock-crossing FIFO or leaves the pins, so four tests put
one domain reset on each cycle of a range around that moment. Each round sends one
frame and makes one reset, and the test finds the rise and the frame's crossing in
the design's own signals. The reset is a RESET_CTRL write placed with
t3_credit_write's helper, aimed from the lag that the previous round measured. A
round that misses the cycle it wanted still counts for the cycle it hit, and a
cycle of the range that no round hits in three attempts per cycle fails the test.

==================== ========================== ===============================================
Test                 Reset and reference        What the frame must be counted as
==================== ========================== ===============================================
resets_in_visible    in_clk (hold of the        a 64-byte frame published to the core side
                     ingress clocking, core     before the reset rose: exactly once in its flow
                     cycles) against V, the     or the ingress drop counters. One not yet
                     first cycle in which the   published: at most once
                     core's first synchronizer
                     stage holds the frame's
                     sop word
resets_tx_last_byte  tx_clk of port 6 (its      sent once, and once as an uncorrectable abort
                     reset synchronizer         exactly when TXD did not show the frame whole
                     output, tx_clk cycles)
                     against L, the cycle in
                     which the frame's last
                     byte is on TXD
resets_tx_visible    tx_clk of port 6 against   as for resets_tx_last_byte, with 200-byte
                     V, the first cycle in      frames
                     which the tx_clk side's
                     first synchronizer stage
                     holds the frame's first
                     word
resets_rx_visible    rx_clk of port 3, then     forwarded when the write side published the
                     up_clk, in rx_clk cycles   64-byte frame and a reset drop otherwise, and
                     of port 3, against P, the  the receive counters as the receive model
                     cycle in which the         predicts them
                     receive FIFO's published
                     pointer moves
==================== ========================== ===============================================

The counts of a round come from a counter monitor in tb/tests/reset_counts.sv.
It adds up the events that the statistics unit takes (the parser's, each queue
manager's and each shaper's handshake, with its amount) and the increments at the
inputs of the global counters (runts, giants, overflows, unclassified frames,
ingress reset drops, and each port's uncorrectable frames). Because a round has only one frame, whatever
the monitor counts in it belongs to that frame. At the end each transmit and
ingress test reads the same counters over SPI and fails when they rose by another
amount than the monitor saw. resets_rx_visible leaves the receive counters to the
receive model.

The tests watch these signals inside the design, so none of them can run on the
netlist:

==================== ============================================================
Test                 Signals
==================== ============================================================
resets_in_visible    u_ingress.u_logic.in_clk, in_rst, fifo_read, fifo_empty,
                     u_clocking.in_hold, u_fifo.write_enable, wr_data, write_ptr,
                     visible_ptr, visible_gray_meta, read_ptr, and
                     u_ingress.rx_valid, rx_sop, rx_eop, rx_cut
resets_tx_last_byte  tx_clk, g_port[6].u_tx.tx_rst, u_tx.u_mac.line_enable and
                     u_clock_reset.tx_request
resets_tx_visible    those of resets_tx_last_byte, and u_tx.fifo_ready,
                     fifo_read, fifo_empty, u_fifo.write_enable, write_ptr,
                     visible_ptr, visible_gray, visible_gray_meta, read_active,
                     read_ptr
resets_rx_visible    g_port[3].u_rx.rx_rst, u_rx.u_fifo.publish_ptr and
                     u_clock_reset.up_rst
all four             parser_ev_valid, parser_ev_ready, queue_ev_* and
                     shaper_ev_* with their flows and amounts, count_runt,
                     count_giant, count_overflow, count_unclassified,
                     count_reset_drop and count_uncorrectable of fh_top
==================== ============================================================

Two of the tests need help from the models. A tx_clk reset as a frame starts
leaves a stub of preamble bytes on TXD, and the PHY model would fail it as a short
preamble. resets_tx_visible therefore sets the PHY's cut_starts_allowed, and a
stub that ends before the first data byte is then counted in cut_starts and left
out of the egress log and the reference model. The receive model would call a
frame that ends at an rx_clk reset edge undecided. With rx_edges_either set, a good
frame that was being received as the reset began and ends within the edge's
uncertainty goes either way, as at an up_clk reset edge: it is forwarded when the
uplink carried it and a reset drop otherwise, and the receive counters must agree.

Results at an in_clk reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

In the first round, without a reset, the frame's first byte left the LVDS source
at core cycle 56,673.88, the write side published its sop word at the in_clk edge
of 56,691.24, V was 56,692 and the reader took the word in V + 1. Each later round
landed where it was aimed:

===============  ==============  ============  ========
Hold from        Sop word        Words read    Counted
===============  ==============  ============  ========
V - 2, V - 1     not published   none          0
V                published       1, then cut   0
V + 1            published       2, then cut   0
V + 2            published       3, then cut   1
V + 3 to V + 5   published       4 to 6        1
===============  ==============  ============  ========

The reader goes on reading for two cycles after hold rises, because the FIFO's
request crosses two flops before the read side stops, and it then closes the frame
with a cut word. When that word is the frame's fourth or a later word, the parser
decides on the frame and it is counted once in its flow. When it comes earlier,
the parser drops the frame without a count, so 2 of the 6 published frames are
lost.
The test fails with "2 of 6 frames published to the core side counted nowhere, in_clk
reset in V+0 (1 of its words read) V+1 (2 of its words read)" and is listed in
tests/known_misses.txt. Note that the loss is not quite the one that reading the
RTL had suggested, a frame that is visible and never read. In every round the
parser had started on the frame, and the lost frame is one that ends in its first
three words.

The two frames reset before publication were counted nowhere either. The reset
table only speaks of the frame that the parser was reading, so the test allows
this, and the README lists it as a gap of the specification.

Results at a tx_clk reset
^^^^^^^^^^^^^^^^^^^^^^^^^

The RESET_CTRL strobe sets the request flop two core cycles later, and the reset
rises at the second tx_clk edge after the request. A rise on an edge belongs to the
cycle that the edge starts, since the MAC's flops take that edge before the reset
reaches them. The simulation's PLL model puts every third core edge on a tx_clk
edge, and a request on such an edge can be taken there or at the next one, so each
round puts the request on a core edge at least 0.5 ns inside the two tx_clk edges
before the wanted rise. L is kept for each phase of m against tx_clk (m mod 3),
because three core cycles take four tx_clk cycles. The frame length went from 64
to 67 bytes over the rounds, which moves L by one cycle against the core edges, and
16 rounds hit all 13 cycles from L - 2 to L + 10. Twelve landed where they were
aimed. One aimed at a phase not yet measured landed a cycle late, and three aimed
at L + 10 from phases without a clear core edge landed in L + 11.

=================  ==========  ======  ==============  =======
Rise in            TXD showed  Sent    Uncorrectable   Verdict
=================  ==========  ======  ==============  =======
L - 2, L - 1       cut         1       1               right
L to L + 11        whole       1       0               right
=================  ==========  ======  ==============  =======

Every frame was counted once as sent, and once more as an uncorrectable abort
exactly when TXD showed it cut, so the test passes.

resets_tx_visible measured, without a reset, the first word published at m + 12
(the send is held in m + 4 and the word is published 8 cycles later) and V at
12.50 core cycles after the frame's mask-stage cycle m, the first read in V + 1
and the first preamble byte in the MAC's line register in V + 4. Its 12 rounds
hit V - 3 to V + 8, one offset each. From V - 3 to V + 4 nothing of the frame
reached TXD, and from V + 5 to V + 8 a stub of preamble bytes did. Every frame
was counted once as sent and once as an uncorrectable abort, so the test passes.

For one tx_clk edge in four no core edge lies 0.5 ns clear of the two edges
before it, so a round aims at the first missing offset that has one. V is
predicted as the first tx_clk edge after the core edge m + 4 + 8, or from the V
already measured at the same phase of m, and every round landed where it was
aimed. A reset that rises at V itself clears the first synchronizer stage in the
same time step, so the test samples the stage's input at the edge and takes the
frame as visible in V. Where no reset rises, that sample must agree with the
stage one picosecond later, or the test fails.
With ``+CORRUPT_EXPECTATION`` the test takes the first reset round's frame as
the opposite of what TXD showed and fails on its count ("reset in V -2 (absent,
taken as the opposite, 1 sent, 1 uncorrectable)") and on the shared sent-counter
check ("flow 192 sent counter rose by 14, the counter monitor saw 13").

Results at rx_clk and up_clk resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Publication came 77.8 rx_clk cycles after the frame's start time on the PHY model.
The rx_clk rounds hit P - 4 to P + 4 and the up_clk rounds P - 6 to P + 4:

=========  ===============  ===================================  =================
Reset      Rise in          Published                            Outcome
=========  ===============  ===================================  =================
rx_clk     P - 4 to P - 2   no                                   reset drop
rx_clk     P - 1            no in two rounds, yes in one         reset drop, or
                                                                 forwarded
rx_clk     P to P + 4       yes                                  forwarded
up_clk     P - 6 to P - 3   no (refused)                         reset drop
up_clk     P - 2 to P + 4   yes                                  forwarded
=========  ===============  ===================================  =================

A frame whose rx_clk reset rose in P - 1 could still be published, because the
write side sees the MAC's reset through two flops, and it was then forwarded and
counted once. The receive model matched 17 frames on the uplink, counted 10 reset
drops and found the 64 receive counters equal to its own, so the test passes.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

With ``+CORRUPT_EXPECTATION`` the register comparison of the counter
monitor is seen to fail in three tests, because one is added to the register
side ("flow 0 and ingress drop counters rose by 6, the counter monitor saw 5" in
resets_in_visible, "flow 192 sent counter rose by 18, the counter monitor saw 17" in
resets_tx_last_byte and the same with 14 and 13 in resets_tx_visible).
resets_tx_visible then also expects the opposite of what TXD showed in its first
round, and resets_rx_visible expects its first placed frame to be unseen by the
MAC. Both checks are seen to fail.

Run time
^^^^^^^^

The four tests simulate about 0.7 to 1.3 ms each. Run with scripts/run_tests.py,
four at a time on the shared machine, resets_tx_last_byte took 152 s,
resets_tx_visible 144 s and resets_rx_visible 87 s, and resets_in_visible 176 s
in a run of ten at a time.

Not covered
^^^^^^^^^^^

* Only 64-byte frames at an in_clk reset. A longer frame is published the same
  way, so its start should behave alike, but the case was not run.
* A frame that is committed in the ingress FIFO, or still in the in_clk pipeline,
  when the in_clk reset rises is lost without a count. The specification does not
  say how it is counted, so no test fails on it.
* One port for each transmit and receive case (ports 6 and 3), at numerology 3,
  with one frame in flight. A second frame waiting behind the first, and a
  double-error frame at the reset, are not run at these edges.
* The outcome of a receive frame at a reset edge is taken from the uplink, so the
  test checks that it was counted once and consistently with its publication, not
  which outcome the specification would choose.

Jumps of the boundary tags
--------------------------

A numerology change or a frame-number load while the card is synchronized makes
the boundary tags jump, and the rollover engine then clears every entry of the
port before its walk (the specification, Window entries and the rollover engine).
tag_jumps checks that a frame numbered after such a jump waits for its own entry
and is sent in its window, and that every frame queued before the jump is counted
once. The reference model clears the entries of every flow in the cycle before
the walk's first write (b + 1) at a boundary whose tag is not the last one plus
one, so it reports a late drop judged on an old tag as an error.

Stimulus
~~~~~~~~

Before lock the test writes PPS_POSITION with 42,929 Ts and arms a load of frame
1. The lock step then puts the card 12,209 Ts into half subframe 22, and the
pulses fall 137 Ts after a boundary at both numerologies the test uses, far from
the 64 cycles in which a step suppresses boundaries. Every symbol number below
follows from that, and the test fails when the design's numbers differ. All
flows have H = 4, O = 0, C = 1,600, a credit rate and burst limit of 2,000 bytes
and 448-byte frames:

=====  ====  ===  ============================================================
Port   Flow  A    Frames
=====  ====  ===  ============================================================
0      31    0    one after each jump, window one boundary after it
1      0     1    one after each jump, window one boundary after it
2      31    0    one after each jump, window three boundaries after it
3      0     1    one after each jump, window three boundaries after it
1      1     1    four before each jump, windows at the next four boundaries
3      1     0    four before each jump, windows at the next four boundaries
=====  ====  ===  ============================================================

The first jump is a change from numerology 3 to 2 at the half-subframe boundary
after lock, where symbol 1287 is followed by 644. The queued frames go three
symbols ahead of it, and CONTROL is written once the parser has decided them.
The second jump is a load of frame 15, armed after the first jump and applied at
the next pulse, inside symbol 666. The first boundary after it is 8479. Each
fresh frame is sent right after the jump boundary, so it reaches the head before
the entry of its own window is written.

Each fresh frame has the parity of the entry that the jump did not write, which
still held a tag of the old count. Without the clear, every difference below
drops the frame as late, as older (below zero) or as more than 80 ahead:

=====================  ===========  ========  ================  ==========
Jump                   Flows        Tags      Old entry's tags  Difference
=====================  ===========  ========  ================  ==========
Numerology 3 to 2      0/31, 1/0    133, 134  7, 8              126
Numerology 3 to 2      2/31, 3/0    135, 136  7, 8              -128
Frame-number load      0/31, 1/0    32, 33    154, 155          -122
Frame-number load      2/31, 3/0    34, 35    154, 155          -120
=====================  ===========  ========  ================  ==========

Checks
~~~~~~

After each jump the test waits for the fourth boundary and requires:

* every fresh frame sent, with its first preamble byte at or after B + O and its
  last byte by B + C, B being the boundary at which its own window opens;
* no late drop of a fresh flow in the drop log after the jump, and the late
  counters of the fresh flows at 0 at the end;
* each queued frame whose window opened before the jump sent, each other one not
  sent, and the frames sent and dropped as late adding up to the four queued.

The counters of all six flows must add up to the frames sent to them (2 and 8),
and the model checks every grant, drop and counter as in the other tests.
+CORRUPT_EXPECTATION checks the fresh frames against a window that closes at B +
300 and expects the first queued frame of each jump to be dropped.

Results
~~~~~~~

On the design before the jump clear (9f29487) the test fails. Every fresh frame
is dropped as late 103 to 314 cycles after the jump boundary, as it reaches the
head, and the model reports 8 errors, the first of them "late drop on port 0 flow 31 not
late: tag 133, entry invalid tag 0 close 0". The test itself reports each fresh
flow as "dropped 1 frames as late" and "frame not sent" and its late counter as
2. The queued frames behave as on the design with the clear.

With the jump clear (merged at 3a39883) the test passes with no model error. The
fresh frames left at these times after the boundary of their window:

=====================  ==========  =================  =================
Jump                   Port/flow   First preamble     Last byte
=====================  ==========  =================  =================
Numerology 3 to 2      0/31        B + 59.3           B + 401.3
Numerology 3 to 2      1/0         B + 35.3           B + 377.3
Numerology 3 to 2      2/31        B + 66.0           B + 408.0
Numerology 3 to 2      3/0         B + 34.5           B + 376.5
Frame-number load      0/31        B + 59.0           B + 401.0
Frame-number load      1/0         B + 35.0           B + 377.0
Frame-number load      2/31        B + 66.5           B + 408.5
Frame-number load      3/0         B + 34.3           B + 376.3
=====================  ==========  =================  =================

Of each jump's queued frames, the two whose windows opened before it were sent
and the other two were dropped as late, on both flows. Under
+CORRUPT_EXPECTATION the test fails with "numerology change: port 0 flow 31 sent
from B+59.3 to B+401.3, outside its window" and "port 1 flow 1 frame for the
window of symbol 1286 sent".

The test simulates about 1.65 ms and took 132 to 135 s. Lock comes at 0.56 ms,
the load needs the pulse after it at 1.06 ms, and the counter reads at the end
take about 0.4 ms, so it cannot be made much shorter with the shortened PPS
period of the testbench.

Not covered
~~~~~~~~~~~

* A frame numbered after a load that reaches the head between the step and the
  first boundary after it. It meets only entries of the old count, and the
  specification lets a drop found then stand.
* A fresh frame left to the scan. Every fresh frame here is judged first by the
  head path, on a port where no other head waits for a drop.
* Other numerology changes, and a load at numerology 0, whose odd tag step
  reverses the parities.

Frames of the running numerology after a CONTROL write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A numerology written to CONTROL takes effect at the next half-subframe boundary
(the specification, Counting Ts). Until then the card runs the old numerology, so
the parser must number each frame in it and the rollover engine must check O and C
against its limits. numerology_change writes CONTROL while the card is
synchronized, about 190 us before a half-subframe boundary, and sends frames of the
old numbering whose windows open and close before that boundary.

Flow 3 of port 1 (global flow 35) has H = 4, O = 0, C = 1,600, and a credit and
share well above its load. Eight frames of 64 to 300 bytes go 1,172 cycles
(12.5 us) apart from the write on, each numbered in the old numerology for target
s + A + 1, so its window opens at the next boundary. Two boundaries after the jump
four more frames go the same way, numbered in the new numerology. The runs are:

========================  ===========  ===  ================================================
Plusargs                  Numerology   A    Other flow
========================  ===========  ===  ================================================
+START_MU=3 +ADVANCE=1    3 to 2       1    none
+START_MU=3 +ADVANCE=2    3 to 2       2    none
+START_MU=2 +ADVANCE=1    2 to 3       1    port 2 flow 5 (global 69) with O = 0, C = 3,000
========================  ===========  ===  ================================================

C = 3,000 lies inside C_max of numerology 2 (3,343) and outside that of
numerology 3 (1,671). The test requires:

* the boundary that ends the half subframe to carry the first symbol of the next
  half subframe in the new numerology, and every window of the old numbering to
  close before it;
* all twelve frames sent, each with its first preamble byte at or after B + O and
  its last byte by B + C, B being the boundary at which its window opens;
* no late drop of flow 35 in the drop log, its sent counter at 12 and its seven
  drop counters at 0, and no unclassified frame;
* STATUS bit 6 clear when read before the boundary, and the design's config_error
  low from two boundaries after synchronization until the boundary. With the other
  flow it must rise within 40 cycles after the boundary strobe, because the walk
  ends in cycle b + 33 and the error register adds a cycle, and STATUS bit 6 and
  CONFIG_ERROR (0x145) must then show it. Without that flow config_error must stay
  low.

+CORRUPT_EXPECTATION checks every window as closing at B + 300, and the run from
numerology 2 then fails with "numerology 2 frame 2 sent from B+274.0 to B+376.0,
outside its window".

The three runs fail when the parser and the rollover engine take the written
numerology at once (runs/faults/2026-12-24-numerology-resets.md).

On the current RTL all three runs pass with no model error. The frames
left at these times after the boundary of their window:

===========  ======================  ======================  ====================
Run          Old numbering           New numbering           config_error
===========  ======================  ======================  ====================
3 to 2, A 1  B + 33.0 to B + 269.3   B + 36.0 to B + 331.3   never set
3 to 2, A 2  B + 33.0 to B + 269.3   B + 36.0 to B + 331.3   never set
2 to 3, A 1  B + 32.5 to B + 376.0   B + 33.3 to B + 264.3   set in b + 35
===========  ======================  ======================  ====================

The latest starts (B + 100.3 and B + 274.0) are second frames of one window at
numerology 2, where two frames 1,172 cycles apart can fall into one symbol. Each
run simulates about 2.06 ms and took 191 to 206 s, three or four at a time.

The checks that config_error rises by b + 40 and stays low without the other flow,
and the two stimulus checks, were not seen to fail. Not run are changes to or from
numerologies 0 and 1, a write less than a symbol before the boundary, the run from
numerology 2 with A = 2, and frames of the other flow. Frames queued across the
jump are the subject of tag_jumps.

Clears that straddle a clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flops that one domain reset clears do not all clear at the same instant. The
in_clk and rx_clk resets are asserted asynchronously, so their clears can land on
both sides of a clock edge. The tx_clk and up_clk resets come from domain_reset,
which takes the host's request through a two-flop synchronizer, so they assert
just after an edge of their own clock and all their clears land before the next
edge, as long as the reset net meets its timing in that clock. In a zero-delay
simulation every clear lands at once, which hides a register outside the reset
that loads from flops inside it. Two such registers cross into core_clk: the
transmit port's finished-frame count (X7 in the clock and reset plan), which
power-on reset alone clears and which steps on tx_mac's line_last, and the in_clk
totals of event_transfer (X2), which add the runt count and the bad block flag of
the framer and the trainer.

The benches therefore clear chosen flops apart in time. event_reset_skew and the
rx_clk trials of rx_reset_skew clear some flops 0.2 ns before one clock edge and
the rest 0.2 ns after it. tx_reset_skew and the up_clk trials of
rx_reset_skew take the reset from domain_reset itself and model the routed skew
behind it. The request rises 0.2 ns before the aimed edge, the early flops clear
when domain_reset's output rises, and the reset input of the design and every
other flop clear 0.4 ns later, through a transport delay (ecp5_transport_delay).
A reset that the request asserts at once then straddles the aimed edge. The
synchronized reset asserts just after the second edge after the request, and all
its clears land before the third.

The receive port's counts and FIFO pointers load only from flops on power-on
reset, but the decisions behind them read flops that the rx_clk and up_clk resets
clear: the MAC's end decision and the FIFO's forwarded and cut counts. A skewed
clear there leaves the counts whole, because they load from the power-on flops,
but it could count a frame under another kind. A third testbench, rx_reset_skew,
aims skewed clears at those decisions.

Transmit port
^^^^^^^^^^^^^

tests/unit/tx_reset_skew builds tx_port with its MAC and sends frames of 64 to
120 bytes. Each frame starts a little sooner than the wire time of the one before,
so the MAC runs back to back and the TX FIFO holds about two frames, as it does
behind the shaper. count_cut counts modulo 16, so a FIFO full of frames would
overflow it. tx_rst comes from domain_reset on tx_clk with core_rst as its base
reset. In each trial the bench raises the request 0.2 ns before the aimed tx_clk
edge. When domain_reset's output rises, the bench forces one of the MAC's flops
to its reset value, and the flop chosen gives the clear order: u_mac.state
(MAC_IDLE), u_mac.line_enable or u_mac.line_final. The port's tx_rst follows
0.4 ns later, and the force is lifted once the reset holds the flop. The aimed
edges are counted from S, the edge that loads the frame's first preamble byte,
for a frame of L bytes:

=================  ===============  ==================================
Aimed edge         Edge             line_enable, line_final before it
=================  ===============  ==================================
preamble           S + 1 to S + 7   1, 0
data               S + 10 to        1, 0
                   S + L + 6
loads last byte    S + L + 7        1, 0
takes last byte    S + L + 8        1, 1
after last byte    S + L + 9        0, 0
=================  ===============  ==================================

The frame is cut on TXD when every clear lands before S + L + 8, the edge at
which the output cells take its last byte, and whole when every clear lands after
it. When the clears straddle that edge, the frame is cut only if line_enable
cleared first. With the synchronized reset the clears land after S + L + 8 from
the loads-last-byte aim on, so only the preamble and data aims cut the frame.

Every pair of order and edge gets 32 trials. The trial waits for a frame that
starts while the finished count has a chosen value, and the values go round
twice, so the count at the aimed edge takes all 16 values in every row, the steps
from 7 to 8 and from 15 to 0 included. The bench checks:

* count_cut over the trial equals the frames that the port took and TXD did not
  show whole;
* finished_gray changes at most one bit at any tx_clk edge;
* finished_gray moves exactly once for each frame that TXD showed whole, at the
  edge that takes its last byte or within two edges after it, and never for a
  cut frame or outside a frame;
* line_enable and line_final just before the aimed edge are as in the table
  above, so a trial that missed its edge fails;
* the aimed frame leaves TXD cut or whole as the edges at which its clears landed
  predict.

finished_gray, line_enable and line_final are read by their hierarchical names.
Everything else is taken from the pins and count_cut.

On the current RTL the bench passes with no miscounted trial and no bad move in
any row (3,652 frames taken, 3,115 whole on TXD, 537 counted cut against 537
expected):

=================  ===============  ======  ===  ==========  =========
Clears             Aimed edge       Trials  Cut  Miscounted  Bad moves
=================  ===============  ======  ===  ==========  =========
every order        preamble         96      96   0           0
every order        data             96      96   0           0
every order        loads last byte  96      0    0           0
every order        takes last byte  96      0    0           0
every order        after last byte  96      0    0           0
=================  ===============  ======  ===  ==========  =========

.. code-block:: text

   TEST unit_tx_reset_skew PASS

The bench fails when the reset asserts at the request, with the line_final-first
clears at the edge that takes the last byte counted cut although the frame left
TXD whole (runs/faults/2026-12-24-numerology-resets.md).

When line_last was decoded as line_enable with state MAC_IDLE or MAC_SKIP and
the count loaded on it directly, the bench of the two orders state first and
line_enable first failed, with a reset that the request asserted at once, in
every trial in which state clears first at a preamble, data or loads-last-byte
edge. line_last was then high between the two clears, so the edge counted the cut
frame as finished, and count_cut came one short:

=================  ===============  ======  ===  ==========  =========
Clears             Aimed edge       Trials  Cut  Miscounted  Bad moves
=================  ===============  ======  ===  ==========  =========
state first        preamble         32      32   32          32
state first        data             32      32   32          32
state first        loads last byte  32      32   32          32
state first        takes last byte  32      0    0           0
state first        after last byte  32      0    0           0
line_enable first  preamble         32      32   0           0
line_enable first  data             32      32   0           0
line_enable first  loads last byte  32      32   0           0
line_enable first  takes last byte  32      32   0           0
line_enable first  after last byte  32      0    0           0
=================  ===============  ======  ===  ==========  =========

.. code-block:: text

   ERROR 14421600: finished_gray moved 1 times for a frame that the reset cut
   ERROR 14831073: state first, preamble, count 0: count_cut added 1, TXD expects 2
   TEST unit_tx_reset_skew FAIL 193 errors, first at 14421600: finished_gray moved 1 times for a frame that the reset cut

line_last is now the AND of line_enable and line_final, two flops that reset to
0, so a skewed clear can only lower it, and frame_finished samples it so that the
count steps from that one flop an edge later. Lowering it is still wrong when
line_enable clears after the edge, which is the line_final-first case above, and
only a reset whose clears all land between the same two edges avoids that.

A torn load of the binary count, with some bits at 7 and others at 8, cannot
happen in this simulation, because a register always loads whole. The bench
catches the condition for it instead, a move of the count at the edge that the
reset straddles.

In-clk drop counts
^^^^^^^^^^^^^^^^^^

tests/unit/event_reset_skew builds four copies of event_transfer on the same
stimulus. Each copy has its own source flops, as ingress_logic has them: the two
bits of the framer's runt count, its bad block flag and the trainer's link_up,
which drive runt_events, bad_block and link_up_in. The in_clk reset clears them in
a different placement for each copy: all after the aimed edge, all before it, runt
bit 0 and bad_block first, or runt bit 1 and link_up first.

Each of the 12 cases starts from power-on reset, brings the runt and bad block
totals to chosen values (0x0F, 0x7F, 0xFF, 0x0E, 0xFE, 0x3E, 0x01, 0x02, 0x10 and
others), and loads one or two runts and a bad block into the source flops at the
edge before the aimed one. Two cases have no event pending. A register that
loads different values depending on which side of the edge the clears land can
take each bit from either value in the device, so 0x0F or 0x10 can become 0x1F or
0x00, and the core side would release the false difference. The bench therefore
fails when a copy's total after the aimed edge is more than one bit away from
that of the all-after copy. It also fails when the core side of a copy counts
other than the events that its inputs presented at the in_clk edges.

When the totals added the inputs directly (with the AND of bad_block and
link_up_in formed in ingress_logic and in the bench), 16 of the 24 totals
differed by more than one bit between the all-before and all-after copies, and
12 of 24 for each skewed copy. The runt total of 0x0E with one runt pending
differed by one bit and passed, as did the cases with nothing pending. The core
side counted exactly the presented events in every copy.

.. code-block:: text

   ERROR 290271: runt total 0f + 1: all before loads 0f, all after loads 10, 5 bits apart
   ERROR 2650035: bad block total ff + 1: all before loads ff, all after loads 00, 8 bits apart
   TEST unit_event_reset_skew FAIL 40 errors, first at 290271: runt total 0f + 1: all before loads 0f, all after loads 10, 5 bits apart

Each input is now sampled by a flop of its own that power-on reset alone clears,
and the totals add the sampled copies a cycle later. Every copy's totals then
hold their old values at the aimed edge, the event reaches them an edge later in
the copies whose flops it reached, and the bench passes with no total that could
tear and the core side equal to the presented events:

.. code-block:: text

   runts 0f + 1, bad blocks 07 + 1: totals after the edge 0f 0f 0f 0f and 07 07 07 07
   all before: 0 totals of 24 could tear
   TEST unit_event_reset_skew PASS

The totals are read as u_events.total, a name set once at the top of the bench.
The bench models the source flops, not ingress_logic itself, and event_transfer
has no in_clk reset of its own to model.

Receive port
^^^^^^^^^^^^

tests/unit/rx_reset_skew builds eight copies of rx_port on the same RGMII pins,
clocks and resets. Each copy is read by its own model of the merge, which takes a
whole frame a word a cycle once its read flop rises and waits four cycles (a
training block) before the next. The model passes each frame's last word through
three link stages on up_rst, standing for the merge's word and lane registers and
uplink_tx's lane register, and the serializers take it from the third. In each
trial the bench forces chosen flops of every copy to their reset values early and
lifts the forces once the reset holds the flops. Copy 0 takes no early clear and
copy 1 every clear early. The other six draw theirs afresh for each trial, and
each flop is then left alone, cleared whole, or cleared in a random choice of its
bits.

In an rx_clk trial the early clears land 0.2 ns before the aimed edge and the
bench raises the rx_clk reset 0.2 ns after it. In an up_clk trial up_rst comes
from domain_reset on up_clk with core_rst as its base reset, and the bench raises
the request 0.2 ns before the aimed edge. The early clears land when
domain_reset's output rises, and up_rst, which clears the copies and the models'
other flops, follows 0.4 ns later. At that moment the bench also forces every
flop that it cleared in part to its whole reset value, because the force would
otherwise keep the bits that the early clear missed until the next edge.

On the up_clk side the flops are the FIFO's flops on rd_domain_rst (rd_running,
up_word_valid, up_frame_ready and both last_marker flops) and the model's read
flop and link stages. On the rx_clk side the bench does not assume which flops
the reset clears. It raises the reset between two edges in mid-frame and keeps
those of the MAC's running, state, error_seen, length, crc, word and word_fill
that take their reset value at once. On the current RTL these are running and
state, and on the RTL before 9df94f9 all seven.

The rx_clk trials aim at edges D - 2 to D + 3, where D is the edge at which the
MAC first takes RX_DV low after the frame, four edges after the pins show it.
Eight kinds of frame get four rounds each:

=========  ===================================================  =============
Kind       Frame                                                Counted as
=========  ===================================================  =============
good       64 to 100 bytes                                      forwarded
RX_ER      80 bytes, RX_ER on one byte                          error
no SFD     80 bytes, 0x57 in place of the SFD                   error
runt       40 to 63 bytes, good FCS                             runt
giant      1,600 bytes, good FCS over all of them               giant
bad FCS    64 to 100 bytes                                      bad FCS
overflow   300 bytes, FIFO holding 1,010 words, merges stalled  overflow
refused    64 to 100 bytes while up_clk is in reset             reset drop
=========  ===================================================  =============

The up_clk trials let two frames, A and B, wait whole in every FIFO and start
the merge models together, so A's first word is taken at edge f. They aim at
every edge from f - 1 to four edges after A's last take, with A of 64 to 67
bytes (16 or 17 words).

The bench checks that:

* every copy counts the aimed frame once, under its own kind or as a reset drop,
  and nothing else, and in an up_clk trial counts A and B as two forwarded, or as
  one forwarded and one cut;
* copy 0 counts what the specification gives for a reset at that edge, which is a
  reset drop before D and the frame's own kind from D on, and in an up_clk trial
  a cut when up_rst rose after the edge of A's first take and before the edge at
  which the serializers take its last word, three edges after its take;
* every frame that a merge model reads whole was sent with exactly those bytes,
  and is read once;
* each count of count_gray steps only to its successor at an edge of its own
  clock, and read_gray changes at most one bit an up_clk edge;
* no count of count_gray and neither FIFO pointer (publish_gray, read_gray) moves
  at the aimed edge in one copy while it holds in copy 0, or the reverse, since
  its bits could then load apart in the device;
* in an up_clk trial the forwarded count of every copy equals the frames whose
  last word reached its serializers whole;
* the aim landed, from RX_DV at copy 0's MAC just before the aimed edge and from
  the words that copy 0's merge model had taken, and every copy agrees with copy
  0 before the clears.

On the current RTL the bench passes. Every edge but D gives one outcome in every
copy. At D the copies split between the frame's own kind and a reset drop,
depending on whether the clears before the edge took the state to IDLE:

===============  ======  ========  ==========  =====
Aimed edge       Copies  Own kind  Reset drop  Wrong
===============  ======  ========  ==========  =====
D - 2, D - 1     448     0         448         0
D                224     113       111         0
D + 1 to D + 3   672     672       0           0
===============  ======  ========  ==========  =====

The refused frame is left out of this table, because its own kind is the reset
drop. It counted one reset drop in all 192 of its copies.

In the up_clk trials the reset asserts just after the second edge after the
request, so A is cut from the f - 1 aim on, and it is forwarded from the last + 2
aim on, because up_rst then rises after the serializers took its last word. Every
copy's counts agree with its link:

=================  ======  =========  ===  ==================  ======================
up_clk aimed edge  Copies  Forwarded  Cut  Cut, whole on link  Forwarded, cut on link
=================  ======  =========  ===  ==================  ======================
f - 1              32      0          32   0                   0
first word         32      0          32   0                   0
middle words       448     0          448  0                   0
last word          32      0          32   0                   0
last + 1           32      0          32   0                   0
last + 2           32      32         0    0                   0
last + 3           32      32         0    0                   0
last + 4           32      32         0    0                   0
=================  ======  =========  ===  ==================  ======================

.. code-block:: text

   rx_clk reset clears in the MAC: running state
   364 frames made, 0 tear conditions
   TEST unit_rx_reset_skew PASS

The bench fails when the up_clk reset asserts at the request, at last + 3, where
the serializers take A's last word (runs/faults/2026-12-24-numerology-resets.md).

On the receive port as it was before 9df94f9 (rx_mac, rx_frame_fifo and rx_port
of 9df94f9^ in a copy outside the repository) the bench fails with 61 errors. The
probe finds all seven MAC flops cleared by the rx_clk reset. Every edge but D
passes, and at D 59 of the 256 copies counted the frame under another kind. With
length, crc or error_seen cleared before the state, a good frame became a runt or
a bad FCS. A frame without an SFD became a runt when only bit 0 of state cleared
first, because BAD then reads as FRAME_BYTES. A giant passed once, when a few bits
of its saturated length cleared and left a length in range, and its first 1,518
bytes were forwarded:

=========  ======  ==========================================
Kind       Wrong   Counted as
=========  ======  ==========================================
good       13      7 runt, 6 bad FCS
RX_ER      5       3 runt, 2 bad FCS
no SFD     3       3 runt
runt       0
giant      9       4 runt, 4 bad FCS, 1 forwarded
bad FCS    5       5 runt
overflow   14      8 runt, 6 bad FCS
refused    10      6 runt, 4 bad FCS
=========  ======  ==========================================

.. code-block:: text

   ERROR 21882445: good at D+0: copy 3 (running 1, length 7ff) counted runt 1, expected one forwarded or one reset drop
   ERROR 38967403: copy 7: the merge read 89 bytes that are no frame sent (first bytes 16)
   ERROR 440320597: copy 5: the merge read 1518 bytes that are no frame sent (first bytes 118)
   ERROR 440673895: giant at D+0: copy 5 (running 1, error_seen 1, length 99) counted forwarded 1, expected one giant or one reset drop
   TEST unit_rx_reset_skew FAIL 61 errors, first at 21882445: good at D+0: copy 3 (running 1, length 7ff) counted runt 1, expected one forwarded or one reset drop

The second line is a good frame of 89 bytes that was counted as forwarded and
read with its last byte changed, so its last word was written wrong. The copy's
clears were not printed, because the count itself was allowed, and we take it
that bits of the MAC's word register cleared before the edge. The third line is
the giant, read as the first 1,518 of its 1,600 bytes. The up_clk trials passed
on that RTL too, with a reset that the request asserted at once and only copy 0
checked against the link, and 6 and 7 copies were apart from the link at last + 3.
Its fault on that side was two flops (took and took_by_merge, then
count_forwarded and count_cut) that sampled one signal which the reset changes.
In a zero-delay simulation two flops always sample one signal alike, so no bench
of this kind can show it.

The flop names are set once at the top of the bench (u_port.u_mac and
u_port.u_fifo of each copy). Not covered here:

* an rx_clk reset aimed at the start of a frame, or a frame in the first cycle
  after a release (tests/unit/rx_port runs that without skew);
* an up_clk reset aimed at a frame arriving at the write side, whose view of
  rd_running crosses into rx_clk (the refused frame has its up_clk reset without
  skew);
* a flop that the rx_clk reset clears in the MAC but that is not among the
  probe's candidates.

Ingress FIFO
^^^^^^^^^^^^

An in_clk reset reaches the ingress FIFO's write side at any instant, and the
read side learns of it through the request synchronizer (request_seen_rd) while
it keeps sampling the write side's visible Gray pointer through its own two
flops. Nothing in the routed design makes the two arrive at the same core_clk
edge. If the pointer changes at the reset and the request comes an edge later,
the read side is still active while it compares against the changed pointer, and
it reads a word that was never committed.

tests/unit/ingress_reset_skew builds frame_writer, async_fifo and frame_reader
as ingress_logic wires them, with core_clk at 93.75 MHz and in_clk at 150 MHz.
in_clk stops in the middle of each reset and comes back at a random phase. The
source sends a word every second in_clk cycle in frames of 8 to 180 words. A
fifth of the frames are runts that the writer rewinds, and a tenth of the rest
carry the abort flag on their last word. Each run makes 148 resets.
Of the first 108, in mid-traffic, half come within 8 ns of a hand-off, so that
some frames are handed but not yet started. The next 32 come with the FIFO
drained and idle after frames, and the last 8 are hand-off trials in traffic.
In every idle reset of the runs below the visible pointer stood at the commit
pointer and was not zero. The first nine skew kinds take turns in the traffic
resets, 12 trials each, and the first eight also in the idle ones, which gives
them 16 trials each. A stray write needs a frame in flight, so that kind has no
idle trials. The hand-off trials come last so that the earlier trials draw the
same random numbers as before they were added.

In the first four kinds in_hold rises at a random instant, and the skew is put at
E1, the first core edge after it. A late signal is modelled by writing its old
value back into its first synchronizer flop just after E1. Only bits that the
reset actually changed are put back, so a pointer that the reset leaves alone is
never torn.

In the six edge kinds in_hold rises 0.02 to 0.18 ns (random) before an in_clk
edge, the landing edge, and the request is late at E1 as above. A chosen part of
the flops that in_rst clears on the write side keep their old value past the
landing edge, so the flops that sample at that edge see old and cleared values
mixed. A late flop is written with its old value in its late bits and its reset
value in the rest 1 ps after in_hold rises and again 1 ps after the landing edge,
and with its reset value 0.2 ns after that edge. We write the flops rather than
force them because with force statements on the pointers or on frame_writer's
flops the bench failed under Verilator 5.046 from the first frame, before any
reset. The source still presents a word at an edge less than 1 ns after in_hold
rises, as from a link flop that the reset reaches late, so the landing edge can
carry a write and a commit.

The stray-write kind aims at the registered block RAM write. The RAM takes a
write one edge after async_fifo registers it (memory_write, memory_address and
memory_data), and write_ptr can be torn at the landing edge while wr_ready and
the writer still accept a word. The registered address is then any value whose
set bits are a subset of those of the old write_ptr. If no reset stopped
memory_write, the RAM would write the word presented at the landing edge at that
address an edge later. With the request one core edge late, the core reads at
E1, E2 and E3, and the reads at E2 and E3 always come after that write. The
bench therefore waits for a landing edge at which the source presents a word
from the ninth on of a frame (so it neither rewinds nor steps handed_gray) and
the address of the word that the core will read at E2 or E3 is such a subset.
For example, with write_ptr at 194 (binary 11000010) and the core due to read
190, 191 and 192 at E1 to E3, the bit of value 2 clears before the edge and the
registered write goes to 192. wr_ready, the other write_ptr bits and all the
writer's flops are late, every other flop clears before the edge, and the
request is late at E1.

The hand-off kind aims at the commit of a frame's eighth word. A frame is
handed in the in_clk cycle in which that word commits, and frame_writer steps
handed_gray there. The landing edge is the first in_clk edge that sees in_rst
high. If wr_ready and the writer's flops are still at their old values there,
the eighth word commits and handed_gray steps, and the specification then counts
the frame once as a cut marker, since its words never become visible. A
hand-off trial waits for a landing edge at which the source presents word 7 of a
legal frame that the writer is taking (word_index 7, open and writing high, the
port idle between words 6 and 7). wr_ready and all the writer's flops are late,
every other flop clears before the edge, and the request is late at E1. In the
other edge kinds the same step can happen when the writer's flops happen to be
late on an eighth word, but none was drawn on the seeds below.

The source's nonblocking assignments run as blocking ones under Verilator (its
INITIALDLY warning), so the writer takes each word at the edge that presents it.
The stray-write and hand-off aims rely on that order, and the bench is only run
under Verilator.

=======================  ============================================================
Skew                     At E1, or at the landing edge
=======================  ============================================================
none                     nothing changed
request late             the request synchronizer's first flop back to 0
request and bits late    the request as above, and a random part of the pointer
                         bits that the reset changed back to their old values in
                         visible_gray_meta
bits late                the pointer bits as above, with the request on time
edge, ready late         wr_ready late, every other flop cleared before the edge
edge, FIFO flops late    each FIFO flop late with even odds, a random part of the
                         bits of each late register
edge, writer flops late  the same over frame_writer's flops
edge, all flops late     the same over both lists
edge, stray write        wr_ready, frame_writer's flops and part of write_ptr late,
                         at an edge chosen as above
edge, hand-off           wr_ready and frame_writer's flops late, at an edge that
                         presents a frame's eighth word
=======================  ============================================================

The flops are listed once at the top of the bench with their width and reset
value. A path that no longer exists stops the build:

==========================  =====  =====  ======
Flop                        Width  Reset  List
==========================  =====  =====  ======
u_fifo.write_request        1      1      FIFO
u_fifo.write_ack            1      0      FIFO
u_fifo.wr_ready             1      0      FIFO
u_fifo.u_hold_to_wr.stages  2      0      FIFO
u_fifo.write_ptr            10     0      FIFO
u_fifo.commit_ptr           10     0      FIFO
u_fifo.read_gray_meta       10     0      FIFO
u_fifo.read_gray_wr         10     0      FIFO
u_fifo.read_ptr_wr          10     0      FIFO
u_fifo.wr_free              10     512    FIFO
u_writer.open               1      0      writer
u_writer.writing            1      0      writer
u_writer.word_index         4      0      writer
u_writer.wrote              2      0      writer
u_writer.free_at_least      3      0      writer
==========================  =====  =====  ======

The writer flops are those that feed fifo_write, fifo_commit and fifo_rewind.
fifo_data comes from the source and not from a flop that in_rst clears.
visible_ptr, visible_gray, commit_seen and handed_gray are not cleared by in_rst.
memory_write is, but it is not in the list, because a clear that comes late at
the landing edge still comes long before the next edge. The bench never writes
any of them.

The bench keeps its own record of the FIFO from the writer's port. A word becomes
readable at its commit, in write order, and what is still unread is dropped at
the first core edge at which the read side holds. It checks that:

* every word read is the next readable word, so nothing rewound, uncommitted,
  lost in a reset or already read is ever read;
* every word read has all 71 bits that were written for it, so a RAM word
  overwritten by a stray write is caught;
* handed_gray never steps at an in_clk edge after the landing edge while in_rst
  is high;
* a step of handed_gray at the landing edge comes with word 7 of a frame at the
  port, and that frame is then recorded as handed, with all its words lost
  uncommitted, so the checks below require exactly one cut marker for it;
* every frame that frame_reader starts was handed, and starts once;
* every word of a started frame follows in order, and a frame that ends with
  its last word has its full length;
* every cut marker (a one-word frame with rx_sop and rx_cut) belongs to a
  handed frame that was neither started nor counted;
* once the writer is ready again after a reset, every frame handed before it or
  at its landing edge is whole, closed as cut or marked;
* rx_cut comes exactly as often as handed frames were lost;
* in_hold rose between 0.019 and 0.181 ns before the landing edge;
* in every stray-write trial, the word aimed at was read after the edge at
  which the RAM would take the stray write;
* in every hand-off trial, handed_gray stepped at the landing edge.

The bench passes on the RTL of this revision with the default seed and seeds 1
to 6 (+SEED=n). No reset failed in those seven runs. In each of them the word
aimed at was read after the stray write's edge in all 12 stray-write trials, and
handed_gray stepped at the landing edge in all 8 hand-off trials and in no other
reset. On every seed the rows of the first nine kinds are the same as with the
bench before the hand-off trials were added, and the run has 8 more cut markers.
With the default seed:

=======================  ======  ===============  ====  =======  ======  =====================  ======
Skew                     Trials  Pointer cleared  Torn  Stepped  Handed  Reads before the hold  Failed
=======================  ======  ===============  ====  =======  ======  =====================  ======
none                     16      0                0     0        0       8                      0
request late             16      0                0     0        0       16                     0
request and bits late    16      0                0     0        0       17                     0
bits late                16      0                0     0        0       8                      0
edge, ready late         16      0                16    7        0       17                     0
edge, FIFO flops late    16      0                16    5        0       18                     0
edge, writer flops late  16      0                15    0        0       15                     0
edge, all flops late     16      0                16    3        0       22                     0
edge, stray write        12      0                12    12       0       36                     0
edge, hand-off           8       0                8     0        8       0                      0
=======================  ======  ===============  ====  =======  ======  =====================  ======

Torn counts the trials in which some late bit differed from its reset value.
Stepped counts the trials in which visible_gray changed at the landing edge, and
Handed those in which handed_gray did. The reads before the hold are reads of
committed words between the reset and the read side's hold, which the
specification allows. The hand-off trials read nothing in that window on any of
the seven seeds. With the default seed the run handed 1,152 frames, 1,048 of
which arrived whole, and sent 36 cut markers.

The bench was run on two older forms of async_fifo, each built from a copy
outside the repository. With memory_write registered without a reset, the
stray-write trials fail and no other trial does, on all seven seeds. The
hand-off trials pass there, and as at this RTL they read no word between the
reset and the hold:

=======  ===============  ======  ===================================================================
Seed     Resets failed    Errors  First error
=======  ===============  ======  ===================================================================
default  12 of 148        24      ``read frame 52 word 29 (never written) where frame 52 word 27 was next``
1        12 of 148        24      ``read frame 100 word 12 (never written) where frame 100 word 4 was next``
2        12 of 148        28      ``read frame 72 word 32 (never written) where frame 72 word 28 was next``
3        12 of 148        28      ``read frame 94 word 28 (never written) where frame 94 word 24 was next``
4        12 of 148        24      ``read frame 103 word 36 (never written) where frame 103 word 34 was next``
5        12 of 148        25      ``read frame 100 word 12 (never written) where frame 100 word 5 was next``
6        12 of 148        24      ``read frame 125 word 11 (never written) where frame 125 word 4 was next``
=======  ===============  ======  ===================================================================

The errors printed (the first 20 of each run) come from the FIFO read check and
from the checks on frame_reader's output, which see the frame out of order or cut
short. The word read is the one presented at the landing edge, which the bench
does not count as written because in_rst was already high.

On the FIFO of 9132eda, where the visible pointer stepped towards commit_ptr
itself, the bench without the stray-write kind failed 8 to 12 of its 128 resets
per seed (default and 1 to 6). Every failed trial was an edge trial with
wr_ready late, where visible_gray stepped over the word at the cleared commit
pointer, and the first errors read like ``read past the last commit took frame
91 word 0, a word lost uncommitted in a reset`` (seed 1). The bench as it is now
fails there on 28 to 33 of 148 resets per seed. Of these, 12 are the stray-write
trials, since that FIFO has no reset on memory_write either, and 8 are the
hand-off trials, in which the visible pointer steps over the words of the frame
handed at the landing edge (``read past the last commit took frame 1327 word 0,
a word lost uncommitted in a reset``, default seed).

The bench also fails on a FIFO whose in_clk reset clears visible_ptr and
visible_gray at once, in trials with a late request and at idle resets
(runs/faults/2026-12-24-numerology-resets.md). That run was made before the edge
kinds were added.

The bench models a skew of one core edge at E1 only, and a late flop keeps its
old value until 0.2 ns after the landing edge rather than loading at it. A
request later than one edge, skew at the release of the reset, and core_clk
resets are not covered here.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Besides the failures above, each check was run once on a bad input, with a copy
of the design or bench outside the repository. The rows of the tx_clk aim, the
TXD outcome and the two up_clk checks against the link were run on the benches
with their resets from domain_reset, and the others on the benches as they were
with a reset that the request asserted at once:

=============================  ==========================================  =====================================================================
Check                          Bad input                                   Result
=============================  ==========================================  =====================================================================
finished_gray one bit an edge  frame_finished, finished_count and          ``finished_gray stepped from 0111 to 0000 at one tx_clk edge``
                               finished_gray also cleared by tx_rst
no move outside a frame        the same                                    ``finished_gray moved from 0010 to 0000 with no frame ending``
landing of the tx_clk aim      the takes-last-byte aim one edge early      ``state first, takes last byte: line_enable 1 and line_final 0 before
                                                                           the aimed edge, the aim expects 1 and 1``
TXD outcome from the clears    the take edge predicted at S + L + 7        ``line_final first, data: the aimed frame left TXD cut, the edges of
                                                                           the clears make it whole``
core-side event count          count_runt one higher at the first release  ``runt total 0f + 1, all after: core side counted 17 runts, the
                               after power-on reset                        inputs presented 16``
total loads apart              the runt total adding runt_events instead   ``runt total 0f + 1: all before loads 0f, all after loads 10, 5 bits
                               of its sampled copy                         apart``
receive copy 0 as specified    the bench's pin-to-MAC depth set to 3, and  ``good at D+0: copy 0 counted reset drop 1, expected one forwarded``
                               the up_clk aim one edge late
landing of the rx_clk aim      the same                                    ``good at D+0: RX_DV at the MAC before the aimed edge was 1, the aim
                                                                           expects 0``
landing of the up_clk aim      the same                                    ``take of 16 words at f+0 (first word): copy 0 had taken 2 words at
                                                                           the aimed edge, the aim expects 1``
copies in step                 words_taken not cleared before an rx_clk    ``good at D+1: copy 1 out of step with copy 0 before the aimed edge``
                               trial
receive Gray counts            rx_port's gray loaded with the binary       ``copy 4: forwarded count stepped from Gray 0001 to 0010 at one edge``
                               count
read_gray one bit an edge      read_gray loaded with the binary pointer    ``copy 4: read_gray stepped from 00000000001 to 00000000010 at one
                                                                           up_clk edge``
equal moves at the aimed edge  the rx_clk counts of rx_port enabled only   ``RX_ER at D+1: error count held at the aimed edge in copy 2 (running
                               while the MAC's running is high             1) but moved in copy 0``
every copy's count and link    marker_through and the count one stage      ``take of 16 words at f+16 (last + 1): copy 0 (none early) counted 2
                               early, at c + 2                             forwarded, 1 frames reached the serializers whole``, and the same in
                                                                           copies 1 to 7
copy 0's cut from its clears   A's first take predicted one edge early     ``take of 16 words at f+16 (last + 1): copy 0 counted forwarded 1
                                                                           uplink cut 1, expected two forwarded``
probe away from reset values   the probe frame without RX_ER               ``probe: error_seen already at its reset value in mid-frame``
probe finds a cleared flop     the MAC's sequencer on power-on reset only  ``probe: the rx_clk reset clears none of the MAC's candidates``
probe frame counted            count_reset only for refused frames         ``probe: copy 0 counted nothing for the frame cut in mid-frame``
FIFOs read empty               up_frame_ready held high                    ``probe: copy 0 still holds a frame``, then ``TEST unit_rx_reset_skew
                                                                           FAIL time-out`` at 5 ms
FIFOs ready for a trial        up_frame_ready held low                     ``take of 16 words at f-1 (before first take): copy 0 not ready to
                                                                           read``
overflow fill and drain        the FIFO full at 1,000 words                ``overflow fill: copy 0 counted overflow 1`` and ``overflow drain: copy
                                                                           0 counted forwarded 5 for the three waiting frames``
start-up                       rx_request held high                        ``copy 0: rx_clk domain still in reset after start-up``
ingress reads against commits  visible_next following write_ptr rather     ``read past the last commit took frame 1 word 0, a word written but not
                               than commit_ptr                             committed``
ingress frames settled         frame_reader's send_unstarted tied to 0     ``reset 5: frame 65 was handed before it but is neither whole nor
                                                                           counted cut``
ingress words as written       async_fifo inverting bit 69 of every word   ``read frame 1 word 5 with flags 0000000, written with 0100000``
                               with index 5 on its way into the RAM
ingress handed count in reset  frame_writer also stepping handed_gray at   ``handed count stepped from 00 to 01 at the landing edge without an
                               every edge with rst and in_valid high       eighth word at the port (frame 29 word 3, valid 1)``
handed count after landing     frame_writer stepping handed_gray one edge  ``handed count stepped from 01 to 11 at an in_clk edge after the
                               after the eighth word commits, from a flop  landing edge, frame 1352 word 7 at the port``, and in every hand-off
                               that in_rst does not clear                  trial ``reset 140: handed_gray held at the landing edge aimed at an
                                                                           eighth word``
landing hand-off marked        frame_reader's send_unstarted tied to 0,    all 8 hand-off trials fail, the first with ``reset 140: frame 1352
                               with the bench printing up to 100 errors    was handed before it but is neither whole nor counted cut``
landing of the in_clk reset    the aim 0.3 ns earlier                      ``reset 4: in_hold rose 0.424 ns before the landing edge, aimed at
                                                                           0.124 ns``
ingress stray-write aim        the aim three and four words past the       ``reset 8: frame 52 word 27, aimed at by the stray write, was not read
                               core's read pointer, not one and two        after the edge that writes it``
=============================  ==========================================  =====================================================================

tx_reset_skew and event_reset_skew each build in about 12 s and run in about a
second. ingress_reset_skew builds in about 14 s and runs in
under a second for about 0.62 ms of simulated time. rx_reset_skew builds in about 100 s with two build jobs and runs
in about 11 s for 0.94 ms of simulated time.
