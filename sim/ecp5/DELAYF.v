// DELAYF behavioural model

`timescale 1ps/1ps

// power-up values, vendor parameters and unused vendor pins are intended in a model
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter TAP_PS    = 25
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    integer tap = DEL_VALUE;
    reg     delayed = 1'b0;

    // reload the tap count while LOADN is low
    always @(LOADN)
        if (!LOADN)
            tap = DEL_VALUE;

    // step one tap on the falling edge of MOVE, DIRECTION 1 decreases
    always @(negedge MOVE) begin
        if (LOADN) begin
            if (DIRECTION && tap > 0)
                tap = tap - 1;
            else if (!DIRECTION && tap < 127)
                tap = tap + 1;
        end
    end

    // transport delay so that every input edge survives
    always @(A)
        delayed <= #(tap * TAP_PS) A;

    assign Z     = delayed;
    assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on LATCH */
/* verilator lint_on ZERODLY */
