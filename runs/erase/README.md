# Erase scheduling and loads that hold erases

Runs under Verilator 5.046 with `tb/run_cases.sh verilator CASE` on a machine shared with other runs (load average 15 to 20 on 15 cores, 15 to 20 simulated us per wall second). The "before" runs use the RTL of commit 080f43e (the same RTL as the release run of commit b16ca87), and the case runs on it use an export of that RTL built with `SRC=`. The "after" runs use the RTL of commit 5594001 or 6827454, as each table says. The acknowledgement rates in the erase spans are taken from the testbench's progress lines, as in the run record tb_cases.

## Block boundary rate (DR-4)

### Cause

In `rate_block_boundary` on the RTL of commit 080f43e, store acknowledgements ran at 304 to 326 MB/s in every millisecond from 9 to 19 ms, then fell to 232, 79, 129, 158, 214 and 182 MB/s in the milliseconds from 19 to 25 ms, while group 1 erased block 3 (19.25 to 21.26 ms on the release run). Three causes were found in the scheduler.

1. The scheduler gave a die its erase as soon as the row manager had decided it, although the erasing group's open stripes still had lines for that die. Those lines waited out tBERS in their slots, and their stripes kept their accumulators for 2 ms, while the other group needed both to take every new stripe. The reference model did the same.
2. The stripe idle counts kept running while a store waited for a slot or an accumulator. With one group erasing, slots turn over about every 40 us, so the oldest stripe was sealed as idle and its free positions were programmed as pad lines. The host interface chapter already says that time in which a store waits does not count toward the idle interval, and the reference model stops its clock then, so only the RTL was wrong.
3. An erase counted as something that drains (priority 3a) from its decision to its end. Once a die's erase waits for the lines its group still owes it, those lines may be Open, and only a close for space closes them, which waits until nothing drains. This is the circular wait that stalled commit 28b95cb for good at 14,657 acknowledged stores: the reference model with rule 1 alone deadlocked in `test_every_store_reads_back_after_eviction` in the same way (16 Open slots, a store waiting, the erase waiting for the Open lines).

### Fix

A die gets its erase only once every active stripe of its group has issued its position on that die (`die_owed` in `buffer_sched`, registered, and in the model the die's queue of reserved pages). Only an erase that is on a die or free to be given to one counts as draining. The stripe idle counts stop while a store waits at the tag stage (`store_waits`). The specification (Rows and erase, Closes and priorities) and the reference model follow. The model's committed cases are unchanged (`gen_cases.py --check`, 22 passed), and pytest passes 84 tests after the no-floor break check moved to seed 30, the first of seeds 30 to 59 that still reaches its circular wait.

### Results

| Case | RTL | Result | Figures |
|---|---|---|---|
| `rate_sustained` | 080f43e | pass | 308.0 MB/s over 96 data lines, 22 parity and pad lines, 16 time-outs, 1,632 replays |
| `rate_sustained` | 5594001 | pass | 325.1 MB/s over 95 data lines, 13 parity and pad lines, 13 time-outs, 1,326 replays |
| `rate_block_boundary` | b16ca87 (release run, run record tb_cases) | fail | 266.6 MB/s over 987 data lines |
| `rate_block_boundary` | 080f43e | stopped at 24.4 ms | the group 1 span below, then stopped to free a core |
| `rate_block_boundary` | 5594001 | pass, 19 of 19 checks | 300.1 MB/s over 991 data lines in 27,052.6 us, 140 parity and pad lines; 287.7 MB/s of host data to flash from the first erase start to the last erase end; 18 time-outs, 1,836 replays |

Store acknowledgements of `rate_block_boundary` by span:

| Span | 080f43e | 5594001 |
|---|---|---|
| 9.0 to 19.0 ms, before any boundary | 314.3 MB/s | 312.6 MB/s |
| group 1 erasing block 3 (19.25 to 21.26 ms, and 19.45 to 21.46 ms) | 129.9 MB/s | 213.5 MB/s |
| 19.0 to 24.5 ms | 162.3 MB/s | 274.2 MB/s |
| 24.5 to 28.5 ms | not run | 319.7 MB/s |
| group 0 erasing block 3 (29.69 to 31.78 ms) | not run | 227.1 MB/s |
| 28.5 to 33.5 ms | not run | 272.1 MB/s |
| 9.0 to 35.1 ms, the whole stream | not run | 299.2 MB/s |

```
[tb] 21459.1 us group 1 erased block 3 on its 8 dies from 19452.7 to 21459.1 us, 2006.4 us
[tb] 31781.5 us group 0 erased block 3 on its 8 dies from 29694.6 to 31781.5 us, 2086.9 us
[tb] 51015.0 us rate window 8225.0 to 35277.5 us: 991 data lines, 140 parity and pad lines, 126208 stores acknowledged
[tb] 51015.0 us check passed: sustained host data to flash 300.1 MB/s over 991 data lines in 27052.6 us with the buffer full, target 280 MB/s
[tb] 51015.0 us host data to flash from the first erase start to the last erase end (19452.7 to 31781.5 us): 433 data lines, 287.7 MB/s
[tb] 51015.0 us link: 133934 frames sent, 1836 replays, 0 NAKs seen, 0 retrains, 18 time-outs, 0 bad frames received
```

The dips no longer outlast the erases: acknowledgements are back above 290 MB/s within a millisecond of each erase's end. During the erase itself they stay near 220 MB/s, below the 286 MB/s that one group's eight dies can take. At the start of group 1's erase no store was acknowledged for about 0.4 ms (256 stores from 19,198 to 19,636 us), which is when the erasing group's last stripes drain and the other group takes over; no run traced that gap. The host partner timed out 18 times and resent 1,836 requests, against 13 time-outs in `rate_sustained` on the same RTL, which has no erase, so the time-outs come mostly from the full buffer and not from the erase spans. They are left to the host time-out rule of the host interface.

## Loads that hold erases off

An erase was decided at the end of a sweep only if no load was between its map read and its answer in that very cycle. Loads that miss the buffer back to back keep a load in that state at every sweep end, so no row was erased until the stream stopped for another reason. Now the row manager raises `load_hold` when a sweep ends with a row to take and a load past its map read. New map reads of loads then wait, and the row is taken in the first cycle with no load past its map read, within at most 8,192 cycles, after which the next sweep tries again. A load still queued for its map read cannot find a row whose count is zero, so `loads_busy` no longer counts the queue.

The new case `dr04_loads_during_erase` (dies of 8 blocks of 4 pages) programs two stripes of partial lines, then writes 14 flushed groups of seven partial lines with four loads of the programmed lines after each line, so that loads miss the buffer back to back while both groups cross three block boundaries, and reads every stored chunk back. The testbench checks that a load was pending without a break for at least 2 ms, and that at least 8 die erases ran from start to end while a load was pending.

| RTL | Result | Figures |
|---|---|---|
| 080f43e, 30 ms limit, first testbench check | fail, 5 of 17 checks | time-out at 30 ms with 304 of 448 stores and 249 of 841 loads acknowledged; longest wait for a store acknowledgement 3,506 us; 71 time-outs, 1,497 replays |
| 080f43e, 30 ms limit, erase check | fail, 4 of 17 checks | the same figures; the erase check passes (96 die erases under pending loads) |
| 5594001 | stalled | no request acknowledged after the `wait_acks` of line 302 (12.2 ms, 265 requests acknowledged, 105 responses); stopped at 24.5 ms |
| 6827454, 80 ms limit | not finished, stopped | every store of the stream acknowledged (the final `wait_idle`, line 884, reached at 36.0 ms against 30 ms timed out on 080f43e); the drain then met reclaim on the 8 blocks (group 0 erased block 1 again at 37.7 ms) and had not ended at 54.3 ms |
| 6827454 with `HOLD_CYCLES` 65,535 (exported copy, not committed) | not finished, stopped | the wait at the `wait_acks` of line 418 fell from 2,082 us to 179 us, but the final `wait_idle` was reached at 37.6 ms (36.0 ms with 8,192), and the drain met reclaim as above; stopped at 49.3 ms |

On the RTL of commit 080f43e every erase after the first rows waited for a break in the loads, and such a break came only when the stream itself stalled for lack of an erased row. The stores then waited 3.5 ms at a time, and the case ran out of its 30 ms.

On the RTL of commit 5594001 the case stalled for good. The likely cause is that a hold that ran to its time-out was followed at once by the next sweep, because the sweep pace had run out during the hold, and so by the next hold about 50 cycles later (a sweep of 16 rows). While a hold is up, the map port served neither the queued loads nor any swap, fill read or reclaim read, because those wait behind queued loads, so slots are not freed and fills do not finish. Commit 6827454 restarts the pace when a hold times out, so at least 2,048 cycles pass before the next hold. The cause was found by reading the RTL after the stall and is confirmed only by the later run passing the point of the stall, not by a trace.

On commit 6827454 the erases are still decided mostly at breaks in the loads. At the `wait_acks` of line 418 the stream waited 2,082 us, while both groups erased block 3 from 14.88 ms, as on the old RTL. A hold of 8,192 cycles is shorter than the answer time of the loads already past their map read, up to 32 of them sharing four load contexts and dies busy with programs and erases, so the hold times out. With 65,535 cycles in an exported copy, the same wait was 179 us, but the stream as a whole took no less time, so the longer hold alone is not the fix. It was not committed. Two further weaknesses showed in these runs. On 8 blocks the case reuses rows and meets reclaim, whose drain is the open issue of `dr10_log_wrap`, so the case should move to 16 blocks. And while both groups erase, the erasing group still takes stripes and a die's erase waits for their lines, so one row's erase spread over 5.6 ms (group 1, block 5) in this case and over 7.1 ms in `short_mixed`.

The erase check does not tell the two designs apart, because the host still has loads pending while the device has drained its own. What fails on the old RTL is the case's time limit and its store waits.

## Other cases on the final RTL

The RTL of commit 6827454, built into its own folder: `JOBS=1 tb/run_cases.sh verilator dr11_burst_no_replay smoke dr05_burst_rate short_mixed` passes all four (16, 15, 16 and 15 checks; `dr05_burst_rate` 400.0 MB/s into the buffer). `rate_block_boundary` and `rate_sustained` ran on the RTL of commit 5594001, which differs only in the restart of the sweep pace after a hold times out; neither case has a load during its stream, so no hold occurs in them. `scripts/lint.sh` passes. Not run on this branch: synthesis and timing of the changed scheduler and row manager, the buffer unit testbench, the other top-level cases, coverage, `make model`.

## Release 1.0: erases under loads (CR-1), the first rows after power-up, and the stripe rule while both groups erase (CR-2)

These runs are on the same shared machine (load average 17 to 21 on 15 cores, 17 to 24 simulated us per wall second). "Release" is the RTL of commit af2f2d7.

### Where the block-boundary rate went on release 1.0

A diagnostic copy of release 1.0 with a print of the scheduler's state every 100 us (`rate_block_boundary`, stopped at 6.9 ms) shows the cause of the erase before the rate window. The case loads a never-written chunk at 117 us, and that load's map read waits for the map clear until 5.5 ms. While it was out, the load hold held every erase decision, so neither group took its third row when its first row became current at about 2.3 ms. Both took it only at 5.6 ms, after the stream had started, and all 16 dies erased together from 5.65 ms. Every store then waited for 2 ms with 14 slots Ready.

```
[diag] 5700.0 us lines 0 acks 1054 ... erasing 11 es 10011001 ... slots F7 O1 C0 f0 R1 P7 stripes 1/1 erbusy ffff
[diag] 6100.0 us lines 7 acks 2624 ... wait 5499 ... nocreate 5499 erasing 11 ... slots F2 O0 C0 f0 R14 P0 stripes 1/1 erbusy ffff
```

So the span from the first erase to the last on release 1.0 (269.6 MB/s) included a stop of both groups that the block boundaries do not need. The rate window itself was placed correctly, and it is not moved.

### Fix (CR-1)

A row is now taken for erase once no load past its map read names it, and map reads of loads are never held. At the end of a sweep the row manager raises `probe_valid` for each group with a candidate. The read engines keep the valid, group and block bits of every load entry by tag, read one tag a cycle, and compare the entries of the load contexts every cycle. After 32 cycles with no match the row is clear (`probe_clear`) and is taken. A map answer still in flight cannot name the row, because its count was zero at the sweep and counts fall only after the swap that moved the last line has been answered, in order with every earlier map read. A candidate is probed for at most 2,048 cycles, and no sweep starts meanwhile. The first form (commit e608ecf) let the next sweep start during the probe, so at full geometry the candidate could change while its probe count ran on; commit 0693ba9 holds the sweep. The buffer chapter (Rows and erase) and the reference model (a row named by a load's entry is busy while the load reads it) state the rule.

With the fix, the power-up load no longer holds the third rows. Both groups take them between 2.3 and 2.4 ms and erase them from about 4.3 to 6.4 ms, after their second rows, so the stream that starts at 5.5 ms waits for them until 6.3 ms (1,728 stores acknowledged, 14 slots Ready). This is before the first data line and before the rate window (6,979 us), so the erases of the stream are group 1's block 3 and group 0's block 3.

| Case | RTL | Result | Figures |
|---|---|---|---|
| `rate_block_boundary` | release (release run) | fail, 18 of 19 | 294.6 MB/s over 991 lines, 0 time-outs; group 0's block 2 erased 5,936 to 8,039 us, before the window; 269.6 MB/s from the first erase start to the last erase end |
| `rate_block_boundary` | e608ecf, `PLUSARGS=+erase_trace` | pass, 19 of 19 | 299.9 MB/s over 991 lines in 27,070.6 us; 288.0 MB/s from the first erase start to the last erase end (18,225.7 to 30,514.8 us, 432 lines); 0 time-outs, 0 replays; 49,753.2 us in 2,863 s |

```
[tb] 49753.2 us rate window 6979.0 to 34049.6 us: 991 data lines, 141 parity and pad lines, 126208 stores acknowledged
[tb] 49753.2 us check passed: sustained host data to flash 299.9 MB/s over 991 host data lines in 27070.6 us with the buffer full, target 280 MB/s
[tb] 49753.2 us host data to flash from the first erase start to the last erase end (18225.7 to 30514.8 us): 432 data lines, 288.0 MB/s
[tb] 49753.2 us check passed: every erase of the stream lies inside the rate window
```

### Where the rate goes while one group erases

The `+erase_trace` lines of that run give, per 100 us, the program issues of each group, the cycles in which a store waited and no stripe could be opened, and the slot and stripe states. Host data lines started, from those lines:

| Span | Data lines | MB/s |
|---|---|---|
| 9.0 to 17.9 ms, no erase | 343 | 315.7 |
| 18.2 to 20.2 ms, group 1 erasing | 58 | 237.6 |
| 20.2 to 28.4 ms, no erase | 313 | 312.7 |
| 28.4 to 30.5 ms, group 0 erasing | 60 | 234.1 |

Outside the erases a store waits in about 30 percent of the cycles with five stripes active, so the five accumulators that stripes may use set the rate there. While a group erases, only the other group's eight slots take lines, one a die, and a store waits in 60 to 70 percent of the cycles with no stripe offering a position and none that can be opened. At the start of group 1's erase no store was acknowledged from 18.1 to 18.4 ms: group 1's dies began the erase at once (no line owed), and group 0's eight slots were all in transfer (slots 8 Free, 1 Ready, 7 Programming, all Free ones group 1's). That gap and the single slot per die, not the erase decision, are what keep the erase spans near 235 MB/s. No change was made for them.

### Loads during erase (dr04)

`dr04_loads_during_erase` moves to dies of 16 blocks, so its final drain no longer meets reclaim, whose drain time is not the subject of the case. Its erase check now counts rows taken for erase while a load holds its map entry (between the map answer and the response, read from `ent_ready` and the load contexts), at least 4. The old count of die erases under host-pending loads passed on release 1.0 because the host still had loads pending when the device had none.

### Candidate rows cleared by the next sweep

The first run of `cr02_first_store_after_pin_reset` on commit 0693ba9 failed: the credits returned 2,261.0 us after the pin reset, and the first store was acknowledged 4,004.8 us after that, against 100 us. Its `+erase_trace` lines showed that group 1 never took a row after either power-up (`erasing 01, erase slots 00001001` at 4.3 ms), so group 0 erased alone, was barred from new stripes because group 1 did not erase, and group 1 had no erased row. At full geometry a sweep takes as long as its pace, so in the cycle a sweep ended the next one could start and clear both candidates. Group 0's candidate is found again within a few rows, but group 1's only after 1,024 rows, later than the 2,048-cycle probe. A standalone Icarus run of `buffer_rows` (probe answered 32 cycles after `probe_valid`) showed the same: group 0 took blocks 0 and 1, group 1 none in 2 ms. Commit 4b4df88 starts no sweep in the cycle a sweep ends, and the same run then shows both groups taking their first rows at 185.1 us and their second rows at 296.4 us. On dies of 16 blocks a sweep is much shorter than its pace, so `dr04_loads_during_erase` behaves the same on 0693ba9 and 4b4df88 (its first five erase spans match those of e608ecf to the tenth of a microsecond).

### Results

| Case | RTL | Result | Figures |
|---|---|---|---|
| `dr04_loads_during_erase` (8 blocks) | release (release coverage run) | fail | stalls at the `wait_idle` of stimulus line 884, ends on the 25 ms progress watch at 63.5 ms with 393 of 841 load responses |
| `dr04_loads_during_erase` (16 blocks), new check | release RTL exported with `SRC=`, testbench of 4b4df88, `TIMEOUT_MS=16` | fail, 12 of 17 | 0 rows taken for erase while a load held its map entry (the check fails as intended); the time limit and completion checks fail with it; loads pending without a break for 7,931.0 us |
| `dr04_loads_during_erase` (16 blocks) | e608ecf | stopped at 45.0 ms to free a core | line 731 of 1,333, 694 requests acknowledged, no failed check so far |
| `cr02_first_store_after_pin_reset` | 0693ba9 | fail | first store acknowledged 4,004.8 us after the credits returned (2,261.0 us after the pin reset), against 100 us; group 1 took no row |
| `cr02_first_store_after_pin_reset` | 4b4df88 | pass, 16 of 16 | first store acknowledged 1.2 us after the credits returned (2,993.3 us after the pin reset); 16,691.8 us in 801 s |
| `dr04_loads_during_erase` (16 blocks) | 0693ba9 | pass, 17 of 17 | 68,848.4 us in 3,959 s; 448 stores and 841 loads acknowledged, 0 responses differ; loads pending without a break for 48,915.0 us; 16 rows taken for erase while a load held its map entry; 176 block erases; 0 time-outs |

```
[tb] 16002.6 us CHECK FAILED: 0 rows taken for erase while a load held its map entry, at least 4    (release RTL)
[tb] 68848.4 us check passed: loads pending without a break for 48915.0 us, at least 2 ms
[tb] 68848.4 us check passed: 16 rows taken for erase while a load held its map entry, at least 4
```

The case is slow on the RTL (68.8 ms against the model's 5.2 ms) because its loads read the dies of a group that is erasing and wait for tBERS, and with rows of four pages the two groups erase almost without a break. The model answers loads at once.

### Other cases on the final RTL

`TB_BUILD=... tb/run_cases.sh verilator CASE` on commit 4b4df88 (built once, `REUSE=1` for the later runs):

| Case | Result | Figures |
|---|---|---|
| `cr02_first_store_after_pin_reset` | pass, 16 of 16 | first store 1.2 us after the credits returned |
| `short_mixed` | pass, 15 of 15 | 14,867.2 us |
| `dr11_burst_no_replay` | pass, 16 of 16 | 0 NAKs, 0 replays, 0 time-outs |
| `dr05_burst_rate` | pass, 16 of 16 | 400.0 MB/s of store payload into the buffer |
| `smoke` | pass, 15 of 15 | 8,543.4 us |

`smoke` also passed on e608ecf, `python3 -m pytest -q model/tests` passes 99 tests, `gen_cases.py --check` 31 and `gen_register_cases.py --check` 6 pass, and `scripts/lint.sh` passes on 4b4df88.

Not run on the final RTL: `rate_block_boundary` (run on e608ecf, whose rows take a probed row when the next sweep reaches it again instead of 34 cycles after the sweep's end; at full geometry that moves a take by at most one sweep, 112 us), `dr10_log_wrap` (an hour of wall time), the other top-level cases, the buffer unit testbenches (`tb/unit/buffer/run.sh`), `make ci`, synthesis and timing of the changed row manager and read engines (a 32 x 12 LUT RAM and two 12-bit compares per load context), coverage and `make model`. No run was checked for a candidate that a load still named when its probe ended, so the retry by the next sweep rests on reading the RTL.
