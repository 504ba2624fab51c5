// OFS1P3DX behavioural model, output register with asynchronous clear

`timescale 1ns / 1ps

// GSR is kept for instance compatibility and has no effect here
/* verilator lint_off UNUSEDPARAM */

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input      CD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
