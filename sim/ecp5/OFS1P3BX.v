// OFS1P3BX behavioural model, output register with asynchronous preset

`timescale 1ns / 1ps

// GSR is kept for instance compatibility and has no effect here
/* verilator lint_off UNUSEDPARAM */

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input      PD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
