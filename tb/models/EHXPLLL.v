// =============================================================================
// EHXPLLL.v : ECP5 PLL simulation model
// =============================================================================

`ifndef VERILATOR
`timescale 1ns / 1ps
`endif

// Every parameter and pin of the primitive is accepted, and those without
// effect in simulation are left unused. String parameters are compared whole,
// and RST is both sampled and watched for edges.
// verilator lint_off SYNCASYNCNET
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
module EHXPLLL #(
    parameter integer CLKI_DIV         = 1,
    parameter integer CLKFB_DIV        = 1,
    parameter integer CLKOP_DIV        = 8,
    parameter integer CLKOS_DIV        = 8,
    parameter integer CLKOS2_DIV       = 8,
    parameter integer CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter integer CLKOP_CPHASE     = 0,
    parameter integer CLKOS_CPHASE     = 0,
    parameter integer CLKOS2_CPHASE    = 0,
    parameter integer CLKOS3_CPHASE    = 0,
    parameter integer CLKOP_FPHASE     = 0,
    parameter integer CLKOS_FPHASE     = 0,
    parameter integer CLKOS2_FPHASE    = 0,
    parameter integer CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // Output index of the feedback path
    localparam integer FEEDBACK =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 :
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 : -1;

    localparam [3:0] ENABLES = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

`ifdef VERILATOR

    // ------------------------------------------------------------------------
    // Outputs driven by the testbench scheduler
    // ------------------------------------------------------------------------

    // The harness computes every output edge from the reference period and
    // the divider settings, and writes these registers between evaluations.
    reg [3:0] clock_drive    /*verilator public_flat_rw*/;
    reg       lock_drive     /*verilator public_flat_rw*/;
    reg       reference_seen /*verilator public_flat_rw*/;

    import "DPI-C" context function int tb_pll_attach(
        input int clki_div, input int clkfb_div, input int feedback, input int enables,
        input int div0, input int div1, input int div2, input int div3,
        input int phase0, input int phase1, input int phase2, input int phase3);
    import "DPI-C" function void tb_pll_reference(input int handle, input bit reset);
    import "DPI-C" function void tb_pll_reset(input int handle, input bit value);
    import "DPI-C" function void tb_pll_phase_step(input int handle, input int select,
                                                   input bit direction);
    import "DPI-C" function void tb_pll_phase_load(input int handle, input int select);

    integer handle;

    // Phases in eighths of a VCO period
    initial begin
        clock_drive    = 4'b0000;
        lock_drive     = 1'b0;
        reference_seen = 1'b0;
        handle = tb_pll_attach(CLKI_DIV, CLKFB_DIV, FEEDBACK, {28'd0, ENABLES},
                               CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV,
                               8 * CLKOP_CPHASE + CLKOP_FPHASE, 8 * CLKOS_CPHASE + CLKOS_FPHASE,
                               8 * CLKOS2_CPHASE + CLKOS2_FPHASE, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE);
    end

    // Reference identification, which also takes a reset tied high
    always @(posedge CLKI)
        if (!reference_seen)
            tb_pll_reference(handle, RST);

    always @(posedge RST or negedge RST)
        tb_pll_reset(handle, RST);

    // Dynamic phase step and reload, applied at the falling edges of
    // PHASESTEP and PHASELOADREG. The pins are ignored unless
    // DPHASE_SOURCE enables them.
    always @(negedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED")
            tb_pll_phase_step(handle, {30'd0, PHASESEL1, PHASESEL0}, PHASEDIR);

    always @(negedge PHASELOADREG)
        if (DPHASE_SOURCE == "ENABLED")
            tb_pll_phase_load(handle, {30'd0, PHASESEL1, PHASESEL0});

    assign CLKOP    = clock_drive[0];
    assign CLKOS    = clock_drive[1];
    assign CLKOS2   = clock_drive[2];
    assign CLKOS3   = clock_drive[3];
    assign LOCK     = lock_drive;
    assign INTLOCK  = lock_drive;
    assign REFCLK   = CLKI;
    assign CLKINTFB = FEEDBACK >= 0 ? clock_drive[FEEDBACK & 3] : 1'b0;

`else

    // ------------------------------------------------------------------------
    // Behavioural outputs for event-driven simulators
    // ------------------------------------------------------------------------

    // The reference period is measured over eight steady cycles, and every
    // output edge is placed at an absolute time from the lock edge, so the
    // rounding of each delay does not accumulate. The measured period still
    // carries the simulator's time precision, so keep such runs short.
    localparam integer FEEDBACK_DIVIDER = FEEDBACK == 1 ? CLKOS_DIV :
                                          FEEDBACK == 2 ? CLKOS2_DIV :
                                          FEEDBACK == 3 ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE   = FEEDBACK == 1 ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
                                          FEEDBACK == 2 ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                          FEEDBACK == 3 ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                          8 * CLKOP_CPHASE + CLKOP_FPHASE;

    real    first_edge;
    real    last_edge;
    real    reference_period;
    real    vco_period;
    real    lock_edge;
    integer steady_edges;
    reg     running;
    reg     lock_drive;
    reg     watch_kick;
    reg     [3:0] clock_drive;

    initial begin
        steady_edges = 0;
        running      = 1'b0;
        lock_drive   = 1'b0;
        watch_kick   = 1'b0;
        clock_drive  = 4'b0000;
        last_edge    = -1.0;
    end

    // Reference measurement
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            steady_edges = 0;
            running = 1'b0;
        end else begin
            if (steady_edges == 0)
                first_edge = $realtime;
            steady_edges = steady_edges + 1;
            if (steady_edges == 9 && !running) begin
                reference_period = ($realtime - first_edge) / 8.0;
                vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIVIDER);
                lock_edge = $realtime;
                running = 1'b1;
            end
            last_edge = $realtime;
            watch_kick = ~watch_kick;
        end
    end

    // A reference missing for two periods stops the outputs
    always begin
        wait (running);
        fork : watch
            @(watch_kick) disable watch;
            begin
                #(2.0 * reference_period);
                running = 1'b0;
                steady_edges = 0;
                disable watch;
            end
        join
    end

    // Lock 2 us after the outputs start, as in the Verilator harness
    always @(running) begin
        lock_drive = 1'b0;
        if (running) begin
            #2000.0;
            lock_drive = running;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : outputs
            localparam integer DIVIDER = index == 1 ? CLKOS_DIV : index == 2 ? CLKOS2_DIV :
                                         index == 3 ? CLKOS3_DIV : CLKOP_DIV;
            localparam integer PHASE   = index == 1 ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
                                         index == 2 ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                         index == 3 ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                         8 * CLKOP_CPHASE + CLKOP_FPHASE;
            real    origin;
            integer half_cycles;

            always begin
                wait (running && ENABLES[index]);
                origin = lock_edge + (PHASE - FEEDBACK_PHASE) * vco_period / 8.0;
                while (origin < $realtime)
                    origin = origin + DIVIDER * vco_period;
                half_cycles = 0;
                while (running) begin
                    #(origin + half_cycles * DIVIDER * vco_period / 2.0 - $realtime);
                    clock_drive[index] = ~half_cycles[0];
                    half_cycles = half_cycles + 1;
                end
                clock_drive[index] = 1'b0;
            end
        end
    endgenerate

    assign CLKOP    = clock_drive[0];
    assign CLKOS    = clock_drive[1];
    assign CLKOS2   = clock_drive[2];
    assign CLKOS3   = clock_drive[3];
    assign LOCK     = lock_drive;
    assign INTLOCK  = lock_drive;
    assign REFCLK   = CLKI;
    assign CLKINTFB = FEEDBACK >= 0 ? clock_drive[FEEDBACK & 3] : 1'b0;

`endif

endmodule
// verilator lint_on WIDTHEXPAND
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on SYNCASYNCNET
