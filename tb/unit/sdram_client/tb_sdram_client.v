// =============================================================================
// tb_sdram_client.v : store client jobs, frame source and registers
// =============================================================================

`timescale 1ps / 1ps

// With REAL_ENGINE the job engine is the design's own, behind a controller
// stand-in that holds the array.
`ifdef REAL_ENGINE
`define STORE dut.u_controller.memory
`else
`define STORE dut.u_engine.memory
`endif

module tb_sdram_client;

    parameter PROC_HALF  = 6782;      // 73.728 MHz
    parameter SDRAM_HALF = 5000;      // 100 MHz
    parameter LOG        = "sdram_client.log";

    localparam [3:0] ADDR_COMMAND = 4'h0;
    localparam [3:0] ADDR_START   = 4'h1;
    localparam [3:0] ADDR_COUNT   = 4'h2;
    localparam [3:0] ADDR_STATUS  = 4'h3;
    localparam [3:0] ADDR_RECORDS = 4'h4;
    localparam [3:0] ADDR_MISSED  = 4'h5;
    localparam [3:0] ADDR_PORT    = 4'h6;
    localparam [3:0] ADDR_WHOLE   = 4'h7;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    reg clk_proc  = 1'b0;
    reg clk_sdram = 1'b0;
    reg rst_proc  = 1'b1;
    reg rst_sdram = 1'b1;

    always #(PROC_HALF) clk_proc = ~clk_proc;
    always #(SDRAM_HALF) clk_sdram = ~clk_sdram;

    integer cycle = 0;
    always @(posedge clk_proc) cycle <= cycle + 1;

    integer checks = 0;
    integer errors = 0;
    integer log_file;

    task check;
        input        condition;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL at cycle %0d: %0s", cycle, what);
                $fdisplay(log_file, "FAIL at cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    wire        link_valid;
    wire        link_ready;
    wire [31:0] link_data;
    wire        link_last;
    reg         link_loss_event = 1'b0;
    wire        frame_valid;
    wire        frame_ready;
    wire [31:0] frame_data;
    wire        frame_last;
    wire        loss_event;
    wire [5:0]  loss_cause;

    reg         sdram_write = 1'b0;
    reg         sdram_read  = 1'b0;
    reg  [3:0]  sdram_addr  = 4'd0;
    reg  [31:0] sdram_wdata = 32'd0;
    wire        sdram_ack;
    wire [1:0]  sdram_status;
    wire [31:0] sdram_rdata;

    wire [15:0] readout_port;
    wire        readout_valid;
    reg         readout_ready = 1'b0;
    wire [31:0] readout_data;
    wire        readout_last;
    wire        readout_cancel;

    wire        hostwrite_busy;
    wire        hostwrite_available;
    wire [9:0]  hostwrite_base;
    wire [9:0]  hostwrite_address;
    reg  [31:0] hostwrite_data = 32'd0;
    wire        hostwrite_release;
    wire [10:0] hostwrite_length;
    wire        sdram_ready;

    wire [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire        sdram_cke;

    sdram_store dut (
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .clk_sdram           (clk_sdram),
        .rst_sdram           (rst_sdram),
        .link_valid          (link_valid),
        .link_ready          (link_ready),
        .link_data           (link_data),
        .link_last           (link_last),
        .link_loss_event     (link_loss_event),
        .link_loss_cause     (6'd1),
        .frame_valid         (frame_valid),
        .frame_ready         (frame_ready),
        .frame_data          (frame_data),
        .frame_last          (frame_last),
        .loss_event          (loss_event),
        .loss_cause          (loss_cause),
        .sdram_write         (sdram_write),
        .sdram_read          (sdram_read),
        .sdram_addr          (sdram_addr),
        .sdram_wdata         (sdram_wdata),
        .sdram_ack           (sdram_ack),
        .sdram_status        (sdram_status),
        .sdram_rdata         (sdram_rdata),
        .readout_port        (readout_port),
        .readout_valid       (readout_valid),
        .readout_ready       (readout_ready),
        .readout_data        (readout_data),
        .readout_last        (readout_last),
        .readout_cancel      (readout_cancel),
        .hostwrite_busy      (hostwrite_busy),
        .hostwrite_available (hostwrite_available),
        .hostwrite_base      (hostwrite_base),
        .hostwrite_address   (hostwrite_address),
        .hostwrite_data      (hostwrite_data),
        .hostwrite_release   (hostwrite_release),
        .hostwrite_length    (hostwrite_length),
        .sdram_ready         (sdram_ready),
        .sdram_dq            (sdram_dq),
        .sdram_dqm           (sdram_dqm),
        .sdram_a             (sdram_a),
        .sdram_ba            (sdram_ba),
        .sdram_cs_n          (sdram_cs_n),
        .sdram_ras_n         (sdram_ras_n),
        .sdram_cas_n         (sdram_cas_n),
        .sdram_we_n          (sdram_we_n),
        .sdram_cke           (sdram_cke)
    );

    // -------------------------------------------------------------------------
    // Frame contents
    // -------------------------------------------------------------------------
    // Link frame n carries counter n, a stored loss bit on every 37th frame
    // and body words that name the frame and the word.

    function [31:0] link_word;
        input [31:0] n;
        input [7:0]  i;
        begin
            if (i == 8'd0)
                link_word = {n[7:0], 8'd0, n % 37 == 5, 15'd0};
            else
                link_word = {n[15:0], i, n[7:0] ^ 8'h5A};
        end
    endfunction

    // host records carry their own pattern
    function [31:0] host_word;
        input [31:0] record;
        input [7:0]  i;
        begin
            host_word = {8'hC3, record[7:0], 8'd0, i};
        end
    endfunction

    // -------------------------------------------------------------------------
    // Link source, one frame every 576 cycles
    // -------------------------------------------------------------------------

    reg [31:0] link_frame = 32'd0;
    reg [7:0]  link_index = 8'd0;
    reg        link_active = 1'b0;
    integer    link_timer = 0;

    assign link_valid = link_active;
    assign link_data  = link_word(link_frame, link_index);
    assign link_last  = link_index == 8'd128;

    always @(posedge clk_proc) begin
        if (rst_proc) begin
            link_frame  <= 32'd0;
            link_index  <= 8'd0;
            link_active <= 1'b0;
            link_timer  <= 0;
        end else begin
            link_timer <= link_timer + 1;
            if (!link_active && link_timer >= 575) begin
                link_active <= 1'b1;
                link_timer  <= 0;
            end
            if (link_valid && link_ready) begin
                link_index <= link_last ? 8'd0 : link_index + 8'd1;
                if (link_last) begin
                    link_active <= 1'b0;
                    link_frame  <= link_frame + 32'd1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Conditioning sink, 564-cycle header pacing
    // -------------------------------------------------------------------------

    integer    pace = 0;
    reg        sink_in_frame = 1'b0;
    reg [7:0]  sink_word = 8'd0;
    reg [31:0] sink_header;
    reg [31:0] sink_first;
    reg        sink_good;
    integer    sink_time;

    integer    frames = 0;
    integer    zero_words = 0;
    reg [31:0] frame_number [0:4095];
    reg        frame_replay [0:4095];
    reg        frame_loss   [0:4095];
    reg        frame_good   [0:4095];
    integer    frame_time   [0:4095];

    assign frame_ready = !rst_proc && (sink_in_frame || pace == 0);

    always @(posedge clk_proc) begin
        if (rst_proc) begin
            pace          <= 0;
            sink_in_frame <= 1'b0;
            sink_word     <= 8'd0;
        end else begin
            if (pace != 0)
                pace <= pace - 1;
            if (frame_valid && frame_ready) begin
                if (!sink_in_frame) begin
                    pace          <= 563;
                    sink_in_frame <= 1'b1;
                    sink_header   <= frame_data;
                    sink_time     <= cycle;
                    sink_word     <= 8'd1;
                    sink_good     <= !frame_last;
                end else begin
                    if (sink_word == 8'd1)
                        sink_first <= frame_data;
                    sink_word <= sink_word + 8'd1;
                    if (frame_last != (sink_word == 8'd128))
                        sink_good <= 1'b0;
                    if (frame_last) begin
                        sink_in_frame                  <= 1'b0;
                        frame_number[frames % 4096]    <= {16'd0, sink_word == 8'd1 ? frame_data[31:16] : sink_first[31:16]};
                        frame_replay[frames % 4096]    <= sink_header[14];
                        frame_loss[frames % 4096]      <= sink_header[15];
                        frame_time[frames % 4096]      <= sink_time;
                        frame_good[frames % 4096]      <= sink_good && sink_word == 8'd128 &&
                                                          sink_header[31:24] == sink_first[7:0] ^ 8'h5A;
                        frames                         <= frames + 1;
                    end
                end
                if (sink_in_frame && frame_data == 32'd0)
                    zero_words <= zero_words + 1;
                // body words must follow the pattern of the frame they name
                if (sink_in_frame && sink_word > 8'd1 &&
                    frame_data != link_word({16'd0, sink_first[31:16]}, sink_word) &&
                    frame_data != 32'd0)
                    sink_good <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Readout sink, ready two cycles in three
    // -------------------------------------------------------------------------

    integer    packets = 0;
    integer    packet_word = 0;
    reg [31:0] packet [0:132];
    reg        packet_done = 1'b0;

    always @(posedge clk_proc) begin
        readout_ready <= (cycle % 3) != 0;
        packet_done   <= 1'b0;
        if (rst_proc)
            packet_word = 0;
        else if (readout_valid && readout_ready) begin
            packet[packet_word] <= readout_data;
            if (readout_last) begin
                check(packet_word == 132, "readout packet of 133 words");
                packet_word = 0;
                packets     <= packets + !readout_cancel;
                packet_done <= !readout_cancel;
            end else begin
                packet_word = packet_word + 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Host write ring, read two cycles after the address
    // -------------------------------------------------------------------------

    reg [31:0] ring [0:1023];
    reg [9:0]  ring_read = 10'd0;
    reg [9:0]  ring_write = 10'd0;
    reg [31:0] ring_stage;
    reg [10:0] ring_length [0:15];
    integer    ring_packets_in = 0;
    integer    ring_packets_out = 0;

    assign hostwrite_available = ring_read != ring_write;
    assign hostwrite_base      = ring_read;

    always @(posedge clk_proc) begin
        ring_stage     <= ring[hostwrite_address];
        hostwrite_data <= ring_stage;
        if (hostwrite_release) begin
            check(hostwrite_length == ring_length[ring_packets_out % 16], "host write release length");
            ring_read        <= ring_read + hostwrite_length[9:0];
            ring_packets_out <= ring_packets_out + 1;
        end
    end

    task host_packet;
        input [31:0] number;
        input [31:0] address;
        input [1:0]  count;
        integer w;
        integer r;
        reg [9:0] at;
        begin
            at = ring_write;
            ring[at] = number;
            ring[(at + 1) % 1024] = address;
            ring[(at + 2) % 1024] = {14'd0, count, 16'd0};
            for (r = 0; r < count; r = r + 1)
                for (w = 0; w < 130; w = w + 1)
                    ring[(at + 3 + r * 130 + w) % 1024] = host_word(number + r, w);
            ring_length[ring_packets_in % 16] = 3 + 130 * count;
            ring_packets_in = ring_packets_in + 1;
            @(posedge clk_proc);
            ring_write <= (at + 3 + 130 * count) % 1024;
            @(posedge clk_proc);
        end
    endtask

    // -------------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------------

    reg [31:0] read_data;
    reg [1:0]  answer;

    task register_write;
        input [3:0]  address;
        input [31:0] data;
        input [1:0]  expected;
        begin
            @(posedge clk_proc);
            sdram_write <= 1'b1;
            sdram_addr  <= address;
            sdram_wdata <= data;
            @(posedge clk_proc);
            sdram_write <= 1'b0;
            while (!sdram_ack) @(posedge clk_proc);
            answer = sdram_status;
            check(answer == expected, "register write status");
            if (answer != expected)
                $display("  address %h data %h status %0d expected %0d", address, data, answer, expected);
        end
    endtask

    task register_read;
        input [3:0] address;
        begin
            @(posedge clk_proc);
            sdram_read <= 1'b1;
            sdram_addr <= address;
            @(posedge clk_proc);
            sdram_read <= 1'b0;
            while (!sdram_ack) @(posedge clk_proc);
            read_data = sdram_rdata;
            answer    = sdram_status;
        end
    endtask

    task expect_status;
        input [3:0] code;
        input [2:0] job;
        begin
            register_read(ADDR_STATUS);
            check(read_data[11:8] == code && read_data[2:0] == job, "SDRAM_STATUS code and job");
            if (read_data[11:8] != code || read_data[2:0] != job)
                $display("  SDRAM_STATUS %h, expected code %0d job %0d", read_data, code, job);
        end
    endtask

    task start_job;
        input [2:0]  job;
        input [23:0] start;
        input [16:0] count;
        input [1:0]  expected;
        begin
            register_write(ADDR_START, {8'd0, start}, 2'd0);
            register_write(ADDR_COUNT, {15'd0, count}, 2'd0);
            register_write(ADDR_COMMAND, {29'd0, job}, expected);
        end
    endtask

    task wait_idle;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            read_data = 32'd7;
            while (read_data[2:0] != 3'd0 && waited < limit) begin
                repeat (50) @(posedge clk_proc);
                waited = waited + 50;
                register_read(ADDR_STATUS);
            end
            check(read_data[2:0] == 3'd0, "job ends in time");
        end
    endtask

    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while (!sdram_ready && waited < 100000) begin
                @(posedge clk_proc);
                waited = waited + 1;
            end
            check(sdram_ready, "SDRAM side ready");
        end
    endtask

    task expect_whole;
        input [31:0] value;
        begin
            register_read(ADDR_WHOLE);
            check(read_data == value && answer == 2'd0, "SDRAM_LAST_WHOLE");
            if (read_data != value)
                $display("  SDRAM_LAST_WHOLE %h, expected %h", read_data, value);
        end
    endtask

    task wait_frames;
        input integer count;
        integer target;
        begin
            target = frames + count;
            while (frames < target) @(posedge clk_proc);
        end
    endtask

    // -------------------------------------------------------------------------
    // Checks on the delivered frames
    // -------------------------------------------------------------------------

    // link loss events must not reach ping timing during replay
    reg loss_seen = 1'b0;
    always @(posedge clk_proc)
        if (loss_event)
            loss_seen <= 1'b1;

    integer k;
    integer first;
    integer last;
    integer replayed;
    integer first_index;
    reg [31:0] number;
    reg [31:0] expected_number;

    // frames from `first` up to `last` - 1 are replayed copies of
    // consecutive link frames from expected_number on
    task check_replay_run;
        input integer from;
        input integer to;
        input [31:0]  start_number;
        input         first_flagged;
        begin
            for (k = from; k < to; k = k + 1) begin
                check(frame_replay[k % 4096], "replayed frame has bit 14");
                check(frame_good[k % 4096], "replayed frame words");
                check(frame_number[k % 4096] == (start_number + k - from) % 65536, "replayed frame order");
                if (k == from)
                    check(frame_loss[k % 4096] == first_flagged, "first replayed frame loss bit");
                else
                    check(frame_loss[k % 4096] == ((start_number + k - from) % 37 == 5),
                          "replayed loss bit as stored");
                if (k > from)
                    check(frame_time[k % 4096] - frame_time[(k - 1) % 4096] == 576, "replay period 576");
            end
        end
    endtask

    // the engine memory holds record r of a capture from link frame n on
    task check_record;
        input [23:0] address;
        input [31:0] n;
        integer w;
        reg bad;
        begin
            bad = `STORE[address[13:0]] != n ||
                  `STORE[address[13:0] + 1] != link_word(n, 8'd0);
            for (w = 1; w <= 128; w = w + 1)
                if (`STORE[address[13:0] + 1 + w] != link_word(n, w))
                    bad = 1'b1;
            check(!bad, "captured record");
        end
    endtask

`ifdef REAL_ENGINE
    // -------------------------------------------------------------------------
    // Records cut by rst_proc, real job engine
    // -------------------------------------------------------------------------

    localparam [2:0] HOST_STREAM = 3'd5;

    task fill_store;
        input integer from;
        input integer to;
        begin
            for (k = from; k < to; k = k + 1)
                `STORE[k] = 32'hDEAD_0000 | k;
        end
    endtask

    function untouched;
        input integer from;
        input integer to;
        integer a;
        begin
            untouched = 1'b1;
            for (a = from; a < to; a = a + 1)
                if (`STORE[a] != (32'hDEAD_0000 | a))
                    untouched = 1'b0;
        end
    endfunction

    function host_whole;
        input integer address;
        input [31:0]  record;
        integer a;
        begin
            host_whole = 1'b1;
            for (a = 0; a < 130; a = a + 1)
                if (`STORE[address + a] != host_word(record, a))
                    host_whole = 1'b0;
        end
    endfunction

    // RESET bit 0 holds rst_proc for 64 cycles
    task reset_proc;
        begin
            @(posedge clk_proc) rst_proc <= 1'b1;
            repeat (64) @(posedge clk_proc);
            rst_proc <= 1'b0;
        end
    endtask

    task wait_stream;
        input integer record;
        input integer word;
        integer waited;
        begin
            waited = 0;
            while (!(dut.u_client.host_state == HOST_STREAM && dut.u_client.word_valid &&
                     dut.u_client.word_offset == 3 + 130 * record + word) && waited < 20000) begin
                @(posedge clk_proc);
                waited = waited + 1;
            end
            check(waited < 20000, "host write stream reached");
        end
    endtask

    task wait_records;
        input [31:0] value;
        integer waited;
        begin
            waited = 0;
            read_data = 32'd0;
            while (read_data != value && waited < 20000) begin
                repeat (50) @(posedge clk_proc);
                waited = waited + 50;
                register_read(ADDR_RECORDS);
            end
            check(read_data == value, "SDRAM_RECORDS reached");
        end
    endtask

    task cut_sequence;
        reg [31:0] first_frame;
        begin
            $fdisplay(log_file, "capture, real engine");
            start_job(3'd1, 24'd0, 17'd2, 2'd0);
            wait_idle(20000);
            expect_status(4'd2, 3'd0);
            first_frame = `STORE[0];
            check_record(24'd0, first_frame);
            check_record(24'd130, first_frame + 1);
            expect_whole(32'd1);

            // The engine has not started the record when the reset comes,
            // so none of it is written.
            $fdisplay(log_file, "host write record cut in the client");
            fill_store(1560, 2080);
            start_job(3'd4, 24'd1560, 17'd4, 2'd0);
            host_packet(32'd0, 32'd1560, 2'd2);
            wait_records(32'd2);
            repeat (400) @(posedge clk_proc);
            expect_whole(32'd1);
            host_packet(32'd2, 32'd1820, 2'd2);
            wait_stream(0, 60);
            reset_proc;
            expect_whole(32'd1);
            expect_status(4'd0, 3'd0);
            wait_ready;
            repeat (100) @(posedge clk_proc);
            expect_whole(32'd1);
            check(host_whole(1560, 0) && host_whole(1690, 1), "records before the cut whole");
            check(untouched(1820, 2080), "records cut in the client not written");

            // The engine is in the middle of record 0, slowed by the
            // controller, and finishes it before the FIFO takes the reset.
            $fdisplay(log_file, "host write record finished by the engine after rst_proc");
            fill_store(2600, 2860);
            dut.u_controller.stall = 4;
            start_job(3'd4, 24'd2600, 17'd2, 2'd0);
            host_packet(32'd0, 32'd2600, 2'd2);
            wait_stream(1, 60);
            check(dut.u_engine.record_open, "engine inside a record at the reset");
            reset_proc;
            expect_whole(32'hFFFF_FFFF);
            check(!sdram_ready, "store not ready while the engine finishes a record");
            wait_ready;
            check(host_whole(2600, 0), "record finished after rst_proc is whole");
            repeat (100) @(posedge clk_proc);
            expect_whole(32'd0);
            check(untouched(2730, 2860), "record cut in the client not written");
            dut.u_controller.stall = 0;

            // An abort waits for the record that is being sent.
            $fdisplay(log_file, "abort in the middle of a host write record");
            fill_store(3000, 3260);
            start_job(3'd4, 24'd3000, 17'd2, 2'd0);
            host_packet(32'd0, 32'd3000, 2'd1);
            wait_stream(0, 40);
            register_write(ADDR_COMMAND, 32'd7, 2'd0);
            wait_idle(20000);
            expect_status(4'd3, 3'd0);
            register_read(ADDR_RECORDS);
            check(read_data == 32'd1, "aborted host write SDRAM_RECORDS");
            check(host_whole(3000, 0), "record under an abort is whole");
            check(untouched(3130, 3260), "no record after the abort");
            expect_whole(32'd0);

            $fdisplay(log_file, "capture record cut in the client");
            fill_store(3400, 3790);
            start_job(3'd1, 24'd3400, 17'd3, 2'd0);
            while (!(dut.u_client.capture_in_record && dut.u_client.records == 17'd1))
                @(posedge clk_proc);
            repeat (60) @(posedge clk_proc);
            reset_proc;
            wait_ready;
            repeat (100) @(posedge clk_proc);
            expect_whole(32'd0);
            check_record(24'd3400, `STORE[3400]);
            check(untouched(3530, 3790), "capture record cut in the client not written");

            $fdisplay(log_file, "capture after the cuts");
            start_job(3'd1, 24'd3400, 17'd1, 2'd0);
            wait_idle(20000);
            expect_status(4'd2, 3'd0);
            expect_whole(32'd0);
            check_record(24'd3400, `STORE[3400]);
        end
    endtask
`endif

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer before;
    integer packets_before;
    integer w;
    reg [31:0] capture_first;
    reg [31:0] second_first;
    reg        bad;

    initial begin
        log_file = $fopen(LOG, "w");

        repeat (20) @(posedge clk_proc);
        rst_proc <= 1'b0;
        repeat (30) @(posedge clk_sdram);
        rst_sdram <= 1'b0;
        repeat (20) @(posedge clk_proc);

        // registers after reset
        register_read(ADDR_PORT);
        check(read_data == 32'd30002 && answer == 2'd0, "READOUT_PORT reset value");
        register_write(ADDR_PORT, 32'h0001_7531, 2'd0);
        check(readout_port == 16'h7531, "READOUT_PORT written");
        register_read(ADDR_STATUS);
        check(read_data == 32'd0, "SDRAM_STATUS after reset");
        register_write(ADDR_STATUS, 32'd1, 2'd1);
        register_write(ADDR_RECORDS, 32'd1, 2'd1);
        register_read(ADDR_WHOLE);
        check(read_data == 32'hFFFF_FFFF && answer == 2'd0, "SDRAM_LAST_WHOLE after configuration");
        register_write(ADDR_WHOLE, 32'd1, 2'd1);
        register_read(4'h8);
        check(answer == 2'd2, "0x0038 answers status 2");
        register_read(4'hF);
        check(answer == 2'd2, "0x003F answers status 2");
        register_write(ADDR_COMMAND, 32'd5, 2'd1);
        expect_status(4'd0, 3'd0);

        // not ready
        start_job(3'd1, 24'd0, 17'd1, 2'd1);
        expect_status(4'd7, 3'd0);
        wait_ready;
        register_read(ADDR_STATUS);
        check(read_data[3], "SDRAM_STATUS ready bit");

        // range
        start_job(3'd1, 24'd0, 17'd0, 2'd1);
        expect_status(4'd6, 3'd0);
        start_job(3'd3, 24'hFFFF7F, 17'd1, 2'd1);
        expect_status(4'd6, 3'd0);

        // abort with no job leaves the status
        register_write(ADDR_COMMAND, 32'd7, 2'd0);
        expect_status(4'd6, 3'd0);

`ifdef REAL_ENGINE
        cut_sequence;
`else

        // ---------------------------------------------------------------- capture
        $fdisplay(log_file, "capture 6 records at 0");
        before = frames;
        start_job(3'd1, 24'd0, 17'd6, 2'd0);
        expect_status(4'd1, 3'd1);
        start_job(3'd2, 24'd0, 17'd1, 2'd1);
        expect_status(4'd5, 3'd1);
        wait_idle(20000);
        expect_status(4'd2, 3'd0);
        register_read(ADDR_RECORDS);
        check(read_data == 32'd6, "capture SDRAM_RECORDS");
        register_read(ADDR_MISSED);
        check(read_data == 32'd0, "capture SDRAM_MISSED");
        expect_whole(32'd5);
        capture_first = `STORE[0];
        for (k = 0; k < 6; k = k + 1)
            check_record(k * 130, capture_first + k);
        for (k = before; k < frames; k = k + 1)
            check(!frame_replay[k % 4096] && frame_good[k % 4096], "live frames during capture");

        // ---------------------------------------------------------------- readout
        $fdisplay(log_file, "readout 6 records");
        packets_before = packets;
        start_job(3'd3, 24'd0, 17'd6, 2'd0);
        for (k = 0; k < 6; k = k + 1) begin
            @(posedge packet_done);
            check(packet[0] == k, "readout record number");
            check(packet[1] == k * 130, "readout address");
            check(packet[2] == 32'h0001_0000, "readout count word");
            bad = packet[3] != capture_first + k;
            for (w = 0; w <= 128; w = w + 1)
                if (packet[4 + w] != link_word(capture_first + k, w))
                    bad = 1'b1;
            check(!bad, "readout record words");
        end
        wait_idle(20000);
        expect_status(4'd2, 3'd0);
        check(packets - packets_before == 6, "readout packet count");

        // ---------------------------------------------------------------- replay
        $fdisplay(log_file, "replay 6 records");
        wait_frames(1);
        before = frames;
        loss_seen = 1'b0;
        start_job(3'd2, 24'd0, 17'd6, 2'd0);
        repeat (1000) @(posedge clk_proc);
        link_loss_event <= 1'b1;
        @(posedge clk_proc);
        link_loss_event <= 1'b0;
        wait_idle(20000);
        expect_status(4'd2, 3'd0);
        register_read(ADDR_RECORDS);
        check(read_data == 32'd6, "replay SDRAM_RECORDS");
        register_read(ADDR_MISSED);
        check(read_data == 32'd0, "replay SDRAM_MISSED");
        check(!loss_seen, "link loss event masked during replay");
        wait_frames(2);
        first = -1;
        for (k = before; k < frames; k = k + 1)
            if (first < 0 && frame_replay[k % 4096])
                first = k;
        check(first >= 0, "replayed frames seen");
        check_replay_run(first, first + 6, capture_first, 1'b1);
        for (k = before; k < first; k = k + 1)
            check(!frame_replay[k % 4096], "live frames before replay");
        check(!frame_replay[(first + 6) % 4096] && frame_loss[(first + 6) % 4096],
              "first live frame after replay has loss");
        check(!frame_replay[(first + 7) % 4096] && frame_good[(first + 7) % 4096],
              "live frames return");

        // ---------------------------------------------------------------- index gap
        $fdisplay(log_file, "second capture, replay across the boundary");
        wait_frames(3);
        start_job(3'd1, 24'd780, 17'd2, 2'd0);
        wait_idle(20000);
        second_first = `STORE[780];
        check(second_first > capture_first + 6, "second capture later");
        before = frames;
        start_job(3'd2, 24'd520, 17'd4, 2'd0);
        wait_idle(20000);
        wait_frames(2);
        first = -1;
        for (k = before; k < frames; k = k + 1)
            if (first < 0 && frame_replay[k % 4096])
                first = k;
        check_replay_run(first, first + 2, capture_first + 4, 1'b1);
        check_replay_run(first + 2, first + 4, second_first, 1'b1);

        // ---------------------------------------------------------------- abort
        $fdisplay(log_file, "replay aborted");
        before = frames;
        start_job(3'd2, 24'd0, 17'd6, 2'd0);
        wait_frames(3);
        register_write(ADDR_COMMAND, 32'd7, 2'd0);
        wait_idle(20000);
        expect_status(4'd3, 3'd0);
        register_write(ADDR_COMMAND, 32'd7, 2'd0);
        expect_status(4'd3, 3'd0);
        wait_frames(3);
        replayed = 0;
        last = -1;
        for (k = before; k < frames; k = k + 1)
            if (frame_replay[k % 4096]) begin
                replayed = replayed + 1;
                last = k;
            end
        check(replayed >= 1 && replayed < 6, "abort stops the replay");
        check(!frame_replay[(last + 1) % 4096] && frame_loss[(last + 1) % 4096],
              "first live frame after abort has loss");

        // a replay aborted before its first frame still flags the next live frame
        $fdisplay(log_file, "replay aborted before its first frame");
        wait_frames(1);
        before = frames;
        start_job(3'd2, 24'd0, 17'd6, 2'd0);
        register_write(ADDR_COMMAND, 32'd7, 2'd0);
        wait_idle(20000);
        expect_status(4'd3, 3'd0);
        wait_frames(2);
        bad = 1'b0;
        for (k = before; k < frames; k = k + 1)
            if (frame_replay[k % 4096])
                bad = 1'b1;
        check(!bad, "no frame of a replay aborted at once");
        check(frame_loss[before % 4096], "first live frame after an early abort has loss");

        // ---------------------------------------------------------------- underrun
        $fdisplay(log_file, "replay underrun");
        dut.u_engine.period = 9;
        before = frames;
        start_job(3'd2, 24'd0, 17'd6, 2'd0);
        wait_idle(40000);
        dut.u_engine.period = 1;
        expect_status(4'd2, 3'd0);
        register_read(ADDR_MISSED);
        check(read_data != 32'd0, "underruns counted");
        register_read(ADDR_RECORDS);
        check(read_data == 32'd6, "underrun replay SDRAM_RECORDS");
        wait_frames(2);
        replayed = 0;
        bad = 1'b0;
        for (k = before; k < frames; k = k + 1)
            if (frame_replay[k % 4096]) begin
                replayed = replayed + 1;
                if (replayed > 1 && frame_time[k % 4096] - frame_time[(k - 1) % 4096] > 576 &&
                    !frame_loss[k % 4096])
                    bad = 1'b1;
            end
        check(replayed == 6, "underrun replay delivers every record");
        check(!bad, "frame after an underrun has loss");

        // ---------------------------------------------------------------- host write
        $fdisplay(log_file, "host write");
        start_job(3'd4, 24'd1560, 17'd3, 2'd0);
        host_packet(32'd0, 32'd1560, 2'd2);
        host_packet(32'd0, 32'd1560, 2'd1);
        host_packet(32'd2, 32'd1820, 2'd1);
        wait_idle(20000);
        expect_status(4'd2, 3'd0);
        register_read(ADDR_RECORDS);
        check(read_data == 32'd3, "host write SDRAM_RECORDS");
        register_read(ADDR_MISSED);
        check(read_data == 32'd1, "host write SDRAM_MISSED");
        expect_whole(32'd2);
        bad = 1'b0;
        for (k = 0; k < 3; k = k + 1)
            for (w = 0; w < 130; w = w + 1)
                if (`STORE[1560 + k * 130 + w] != host_word(k, w))
                    bad = 1'b1;
        check(!bad, "host records written");
        host_packet(32'd3, 32'd1950, 2'd1);
        repeat (400) @(posedge clk_proc);
        check(ring_packets_out == ring_packets_in, "packets without a job are released");
        register_read(ADDR_MISSED);
        check(read_data == 32'd1, "packets without a job not counted");

        // ---------------------------------------------------------------- rst_sdram
        $fdisplay(log_file, "rst_sdram during replay");
        before = frames;
        start_job(3'd2, 24'd0, 17'd6, 2'd0);
        wait_frames(3);
        repeat (300) @(posedge clk_proc);
        rst_sdram <= 1'b1;
        repeat (20) @(posedge clk_sdram);
        rst_sdram <= 1'b0;
        repeat (40) @(posedge clk_proc);
        expect_status(4'd4, 3'd0);
        start_job(3'd1, 24'd0, 17'd1, 2'd1);
        expect_status(4'd7, 3'd0);
        wait_frames(3);
        last = -1;
        for (k = before; k < frames; k = k + 1)
            if (frame_replay[k % 4096])
                last = k;
        check(last >= 0 && !frame_replay[(last + 1) % 4096] && frame_loss[(last + 1) % 4096],
              "first live frame after rst_sdram has loss");
        for (k = before; k < frames; k = k + 1)
            check(frame_good[k % 4096], "framing kept through rst_sdram");

        // a replayed frame cut by the reset is completed with zero words
        $fdisplay(log_file, "rst_sdram inside a replayed frame");
        wait_ready;
        before = frames;
        w = zero_words;
        start_job(3'd2, 24'd0, 17'd6, 2'd0);
        wait_frames(2);
        while (!(frame_valid && frame_ready && frame_data[14] && !sink_in_frame))
            @(posedge clk_proc);
        repeat (40) @(posedge clk_proc);
        rst_sdram <= 1'b1;
        repeat (20) @(posedge clk_sdram);
        rst_sdram <= 1'b0;
        repeat (40) @(posedge clk_proc);
        expect_status(4'd4, 3'd0);
        register_read(ADDR_RECORDS);
        number = read_data;
        wait_frames(3);
        replayed = 0;
        last = -1;
        for (k = before; k < frames; k = k + 1) begin
            check(frame_good[k % 4096], "framing kept through a cut frame");
            if (frame_replay[k % 4096]) begin
                replayed = replayed + 1;
                last = k;
            end
        end
        check(replayed == number + 1, "cut frame delivered but not counted");
        check(zero_words > w, "cut frame completed with zero words");
        check(!frame_replay[(last + 1) % 4096] && frame_loss[(last + 1) % 4096],
              "first live frame after a cut frame has loss");

        $fdisplay(log_file, "rst_sdram during capture, then capture again");
        wait_ready;
        start_job(3'd1, 24'd2600, 17'd4, 2'd0);
        wait_frames(2);
        rst_sdram <= 1'b1;
        repeat (20) @(posedge clk_sdram);
        rst_sdram <= 1'b0;
        repeat (40) @(posedge clk_proc);
        expect_status(4'd4, 3'd0);
        wait_ready;
        start_job(3'd1, 24'd2600, 17'd1, 2'd0);
        wait_idle(20000);
        expect_status(4'd2, 3'd0);
        check_record(24'd2600, `STORE[2600]);
        check(`STORE[2600] > second_first, "new capture holds a new frame");

        $fdisplay(log_file, "rst_proc during readout");
        start_job(3'd3, 24'd0, 17'd6, 2'd0);
        @(posedge packet_done);
        rst_proc <= 1'b1;
        repeat (10) @(posedge clk_proc);
        rst_proc <= 1'b0;
        repeat (40) @(posedge clk_proc);
        expect_status(4'd0, 3'd0);
        register_read(ADDR_PORT);
        check(read_data == 32'd30002, "READOUT_PORT reset by rst_proc");
        expect_whole(32'd0);
        wait_ready;
        start_job(3'd3, 24'd0, 17'd1, 2'd0);
        wait_idle(20000);
        expect_status(4'd2, 3'd0);

        check(dut.u_engine.errors == 0, "engine saw no unexpected message");
`endif

        $display("sdram_client: %0d checks, %0d failed", checks, errors);
        $fdisplay(log_file, "sdram_client: %0d checks, %0d failed", checks, errors);
        if (errors == 0)
            $fdisplay(log_file, "PASS");
        $fclose(log_file);
        $finish;
    end

    initial begin
        #(64'd4_000_000_000);
        $display("sdram_client: time-out");
        $fdisplay(log_file, "time-out");
        $fclose(log_file);
        $finish;
    end

endmodule
