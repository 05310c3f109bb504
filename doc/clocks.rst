Fronthaul shaper card: clock and reset plan
===========================================

Two PLLs run from the 25 MHz board reference. PLL A makes core_clk and tx_clk
from one VCO, so their ratio is exactly 3 to 4. PLL B makes the 300 MHz edge clock
of the uplink. The ingress link runs on its own forwarded clock, and each RGMII
receiver on the receive clock of its PHY. Every signal that passes between these
clocks goes through one of three structures: an asynchronous FIFO with Gray-coded
pointers, a request and acknowledge handshake that holds its data stable, or a
two-flop synchronizer of a level.

Clocks
------

==========  ==================================  =====  ===============  =========================================
Clock       Source                              MHz    Network          Logic
==========  ==================================  =====  ===============  =========================================
ref_clk_25  board oscillator on A19             25     PLL inputs only  PLL A and PLL B references
tx_clk      PLL A CLKOP, divide 6               125    global           eight RGMII transmitters, their ODDRX1F
core_clk    PLL A CLKOS, divide 8               93.75  global           parser, admission, buffers, shapers,
                                                                        timebase, host, statistics, MDIO
up_eclk     PLL B CLKOP, divide 2, through      300    edge clock of    uplink ODDRX2F (ECLK)
            ECLKBRIDGECS and ECLKSYNCB                 banks 2 and 3
up_clk      CLKDIVF of up_eclk, divide 2        150    global           uplink merge and framing, ODDRX2F (SCLK)
in_eclk     lvds_in_clk (G3) through ECLKSYNCB  300    edge clock of    ingress IDDRX2F (ECLK)
                                                       bank 7
in_clk      CLKDIVF of in_eclk, divide 2        150    global           deskew, lane alignment, framing, packing,
                                                                        IDDRX2F (SCLK)
rx_clk[p]   rgmii_rxc[p] on its PCLKT pin       125    global           RGMII receiver p and its IDDRX1F
==========  ==================================  =====  ===============  =========================================

Twelve global clocks are used: core_clk, tx_clk, in_clk, up_clk and rx_clk[0] to
rx_clk[7]. The reference and the two edge clocks do not use a global network. In
the probe design described in the pin and bank plan (How the plan was checked),
nextpnr promoted exactly these twelve nets to DCCA (12 of 56) and routed them on
global networks 0 to 11.

The LPF constrains only the clock inputs (ref_clk_25, lvds_in_clk and the eight
rgmii_rxc). nextpnr derives the rest from the PLL and CLKDIVF settings. In the
probe run it reported 125.0 MHz for tx_clk, 93.8 MHz for core_clk, 300.0 MHz for
up_eclk and 150.0 MHz for up_clk and in_clk.

PLL settings
------------

With feedback from CLKOP, the VCO runs at f_ref / CLKI_DIV x CLKFB_DIV x CLKOP_DIV,
and each output at the VCO frequency over its own divider.

==================  ========================  ========================
Parameter           PLL A                     PLL B
==================  ========================  ========================
BEL attribute       X124/Y94/EHXPLL_LR        X125/Y4/EHXPLL_UR
Reference path      general routing from A19  dedicated, URC_GPLL1T_IN
CLKI_DIV            1                         1
CLKFB_DIV           5                         12
FEEDBK_PATH         INT_OP                    INT_OP
CLKOP_DIV           6                         2
CLKOP_CPHASE        5                         1
CLKOP_FPHASE        0                         0
CLKOS_DIV           8                         output not used
CLKOS_CPHASE        7
CLKOS_FPHASE        0
PFD                 25 MHz                    25 MHz
VCO                 25 x 5 x 6 = 750 MHz      25 x 12 x 2 = 600 MHz
CLKOP               125 MHz, tx_clk           300 MHz, up_eclk
CLKOS               93.75 MHz, core_clk
==================  ========================  ========================

CLKFB is wired to CLKINTFB, so the feedback stays inside the PLL. With
FEEDBK_PATH "CLKOP" and CLKFB tied to the CLKOP net, nextpnr routed the feedback
through general routing of the PLL tile, which puts an uncompensated delay into
the loop. Both forms give the same frequencies.

Each CPHASE is DIV - 1 with FPHASE 0, which is no phase shift. No path depends on
the phase between tx_clk and core_clk, because every crossing between them is an
asynchronous FIFO. Note that Trellis's ecppll cannot produce this pair of
outputs. Asked for 125 and 93.75 MHz, it picks a 625 MHz VCO and gives
104.167 MHz on the second output, so the settings above were set by hand and
checked with nextpnr.

PLL B sits at the upper right because A19 has a dedicated path into that PLL only,
and the uplink's 600 Mb/s lanes gain most from a clean reference. The CLKOP and
CLKOS of both right-hand PLLs reach the ECLKSYNCB inputs of banks 2 and 3, so the
uplink needs a PLL on the right, not this one in particular. PLL A sits at the
lower right and takes the reference over general routing.

nextpnr ignores a LOC attribute on EHXPLLL. With LOC "EHXPLL_UL" it still placed
the PLL at the lower right. The BEL attribute with the full bel name, as in the
table, is honoured, so the RTL pins both PLLs that way.

Edge clocks
-----------

Ingress. lvds_in_clk enters on G3 (PCLKT7_1) and reaches the ECLKSYNCB of bank 7
over dedicated routing. The ECLKSYNCB drives ECLK0 of bank 7 for the nine IDDRX2F
and the CLKDIVF on the left side, which makes in_clk.

Uplink. PLL B CLKOP feeds CLK0 of the right-hand ECLKBRIDGECS with SEL low. The
ECLKSYNCB behind it is placed by nextpnr on the bridge's own site
(BRGECLKSYNC0), whose output drives ECLK0 of both bank 2 and bank 3, so all ten
ODDRX2F run from one stop control. The right-hand CLKDIVF divides bank 2's ECLK0
into up_clk.

nextpnr's routing graph gives these rules, and nextpnr follows them on its own, so
no LOC is needed on ECLKSYNCB, CLKDIVF or ECLKBRIDGECS:

* Banks 2, 3, 6 and 7 have two ECLKSYNCB sites each. Each side has one more,
  which only its ECLKBRIDGECS can feed.
* Each side has two CLKDIVF (left at X0/Y46, right at X126/Y46). CLKDIVn takes
  ECLKn of either bank on its side.
* An ECLKSYNCB input can come from the PCLKT pins of its side, from CLKOP or CLKOS
  of the two PLLs on its side, or from general routing. A forwarded clock on any
  other pin needs --allow-fabric-eclk and has no defined skew.
* An ECLKBRIDGECS input tied to a constant stops nextpnr with "Unable to route
  edge clock source '$PACKER_GND_NET' to pin ... CLK1". The unused CLK1 is left
  unconnected.
* Without the bridge, one ECLKSYNCB in bank 2 also reaches bank 3 through the
  neighbour-bank path, and nextpnr used it in a trial. The plan keeps the bridge.

Resets
------

Power-on reset is asserted while LOCK of PLL A or PLL B is low. Once both are high,
it is held for 4,096 more core_clk cycles (43.7 us) and then released through a
two-flop synchronizer in core_clk. Lock is only waited for here. Afterwards its
state is visible in the STATUS register.

The count of those 4,096 cycles (por_count) is also the address of a memory clear.
While it runs, clock_reset raises memory_clear and gives the count's low 12 bits as
memory_clear_address, and the parser and the rollover engine write zeros at that
address through the host port of each memory that holds configuration. The
classifier table has 4,096 entries, so it takes every cycle of the count, and the
smaller memories are written several times over. Each unit registers the two
signals once, which puts its last write one cycle before core_rst falls. Block RAM
and LUT RAM have no reset, and without this clear a power-on reset after a loss of
lock would leave the previous configuration in them. If lock is lost again during
the count, the count and the clear start over.

Every domain has its own reset, released through a two-flop synchronizer in its
own clock. The in_clk and rx_clk resets are asserted asynchronously, since their
clocks can stop. The tx_clk and up_clk resets are asserted through the same
synchronizer (domain_reset), so each asserts just after an edge of its clock and
every flop it clears clears between the same two edges. The reset net is then
timed in its own clock like any other register output. Each reset is also
asserted at once by power-on reset.

==============  ==================================================================
Domain          Also held in reset while
==============  ==================================================================
core_clk        (power-on reset only)
tx_clk, port p  RESET_CTRL bit 8 + p is set
rx_clk[p]       RESET_CTRL bit 16 + p is set, or the PHY's receive clock is absent
in_clk          RESET_CTRL bit 0 is set, or the edge clock start-up sequence runs
up_clk          RESET_CTRL bit 1 is set, or the edge clock start-up sequence runs
==============  ==================================================================

The ingress start-up sequence runs in core_clk, because in_clk does not run
during it:

1. ECLKSYNCB STOP is set and CLKDIVF RST and the IDDRX2F RST are held, for 16 core
   cycles.
2. The resets are released while the edge clock is still stopped, so that the
   divider and every IDDRX2F start from the same edge. This lasts 8 core cycles.
3. STOP is released and the edge clock runs.
4. After four toggles of in_clk / 8 have been seen in core_clk, the in_clk domain
   leaves reset through its synchronizer.

If no toggle arrives within 64 core cycles of step 3, the sequence starts again
from step 1. It also runs again after power-on reset, after RESET_CTRL bit 0, when
training asks for it, and when no toggle of in_clk has been seen for 64 core cycles
while running, which is how a loss of the forwarded clock is detected. The uplink
runs the same sequence with its own ECLKSYNCB and CLKDIVF once power-on reset ends,
at which point PLL B is locked.

A receive clock counts as absent after 64 core cycles without a toggle of
rx_clk[p] / 8 and as present again after four toggles. STATUS shows it per port.

Clock crossings
---------------

========  ==========  ============  ==============================  ==============================================
Crossing  From        To            Signals                         Structure
========  ==========  ============  ==============================  ==============================================
X1        in_clk      core_clk      ingress frame words             asynchronous FIFO, 512 x 72, Gray pointers,
                                                                    reset handshake both ways
X2        in_clk      core_clk      ingress drop counts             handshake of a stable snapshot
X3        in_clk      core_clk      link state, restart request     two-flop synchronizer of a level
X4        in_clk      core_clk      activity of in_clk, and so of   toggle synchronizer
                                    lvds_in_clk
X5        rx_clk[p]   core_clk      receive clock activity, x8      toggle synchronizer
X6        core_clk    tx_clk        transmit frame words and        asynchronous FIFO, 512 x 36, Gray pointers,
                                    aborts, x8                      reset handshake both ways
X7        tx_clk      core_clk      finished frame count, x8        4-bit Gray count, two-flop synchronizers
X8        rx_clk[p]   up_clk        received frames, x8             asynchronous FIFO, 1,024 x 36, Gray pointers,
                                                                    write pointer published per whole frame and
                                                                    taken when two samples agree
X9        rx_clk[p]   core_clk      receive event counts, x8        4-bit Gray counts, two-flop synchronizers
X10       up_clk      core_clk      forwarded and reset counts, x8  4-bit Gray counts, two-flop synchronizers
X11       up_clk      rx_clk[p]     up_clk domain in reset, x8      two-flop synchronizer of a level
X12       up_clk      core_clk      activity of up_clk              toggle synchronizer
X13       pins        core_clk      pps_in, spi_sck, spi_cs_n,      two-flop synchronizer of a level
                                    spi_mosi, mdio
X14       PLL LOCK    core_clk      lock of PLL A and PLL B         asynchronous assertion, two-flop release
X15       core_clk    every domain  domain resets                   in_clk and rx_clk: asynchronous assertion,
                                                                    two-flop release in the domain's clock.
                                                                    tx_clk and up_clk: request through a two-flop
                                                                    synchronizer, both edges. Power-on reset
                                                                    asserts all at once
X16       in_clk      core_clk      frames handed to the core       2-bit Gray count, two-flop synchronizer
========  ==========  ============  ==============================  ==============================================

The SPI pins and pps_in are not clock domains. At 12.5 MHz an SCK level lasts
40 ns, which is 3.75 core cycles, so every level is sampled at least three times.
ECLKSYNCB STOP and CLKDIVF RST of both links are core_clk registers, because the
divided clock does not run while they change, and the domain behind them stays in
reset until its clock has been seen running.

The receive FIFO (X8) publishes its write pointer once per whole frame, so the
Gray code can change in several bits at once. The read side takes a new value
only when two successive synchronized samples agree. Publishes are at least 66
rx_clk cycles apart (SFD and 64 bytes), so every change is seen whole within three
up_clk cycles and a torn value is never used. The read pointer goes back one word
at a time in plain Gray code.

A frame abort travels in the transmit FIFO as a word of its own (bit 35), so it
needs no crossing of its own. The finished frame count (X7) tells core_clk how
many frames the MAC has finished, so that a reset can count the cut ones. It
steps one tx_clk edge after the output cells took a frame's last byte, and
tx_port compares it a core cycle after fifo_ready falls, so at the 8.00 ns bound
the last step is still settled more than 5 ns before the synchronizer samples it.

The count of handed frames (X16) is cleared by power-on reset only and moves at
most once per frame, so the core side can compare it with the frames it started
after an in_clk reset has cleared the ingress FIFO.

The ingress and transmit FIFOs reset as one unit. A reset on either side reaches
the other side through its handshake, and neither side accepts a transfer until
both have left reset. The pointer that the other side samples (the write side's
visible pointer and the read side's Gray pointer) keeps its value through the
domain reset until the handshake shows that the other side holds, because that
side may still be reading it. Only power-on reset clears it at once. In the
ingress FIFO, whose write side has the asynchronous in_clk reset, the visible
pointer's next value is decided from a copy of the commit pointer a cycle old
and from the ready flag, never from flops that the domain reset clears, so an
in_clk reset that lands just before an edge either holds the visible pointer or
steps it over a word already in the memory. The receive FIFOs keep their
pointers through a reset of either side and are cleared by power-on reset only,
so their pointers never get out of step. Their write side refuses frames while
up_clk is in reset (X11), and their read side skips the rest of a frame cut by
an up_clk reset.

Routed delay bounds
-------------------

The bound is the largest delay from the launching flop to the first destination
flop over all bits of the crossing. For Gray pointers and for the data of a
handshake it is one period of the faster clock of the pair, so that a bit can
never arrive a cycle later than its neighbours. Level and toggle synchronizers
need no bound.

Every full-size run measures these delays on the routed SDF of each seed with
scripts/sdf_timing.py. The delay is counted from the launching flop's clock pin
(clock-to-out, routing and logic) to the destination flop's data pin, in the
slowest column of the SDF, without the clock arrival of either side. Each
cross-clock endpoint is assigned to a crossing by scripts/crossings.txt, and the
figure below is the larger of the two directions where a structure has pointers
or acknowledges going back. The same check also finds hold in every clock (see
the verification plan, Hold and clock crossings).

These figures are from seed 1 of the release 6.0 run
(runs/full/2026-12-25-release-6.0, commit 21c49a4, heap placer with the
floorplan's regions, routed with ``--sdf``), the committed seed, which met every
clock and hold. Seed 2 of the same run met every clock and hold too and gives at
most 1.949 ns on a bounded crossing (X1, core_clk to in_clk). Seed 3 missed
core_clk and seed 4 did not route within the limit (see the run record). Where a
structure crosses both ways, the note gives the other direction.

========  =======  ==============  =======================================================
Crossing  Bound    Routed maximum  Note
========  =======  ==============  =======================================================
X1        6.67 ns  1.629 ns        core_clk to in_clk, 1.467 ns back
X2        6.67 ns  1.334 ns        snapshot and request to core_clk, 1.189 ns acknowledge
X3        none     1.711 ns        level
X4        none     0.937 ns        toggle
X5        none     1.406 ns        toggle, worst of the eight ports
X6        8.00 ns  1.844 ns        core_clk to tx_clk, 1.654 ns back, all eight ports
X7        8.00 ns  1.178 ns        all eight ports
X8        6.67 ns  1.417 ns        read pointer to rx_clk, 1.190 ns publish to up_clk,
                                   worst of the eight ports
X9        8.00 ns  1.623 ns        all eight ports
X10       6.67 ns  1.407 ns        all eight ports
X11       none     1.880 ns        level, worst of the eight ports
X12       none     0.785 ns        toggle
X13       none     no path         launched by no clock, so the SDF has no crossing
X14       none     no path         launched by no clock, so the SDF has no crossing
X15       none     6.534 ns        asynchronous assertion into tx_clk (6.098 ns into
                                   up_clk, 6.002 ns into the worst rx_clk port, 5.305 ns
                                   into in_clk)
X15       none     1.658 ns        tx_clk request to the D pin of its synchronizer, worst
                                   of the eight ports (1.393 ns for up_clk)
X16       6.67 ns  1.060 ns        handed frame count
========  =======  ==============  =======================================================

X15 has two rows because its paths end on two kinds of pin. The first row takes
every path into a reset pin (LSR). These are power-on reset into every domain,
including the tx_clk flops that only power-on reset clears, and the in_clk and
rx_clk requests. The second row is the tx_clk and up_clk request, which ends on
the data pin of the first synchronizer flop like any level synchronizer. The
reset nets behind those synchronizers are tx_clk and up_clk paths, and they are
inside nextpnr's clock figures.

The reset handshake flags of X1 and X6 are single bits through two-flop
synchronizers and would need no bound. They are matched with the pointers anyway,
because synthesis names some pointer flops after the handshake's nets, and they
are well inside the pointers' bound.
