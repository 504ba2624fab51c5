// BCH remainder register

module onfi_bch_lfsr (
    input        clk,
    input        clear,
    input        en,
    input        nofb,
    input        rot,
    input        bottom,
    input  [7:0] in_byte,
    output [7:0] top
);

    /* verilator lint_off UNUSEDPARAM */
    `include "onfi_bch_tables.vh"
    /* verilator lint_on UNUSEDPARAM */

    reg  [223:0] rem;
    wire [7:0]   fb  = ((bottom ? 8'd0 : in_byte) ^ rem[223:216]) & {8{~nofb}};
    wire [7:0]   low = rot ? rem[223:216] : (bottom ? in_byte : 8'd0);

    assign top = rem[223:216];

    // form every XOR subset of each feedback nibble once
    wire [15:0] lo_sum, hi_sum;
    genvar k, i;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_sub
            wire [3:0] sel = k;
            assign lo_sum[k] = ^(fb[3:0] & sel);
            assign hi_sum[k] = ^(fb[7:4] & sel);
        end
    endgenerate

    // shift by a byte and add the feedback. A read enters its bytes at the
    // bottom, so the register ends with r(x) mod g(x) rather than the
    // premultiplied remainder of the encoder.
    wire [223:0] next;
    generate
        for (i = 0; i < 224; i = i + 1) begin : g_bit
            localparam [3:0] LO = BCH_FB_LO[4*i +: 4];
            localparam [3:0] HI = BCH_FB_HI[4*i +: 4];
            if (i >= 8) begin : g_shift
                assign next[i] = rem[i-8] ^ lo_sum[LO] ^ hi_sum[HI];
            end else begin : g_low
                assign next[i] = low[i] ^ lo_sum[LO] ^ hi_sum[HI];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (clear)
            rem <= 224'd0;
        else if (en)
            rem <= next;
    end

endmodule
