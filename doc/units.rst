Fronthaul shaper card: unit interfaces
=======================================

This document fixes the modules of the RTL and the signals between them, so that
each unit can be built and tested on its own. Behaviour is in the specification.
Every signal is in core_clk unless its table says otherwise, and every strobe is
high for one cycle.

Modules and files
-----------------

==========================  ======================================  ===========================
Module                      File                                    Instances in fh_top
==========================  ======================================  ===========================
fh_pkg (package)            rtl/fh_pkg.sv                           constants and functions
fh_top                      rtl/top/fh_top.sv                       top level
clock_reset                 rtl/top/clock_reset.sv                  u_clock_reset
ingress_link                rtl/ingress/ingress_link.sv             u_ingress
parser                      rtl/parser/parser.sv                    u_parser
secded_encoder              rtl/dist/secded_encoder.sv              u_encoder
distribution_tree           rtl/dist/distribution_tree.sv           u_tree
queue_manager               rtl/queue/queue_manager.sv              g_port[p].u_queue
secded_decoder              rtl/queue/secded_decoder.sv             inside queue_manager
port_shaper                 rtl/shaper/port_shaper.sv               g_port[p].u_shaper
tx_port                     rtl/tx/tx_port.sv                       g_port[p].u_tx
rx_port                     rtl/rx/rx_port.sv                       g_port[p].u_rx
rx_mac                      rtl/rx/rx_mac.sv                        inside rx_port
rx_frame_fifo               rtl/rx/rx_frame_fifo.sv                 inside rx_port
uplink_merge                rtl/uplink/uplink_merge.sv              u_merge
uplink_counters             rtl/uplink/uplink_counters.sv           u_uplink_counters
timebase                    rtl/timebase/timebase.sv                u_timebase
rollover_engine             rtl/timebase/rollover_engine.sv         u_rollover
host_spi                    rtl/host/host_spi.sv                    u_host
statistics                  rtl/host/statistics.sv                  u_stats
uplink_tx                   rtl/uplink/uplink_tx.sv                 u_uplink
==========================  ======================================  ===========================

Common signals
--------------

====================  =====  =============================================================
Signal                Width  Meaning
====================  =====  =============================================================
core_clk              1      93.75 MHz
core_rst              1      power-on reset, synchronous release, active high
memory_clear          1      from clock_reset to the parser and the rollover engine, high
                             for the 4,096 cycles of the power-on count, which end two
                             cycles before core_rst falls
memory_clear_address  12     with memory_clear, the entry to write with zeros, 0 to 4,095,
                             one a cycle
now                   16     low 16 bits of the core-cycle counter. Every unit that needs
                             it keeps its own 16-bit counter, cleared by core_rst and
                             incremented every cycle, so all copies agree
====================  =====  =============================================================

Configuration and read bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

host_spi broadcasts every register write and read to every unit. Each port
takes the bus through a register of its own in fh_top (port_write, port_read,
port_address, port_data, kept through synthesis), which feeds the port's queue
manager, its shaper and its window memories in the rollover engine. The parser,
timebase, statistics and the rollover engine's host copy take the bus directly.
A port therefore sees every strobe one cycle after host_spi raises it. Like
cfg_data, port_data is held at zero in reset.

=============  =====  ================================================================
Signal         Width  Meaning
=============  =====  ================================================================
cfg_write      1      strobe, write cfg_address with cfg_data
cfg_read       1      strobe, read cfg_address
cfg_address    16     register word address of the interface document
cfg_data       32     write data, zero while core_rst is asserted (the power-on
                      memory clear relies on it)
read_data      32     from each unit, the value of the address of the last cfg_read
                      that the unit saw, two cycles after that strobe (three for the
                      rollover engine) and held until the next one. Zero when the
                      address is not the unit's. host_spi ORs all of them
=============  =====  ================================================================

host_spi takes the OR three cycles after its own cfg_read. By then the ports have
answered, two cycles after their registered strobe, and so have the receive
counters, which take the read through a register of their own like the ports.
The units on the direct bus answered a cycle earlier and still hold their value.
The rollover engine registers its block RAM output once more before the answer,
so its host copy answers in the same cycle as the ports, still in time.

The shaper takes no cfg_write. Its two writes, a flow's CREDIT and CLASS
registers, come as cfg_shaper_write, decoded from the host's bus into the same
per-port register stage, so they have the timing of port_write without a decode
in front of the grant. The shaper tells them apart by cfg_address bit 2.

Counter events
~~~~~~~~~~~~~~

Flow counters are updated through events with a ready handshake. A source keeps
ev_valid and its fields until ev_ready.

=============  =====  ================================================================
Signal         Width  Meaning
=============  =====  ================================================================
ev_valid       1      an event is offered
ev_ready       1      from statistics, the event is taken in this cycle
ev_kind        3      counter kind of the specification
ev_flow        8      global flow 32p + f
ev_amount      10     added to the counter (1 for a frame, the frame count of a flush)
=============  =====  ================================================================

The statistics unit has one event port for the parser, served first, and one for
each queue manager and each shaper, served round robin. Each global counter takes a 4-bit increment a cycle from
its one source, wired to host_spi.

Ingress to parser
-----------------

ingress_link delivers frames in 64-bit words with no backpressure. It closes a
frame that was cut by an in_clk reset with an empty last word that carries rx_abort
and rx_cut. A frame that was handed to the core but never started is delivered as
that empty word alone, with rx_sop as well.

=================  =====  ===========================================================
Signal             Width  Meaning
=================  =====  ===========================================================
rx_valid           1      a word is present
rx_data            64     byte 0 of the word (the earliest) in bits 7:0
rx_sop, rx_eop     1      first and last word of a frame
rx_bytes           3      valid bytes in the last word, 0 meaning 8
rx_crc_ok          1      with rx_eop, the FCS residue is right
rx_abort           1      with rx_eop, the frame is a giant or was cut
rx_cut             1      with rx_eop, the frame was cut by an in_clk reset
link_up            1      level
count_runt ...     4      increments of the runt, giant, overflow, bad block and
                          link loss counters, in core_clk
=================  =====  ===========================================================

The parser counts a frame whose last word is at most its fourth and carries
rx_abort on count_reset_drop (one a cycle, to host_spi) and nothing else. Only a
cut frame can end that early, because the FIFO holds back the first 64 bytes.

In_clk resets at the ingress FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

frame_writer steps its 2-bit Gray count handed_gray in the in_clk cycle in which a
frame's eighth word commits. Power-on reset alone clears it. frame_reader takes it
through two flops and counts the frames whose first word it read. In the third
core cycle of rd_hold the reads have all landed and the count has settled, so it
then sends one marker word per frame that was handed and not started, in the
fifth cycle of rd_hold at the earliest, after the closing word of a frame in
progress.

A test places the reset with two signals: the in_clk edge at which
u_ingress.u_logic.u_writer.handed_gray steps, and the core edge at which
u_ingress.u_logic.u_clocking.in_hold rises, counted as k = 0 for the first core
edge after that in_clk edge. The unit testbench tests/unit/ingress_fifo placed
200 resets at each k with the link's word rate and frames of 8 to 14 words, and
found the aimed frame as follows:

===  ============================================================================
k    Outcome of the frame whose eighth word committed
===  ============================================================================
0    not started and delivered as a marker (132), or closed after one or two of
     its words (68), an ingress reset drop either way
1    closed after one or two words, an ingress reset drop
2    closed after one or two words (126) or three (74), an ingress reset drop
3    closed after three words (119), an ingress reset drop, or after four or more
     (81), counted by its decision
4-6  closed after four or more words, counted by its decision
7+   read whole from k = 7 for short frames and by k = 14 for every length
===  ============================================================================

Before the marker and the count existed, the frames of the first row that were
not started were lost whole (132 of 200 at k = 0), and the parser dropped a frame
closed after one or two words without a count. It counted one closed after three
words as a flush drop when the zero closing word still let it classify, and not
at all otherwise. So every reset at k = 0 to 2 lost the aimed frame, and some at
k = 3 did.

Parser to encoder, tree and queue managers
-------------------------------------------

The parser forwards only admitted frames, with their port, flow and tag on every
word. The encoder adds one cycle and turns the 64 data bits into a 72-bit
codeword (bits 63:0 data, 70:64 Hamming check bits, 71 overall parity). The tree
adds five cycles (root, region, port, a relay copy and a copy at the buffer) and
drives each port's wr_valid only for its own frames. The relay copy exists only to
give the placer a free register on the long wire from a port's region register to a
far buffer.

=================  =====  ===========================================================
Signal             Width  Meaning
=================  =====  ===========================================================
wr_valid           1      word present for this port
wr_data            72     encoded word
wr_sop, wr_eop     1      first and last word
wr_bytes           3      valid bytes in the last word, 0 meaning 8
wr_good            1      with wr_eop, FCS good and not aborted
wr_abort           1      with wr_eop, giant or cut frame (drop, not counted here)
wr_flow            5      flow within the port
wr_tag             8      low eight bits of the target symbol
=================  =====  ===========================================================

Queue manager and shaper
------------------------

=================  =====  ==========  ===============================================
Signal             Width  Direction   Meaning
=================  =====  ==========  ===============================================
cmd_valid          1      to queue    send or drop the head frame of cmd_flow
cmd_send           1      to queue    1 send, 0 drop as late
cmd_group          1      to queue    with cmd_send low, drop the whole head group
cmd_flow           5      to queue
cmd_ready          1      to shaper   command taken into the queue manager's register
cmd_held           1      to shaper   a command waits in that register
grant_near         1      to queue    a grant of grant_near_flow may come in this cycle
grant_near_flow    5      to queue
head_valid         1      to shaper   strobe, head_flow's head has changed
head_flow          5      to shaper
head_present       1      to shaper   the flow has a head frame
head_length        11     to shaper   its length L in bytes
head_tag           8      to shaper   its tag
head_shortest      11     to shaper   shortest length in the head group, see below
head_count         10     to shaper   frames in the head group (bit 9 always zero)
=================  =====  ==========  ===============================================

After a command the queue manager always sends exactly one head update for that
flow, after the frame or group has been taken off the queue. A commit to an empty
flow sends one too. A flush sends head_present low for every flow that had frames.
The shaper counts a group drop as late with head_count as the event's amount.
grant_near is high in the grid cycle m + 2 of every scan that found an eligible
flow that no head-path drop has struck, and grant_near_flow is that flow, both
taken from registers. The queue manager takes a command into a register of its
own whenever that register is empty, so cmd_ready is cmd_held inverted, and the
engine issues the command from there. The shaper makes a decision only when its
own command register and cmd_held are both clear in m + 1.

For an ordered head group, head_shortest is the head frame's length, the same as
head_length. For an unordered one it is the record's length, the shortest frame
committed to the group. It is kept when that frame has been sent or dropped, so
it can then be below every frame left in the group. A flow with frames of 100,
300, 280 and 260 bytes of one tag, all committed while the 100-byte frame is the
head, holds [100], [300] and the unordered [280, 260]. The head reports give a
shortest of 100, 300 and then 260 for both of the last two frames, while their
head_length reads 280 and then 260.

Queue manager to transmit port
------------------------------

=================  =====  ==========  ===============================================
Signal             Width  Direction   Meaning
=================  =====  ==========  ===============================================
tx_valid           1      to tx       decoded word present
tx_data            64     to tx
tx_sop, tx_eop     1      to tx
tx_bytes           3      to tx       valid bytes in the last word, 0 meaning 8
tx_error           1      to tx       uncorrectable error in this word: abort frame
tx_ready           1      to queue    word taken
tx_port_reset      1      to queue    the port's tx_clk domain is in reset: discard
                                      the frame in progress and take no new one
=================  =====  ==========  ===============================================

tx_port counts in count_cut every frame whose sop it took and that was neither
finished nor already counted for an uncorrectable word when the port went into
reset. fh_top adds count_cut to the queue manager's count_uncorrectable. tx_mac
raises line_last in the cycle whose byte is a frame's last, or its TX_ER byte,
and the ODDRX1F cells take that byte at the tx_clk edge that ends the cycle.
line_last is the AND of line_enable and line_final, two flops that reset to 0.
tx_port samples it at that edge in frame_finished, a flop on power-on reset only,
and a 4-bit Gray count of those frames, also cleared by power-on reset only, steps
at the next edge from that one flop. The count crosses into core_clk through two
flops, and tx_port compares it with the frames taken when tx_port_reset rises, a
core cycle after fifo_ready falls.

A test places the reset with two signals of port p: the tx_clk edge that ends a
cycle with g_port[p].u_tx.u_mac.line_last high, and the core edge at which
u_clock_reset.tx_request[p] rises. The unit testbench tests/unit/tx_port makes
tx_rst with domain_reset, as clock_reset does, raises the request at the core
edges around that tx_clk edge, with tx_clk 100 ppm off its nominal ratio so that
every phase occurs, and compares count_cut with the frames that TXD showed whole.
domain_reset asserts tx_rst just after the second tx_clk edge after the
request, so the frame is cut only when the request rises more than two tx_clk
periods (16 ns) before the edge that takes the last byte:

=======================================  ===============  =====================
Request rises at                         Frame on TXD     count_cut
=======================================  ===============  =====================
the third core edge before the tx_clk    cut (267 of      one for it
edge, or earlier                         267)
the second core edge before it           cut or whole     one for each cut
                                         with the phase
                                         (25 and 32)
the last core edge before it, or later   whole (487 of    none for it
                                         487)
=======================================  ===============  =====================

Before this count, tx_mac counted a frame at the edge after its last byte (TX_EN
low) and tx_port read a copy five core edges old. With the request at the first
core edge after the last byte's edge, 44 of 55 frames that TXD showed whole were
counted as cut, and none at any other placement.

Block RAMs of the clock-crossing FIFOs
--------------------------------------

The three kinds of clock-crossing FIFO instantiate their DP16KD blocks in the
RTL, because yosys never turns on the block RAM's output register when it infers
a memory. async_fifo takes ceil(WIDTH/36) blocks of 512 x 36, written on port A
and read on port B, and its parameter REGMODE sets the read port's register.

========  =============  ===================  =====  ===============  =======  ============
FIFO      Module         Clocks               Width  Blocks           REGMODE  Read latency
========  =============  ===================  =====  ===============  =======  ============
Ingress   async_fifo     in_clk to core_clk   71     2 of 512 x 36    NOREG    1 cycle
TX        async_fifo     core_clk to tx_clk   36     1 of 512 x 36    OUTREG   2 cycles
Receive   rx_frame_fifo  rx_clk to up_clk     35     2 of 1,024 x 18  OUTREG   2 cycles
========  =============  ===================  =====  ===============  =======  ============

The read latency is the number of read-clock cycles from the cycle with rd_en
high to the first cycle with its word on rd_data.

The read port moves only in a cycle with rd_en (its CE), and the output register
loads at every edge, so a word read stays on rd_data until the next read's word
arrives. In the timing data of speed grade 8 the RAM's clock-to-out is 0.68 to
0.74 ns with OUTREG and 4.07 to 4.26 ns without it.

The TX MAC reads a word only after it has taken the previous one, so the output
register is its fetched word. After a take in cycle T the read goes out in T + 1
and the word shows in T + 3, one cycle before the MAC needs it for the next four
bytes, so a frame leaves at the full line rate without a gap. The receive FIFO's
prefetch writes each word into its queue straight from the output register, two
cycles after the fetch. Both read sides had a plain flop in that place before,
so neither latency changed. The ingress FIFO keeps NOREG, since core_clk leaves
room for the array's clock-to-out, and the register would add a core cycle to
every frame's latency.

The parameter ASYNC_WRITE_RESET (default 1) is left at 1 in the ingress FIFO,
whose write side has the asynchronous in_clk reset. Its visible pointer then
steps towards a copy of the commit pointer a cycle old, so each word reaches the
reader one write cycle later (specification, Resets). The TX FIFOs are written
in core_clk on power-on reset alone and set it to 0.

Timebase, rollover engine and shapers
-------------------------------------

The shapers and the rollover engine take the boundary strobe through a register
of each port (port_boundary, kept through synthesis), one cycle after the timebase
raises it. The rollover engine keeps its walk, its copy of s and t_B and its entry
registers per port.

=================  =====  ===========================================================
Signal             Width  Meaning
=================  =====  ===========================================================
boundary           1      strobe at each symbol boundary
port_boundary      8      per port, boundary one cycle later, to the shaper and the
                          port's walk in the rollover engine
symbol             19     current symbol number s, valid from the boundary cycle
numerology_active  2      numerology in effect, changed with s at a half-subframe
                          boundary, to the parser and the rollover engine
boundary_time      16     t_B, equal to now in the boundary cycle
hold               1      holdover: no grants, entries invalid, queues flushed
admit              1      admission open (synchronized, resumed, enabled)
entry_write        1      per port, strobe
entry_flow         5      per port
entry_tag          8      target tag; the entry written is entry_tag[0]
entry_open         16
entry_close        16
entry_clear        1      invalidate every entry of every flow
=================  =====  ===========================================================

Shaper trace outputs
--------------------

These are read by the testbench only and left unconnected in fh_top.

======================  =====  ======================================================
Signal                  Width  Meaning
======================  =====  ======================================================
trace_grant             1      strobe in the grant cycle
trace_grant_flow        5
trace_grant_mask_cycle  16     now in the mask-stage cycle of this grant
trace_grant_start       16     predicted start of the first preamble byte
trace_grant_length      11
trace_late              1      strobe when a head frame is dropped late
trace_late_flow         5
trace_late_mask_cycle   16     now of the mask-stage cycle of a scan drop (traced
                               two cycles later), or the cycle before a drop from
                               the head path (traced one cycle later)
trace_late_count        10     frames dropped, more than one for a group drop
======================  =====  ======================================================

Parser trace outputs
--------------------

======================  =====  ======================================================
Signal                  Width  Meaning
======================  =====  ======================================================
trace_decision          1      strobe in the decision cycle
trace_decision_flow     8      global flow 32p + f
trace_decision_result   3      0 admitted, 1 late, 2 early (horizon), 3 flush, 4
                               unclassified
trace_decision_symbol   19     the current symbol s used
======================  =====  ======================================================

Receive port to uplink merge
----------------------------

Each rx_port holds its receive MAC and receive FIFO. The bits sampled by the
IDDRX1F cells pass two plain flops in rx_clk before the MAC, because the MAC is
often placed far from the pads, near the merge. The MAC sees the pins two cycles
late, and since its RX_DV history runs through the domain reset, a frame whose
RX_DV rises in the first cycle after that reset is still received.

The rx_clk reset clears only the MAC's sequencer. The frame record that the end
decision reads (SFD seen, RX_ER seen, length, CRC and the word being packed) is
on power-on reset, and each strobe to the FIFO is a single flop on power-on
reset. An end strobe reads the sequencer only through end_frame, which the reset
can only drop, so a reset asserting at the decision edge leaves the frame's own
kind or nothing, never another kind. The last word is written with frame_pass
and frame_drop is the OR of the four drop kinds, so the FIFO never sees them
apart.

The FIFO's read side runs in up_clk and shows whole frames only, first word
falling through: while up_word_valid is high the word is on up_data, and up_read
takes it. The merge may take a word every cycle for the whole frame.

=================  =====  ==========  ===============================================
Signal             Width  Clock       Meaning
=================  =====  ==========  ===============================================
up_clk, up_rst     1      up_clk      uplink clock and its domain reset
up_frame_ready     1      up_clk      at least one whole frame is waiting, or the
                                      frame being read has words left
up_word_valid      1      up_clk      up_data holds the next word of the frame
up_data            32     up_clk      frame bytes, the earliest in bits 7:0
up_last            1      up_clk      the word is the frame's last
up_bytes           2      up_clk      valid bytes in the last word, 0 meaning 4
up_read            1      up_clk      from the merge: word taken
=================  =====  ==========  ===============================================

The merge starts a frame only when up_frame_ready is high and up_word_valid is
high, and then reads the frame to its last word without a gap, so the port must
keep up_word_valid high from the first word to the last. The merge decides on a
port's up_frame_ready and up_word_valid of two cycles before, so both must show
the state after a read from the cycle after it. up_last and up_bytes of the port
being read go through about three LUT levels into the merge's state in the same
cycle, and the merge's up_read goes back into the port's next word.

Every output of the port's read side therefore comes straight from a flop. The
output register is loaded every cycle with the word after the shown one when
up_read takes a word and with the shown word otherwise, both read from the
port's eight-word queue at addresses held in flops, so up_read passes a LUT
level or two before it reaches the register. up_frame_ready compares against the
published pointer of two cycles before, so a newly published frame shows two
up_clk cycles later than the pointer moves. A word is still shown in the cycle
after it is written into the queue.

Uplink merge to serializers
---------------------------

=================  =====  ==========  ===============================================
Signal             Width  Clock       Meaning
=================  =====  ==========  ===============================================
lane_data          32     up_clk      four bytes, byte j sent in bit time j
lane_flag          4      up_clk      frame lane bit of each byte
=================  =====  ==========  ===============================================

uplink_tx takes lane_data and lane_flag into its ODDRX2F (bit time 0 on D0) and
keeps its edge clock start-up. The merge has the parameter TRAINING_CYCLES
(30,000, the 200 us after reset), which fh_top passes down from a top-level
parameter of the same name that the testbench shortens.

Receive counters
----------------

Each rx_port counts its frame outcomes as 4-bit Gray-coded counts, cleared only by
power-on reset (the reset synchronized into their clock), so a domain reset never
moves a count backwards. uplink_counters synchronizes them into core_clk and keeps
the 64 counters of the interface document at 0x0040 to 0x007F.

=====================  =====  ==========  ===========================================
Signal                 Width  Clock       Meaning
=====================  =====  ==========  ===========================================
count_gray[4i+3:4i]    4      see below   Gray count of event i of the port
rx_clock_present       1      core_clk    the receive clock is present (watchdog)
=====================  =====  ==========  ===========================================

======  ==========  ==========================================================
Event   Clock       Counted as kind
======  ==========  ==========================================================
0       up_clk      0 forwarded: last word of a frame taken by the serializers
1       rx_clk      1 error
2       rx_clk      2 runt
3       rx_clk      3 giant
4       rx_clk      4 bad_fcs
5       rx_clk      5 overflow
6       rx_clk      6 reset: frame cut by the rx_clk reset or refused during an
                    up_clk reset
7       up_clk      6 reset: frame cut on the uplink by an up_clk reset, in
                    mid-frame or before its last word reached the serializers
======  ==========  ==========================================================

The merge takes a frame's last word at up_clk edge c, which rx_frame_fifo
registers in took and took_last (took_by_merge is took without a skip). The word
then passes the merge's word and lane registers and u_uplink.data_word, all
cleared by up_rst, and the ODDRX2F cells take it at edge c + 3. The FIFO sends a
marker down two flops on up_rst beside it, samples it at c + 3 in marker_through,
a single flop on the base reset, and counts the frame from that flop, as
forwarded if the marker got through and as cut otherwise. A test places u_clock_reset.up_request against edge c of
port p (g_port[p].u_rx.u_fifo.took_by_merge and took_last both high after it).
The unit testbench tests/unit/uplink_cut, with uplink_tx's lane register copied
into it and up_rst made by domain_reset, raises the request 0.5 ns after edges
c - 4 to c + 5, 40 times each, so up_rst rises just after edges c - 2 to c + 7:

================  ===================================  ==========================
up_rst rises      Frame on the serializers             Counted
================  ===================================  ==========================
before edge c     cut in mid-frame                     reset (cut), after a skip
after c, c + 1    cut, last word lost                  reset (cut), at c + 3
or c + 2
after c + 3 or    whole                                forwarded
later
================  ===================================  ==========================

Before the marker, the FIFO counted a frame as forwarded one edge after the
merge's take, so all 120 frames cut after c to c + 2 were counted as forwarded.
Changing the depth of that path in uplink_merge or uplink_tx must change the
marker's depth with it.

Kind 7 (clock_loss) counts each falling edge of rx_clock_present. The counters
answer the configuration read bus like every other unit.

A memory entry holds a counter's total and the counts it has already taken, and a
sweep visits one entry a cycle. A host read returns the total plus what the counts
gained since the last visit, so it shows an event within the synchronizer delay
and needs no write. The 4-bit counts allow fewer than 16 events between two
visits. At most 65 cycles pass between visits (64 entries and one host read, as
SPI reads are over 200 cycles apart), and the fastest sources give 7 events in
that time (a forwarded 64-byte frame every 17 up_clk cycles) and 5 (a runt every
16 core cycles).

Memories at power-on reset
--------------------------

Block RAM and LUT RAM have no reset. They hold zeros after configuration, but a
power-on reset after a loss of PLL lock finds them as the traffic left them. Every
memory whose contents can be seen at the registers, or can steer a frame, is
therefore either written with zeros by the memory_clear sweep, or hidden behind
flags that core_rst clears, or written before it is first read. The sweep takes
the host port of its memory, registered once at the unit, and the host is held off
by core_rst meanwhile.

=========================  ==================  ==========  ===================================================
Memory                     Unit                Entries     How it is returned to its reset state
=========================  ==================  ==========  ===================================================
classifier table           parser              4,096 x 9   memory_clear sweep
A and H of each flow       parser              256 x 10    memory_clear sweep (address bits 7:0)
A, O and C of each flow    rollover_engine     32 x 36     memory_clear sweep (bits 4:0), registered again in
                                               per port    each port
TIMING and WINDOW copy     rollover_engine     512 x 32    memory_clear sweep (bits 8:0)
newest target of each      rollover_engine     32 x 4      a trusted flag per port, cleared by core_rst and
flow                                           per port    by hold. The walk after it writes every flow and
                                                           the whole record
flow counters              statistics          2,048 x 32  written with zeros in the 2,048 cycles after the
                                                           reset, events refused and reads answered with zero
                                                           meanwhile
R and B_max                port_shaper         32 x 32     a configured flag per flow, cleared by core_rst.
                                                           Reads give zero and the refill skips the flow
                                                           until CREDIT is written
credits                    port_shaper         32 x 16     written with zeros in the 8 cycles after the reset
window entries and their   port_shaper         64 x 40,    entry_valid flags, cleared by core_rst
probe copy                                     64 x 24
head frames                port_shaper         32 x 31     present flags, cleared by core_rst
B_max and share            queue_manager       32 x 16,    a set flag per flow and table, cleared by core_rst.
                                               three       Reads and checks give zero until written
queue and head state       queue_manager       32 x 55,    a set flag per flow, cleared by core_rst.
                                               32 x 31,    The last group's copy (32 x 20) is read
                                               32 x 25,    only when the flow holds a group
                                               32 x 20
group records              queue_manager       1,024 x 54  a record is written when its group opens and
                                                           read only while the group is queued
buffer and cell links      queue_manager       per port    cells are handed out from a counter after the
                                                           reset, so no link or word is read before it is
                                                           written
global counter totals      global_counters     32 x 42     the first sweep pass after the reset reads every
                           (in host_spi)                   entry as zero
receive counter entries    uplink_counters     64 x 40     an entry not yet visited by the sweep since the
                                                           reset reads as zero
FIFO words                 FIFOs and event     any         pointers cleared by reset, so no word is read
                           queues                          before it is written
=========================  ==================  ==========  ===================================================
