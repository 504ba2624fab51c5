// IDDRX1F behavioural model, 1:2 gearing

`timescale 1ns / 1ps

// GSR is kept for instance compatibility and has no effect here
/* verilator lint_off UNUSEDPARAM */

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    reg rise_bit;
    reg fall_bit;

    // sample on both edges
    always @(posedge SCLK)
        rise_bit <= D;

    always @(negedge SCLK)
        fall_bit <= D;

    // present the pair on the next rising edge, the rising-edge bit in Q0
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
