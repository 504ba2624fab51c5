// ODDRX1F model for the ONFI unit test, output registered on both edges

`timescale 1ns / 1ps

// The shared model in sim/ecp5 selects between two registers with SCLK, so
// for one delta at a rising edge it still shows the previous D0. A WE# or
// RE# pulse train then ends with a zero-width low pulse that the die model
// latches as a cycle. This model updates Q once per edge instead, and the
// unit test uses it until the shared model does the same.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      SCLK,
    input      RST,
    input      D0,
    input      D1,
    output reg Q
);

    reg fall_hold;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q         <= 1'b0;
            fall_hold <= 1'b0;
        end else begin
            Q         <= D0;
            fall_hold <= D1;
        end
    end

    always @(negedge SCLK)
        if (!RST)
            Q <= fall_hold;

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
