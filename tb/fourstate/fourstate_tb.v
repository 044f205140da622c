// =============================================================================
// fourstate_tb.v : unknown-state check of the top-level outputs
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

    parameter BEAMS          = 128;
    parameter RESET_LIMIT_US = 100;
    parameter CHECK_US       = 900;
    parameter SYNC_US        = 600;

    localparam real    OSC24_HALF = 1000.0 / 24.576 / 2.0;
    localparam real    OSC25_HALF = 1000.0 / 25.0 / 2.0;
    localparam real    RXC_HALF   = 1000.0 / 125.0 / 2.0;
    localparam real    BIT_NS     = 1000.0 / 147.456;
    localparam [15:0]  SYNC_WORD  = 16'hF628;
    localparam integer FRAME_BITS = 1152;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    reg         osc_24m = 1'b0;
    reg         osc_25m = 1'b0;
    reg         fe_clk_p = 1'b0;
    reg  [4:0]  fe_data_p = 5'd0;
    reg         rgmii_rxc = 1'b0;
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

    parmacety_top #(
        .BEAMS (BEAMS)
    ) u_top (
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
        .rgmii_rxd    (4'd0),
        .rgmii_rx_ctl (1'b0),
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

    task complain;
        input [8*16-1:0] name;
        input            unknown;
        begin
            if (unknown) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("fourstate: ERROR %0.3f us: %0s is unknown", $realtime / 1000.0, name);
            end
        end
    endtask

    task check_outputs;
        begin
            complain("fe_ref_p",     ^fe_ref_p === 1'bx);
            complain("fe_ref_n",     ^fe_ref_n === 1'bx);
            complain("fe_trigger",   ^fe_trigger === 1'bx);
            complain("rgmii_txc",    ^rgmii_txc === 1'bx);
            complain("rgmii_txd",    ^rgmii_txd === 1'bx);
            complain("rgmii_tx_ctl", ^rgmii_tx_ctl === 1'bx);
            complain("phy_mdc",      ^phy_mdc === 1'bx);
            complain("phy_mdio",     ^phy_mdio === 1'bx);
            complain("phy_reset_n",  ^phy_reset_n === 1'bx);
            complain("sdram_dq",     ^sdram_dq === 1'bx);
            complain("sdram_dqm",    ^sdram_dqm === 1'bx);
            complain("sdram_a",      ^sdram_a === 1'bx);
            complain("sdram_ba",     ^sdram_ba === 1'bx);
            complain("sdram_cs_n",   ^sdram_cs_n === 1'bx);
            complain("sdram_ras_n",  ^sdram_ras_n === 1'bx);
            complain("sdram_cas_n",  ^sdram_cas_n === 1'bx);
            complain("sdram_we_n",   ^sdram_we_n === 1'bx);
            complain("sdram_cke",    ^sdram_cke === 1'bx);
            complain("sdram_clk",    ^sdram_clk === 1'bx);
            complain("status",       ^status === 1'bx);
        end
    endtask

    always @(outputs)
        if (checking) begin
            changes = changes + 1;
            check_outputs;
        end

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

    // Record type of every transmitted frame, from byte 51 after the start of
    // the preamble (UDP payload byte 1). The low nibble is sent at the rising
    // edge of TXC and the high nibble at the falling edge.
    reg  [3:0] low_nibble    = 4'd0;
    reg        frame_enabled = 1'b0;
    integer    frame_byte    = 0;
    integer    type_frames [0:3];
    integer    type_index;

    initial
        for (type_index = 0; type_index < 4; type_index = type_index + 1)
            type_frames[type_index] = 0;

    always @(posedge rgmii_txc) begin
        frame_enabled = rgmii_tx_ctl === 1'b1;
        low_nibble    = rgmii_txd;
        if (!frame_enabled)
            frame_byte = 0;
    end

    reg  [7:0] type_byte;

    always @(negedge rgmii_txc)
        if (frame_enabled) begin
            if (checking && frame_byte == 51) begin
                type_byte = {rgmii_txd, low_nibble};
                type_index = (^type_byte === 1'bx || type_byte > 8'd2) ? 3 : type_byte;
                type_frames[type_index] = type_frames[type_index] + 1;
            end
            frame_byte = frame_byte + 1;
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
        $display("fourstate: %0d frames sent, %0d output changes, %0d trigger pulses, %0d TXC edges,",
                 frame, changes, triggers, txc_edges);
        $display("fourstate: %0d transmitted bytes, %0d fe_ref edges", tx_bytes, ref_edges);
        $display("fourstate: %0d frames of type 0, %0d of type 1, %0d of type 2, %0d of another type",
                 type_frames[0], type_frames[1], type_frames[2], type_frames[3]);
        if (txc_edges == 0 || ref_edges == 0 || triggers == 0 || tx_bytes == 0) begin
            errors = errors + 1;
            $display("fourstate: ERROR an output clock, the trigger or the transmitter stayed idle");
        end
        if (type_frames[0] == 0 || type_frames[1] == 0 || type_frames[3] != 0) begin
            errors = errors + 1;
            $display("fourstate: ERROR beam packets of type 0 and type 1 expected, and no other type");
        end
        if (errors)
            $display("fourstate: FAIL, %0d errors in %0d us after reset", errors, CHECK_US);
        else
            $display("fourstate: PASS, no unknown output in %0d us after reset", CHECK_US);
        $finish;
    end

endmodule
