// =============================================================================
// ODDRX1F.v : ECP5 DDR output register model
// =============================================================================

// verilator lint_off UNUSEDPARAM
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    reg rise_data;
    reg fall_data;

    initial begin
        rise_data = 1'b0;
        fall_data = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_data <= 1'b0;
            fall_data <= 1'b0;
        end else begin
            rise_data <= D0;
            fall_data <= D1;
        end
    end

    // D0 leaves while SCLK is high, D1 while it is low
    assign Q = SCLK ? rise_data : fall_data;

endmodule
// verilator lint_on UNUSEDPARAM
