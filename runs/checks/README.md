# Checks seen to fail

Planted bugs M01 and M03 of `tests/cases/mutants.tsv` were caught only when `scripts/mutants.py` stopped their checks at three times the clean run's time. Neither was a hang that a watch in simulated time can see: M01 hangs in elaboration and M03 only slows down. M01 is now stopped by a loop bound in elaboration and M03 by a watch on the length of a phase. The selector gained a planted bug drawn by the script, and the buffer testbench's parity-read check and `dr09_core_reset_register_rows` were each run once on RTL changed to break what they check. All runs were made on the shared machine beside other runs, at load averages of 18 to 31 on 15 cores.

## M01: a loop that never ends in elaboration

M01 turns `j = j + 1` into `j = j - 1` in the loop of the constant function `row` of `link_crc32`, which sets a parameter of every output bit. Icarus evaluates the function while it elaborates, before any testbench starts, and has no bound on the loop: `iverilog` on the planted file was still running after 60 s (`timeout` exit 124). No watch in simulated time can see this. Verilator stops the loop at its unroll limit:

```
%Error: link_crc32.v:43:39: Expecting expression to be constant, but can't determine constant for FUNCREF 'row'
        link_crc32.v:29:13: ... Location of non-constant LOOP: Loop simulation took too long; probably this is an infinite loop, otherwise set '--unroll-limit' above 16384
```

That took 86 s at the default limit and 7 s at `--unroll-limit 1024`. The longest loop of a link constant function has 32 steps. `tb/unit/link/run.sh` now elaborates the link RTL with `verilator --lint-only --unroll-limit 1024` (under 1 s on the clean RTL) before the Icarus testbenches, and stops with `link: the link RTL does not elaborate, so no testbench runs`.

## M03: a map port that crawls

M03 turns `map_kill || (push && grant_q == C_MAP)` into `map_kill && (...)`, so the SDRAM controller keeps its map word held after a push. The map testbench does not hang on it. With a display every 100 us added in a scratch copy, simulated time advanced and requests were answered at about 140 per ms, against 3,650 per ms in phase 2 of a clean run, with `FAIL ... map response data` from 0.78 ms on. Phase 2 alone (3,000 requests) would have taken about 21 ms of simulated time, against 3.16 ms for the whole clean run, so the testbench ran past the limit. A watch on transfers would not fire either, because transfers keep coming.

`tb_map_sdram` now fails a phase that has run for 2 ms of simulated time (`+phase_us`) and prints its longest phase when it passes. The clean run's longest phase is 821 us (phase 2) and 1,353 us with full trace shares (`run.sh --full`, not in CI).

```
FAIL 2537000000 phase 2 not done after 2000 us, 280 of 281 map requests answered
434 passed, 96 failed
FATAL: tb/unit/txnmap/tb_map_sdram.sv:278: phase 2 made too little progress
```

## Watches in the other unit testbenches

| Testbench | Fails after | Clean run | Seen to fail |
|---|---|---|---|
| tb_map_sdram | a phase of 2 ms | longest phase 821 us, 1,353 us with full shares | M03, above |
| tb_txn_layer | 200 us without an ingress beat taken, a request done or a response beat | passes with `+stall_us=10`, fails with 5 | `+stall_us=1`: fails at 377 us in phase 4 (slow flash) |
| tb_usb_fifo | 200 us without a byte read or written | passes with `+stall_us=10` | `+stall_us=1`: fails at 202 us |
| tb_onfi_bch | a case of 1 ms | longest case 280 us with 1 Chien lane (worst decode 11,773 cycles), 195 us with 2 | `+case_us=20`: fails in case 0 |
| tb_buffer_core | 5 ms without a store acknowledged, a load answered or a program or erase issued | longest interval 184 us in the short form, 245, 267 and 230 us with `LINES_PER_DIE` 1 and 2 and on small dies | `+stall_us=20` under Icarus: fails at cycle 1,667; a planted fault, below |

The figures of the clean runs come from `make unit` on commit 21eddb6, which passed all 5 units (txnmap 261 s, onfi 338 s, regbus 361 s, link 426 s, buffer 882 s). A watch adds no check to a passing run's count (buffer core 19,436, 331,717, 280,240 and 330,673 passed, map and SDRAM 17,717). The host link, ONFI channel and register bus testbenches keep their limits of 20, 50 and 20 ms of simulated time, the buffer selector and stripe testbenches bound each of their waits in cycles, and the link CRC testbench advances 1 ns a word. They were not changed.

## Planted-bug runs

`python3 scripts/mutants.py run --group source --jobs 2 M01 M03` on commit 4218b0b:

```
mutants: clean run of 'bash tb/unit/txnmap/run.sh' passed in 101 s, limit 304 s
mutants: M01 caught by 'bash tb/unit/link/run.sh' (exit 1, 7 s)
mutants: M03 caught by 'bash tb/unit/txnmap/run.sh' (exit 1, 83 s)
mutants: clean run of 'bash tb/unit/link/run.sh' passed in 223 s, limit 669 s
mutants: 2 passed, 0 failed
```

| Row | Before (CI run of commit 64b60e2) | After (commit 4218b0b) |
|---|---|---|
| M01 | stopped at its time limit | exit 1 in 7 s, Verilator's unroll limit |
| M03 | stopped at its time limit | exit 1 in 83 s, phase watch |

## A planted bug in the victim selector

`scripts/mutants.py draw 1 --population "rtl/core/buffer/buffer_select.v=BUILD_JOBS=4 bash scripts/run_ci_cases.sh short_mixed"` drew the selector's rows. The check is `short_mixed` rather than `smoke`, because `smoke` stores 3 data lines and hardly reaches the selector's choices. `BUILD_JOBS=4` keeps the two top-level builds of such a row (clean tree and planted bug) to 4 compilers each beside the CI stages.

| Row | Fault | smoke | short_mixed | Status |
|---|---|---|---|---|
| M05 | `(hit4[0] && hit4[1]) && (hit4[0] && hit4[2]) \|\| ...`, so two Open members of a stripe in slots 0 and 1 or 0 and 2 of a group of four count as one | pass, 8,654.3 us | pass, 14,413.0 us | missed |
| M06 | `(hit4[1] \|\| hit4[2]) \|\| ...`, so one Open member in slot 1 or 2 of a group of four counts as two | not run | pass, 14,413.0 us | missed |
| M07 | `if (j == i && ...)` in `oldest_of`, so every stripe of a set counts as the oldest | not run | pass, 14,413.0 us | missed |

M05 and M06 change only which stripe the idle rule (priority 3b) may close the last Open line of, and M07 which stripe the space, idle and seal rules take when more than one is open. On all three, `short_mixed` printed exactly the 71 testbench lines of the clean run of commit 6daf9ae, times included, ending at 14,413.0 us. The case programs 8 data lines and 8 parity and pad lines, so no choice among stripes arises where these faults act. They stay in the table as listed misses. M05 was run with `tb/run_cases.sh` on a private copy with the row planted by `mutants.plant`; M06 by `python3 scripts/mutants.py run --group source M06` on commit 5408198:

```
mutants: M06 MISSED by 'BUILD_JOBS=4 bash scripts/run_ci_cases.sh short_mixed', see build/mutants/M06.log
mutants: clean run of 'BUILD_JOBS=4 bash scripts/run_ci_cases.sh short_mixed' passed in 780 s, limit 2339 s
```

M07, by the same command on commit 6daf9ae:

```
mutants: clean run of 'BUILD_JOBS=4 bash scripts/run_ci_cases.sh short_mixed' passed in 690 s, limit 2071 s
mutants: M07 MISSED by 'BUILD_JOBS=4 bash scripts/run_ci_cases.sh short_mixed', see build/mutants/M07.log
```

M08 was drawn next, with the check `BUILD_JOBS=4 PLUSARGS=+stall_ms=12 bash scripts/run_ci_cases.sh short_mixed`. The clean case is quiet (no acknowledgement, checked response or stimulus line) for 6 to 7 ms while it waits for the buffer to drain at line 212 (between the heartbeats of 6.0 and 12.5 ms), so a 12 ms watch passes it, and a planted bug that stops the drain ends after about 17.5 ms of simulated time instead of at the case's 30 ms limit. M08 negates `if (v[i])` in `first_of`, so the slot the complete, idle and flush rules close is the lowest one that does not wish to be closed. The buffer never drained (`SLOTS 00000404` from 6.6 ms on, where the clean run drains by 11.8 ms), and the case failed on its progress watch:

```
[tb] 18000.0 us stalled: no progress for 12 ms at line 212
[tb] 18003.1 us CHECK FAILED: progress at least every 12 ms
[tb] 18003.1 us CHECK FAILED: 55 of 101 expected responses arrived
[tb] 18003.1 us flash lines: 0 data, 3 parity and pad; 0 reads with injected errors
short_mixed: FAIL (12 passed, 3 failed, 18003.1 us simulated in 639 s, 28.2 us/s, ...)
```

`scripts/mutants.py run` now lists the rows it does not run and takes IDs on their own, checking the three-row and constraint rules on the whole table. On a scratch copy of the table it stopped with exit 1 on a status it does not know (`M05 has the unknown status skipped`), on an ID not in the table (`no row M09`) and on a missed row chosen alone (`no active planted bug among M05`).

M05, M06 and the next two draws on seed 1 (previewed on a scratch copy of the table) all fell in the same four lines of the Open-member count. With the seed alone, a one-row draw takes the same place in a candidate list that is one entry shorter each time, so successive draws land on neighbouring lines. The draw now seeds its generator with the seed and the number of rows, and M07 was drawn that way.

## Parity reads against accumulator writes

The buffer core testbench checks that no parity read of an accumulator beat meets a write of the same beat in one cycle (`no parity read of the accumulator beat being written`). It was run on four private changes of `buffer_sched.v` in scratch copies of the RTL, which this branch leaves as on commit 080f43e, and none of them was committed. B and D ran with the testbench of commit 150a353 with its limit of 30 printed failures raised, so that every failed check shows. The first three did not reach the check:

| Change | Run | Result |
|---|---|---|
| A: a stripe's parity may be read while a fold into its accumulator is in flight (`!acc_busy[j]` left out of `parity_ok`) | Icarus, short form | 19,436 passed, 0 failed |
| B: parity may be read as soon as the stripe is sealed (`parity_ok[j] = !st_building[j]`) | Verilator, `LINES_PER_DIE` 1 | 43 failed, all `stripe parity` |
| C: an active stripe's accumulator may be zeroed | Icarus, short form | 1 failed, `stripe parity` |
| D: as C, and no accumulator is ever marked zeroed, so the zeroing goes round every accumulator | Verilator, `LINES_PER_DIE` 1 | 5 failed on the parity-read check, then the progress watch |

With B the reads ran ahead of the folds and returned stale beats, and with C each accumulator was zeroed once while it was empty, so neither put a read and a write on one beat in one cycle. D did:

```
FAIL 35126 no parity read of the accumulator beat being written
FAIL 40208 no parity read of the accumulator beat being written
tb: core reset with programmed rows
tb: masked overlapping stores
FAIL 1069220 no parity read of the accumulator beat being written
...
tb: interleaved streams
FAIL 1672222 no store acknowledged, no load answered, no program or erase for 5000 us
81799 passed, 6 failed
```

Change A is a weakness of the testbench: the short form passes without the guard on folds in flight, and the full runs were not tried on it.

## dr09_core_reset_register_rows against RTL that loses the rows

The case was run on a private copy of commit 080f43e in which the scheduler's `pin_rst` is tied to `rst` in `buffer_core` (`.pin_rst(rst)`), the behaviour before the row state was kept across a register-requested core reset. `tb/run_cases.sh verilator dr09_core_reset_register_rows` (dies of 8 blocks of 4 pages) failed. Every load of a chunk stored before the reset at line 144 came back with status 1 and all bytes 0xFF, and the case ran to its 40 ms limit:

```
[tb] 27084.6 us response tag 16 (expected line 19) differs: address 02608000 status 1, expected 02608000 status 0
[tb] 40020.0 us CHECK FAILED: case finished within 40 ms
[tb] 40020.0 us CHECK FAILED: 46 of 204 expected responses arrived
[tb] 40020.0 us CHECK FAILED: 78 loads sent for 204 expected responses
[tb] 40020.0 us CHECK FAILED: 16 responses differ from the expected file
[tb] 40020.0 us block erases since the last core reset: 32 in group 0, 32 in group 1
dr09_core_reset_register_rows: FAIL (12 passed, 4 failed, 40020.0 us simulated in 2719 s, 14.7 us/s, ...)
```

All 16 differing responses have status 1. The case was not run again on the unchanged RTL of this commit; it passed on commit b16ca87, whose RTL is the same.

## Final planted-bug run

`python3 scripts/mutants.py run --group source` (all checks at once, at nice 5) on commit e58f97d, beside `make unit` and other runs at load 25 to 30:

```
mutants: M05 is listed as missed and not run
mutants: M06 is listed as missed and not run
mutants: M07 is listed as missed and not run
mutants: group source: M01 M02 M03 M08
mutants: M01 caught by 'bash tb/unit/link/run.sh' (exit 1, 8 s)
mutants: M03 caught by 'bash tb/unit/txnmap/run.sh' (exit 1, 86 s)
mutants: clean run of 'bash tb/unit/txnmap/run.sh' passed in 103 s, limit 308 s
mutants: clean run of 'bash tb/unit/link/run.sh' passed in 158 s, limit 473 s
mutants: clean run of 'bash tb/unit/onfi/run.sh' passed in 312 s, limit 936 s
mutants: M02 caught by 'bash tb/unit/onfi/run.sh' (exit 1, 325 s)
mutants: clean run of 'BUILD_JOBS=4 PLUSARGS=+stall_ms=12 bash scripts/run_ci_cases.sh short_mixed' passed in 903 s, limit 2708 s
mutants: M08 caught by 'BUILD_JOBS=4 PLUSARGS=+stall_ms=12 bash scripts/run_ci_cases.sh short_mixed' (exit 1, 1015 s)
mutants: 4 passed, 0 failed
```

M04, which packs the synthesized netlist, was not run, and neither were synthesis nor a whole CI run.

## Cost in CI

The Makefile's planted-bug targets are unchanged. `mutants-source` runs every active row whose check does not read results of the clean tree, so CI runs M08 beside M01 to M03 from its start. M08 costs two builds of the whole top level on 4 compilers each and two runs of `short_mixed`: the clean tree's (903 s here, 14.4 ms simulated) and the planted bug's (1,015 s here, 18.0 ms). The planted RTL needs a build of its own. The clean run repeats the CI stage's build and `short_mixed` on the same sources, and could share them only with a check that the CI build came from the same sources and options, which the build folders do not keep (a reused folder is not rebuilt when `TB_OPT_FAST` changes), so it does not share them. In the CI run of commit 64b60e2 the same work (build on 8 compilers and `short_mixed`) ended within the run's 12.9 minutes. M08's pair runs at nice 5 on fewer compilers, so it will likely end later than that stage. How much later, and whether CI stays within 20 minutes, was not measured.

## Slot idle and flush counts while a store waits

The host interface says that time in which a store waits for a slot or an accumulator counts toward neither the idle nor the flush interval. The stripe idle counts of the scheduler stopped then, but the slot counts of the tag stage (`idle_count` in `buffer_front.v`, which drives `slot_idle` and `slot_stale`) kept running. The Open line of one stream was therefore closed as idle, or for the flush interval, behind the waiting store of another. The tag stage now registers its own `need_alloc` as `store_waits` and counts a tick only while no store waits, as the scheduler does. The reference model already stopped both intervals while a store was held off (its request clock), so it was not changed.

The buffer core testbench gained the phase `Open lines while a store waits`. It sets the flush interval to 1,920 cycles (the idle interval stays at 1,100), stops the channel stand-ins from taking commands, and opens two partial lines (LLAs 200 and 201) that it touches between full lines until every slot is taken. The next store then waits, and once it has waited 4,000 cycles the phase checks that both partial lines are still Open. It then lets the channels go, drains, and reads the two lines back. The phase runs in the three Verilator runs of `tb/unit/buffer/run.sh`, not in the Icarus short form, and costs them about 4,000 cycles of hold and 256 loads each. The Icarus short form of the same testbench and RTL (`vvp -n ... +seed=1 +short`) passed 20,564 checks in 690 s, the count of the release run. The stripe and selector testbenches were not run again, and `tb/unit/buffer/run.sh` was not run as a whole.

Every run used the testbench of commit 4f1f373 under Verilator with seed 1 and the options of `run.sh` (`verilator --binary --timing -O2`), at `LINES_PER_DIE` 1 unless the table says otherwise:

| RTL | Result | Phase |
|---|---|---|
| release 1.0 (af2f2d7) | 361,203 passed, 1 failed | `FAIL 3926221 partial lines stay Open while a store waits`, both lines closed |
| commit 4f1f373 | 336,914 passed, 0 failed | both lines Open after 4,000 cycles of waiting |
| commit 4f1f373, `LINES_PER_DIE` 2 | 269,441 passed, 0 failed | both lines Open (31 full lines fill the 32 slots) |
| commit 4f1f373, small dies (16 blocks of 4 pages) | 347,131 passed, 0 failed | both lines Open |

```
tb: Open lines while a store waits
FAIL 3926221 partial lines stay Open while a store waits
tb: after 4000 cycles of a store waiting, LLA 200 Open 0, LLA 201 Open 0
```

The first version of the phase queued its stores before it waited, and the queue of 64 requests filled behind the held store, so the testbench itself never reached the release of the channels and ended on the 5 ms progress watch. The phase now queues its stores in a thread of its own beside the watch.

## Selector faults M05 to M07 in the selector testbench

The victim selector testbench (`tb_buffer_select.sv`) drives random inputs into `buffer_select` every cycle for 3,000 cycles and compares each close and seal with a model of the priorities. Its random stripes share members among few accumulators and make many stripes open at once, which `short_mixed` never does. Each of M05 to M07, planted by `mutants.plant` into a copy of `buffer_select.v` and run under Icarus with the testbench unchanged, failed it at both `LINES_PER_DIE` 1 and 2 (M05: 12 passed, 2 failed at 1, 13 and 1 at 2; M06: 13 and 1; M07: 10 and 4). The random phase is already the selector traffic that `short_mixed` lacks, so no phase was added.

`scripts/mutants.py again M05 M06 M07 --check ...` adds rows M09 to M11 that plant the same three faults for the selector testbench at `LINES_PER_DIE` 1 (`iverilog ... && vvp -n build/select.vvp`), and M05 to M07 stay listed as missed by `short_mixed`. `python3 scripts/mutants.py run --group source --jobs 2 M09 M10 M11` on commit cc1c5b0:

```
mutants: M09 caught by 'iverilog -g2012 -DLPD=1 -o build/select.vvp tb/unit/buffer/tb_buffer_select.sv rtl/core/buffer/buffer_select.v && vvp -n build/select.vvp' (exit 1, 6 s)
mutants: clean run of 'iverilog -g2012 -DLPD=1 -o build/select.vvp ...' passed in 11 s, limit 60 s
mutants: M10 caught by '...' (exit 1, 10 s)
mutants: M11 caught by '...' (exit 1, 12 s)
mutants: 3 passed, 0 failed
```

The three rows are in the source group, so `make ci` runs them beside M01 to M03 and M08, at about 40 s of one core in all.

## Coverage from one build

`scripts/coverage.sh` ran each case through `tb/run_cases.sh` in a job folder of its own, and each job folder built its own coverage testbench, one build at a time under a lock. At four jobs the release run had run 18 of 42 cases after two hours. The script now calls `tb/run_cases.sh` once with `COVERAGE=1` and `JOBS`, which builds the coverage testbench once for each parameter set and runs the cases from it side by side. It then takes each case's result from the runner's own result file. A passing case must have written its data file, and only those files are merged with `verilator_coverage --write`. A case that fails, crashes, has no stimulus or leaves no result line, and a passing case without a data file, each give a FAIL line and a non-zero exit after the summary is written. `make rate` and `make sim-cases` already call `tb/run_cases.sh` directly, which builds once for each parameter set and honours `JOBS`, so they were not changed.

Both runs took the same four short cases at `JOBS=2` and `BUILD_JOBS=2`, at nice 5 on the shared machine. The old script ran from an export of commit a6187a1, the new one on commit 19c5872 (`COMMIT=HEAD`) with a fifth case name that does not exist:

| | Old script | New script |
|---|---|---|
| Builds of the coverage testbench | 2, one after the other: 593 s and 873 s | 1: 1,009 s |
| Cases | `rv02_interleaved_streams` 218 s, `dr05_burst_rate` 211 s, `model_link_lost_tail` 148 s, `model_link_stale_exchange_answer` 117 s | 231, 258, 215 and 235 s |
| Wall time | 1,741 s | 1,505 s |
| Load average | 15 to 24 | 30 to 37 |

The second job of the old script waited 1,466 s for both builds before it started `dr05_burst_rate`. With more jobs the old script adds a whole build for each, so at four jobs it spent about three builds more before the last job started. The figures of the two runs are not the same load, so only the count of builds compares well. Each case gave the same simulated time in both runs, and the merged figure is 76.1 percent in both (4,596 of 6,039 lines, and 4,600 of 6,043 on the later RTL).

The new script was seen to fail: the nonexistent case gave `coverage: no_such_case: FAIL (no stimulus: ...)` and `coverage: FAIL, 1 of 5 cases failed` with exit 1, after it had merged the other four. With a stand-in runner in a scratch repository, a case that passed without a data file, a failing case and a case with no result line each gave a FAIL line, and the script stopped with `coverage: FAIL, no case passed with coverage data (4 failed)` and exit 1. The full set of 42 cases was not run with the new script.

## Host time-out at the stated minimum

Review finding CR-6: the host interface gave a minimum host time-out of 300 words from a control interval of 256 words and left out the load response that can go ahead of a control frame, while the specification and the RTL (`CONTROL_INTERVAL` of `link_tx`) use 200 words. The host interface and the specification now give 200 words everywhere, and the host interface derives the minimum as a table: the request (22 words), the device's receiver and the crossing of the received number (8), the interval (200), the registered choice of the next frame (3), a load response with its header fetch (35), the control frame (4), the host's receiver (8) and 1 us of wire each way (250), 530 words in all. The host partner's own device-mode interval follows at 200 words.

The top testbench takes `+ack_timeout=WORDS`, which sets the host partner's resend timer and adds the check that no host time-out happened, and `+wire_ns=N`, with which the host partner takes every byte from the device 2N ns late. That gives the device's frames the same round trip as N ns of wire each way. A first version delayed the four link wires in the testbench instead. Under Icarus it linked, but under Verilator the host partner received nothing from the device and the link never came up, even at 10 ns, and the cause was not found. Every run ends with the longest run of the host's timer (`host's resend timer ran at most ... words`).

`rate_sustained` (16,352 back-to-back stores with the buffer full, written into `build/cases` by the generator) ran on the build of commit 5cb5f15 with `+wire_ns=1000`:

| Host timer | Result | Time-outs | Longest run of the timer |
|---|---|---|---|
| 530 words, the stated minimum | PASS, 17 checks, 301.1 MB/s to flash | 0 | 309 words |
| 300 words, the former minimum | PASS, 17 checks | 0 | 309 words |
| 250 words, below the wire round trip | FAIL, 16 passed and 1 failed, 451 replays | 132 | 265 words |

```
[tb] 16067.1 us check passed: no host time-out with its timer at 530 words and a wire delay of 1000 ns (longest run of the timer 309 words)
rate_sustained: PASS (17 passed, 0 failed, 16067.1 us simulated in 1045 s, 15.4 us/s)

[tb] 16035.5 us CHECK FAILED: no host time-out with its timer at 250 words and a wire delay of 1000 ns (longest run of the timer 265 words)
[tb] 16035.5 us link: 17061 frames sent, 451 replays, 0 NAKs seen, 0 retrains, 132 time-outs, 0 bad frames received
rate_sustained: FAIL (16 passed, 1 failed, 16035.5 us simulated in 845 s, 19.0 us/s, ...)
```

In `rate_sustained` the acknowledgements move often enough that each control frame came within 309 words of the request, so the case does not reach the derived bound. The host partner decides a time-out only between its own frames, which is why 309 words of timer did not fire at 300 words. The case also has no loads during its stream, so no response went ahead of a control frame. `dr04_loads_during_erase` has such a response stream while erases hold the stores, but it was not run: its dies of 8 blocks of 4 pages need a top-level build of their own, which did not fit the 2 cores and the time left, and the case is a listed miss that stalls at 63.5 ms. No run reached the 530 words of the table, so the bound rests on the derivation, and the response term of it was not exercised.

## Stripe check at the end of the reclaim stream

The buffer core testbench's reclaim stream (`core_reclaim` of `tb/unit/buffer/run.sh`) passed seed 1 and failed seeds 2 to 7 in its stripe check, with "stripe has eight programmed members" and "stripe parity". Reclaim is not part of a flush, so after the read-back the row manager still reclaims rows, their copies are programmed and rows are erased. The channel stand-in drops a die's pages from its page store when that die takes its erase, so a row erased on some dies only leaves stripes with fewer than eight members. On seed 2 the two stripes now left out, key a0002 (group 1, block 0, page 2), whose row's erase was under way, and key b0103, with a program not ended, account for its 3 failures.

The check now leaves out a stripe while an erase slot is Erasing its row, or while a program of it has not ended: its stripe is active in the scheduler, or a member is in its data input at a channel. Each stripe left out is printed with its key, and the check prints how many it left out for each reason. Every other stripe is checked as before.

A wait for a quiet device was tried first: the buffer idle, no erase slot Erasing, no reclaim, walk or copy, and the channel and map stand-ins idle, for two sweep intervals and the longest probe (6,144 cycles on these dies). On seed 1 the device never became quiet: reclaims followed one another through a wait of 2,000,000 cycles after the read-back, and the stand-in's page store of 2,048 pages overflowed within it ("page store has room"). That wait stays in the testbench as `+settle` with a bound of 500,000 cycles, and it fails, see known issue 27 of the README.

```
tb: stripe of key a0002 left out, its row's erase under way
tb: stripe of key b0103 left out, a program of it not ended
tb: 41 stripes checked at cycle 6009234, 1 left out with their row's erase under way, 1 with a program not ended
tb: reclaim of row 0 under way, 35 reclaims done
969390 passed, 0 failed

FAIL 6758390 device quiet before the stripe check
tb: device quiet for 0 cycles at cycle 6758390, 500000 cycles after the wait began, 47 reclaims done
```

The RTL is that of commit 54f446f, with the testbench before (54f446f) and after (ca6020f) the change, built once each with the Verilator command of `run.sh` for `core_reclaim` (`-DLPD=1 -DTB_BLOCKS=8 -DTB_PAGES=4`) and run as `Vtb_buffer_core +seed=N +reclaim_stream`:

| Seed | Before | After | Left out (erase, program) |
|---|---|---|---|
| 1 | 999,720 passed, 0 failed | 999,720 passed, 0 failed | 0, 0 |
| 2 | 969,390 passed, 3 failed | 969,390 passed, 0 failed | 1, 1 |
| 3 | 965,636 passed, 4 failed | 965,632 passed, 0 failed | 6, 0 |
| 4 | 981,768 passed, 13 failed | 981,768 passed, 0 failed | 6, 1 |
| 5 | 948,742 passed, 3 failed | 948,742 passed, 0 failed | 2, 0 |
| 6 | 1,014,724 passed, 7 failed | 1,014,723 passed, 0 failed | 2, 3 |
| 7 | 960,642 passed, 5 failed | 960,642 passed, 0 failed | 2, 1 |
| 1, `+settle` | | 1,086,480 passed, 1 failed | 0, 0 |
| 2, `+settle` | | 1,065,467 passed, 1 failed | 4, 1 |

A run takes 52 to 61 s of wall time. With a skid register at the request input (the RTL of commit ae0e89a, not on main), which made seed 1 fail in the same way, seed 1 passes 948,139 checks with 2 stripes left out for their row's erase.

The check was seen to fail on a planted fault in a scratch copy of the RTL: `buffer_stripe` inverting bit 0 of the read bus when a delayed read address names beat 17 (`ro_data = acc_q ^ {127'd0, ro_addr_q[8:0] == 9'd17}`). Seed 1 failed 30 checks, and seed 2 failed 27 with the same two stripes left out, every one of them "stripe parity". A second fault, without the two-cycle fold forward (`w2_hit`), passed seed 1 with 999,720 checks, so the stream does not exercise that forward. The stripe builder testbench folds back-to-back changes of one beat for it, and this fault was not run there.

`BUILD_JOBS=2 bash tb/unit/buffer/run.sh` on commit ca6020f passed all eight testbenches in 7.4 minutes: stripe 74, selector 14 and 14, core under Icarus 20,479, `LINES_PER_DIE` 1 408,018, `LINES_PER_DIE` 2 338,205, small dies 407,551 and the reclaim stream 999,720 checks. The other forms left out no stripe, so their checks are those of before. Their counts before the change were not taken on this run. The runs were made beside other jobs at load averages of 3 to 9 on 15 cores. Seeds other than 1 were not run for the other forms, and the reclaim stream was not run under Icarus.

## M12 and M13: the link's crossed overrun count and the row records

Two one-line faults passed every CI stage of commit cdbf838. Both were run first against the top-level cases that read what they change, on a copy of that commit with the fault planted (`JOBS=4 BUILD_JOBS=4 bash tb/run_cases.sh verilator ...`):

| Fault | Case | Result |
|---|---|---|
| `link_core`: `if (!(overrun_count < overrun_seen))`, so the overrun wrap count rises in every core cycle in which the crossed count does not fall | `registers_counters` | fails: `register read 0058 at line 18: status 00 value 00001e00, expected ... 00000000` |
| | `registers_access`, `trace_readout` | pass (the power-up reads leave the link counters uncompared) |
| `buffer_rows`: `row_event <= 1'b0;` removed, so the last row record is sent again in every cycle | `trace_readout` | fails 4 checks: 61,043 records written, 15,223 sent, 15,221 records-lost records |
| | `trace_buffer_events` | fails 4 checks, 27 expected records missing |
| | `dr03_trace_share` | fails: capture and readout 200.1 MB/s against 200 |

None of these cases is in CI. The link unit testbench asked only for a non-zero `stat_overruns` after its credit overrun, and the buffer core testbench left the row outputs open.

The tests added for them, each run on the clean tree and with the fault planted:

| Test | Clean | Fault |
|---|---|---|
| `tb/unit/link/run.sh`, crossed counts against the link-domain events at eight quiet points | 51 passed, 0 failed (140 s) | 42 passed, 9 failed (M12, 149 s): `crossed counts against events: ... overruns 39168 of 0` |
| `link_counters_clean` (CI case) | PASS, 16 checks, 2,882.3 us | FAIL: `register read 0058 at line 11: status 00 value 00001b00` |
| `tb/unit/buffer/run.sh`, row records against the channels' erase commands and statuses | all 27 runs pass (`core_wrap`: 25 erases started and 25 done) | every core run fails (23 of 23), first `a row record lasts one cycle` and `no erase started again before its erase done` |
| `row_records_power_up` (CI case) | PASS, 22 checks, 2,310.8 us, `row records pair up: 4 started, 2 done, 2 still open, 0 out of turn` | FAIL (M13, 330 s): `row-record check judges the 513 records ahead of the first of 7662 records-lost records (0x7E)`, `row records pair up: 512 started, 0 done, 2 still open, 510 out of turn` |

The M12 and M13 lines are `python3 scripts/mutants.py run M12` and `run M13`, the other lines runs of the runner or case named. The RTL is that of commit cdbf838 throughout, since the tests change no RTL. The buffer unit runs were made with `BUFFER_JOBS=4` (11.2 minutes clean) and `BUFFER_JOBS=2` (18.7 minutes with the fault). Four more faults in a scratch copy of `buffer_rows.v` failed the buffer core testbench's new checks: no erase done record, a failing-channel value with bit 0 set, an erase started for the next block, and reclaim counts off by two. Not seen to fail: the one-reclaim-at-a-time check, the checks that each reclaim pulse has its record, the bound of 8 cycles between an erase command and its record, and the check that an erase command's identifier names its group.

With the new row-record check, the top-level cases that capture row records pass: `trace_readout` (0 started, 2 done), `trace_during_map_clear` (6 started, 2 done, 4 still open), `trace_buffer_events` (2 started, 2 done), and `smoke`, `short_mixed`, `dr03_trace_share` and `registers_counters` pass as before. The buffer core testbench's stand-in never fails an erase, so on clean RTL its failing-channel check compares only zeros.
