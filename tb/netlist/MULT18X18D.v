// =============================================================================
// MULT18X18D.v : ECP5 multiplier model for netlist simulation
// =============================================================================

// The Yosys cell library has no simulation model of MULT18X18D. This one
// covers the multiplier with its input, pipeline and output registers. The
// cascade and shift ports are left out, so a netlist that uses them does not
// build, and a register setting outside the model stops the simulation.
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0,
    input  CE3, CE2, CE1, CE0,
    input  RST3, RST2, RST1, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
           P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    // Index 0 to 3 of a CLKn, CEn or RSTn name, 4 for NONE and 5 for anything else
    function integer index_of;
        input [8*4-1:0] name;
        index_of = name == "NONE" ? 4 :
                   (name[31:8] == "CLK" || name[23:8] == "CE" || name[31:8] == "RST") &&
                   name[7:0] >= "0" && name[7:0] <= "3" ? name[7:0] - "0" : 5;
    endfunction

    localparam integer A_CLOCK        = index_of(REG_INPUTA_CLK);
    localparam integer A_ENABLE       = index_of(REG_INPUTA_CE);
    localparam integer A_RESET        = index_of(REG_INPUTA_RST);
    localparam integer B_CLOCK        = index_of(REG_INPUTB_CLK);
    localparam integer B_ENABLE       = index_of(REG_INPUTB_CE);
    localparam integer B_RESET        = index_of(REG_INPUTB_RST);
    localparam integer PIPELINE_CLOCK  = index_of(REG_PIPELINE_CLK);
    localparam integer PIPELINE_ENABLE = index_of(REG_PIPELINE_CE);
    localparam integer PIPELINE_RESET  = index_of(REG_PIPELINE_RST);
    localparam integer OUTPUT_CLOCK    = index_of(REG_OUTPUT_CLK);
    localparam integer OUTPUT_ENABLE   = index_of(REG_OUTPUT_CE);
    localparam integer OUTPUT_RESET    = index_of(REG_OUTPUT_RST);

    initial begin
        if (A_CLOCK == 5 || A_ENABLE > 3 || A_RESET > 3 || B_CLOCK == 5 || B_ENABLE > 3 ||
                B_RESET > 3 || PIPELINE_CLOCK == 5 || PIPELINE_ENABLE > 3 || PIPELINE_RESET > 3 ||
                OUTPUT_CLOCK == 5 || OUTPUT_ENABLE > 3 || OUTPUT_RESET > 3 ||
                MULT_BYPASS != "DISABLED" || (RESETMODE != "SYNC" && RESETMODE != "ASYNC")) begin
            $display("ERROR: %m: MULT18X18D setting outside the model");
            $stop;
        end
    end

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    // -------------------------------------------------------------------------
    // Datapath
    // -------------------------------------------------------------------------
    // Each stage is a register when its clock is set and a wire otherwise.
    // The sign inputs travel with their operands.

    wire [18:0] operand_a = {SIGNEDA, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6,
                             A5, A4, A3, A2, A1, A0};
    wire [18:0] operand_b = {SIGNEDB, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6,
                             B5, B4, B3, B2, B1, B0};
    wire [18:0] stage_a;
    wire [18:0] stage_b;
    wire [36:0] product;
    wire [36:0] stage_pipeline;
    wire [36:0] stage_output;

    MULT18X18D_stage #(.WIDTH(19), .CLOCK(A_CLOCK), .ENABLE(A_ENABLE), .RESET(A_RESET),
                       .ASYNC(RESETMODE == "ASYNC")) u_a (
        .clocks (clocks), .enables (enables), .resets (resets), .d (operand_a), .q (stage_a));

    MULT18X18D_stage #(.WIDTH(19), .CLOCK(B_CLOCK), .ENABLE(B_ENABLE), .RESET(B_RESET),
                       .ASYNC(RESETMODE == "ASYNC")) u_b (
        .clocks (clocks), .enables (enables), .resets (resets), .d (operand_b), .q (stage_b));

    wire signed [36:0] wide_a = {{19{stage_a[18] & stage_a[17]}}, stage_a[17:0]};
    wire signed [36:0] wide_b = {{19{stage_b[18] & stage_b[17]}}, stage_b[17:0]};
    wire signed [36:0] wide_product = wide_a * wide_b;

    assign product = {stage_a[18] | stage_b[18], wide_product[35:0]};

    MULT18X18D_stage #(.WIDTH(37), .CLOCK(PIPELINE_CLOCK), .ENABLE(PIPELINE_ENABLE),
                       .RESET(PIPELINE_RESET), .ASYNC(RESETMODE == "ASYNC")) u_pipeline (
        .clocks (clocks), .enables (enables), .resets (resets), .d (product), .q (stage_pipeline));

    MULT18X18D_stage #(.WIDTH(37), .CLOCK(OUTPUT_CLOCK), .ENABLE(OUTPUT_ENABLE),
                       .RESET(OUTPUT_RESET), .ASYNC(RESETMODE == "ASYNC")) u_output (
        .clocks (clocks), .enables (enables), .resets (resets), .d (stage_pipeline),
        .q (stage_output));

    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21,
            P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3,
            P2, P1, P0} = stage_output;

endmodule

// One optional register stage
module MULT18X18D_stage #(
    parameter integer WIDTH  = 18,
    parameter integer CLOCK  = 4,
    parameter integer ENABLE = 0,
    parameter integer RESET  = 0,
    parameter         ASYNC  = 0
) (
    input  wire [3:0]       clocks,
    input  wire [3:0]       enables,
    input  wire [3:0]       resets,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    generate
        if (CLOCK > 3) begin : g_wire
            assign q = d;
        end else begin : g_register
            wire             clock = clocks[CLOCK];
            wire             reset = resets[RESET];
            wire             async_reset = ASYNC && reset;
            reg  [WIDTH-1:0] value;

            initial
                value = {WIDTH{1'b0}};

            always @(posedge clock or posedge async_reset)
                if (reset)
                    value <= {WIDTH{1'b0}};
                else if (enables[ENABLE])
                    value <= d;

            assign q = value;
        end
    endgenerate

endmodule
// verilator lint_on WIDTHEXPAND
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on DECLFILENAME
