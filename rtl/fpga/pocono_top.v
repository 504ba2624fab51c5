// Pocono front end, LFE5U-85F top level

module pocono_top #(
    parameter BLOCKS               = 1024,
    parameter PAGES                = 64,
    parameter LINES_PER_DIE        = 1,
    parameter SDRAM_INIT           = 20000,
    parameter FLASH_CAPTURE_CPHASE = 5,
    parameter FLASH_CAPTURE_FPHASE = 7
) (
    input         osc_25m,
    input         rst_n,
    output [1:0]  led,

    // host link
    input         rx_clk,
    input  [7:0]  rx_data,
    output        tx_clk,
    output [7:0]  tx_data,

    // ONFI channels
    inout  [63:0] onfi_dq,
    output [7:0]  onfi_cle,
    output [7:0]  onfi_ale,
    output [7:0]  onfi_we_n,
    output [7:0]  onfi_re_n,
    output [7:0]  onfi_wp_n,
    output [7:0]  onfi_dqs,
    output [15:0] onfi_ce_n,
    input  [15:0] onfi_rb_n,

    // SDRAM
    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [11:0] sdram_a,
    output [1:0]  sdram_ba,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,

    // USB FIFO bridge
    input         usb_clkout,
    inout  [7:0]  usb_d,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n
);

    // clocks
    wire core_clk, flash_clk, flash_clk_capture, core_locked;
    wire tx_eclk, sdram_clk_int, sdram_clk_shift, link_locked;
    wire rx_sclk, tx_sclk;

    // PLL A: VCO 550 MHz, 55 MHz core, 50 MHz flash, and its copy 1.59 ns later (0.875 VCO periods)
    // for the ONFI strobe trailing edges and the DQ, CLE and ALE output registers
    fpga_pll #(
        .CLKI_DIV(5), .CLKFB_DIV(11), .CLKOP_DIV(10), .CLKOS_DIV(11), .CLKOS2_DIV(11),
        .CLKOS2_CPHASE(FLASH_CAPTURE_CPHASE), .CLKOS2_FPHASE(FLASH_CAPTURE_FPHASE)
    ) pll_a (
        .clki(osc_25m), .clkop(core_clk), .clkos(flash_clk), .clkos2(flash_clk_capture), .locked(core_locked)
    );

    // PLL C: VCO 500 MHz, 250 MHz TX edge clock, 100 MHz SDRAM and its pin clock at 180 degrees
    fpga_pll #(
        .CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(2), .CLKOS_DIV(5), .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(4)
    ) pll_c (
        .clki(osc_25m), .clkop(tx_eclk), .clkos(sdram_clk_int), .clkos2(sdram_clk_shift), .locked(link_locked)
    );

    // PLL B: VCO 600 MHz, usb_clk from the bridge's CLKOUT with the clock tree delay taken out
    wire usb_clk, usb_locked;
    fpga_pll #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(10), .CLKOS_DIV(10), .CLKOS2_DIV(10), .CLKOS2_CPHASE(4)
    ) pll_b (
        .clki(usb_clkout), .clkop(usb_clk), .clkos(), .clkos2(), .locked(usb_locked)
    );

    // domain resets from the pin, the PLLs and register requests
    wire hard_reset = !rst_n || !core_locked;
    wire [4:0] domain_reset_req;
    wire core_rst, flash_rst, sdram_rst, tx_rst, usb_rst;

    pc_reset_sync reset_core  (.clk(core_clk),      .arst(hard_reset || domain_reset_req[0]), .rst(core_rst));
    pc_reset_sync reset_flash (.clk(flash_clk),     .arst(hard_reset || domain_reset_req[1]), .rst(flash_rst));
    pc_reset_sync reset_sdram (.clk(sdram_clk_int), .arst(hard_reset || !link_locked || domain_reset_req[2]),
                               .rst(sdram_rst));
    pc_reset_sync reset_tx    (.clk(tx_sclk),       .arst(hard_reset || !link_locked || domain_reset_req[3]),
                               .rst(tx_rst));
    pc_reset_sync reset_usb   (.clk(usb_clk),       .arst(hard_reset || !usb_locked || domain_reset_req[4]),
                               .rst(usb_rst));

    // host link PHY
    wire        rx_phy_rst, tx_phy_rst;
    wire [31:0] rx_lanes, tx_lanes;
    wire [7:0]  rx_delay_loadn, rx_delay_move, rx_delay_direction;

    link_phy_rx phy_rx (
        .rx_clk_pad(rx_clk), .rx_data_pad(rx_data), .rx_phy_rst(rx_phy_rst),
        .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move), .delay_direction(rx_delay_direction),
        .rx_sclk(rx_sclk), .rx_lanes(rx_lanes)
    );

    link_phy_tx phy_tx (
        .tx_eclk_in(tx_eclk), .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes),
        .tx_sclk(tx_sclk), .tx_clk_pad(tx_clk), .tx_data_pad(tx_data)
    );

    // ONFI pad layer
    wire [63:0] onfi_dq_out, onfi_dq_in;
    wire [7:0]  onfi_dq_oe, onfi_cle_int, onfi_ale_int, onfi_we_pulse, onfi_re_pulse, onfi_wp_n_int;
    wire [15:0] onfi_ce_n_int, onfi_rb_n_int;

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_onfi_io
            onfi_io io (
                .clk(flash_clk), .capture_clk(flash_clk_capture), .rst(flash_rst),
                .dq_out(onfi_dq_out[8*channel +: 8]), .dq_oe(onfi_dq_oe[channel]),
                .dq_in(onfi_dq_in[8*channel +: 8]),
                .cle(onfi_cle_int[channel]), .ale(onfi_ale_int[channel]),
                .we_pulse(onfi_we_pulse[channel]), .re_pulse(onfi_re_pulse[channel]),
                .wp_n(onfi_wp_n_int[channel]), .ce_n(onfi_ce_n_int[2*channel +: 2]),
                .rb_n(onfi_rb_n_int[2*channel +: 2]),
                .pad_dq(onfi_dq[8*channel +: 8]), .pad_cle(onfi_cle[channel]), .pad_ale(onfi_ale[channel]),
                .pad_we_n(onfi_we_n[channel]), .pad_re_n(onfi_re_n[channel]), .pad_wp_n(onfi_wp_n[channel]),
                .pad_dqs(onfi_dqs[channel]), .pad_ce_n(onfi_ce_n[2*channel +: 2]),
                .pad_rb_n(onfi_rb_n[2*channel +: 2])
            );
        end
    endgenerate

    // SDRAM pad layer
    wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
    wire [11:0] sd_a;
    wire [1:0]  sd_ba;
    wire [3:0]  sd_dqm;
    wire [31:0] sd_dq_out, sd_dq_in;

    sdram_io sdram_pins (
        .clk(sdram_clk_int), .pin_clk(sdram_clk_shift), .rst(sdram_rst),
        .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
        .a(sd_a), .ba(sd_ba), .dqm(sd_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_a(sdram_a), .sdram_ba(sdram_ba),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    // USB pad layer
    wire [7:0] usb_d_out, usb_d_in;
    wire       usb_d_oe;

    usb_io usb_pins (.d_out(usb_d_out), .d_oe(usb_d_oe), .d_in(usb_d_in), .usb_d(usb_d));

    // controller core
    wire link_up, core_ready;

    pocono_core #(
        .BLOCKS(BLOCKS), .PAGES(PAGES), .LINES_PER_DIE(LINES_PER_DIE), .SDRAM_INIT(SDRAM_INIT)
    ) core (
        .hard_reset(hard_reset),
        .core_clk(core_clk), .core_rst(core_rst), .flash_clk(flash_clk), .flash_rst(flash_rst),
        .sdram_clk(sdram_clk_int), .sdram_rst(sdram_rst), .tx_sclk(tx_sclk), .tx_rst(tx_rst),
        .rx_sclk(rx_sclk), .usb_clk(usb_clk), .usb_rst(usb_rst),
        .rx_phy_rst(rx_phy_rst), .rx_lanes(rx_lanes), .rx_delay_loadn(rx_delay_loadn),
        .rx_delay_move(rx_delay_move), .rx_delay_direction(rx_delay_direction),
        .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes),
        .onfi_dq_out(onfi_dq_out), .onfi_dq_oe(onfi_dq_oe), .onfi_dq_in(onfi_dq_in),
        .onfi_cle(onfi_cle_int), .onfi_ale(onfi_ale_int), .onfi_we_pulse(onfi_we_pulse),
        .onfi_re_pulse(onfi_re_pulse), .onfi_wp_n(onfi_wp_n_int), .onfi_ce_n(onfi_ce_n_int),
        .onfi_rb_n(onfi_rb_n_int),
        .sdram_cke(sd_cke), .sdram_cs_n(sd_cs_n), .sdram_ras_n(sd_ras_n), .sdram_cas_n(sd_cas_n),
        .sdram_we_n(sd_we_n), .sdram_a(sd_a), .sdram_ba(sd_ba), .sdram_dqm(sd_dqm),
        .sdram_dq_out(sd_dq_out), .sdram_dq_oe(sd_dq_oe), .sdram_dq_in(sd_dq_in),
        .usb_d_in(usb_d_in), .usb_d_out(usb_d_out), .usb_d_oe(usb_d_oe),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .domain_reset_req(domain_reset_req),
        .link_up(link_up), .core_ready(core_ready)
    );

    assign led = {core_ready, link_up};

endmodule
