# Erase scheduling and loads that hold erases

Runs under Verilator 5.046 with `tb/run_cases.sh verilator CASE` on a machine shared with other runs (load average 15 to 20 on 15 cores, 15 to 20 simulated us per wall second). The "before" runs use the RTL of commit 080f43e (the same RTL as the release run of commit b16ca87), exported into the build folder and built with `SRC=`. The "after" runs use the RTL of commit 5594001. The acknowledgement rates in the erase spans are taken from the testbench's progress lines, as in the run record tb_cases.

## Block boundary rate (DR-4)

### Cause

In `rate_block_boundary` on the RTL of commit 080f43e, store acknowledgements ran at 304 to 326 MB/s in every millisecond from 9 to 19 ms, then fell to 232, 79, 129, 158, 214 and 182 MB/s in the milliseconds from 19 to 25 ms, while group 1 erased block 3 (19.25 to 21.26 ms on the release run). Three causes were found in the scheduler.

1. The scheduler gave a die its erase as soon as the row manager had decided it, although the erasing group's open stripes still had lines for that die. Those lines waited out tBERS in their slots, and their stripes kept their accumulators for 2 ms, while the other group needed both to take every new stripe. The reference model did the same.
2. The stripe idle counts kept running while a store waited for a slot or an accumulator. With one group erasing, slots turn over about every 40 us, so the oldest stripe was sealed as idle and its free positions were programmed as pad lines. The host interface chapter already says that time in which a store waits does not count toward the idle interval, and the reference model stops its clock then, so only the RTL was wrong.
3. An erase counted as something that drains (priority 3a) from its decision to its end. Once a die's erase waits for the lines its group still owes it, those lines may be Open, and only a close for space closes them, which waits until nothing drains. This is the circular wait that stalled commit 28b95cb for good at 14,657 acknowledged stores: the reference model with rule 1 alone deadlocked in `test_every_store_reads_back_after_eviction` in the same way (16 Open slots, a store waiting, the erase waiting for the Open lines).

### Fix

A die gets its erase only once every active stripe of its group has issued its position on that die (`die_owed` in `buffer_sched`, registered, and in the model the die's queue of reserved pages). Only an erase that is on a die or free to be given to one counts as draining. The stripe idle counts stop while a store waits at the tag stage (`store_waits`). The specification (Rows and erase, Closes and priorities) and the reference model follow. The model's committed cases are unchanged (`gen_cases.py --check`, 22 passed), and pytest passes 84 tests after the no-floor break check moved to seed 30, the first of seeds 30 to 59 that still reaches its circular wait.

### Results

FILL

## Loads that hold erases off

An erase was decided at the end of a sweep only if no load was between its map read and its answer in that very cycle. Loads that miss the buffer back to back keep a load in that state at every sweep end, so no row was erased until the stream stopped for another reason. Now the row manager raises `load_hold` when a sweep ends with a row to take and a load past its map read. New map reads of loads then wait, and the row is taken in the first cycle with no load past its map read, within at most 8,192 cycles, after which the next sweep tries again. A load still queued for its map read cannot find a row whose count is zero, so `loads_busy` no longer counts the queue.

The new case `dr04_loads_during_erase` (dies of 8 blocks of 4 pages) programs two stripes of partial lines, then writes 14 flushed groups of seven partial lines with four loads of the programmed lines after each line, so that loads miss the buffer back to back while both groups cross three block boundaries, and reads every stored chunk back. The testbench checks that a load was pending without a break for at least 2 ms, and that at least 8 die erases ran from start to end while a load was pending.

FILL
