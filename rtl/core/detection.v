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
    output wire [1:0]  beam_type,
    output reg  [15:0] beam_data,
    output reg         beam_last,
    output reg  [47:0] beam_desc
);

    localparam UNITS      = BEAMS / 8;
    localparam UNIT_BITS  = $clog2(UNITS);
    localparam INDEX_BITS = UNIT_BITS + 3;

    assign beam_type = 2'd0;

    // -------------------------------------------------------------------------
    // Chain capture
    // -------------------------------------------------------------------------

    reg                 capture_busy;
    reg [UNIT_BITS-1:0] capture_unit;
    reg [2:0]           capture_slot;

    wire                 capture  = chain_first | capture_busy;
    wire [UNIT_BITS-1:0] unit_now = chain_first ? {UNIT_BITS{1'b0}} : capture_unit;
    wire [2:0]           slot_now = chain_first ? chain_slot : capture_slot;

    always @(posedge clk) begin
        if (rst)
            capture_busy <= 1'b0;
        else if (capture)
            capture_busy <= ~&unit_now;

        if (capture) begin
            capture_unit <= unit_now + 1'b1;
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

    reg [6:0]              valid_pipe;
    reg [7*INDEX_BITS-1:0] index_pipe;

    always @(posedge clk) begin
        valid_pipe <= rst ? 7'd0 : {valid_pipe[5:0], capture};
        index_pipe <= {index_pipe[6*INDEX_BITS-1:0], unit_now, slot_now};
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
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] product_full = magnitude[16:0] * gain;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [16:0] product_low;
    reg [22:0] product_high;
    reg [23:0] scaled;

    always @(posedge clk) begin
        product_low  <= product_full[32:16];
        product_high <= magnitude[23:17] * gain;
        scaled       <= {7'd0, product_low} + {product_high, 1'b0};
    end

    wire [15:0] detected = (scaled[23:16] != 8'd0) ? 16'hFFFF : scaled[15:0];

    // -------------------------------------------------------------------------
    // Beam reorder
    // -------------------------------------------------------------------------

    // Reads and writes always fall in different halves, so no bypass is built
    (* no_rw_check *) reg [15:0] order [0:2*BEAMS-1];

    wire [INDEX_BITS-1:0] write_index = index_pipe[7*INDEX_BITS-1 -: INDEX_BITS];
    wire                  write_valid = valid_pipe[6];
    wire                  period_done = write_valid & (&write_index);

    reg                  write_half;
    reg                  read_half;
    reg                  reading;
    reg [INDEX_BITS-1:0] read_index;
    reg [47:0]           read_desc;

    always @(posedge clk)
        if (write_valid)
            order[{write_half, write_index}] <= detected;

    always @(posedge clk)
        if (rst) begin
            write_half <= 1'b0;
            reading    <= 1'b0;
        end else if (period_done) begin
            write_half <= ~write_half;
            read_half  <= write_half;
            reading    <= 1'b1;
            read_index <= {INDEX_BITS{1'b0}};
            read_desc  <= period_desc;
        end else if (reading) begin
            reading    <= ~&read_index;
            read_index <= read_index + 1'b1;
        end

    reg [15:0] order_data;
    reg        order_valid;
    reg        order_last;

    always @(posedge clk) begin
        order_data  <= order[{read_half, read_index}];
        order_valid <= reading & ~rst;
        order_last  <= &read_index;
    end

    always @(posedge clk) begin
        beam_valid <= order_valid & ~rst;
        beam_last  <= order_valid & order_last & ~rst;
        beam_data  <= order_valid ? order_data : 16'd0;
        beam_desc  <= read_desc;
    end

endmodule
