// =============================================================================
// cell_check_tb.v : cell models against the RTL they were mapped from
// =============================================================================

`timescale 1ns / 1ps

module cell_check_tb;

    parameter CYCLES = 8000;
    parameter SEED   = 1;

    localparam OUTPUTS = 14;

    reg         clk = 1'b0;
    reg         clk_read = 1'b0;
    reg         write = 1'b0;
    reg  [13:0] address_write = 14'd0;
    reg  [13:0] address_read = 14'd0;
    reg  [35:0] data = 36'd0;
    reg  [3:0]  byte_enable = 4'd0;

    always #5.0 clk = ~clk;
    always #6.5 clk_read = ~clk_read;

    wire [0:0]  rom1_rtl,       rom1_net;
    wire [1:0]  rom2_rtl,       rom2_net;
    wire [3:0]  rom4_rtl,       rom4_net;
    wire [8:0]  rom9_rtl,       rom9_net;
    wire [17:0] rom18_rtl,      rom18_net;
    wire [35:0] ram36_rtl,      ram36_net;
    wire [17:0] narrow_rtl,     narrow_net;
    wire [8:0]  dual_a_rtl,     dual_a_net;
    wire [8:0]  dual_b_rtl,     dual_b_net;
    wire [17:0] bytes_rtl,      bytes_net;
    wire [15:0] slot_rtl,       slot_net;
    wire [35:0] signed_rtl,     signed_net;
    wire [35:0] unsigned_rtl,   unsigned_net;
    wire [35:0] mixed_rtl,      mixed_net;

    cell_check u_rtl (
        .clk (clk), .clk_read (clk_read), .write (write), .address_write (address_write),
        .address_read (address_read), .data (data), .byte_enable (byte_enable),
        .rom1 (rom1_rtl), .rom2 (rom2_rtl), .rom4 (rom4_rtl), .rom9 (rom9_rtl),
        .rom18 (rom18_rtl), .ram36 (ram36_rtl), .ram_narrow (narrow_rtl),
        .ram_dual_a (dual_a_rtl), .ram_dual_b (dual_b_rtl), .ram_bytes (bytes_rtl),
        .slot (slot_rtl), .product_signed (signed_rtl), .product_unsigned (unsigned_rtl),
        .product_mixed (mixed_rtl));

    cell_check_netlist u_net (
        .clk (clk), .clk_read (clk_read), .write (write), .address_write (address_write),
        .address_read (address_read), .data (data), .byte_enable (byte_enable),
        .rom1 (rom1_net), .rom2 (rom2_net), .rom4 (rom4_net), .rom9 (rom9_net),
        .rom18 (rom18_net), .ram36 (ram36_net), .ram_narrow (narrow_net),
        .ram_dual_a (dual_a_net), .ram_dual_b (dual_b_net), .ram_bytes (bytes_net),
        .slot (slot_net), .product_signed (signed_net), .product_unsigned (unsigned_net),
        .product_mixed (mixed_net));

    // -------------------------------------------------------------------------
    // Comparison
    // -------------------------------------------------------------------------
    // Unwritten RTL memory reads as unknown and the block RAM as zero, so an
    // unknown RTL value is skipped. Every output must still be compared often.

    integer errors = 0;
    integer compared [0:OUTPUTS-1];
    integer output_index;

    task compare;
        input integer      which;
        input [8*12-1:0]   name;
        input [35:0]       expected;
        input [35:0]       actual;
        begin
            if (^expected !== 1'bx) begin
                compared[which] = compared[which] + 1;
                if (expected !== actual) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("cell_check: ERROR %0.1f ns: %0s netlist %h, RTL %h",
                                 $realtime, name, actual, expected);
                end
            end
        end
    endtask

    always @(negedge clk) begin
        compare(0,  "rom1",      rom1_rtl,     rom1_net);
        compare(1,  "rom2",      rom2_rtl,     rom2_net);
        compare(2,  "rom4",      rom4_rtl,     rom4_net);
        compare(3,  "rom9",      rom9_rtl,     rom9_net);
        compare(4,  "rom18",     rom18_rtl,    rom18_net);
        compare(5,  "ram36",     ram36_rtl,    ram36_net);
        compare(6,  "ram_narrow", narrow_rtl,  narrow_net);
        compare(7,  "ram_dual_a", dual_a_rtl,  dual_a_net);
        compare(8,  "ram_dual_b", dual_b_rtl,  dual_b_net);
        compare(9,  "ram_bytes", bytes_rtl,    bytes_net);
        compare(11, "signed",    signed_rtl,   signed_net);
        compare(12, "unsigned",  unsigned_rtl, unsigned_net);
        compare(13, "mixed",     mixed_rtl,    mixed_net);
    end

    always @(negedge clk_read)
        compare(10, "slot", slot_rtl, slot_net);

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------
    // Addresses alternate between the whole range, for the tables, and a
    // small window, so most memory reads find written data.

    integer seed = SEED;
    integer cycle;
    reg [13:0] window;

    initial begin
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
            compared[output_index] = 0;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #1.0;
            window        = (cycle / 1000) % 2 ? 14'h3FFF : 14'h201F;
            write         = $random(seed);
            address_write = $random(seed) & window;
            address_read  = $random(seed) & window;
            data          = {$random(seed), $random(seed)};
            byte_enable   = $random(seed);
        end
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
            if (compared[output_index] < CYCLES / 20) begin
                errors = errors + 1;
                $display("cell_check: ERROR output %0d compared only %0d times", output_index,
                         compared[output_index]);
            end
        if (errors)
            $display("cell_check: FAIL, %0d errors", errors);
        else
            $display("cell_check: PASS, %0d cycles, every output matches", CYCLES);
        $finish;
    end

endmodule
