// ODDRX1F behavioural model, 2:1 gearing

`timescale 1ns / 1ps

// Q is updated once on each clock edge. Selecting between two registers with
// SCLK would show the previous half cycle's bit for a delta after each edge,
// and a die model latching DQ on the rising WE# edge would take that glitch.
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

    // first bit and the held second bit on the rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q         <= 1'b0;
            fall_hold <= 1'b0;
        end else begin
            Q         <= D0;
            fall_hold <= D1;
        end
    end

    // second bit on the falling edge
    always @(negedge SCLK or posedge RST)
        if (RST)
            Q <= 1'b0;
        else
            Q <= fall_hold;

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
