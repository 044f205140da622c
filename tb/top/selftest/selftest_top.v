// =============================================================================
// selftest_top.v : loopback top for testbench self-test
// =============================================================================

// Stands in for parmacety_top with the same ports. It checks the lane frames
// of the front-end model, decodes the frames of the PHY receive model, sends
// fixed Ethernet frames or a mirrored answer to each good received frame, and
// +fault=N plants one error for the harness to catch:
//   1  bad FCS             2  TXC without its 90 degree shift
//   3  uninitialized pin   4  link PLL held in reset
//   5  no answers
// and, on the MDIO master:
//   6  MDC at clk_proc / 16    7  write cut after four data bits
//   8  MDIO moved at MDC rise   9  turnaround of a read driven
//  10  access during PHY reset 11  MDC stopped in a frame
//  12  31-bit preamble         13  frame one cycle past the PHY reset bound
// A testbench fixture, so initialized registers, blocking counters, unused
// pins and a second module in the file are intended
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module selftest_top #(
    parameter integer BEAMS = 256
) (
    input         osc_24m,
    input         osc_25m,
    input         fe_clk_p,
    input         fe_clk_n,
    input  [4:0]  fe_data_p,
    input  [4:0]  fe_data_n,
    output        fe_ref_p,
    output        fe_ref_n,
    output        fe_trigger,
    output        rgmii_txc,
    output [3:0]  rgmii_txd,
    output        rgmii_tx_ctl,
    input         rgmii_rxc,
    input  [3:0]  rgmii_rxd,
    input         rgmii_rx_ctl,
    output        phy_mdc,
    inout         phy_mdio,
    output        phy_reset_n,
    input         ext_sync,
    inout  [31:0] sdram_dq,
    output [3:0]  sdram_dqm,
    output [12:0] sdram_a,
    output [1:0]  sdram_ba,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output        sdram_cke,
    output        sdram_clk,
    output [3:0]  status
);

    integer fault;

    initial
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    wire clk_proc, clk_ref, proc_locked;
    wire clk_eth_tx, clk_eth_tx90, clk_sdram, clk_sdram_pin, eth_locked;
    wire clk_link, link_locked;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8),  .CLKOP_CPHASE(7),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(36), .CLKOS_CPHASE(7)
    ) proc_pll (
        .CLKI(osc_24m), .CLKFB(clk_proc), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(clk_proc), .CLKOS(clk_ref), .CLKOS2(), .CLKOS3(),
        .LOCK(proc_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4),  .CLKOP_CPHASE(3),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),  .CLKOS_CPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(3),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(5)
    ) eth_pll (
        .CLKI(osc_25m), .CLKFB(clk_eth_tx), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(clk_eth_tx), .CLKOS(clk_eth_tx90), .CLKOS2(clk_sdram), .CLKOS3(clk_sdram_pin),
        .LOCK(eth_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7)
    ) link_pll (
        .CLKI(fe_clk_p), .CLKFB(clk_link), .RST(fault == 4), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(clk_link), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(link_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ------------------------------------------------------------------------
    // Front-end link check
    // ------------------------------------------------------------------------

    wire [9:0] lane_bits;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lanes
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(fe_data_p[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
                .Z(delayed), .CFLAG()
            );

            IDDRX1F capture (
                .D(delayed), .SCLK(clk_link), .RST(1'b0),
                .Q0(lane_bits[2 * lane + 1]), .Q1(lane_bits[2 * lane])
            );

            selftest_lane #(.LANE(lane)) check (
                .clk(clk_link), .older(lane_bits[2 * lane + 1]), .newer(lane_bits[2 * lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Trigger and sample reference
    // ------------------------------------------------------------------------

    reg [2:0] sync_history = 3'b000;
    reg [6:0] trigger_count = 7'd0;

    always @(posedge clk_proc) begin
        sync_history <= {sync_history[1:0], ext_sync};
        if (sync_history[2:1] == 2'b01)
            trigger_count <= 7'd74;
        else if (trigger_count != 7'd0)
            trigger_count <= trigger_count - 7'd1;
    end

    assign fe_trigger = trigger_count != 7'd0;

    ODDRX1F ref_out (.SCLK(clk_ref), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(fe_ref_p));
    assign fe_ref_n = ~fe_ref_p;

    // ------------------------------------------------------------------------
    // Received frames
    // ------------------------------------------------------------------------

    // Every good frame gets an answer with MAC addresses swapped, and IPv4
    // addresses, UDP ports, the ARP operation and addresses or the ICMP type
    // changed as an answer would have them
    wire [3:0] rx_rise, rx_fall;
    wire       ctl_rise, ctl_fall;

    // The receive pins pass delay cells at the taps of the design, which the
    // PHY model reads to place each data change at the capture cells
    wire [4:0] rx_delayed;

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : rx_delays
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(68)) delay (
                .A(lane < 4 ? rgmii_rxd[lane] : rgmii_rx_ctl), .LOADN(1'b1), .MOVE(1'b0),
                .DIRECTION(1'b0), .Z(rx_delayed[lane]), .CFLAG()
            );
        end
    endgenerate

    IDDRX1F rxd_in [3:0] (
        .D(rx_delayed[3:0]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_rise), .Q1(rx_fall)
    );
    IDDRX1F rx_ctl_in (
        .D(rx_delayed[4]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall)
    );

    reg [7:0] rx_buffer [0:1599];
    reg [7:0] answer [0:1599];
    integer   rx_count = 0;
    integer   rx_frames = 0;
    integer   answer_length = 0;
    integer   answers_made = 0;
    integer   answers_sent = 0;
    reg       rx_active = 1'b0;
    reg       rx_error = 1'b0;

    function [31:0] crc_byte(input [31:0] value, input [7:0] data);
        integer bit_index;
        reg [31:0] next;
        begin
            next = value;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = (next[0] ^ data[bit_index]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
            crc_byte = next;
        end
    endfunction

    task frame_received;
        integer   i;
        integer   length;
        reg [31:0] check;
        reg        good;
        reg [7:0]  swap;
        begin
            length = rx_count - 8;
            good = rx_count >= 72 && !rx_error;
            for (i = 0; i < 7; i = i + 1)
                good = good && rx_buffer[i] == 8'h55;
            good = good && rx_buffer[7] == 8'hD5;
            check = 32'hFFFFFFFF;
            for (i = 8; i < rx_count - 4; i = i + 1)
                check = crc_byte(check, rx_buffer[i]);
            check = ~check;
            good = good && check == {rx_buffer[rx_count - 1], rx_buffer[rx_count - 2],
                                     rx_buffer[rx_count - 3], rx_buffer[rx_count - 4]};
            if (good)
                $display("selftest: rx frame %0d length %0d fcs ok", rx_frames, length);
            else
                $display("selftest: rx frame %0d length %0d fcs bad", rx_frames, length);
            rx_frames = rx_frames + 1;
            if (good && fault != 5 && answers_made == answers_sent) begin
                for (i = 0; i < length - 4; i = i + 1)
                    answer[i] = rx_buffer[i + 8];
                for (i = 0; i < 6; i = i + 1) begin
                    swap = answer[i];
                    answer[i] = answer[i + 6];
                    answer[i + 6] = swap;
                end
                if (answer[12] == 8'h08 && answer[13] == 8'h06) begin
                    answer[21] = 8'd2;
                    for (i = 22; i < 32; i = i + 1) begin
                        swap = answer[i];
                        answer[i] = answer[i + 10];
                        answer[i + 10] = swap;
                    end
                end else begin
                    for (i = 26; i < 30; i = i + 1) begin
                        swap = answer[i];
                        answer[i] = answer[i + 4];
                        answer[i + 4] = swap;
                    end
                    if (answer[23] == 8'd1)
                        answer[34] = 8'd0;
                    else
                        for (i = 34; i < 36; i = i + 1) begin
                            swap = answer[i];
                            answer[i] = answer[i + 2];
                            answer[i + 2] = swap;
                        end
                end
                answer_length = length - 4;
                answers_made = answers_made + 1;
            end
        end
    endtask

    always @(posedge rgmii_rxc) begin
        if (ctl_rise) begin
            if (!rx_active) begin
                rx_active = 1'b1;
                rx_count = 0;
                rx_error = 1'b0;
            end
            if (rx_count < 1600)
                rx_buffer[rx_count] = {rx_fall, rx_rise};
            rx_count = rx_count + 1;
            rx_error = rx_error || ctl_rise != ctl_fall;
        end else if (rx_active) begin
            rx_active = 1'b0;
            frame_received;
        end
    end

    // ------------------------------------------------------------------------
    // Ethernet frames
    // ------------------------------------------------------------------------

    // One frame every 20 us: preamble, then the answer waiting or 60
    // counting bytes, then the FCS
    reg [11:0] period_count = 12'd0;
    integer    tx_index = -1;
    integer    tx_length = 0;
    reg        tx_answer = 1'b0;
    reg [31:0] crc = 32'hFFFFFFFF;
    reg [7:0]  tx_byte = 8'd0;
    reg [7:0]  data_byte;
    reg        tx_enable = 1'b0;

    wire [31:0] fcs = ~crc ^ (fault == 1 ? 32'h00000100 : 32'h0);

    always @(posedge clk_eth_tx) begin
        period_count <= period_count == 12'd2499 ? 12'd0 : period_count + 12'd1;
        if (period_count == 12'd0 && eth_locked && tx_index < 0) begin
            tx_index = 0;
            tx_answer = answers_made != answers_sent;
            tx_length = tx_answer ? answer_length : 60;
        end

        tx_enable <= tx_index >= 0;
        data_byte = tx_answer ? answer[tx_index - 8] : tx_index - 8;
        if (tx_index >= 0 && tx_index < 7)
            tx_byte <= 8'h55;
        else if (tx_index == 7)
            tx_byte <= 8'hD5;
        else if (tx_index >= 8 && tx_index < tx_length + 8)
            tx_byte <= data_byte;
        else if (tx_index >= 8)
            tx_byte <= fcs[8 * (tx_index - tx_length - 8) +: 8];

        if (tx_index == 7)
            crc <= 32'hFFFFFFFF;
        else if (tx_index >= 8 && tx_index < tx_length + 8)
            crc <= crc_byte(crc, data_byte);

        if (tx_index == tx_length + 11) begin
            tx_index = -1;
            if (tx_answer)
                answers_sent = answers_sent + 1;
        end else if (tx_index >= 0) begin
            tx_index = tx_index + 1;
        end
    end

    ODDRX1F txd_out [3:0] (
        .SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_byte[3:0]), .D1(tx_byte[7:4]), .Q(rgmii_txd)
    );
    ODDRX1F tx_ctl_out (
        .SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl)
    );
    ODDRX1F txc_out (
        .SCLK(fault == 2 ? clk_eth_tx : clk_eth_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0),
        .Q(rgmii_txc)
    );

    // ------------------------------------------------------------------------
    // PHY reset and management
    // ------------------------------------------------------------------------

    // Fault 10 holds the PHY in reset for 131 us, past the start of the checks
    reg [14:0] phy_reset_count = 15'd0;

    always @(posedge clk_eth_tx)
        if (!eth_locked)
            phy_reset_count <= 15'd0;
        else if (!phy_reset_count[14])
            phy_reset_count <= phy_reset_count + 15'd1;

    assign phy_reset_n = fault == 10 ? phy_reset_count[14] : |phy_reset_count[14:10];

    // Frames of the script, then a read of register 1 every 4,096 cycles
    localparam integer SCRIPT = 8;

    function [27:0] script(input integer index);
        case (index)
            0: script = {2'b01, 5'd1, 5'd9, 16'h0200};
            1: script = {2'b01, 5'd1, 5'd0, 16'h1340};
            2: script = {2'b10, 5'd1, 5'd2, 16'h0000};
            3: script = {2'b01, 5'd1, 5'd4, 16'h0DE1};
            4: script = {2'b10, 5'd1, 5'd4, 16'h0000};
            5: script = {2'b10, 5'd1, 5'd1, 16'h0000};
            6: script = {2'b10, 5'd5, 5'd2, 16'h0000};
            default: script = {2'b10, 5'd1, 5'd1, 16'h0000};
        endcase
    endfunction

    wire [4:0] mdc_half = fault == 6 ? 5'd8 : 5'd16;

    reg [2:0]  phy_ready_sync = 3'b000;
    reg [12:0] wait_count = 13'd0;
    reg [4:0]  mdc_count = 5'd0;
    reg        mdc = 1'b0;
    reg        mdio_enable = 1'b0;
    reg        mdio_value = 1'b1;
    reg [6:0]  mdio_bit = 7'd0;
    reg [27:0] command = 28'd0;
    reg [15:0] read_data = 16'd0;
    integer    frame_index = 0;
    integer    stop_count = 0;
    reg        running = 1'b0;

    wire [4:0] mdc_last = 2 * mdc_half - 5'd1;
    wire       read_frame = command[27:26] == 2'b10;
    wire       change_now = fault == 8 ? mdc_count == mdc_last : mdc_count == mdc_half - 5'd1;

    always @(posedge clk_proc) begin
        phy_ready_sync <= {phy_ready_sync[1:0], phy_reset_n | fault == 10};
        // Two stages, as in the design, leave the pins idle within the
        // bound of the PHY model, and fault 13 takes a third
        if (!proc_locked || !(fault == 13 ? phy_ready_sync[2] : phy_ready_sync[1])) begin
            wait_count <= 13'd0;
            running <= 1'b0;
            mdc <= 1'b0;
            mdc_count <= 5'd0;
            mdio_enable <= 1'b0;
            mdio_bit <= 7'd0;
            frame_index = 0;
        end else if (!running) begin
            wait_count <= wait_count + 13'd1;
            if (wait_count == (fault == 10 ? 13'd8 : 13'd1023)) begin
                running <= 1'b1;
                command <= script(frame_index);
            end
        end else if (fault == 11 && frame_index == 3 && mdio_bit == 7'd50 && stop_count < 370) begin
            stop_count = stop_count + 1;
        end else begin
            mdc_count <= mdc_count == mdc_last ? 5'd0 : mdc_count + 5'd1;
            mdc <= mdc_count == mdc_last || mdc_count < mdc_half - 5'd1;

            // Read data just before MDC rises
            if (mdc_count == mdc_last && mdio_bit >= 7'd49 && mdio_bit <= 7'd64)
                read_data <= {read_data[14:0], phy_mdio};

            // Next bit, in the low half of MDC
            if (change_now) begin
                if (mdio_bit < 7'd32) begin
                    mdio_enable <= 1'b1;
                    mdio_value <= 1'b1;
                end else if (mdio_bit < 7'd46) begin
                    mdio_enable <= 1'b1;
                    mdio_value <= mdio_bit < 7'd34 ? mdio_bit == 7'd33 :
                                  ({command[27:16]} >> (7'd45 - mdio_bit)) & 1'b1;
                end else if (mdio_bit < 7'd64) begin
                    mdio_enable <= !read_frame || (fault == 9 && mdio_bit == 7'd46);
                    mdio_value <= read_frame ? 1'b1 : mdio_bit < 7'd48 ? mdio_bit == 7'd46 :
                                  (command[15:0] >> (7'd63 - mdio_bit)) & 1'b1;
                end else begin
                    mdio_enable <= 1'b0;
                    mdio_value <= 1'b1;
                end

                // Fault 12 starts the next preamble at its bit 1 right after
                // the last data bit of frame 1, which is 0
                if (mdio_bit == 7'd65 || (fault == 7 && frame_index == 3 && mdio_bit == 7'd51) ||
                    (fault == 12 && frame_index == 1 && mdio_bit == 7'd63)) begin
                    if (read_frame && mdio_bit == 7'd65)
                        $display("selftest: mdio read phy %0d reg %0d data %04x", command[25:21],
                                 command[20:16], read_data);
                    frame_index = frame_index + 1;
                    command <= script(frame_index < SCRIPT ? frame_index : SCRIPT);
                    mdio_bit <= fault == 12 && frame_index == 2 ? 7'd1 : 7'd0;
                    if (frame_index >= SCRIPT) begin
                        running <= 1'b0;
                        wait_count <= 13'd0;
                    end
                end else begin
                    mdio_bit <= mdio_bit + 7'd1;
                end
            end
        end
    end

    assign phy_mdc  = mdc;
    assign phy_mdio = mdio_enable ? mdio_value : 1'bz;

    // ------------------------------------------------------------------------
    // Idle pins
    // ------------------------------------------------------------------------

    reg unknown;

    always @(posedge clk_proc)
        unknown <= ~unknown;

    assign sdram_dq    = 32'bz;
    assign sdram_dqm   = 4'hF;
    assign sdram_a     = 13'd0;
    assign sdram_ba    = 2'd0;
    assign sdram_cs_n  = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n  = 1'b1;
    assign sdram_cke   = 1'b0;
    assign sdram_clk   = clk_sdram_pin;
    assign status      = {link_locked, eth_locked, proc_locked, fault == 3 ? unknown : 1'b0};

endmodule

// =============================================================================
// Lane frame check
// =============================================================================

module selftest_lane #(
    parameter integer LANE = 0
) (
    input clk,
    input older,
    input newer
);

    localparam integer LAST_WORD = LANE == 4 ? 50 : 54;

    reg [16:0] shift = 17'd0;
    reg        hunting = 1'b1;
    reg        odd = 1'b0;
    reg [2:0]  pair_count = 3'd0;
    reg [6:0]  word_index = 7'd0;
    reg [15:0] crc = 16'hFFFF;
    reg [7:0]  counter = 8'd0;
    reg        marker = 1'b0;
    integer    good_frames = 0;
    integer    bad_frames = 0;

    wire [16:0] shifted = {shift[14:0], older, newer};
    wire [15:0] word = odd ? shifted[16:1] : shifted[15:0];

    function [15:0] crc_word(input [15:0] value, input [15:0] data);
        integer bit_index;
        reg [15:0] next;
        begin
            next = value ^ data;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
            crc_word = next;
        end
    endfunction

    always @(posedge clk) begin
        shift <= shifted;
        if (hunting) begin
            if (shifted[15:0] == 16'hF628 || shifted[16:1] == 16'hF628) begin
                hunting <= 1'b0;
                odd <= shifted[15:0] != 16'hF628;
                pair_count <= 3'd0;
                word_index <= 7'd1;
                crc <= 16'hFFFF;
            end
        end else begin
            pair_count <= pair_count + 3'd1;
            if (pair_count == 3'd7) begin
                word_index <= word_index + 7'd1;
                if (word_index == 7'd1) begin
                    counter <= word[15:8];
                    marker <= word[7];
                end
                if (word_index == LAST_WORD) begin
                    hunting <= 1'b1;
                    if (word == crc) begin
                        good_frames = good_frames + 1;
                        if (marker && LANE == 0)
                            $display("selftest: marker counter %0d", counter);
                    end else begin
                        bad_frames = bad_frames + 1;
                        $display("selftest: lane %0d crc error counter %0d", LANE, counter);
                    end
                end else begin
                    crc <= crc_word(crc, word);
                end
            end
        end
    end

    final
        $display("selftest: lane %0d good %0d bad %0d", LANE, good_frames, bad_frames);

endmodule
