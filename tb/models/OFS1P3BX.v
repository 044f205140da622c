// =============================================================================
// OFS1P3BX.v : ECP5 output register model, set type
// =============================================================================

// verilator lint_off UNUSEDPARAM
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SP,
    input      SCLK,
    input      PD,
    output reg Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule
// verilator lint_on UNUSEDPARAM
