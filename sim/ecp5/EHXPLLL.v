// ECP5 PLL, behavioral
`timescale 1ns / 1ps

// The model keeps every parameter and pin of the primitive, generates its
// clocks with delays and blocking assignments, and uses none of the dynamic
// phase, standby or trim controls.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // measure the reference period
    realtime last_edge;
    realtime ref_period;
    integer  ref_edges;

    initial begin
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
        LOCK = 1'b0; last_edge = 0; ref_period = 0; ref_edges = 0;
    end

    always @(posedge CLKI) begin
        if (ref_edges > 0)
            ref_period = $realtime - last_edge;
        last_edge = $realtime;
        if (ref_edges < 1000)
            ref_edges = ref_edges + 1;
    end

    // VCO period from the feedback divider on CLKOP
    function real vco_period(input real reference);
        vco_period = reference * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    endfunction

    // run one output with its divider and phase
    task automatic run_output(input integer which, input integer div, input integer cphase, input integer fphase);
        real period, shift;
        begin
            wait (ref_edges >= 4);
            period = vco_period(ref_period) * div;
            shift  = vco_period(ref_period) * ((cphase - (div - 1) / 2) + fphase / 8.0);
            while (shift < 0) shift = shift + period;
            #(shift);
            forever begin
                case (which)
                    0: CLKOP  = 1'b1;
                    1: CLKOS  = 1'b1;
                    2: CLKOS2 = 1'b1;
                    default: CLKOS3 = 1'b1;
                endcase
                #(period / 2.0);
                case (which)
                    0: CLKOP  = 1'b0;
                    1: CLKOS  = 1'b0;
                    2: CLKOS2 = 1'b0;
                    default: CLKOS3 = 1'b0;
                endcase
                #(period / 2.0);
            end
        end
    endtask

    initial if (CLKOP_ENABLE  == "ENABLED") run_output(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    initial if (CLKOS_ENABLE  == "ENABLED") run_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

    // lock after the reference has settled
    always @(posedge CLKI or posedge RST) begin
        if (RST)
            LOCK <= 1'b0;
        else if (ref_edges >= 16)
            LOCK <= 1'b1;
    end

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
