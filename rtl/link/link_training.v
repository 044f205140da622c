// =============================================================================
// link_training.v : lane eye training, delay taps and PLL phase
// =============================================================================

module link_training (
    input  wire        clk,
    input  wire        rst,

    // lanes
    input  wire [4:0]  lane_locked,
    input  wire [4:0]  lane_good,
    input  wire [4:0]  lane_bad,
    output reg         training,
    output reg         lane_restart,

    // settings from clk_proc
    input  wire        settings_valid,
    input  wire        settings_in_reset,
    input  wire [42:0] settings,

    // delay cells and link PLL
    output reg         delay_load_n,
    output reg  [4:0]  delay_move,
    output reg  [4:0]  delay_direction,
    output reg         phase_load,
    output reg         phase_step,
    output reg         phase_direction,

    // state for clk_proc
    output reg  [34:0] taps,
    output reg  [5:0]  phase,
    output reg  [79:0] eye_map,
    output reg         trained,
    output reg  [7:0]  trainings
);

    localparam [6:0]  DELAY_LOAD     = 7'd64;
    localparam [11:0] MEASURE_GUARD  = 12'd24;
    localparam [11:0] MEASURE_LIMIT  = 12'd1152;
    localparam [11:0] FIRST_LIMIT    = 12'd2304;
    localparam [13:0] UNLOCKED_LIMIT = 14'd9216;
    localparam [3:0]  LAST_POINT     = 4'd15;

    localparam [3:0] FOLLOW  = 4'd0;
    localparam [3:0] LOAD    = 4'd1;
    localparam [3:0] SETTLE  = 4'd2;
    localparam [3:0] MEASURE = 4'd3;
    localparam [3:0] SEARCH  = 4'd4;
    localparam [3:0] CENTRE  = 4'd5;
    localparam [3:0] CHOOSE  = 4'd6;
    localparam [3:0] APPLY   = 4'd7;
    localparam [3:0] RELEASE = 4'd8;

    // Configuration state. The PLL keeps its phase and the delay cells their
    // taps through a link reset, so the counters that mirror them are never
    // reset. Every training reloads both before it uses them. The stepper and
    // the sequencer are held while rst is asserted, because in its first
    // cycle their own state is not yet cleared and a step or result taken
    // there would be kept.
    initial begin
        taps      = {5{DELAY_LOAD}};
        phase     = 6'd0;
        eye_map   = 80'd0;
        trained   = 1'b0;
        trainings = 8'd0;
    end

    // A lane that returns in mid-scan is seen only from that point on. A
    // training that can have started with a lane dead (the first after
    // configuration, after a failed training or after the link lost lock) is
    // therefore run again once it succeeds, and only the repeat is applied.
    // The flag is kept through a link reset like the rest.
    reg repeat_wanted;

    initial repeat_wanted = 1'b1;

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    reg        settings_seen;
    reg        override;
    reg        retrain_toggle;
    reg [34:0] override_taps;
    reg [5:0]  override_phase;
    reg        retrain;
    reg [3:0]  state;

    wire start = settings_seen && !override && !trained;

    always @(posedge clk) begin
        retrain <= 1'b0;
        if (settings_valid) begin
            settings_seen  <= 1'b1;
            override       <= settings[42];
            retrain_toggle <= settings[41];
            override_phase <= settings[40:35];
            override_taps  <= settings[34:0];
            retrain        <= settings_seen && settings[41] != retrain_toggle;
        end

        if (rst || settings_in_reset) begin
            settings_seen <= 1'b0;
            retrain       <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Tap and phase stepping
    // -------------------------------------------------------------------------

    // One step every four cycles. DIRECTION and PHASEDIR settle a cycle
    // before the MOVE and PHASESTEP edges, and every pulse lasts two cycles.
    reg [1:0]  slot;
    reg        load_request;
    reg        loading;
    reg [34:0] taps_target;
    reg [5:0]  phase_target;
    reg [4:0]  move_pending;
    reg        step_pending;

    initial begin
        taps_target  = {5{DELAY_LOAD}};
        phase_target = 6'd0;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] phase_distance = phase_target - phase;
    /* verilator lint_on UNUSEDSIGNAL */

    wire stepper_idle = !load_request && !loading && taps == taps_target &&
                        phase == phase_target && delay_move == 5'd0 && !phase_step;

    always @(posedge clk) begin : stepper
        integer lane;

        slot <= slot + 2'd1;

        if (!rst) case (slot)
            2'd0: begin
                if (load_request) begin
                    loading      <= 1'b1;
                    delay_load_n <= 1'b0;
                    phase_load   <= 1'b1;
                    taps         <= {5{DELAY_LOAD}};
                    phase        <= 6'd0;
                    move_pending <= 5'd0;
                    step_pending <= 1'b0;
                end else begin
                    for (lane = 0; lane < 5; lane = lane + 1) begin
                        move_pending[lane]    <= taps[7*lane +: 7] != taps_target[7*lane +: 7];
                        delay_direction[lane] <= taps_target[7*lane +: 7] < taps[7*lane +: 7];
                    end
                    step_pending    <= phase != phase_target;
                    phase_direction <= phase_distance[5];
                end
            end

            2'd1: begin
                delay_move <= move_pending;
                phase_step <= step_pending;
                for (lane = 0; lane < 5; lane = lane + 1)
                    if (move_pending[lane])
                        taps[7*lane +: 7] <= delay_direction[lane] ? taps[7*lane +: 7] - 7'd1
                                                                   : taps[7*lane +: 7] + 7'd1;
                if (step_pending)
                    phase <= phase_direction ? phase - 6'd1 : phase + 6'd1;
                move_pending <= 5'd0;
                step_pending <= 1'b0;
            end

            2'd3: begin
                delay_move   <= 5'd0;
                phase_step   <= 1'b0;
                delay_load_n <= 1'b1;
                phase_load   <= 1'b0;
                loading      <= 1'b0;
            end

            default: ;
        endcase

        if (state == FOLLOW && start)
            load_request <= 1'b1;
        else if (slot == 2'd0)
            load_request <= 1'b0;

        if (rst) begin
            slot            <= 2'd0;
            load_request    <= 1'b0;
            loading         <= 1'b0;
            move_pending    <= 5'd0;
            step_pending    <= 1'b0;
            delay_load_n    <= 1'b1;
            delay_move      <= 5'd0;
            delay_direction <= 5'd0;
            phase_load      <= 1'b0;
            phase_step      <= 1'b0;
            phase_direction <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Eye search
    // -------------------------------------------------------------------------

    // The lanes are searched one after another. The longest run of good
    // points is found twice round the circular map, so a run across point 15
    // and point 0 counts whole.
    reg [2:0]  scan_lane;
    reg [4:0]  index;
    reg [5:0]  run;
    reg [5:0]  best;
    reg [3:0]  best_end;

    wire       point_good = eye_map[{scan_lane, index[3:0]}];
    wire [5:0] run_next   = run + 6'd1;

    // Eye centres in phase steps from the load position, two steps a point
    reg [4:0]  centre [0:4];
    reg [4:0]  usable;
    reg        failed;

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    reg [3:0]  point;
    reg [11:0] timer;
    reg [4:0]  verdict;
    reg [13:0] unlocked_time;
    reg [1:0]  step;
    reg        reference_found;
    reg [4:0]  reference;
    reg [4:0]  offset_low;
    reg [4:0]  offset_high;
    reg [5:0]  chosen;
    reg [6:0]  difference;

    // Every lane hunts afresh at the first point after the load, where a
    // false match costs a frame period before the true sync word is tried.
    // That point has twice the time-out, because marked bad it would split
    // an eye that spans it.
    wire [11:0] measure_limit = point == 4'd0 ? FIRST_LIMIT : MEASURE_LIMIT;

    wire [2:0] next_lane   = scan_lane == 3'd4 ? 3'd4 : scan_lane + 3'd1;
    wire [4:0] offset_lane = centre[scan_lane] - reference;
    wire [4:0] offset_next = centre[next_lane] - reference;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] offset_sum  = {offset_low[4], offset_low} + {offset_high[4], offset_high};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0] middle      = offset_sum[5:1];
    wire [4:0] chosen_step = reference + middle;

    // 64 + 8.5 taps for each phase step between the common phase and the
    // lane centre, limited to the range of the cell
    wire [9:0] delay_wide = 10'd64 + {difference, 3'b000} + {{4{difference[6]}}, difference[6:1]};
    wire [6:0] delay      = delay_wide[9]           ? 7'd0   :
                            delay_wide[8:7] != 2'd0 ? 7'd127 : delay_wide[6:0];

    always @(posedge clk) begin : sequencer
        integer lane;

        lane_restart <= 1'b0;

        if (!rst) case (state)
            FOLLOW: begin
                training <= 1'b0;

                if (settings_seen && override) begin
                    taps_target  <= override_taps;
                    phase_target <= override_phase;
                    trained      <= 1'b0;
                end else if (start) begin
                    training     <= 1'b1;
                    trainings    <= trainings + 8'd1;
                    eye_map      <= 80'd0;
                    taps_target  <= {5{DELAY_LOAD}};
                    phase_target <= 6'd0;
                    point        <= 4'd0;
                    state        <= LOAD;
                end

                if (!override && trained && lane_locked != 5'h1F)
                    unlocked_time <= unlocked_time + 14'd1;
                else
                    unlocked_time <= 14'd0;

                if ((!override && unlocked_time == UNLOCKED_LIMIT) || retrain)
                    trained <= 1'b0;
                if (!override && unlocked_time == UNLOCKED_LIMIT)
                    repeat_wanted <= 1'b1;
            end

            LOAD:
                if (loading)
                    state <= SETTLE;

            SETTLE:
                if (stepper_idle) begin
                    timer   <= 12'd0;
                    verdict <= 5'd0;
                    state   <= MEASURE;
                end

            // A lane in the hunt gives no verdict on a false sync word, so
            // a good point is never marked bad by a match in the samples.
            MEASURE: begin
                timer <= timer + 12'd1;
                for (lane = 0; lane < 5; lane = lane + 1) begin
                    if (timer >= MEASURE_GUARD && !verdict[lane] &&
                        (lane_good[lane] || lane_bad[lane])) begin
                        verdict[lane]                     <= 1'b1;
                        eye_map[16*lane + {28'd0, point}] <= lane_good[lane];
                    end
                end

                if (verdict == 5'h1F || timer == measure_limit) begin
                    if (point == LAST_POINT) begin
                        scan_lane <= 3'd0;
                        index     <= 5'd0;
                        run       <= 6'd0;
                        best      <= 6'd0;
                        best_end  <= 4'd0;
                        failed    <= 1'b0;
                        state     <= SEARCH;
                    end else begin
                        point        <= point + 4'd1;
                        phase_target <= phase_target + 6'd2;
                        state        <= SETTLE;
                    end
                end
            end

            SEARCH: begin
                index <= index + 5'd1;
                if (point_good) begin
                    if (run != 6'd32)
                        run <= run_next;
                    if (run_next > best) begin
                        best     <= run_next;
                        best_end <= index[3:0];
                    end
                end else begin
                    run <= 6'd0;
                end
                if (index == 5'd31)
                    state <= CENTRE;
            end

            CENTRE: begin
                centre[scan_lane]        <= {best_end, 1'b0} - best[4:0] + 5'd1;
                usable[scan_lane]        <= best != 6'd0 && best < 6'd16;
                if (best == 6'd0)
                    failed <= 1'b1;
                index    <= 5'd0;
                run      <= 6'd0;
                best     <= 6'd0;
                best_end <= 4'd0;
                if (scan_lane == 3'd4 && repeat_wanted && !failed && best != 6'd0) begin
                    repeat_wanted <= 1'b0;
                    lane_restart  <= 1'b1;
                    state         <= RELEASE;
                end else if (scan_lane == 3'd4) begin
                    scan_lane       <= 3'd0;
                    step            <= 2'd0;
                    reference_found <= 1'b0;
                    reference       <= 5'd0;
                    offset_low      <= 5'd0;
                    offset_high     <= 5'd0;
                    state           <= CHOOSE;
                end else begin
                    scan_lane <= scan_lane + 3'd1;
                    state     <= SEARCH;
                end
            end

            CHOOSE: begin
                case (step)
                    // Lanes in turn, the first usable one is the reference
                    2'd0: begin
                        if (usable[scan_lane]) begin
                            if (!reference_found) begin
                                reference_found <= 1'b1;
                                reference       <= centre[scan_lane];
                            end else begin
                                if ($signed(offset_lane) < $signed(offset_low))
                                    offset_low <= offset_lane;
                                if ($signed(offset_lane) > $signed(offset_high))
                                    offset_high <= offset_lane;
                            end
                        end
                        if (scan_lane == 3'd4) begin
                            scan_lane <= 3'd0;
                            step      <= 2'd1;
                        end else begin
                            scan_lane <= scan_lane + 3'd1;
                        end
                    end

                    // The scan ends 30 steps on, and a step of a whole bit
                    // only swaps the edges, so the nearer copy is taken.
                    2'd1: begin
                        chosen     <= chosen_step < 5'd14 ? {1'b1, chosen_step} : {1'b0, chosen_step};
                        difference <= {{2{middle[4]}}, middle} - {{2{offset_lane[4]}}, offset_lane};
                        step       <= 2'd2;
                    end

                    // Taps of each lane, then the difference for the next
                    default: begin
                        for (lane = 0; lane < 5; lane = lane + 1)
                            if (scan_lane == lane[2:0])
                                taps_target[7*lane +: 7] <= usable[lane] ? delay : DELAY_LOAD;
                        difference <= {{2{middle[4]}}, middle} - {{2{offset_next[4]}}, offset_next};
                        scan_lane  <= scan_lane + 3'd1;
                        if (scan_lane == 3'd4)
                            state <= APPLY;
                    end
                endcase
            end

            APPLY: begin
                phase_target <= chosen;
                if (phase_target == chosen && stepper_idle) begin
                    lane_restart  <= 1'b1;
                    trained       <= !failed;
                    repeat_wanted <= failed;
                    state         <= RELEASE;
                end
            end

            default: begin
                training <= 1'b0;
                state    <= FOLLOW;
            end
        endcase

        if (state != FOLLOW && state != RELEASE && settings_seen && override) begin
            lane_restart <= 1'b1;
            state        <= RELEASE;
        end

        if (rst) begin
            state         <= FOLLOW;
            training      <= 1'b0;
            lane_restart  <= 1'b0;
            unlocked_time <= 14'd0;
        end
    end

endmodule
