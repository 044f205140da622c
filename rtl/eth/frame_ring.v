// =============================================================================
// frame_ring.v : dual-clock record ring, committed whole
// =============================================================================

module frame_ring #(
    parameter WIDTH        = 32,
    parameter ADDRESS_BITS = 10,
    parameter STAGES       = 2
) (
    input  wire                    wr_clk,
    input  wire                    wr_rst,
    input  wire                    wr_start,
    input  wire                    wr_enable,
    input  wire [ADDRESS_BITS-1:0] wr_offset,
    input  wire [WIDTH-1:0]        wr_data,
    input  wire                    wr_commit,
    input  wire [ADDRESS_BITS:0]   wr_length,
    output reg                     wr_accepted,
    output reg                     wr_refused,

    input  wire                    rd_clk,
    input  wire                    rd_rst,
    input  wire                    rd_busy,
    output wire                    rd_available,
    output wire [ADDRESS_BITS-1:0] rd_base,
    input  wire [ADDRESS_BITS-1:0] rd_address,
    output wire [WIDTH-1:0]        rd_data,
    input  wire                    rd_release,
    input  wire [ADDRESS_BITS:0]   rd_length
);

    localparam PW    = ADDRESS_BITS + 1;
    localparam DEPTH = 1 << ADDRESS_BITS;

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------

    // This is the exchange of reset_handshake with two changes. The read side
    // acknowledges a write-side reset only while rd_busy is low. A reader in
    // the middle of a record finishes it from the array, and the writer stays
    // held until then, so a record that has started is never cut or
    // overwritten. The read side also runs on a local copy of rd_rst and
    // takes its hold and clear from registers (see below).

    reg  wr_request;
    reg  wr_acknowledge;
    reg  rd_request;
    reg  rd_acknowledge;
    reg  rd_reset;
    reg  rd_hold;
    reg  rd_clear;

    wire wr_acknowledge_seen;
    wire wr_peer_request;
    wire rd_acknowledge_seen;
    wire rd_peer_request;

    sync_bit #(.STAGES(STAGES)) u_wr_acknowledge (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_acknowledge),
        .q   (wr_acknowledge_seen)
    );

    sync_bit #(.STAGES(STAGES)) u_wr_request (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_request),
        .q   (wr_peer_request)
    );

    sync_bit #(.STAGES(STAGES)) u_rd_acknowledge (
        .clk (rd_clk),
        .rst (rd_reset),
        .d   (wr_acknowledge),
        .q   (rd_acknowledge_seen)
    );

    sync_bit #(.STAGES(STAGES)) u_rd_request (
        .clk (rd_clk),
        .rst (rd_reset),
        .d   (wr_request),
        .q   (rd_peer_request)
    );

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_request <= 1'b1;
        else if (wr_acknowledge_seen)
            wr_request <= 1'b0;

        if (wr_rst)
            wr_acknowledge <= 1'b0;
        else
            wr_acknowledge <= wr_peer_request;
    end

    // The read side acknowledges and clears for a write-side reset only while
    // its registered hold is already high. rd_available was then low in the
    // cycle before, so the reader cannot have started a record that rd_busy
    // does not show yet.
    wire rd_idle = rd_hold & ~rd_busy;

    always @(posedge rd_clk) begin
        if (rd_reset)
            rd_request <= 1'b1;
        else if (rd_acknowledge_seen)
            rd_request <= 1'b0;

        if (rd_reset)
            rd_acknowledge <= 1'b0;
        else
            rd_acknowledge <= rd_peer_request & (rd_acknowledge | rd_idle);
    end

    wire wr_hold  = wr_rst | wr_request | wr_acknowledge_seen | wr_peer_request | wr_acknowledge;
    wire wr_clear = wr_hold & (wr_acknowledge_seen | wr_peer_request | wr_acknowledge);

    wire rd_hold_early  = rd_reset | rd_request | rd_acknowledge_seen | rd_peer_request | rd_acknowledge;
    wire rd_clear_early = rd_hold_early &
                          (rd_acknowledge_seen | (rd_peer_request & rd_idle) | rd_acknowledge);

    // Registered read-side hold. rd_rst is the next value of rd_reset, so the
    // hold covers the local reset copy in every cycle and no reset route
    // reaches the reader's enables through logic. A peer request is held one
    // cycle after it is seen, as if its synchronizer had one stage more.
    always @(posedge rd_clk) begin
        rd_reset <= rd_rst;
        rd_hold  <= rd_rst | rd_hold_early;
        rd_clear <= rd_clear_early;
    end

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    reg  [PW-1:0] wr_end;
    reg  [PW-1:0] rd_pointer;
    wire          wr_write;

    block_memory #(
        .WIDTH        (WIDTH),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) u_memory (
        .clk_write     (wr_clk),
        .write_enable  (wr_write),
        .write_address (wr_end[ADDRESS_BITS-1:0] + wr_offset),
        .write_data    (wr_data),
        .clk_read      (rd_clk),
        .read_address  (rd_address),
        .read_data     (rd_data)
    );

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    // The array may be written from the moment the reader has cleared (or is
    // in reset itself), so a record arriving in the first cycle after a write
    // reset is kept. Until the reader acknowledges, it may still be reading.
    wire wr_writable = ~wr_rst & ~(wr_request & ~wr_acknowledge_seen);

    // The free space is registered, so it lags a commit by one cycle. The
    // writer starts no record in the cycle after a commit, and space freed by
    // the reader only makes it low, so the lag is safe. A record must be
    // committed at least one cycle after its last write.
    reg  [PW-1:0] rd_seen;
    reg  [PW-1:0] wr_free;
    reg           wr_clear_previous;
    reg           spoiled;

    wire          wr_room   = {1'b0, wr_offset} < wr_free;
    wire          wr_spoil  = (wr_enable & (~wr_writable | ~wr_room)) | (wr_clear & ~wr_clear_previous);
    wire          wr_ok     = wr_commit & ~spoiled & ~wr_hold & (wr_length <= wr_free);

    assign wr_write = wr_enable & wr_writable & wr_room & ~spoiled;

    always @(posedge wr_clk) begin
        wr_clear_previous <= wr_clear;
        wr_free           <= DEPTH[PW-1:0] - (wr_end - rd_seen);

        if (wr_start)
            spoiled <= 1'b0;
        else if (wr_spoil)
            spoiled <= 1'b1;

        if (wr_clear)
            wr_end <= {PW{1'b0}};
        else if (wr_ok)
            wr_end <= wr_end + wr_length;

        wr_accepted <= wr_ok;
        wr_refused  <= wr_commit & ~wr_ok;
    end

    // -------------------------------------------------------------------------
    // Pointer crossings
    // -------------------------------------------------------------------------

    // A record moves a pointer by many steps at once, so the pointers cross by
    // toggle handshake with the value held, not as Gray codes. A new value is
    // sent whenever the previous one has been acknowledged.

    reg          wr_toggle;
    reg [PW-1:0] wr_sent;
    reg          rd_toggle;
    reg [PW-1:0] rd_sent;
    reg          wr_seen_toggle;
    reg          rd_seen_toggle;
    reg [PW-1:0] wr_seen;

    (* async_reg = "true" *) reg [STAGES-1:0] wr_toggle_chain;
    (* async_reg = "true" *) reg [STAGES-1:0] rd_toggle_chain;
    (* async_reg = "true" *) reg [STAGES-1:0] wr_echo_chain;
    (* async_reg = "true" *) reg [STAGES-1:0] rd_echo_chain;

    // committed end, write to read
    always @(posedge wr_clk) begin
        if (wr_hold) begin
            wr_echo_chain <= {STAGES{1'b0}};
        end else begin
            wr_echo_chain <= {wr_echo_chain[STAGES-2:0], wr_seen_toggle};
        end

        if (wr_clear) begin
            wr_toggle <= 1'b0;
            wr_sent   <= {PW{1'b0}};
        end else if (!wr_hold && wr_echo_chain[STAGES-1] == wr_toggle && wr_sent != wr_end) begin
            wr_toggle <= ~wr_toggle;
            wr_sent   <= wr_end;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_hold)
            wr_toggle_chain <= {STAGES{1'b0}};
        else
            wr_toggle_chain <= {wr_toggle_chain[STAGES-2:0], wr_toggle};

        if (rd_clear) begin
            wr_seen_toggle <= 1'b0;
            wr_seen        <= {PW{1'b0}};
        end else if (!rd_hold && wr_toggle_chain[STAGES-1] != wr_seen_toggle) begin
            wr_seen_toggle <= wr_toggle_chain[STAGES-1];
            wr_seen        <= wr_sent;
        end
    end

    // released pointer, read to write
    always @(posedge rd_clk) begin
        if (rd_hold)
            rd_echo_chain <= {STAGES{1'b0}};
        else
            rd_echo_chain <= {rd_echo_chain[STAGES-2:0], rd_seen_toggle};

        if (rd_clear) begin
            rd_toggle <= 1'b0;
            rd_sent   <= {PW{1'b0}};
        end else if (!rd_hold && rd_echo_chain[STAGES-1] == rd_toggle && rd_sent != rd_pointer) begin
            rd_toggle <= ~rd_toggle;
            rd_sent   <= rd_pointer;
        end
    end

    always @(posedge wr_clk) begin
        if (wr_hold)
            rd_toggle_chain <= {STAGES{1'b0}};
        else
            rd_toggle_chain <= {rd_toggle_chain[STAGES-2:0], rd_toggle};

        if (wr_clear) begin
            rd_seen_toggle <= 1'b0;
            rd_seen        <= {PW{1'b0}};
        end else if (!wr_hold && rd_toggle_chain[STAGES-1] != rd_seen_toggle) begin
            rd_seen_toggle <= rd_toggle_chain[STAGES-1];
            rd_seen        <= rd_sent;
        end
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    assign rd_available = ~rd_hold & (rd_pointer != wr_seen);
    assign rd_base      = rd_pointer[ADDRESS_BITS-1:0];

    always @(posedge rd_clk) begin
        if (rd_clear)
            rd_pointer <= {PW{1'b0}};
        else if (rd_release)
            rd_pointer <= rd_pointer + rd_length;
    end

endmodule
