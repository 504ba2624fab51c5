# Protocol model runs

Runs of `model/murphi/link_messages.m` and `model/murphi/buffer_pipeline.m` under rumur 2025.02.02 (Debian package), verifiers compiled with `cc -O2 -mcx16`, four threads unless stated. State counts and seconds are the verifier's own figures. The machine was shared, so seconds vary by about a third between runs of the same model. Runs that decided something are listed in order, failed ones too.

## Message model

**Run 1: exchange frame at a host that is up.** The first complete model had separate frames for acknowledgements, replay requests and the exchange, three frames in flight each way, and made any unnamed state and frame an error.

```
	exchange while the host is up
	5186 states, 13488 rules fired in 0s.
```

Two clock losses in a row put two exchanges on the return wire. The training pattern in front of the second was corrupted, so the host, already up after the first exchange, received the second exchange frame. Fix: the host takes an exchange in any state (rule 1 of the Protocol models document).

**Run 2: stale exchange answer.** After run 1's fix:

```
	exchange while the link is up
	11994 states, 36263 rules fired in 0s.
```

The host's answer to the first exchange reached the device in the second exchange and brought the link up. The host's answer to the second exchange then arrived while the link was up. Both answers carried the same numbers, so nothing was lost. Fix: the device takes any host answer in Exchange and only releases responses on one in Up (rule 2). One run in between stopped on `upstream channel overflow` (12321 states), a slip of the bounded wire, fixed by letting a control frame replace the newest queued frame.

**Run 3: first pass, and a progress check that proved too little.** The model passed with 11,165,979 states in 178 s (liveness took 136 s of it, on one thread). The variant without the retrain on a training pattern seen while up passed as well (8,222,771 states, 145 s): an unlimited clock loss was always available to rescue a stuck host, so the liveness property held vacuously. Fix: a rule stops all faults for good, and progress is judged only after it. A budget of two clock losses instead ran out of time at 300 s with 22,546,717 liveness constraints open and was dropped.

**Run 4: cut to two frames in flight.** With the fault stop, three frames in flight took 15,932,148 states and 333 s, over the limit. A corrupted return frame is dropped by the host like a lost one, so the two were merged.

| Wire depth | Progress check | States | Seconds | Result |
|---|---|---|---|---|
| 3 frames | liveness | 15,932,148 | 333 | over 5 minutes |
| 3 frames | none | 61,702,560 | 274 | dropped, too close to the limit |
| 2 frames | liveness | 3,064,504 | 48 | kept |

With two frames, variant 5 fails as it should (liveness violated after 3,212,964 states, 79 s).

**Run 5: control frames as specified.** The model was rewritten on the frames of the Unit interfaces: NAK and the exchange are device control frames, the response acknowledgement and the exchange answer are host control frames. It passed with 3,864,544 states in 68 s, and the new cover points showed

```
	cover "request dropped during the exchange" hit 5114 times
	cover "host resumes from a control frame sent before the retrain" hit 1199042 times
```

so requests do reach a device in Exchange, which the specification had ruled out as coming only from an incorrect host (rule 3).

**Run 6: host timeout.** A bad frame in Exchange now waits for the exchange timeout as specified. The variant without the host's timeout stops in a stuck state: two requests lost with nothing behind them, so the device never sees a gap (872 states). Rule 6 records the timeout the host needs.

## Pipeline model

**Run 7: partial lines that never drain.** The first run had no flush interval (priority 4):

```
	deadlock
	4816 states, 14525 rules fired in 0s.
```

Two partly written lines shared the oldest stripe, and priority 3b closes only the last Open member. This is a gap of the model, not of the plan. Fix: the flush interval can end at any cycle, except while a store waits for a slot, so a waiting store still may not depend on it.

**Run 8: rebuild with a fold in flight.**

```
	Assertion failed: buffer_pipeline.m:1056.3-68: load from flash returned stale data
	29315 states, 160471 rules fired in 2s.
```

A load of a failed line was served by a rebuild while the delta of a store to the stripe's other member was still in the fold stage: the slot already held the new data, the accumulator not yet. Fix: a rebuild reads an accumulator only while the fold stage holds nothing for its stripe (rule 14). Test case `model_rebuild_fold.txt`.

**Run 9: version rule and rebuild deadlock.**

```
	deadlock
	563767 states, 3274981 rules fired in 24s.
```

Version 1 of an LLA failed program while version 2 was Open in the same stripe. The version rule as first written kept version 2 Open until version 1's rebuild passed, the stripe's parity waited for version 2, and with one line per die the rebuild found no row position until that parity was programmed. Fix: a failed line waiting for its rebuild does not hold back the Open version, and closing the Open version cancels the rebuild (rule 15). Test case `model_rebuild_behind_open_version.txt`.

**Run 10: size.** The full workload did not finish:

| Workload | States | Seconds | Result |
|---|---|---|---|
| 3 stores, 1 load, 1 failure | 11,030,000 and counting | 300 | time-out |
| same, slots symmetric, version counters removed | 13,720,000 and counting | 589 | time-out, three threads |
| 3 stores, 1 load, no failure | 1,339,777 | 54 | pass |
| 3 stores, no load, 1 failure | 1,570,675 | 78 | pass |
| 2 stores, 1 load, 1 failure | 369,805 | 19 | pass |

Allowing the flush interval only after the last store changed nothing (1,339,487 against 1,339,777 states), and a request register in front of the tag stage made it larger (2,219,793). Profiling showed two thirds of the time in the verifier's packed state access. The model therefore runs the three smaller workloads at each line count.

**Run 11: two lines per die.**

```
pipeline_l2_failure                FAIL            23184       15
pipeline_l2_failure_load           FAIL              721       15
```

Both deadlocked the same way: the rebuild of version 1 was staged in a newer stripe on the die that held the parity page of version 2's stripe, and version 2 could not close before the rebuild passed. Fix: no rebuild is staged while the LLA has an Open version (rule 15, second part). Rule 16 (no new version in a stripe older than its older version's) was added from the same reasoning.

**Run 12: broken variants.** Each variant must fail its property. Two did not at first:

* Variant 2 (version rule ignoring pending programs) with a failure stopped on the order assertion before the ownership invariant. Run without failures it is kept for order, and variant 11 (tag lookup missing last cycle's allocation, 13 states) shows the ownership check failing.
* Variant 10 (rule 16 removed, two lines per die, failure) passed with 641,349 states in 89 s. The case needs four stores, so rule 16 is not checked by the models and the variant is not run.
* Variant 4 first let a die skip a page, which deadlocked instead of tripping the page-order assertion. It now drops the next-page test entirely and trips the assertion.

## Run 13: the runner, complete

`bash model/murphi/run.sh` after the last model change. The whole run took about 15 minutes, most of it compiling the verifiers.

| Run | Result | States | Seconds |
|---|---|---|---|
| link_messages | pass | 3,864,536 | 72 |
| pipeline_l1_loads | pass | 1,339,777 | 48 |
| pipeline_l1_failure | pass | 1,567,239 | 70 |
| pipeline_l1_failure_load | pass | 369,805 | 14 |
| pipeline_l2_loads | pass | 709,335 | 24 |
| pipeline_l2_failure | pass | 641,349 | 19 |
| pipeline_l2_failure_load | pass | 176,763 | 6 |
| link_broken1_sequence | caught | 2,316 | 1 |
| link_broken2_flush | caught | 2,785 | 1 |
| link_broken3_credit | caught | 259 | 1 |
| link_broken4_response | caught | 4,605 | 1 |
| link_broken6_timeout | caught | 872 | 1 |
| pipeline_broken1_barrier | caught | 210 | 1 |
| pipeline_broken2_version | caught | 3,987 | 1 |
| pipeline_broken11_tag_bypass | caught | 13 | 1 |
| pipeline_broken3_fill | caught | 8,807 | 1 |
| pipeline_broken4_page_order | caught | 4,457 | 1 |
| pipeline_broken5_bypass | caught | 64 | 1 |
| pipeline_broken6_map_read | caught | 92,986 | 8 |
| pipeline_broken7_rebuild | caught | 4,878 | 1 |
| pipeline_broken8_rebuild_wait | caught | 4,081 | 1 |
| pipeline_broken9_rebuild_staging | caught | 16,276 | 2 |
| link_broken5_training | caught | 3,863,764 | 54 |

```
model: all runs as expected
```

Broken variants run on one thread so that the first violation is always the same one.

The runner's own checks were seen to fail: with rumur removed from `PATH` it stops at once with `model: rumur not found` and exit code 1, and with its limit cut to 5 s the message model ends as `TIMEOUT` and the runner exits with 1.

## Not checked

* A parity line that fails program, and its copy-forward, is not in the pipeline model. Parity and pad programs always pass.
* Rule 16 is not reached at the model sizes (run 12).
* Three stores, one load and one failure are not checked together (run 10).
* The training internals (tap sweep, word alignment) and the RESTART flag are not in the message model.
