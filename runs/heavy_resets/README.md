# Flash resets in heavy traffic

With full-line traffic over a pool of LLAs and three flash resets in mid-stream, the store path stopped for good. The Combining buffer chapter's progress argument for cut programs left out two cases, and both stopped the buffer.

## Cause

A failed data line kept its pending-program entry until the tag stage took its restage. A newer Open version of the same LLA kept its version flag until then, so priority 3a could not close it. A rebuild whose stripe held such a line waited in its freeze, and the fills in the stripes that were not held waited for the one rebuild engine. Their stripes kept their accumulators, so the restage at the head of the queue, which needed a new position, waited at the tag stage, and the restage that would have cleared the flag waited behind it.

A flash reset that cuts a page in every active stripe leaves no accumulator free. The copies of a copy-forward walk went through the tag stage, where a store waited for an accumulator that only a walk could free.

Two more faults came up with variants of the buffer core testbench's stimulus:

- The pending-program table was walked once, when a store started to wait at T2. An older version still in a slot at that time, issued later and freed by its swap before the store took its slot, was neither in the store's slot match nor in its table answer, so the new version got no version flag. With long waits at T2, loads read stale bytes. No flash reset is needed for this fault.
- With program failures alone, the rebuild engine waited in a freeze for an Open line whose staged older version waited for the rebuild engine.

## Fix

- A failed line releases its table entry as soon as its own swap is answered and its slot freed or kept. The release is a pass broadcast marked failed, which clears the version flag of a newer Open version but marks no kept slot passed. That version's fill reads the degraded entry, so it takes the failed line's bytes. The restage queue then holds only LLAs (64 entries), and the tag stage drops a staged line when a version of its LLA is in a slot or in the table (commit 6e51dda).
- A fill's freeze that has not settled after 16,384 cycles gives way when another fill waits (commit 6e51dda).
- Stores, failed lines and reclaim copies open a stripe only while fewer than five stripes are active besides a walk's own stripe, held ones included, so one accumulator always remains for a copy-forward walk. The walk's copies skip the tag stage: after a walk of the table for the copy's LLA, the front places the copy in the walk stripe in a cycle when T2 holds no first beat that will allocate that LLA, closes an Open version by a flush mark, or drops the copy. A first beat of the LLA that waits at T2 takes the copy's position instead. The walk stripe takes nothing else, and no seal or freeze shuts it while the walk runs. Other stripes open in the other group meanwhile, and after 256 cycles without a position on a die with a Free slot another walk stripe opens. A copy-forward walk cuts in on a reclaim walk that waits for its copies (commit df8fac9).
- An issue of a waiting store's LLA sets the store's table answer, and a slot placed by a walk's copy leaves a waiting store's match (commit 6215764).
- The copy port's own slot writes share the tag stage's (commit 2594397), and the reclaim copy limit is compared on a registered count, the worst path out of context afterwards (commit f5d172c).

## Runs

Verilator 5.046 on the shared machine, 15 cores at a load of 9 to 23. "Before" is commit db69931 (the RTL of main), "after" is commit f5d172c, with the testbench of commit 1509b99 for the top-level cases, unless a row says otherwise.

The buffer core testbench's new phases (`tb/unit/buffer/run.sh` builds them, or the options of its run lines by hand), seeds 1 to 8, each alone:

| Phase | Before | After (commit 6215764 and later) |
|---|---|---|
| `+six_cut` | stops on all 8: every accumulator held and cut, the walk of accumulator 0 in W_COPY with a copy waiting, a store at T2 waiting for a slot with `starve` set | 8 pass, 6 to 10 s each |
| `+version_race` | the version flag check fails on all 8, load data also on seeds 2, 3, 4, 5 and 7 | 8 pass |
| `+failure_streams` | fails on all 8: stops in a rebuild's freeze on seeds 1, 2, 3, 4, 6 and 8 (seed 2: freeze of g0 b0 p3, its Open line of LLA 3 flagged, the staged older version Filling and waiting for the rebuild engine), the flag check on 1, 5 and 7 | 8 pass |
| `+reclaim_cut` (8 blocks of 4 pages) | stops on seeds 1, 2, 3, 5 and 8 (six stripes held, a reclaim copy waiting at T2), the flag check fails on seed 4, seeds 6 and 7 pass | 8 pass, 5 to 8 copy-forward walks due during a reclaim walk |

The first form of `+six_cut` (reset at six stripes with a page at risk) stopped on seeds 1 to 7 of commit db69931; on commit df8fac9 and later it fails at set-up on every seed with at most five, because stores and staged lines can no longer keep six stripes active, so its trigger became six active stripes all held after the reset.

`tb/unit/buffer/run.sh` on commit 54b946c passed all 22 runs in 10.0 minutes (`BUFFER_JOBS=4`): the core run 497,525 checks for `LINES_PER_DIE` 1, 425,467 for 2, 490,874 on small dies, 969,953 in the reclaim stream and 22,388 under Icarus. The full core run with the version flag check passed on seeds 2 to 5 at `LINES_PER_DIE` 1 and 2 (491,597 to 499,759 and 410,181 to 428,245 checks).

Top-level cases, `tb/run_cases.sh verilator`, 60 ms limit for the heavy cases:

| Case | Before | After |
|---|---|---|
| `flash_reset_heavy_seed1` | stops: no request acknowledged after 7.62 ms, ACCUMULATORS 6, 9 of 159 responses at the 33.0 ms progress watch | passes, 19 checks, 20,281.0 us |
| `flash_reset_heavy_seed2`, `seed3`, `seed5`, `seed9`, `seed10` | pass | pass, 19 checks each, 21,171.4 to 27,842.1 us |
| `flash_reset_heavy_seed4` | stops: no request acknowledged after 7.74 ms | stops: no request acknowledged after 8.1 ms (the case left open below) |
| `flash_reset_heavy_seed12` | passes | fails 1 check with the testbench before commit 1509b99 (three command errors of die 7, left in the address cycles of a read); passes with it, 19 checks, 27,229.1 us |
| `flash_reset_traffic_seed1` to `seed6` | pass | seeds 1, 2, 4, 5 and 6 pass (16,889.4 to 20,369.0 us); seed 3 fails 1 check with the testbench before commit 1509b99 (three command errors of die 0, left in the address cycles of a read) and passes with it, 19 checks, 19,192.0 us |
| `flash_reset_stripe_in_flight`, `copy_forward_count`, `smoke`, `short_mixed`, `rv05_parity_fail_rebuild` | pass | pass (32,092.5, 18,467.2, 8,341.5, 14,868.0 and 33,751.1 us) |
| `log_wrap_close_barrier`, `cr05_core_reset_long_drain`, `dr10_log_wrap`, `dr04_loads_during_erase`, `cr02_first_store_after_pin_reset`, `dr07_rewrite_closed_incomplete`, `dr08_stream_mid_line`, the three `dr09` cases, `rv02_interleaved_streams`, `rv03_lines_per_die_2`, `model_load_bypass`, `trace_buffer_events`, `bch_error_counts`, `dr03_trace_share` | pass (release run) | pass (`log_wrap_close_barrier` 55,002.8 us against 50,777.9, `dr10_log_wrap` 71,663.5 us against 81,695.8, `cr05_core_reset_long_drain` 139,926.0 us as before) |
| `rv05_parity_prog_fail`, the six `dr06` cases, `rv01_late_prog_fail`, `model_rebuild_behind_open_version`, `model_rebuild_fold` | pass (release run) | pass on commit df8fac9 (before the table-answer and cp_room commits) |
| `cr04_flash_reset_cut_read_erase` | 17 of 19 (listed miss) | 17 of 19 on commit df8fac9 |

Out of context (`scripts/ooc_buffer.sh`, seeds 1 and 2, 73 MHz asked):

| Commit | buffer LUTs | front | scheduler | reads | Fmax seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| db69931 | 21,367 | 3,735 | 9,236 | 5,878 | 70.14 | not run |
| df8fac9 | 22,979 | 4,566 | 9,908 | 5,987 | 68.26 | 67.52 |
| 2594397 | 22,704 | 4,216 | 9,983 | 5,987 | 65.44 | 69.24 |
| f5d172c | 22,596 | 4,216 | 9,875 | 5,987 | 71.93 | 63.81 |

```
f5d172c seed 1  worst path 13.90 ns  front.slot_state -> s2_valid ... (2.52 ns logic in 14 cells)
f5d172c seed 2  worst path 15.67 ns  front.slot_state -> slot_open -> close_valid -> t1_hold -> t1_move -> stage_take -> t1 enables
2594397 seed 1  worst path 15.28 ns  sched.cp_mark count (carry chain) -> pick_rc -> stage_valid -> stage_take -> t1 enables
```

The cp_mark count path was the worst on both seeds of df8fac9 and 2594397, and commit f5d172c registers its compare. The close barrier path of seed 2 is older than these changes.

The rate cases on commit f5d172c give the release run's figures: `dr05_burst_rate` 400.0 MB/s, `rate_block_boundary` 299.5 MB/s, `rate_log_wrap` 283.7 MB/s and `rate_sustained` 327.9 MB/s. Reclaim copies no longer take the sixth accumulator, and `rate_log_wrap` counts 0 reclaim copies in its rate window, as before.

## Not run, and open

- `flash_reset_heavy_seed4` still stops (listed miss). The walk of a cut stripe needs one more position; the walk stripe, cut by the third reset, has its two open positions on dies 4 and 7, whose only slots (one line per die) are kept slots of another cut stripe; all six accumulators are held, so no other walk stripe can open. The Combining buffer chapter names this case as outside its progress argument. Keeping a second accumulator free while any stripe is held was tried (not committed): the core testbench's `+six_cut` then stopped on seed 1 in the same way with an uncut walk stripe, because a reset had cut five stripes before the rule applied, and failed to set up on seeds 3 and 4.
- After flash resets that cut most active stripes, stores wait for the walks. The longest wait for a store acknowledgement in the passing heavy cases is 0.8 to 2.5 ms. In an earlier form of `flash_reset_heavy_seed2` (resets about 4 us apart, not committed) fewer than 300 requests were acknowledged from 8.0 to about 14 ms, while the first walk after the resets took 3.3 ms and its copies waited for eight rebuilds of about 400 us each (a debug build with event prints, not committed).
- `flash_reset_traffic_seed3` and `flash_reset_heavy_seed12` failed one check each on the repaired RTL: three command errors of a die that a reset left in the address cycles of a read, which the testbench then counted apart only for data input. Commit 1509b99 counts apart the errors of a die left in any unfinished command sequence, and both pass. The channel side is README known issue 26.
- The placement estimates of core_clk were not run on these commits. Coverage, the netlist and four-state runs, and the top-level cases not named above were not run on them.
