# CI time

`make ci` runs the same checks as before: constraints, lint, the reference model's tests, the five unit testbenches, `smoke` and `short_mixed` on the whole top level, synthesis, pack, and the planted bugs of `tests/cases/mutants.tsv`. What changed is how the stages share the machine.

## Where the time went

The last passing CI run before this work (commit 670164b, 43.5 minutes) ran its stages four at a time. The planted-bug stage waited for synthesis and then ran eight checks one after another, so it ended the run 33 minutes after synthesis. The times below come from that run's output and from the modification times of its logs.

| Stage | Start | Took | Note |
|---|---|---|---|
| Unit testbenches | 0:00 | 1,170 s | buffer 518, link 183, onfi 317, regbus 45, txnmap 107, one after another |
| Top-level build and cases | 0:00 | 949 s | build 222 s, then `short_mixed` 727 s beside `smoke` 383 s |
| Synthesis and pack | 0:00 | 616 s | Yosys 585 s |
| Planted bugs | 10:20 | 1,990 s | four clean runs (675 s), then M01 to M04 (1,315 s) |

## Changes

The unit testbenches run side by side, and so do the builds and runs inside the buffer, ONFI and transaction-layer runners. The buffer's Icarus run of its core testbench now bounds the stage.

A planted bug starts at the same time as the clean run of its check. It is still stopped at three times the clean run's time, counted from its own start, and a clean run that fails still fails the stage. The bug whose check packs the synthesized netlist (M04) is in its own make target after synthesis. The others start at once. A row whose anchor is lost now fails on its own while the other rows still run.

Every stage starts at once (eight make jobs). The unit and source planted-bug stages run at nice 5, so that the top-level cases and synthesis keep a core each. At nice 10 they ran at about 5 percent of a core beside other runs on a loaded machine.

Verilator builds run without the calling make's `MAKEFLAGS`. Under `make -j`, Verilator leaves out its own `-j` and takes jobs from the calling make's job server, which the other stages hold. In the first CI run below, the top-level model then built on one compiler for more than 14 minutes. A stand-in build under `make -j2` shows `make ... -j 4` again with the change.

The top-level model for the CI cases builds on 8 compilers with the fast path at `-O2` (`BUILD_JOBS` and `TB_OPT_FAST` of `tb/run_cases.sh`, which keeps 3 and Verilator's `-Os` for everyone else).

## Measurements

These were taken on the team's machine beside other runs, at load averages of 30 to 75 on 15 cores, so only figures taken side by side compare well.

| Measurement | Before | After |
|---|---|---|
| `make unit` (load 30 to 45) | 2,241 s, the sum of the five runners' own times | 1,267 s |
| Source planted bugs M01 to M03 on commit a5ba281 (load about 30) | about 1,990 s with M04 in the last passing CI run | 653 s |
| Top-level build (load about 33) | 354 s on 3 compilers | 282 s on 6 compilers, 424 s at `-O2` |
| `smoke`, CPU time of the simulator | 328 s at `-Os` | 268 s at `-O2` |

In the planted-bug run of commit a5ba281, every bug was caught by the same check and in the same way as in the last passing CI run:

```
mutants: clean run of 'bash tb/unit/txnmap/run.sh' passed in 164 s, limit 493 s
mutants: clean run of 'bash tb/unit/link/run.sh' passed in 216 s, limit 649 s
mutants: clean run of 'bash tb/unit/onfi/run.sh' passed in 422 s, limit 1267 s
mutants: M02 caught by 'bash tb/unit/onfi/run.sh' (exit 1, 453 s)
mutants: M03 caught by 'bash tb/unit/txnmap/run.sh' (stopped at its time limit, 493 s)
mutants: M01 caught by 'bash tb/unit/link/run.sh' (stopped at its time limit, 649 s)
```

## CI runs

Both runs were `bash .ci/run` on a clean clone with an empty HOME, on the shared machine.

The run of commit a982424 (started 23:20:42) was stopped after 21 minutes. Synthesis ended at 23:24:34 with `make[1]: *** [Makefile:60: synth] Terminated`, a SIGTERM from outside the run, and the top-level model was still building on one compiler (the job-server fault above). M03 failed because its anchor is lost, which every later run also shows.

The run of commit 1cd3cab took 38.3 minutes (23:42:30 to 00:20:45) at load averages of 35 to 77 and exited 2, because M03 could not be planted:

```
mutants: M03 FAILED, anchor found 0 times in rtl/map/sdram_ctrl.v; update the anchor
82 passed in 631.18s (0:10:31)
mutants: M01 caught by 'bash tb/unit/link/run.sh' (stopped at its time limit, 652 s)
run_cases: built default in 1122 s
smoke: PASS (14 passed, 0 failed, 8654.3 us simulated in 726 s, 11.9 us/s)
short_mixed: PASS (14 passed, 0 failed, 12934.1 us simulated in 1025 s, 12.6 us/s)
synth: yosys finished in 2153 s
check_util: 43427 LUTs, within the specification's estimate of 52500
units: buffer passed in 2290 s
units: 5 passed, 0 failed
```

That commit had no `-k`, so make started neither pack nor M04 after the failure. Run afterwards in the same clone, `make pack mutants-netlist` took 24 s: pack passed (50,165 LUTs, 138 block RAMs) and M04 was caught by exit 1 of its check, as before.

| Stage | Commit 670164b | Commit 1cd3cab |
|---|---|---|
| Reference model tests | 35 s | 631 s |
| Unit testbenches | 1,170 s | 2,290 s (niced) |
| Top-level build | 222 s | 1,122 s |
| `smoke`, `short_mixed` | 383 s, 727 s | 726 s, 1,025 s |
| Synthesis (Yosys) | 585 s | 2,153 s |
| Planted bugs | 1,990 s after synthesis | 663 s from the start (source), 24 s after synthesis (netlist) |
| Whole run | 43.5 min | 38.3 min, M03 failed |

The reference model's tests (78, then 82 of them) took 18 times as long in the second run, which shows how loaded the machine was. On that machine the run was bounded by synthesis and by the top-level build and cases, which ended within 6 s of each other. The planted bugs, which bounded the earlier run, ended 25 minutes before them.

## Checks seen to fail

`scripts/run_units.sh` was run on three stand-in units, one of them exiting 3, and reported `2 passed, 1 failed beta` with exit 1. The buffer, ONFI and transaction-layer runners were run with `iverilog` and `verilator` replaced by scripts that exit 1, and each exited 1 (`buffer: FAILED`, `1 passed, 6 failed`, `0 passed, 3 failed`). `scripts/mutants.py` was run on a scratch table in a scratch repository: a check that passes on the planted bug gave `1 passed, 1 failed` and exit 1, a check that fails on the clean tree stopped the group with exit 1, a changed anchor gave `M01 FAILED, anchor found 0 times` and exit 1, and a SIGTERM stopped every running check.

## Not done or not measured

No run was made on an idle machine, so the 20-minute goal is not shown. `--threads 2` was tried on the top-level model and dropped. Beside other runs its threads spun, and it used 156 CPU seconds for the first millisecond of `smoke`, where the single-threaded model at the same optimization used 328 for all ten.

The clean runs of the planted bugs' unit checks build the same Verilator models as the unit stage. They were not merged, because the planted-bug stage would then wait for the whole unit stage.

The run of commit 06dff2a (the tree of d3eccb6 with documents changed) passed every stage in 17.3 minutes (01:15:53 to 01:33:12), at load averages of 12 to 45 beside place-and-route and case runs: 82 pytest tests in 215 s, the five unit testbenches side by side (buffer 1,035 s, link 489 s, onfi 433 s, txnmap 420 s, regbus 399 s), `smoke` 230 s and `short_mixed` 525 s, Yosys 828 s (43,975 LUT equivalents, 138 block RAMs), pack (50,717 TRELLIS_COMB of 83,640), and the four planted bugs, each caught by its check (M02 by exit 1 in 203 s, M03 and M01 at their time limits of 446 s and 710 s, M04 by exit 1 in 1 s). Synthesis and pack bounded the run.

The run of commit 33e6866 passed every stage in 17.8 minutes (02:18:53 to 02:36:43, load averages of 11 to 21): 82 pytest tests in 166 s, the unit testbenches side by side (buffer 1,067 s, link 538 s, onfi 456 s, txnmap 429 s, regbus 414 s), `smoke` 303 s and `short_mixed` 609 s, Yosys 767 s, pack, and the four planted bugs, each caught (M02 by exit 1 in 152 s, M03 and M01 at their time limits of 283 s and 518 s, M04 by exit 1 in 1 s).

The run of commit d5f0d4d passed every stage in 14.7 minutes (03:02:51 to 03:17:31) with no other run on the machine: 82 pytest tests in 149 s, the unit testbenches side by side (buffer 875 s, link 341 s, txnmap 274 s, onfi 272 s, regbus 259 s), `smoke` 250 s and `short_mixed` 517 s, Yosys 724 s, pack, and the four planted bugs, each caught (M02 by exit 1 in 177 s, M03 and M01 at their time limits of 302 s and 620 s, M04 by exit 1).

The run of commit b16ca87 failed in 14.5 minutes (09:44:33 to 09:59) beside the release synthesis and rate runs: every stage passed but the reference model's tests, where the break check `test_open_version_never_joins_an_older_stripe` (seed 37) no longer reached its deadlock after the group choice changed (1 failed, 83 passed in 251 s). Commit 64b60e2 moves the check to seed 32. The run of commit 64b60e2 passed every stage in 12.9 minutes (14:17:25 to 14:30:18) beside one other CI run's tail: 84 pytest tests in 170 s, the unit testbenches (buffer 771 s, link 299 s, onfi 254 s, regbus 245 s, txnmap 244 s), `smoke` (239 s) and `short_mixed` (511 s), synthesis (Yosys 586 s, 44,610 LUT equivalents, 138 block RAMs), pack (51,388 TRELLIS_COMB of 83,640) and the 4 planted bugs, each caught (M01 and M03 at their time limits).

## Clean runs taken from the CI stages

In the CI run of bc51387 (18.4 minutes, 02:35 to 02:54 UTC) and in the release run (1,323 s), the planted-bug stage repeated four checks of other CI stages on the same tree. Planted bug M08's clean run built the whole top level again on 4 compilers and ran `short_mixed` again (718 s in the bc51387 run), beside the CI cases' own build (312 s) and `short_mixed` (576 s). The clean runs of M01 to M03 ran the link, ONFI and transaction-layer unit testbenches again (131, 170 and 98 s), beside the unit stage's own runs of the same runners. All of these ran in the first 12 minutes, when every stage builds at once.

A planted bug's check must still pass on the clean tree, and its time still sets the bug's limit. Where a CI stage runs that same check on the same tree, the stage now writes a record of its exit status and seconds, and `scripts/mutants.py run --clean-record ID=FILE` takes the clean result of row ID from that file instead of running the check. It waits for the file as for a clean run, at most 3,600 s, and a record with a non-zero status, or one it cannot read, fails the stage as a failing clean run does. The planted bugs themselves start at once, as before.

| Row | Check | Record written by |
|---|---|---|
| M01, M02, M03 | `bash tb/unit/link/run.sh`, `.../onfi/run.sh`, `.../txnmap/run.sh` | `scripts/run_units.sh` with `UNIT_RECORDS`, one file per unit as it ends |
| M08 | `short_mixed` with `+stall_ms=12` | `scripts/run_ci_cases.sh` with `CLEAN_RECORD` |

The CI cases now run with M08's 12 ms progress watch (`PLUSARGS=+stall_ms=12`), so that their run is M08's check on the clean tree. `smoke` ends at 8.5 ms, so the watch cannot fire in it. Only `make ci` passes the records. `make mutants` alone still runs every clean run itself. Nothing was taken out of what CI checks: the same stages, cases, unit testbenches and planted bugs run, each planted bug with the same check, and the rows M09 to M11 (run record Checks seen to fail, section Selector faults M05 to M07 in the selector testbench) add the three selector faults at about 40 s of one core.

What was run: the CI cases with the record on commit 3165ac4 (`CLEAN_RECORD=build/ci_cases.record PLUSARGS=+stall_ms=12 BUILD_JOBS=2 JOBS=2 bash scripts/run_ci_cases.sh smoke short_mixed`, with the tag-stage change of 4f1f373), which passed both cases and wrote `0 1097 smoke short_mixed`:

```
smoke: PASS (15 passed, 0 failed, 8543.4 us simulated in 244 s, 35.0 us/s)
short_mixed: PASS (15 passed, 0 failed, 14867.2 us simulated in 594 s, 25.0 us/s)
ci cases: 2 passed, 0 failed, 0 known misses (runner exit 0)
```

The record path of `scripts/mutants.py` was run on a scratch table in a scratch repository. A record written 3 s after the start set the limit (`clean run of ... passed in 3 s, limit 60 s`) and the three planted bugs were caught. A record of `1 5` stopped the stage with `fails on the clean tree` and exit 1, an unreadable record gave `unreadable record ...: garbage` and the same failure, and a record for a row not in the table gave `no row M09 for the record` and exit 1. `scripts/run_units.sh` with stand-in units wrote `0 1` and `3 0` for a unit that passed and one that exited 3.

What was not run: a whole `make ci` or `.ci/run`, because the task had 2 cores and CI uses all 15, so the 20-minute goal is not shown. The planted bug M08 was not run with the record either (its check builds on 4 compilers). Its check and its planted tree are those of the runs above in which it was caught, and only the source of its clean result changed. The work taken out of CI is one top-level build on 4 compilers and one `short_mixed` (718 s of wall time at nice 5 in the bc51387 run), and one more run of each of three unit runners (131, 170 and 98 s there), all in the first 12 minutes, when every stage builds at once. The bc51387 run ended at 18.4 minutes with the buffer unit runner (1,100 s) and synthesis (973 s) last, so the gain should show mostly when the machine is loaded, as in the release run's 22 minutes. The buffer core testbench's new phase runs only in its Verilator runs, which ended minutes before its Icarus short run in the release run.
