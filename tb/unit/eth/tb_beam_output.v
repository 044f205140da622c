// =============================================================================
// tb_beam_output.v : beam_output unit testbench harness
// =============================================================================

`timescale 1ps/1ps

module tb_beam_output;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    integer proc_half = 6782;
    integer eth_half  = 4000;

    reg clk_proc   = 1'b0;
    reg clk_eth_tx = 1'b0;

    always #(proc_half) clk_proc   = ~clk_proc;
    always #(eth_half)  clk_eth_tx = ~clk_eth_tx;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    reg         rst_proc   = 1'b1;
    reg         rst_eth_tx = 1'b1;
    reg         beam_valid = 1'b0;
    reg  [1:0]  beam_type  = 2'd0;
    reg  [15:0] beam_data  = 16'd0;
    reg         beam_last  = 1'b0;
    reg  [47:0] beam_desc  = 48'd0;
    reg         outage_valid = 1'b0;
    reg  [15:0] outage_ping  = 16'd0;
    reg  [15:0] outage_range = 16'd0;
    reg         outage_send  = 1'b1;
    reg  [9:0]  layout_records;
    reg  [3:0]  layout_samples;
    reg  [1:0]  layout_types;
    reg  [47:0] source_mac;
    reg  [47:0] host_mac;
    reg  [31:0] source_ip;
    reg  [31:0] host_ip;
    reg  [15:0] beam_source_port;
    reg  [15:0] beam_dest_port;
    reg  [15:0] readout_port;
    reg  [15:0] register_port;

    reg         readout_valid = 1'b0;
    reg  [31:0] readout_data  = 32'd0;
    reg         readout_last  = 1'b0;
    wire        readout_ready;

    reg         reply_write_enable  = 1'b0;
    reg  [11:0] reply_write_address = 12'd0;
    reg  [15:0] reply_write_data    = 16'd0;
    reg         reply_send          = 1'b0;
    wire        reply_ready;
    reg  [2:0]  reply_slot     = 3'd0;
    reg  [47:0] reply_mac      = 48'd0;
    reg  [31:0] reply_ip       = 32'd0;
    reg  [15:0] reply_port     = 16'd0;
    reg  [31:0] reply_session  = 32'd0;
    reg  [31:0] reply_sequence = 32'd0;
    reg  [7:0]  reply_count    = 8'd0;

    wire        answer_busy;
    wire        answer_available;
    wire [10:0] answer_base;
    wire [10:0] answer_address;
    reg  [7:0]  answer_data = 8'd0;
    wire        answer_release;
    wire [11:0] answer_length;

    wire [31:0] packets_sent;
    wire [31:0] packets_dropped;
    wire [3:0]  txd_rise;
    wire [3:0]  txd_fall;
    wire        tx_ctl_rise;
    wire        tx_ctl_fall;

    beam_output dut (
        .clk_proc         (clk_proc),
        .rst_proc         (rst_proc),
        .beam_valid       (beam_valid),
        .beam_type        (beam_type),
        .beam_data        (beam_data),
        .beam_last        (beam_last),
        .beam_desc        (beam_desc),
        .layout_records   (layout_records),
        .layout_samples   (layout_samples),
        .layout_types     (layout_types),
        .outage_valid     (outage_valid),
        .outage_ping      (outage_ping),
        .outage_range     (outage_range),
        .outage_send      (outage_send),
        .source_mac       (source_mac),
        .host_mac         (host_mac),
        .source_ip        (source_ip),
        .host_ip          (host_ip),
        .beam_source_port (beam_source_port),
        .beam_dest_port   (beam_dest_port),
        .packets_sent     (packets_sent),
        .packets_dropped  (packets_dropped),
        .clk_eth_tx       (clk_eth_tx),
        .rst_eth_tx       (rst_eth_tx),
        .txd_rise         (txd_rise),
        .txd_fall         (txd_fall),
        .tx_ctl_rise      (tx_ctl_rise),
        .tx_ctl_fall      (tx_ctl_fall),

        .register_port       (register_port),
        .reply_write_enable  (reply_write_enable),
        .reply_write_address (reply_write_address),
        .reply_write_data    (reply_write_data),
        .reply_send          (reply_send),
        .reply_ready         (reply_ready),
        .reply_slot          (reply_slot),
        .reply_mac           (reply_mac),
        .reply_ip            (reply_ip),
        .reply_port          (reply_port),
        .reply_session       (reply_session),
        .reply_sequence      (reply_sequence),
        .reply_count         (reply_count),
        .readout_port        (readout_port),
        .readout_valid       (readout_valid),
        .readout_ready       (readout_ready),
        .readout_data        (readout_data),
        .readout_last        (readout_last),
        .readout_cancel      (1'b0),
        .answer_busy         (answer_busy),
        .answer_available    (answer_available),
        .answer_base         (answer_base),
        .answer_address      (answer_address),
        .answer_data         (answer_data),
        .answer_release      (answer_release),
        .answer_length       (answer_length)
    );

    // -------------------------------------------------------------------------
    // Readout stream
    // -------------------------------------------------------------------------

    // The source holds a word until it is taken and leaves a gap of one cycle
    // after every sixth word, so the stream sees both stalls and bursts.
    localparam QUEUE_WORDS = 65536;

    integer     failures = 0;

    reg  [32:0] readout_queue [0:QUEUE_WORDS-1];
    integer     readout_head  = 0;
    integer     readout_tail  = 0;
    integer     readout_beat  = 0;
    integer     readout_shown = -1;

    always @(posedge clk_proc) begin
        if (rst_proc && readout_ready) begin
            $display("ERROR: readout_ready high during rst_proc at %0t", $time);
            failures = failures + 1;
        end
        if (readout_valid && readout_ready && readout_head < readout_tail)
            readout_head = readout_head + 1;
    end

    // Runs after the stimulus block has added or flushed words in this cycle
    always @(negedge clk_proc) begin
        if (!readout_valid || readout_head != readout_shown) begin
            readout_beat  = readout_beat + 1;
            readout_valid <= readout_head < readout_tail && (readout_beat % 7) != 0;
            readout_data  <= readout_queue[readout_head % QUEUE_WORDS][31:0];
            readout_last  <= readout_queue[readout_head % QUEUE_WORDS][32];
            readout_shown = readout_head;
        end
    end

    // -------------------------------------------------------------------------
    // Register replies
    // -------------------------------------------------------------------------

    // Entries are written into the free slot once the previous reply is
    // back, then the header is set and held until the next send.
    localparam REPLIES = 64;

    reg  [7:0]  reply_queue_count    [0:REPLIES-1];
    reg  [31:0] reply_queue_session  [0:REPLIES-1];
    reg  [31:0] reply_queue_sequence [0:REPLIES-1];
    reg  [15:0] reply_queue_entry    [0:REPLIES*512-1];
    integer     reply_head  = 0;
    integer     reply_tail  = 0;
    integer     reply_state = 0;
    integer     reply_index = 0;
    reg         reply_next_slot = 1'b0;

    always @(posedge clk_proc) begin
        reply_write_enable <= 1'b0;
        reply_send         <= 1'b0;
        if (rst_proc) begin
            reply_state = 0;
        end else case (reply_state)
            0: if (reply_head < reply_tail && reply_ready && !reply_send) begin
                reply_index = 0;
                reply_state = 1;
            end
            1: begin
                reply_write_enable  <= 1'b1;
                reply_write_address <= {2'b00, reply_next_slot, reply_index[8:0]};
                reply_write_data    <= reply_queue_entry[(reply_head % REPLIES) * 512 + reply_index];
                reply_index = reply_index + 1;
                if (reply_index == 4 * reply_queue_count[reply_head % REPLIES])
                    reply_state = 2;
            end
            default: if (reply_ready) begin
                reply_slot     <= {2'b00, reply_next_slot};
                reply_count    <= reply_queue_count[reply_head % REPLIES];
                reply_session  <= reply_queue_session[reply_head % REPLIES];
                reply_sequence <= reply_queue_sequence[reply_head % REPLIES];
                reply_send     <= 1'b1;
                reply_next_slot <= !reply_next_slot;
                reply_head  = reply_head + 1;
                reply_state = 0;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Answer ring
    // -------------------------------------------------------------------------

    // A record is a four-byte prefix and the frame without its FCS, read in
    // two cycles as from the block RAM of the receive side. Answers not yet
    // started are lost at rst_eth_tx.
    reg  [7:0]  answer_ring [0:2047];
    reg  [7:0]  answer_array = 8'd0;
    integer     answer_write = 0;
    integer     answer_read  = 0;

    assign answer_available = !rst_eth_tx && answer_read != answer_write;
    assign answer_base      = answer_read % 2048;

    always @(posedge clk_eth_tx) begin
        answer_array <= answer_ring[answer_address];
        answer_data  <= answer_array;
        if (rst_eth_tx)
            answer_read = answer_write;
        else if (answer_release && answer_read != answer_write)
            answer_read = answer_read + answer_length;
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    // Lines of the stimulus file, one event each, in cycle order:
    //   C source_mac host_mac source_ip host_ip source_port dest_port records samples types
    //     readout_port register_port reply_mac reply_ip reply_port
    //   R cycle type data last descriptor     record
    //   O cycle ping                          empty ping started by an outage
    //   K cycle ping range send               next output of a ping cut by a silent link
    //   P cycle length                        clk_proc reset
    //   E cycle length                        clk_eth_tx reset, in clk_eth_tx cycles
    //   X cycle drain                         end of stimulus, then drain cycles
    //   D cycle words w0 ...                  readout packet into the stream queue
    //   Y cycle count session sequence e0 ... register reply of 4 x count entry words
    //   A cycle length b0 ...                 ARP answer frame into the answer ring

    integer stimulus;
    integer capture;
    integer scanned;
    reg [8*256-1:0] stimulus_name;
    reg [8*256-1:0] capture_name;

    reg  [7:0]  kind;
    reg  [63:0] event_cycle;
    reg  [63:0] field [0:13];
    integer     item;
    integer     item_count;
    reg         have_event = 1'b0;
    reg         stimulus_done = 1'b0;
    reg  [63:0] drain_cycles = 64'd0;
    reg  [63:0] proc_cycle = 64'd0;
    reg  [63:0] eth_cycle = 64'd0;
    integer     proc_reset_count = 16;
    integer     eth_reset_count = 24;
    integer     drain_left = -1;

    task read_event;
        begin
            have_event = 1'b0;
            scanned = $fscanf(stimulus, " %c", kind);
            if (scanned == 1) begin
                case (kind)
                    "R": scanned = $fscanf(stimulus, "%d %d %h %d %h", event_cycle, field[0], field[1], field[2], field[3]);
                    "P", "E", "X", "O", "D", "A": scanned = $fscanf(stimulus, "%d %d", event_cycle, field[0]);
                    "K": scanned = $fscanf(stimulus, "%d %d %d %d", event_cycle, field[0], field[1], field[2]);
                    "Y": scanned = $fscanf(stimulus, "%d %d %h %h", event_cycle, field[0], field[1], field[2]) - 2;
                    default: begin
                        $display("ERROR: unknown stimulus line kind '%c'", kind);
                        failures = failures + 1;
                        scanned = 0;
                    end
                endcase
                have_event = (scanned >= 2);
                if (!have_event) begin
                    $display("ERROR: unparsed stimulus line of kind '%c'", kind);
                    failures = failures + 1;
                    $finish;
                end
            end else begin
                $display("ERROR: stimulus ends without an X line");
                failures = failures + 1;
                $finish;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("capture=%s", capture_name)) begin
            $display("ERROR: +stimulus= and +capture= are required");
            $finish;
        end
        if ($value$plusargs("proc_half=%d", proc_half))
            ;
        if ($value$plusargs("eth_half=%d", eth_half))
            ;
        stimulus = $fopen(stimulus_name, "r");
        capture  = $fopen(capture_name, "w");
        if (stimulus == 0 || capture == 0) begin
            $display("ERROR: cannot open stimulus or capture file");
            $finish;
        end
        scanned = $fscanf(stimulus, " C %h %h %h %h %h %h %d %d %d %h %h %h %h %h", field[0], field[1], field[2],
                          field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10],
                          field[11], field[12], field[13]);
        if (scanned != 14) begin
            $display("ERROR: stimulus has no C line");
            $finish;
        end
        source_mac       = field[0][47:0];
        host_mac         = field[1][47:0];
        source_ip        = field[2][31:0];
        host_ip          = field[3][31:0];
        beam_source_port = field[4][15:0];
        beam_dest_port   = field[5][15:0];
        layout_records   = field[6][9:0];
        layout_samples   = field[7][3:0];
        layout_types     = field[8][1:0];
        readout_port     = field[9][15:0];
        register_port    = field[10][15:0];
        reply_mac        = field[11][47:0];
        reply_ip         = field[12][31:0];
        reply_port       = field[13][15:0];
        $fwrite(capture, "T %0d %0d\n", 2 * proc_half, 2 * eth_half);
        read_event;
    end

    always @(posedge clk_proc) begin
        beam_valid   <= 1'b0;
        outage_valid <= 1'b0;

        if (proc_reset_count > 0) begin
            rst_proc         <= 1'b1;
            proc_reset_count = proc_reset_count - 1;
        end else begin
            rst_proc <= 1'b0;
        end

        if (have_event && event_cycle < proc_cycle) begin
            $display("ERROR: stimulus event for cycle %0d found at cycle %0d", event_cycle, proc_cycle);
            failures = failures + 1;
            have_event = 1'b0;
            drain_left = 0;
        end

        while (have_event && event_cycle == proc_cycle) begin
            case (kind)
                "R": begin
                    beam_valid <= 1'b1;
                    beam_type  <= field[0][1:0];
                    beam_data  <= field[1][15:0];
                    beam_last  <= field[2][0];
                    beam_desc  <= field[3][47:0];
                end
                "O": begin
                    outage_valid <= 1'b1;
                    outage_ping  <= field[0][15:0];
                    outage_range <= 16'd0;
                    outage_send  <= 1'b1;
                end
                "K": begin
                    outage_valid <= 1'b1;
                    outage_ping  <= field[0][15:0];
                    outage_range <= field[1][15:0];
                    outage_send  <= field[2][0];
                end
                "P": begin
                    rst_proc         <= 1'b1;
                    proc_reset_count = field[0] - 1;
                    $fwrite(capture, "P %0d %0d\n", $time, eth_cycle);
                    // the readout client and register access restart with clk_proc
                    readout_head = readout_tail;
                    reply_head   = reply_tail;
                    reply_state  = 0;
                end
                "E": begin
                    eth_reset_count = field[0];
                    $fwrite(capture, "E %0d %0d\n", $time, eth_cycle);
                end
                "X": begin
                    stimulus_done = 1'b1;
                    drain_left    = field[0];
                end
                "D": begin
                    item_count = field[0];
                    for (item = 0; item < item_count; item = item + 1) begin
                        scanned = $fscanf(stimulus, "%h", field[1]);
                        readout_queue[readout_tail % QUEUE_WORDS] = {item == item_count - 1, field[1][31:0]};
                        readout_tail = readout_tail + 1;
                    end
                end
                "Y": begin
                    reply_queue_count[reply_tail % REPLIES]    = field[0][7:0];
                    reply_queue_session[reply_tail % REPLIES]  = field[1][31:0];
                    reply_queue_sequence[reply_tail % REPLIES] = field[2][31:0];
                    for (item = 0; item < 4 * field[0]; item = item + 1) begin
                        scanned = $fscanf(stimulus, "%h", field[3]);
                        reply_queue_entry[(reply_tail % REPLIES) * 512 + item] = field[3][15:0];
                    end
                    reply_tail = reply_tail + 1;
                end
                "A": begin
                    item_count = field[0];
                    answer_ring[answer_write % 2048]       = {5'd0, item_count[10:8]};
                    answer_ring[(answer_write + 1) % 2048] = item_count[7:0];
                    answer_ring[(answer_write + 2) % 2048] = 8'h00;
                    answer_ring[(answer_write + 3) % 2048] = 8'h00;
                    for (item = 0; item < item_count; item = item + 1) begin
                        scanned = $fscanf(stimulus, "%h", field[1]);
                        answer_ring[(answer_write + 4 + item) % 2048] = field[1][7:0];
                    end
                    if (answer_write + 4 + item_count - answer_read > 2048) begin
                        $display("ERROR: answer ring overflow in the stimulus");
                        failures = failures + 1;
                    end
                    answer_write = answer_write + 4 + item_count;
                end
            endcase
            if (kind == "X")
                have_event = 1'b0;
            else
                read_event;
        end

        if (drain_left == 0) begin
            $fwrite(capture, "S %0d %0d %0d\n", packets_sent, packets_dropped, failures);
            $fclose(capture);
            if (failures != 0)
                $display("FAIL: %0d harness errors", failures);
            $finish;
        end else if (drain_left > 0) begin
            drain_left = drain_left - 1;
        end

        proc_cycle <= proc_cycle + 64'd1;
    end

    always @(posedge clk_eth_tx) begin
        if (eth_reset_count > 0) begin
            rst_eth_tx      <= 1'b1;
            eth_reset_count = eth_reset_count - 1;
        end else begin
            rst_eth_tx <= 1'b0;
        end
        eth_cycle <= eth_cycle + 64'd1;
    end

    // -------------------------------------------------------------------------
    // Capture of the DDR nibbles
    // -------------------------------------------------------------------------

    reg  [7:0]  frame_bytes [0:4095];
    integer     frame_length = 0;
    reg         frame_error = 1'b0;
    reg  [63:0] frame_start = 64'd0;
    integer     i;

    // Outputs are registered on the rising edge, so they are sampled on the
    // falling edge of the same cycle.
    always @(negedge clk_eth_tx) begin
        if (!rst_eth_tx && ^{txd_rise, txd_fall, tx_ctl_rise, tx_ctl_fall} === 1'bx) begin
            $display("ERROR: unknown value on the transmit outputs at %0t", $time);
            failures = failures + 1;
        end
        if (tx_ctl_rise === 1'b1) begin
            if (frame_length == 0)
                frame_start = eth_cycle;
            if (frame_length < 4096)
                frame_bytes[frame_length] = {txd_fall, txd_rise};
            frame_length = frame_length + 1;
            if (tx_ctl_fall !== 1'b1)
                frame_error = 1'b1;
        end else if (frame_length != 0) begin
            $fwrite(capture, "F %0d %0d %0d %0d ", $time, frame_start, eth_cycle - 64'd1, frame_error);
            for (i = 0; i < frame_length && i < 4096; i = i + 1)
                $fwrite(capture, "%02x", frame_bytes[i]);
            $fwrite(capture, "\n");
            frame_length = 0;
            frame_error  = 1'b0;
        end else if (tx_ctl_fall === 1'b1) begin
            $display("ERROR: TX_CTL high on the falling edge outside a frame at %0t", $time);
            failures = failures + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Reset handshake of the output buffer
    // -------------------------------------------------------------------------

    // The transmit side takes its hold and clear from registers, so these
    // show that it never clears or acknowledges outside its hold and never
    // runs a reset without holding.
    always @(posedge clk_eth_tx) begin
        if (dut.u_buffer.eth_clear && !dut.u_buffer.eth_hold) begin
            $display("ERROR: transmit side clears outside its hold at %0t", $time);
            failures = failures + 1;
        end
        if (dut.u_buffer.eth_reset && !dut.u_buffer.eth_hold) begin
            $display("ERROR: transmit reset copy without hold at %0t", $time);
            failures = failures + 1;
        end
        if ((dut.u_buffer.u_reset.b_acknowledge || dut.u_buffer.u_reset.b_request) && !dut.u_buffer.eth_hold) begin
            $display("ERROR: transmit side requests or acknowledges outside its hold at %0t", $time);
            failures = failures + 1;
        end
        if (dut.u_buffer.eth_hold && (dut.queue_pop || dut.readout_pending || dut.reply_pending)) begin
            $display("ERROR: transfer on the transmit side during its hold at %0t", $time);
            failures = failures + 1;
        end
    end

    always @(posedge clk_proc) begin
        if (dut.u_buffer.proc_clear && !dut.proc_hold) begin
            $display("ERROR: processing side clears outside its hold at %0t", $time);
            failures = failures + 1;
        end
    end

    // watchdog
    initial begin
        #(64'd20_000_000_000);
        $display("ERROR: time-out");
        $finish;
    end

endmodule
