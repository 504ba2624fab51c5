# Tests for five small faults on main

Five faults against the Host interface and the map chapter were reported for the RTL of commit 9b6f86e. The testbench gained a check of the device's control interval, in the host partner on every top-level case and in the link unit testbench, and four cases. Each was run on the RTL of 9b6f86e, with the testbench of the commit named in the table, under Verilator 5.046 (the unit and model tests under Icarus 13), on the shared machine at load averages of 7 to 21. Runs marked 832f0c7 used a build made just before that commit, which lacked only the hook of `trace_during_map_clear`. No run was made on RTL with the fixes.

The control interval check measures, in received words, the start of every good device control frame from the start of the one before, while the host partner is up. The Host interface, Linking, allows 200 words for the interval and 3 for the registered choice of the next frame, and 35 more for a load response chosen before the control frame, so the limits are 203 and 238 words. Every case run here fails it on main, because the device sends its control frames 204 words apart on an idle link, which every case has:

```
118951.0 ns host_partner: ERROR device control frames started 204 words apart, no load response between them, limit 203
[tb] 8341.5 us CHECK FAILED: device control frames at most 203 words apart start to start, 238 with a load response between (longest 204 and 223, 5023 over)
```

| Run | Testbench | Result on main | Figures |
|---|---|---|---|
| `smoke` | 832f0c7 | fail, 15 passed, 1 failed | control frames 204 words apart from 119.0 us on, 223 words with a response, 8,341.5 us |
| `short_mixed` | 000b3a2 | fail, 15 passed, 1 failed | longest gap 204, and 239 with a response, 8,769 gaps over, 14,868.0 us |
| `tb/unit/link/run.sh` | 832f0c7 | fail, 36 passed, 1 failed | longest gap 204 words, 204 with a response |
| `link_response_interval` | 68e6562 | fail, the control interval check | longest gap 204, and 239 with a response (limit 238), 6,282 gaps over, 10,900.9 us |
| `copy_forward_count` | 832f0c7 | fail, 14 passed, 2 failed | COPY_FORWARDS 2 against 1, PROGRAM_FAILS 3, 32 data programs at the dies against the model's 30, every response right, 19,561.8 us |
| `trace_during_map_clear` | 68e6562 | fail, 3 checks | the load of a never-written chunk answered at 5,509.1 us, the trace check ended at 5,593.4 us with all 171 records, and the response record of that load came in unmatched |
| `data_lines_count` | 000b3a2 | fail, the control interval check only | DATA_LINES 102, PARITY_LINES 20, PAD_LINES 38, each equal to the dies, 18,002.1 us |
| stand-in self-test, Icarus | 000b3a2 | pass, 2 of 2 | longest gap 200, and 204 with a response |
| model self-tests, Icarus | 000b3a2 | pass, 4 of 4 | |

The first form of `link_response_interval`, with only bursts of loads answered from the buffer, reached 220 words with a response. Two responses go out ahead of a due control frame only when the first becomes ready on an idle link just before the interval runs out, so the final form adds loads that the dies answer a page read later, with a store at a random time in between to restart the interval. Its margin on main is one word.

In `trace_during_map_clear` a first form sent the never-written load after the trace check. The trace check then waited out the clear and passed its timing check, so the load now goes first. The trace check polled from 2,672.2 us, and its counts agreed only after the clear.

The lost channel event of DATA_LINES was not reproduced. Six forms were run, and in each every line counter equalled the lines the dies programmed: 96 lines as committed (102, 20, 38), the same with more loads of earlier lines (114, 27, 75), the same with capture of every class and readout on (102, 20, 38), the same with a burst of 12 loads of earlier lines in every line (112, 37, 153 when it stopped at its limit of 40 ms with 946 of 1,166 responses), 34 lines with 16 chunks each, programmed and then stored again in six chunks each, so that 34 fills read them back (68, 10, 2, 28,633.5 us), and 34 lines written once, whose expected DATA_LINES of 34 from the model failed because the design closed lines early during the power-up erases and programmed 45 data lines (DATA_LINES 45). A random form over 34 lines, whose lines are stored again after they close, took the model 28 ms of simulated time for 150 requests and was not run.

Not seen to fail: the line counter comparison of `data_lines_count` and the check of `link_response_interval` that a response went out ahead of a due control frame (239 words on main, against more than 203).

## Run on main with the fixes, checks at the documented bounds

The host link chapter now derives the device's spacing: control frames start 200 words apart on an idle link, and 235 words apart when one load response, chosen before the control frame fell due, goes ahead of it with its header fetch. No second response may follow. The checks of 203 and 238 words above allowed 238 whenever any response lay between two control frames, so they could not tell a second response from the first.

The host partner and the link unit testbench now take the control frame as due at word 200 of the gap, where an idle link starts it. A response whose last word falls at word 200 or later went ahead of it. A gap fails when it is longer than 200 words with no response ahead, longer than 235 with one, or has two or more. A control frame made due earlier by a new acknowledged number or credit limit cannot be seen at the host, so only the interval is checked. The link unit testbench gained a phase of 60 pairs of loads whose responses the core model holds for 0.8 to 2.4 us after both loads arrive, on an otherwise idle link, so that two written responses meet a due control frame. It counts the gaps where a response went ahead while the second of its pair had been released.

Runs of commit f9c9f67's testbench, Verilator 5.046 and Icarus 13, at load averages of 10 to 18. RTL "main" is that of commit 2a3d3e1. The old transmitters were copied over `rtl/link/link_tx.v` in scratch trees and were not committed.

| Run | RTL | Result | Longest gaps, none and one ahead | Other figures |
|---|---|---|---|---|
| `tb/unit/link/run.sh` | main | pass, 38 checks | 200, 229 | late pairs: 19 gaps with a response ahead, 13 with the second released |
| `tb/unit/link/run.sh` | `link_tx.v` of 82ae183 | fail, 36 passed, 2 failed | 200, 256 | two responses ahead in the first five failed gaps (224 to 245 words), all in the late pairs; 0 with the second released, because it went ahead too |
| `tb/unit/link/run.sh` | `link_tx.v` of 9b6f86e | fail, 36 passed, 2 failed | 204, 258 | first failed gaps 204 words with none ahead and 226 with two, in the late pairs |
| `smoke` | main | pass, 16 checks | 200, 232 | 8,341.5 us |
| `short_mixed` | main | pass, 16 checks | 200, 232 | 14,868.0 us |
| `link_response_interval` | main | pass, 17 checks | 200, 230 | a response ahead in 22 gaps, 10,900.9 us |
| `dr11_burst_no_replay` | main | pass, 17 checks | 200, 204 | 0 NAKs, replays and time-outs, 2,322.9 us |
| `smoke`, `TIMEOUT_MS=1` | `link_tx.v` of 9b6f86e | fail, the control interval check | 204, none | 542 gaps failed in 1,002.5 us |
| `link_response_interval` | `link_tx.v` of 82ae183 | pass, 17 checks | 200, 230 | a response ahead in 17 gaps, never two, 10,900.9 us |

```
[191413 ns] ERROR device control frames 226 words apart with 2 load responses ahead of the due frame, limits 200 words with none and 235 with one
118951.0 ns host_partner: ERROR device control frames started 204 words apart with 0 load responses ahead of the due frame (limits 200 words with none, 235 with one)
```

With the testbench of commit 2a3d3e1 (the old check), the three map and counter cases pass on main:

| Case | Result | Figures |
|---|---|---|
| `trace_during_map_clear` | pass, 22 checks | trace check ended at 2,714.9 us with every record matched, the never-written load answered at 5,531.6 us, 5,533.9 us |
| `copy_forward_count` | pass, 16 checks | COPY_FORWARDS 1, PROGRAM_FAILS 3, 19,561.8 us |
| `data_lines_count` | pass, 19 checks | DATA_LINES 106, PARITY_LINES 22, PAD_LINES 48, each equal to the dies, 19,581.8 us |

The case's stimulus does not reach the second response of 82ae183, so the host partner's rule against two responses ahead of a due frame has not been seen to fail. Only the late pairs of the link unit testbench show that fault.

Not seen: the 235-word gap itself, a response that needs its header fetch chosen in the last cycle before the due flag. The lost channel event of `data_lines_count` was again not reproduced. These three cases were not run again with the new check.
