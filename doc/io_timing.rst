I/O timing budgets
==================

nextpnr times the paths inside the card but not its pins, so every external
interface gets a hand budget here. For each one we take what the far end
guarantees at the card's pins, follow clock and data to the element that
captures or launches them, and give the setup and hold margin left at that
element, per edge where the interface uses both. The SPI bus already has its
budget in the interface document (SPI timing) and is only checked against the
routed design below.

Every figure carries one of four sources:

* Routed figures are read from the routed SDF of seed 1 of the release 6.0 run
  at commit 21c49a4 (see `Routed figures`_).
* Derived figures are computed here from the figures they name.
* Required figures are set by a standard or by the far end, cited by title and
  clause or table.
* Assumed figures say what they rest on. Each must be replaced by a measured or
  published one before the board is signed off.

Two Lattice documents are used. The ECP5 and ECP5-5G Family Data Sheet gives the
I/O figures in its External Switching Characteristics tables, but that table
itself was not available to us. The figures marked "data sheet" below are the
ones that the ECP5 and ECP5-5G High-Speed I/O Interface technical note quotes
from it as examples at the maximum rate (version 1.3, section 5.13, the
GDDRX2 receive and transmit examples at 400 MHz). We found no published figure for
the DELAYF and DELAYG tap step, the GDDRX1 interfaces, the skew of an edge
clock across the ECLKBRIDGECS, or the PLL input jitter tolerance, and those are
assumed.

Routed figures
--------------

``python3 scripts/io_delays.py <routed.sdf> --json <routed.json>`` prints, per
interface, the delay from each pad to the element that captures it and from
each launching element to its pad, in the fastest and slowest SDF column. Every
full-size run writes this report of its committed seed to the run record
(io_delays.txt). The table below is that of seed 1 of the release 6.0 run
(runs/full/2026-12-25-release-6.0, commit 21c49a4), the committed seed, and every
margin further down that rests on a routed figure is worked from it.

The SDF that nextpnr writes is a coarse model at the pins. It gives the DCCA and
the whole global network zero delay, has no arc through the pad buffers, the
DELAYF or DELAYG, or the IDDR and ODDR cells, and checks every IOLOGIC input
against 0.1 ns setup and zero hold. What it does resolve is the route into the
clock network, and that is where port 2 differs from the others:

================================================  =============  =============
Path (seed 1)                                     Fastest (ns)   Slowest (ns)
================================================  =============  =============
rgmii_rxc[p] pad to DCCA, ports 0, 1 and 3 to 7   0.250          0.250
rgmii_rxc[2] pad to DCCA (general routing)        0.550          0.574
lvds_in_clk pad to ECLK of every ingress lane     0.350          0.350
lvds_in_clk pad to SCLK (in_clk) of every lane    0.500          0.500
ingress data pad to IOLOGIC, every lane           0.050          0.050
PLL B CLKOP to ECLK of every uplink lane          0.400          0.400
ODDRX2F or ODDRX1F to its pad, every output       0.100          0.100
tx_clk (PLL A CLKOP) to every ODDRX1F             0.150          0.150
ref_clk_25 pad to PLL A CLKI (general routing)    4.463          5.077
ref_clk_25 pad to PLL B CLKI                      0.250          0.250
pps_in pad to its first flop                      0.851          1.026
mdio pad to its first flop                        0.805          0.960
spi_sck, spi_cs_n, spi_mosi pad to first flop     0.531          1.124
mdc flop to pad                                   1.144          1.421
mdio flop to pad                                  0.962          1.204
phy_reset_n flop to pad                           0.927          1.197
spi_miso flop to pad                              3.714          4.286
================================================  =============  =============

The routed netlist confirms the receive delays: DEL_VALUE is 59 on the RX_CTL
and RXD pins of every port but port 2, which has 72. A fabric flop's data input
(M) is checked against zero setup and 0.196 to 0.231 ns hold.

Ingress LVDS
------------

The baseband device sends eight data lanes and the frame lane at 600 Mb/s
(UI 1.667 ns) with the 300 MHz clock edge-aligned to the data. Each lane passes
its own DELAYF into an IDDRX2F on the edge clock of bank 7, and the lane trainer
sets the delay (the specification, Link training and link state). Because the
clock is trained against every lane, a fixed offset between a lane and the clock
costs nothing. Only what moves between bits, or after training, closes the eye.

Eye at the IDDRX2F
~~~~~~~~~~~~~~~~~~

The IDDRX2F captures on both edges of the ECLK, and the scan only calls a step
stable when all four bits of the sample hold, so the run it finds lies inside
the eyes of both edges. We therefore take the worse of the two half periods
once, as duty cycle distortion, and the margins below hold for bits on either
edge.

=======================================================  ==========  =========================================
Item                                                     ns (p-p)    Source
=======================================================  ==========  =========================================
Unit interval                                            1.667       derived, 1 / 600 Mb/s
Transmitter data to clock, +/-0.16 ns                    0.320       assumed, the baseband transmitter is
                                                                     built like our uplink (ODDRX2F on an
                                                                     edge clock), whose figure is the data
                                                                     sheet's GDDRX2_TX aligned tDIA and tDIB
Transmitter jitter not shared by clock and data          0.100       assumed, total at 1e-12
Board crosstalk and intersymbol interference             0.100       assumed, total at 1e-12
Duty cycle distortion of the ECLK path                   0.050       assumed
IDDRX2F capture window, setup 0.32 plus hold 0.32        0.640       data sheet, GDDRX2_RX centred at the
                                                                     pin
Eye left at training                                     0.457       derived
=======================================================  ==========  =========================================

We count the whole transmitter figure although its static part is trained out,
and the receiver figure is the one for a fixed, untrained centred interface,
which includes the spread of the pin-to-flop paths that training removes. Both
are pessimistic.

Training and margin
~~~~~~~~~~~~~~~~~~~

The trainer steps every DELAYF from tap 0 to tap 124 in steps of four taps and
takes the centre of the longest stable run. The tap step is assumed to be 25 ps
(the value in Lattice's simulation model of the delay cells, and the step that
our own primitive models use). Each end of the run is found only to within the
three taps between two steps, so the centre is off by at most 1.5 taps.

=======================================================  ==========  =========================================
Item                                                     ns          Source
=======================================================  ==========  =========================================
Half of the eye left at training                         0.228       derived
Centring error, 1.5 taps                                 0.038       derived from the 4-tap step
Drift of DELAYF against the ECLK path after training     0.100       assumed, over temperature and voltage,
                                                                     because the trainer does not track
Setup margin, bits on either edge                        0.090       derived
Hold margin, bits on either edge                         0.090       derived
=======================================================  ==========  =========================================

The margin is positive but thin, and it rests on four assumed figures. Training
accepts a lane whose longest run is four steps (12 taps between its outer
steps, 0.30 ns). A lane trained at that limit keeps 0.15 - 0.038 - 0.10 =
0.012 ns against drift, so a marginal board brings the link up with almost
nothing left. A 0.457 ns eye holds four or five stable steps, so the limit
cannot be raised without failing lanes that the budget calls good. The trainer
keeps each lane's centre (trace_lane_tap) but not the width of its run. Exporting
the width to a register would let us read the real margin of each lane on the
board.

The scan watches each step for 64 in_clk cycles, which is about 110 edges of the
pattern per lane. It therefore sees the jitter of those edges, not the tail at
1e-12, and measures the eye somewhat wider than the budget above. The centre it
finds is not biased by this, because the tail is symmetric.

Range and skew
~~~~~~~~~~~~~~

The scan spans taps 0 to 124, which is 3.10 ns at the assumed step. To be sure of
one whole eye at any phase of the lane against the clock, it needs one UI plus
the eye, 1.667 + 0.457 = 2.12 ns, so 0.98 ns is spare. With a step as short as
17 ps the range would no longer suffice.

The lane alignment delays each lane by 0 to 7 whole bits, so the bit positions
of the nine lanes, after their fine delays, may spread over up to seven bit
times. The fine delays themselves can differ between lanes by up to the scan
range (3.10 ns, 1.86 UI), so static skew between lanes is absorbed up to about
7 - 1.86 = 5.1 UI (8.6 ns). The specification asks the board for less than four
bit times (6.7 ns) between any two lanes, which keeps 1.1 UI of that in hand.
Skew between a lane and the clock is absorbed whatever its size, because every
lane finds its own eye.

Uplink LVDS
-----------

The uplink is the same link in the other direction. PLL B's CLKOP drives one
ECLKSYNCB through the ECLKBRIDGECS, and that ECLKSYNCB drives the edge clocks of
banks 2 and 3. The forwarded clock and data lanes 0 to 3 are in bank 2, and
data lanes 4 to 7 and the frame lane in bank 3. The clock leaves through its own
ODDRX2F with the word 0101, so it is edge-aligned with the data, as the link
format asks.

The routed SDF gives 0.400 ns from CLKOP to the ECLK of every lane in both banks
and 0.100 ns from every ODDRX2F to its pad, so it shows no skew at all. That
only says nextpnr models both edge clock buffers alike. The skew at the pins is
taken from the data sheet and an assumption:

==============================================  ==========  ==========================================
Skew of a lane against lvds_out_clk at the pin  ns          Source
==============================================  ==========  ==========================================
Lanes in bank 2 (data 0 to 3)                   +/-0.16     data sheet, GDDRX2_TX aligned tDIA and
                                                            tDIB
Edge clock of bank 3 against bank 2             +/-0.10     assumed, no figure found for the bridge
Lanes in bank 3 (data 4 to 7, frame)            +/-0.26     derived
==============================================  ==========  ==========================================

A receiver built like our ingress link absorbs any static part of this skew and
needs the bit positions of the lanes to stay within four bit times, which
0.26 ns is far inside. What it needs beyond that is an eye. Taking each skew
whole, as we did for the ingress, with the same jitter, board, duty cycle and
receiver figures:

==============================  ==========  ==========  ==========  ==========
Lanes                           Eye left    Half eye    Setup       Hold
==============================  ==========  ==========  ==========  ==========
Bank 2, data 0 to 3             0.457       0.228       0.090       0.090
Bank 3, data 4 to 7, frame      0.257       0.128       -0.009      -0.009
==============================  ==========  ==========  ==========  ==========

All figures are in ns and derived, and the margins count the centring error and
drift of the receiver as in `Training and margin`_.

This is a finding. The bank 3 lanes have a negative margin of -0.009 ns at a
receiver built like ours, if the skew between the two banks' edge clocks can
move over its whole assumed range after training. Their eye of 0.257 ns also
holds only two or three stable steps, so such a receiver could fail training on
them. The figure rests on the assumed +/-0.10 ns across the bridge. If that skew
is static, it is trained out and bank 3 has the 0.090 ns of bank 2. We propose
first to get the bridge's skew and its drift from Lattice. If it does move, the
fix is in the design: let the lane trainer re-centre each lane on the training
blocks that the link keeps sending while it is up (the specification, Training
block). That removes the 0.100 ns drift term on both links and brings bank 3 to
+0.091 ns. The pins are frozen, so moving lanes into bank 2 is not an option.

RGMII transmit
--------------

Each port sends TXC, TX_CTL and TXD[3:0] from ODDRX1F cells clocked by tx_clk
on the global network, with TXC made from the constant pair 1 and 0. TXC is
therefore edge-aligned with the data at the card's pins, and the PHY adds its
own 2 ns clock delay. What the PHY needs from us is the RGMII data-to-clock
output skew at the transmitter, TskewT of -500 to +500 ps (RGMII specification
version 2.0, section 3.3, timing table).

The routed SDF gives 0.150 ns from PLL A to every ODDRX1F and 0.100 ns from each
to its pad, so a skew of 0.000 ns on every port, because it models the global
network as ideal. The budget is the same for every port and for both edges,
since TXC and the data leave through the same cell type on the same clock edges.

===============================================  ==========  ==========================================
Item                                             ns          Source
===============================================  ==========  ==========================================
Skew allowed at the transmitter, TskewT          +/-0.50     required, RGMII 2.0, section 3.3
Skew of ODDRX1F outputs at the pins              +/-0.30     assumed, the data sheet's GDDRX2 figure
                                                             (+/-0.16) plus 0.14 for the skew of the
                                                             global network across a bank
Board skew between TXC and TXD or TX_CTL         +/-0.05     assumed, length matched to about 7 mm
Setup margin at the PHY, either edge             0.15        derived
Hold margin at the PHY, either edge              0.15        derived
===============================================  ==========  ==========================================

The duty cycle of TXC must stay within 45 to 55 % (Duty_G, same table), which is
+/-0.40 ns of the 8 ns period. tx_clk comes from an even divider of the VCO, so
its duty cycle is 50 % at the PLL. Assuming the global network and the LVCMOS25
output buffer distort it by at most 0.15 ns, 0.25 ns is left.

RGMII receive
-------------

The PHY delays RXC by 2 ns, so at our pins data is valid at least TsetupR =
1.0 ns before each RXC edge and TholdR = 1.0 ns after it (RGMII specification
version 2.0, section 3.3, receiver with integrated delay). These figures are at
the receiver, so the board is inside them, and they apply to each edge of RXC
on its own, so the PHY's duty cycle is inside them too.

RXC enters the global network on a PCLK pin and clocks the port's five IDDRX1F
cells. RXD and RX_CTL each pass a DELAYG first. The value 59 is what nextpnr
sets for DEL_MODE "SCLK_ZEROHOLD", the setting that Lattice characterizes to give
zero hold at the pin against a clock that enters by a dedicated PCLK path. We
take the capture window at the pin for that setting as 0.64 ns of setup and no
hold. That is assumed, since the data sheet's GDDRX1 figures were not found. It
rests on the GDDRX2 centred window above, moved wholly in front of the edge,
which is what the zero-hold setting is for.

Ports 0, 1 and 3 to 7
~~~~~~~~~~~~~~~~~~~~~

The routed SDF gives 0.250 ns from each of these RXC pads to its DCCA. The
global network after the DCCA is modelled as ideal, so the true insertion to the
IDDRX1F is not in the SDF, and the budget relies on the zero-hold setting
matching it. We allow 0.05 ns of duty cycle distortion for the falling-edge
capture (assumed).

===========================================  ==========  ==========  =================================
Margin at the IDDRX1F                        Setup (ns)  Hold (ns)   Source
===========================================  ==========  ==========  =================================
Rising edge: 1.0 - 0.64 and 1.0 - 0          0.36        1.00        derived
Falling edge, less 0.05 distortion           0.31        0.95        derived
===========================================  ==========  ==========  =================================

The hold side has much more room than the setup side. Some 13 taps less on every
port would balance them at about 0.68 ns each, but since that balance rests on
the assumed window, we leave the settings alone until the data sheet's figures
are in hand.

Port 2
~~~~~~

D11, the RXC of port 2, reaches its DCCA through general routing, 0.550 to
0.574 ns in the routed SDF against 0.250 ns for the other ports (the pin and bank
plan, RGMII ports). Its clock therefore arrives 0.300 to 0.324 ns later than on
the other ports, and its data delay is 72 taps instead of 59. The 13 extra taps
give 0.325 ns at the assumed 25 ps step, so the data ends up 0.001 to 0.025 ns
later than the clock compared with the other ports.

The tap step and the general routing both change with process, temperature and
voltage, and nextpnr's spread of 0.024 ns for the route is far narrower than the
silicon's. Assuming the step within +/-20 % (20 to 30 ps) and the route at its
routed figures, the 13 taps give 0.260 to 0.390 ns, and the data moves between
0.064 ns earlier and 0.090 ns later than on the other ports.

===========================================  ==========  ==========  =================================
Margin at the IDDRX1F, port 2                Setup (ns)  Hold (ns)   Source
===========================================  ==========  ==========  =================================
Rising edge: 0.36 - 0.090 and 1.00 - 0.064   0.27        0.94        derived
Falling edge, less 0.05 distortion           0.22        0.89        derived
===========================================  ==========  ==========  =================================

Port 2 keeps a positive margin on both edges, and its receive delay setting does
not need to change. With 72 taps its data is placed within 0.025 ns of where the
other ports place theirs at the routed figures. 71 taps would be as good (0.000
to 0.024 ns earlier), and 73 or more would start to eat into its setup margin,
which is the smaller one.

MDIO and MDC
------------

MDC is core_clk / 40, high for 20 core cycles and low for 20. The master changes
MDIO in the core cycle in which MDC falls and samples MDIO, through a two-flop
synchronizer, in the cycle in which MDC rises. The limits are those of IEEE 802.3
clause 22 (subclauses 22.2.2.13 and 22.3.4): an MDC period of at least 400 ns
with high and low times of at least 160 ns, 10 ns of setup and hold at the PHY
for MDIO driven by the card, and 0 to 300 ns from MDC rising to MDIO at the PHY
for a read. We assume up to 2 ns of board delay each way.

==========================================================  ==========  ===========  ==============================
Figure                                                      Value (ns)  Margin (ns)  Source
==========================================================  ==========  ===========  ==============================
MDC period (40 x 10.667)                                    426.7       26.7         derived
MDC high and low time                                       213.3       53.3         derived
MDIO change after MDC falling at our pins                   -0.46 to    none         routed, mdio and mdc flop to
                                                            0.06                     pad
Write: MDIO setup before MDC rising at the PHY              >= 211.3    201.3        derived, 213.3 - 0.06 - 2
Write: MDIO hold after MDC rising at the PHY                >= 210.9    200.9        derived, 213.3 - 0.46 - 2
Read: sample point before MDC rising at our pins            23.3 to     none         derived, two core cycles plus
                                                            23.7                     routed pad delays
Read: setup, sample at 403.0 ns against 300 + 4 ns          99.0        99.0         derived
Read: hold, PHY change at 0 ns or later after MDC rising    23.3        23.3         derived
==========================================================  ==========  ===========  ==============================

Since MDIO is stable around every sample point, the synchronizer never sees a
changing level during a read.

PHY reset
---------

phy_reset_n is driven by a core_clk flop (routed 0.927 to 1.197 ns to its pad),
so it never glitches. It is low from power-on, through the 4,096-cycle power-on
count (43.7 us), until the host clears PHY_CONTROL bit 0. The length of the pulse
is therefore set by the host, which must wait at least the PHY's own minimum
reset time (required by the PHY's data sheet, not fixed here) before clearing
the bit. During FPGA configuration the pin is not driven, and we assume a
pull-down on the board holds the PHYs in reset until the card drives it.

1PPS
----

pps_in is sampled by a two-flop synchronizer in core_clk followed by an edge
detector (the specification, PPS discipline).

=====================================================  ===========  ==========================================
Figure                                                 Value        Source
=====================================================  ===========  ==========================================
Shortest high time that is always seen                 10.9 ns      derived, one core period (10.667 ns) plus
                                                                    the first flop's 0.231 ns hold window
Shortest low time before a pulse                       10.9 ns      derived, as above
Pad to first flop                                      0.851 to     routed
                                                       1.026 ns
Delay from the pin edge to the detected pulse          22.2 to      derived, pad delay, then zero to one core
                                                       33.0 ns      period to the next edge, then two more
                                                                    cycles
Time error added, mean and spread                      27.6 ns      derived
                                                       +/-5.4 ns
=====================================================  ===========  ==========================================

The mean is a fixed lateness that the PPS position register cannot take out,
because it counts in Ts (32.55 ns). The spread is the core period's
quantization, which changes from pulse to pulse as the phase between the pulse
and core_clk wanders. A 1PPS source is expected to give pulses far longer than
10.9 ns. A shorter pulse can be missed, and a missed pulse leaves the timebase
without a valid pulse in its window, so PPS is lost and the card holds over until
it reacquires.

Reference clock
---------------

ref_clk_25 feeds PLL B over its dedicated path (0.250 ns routed) and PLL A over
general routing (4.463 to 5.077 ns routed). Both PLLs use internal feedback and
no path depends on the phase of either output to the reference, so the routing
delay does not matter. The general routing to PLL A does add whatever jitter the
fabric couples into the reference.

=====================================================  ===========  ==========================================
Figure                                                 Value        Source
=====================================================  ===========  ==========================================
tx_clk tolerance, and so ref_clk_25 tolerance          +/-100 ppm   required, IEEE 802.3 subclause 35.2.2.1
                                                                    (GMII), GTX_CLK at 125 MHz +/-0.01 %, as
                                                                    tx_clk is exactly 5 x ref_clk_25
PPS acquisition window of the timebase                 +/-122 ppm   the specification, PPS discipline
Board oscillator, all causes over life                 +/-50 ppm    assumed
Margin to the tighter limit                            50 ppm       derived
Oscillator period jitter                               <= 50 ps     assumed
                                                       p-p
PLL input jitter tolerance                             not found    assumed to be well above 50 ps p-p, to be
                                                                    checked against the data sheet's PLL
                                                                    timing table
=====================================================  ===========  ==========================================

SPI
---

The interface document's SPI budget assumes 12 ns from the core_clk edge to a
MISO change at the pin. The routed design gives 3.714 to 4.286 ns from the MISO
flop to its pad, so the buffer and board have about 7.7 ns of that left. The SCK,
CS and MOSI pads reach their synchronizers in 0.531 to 1.124 ns, which is small
against the 40 ns SCK level.

Summary
-------

======================================  ==============  ==============  =====================================
Interface                               Setup (ns)      Hold (ns)       Note
======================================  ==============  ==============  =====================================
Ingress LVDS, either edge               0.090           0.090           after training, thin
Uplink LVDS, bank 2 lanes, either edge  0.090           0.090           at a receiver built like ours
Uplink LVDS, bank 3 lanes, either edge  -0.009          -0.009          finding, see `Uplink LVDS`_
RGMII transmit, each port, either edge  0.15            0.15            at the PHY, against TskewT
RGMII receive, ports 0, 1, 3 to 7       0.36 and 0.31   1.00 and 0.95   rising and falling edge
RGMII receive, port 2                   0.27 and 0.22   0.94 and 0.89   rising and falling edge, 72 taps kept
MDIO write                              201.3           200.9           at the PHY
MDIO read                               99.0            23.3            at the card's sample point
======================================  ==============  ==============  =====================================

What was not done: no figure here was measured on a board, the data sheet's own
tables were not read, and the routed figures come from one seed, which is not
the committed one. The assumed
figures with the most weight are the DELAYF step, the skew across the
ECLKBRIDGECS, the GDDRX1 capture window and the drift allowance of the trained
links.
