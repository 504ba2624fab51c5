# Host link out of context

`scripts/ooc_link.sh` synthesizes `host_link` with `link_phy_rx`, `link_phy_tx` and a PLL for the transmit edge clock (yosys `synth_ecp5 -nowidelut`), and places and routes it with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static`. The 19 link and oscillator pads take their sites from `constraints/pins.lpf` through a pre-pack script, because the I/O logic (DELAYF, IDDRX2F, ODDRX2F) can only be placed on a pin-constrained pad. The word clocks are constrained to 167 MHz and `core_clk` to 73 MHz. The script fails on a tool error, on any clock below its target, or on more than 3,500 LUTs or 6 block RAMs.

Out of context nextpnr routes no clock on the global network. Every clock reaches its flip-flops through general routing, so the reports carry 0.4 to 3 ns of clock skew that the full design does not have. The figures below include it.

## Runs

| Change | LUT4 | FF | DP16KD | rx_sclk MHz | tx_sclk MHz | core_clk MHz |
|---|---|---|---|---|---|---|
| first flow, default speed grade | 3835 | 2245 | 6 | 80.0 | 92.4 | 92.5 |
| run tracking pipelined, CRC as parity trees | 3840 | 2325 | 6 | 95.9 | 111.2 | 101.9 |
| link states of the specification | 3931 | 2464 | 6 | 101.0 | 124.9 | 89.9 |
| `--speed 8`, the device's grade | 3931 | 2464 | 6 | 135.5 | 155.1 | 125.8 |
| half-beat staging ring, lanes centred one at a time, transmit word from registered selects | 3727 | 2442 | 6 | 126.1 | 172.1 | 125.8 |
| per-lane pattern detector from two nibbles | 3573 | 2364 | 6 | 139.0 | 165.9 | 123.1 |
| response buffer read registered, deserializers out of reset | 3570 | 2365 | 6 | 126.1 | 170.2 | 130.7 |
| mailbox without a second data register | 3448 | 2317 | 6 | 129.7 | 160.4 | 120.3 |
| deskew candidates judged over two cycles | 3466 | 2319 | 6 | 149.5 | 169.2 | 128.1 |
| staging address, lane matches and word classification registered, delay controls without reset | 3473 | 2363 | 6 | 144.1 | 178.5 | 121.4 |
| alignment steps ended by one timer bit, frame end flagged a cycle ahead | 3460 | 2364 | 6 | 135.7 | 177.9 | 123.6 |

The transmit figure moves by about 10 MHz between runs with the placement, because its worst path is the replay buffer's output into a flip-flop:

```
Info: Critical path report for clock 'tx_sclk' (posedge -> posedge):
  clk-skew  0.75  link.reack_tx_..._TRELLIS_FF  CLK
  clk-to-q  4.26  link.replay.mem.0.1           DOB14
  routing   1.05  ...                           M
```

The block RAM has no output register in `pc_ram_2p`, so 4.26 ns of its 6 ns go to the read itself, and the rest to one route and the out-of-context skew.

## Receive clock

Since the link states were added, the worst `rx_sclk` path has been inside `pc_async_fifo`: the write side converts the synchronized read pointer from Gray code, subtracts it from the write pointer and gates the push with the result, all in one cycle, into the block RAM write enable:

```
ERROR: Max frequency for clock  'rx_sclk': 149.45 MHz (FAIL at 167.00 MHz)
  clk-skew  0.68  link.ingress.g_block.ram.mem.0.1  CLKA
  ... four LUT levels of Gray to binary, a ten-bit carry chain ...
  logic     0.18  link.ingress.g_block.ram.we_LUT4_Z
  setup     0.20  link.ingress.g_block.ram.mem.0.1  ADA2
```

The FIFO library is shared, so it was not changed here. To see what the link's own logic reaches, the same flow was run with a copy of the FIFO in `build/link/exp2` whose write side registers the converted read pointer, which only makes the full flag one cycle more cautious. Those runs found six more paths of the link's own, each fixed in turn: the reset net to the delay-line controls (3.3 ns of routing and 2.9 ns of skew), the per-lane match into the observation counters, the word classification of the lane check, the staging ring's write address, the alignment state machine's timer comparisons and the frame-end compare. With the copy and the last RTL, `rx_sclk` reaches 164.5 MHz, limited by the frame outcome logic (seven LUT levels into the re-acknowledge toggle).

The LUT count moves by up to 150 between netlists that differ by a few gates, because the mapper restructures the two CRC trees and the word multiplexers differently. Registering the transmitter's change detectors, for example, took the count from 3460 to 3616 and was taken back; the FIFO copy gives 3608 with the same link RTL. The margin under 3,500 is therefore 40 LUTs of a figure that can move by more.

## Not met

The last run misses 167 MHz on `rx_sclk` (135.7 MHz) through the FIFO library's full flag, so `scripts/ooc_link.sh` exits with status 1. `tx_sclk` passes or misses by a few MHz depending on placement because of the block RAM read. The first would be removed by a registered full flag in `pc_async_fifo`, the second by an output register option in `pc_ram_2p`. The frame outcome logic would then be next on `rx_sclk`, 2.5 MHz short. No run was made with a placement seed other than the default, and no hold analysis beyond nextpnr's own was made. The script was also seen to fail when its pin file was missing.
