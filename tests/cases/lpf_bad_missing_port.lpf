# Port without LOCATE or IOBUF, expect lpf-ports

# Board oscillator
LOCATE COMP "clk25" SITE "A19";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHz;

# PHY receive clocks
LOCATE COMP "rgmii_rxc[0]" SITE "H2";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHz;
LOCATE COMP "rgmii_rxc[1]" SITE "G2";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHz;
LOCATE COMP "rgmii_rxc[2]" SITE "F2";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHz;
LOCATE COMP "rgmii_rxc[3]" SITE "G3";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHz;
LOCATE COMP "rgmii_rxc[4]" SITE "J20";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHz;
LOCATE COMP "rgmii_rxc[5]" SITE "J19";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHz;
LOCATE COMP "rgmii_rxc[6]" SITE "L19";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHz;
LOCATE COMP "rgmii_rxc[7]" SITE "L20";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHz;

# FIFO bridge clock
LOCATE COMP "usb_clkout" SITE "B11";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "usb_clkout" 60 MHz;

# Subscriber PHY 0 receive, bank 6
LOCATE COMP "rgmii_rx_ctl[0]" SITE "K5";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[0]" SITE "L4";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[1]" SITE "L5";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[2]" SITE "M5";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[3]" SITE "M4";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Subscriber PHY 0 transmit
LOCATE COMP "rgmii_txc[0]" SITE "N5";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "N4";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "P5";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "N3";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "M3";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "L3";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Subscriber PHY 1 receive, bank 6
LOCATE COMP "rgmii_rx_ctl[1]" SITE "F1";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[4]" SITE "G1";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[5]" SITE "J4";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[6]" SITE "J5";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[7]" SITE "J3";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Subscriber PHY 1 transmit
LOCATE COMP "rgmii_txc[1]" SITE "K3";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "K2";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "J1";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "H1";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "K1";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "K4";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Subscriber PHY 2 receive, bank 7
LOCATE COMP "rgmii_rx_ctl[2]" SITE "B1";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[8]" SITE "B2";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[9]" SITE "C2";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[10]" SITE "F4";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[11]" SITE "E3";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Subscriber PHY 2 transmit
LOCATE COMP "rgmii_txc[2]" SITE "E5";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "F5";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "E4";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "D5";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "C3";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "D3";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Subscriber PHY 3 receive, bank 7
LOCATE COMP "rgmii_rx_ctl[3]" SITE "F3";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[12]" SITE "E2";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[13]" SITE "H4";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[14]" SITE "G5";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[15]" SITE "H5";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Subscriber PHY 3 transmit
LOCATE COMP "rgmii_txc[3]" SITE "H3";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "C1";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "D1";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "D2";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "E1";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "A2";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Provider PHY 4 receive, bank 2
LOCATE COMP "rgmii_rx_ctl[4]" SITE "D19";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[16]" SITE "D20";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[17]" SITE "E19";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[18]" SITE "K16";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[19]" SITE "K17";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Provider PHY 4 transmit
LOCATE COMP "rgmii_txc[4]" SITE "H18";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "H17";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]" SITE "J17";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]" SITE "J16";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]" SITE "F17";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]" SITE "G18";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Provider PHY 5 receive, bank 2
LOCATE COMP "rgmii_rx_ctl[5]" SITE "K19";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[20]" SITE "K20";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[21]" SITE "G19";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[22]" SITE "H20";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[23]" SITE "J18";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Provider PHY 5 transmit
LOCATE COMP "rgmii_txc[5]" SITE "K18";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "E20";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]" SITE "F19";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]" SITE "F20";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]" SITE "G20";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]" SITE "C20";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Provider PHY 6 receive, bank 3
LOCATE COMP "rgmii_rx_ctl[6]" SITE "P16";
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[24]" SITE "R16";
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[25]" SITE "R17";
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[26]" SITE "T16";
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[27]" SITE "N19";
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Provider PHY 6 transmit
LOCATE COMP "rgmii_txc[6]" SITE "N20";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[6]" SITE "P19";
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[24]" SITE "P18";
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[25]" SITE "P20";
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[26]" SITE "R20";
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[27]" SITE "T20";
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Provider PHY 7 receive, bank 3
LOCATE COMP "rgmii_rx_ctl[7]" SITE "M20";
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[28]" SITE "M19";
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[29]" SITE "L16";
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[30]" SITE "L17";
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[31]" SITE "L18";
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Provider PHY 7 transmit
LOCATE COMP "rgmii_txc[7]" SITE "M18";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[7]" SITE "N16";
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[28]" SITE "M17";
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[29]" SITE "N18";
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[30]" SITE "P17";
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[31]" SITE "N17";
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Left PHY management and resets
LOCATE COMP "mdc[0]" SITE "M1";
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio[0]" SITE "L1";
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n[0]" SITE "L2";
IOBUF PORT "phy_rst_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[1]" SITE "N2";
IOBUF PORT "phy_rst_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[2]" SITE "C4";
IOBUF PORT "phy_rst_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[3]" SITE "B4";
IOBUF PORT "phy_rst_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# Right PHY management and resets
LOCATE COMP "mdc[1]" SITE "D18";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio[1]" SITE "E17";
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n[4]" SITE "G16";
IOBUF PORT "phy_rst_n[4]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[5]" SITE "H16";
IOBUF PORT "phy_rst_n[5]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[6]" SITE "U20";
IOBUF PORT "phy_rst_n[6]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[7]" SITE "T19";
IOBUF PORT "phy_rst_n[7]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# FIFO bridge
LOCATE COMP "usb_d[0]" SITE "C11";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[1]" SITE "A10";
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[2]" SITE "A11";
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[3]" SITE "A9";
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[4]" SITE "B10";
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[5]" SITE "B9";
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[6]" SITE "C10";
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_d[7]" SITE "D10";
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "usb_rxf_n" SITE "E10";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "usb_txe_n" SITE "C9";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "usb_rd_n" SITE "D9";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "E9";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "A7";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Reset button and LEDs
LOCATE COMP "rst_button_n" SITE "A18";
IOBUF PORT "rst_button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "B19";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "A17";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "B18";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "B17";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
