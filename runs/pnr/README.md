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

## Runs 2 and 3: router2, seed 1

Inputs: run 2 the tree at commit 2e15fa0 (47,719 LUT equivalents, 127 block RAMs), run 3 the tree at commit 7c2cf96, which adds the asynchronous FIFO change. Both used the static placer and router2. Placement estimates improved, with core_clk at 47.59 MHz (run 2) and 51.90 MHz (run 3). Router2 fell from about 78,000 overused wires to a floor of 14,000 (run 3) and 19,400 (run 2) after ten iterations, then rose again, so both were stopped. Router2 does not converge on this design.

## Runs 4 to 6: router1, placer settings

| Run | Netlist | Placer | core_clk placed | rx_sclk placed | sdram_clk placed | Router after | Overused wires |
|---|---|---|---|---|---|---|---|
| 4 | commit 583b1ed (no_rw_check, 46,371 LUT equivalents, 53,169 TRELLIS_COMB) | static | 47.90 MHz | 90.67 MHz | 70.50 MHz | 136,000 iterations, 27 min | 272 |
| 5 | as run 3 | static | 51.90 MHz | 106.06 MHz | 73.39 MHz | 82,000 iterations, 47 min | 382 |
| 6 | as run 3 | heap, `--placer-heap-beta 0.7` | 51.82 MHz | 85.43 MHz | 81.14 MHz | 207,000 iterations, 50 min | 449 |

tx_sclk (162.6 to 182.7 MHz), flash_clk (76.2 to 83.2 MHz) and usb_clk (111 to 141 MHz) met their targets after placement in every run. None of the three router1 runs had converged when this record was written: each hovered between about 200 and 500 overused wires. No routed timing report and no hold figure exists yet, so no clock is reported as met after routing.

The picture of run 4 was replaced by that of run 11. The static placer spread the design over the whole device in both.

## Cause and what follows

The congestion has not been located with a routing report; the following is reasoned from the design. The buffer reaches the eight channels through 128-bit write and read buses, 2,048 wires each way, and the channels sit at their I/O banks on the left, top and right edges while the 96 buffer block RAMs spread over the middle. The selector and scheduler keep per-slot, per-stripe and per-die state in parallel (9,647 LUTs against a 5,000 budget), and sdram_clk and rx_sclk paths cross the same region. The next changes are to narrow each channel's data path to 32 bits (a channel takes one byte per 20 ns), to place each channel and its I/O in a region near its bank with nextpnr's placement constraints, and to give the trace SDRAM client and the link receiver's frame logic another register stage.

At 13:17, when this record was last written, runs 4, 5 and 6 were still routing: run 4 at 180,000 iterations, run 5 at 156,000 and run 6 at 304,000, each still with several hundred overused wires. They end with the session, so none of them produced a routed timing report.

## Run 7: router2 congestion maps, seed 1

Input: the tree at commit 58f61ae (46,371 LUT equivalents with wide-LUT multiplexers), static placer, router2 with `--router2-heatmap`, stopped after seven router iterations once the maps had shown where the overuse sits. The placement estimate repeated run 4 (core_clk 47.90 MHz). Overuse summed per net and grouped by unit:

| Unit | Iteration 2 | Iteration 7 |
|---|---|---|
| `buffer_banks` (slot banks, read bus, write data) | 19,864 | 6,896 |
| `buffer_stripe` (accumulators, fold) | 9,772 | 4,633 |
| ONFI codecs, all eight | 20,383 | 2,189 |
| `buffer_sched` | 6,491 | 1,776 |
| `buffer_reads` | 4,295 | 1,022 |
| all nets | 104,832 | 24,938 |

The congestion map by coordinate has one hot band across the whole width at rows 40 to 47, which holds the block RAM row at row 46. The nets that stay overused are the 16 slot banks' read data into the 16:1 read multiplexer (`bank_rdata`, `rd_q`), the six accumulators' read data into their 6:1 multiplexer (`acc_rdata`, `acc_q`) and the write data that fans out to every bank. The codecs' Chien search and multiplier nets (`found_q`, `chien.term`, `prod`) are dense early but mostly resolve.

What followed: the 16 slot banks share one write address and one read address, so they become one memory of 8192 beats that maps to 8192 x 2 block RAM slices with no read multiplexer and no write fan-out, and the accumulators become one memory too.

## Run 8: without wide-LUT multiplexers, router1, seed 1

Input: the same tree synthesized with `synth_ecp5 -nowidelut`: 40,426 LUT4 and no PFUMX or L6MUX21, against 41,695 LUT4, 5,134 PFUMX and 679 L6MUX21 with them. Packing gives 51,902 TRELLIS_COMB (53,169 before). The placement estimate improves:

| Clock | Target MHz | Run 4 placed MHz | Run 8 placed MHz |
|---|---|---|---|
| core_clk | 55 | 47.90 | 56.02 |
| rx_sclk | 125 | 90.67 | 106.11 |
| tx_sclk | 125 | 182.65 | 117.94 |
| sdram_clk | 100 | 70.50 | 90.44 |
| flash_clk | 50 | 76.18 | 82.44 |
| usb_clk | 60 | 115.13 | 117.74 |

Router1 was stopped after 72,000 iterations with 209,000 arcs still in its queue, falling by about 2,000 every 10,000 iterations, so it would not have finished. `scripts/synth.sh` now passes `-nowidelut`.

## Run 9: one slot memory, router2, seed 1

Input: the tree of commit a7db6d7 with the 16 slot banks replaced by one 8192 x 128 memory, the change that commit 80f3f1f then made in the tree; synthesized without wide LUTs: 43,205 LUT equivalents, 127 block RAMs, 50,003 TRELLIS_COMB after packing. Static placer, router2 with congestion maps, stopped at iteration 53.

| Clock | Target MHz | Placed MHz |
|---|---|---|
| core_clk | 55 | 58.12 |
| rx_sclk | 125 | 83.19 |
| tx_sclk | 125 | 140.23 |
| sdram_clk | 100 | 60.79 |
| flash_clk | 50 | 89.29 |
| usb_clk | 60 | 118.86 |

Router2 fell from 61,232 overused wires to 700 by iteration 24 (run 7 had 11,927 at iteration 7 and never went below 14,000) and then stayed between 700 and 820 up to iteration 53. At iteration 53 the map shows one hot spot, about 32 columns wide around the block RAM row at row 46, and the nets left are the accumulators' (`acc_q`, `acc_rdata`, `folded`: 493 of 1,638 overuse), then the scheduler's and the loads' channel multiplexers. Router1 on the same placement still had 148,000 arcs queued after 148,000 iterations and was stopped.

What followed: the six accumulators become one memory, as the slot banks did, so that the fold reads and writes one block RAM column set without a 6:1 multiplexer. The rx_sclk and sdram_clk paths are being pipelined in the link receiver and the trace capture SDRAM side.

## Run 10: the first complete route, seed 1

Input: commit 524a47c (one slot memory, the rebuild engine, the pipelined link receiver, the SDRAM and ONFI pin-layer changes, six separate accumulators), synthesized without wide LUTs: 44,792 LUT equivalents, 133 block RAMs, 8 MULT18X18D. Static placer, router2 with congestion maps, the command of `scripts/pnr.sh` apart from the maps. Packing gave 51,590 TRELLIS_COMB (61 percent), 29,028 flip-flops, 237 I/O and 2 PLLs.

Router2 converged: 61,731 overused wires at iteration 1, none at iteration 108, 841 s of routing. This is the first placed and routed whole design. nextpnr exited with an error because four clocks miss their targets:

| Clock | Target MHz | Placed MHz | Routed MHz | Result |
|---|---|---|---|---|
| core_clk | 55 | 47.68 | 47.53 | missed |
| rx_sclk | 125 | 110.49 | 120.98 | missed |
| tx_sclk | 125 | 144.11 | 105.37 | missed |
| sdram_clk | 100 | 92.69 | 95.79 | missed |
| flash_clk | 50 | 82.71 | 61.63 | met |
| flash_clk_capture | 50 | 89.72 | 123.58 | met |
| usb_clk | 60 | 121.52 | 98.28 | met |

nextpnr reported no hold or min-time violation. Worst paths after routing:

```
core_clk  21.04 ns  core.buffer.reads.rb_line -> MULT18X18D -> buffer_front -> buffer_sched pos_q (17 LUT levels) -> buffer_reads rq_next   6.34 ns logic, 14.70 ns routing
tx_sclk    9.49 ns  core.link.cross_limit.sync.chain -> Gray to binary -> cross_limit.dst_count                                             3.10 ns logic, 6.39 ns routing
rx_sclk    8.26 ns  core.link.rx.word -> carry chain -> core.link.rx.accept                                                               1.29 ns logic, 6.97 ns routing
sdram_clk 10.44 ns  core.sdram.map_cmd_fifo pop -> trace readout_fifo hand_next carry chain                                              2.19 ns logic, 8.24 ns routing
```

The core_clk path starts in the rebuild engine, whose slot index arithmetic (`AW * e5` with a variable `e5`) Yosys built as eight MULT18X18D, although the requirements allow none; commit 3c472f8 picks those fields by constant indices. The link and SDRAM paths are short in logic and long in routing: the static placer spreads each domain across the die (host link cells from column 6 to 118, `scripts/floorplan_report.py`).

What followed: the accumulators became one memory (commits 189a2e1, 1a55114), the multipliers were removed (commit 3c472f8), and the release run places and routes commit 3c472f8 on four seeds.

## Run 11: release flow on four seeds, commit 3c472f8

`make pnr-seeds SEEDS="1 2 3 4"` in a clean clone of commit 3c472f8 (one slot memory, one accumulator memory, the rebuild engine without multipliers, PLL B for usb_clk), `scripts/pnr.sh` with the static placer and router2, no allow-fail option. Synthesis: 42,756 LUT equivalents (38,204 LUT4 and 2,276 CCU2C), 29,207 flip-flops, 135 block RAMs, no multiplier. Packing: 49,518 TRELLIS_COMB (59 percent), 28,912 TRELLIS_FF, 766 TRELLIS_RAMW, 135 DP16KD, 237 I/O, 3 PLLs, 0 MULT18X18D.

Seeds 1 to 3 routed in 18 to 19 minutes each (router2 converged at iterations 82, 86 and 94, 324 to 341 s of routing). Seed 4 placed with core_clk at 49.57 MHz and sdram_clk at 77.17 MHz and did not converge: its overuse grew from about 2,500 wires at iteration 50 to 5,238 at iteration 64. nextpnr exited with an error on every routed seed because clocks miss. `scripts/timing_summary.py` over the routed seeds:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 55.00 | 50.77 | 45.07 | 54.32 |
| rx_sclk | 125.00 | 122.53 | 112.91 | 111.74 |
| tx_sclk | 125.00 | 110.35 | 122.03 | 106.39 |
| sdram_clk | 100.00 | 98.12 | 96.49 | 89.44 |
| flash_clk | 50.00 | 63.47 | 67.14 | 59.19 |
| flash_clk_capture | 50.00 | 123.95 | 145.82 | 102.08 |
| usb_clk | 60.00 | 102.33 | 104.12 | 97.09 |
| hold violations reported | | 0 | 0 | 0 |

Every worst path is mostly routing:

```
seed 1 core_clk  19.70 ns  buffer_front s3_kind -> byte-valid map read address (bv_beat 6.69 ns net)   2.73 logic, 16.97 routing
seed 2 core_clk  22.19 ns  buffer_front s4_kind -> fv_en (4.78 ns net) -> buffer_reads r0_data enable    2.19 logic, 20.00 routing
seed 3 core_clk  18.41 ns  trace table_ch -> push_record                                              3.54 logic, 14.87 routing
seed 1 rx_sclk    8.16 ns  link_rx word -> decide_good (3.05 ns net) -> accept                         1.29 logic, 6.87 routing
seed 1 tx_sclk    9.06 ns  link cross_ack Gray sync -> binary -> dst_count                              3.10 logic, 5.97 routing
seed 1 sdram_clk 10.19 ns  sdram cur_rd -> cur_row enable                                               2.19 logic, 8.00 routing
```

Seed 1's placement was the picture of this record until run 14. The static placer spreads every domain: the link receive logic runs from column 5 to 117 toward the transaction layer, and the buffer's front, scheduler and loads cover rows 30 to 90 (`floorplan.txt`, doc/floorplan.rst).

What followed: the link's Gray counts are converted by one XOR reduction per bit, and `constraints/floorplan.py` keeps the receive domain and the ingress FIFO beside bank 7 (commit 54065bf, run 12). The core_clk paths need registers on the byte-valid read address and enables and on trace capture's event path, which are not built.

## Run 12: receive-domain region and Gray conversion, seed 1

`make pnr SEED=1` in a clean clone of commit 54065bf (run 11's tree with the erase logic of commit bbab2e4, the trace capture and SDRAM controller changes of commit 058e6da, the link's per-bit Gray conversion and `constraints/floorplan.py`). Synthesis: 43,218 LUT equivalents, 137 block RAMs, no multiplier. The floorplan script put 3,563 cells in the receive region.

| Clock | Target MHz | Run 11 seeds 1 to 3, placed | Run 12, placed |
|---|---|---|---|
| rx_sclk | 125 | 102.1 to 110.5 | 156.59 |
| tx_sclk | 125 | 131.2 to 144.1 | 131.15 |
| sdram_clk | 100 | 77.2 to 95.7 | 95.68 |
| core_clk | 55 | 45.1 to 54.3 | 46.70 |

The region lifts rx_sclk well clear of its target after placement. Router2 did not converge on this placement: overuse fell to 694 wires at iteration 30 and then grew to 5,043 at iteration 54, when the run was stopped for the end of the working session. Run 11's seed 4 diverged the same way without the region, so the divergence is not shown to come from it. No routed figure exists for this tree.

## Run 13: regions for every interface domain, seed 1, and four seeds without them

Input: commit ba8c9b7 (the tree of run 12 with the row manager's and scheduler's last changes), synthesized once: 38,654 LUT4, 2,288 CCU2C, 29,522 flip-flops, 137 block RAMs. Four seeds ran `scripts/pnr.sh` with the receive region of run 12 alone, and a fifth run (seed 1) added a region for the link's transmit domain (columns 84 to 125, rows 4 to 40, 1,071 cells) and one for the SDRAM controller, map cache, USB bridge and trace readout FIFO (columns 92 to 125, rows 42 to 93, 3,455 cells). The machine ran other work at a load of 30 to 60 throughout.

| Clock | Target MHz | Four seeds, placed | Regions, placed | Regions, routed |
|---|---|---|---|---|
| core_clk | 55 | 46.43 to 52.81 | 47.11 | 39.07 |
| rx_sclk | 125 | 159.31 to 187.16 | 162.63 | 142.71 |
| tx_sclk | 125 | 116.24 to 158.15 | 129.89 | 128.95 |
| sdram_clk | 100 | 84.88 to 132.68 | 98.94 | 109.29 |
| flash_clk | 50 | 83.33 to 85.30 | 76.59 | 58.82 |
| flash_clk_capture | 50 | 109.15 to 120.57 | 139.31 | 177.24 |
| usb_clk | 60 | 110.56 to 121.85 | 107.68 | 102.67 |

With the three regions router2 converged smoothly (61,207 overused wires at iteration 1, 132 at iteration 20, none at iteration 88, 1,316 s of routing), and rx_sclk, tx_sclk and sdram_clk met after routing for the first time, together with the flash, capture and USB clocks. No hold violation was reported. The four seeds without the two new regions were stopped after 45 minutes of routing: seed 2 fell to 22 overused wires at iteration 85 and then rose to 315 by iteration 179, and seeds 1, 3 and 4 were still above 2,000 after 16 to 26 slow iterations.

core_clk is the one clock left. Its worst path after routing starts at the core reset and runs through logic, not through a reset pin:

```
core_clk 25.59 ns  core_rst (5.18 ns net) -> channel 0 core_bridge_rst (9.47 ns net) -> channel 1 chan_ready
                   -> scheduler erase pick ep_ch -> sa_valid -> issue -> sc_pad -> flight_lla_b write enable
                   -> issue_fl -> fl_count enable                                 2.19 ns logic, 23.40 ns routing
```

Each channel's `chan_ready` and `cmd_ready` are a combination of the reset and of registers, and the scheduler takes them through ten LUT levels spread over 30 columns in one cycle.

What followed: `constraints/floorplan.py` keeps the three regions; `scripts/pnr.sh` writes the routed netlist and an SDF, from which `scripts/slack_report.py` lists every failing endpoint of each clock, because nextpnr names only the worst one.

## Run 14: three regions, and timing-driven rip-up in the router

Input: commit b8ddd89 (the tree of run 13 with the row state kept through a register-requested core reset, trace capture's registered event inputs and the registered SDRAM and link paths; the buffer timing work and the ONFI ready change came later), synthesized once: 39,019 LUT4, 2,216 CCU2C, 30,906 flip-flops, 138 block RAMs. `make pnr-seeds SEEDS="1 2 3"` with the three regions of `constraints/floorplan.py`, and seed 1 once more with `--tmg-ripup`, nextpnr's timing-driven rip-up in router2. The machine ran other work at a load of 20 to 80.

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 1, `--tmg-ripup` |
|---|---|---|---|---|
| core_clk | 55 | 45.58 | 51.62 | 55.04 |
| rx_sclk | 125 | 160.82 | 160.98 | 160.82 |
| tx_sclk | 125 | 149.57 | 139.63 | 145.03 |
| sdram_clk | 100 | 118.69 | 103.87 | 118.69 |
| flash_clk | 50 | 61.38 | 59.92 | 59.04 |
| flash_clk_capture | 50 | 127.81 | 156.59 | 127.81 |
| usb_clk | 60 | 87.10 | 99.84 | 88.00 |
| failing core_clk endpoints (`slack_report.py`) | | 490 | 148 | 0 |
| router2 iterations, routing time | | 98 | 96 | 123, 1,020 s |

The run with `--tmg-ripup` is the first in which every clock meets its target: nextpnr exited 0 after 3,794 s, with no hold violation reported, and `ecppack --compress` wrote a 1,428,288-byte bitstream from it. Its core_clk slack is 0.01 ns, so the margin is nil. Seed 2 did not converge (963 overused wires at iteration 131, rising) and was stopped. Utilization: 50,189 TRELLIS_COMB (60 percent), 30,611 TRELLIS_FF, 764 TRELLIS_RAMW, 138 of 208 DP16KD, no MULT18X18D, 237 I/O, 3 PLLs. Its placement was the picture of this record until run 18.

Without the rip-up, the failing core_clk endpoints fall into two families (`slack.txt` of seeds 1 and 3):

```
seed 1  core.buffer.front -> core.buffer.reads      418 endpoints, worst -3.76 ns  s4_mask -> r0_data enable
seed 1  core.buffer.front -> core.g_channel[*]       70 endpoints, worst -1.84 ns  s4_mask -> read_ids pop
seed 3  core.buffer.banks -> core.buffer.sched       92 endpoints, worst -1.19 ns  core_rst -> chan_ready -> cmd_spare enable
seed 3  core.buffer.banks -> core.g_channel[*]       14 endpoints, worst -0.78 ns  core_rst -> chan_ready -> id_table address
```

The second family starts at the core reset, which reached the scheduler as a term of each channel's `chan_ready` (commit 6e2b63a removes it). The first runs from the front's write stage through the loads' beat decision to the read data register enable and back into each channel's read FIFO. The worst paths of the other clocks on the rip-up run are 82 to 90 percent routing and have 1.1 to 1.8 ns of slack.

What followed: `scripts/pnr.sh` routes with `--tmg-ripup`. The release run places and routes the final commit on four seeds with it.

## Run 15: the buffer's registered memory inputs, the ONFI ready change and rip-up, three seeds

Input: commit d46daa5 (the buffer with every block RAM address and enable from a flip-flop, commits e809ec2 and 3551edf; the channel readies without the core reset, commit 6e2b63a; trace capture, link and SDRAM changes of this round; `scripts/pnr.sh` with `--tmg-ripup`), synthesized once: 39,564 LUT4, 2,223 CCU2C, 32,076 flip-flops, 138 block RAMs. `make pnr-seeds SEEDS="1 2 3"`, at a machine load of 5 to 45. Packing gave 50,756 TRELLIS_COMB (61 percent), 31,781 TRELLIS_FF, 764 TRELLIS_RAMW, 138 DP16KD, no MULT18X18D, 237 I/O, 3 PLLs.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 55 | 55.60 | 58.95 | 57.14 |
| rx_sclk | 125 | 166.67 | 164.20 | 169.49 |
| tx_sclk | 125 | 143.60 | 135.96 | 131.98 |
| sdram_clk | 100 | 118.71 | 112.54 | 120.80 |
| flash_clk | 50 | 58.94 | 56.68 | 54.60 |
| flash_clk_capture | 50 | 164.69 | 163.24 | 143.55 |
| usb_clk | 60 | 92.28 | 96.15 | 96.50 |
| router2 iterations, routing time | | 78, 672 s | 182, 860 s | 85, 701 s |

Every clock met its target on all three seeds, nextpnr exited 0 each time (1,468 to 1,839 s in all), and no hold violation was reported. The placement estimates of core_clk were 52.8 to 53.0 MHz, against 46.0 to 48.5 MHz for commit b8ddd89 in run 14, so the buffer and ONFI changes moved the placement and the rip-up recovered the rest. Seed 2's router took 182 iterations but converged.

## Run 16: release run of commit d3eccb6, four seeds

`make -j8 pnr-seeds rate netlist-sim fourstate` in a clean clone of commit d3eccb6 (the RTL of run 15 with loop variables renamed, which Yosys had reported as flip-flops driven against constants, and the host model's time-out change), at a machine load of 10 to 45. Synthesis: 39,533 LUT4, 2,221 CCU2C (43,975 LUT equivalents), 32,076 flip-flops, 138 block RAMs. Packing: 50,717 TRELLIS_COMB (61 percent), 31,781 TRELLIS_FF, 764 TRELLIS_RAMW, 138 DP16KD, no MULT18X18D, 237 I/O, 3 PLLs.

| Clock | Target MHz | Seed 3 | Seed 4 |
|---|---|---|---|
| core_clk | 55 | 55.70 | 54.60 |
| rx_sclk | 125 | 171.38 | 141.72 |
| tx_sclk | 125 | 155.50 | 131.37 |
| sdram_clk | 100 | 112.01 | 111.63 |
| flash_clk | 50 | 62.30 | 59.04 |
| flash_clk_capture | 50 | 156.35 | 142.98 |
| usb_clk | 60 | 89.84 | 95.30 |
| router2 iterations, routing time | | 80, 407 s | 105, 384 s |

Seed 3 met every clock (nextpnr exit 0 after 1,253 s, no hold violation); `ecppack --compress` wrote 1,440,024 bytes from it. Seed 4 missed core_clk by 0.13 ns on 20 endpoints, all on one path from channel 4's write-data FIFO pointer through the write-data ready into the scheduler's scan registers (34 pins). Seeds 1 and 2 placed core_clk at 53.71 and 55.94 MHz and were stopped after 40 minutes of routing: seed 1 had no overused wire but kept ripping up one failing arc for over 400 iterations, and seed 2 stood at 407 overused wires and 228 failing arcs at iteration 307. `scripts/pnr.sh` now stops nextpnr after two hours.

The crossing check on seed 3 (`scripts/check_cdc.py`) found every one of the 54 listed crossings and failed on one stage:

```
FAIL: first to second stage delay 4.20 ns of core.link.sync_tx_status.chain[0] over its limit 2.00 ns
check_cdc: FAIL, 1 problems
```

The placer had put `sync_tx_status`, a synchronizer into tx_sclk, beside the receive pads at columns 21 to 41, where its sources are. `constraints/floorplan.py` now puts the synchronizers into the transmit and receive domains in those domains' regions (commit 0e5f8d9, run 17).

## Run 17: synchronizers into the link domains in their regions, commit 0e5f8d9

`make pnr-seeds SEEDS="1 2 3 4"` in a clean clone of commit 0e5f8d9, whose RTL is that of commit d3eccb6, so the netlist of run 16 was kept (the flow's content check found the inputs of synthesis unchanged). Only `constraints/floorplan.py` differs from run 16: the synchronizers into tx_sclk and rx_sclk are in those domains' regions.

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 55 | 58.05 | 56.39 | 56.34 |
| rx_sclk | 125 | 176.71 | 192.72 | 149.75 |
| tx_sclk | 125 | 134.90 | 151.49 | 153.35 |
| sdram_clk | 100 | 114.89 | 115.69 | 117.44 |
| flash_clk | 50 | 63.76 | 59.42 | 64.93 |
| flash_clk_capture | 50 | 147.06 | 161.13 | 160.77 |
| usb_clk | 60 | 98.50 | 97.20 | 97.92 |
| core_clk slack, failing endpoints (`slack_report.py`) | | 0.95 ns, 0 | 0.45 ns, 0 | 0.43 ns, 0 |
| router2 iterations, routing time | | 132, 464 s | 61, 380 s | 98, 445 s |

Seeds 2, 3 and 4 met every clock with nextpnr exiting 0 after 1,172 to 1,302 s, and no hold violation was reported. Seed 1 did not converge (1,078 overused wires at iteration 112, rising) and was stopped. Utilization as in run 16. `ecppack --compress` wrote 1,436,064 bytes from seed 2. On seed 2 the worst core_clk path runs from channel 7's read identifier FIFO to the loads (2.38 ns logic, 14.85 ns routing), and the worst flash_clk path is inside channel 7's Chien search (2.73 ns logic, 12.95 ns routing).

The crossing check still failed, now by less: the first stage of `sync_tx_status` sat 2.01 to 2.50 ns from its second stage on every routed seed (limit 2.00 ns), one or two bits each, because the transmit region is 42 columns wide and the placer draws the first stage toward its sources on the left. Commit 33e6866 gives that synchronizer a box of 4 x 4 tiles beside the transmit logic (run 18).

## Run 18: a box for the link state's synchronizer, commit 33e6866

`make pnr-seeds SEEDS="1 2 3 4"` in a clean clone of commit 33e6866, with the netlist of run 16 kept as in run 17 (RTL unchanged since commit d3eccb6). Only `constraints/floorplan.py` differs from run 17: `sync_tx_status` has a box of 4 x 4 tiles (columns 110 to 113, rows 20 to 23) beside the transmit logic.

| Clock | Target MHz | Seed 1 | Seed 3 |
|---|---|---|---|
| core_clk | 55 | 56.55 | 57.08 |
| rx_sclk | 125 | 168.55 | 168.58 |
| tx_sclk | 125 | 149.50 | 128.19 |
| sdram_clk | 100 | 120.86 | 118.51 |
| flash_clk | 50 | 60.65 | 63.58 |
| flash_clk_capture | 50 | 150.83 | 153.61 |
| usb_clk | 60 | 96.76 | 98.79 |
| core_clk slack, failing endpoints (`slack_report.py`) | | 0.50 ns, 0 | 0.66 ns, 0 |
| router2 iterations, routing time | | 84, 389 s | 100, 412 s |

Seeds 1 and 3 met every clock, nextpnr exited 0 after 1,455 and 1,425 s, and no hold violation was reported. Utilization as in run 16: 50,717 TRELLIS_COMB (61 percent), 31,781 TRELLIS_FF, 764 TRELLIS_RAMW, 138 of 208 DP16KD, no MULT18X18D, 237 I/O, 3 PLLs. Seed 2 placed core_clk at 53.37 MHz and did not converge (2,480 overused wires at iteration 40); seed 4 was still legalising its placement after 40 minutes. Both were stopped when this record was written.

The crossing check passed on both routed seeds (`scripts/check_cdc.py`, all 54 listed crossings found, no unlisted crossing):

```
routed run build/pnr/seed1
          core_clk          flash_clk        pos -> pos      7.85     18.18  fifo, reset, two-flop, met
         flash_clk  flash_capture_clk        pos -> neg      1.62     11.59  phase, met
           rx_sclk            tx_sclk        pos -> pos      4.82      8.00  gray, handshake, met
stage core.link.sync_tx_status.chain[4] -> core.link.sync_tx_status.chain[10]: 1.11 ns, limit 2.00 ns
check_cdc: pass, 0 problems
```

`ecppack --compress` wrote 1,439,973 bytes from seed 1's configuration. Run 18 seed 1's picture was replaced by that of run 20.

## Run 19: registered channel readies, a command stage and a second transfer request entry

In run 18 every core_clk endpoint within 2.5 ns of failing started in an ONFI channel (`slack_report.py --near 2.5`): 916 endpoints on seed 1, 836 of them from channel 6 into the scheduler, and 770 on seed 3, 698 of them from channel 6 into the scheduler. Within 1 ns there were 18 endpoints on each seed. Two kinds of path made them. The write-data ready was a combination of the write-data FIFO's level, a carry chain from `wptr_bin`, and the scheduler took it through its transfer choice (`xf_want`, `xr`), the rebuild read choice (`xr_rb`) and the request register in the same cycle. `chan_ready`, a combination of the synchronized flash-side ready, went through the issue decision into the enables of the command registers of all eight channels, 100 bits each. No endpoint within 2.5 ns started or ended in the buffer's front stages or the byte-valid map, so those were left as they are.

```
run 18 seed 1  0.50 ns  g_channel[6].wdata_fifo.wptr_bin -> carry chain -> sched xf_want, xr, xr_rb -> request register   13 LUTs, 3.47 ns logic, 14.21 ns routing
run 18 seed 3  0.66 ns  g_channel[6].sync_to_core -> chan_ready -> sched issue -> cmd_id, cmd_op, cmd_spare enables
```

Commit 1c79bf9 registers `cmd_ready`, `wdata_ready` and `chan_ready` in the channel's core-side bridge. Each is set from the state of the next cycle, and because a FIFO level does not count a push of the same cycle, each needs room for two entries in the command, write-data and read identifier FIFOs. The flash reset is taken a cycle after its synchronizer, so that the readies see its next value, and the core side sees a flash reset three cycles after the flash side instead of two. Commit ca2dedb stages each channel command for a cycle, so the command registers load from flip-flops, and marks a channel busy (`cmd_held`) from the cycle after its command is chosen. It also adds a second entry behind the transfer request register, so the transfer and rebuild read choices no longer wait on the read ports' grants of the same cycle. A command reaches its channel a cycle later, which the rate cases do not show.

| Synthesis | Commit d3eccb6 (runs 16 to 18) | Channel readies only | Commit ca2dedb |
|---|---|---|---|
| LUT4 | 39,533 | 39,706 | 39,610 |
| CCU2C | 2,221 | 2,228 | 2,229 |
| LUT equivalents | 43,975 | 44,162 | 44,068 |
| flip-flops | 32,076 | 32,101 | 32,215 |
| block RAMs | 138 | 138 | 138 |

Commit 1c79bf9 synthesized to the counts of its column both before and after a wire was renamed in it. `check_util.py` passed on each.

The channel testbench counts cycles in which a registered ready is set while the channel could not take the command or the beat in that cycle. It counted 6, all at flash resets, before the flash side's ready was taken from its synchronizer output, and 0 after (`tb/unit/onfi/run.sh`, 7 passed). The buffer core testbench checks that a staged command meets an idle command register and that the two request entries never hold beats of one channel. The first check failed 2 times with the choices made on `cmd_valid` instead of `cmd_held`, and the second in every cycle from cycle 28,651 with the second entry loading the first entry's channel. `tb/unit/buffer/run.sh` passed all seven testbenches (core 358,247, 296,896 and 368,469 checks, Icarus 21,242). `smoke`, `short_mixed`, `dr05_burst_rate` (400.0 MB/s into the buffer), `dr07_rewrite_closed_incomplete`, `rv02_interleaved_streams`, `rate_sustained` (308.1 MB/s, as before) and `dr06_uncorrectable_open_stripe` passed on the RTL of commit ca2dedb.

`make pnr SEED=N` on commit ca2dedb, seeds 1 and 3 side by side, then 2 and 4, and 5 and 6, at a machine load of 10 to 16. The netlist of run 18, placed and routed again on seed 1 with the same flow as a control, gave the overuse of run 18 exactly (1,751 at iteration 10). The placement estimates of core_clk rose, but router2 did not converge on any seed:

| Seed | core_clk after placement, MHz (run 18) | Overused wires by router2 iteration | Outcome |
|---|---|---|---|
| 1 | 63.65 (55.50) | 3,210 at 10, 1,957 at 18, 3,377 at 32 | stopped, rising |
| 3 | 64.75 (54.84) | 3,119 at 10, 1,260 at 24, 3,495 at 40 | stopped, rising |
| 2 | 50.22 (53.37) | 3,835 at 10, 2,265 at 26, 2,991 at 32 | stopped, rising |
| 4 | 64.73 | 3,721 at 10, 2,238 at 19, 4,137 at 34 | stopped, rising |
| 5 | 56.37 | 3,425 at 12 | stopped for the runs below |
| 6 | 57.09 | 2,949 at 11 | stopped for the runs below |

On the same seeds the netlist of run 18 had 1,751 (seed 1) and 1,536 (seed 3) overused wires at iteration 10 and reached none at iterations 84 and 100. Overuse falls about half as fast on every placement of this netlist, so the changes of this run make the routing harder, and no routed timing, slack count or worst path after routing exists for them. The total wire length after placement is the same (333,988 and 339,027 against 336,783 and 334,586), and the unit boxes of `floorplan_report.py` moved by a few columns only.

To separate the two commits, the tree of commit 1c79bf9 (channel readies only) was synthesized (39,706 LUT4, 32,101 flip-flops) and placed and routed with the same flow. Seed 3 placed core_clk at 57.50 MHz, its overuse fell as in run 18 (1,509 at iteration 10, 829 at iteration 13) and router2 converged at iteration 109. The congestion therefore comes from the scheduler change, and commit 7596d83 reverts it, so the branch carries the channel readies alone. Seed 1 of that tree stayed in the placer's strict legalisation for over 30 minutes, as seed 4 of run 18 did, and was stopped. Seed 3 against run 18 seed 3:

| Clock | Target MHz | Run 18 seed 3 | Commit 1c79bf9, seed 3 |
|---|---|---|---|
| core_clk | 55 | 57.08 | 60.35 |
| rx_sclk | 125 | 168.58 | 164.96 |
| tx_sclk | 125 | 128.19 | 131.42 |
| sdram_clk | 100 | 118.51 | 119.67 |
| flash_clk | 50 | 63.58 | 66.41 |
| flash_clk_capture | 50 | 153.61 | 158.78 |
| usb_clk | 60 | 98.79 | 97.42 |
| core_clk slack, endpoints within 1 ns (`slack_report.py --near 1`) | | 0.66 ns, 18 | 1.61 ns, 0 |
| router2 iterations, routing time | | 100, 412 s | 109, 478 s |

nextpnr exited 0 after 1,229 s with no hold violation. The worst core_clk path now starts at channel 7's registered `chan_ready` and runs through the read command choice (`rq_taken`) and the issue decision into the enables of the command registers, the path that the reverted command stage removed:

```
commit 1c79bf9 seed 3  1.61 ns  g_channel[7] chan_ready (flip-flop) -> reads rq_taken -> sched issue -> cmd_id enable   20 pins, 2.02 ns logic, 14.55 ns routing
```

The cases of this record ran on commit ca2dedb. On the tree of commit 1c79bf9, whose buffer is that of commit d3eccb6, `smoke`, `dr05_burst_rate` (400.0 MB/s), `rv02_interleaved_streams` and `rate_sustained` passed with the ONFI unit testbenches. `rate_sustained` gave 308.0 MB/s against 308.1 MB/s before, 2,553.0 us against 2,552.4 us for its 96 lines, a fall of 0.6 us that the later readies and the later view of a flash reset may cause. `short_mixed`, `dr06_uncorrectable_open_stripe` and `dr07_rewrite_closed_incomplete` were not run on that tree.

Not run: the out-of-context buffer run, the crossing check and the bitstream, and seeds other than 3 of commit 1c79bf9 to the end. The channels' event path into the scheduler (`evt_valid` into the event pick, 1.37 ns on run 18 seed 1) is unchanged. Yosys merges the eight channels' new `flash_down` registers into one, as it does their `sync_down` synchronizers, so a register in channel 0 drives every channel's bridge reset and readies.

## Run 20: release run of commit b16ca87, four seeds

Input: commit b16ca87, which carries the registered channel readies of commit 1c79bf9 without the reverted command stage, the event counters, the smaller host link, the ONFI input-cell capture, reclaim and the erase rules of the buffer. `make pnr-seeds` in a clean clone, four seeds side by side beside the rate, coverage and netlist runs. A release run of commit af70c4d, started before it, ended without a routed seed when its machine was shut down; its placement estimates of core_clk were 53.67, 58.12, 58.61 and 60.36 MHz on seeds 1 to 4.

Synthesis (`make synth`, Yosys 653 s): 40,142 LUT4, 2,234 CCU2C, 44,610 LUT equivalents, 32,293 flip-flops, 138 block RAMs, 764 DPR16X4, 3 PLLs, no multiplier; `check_util.py` pass, and no conflicting-driver warning, which `scripts/synth.sh` now fails on. Pack: 51,388 TRELLIS_COMB of 83,640 (61 percent), 31,998 TRELLIS_FF, 764 TRELLIS_RAMW, 138 of 208 DP16KD, 237 I/O, 3 of 4 PLLs.

| Clock | Target MHz | Seed 1 | Seed 4 |
|---|---|---|---|
| core_clk | 55 | 63.23 | 60.62 |
| rx_sclk | 125 | 152.25 | 164.74 |
| tx_sclk | 125 | 150.60 | 125.66 |
| sdram_clk | 100 | 125.68 | 120.48 |
| flash_clk | 50 | 61.44 | 62.82 |
| flash_clk_capture | 50 | 160.36 | 156.10 |
| usb_clk | 60 | 94.69 | 95.56 |
| core_clk slack, failing endpoints (`slack_report.py`) | | 2.37 ns, 0 | 1.69 ns, 0 |
| router2 iterations, nextpnr time | | 88, 1,045 s | 104, 1,164 s |

Seeds 1 and 4 met every clock with no hold violation, and nextpnr exited 0. Seed 2 was still in the analytic placer (iteration 552) and seed 3's router2 fell to 67 overused wires at iteration 40 and then rose to 11,705 at iteration 286; `scripts/pnr.sh` stopped both at its two-hour limit. Seed 4's tx_sclk has 0.04 ns of slack. The worst core_clk path of seed 1 starts at channel 6's `run_next` and runs through the read request choice (`rq_next`) into the enable of the scheduler's command page register, 2.02 ns of logic and 13.80 ns of routing.

```
seed 1  2.37 ns  g_channel[6].chan.run_next -> buffer.reads.rq_next -> sched cmd_page enable
```

`make cdc SEED=1`: all listed crossings found, every bound met, no unlisted crossing (`check_cdc: pass, 0 problems`). `make bitstream SEED=1`: `ecppack --compress` exit 0. Seed 1's placement picture was drawn with `scripts/placement_png.py`; it has since been replaced by that of release 1.0 (run 22).

## Run 21: channel readies registered again beside the scheduler, one reset synchronizer per channel

Input: commit 6432c66 on top of commit 080f43e (RTL of commit b16ca87). Each channel sets `cmd_ready`, `wdata_ready` and `chan_ready` two cycles ahead and registers them a second time in `buffer_side` (`rtl/onfi/onfi_ready_stage.v`), whose 24 flip-flops `constraints/floorplan.py` keeps in a box of 4 x 4 tiles (columns 56 to 59, rows 50 to 53) by their `floorplan_region` attribute. Yosys names these registers after the nets they drive (`run_next_TRELLIS_FF_DI_Q_...`), so a name prefix found none of them, and the first start of this run stopped in the floorplan script. The stage clears the readies when the flash reset reaches the core side, so a ready never meets that cycle. The channel keeps its own copy for its bookkeeping, so no path inside the channel starts from across the die. Every ready keeps room for three FIFO entries. `pc_sync`, `pc_reset_sync` and `flash_down` carry keep, so the netlist holds 8 copies each of `reset_flash_side`, `sync_down` and `flash_down` where commit b16ca87 held one.

| Synthesis | Commit b16ca87 (run 20) | Commit 6432c66 |
|---|---|---|
| LUT4 | 40,142 | 40,038 |
| CCU2C | 2,234 | 2,345 |
| LUT equivalents | 44,610 | 44,728 |
| flip-flops | 32,293 | 32,379 |
| block RAMs | 138 | 138 |

`make pnr SEED=N`, seeds 1 to 3 side by side and seed 4 after the cases below, at a machine load of about 25. Placement estimates of core_clk were 60.34, 61.49 and 55.16 MHz on seeds 1, 2 and 4.

| Clock | Target MHz | Run 20 seed 1 | Run 20 seed 4 | Run 21 seed 2 |
|---|---|---|---|---|
| core_clk | 55 | 63.23 | 60.62 | 56.61 |
| rx_sclk | 125 | 152.25 | 164.74 | 154.01 |
| tx_sclk | 125 | 150.60 | 125.66 | 145.52 |
| sdram_clk | 100 | 125.68 | 120.48 | 117.63 |
| flash_clk | 50 | 61.44 | 62.82 | 65.07 |
| flash_clk_capture | 50 | 160.36 | 156.10 | 146.76 |
| usb_clk | 60 | 94.69 | 95.56 | 90.64 |
| core_clk slack, failing endpoints | | 2.37 ns, 0 | 1.69 ns, 0 | 0.52 ns, 0 |
| router2 iterations, nextpnr time | | 88, 1,045 s | 104, 1,164 s | 182, 2,784 s |

Seed 2 met every clock with no hold violation and nextpnr exit 0; its router2 held one overused wire from iteration 130 to 181. The other three seeds did not route. Seed 1's overuse fell to 149 at iteration 58 and rose to 1,410 at 121, and seed 4's fell to 430 at iteration 30 and rose to 2,210 at 61, both with timing failures among the rip-ups; seed 3 was still in the placer's strict legalisation more than an hour after its start. All three were stopped to end the run, before the two-hour limit of `scripts/pnr.sh`. Routability is therefore no better than in run 20 (2 of 4 seeds routed there), and the aim of three seeds meeting every clock with router2 converging on all four is not reached. The wire length after placement was 341,393, 339,561 and 352,342 on seeds 1, 2 and 4, against 333,988 to 339,027 in runs 18 and 19, and overuse at router2 iteration 10 was 1,828 on seed 2 and 2,931 on seed 4 (1,751 and 1,536 in run 18). No run separates the stage, its box and the kept synchronizers, so the cause of the divergence is open. The channel readies no longer make the worst paths. Every core_clk endpoint within 1.5 ns lies in the read beat capture of the buffer's loads, from `cap_pseudo_q` through the channel pick (`ch_pick`, `cap_next`) into the queue entries' load enables, with one net of 7.06 ns from `cap_pseudo_q`, a flip-flop 6 tiles from its first load. The worst path from the stage runs from channel 7's `chan_ready` copy into the enables of the command registers at 2.20 ns, and the event path (channel 7's `evt_valid` into the event pick) at 1.83 ns:

```
run 21 seed 2  0.52 ns  reads.cap_pseudo_q -> cap_q -> ch_pick -> cap_next -> entry[1].copy[1].load   24 pins
run 21 seed 2  1.83 ns  g_channel[7].chan.evt_valid -> sched ev_id
run 21 seed 2  2.20 ns  g_channel[7] buffer_side chan_ready -> sched cmd_page, cmd_spare enables      20 pins
```

Of the 24 stage flip-flops, 19 were placed in the box on seeds 1 and 2 and 16 on seed 4. The channels' `cmd_ready` copies of channels 0 to 4 lay up to 5 tiles outside, which nextpnr allowed although the region constrains them. The 184 loads of the stage sit around column 49, row 68 (10 to 90 percent in columns 43 to 56, rows 55 to 73), so the box lies at the upper right edge of its loads.

The crossing check on seed 2 passed (`scripts/check_cdc.py`, 55 listed crossings, `reset_flash_side` and `sync_down` found 8 times each), and it now measures the stage to stage net of every reset synchronizer: 35 of the 35 listed instances, worst 1.19 ns against 2.00 ns (`core.link.reset_rx`). Its self-test caught all 7 planted faults, the new one with "reset synchronizer stage delay 1.59 ns of g_onfi_io[5].io.capture_hold[0] over its limit 0.50 ns". The crossing list of commit b16ca87 fails on the new netlist with "8 instances carry a crossing, the list says 1" for both rows.

The ONFI unit testbenches passed on commit 6432c66 (7 passed, no registered ready set while the channel could not take it, 8,704 write beats at each corner). With a planted fault that kept the write-data ready set after its beat was taken, the channel testbench failed with 1,739 early readies at each corner and 1,761 under Icarus. `smoke`, `short_mixed`, `dr05_burst_rate` (400.0 MB/s into the buffer) and `rate_sustained` (308.1 MB/s over 96 data lines in 2,552.9 us, against 308.0 MB/s and 2,553.0 us on commit b16ca87) passed on commit 6432c66 under Verilator, and the same four on commit 851f661 with the same figures.

The worst path of seed 2 starts at `cap_pseudo_q` in the buffer's loads, a flip-flop with 154 loads that selects the 128-bit capture data and also steers the channel pick, so a copy for the pick alone is the likely next step. Not run: seeds other than 1 to 4, the netlist and four-state runs, the bitstream, and the out-of-context runs.

## Run 22: release 1.0, commit af2f2d7, four seeds

`make pnr-seeds` in the release run (`scripts/release.sh` from a clean clone, build folder empty), started at 01:40 beside the coverage, rate, out-of-context and netlist runs at a load average of 10 to 17. The netlist is the release's synthesis: 46,172 LUT equivalents and 32,816 flip-flops, against 44,728 and 32,379 in run 21, with the erase, reclaim, parity copy forward, fill rebuild, trace records and received-number work merged, and the kept copy of `cap_pseudo_q` that takes the 128-bit capture mux off the net that limited run 21.

No seed routed. Router2's overuse fell and then rose again on every seed, and seeds 1, 3 and 4 were stopped by hand at 02:33, after 50 to 72 iterations with rising overuse, to give their cores to the coverage run. Seed 2 was left to run until 02:46 and stopped by hand as well, its overuse still rising.

| Seed | core_clk after placement | Wire length after placement | Router2 when stopped |
|---|---|---|---|
| 1 | 53.87 MHz | 364,569 | iteration 72, 5,422 overused wires, rising |
| 2 | 54.95 MHz | 368,043 | iteration 88, 5,268 overused wires, rising; stopped by hand at 02:46 |
| 3 | 53.16 MHz | 374,184 | iteration 54, 5,645 overused wires, rising |
| 4 | 60.19 MHz | 364,293 | iteration 50, 5,001 overused wires, rising |

Runs 18 and 19 placed with 333,988 to 339,027 of wire length, and run 21 with 339,561 to 352,342, so the wire length has grown by about 8 percent since run 19 while the LUT count grew by about 3 percent. Three changes since run 20 can add wire: the channels' ready stage in a box of its own (run 21 found only 16 to 19 of its 24 flip-flops placed inside it, away from their 184 loads), the eight unmerged reset synchronizers, and the new buffer logic. No run separates them, and none of them was changed after this run. The placement estimate of core_clk is below 55 MHz on three seeds, so the paths that run 21 moved off the channel boundary are back at the limit. Its placement picture was replaced by that of run 24 (`placement_trace_region.png`), the floorplan of release 1.1.

Not run on this commit for want of a routed seed: the crossing check, the bitstream, and the routed timing of every clock.

## Run 23: where release 1.0 runs out of wires

Input: the release netlist of commit af2f2d7 (the synthesis of run 22), placed and routed with the command of `scripts/pnr.sh` on seed 1, with router2's heat maps (`--router2-heatmap`) and a dump of every net's bounding box before routing. The control reproduced run 22's seed 1 exactly: core_clk 53.87 MHz after placement, a wire length of 364,569, and overuse that fell to 431 wires at iteration 30 and rose to 3,079 at iteration 66, when the run was stopped.

The overuse is not spread over the die. Summed over iterations 20 to 66 (`scripts/congestion_report.py`), 84 percent of it lies in columns 32 to 63 and rows 32 to 55, around the block RAM row 46 and left of the middle, and the worst tiles are (46, 44) and (48, 44) with 14 to 16 overused wires each. The cells placed in columns 42 to 52 and rows 40 to 52 are the scheduler, the core side of channels 0 to 3 (read FIFO, beat register, command FIFO input), the buffer's read beat capture and trace capture's command table and channel taps. By net group, the overuse belongs to the channel interface and to what taps it:

```
   4306   5.1 %  buffer.reads.cap_data       read beat capture
   4143   4.9 %  trace.lookup_pick           trace command table lookup
   3816   4.5 %  core.ing_beat               ingress beats into the transaction layer
   3005   3.5 %  trace.table_pick
   2530   3.0 %  channel.rdata_fifo
   2215   2.6 %  trace.misc_record
   2096   2.5 %  core.evt_id                 channel events
   1756   2.1 %  core.cmd_spare              channel commands
   1723   2.0 %  trace.cmd_fields_q          trace taps of the channel commands
   1396   1.6 %  trace.evt_fields_q          trace taps of the channel events
```

Trace capture registers 49 bits of every channel's command and 13 bits of every event (496 flip-flops) and looks each command up in its own table, so it adds a second load to each of those buses in the place where they are already densest. These taps were already in run 21's netlist. Release 1.0 added 1,348 LUT4 and 437 flip-flops to that netlist, mostly in the buffer, whose logic is placed in the same middle of the die. Reset nets are not a cause: `core_rst` (7,563 loads) carries 0.8 percent of the overuse. The eight flash-side reset synchronizers all sat at column 28, row 25, beside the source of the flash reset, so each drove its channel's 307 flash-side loads from there, but those nets run along the top and left edges, away from the congested area.

Two of the three suspected causes were then changed alone on seed 1:

| Seed 1, release netlist | Wire length after placement | core_clk after placement | Overused wires at router2 iteration 10, 20, 30 |
|---|---|---|---|
| release floorplan (control) | 364,569 | 53.87 MHz | 2,190, 659, 431 (3,079 at 66) |
| without the ready stage box | 355,064 | 55.54 MHz | 2,520, 1,296, 1,431 |
| without the box, each channel's codec, sequencer and flash-side reset synchronizer in a box beside its pads | 356,350 | 51.79 MHz | 2,145, 806, 1,033 |
| the box kept, each channel's flash side boxed | | | still in strict legalisation after 25 minutes, stopped |

Both changes shorten the wire but route worse, and the hot spot stays at the block RAM row 46 (it moved to columns 56 to 79 with the channel boxes). The ready stage box therefore helps rather than harms, and the unmerged synchronizers are not what congests the router. The wire length is not the measure of routability here, since the placement with the shortest wire routed worst. All three runs were stopped once their overuse rose.

## Run 24: trace capture beside the SDRAM

Input: the release netlist of run 22 and the floorplan of commit bb41537, in which `core.trace.` joins the `sdram` region (columns 92 to 125, rows 42 to 93, 7,453 constrained cells instead of 3,366). `scripts/pnr.sh route` on seeds 1 to 4 side by side, and seed 5 half an hour later, at a machine load of 30 to 36 on 15 cores, with heat maps.

| Seed | Wire length after placement | core_clk after placement | Overused wires at iteration 20, 30, 50 | Lowest overuse | When stopped |
|---|---|---|---|---|---|
| 2 | 370,216 | 54.14 MHz | 346, 161, 71 | 23 at iteration 142 | iteration 382, 341 overused, 66 timing failures, rising |
| 3 | 365,189 | 57.21 MHz | 514, 279, 114 | 64 at iteration 107 | iteration 247, 866 overused, 333 timing failures, rising |
| 1 | | | | | in strict legalisation for 50 minutes |
| 4 | | | | | in strict legalisation for 50 minutes |
| 5 | | | | | in strict legalisation for 20 minutes |

On the two seeds that placed, the overuse fell far below that of run 22 (seed 2 there: 467, 326 and 327 at iterations 20, 30 and 50, then rising; seed 3: 1,122 and 822 at iterations 20 and 30), and the middle of the die no longer congests. It did not reach zero. Over iterations 150 to 202 of seed 2, 94 percent of the remaining overuse lay in columns 88 to 111 and rows 40 to 55, the corner of the new region nearest the scheduler, where the placer packed trace capture's command lookup and record logic against the region's edge:

```
    685  13.4 %  trace.misc_record
    661  13.0 %  trace.table_pick
    609  11.9 %  trace.lookup_pick
    321   6.3 %  trace.cmd_fields_q
    207   4.1 %  channel.cmd_ready
```

From iteration 108 (seed 3) and 123 (seed 2) on, core_clk arcs began to fail, and the timing-driven rip-up then raised the overuse again on both seeds. Seed 2 placed core_clk at 54.14 MHz, below its 55 MHz. Every run was stopped at 06:24 to write this record. The static placer stayed in its strict legalisation on seeds 1, 4 and 5, as on single seeds of runs 18 and 21, where it had no trace region. Whether the larger region makes this more likely was not separated.

The region moves the congestion but does not yet remove it, so the aim of three seeds of four with every clock met is not reached and no routed timing exists for this floorplan. The next step is a region that gives trace capture more room toward the middle (its cells used 3,718 of about 14,000 LUT sites of the region, but a corner of it), or a narrower tap of the channel buses in trace capture itself. Not run: the crossing check and the bitstream (no routed seed), the out-of-context runs apart from the ONFI channel.

### Bitstream and crossing check without a routed seed

`make bitstream` and `make cdc` now choose the best seed routed from the current netlist and constraints (`scripts/timing_summary.py --best`), or the seed given as `SEED=N`, and never start place and route. `scripts/pnr.sh` writes the SHA-256 of the netlist, both LPF files and the floorplan into `inputs.sha256` of the run and deletes the last configuration before it starts. Checked on a scratch build folder:

| Build folder | `make bitstream` |
|---|---|
| no netlist | `timing: FAIL, build/picktest/synth/pocono_top.json missing`, exit 2 |
| run 21's routed seed 2 without an input record, seed 3 unrouted | `seed 2 not usable, no record of its inputs`, `FAIL, no routed seed of the current netlist`, exit 2 |
| seed 2 recorded against another netlist | `seed 2 not usable, placed and routed from another netlist`, exit 2 |
| seed 2 recorded against this netlist | `seed 2 routed, every clock met, smallest margin 2.9 percent`, `ecppack` exit 0 |
| the same, `SEED=3` | `FAIL, no routed seed of the current netlist in build/picktest/pnr (seeds 3)`, exit 2 |
| the five seeds of this run | `seed N not usable, routing did not finish` for each, exit 2 (`make bitstream` and `make cdc`) |

Run 24's placement picture was replaced by that of run 26.

## Run 25: release 1.1 (commit d9a9cdb), and routing without the timing-driven rip-up

Input: the release run's netlist of commit d9a9cdb (45,476 LUT equivalents, 33,110 flip-flops, 52,528 TRELLIS_COMB after packing), with trace capture in the SDRAM region and its narrowed channel taps, placed and routed by `make pnr-seeds` in the release run at a machine load of 25 to 45. Seed 1 was placed and routed once more beside it from the same netlist with `TMG_RIPUP=0`, which leaves out `--tmg-ripup`.

| Seed | core_clk after placement | Overused wires at router2 iteration 10, 20, 30, 40, 50, 60 | Stopped |
|---|---|---|---|
| 1 | 52.74 MHz | 2,173, 822, 1,130, 1,548, 2,261, 2,856 at 55 | at iteration 57, rising |
| 2 | 48.14 MHz | not routed | after placement, to free a core |
| 3 | 50.43 MHz | not routed | after placement, to free a core |
| 4 | 51.07 MHz | 2,467, 655, 538, 751, 1,321, 2,438 | at iteration 61, rising |
| 1 without `--tmg-ripup` | 52.74 MHz | 2,173, 822, 1,130 (the same as seed 1) | at iteration 31, rising |

The overuse turned upward at iterations 20 to 30 on both routed seeds while router2 still counted no failing arc (`tmgfail=0` up to iteration 50), and the run without the rip-up repeated seed 1's overuse wire for wire. The divergence is therefore congestion alone; the rip-up of failing arcs is not its cause, and `--tmg-ripup` stays in the flow.

The placement estimate of core_clk fell by about 2 MHz against release 1.0 on every seed. The buffer's out-of-context run of the same commit gives the likely reason: 66.54 MHz against 73 (78.2 MHz on release 1.0), its worst path 15.03 ns of which 12.29 ns routing, 29 steps from the restage queue's read pointer (`sched.restage_queue.rptr`) through the restage offer (`stage_valid`) into the tag stage's request choice (`front.t1_tag`). Registering the restage offer should take that path off the tag stage and was not made.

Not run: the crossing check and the bitstream (no routed seed), any other floorplan.

## Run 26: main after release 1.1 (commit 2a0bba7)

Input: the netlist of the release run of commit 2a0bba7 (`make release` on a clean clone, runs/signoff), the RTL of main with the cut-program, close-barrier, pin-reset, link and counter changes: 47,205 LUT equivalents (42,681 LUT4, 2,262 CCU2C), 33,625 flip-flops, 54,305 TRELLIS_COMB after packing, the floorplan of release 1.1. `make pnr-seeds` placed and routed four seeds side by side with `PNR_TIMEOUT=5400`, at a machine load of 10 to 18 on 15 cores.

| Seed | core_clk after placement | Overused wires at router2 iteration 10, 20, 30, 40, 50, 60, 70, 80, 90 | Fewest | End |
|---|---|---|---|---|
| 1 | 47.59 MHz | 2,302, 657, 497, 792, 1,250, 2,162, 3,158, 5,227, 6,462 | 457 at 29 | time limit at iteration 98, 7,772 overused, 6,082 failing arcs |
| 2 | 45.45 MHz | 2,291, 665, 397, 662, 1,383, 2,745, 4,647, 5,910, 7,757 | 374 at 32 | time limit at iteration 93, 8,088 overused |
| 3 | 45.45 MHz | 2,740, 1,200, 1,318, 2,078, 3,946, 6,018, 7,588 | 1,144 at 23 | time limit at iteration 75, 8,285 overused |
| 4 | 44.70 MHz | 2,287, 553, 410, 579, 1,211, 2,169, 4,242, 5,812, 7,706 | 383 at 28 | time limit at iteration 96, 8,435 overused |

Every other clock met its target after placement (flash_clk 67.59 to 72.62 MHz against 50, sdram_clk 122.47 to 140.33 against 100, tx_sclk and rx_sclk 150.49 to 181.46 against 125). No seed routed, so `make cdc` and `make bitstream` failed plainly for want of a routed seed, as intended. The placement estimate of core_clk fell by 5 to 6 MHz against release 1.1 (48.14 to 52.74 MHz), and the overuse again turned upward at iterations 23 to 32, before any failing arc was counted.

The router's congestion maps by net (`heat_congestion_by_net_N.csv`, summed by instance path with `[n]` and the LUT suffixes removed) place the overuse on the channel read beats and the buffer's read capture, no longer on trace capture:

```
seed 1, iteration 30, 1,002 overuse on nets      seed 4, iteration 30, 820
  26.8 %  core.buffer.reads                        22.8 %
  23.5 %  core.g_channel                           27.9 %
   8.8 %  core.rdata                                8.3 %
   7.3 %  core.buffer.sched                         7.7 %
   6.8 %  core.buffer.front                         6.7 %
largest nets: core.buffer.reads.cap_data (165 and 106), core.g_channel[*].chan.rdq_word[*] (62 and 57),
chan.discard_next, chan.rdq_word_in, chan.rdata_fifo pointers
90 percent of the overuse by coordinate: x 24 to 56 (seed 1) and 24 to 80 (seed 4), y 39 to 95
```

The buffer's read path (`buffer_reads`) has grown to 5,886 LUTs in the out-of-context synthesis of the same commit, with the kept-slot reads of the cut-program change, and the buffer alone reaches 71.41 MHz against 73 on the restage-queue path of run 25. The likely next steps are a register stage on each channel's read beat before the capture choice, so that the eight 32-bit read buses and their discard and FIFO pointer signals do not meet in one multiplexer, and the registered restage offer of run 25. Neither was made.

`placement_trace_region.png` is seed 2's placement in this run (`scripts/placement_png.py`).


## Run 27: the request handshake and the command registers (commits ae0e89a to 92dcb7e)

nextpnr gives a critical path only after routing, and no netlist of main routes, so the cause of the 5 to 6 MHz that run 26 lost at placement was found with `scripts/placed_paths.py` (`make placed-paths`). A `--pre-route` hook writes the placed netlist with nextpnr's predicted delay of every net, and the script adds typical speed-8 cell delays and lists the worst path of each pair of units. On seed 1 its totals sit about 1 ns above nextpnr's own estimate (21.83 ns against 21.01 ns on commit 2a0bba7, 19.64 ns against 18.96 ns on release 1.1), and the order of the paths is what it is used for.

```
2a0bba7 seed 1  21.83 ns  front.t1_chunk -> LLA compare -> close_t1 -> t1_hold -> t1_move -> req_ready
                          -> transaction layer FIFOs -> T1 load enable
d9a9cdb seed 1  19.64 ns  sched.restage_queue.rptr -> stage_valid -> stage_take -> req_ready
                          -> transaction layer -> T1 load enable
```

Both netlists have their worst path on the request handshake between the buffer's front and the transaction layer. The close barrier mend of commit 5c4bfad made T1's hold depend on T1's LLA compare against the 16 tags, and that hold fed `t1_move` and with it `req_ready`. Hybrid netlists did not separate the cause: main with the buffer, the ONFI channels or trace capture of release 1.1 gave 45.38, 43.56 and 44.88 MHz on seed 1, which is within the seed-to-seed spread of 4 to 7 MHz that the same netlists show.

Fixes, each with the buffer unit testbenches and `smoke` and `short_mixed` passing:

* a skid register ahead of T1, so `req_ready` is a register output, while a beat still enters T1 straight from the port when T1 is free (commit ae0e89a);
* a close that goes ahead of a waiting T2 holds any first beat at T1, whatever its LLA, which keeps the compare off `t1_move` (commit ae0e89a);
* a free channel command register loads the next command in every cycle, so its fields are enabled by their valid bit and not by the program, read and erase choice (19.8 ns estimated on seed 1 after the skid register, commit 7fefe50);
* the skid register's fields load with every beat taken, which takes the staged offer off their enables (19.8 ns estimated, commit 92dcb7e).

Placement was run with `--no-route` on each netlist (`nextpnr-ecp5` with the flow's options, machine load 8 to 40):

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| release 1.1, d9a9cdb (run 25) | 52.74 | 48.14 | 50.43 | 51.07 |
| 2a0bba7 (run 26) | 47.59 | 45.45 | 45.45 | 44.70 |
| skid register and T1 hold, ae0e89a | 54.75 | 52.49 | legaliser did not finish in 60 min | legaliser did not finish in 60 min |
| with the receiver change, f3c47d2 | 51.64 | legaliser did not finish in 30 min | 52.28 | 55.75 |
| with the command registers, 7fefe50 | 52.13 | 51.32 | 54.27 | 53.18 |
| with the cut-stripe copy-forward, a329f64 | legaliser did not finish in 40 min | 50.41 | 52.30 | 51.98 |
| main, 92dcb7e | 55.37 | 50.37 | 51.64 | legaliser did not finish in 45 min |

On main's seed 1 (`make placed-paths` with the flow's options on 92dcb7e, 55.37 MHz from nextpnr) the estimate's worst path is 18.66 ns within the scheduler's event handling (`sched.ev_failed`), followed by 17.34 ns inside an ONFI channel and 17.23 ns from the scheduler into the register bus's FLUSH_BUSY; the request handshake now comes fifth at 16.85 ns.

The other clocks met their targets after placement on every seed of 92dcb7e that was placed (flash_clk 65.18 to 83.92 MHz against 50, sdram_clk 125.02 to 139.02 against 100, rx_sclk 143.78 to 171.26 and tx_sclk 184.16 to 202.63 against 125).

On some seeds of some netlists the static placer's strict legalisation of about 62,000 cells ran for 30 to 60 minutes without ending, at full use of its core, where it takes a few minutes on the other seeds; those runs were stopped. The cause was not traced.

The netlist of ae0e89a was also placed and routed on seeds 1 and 2 with `PNR_TIMEOUT=5400`. Neither routed: router2's overuse fell to 1,324 wires at iteration 19 (seed 1) and 330 at iteration 31 (seed 2), then rose to 10,089 and 8,817 by the time limit. The congestion report of seed 1 still puts the overuse on the read beats (`buffer.reads.cap_data` 7.8 percent, `buffer.sched.rd_data` 5.4, `core.rdata` 4.9, the channels' read FIFO, `rdq_word` and `discard_next` 3.4 to 3.7 each) in columns 24 to 72, as in run 26. The register stage on each channel's read beat before the capture choice was not made.

Not run: routing of main's netlist, the crossing check and the bitstream (no routed seed), the buffer's out-of-context run on main.

## Run 28: the walk changes (commit c420767)

`make placed-paths` on seeds 1, 3, 4 and 6, four at a time beside simulations (machine load 15 to 25), on the netlist of commit c420767: 52,290 LUT equivalents against 47,692 LUT4 and 2,299 CCU2C, about 5,100 more than the release run's netlist, 4,268 of them in the buffer (runs/walk_inplace).

| Netlist | Seed 1 | Seed 3 | Seed 4 | Seed 6 |
|---|---|---|---|---|
| main, 92dcb7e (run 27) | 55.37 | 51.64 | legaliser did not finish in 45 min | not run |
| c420767 | legaliser did not finish in 59 min | 46.04 | 49.58 | legaliser did not finish in 59 min |

nextpnr's own estimate of core_clk after placement, against 55 MHz. The other clocks met their targets on both placed seeds (flash_clk 57.99 and 63.56 MHz against 50, sdram_clk 123.62 and 126.44 against 100, rx_sclk 164.28 and 171.26 and tx_sclk 172.15 and 154.06 against 125, usb_clk 117.83 and 109.81 against 60).

```
c420767 seed 3  22.21 ns (placed_paths, 45.02 MHz)  txn.hdr -> link header bytes -> txn done_fifo -> req_valid
                                                   -> front req_valid -> t1_op -> t1_stage enable -> t1_chunk enable
c420767 seed 3  20.00 ns  front.s1_any -> select.close_cause -> t1_op -> u_last -> is_full -> stage_take -> t1_chunk reset
c420767 seed 4  20.74 ns (placed_paths, 48.22 MHz)  the same request handshake into T1's enables
```

The worst paths are the request handshake between the transaction layer and the buffer's T1 register, as in run 27 before its fixes, and not in the scheduler that the walk changes grew. The estimate is 5 to 6 MHz below run 27's on the seeds that placed; the walk changes did not touch these paths, so the loss is put down to the larger netlist's placement, which was not traced further. Routing was not run on this netlist (no netlist of main has routed, known issue 1).

## Run 29: core_clk back after the walk changes (commits 0a31e8d to 7d8991c)

`make placed-paths` on commit a60e2df (main's RTL of commit 9472916, 52,394 LUT equivalents) gave nextpnr's estimate of core_clk of 40.70, 39.79 and 42.31 MHz on seeds 1, 3 and 6, and flash_clk 45.55 MHz on seed 6 against 50, the figures that the walk changes had cost. On all three seeds the worst path (`scripts/placed_paths.py`, 25.17 ns on seed 1 and 25.96 ns on seed 3) ended at the push of the row manager's count-decrement queue, and ran from the failure queue's and the event decode's terms through `fail_clear`, the walk stripe's swap choice `dp_go` and its give-up choice `ab_go` into the swap queue's write data and the flight table's enables. The buffer out of context (`scripts/ooc_buffer.sh`, seed 1, routed) had its worst path on the same chain, from `failure_queue.rptr` through `fail_clear` and `dp_go` into the flight table (64.37 MHz against 73).

Fixes, each placed on seeds 1, 3 and 6 beside simulations (machine load 15 to 28):

| Commit | Change | Seed 1 | Seed 3 | Seed 6 | LUT equivalents |
|---|---|---|---|---|---|
| a60e2df | before | 40.70 | 39.79 | 42.31 | 52,394 |
| 0a31e8d with the first hold | the row manager's count changes registered ahead of their queues | 47.72 | 43.58 | 43.54 | 52,384 |
| 724f989 | a walk stripe's swaps and give-ups decided from registered flight bits, in cycles without a channel event, and a failed line's release after them | 46.44 | 48.75 | 47.52 | 52,465 |
| 9c73cb1 | the hold on `req_ready`; the Kept candidates, FLUSH_BUSY and the idle flags registered | 41.97 | 44.76 | 44.40 | 52,740 |
| 0fe2af2 | the idle flags compared again (they broke the buffer's data checks); a flight's slot field written a cycle after the issue | 51.88 | 48.52 | 53.69 | 52,542 |

On 9c73cb1 the worst path ran from the read engines' command through `rq_taken` and the program issue into the flight table's slot field (22.64 to 24.08 ns); commit 0fe2af2 writes that field a cycle later, as it is read only for a walk stripe's swaps and give-ups.

Main's RTL (commit 17ea34f, the same RTL as 7d8991c), seeds 1, 3, 4, 6 and 7 side by side, 52,656 LUT equivalents (48,004 LUT4 and 2,326 CCU2C), 34,643 flip-flops, 138 block RAMs, above the specification's estimate of 52,500 (`check_util` passes and says so):

| Netlist | Seed 1 | Seed 3 | Seed 4 | Seed 6 | Seed 7 |
|---|---|---|---|---|---|
| 9c45668, before the walk changes | 50.05 | 51.10 | 51.29 | 54.31 | 50.66 |
| cdbf838 (main before these fixes) | 40.70 | 39.79 | legaliser did not end in 90 min | 42.31 | legaliser did not end in 90 min |
| 17ea34f | 49.86 | 51.25 | 52.11 | 50.99 | 51.66 |

The figures of 9c45668, and those of cdbf838 on seeds 4 and 7, come from an earlier run of the same flow on clean clones of those commits and were not repeated here; a60e2df, whose RTL is cdbf838's, gave the same figures on seeds 1, 3 and 6. On 17ea34f every seed placed (each in 25 to 40 minutes). Seeds 3, 4 and 7 are above the figures before the walk changes and seeds 1 and 6 below them, by 0.19 and 3.32 MHz; over the five seeds the mean is 51.17 MHz against 51.48. The other clocks met their targets on every seed: flash_clk 53.38 to 77.57 MHz against 50, sdram_clk 107.52 to 121.26 against 100, usb_clk 120.83 to 128.92 against 60, rx_sclk 139.04 to 158.13 and tx_sclk 176.09 to 186.25 against 125.

```
17ea34f seed 1  20.75 ns  txn.hdr -> front t1_data enable (the request handshake into T1, as in runs 27 and 28)
17ea34f seed 6  20.11 ns  sched: flight table -> swap_due -> copy_due -> walker state (wk_state)
17ea34f seed 3  20.52 ns  txn.hdr -> front t1_tag enable; 20.21 ns the walker state path as on seed 6
```

A further form that registered the choice of the next copy-forward walk and the reclaim copy count once more (the walker-state path of seeds 3 and 6) placed at 50.48, 49.70, 48.51 and 52.65 MHz on seeds 1, 3, 4 and 7, below 17ea34f on three of the four, and was not kept.

Out of context the buffer of 17ea34f routes at 66.53 MHz on seed 1 against 73 (64.37 on a60e2df), scheduler 14,099 LUTs.

Not run: routing of the whole design (known issue 1), the crossing check's routed half and the bitstream.
