// =============================================================================
// weight_store.v : weight banks, register window, zone sequencer
// =============================================================================

module weight_store #(
    parameter BEAMS           = 256,
    parameter WEIGHTS_FILE    = "rtl/mem/weights.hex",
    parameter GAIN_FILE       = "rtl/mem/gain.hex",
    parameter ZONE_EDGES_FILE = "rtl/mem/zone_edges.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [14:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_error,
    output reg  [31:0] reg_rdata,

    input  wire        period_commit,
    // Bit 36 arrives empty and is replaced by the bank of the period
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0] period_desc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        period_half,

    output reg  [8:0]  read_root,
    output reg  [51:0] weight_root,
    output reg         slot_done,
    output reg  [2:0]  slot_index,
    output wire [47:0] context_desc,
    output reg  [15:0] context_gain,
    output reg         commit_pending
);

    // -------------------------------------------------------------------------
    // Memories
    // -------------------------------------------------------------------------

    // Register accesses never reach the address that the sequencer reads,
    // so no read-during-write bypass is built between the two ports.
    (* no_rw_check *) reg [31:0] weight_mem [0:8191];
    (* no_rw_check *) reg [15:0] gain_mem   [0:1023];
    reg [15:0] edge_mem   [0:31];

    initial begin
        $readmemh(WEIGHTS_FILE, weight_mem);
        $readmemh(GAIN_FILE, gain_mem);
        $readmemh(ZONE_EDGES_FILE, edge_mem);
    end

    // -------------------------------------------------------------------------
    // Register request decode
    // -------------------------------------------------------------------------

    localparam [2:0] SOURCE_NONE    = 3'd0,
                     SOURCE_WEIGHT  = 3'd1,
                     SOURCE_GAIN    = 3'd2,
                     SOURCE_EDGE    = 3'd3,
                     SOURCE_CONTROL = 3'd4,
                     SOURCE_REJECTS = 3'd5;

    reg        request_write;
    reg        request_read;
    reg [14:0] request_address;
    reg [31:0] request_data;

    always @(posedge clk) begin
        request_write   <= reg_write & ~rst;
        request_read    <= reg_read & ~reg_write & ~rst;
        request_address <= reg_addr;
        request_data    <= reg_wdata;
    end

    reg active_bank;

    wire select_weight  = request_address[14:13] == 2'b00;
    wire select_gain    = request_address[14:10] == 5'b01000;
    wire select_edge    = request_address[14:5] == 10'b0100100000;
    wire select_control = request_address == 15'h2800;
    wire select_rejects = request_address == 15'h2801;
    wire select_bank    = select_weight | select_gain | select_edge;
    wire mapped         = select_bank | select_control | select_rejects;

    wire address_bank = select_weight ? request_address[12] :
                        select_gain   ? request_address[9]  : request_address[4];

    wire bank_write   = request_write & select_bank;
    wire blocked      = commit_pending | (address_bank == active_bank);
    wire commit_write = request_write & select_control & request_data[8];

    // -------------------------------------------------------------------------
    // Memory access stage
    // -------------------------------------------------------------------------

    reg        access_valid;
    reg        access_error;
    reg        access_reject;
    reg [2:0]  access_source;
    reg        weight_write;
    reg        gain_write;
    reg        edge_write;
    reg [12:0] access_address;
    reg [31:0] access_data;

    always @(posedge clk) begin
        access_valid   <= (request_write | request_read) & ~rst;
        access_reject  <= bank_write & blocked & ~rst;
        access_error   <= (bank_write & blocked) | ~mapped;
        weight_write   <= bank_write & select_weight & ~blocked & ~rst;
        gain_write     <= bank_write & select_gain & ~blocked & ~rst;
        edge_write     <= bank_write & select_edge & ~blocked & ~rst;
        access_address <= request_address[12:0];
        access_data    <= request_data;

        if (!request_read || !mapped)
            access_source <= SOURCE_NONE;
        else if (select_weight)
            access_source <= SOURCE_WEIGHT;
        else if (select_gain)
            access_source <= SOURCE_GAIN;
        else if (select_edge)
            access_source <= SOURCE_EDGE;
        else if (select_control)
            access_source <= SOURCE_CONTROL;
        else
            access_source <= SOURCE_REJECTS;
    end

    reg [31:0] rejects;

    always @(posedge clk)
        if (rst)
            rejects <= 32'd0;
        else if (access_reject)
            rejects <= rejects + 32'd1;

    reg [31:0] weight_read;
    reg [15:0] gain_read;
    reg [15:0] edge_read;

    // The write strobes are gated by reset again here, because their own
    // registers hold no defined value before the first clock under reset
    always @(posedge clk)
        if (weight_write & ~rst)
            weight_mem[access_address] <= access_data;
        else
            weight_read <= weight_mem[access_address];

    always @(posedge clk)
        if (gain_write & ~rst)
            gain_mem[access_address[9:0]] <= access_data[15:0];
        else
            gain_read <= gain_mem[access_address[9:0]];

    always @(posedge clk)
        if (edge_write & ~rst)
            edge_mem[access_address[4:0]] <= access_data[15:0];

    always @(posedge clk)
        edge_read <= edge_mem[access_address[4:0]];

    // -------------------------------------------------------------------------
    // Register reply
    // -------------------------------------------------------------------------

    // The memory outputs are registered once more before the read mux,
    // because the weight memory spans a whole row of block RAMs.
    reg        reply_valid;
    reg        reply_error;
    reg [2:0]  reply_source;
    reg [31:0] reply_status;
    reg        select_valid;
    reg        select_error;
    reg [2:0]  select_source;
    reg [31:0] select_status;
    reg [31:0] weight_copy;
    reg [15:0] gain_copy;
    reg [15:0] edge_copy;

    always @(posedge clk) begin
        reply_valid   <= access_valid & ~rst;
        reply_error   <= access_error;
        reply_source  <= access_source;
        reply_status  <= (access_source == SOURCE_REJECTS) ? rejects :
                         {30'd0, commit_pending, active_bank};

        select_valid  <= reply_valid & ~rst;
        select_error  <= reply_error;
        select_source <= reply_source;
        select_status <= reply_status;
        weight_copy   <= weight_read;
        gain_copy     <= gain_read;
        edge_copy     <= edge_read;
    end

    always @(posedge clk) begin
        reg_ack   <= select_valid & ~rst;
        reg_error <= select_valid & select_error;
        case (select_source)
            SOURCE_WEIGHT:  reg_rdata <= weight_copy;
            SOURCE_GAIN:    reg_rdata <= {16'd0, gain_copy};
            SOURCE_EDGE:    reg_rdata <= {16'd0, edge_copy};
            SOURCE_CONTROL,
            SOURCE_REJECTS: reg_rdata <= select_status;
            default:        reg_rdata <= 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Bank swap
    // -------------------------------------------------------------------------

    localparam [1:0] IDLE = 2'd0,
                     SCAN = 2'd1,
                     RUN  = 2'd2;

    reg [1:0] state;

    wire start = period_commit & (state == IDLE);
    wire swap  = start & period_desc[33] & commit_pending;

    always @(posedge clk)
        if (rst) begin
            active_bank    <= 1'b0;
            commit_pending <= 1'b0;
        end else if (swap) begin
            active_bank    <= ~active_bank;
            commit_pending <= 1'b0;
        end else if (commit_write) begin
            commit_pending <= 1'b1;
        end

    // -------------------------------------------------------------------------
    // Period sequencer
    // -------------------------------------------------------------------------

    localparam SCAN_CYCLES = 5'd18;

    reg         bank;
    reg         half;
    reg [47:37] desc_high;
    reg [35:0]  desc_low;
    reg [4:0]   scan_count;
    reg [2:0]   slot;
    reg [7:0]   element;

    always @(posedge clk)
        if (rst)
            state <= IDLE;
        else
            case (state)
                IDLE:    if (period_commit) state <= SCAN;
                SCAN:    if (scan_count == SCAN_CYCLES) state <= RUN;
                RUN:     if (slot == 3'd7 && element[7]) state <= IDLE;
                default: state <= IDLE;
            endcase

    always @(posedge clk) begin
        if (start) begin
            bank      <= swap ^ active_bank;
            half      <= period_half;
            desc_high <= period_desc[47:37];
            desc_low  <= period_desc[35:0];
        end

        scan_count <= (state == SCAN) ? scan_count + 5'd1 : 5'd0;

        if (state != RUN) begin
            slot    <= 3'd0;
            element <= 8'd0;
        end else if (element[7]) begin
            slot    <= slot + 3'd1;
            element <= 8'd0;
        end else begin
            element <= element + 8'd1;
        end
    end

    assign context_desc = {desc_high, bank, desc_low};

    // -------------------------------------------------------------------------
    // Zone scan and gain lookup
    // -------------------------------------------------------------------------

    wire [15:0] range      = desc_low[15:0];
    wire [8:0]  gain_index = (range[15:13] != 3'd0) ? 9'd511 : range[12:4];

    reg [15:0] edge_scan;
    reg        edge_valid;
    reg [3:0]  edge_index;
    reg        edge_match;
    reg [3:0]  match_index;
    reg [3:0]  zone;
    reg [15:0] gain_scan;

    always @(posedge clk) begin
        edge_scan   <= edge_mem[{bank, scan_count[3:0]}];
        edge_valid  <= (state == SCAN) && !scan_count[4];
        edge_index  <= scan_count[3:0];
        edge_match  <= edge_valid && (edge_scan <= range);
        match_index <= edge_index;

        if (state == IDLE)
            zone <= 4'd0;
        else if (edge_match)
            zone <= match_index;

        gain_scan <= gain_mem[{bank, gain_index}];
        if (state == SCAN)
            context_gain <= gain_scan;
    end

    // -------------------------------------------------------------------------
    // Weight and snapshot read streams
    // -------------------------------------------------------------------------

    // The snapshot read root leads the weight root by five cycles, the
    // snapshot stages in the units ahead of the multipliers.
    // The accumulators run freely between periods, so one extra slot end
    // just before the first slot clears them.
    // The half mark rides with element 64 of every slot, where the
    // accumulators hold the first half-aperture sum.
    wire       running     = state == RUN;
    wire       last_scan   = (state == SCAN) && (scan_count == SCAN_CYCLES);
    wire [7:0] slot_offset = (BEAMS == 256) ? {6'd0, slot[2:1]} : {5'd0, slot};
    wire       phase       = (BEAMS == 256) ? slot[0] : 1'b0;

    reg [12:0] next_address;
    reg [12:0] held_address;
    reg [12:0] weight_address;
    reg [4:0]  slot_end_pipe;
    reg [4:0]  half_mark_pipe;
    reg [31:0] weight_word;
    reg [31:0] weight_hold;

    always @(posedge clk) begin
        read_root      <= {half, slot_offset + {1'b0, element[6:0]}};
        slot_done      <= running & element[7] & ~rst;
        slot_index     <= slot;

        next_address   <= {bank, zone, phase, element[6:0]};
        held_address   <= next_address;
        weight_address <= held_address;
        slot_end_pipe  <= {slot_end_pipe[3:0], (running & element[7]) | last_scan};
        half_mark_pipe <= {half_mark_pipe[3:0], running & (element == 8'd64)};
    end

    always @(posedge clk)
        weight_word <= weight_mem[weight_address];

    wire signed [15:0] weight_real = weight_hold[15:0];
    wire signed [15:0] weight_imag = weight_hold[31:16];

    always @(posedge clk) begin
        weight_hold <= weight_word;
        weight_root <= {half_mark_pipe[4],
                        slot_end_pipe[4],
                        weight_real,
                        {weight_imag[15], weight_imag} - {weight_real[15], weight_real},
                        {weight_real[15], weight_real} + {weight_imag[15], weight_imag}};
    end

endmodule
