// =============================================================================
// sdram_fifo_ooc.v : engine and controller behind both FIFOs
// =============================================================================

module sdram_fifo_ooc #(
    parameter SDRAM_CAS_LATENCY = 3
) (
    input  wire        clk_proc,
    input  wire        rst_proc,
    input  wire        clk_sdram,
    input  wire        rst_sdram,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire [33:0] command_data,
    output wire [9:0]  command_free,

    output wire        return_valid,
    input  wire        return_ready,
    output wire [33:0] return_data,
    output wire [9:0]  return_fill,

    output wire        initialized,
    output wire        whole_job,
    output wire [16:0] whole_count,

    output wire [56:0] pins_out,
    input  wire [31:0] pins_in
);

    // -------------------------------------------------------------------------
    // Command FIFO
    // -------------------------------------------------------------------------

    wire        down_valid;
    wire        down_ready;
    wire [33:0] down_data;
    wire [9:0]  down_fill;
    wire        down_in_reset;
    wire        down_busy;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9), .READ_BUSY(1)) u_command_fifo (
        .wr_clk      (clk_proc),
        .wr_rst      (rst_proc),
        .wr_valid    (command_valid),
        .wr_ready    (command_ready),
        .wr_data     (command_data),
        .wr_free     (command_free),
        .wr_in_reset (),
        .rd_clk      (clk_sdram),
        .rd_rst      (rst_sdram),
        .rd_busy     (down_busy),
        .rd_valid    (down_valid),
        .rd_ready    (down_ready),
        .rd_data     (down_data),
        .rd_fill     (down_fill),
        .rd_in_reset (down_in_reset)
    );

    // -------------------------------------------------------------------------
    // Return FIFO
    // -------------------------------------------------------------------------

    wire        up_valid;
    wire        up_ready;
    wire [33:0] up_data;
    wire [9:0]  up_free;
    wire        up_in_reset;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) u_return_fifo (
        .wr_clk      (clk_sdram),
        .wr_rst      (rst_sdram),
        .wr_valid    (up_valid),
        .wr_ready    (up_ready),
        .wr_data     (up_data),
        .wr_free     (up_free),
        .wr_in_reset (up_in_reset),
        .rd_clk      (clk_proc),
        .rd_rst      (rst_proc),
        .rd_busy     (1'b0),
        .rd_valid    (return_valid),
        .rd_ready    (return_ready),
        .rd_data     (return_data),
        .rd_fill     (return_fill),
        .rd_in_reset ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Engine and controller
    // -------------------------------------------------------------------------

    sdram_ooc #(.SDRAM_CAS_LATENCY(SDRAM_CAS_LATENCY)) u_sdram (
        .clk_sdram     (clk_sdram),
        .rst_sdram     (rst_sdram),
        .down_valid    (down_valid),
        .down_ready    (down_ready),
        .down_data     (down_data),
        .down_fill     (down_fill),
        .down_in_reset (down_in_reset),
        .down_busy     (down_busy),
        .up_valid      (up_valid),
        .up_ready      (up_ready),
        .up_data       (up_data),
        .up_free       (up_free),
        .up_in_reset   (up_in_reset),
        .initialized   (initialized),
        .whole_job     (whole_job),
        .whole_count   (whole_count),
        .pins_out      (pins_out),
        .pins_in       (pins_in)
    );

endmodule
