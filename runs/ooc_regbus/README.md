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

## `sdram_clk` closure and a second LUT round

Tools as above (Yosys 0.69+post, nextpnr-0.11.1), default seed. The start is the tree at 362cea3.

Trace capture alone missed 133 MHz on the reader's jump past an overrun: the skip amount (three additions in one chain) fed the addition into the skipped count. Registering the amount from a snapshot of the cycle before gave 167.5 MHz for trace capture alone, but the joined block stayed at 115.5 MHz, because its worst paths were in the controller. Each fix moved the worst path to the next one, in this order: the command decision (`cur_rd` through `do_col` and `pop` to the load of the current request, 11 LUT levels), the row hit of a request taken straight from the arbiter, the load enable of the waiting request, the arbiter through `tw_pop` to the skid buffer's enable, and the share counter's carry chain behind `tw_pop`.

The changes that stayed:

- Trace capture keeps ring slots as SDRAM record addresses, so `tw_addr` and `tr_addr` need no adder. The reader passes an overrun one record each time it is idle instead of jumping, which drops the snapshot and the skip arithmetic altogether. The decoded channel event is registered before it reaches the record holds, because the command table's read data arrives 4.1 ns into the cycle.
- The controller keeps a registered zero flag for every timer and a registered flag for the columns left in a zero fill. A granted request always waits a cycle in one of two waiting places used in turn, so the current request's hit is compared from registers and no request reaches service straight from the arbiter. Each trace client enters through two registers used in turn, so a grant moves only a read pointer. The burst and share arithmetic is computed from registers and only selected by the grant.
- The arbiter chooses its client a cycle ahead. A first version chose from the current state and reached 138.95 MHz, but it lost a cycle whenever the chosen client had stopped asking, and the full-share efficiency of the map testbench fell from 89 to 83 percent (333.3 MB/s). The kept version chooses from the state the next cycle will have, with the chosen client's ask registered beside it. Its decisions are those of the old arbiter, and the map testbench gives the same cycle counts as before the change (62,043 and 135,118 cycles).

| Run | Change | Trace alone `sdram_clk` | Joined `sdram_clk` |
|---|---|---|---|
| start | | 123.8 MHz | 117.2 MHz |
| 1 | registered skip amount, record addresses, registered channel decode | 167.5 MHz | 115.5 MHz |
| 2 | reader passes one record at a time, timer flags | 155.7 MHz | 115.4 MHz |
| 3 | waiting places, no request straight into service | 146.1 MHz | 117.0 MHz |
| 4 | columns-left flag, run flag a cycle late | | 120.7 MHz |
| 5 | trace clients and waiting places used in turn | | 109.6 MHz |
| 6 | burst and share arithmetic off the grant | | 125.1 MHz |
| 7 | grant chosen a cycle ahead from the current state | 155.5 MHz | 137.1 MHz, 83 percent efficiency |
| 8 | grant from the next state, ask computed in the grant's path | | 127.2 MHz |
| final | grant and ask registered from the next state | 170.2 MHz | 138.9 MHz |

Runs 4 to 6 and 8 placed only the joined block, with the same yosys and nextpnr commands as the script.

The LUT changes, with the yosys LUT equivalents of trace capture and the bridge after each: record addresses (2,969), one record at a time past an overrun (2,873), TRACE_WRITTEN and TRACE_SENT added up in `core_clk` from 3-bit Gray steps instead of 32-bit Gray counts with their conversions (2,777), no zeroing of write answers in the bridge, which sends no data for a write (2,741), an AND-OR multiplexer for the pending commands and counter reads without a zero gate, since the register bus answers the counters without a source (2,671), the link's counts followed by value at each scan visit instead of per-cycle deltas into pending counts (2,648), and full and empty of the record FIFO compared on the Gray pointers (2,637). The register bus registers a one-hot select from the address decode and ORs the selected register into the read data a cycle later (562), and counts open stores and loads with one adder each (548). Its answer comes a cycle later than before.

| Block | Item | Start | Final | Budget or target |
|---|---|---|---|---|
| reg_bus | LUT equivalents / nextpnr LUT sites | 663 / 701 | 548 / 586 | 176 |
| reg_bus | flip-flops | 300 | 352 | |
| reg_bus | `core_clk` Fmax, routed | 219.4 MHz | 234.1 MHz | 73 MHz |
| trace + usb_fifo | LUT equivalents / nextpnr LUT sites | 2,993 / 3,191 | 2,637 / 2,807 | 2,500 |
| trace + usb_fifo | flip-flops, block RAMs | 1,887, 7 | 1,700, 7 | 8 block RAMs |
| trace + usb_fifo | `core_clk` Fmax, routed | 75.5 MHz | 87.6 MHz | 73 MHz |
| trace + usb_fifo | `sdram_clk` Fmax, routed | 123.8 MHz | 170.2 MHz | 133 MHz |
| trace + usb_fifo | `usb_clk` Fmax, routed | 108.0 MHz | 108.7 MHz | 80 MHz |
| trace + usb_fifo + sdram_ctrl | `sdram_clk`, `core_clk`, `usb_clk` Fmax, routed | 117.2, 76.2, 98.9 MHz | 138.9, 92.4, 94.2 MHz | 133, 73, 80 MHz |
| map_cache + sdram_ctrl (ooc_txnmap) | `sdram_clk` Fmax, LUT sites | 138.0 MHz, 1,814 | 150.7 MHz, 1,621 | 133 MHz, 3,000 |

```
reg_bus: LUT4 444, CCU2C 52, DPR16X4 0, FF 352, DP16KD 0, LUT equivalents 548 (budget 176 LUTs, 0 block RAMs)
FAIL: reg_bus: 548 LUTs over the budget of 176
trace capture and USB bridge: LUT4 1969, CCU2C 262, DPR16X4 24, FF 1700, DP16KD 7, LUT equivalents 2637 (budget 2500 LUTs, 8 block RAMs)
FAIL: trace capture and USB bridge: 2637 LUTs over the budget of 2500
Info: Max frequency for clock  'sd_clk': 170.15 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock     'clk': 87.55 MHz (PASS at 73.00 MHz)
== nextpnr-ecp5: trace_sdram
Info: Max frequency for clock  'sd_clk': 138.93 MHz (PASS at 133.01 MHz)
map_cache + sdram_ctrl: yosys LUT4 1095, DPR16X4 38, FF 1030, DP16KD 8; nextpnr TRELLIS_COMB 1621 (budget 3000 LUTs, 8 block RAMs)
  Max frequency for clock      'clk': 150.69 MHz (PASS at 133.01 MHz)
```

Every clock now meets its target, and both LUT budgets are still missed, so the script still exits non-zero. The joined block's margin is 4 percent on the default seed, and no other seed was run. Removing one part at a time in a copy of the tree at 2,648 LUT equivalents gives the largest remaining shares of trace capture: the rare events with their hold about 160, the store queue with its hold about 110, the channel event records about 100, the response and transfer records about 50 each. In the register bus about 280 of the 548 are the read multiplexer for about 390 source bits, near the two thirds of a LUT per source bit that a multiplexer of 4-input LUTs needs, so the register bus cannot reach its share of 176 while it holds these registers.

The unit testbench gave `4747 passed, 0 failed` on the final RTL, and the map testbench (run with `--full`) gave 211.7 MB/s with the default shares and 356.2 MB/s, 89 percent, with full shares. The regbus planted faults were updated for the changed lines, and three were added (a reader that keeps passing records below 32 behind, a link count visit that forgets the value it added, TRACE_DROPS decoded as a counter without a source). `run.sh --break` on the final RTL caught all nine, each through failed checks and not a build error:

```
break_held_count.summary: 2363 passed, 1160 failed
break_link_visit.summary: 4735 passed, 12 failed
break_skip_stop.summary: 4689 passed, 4 failed
break_sourced.summary: 4746 passed, 2 failed
regbus: 9 passed, 0 failed
```

The map testbench's own planted faults (`tb/unit/txnmap/run.sh --break`, among them the controller's turnaround and read latency) were all caught with the new controller (7 passed, 0 failed). The unit testbench was not built under Verilator, and the whole-device placement was not run.

Top-level cases under Verilator (`tb/run_cases.sh verilator smoke trace_readout registers_counters`, three jobs) were run twice. On the working tree, which also held other units' buffer and core changes not yet committed, `smoke` passed (14 passed, 0 failed), `registers_counters` failed only on the five register differences listed in the testbench chapter (OLD_FRAMES 3, REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH, STRIPES_SEALED 0) with all 271 responses right, and `trace_readout` failed with one records-lost record among 85, which the case forbids:

```
[tb] 10497.1 us check passed: trace readout drained: 85 records written, 85 sent, 85 received
[tb] 10497.1 us trace record 63 has code 7e, which the case does not allow
trace_readout: FAIL (18 passed, 1 failed, 12419.2 us simulated in 400 s, 31.0 us/s, ...)
```

On the committed tree with these four files, `trace_readout` passed (19 passed, 0 failed, 8519.0 us simulated), so the record lost appears with the changes in progress elsewhere. The marker was written to the ring (TRACE_WRITTEN counts it), so a record found its hold full in `core_clk`. The likely one is a second old-frame record while the first still waited in the shared hold of the rare events, because that run also took 12.4 ms instead of 8.5 ms with more link time-outs. This was not traced further. `smoke` and `registers_counters` were not rerun on the committed tree.

## Boundary registers, records that wait, and the budget

Tools as above, default seed, the script's commands. The start is the tree at ba8c9b7, rerun here with the same tools, and the end is commit e426ef1. In the routed whole design (runs/pnr, run 11 seed 3) trace capture held the worst `core_clk` path, 18.41 ns from the command table's pending channels to the record push, 14.87 ns of it routing. Out of context the same path was the worst one too, from the pending commands through the lowest-channel pick, the transfer record and the drop count into the lost-records count (11.1 ns, 89.8 MHz).

The case `trace_readout` failed with one records-lost record among 85. An instrumented copy of that tree printed the drop at 9927.0 us: a channel event was decoded while the channel hold still held the record before it, which waited behind a rare-event record, so a pad-line status (`0x24`) was lost (11 in the readout, 12 after the fix). The rare-event hold itself did not drop. Two more losses were found by reading the code and then shown by the testbench. Events of two channels in one cycle lost all but the lowest channel, uncounted, because the table was read for one channel a cycle. A link count that moved by two in one cycle gave one record.

What changed:

- Every event input, the trace controls, COUNTERS_CLEAR and the timestamp enter a flip-flop with no logic in front of it. Store, load and response records reach their holds from a second register, so no hold or drop logic follows a boundary register directly.
- Commands and channel events wait in one register per channel. A table stage register writes the command table and holds the transfer-started record until it is granted, and the next command waits for it. An event is read from the table only while the decode register, which is the channel records' hold, is empty. These records come last in the grant order, after the records-lost record, the rare events, stores, loads and responses. While the record FIFO is full the table stage and the lookup go on and replace a waiting record, counted as a drop, so the command table and the channel counters never wait for the SDRAM.
- The link's bad-frame, NAK, old-frame and replay counts are followed by the records still owed to each, so every step of a count gives a record. A count eight records ahead gives one up, counted as a drop.
- The granted record and the drop count are registered. The FIFO counts a record as held from its grant, and its timestamp is the boundary copy of the write cycle, so records still leave in timestamp order and the FIFO still holds 513.
- LUTs: ring compares and the ring index wrap without carry chains (the prototype's ring ends at the top of the address space, so the increment's carry is the wrap), constant-index selects where a computed part-select cost a 33-bit adder (link counter visits, the bridge's argument bytes, the pending counts), one adder for the ring count, an AND-OR readout word, and the event counters in the eighth block RAM instead of eight distributed RAMs.

| Block | Item | Start (ba8c9b7) | End (e426ef1) | Budget or target |
|---|---|---|---|---|
| trace + usb_fifo | LUT equivalents / nextpnr LUT sites | 2,637 / 2,807 | 2,328 / 2,446 | 2,500 |
| trace + usb_fifo | flip-flops, block RAMs | 1,700, 7 | 2,756, 8 | 8 block RAMs |
| trace + usb_fifo | `core_clk`, `sdram_clk`, `usb_clk` Fmax, routed | 89.8, 155.5, 100.8 MHz | 104.5, 154.2, 107.8 MHz | 73, 133, 80 MHz |
| trace + usb_fifo + sdram_ctrl | `core_clk`, `sdram_clk`, `usb_clk` Fmax, routed | 92.4, 138.9, 94.2 MHz | 103.6, 139.6, 118.9 MHz | 73, 133, 80 MHz |
| usb_fifo alone | LUT equivalents | 262 | 205 | |

```
trace capture and USB bridge: LUT4 1860, CCU2C 186, DPR16X4 16, FF 2756, DP16KD 8, LUT equivalents 2328 (budget 2500 LUTs, 8 block RAMs)
== nextpnr-ecp5: trace
Info:           TRELLIS_COMB:    2446/  83640     2%
Info: Max frequency for clock  'sd_clk': 154.15 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'usb_clk': 107.75 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock     'clk': 104.49 MHz (PASS at 73.00 MHz)
== nextpnr-ecp5: trace_sdram
Info: Max frequency for clock 'usb_clk': 118.85 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock  'sd_clk': 139.55 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock     'clk': 103.61 MHz (PASS at 73.00 MHz)
```

Intermediate commits, same flow: 19d4479 (boundary registers, table stage, owed link records) 2,453 LUT equivalents; 6ca725c (counters in block RAM) 2,401 and 2,519 LUT sites, `core_clk` 108.6 MHz alone and 114.0 MHz joined; 04980a8 2,369 and 2,487 LUT sites, 110.2, 142.5 and 122.5 MHz alone, 109.9, 145.4 and 129.6 MHz joined; 2956d1e 2,374 and 2,492 LUT sites, 107.4, 151.8 and 114.1 MHz alone; 49b9815 (replaced records while the FIFO is full) 2,338 and 2,456 LUT sites, 93.2, 151.5 and 128.7 MHz alone, 82.9, 142.4 and 112.9 MHz joined. Registering the owed-record flags against the next copy of the count was tried and dropped, because it cost 17 LUT equivalents that the budget has no room for.

On 49b9815 the worst `core_clk` path ran from the command table's read data (4.1 ns clock to output of the block RAM) through the channel event decode and the count of a replaced channel record into the registered drop count, 12.1 ns joined to the controller. The replaced record is now counted a cycle later from a register. The worst path of trace capture alone is then the counter scan, from the scan position through the pending count select and the 32-bit adder into the counter block RAM's write data (9.6 ns). The block meets its budget of 2,500 LUT sites with 54 to spare and uses all 8 of its block RAMs. The script still exits non-zero, because the register bus is over its own budget (558 LUT equivalents against 176).

Checks. The unit testbench gained three checks: commands and program status on four channels in one cycle with two old frames counted in one cycle, and three commands and events of one channel while the record FIFO is full. It also starts its SDRAM resets clear of the model's clock edge, because once the phases moved a reset at an arbitrary phase gave one tDH error in the SDRAM model. It gave 6969 passed, 0 failed on e426ef1. The start tree fails the first check (31 of 35 records read out in phase 5, one program status of four and no old-frame record there), and 2956d1e fails the second (DATA_LINES rose by 1 of 3). Top-level cases under Verilator, each from a clean copy of the commit:

| Case | ba8c9b7 | 19d4479 | 04980a8 | 49b9815 | e426ef1 |
|---|---|---|---|---|---|
| trace_readout | FAIL, 18 passed, 1 failed (record 63 is `0x7e`) | PASS, 19 passed | PASS, 19 passed | PASS, 19 passed | PASS, 19 passed, 10502.6 us |
| registers_access | not run | not run | PASS, 14 passed | PASS, 14 passed | PASS, 14 passed, 9338.1 us |
| smoke | not run | not run | PASS, 14 passed | stopped | PASS, 14 passed, 8654.3 us |

The planted faults of `run.sh --break` were run on e426ef1 by an uncommitted driver that reads the script's list and runs the faults side by side, because one after another they took about ten minutes each on the loaded machine. The three new faults are a link count record that moves its copy by two, channel events of one cycle of which only the lowest is kept, and a transfer record that is never held. Eleven were caught, each through failed checks and not a build error:

```
resume_point caught: 6928 passed, 38 failed
held_count caught: 14544 passed, 549 failed
quiet_wait caught: 6959 passed, 6 failed
counter_map caught: 6966 passed, 2 failed
unaligned caught: 6967 passed, 2 failed
skip_stop caught: 6840 passed, 4 failed
link_visit caught: 6957 passed, 12 failed
owed_step caught: 12368 passed, 506 failed
event_wait caught: 6932 passed, 17 failed
xfer_hold caught: 6894 passed, 28 failed
sourced caught: 6966 passed, 1 failed
```

The twelfth, a record FIFO output that never empties (`record_repeat`), had been running for 18 minutes without a result when this record was written, so it is not counted as caught.

Events reach the counters a cycle later than before, so a counter now lags an event at the core's ports by up to 17 cycles, one more than the Host interface states, and a channel counter also waits while earlier channel events are looked up.

Not done: the whole-device placement of these commits, so the routed `core_clk` figure of trace capture in the full design is not known yet. Paths after the boundary registers still have up to about seven LUT levels where they stay inside trace capture (the owed link records through the rare-event pick, the counter scan). They are short only while the placer keeps the boundary registers next to their loads, as it does out of context.

## Buffer event counters

Twelve counters and ERASED_ROWS read zero because the buffer reported none of their events. The buffer now gives trace capture a registered event port (`buffer_events`, `sealed_count`), and the counter scan grew from 16 to 28 entries, one per register, in the same 16 x 32 block RAM widened to 32 entries. No block RAM was free for a second scan, and the single scan keeps the count at 8 block RAMs. The price is the lag: a counter is visited every 28 cycles, so host counters now lag by 29 cycles (17 before), channel counters by 32 and TRACE_DROPS by 33. The Host interface and the register bus chapter give the new figures.

The first version (commit 35eb7f7) took 2,481 LUT equivalents and 2,627 LUT sites, 181 sites over the budget. Most of it was the pending counts: each was a carry chain with a clear in front and a 5-bit compare of the scan position. Commit 16405bd selects and clears them with a one-hot copy of the scan (28 flip-flops, no decoders) and steps single-event counts with a ripple of LUTs, which also shrank the sixteen counters that were there before.

| Block | Item | e426ef1 | 35eb7f7 | 16405bd | Budget or target |
|---|---|---|---|---|---|
| reg_bus | LUT equivalents / LUT sites | 558 / | 560 / 598 | 560 / 598 | 176 |
| trace + usb_fifo | LUT equivalents / LUT sites | 2,328 / 2,446 | 2,481 / 2,627 | 2,413 / 2,523 | 2,500 |
| trace + usb_fifo | flip-flops, block RAMs | 2,756, 8 | 2,815, 8 | 2,843, 8 | 8 block RAMs |
| trace + usb_fifo | `core_clk`, `sdram_clk`, `usb_clk` Fmax | 104.5, 154.2, 107.8 MHz | 101.0, 150.7, 127.3 MHz | 109.7, 148.2, 115.1 MHz | 73, 133, 80 MHz |
| trace + usb_fifo + sdram_ctrl | `core_clk`, `sdram_clk`, `usb_clk` Fmax | 103.6, 139.6, 118.9 MHz | 104.3, 141.0, 118.5 MHz | 113.5, 135.6, 126.4 MHz | 73, 133, 80 MHz |

```
trace capture and USB bridge: LUT4 1955, CCU2C 181, DPR16X4 16, FF 2843, DP16KD 8, LUT equivalents 2413 (budget 2500 LUTs, 8 block RAMs)
== nextpnr-ecp5: trace
Info:           TRELLIS_COMB:    2523/  83640     3%
Info: Max frequency for clock  'sd_clk': 148.21 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'usb_clk': 115.09 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock     'clk': 109.67 MHz (PASS at 73.00 MHz)
```

Trace capture with the USB bridge is within its budget by the script's measure (2,413 LUT equivalents) and 23 LUT sites over it after packing. Two more changes in a copy, the scan step as a LUT ripple and an OR in place of the link entry multiplexer, saved only 4 LUT equivalents and were dropped. The buffer's trace records (codes 0x10 to 0x43) are therefore not built, and the event port carries no record fields. The worst `core_clk` path of the block alone is no longer the counter scan but the record FIFO's write pointer through the full flag and the grant into the drop count of a replaced channel record (9.1 ns).

Checks on commit 16405bd. The regbus unit testbench gave 6994 passed, 0 failed, with new checks of every buffer event bit (1 to 15 pulses in a row, 6 and 3 seals in two cycles) and of ERASED_ROWS. Two planted faults were run by hand with a copy of `run.sh` that holds only them, and both were caught: the counter read from the wrong entry (`counter_map`, rewritten for the new scan: 6992 passed, 2 failed) and the stripes sealed in one cycle counted as one (`seal_count`, which replaces the TRACE_DROPS fault whose line is gone: 6993 passed, 1 failed, STRIPES_SEALED read 2 where 9 were sealed). The other ten faults of `run.sh --break` were not run again.

`registers_counters` failed on commit 35eb7f7 with two register reads: ROW_ERASES read 2 and REBUILDS 0 where the model expected 0 and 1. The design follows the specification in both. After a pin reset it erases rows before their first use, and those erases end after COUNTERS_CLEAR, while the model has no erase time. A load reads an uncorrectable sector once more before it rebuilds it (the buffer chapter, section Reads), and the injected errors hit only the first read, while the model rebuilt at once. The model now reads a load's uncorrectable sector twice, and the case waits 5 ms before COUNTERS_CLEAR and expects the model's erase count. No other case file changed (`gen_cases.py --check` 22 passed), and `make pytest` gave 82 passed.

| Case (Verilator) | 35eb7f7 | 16405bd |
|---|---|---|
| registers_counters | FAIL, 2 reads differ (ROW_ERASES, REBUILDS) | PASS, 14 passed, 91 of 91 reads right |
| registers_access | PASS, 14 passed | PASS, 14 passed |
| trace_readout | PASS, 19 passed | PASS, 19 passed |
| smoke | PASS, 14 passed | PASS, 14 passed |
| short_mixed | PASS, 14 passed | PASS, 14 passed |

The case then gained a rewrite of three chunks of its first line, which the flush interval closes and a fill completes from flash. On commit 16405bd it passes with FILL_READS 1, CLOSE_COMPLETE 2, CLOSE_FLUSH 2, STRIPES_SEALED 2 and PAD_LINES 10 as the model counts them (14 passed, 25.3 ms simulated). The buffer unit testbench passes with the new outputs (`core_lpd1` 350,816 passed, 0 failed, and the other runs as before), and `make synth` of the whole design gives 44,049 LUT equivalents (43,975 before), 32,188 flip-flops and 138 block RAMs, with `check_util.py` passing.

Not checked: the close, seal, fill, erase and rebuild pulses of the buffer against a count of their own in the buffer unit testbench; a nonzero ROW_ERASES, ERASE_FAILS, REBUILDS, LOST_LINES, CLOSE_PRESSURE or CLOSE_IDLE in any top-level case; the whole-device placement with the new port.
