Fronthaul shaper card: pin and bank plan
========================================

The card uses 145 of the 205 user pins of the LFE5U-85F-8BG381. Every bank in
use runs at 2.5 V. The PHYs, the board reference, PPS and SPI are LVCMOS25, and
both 4.8 Gb/s links are LVDS. The constraints are in ``constraints/fh_shaper.lpf``,
arranged by interface, and ``scripts/check_pins.py`` checks them against the
Trellis package data of the device.

The board is laid out from this plan, so the plan is frozen. Any later change of
a ball, a bank or an I/O standard needs a written reason in `Changes`_ before the
LPF is edited, and the board layout has to be checked against it.

Banks
-----

An RGMII port takes 12 pins (TXC, TX_CTL, four TXD, RXC, RX_CTL, four RXD), so
eight ports take 96. The CABGA381 package bonds no general-purpose bank on the
bottom edge. Its only bottom bank is the configuration bank 8 with 13 pins, which
the design leaves to the configuration flash. The top banks 0 and 1 have
27 + 33 = 60 pins, enough for four ports (48 pins) together with MDC, MDIO, the
reference, PPS and the PHY reset. The other four ports therefore go to the side
banks: ports 4 and 5 to bank 6 on the left, port 6 to bank 2 (rows 11 to 44 of
the right edge, the upper right) and port 7 to bank 3 (lower right). The side
banks run at 2.5 V anyway, because the uplink's LVDS outputs need it. Bank 7
carries the ingress link and nothing else.

The generated bank summary under `Pin tables`_ gives the bonded pins, the A/B
pairs and the pins used in each bank.

Ingress link
------------

The forwarded clock ``lvds_in_clk`` is on G3, the true side of the PCLKT7_1 pair.
Only the PCLK pins of the left edge reach the ECLKSYNCB of bank 7 over dedicated
routing. With the clock moved to H4, nextpnr stops with "Unable to route edge
clock source 'lvds_in_clk$TRELLIS_IO_IN' to pin 'in_sync.ECLKI' using dedicated
routing".

The frame lane and the eight data lanes use the nine pairs of rows 20 to 44 that
lie nearest the clock, both A/B and C/D pairs. Every PIO of a side bank has a
full IOLOGIC, and the probe design (see `How the plan was checked`_) placed
IDDRX2F and DELAYF on both kinds of pair. All ten inputs have the on-chip 100 ohm
termination. Rows 11 to 17 of bank 7 stay free.

Uplink
------

A true LVDS driver exists only on the A/B pair of each PIO group, and only the
left and right banks have them. The uplink needs ten such pairs, which is more
than either right bank offers, so it takes five in each. ``lvds_out_clk`` and
``lvds_out_data[3:0]`` are in bank 2 (rows 29 to 44), ``lvds_out_frame`` and
``lvds_out_data[7:4]`` in bank 3 (rows 47 to 83). Using the pairs on either side
of the bank boundary keeps the lanes close together. Both banks take their edge
clock from one ECLKSYNCB behind an ECLKBRIDGECS, as the clock and reset plan
describes.

Note that nextpnr does not enforce the A/B rule or the complement pin. It placed
and routed an uplink lane on J18, the C side of a C/D pair, and a single-ended
input on H20, the complement of a used pair, without a message. The check below
rejects both.

RGMII ports
-----------

Each port keeps its 12 pins in one bank. The six receive pins sit together around
RXC and the six transmit pins next to them. Every RXC is on the true side of a
PCLK pair of its own bank (PCLKT), so that it enters the primary clock network
without general routing. Ports 6 and 7 use only C/D pins, which leaves the A/B
pairs of banks 2 and 3 to the uplink.

D11, the RXC of port 2, is PCLKT1_1 in the package data, but nextpnr's routing
graph has no dedicated path from it to the clock network, so nextpnr reaches the
DCC through general routing. In the probe design this cost 0.57 ns from the pad
to the DCC against 0.25 ns for the other seven RXC pins, on every seed tried. The
GR_PCLK1_0 pin D12 measured 1.16 ns, so port 2 stays on D11. The receive delay
setting of port 2 has to allow for the difference.

Other pins
----------

``ref_clk_25`` is on A19 (URC_GPLL1T_IN), which feeds the upper-right PLL over a
dedicated path. ``pps_in`` and ``phy_reset_n`` are in bank 1 next to it, ``mdc``
and ``mdio`` in bank 0, and the host SPI in bank 6.

I/O settings
------------

The RGMII transmit pins and ``spi_miso`` use the fast slew rate. ``spi_miso`` must
change within the window that the interface document gives after each SCK edge.
``mdc``, ``mdio`` and ``phy_reset_n`` are slow. No DRIVE is given, because Trellis
only sets drive strength on 3.3 V pins. nextpnr warns "Trellis limitation: DRIVE
can only be set on 3V3 IO pins" and leaves the default, so the LPF does not claim
a setting that is not applied.

The LPF constrains only the clock inputs: ``ref_clk_25`` at 25 MHz,
``lvds_in_clk`` at 300 MHz and each ``rgmii_rxc`` at 125 MHz. nextpnr derives the
PLL and CLKDIVF outputs from these.

Checking the plan
-----------------

``python3 scripts/check_pins.py`` reads the LPF, the port list of fh_top and the
Trellis package data (``$TRELLIS_DB``, by default
``/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json``). It takes the
ports from ``rtl/top/fh_top.sv`` once that exists and from
``constraints/top_ports.txt`` until then, and fails when both exist and differ.
It prints one line per rule and fails when any rule fails or cannot be run:

==========  ==========================================================================
Key         Rule
==========  ==========================================================================
parse       every LPF statement is a LOCATE, IOBUF or FREQUENCY PORT statement
locate      every port bit has exactly one LOCATE and one IOBUF with an IO_TYPE, and
            nothing else is constrained
balls       every ball is a user I/O ball of CABGA381
unique      no ball is used twice
complement  an LVDS port is on the true side (PIO A or C) and no port is on the
            complement of a used pair
lvds_out    an LVDS output is on PIO A of an A/B pair in bank 2, 3, 6 or 7
iostd       LVDS on the lvds\_ ports and LVCMOS25 elsewhere, DIFFRESISTOR=100 on every
            LVDS input and nowhere else, no DRIVE below 3.3 V
vccio       one VCCIO per bank (LVCMOS25 and LVDS are 2.5 V), bank 8 unused
rxc         each ``rgmii_rxc`` on a PCLKT or GR_PCLK pin of its bank
in_clock    ``lvds_in_clk`` on a PCLKT pin
ref_clock   ``ref_clk_25`` on a GPLL input (true side)
banks       every port bit in the bank this plan gives it
frequency   a FREQUENCY on exactly the clock inputs of the Clocks table of the clock
            and reset plan, each at the frequency given there
table       the generated tables below match the LPF
flow        every nextpnr-ecp5 call in the Makefile, ``scripts/full_run.sh`` and
            ``scripts/ooc_run.sh`` gives ``--85k --package CABGA381 --speed 8`` and
            none of ``--timing-allow-fail``, ``--lpf-allow-unconstrained`` and
            ``--force``, each call on the whole card gives ``--lpf``, and
            ``synth_ecp5`` in ``scripts/synth.tcl`` runs with ``-nowidelut``
            after a ``hierarchy -check``
==========  ==========================================================================

The complement side of a PCLK pair (PCLKC) is not accepted for RXC, because a
single-ended clock has its dedicated path only from the true side.

``python3 scripts/check_pins.py --selftest`` runs the committed plan, which must
pass, and every LPF in ``tests/cases/pins_bad``, each of which must fail the rule
named on its ``# expect:`` line. There is one bad case for every rule but
``table``, which fails whenever the LPF changes without regenerating the tables.
The clock plans in the same folder (``*.rst``) must each be refused, and every
script in ``tests/cases/flow_bad`` must give the problem named on its
``# expect:`` line.

How the plan was checked
------------------------

A probe design, not kept in the repository, put every clocking primitive of the
plan on these pins: EHXPLLL A and B, ECLKBRIDGECS, two ECLKSYNCB, two CLKDIVF, nine
DELAYF and IDDRX2F on the ingress lanes, ten ODDRX2F on the uplink, and DELAYG,
IDDRX1F and ODDRX1F on all eight RGMII ports. It was built with::

    yosys -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v --empty-blackboxes probe.sv;
              synth_ecp5 -nowidelut -top fh_top -json probe.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json probe.json \
        --lpf constraints/fh_shaper.lpf --textcfg probe.cfg
    ecppack probe.cfg probe.bit

It placed and routed with no warning, used 12 of 56 DCCA, 63 IOLOGIC and 44
SIOLOGIC, and the bitstream packed. ``read_slang`` needs ``cells_bb.v`` as a
library with ``--empty-blackboxes`` to accept the ECP5 primitives.

Pin tables
----------

The tables below are generated from the LPF and the Trellis package data by
``python3 scripts/check_pins.py --write-table``. "Used" counts both pins of an
LVDS pair, and "pair with" names the complement ball, which carries no LPF entry
of its own.

.. BEGIN GENERATED PIN TABLES

Bank summary, from the package data and the LPF:

====  ======  ======  ======  =========  ====  ============================================
Bank  Side    VCCIO   Bonded  A/B pairs  Used  Interfaces
====  ======  ======  ======  =========  ====  ============================================
0     top     2.5 V   27      none       26    RGMII 0, RGMII 1, MDIO
1     top     2.5 V   33      none       27    reference, 1PPS, RGMII 2, RGMII 3, PHY reset
2     right   2.5 V   34      9          22    uplink LVDS, RGMII 6
3     right   2.5 V   33      8          22    uplink LVDS, RGMII 7
6     left    2.5 V   33      8          28    RGMII 4, RGMII 5, SPI
7     left    2.5 V   32      8          20    ingress LVDS
8     bottom  unused  13      none       0     configuration only
====  ======  ======  ======  =========  ====  ============================================

Pins, in LPF order:

================  ======  ====  ====  =============  =====  ==================================
Port              Dir     Ball  Bank  I/O standard   VCCIO  Function used
================  ======  ====  ====  =============  =====  ==================================
ref_clk_25        input   A19   1     LVCMOS25       2.5 V  URC_GPLL1T_IN PLL reference
pps_in            input   A18   1     LVCMOS25       2.5 V
mdc               output  D7    0     LVCMOS25       2.5 V
mdio              inout   E6    0     LVCMOS25       2.5 V
phy_reset_n       output  B19   1     LVCMOS25       2.5 V
spi_sck           input   N2    6     LVCMOS25       2.5 V
spi_cs_n          input   M1    6     LVCMOS25       2.5 V
spi_mosi          input   L1    6     LVCMOS25       2.5 V
spi_miso          output  N1    6     LVCMOS25       2.5 V
lvds_in_clk       input   G3    7     LVDS, 100 ohm  2.5 V  PCLKT7_1 clock input, pair with F3
lvds_in_frame     input   F2    7     LVDS, 100 ohm  2.5 V  pair with E2
lvds_in_data[0]   input   H4    7     LVDS, 100 ohm  2.5 V  pair with G5
lvds_in_data[1]   input   H5    7     LVDS, 100 ohm  2.5 V  pair with H3
lvds_in_data[2]   input   C1    7     LVDS, 100 ohm  2.5 V  pair with D1
lvds_in_data[3]   input   D2    7     LVDS, 100 ohm  2.5 V  pair with E1
lvds_in_data[4]   input   A2    7     LVDS, 100 ohm  2.5 V  pair with B1
lvds_in_data[5]   input   B2    7     LVDS, 100 ohm  2.5 V  pair with C2
lvds_in_data[6]   input   F4    7     LVDS, 100 ohm  2.5 V  pair with E3
lvds_in_data[7]   input   E5    7     LVDS, 100 ohm  2.5 V  pair with F5
lvds_out_clk      output  J19   2     LVDS           2.5 V  pair with K19
lvds_out_frame    output  L20   3     LVDS           2.5 V  pair with M20
lvds_out_data[0]  output  G19   2     LVDS           2.5 V  pair with H20
lvds_out_data[1]  output  E20   2     LVDS           2.5 V  pair with F19
lvds_out_data[2]  output  C20   2     LVDS           2.5 V  pair with D19
lvds_out_data[3]  output  K16   2     LVDS           2.5 V  pair with K17
lvds_out_data[4]  output  L16   3     LVDS           2.5 V  pair with L17
lvds_out_data[5]  output  N16   3     LVDS           2.5 V  pair with M17
lvds_out_data[6]  output  N17   3     LVDS           2.5 V  pair with P16
lvds_out_data[7]  output  N19   3     LVDS           2.5 V  pair with N20
rgmii_rxc[0]      input   A10   0     LVCMOS25       2.5 V  PCLKT0_1 clock input
rgmii_rx_ctl[0]   input   A11   0     LVCMOS25       2.5 V
rgmii_rxd[0]      input   A9    0     LVCMOS25       2.5 V
rgmii_rxd[1]      input   B10   0     LVCMOS25       2.5 V
rgmii_rxd[2]      input   B9    0     LVCMOS25       2.5 V
rgmii_rxd[3]      input   C10   0     LVCMOS25       2.5 V
rgmii_txc[0]      output  A8    0     LVCMOS25       2.5 V
rgmii_tx_ctl[0]   output  A7    0     LVCMOS25       2.5 V
rgmii_txd[0]      output  A6    0     LVCMOS25       2.5 V
rgmii_txd[1]      output  B6    0     LVCMOS25       2.5 V
rgmii_txd[2]      output  C6    0     LVCMOS25       2.5 V
rgmii_txd[3]      output  C7    0     LVCMOS25       2.5 V
rgmii_rxc[1]      input   B11   0     LVCMOS25       2.5 V  PCLKT0_0 clock input
rgmii_rx_ctl[1]   input   C11   0     LVCMOS25       2.5 V
rgmii_rxd[4]      input   D10   0     LVCMOS25       2.5 V
rgmii_rxd[5]      input   E10   0     LVCMOS25       2.5 V
rgmii_rxd[6]      input   C9    0     LVCMOS25       2.5 V
rgmii_rxd[7]      input   D9    0     LVCMOS25       2.5 V
rgmii_txc[1]      output  E9    0     LVCMOS25       2.5 V
rgmii_tx_ctl[1]   output  E8    0     LVCMOS25       2.5 V
rgmii_txd[4]      output  D8    0     LVCMOS25       2.5 V
rgmii_txd[5]      output  C8    0     LVCMOS25       2.5 V
rgmii_txd[6]      output  B8    0     LVCMOS25       2.5 V
rgmii_txd[7]      output  E7    0     LVCMOS25       2.5 V
rgmii_rxc[2]      input   D11   1     LVCMOS25       2.5 V  PCLKT1_1 clock input
rgmii_rx_ctl[2]   input   E11   1     LVCMOS25       2.5 V
rgmii_rxd[8]      input   D12   1     LVCMOS25       2.5 V
rgmii_rxd[9]      input   E12   1     LVCMOS25       2.5 V
rgmii_rxd[10]     input   D13   1     LVCMOS25       2.5 V
rgmii_rxd[11]     input   E13   1     LVCMOS25       2.5 V
rgmii_txc[2]      output  D14   1     LVCMOS25       2.5 V
rgmii_tx_ctl[2]   output  E14   1     LVCMOS25       2.5 V
rgmii_txd[8]      output  D15   1     LVCMOS25       2.5 V
rgmii_txd[9]      output  E15   1     LVCMOS25       2.5 V
rgmii_txd[10]     output  D16   1     LVCMOS25       2.5 V
rgmii_txd[11]     output  C16   1     LVCMOS25       2.5 V
rgmii_rxc[3]      input   B12   1     LVCMOS25       2.5 V  PCLKT1_0 clock input
rgmii_rx_ctl[3]   input   C12   1     LVCMOS25       2.5 V
rgmii_rxd[12]     input   A12   1     LVCMOS25       2.5 V
rgmii_rxd[13]     input   A13   1     LVCMOS25       2.5 V
rgmii_rxd[14]     input   B13   1     LVCMOS25       2.5 V
rgmii_rxd[15]     input   C13   1     LVCMOS25       2.5 V
rgmii_txc[3]      output  A14   1     LVCMOS25       2.5 V
rgmii_tx_ctl[3]   output  C14   1     LVCMOS25       2.5 V
rgmii_txd[12]     output  A15   1     LVCMOS25       2.5 V
rgmii_txd[13]     output  B15   1     LVCMOS25       2.5 V
rgmii_txd[14]     output  C15   1     LVCMOS25       2.5 V
rgmii_txd[15]     output  A16   1     LVCMOS25       2.5 V
rgmii_rxc[4]      input   G2    6     LVCMOS25       2.5 V  PCLKT6_1 clock input
rgmii_rx_ctl[4]   input   F1    6     LVCMOS25       2.5 V
rgmii_rxd[16]     input   J4    6     LVCMOS25       2.5 V
rgmii_rxd[17]     input   J5    6     LVCMOS25       2.5 V
rgmii_rxd[18]     input   K2    6     LVCMOS25       2.5 V
rgmii_rxd[19]     input   J1    6     LVCMOS25       2.5 V
rgmii_txc[4]      output  K4    6     LVCMOS25       2.5 V
rgmii_tx_ctl[4]   output  K5    6     LVCMOS25       2.5 V
rgmii_txd[16]     output  L4    6     LVCMOS25       2.5 V
rgmii_txd[17]     output  L5    6     LVCMOS25       2.5 V
rgmii_txd[18]     output  M5    6     LVCMOS25       2.5 V
rgmii_txd[19]     output  M4    6     LVCMOS25       2.5 V
rgmii_rxc[5]      input   H2    6     LVCMOS25       2.5 V  PCLKT6_0 clock input
rgmii_rx_ctl[5]   input   G1    6     LVCMOS25       2.5 V
rgmii_rxd[20]     input   J3    6     LVCMOS25       2.5 V
rgmii_rxd[21]     input   K3    6     LVCMOS25       2.5 V
rgmii_rxd[22]     input   H1    6     LVCMOS25       2.5 V
rgmii_rxd[23]     input   K1    6     LVCMOS25       2.5 V
rgmii_txc[5]      output  L3    6     LVCMOS25       2.5 V
rgmii_tx_ctl[5]   output  L2    6     LVCMOS25       2.5 V
rgmii_txd[20]     output  M3    6     LVCMOS25       2.5 V
rgmii_txd[21]     output  N3    6     LVCMOS25       2.5 V
rgmii_txd[22]     output  N4    6     LVCMOS25       2.5 V
rgmii_txd[23]     output  N5    6     LVCMOS25       2.5 V
rgmii_rxc[6]      input   J20   2     LVCMOS25       2.5 V  PCLKT2_0 clock input
rgmii_rx_ctl[6]   input   K20   2     LVCMOS25       2.5 V
rgmii_rxd[24]     input   J18   2     LVCMOS25       2.5 V
rgmii_rxd[25]     input   K18   2     LVCMOS25       2.5 V
rgmii_rxd[26]     input   F20   2     LVCMOS25       2.5 V
rgmii_rxd[27]     input   G20   2     LVCMOS25       2.5 V
rgmii_txc[6]      output  D20   2     LVCMOS25       2.5 V
rgmii_tx_ctl[6]   output  E19   2     LVCMOS25       2.5 V
rgmii_txd[24]     output  J17   2     LVCMOS25       2.5 V
rgmii_txd[25]     output  J16   2     LVCMOS25       2.5 V
rgmii_txd[26]     output  G16   2     LVCMOS25       2.5 V
rgmii_txd[27]     output  H16   2     LVCMOS25       2.5 V
rgmii_rxc[7]      input   L19   3     LVCMOS25       2.5 V  PCLKT3_0 clock input
rgmii_rx_ctl[7]   input   M19   3     LVCMOS25       2.5 V
rgmii_rxd[28]     input   L18   3     LVCMOS25       2.5 V
rgmii_rxd[29]     input   M18   3     LVCMOS25       2.5 V
rgmii_rxd[30]     input   N18   3     LVCMOS25       2.5 V
rgmii_rxd[31]     input   P17   3     LVCMOS25       2.5 V
rgmii_txc[7]      output  R16   3     LVCMOS25       2.5 V
rgmii_tx_ctl[7]   output  R17   3     LVCMOS25       2.5 V
rgmii_txd[28]     output  P19   3     LVCMOS25       2.5 V
rgmii_txd[29]     output  P18   3     LVCMOS25       2.5 V
rgmii_txd[30]     output  T20   3     LVCMOS25       2.5 V
rgmii_txd[31]     output  U20   3     LVCMOS25       2.5 V
================  ======  ====  ====  =============  =====  ==================================

.. END GENERATED PIN TABLES

Changes
-------

None since the plan was committed.
