# Card pin plan, LFE5U-85F CABGA756

# 25 MHz board oscillator, bank 7
LOCATE COMP "clk_25m" SITE "C5";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_25m" 25 MHZ;

# Board reset, bank 0
LOCATE COMP "board_reset_n" SITE "C16";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Feed PHY 0 receive, rx_clk[0], bank 7
LOCATE COMP "feed_rxc[0]" SITE "P6";
LOCATE COMP "feed_rx_ctl[0]" SITE "P7";
LOCATE COMP "feed_rxd[0]" SITE "L7";
LOCATE COMP "feed_rxd[1]" SITE "L6";
LOCATE COMP "feed_rxd[2]" SITE "K5";
LOCATE COMP "feed_rxd[3]" SITE "L4";
IOBUF PORT "feed_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "feed_rxc[0]" 125 MHZ;

# Feed PHY 1 receive, rx_clk[1], bank 7
LOCATE COMP "feed_rxc[1]" SITE "N6";
LOCATE COMP "feed_rx_ctl[1]" SITE "N7";
LOCATE COMP "feed_rxd[4]" SITE "N3";
LOCATE COMP "feed_rxd[5]" SITE "N4";
LOCATE COMP "feed_rxd[6]" SITE "K6";
LOCATE COMP "feed_rxd[7]" SITE "K7";
IOBUF PORT "feed_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[7]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "feed_rxc[1]" 125 MHZ;

# Feed PHY 2 receive, rx_clk[2], bank 6
LOCATE COMP "feed_rxc[2]" SITE "R7";
LOCATE COMP "feed_rx_ctl[2]" SITE "T7";
LOCATE COMP "feed_rxd[8]" SITE "U6";
LOCATE COMP "feed_rxd[9]" SITE "U7";
LOCATE COMP "feed_rxd[10]" SITE "T4";
LOCATE COMP "feed_rxd[11]" SITE "U5";
IOBUF PORT "feed_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[11]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "feed_rxc[2]" 125 MHZ;

# Feed PHY 3 receive, rx_clk[3], bank 6
LOCATE COMP "feed_rxc[3]" SITE "P5";
LOCATE COMP "feed_rx_ctl[3]" SITE "P4";
LOCATE COMP "feed_rxd[12]" SITE "R6";
LOCATE COMP "feed_rxd[13]" SITE "T6";
LOCATE COMP "feed_rxd[14]" SITE "R4";
LOCATE COMP "feed_rxd[15]" SITE "T5";
IOBUF PORT "feed_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[15]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "feed_rxc[3]" 125 MHZ;

# Feed PHY 0 and 1 transmit, tx_clk, bank 7
LOCATE COMP "feed_txc[0]" SITE "H6";
LOCATE COMP "feed_tx_ctl[0]" SITE "H5";
LOCATE COMP "feed_txd[0]" SITE "J6";
LOCATE COMP "feed_txd[1]" SITE "L2";
LOCATE COMP "feed_txd[2]" SITE "L3";
LOCATE COMP "feed_txd[3]" SITE "J4";
LOCATE COMP "feed_txc[1]" SITE "K4";
LOCATE COMP "feed_tx_ctl[1]" SITE "K2";
LOCATE COMP "feed_txd[4]" SITE "J1";
LOCATE COMP "feed_txd[5]" SITE "K1";
LOCATE COMP "feed_txd[6]" SITE "L1";
LOCATE COMP "feed_txd[7]" SITE "H2";
IOBUF PORT "feed_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Feed PHY 2 and 3 transmit, tx_clk, bank 6
LOCATE COMP "feed_txc[2]" SITE "U4";
LOCATE COMP "feed_tx_ctl[2]" SITE "V6";
LOCATE COMP "feed_txd[8]" SITE "V7";
LOCATE COMP "feed_txd[9]" SITE "P2";
LOCATE COMP "feed_txd[10]" SITE "P3";
LOCATE COMP "feed_txd[11]" SITE "R3";
LOCATE COMP "feed_txc[3]" SITE "T3";
LOCATE COMP "feed_tx_ctl[3]" SITE "N1";
LOCATE COMP "feed_txd[12]" SITE "P1";
LOCATE COMP "feed_txd[13]" SITE "U2";
LOCATE COMP "feed_txd[14]" SITE "U3";
LOCATE COMP "feed_txd[15]" SITE "R1";
IOBUF PORT "feed_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Output PHY 0 transmit, tx_clk, bank 2
LOCATE COMP "out_txc[0]" SITE "N30";
LOCATE COMP "out_tx_ctl[0]" SITE "N29";
LOCATE COMP "out_txd[0]" SITE "L26";
LOCATE COMP "out_txd[1]" SITE "L27";
LOCATE COMP "out_txd[2]" SITE "K27";
LOCATE COMP "out_txd[3]" SITE "K26";
IOBUF PORT "out_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Output PHY 1 transmit, tx_clk, bank 3
LOCATE COMP "out_txc[1]" SITE "R27";
LOCATE COMP "out_tx_ctl[1]" SITE "T27";
LOCATE COMP "out_txd[4]" SITE "U27";
LOCATE COMP "out_txd[5]" SITE "U26";
LOCATE COMP "out_txd[6]" SITE "R29";
LOCATE COMP "out_txd[7]" SITE "T28";
IOBUF PORT "out_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "out_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# USB FIFO, usb_clk, bank 1
LOCATE COMP "usb_clkout" SITE "A18";
LOCATE COMP "usb_d[0]" SITE "A19";
LOCATE COMP "usb_d[1]" SITE "B19";
LOCATE COMP "usb_d[2]" SITE "C19";
LOCATE COMP "usb_d[3]" SITE "D19";
LOCATE COMP "usb_d[4]" SITE "E19";
LOCATE COMP "usb_d[5]" SITE "F19";
LOCATE COMP "usb_d[6]" SITE "A20";
LOCATE COMP "usb_d[7]" SITE "C20";
LOCATE COMP "usb_rxf_n" SITE "D20";
LOCATE COMP "usb_txe_n" SITE "F20";
LOCATE COMP "usb_rd_n" SITE "A22";
LOCATE COMP "usb_wr_n" SITE "B22";
LOCATE COMP "usb_oe_n" SITE "C22";
LOCATE COMP "usb_siwu_n" SITE "D22";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clkout" 60 MHZ;

# Left MDIO, feed PHYs, bank 6
LOCATE COMP "feed_mdc" SITE "U1";
LOCATE COMP "feed_mdio" SITE "V1";
IOBUF PORT "feed_mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Right MDIO, output PHYs, bank 3
LOCATE COMP "out_mdc" SITE "U29";
LOCATE COMP "out_mdio" SITE "V27";
IOBUF PORT "out_mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "out_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Feed PHY resets and interrupts, banks 7 and 6
LOCATE COMP "feed_phy_reset_n[0]" SITE "H3";
LOCATE COMP "feed_phy_int_n[0]" SITE "J3";
LOCATE COMP "feed_phy_reset_n[1]" SITE "K3";
LOCATE COMP "feed_phy_int_n[1]" SITE "F2";
LOCATE COMP "feed_phy_reset_n[2]" SITE "T2";
LOCATE COMP "feed_phy_int_n[2]" SITE "W3";
LOCATE COMP "feed_phy_reset_n[3]" SITE "Y3";
LOCATE COMP "feed_phy_int_n[3]" SITE "T1";
IOBUF PORT "feed_phy_reset_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_phy_int_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "feed_phy_reset_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_phy_int_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "feed_phy_reset_n[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_phy_int_n[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "feed_phy_reset_n[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_phy_int_n[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Output PHY resets and interrupts, banks 2 and 3
LOCATE COMP "out_phy_reset_n[0]" SITE "K28";
LOCATE COMP "out_phy_int_n[0]" SITE "L29";
LOCATE COMP "out_phy_reset_n[1]" SITE "T29";
LOCATE COMP "out_phy_int_n[1]" SITE "U28";
IOBUF PORT "out_phy_reset_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "out_phy_int_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "out_phy_reset_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "out_phy_int_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Status LEDs, bank 0
LOCATE COMP "led[0]" SITE "B14";
LOCATE COMP "led[1]" SITE "A14";
LOCATE COMP "led[2]" SITE "F15";
LOCATE COMP "led[3]" SITE "D15";
LOCATE COMP "led[4]" SITE "C15";
LOCATE COMP "led[5]" SITE "A15";
LOCATE COMP "led[6]" SITE "F16";
LOCATE COMP "led[7]" SITE "E16";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33;
