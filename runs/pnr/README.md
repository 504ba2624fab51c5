# Full-device place and route

Each run places and routes the whole design for the LFE5U-85F-8BG756 with `scripts/pnr.sh route` (nextpnr-ecp5 0.11.1, static placer, no timing-allow-fail option).

## Run 1: seed 1, first full design

Input: the tree at commit 44791ae, with the host link status ports renamed in the core wiring to match the link unit of that time.

Packing passed: 52,518 TRELLIS_COMB of 83,640, 28,708 flip-flops, 120 of 208 block RAMs, 42 MULT18X18D, 237 I/O. The placer's estimate after the static placer and its annealing refinement was far from closure:

| Clock | Target MHz | Placed estimate MHz |
|---|---|---|
| core_clk | 55 | 30.38 |
| rx_sclk | 125 | 60.92 |
| tx_sclk | 125 | 141.58 |
| flash_clk | 50 | 82.77 |
| sdram_clk | 100 | 101.29 |

The router did not converge: after 40 minutes and 151,000 iterations it still had about 450 overused wires, so the run was stopped before any routed timing report.

What followed: the 42 multipliers came from variable index products in the buffer (a stripe row picked with a computed index), which the buffer unit replaced with constant indices; the buffer's line and accumulator read buses and the link's staging ring were registered; the asynchronous FIFO library now decodes the synchronized Gray pointer a cycle before the full and level arithmetic. The next run uses router2, which spreads congestion globally before detailed routing.
