// SDRAM pin layer

module sdram_io (
    input         clk,
    input         pin_clk,
    input         rst,

    // controller side, sdram_clk
    input         cke,
    input         cs_n,
    input         ras_n,
    input         cas_n,
    input         we_n,
    input  [11:0] a,
    input  [1:0]  ba,
    input  [3:0]  dqm,
    input  [31:0] dq_out,
    input         dq_oe,
    output [31:0] dq_in,

    // pins
    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [11:0] sdram_a,
    output [1:0]  sdram_ba,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq
);

    // Forward the clock from the shifted copy, rising edge first
    ODDRX1F clock_out (.SCLK(pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // Register command strobes in the I/O cells, inactive in reset
    OFS1P3BX cke_reg   (.PD(rst), .D(cke),   .SP(1'b1), .SCLK(clk), .Q(sdram_cke));
    OFS1P3BX cs_reg    (.PD(rst), .D(cs_n),  .SP(1'b1), .SCLK(clk), .Q(sdram_cs_n));
    OFS1P3BX ras_reg   (.PD(rst), .D(ras_n), .SP(1'b1), .SCLK(clk), .Q(sdram_ras_n));
    OFS1P3BX cas_reg   (.PD(rst), .D(cas_n), .SP(1'b1), .SCLK(clk), .Q(sdram_cas_n));
    OFS1P3BX we_reg    (.PD(rst), .D(we_n),  .SP(1'b1), .SCLK(clk), .Q(sdram_we_n));

    // Register address, bank and masks in the I/O cells
    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_a
            OFS1P3DX a_reg (.CD(rst), .D(a[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_a[i]));
        end
        for (i = 0; i < 2; i = i + 1) begin : g_ba
            OFS1P3DX ba_reg (.CD(rst), .D(ba[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_ba[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : g_dqm
            OFS1P3DX dqm_reg (.CD(rst), .D(dqm[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_dqm[i]));
        end
    endgenerate

    // Drive DQ and capture read data in the I/O cells, all on sdram_clk. The
    // capture edge is 15 ns after the pin-clock edge that launches the data, near
    // the middle of the window once the clock's pad delay and the board are added.
    wire [31:0] pad_in;
    wire [31:0] captured;
    reg  [31:0] data_in;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            wire out_bit, hiz;
            OFS1P3DX dq_reg (.CD(rst), .D(dq_out[i]), .SP(1'b1), .SCLK(clk), .Q(out_bit));
            OFS1P3BX oe_reg (.PD(rst), .D(!dq_oe),    .SP(1'b1), .SCLK(clk), .Q(hiz));
            IFS1P3DX in_reg (.CD(rst), .D(pad_in[i]), .SP(1'b1), .SCLK(clk), .Q(captured[i]));
            BB       pad    (.I(out_bit), .T(hiz), .O(pad_in[i]), .B(sdram_dq[i]));
        end
    endgenerate

    // Retime the captured word, so the route from the pins to the controller has a cycle of its own
    always @(posedge clk)
        data_in <= captured;

    assign dq_in = data_in;

endmodule
