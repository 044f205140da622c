// =============================================================================
// detection.v : magnitude, time-varied gain and beam reorder
// =============================================================================

module detection #(
    parameter BEAMS = 256
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        chain_first,
    input  wire [2:0]  chain_slot,
    input  wire [47:0] beam_result,
    input  wire [47:0] context_desc,
    input  wire [15:0] context_gain,

    output reg         beam_valid,
    output reg  [1:0]  beam_type,
    output reg  [15:0] beam_data,
    output reg         beam_last,
    output reg  [47:0] beam_desc
);

    localparam UNITS      = BEAMS / 8;
    localparam UNIT_BITS  = $clog2(UNITS);
    localparam INDEX_BITS = UNIT_BITS + 3;

    // The angle unit takes 17 cycles. The phase writes then fall between the
    // magnitude writes, which an even latency would hit.
    localparam ANGLE_LATENCY = 17;
    localparam MAGNITUDE_TAP = 8;
    localparam PHASE_TAP     = ANGLE_LATENCY + 3;
    localparam PIPE_DEPTH    = PHASE_TAP + 1;

    // -------------------------------------------------------------------------
    // Chain capture
    // -------------------------------------------------------------------------

    // The chain brings two words per unit, the beam sum and then the first
    // half-aperture sum.
    reg                 capture_busy;
    reg [UNIT_BITS:0]   capture_word;
    reg [2:0]           capture_slot;

    wire                 capture  = chain_first | capture_busy;
    wire [UNIT_BITS:0]   word_now = chain_first ? {(UNIT_BITS+1){1'b0}} : capture_word;
    wire [2:0]           slot_now = chain_first ? chain_slot : capture_slot;

    always @(posedge clk) begin
        if (rst)
            capture_busy <= 1'b0;
        else if (capture)
            capture_busy <= ~&word_now;

        if (capture) begin
            capture_word <= word_now + 1'b1;
            capture_slot <= slot_now;
        end
    end

    reg [15:0] gain;
    reg [47:0] period_desc;

    always @(posedge clk)
        if (chain_first && chain_slot == 3'd0) begin
            gain        <= context_gain;
            period_desc <= context_desc;
        end

    // -------------------------------------------------------------------------
    // Magnitude
    // -------------------------------------------------------------------------

    // Each entry holds the word kind (1 for the half-aperture sum) and the beam
    reg [PIPE_DEPTH-1:0]                valid_pipe;
    reg [PIPE_DEPTH*(INDEX_BITS+1)-1:0] index_pipe;

    always @(posedge clk) begin
        valid_pipe <= rst ? {PIPE_DEPTH{1'b0}} : {valid_pipe[PIPE_DEPTH-2:0], capture};
        index_pipe <= {index_pipe[(PIPE_DEPTH-1)*(INDEX_BITS+1)-1:0],
                       word_now[0], word_now[UNIT_BITS:1], slot_now};
    end

    reg signed [23:0] beam_real;
    reg signed [23:0] beam_imag;
    reg [23:0]        size_real;
    reg [23:0]        size_imag;
    reg [23:0]        major;
    reg [22:0]        minor;
    reg [23:0]        major_hold;
    reg signed [23:0] correction;
    reg [23:0]        magnitude;

    always @(posedge clk) begin
        beam_real  <= beam_result[23:0];
        beam_imag  <= beam_result[47:24];

        size_real  <= beam_real[23] ? -beam_real : beam_real;
        size_imag  <= beam_imag[23] ? -beam_imag : beam_imag;

        if (size_real >= size_imag) begin
            major <= size_real;
            minor <= size_imag[23:1];
        end else begin
            major <= size_imag;
            minor <= size_real[23:1];
        end

        major_hold <= major;
        correction <= {1'b0, minor} - {3'b000, major[23:3]};

        magnitude  <= correction[23] ? major_hold : major_hold + correction;
    end

    // -------------------------------------------------------------------------
    // Time-varied gain
    // -------------------------------------------------------------------------

    // The 24 x 16 product is split at bit 17. Only bits 16 and up of the
    // product are kept, so the low part is shifted before the sum.
    // Both multipliers get a register on each side, because the placer can
    // put them far from the rest of the unit.
    reg [16:0] factor_low;
    reg [6:0]  factor_high;
    reg [15:0] factor_gain;

    always @(posedge clk) begin
        factor_low  <= magnitude[16:0];
        factor_high <= magnitude[23:17];
        factor_gain <= gain;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] product_full = factor_low * factor_gain;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [16:0] product_low;
    reg [22:0] product_high;
    reg [16:0] low_hold;
    reg [22:0] high_hold;
    reg [23:0] scaled;

    always @(posedge clk) begin
        product_low  <= product_full[32:16];
        product_high <= factor_high * factor_gain;
        low_hold     <= product_low;
        high_hold    <= product_high;
        scaled       <= {7'd0, low_hold} + {high_hold, 1'b0};
    end

    wire [15:0] detected = (scaled[23:16] != 8'd0) ? 16'hFFFF : scaled[15:0];

    // -------------------------------------------------------------------------
    // Bearing phase
    // -------------------------------------------------------------------------

    // Each half-aperture sum is followed by the second half, the beam sum
    // before it less the first half, so the angle unit sees them in turn.
    wire first_half = index_pipe[INDEX_BITS];

    reg signed [23:0] previous_real;
    reg signed [23:0] previous_imag;
    reg signed [24:0] second_real;
    reg signed [24:0] second_imag;
    reg signed [24:0] vector_real;
    reg signed [24:0] vector_imag;

    always @(posedge clk) begin
        previous_real <= beam_real;
        previous_imag <= beam_imag;
        second_real   <= {previous_real[23], previous_real} - {beam_real[23], beam_real};
        second_imag   <= {previous_imag[23], previous_imag} - {beam_imag[23], beam_imag};

        if (first_half) begin
            vector_real <= {beam_real[23], beam_real};
            vector_imag <= {beam_imag[23], beam_imag};
        end else begin
            vector_real <= second_real;
            vector_imag <= second_imag;
        end
    end

    wire [15:0] angle;
    reg  [15:0] angle_first;
    reg  [15:0] phase;

    bearing_angle angle_unit (
        .clk         (clk),
        .vector_real (vector_real),
        .vector_imag (vector_imag),
        .angle       (angle)
    );

    always @(posedge clk) begin
        angle_first <= angle;
        phase       <= angle_first - angle;
    end

    // -------------------------------------------------------------------------
    // Beam reorder
    // -------------------------------------------------------------------------

    // Each half holds the magnitudes of a period and then its phases. Reads
    // and writes always fall in different halves, so no bypass is built.
    (* no_rw_check *) reg [15:0] order [0:4*BEAMS-1];

    wire [INDEX_BITS:0] magnitude_entry = index_pipe[(MAGNITUDE_TAP+1)*(INDEX_BITS+1)-1 -: INDEX_BITS+1];
    wire [INDEX_BITS:0] phase_entry     = index_pipe[(PHASE_TAP+1)*(INDEX_BITS+1)-1 -: INDEX_BITS+1];

    wire magnitude_write = valid_pipe[MAGNITUDE_TAP] & ~magnitude_entry[INDEX_BITS];
    wire phase_write     = valid_pipe[PHASE_TAP] & phase_entry[INDEX_BITS];
    wire write_valid     = magnitude_write | phase_write;
    wire period_done     = phase_write & (&phase_entry[INDEX_BITS-1:0]);

    wire [INDEX_BITS:0] write_entry = phase_write ? {1'b1, phase_entry[INDEX_BITS-1:0]}
                                                  : {1'b0, magnitude_entry[INDEX_BITS-1:0]};
    wire [15:0]         write_data  = phase_write ? phase : detected;

    reg                  write_half;
    reg                  read_half;
    reg                  reading;
    reg [INDEX_BITS:0]   read_index;
    reg [47:0]           read_desc;

    always @(posedge clk)
        if (write_valid)
            order[{write_half, write_entry}] <= write_data;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (magnitude_write && phase_write) begin
            $display("ERROR: magnitude and phase write in one cycle");
            $stop;
        end
`endif

    always @(posedge clk)
        if (rst) begin
            write_half <= 1'b0;
            reading    <= 1'b0;
        end else if (period_done) begin
            write_half <= ~write_half;
            read_half  <= write_half;
            reading    <= 1'b1;
            read_index <= {(INDEX_BITS+1){1'b0}};
            read_desc  <= period_desc;
        end else if (reading) begin
            reading    <= ~&read_index;
            read_index <= read_index + 1'b1;
        end

    reg [15:0] order_data;
    reg        order_valid;
    reg        order_type;
    reg        order_last;

    always @(posedge clk) begin
        order_data  <= order[{read_half, read_index}];
        order_valid <= reading & ~rst;
        order_type  <= read_index[INDEX_BITS];
        order_last  <= &read_index[INDEX_BITS-1:0];
    end

    always @(posedge clk) begin
        beam_valid <= order_valid & ~rst;
        beam_type  <= {1'b0, order_valid & order_type};
        beam_last  <= order_valid & order_last & ~rst;
        beam_data  <= order_valid ? order_data : 16'd0;
        beam_desc  <= read_desc;
    end

endmodule
