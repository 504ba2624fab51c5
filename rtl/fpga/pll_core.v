// PLL A, core and flash clocks

module pll_core #(
    parameter FLASH_CAPTURE_CPHASE = 10,
    parameter FLASH_CAPTURE_FPHASE = 0
) (
    input  osc_25m,
    output core_clk,
    output flash_clk,
    output flash_clk_capture,
    output locked
);

    // VCO 550 MHz: 25 / 5 * 11 * 10
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "55" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* FREQUENCY_PIN_CLKOS2 = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(11),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(11),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(11),
        .CLKOS2_CPHASE(FLASH_CAPTURE_CPHASE),
        .CLKOS2_FPHASE(FLASH_CAPTURE_FPHASE)
    ) pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(osc_25m),
        .CLKOP(core_clk),
        .CLKOS(flash_clk),
        .CLKOS2(flash_clk_capture),
        .CLKOS3(),
        .CLKFB(core_clk),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK()
    );

endmodule
