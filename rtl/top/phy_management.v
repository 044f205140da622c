// =============================================================================
// phy_management.v : clause 22 PHY management, start-up, host and poll
// =============================================================================

module phy_management #(
    parameter PHY_READY_LOG2 = 23,
    parameter MDIO_POLL_LOG2 = 16,
    parameter STARTUP_FILE   = "rtl/mem/phy_startup.hex"
) (
    input  wire        clk,
    input  wire        rst,              // rst_proc, taken between frames
    input  wire        rst_pll,          // clk_proc PLL unlock, taken at once
    input  wire        phy_reset_n,      // clk_eth_tx register

    // registers
    input  wire        command_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] command,          // fields of MDIO_COMMAND only
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        busy,
    output wire [31:0] result,
    output wire [4:0]  phy_address_reset,
    input  wire [4:0]  phy_address,
    output reg  [31:0] link_changes,
    output wire [3:0]  phy_status,       // STATUS bits 10 to 7

    // pin cells, registered in the IOLOGIC of each pin
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_enable,
    input  wire        mdio_in
);

    // Bit slots of a frame: 32 preamble, start, operation, PHY address,
    // register, turnaround and data
    localparam [5:0] SLOT_TURNAROUND = 6'd46;
    localparam [5:0] SLOT_DATA       = 6'd48;
    localparam [5:0] SLOT_LAST       = 6'd63;

    // MDC rises with phase 8 and falls with phase 24 at the pin, and MDIO
    // changes with phase 0, so the PHY sees 108 ns of setup and 325 ns of
    // hold. Phase 0 lies 325 ns after the last rising edge, later than the
    // 300 ns in which a PHY releases MDIO after read data. The input
    // register samples the pin one cycle before MDC rises there, 420 ns
    // after the previous rising edge, and the unit takes that sample in
    // phase 8.
    localparam [4:0] PHASE_RISE   = 5'd8;
    localparam [4:0] PHASE_FALL   = 5'd24;
    localparam [4:0] PHASE_SAMPLE = 5'd8;
    localparam [4:0] PHASE_LAST   = 5'd31;

    localparam [4:0] REGISTER_STATUS     = 5'd1;
    localparam [4:0] REGISTER_CONTROL_1G = 5'd9;
    localparam [4:0] REGISTER_STATUS_1G  = 5'd10;

    // -------------------------------------------------------------------------
    // Start-up table
    // -------------------------------------------------------------------------
    // Entries 0 to 15 hold {valid, PHY address, register, data}, and the
    // first entry not valid ends the table. Entry 16 holds the polled PHY
    // address.

    (* rom_style = "logic" *)
    reg [26:0] startup_table [0:16];

    initial $readmemh(STARTUP_FILE, startup_table);

    assign phy_address_reset = startup_table[16][4:0];

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    // Clause 22 has no abort, and a PHY completes a cut frame with the ones
    // of the next preamble, so rst_proc is held off until the frame in
    // progress has ended. A PLL unlock stops MDC and restarts the PHY reset,
    // so it resets the unit at once.

    reg  frame_active;
    reg  reset_pending;

    wire reset_wanted = rst | reset_pending;
    wire unit_reset   = rst_pll | (reset_wanted & ~frame_active);

    always @(posedge clk)
        reset_pending <= ~rst_pll & frame_active & reset_wanted;

    // -------------------------------------------------------------------------
    // PHY reset and ready time
    // -------------------------------------------------------------------------

    wire phy_running;

    sync_bit u_phy_reset (
        .clk (clk),
        .rst (rst_pll),
        .d   (phy_reset_n),
        .q   (phy_running)
    );

    reg [PHY_READY_LOG2:0] ready_count;
    reg [4:0]              table_index;
    reg                    startup_done;

    wire        phy_ready   = phy_running & ready_count[PHY_READY_LOG2];
    wire [26:0] entry       = startup_table[table_index];
    wire        entry_valid = ~table_index[4] & entry[26];

    // -------------------------------------------------------------------------
    // Sources
    // -------------------------------------------------------------------------

    reg        host_pending;
    reg        host_write;
    reg [4:0]  host_phy;
    reg [4:0]  host_register;
    reg [15:0] host_data;
    reg        host_done;
    reg        host_cut;
    reg [15:0] host_result;

    reg [MDIO_POLL_LOG2-1:0] poll_timer;
    reg                      poll_due;
    reg [1:0]                poll_step;

    wire [4:0] poll_register = poll_step == 2'd0 ? REGISTER_STATUS :
                               poll_step == 2'd1 ? REGISTER_CONTROL_1G : REGISTER_STATUS_1G;

    // Start-up before host before poll. The table runs first after every
    // PHY reset, because its entries follow one another without a gap.
    wire start_startup = phy_ready & ~startup_done & entry_valid;
    wire start_host    = phy_ready & host_pending;
    wire start_poll    = phy_ready & poll_due;
    wire frame_start   = ~frame_active & (start_startup | start_host | start_poll);

    assign busy = host_pending | reset_wanted | rst_pll;

    wire accept = command_write & ~busy;

    // -------------------------------------------------------------------------
    // Frame engine
    // -------------------------------------------------------------------------

    reg [4:0]  phase;
    reg [5:0]  slot;
    reg [31:0] frame_bits;
    reg        frame_read;
    reg        frame_startup;
    reg        frame_host;
    reg        frame_poll;
    reg [15:0] read_data;

    // A PHY in reset has lost its registers, so a frame that meets the reset
    // is abandoned as soon as the synchronizer shows it
    wire frame_end     = frame_active & phy_running & (phase == PHASE_LAST) & (slot == SLOT_LAST);
    wire frame_abandon = frame_active & ~phy_running;

    always @(posedge clk) begin
        if (unit_reset) begin
            frame_active  <= 1'b0;
            phase         <= 5'd0;
            slot          <= 6'd0;
            frame_bits    <= 32'd0;
            frame_read    <= 1'b0;
            frame_startup <= 1'b0;
            frame_host    <= 1'b0;
            frame_poll    <= 1'b0;
            read_data     <= 16'd0;
        end else if (frame_abandon) begin
            frame_active  <= 1'b0;
            phase         <= 5'd0;
            slot          <= 6'd0;
        end else if (frame_start) begin
            frame_active  <= 1'b1;
            phase         <= 5'd0;
            slot          <= 6'd0;
            frame_startup <= start_startup;
            frame_host    <= ~start_startup & start_host;
            frame_poll    <= ~start_startup & ~start_host;
            if (start_startup) begin
                frame_read <= 1'b0;
                frame_bits <= {4'b0101, entry[25:16], 2'b10, entry[15:0]};
            end else if (start_host) begin
                frame_read <= ~host_write;
                frame_bits <= {2'b01, ~host_write, host_write, host_phy, host_register,
                               2'b10, host_data};
            end else begin
                frame_read <= 1'b1;
                frame_bits <= {4'b0110, phy_address, poll_register, 18'h3FFFF};
            end
        end else if (frame_active) begin
            phase <= phase + 5'd1;
            if (phase == PHASE_LAST) begin
                slot <= slot + 6'd1;
                if (slot[5])
                    frame_bits <= {frame_bits[30:0], 1'b1};
                if (slot == SLOT_LAST)
                    frame_active <= 1'b0;
            end

            // the bit that the PHY drove after the previous rising edge
            if (phase == PHASE_SAMPLE && slot >= SLOT_DATA)
                read_data <= {read_data[14:0], mdio_in};
        end
    end

    // The pins follow the synchronizer directly, so MDC and MDIO are idle
    // one output register after the PHY reset has been seen
    wire pins_active = frame_active & phy_running;

    assign mdc         = pins_active & (phase >= PHASE_RISE) & (phase < PHASE_FALL);
    assign mdio_out    = ~slot[5] | frame_bits[31];
    assign mdio_enable = pins_active & (~frame_read | slot < SLOT_TURNAROUND);

    // -------------------------------------------------------------------------
    // Start-up sequence
    // -------------------------------------------------------------------------
    // Kept through rst_proc, which leaves the PHY running

    always @(posedge clk) begin
        if (rst_pll | ~phy_running) begin
            ready_count  <= {(PHY_READY_LOG2 + 1){1'b0}};
            table_index  <= 5'd0;
            startup_done <= 1'b0;
        end else begin
            if (~phy_ready)
                ready_count <= ready_count + 1'b1;
            if (frame_end & frame_startup)
                table_index <= table_index + 5'd1;
            if (phy_ready & ~entry_valid & ~frame_active)
                startup_done <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Host operation
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (unit_reset) begin
            host_pending  <= 1'b0;
            host_write    <= 1'b0;
            host_phy      <= 5'd0;
            host_register <= 5'd0;
            host_data     <= 16'd0;
            host_done     <= 1'b0;
            host_cut      <= 1'b0;
            host_result   <= 16'd0;
        end else if (accept) begin
            host_pending  <= 1'b1;
            host_write    <= command[28];
            host_phy      <= command[25:21];
            host_register <= command[20:16];
            host_data     <= command[15:0];
            host_done     <= 1'b0;
            host_cut      <= 1'b0;
        end else if (frame_end & frame_host) begin
            host_pending <= 1'b0;
            host_done    <= 1'b1;
            if (frame_read)
                host_result <= read_data;
        end else if (frame_abandon & frame_host) begin
            host_pending <= 1'b0;
            host_done    <= 1'b1;
            host_cut     <= 1'b1;
        end
    end

    assign result = {busy, host_done, startup_done, host_cut, 12'd0, host_result};

    // -------------------------------------------------------------------------
    // Poll
    // -------------------------------------------------------------------------

    reg link_up;
    reg autonegotiation_done;
    reg advertise_1000_full;
    reg partner_1000_full;

    // An address with no PHY reads all ones, which would show a good link
    wire phy_absent = &read_data;
    wire poll_link  = read_data[2] & ~phy_absent;

    always @(posedge clk) begin
        if (unit_reset) begin
            poll_timer   <= {MDIO_POLL_LOG2{1'b0}};
            poll_due     <= 1'b0;
            poll_step    <= 2'd0;
            link_changes <= 32'd0;
        end else begin
            poll_timer <= poll_timer + 1'b1;
            if (&poll_timer)
                poll_due <= 1'b1;

            if (frame_end & frame_poll) begin
                poll_step <= poll_step == 2'd2 ? 2'd0 : poll_step + 2'd1;
                if (poll_step == 2'd2)
                    poll_due <= 1'b0;
                if (poll_step == 2'd0 & poll_link != link_up)
                    link_changes <= link_changes + 32'd1;
            end
        end
    end

    // Results describe the PHY, so rst_proc leaves them
    always @(posedge clk) begin
        if (rst_pll) begin
            link_up              <= 1'b0;
            autonegotiation_done <= 1'b0;
            advertise_1000_full  <= 1'b0;
            partner_1000_full    <= 1'b0;
        end else if (frame_end & frame_poll) begin
            case (poll_step)
                2'd0: begin
                    link_up              <= poll_link;
                    autonegotiation_done <= read_data[5] & ~phy_absent;
                end
                2'd1:    advertise_1000_full <= read_data[9];
                default: partner_1000_full   <= read_data[11];
            endcase
        end
    end

    assign phy_status = {startup_done,
                         link_up & advertise_1000_full & partner_1000_full,
                         autonegotiation_done,
                         link_up};

endmodule
