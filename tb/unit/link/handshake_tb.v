// =============================================================================
// handshake_tb.v : random values and resets on handshake
// =============================================================================

`timescale 1ps / 1ps

module handshake_tb;

    parameter SEED      = 1;
    parameter SRC_HALF  = 4001;
    parameter DST_HALF  = 6781;
    parameter TRANSFERS = 3000;
    parameter RESETS    = 60;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    reg src_rst = 1'b1;
    reg dst_rst = 1'b1;
    integer seed = SEED;

    always #(SRC_HALF) src_clk = ~src_clk;
    always #(DST_HALF + ($random(seed) % 5)) dst_clk = ~dst_clk;

    reg         src_valid = 1'b0;
    reg  [31:0] src_data = 32'd0;
    wire        src_ready;
    wire        src_in_reset;
    wire        dst_valid;
    wire [31:0] dst_data;
    wire        dst_in_reset;

    handshake #(.WIDTH(32)) dut (
        .src_clk      (src_clk),
        .src_rst      (src_rst),
        .src_valid    (src_valid),
        .src_ready    (src_ready),
        .src_data     (src_data),
        .src_in_reset (src_in_reset),
        .dst_clk      (dst_clk),
        .dst_rst      (dst_rst),
        .dst_valid    (dst_valid),
        .dst_data     (dst_data),
        .dst_in_reset (dst_in_reset)
    );

    // -------------------------------------------------------------------------
    // Source: {epoch, sequence}, epoch advances at every source hold
    // -------------------------------------------------------------------------

    reg [15:0] epoch = 16'd0;
    reg [15:0] sequence_number = 16'd0;
    reg        src_held = 1'b1;
    integer    errors = 0;
    integer    received = 0;
    integer    src_rst_cycles = 0;
    integer    dst_rst_cycles = 0;

    task fail;
        input [8*48-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR at %0t: %0s", $time, message);
        end
    endtask

    always @(posedge src_clk) begin
        src_held <= src_in_reset;
        src_rst_cycles <= src_rst ? src_rst_cycles + 1 : 0;
        if (src_valid && src_ready) begin
            if (src_rst)
                fail("accepted in source reset");
            if (dst_rst_cycles > 6)
                fail("accepted in destination reset");
        end
        if (src_in_reset && !src_held) begin
            epoch           <= epoch + 1'b1;
            sequence_number <= 16'd0;
        end else if (src_valid && src_ready) begin
            sequence_number <= sequence_number + 1'b1;
        end
        src_valid <= ($random(seed) & 3) != 0 || src_rst;
        src_data  <= {epoch, sequence_number};
        if (src_valid && src_ready)
            src_data <= {epoch, sequence_number + 16'd1};
        if (src_in_reset && !src_held)
            src_data <= {epoch + 16'd1, 16'd0};
    end

    // -------------------------------------------------------------------------
    // Destination checks
    // -------------------------------------------------------------------------

    reg [15:0] floor = 16'd0;
    reg [31:0] last = 32'd0;
    reg        started = 1'b0;

    always @(posedge dst_clk) begin
        dst_rst_cycles <= dst_rst ? dst_rst_cycles + 1 : 0;
        if (dst_in_reset)
            floor <= epoch;
        if (dst_valid && dst_rst && dst_rst_cycles > 0)
            fail("delivered in destination reset");
        if (dst_valid && !dst_rst) begin
            received <= received + 1;
            if (src_rst_cycles > 6)
                fail("delivered in source reset");
            if (dst_data[31:16] < floor)
                fail("stale value after reset");
            if (started && dst_data[31:16] == last[31:16]) begin
                if (dst_data[15:0] != last[15:0] + 16'd1)
                    fail("value lost or repeated");
            end else if (dst_data[15:0] != 16'd0) begin
                fail("first value of epoch is not 0");
            end
            started <= 1'b1;
            last    <= dst_data;
        end
    end

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    integer count;

    initial begin
        #(100000);
        @(posedge src_clk) src_rst <= 1'b0;
        @(posedge dst_clk) dst_rst <= 1'b0;
        for (count = 0; count < RESETS; count = count + 1) begin
            repeat (20 + ($random(seed) & 255)) @(posedge dst_clk);
            case ($random(seed) & 3)
                0: begin
                    @(posedge src_clk) src_rst <= 1'b1;
                    repeat (1 + ($random(seed) & 3)) @(posedge src_clk);
                    src_rst <= 1'b0;
                end
                1: begin
                    @(posedge dst_clk) dst_rst <= 1'b1;
                    repeat (1 + ($random(seed) & 3)) @(posedge dst_clk);
                    dst_rst <= 1'b0;
                end
                2: begin
                    @(posedge src_clk) src_rst <= 1'b1;
                    @(posedge dst_clk) dst_rst <= 1'b1;
                    @(posedge src_clk) src_rst <= 1'b0;
                    @(posedge dst_clk) dst_rst <= 1'b0;
                end
                default: ;
            endcase
        end
        while (received < TRANSFERS)
            @(posedge dst_clk);
        if (errors == 0)
            $display("PASS handshake_tb received=%0d epochs=%0d", received, epoch + 1);
        else
            $display("FAIL handshake_tb errors=%0d", errors);
        $finish;
    end

    initial begin
        #(64'd5000000000);
        $display("FAIL handshake_tb time-out received=%0d", received);
        $finish;
    end

endmodule
