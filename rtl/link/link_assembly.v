// =============================================================================
// link_assembly.v : lane deskew by frame counter and frame assembly
// =============================================================================

module link_assembly (
    input  wire         clk,
    input  wire         rst,

    input  wire [4:0]   lane_frame_start,
    input  wire [4:0]   lane_pair_valid,
    input  wire [24:0]  lane_pair_index,
    input  wire [159:0] lane_pair_data,
    input  wire [4:0]   lane_post,
    input  wire [79:0]  lane_header,
    input  wire [4:0]   lane_sync_missing,
    input  wire [4:0]   lane_crc_error,

    output wire         fifo_valid,
    output wire [31:0]  fifo_data,
    input  wire [9:0]   fifo_free,
    input  wire         fifo_in_reset,

    output reg          counter_gap,
    output reg          overflow
);

    localparam [9:0] FRAME_WORDS = 10'd129;

    // -------------------------------------------------------------------------
    // Lane buffer
    // -------------------------------------------------------------------------

    // Every lane owns two frame banks of 26 sample pairs at {lane, bank, pair}.
    // Lanes share the write port in fixed slots of an eight-cycle round, which
    // is shorter than the sixteen cycles between pairs of one lane.

    reg [31:0] lane_memory [0:511];
    reg [31:0] read_word;

    reg [2:0]  slot;
    reg [4:0]  pending;
    reg [4:0]  write_bank;

    reg        write_enable;
    reg [8:0]  write_address;
    reg [31:0] write_data;

    always @(posedge clk) begin : write_slots
        integer lane;

        slot         <= slot + 1'b1;
        write_enable <= 1'b0;

        for (lane = 0; lane < 5; lane = lane + 1) begin
            if (slot == lane[2:0] && pending[lane]) begin
                pending[lane] <= 1'b0;
                write_enable  <= 1'b1;
                write_address <= {slot, write_bank[lane], lane_pair_index[5*lane +: 5]};
                write_data    <= lane_pair_data[32*lane +: 32];
            end
            if (lane_pair_valid[lane])
                pending[lane] <= 1'b1;
        end

        if (rst) begin
            slot    <= 3'd0;
            pending <= 5'd0;
        end
    end

    always @(posedge clk) begin
        if (write_enable)
            lane_memory[write_address] <= write_data;
    end

    // -------------------------------------------------------------------------
    // Posted frames
    // -------------------------------------------------------------------------

    reg [9:0]  posted;
    reg [79:0] posted_counter;
    reg [4:0]  newest;
    reg [7:0]  lane0_status [0:1];

    reg        busy;
    reg [4:0]  read_bank;

    reg        start_request;
    reg [4:0]  start_bank;
    reg        start_confirmed;

    // A new frame goes to the bank that does not hold the newest good frame,
    // unless the assembler is reading that bank.
    always @(posedge clk) begin : bank_choice
        integer lane;

        for (lane = 0; lane < 5; lane = lane + 1) begin
            if (lane_frame_start[lane]) begin
                if (busy && read_bank[lane] == !newest[lane]) begin
                    write_bank[lane]               <= newest[lane];
                    posted[2*lane + newest[lane]]  <= 1'b0;
                end else begin
                    write_bank[lane]               <= !newest[lane];
                    posted[2*lane + !newest[lane]] <= 1'b0;
                end
            end

            if (lane_post[lane]) begin
                posted[2*lane + write_bank[lane]]                  <= 1'b1;
                posted_counter[8*(2*lane + write_bank[lane]) +: 8] <= lane_header[16*lane+8 +: 8];
                newest[lane]                                       <= write_bank[lane];
            end

            if (start_confirmed)
                posted[2*lane + start_bank[lane]] <= 1'b0;
        end

        if (lane_post[0])
            lane0_status[write_bank[0]] <= lane_header[7:0];

        if (rst) begin
            posted     <= 10'd0;
            newest     <= 5'd0;
            write_bank <= 5'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Counter match
    // -------------------------------------------------------------------------

    // Lane 0 offers each of its two banks in turn. The other lanes must hold a
    // good frame with the same counter in either bank.
    reg        scan;
    reg [4:0]  match_bank;
    reg [4:0]  match_lane;
    wire [7:0] candidate = posted_counter[8*scan +: 8];

    always @(*) begin : counter_match
        integer lane;

        match_bank[0] = scan;
        match_lane[0] = posted[{3'd0, scan}];
        for (lane = 1; lane < 5; lane = lane + 1) begin
            match_bank[lane] = posted[2*lane + 1] && posted_counter[8*(2*lane + 1) +: 8] == candidate;
            match_lane[lane] = match_bank[lane] ||
                               (posted[2*lane] && posted_counter[8*(2*lane) +: 8] == candidate);
        end
    end

    reg [7:0] start_counter;
    reg [7:0] start_status;

    always @(posedge clk) begin
        scan          <= !scan;
        start_request <= &match_lane && !busy && !start_request;
        start_bank    <= match_bank;
        start_counter <= candidate;
        start_status  <= lane0_status[scan];

        if (rst) begin
            scan          <= 1'b0;
            start_request <= 1'b0;
        end
    end

    // A frame start between the match and this cycle may have taken a bank
    // back, so the match is confirmed before the frame is accepted.
    always @(*) begin : match_confirm
        integer lane;

        start_confirmed = start_request;
        for (lane = 0; lane < 5; lane = lane + 1)
            if (!posted[2*lane + start_bank[lane]])
                start_confirmed = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Frame writer
    // -------------------------------------------------------------------------

    reg        loss_pending;
    reg [7:0]  previous_counter;
    reg        previous_valid;

    reg        header_write;
    reg [31:0] header_word;
    reg        reading;
    reg [2:0]  read_lane;
    reg [4:0]  read_pair;
    reg        data_write;
    reg        room_seen;

    wire lane_loss = |lane_sync_missing || |lane_crc_error;
    wire gap       = previous_valid && start_counter != previous_counter + 8'd1;
    wire room      = room_seen && !fifo_in_reset;
    wire last_pair = read_pair == ((read_lane == 3'd4) ? 5'd23 : 5'd25);

    always @(posedge clk) begin
        read_word <= lane_memory[{read_lane, read_bank[read_lane], read_pair}];
    end

    // The room check is one cycle old. That is safe, because a frame is never
    // accepted in the cycle after the last write of the frame before it.
    always @(posedge clk) begin
        room_seen <= fifo_free >= FRAME_WORDS;
    end

    always @(posedge clk) begin
        counter_gap  <= 1'b0;
        overflow     <= 1'b0;
        header_write <= 1'b0;
        data_write   <= reading;

        if (lane_loss)
            loss_pending <= 1'b1;

        if (start_confirmed) begin
            if (room) begin
                busy             <= 1'b1;
                reading          <= 1'b1;
                read_lane        <= 3'd0;
                read_pair        <= 5'd0;
                read_bank        <= start_bank;
                header_write     <= 1'b1;
                header_word      <= {start_counter, start_status, loss_pending | gap, 15'd0};
                loss_pending     <= lane_loss;
                counter_gap      <= gap;
                previous_counter <= start_counter;
                previous_valid   <= 1'b1;
            end else begin
                overflow     <= !fifo_in_reset;
                loss_pending <= 1'b1;
            end
        end

        if (reading) begin
            read_pair <= last_pair ? 5'd0 : read_pair + 1'b1;
            if (last_pair) begin
                if (read_lane == 3'd4)
                    reading <= 1'b0;
                else
                    read_lane <= read_lane + 1'b1;
            end
        end

        if (data_write && !reading)
            busy <= 1'b0;

        if (fifo_in_reset) begin
            busy           <= 1'b0;
            reading        <= 1'b0;
            header_write   <= 1'b0;
            data_write     <= 1'b0;
            loss_pending   <= 1'b1;
            previous_valid <= 1'b0;
        end

        if (rst) begin
            busy           <= 1'b0;
            reading        <= 1'b0;
            header_write   <= 1'b0;
            data_write     <= 1'b0;
            counter_gap    <= 1'b0;
            overflow       <= 1'b0;
            loss_pending   <= 1'b1;
            previous_valid <= 1'b0;
        end
    end

    assign fifo_valid = (header_write || data_write) && !fifo_in_reset;
    assign fifo_data  = header_write ? header_word : read_word;

endmodule
