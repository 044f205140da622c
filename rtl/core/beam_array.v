// =============================================================================
// beam_array.v : multiply-accumulate units, broadcast trees, result chain
// =============================================================================

module beam_array #(
    parameter BEAMS = 256,
    parameter GROUP = 8
) (
    input  wire        clk,
    input  wire [41:0] write_root,
    input  wire [8:0]  read_root,
    input  wire [51:0] weight_root,
    output wire [47:0] beam_result
);

    localparam UNITS = BEAMS / 8;
    localparam STEP  = (BEAMS == 256) ? 4 : 8;

    // -------------------------------------------------------------------------
    // Broadcast trees
    // -------------------------------------------------------------------------

    wire [UNITS*42-1:0] write_leaf;
    wire [UNITS*9-1:0]  read_leaf;
    wire [UNITS*52-1:0] weight_leaf;

    fanout_tree #(.WIDTH(42), .LEAVES(UNITS), .GROUP(GROUP)) write_tree (
        .clk  (clk),
        .root (write_root),
        .leaf (write_leaf)
    );

    fanout_tree #(.WIDTH(9), .LEAVES(UNITS), .GROUP(GROUP)) read_tree (
        .clk  (clk),
        .root (read_root),
        .leaf (read_leaf)
    );

    fanout_tree #(.WIDTH(52), .LEAVES(UNITS), .GROUP(GROUP)) weight_tree (
        .clk  (clk),
        .root (weight_root),
        .leaf (weight_leaf)
    );

    // -------------------------------------------------------------------------
    // Units and result chain
    // -------------------------------------------------------------------------

    wire [(UNITS+1)*48-1:0] chain;

    assign chain[UNITS*48 +: 48] = 48'd0;
    assign beam_result           = chain[47:0];

    genvar u;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : unit
            mac_unit #(.BASE(STEP * u)) mac (
                .clk           (clk),
                .write_enable  (write_leaf[u*42 + 41]),
                .write_address (write_leaf[u*42 + 32 +: 9]),
                .write_data    (write_leaf[u*42 +: 32]),
                .read_offset   (read_leaf[u*9 +: 9]),
                .slot_end      (weight_leaf[u*52 + 50]),
                .half_mark     (weight_leaf[u*52 + 51]),
                .weight_real   (weight_leaf[u*52 + 34 +: 16]),
                .weight_diff   (weight_leaf[u*52 + 17 +: 17]),
                .weight_sum    (weight_leaf[u*52 +: 17]),
                .chain_in      (chain[(u+1)*48 +: 48]),
                .chain_out     (chain[u*48 +: 48])
            );
        end
    endgenerate

endmodule
