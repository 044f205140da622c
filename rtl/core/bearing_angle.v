// =============================================================================
// bearing_angle.v : pipelined CORDIC vector angle
// =============================================================================

module bearing_angle (
    input  wire               clk,
    input  wire signed [24:0] vector_real,
    input  wire signed [24:0] vector_imag,
    output reg  [15:0]        angle
);

    localparam STEPS = 12;

    // Step angles T[i], 65,536 to the turn
    localparam [16*STEPS-1:0] STEP_ANGLE = {
        16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,   16'd163,  16'd326,  16'd651,
        16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    // -------------------------------------------------------------------------
    // Normalization
    // -------------------------------------------------------------------------

    reg        [23:0] spread;
    reg signed [24:0] wide_real;
    reg signed [24:0] wide_imag;

    always @(posedge clk) begin
        spread    <= (vector_real[23:0] ^ {24{vector_real[24]}}) |
                     (vector_imag[23:0] ^ {24{vector_imag[24]}});
        wide_real <= vector_real;
        wide_imag <= vector_imag;
    end

    // Bit length L
    reg        [4:0]  bit_length;
    integer           bit_index;

    always @(*) begin
        bit_length = 5'd0;
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1)
            if (spread[bit_index])
                bit_length = bit_index[4:0] + 5'd1;
    end

    reg        [4:0]  shift;
    reg               zero;
    reg signed [24:0] count_real;
    reg signed [24:0] count_imag;

    always @(posedge clk) begin
        shift      <= bit_length;
        zero       <= ~|spread & ~wide_real[24] & ~wide_imag[24];
        count_real <= wide_real;
        count_imag <= wide_imag;
    end

    // x0 is the 13-bit window at bit L of the input with 12 zero bits
    // appended, so one right shift of 0 to 24 scales both up and down. It is
    // taken in steps of 16 and 8, then of 4, 2 and 1. A negative x0 is
    // inverted with the last step, and the carry in of the turn completes the
    // negation.
    wire signed [36:0] extended_real = {count_real, 12'd0};
    wire signed [36:0] extended_imag = {count_imag, 12'd0};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [36:0] sixteen_real = shift[4] ? extended_real >>> 16 : extended_real;
    wire signed [36:0] sixteen_imag = shift[4] ? extended_imag >>> 16 : extended_imag;
    wire signed [36:0] eight_real   = shift[3] ? sixteen_real >>> 8 : sixteen_real;
    wire signed [36:0] eight_imag   = shift[3] ? sixteen_imag >>> 8 : sixteen_imag;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [19:0] coarse_real;
    reg signed [19:0] coarse_imag;
    reg        [2:0]  fine_shift;
    reg               coarse_zero;

    always @(posedge clk) begin
        coarse_real <= eight_real[19:0];
        coarse_imag <= eight_imag[19:0];
        fine_shift  <= shift[2:0];
        coarse_zero <= zero;
    end

    wire               flip      = coarse_real[19];

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] four_real = fine_shift[2] ? coarse_real >>> 4 : coarse_real;
    wire signed [19:0] four_imag = fine_shift[2] ? coarse_imag >>> 4 : coarse_imag;
    wire signed [19:0] two_real  = fine_shift[1] ? four_real >>> 2 : four_real;
    wire signed [19:0] two_imag  = fine_shift[1] ? four_imag >>> 2 : four_imag;
    wire signed [19:0] one_real  = fine_shift[0] ? two_real >>> 1 : two_real;
    wire signed [19:0] one_imag  = fine_shift[0] ? two_imag >>> 1 : two_imag;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [12:0] start_real;
    reg [12:0] start_imag;
    reg        start_flip;
    reg        start_zero;

    always @(posedge clk) begin
        start_real <= one_real[12:0] ^ {13{flip}};
        start_imag <= one_imag[12:0] ^ {13{flip}};
        start_flip <= flip;
        start_zero <= coarse_zero;
    end

    // -------------------------------------------------------------------------
    // Turn by pi
    // -------------------------------------------------------------------------

    // x stays at or above zero from here on and at most 9,540, so it is kept
    // as 14 bits unsigned. y is kept as 15 bits signed.
    reg        [13:0] step_x [0:STEPS-1];
    reg signed [14:0] step_y [0:STEPS-1];
    reg        [15:0] step_z [0:STEPS-1];
    reg        [STEPS-1:0] step_zero;

    always @(posedge clk) begin
        step_x[0]    <= {1'b0, start_real} + {13'd0, start_flip};
        step_y[0]    <= {{2{start_imag[12]}}, start_imag} + {14'd0, start_flip};
        step_z[0]    <= {start_flip, 15'd0};
        step_zero[0] <= start_zero;
    end

    // -------------------------------------------------------------------------
    // Rotation steps
    // -------------------------------------------------------------------------

    // Each step is one adder per variable. A subtraction is formed as the
    // inverted operand with a carry in, and x always grows by |y >> i|. The
    // last step forms z only.
    /* verilator lint_off UNUSEDSIGNAL */
    genvar i;
    generate
        for (i = 0; i < STEPS; i = i + 1) begin : rotate
            localparam [15:0] TURN = STEP_ANGLE[16*i +: 16];

            wire        down    = step_y[i][14];
            wire [13:0] x_shift = step_x[i] >> i;
            wire [14:0] y_shift = step_y[i] >>> i;

            wire [13:0] x_next = step_x[i] + (y_shift[13:0] ^ {14{down}}) + {13'd0, down};
            wire [14:0] y_next = step_y[i] + ({1'b0, x_shift} ^ {15{~down}}) + {14'd0, ~down};
            wire [15:0] z_next = step_z[i] + (down ? 16'd0 - TURN : TURN);

            if (i < STEPS - 1) begin : carry
                always @(posedge clk) begin
                    step_x[i+1]    <= x_next;
                    step_y[i+1]    <= y_next;
                    step_z[i+1]    <= z_next;
                    step_zero[i+1] <= step_zero[i];
                end
            end else begin : result
                // Only the zero vector gives angle 0
                always @(posedge clk)
                    angle <= step_zero[i] ? 16'd0 : z_next;
            end
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
