// ECLKSYNCB behavioural model

`timescale 1ps/1ps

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
