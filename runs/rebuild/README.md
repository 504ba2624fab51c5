# Parity program failure and rebuild weaknesses

A parity line that failed program used to count as passed, so its stripe and accumulator were released at once and the stripe's data lines stayed on flash with no valid parity. The scheduler now keeps such a stripe active with its accumulator, and once every position is issued and every data line of it has its map swap answered, the reclaim walk reads that one row position (reverse word, then forward entry) and hands each live LLA to the tag stage as a copy. The walk repeats every 1,024 cycles until it finds no live line, and only then is the stripe released. A rebuild of a member in the meantime finds the stripe held and takes the parity from the accumulator. The restage queue is now 32 entries deep, one for each pending-program entry, and a failed line keeps its entry until the tag stage takes it, so the queue cannot overflow. The buffer testbench checks that no failed line meets a full queue.

Every run below is `tb/run_cases.sh verilator CASE` under Verilator 5.046, on a machine shared with other runs (load average 20 to 26 on 15 cores, 10 to 24 simulated us per wall second). "Before" is the RTL of commit `080f43e`, built into its own folder (`TB_BUILD=build/tb-base`). "After" is the RTL of commit `ae20f46`, which later commits of this branch do not change.

## New cases

`rv05_parity_fail_rebuild` makes seven stripes of seven partial lines, one after another, whose parity lines fail program. The generator takes each failing position from the model's next stripe (group not used last, at its next row position). In the third round the first data member (die 0) is armed with 17 bit errors, which the fill of its copy should meet while the stripe is copied forward, and a partial store to that line follows. `dr06_fill_uncorrectable` stores a complete line, flushes it into a padded stripe, arms 17 bit errors on its die and stores to it again, so its fill meets an uncorrectable sector of an entry that is not degraded.

The first version of `rv05_parity_fail_rebuild` sent the flush right after the stores. The flush goes over the register bus and overtook the last stores on the link, so it sealed the first stripe after two of its seven lines, and the other five opened a stripe of group 1. From there the design's stripes differed from the model's and 6 of the 7 injected failures never met a program (die command trace with `+onfi_trace`). Each round now waits for its acknowledgements before the flush.

## Results

| Case | Before | After |
|---|---|---|
| `rv05_parity_fail_rebuild`, first version | fail: 2 responses differ (LLA 0x1310, whose fill met the 17 bit errors), 20,876.9 us simulated | fail: 6 injected failures never met a program, every response right, 22,697.3 us |
| `rv05_parity_fail_rebuild` | fail: 2 responses differ (LLA 0x1310, chunks 0 and 1), 3 injected failures never met a program, 64 page programs (50 data), 20,073.7 us | fail: 2 responses differ (the same two chunks), every injected fault met, 120 page programs (99 data, 21 parity and pad) and 548 page reads, 33,751.0 us in 1,375 s |
| `dr06_fill_uncorrectable`, first version | fail: 11 responses differ (chunks of the first sector), 19,136.2 us | not run |
| `dr06_fill_uncorrectable` | not run | fail: 11 responses differ, 18,970.7 us in 845 s |

In the after run the design's programs and page reads equal the model's (99 data lines, 15 parity and 6 pad lines, 548 sector reads), so each failing parity line sat where the generator put its fault, and the 49 live lines of the seven stripes were copied. The 17-bit read came at 17,488.8 us from die 0, block 0, page 2, the armed member of the third stripe, while its copy was filled. The before run programs no copies, so its later stripes sit at other pages and 3 of its faults met nothing. The after run takes about 2.9 ms a round against the model's 1 ms, most likely because the two fill contexts read the eight sectors of each copy one line at a time; this was not traced.

Both new cases fail for one cause: the fill merges the beats of a sector before the sector's read status arrives, and nothing undoes the merge and the fold when the status is uncorrectable. In `rv05_parity_fail_rebuild` the copy's fill of the armed member meets the bad sector in the after run, and the partial store's fill meets it in the before run. The testbench's die model applies one armed error count to one page read, and a load reads a sector twice before it rebuilds it, so no load can bring a member of the failed stripe to a rebuild. Only a fill can, and the fill has this weakness. Both cases stay listed misses until the fill handles an uncorrectable sector. Two ways were considered and not built: mark the fill's bytes valid only when the sector's status is known, and fold the bad bytes out again through the rebuild's slot-read path when it is uncorrectable; or have the channel flag an uncorrectable sector on its data beats, since it holds the whole sector for correction before it sends it.

## Regression

`bash tb/unit/buffer/run.sh` was not run as a whole, because it runs seven testbenches side by side. The core testbench was built alone from the same sources and options (`-DLPD=1`, seed 1), with parity lines now failing in its failure phase as well:

| Run | Result |
|---|---|
| core testbench, full | 332,356 passed, 0 failed; 7 program failures, 1 of them a parity line; 21 reverse-word reads |
| core testbench, `+failures` | 25,046 passed, 0 failed; 3 program failures, 1 of them a parity line |
| core testbench, `+failures`, restage queue of 2 entries that is never read (planted in a copy of the RTL, not committed) | the new check fails, first at cycle 113,867 ("restage queue has room for a failed line"), then more; stopped after 100 s |
| core testbench, full, restage queue of 2 entries read as usual (planted) | 332,356 passed, 0 failed: with at most one failure a stripe the queue never held more than two lines |
| `make pytest` | 86 passed in 82.5 s |
| `gen_cases.py --check`, `gen_register_cases.py --check` | 23 and 5 passed |
| `scripts/lint.sh` | pass |

Top-level cases on the RTL of `ae20f46` (`TB_BUILD=build/tb REUSE=1 tb/run_cases.sh verilator CASE...`, two cases at a time):

| Case | Result | Simulated | Wall |
|---|---|---|---|
| smoke | pass, 15 checks | 8,654.3 us (as on `b16ca87`) | 301 s |
| rv05_parity_prog_fail | pass, 15 checks; 13 data and 19 parity and pad lines against the model's 15 data lines in 3 stripes, because its flush is not held for acknowledgements | 8,978.0 us | 584 s |
| dr06_prog_fail_open_stripe | pass, 15 checks | 14,752.6 us | 805 s |
| dr06_flash_reset_during_program | pass, 15 checks | 15,729.4 us | 667 s |
| rv01_late_prog_fail | pass, 15 checks | 14,570.4 us | 595 s |
| short_mixed | pass, 15 checks | 14,413.0 us (as on `b2b2d98`) | 866 s |
| dr06_uncorrectable_open_stripe | pass, 16 checks | 19,552.9 us | 978 s |

## Not run or not checked

- `tb/unit/buffer/run.sh` as a whole (the stripe builder and selector testbenches, the core runs for `LINES_PER_DIE` 2, on small dies and under Icarus), because it runs seven testbenches side by side on a two-core share.
- The other top-level cases, synthesis and place and route. The walk's new state and the flight entries' accumulator numbers (96 flip-flops) add logic to the scheduler, whose LUT count and timing were not measured.
- The other weaknesses of the rebuild were not worked on: the fill of an uncorrectable sector (the cause of both failing cases), two failed members of one stripe recorded as lost, two fills waiting for rebuilds with both fill contexts busy, and the rate cost of a load's rebuild sealing its stripe.
- The copy forward of a stripe whose line stays mapped behind an Open or older version, which makes the walk repeat, was not seen in a run; nor was a second parity failure while a walk is running, or a reclaim waiting for one.

# Fill of an uncorrectable sector

Of the two ways above, the channel flag was built, because it adds no state to the merge timing and needs no undo. The decoder holds the whole sector before the first word leaves, so its uncorrectable flag is stable while the sector's words are pushed. The channel's read FIFO is one bit wider (33) and carries the flag with each word, and the channel sets `rdata_bad` on every beat of such a sector (and on the zero beats that end reads after a flash reset). The fill's intake queue keeps the flag, and a fill beat with it set is dropped unmerged, with no write and no fold. Once every sector of the fill is written or dropped and no read event is outstanding, the context writes the dropped sectors and the old copy's line into the rebuild table, gives its context back and waits by slot, as a fill of a degraded entry does. The rebuild engine then delivers those sectors into a fill context as before. The read is not repeated, as in the reference model, which rebuilds a fill's sector after one uncorrectable read, so the model needed no change.

Every run is `tb/run_cases.sh verilator CASE` under Verilator 5.046 on the RTL of commit `cd3ca27` (`JOBS=3 BUILD_JOBS=3`, one build for all seven cases), on the shared machine. "Before" is the RTL of commit `ae20f46` from the section above.

| Case | Before (`ae20f46`) | After (`cd3ca27`) |
|---|---|---|
| `dr06_fill_uncorrectable` | fail: 11 responses differ, 18,970.7 us | pass, 15 checks, 19,054.2 us in 678 s; 16 programs, 143 page reads |
| `rv05_parity_fail_rebuild` | fail: 2 responses differ (LLA 0x1310) | pass, 15 checks, 33,751.0 us in 1,270 s; 120 programs (99 data), 554 page reads (548 before; the 6 more were not traced, most likely the rebuild's reads of the other members) |
| smoke | pass, 15 checks, 8,654.3 us | pass, 15 checks, 8,654.3 us in 300 s |
| bch_error_counts | not run | pass, 15 checks, 24,113.0 us in 954 s |
| short_mixed | pass, 15 checks, 14,413.0 us | pass, 15 checks, 14,413.0 us in 687 s |
| dr06_prog_fail_open_stripe | pass, 15 checks, 14,752.6 us | pass, 15 checks, 14,752.6 us in 649 s |
| dr06_uncorrectable_open_stripe | pass, 16 checks, 19,552.9 us | pass, 16 checks, 19,552.9 us in 857 s |

`bash tb/unit/onfi/run.sh` passes on commit `22e04b2` (7 passed, 0 failed: sector cases 48, codec 282 at one and at two lanes, codec under Icarus 18, channel 76 at each corner, channel under Icarus 38). The channel testbench now checks that every read's beats carry one `rdata_bad` value, equal to bit 7 of the read's event. In a copy of the RTL with `rdata_bad` tied low (not committed), the channel testbench at corner 1 failed 3 checks ("76 passed, 3 failed": ids 22, 41 and 45, "beats flagged 0, status 80", the 17-bit read and reads ended by flash resets).

`scripts/lint.sh` passes on the RTL of `cd3ca27`. Not run on it: `tb/unit/buffer/run.sh`, `make pytest` and the case generators' `--check` (the model and the cases are unchanged), the other top-level cases, synthesis and place and route. The read FIFO's extra bit, the 16 flip-flops of the dropped sectors and the wider rebuild-table write add a little logic to the channel and the fill engines, whose LUT count and timing were not measured. The core testbench's channel stand-in ties `rdata_bad` low, so it does not exercise the dropped-sector path.

# Lost lines, the release drain and the fills that wait together

A rebuild that fails twice meets a second bad member of its stripe, so its line is lost. Release 1.0 delivered the scratch to a fill anyway and programmed it as good data, and counted the loss in LOST_LINES only for fills. The rebuild engine now pulses `line_lost` for a load and for a fill. A fill is not delivered the scratch, but zero-fills the missing bytes of its rebuilt sectors, and its slot is marked lost. The swap of a lost slot's line is followed at once by a second map write, the lost entry (valid clear, degraded set), whose answer takes the line out of its row count. A load that reads a lost entry gets status 2 at once, and a fill that reads one zero-fills and stays lost, so a line stays lost until it is stored whole. The reference model follows: a failed program whose rebuild fails stages a zero line that carries the loss, and a fill that meets a lost LLA zero-fills it.

For CR-3, the walk's end of a failed parity stripe now starts a drain, and the stripe is released only when every load that asked for a map read before it has answered. Loads are counted in two generations by their request, so later loads never hold the release.

Every top-level run is `tb/run_cases.sh verilator CASE` under Verilator 5.046 on the shared machine (load average 16 to 20 on 15 cores, 4 to 11 simulated us per wall second). "Release" is the RTL of af2f2d7 (`SRC` pointing at an export of it), with the testbench of this branch.

## Cases from the specification

`dr06_two_members_lost` and `dr06_two_fills_rebuild` were written from the specification. The first run of `dr06_two_members_lost` met none of its eight `bit_errors` lines, on either RTL ("8 injected program failures or bit errors never met a program or read", "0 reads with injected errors"). The testbench armed a die's next count on a change of a toggle bit, and the case gives each die two lines back to back, so the two toggles cancelled under Verilator. The testbench now wakes on the die's request count. No check and no case parameter was changed.

| Case | Release 1.0 | This branch |
|---|---|---|
| `dr06_two_members_lost`, toggle testbench | fail: 2 responses differ (status 0, expected 1), 8 injected errors unused, LOST_LINES 0, LINES_LOST clear; 13,163.7 us | fail, the same four checks (commit 68591df) |
| `dr06_two_members_lost` | fail: 2 responses differ (status 1, but the wrongly rebuilt bytes instead of zero), LOST_LINES 0, LINES_LOST clear; every injected error met; 15,336.0 us in 958 s | commit 53e552e: fail, the 2 responses alone (status 1 and LOST_LINES 2, but the same bytes), because the delivery of the failed rebuild set the load's data valid; commit 9eb57ce: pass, 17 checks, 15,319.7 us in 1,220 s |
| `dr06_two_fills_rebuild` | pass, 16 checks, 18,735.8 us in 1,705 s; UNCORRECTABLE 4, LOST_LINES 0, REBUILDS 3 | pass, the same figures (commit 68591df) |

On commit 9eb57ce a load whose rebuild fails twice is answered at once with status 2 and zero data, and the case passes with LOST_LINES 2 and LINES_LOST set.

`dr06_two_fills_rebuild` passes on release 1.0, so it does not show the deadlock of two fills waiting for rebuilds with both fill contexts busy. Its four rebuilds read released stripes from flash, so no freeze waits for a member, and a context always frees when its fill ends or gives it back. The deadlock was not reproduced and no change was made for it.

## Buffer core testbench

The channel stand-in now sets `rdata_bad` on every beat of an unreadable sector. The new last phase fails the parity line of a stripe of seven new lines, makes sector 3 of a data member uncorrectable after its map entry is on flash, and holds the flash reads of four loads of that sector until 20,000 cycles after the stripe's walk ends (`copy_end`).

| Run (`-DLPD=1`, seed 1, `+failures`) | Result |
|---|---|
| release 1.0 RTL | 48,923 passed, 4 failed: "load data" for the four held loads (rebuilt from the failed parity page) |
| this branch (commit 3f7f44b) | 48,895 passed, 0 failed; walk ended at cycle 554,105, reads held until 574,105 |
| a first version that held the load's read in the channel stand-in | stall after 5 ms: the held read blocked channel 0, so the copy's fill could not read and the walk never ended (a fault of the phase, not of the design) |

`BUILD_JOBS=1 bash tb/unit/buffer/run.sh` on commit 3f7f44b: all seven pass (stripe 74, selector 14 and 14, core 357,288 for `LINES_PER_DIE` 1, 295,531 for 2, 351,452 on small dies, 20,564 under Icarus), each full run with its held load.

## Rate cost of a load's rebuild

`+rebuild_probe` streams 70 full lines with a load of the newest line on flash every seventh line, clean, then with each of the ten loads made to rebuild (`-DLPD=1`, seed 1, RTL of 68591df):

| Pass | Cycles | Programs | Pads | Rebuilds that froze a held stripe |
|---|---|---|---|---|
| clean loads | 64,872 | 88 | 7 | 0 |
| rebuilt loads | 76,985 | 88 | 7 | 1 |

The seal of the one held stripe added no pad, so the 19 percent is the rebuilds' own reads. The seal was kept. A full-rate figure (`rate_sustained` with rebuilt loads) was not run, because the testbench has no way to make a share of reads uncorrectable.

## Regression

On the final RTL (commit 9eb57ce, `TB_BUILD=build/tb4`, one build):

| Case | Result |
|---|---|
| `smoke` | pass, 15 checks, 8,543.4 us in 331 s |
| `short_mixed` | pass, 15 checks, 14,867.2 us in 1,380 s |
| `rv05_parity_prog_fail` | pass, 15 checks, 10,314.4 us in 386 s |
| `dr06_fill_uncorrectable` | pass, 15 checks, 19,054.2 us in 1,227 s |
| `dr06_uncorrectable_open_stripe` | pass, 16 checks, 19,552.9 us in 839 s |
| `dr06_two_members_lost` | pass, 17 checks, 15,319.7 us in 1,220 s |
| `dr06_prog_fail_open_stripe` | pass, 15 checks, 17,947.5 us in 918 s |

`rv01_late_prog_fail` was still running at the close of this record. `tb/unit/buffer/run.sh` as a whole was not repeated on 9eb57ce, whose changes after 3f7f44b touch only a load's failed rebuild and the drain counts' floor. The two-fills deadlock, the repeated walk of a failed parity stripe and synthesis or timing of the added logic (the lost-slot compare of 16 LLAs on the swap path, 32 generation bits and two counters) were not worked on or measured.
 On commit fbd2277, the first of this work: `rv05_parity_fail_rebuild` passes (15 checks, 33,751.0 us in 3,664 s, the same simulated time as before). `make pytest` 99 passed, `gen_cases.py --check` 31 passed and `gen_register_cases.py --check` 6 passed on the merged model, and `scripts/lint.sh` passes on 9eb57ce. The core testbench with `+failures` passes on 9eb57ce (48,895 checks).
