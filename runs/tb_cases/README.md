# Top-level testbench: first runs of every case

`tb/run_cases.sh verilator CASE...` ran every case of `tests/cases/` against the whole design with its models: 16 die models, the SDRAM model, the host link partner and the USB FIFO model, under Verilator 5.046. The final run took the RTL and primitive models of commit `c76c0b3` from an export (`SRC`) and ran three cases at a time from one build (`REUSE=1`). Icarus 13 ran `smoke` on the tree of commit `2a87298`.

## What the first runs changed

The first full-top run (working tree before the top level was committed) stopped at the flash: 857,980 die errors, all of them zero-width WE# and RE# pulses from the ODDRX1F model, whose output showed the previous edge's bit for one delta cycle. The die now ignores and counts pulses under 0.2 ns, and the model was later changed to update once per edge (0 pulses in the final run). The run also showed that the channel sampled read data as the die released it, which the channel's capture phase then moved (2.5 ns after the flash clock edge).

A time-0 wake-up of the fault-injection blocks under Verilator armed a program failure at block 0, page 0 of every die. The injection now counts only requests made by the stimulus, and a new check fails a case whose injected fault never meets a program or read.

`dr01_clock_loss` passed at first with all four clock stops back to back, before any of the stores between them was on the wire, because the testbench queued requests at once. Link faults, resets and flushes now wait until the requests before them have started on the wire. The four stops then each cut live traffic, and the case still passed (longest relink 98.8 us).

`short_mixed` passed on commit `2a87298` and hung on later trees after the register core reset. The host partner now reports an exchange whose acknowledged number falls behind without RESTART, and the watchdog ends a stuck case with its final checks.

## Final run, commit c76c0b3

| Case | Result | Simulated | Wall | Cause or figure |
|---|---|---|---|---|
| smoke | pass | 6.4 ms | 218 s | |
| short_mixed | fail | 30 ms limit | 1320 s | no RESTART in the exchange after the register core reset |
| dr01_clock_loss | pass | 0.7 ms | 33 s | relink 98.8 us |
| dr05_burst_rate | pass | 0.5 ms | 25 s | 400.0 MB/s |
| dr06_prog_fail_open_stripe | fail | 30 ms limit | 1033 s | loads of the failed line: status 1, failed page data |
| dr06_uncorrectable_open_stripe | pass | 12.3 ms | 407 s | |
| dr06_flash_reset_during_program | fail | 30 ms limit | 1181 s | loads after the flash resets: status 1 |
| dr07_rewrite_closed_incomplete | pass | 13.2 ms | 455 s | |
| dr08_stream_mid_line | pass | 14.2 ms | 545 s | |
| dr09_core_reset_register | fail | 30 ms limit | 1175 s | no RESTART in the exchange |
| dr09_core_reset_pin | fail | 40 ms limit | 1571 s | no RESTART in the exchange, NAK from 0 outside the window |
| dr10_log_wrap | fail | not built | | `pocono_top` has no `BLOCKS` or `PAGES` parameter |
| dr11_link_reset_ingress | pass | 0.5 ms | 23 s | |
| dr11_burst_no_replay | pass | 0.3 ms | 13 s | 0 NAKs, replays and time-outs |
| rv01_late_prog_fail | fail | 14.1 ms | 476 s | 63 responses carry the failed page's data with status 0 |
| rv02_interleaved_streams | pass | 0.3 ms | 14 s | |
| rv03_lines_per_die_2 | pass | 13.4 ms | 485 s | |
| rv04_word_slip_retrain | pass | 0.4 ms | 20 s | |
| rv05_parity_prog_fail | pass | 7.5 ms | 273 s | |
| model_link_exchange_while_up | pass | 0.5 ms | 20 s | |
| model_link_lost_tail | pass | 0.4 ms | 9 s | |
| model_link_request_in_exchange | fail | 0.3 ms | 15 s | link up after one retrain although the exchange answers were corrupted |
| model_link_stale_exchange_answer | pass | 0.4 ms | 21 s | |
| model_load_bypass | pass | 7.1 ms | 274 s | |
| model_rebuild_behind_open_version | fail | 8.5 ms | 350 s | bytes from the failed page with status 0 |
| model_rebuild_fold | fail | 30 ms limit | 1211 s | loads of the failed line: status 1 |

16 passed, 10 failed. Lines from the logs:

```
7499655.0 ns host_partner: ERROR exchange without RESTART acknowledges 0000, behind the oldest unacknowledged request 00cf
[tb] 6220.8 us response tag 0 (expected line 5) differs: address 00a00000 status 1, expected 00a00000 status 0
[tb] 484.3 us check passed: store payload entering the buffer 400.0 MB/s over acknowledgements 256 to 1280
```

Speed was 19 to 30 simulated us per wall second with three runs sharing the machine, and 22 to 39 us/s in single runs. A Verilator build took 170 to 188 s with three jobs. Icarus ran `smoke` (6.2 ms) in 1992 s, 3.1 us/s.

Not run: `dr10_log_wrap` (no build), coverage, the netlist smoke test and Icarus runs of any case but `smoke`.

## Run on commit 8964640

Every case of `tests/cases/` under Verilator 5.046 in a clean clone of commit 8964640, five at a time (`JOBS=5 tb/run_cases.sh verilator ...`), and `dr10_log_wrap` on its own build (`BLOCKS` 8, `PAGES` 2). Simulated times are longer than in the first run because every row is erased before its first use after reset, which holds the first programs for about one erase time (2 ms).

| Case | Result | Simulated | Wall | Cause |
|---|---|---|---|---|
| smoke | pass | 10.2 ms | 367 s | |
| short_mixed | pass | 15.9 ms | 622 s | |
| bch_error_counts | pass | 24.1 ms | 941 s | |
| dr01_clock_loss | pass | 2.6 ms | 104 s | |
| dr05_burst_rate | pass | 2.5 ms | 104 s | |
| dr06_prog_fail_open_stripe | pass | 14.7 ms | 585 s | |
| dr06_uncorrectable_open_stripe | pass | 13.0 ms | 509 s | |
| dr06_flash_reset_during_program | pass | 15.7 ms | 606 s | |
| dr07_rewrite_closed_incomplete | pass | 14.3 ms | 560 s | |
| dr08_stream_mid_line | pass | 14.9 ms | 521 s | |
| dr09_core_reset_register | pass | 10.1 ms | 341 s | |
| dr09_core_reset_pin | pass | 16.4 ms | 520 s | |
| dr10_log_wrap | fail | stopped at 65.5 ms | | stalls at stimulus line 663 with 346 requests acknowledged: reclaim is not built, so the log fills with live lines |
| dr11_burst_no_replay | fail | 2.3 ms | 79 s | 1632 replays and 16 time-outs: credits were granted before any row was erased, so the burst waited 2 ms in the ingress FIFO. Passes on commit 7eef4ec (below) |
| dr11_link_reset_ingress | pass | 2.4 ms | 69 s | |
| rv01_late_prog_fail | pass | 13.6 ms | 497 s | |
| rv02_interleaved_streams | pass | 2.3 ms | 79 s | |
| rv03_lines_per_die_2 | pass | 13.5 ms | 510 s | |
| rv04_word_slip_retrain | pass | 2.4 ms | 88 s | |
| rv05_parity_prog_fail | pass | 7.2 ms | 251 s | the copy forward is not built; no store depends on the failed parity line in this case |
| model_link_exchange_while_up | pass | 2.5 ms | 79 s | |
| model_link_lost_tail | pass | 2.4 ms | 79 s | |
| model_link_request_in_exchange | pass | 2.5 ms | 77 s | |
| model_link_stale_exchange_answer | pass | 2.5 ms | 54 s | |
| model_load_bypass | pass | 8.8 ms | 283 s | |
| model_rebuild_behind_open_version | pass | 8.4 ms | 275 s | |
| model_rebuild_fold | pass | 14.5 ms | 523 s | |
| registers_access | pass | 9.3 ms | 329 s | |
| registers_intervals | fail | 12.1 ms | 430 s | SLOTS and ACCUMULATORS read one or two lines still in use at fixed read times where the case expects none; programs wait for rows erased ahead, which the generator does not model |
| registers_counters | fail | 23.4 ms | 880 s | 5 register reads differ: REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH and STRIPES_SEALED have no source and read zero, OLD_FRAMES counts resends |
| trace_readout | fail | 12.4 ms | 404 s | one records-lost record (code 0x7E) among the records: trace capture's shared hold for rare events drops a second event of one kind while the first waits |

26 of 31 passed. On commit 7eef4ec, which holds credits until a group's row pointer stands on an erased row and starts the host model's time-out with the first request after none was outstanding, `dr11_burst_no_replay` passes (0 NAKs, 0 replays, 0 time-outs), and `smoke` and `dr01_clock_loss` pass again. The CI run of commit 123f9fb then failed `short_mixed`: from 16.8 ms on, 22 loads were answered with status 1 (data lost) and the case ran to its 30 ms limit. The cause was not found, so the credit hold and the host model change were taken back, and `dr11_burst_no_replay` is a listed miss again.
