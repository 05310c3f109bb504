# Bad pin plan for scripts/check_pins.py --selftest: rgmii_rxc[3] is constrained to 156.25 MHz, the clock plan gives 125 MHz.
# expect: frequency

# board reference and 1PPS, bank 1
LOCATE COMP "ref_clk_25" SITE "A19";
IOBUF PORT "ref_clk_25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk_25" 25 MHZ;
LOCATE COMP "pps_in" SITE "A18";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS25;

# PHY management, banks 0 and 1
LOCATE COMP "mdc" SITE "D7";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio" SITE "E6";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n" SITE "B19";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# host SPI, bank 6
LOCATE COMP "spi_sck" SITE "N2";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_cs_n" SITE "M1";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_mosi" SITE "L1";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_miso" SITE "N1";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ingress link, bank 7
LOCATE COMP "lvds_in_clk" SITE "G3";
IOBUF PORT "lvds_in_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "lvds_in_clk" 300 MHZ;
LOCATE COMP "lvds_in_frame" SITE "F2";
IOBUF PORT "lvds_in_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[0]" SITE "H4";
IOBUF PORT "lvds_in_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[1]" SITE "H5";
IOBUF PORT "lvds_in_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[2]" SITE "C1";
IOBUF PORT "lvds_in_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[3]" SITE "D2";
IOBUF PORT "lvds_in_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[4]" SITE "A2";
IOBUF PORT "lvds_in_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[5]" SITE "B2";
IOBUF PORT "lvds_in_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[6]" SITE "F4";
IOBUF PORT "lvds_in_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_in_data[7]" SITE "E5";
IOBUF PORT "lvds_in_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# uplink, banks 2 and 3
LOCATE COMP "lvds_out_clk" SITE "J19";
IOBUF PORT "lvds_out_clk" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_frame" SITE "L20";
IOBUF PORT "lvds_out_frame" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[0]" SITE "G19";
IOBUF PORT "lvds_out_data[0]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[1]" SITE "E20";
IOBUF PORT "lvds_out_data[1]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[2]" SITE "C20";
IOBUF PORT "lvds_out_data[2]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[3]" SITE "K16";
IOBUF PORT "lvds_out_data[3]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[4]" SITE "L16";
IOBUF PORT "lvds_out_data[4]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[5]" SITE "N16";
IOBUF PORT "lvds_out_data[5]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[6]" SITE "N17";
IOBUF PORT "lvds_out_data[6]" IO_TYPE=LVDS;
LOCATE COMP "lvds_out_data[7]" SITE "N19";
IOBUF PORT "lvds_out_data[7]" IO_TYPE=LVDS;

# RGMII port 0, bank 0
LOCATE COMP "rgmii_rxc[0]" SITE "A10";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "A11";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "A9";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "B10";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "B9";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "C10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "A8";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "A7";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "A6";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "B6";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "C6";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "C7";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 1, bank 0
LOCATE COMP "rgmii_rxc[1]" SITE "B11";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "C11";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]" SITE "D10";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "E10";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "C9";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "D9";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "E9";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "E8";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "D8";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "C8";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "B8";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "E7";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 2, bank 1
LOCATE COMP "rgmii_rxc[2]" SITE "D11";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "E11";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]" SITE "D12";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]" SITE "E12";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]" SITE "D13";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]" SITE "E13";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "D14";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "E14";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "D15";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "E15";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "D16";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "C16";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 3, bank 1
LOCATE COMP "rgmii_rxc[3]" SITE "B12";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[3]" 156.25 MHZ;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "C12";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]" SITE "A12";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]" SITE "A13";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]" SITE "B13";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]" SITE "C13";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "A14";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "C14";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "A15";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "B15";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "C15";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "A16";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 4, bank 6
LOCATE COMP "rgmii_rxc[4]" SITE "G2";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[4]" SITE "F1";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[16]" SITE "J4";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[17]" SITE "J5";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[18]" SITE "K2";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[19]" SITE "J1";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[4]" SITE "K4";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "K5";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]" SITE "L4";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]" SITE "L5";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]" SITE "M5";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]" SITE "M4";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 5, bank 6
LOCATE COMP "rgmii_rxc[5]" SITE "H2";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[5]" SITE "G1";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[20]" SITE "J3";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[21]" SITE "K3";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[22]" SITE "H1";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[23]" SITE "K1";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]" SITE "L3";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "L2";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]" SITE "M3";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]" SITE "N3";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]" SITE "N4";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]" SITE "N5";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 6, bank 2
LOCATE COMP "rgmii_rxc[6]" SITE "J20";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[6]" SITE "K20";
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[24]" SITE "J18";
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[25]" SITE "K18";
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[26]" SITE "F20";
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[27]" SITE "G20";
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[6]" SITE "D20";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[6]" SITE "E19";
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[24]" SITE "J17";
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[25]" SITE "J16";
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[26]" SITE "G16";
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[27]" SITE "H16";
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 7, bank 3
LOCATE COMP "rgmii_rxc[7]" SITE "L19";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl[7]" SITE "M19";
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[28]" SITE "L18";
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[29]" SITE "M18";
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[30]" SITE "N18";
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[31]" SITE "P17";
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[7]" SITE "R16";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[7]" SITE "R17";
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[28]" SITE "P19";
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[29]" SITE "P18";
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[30]" SITE "T20";
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[31]" SITE "U20";
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
