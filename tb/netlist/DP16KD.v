// =============================================================================
// DP16KD.v : ECP5 block RAM model for netlist simulation
// =============================================================================

// The Yosys cell library declares DP16KD as a black box. This model holds the
// array as 1,024 rows of 18 bits, in the order of the INITVAL parameters. A
// port narrower than nine bits uses the low eight bits of each nine-bit byte,
// and a 36-bit port spans rows 2k and 2k + 1. In x18 mode address bits 1:0
// are byte write enables, and in x36 mode address bits 3:0. Port A of a
// 36-bit pair only writes and port B only reads, as in pseudo dual-port use.
// The data multiplexer parameters other than the clock inversion are not
// modelled, and a setting outside the model stops the simulation.
// verilator lint_off MULTIDRIVEN
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
module DP16KD #(
    parameter integer DATA_WIDTH_A        = 18,
    parameter integer DATA_WIDTH_B        = 18,
    parameter         REGMODE_A           = "NOREG",
    parameter         REGMODE_B           = "NOREG",
    parameter         RESETMODE           = "SYNC",
    parameter         ASYNC_RESET_RELEASE = "SYNC",
    parameter         CSDECODE_A          = "0b000",
    parameter         CSDECODE_B          = "0b000",
    parameter         WRITEMODE_A         = "NORMAL",
    parameter         WRITEMODE_B         = "NORMAL",
    parameter         CLKAMUX             = "CLKA",
    parameter         CLKBMUX             = "CLKB",
    parameter         GSR                 = "ENABLED",
    parameter         INIT_DATA           = "STATIC",
    parameter integer WID                 = 0,
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
           DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
           DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
           DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
           DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    function legal_width;
        input integer width;
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 ||
                      width == 36;
    endfunction

    initial begin
        if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) ||
                (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36) ||
                (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
                (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
                (RESETMODE != "SYNC" && RESETMODE != "ASYNC") ||
                (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" &&
                 WRITEMODE_A != "READBEFOREWRITE") ||
                (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" &&
                 WRITEMODE_B != "READBEFOREWRITE")) begin
            $display("ERROR: %m: DP16KD setting outside the model (widths %0d and %0d)",
                     DATA_WIDTH_A, DATA_WIDTH_B);
            $stop;
        end
    end

    // -------------------------------------------------------------------------
    // Array
    // -------------------------------------------------------------------------

    localparam [20479:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A,
        INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
        INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E,
        INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22,
        INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
        INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16,
        INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A,
        INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
        INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    reg [17:0] rows [0:1023];
    integer    row;

    initial
        for (row = 0; row < 1024; row = row + 1)
            rows[row] = INIT[row * 20 +: 18];

    // Row, bit offset and bit mask of one access
    function [9:0] row_of;
        input integer width;
        input [13:0]  address;
        row_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
    endfunction

    function integer offset_of;
        input integer width;
        input [13:0]  address;
        integer lane;
        begin
            lane = width == 1 ? address[3:0] : width == 2 ? address[3:1] :
                   width == 4 ? address[3:2] : width == 9 ? address[3] : 0;
            offset_of = width < 9 ? lane * width + lane * width / 8 : lane * 9;
        end
    endfunction

    function [17:0] mask_of;
        input integer width;
        input [13:0]  address;
        begin
            if (width >= 18)
                mask_of = {{9{address[1]}}, {9{address[0]}}};
            else
                mask_of = ((18'd1 << width) - 18'd1) << offset_of(width, address);
        end
    endfunction

    function [17:0] read_of;
        input integer width;
        input [13:0]  address;
        input [17:0]  value;
        begin
            if (width >= 18)
                read_of = value;
            else
                read_of = (value >> offset_of(width, address)) & ((18'd1 << width) - 18'd1);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    wire [17:0] data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                              ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                              ADB3, ADB2, ADB1, ADB0};

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1",
                                           CSDECODE_A[7:0] == "1"};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1",
                                           CSDECODE_B[7:0] == "1"};

    wire reset_a = RESETMODE == "ASYNC" && RSTA;
    wire reset_b = RESETMODE == "ASYNC" && RSTB;

    wire [9:0]  row_a       = row_of(DATA_WIDTH_A, address_a);
    wire [9:0]  row_b       = row_of(DATA_WIDTH_B, address_b);
    wire [17:0] mask_a      = mask_of(DATA_WIDTH_A, address_a);
    wire [17:0] mask_b      = mask_of(DATA_WIDTH_B, address_b);
    wire [17:0] shifted_a   = DATA_WIDTH_A >= 18 ? data_in_a :
                              data_in_a << offset_of(DATA_WIDTH_A, address_a);
    wire [17:0] shifted_b   = DATA_WIDTH_B >= 18 ? data_in_b :
                              data_in_b << offset_of(DATA_WIDTH_B, address_b);
    wire [17:0] merged_a    = (rows[row_a] & ~mask_a) | (shifted_a & mask_a);
    wire [17:0] merged_b    = (rows[row_b] & ~mask_b) | (shifted_b & mask_b);
    wire        write_a     = CEA && select_a && WEA;
    wire        write_b     = CEB && select_b && WEB && !WIDE;

    reg  [35:0] latch_a;
    reg  [35:0] latch_b;
    reg  [35:0] output_a;
    reg  [35:0] output_b;

    initial begin
        latch_a  = 36'd0;
        latch_b  = 36'd0;
        output_a = 36'd0;
        output_b = 36'd0;
    end

    // Port A write and read. The array is written from both clocks, as in a
    // true dual-port RAM. Two ports that write one row at one instant keep
    // only the later write, which the designs under test never do.
    always @(posedge clock_a or posedge reset_a) begin
        if (RSTA) begin
            latch_a <= 36'd0;
        end else if (DATA_WIDTH_A == 36) begin
            if (CEA && select_a && WEA) begin
                rows[row_a]     <= (rows[row_a] & ~{{9{address_a[1]}}, {9{address_a[0]}}}) |
                                   (data_in_a & {{9{address_a[1]}}, {9{address_a[0]}}});
                rows[row_a + 1] <= (rows[row_a + 1] & ~{{9{address_a[3]}}, {9{address_a[2]}}}) |
                                   (data_in_b & {{9{address_a[3]}}, {9{address_a[2]}}});
            end
        end else if (CEA && select_a) begin
            if (write_a)
                rows[row_a] <= merged_a;
            if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= {18'd0, read_of(DATA_WIDTH_A, address_a, rows[row_a])};
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= {18'd0, read_of(DATA_WIDTH_A, address_a, merged_a)};
        end
    end

    always @(posedge clock_b or posedge reset_b) begin
        if (RSTB) begin
            latch_b <= 36'd0;
        end else if (CEB && select_b) begin
            if (DATA_WIDTH_B == 36)
                latch_b <= {rows[row_b + 1], rows[row_b]};
            else if (write_b)
                rows[row_b] <= merged_b;
            if (DATA_WIDTH_B != 36) begin
                if (!write_b || WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= {18'd0, read_of(DATA_WIDTH_B, address_b, rows[row_b])};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= {18'd0, read_of(DATA_WIDTH_B, address_b, merged_b)};
            end
        end
    end

    // Output registers
    always @(posedge clock_a or posedge reset_a)
        if (RSTA)
            output_a <= 36'd0;
        else if (OCEA)
            output_a <= latch_a;

    always @(posedge clock_b or posedge reset_b)
        if (RSTB)
            output_b <= 36'd0;
        else if (OCEB)
            output_b <= latch_b;

    wire [35:0] result_a = REGMODE_A == "OUTREG" ? output_a : latch_a;
    wire [35:0] result_b = REGMODE_B == "OUTREG" ? output_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
            DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        DATA_WIDTH_B == 36 ? result_b[17:0] : result_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
            DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        DATA_WIDTH_B == 36 ? result_b[35:18] : result_b[17:0];

endmodule
// verilator lint_on WIDTHEXPAND
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on MULTIDRIVEN
