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

    // A strobe pulse toggles the leading register on clk, and the trailing
    // register follows on the falling edge of capture_clk. The pin is their
    // XNOR, low for 10 ns plus the capture_clk phase, which no output cell
    // on one 50 MHz clock can give. Only one gate input changes at a time,
    // so the pin cannot glitch in operation. A reset that finds both
    // registers at one clears the leading register a little before the
    // trailing one, so the pin can dip low for that skew while CE# rises.
    // The gate sits in fabric, and its routing counts in the timing budget.
    reg we_lead, re_lead;

    // keep the names that the crossing list gives
    (* keep *)
    reg we_trail, re_trail;

    // The capture_clk registers leave reset from a synchronizer of their own
    // clock beside them, so flash_rst reaches only its asynchronous input.
    // The keep stops Yosys from merging the eight channels' copies, whose
    // inputs are the same, into one that is far from most of the pins.
    (* async_reg = "true" *)
    reg [1:0] capture_hold;
    wire      capture_rst = capture_hold[1];

    (* keep *)
    always @(posedge capture_clk or posedge rst) begin
        if (rst)
            capture_hold <= 2'b11;
        else
            capture_hold <= {capture_hold[0], 1'b0};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            we_lead <= 1'b0;
            re_lead <= 1'b0;
        end else begin
            we_lead <= we_lead ^ we_pulse;
            re_lead <= re_lead ^ re_pulse;
        end
    end

    always @(negedge capture_clk or posedge capture_rst) begin
        if (capture_rst) begin
            we_trail <= 1'b0;
            re_trail <= 1'b0;
        end else begin
            we_trail <= we_lead;
            re_trail <= re_lead;
        end
    end

    assign pad_we_n = !(we_lead ^ we_trail);
    assign pad_re_n = !(re_lead ^ re_trail);

    // Move DQ, its enable, CLE and ALE to capture_clk on its falling edge,
    // so the crossing from clk has half a cycle on each side. The I/O
    // registers launch them on the next rising edge, the capture_clk phase
    // after the strobe's leading edge and half a cycle before its trailing
    // edge. The channel must hold its strobe requests, drive enable, CLE and
    // ALE low until capture_rst has been released, which takes up to three
    // capture_clk cycles after rst.
    (* keep *)
    reg [7:0] dq_stage;
    (* keep *)
    reg       oe_stage, cle_stage, ale_stage;

    always @(negedge capture_clk or posedge capture_rst) begin
        if (capture_rst) begin
            dq_stage  <= 8'd0;
            oe_stage  <= 1'b0;
            cle_stage <= 1'b0;
            ale_stage <= 1'b0;
        end else begin
            dq_stage  <= dq_out;
            oe_stage  <= dq_oe;
            cle_stage <= cle;
            ale_stage <= ale;
        end
    end

    OFS1P3DX cle_out (.CD(capture_rst), .D(cle_stage), .SP(1'b1), .SCLK(capture_clk), .Q(pad_cle));
    OFS1P3DX ale_out (.CD(capture_rst), .D(ale_stage), .SP(1'b1), .SCLK(capture_clk), .Q(pad_ale));

    // drive DQ from its I/O logic
    wire [7:0] pad_in;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_dq
            wire out_bit, hiz;
            OFS1P3DX dq_drive (.CD(capture_rst), .D(dq_stage[i]), .SP(1'b1), .SCLK(capture_clk), .Q(out_bit));
            OFS1P3BX oe_reg   (.PD(capture_rst), .D(!oe_stage), .SP(1'b1), .SCLK(capture_clk), .Q(hiz));
            BB       pad      (.I(out_bit), .T(hiz), .O(pad_in[i]), .B(pad_dq[i]));
        end
    endgenerate

    // Capture read data in fabric on the falling edge of clk, 30 ns after
    // the RE# leading edge. The I/O logic of a DQ pin has one clock, which
    // its output registers need, and the fabric route is part of the
    // round trip that the budget centres in the die's output window.
    reg [7:0] captured;
    reg [7:0] data_in;

    always @(negedge clk)
        captured <= pad_in;

    always @(posedge clk)
        data_in <= captured;

    assign dq_in = data_in;

    // CE# is preset by reset, which keeps the dies deselected until the
    // channel runs
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_ce
            OFS1P3BX ce_out (.PD(rst), .D(ce_n[i]), .SP(1'b1), .SCLK(clk), .Q(pad_ce_n[i]));
        end
    endgenerate

    // Hold WP# and DQS high through output registers, so that each pin has
    // a driver of its own rather than one shared constant net.
    OFS1P3BX wp_out  (.PD(rst), .D(wp_n), .SP(1'b1), .SCLK(clk), .Q(pad_wp_n));
    OFS1P3BX dqs_out (.PD(rst), .D(1'b1), .SP(1'b1), .SCLK(clk), .Q(pad_dqs));

    // R/B# is synchronized by the channel
    assign rb_n = pad_rb_n;

endmodule
