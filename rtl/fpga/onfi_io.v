// ONFI pin layer for one channel

module onfi_io (
    input        clk,
    input        capture_clk,
    input        rst,

    // channel side, flash_clk
    input  [7:0] dq_out,
    input        dq_oe,
    output [7:0] dq_in,
    input        cle,
    input        ale,
    input        we_pulse,
    input        re_pulse,
    input        wp_n,
    input  [1:0] ce_n,
    output [1:0] rb_n,

    // pins
    inout  [7:0] pad_dq,
    output       pad_cle,
    output       pad_ale,
    output       pad_we_n,
    output       pad_re_n,
    output       pad_wp_n,
    output       pad_dqs,
    output [1:0] pad_ce_n,
    input  [1:0] pad_rb_n
);

    // Strobes, CLE, ALE and DQ leave through ODDRX1F, so they share one
    // latency, and WE# and RE# are low for the first half of their cycle.
    // The ODDRX1F resets stay off because they would drive the strobes low.
    // CE# is an output register preset by reset instead, which keeps the
    // dies deselected until the channel runs.
    ODDRX1F cle_out (.SCLK(clk), .RST(1'b0), .D0(cle), .D1(cle), .Q(pad_cle));
    ODDRX1F ale_out (.SCLK(clk), .RST(1'b0), .D0(ale), .D1(ale), .Q(pad_ale));
    ODDRX1F we_out  (.SCLK(clk), .RST(1'b0), .D0(!we_pulse), .D1(1'b1), .Q(pad_we_n));
    ODDRX1F re_out  (.SCLK(clk), .RST(1'b0), .D0(!re_pulse), .D1(1'b1), .Q(pad_re_n));

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_ce
            OFS1P3BX ce_out (.PD(rst), .D(ce_n[i]), .SP(1'b1), .SCLK(clk), .Q(pad_ce_n[i]));
        end
    endgenerate

    // Drive DQ with the strobes and release it in reset. The two registers
    // of a DQ cell share its reset, as the I/O logic has one for both.
    wire [7:0] pad_in;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_dq
            wire out_bit, hiz;
            ODDRX1F  dq_drive (.SCLK(clk), .RST(rst), .D0(dq_out[i]), .D1(dq_out[i]), .Q(out_bit));
            OFS1P3BX oe_reg   (.PD(rst), .D(!dq_oe), .SP(1'b1), .SCLK(clk), .Q(hiz));
            BB       pad      (.I(out_bit), .T(hiz), .O(pad_in[i]), .B(pad_dq[i]));
        end
    endgenerate

    // Capture read data in fabric flip-flops on capture_clk, because the I/O
    // logic of a pin runs on one clock and its output side needs clk. The
    // byte is taken into clk on the next edge, 17.5 ns later.
    reg [7:0] captured;
    reg [7:0] data_in;

    always @(posedge capture_clk)
        captured <= pad_in;

    always @(posedge clk)
        data_in <= captured;

    assign dq_in = data_in;

    // Hold WP# and DQS high through output registers, so that each pin has
    // a driver of its own rather than one shared constant net.
    OFS1P3BX wp_out  (.PD(rst), .D(wp_n), .SP(1'b1), .SCLK(clk), .Q(pad_wp_n));
    OFS1P3BX dqs_out (.PD(rst), .D(1'b1), .SP(1'b1), .SCLK(clk), .Q(pad_dqs));

    // R/B# is synchronized by the channel
    assign rb_n = pad_rb_n;

endmodule
