// =============================================================================
// sdram_pack_trial.v : job engine, controller and pins for a trial pack
// =============================================================================

module sdram_pack_trial #(
    parameter SDRAM_CAS_LATENCY = 3
) (
    input  wire        clk_sdram,
    input  wire        rst_sdram,

    input  wire        down_valid,
    output wire        down_ready,
    input  wire [33:0] down_data,
    input  wire [9:0]  down_fill,
    input  wire        down_in_reset,
    output wire        down_busy,

    output wire        up_valid,
    input  wire        up_ready,
    output wire [33:0] up_data,
    input  wire [9:0]  up_free,
    input  wire        up_in_reset,

    output wire        initialized,
    output wire        whole_job,
    output wire [16:0] whole_count,

    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_cke
);

    wire        request_valid;
    wire        request_ready;
    wire        request_write;
    wire [23:0] request_address;
    wire [31:0] request_wdata;
    wire        return_valid;
    wire        return_ready;
    wire [31:0] return_data;

    wire        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_enable;
    wire [1:0]  pin_ba;
    wire [12:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out;
    wire [31:0] pin_dq_in;

    sdram_engine u_engine (
        .clk_sdram       (clk_sdram),
        .rst_sdram       (rst_sdram),
        .down_valid      (down_valid),
        .down_ready      (down_ready),
        .down_data       (down_data),
        .down_fill       (down_fill),
        .down_in_reset   (down_in_reset),
        .down_busy       (down_busy),
        .up_valid        (up_valid),
        .up_ready        (up_ready),
        .up_data         (up_data),
        .up_free         (up_free),
        .up_in_reset     (up_in_reset),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .return_valid    (return_valid),
        .return_ready    (return_ready),
        .return_data     (return_data),
        .initialized     (initialized),
        .whole_job       (whole_job),
        .whole_count     (whole_count)
    );

    sdram_controller #(
        .SDRAM_CAS_LATENCY (SDRAM_CAS_LATENCY)
    ) u_controller (
        .clk_sdram       (clk_sdram),
        .rst_sdram       (rst_sdram),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .return_valid    (return_valid),
        .return_ready    (return_ready),
        .return_data     (return_data),
        .initialized     (initialized),
        .pin_cke         (pin_cke),
        .pin_cs_n        (pin_cs_n),
        .pin_ras_n       (pin_ras_n),
        .pin_cas_n       (pin_cas_n),
        .pin_we_n        (pin_we_n),
        .pin_ba          (pin_ba),
        .pin_a           (pin_a),
        .pin_dqm         (pin_dqm),
        .pin_dq_out      (pin_dq_out),
        .pin_dq_enable   (pin_dq_enable),
        .pin_dq_in       (pin_dq_in)
    );

    sdram_pins u_pins (
        .clk_sdram     (clk_sdram),
        .pin_cke       (pin_cke),
        .pin_cs_n      (pin_cs_n),
        .pin_ras_n     (pin_ras_n),
        .pin_cas_n     (pin_cas_n),
        .pin_we_n      (pin_we_n),
        .pin_ba        (pin_ba),
        .pin_a         (pin_a),
        .pin_dqm       (pin_dqm),
        .pin_dq_out    (pin_dq_out),
        .pin_dq_enable (pin_dq_enable),
        .pin_dq_in     (pin_dq_in),
        .sdram_dq      (sdram_dq),
        .sdram_dqm     (sdram_dqm),
        .sdram_a       (sdram_a),
        .sdram_ba      (sdram_ba),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_cke     (sdram_cke)
    );

endmodule
