# Sign-off checks

The release checks outside CI. Each section names the commit its run was made on. The four-state run, the block RAM model check and the crossing check were run on a copy of the tree at commit 15d0900 (the RTL, testbench and cases of that commit with the sign-off scripts added), whose synthesis gave 48,132 LUT equivalents, 32,997 flip-flops and 127 block RAMs (`make synth`, 568 s).

## Main, commit 2a0bba7

`make release` ran `scripts/release.sh` on a clean clone of commit 2a0bba7 (the RTL of main after release 1.1) with an empty build folder and an empty HOME, from 10:10 to 12:23 UTC, with `COVERAGE_JOBS=6`, `RATE_JOBS=2` and `PNR_TIMEOUT=5400`, beside `make fourstate` in another checkout and one command started by hand on the same clone (below). The load stayed between 10 and 27 on 15 cores.

| Stage | Result |
|---|---|
| `make ci` | passed every stage in 1,082 s: 105 pytest tests, 5 of 5 unit testbenches (the buffer's in 1,082 s), `smoke` and `short_mixed` (16 checks each), synthesis, pack, the crossing list check on the netlist, and the planted bugs (M01 to M03 and M08 to M11 in the source group, `mutants: 7 passed`, and M04 in the netlist group, all caught; M05 to M07 listed as missed and not run) |
| synthesis | 47,205 LUT equivalents (42,681 LUT4, 2,262 CCU2C), 33,625 flip-flops, 138 block RAMs, 817 DPR16X4, 3 PLLs |
| pack | 54,305 TRELLIS_COMB of 83,640, 33,330 TRELLIS_FF, 138 of 208 DP16KD, 237 I/O |
| `make model` | pass in 856 s: the six pipeline runs (176,763 to 1,567,239 states) and `link_messages` (7,606,928 states in 281 s, limit 300 s) pass, 17 broken variants caught |
| `make select-long` | 8 of 8 in 107 s, 20,000 cycles each at `LINES_PER_DIE` 1 and 2 on seeds 1 to 4, 0 close and 0 seal mismatches |
| `make ooc` | stopped at the host link after the ONFI channel passed: ONFI channel 2,793 LUTs, 2,915 packed LUT sites of 3,000, flash_clk 81.48 MHz, core_clk 111.01 MHz, every pin margin positive (tCH at a flash reset +19.76 ns); host link 3,301 LUT4 of 3,500, tx_sclk 187.62 and rx_sclk 169.15 MHz against 167, 30 hold violations from general-routed clocks (every one shown is positive without the skew). `make -k ooc-buffer ooc-txnmap ooc-regbus` on the same clone afterwards: buffer 71.41 MHz against 73 on the restage-queue path, selector and scheduler 15,962 LUTs against 5,000 (`buffer_sched` 9,169, `buffer_reads` 5,886, `buffer_select` 907), stripe builder 32 block RAMs against 24, failed; transaction layer 2,242 TRELLIS_COMB (116.25 MHz) and map with the SDRAM controller 1,751 (sdram_clk 160.13, core_clk 106.01 MHz), passed; register bus 621 LUT equivalents and 663 LUT sites against 176, failed; trace capture with the USB bridge 2,397 LUT sites of 2,500 |
| `make fourstate` | failed at once: Icarus could not elaborate the top-level testbench, whose case checks read `stripe_cut_seen` and `cut_errors` before their declaration (`Unable to bind wire/reg/memory`). Verilator accepts the order, so CI did not see it. Commit 7742e22 moves the declarations; `make fourstate` on the working tree of that commit passed, 26 outputs with no X or Z after reset, run in 69 s |
| `make rate` | 7 of 7 pass: `dr05_burst_rate` 400.0 MB/s, `dr11_burst_no_replay`, `rv02_interleaved_streams`, `dr03_trace_share` (capture 159.6 MB/s, readout 39.8 MB/s, together 199.4 MB/s, a capture word waiting in 100.0 percent of the cycles), `rate_sustained` 327.9 MB/s over 95 host data lines, `rate_block_boundary` 299.5 MB/s over 990 host data lines and 290.0 MB/s from the first erase start to the last erase end (18,262.5 to 30,633.5 us), `rate_log_wrap` 283.7 MB/s over 1,213 host data lines with 0 reclaim copies in its window; 0 time-outs in each |
| `make coverage` | 52 of 53 cases pass, `cr04_flash_reset_cut_read_erase` fails 2 of 19 checks (listed miss), so the stage exits 1; line coverage 97.5 percent (6,114 of 6,273 lines) from the 52 passing cases, against 90; simulations 7,925 s on six jobs. The longest: `cr05_core_reset_long_drain` 139,926.0 us in 4,438 s (17 checks, no CORE_RESET_TIMEOUT), `dr10_log_wrap` 81,695.8 us (0.327 copies per host line, 0 time-outs), `dr04_loads_during_erase` 72,308.6 us, `log_wrap_close_barrier` 50,777.9 us (180 copies for 288 host data lines, 25 row erases), `dr06_flash_reset_during_erase` 50,516.4 us, `flash_reset_stripe_in_flight` 31,960.1 us |
| `make netlist-sim` | pass: `smoke` on the synthesized netlist under Verilator, 16 checks, 8,341.5 us simulated in 710 s after a 1,463 s build |
| `make pnr-seeds` | no seed routed, each stopped at its 5,400 s limit with the overuse rising (run 26 of runs/pnr) |
| `make cdc`, `make bitstream` | failed plainly for want of a routed seed of the current netlist, as intended |

The pnr stage's timing summary showed `none` in the hold row of the four seeds, which had no report. Commit 630e48a makes `scripts/timing_summary.py` print `no report` there and in the clock rows; the summary still ends in `timing: FAIL, met on 0 of 4 seeds`.

Not run on this commit: the routed timing, the crossing check with routed delays, and the bitstream.

## Release 1.1, commit d9a9cdb

`make release` ran `scripts/release.sh` on a clean clone of commit d9a9cdb with an empty build folder from 07:27 UTC, with `COVERAGE_JOBS=8`, `RATE_JOBS=3`, `PNR_TIMEOUT=5400` and `CASES` set to every directed case, longest first. Other work shared the machine, and the load stayed between 20 and 45 on 15 cores, so the stages ran two to three times slower than alone.

| Stage | Result |
|---|---|
| `make ci` | failed after 1,505 s: the CI cases' testbench build in `build/tb/verilator/default` crashed with `c++: internal compiler error: Bus error`, because the rate stage built the same folder at the same time; every other stage passed. `TB_BUILD=build/tb-ci make ci` on the same clone then passed every stage (`ci cases: 2 passed`, `mutants: 7 passed`). Commit 64abd38 gives the rate stage a build folder of its own |
| synthesis | 45,476 LUT equivalents (40,956 LUT4, 2,260 CCU2C), 33,110 flip-flops, 138 block RAMs, 809 DPR16X4, 3 PLLs, no conflicting drivers |
| pack | 52,528 TRELLIS_COMB of 83,640, 32,815 TRELLIS_FF, 237 I/O |
| `make model` | six pipeline runs pass, 17 broken variants caught, `link_messages` stopped at its 300 s limit (failed) |
| `make ooc` | stopped at the host link (37 hold violations from general-routed clocks) after the ONFI channel passed (2,845 LUT sites of 3,000, flash_clk 83.28 MHz, core_clk 98.13 MHz). `make -k ooc-buffer ooc-txnmap ooc-regbus` afterwards: buffer 66.54 MHz against 73 and over its budgets (selector and scheduler 14,399 LUTs against 5,000, stripe builder 32 block RAMs against 24); transaction layer 2,242 and map with the SDRAM controller 1,764 TRELLIS_COMB, passed; trace capture with the USB bridge 2,394 LUT sites of 2,500; register bus 621 LUT equivalents and 663 LUT sites against 176, failed |
| `make fourstate` | pass, 26 outputs with no X or Z after reset, 383 s |
| `make rate` | `dr05_burst_rate` 400.0 MB/s, `dr11_burst_no_replay`, `rv02_interleaved_streams`, `dr03_trace_share` (199.4 MB/s together, capture saturated), `rate_sustained` 325.3 MB/s and `rate_block_boundary` (299.9 MB/s, 288.0 MB/s over the erase span, 0 time-outs, 49,753.2 us in 4,578 s) pass. `rate_log_wrap` was stopped at 18.5 ms simulated, because its channel is that of release 1.0 and main runs it with the command queue. The stage's summary counted `dr05_burst_rate` as failed with no result written, because the directed-case runner below ran it again in the same folder and removed its result file; both runs passed |
| `make coverage` | stopped by hand: it built its five parameter sets one after another (38 minutes) before its first case, and its longest cases (`cr05_core_reset_long_drain` 129 ms, `dr10_log_wrap` 78 ms, `dr04_loads_during_erase` 69 ms simulated) would not have ended before the commit had to land. No coverage figure |
| `make pnr-seeds` | no seed routed (run 25 of runs/pnr); seeds 2 and 3 were stopped after placement to free cores, seeds 1 and 4 at iterations 57 and 61 with the overuse rising |
| `make cdc`, `make bitstream` | failed plainly for want of a routed seed of the current netlist, as intended |
| `make netlist-sim` | the stage inherited the `CASES` list meant for the coverage stage, built the netlist testbench (4,204 s) and started the longest case; it was stopped, and its `smoke` case run alone on the same build (`REUSE=1`) passed, 15 checks, 8,543.4 us simulated in 1,934 s |

The directed cases were run without coverage in place of the coverage stage, with `tb/run_cases.sh verilator` on the same clone, one runner for each parameter set side by side. Passed: `bch_error_counts`, `cr02_first_store_after_pin_reset`, `dr01_clock_loss`, `dr03_trace_share`, `dr05_burst_rate`, `dr06_fill_uncorrectable`, `dr06_flash_reset_during_erase`, `dr06_flash_reset_during_program`, `dr06_prog_fail_open_stripe`, `dr06_two_fills_rebuild`, `dr06_two_members_lost`, `dr06_uncorrectable_open_stripe`, `dr07_rewrite_closed_incomplete`, `dr08_stream_mid_line`, `dr09_core_reset_pin`, `dr09_core_reset_register`, `dr09_core_reset_register_rows`, `dr11_burst_no_replay`, `dr11_link_reset_ingress`, `link_lost_last_request`, `model_link_exchange_while_up`, `model_link_lost_tail`, `model_link_request_in_exchange`, `model_link_stale_exchange_answer`, `model_load_bypass`, `model_rebuild_behind_open_version`, `model_rebuild_fold`, `rate_block_boundary`, `rate_sustained`, `registers_access`, `registers_intervals`, `rv01_late_prog_fail`, `rv02_interleaved_streams`, `rv03_lines_per_die_2`, `rv04_word_slip_retrain`, `rv05_parity_fail_rebuild`, `rv05_parity_prog_fail`, `short_mixed`, `smoke`, `trace_buffer_events`, `trace_readout`. Failed: `cr04_flash_reset_cut_read_erase`. Stopped unfinished: `cr05_core_reset_long_drain` at 13 ms, `dr10_log_wrap` at 8.5 ms and `dr04_loads_during_erase` at 5 ms simulated (with their coverage copies), so that the rest could end before the commit landed. Not reached before the commit landed: `registers_counters`.

Not run on release 1.1: line coverage, the routed timing, the crossing check and the bitstream, and `cr05_core_reset_long_drain`, `dr10_log_wrap` and `dr04_loads_during_erase` to their end.

### Runs of main (commit 65cfcbe, the RTL of 4ba5d71)

`tb/run_cases.sh verilator` on a clean clone of commit 65cfcbe, with the three parameter sets built side by side in 229 to 232 s: `rate_log_wrap` passes at 287.7 MB/s over 1,213 host data lines (44,932.4 us simulated in 2,597 s, 0 reclaim copies in the rate window, 0 time-outs, group erase spans of 213 to 849 us on the dies), `rate_sustained` passes at 327.9 MB/s (14,425.0 us, 0 time-outs), and `cr04_flash_reset_cut_read_erase` fails its precondition only (17 of 18 checks, REBUILDS 0). `dr06_flash_reset_during_erase` passes (16 checks, 45 erases found in the arrays by flash resets, 0 of them not issued again, 50,516.4 us). An earlier start of the same runs on the integration tree stopped at once, because `tb/run_cases.sh` was edited while they read it.

## Release 1.0, commit af2f2d7

`make release` ran `scripts/release.sh` on a clean clone of commit af2f2d7 with an empty build folder, from 01:22 UTC, every stage side by side on the 15 cores. An earlier start on commit c5a0156 was stopped after a minute, because its four-state build failed under Icarus on two names used before their declaration (fixed in af2f2d7).

| Stage | Result |
|---|---|
| `make ci` | failed in one stage after 1,323 s: the buffer core testbench at `LINES_PER_DIE` 2 injected no parity program failure in its failure phase (`FAIL parity program failures were injected`, 271,924 passed, 1 failed). Lint, constraints, pytest (94 passed), the other four unit testbenches, `smoke`, `short_mixed`, synthesis, pack and the planted bugs passed. Commit bc51387 makes the first parity line of that phase fail; `tb/unit/buffer/run.sh` then passed all seven testbenches, and `bash .ci/run` on a clean clone of bc51387 with an empty HOME passed every stage in 18.4 minutes |
| synthesis | 46,172 LUT equivalents (41,386 LUT4, 2,393 CCU2C), 32,816 flip-flops, 138 block RAMs, 803 DPR16X4, 3 PLLs, 1,079 s |
| pack | 53,352 TRELLIS_COMB of 83,640, 32,521 TRELLIS_FF, 237 I/O |
| `make model` | six pipeline runs pass, 17 broken variants caught, `link_messages` stopped at its 300 s limit (failed); run alone afterwards on the same clone (`model/murphi/run.sh '^link_messages$'`) it passed, 7,606,928 states in 130 s |
| `make ooc` | stopped at its first unit: the ONFI channel packs to 3,046 LUT sites against 3,000 (2,900 LUTs before packing). The other four units were run after it with `make -k`: host link 3,444 LUT4, tx_sclk 184.7 and rx_sclk 185.5 MHz, 37 out-of-context hold violations; buffer over its budgets (selector and scheduler 13,586 LUTs, stripe builder 32 block RAMs), 78.2 MHz against 73; transaction layer and map pass; register bus 607 LUT equivalents against 176, trace capture 2,489 LUT sites |
| `make pnr-seeds` | no seed routed (runs/pnr, run 22); seeds were stopped by hand once router2's overuse kept rising |
| `make cdc`, `make bitstream` | failed for want of a routed seed; `make bitstream` began to place and route seed 1 again, because its target depends on `pnr`, and was stopped by hand |
| `make fourstate` | pass, 26 outputs with no X or Z after reset over 300 us of `smoke`, 443 s |
| `make netlist-sim` | pass, `smoke` on the synthesized netlist, 8,543.4 us simulated in 1,785 s after a 1,977 s build |
| `make rate` | 4 of 7 pass: `dr05_burst_rate` 400.0 MB/s into the buffer, `dr11_burst_no_replay` (0 replays), `rv02_interleaved_streams`, `rate_sustained` 299.0 MB/s to flash over 93 host lines. `rate_block_boundary` gives 294.6 MB/s over 991 host lines with 0 time-outs but fails its check that every erase lies inside the rate window (269.6 MB/s from the first erase start to the last erase end). `rate_log_wrap` gives 246.0 MB/s against 280 with 0 reclaim copies in its window and 0 time-outs. `dr03_trace_share` fails its saturation check (capture 62.3 MB/s, a capture word waiting in 38.6 percent of the cycles) |
| `make coverage` | 96.9 percent of RTL lines from the 37 passing cases of 42, against 90 (below) |

The coverage stage builds the testbench once in each job folder, one build at a time, so its four jobs had run only 18 of the 42 cases after two hours. The rest were run as a second `scripts/coverage.sh` with `CASES` set to them and six jobs (`BUILD=build/cov2`), and nine of those were then taken from its queue and run with the same runner (`COVERAGE=1 REUSE=1 tb/run_cases.sh`) in the four finished job folders of the first run. Each case ran once, on the same clone of af2f2d7. The 37 coverage files of the passing cases were merged with `verilator_coverage --write` and reported with `scripts/coverage_report.py`:

```
cases with coverage data: 37
rtl/core/buffer/buffer_reads.v                  751    710     94.5
rtl/core/buffer/buffer_sched.v                  785    784     99.9
rtl/core/trace_capture.v                        653    616     94.3
rtl/link/link_crc32.v                            16      0      0.0
rtl/onfi/onfi_channel.v                         123    114     92.7
rtl/usb/usb_fifo.v                              122    108     88.5
total                                          6039   5854     96.9
line coverage 96.9 percent against the required 90 percent: pass
```

The first run alone, with its 13 passing cases, gave 90.7 percent, and the second alone, with 24, gave 95.9. The five failing cases (`rate_block_boundary`, `rate_log_wrap`, `dr03_trace_share`, `dr04_loads_during_erase`, `dr06_flash_reset_during_erase`) wrote no coverage data. `dr10_log_wrap` passed in 3,665 s (78,300.8 us simulated), the longest case.

## Coverage (`make coverage`)

### Run on commit fa884ef: 93.1 percent

`COMMIT=fa884ef JOBS=2 BUILD=build/verif scripts/coverage.sh` with all 31 cases, Verilator 5.046, line coverage merged with `verilator_coverage`. The script exported the commit, so edits in the working tree did not enter the figure. Twenty-two cases passed and nine failed. A failing case writes no coverage data, so the figure comes from the 22.

```
source: fa884ef
cases run: 31, failed: 9, with coverage data: 22
rtl/core/reg_bus.v                              190    187     98.4
rtl/core/trace_capture.v                        394    360     91.4
rtl/link/link_crc32.v                            16      0      0.0
rtl/onfi/onfi_bch.v                             234    121     51.7
rtl/onfi/onfi_bch_chien.v                        16     10     62.5
rtl/onfi/onfi_bch_tables.vh                      40      4     10.0
rtl/usb/usb_fifo.v                              120    106     88.3
total                                          4228   3936     93.1
line coverage 93.1 percent against the required 90 percent: pass
```

| File | 15d0900 (13 of 19 cases) | fa884ef (22 of 31 cases) |
|---|---|---|
| `rtl/core/reg_bus.v` | 81.1 | 98.4 |
| `rtl/core/trace_capture.v` | 71.8 | 91.4 |
| `rtl/onfi/onfi_bch.v` | 51.7 | 51.7 |
| total | 89.8 (3751 of 4176) | 93.1 (3936 of 4228) |

Five cases were added for the files that fell short, written from the Host interface and the reference model (`model/gen_cases.py`, `model/gen_register_cases.py`). `registers_access` reads every register after power-up, writes patterns into every writable one, reads sixteen unaligned or unused addresses and checks the registers that follow traffic. `registers_intervals` turns FLUSH_INTERVAL and IDLE_INTERVAL off, short and back, and sees the result in SLOTS and ACCUMULATORS. `trace_readout` captures every event class and reads the ring out over USB, with a USB reset in the readout, and matches every store, load and response record exactly. These three pass, and they lifted the register bus and trace capture. `registers_counters` and `bch_error_counts` fail on this commit (below), so their coverage is missing from the figure.

No passing case gave the BCH decoder a sector with errors: its Berlekamp-Massey, Chien and correction states have no hit, although `dr06_uncorrectable_open_stripe` injects 16 and 17 bit errors and passes. Its loads therefore do not read the corrupted sector through the decoder. To measure the decoder, `bch_error_counts` was run alone on commit 0ae9721, where it passes (`COMMIT=0ae9721 CASES=bch_error_counts JOBS=1`). That run is not part of the figure above.

```
source: 0ae9721
cases run: 1, failed: 0, with coverage data: 1
rtl/onfi/onfi_bch.v                             234    229     97.9
rtl/onfi/onfi_bch_chien.v                        16     16    100.0
rtl/onfi/onfi_bch_tables.vh                      40     38     95.0
```

| Case | Result on fa884ef | Cause |
|---|---|---|
| bch_error_counts | fail | the loads with 1 to 16 bit errors are right, but both loads with 17 come back with status 1 instead of data rebuilt from the stripe's flash parity. Passes on 0ae9721. |
| registers_counters | fail | the same 17-error load with status 1. OLD_FRAMES reads 3 where the model expects 0, because the host partner timed out 5 times on loads not acknowledged within 16,384 words and resent them. REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH and STRIPES_SEALED read 0, since no unit reports those events yet. On 0ae9721 the responses are right and these five register reads still differ. |
| rv01_late_prog_fail | fail | 63 responses differ: the failed version's chunks come back with status 0 and the failed page's bytes |
| model_rebuild_behind_open_version | fail | one response has bytes 32 and 48 of the failed page |
| dr06_prog_fail_open_stripe, model_rebuild_fold | fail at 30 ms | loads of the failed line come back with status 1 |
| dr06_flash_reset_during_program | fail at 30 ms | status 1 after the flash resets, and die 1 reports tCH 0.168 ns and 70h and 00h in its data-input state |
| dr09_core_reset_pin | fail | every response right and RESTART seen, but after the pin reset dies 0 to 7 program block 0 page 0 again without an erase (16 page-order errors) |
| dr10_log_wrap | build failed | `pocono_top` of fa884ef has no `BLOCKS` or `PAGES` parameter, added in 21a7d8a |

`short_mixed` and `dr09_core_reset_register`, which failed on c76c0b3 for want of RESTART, pass. The 16 lines of `link_crc32.v` are constant functions that run only at elaboration, so no run can reach them, and they are counted as they are. The simulations took 6975 s on two jobs, on a machine shared at a load average of about 20.

### Earlier run on commit 15d0900: 89.8 percent

Nineteen cases, thirteen passed. dr10_log_wrap and rv03_lines_per_die_2 did not build (no `BLOCKS`, `PAGES` or `LINES_PER_DIE` parameter), rv01_late_prog_fail had 63 responses wrong, and dr06_prog_fail_open_stripe, dr06_flash_reset_during_program and dr09_core_reset_pin ran to their limits.

## Four-state run (`make fourstate`)

On commit d3eccb6 (`make fourstate` in the release clone of run 16 of runs/pnr): 26 passed, 0 failed, run ended after 194 s with exit 0.

Earlier: Icarus 13, case smoke for 300 us of simulated time (103 s). All 26 outputs of `pocono_top` were free of X and Z from four cycles after their domain's reset was released (1.1 us); the three data buses were checked only while driven. With `FOURSTATE_BREAK=1` an unknown forced onto channel 0's CLE at 200 us fails the run (25 passed, 1 failed). The first version of the monitor checked an enable and its pad in the same delta cycle and reported `usb_d` as Z when its enable rose; it now judges both 1 ps later.

## Block RAM model (`scripts/check_dp16kd.sh`)

Yosys's `cells_sim.v` has DP16KD only as a black box, so the project model `sim/ecp5/DP16KD.v` was written. The seven `pc_ram_2p` shapes of the design, mapped by `synth_ecp5` to 22 DP16KD, match the RTL on 10,055 random reads. With the upper row of the 36-bit mode moved onto the lower one, all 10,055 differ.

## Netlist simulation (`make netlist-sim`)

### Run on commit d3eccb6: the smoke case passes under Verilator

`make netlist-sim` in the release clone of run 16 of runs/pnr: the block RAM model check passed (22 DP16KD in the mapped shapes), the netlist of the synthesis (39,533 LUT4, 2,221 CCU2C, 32,076 TRELLIS_FF, 138 DP16KD, 764 TRELLIS_DPR16X4) was written in 25 s, its Verilator model built in 2,173 s, and the smoke case passed on it: 14 passed, 0 failed, 8,654.3 us simulated in 822 s.

### Run on commit 58f61ae: the smoke case passes under Verilator

The netlist was synthesized by `scripts/synth.sh` of commit 58f61ae from an export of that commit (672 s, 46,371 LUT equivalents, 28,838 flip-flops, 127 block RAMs) and simulated with `scripts/netlist_sim.sh` of commit babd91e, Verilator 5.046, on a machine with a load average of 20 to 26 on its 15 cores.

```
netlist-sim: pads 104 bidir, 9 input, 9 output
netlist-sim: cells CCU2C 2338, CLKDIVF 2, DELAYF 8, DP16KD 127, ECLKSYNCB 2, EHXPLLL 2, IDDRX2F 8, L6MUX21 679, LUT4 41695, ODDRX1F 97, ODDRX2F 9, PFUMX 5134, TRELLIS_DPR16X4 760, TRELLIS_FF 28838, pc_netlist_bidir 104, pc_netlist_input 9, pc_netlist_output 9
run_cases: built default in 3242 s
117656.0 ns host_partner: link up
[tb] 6439.6 us check passed: 0 responses differ from the expected file
smoke: PASS (14 passed, 0 failed, 6439.6 us simulated in 912 s, 7.1 us/s)
netlist-sim: pass
```

Verilator had rejected the Yosys TRELLIS_IO model (`Unsupported: tristate in top-level IO: 'T'`), because the model compares T with z. The script now retypes every TRELLIS_IO in the JSON by its DIR parameter to one of three pad cells in `sim/netlist/pc_netlist_pads.v` before `write_verilog`. An input pad has an input B, so no input port of `pocono_top` is driven (the earlier `ASSIGNIN` waiver is gone), and an output or bidirectional pad drives B unless T is exactly 1, which also holds for the unconnected T of an output pad under Icarus (z) and under Verilator (0). The wrapper that forced each enable at 1 ps is no longer needed. All other cells still come from the Yosys models where they are installed (`common_sim.vh`, `ccu2c_sim.vh`, `cells_ff.vh`, `cells_io.vh`), and the project's models of the ECP5 primitives that Yosys does not model. The netlist links at 117.7 us, as the RTL does, and every response of the case is right.

| Run | Simulator | Build | Speed | Smoke case |
|---|---|---|---|---|
| commit 15d0900, wrapper forcing the enables | Icarus 13 | about 35 min | 0.14 us/s | not finished (about 12 h needed) |
| commit 58f61ae, project pad cells | Verilator 5.046 | 3242 s | 7.1 us/s | pass in 912 s |

The build time includes heavy contention for the machine, and no other case than smoke ran on a netlist.

### Netlist of commit c4a15f6 (current flow)

The flow synthesizes with `-nowidelut` since commit dd39e1d. Synthesis of an export of c4a15f6 took 534 s (44,208 LUT equivalents, 29,207 flip-flops, 135 block RAMs). Its first netlist run stopped at the model check:

```
netlist-sim: cells CCU2C 2275, ..., LUT4 39658, MULT18X18D 8, ...
netlist-sim: FAIL, no simulation model for MULT18X18D
```

The buffer's read path (`core.buffer.reads`, cells `rb_line_MULT18X18D_*` and one behind `rq_next_fields`) now has multiplications that synth_ecp5 maps to eight MULT18X18D, against the specification's budget of no multipliers. Yosys has that cell only as a black box, so `sim/netlist/MULT18X18D.v` models the unregistered multiply that synthesis infers and stops the run on any registered, bypass or shift-chain use. `sim/netlist/tests/tb_mult18x18d.v` compares 4000 random products in all four sign modes with integer arithmetic (4000 passed under Icarus and Verilator); with SIGNEDA ignored in a copy of the model, 989 differ. The second run, with `scripts/netlist_sim.sh` of commit 7b91794, is recorded below.

```
netlist-sim: Yosys models for 47 cells, project models for CLKDIVF DELAYF DP16KD ECLKSYNCB EHXPLLL IDDRX2F ODDRX1F ODDRX2F, and MULT18X18D pc_netlist_bidir pc_netlist_input pc_netlist_output from sim/netlist
run_cases: built default in 1831 s
117416.0 ns host_partner: link up
smoke: PASS (14 passed, 0 failed, 6439.6 us simulated in 633 s, 10.2 us/s)
netlist-sim: pass
```

| Run | Simulator | Build | Speed | Smoke case |
|---|---|---|---|---|
| netlist of c4a15f6, script of 7b91794 | Verilator 5.046 | 1831 s | 10.2 us/s | pass in 633 s |

The smoke case passes on the netlist of the current flow too. The build ran at a load average of about 10.

### Earlier run on commit 15d0900 (Icarus)

The netlist from `write_verilog -noattr` built with the Yosys models and the project's models of CLKDIVF, DELAYF, DP16KD, ECLKSYNCB, EHXPLLL, IDDRX2F, ODDRX1F and ODDRX2F. The first run never brought the link up: at the 500 us heartbeat the host was still training, because the TRELLIS_IO model computes its output enable in an `always @(*)` block that Icarus never runs while T holds still, so every LVDS output stayed X. A wrapper that evaluated each enable at 1 ps let the netlist link at 114.3 us, but the 6.2 ms case needed about 12 hours at 0.14 us/s and had not finished.

## Clock crossings (`make cdc`)

`check_cdc.py` on the synthesized netlist: every path between clocks ends in one of the 49 listed crossings, with two exceptions that it reports:

- `usb_fifo` takes the USB-domain `is_write` straight into `answer_data_q` on `core_clk` (32 registers). The value is still while a request is open, but the core-side copy `reg_write` is the one to use.
- `drained = (ack_seq == pop_seq)` in `link_core` is a 16-bit compare that feeds `sync_tx_status` without a register, so a glitch can cross as a pulse.

No routed run exists: the first seed 1 run was stopped in routing. Its placement estimates of the worst path per clock pair are all under their bounds (core to flash 5.20 ns against 18.18 ns, flash to core 6.97 ns, capture to flash 1.51 ns against 17.5 ns, SDRAM pin clock to SDRAM clock 0.89 ns against 5.0 ns), but they are not routed figures, and that netlist had no USB domain, so the three pairs with `usb_clk` have no figure. `scripts/pnr.sh` does not pass `--detailed-timing-report`, so the first to second stage delays cannot be measured per synchronizer. The check fails for each of these reasons.

## Checks seen to fail

| Check | Bad input | Outcome |
|---|---|---|
| coverage | this run: 89.8 percent and six failing cases | exit 1, figure reported |
| four-state | `FOURSTATE_BREAK=1` | onfi_cle unknown at 200 us, 25 passed, 1 failed |
| block RAM model | `DP16KD_BREAK=1` | 10,055 of 10,055 reads differ |
| clock crossings | a document with one row | 23,407 unlisted crossings |
| clock crossings | core to flash delay edited to 25.2 ns in a copy of the log | over its 18.18 ns bound, FAIL |
| netlist | Verilator, and the netlist before the enable wrapper | build failure, then no link in 500 us |
| coverage, `COMMIT` | `COMMIT=no_such_commit` | `coverage: FAIL, no commit no_such_commit`, exit 1 |
| coverage, cases | the fa884ef run, with nine failing cases | figure 93.1 reported, `coverage: FAIL, 9 of 31 cases failed`, exit 1 |
| netlist, top module | the JSON of a small design whose top is not `pocono_top` | `FAIL, no module pocono_top in the written netlist` |
| netlist, cell models | the same design as `pocono_top` with a LUT4 retyped `FOO_CELL` | `FAIL, no simulation model for FOO_CELL` |
| netlist, cell models | the netlist of c4a15f6 before `sim/netlist/MULT18X18D.v` existed | `FAIL, no simulation model for MULT18X18D` |
| MULT18X18D model | a copy of the model that ignores SIGNEDA | `3011 passed, 989 failed`, `$fatal` |
| netlist, pad direction | a TRELLIS_IO with DIR `SIDEWAYS` | `FAIL, TRELLIS_IO with DIR SIDEWAYS` |
| netlist, runner | the small design run with the smoke case | `PINNOTFOUND`, `smoke: FAIL (build default failed)`, `netlist-sim: FAIL` |
| register lines | `tb/top/tests/bad/bad_registers`: a wrong CONFIG value, a read with no expected line in step, a left-over expected write | `2 differ, 4 of 5 expected lines used`, case fails (commit a42b5f3) |
| trace records | `bad_trace`: a wrong sequence number for a store, load-acknowledged records forbidden | `1 unmatched, 1 expected lines missing` and `2 trace records of codes the case does not allow` (commit a42b5f3 with the inputs of f4c3083) |
| trace count | `good_trace` with `+trace_break=1`, which drops the first record received | the capture-started record reported missing, case fails |
| trace order | `good_trace` with `+trace_break=2`, which swaps the two load response records | `timestamp 304249 below 304259` and `response number 1 after 2`, case fails |
| trace inputs | `good_trace` unchanged | `19 passed, 0 failed` |
| register case generator | `model/tests/test_register_cases.py` edits an expected ID value and feeds malformed lines | `--check` reports `0 passed, 1 failed`, the format check rejects each line |

## Clock crossings on a routed run (`check_cdc.py`)

`scripts/check_cdc.py` on the netlist and routed seed 1 of run 11 (runs/pnr, commit 3c472f8), with the crossing list of commit 8964640 and later. The first attempt stopped on nextpnr's detailed net timings, which give a delay as `[min, max]`; the script now takes the larger. Every pair of core, link, SDRAM and USB clocks is within its bound (core to flash 7.22 ns against 18.18, rx to tx 4.41 against 8.00, core to SDRAM 3.93 against 10.00). The check fails with 23 problems, all in the ONFI pin layer:

```
flash_clk  flash_capture_clk     13.19     11.59  FAIL
FAIL: g_onfi_io[*].io.we_trail: 0 instances carry a crossing, the list says 8
FAIL: unlisted crossing flash_clk -> flash_capture_clk from flash_rst into 168 register inputs (...)
FAIL: unlisted crossing flash_clk -> flash_capture_clk from g_onfi_io[0].io.we_lead into 1 register inputs (g_onfi_io[0].io.pad_we_n_LUT4_Z_C[0].DI)
FAIL: first to second stage delay 2.11 ns over 2.0 ns
check_cdc: FAIL, 23 problems
```

The 13.19 ns path is the release of `flash_rst`, routed from its synchronizer at column 108 to channel 2's strobe register at column 23. The list rows of the strobe and drive-enable registers do not match the names Yosys gives them, and the reset into the capture-clock registers has no row.

That check also compared only one edge pair per clock pair. nextpnr lists `posedge flash_clk -> posedge flash_clk_capture` before `posedge flash_clk -> negedge flash_clk_capture`, and the script kept the last line, so the 13.19 ns figure is the release into the falling-edge registers, and the same release into the DQ, CLE and ALE I/O registers on the rising edge, with a window of 1.59 ns, was not compared at all.

### ONFI pin layer with its own capture reset (commit c998330)

Each channel's pin layer now resets its `capture_clk` registers from a two-stage synchronizer on `capture_clk` (`g_onfi_io[*].io.capture_hold`), so `flash_rst` ends only at the asynchronous inputs of eight synchronizers. A keep attribute stops Yosys from merging them, and keep on the trailing and stage registers preserves the names that the list gives. The check now reads every edge pair of nextpnr's log and bounds it by the crossings that the netlist shows there: the fixed-phase window for the pin-layer registers (11.59 ns to the falling `capture_clk` edge), one destination period for the inputs of reset synchronizers, and the shorter period otherwise. A block RAM port with a tied-off clock is no longer counted as a crossing (the row table of the buffer's row manager has one), and the trace unit's `reset_core_ring` joins the core_clk reset synchronizer row.

On the synthesized netlist of commit c998330 (on top of cb137ef, `scripts/synth.sh`, 989 s, 43,215 LUT equivalents, 137 block RAMs) every crossing is listed and every row is found as often as listed, 8 of 8 for each pin-layer row:

```
g_onfi_io[*].io.we_trail                                   phase              flash_clk  flash_capture_clk   8/8
g_onfi_io[*].io.oe_stage                                   phase              flash_clk  flash_capture_clk   8/8
g_onfi_io[*].io.capture_hold                               reset                    any  flash_capture_clk   8/8
FAIL: no routed run given (--routed), so no crossing delay is bounded
check_cdc: FAIL, 1 problems
```

The same script and list on the netlist of commit ba8c9b7, without the pin-layer change, give 23 problems, all in the ONFI pin layer (the unnamed trailing and drive-enable registers, the missing synchronizers and the `flash_rst` release into 168 register inputs).

Seed 1 with `scripts/pnr.sh` diverged in router2 (2,366 overused wires at iteration 44, 3,032 at iteration 49) and was stopped, as run 12 and the four seeds of ba8c9b7 did, on a machine at a load average of about 50. Seed 2 diverged too (2,887 at iteration 19) and seed 3 was stopped in placement. The same netlist placed and routed with the command of `scripts/pnr.sh` less the receive-domain region (`--pre-place constraints/floorplan.py`), as in run 11, converged at iteration 93 after 911 s of routing. nextpnr exited 1 because core_clk (47.51 MHz) and rx_sclk (117.83 MHz) miss, and flash_clk reached 56.31 MHz and flash_clk_capture 148.41 MHz. The check passes on it:

```
         flash_clk  flash_capture_clk        pos -> neg      1.64     11.59  phase, met
         flash_clk  flash_capture_clk        pos -> pos      8.92     20.00  reset, met
          core_clk          flash_clk        pos -> pos      7.33     18.18  fifo, reset, two-flop, met
stage core.g_channel[7].chan.sync_down.chain[0] -> core.g_channel[7].chan.sync_down.chain[1]: 3.65 ns, limit 4.55 ns
stage core.link.cross_written.sync.chain[6] -> core.link.cross_written.sync.chain[13]: 1.23 ns, limit 2.00 ns
check_cdc: pass, 0 problems
```

The first to second stage limit was a fixed 2.0 ns and is now a quarter of the destination period, because the first stage resolves for the period less that delay. The fixed limit fails this run on `sync_down` (3.65 ns, a core_clk synchronizer with 14.5 ns left to resolve). Yosys merges the eight channels' `reset_flash_side` and `sync_down` into one copy, whose output reaches every channel, so the placer pulls its second stage away from its first. Run 11's 2.11 ns stage was not located, because that run's report is no longer at hand.

| Edge pair | Crossings | Bound | ba8c9b7, seeds 1 to 4, placed | c998330, seed 1, placed | c998330, seed 1 without the region, routed |
|---|---|---|---|---|---|
| `flash_clk` rising to `capture_clk` falling | pin-layer registers | 11.59 ns | 9.30 to 10.11 ns (`flash_rst` release) | 2.57 ns | 1.64 ns |
| `flash_clk` rising to `capture_clk` rising | reset synchronizer inputs only | 20.0 ns | 9.80 to 10.60 ns (release into the I/O registers, 1.59 ns window) | 9.49 ns | 8.92 ns |

Every other clock pair of the routed run is within its bound, the largest share being core to flash at 7.33 of 18.18 ns. The pin layer placed and routed on its own pins (runs/ooc_onfi) gives 2.21 ns to the falling edge and 4.10 ns to the rising edge.

`--self-test` plants one fault at a time in copies of the list and of the log. On the routed run above each of its six faults added a problem of its kind (`6 passed, 0 failed`, 84 s), among them `unlisted crossing flash_clk -> flash_capture_clk from flash_rst into 16 register inputs` without the `capture_hold` row, `routed delay 20.00 ns over its bound 11.59 ns` for the falling-edge pair and `first to second stage delay 0.71 ns ... over its limit 0.45 ns` at a tenth of the stage share. An earlier version with five faults ran on run 10's netlist and routed log (commit 524a47c, runs/pnr):

```
check_cdc: self-test caught: crossing list without the row core.link.ingress (unlisted crossing core_clk -> rx_sclk from core.link.ingress.rptr_gray into 9 register inputs ...)
check_cdc: self-test caught: crossing list with one instance more in that row (core.link.ingress: 1 instances carry a crossing, the list says 2)
check_cdc: self-test caught: flash_clk to the capture_clk falling edge 20 ns in the log (flash_clk -> flash_clk_capture (pos -> neg) routed delay 20.00 ns over its bound 12.50 ns)
check_cdc: self-test caught: log without Max delay lines (no routed delay for usb_clk -> sdram_clk_int in ...)
check_cdc: self-test caught: log of a run stopped before routing (... shows no completed routing)
5 passed, 0 failed
```

Not checked: a routed run of this netlist with the receive-domain region, which `make cdc` would use, and any seed but 1. The stages of the reset synchronizers are not measured by the check.

### Release runs (runs 16 to 18 of runs/pnr)

On run 16 (commit d3eccb6) seed 3 the check found all 54 listed crossings and failed on one stage: `core.link.sync_tx_status.chain[0]` to its second stage 4.20 ns against 2.00 ns, because the placer had put that synchronizer into tx_sclk beside the receive pads, where its sources are. With the synchronizers in their destination regions (run 17, commit 0e5f8d9) it still failed on seeds 2, 3 and 4, by 2.01 to 2.50 ns on one or two bits of the same synchronizer. With a 4 x 4 box for it (run 18, commit 33e6866) the check passed on seeds 1 and 3: `check_cdc: pass, 0 problems`, every pair of clocks within its bound (core_clk to flash_clk 7.85 ns of 18.18, rx_sclk to tx_sclk 4.82 of 8.00, flash_clk to the falling capture edge 1.62 of 11.59), the widest first-to-second stage 2.08 ns against 4.55 ns (`sync_down` of channel 7) and 1.11 ns for `sync_tx_status`.

## Bitstream

`ecppack --compress` of run 18 seed 1's configuration (commit 33e6866, every clock met) wrote 1,439,973 bytes and exited 0. This is the release bitstream of that commit; it is not committed.

Earlier: `ecppack --compress` of run 11 seed 1's routed configuration (`pocono_top.config`) wrote 1,393,775 bytes and exited 0 in 5.5 s. That seed does not meet timing (runs/pnr, run 11), so the bitstream is not a release bitstream.

## Release run of commit b16ca87

In a clean clone of commit b16ca87, beside the four place-and-route seeds of run 20 of runs/pnr:

| Run | Result |
|---|---|
| `make fourstate` | pass, no X or Z on 26 outputs after reset, 324 s |
| `make netlist-sim` | `check_dp16kd.sh` pass; the smoke case passes on the synthesized netlist under Verilator, 15 checks, 8,654.3 us simulated (build 1,688 s, run 802 s). Its first try on commit af70c4d failed to build, because the testbench's SDRAM grant probes name RTL signals that the flat netlist lacks; commit b16ca87 leaves them out of netlist builds |
| `make coverage` | 95.9 percent of RTL lines from 33 passing cases of 35 (`rate_block_boundary` and `dr10_log_wrap` fail, runs/tb_cases) |
| `make cdc SEED=1` | pass: 55 listed crossings, all found, every bound met, no unlisted crossing |
| `make bitstream SEED=1` | `ecppack --compress` exit 0, 1,450,281 bytes |

The synthesis check of `scripts/synth.sh` for conflicting drivers was seen to fail on the Yosys log of commit af70c4d, where the scheduler's two loops shared the variable `ci`; commit 2b21931 gives the second loop its own variable, and the release synthesis passed it.
