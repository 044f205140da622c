// =============================================================================
// DELAYF.v : ECP5 dynamic input delay model
// =============================================================================

// verilator lint_off UNUSEDPARAM
module DELAYF #(
    parameter         DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    // The delay is applied by the Verilator harness, which reads the taps
    // and moves each pin change at the capture cell. Other simulators see no
    // delay.
    assign Z = A;

    // Tap counter
    reg [6:0] taps /*verilator public_flat_rd*/;

`ifdef VERILATOR
    import "DPI-C" context function void tb_delay_attach();

    initial
        tb_delay_attach();
`endif

    initial
        taps = DEL_VALUE[6:0];

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            taps <= DEL_VALUE[6:0];
        else if (!DIRECTION && taps != 7'd127)
            taps <= taps + 7'd1;
        else if (DIRECTION && taps != 7'd0)
            taps <= taps - 7'd1;
    end

    assign CFLAG = DIRECTION ? (taps == 7'd0) : (taps == 7'd127);

endmodule
// verilator lint_on UNUSEDPARAM
