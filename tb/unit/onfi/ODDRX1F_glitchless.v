// ODDRX1F model for the ONFI unit test, output registered on both edges

`timescale 1ns / 1ps

// The shared model in sim/ecp5 selects between two registers with SCLK, so
// for one delta after each edge it still shows the value of the half cycle
// before. WE# and RE# pulses then end with a zero-width low pulse, and DQ
// goes back to the previous byte for a delta at the falling edge, where
// WE# rises and the die latches it. This model updates Q once per edge
// instead, and the unit test uses it until the shared model does the same.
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
