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

## LUTs and the SDRAM side of trace capture

The library FIFO keeps a two-entry buffer of its output word ahead of the block RAM's read latency. For the 128-bit record FIFO that buffer and its multiplexers were about 400 LUT equivalents. Trace capture now crosses records through its own 512 x 128 bit block RAM FIFO with Gray pointers, and the ring writer takes its words straight from the RAM's output register, reading the next record as the last word of one is taken, so it holds 513 records. The readout FIFO became one block RAM whose read side has a hand pointer and a sent pointer, and a USB reset moves the hand pointer back to the first word not sent. The four-record replay buffer in distributed RAM is gone. The ring reader keeps the records held in the ring in one counter with registered flags, in place of the record count, two distance subtractions and the skip arithmetic on the decision path.

Some changes were tried and dropped: a one-hot AND-OR form of the record multiplexer (14 LUT equivalents more), byte selection of the USB bridge's reply instead of its shift register (3 more), and a seven-bit case in the register read decoder (25 more). Removing one part at a time in a copy of the final RTL gives its share: the record holds with the record sources and channel event decode about 680 LUT equivalents, the event counters about 390, and the multiplexer of the eight channels' pending commands about 310.

`ooc_regbus.sh` now reads only the Fmax report after routing, and it places and routes a third block, trace capture with the USB bridge joined to the SDRAM controller, so the trace clients' paths through the controller's arbiter are timed. That block counts for timing only.

| Block | Item | Start (tree at d2a2e47) | Final | Budget or target |
|---|---|---|---|---|
| reg_bus | LUT equivalents / nextpnr LUT sites | 663 / 701 | 663 / 701 | 176 |
| trace + usb_fifo | LUT equivalents / nextpnr LUT sites | 3,597 / 3,819 | 2,993 / 3,191 | 2,500 |
| trace + usb_fifo | flip-flops, block RAMs | 2,266, 7 | 1,887, 7 | 8 block RAMs |
| trace + usb_fifo | `core_clk` Fmax, routed | 81.9 MHz | 75.5 MHz | 73 MHz |
| trace + usb_fifo | `sdram_clk` Fmax, routed | 135.4 MHz | 123.8 MHz | 133 MHz |
| trace + usb_fifo | `usb_clk` Fmax, routed | 154.1 MHz | 108.0 MHz | 80 MHz |
| trace + usb_fifo + sdram_ctrl | `sdram_clk` Fmax, routed | not run | 117.2 MHz | 133 MHz |

```
reg_bus: LUT4 559, CCU2C 52, DPR16X4 0, FF 300, DP16KD 0, LUT equivalents 663 (budget 176 LUTs, 0 block RAMs)
trace capture and USB bridge: LUT4 2235, CCU2C 307, DPR16X4 24, FF 1887, DP16KD 7, LUT equivalents 2993 (budget 2500 LUTs, 8 block RAMs)
FAIL: trace capture and USB bridge: 2993 LUTs over the budget of 2500
Info:           TRELLIS_COMB:    3191/  83640     3%
ERROR: Max frequency for clock  'sd_clk': 123.81 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock 'usb_clk': 108.01 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock     'clk': 75.45 MHz (PASS at 73.00 MHz)
```

Both LUT budgets are still missed, and the `sdram_clk` target of trace capture is missed too. Its path now runs from the ring count through the skip amount (three additions in one chain) and the addition to the skipped count into the register that the records-lost marker reads. Registering the skip amount, as the first version of the reader registered its distance, would cut it. That change was not made in this round. The joined block reached 117.2 MHz for `sdram_clk` (76.2 MHz for `core_clk`, 98.9 MHz for `usb_clk`); its worst path was not analysed in this round. Only the default seed was run, and the joined block is the only one in which the trace clients meet the controller.

The unit testbench gave `4818 passed, 0 failed` on the final RTL. Its phase 7 now expects 513 records in the record FIFO and 186 drops. The planted fault of the USB resume point moved to the hand pointer, and two faults were added, a ring count that never drops a record read out and a record FIFO output that never empties. `run.sh --break` was not run on the final RTL.
