// =============================================================================
// mac_unit.v : snapshot buffer and complex multiply-accumulate
// =============================================================================

module mac_unit #(
    parameter BASE = 0
) (
    input  wire               clk,

    input  wire               write_enable,
    input  wire [8:0]         write_address,
    input  wire [31:0]        write_data,

    input  wire [8:0]         read_offset,

    input  wire               slot_end,
    input  wire               half_mark,
    input  wire signed [15:0] weight_real,
    input  wire signed [16:0] weight_diff,
    input  wire signed [16:0] weight_sum,

    input  wire [47:0]        chain_in,
    output reg  [47:0]        chain_out
);

    // -------------------------------------------------------------------------
    // Snapshot double buffer
    // -------------------------------------------------------------------------

    // Reads and writes always fall in different halves, so no bypass is built
    (* no_rw_check *) reg [31:0] snapshot [0:511];
    reg [8:0]  read_address;
    reg [31:0] read_data;
    reg [31:0] sample;

    always @(posedge clk)
        if (write_enable)
            snapshot[write_address] <= write_data;

    always @(posedge clk) begin
        read_address <= {read_offset[8], read_offset[7:0] + BASE[7:0]};
        read_data    <= snapshot[read_address];
        sample       <= read_data;
    end

    // -------------------------------------------------------------------------
    // Three-multiplier complex product
    // -------------------------------------------------------------------------

    wire signed [15:0] sample_real = sample[15:0];
    wire signed [15:0] sample_imag = sample[31:16];

    reg signed [16:0] operand_sum;
    reg signed [15:0] operand_real;
    reg signed [15:0] operand_imag;
    reg signed [16:0] factor_sum;
    reg signed [15:0] factor_real;
    reg signed [15:0] factor_imag;
    reg signed [32:0] product_common;
    reg signed [32:0] product_real;
    reg signed [32:0] product_imag;
    reg signed [32:0] common_hold;
    reg signed [32:0] real_hold;
    reg signed [32:0] imag_hold;
    reg signed [32:0] term_real;
    reg signed [32:0] term_imag;

    always @(posedge clk) begin
        operand_sum    <= sample_real + sample_imag;
        operand_real   <= sample_real;
        operand_imag   <= sample_imag;

        // The multipliers sit on the DSP rows, away from the snapshot buffer
        // and the adders, so both sides get a second register to split the
        // route.
        factor_sum     <= operand_sum;
        factor_real    <= operand_real;
        factor_imag    <= operand_imag;

        product_common <= weight_real * factor_sum;
        product_real   <= weight_diff * factor_real;
        product_imag   <= weight_sum * factor_imag;

        common_hold    <= product_common;
        real_hold      <= product_real;
        imag_hold      <= product_imag;

        term_real      <= common_hold - imag_hold;
        term_imag      <= common_hold + real_hold;
    end

    // -------------------------------------------------------------------------
    // Accumulators
    // -------------------------------------------------------------------------

    // The slot-end cycle carries no product. It clears both accumulators
    // through the flip-flop reset and loads the finished sum into the chain.
    reg [1:0]  clear_pipe;
    reg        clear;
    reg [1:0]  mark_pipe;
    reg        mark;
    reg [39:0] sum_real;
    reg [39:0] sum_imag;

    always @(posedge clk) begin
        clear_pipe <= {clear_pipe[0], slot_end};
        clear      <= clear_pipe[1];
        mark_pipe  <= {mark_pipe[0], half_mark};
        mark       <= mark_pipe[1];
    end

    always @(posedge clk)
        if (clear) begin
            sum_real <= 40'd0;
            sum_imag <= 40'd0;
        end else begin
            sum_real <= sum_real + {{7{term_real[32]}}, term_real};
            sum_imag <= sum_imag + {{7{term_imag[32]}}, term_imag};
        end

    // -------------------------------------------------------------------------
    // Half-aperture hold and result chain
    // -------------------------------------------------------------------------

    // The mark arrives with the product of element 64, so the accumulators
    // hold elements 0 to 63 in that cycle.
    reg [47:0] half_hold;
    reg [47:0] chain_half;

    always @(posedge clk)
        if (mark)
            half_hold <= {sum_imag[38:15], sum_real[38:15]};

    always @(posedge clk) begin
        chain_out  <= clear ? {sum_imag[38:15], sum_real[38:15]} : chain_half;
        chain_half <= clear ? half_hold : chain_in;
    end

endmodule
