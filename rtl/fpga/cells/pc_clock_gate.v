// Clock gate mapped to a clock enable

module pc_clock_gate (
    input  clk,
    input  en,
    output gclk,
    output gclk_en
);

    assign gclk    = clk;
    assign gclk_en = en;

endmodule
