// CLKDIVF behavioural model, divide by two

`timescale 1ps/1ps

// power-up values, vendor parameters and unused vendor pins are intended in a model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input      CLKI,
    input      RST,
    input      ALIGNWD,
    output reg CDIVX
);

    reg align_seen = 1'b0;
    reg slip       = 1'b0;

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0") begin
            $display("CLKDIVF model: only DIV \"2.0\" is modelled, got %s", DIV);
            $finish;
        end
    end

    // hold the output for one input cycle on each rising edge of ALIGNWD
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX      <= 1'b0;
            align_seen <= 1'b0;
            slip       <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            slip       <= ALIGNWD && !align_seen;
            if (!slip)
                CDIVX <= ~CDIVX;
        end
    end

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
