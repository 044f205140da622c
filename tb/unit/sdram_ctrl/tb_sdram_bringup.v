// =============================================================================
// tb_sdram_bringup.v : SDRAM controller and job engine bring-up bench
// =============================================================================

`timescale 1ns / 1ps

module tb_sdram_bringup;

    parameter CAS_LATENCY      = 3;
    parameter REFRESH_INTERVAL = 780;
    parameter DIRECT_COUNT     = 4000;
    parameter SEED             = 1;

    localparam POWER_UP = 100;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    reg clk_proc  = 1'b0;
    reg clk_sdram = 1'b0;
    reg sdram_clk = 1'b0;
    reg rst_proc  = 1'b1;
    reg rst_sdram = 1'b1;

    always #6.7815 clk_proc = ~clk_proc;
    always #5.0    clk_sdram = ~clk_sdram;
    always @(clk_sdram) sdram_clk <= #7.5 clk_sdram;

    integer failures = 0;
    integer seed     = SEED;

    task fail;
        input [8*72-1:0] message;
        begin
            failures = failures + 1;
            $display("tb: %0t ns, %0s", $time, message);
        end
    endtask

    // -------------------------------------------------------------------------
    // Crossing FIFOs
    // -------------------------------------------------------------------------

    reg         down_wr_valid = 1'b0;
    reg  [33:0] down_wr_data  = 34'd0;
    wire        down_wr_ready;
    wire        down_valid;
    wire        down_ready;
    wire [33:0] down_data;
    wire [9:0]  down_fill;
    wire        down_in_reset;
    wire        down_busy;

    wire        up_valid;
    wire        up_ready;
    wire [33:0] up_data;
    wire [5:0]  up_free;
    wire        up_in_reset;
    wire        up_rd_valid;
    reg         up_rd_ready = 1'b0;
    wire [33:0] up_rd_data;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9), .READ_BUSY(1)) u_down (
        .wr_clk      (clk_proc),
        .wr_rst      (rst_proc),
        .wr_valid    (down_wr_valid),
        .wr_ready    (down_wr_ready),
        .wr_data     (down_wr_data),
        .wr_free     (),
        .wr_in_reset (),
        .rd_clk      (clk_sdram),
        .rd_rst      (rst_sdram),
        .rd_busy     (down_busy),
        .rd_valid    (down_valid),
        .rd_ready    (down_ready),
        .rd_data     (down_data),
        .rd_fill     (down_fill),
        .rd_in_reset (down_in_reset)
    );

    // A short return FIFO, so that a held readout throttles the engine
    async_fifo #(.WIDTH(34), .DEPTH_LOG2(5)) u_up (
        .wr_clk      (clk_sdram),
        .wr_rst      (rst_sdram),
        .wr_valid    (up_valid),
        .wr_ready    (up_ready),
        .wr_data     (up_data),
        .wr_free     (up_free),
        .wr_in_reset (up_in_reset),
        .rd_clk      (clk_proc),
        .rd_rst      (rst_proc),
        .rd_busy     (1'b0),
        .rd_valid    (up_rd_valid),
        .rd_ready    (up_rd_ready),
        .rd_data     (up_rd_data),
        .rd_fill     (),
        .rd_in_reset ()
    );

    // The engine holds room for every read in flight and the end, so it
    // never waits on the return FIFO outside a reset.
    always @(posedge clk_sdram)
        if (up_valid && !up_ready && !up_in_reset)
            fail("engine waits on a full return FIFO");

    // S2, stated on the controller's own signals
    always @(posedge clk_sdram)
        if (u_controller.transfer &&
            (u_controller.do_act || u_controller.do_pre || u_controller.do_preall))
            fail("transfer in a cycle that writes the bank table");

    // -------------------------------------------------------------------------
    // Engine, controller, pins and SDRAM
    // -------------------------------------------------------------------------

    reg         direct = 1'b0;
    reg         direct_valid = 1'b0;
    reg         direct_write = 1'b0;
    reg  [23:0] direct_address = 24'd0;
    reg  [31:0] direct_wdata = 32'd0;
    reg         direct_return_ready = 1'b0;

    wire        engine_request_valid;
    wire        engine_request_write;
    wire [23:0] engine_request_address;
    wire [31:0] engine_request_wdata;
    wire        engine_return_ready;

    wire        request_valid   = direct ? direct_valid   : engine_request_valid;
    wire        request_write   = direct ? direct_write   : engine_request_write;
    wire [23:0] request_address = direct ? direct_address : engine_request_address;
    wire [31:0] request_wdata   = direct ? direct_wdata   : engine_request_wdata;
    wire        return_ready    = direct ? direct_return_ready : engine_return_ready;
    wire        request_ready;
    wire        return_valid;
    wire [31:0] return_data;
    wire        initialized;

    sdram_engine u_engine (
        .clk_sdram       (clk_sdram),
        .rst_sdram       (rst_sdram),
        .down_valid      (down_valid),
        .down_ready      (down_ready),
        .down_data       (down_data),
        .down_fill       (down_fill),
        .down_in_reset   (down_in_reset),
        .down_busy       (down_busy),
        .up_valid        (up_valid),
        .up_ready        (up_ready),
        .up_data         (up_data),
        .up_free         ({4'd0, up_free}),
        .up_in_reset     (up_in_reset),
        .request_valid   (engine_request_valid),
        .request_ready   (request_ready & ~direct),
        .request_write   (engine_request_write),
        .request_address (engine_request_address),
        .request_wdata   (engine_request_wdata),
        .return_valid    (return_valid & ~direct),
        .return_ready    (engine_return_ready),
        .return_data     (return_data),
        .initialized     (initialized & ~direct),
        .whole_job       (),
        .whole_count     ()
    );

    wire        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_enable;
    wire [1:0]  pin_ba;
    wire [12:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out, pin_dq_in;

    sdram_controller #(
        .SDRAM_CAS_LATENCY (CAS_LATENCY),
        .POWER_UP_CYCLES   (POWER_UP),
        .REFRESH_INTERVAL  (REFRESH_INTERVAL)
    ) u_controller (
        .clk_sdram       (clk_sdram),
        .rst_sdram       (rst_sdram),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .return_valid    (return_valid),
        .return_ready    (return_ready),
        .return_data     (return_data),
        .initialized     (initialized),
        .pin_cke         (pin_cke),
        .pin_cs_n        (pin_cs_n),
        .pin_ras_n       (pin_ras_n),
        .pin_cas_n       (pin_cas_n),
        .pin_we_n        (pin_we_n),
        .pin_ba          (pin_ba),
        .pin_a           (pin_a),
        .pin_dqm         (pin_dqm),
        .pin_dq_out      (pin_dq_out),
        .pin_dq_enable   (pin_dq_enable),
        .pin_dq_in       (pin_dq_in)
    );

    // The engine takes the FIFO holds and rst_sdram through a register. One
    // cycle after any of them, it must offer no request, take no word and
    // write no message, and its reset copy must lie inside its hold. Inside
    // a write record it goes on with the requests and words of that record,
    // and the command FIFO must not clear under it.
    reg hold_seen = 1'b1;

    always @(posedge clk_sdram)
        hold_seen <= rst_sdram | down_in_reset | up_in_reset;

    always @(posedge clk_sdram) begin
        if (u_engine.reset && !u_engine.crossing_reset)
            fail("engine reset copy outside its hold");
        if (hold_seen && !u_engine.record_open && !direct && engine_request_valid && request_ready)
            fail("request accepted while the engine holds");
        if (hold_seen && !u_engine.record_open && u_engine.command_taken)
            fail("command word taken while the engine holds");
        if (hold_seen && up_valid)
            fail("return message offered while the engine holds");
        if (u_engine.record_open && u_down.rd_clear && !rst_sdram && !u_engine.reset)
            fail("command FIFO cleared inside a record");
    end

    wire [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;

    sdram_pins u_pins (
        .clk_sdram     (clk_sdram),
        .pin_cke       (pin_cke),
        .pin_cs_n      (pin_cs_n),
        .pin_ras_n     (pin_ras_n),
        .pin_cas_n     (pin_cas_n),
        .pin_we_n      (pin_we_n),
        .pin_ba        (pin_ba),
        .pin_a         (pin_a),
        .pin_dqm       (pin_dqm),
        .pin_dq_out    (pin_dq_out),
        .pin_dq_enable (pin_dq_enable),
        .pin_dq_in     (pin_dq_in),
        .sdram_dq      (sdram_dq),
        .sdram_dqm     (sdram_dqm),
        .sdram_a       (sdram_a),
        .sdram_ba      (sdram_ba),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_cke     (sdram_cke)
    );

    wire [31:0] device_errors;
    wire [31:0] device_refreshes;
    wire [31:0] device_reads;
    wire [31:0] device_writes;

    bringup_sdram #(
        .CAS_LATENCY     (CAS_LATENCY),
        .POWER_UP_CYCLES (POWER_UP),
        .REFRESH_LIMIT   (REFRESH_INTERVAL + 7)
    ) u_sdram (
        .clk         (sdram_clk),
        .cke         (sdram_cke),
        .cs_n        (sdram_cs_n),
        .ras_n       (sdram_ras_n),
        .cas_n       (sdram_cas_n),
        .we_n        (sdram_we_n),
        .ba          (sdram_ba),
        .a           (sdram_a),
        .dqm         (sdram_dqm),
        .dq          (sdram_dq),
        .fpga_drives (~u_pins.g_data[0].released),
        .errors      (device_errors),
        .refreshes   (device_refreshes),
        .reads       (device_reads),
        .writes      (device_writes)
    );

    // -------------------------------------------------------------------------
    // Reference image, unknown where a reset cut a write job
    // -------------------------------------------------------------------------

    reg [31:0] reference [0:65535];
    reg        known     [0:65535];

    integer k;
    reg [31:0] cut_value;
    initial begin
        for (k = 0; k < 65536; k = k + 1) begin
            reference[k] = 32'hDEAD0000 | k;
            known[k]     = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Client side: messages to the engine
    // -------------------------------------------------------------------------

    task push;
        input [1:0]  kind;
        input [31:0] data;
        begin
            down_wr_valid <= 1'b1;
            down_wr_data  <= {kind, data};
            @(posedge clk_proc);
            while (!down_wr_ready)
                @(posedge clk_proc);
            down_wr_valid <= 1'b0;
        end
    endtask

    task start_job;
        input [2:0]  job;
        input [23:0] start;
        input [16:0] count;
        begin
            push(2'b01, {8'd0, start});
            push(2'b10, {job, 12'd0, count});
        end
    endtask

    // -------------------------------------------------------------------------
    // Client side: messages from the engine
    // -------------------------------------------------------------------------

    reg         hold_return = 1'b0;
    reg         listening   = 1'b0;
    integer     received    = 0;
    integer     read_start  = 0;
    reg         end_seen    = 1'b0;
    reg  [3:0]  end_status  = 4'd0;
    reg  [31:0] received_word [0:65535];

    always @(posedge clk_proc) begin
        up_rd_ready <= ~hold_return & ~rst_proc;
        if (up_rd_valid && up_rd_ready && !rst_proc) begin
            case (up_rd_data[33:32])
                2'b00: begin
                    if (!listening || end_seen)
                        fail("record outside a read job");
                    received_word[received] = up_rd_data[31:0];
                    received = received + 1;
                end
                2'b01: begin
                    if (!listening || end_seen)
                        fail("end outside a job");
                    end_seen   <= 1'b1;
                    end_status <= up_rd_data[3:0];
                end
                default:
                    fail("protocol error on the return FIFO");
            endcase
        end
    end

    task wait_end;
        input [3:0] expected;
        integer timeout;
        begin
            timeout = 0;
            while (!end_seen && timeout < 200000) begin
                @(posedge clk_proc);
                timeout = timeout + 1;
            end
            if (!end_seen)
                fail("no end message");
            else if (end_status !== expected)
                fail("wrong end status");
            listening = 1'b0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Jobs
    // -------------------------------------------------------------------------

    task write_job;
        input [2:0]  job;
        input [23:0] start;
        input [16:0] count;
        input integer abort_after;
        integer word;
        reg [31:0] value;
        begin
            received  = 0;
            end_seen  = 1'b0;
            listening = 1'b1;
            start_job(job, start, count);
            for (word = 0; word < 130 * count && (abort_after < 0 || word < abort_after); word = word + 1) begin
                value = $random(seed);
                reference[start + word] = value;
                known[start + word]     = 1'b1;
                push(2'b00, value);
            end
            if (abort_after >= 0)
                push(2'b11, 32'd0);
            wait_end(abort_after >= 0 ? 4'd3 : 4'd2);
        end
    endtask

    task check_read;
        input [23:0] start;
        input integer words;
        integer word;
        begin
            if (received != words) begin
                $display("tb: %0d of %0d words received", received, words);
                fail("word count of a read job");
            end
            for (word = 0; word < received; word = word + 1)
                if (known[start + word] && received_word[word] !== reference[start + word]) begin
                    $display("tb: word %0d at %0d: %h, expected %h", word, start + word,
                             received_word[word], reference[start + word]);
                    fail("read data");
                end
        end
    endtask

    task read_job;
        input [2:0]  job;
        input [23:0] start;
        input [16:0] count;
        input integer abort_after;
        begin
            received  = 0;
            end_seen  = 1'b0;
            listening = 1'b1;
            start_job(job, start, count);
            if (abort_after >= 0) begin
                while (received < abort_after)
                    @(posedge clk_proc);
                push(2'b11, 32'd0);
                wait_end(4'd3);
            end else begin
                wait_end(4'd2);
                check_read(start, 130 * count);
            end
            if (abort_after >= 0)
                check_read(start, received);
        end
    endtask

    // return path held for long stretches, as by queued beam packets
    reg stall_return = 1'b0;
    always @(posedge clk_proc) begin
        if (stall_return)
            hold_return <= ($random(seed) % 64) != 0 ? hold_return : ~hold_return;
        else
            hold_return <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Direct traffic on the request port
    // -------------------------------------------------------------------------

    reg [31:0] expected_queue [0:8191];
    integer    expected_write = 0;
    integer    expected_read  = 0;

    always @(posedge clk_sdram) begin
        if (direct)
            direct_return_ready <= ($random(seed) % 4) != 0;
        if (direct && return_valid && direct_return_ready) begin
            if (expected_read == expected_write)
                fail("read data without a read");
            else if (return_data !== expected_queue[expected_read % 8192])
                fail("direct read data");
            expected_read = expected_read + 1;
        end
    end

    task direct_traffic;
        input integer requests;
        integer n;
        reg        row_pick;
        reg [1:0]  bank_pick;
        reg [2:0]  column_pick;
        reg [7:0]  gap;
        begin
            direct = 1'b1;
            for (n = 0; n < requests; n = n + 1) begin
                // two rows per bank and eight columns, so hits, misses and
                // idle banks all occur
                row_pick       = $random(seed);
                bank_pick      = $random(seed);
                column_pick    = $random(seed);
                direct_address <= {12'd0, row_pick, bank_pick, 6'd0, column_pick};
                direct_write   <= $random(seed) & 1;
                direct_wdata   <= $random(seed);
                direct_valid   <= 1'b1;
                @(posedge clk_sdram);
                while (!request_ready)
                    @(posedge clk_sdram);
                if (direct_write) begin
                    reference[direct_address] = direct_wdata;
                end else begin
                    expected_queue[expected_write % 8192] = reference[direct_address];
                    expected_write = expected_write + 1;
                end
                direct_valid <= 1'b0;
                // idle gaps of up to 15 cycles let the pipeline drain, so
                // that requests also reach an empty issue stage
                gap = $random(seed);
                if (gap[7:6] == 2'd0)
                    repeat (gap[3:0]) @(posedge clk_sdram);
                else if (gap[5:4] == 2'd0)
                    @(posedge clk_sdram);
            end
            while (expected_read != expected_write)
                @(posedge clk_sdram);
            direct = 1'b0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    task wait_ready;
        integer timeout;
        begin
            timeout = 0;
            while (!initialized && timeout < 10000) begin
                @(posedge clk_sdram);
                timeout = timeout + 1;
            end
            if (!initialized)
                fail("SDRAM not initialized");
            repeat (20) @(posedge clk_proc);
        end
    endtask

    initial begin
        repeat (4) @(posedge clk_proc);
        rst_proc = 1'b0;
        repeat (4) @(posedge clk_sdram);
        rst_sdram = 1'b0;
        wait_ready;

        $display("tb: capture of three records across a bank boundary");
        write_job(3'd1, 24'h0003F0, 17'd3, -1);
        $display("tb: host write of two records across a row change in bank 0");
        write_job(3'd4, 24'h0027F0, 17'd2, -1);

        $display("tb: readout with the return path held");
        stall_return = 1'b1;
        read_job(3'd3, 24'h0003F0, 17'd3, -1);
        stall_return = 1'b0;

        $display("tb: replay");
        read_job(3'd2, 24'h0027F0, 17'd2, -1);

        $display("tb: replay aborted after 150 words, then readout");
        read_job(3'd2, 24'h0003F0, 17'd3, 150);
        read_job(3'd3, 24'h0027F0, 17'd1, -1);

        $display("tb: capture aborted after its first record, then readout");
        write_job(3'd1, 24'h004000, 17'd2, 130);
        read_job(3'd3, 24'h004000, 17'd1, -1);

        $display("tb: abort to an idle engine, then capture");
        push(2'b11, 32'd0);
        write_job(3'd1, 24'h006000, 17'd1, -1);

        $display("tb: processing reset during a held readout");
        stall_return = 1'b1;
        received  = 0;
        end_seen  = 1'b0;
        listening = 1'b1;
        start_job(3'd3, 24'h0003F0, 17'd3);
        while (received < 40)
            @(posedge clk_proc);
        rst_proc = 1'b1;
        listening = 1'b0;
        repeat (6) @(posedge clk_proc);
        rst_proc = 1'b0;
        stall_return = 1'b0;
        repeat (40) @(posedge clk_proc);
        read_job(3'd3, 24'h0003F0, 17'd3, -1);

        $display("tb: SDRAM reset during a capture");
        received  = 0;
        end_seen  = 1'b0;
        listening = 1'b1;
        start_job(3'd1, 24'h008000, 17'd2);
        for (k = 0; k < 60; k = k + 1) begin
            known[24'h008000 + k] = 1'b0;
            push(2'b00, $random(seed));
        end
        for (k = 60; k < 260; k = k + 1)
            known[24'h008000 + k] = 1'b0;
        @(posedge clk_sdram);
        rst_sdram = 1'b1;
        repeat (3) @(posedge clk_sdram);
        u_sdram.restart;
        listening = 1'b0;
        repeat (6) @(posedge clk_sdram);
        rst_sdram = 1'b0;
        wait_ready;
        repeat (40) @(posedge clk_proc);
        read_job(3'd3, 24'h0027F0, 17'd2, -1);
        write_job(3'd1, 24'h008000, 17'd2, -1);
        read_job(3'd2, 24'h008000, 17'd2, -1);

        $display("tb: %0d direct requests", DIRECT_COUNT);
        direct_traffic(DIRECT_COUNT);

        $display("tb: capture and replay after direct traffic");
        write_job(3'd1, 24'h00A000, 17'd4, -1);
        read_job(3'd2, 24'h00A000, 17'd4, -1);

        // The first record is whole in the FIFO and is written, the second
        // is cut and keeps the words of the capture before.
        $display("tb: processing reset inside the second record of a host write");
        listening = 1'b1;
        start_job(3'd4, 24'h00A000, 17'd2);
        for (k = 0; k < 180; k = k + 1) begin
            cut_value = $random(seed);
            if (k < 130)
                reference[24'h00A000 + k] = cut_value;
            push(2'b00, cut_value);
        end
        rst_proc = 1'b1;
        listening = 1'b0;
        repeat (64) @(posedge clk_proc);
        rst_proc = 1'b0;
        wait_ready;
        repeat (40) @(posedge clk_proc);
        read_job(3'd3, 24'h00A000, 17'd2, -1);

        repeat (20) @(posedge clk_sdram);
        if (device_refreshes < 10)
            fail("too few refreshes");
        $display("tb: CL %0d, refresh every %0d, %0d reads, %0d writes, %0d refreshes, %0d device errors, %0d failures",
                 CAS_LATENCY, REFRESH_INTERVAL, device_reads, device_writes, device_refreshes, device_errors, failures);
        if (failures == 0 && device_errors == 0)
            $display("PASS sdram bring-up CL %0d", CAS_LATENCY);
        else
            $display("FAIL sdram bring-up CL %0d", CAS_LATENCY);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL sdram bring-up CL %0d: time-out", CAS_LATENCY);
        $finish;
    end

endmodule
