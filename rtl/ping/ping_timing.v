// =============================================================================
// ping_timing.v : trigger, output periods, ping state and loss checks
// =============================================================================

module ping_timing (
    input  wire        clk,
    input  wire        rst,

    // conditioning: period_form pulses in the cycle after header_valid
    input  wire        header_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] header,         // marker, loss and replay bits only
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         period_form,
    output reg  [47:0] period_desc,

    // trigger
    input  wire        ext_sync,
    output reg         fe_trigger,

    // registers
    input  wire        imaging_enable,
    input  wire        internal_trigger,
    input  wire [31:0] ping_period,
    input  wire [15:0] range_samples,

    // loss events
    input  wire        link_loss_event,
    input  wire [5:0]  link_loss_cause,
    output reg         loss_event,
    output reg  [7:0]  loss_cause,
    output reg  [31:0] ping_count,

    // packet builder: status of an empty ping started without frames, or
    // the next output of a ping cut by a silent link
    output reg         outage_valid,
    output reg  [15:0] outage_ping,
    output reg  [15:0] outage_range,
    output reg         outage_send
);

    localparam [6:0]  TRIGGER_CYCLES = 7'd74;        // 1 us
    localparam [5:0]  MARKER_FRAMES  = 6'd63;        // 64th header after a trigger
    localparam [6:0]  CLEAN_FRAMES   = 7'd65;        // marker frame and 64 before it
    localparam [17:0] INTERVAL_LOW   = 18'd147306;   // 256 frames, 147,456 - 150
    localparam [17:0] INTERVAL_HIGH  = 18'd147606;   // 256 frames, 147,456 + 150
    localparam [9:0]  PACED_GAP      = 10'd566;      // pacing limit 564, steady state 576
    localparam [15:0] OUTAGE_CYCLES  = 16'd36864;    // 64 frame times without a header
    localparam [14:0] SILENCE_CYCLES = 15'd18432;    // 32 frame times without a header

    wire marker      = header[23];
    wire header_loss = header[15];
    wire replay      = header[14];

    // =========================================================================
    // Trigger
    // =========================================================================

    // The synchronizer resets high, so a sync input held high through reset
    // gives no trigger.
    wire sync_level;
    reg  sync_last;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ext_sync_sync (
        .clk (clk),
        .rst (rst),
        .d   (ext_sync),
        .q   (sync_level)
    );

    reg  [31:0] period_frames;
    reg  [6:0]  pulse_count;

    wire [32:0] period_next     = {1'b0, period_frames} + 33'd1;
    wire        period_due      = header_valid & (period_next >= {1'b0, ping_period});
    wire        sync_rise       = sync_level & ~sync_last;
    wire        trigger_request = imaging_enable & (internal_trigger ? period_due : sync_rise);
    wire        trigger_fire    = trigger_request & ~fe_trigger;

    always @(posedge clk) begin
        if (rst) begin
            sync_last     <= 1'b1;
            period_frames <= 32'd0;
            fe_trigger    <= 1'b0;
            pulse_count   <= 7'd0;
        end else begin
            sync_last <= sync_level;

            if (~internal_trigger | ~imaging_enable)
                period_frames <= 32'd0;
            else if (header_valid)
                period_frames <= period_due ? 32'd0 : period_next[31:0];

            if (trigger_fire) begin
                fe_trigger  <= 1'b1;
                pulse_count <= TRIGGER_CYCLES - 7'd1;
            end else if (pulse_count != 7'd0) begin
                pulse_count <= pulse_count - 7'd1;
            end else begin
                fe_trigger <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------- marker
    reg        waiting;
    reg [5:0]  wait_frames;
    reg [15:0] quiet_cycles;

    wire marker_missing = header_valid & waiting & ~marker & (wait_frames == MARKER_FRAMES);

    // A link that delivers no frames would hold the wait open for good, so
    // the wait also ends after 64 frame times without a header.
    wire outage = waiting & ~header_valid & (quiet_cycles == OUTAGE_CYCLES - 16'd1);

    always @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
        end else if (trigger_fire) begin
            waiting      <= 1'b1;
            wait_frames  <= 6'd0;
            quiet_cycles <= 16'd0;
        end else if (header_valid & waiting) begin
            if (marker | (wait_frames == MARKER_FRAMES))
                waiting <= 1'b0;
            wait_frames  <= wait_frames + 6'd1;
            quiet_cycles <= 16'd0;
        end else if (waiting) begin
            if (outage)
                waiting <= 1'b0;
            quiet_cycles <= quiet_cycles + 16'd1;
        end
    end

    // =========================================================================
    // Frame interval
    // =========================================================================

    // A window runs from a header to the 256th header after it. A loss event
    // ends the window and the next header starts a new one.
    reg        armed;
    reg [7:0]  window_frames;
    reg [17:0] window_cycles;
    reg [9:0]  header_gap;

    // Frames queued behind a reset or a stall leave at the pacing limit and
    // say nothing about the front end's clock, so such a header restarts the
    // window instead of closing it.
    wire paced          = header_valid & (header_gap <= PACED_GAP);
    wire window_end     = header_valid & armed & (window_frames == 8'd255);
    wire window_overrun = armed & (window_cycles > INTERVAL_HIGH);
    wire interval_event = window_overrun | (window_end & ~paced & (window_cycles < INTERVAL_LOW));
    wire loss_now       = link_loss_event | interval_event | outage
                        | (header_valid & (header_loss | marker_missing));

    always @(posedge clk)
        if (rst | header_valid)
            header_gap <= 10'd1;
        else if (~&header_gap)
            header_gap <= header_gap + 10'd1;

    always @(posedge clk) begin
        if (rst | loss_now) begin
            armed <= 1'b0;
        end else if (header_valid) begin
            armed <= 1'b1;
            if (~armed | window_end | paced) begin
                window_frames <= 8'd0;
                window_cycles <= 18'd1;
            end else begin
                window_frames <= window_frames + 8'd1;
                window_cycles <= window_cycles + 18'd1;
            end
        end else if (armed) begin
            window_cycles <= window_cycles + 18'd1;
        end
    end

    // =========================================================================
    // Output periods and ping state
    // =========================================================================

    // At the header of frame n the period of frame n-1 is decided from the
    // state of frame n-1, and the state then moves on to frame n. Events
    // between two headers count against the later frame. The loss bit of
    // header n also counts against frame n-1, because a reset that empties
    // the link FIFO or the replay FIFO completes frame n-1 with zero words
    // and sets the bit in the next header only.
    reg        have_frame;
    reg        frame_odd;
    reg        frame_replay;
    reg        started;
    reg        flagged;
    reg        loss_pending;
    reg [15:0] ping_number;
    reg [15:0] range_next;
    reg [6:0]  good_frames;
    reg        flag_sent;

    wire       frame_bad  = header_loss | loss_pending | link_loss_event | marker_missing;
    wire [6:0] good_after = frame_bad ? 7'd0
                          : (good_frames == CLEAN_FRAMES) ? CLEAN_FRAMES : good_frames + 7'd1;
    wire       form       = have_frame & ~marker & ~frame_odd;
    wire       form_flag  = flagged | header_loss;
    wire       ping_begin = header_valid ? (marker | marker_missing) : outage;

    // status of an empty ping, and a flagged output sent to the builder
    wire outage_status  = outage & imaging_enable & (range_samples != 16'd0);
    wire flagged_output = form & started & form_flag & imaging_enable & (range_next < range_samples);

    // ---------------------------------------------------------------- silence
    // No header for 32 frame times flags the ping in progress from its next
    // output, so its open packet never waits for the link to return. It
    // always comes before the outage timeout, which counts 64 frame times
    // from the same header at the earliest.
    reg [14:0] silent_cycles;
    reg        silent;

    wire silent_end = ~silent & ~header_valid & (silent_cycles == SILENCE_CYCLES - 15'd1);
    wire silence    = silent_end & started;

    // A ping flagged after its last output, for example by a sync error that
    // a leading lane sees before a lagging lane delivers the frame, has not
    // yet sent its flag. The hand-over is therefore decided by flag_sent,
    // not by flagged, and the builder drops a repeated one.
    wire cut_ping   = silence & ~flag_sent;

    always @(posedge clk) begin
        if (rst | header_valid) begin
            silent_cycles <= 15'd0;
            silent        <= 1'b0;
        end else if (~silent) begin
            silent_cycles <= silent_cycles + 15'd1;
            silent        <= silent_end;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            period_form  <= 1'b0;
            period_desc  <= 48'd0;
            have_frame   <= 1'b0;
            frame_odd    <= 1'b0;
            frame_replay <= 1'b0;
            started      <= 1'b0;
            flagged      <= 1'b0;
            loss_pending <= 1'b0;
            ping_number  <= 16'd0;
            range_next   <= 16'd0;
            good_frames  <= 7'd0;
            ping_count   <= 32'd0;
            flag_sent    <= 1'b0;
        end else begin
            period_form <= header_valid & form;

            if (header_valid) begin
                period_desc <= {12'd0,
                                frame_replay,
                                started & form_flag,
                                started & (range_next == 16'd0),
                                started & imaging_enable & (range_next < range_samples),
                                ping_number,
                                range_next};

                have_frame   <= 1'b1;
                frame_odd    <= ~marker & have_frame & ~frame_odd;
                frame_replay <= replay;
                good_frames  <= good_after;
            end

            // An empty ping begun by an outage keeps the decimation phase
            // and owns the outputs decided once frames return.
            if (ping_begin) begin
                started     <= 1'b1;
                ping_number <= started ? ping_number + 16'd1 : 16'd0;
                range_next  <= 16'd0;
                flagged     <= outage | marker_missing | (good_after != CLEAN_FRAMES);
                ping_count  <= ping_count + 32'd1;
                flag_sent   <= outage_status;
            end else if (header_valid) begin
                if (form & started & (range_next != 16'hFFFF))
                    range_next <= range_next + 16'd1;
                flagged <= flagged | frame_bad;
            end else if (silence) begin
                flagged <= 1'b1;
            end

            // flag carried to the packet builder
            if (~ping_begin & ((header_valid & flagged_output) | cut_ping))
                flag_sent <= 1'b1;

            if (header_valid)
                loss_pending <= interval_event;
            else if (link_loss_event | interval_event | outage | silence)
                loss_pending <= 1'b1;
        end
    end

    // =========================================================================
    // Loss events
    // =========================================================================

    always @(posedge clk) begin
        loss_event <= ~rst & (link_loss_event | marker_missing | outage | interval_event);
        loss_cause <= {interval_event, marker_missing | outage,
                       link_loss_event ? link_loss_cause : 6'd0};
    end

    // The packet builder sends the status of the empty ping, because no
    // output of it reaches the builder while the link is down. A silent link
    // hands over the next output of a ping whose flag has not reached the
    // builder, which the builder takes as flagged when it is sent and as the
    // end of the ping otherwise.
    always @(posedge clk) begin
        outage_valid <= ~rst & (outage_status | cut_ping);
        if (outage) begin
            outage_ping  <= started ? ping_number + 16'd1 : 16'd0;
            outage_range <= 16'd0;
            outage_send  <= 1'b1;
        end else begin
            outage_ping  <= ping_number;
            outage_range <= range_next;
            outage_send  <= imaging_enable & (range_next < range_samples);
        end
    end

endmodule
