// ODDRX1F behavioural model, 2:1 gearing

`timescale 1ns / 1ps

// GSR is kept for instance compatibility and has no effect here
/* verilator lint_off UNUSEDPARAM */

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    reg rise_bit;
    reg fall_hold;
    reg fall_bit;

    // capture both bits on the rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_bit  <= 1'b0;
            fall_hold <= 1'b0;
        end else begin
            rise_bit  <= D0;
            fall_hold <= D1;
        end
    end

    // move the second bit to the falling edge
    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= fall_hold;
    end

    assign Q = SCLK ? rise_bit : fall_bit;

endmodule

/* verilator lint_on UNUSEDPARAM */
