// DELAYG behavioural model

`timescale 1ps/1ps

// power-up values and vendor parameters are intended in a model
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter TAP_PS    = 25
) (
    input  A,
    output Z
);

    // a testbench may set another tap time for its corner
    integer tap_ps = TAP_PS;
    reg     delayed = 1'b0;

    // transport delay so that every input edge survives
    always @(A)
        delayed <= #(DEL_VALUE * tap_ps) A;

    assign Z = delayed;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
