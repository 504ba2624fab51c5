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

## Run on commit 7f57a6e

Every case of `tests/cases/` but `dr10_log_wrap` ran under Verilator 5.046 from an export of commit 7f57a6e (`git archive`), three at a time (`JOBS=3 TB_BUILD=build/h7/full tb/run_cases.sh verilator ...`), longest cases first. The commit holds the row state across a register core reset (commit cb137ef) and this round's new and rewritten cases. The machine was shared with other runs at a load average of 20 to 31 on 15 cores, so the cases ran at 12.6 to 33.3 simulated us per wall second, the slowest while the load was highest, and each of the three builds took about 300 s. The run took from 22:45 to 00:52.

| Case | Result | Simulated | Wall | Cause or figure |
|---|---|---|---|---|
| smoke | pass | 8.7 ms | 411 s |  |
| short_mixed | pass | 12.9 ms | 1027 s |  |
| bch_error_counts | pass | 24.1 ms | 1748 s |  |
| dr01_clock_loss | pass | 2.8 ms | 108 s | longest relink 98.8 us after the clock's return |
| dr05_burst_rate | pass | 2.5 ms | 80 s | 400.0 MB/s of store payload into the buffer |
| dr06_prog_fail_open_stripe | pass | 14.7 ms | 1148 s |  |
| dr06_uncorrectable_open_stripe | pass | 19.5 ms | 1345 s | 17-error read at 12.26 ms, before die 0 programmed the parity page |
| dr06_flash_reset_during_program | pass | 15.7 ms | 1163 s |  |
| dr07_rewrite_closed_incomplete | pass | 14.3 ms | 764 s |  |
| dr08_stream_mid_line | pass | 14.9 ms | 781 s |  |
| dr09_core_reset_register | pass | 10.0 ms | 467 s |  |
| dr09_core_reset_register_rows | pass | 25.3 ms | 1727 s | 16 block erases per group after the core reset |
| dr09_core_reset_pin | pass | 16.4 ms | 792 s |  |
| dr10_log_wrap | not run | | | see below |
| dr11_burst_no_replay | fail | 2.3 ms | 79 s | 1 replay and 1 host time-out before the first acknowledgement, which waited for the first row erase until about 2.2 ms |
| dr11_link_reset_ingress | pass | 2.6 ms | 101 s |  |
| rv01_late_prog_fail | pass | 14.6 ms | 752 s |  |
| rv02_interleaved_streams | pass | 2.3 ms | 70 s |  |
| rv03_lines_per_die_2 | pass | 14.1 ms | 705 s |  |
| rv04_word_slip_retrain | pass | 2.6 ms | 84 s |  |
| rv05_parity_prog_fail | pass | 8.0 ms | 284 s |  |
| rate_sustained | pass | 16.2 ms | 1165 s | 308.0 MB/s of host data to flash over 96 data lines in 2.55 ms |
| model_link_exchange_while_up | pass | 2.5 ms | 102 s |  |
| model_link_lost_tail | pass | 2.4 ms | 85 s |  |
| model_link_request_in_exchange | pass | 2.5 ms | 91 s |  |
| model_link_stale_exchange_answer | pass | 2.5 ms | 94 s |  |
| model_load_bypass | pass | 8.8 ms | 353 s |  |
| model_rebuild_behind_open_version | pass | 8.6 ms | 336 s |  |
| model_rebuild_fold | pass | 14.5 ms | 992 s |  |
| registers_access | pass | 9.3 ms | 380 s |  |
| registers_intervals | fail | 9.2 ms | 427 s | SLOTS reads 1 at line 20 where the case expects 0 |
| registers_counters | fail | 21.4 ms | 1533 s | 5 register reads differ: OLD_FRAMES reads 3 where the model expects 0, and REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH and STRIPES_SEALED read 0 |
| trace_readout | pass | 10.5 ms | 527 s |  |

29 of 32 passed. `trace_readout` passes, after commit 19d4479 changed trace capture so that a second event of one kind is no longer dropped. `dr11_burst_no_replay` is down to one replay, from 1,632 on commit 8964640. The failing lines:

```
[tb] 2322.2 us CHECK FAILED: no replay request in a full-rate burst (0 NAKs, 1 replays, 1 time-outs)
[tb] 7135.7 us register read 00c0 at line 20: status 00 value 00000001, expected status 00 value 00000000 under mask ffffffff
[tb] 8528.0 us register read 0054 at line 319: status 00 value 00000003, expected status 00 value 00000000 under mask ffffffff
```

`dr10_log_wrap` was not run. Its limit of 300 ms would have taken four to six hours at these speeds, and the cause listed for it, that reclaim is not built, still stands in the specification's Open differences. The version of `dr09_core_reset_register_rows` on pages of 4 was not run on the RTL of commit a5ba281, before the row state was kept across a core reset.

## The new cases and checks

`dr06_uncorrectable_open_stripe` passed before this round without testing what its name says. Its `bit_errors 1 17` line replaced the 16 errors armed just before it, because the load between them hit the buffer, and the one read with errors fell in the read-back after the stripe's parity line was programmed. The case now waits for the cleared map and for the first erases, writes the complete line and two Open lines, waits for every acknowledgement and 480 us more, and arms each injection alone with 200 us before the next, while a store to an Open line before each read holds off the flush interval. The dies print every read that carries injected errors, and the testbench checks that at least one read beyond correction came before the parity page of its stripe was programmed. On commit 7f57a6e:

```
12260911.6 ns onfi_die 1: 17 bit errors in the read of block 0 page 0 plane 1 from column 0
[tb] 12260.9 us die 1 read block 0 page 0 with 17 injected bit errors (beyond correction), parity page on die 0 not yet programmed
[tb] 19531.5 us check passed: 1 reads beyond correction before their stripe's parity was programmed, of 2 reads with injected errors
```

The check was seen to fail on the first version of the new stimulus, run on the RTL of commit a5ba281. That version waited only for the acknowledgements, and programs wait for the first erases until about 9.5 ms after power-up, so both loads still hit the buffer:

```
[tb] 6667.2 us die 1 read block 0 page 0 with 17 injected bit errors (beyond correction), parity page on die 0 programmed
[tb] 13341.3 us CHECK FAILED: 0 reads beyond correction before their stripe's parity was programmed, of 1 reads with injected errors
```

`rate_sustained` streams 1 MB of full stores from the middle of a line. The testbench counts data lines from the start of their array program while the host still holds unsent stores of the stream, skips the first 24, and divides the rest by the window (specification, Testbench, section Sustained rate). Its first run, on the RTL of commit a5ba281 with a stimulus that started the stream at power-up, failed the target. On commit 7f57a6e, where the stream starts once the map is clear, it passed.

| Figure | a5ba281, first stimulus | 7f57a6e |
|---|---|---|
| host data to flash, window | 254.3 MB/s | 308.0 MB/s |
| flash lines, parity and pad included | 332.4 MB/s | 378.5 MB/s |
| store acknowledgements, window | 236.7 MB/s | 314.4 MB/s |
| data lines, parity and pad lines in the window | 101, 31 | 96, 22 |
| data lines, parity and pad lines in the case | 129, 59 | 129, 39 |
| simulated, wall | 15.7 ms, 937 s | 16.2 ms, 1165 s |

The two runs differ in RTL and in stimulus, so the gain is not assigned to either. Both windows lie before any block boundary, so the erase of a later row during a stream (DR-4) is not measured. The reference model, which follows the specification's seal rule, programs the same stream with 65 pad lines and 26 parity lines for 115 data lines, 199 MB/s over the same window, because it seals the older group's stripe as idle while the stream fills a line of the other group's stripe. The design as built pads fewer stripes than the model.

The rate check was seen to fail twice: below the target on the first run above, and with no window at all on the stimulus of `dr05_burst_rate` run under the name `rate_short` (1408 stores, all acknowledged before the first program):

```
[tb] 2505.7 us rate window -0.0 to -0.0 us: 0 data lines, 0 parity and pad lines, 0 stores acknowledged
[tb] 2505.7 us CHECK FAILED: sustained host data to flash 0.0 MB/s over 0 data lines in 0.0 us with the buffer full, target 280 MB/s
```

`dr09_core_reset_register_rows` passed on commit 7f57a6e in 25.3 ms, with 16 block erases in each group after the core reset and every response right. A first version on dies of 8 blocks of 2 pages ran on the RTL of commit a5ba281, which erased every row again after a core reset. There every second stripe of a group waited for an erase, the host partner timed out 151 times, and the case reached its 30 ms limit with 18 of 204 read-back responses in, all of them right, so that run neither showed nor excluded the loss. The case now uses pages of 4. It was not run again on the RTL of commit a5ba281 for lack of time.

## Run on commit d3eccb6 (the RTL of the release runs)

`JOBS=6 BUILD_JOBS=6 TB_OPT_FAST=-O2 tb/run_cases.sh verilator` with every case but `dr10_log_wrap`, in a clean clone of commit 6a29128, whose RTL, testbench and cases are those of commit d3eccb6, on Verilator 5.046 beside place-and-route runs. The three builds took 378, 185 and 194 s. The run ended with `30 passed, 2 failed registers_counters registers_intervals`.

| Case | Result | Simulated | Wall | Note |
|---|---|---|---|---|
| bch_error_counts | pass | 24.1 ms | 632 s |  |
| dr01_clock_loss | pass | 2.8 ms | 84 s |  |
| dr05_burst_rate | pass | 2.5 ms | 71 s |  |
| dr06_flash_reset_during_program | pass | 15.7 ms | 394 s |  |
| dr06_prog_fail_open_stripe | pass | 14.8 ms | 367 s |  |
| dr06_uncorrectable_open_stripe | pass | 19.6 ms | 491 s |  |
| dr07_rewrite_closed_incomplete | pass | 14.3 ms | 359 s |  |
| dr08_stream_mid_line | pass | 14.9 ms | 359 s |  |
| dr09_core_reset_pin | pass | 16.4 ms | 451 s |  |
| dr09_core_reset_register | pass | 10.0 ms | 296 s |  |
| dr09_core_reset_register_rows | pass | 24.3 ms | 692 s | 24.3 ms of its 40 ms limit |
| dr11_burst_no_replay | pass | 2.3 ms | 75 s |  |
| dr11_link_reset_ingress | pass | 2.6 ms | 75 s |  |
| model_link_exchange_while_up | pass | 2.5 ms | 75 s |  |
| model_link_lost_tail | pass | 2.4 ms | 68 s |  |
| model_link_request_in_exchange | pass | 2.5 ms | 75 s |  |
| model_link_stale_exchange_answer | pass | 2.5 ms | 72 s |  |
| model_load_bypass | pass | 8.8 ms | 237 s |  |
| model_rebuild_behind_open_version | pass | 8.6 ms | 219 s |  |
| model_rebuild_fold | pass | 14.9 ms | 406 s |  |
| rate_sustained | pass | 16.2 ms | 454 s | 308.1 MB/s of host data to flash over 96 data lines in 2.55 ms |
| registers_access | pass | 9.3 ms | 274 s |  |
| registers_counters | fail | 21.4 ms | 627 s | 4 register reads differ: REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH and STRIPES_SEALED read 0 |
| registers_intervals | fail | 9.2 ms | 279 s | SLOTS reads 1 at stimulus line 20 where the case expects 0 |
| rv01_late_prog_fail | pass | 14.6 ms | 374 s |  |
| rv02_interleaved_streams | pass | 2.3 ms | 66 s |  |
| rv03_lines_per_die_2 | pass | 14.1 ms | 375 s |  |
| rv04_word_slip_retrain | pass | 2.6 ms | 45 s |  |
| rv05_parity_prog_fail | pass | 8.0 ms | 187 s |  |
| short_mixed | pass | 14.4 ms | 485 s |  |
| smoke | pass | 8.7 ms | 273 s |  |
| trace_readout | pass | 10.5 ms | 330 s |  |

OLD_FRAMES of `registers_counters`, which differed on commit 7f57a6e, now matches the expected file; commit d3eccb6 changed the host partner so that its time-out starts with the first request after none was outstanding, and the cause of the match was not looked into further. The four counters left have no source in the register bus. The failing lines:

```
registers_intervals [tb] 7135.5 us register read 00c0 at line 20: status 00 value 00000001, expected status 00 value 00000000 under mask ffffffff
registers_counters [tb] 8555.6 us register read 0088 at line 332: status 00 value 00000000, expected status 00 value 00000001 under mask ffffffff
```

`dr10_log_wrap` ran alone on commit d3eccb6 with its limit of 300 ms and stalled at the `wait_idle` of stimulus line 709, with 426 requests acknowledged and 6 of 107 read-back responses checked. Nothing moved after 35 ms, and the run was stopped at 65 ms simulated. Reclaim is not built. The rate cases of `make rate` also passed on commit d3eccb6 in the release run (run 16 of runs/pnr): `dr05_burst_rate` (store acknowledgements 400.0 MB/s), `dr11_burst_no_replay`, `rv02_interleaved_streams` and `rate_sustained` (308.1 MB/s).

## Rate runs at the block boundaries and the SDRAM share (DR-4, DR-3), and registers_intervals

Three new runs under Verilator 5.046 on the RTL of commit d3eccb6 (unchanged up to commit 3c02997), each with `tb/run_cases.sh verilator CASE` into a build folder of its own, on a machine shared with other runs at a load average of 9 to 19.

| Case | Commit of the testbench and case | Result | Simulated | Wall | Figures |
|---|---|---|---|---|---|
| rate_block_boundary | 3c02997 | fail | 54.2 ms | 2157 s (25.1 us/s), build 322 s | 270.2 MB/s of host data to flash over 986 data lines in 29.9 ms, target 280; 216.3 MB/s over the span of the two boundary erases |
| dr03_trace_share | a2afbbe | pass | 7.0 ms | 302 s (23.2 us/s), build 378 s | trace capture 159.9 MB/s, readout 39.9 MB/s, map 8.7 MB/s of SDRAM in a window of 968.1 us |
| registers_intervals | a2afbbe (stimulus of 2b5c376) | pass | 12.1 ms | 446 s (27.0 us/s) | 14 of 14 register lines match |

The other cases of `make rate` then ran on the build of commit 3c02997 (`REUSE=1 JOBS=3`) and passed: `dr05_burst_rate` (400.0 MB/s of store payload into the buffer, 77 s), `dr11_burst_no_replay` (0 NAKs, 0 replays, 0 time-outs, 74 s), `rv02_interleaved_streams` (74 s) and `dr03_trace_share` again with the same figures (211 s). `rate_sustained` itself was not run under its own name; its stimulus, run as the short-stream check below on the same build, gave 308.1 MB/s as before. `make rate` as a whole was not run.

### rate_block_boundary

The case streams 131,072 full stores (8 MB, 1,024 lines) at the full geometry of 64 pages per block and tBERS of 2 ms. Group 1 starts at page 32 and group 0 at page 0, so each group had to cross from block 0 into its next block during the stream. Both did, and each group's eight dies erased block 3 shortly before the group entered block 2:

```
[tb] 21259.4 us group 1 erased block 3 on its 8 dies from 19249.2 to 21259.4 us, 2010.3 us
[tb] 21704.7 us group 1 crosses from block 0 to block 2 (data line 476)
[tb] 30651.4 us group 0 erased block 3 on its 8 dies from 28585.7 to 30651.4 us, 2065.8 us
[tb] 31104.5 us group 0 crosses from block 0 to block 2 (data line 745)
[tb] 54182.5 us rate window 8432.4 to 38329.3 us: 986 data lines, 316 parity and pad lines, 126844 stores acknowledged
[tb] 54182.5 us flash lines 356.8 MB/s, store acknowledgements 271.5 MB/s
[tb] 54182.5 us CHECK FAILED: sustained host data to flash 270.2 MB/s over 986 data lines in 29896.9 us with the buffer full, target 280 MB/s
[tb] 54182.5 us host data to flash from the first erase start to the last erase end (19249.2 to 30651.4 us): 301 data lines, 216.3 MB/s
[tb] 54182.5 us link: 136036 frames sent, 3938 replays, 0 NAKs seen, 0 retrains, 39 time-outs, 0 bad frames received
```

The two groups' erases were 9.3 ms apart and did not overlap, so the offset of DR-4 works as intended. The rate still falls below the target around each erase. The store acknowledgement rate, taken from the progress lines of the log, shows where:

| Span | Store acknowledgements |
|---|---|
| 9.0 to 19.0 ms, before any boundary | 313.8 MB/s |
| 19.0 to 24.5 ms, group 1 erases (19.2 to 21.3 ms) | 180.2 MB/s |
| 24.5 to 28.5 ms | 322.0 MB/s |
| 28.5 to 31.5 ms, group 0 erases (28.6 to 30.7 ms) | 140.5 MB/s |
| 31.5 to 38.2 ms | 306.6 MB/s |
| 9.0 to 38.2 ms | 270.3 MB/s |

While a group erases, only the other group takes stripes, and eight dies at 200 us per two-plane page give at most 286 MB/s of host data with seven data lines per stripe. The dips are deeper than that and outlast the erases by about 3 ms after group 1's erase. The host partner timed out 39 times (no acknowledgement for 16,384 words) and resent its unacknowledged requests, 3,938 replays in all, so part of each dip may be the host's go-back-N recovery rather than the device. This run does not separate the two. The whole-stream figure of 270.2 MB/s misses the 280 MB/s target, and `rate_block_boundary` is listed in tests/cases/known_misses.txt.

The first run of the case, on commit 2f480ac, took 2328 s for the same 54.2 ms and gave the same rate, crossings and link counts. Its testbench took an erase's start from the die lowering ARDY with an erase in its array, and it saw none of the erases (64 block erases counted in all), so the check that both groups erased failed for a testbench fault. The die lowers ARDY before it sets its erase flag. Commit 3c02997 takes the start as the end less tBERS, which is exact in the die model.

The boundary checks were seen to fail on bad inputs. With the stimulus of `rate_sustained` (1 MB) run under the name `rate_block_boundary` on the build of commit 3c02997, no group crossed a block boundary, and both the crossing check and the window check failed while the rate passed (308.1 MB/s). With a planted fault in an export of the RTL (`HALF_PAGE_I` of `buffer_sched` set to 0, so that group 1 also starts at page 0) and the same 1 MB stream on dies of 8 pages (`# param PAGES 8`), the two groups erased block 3 from 9.90 to 11.91 ms and from 10.29 to 12.39 ms, and the overlap check failed. The first two lines are from the short stream, the third from the planted fault:

```
[tb] 16168.0 us CHECK FAILED: both groups crossed a block boundary and erased a block during the stream
[tb] 16168.0 us CHECK FAILED: every erase of the stream lies inside the rate window
[tb] 18990.1 us CHECK FAILED: the two groups never erased at the same time during the stream
```

The die model starts with every block erased, so it does not show whether a block was erased after power-up before its first program. The runs above do not check that blocks 0 and 2 were erased before use.

### dr03_trace_share

Trace capture of every class runs into a cleared ring with readout on, while 6,144 full stores go out at the link's rate, each followed by a load, alternately of the chunk stored 64 stores before and of a never-written chunk of a new line. The window runs from store acknowledgement 512 to 4,608:

```
[tb] 6996.0 us SDRAM window 5655.7 to 6623.8 us (store acknowledgements 512 to 4608), 96807 sdram_clk cycles
[tb] 6996.0 us SDRAM words: map 2111 (8.7 MB/s), trace capture 38700 (159.9 MB/s), trace readout 9654 (39.9 MB/s)
[tb] 6996.0 us SDRAM refresh: 65 AUTO REFRESH commands, one per 14.89 us
[tb] 6996.0 us SDRAM pins: 50466 READ and WRITE commands against 50465 words granted
[tb] 6996.0 us trace readout at the USB monitor: 2409 records, 39.8 MB/s; a capture word waited in 100.0 percent of the cycles
[tb] 6996.0 us check passed: trace capture and readout together 199.8 MB/s, at most 200 MB/s
```

Capture was saturated (a capture word waited in every cycle of the window) and took its share of 409 in 1,024 cycles, and the readout its 102, together 199.8 MB/s. Store acknowledgements ran at 271.2 MB/s. The map took only 8.7 MB/s, because loads of never-written chunks need a single map read and the buffer had no evictions in the window, so this run does not show the map's share while it is contended. The figures agree with the map unit testbench (160.3 and 39.8 MB/s).

The share checks were seen to fail. With `TW_SHARE` planted at 512 in the export above, trace capture and readout took 240.1 MB/s and the 200 MB/s check failed. A build of commit 531f3c4 without `TB_SDRAM_GRANTS` counts no grants and no controller cycles, and four checks failed:

```
[tb] 6996.0 us CHECK FAILED: SDRAM share window of 968.1 us, at least 500 us
[tb] 6996.0 us CHECK FAILED: trace capture saturated: a capture word waited in 0 of 0 cycles
[tb] 6996.0 us CHECK FAILED: the trace readout ran in the window
[tb] 6996.0 us CHECK FAILED: column commands at the SDRAM pins match the words granted, within 8
```

### registers_intervals

The case now begins with two partial lines, each drained with `wait_idle`. The first drain ended 2.4 ms after it began, because the line's die was still erasing for the power-up, and the second took 0.4 ms. After them, SLOTS and ACCUMULATORS matched the reference model at every read, including the read that failed before (stimulus line 20 of the old file, now line 26). The case is removed from tests/cases/known_misses.txt.

## Block boundary rate: idle seals and the erasing group (DR-4)

Runs under Verilator 5.046 with `tb/run_cases.sh verilator CASE` on a machine shared with other runs (load average 9 to 10). The diagnostic runs used copies of the RTL in a build folder with a monitor added to `buffer_sched` that printed every 4,096 cycles the erase slots, the active stripes of each group, the free slots and the cycles in which a store waited for a stripe. They also used a stimulus of the first 40,960 stores of `rate_block_boundary` on dies of 16 pages (`# param PAGES 16`, tBERS 2 ms). Neither the monitor nor that stimulus is committed.

### Cause

On the RTL of commit 4e6fd8d the short stimulus gave 175.0 MB/s, with 287 data lines against 212 parity and pad lines, that is about 171 pad lines for 41 parity lines. With 16 pages the two groups' erases overlapped, so that run does not stand for the full case, but the mechanism around each erase was the same as in the full case. While group 1 erased (10.46 to 12.49 ms), its last open stripe kept a position unsent and its accumulator. Group 0 held 2 to 4 of the 5 host accumulators, had no Free slot at any sample and left a store waiting in 75 to 100 percent of the cycles:

```
[probe] 10576.3 erasing 10 todo 00000000 acc g0 3 (unsent 1) g1 1 (unsent 1) room 00 starve 830 need 958 create 0
[probe] 10874.2 erasing 10 todo 00000000 acc g0 4 (unsent 2) g1 1 (unsent 1) room 00 starve 8110 need 8115 create 0
```

The die trace (`+onfi_trace`) of dies 2 to 4 of group 0 over the same span shows a program transfer every 200 us (on die 2 at 10,469, 10,644, 10,844, 11,044, 11,244 and 11,444 us), so the dies of the group that was not erasing were busy, as the architecture expects, while store acknowledgements ran at 119 MB/s from 11 to 12 ms. The trace does not show which of those programs were pads, but the run's totals (212 parity and pad lines for 287 data lines) point there. The specification sealed the oldest open stripe when it had no Open member and neither a join nor a store to one of its own lines for the idle interval (20 us). In a sequential stream the oldest stripe often waits for dies whose slots are still transferring, while the stream fills a line of a newer stripe, so after 20 us it was sealed and its empty positions were programmed as pad lines. With one group's dies stopped for tBERS, this happened at almost every stripe. The reference model, with the same rule, padded 22 of the 26 stripes of `rate_sustained`.

### Fix

Every store now restarts the idle count of every stripe (commit 5d11904), so a stripe is sealed as idle only when no store has been written to any line for the idle interval. A stripe that waits while stores keep arriving is closed for space by priority 3a if the buffer runs out of slots or accumulators. The specification (Pad lines and sealing), the buffer chapter and the reference model follow. The model's cases are unchanged (`gen_cases.py --check`, 23 passed), and its `rate_block_boundary` summary drops from 250 stripes for 1,012 data lines to 144 stripes for 1,011.

Commit b538329 also keeps a group whose erase slot is Erasing from taking new stripes, from the sweep that decides the erase, as the specification's rule on a new stripe already said and the model already did. A first attempt (commit 28b95cb) went further and gave a die its erase only once no open stripe of its group had a line left for it. It stalled `rate_sustained` and `rate_block_boundary` for good at 14,657 acknowledged stores (12.4 ms simulated, no progress by 20 ms), and it was taken back in commit b538329 before the cause was found.

### Results

| Run | RTL | Result | Figures |
|---|---|---|---|
| rate_block_boundary | d3eccb6 (run above) | fail | 270.2 MB/s; acknowledgements 180.2 and 140.5 MB/s around the erases; 39 time-outs, 3,938 replays |
| short stimulus, 16 pages | 4e6fd8d | fail (expected) | 175.0 MB/s, 212 parity and pad lines for 287 data lines, 60 time-outs, 5,867 replays, erases overlap |
| rate_sustained | 4e6fd8d | pass | 308.1 MB/s, 22 parity and pad lines for 96 data lines in the window |
| rate_sustained | 28b95cb | stalled | 14,657 stores acknowledged, none after 12.4 ms; stopped at 20 ms |
| rate_block_boundary | 28b95cb | stalled | as `rate_sustained`; stopped at 20 ms |
| short stimulus, 16 pages | 28b95cb | stopped at 21.5 ms | the groups' erases no longer overlapped; acknowledgements 110 to 145 MB/s from 10 to 13 ms while group 0 alone took stripes |
| rate_sustained | b538329 | pass | 299.2 MB/s over 93 data lines, 23 parity and pad lines |
| rate_block_boundary | b538329 | stopped at 24.2 ms | acknowledgements 189, 165 and 156 MB/s from 19 to 22 ms while group 1 erased (19.23 to 21.25 ms) |
| smoke | b538329 | pass | 14 passed |
| rate_sustained | 5d11904 | pass | 310.7 MB/s over 91 data lines, 19 parity and pad lines, 16 time-outs |
| rate_block_boundary | 5d11904 | pass | 283.8 MB/s over 987 data lines in 28.5 ms; 245.3 MB/s from the first erase start to the last erase end; 250 parity and pad lines; 31 time-outs, 3,162 replays |
| smoke | 5d11904 | pass | 14 passed |
| short_mixed | 5d11904 | pass | 14 passed |
| dr07_rewrite_closed_incomplete | 5d11904 | pass | 14 passed |
| dr05_burst_rate | 5d11904 | pass | 15 passed |
| rv02_interleaved_streams | 5d11904 | pass | 14 passed |

`rate_block_boundary` on commit 5d11904 (2,238 s for 52.4 ms simulated, 18 checks):

```
[tb] 21206.3 us group 1 erased block 3 on its 8 dies from 19169.2 to 21206.3 us, 2037.1 us
[tb] 30690.6 us group 0 erased block 3 on its 8 dies from 28611.7 to 30690.6 us, 2078.9 us
[tb] 52442.3 us rate window 8432.0 to 36921.6 us: 987 data lines, 250 parity and pad lines, 126738 stores acknowledged
[tb] 52442.3 us check passed: sustained host data to flash 283.8 MB/s over 987 data lines in 28489.7 us with the buffer full, target 280 MB/s
[tb] 52442.3 us host data to flash from the first erase start to the last erase end (19169.2 to 30690.6 us): 345 data lines, 245.3 MB/s
[tb] 52442.3 us link: 135260 frames sent, 3162 replays, 0 NAKs seen, 0 retrains, 31 time-outs, 0 bad frames received
```

The margin is small (1.4 percent). Store acknowledgements, from the progress lines, still fall while a group erases: 182 and 170 MB/s from 19 to 21 ms, and 86, 147 and 257 MB/s from 29 to 32 ms, against 297 to 341 MB/s elsewhere. The window holds 250 parity and pad lines for 987 data lines, so about 109 pad lines remain (141 parity lines for full stripes), and the host still timed out 31 times. The erase still goes to the dies as soon as it is decided, so the erasing group's open stripes keep their slots and accumulators through tBERS, as the monitor showed on commit 4e6fd8d (no monitor ran on commit 5d11904). One group alone can give about 286 MB/s of host data (eight dies at 200 us per two-plane page, seven data lines of eight), and no span of these runs reached it while a group erased.

### Other checks, and what was not run

The buffer unit testbench passed on commit 5d11904 (stripe 74, selector 14 and 14, core short run 19,446, core 339,942 and 282,102 for `LINES_PER_DIE` 1 and 2, core on small dies 334,774 checks, 0 failed), run on two cores. `make rate` as a whole, `dr11_burst_no_replay`, `dr03_trace_share`, `dr08_stream_mid_line`, `dr10_log_wrap` and the other cases were not run on the new RTL, nor was synthesis, so the scheduler's LUT count and timing after the change are not known. The cause of the stall of commit 28b95cb was not found. The run of `rate_block_boundary` on commit b538329 was stopped at 24.2 ms, when the dip at group 1's erase had shown that this commit alone does not help.

## Release run of commit b16ca87

Commit af70c4d (the strict rule of the previous section: an erasing group takes no new stripe) failed `dr11_burst_no_replay` in its release run: no store was acknowledged for 6 ms after power-up, with 3,060 replays, 30 time-outs and 48 block erases, because after a pin reset both groups erase their first rows at once and the rule opened no stripe. Commit 2b21931 keeps an erasing group out only while the other group does not erase, in the RTL and in the reference model (`gen_cases.py --check`: 23 passed).

`JOBS=3 make rate` and `JOBS=5 make coverage` (35 cases) in a clean clone of commit b16ca87, beside place and route:

| Case | Result |
|---|---|
| `dr05_burst_rate` | pass, 400.0 MB/s of store payload into the buffer |
| `dr11_burst_no_replay` | pass |
| `rv02_interleaved_streams` | pass |
| `rate_sustained` | pass, 308.0 MB/s over 96 data lines in 2,553.0 us |
| `dr03_trace_share` | pass, trace capture and readout together 199.8 MB/s |
| `rate_block_boundary` | FAIL, 266.6 MB/s over 987 data lines in 30,327.3 us against 280; 18 of 19 checks pass (283.8 MB/s on commit 5d11904) |
| `dr10_log_wrap` | FAIL, 355 stores and 5 loads acknowledged, 5 of 107 read-back responses; ended by the 25 ms progress watch at 60.5 ms simulated |
| the other 28 cases of `make coverage` | pass, among them `registers_counters`, `registers_intervals` and every DR case but the two above |

Line coverage from the passing cases: 95.9 percent against 90 (`make coverage`). The cause of the drop in `rate_block_boundary` was not traced. In the measured interval the groups' erases do not overlap (group 1 erased from 19,251.8 to 21,264.7 us, group 0 from 28,669.2 to 30,727.1 us), so the relaxed rule of commit 2b21931 acts there only if an erase overlaps outside these lines. Commit 5d11904 lacked the event counters, the smaller host link, the ONFI pin change, the registered channel readies and reclaim, which commit b16ca87 carries, and no run separates their effects on this case.

## Erase cut by a flash reset, and the core reset time-out

The RTL retired a row whose erase a flash-domain reset cut: the channel reports such an erase with kind 1 and fail set, and the row manager counted every failure. The specification issues the erase again, because the die may have stopped it, and the reference model does so. From commit 059d442 the scheduler registers `!chan_ready` of the event's channel with each event. An erase event taken while its channel is not ready is one the channel made up after a flash reset, and its slot gives that channel the erase again. `pocono_core` leaves such events out of the credit release after a pin reset. The same commit gives the waits of the register core reset one time-out of 1,048,575 cycles, which ends the sequence without a reset and sets STATUS bit CORE_RESET_TIMEOUT, and adds a simulation-only check in `buffer_sched` that the stripe numbers of the groups and dies are equal when a register core reset clears them.

The new case `dr06_flash_reset_during_erase` (dies of 8 blocks of 4 pages) writes a flash reset 1 ms after power-up, two rounds of 28 lines each followed by a flash reset once the lines are programmed, then partial lines, rewrites and a full read-back. The testbench notes every die whose array is erasing when a flash reset is written, and the case fails unless each such die erases the same block at least twice from then on (its own end of the cut erase and the erase issued again). A first version reset the flash while lines were still being transferred, and the dies then reported the known command errors of a reset in a program's data input (specification, Open differences), so each round now waits for its lines to be programmed.

Run on the RTL of commit 059d442 without its reverse-word queue, with three rounds and the default 30 ms limit (1,665 s):

```
[tb] 997.2 us line 8: reset flash
[tb] 997.7 us flash reset with die 0 erasing block 0
[tb] 30020.0 us CHECK FAILED: case finished within 30 ms
[tb] 30020.0 us check passed: 0 die timing, page-order or command errors
[tb] 30020.0 us check passed: 16 erases found in the array by a flash reset, 0 of them not issued again
```

The reset at 1 ms found all 16 dies erasing block 0, and all 16 erased it again. The resets after the rounds found no erase in the array. The case ran out of time in its last `wait_idle`, because on dies of 4 pages each group stops for a 2 ms erase every four of its stripes. It now has two rounds and a 60 ms limit (`tb/run_cases.sh`).

### Final runs

`tb/run_cases.sh verilator` with `TB_BUILD=build/final`, one case at a time with `REUSE=1`, on the RTL of commit 059d442, which the later commits of this section leave unchanged (they change cases, limits and records):

| Case | Result | Simulated | Wall |
|---|---|---|---|
| smoke | pass, 15 checks | 8.7 ms | 482 s |
| dr09_core_reset_register | pass, 16 checks | 10.0 ms | 458 s |
| dr09_core_reset_register_rows | pass, 16 checks | 25.5 ms | 993 s |
| registers_access | pass, 15 checks | 9.3 ms | 374 s |
| registers_intervals | pass, 15 checks | 12.1 ms | 510 s |
| registers_counters | pass, 15 checks | 25.3 ms | 997 s |
| trace_readout | pass, 20 checks | 10.5 ms | 431 s |
| trace_buffer_events (commit 50760c5) | pass, 20 checks | 24.5 ms | 1,077 s |
| short_mixed | pass, 15 checks | 13.0 ms | 760 s |
| dr06_flash_reset_during_program | pass, 15 checks | 15.7 ms | 756 s |
| dr06_flash_reset_during_erase (commit dc21ce7) | pass, 16 checks | 31.4 ms | 1,444 s |
| dr06_prog_fail_open_stripe | pass, 15 checks | 14.8 ms | 576 s |
| dr06_uncorrectable_open_stripe | pass, 16 checks | 19.6 ms | 798 s |

In the final erase case the reset at 997 us found all 16 dies erasing block 0, each erased it again, and the resets after the two rounds (12.4 and 16.5 ms) found no erase in the array. The same case on the RTL of commit 080f43e (`SRC` an export of that commit, with this testbench, `TIMEOUT_MS=8`) fails the new check:

```
[tb] 997.7 us flash reset with die 0 erasing block 0
[tb] 8002.5 us CHECK FAILED: every request acknowledged (56 stores, 1 loads)
[tb] 8002.5 us CHECK FAILED: 16 erases found in the array by a flash reset, 16 of them not issued again
```

| Flash reset during the power-up erases | Commit 080f43e | Commit 059d442 |
|---|---|---|
| erases cut | 16 | 16 |
| erases issued again | 0, both groups' block 0 retired | 16 |
| case | fails its check (run stopped at 8 ms) | passes, 31.4 ms |

The core reset time-out did not fire in any of these runs, and the simulation-only stripe-number check did not stop a run, so neither was seen at the top level. The time-out is covered by the register bus unit testbench (phase 11a, a testbench build with a time-out of 6,000 cycles). The stripe-number check was not seen to fail. Of the buffer unit testbench only its short Icarus run of the core was made, by hand with the commands of `tb/unit/buffer/run.sh` (`19436 passed, 0 failed`, the count of commit 5391bc5). Its three Verilator runs and the stripe and selector testbenches, `dr09_core_reset_pin`, the rate cases, coverage and synthesis were not run on these commits, so the LUT cost of the new queues and records is not known.

## Cases from the review findings, run on release 1.0

Five directed cases were written from the specification for the findings of the review of the release 1.0 changes and for the rebuild weaknesses listed in the README: `dr06_two_members_lost`, `dr06_two_fills_rebuild`, `cr04_flash_reset_cut_read_erase`, `cr05_core_reset_long_drain` and `cr02_first_store_after_pin_reset` (tests/cases/README.rst). Each was run alone with `tb/run_cases.sh verilator NAME` on the RTL of release 1.0 (af2f2d7, unchanged on this branch), with `REUSE=1` and the build folder named below, on a shared machine with a load average of 23 to 28, so the wall times are long.

| Case | Testbench (commit, build) | Result on release 1.0 | Simulated | Wall |
|---|---|---|---|---|
| dr06_two_members_lost | 439440a, `build/tb2` | FAIL, 14 passed, 3 failed (listed miss) | 15,336.0 us | 1,288 s |
| dr06_two_fills_rebuild, six padded stripes | 063a91b, `build/tb` | pass, 16 checks | 18,735.8 us | 895 s |
| dr06_two_fills_rebuild, 14 fills | 439440a, `build/tb2` | pass, 16 checks | 18,475.7 us | 1,049 s |
| cr04_flash_reset_cut_read_erase, 56 rewrites | 439440a, `build/tb3` | stopped after the reset, which met no read beside a queued erase | 17.4 ms | about 1,700 s |
| cr04_flash_reset_cut_read_erase, 96 loads after the stripes | c7ed689, `build/tb4` | stopped in the reset's wait, the loads came after the erases | 17 ms | about 800 s |
| cr04_flash_reset_cut_read_erase, loads between the stripes | 20ca4d4 (stimulus), c7ed689 (testbench), `build/tb4` | FAIL, 17 passed, 1 failed (listed miss) | 28,107.3 us | 1,312 s |
| cr05_core_reset_long_drain | 063a91b, `build/tb` | FAIL, 15 passed, 1 failed (listed miss) | 60,196.8 us | 3,553 s |
| cr02_first_store_after_pin_reset | 439440a, `build/tb2` | pass, 16 checks | 16,691.8 us | 1,348 s |

### Lost members of one stripe

`dr06_two_members_lost` reaches the fault of the rebuild weaknesses listed in the README (two failed members of one stripe). Each load read its sector twice with 17 bit errors, and its rebuild read 17 in the other member twice, eight injected reads in all. Release 1.0 answers both loads with status 1, as the host interface asks, but with the rebuild's data instead of zero where the buffer holds nothing, and it counts nothing:

```
[tb] 13330.9 us response tag 1 (expected line 2) differs: address 02c00000 status 1, expected 02c00000 status 1
[tb] 13330.9 us   bytes 48..63 got 2307e126aaea98885a8757dd21352390 expected 00000000000000000000000000000000
[tb] 15336.0 us CHECK FAILED: LOST_LINES 0 for the 2 lines whose loads were lost
[tb] 15336.0 us CHECK FAILED: STATUS 00000033 has LINES_LOST set
```

The data returned is the stored chunk with a few bits flipped. In `buffer_reads.v` the loss event `line_lost` is set only when a failed rebuild is handed to a fill, so a load's loss reaches neither LOST_LINES nor LINES_LOST. This was read in the RTL, not traced in a run.

`dr06_two_fills_rebuild` does not reach the deadlock of two fills waiting for rebuilds, listed in the README. The first version put six lines alone in padded stripes, so their fills read dies 0, 1, 8 and 9 only, and the rebuild of the first line took the bit errors meant for the third line's fill (its parity read of die 0), which left three fills waiting for rebuilds (REBUILDS 3). The second version rewrites two full stripes, 14 fills with four uncorrectable sectors (dies 1, 2, 9 and 10), and all four met them. Two fills of each stripe waited for the rebuild engine while the clean fills held the fill contexts, and the buffer drained in about 4.5 ms (REBUILDS 4, UNCORRECTABLE 4, LOST_LINES 0). No probe shows the fill contexts' states, so it is not shown that both were busy at the moment a rebuild was handed over, which is the condition the known issue names. A sharper case needs that condition stated as a rule that the pins can reach.

### Flash reset with a cut read and queued erases

`cr04_flash_reset_cut_read_erase` needs its flash reset to meet a read in data output on a channel that holds an erase not yet in a die's array, with no program open, because a cut program is rebuilt and would change REBUILDS for a reason of its own. The testbench holds the reset for up to 5 ms until that moment. Its first form rewrote the 56 programmed lines: the copies kept programs open on both groups, and the reset went out after the full 5 ms with no erase queued, while dies 2, 3 and 5 erased block 4 in their arrays:

```
[tb] 17358.7 us flash reset after a wait of 5000.0 us for a read beside a queued erase
[tb] 17359.2 us flash reset with erases queued on 0 of 8 channels
```

Its second form wrote four more stripes, waited for each one's acknowledgements, and then sent 96 loads, but both groups had issued their erases of block 4 before (11,585.5 to 14,209.6 us and 12,776.5 to 15,424.0 us), and the loads began at 14.2 ms. The third form sends the four stripes back to back with eight loads after each. It met no such moment either. Group 0 crossed to block 3 at 12,769.5 us and erased block 4 from 15,414.8 us, inside the reset's wait, and the reset went out at 17,361.3 us with no erase queued in a channel and all eight dies of group 0 erasing in their arrays. So on release 1.0 the erases of this stimulus reach the arrays without waiting in a channel behind a read while no program is open, and the case fails on its first check without reaching finding CR-4. Every other check passed: the eight erases cut in the arrays were each issued again, every load read back right, and ERASE_FAILS and REBUILDS read 0.

```
[tb] 28107.3 us CHECK FAILED: a flash reset met a read in data output (0) and erases queued in the channels (0)
[tb] 28107.3 us check passed: cut erases issued again: 0 of 8 in the array and 0 of 0 queued not issued again
[tb] 28107.3 us check passed: ERASE_FAILS 0 and REBUILDS 0 after the flash reset, both 0
```

It stays a listed miss until a stimulus reaches that moment; a probe of the channels' command FIFOs, or a check that allows open programs and counts their rebuilds, would be the next step.

### Core reset drain

`cr05_core_reset_long_drain` reaches finding CR-5. The core reset was written at 16,336.3 us with 102 stores to lines on flash in flight, and the sequence ended 19,115.6 us later with CORE_RESET_TIMEOUT and without a reset, while the fills still progressed (117 stores acknowledged at the write, 128 at 32.5 ms). Every store then read back right. The check of this run counted the exchange of the power-up as the reset's RESTART. From commit 439440a it counts only exchanges after the write, and the run was not repeated with it, because it takes an hour.

```
[tb] 35452.3 us core reset sequence over after 19115.6 us, STATUS 00000233
[tb] 60196.8 us CHECK FAILED: register core reset completed without CORE_RESET_TIMEOUT (ended 1, time-out 1, 1 restarts)
```

### First store after a pin reset

`cr02_first_store_after_pin_reset` passes. After the pin reset at 5,532.6 us the credits returned 2,261.0 us later and the first store was acknowledged 1.1 us after them. Both groups then erased block 2 during the stream (11,443.5 to 13,651.8 us and 11,817.6 to 14,025.9 us), and every store was acknowledged. Release 1.0 opens stripes on either group while both erase, the rule of the section Erase and reclaim, so the wait that CR-2 derives from the buffer chapter's rule does not arise. The finding is a disagreement of two texts that no stimulus at the pins turns into a failure of this RTL.

```
[tb] 7793.6 us credits returned 2261.0 us after the pin reset
[tb] 7794.7 us first store acknowledged 1.1 us after the credits returned
```

The check was seen to fail once on a bad input: a copy of the case's stimulus in the build folder (not committed) with `idle 320000` after the pin reset, so that the first stores are queued 2.56 ms after it, run with the binary of `build/tb2` (`+cases=build/badcases`), 8,098.6 us simulated:

```
[tb] 8098.6 us CHECK FAILED: first store acknowledged 302.2 us after the credits returned from the pin reset, at most 100 us
```

### Testbench faults found on the way

The first `dr06_two_members_lost` (commit 063a91b, `build/tb`) armed no die. Its two `bit_errors` lines for one die, written in the same time step, toggled the die's request bit back, and Verilator saw no change, so the loads read clean sectors (`0 reads with injected errors`, `8 injected program failures or bit errors never met a program or read`) and returned good data with status 0. The die trace (`+onfi_trace`) showed the load's read of die 1 at 12,186 us with no error. A die is now armed from a poll every 200 ns.

The first `cr04_flash_reset_cut_read_erase` (commit 063a91b) counted the erases that reached a die's array on a falling R/B of the die model, which missed them, so every erase taken by a channel looked queued at the reset (`erases queued on 8 of 8 channels`, group 0's erase of block 3 among them, although it had ended 950 us before). The array of each die is now sampled every 20 ns. That run was stopped at 22 ms.

### Not run

`cr01_loads_at_half`, the full-geometry rate case with loads at half the requests, was not written. `make pytest` was run only for the device tests that cover rebuilds, bit errors and flash resets (7 passed), and `gen_cases.py --check` (31 passed) and `gen_register_cases.py --check` (6 passed) on the generator. `smoke` passes with the testbench of commit c7ed689 (`build/tb5`, 15 checks, 8,543.4 us simulated in 299 s). `short_mixed` and the other earlier cases were not run with the new testbench, whose queue of `bit_errors` lines changes what a second line for one die does, and `cr05_core_reset_long_drain` was not run again with the check of commit 439440a. No run shows the RTL passing `dr06_two_members_lost`, `cr04_flash_reset_cut_read_erase` or `cr05_core_reset_long_drain`, because none of the fixes is on this branch.

## Case runs on main after release 1.1

Three clean clones of main ran the top-level cases under Verilator 5.046 (`JOBS=4` to `6`, `BUILD_JOBS=3`, at a machine load of 7 to 25). Commit `2a3d3e1` holds every change after release 1.1 but the close barrier and the flash reset's pin timing, `5c4bfad` adds the close barrier, and `43c510f` adds the pin timing.

| Commit | Cases | Result |
|---|---|---|
| 2a3d3e1 | 45 directed cases | 43 pass; `flash_reset_stripe_in_flight` fails on die timing errors at its flash reset, with 775 of 775 responses right; `cr04_flash_reset_cut_read_erase` fails, 17 of 19 (listed miss) |
| 5c4bfad | `log_wrap_close_barrier` | pass, 16 checks, 50,777.9 us, 180 lines copied for 288 host data lines, 25 row erases |
| 5c4bfad | `rate_sustained` | pass, 327.9 MB/s over 95 host data lines, 0 time-outs |
| 5c4bfad | `dr10_log_wrap` | pass, 81,695.8 us, 0.327 lines copied per host data line, 0 time-outs |
| 5c4bfad | `dr04_loads_during_erase` | pass, 18 checks, 72,308.6 us, 18 rows taken for erase while a load held its map entry |
| 5c4bfad | `cr05_core_reset_long_drain` | stopped at 108.5 ms simulated of about 129 ms when the machine was shut down |
| 43c510f | `flash_reset_stripe_in_flight` | pass, 17 checks, 31,960.1 us, 0 die errors |
| 43c510f | `dr06_flash_reset_during_erase`, `dr07_rewrite_closed_incomplete` | pass |
| 43c510f | `cr04_flash_reset_cut_read_erase` | fails, 17 of 19 |

`cr04_flash_reset_cut_read_erase` waited its full 5 ms for a read in data output beside a queued erase and then reset the flash with die 15 in data input:

```
[tb] 15528.7 us flash reset after a wait of 5000.0 us for a read beside a queued erase
15530231.6 ns onfi_die 15: ERROR command: 70h in state 3
[tb] 24804.5 us CHECK FAILED: 3 die timing, page-order or command errors
[tb] 24805.8 us CHECK FAILED: a flash reset met a read in data output (0) and erases queued in the channels (0)
```

The case's testbench counts those command errors, which `flash_reset_stripe_in_flight` counts apart, and the case stays a listed miss. The release run of commit 2a0bba7 (runs/signoff, section Main) then ran all 53 cases to their end, `cr05_core_reset_long_drain` among them (pass, 139,926.0 us), with the same result for `cr04_flash_reset_cut_read_erase`. Not run on these commits: `rate_block_boundary`, `rate_log_wrap`, `dr03_trace_share` (passed on commit e4e9cbb), coverage, the netlist smoke test and the four-state run.
