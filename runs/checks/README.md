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

`python3 scripts/mutants.py run --group source` (all checks at once, at nice 5) on commit e58f97d, beside `make unit` and other engineers' runs at load 25 to 30:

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
