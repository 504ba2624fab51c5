// ONFI pin layer for one channel

module onfi_io #(
    // input and output delay taps, nominally 25 ps each
    parameter RE_DELAY = 120,
    parameter DQ_DELAY = 120
) (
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

    // The reset reaches the pins only through registers on clk, so that it
    // acts at pin cycle boundaries. The second stage holds the strobe
    // leading registers. The fourth, two edges after the last strobe could
    // start, presets CE#, WP# and DQS and resets the capture_clk registers,
    // so CE#, CLE, ALE and DQ keep their hold times after that strobe. The
    // stages start set from configuration. The keep stops Yosys from
    // merging the eight channels' copies, whose inputs are the same, into
    // one that is far from most of the pins.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true", keep *)
    reg [1:0] reset_sync = 2'b11;
    (* keep *)
    reg [1:0] reset_delay = 2'b11;
    /* verilator lint_on PROCASSINIT */
    wire      strobe_hold = reset_sync[1];
    wire      pin_rst     = reset_delay[1];

    always @(posedge clk) begin
        reset_sync  <= {reset_sync[0], rst};
        reset_delay <= {reset_delay[0], reset_sync[1]};
    end

    // A strobe pulse toggles the leading register on clk, and the trailing
    // register follows on the falling edge of capture_clk. The pin is their
    // XNOR, low for 10 ns plus the capture_clk phase, which no output cell
    // on one 50 MHz clock can give. Only one gate input changes at a time,
    // so the pin cannot glitch. The gate sits in fabric, and its routing
    // counts in the timing budget.
    //
    // Neither register is cleared by reset, because two clears that reach
    // them at different times dip the pin low for the skew. The reset holds
    // the leading register instead, so a pulse in progress ends at its full
    // width and the pair then stays equal. Both start at zero from
    // configuration.
    /* verilator lint_off PROCASSINIT */
    reg we_lead = 1'b0, re_lead = 1'b0;

    // keep the names that the crossing list gives
    (* keep *)
    reg we_trail = 1'b0, re_trail = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // The capture_clk registers leave reset from a synchronizer of their own
    // clock beside them, so pin_rst reaches only its asynchronous input.
    (* async_reg = "true" *)
    reg [1:0] capture_hold;
    wire      capture_rst = capture_hold[1];

    (* keep *)
    always @(posedge capture_clk or posedge pin_rst) begin
        if (pin_rst)
            capture_hold <= 2'b11;
        else
            capture_hold <= {capture_hold[0], 1'b0};
    end

    // hold the leading registers in reset
    always @(posedge clk) begin
        if (!strobe_hold) begin
            we_lead <= we_lead ^ we_pulse;
            re_lead <= re_lead ^ re_pulse;
        end
    end

    always @(negedge capture_clk) begin
        we_trail <= we_lead;
        re_trail <= re_lead;
    end

    assign pad_we_n = !(we_lead ^ we_trail);

    // Delay RE# in its output cell. With the DQ input delay below it puts
    // the capture edge inside the die's output window at both corners.
    wire re_gate = !(re_lead ^ re_trail);

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RE_DELAY)) re_delay (.A(re_gate), .Z(pad_re_n));

    // Move DQ, its enable, CLE and ALE to capture_clk on its falling edge,
    // so the crossing from clk has half a cycle on each side. The I/O
    // registers launch them on the next rising edge, the capture_clk phase
    // after the strobe's leading edge and half a cycle before its trailing
    // edge. The channel must hold its strobe requests, drive enable, CLE and
    // ALE low until capture_rst has been released, which takes up to seven
    // clk cycles after rst.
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

    // Drive DQ from its I/O logic, and capture read data in the same cell
    // on the falling edge of capture_clk, 31.59 ns after the RE# leading
    // edge. The cell has one clock, which its output registers need, so the
    // falling edge comes from the DDR input register, which presents that
    // sample at Q1 on the next rising edge.
    wire [7:0] pad_in, delayed_in, sample;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_dq
            wire out_bit, hiz, unused_rise;
            OFS1P3DX dq_drive (.CD(capture_rst), .D(dq_stage[i]), .SP(1'b1), .SCLK(capture_clk), .Q(out_bit));
            OFS1P3BX oe_reg   (.PD(capture_rst), .D(!oe_stage), .SP(1'b1), .SCLK(capture_clk), .Q(hiz));
            BB       pad      (.I(out_bit), .T(hiz), .O(pad_in[i]), .B(pad_dq[i]));
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY)) dq_delay (.A(pad_in[i]), .Z(delayed_in[i]));
            IDDRX1F  capture  (.D(delayed_in[i]), .SCLK(capture_clk), .RST(capture_rst), .Q0(unused_rise), .Q1(sample[i]));
        end
    endgenerate

    // Take the sample into clk on its falling edge at 50 ns, 8.41 ns after
    // Q1 changes, so the channel takes the byte at 60 ns with a
    // CAPTURE_DELAY of 3.
    (* keep *)
    reg [7:0] data_in;

    always @(negedge clk)
        data_in <= sample;

    assign dq_in = data_in;

    // Pass CE# through a fabric register ahead of its output register, so a
    // change of the request reaches the pin two clk edges after it is made,
    // when a strobe started in the same cycle has long ended. The register
    // also retimes a request that changed close to an edge.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] ce_stage = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk)
        ce_stage <= ce_n;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_ce
            OFS1P3BX ce_out (.PD(pin_rst), .D(ce_stage[i]), .SP(1'b1), .SCLK(clk), .Q(pad_ce_n[i]));
        end
    endgenerate

    // Hold WP# and DQS high through output registers, so that each pin has
    // a driver of its own rather than one shared constant net.
    OFS1P3BX wp_out  (.PD(pin_rst), .D(wp_n), .SP(1'b1), .SCLK(clk), .Q(pad_wp_n));
    OFS1P3BX dqs_out (.PD(pin_rst), .D(1'b1), .SP(1'b1), .SCLK(clk), .Q(pad_dqs));

    // R/B# is synchronized by the channel
    assign rb_n = pad_rb_n;

endmodule
