// =============================================================================
// fourstate_tb.v : unknown-state check of the top-level outputs
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

    parameter BEAMS          = 128;
    parameter RESET_LIMIT_US = 100;
    parameter CHECK_US       = 900;
    parameter SYNC_US        = 600;
    parameter REPLY_US       = 100;
    parameter EXPECT_PACKETS = 1;
    parameter VERSION        = 32'h00010002;

    localparam real    OSC24_HALF = 1000.0 / 24.576 / 2.0;
    localparam real    OSC25_HALF = 1000.0 / 25.0 / 2.0;
    localparam real    RXC_HALF   = 1000.0 / 125.0 / 2.0;
    localparam real    BIT_NS     = 1000.0 / 147.456;
    localparam [15:0]  SYNC_WORD  = 16'hF628;
    localparam integer FRAME_BITS = 1152;
    localparam real    RX_LAG     = RXC_HALF / 2.0;
    localparam [3:0]   RX_IDLE    = 4'hD;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    reg         osc_24m = 1'b0;
    reg         osc_25m = 1'b0;
    reg         fe_clk_p = 1'b0;
    reg  [4:0]  fe_data_p = 5'd0;
    reg         rgmii_rxc = 1'b0;
    reg  [3:0]  rgmii_rxd = RX_IDLE;
    reg         rgmii_rx_ctl = 1'b0;
    reg         ext_sync = 1'b0;

    wire        fe_ref_p;
    wire        fe_ref_n;
    wire        fe_trigger;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        phy_mdc;
    tri1        phy_mdio;
    wire        phy_reset_n;
    tri0 [31:0] sdram_dq;
    wire [3:0]  sdram_dqm;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire        sdram_cke;
    wire        sdram_clk;
    wire [3:0]  status;

    // A synthesized netlist has its variant fixed and no BEAMS parameter
`ifdef NETLIST
    parmacety_top u_top (
`else
    parmacety_top #(
        .BEAMS (BEAMS)
    ) u_top (
`endif
        .osc_24m      (osc_24m),
        .osc_25m      (osc_25m),
        .fe_clk_p     (fe_clk_p),
        .fe_clk_n     (~fe_clk_p),
        .fe_data_p    (fe_data_p),
        .fe_data_n    (~fe_data_p),
        .fe_ref_p     (fe_ref_p),
        .fe_ref_n     (fe_ref_n),
        .fe_trigger   (fe_trigger),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .ext_sync     (ext_sync),
        .sdram_dq     (sdram_dq),
        .sdram_dqm    (sdram_dqm),
        .sdram_a      (sdram_a),
        .sdram_ba     (sdram_ba),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_cke    (sdram_cke),
        .sdram_clk    (sdram_clk),
        .status       (status)
    );

`ifdef NETLIST
    // The asynchronous resets of rst_link and rst_eth_rx are high from the
    // init values of the clock presence flags, so a netlist simulation gives
    // them no edge at time 0. The device presets both synchronizers there.
    initial begin
        u_top.u_shell.u_clock_reset.u_rst_link.chain   = 2'b11;
        u_top.u_shell.u_clock_reset.u_rst_eth_rx.chain = 2'b11;
    end

`endif
    // -------------------------------------------------------------------------
    // Oscillators
    // -------------------------------------------------------------------------

    always #(OSC24_HALF) osc_24m = ~osc_24m;
    always #(OSC25_HALF) osc_25m = ~osc_25m;
    always #(RXC_HALF)   rgmii_rxc = ~rgmii_rxc;

    // -------------------------------------------------------------------------
    // Front end
    // -------------------------------------------------------------------------
    // Frames of a ramp pattern on all five lanes, each bit centred on a clock
    // edge. Edges are placed at absolute times, so rounding to the time
    // precision does not add up to a frequency error.

    reg [15:0] words [0:5*72-1];
    reg        marker_pending = 1'b0;
    integer    frame = 0;

    always @(posedge fe_trigger)
        marker_pending <= 1'b1;

    function [15:0] crc_step;
        input [15:0] crc;
        input [15:0] word;
        integer bit_index;
        begin
            crc_step = crc;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
                crc_step = {crc_step[14:0], 1'b0} ^ ((crc_step[15] ^ word[bit_index]) ? 16'h1021 : 16'h0000);
        end
    endfunction

    task build_frame;
        integer lane;
        integer sample;
        integer element;
        integer count;
        reg [15:0] crc;
        reg [15:0] header;
        begin
            header = {frame[7:0], marker_pending, 7'd0};
            marker_pending = 1'b0;
            element = 0;
            for (lane = 0; lane < 5; lane = lane + 1) begin
                count = lane == 4 ? 48 : 52;
                for (sample = 0; sample < 72; sample = sample + 1)
                    words[72 * lane + sample] = 16'h0000;
                words[72 * lane]     = SYNC_WORD;
                words[72 * lane + 1] = header;
                crc = crc_step(16'hFFFF, header);
                for (sample = 0; sample < count; sample = sample + 1) begin
                    words[72 * lane + 2 + sample] = ((frame * 37 + element * 11) % 2048) - 1024;
                    crc = crc_step(crc, words[72 * lane + 2 + sample]);
                    element = element + 1;
                end
                words[72 * lane + 2 + count] = crc;
            end
        end
    endtask

    integer    position;
    integer    lane_index;
    real       link_origin;
    reg [15:0] word;

    initial begin
        #1000.0;
        link_origin = $realtime;
        forever begin
            build_frame;
            for (position = 0; position < FRAME_BITS; position = position + 1) begin
                #(link_origin + (2 * (frame * FRAME_BITS + position)) * BIT_NS / 2.0 - $realtime);
                for (lane_index = 0; lane_index < 5; lane_index = lane_index + 1) begin
                    word = words[72 * lane_index + position / 16];
                    fe_data_p[lane_index] = word[15 - position % 16];
                end
                #(link_origin + (2 * (frame * FRAME_BITS + position) + 1) * BIT_NS / 2.0 - $realtime);
                fe_clk_p = ~fe_clk_p;
            end
            frame = frame + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Output check
    // -------------------------------------------------------------------------

    wire resets = u_top.u_shell.u_clock_reset.rst_proc | u_top.u_shell.u_clock_reset.rst_link |
                  u_top.u_shell.u_clock_reset.rst_eth_tx | u_top.u_shell.u_clock_reset.rst_sdram;

    wire [72:0] outputs = {fe_ref_p, fe_ref_n, fe_trigger, rgmii_txc, rgmii_txd, rgmii_tx_ctl,
                           phy_mdc, phy_mdio, phy_reset_n, sdram_dq, sdram_dqm, sdram_a, sdram_ba,
                           sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk,
                           status};

    reg     checking = 1'b0;
    integer errors = 0;
    integer changes = 0;
    integer triggers = 0;
    integer tx_bytes = 0;
    integer txc_edges = 0;
    integer ref_edges = 0;

    // first and last check at which each output or strobe group was unknown
    localparam integer WATCHED = 24;

    reg [8*16-1:0] watched_name   [0:WATCHED-1];
    integer        unknown_checks [0:WATCHED-1];
    real           unknown_first  [0:WATCHED-1];
    real           unknown_last   [0:WATCHED-1];
    integer        watched;

    initial
        for (watched = 0; watched < WATCHED; watched = watched + 1)
            unknown_checks[watched] = 0;

    task complain;
        input integer    index;
        input [8*16-1:0] name;
        input            unknown;
        begin
            if (unknown) begin
                if (unknown_checks[index] == 0)
                    unknown_first[index] = $realtime;
                unknown_last[index]   = $realtime;
                unknown_checks[index] = unknown_checks[index] + 1;
                watched_name[index]   = name;
                errors = errors + 1;
                if (errors <= 20)
                    $display("fourstate: ERROR %0.3f us: %0s is unknown", $realtime / 1000.0, name);
            end
        end
    endtask

    task check_outputs;
        begin
            complain( 0, "fe_ref_p",     ^fe_ref_p === 1'bx);
            complain( 1, "fe_ref_n",     ^fe_ref_n === 1'bx);
            complain( 2, "fe_trigger",   ^fe_trigger === 1'bx);
            complain( 3, "rgmii_txc",    ^rgmii_txc === 1'bx);
            complain( 4, "rgmii_txd",    ^rgmii_txd === 1'bx);
            complain( 5, "rgmii_tx_ctl", ^rgmii_tx_ctl === 1'bx);
            complain( 6, "phy_mdc",      ^phy_mdc === 1'bx);
            complain( 7, "phy_mdio",     ^phy_mdio === 1'bx);
            complain( 8, "phy_reset_n",  ^phy_reset_n === 1'bx);
            complain( 9, "sdram_dq",     ^sdram_dq === 1'bx);
            complain(10, "sdram_dqm",    ^sdram_dqm === 1'bx);
            complain(11, "sdram_a",      ^sdram_a === 1'bx);
            complain(12, "sdram_ba",     ^sdram_ba === 1'bx);
            complain(13, "sdram_cs_n",   ^sdram_cs_n === 1'bx);
            complain(14, "sdram_ras_n",  ^sdram_ras_n === 1'bx);
            complain(15, "sdram_cas_n",  ^sdram_cas_n === 1'bx);
            complain(16, "sdram_we_n",   ^sdram_we_n === 1'bx);
            complain(17, "sdram_cke",    ^sdram_cke === 1'bx);
            complain(18, "sdram_clk",    ^sdram_clk === 1'bx);
            complain(19, "status",       ^status === 1'bx);
        end
    endtask

    always @(outputs)
        if (checking) begin
            changes = changes + 1;
            check_outputs;
        end

    // An unknown asynchronous reset is taken as inactive by the flip-flops
    // of a netlist, so the inputs of the reset synchronizers are checked too
    wire [6:0] reset_inputs = {u_top.u_shell.u_clock_reset.u_rst_proc.arst,
                               u_top.u_shell.u_clock_reset.u_rst_link.arst,
                               u_top.u_shell.u_clock_reset.u_rst_eth_tx.arst,
                               u_top.u_shell.u_clock_reset.u_rst_eth_rx.arst,
                               u_top.u_shell.u_clock_reset.u_rst_sdram.arst,
                               u_top.u_shell.u_clock_reset.u_rst_proc_pll.arst,
                               u_top.u_shell.u_clock_reset.u_rst_phy.arst};

    always @(reset_inputs or posedge checking)
        if (checking)
            complain(23, "reset inputs", ^reset_inputs === 1'bx);

    always @(posedge fe_trigger)
        if (checking)
            triggers = triggers + 1;

    always @(posedge rgmii_txc)
        if (checking) begin
            txc_edges = txc_edges + 1;
            if (rgmii_tx_ctl === 1'b1)
                tx_bytes = tx_bytes + 1;
        end

    always @(posedge fe_ref_p)
        if (checking)
            ref_edges = ref_edges + 1;

    // -------------------------------------------------------------------------
    // Frame bytes
    // -------------------------------------------------------------------------

    localparam integer WIRE_MAX      = 2048;
    localparam integer PREAMBLE      = 8;
    localparam integer HOST_FRAME    = 0;
    localparam integer EXPECTED      = 1;
    localparam [47:0]  DEVICE_MAC    = 48'h02_00_00_00_00_01;
    localparam [31:0]  DEVICE_IP     = 32'hC0A80A02;
    localparam [15:0]  REGISTER_PORT = 16'd30001;
    localparam [47:0]  CLIENT_MAC    = 48'h02_00_00_00_00_10;
    localparam [31:0]  CLIENT_IP     = 32'hC0A80A01;
    localparam [15:0]  CLIENT_PORT   = 16'd40000;

    // frames from the preamble to the FCS, the host frame and the reply expected
    reg [7:0] packet [0:1][0:WIRE_MAX-1];
    integer   packet_length [0:1];

    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer bit_index;
        begin
            crc32_byte = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc32_byte = (crc32_byte[0] ^ data[bit_index]) ? ((crc32_byte >> 1) ^ 32'hEDB88320)
                                                               : (crc32_byte >> 1);
        end
    endfunction

    task put_bytes;
        input integer target;
        input integer offset;
        input integer count;
        input [47:0]  value;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                packet[target][offset + index] = value[8 * (count - 1 - index) +: 8];
        end
    endtask

    // UDP payload from byte 42 must be in place. Pads to 60 bytes and adds
    // the IPv4 header checksum and the FCS.
    task put_udp_frame;
        input integer target;
        input [47:0]  destination_mac;
        input [47:0]  source_mac;
        input [31:0]  source_ip;
        input [31:0]  destination_ip;
        input [15:0]  source_port;
        input [15:0]  destination_port;
        input [15:0]  identification;
        input integer payload_length;
        integer    index;
        integer    length;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            for (index = 0; index < 7; index = index + 1)
                packet[target][index] = 8'h55;
            packet[target][7] = 8'hD5;

            put_bytes(target, PREAMBLE + 0,  6, destination_mac);
            put_bytes(target, PREAMBLE + 6,  6, source_mac);
            put_bytes(target, PREAMBLE + 12, 2, 16'h0800);
            put_bytes(target, PREAMBLE + 14, 2, 16'h4500);
            put_bytes(target, PREAMBLE + 16, 2, 28 + payload_length);
            put_bytes(target, PREAMBLE + 18, 2, identification);
            put_bytes(target, PREAMBLE + 20, 2, 16'h4000);
            put_bytes(target, PREAMBLE + 22, 2, 16'h4011);
            put_bytes(target, PREAMBLE + 24, 2, 16'h0000);
            put_bytes(target, PREAMBLE + 26, 4, source_ip);
            put_bytes(target, PREAMBLE + 30, 4, destination_ip);
            put_bytes(target, PREAMBLE + 34, 2, source_port);
            put_bytes(target, PREAMBLE + 36, 2, destination_port);
            put_bytes(target, PREAMBLE + 38, 2, 8 + payload_length);
            put_bytes(target, PREAMBLE + 40, 2, 16'h0000);

            sum = 32'd0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {packet[target][PREAMBLE + index], packet[target][PREAMBLE + index + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            put_bytes(target, PREAMBLE + 24, 2, ~sum[15:0]);

            length = 42 + payload_length;
            for (index = length; index < 60; index = index + 1)
                packet[target][PREAMBLE + index] = 8'h00;
            if (length < 60)
                length = 60;

            crc = 32'hFFFFFFFF;
            for (index = 0; index < length; index = index + 1)
                crc = crc32_byte(crc, packet[target][PREAMBLE + index]);
            for (index = 0; index < 4; index = index + 1)
                packet[target][PREAMBLE + length + index] = ~crc[8 * index +: 8];
            packet_length[target] = PREAMBLE + length + 4;
        end
    endtask

    // -------------------------------------------------------------------------
    // Register requests
    // -------------------------------------------------------------------------
    // Request 0 starts as soon as status[0] rises after power-up, request 1
    // writes RESET bit 3 (clk_eth_rx), and request 2 starts in the first RXC
    // cycle after that reset is released. Each also reads registers that are
    // kept through domain resets. A value whose mask bit is clear is taken as
    // read, but it must be known.

    localparam integer REQUESTS   = 3;
    localparam integer OPERATIONS = 4;
    localparam integer DOMAINS    = 5;
    localparam [31:0]  SESSION    = 32'h46535431;
    localparam [7:0]   READ       = 8'd1;
    localparam [7:0]   WRITE      = 8'd2;

    localparam integer NOT_SENT = 0;
    localparam integer WAITING  = 1;
    localparam integer ANSWERED = 2;
    localparam integer DROPPED  = 3;
    localparam integer WRONG    = 4;

    reg [31:0] request_sequence  [0:REQUESTS-1];
    reg [7:0]  request_operation [0:REQUESTS*OPERATIONS-1];
    reg [15:0] request_address   [0:REQUESTS*OPERATIONS-1];
    reg [31:0] request_data      [0:REQUESTS*OPERATIONS-1];
    reg [31:0] request_result    [0:REQUESTS*OPERATIONS-1];
    reg [31:0] request_mask      [0:REQUESTS*OPERATIONS-1];
    reg [31:0] request_read      [0:REQUESTS*OPERATIONS-1];
    reg [31:0] request_value     [0:REQUESTS*OPERATIONS-1];
    integer    request_state     [0:REQUESTS-1];
    real       request_sfd       [0:REQUESTS-1];
    real       request_reply     [0:REQUESTS-1];
    reg [8*72-1:0] request_name  [0:REQUESTS-1];

    task define_operation;
        input integer request;
        input integer index;
        input [7:0]   operation;
        input [15:0]  address;
        input [31:0]  data;
        input [31:0]  result;
        input [31:0]  mask;
        begin
            request_operation[OPERATIONS * request + index] = operation;
            request_address[OPERATIONS * request + index]   = address;
            request_data[OPERATIONS * request + index]      = data;
            request_result[OPERATIONS * request + index]    = result;
            request_mask[OPERATIONS * request + index]      = mask;
        end
    endtask

    integer request_index;

    initial begin
        for (request_index = 0; request_index < REQUESTS; request_index = request_index + 1) begin
            request_sequence[request_index] = request_index + 1;
            request_state[request_index]    = NOT_SENT;
            request_sfd[request_index]      = -1.0;
            request_reply[request_index]    = -1.0;
        end

        // ID 0x0000, VERSION 0x0001, RESET 0x0006, LINK_TRAINING 0x0017,
        // SDRAM_STATUS 0x0033, SDRAM_LAST_WHOLE 0x0037
        request_name[0] = "read VERSION, ID, SDRAM_LAST_WHOLE, LINK_TRAINING after power-up";
        define_operation(0, 0, READ, 16'h0001, 32'd0, VERSION,      32'hFFFFFFFF);
        define_operation(0, 1, READ, 16'h0000, 32'd0, 32'h504D4253, 32'hFFFFFFFF);
        define_operation(0, 2, READ, 16'h0037, 32'd0, 32'hFFFFFFFF, 32'hFFFFFFFF);
        define_operation(0, 3, READ, 16'h0017, 32'd0, 32'h00000000, 32'h00000000);
        request_name[1] = "write RESET bit 3, read VERSION, SDRAM_LAST_WHOLE, LINK_TRAINING";
        define_operation(1, 0, WRITE, 16'h0006, 32'h00000008, 32'h00000008, 32'hFFFFFFFF);
        define_operation(1, 1, READ,  16'h0001, 32'd0,        VERSION,      32'hFFFFFFFF);
        define_operation(1, 2, READ,  16'h0037, 32'd0,        32'hFFFFFFFF, 32'hFFFFFFFF);
        define_operation(1, 3, READ,  16'h0017, 32'd0,        32'h00000000, 32'h00000000);
        request_name[2] = "read VERSION, ID, SDRAM_LAST_WHOLE, SDRAM_STATUS after rst_eth_rx";
        define_operation(2, 0, READ, 16'h0001, 32'd0, VERSION,      32'hFFFFFFFF);
        define_operation(2, 1, READ, 16'h0000, 32'd0, 32'h504D4253, 32'hFFFFFFFF);
        define_operation(2, 2, READ, 16'h0037, 32'd0, 32'hFFFFFFFF, 32'hFFFFFFFF);
        define_operation(2, 3, READ, 16'h0033, 32'd0, 32'h00000000, 32'h00000000);
    end

    // Request payload, or the reply that the request must get
    task put_payload;
        input integer target;
        input integer request;
        input         reply;
        integer index;
        integer offset;
        begin
            put_bytes(target, PREAMBLE + 42, 4, SESSION);
            put_bytes(target, PREAMBLE + 46, 4, request_sequence[request]);
            put_bytes(target, PREAMBLE + 50, 2, OPERATIONS);
            put_bytes(target, PREAMBLE + 52, 2, 16'h0000);
            for (index = 0; index < OPERATIONS; index = index + 1) begin
                offset = PREAMBLE + 54 + 8 * index;
                put_bytes(target, offset,     1, request_operation[OPERATIONS * request + index]);
                put_bytes(target, offset + 1, 1, 8'h00);
                put_bytes(target, offset + 2, 2, request_address[OPERATIONS * request + index]);
                put_bytes(target, offset + 4, 4, reply ? request_read[OPERATIONS * request + index]
                                                       : request_data[OPERATIONS * request + index]);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Domain resets
    // -------------------------------------------------------------------------

    wire [DOMAINS-1:0] domain_resets = {u_top.u_shell.u_clock_reset.rst_sdram,
                                        u_top.u_shell.u_clock_reset.rst_eth_rx,
                                        u_top.u_shell.u_clock_reset.rst_eth_tx,
                                        u_top.u_shell.u_clock_reset.rst_link,
                                        u_top.u_shell.u_clock_reset.rst_proc};

    reg [8*10-1:0]      domain_name [0:DOMAINS-1];
    reg [DOMAINS-1:0]   resets_before = {DOMAINS{1'bx}};
    real                release_time [0:DOMAINS-1];
    integer             eth_rx_releases = 0;
    integer             eth_rx_asserts  = 0;
    integer             eth_rx_release_edge = -1;
    real                sfd_after_release [0:REQUESTS*DOMAINS-1];
    real                status_time = -1.0;
    integer             domain;

    initial begin
        domain_name[0] = "rst_proc";
        domain_name[1] = "rst_link";
        domain_name[2] = "rst_eth_tx";
        domain_name[3] = "rst_eth_rx";
        domain_name[4] = "rst_sdram";
        for (domain = 0; domain < DOMAINS; domain = domain + 1)
            release_time[domain] = -1.0;
    end

    // rxc_edges counts rising RXC edges. The reset synchronizers change after
    // the edge in the same time step, so a release sees the count of its edge.
    integer rxc_edges = 0;
    integer releases_index;

    always @(domain_resets) begin
        for (releases_index = 0; releases_index < DOMAINS; releases_index = releases_index + 1)
            if (domain_resets[releases_index] === 1'b0 && resets_before[releases_index] !== 1'b0)
                release_time[releases_index] = $realtime;
        if (domain_resets[3] === 1'b0 && resets_before[3] !== 1'b0) begin
            eth_rx_releases     = eth_rx_releases + 1;
            eth_rx_release_edge = rxc_edges;
        end
        if (domain_resets[3] === 1'b1 && resets_before[3] === 1'b0)
            eth_rx_asserts = eth_rx_asserts + 1;
        resets_before = domain_resets;
    end

    always @(posedge status[0])
        if (status[0] === 1'b1 && status_time < 0.0)
            status_time = $realtime;

    // -------------------------------------------------------------------------
    // Receive path start
    // -------------------------------------------------------------------------
    // The parser copies the network settings at an RXC edge where a transfer
    // arrives outside its reset, between frames. The first such edge, and the
    // first cycle in which the parser hunts for a start byte, give the time
    // from which a frame can be taken after power-up.

    real    settings_time = -1.0;
    integer settings_edge = -1;
    real    hunting_time  = -1.0;
    integer hunting_edge  = -1;
    real    first_eth_rx_release = -1.0;
    integer first_eth_rx_edge    = -1;
    real    transfer_time = -1.0;

    always @(posedge rgmii_rxc) begin
        rxc_edges = rxc_edges + 1;
        if (transfer_time < 0.0 && u_top.u_shell.u_eth_receive.u_parser.settings_valid === 1'b1)
            transfer_time = $realtime;
        if (settings_time < 0.0 && u_top.u_shell.u_eth_receive.u_parser.rst === 1'b0 &&
                u_top.u_shell.u_eth_receive.u_parser.settings_valid === 1'b1 &&
                u_top.u_shell.u_eth_receive.u_parser.in_frame === 1'b0 &&
                u_top.u_shell.u_eth_receive.u_parser.ended === 1'b1) begin
            settings_time = $realtime;
            settings_edge = rxc_edges;
        end
        if (hunting_time < 0.0 && u_top.u_shell.u_eth_receive.u_parser.hunting === 1'b1) begin
            hunting_time = $realtime;
            hunting_edge = rxc_edges;
        end
    end

    always @(negedge u_top.u_shell.u_clock_reset.rst_eth_rx)
        if (first_eth_rx_release < 0.0) begin
            first_eth_rx_release = $realtime;
            first_eth_rx_edge    = rxc_edges;
        end

    // -------------------------------------------------------------------------
    // Receive records
    // -------------------------------------------------------------------------
    // The record strobes between the receive parser and its rings are checked
    // at every RXC edge outside rst_eth_rx. The RTL of a ring takes an unknown
    // commit as false, so it stops there in this simulation, while the gates
    // of a netlist can carry it on to the pins.

    wire [3:0] request_strobes = {u_top.u_shell.u_eth_receive.u_parser.request_start,
                                  u_top.u_shell.u_eth_receive.u_parser.request_enable,
                                  u_top.u_shell.u_eth_receive.u_parser.request_commit,
                                  u_top.u_shell.u_eth_receive.u_parser.request_refused};
    wire [3:0] host_strobes    = {u_top.u_shell.u_eth_receive.u_parser.host_start,
                                  u_top.u_shell.u_eth_receive.u_parser.host_enable,
                                  u_top.u_shell.u_eth_receive.u_parser.host_commit,
                                  u_top.u_shell.u_eth_receive.u_parser.host_refused};
    wire [3:0] answer_strobes  = {u_top.u_shell.u_eth_receive.u_parser.answer_start,
                                  u_top.u_shell.u_eth_receive.u_parser.answer_enable,
                                  u_top.u_shell.u_eth_receive.u_parser.answer_commit,
                                  u_top.u_shell.u_eth_receive.u_parser.answer_refused};

    always @(posedge rgmii_rxc)
        if (u_top.u_shell.u_eth_receive.u_parser.rst === 1'b0) begin
            complain(20, "request strobes", ^request_strobes === 1'bx);
            complain(21, "host strobes",    ^host_strobes === 1'bx);
            complain(22, "answer strobes",  ^answer_strobes === 1'bx);
        end

    // -------------------------------------------------------------------------
    // Host
    // -------------------------------------------------------------------------
    // The PHY is in RGMII-RXID mode, so every data change lies a quarter RXC
    // period before the edge that samples it. The delay cells of RXD and
    // RX_CTL pass their input unchanged in this simulator, which matches the
    // RXC lag of the clock network cancelling RX_DELAY on the device. The low
    // nibble is sampled at the rising edge, the high nibble at the falling edge.

    integer first_byte_edge [0:REQUESTS-1];
    integer host_index;

    // Called at a falling RXC edge
    task send_request;
        input integer request;
        integer reset_index;
        begin
            put_payload(HOST_FRAME, request, 1'b0);
            put_udp_frame(HOST_FRAME, DEVICE_MAC, CLIENT_MAC, CLIENT_IP, DEVICE_IP, CLIENT_PORT,
                          REGISTER_PORT, 16'h1000 + request, 12 + 8 * OPERATIONS);
            for (host_index = 0; host_index < packet_length[HOST_FRAME]; host_index = host_index + 1) begin
                #(RX_LAG);
                rgmii_rx_ctl = 1'b1;
                rgmii_rxd    = packet[HOST_FRAME][host_index][3:0];
                @(posedge rgmii_rxc);
                #(RX_LAG);
                if (host_index == 0)
                    first_byte_edge[request] = rxc_edges;
                // SFD time, the edge that samples its low nibble
                if (host_index == PREAMBLE - 1) begin
                    request_sfd[request]   = $realtime - RX_LAG;
                    request_state[request] = WAITING;
                    for (reset_index = 0; reset_index < DOMAINS; reset_index = reset_index + 1)
                        sfd_after_release[DOMAINS * request + reset_index] =
                            domain_resets[reset_index] === 1'b0 ? request_sfd[request] - release_time[reset_index]
                                                                : -1.0e9;
                end
                rgmii_rxd = packet[HOST_FRAME][host_index][7:4];
                @(negedge rgmii_rxc);
            end
            #(RX_LAG);
            rgmii_rx_ctl = 1'b0;
            rgmii_rxd    = RX_IDLE;
        end
    endtask

    task await_reply;
        input integer request;
        begin
            while (request_state[request] == WAITING && $realtime < request_sfd[request] + REPLY_US * 1000.0)
                @(posedge rgmii_rxc);
            if (request_state[request] == WAITING)
                request_state[request] = DROPPED;
        end
    endtask

    integer releases_seen;
    integer host_errors = 0;

    initial begin
        for (request_index = 0; request_index < REQUESTS; request_index = request_index + 1)
            first_byte_edge[request_index] = -1;

        wait (status[0] === 1'b1);
        @(negedge rgmii_rxc);
        send_request(0);
        await_reply(0);

        @(negedge rgmii_rxc);
        releases_seen = eth_rx_releases;
        send_request(1);

        // Poll at each falling edge, half a cycle after the edge that may
        // release rst_eth_rx, so the first byte is sampled at the next edge.
        while (eth_rx_releases == releases_seen && $realtime < request_sfd[1] + REPLY_US * 1000.0)
            @(negedge rgmii_rxc);
        if (eth_rx_releases == releases_seen) begin
            host_errors = host_errors + 1;
            $display("fourstate: ERROR rst_eth_rx not released within %0d us of the RESET write", REPLY_US);
        end else begin
            send_request(2);
            if (first_byte_edge[2] != eth_rx_release_edge + 1) begin
                host_errors = host_errors + 1;
                $display("fourstate: ERROR request 2 first byte at RXC edge %0d, rst_eth_rx released at edge %0d",
                         first_byte_edge[2], eth_rx_release_edge);
            end
            await_reply(2);
        end
        if (request_state[1] == WAITING)
            await_reply(1);
    end

    // -------------------------------------------------------------------------
    // Transmitted frames
    // -------------------------------------------------------------------------
    // Each frame is collected whole. The low nibble is sent at the rising
    // edge of TXC and the high nibble at the falling edge. A register reply is
    // recognized by its UDP source port and compared with the reply that its
    // request must get. Every other frame is counted by its record type, byte
    // 51 from the start of the preamble (UDP payload byte 1).

    reg [7:0] tx_frame [0:WIRE_MAX-1];
    integer   tx_length  = 0;
    reg       tx_enable  = 1'b0;
    reg       tx_error   = 1'b0;
    reg [3:0] low_nibble = 4'd0;
    integer   type_frames [0:3];
    integer   type_index;
    integer   reply_errors = 0;
    integer   cut_frames   = 0;

    initial
        for (type_index = 0; type_index < 4; type_index = type_index + 1)
            type_frames[type_index] = 0;

    task reply_error;
        input [8*48-1:0] reason;
        begin
            reply_errors = reply_errors + 1;
            if (reply_errors <= 20)
                $display("fourstate: ERROR %0.3f us: register reply of %0d bytes %0s", $realtime / 1000.0,
                         tx_length, reason);
        end
    endtask

    integer    byte_index;
    integer    reply_request;
    integer    mismatch;
    reg        unknown_byte;
    reg        unknown_header;
    reg        unknown_value;
    integer    operation_index;
    integer    operation_offset;
    reg [31:0] read_value;

    task check_reply;
        begin
            reply_request = -1;
            for (request_index = 0; request_index < REQUESTS; request_index = request_index + 1)
                if ({tx_frame[50], tx_frame[51], tx_frame[52], tx_frame[53]} === SESSION &&
                    {tx_frame[54], tx_frame[55], tx_frame[56], tx_frame[57]} === request_sequence[request_index])
                    reply_request = request_index;

            if (reply_request < 0) begin
                reply_error("that answers no request sent");
            end else if (request_state[reply_request] != WAITING) begin
                reply_error(request_state[reply_request] == DROPPED ? "after its request was taken as dropped"
                                                                    : "answers a request twice");
            end else begin
                // Bits outside the mask are taken from the reply
                unknown_value = 1'b0;
                for (operation_index = 0; operation_index < OPERATIONS; operation_index = operation_index + 1) begin
                    operation_offset = PREAMBLE + 54 + 8 * operation_index + 4;
                    read_value = {tx_frame[operation_offset], tx_frame[operation_offset + 1],
                                  tx_frame[operation_offset + 2], tx_frame[operation_offset + 3]};
                    if (^read_value === 1'bx)
                        unknown_value = 1'b1;
                    request_value[OPERATIONS * reply_request + operation_index] = read_value;
                    request_read[OPERATIONS * reply_request + operation_index] =
                        (request_result[OPERATIONS * reply_request + operation_index] &
                         request_mask[OPERATIONS * reply_request + operation_index]) |
                        (read_value & ~request_mask[OPERATIONS * reply_request + operation_index]);
                end
                put_payload(EXPECTED, reply_request, 1'b1);
                put_udp_frame(EXPECTED, CLIENT_MAC, DEVICE_MAC, DEVICE_IP, CLIENT_IP, REGISTER_PORT,
                              CLIENT_PORT, {tx_frame[PREAMBLE + 18], tx_frame[PREAMBLE + 19]},
                              12 + 8 * OPERATIONS);
                mismatch = -1;
                for (byte_index = packet_length[EXPECTED] - 1; byte_index >= 0; byte_index = byte_index - 1)
                    if (tx_frame[byte_index] !== packet[EXPECTED][byte_index])
                        mismatch = byte_index;
                if (unknown_value) begin
                    request_state[reply_request] = WRONG;
                    reply_error("holds an unknown register value");
                end else if (tx_length != packet_length[EXPECTED] || tx_error || mismatch >= 0) begin
                    request_state[reply_request] = WRONG;
                    reply_error("is malformed");
                    $display("fourstate: request %0d: %0d bytes, %0d expected, error symbol %b, first wrong byte %0d",
                             reply_request, tx_length, packet_length[EXPECTED], tx_error, mismatch);
                end else begin
                    request_state[reply_request] = ANSWERED;
                    request_reply[reply_request] = $realtime;
                end
            end
        end
    endtask

    task frame_done;
        begin
            // A register reply is recognized by its headers up to the
            // sequence number, so that an unknown value in it is reported
            unknown_byte   = 1'b0;
            unknown_header = 1'b0;
            for (byte_index = 0; byte_index < tx_length && byte_index < WIRE_MAX; byte_index = byte_index + 1)
                if (^tx_frame[byte_index] === 1'bx) begin
                    unknown_byte = 1'b1;
                    if (byte_index <= PREAMBLE + 49)
                        unknown_header = 1'b1;
                end
            if (tx_error)
                cut_frames = cut_frames + 1;

            if (!unknown_header && tx_length > 57 && tx_frame[PREAMBLE + 12] == 8'h08 &&
                    tx_frame[PREAMBLE + 13] == 8'h00 && tx_frame[PREAMBLE + 23] == 8'd17 &&
                    {tx_frame[PREAMBLE + 34], tx_frame[PREAMBLE + 35]} == REGISTER_PORT) begin
                check_reply;
            end else if (checking) begin
                type_index = (unknown_byte || tx_length <= 51 || tx_frame[51] > 8'd2) ? 3 : tx_frame[51];
                type_frames[type_index] = type_frames[type_index] + 1;
            end
        end
    endtask

    always @(posedge rgmii_txc) begin
        if (rgmii_tx_ctl !== 1'b1 && tx_length != 0) begin
            frame_done;
            tx_length = 0;
            tx_error  = 1'b0;
        end
        tx_enable  = rgmii_tx_ctl === 1'b1;
        low_nibble = rgmii_txd;
    end

    // TX_CTL at the falling edge is TX_EN xor TX_ER
    always @(negedge rgmii_txc)
        if (tx_enable) begin
            if (rgmii_tx_ctl !== 1'b1)
                tx_error = 1'b1;
            if (tx_length < WIRE_MAX)
                tx_frame[tx_length] = {rgmii_txd, low_nibble};
            tx_length = tx_length + 1;
        end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------
    // Every output is checked from the release of the last domain reset to the
    // end of the run. The unknown state of the design before that is expected.

    initial begin
        while (resets !== 1'b0 && $realtime < RESET_LIMIT_US * 1000.0)
            #(100.0);
        if (resets !== 1'b0) begin
            $display("fourstate: FAIL, resets still %b after %0d us", resets, RESET_LIMIT_US);
            $finish;
        end
        $display("fourstate: beams %0d, resets released at %0.3f us", BEAMS, $realtime / 1000.0);
        checking = 1'b1;
        check_outputs;

        #(SYNC_US * 1000.0);
        ext_sync = 1'b1;
        #(2000.0);
        ext_sync = 1'b0;

        #((CHECK_US - SYNC_US) * 1000.0 - 2000.0);
        check_outputs;
        if (resets !== 1'b0) begin
            errors = errors + 1;
            $display("fourstate: ERROR resets %b at the end of the run", resets);
        end
        $display("fourstate: run ended at %0.3f us", $realtime / 1000.0);
        for (watched = 0; watched < WATCHED; watched = watched + 1)
            if (unknown_checks[watched] != 0)
                $display("fourstate: %0s unknown at %0d checks, from %0.3f us to %0.3f us", watched_name[watched],
                         unknown_checks[watched], unknown_first[watched] / 1000.0, unknown_last[watched] / 1000.0);
        $display("fourstate: %0d frames sent, %0d output changes, %0d trigger pulses, %0d TXC edges,",
                 frame, changes, triggers, txc_edges);
        $display("fourstate: %0d transmitted bytes, %0d fe_ref edges", tx_bytes, ref_edges);
        $display("fourstate: %0d frames of type 0, %0d of type 1, %0d of type 2, %0d of another type",
                 type_frames[0], type_frames[1], type_frames[2], type_frames[3]);
        $display("fourstate: %0d frames ended with an error symbol, %0d bytes of a frame still on the wire",
                 cut_frames, tx_length);
        if (txc_edges == 0 || ref_edges == 0 || triggers == 0 || tx_bytes == 0) begin
            errors = errors + 1;
            $display("fourstate: ERROR an output clock, the trigger or the transmitter stayed idle");
        end
        // A run that ends before the first clean ping sends no beam packet
        if (!EXPECT_PACKETS)
            $display("fourstate: beam packets not expected in a run of %0d us, only the absence of another type checked",
                     CHECK_US);
        if ((EXPECT_PACKETS && (type_frames[0] == 0 || type_frames[1] == 0)) || type_frames[3] != 0) begin
            errors = errors + 1;
            $display("fourstate: ERROR beam packets of type 0 and type 1 expected, and no other type");
        end

        // receive path start
        $display("fourstate: status[0] rose at %0.3f us, rst_eth_rx first released at %0.3f us (RXC edge %0d)",
                 status_time / 1000.0, first_eth_rx_release / 1000.0, first_eth_rx_edge);
        $display("fourstate: first settings transfer at the parser at %0.3f us", transfer_time / 1000.0);
        if (settings_time < 0.0) begin
            errors = errors + 1;
            $display("fourstate: ERROR the receive parser never took the network settings");
        end else
            $display("fourstate: settings first taken at %0.3f us, %0.3f us (%0d RXC cycles) after rst_eth_rx, %0.3f us after status[0]",
                     settings_time / 1000.0, (settings_time - first_eth_rx_release) / 1000.0,
                     settings_edge - first_eth_rx_edge, (settings_time - status_time) / 1000.0);
        if (hunting_time < 0.0) begin
            errors = errors + 1;
            $display("fourstate: ERROR the receive parser never hunted for a start byte");
        end else
            $display("fourstate: parser hunting from %0.3f us, %0.3f us (%0d RXC cycles) after rst_eth_rx, %0.3f us after status[0]",
                     hunting_time / 1000.0, (hunting_time - first_eth_rx_release) / 1000.0,
                     hunting_edge - first_eth_rx_edge, (hunting_time - status_time) / 1000.0);

        // register requests
        for (request_index = 0; request_index < REQUESTS; request_index = request_index + 1) begin
            $display("fourstate: request %0d, sequence %0d: %0s", request_index,
                     request_sequence[request_index], request_name[request_index]);
            if (request_state[request_index] != NOT_SENT) begin
                $write("fourstate:   SFD at %0.3f us, %0.3f us after status[0]", request_sfd[request_index] / 1000.0,
                       (request_sfd[request_index] - status_time) / 1000.0);
                for (domain = 0; domain < DOMAINS; domain = domain + 1)
                    if (sfd_after_release[DOMAINS * request_index + domain] < -1.0e8)
                        $write(", %0s held", domain_name[domain]);
                    else
                        $write(", %0.3f us after %0s", sfd_after_release[DOMAINS * request_index + domain] / 1000.0,
                               domain_name[domain]);
                $write("\n");
            end
            case (request_state[request_index])
                ANSWERED: $display("fourstate:   answered, reply of sequence %0d ended at %0.3f us",
                                   request_sequence[request_index], request_reply[request_index] / 1000.0);
                DROPPED:  $display("fourstate:   dropped whole, no good reply within %0d us", REPLY_US);
                WRONG:    $display("fourstate:   malformed reply");
                WAITING:  $display("fourstate:   no outcome, the run ended within %0d us of its SFD", REPLY_US);
                default:  $display("fourstate:   not sent");
            endcase
            if (request_state[request_index] == ANSWERED || request_state[request_index] == WRONG)
                for (operation_index = 0; operation_index < OPERATIONS; operation_index = operation_index + 1)
                    $display("fourstate:   address 0x%04h reads 0x%08h", request_address[OPERATIONS * request_index + operation_index],
                             request_value[OPERATIONS * request_index + operation_index]);
        end
        $display("fourstate: request 2 first byte at RXC edge %0d, rst_eth_rx released at edge %0d, %0d releases and %0d assertions seen",
                 first_byte_edge[2], eth_rx_release_edge, eth_rx_releases, eth_rx_asserts);

        // Request 0 may be answered or dropped. The RESET write and the
        // request after rst_eth_rx must be answered.
        if (request_state[0] != ANSWERED && request_state[0] != DROPPED) begin
            errors = errors + 1;
            $display("fourstate: ERROR request 0 neither answered nor dropped");
        end
        if (request_state[1] != ANSWERED || request_state[2] != ANSWERED) begin
            errors = errors + 1;
            $display("fourstate: ERROR requests 1 and 2 must be answered");
        end
        if (eth_rx_asserts != 1) begin
            errors = errors + 1;
            $display("fourstate: ERROR rst_eth_rx asserted %0d times after power-up, once expected", eth_rx_asserts);
        end
        errors = errors + host_errors + reply_errors;

        if (errors)
            $display("fourstate: FAIL, %0d errors in %0d us after reset", errors, CHECK_US);
        else
            $display("fourstate: PASS, no unknown output in %0d us after reset, every register request answered or dropped whole",
                     CHECK_US);
        $finish;
    end

endmodule
