// IDDRX1F behavioural model, input DDR register with asynchronous reset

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

    reg rise, fall;

    // sample on both edges
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            rise <= 1'b0;
        else
            rise <= D;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall <= 1'b0;
        else
            fall <= D;
    end

    // Present both samples on the next rising edge, the falling one at Q1,
    // so Q1 changes half a cycle after its sample and Q0 a cycle after its.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
        end
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
