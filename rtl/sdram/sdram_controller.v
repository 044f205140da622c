// =============================================================================
// sdram_controller.v : SDR SDRAM command pipeline and refresh
// =============================================================================

module sdram_controller #(
    parameter SDRAM_CAS_LATENCY = 3,
    parameter POWER_UP_CYCLES   = 20000,
    parameter REFRESH_INTERVAL  = 780
) (
    input  wire        clk_sdram,
    input  wire        rst_sdram,

    // request port
    input  wire        request_valid,
    output wire        request_ready,
    input  wire        request_write,
    input  wire [23:0] request_address,
    input  wire [31:0] request_wdata,

    output wire        return_valid,
    input  wire        return_ready,
    output wire [31:0] return_data,

    output reg         initialized,

    // to the output registers of sdram_pins
    output wire        pin_cke,
    output wire        pin_cs_n,
    output wire        pin_ras_n,
    output wire        pin_cas_n,
    output wire        pin_we_n,
    output reg  [1:0]  pin_ba,
    output reg  [12:0] pin_a,
    output wire [3:0]  pin_dqm,
    output wire [31:0] pin_dq_out,
    output wire        pin_dq_enable,

    // from the input registers of sdram_pins
    input  wire [31:0] pin_dq_in
);

    // -------------------------------------------------------------------------
    // Device timing in cycles
    // -------------------------------------------------------------------------

    localparam [2:0]  T_RCD          = 3'd2;
    localparam [2:0]  T_RP           = 3'd2;
    localparam [2:0]  T_RAS          = 3'd5;
    localparam [2:0]  T_RC           = 3'd6;
    localparam [2:0]  T_RRD          = 3'd2;
    localparam [2:0]  T_WR           = 3'd2;
    localparam [2:0]  T_RFC          = 3'd7;
    localparam [2:0]  T_MRD          = 3'd2;
    localparam [2:0]  CAS_LATENCY    = SDRAM_CAS_LATENCY;
    localparam [2:0]  T_TURN         = CAS_LATENCY + 3'd2;
    localparam [3:0]  INIT_REFRESHES = 4'd8;
    localparam [3:0]  RETURN_DEPTH   = 4'd8;
    localparam        READ_DELAY     = SDRAM_CAS_LATENCY + 2;
    localparam [14:0] POWER_UP_COUNT = POWER_UP_CYCLES;
    localparam [9:0]  REFRESH_LAST   = REFRESH_INTERVAL - 1;

    // mode register: burst length 1, sequential, CAS latency, burst write
    localparam [12:0] MODE_WORD = {6'd0, CAS_LATENCY, 4'd0};

    // -------------------------------------------------------------------------
    // Commands and classes
    // -------------------------------------------------------------------------

    localparam [1:0] SEND_NOP    = 2'd0;
    localparam [1:0] SEND_PREALL = 2'd1;
    localparam [1:0] SEND_REF    = 2'd2;
    localparam [1:0] SEND_MODE   = 2'd3;

    localparam [1:0] CLASS_HIT  = 2'd0;
    localparam [1:0] CLASS_MISS = 2'd1;
    localparam [1:0] CLASS_IDLE = 2'd2;

    localparam [2:0] INIT_WAIT      = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH   = 3'd2;
    localparam [2:0] INIT_MODE      = 3'd3;
    localparam [2:0] INIT_SETTLE    = 3'd4;
    localparam [2:0] INIT_DONE      = 3'd5;

    integer bank_check;
    integer bank_next;
    integer bank_timer;
    integer slot;
    integer slot_shift;

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------
    // rst_sdram is asserted asynchronously. It is taken through two stages so
    // that the command at the output registers changes only on a clock edge,
    // because a command caught half changed could write the array.

    (* async_reg = "true" *) reg [1:0] reset_chain;

    wire reset = reset_chain[1];

    initial reset_chain = 2'b11;

    always @(posedge clk_sdram)
        reset_chain <= {reset_chain[0], rst_sdram};

    // =========================================================================
    // Request register
    // =========================================================================
    // A request is taken into a register before the queue, so that the queue
    // push, count and key start at flip-flops and not at the job engine's
    // request decision. It passes one request per cycle.

    reg        entry_valid;
    reg        entry_write;
    reg [23:0] entry_address;
    reg [31:0] entry_wdata;

    always @(posedge clk_sdram) begin
        if (reset)
            entry_valid <= 1'b0;
        else if (request_ready)
            entry_valid <= request_valid;
    end

    always @(posedge clk_sdram) begin
        if (request_ready && request_valid) begin
            entry_write   <= request_write;
            entry_address <= request_address;
            entry_wdata   <= request_wdata;
        end
    end

    // =========================================================================
    // Request queue
    // =========================================================================
    // entry: write, row, bank, column, data
    // Row and bank are kept in a queue that shifts on every pop, so that the
    // head is a register for the lookup compares. The rest stays in LUT RAM.

    localparam ENTRY = 1 + 24 + 32;

    reg [14:0] queue_key  [0:3];
    reg [41:0] queue_rest [0:3];
    reg [1:0]  queue_write_pointer;
    reg [1:0]  queue_read_pointer;
    reg [2:0]  queue_count;

    wire queue_room  = (queue_count != 3'd4);
    wire entry_taken = entry_valid & initialized & queue_room;

    assign request_ready = initialized & (~entry_valid | queue_room);

    wire             queue_push  = entry_taken;
    wire             queue_pop;
    wire             queue_valid = (queue_count != 3'd0);
    wire [41:0]      queue_body  = queue_rest[queue_read_pointer];
    wire [ENTRY-1:0] queue_head  = {queue_body[41], queue_key[0], queue_body[40:0]};

    always @(posedge clk_sdram) begin
        if (queue_push)
            queue_rest[queue_write_pointer] <= {entry_write, entry_address[8:0], entry_wdata};
    end

    // A push lands behind the last entry, one slot lower when the queue
    // pops in the same cycle. Both slots are decoded ahead of the pop.
    reg [3:0] push_to;
    reg [3:0] push_to_popped;

    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            push_to[slot]        = queue_push & (queue_count == slot[2:0]);
            push_to_popped[slot] = queue_push & (queue_count == slot[2:0] + 3'd1);
        end
    end

    always @(posedge clk_sdram) begin
        for (slot_shift = 0; slot_shift < 4; slot_shift = slot_shift + 1) begin
            if (queue_pop) begin
                if (push_to_popped[slot_shift])
                    queue_key[slot_shift] <= entry_address[23:9];
                else if (slot_shift < 3)
                    queue_key[slot_shift] <= queue_key[slot_shift + 1];
            end else if (push_to[slot_shift]) begin
                queue_key[slot_shift] <= entry_address[23:9];
            end
        end
    end

    always @(posedge clk_sdram) begin
        if (reset) begin
            queue_write_pointer <= 2'd0;
            queue_read_pointer  <= 2'd0;
            queue_count         <= 3'd0;
        end else begin
            if (queue_push)
                queue_write_pointer <= queue_write_pointer + 2'd1;
            if (queue_pop)
                queue_read_pointer <= queue_read_pointer + 2'd1;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    // =========================================================================
    // Pipeline state
    // =========================================================================

    // lookup stage
    reg              look_valid;
    reg [ENTRY-1:0]  look;
    reg [1:0]        look_class;

    // issue stage
    reg              issue_valid;
    reg [ENTRY-1:0]  issue;
    reg [1:0]        issue_class;

    wire        issue_write  = issue[56];
    wire [1:0]  issue_bank   = issue[42:41];
    wire [12:0] issue_row    = issue[55:43];
    wire [8:0]  issue_column = issue[40:32];
    wire [31:0] issue_data   = issue[31:0];

    // bank table
    reg [3:0]   table_open;
    reg [12:0]  table_row [0:3];

    // Timers in thermometer code: bit k is set once k + 1 cycles have
    // passed since the command, so every limit is a single register bit.
    reg [T_RC-1:0]   act_age [0:3];
    reg [T_RP-1:0]   pre_age [0:3];
    reg [T_WR-1:0]   write_age [0:3];
    reg [T_RRD-1:0]  any_act_age;
    reg [T_RFC-1:0]  ref_age;
    reg [T_TURN-1:0] read_age;

    // refresh
    reg [9:0]   refresh_timer;
    reg         refresh_due;

    // read return
    reg [READ_DELAY-1:0] read_pipe;
    reg [3:0]            return_count;
    reg [3:0]            return_reserved;

    // initialization
    reg [2:0]   init_step;
    reg [14:0]  init_count;
    reg [3:0]   init_refreshes;
    reg         cke_enable;

    // =========================================================================
    // Command choice
    // =========================================================================

    // return FIFO words held plus reads in flight, at most RETURN_DEPTH
    wire read_room = ~return_reserved[3];

    reg [3:0] rcd_ok;
    reg [3:0] ras_ok;
    reg [3:0] rc_ok;
    reg [3:0] rp_ok;
    reg [3:0] wr_ok;

    wire rrd_ok  = any_act_age[T_RRD-1];
    wire rfc_ok  = ref_age[T_RFC-1];
    wire turn_ok = read_age[T_TURN-1];

    always @* begin
        for (bank_check = 0; bank_check < 4; bank_check = bank_check + 1) begin
            rcd_ok[bank_check] = act_age[bank_check][T_RCD-1];
            ras_ok[bank_check] = act_age[bank_check][T_RAS-1];
            rc_ok[bank_check]  = act_age[bank_check][T_RC-1];
            rp_ok[bank_check]  = pre_age[bank_check][T_RP-1];
            wr_ok[bank_check]  = write_age[bank_check][T_WR-1];
        end
    end

    // Each command is decided by its own signal, so that the state updates
    // need no decode of an encoded command.
    wire request_open = issue_valid & rfc_ok & ~refresh_due;
    wire is_hit       = (issue_class == CLASS_HIT);
    wire is_miss      = (issue_class == CLASS_MISS);
    wire is_idle      = ~is_hit & ~is_miss;

    wire do_read   = request_open & is_hit & rcd_ok[issue_bank] & ~issue_write & read_room;
    wire do_write  = request_open & is_hit & rcd_ok[issue_bank] & issue_write & turn_ok;
    wire do_pre    = request_open & is_miss & ras_ok[issue_bank] & wr_ok[issue_bank];
    wire do_act    = request_open & is_idle & rp_ok[issue_bank] & rc_ok[issue_bank] & rrd_ok;

    // S1: a due refresh takes every command slot
    wire any_open           = |table_open;
    wire open_banks_ready   = &(~table_open | (ras_ok & wr_ok));
    wire closed_banks_ready = &(rp_ok & rc_ok);

    wire do_preall = refresh_due & rfc_ok & any_open & open_banks_ready;
    wire do_ref    = refresh_due & rfc_ok & ~any_open & closed_banks_ready;

    reg [1:0] init_command;

    wire init_preall = (init_command == SEND_PREALL);
    wire init_ref    = (init_command == SEND_REF);
    wire init_mode   = (init_command == SEND_MODE);

    wire releases    = do_read | do_write;

    // S2: no transfer in a cycle that writes the bank table. A READ or WRITE
    // never comes with a table write, and an empty issue stage sees only
    // PRECHARGE all, so the stall needs no term of the request commands.
    wire transfer = (~issue_valid & ~do_preall) | releases;

    // =========================================================================
    // Lookup with bypass
    // =========================================================================
    // B1: the class is taken against the table as it stands after this
    // cycle's command, so an ACTIVE or PRECHARGE issued now is seen at once.
    // The row compares are made for both candidates ahead of the command.

    wire             look_load       = transfer | ~look_valid;
    wire             look_next_valid = look_load ? queue_valid : look_valid;
    wire [ENTRY-1:0] look_next       = look_load ? queue_head : look;

    wire [1:0]  queue_bank = queue_head[42:41];
    wire [12:0] queue_row  = queue_head[55:43];
    wire [1:0]  look_bank  = look[42:41];
    wire [12:0] look_row   = look[55:43];

    assign queue_pop = look_load & queue_valid;

    reg [3:0] queue_row_match;
    reg [3:0] look_row_match;

    always @* begin
        for (bank_next = 0; bank_next < 4; bank_next = bank_next + 1) begin
            queue_row_match[bank_next] = (table_row[bank_next] == queue_row);
            look_row_match[bank_next]  = (table_row[bank_next] == look_row);
        end
    end

    wire queue_activate_match = (issue_row == queue_row);
    wire look_activate_match  = (issue_row == look_row);

    function [1:0] bypass_class;
        input       activate;
        input       precharge;
        input       precharge_all;
        input [1:0] command_bank;
        input [1:0] bank;
        input [3:0] open;
        input       row_match;
        input       activate_match;
        begin
            if (precharge_all || (precharge && command_bank == bank))
                bypass_class = CLASS_IDLE;
            else if (activate && command_bank == bank)
                bypass_class = activate_match ? CLASS_HIT : CLASS_MISS;
            else if (!open[bank])
                bypass_class = CLASS_IDLE;
            else
                bypass_class = row_match ? CLASS_HIT : CLASS_MISS;
        end
    endfunction

    wire [1:0] queue_class = bypass_class(do_act, do_pre, do_preall, issue_bank, queue_bank,
                                          table_open, queue_row_match[queue_bank], queue_activate_match);
    wire [1:0] held_class  = bypass_class(do_act, do_pre, do_preall, issue_bank, look_bank,
                                          table_open, look_row_match[look_bank], look_activate_match);

    wire [1:0] look_next_class = look_load ? queue_class : held_class;

    // bank table after this cycle
    reg [3:0] next_open;

    always @* begin
        next_open = table_open;
        if (do_act)
            next_open[issue_bank] = 1'b1;
        if (do_pre)
            next_open[issue_bank] = 1'b0;
        if (do_preall)
            next_open = 4'd0;
    end

    always @(posedge clk_sdram) begin
        if (reset) begin
            look_valid <= 1'b0;
            look_class <= CLASS_IDLE;
        end else begin
            look_valid <= look_next_valid;
            look_class <= look_next_class;
        end
        look <= look_next;
    end

    // =========================================================================
    // Issue stage
    // =========================================================================

    always @(posedge clk_sdram) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_class <= CLASS_IDLE;
        end else if (transfer) begin
            issue_valid <= look_valid;
            issue_class <= look_class;
        end else if (issue_valid) begin
            if (do_act)
                issue_class <= CLASS_HIT;
            else if (do_pre || do_preall)
                issue_class <= CLASS_IDLE;
        end

        if (transfer)
            issue <= look;
    end

    // =========================================================================
    // Bank table and timers
    // =========================================================================

    always @(posedge clk_sdram) begin
        if (do_act)
            table_row[issue_bank] <= issue_row;

        if (reset)
            table_open <= 4'd0;
        else
            table_open <= next_open;
    end

    always @(posedge clk_sdram) begin
        if (reset) begin
            for (bank_timer = 0; bank_timer < 4; bank_timer = bank_timer + 1) begin
                act_age[bank_timer]   <= {T_RC{1'b1}};
                pre_age[bank_timer]   <= {T_RP{1'b1}};
                write_age[bank_timer] <= {T_WR{1'b1}};
            end
            any_act_age <= {T_RRD{1'b1}};
            ref_age     <= {T_RFC{1'b1}};
            read_age    <= {T_TURN{1'b1}};
        end else begin
            for (bank_timer = 0; bank_timer < 4; bank_timer = bank_timer + 1) begin
                act_age[bank_timer]   <= {act_age[bank_timer][T_RC-2:0], 1'b1};
                pre_age[bank_timer]   <= {pre_age[bank_timer][T_RP-2:0], 1'b1};
                write_age[bank_timer] <= {write_age[bank_timer][T_WR-2:0], 1'b1};
            end
            any_act_age <= {any_act_age[T_RRD-2:0], 1'b1};
            ref_age     <= {ref_age[T_RFC-2:0], 1'b1};
            read_age    <= {read_age[T_TURN-2:0], 1'b1};

            if (do_act) begin
                act_age[issue_bank] <= 1;
                any_act_age         <= 1;
            end
            if (do_read)
                read_age <= 1;
            if (do_write)
                write_age[issue_bank] <= 1;
            if (do_pre)
                pre_age[issue_bank] <= 1;
            if (do_preall || init_preall)
                for (bank_timer = 0; bank_timer < 4; bank_timer = bank_timer + 1)
                    pre_age[bank_timer] <= 1;
            if (do_ref || init_ref)
                ref_age <= 1;
        end
    end

    // =========================================================================
    // Refresh timer
    // =========================================================================
    // The timer is never restarted by a REFRESH, so the mean interval is
    // exactly REFRESH_INTERVAL cycles.

    wire refresh_tick = (refresh_timer == REFRESH_LAST);

    always @(posedge clk_sdram) begin
        if (reset) begin
            refresh_timer <= 10'd0;
            refresh_due   <= 1'b0;
        end else begin
            refresh_timer <= refresh_tick ? 10'd0 : refresh_timer + 10'd1;
            if (do_ref)
                refresh_due <= 1'b0;
            else if (initialized && refresh_tick)
                refresh_due <= 1'b1;
        end
    end

    // =========================================================================
    // Initialization
    // =========================================================================
    // Each step's command is registered and reaches the pins one cycle after
    // its count ends. The spacing of the steps is unchanged by this.

    always @(posedge clk_sdram) begin
        if (reset) begin
            init_step      <= INIT_WAIT;
            init_count     <= POWER_UP_COUNT;
            init_refreshes <= 4'd0;
            initialized    <= 1'b0;
            cke_enable     <= 1'b0;
            init_command   <= SEND_NOP;
        end else begin
            cke_enable   <= 1'b1;
            init_command <= SEND_NOP;
            if (init_count != 15'd0) begin
                if (cke_enable)
                    init_count <= init_count - 15'd1;
            end else begin
                case (init_step)
                    INIT_WAIT: begin
                        init_command <= SEND_PREALL;
                        init_step    <= INIT_PRECHARGE;
                        init_count   <= {12'd0, T_RP - 3'd1};
                    end
                    INIT_PRECHARGE, INIT_REFRESH: begin
                        init_command   <= SEND_REF;
                        init_step      <= (init_refreshes == INIT_REFRESHES - 4'd1) ? INIT_MODE : INIT_REFRESH;
                        init_count     <= {12'd0, T_RFC - 3'd1};
                        init_refreshes <= init_refreshes + 4'd1;
                    end
                    INIT_MODE: begin
                        init_command <= SEND_MODE;
                        init_step    <= INIT_SETTLE;
                        init_count   <= {12'd0, T_MRD - 3'd1};
                    end
                    INIT_SETTLE: begin
                        init_step   <= INIT_DONE;
                        initialized <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // =========================================================================
    // Read return
    // =========================================================================
    // The READ leaves the output registers one cycle after it is chosen, and
    // its data reach the input registers CL + 1 cycles after that edge,
    // because the SDRAM clock runs 270 degrees late. They are written into
    // the return FIFO CL + 2 cycles after the READ is chosen.

    reg [31:0] return_memory [0:RETURN_DEPTH-1];
    reg [2:0]  return_write_pointer;
    reg [2:0]  return_read_pointer;

    wire return_write = read_pipe[READ_DELAY-1];
    wire return_pop   = return_valid & return_ready;
    wire read_issued  = do_read;

    assign return_valid = (return_count != 4'd0);
    assign return_data  = return_memory[return_read_pointer];

    always @(posedge clk_sdram) begin
        if (return_write)
            return_memory[return_write_pointer] <= pin_dq_in;
    end

    always @(posedge clk_sdram) begin
        if (reset) begin
            read_pipe            <= {READ_DELAY{1'b0}};
            return_count         <= 4'd0;
            return_reserved      <= 4'd0;
            return_write_pointer <= 3'd0;
            return_read_pointer  <= 3'd0;
        end else begin
            read_pipe       <= {read_pipe[READ_DELAY-2:0], read_issued};
            return_count    <= return_count + {3'd0, return_write} - {3'd0, return_pop};
            return_reserved <= return_reserved + {3'd0, read_issued} - {3'd0, return_pop};
            if (return_write)
                return_write_pointer <= return_write_pointer + 3'd1;
            if (return_pop)
                return_read_pointer <= return_read_pointer + 3'd1;
        end
    end

    // =========================================================================
    // Pin values
    // =========================================================================

    // No request or refresh is pending during initialization, and no
    // initialization command follows it, so at most one of these is set.
    // The first cycles of a reset still see the old state and send NOP.
    wire send_act    = do_act & ~reset;
    wire send_read   = do_read & ~reset;
    wire send_write  = do_write & ~reset;
    wire send_pre    = do_pre & ~reset;
    wire send_preall = (do_preall | init_preall) & ~reset;
    wire send_ref    = (do_ref | init_ref) & ~reset;
    wire send_mode   = init_mode & ~reset;

    assign pin_cs_n  = 1'b0;
    assign pin_ras_n = ~(send_act | send_pre | send_preall | send_ref | send_mode);
    assign pin_cas_n = ~(send_read | send_write | send_ref | send_mode);
    assign pin_we_n  = ~(send_write | send_pre | send_preall | send_mode);

    always @* begin
        pin_a = ({13{send_act}} & issue_row) |
                ({13{send_read | send_write}} & {4'd0, issue_column}) |
                ({13{send_preall}} & 13'h0400) |
                ({13{send_mode}} & MODE_WORD);
        pin_ba = {2{send_act | send_read | send_write | send_pre}} & issue_bank;
    end

    assign pin_cke       = cke_enable;
    assign pin_dqm       = initialized ? 4'h0 : 4'hF;
    assign pin_dq_out    = issue_data;
    assign pin_dq_enable = send_write;

endmodule
