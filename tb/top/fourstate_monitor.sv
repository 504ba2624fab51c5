// Four-state check of the top-level outputs
`timescale 1ns/1ps

// A second root beside tb_top. Every output of pocono_top is checked from
// SETTLE cycles of its domain clock after that domain's reset is released,
// on every change, to the end of the run. A data bus bit is checked only
// while its output enable is on, because it is released (Z) otherwise.
module fourstate_monitor;

    localparam integer SETTLE = 4;

    integer passed = 0;
    integer failed = 0;
    integer run_us;
    event   report;

    // core_clk
    fourstate_check #(.NAME("led"), .WIDTH(2), .SETTLE(SETTLE)) led (
        .clk(tb_top.dut.core_clk), .rst(tb_top.dut.core_rst), .value(tb_top.led), .active(2'b11));

    // tx_sclk
    fourstate_check #(.NAME("tx_clk"), .WIDTH(1), .SETTLE(SETTLE)) tx_clk (
        .clk(tb_top.dut.tx_sclk), .rst(tb_top.dut.tx_rst), .value(tb_top.tx_clk), .active(1'b1));
    fourstate_check #(.NAME("tx_data"), .WIDTH(8), .SETTLE(SETTLE)) tx_data (
        .clk(tb_top.dut.tx_sclk), .rst(tb_top.dut.tx_rst), .value(tb_top.tx_data), .active(8'hff));

    // flash_clk
    fourstate_check #(.NAME("onfi_cle"), .WIDTH(8), .SETTLE(SETTLE)) onfi_cle (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_cle), .active(8'hff));
    fourstate_check #(.NAME("onfi_ale"), .WIDTH(8), .SETTLE(SETTLE)) onfi_ale (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_ale), .active(8'hff));
    fourstate_check #(.NAME("onfi_we_n"), .WIDTH(8), .SETTLE(SETTLE)) onfi_we_n (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_we_n), .active(8'hff));
    fourstate_check #(.NAME("onfi_re_n"), .WIDTH(8), .SETTLE(SETTLE)) onfi_re_n (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_re_n), .active(8'hff));
    fourstate_check #(.NAME("onfi_wp_n"), .WIDTH(8), .SETTLE(SETTLE)) onfi_wp_n (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_wp_n), .active(8'hff));
    fourstate_check #(.NAME("onfi_dqs"), .WIDTH(8), .SETTLE(SETTLE)) onfi_dqs (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_dqs), .active(8'hff));
    fourstate_check #(.NAME("onfi_ce_n"), .WIDTH(16), .SETTLE(SETTLE)) onfi_ce_n (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_ce_n), .active(16'hffff));

    // enable of each ONFI DQ pin, the inverse of its registered tristate control
    wire [63:0] onfi_dq_enable;
    genvar channel, bit_index;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
                assign onfi_dq_enable[8*channel + bit_index] = !tb_top.dut.g_onfi_io[channel].io.g_dq[bit_index].hiz;
            end
        end
    endgenerate

    fourstate_check #(.NAME("onfi_dq while driven"), .WIDTH(64), .SETTLE(SETTLE)) onfi_dq (
        .clk(tb_top.dut.flash_clk), .rst(tb_top.dut.flash_rst), .value(tb_top.onfi_dq), .active(onfi_dq_enable));

    // sdram_clk
    fourstate_check #(.NAME("sdram_clk"), .WIDTH(1), .SETTLE(SETTLE)) sdram_clk (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_clk), .active(1'b1));
    fourstate_check #(.NAME("sdram_cke"), .WIDTH(1), .SETTLE(SETTLE)) sdram_cke (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_cke), .active(1'b1));
    fourstate_check #(.NAME("sdram_cs_n"), .WIDTH(1), .SETTLE(SETTLE)) sdram_cs_n (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_cs_n), .active(1'b1));
    fourstate_check #(.NAME("sdram_ras_n"), .WIDTH(1), .SETTLE(SETTLE)) sdram_ras_n (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_ras_n), .active(1'b1));
    fourstate_check #(.NAME("sdram_cas_n"), .WIDTH(1), .SETTLE(SETTLE)) sdram_cas_n (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_cas_n), .active(1'b1));
    fourstate_check #(.NAME("sdram_we_n"), .WIDTH(1), .SETTLE(SETTLE)) sdram_we_n (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_we_n), .active(1'b1));
    fourstate_check #(.NAME("sdram_a"), .WIDTH(12), .SETTLE(SETTLE)) sdram_a (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_a), .active(12'hfff));
    fourstate_check #(.NAME("sdram_ba"), .WIDTH(2), .SETTLE(SETTLE)) sdram_ba (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_ba), .active(2'b11));
    fourstate_check #(.NAME("sdram_dqm"), .WIDTH(4), .SETTLE(SETTLE)) sdram_dqm (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_dqm), .active(4'hf));

    wire [31:0] sdram_dq_enable;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_sdram_bit
            assign sdram_dq_enable[bit_index] = !tb_top.dut.sdram_pins.g_dq[bit_index].hiz;
        end
    endgenerate

    fourstate_check #(.NAME("sdram_dq while driven"), .WIDTH(32), .SETTLE(SETTLE)) sdram_dq (
        .clk(tb_top.dut.sdram_clk_int), .rst(tb_top.dut.sdram_rst), .value(tb_top.sdram_dq), .active(sdram_dq_enable));

    // usb_clk
    fourstate_check #(.NAME("usb_rd_n"), .WIDTH(1), .SETTLE(SETTLE)) usb_rd_n (
        .clk(tb_top.dut.usb_clk), .rst(tb_top.dut.usb_rst), .value(tb_top.usb_rd_n), .active(1'b1));
    fourstate_check #(.NAME("usb_wr_n"), .WIDTH(1), .SETTLE(SETTLE)) usb_wr_n (
        .clk(tb_top.dut.usb_clk), .rst(tb_top.dut.usb_rst), .value(tb_top.usb_wr_n), .active(1'b1));
    fourstate_check #(.NAME("usb_oe_n"), .WIDTH(1), .SETTLE(SETTLE)) usb_oe_n (
        .clk(tb_top.dut.usb_clk), .rst(tb_top.dut.usb_rst), .value(tb_top.usb_oe_n), .active(1'b1));
    fourstate_check #(.NAME("usb_siwu_n"), .WIDTH(1), .SETTLE(SETTLE)) usb_siwu_n (
        .clk(tb_top.dut.usb_clk), .rst(tb_top.dut.usb_rst), .value(tb_top.usb_siwu_n), .active(1'b1));
    fourstate_check #(.NAME("usb_d while driven"), .WIDTH(8), .SETTLE(SETTLE)) usb_d (
        .clk(tb_top.dut.usb_clk), .rst(tb_top.dut.usb_rst), .value(tb_top.usb_d), .active({8{tb_top.dut.usb_d_oe}}));

    // drive an unknown onto CLE of channel 0 for 1 us, to see the check fail
    initial begin
        if ($test$plusargs("fourstate_break")) begin
            #200_000;
            $display("[fourstate] 200.0 us forcing an unknown onto channel 0 CLE");
            force tb_top.dut.onfi_cle_int[0] = 1'bx;
            #1000;
            release tb_top.dut.onfi_cle_int[0];
        end
    end

    // end the run and report
    initial begin
        if (!$value$plusargs("fourstate_us=%d", run_us))
            run_us = 300;
        $display("[fourstate] checking every output of pocono_top for %0d us", run_us);
        #(run_us * 1000.0);
        -> report;
        #1;
        $display("[fourstate] %0d outputs checked", passed + failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "four-state check failed");
        $finish;
    end

endmodule

// Watch one output for X and Z
module fourstate_check #(
    parameter NAME   = "",
    parameter WIDTH  = 1,
    parameter SETTLE = 4
) (
    input             clk,
    input             rst,
    input [WIDTH-1:0] value,
    input [WIDTH-1:0] active
);

    integer    cycles = 0;
    reg        armed = 1'b0;
    integer    changes = 0;
    integer    unknowns = 0;
    realtime   armed_at = 0.0;
    realtime   first_unknown = 0.0;
    reg [WIDTH-1:0] first_value;

    // arm SETTLE cycles after the domain reset is released
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cycles <= 0;
            armed  <= 1'b0;
        end else if (cycles < SETTLE) begin
            cycles <= cycles + 1;
        end else if (!armed) begin
            armed    <= 1'b1;
            armed_at <= $realtime;
        end
    end

    // Check 1 ps after arming and after every change of the value or its
    // enable, so that an enable and its pad, which change in different delta
    // cycles of one time step, are judged together.
    event changed;

    always @(value or active or armed)
        -> changed;

    always @(changed) begin
        #0.001;
        if (armed && rst === 1'b0) begin
            changes = changes + 1;
            if (^(value & active) === 1'bx) begin
                if (unknowns == 0) begin
                    first_unknown = $realtime;
                    first_value   = value;
                    $display("[fourstate] %0.1f us %s is %b with enable %b", $realtime / 1000.0, NAME, value, active);
                end
                unknowns = unknowns + 1;
            end
        end
    end

    always @(fourstate_monitor.report) begin
        if (!armed) begin
            $display("[fourstate] FAIL %s: its domain never left reset, nothing checked", NAME);
            fourstate_monitor.failed = fourstate_monitor.failed + 1;
        end else if (unknowns != 0) begin
            $display("[fourstate] FAIL %s: %0d unknown values of %0d checked, first at %0.1f us (%b)",
                     NAME, unknowns, changes, first_unknown / 1000.0, first_value);
            fourstate_monitor.failed = fourstate_monitor.failed + 1;
        end else begin
            $display("[fourstate] pass %s: %0d values checked from %0.1f us", NAME, changes, armed_at / 1000.0);
            fourstate_monitor.passed = fourstate_monitor.passed + 1;
        end
    end

endmodule
