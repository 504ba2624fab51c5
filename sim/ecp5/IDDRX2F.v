// IDDRX2F behavioural model, 1:4 gearing

`timescale 1ps/1ps

// power-up values, vendor parameters and unused vendor pins are intended in a model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q0,
    output reg Q1,
    output reg Q2,
    output reg Q3
);

    reg       rise_bit = 1'b0;
    reg [3:0] bits     = 4'b0000;

    // sample on both ECLK edges, shift a pair in on the fall
    always @(posedge ECLK)
        rise_bit <= D;

    always @(negedge ECLK)
        bits <= {D, rise_bit, bits[3:2]};

    // hand the last four bits to SCLK, Q0 first on the wire
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0000;
        else
            {Q3, Q2, Q1, Q0} <= bits;
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PROCASSINIT */
