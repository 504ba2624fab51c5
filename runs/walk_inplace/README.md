# Copy-forward walks that always finish

After three flash resets in heavy full-line traffic the store path of commit 9c45668 stopped for good on some seeds: five stripes were held for walks (one of them an earlier walk stripe that the third reset had cut), and the sixth accumulator held a walk stripe whose open positions all lay on dies whose only slot (one line per die) was Kept by a cut stripe. No copy could be placed, no other walk stripe could open, and the Kept slots were freed only by the walks.

## Cause

Two budgets ran out at once. A walk stripe that a reset cut became a held stripe of its own, so resets could leave every accumulator held by stripes waiting for walks. And a Kept slot took its die until its stripe's walk had ended, so Kept slots of cut stripes could take every die on which the walk stripe still had a position.

## Fix

The budgets are unchanged (six accumulators, one or two lines per die, one rebuild engine). The rules are in the Combining buffer chapter, section Programs cut by a flash reset; the review of the plan and its ten findings are in the design review, findings WR-1 to WR-10.

- A Kept line goes into a walk stripe in its own slot, at the position on its die, and a fold job of the rebuild engine moves its bytes into the walk stripe's accumulator and out of its old stripe's, which then leaves that position out of its rebuilds. A Kept slot whose LLA has passed again is folded out and freed. A walk whose copy has found no position for 256 cycles takes any Kept line that can go in place and seals the other stripes of the walk stripe's group (commit 1927222).
- A walk stripe moves the map only once it has passed whole. A failed or cut program gives it up: its copies' slots are freed, its in-place lines go back to Kept, and it needs no walk. At most five accumulators can then be held (commit 1927222).
- Copies go first to stripes that stores fill, and a copy with no position opens such a stripe while the five-stripe limit allows, so walk stripes, which take no stores, open only when every accumulator but one is taken. A walk stripe takes reclaim copies too (commit 1927222).
- Moved slots stay in the rebuild lookup until the loads that read the old entry have drained; fold jobs go first in the rebuild engine; a freeze that has not settled gives way and rests; the floor counts Programming lines without a pass; a walk stripe's Programming lines do not count as draining; the die order skips a stripe that has issued there; the last page of a row is left to staged lines and copies while no erased row follows (commit 1927222).
- The walk stripe's swaps and give-ups are found in registered steps, and a stale Kept copy whose newer program failed is folded out and freed (commit c420767).

## Runs

Verilator 5.046 on the shared machine (15 cores, load 15 to 25). "Before" is commit 9c45668.

Top-level cases, `tb/run_cases.sh verilator`, 60 ms limit for the heavy cases:

| Case | Before | After |
|---|---|---|
| `flash_reset_heavy` seeds 6 to 8, 11 and 13 to 24 (seed search, not kept as cases but 7, 11, 17 and 24) | seeds 7, 11, 17 and 24 stop: the progress watch fires at 34.0 to 37.0 ms with 9,348 to 9,392 requests acknowledged and 8 to 16 responses checked; the others pass | only the seeds kept as cases were run |
| `flash_reset_heavy_seed4` | stops (listed miss, runs/heavy_resets) | passes, 19 checks, 20,514.6 us (commit c420767) |
| `flash_reset_heavy_seed7`, `seed11`, `seed17`, `seed24` | stop (above) | pass, 19 checks each, 28,193.3, 30,266.9, 27,200.6 and 24,503.4 us (commit c420767) |
| `flash_reset_heavy_seed1`, `seed2`, `seed3`, `seed5`, `seed9`, `seed10`, `seed12` | pass (runs/heavy_resets) | pass, 19 checks each, 21,593.4 to 27,065.7 us (commit c420767) |

The twelve heavy seeds and the six `flash_reset_traffic` cases also passed on commit 1927222, before the scheduler's registered steps.

Buffer core testbench, seeds as given, each phase alone (`+phase +seed=N`):

| Phase | Before | After (commit c420767) |
|---|---|---|
| `+kept_block` (the form that cuts the walk stripe's own copies) | reaches its state on seeds 1 to 8 and passes on all 8, so this phase does not fail before the change | that form fails at set-up on every seed, because a cut walk stripe is given up and leaves no Kept slot |
| `+kept_block` (kept data lines of other stripes, committed form) | not run | reaches its state and passes on seeds 2 to 4, 7, 8, 11 and 13 to 16 (56,263 to 162,908 checks), fails at set-up on 1, 5, 6, 9, 10 and 12 |
| `+six_cut` | seeds 1 to 8 pass with all six accumulators held after the reset | seeds 1 to 4 pass with every accumulator but the walk stripe's held and a cut walk stripe given up |
| `+reclaim_cut` (8 blocks of 4 pages) | seeds 1 to 16 pass | seeds 1 to 4 and 6 to 12 pass, seed 5 stops with no erased row left; on commit 9472916, which drops the reserve of a row's last page, seeds 1 to 9, 11 and 12 pass and seed 10 stops in the same way (README known issue 32) |
| `+version_race`, `+failure_streams` | seeds 1 to 8 pass | seeds 1 to 4 pass |
| full run, `LINES_PER_DIE` 1 and 2, small dies, reclaim stream, Icarus short | pass | pass: 498,064, 426,091, 492,993, 939,955 and 22,388 checks |

## Intermediate forms and what followed

Each row is a run on an uncommitted form of the RTL that decided the next step.

| Form | Run | Result | What followed |
|---|---|---|---|
| in-place Kept lines and fold jobs only | `+flash_reset` seed 1, full core run seed 1 | 129 load checks failed: a Kept slot was folded out twice, because its release reached the front a cycle after its fold job ended and a second job started on it | no fold-out or in-place take of a slot whose release is under way |
| same | `+failures` seed 1 | stripe parity failed: a fold-out started in the cycle its stripe was released, so the zeroed accumulator was reused with the late folds in it | no fold job into a stripe in the cycle of its release |
| same | `+six_cut` seed 3 | stopped with all six accumulators held, one of them a walk stripe that the reset had cut | walk stripes move the map only once they have passed, and are given up, not held |
| walk stripes given up | `+six_cut` seeds 1 to 6 | every seed failed "all six accumulators held after the reset", as the change intends | the check became at most five held and a cut walk stripe given up |
| walk stripe sealed at the end of each walk pass | `+reclaim_cut` seeds 1 to 8 | 2 of 8 pass; the stops had no stripe active and no erased row: 18 walk stripes among 74 stripes on seed 2, which took no stores | copies go first to stripes that stores fill, a walk stripe serves its whole walk and takes reclaim copies |
| same | `+failures` seed 1 | stopped: a walk stripe with the same four-bit number as a stripe held since 16 stripes earlier never had its die turn | the die order skips a stripe that has issued its position there |
| same | `+reclaim_cut` seed 1 | stopped: a walk stripe's Programming lines counted as draining, so priority 3a never closed the Open line that its die waited for | a walk stripe's Programming lines do not count |
| same | `+reclaim_cut` seed 1 | stopped: a newer Open version joined a stripe older than the walk stripe that held its older version, whose die position waited behind it | the floor counts Programming lines without a pass |
| same | `+reclaim_cut` seed 5 | stopped in a rebuild's freeze that held an older version from issue while its newer Open version waited for it in the same stripe | a freeze that has not settled gives way and rests 4,096 cycles |
| a walk cuts in on a reclaim walk only after 16,384 cycles | `+reclaim_cut` seeds 1 to 9, 12 | 5 of 10 stop (7 of 8 before the change of the cut-in) | not kept |
| a copy with no position opens a stripe that stores fill | `+reclaim_cut` seeds 1 to 8 | 7 of 8 pass | kept |
| commit 1927222 | `make synth` | failed on conflicting drivers: a loop variable shared by two processes | commit e1c34d7 |
| commit 1927222 | `scripts/ooc_buffer.sh`, seed 1 | 38.51 MHz routed, worst path through the scans of the pending-program table for a walk stripe's swaps | commit c420767 registers them in three steps |
| commit 1927222, `+kept_block` with four data lines at the first reset | seed 6 | stopped: a walk stripe's only open die held a Kept copy whose newer program had failed, so it was neither current nor passed | commit c420767 |

## Out of context

`scripts/ooc_buffer.sh`, 73 MHz asked:

| Commit | buffer LUTs | front | scheduler | reads | MHz seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| 9c45668 (buffer RTL of f5d172c) | 22,596 | 4,216 | 9,875 | 5,987 | 71.93 (run on f5d172c) | 63.81 (run on f5d172c) |
| 1927222 | 28,360 | 4,449 | 15,354 | 6,039 | 38.51 | not run |
| c420767 | 26,864 | 4,449 | 13,865 | 6,032 | 61.90 | 66.88 |

```
c420767 seed 1  worst path  front.slot_state -> lookup_older -> rc_skip -> alloc_take -> lookup_done -> t1_move -> stage_take -> t1_tag
1927222 seed 1  worst path  sched die_hit -> ... -> dp_any -> dp_e (priority over 32 flights) -> swap_queue write data
```

## Rates, synthesis, placement and sign-off runs on commit c420767

| Run | Result |
|---|---|
| `dr05_burst_rate` | 400.0 MB/s, 17 checks (as before) |
| `rate_sustained` | 327.9 MB/s over 95 host data lines, 17 checks (as before) |
| `rate_block_boundary` | 299.5 MB/s over 990 host data lines, 290.0 MB/s from the first erase start to the last erase end, 20 checks, 0 time-outs and 0 replays (as before) |
| `rate_log_wrap` | 283.7 MB/s over 1,213 host data lines, 0 reclaim copies in the rate window, 17 checks (as before) |
| `make synth` | 52,290 LUT equivalents (47,692 LUT4, 2,299 CCU2C), 34,574 flip-flops, 138 block RAMs, 847 DPR16X4; `check_util` passes against 52,500 |
| `make placed-paths`, seeds 1, 3, 4 and 6 | core_clk 46.04 and 49.58 MHz on seeds 3 and 4; seeds 1 and 6 did not finish legalisation in 59 minutes (runs/pnr, run 28) |
| `make fourstate` | on commit c420767 the testbench did not elaborate under Icarus (`last_ack_time` used before its declaration, from commit 1509b99); on commit eeb589b 26 outputs checked, no X or Z, pass |
| `bash .ci/run`, clean clone of ca04e3b, empty HOME | every stage passed, 02:43:18 to 02:59:48 UTC (16.5 minutes at a load of about 25) |
| `log_wrap_close_barrier` | passes, 16 checks, 50,717.8 us (50,777.9 in the release run) |
| `make netlist-sim` (`smoke` on the synthesized netlist) | passes, 16 checks, 8,341.5 us |
| `bash .ci/run`, clean clone of eeb589b, empty HOME | every stage passed, 03:12:37 to 03:24:41 UTC (12.1 minutes) |
| `dr06_flash_reset_during_erase` (dies of 8 blocks of 4 pages, two flash resets that cut every die's erase) | reaches its 60 ms limit with 622 requests acknowledged and 268 of 312 responses checked, still progressing; 50.5 ms to its end in the release run of 2a0bba7 |

Not run on the walk changes: routing, the crossing check's routed half and the bitstream (no netlist of main routes), coverage, `make select-long`, the protocol models, the netlist smoke test to its end, and the top-level cases other than those named above.

## Commit 9472916: the reserve of a row's last page dropped

The reserve (a store opens no stripe at the last page of a row while no erased row follows it) had been added for `+reclaim_cut` on an intermediate form. It held stores back on small dies: `dr06_flash_reset_during_erase` has the same heartbeats with and without it up to 32.5 ms, but without it passes in 50,516.4 us (17 checks, as in the release run) where with it it reached its 60 ms limit; and without it `+reclaim_cut` passes seeds 1 to 9, 11 and 12 and stops on seed 10 (on c420767 it stopped on seed 5), so it was dropped. These runs were made on a copy of commit c420767 with the reserve's condition set true, the same logic as commit 9472916. On commit 9472916 itself: `bash .ci/run` on a clean clone of commit 7b9d4bf passed every stage in 16.7 minutes (03:37:00 to 03:53:43 UTC), with `+reclaim_cut` seeds 1 and 2, `+six_cut` seeds 1 to 4 and `+kept_block` seeds 2, 3, 4 and 7; `flash_reset_heavy` seeds 4, 7, 11, 17 and 24 pass with the same figures as on c420767 (20,514.6 to 30,266.9 us). `rate_log_wrap` gives 283.7 MB/s over 1,213 host data lines with 0 reclaim copies in the rate window, 17 checks, as before. `dr10_log_wrap` passes on it, 16 checks, 71,663.5 us, 29 lines copied by reclaim for 102 host data lines (as on commit f5d172c).

