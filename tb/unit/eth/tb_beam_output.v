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

        // reply and answer paths idle
        .register_port       (16'd30001),
        .reply_write_enable  (1'b0),
        .reply_write_address (10'd0),
        .reply_write_data    (16'd0),
        .reply_send          (1'b0),
        .reply_ready         (),
        .reply_slot          (1'b0),
        .reply_mac           (48'd0),
        .reply_ip            (32'd0),
        .reply_port          (16'd0),
        .reply_session       (32'd0),
        .reply_sequence      (32'd0),
        .reply_count         (8'd0),
        .answer_busy         (),
        .answer_available    (1'b0),
        .answer_base         (11'd0),
        .answer_address      (),
        .answer_data         (8'd0),
        .answer_release      (),
        .answer_length       ()
    );

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    // Lines of the stimulus file, one event each, in cycle order:
    //   C source_mac host_mac source_ip host_ip source_port dest_port records samples types
    //   R cycle type data last descriptor     record
    //   O cycle ping                          empty ping started by an outage
    //   K cycle ping range send               next output of a ping cut by a silent link
    //   P cycle length                        clk_proc reset
    //   E cycle length                        clk_eth_tx reset, in clk_eth_tx cycles
    //   X cycle drain                         end of stimulus, then drain cycles

    integer stimulus;
    integer capture;
    integer scanned;
    integer failures = 0;
    reg [8*256-1:0] stimulus_name;
    reg [8*256-1:0] capture_name;

    reg  [7:0]  kind;
    reg  [63:0] event_cycle;
    reg  [63:0] field [0:8];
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
                    "P", "E", "X", "O": scanned = $fscanf(stimulus, "%d %d", event_cycle, field[0]);
                    "K": scanned = $fscanf(stimulus, "%d %d %d %d", event_cycle, field[0], field[1], field[2]);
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
        scanned = $fscanf(stimulus, " C %h %h %h %h %h %h %d %d %d", field[0], field[1], field[2], field[3],
                          field[4], field[5], field[6], field[7], field[8]);
        if (scanned != 9) begin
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
                end
                "E": begin
                    eth_reset_count = field[0];
                    $fwrite(capture, "E %0d %0d\n", $time, eth_cycle);
                end
                "X": begin
                    stimulus_done = 1'b1;
                    drain_left    = field[0];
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

    // watchdog
    initial begin
        #(64'd20_000_000_000);
        $display("ERROR: time-out");
        $finish;
    end

endmodule
