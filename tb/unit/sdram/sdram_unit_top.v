// =============================================================================
// sdram_unit_top.v : SDRAM controller and I/O registers for the unit bench
// =============================================================================

module sdram_unit_top #(
    parameter SDRAM_CAS_LATENCY = 3
) (
    input  wire        clk_sdram,
    input  wire        rst_sdram,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire        request_write,
    input  wire [23:0] request_address,
    input  wire [31:0] request_wdata,

    output wire        return_valid,
    input  wire        return_ready,
    output wire [31:0] return_data,

    output wire        initialized,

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

    wire        pin_cke;
    wire        pin_cs_n;
    wire        pin_ras_n;
    wire        pin_cas_n;
    wire        pin_we_n;
    wire [1:0]  pin_ba;
    wire [12:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out;
    wire        pin_dq_enable;
    wire [31:0] pin_dq_in;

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
