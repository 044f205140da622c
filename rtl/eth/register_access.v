// =============================================================================
// register_access.v : register requests executed from the request ring
// =============================================================================

module register_access (
    input  wire        clk,
    input  wire        rst,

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

    // reply slots and the stored reply
    output reg         reply_write_enable,
    output reg  [9:0]  reply_write_address,
    output reg  [15:0] reply_write_data,
    input  wire        reply_ready,
    output reg         reply_send,
    output reg         reply_slot,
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

    localparam [3:0] STATE_IDLE    = 4'd0;
    localparam [3:0] STATE_HEADER  = 4'd1;
    localparam [3:0] STATE_DECIDE  = 4'd2;
    localparam [3:0] STATE_FETCH   = 4'd3;
    localparam [3:0] STATE_ISSUE   = 4'd4;
    localparam [3:0] STATE_WAIT    = 4'd5;
    localparam [3:0] STATE_ENTRY   = 4'd6;
    localparam [3:0] STATE_RELEASE = 4'd7;
    localparam [3:0] STATE_QUEUE   = 4'd8;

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

    // The stored reply answers a request with the same source address, port,
    // session and sequence as the last one executed.
    reg stored_valid;

    wire repeat_request = stored_valid &&
                          request_ip == reply_ip && request_port == reply_port &&
                          request_session == reply_session && request_sequence == reply_sequence;

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    reg [6:0]  operation_index;
    reg [7:0]  operation;
    reg [15:0] operation_address;
    reg [31:0] result;
    reg [1:0]  result_status;
    reg [1:0]  entry_word;
    reg        executed;

    wire last_operation = {1'b0, operation_index} == request_count - 8'd1;

    always @(posedge clk) begin
        request_release    <= 1'b0;
        reply_send         <= 1'b0;
        bus_write          <= 1'b0;
        bus_read           <= 1'b0;
        reply_write_enable <= 1'b0;
        fetch_valid        <= 1'b0;

        if (rst) begin
            state         <= STATE_IDLE;
            request_busy  <= 1'b0;
            stored_valid  <= 1'b0;
            reply_slot    <= 1'b1;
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
                        state <= STATE_DECIDE;
                end

                STATE_DECIDE: begin
                    operation_index <= 7'd0;
                    executed        <= !repeat_request;
                    if (repeat_request) begin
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
                    reply_write_address <= {~reply_slot, operation_index, entry_word};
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

                // The reply header and slot change only while no reply is in
                // flight, because the transmitter reads them during the frame.
                default:
                    if (reply_ready) begin
                        if (executed) begin
                            reply_slot     <= ~reply_slot;
                            reply_mac      <= request_mac;
                            reply_ip       <= request_ip;
                            reply_port     <= request_port;
                            reply_session  <= request_session;
                            reply_sequence <= request_sequence;
                            reply_count    <= request_count;
                            stored_valid   <= 1'b1;
                        end
                        reply_send <= 1'b1;
                        state      <= STATE_IDLE;
                    end
            endcase
        end
    end

endmodule
