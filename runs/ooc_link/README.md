# Host link out of context

`scripts/ooc_link.sh` synthesizes `host_link` with `link_phy_rx`, `link_phy_tx` and a PLL for the transmit edge clock (yosys `synth_ecp5 -nowidelut`), and places and routes it with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static`. The 19 link and oscillator pads take their sites from `constraints/pins.lpf` through a pre-pack script, because the I/O logic (DELAYF, IDDRX2F, ODDRX2F) can only be placed on a pin-constrained pad. The word clocks are constrained to 167 MHz and `core_clk` to 73 MHz. The script fails on a tool error, on any clock below its target, or on more than 3,500 LUTs or 6 block RAMs. With `OOC_SEED=N` it places with nextpnr seed N into `build/link/ooc-seedN`, and without it nextpnr's default seed is used.

Out of context nextpnr routes no clock on the global network. Every clock reaches its flip-flops through general routing, so the reports carry 0.4 to 3 ns of clock skew that the full design does not have. The figures below include it. The same skew makes nextpnr report hold violations in every run, 21 in the first run of the series below and 12 to 15 in its last, and nextpnr then exits with an error even where every clock meets its frequency.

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
| the same link RTL after the FIFO library registered its decoded pointers (commit `58f61ae`) | 3600 | 2384 | 6 | 162.3 | 160.8 | 119.4 |
| frame outcome registered as events, sequence compared at the third word | 3453 | 2411 | 6 | 162.8 | 166.2 | 138.3 |
| responses back to back with the RAM output registered, delay controls registered at the pads | 3588 | 2498 | 6 | 162.0 | 153.7 | 104.0 |
| staging half beat formed from the registered word roles, next frame picked a cycle ahead | 3613 | 2499 | 6 | 172.7 | 142.2 | 115.9 |
| transmitter frame ends flagged a cycle ahead | 3631 | 2503 | 6 | 157.9 | 173.5 | 116.3 |
| lane delay picked by a case, one header fetch for a prefetch and a response | 3448 | 2503 | 6 | 160.1 | 165.4 | 130.7 |
| lane centre registered before it loads the step count | 3583 | 2510 | 6 | 166.9 | 162.8 | 134.1 |
| CRC compared on every word | 3591 | 2510 | 6 | 173.7 | 170.4 | 130.2 |
| sequence distance registered before it is classified, transmitter decisions on a registered link state | 3562 | 2526 | 6 | 185.4 | 165.8 | 121.1 |
| distance to the written responses registered | 3422 | 2534 | 6 | 168.7 | 176.4 | 126.0 |

Up to the row of the FIFO change, the transmit figure moved by about 10 MHz between runs with the placement, because its worst path was the replay buffer's output into a flip-flop:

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

The FIFO library is shared, so it was not changed here. It has since registered its decoded pointers, which took this path away (row of commit `58f61ae`). To see what the link's own logic reaches, the same flow was run with a copy of the FIFO in `build/link/exp2` whose write side registers the converted read pointer, which only makes the full flag one cycle more cautious. Those runs found six more paths of the link's own, each fixed in turn: the reset net to the delay-line controls (3.3 ns of routing and 2.9 ns of skew), the per-lane match into the observation counters, the word classification of the lane check, the staging ring's write address, the alignment state machine's timer comparisons and the frame-end compare. With the copy and the last RTL, `rx_sclk` reaches 164.5 MHz, limited by the frame outcome logic (seven LUT levels into the re-acknowledge toggle).

The LUT count moves by up to 150 between netlists that differ by a few gates, because the mapper restructures the two CRC trees and the word multiplexers differently. Registering the transmitter's change detectors, for example, took the count from 3460 to 3616 and was taken back; the FIFO copy gives 3608 with the same link RTL. The margin under 3,500 is therefore 40 LUTs of a figure that can move by more.

## Frame outcome, alignment and transmitter

The rerun of the unchanged link after the FIFO change gave 162.3 MHz on `rx_sclk` and 160.8 MHz on `tx_sclk`. The receive path was the frame outcome: the registered CRC verdict, the sequence class and the per-word bad-header test combined into the bad-frame and replay-request logic and on into the clock enable of the replay-request flag, eight LUT levels.

```
ERROR: Max frequency for clock  'rx_sclk': 162.26 MHz (FAIL at 167.00 MHz)
  clk-to-q  0.40  link.rx.align.runs.raddr_..._TRELLIS_FF_Q_2        Q
  logic     0.18  link.rx.bad_now_LUT4_Z                              F
  logic     0.18  link.rx.nak_sent_TRELLIS_FF_Q_DI_LUT4_Z             F
  setup     0.00  link.rx.duplicate_..._TRELLIS_FF_Q                  CE
  1.65 ns logic, 4.51 ns routing
```

The receiver now registers the outcome of a frame as events (accept, duplicate, overrun, control frame, bad frame, replay request) in the cycle after the CRC word and applies them a cycle later. Only the staging ring's pointers still move in the first cycle, because back-to-back masked stores leave the ring exactly one entry of slack. The expected number therefore moves a cycle later, so the sequence distance is taken at the third word of a frame and classified at the fourth, which a four-word load still allows. The CRC compare runs on every word without an enable, and the staging half beat is formed every cycle from the registered word roles. Each fix uncovered the next path: the DELAYF controls, which now pass one more register placed beside the pads, the lane deskew, which selected its nibble through a subtraction and now uses a case, and the lane centre of the alignment, which is now registered before it loads the step count.

On `tx_sclk` the responses now follow each other (see the chapter Host link of the specification), and that rework registers the replay buffer's output before any logic, picks the next frame and flags the last word of a frame a cycle ahead, takes its decisions from a registered copy of the link state, and registers the distance between the written and the sent responses. The block RAM read into that register is still 4.26 ns of clock-to-out, so the out-of-context skew decides whether it or the frame choice limits the clock.

Last RTL, default seed:

```
ooc_link: LUT4 3422 of 3500, FF 2534, block RAM 6 of 6
ooc_link: Max frequency for clock  'tx_sclk': 176.40 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock  'rx_sclk': 168.66 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock 'core_clk': 126.04 MHz (PASS at 73.00 MHz)
rx_sclk:  clk-skew 0.30, link.rx.align.state to link.rx.align.state, seven LUT levels, 5.93 ns
tx_sclk:  clk-skew 0.56, frame choice through start_response into the frame word, six LUT levels, 5.67 ns
```

The same netlist placed with two other seeds:

| Seed | rx_sclk MHz | tx_sclk MHz | core_clk MHz | Hold violations |
|---|---|---|---|---|
| default | 168.7 | 176.4 | 126.0 | 15 |
| 2 | 185.0 | 180.4 | 132.6 | 12 |
| 3 | 179.4 | 169.4 | 112.1 | 13 |

Every hold violation of these runs sits behind 0.9 to 1.1 ns of negative clock skew on a general-routed clock, and the worst of the default-seed run has -0.26 ns of slack. Earlier RTL shows how little margin there is: with seed 2 the row "CRC compared on every word" gave 157.6 MHz on `rx_sclk` and 156.4 MHz on `tx_sclk`, and the row after it 167.0 and 162.8 MHz.

## Not met

The last RTL meets all three clocks and the LUT budget on three seeds, but `scripts/ooc_link.sh` still exits with status 1, because nextpnr fails on the hold violations that the out-of-context clock skew causes. No hold figure exists for the link inside the full design. `rx_sclk` has 0.2 ns of margin with the default seed, and the replay buffer's read into its register needs 4.26 ns of the 5.99 ns, so both word clocks can miss again after an unrelated change moves the placement. An output register in `pc_ram_2p` (the block RAM's own, REGMODE OUTREG) would remove the second. The LUT count moves by up to 200 between netlists of nearly the same RTL (3422 to 3631 in this series), so 78 LUTs of margin under 3,500 is not a safe margin either. The script was also seen to fail when its pin file was missing, and it failed on every clock miss of this series.
