// =============================================================================
// block_memory.v : dual-clock block RAM with registered read
// =============================================================================

module block_memory #(
    parameter WIDTH        = 16,
    parameter ADDRESS_BITS = 10
) (
    input  wire                    clk_write,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,
    input  wire                    clk_read,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [WIDTH-1:0]        read_data
);

    // The read takes two cycles, the array and its output register, as in the
    // slot memory. Synthesis gets DP16KD cells with REGMODE_B = OUTREG, in
    // x18 lanes for 1,024 words, x9 lanes for 2,048 or x4 lanes for 4,096.

`ifdef SYNTHESIS

    localparam LANE_BITS  = (ADDRESS_BITS == 12) ? 4 : (ADDRESS_BITS == 11) ? 9 : 18;
    localparam LANES      = (WIDTH + LANE_BITS - 1) / LANE_BITS;
    localparam PAD_WIDTH  = LANES * LANE_BITS;

    wire [PAD_WIDTH-1:0] padded_write = {{(PAD_WIDTH-WIDTH){1'b0}}, write_data};
    wire [PAD_WIDTH-1:0] padded_read;
    wire [13:0]          address_a;
    wire [13:0]          address_b;

    // x18 ports take their word address on bits 13:4, with both byte write
    // enables on bits 1:0. x9 ports take it on bits 13:3, x4 on bits 13:2.
    generate
        if (ADDRESS_BITS == 12) begin : g_x4
            assign address_a = {write_address, 2'b00};
            assign address_b = {read_address, 2'b00};
        end else if (ADDRESS_BITS == 11) begin : g_x9
            assign address_a = {write_address, 3'b000};
            assign address_b = {read_address, 3'b000};
        end else begin : g_x18
            assign address_a = {write_address, 4'b0011};
            assign address_b = {read_address, 4'b0000};
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [17:0] data_in = {{(18-LANE_BITS){1'b0}}, padded_write[lane*LANE_BITS +: LANE_BITS]};
            wire [17:0] data_out;

            assign padded_read[lane*LANE_BITS +: LANE_BITS] = data_out[LANE_BITS-1:0];

            DP16KD #(
                .DATA_WIDTH_A (LANE_BITS),
                .DATA_WIDTH_B (LANE_BITS),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000")
            ) u_ram (
                .CLKA  (clk_write),    .CEA   (1'b1),         .OCEA  (1'b1),
                .WEA   (write_enable), .RSTA  (1'b0),
                .CSA2  (1'b0),         .CSA1  (1'b0),         .CSA0  (1'b0),
                .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]),
                .ADA10 (address_a[10]), .ADA9  (address_a[9]),  .ADA8  (address_a[8]),
                .ADA7  (address_a[7]),  .ADA6  (address_a[6]),  .ADA5  (address_a[5]),
                .ADA4  (address_a[4]),  .ADA3  (address_a[3]),  .ADA2  (address_a[2]),
                .ADA1  (address_a[1]),  .ADA0  (address_a[0]),
                .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
                .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
                .DIA9  (data_in[9]),  .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
                .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),  .DIA2  (data_in[2]),
                .DIA1  (data_in[1]),  .DIA0  (data_in[0]),

                .CLKB  (clk_read),     .CEB   (1'b1),         .OCEB  (1'b1),
                .WEB   (1'b0),         .RSTB  (1'b0),
                .CSB2  (1'b0),         .CSB1  (1'b0),         .CSB0  (1'b0),
                .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]),
                .ADB10 (address_b[10]), .ADB9  (address_b[9]),  .ADB8  (address_b[8]),
                .ADB7  (address_b[7]),  .ADB6  (address_b[6]),  .ADB5  (address_b[5]),
                .ADB4  (address_b[4]),  .ADB3  (address_b[3]),  .ADB2  (address_b[2]),
                .ADB1  (address_b[1]),  .ADB0  (address_b[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
                .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
                .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]), .DOB14 (data_out[14]),
                .DOB13 (data_out[13]), .DOB12 (data_out[12]), .DOB11 (data_out[11]), .DOB10 (data_out[10]),
                .DOB9  (data_out[9]),  .DOB8  (data_out[8]),  .DOB7  (data_out[7]),  .DOB6  (data_out[6]),
                .DOB5  (data_out[5]),  .DOB4  (data_out[4]),  .DOB3  (data_out[3]),  .DOB2  (data_out[2]),
                .DOB1  (data_out[1]),  .DOB0  (data_out[0])
            );
        end
    endgenerate

    assign read_data = padded_read[WIDTH-1:0];

`else

    reg [WIDTH-1:0] memory [0:(1<<ADDRESS_BITS)-1];
    reg [WIDTH-1:0] array_data;
    reg [WIDTH-1:0] output_data;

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
