// =============================================================================
// cell_check.v : memories and multipliers for the cell model check
// =============================================================================

module cell_check (
    input  wire         clk,
    input  wire         clk_read,
    input  wire         write,
    input  wire [13:0]  address_write,
    input  wire [13:0]  address_read,
    input  wire [35:0]  data,
    input  wire [3:0]   byte_enable,
    output reg  [0:0]   rom1,
    output reg  [1:0]   rom2,
    output reg  [3:0]   rom4,
    output reg  [8:0]   rom9,
    output reg  [17:0]  rom18,
    output reg  [35:0]  ram36,
    output reg  [17:0]  ram_narrow,
    output reg  [8:0]   ram_dual_a,
    output reg  [8:0]   ram_dual_b,
    output reg  [17:0]  ram_bytes,
    output wire [15:0]  slot,
    output reg  [35:0]  product_signed,
    output reg  [35:0]  product_unsigned,
    output reg  [35:0]  product_mixed
);

    integer index;

    // -------------------------------------------------------------------------
    // Initialized read-only memories, one per port width
    // -------------------------------------------------------------------------

    reg [0:0]  table1  [0:16383];
    reg [1:0]  table2  [0:8191];
    reg [3:0]  table4  [0:4095];
    reg [8:0]  table9  [0:2047];
    reg [17:0] table18 [0:1023];

    initial begin
        for (index = 0; index < 16384; index = index + 1)
            table1[index] = index[3] ^ index[6] ^ index[11] ^ index[0];
        for (index = 0; index < 8192; index = index + 1)
            table2[index] = index[1:0] ^ index[6:5] ^ index[12:11];
        for (index = 0; index < 4096; index = index + 1)
            table4[index] = index[3:0] ^ index[7:4] ^ {index[11:9], 1'b1};
        for (index = 0; index < 2048; index = index + 1)
            table9[index] = (index * 37 + 11) % 509;
        for (index = 0; index < 1024; index = index + 1)
            table18[index] = (index * 2731 + 977) % 262139;
    end

    always @(posedge clk) begin
        rom1  <= table1[address_read];
        rom2  <= table2[address_read[12:0]];
        rom4  <= table4[address_read[11:0]];
        rom9  <= table9[address_read[10:0]];
        rom18 <= table18[address_read[9:0]];
    end

    // -------------------------------------------------------------------------
    // Simple dual-port memories, 36-bit write
    // -------------------------------------------------------------------------

    reg [35:0] wide [0:511];
    reg [17:0] narrow [0:1023];

    always @(posedge clk) begin
        if (write)
            wide[address_write[8:0]] <= data;
        ram36 <= wide[address_read[8:0]];
    end

    always @(posedge clk) begin
        if (write) begin
            narrow[{address_write[8:0], 1'b0}] <= data[17:0];
            narrow[{address_write[8:0], 1'b1}] <= data[35:18];
        end
        ram_narrow <= narrow[address_read[9:0]];
    end

    // -------------------------------------------------------------------------
    // True dual-port memory and byte enables
    // -------------------------------------------------------------------------

    reg [8:0]  dual [0:2047];
    reg [17:0] bytes [0:1023];

    always @(posedge clk) begin
        if (write && address_write[13])
            dual[address_write[10:0]] <= data[8:0];
        ram_dual_a <= dual[address_write[10:0]];
    end

    always @(posedge clk) begin
        if (write && !address_write[13])
            dual[address_read[10:0]] <= data[17:9];
        ram_dual_b <= dual[address_read[10:0]];
    end

    always @(posedge clk) begin
        if (write && byte_enable[0])
            bytes[address_write[9:0]][8:0] <= data[8:0];
        if (write && byte_enable[1])
            bytes[address_write[9:0]][17:9] <= data[17:9];
        ram_bytes <= bytes[address_read[9:0]];
    end

    // -------------------------------------------------------------------------
    // Packet slot memory, output register and two clocks
    // -------------------------------------------------------------------------

    slot_memory u_slot (
        .clk_write     (clk),
        .write_enable  (write),
        .write_address (address_write[12:0]),
        .write_data    (data[15:0]),
        .clk_read      (clk_read),
        .read_address  (address_read[12:0]),
        .read_data     (slot)
    );

    // -------------------------------------------------------------------------
    // Multipliers
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        product_signed   <= $signed(data[17:0]) * $signed(data[35:18]);
        product_unsigned <= data[17:0] * data[35:18];
        product_mixed    <= $signed(data[17:0]) * $signed({1'b0, data[33:18]});
    end

endmodule
