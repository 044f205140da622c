// =============================================================================
// sdram_client.v : SDRAM jobs, frame source and registers
// =============================================================================

module sdram_client (
    input  wire        clk,
    input  wire        rst,

    // link receiver
    input  wire        link_valid,
    output wire        link_ready,
    input  wire [31:0] link_data,
    input  wire        link_last,
    input  wire        link_loss_event,
    input  wire [5:0]  link_loss_cause,

    // conditioning and ping timing
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [31:0] frame_data,
    output wire        frame_last,
    output wire        loss_event,
    output wire [5:0]  loss_cause,

    // register window 0x0030-0x003F
    input  wire        sdram_write,
    input  wire        sdram_read,
    input  wire [3:0]  sdram_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sdram_wdata,    // fields end at bit 23
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         sdram_ack,
    output reg  [1:0]  sdram_status,
    output reg  [31:0] sdram_rdata,

    // readout packets
    output reg  [15:0] readout_port,
    output wire        readout_valid,
    input  wire        readout_ready,
    output wire [31:0] readout_data,
    output wire        readout_last,
    output wire        readout_cancel,

    // host write ring
    output reg         hostwrite_busy,
    input  wire        hostwrite_available,
    input  wire [9:0]  hostwrite_base,
    output reg  [9:0]  hostwrite_address,
    input  wire [31:0] hostwrite_data,
    output reg         hostwrite_release,
    output reg  [10:0] hostwrite_length,

    // crossing FIFOs
    input  wire        sdram_ready,
    output wire        command_valid,
    input  wire        command_ready,
    output wire [33:0] command_data,
    input  wire [9:0]  command_free,
    input  wire        return_valid,
    output wire        return_ready,
    input  wire [33:0] return_data,
    input  wire [9:0]  return_fill,

    // whole records from the job engine
    input  wire        whole_valid,
    input  wire [17:0] whole_value
);

    // -------------------------------------------------------------------------
    // Codes
    // -------------------------------------------------------------------------

    localparam [2:0] JOB_NONE       = 3'd0;
    localparam [2:0] JOB_CAPTURE    = 3'd1;
    localparam [2:0] JOB_REPLAY     = 3'd2;
    localparam [2:0] JOB_READOUT    = 3'd3;
    localparam [2:0] JOB_HOST_WRITE = 3'd4;
    localparam [2:0] COMMAND_ABORT  = 3'd7;

    localparam [3:0] CODE_NONE      = 4'd0;
    localparam [3:0] CODE_RUNNING   = 4'd1;
    localparam [3:0] CODE_DONE      = 4'd2;
    localparam [3:0] CODE_ABORTED   = 4'd3;
    localparam [3:0] CODE_RESET     = 4'd4;
    localparam [3:0] CODE_BUSY      = 4'd5;
    localparam [3:0] CODE_RANGE     = 4'd6;
    localparam [3:0] CODE_NOT_READY = 4'd7;

    localparam [1:0] KIND_WORD      = 2'b00;
    localparam [1:0] KIND_ADDRESS   = 2'b01;
    localparam [1:0] KIND_START     = 2'b10;
    localparam [1:0] KIND_ABORT     = 2'b11;
    localparam [1:0] KIND_RECORD    = 2'b00;
    localparam [1:0] KIND_END       = 2'b01;

    localparam [1:0] BUS_DONE       = 2'd0;
    localparam [1:0] BUS_REJECTED   = 2'd1;
    localparam [1:0] BUS_BAD        = 2'd2;

    localparam [9:0]  RECORD_WORDS  = 10'd130;
    localparam [7:0]  FRAME_LAST    = 8'd128;
    localparam [7:0]  PACKET_LAST   = 8'd132;
    localparam [9:0]  REPLAY_LAST   = 10'd575;       // 576 cycles, 128 kHz
    localparam [15:0] PORT_RESET    = 16'd30002;
    localparam [25:0] MEMORY_WORDS  = 26'h1000000;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    reg [23:0] start_address;
    reg [16:0] record_count;
    reg [3:0]  status_code;
    reg [16:0] records;
    reg [31:0] missed;

    // running job
    reg [2:0]  job;
    reg        aborting;
    reg [23:0] job_start;
    reg [16:0] job_count;
    reg [1:0]  start_words;
    reg        abort_waiting;

    wire job_running = job != JOB_NONE;
    wire job_lost    = job_running & ~sdram_ready;

    wire        command_write = sdram_write && sdram_addr == 4'h0;
    wire [2:0]  command_code  = sdram_wdata[2:0];
    wire        command_start = command_write && command_code >= JOB_CAPTURE &&
                                command_code <= JOB_HOST_WRITE;
    wire        command_abort = command_write && command_code == COMMAND_ABORT;

    // The range check is registered. It lags a write of SDRAM_START or
    // SDRAM_COUNT by one cycle, and the register bus sends the next request
    // several cycles after the acknowledge.
    wire [25:0] job_end = {2'b00, start_address} + {2'b00, record_count, 7'd0} +
                          {8'd0, record_count, 1'b0};
    reg         range_bad;

    always @(posedge clk)
        range_bad <= record_count == 17'd0 || job_end > MEMORY_WORDS;

    wire start_accepted = command_start && !job_running && sdram_ready && !range_bad;

    always @(posedge clk) begin
        if (rst) begin
            start_address <= 24'd0;
            record_count  <= 17'd0;
            readout_port  <= PORT_RESET;
        end else if (sdram_write) begin
            case (sdram_addr)
                4'h1:    start_address <= sdram_wdata[23:0];
                4'h2:    record_count  <= sdram_wdata[16:0];
                4'h6:    readout_port  <= sdram_wdata[15:0];
                default: ;
            endcase
        end
    end

    // Last whole record. These registers have no reset, so that the value
    // can be read after the rst_proc that cut a record, and they are held
    // while rst is asserted. The job bits differ from a write job start until
    // the engine has taken it.
    reg        whole_job_started;
    reg        whole_job_seen;
    reg [16:0] whole_count_seen;

    initial begin
        whole_job_started = 1'b0;
        whole_job_seen    = 1'b0;
        whole_count_seen  = 17'd0;
    end

    always @(posedge clk) begin
        if (whole_valid && !rst)
            {whole_job_seen, whole_count_seen} <= whole_value;
        if (start_accepted && !rst && (command_code == JOB_CAPTURE || command_code == JOB_HOST_WRITE))
            whole_job_started <= ~whole_job_started;
    end

    wire [16:0] whole_last = whole_count_seen - 17'd1;
    wire [31:0] last_whole = whole_job_seen != whole_job_started || whole_count_seen == 17'd0 ?
                             32'hFFFFFFFF : {15'd0, whole_last};

    // register answers
    reg [1:0]  answer;
    reg [31:0] read_value;

    always @(*) begin
        answer     = BUS_DONE;
        read_value = 32'd0;
        case (sdram_addr)
            4'h0: if (!command_abort && !start_accepted) answer = BUS_REJECTED;
            4'h1: read_value = {8'd0, start_address};
            4'h2: read_value = {15'd0, record_count};
            4'h3: begin
                read_value = {20'd0, status_code, 4'd0, sdram_ready, job};
                answer     = sdram_write ? BUS_REJECTED : BUS_DONE;
            end
            4'h4: begin
                read_value = {15'd0, records};
                answer     = sdram_write ? BUS_REJECTED : BUS_DONE;
            end
            4'h5: begin
                read_value = missed;
                answer     = sdram_write ? BUS_REJECTED : BUS_DONE;
            end
            4'h6: read_value = {16'd0, readout_port};
            4'h7: begin
                read_value = last_whole;
                answer     = sdram_write ? BUS_REJECTED : BUS_DONE;
            end
            default: answer = BUS_BAD;
        endcase
        if (sdram_read && sdram_addr == 4'h0)
            answer = BUS_DONE;
    end

    always @(posedge clk) begin
        sdram_ack    <= ~rst & (sdram_write | sdram_read);
        sdram_status <= answer;
        sdram_rdata  <= read_value;
    end

    // -------------------------------------------------------------------------
    // Frame source
    // -------------------------------------------------------------------------
    // The source changes only between frames on both sides. While a change
    // waits, no new link frame starts, so a frame is never split between
    // sources and the link framing is kept while its frames are dropped.

    localparam [1:0] REPLAY_IDLE  = 2'd0;
    localparam [1:0] REPLAY_INDEX = 2'd1;
    localparam [1:0] REPLAY_FRAME = 2'd2;

    reg [1:0]  replay_state;
    reg [7:0]  replay_word;
    reg        replay_pad;

    reg        out_replay;
    reg        link_in_frame;
    reg        replay_selected_last;
    reg        source_loss;
    reg        index_gap;
    reg        underrun_loss;

    wire replay_selected = job == JOB_REPLAY;
    wire switch_pending  = out_replay != replay_selected;
    wire link_hold       = switch_pending & ~link_in_frame;
    wire out_in_frame    = out_replay ? replay_state != REPLAY_IDLE : link_in_frame;

    wire [31:0] replay_value  = replay_pad ? 32'd0 : return_data[31:0];
    wire [31:0] replay_header = {replay_value[31:16],
                                 replay_value[15] | index_gap | underrun_loss | source_loss,
                                 1'b1, replay_value[13:0]};
    wire [31:0] live_header   = {link_data[31:16], link_data[15] | source_loss, link_data[14:0]};

    assign frame_valid = out_replay ? replay_state == REPLAY_FRAME && (return_valid | replay_pad)
                                    : link_valid & ~link_hold;
    assign frame_data  = out_replay ? (replay_word == 8'd0 ? replay_header : replay_value)
                                    : (link_in_frame ? link_data : live_header);
    assign frame_last  = out_replay ? replay_word == FRAME_LAST : link_last;

    // Link frames are dropped while replay is selected.
    assign link_ready  = ~link_hold & (out_replay | frame_ready);

    wire link_take     = link_valid & link_ready;
    wire link_header   = link_take & ~link_in_frame;
    wire frame_take    = frame_valid & frame_ready;
    wire frame_header  = frame_take & (out_replay ? replay_word == 8'd0 : ~link_in_frame);

    // Link events mean nothing while replay feeds conditioning.
    assign loss_event  = link_loss_event & ~out_replay & ~replay_selected;
    assign loss_cause  = link_loss_cause;

    always @(posedge clk) begin
        if (link_take)
            link_in_frame <= ~link_last;

        if (switch_pending && !out_in_frame && !link_in_frame)
            out_replay <= replay_selected;

        // Every change of the selected source is a loss event, even when no
        // frame of the other source was delivered in between.
        replay_selected_last <= replay_selected;
        if (replay_selected != replay_selected_last)
            source_loss <= 1'b1;
        else if (frame_header)
            source_loss <= 1'b0;

        if (rst) begin
            link_in_frame        <= 1'b0;
            out_replay           <= 1'b0;
            replay_selected_last <= 1'b0;
            source_loss          <= 1'b0;
        end
    end

    reg [31:0] frame_index;

    always @(posedge clk) begin
        if (rst)
            frame_index <= 32'd0;
        else if (link_header)
            frame_index <= frame_index + 32'd1;
    end

    // -------------------------------------------------------------------------
    // Return FIFO reader
    // -------------------------------------------------------------------------

    localparam [1:0] READOUT_IDLE   = 2'd0;
    localparam [1:0] READOUT_HEADER = 2'd1;
    localparam [1:0] READOUT_RECORD = 2'd2;

    reg [1:0]  readout_state;
    reg [7:0]  readout_word;
    reg        readout_pad;
    reg [23:0] readout_address;

    // The FIFO levels are registered, so each is one cycle old. The pop of
    // that cycle is taken into account, and the room checks keep one word
    // of margin for the push of that cycle.
    reg        return_record;
    reg        command_room;
    reg        command_room_two;

    always @(posedge clk) begin
        return_record    <= return_fill >= RECORD_WORDS + 10'd1 ||
                            (return_fill >= RECORD_WORDS && !return_ready);
        command_room     <= command_free >= RECORD_WORDS + 10'd1;
        command_room_two <= command_free >= 2 * RECORD_WORDS + 10'd1;
    end

    wire [1:0] return_kind     = return_data[33:32];
    wire       record_complete = return_valid && return_kind == KIND_RECORD && return_record;
    wire       reader_busy     = replay_state != REPLAY_IDLE || readout_state != READOUT_IDLE;
    wire       wants_records   = (job == JOB_REPLAY || job == JOB_READOUT) && !aborting &&
                                 records < job_count;

    // Ends, protocol errors and the records of an aborted job are taken
    // here, whole frames and packets by replay and readout.
    wire discard = !reader_busy && return_valid &&
                   (return_kind != KIND_RECORD || !wants_records);
    wire end_received = discard && return_kind == KIND_END && job_running;

    wire replay_pop  = replay_state == REPLAY_INDEX ||
                       (replay_state == REPLAY_FRAME && out_replay && frame_ready && !replay_pad);
    wire readout_pop = readout_state == READOUT_RECORD && readout_ready && !readout_pad;

    assign return_ready = discard | replay_pop | readout_pop;

    // -------------------------------------------------------------------------
    // Replay
    // -------------------------------------------------------------------------

    reg        timer_running;
    reg [9:0]  timer;
    reg        tick_pending;
    reg [31:0] last_index;
    reg        have_index;

    wire replay_due   = replay_state == REPLAY_IDLE && job == JOB_REPLAY && !aborting &&
                        out_replay && records < job_count && (tick_pending || !timer_running);
    wire replay_start = replay_due && record_complete;
    wire underrun     = replay_due && timer_running && !record_complete;
    wire replay_done  = frame_take && out_replay && replay_word == FRAME_LAST;

    always @(posedge clk) begin
        case (replay_state)
            REPLAY_IDLE:
                if (replay_start)
                    replay_state <= REPLAY_INDEX;

            REPLAY_INDEX: begin
                index_gap    <= have_index && return_data[31:0] != last_index + 32'd1;
                last_index   <= return_data[31:0];
                have_index   <= 1'b1;
                replay_word  <= 8'd0;
                replay_pad   <= ~return_valid;
                replay_state <= REPLAY_FRAME;
            end

            default: begin
                // The whole record was in the FIFO when the frame started, so
                // only a reset of the crossing empties it under the frame.
                if (!return_valid)
                    replay_pad <= 1'b1;
                if (frame_take)
                    replay_word <= replay_word + 8'd1;
                if (replay_done)
                    replay_state <= REPLAY_IDLE;
            end
        endcase

        // The timer starts at the first header that conditioning takes. Each
        // later header leaves three cycles after its tick, so the timer
        // starts at 3 to make the first period 576 cycles as well.
        if (job != JOB_REPLAY) begin
            timer_running <= 1'b0;
            timer         <= 10'd0;
            tick_pending  <= 1'b0;
        end else begin
            if (frame_header && out_replay && !timer_running) begin
                timer_running <= 1'b1;
                timer         <= 10'd3;
            end else if (timer_running) begin
                timer <= (timer == REPLAY_LAST) ? 10'd0 : timer + 10'd1;
            end
            if (timer_running && timer == REPLAY_LAST)
                tick_pending <= 1'b1;
            else if (replay_start || underrun)
                tick_pending <= 1'b0;
        end

        if (frame_header && out_replay) begin
            index_gap     <= 1'b0;
            underrun_loss <= 1'b0;
        end
        if (underrun)
            underrun_loss <= 1'b1;

        if (start_accepted)
            have_index <= 1'b0;

        if (rst) begin
            replay_state  <= REPLAY_IDLE;
            replay_word   <= 8'd0;
            replay_pad    <= 1'b0;
            index_gap     <= 1'b0;
            underrun_loss <= 1'b0;
            have_index    <= 1'b0;
            timer_running <= 1'b0;
            timer         <= 10'd0;
            tick_pending  <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Readout
    // -------------------------------------------------------------------------

    wire readout_start = readout_state == READOUT_IDLE && job == JOB_READOUT && !aborting &&
                         records < job_count && record_complete;
    wire readout_take  = readout_valid & readout_ready;
    wire readout_done  = readout_take && readout_word == PACKET_LAST;

    assign readout_valid = readout_state == READOUT_HEADER ||
                           (readout_state == READOUT_RECORD && (return_valid | readout_pad));
    assign readout_data  = readout_state == READOUT_RECORD ? (readout_pad ? 32'd0 : return_data[31:0]) :
                           readout_word == 8'd0 ? {15'd0, records} :
                           readout_word == 8'd1 ? {8'd0, readout_address} :
                                                  {16'd1, 16'd0};
    assign readout_last  = readout_word == PACKET_LAST;

    // A packet cut by rst_sdram is completed with zero words and cancelled
    // with its last word, so the output buffer never sends it.
    assign readout_cancel = readout_pad;

    always @(posedge clk) begin
        case (readout_state)
            READOUT_IDLE: begin
                readout_word <= 8'd0;
                readout_pad  <= 1'b0;
                if (readout_start)
                    readout_state <= READOUT_HEADER;
            end

            READOUT_HEADER:
                if (readout_take) begin
                    readout_word <= readout_word + 8'd1;
                    if (readout_word == 8'd2)
                        readout_state <= READOUT_RECORD;
                end

            default: begin
                if (!return_valid)
                    readout_pad <= 1'b1;
                if (readout_take)
                    readout_word <= readout_word + 8'd1;
                if (readout_done)
                    readout_state <= READOUT_IDLE;
            end
        endcase

        if (start_accepted)
            readout_address <= start_address;
        else if (readout_done && !readout_pad)
            readout_address <= readout_address + {14'd0, RECORD_WORDS};

        if (rst) begin
            readout_state <= READOUT_IDLE;
            readout_word  <= 8'd0;
            readout_pad   <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Capture
    // -------------------------------------------------------------------------
    // Each record goes out one word behind the link, because the frame index
    // takes the first slot. The room check at the header covers the record,
    // so the pushes that follow never find the FIFO full.

    reg        word_push;
    reg [31:0] push_data;

    reg        capture_in_record;
    reg        capture_flush;
    reg [31:0] capture_held;

    // A record that has started is finished through an abort, because the
    // engine writes a record only once it has all of its words.
    wire capture_job  = job == JOB_CAPTURE && start_words == 2'd0;
    wire capture_open = capture_job && !aborting;
    wire capture_take = capture_open && !capture_in_record && !capture_flush &&
                        link_header && records < job_count;
    wire capture_room = command_room;

    // -------------------------------------------------------------------------
    // Host write
    // -------------------------------------------------------------------------

    localparam [2:0] HOST_IDLE    = 3'd0;
    localparam [2:0] HOST_HEADER  = 3'd1;
    localparam [2:0] HOST_CHECK   = 3'd2;
    localparam [2:0] HOST_DECIDE  = 3'd3;
    localparam [2:0] HOST_ROOM    = 3'd4;
    localparam [2:0] HOST_STREAM  = 3'd5;
    localparam [2:0] HOST_RELEASE = 3'd6;
    localparam [2:0] HOST_SETTLE  = 3'd7;

    reg [2:0]  host_state;
    reg [9:0]  host_base;
    reg [8:0]  fetch_offset;
    reg        fetch_valid;
    reg [8:0]  fetch_last;
    reg [8:0]  address_offset;
    reg        address_valid;
    reg [8:0]  pipe_offset;
    reg        pipe_valid;
    reg [8:0]  word_offset;
    reg        word_valid;

    reg [31:0] host_number;
    reg [31:0] host_address;
    reg        host_two;
    reg        host_count_ok;
    reg        host_accept;
    reg [23:0] write_address;

    wire host_job      = job == JOB_HOST_WRITE && !aborting;
    wire host_open     = host_job && start_words == 2'd0;
    wire host_running  = job == JOB_HOST_WRITE && start_words == 2'd0;
    wire host_starting = host_job && start_words != 2'd0;
    wire [16:0] host_after = records + (host_two ? 17'd2 : 17'd1);
    wire        host_fits  = host_count_ok && host_after <= job_count;
    wire        host_match = host_number == {15'd0, records} &&
                             host_address == {8'd0, write_address};
    wire [9:0]  host_words = host_two ? 10'd260 : 10'd130;

    // The ring answers an address two cycles after it is registered.
    always @(posedge clk) begin
        hostwrite_address <= host_base + {1'b0, fetch_offset};
        address_offset    <= fetch_offset;
        pipe_offset       <= address_offset;
        word_offset       <= pipe_offset;
        if (rst) begin
            address_valid <= 1'b0;
            pipe_valid    <= 1'b0;
            word_valid    <= 1'b0;
        end else begin
            address_valid <= fetch_valid;
            pipe_valid    <= address_valid;
            word_valid    <= pipe_valid;
        end
    end

    always @(posedge clk) begin
        hostwrite_release <= 1'b0;
        fetch_valid       <= 1'b0;

        case (host_state)
            HOST_IDLE:
                if (hostwrite_available) begin
                    hostwrite_busy <= 1'b1;
                    host_base      <= hostwrite_base;
                    fetch_offset   <= 9'd0;
                    fetch_valid    <= 1'b1;
                    host_state     <= HOST_HEADER;
                end

            HOST_HEADER: begin
                if (fetch_offset != 9'd2) begin
                    fetch_offset <= fetch_offset + 9'd1;
                    fetch_valid  <= 1'b1;
                end
                if (word_valid) begin
                    case (word_offset)
                        9'd0:    host_number  <= hostwrite_data;
                        9'd1:    host_address <= hostwrite_data;
                        9'd2: begin
                            host_two      <= hostwrite_data[31:16] == 16'd2;
                            host_count_ok <= hostwrite_data[31:16] == 16'd1 ||
                                             hostwrite_data[31:16] == 16'd2;
                            host_state    <= HOST_CHECK;
                        end
                        default: ;
                    endcase
                end
            end

            // The verdict is registered, and it is judged again when a job
            // has started in between. A packet waits while the start message
            // of its job is sent.
            HOST_CHECK: begin
                hostwrite_length <= host_two ? 11'd263 : 11'd133;
                host_accept      <= host_open && host_fits && host_match;
                host_state       <= HOST_DECIDE;
            end

            HOST_DECIDE:
                if (host_starting)
                    host_state <= HOST_CHECK;
                else if (host_accept && host_open)
                    host_state <= HOST_ROOM;
                else
                    host_state <= HOST_RELEASE;

            HOST_ROOM:
                if (!host_open) begin
                    host_state <= HOST_RELEASE;
                end else if (host_two ? command_room_two : command_room) begin
                    fetch_offset <= 9'd3;
                    fetch_valid  <= 1'b1;
                    fetch_last   <= host_two ? 9'd262 : 9'd132;
                    host_state   <= HOST_STREAM;
                end

            HOST_STREAM:
                if (!host_running) begin
                    host_state <= HOST_RELEASE;
                end else begin
                    if (fetch_offset != fetch_last) begin
                        fetch_offset <= fetch_offset + 9'd1;
                        fetch_valid  <= 1'b1;
                    end
                    if (word_valid && word_offset == fetch_last)
                        host_state <= HOST_RELEASE;
                end

            HOST_RELEASE: begin
                hostwrite_release <= 1'b1;
                hostwrite_busy    <= 1'b0;
                host_state        <= HOST_SETTLE;
            end

            // the ring pointer moves one cycle after the release
            default:
                host_state <= HOST_IDLE;
        endcase

        if (rst) begin
            host_state       <= HOST_IDLE;
            hostwrite_busy   <= 1'b0;
            hostwrite_length <= 11'd133;
        end
    end

    wire host_word    = host_state == HOST_STREAM && host_running && word_valid &&
                        word_offset >= 9'd3;
    wire host_written = host_word && word_offset == fetch_last;
    wire host_dropped = host_state == HOST_DECIDE && host_open && !host_accept;

    always @(posedge clk) begin
        if (start_accepted)
            write_address <= start_address;
        else if (host_written)
            write_address <= write_address + {14'd0, host_words};
    end

    // -------------------------------------------------------------------------
    // Record words to clk_sdram
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        word_push <= 1'b0;

        if (capture_take) begin
            if (capture_room) begin
                capture_in_record <= 1'b1;
                word_push         <= 1'b1;
                push_data         <= frame_index;
                capture_held      <= {link_data[31:15], 1'b0, link_data[13:0]};
            end
        end else if (capture_in_record && link_take) begin
            word_push    <= 1'b1;
            push_data    <= capture_held;
            capture_held <= link_data;
            if (link_last) begin
                capture_in_record <= 1'b0;
                capture_flush     <= 1'b1;
            end
        end else if (capture_flush) begin
            word_push     <= 1'b1;
            push_data     <= capture_held;
            capture_flush <= 1'b0;
        end

        if (host_word) begin
            word_push <= 1'b1;
            push_data <= hostwrite_data;
        end

        if (!capture_job) begin
            capture_in_record <= 1'b0;
            capture_flush     <= 1'b0;
        end
        if (rst)
            word_push <= 1'b0;
    end

    wire capture_written = capture_flush && capture_job;
    wire record_pushing  = capture_in_record || capture_flush || host_state == HOST_STREAM;
    wire abort_push      = abort_waiting && start_words == 2'd0 && !word_push && !record_pushing;

    assign command_valid = word_push | (start_words != 2'd0) | abort_push;
    assign command_data  = word_push           ? {KIND_WORD, push_data} :
                           start_words == 2'd2 ? {KIND_ADDRESS, 8'd0, job_start} :
                           start_words == 2'd1 ? {KIND_START, job, 12'd0, job_count} :
                                                 {KIND_ABORT, 32'd0};

    // -------------------------------------------------------------------------
    // Jobs
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (command_start && !start_accepted)
            status_code <= job_running ? CODE_BUSY :
                           !sdram_ready ? CODE_NOT_READY : CODE_RANGE;

        if (start_accepted) begin
            job           <= command_code;
            aborting      <= 1'b0;
            status_code   <= CODE_RUNNING;
            job_start     <= start_address;
            job_count     <= record_count;
            start_words   <= 2'd2;
            abort_waiting <= 1'b0;
            records       <= 17'd0;
            missed        <= 32'd0;
        end

        if (command_abort && job_running && !aborting) begin
            aborting      <= 1'b1;
            abort_waiting <= 1'b1;
        end

        if (start_words != 2'd0 && !word_push && command_ready)
            start_words <= start_words - 2'd1;
        if (abort_push && command_ready)
            abort_waiting <= 1'b0;

        // records moved and frames or packets missed
        if (capture_written || host_written || (replay_done && !replay_pad) ||
            (readout_done && !readout_pad))
            records <= host_written && host_two ? records + 17'd2 : records + 17'd1;
        if ((capture_take && !capture_room) || underrun || host_dropped)
            missed <= missed + 32'd1;

        // A crossing reset ends the job at once. An end message that was still
        // queued is lost with the FIFO.
        if (end_received || job_lost) begin
            job           <= JOB_NONE;
            aborting      <= 1'b0;
            start_words   <= 2'd0;
            abort_waiting <= 1'b0;
            status_code   <= job_lost ? CODE_RESET :
                             return_data[3:0] == CODE_ABORTED || (aborting && records < job_count) ?
                             CODE_ABORTED : CODE_DONE;
        end

        if (rst) begin
            job           <= JOB_NONE;
            aborting      <= 1'b0;
            status_code   <= CODE_NONE;
            job_start     <= 24'd0;
            job_count     <= 17'd0;
            start_words   <= 2'd0;
            abort_waiting <= 1'b0;
            records       <= 17'd0;
            missed        <= 32'd0;
        end
    end

endmodule
