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

    reg        [3:0]  length;
    integer           bit_index;

    always @(*) begin
        length = 4'd0;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
            if (spread[12 + bit_index])
                length = bit_index[3:0] + 4'd1;
    end

    reg        [3:0]  shift;
    reg               zero;
    reg signed [24:0] count_real;
    reg signed [24:0] count_imag;

    always @(posedge clk) begin
        shift      <= length;
        zero       <= ~|spread;
        count_real <= wide_real;
        count_imag <= wide_imag;
    end

    // The shift of 0 to 12 is split into steps of four and of one to three
    reg signed [15:0] coarse_real;
    reg signed [15:0] coarse_imag;
    reg        [1:0]  fine_shift;
    reg               coarse_zero;

    always @(posedge clk) begin
        case (shift[3:2])
            2'd0: begin
                coarse_real <= count_real[15:0];
                coarse_imag <= count_imag[15:0];
            end
            2'd1: begin
                coarse_real <= count_real[19:4];
                coarse_imag <= count_imag[19:4];
            end
            2'd2: begin
                coarse_real <= count_real[23:8];
                coarse_imag <= count_imag[23:8];
            end
            default: begin
                coarse_real <= {{3{count_real[24]}}, count_real[24:12]};
                coarse_imag <= {{3{count_imag[24]}}, count_imag[24:12]};
            end
        endcase

        fine_shift  <= shift[1:0];
        coarse_zero <= zero;
    end

    reg signed [12:0] start_real;
    reg signed [12:0] start_imag;
    reg               start_zero;

    always @(posedge clk) begin
        case (fine_shift)
            2'd0: begin
                start_real <= coarse_real[12:0];
                start_imag <= coarse_imag[12:0];
            end
            2'd1: begin
                start_real <= coarse_real[13:1];
                start_imag <= coarse_imag[13:1];
            end
            2'd2: begin
                start_real <= coarse_real[14:2];
                start_imag <= coarse_imag[14:2];
            end
            default: begin
                start_real <= coarse_real[15:3];
                start_imag <= coarse_imag[15:3];
            end
        endcase

        start_zero <= coarse_zero;
    end

    // -------------------------------------------------------------------------
    // Turn by pi
    // -------------------------------------------------------------------------

    // x stays at or above zero from here on and below 9,540, so it is kept
    // as 14 bits unsigned. y is kept as 15 bits signed.
    reg        [13:0] step_x [0:STEPS-1];
    reg signed [14:0] step_y [0:STEPS-1];
    reg        [15:0] step_z [0:STEPS-1];
    reg        [STEPS-1:0] step_zero;

    wire signed [13:0] turn_real = {start_real[12], start_real};
    wire signed [14:0] turn_imag = {{2{start_imag[12]}}, start_imag};

    always @(posedge clk) begin
        step_x[0]    <= start_real[12] ? -turn_real : turn_real;
        step_y[0]    <= start_real[12] ? -turn_imag : turn_imag;
        step_z[0]    <= {start_real[12], 15'd0};
        step_zero[0] <= start_zero;
    end

    // -------------------------------------------------------------------------
    // Rotation steps
    // -------------------------------------------------------------------------

    // The steps are formed 16 bits wide and cut back to the stored widths
    /* verilator lint_off UNUSEDSIGNAL */
    genvar i;
    generate
        for (i = 0; i < STEPS; i = i + 1) begin : rotate
            wire signed [15:0] x_now   = {2'b00, step_x[i]};
            wire signed [15:0] y_now   = {step_y[i][14], step_y[i]};
            wire signed [15:0] x_shift = x_now >>> i;
            wire signed [15:0] y_shift = y_now >>> i;
            wire        [15:0] turn    = STEP_ANGLE[16*i +: 16];
            wire               down    = y_now[15];

            wire signed [15:0] x_next = down ? x_now - y_shift : x_now + y_shift;
            wire signed [15:0] y_next = down ? y_now + x_shift : y_now - x_shift;
            wire        [15:0] z_next = down ? step_z[i] - turn : step_z[i] + turn;

            if (i < STEPS - 1) begin : carry
                always @(posedge clk) begin
                    step_x[i+1]    <= x_next[13:0];
                    step_y[i+1]    <= y_next[14:0];
                    step_z[i+1]    <= z_next;
                    step_zero[i+1] <= step_zero[i];
                end
            end else begin : result
                // A vector with both parts 0 or -1 gives angle 0
                always @(posedge clk)
                    angle <= step_zero[i] ? 16'd0 : z_next;
            end
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
