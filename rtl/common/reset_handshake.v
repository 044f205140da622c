// =============================================================================
// reset_handshake.v : reset handshake across a clock crossing
// =============================================================================

module reset_handshake #(
    parameter STAGES = 2
) (
    input  wire a_clk,
    input  wire a_rst,
    output wire a_hold,
    output wire a_clear,
    input  wire b_clk,
    input  wire b_rst,
    input  wire b_busy,
    output wire b_hold,
    output wire b_clear
);

    // Each side raises a request on its own reset and keeps it until the other
    // side has acknowledged. A side may clear its crossing state only while the
    // other side is known to hold, because a cleared pointer jumps by more than
    // one Gray step. Both sides hold until the four-phase exchange has ended.
    // Side B answers a reset of side A only while b_busy is low, so a B side
    // in the middle of a transfer keeps its state until it has finished.

    reg a_request;
    reg a_acknowledge;
    reg b_request;
    reg b_acknowledge;

    wire a_acknowledge_seen;
    wire a_peer_request;
    wire b_acknowledge_seen;
    wire b_peer_request;

    // side A
    sync_bit #(.STAGES(STAGES)) u_a_acknowledge (
        .clk (a_clk),
        .rst (a_rst),
        .d   (b_acknowledge),
        .q   (a_acknowledge_seen)
    );

    sync_bit #(.STAGES(STAGES)) u_a_request (
        .clk (a_clk),
        .rst (a_rst),
        .d   (b_request),
        .q   (a_peer_request)
    );

    always @(posedge a_clk) begin
        if (a_rst)
            a_request <= 1'b1;
        else if (a_acknowledge_seen)
            a_request <= 1'b0;

        if (a_rst)
            a_acknowledge <= 1'b0;
        else
            a_acknowledge <= a_peer_request;
    end

    assign a_hold  = a_rst | a_request | a_acknowledge_seen | a_peer_request | a_acknowledge;
    assign a_clear = a_hold & (a_acknowledge_seen | a_peer_request | a_acknowledge);

    // side B
    sync_bit #(.STAGES(STAGES)) u_b_acknowledge (
        .clk (b_clk),
        .rst (b_rst),
        .d   (a_acknowledge),
        .q   (b_acknowledge_seen)
    );

    sync_bit #(.STAGES(STAGES)) u_b_request (
        .clk (b_clk),
        .rst (b_rst),
        .d   (a_request),
        .q   (b_peer_request)
    );

    always @(posedge b_clk) begin
        if (b_rst)
            b_request <= 1'b1;
        else if (b_acknowledge_seen)
            b_request <= 1'b0;

        if (b_rst)
            b_acknowledge <= 1'b0;
        else
            b_acknowledge <= b_peer_request & (b_acknowledge | ~b_busy);
    end

    assign b_hold  = b_rst | b_request | b_acknowledge_seen | b_peer_request | b_acknowledge;
    assign b_clear = b_hold & (b_acknowledge_seen | (b_peer_request & ~b_busy) | b_acknowledge);

endmodule
