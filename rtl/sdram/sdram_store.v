// =============================================================================
// sdram_store.v : SDRAM capture, replay, readout and host write
// =============================================================================

module sdram_store #(
    parameter SDRAM_CAS_LATENCY = 3
) (
    input  wire        clk_proc,
    input  wire        rst_proc,
    input  wire        clk_sdram,
    input  wire        rst_sdram,

    // link receiver
    input  wire        link_valid,
    output wire        link_ready,
    input  wire [31:0] link_data,
    input  wire        link_last,
    input  wire        link_loss_event,
    input  wire [5:0]  link_loss_cause,

    // conditioning and ping timing
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [31:0] frame_data,
    output wire        frame_last,
    output wire        loss_event,
    output wire [5:0]  loss_cause,

    // register window
    input  wire        sdram_write,
    input  wire        sdram_read,
    input  wire [3:0]  sdram_addr,
    input  wire [31:0] sdram_wdata,
    output wire        sdram_ack,
    output wire [1:0]  sdram_status,
    output wire [31:0] sdram_rdata,

    // readout packets
    output wire [15:0] readout_port,
    output wire        readout_valid,
    input  wire        readout_ready,
    output wire [31:0] readout_data,
    output wire        readout_last,
    output wire        readout_cancel,

    // host write ring
    output wire        hostwrite_busy,
    input  wire        hostwrite_available,
    input  wire [9:0]  hostwrite_base,
    output wire [9:0]  hostwrite_address,
    input  wire [31:0] hostwrite_data,
    output wire        hostwrite_release,
    output wire [10:0] hostwrite_length,

    output wire        sdram_ready,

    // SDRAM pins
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

    // -------------------------------------------------------------------------
    // Command FIFO, clk_proc to clk_sdram
    // -------------------------------------------------------------------------

    wire        command_valid;
    wire        command_ready;
    wire [33:0] command_data;
    wire [9:0]  command_free;
    wire        command_hold;

    wire        engine_command_valid;
    wire        engine_command_ready;
    wire [33:0] engine_command_data;
    wire [9:0]  engine_command_fill;
    wire        engine_command_hold;
    wire        engine_busy;

    // The engine finishes a record that it has started before the FIFO takes
    // a reset from clk_proc.
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9), .READ_BUSY(1)) u_command_fifo (
        .wr_clk      (clk_proc),
        .wr_rst      (rst_proc),
        .wr_valid    (command_valid),
        .wr_ready    (command_ready),
        .wr_data     (command_data),
        .wr_free     (command_free),
        .wr_in_reset (command_hold),
        .rd_clk      (clk_sdram),
        .rd_rst      (rst_sdram),
        .rd_busy     (engine_busy),
        .rd_valid    (engine_command_valid),
        .rd_ready    (engine_command_ready),
        .rd_data     (engine_command_data),
        .rd_fill     (engine_command_fill),
        .rd_in_reset (engine_command_hold)
    );

    // -------------------------------------------------------------------------
    // Return FIFO, clk_sdram to clk_proc
    // -------------------------------------------------------------------------

    wire        return_valid;
    wire        return_ready;
    wire [33:0] return_data;
    wire [9:0]  return_fill;
    wire        return_hold;

    wire        engine_reply_valid;
    wire        engine_reply_ready;
    wire [33:0] engine_reply_data;
    wire [9:0]  engine_reply_free;
    wire        engine_reply_hold;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) u_return_fifo (
        .wr_clk      (clk_sdram),
        .wr_rst      (rst_sdram),
        .wr_valid    (engine_reply_valid),
        .wr_ready    (engine_reply_ready),
        .wr_data     (engine_reply_data),
        .wr_free     (engine_reply_free),
        .wr_in_reset (engine_reply_hold),
        .rd_clk      (clk_proc),
        .rd_rst      (rst_proc),
        .rd_busy     (1'b0),
        .rd_valid    (return_valid),
        .rd_ready    (return_ready),
        .rd_data     (return_data),
        .rd_fill     (return_fill),
        .rd_in_reset (return_hold)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // SDRAM ready in clk_proc
    // -------------------------------------------------------------------------

    wire initialized;
    wire initialized_seen;

    sync_bit u_initialized (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (initialized),
        .q   (initialized_seen)
    );

    assign sdram_ready = initialized_seen & ~command_hold & ~return_hold;

    // -------------------------------------------------------------------------
    // Whole records, clk_sdram to clk_proc
    // -------------------------------------------------------------------------
    // The count is repeated without pause. Its clk_proc side is reset only at
    // configuration, so SDRAM_LAST_WHOLE keeps its value through rst_proc and
    // follows a record that the engine finishes after it.

    reg whole_configured;

    initial whole_configured = 1'b0;

    always @(posedge clk_proc)
        whole_configured <= 1'b1;

    wire        whole_job;
    wire [16:0] whole_count;
    wire        whole_valid;
    wire [17:0] whole_value;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        whole_ready;
    wire        whole_src_in_reset;
    wire        whole_dst_in_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    handshake #(.WIDTH(18)) u_whole (
        .src_clk      (clk_sdram),
        .src_rst      (rst_sdram),
        .src_valid    (1'b1),
        .src_ready    (whole_ready),
        .src_data     ({whole_job, whole_count}),
        .src_in_reset (whole_src_in_reset),
        .dst_clk      (clk_proc),
        .dst_rst      (~whole_configured),
        .dst_valid    (whole_valid),
        .dst_data     (whole_value),
        .dst_in_reset (whole_dst_in_reset)
    );

    // -------------------------------------------------------------------------
    // Client
    // -------------------------------------------------------------------------

    sdram_client u_client (
        .clk                 (clk_proc),
        .rst                 (rst_proc),
        .link_valid          (link_valid),
        .link_ready          (link_ready),
        .link_data           (link_data),
        .link_last           (link_last),
        .link_loss_event     (link_loss_event),
        .link_loss_cause     (link_loss_cause),
        .frame_valid         (frame_valid),
        .frame_ready         (frame_ready),
        .frame_data          (frame_data),
        .frame_last          (frame_last),
        .loss_event          (loss_event),
        .loss_cause          (loss_cause),
        .sdram_write         (sdram_write),
        .sdram_read          (sdram_read),
        .sdram_addr          (sdram_addr),
        .sdram_wdata         (sdram_wdata),
        .sdram_ack           (sdram_ack),
        .sdram_status        (sdram_status),
        .sdram_rdata         (sdram_rdata),
        .readout_port        (readout_port),
        .readout_valid       (readout_valid),
        .readout_ready       (readout_ready),
        .readout_data        (readout_data),
        .readout_last        (readout_last),
        .readout_cancel      (readout_cancel),
        .hostwrite_busy      (hostwrite_busy),
        .hostwrite_available (hostwrite_available),
        .hostwrite_base      (hostwrite_base),
        .hostwrite_address   (hostwrite_address),
        .hostwrite_data      (hostwrite_data),
        .hostwrite_release   (hostwrite_release),
        .hostwrite_length    (hostwrite_length),
        .sdram_ready         (sdram_ready),
        .command_valid       (command_valid),
        .command_ready       (command_ready),
        .command_data        (command_data),
        .command_free        (command_free),
        .return_valid        (return_valid),
        .return_ready        (return_ready),
        .return_data         (return_data),
        .return_fill         (return_fill),
        .whole_valid         (whole_valid),
        .whole_value         (whole_value)
    );

    // -------------------------------------------------------------------------
    // Job engine, controller and pin registers
    // -------------------------------------------------------------------------

    wire        request_valid;
    wire        request_ready;
    wire        request_write;
    wire [23:0] request_address;
    wire [31:0] request_wdata;
    wire        read_valid;
    wire        read_ready;
    wire [31:0] read_data;

    sdram_engine u_engine (
        .clk_sdram       (clk_sdram),
        .rst_sdram       (rst_sdram),
        .down_valid      (engine_command_valid),
        .down_ready      (engine_command_ready),
        .down_data       (engine_command_data),
        .down_fill       (engine_command_fill),
        .down_in_reset   (engine_command_hold),
        .down_busy       (engine_busy),
        .up_valid        (engine_reply_valid),
        .up_ready        (engine_reply_ready),
        .up_data         (engine_reply_data),
        .up_free         (engine_reply_free),
        .up_in_reset     (engine_reply_hold),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .return_valid    (read_valid),
        .return_ready    (read_ready),
        .return_data     (read_data),
        .initialized     (initialized),
        .whole_job       (whole_job),
        .whole_count     (whole_count)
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

    sdram_controller #(.SDRAM_CAS_LATENCY(SDRAM_CAS_LATENCY)) u_controller (
        .clk_sdram       (clk_sdram),
        .rst_sdram       (rst_sdram),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .return_valid    (read_valid),
        .return_ready    (read_ready),
        .return_data     (read_data),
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
