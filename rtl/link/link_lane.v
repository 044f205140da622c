// =============================================================================
// link_lane.v : lane deserializer, sync hunt and CRC check
// =============================================================================

module link_lane #(
    parameter SAMPLES = 52
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  bits,
    input  wire        restart,

    output reg         frame_start,
    output reg         pair_valid,
    output reg  [4:0]  pair_index,
    output reg  [31:0] pair_data,
    output reg         post,
    output reg  [15:0] header,
    output wire        locked,
    output reg         sync_missing,
    output reg         crc_error,
    output reg         check_good,
    output reg         check_bad
);

    localparam [15:0] SYNC_WORD      = 16'hF628;
    localparam [9:0]  FRAME_CYCLES   = 10'd576;
    localparam [9:0]  HEADER_END     = 10'd8;
    localparam [9:0]  SAMPLES_START  = 10'd16;
    localparam [9:0]  CRC_END        = 8 * (SAMPLES + 2);

    localparam [1:0] HUNT   = 2'd0;
    localparam [1:0] FIRST  = 2'd1;
    localparam [1:0] SECOND = 2'd2;
    localparam [1:0] LOCKED = 2'd3;

    function [15:0] crc_bit;
        input [15:0] crc;
        input        data;
        begin
            crc_bit = {crc[14:0], 1'b0} ^ ((crc[15] ^ data) ? 16'h1021 : 16'h0000);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Shift register and sync match
    // -------------------------------------------------------------------------

    reg [16:0] shift;

    always @(posedge clk) begin
        shift <= {shift[14:0], bits};
    end

    wire match_even = shift[15:0] == SYNC_WORD;
    wire match_odd  = shift[16:1] == SYNC_WORD;

    reg        phase;
    reg [1:0]  state;
    reg [9:0]  position;
    reg [15:0] crc;
    reg [1:0]  skip_count;
    reg        skip_phase;
    reg [1:0]  older_count;
    reg        older_phase;
    reg [9:0]  older_position;

    wire [15:0] word      = phase ? shift[16:1] : shift[15:0];
    wire [1:0]  pair_bits = phase ? shift[2:1]  : shift[1:0];
    wire        match     = phase ? match_odd   : match_even;
    wire        word_end  = position[2:0] == 3'd0;

    wire match_phase = !match_even;
    wire hunt_match  = (match_even || match_odd) &&
                       !(skip_count != 2'd0 && position == 10'd0 && skip_phase == match_phase) &&
                       !(older_count != 2'd0 && position == older_position && older_phase == match_phase);

    wire [15:0] crc_next = crc_bit(crc_bit(crc, pair_bits[1]), pair_bits[0]);

    assign locked = state == LOCKED;

    // -------------------------------------------------------------------------
    // Alignment and lock
    // -------------------------------------------------------------------------

    // A failed candidate is skipped at its next three occurrences, so a
    // sample that repeats the sync word cannot hold the hunt away from the
    // true sync, and a true sync hit by an error is taken again soon.
    always @(posedge clk) begin
        frame_start  <= 1'b0;
        post         <= 1'b0;
        sync_missing <= 1'b0;
        crc_error    <= 1'b0;
        check_good   <= 1'b0;
        check_bad    <= 1'b0;

        position <= (position == FRAME_CYCLES - 1'b1) ? 10'd0 : position + 1'b1;
        if (position == 10'd0 && skip_count != 2'd0)
            skip_count <= skip_count - 2'd1;
        if (position == older_position && older_count != 2'd0)
            older_count <= older_count - 2'd1;

        if (position != 10'd0 && position <= CRC_END)
            crc <= crc_next;

        case (state)
            // The candidate skipped last moves to the older entry, counted
            // from the new alignment, so a sample that repeats the sync word
            // and a chance match in another are both passed over.
            HUNT: begin
                if (hunt_match) begin
                    state          <= FIRST;
                    phase          <= match_phase;
                    position       <= 10'd1;
                    crc            <= 16'hFFFF;
                    frame_start    <= 1'b1;
                    older_count    <= skip_count;
                    older_phase    <= skip_phase;
                    older_position <= FRAME_CYCLES - position;
                end
            end

            default: begin
                if (position == 10'd0) begin
                    if (match) begin
                        crc         <= 16'hFFFF;
                        frame_start <= 1'b1;
                        check_good  <= 1'b1;
                        if (state == FIRST)
                            state <= SECOND;
                    end else begin
                        state        <= HUNT;
                        sync_missing <= state == LOCKED;
                        check_bad    <= state != FIRST;
                        skip_count   <= state != LOCKED ? 2'd3 : 2'd0;
                        skip_phase   <= phase;
                    end
                end

                if (position == CRC_END) begin
                    if (crc_next == 16'h0000) begin
                        check_good <= 1'b1;
                        if (state != FIRST) begin
                            state <= LOCKED;
                            post  <= 1'b1;
                        end
                    end else begin
                        state      <= HUNT;
                        crc_error  <= state == LOCKED;
                        check_bad  <= state != FIRST;
                        skip_count <= state != LOCKED ? 2'd3 : 2'd0;
                        skip_phase <= phase;
                    end
                end
            end
        endcase

        // Training has moved the sampling point, so the lane hunts afresh and
        // its old alignment raises no event.
        if (restart) begin
            state        <= HUNT;
            skip_count   <= 2'd0;
            older_count  <= 2'd0;
            frame_start  <= 1'b0;
            post         <= 1'b0;
            sync_missing <= 1'b0;
            crc_error    <= 1'b0;
            check_good   <= 1'b0;
            check_bad    <= 1'b0;
        end

        if (rst) begin
            state        <= HUNT;
            position     <= 10'd0;
            skip_count   <= 2'd0;
            older_count  <= 2'd0;
            frame_start  <= 1'b0;
            post         <= 1'b0;
            sync_missing <= 1'b0;
            crc_error    <= 1'b0;
            check_good   <= 1'b0;
            check_bad    <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Header and sample pairs
    // -------------------------------------------------------------------------

    reg [15:0] even_sample;

    always @(posedge clk) begin
        pair_valid <= 1'b0;

        if (state != HUNT && word_end) begin
            if (position == HEADER_END)
                header <= word;

            if (position >= SAMPLES_START && position < CRC_END) begin
                if (position[3])
                    pair_valid <= 1'b1;
                else
                    even_sample <= word;
                if (position[3]) begin
                    pair_data  <= {word, even_sample};
                    pair_index <= position[8:4] - 5'd1;
                end
            end
        end

        if (rst)
            pair_valid <= 1'b0;
    end

endmodule
