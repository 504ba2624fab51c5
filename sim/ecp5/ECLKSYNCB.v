// ECLKSYNCB behavioural model

`timescale 1ps/1ps

// power-up values, vendor parameters and unused vendor pins are intended in a model
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    // sample STOP while the clock is low so the output never glitches
    reg stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule

/* verilator lint_on PROCASSINIT */
