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
