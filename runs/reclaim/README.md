# Reclaim and the log-wrap case

Before reclaim was built, `dr10_log_wrap` (dies of 8 blocks of 2 pages, eight rows per group) stalled at the `wait_idle` of stimulus line 709 with 426 requests acknowledged: rows full of live lines were never erased, so no group could open a stripe. Commit `b2b2d98` adds reclaim as the specification's section Erase and reclaim gives it (row choice in `buffer_rows`, the reverse-word and entry walk in `buffer_sched`, copies and Open-version closes through the tag stage). The case has not been seen to pass: every store is now acknowledged, but no run was carried through the drain at the last `wait_idle`.

## The stall of commit b16ca87: outstanding-program counts

Each run below is `SRC=<copy> TB_BUILD=<folder> tb/run_cases.sh verilator CASE` on a copy of the RTL with `$display` prints of the reclaim decisions, slot allocations, closes, passes and a once-a-millisecond dump of the slot, stripe and scheduler state. The prints change no logic and are not committed. Verilator 5.046, 11 to 25 simulated us per wall second on the shared machine.

On commit 080f43e, whose RTL is that of b16ca87, `dr10_log_wrap` ends exactly as on b16ca87: 355 stores and 5 loads acknowledged, stopped by the 25 ms progress watch at 60,502.5 us. Three reclaims started (rows 1/0, 0/4 and 0/1 as group/block, with 1, 2 and 3 live lines). The third never ended, because from 29.4 ms slots 7 and 15 (dies 7 and 15) stayed Ready and were never programmed, so its copies never passed. No reclaim loop occurred.

A store's registered LLA match did go stale once, at 27,522.5 us: the copy of LLA 0xB04 took slot 15, which last held LLA 0xA03, in the cycle a store to 0xA03 moved from T1 to T2. That store merged into its Open version, so nothing followed from it here, but had it allocated, its version flag would have been set by the copy and never cleared. Commit ce82065 makes the request moving up take the slot as T2 leaves it. `dr10_log_wrap` on ce82065 stalled in the same way (360 requests acknowledged at 47 ms, stopped by hand), so this was not the cause of the stall.

`rate_log_wrap` on ce82065 stalled sooner, at 11.4 ms with 12,673 requests acknowledged, and the state dump showed the cause:

    TR 13000015000 SCHED ... need=1 cand=0 cancreate=0 facc=0 act=6 ... starve=1
    TR 13000015000 FLIGHT valid=00000000 ... prog=0000 dieout=ac24a42c erbusy=0000 dieready=00

No program was in flight, yet dies 2, 6, 7, 10, 14 and 15 counted two programs without status, which holds every issue to them, and dies 1 and 13 had counted below zero (3). Slots waiting for dies 2, 7 and 14 were Ready, and all six accumulators were held by stripes waiting for those dies. A parity or pad status event names only its channel and accumulator, and the scheduler takes the die's group from the accumulator. A stripe is released once its parity has passed and every position is issued, so a pad still programming can see its accumulator go to a stripe of the other group, and its status then counts against the other group's die. Rows of 2 and 4 pages make both groups take stripes in quick turns, which is why the small-die cases met it. Commit 39fab18 keeps a released accumulator from taking a new stripe until every parity and pad program of its last stripe has its status.

| Case | Commit | Result |
|---|---|---|
| `dr10_log_wrap` | 080f43e | stalls, 355 stores and 5 loads acknowledged, ends at 60,502.5 us on the progress watch |
| `dr10_log_wrap` | ce82065 | stalls the same way, 360 requests acknowledged at 47 ms (stopped) |
| `rate_log_wrap` | ce82065 | stalls at 11.4 ms, 12,673 requests acknowledged, ends at 36,520.0 us on the progress watch (the run without prints) |
| `rate_log_wrap` | 39fab18 | fails only its rate check, 15 of 16 checks pass, 81,381.6 us simulated in 4,128 s: 141.8 MB/s of host data to flash over 1,217 host data lines in 70.3 ms against 280; 1,273 data and 951 parity and pad lines in the window, 56 reclaim copies (0.045 per host line), 247 host time-outs with 24,865 replays |
| `dr10_log_wrap` | 39fab18 | pass, 15 checks, 67,935.2 us simulated in 2,932 s: 477 stores and 107 loads, 15 reclaims, 39 lines copied for 88 host data lines (0.443 copies per host line), 224 block erases, 303 host time-outs with 26,270 replays |

## Reclaim against the reference model

The reference model (`model/gen_cases.py`, traced by wrapping its row manager in a private script) and the RTL part on the same stimulus well before their first reclaim, so their decisions cannot be compared one by one. The model seals every stripe at each `flush` of the stimulus and pads the rest of it, while the RTL's stripes take the lines of several flush rounds:

| Stimulus line | Model: stripes, data lines, erases, reclaims, copies | RTL of 39fab18 |
|---|---|---|
| 202 | 14, 21, 0, 0, 0 | no reclaim |
| 304 | 43, 75, 11, 13, 20 | no reclaim |
| 502 | 97, 184, 37, 33, 63 | first reclaim at line 516 (20,232.0 us): row 1/0, 1 live line |
| 701 | 164, 354, 71, 61, 151 | 7 reclaims done by line 709, 15 by the end of the case |

The model's first reclaim comes at stimulus line 204 (row 0/0, 2 live lines), the RTL's at line 516. The rows differ as well, because the RTL's erase slots hand erased rows to the row pointer in slot order rather than in block order. Whether the RTL should seal stripes on a flush request as the model does was not settled. `rate_log_wrap` loses its rate to pad lines: 951 parity and pad lines for 1,273 data lines, where full stripes would need 182 parity lines, while the model fills 175 stripes with 1,235 data lines. The pads were not traced to their seals; the idle interval, which keeps counting while a store waits for a slot, and the host's time-outs and replays are the first places to look. Not run: the other cases of `tests/cases/`, `make rate` as a whole, the unit testbenches other than the core testbench on small dies (330,673 passed, 0 failed on 39fab18). Over the whole case the model makes 63 reclaims and copies 157 lines forward for 215 host lines, 0.73 copies per host line.

## Runs of `dr10_log_wrap`

Each run is `TB_BUILD=<folder> tb/run_cases.sh verilator dr10_log_wrap` under Verilator 5.046 on a machine shared with other runs (load average 15 to 21 on 15 cores), about 30 simulated us per wall second.

| Commit | Change | Result |
|---|---|---|
| `d3eccb6` | no reclaim | stalls at the `wait_idle` of line 709, 426 requests acknowledged (runs/tb_cases) |
| `b2b2d98` (copy limit 7) | reclaim | every store of the stimulus acknowledged (483 requests), then no drain yet at the `wait_idle` of line 709: SLOTS kept changing (2 to 5 slots in use, 0 to 3 pending programs) from 48 to 59 ms simulated, stopped by hand at 59 ms |
| `5391bc5` | stripe idle clocks stop while the walk reads | the same as `b2b2d98` to 48 ms, the same non-drain from 48 to 55 ms, stopped at 55.5 ms |
| `0dec4e0` | only rows with at most 7 x (`PAGES` - 1) mapped lines are reclaimed | the same as `b2b2d98`, stopped at 54.5 ms |

Nothing in the testbench output shows reclaim itself. Two ways were found by reasoning in which a reclaim can cost as many row positions as it frees: the walk finds live lines further apart than the 20 us idle interval, so the idle seal can give each copy a stripe of its own, and a row of two pages with more than seven mapped lines needs a whole row of copies for the one row it frees. Commits `5391bc5` and `0dec4e0` close both, but the three runs print the same SLOTS and STATUS reads at the same simulated times (48,949.0 us SLOTS 0x00010007, 54,169.4 us SLOTS 0x00010003), so neither way occurred. The two changes are kept, because each closes a way to reclaim without gain.

Every run was stopped by hand at 54.5 to 59 ms simulated, 7 to 11 ms into the final drain and far inside the case's 300 ms limit, so none of them shows a hang. A run of the RTL of `0dec4e0` with a trace of the reclaim events (prints added in a private copy, not committed) shows the first reclaim at 19.30 ms on row 0 of group 1: 14 reverse words read, 1 live line found and copied, the walk ended at 21.97 ms once the copy had been programmed, and the reclaim was done at 21.98 ms. The next reclaims ran back to back:

| Row (group, block) | Start | Done | Copies |
|---|---|---|---|
| 1, 0 | 19.30 ms | 21.98 ms | 1 |
| 0, 1 | 25.22 ms | 29.77 ms | 3 |
| 1, 1 | 29.81 ms | 33.46 ms | 1 |
| 0, 2 | 33.49 ms | not done at 39.0 ms | 1 or more |

At 39.0 ms each group still counted 2 erased, erasing and empty rows against RECLAIM_LOW 4. A reclaim thus takes 2.7 to over 5.5 ms while stores arrive, almost all of it spent after the walk, waiting for the copies to be programmed, which wait for their stripe to fill or seal. The empty-row counts did not rise over these reclaims, and at that pace the drain at line 709 may need tens of milliseconds. Why a copy waits milliseconds for its program was not found. In the fourth reclaim the two copies went to different stripes: one joined a host stripe of group 0 opened 10 us earlier, and the other opened a stripe of group 1 for itself, which was still open 3.5 ms later. Only the oldest open stripe is sealed for idleness, so a copy's stripe can wait behind an older stripe of the other group that still has an Open line. That was not checked in the trace.

The traced run went on to 57.5 ms. From the last store to then, 10 more reclaims ran back to back, 0.7 to 3.9 ms each, and the same LLAs were copied again and again (LLA 0xB06 five times after 48 ms), while each group's count of erased, erasing and empty rows stayed at 2 or 3 against 4. So the drain is a reclaim loop that frees no space, not a hang. The likeliest cause seen in the trace is that the copies of one walk spread over stripes of both groups, so a reclaim of a sparse row uses about as many positions as it frees. A fix would keep the copies of one walk in one stripe; it was not tried.

## Regression on the reclaim RTL

| Case or testbench | Commit | Result |
|---|---|---|
| smoke | `b2b2d98` | pass, 8,654.3 us simulated (the same as on `d3eccb6`) |
| short_mixed | `b2b2d98` | pass, 14,413.0 us |
| dr07_rewrite_closed_incomplete | `b2b2d98` | pass, 14,337.1 us |
| dr06_prog_fail_open_stripe | `b2b2d98` | pass, 14,752.6 us |
| dr06_uncorrectable_open_stripe | `b2b2d98` | pass, 19,552.9 us |
| dr09_core_reset_register_rows | `5391bc5`, `0dec4e0` | pass, 24,309.3 us on both |
| rv02_interleaved_streams | `5391bc5` | pass, 2,330.3 us |
| rate_sustained | `5391bc5` | pass, 308.1 MB/s of host data to flash over 96 data lines in 2,552.9 us (308.1 MB/s on `d3eccb6`) |
| `tb/unit/buffer/run.sh` | `5391bc5` | all seven pass: stripe 74, selector 14 and 14, core short 19,436, `LINES_PER_DIE` 1 350,816, `LINES_PER_DIE` 2 280,240, wrap 330,673, each with 0 failed |

The default-geometry cases never reclaim, because their 1,024 rows a group start Unknown and count as empty, and their simulated times equal those of `d3eccb6`. The unit testbench made no reverse-word read in any run, so it does not exercise reclaim. `dr09_core_reset_register_rows` (8 blocks of 4 pages) also ended at the same simulated time as before reclaim, which suggests that it did not reclaim either.

Not run: the rate of stores under reclaim with its live fraction, which the testbench does not report; the other cases of `tests/cases/`; Icarus runs of the top-level cases (the top level was compiled under Icarus without error); synthesis.

## Erases in the channel's command queue

A row erase of `rate_log_wrap` kept its group's erase slot Erasing far longer than tBERS (125 us), partly in the ONFI channel. To see which commands an erase waits behind, the channel of commit `b51a9d5` (the release 1.0 channel with its area reduction, whose function is unchanged) was traced in a private copy that prints every command the channel accepts, every command the sequencer takes and starts, every report, every status read and every R/B# edge of all eight channels. The prints change no logic and are not committed. The run (`SRC=<copy> TB_BUILD=<folder> tb/run_cases.sh verilator rate_log_wrap`, Verilator 5.046, load average 23 to 32 on 15 cores) was stopped at 12.1 ms. From 6.0 ms it saw 48 die erases.

Each erase is given to a die right after the die's last owed program, so it reaches the queue behind that program and often behind a program for the other die as well. Once at the head it waited for ARDY while the die's program was in the array, 202.4 us on average (all 48 erases, at most 228.4 us). In that time the channel was held, and the program for the other die queued behind the erase waited too. On channel 0 the erase of die 1 (id 12) was accepted at 8,298.7 us, reached the head at 8,472.8 us after a program of each die, and started at 8,673.4 us. The program of die 0 accepted at 8,470.7 us was taken only after it, at 8,674.7 us, and the erase of die 0 behind that program waited until 9,056 us. The status of an ending erase was read only while the sequencer waited for the other die (26 erases) or had nothing queued (22), on average 64.5 us and at most 90.5 us after R/B# rose.

Commit `dd6a478` changes the sequencer and the command queue (`onfi_cmd_queue.v`), as the ONFI channel chapter of the specification describes. The sequencer can run the command behind the queue head first: an erase for the other die always, any other command for the other die while the head's die is busy, but no program ahead of a program and no read ahead of a read. It also reads an owed report of the other die before each command and between the two planes of a program. The order of the commands to one die is kept. The same trace on the new channel (stopped at 15.2 ms, 91 die erases from 6.0 ms) shows the program of die 0 (id 3) taken ahead of the blocked erase of die 1 at 7,933.9 us and the erase started at 8,133.8 us, when the program's transfer was over. The acknowledgement counts of this traced run equal those of the run of the committed RTL at every stimulus line printed, up to 15.2 ms.

| Erases accepted after 6.0 ms | `b51a9d5` (to 12.1 ms) | `dd6a478` (to 15.2 ms) |
|---|---|---|
| die erases | 48 | 91 |
| wait at the queue head for ARDY, mean (max) | 202.4 us (228.4) | 14.5 us (201.5) |
| accepted to started, mean (max) | 461.6 us (598.7) | 407.5 us (544.8) |
| R/B# high to report, mean (max) | 64.5 us (90.5) | 51.6 us (97.7) |
| accepted to reported, mean (range) | 652 us (545 to 798) | 585 us (504 to 725) |
| group erase on the dies, testbench line, mean (range) | 657 us (208 to 1,080), 6 | 663 us (304 to 955), 10 |
| group erase at the channels, first accepted to last reported, mean (range) | 1,147 us (635 to 1,575), 6 | 1,121 us (755 to 1,405), 10 |
| erase slot Erasing, mean (range) | not traced | 1,189 us (930 to 1,553), 10 |
| stores acknowledged from 6.0 to 12.0 ms | 246.0 MB/s | 285.6 MB/s |

The erase spans barely changed. An erase still waits for the program in front of it on its own die, its transfer and tPROG, about 370 us, and both groups were still erasing in 51 percent of the time from 6.0 to 15.2 ms. What changed is that the other die of a channel keeps taking programs while an erase waits for its die, so a group's erase no longer stalls half of the other group's dies. The case then passed its rate check on the committed RTL (`tb/run_cases.sh verilator rate_log_wrap` on `dd6a478`, 16 passed, 0 failed, 45,282.4 us simulated in 2,321 s):

    [tb] 45282.4 us rate window 6362.2 to 41223.6 us: 1213 data lines, 173 parity and pad lines, 154894 stores acknowledged
    [tb] 45282.4 us check passed: sustained host data to flash 285.0 MB/s over 1213 host data lines in 34861.3 us with the buffer full, target 280 MB/s

Release 1.0 gave 246.0 MB/s over 1,213 data lines (sign-off record). The 16 group erases the testbench printed from 6.0 ms (up to 19.8 ms) lasted 788 us on the dies on average, 304 to 2,177 us. A status of 97.7 us after R/B# came from an erase that ended just after the program's plane boundary, so its report waited for the second plane.

Each case below was run with `tb/run_cases.sh verilator CASE` on `dd6a478` (the later commits of the branch change no RTL), beside other runs on a loaded machine:

| Case | Result on `dd6a478` | Before |
|---|---|---|
| `smoke` | pass, 15 checks, 8,341.5 us simulated | pass, 8,543.4 us (ONFI record, smaller channel) |
| `short_mixed` | pass, 15 checks, 14,868.0 us | pass, 14,413.0 us on `b2b2d98` |
| `rate_sustained` | pass, 290.3 MB/s over 89 data lines in 2,511.6 us | pass, 299.0 MB/s over 93 data lines in 2,548.2 us on `b51a9d5` (same command, run beside it) |
| `rate_log_wrap` | pass, 16 checks, 285.0 MB/s | 246.0 MB/s on release 1.0, listed miss |
| `dr06_flash_reset_during_erase` | pass, 16 checks, 45 cut erases, 0 not issued again, 48,514.2 us | pass, 34 cut erases, 31,613.0 us on `f9a9f6a` |
| `cr04_flash_reset_cut_read_erase` | 17 of 18 checks pass, 16 of 16 queued erases counted as not issued again, 42,832.4 us | 17 of 18, 8 of 16 on `f9a9f6a`, listed miss |

`rate_sustained` lost 8.7 MB/s and still passes. The cause was not traced. Each status read of the other die costs about 0.4 us, which explains at most 1 percent. `dr06_flash_reset_during_erase` reached its second flash reset at 14,131.8 us instead of 9,957.9 us and ended 16.9 ms later than before, which was not traced either. In `cr04_flash_reset_cut_read_erase` the testbench noted an erase of block 3 queued on every die at the flash reset of 11,810.3 us, although its own lines show block 3 erased on all eight dies of group 1 by 10,522.0 us and of group 0 by 11,378.2 us. Its count of erase starts therefore still misses erases with the die model that sets the erase kind before ARDY falls, so the check, not the re-issue, is the likely cause. The case was not run on the old channel with this die model.

Not run on the new channel: `rate_block_boundary`, `dr10_log_wrap`, `dr04_loads_during_erase` and the other cases of `tests/cases/`.
