// =============================================================================
// clock_reset.v : PLLs and per-domain reset synchronizers
// =============================================================================

module clock_reset (
    input  wire osc_24m,
    input  wire osc_25m,
    input  wire fe_clk,
    input  wire link_clock_present,
    input  wire clk_eth_rx,
    input  wire [4:0] reset_request,
    input  wire link_phase_load,
    input  wire link_phase_step,
    input  wire link_phase_direction,

    output wire clk_proc,
    output wire clk_ref,
    output wire clk_link,
    output wire clk_eth_tx,
    output wire clk_eth_tx90,
    output wire clk_sdram,
    output wire clk_sdram_pin,

    output wire eth_pll_locked,
    output wire link_pll_locked,

    output wire rst_proc,
    output wire rst_proc_pll,
    output wire rst_link,
    output wire rst_eth_tx,
    output wire rst_eth_rx,
    output wire rst_sdram,
    output wire rst_phy,
    output wire rxc_present
);

    wire proc_pll_locked;

    // -------------------------------------------------------------------------
    // Processing PLL, lower left
    // -------------------------------------------------------------------------
    // 24.576 MHz x 3 = 73.728 MHz at the feedback output, VCO 589.824 MHz.
    // The secondary dividers keep the CLKOP phase offset so that every output
    // is aligned at 0 degrees.

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (3),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (8),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (36),
        .CLKOS_CPHASE    (3),
        .CLKOS_FPHASE    (0)
    ) u_proc_pll (
        .CLKI         (osc_24m),
        .CLKFB        (clk_proc),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_proc),
        .CLKOS        (clk_ref),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (proc_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // -------------------------------------------------------------------------
    // Ethernet and SDRAM PLL, upper right
    // -------------------------------------------------------------------------
    // VCO 500 MHz. One VCO cycle is 90 degrees of the 125 MHz outputs, so TXC
    // is one coarse step late. The SDRAM pin clock runs 270 degrees behind
    // clk_sdram (3.75 VCO cycles, coarse 3 and fine 6 of 8).

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (2),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (5),
        .CLKOS2_CPHASE   (1),
        .CLKOS2_FPHASE   (0),
        .CLKOS3_ENABLE   ("ENABLED"),
        .CLKOS3_DIV      (5),
        .CLKOS3_CPHASE   (4),
        .CLKOS3_FPHASE   (6)
    ) u_eth_pll (
        .CLKI         (osc_25m),
        .CLKFB        (clk_eth_tx),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_eth_tx),
        .CLKOS        (clk_eth_tx90),
        .CLKOS2       (clk_sdram),
        .CLKOS3       (clk_sdram_pin),
        .LOCK         (eth_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // -------------------------------------------------------------------------
    // Link PLL, upper left
    // -------------------------------------------------------------------------
    // CLKOP only closes the feedback loop, because a phase step on the
    // feedback output would be undone by the loop. clk_link is the CLKOS copy
    // at the same phase, and eye training steps it by 1/64 of its period.

    wire link_feedback;

    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("ENABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (1),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (8),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (8),
        .CLKOS_CPHASE    (3),
        .CLKOS_FPHASE    (0)
    ) u_link_pll (
        .CLKI         (fe_clk),
        .CLKFB        (link_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (link_phase_direction),
        .PHASESTEP    (link_phase_step),
        .PHASELOADREG (link_phase_load),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (link_feedback),
        .CLKOS        (clk_link),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (link_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // -------------------------------------------------------------------------
    // Register reset requests
    // -------------------------------------------------------------------------
    // Each request pulse is stretched to RESET_CYCLES of clk_proc and drives
    // the asynchronous assertion of one domain. The stretch registers have no
    // reset, because bit 0 resets clk_proc itself. A request is taken only
    // outside rst_proc, which clears the request register at its first edge.

    localparam RESET_CYCLES = 64;

    reg [6:0] reset_count [0:4];
    reg [4:0] reset_hold;

    integer domain;

    initial begin
        for (domain = 0; domain < 5; domain = domain + 1)
            reset_count[domain] = 7'd0;
        reset_hold = 5'd0;
    end

    always @(posedge clk_proc) begin
        for (domain = 0; domain < 5; domain = domain + 1) begin
            if (reset_request[domain] && !rst_proc)
                reset_count[domain] <= RESET_CYCLES[6:0];
            else if (reset_count[domain] != 7'd0)
                reset_count[domain] <= reset_count[domain] - 7'd1;
            reset_hold[domain] <= (reset_request[domain] && !rst_proc) || reset_count[domain] > 7'd1;
        end
    end

    // -------------------------------------------------------------------------
    // RXC presence
    // -------------------------------------------------------------------------
    // RXC divided by 8 is sampled in clk_proc. RXC counts as missing when the
    // beat has not changed for 512 cycles (6.9 us), which covers the 2.5 MHz
    // RXC of 10 Mb/s.

    reg [2:0] rxc_divider;

    initial rxc_divider = 3'd0;

    always @(posedge clk_eth_rx)
        rxc_divider <= rxc_divider + 3'd1;

    (* async_reg = "true" *) reg [2:0] rxc_beat_chain;
    reg       rxc_beat_seen;
    reg [9:0] rxc_silence;
    reg       rxc_missing;

    initial begin
        rxc_beat_chain = 3'd0;
        rxc_beat_seen  = 1'b0;
        rxc_silence    = 10'h200;
        rxc_missing    = 1'b1;
    end

    always @(posedge clk_proc) begin
        rxc_beat_chain <= {rxc_beat_chain[1:0], rxc_divider[2]};
        rxc_beat_seen  <= rxc_beat_chain[2];
        if (rxc_beat_seen != rxc_beat_chain[2])
            rxc_silence <= 10'd0;
        else if (!rxc_silence[9])
            rxc_silence <= rxc_silence + 10'd1;
        rxc_missing <= rxc_silence[9];
    end

    assign rxc_present = ~rxc_missing;

    // -------------------------------------------------------------------------
    // Reset synchronizers
    // -------------------------------------------------------------------------

    reset_sync u_rst_proc (
        .clk  (clk_proc),
        .arst (~proc_pll_locked | reset_hold[0]),
        .rst  (rst_proc)
    );

    // A missing forwarded clock holds the link domain in reset. No clk_link
    // edge is needed to assert it, and release waits for the clock to run
    // again. The presence flag is decoded from a counter, so it is registered
    // before it reaches an asynchronous reset.
    reg link_clock_missing;

    initial link_clock_missing = 1'b1;

    always @(posedge clk_proc)
        link_clock_missing <= ~link_clock_present;

    reset_sync u_rst_link (
        .clk  (clk_link),
        .arst (~link_pll_locked | link_clock_missing | reset_hold[1]),
        .rst  (rst_link)
    );

    reset_sync u_rst_eth_tx (
        .clk  (clk_eth_tx),
        .arst (~eth_pll_locked | reset_hold[2]),
        .rst  (rst_eth_tx)
    );

    // The receive domain runs on RXC, so its release waits for RXC to run
    reset_sync u_rst_eth_rx (
        .clk  (clk_eth_rx),
        .arst (rxc_missing | reset_hold[3]),
        .rst  (rst_eth_rx)
    );

    reset_sync u_rst_sdram (
        .clk  (clk_sdram),
        .arst (~eth_pll_locked | reset_hold[4]),
        .rst  (rst_sdram)
    );

    // Reset of the PHY management unit and the repeat store of register
    // access, asserted by the processing PLL lock alone. The store keeps its
    // replies through a RESET write of bit 0.
    reset_sync u_rst_proc_pll (
        .clk  (clk_proc),
        .arst (~proc_pll_locked),
        .rst  (rst_proc_pll)
    );

    // PHY reset timer, restarted by either PLL lock. A processing PLL unlock
    // stops MDC in mid-frame, so the PHY is reset and set up again. The
    // unlock arrives through rst_proc_pll, which it sets at once, because
    // the lock output of the processing PLL lies across the device.
    reset_sync u_rst_phy (
        .clk  (clk_eth_tx),
        .arst (~eth_pll_locked | rst_proc_pll),
        .rst  (rst_phy)
    );

endmodule
