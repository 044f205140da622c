// =============================================================================
// slot_memory.v : dual-clock packet slot RAM, 8192 x 16
// =============================================================================

module slot_memory (
    input  wire        clk_write,
    input  wire        write_enable,
    input  wire [12:0] write_address,
    input  wire [15:0] write_data,
    input  wire        clk_read,
    input  wire [12:0] read_address,
    output wire [15:0] read_data
);

    // The read takes two cycles, the array and its output register. Yosys
    // maps inferred block RAM without the output register, whose 5 ns
    // clock-to-output does not fit a 166 MHz cycle, so synthesis gets eight
    // DP16KD cells of 8192 x 2 with REGMODE_B = OUTREG instead.

`ifdef SYNTHESIS

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            DP16KD #(
                .DATA_WIDTH_A (2),
                .DATA_WIDTH_B (2),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000")
            ) u_ram (
                .CLKA  (clk_write),     .CEA   (1'b1),           .OCEA  (1'b1),
                .WEA   (write_enable),  .RSTA  (1'b0),
                .CSA2  (1'b0),          .CSA1  (1'b0),           .CSA0  (1'b0),
                .ADA13 (write_address[12]), .ADA12 (write_address[11]), .ADA11 (write_address[10]),
                .ADA10 (write_address[9]),  .ADA9  (write_address[8]),  .ADA8  (write_address[7]),
                .ADA7  (write_address[6]),  .ADA6  (write_address[5]),  .ADA5  (write_address[4]),
                .ADA4  (write_address[3]),  .ADA3  (write_address[2]),  .ADA2  (write_address[1]),
                .ADA1  (write_address[0]),  .ADA0  (1'b0),
                .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
                .DIA11 (1'b0), .DIA10 (1'b0), .DIA9  (1'b0), .DIA8  (1'b0), .DIA7  (1'b0), .DIA6  (1'b0),
                .DIA5  (1'b0), .DIA4  (1'b0), .DIA3  (1'b0), .DIA2  (1'b0),
                .DIA1  (write_data[2*lane+1]), .DIA0 (write_data[2*lane]),

                .CLKB  (clk_read),      .CEB   (1'b1),           .OCEB  (1'b1),
                .WEB   (1'b0),          .RSTB  (1'b0),
                .CSB2  (1'b0),          .CSB1  (1'b0),           .CSB0  (1'b0),
                .ADB13 (read_address[12]), .ADB12 (read_address[11]), .ADB11 (read_address[10]),
                .ADB10 (read_address[9]),  .ADB9  (read_address[8]),  .ADB8  (read_address[7]),
                .ADB7  (read_address[6]),  .ADB6  (read_address[5]),  .ADB5  (read_address[4]),
                .ADB4  (read_address[3]),  .ADB3  (read_address[2]),  .ADB2  (read_address[1]),
                .ADB1  (read_address[0]),  .ADB0  (1'b0),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
                .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
                .DOB1  (read_data[2*lane+1]), .DOB0 (read_data[2*lane])
            );
        end
    endgenerate

`else

    reg [15:0] memory [0:8191];
    reg [15:0] array_data;
    reg [15:0] output_data;

    always @(posedge clk_write) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    always @(posedge clk_read) begin
        array_data  <= memory[read_address];
        output_data <= array_data;
    end

    assign read_data = output_data;

`endif

endmodule
