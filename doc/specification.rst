Fronthaul shaper card: specification
=====================================

The card takes eCPRI frames from the baseband device on a 4.8 Gb/s LVDS link,
sorts them by flow into eight port buffers, and sends each frame on its gigabit
RGMII port only inside its flow's window, within the flow's byte credit and burst
limit, earliest deadline first, with the flows that the host marks as control
plane ahead of the others. The return traffic of the eight radio units is
merged onto a 4.8 Gb/s LVDS uplink. A host configures the card and reads its
counters over SPI, and a 1PPS pulse disciplines the symbol timebase. The device is
an LFE5U-85F-8BG381.

This document gives every number and rule that verification needs. Ports and
registers are in the interface document, pins in the pin plan, clocks and resets
in the clock and reset plan. Times in core cycles refer to core_clk (93.75 MHz,
10.667 ns), and Ts is 1/30.72 MHz, which is exactly 3125/1024 core cycles.

.. contents::
   :local:
   :depth: 1

Main path
---------

A frame passes these units in order:

1. The ingress link (in_clk, 150 MHz) centres and aligns the nine LVDS lanes,
   finds frames, drops runts, cuts giants, computes the FCS check, packs the bytes
   into 64-bit words and writes them into the clock-crossing FIFO.
2. The parser (core_clk) reads the first four words of each frame, looks up the
   flow, and decides admission before the first word moves on.
3. The words are SECDED encoded once, pass the five-level distribution tree and
   are written into the buffer of the frame's port.
4. The port's queue manager stores the frame in 32-byte cells, counts its bytes,
   and at the end of the frame either commits it to its flow's queue or returns
   its cells and counts a drop.
5. The port's shaper grants the head frame of one eligible flow at a time, and the
   queue manager reads the frame out through the SECDED decoder into the TX FIFO.
6. The RGMII transmit MAC (tx_clk, 125 MHz) sends preamble, frame and gap.

The card never rewrites a frame, so the FCS checked at ingress is the FCS sent on
the port.

LVDS link format
----------------

Both LVDS links use the same format. Each has eight data lanes, a frame lane and
a forwarded clock, at 600 Mb/s a lane on a 300 MHz clock with data on both edges.
The transmitter sends the clock edge-aligned with the data, and the receiver
centres each lane with its own input delay.

At each bit time the eight data lanes carry one byte (lane n carries bit n) and
the frame lane carries one flag bit. A byte with its flag high belongs to a
frame. Bytes go in the order of the Ethernet frame, from the first byte of the
destination address through the last byte of the FCS, with no preamble. After
x2 gearing the receiver sees four bit times per in_clk cycle.

Frames
~~~~~~

* A frame is a run of bytes with the flag high. It is legal when it is 64 to
  1,518 bytes long.
* Between two frames there is at least one gap byte (flag low, data 0x00).
* The FCS is the Ethernet CRC-32 over the whole frame. A frame is good when the
  CRC over all its bytes, FCS included, leaves the residue 0xC704DD7B.

Training block
~~~~~~~~~~~~~~

Training uses a block of 16 bit times in which all nine lanes carry the pattern
P, bit times 0 to 15:

====  =========================================
t     0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
P     1 1 1 1 0 0 0 0 1 1 0  0  1  0  1  0
====  =========================================

So each byte of a block is 0xFF or 0x00, and its flag equals its data bit. The
pattern has seven edges for the eye scan, and its run of four ones occurs once,
so every lane's bit and word position can be found from it. The flag pulses of a
block are four, two, one and one byte long. They are shorter than a legal frame
and the receiver removes them without counting them as runts. Any other short
flag pulse is a runt.

While it has no frame to send, the transmitter sends training blocks back to
back. Because P ends with a zero, a frame may start right after a block, and a
block may start after the gap byte that follows a frame. The transmitter starts
a block at the latest when 2,048 bytes have passed since the start of the last
one, right after the frame in progress if there is one. A frame therefore never
goes more than 3,600 byte times without a block near it, even at full load, and
the blocks cost at most 0.8% of the link.

After its own reset the transmitter sends nothing but training blocks for at
least 200 us. The baseband device does the same when the host asks it to, which
is how the link is retrained after a loss, because the link has no back channel.

Link training and link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver trains while it sees back-to-back training blocks:

1. Start-up of the edge clock: ECLKSYNCB stopped, CLKDIVF and IDDRX2F held in
   reset, then released in that order (see the clock and reset plan).
2. Eye scan, all nine lanes at once. Each DELAYF steps from tap 0 to tap 127 in
   steps of four taps. At each step the lane is watched for 64 in_clk cycles, and
   the step is stable when every 4-bit sample equals the sample four cycles
   earlier (the pattern period). The lane's delay is set to the centre of its
   longest run of stable steps. Training fails when any lane's longest run is
   shorter than four steps.
3. Lane alignment. Each lane's 16-bit sample history is matched against the 16
   rotations of P, which gives the lane's bit position. Every lane is then
   delayed by whole bit times so that P starts at the same bit of the same word
   on all nine lanes. The lanes are aligned to the latest one. Training fails
   when the bit positions spread over eight bit times or more, so the board skew
   between any two lanes must stay below four bit times (6.7 ns).
4. Sixteen consecutive good training blocks on all nine lanes bring the link up.

The link is lost, and training starts again from step 1, on any of these:

* no edge of the forwarded clock seen from core_clk for 64 core cycles;
* a training failure in step 2 or 3;
* no good training block in 4,096 byte times (1,024 in_clk cycles) while up;
* four consecutive bad training blocks while up. A bad block is a flag pattern
  equal to P whose data bytes do not all match.

While the link is down nothing is written into the clock-crossing FIFO, and the
card is in holdover (see `Holdover and relock`_).

Ingress drops
~~~~~~~~~~~~~

These are decided in in_clk, ahead of the clock-crossing FIFO, and counted in
the global counters:

* Runt: a flag pulse shorter than 64 bytes that is not part of a good training
  block. Nothing of it crosses into core_clk, because a run of short fragments
  would otherwise outrun the core.
* Giant: a frame longer than 1,518 bytes. Its first 1,518 bytes cross, the last
  word is marked aborted, and the rest of the pulse is discarded. The queue
  manager returns its cells without counting it again.
* Overflow: when a frame starts while the FIFO has room for fewer than 192
  words, the whole frame is dropped. The core reads faster than the link writes
  (93.75 against 75 million words a second), so this can only follow a core
  reset.

A frame's first eight words are held back in the FIFO until the frame has
reached 64 bytes, so a runt never becomes visible to the core. After that the
words become visible as they are written.

Frames cut by an in_clk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is handed to the core in the in_clk cycle in which its eighth word is
committed to the FIFO, which ends the hold-back. An in_clk reset discards the
FIFO, and every handed frame that the parser has not read to its end is cut and
counted exactly once:

* When its fourth word has reached the parser, the frame has its admission
  decision. If it was admitted it is counted as a flush drop of its flow,
  otherwise it keeps the count of that decision.
* When the parser has fewer than four of its words, or none at all, the frame has
  no decision and is counted as an ingress reset drop (a global counter).

The core side learns of a handed frame that it never started from a count of
handed frames that the in_clk side keeps through the reset, and closes it as a
frame of one empty word. A frame that was not yet handed when the reset came is
lost with the link and counted nowhere, since before its 64th byte it cannot be
told from a runt. Words are never read from the FIFO once the core side has seen
the reset.

Classification and admission
----------------------------

Frame fields
~~~~~~~~~~~~

The parser accepts Ethernet frames with EtherType 0xAEFE (eCPRI), with or
without one VLAN tag (TPID 0x8100). With E the offset of the eCPRI common header
(14, or 18 with a tag), it reads:

==============  ==========  =======================================================
Offset          Bits        Field
==============  ==========  =======================================================
E               7:4         eCPRI revision, must be 1
E+1             7:0         message type: 0 is user plane (IQ data), 2 is control
                            plane (real-time control)
E+4, E+5        15:0        eAxC ID (PC_ID or RTC_ID)
E+9             7:0         frameId
E+10, E+11      15:12       subframeId
E+10, E+11      11:6        slotId
E+10, E+11      5:0         symbolId (startSymbolId in the control plane)
==============  ==========  =======================================================

Multi-byte fields are big-endian. All of them lie in the first 32 bytes, so the
parser decides on the fourth word of the frame.

Flow key and flow table
~~~~~~~~~~~~~~~~~~~~~~~

The flow key is 12 bits: the plane bit (1 for the control plane) above an 11-bit
field of the eAxC ID, ``(eAxC >> KEY_SHIFT) & 0x7FF``, with KEY_SHIFT from 0 to
5 in the control register. The key indexes the 4,096-entry classifier table,
whose entry gives a valid bit, a port (0 to 7) and a flow (0 to 31). The card
has 256 flows, flow f of port p being global flow 32p + f. Control-plane and
user-plane messages of one eAxC ID have different keys, so they can be given
different flows, each with its own queue and window.

A frame is unclassified, and dropped, when its EtherType is not eCPRI, its
revision is not 1, its message type is neither 0 nor 2, its table entry is not
valid, or its header is out of range (subframeId above 9, slotId at or above
2^μ, symbolId above 13).

Target symbol
~~~~~~~~~~~~~

The header names the frame's target symbol. The card numbers symbols linearly
over 256 radio frames:

    S = ((frameId * 10 + subframeId) * 2^μ + slotId) * 14 + symbolId

which runs from 0 to N_μ - 1 with N_μ = 35,840 * 2^μ. Differences of symbol
numbers are taken modulo N_μ into the range -N_μ/2 to N_μ/2 - 1. The low eight
bits of S are the frame's tag, which is all that the queue and the shaper keep.
N_μ is a multiple of 256, so the tag stays consistent across the wrap.

Admission
~~~~~~~~~

Admission decides at the cycle in which the parser has the frame's fourth word,
the decision cycle, using the current symbol s from the timebase at that cycle
and the flow's advance A and holding horizon H. With d = S - A - s, the symbol
difference to the period in which the frame's window opens:

1. During holdover, or while admission is disabled, a classified frame is
   dropped and counted as a flush drop of its flow.
2. Late: d <= -2. The window opened two or more boundaries ago, so it has
   closed, because a window closes at most two periods after it opens.
3. Early (holding horizon): d > H.
4. Otherwise the frame is admitted and sent to its port.

The queue manager then stores the frame and counts its bytes as they are
stored. It ignores the eCPRI payload size, because a frame may carry several
messages and the field need not match the frame. At the end of the frame it
decides in this order:

5. Aborted (giant): the cells are returned, counted only as a giant.
6. CRC error: the cells are returned and the drop is counted per flow.
7. Over budget: the stored length L is above the flow's burst limit, so the
   frame could never be sent within its credit.
8. Early (flow share): the flow's queued bytes plus L would exceed the flow's
   share.
9. Otherwise the frame is committed to its flow's queue.

Early (no free cells) applies in mid-frame: when the frame needs a cell and the
free list is empty, the cells taken so far are returned in one step, the rest of
the frame is discarded, and the drop is counted at the frame's end.

Every drop returns the frame's cells, so a dropped frame never reaches a port.

Drop and frame counters
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 256 flows has eight 32-bit counters, which wrap:

=====  ==============  =========================================================
Kind   Name            Counts
=====  ==============  =========================================================
0      sent            frames granted to the port
1      late            late at admission, or dropped late at the head of the
                       queue (see `The shaper`_). A group drop adds the
                       group's frame count in one event
2      early_horizon   early, beyond the holding horizon
3      early_cells     early, no free cells
4      early_share     early, over the flow's share
5      over_budget     longer than the burst limit
6      flush           dropped during holdover, at admission or from the queue
7      crc             bad FCS
=====  ==============  =========================================================

The global counters (32 bits, wrapping) are: runts, giants, ingress overflows,
unclassified frames, bad training blocks, link losses, PPS glitches, holdover
entries, ingress reset drops, and per port corrected single errors and
uncorrectable frames.

Symbol timebase
---------------

Counting Ts
~~~~~~~~~~~

The timebase counts Ts with a rate accumulator. Every core cycle it adds K to an
accumulator and, when the sum reaches M, subtracts M and advances one Ts. Nominal
values are K = P_Ts, the PPS period in Ts (30,720,000), and M = P_c, the PPS
period in core cycles (93,750,000), so there is exactly one Ts every 3125/1024
cycles and at most one Ts a cycle. The PPS period is a top-level parameter that
the testbench shortens. It must divide 307,200 Ts or be a multiple of it.

The position is kept as a frame number (0 to 255) and a Ts count within the 10 ms
frame (0 to 307,199). A subframe is 30,720 Ts and a half subframe 15,360 Ts. A
half subframe holds 7 * 2^μ symbols. Each symbol lasts 2,192 * 2^-μ Ts, except
the first of each half subframe (symbols 0 and 7 * 2^μ of a subframe), which lasts
16 Ts more:

==  ============  ============  ======================  ======================
μ   symbol (Ts)   first (Ts)    symbol (core cycles)    first (core cycles)
==  ============  ============  ======================  ======================
0   2,192         2,208         6,689.45                6,738.28
1   1,096         1,112         3,344.73                3,393.55
2   548           564           1,672.36                1,721.19
3   274           290           836.18                  885.01
==  ============  ============  ======================  ======================

A boundary is the core cycle in which a Ts advance brings the position to the
first Ts of a symbol. The timebase then raises its boundary strobe for one cycle,
and gives the new symbol number s and the boundary time t_B, the low 16 bits of
the free-running core-cycle counter in that cycle.

The numerology register takes effect at the next half-subframe boundary. Until
then the timebase, the parser's header check and slot number, and the rollover
engine's window limits all keep the old numerology, so a frame numbered in it
whose window closes before that boundary is on time.

PPS discipline
~~~~~~~~~~~~~~

pps_in passes a two-flop synchronizer and an edge detector. A pulse is seen in
the core cycle in which its rising edge leaves the detector. Let P_c be the
nominal PPS period in core cycles and W = P_c / 8,192, rounded down (122 ppm,
11,444 cycles for one second).

* Acquiring: a pulse that comes P_c +/- W cycles after the previous pulse is the
  first valid pulse, and the timebase locks. Any other pulse only restarts the
  measurement.
* Locked: a pulse P_c +/- W cycles after the previous valid pulse is valid. Any
  other pulse is ignored and counted as a PPS glitch. When no valid pulse has come
  P_c + W cycles after the last one, PPS is lost and the timebase goes back to
  acquiring.

At each valid pulse the timebase measures its phase error e: the Ts position at
the pulse (after that cycle's advance) minus the nearest position that matches the
PPS position register,
within half the alignment period. The alignment period is 307,200 Ts when the PPS
period is a multiple of a frame, and the PPS period otherwise (the testbench's
shortened one). The register gives the position within a 10 ms frame of a pulse.

* At the first valid pulse after acquiring, the timebase steps: the position moves
  by -e in one cycle, carrying into the frame number, and the accumulator is
  cleared. If a frame-number load is armed, the frame number becomes the loaded
  value, the position becomes the PPS position register exactly, and the arm bit
  clears. This is how the host sets the frame number, once, at a pulse that it
  chooses.
* At every later valid pulse, M becomes the number of cycles since the previous
  valid pulse, K becomes P_Ts - e with e limited to +/- floor(P_Ts / 8,192), and
  the accumulator is cleared, dropping its remainder. So the rate follows the reference and the phase error
  is removed over the next period, without a step.
* While PPS is lost the timebase keeps its last M and sets K = P_Ts, so it holds
  over on its local rate. The frame number goes on counting.

After a PPS outage, the step moves the timebase to the nearest position that
matches the register, at most half the alignment period (5 ms) away, and the frame
number is kept from the count through holdover. So one second's 100 frames (the
pulses fall in frames 0, 100, 200, 44 and so on) need no host action.

The rate stays within 244 ppm of nominal: 122 ppm from the valid-pulse window and
122 ppm from the phase correction. Every timing limit below allows for it.

After a step the timebase needs up to 64 cycles to recompute its symbol counters.
A boundary reached in the step cycle or in the 64 cycles after it raises no
strobe. The next one does. A frame-number load at a later valid pulse is a step
too, with K = P_Ts and M measured.

The holdover-entry counter counts each change from synchronized to holdover. The
card starts in holdover at power-on, which is not counted. Credits go on being
refilled during holdover.

Windows
-------

A flow's window is given by its advance A (0 to 15 symbols), its open offset O
and its close offset C (core cycles). The window of target symbol S opens at the
boundary of symbol S - A plus O, and closes at that same boundary plus C. O must
be below the shortest symbol, and C may reach two symbol periods:

    0 <= O < O_max(μ),  O < C <= C_max(μ)

    O_max(μ) = floor(2192 * 2^-μ * 3125/1024 * (1 - 2^-12))

    C_max(μ) = floor(2 * 2192 * 2^-μ * 3125/1024 * (1 - 2^-12))

which gives O_max = 6,687, 3,343, 1,671 and 835 cycles and C_max = 13,375,
6,687, 3,343 and 1,671 cycles for μ = 0 to 3. The
factor allows for the 244 ppm of rate discipline, so two periods are always at
least C_max long. A window can therefore cross one boundary. At numerology 3 a
1,518-byte frame (1,145 cycles on the wire) fits in a window that crosses a
boundary, which it could not do within one period (836 cycles).

Window entries and the rollover engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow has two window entries, chosen by the parity of the target symbol (bit
0 of the tag). An entry holds a valid bit, the tag of its target symbol, and its
open and close times as 16-bit values of the core-cycle counter, which are
compared with wrap-around (as signed 16-bit differences).

At each boundary B the rollover engine rewrites, for every flow, the entry of the
target symbol whose window opens in the period just started:

    S = B + A (mod N_μ),  open = t_B + O,  close = t_B + C

It writes one flow per cycle in each of the eight shapers at once, flow 0 first.
Each port takes the boundary strobe through a register of its own, and the walk
reads the flow's A, O and C one cycle ahead, so flow f's entry is written in cycle
f + 2 after the boundary strobe and all 256 entries within 33 cycles. The entry it overwrites belongs to target S - 2, whose
window opened at boundary B - 2 and closed by boundary B. An entry is written in
one cycle with its own tag, so a shaper never pairs a frame with the bounds of
another symbol. A frame whose entry has not been written yet waits, so a window
never opens early, but it can open late for the shaper, and by how much depends on
the flow number.

The entry of flow f is written in cycle b + f + 2 after the boundary strobe in
cycle b. A scan sees it from the mask-stage cycle m = b + f + 12 on (see
`Eligibility`_), and the next cycle of the decision grid is at most seven cycles
later. So the first mask-stage cycle that can grant a frame of flow f from the new
entry lies at most f + 19 cycles after the boundary strobe, 19 for flow 0 and 50
for flow 31. A frame of L bytes on an idle port is therefore sent whatever the
phase of the boundary on the grid only if

    C >= max(O, f + 19) + G + W(L)

with G and W(L) as in `Eligibility`_. For a window that must carry 64-byte frames
on any flow, that is C >= max(O, 50) + 78. For example, flow 31 with O = 0 and C =
120 sends its frame in only one boundary phase out of eight, while flow 0 with the
same window always does. The host must keep to this rule, since the design gives
the flows no common delay.

Host writes of A, O and C take effect at the next rewrite of the flow's entry. The
entry already written keeps its old bounds. To hold to that when A is lowered, the
engine keeps for each flow the newest target that it has written, and skips the
write of a target that is not newer (a tag difference of zero or less as a signed
8-bit value, as the shaper compares tags). For example, when A is lowered from 3
to 2 after boundary B, which wrote target B + 3, boundary B + 1 would write B + 3
again with bounds one period later. The engine skips it, so the frames of B + 3
keep the window that opened at B, and the next write is that of B + 4 at B + 2. A
flow whose A is lowered by k gets no write at the next k boundaries, and every
target still gets one window. A write that raises A by k skips k targets instead,
whose frames find no window and are dropped as late. Lowering A again does not
bring them back.

The record is ignored, and every flow's entry is written, at the first boundary
after power-on reset or holdover, because holdover invalidates every entry, and at
a boundary whose tag is not the last boundary's tag plus one. The tags jump in that
way after a numerology change or a step of the timebase, and a comparison with
the targets written before the jump would mean nothing. At such a jump the engine
also invalidates every entry of the port, as holdover does, in the cycle before
the walk's first write, so that no entry keeps a tag of the old numbering. A frame
numbered after the jump then waits for its own entry instead of being judged
against an old tag, and a head-path drop found on the old entries and not yet
made is given up, leaving the head to the scan.

The shaper
----------

Each port's shaper keeps, for each of its 32 flows, the head frame's tag and
length, a credit, and the two window entries, and decides which head frame the
port sends next.

Credit and burst limit
~~~~~~~~~~~~~~~~~~~~~~

Each flow has a credit rate R (bytes per symbol period) and a burst limit B_max
(bytes, at least 64). At each boundary the credit is refilled, credit =
min(credit + R, B_max), one flow per cycle in flow order, in the same cycles as
the rollover. When a frame of L bytes (destination address through FCS) is
granted, credit = credit - L. The credit has one writer, the shaper's update
stage. When a refill and a debit of the same flow fall in the same cycle, the
refill and cap are applied first and then the debit. A flow is within credit when
credit >= L for its head frame, so the credit never goes below zero. Credits reset
to B_max at power-on and when the burst limit is written.

A host write of CREDIT sets the credit to the new B_max whatever was granted
before it. A CREDIT write to the port that falls in cycles m - 16 to m + 2 cancels
the grant of the mask-stage cycle m (see `Earliest deadline and tie-break`_), so no
grant is ever made on a credit or burst limit that a write has replaced. For
example, with B_max = 1,518, a full credit and a 1,200-byte head frame, a write of
B_max = 256 in any cycle up to m + 2 stops the grant of m. A write in m + 3 finds
the frame granted. Either way the credit reads 256 afterwards.

Eligibility
~~~~~~~~~~~

The port needs one decision per 63 core cycles at most (a minimum frame with its
preamble and gap), so the shaper scans its flows rather than testing all 32 at
once. Flows are kept in four banks by flow number modulo four, and a scan reads
one flow from each bank a cycle, so it covers the 32 flows in eight cycles.

Each scan serves one mask-stage cycle m, fixed before the scan starts. Mask-stage
cycles fall at m = 8 + 8k, counted in core cycles from the release of core_rst.
The scan for m runs in cycles m - 8 to m - 1 and sees the state as written by the
end of cycle m - 10: window entries, heads, credits, masks, wire_free, hold and
tx_port_reset. A write counts in the cycle of its input strobe (entry_write,
entry_clear, head_valid, and cfg_write, which reaches the port one cycle after
host_spi raises it), a refill of flow f in cycle b + f + 2 after the boundary
strobe in cycle b, and the shaper's own grants and drops in their trace cycle.
Each check uses now = m.

With wire_free the first whole cycle in which the port's wire is free, G the
grant latency and W(L) the wire time, flow f is eligible in cycle m when all of
these hold:

* the flow has a head frame and is not masked;
* the entry for the head frame's tag parity is valid and its tag equals the head
  frame's tag;
* now >= open;
* max(now + G, wire_free) + W(L) <= close;
* credit >= L;
* the card is not in holdover in cycle m - 10, m or m + 1, and the port's tx_clk
  domain (tx_port_reset) is not in reset in cycle m - 10 or in any cycle from m to
  the grant cycle m + 2.

with

* W(L) = ceil(3 * (L + 8) / 4) core cycles: preamble, SFD and frame at 8 ns a
  byte (a 64-byte frame takes 54 cycles and a 1,518-byte frame 1,145);
* G = 24 core cycles: the latest the first preamble byte can appear on TXD after
  the mask-stage cycle when the port is idle. The first preamble byte never comes
  later than the predicted start below, and the testbench checks it on every
  frame.

The last rule is read later than the others because a reset or holdover that
starts after m - 10 must still stop the grant. A reset that rises after the grant
cycle finds the frame granted, and it is cut like any frame in progress (see
`Resets`_).

A mask-stage cycle only makes a grant when the wire frees within the grant
latency plus one decision interval, wire_free <= now + G + D with D = 8. A grant
made earlier would commit the port to a frame before a frame with an earlier
deadline could become eligible (the X, Y, Z case of the design review table).
Late drops do not wait for this gate.

The lag of ten cycles is safe. A head appears only after a commit to an empty flow
or after the shaper's own command, an entry is only overwritten after its window
has closed, and a refill only adds credit. So a stale view can delay a decision but
never allow a wrong one.

Earliest deadline and tie-break
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deadline of an eligible flow is its entry's close time. Deadlines are compared
as signed 16-bit differences of close times, which is exact because every eligible
close lies within C_max of m. The scan keeps the eligible flow of the highest class
(see `Priority class`_), within that class the smallest deadline, and on equal
deadlines the flow scanned first, which is the lowest flow number. The grant comes
in cycle m + 2 and carries m. It debits the credit, masks the flow, asks the queue
manager to send the head frame and books the frame's wire time. The flow stays
masked until the queue manager reports its next head frame (or that the queue is
empty).

A byte takes exactly three quarters of a core cycle, so the shaper keeps the end
of the booked wire time in quarter cycles, as the whole cycle wire_free and the
quarters early (0 to 3) by which the exact end comes before it. A frame of L bytes
takes 3 (L + 8) / 4 cycles, which is W(L) less (L mod 4) quarters. The grant sets

    start = max(m + G, wire_free)
    e     = early when wire_free > m + G, else 0
    s     = (L mod 4) + e
    wire_free = start + W(L) + 9 - (1 when s >= 4, else 0),  early = s mod 4

(9 cycles are the 12-byte interframe gap). A backlog is therefore booked at the
wire's own rate, and a 67-byte frame takes 65.25 cycles with its gap, booked as
66, 65, 65 and 65. The gate and the fit check above use the whole cycle wire_free
and W(L), rounded up, so a frame still ends inside its window. A tx_clk reset or a
wire that has fallen behind now sets wire_free to now and early to 0.

After a mask-stage cycle that made a grant or a scan drop, the next one that can
decide is m + 16. A mask-stage cycle can also pass without a decision when the
command port to the queue manager is busy in cycle m + 1 (a command in the
shaper's register or held in the queue manager's), the counter event queue holds
more than six of its eight events in cycle m + 1, a host write of CREDIT or CLASS
to the port falls in cycles m - 16 to m + 1 (in m + 2 it stops only the grant),
or a drop from the head path (see below) in cycles m - 8 to m - 1 named the flow
that m picked. These only delay a decision.

Priority class
~~~~~~~~~~~~~~

Each flow has a class, 0 for user-plane traffic and 1 for control-plane messages,
held in its CLASS register and 0 after power-on reset. An eligible flow of class 1
always goes before an eligible flow of class 0. Within a class the earliest
deadline goes first, and on equal deadlines the lowest flow number. Besides the
order of grants, the class sets only the order of scan drops (see `Late drops at
the head`_). Eligibility, window, credit and burst limit are the same for both
classes, so a control-plane flow takes the wire only inside its own window and
within its own credit, and its credit bounds what it can take from the
user-plane flows of its port. The classifier already gives control messages
flows of their own, because the message type is part of the flow key.

A host write of CLASS acts on the scan exactly like a write of CREDIT. A write that
reaches the port in cycles m - 16 to m + 1 (one cycle after host_spi raises
cfg_write) takes the decision of the mask-stage cycle m, grant and scan drop, and
one in cycle m + 2 stops its grant while its drop stands. So no grant is made on a
class that a write has replaced. A CLASS write leaves the credit and the burst
limit alone.

A class-1 frame waits for the frame on the wire and at most one more, granted
before the scan could see it. Take a class-1 head of flow f, with a window long
enough, its credit sufficient, no other class-1 flow of its port eligible, and the
port neither in reset nor in holdover. Its wait counts from cycle x, the latest of
its head report, the write of its entry and credit refill (b + f + 2 after the
boundary strobe in cycle b, see `Window entries and the rollover engine`_) and ten
cycles before its open time. The last mask-stage cycle that cannot grant it is
x + 9. That cycle can grant a 1,518-byte frame that starts as late as x + 9 + G + D
and holds the wire, with its gap, until

    wire_free = x + 9 + 32 + 1,145 + 9 = x + 1,195

The class-1 frame is granted in the first grid cycle m with wire_free <= m + G + D
and starts at wire_free. So its first preamble byte appears on TXD at most 1,195
cycles (12.7 us) after x, and 8 cycles later for each mask-stage cycle from m on
that passes without a decision (see `Earliest deadline and tie-break`_). A host
CREDIT or CLASS write takes up to three of them, since it cancels every mask-stage
cycle from w - 2 to w + 16. A class-0 frame has no such bound, since every frame
with an earlier deadline or a higher class goes first.

For example, a class-1 flow 31 with O = 0 whose head is reported in cycle b + 1 is
counted from b + 33, when its entry is written, and starts by b + 1,228. A window
that must carry such a frame on a busy port therefore needs C >= max(f + 2, O - 10)
+ 1,195 + W(L). For 64-byte frames on flow 0 that is C >= 1,251, which fits at
every numerology, while a 1,518-byte frame needs 2,342 and cannot be promised at
numerology 3.

A late class-1 head is dropped by the scan ahead of late class-0 heads, so the
class-1 frame queued behind it waits for at most one class-0 scan drop in 32 (see
`Late drops at the head`_). Without that rule a single late class-0 flow ahead in
the drop order could let a 1,518-byte class-0 frame take the wire first (1,154
cycles). The head path takes no account of the class, and each of its drops can
still cost a waiting class-1 head one decision, as any drop in m - 8 to m - 1 lets
m pass.

The class may grow a port shaper by no more than a tenth. Synthesized alone with
synth_ecp5 -nowidelut, the shaper took 3,297 LUTs before the class, so the limit is
3,626 LUTs, and the image must meet every clock again as the first release did.

The rollover engine writes flow 0's entry first and flow 31's last (see `Window
entries and the rollover engine`_), so control-plane flows are best given the
lowest flow numbers of their port, where a window opens for the shaper soonest.

Late drops at the head
~~~~~~~~~~~~~~~~~~~~~~

A head frame is late at a cycle now when the entry for its parity is valid and

* its tag is older than the entry's tag (tag difference below zero as a signed
  8-bit value),
* its tag is more than 80 ahead of the entry's tag, or
* the tag matches and now + G + W(L) > close, so it can no longer fit.

The second rule catches a frame that has waited for more than half the tag range.
A frame that is not late is at most H + A + 2 <= 80 symbols ahead of its entry
(holding horizon, advance, and an entry not yet rewritten), so a larger difference
means a frame whose target lies more than 128 symbols back. Without the rule it
would wait for the window of symbol S + 256 and be sent there.

A late frame is dropped, counted, and its flow masked until the next head is
reported, like a grant, but it uses no credit and no wire time. Drops are made on
two paths, whatever the state of the wire and also while the port is in reset, but
not in holdover.

* Head path. When the queue manager reports a head frame in cycle x (head_valid),
  the shaper judges it with now = x + 2 on the entries written up to cycle x - 1.
  It also judges the head group (see `Groups`_) by the same three rules, with the
  group's shortest length in place of L. When the group is late the shaper asks
  for a group drop, which removes the whole group, and otherwise a late head is
  dropped alone. For an ordered group the head report gives the head frame's
  length as the group's shortest, so a late head brings a group drop. The drop is made in cycle x + 3 or later, in the first cycle in
  which the command port is free, the card is not in holdover and the cycle is
  not a mask-stage cycle m or one of m + 1 and m + 2. So a frame or group that is
  already late when it reaches the head costs only the queue manager's
  turn-around. One late head waits for this drop at a time, and another found
  late meanwhile is left to the scan. A head-path drop does not stop the scan it
  falls in. The scan leaves the dropped flow out of the rows it has still to
  read, and a decision that names the flow as its grant or its drop is given
  up, so only a scan that picked that very flow loses its decision.
* Scan. A mask-stage cycle m, judged on the state of m - 10 like eligibility,
  drops the head of one late flow in cycle m + 2. When the flow's last head
  report gave the head's own length as the group's shortest, every frame of the
  head group is late with the head and the scan drops the whole group, with the
  count of that report. Otherwise it drops the head frame alone. It takes the
  first late flow of the preferred class in round-robin order if there is one,
  and otherwise the first late flow of the other class. Class 1 is preferred, except after a streak of
  31 (see below), when class 0 is. Each class has its own round-robin pointer,
  which starts from the flow after the last one that a scan dropped from that
  class (flow 0 for both after reset). A grant and a drop can come from the same
  mask-stage cycle. This path catches the heads that became late while they
  waited.

For example, when flows 2 and 5 of class 0 and flows 9 and 12 of class 1 turn
late in the same scan with both pointers at flow 0, the scans drop flows 9, 12, 2
and 5 in that order, one every 16 cycles.

The streak counts the scan drops of class 1 made in a row while the same scan
also found a class-0 flow late. It is 0 after reset. A scan drop of class 1 with
a class-0 flow late adds one, and any other scan drop (of class 0, or of class 1
with no class-0 flow late) sets it back to 0. While the streak is 31, class 0 is
preferred, so the next scan that finds a class-0 flow late drops one and the
streak starts again. Head-path drops leave the streak alone. The preference is
a register that changes only at a scan drop, and a scan drop cancels the scan in
flight, so a scan that decides uses one preference from its first row on.

The class is the one that the scan read. A CLASS write to the port in m - 16 to
m + 1 takes the drop of m with its grant (see `Priority class`_), and a drop that
a write in m + 2 leaves standing moves the pointer of the class that the flow had
before the write.

We keep a pointer for each class rather than one for both. A shared pointer
would move past every class-1 flow that a scan drops, so each class-1 drop could
send a waiting class-0 head to the back of a new round of class-0 flows. With its
own pointer, class 0 keeps its place in its round while class-1 drops come in
between.

Every frame of a group has the group's tag and is at least as long as the
group's shortest length, so when the group is late by these rules each of its
frames is late by them too. In an ordered group the shortest length is the head
frame's own, so a late head reported late takes its whole group. In an unordered
group the shortest length can be too small after a frame has been taken off,
which only delays a group drop. A group drop is counted once, as one late event
that carries the group's frame count.

Later state only makes a frame later, so a drop made on older entries or after
the cycle it was judged in is never wrong. That holds across TIMING writes as well,
because the rollover engine never writes an entry with a target that is not newer
than the flow's newest (see `Window entries and the rollover engine`_). The
exceptions are a numerology change and a frame-number load while the card is
synchronized, after which every entry is written with tags that bear no relation
to the ones before (see the Limits).

We bound the wait of a late head in scan drops, while no CLASS write changes a
class of its port. Once a head is late it stays late in every scan until it is
dropped, and a pointer only moves past a flow by dropping it. So every other
flow of the head's own class is dropped at most once by the scan before the
head.

* A late class-1 head waits for at most 31 class-1 drops of other flows. Between
  them come only the drops that the streak forces, at most one per 31 class-1
  drops, and one can be due when the head turns late. That makes at most 33 scan
  drops before its own.
* A late class-0 head waits for at most 31 - n1 class-0 drops of other flows, with
  n1 >= 1 the number of class-1 flows of the port. The class-1 flows are not held
  to one drop each, since their next heads can turn late again. But while the
  head is late, every class-1 drop adds to the streak, so at most 31 of them come
  before each class-0 drop and before the head's own. That makes at most
  (31 - n1) + 31 (32 - n1) = 1,023 - 32 n1, or 991 scan drops for n1 = 1. With no
  class-1 flow it is 31.

Scan drops of one port are at least 16 cycles apart, because the next decision
after a drop is m + 16. A late head stays recognized as late until the entry of
its parity holds the target S + 176, because tag differences from -1 to -128,
and past the wrap from 127 down to 81, all count as late. At numerology 3 that is
176 symbol periods after its window opened, about 147,000 cycles or 9,200
decisions 16 cycles apart. The 991 drops that a class-0 head can wait for take
15,856 cycles (19 symbol periods) when no decision passes. So about 8,200 of
those 9,200 decisions would have to pass before its tag could wrap. The 33 drops of a class-1 head take 528 cycles.

The cost of these drops for the frames behind them is given under `Latency`_.

Invariants
~~~~~~~~~~

These hold for every frame that leaves a port, and the reference model checks them
on every frame:

1. Window: the first preamble byte appears on TXD at or after the open time, and
   the last FCS byte has left TXD by the close time, of the entry that the grant
   used.
2. Credit: the flow's credit in the grant cycle, after any host write in it, was
   at least L, and it never exceeds B_max.
3. Order: no flow that was eligible in the grant's mask-stage cycle had a higher
   class, or the same class and a smaller deadline, or the same class, an equal
   deadline and a lower flow number.
4. Target: the entry that the grant used is that of the frame's own target symbol
   S, not one whose low eight bits only are equal.

The MAC starts a frame as soon as its data is in the TX FIFO and the gap after the
previous frame has passed. Its actual start is therefore never later than the
predicted start, since the grant latency is bounded and each frame's actual end is
never later than its predicted end.

Latency
-------

The card adds no more than 2 us, 187 core cycles, from the last byte of a frame on
the ingress LVDS pins to the first byte of its destination address on TXD, when
its window is open, its port idle and it is the only eligible frame. The budget
gives each step's worst case, with what the latency test measured on 64 and
65-byte frames, the slowest lengths, on ports 1 and 6:

==================================================  ==========  ==============
Step                                                Worst case  Measured
==================================================  ==========  ==============
Lane alignment, packing and CDC FIFO, to the last   22          19.1 to 21.0
word read in core_clk
Parser, SECDED encoder and distribution tree, to    18          18
the last word at the queue manager
Queue commit and head report (head_valid)           6           6
Scan lag and mask-stage grid, to the mask-stage     17          11 to 17
cycle m
Mask stage to first preamble byte (G)               24          14.0 to 15.5
Preamble and SFD                                    6           6
Total                                               93          75.4 to 81.3
==================================================  ==========  ==============

which leaves 94 cycles of margin. The testbench measures the latency on every
frame that meets the conditions and fails above 187. The measured figures are
those of 64 and 65-byte frames after the queue manager began to hold each command
in its own register, which adds a cycle to G. Since release 6.0 the ingress
FIFO's visible pointer follows the commit by one more in_clk cycle (see
`Resets`_), 0.625 core cycles. The total was measured again then and did not
change, and the first step is its earlier measurement plus that cycle. Late frames that arrive at the
link's rate for other flows of the port are dropped from the head path. Such a
drop takes F's decision only when it holds the command port in the decision's m
+ 1, so four in a row cost at most 32 cycles (not simulated), which the margin
absorbs.

The first step is longest for the shortest frames. A frame's first eight words are
held back in the FIFO until it has reached 64 bytes, so a frame of 64 to 71 bytes
becomes visible to the core almost at once, about 13 cycles after its last byte,
and its words are then read one a cycle. A 512 or 1,518-byte frame's last word is
read 13 to 14 cycles after its last byte, and its head is reported after about 28
to 30 cycles rather than 43 to 45. The scan sees a head ten cycles after its report, and
the grid adds at most seven more. G is the bound that the shaper plans with, and
the MAC starts earlier whenever the TX FIFO fills sooner.

The window entry adds no step. When the window is open at the frame's last byte,
its boundary came before that byte, and the entry is written at most 33 cycles
after the boundary, which is before a short frame's head is reported. For a long
frame the entry of flow 31 can come up to six cycles after the head, but still 12
cycles before the 45 that the first three steps allow.

Late frames ahead of the frame in its own flow are removed by the head path (see
`Late drops at the head`_). Late frames that arrive back to back, one every 10
cycles at the link's rate, each reach an empty flow and are dropped before the
next one commits, so they add nothing. Behind six late 64-byte frames the test
t2_late_latency measured 97.0 to 98.0 cycles in its three phases at release 6.0
(81.0 to 97.0 before, the difference being one step of the scan grid), with each
late frame dropped 3 to 5 cycles after its head report at release 5.0.

A run of late frames can also be queued already when its first frame reaches the
head. A flow whose frames for symbol S - 1 wait for credit or for the wire until
their window closes leaves them late in the queue, and its next frame F, for S,
can arrive with its window open on an idle port. Nothing in admission orders a
flow's frames by target or limits their number below the cells. The share can be
65,535 bytes, more than the 24,576 bytes that the 768 cells hold as 64-byte
frames, so the cells are the limit: 383 frames of 64 bytes (two cells each) and a
64-byte F fill the buffer. Frames of one target and one length reach "can no
longer fit" in the same cycle, so all 383 can turn late together.

Such a run is removed in groups (see `Groups`_), a fixed number of commands
whatever its length. Each command costs 19 cycles: the queue manager reports the
next head 14 cycles after the shaper's command, and the head path drops it 3 to 5
cycles later. We count from t0, the later of F's last ingress byte and the first
cycle in which the run can no longer fit. Frames of S - 2 and older are late a
period before t0, so with frames committed in target order the run ahead of F is
at most two groups of S - 1: the head group, reported before t0 and not late
then, and the group opened behind it while the head group was also the last. The
scan finds the head late and, since the head report gave the head's length as
the shortest, drops the whole head group. The second group goes in one head-path
drop:

==================================================  ==========
Step                                                Worst case
==================================================  ==========
First mask-stage cycle m1 at or after t0, scan      9
drop of the head group in m1 + 2
Head report of the second group                     14
Its group drop                                      5
Head report of F                                    14
Scan lag and mask-stage grid, to F's mask-stage     17
cycle
Mask stage to first preamble byte (G)               24
Preamble and SFD                                    6
Total                                               89
==================================================  ==========

So F's first destination byte leaves by t0 + 89, 98 cycles inside the limit. When
the run is the head group alone the total is 70. When the lengths of S - 1 fall
somewhere in the run, its unordered group adds a third head report and group
drop, and the total is 108. The test t6_late_run measured 74.4 to 81.2 cycles
from F's last byte behind runs of 6 to 383 frames made late by credit, which turn
late about 25 cycles after F's last byte, and 78.1 cycles after a run of 383
made late by a busy wire, which was gone before F's last byte.

Late runs on other flows of the port cost F one scan decision for every flow
that the scan reaches before F's flow in the drop order (see `Late drops at the
head`_). Scan drops are at least 16 cycles apart, so with n such flows F's flow
has its scan drop by m1 + 2 + 16 n, and F leaves by t0 + 89 + 16 n while no
decision is lost. The other flows' second groups go by the head path, and a
head-path drop costs a decision of the scan only when it names the flow that the
scan picked or holds the command port in m + 1, which adds at most 8 cycles for
each such drop. A flow behind F's flow in the drop order costs F only such lost
decisions and the queue manager's turns. The worst case is every other flow of
the port with a late run that turns late with F's run, and F's flow last in the
drop order, which happens when F's flow is of class 0 and comes last in its
class's round from the pointer, or when the others are of class 1. Then n = 31,
and F leaves by t0 + 585 with no lost decision and by t0 + 833 if each of the 31
head-path drops took a decision. late_group_all_flows measured t0 + 568.2. The
limit holds with up to six flows ahead of F's flow (t0 + 185).

F's own commit comes at most 45 cycles after its last byte (the first three steps
of the budget above), before its head report in this chain. When the run turns
late after F has arrived, the frames ahead of F are still its flow's to send until
t0, so the limit is counted from there. The cases that this does not cover are
listed in `Limits and known departures from the plan`_.

Port buffer and queues
----------------------

Each port's buffer holds 3,072 words of 72 bits, which is 24 KB of data, in 768
cells of 32 bytes (four words). A frame takes ceil(L/32) cells, never shared with
another frame, so the capacity depends on the frame length:

=============  ========  ================  ==============================
Frame (bytes)  Cells     Frames per port   Fill time, whole link (us)
=============  ========  ================  ==============================
64             2         384               50
65             3         256               34
128            4         192               51
256            8         96                51
512            16        48                51
1,024          32        24                52
1,518          48        16                51
=============  ========  ================  ==============================

The fill time is for the whole link bursting into one port, which takes frames at
the link rate (each with its gap byte) and sends them at the port rate (each with
preamble and gap). A stream of 65-byte frames wastes 31 bytes of each third cell,
so it fills the buffer fastest.

Cells are kept in per-flow lists with a free list, so a frame is never copied and
a dropped or flushed frame returns its whole chain in one step. The queue manager
alone owns each flow's head, tail, frame count and queued bytes. The shaper asks it
to send or drop the head frame, or to drop the head group. One update engine
applies commits, shaper commands, head refreshes and flush steps one at a time,
each on the state that the one before left, so a commit and a command on the same
flow that arrive together are applied one after the other and neither is lost. The
share check uses the queued bytes of frames committed and not yet sent or dropped.

The queue manager takes each command of the shaper into a register of its own
and issues it from there, so the path from the shaper into the update engine is
register to register, and a grant's send command is held there in m + 4. Two
operations on one flow are at least three cycles apart (see `Groups`_), so a
commit of a flow just ahead of its send command would hold the send for two
cycles. On a busy port that costs the wire a byte, because the next frame's data
then reach the MAC after the gap has run out. An operation of any flow taken in
m + 3 holds the send for one cycle, with the same result. The shaper therefore
tells the queue manager in cycle m + 2 which flow it may grant. A commit of that
flow waits out m + 2, no commit, refresh or flush step is taken in m + 3, and in
m + 4 a command goes ahead of any operation that was waiting. An operation that
has already waited for another command is not held, so a commit is still taken
before the next frame end of the port, at least eight cycles later, could take
its slot. Both testbenches check that no commit slot is overwritten.

Groups
~~~~~~

Each flow's queue is divided into groups of consecutive frames of one tag. A
group is ordered when its lengths never fall from its first frame to its last,
and unordered otherwise. A committed frame of the same tag as the flow's last
group joins that group when the last group is not the head group and

* the group is ordered and the frame is not shorter than its last frame, or
* the group is unordered.

A frame of the same tag that is shorter than the last frame of an ordered group
opens an unordered group, which then takes every later frame of that tag. Any
other frame opens a new ordered group. The head group is never joined because
the shaper may be judging it from its head report, and a frame added later could
be missing from the count that its late event carries. So the frames of one tag
that are committed one after the other form at most three groups: the head
group, one ordered group and one unordered group. When their lengths never fall
there is no unordered group, and in the common case there is one group.

The head frame of an ordered group is its shortest frame, so the head report
gives the head frame's length as the group's shortest, which stays exact after
the head has been sent or dropped. An unordered group keeps the shortest length
of the frames committed to it, which can be too small after a frame has been
taken off the group.

For example, a flow that holds frames of 64, 256, 256 and 64 bytes for symbol S
keeps them as [64] (the head group), [256, 256] (ordered) and [64] (unordered).
Once the 64-byte head has been sent, the head report gives 256 as the shortest
length of [256, 256], and as soon as 256 bytes no longer fit both frames are
late, while the last 64-byte frame, in a group of its own, can still be sent.

Each group has a record:

=========  ====  ===============================================================
Field      Bits  Meaning
=========  ====  ===============================================================
tag        8     tag of every frame of the group
length     11    ordered: length of the last frame; unordered: shortest length
unordered  1     the group's lengths have fallen
count      9     frames in the group
bytes      15    sum of their stored lengths
last       10    last cell of the group's last frame
=========  ====  ===============================================================

The records are kept in a group table of 1,024 words of 54 bits (three block RAMs
a port), each at the first cell of its group's first queued frame. Beside its
count, bytes and tail, each flow keeps its number of groups and the first cell of
its last group. Every engine operation reads the group table once when it issues
and writes it once, in the cycle after it applies. An operation on the same flow
waits that one cycle, because the flow's own state is written then too. The live
records of other flows sit at other cells, so a read that meets the pending write
is always of a stale cell whose record goes unused, and the table has no bypass.

* A commit to an empty flow, or one that opens a group, writes a new record at
  its first cell. A commit that joins updates the last group's record, whose
  length becomes the frame's own in an ordered group and the smaller of the two
  in an unordered one.
* A send, or a drop of the head frame alone, takes one frame and its bytes off
  the head group. The record goes with the head refresh, which writes it at the
  first cell of the next frame. When that frame was the group's only one, the
  refresh uses the next group's record from the table.
* A group drop unlinks the whole head group, from the head frame's first cell to
  the record's last cell, in one step, and takes its count and bytes off the flow.
  The refresh then reads the next group's record from the table.
* A flush takes every group of the flow.

The refresh chooses between the record it carries and the table word in the cycle
in which it issues, so a commit that changed the next group's record just before
is seen. The head report gives the head frame's length and tag, the head group's
count, and its shortest length: the head frame's length for an ordered group and
the record's length for an unordered one.

Returned cells are chained in the link table, and a walker moves them one at a
time into a four-entry spare queue, from which the store side takes its cells. The
walker follows the chain at one cell every two cycles and has the link table's read
port ahead of the head refresh and the send whenever the queue holds fewer than two
cells. The store needs at most three cells in 10.3 cycles, for 65-byte frames at the
link's rate (66 byte times each), which is 0.29 cells a cycle against the walker's
0.5.

The link table's write port serves, in this order, the store side's link from a
full cell to its next, the two frame-end entries, a pending link patch, and the
returns to the free chain. The store side never waits: a return or a patch
yields in every cycle in which the next word of a kept frame would take a new
cell, whether or not that word arrives, so that its choice depends on registers
only.

The link table's write and read ports are both driven from registers, so every
link write lands one cycle after it is chosen and every read takes its address one
cycle after its grant. Because both are delayed alike, a read granted in a later
cycle than a write always sees that write. A read granted in the same cycle as a
write to the same link would see the old link. Only the walker makes such a read,
when the cell it reads is the chain's tail, and it drops that read. The testbenches
check on every cycle that no other read meets a write this way.

SECDED
------

Buffer words are protected by an extended Hamming code: seven check bits over the
64 data bits and an overall parity bit, stored as bits 70:64 and 71 of the word.
The word is encoded once, before the distribution tree, and decoded when the frame
is read out.

* A single-bit error is corrected and counted in the port's corrected-error
  counter. The frame goes out unchanged.
* A double-bit error is counted in the port's uncorrectable-error counter. If it
  is in the first word of a frame, or anywhere in mid-frame, the MAC aborts the
  frame: it drives TX_ER with TX_EN for at least one byte and then ends the frame,
  so the PHY sends an error and the radio unit's FCS check fails. The rest of the
  frame's cells are still read and returned. The flow's credit stays debited and
  the shaper keeps its predicted wire time.

The uncorrectable-error counter counts frames. A frame adds one at its first
uncorrectable word, however many of its words have double errors, and a tx_clk
reset that later cuts it on the wire adds nothing more. Its flow still counts it
as sent, because the sent counter counts grants.

A frame without an uncorrectable word adds one when a tx_clk reset cuts it, as
the pins show it. The frame is cut when the reset reaches the port before the
RGMII output cells have taken its last byte, including a frame still waiting in
the TX FIFO. A frame whose last byte was taken first left TXD whole and adds
nothing, even when it ended only a cycle before the reset. The output cells take
the last byte at a tx_clk edge E, and the reset is requested at a core_clk edge
and asserts just after the second tx_clk edge that sees the request (Resets).
When the request rises at a core edge before edge E - 2, the frame is cut, and
when it rises at a later one, the frame is whole. A request at a core edge that
falls together with edge E - 2 (every third core edge can, since both clocks
come from one VCO) depends on the routed delay of the request, so verification
must not aim there.

The host can inject a single or double error into the next word written to a
chosen port (the error-injection register), to test this on the card.

Holdover and relock
-------------------

The card is synchronized when PPS is locked and the ingress link is up. Otherwise
it is in holdover:

* the timebase runs on its last rate;
* every window entry is invalidated;
* the shapers finish the frame on the wire and grant nothing else;
* every queue is flushed, its frames counted as flush drops of their flows (a
  frame being stored is returned too). A frame that the shaper granted or dropped
  as late before holdover began is taken off its queue first and keeps that count;
* admission drops every frame, counted as a flush drop of its flow or as
  unclassified.

Register contents are kept, because only power-on reset clears them. Relock is the
moment both conditions hold again. The engine rewrites the entries at the first
boundary after relock, and admission resumes at that boundary. STATUS keeps its
holdover bit set until then, so from relock to that boundary it shows the card
both synchronized and in holdover. The timeline, at numerology 3:

=================================================  ==========================
Event                                              Symbols after relock
=================================================  ==========================
Relock (link up with PPS locked, or first valid    0
pulse with the link up)
First boundary, entries rewritten within 33        at most 1
cycles, admission resumes
First frame admitted for the new period can be     at most 2
sent
=================================================  ==========================

which is inside the four symbols allowed. After a loss of the link alone, PPS has
gone on being measured, so relock needs no new pulse. A frame whose window opened
before the resume boundary finds no valid entry for its symbol and is later dropped
as late. No frame is ever sent outside its window.

Receive ports and uplink merge
------------------------------

Each radio unit's return traffic enters on its port's RGMII receive pins. The
port's receive MAC checks every frame in the PHY's own clock and writes the good
ones into the port's 4 KB receive FIFO. Only whole frames become visible to the
uplink side. The uplink merge (up_clk, 150 MHz) takes one whole frame at a time
from the eight FIFOs, round robin, and sends it on the uplink in the LVDS link
format above, with training blocks between frames.

Receive MAC
~~~~~~~~~~~

The MAC takes one byte per rx_clk cycle from the IDDRX1F pair of each lane (low
nibble on the rising edge), with RX_DV on the rising edge of RX_CTL and RX_ER as
RX_DV xor the falling edge. A frame begins when RX_DV rises and ends when it
falls. Its first bytes are bytes of 0x55, seven from a standard PHY but any number
including none, followed by the SFD 0xD5. Frames may follow each other with any
gap of one idle byte (RX_DV low) or more.
The frame is every byte after the SFD, destination address through FCS, and L is
their number. The MAC decides at the end of the frame, in this order:

1. Error: RX_ER was seen with RX_DV, or the first byte that is not 0x55 is not
   0xD5 (the frame then has no SFD).
2. Runt: L < 64.
3. Giant: L > 1,518. Bytes after the 1,518th are not stored.
4. Bad FCS: the CRC-32 over the frame, FCS included, does not leave the residue
   0xC704DD7B.
5. Overflow: the FIFO could not hold the frame whole (see below).
6. Otherwise the frame is good and becomes visible to the merge.

Each dropped frame is counted once, in the first kind that applies. RX_ER with
RX_DV low (carrier extension, false carrier) is ignored.

Receive FIFO
~~~~~~~~~~~~

Each port's FIFO holds 1,024 words of 32 data bits in two blocks, 4,096 bytes.
A frame of L bytes takes ceil(L/4) words, byte 0 of the frame in bits 7:0 of its
first word. Each word also carries a last-word flag and, in the last word, the
number of valid bytes. The MAC writes a frame's words as they arrive but moves
the published write pointer only at the end of a good frame, so the uplink side
never sees part of a frame. A dropped frame's words are given back by returning
the write pointer to the end of the last good frame.

A frame overflows when one of its words finds the FIFO full, meaning that the
write pointer would reach the read pointer as last seen in rx_clk. The rest of
the frame is then discarded and the frame is counted as an overflow at its end.
The read pointer crosses through a two-flop synchronizer, so the space seen is
up to four rx_clk cycles behind, never ahead.

Merge and uplink framing
~~~~~~~~~~~~~~~~~~~~~~~~

The uplink carries four byte times per up_clk cycle, one 32-bit word, byte 0 of
the word in bit time 0. Every frame starts at a word boundary. The flag is high
for the frame's bytes, and the rest of its last word is gap (flag low, data 0x00).
A frame whose length is a multiple of four is followed by one gap word, so a frame
of L bytes occupies ceil((L + 1)/4) words of the uplink. A 64-byte frame takes 17
and a 1,518-byte frame 380.

A training block is four words, bit times 0 to 15 of the pattern P. The merge
decides what to send whenever the previous frame or block has ended:

1. In the first 30,000 up_clk cycles (200 us) after up_clk leaves reset, a
   training block.
2. A training block, when 2,048 byte times (512 words) or more have passed since
   the start of the last one.
3. Otherwise the next frame, from the first port after the last port served, in
   the order 0 to 7 and back to 0, whose FIFO holds a whole frame. After reset
   the search starts at port 0.
4. Otherwise (no frame waiting) a training block.

The decision is taken in the cycle of the last word, so the next item follows
without an idle word. A port counts for rule 3 when it showed a whole frame two
up_clk cycles before that cycle. The port whose frame is ending does not count,
because until its last word is taken it cannot show whether a second frame waits
behind it. When no other port has a frame, a block is sent and that port is
served after the block. For example, with frames waiting only on port 2, the
uplink carries frame, block, frame, block.

On a port that is not being read, a good frame counts for rule 3 from a decision
cycle that begins more than 100 ns and at most 107 ns after the first rx_clk edge
at which its falling RX_DV is sampled on the pins. The MAC takes that RX_DV four
rx_clk edges after the sample, and the FIFO publishes the frame at the fifth. The
first up_clk edge after that samples the published write pointer, and the port
counts from the tenth up_clk edge, that one included: two edges for the
synchronizer, three to agree on two samples and decode the pointer, three to fetch
the first word and show the frame whole, and the two of rule 3. That makes five
rx_clk cycles and nine to ten up_clk cycles. On the card a first sample taken while
the pointer changes can add one up_clk cycle, to about 113 ns.

So the blocks obey the transmitter rules of the link format: back to back while
idle, and one at the latest right after the frame in progress once 2,048 byte
times have passed. The testbench may shorten the 30,000 cycles of rule 1 through
a top-level parameter, as it does the PPS period. A receiver built like the
card's ingress link trains on the uplink.

Round robin by frame gives every port one frame in each round, whatever the
others send. A port whose frame has become whole therefore waits at most for the
frame or block in progress, seven frames of the other ports, and the blocks
among them. With maximum frames that is 4 + 7 x 380 + 6 x 4 = 2,688 words, or
17.9 us.

Uplink sizing
~~~~~~~~~~~~~

The uplink carries 600 MB/s. An RGMII port at full rate delivers a 1,518-byte
frame every 1,538 byte times (preamble, SFD and the 12-byte gap included), which
is 12.30 us, and the frame takes 380 words (2.53 us) of the uplink.

Aligned maximum frames on all eight ports. Eight radio units finish 1,518-byte
frames in the same cycle. The last port in the round waits 17.9 us before its
frame starts. In that time its next frame (380 words) has become whole, 12.3 us
after the first, and the one after it has put (17.9 - 12.3) us / 32 ns = 175
more words into the FIFO. The FIFO then holds 380 + 380 + 175 = 935 of its 1,024
words, and from then on the merge reads a word every 6.7 ns while the MAC writes
one every 32 ns. So a single aligned burst of maximum frames on all eight ports
loses nothing. A 2 KB FIFO (512 words) would have overflowed already on three
ports (design review, R6).

Three ports at full rate (R6). Three ports offer 3 x 1,518 bytes every 12.30 us,
2.96 Gb/s of frames, while the merge serves them in 3 x 2.53 us = 7.6 us. The
uplink runs at 62% load and no frame is dropped.

Eight ports at full rate. Sustained 1,518-byte frames on all eight ports offer
8 / 12.30 us = 650,200 frames/s. The uplink sends one frame per 380 words plus a
block per 512 words, 383 words on average, which is 391,600 frames/s. Round robin
shares this equally, so each port forwards 48,950 frames/s and drops 32,320 as
overflows, 40% of what it receives. Once every FIFO is full, a port's FIFO has
room for a new frame only after its frame in the round has been read, so drops
come in whole frames. A port receives a frame every 12.30 us and is served about
every 20.4 us (eight frames and six blocks), so the place at which its frames meet
the round drifts from one frame to the next, and forwarded and dropped frames
alternate irregularly. A frame that arrives just as its FIFO frees enough room is
decided by the read pointer as the write side sees it, up to four rx_clk cycles
late (see `Receive FIFO`_), so whether it fits depends on the phase of the PHY
clock.

Short frames. A 64-byte frame takes 84 byte times on the port and 17 words (68
byte times) on the uplink, so eight ports of 64-byte frames offer 11.9 million
frames/s against 8.7 million that the uplink carries, and about 26% are dropped.

Resets of the receive path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO pointers are cleared by power-on reset only, so a reset of one side never
puts them out of step with the other.

* rx_clk reset (RESET_CTRL bit 16 + p, or the receive clock absent): the MAC stops.
  A frame being received is discarded and counted as a reset drop when the
  domain leaves reset. Whole frames already in the FIFO are still sent.
* up_clk reset (RESET_CTRL bit 1): the uplink stops. A frame being sent is cut on
  the link (its flag falls mid-frame). When the domain leaves reset the rest of
  that frame is skipped in the FIFO and the frame is counted as a reset drop. A
  frame is sent, and counted as forwarded, once the serializers have taken its
  last word, three up_clk edges after the merge took that word from the FIFO. A
  reset that asserts before then cuts the frame on the link, and it is counted as
  a reset drop with nothing left to skip.
  While up_clk is in reset, as seen in rx_clk through a two-flop synchronizer,
  the write side accepts no frame. A frame that starts then, or is being received
  when the reset begins, is discarded and counted as a reset drop. Whole frames already
  in the FIFO are kept and sent after the reset and its 200 us of training.

A frame that the write side refuses is still judged by the MAC at its end. When
one of the kinds 1 to 4 of the MAC's list applies, it is counted under that kind.
Otherwise it is counted as a reset drop, which takes the place of the overflow
kind, even when the frame had already overflowed before it was refused.

The MAC takes RX_DV four rx_clk edges after the IDDRX1F samples it on the pins,
and a frame is judged by the edge at which its RX_DV rise reaches the MAC. A frame
whose rise reaches the MAC in the first cycle after an rx_clk reset or later is
received like any other. It is judged on its own, even when the reset cut a frame
that was overflowing or refused. A frame whose rise reaches the MAC while the domain is still in reset
is ignored whole. It is not received and no counter counts it, and the MAC waits
for the next rise of RX_DV. For example, a frame whose first RX_DV is sampled on
the pins at one of the last four rx_clk edges at which the reset synchronizer
output is still high is received, and one sampled at an earlier edge is ignored.

A receive clock counts as absent after 64 core cycles without a toggle of
rx_clk / 8 and as present after four toggles. Each change from present to absent
is counted as a receive clock loss of the port. The other ports are not affected.

Receive counters
~~~~~~~~~~~~~~~~

Each port has eight 32-bit counters, which wrap and are cleared by power-on reset
only: frames forwarded on the uplink, errors, runts, giants, bad FCS, overflows,
reset drops and receive clock losses. A frame counts under exactly one of the
first seven once it has been sent or dropped, so for every port the frames
received equal the sum of those seven plus the whole frames waiting in its FIFO.
Events reach core_clk as Gray-coded counts through two-flop synchronizers, and
the counters are kept in one memory that is updated one counter a cycle, so a
counter shows its event at most 70 core cycles after it happens in its own clock
domain. Addresses are in the interface document.

Configuration out of range
--------------------------

A flow's O and C are checked against the limits of the current numerology
(Windows) each time the rollover engine rewrites one of its entries. When O >=
O_max(μ), C <= O or C > C_max(μ), the engine writes the entry with its tag and
with close equal to open, so no frame of that flow can fit and every head frame
of the flow is dropped as late when it reaches the head. No register content can
therefore send a frame outside a window. The STATUS register shows a
configuration error, and CONFIG_ERROR names the lowest flow found out of range in
the last rewrite pass. A flow whose WINDOW register is zero, its power-on value,
has no window and is treated the same way, but it is not reported. The check repeats at every boundary, so the flag clears at
the first pass after the host has corrected the values. Every value of the 6-bit
holding horizon H is in range, since A + H is at most 78 symbols, well inside
the 128 that an 8-bit tag difference resolves.

Resets
------

Each clock domain has its own reset, released through a synchronizer in its own
clock. The in_clk and rx_clk resets are asserted asynchronously, because their
clocks come from outside and can stop. The tx_clk and up_clk clocks run from the
card's PLLs, so their resets are asserted through the same two-flop synchronizer,
two edges after the request. Every flop that one of them clears then clears
between the same two edges of its clock, and no word on the link or the pins is
cleared in part. Power-on reset asserts every domain's reset at once and clears
everything, registers included. The host can also hold each domain but core_clk in reset through the
reset register. No port of a clock-crossing FIFO or handshake accepts a transfer
while the logic on either side of it is in reset. What a reset of each domain alone
does:

=============  ===================================================================
Domain         Effect of its reset alone
=============  ===================================================================
core_clk       Power-on reset of the whole card. Every other domain is held in
               reset with it.
in_clk         The ingress link retrains and the link is down, counted as a link
               loss when it was up, so the card enters holdover. The
               clock-crossing FIFO resets as a unit. Every frame
               already handed to the core and not yet read whole is counted once,
               by its admission decision or as an ingress reset drop (see `Frames
               cut by an in_clk reset`_).
tx_clk (port)  The port's MAC stops and the TX FIFO resets as a unit. The queue
               manager reads out and returns the rest of the frame in progress,
               counted as an uncorrectable abort unless it was already counted for a
               double error (see `SECDED`_), and the shaper sets the port's
               wire_free to the current cycle. The shaper grants nothing to the port
               while it is in reset, and no grant is made in the cycle the reset
               rises (see Eligibility). A frame granted before the reset rose
               counts as sent, since it was granted. It also counts once as an
               uncorrectable abort if the reset cut it before its last byte left
               TXD whole (see `SECDED`_). Late drops go on during the reset.
rx_clk (port)  The receive MAC stops and the frame being received is discarded and
               counted. Frames whole in the FIFO are still sent. Also held while the
               PHY's receive clock is absent (see Resets of the receive path).
up_clk         The uplink stops, a frame being sent is cut and counted, and no
               receive FIFO accepts a frame. Whole frames are kept and sent after
               the reset.
=============  ===================================================================

A count that crosses out of a domain the host can reset alone moves on a single
flop that the domain's own reset does not clear, and that flop samples only
signals which the reset can clear but never raise. So a reset can lose the step of
a frame that it cuts, but it never makes a step or tears a count. The pointers of
a clock-crossing FIFO that the other side reads are not cleared by the domain
reset itself. They keep their value until the other side holds and are cleared
then, so the other side never sees one jump. Where the domain reset asserts
asynchronously, their next value is decided only from flops that the reset does
not clear and from a ready flag that it can only lower, because the reset can
land just before an edge with some of its clears seen at that edge and others
not. That edge then either holds the pointer or steps it over a word written and
committed before the reset. In the ingress FIFO the visible pointer steps
towards a copy of the commit pointer taken a cycle earlier, so a word is in the
memory an edge before the pointer covers it.

Power-on reset is held while either PLL is unlocked and for 4,096 core cycles
(43.7 us) after both have locked. In those cycles the memories that hold
configuration are written with zeros, one entry a cycle: the classifier table
(4,096 entries, the longest, which sets the length of the reset), the copies of A,
H, O and C that the parser and the rollover engine keep, and the host's copy of
TIMING and WINDOW. A power-on reset after a loss of lock in mid-traffic therefore
leaves the same state as the first one. Every register, table and counter of the
interface reads its reset value once the reset has ended, and no flow has a
classifier entry, a window or a credit until the host writes them again. The flow
counters are written with zeros in the 2,048 cycles that follow the reset, and
they read zero meanwhile.

An access offered in the first cycle after a reset ends is served normally. The
first cycle is the first rising edge of the domain's clock at which its reset
synchronizer output is low:

==============  ================================================================
Domain          Access in the first cycle, and how it is served
==============  ================================================================
core_clk        An SPI transaction with spi_cs_n low and its first SCK rising
                edge seen (after the synchronizers) in the first core cycle. It
                is served in full, write or read.
in_clk          Training blocks from the first in_clk cycle. The link trains as
                after power-on, and the first frame after link-up is admitted by
                the usual rules.
tx_clk (port)   A grant in the first core cycle in which the shaper sees the
                port out of reset. The frame is sent in full.
rx_clk (port)   RX_DV rising in the first rx_clk cycle. The frame is received,
                checked and forwarded like any other.
up_clk          Whole frames waiting in the receive FIFOs. They are sent after
                the 200 us of training, in round-robin order from port 0.
==============  ================================================================

Limits and known departures from the plan
-----------------------------------------

* The statistics hold 2,048 counters of 32 bits in block RAM rather than 64-bit
  counters, to keep eight counters for each of the 256 flows in four blocks. They
  wrap after about 450 s at the highest frame rate, so the host must read them more
  often.
* The queue manager keeps its cell links and frame descriptors in two blocks per
  port, not one, because each frame needs its length, tag and last cell. Its group
  table takes three more, so the card uses 173 block RAMs rather than the 144 of
  the estimate.
* C_max at numerology 3 is 1,671 cycles rather than 1,672, because two periods can
  be up to 244 ppm short under PPS discipline.
* A queued run of late frames is removed in groups (see `Latency`_), and the
  latency limit holds behind it from t0 with 98 cycles to spare. Three cases use
  up that margin:

  * Late heads of other flows. Every flow that the scan reaches before F's flow
    in the drop order costs F a scan decision of 16 cycles (see `Latency`_), so
    the limit holds with up to six of them and is missed with more. With every
    other flow of the port ahead of F's flow, F left at t0 + 568.2
    (late_group_all_flows), against a bound of t0 + 585 with no lost decision.
    Flows behind F's flow cost it only decisions that their head-path drops
    take. With three late flows on each side of F's flow in the drop order, F
    left at t0 + 136.5 (late_group_drop_order). Several flows turn late together
    when a port is overloaded.
  * Frames committed out of target order. Every change of tag opens a group, so
    a run whose tags alternate has a group per frame and goes at one frame every
    18 cycles, as without groups. Behind the 383 frames that fill the buffer
    this way the run took 17.6 cycles a frame, and F was itself dropped as late
    at t0 + 6,764.9 (late_group_out_of_order).
  * Stale shortest length in an unordered group. Once the shortest frame of an
    unordered group has been sent, its record still gives that length, and the
    rest of the group is dropped one frame at a time until even that length no
    longer fits. Only the frames that follow a fall in length within their tag
    are kept this way. For example, when a 64-byte frame that followed longer
    frames of its tag is sent and eight 256-byte frames of that tag follow it,
    the eight go alone and the frame behind them waits up to 144 cycles more.
    late_group_shortest measured F at t0 + 179.3 behind such a group.

  Late frames arriving at the link's rate cost nothing.
* A TIMING write takes effect only for targets that the rollover engine has not
  written yet. Lowering A by k leaves the flow without a rewrite for k boundaries,
  and raising it by k drops the frames of the k targets skipped as late (see
  `Window entries and the rollover engine`_). A numerology change or a
  frame-number load while the card is synchronized makes the engine invalidate
  every entry and write them again with the new tags. A head or group that a scan
  judged late on an entry just before the jump is still dropped.
  Frames queued before the jump are judged against tags numbered differently from
  their own, so they can be dropped as late or wait until the tag difference makes
  them late. The window of the old numbering that was open at the jump is closed
  by it.
* Late class-1 heads do not always go first. After 31 class-1 scan drops in a
  row that each passed over a late class-0 flow, the next scan drops a late
  class-0 flow even when class-1 flows are late. Without that a late class-0
  head could wait until its tag wrapped and be sent in the window of S + 256. It
  now waits for at most 991 scan drops and a class-1 head for at most 33 (see
  `Late drops at the head`_), both far short of the 9,200 decisions before the
  wrap at numerology 3.
* Earliest deadline first holds within a class. An eligible class-1 flow goes
  before every class-0 flow whatever their deadlines, because control-plane
  traffic is to go ahead of user-plane traffic (see `Priority class`_). With every
  CLASS at 0, as after power-on, the order is that of the first release.
* The shaper scans its flows four a cycle instead of testing all 32 in one mask
  stage and picking the earliest deadline with a 31-node compare tree. Built that
  way, one port shaper took about 9,100 logic cells after packing, and the eight of
  them filled the device to 94% with the rest of the card (runs/full,
  2026-12-21-parallel-shaper). The scan takes about 3,460 and still decides every
  eight cycles, against the 63 that a port needs.
