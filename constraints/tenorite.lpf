# board clock, reset and indicators
LOCATE COMP "clk_25m" SITE "AC2";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_btn_n" SITE "AD3";
IOBUF PORT "rst_btn_n" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "AA1";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AB1";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AC1";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AB3";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# port a receive
LOCATE COMP "rgmii_a_rxc" SITE "H2";
IOBUF PORT "rgmii_a_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_rx_ctl" SITE "H1";
IOBUF PORT "rgmii_a_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_rxd[0]" SITE "K2";
IOBUF PORT "rgmii_a_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_rxd[1]" SITE "J1";
IOBUF PORT "rgmii_a_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_rxd[2]" SITE "K3";
IOBUF PORT "rgmii_a_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_rxd[3]" SITE "L3";
IOBUF PORT "rgmii_a_rxd[3]" IO_TYPE=LVCMOS25;

# port b receive
LOCATE COMP "rgmii_b_rxc" SITE "H3";
IOBUF PORT "rgmii_b_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_rx_ctl" SITE "J3";
IOBUF PORT "rgmii_b_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_rxd[0]" SITE "L2";
IOBUF PORT "rgmii_b_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_rxd[1]" SITE "M1";
IOBUF PORT "rgmii_b_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_rxd[2]" SITE "K1";
IOBUF PORT "rgmii_b_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_rxd[3]" SITE "L1";
IOBUF PORT "rgmii_b_rxd[3]" IO_TYPE=LVCMOS25;

# port a transmit
LOCATE COMP "rgmii_a_txc" SITE "P4";
IOBUF PORT "rgmii_a_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_tx_ctl" SITE "P5";
IOBUF PORT "rgmii_a_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_txd[0]" SITE "P6";
IOBUF PORT "rgmii_a_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_txd[1]" SITE "N4";
IOBUF PORT "rgmii_a_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_txd[2]" SITE "R4";
IOBUF PORT "rgmii_a_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_a_txd[3]" SITE "T5";
IOBUF PORT "rgmii_a_txd[3]" IO_TYPE=LVCMOS25;

# port b transmit
LOCATE COMP "rgmii_b_txc" SITE "R6";
IOBUF PORT "rgmii_b_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_tx_ctl" SITE "T4";
IOBUF PORT "rgmii_b_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_txd[0]" SITE "V4";
IOBUF PORT "rgmii_b_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_txd[1]" SITE "U5";
IOBUF PORT "rgmii_b_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_txd[2]" SITE "U6";
IOBUF PORT "rgmii_b_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_b_txd[3]" SITE "U4";
IOBUF PORT "rgmii_b_txd[3]" IO_TYPE=LVCMOS25;

# port c receive
LOCATE COMP "rgmii_c_rxc" SITE "N6";
IOBUF PORT "rgmii_c_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_rx_ctl" SITE "N5";
IOBUF PORT "rgmii_c_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_rxd[0]" SITE "K4";
IOBUF PORT "rgmii_c_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_rxd[1]" SITE "L4";
IOBUF PORT "rgmii_c_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_rxd[2]" SITE "M6";
IOBUF PORT "rgmii_c_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_rxd[3]" SITE "M4";
IOBUF PORT "rgmii_c_rxd[3]" IO_TYPE=LVCMOS25;

# port c transmit
LOCATE COMP "rgmii_c_txc" SITE "F5";
IOBUF PORT "rgmii_c_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_tx_ctl" SITE "F4";
IOBUF PORT "rgmii_c_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_txd[0]" SITE "H6";
IOBUF PORT "rgmii_c_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_txd[1]" SITE "J6";
IOBUF PORT "rgmii_c_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_txd[2]" SITE "K6";
IOBUF PORT "rgmii_c_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_c_txd[3]" SITE "H4";
IOBUF PORT "rgmii_c_txd[3]" IO_TYPE=LVCMOS25;

# phy management
LOCATE COMP "phy_mdc" SITE "F2";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "F1";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rst_n[0]" SITE "E4";
IOBUF PORT "phy_rst_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rst_n[1]" SITE "F3";
IOBUF PORT "phy_rst_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rst_n[2]" SITE "E3";
IOBUF PORT "phy_rst_n[2]" IO_TYPE=LVCMOS25;

# sdram clock, command and address
LOCATE COMP "sdram_clk" SITE "M23";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "J23";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "J21";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "K21";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "H23";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "L22";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "F23";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "H21";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]" SITE "D23";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[1]" SITE "D24";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[2]" SITE "B26";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[3]" SITE "B24";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[4]" SITE "D25";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[5]" SITE "E26";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[6]" SITE "E24";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[7]" SITE "D26";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[8]" SITE "F25";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[9]" SITE "F26";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[10]" SITE "E23";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[11]" SITE "F24";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[12]" SITE "F22";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33;

# sdram low byte
LOCATE COMP "sdram_dq[0]" SITE "P23";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "P22";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "P21";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "N23";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "R23";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "T22";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "R21";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "T23";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "V23";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;

# sdram high byte
LOCATE COMP "sdram_dq[8]" SITE "T24";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "U24";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "R24";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "P24";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "P25";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "P26";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "T25";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "R26";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "V26";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;

# usb fifo bridge
LOCATE COMP "usb_clkout" SITE "AA26";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "AA22";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "AA23";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "AB24";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "AA24";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "AB25";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "AA25";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "AE25";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "AD25";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "AF25";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "AE26";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "AD26";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "AC26";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "AB26";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "AD1";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;

# clock frequencies
FREQUENCY PORT "clk_25m" 25 MHz;
FREQUENCY PORT "rgmii_a_rxc" 125 MHz;
FREQUENCY PORT "rgmii_b_rxc" 125 MHz;
FREQUENCY PORT "rgmii_c_rxc" 125 MHz;
FREQUENCY PORT "usb_clkout" 60 MHz;
