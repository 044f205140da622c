// =============================================================================
// conditioning.v : element demodulation, decimating filter and trims
// =============================================================================

module conditioning #(
    parameter TAPS_FILE = "rtl/mem/filter_taps.hex"
) (
    input  wire        clk,
    input  wire        rst,

    // frame stream
    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire [31:0] frame_data,
    input  wire        frame_last,

    // ping timing: period_form pulses in the cycle after header_valid
    output reg         header_valid,
    output reg  [31:0] header,
    input  wire        period_form,
    input  wire [47:0] period_desc,

    // snapshot bus
    output reg         snap_valid,
    output reg  [7:0]  snap_element,
    output reg  [31:0] snap_data,
    output reg         snap_commit,
    output reg  [47:0] snap_desc,

    // trim registers
    input  wire        trim_write,
    input  wire        trim_read,
    input  wire [8:0]  trim_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] trim_wdata,     // trims are 18 bits
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         trim_ack,
    output reg  [31:0] trim_rdata
);

    localparam [9:0]  FRAME_SPACING = 10'd564;
    localparam [38:0] ROUND_BIAS    = 39'd32768;
    localparam [17:0] TRIM_UNITY    = 18'd65536;

    function [15:0] clamp16;
        input [22:0] value;
        begin
            if (value[22:15] == {8{value[22]}})
                clamp16 = value[15:0];
            else
                clamp16 = {value[22], {15{~value[22]}}};
        end
    endfunction

    // =========================================================================
    // Trim store initialization
    // =========================================================================

    // The trim store is an EBR, so its reset values are written one entry per
    // cycle after every reset. Frames and trim requests wait for 512 cycles.
    reg  [9:0] init_count;
    wire       init_busy = ~init_count[9];

    always @(posedge clk) begin
        if (rst)
            init_count <= 10'd0;
        else if (init_busy)
            init_count <= init_count + 10'd1;
    end

    // =========================================================================
    // Frame intake
    // =========================================================================

    reg        in_body;
    reg [7:0]  word_count;
    reg [9:0]  pace_count;
    reg [5:0]  frame_slot;
    reg [1:0]  frame_phase;
    reg [95:0] line_buffer;

    assign frame_ready = ~rst & ~init_busy & (in_body | pace_count == 10'd0);

    wire take_header = frame_valid & frame_ready & ~in_body;
    wire take_word   = frame_valid & frame_ready & in_body;

    always @(posedge clk) begin
        header_valid <= take_header;
        if (take_header)
            header <= frame_data;
        if (take_word)
            line_buffer <= {frame_data, line_buffer[95:32]};

        if (rst) begin
            in_body    <= 1'b0;
            word_count <= 8'd0;
            pace_count <= 10'd0;
            frame_slot <= 6'd63;
        end else begin
            if (pace_count != 10'd0)
                pace_count <= pace_count - 10'd1;

            if (take_header) begin
                in_body     <= ~frame_last;
                word_count  <= 8'd0;
                pace_count  <= FRAME_SPACING - 10'd1;
                frame_slot  <= frame_slot + 6'd1;
                frame_phase <= frame_data[25:24];
            end

            if (take_word) begin
                if (frame_last)
                    in_body <= 1'b0;
                if (~word_count[7])
                    word_count <= word_count + 8'd1;
            end
        end
    end

    // =========================================================================
    // Frame history
    // =========================================================================

    // 64 frame slots of 32 lines, each line eight elements and the frame
    // counter phase. Slot n mod 64 holds frame n, so the 32 frames of an
    // output stay intact while the next two frames are written.
    reg          history_write;
    reg  [10:0]  history_write_address;
    reg  [129:0] history_write_data;

    always @(posedge clk) begin
        history_write         <= take_word & (word_count[1:0] == 2'd3) & ~word_count[7];
        history_write_address <= {frame_slot, word_count[6:2]};
        history_write_data    <= {frame_phase, frame_data, line_buffer};
    end

    (* ram_style = "block" *) reg [129:0] history [0:2047];

    always @(posedge clk) begin
        if (history_write)
            history[history_write_address] <= history_write_data;
    end

    // =========================================================================
    // Filter sequencer
    // =========================================================================

    // Each of the 32 groups of eight elements takes 32 tap cycles and one gap
    // cycle, in which the accumulators are captured and cleared.
    reg        decide;
    reg        run;
    reg [5:0]  newest_slot;
    reg [4:0]  group;
    reg [5:0]  position;
    reg [47:0] run_desc;

    always @(posedge clk) begin
        decide <= header_valid & ~rst;

        if (rst) begin
            run <= 1'b0;
        end else if (decide & period_form) begin
            run         <= 1'b1;
            group       <= 5'd0;
            position    <= 6'd0;
            newest_slot <= frame_slot - 6'd1;
            run_desc    <= period_desc;
        end else if (run) begin
            if (position[5]) begin
                position <= 6'd0;
                group    <= group + 5'd1;
                if (group == 5'd31)
                    run <= 1'b0;
            end else begin
                position <= position + 6'd1;
            end
        end
    end

    wire [10:0] read_address = {newest_slot - {1'b0, position[4:0]}, group};

    // ---------------------------------------------------------------- taps
    // The taps file holds five hex digits per tap, so entries are read 20 bits
    // wide and the low 18 bits are used.
    (* rom_style = "logic" *) reg [19:0] tap_table [0:31];

    // The mix sign is applied by negating the tap, and -131072 has no
    // negation in 18 bits, so a table holding it is refused at load.
`ifndef SYNTHESIS
    integer tap_index;
`endif

    initial begin
        $readmemh(TAPS_FILE, tap_table);
`ifndef SYNTHESIS
        for (tap_index = 0; tap_index < 32; tap_index = tap_index + 1)
            if (tap_table[tap_index][17:0] == 18'h20000) begin
                $display("ERROR: %0s: tap %0d is -131072", TAPS_FILE, tap_index);
                $finish;
            end
`endif
    end

    // ---------------------------------------------------------------- read
    reg [129:0] history_data;
    reg         tap_valid_1, gap_1;
    reg [4:0]   group_1;
    reg [17:0]  tap_1;

    always @(posedge clk) begin
        history_data <= history[read_address];
        tap_1        <= tap_table[position[4:0]][17:0];
        group_1      <= group;
        tap_valid_1  <= ~rst & run & ~position[5];
        gap_1        <= ~rst & run & position[5];
    end

    // ---------------------------------------------------------------- mix
    // Phase 0 and 2 feed I, 1 and 3 feed Q, and 1 and 2 are negated. The
    // sign is taken on the tap, which holds for every tap above -131072.
    reg               tap_valid_2, gap_2, to_q_2;
    reg [4:0]         group_2;
    reg signed [17:0] coefficient;

    always @(posedge clk) begin
        tap_valid_2 <= ~rst & tap_valid_1;
        gap_2       <= ~rst & gap_1;
        group_2     <= group_1;
        to_q_2      <= history_data[128];
        coefficient <= (history_data[129] ^ history_data[128]) ? -tap_1 : tap_1;
    end

    reg       tap_valid_3, gap_3, to_q_3;
    reg [4:0] group_3;

    always @(posedge clk) begin
        tap_valid_3 <= ~rst & tap_valid_2;
        gap_3       <= ~rst & gap_2;
        group_3     <= group_2;
        to_q_3      <= to_q_2;
    end

    // ---------------------------------------------------------------- lanes
    wire [8*46-1:0] captured_lanes;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            reg signed [15:0] sample;
            reg signed [33:0] product;
            reg        [38:0] sum_i, sum_q;
            reg        [45:0] captured;

            always @(posedge clk) begin
                sample  <= history_data[16*lane +: 16];
                product <= sample * coefficient;

                // Sums start at 2^15, so the rounding of rnd16 is a bit select.
                if (rst | gap_3)
                    sum_i <= ROUND_BIAS;
                else if (tap_valid_3 & ~to_q_3)
                    sum_i <= sum_i + {{5{product[33]}}, product};

                if (rst | gap_3)
                    sum_q <= ROUND_BIAS;
                else if (tap_valid_3 & to_q_3)
                    sum_q <= sum_q + {{5{product[33]}}, product};

                if (gap_3)
                    captured <= {sum_q[38:16], sum_i[38:16]};
            end

            assign captured_lanes[46*lane +: 46] = captured;
        end
    endgenerate

    // =========================================================================
    // Trim store
    // =========================================================================

    reg        write_pending, read_pending;
    reg [8:0]  write_address, read_request_address;
    reg [17:0] write_value;

    wire        write_issue = write_pending & ~init_busy;
    wire        trim_store_write = init_busy | write_issue;
    wire [8:0]  trim_store_address = init_busy ? init_count[8:0] : write_address;
    wire [17:0] trim_store_value = init_busy ? (init_count[0] ? 18'd0 : TRIM_UNITY) : write_value;

    (* ram_style = "block" *) reg [17:0] trim_store [0:511];

    always @(posedge clk) begin
        if (trim_store_write)
            trim_store[trim_store_address] <= trim_store_value;
    end

    // =========================================================================
    // Trim multiplier
    // =========================================================================

    // After each capture the eight lanes pass one every four cycles: real
    // trim read, imaginary trim read, then two cycles left for register reads.
    reg       serial_run;
    reg [4:0] serial_position;
    reg [4:0] serial_group;

    always @(posedge clk) begin
        if (rst) begin
            serial_run <= 1'b0;
        end else if (gap_3) begin
            serial_run      <= 1'b1;
            serial_position <= 5'd0;
            serial_group    <= group_3;
        end else if (serial_run) begin
            serial_position <= serial_position + 5'd1;
            if (serial_position == 5'd31)
                serial_run <= 1'b0;
        end
    end

    wire [2:0]  serial_lane    = serial_position[4:2];
    wire [1:0]  serial_step    = serial_position[1:0];
    wire [7:0]  serial_element = {serial_group, serial_lane};
    wire        trim_fetch     = serial_run & ~serial_step[1];
    wire [45:0] serial_sums    = captured_lanes[46*serial_lane +: 46];

    wire       read_issue = read_pending & ~init_busy & ~trim_fetch;
    wire [8:0] trim_read_address = trim_fetch ? {serial_element, serial_step[0]}
                                              : read_request_address;

    reg [17:0] trim_data;
    reg        read_done;

    always @(posedge clk) begin
        trim_data <= trim_store[trim_read_address];
        read_done <= ~rst & read_issue;
    end

    // ---------------------------------------------------------------- operands
    reg [17:0]        real_trim;
    reg               operand_valid;
    reg [7:0]         operand_element;
    reg signed [15:0] filtered_i, filtered_q;
    reg signed [17:0] trim_i, trim_q;

    always @(posedge clk) begin
        if (serial_step == 2'd1)
            real_trim <= trim_data;

        operand_valid <= ~rst & serial_run & (serial_step == 2'd2);
        if (serial_step == 2'd2) begin
            operand_element <= serial_element;
            filtered_i      <= clamp16(serial_sums[22:0]);
            filtered_q      <= clamp16(serial_sums[45:23]);
            trim_i          <= real_trim;
            trim_q          <= trim_data;
        end
    end

    // ---------------------------------------------------------------- products
    reg               product_valid;
    reg [7:0]         product_element;
    reg signed [33:0] product_ii, product_qq, product_iq, product_qi;

    always @(posedge clk) begin
        product_valid   <= ~rst & operand_valid;
        product_element <= operand_element;
        product_ii      <= filtered_i * trim_i;
        product_qq      <= filtered_q * trim_q;
        product_iq      <= filtered_i * trim_q;
        product_qi      <= filtered_q * trim_i;
    end

    // ---------------------------------------------------------------- sums
    // The low 16 bits are rounded off.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [34:0] rounded_i = product_ii - product_qq + 35'sd32768;
    wire signed [34:0] rounded_q = product_iq + product_qi + 35'sd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    reg        trimmed_valid;
    reg [7:0]  trimmed_element;
    reg [18:0] trimmed_i, trimmed_q;

    always @(posedge clk) begin
        trimmed_valid   <= ~rst & product_valid;
        trimmed_element <= product_element;
        trimmed_i       <= rounded_i[34:16];
        trimmed_q       <= rounded_q[34:16];
    end

    // =========================================================================
    // Snapshot bus
    // =========================================================================

    always @(posedge clk) begin
        snap_valid   <= ~rst & trimmed_valid;
        snap_element <= trimmed_element;
        snap_data    <= {clamp16({{4{trimmed_q[18]}}, trimmed_q}),
                         clamp16({{4{trimmed_i[18]}}, trimmed_i})};
        snap_commit  <= ~rst & snap_valid & (snap_element == 8'd255);
        snap_desc    <= run_desc;
    end

    // =========================================================================
    // Trim registers
    // =========================================================================

    // One request at a time. Writes complete in two cycles and reads in three
    // to five, or after the trim store initialization.
    always @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            read_pending  <= 1'b0;
            trim_ack      <= 1'b0;
        end else begin
            if (trim_write) begin
                write_pending <= 1'b1;
                write_address <= trim_addr;
                write_value   <= trim_wdata[17:0];
            end else if (write_issue) begin
                write_pending <= 1'b0;
            end

            if (trim_read) begin
                read_pending         <= 1'b1;
                read_request_address <= trim_addr;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end

            trim_ack <= write_issue | read_done;
        end

        if (read_done)
            trim_rdata <= {{14{trim_data[17]}}, trim_data};
    end

endmodule
