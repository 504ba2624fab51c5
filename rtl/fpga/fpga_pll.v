// ECP5 PLL with three outputs

module fpga_pll #(
    parameter CLKI_DIV      = 1,
    parameter CLKFB_DIV     = 1,
    parameter CLKOP_DIV     = 8,
    parameter CLKOS_DIV     = 8,
    parameter CLKOS2_DIV    = 8,
    parameter CLKOS2_CPHASE = 3,
    parameter CLKOS2_FPHASE = 0
) (
    input  clki,
    output clkop,
    output clkos,
    output clkos2,
    output locked
);

    // zero phase sits at (DIV - 1) / 2 coarse steps
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(CLKI_DIV),
        .CLKFB_DIV(CLKFB_DIV),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(CLKOP_DIV),
        .CLKOP_CPHASE((CLKOP_DIV - 1) / 2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(CLKOS_DIV),
        .CLKOS_CPHASE((CLKOS_DIV - 1) / 2),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(CLKOS2_DIV),
        .CLKOS2_CPHASE(CLKOS2_CPHASE),
        .CLKOS2_FPHASE(CLKOS2_FPHASE)
    ) pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(clki),
        .CLKOP(clkop),
        .CLKOS(clkos),
        .CLKOS2(clkos2),
        .CLKOS3(),
        .CLKFB(clkop),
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
