// =============================================================================
// output_buffer.v : dual-clock packet and reply slots, queue and configuration
// =============================================================================

module output_buffer #(
    parameter SLOT_BITS   = 4,
    parameter WORD_BITS   = 9,
    parameter CONFIG_BITS = 202
) (
    input  wire                               clk_proc,
    input  wire                               rst_proc,
    output wire                               proc_hold,
    output reg                                proc_flush,
    input  wire                               write_enable,
    input  wire [SLOT_BITS+WORD_BITS-1:0]     write_address,
    input  wire [15:0]                        write_data,
    input  wire                               commit_valid,
    input  wire [SLOT_BITS+WORD_BITS+42:0]    commit_descriptor,
    output reg  [(1<<SLOT_BITS)-1:0]          slot_returned,
    input  wire [CONFIG_BITS-1:0]             config_proc,
    input  wire                               reply_write_enable,
    input  wire [11:0]                        reply_write_address,
    input  wire [15:0]                        reply_write_data,
    input  wire                               reply_send,
    output wire                               reply_ready,
    input  wire                               readout_valid,
    output wire                               readout_ready,
    input  wire [31:0]                        readout_data,
    input  wire                               readout_last,
    input  wire                               readout_cancel,

    input  wire                               clk_eth_tx,
    input  wire                               rst_eth_tx,
    output reg                                eth_reset,
    output reg                                eth_hold,
    output wire                               queue_valid,
    output wire [SLOT_BITS+WORD_BITS+42:0]    queue_descriptor,
    input  wire                               queue_pop,
    input  wire [SLOT_BITS+WORD_BITS-1:0]     read_address,
    output wire [15:0]                        read_data,
    input  wire                               slot_done,
    input  wire [SLOT_BITS-1:0]               slot_done_index,
    input  wire                               config_allowed,
    output reg                                config_valid,
    output reg  [CONFIG_BITS-1:0]             config_eth,
    output wire                               reply_pending,
    input  wire                               reply_done,
    input  wire [11:0]                        reply_read_address,
    output wire [15:0]                        reply_read_data,
    output wire                               readout_pending,
    input  wire                               readout_done,
    input  wire [WORD_BITS-1:0]               readout_read_address,
    output wire [15:0]                        readout_read_data
);

    localparam SLOTS     = 1 << SLOT_BITS;
    localparam PW        = SLOT_BITS + 1;
    localparam DESC_BITS = SLOT_BITS + WORD_BITS + 43;

    function [PW-1:0] binary_to_gray;
        input [PW-1:0] value;
        begin
            binary_to_gray = value ^ (value >> 1);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------

    // One handshake covers the slots, the queue, the slot returns and the
    // configuration, because a slot freed on one side must never be seen as
    // busy or free out of step with the queue on the other.

    wire proc_clear;
    wire eth_hold_early;
    wire eth_clear_early;

    reset_handshake #(.STAGES(2)) u_reset (
        .a_clk   (clk_proc),
        .a_rst   (rst_proc),
        .a_hold  (proc_hold),
        .a_clear (proc_clear),
        .b_clk   (clk_eth_tx),
        .b_rst   (eth_reset),
        .b_hold  (eth_hold_early),
        .b_clear (eth_clear_early)
    );

    // The transmit side runs on a local copy of rst_eth_tx, one cycle late,
    // and takes its hold and clear from registers. rst_eth_tx is the next
    // value of the copy, so the registered hold covers the copy exactly and
    // no reset route reaches the transmitter's enables through logic. A peer
    // request is held one cycle after it is seen, as if its synchronizer had
    // one stage more, and the acknowledge still rises only with the hold.
    reg eth_clear;

    always @(posedge clk_eth_tx) begin
        eth_reset <= rst_eth_tx;
        eth_hold  <= rst_eth_tx | eth_hold_early;
        eth_clear <= eth_clear_early;
    end

    // A hold that starts while clk_proc is out of reset comes from the
    // transmit side, so the packets queued at that moment are lost.
    reg proc_hold_previous;

    always @(posedge clk_proc) begin
        proc_hold_previous <= proc_hold;
        proc_flush         <= proc_hold && !proc_hold_previous && !rst_proc;
    end

    // -------------------------------------------------------------------------
    // Slot memory
    // -------------------------------------------------------------------------

    slot_memory u_slots (
        .clk_write     (clk_proc),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .clk_read      (clk_eth_tx),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // -------------------------------------------------------------------------
    // Packet queue
    // -------------------------------------------------------------------------

    // Every queued descriptor owns a slot, so the queue never holds more than
    // SLOTS entries and the write side needs no full check.

    reg [DESC_BITS-1:0] descriptor_memory [0:SLOTS-1];
    reg [PW-1:0]        write_pointer;
    reg [PW-1:0]        write_gray;
    reg [PW-1:0]        read_pointer;
    reg [PW-1:0]        read_gray;

    (* async_reg = "true" *) reg [PW-1:0] write_gray_meta;
    (* async_reg = "true" *) reg [PW-1:0] write_gray_sync;

    wire            push = commit_valid && !proc_hold;
    wire [PW-1:0]   write_next = write_pointer + {{SLOT_BITS{1'b0}}, 1'b1};

    always @(posedge clk_proc) begin
        if (push)
            descriptor_memory[write_pointer[SLOT_BITS-1:0]] <= commit_descriptor;

        if (proc_clear) begin
            write_pointer <= {PW{1'b0}};
            write_gray    <= {PW{1'b0}};
        end else if (push) begin
            write_pointer <= write_next;
            write_gray    <= binary_to_gray(write_next);
        end
    end

    wire [PW-1:0] read_next = read_pointer + {{SLOT_BITS{1'b0}}, 1'b1};

    assign queue_valid      = !eth_hold && (read_gray != write_gray_sync);
    assign queue_descriptor = descriptor_memory[read_pointer[SLOT_BITS-1:0]];

    always @(posedge clk_eth_tx) begin
        if (eth_hold) begin
            write_gray_meta <= {PW{1'b0}};
            write_gray_sync <= {PW{1'b0}};
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
        end

        if (eth_clear) begin
            read_pointer <= {PW{1'b0}};
            read_gray    <= {PW{1'b0}};
        end else if (queue_pop && queue_valid) begin
            read_pointer <= read_next;
            read_gray    <= binary_to_gray(read_next);
        end
    end

    // -------------------------------------------------------------------------
    // Slot returns
    // -------------------------------------------------------------------------

    // Each slot has its own toggle. A slot is handed back at most once
    // between two allocations, so the bits cross independently.

    reg [SLOTS-1:0] returned_toggle;
    reg [SLOTS-1:0] returned_seen;

    (* async_reg = "true" *) reg [SLOTS-1:0] returned_meta;
    (* async_reg = "true" *) reg [SLOTS-1:0] returned_sync;

    always @(posedge clk_eth_tx) begin
        if (eth_clear)
            returned_toggle <= {SLOTS{1'b0}};
        else if (slot_done && !eth_hold)
            returned_toggle[slot_done_index] <= ~returned_toggle[slot_done_index];
    end

    wire [SLOTS-1:0] returned_change = returned_sync ^ returned_seen;
    wire [SLOTS-1:0] returned_first  = returned_change & (~returned_change + {{(SLOTS-1){1'b0}}, 1'b1});

    always @(posedge clk_proc) begin
        if (proc_hold) begin
            returned_meta <= {SLOTS{1'b0}};
            returned_sync <= {SLOTS{1'b0}};
            slot_returned <= {SLOTS{1'b0}};
            if (proc_clear)
                returned_seen <= {SLOTS{1'b0}};
        end else begin
            returned_meta <= returned_toggle;
            returned_sync <= returned_meta;
            returned_seen <= returned_seen ^ returned_first;
            slot_returned <= returned_first;
        end
    end

    // -------------------------------------------------------------------------
    // Register replies
    // -------------------------------------------------------------------------

    // Reply slots of their own, 512 words each, so replies never take a beam
    // slot. Register access uses five of the eight for its repeat store. One
    // reply is in flight at a time. Its header is held in clk_proc until the
    // transmitter hands the reply back, and a reply lost to a reset is simply
    // no longer in flight.

    block_memory #(
        .WIDTH        (16),
        .ADDRESS_BITS (12)
    ) u_reply_slots (
        .clk_write     (clk_proc),
        .write_enable  (reply_write_enable),
        .write_address (reply_write_address),
        .write_data    (reply_write_data),
        .clk_read      (clk_eth_tx),
        .read_address  (reply_read_address),
        .read_data     (reply_read_data)
    );

    reg reply_toggle;
    reg reply_returned;

    (* async_reg = "true" *) reg [1:0] reply_request_chain;
    (* async_reg = "true" *) reg [1:0] reply_return_chain;

    assign reply_ready   = !proc_hold && reply_toggle == reply_return_chain[1];
    assign reply_pending = !eth_hold && reply_request_chain[1] != reply_returned;

    always @(posedge clk_proc) begin
        if (proc_hold)
            reply_return_chain <= 2'b00;
        else
            reply_return_chain <= {reply_return_chain[0], reply_returned};

        if (proc_clear)
            reply_toggle <= 1'b0;
        else if (reply_send && reply_ready)
            reply_toggle <= ~reply_toggle;
    end

    always @(posedge clk_eth_tx) begin
        if (eth_hold)
            reply_request_chain <= 2'b00;
        else
            reply_request_chain <= {reply_request_chain[0], reply_toggle};

        if (eth_clear)
            reply_returned <= 1'b0;
        else if (reply_done && reply_pending)
            reply_returned <= reply_request_chain[1];
    end

    // -------------------------------------------------------------------------
    // Readout packets
    // -------------------------------------------------------------------------

    // Two readout slots of 512 words in one block RAM. Each stream word is
    // written as two halves in two cycles, so the stream is taken at most
    // every second cycle. A packet is committed after its last half, and the
    // committed and returned packet counts cross as 2-bit Gray codes, so at
    // most two packets are held and the one at the head is sent.

    reg  [WORD_BITS-1:0]   readout_word;
    reg                    readout_second;
    reg                    readout_final;
    reg  [15:0]            readout_low;
    reg                    readout_commit;
    reg                    readout_discard;
    reg                    readout_memory_enable;
    reg  [WORD_BITS:0]     readout_memory_address;
    reg  [15:0]            readout_memory_data;
    reg  [1:0]             readout_written;
    reg  [1:0]             readout_written_gray;
    reg  [1:0]             readout_returned;
    reg  [1:0]             readout_returned_gray;

    (* async_reg = "true" *) reg [1:0] readout_returned_gray_meta;
    (* async_reg = "true" *) reg [1:0] readout_returned_gray_sync;
    (* async_reg = "true" *) reg [1:0] readout_written_gray_meta;
    (* async_reg = "true" *) reg [1:0] readout_written_gray_sync;

    wire [1:0] readout_returned_seen = {readout_returned_gray_sync[1],
                                        ^readout_returned_gray_sync};
    wire       readout_room          = (readout_written - readout_returned_seen) != 2'd2;

    assign readout_ready = !proc_hold && !readout_second && !readout_commit &&
                           (readout_discard || readout_room);

    wire readout_take = readout_valid && readout_ready;

    // A hold that cuts a packet from the transmit side leaves the rest of
    // that packet in the stream. It is taken and discarded after the hold,
    // so the next packet starts at word 0 of its slot.
    always @(posedge clk_proc) begin
        readout_memory_enable <= 1'b0;
        readout_commit        <= 1'b0;

        if (proc_hold) begin
            readout_word    <= {WORD_BITS{1'b0}};
            readout_second  <= 1'b0;
            readout_discard <= !rst_proc && (readout_discard || readout_word != {WORD_BITS{1'b0}} ||
                                             (readout_second && !readout_final));
        end else if (readout_take) begin
            if (readout_discard) begin
                readout_discard <= !readout_last;
            end else if (readout_last && readout_cancel) begin
                readout_word <= {WORD_BITS{1'b0}};
            end else begin
                readout_memory_enable  <= 1'b1;
                readout_memory_address <= {readout_written[0], readout_word};
                readout_memory_data    <= readout_data[31:16];
                readout_low            <= readout_data[15:0];
                readout_final          <= readout_last;
                readout_second         <= 1'b1;
            end
        end else if (readout_second) begin
            readout_memory_enable  <= 1'b1;
            readout_memory_address <= {readout_written[0], readout_word + {{(WORD_BITS-1){1'b0}}, 1'b1}};
            readout_memory_data    <= readout_low;
            readout_second         <= 1'b0;
            readout_commit         <= readout_final;
            readout_word           <= readout_final ? {WORD_BITS{1'b0}} :
                                                      readout_word + {{(WORD_BITS-2){1'b0}}, 2'd2};
        end

        if (proc_clear) begin
            readout_written      <= 2'd0;
            readout_written_gray <= 2'd0;
        end else if (readout_commit && !proc_hold) begin
            readout_written      <= readout_written + 2'd1;
            readout_written_gray <= (readout_written + 2'd1) ^ ((readout_written + 2'd1) >> 1);
        end

        if (proc_hold) begin
            readout_returned_gray_meta <= 2'd0;
            readout_returned_gray_sync <= 2'd0;
        end else begin
            readout_returned_gray_meta <= readout_returned_gray;
            readout_returned_gray_sync <= readout_returned_gray_meta;
        end
    end

    block_memory #(
        .WIDTH        (16),
        .ADDRESS_BITS (WORD_BITS + 1)
    ) u_readout_slots (
        .clk_write     (clk_proc),
        .write_enable  (readout_memory_enable),
        .write_address (readout_memory_address),
        .write_data    (readout_memory_data),
        .clk_read      (clk_eth_tx),
        .read_address  ({readout_returned[0], readout_read_address}),
        .read_data     (readout_read_data)
    );

    assign readout_pending = !eth_hold && readout_returned_gray != readout_written_gray_sync;

    always @(posedge clk_eth_tx) begin
        if (eth_hold) begin
            readout_written_gray_meta <= 2'd0;
            readout_written_gray_sync <= 2'd0;
        end else begin
            readout_written_gray_meta <= readout_written_gray;
            readout_written_gray_sync <= readout_written_gray_meta;
        end

        if (eth_clear) begin
            readout_returned      <= 2'd0;
            readout_returned_gray <= 2'd0;
        end else if (readout_done && readout_pending) begin
            readout_returned      <= readout_returned + 2'd1;
            readout_returned_gray <= (readout_returned + 2'd1) ^ ((readout_returned + 2'd1) >> 1);
        end
    end

    // -------------------------------------------------------------------------
    // Configuration crossing
    // -------------------------------------------------------------------------

    // The settings are sent again after every acknowledge, and the transmit
    // side takes them only between frames, so a frame never mixes two sets.

    reg                   config_request;
    reg                   config_acknowledge;
    reg [CONFIG_BITS-1:0] config_held;

    (* async_reg = "true" *) reg [1:0] acknowledge_chain;
    (* async_reg = "true" *) reg [1:0] request_chain;

    always @(posedge clk_proc) begin
        if (proc_hold)
            acknowledge_chain <= 2'b00;
        else
            acknowledge_chain <= {acknowledge_chain[0], config_acknowledge};

        if (proc_clear) begin
            config_request <= 1'b0;
        end else if (!proc_hold && config_request == acknowledge_chain[1]) begin
            config_request <= ~config_request;
            config_held    <= config_proc;
        end
    end

    always @(posedge clk_eth_tx) begin
        if (eth_hold)
            request_chain <= 2'b00;
        else
            request_chain <= {request_chain[0], config_request};

        if (eth_clear) begin
            config_acknowledge <= 1'b0;
            config_valid       <= 1'b0;
        end else if (!eth_hold && config_allowed && request_chain[1] != config_acknowledge) begin
            config_acknowledge <= request_chain[1];
            config_valid       <= 1'b1;
            config_eth         <= config_held;
        end
    end

endmodule
