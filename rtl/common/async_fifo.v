// =============================================================================
// async_fifo.v : dual-clock FIFO with Gray-coded pointers
// =============================================================================

module async_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 9,
    parameter STAGES     = 2,
    parameter READ_BUSY  = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [DEPTH_LOG2:0]   wr_free,
    output wire                  wr_in_reset,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_busy,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [DEPTH_LOG2:0]   rd_fill,
    output wire                  rd_in_reset
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW    = DEPTH_LOG2 + 1;

    function [PW-1:0] gray_to_binary;
        input [PW-1:0] gray;
        integer i;
        begin
            gray_to_binary[PW-1] = gray[PW-1];
            for (i = PW - 2; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------

    wire wr_hold;
    wire wr_clear;
    wire rd_hold;
    wire rd_clear;

    // With READ_BUSY, a reader in the middle of a record keeps reading through
    // a write-side reset and answers it once rd_busy is low. It answers only
    // in a cycle after the one in which rd_in_reset rose, so a reader that
    // judges rd_in_reset through a register cannot start a record in the
    // cycle of the answer.
    reg  rd_hold_seen;
    wire rd_waiting = READ_BUSY != 0 && (rd_busy || !rd_hold_seen);
    wire rd_serving = READ_BUSY != 0 && rd_busy && !rd_rst && !rd_clear;
    wire rd_stop    = rd_hold & ~rd_serving;

    always @(posedge rd_clk)
        rd_hold_seen <= rd_hold;

    reset_handshake #(.STAGES(STAGES)) u_reset (
        .a_clk   (wr_clk),
        .a_rst   (wr_rst),
        .a_hold  (wr_hold),
        .a_clear (wr_clear),
        .b_clk   (rd_clk),
        .b_rst   (rd_rst),
        .b_busy  (rd_waiting),
        .b_hold  (rd_hold),
        .b_clear (rd_clear)
    );

    assign wr_in_reset = wr_hold;
    assign rd_in_reset = rd_hold;

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;

    reg [PW-1:0] wr_binary;
    reg [PW-1:0] wr_gray;
    reg [PW-1:0] rd_binary;
    reg [PW-1:0] rd_gray;

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    (* async_reg = "true" *) reg [PW-1:0] rd_gray_meta;
    (* async_reg = "true" *) reg [PW-1:0] rd_gray_sync;
    reg [PW-1:0] rd_binary_seen;

    wire [PW-1:0] wr_used = wr_binary - rd_binary_seen;
    wire          wr_full = wr_used[PW-1];
    wire          wr_push = wr_valid & wr_ready;
    wire [PW-1:0] wr_binary_next = wr_binary + 1'b1;

    assign wr_ready = ~wr_hold & ~wr_full;
    assign wr_free  = wr_hold ? {PW{1'b0}} : DEPTH[PW-1:0] - wr_used;

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_binary <= {PW{1'b0}};
            wr_gray   <= {PW{1'b0}};
        end else if (wr_push) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_hold) begin
            rd_gray_meta   <= {PW{1'b0}};
            rd_gray_sync   <= {PW{1'b0}};
            rd_binary_seen <= {PW{1'b0}};
        end else begin
            rd_gray_meta   <= rd_gray;
            rd_gray_sync   <= rd_gray_meta;
            rd_binary_seen <= gray_to_binary(rd_gray_sync);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_push)
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    (* async_reg = "true" *) reg [PW-1:0] wr_gray_meta;
    (* async_reg = "true" *) reg [PW-1:0] wr_gray_sync;
    reg [PW-1:0] wr_binary_seen;

    wire          rd_pop = rd_valid & rd_ready;
    wire [PW-1:0] rd_binary_next = rd_clear ? {PW{1'b0}} :
                                   rd_pop   ? rd_binary + 1'b1 : rd_binary;

    assign rd_valid = ~rd_stop & (rd_gray != wr_gray_sync);
    assign rd_fill  = rd_stop ? {PW{1'b0}} : wr_binary_seen - rd_binary;
    assign rd_data  = read_word;

    always @(posedge rd_clk) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end

    always @(posedge rd_clk) begin
        if (rd_stop) begin
            wr_gray_meta   <= {PW{1'b0}};
            wr_gray_sync   <= {PW{1'b0}};
            wr_binary_seen <= {PW{1'b0}};
        end else begin
            wr_gray_meta   <= wr_gray;
            wr_gray_sync   <= wr_gray_meta;
            wr_binary_seen <= gray_to_binary(wr_gray_sync);
        end
    end

    // The read address runs one pop ahead, so the registered word is always
    // the head entry. A write reaches wr_gray_sync at least one read cycle
    // after it lands in memory, so the head is settled before rd_valid rises.
    always @(posedge rd_clk) begin
        read_word <= memory[rd_binary_next[DEPTH_LOG2-1:0]];
    end

endmodule
