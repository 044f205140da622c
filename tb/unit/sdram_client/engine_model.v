// =============================================================================
// engine_model.v : job engine and controller stand-ins for the client bench
// =============================================================================

`timescale 1ps / 1ps

`ifndef REAL_ENGINE

// Runs the jobs of the command FIFO on an array of 16,384 words and answers
// through the return FIFO. Reads can be slowed to one word per `period`
// cycles. Requests never reach the controller port.
module sdram_engine (
    input  wire        clk_sdram,
    input  wire        rst_sdram,
    input  wire        down_valid,
    output wire        down_ready,
    input  wire [33:0] down_data,
    input  wire [9:0]  down_fill,
    input  wire        down_in_reset,
    output wire        down_busy,
    output wire        up_valid,
    input  wire        up_ready,
    output wire [33:0] up_data,
    input  wire [9:0]  up_free,
    input  wire        up_in_reset,
    output wire        request_valid,
    input  wire        request_ready,
    output wire        request_write,
    output wire [23:0] request_address,
    output wire [31:0] request_wdata,
    input  wire        return_valid,
    output wire        return_ready,
    input  wire [31:0] return_data,
    input  wire        initialized,
    output reg         whole_job,
    output reg  [16:0] whole_count
);

    reg [31:0] memory [0:16383];
    integer    period = 1;
    integer    errors = 0;

    reg        running = 1'b0;
    reg [2:0]  job;
    reg [23:0] address;
    reg [31:0] words_left;
    reg [23:0] start_address;
    integer    wait_count = 0;

    reg [33:0] queue [0:7];
    integer    queue_head = 0;
    integer    queue_count = 0;

    // The model's own state changes at once, its outputs only in the
    // nonblocking region, so the FIFOs sample them as they were before the
    // edge.
    reg        ready_out = 1'b0;
    reg        valid_out = 1'b0;
    reg [33:0] data_out  = 34'd0;

    integer i;
    initial for (i = 0; i < 16384; i = i + 1) memory[i] = 32'd0;

    wire holding = rst_sdram | down_in_reset | up_in_reset | ~initialized;

    assign down_ready   = ~holding & ready_out;
    assign up_valid     = ~holding & valid_out;
    assign up_data      = data_out;
    assign request_valid   = 1'b0;
    assign request_write   = 1'b0;
    assign request_address = 24'd0;
    assign request_wdata   = 32'd0;
    assign return_ready    = 1'b1;

    wire unused = &{request_ready, return_valid, return_data, down_fill, 1'b0};

    // Words are written as they arrive, so the model never holds a record.
    assign down_busy = 1'b0;

    initial begin
        whole_job   = 1'b0;
        whole_count = 17'd0;
    end

    task push_reply;
        input [33:0] message;
        begin
            queue[(queue_head + queue_count) % 8] = message;
            queue_count = queue_count + 1;
        end
    endtask

    always @(posedge clk_sdram) begin
        if (holding) begin
            running     = 1'b0;
            queue_count = 0;
        end else begin
            if (up_valid && up_ready) begin
                queue_head  = (queue_head + 1) % 8;
                queue_count = queue_count - 1;
            end

            if (down_valid && down_ready) begin
                case (down_data[33:32])
                    2'b01: begin
                        if (running) begin
                            $display("ENGINE ERROR start address while running");
                            errors = errors + 1;
                        end
                        start_address = down_data[23:0];
                    end
                    2'b10: begin
                        if (running) begin
                            $display("ENGINE ERROR start while running");
                            errors = errors + 1;
                        end
                        running    = 1'b1;
                        job        = down_data[31:29];
                        address    = start_address;
                        words_left = down_data[16:0] * 130;
                        wait_count = 0;
                        if (job == 3'd1 || job == 3'd4) begin
                            whole_job   <= ~whole_job;
                            whole_count <= 17'd0;
                        end
                    end
                    2'b11:
                        if (running) begin
                            running = 1'b0;
                            push_reply({2'b01, 32'd3});
                        end
                    default: begin
                        if (!running || !(job == 3'd1 || job == 3'd4)) begin
                            $display("ENGINE ERROR word outside a write job");
                            errors = errors + 1;
                        end else begin
                            memory[address[13:0]] = down_data[31:0];
                            address    = address + 24'd1;
                            words_left = words_left - 1;
                            if (words_left % 130 == 0)
                                whole_count <= whole_count + 17'd1;
                            if (words_left == 0) begin
                                running = 1'b0;
                                push_reply({2'b01, 32'd2});
                            end
                        end
                    end
                endcase
            end

            if (running && (job == 3'd2 || job == 3'd3) && queue_count < 2 && up_free > 10'd8) begin
                wait_count = wait_count + 1;
                if (wait_count >= period) begin
                    wait_count = 0;
                    push_reply({2'b00, memory[address[13:0]]});
                    address    = address + 24'd1;
                    words_left = words_left - 1;
                    if (words_left == 0) begin
                        running = 1'b0;
                        push_reply({2'b01, 32'd2});
                    end
                end
            end
        end

        ready_out <= queue_count < 3;
        valid_out <= queue_count > 0;
        data_out  <= queue[queue_head];
    end

endmodule

`endif

// Stands in for the controller. Behind the engine stand-in it never takes a
// request. With REAL_ENGINE it serves the design's job engine: every request
// is taken at once, or one cycle in `stall` + 1, writes go to an array of
// 16,384 words and reads return in order.
module sdram_controller #(
    parameter SDRAM_CAS_LATENCY = 3
) (
    input  wire        clk_sdram,
    input  wire        rst_sdram,
    input  wire        request_valid,
    output wire        request_ready,
    input  wire        request_write,
    input  wire [23:0] request_address,
    input  wire [31:0] request_wdata,
    output wire        return_valid,
    input  wire        return_ready,
    output wire [31:0] return_data,
    output reg         initialized,
    output wire        pin_cke,
    output wire        pin_cs_n,
    output wire        pin_ras_n,
    output wire        pin_cas_n,
    output wire        pin_we_n,
    output wire [1:0]  pin_ba,
    output wire [12:0] pin_a,
    output wire [3:0]  pin_dqm,
    output wire [31:0] pin_dq_out,
    output wire        pin_dq_enable,
    input  wire [31:0] pin_dq_in
);

`ifndef REAL_ENGINE

    integer count = 0;

    always @(posedge clk_sdram) begin
        if (rst_sdram) begin
            count       <= 0;
            initialized <= 1'b0;
        end else if (count < 200) begin
            count <= count + 1;
        end else begin
            initialized <= 1'b1;
        end
    end

    assign request_ready = 1'b0;
    assign return_valid  = 1'b0;
    assign return_data   = 32'd0;

`else

    reg [31:0] memory [0:16383];
    integer    stall = 0;
    integer    phase = 0;
    integer    count = 0;
    integer    writes = 0;

    reg [13:0] reads [0:15];
    integer    read_head = 0;
    integer    read_count = 0;

    // The state changes at once, the outputs only in the nonblocking region,
    // as in the engine stand-in.
    reg        ready_out = 1'b0;
    reg        valid_out = 1'b0;
    reg [31:0] data_out  = 32'd0;

    integer i;
    initial for (i = 0; i < 16384; i = i + 1) memory[i] = 32'd0;

    assign request_ready = ready_out;
    assign return_valid  = valid_out;
    assign return_data   = data_out;

    always @(posedge clk_sdram) begin
        if (rst_sdram) begin
            count       = 0;
            initialized <= 1'b0;
            read_count  = 0;
        end else begin
            if (count < 200)
                count = count + 1;
            initialized <= count >= 200;

            if (valid_out && return_ready) begin
                read_head  = (read_head + 1) % 16;
                read_count = read_count - 1;
            end
            if (request_valid && ready_out) begin
                if (request_write) begin
                    memory[request_address[13:0]] = request_wdata;
                    writes = writes + 1;
                end else begin
                    reads[(read_head + read_count) % 16] = request_address[13:0];
                    read_count = read_count + 1;
                end
            end
        end
        phase = phase >= stall ? 0 : phase + 1;

        ready_out <= !rst_sdram && count >= 200 && phase == 0 && read_count < 15;
        valid_out <= !rst_sdram && read_count > 0;
        data_out  <= memory[reads[read_head]];
    end

`endif

    assign pin_cke       = 1'b0;
    assign pin_cs_n      = 1'b1;
    assign pin_ras_n     = 1'b1;
    assign pin_cas_n     = 1'b1;
    assign pin_we_n      = 1'b1;
    assign pin_ba        = 2'd0;
    assign pin_a         = 13'd0;
    assign pin_dqm       = 4'hF;
    assign pin_dq_out    = 32'd0;
    assign pin_dq_enable = 1'b0;

`ifdef REAL_ENGINE
    wire unused = &{pin_dq_in, SDRAM_CAS_LATENCY[0], 1'b0};
`else
    wire unused = &{request_valid, request_write, request_address, request_wdata,
                    return_ready, pin_dq_in, SDRAM_CAS_LATENCY[0], 1'b0};
`endif


endmodule
