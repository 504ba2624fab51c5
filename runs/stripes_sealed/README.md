# STRIPES_SEALED and walk stripes

STRIPES_SEALED counts the stripes sealed with at least one pad line. The scheduler pulsed `stripe_sealed` only when a flush, the selector's seal, the idle rule or a rebuild's freeze ended a stripe that was still building. The walk rules end a stripe's building by clearing `st_building` themselves: a walk stripe sealed when another opens, by `walk_seal` or at `copy_end`, one given up after a failed or cut program, and the stripes of the walk stripe's group sealed after a copy has waited 256 cycles. None of these pulsed it, so a walk stripe programmed with pad lines was not counted.

## Fix

`stripe_sealed` now follows the fall of `st_building`: a stripe that stops taking lines while a data position is still untaken is counted, whichever rule ended it (commit 8b3cc7d). The flag is combinational from flip-flops, one cycle after the rule acts, and `buffer_core` registers the count as before, so the counter's lag is unchanged.

## Checks

Two checks count the stripes that the dies received a pad line for and compare them with STRIPES_SEALED.

- The buffer core testbench compares the sum of `sealed_count` with the stripes its channel stand-in was given a pad program for, at the end of every run, once no sealed stripe has a position left to issue, and names up to eight stripes that differ.
- The top-level testbench counts the stripes with a pad program at the die models and compares them with a read of STRIPES_SEALED at the end of the case `stripes_sealed_walk` (a parity program failure whose stripe is copied forward into a walk stripe).

| Run | Commit a60e2df (before) | Commit 8b3cc7d (after) |
|---|---|---|
| buffer core, full run, seed 1 | 33 counted for 34 padded stripes, fails | 35 of 35, 497,801 checks pass |
| `+failures`, seeds 1 and 2 | 17 for 19, 18 for 20 | 19 of 19, 20 of 20 |
| `+flash_reset`, seed 1 | 9 for 10 | 12 of 12 |
| `+six_cut`, seed 1 | 9 for 11 | 11 of 11 |
| `+kept_block`, seed 2 | 21 for 26 | 26 of 26 |
| `stripes_sealed_walk` (top level) | "STRIPES_SEALED 10 for 12 stripes with a pad line programmed by the dies", 16 of 17 checks | 17 of 17, 15,455.9 us |

The stripes missing on a60e2df are walk stripes. The runs on a60e2df are also the runs in which each check is seen to fail on a bad input. On commit 17ea34f every run of `tb/unit/buffer/run.sh` passes, this check included, but the listed miss `core_reclaim_cut_pages2_seed3`, which stops before its end (runs/row_reserve).

## Not run

The register case generator's model (`model/gen_register_cases.py`) counts only the stripes it seals with pads itself and has no walk stripes, so no register case compares STRIPES_SEALED after a parity failure.
