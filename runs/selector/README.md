# Victim selector testbench, short and long form

The selector testbench compares `buffer_select` cycle by cycle with its model over random inputs. Commit 6073094 cut its random phase from 20,000 to 3,000 cycles and the bar on closes from 1,000 to 500 to shorten CI. The inputs came from `$urandom` without a seed, so CI and the release ran the same 3,000 cycles every time, and no target ran the full length. The top-level CI cases do not catch the selector's planted faults M05 to M07, so this testbench is what catches them (M09 to M11).

The testbench now seeds `$urandom` from `+seed` (default 1) and runs 20,000 cycles with a bar of 1,000 closes under `+long`. CI keeps the short form on seed 1 at `LINES_PER_DIE` 1 and 2 through `tb/unit/buffer/run.sh`. `make select-long` runs `tb/unit/buffer/select_long.sh`, the long form at both sizes on seeds 1 to 4 side by side, and `scripts/release.sh` runs it as the stage `select-long`.

## Clean runs

`SELECT_JOBS=2 nice -n 5 make select-long` on the tree of commit ba7dea6, 244 s:

```
select-long: lpd1_seed1 20000 cycles, 10475 closes, 0 close and 0 seal mismatches, 14 passed, 0 failed
select-long: lpd2_seed1 20000 cycles, 13533 closes, 0 close and 0 seal mismatches, 14 passed, 0 failed
...
select-long: lpd2_seed4 20000 cycles, 13384 closes, 0 close and 0 seal mismatches, 14 passed, 0 failed
select-long: 8 passed, 0 failed
```

The short form on seed 1 gives 1,547 closes at `LINES_PER_DIE` 1 and 2,048 at 2, with no mismatch (`make ci` on commit ba7dea6, `buffer: select_lpd1 14 passed, 0 failed`). A long run took 40 to 60 s on the shared machine. In that CI run the short form caught M09 to M11 on seed 1 (`mutants: M09 caught ... (exit 1, 6 s)`).

## Planted faults

The long form on a copy of the tree with M09 planted by `scripts/mutants.py` (`many4 = (hit4[0] && hit4[1]) && ...`) fails every run:

```
  cycle 7231: close 1 slot 4, expected 0 slot 0
  20000 cycles, 10502 closes, 31 close and 0 seal mismatches
FAIL 362242000 random closes match the model
select-long: 0 passed, 8 failed
```

To find where the short form is weakest, every line of `buffer_select.v` that the planted-bug script can draw from was given each of its operators in a scratch copy, outside the table. Loop steps (endless loops) and reset values were left out, which leaves 33 faults. The short form on seed 1 catches 31 of them at one size or both. The two it misses are a change of the tree split `SPLIT`, which only reshapes the tree, and `close_cause`, which the testbench does not compare. Two faults are caught by very few cycles. M09 gives 1 close mismatch at `LINES_PER_DIE` 1 and 3 at 2, but a directed case catches it as well. The fault `or_to_and` on the line after M09's (`(hit4[1] && hit4[2]) && ...`, not in the table) is caught only by the random phase:

| Form, `LINES_PER_DIE` 2 | Seeds run | Seeds that miss it | Mismatches where caught |
|---|---|---|---|
| short, 3,000 cycles | 1 to 20 | 1, 2, 4, 5, 7, 9, 14, 15, 18 | 1 to 4 |
| long, 20,000 cycles | 1, 2, 4, 5 | none | 2 to 10 |

At `LINES_PER_DIE` 1 the short form catches it on all 20 seeds (1 to 11 mismatches), so CI, which runs both sizes, catches it on seed 1.

## Not checked

`make release` was not run, so the stage has not run beside the other release stages. `close_cause` is not compared with the model, and the close bar of 500 or 1,000 lies far below the closes that a clean run gives.
