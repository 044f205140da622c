// =============================================================================
// tb_phy_management.v : PHY management bring-up bench
// =============================================================================

`timescale 1ns / 1ps

module tb_phy_management;

    parameter PHY_READY_LOG2 = 6;
    parameter MDIO_POLL_LOG2 = 14;
    parameter STARTUP_FILE   = "rtl/mem/phy_startup.hex";
    parameter LOG            = "mdio.log";

    localparam real    HALF_PERIOD   = 6.7817;      // 73.728 MHz
    localparam integer FRAME_CYCLES  = 2048;
    localparam integer RESET_CYCLES  = 66;          // request stretch and synchronizer
    localparam [4:0]   ABSENT_PHY    = 5'd7;
    localparam real    RESET_IDLE_NS = 40.7;        // three cycles

    // -------------------------------------------------------------------------
    // Clock, PLL lock and resets
    // -------------------------------------------------------------------------

    reg clk         = 1'b0;
    reg clock_run   = 1'b1;
    reg pll_locked  = 1'b0;
    reg reset_hold  = 1'b0;
    reg phy_reset_n = 1'b0;

    always #(HALF_PERIOD) if (clock_run) clk = ~clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    wire rst_pll;
    wire rst;

    reset_sync u_rst_pll (
        .clk  (clk),
        .arst (~pll_locked),
        .rst  (rst_pll)
    );

    reset_sync u_rst_proc (
        .clk  (clk),
        .arst (~pll_locked | reset_hold),
        .rst  (rst)
    );

    // -------------------------------------------------------------------------
    // Unit, pin cells and PHY
    // -------------------------------------------------------------------------

    reg         command_write = 1'b0;
    reg  [31:0] command       = 32'd0;
    reg  [4:0]  phy_address   = 5'd1;
    wire        busy;
    wire [31:0] result;
    wire [4:0]  phy_address_reset;
    wire [31:0] link_changes;
    wire [3:0]  phy_status;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_enable;
    wire        mdio_in;
    wire        phy_mdc;
    tri1        phy_mdio;

    phy_management #(
        .PHY_READY_LOG2 (PHY_READY_LOG2),
        .MDIO_POLL_LOG2 (MDIO_POLL_LOG2),
        .STARTUP_FILE   (STARTUP_FILE)
    ) u_dut (
        .clk               (clk),
        .rst               (rst),
        .rst_pll           (rst_pll),
        .phy_reset_n       (phy_reset_n),
        .command_write     (command_write),
        .command           (command),
        .busy              (busy),
        .result            (result),
        .phy_address_reset (phy_address_reset),
        .phy_address       (phy_address),
        .link_changes      (link_changes),
        .phy_status        (phy_status),
        .mdc               (mdc),
        .mdio_out          (mdio_out),
        .mdio_enable       (mdio_enable),
        .mdio_in           (mdio_in)
    );

    io_cells u_io (
        .clk_link             (1'b0),
        .fe_data              (5'd0),
        .lane_bits            (),
        .lane_delay_load_n    (1'b1),
        .lane_delay_move      (5'd0),
        .lane_delay_direction (5'd0),
        .clk_ref              (1'b0),
        .fe_ref               (),
        .clk_eth_tx           (1'b0),
        .clk_eth_tx90         (1'b0),
        .txd_rise             (4'd0),
        .txd_fall             (4'd0),
        .tx_ctl_rise          (1'b0),
        .tx_ctl_fall          (1'b0),
        .rgmii_txc            (),
        .rgmii_txd            (),
        .rgmii_tx_ctl         (),
        .rgmii_rxc            (1'b0),
        .rgmii_rxd            (4'd0),
        .rgmii_rx_ctl         (1'b0),
        .rx_delay_move        (1'b0),
        .rx_delay_direction   (1'b0),
        .rx_rise              (),
        .rx_fall              (),
        .clk_sdram_pin        (1'b0),
        .sdram_clk            (),
        .clk_proc             (clk),
        .mdc                  (mdc),
        .mdio_out             (mdio_out),
        .mdio_enable          (mdio_enable),
        .mdio_in              (mdio_in),
        .phy_mdc              (phy_mdc),
        .phy_mdio             (phy_mdio)
    );

    mdio_responder #(
        .PHY_ADDRESS (5'd1)
    ) u_phy (
        .mdc     (phy_mdc),
        .mdio    (phy_mdio),
        .reset_n (phy_reset_n)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    integer checks = 0;
    integer errors = 0;
    integer log_file;

    task check;
        input            condition;
        input [8*72-1:0] what;
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR: cycle %0d: %0s", cycle, what);
                $fdisplay(log_file, "ERROR: cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Both ends must never drive MDIO at once
    always @(u_phy.drive_enable or u_io.mdio_released)
        if (u_phy.drive_enable === 1'b1 && u_io.mdio_released === 1'b0) begin
            errors = errors + 1;
            $display("ERROR: cycle %0d: MDIO driven from both ends", cycle);
        end

    // The start-up table as the unit reads it
    reg [26:0] table_words [0:16];
    integer    table_length;

    initial begin
        $readmemh(STARTUP_FILE, table_words);
        table_length = 0;
        while (table_length < 16 && table_words[table_length][26])
            table_length = table_length + 1;
    end

    // -------------------------------------------------------------------------
    // Steps
    // -------------------------------------------------------------------------

    task wait_cycles;
        input integer count;
        repeat (count) @(posedge clk);
    endtask

    // Offered at the falling edge, so the unit sees it for one rising edge
    task offer;
        input         write;
        input  [4:0]  phy;
        input  [4:0]  register;
        input  [15:0] data;
        output        accepted;
        begin
            @(negedge clk);
            command       = {3'd0, write, 2'd0, phy, register, data};
            command_write = 1'b1;
            accepted      = !busy;
            @(negedge clk);
            command_write = 1'b0;
        end
    endtask

    task wait_idle;
        integer limit;
        begin
            limit = 0;
            while (busy && limit < 8 * FRAME_CYCLES) begin
                @(posedge clk);
                limit = limit + 1;
            end
            check(!busy, "host operation ended");
        end
    endtask

    task host;
        input         write;
        input  [4:0]  phy;
        input  [4:0]  register;
        input  [15:0] data;
        reg           accepted;
        begin
            offer(write, phy, register, data, accepted);
            check(accepted, "command accepted while idle");
            @(negedge clk);
            check(busy, "busy after a command");
            wait_idle;
            check(result[30], "done after the operation");
        end
    endtask

    // The last frame in the log
    function frame_is;
        input        write;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] data;
        integer      last;
        begin
            last = u_phy.log_count - 1;
            frame_is = last >= 0 && u_phy.log_write[last] == write && u_phy.log_phy[last] == phy &&
                       u_phy.log_register[last] == register && u_phy.log_data[last] == data;
        end
    endfunction

    // Frames of the log from entry first on must be the table, in order
    task check_table_from;
        input integer first;
        integer entry;
        begin
            check(u_phy.log_count >= first + table_length, "whole table written");
            for (entry = 0; entry < table_length; entry = entry + 1)
                check(u_phy.log_write[first + entry] === 1'b1 &&
                      u_phy.log_phy[first + entry] === table_words[entry][25:21] &&
                      u_phy.log_register[first + entry] === table_words[entry][20:16] &&
                      u_phy.log_data[first + entry] === table_words[entry][15:0],
                      "start-up entry in order");
        end
    endtask

    task wait_startup;
        integer limit;
        begin
            limit = 0;
            while (!result[29] && limit < (table_length + 4) * FRAME_CYCLES + (1 << PHY_READY_LOG2)) begin
                @(posedge clk);
                limit = limit + 1;
            end
            check(result[29], "start-up table written");
            check(phy_status[3], "STATUS start-up bit");
        end
    endtask

    task wait_poll_round;
        begin
            wait_cycles((1 << MDIO_POLL_LOG2) + 4 * FRAME_CYCLES);
        end
    endtask

    // Holds rst_proc as a RESET write does, from a point of the frame in
    // progress, and checks that the frame ends whole
    task reset_in_frame;
        input         host_frame;
        input integer at_slot;
        integer frames;
        begin
            while (!(u_dut.frame_active && u_dut.slot == at_slot &&
                     (host_frame ? u_dut.frame_host : u_dut.frame_poll)))
                @(posedge clk);
            @(negedge clk);
            frames = u_phy.log_count;
            reset_hold = 1'b1;
            wait_cycles(RESET_CYCLES);
            @(negedge clk);
            reset_hold = 1'b0;
            check(u_dut.frame_active, "frame still running after the reset");
            check(busy, "busy through the deferred reset");
            while (busy)
                @(posedge clk);
            check(u_phy.log_count == frames + 1, "cut frame ended whole");
        end
    endtask

    // Drops phy_reset_n at a point of a frame, checks that the unit lets go
    // of the pins within three cycles, and releases the PHY after 300 cycles
    task phy_reset_in_frame;
        input [1:0]   kind;              // 0 start-up, 1 host, 2 poll
        input integer at_slot;
        begin
            while (!(u_dut.frame_active && u_dut.slot == at_slot &&
                     (kind == 2'd0 ? u_dut.frame_startup : kind == 2'd1 ? u_dut.frame_host :
                      u_dut.frame_poll)))
                @(posedge clk);
            @(negedge clk);
            phy_reset_n = 1'b0;
            #(RESET_IDLE_NS);
            check(phy_mdc === 1'b0 && u_io.mdio_released === 1'b1, "pins idle within the reset bound");
            check(!u_dut.frame_active, "frame abandoned at the PHY reset");
        end
    endtask

    task phy_release;
        begin
            wait_cycles(300);
            @(negedge clk);
            phy_reset_n = 1'b1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    reg     accepted;
    integer first;
    real    released_at;
    real    first_mdc = -1.0;

    always @(posedge phy_mdc)
        if (first_mdc < 0.0)
            first_mdc = $realtime;

    integer count_before;
    integer step;

    initial begin
        log_file = $fopen(LOG, "w");

        // ------------------------------------------------ start-up after reset
        wait_cycles(20);
        pll_locked = 1'b1;
        wait_cycles(200);
        check(phy_mdc === 1'b0 && u_io.mdio_released === 1'b1, "pins idle after reset");
        check(phy_address_reset == table_words[16][4:0], "PHY_ADDRESS reset from the table");
        phy_address = phy_address_reset;
        check(busy == 1'b0 && result == 32'd0, "MDIO_RESULT after reset");

        // no frame while the PHY is in reset
        offer(1'b0, 5'd1, 5'd2, 16'd0, accepted);
        check(accepted, "command accepted in PHY reset");
        wait_cycles(3 * FRAME_CYCLES);
        check(u_phy.log_count == 0, "no frame in PHY reset");
        check(busy, "command waits for the PHY");

        first = u_phy.log_count;
        @(negedge clk);
        phy_reset_n = 1'b1;
        released_at = $realtime;
        first_mdc   = -1.0;
        while (u_phy.log_count == first)
            @(posedge clk);
        check((first_mdc - released_at) / (2.0 * HALF_PERIOD) >= (1 << PHY_READY_LOG2),
              "ready time before the first frame");
        wait_startup;
        check_table_from(first);
        wait_idle;
        check(frame_is(1'b0, 5'd1, 5'd2, 16'd0), "host read after the table");

        // ------------------------------------------------ poll
        u_phy.registers[1]  = 16'h796D;    // link up, auto-negotiation complete
        u_phy.registers[10] = 16'h3800;    // partner 1000BASE-T full duplex
        first = u_phy.log_count;
        wait_poll_round;
        check(phy_status == 4'b1111, "STATUS link, auto-negotiation, 1000 full duplex");
        check(link_changes == 32'd1, "link change counted");
        while (first < u_phy.log_count && u_phy.log_register[first] !== 5'd1)
            first = first + 1;
        for (step = 0; step < 3; step = step + 1)
            check(u_phy.log_write[first + step] === 1'b0 &&
                  u_phy.log_phy[first + step] === phy_address &&
                  u_phy.log_register[first + step] === (step == 0 ? 5'd1 : step == 1 ? 5'd9 : 5'd10),
                  "poll reads registers 1, 9 and 10");

        u_phy.registers[1] = 16'h7949;     // link down
        wait_poll_round;
        check(phy_status == 4'b1000, "STATUS after link loss");
        check(link_changes == 32'd2, "link loss counted");
        u_phy.registers[1]  = 16'h796D;
        u_phy.registers[10] = 16'h0000;
        wait_poll_round;
        check(phy_status == 4'b1011, "no 1000 Mb/s full duplex without the partner");
        check(link_changes == 32'd3, "link return counted");
        u_phy.registers[10] = 16'h3800;

        // ------------------------------------------------ host operations
        host(1'b1, 5'd1, 5'd4, 16'h05E1);
        check(u_phy.registers[4] == 16'h05E1, "host write reached the PHY");
        check(frame_is(1'b1, 5'd1, 5'd4, 16'h05E1), "host write frame");
        u_phy.registers[2] = 16'hA5C3;
        host(1'b0, 5'd1, 5'd2, 16'd0);
        check(result[15:0] == 16'hA5C3, "host read data");
        host(1'b0, 5'd1, 5'd4, 16'd0);
        check(result[15:0] == 16'h05E1, "host read back");
        host(1'b0, ABSENT_PHY, 5'd1, 16'd0);
        check(result[15:0] == 16'hFFFF, "absent PHY reads ones");
        host(1'b1, 5'd1, 5'd5, 16'h1111);
        check(result[15:0] == 16'hFFFF, "a write keeps the read data");

        // refused while pending
        offer(1'b1, 5'd1, 5'd6, 16'h2222, accepted);
        check(accepted, "first command accepted");
        check(result[30] == 1'b0, "done cleared by a new command");
        offer(1'b1, 5'd1, 5'd6, 16'h3333, accepted);
        check(!accepted, "second command refused while pending");
        wait_idle;
        wait_cycles(3 * FRAME_CYCLES);
        check(u_phy.registers[6] == 16'h2222, "refused command had no effect");

        // polled address, first with no PHY there
        phy_address  = ABSENT_PHY;
        count_before = link_changes;
        first        = u_phy.log_count;
        wait_poll_round;
        check(u_phy.log_phy[first] === ABSENT_PHY, "poll follows PHY_ADDRESS");
        check(phy_status == 4'b1000, "no link, auto-negotiation or 1000 Mb/s from an absent PHY");
        check(link_changes == count_before + 1, "link loss to an absent PHY counted");
        phy_address = 5'd1;
        wait_poll_round;
        check(phy_status == 4'b1111, "STATUS again at PHY address 1");
        check(link_changes == count_before + 2, "link return counted");

        // ------------------------------------------------ rst_proc in frames
        // A host write of register 0 cut after four data bits must end whole
        count_before = link_changes;
        offer(1'b1, 5'd1, 5'd0, 16'h1340, accepted);
        check(accepted, "register 0 write accepted");
        reset_in_frame(1'b1, 52);
        check(u_phy.registers[0] == 16'h1340, "register 0 written whole");
        check(frame_is(1'b1, 5'd1, 5'd0, 16'h1340), "register 0 frame whole");
        check(result == 32'h2000_0000, "MDIO_RESULT after the reset keeps the start-up bit");
        check(phy_status == 4'b1111, "STATUS kept through rst_proc");
        check(link_changes == 32'd0, "PHY_LINK_CHANGES cleared by rst_proc");

        // first cycle after the reset
        offer(1'b0, 5'd1, 5'd4, 16'd0, accepted);
        check(accepted, "command accepted in the first cycle after the reset");
        wait_idle;
        check(result[15:0] == 16'h05E1, "read after the reset");

        // a poll read cut by rst_proc
        reset_in_frame(1'b0, 55);

        // rst_proc while idle is taken at once
        while (u_dut.frame_active)
            @(posedge clk);
        @(negedge clk);
        reset_hold = 1'b1;
        wait_cycles(4);
        check(busy && !u_dut.frame_active, "reset taken while idle");
        @(negedge clk);
        reset_hold = 1'b0;
        while (busy)
            @(posedge clk);
        check(result == 32'h2000_0000, "MDIO_RESULT after an idle reset");
        first = u_phy.log_count;
        wait_cycles(3 * FRAME_CYCLES);
        check(u_phy.log_count == first || u_phy.log_register[first] !== 5'd9,
              "table not run again after rst_proc");

        // ------------------------------------------------ PHY reset in the table
        @(negedge clk);
        phy_reset_n = 1'b0;
        wait_cycles(100);
        check(!result[29], "start-up bit cleared by the PHY reset");
        @(negedge clk);
        phy_reset_n = 1'b1;
        while (!(u_dut.frame_active && u_dut.frame_startup && u_dut.slot == 40))
            @(posedge clk);
        @(negedge clk);
        phy_reset_n = 1'b0;
        wait_cycles(300);
        @(negedge clk);
        phy_reset_n = 1'b1;
        first = u_phy.log_count;
        wait_startup;
        check_table_from(first);
        check(u_phy.registers[9] == table_words[0][15:0], "register 9 after the repeated table");

        // ------------------------------------------------ PHY reset in frames
        // A host write of register 0 cut after four data bits ends at once,
        // done and marked as cut, and the read data stay
        host(1'b0, 5'd1, 5'd9, 16'd0);
        check(result[15:0] == table_words[0][15:0], "read of register 9 before the cuts");
        offer(1'b1, 5'd1, 5'd0, 16'h1340, accepted);
        check(accepted, "register 0 write accepted");
        phy_reset_in_frame(2'd1, 52);
        wait_cycles(2);
        check(!busy && result[30] && result[28] && !result[29], "cut host write done and marked as cut");
        check(result[15:0] == table_words[0][15:0], "read data kept by a cut write");

        // a command in the PHY reset clears the mark and waits for the table
        offer(1'b0, 5'd1, 5'd4, 16'd0, accepted);
        check(accepted && !result[30] && !result[28], "command accepted in the reset clears done and cut");
        first = u_phy.log_count;
        phy_release;
        wait_startup;
        check_table_from(first);
        wait_idle;
        check(result[30] && !result[28], "command after the cut done and not cut");
        check(frame_is(1'b0, 5'd1, 5'd4, 16'd0), "host read after the repeated table");

        // host reads cut in the data bits and in the preamble
        host(1'b0, 5'd1, 5'd9, 16'd0);
        for (step = 0; step < 2; step = step + 1) begin
            offer(1'b0, 5'd1, 5'd2, 16'd0, accepted);
            check(accepted, "read accepted");
            phy_reset_in_frame(2'd1, step == 0 ? 50 : 10);
            wait_cycles(2);
            check(!busy && result[30] && result[28], "cut host read done and marked as cut");
            check(result[15:0] == table_words[0][15:0], "read data kept by a cut read");
            first = u_phy.log_count;
            phy_release;
            wait_startup;
            check_table_from(first);
            check(result[30] && result[28], "cut mark kept until the next command");
        end

        // a poll read cut in its data bits is read again after the table
        u_phy.registers[1]  = 16'h796D;
        u_phy.registers[10] = 16'h3800;
        wait_poll_round;
        check(phy_status == 4'b1111, "STATUS before a cut poll");
        count_before = link_changes;
        phy_reset_in_frame(2'd2, 55);
        step  = u_dut.poll_step;
        first = u_phy.log_count;
        phy_release;
        wait_startup;
        check_table_from(first);
        u_phy.registers[1]  = 16'h796D;
        u_phy.registers[10] = 16'h3800;
        wait_cycles(2 * FRAME_CYCLES);
        check(u_phy.log_count > first + table_length &&
              u_phy.log_register[first + table_length] === (step == 0 ? 5'd1 : step == 1 ? 5'd9 : 5'd10),
              "cut poll read made again after the table");
        wait_poll_round;
        check(phy_status == 4'b1111 && link_changes == count_before, "STATUS and link count after a cut poll");

        // rst_proc held back by a frame is taken once the PHY reset ends it
        offer(1'b1, 5'd1, 5'd4, 16'h0DE1, accepted);
        while (!(u_dut.frame_active && u_dut.frame_host && u_dut.slot == 45))
            @(posedge clk);
        @(negedge clk);
        reset_hold = 1'b1;
        wait_cycles(4);
        check(u_dut.frame_active && busy, "rst_proc held back by the host frame");
        phy_reset_in_frame(2'd1, 45);
        wait_cycles(4);
        check(result == 32'h8000_0000, "rst_proc taken after the abandoned frame");
        @(negedge clk);
        reset_hold = 1'b0;
        wait_cycles(4);
        check(result == 32'h0000_0000, "MDIO_RESULT cleared by rst_proc in the PHY reset");
        first = u_phy.log_count;
        phy_release;
        wait_startup;
        check_table_from(first);

        // ------------------------------------------------ PLL unlock in a frame
        wait_cycles(1 << MDIO_POLL_LOG2);
        while (!(u_dut.frame_active && u_dut.slot == 40))
            @(posedge clk);
        @(negedge clk);
        u_phy.check_reset_idle = 1'b0;
        clock_run  = 1'b0;
        pll_locked = 1'b0;
        #20;
        phy_reset_n = 1'b0;
        #5000;
        clock_run = 1'b1;
        wait_cycles(3);
        u_phy.check_reset_idle = 1'b1;
        check(phy_mdc === 1'b0 && u_io.mdio_released === 1'b1, "pins idle after the clock returns");
        check(busy && !u_dut.frame_active, "unit reset by the unlock");
        wait_cycles(50);
        pll_locked = 1'b1;
        wait_cycles(200);
        check(result[29] == 1'b0 && phy_status == 4'b0000, "results cleared by the unlock");
        first = u_phy.log_count;
        @(negedge clk);
        phy_reset_n = 1'b1;
        wait_startup;
        check_table_from(first);
        u_phy.registers[1]  = 16'h796D;
        u_phy.registers[10] = 16'h3800;
        wait_poll_round;
        check(phy_status == 4'b1111, "STATUS after the unlock");

        // ------------------------------------------------ end
        check(u_phy.errors == 0, "no responder error");
        $display("mdio: %0d frames, %0d checks, %0d errors, %0d responder errors, %0d cycles",
                 u_phy.log_count, checks, errors, u_phy.errors, cycle);
        $fdisplay(log_file, "mdio: %0d frames, %0d checks, %0d errors, %0d cycles",
                  u_phy.log_count, checks, errors + u_phy.errors, cycle);
        if (errors == 0 && u_phy.errors == 0)
            $fdisplay(log_file, "PASS");
        else
            $fdisplay(log_file, "FAIL");
        $fclose(log_file);
        $finish;
    end

    // A hang must not pass
    initial begin
        #40_000_000;
        $display("ERROR: time-out");
        $fdisplay(log_file, "FAIL");
        $fclose(log_file);
        $finish;
    end

endmodule
