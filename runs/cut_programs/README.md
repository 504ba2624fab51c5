# Programs cut by a flash reset

## Cause

A flash reset cuts every program that a channel has taken and not finished. The channel reports a program whose data had not reached the die with a kind 0 event with status 0x40 and then a kind 1 event with status 0x41. The scheduler wrote its swap queue on every kind 0 data event, cut or not, so the cut line's map entry moved to a page that was never programmed and the swap's answer freed the slot, which held the only copy of the line. The kind 1 failure then staged the line again and rebuilt it from its stripe. A flash reset cuts the programs of all eight channels at once, and these are usually members of one stripe, so the rebuild read other cut members from their erased pages and delivered wrong data. On main, the case `flash_reset_stripe_in_flight` shows it: after the reset the buffer read block 0, page 0 of dies 2 to 6, members of the cut stripe that were never programmed, and the loads after the reset were never answered.

## Fix

A kind 0 event with the cut bit now queues nothing. The failure that follows queues one swap that moves the map to the cut page with the degraded bit and is answered like an ordinary swap, so the old entry leaves its row count and a reverse word follows. Its answer puts the slot in a new state, Kept, instead of freeing it, and records the cut page's row position beside the slot. A Kept slot is no version of its LLA, so the line is staged as for any failure. A rebuild whose target position has a Kept slot copies the line from that slot alone, and a rebuild of another member takes the Kept slot as the source of that position, in a held stripe and in a released one. Every stripe now keeps its accumulator until every program of it has ended, and a stripe with a cut program keeps it until no failed line waits for its rebuild, unless all six accumulators are in use. A Kept slot is freed once a program of its LLA has passed and its stripe is released. A copy from a Kept slot does not count in REBUILDS.

## Runs

Every run is on a machine shared with other runs, under Verilator 5.046. "Before" is the RTL of main (commit `9b6f86e`), "after" the RTL of commit `7127347`, which the later commits of the branch change only in one comment.

The buffer core testbench gained a flash reset phase (`+flash_reset` runs it alone after the start-up erases). It streams 24 full lines and resets the channels when two members of one stripe are in their data input, a third member has its kind 0 event out and its status due, and no channel reads. The channel stand-in reports every program and erase without its status cut and leaves the pages in data input erased.

| Run | Before | After |
|---|---|---|
| core testbench, `+flash_reset`, seed 1 | 44,809 passed, 640 failed (`load data`, 5 lines of 128 chunks) | 44,345 passed, 0 failed: 4 programs cut in data input, 4 slots kept, 4 copies from a Kept slot, 1 rebuild |
| `flash_reset_stripe_in_flight` (case of another branch, copied into a scratch tree) | 12 passed, 4 failed: 1 of 775 responses, the loads after the reset never answered, REBUILDS 5 (run of that branch) | 12 passed, 4 failed at the 30 ms limit: 714 of 775 responses, 0 differ, PROGRAM_FAILS 8, REBUILDS 2 |
| the same with `TIMEOUT_MS=60` | not run | 15 passed, 1 failed (the die errors): 775 of 775 responses, 0 differ, 31,960.1 us simulated in 1,576 s |

```
[tb] 5723.0 us flash reset after a wait of 69.7 us: die 1 has ended its program of block 0 page 0, dies 0 2 3 4 5 6 7 in the data input of the same row
[tb] 30020.0 us CHECK FAILED: case finished within 30 ms
[tb] 30020.0 us CHECK FAILED: 714 of 775 expected responses arrived
[tb] 30020.0 us check passed: 0 responses differ from the expected file
[tb] 30020.0 us CHECK FAILED: 7 die timing, page-order or command errors
```

In the after run the buffer drained 2.0 ms after the reset. The read-back loads the 768 chunks of six lines in address order, so each line's 128 sector reads go to one die one after another at about 32 us each, which alone takes about 25 ms and ends after the case's 30 ms limit. The seven die errors are the tCH violations (3.8 ns) of dies 0 and 2 to 7 at the reset, which the ONFI channel chapter, section Interface timing, already describes; this change does not touch them.

The cases below ran with `BUILD_JOBS=2 JOBS=2 tb/run_cases.sh verilator` on the after RTL. `dr06_flash_reset_during_program` also passes before (15 passed, 15,730.8 us), because both of its flash resets meet the power-up erases and no program ("flash reset with 0 programs taken by the channels and not ended"), so it does not exercise this change.

| Case | After |
|---|---|
| `rv05_parity_fail_rebuild` | PASS, 15 passed, 33,751.1 us simulated in 1,909 s |
| `dr06_two_members_lost` | PASS, 17 passed, 15,319.7 us in 759 s |
| `dr06_prog_fail_open_stripe` | PASS, 15 passed, 17,952.7 us in 1,210 s |
| `dr06_flash_reset_during_program` | PASS, 15 passed, 15,730.8 us in 749 s |
| `short_mixed` | PASS, 15 passed, 14,868.0 us in 896 s |
| `smoke` | PASS, 15 passed, 8,341.5 us in 377 s |

`scripts/synth.sh` passes on both. The scheduler's new comparisons (flights against stripes for the status hold, Kept slots against the rebuilt row position) and the Kept slots' row registers cost about 1,360 LUT4 and 364 flip-flops:

| Synthesis | Before | After |
|---|---|---|
| LUT4 | 41,344 | 42,708 |
| CCU2C | 2,260 | 2,261 |
| LUT equivalents | 45,864 | 47,230 |
| flip-flops | 33,190 | 33,554 |
| DPR16X4 | 809 | 817 |
| block RAMs | 138 | 138 |

`BUILD_JOBS=2 bash tb/unit/buffer/run.sh` on commit `f7666ac` (the after RTL) passes all seven testbenches, each full core run with the flash reset phase:

```
buffer: stripe 74 passed, 0 failed
buffer: select_lpd1 14 passed, 0 failed
buffer: select_lpd2 14 passed, 0 failed
buffer: core_icarus_short 20463 passed, 0 failed
buffer: core_lpd1 411297 passed, 0 failed
buffer: core_lpd2 337842 passed, 0 failed
buffer: core_wrap 409424 passed, 0 failed
buffer: all passed
```

`scripts/lint.sh` passes on the after RTL. Not run: the rate cases, whose accumulators are now held until every program of a stripe has ended, `cr04_flash_reset_cut_read_erase`, `dr06_flash_reset_during_erase`, the out-of-context buffer run and place and route.

## Test case: three flash resets in random traffic

The cases `flash_reset_traffic_seed1` to `flash_reset_traffic_seed6` send random full stores, masked stores and loads over ten LLAs (0x09000 + k x 0x53), the first two five times as likely, on dies with tR 5 us, tPROG 40 us and tBERS 100 us. Three rounds of 60 to 160 requests, a pause of up to 150 us and a flash reset follow, each reset only once FLASH_READY is set, then 100 requests, a flush that must end within 10 ms (`wait_flush 10000`) and a read-back of every stored chunk. The number in the name is the seed. The testbench notes the dies in data input and awaiting status at the end of each reset pulse, and checks that at least one program was cut in data input and that LOST_LINES reads 0.

The first stimulus had no flush in the rounds. No line closed before a reset, because the idle interval closes only the last Open line of a stripe and the flush interval is 1 ms, so all 18 resets met no program and every seed failed its precondition check ("the flash resets left 0 dies in the data input of a program"). Each round now has a flush at a random point among its requests, so that the resets meet programs in data input or awaiting status, and the requests after it open newer versions of lines in flight.

With the flush, every seed failed the die check on the testbench of the first version (2 to 13 errors, all `70h`, `80h` or `00h in state 3` of dies left in data input). The testbench restarted a die's count of errors kept apart when a later reset found it still in data input, so its earlier errors were counted. That was fixed in the testbench (commit `756ee49`), which left seeds 1 and 5.

## Runs of the test case

All runs are on the RTL of commit `a86c8a5` under Verilator 5.046, on a machine shared with other runs. The recorded run is of commit `903a630`:

```
BUILD_JOBS=3 JOBS=3 bash tb/run_cases.sh verilator flash_reset_traffic_seed1 flash_reset_traffic_seed5 \
    flash_reset_traffic_seed2 flash_reset_traffic_seed3 flash_reset_traffic_seed4 flash_reset_traffic_seed6
```

It took 29.2 minutes with the build (151 s). The same commands on the earlier testbench gave the same simulated times.

| Case | Result | Checks | Simulated | Wall | Programs cut in data input, PROGRAM_FAILS, REBUILDS |
|---|---|---|---|---|---|
| `flash_reset_traffic_seed1` | fail, store path stops | 14 passed, 4 failed | 32,525.2 us (progress watch) | 952 s | 8, 11, 0 |
| `flash_reset_traffic_seed2` | pass, flush ended after 2,248.5 us | 19 passed | 16,403.7 us | 473 s | 9, 12, 3 |
| `flash_reset_traffic_seed3` | pass, flush ended after 2,330.3 us | 19 passed | 17,027.8 us | 563 s | 7, 9, 2 |
| `flash_reset_traffic_seed4` | pass, flush ended after 2,350.7 us | 19 passed | 16,571.7 us | 528 s | 4, 6, 1 |
| `flash_reset_traffic_seed5` | fail, a load answered with status 1 | 17 passed, 2 failed | 20,075.3 us | 618 s | 9, 14, 2 |
| `flash_reset_traffic_seed6` | pass, flush ended after 2,044.1 us | 19 passed | 19,500.5 us | 623 s | 7, 7, 0 |

Seed 5 shows the first form of the fault. The second reset (7,378.6 us) finds die 0 in the data input of block 0, page 1 and die 3 awaiting the status of block 0, page 1. A load of LLA 0x0914C, chunk 103, sent between the second and third reset, is answered with status 1, and LOST_LINES reads 1:

```
[tb] 7378.6 us flash reset: dies in data input: 0 (block 0 page 1) 1 (block 0 page 0, since an earlier reset) 13 (block 0 page 32, since an earlier reset) ...; awaiting program status: 3 (block 0 page 1)
[tb] 9886.8 us response tag 31 (expected line 96) differs: address 122999c0 status 1, expected 122999c0 status 0
[tb] 20070.7 us CHECK FAILED: LOST_LINES 1, 0 after flash resets
```

Seed 1 stops acknowledging requests at 6.77 ms, between the second and the third reset, and its stimulus stops at line 333 on a load tag whose answer never comes. A run with `+erase_trace +sched_probe=250 +stall_ms=8` shows a store waiting in every cycle from 6.9 ms with no stripe to join or open. From 8.9 ms on, 13 slots are Free, none is Open, Closed, Filling or programming, five stripes are active and nothing is issued. The flush of the third round never ends (STATUS has FLUSH_BUSY set at the end), so this seed never reaches its `wait_flush` line. The report's second form (a copy-forward walk that skips a kept line while the flush stays busy) was not seen as such, and the cause of the stop was not traced further:

```
[trace] 8900.0 us: 21 data lines, 131 acks; ... store waits 5500, no stripe 5500 cycles; ... slots free 13 open 0 closed 0 filling 0 ready 0 programming 0; stripes 2 and 3; ...
[tb] 32525.2 us STATUS 000000bb, SLOTS 00020003, ACCUMULATORS 00000005, ERASED_ROWS 00020002, ROW_ERASES 6, RECLAIM_COPIES 0
```

The checks were seen to fail: the precondition on the first stimulus, LOST_LINES on seed 5, and the flush bound on a scratch case of one store and `wait_flush 1` (`CHECK FAILED: FLUSH_BUSY clear 20.4 us after the FLUSH, within 1 us`). STATUS is polled every 20 us, so the bound is met to within one poll. `python3 model/gen_cases.py --check` (39 passed) and `make pytest` (111 passed) pass. Not run: the cases under Icarus (the testbench elaborates under Icarus with and without `TB_RTL_PROBES`), the coverage stage, and any RTL with a fix.

## The traffic cases after the mend (commit a329f64)

Commit a329f64 merges the copy-forward of stripes with a cut page (056c919) and the staged-line take (18ca62b) into main with the front's skid register (ae0e89a) and the scheduler's command registers (7fefe50). Run with `JOBS=6 BUILD_JOBS=3 bash tb/run_cases.sh verilator ...` at a machine load of 12 to 40:

| Case | a86c8a5 | a329f64 |
|---|---|---|
| `flash_reset_traffic_seed1` | fail, store path stops, 14 of 18 | pass, 19 checks, 17,273.7 us |
| `flash_reset_traffic_seed2` | pass, 16,403.7 us | pass, 19 checks, 16,252.0 us |
| `flash_reset_traffic_seed3` | pass, 17,027.8 us | pass, 19 checks, 17,147.0 us |
| `flash_reset_traffic_seed4` | pass, 16,571.7 us | pass, 19 checks, 18,324.0 us |
| `flash_reset_traffic_seed5` | fail, load answered with status 1, 17 of 19 | pass, 19 checks, 19,349.3 us |
| `flash_reset_traffic_seed6` | pass, 19,500.5 us | pass, 19 checks, 20,141.0 us |
| `flash_reset_stripe_in_flight` | pass | pass, 17 checks, 31,960.1 us |
| `smoke`, `short_mixed` | pass | pass, 8,341.5 and 14,868.0 us |
| `dr06_prog_fail_open_stripe`, `dr06_flash_reset_during_program`, `rv05_parity_fail_rebuild` | pass | pass, 15,065.3, 15,730.8 and 33,751.1 us |

Seeds 1 and 5 left the list of known misses. The buffer unit testbenches pass on a329f64 (`core_reclaim` 980,430 checks) and on 92dcb7e with the same counts. Not run on the new RTL: the other top-level cases, coverage, the protocol models.

## Stripes released with a cut page, failed lines staged twice, and a frozen rebuild

### Cause

Random traffic over ten lines with three flash resets stopped or lost data on commit `a86c8a5`. The cases `flash_reset_traffic_seed1` to `seed6` (written beside this work, and run here from a scratch copy of their testbench at commit `903a630` with this branch's RTL) show a stall (seed 1) and a lost line (seed 5). A scratch input of the same traffic, in which the testbench holds each reset until a stripe is in flight, stops on its seeds 1 to 3.

A stripe with a cut program was held only until no failed line waited for its rebuild, and not at all while all six accumulators were in use. After its release a rebuild of another member read every other position from flash, the page that the reset had left unprogrammed among them. In `flash_reset_traffic_seed5` a load of LLA 0x0914C that had read a degraded entry of such a stripe before the rebuilt copy's swap was served by a rebuild of the released stripe and answered with status 1 at 9.89 ms.

The tag stage freed its stage input in the cycle in which it answered a staged line, while the restage queue moved on only with that answer. In the next cycle the offer still showed the same line, and the tag stage took it again whenever T1 was free. The line was staged twice, and the second answer popped the line behind it unstaged. In a trace of a scratch build with displays (scratch input, seed 2) the tag stage took LLA 0x0919F twice, three cycles apart, and never took the next failed line, LLA 0x090F9. Its newer Open version, allocated while the older one was in its program, kept its version flag for good, and its Kept slot was never copied. On seed 1 the same loss kept the flush from ending. A walk of a failed parity stripe drops the copy of such an LLA every 1,024 cycles, because of that flag.

On seed 3 a restaged line joined the stripe it was rebuilt from, and its rebuild froze that stripe and waited for its Open lines to close. These waited for the restages of their failed older versions, which waited in the queue behind a failed line that waited at the tag stage for a position. Priority 3a would have closed or sealed the stripes that owed the dies their positions, but the Filling line of the rebuild and the Ready lines of the frozen stripe counted as draining, and the waiting line stopped the idle and flush intervals.

With these mended, seed 1 stopped once more after its final flush: a walk's copy was cut in its data input and kept, but the walk waited for the copy's slot to be freed by its swap, which never came, so the cut stripes and their two kept slots of LLA 0x09245 were never released.

`flash_reset_traffic_seed1` stopped after its third reset with the tag stage mend alone, and runs to its end with the copy forward. That stop was not traced.

### Fix

* The tag stage frees its stage input with `stage_done`, a cycle later, when the offer shows the new head (commit `18ca62b`).
* A stripe is marked cut when a data line of it is cut in its data input or a parity or pad line of it is cut. A data line cut after its data input was programmed by its die and stays a plain failure. A cut stripe is copied forward like a stripe whose parity line failed, and is released only when a walk finds no live line and the loads that asked for a map read before the walk's end have answered. The hold on a quiet buffer and its lapse are removed, a rebuild of a released stripe reads no kept slot, and stripes held for a walk do not count against the five that host stores may open (commit `056c919`).
* A Filling line that waits for a rebuild, and the lines and parity line of a stripe frozen for a rebuild, no longer count as draining for priority 3a (commit `0f2fb50`).
* A walk's copy that is kept after a cut ends its mark, so the walk no longer waits for its swap (commit `1f18a09`).

### Runs

Every run is under Verilator 5.046 on the shared machine. The top-level cases `flash_reset_traffic_seed1` to `seed6` were run from a scratch copy of their testbench at commit `903a630`, with the RTL of each commit named. The scratch input is this traffic written by a script outside the repository under the name `flash_reset_stripe_in_flight`, so that the testbench holds each of its three resets until a stripe is in flight (six full lines written before each reset, a reduced read-back of 16 chunks a line). On commit `a86c8a5` it ran on the testbench of that commit, and later on the copy above, which counts apart more of the command errors of dies that a reset leaves in data input.

| `flash_reset_traffic_*` | `a86c8a5` | `18ca62b` | `1f18a09` |
|---|---|---|---|
| seed 1 | FAIL: no request acknowledged after the third reset, 105 of 361 responses, progress watch at 32,525.2 us | FAIL, the same | PASS, 19 checks, 17,273.7 us, FLUSH_BUSY clear 2,228.1 us after the FLUSH |
| seed 5 | FAIL: load of 0x122999c0 answered with status 1 at 9,886.8 us, LOST_LINES 1 | FAIL, the same | PASS, 19 checks, 19,349.3 us, LOST_LINES 0 |
| seeds 2, 3, 4, 6 | not run | not run | PASS, 16,252.0, 17,147.0, 17,588.9 and 19,766.3 us |

The six seeds also pass on `056c919` and `0f2fb50` (seed 4 at 18,324.0 and 17,588.9 us, seed 6 at 20,141.0 and 19,766.3 us, the others as above).

| Scratch input | `a86c8a5` | `056c919` | `0f2fb50` | `1f18a09` |
|---|---|---|---|---|
| seed 1 | flush never ends, 196 of 356 responses at 38,516.3 us | 356 of 356, 21,222.8 us | flush never ends (two kept slots), 196 of 356 at 40,509.4 us | 356 of 356, 19,769.3 us |
| seed 2 | store path stops, 109 of 325 at 36,521.1 us | 325 of 325, 21,879.5 us | not run | 325 of 325, 19,152.3 us |
| seed 3 | store path stops at the first reset, 48 of 352 at 31,021.3 us | the same | 352 of 352, 21,527.2 us | 352 of 352, 21,527.2 us |
| seed 4 | 364 of 364, 18,124.9 us | 364 of 364, 20,376.6 us | not run | not run |

Where every response is right, the runs fail only the die check: 3 command errors of dies left in data input that the testbench does not count apart under this case name (13 to 20 on the testbench of `a86c8a5`).

The buffer core testbench with `+flash_reset`, seed 1, on the testbench of commit `056c919`:

| RTL | Result |
|---|---|
| `a86c8a5` | 106,613 passed, 40 failed: 21 reads of a page cut in its data input, 5 loads with wrong data, 2 failed lines staged out of turn, the map entry check (first 29 printed) |
| `18ca62b` | 106,999 passed, 38 failed: 22 reads of a page cut in its data input, 6 loads with wrong data, the map entry check (first 29 printed) |
| `056c919` | 111,651 passed, 0 failed |

The testbench of commit `18ca62b` (without the cut-page checks) fails on `a86c8a5` with 100,461 passed and 2 failed, both failed lines staged out of turn, and passes on `18ca62b` with 100,842.

```
FAIL 706153 no read of a page cut in its data input
FAIL 707633 load data
tb: 1 lines left in a stripe with a cut page, loaded from an uncorrectable sector
FAIL 713455 no map entry names a stripe with a page cut in its data input
```

`tb/unit/buffer/run.sh`, its eight testbenches one at a time (a copy of the script that starts the next only when the last has ended), on commit `1f18a09`:

```
buffer: stripe 74 passed, 0 failed
buffer: select_lpd1 14 passed, 0 failed
buffer: select_lpd2 14 passed, 0 failed
buffer: core_icarus_short 22273 passed, 0 failed
buffer: core_lpd1 497117 passed, 0 failed
buffer: core_lpd2 414798 passed, 0 failed
buffer: core_wrap 496719 passed, 0 failed
buffer: core_reclaim 1025148 passed, 0 failed
buffer: all passed
```

Top-level cases with `BUILD_JOBS=1 JOBS=1 tb/run_cases.sh verilator`. The four without a flash reset ran on commit `0f2fb50`, and commit `1f18a09` changes nothing that they reach, because no slot is kept without a flash reset.

| Case | RTL | Result |
|---|---|---|
| `smoke` | `0f2fb50` | PASS, 16 checks, 8,341.5 us |
| `short_mixed` | `0f2fb50` | PASS, 16 checks, 14,868.0 us |
| `dr06_prog_fail_open_stripe` | `0f2fb50` | PASS, 16 checks, 15,065.3 us |
| `dr06_two_members_lost` | `0f2fb50` | PASS, 18 checks, 15,319.7 us |
| `dr06_flash_reset_during_program` | `1f18a09` | PASS, 16 checks, 15,730.8 us |
| `rv05_parity_fail_rebuild` | `1f18a09` | PASS, 16 checks, 33,751.1 us |
| `flash_reset_stripe_in_flight` | `1f18a09` | PASS, 17 checks, 31,960.1 us, PROGRAM_FAILS 8, REBUILDS 2 |
| `dr06_flash_reset_during_erase` | `1f18a09` | PASS, 17 checks, 50,516.4 us |
| `log_wrap_close_barrier` | `1f18a09` | PASS, 16 checks, 53,535.1 us (50,777.9 us in the release run of `2a0bba7`) |
| `rate_log_wrap` | `1f18a09` | PASS, 283.7 MB/s over 1,213 host data lines, 0 reclaim copies in the rate window, 0 time-outs, 45,401.2 us |
| `rate_block_boundary` | `1f18a09` | PASS, 299.5 MB/s over 990 host data lines, 20 checks, 49,622.8 us |

`scripts/ooc_buffer.sh` (the run of `make ooc-buffer`) on two seeds. The worst path is the restage offer path of run 25 in runs/pnr on commits `a86c8a5` (seed 1) and `1f18a09` (both seeds), with about 12.5 of its 15.3 ns in routing, so the spread between seeds is placement. The count of `buffer_reads` fell with the kept-slot reads of released stripes and rose again with the rebuild need table's port.

| Out of context | `a86c8a5` | `056c919` | `1f18a09` |
|---|---|---|---|
| core_clk, seed 1 | 71.41 MHz | 70.61 MHz | 65.57 MHz |
| core_clk, seed 2 | 63.28 MHz | 67.62 MHz | 64.53 MHz |
| `buffer_reads` LUTs | 5,886 | 5,845 | 5,878 |
| `buffer_sched` LUTs | 9,169 | 9,171 | 9,245 |
| `buffer_front` LUTs | 3,568 | 3,581 | 3,581 |
| buffer total | 21,141 | 21,115 | 21,222 |

`scripts/lint.sh` passes on each commit of the branch. Not run: `make model` (neither model has flash resets, walks or the accumulator reserve, and no rule they cover changed), whole-design synthesis and pack, place and route, coverage, and `cr04_flash_reset_cut_read_erase`.

Not checked: the two cases that the progress argument of the Combining buffer chapter leaves out, a flash reset that cuts a page in each of six stripes, and every stripe not held for a walk having an Open line that waits for a restage while a store waits at the tag stage. No input here reaches either. The restage queue still serves its head first, so a failed line that needs a position holds back the failed lines behind it that only merge, until priority 3a frees a position. The scratch input is not in the repository.
