// =============================================================================
// link_rx.v : front-end link receiver
// =============================================================================

module link_rx (
    input  wire        clk_link,
    input  wire        rst_link,
    input  wire [9:0]  lane_bits,

    input  wire        clk_proc,
    input  wire        rst_proc,
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [31:0] frame_data,
    output wire        frame_last,
    output wire        link_locked,
    output reg         loss_event,
    output reg  [5:0]  loss_cause,
    output reg  [6:0]  fe_status,
    input  wire        link_pll_locked,
    output wire        link_clock_present,

    // delay and phase registers, clk_proc
    input  wire        control_write,
    input  wire [2:0]  control_address,
    input  wire [6:0]  control_wdata,
    output wire [31:0] control_rdata,
    output wire        rx_delay_move,
    output wire        rx_delay_direction,

    // lane delay cells and link PLL phase, clk_link
    output wire        delay_load_n,
    output wire [4:0]  delay_move,
    output wire [4:0]  delay_direction,
    output wire        phase_load,
    output wire        phase_step,
    output wire        phase_direction
);

    localparam [6:0] QUIET_LIMIT = 7'd74;
    localparam [7:0] LAST_WORD   = 8'd128;

    genvar lane;

    // =========================================================================
    // clk_link domain
    // =========================================================================

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    wire [4:0]   lane_frame_start;
    wire [4:0]   lane_pair_valid;
    wire [24:0]  lane_pair_index;
    wire [159:0] lane_pair_data;
    wire [4:0]   lane_post;
    wire [79:0]  lane_header;
    wire [4:0]   lane_locked;
    wire [4:0]   lane_sync_missing;
    wire [4:0]   lane_crc_error;
    wire [4:0]   lane_good;
    wire [4:0]   lane_bad;
    wire         lane_restart;
    wire         training;

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
            link_lane #(.SAMPLES(lane == 4 ? 48 : 52)) u_lane (
                .clk          (clk_link),
                .rst          (rst_link),
                .bits         (lane_bits[2*lane +: 2]),
                .restart      (lane_restart),
                .frame_start  (lane_frame_start[lane]),
                .pair_valid   (lane_pair_valid[lane]),
                .pair_index   (lane_pair_index[5*lane +: 5]),
                .pair_data    (lane_pair_data[32*lane +: 32]),
                .post         (lane_post[lane]),
                .header       (lane_header[16*lane +: 16]),
                .locked       (lane_locked[lane]),
                .sync_missing (lane_sync_missing[lane]),
                .crc_error    (lane_crc_error[lane]),
                .check_good   (lane_good[lane]),
                .check_bad    (lane_bad[lane])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Training
    // -------------------------------------------------------------------------

    wire [42:0]  settings_proc;
    wire [42:0]  settings;
    wire         settings_valid;
    wire         settings_in_reset;
    wire [34:0]  trained_taps;
    wire [5:0]   trained_phase;
    wire [79:0]  eye_map;
    wire         trained;
    wire [7:0]   trainings;

    link_training u_training (
        .clk               (clk_link),
        .rst               (rst_link),
        .lane_locked       (lane_locked),
        .lane_good         (lane_good),
        .lane_bad          (lane_bad),
        .training          (training),
        .lane_restart      (lane_restart),
        .settings_valid    (settings_valid),
        .settings_in_reset (settings_in_reset),
        .settings          (settings),
        .delay_load_n      (delay_load_n),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
        .phase_load        (phase_load),
        .phase_step        (phase_step),
        .phase_direction   (phase_direction),
        .taps              (trained_taps),
        .phase             (trained_phase),
        .eye_map           (eye_map),
        .trained           (trained),
        .trainings         (trainings)
    );

    // Lane frames and errors held during training
    wire [4:0] lane_post_open = lane_post & {5{!training}};
    wire [4:0] lane_sync_open = lane_sync_missing & {5{!training}};
    wire [4:0] lane_crc_open  = lane_crc_error & {5{!training}};

    // -------------------------------------------------------------------------
    // Frame assembly and link FIFO
    // -------------------------------------------------------------------------

    wire        fifo_wr_valid;
    wire [31:0] fifo_wr_data;
    wire [9:0]  fifo_wr_free;
    wire        fifo_wr_in_reset;
    wire        counter_gap;
    wire        overflow;

    link_assembly u_assembly (
        .clk               (clk_link),
        .rst               (rst_link),
        .lane_frame_start  (lane_frame_start),
        .lane_pair_valid   (lane_pair_valid),
        .lane_pair_index   (lane_pair_index),
        .lane_pair_data    (lane_pair_data),
        .lane_post         (lane_post_open),
        .lane_header       (lane_header),
        .lane_sync_missing (lane_sync_open),
        .lane_crc_error    (lane_crc_open),
        .fifo_valid        (fifo_wr_valid),
        .fifo_data         (fifo_wr_data),
        .fifo_free         (fifo_wr_free),
        .fifo_in_reset     (fifo_wr_in_reset),
        .counter_gap       (counter_gap),
        .overflow          (overflow)
    );

    wire        fifo_rd_valid;
    wire        fifo_rd_ready;
    wire [31:0] fifo_rd_data;
    wire        fifo_rd_in_reset;

    // Unused crossing outputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire        fifo_wr_ready;
    wire [9:0]  fifo_rd_fill;
    wire        events_src_in_reset;
    wire        events_dst_in_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_fifo (
        .wr_clk      (clk_link),
        .wr_rst      (rst_link),
        .wr_valid    (fifo_wr_valid),
        .wr_ready    (fifo_wr_ready),
        .wr_data     (fifo_wr_data),
        .wr_free     (fifo_wr_free),
        .wr_in_reset (fifo_wr_in_reset),
        .rd_clk      (clk_proc),
        .rd_rst      (rst_proc),
        .rd_busy     (1'b0),
        .rd_valid    (fifo_rd_valid),
        .rd_ready    (fifo_rd_ready),
        .rd_data     (fifo_rd_data),
        .rd_fill     (fifo_rd_fill),
        .rd_in_reset (fifo_rd_in_reset)
    );

    // -------------------------------------------------------------------------
    // Link loss events
    // -------------------------------------------------------------------------

    wire [3:0] link_events = {overflow, counter_gap, |lane_crc_open, |lane_sync_open};
    reg  [3:0] events_pending;
    wire       events_ready;
    wire       events_seen;
    wire [3:0] events_seen_cause;

    always @(posedge clk_link) begin
        if (rst_link)
            events_pending <= 4'd0;
        else if (|events_pending && events_ready)
            events_pending <= link_events;
        else
            events_pending <= events_pending | link_events;
    end

    handshake #(.WIDTH(4)) u_events (
        .src_clk      (clk_link),
        .src_rst      (rst_link),
        .src_valid    (|events_pending),
        .src_ready    (events_ready),
        .src_data     (events_pending),
        .src_in_reset (events_src_in_reset),
        .dst_clk      (clk_proc),
        .dst_rst      (rst_proc),
        .dst_valid    (events_seen),
        .dst_data     (events_seen_cause),
        .dst_in_reset (events_dst_in_reset)
    );

    // -------------------------------------------------------------------------
    // Delay and phase settings
    // -------------------------------------------------------------------------

    // Both values are repeated without pause, so each side sees the other's
    // registers within a few cycles and again after any reset.
    wire         state_valid;
    wire [130:0] state_proc;

    /* verilator lint_off UNUSEDSIGNAL */
    wire         settings_ready;
    wire         settings_src_in_reset;
    wire         state_ready;
    wire         state_src_in_reset;
    wire         state_dst_in_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    handshake #(.WIDTH(43)) u_settings (
        .src_clk      (clk_proc),
        .src_rst      (rst_proc),
        .src_valid    (1'b1),
        .src_ready    (settings_ready),
        .src_data     (settings_proc),
        .src_in_reset (settings_src_in_reset),
        .dst_clk      (clk_link),
        .dst_rst      (rst_link),
        .dst_valid    (settings_valid),
        .dst_data     (settings),
        .dst_in_reset (settings_in_reset)
    );

    handshake #(.WIDTH(131)) u_state (
        .src_clk      (clk_link),
        .src_rst      (rst_link),
        .src_valid    (1'b1),
        .src_ready    (state_ready),
        .src_data     ({training, trainings, trained, eye_map, trained_phase, trained_taps}),
        .src_in_reset (state_src_in_reset),
        .dst_clk      (clk_proc),
        .dst_rst      (rst_proc),
        .dst_valid    (state_valid),
        .dst_data     (state_proc),
        .dst_in_reset (state_dst_in_reset)
    );

    // -------------------------------------------------------------------------
    // Lane lock
    // -------------------------------------------------------------------------

    reg all_locked;

    always @(posedge clk_link) begin
        all_locked <= &lane_locked && !training && !rst_link;
    end

    // -------------------------------------------------------------------------
    // Clock beat
    // -------------------------------------------------------------------------

    // The beat has no reset, because rst_link is held while the beat is not
    // seen. A divide by eight keeps the sampled beat clear of aliasing against
    // a clk_proc of the same frequency.
    reg [2:0] beat;

    initial beat = 3'd0;

    always @(posedge clk_link) begin
        beat <= beat + 1'b1;
    end

    // =========================================================================
    // clk_proc domain
    // =========================================================================

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    link_control u_control (
        .clk                (clk_proc),
        .rst                (rst_proc),
        .write              (control_write),
        .address            (control_address),
        .wdata              (control_wdata),
        .rdata              (control_rdata),
        .settings           (settings_proc),
        .state_valid        (state_valid),
        .state              (state_proc),
        .rx_delay_move      (rx_delay_move),
        .rx_delay_direction (rx_delay_direction)
    );

    // -------------------------------------------------------------------------
    // Clock presence, PLL lock and lane lock
    // -------------------------------------------------------------------------

    wire beat_seen;
    wire pll_seen;
    wire locked_seen;

    sync_bit #(.STAGES(3)) u_beat (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (beat[2]),
        .q   (beat_seen)
    );

    sync_bit u_pll (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (link_pll_locked),
        .q   (pll_seen)
    );

    sync_bit u_locked (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (all_locked),
        .q   (locked_seen)
    );

    reg       beat_previous;
    reg [6:0] quiet;
    reg       present_previous;
    reg       pll_previous;

    assign link_clock_present = quiet != QUIET_LIMIT;
    assign link_locked        = locked_seen && pll_seen && link_clock_present;

    always @(posedge clk_proc) begin
        beat_previous    <= beat_seen;
        present_previous <= link_clock_present;
        pll_previous     <= pll_seen;

        if (beat_seen != beat_previous)
            quiet <= 7'd0;
        else if (quiet != QUIET_LIMIT)
            quiet <= quiet + 1'b1;

        // Start as present, so a processing reset does not reset clk_link
        // through the clock and reset block.
        if (rst_proc) begin
            quiet            <= 7'd0;
            present_previous <= 1'b0;
            pll_previous     <= 1'b0;
        end
    end

    wire clock_lost = present_previous && !link_clock_present;
    wire pll_lost   = pll_previous && !pll_seen;

    // -------------------------------------------------------------------------
    // Loss events
    // -------------------------------------------------------------------------

    reg  hold_previous;
    wire fifo_reset = fifo_rd_in_reset && !hold_previous;

    always @(posedge clk_proc) begin
        hold_previous <= fifo_rd_in_reset;
        loss_event    <= events_seen || clock_lost || pll_lost || fifo_reset;
        loss_cause    <= {fifo_reset || (events_seen && events_seen_cause[3]),
                          events_seen && events_seen_cause[2],
                          events_seen && events_seen_cause[1],
                          events_seen && events_seen_cause[0],
                          pll_lost,
                          clock_lost};

        if (rst_proc) begin
            hold_previous <= 1'b1;
            loss_event    <= 1'b0;
            loss_cause    <= 6'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Frame output
    // -------------------------------------------------------------------------

    // A FIFO reset in the middle of a frame empties the FIFO under the reader.
    // The frame is then completed with zero words, so the consumer keeps its
    // 129-word framing, and the ping carries the loss event raised with it.
    reg        out_valid;
    reg [31:0] out_data;
    reg        out_last;
    reg [7:0]  word;
    reg        padding;
    reg        loss_flag;

    wire       advance   = !out_valid || frame_ready;
    wire       load      = advance && (padding || fifo_rd_valid);
    wire [7:0] word_next = !load ? word : (word == LAST_WORD) ? 8'd0 : word + 1'b1;

    assign fifo_rd_ready = advance && !padding;
    assign frame_valid   = out_valid;
    assign frame_data    = out_data;
    assign frame_last    = out_last;

    always @(posedge clk_proc) begin
        word    <= word_next;
        padding <= (padding || fifo_rd_in_reset) && word_next != 8'd0;

        if (frame_ready)
            out_valid <= 1'b0;

        if (load) begin
            out_valid <= 1'b1;
            out_last  <= word == LAST_WORD;
            if (padding) begin
                out_data <= 32'd0;
            end else if (word == 8'd0) begin
                out_data  <= {fifo_rd_data[31:16], fifo_rd_data[15] | loss_flag, fifo_rd_data[14:0]};
                fe_status <= fifo_rd_data[22:16];
                loss_flag <= 1'b0;
            end else begin
                out_data <= fifo_rd_data;
            end
        end

        if (fifo_rd_in_reset || clock_lost || pll_lost)
            loss_flag <= 1'b1;

        if (rst_proc) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            word      <= 8'd0;
            padding   <= 1'b0;
            loss_flag <= 1'b1;
            fe_status <= 7'd0;
        end
    end

endmodule
