// =============================================================================
// fanout_tree.v : two-level register tree for broadcast buses
// =============================================================================

module fanout_tree #(
    parameter WIDTH  = 8,
    parameter LEAVES = 32,
    parameter GROUP  = 8
) (
    input  wire                    clk,
    input  wire [WIDTH-1:0]        root,
    output wire [LEAVES*WIDTH-1:0] leaf
);

    localparam GROUPS = (LEAVES + GROUP - 1) / GROUP;

    // The copies are identical, so every stage carries keep to stop
    // synthesis from merging them back into one high-fanout register.
    genvar g, u;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : branch
            reg [WIDTH-1:0] node;
            (* keep *)
            always @(posedge clk) node <= root;
        end

        for (u = 0; u < LEAVES; u = u + 1) begin : tip
            reg [WIDTH-1:0] node;
            (* keep *)
            always @(posedge clk) node <= branch[u / GROUP].node;
            assign leaf[u*WIDTH +: WIDTH] = node;
        end
    endgenerate

endmodule
