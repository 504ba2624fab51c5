# Buffer trace records

Trace capture wrote the store, load and response records with the buffer's fields at zero (slot and new version of a store, complete from the buffer of a load), and had no source for the row records (erase started and done, reclaim started and done, codes `0x40` to `0x43`). Commit 059d442 adds the fields to the buffer's event port. `buffer_front` gives the slot and the new-version bit of each store with `store_ack`, and reports each load once its last micro-op leaves the pipeline, with whether the buffer's versions held all 64 bytes. Trace capture keeps a load's chunk, tag and number in an eight-entry queue until then. `buffer_rows` sends the row records, and trace capture gives them a hold of their own in class 4.

## Runs

`tb/unit/regbus/run.sh` (Icarus) on the tree of commit 059d442: `7029 passed, 0 failed` (7006 before the record changes, with the core reset time-out phase). Phase 4 now checks a store record with slot 13 and the new-version bit, a load record with the complete bit and the four row records.

`tb/run_cases.sh verilator trace_buffer_events` (Verilator 5.046, dies of 8 blocks of 4 pages) on the RTL of commit 059d442 without its reverse-word queue, first stimulus:

```
[tb] 20474.4 us trace record 17 matches no expected line: code 41 unit 00 A 00000002 B 00000000
[tb] 20474.4 us trace record 18 matches no expected line: code 41 unit 01 A 00000002 B 00000000
[tb] 20474.4 us expected trace record not received: code 7f unit 00 A 00000005 B 00000011
[tb] 20474.4 us trace: 13 records of code 01
[tb] 20474.4 us trace: 5 records of code 02
[tb] 20474.4 us trace: 2 records of code 40
[tb] 20474.4 us trace: 4 records of code 41
```

Every store record matched its new-version bit from the model, every load record its complete bit, and both groups' erase of block 3 gave a started and a done record with no failing channel. The two unmatched records are the ends of the third erase of each group after power-up: the load that waits for the cleared map holds erase decisions off until 5.5 ms, so that erase ended after the capture had started. The capture record needs class 7 in TRACE_MASK. The case now idles 3.2 ms before the capture and enables class 7 (commit 50760c5). The other three failures of that run came from rewriting the stimulus while the case ran and are not counted.

| | Before (commit 080f43e) | After |
|---|---|---|
| store record slot, new version | zero | slot of the store, bit 17 from `alloc_take` |
| load record complete | zero | bit 16 from the snapshot |
| records `0x40` to `0x43` | counted, not captured | captured in class 4 |

Final run on the RTL of commit 059d442, which later commits leave unchanged, with the case of commit 50760c5 (`TB_BUILD=build/final`, 1,077 s for 24.5 ms simulated, 20 checks passed):

```
[tb] 12845.7 us group 1 erased block 3 on its 8 dies from 10845.5 to 12845.7 us, 2000.3 us
[tb] 18955.5 us group 0 erased block 3 on its 8 dies from 16955.3 to 18955.5 us, 2000.2 us
[tb] 21782.4 us trace: 13 records of code 01
[tb] 21782.4 us trace: 5 records of code 02
[tb] 21782.4 us trace: 2 records of code 40
[tb] 21782.4 us trace: 2 records of code 41
[tb] 21782.4 us check passed: trace records against the expected file: 0 unmatched, 0 expected lines missing
```

Two planted faults were added to `tb/unit/regbus/run.sh --break` and run alone (Icarus, the same sources and testbench): a sequence that ends at its time-out without setting CORE_RESET_TIMEOUT (`7028 passed, 1 failed`, the check "CORE_RESET_TIMEOUT set and CORE_RESET_BUSY clear") and a load record that never carries the complete bit (`7028 passed, 1 failed`, record 3 with B `00000002` against `00010002`). Both were caught. The other twelve rows were not run again.

## Not run

The reclaim records were checked only in the unit testbench, because no passing top-level case reclaims. The row record of a failed erase and the dropping of a row record were not exercised. Trace capture's LUT count after the change was not measured (`scripts/ooc_regbus.sh` was not run), and it was already 23 LUT sites over its budget. The final runs of the case are in runs/tb_cases.

# Trace share under a saturated capture

`dr03_trace_share` failed on release 1.0 (commit af2f2d7) with capture at 62.3 MB/s. The same run on this branch's tree, whose RTL is that of the release (`TB_BUILD=build/base tb/run_cases.sh verilator dr03_trace_share`, Verilator 5.046), shows that the stream itself stopped. Stores ran at the link's rate from 5.5 ms, then none was acknowledged from 6,415 to about 8,000 us:

```
[tb] 6414.9 us line 7177: 7168 requests, 7153 acknowledged, 3551 responses checked
[tb] 8256.1 us line 8201: 8192 requests, 8157 acknowledged, 4063 responses checked
[tb] 8120.7 us group 0 erased block 2 on its 8 dies from 5940.3 to 8120.7 us, 2180.3 us
[tb] 8494.8 us group 1 erased block 2 on its 8 dies from 6314.4 to 8494.8 us, 2180.3 us
[tb] 8790.0 us SDRAM window 5655.5 to 8378.5 us (store acknowledgements 512 to 4608), 272294 sdram_clk cycles
[tb] 8790.0 us CHECK FAILED: trace capture saturated: a capture word waited in 105070 of 272294 cycles
```

The first load, which waits for the cleared map, was answered at about 5.5 ms, and the third erase of each group after power-up began 0.4 and 0.8 ms later. The record of `trace_buffer_events` above found that this load holds those erases; that was not traced again here. Both groups then erase block 2 together, all 16 dies are busy for 1.8 ms, the buffer fills and stores stop. Capture has no events to record meanwhile, so the window of 4,096 store acknowledgements stretched from 968 to 2,723 us, and capture averaged 62.3 MB/s. The trace unit, its record FIFO and the controller's grant to the trace writer were not the cause. The passing run of commit a2afbbe (runs/tb_cases) had a window of 968.1 us from the same start, so its stream did not stop. Why the erases moved into the stream since then was not traced.

The case now idles 3.6 ms after that load, so the stream starts once both groups have erased, and the target and checks are as before. The testbench also prints the longest wait between two store acknowledgements in the window and the die erases that ended in it. Run on the stimulus of af2f2d7 with the new testbench, it gives:

```
[tb] 8790.0 us longest wait between two store acknowledgements in the window: 1525.0 us, 11 die erases ended in it
``` The erase overlap itself is a property of the row manager after a pin reset and is not changed here.

| | Stimulus of af2f2d7 | Stream after the erases (commit f5a7f5b) |
|---|---|---|
| window (acknowledgements 512 to 4,608) | 2,722.9 us | 968.2 us |
| trace capture | 62.3 MB/s | 159.6 MB/s |
| trace readout | 39.8 MB/s | 39.8 MB/s |
| capture and readout together | 102.2 MB/s | 199.4 MB/s, at most 200 |
| map | 3.1 MB/s | 8.7 MB/s |
| a capture word waiting | 38.6 percent of cycles | 100.0 percent |
| result | FAIL, 19 passed, 1 failed | PASS, 20 passed, 0 failed |

```
[tb] 10595.3 us SDRAM window 9255.5 to 10223.7 us (store acknowledgements 512 to 4608), 96816 sdram_clk cycles
[tb] 10595.3 us SDRAM words: map 2115 (8.7 MB/s), trace capture 38640 (159.6 MB/s), trace readout 9625 (39.8 MB/s)
[tb] 10595.3 us trace readout at the USB monitor: 2411 records, 39.8 MB/s; a capture word waited in 100.0 percent of the cycles
[tb] 10595.3 us longest wait between two store acknowledgements in the window: 1.0 us, 0 die erases ended in it
dr03_trace_share: PASS (20 passed, 0 failed, 10595.3 us simulated in 473 s, 22.4 us/s)
```

Not shown by this case: the map's share while it is contended, because the buffer evicts nothing in the window and loads of never-written chunks need one map read each (8.7 MB/s).

# Out-of-context count of the trace unit

`scripts/ooc_regbus.sh` joined trace capture to the USB bridge in a wrapper that left the buffer's record inputs (`ack_slot`, `ack_new`, `load_seen`, `load_complete` and the row record) unconnected. Yosys warned of 35 wire bits used without a driver and trimmed the logic behind them, the load queue among it, so the release figure of 2,489 LUT sites left out the buffer records. The wrapper now connects every input, and the script fails on any such warning. That check was run on the logs of both runs below and failed on the first (`FAIL: trace_yosys.log: 35 wire bits used without a driver`, the same for the joined block) and passed on the second.

`PNR=1 scripts/ooc_regbus.sh` (Yosys 0.69+post, nextpnr-ecp5, default seed), trace capture of af2f2d7 in both columns:

| Trace capture and USB bridge | Wrapper of af2f2d7 | Every input connected |
|---|---|---|
| LUT4, CCU2C, DPR16X4 | 1,921, 181, 16 | 2,003, 181, 28 |
| LUT equivalents (yosys) | 2,379 | 2,533 |
| LUT sites (nextpnr), budget 2,500 | 2,489 | 2,643 |
| flip-flops, block RAMs | 2,743, 8 | 2,890, 8 |
| `core_clk`, `sdram_clk`, `usb_clk` Fmax | 110.9, 143.7, 117.6 MHz | 113.9, 140.9, 110.4 MHz |
| joined to the SDRAM controller | | 109.7, 139.7, 106.8 MHz |

The unit is 143 LUT sites over its budget with its records in place. No buffer, stripe or fault record (codes `0x10` to `0x13`, `0x20` to `0x23`, `0x30` to `0x33`) was added, because each needs a hold, a multiplexer input and fields that the buffer's event port does not carry, and the unit has no margin left for them. The outcome-unknown bit of `0x16` and the zero fields of the link records need sources outside trace capture (a status bit from the channel, the link's expected and received numbers), so they stay open as well.

The cases that must keep passing were run with the testbench of commit f5a7f5b, which later commits leave unchanged, on the RTL of af2f2d7 (`tb/run_cases.sh verilator`): `smoke` PASS (15 passed, 8,543.4 us), `short_mixed` PASS (15 passed, 14,867.2 us), `trace_buffer_events` PASS (20 passed, 20,993.6 us), and beside them `trace_readout` PASS (20 passed, 10,480.2 us) and `registers_counters` PASS (15 passed, 25,269.8 us). The testbench also builds under Icarus (`iverilog -g2012` with the RTL probes). `make ci`, the regbus unit testbench and `make rate` were not run, and no RTL changed.

# Trace capture under its LUT budget

Trace capture took each channel's command (49 bits) and event (13 bits) into a boundary register in every cycle, copied them into a second register per channel on the handshake, and chose one channel's copy for the table stage and one for the lookup through multiplexers with one grant per channel. A multiplexer of that kind needs about two thirds of a LUT per source bit, and the 8 x 62 source bits came to about 336 LUT4 (yosys gives 2,003 LUT4 with 8 channels and 1,667 with one). The granted record went through a second such multiplexer of seven holds and the records-lost marker into the FIFO's write register.

The channel's handshake (`cmd_valid` and `cmd_ready`, `evt_valid` and `evt_ready`) is now the clock enable of the boundary register, so that register is also the hold, and the per-cycle copy is gone. The granted command and event are copied into a register of their channel while the other channels' copies are cleared by the flip-flops' synchronous reset, and the table stage and the lookup address are the OR of the eight copies. The FIFO's write data is built the same way, from a copy of each granted record. An OR of eight needs three LUTs a bit where the multiplexer needed five. The lookup gained a cycle, so while the record FIFO has room a channel event is granted at most every third cycle (every second before); while it is full, one is granted in every cycle, as before. Every record keeps its fields, and the transfer-started record is granted one cycle earlier.

`PNR=1 scripts/ooc_regbus.sh` (Yosys 0.69+post, nextpnr-ecp5, default seed), before on the RTL of af2f2d7 with every input connected, after on commit 7215ea4:

| Trace capture and USB bridge | Before | After |
|---|---|---|
| LUT4, CCU2C, DPR16X4 | 2,003, 181, 28 | 1,754, 181, 28 |
| LUT equivalents (yosys) | 2,533 | 2,284 |
| LUT sites (nextpnr), budget 2,500 | 2,643 | 2,394 |
| flip-flops, block RAMs | 2,890, 8 | 3,092, 8 |
| `core_clk`, `sdram_clk`, `usb_clk` Fmax | 113.9, 140.9, 110.4 MHz | 114.2, 158.7, 104.8 MHz |
| joined to the SDRAM controller | 109.7, 139.7, 106.8 MHz | 106.2, 136.1, 107.6 MHz |

```
trace capture and USB bridge: LUT4 1754, CCU2C 181, DPR16X4 28, FF 3092, DP16KD 8, LUT equivalents 2284 (budget 2500 LUTs, 8 block RAMs)
Info: 	        TRELLIS_COMB:    2394/  83640     2%
Info: Max frequency for clock     'clk': 114.21 MHz (PASS at 73.00 MHz)
```

The two steps were measured apart in yosys: the channel copies took 114 LUT4 (2,003 to 1,889) and 77 flip-flops, and the record copies another 133 LUT4 for 279 flip-flops. The worst `core_clk` path still runs from the command table's read data through the decode into the drop of a replaced channel record (8.8 ns).

On the channel buses, the field bits keep one load each in trace capture, the boundary flip-flop, and the valid and ready bits now load a LUT instead of a flip-flop. The nets that go are trace capture's own: the per-cycle boundary copies (`cmd_fields_q`, 392 bits, and `evt_fields_q`, 104 bits), the multiplexer outputs `table_pick` and `lookup_pick` with the grants that fanned out to each of their 62 bits, and the 49-bit table stage register. The grants now drive the clock enable and reset of the copies, about 32 slices a channel. No field could be dropped from the taps. The operation, pad and parity bits follow from the buffer's command identifier, but the register bus unit testbench sends identifiers outside that layout, and trace capture would then depend on it.

The script now also fails when nextpnr's LUT sites exceed the budget of a block (176 for `reg_bus`, 2,500 for trace capture). That check was run on the logs of both runs above, with a stand-in for nextpnr that hands back the earlier log: it failed on the first (`FAIL: trace: 2643 LUT sites over the budget of 2500`) and passed trace capture on the second. It also fails `reg_bus` (`649 LUT sites over the budget of 176`), which was over its budget before.

## Cases

`tb/unit/regbus/run.sh` (Icarus) on commits ee32d29 and 7215ea4: `7029 passed, 0 failed`, as before. Its phase with four channels taking commands and reporting program status in one cycle gives the same `0x14` and `0x16` records. Two planted faults of `--break` named lines that the copy stages replaced, so they were rewritten for the new lines with the same faults (events of several channels in one cycle keep only the lowest, and a transfer record is never held for its grant) and run alone: `event_wait` was caught (`36 records read out, 39 expected`), `xfer_hold` was caught (`33 records read out, 39 expected`, record 5 a `0x15` where the `0x14` was expected). The other twelve still match their lines exactly once and were not run.

`tb/run_cases.sh verilator` (Verilator 5.046) on commit 7215ea4, whose RTL later commits change in comments only:

| Case | Before (RTL of af2f2d7) | After |
|---|---|---|
| `trace_buffer_events` | PASS, 20 passed | PASS, 20 passed, 20,993.6 us |
| `trace_readout` | PASS, 20 passed | PASS, 20 passed, 10,480.2 us |
| `registers_counters` | PASS, 15 passed | PASS, 15 passed, 25,269.8 us |
| `dr03_trace_share` | PASS, 20 passed | PASS, 20 passed, 10,595.3 us |
| `short_mixed` | PASS, 15 passed | PASS, 15 passed, 14,867.2 us |
| `smoke` | PASS, 15 passed | PASS, 15 passed, 8,543.4 us |

```
[tb] 8511.0 us trace: 4 records of code 14
[tb] 8511.0 us trace: 4 records of code 15
[tb] 8511.0 us trace: 4 records of code 16
[tb] 8511.0 us trace: 12 records of code 24
[tb] 10595.3 us SDRAM words: map 2115 (8.7 MB/s), trace capture 38640 (159.6 MB/s), trace readout 9625 (39.8 MB/s)
[tb] 10595.3 us check passed: trace capture saturated: a capture word waited in 96816 of 96816 cycles
```

`dr03_trace_share` gives the same SDRAM words as before, with the record FIFO full for most of its window. `make ci`, the four-state run, the whole-design synthesis and place and route were not run. The path from a channel's valid and ready through the AND into the clock enables of its boundary register has therefore not been timed in a placement of the whole design. No case has a channel that takes a second command or reports a second event before trace capture has taken its first, so the replacement of a waiting one is not exercised.

## Taps that another unit could give

The scheduler already takes at most one channel event a cycle (`evt_ready` is one-hot) and registers it with its channel, and it loads at most one channel command register a cycle. If the buffer sent that one event and the command it loads, with their channel numbers, trace capture could take 62 bits instead of 8 x 62, drop the per-channel holds and copies (992 flip-flops) and the ORs of the copies. This needs a change of the buffer, which was not made here. The register bus unit testbench sends events on four channels in one cycle, so it would change as well.
