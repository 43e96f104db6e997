# =============================================================================
# wrong_clock_value.lpf : pin check case
# =============================================================================
# Copy of constraints/rnic_top.lpf with rgmii_rxc[1] constrained to 25 MHz.
# expect: clock plan says 125.0 MHz

# -----------------------------------------------------------------------------
# Bank supplies
# -----------------------------------------------------------------------------
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
FREQUENCY PORT "ref_clk"          25.0 MHz;
FREQUENCY PORT "rgmii_rxc[0]"    125.0 MHz;
FREQUENCY PORT "rgmii_rxc[1]"     25.0 MHz;
FREQUENCY PORT "rgmii_rxc[2]"    125.0 MHz;
FREQUENCY PORT "rgmii_rxc[3]"    125.0 MHz;
FREQUENCY PORT "hrx_clk"         250.0 MHz;
FREQUENCY NET  "core_clk"         80.0 MHz;
FREQUENCY NET  "gtx_clk"         125.0 MHz;
FREQUENCY NET  "sram_clk"        100.0 MHz;
FREQUENCY NET  "sram_clk_shift"  100.0 MHz;
FREQUENCY NET  "htx_pll_clk"     250.0 MHz;

# -----------------------------------------------------------------------------
# Reference and board reset
# -----------------------------------------------------------------------------
LOCATE COMP "ref_clk"       SITE "AD1";
LOCATE COMP "board_reset_n" SITE "AM31";
IOBUF PORT  "ref_clk"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT  "board_reset_n" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# -----------------------------------------------------------------------------
# Host link transmit, bank 2
# -----------------------------------------------------------------------------
LOCATE COMP "htx_clk"     SITE "K31";
LOCATE COMP "htx_data[0]" SITE "D29";
LOCATE COMP "htx_data[1]" SITE "B32";
LOCATE COMP "htx_data[2]" SITE "F30";
LOCATE COMP "htx_data[3]" SITE "F31";
LOCATE COMP "htx_data[4]" SITE "H31";
LOCATE COMP "htx_data[5]" SITE "L31";
LOCATE COMP "htx_data[6]" SITE "H27";
LOCATE COMP "htx_data[7]" SITE "K27";
LOCATE COMP "htx_data[8]" SITE "N30";
LOCATE COMP "htx_data[9]" SITE "N27";
IOBUF PORT  "htx_clk"     IO_TYPE=LVDS;
IOBUF PORT  "htx_data[0]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[1]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[2]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[3]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[4]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[5]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[6]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[7]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[8]" IO_TYPE=LVDS;
IOBUF PORT  "htx_data[9]" IO_TYPE=LVDS;

# -----------------------------------------------------------------------------
# Host link receive, bank 7
# -----------------------------------------------------------------------------
LOCATE COMP "hrx_clk"     SITE "N6";
LOCATE COMP "hrx_data[0]" SITE "D4";
LOCATE COMP "hrx_data[1]" SITE "B1";
LOCATE COMP "hrx_data[2]" SITE "F3";
LOCATE COMP "hrx_data[3]" SITE "F2";
LOCATE COMP "hrx_data[4]" SITE "H2";
LOCATE COMP "hrx_data[5]" SITE "K2";
LOCATE COMP "hrx_data[6]" SITE "L2";
LOCATE COMP "hrx_data[7]" SITE "H6";
LOCATE COMP "hrx_data[8]" SITE "K6";
LOCATE COMP "hrx_data[9]" SITE "N3";
IOBUF PORT  "hrx_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT  "hrx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;

# -----------------------------------------------------------------------------
# RGMII port 0, bank 6
# -----------------------------------------------------------------------------
LOCATE COMP "rgmii_rxc[0]"    SITE "R7";
LOCATE COMP "rgmii_rxd[0]"    SITE "P4";
LOCATE COMP "rgmii_rxd[1]"    SITE "T7";
LOCATE COMP "rgmii_rxd[2]"    SITE "R6";
LOCATE COMP "rgmii_rxd[3]"    SITE "T6";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "U6";
LOCATE COMP "rgmii_txd[0]"    SITE "U4";
LOCATE COMP "rgmii_txd[1]"    SITE "V6";
LOCATE COMP "rgmii_txd[2]"    SITE "V7";
LOCATE COMP "rgmii_txd[3]"    SITE "P2";
LOCATE COMP "rgmii_tx_ctl[0]" SITE "P3";
LOCATE COMP "rgmii_txc[0]"    SITE "R3";
IOBUF PORT  "rgmii_rxc[0]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[0]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[1]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[2]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[3]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_txd[0]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[1]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[2]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[3]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txc[0]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# RGMII port 1, bank 6
# -----------------------------------------------------------------------------
LOCATE COMP "rgmii_rxc[1]"    SITE "P5";
LOCATE COMP "rgmii_rxd[4]"    SITE "U7";
LOCATE COMP "rgmii_rxd[5]"    SITE "R4";
LOCATE COMP "rgmii_rxd[6]"    SITE "T5";
LOCATE COMP "rgmii_rxd[7]"    SITE "T4";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "U5";
LOCATE COMP "rgmii_txd[4]"    SITE "T3";
LOCATE COMP "rgmii_txd[5]"    SITE "N1";
LOCATE COMP "rgmii_txd[6]"    SITE "P1";
LOCATE COMP "rgmii_txd[7]"    SITE "U2";
LOCATE COMP "rgmii_tx_ctl[1]" SITE "U3";
LOCATE COMP "rgmii_txc[1]"    SITE "R1";
IOBUF PORT  "rgmii_rxc[1]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[4]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[5]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[6]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[7]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_txd[4]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[5]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[6]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[7]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txc[1]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# RGMII port 2, bank 3
# -----------------------------------------------------------------------------
LOCATE COMP "rgmii_rxc[2]"    SITE "R26";
LOCATE COMP "rgmii_rxd[8]"    SITE "P29";
LOCATE COMP "rgmii_rxd[9]"    SITE "T26";
LOCATE COMP "rgmii_rxd[10]"   SITE "R27";
LOCATE COMP "rgmii_rxd[11]"   SITE "T27";
LOCATE COMP "rgmii_rx_ctl[2]" SITE "U27";
LOCATE COMP "rgmii_txd[8]"    SITE "U29";
LOCATE COMP "rgmii_txd[9]"    SITE "V27";
LOCATE COMP "rgmii_txd[10]"   SITE "V26";
LOCATE COMP "rgmii_txd[11]"   SITE "P31";
LOCATE COMP "rgmii_tx_ctl[2]" SITE "P30";
LOCATE COMP "rgmii_txc[2]"    SITE "R30";
IOBUF PORT  "rgmii_rxc[2]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[8]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[9]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[10]"   IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[11]"   IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_txd[8]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[9]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[10]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[11]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txc[2]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# RGMII port 3, bank 3
# -----------------------------------------------------------------------------
LOCATE COMP "rgmii_rxc[3]"    SITE "P28";
LOCATE COMP "rgmii_rxd[12]"   SITE "U26";
LOCATE COMP "rgmii_rxd[13]"   SITE "R29";
LOCATE COMP "rgmii_rxd[14]"   SITE "T28";
LOCATE COMP "rgmii_rxd[15]"   SITE "T29";
LOCATE COMP "rgmii_rx_ctl[3]" SITE "U28";
LOCATE COMP "rgmii_txd[12]"   SITE "T30";
LOCATE COMP "rgmii_txd[13]"   SITE "N32";
LOCATE COMP "rgmii_txd[14]"   SITE "P32";
LOCATE COMP "rgmii_txd[15]"   SITE "U31";
LOCATE COMP "rgmii_tx_ctl[3]" SITE "U30";
LOCATE COMP "rgmii_txc[3]"    SITE "R32";
IOBUF PORT  "rgmii_rxc[3]"    IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[12]"   IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[13]"   IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[14]"   IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rxd[15]"   IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT  "rgmii_txd[12]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[13]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[14]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txd[15]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "rgmii_txc[3]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# PHY management and status, bank 4
# -----------------------------------------------------------------------------
LOCATE COMP "mdc"            SITE "AM28";
LOCATE COMP "mdio"           SITE "AM29";
LOCATE COMP "phy_reset_n[0]" SITE "AL28";
LOCATE COMP "phy_reset_n[1]" SITE "AK28";
LOCATE COMP "phy_reset_n[2]" SITE "AK32";
LOCATE COMP "phy_reset_n[3]" SITE "AJ32";
LOCATE COMP "phy_int_n[0]"   SITE "AM30";
LOCATE COMP "phy_int_n[1]"   SITE "AL30";
LOCATE COMP "phy_int_n[2]"   SITE "AK31";
LOCATE COMP "phy_int_n[3]"   SITE "AJ31";
LOCATE COMP "led[0]"         SITE "AL32";
LOCATE COMP "led[1]"         SITE "AG28";
LOCATE COMP "led[2]"         SITE "AG29";
LOCATE COMP "led[3]"         SITE "AJ28";
IOBUF PORT  "mdc"            IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "mdio"           IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT  "phy_reset_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "phy_reset_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "phy_reset_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "phy_reset_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "phy_int_n[0]"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT  "phy_int_n[1]"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT  "phy_int_n[2]"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT  "phy_int_n[3]"   IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT  "led[0]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "led[1]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "led[2]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT  "led[3]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# SRAM, banks 0 and 1
# -----------------------------------------------------------------------------
LOCATE COMP "sram_clk_out"  SITE "E17";
LOCATE COMP "sram_addr[0]"  SITE "F17";
LOCATE COMP "sram_addr[1]"  SITE "A18";
LOCATE COMP "sram_addr[2]"  SITE "C18";
LOCATE COMP "sram_addr[3]"  SITE "D18";
LOCATE COMP "sram_addr[4]"  SITE "F18";
LOCATE COMP "sram_addr[5]"  SITE "A19";
LOCATE COMP "sram_addr[6]"  SITE "B19";
LOCATE COMP "sram_addr[7]"  SITE "C19";
LOCATE COMP "sram_addr[8]"  SITE "D19";
LOCATE COMP "sram_addr[9]"  SITE "E19";
LOCATE COMP "sram_addr[10]" SITE "F19";
LOCATE COMP "sram_addr[11]" SITE "A20";
LOCATE COMP "sram_addr[12]" SITE "C20";
LOCATE COMP "sram_addr[13]" SITE "D20";
LOCATE COMP "sram_addr[14]" SITE "F20";
LOCATE COMP "sram_addr[15]" SITE "A22";
LOCATE COMP "sram_addr[16]" SITE "B22";
LOCATE COMP "sram_addr[17]" SITE "C22";
LOCATE COMP "sram_addr[18]" SITE "D22";
LOCATE COMP "sram_addr[19]" SITE "E22";
LOCATE COMP "sram_bw_n[0]"  SITE "F22";
LOCATE COMP "sram_bw_n[1]"  SITE "A23";
LOCATE COMP "sram_bw_n[2]"  SITE "B23";
LOCATE COMP "sram_bw_n[3]"  SITE "C23";
LOCATE COMP "sram_we_n"     SITE "D23";
LOCATE COMP "sram_ce_n"     SITE "E23";
LOCATE COMP "sram_oe_n"     SITE "F23";
LOCATE COMP "sram_adv_n"    SITE "A24";
LOCATE COMP "sram_dq[0]"    SITE "A2";
LOCATE COMP "sram_dq[1]"    SITE "A3";
LOCATE COMP "sram_dq[2]"    SITE "A4";
LOCATE COMP "sram_dq[3]"    SITE "A5";
LOCATE COMP "sram_dq[4]"    SITE "D7";
LOCATE COMP "sram_dq[5]"    SITE "C7";
LOCATE COMP "sram_dq[6]"    SITE "B7";
LOCATE COMP "sram_dq[7]"    SITE "A7";
LOCATE COMP "sram_dq[8]"    SITE "F8";
LOCATE COMP "sram_dq[9]"    SITE "E8";
LOCATE COMP "sram_dq[10]"   SITE "D8";
LOCATE COMP "sram_dq[11]"   SITE "C8";
LOCATE COMP "sram_dq[12]"   SITE "B8";
LOCATE COMP "sram_dq[13]"   SITE "A8";
LOCATE COMP "sram_dq[14]"   SITE "F9";
LOCATE COMP "sram_dq[15]"   SITE "D9";
LOCATE COMP "sram_dq[16]"   SITE "C9";
LOCATE COMP "sram_dq[17]"   SITE "A9";
LOCATE COMP "sram_dq[18]"   SITE "F10";
LOCATE COMP "sram_dq[19]"   SITE "E10";
LOCATE COMP "sram_dq[20]"   SITE "D10";
LOCATE COMP "sram_dq[21]"   SITE "C10";
LOCATE COMP "sram_dq[22]"   SITE "B10";
LOCATE COMP "sram_dq[23]"   SITE "A10";
LOCATE COMP "sram_dq[24]"   SITE "F11";
LOCATE COMP "sram_dq[25]"   SITE "E11";
LOCATE COMP "sram_dq[26]"   SITE "D11";
LOCATE COMP "sram_dq[27]"   SITE "C11";
LOCATE COMP "sram_dq[28]"   SITE "B11";
LOCATE COMP "sram_dq[29]"   SITE "A11";
LOCATE COMP "sram_dq[30]"   SITE "F13";
LOCATE COMP "sram_dq[31]"   SITE "D13";
LOCATE COMP "sram_dq[32]"   SITE "C13";
LOCATE COMP "sram_dq[33]"   SITE "A13";
LOCATE COMP "sram_dq[34]"   SITE "F14";
LOCATE COMP "sram_dq[35]"   SITE "E14";
IOBUF PORT  "sram_clk_out"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[4]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[5]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[6]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[7]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[8]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[9]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_addr[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_bw_n[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_bw_n[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_bw_n[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_bw_n[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_we_n"     IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_ce_n"     IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_oe_n"     IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_adv_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[0]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[1]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[2]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[3]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[4]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[5]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[6]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[7]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[8]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[9]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[10]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[11]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[12]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[13]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[14]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[15]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[16]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[17]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[18]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[19]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[20]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[21]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[22]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[23]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[24]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[25]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[26]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[27]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[28]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[29]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[30]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[31]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[32]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[33]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[34]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT  "sram_dq[35]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST;
