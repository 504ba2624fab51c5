// GF(2^14) arithmetic, polynomial 0x402B

function [13:0] gf_mul;
    input [13:0] x;
    input [13:0] y;
    reg   [26:0] poly;
    integer      i;
    begin
        poly = 27'd0;
        for (i = 0; i < 14; i = i + 1)
            poly = poly ^ (({13'd0, x} & {27{y[i]}}) << i);
        for (i = 26; i >= 14; i = i - 1)
            poly = poly ^ ((27'h402B << (i - 14)) & {27{poly[i]}});
        gf_mul = poly[13:0];
    end
endfunction
