# ONFI pins at a flash reset

## Cause

The pin layer preset the CE#, WP# and DQS output registers with `flash_rst` itself and cleared the DQ, drive enable, CLE and ALE stages and their I/O registers through a `capture_clk` synchronizer that asserted with `flash_rst`. The flash reset asserts at any moment of a pin cycle, because it comes from a register write on `core_clk`, while a strobe pulse in progress ends at its full width on the falling edge of `capture_clk`. A reset shortly after a WE# rising edge at the pins therefore raised CE# at the die less than tCH after the latching edge, and a reset while WE# was low raised CE# inside the pulse, so that the die lost the cycle. CLE, ALE and DQ changed at the same moment. The sequencer's own reset also cleared its CE# request at once, which on its own would have raised CE# one edge after the last strobe. On main, `flash_reset_stripe_in_flight` resets the channels while seven dies are in data input, and all seven report tCH of about 3.8 ns.

## Fix

The pin layer takes `flash_rst` through four registers on `flash_clk`. The second holds the strobe leading registers, and the fourth presets CE#, WP# and DQS and sets the `capture_clk` synchronizer. A strobe can start no later than the edge at which the second register rises, so the fourth rises at least two edges after the last strobe's cycle starts. CE# passes one fabric register ahead of its I/O register, so every change of the request reaches the pin two edges after it is made. The sequencer keeps its CE# request through its reset and raises it in its first cycle after, so that no request changes at the moment of the reset. Its strobe, CLE, ALE and drive requests are still cleared at once and reach the pins through the usual pipeline, with the hold times of any other cycle. The cost is one pin cycle of tCS (32.6 ns against 52.6 in the channel testbench) and a selected die stays selected, with no strobe, through a core reset, which the pin layer does not see.

## Runs

All runs were made on the shared machine under Verilator 5.046, Yosys 0.69+post and nextpnr-0.11.1. "Before" is the RTL of main (commit `2ce6a79`), "after" the RTL of commit `c45a52a`; the later commits change comments, documents and the testbench only.

The channel testbench gained ten flash resets in the data input of programs, 1 to 19 ns after a WE# falling edge at the pins in steps of 2 ns, on die 0 and die 1 in turn. It counts the die models' timing errors across them and fails on a CE# rise at the pins while WE# or RE# is low.

| Run | Before | After |
|---|---|---|
| channel testbench, slow corner | 116 passed, 2 failed: 3 die timing errors (tCH 0.229 and 2.229 ns among them), 7 CE# rises with a strobe low | 118 passed, 0 failed, 0 timing errors, 0 CE# rises with a strobe low, smallest tCH 65.229 ns, tCS 34.771 ns |
| channel testbench, fast corner | 116 passed, 2 failed: tCH 0.379, 2.379 and 4.379 ns, 7 CE# rises with a strobe low | 118 passed, 0 failed, smallest tCH 67.379 ns, tCS 32.621 ns |
| `bash tb/unit/onfi/run.sh` | not run | 7 passed, 0 failed |
| `bash scripts/ooc_onfi.sh` (before in a scratch tree of main) | 2,752 LUTs, 2,874 packed sites, `flash_clk` 76.77 MHz, `core_clk` 106.42 MHz | 2,793 LUTs, 2,915 packed sites, `flash_clk` 81.48 MHz, `core_clk` 111.01 MHz, pass |

```
5595487.5 ns onfi_die 1: ERROR timing: tCH 0.229 ns < 5.000 ns
5614649.5 ns onfi_die 0: ERROR timing: tCH 2.229 ns < 5.000 ns
  die timing errors at the ten flash resets: 3, CE# rises with a strobe low: 7
```

The before runs put the testbench of commit `dd7b883` on the RTL of main in a scratch tree. The first before run, with the testbench of commit `37ceed9`, gave the same two failures and then ran into the time limit, because the last resets left both dies in data input and the reads that follow never ended. Commit `dd7b883` adds the two programs that take the dies out of it.

The pin stage of the out-of-context run places the pin layer again, and the added registers move it. Every margin stays positive, but some shrink against the placed figures of the Interface timing section, which come from commit `5d72f32` and were not updated:

| Margin | Section Interface timing (and main) | After |
|---|---|---|
| tWP, tRP | 0.75 ns | 0.63 ns |
| tWH, tREH | 0.90 ns | 0.81 ns |
| tDS | 3.45 ns | 4.10 ns |
| tDH, tCLH, tALH | 1.82 ns | 1.35 ns |
| tCH at a flash reset | | 19.76 ns |
| read setup | 1.43 ns | 1.26 ns |
| read hold, fast corner | 0.82 ns | 1.30 ns |

With `ONFI_PIN_MARGIN=20` the same run fails, and its list of short margins includes "tCH at a flash reset" (19.76 ns).

The top-level cases ran as `BUILD_JOBS=2 tb/run_cases.sh verilator flash_reset_stripe_in_flight dr06_flash_reset_during_program smoke short_mixed` and `BUILD_JOBS=2 tb/run_cases.sh verilator dr06_flash_reset_during_erase` side by side, `short_mixed` from a copy of the same build (`TB_BUILD=build/tb2 REUSE=1`) once the first run reached it, which was then stopped. The before column gives the runs named there.

| Case | Before | After |
|---|---|---|
| `flash_reset_stripe_in_flight` | 15 passed, 1 failed: 775 of 775 responses, 7 die errors, tCH 3.8 ns on dies 0 and 2 to 7 (commit `7127347`, run record of the cut-program fix) | PASS, 16 passed, 0 failed, 775 of 775 responses, 0 die errors, PROGRAM_FAILS 8, REBUILDS 2, 31,960.1 us simulated in 1,656 s |
| `dr06_flash_reset_during_program` | PASS, 15 passed, 15,730.8 us (same record) | PASS, 15 passed, 15,730.8 us simulated in 643 s |
| `dr06_flash_reset_during_erase` | PASS, 16 checks, 50,516.4 us (README, main) | PASS, 16 passed, 50,516.4 us simulated in 2,308 s |
| `smoke` | | PASS, 15 passed, 8,341.5 us simulated in 312 s |
| `short_mixed` | | PASS, 15 passed, 14,868.0 us simulated in 843 s |

```
[tb] 5723.0 us flash reset after a wait of 69.7 us: die 1 has ended its program of block 0 page 0, dies 0 2 3 4 5 6 7 in the data input of the same row
[tb] 31958.7 us check passed: 775 of 775 expected responses arrived
[tb] 31958.7 us check passed: 0 die timing, page-order or command errors
[tb] 31958.7 us die 0: 3 command errors while the flash reset left it in data input, counted apart
```

The resets of both `dr06` cases meet erases and no program taken by a channel ("flash reset with 0 programs taken by the channels and not ended" at each of their two and three resets), so only `flash_reset_stripe_in_flight` resets dies in data input.

`make cdc-netlist` on commit `2d76dd6` synthesized the whole design (47,152 LUT equivalents, 33,574 flip-flops, 138 block RAMs, within the estimate) and passed the crossing list, 56 listed crossings with `capture_hold` found in all eight channels. The four reset registers sample `flash_rst` on its own clock and are no crossing. `bash scripts/lint.sh` passed.

## Not checked

A reset inside the setup window of a leading register can still leave that register metastable, because the sequencer clears its strobe request at once, and a late resolution would shorten the last strobe. Simulation cannot show it. The flash resets of the channel testbench all fall in data input; no reset was placed in a command or address cycle or in a read's data output. The channel testbench's board delays and the budget's placed figures still come from commit `5d72f32`.
