# Out-of-context run: register bus, trace capture and USB bridge

`PNR=1 scripts/ooc_regbus.sh` synthesizes `reg_bus` alone, `usb_fifo` alone and `trace_capture` joined to `usb_fifo` (a wrapper the script writes) with `yosys synth_ecp5 -nowidelut`, then places and routes `reg_bus` and the trace wrapper with `nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static`, with `core_clk` at 73 MHz, `sdram_clk` at 133 MHz and `usb_clk` at 80 MHz. It fails on a LUT or block RAM count over budget, a clock below target, a tool error or a missing report line. Tools: Yosys 0.69+post, nextpnr-ecp5 as installed. LUT equivalents are LUT4 + 2 x CCU2C + 6 x DPR16X4.

## First runs

The first complete trace unit came to 4,502 LUT equivalents with the bridge, and yosys inferred a latch for a loop index shared between a combinational and a clocked block. Separate loop indices removed the latch. Measured by removing one part at a time in a copy, the record data path (holds, FIFO, ring writer) took about 1,400, the readout path about 740 and the counters about 550. The ring arithmetic was cut to 23-bit counts, the saved copy of the last record for an SDRAM reset was replaced by writing a records-lost record over it, the reader now reads one record at a time with no second position, the rare events share flags instead of counts, the counter RAM lost its second copy (register reads wait for the scan) and the pending counts were narrowed. A test run then showed that the reader's distance to the writer could grow without bound with READOUT clear, so the reader now follows the writer in wrap mode at all times, and a USB reset is recovered by a four-record replay buffer in `usb_clk` instead of rewinding the reader.

## Result

| Block | Item | First complete | Final | Budget or target |
|---|---|---|---|---|
| reg_bus | LUT equivalents / nextpnr LUT sites | 663 / | 663 / 701 | 176 |
| reg_bus | `core_clk` Fmax, routed | | 219.4 MHz | 73 MHz |
| trace + usb_fifo | LUT equivalents / nextpnr LUT sites | 4,502 / | 3,632 / 3,854 | 2,500 |
| trace + usb_fifo | block RAMs | 7 | 7 | 8 |
| trace + usb_fifo | `core_clk` Fmax, routed | | 76.3 MHz | 73 MHz |
| trace + usb_fifo | `sdram_clk` Fmax, routed | 107.6 MHz | 107.8 MHz | 133 MHz |
| trace + usb_fifo | `usb_clk` Fmax, routed | | 100.1 MHz | 80 MHz |

```
reg_bus: LUT4 559, CCU2C 52, DPR16X4 0, FF 300, DP16KD 0, LUT equivalents 663 (budget 176 LUTs, 0 block RAMs)
FAIL: reg_bus: 663 LUTs over the budget of 176
usb_fifo: LUT4 238, CCU2C 15, DPR16X4 4, FF 240, DP16KD 0, LUT equivalents 292 (budget 2500 LUTs, 8 block RAMs)
trace capture and USB bridge: LUT4 2762, CCU2C 336, DPR16X4 33, FF 2317, DP16KD 7, LUT equivalents 3632 (budget 2500 LUTs, 8 block RAMs)
FAIL: trace capture and USB bridge: 3632 LUTs over the budget of 2500
Info:           TRELLIS_COMB:     701/  83640     0%
Info: Max frequency for clock 'clk': 219.39 MHz (PASS at 73.00 MHz)
Info:           TRELLIS_COMB:    3854/  83640     4%
ERROR: Max frequency for clock  'sd_clk': 107.77 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock 'usb_clk': 100.13 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock     'clk': 76.26 MHz (PASS at 73.00 MHz)
```

Both LUT budgets are missed, and the script exits non-zero. The register bus alone needs about four times what the transaction layer leaves it. Registering the reader's distance to the writer and the readout FIFO's room moved `sdram_clk` only from 107.6 to 107.8 MHz: the remaining path has nine LUT levels and two carry chains into a reader register, which matches the library FIFO's 10-bit Gray decode feeding its level. It meets the 100 MHz the clock runs at but not the one-third margin. Only the default seed was run, and paths between the clocks are not timed here.

## Checks of the script itself

The script failed on its own budget checks in every run above, which shows the over-budget path works. The `PNR=1` step failed on the `sdram_clk` miss.
