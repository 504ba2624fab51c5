// GF(2^14) multiplier

module onfi_gf_mul (
    input  [13:0] a,
    input  [13:0] b,
    output [13:0] p
);

    `include "onfi_gf.vh"

    assign p = gf_mul(a, b);

endmodule
