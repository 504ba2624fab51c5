# Row state across a register-requested core reset

A register-requested core reset restarted the row manager as after a pin reset. Every row became Unknown and was erased again before use, while the map in the SDRAM, which that reset keeps, still pointed into the programmed rows. In the CI run of commit `123f9fb`, `short_mixed` answered 22 loads of chunks stored before its core reset with status 1 and all 0xFF. The save area that the specification described was never built.

Commit `cb137ef` keeps the row state instead. The row manager, the row pointers, the first-row flags and the write sequence number are reset only by `pin_rst`. The reset sequence waits for no erase in flight, and an erase that a core reset cuts anyway is issued again. The credit hold of commit `7eef4ec` comes back in `pocono_core` in a different form: credits wait after a pin reset until an erase slot has seen a passing erase event from every channel, and they survive a core reset.

## Top-level cases

Under Verilator 5.046, `tb/run_cases.sh verilator` with `TB_BUILD` in a private build folder, two cases at a time. Tree A is commit `a5ba281` with the five RTL files of `cb137ef` (this differs from `cb137ef` only in the trace capture change of `19d4479`). Tree B is commit `6ca725c`, which contains `cb137ef`.

| Case | Tree | Result | Simulated | Wall | Figures |
|---|---|---|---|---|---|
| short_mixed | A | pass | 12.9 ms | 806 s | 45 replays, 4 time-outs, 64 block erases |
| dr09_core_reset_register | A | pass | 10.0 ms | 560 s | 29 replays, 2 time-outs, 48 block erases |
| dr09_core_reset_pin | A | pass | 16.4 ms | 658 s | 96 block erases |
| smoke | A | pass | 8.7 ms | 444 s | |
| dr11_burst_no_replay | A | fail | 2.3 ms | 104 s | 1 replay, 1 time-out, 0 NAKs (1,632 replays and 16 time-outs on `8964640`) |
| registers_intervals | A | fail | 9.2 ms | 589 s | SLOTS reads 1 at stimulus line 20 where the case expects 0 |
| dr09_core_reset_register_rows | B | pass | 29.8 ms | 1243 s | 5,184 replays, 105 time-outs, 24 erases in each group since the core reset |
| dr10_log_wrap | B | pass | 38.5 ms | 2516 s | limit set to 70 ms; 22,063 replays, 223 time-outs, 136 block erases |

The one replay of `dr11_burst_no_replay` is the host model's. Its time-out counts words since the last acknowledgement also while nothing is outstanding, so the first request sent after the credit hold times out at once. On tree B with the host model change of `7eef4ec` applied in a private copy and nowhere else (the time-out restarts with the first request after none was outstanding), the case passed: 2.3 ms simulated in 84 s, 344 frames sent, 0 NAKs, 0 replays, 0 time-outs. The host model in the repository still lacks that change, so the case stays a miss until it is made.

`dr09_core_reset_register_rows` ended 0.2 ms before its 30 ms limit, so it passes with little margin. `dr10_log_wrap` passed although reclaim is not built. Why it no longer stalls at stimulus line 663, as on `8964640`, was not looked into, so the pass shows nothing about reclaim.

## Buffer and register bus unit testbenches

`tb/unit/buffer/run.sh 1` with the testbench of `cb137ef` (pin reset on both inputs) gave the figures of the specification again: stripe 74, selector 14 and 14, core short 12,394, `LINES_PER_DIE` 1 250,263, `LINES_PER_DIE` 2 185,621, wrap 255,705, each with 0 failed. `tb/unit/regbus/run.sh` gave 4,746 passed, 0 failed, against 4,747 on commit `a5ba281`. The testbench has checks in monitors of trace writes and USB packets, whose number can follow the timing, and the timing moved by the 16 cycles of the new Erase state. Which check was missing was not looked into.

The core testbench then got two core resets with `pin_rst` held low: one while the first erases are on their dies, before any store, and one with the buffer drained after the first phase, whose lines are read back again. On the RTL of `cb137ef` it gave core short 15,990, `LINES_PER_DIE` 1 268,573, `LINES_PER_DIE` 2 203,334 and wrap 283,992 passed, each with 0 failed. The first reset came after 1 erase command had reached the channel stand-in with `LINES_PER_DIE` 1 and 2 and after 16 on the small dies, and every slot that was erasing completed after it.

On commit `e809ec2`, whose buffer changes came in meanwhile, the same testbench (with the block RAM checks of that commit) gave core short 19,436, `LINES_PER_DIE` 1 350,816, `LINES_PER_DIE` 2 280,240 and wrap 330,673 passed, each with 0 failed. The two Verilator runs of `LINES_PER_DIE` 2 and the small dies were built and run side by side, outside `run.sh`. Later commits to the buffer were not run with it.

It was seen to fail on two planted faults, run in its short form under Icarus:

| Fault | Failed checks |
|---|---|
| the scheduler's `pin_rst` tied to `rst` in `buffer_core` (the old behaviour) | 8 of 16,084: row pointers, write sequence number, erase slots, table sweep, and 4 erases of blocks that held mapped lines |
| no second erase after a core reset in `buffer_rows` | every erase slot cut by the core reset completes (at cycle 213,851; the run was stopped before its count line) |

Nothing else was run: no synthesis, place and route, coverage, netlist or four-state run of these changes.

The host model change was made in commit d3eccb6. On that commit `dr11_burst_no_replay` passed: 2.3 ms simulated in 80 s, 344 frames sent, 0 replays, 0 NAKs, 0 time-outs.
