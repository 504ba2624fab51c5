# Parity program failure and rebuild weaknesses

A parity line that failed program used to count as passed, so its stripe and accumulator were released at once and the stripe's data lines stayed on flash with no valid parity. The scheduler now keeps such a stripe active with its accumulator, and once every position is issued and every data line of it has its map swap answered, the reclaim walk reads that one row position (reverse word, then forward entry) and hands each live LLA to the tag stage as a copy. The walk repeats every 1,024 cycles until it finds no live line, and only then is the stripe released. A rebuild of a member in the meantime finds the stripe held and takes the parity from the accumulator. The restage queue is now 32 entries deep, one for each pending-program entry, and a failed line keeps its entry until the tag stage takes it, so the queue cannot overflow. The buffer testbench checks that no failed line meets a full queue.

Every run below is `tb/run_cases.sh verilator CASE` under Verilator 5.046, on a machine shared with seven other engineers (load average 20 to 26 on 15 cores, 10 to 24 simulated us per wall second). "Before" is the RTL of commit `080f43e`, built into its own folder (`TB_BUILD=build/tb-base`). "After" is the RTL of this branch.

## New cases

`rv05_parity_fail_rebuild` makes seven stripes of seven partial lines, one after another, whose parity lines fail program. The generator takes each failing position from the model's next stripe (group not used last, at its next row position). In the third round the first data member (die 0) is armed with 17 bit errors, which the fill of its copy should meet while the stripe is copied forward, and a partial store to that line follows. `dr06_fill_uncorrectable` stores a complete line, flushes it into a padded stripe, arms 17 bit errors on its die and stores to it again, so its fill meets an uncorrectable sector of an entry that is not degraded.

The first version of `rv05_parity_fail_rebuild` sent the flush right after the stores. The flush goes over the register bus and overtook the last stores on the link, so it sealed the first stripe after two of its seven lines, and the other five opened a stripe of group 1. From there the design's stripes differed from the model's and 6 of the 7 injected failures never met a program (die command trace with `+onfi_trace`). Each round now waits for its acknowledgements before the flush.

## Results

| Case | Before | After |
|---|---|---|
| `rv05_parity_fail_rebuild`, first version | fail: 2 responses differ (LLA 0x1310, the line whose fill met the 17 bit errors), 20,876.9 us | fail: 6 injected failures never met a program, data right, 22,697.3 us |
| `rv05_parity_fail_rebuild` | RESULT_BEFORE | RESULT_AFTER |
| `dr06_fill_uncorrectable`, first version | fail: 11 responses differ (chunks of the first sector), 19,136.2 us | |
| `dr06_fill_uncorrectable` | | RESULT_DR06_AFTER |

Both new cases fail for one cause: the fill merges the beats of a sector before the sector's read status arrives, and nothing undoes the merge and the fold when the status is uncorrectable. In `rv05_parity_fail_rebuild` the copy's fill of the armed member meets the bad sector in the after run, and the partial store's fill meets it in the before run. The testbench's die model applies one armed error count to one page read, and a load reads a sector twice before it rebuilds it, so no load can bring a member of the failed stripe to a rebuild. Only a fill can, and the fill has this weakness. Both cases stay listed misses until the fill handles an uncorrectable sector. Two ways were considered and not built: mark the fill's bytes valid only when the sector's status is known, and fold the bad bytes out again through the rebuild's slot-read path when it is uncorrectable; or have the channel flag an uncorrectable sector on its data beats, since it holds the whole sector for correction before it sends it.

## Regression

REGRESSION

## Not run or not checked

NOTRUN
