// =============================================================================
// parmacety_top.v : receive image top level, shell and beam core
// =============================================================================

module parmacety_top #(
    parameter BEAMS          = 256,
    parameter PHY_RESET_LOG2 = 21,
    parameter PHY_READY_LOG2 = 23,
    parameter MDIO_POLL_LOG2 = 16
) (
    // clocks
    input  wire        osc_24m,
    input  wire        osc_25m,

    // front-end link
    input  wire        fe_clk_p,
    input  wire        fe_clk_n,
    input  wire [4:0]  fe_data_p,
    input  wire [4:0]  fe_data_n,
    output wire        fe_ref_p,
    output wire        fe_ref_n,
    output wire        fe_trigger,

    // RGMII and PHY management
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

    // SDRAM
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

    wire        clk_proc;
    wire        rst_proc;

    wire        snap_valid;
    wire [7:0]  snap_element;
    wire [31:0] snap_data;
    wire        snap_commit;
    wire [47:0] snap_desc;

    wire        reg_write;
    wire        reg_read;
    wire [14:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire        reg_error;
    wire [31:0] reg_rdata;

    wire        beam_valid;
    wire [1:0]  beam_type;
    wire [15:0] beam_data;
    wire        beam_last;
    wire [47:0] beam_desc;
    wire [9:0]  layout_records;
    wire [3:0]  layout_samples;
    wire [1:0]  layout_types;
    wire        commit_pending;

    // -------------------------------------------------------------------------
    // Shell
    // -------------------------------------------------------------------------

    shell #(
        .PHY_RESET_LOG2 (PHY_RESET_LOG2),
        .PHY_READY_LOG2 (PHY_READY_LOG2),
        .MDIO_POLL_LOG2 (MDIO_POLL_LOG2)
    ) u_shell (
        .osc_24m        (osc_24m),
        .osc_25m        (osc_25m),
        .fe_clk_p       (fe_clk_p),
        .fe_clk_n       (fe_clk_n),
        .fe_data_p      (fe_data_p),
        .fe_data_n      (fe_data_n),
        .fe_ref_p       (fe_ref_p),
        .fe_ref_n       (fe_ref_n),
        .fe_trigger     (fe_trigger),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_rxc      (rgmii_rxc),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .phy_mdc        (phy_mdc),
        .phy_mdio       (phy_mdio),
        .phy_reset_n    (phy_reset_n),
        .ext_sync       (ext_sync),
        .sdram_dq       (sdram_dq),
        .sdram_dqm      (sdram_dqm),
        .sdram_a        (sdram_a),
        .sdram_ba       (sdram_ba),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_ras_n    (sdram_ras_n),
        .sdram_cas_n    (sdram_cas_n),
        .sdram_we_n     (sdram_we_n),
        .sdram_cke      (sdram_cke),
        .sdram_clk      (sdram_clk),
        .status         (status),

        .clk_proc       (clk_proc),
        .rst_proc       (rst_proc),
        .snap_valid     (snap_valid),
        .snap_element   (snap_element),
        .snap_data      (snap_data),
        .snap_commit    (snap_commit),
        .snap_desc      (snap_desc),
        .reg_write      (reg_write),
        .reg_read       (reg_read),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_error      (reg_error),
        .reg_rdata      (reg_rdata),
        .beam_valid     (beam_valid),
        .beam_type      (beam_type),
        .beam_data      (beam_data),
        .beam_last      (beam_last),
        .beam_desc      (beam_desc),
        .layout_records (layout_records),
        .layout_samples (layout_samples),
        .layout_types   (layout_types),
        .commit_pending (commit_pending)
    );

    // -------------------------------------------------------------------------
    // Beam core
    // -------------------------------------------------------------------------

    beam_core #(
        .BEAMS (BEAMS)
    ) u_core (
        .clk            (clk_proc),
        .rst            (rst_proc),
        .snap_valid     (snap_valid),
        .snap_element   (snap_element),
        .snap_data      (snap_data),
        .snap_commit    (snap_commit),
        .snap_desc      (snap_desc),
        .reg_write      (reg_write),
        .reg_read       (reg_read),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_error      (reg_error),
        .reg_rdata      (reg_rdata),
        .beam_valid     (beam_valid),
        .beam_type      (beam_type),
        .beam_data      (beam_data),
        .beam_last      (beam_last),
        .beam_desc      (beam_desc),
        .layout_records (layout_records),
        .layout_samples (layout_samples),
        .layout_types   (layout_types),
        .commit_pending (commit_pending)
    );

endmodule
