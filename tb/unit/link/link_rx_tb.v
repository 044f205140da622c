// =============================================================================
// link_rx_tb.v : link receiver against a front-end lane model
// =============================================================================

`timescale 1ps / 1ps

module link_rx_tb;

    parameter SEED       = 1;
    parameter LINK_HALF  = 6781;
    parameter PROC_HALF  = 6782;
    parameter SKEW0      = 0;
    parameter SKEW1      = 1;
    parameter SKEW2      = 37;
    parameter SKEW3      = 200;
    parameter SKEW4      = 287;
    parameter RUN_FRAMES = 100;
    parameter EYE        = 0;
    parameter OFFSET0    = 3100;
    parameter OFFSET1    = 3300;
    parameter OFFSET2    = 3600;
    parameter OFFSET3    = 3000;
    parameter OFFSET4    = 3450;
    parameter LANE_FAULT = 0;
    parameter FAULT_LANE = 2;
    parameter STUCK_RETURN  = 9;
    parameter RANDOM_RETURN = 11;

    localparam FRAME_BITS = 1152;

    // Eye model, in ps: bit, DELAYF tap, PLL phase step and the window
    // either side of a data edge in which a sample is random
    localparam integer BIT_PS    = 6782;
    localparam integer TAP_PS    = 25;
    localparam integer STEP_PS   = 212;
    localparam integer WINDOW_PS = 500;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    reg clk_link = 1'b0;
    reg clk_proc = 1'b0;
    reg link_clock_run = 1'b1;
    reg link_pll_locked = 1'b1;
    reg tb_link_reset = 1'b1;
    reg rst_proc = 1'b1;
    integer seed = SEED;

    always begin
        #(LINK_HALF);
        if (link_clock_run)
            clk_link = ~clk_link;
    end

    always begin
        #(PROC_HALF + ($random(seed) % 3));
        clk_proc = ~clk_proc;
    end

    wire link_clock_present;
    wire rst_link;

    // Clock and reset block behaviour: rst_link is held while the clock is
    // missing or the PLL is unlocked.
    reset_sync u_link_reset (
        .clk  (clk_link),
        .arst (tb_link_reset | !link_clock_present | !link_pll_locked),
        .rst  (rst_link)
    );

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    reg  [9:0]  lane_bits = 10'd0;
    wire        frame_valid;
    reg         frame_ready = 1'b1;
    wire [31:0] frame_data;
    wire        frame_last;
    wire        link_locked;
    wire        loss_event;
    wire [5:0]  loss_cause;
    wire [6:0]  fe_status;
    wire        delay_load_n;
    wire [4:0]  delay_move;
    wire [4:0]  delay_direction;
    wire        phase_load;
    wire        phase_step;
    wire        phase_direction;
    wire [31:0] control_rdata;
    wire        rx_delay_move;
    wire        rx_delay_direction;

    link_rx dut (
        .clk_link           (clk_link),
        .rst_link           (rst_link),
        .lane_bits          (lane_bits),
        .clk_proc           (clk_proc),
        .rst_proc           (rst_proc),
        .frame_valid        (frame_valid),
        .frame_ready        (frame_ready),
        .frame_data         (frame_data),
        .frame_last         (frame_last),
        .link_locked        (link_locked),
        .loss_event         (loss_event),
        .loss_cause         (loss_cause),
        .fe_status          (fe_status),
        .link_pll_locked    (link_pll_locked),
        .link_clock_present (link_clock_present),
        .control_write      (1'b0),
        .control_address    (3'd0),
        .control_wdata      (7'd0),
        .control_rdata      (control_rdata),
        .rx_delay_move      (rx_delay_move),
        .rx_delay_direction (rx_delay_direction),
        .delay_load_n       (delay_load_n),
        .delay_move         (delay_move),
        .delay_direction    (delay_direction),
        .phase_load         (phase_load),
        .phase_step         (phase_step),
        .phase_direction    (phase_direction)
    );

    // -------------------------------------------------------------------------
    // Delay cells and PLL phase
    // -------------------------------------------------------------------------

    integer taps [0:4];
    integer phase = 0;
    integer offset [0:4];
    integer cell_index;

    initial begin
        offset[0] = OFFSET0;
        offset[1] = OFFSET1;
        offset[2] = OFFSET2;
        offset[3] = OFFSET3;
        offset[4] = OFFSET4;
        for (cell_index = 0; cell_index < 5; cell_index = cell_index + 1)
            taps[cell_index] = 64;
    end

    genvar delay_lane;
    generate
        for (delay_lane = 0; delay_lane < 5; delay_lane = delay_lane + 1) begin : g_delay
            always @(negedge delay_load_n or posedge delay_move[delay_lane]) begin
                if (!delay_load_n)
                    taps[delay_lane] = 64;
                else if (!delay_direction[delay_lane] && taps[delay_lane] != 127)
                    taps[delay_lane] = taps[delay_lane] + 1;
                else if (delay_direction[delay_lane] && taps[delay_lane] != 0)
                    taps[delay_lane] = taps[delay_lane] - 1;
            end
        end
    endgenerate

    always @(negedge phase_step)
        phase = phase_direction ? phase - 1 : phase + 1;

    always @(negedge phase_load)
        phase = 0;

    // Sampling point after the last data edge, 3,391 ps for a centred lane
    function integer sample_point;
        input integer lane;
        begin
            sample_point = BIT_PS / 2 - offset[lane] + phase * STEP_PS - taps[lane] * TAP_PS;
        end
    endfunction

    function integer floor_div;
        input integer value;
        input integer divisor;
        begin
            floor_div = value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Front-end model
    // -------------------------------------------------------------------------

    integer skew [0:4];
    integer crc_frame = -1;
    integer crc_lane = 0;
    integer sync_frame = -1;
    integer sync_lane = 0;
    integer skip_frame = 1 << 30;

    initial begin
        skew[0] = SKEW0;
        skew[1] = SKEW1;
        skew[2] = SKEW2;
        skew[3] = SKEW3;
        skew[4] = SKEW4;
    end

    function [7:0] frame_counter;
        input integer frame;
        begin
            frame_counter = frame + (frame >= skip_frame ? 1 : 0);
        end
    endfunction

    // Elements 13 and 92 repeat the sync word in every frame.
    function [15:0] sample;
        input integer frame;
        input integer element;
        reg [31:0] mix;
        begin
            mix = frame * 32'h9E3779B1 + element * 32'h85EBCA77 + SEED;
            mix = mix ^ (mix >> 15);
            if (element == 13 || element == 92)
                sample = 16'hF628;
            else
                sample = mix[15:0] ^ mix[31:16];
        end
    endfunction

    function [15:0] header;
        input integer frame;
        begin
            header = {frame_counter(frame), frame % 7 == 3 ? 1'b1 : 1'b0, 7'(frame * 5)};
        end
    endfunction

    function [15:0] crc_word;
        input [15:0] crc;
        input [15:0] data;
        integer i;
        begin
            crc_word = crc;
            for (i = 15; i >= 0; i = i - 1)
                crc_word = {crc_word[14:0], 1'b0} ^ ((crc_word[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
    endfunction

    function integer lane_samples;
        input integer lane;
        begin
            lane_samples = lane == 4 ? 48 : 52;
        end
    endfunction

    function [15:0] lane_word;
        input integer frame;
        input integer lane;
        input integer index;
        integer i;
        reg [15:0] crc;
        begin
            if (index == 0)
                lane_word = 16'hF628;
            else if (index == 1)
                lane_word = header(frame);
            else if (index < lane_samples(lane) + 2)
                lane_word = sample(frame, 52 * lane + index - 2);
            else if (index == lane_samples(lane) + 2) begin
                crc = crc_word(16'hFFFF, header(frame));
                for (i = 0; i < lane_samples(lane); i = i + 1)
                    crc = crc_word(crc, sample(frame, 52 * lane + i));
                lane_word = crc;
            end else
                lane_word = 16'h0000;

            if (frame == crc_frame && lane == crc_lane && index == 5)
                lane_word = lane_word ^ 16'h0100;
            if (frame == sync_frame && lane == sync_lane && index == 0)
                lane_word = 16'hF620;
        end
    endfunction

    reg [15:0] word_cache [0:4];
    integer    word_cache_key [0:4];

    function stream_bit;
        input integer lane;
        input integer position;
        integer key;
        begin
            if (position < 0) begin
                stream_bit = 1'b0;
            end else begin
                key = position / 16;
                if (word_cache_key[lane] != key) begin
                    word_cache[lane]     = lane_word(key / 72, lane, key % 72);
                    word_cache_key[lane] = key;
                end
                stream_bit = word_cache[lane][15 - position % 16];
            end
        end
    endfunction

    integer bit_time = 0;
    integer lane;

    initial begin
        for (lane = 0; lane < 5; lane = lane + 1)
            word_cache_key[lane] = -1;
    end

    integer slip;
    integer eye_position;

    // Lane faults: stuck at zero or toggling at random
    localparam integer LANE_GOOD   = 0;
    localparam integer LANE_STUCK  = 1;
    localparam integer LANE_RANDOM = 2;

    integer lane_state [0:4];

    initial begin
        for (lane = 0; lane < 5; lane = lane + 1)
            lane_state[lane] = LANE_GOOD;
    end

    // With the eye model a sample moves to the next bit once the sampling
    // point passes a data edge, and is random within the window of an edge.
    always @(posedge clk_link) begin
        for (lane = 0; lane < 5; lane = lane + 1) begin
            slip   = 0;
            eye_position = BIT_PS / 2;
            if (EYE) begin
                slip   = floor_div(sample_point(lane), BIT_PS);
                eye_position = sample_point(lane) - slip * BIT_PS;
            end
            if (lane_state[lane] == LANE_STUCK) begin
                lane_bits[2*lane+1] <= 1'b0;
                lane_bits[2*lane]   <= 1'b0;
            end else if (lane_state[lane] == LANE_RANDOM ||
                         eye_position < WINDOW_PS || eye_position > BIT_PS - WINDOW_PS) begin
                lane_bits[2*lane+1] <= $random(seed);
                lane_bits[2*lane]   <= $random(seed);
            end else begin
                lane_bits[2*lane+1] <= stream_bit(lane, bit_time + slip - skew[lane]);
                lane_bits[2*lane]   <= stream_bit(lane, bit_time + 1 + slip - skew[lane]);
            end
        end
        bit_time <= bit_time + 2;
    end

    wire integer frames_sent = bit_time / FRAME_BITS;

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------

    // A gap or a loss flag is legal only eye_position ten frame times of a
    // disturbance. The first header after every read-side FIFO hold must carry
    // the loss flag, and no frame written before a write-side hold may be read
    // after the read side has held.
    localparam integer WINDOW = 10 * 7812500;

    integer errors = 0;
    integer delivered = 0;
    integer last_frame = -1;
    // Times in ps pass 2^31 after 2.1 ms, so they are kept in 64 bits
    reg signed [63:0] disturbance_time = -WINDOW;
    integer resets = 0;
    integer resets_at_last = 0;
    integer word = 0;
    integer frame = -1;
    integer padded = 0;
    integer candidate;
    reg     frame_bad = 1'b0;
    reg [31:0] expected;
    reg [15:0] header_expected;
    reg [6:0]  status_previous = 7'd0;
    reg        rst_proc_previous = 1'b1;

    task fail;
        input [8*72-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 12)
                $display("ERROR at %0t ns: %0s (frame %0d word %0d)", $time / 1000, message, frame, word);
        end
    endtask

    task disturb;
        begin
            disturbance_time = $time;
        end
    endtask

    // The end of eye training is a disturbance, because the lanes hunt again
    always @(negedge dut.training)
        disturb;

    time    written_time [0:255];
    time    wr_hold_start = 0;
    time    rd_hold_end = 0;
    reg     wr_hold_previous = 1'b0;
    reg     rd_hold_previous = 1'b0;

    always @(posedge clk_link) begin
        wr_hold_previous <= dut.fifo_wr_in_reset;
        if (dut.fifo_wr_in_reset && !wr_hold_previous)
            wr_hold_start = $time;
        if (dut.fifo_wr_valid && !dut.fifo_wr_in_reset && dut.u_assembly.header_write)
            written_time[dut.fifo_wr_data[31:24]] = $time;
    end

    reg exempt = 1'b0;

    always @(posedge clk_proc) begin
        rst_proc_previous <= rst_proc;
        if (rst_proc && rst_proc_previous && frame_valid)
            fail("frame_valid in proc reset");

        status_previous <= fe_status;
        if (frame_valid && word == 0) begin
            if (fe_status !== frame_data[22:16])
                fail("fe_status differs from header");
        end else if (!rst_proc && fe_status !== status_previous) begin
            fail("fe_status changed without a header");
        end

        if (frame_valid && frame_ready && !rst_proc) begin
            if (word == 0) begin
                frame_bad = 1'b0;
                frame = -1;
                for (candidate = last_frame + 1; candidate <= frames_sent && frame < 0; candidate = candidate + 1)
                    if (frame_counter(candidate) == frame_data[31:24])
                        frame = candidate;
                if (frame < 0) begin
                    fail("header counter not sent");
                    frame_bad = 1'b1;
                end else begin
                    if (written_time[frame_data[31:24]] < wr_hold_start && rd_hold_end > wr_hold_start)
                        fail("stale frame after reset");
                    if (frame != last_frame + 1 && !frame_data[15])
                        fail("frame gap without loss flag");
                    if (frame != last_frame + 1 && $time > disturbance_time + WINDOW)
                        fail("frame gap without a disturbance");
                    if (resets != resets_at_last && !frame_data[15] && !exempt)
                        fail("first frame after FIFO reset without loss flag");
                    if (frame_data[15] && $time > disturbance_time + WINDOW)
                        fail("loss flag without a disturbance");
                    header_expected = header(frame);
                    if (frame_data[23:16] != header_expected[7:0])
                        fail("header status or marker");
                    if (frame_data[14:0] != 15'd0)
                        fail("header low bits");
                end
                resets_at_last = resets;
                exempt = 1'b0;
            end else if (!frame_bad) begin
                expected = {sample(frame, 2 * word - 1), sample(frame, 2 * word - 2)};
                if (frame_data != expected) begin
                    frame_bad = 1'b1;
                    if (frame_data == 32'd0 && $time <= disturbance_time + WINDOW)
                        padded = padded + 1;
                    else
                        fail("sample word");
                end
            end

            if (frame_last != (word == 128))
                fail("frame_last position");

            if (word == 128) begin
                word = 0;
                if (frame >= 0) begin
                    last_frame = frame;
                    delivered = delivered + 1;
                end
            end else
                word = word + 1;
        end

        if (rst_proc)
            word = 0;

        // A header already on the output when the hold starts was read before
        // the reset and needs no flag.
        rd_hold_previous <= dut.fifo_rd_in_reset;
        if (dut.fifo_rd_in_reset && !rd_hold_previous) begin
            resets = resets + 1;
            exempt = frame_valid && !frame_ready && word == 0 && !rst_proc;
        end
        if (!dut.fifo_rd_in_reset && rd_hold_previous)
            rd_hold_end = $time;

        if (loss_event) begin
            $display("        %0t ns: loss event, cause %b", $time / 1000, loss_cause);
            if ($time > disturbance_time + WINDOW)
                fail("loss event without a disturbance");
        end
    end

    // -------------------------------------------------------------------------
    // Expected loss causes
    // -------------------------------------------------------------------------

    reg [5:0] cause_expected = 6'd0;
    reg [5:0] cause_seen = 6'd0;

    always @(posedge clk_proc) begin
        if (loss_event)
            cause_seen <= cause_seen | loss_cause;
    end

    task expect_cause;
        input integer bit_index;
        input integer frames;
        begin
            cause_seen[bit_index] = 1'b0;
            repeat (frames * 576) @(posedge clk_proc);
            if (!cause_seen[bit_index]) begin
                errors = errors + 1;
                $display("ERROR: loss cause bit %0d not raised", bit_index);
            end
        end
    endtask

    task wait_frames;
        input integer frames;
        begin
            repeat (frames * 576) @(posedge clk_link);
        end
    endtask

    task expect_running;
        input [8*40-1:0] step;
        integer delivered_before;
        begin
            delivered_before = delivered;
            repeat (8 * 576) @(posedge clk_proc);
            if (delivered < delivered_before + 4 || !link_locked) begin
                errors = errors + 1;
                $display("ERROR: no recovery after %0s (%0d frames)", step, delivered - delivered_before);
            end
        end
    endtask

    task stall_until_full;
        input integer frames;
        begin
            @(posedge clk_proc) frame_ready <= 1'b0;
            repeat (frames * 576) @(posedge clk_proc);
            if (!dut.fifo_rd_valid) begin
                errors = errors + 1;
                $display("ERROR: FIFO empty delivered_before reset");
            end
        end
    endtask

    // Ready is randomized outside stalls
    reg random_ready = 1'b1;
    always @(posedge clk_proc)
        random_ready <= ($random(seed) % 10) < 7;

    reg stalled = 1'b0;
    always @(*)
        if (!stalled) frame_ready = random_ready;

    task check_centred;
        begin
            for (lane = 0; lane < 5; lane = lane + 1) begin
                eye_position = sample_point(lane) - floor_div(sample_point(lane), BIT_PS) * BIT_PS;
                $display("        lane %0d: %0d taps, phase %0d, sampling %0d ps after the data edge",
                         lane, taps[lane], phase, eye_position);
                if (EYE && (eye_position < BIT_PS / 2 - 600 || eye_position > BIT_PS / 2 + 600)) begin
                    errors = errors + 1;
                    $display("ERROR: lane %0d not centred in its eye", lane);
                end
            end
        end
    endtask

    task finish_run;
        begin
            wait_frames(4);
            if (errors == 0 && delivered > (LANE_FAULT ? 20 : 40))
                $display("PASS link_rx_tb seed=%0d delivered=%0d padded=%0d", SEED, delivered, padded);
            else
                $display("FAIL link_rx_tb seed=%0d errors=%0d delivered=%0d", SEED, errors, delivered);
            $finish;
        end
    endtask

    // -------------------------------------------------------------------------
    // Lane fault with the clock running
    // -------------------------------------------------------------------------

    localparam integer MEASURE_STATE  = 3;
    localparam integer UNLOCKED_LIMIT = 9216;

    integer link_cycle = 0;

    always @(posedge clk_link)
        link_cycle <= link_cycle + 1;

    function integer good_points;
        input [15:0] map;
        integer point;
        begin
            good_points = 0;
            for (point = 0; point < 16; point = point + 1)
                good_points = good_points + map[point];
        end
    endfunction

    // The lane fails while the link is trained and comes back at a chosen
    // point of the first or second training after the fault. The training
    // started by the lost lock, or the one after it that a dead lane fails,
    // must be discarded when it succeeds, and the repeat applied with the
    // whole eye of the lane. No register is written.
    task lane_fault;
        input integer mode;
        input integer return_point;
        input integer return_training;
        integer first_training;
        integer unlocked_at;
        integer started_at;
        reg [15:0] map;
        begin
            first_training = dut.u_training.trainings;
            $display("        %0t ns: lane %0d %0s", $time / 1000, FAULT_LANE,
                     mode == LANE_STUCK ? "stuck" : "toggling at random");

            // sync or CRC error, then training after 16 frame periods
            disturb;
            lane_state[FAULT_LANE] = mode;
            cause_seen = 6'd0;
            wait (!dut.lane_locked[FAULT_LANE]);
            unlocked_at = link_cycle;
            wait (dut.training);
            started_at = link_cycle;
            $display("        %0t ns: training %0d cycles after the lane lost lock, causes %b",
                     $time / 1000, started_at - unlocked_at, cause_seen);
            if ((cause_seen & 6'b001100) == 6'd0 || (cause_seen & 6'b110011) != 6'd0)
                fail("lane fault not reported as a sync or CRC error alone");
            if (started_at - unlocked_at < UNLOCKED_LIMIT || started_at - unlocked_at > UNLOCKED_LIMIT + 16)
                fail("training not started 16 frame periods after the lane lost lock");

            // the dead lane fails the training, and a new one starts
            if (return_training == 2) begin
                @(negedge dut.training);
                disturb;
                map = dut.u_training.eye_map[16*FAULT_LANE +: 16];
                repeat (4) @(posedge clk_link);
                if (dut.u_training.trained || map != 16'd0)
                    fail("training with a dead lane not failed");
                wait (dut.training);
                if (dut.u_training.trainings != first_training + 2)
                    fail("failed training not repeated at once");
            end

            // lane returns in mid-scan
            wait (dut.u_training.state == MEASURE_STATE && dut.u_training.point == return_point);
            $display("        %0t ns: lane %0d returns at point %0d of training %0d after the fault",
                     $time / 1000, FAULT_LANE, return_point, return_training);
            lane_state[FAULT_LANE] = LANE_GOOD;
            @(negedge dut.training);
            disturb;
            map = dut.u_training.eye_map[16*FAULT_LANE +: 16];
            repeat (4) @(posedge clk_link);
            $display("        %0t ns: training with the returning lane ends, eye map %b, trained %0d",
                     $time / 1000, map, dut.u_training.trained);
            if (dut.u_training.trained)
                fail("training with the returning lane applied");

            // the repeat sees the whole eye and is applied
            wait (dut.u_training.trained);
            map = dut.u_training.eye_map[16*FAULT_LANE +: 16];
            $display("        %0t ns: repeat applied, eye map %b, %0d trainings since the fault",
                     $time / 1000, map, dut.u_training.trainings - first_training);
            if (dut.u_training.trainings != first_training + return_training + 1)
                fail("not exactly one repeat");
            if (good_points(map) < 12)
                fail("repeat did not see the whole eye");
            repeat (4) @(posedge clk_link);
            check_centred;
            expect_running(mode == LANE_STUCK ? "stuck lane" : "random lane");
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer startup_frames;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("link_rx_tb.vcd");
            $dumpvars(0, link_rx_tb);
        end

        // start-up
        #(200000);
        disturb;
        @(posedge clk_proc) rst_proc <= 1'b0;
        @(posedge clk_link) tb_link_reset <= 1'b0;
        startup_frames = 0;
        while (startup_frames < 48 && !(link_locked && dut.u_training.trained)) begin
            wait_frames(1);
            startup_frames = startup_frames + 1;
        end
        $display("        %0t ns: locked %0d frame periods after start-up, %0d trainings",
                 $time / 1000, startup_frames, dut.u_training.trainings);
        if (!link_locked || !dut.u_training.trained) begin
            errors = errors + 1;
            $display("ERROR: no lock after start-up and training");
        end
        if (dut.u_training.trainings != 8'd2) begin
            errors = errors + 1;
            $display("ERROR: start-up training not repeated exactly once");
        end
        wait_frames(2);
        check_centred;
        expect_running("start-up");

        if (LANE_FAULT == 1) begin
            lane_fault(LANE_STUCK, STUCK_RETURN, 2);
            lane_fault(LANE_RANDOM, RANDOM_RETURN, 2);
            finish_run;
        end

        if (LANE_FAULT == 2) begin
            lane_fault(LANE_STUCK, STUCK_RETURN, 1);
            lane_fault(LANE_RANDOM, RANDOM_RETURN, 1);
            finish_run;
        end

        // CRC error
        crc_frame = frames_sent + 1; crc_lane = 2;
        wait (frames_sent == crc_frame) disturb;
        expect_cause(3, 3);
        expect_running("CRC error");

        // sync error
        sync_frame = frames_sent + 1; sync_lane = 0;
        wait (frames_sent == sync_frame) disturb;
        expect_cause(2, 3);
        expect_running("sync error");

        // counter gap
        skip_frame = frames_sent + 1;
        wait (frames_sent == skip_frame) disturb;
        expect_cause(4, 3);
        expect_running("counter gap");

        // FIFO overflow
        disturb;
        stalled = 1'b1;
        fork
            expect_cause(5, 7);
            stall_until_full(6);
        join
        disturb;
        stalled = 1'b0;
        expect_running("FIFO overflow");

        // processing reset with frames queued, consumer ready in the first cycle
        stalled = 1'b1;
        stall_until_full(2);
        @(posedge clk_proc) frame_ready <= 1'b1;
        rst_proc <= 1'b1;
        disturb;
        repeat (3) @(posedge clk_proc);
        rst_proc <= 1'b0;
        @(posedge clk_proc);
        if (frame_valid)
            fail("frame_valid in the first cycle after proc reset");
        stalled = 1'b0;
        expect_running("processing reset");

        // link reset with frames queued
        stalled = 1'b1;
        stall_until_full(2);
        @(posedge clk_link) tb_link_reset <= 1'b1;
        disturb;
        repeat (3) @(posedge clk_link);
        tb_link_reset <= 1'b0;
        stalled = 1'b0;
        expect_cause(5, 2);
        expect_running("link reset");

        // link reset in the middle of a frame being read
        stalled = 1'b1;
        stall_until_full(2);
        stalled = 1'b0;
        @(posedge clk_proc);
        while (word < 40) @(posedge clk_proc);
        @(posedge clk_link) tb_link_reset <= 1'b1;
        disturb;
        repeat (2) @(posedge clk_link);
        tb_link_reset <= 1'b0;
        expect_running("link reset in frame");
        if (padded == 0) begin
            errors = errors + 1;
            $display("ERROR: interrupted frame was not completed with padding");
        end

        // clock stop of 50 us
        disturb;
        link_clock_run = 1'b0;
        fork
            expect_cause(0, 2);
            begin
                #(50000000);
                link_clock_run = 1'b1;
                disturb;
            end
            begin
                #(2000000);
                if (link_clock_present || link_locked) begin
                    errors = errors + 1;
                    $display("ERROR: clock stop not seen");
                end
            end
        join
        expect_running("clock stop");

        // link PLL unlock of 5 us
        disturb;
        link_pll_locked = 1'b0;
        fork
            expect_cause(1, 2);
            begin
                #(5000000);
                link_pll_locked = 1'b1;
                disturb;
            end
        join
        expect_running("PLL unlock");

        // both resets together
        stalled = 1'b1;
        stall_until_full(2);
        stalled = 1'b0;
        disturb;
        fork
            begin
                @(posedge clk_link) tb_link_reset <= 1'b1;
                repeat (5) @(posedge clk_link);
                tb_link_reset <= 1'b0;
            end
            begin
                @(posedge clk_proc) rst_proc <= 1'b1;
                repeat (2) @(posedge clk_proc);
                rst_proc <= 1'b0;
            end
        join
        expect_running("both resets");

        finish_run;
    end

    // About twice the longest case, so that a run which waits forever for a
    // frame ends within minutes of wall time
    initial begin
        #(64'd4000000000);
        $display("FAIL link_rx_tb time-out");
        $finish;
    end

endmodule
