// =============================================================================
// sdram_pins.v : SDRAM I/O registers
// =============================================================================

module sdram_pins (
    input  wire        clk_sdram,

    // from sdram_controller
    input  wire        pin_cke,
    input  wire        pin_cs_n,
    input  wire        pin_ras_n,
    input  wire        pin_cas_n,
    input  wire        pin_we_n,
    input  wire [1:0]  pin_ba,
    input  wire [12:0] pin_a,
    input  wire [3:0]  pin_dqm,
    input  wire [31:0] pin_dq_out,
    input  wire        pin_dq_enable,
    output wire [31:0] pin_dq_in,

    // SDRAM
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_cke
);

    // Every register here is packed into the IOLOGIC of its own pin, so none
    // may drive a second load. The command strobes, DQM and the DQ tristate
    // registers are of the set type, so that the SDRAM sees deselect and DQ
    // is released from configuration until clk_sdram runs.

    genvar bit_index;

    // -------------------------------------------------------------------------
    // Command and clock enable
    // -------------------------------------------------------------------------

    OFS1P3DX u_cke (
        .D    (pin_cke),
        .SP   (1'b1),
        .SCLK (clk_sdram),
        .CD   (1'b0),
        .Q    (sdram_cke)
    );

    wire [3:0] command_in  = {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n};
    wire [3:0] command_out;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_command
            OFS1P3BX u_command (
                .D    (command_in[bit_index]),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .PD   (1'b0),
                .Q    (command_out[bit_index])
            );
        end
    endgenerate

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_out;

    // -------------------------------------------------------------------------
    // Address and bank
    // -------------------------------------------------------------------------

    generate
        for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : g_address
            OFS1P3DX u_address (
                .D    (pin_a[bit_index]),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .CD   (1'b0),
                .Q    (sdram_a[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_bank
            OFS1P3DX u_bank (
                .D    (pin_ba[bit_index]),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .CD   (1'b0),
                .Q    (sdram_ba[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_mask
            OFS1P3BX u_mask (
                .D    (pin_dqm[bit_index]),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .PD   (1'b0),
                .Q    (sdram_dqm[bit_index])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Data
    // -------------------------------------------------------------------------
    // Each pin has its own tristate register, because the IOLOGIC takes a
    // tristate register only when it drives that one pin. The buffer is
    // instantiated so that no inverter is mapped between register and T.

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_data
            wire driven;
            wire released;

            OFS1P3DX u_data_out (
                .D    (pin_dq_out[bit_index]),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .CD   (1'b0),
                .Q    (driven)
            );

            OFS1P3BX u_data_release (
                .D    (~pin_dq_enable),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .PD   (1'b0),
                .Q    (released)
            );

            wire received;

            BB u_buffer (
                .I (driven),
                .T (released),
                .O (received),
                .B (sdram_dq[bit_index])
            );

            IFS1P3DX u_data_in (
                .D    (received),
                .SP   (1'b1),
                .SCLK (clk_sdram),
                .CD   (1'b0),
                .Q    (pin_dq_in[bit_index])
            );
        end
    endgenerate

endmodule
