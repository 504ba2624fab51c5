# Close barrier against a waiting allocation

On dies of 8 blocks of 4 pages, with a working set of a third of the data lines rewritten as whole lines, the store path stopped for good once the log had wrapped. No store was acknowledged again, and no program or erase was issued. Only Open slots were in use, ACCUMULATORS read 6 and ERASED_ROWS 0 in both groups.

## Cause

The tag stage (T2) held a reclaim copy that waited for a slot. Every accumulator was held by a stripe that waited for one of the Open lines, and the erases waited for dies that those stripes still owed a line, so only a close could free anything. The selector asked for it by priority 3a, on the fullest Open line of the oldest stripe. In a whole-line stream that line is the one being written, and the first beat of the next store to it was in the input register (T1). The close barrier in `buffer_front` held a close while a matching first beat was in T1 or T2. T1 could not move while T2 waited, and T2 waited for the close.

A host store that waits at T2 has its own second beat at T1, so only a staged line (a reclaim copy, a rebuilt line or a copy forward), which is a single beat, can leave a first beat of another store behind it.

## Fix

Commit `9209e90` holds the close for a matching first beat at T1 only while T2 does not wait for a slot or an accumulator (`need_alloc`). While T2 waits, the close takes effect and T1 is held for that cycle (`t1_hold`). The beat moves up a cycle later, finds the line Closed and allocates a new version, so no first beat is split across the close. The barrier for a first beat at T2 is unchanged. The pipeline model has one tag stage for T1 and T2 together and was not changed or run.

## Runs

All runs are Verilator 5.046 on the shared machine (load average 15 to 18 on 15 cores). The core testbench runs were built by hand with the options of `tb/unit/buffer/run.sh` (`-DLPD=1 -DTB_BLOCKS=8 -DTB_PAGES=4`, seed 1, `+reclaim_stream`). `log_wrap_close_barrier` comes from commit `afe4a91` of another branch and was applied to a scratch export of each commit, not committed here. It was run with `tb/run_cases.sh verilator log_wrap_close_barrier` on one written copy of the case (39,971 requests, 374 loads, the model's 504 data lines in 27.38 ms).

| Run | RTL | Result |
|---|---|---|
| core testbench, reclaim stream | 9b6f86e | fails: no progress for 5,000 us, stopped at cycle 641,667 (11.55 ms) with 25,252 stores and 7 loads answered |
| core testbench, reclaim stream | 9209e90 | pass: 977,900 checks, 392 reclaim copies staged, 3 cycles of a close meeting a first beat at T1 behind a waiting copy, longest quiet time 204 us, 108 ms simulated in 120 s |
| `log_wrap_close_barrier` | 9b6f86e | fails 4 of 15 checks: no progress for 25 ms at stimulus line 33,192, 32,195 requests acknowledged (32,178 stores, 17 loads), 17 of 374 responses, ended at 56,023.1 us in 3,098 s; 85 lines copied for 272 host data lines, 14 row erases, 404 page programs |
| `log_wrap_close_barrier` | 9209e90 | pass: 15 checks, 374 of 374 responses right, 65,608.3 us simulated in 3,716 s, 224 lines copied for 345 host data lines (0.649 a line), 30 row erases, 778 page programs |

The stop of the core testbench on 9b6f86e, from its state dump,

```
FAIL 641667 no store acknowledged, no load answered, no program or erase for 5000 us
  slot 7 state 1 lla 24 acc 1 count 23 older 0
  stripes active 111111 building 111100 parity sent 000000 passed 000000
  stage valid 1 busy 1, walk 2, t2 valid 1 stage 1
```

and the registers at the end of `log_wrap_close_barrier` on 9b6f86e:

```
[tb] 56000.0 us stalled: no progress for 25 ms at line 33192
[tb] 56023.1 us STATUS 00000033, SLOTS 00000303, ACCUMULATORS 00000006, ERASED_ROWS 00000000, ROW_ERASES 14, RECLAIM_COPIES 85
```

In the core testbench slots 5, 7, 9, 13 and 14 were Open and every other slot Free. A copy of the testbench with progress prints counted 129,084 cycles of the meeting by cycle 500,000. On dies of 16 blocks with 256 LLAs (29 percent of the data lines) the same stream did not stop on 9b6f86e for seed 1 and met the condition in no cycle, which is why the run uses 8 blocks.

In the passing `log_wrap_close_barrier` run the acknowledgements stood at 32,195 from 31.0 to 32.0 ms, the count at which the run on 9b6f86e stopped from 31.0 ms on, and went on once group 1 had erased blocks 2 and 0 at 32.3 ms. Row erases took up to 15.9 ms each against a tBERS of 100 us, and the drain after the last store took about 4.6 ms. After the read-back SLOTS read 0x00010005 (five slots held, none Open, one program pending), which was not followed further.

## Regression

On the RTL of commit `9209e90`, each with `BUILD_JOBS=2` under `nice -n 5`. The unit testbenches ran on the tree of `a657dd4`, which changes documents only.


| Run | Result |
|---|---|
| `tb/run_cases.sh verilator` with `JOBS=2` | `smoke` 15 passed, 8,341.5 us; `short_mixed` 15 passed, 14,868.0 us; `rv02_interleaved_streams` 15 passed, 2,330.3 us; `dr07_rewrite_closed_incomplete` 15 passed, 16,332.2 us; `dr08_stream_mid_line` 15 passed, 16,170.6 us |
| `tb/unit/buffer/run.sh` | all eight pass in 12.0 minutes: stripe 74, selector 14 and 14, core short (Icarus) 20,479, core `LINES_PER_DIE` 1 356,224, 2 288,956, 16 blocks of 4 pages 372,428, reclaim stream 977,900 checks |
| `scripts/synth.sh build/synth` | pass: 45,976 LUT equivalents (41,450 LUT4, 2,263 CCU2C), 33,190 flip-flops, 138 block RAMs, 809 DPR16X4, 1,099 s |
| `scripts/lint.sh` | pass |

The synthesis of main's RTL was not run beside it, so the change in LUTs from the fix alone is not known.

## Not run

`make model` (the model is unchanged), `make ci` as a whole, the other top-level cases, and timing: `make ooc-buffer` was not run, so the effect of `t1_hold` on the T1 path is not measured.
