// =============================================================================
// register_file.v : shell registers and register window decode
// =============================================================================

module register_file (
    input  wire        clk,
    input  wire        rst,

    // request from the register-access master
    input  wire        bus_write,
    input  wire        bus_read,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ack,
    output reg  [1:0]  bus_status,
    output reg  [31:0] bus_rdata,

    // core window
    output reg         core_write,
    output reg         core_read,
    output reg  [14:0] core_addr,
    output reg  [31:0] core_wdata,
    input  wire        core_ack,
    input  wire        core_error,
    input  wire [31:0] core_rdata,

    // conditioning trims
    output reg         trim_write,
    output reg         trim_read,
    output reg  [8:0]  trim_addr,
    output reg  [31:0] trim_wdata,
    input  wire        trim_ack,
    input  wire [31:0] trim_rdata,

    // SDRAM window
    output reg         sdram_write,
    output reg         sdram_read,
    output reg  [3:0]  sdram_addr,
    output reg  [31:0] sdram_wdata,
    input  wire        sdram_ack,
    input  wire [1:0]  sdram_status,
    input  wire [31:0] sdram_rdata,

    // link delay window 0x0010-0x0017
    output wire        link_write,
    output wire [2:0]  link_addr,
    output wire [6:0]  link_wdata,
    input  wire [31:0] link_rdata,

    // configuration
    output wire        imaging_enable,
    output wire        internal_trigger,
    output reg  [31:0] ping_period,
    output reg  [15:0] range_samples,
    output wire [47:0] source_mac,
    output wire [47:0] host_mac,
    output reg  [31:0] source_ip,
    output reg  [31:0] host_ip,
    output wire [15:0] beam_source_port,
    output wire [15:0] beam_dest_port,
    output reg  [4:0]  reset_request,
    output wire        reset_pending,
    input  wire        reset_apply,

    // PHY management
    output wire        mdio_command_write,
    output reg  [4:0]  phy_address,
    input  wire [4:0]  phy_address_reset,
    input  wire        mdio_busy,
    input  wire [31:0] mdio_result,
    input  wire [31:0] phy_link_changes,
    input  wire [3:0]  phy_status,

    // status
    input  wire [9:0]  layout_records,
    input  wire [3:0]  layout_samples,
    input  wire [1:0]  layout_types,
    input  wire        link_locked,
    input  wire        link_pll_locked,
    input  wire        link_clock_present,
    input  wire        commit_pending,
    input  wire        eth_pll_locked,
    input  wire        rxc_present,
    input  wire        sdram_ready,
    input  wire [31:0] frames_bad,
    input  wire [31:0] frames_dropped,
    input  wire        loss_event,
    input  wire [7:0]  loss_cause,
    input  wire [31:0] packets_sent,
    input  wire [31:0] packets_dropped,
    input  wire [31:0] ping_count
);

    // -------------------------------------------------------------------------
    // Map
    // -------------------------------------------------------------------------

    localparam [15:0] ADDR_ID              = 16'h0000;
    localparam [15:0] ADDR_VERSION         = 16'h0001;
    localparam [15:0] ADDR_LAYOUT          = 16'h0002;
    localparam [15:0] ADDR_CONTROL         = 16'h0003;
    localparam [15:0] ADDR_PING_PERIOD     = 16'h0004;
    localparam [15:0] ADDR_RANGE_SAMPLES   = 16'h0005;
    localparam [15:0] ADDR_RESET           = 16'h0006;
    localparam [15:0] ADDR_STATUS          = 16'h0008;
    localparam [15:0] ADDR_LOSS_CAUSE      = 16'h0009;
    localparam [15:0] ADDR_LOSS_COUNT      = 16'h000A;
    localparam [15:0] ADDR_PACKETS_SENT    = 16'h000B;
    localparam [15:0] ADDR_PACKETS_DROPPED = 16'h000C;
    localparam [15:0] ADDR_PING_COUNT      = 16'h000D;
    localparam [15:0] ADDR_RX_FRAMES_BAD   = 16'h000E;
    localparam [15:0] ADDR_RX_FRAMES_DROP  = 16'h000F;
    localparam [15:0] ADDR_LINK_PHASE      = 16'h0015;
    localparam [15:0] ADDR_MDIO_COMMAND    = 16'h0018;
    localparam [15:0] ADDR_MDIO_RESULT     = 16'h0019;
    localparam [15:0] ADDR_PHY_ADDRESS     = 16'h001A;
    localparam [15:0] ADDR_PHY_LINK_CHANGE = 16'h001B;
    localparam [15:0] ADDR_SOURCE_MAC_HIGH = 16'h0020;
    localparam [15:0] ADDR_SOURCE_MAC_LOW  = 16'h0021;
    localparam [15:0] ADDR_SOURCE_IP       = 16'h0022;
    localparam [15:0] ADDR_HOST_MAC_HIGH   = 16'h0023;
    localparam [15:0] ADDR_HOST_MAC_LOW    = 16'h0024;
    localparam [15:0] ADDR_HOST_IP         = 16'h0025;
    localparam [15:0] ADDR_BEAM_PORTS      = 16'h0026;
    localparam [15:0] ADDR_REGISTER_PORT   = 16'h0027;


    localparam [1:0] STATUS_DONE     = 2'd0;
    localparam [1:0] STATUS_REJECTED = 2'd1;
    localparam [1:0] STATUS_BAD      = 2'd2;

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------

    wire request = bus_write | bus_read;

    wire in_core = bus_addr[15] &&
                   (bus_addr[14:13] == 2'b00 ||
                    bus_addr[14:10] == 5'b01000 ||
                    bus_addr[14:5]  == 10'b0100100000 ||
                    bus_addr[14:1]  == 14'b01010000000000);

    wire in_trim = bus_addr[15:9] == 7'b0000010;

    wire in_link = bus_addr[15:3] == 13'h0002;

    wire in_sdram = bus_addr[15:4] == 12'h003;

    reg local_known;
    reg local_writable;

    always @(*) begin
        local_known    = 1'b1;
        local_writable = 1'b0;
        case (bus_addr)
            ADDR_ID, ADDR_VERSION, ADDR_LAYOUT, ADDR_STATUS, ADDR_LOSS_COUNT,
            ADDR_PACKETS_SENT, ADDR_PACKETS_DROPPED, ADDR_PING_COUNT,
            ADDR_RX_FRAMES_BAD, ADDR_RX_FRAMES_DROP, ADDR_MDIO_RESULT,
            ADDR_PHY_LINK_CHANGE:
                local_writable = 1'b0;
            ADDR_CONTROL, ADDR_RESET, ADDR_PING_PERIOD, ADDR_RANGE_SAMPLES, ADDR_LOSS_CAUSE,
            ADDR_LINK_PHASE, ADDR_SOURCE_MAC_HIGH, ADDR_SOURCE_MAC_LOW,
            ADDR_SOURCE_IP, ADDR_HOST_MAC_HIGH, ADDR_HOST_MAC_LOW, ADDR_HOST_IP,
            ADDR_BEAM_PORTS, ADDR_REGISTER_PORT, ADDR_MDIO_COMMAND, ADDR_PHY_ADDRESS:
                local_writable = 1'b1;
            default: begin
                local_known    = in_link;
                local_writable = in_link;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Status inputs
    // -------------------------------------------------------------------------

    wire link_pll_locked_sync;

    sync_bit u_link_pll_locked (
        .clk (clk),
        .rst (rst),
        .d   (link_pll_locked),
        .q   (link_pll_locked_sync)
    );

    wire eth_pll_locked_sync;

    sync_bit u_eth_pll_locked (
        .clk (clk),
        .rst (rst),
        .d   (eth_pll_locked),
        .q   (eth_pll_locked_sync)
    );

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    reg [1:0]  control;
    reg [7:0]  loss_sticky;
    reg [31:0] loss_count;
    reg [15:0] source_mac_high;
    reg [31:0] source_mac_low;
    reg [15:0] host_mac_high;
    reg [31:0] host_mac_low;
    reg [31:0] beam_ports;
    reg [15:0] register_port;

    assign imaging_enable   = control[0];
    assign internal_trigger = control[1];
    assign source_mac       = {source_mac_high, source_mac_low};
    assign host_mac         = {host_mac_high, host_mac_low};
    assign beam_dest_port   = beam_ports[31:16];
    assign beam_source_port = beam_ports[15:0];

    wire local_write = bus_write && !bus_addr[15] && !in_trim && local_writable;

    assign link_write = local_write && in_link;
    assign link_addr  = bus_addr[2:0];
    assign link_wdata = bus_wdata[6:0];

    always @(posedge clk) begin
        if (rst) begin
            control         <= 2'b01;
            ping_period     <= 32'd12800;
            range_samples   <= 16'd4096;
            source_mac_high <= 16'h0200;
            source_mac_low  <= 32'h00000001;
            source_ip       <= 32'hC0A80A02;
            host_mac_high   <= 16'hFFFF;
            host_mac_low    <= 32'hFFFFFFFF;
            host_ip         <= 32'hC0A80A01;
            beam_ports      <= 32'h75307530;
            register_port   <= 16'd30001;
        end else if (local_write) begin
            case (bus_addr)
                ADDR_CONTROL:         control         <= bus_wdata[1:0];
                ADDR_PING_PERIOD:     ping_period     <= bus_wdata;
                ADDR_RANGE_SAMPLES:   range_samples   <= bus_wdata[15:0];
                ADDR_SOURCE_MAC_HIGH: source_mac_high <= bus_wdata[15:0];
                ADDR_SOURCE_MAC_LOW:  source_mac_low  <= bus_wdata;
                ADDR_SOURCE_IP:       source_ip       <= bus_wdata;
                ADDR_HOST_MAC_HIGH:   host_mac_high   <= bus_wdata[15:0];
                ADDR_HOST_MAC_LOW:    host_mac_low    <= bus_wdata;
                ADDR_HOST_IP:         host_ip         <= bus_wdata;
                ADDR_BEAM_PORTS:      beam_ports      <= bus_wdata;
                ADDR_REGISTER_PORT:   register_port   <= bus_wdata[15:0];
                default:              ;
            endcase
        end
    end

    // loss events, sticky with write-one-to-clear
    wire [7:0] loss_clear = (local_write && bus_addr == ADDR_LOSS_CAUSE) ? bus_wdata[7:0] : 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            loss_sticky <= 8'd0;
            loss_count  <= 32'd0;
        end else begin
            loss_sticky <= (loss_sticky & ~loss_clear) | (loss_event ? loss_cause : 8'd0);
            if (loss_event)
                loss_count <= loss_count + 32'd1;
        end
    end

    // PHY management commands, refused while the unit is busy. The unit takes
    // the command from bus_wdata in the cycle of the write.
    reg [31:0] mdio_command;

    wire mdio_refused = bus_write && bus_addr == ADDR_MDIO_COMMAND && mdio_busy;

    assign mdio_command_write = local_write && bus_addr == ADDR_MDIO_COMMAND && !mdio_busy;

    always @(posedge clk) begin
        if (rst) begin
            mdio_command <= 32'd0;
            phy_address  <= phy_address_reset;
        end else begin
            if (mdio_command_write)
                mdio_command <= bus_wdata & 32'h13FFFFFF;
            if (local_write && bus_addr == ADDR_PHY_ADDRESS)
                phy_address <= bus_wdata[4:0];
        end
    end

    // Domain resets, one pulse per bit written as 1. The bits of every RESET
    // write are collected and pulsed only when register access has seen the
    // reply of the request leave.
    reg [4:0] reset_held;

    assign reset_pending = reset_held != 5'd0;

    always @(posedge clk) begin
        if (rst) begin
            reset_held    <= 5'd0;
            reset_request <= 5'd0;
        end else begin
            reset_request <= reset_apply ? reset_held : 5'd0;
            if (reset_apply)
                reset_held <= 5'd0;
            else if (local_write && bus_addr == ADDR_RESET)
                reset_held <= reset_held | bus_wdata[4:0];
        end
    end

    // -------------------------------------------------------------------------
    // Read mux
    // -------------------------------------------------------------------------

    reg [31:0] local_rdata;

    always @(*) begin
        case (bus_addr)
            ADDR_ID:              local_rdata = 32'h504D4253;
            ADDR_VERSION:         local_rdata = 32'h00010002;
            ADDR_LAYOUT:          local_rdata = {16'd0, layout_types, layout_samples, layout_records};
            ADDR_CONTROL:         local_rdata = {30'd0, control};
            ADDR_PING_PERIOD:     local_rdata = ping_period;
            ADDR_RANGE_SAMPLES:   local_rdata = {16'd0, range_samples};
            ADDR_STATUS:          local_rdata = {21'd0, phy_status, sdram_ready, rxc_present,
                                                 eth_pll_locked_sync, commit_pending,
                                                 link_clock_present, link_pll_locked_sync,
                                                 link_locked};
            ADDR_LOSS_CAUSE:      local_rdata = {24'd0, loss_sticky};
            ADDR_LOSS_COUNT:      local_rdata = loss_count;
            ADDR_PACKETS_SENT:    local_rdata = packets_sent;
            ADDR_PACKETS_DROPPED: local_rdata = packets_dropped;
            ADDR_PING_COUNT:      local_rdata = ping_count;
            ADDR_RX_FRAMES_BAD:   local_rdata = frames_bad;
            ADDR_RX_FRAMES_DROP:  local_rdata = frames_dropped;
            ADDR_LINK_PHASE:      local_rdata = link_rdata;
            ADDR_MDIO_COMMAND:    local_rdata = mdio_command;
            ADDR_MDIO_RESULT:     local_rdata = mdio_result;
            ADDR_PHY_ADDRESS:     local_rdata = {27'd0, phy_address};
            ADDR_PHY_LINK_CHANGE: local_rdata = phy_link_changes;
            ADDR_SOURCE_MAC_HIGH: local_rdata = {16'd0, source_mac_high};
            ADDR_SOURCE_MAC_LOW:  local_rdata = source_mac_low;
            ADDR_SOURCE_IP:       local_rdata = source_ip;
            ADDR_HOST_MAC_HIGH:   local_rdata = {16'd0, host_mac_high};
            ADDR_HOST_MAC_LOW:    local_rdata = host_mac_low;
            ADDR_HOST_IP:         local_rdata = host_ip;
            ADDR_BEAM_PORTS:      local_rdata = beam_ports;
            ADDR_REGISTER_PORT:   local_rdata = {16'd0, register_port};
            default:              local_rdata = in_link ? link_rdata : 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Request sequencing
    // -------------------------------------------------------------------------
    // One request is in flight at a time. Core and trim requests wait for the
    // unit's acknowledge, local ones complete in the next cycle.

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_WAIT_CORE  = 3'd1;
    localparam [2:0] STATE_WAIT_TRIM  = 3'd2;
    localparam [2:0] STATE_WAIT_SDRAM = 3'd3;

    reg [2:0] state;
    reg       write_pending;

    always @(posedge clk) begin
        if (rst) begin
            state         <= STATE_IDLE;
            bus_ack       <= 1'b0;
            bus_status    <= STATUS_DONE;
            bus_rdata     <= 32'd0;
            core_write    <= 1'b0;
            core_read     <= 1'b0;
            core_addr     <= 15'd0;
            core_wdata    <= 32'd0;
            trim_write    <= 1'b0;
            trim_read     <= 1'b0;
            trim_addr     <= 9'd0;
            trim_wdata    <= 32'd0;
            sdram_write   <= 1'b0;
            sdram_read    <= 1'b0;
            sdram_addr    <= 4'd0;
            sdram_wdata   <= 32'd0;
            write_pending <= 1'b0;
        end else begin
            bus_ack    <= 1'b0;
            core_write <= 1'b0;
            core_read  <= 1'b0;
            trim_write <= 1'b0;
            trim_read  <= 1'b0;
            sdram_write <= 1'b0;
            sdram_read  <= 1'b0;

            case (state)
                STATE_IDLE:
                    if (request) begin
                        write_pending <= bus_write;
                        if (in_core) begin
                            core_write   <= bus_write;
                            core_read    <= bus_read;
                            core_addr    <= bus_addr[14:0];
                            core_wdata   <= bus_wdata;
                            state        <= STATE_WAIT_CORE;
                        end else if (in_trim) begin
                            trim_write <= bus_write;
                            trim_read  <= bus_read;
                            trim_addr  <= bus_addr[8:0];
                            trim_wdata <= bus_wdata;
                            state      <= STATE_WAIT_TRIM;
                        end else if (in_sdram) begin
                            sdram_write <= bus_write;
                            sdram_read  <= bus_read;
                            sdram_addr  <= bus_addr[3:0];
                            sdram_wdata <= bus_wdata;
                            state       <= STATE_WAIT_SDRAM;
                        end else begin
                            bus_ack    <= 1'b1;
                            bus_rdata  <= bus_write ? bus_wdata : local_rdata;
                            bus_status <= !local_known                ? STATUS_BAD :
                                          bus_write && !local_writable ? STATUS_REJECTED :
                                          mdio_refused                 ? STATUS_REJECTED :
                                                                        STATUS_DONE;
                        end
                    end

                STATE_WAIT_CORE:
                    if (core_ack) begin
                        bus_ack      <= 1'b1;
                        bus_status   <= core_error ? STATUS_REJECTED : STATUS_DONE;
                        bus_rdata    <= write_pending ? core_wdata : core_rdata;
                        state        <= STATE_IDLE;
                    end

                STATE_WAIT_TRIM:
                    if (trim_ack) begin
                        bus_ack    <= 1'b1;
                        bus_status <= STATUS_DONE;
                        bus_rdata  <= write_pending ? trim_wdata : trim_rdata;
                        state      <= STATE_IDLE;
                    end

                STATE_WAIT_SDRAM:
                    if (sdram_ack) begin
                        bus_ack    <= 1'b1;
                        bus_status <= sdram_status;
                        bus_rdata  <= write_pending ? sdram_wdata : sdram_rdata;
                        state      <= STATE_IDLE;
                    end

                default:
                    state <= STATE_IDLE;
            endcase
        end
    end

endmodule
