// =============================================================================
// async_fifo_tb.v : random traffic and resets on async_fifo
// =============================================================================

`timescale 1ps / 1ps

module async_fifo_tb;

    parameter DEPTH_LOG2  = 4;
    parameter SEED        = 1;
    parameter WR_HALF     = 6781;
    parameter RD_HALF     = 5003;
    parameter TRANSFERS   = 20000;
    parameter RESETS      = 40;

    localparam WIDTH = 32;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_rst = 1'b1;
    reg rd_rst = 1'b1;

    reg              wr_valid = 1'b0;
    reg  [WIDTH-1:0] wr_data = 0;
    wire             wr_ready;
    wire [DEPTH_LOG2:0] wr_free;
    wire             wr_in_reset;
    wire             rd_valid;
    reg              rd_ready = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire [DEPTH_LOG2:0] rd_fill;
    wire             rd_in_reset;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk      (wr_clk),
        .wr_rst      (wr_rst),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_data     (wr_data),
        .wr_free     (wr_free),
        .wr_in_reset (wr_in_reset),
        .rd_clk      (rd_clk),
        .rd_rst      (rd_rst),
        .rd_busy     (1'b0),
        .rd_valid    (rd_valid),
        .rd_ready    (rd_ready),
        .rd_data     (rd_data),
        .rd_fill     (rd_fill),
        .rd_in_reset (rd_in_reset)
    );

    // -------------------------------------------------------------------------
    // Clocks with slow phase wander
    // -------------------------------------------------------------------------

    integer seed = SEED;
    integer wr_half = WR_HALF;

    always begin
        #(wr_half) wr_clk = ~wr_clk;
    end

    always begin
        #(RD_HALF) rd_clk = ~rd_clk;
    end

    always @(posedge wr_clk) begin
        if (($random(seed) & 255) == 0)
            wr_half = WR_HALF + ($random(seed) % 400);
    end

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------

    // Data words are {epoch, sequence}. The epoch advances whenever the write
    // side enters its reset hold, so a word of an older epoch read after the
    // read side has held is stale.
    reg [15:0] epoch = 0;
    reg        wr_held = 1'b1;
    reg [15:0] wr_sequence = 0;
    reg [15:0] rd_epoch = 0;
    reg [15:0] rd_sequence = 0;
    reg        rd_started = 1'b0;
    reg [15:0] rd_floor = 0;
    integer    errors = 0;
    integer    pushes = 0;
    integer    pops = 0;
    integer    wr_rst_cycles = 0;
    integer    rd_rst_cycles = 0;
    integer    wr_free_low = 0;
    reg        rd_fill_seen = 1'b0;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR at %0t: %0s", $time, message);
        end
    endtask

    always @(posedge wr_clk) begin
        wr_rst_cycles <= wr_rst ? wr_rst_cycles + 1 : 0;

        if (wr_valid && wr_ready) begin
            pushes <= pushes + 1;
            if (wr_rst)
                fail("write accepted in write reset");
            if (rd_rst_cycles > 6)
                fail("write accepted in read reset");
        end

        if (!wr_in_reset && (wr_free != 0) != wr_ready)
            fail("wr_free disagrees with wr_ready");

        wr_held <= wr_in_reset;
        if (wr_in_reset && !wr_held) begin
            epoch       <= epoch + 1;
            wr_sequence <= 0;
            wr_valid    <= 1'b0;
        end else begin
            if (wr_valid && wr_ready)
                wr_sequence <= wr_sequence + 1;
            if (!wr_valid || wr_ready) begin
                wr_valid <= ($random(seed) % 8) < (wr_free_low ? 2 : 6) || wr_rst;
                wr_data  <= {epoch, (wr_valid && wr_ready) ? wr_sequence + 16'd1 : wr_sequence};
            end
        end
    end

    always @(posedge rd_clk) begin
        rd_rst_cycles <= rd_rst ? rd_rst_cycles + 1 : 0;
        rd_ready <= ($random(seed) % 8) < 5 || rd_rst;

        if (rd_in_reset)
            rd_floor <= epoch;

        if (rd_fill != 0) begin
            rd_fill_seen <= 1'b1;
            if (!rd_valid)
                fail("rd_fill nonzero without rd_valid");
        end

        if (rd_valid && rd_ready) begin
            pops <= pops + 1;
            if (rd_rst)
                fail("read accepted in read reset");
            if (wr_rst_cycles > 6)
                fail("read accepted in write reset");
            if (rd_data[31:16] < rd_floor)
                fail("stale word after reset");
            if (rd_started && rd_data[31:16] == rd_epoch) begin
                if (rd_data[15:0] != rd_sequence + 16'd1)
                    fail("word lost or repeated");
            end else begin
                if (rd_started && rd_data[31:16] < rd_epoch)
                    fail("epoch order");
                if (rd_data[15:0] != 0)
                    fail("first word of epoch is not 0");
            end
            rd_started  <= 1'b1;
            rd_epoch    <= rd_data[31:16];
            rd_sequence <= rd_data[15:0];
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    integer resets_done;
    integer pause;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("async_fifo_tb.vcd");
            $dumpvars(0, async_fifo_tb);
        end

        #(100000);
        @(posedge wr_clk) wr_rst <= 1'b0;
        @(posedge rd_clk) rd_rst <= 1'b0;

        for (resets_done = 0; resets_done < RESETS; resets_done = resets_done + 1) begin
            pause = 20 + ($random(seed) & 511);
            wr_free_low = ($random(seed) & 1);
            repeat (pause) @(posedge wr_clk);
            case ($random(seed) & 3)
                0: begin
                    @(posedge wr_clk) wr_rst <= 1'b1;
                    repeat (1 + ($random(seed) & 7)) @(posedge wr_clk);
                    wr_rst <= 1'b0;
                end
                1: begin
                    @(posedge rd_clk) rd_rst <= 1'b1;
                    repeat (1 + ($random(seed) & 7)) @(posedge rd_clk);
                    rd_rst <= 1'b0;
                end
                2: begin
                    fork
                        begin
                            @(posedge wr_clk) wr_rst <= 1'b1;
                            repeat (1 + ($random(seed) & 7)) @(posedge wr_clk);
                            wr_rst <= 1'b0;
                        end
                        begin
                            @(posedge rd_clk) rd_rst <= 1'b1;
                            repeat (1 + ($random(seed) & 7)) @(posedge rd_clk);
                            rd_rst <= 1'b0;
                        end
                    join
                end
                default: begin
                    rd_ready_stall;
                end
            endcase
        end

        while (pops < TRANSFERS)
            @(posedge rd_clk);
        repeat (200) @(posedge rd_clk);

        if (!rd_fill_seen)
            fail("rd_fill never rose");
        if (errors == 0 && pops > 0)
            $display("PASS async_fifo_tb depth=%0d pushes=%0d pops=%0d epochs=%0d",
                     1 << DEPTH_LOG2, pushes, pops, epoch + 1);
        else
            $display("FAIL async_fifo_tb errors=%0d pops=%0d", errors, pops);
        $finish;
    end

    task rd_ready_stall;
        begin
            force rd_ready = 1'b0;
            repeat (4 << DEPTH_LOG2) @(posedge wr_clk);
            release rd_ready;
        end
    endtask

    initial begin
        #(64'd20000000000);
        $display("FAIL async_fifo_tb time-out pops=%0d", pops);
        $finish;
    end

endmodule
