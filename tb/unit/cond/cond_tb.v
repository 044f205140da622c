// =============================================================================
// cond_tb.v : conditioning and ping timing unit testbench
// =============================================================================

`timescale 1ps / 1ps

module cond_tb;

    parameter TAPS_FILE = "rtl/mem/filter_taps.hex";
    parameter STALL_SEED = 1;

    // Inputs change and outputs are logged on the falling edge. Cycle k runs
    // from rising edge k to rising edge k + 1, and the log names each line by
    // the cycle in which it was seen.
    reg     clk = 1'b0;
    integer cycle = 0;

    always #6782 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // =========================================================================
    // Device under test
    // =========================================================================

    reg         rst = 1'b1;
    reg         frame_valid = 1'b0;
    reg  [31:0] frame_data = 32'd0;
    reg         frame_last = 1'b0;
    wire        frame_ready;
    wire        header_valid;
    wire [31:0] header;
    wire        period_form;
    wire [47:0] period_desc;
    wire        snap_valid;
    wire [7:0]  snap_element;
    wire [31:0] snap_data;
    wire        snap_commit;
    wire [47:0] snap_desc;
    reg         trim_write = 1'b0;
    reg         trim_read = 1'b0;
    reg  [8:0]  trim_addr = 9'd0;
    reg  [31:0] trim_wdata = 32'd0;
    wire        trim_ack;
    wire [31:0] trim_rdata;
    reg         ext_sync = 1'b0;
    wire        fe_trigger;
    reg         imaging_enable = 1'b1;
    reg         internal_trigger = 1'b0;
    reg  [31:0] ping_period = 32'd12800;
    reg  [15:0] range_samples = 16'd4096;
    reg         link_loss_event = 1'b0;
    reg  [5:0]  link_loss_cause = 6'd0;
    wire        loss_event;
    wire [7:0]  loss_cause;
    wire [31:0] ping_count;
    wire        outage_valid;
    wire [15:0] outage_ping;
    wire [15:0] outage_range;
    wire        outage_send;

    conditioning #(.TAPS_FILE(TAPS_FILE)) conditioning (
        .clk          (clk),
        .rst          (rst),
        .frame_valid  (frame_valid),
        .frame_ready  (frame_ready),
        .frame_data   (frame_data),
        .frame_last   (frame_last),
        .header_valid (header_valid),
        .header       (header),
        .period_form  (period_form),
        .period_desc  (period_desc),
        .snap_valid   (snap_valid),
        .snap_element (snap_element),
        .snap_data    (snap_data),
        .snap_commit  (snap_commit),
        .snap_desc    (snap_desc),
        .trim_write   (trim_write),
        .trim_read    (trim_read),
        .trim_addr    (trim_addr),
        .trim_wdata   (trim_wdata),
        .trim_ack     (trim_ack),
        .trim_rdata   (trim_rdata)
    );

    ping_timing ping_timing (
        .clk              (clk),
        .rst              (rst),
        .header_valid     (header_valid),
        .header           (header),
        .period_form      (period_form),
        .period_desc      (period_desc),
        .ext_sync         (ext_sync),
        .fe_trigger       (fe_trigger),
        .imaging_enable   (imaging_enable),
        .internal_trigger (internal_trigger),
        .ping_period      (ping_period),
        .range_samples    (range_samples),
        .link_loss_event  (link_loss_event),
        .link_loss_cause  (link_loss_cause),
        .loss_event       (loss_event),
        .loss_cause       (loss_cause),
        .ping_count       (ping_count),
        .outage_valid     (outage_valid),
        .outage_ping      (outage_ping),
        .outage_range     (outage_range),
        .outage_send      (outage_send)
    );

    // =========================================================================
    // Case files
    // =========================================================================

    reg [8*256-1:0] frames_name, events_name, registers_name, log_name;
    integer frames_file, events_file, registers_file, log_file;

    initial begin
        if (!$value$plusargs("frames=%s", frames_name) ||
            !$value$plusargs("events=%s", events_name) ||
            !$value$plusargs("registers=%s", registers_name) ||
            !$value$plusargs("log=%s", log_name)) begin
            $display("cond_tb: missing +frames, +events, +registers or +log");
            $finish;
        end
        frames_file    = $fopen(frames_name, "r");
        events_file    = $fopen(events_name, "r");
        registers_file = $fopen(registers_name, "r");
        log_file       = $fopen(log_name, "w");
        if (frames_file == 0 || events_file == 0 || registers_file == 0 || log_file == 0) begin
            $display("cond_tb: cannot open a case file");
            $finish;
        end
    end

    // =========================================================================
    // Timed events
    // =========================================================================

    // C cycle enable internal period range : registers
    // S cycle length                       : ext_sync high
    // L cycle cause                        : link loss event
    // X cycle length                       : reset
    // E cycle                              : end
    reg [7:0] event_kind;
    integer   event_cycle, event_a, event_b, event_c, event_d, scanned;
    reg       event_loaded = 1'b0;
    reg       events_done = 1'b0;
    integer   sync_until = 0;
    integer   reset_until = 10;

    task load_event;
        begin
            scanned = $fscanf(events_file, " %c %d", event_kind, event_cycle);
            if (scanned != 2) begin
                events_done  = 1'b1;
                event_loaded = 1'b0;
            end else begin
                event_loaded = 1'b1;
                case (event_kind)
                    "C": scanned = $fscanf(events_file, " %d %d %d %d", event_a, event_b, event_c, event_d);
                    "S", "L", "X": scanned = $fscanf(events_file, " %d", event_a);
                    "E": scanned = 1;
                    default: begin
                        $display("cond_tb: bad event %c", event_kind);
                        $finish;
                    end
                endcase
            end
        end
    endtask

    task run_events;
        begin
            link_loss_event = 1'b0;
            if (!event_loaded && !events_done)
                load_event;
            while (event_loaded && event_cycle <= cycle) begin
                case (event_kind)
                    "C": begin
                        imaging_enable   = event_a[0];
                        internal_trigger = event_b[0];
                        ping_period      = event_c;
                        range_samples    = event_d[15:0];
                    end
                    "S": sync_until = cycle + event_a;
                    "L": begin
                        link_loss_event = 1'b1;
                        link_loss_cause = event_a[5:0];
                    end
                    "X": reset_until = cycle + event_a;
                    "E": begin
                        $fdisplay(log_file, "Z %0d %0d", cycle, ping_count);
                        $fclose(log_file);
                        $finish;
                    end
                    default: ;
                endcase
                load_event;
            end
            ext_sync = cycle < sync_until;
            rst      = cycle < reset_until;
        end
    endtask

    // =========================================================================
    // Trim register requests
    // =========================================================================

    // R cycle address | W cycle address data : one at a time, not before cycle
    reg [7:0] register_kind;
    integer   register_cycle, register_address, register_value;
    reg       register_loaded = 1'b0;
    reg       registers_done = 1'b0;
    reg       register_busy = 1'b0;

    task run_registers;
        begin
            trim_write = 1'b0;
            trim_read  = 1'b0;
            if (rst && register_busy) begin
                $fdisplay(log_file, "a %0d", cycle);
                register_busy = 1'b0;
            end
            if (!register_loaded && !registers_done) begin
                scanned = $fscanf(registers_file, " %c %d %d", register_kind, register_cycle, register_address);
                if (scanned != 3) begin
                    registers_done = 1'b1;
                end else begin
                    register_loaded = 1'b1;
                    if (register_kind == "W")
                        scanned = $fscanf(registers_file, " %d", register_value);
                end
            end
            if (register_loaded && !register_busy && register_cycle <= cycle && !rst) begin
                trim_addr = register_address[8:0];
                if (register_kind == "W") begin
                    trim_write = 1'b1;
                    trim_wdata = register_value;
                end else begin
                    trim_read  = 1'b1;
                    trim_wdata = $random;
                end
                $fdisplay(log_file, "q %0d %c %0d", cycle, register_kind, register_address);
                register_busy   = 1'b1;
                register_loaded = 1'b0;
            end
        end
    endtask

    // =========================================================================
    // Frame source
    // =========================================================================

    // A frame is offered from its arrival cycle, or after the previous frame,
    // with random gaps in the body. A reset drops the frame in progress.
    reg [31:0] words [0:128];
    integer    frame_index = -1;
    integer    frame_arrival, word_index, word;
    reg        frame_loaded = 1'b0;
    reg        frames_done = 1'b0;
    reg        frame_offered = 1'b0;
    reg        transfer = 1'b0;
    integer    accepted_index = -1;
    integer    stall_state = STALL_SEED;

    task advance_frame;
        begin
            if (transfer) begin
                if (word_index == 0)
                    accepted_index = frame_index;
                if (word_index == 128) begin
                    $fdisplay(log_file, "B %0d %0d", cycle, frame_index);
                    frame_loaded  = 1'b0;
                    frame_offered = 1'b0;
                end
                word_index = word_index + 1;
            end
        end
    endtask

    task offer_frame;
        begin
            if (rst && frame_loaded && frame_offered) begin
                $fdisplay(log_file, "D %0d %0d", cycle, frame_index);
                frame_loaded  = 1'b0;
                frame_offered = 1'b0;
            end
            if (!frame_loaded && !frames_done) begin
                scanned = $fscanf(frames_file, " %d", frame_arrival);
                if (scanned != 1) begin
                    frames_done = 1'b1;
                end else begin
                    for (word = 0; word < 129; word = word + 1)
                        scanned = $fscanf(frames_file, " %h", words[word]);
                    frame_index  = frame_index + 1;
                    frame_loaded = 1'b1;
                    word_index   = 0;
                end
            end
            frame_valid = 1'b0;
            if (frame_loaded && frame_arrival <= cycle) begin
                if (!frame_offered)
                    $fdisplay(log_file, "P %0d %0d", cycle, frame_index);
                frame_offered = 1'b1;
                stall_state = $random(stall_state);
                frame_valid = word_index == 0 || stall_state[2:0] != 3'd0;
                frame_data  = words[word_index];
                frame_last  = word_index == 128;
            end
        end
    endtask

    // =========================================================================
    // Cycle loop
    // =========================================================================

    reg fe_trigger_last = 1'b0;
    reg rst_last = 1'b1;

    initial $fdisplay(log_file, "X 0 1");

    always @(negedge clk) begin
        run_events;
        advance_frame;

        if (header_valid)
            $fdisplay(log_file, "H %0d %0d %h", cycle, accepted_index, header);
        if (period_form)
            $fdisplay(log_file, "G %0d %h", cycle, period_desc);
        if (snap_valid)
            $fdisplay(log_file, "V %0d %0d %h", cycle, snap_element, snap_data);
        if (snap_commit)
            $fdisplay(log_file, "M %0d %h", cycle, snap_desc);
        if (fe_trigger != fe_trigger_last)
            $fdisplay(log_file, "%s %0d", fe_trigger ? "T" : "U", cycle);
        fe_trigger_last = fe_trigger;
        if (loss_event)
            $fdisplay(log_file, "O %0d %0d", cycle, loss_cause);
        if (outage_valid)
            $fdisplay(log_file, "Y %0d %0d %0d %0d", cycle, outage_ping, outage_range, outage_send);
        if (trim_ack) begin
            if (!register_busy)
                $fdisplay(log_file, "! %0d unexpected trim_ack", cycle);
            $fdisplay(log_file, "A %0d %h", cycle, trim_rdata);
            register_busy = 1'b0;
        end

        // outputs seen in a reset's first cycle still belong before it
        if (rst != rst_last)
            $fdisplay(log_file, "X %0d %0d", cycle, rst);
        rst_last = rst;

        run_registers;
        offer_frame;

        if (!rst && ^{frame_ready, header_valid, period_form, snap_valid, snap_commit,
                      trim_ack, fe_trigger, loss_event, outage_valid} === 1'bx)
            $fdisplay(log_file, "! %0d unknown control output", cycle);

        #1;
        transfer = frame_valid & frame_ready;
    end

endmodule
