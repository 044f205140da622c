// =============================================================================
// netlist_top.v : top-level ports around the synthesized netlist
// =============================================================================

// Synthesis removes the complementary legs of the LVDS pairs, which the
// output buffers drive in the device. This wrapper restores the ports of the
// RTL top level for the testbench, with the complement of fe_ref.
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
module parmacety_top (
    input  wire        osc_24m,
    input  wire        osc_25m,

    input  wire        fe_clk_p,
    input  wire        fe_clk_n,
    input  wire [4:0]  fe_data_p,
    input  wire [4:0]  fe_data_n,
    output wire        fe_ref_p,
    output wire        fe_ref_n,
    output wire        fe_trigger,

    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        ext_sync,

    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_cke,
    output wire        sdram_clk,

    output wire [3:0]  status
);

    parmacety_netlist u_netlist (
        .osc_24m      (osc_24m),
        .osc_25m      (osc_25m),
        .fe_clk_p     (fe_clk_p),
        .fe_data_p    (fe_data_p),
        .fe_ref_p     (fe_ref_p),
        .fe_trigger   (fe_trigger),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .ext_sync     (ext_sync),
        .sdram_dq     (sdram_dq),
        .sdram_dqm    (sdram_dqm),
        .sdram_a      (sdram_a),
        .sdram_ba     (sdram_ba),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_cke    (sdram_cke),
        .sdram_clk    (sdram_clk),
        .status       (status)
    );

    assign fe_ref_n = ~fe_ref_p;

endmodule
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on DECLFILENAME
