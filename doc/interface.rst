Fronthaul shaper card: interface
=================================

This document gives what is seen at the card's pins and registers: every
top-level port, the SPI protocol and its timing, the register map, and the outcome
wherever two requests can meet on one address or resource. Balls and banks are in
the pin plan. Behaviour behind the registers is in the specification.

Top-level ports
---------------

LVDS pairs are listed by their true side. Every port is on a 2.5 V bank.

==================  =====  =====  ==========  ===================  ==========================================
Port                Dir    Width  Standard    Clock                Use
==================  =====  =====  ==========  ===================  ==========================================
ref_clk_25          in     1      LVCMOS25    itself (25 MHz)      board reference for both PLLs
pps_in              in     1      LVCMOS25    asynchronous         1PPS, rising edge
lvds_in_clk         in     1      LVDS        itself (300 MHz)     forwarded ingress clock
lvds_in_frame       in     1      LVDS        lvds_in_clk, DDR     ingress frame lane
lvds_in_data        in     8      LVDS        lvds_in_clk, DDR     ingress data lanes, bit n on lane n
lvds_out_clk        out    1      LVDS        up_eclk (300 MHz)    forwarded uplink clock, edge-aligned
lvds_out_frame      out    1      LVDS        up_eclk, DDR         uplink frame lane
lvds_out_data       out    8      LVDS        up_eclk, DDR         uplink data lanes
rgmii_txc           out    8      LVCMOS25    tx_clk (125 MHz)     transmit clock of port p on bit p
rgmii_tx_ctl        out    8      LVCMOS25    tx_clk, DDR          TX_EN rising, TX_EN xor TX_ER falling
rgmii_txd           out    32     LVCMOS25    tx_clk, DDR          port p on bits 4p+3 to 4p
rgmii_rxc           in     8      LVCMOS25    itself (125 MHz)     receive clock of port p
rgmii_rx_ctl        in     8      LVCMOS25    rgmii_rxc[p], DDR    RX_DV rising, RX_DV xor RX_ER falling
rgmii_rxd           in     32     LVCMOS25    rgmii_rxc[p], DDR    port p on bits 4p+3 to 4p
mdc                 out    1      LVCMOS25    core_clk / 40        management clock, 2.34 MHz
mdio                inout  1      LVCMOS25    mdc                  management data
phy_reset_n         out    1      LVCMOS25    core_clk             PHY reset, low while the PHY control bit is set
spi_sck             in     1      LVCMOS25    asynchronous         SPI clock, at most 12.5 MHz
spi_cs_n            in     1      LVCMOS25    asynchronous         SPI chip select, active low
spi_mosi            in     1      LVCMOS25    spi_sck              SPI data in
spi_miso            out    1      LVCMOS25    spi_sck              SPI data out, high impedance while
                                                                   spi_cs_n is high
==================  =====  =====  ==========  ===================  ==========================================

The RGMII PHYs add the 2 ns clock delay in both directions, so TXC leaves edge
aligned with TXD and TX_CTL, and the card delays RXD and RX_CTL with DELAYG to
match the insertion delay of RXC.

SPI protocol
------------

The bus runs in mode 0 (clock idle low, data sampled on the rising edge), most
significant bit first. A transaction starts with spi_cs_n falling and sends:

=========================  ==========  ===============================================
Field                      Bits        Content
=========================  ==========  ===============================================
Command                    8           0x02 write, 0x03 read
Address                    16          register word address
Turnaround (read only)     8           ignored by the card, MISO low
Data                       32          written on MOSI, or read on MISO
=========================  ==========  ===============================================

A transaction may carry several data words, and the address increments by one
after each. A write takes effect in the core cycle after its last data bit is
sampled, and one cycle later in the flow registers of the ports, which take the
bus through a register of their own. A write word cut short by spi_cs_n rising is
discarded, and the words before it stand. Any other command byte is ignored until
spi_cs_n rises.

A read is started in the core cycle after the last address bit is sampled, and its
value is in the card's shift register four core cycles later, well inside the
eight bit times of the turnaround byte. Each further read word is started as its
predecessor's last bit is sent and is also ready four cycles later. At the shortest
SCK period (80 ns, 7.5 core cycles) the next rising edge is seen at least seven
cycles after the one that started the read, so the word is in place two cycles
before it is needed.

SPI timing
~~~~~~~~~~

spi_sck, spi_cs_n and spi_mosi are sampled in core_clk through two-flop
synchronizers, so the bus is not a clock domain of the card. A rising edge of
spi_sck is seen three core cycles after it reaches the pin (two synchronizer flops
and the edge detector), and MOSI is taken in the same cycle.

The card changes MISO three to four core cycles after each rising edge of SCK,
which still gives a mode 0 host its hold time and a full bit time to set up:

==========================================  ==============  ==================
Figure                                      Value           Source
==========================================  ==============  ==================
SCK period                                  >= 80 ns        requirement
SCK high and low time                       >= 40 ns        requirement
MOSI setup and hold at the card pin         >= 15 ns        requirement
spi_cs_n high between transactions          >= 100 ns       requirement
MISO change after SCK rising at the pin     32 to 55 ns     3 to 4 core cycles
                                                            plus 12 ns output
                                                            delay (assumed)
Board delay each way                        2 ns            assumed
MISO hold at the host after SCK rising      >= 30 ns        derived
MISO setup at the host before next rising   >= 21 ns        derived (80 - 55 - 2 - 2)
==========================================  ==============  ==================

Register map
------------

Registers are 32 bits wide and addressed by word. Reserved bits read zero and
ignore writes, and unmapped addresses read zero. RW registers and the tables are
cleared only by power-on reset.

Global registers
~~~~~~~~~~~~~~~~

=========  ===============  ======  ============  ===============================================
Address    Name             Access  Reset         Fields
=========  ===============  ======  ============  ===============================================
0x0000     ID               RO      0x46480600    [31:16] card 0x4648 ("FH"), [15:8] major
                                                  version, [7:0] minor version
0x0001     CONTROL          RW      0x00000000    [0] admission enable, [2:1] numerology μ,
                                                  [6:4] KEY_SHIFT (0 to 5)
0x0002     STATUS           RO      0x00000000    [0] link up, [1] PPS locked, [2] synchronized,
                                                  [3] holdover, [4] PLL A locked, [5] PLL B
                                                  locked, [6] configuration error, [15:8]
                                                  receive clock present per port. Bit 3 stays
                                                  set after relock until admission resumes at
                                                  the first boundary, so bits 2 and 3 are both
                                                  set in between
0x0003     PPS_POSITION     RW      0x00000000    [18:0] position of a pulse within a 10 ms
                                                  frame in Ts (0 to 307,199)
0x0004     FRAME_LOAD       RW      0x00000000    [7:0] frame number, [8] arm, cleared by the
                                                  card when the load is applied
0x0005     RESET_CTRL       RW      0x00000000    [0] hold in_clk domain in reset, [1] up_clk,
                                                  [15:8] tx_clk of port p, [23:16] rx_clk of
                                                  port p
0x0006     ECC_INJECT       RW      0x00000000    [7:0] port mask, [8] single error (bit 0),
                                                  [9] double error (bits 0 and 1), which wins
                                                  when both are set. A write with bit 8 or 9 set
                                                  hands the error to the selected ports at once
                                                  and reads back zero, and each selected port
                                                  applies it to its next word written. A write
                                                  with neither bit set keeps the port mask and
                                                  injects nothing
0x0007     TIMEBASE         RO      0x00000000    [18:0] current symbol number s
0x0008     PHY_CONTROL      RW      0x00000001    [0] hold the PHYs in reset (phy_reset_n low)
0x0009     MDIO_COMMAND     RW      0x00000000    [31] start (write 1, reads 1 while busy),
                                                  [30] read, [29:25] PHY address, [24:20]
                                                  register, [15:0] write data
0x000A     MDIO_DATA        RO      0x00000000    [15:0] data of the last read
0x000B     CONFIG_ERROR     RO      0x00000000    [8] a flow was out of range in the last
                                                  rewrite pass, [7:0] the lowest such global
                                                  flow
=========  ===============  ======  ============  ===============================================

The version field of ID names the release of the image. Release 1.0 read
0x46480100. Release 2.0, whose head path drops a late run in groups of one tag
(Specification, section Groups), reads 0x46480200. Release 3.0 reads 0x46480300:
its groups are kept in order of length, the scan drops a whole head group, a
head-path drop no longer stops the scan it falls in, and a write that lowers A
leaves an entry already written alone, so it drops and sends differently.
Release 4.0 reads 0x46480400: it books wire time in quarter cycles, so a backlog
runs at the line rate with frames of any length, it clears the window entries at
a jump of the tags, and a tx_clk or in_clk reset never makes or tears a count
step. Release 5.0 reads 0x46480500: the parser and the rollover engine keep the
old numerology until the half-subframe boundary at which the timebase takes the
new one, the ingress FIFO keeps its visible pointer through an in_clk reset
until the core side holds, and the tx_clk and up_clk resets assert at an edge of
their own clock, so a frame's count follows what left on the link or the pins.
Release 6.0 reads 0x46480600: the ingress FIFO's visible pointer steps from a
copy of the commit pointer a cycle old, so an in_clk reset, wherever it lands,
never lets the core read a word past the last commit. A word reaches the core
one in_clk cycle later than in release 5.0. The major version goes up with any
change that a host can see: a register, field or reset value, or a rule of the
specification that changes what the card sends, drops or counts. The minor
version goes up with any other change to the image, for example a fix of timing
or placement, and returns to zero with a new major version. The value is CARD_ID
in the RTL package.

Global counters
~~~~~~~~~~~~~~~

All counters are read-only, 32 bits wide, cleared by power-on reset, and wrap.

=================  =========================================================
Address            Counter
=================  =========================================================
0x0010             runts
0x0011             giants
0x0012             ingress overflows
0x0013             unclassified frames
0x0014             bad training blocks
0x0015             link losses
0x0016             PPS glitches
0x0017             holdover entries
0x0018             ingress reset drops: frames cut by an in_clk reset before the
                   parser had their fourth word
0x0020 + p         corrected single errors of port p
0x0028 + p         uncorrectable frames of port p, each counted once
=================  =========================================================

Receive and uplink counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counter kind k of port p is at 0x0040 + 8k + p. All are read-only, 32 bits wide,
cleared by power-on reset only, and wrap. Kinds 0 to 6 count frames, and each
received frame falls in exactly one of them once it has been sent or dropped.

====  ================  =============================================================
Kind  Name              Counts
====  ================  =============================================================
0     forwarded         frames sent whole on the uplink
1     error             frames with RX_ER, or with no SFD after the preamble
2     runt              frames shorter than 64 bytes
3     giant             frames longer than 1,518 bytes
4     bad_fcs           frames whose FCS check fails
5     overflow          frames that the receive FIFO could not hold whole
6     reset             frames cut or refused by a reset of the port's rx_clk
                        domain or of the up_clk domain
7     clock_loss        changes of the receive clock from present to absent
====  ================  =============================================================

Flow configuration
~~~~~~~~~~~~~~~~~~

Flow f of port p (global flow g = 32p + f) has eight registers at 0x1000 + 8g +
field:

=====  ============  ======  =======  ==================================================
Field  Name          Access  Reset    Fields
=====  ============  ======  =======  ==================================================
0      TIMING        RW      0        [3:0] advance A in symbols, [13:8] holding
                                      horizon H in symbols
1      WINDOW        RW      0        [15:0] open offset O, [31:16] close offset C, in
                                      core cycles
2      CREDIT        RW      0        [15:0] credit rate R in bytes per symbol period,
                                      [31:16] burst limit B_max in bytes
3      SHARE         RW      0        [15:0] share in bytes
4      CREDIT_NOW    RO      0        [15:0] current credit in bytes
5      QUEUE         RO      0        [9:0] frames queued, [30:16] bytes queued
6      CLASS         RW      0        [0] class, 1 for control-plane messages, which
                                      go ahead of class 0 in the port's selection
7      reserved      RO      0
=====  ============  ======  =======  ==================================================

O and C outside the limits of the specification are caught at every rewrite of
the flow's entries: the flow's frames are then dropped as late, never sent, and
STATUS bit 6 and CONFIG_ERROR show it (the specification, Configuration out of
range). Every value of H is in range.

Classifier table
~~~~~~~~~~~~~~~~

Entry k of the table (flow key k) is at 0x2000 + k, RW, cleared at power-on: [8]
valid, [7:5] port, [4:0] flow.

Flow counters
~~~~~~~~~~~~~

Counter kind c of global flow g is at 0x4000 + 256c + g, RO, with the kinds of the
specification (0 sent, 1 late, 2 early_horizon, 3 early_cells, 4 early_share, 5
over_budget, 6 flush, 7 crc).

Requests that meet
------------------

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
Host write to a flow's TIMING or WINDOW while   The rollover engine uses the new value from its
the rollover engine reads it                    next read after the write cycle. An entry already
                                                written keeps its bounds until its next rewrite.
Host write to CREDIT in the same cycle as a     The credit becomes the new B_max, and a refill of
refill or debit of that flow                    that cycle adds nothing above it. A debit of an
                                                earlier grant is void.
Host write to CREDIT or CLASS reaching the      In m - 16 to m + 1 the port makes no grant and no
port in cycles m - 16 to m + 2 of a mask-stage  scan drop from m. In m + 2 it makes no grant
cycle m                                         from m, and the drop stands. No grant uses a
                                                credit, burst limit or class that the write
                                                replaced.
Credit refill and debit of one flow in one      Refill and cap first, then the debit.
cycle
Rollover write of an entry and a shaper read    The shaper sees the old entry in that cycle and
of it in the same cycle                         the new one from the next. Each entry changes
                                                in one cycle, tag and bounds together.
Commit and send (or drop) on one flow in one    Applied one after the other, in a free order:
cycle                                           the count, head, tail and queued bytes all
                                                reflect both.
Send (or drop) of a flow's head issued before   The command is applied first, and the flush
holdover, and the holdover flush                counts only the frames left after it.
Two counter updates in one cycle, on the same   Both are applied, each exactly once, in a free
counter or on different ones                    order.
Counter read in the cycle of its update         Returns the value before or after the update
                                                (order free), never a mix of the two.
Host write of a classifier entry while the      The frame uses the old or the new entry (order
parser reads it                                 free), never a mix.
FRAME_LOAD arm written in the cycle of a        The load applies at the next valid pulse.
valid pulse
Two writes of the numerology before a           The last one applies.
half-subframe boundary
ECC_INJECT written while a word is written      Applies to the next word written after the
                                                register write cycle.
Read of CREDIT_NOW or QUEUE while it changes    Returns the value before or after (order free).
Receive counter read while an event of it is    Returns the value before or after the update
being applied                                   (order free). The event is never lost.
Host write of O or C out of range while the     The rewrite uses the old or the new value
rollover engine reads the flow                  (order free). The check applies to what it uses.
MDIO_COMMAND written while bit 31 reads 1       The write is ignored whole. The transaction in
(the master is busy)                            progress goes on with its own fields, no second
                                                one starts, and the register keeps reading the
                                                first command. The host polls bit 31 first.
MDIO_DATA read while a read transaction is in   Returns the data of the last completed read. The
progress                                        new data appears in the cycle in which bit 31 of
                                                MDIO_COMMAND falls.
RESET_CTRL write that puts a domain in reset    The request is set within two core cycles of the
while its port is in mid-frame                  write. The in_clk and rx_clk resets assert at
                                                once, the tx_clk and up_clk resets just after the
                                                second edge of their own clock that sees the
                                                request (Specification, Resets). The frame is
                                                handled as the specification's table of resets
                                                gives for that domain: cut on the pins where it
                                                was being sent, and counted once.
RESET_CTRL write that releases a domain         The domain leaves reset through its synchronizer.
                                                An access in its first cycle is served as the
                                                specification gives (Resets).
SHARE written below the bytes a flow has        Frames already queued stay and are sent. The
queued                                          new share applies from the next frame's commit
                                                decision.
SPI access during power-on reset                A transaction with a bit sampled during the
                                                reset is ignored whole, and MISO stays high
                                                impedance. One whose first bit is sampled in
                                                the first core cycle after the reset is served,
                                                even if spi_cs_n fell during the reset.
==============================================  ===============================================
