// ODDRX2F behavioural model, 4:1 gearing

`timescale 1ps/1ps

// power-up values, vendor parameters and unused vendor pins are intended in a model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D0,
    input  D1,
    input  D2,
    input  D3,
    output Q
);

    reg [3:0] hold   = 4'b0000;
    reg [3:0] word   = 4'b0000;
    reg       second = 1'b0;
    reg       out    = 1'b0;

    // capture the word on SCLK
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            hold <= 4'b0000;
        else
            hold <= {D3, D2, D1, D0};
    end

    // change the output once per ECLK edge, so it never glitches; a word
    // starts on the first ECLK rise with SCLK high, D0 first
    always @(ECLK) begin
        if (ECLK) begin
            if (SCLK) begin
                word   <= hold;
                out    <= hold[0];
                second <= 1'b0;
            end else begin
                out    <= word[2];
                second <= 1'b1;
            end
        end else begin
            out <= second ? word[3] : word[1];
        end
    end

    assign Q = out;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PROCASSINIT */
