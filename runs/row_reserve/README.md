# Row pages kept for walks and reclaim

On the log-wrap dies of the specification (8 blocks of 2 pages), flash resets while reclaim copied stopped the store or load path with no erased row in either group. Stores had taken the last pages of the last erased rows while a copy-forward walk of a stripe that a reset had cut, and the reclaim it went ahead of, still needed positions. A walk copy needs a walk stripe, which opens only in an erased current row, and a reclaim copy waits at T2 for a new stripe, where it holds the requests behind it. Every row held a live line, so nothing could be erased until the walk and the reclaim had placed their copies.

## Fix

The Combining buffer chapter, section Reclaim, gives the rule (commit 3e68c6f, with the hold moved to `req_ready` in commit 46ce4a7). The scheduler counts the pages the groups can still open without a new erase and the pages owed to the work that only copies finish: one per stripe held for a walk, counted from its cut, the reclaimed row's lines over seven, a quarter of the staged lines and three for the requests already inside and the count's lag. While a reclaim or a walk is under way and fewer pages are left than owed, `store_hold` keeps the front from taking the first beat of a new request. While it is set, the stripe idle counts also stop while a reclaim copy waits for the copy limit.

The plan was reviewed before it was built (design review, findings RR-1 to RR-6). The first plan kept two rows; RR-1 and RR-2 resized it to the pages owed and stopped the idle counts. RR-3 (every new request is held, also one that needs no position) and RR-5 (an erasing row counts as pages left) are not built.

## Buffer core testbench, `+reclaim_cut`

Flash resets and parity program failures while a reclaim walk copies, `LINES_PER_DIE` 1, seeds 1 to 24 each alone. Commit a60e2df is main before these changes, 8b3cc7d has the walk stripe room and seal count changes only, 17ea34f has the hold.

| Dies | a60e2df | 8b3cc7d | 17ea34f |
|---|---|---|---|
| 8 blocks of 4 pages | seeds 10, 19 and 22 stop | seeds 2, 8 and 19 stop, seed 7 is not idle 2,000,000 cycles after its last flush | 24 pass (730,708 to 824,594 checks) |
| 8 blocks of 2 pages | 19 stop | 21 stop | 21 pass (541,678 to 608,718 checks), seeds 3, 8 and 22 stop |

Every stop has no erased row in either group and no erase slot in use, with a reclaim under way. On 17ea34f the three stops have no stripe active and a reclaim copy waiting at T2 for a position, after 8 to 10 flash resets and copy-forward walks (seed 3: reclaim of g0 b4, copy of LLA 56, 18,946 stores acknowledged). `tb/unit/buffer/run.sh` runs seeds 1 and 3 of the 2-page dies, and seed 3 is a listed miss (`tb/unit/buffer/known_misses.txt`, README known issue 32).

A reserve that counts two pages per walk owed (a walk may leave a stripe sealed with pads) was tried on the same commit: seed 1 of the 2-page dies then stopped in the same way and seed 3 passed, so it was not kept.

The other phases on 17ea34f: `+kept_walk_room` seeds 1 to 8 pass, `+six_cut` seeds 1 to 4 pass, `+kept_block` reaches its state and passes on seeds 1, 2, 3, 8, 10, 13 and 14 of 1 to 16 and fails at set-up on the others (CI runs 2, 3, 8 and 10). The full `tb/unit/buffer/run.sh` passes every run but the listed miss.

## Top-level cases

`flash_reset_log_wrap_seed1` to `seed6` write 74 LLAs (0x3C600 + 3k) on dies of 8 blocks of 2 pages, 154 more whole lines so that the log wraps and reclaim copies, then three flash resets, each held by `wait_exposed` until a die is in a program's data input or programming, with whole lines between and after them, a flush bounded at 10 ms and loads of every LLA (dies with tR 5 us, tPROG 40 us, tBERS 100 us).

| Case | a60e2df | 17ea34f |
|---|---|---|
| `flash_reset_log_wrap_seed1` | passes, 20 checks, 66,244.2 us | no acknowledgement after 51.0 ms (37,276 requests acknowledged, stimulus at line 37,424, before its third reset) up to 68 ms, with flash work going on, so the progress watch did not end it; still running when this record was written |
| `flash_reset_log_wrap_seed3` | stops: last acknowledgement at 50,409.0 us (37,458 stores), SLOTS 0, ACCUMULATORS 0, ERASED_ROWS 0, ROW_ERASES 35, RECLAIM_COPIES 86, 15 of 19 checks | passes, 20 checks, 76,509.6 us, RECLAIM_COPIES 160, ROW_ERASES 57, longest wait for a store acknowledgement 5,583.0 us |
| `flash_reset_log_wrap_seed2`, `seed4` to `seed6` | pass | not run to their end |
| `flash_reset_exposed_seed1` | passes | passes, 20 checks, 22,184.0 us |

Seed 1 on 17ea34f holds its requests at a point where it passed before. By reasoning, not by a probe: on these dies reclaims follow one another (README known issue 27), so a reclaim is nearly always under way, and while the pages left stay below those owed the hold keeps out the host's rewrites, which are what empties rows on this input, while reclaim with its pad lines frees little more than it uses. No run with RTL probes was made to confirm it.

## Forms that failed on the way

| Form | Run | Result | What followed |
|---|---|---|---|
| hold of two rows, on T1's input (uncommitted) | review of the plan | RR-1: four cut stripes take four pages and the reclaim has none | pages owed from the known work |
| idle and flush flags registered at their counters (commit 9c73cb1, for timing) | buffer core Icarus short run, seed 1 | load data failed at cycles 42,444 and 146,895, stripe parity at 431,856; `registers_intervals`, `registers_counters`, `trace_buffer_events` and `dr05_burst_rate` failed | flags compared again (commit 0fe2af2); the short run then passes, 22,489 checks |
| hold on T1's input (commit 3e68c6f) | `scripts/ooc_buffer.sh` seed 1 | 62.43 MHz, worst path through the hold term into T1's enables | hold on `req_ready` (commit 46ce4a7) |
