// =============================================================================
// register_access.v : register requests executed from the request ring
// =============================================================================

module register_access (
    input  wire        clk,
    input  wire        rst,
    input  wire        store_reset,

    // request ring, read latency two cycles
    output reg         request_busy,
    input  wire        request_available,
    input  wire [9:0]  request_base,
    output reg  [9:0]  request_address,
    input  wire [31:0] request_data,
    output reg         request_release,
    output wire [10:0] request_length,

    // register bus
    output reg         bus_write,
    output reg         bus_read,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [1:0]  bus_status,
    input  wire [31:0] bus_rdata,

    output reg  [15:0] register_port,

    // RESET writes, applied after their reply has left
    input  wire        reset_pending,
    output reg         reset_apply,

    // reply slots and the repeat store
    output reg         reply_write_enable,
    output reg  [11:0] reply_write_address,
    output reg  [15:0] reply_write_data,
    input  wire        reply_ready,
    output reg         reply_send,
    output reg  [2:0]  reply_slot,
    output reg  [47:0] reply_mac,
    output reg  [31:0] reply_ip,
    output reg  [15:0] reply_port,
    output reg  [31:0] reply_session,
    output reg  [31:0] reply_sequence,
    output reg  [7:0]  reply_count
);

    localparam [7:0]  OPERATION_READ  = 8'd1;
    localparam [7:0]  OPERATION_WRITE = 8'd2;
    localparam [1:0]  STATUS_BAD      = 2'd2;
    localparam [15:0] ADDR_REGISTER_PORT = 16'h0027;
    localparam [15:0] PORT_RESET      = 16'd30001;

    // Record words, as written by the receive parser
    localparam [2:0] WORD_MAC_HIGH = 3'd0;
    localparam [2:0] WORD_MAC_LOW  = 3'd1;
    localparam [2:0] WORD_ADDRESS  = 3'd2;
    localparam [2:0] WORD_PORTS    = 3'd3;
    localparam [2:0] WORD_SESSION  = 3'd4;
    localparam [2:0] WORD_SEQUENCE = 3'd5;
    localparam [2:0] WORD_COUNT    = 3'd6;
    localparam [3:0] HEADER_WORDS  = 4'd7;

    localparam [3:0] STATE_IDLE         = 4'd0;
    localparam [3:0] STATE_HEADER       = 4'd1;
    localparam [3:0] STATE_DECIDE       = 4'd2;
    localparam [3:0] STATE_FETCH        = 4'd3;
    localparam [3:0] STATE_ISSUE        = 4'd4;
    localparam [3:0] STATE_WAIT         = 4'd5;
    localparam [3:0] STATE_ENTRY        = 4'd6;
    localparam [3:0] STATE_RELEASE      = 4'd7;
    localparam [3:0] STATE_QUEUE        = 4'd8;
    localparam [3:0] STATE_MATCH        = 4'd9;
    localparam [3:0] STATE_RESET_SENT   = 4'd10;
    localparam [3:0] STATE_RESET_WAIT   = 4'd11;
    localparam [3:0] STATE_RESET_SETTLE = 4'd12;

    localparam ENTRIES = 4;

    reg [3:0] state;

    // -------------------------------------------------------------------------
    // Record reads
    // -------------------------------------------------------------------------

    // A word is asked for by its offset in the record. The address is
    // registered and the ring takes two more cycles, so the word arrives three
    // cycles later with the offset it was asked for.
    reg [9:0] base;
    reg [8:0] fetch_offset;
    reg       fetch_valid;
    reg [8:0] address_offset;
    reg       address_valid;
    reg [8:0] pipe_offset;
    reg       pipe_valid;
    reg [8:0] word_offset;
    reg       word_valid;

    always @(posedge clk) begin
        request_address <= base + {1'b0, fetch_offset};
        address_offset  <= fetch_offset;
        pipe_offset     <= address_offset;
        word_offset     <= pipe_offset;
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

    // -------------------------------------------------------------------------
    // Request header
    // -------------------------------------------------------------------------

    reg [47:0] request_mac;
    reg [31:0] request_ip;
    reg [15:0] request_port;
    reg [31:0] request_session;
    reg [31:0] request_sequence;
    reg [7:0]  request_count;

    always @(posedge clk) begin
        if (word_valid && state == STATE_HEADER) begin
            case (word_offset[2:0])
                WORD_MAC_HIGH: request_mac[47:16]  <= request_data;
                WORD_MAC_LOW:  request_mac[15:0]   <= request_data[31:16];
                WORD_ADDRESS:  request_ip          <= request_data;
                WORD_PORTS:    request_port        <= request_data[31:16];
                WORD_SESSION:  request_session     <= request_data;
                WORD_SEQUENCE: request_sequence    <= request_data;
                default:       request_count       <= request_data[23:16];
            endcase
        end
    end

    assign request_length = {2'b00, request_count, 1'b0} + {7'd0, HEADER_WORDS};

    // -------------------------------------------------------------------------
    // Repeat store
    // -------------------------------------------------------------------------

    // One entry per session (source address, port and session number) holds
    // the last request executed and the reply slot that its reply stays in.
    // Five slots serve four entries, and the request being executed writes
    // into the spare one. Age 0 is the entry used last, and age 3 is replaced
    // by a new session. A free entry is never used, so it is always older
    // than every entry in use. The store has a reset of its own, so it is
    // kept through the resets that a RESET write requests.
    reg [ENTRIES-1:0]    entry_valid;
    reg [32*ENTRIES-1:0] entry_ip;
    reg [16*ENTRIES-1:0] entry_port;
    reg [32*ENTRIES-1:0] entry_session;
    reg [32*ENTRIES-1:0] entry_sequence;
    reg [8*ENTRIES-1:0]  entry_count;
    reg [3*ENTRIES-1:0]  entry_slot;
    reg [2*ENTRIES-1:0]  entry_age;
    reg [2:0]            spare_slot;

    reg [ENTRIES-1:0] session_match;
    reg [ENTRIES-1:0] sequence_match;
    reg [1:0]         target;
    reg               executed;

    wire [1:0] target_age = entry_age[2*target +: 2];

    reg [1:0] hit_index;
    reg [1:0] oldest_index;
    integer   entry;

    always @(*) begin
        hit_index    = 2'd0;
        oldest_index = 2'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (session_match[entry])
                hit_index = entry[1:0];
            if (entry_age[2*entry +: 2] == 2'd3)
                oldest_index = entry[1:0];
        end
    end

    wire store_update = !rst && state == STATE_QUEUE && reply_ready;

    always @(posedge clk) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            session_match[entry]  <= entry_valid[entry] &&
                                     entry_ip[32*entry +: 32] == request_ip &&
                                     entry_port[16*entry +: 16] == request_port &&
                                     entry_session[32*entry +: 32] == request_session;
            sequence_match[entry] <= entry_sequence[32*entry +: 32] == request_sequence;
        end

        if (store_reset) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_slot  <= {3'd3, 3'd2, 3'd1, 3'd0};
            entry_age   <= {2'd0, 2'd1, 2'd2, 2'd3};
            spare_slot  <= 3'd4;
        end else if (store_update) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1)
                if (entry_age[2*entry +: 2] < target_age)
                    entry_age[2*entry +: 2] <= entry_age[2*entry +: 2] + 2'd1;
            entry_age[2*target +: 2] <= 2'd0;

            if (executed) begin
                entry_valid[target]             <= 1'b1;
                entry_ip[32*target +: 32]       <= request_ip;
                entry_port[16*target +: 16]     <= request_port;
                entry_session[32*target +: 32]  <= request_session;
                entry_sequence[32*target +: 32] <= request_sequence;
                entry_count[8*target +: 8]      <= request_count;
                entry_slot[3*target +: 3]       <= spare_slot;
                spare_slot                      <= entry_slot[3*target +: 3];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    reg [6:0]  operation_index;
    reg [7:0]  operation;
    reg [15:0] operation_address;
    reg [31:0] result;
    reg [1:0]  result_status;
    reg [1:0]  entry_word;
    reg [1:0]  settle_count;

    wire last_operation = {1'b0, operation_index} == request_count - 8'd1;

    always @(posedge clk) begin
        request_release    <= 1'b0;
        reply_send         <= 1'b0;
        bus_write          <= 1'b0;
        bus_read           <= 1'b0;
        reply_write_enable <= 1'b0;
        fetch_valid        <= 1'b0;
        reset_apply        <= 1'b0;

        if (rst) begin
            state         <= STATE_IDLE;
            request_busy  <= 1'b0;
            reply_slot    <= 3'd0;
            register_port <= PORT_RESET;
        end else begin
            case (state)
                STATE_IDLE:
                    if (request_available) begin
                        request_busy <= 1'b1;
                        base         <= request_base;
                        fetch_offset <= 9'd0;
                        fetch_valid  <= 1'b1;
                        state        <= STATE_HEADER;
                    end

                STATE_HEADER: begin
                    if (fetch_offset != {5'd0, HEADER_WORDS} - 9'd1) begin
                        fetch_offset <= fetch_offset + 9'd1;
                        fetch_valid  <= 1'b1;
                    end
                    if (word_valid && word_offset == {6'd0, WORD_COUNT})
                        state <= STATE_MATCH;
                end

                STATE_MATCH:
                    state <= STATE_DECIDE;

                // A request of a stored session with the stored sequence is
                // a repeat. Any other request of that session replaces its
                // entry, and a new session replaces the oldest one.
                STATE_DECIDE: begin
                    operation_index <= 7'd0;
                    executed        <= !(|(session_match & sequence_match));
                    target          <= (|session_match) ? hit_index : oldest_index;
                    if (|(session_match & sequence_match)) begin
                        state <= STATE_RELEASE;
                    end else begin
                        fetch_offset <= {5'd0, HEADER_WORDS};
                        fetch_valid  <= 1'b1;
                        state        <= STATE_FETCH;
                    end
                end

                // operation word, then its data word
                STATE_FETCH: begin
                    if (fetch_offset[0]) begin
                        fetch_offset <= fetch_offset + 9'd1;
                        fetch_valid  <= 1'b1;
                    end
                    if (word_valid && word_offset[0]) begin
                        operation         <= request_data[31:24];
                        operation_address <= request_data[15:0];
                    end
                    if (word_valid && !word_offset[0]) begin
                        bus_wdata <= request_data;
                        state     <= STATE_ISSUE;
                    end
                end

                STATE_ISSUE: begin
                    bus_addr <= operation_address;
                    if (operation == OPERATION_READ || operation == OPERATION_WRITE) begin
                        bus_read  <= operation == OPERATION_READ;
                        bus_write <= operation == OPERATION_WRITE;
                        state     <= STATE_WAIT;
                    end else begin
                        result_status <= STATUS_BAD;
                        result        <= 32'd0;
                        entry_word    <= 2'd0;
                        state         <= STATE_ENTRY;
                    end
                end

                STATE_WAIT:
                    if (bus_ack) begin
                        result_status <= bus_status;
                        result        <= bus_rdata;
                        entry_word    <= 2'd0;
                        state         <= STATE_ENTRY;
                        // The register file does not bring REGISTER_PORT out,
                        // so its value is followed here from the accepted writes.
                        if (operation == OPERATION_WRITE && bus_addr == ADDR_REGISTER_PORT &&
                            bus_status == 2'd0)
                            register_port <= bus_wdata[15:0];
                    end

                // entry words: {operation, status}, address, data high, data low
                STATE_ENTRY: begin
                    reply_write_enable  <= 1'b1;
                    reply_write_address <= {spare_slot, operation_index, entry_word};
                    case (entry_word)
                        2'd0:    reply_write_data <= {operation, 6'd0, result_status};
                        2'd1:    reply_write_data <= operation_address;
                        2'd2:    reply_write_data <= result[31:16];
                        default: reply_write_data <= result[15:0];
                    endcase
                    entry_word <= entry_word + 2'd1;
                    if (entry_word == 2'd3) begin
                        if (last_operation) begin
                            state <= STATE_RELEASE;
                        end else begin
                            operation_index <= operation_index + 7'd1;
                            fetch_offset    <= fetch_offset + 9'd1;
                            fetch_valid     <= 1'b1;
                            state           <= STATE_FETCH;
                        end
                    end
                end

                STATE_RELEASE: begin
                    request_release <= 1'b1;
                    request_busy    <= 1'b0;
                    state           <= STATE_QUEUE;
                end

                // The reply header, its slot and the store change only while
                // no reply is in flight, because the transmitter reads them
                // during the frame. A repeat takes the address and ports of
                // its own frame, which match those stored.
                STATE_QUEUE:
                    if (reply_ready) begin
                        reply_slot     <= executed ? spare_slot : entry_slot[3*target +: 3];
                        reply_count    <= executed ? request_count : entry_count[8*target +: 8];
                        reply_mac      <= request_mac;
                        reply_ip       <= request_ip;
                        reply_port     <= request_port;
                        reply_session  <= request_session;
                        reply_sequence <= request_sequence;
                        reply_send     <= 1'b1;
                        state          <= (executed && reset_pending) ? STATE_RESET_SENT : STATE_IDLE;
                    end

                // The reply of a RESET write is in flight. Its reset is applied
                // once the transmitter returns the slot after the last FCS
                // byte, or after a clk_eth_tx reset has cut the reply, and no
                // request is taken meanwhile. reply_ready falls in the cycle
                // after reply_send, so it is looked at from the next one.
                STATE_RESET_SENT:
                    state <= STATE_RESET_WAIT;

                STATE_RESET_WAIT:
                    if (reply_ready) begin
                        reset_apply  <= 1'b1;
                        settle_count <= 2'd3;
                        state        <= STATE_RESET_SETTLE;
                    end

                // A processing reset asserts two cycles after reset_apply
                default: begin
                    settle_count <= settle_count - 2'd1;
                    if (settle_count == 2'd0)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
