# =============================================================================
# parmacety.lpf : pins, I/O standards and clocks of parmacety_top
# =============================================================================

# -----------------------------------------------------------------------------
# Bank supplies
# -----------------------------------------------------------------------------
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# -----------------------------------------------------------------------------
# Clock inputs
# -----------------------------------------------------------------------------
# 24.576 MHz oscillator on the lower-left PLL input
LOCATE COMP "osc_24m"   SITE "W2";
IOBUF  PORT "osc_24m"   IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_24m" 24.576 MHz;

# 25 MHz oscillator on the upper-right PLL input
LOCATE COMP "osc_25m"   SITE "C25";
IOBUF  PORT "osc_25m"   IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25.0 MHz;

# Forwarded link clock on the upper-left PLL input
LOCATE COMP "fe_clk_p"  SITE "C2";
LOCATE COMP "fe_clk_n"  SITE "C1";
IOBUF  PORT "fe_clk_p"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_clk_n"  IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fe_clk_p" 73.728 MHz;

# PHY receive clock on a bank 0 PCLK pin
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF  PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125.0 MHz;

# -----------------------------------------------------------------------------
# Front-end link, bank 7
# -----------------------------------------------------------------------------
# The complementary legs are listed for the pin plan only. The LVDS buffer on
# each true pin owns its pair, so the _n ports leave the netlist in synthesis.
LOCATE COMP "fe_data_p[0]" SITE "D4";
LOCATE COMP "fe_data_n[0]" SITE "D3";
LOCATE COMP "fe_data_p[1]" SITE "D2";
LOCATE COMP "fe_data_n[1]" SITE "E1";
LOCATE COMP "fe_data_p[2]" SITE "F2";
LOCATE COMP "fe_data_n[2]" SITE "F1";
LOCATE COMP "fe_data_p[3]" SITE "F5";
LOCATE COMP "fe_data_n[3]" SITE "F4";
LOCATE COMP "fe_data_p[4]" SITE "J6";
LOCATE COMP "fe_data_n[4]" SITE "K6";
IOBUF  PORT "fe_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_n[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_n[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_n[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_n[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fe_data_n[4]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Sample reference, true LVDS output pair
LOCATE COMP "fe_ref_p"  SITE "K5";
LOCATE COMP "fe_ref_n"  SITE "J4";
IOBUF  PORT "fe_ref_p"  IO_TYPE=LVDS;
IOBUF  PORT "fe_ref_n"  IO_TYPE=LVDS;

LOCATE COMP "fe_trigger" SITE "H4";
IOBUF  PORT "fe_trigger" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# -----------------------------------------------------------------------------
# RGMII and PHY management, bank 0
# -----------------------------------------------------------------------------
LOCATE COMP "rgmii_txc"     SITE "A10";
LOCATE COMP "rgmii_tx_ctl"  SITE "A11";
LOCATE COMP "rgmii_txd[0]"  SITE "C10";
LOCATE COMP "rgmii_txd[1]"  SITE "B10";
LOCATE COMP "rgmii_txd[2]"  SITE "E10";
LOCATE COMP "rgmii_txd[3]"  SITE "D10";
IOBUF  PORT "rgmii_txc"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "rgmii_rx_ctl"  SITE "A13";
LOCATE COMP "rgmii_rxd[0]"  SITE "E11";
LOCATE COMP "rgmii_rxd[1]"  SITE "D11";
LOCATE COMP "rgmii_rxd[2]"  SITE "C11";
LOCATE COMP "rgmii_rxd[3]"  SITE "B11";
IOBUF  PORT "rgmii_rx_ctl"  IO_TYPE=LVCMOS33;
IOBUF  PORT "rgmii_rxd[0]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "rgmii_rxd[1]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "rgmii_rxd[2]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "rgmii_rxd[3]"  IO_TYPE=LVCMOS33;

LOCATE COMP "phy_mdc"       SITE "D9";
LOCATE COMP "phy_mdio"      SITE "C9";
LOCATE COMP "phy_reset_n"   SITE "E8";
IOBUF  PORT "phy_mdc"       IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "phy_mdio"      IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF  PORT "phy_reset_n"   IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# -----------------------------------------------------------------------------
# External sync input, bank 0
# -----------------------------------------------------------------------------
LOCATE COMP "ext_sync"      SITE "D8";
IOBUF  PORT "ext_sync"      IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# -----------------------------------------------------------------------------
# SDRAM data, bank 1
# -----------------------------------------------------------------------------
LOCATE COMP "sdram_dq[0]"   SITE "E13";
LOCATE COMP "sdram_dq[1]"   SITE "E14";
LOCATE COMP "sdram_dq[2]"   SITE "D13";
LOCATE COMP "sdram_dq[3]"   SITE "D14";
LOCATE COMP "sdram_dq[4]"   SITE "C13";
LOCATE COMP "sdram_dq[5]"   SITE "C14";
LOCATE COMP "sdram_dq[6]"   SITE "B13";
LOCATE COMP "sdram_dq[7]"   SITE "B14";
LOCATE COMP "sdram_dqm[0]"  SITE "A14";
LOCATE COMP "sdram_dq[8]"   SITE "A15";
LOCATE COMP "sdram_dq[9]"   SITE "D16";
LOCATE COMP "sdram_dq[10]"  SITE "E16";
LOCATE COMP "sdram_dq[11]"  SITE "B16";
LOCATE COMP "sdram_dq[12]"  SITE "C16";
LOCATE COMP "sdram_dq[13]"  SITE "A16";
LOCATE COMP "sdram_dq[14]"  SITE "A17";
LOCATE COMP "sdram_dq[15]"  SITE "B17";
LOCATE COMP "sdram_dqm[1]"  SITE "C17";
LOCATE COMP "sdram_dq[16]"  SITE "D17";
LOCATE COMP "sdram_dq[17]"  SITE "E17";
LOCATE COMP "sdram_dq[18]"  SITE "C18";
LOCATE COMP "sdram_dq[19]"  SITE "D18";
LOCATE COMP "sdram_dq[20]"  SITE "E19";
LOCATE COMP "sdram_dq[21]"  SITE "D19";
LOCATE COMP "sdram_dq[22]"  SITE "C19";
LOCATE COMP "sdram_dq[23]"  SITE "B19";
LOCATE COMP "sdram_dqm[2]"  SITE "A18";
LOCATE COMP "sdram_dq[24]"  SITE "A19";
LOCATE COMP "sdram_dq[25]"  SITE "A21";
LOCATE COMP "sdram_dq[26]"  SITE "A22";
LOCATE COMP "sdram_dq[27]"  SITE "B21";
LOCATE COMP "sdram_dq[28]"  SITE "C21";
LOCATE COMP "sdram_dq[29]"  SITE "D21";
LOCATE COMP "sdram_dq[30]"  SITE "E21";
LOCATE COMP "sdram_dq[31]"  SITE "C22";
LOCATE COMP "sdram_dqm[3]"  SITE "D22";
IOBUF  PORT "sdram_dq[0]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[1]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[2]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[3]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[4]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[5]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[6]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[7]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[8]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[9]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[10]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[11]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[12]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[13]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[14]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[15]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[16]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[17]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[18]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[19]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[20]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[21]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[22]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[23]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[24]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[25]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[26]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[27]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[28]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[29]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[30]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[31]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# SDRAM address, command and clock, bank 2
# -----------------------------------------------------------------------------
LOCATE COMP "sdram_clk"     SITE "C23";
LOCATE COMP "sdram_cke"     SITE "C24";
LOCATE COMP "sdram_cs_n"    SITE "D23";
LOCATE COMP "sdram_ras_n"   SITE "D24";
LOCATE COMP "sdram_cas_n"   SITE "B26";
LOCATE COMP "sdram_we_n"    SITE "B24";
LOCATE COMP "sdram_ba[0]"   SITE "D25";
LOCATE COMP "sdram_ba[1]"   SITE "E26";
LOCATE COMP "sdram_a[0]"    SITE "E24";
LOCATE COMP "sdram_a[1]"    SITE "D26";
LOCATE COMP "sdram_a[2]"    SITE "F25";
LOCATE COMP "sdram_a[3]"    SITE "F26";
LOCATE COMP "sdram_a[4]"    SITE "E23";
LOCATE COMP "sdram_a[5]"    SITE "F24";
LOCATE COMP "sdram_a[6]"    SITE "F22";
LOCATE COMP "sdram_a[7]"    SITE "F23";
LOCATE COMP "sdram_a[8]"    SITE "H21";
LOCATE COMP "sdram_a[9]"    SITE "J21";
LOCATE COMP "sdram_a[10]"   SITE "K21";
LOCATE COMP "sdram_a[11]"   SITE "H23";
LOCATE COMP "sdram_a[12]"   SITE "L22";
IOBUF  PORT "sdram_clk"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_cke"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_cs_n"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_ras_n"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_cas_n"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_we_n"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_ba[0]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_ba[1]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[0]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[1]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[2]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[3]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[4]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[5]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[6]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[7]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[8]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[9]"    IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[10]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[11]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[12]"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# -----------------------------------------------------------------------------
# Status outputs, bank 3
# -----------------------------------------------------------------------------
LOCATE COMP "status[0]"     SITE "L25";
LOCATE COMP "status[1]"     SITE "M26";
LOCATE COMP "status[2]"     SITE "K26";
LOCATE COMP "status[3]"     SITE "L26";
IOBUF  PORT "status[0]"     IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "status[1]"     IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "status[2]"     IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "status[3]"     IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
