// =============================================================================
// IDDRX1F.v : ECP5 DDR input register model
// =============================================================================

// verilator lint_off UNUSEDPARAM
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    reg rise_sample;
    reg fall_sample;

    // Every register starts at zero, as after configuration
    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0          = 1'b0;
        Q1          = 1'b0;
    end

    // Q0 carries the rising-edge bit, which is the older of the pair
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

endmodule
// verilator lint_on UNUSEDPARAM
