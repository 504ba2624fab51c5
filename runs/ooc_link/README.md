# Host link out of context

`scripts/ooc_link.sh` synthesizes `host_link` with `link_phy_rx`, `link_phy_tx` and a PLL for the transmit edge clock (yosys `synth_ecp5 -nowidelut`), and places and routes it with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static`. The 19 link and oscillator pads take their sites from `constraints/pins.lpf` through a pre-pack script, because the I/O logic (DELAYF, IDDRX2F, ODDRX2F) can only be placed on a pin-constrained pad. The word clocks are constrained to 167 MHz and `core_clk` to 73 MHz. The script fails on a tool error, on any clock below its target, or on more than 3,500 LUTs or 6 block RAMs. With `OOC_SEED=N` it places with nextpnr seed N into `build/link/ooc-seedN`, and without it nextpnr's default seed is used. `OOC_OUT` moves both folders elsewhere. After the clock lines the script lists each hold violation that nextpnr shows, with its clock skew and its slack without that skew.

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
| short paths for the whole-design placement, a reset register per block (commit `ab93d83`) | 3639 | 2793 | 6 | 177.1 | 171.9 | 143.2 |
| lane deskew as a shifter, narrower lane and run state, one shared reset register (commit `9977a2f`) | 3299 | 2764 | 6 | 178.7 | 164.2 | 133.4 |
| CRC registers hold the CRC summed with the next word (commit `2b60c3e`) | 3368 | 2732 | 6 | 175.7 | 178.0 | 138.1 |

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

## Paths that stay short when the placement stretches

In the routed whole design (place-and-route record, run 11) both word clocks missed on paths with little logic and long routes: on `rx_sclk` from the deframer's word register through the CRC verdict and the sequence class into `accept` (3.05 to 5.69 ns on the first net), and on seed 2 from `copy_ptr` through the staging ring into the data input of the ingress block RAM (5.03 and 3.07 ns of routing); on `tx_sclk` from the `cross_ack` and `cross_limit` synchronizers through a fifteen-LUT Gray conversion. The receive logic was spread from column 5 to 117. The RTL now keeps every path whose ends can sit far apart to a register and one or two gates:

- The CRC verdict is registered with the last word, the sequence class is two flags and the frame end pointer is summed a cycle ahead, so `accept` is formed from registers only (three LUT levels into the commit pointer's enable, counted in the synthesized netlist) and only loads the commit pointer.
- A push register pairs the half beats in front of the ingress bridge, and the bridge has a registered full flag (`FULL_Q`, set at 511 beats, read pointer decoded in two registered steps). The block RAM data input is a register, its write enable and address one gate behind registers.
- The wide staging registers load whenever they are free, so their enables come from registers.
- The CRC tree alone loads `word`. A reset-free copy (`word_data`) feeds the staging data and the header fields.
- Crossed Gray counts wider than four bits are converted in two registered steps, and the transmitter registers the compares of the crossed numbers before its frame decision. The frame boundary and the picked frame kind are registers.
- The deframer, the alignment and the transmitter each release from a reset register of their own (`block_rst`, kept apart by a `keep` attribute), so the domain reset drives a few flip-flops and each wide reset net starts next to its block. A run between two of these changes showed the shared reset net as the worst `rx_sclk` path (3.83 ns from the synchronizer to a lane register).
- The alignment's state transitions read flags (last tap, last lane, last candidate, steps done, enough training words, the check's first five cycles) instead of compares, and the count of training words no longer saturates, since it cannot reach 255 in the 129 cycles of the check.

The Gray conversions and the FIFO library's decode were proved equal to the plain conversion with `yosys sat` for 4, 7, 10 and 16 bits and for `ADDR_W` 4 and 9, and the proof found a planted error in the nibble bound. Yosys's mapper still shares terms between bits, so the second conversion step maps to three LUT levels rather than one.

Both trees were placed and routed with five seeds (LUT4 3570 and FF 2534 before, LUT4 3639 and FF 2793 after, in every run):

| Seed | rx_sclk before | rx_sclk after | tx_sclk before | tx_sclk after | core_clk before | core_clk after | Hold violations before, after |
|---|---|---|---|---|---|---|---|
| default | 170.0 | 177.1 | 176.4 | 171.9 | 140.7 | 143.2 | 18, 29 |
| 2 | 185.3 | 184.3 | 171.5 | 172.8 | 121.3 | 131.8 | 60, 11 |
| 3 | 185.3 | 164.0 | 155.3 | 170.4 | 125.3 | 132.7 | 27, 68 |
| 4 | 170.8 | 174.8 | 165.5 | 169.0 | 130.8 | 136.3 | 28, 24 |
| 5 | 166.0 | 183.9 | 161.5 | 168.0 | 113.3 | 128.3 | 15, 21 |
| lowest | 166.0 | 164.0 | 155.3 | 168.0 | 113.3 | 128.3 | |

Frequencies are in MHz, the target is 167 MHz for the word clocks. `tx_sclk` now meets it on every seed (three of five missed before). `rx_sclk` misses on seed 3 by 3 MHz (one of five before, seed 5), on a path inside the alignment's sequencing (six LUT levels between two of its registers, 0.56 ns of clock skew).

The figures move by 10 to 15 percent with the seed and with changes that do not touch the worst path, because every out-of-context path carries up to 2.3 ns of clock skew. Intermediate netlists of this series gave 146.0 to 164.2 MHz on `rx_sclk`, limited by the alignment's sweep bookkeeping and the check's count, which the last two items above then shortened. A version that split the CRC into the word's share, registered a stage ahead, and the state's share cost 126 LUTs and was taken back.

```
ooc_link: LUT4 3639 of 3500, FF 2793, block RAM 6 of 6
ooc_link: Max frequency for clock  'tx_sclk': 171.88 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock  'rx_sclk': 177.12 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock 'core_clk': 143.23 MHz (PASS at 73.00 MHz)
ooc_link: hold posedge rx_sclk  slack -0.50 ns, clock skew -1.25 ns,  0.75 ns without the skew
ooc_link: 29 hold violations, 10 of them shown by nextpnr
```

### Hold violations

The out-of-context hold violations are not real. nextpnr promotes both word clocks to the global network out of context but routes them through general routing. Every violation shown in the ten runs of the table has 0.4 to 2.3 ns of negative clock skew and at least 0.40 ns of slack without it. nextpnr shows only the ten worst of 11 to 68, so the rest were not seen, but their negative slack is smaller. In the whole design the word clocks are on global buffers, and run 11 reports no hold violation on any clock. An attempt to route the word clocks on global buffers out of context, with DCCA cells in the wrapper of this script, made nextpnr's router stop on an assertion (`router1.cc:445`), so it was not kept.

### Whole-design placement

The whole design of commit e825424, with the link and SDRAM RTL of commit cc2011f in place of its own, was synthesized with `scripts/synth.sh` and placed with the command of `scripts/pnr.sh` and its region script, but not routed (`--no-route`), for seeds 1 and 4. That region script already has the transmit and SDRAM regions of the place-and-route record, run 13. The four placements of commit ba8c9b7 without those regions gave these estimates with the same seeds:

| Clock | Seed 1, ba8c9b7 | Seed 1, this tree | Seed 4, ba8c9b7 | Seed 4, this tree | Target |
|---|---|---|---|---|---|
| rx_sclk | 182.9 | 165.7 | 187.2 | 164.0 | 125 |
| tx_sclk | 116.2 | 121.2 | 117.7 | 148.0 | 125 |
| sdram_clk | 97.5 | 106.4 | 132.7 | 128.9 | 100 |
| core_clk | 52.8 | 48.7 | 48.0 | 44.0 | 55 |

Placement estimates are not routed figures, and the two trees differ in the regions and in other units, so the table does not separate this work from the regions. `tx_sclk` still misses after placement on seed 1. With `--no-route` nextpnr writes no path report, so the path behind that figure was not seen.

## Size under the budget

On commit `ab93d83` the link took 3,639 LUT4 against the budget of 3,500 (the default seed of that commit gave exactly the figures of the table above). To see where they went, `host_link` was synthesized with `synth_ecp5 -nowidelut -noflatten` and each module counted as nextpnr counts it, one per LUT4, two per CCU2C and six per distributed RAM (`TRELLIS_DPR16X4`, four RAM LUTs and two write LUTs):

| Block | LUT4 before | LUT4 after |
|---|---|---|
| `link_rx_align` | 876 | 687 |
| `link_core` | 523 | 523 |
| `link_tx` | 478 | 516 |
| `link_rx` without the alignment and its CRC | 408 | 382 |
| `pc_async_fifo` (ingress bridge) | 268 | 268 |
| `link_crc32`, two instances | 344 | 344 |
| Gray crossings | 141 | 141 |
| mailboxes | 29 | 29 |
| `host_link` itself and the block RAM wrappers | 37 | 37 |
| distributed RAM, staging ring and lane run state | 174 | 162 |
| total | 3,278 | 3,089 |

The alignment was the largest block, and its lane deskew alone took about 250 LUTs, measured by tying the deskew off. The `case` on the skew mapped to a seven-way multiplexer of about eight LUTs per bit. The changes, none of which moves a cycle or a decision:

- The deskew is a shifter of three steps (four, two and one bits), 16 two-input multiplexers a lane.
- A lane counts all its matches up to 16 and flags a second phase. A disagreement fails the lane anyway, so the count of all matches stands for the count of agreeing ones, and the five-bit saturating count with its two compares is gone.
- The run state of a lane keeps the best run's start, length and a flag for a run that reaches the last tap, instead of its end tap. The centre needs only whether the end is tap 127, and for a run from tap 0 the end equals the length. The state is 35 bits instead of 42 (nine distributed RAMs instead of eleven), and the `tap + 1` adder is gone.
- The skew of a lane, `(phase - a) mod 8 + (a mod 4)` on the arc, equals the low two phase bits plus four where they are below those of `a`. The borrow of that compare also gives the arc test, so the per-lane subtractor and adder are gone. All 64 pairs of phase and candidate were checked against the old arithmetic in Python.
- The deframer's idle and training word flags were the same compares as the alignment's whole-word flags of the check, in the same cycle. The alignment now exports them.

The nine-line reset register of `link_rx`, `link_rx_align`, `link_tx` and `sdram_ctrl` is now one cell, `rtl/lib/pc_block_reset.v`, with the same `keep` attribute. The flat netlist still has three separate reset flip-flops in the link (deframer, alignment and transmitter). `scripts/synth.sh` on commit `2b60c3e` keeps all four in the whole design (those three and the SDRAM controller's) and gives 43,704 LUT equivalents, 32,015 flip-flops and 138 block RAMs, against 43,975, 32,076 and 138 on commit `d3eccb6`. The map unit testbench shows the same 62,691 cycles in its trace phase as its record. `duplicates` on commit `ab93d83` listed the idiom as identical runs (`link_tx.v:45-53 ~ sdram_ctrl.v:120-128`, and the pairs of `link_rx.v`, `link_rx_align.v` and `link_tx.v` around it). On commit `9977a2f` no identical run between these four files is left. The pairs that remain are marked `shape` (port lists, state constants and the declarations around the one-line instance).

The flat count does not follow the sum of the modules, because the mapper's result moves with changes that leave the logic alone. The shared reset cell, which maps to the same three flip-flops as the copies, took the flat count from 3,287 to 3,409 on its own. A `DCCA` on each clock in the wrapper of a trial moved it from 3,299 to 3,422, and the CRC change below took 21 LUT4 off the modules but added 69 to the flat count. The margin of 132 LUT4 on commit `2b60c3e` is about the size of the largest such move seen in this series (123), so a few gates of unrelated change can use it up.

Commit `9977a2f` carried these changes and the shared reset cell (3,299 LUT4). It met `rx_sclk` on five seeds (175.1 to 195.1 MHz) but missed `tx_sclk` on the default seed (164.2 MHz) and on seed 3 (166.3 MHz), although the transmit RTL was unchanged but for the reset cell. The default seed's path was the replay buffer's block RAM straight into `ram_word`. Seed 3's ran into the transmitter's CRC register through the CRC tree, five LUT levels (4.53 ns) behind 1.48 ns of clock skew. Both CRC registers now hold the CRC summed with the word that enters it next (`mixed` is `crc ^ word`). The update becomes `mixed <= M(mixed) ^ next_word` for the CRC matrix `M`, so the loop is the matrix alone and the next word joins at its last level. The transmitter forms `crc` again for its CRC slot from `mixed ^ word_q`, a gate it had anyway, and the receiver's check becomes an all-ones test of `mixed`, so its word register is gone. Both are equal to the old registers in every cycle from reset on, and the link unit testbench's frame and response CRC error cases pass. The per-block count above includes this change (`link_rx` 402 to 382). The `link_crc32` row still counts its data port, which both instances now tie to zero, so the flat netlist has fewer.

Commit `2b60c3e`, five seeds (LUT4 3,639 and FF 2,793 before, 3,368 and 2,732 after, 6 block RAMs, in every run). The before columns are those of the table in the section above:

| Seed | rx_sclk before | rx_sclk after | tx_sclk before | tx_sclk after | core_clk before | core_clk after | Hold violations before, after |
|---|---|---|---|---|---|---|---|
| default | 177.1 | 175.7 | 171.9 | 178.0 | 143.2 | 138.1 | 29, 13 |
| 2 | 184.3 | 185.8 | 172.8 | 177.5 | 131.8 | 143.2 | 11, 12 |
| 3 | 164.0 | 191.4 | 170.4 | 170.6 | 132.7 | 141.0 | 68, 20 |
| 4 | 174.8 | 191.5 | 169.0 | 161.4 | 136.3 | 142.9 | 24, 12 |
| 5 | 183.9 | 195.9 | 168.0 | 188.9 | 128.3 | 138.9 | 21, 79 |
| lowest | 164.0 | 175.7 | 168.0 | 161.4 | 128.3 | 138.1 | |

`rx_sclk` meets 167 MHz on every seed, with 8.7 MHz to spare on the worst. `tx_sclk` misses on seed 4 only, and its worst path on seeds 3 and 4 is the block RAM output, with no logic at all:

```
ooc_link: LUT4 3368 of 3500, FF 2732, block RAM 6 of 6
ERROR: Max frequency for clock  'tx_sclk': 161.37 MHz (FAIL at 167.00 MHz)
ooc_link: Max frequency for clock  'rx_sclk': 191.53 MHz (PASS at 167.00 MHz)
  clk-skew  1.04  1.04 Net tx_sclk (91,22) -> (91,25)
  clk-to-q  4.26  5.31 Source link.replay.mem.0.0.DOB5
  routing   0.89  6.20 Net link.ram_rdata[23] (91,22) -> (91,25)
  setup     0.00  6.20 Source link.tx.ram_word_TRELLIS_FF_Q_23.M
```

The block RAM's clock-to-out leaves about 0.7 ns for the route and the skew at 167 MHz, so this path passes or fails with the placement. It needs the block RAM's own output register (DP16KD `REGMODE_B` set to `OUTREG`), which `pc_ram_2p` does not offer and Yosys does not infer. In the whole design the word clock is on the global network and its target is 125 MHz.

Every hold violation shown in the five runs has 0.57 to 2.22 ns of negative clock skew and at least 0.41 ns of slack without it, the worst slack being -0.47 ns. nextpnr shows 10 of 12 to 79 per run. A trial with a `DCCA` on each of the three clocks in the wrapper and `--router router2` failed to route `core_clk` (`Failed to route arc 0.0 of net 'core_gclk'`) and was not kept.

Commit `2b60c3e` passes the link unit testbench (35 passed, 400.2 MB/s of response payload between control frames, 389.1 MB/s with the 9 control frames), the CRC testbench (11 passed), lint, and the cases `smoke`, `dr01_clock_loss` (retrained 98.8 us after the clock's return), `dr11_link_reset_ingress` and `rv04_word_slip_retrain` under Verilator. The txnmap unit testbench (the same 62,691 cycles in its map testbench's trace phase as its record) and the regbus unit testbench, whose source lists now name the reset cell, pass on it too. Commit `9977a2f` passed the link tests and the cases as well. With the receiver's `mixed` register fed the word a cycle late (`word_data` for `aligned_word`), in a copy of the tree, the link unit testbench reported 17 failed checks, from the initial training on, before it was stopped at 6.6 ms of simulated time (the link never comes up, since no host control frame passes its CRC), so it sees a fault in the new CRC structure.

## Replay buffer output register

Seed 4 of commit `2b60c3e` missed `tx_sclk` on the replay buffer's block RAM output into `ram_word` (above). `pc_ram_2p` now has an `OUTPUT_REG` parameter, and the replay buffer sets it (commit `e9549a6`). Yosys maps no register into a DP16KD, so under synthesis the wrapper instantiates DP16KD cells in their 512 x 36 mode with `REGMODE_A` and `REGMODE_B` set to `OUTREG`, and in simulation it adds a register behind the read data. The transmitter's `ram_word` register is gone, because the block RAM's register takes its place, so the read still takes three cycles and no transmitter timing changes. The Trellis timing database (speed 8) gives 0.68 to 0.74 ns of clock-to-out for a registered port, against 4.07 to 4.26 ns without.

`make ooc-link` on commit `080f43e` (before) and `e9549a6` (after), default seed and `OOC_SEED=4`, each from an exported tree:

| Seed | Commit | LUT4 | FF | tx_sclk | rx_sclk | core_clk | Hold violations |
|---|---|---|---|---|---|---|---|
| default | 080f43e | 3,368 | 2,732 | 178.0 | 175.7 | 138.1 | 13 |
| default | e9549a6 | 3,393 | 2,660 | 213.3 | 181.4 | 139.7 | 16 |
| 4 | 080f43e | 3,368 | 2,732 | 161.4 (miss) | 191.5 | 142.9 | 12 |
| 4 | e9549a6 | 3,393 | 2,660 | 197.8 | 187.7 | 135.0 | 19 |

The figures of commit `080f43e` repeat those of `2b60c3e` exactly. After the change the worst `tx_sclk` path of seed 4 is the frame choice, from a link-state register through `start_response` into the word multiplexer, four LUT levels and 3.94 ns of routing in 5.06 ns:

```
ooc_link: Max frequency for clock  'tx_sclk': 197.75 MHz (PASS at 167.00 MHz)
  clk-skew  0.36  Net tx_sclk (91,30) -> (94,24)
  logic     0.18  link.tx.start_response_LUT4_Z.F
  setup     0.00  link.tx.word_next_LUT4_Z_12_C_TRELLIS_FF_Q.DI
  1.12 ns logic, 3.94 ns routing
```

`scripts/check_dp16kd.sh` now maps a 512 x 72 memory with `OUTPUT_REG` beside the other shapes and compares it two cycles after each read. It passes (15,053 reads), fails with `DP16KD_BREAK=1`, and failed with a copy of the model whose port B output register was left out (5,046 of 15,053 reads differ). Its first run failed on every read of the new shape, because the cells' write enable ignored `wbe`, which the behavioural model honours. The link unit testbench passes on commit `e9549a6` (35 passed, 400.2 MB/s of responses between control frames). The mode's silicon behaviour was not checked on hardware. The wrapper assumes that in the 36-bit mode port B's clock, `OCEB` and `RSTB` drive the register of both halves, as the PDPW16KD primitive has one `REGMODE`, and the project's DP16KD model stops a simulation whose two settings differ in that mode.

## Received number for the host time-out

The Host interface told the host to resend from the acknowledged number after a timeout of its own. The buffer holds acknowledgements for about 2 ms across an erase, and the host partner's 16,384 words are 131 us, so it timed out 39 times in `rate_block_boundary` on commit `3c02997` and resent 3,938 frames that the device had already received and dropped as old (`runs/tb_cases`, the `rate_block_boundary` run of that commit). `rate_sustained` showed 16 time-outs on commit `5d11904`.

Every device control frame now carries the received number in word 2, bits 31:16: the receive domain's expected number, crossed to `tx_sclk` as a Gray count, and the acknowledged number outside Up. The host's timer runs only while a request it sent is beyond the received number, restarts when either number moves, and resends from the received number (Host interface, section Your obligations). The device's control frame every 200 words bounds the time until a request is counted at about 240 words. The host partner's timer is now 1,024 words.

The message model took the rule first without a repeated control frame and stopped on a stuck state after 112,315 states: the host had sent up to its credit limit, the core had taken both requests, and the control frame with the new limit was lost. With the host's timer held, nothing repeated it. The model now sends a control frame again after a lost one, which stands for the RTL's interval. Runs with rumur 2025.02.02, two threads, `cc -O2 -mcx16`:

| Run | States | Seconds | Result |
|---|---|---|---|
| `link_messages`, commit `080f43e` | 3,864,536 | 134 | pass |
| `link_messages`, received number, no repeat | 112,315 | 1 | stuck state |
| `link_messages`, commit `42ac3fa` | 7,606,928 | 244 | pass |
| `link_broken6_timeout` (one thread) | 868 | 1 | caught, deadlock |
| `link_broken7_received` (one thread) | 14,778 | 1 | caught, deadlock |

`bash model/murphi/run.sh '^link'` (the link runs of `make model`, four threads) on the same model: `link_messages` passes with 7,606,928 states in 184 s, under the five-minute limit, variants 1 to 4, 6 and 7 are caught as before (1 s each), and variant 5 is caught on the progress property after 7,605,686 states in 152 s. The pipeline model was not changed and not run.

Variant 7 counts a request dropped for a gap as received. Its trace loses request 0, takes request 1 as a gap, loses the replay request and leaves the host with its timer held.

Top-level cases on commit `42ac3fa` and again on commit `753775c`, whose RTL and testbench are those of the last commit of this series (Verilator, `JOBS=2`). Both runs gave the same figures, here from the link line of each log:

| Case | Result | Frames sent | Replays | NAKs | Time-outs |
|---|---|---|---|---|---|
| `link_lost_last_request` | pass | 221 | 2 | 0 | 2 |
| `dr05_burst_rate` | pass, 400.0 MB/s into the buffer | 1,585 | 0 | 0 | 0 |
| `rate_sustained` | pass, 308.0 MB/s to flash | 16,610 | 0 | 0 | 0 |
| `dr11_burst_no_replay` | pass | 344 | 0 | 0 | 0 |
| `smoke` | pass | 22 | 0 | 0 | 0 |
| `short_mixed` | pass | 261 | 40 | 2 | 0 |
| `dr01_clock_loss` | pass | 133 | 25 | 2 | 0 |
| `dr11_link_reset_ingress` | pass | 116 | 8 | 0 | 0 |
| `rv04_word_slip_retrain` | pass | 76 | 19 | 2 | 1 |

The time-out of `rv04_word_slip_retrain` falls in a word slip, while the host receives no good control frame. `rate_block_boundary` was not run (about 40 minutes), so its time-outs across the erases are still to be seen.

`link_lost_last_request` drops the last store of a burst and later the last load, each with nothing behind it. Each was resent once by a time-out, and nothing else was replayed, because the resend starts at the received number. The same case with the host partner's timer set to 10^9 words, in an exported tree with a 6 ms limit, failed: 100 of 101 stores acknowledged, no load sent, 0 time-outs, and four failed checks (case finished, every request acknowledged, responses arrived, loads sent). The link unit testbench checks the received number of every control frame in Up against the acknowledged number and the requests made (36 passed, up to 123 ahead of the acknowledged number). The host partner's self-test passes (12 passed, one time-out on its dropped last frame). The reference model's link tests pass (15), among them a break check with a device that counts gaps as received, after which the lost request is never resent.

The received-number crossing costs 51 LUT4 and 96 flip-flops out of context (default seed, commit `42ac3fa`: 3,444 LUT4 of 3,500, 2,756 FF, `tx_sclk` 184.7, `rx_sclk` 185.5, `core_clk` 127.9 MHz, 37 hold violations, each positive without its clock skew). The margin under the budget is now 56 LUT4, less than the mapper's noise of about 125. The same netlist with three other seeds:

| Seed | tx_sclk | rx_sclk | core_clk | Hold violations |
|---|---|---|---|---|
| default | 184.7 | 185.5 | 127.9 | 37 |
| 2 | 169.5 | 171.5 | 145.4 | 22 |
| 3 | 179.6 | 179.4 | 140.8 | 46 |
| 4 | 202.7 | 166.0 (miss) | 126.5 | 14 |

Seed 4 missed `rx_sclk` on a path inside the alignment from its tap counter into the delay-line step controls, five LUT levels behind 1.25 ns of out-of-context clock skew. The change does not touch that logic, and seed 3 of commit `ab93d83` missed on the alignment in the same way. The worst `tx_sclk` path of seeds 2 and the default is the frame choice into the transmit word, not the block RAM. Every hold violation shown on seeds 2 to 4 has at least 0.40 ns of slack without its clock skew.

## Control interval and response order

On an idle link the device's control frames started 204 words apart, against the control interval of 200 words (Host interface, Linking). `link_tx` compared `since_control` with `CONTROL_INTERVAL`, and the result then passed `interval_due`, `control_due`, the registered pick and the frame boundary, one cycle each. The compare now runs at `CONTROL_INTERVAL` less 4 (commit `82ae183`).

With loads answered at random spacing, control frames came up to 256 words apart with two load responses between them. `next_frame` let a response go ahead of a due control frame while `last_control` was set, but `last_control` changed only at the boundary that the pick was made for, so inside a response it still described the frame before. After a control frame and an idle stretch, a response chosen near the end of the interval was followed by a second one. The pick now reads `sending_control`, a registered copy of `state == S_CONTROL`, so a response goes ahead only when the pick is made inside a control frame (commit `2d40be9`). The host link chapter of the specification derives the new bounds: 200 words on an idle link and 235 with one response and its header fetch ahead of the control frame.

The spacing was measured start to start at the host receiver of the link unit testbench, in exported trees, with a check that is not part of these commits and a phase of 60 pairs of loads whose responses the core model held for 0.8 to 2.4 us:

| RTL | Gaps measured | Longest, no response between | Longest, responses between | Result |
|---|---|---|---|---|
| `9b6f86e` | 2,471 | 204 | 256 (two responses) | 37 passed, 2 failed |
| `82ae183`, interval only | 2,481 | 200 | 256 (two responses) | 38 passed, 1 failed |
| `2d40be9`, both | 2,555 | 200 | 232 | 39 passed |

On `82ae183` ten gaps of 236 to 256 words carried two responses, all in the phase of late loads. The 235-word case (a response that needs a prefetch, chosen in the last cycle before the due flag) was not met by this stimulus, so the bound rests on the derivation.

The spacing check of the host partner and the link unit testbench (limits of 203 words with no response between and 238 with one) and the case `link_response_interval` (commits `832f0c7`, `68e6562` and `aa18edb`) were run on top of this RTL in exported trees:

| RTL | Run | Result | Longest gap, no response and with responses |
|---|---|---|---|
| `2d40be9` | `smoke` | pass, 16 checks | 200, 232 |
| `2d40be9` | `short_mixed` | pass, 16 checks | 200, 232 |
| `2d40be9` | `dr11_burst_no_replay` | pass, 17 checks | 200, 204 |
| `2d40be9` | `link_response_interval` | pass, 17 checks, 10,900.9 us | 200, 230 |
| `2d40be9` | `tb/unit/link/run.sh` | pass, 37 checks | 200, 204 |
| `82ae183` | `link_response_interval` | pass, 17 checks, 10,900.9 us | 200, 230 |

`link_response_interval` failed on `9b6f86e` with 204 and 239 words. It passes on `82ae183`, where the second fault is still present, so neither it nor the host partner's check shows that fault. Only the late load pairs of the unit testbench above did (256 words on `82ae183`).

`bash tb/unit/link/run.sh` on commit `2d40be9` passes (36 passed, the CRC testbench 11 passed). `tb/run_cases.sh verilator` with `JOBS=2` on the same commit passes `smoke` (15 checks), `short_mixed` (15), `dr01_clock_loss` (16), `dr11_burst_no_replay` (16) and `model_link_lost_tail` (16):

| Case | Frames sent | Replays | NAKs | Time-outs | Resend timer, words |
|---|---|---|---|---|---|
| `smoke` | 22 | 0 | 0 | 0 | 50 |
| `short_mixed` | 261 | 40 | 2 | 0 | 111 |
| `dr01_clock_loss` | 133 | 25 | 2 | 0 | 107 |
| `dr11_burst_no_replay` | 344 | 0 | 0 | 0 | 84 |
| `model_link_lost_tail` | 16 | 2 | 0 | 1 | 1,025 |

`bash scripts/ooc_link.sh` on commit `2d40be9`, default seed:

```
ooc_link: LUT4 3301 of 3500, FF 2756, block RAM 6 of 6
ooc_link: Max frequency for clock  'tx_sclk': 187.62 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock  'rx_sclk': 169.15 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock 'core_clk': 123.62 MHz (PASS at 73.00 MHz)
ooc_link: 30 hold violations, 10 of them shown by nextpnr
```

Against commit `42ac3fa` (3,444 LUT4, `tx_sclk` 184.7, `rx_sclk` 185.5 MHz, 37 hold violations), the pick stays registered and `tx_sclk` keeps its margin. Its worst path runs from the link status synchronizer through the frame choice into the transmit word register, four LUT levels in 5.33 ns, 4.03 ns of it routing. The LUT4 count fell by 143, a little more than the largest move of about 125 that the mapper has made on its own in this series, and `link_tx` was not counted alone. `rx_sclk`, whose logic did not change, fell by 16 MHz with the placement, to 2 MHz above its target. The script exits with status 1 on the hold violations, and each of the ten shown is positive without its clock skew (0.41 to 0.98 ns). Other seeds were not run.

## Deframer start at alignment

BAD_FRAMES could rise by one when the receiver aligned. In the first cycle with `aligned` high, the header decode stage still held the word deskewed in the cycle before, but `header_bad`, `hunt_bad`, the CRC start in `mixed` and the deframer's frame start and hunt took `aligned` of the current cycle. A word from before the alignment that was no header counted a bad frame, and one that looked like a header started a frame that then failed its CRC. The decode stage now registers `aligned` beside its word (`header_aligned`), and those places read it (commit `300cba2`). `aligned` falls only with the domain reset, so only the first aligned cycle changes. The deframer starts with the first word presented while `aligned` is high.

The link unit testbench does not meet the fault, because each of its 9 alignments has a training word in the header stage. A probe outside the repository forced the header stage of the first aligned cycle of every alignment, with a word that is no header (`0x60045765`) or with a store header, on `a86c8a5` (before) and `300cba2` (after). The count is of `bad_frame` pulses within 40 cycles of an alignment, and BAD_FRAMES is the testbench's final figure:

| Word in the header stage | Pulses before | Pulses after | BAD_FRAMES before | BAD_FRAMES after | Checks before, after |
|---|---|---|---|---|---|
| `0x60045765` | 9 | 0 | 26 | 17 | 38 passed, 38 passed |
| store header | 10 | 0 | 27 | 17 | 38 passed, 38 passed |
| none | not counted | not counted | 17 | 17 | 38 passed, 38 passed |

The injected store header before the change also caused 2 more response replays and 2 duplicate responses at the host, which no check of the testbench flagged. Without injection the unit testbench (38 passed, CRC 11 passed) and the cases `smoke` (16 checks, 8,341.5 us), `short_mixed` (16, 14,868.0 us, 261 frames, 40 replays, 2 NAKs) and `dr01_clock_loss` (17, 2,766.3 us, relink 98.8 us) give the same figures before and after. `make lint` passes.

`make ooc-link` (about 40 s a run) with the default seed and seeds 2 to 4. Frequencies are in MHz:

| Seed | rx_sclk before | `300cba2` | `740e073` | tx_sclk before | `300cba2` | `740e073` | core_clk `740e073` | Hold violations before, `740e073` |
|---|---|---|---|---|---|---|---|---|
| default | 169.2 | 188.3 | 184.7 | 187.6 | 184.8 | 171.2 | 128.9 | 30, 21 |
| 2 | 167.1 | 180.1 | 178.0 | 171.1 | 184.5 | 207.1 | 133.1 | 71, 17 |
| 3 | 173.2 | 165.0 (miss) | 171.0 | 177.7 | 165.5 (miss) | 193.1 | 125.9 | 19, 23 |
| 4 | 175.2 | 181.4 | 168.8 | 188.3 | 180.1 | 185.4 | 136.2 | 22, 45 |

LUT4 was 3,301 before, 3,439 on `300cba2` and 3,290 on `740e073`, with 2,756, 2,757 and 2,757 flip-flops. Commit `740e073` only moves `header_aligned` into an always block of its own, the same logic. In the hierarchical netlist (`synth_ecp5 -noflatten`) `link_rx` went from 282 to 278 LUT4 with the first form, so the 138 of the flat count were the mapper's, as in the earlier rows of this record. The seed-3 misses of `300cba2` were on the staging ring pointers and in `link_tx`, neither of which the change touches.

```
ooc_link: LUT4 3290 of 3500, FF 2757, block RAM 6 of 6
ooc_link: Max frequency for clock  'tx_sclk': 171.17 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock  'rx_sclk': 184.71 MHz (PASS at 167.00 MHz)
ooc_link: Max frequency for clock 'core_clk': 128.90 MHz (PASS at 73.00 MHz)
ooc_link: 21 hold violations, 10 of them shown by nextpnr
```

The worst `rx_sclk` path of `740e073` is now the staging ring's pointers (`entry_ptr` and `copy_ptr` through the ring-full carry into `entry_ptr` or `commit_ptr`) on the default seed and seed 4, 5.4 and 5.9 ns with 0.3 and 0.7 ns of clock skew. `header_aligned` is on neither. Seed 4 keeps 1.8 MHz. Every hold violation shown is positive without its clock skew (at least 0.41 ns). The script exits with status 1 on them, as before. The probe is not a test of the project, and no case of the top-level testbench retrains with a frame on the wire at the alignment, so the fault is not covered in CI by this work.

## Not met

`scripts/ooc_link.sh` still exits with status 1 on every seed, because nextpnr fails on the hold violations that the out-of-context clock skew causes (see above). The LUT count is under the budget (3,290 of 3,500 on commit `740e073`). `tx_sclk` met 167 MHz on seed 4 once the replay buffer's output register was on. `rx_sclk` misses on seed 4 of commit `42ac3fa` by 1 MHz on the alignment's step controls (above). The worst `rx_sclk` path of every run is inside the alignment (its sequencing into the read of a lane's run state, into the delay-line step controls, or the centre computed from the run state), all local to the block. The script was also seen to fail when its pin file was missing, and it failed on every clock miss of this series.
