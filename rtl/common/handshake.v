// =============================================================================
// handshake.v : multi-bit value crossing by toggle handshake
// =============================================================================

module handshake #(
    parameter WIDTH  = 8,
    parameter STAGES = 2
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_in_reset,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data,
    output wire             dst_in_reset
);

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------

    wire src_hold;
    wire src_clear;
    wire dst_hold;
    wire dst_clear;

    reset_handshake #(.STAGES(STAGES)) u_reset (
        .a_clk   (src_clk),
        .a_rst   (src_rst),
        .a_hold  (src_hold),
        .a_clear (src_clear),
        .b_clk   (dst_clk),
        .b_rst   (dst_rst),
        .b_busy  (1'b0),
        .b_hold  (dst_hold),
        .b_clear (dst_clear)
    );

    assign src_in_reset = src_hold;
    assign dst_in_reset = dst_hold;

    // -------------------------------------------------------------------------
    // Source side
    // -------------------------------------------------------------------------

    reg             request;
    reg [WIDTH-1:0] held_data;
    reg             acknowledge;

    (* async_reg = "true" *) reg [STAGES-1:0] acknowledge_chain;

    wire acknowledge_seen = acknowledge_chain[STAGES-1];

    assign src_ready = ~src_hold & (request == acknowledge_seen);

    always @(posedge src_clk) begin
        if (src_hold)
            acknowledge_chain <= {STAGES{1'b0}};
        else
            acknowledge_chain <= {acknowledge_chain[STAGES-2:0], acknowledge};
    end

    always @(posedge src_clk) begin
        if (src_clear)
            request <= 1'b0;
        else if (src_valid && src_ready)
            request <= ~request;

        if (src_valid && src_ready)
            held_data <= src_data;
    end

    // -------------------------------------------------------------------------
    // Destination side
    // -------------------------------------------------------------------------

    (* async_reg = "true" *) reg [STAGES-1:0] request_chain;

    wire request_seen = request_chain[STAGES-1];

    always @(posedge dst_clk) begin
        if (dst_hold)
            request_chain <= {STAGES{1'b0}};
        else
            request_chain <= {request_chain[STAGES-2:0], request};
    end

    // held_data has been stable for the whole synchronizer delay when the
    // request toggle is seen, so it is sampled here without a second chain.
    always @(posedge dst_clk) begin
        dst_valid <= 1'b0;
        if (dst_clear) begin
            acknowledge <= 1'b0;
        end else if (!dst_hold && request_seen != acknowledge) begin
            acknowledge <= request_seen;
            dst_valid   <= 1'b1;
            dst_data    <= held_data;
        end
        if (dst_rst)
            dst_valid <= 1'b0;
    end

endmodule
