// =============================================================================
// io_cells.v : DDR and delay cells at the pins
// =============================================================================

module io_cells (
    // front-end link
    input  wire        clk_link,
    input  wire [4:0]  fe_data,
    output wire [9:0]  lane_bits,
    input  wire        lane_delay_load_n,
    input  wire [4:0]  lane_delay_move,
    input  wire [4:0]  lane_delay_direction,

    input  wire        clk_ref,
    output wire        fe_ref,

    // RGMII transmit
    input  wire        clk_eth_tx,
    input  wire        clk_eth_tx90,
    input  wire [3:0]  txd_rise,
    input  wire [3:0]  txd_fall,
    input  wire        tx_ctl_rise,
    input  wire        tx_ctl_fall,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,

    // RGMII receive, {RX_CTL, RXD} at each edge
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    input  wire        rx_delay_move,
    input  wire        rx_delay_direction,
    output wire [4:0]  rx_rise,
    output wire [4:0]  rx_fall,

    // SDRAM clock
    input  wire        clk_sdram_pin,
    output wire        sdram_clk,

    // PHY management
    input  wire        clk_proc,
    input  wire        mdc,
    input  wire        mdio_out,
    input  wire        mdio_enable,
    output wire        mdio_in,
    output wire        phy_mdc,
    inout  wire        phy_mdio
);

    // Taps at configuration and at LOADN
    localparam integer LANE_DELAY_LOAD = 64;
    localparam integer RX_DELAY_LOAD   = 68;

    genvar lane;
    genvar bit_index;

    // -------------------------------------------------------------------------
    // Link lanes
    // -------------------------------------------------------------------------
    // The link receiver trains the taps. Q0 holds the bit of the rising edge,
    // which is the older of the pair.

    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
            wire delayed;

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (LANE_DELAY_LOAD)
            ) u_delay (
                .A         (fe_data[lane]),
                .LOADN     (lane_delay_load_n),
                .MOVE      (lane_delay_move[lane]),
                .DIRECTION (lane_delay_direction[lane]),
                .Z         (delayed),
                .CFLAG     ()
            );

            IDDRX1F u_capture (
                .D    (delayed),
                .SCLK (clk_link),
                .RST  (1'b0),
                .Q0   (lane_bits[2*lane+1]),
                .Q1   (lane_bits[2*lane])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sample reference
    // -------------------------------------------------------------------------

    ODDRX1F u_fe_ref (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clk_ref),
        .RST  (1'b0),
        .Q    (fe_ref)
    );

    // -------------------------------------------------------------------------
    // RGMII transmit
    // -------------------------------------------------------------------------

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_txd
            ODDRX1F u_txd (
                .D0   (txd_rise[bit_index]),
                .D1   (txd_fall[bit_index]),
                .SCLK (clk_eth_tx),
                .RST  (1'b0),
                .Q    (rgmii_txd[bit_index])
            );
        end
    endgenerate

    ODDRX1F u_tx_ctl (
        .D0   (tx_ctl_rise),
        .D1   (tx_ctl_fall),
        .SCLK (clk_eth_tx),
        .RST  (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    // TXC from the 90 degree copy centres its edges in the data eye, because
    // the PHY adds no transmit delay.
    ODDRX1F u_txc (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clk_eth_tx90),
        .RST  (1'b0),
        .Q    (rgmii_txc)
    );

    // -------------------------------------------------------------------------
    // RGMII receive
    // -------------------------------------------------------------------------
    // The PHY delays RXC (RGMII-RXID), and the clock network delays it again
    // inside the device. The data delays start in the middle of the window
    // of the receive budget and move with RX_DELAY.

    wire [4:0] rx_pins = {rgmii_rx_ctl, rgmii_rxd};

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_rx
            wire delayed;

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RX_DELAY_LOAD)
            ) u_delay (
                .A         (rx_pins[bit_index]),
                .LOADN     (1'b1),
                .MOVE      (rx_delay_move),
                .DIRECTION (rx_delay_direction),
                .Z         (delayed),
                .CFLAG     ()
            );

            IDDRX1F u_rx (
                .D    (delayed),
                .SCLK (rgmii_rxc),
                .RST  (1'b0),
                .Q0   (rx_rise[bit_index]),
                .Q1   (rx_fall[bit_index])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // SDRAM clock
    // -------------------------------------------------------------------------

    ODDRX1F u_sdram_clk (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clk_sdram_pin),
        .RST  (1'b0),
        .Q    (sdram_clk)
    );

    // -------------------------------------------------------------------------
    // PHY management
    // -------------------------------------------------------------------------
    // MDC, MDIO and its release are registered in the IOLOGIC of their pins,
    // so the phase of MDIO against MDC is set by clk_proc edges alone. The
    // release register is of the set type, so that MDIO is released from
    // configuration.

    OFS1P3DX u_mdc (
        .D    (mdc),
        .SP   (1'b1),
        .SCLK (clk_proc),
        .CD   (1'b0),
        .Q    (phy_mdc)
    );

    wire mdio_driven;
    wire mdio_released;
    wire mdio_received;

    OFS1P3DX u_mdio_out (
        .D    (mdio_out),
        .SP   (1'b1),
        .SCLK (clk_proc),
        .CD   (1'b0),
        .Q    (mdio_driven)
    );

    OFS1P3BX u_mdio_release (
        .D    (~mdio_enable),
        .SP   (1'b1),
        .SCLK (clk_proc),
        .PD   (1'b0),
        .Q    (mdio_released)
    );

    BB u_mdio (
        .I (mdio_driven),
        .T (mdio_released),
        .O (mdio_received),
        .B (phy_mdio)
    );

    IFS1P3DX u_mdio_in (
        .D    (mdio_received),
        .SP   (1'b1),
        .SCLK (clk_proc),
        .CD   (1'b0),
        .Q    (mdio_in)
    );

endmodule
