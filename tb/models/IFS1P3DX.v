// =============================================================================
// IFS1P3DX.v : ECP5 input register model, reset type
// =============================================================================

// verilator lint_off UNUSEDPARAM
module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SP,
    input      SCLK,
    input      CD,
    output reg Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule
// verilator lint_on UNUSEDPARAM
