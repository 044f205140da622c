// =============================================================================
// sdram_engine.v : SDRAM job engine
// =============================================================================

module sdram_engine (
    input  wire        clk_sdram,
    input  wire        rst_sdram,

    // command FIFO, read side (clk_proc to clk_sdram)
    input  wire        down_valid,
    output wire        down_ready,
    input  wire [33:0] down_data,
    input  wire [9:0]  down_fill,
    input  wire        down_in_reset,
    output wire        down_busy,

    // return FIFO, write side (clk_sdram to clk_proc)
    output reg         up_valid,
    input  wire        up_ready,
    output reg  [33:0] up_data,
    input  wire [9:0]  up_free,
    input  wire        up_in_reset,

    // controller request port
    output reg         request_valid,
    input  wire        request_ready,
    output wire        request_write,
    output wire [23:0] request_address,
    output wire [31:0] request_wdata,

    input  wire        return_valid,
    output reg         return_ready,
    input  wire [31:0] return_data,

    input  wire        initialized,

    // whole records of the running or last write job
    output reg         whole_job,
    output reg  [16:0] whole_count
);

    // -------------------------------------------------------------------------
    // Messages
    // -------------------------------------------------------------------------

    localparam [1:0] KIND_WORD  = 2'b00;
    localparam [1:0] KIND_START = 2'b01;
    localparam [1:0] KIND_JOB   = 2'b10;
    localparam [1:0] KIND_ABORT = 2'b11;

    localparam [1:0] KIND_RECORD = 2'b00;
    localparam [1:0] KIND_END    = 2'b01;

    localparam [2:0] JOB_CAPTURE    = 3'd1;
    localparam [2:0] JOB_REPLAY     = 3'd2;
    localparam [2:0] JOB_READOUT    = 3'd3;
    localparam [2:0] JOB_HOST_WRITE = 3'd4;

    localparam [3:0] STATUS_DONE    = 4'd2;
    localparam [3:0] STATUS_ABORTED = 4'd3;

    localparam [7:0] RECORD_LAST  = 8'd129;
    localparam [9:0] RECORD_WORDS = 10'd130;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_WRITE = 2'd1;
    localparam [1:0] STATE_READ  = 2'd2;
    localparam [1:0] STATE_END   = 2'd3;

    // -------------------------------------------------------------------------
    // Command prefetch
    // -------------------------------------------------------------------------
    // The FIFO's block RAM has no output register, and its 4.85 ns clock to
    // data left no time for the decode below. The head word is therefore
    // taken into a register, with a spare register behind it, so that the
    // decode starts at a flip-flop and the FIFO pop depends only on the spare.

    reg         command_valid;
    reg         command_ready;
    reg  [33:0] command_data;
    reg         spare_valid;
    reg  [33:0] spare_data;

    wire down_taken    = down_valid & down_ready;
    wire command_taken = command_valid & command_ready;
    wire command_load  = command_taken | ~command_valid;

    assign down_ready = initialized & ~spare_valid;

    // A record in progress keeps its words through a reset from clk_proc.
    wire record_open;

    always @(posedge clk_sdram) begin
        if (rst_sdram || (down_in_reset && !record_open)) begin
            command_valid <= 1'b0;
            spare_valid   <= 1'b0;
        end else if (command_load) begin
            command_valid <= spare_valid | down_taken;
            spare_valid   <= 1'b0;
        end else if (down_taken) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk_sdram) begin
        if (command_load)
            command_data <= spare_valid ? spare_data : down_data;
        if (!spare_valid)
            spare_data <= down_data;
    end

    wire [1:0]  command_kind = command_data[33:32];
    wire [2:0]  job_code     = command_data[31:29];
    wire [16:0] job_count    = command_data[16:0];

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    reg [1:0]  state;
    reg [23:0] address;
    reg [7:0]  record_word;
    reg [16:0] records_left;
    reg        stopping;
    reg [3:0]  end_status;
    reg [9:0]  reads_in_flight;
    reg        read_room;

    // The crossing is reset while either FIFO holds its ports. The job is
    // dropped, and reads still in the controller are discarded as they
    // return.
    //
    // The engine runs on a copy of rst_sdram one cycle late and sees the
    // holds through a register, because rst_sdram crosses the die and the
    // combinational hold of the FIFOs contains it. The hold register takes
    // rst_sdram as well, so it is high in every cycle in which the copy is.
    // Both FIFOs gate their own ports, so nothing crosses in the extra cycle.
    reg reset;
    reg crossing_reset;

    always @(posedge clk_sdram) begin
        reset          <= rst_sdram;
        crossing_reset <= rst_sdram | down_in_reset | up_in_reset;
    end

    wire last_word  = (record_word == RECORD_LAST) && (records_left == 17'd1);
    wire can_start  = initialized & ~crossing_reset & (reads_in_flight == 10'd0);

    // -------------------------------------------------------------------------
    // Whole records
    // -------------------------------------------------------------------------
    // A write record starts only when all of its words are in the command
    // FIFO and the two prefetch registers, and the FIFO then holds back a
    // reset from clk_proc until the record is written, so rst_proc never
    // leaves part of a record in the SDRAM. The count is two cycles old and
    // only grows while a record waits. The wait after each record and job
    // start lets it pass the words that were taken before.
    //
    // The record is opened a cycle before its first word is offered, and only
    // in a cycle in which neither FIFO holds. The command FIFO hold therefore
    // either empties the prefetch registers before any word of the record is
    // taken, or rises while down_busy is high and the FIFO goes on serving.
    reg record_opening;

    assign record_open = record_opening || (state == STATE_WRITE && record_word != 8'd0);
    assign down_busy   = record_open;

    reg [9:0] fill_seen;
    reg [1:0] prefetch_seen;
    reg       record_whole;
    reg [1:0] settle;
    reg       was_writing;

    always @(posedge clk_sdram) begin
        fill_seen     <= down_fill;
        prefetch_seen <= {1'b0, command_valid} + {1'b0, spare_valid};
        record_whole  <= fill_seen + {8'd0, prefetch_seen} >= RECORD_WORDS;
    end

    wire record_start = state == STATE_WRITE && record_word == 8'd0 && command_valid &&
                        command_kind == KIND_WORD && record_whole && settle == 2'd2 &&
                        !crossing_reset && !down_in_reset && !up_in_reset;

    wire request_taken = request_valid & request_ready;
    wire return_taken  = return_valid & return_ready;

    assign request_write   = (state == STATE_WRITE);
    assign request_address = address;
    assign request_wdata   = command_data[31:0];

    // -------------------------------------------------------------------------
    // Handshakes
    // -------------------------------------------------------------------------

    always @* begin
        command_ready = 1'b0;
        request_valid = 1'b0;
        up_valid      = 1'b0;
        up_data       = {KIND_RECORD, return_data};
        return_ready  = 1'b1;

        case (state)
            STATE_IDLE:
                command_ready = can_start;

            STATE_WRITE:
                if (!crossing_reset || record_open) begin
                    if (command_kind == KIND_WORD) begin
                        request_valid = command_valid & record_open;
                        command_ready = request_ready & record_open;
                    end else begin
                        command_ready = 1'b1;
                    end
                end

            STATE_READ:
                if (!crossing_reset) begin
                    request_valid = ~stopping & read_room;
                    up_valid      = return_valid;
                    return_ready  = up_ready;
                    command_ready = 1'b1;
                end

            default: begin
                up_valid = ~crossing_reset;
                up_data  = {KIND_END, 28'd0, end_status};
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Job sequence
    // -------------------------------------------------------------------------

    always @(posedge clk_sdram) begin
        if (reset) begin
            state        <= STATE_IDLE;
            address      <= 24'd0;
            record_word  <= 8'd0;
            records_left <= 17'd0;
            stopping     <= 1'b0;
            end_status   <= STATUS_DONE;
        end else if (crossing_reset && !record_open) begin
            state    <= STATE_IDLE;
            stopping <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE:
                    if (command_taken) begin
                        case (command_kind)
                            KIND_START:
                                address <= command_data[23:0];
                            KIND_JOB: begin
                                record_word  <= 8'd0;
                                records_left <= job_count;
                                stopping     <= 1'b0;
                                end_status   <= STATUS_DONE;
                                if (job_count == 17'd0)
                                    state <= STATE_END;
                                else if (job_code == JOB_CAPTURE || job_code == JOB_HOST_WRITE)
                                    state <= STATE_WRITE;
                                else if (job_code == JOB_REPLAY || job_code == JOB_READOUT)
                                    state <= STATE_READ;
                            end
                            default: ;
                        endcase
                    end

                STATE_WRITE:
                    if (command_taken && command_kind == KIND_ABORT) begin
                        end_status <= STATUS_ABORTED;
                        state      <= STATE_END;
                    end else if (request_taken && last_word) begin
                        state <= STATE_END;
                    end

                STATE_READ: begin
                    if (command_taken && command_kind == KIND_ABORT) begin
                        stopping   <= 1'b1;
                        end_status <= STATUS_ABORTED;
                    end
                    if (request_taken && last_word)
                        stopping <= 1'b1;
                    if (stopping && reads_in_flight == 10'd0)
                        state <= STATE_END;
                end

                default:
                    if (up_ready)
                        state <= STATE_IDLE;
            endcase

            if (request_taken) begin
                address <= address + 24'd1;
                if (record_word == RECORD_LAST) begin
                    record_word  <= 8'd0;
                    records_left <= records_left - 17'd1;
                end else begin
                    record_word <= record_word + 8'd1;
                end
            end
        end
    end

    // The count of whole records has no reset, so that clk_proc can read it
    // after rst_proc and after rst_sdram. It follows two event registers,
    // which start at 0 and take no event while rst_sdram is asserted, because
    // the job state behind them is cleared only at the first edge of that
    // reset. The job bit changes two cycles after a write job has started,
    // before its first record can end.
    wire at_record_start = state == STATE_WRITE && record_word == 8'd0;
    wire record_taken    = request_taken && state == STATE_WRITE && record_word == RECORD_LAST;

    reg job_entered;
    reg record_ended;

    initial begin
        whole_job    = 1'b0;
        whole_count  = 17'd0;
        job_entered  = 1'b0;
        record_ended = 1'b0;
    end

    always @(posedge clk_sdram) begin
        if (rst_sdram || state != STATE_WRITE || record_word != 8'd0)
            record_opening <= 1'b0;
        else if (record_start)
            record_opening <= 1'b1;
    end

    always @(posedge clk_sdram) begin
        if (!at_record_start)
            settle <= 2'd0;
        else if (settle != 2'd2)
            settle <= settle + 2'd1;

        was_writing  <= state == STATE_WRITE;
        job_entered  <= state == STATE_WRITE && !was_writing && !rst_sdram;
        record_ended <= record_taken && !rst_sdram;

        if (job_entered) begin
            whole_job   <= ~whole_job;
            whole_count <= 17'd0;
        end else if (record_ended) begin
            whole_count <= whole_count + 17'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Reads in flight
    // -------------------------------------------------------------------------
    // Counted from the request to the word leaving the controller, so that
    // room is held in the return FIFO for every one of them and for the end
    // message.

    wire read_requested = request_taken & (state == STATE_READ);

    always @(posedge clk_sdram) begin
        if (reset)
            reads_in_flight <= 10'd0;
        else
            reads_in_flight <= reads_in_flight + {9'd0, read_requested} - {9'd0, return_taken};
    end

    // The free count is registered first, because it comes out of two carry
    // chains in the FIFO. The room is then judged from the free count of two
    // cycles before and the reads in flight of the cycle before. Over those
    // cycles one return word and one new request can each take a word that
    // the compare does not see, so two words more than the read and the end
    // are asked for.
    reg [9:0] free_seen;

    always @(posedge clk_sdram) begin
        if (reset) begin
            free_seen <= 10'd0;
            read_room <= 1'b0;
        end else begin
            free_seen <= up_free;
            read_room <= (reads_in_flight + 10'd4) <= free_seen;
        end
    end

endmodule
