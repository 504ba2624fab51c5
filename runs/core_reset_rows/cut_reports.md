# Erases and reads cut by a flash reset

## Cut erases in dr06_flash_reset_during_erase

On release 1.0 (commit `af2f2d7`) the case failed one check of 16:

```
[tb] 31613.0 us CHECK FAILED: 34 erases found in the array by a flash reset, 6 of them not issued again
dr06_flash_reset_during_erase: FAIL (15 passed, 1 failed, 31613.0 us simulated in 1498 s, 21.1 us/s)
```

The run was repeated on a copy of the release RTL with two `$display` lines in `buffer_sched` (every erase issue and every erase event with its status and cut flag) and one in `buffer_rows` (every erase slot that ends), under `tb/run_cases.sh verilator` with `SRC` pointing at the copy. A short script matched each "flash reset with die D erasing block B" note of the testbench to the next erase issue of that die and block. Every one of the 34 cut erases was issued again, and every cut event reached the scheduler with `chan_ready` low and was taken as cut. No row was retired.

| Flash reset | Dies erasing | Issued again | Of these, cut again by the next reset |
|---|---|---|---|
| 997.2 us | 0 to 15, block 0 | all 16 at 2,261 us | none |
| 9,957.9 us | 6, 7 (block 2), 8 to 15 (block 3) | all 10, 11,643 to 12,744 us | dies 7, 10, 11, 12, 13, 14 |
| 14,767.1 us | 3, 6, 7, 10 to 14 | all 8, 18,906 to 22,719 us | none (no later reset) |

The six misses are the six erases issued again 12,470 to 12,744 us that the third reset cut in turn, 2.0 to 2.3 ms after their issue. The testbench counted erase ends of the cut block and required two (the die's own end and the erase issued again) before the next reset that finds the die erasing, so an erase issued again and cut again counted as never issued. An erase issued again waits for the die's own erase to end (`chan_ready` stays low until both dies have answered a status read) and, since the erase rule of release 1.0, for every active stripe of its group to issue its line on that die. The erases came 1.7 to 2.8 ms after their cut here, which left six of them in the array at the third reset. Commit `059d442`, before the erase rule, issued the erases again right after the die's own end, so they had ended before the next reset.

The check now also counts a cut erase as issued again when the next reset finds the die erasing the same block after its own end, and counts that erase as a cut erase of its own, whose repeat it then requires. The RTL was not changed for this. On commit `f9a9f6a` (the check, the cut marks below and the new cases) the case passes:

```
[tb] 31613.0 us check passed: 34 erases found in the array by a flash reset, 0 of them not issued again
dr06_flash_reset_during_erase: PASS (16 passed, 0 failed, 31613.0 us simulated in 1828 s, 17.3 us/s)
```

| Commit | Checks | Cut erases counted as not issued again |
|---|---|---|
| `af2f2d7` (release 1.0, old check) | 15 passed, 1 failed | 6 of 34 |
| `f9a9f6a` (new check, cut marks) | 16 passed, 0 failed | 0 of 34 |

The release RTL was not run with the new check, and the branch RTL was not run with the old one.

## Cut marks (review finding CR-4)

Release 1.0 took a beat or an event as cut when its channel's `chan_ready` was low as it arrived. The channel now sets status bit 6 on every event that it makes up after a flash reset and `rdata_cut` on every zero beat, and the buffer, the rebuild engine and the credit release in `pocono_core` decide by these marks. A genuine die or decoder report that waited at the core side through the reset is now taken as what it is, where release 1.0 took it as cut.

`cr04_flash_reset_cut_read_erase` (from the case branch, dies of 8 blocks of 4 pages), on commit `f9a9f6a`, `tb/run_cases.sh verilator` with `TB_BUILD` in a private folder, one compile job:

```
[tb] 12441.9 us flash reset with die 1 in the data output of a read
[tb] 40153.0 us check passed: a flash reset met a read in data output (1) and erases queued in the channels (16)
[tb] 40153.0 us CHECK FAILED: cut erases issued again: 0 of 8 in the array and 8 of 16 queued not issued again
[tb] 40153.0 us check passed: ERASE_FAILS 0 and REBUILDS 0 after the flash reset, both 0
cr04_flash_reset_cut_read_erase: FAIL (17 passed, 1 failed, 40153.0 us simulated in 2447 s, 16.4 us/s)
```

Every response was right and the cut read was read again without a rebuild. The failed check is the testbench's. It listed an erase queued in the channel for all 16 dies, among them dies 8 to 15, which were erasing block 4 in the array, and dies 0 to 7 with block 3, whose erase had ended at 11,494 us, before the reset at 12,441.9 us. The first flash reset of `dr06_flash_reset_during_erase` on the same build did the same: all 16 dies listed with an erase of block 0 queued while all 16 were erasing block 0 in the array, the only erases issued by then. The testbench counts an erase start on the fall of the die model's ARDY when the model's erase flag is set, and the model set the flag after ARDY fell. That order is the likely reason why erases that followed power-up or a program were missed, and the model now sets the flag first. The case was not run again after that change, and it was not run on release 1.0, so it has not yet been seen to fail there. It stays a listed miss.

## Other runs of the branch

On commit `f9a9f6a`, one case at a time beside the long cases above, reusing their builds:

| Run | Result |
|---|---|
| `short_mixed` | PASS, 15 passed, 14,867.2 us simulated |
| `dr06_flash_reset_during_program` | PASS, 15 passed, 15,725.8 us simulated |
| `dr09_core_reset_register` | PASS, 16 passed, 11,259.0 us simulated |
| ONFI channel testbench, corner 2 (Verilator, one compile job) | `76 passed, 0 failed` |
| ONFI channel testbench, corner 1 (Verilator, one compile job, as in `tb/unit/onfi/run.sh`, with the die model of commit `558c6e4`) | `76 passed, 0 failed` |
| the same, with `beat_cut` never set in a copy of `onfi_channel` (planted fault) | `76 passed, 2 failed`: "id 41 0 beats marked cut, status c0" and the same for id 45 |
| `scripts/lint.sh` | pass |
| `gen_cases.py --check`, `gen_register_cases.py --check` | 31 and 6 passed |

Not run on the branch: `dr09_core_reset_register_rows`, `dr01_clock_loss` and `smoke`, the ONFI channel testbench under Icarus, the codec testbenches, the buffer core testbench (whose channel stand-in only gained a tied-off `rdata_cut`), `make pytest`, synthesis, the out-of-context ONFI channel and the planted bugs of CI.
