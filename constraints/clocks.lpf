# Clock constraints, by clock

# board oscillator, PLL A and PLL C derive core_clk, flash_clk, tx_eclk and sdram_clk
FREQUENCY PORT "osc_25m" 25 MHZ;

# host link RX, forwarded pin clock and its divided word clock
FREQUENCY PORT "rx_clk" 250 MHZ;
FREQUENCY NET "rx_sclk" 125 MHZ;

# host link TX word clock from CLKDIVF
FREQUENCY NET "tx_sclk" 125 MHZ;

# USB FIFO bridge clock
FREQUENCY PORT "usb_clkout" 60 MHZ;
