# Checks seen to fail

Planted bugs M01 and M03 of `tests/cases/mutants.tsv` were caught only when `scripts/mutants.py` stopped their checks at three times the clean run's time. Neither was a hang of the kind a simulated-time watch sees, so each got the watch that fits what it does. The selector gained a planted bug drawn by the script, and the buffer testbench's parity-read check and `dr09_core_reset_register_rows` were each run once on RTL changed to break what they check. All runs were made on the shared machine at load averages of 18 to 21 on 15 cores.

## M01: a loop that never ends in elaboration

M01 turns `j = j + 1` into `j = j - 1` in the loop of the constant function `row` of `link_crc32`, which sets a parameter of every output bit. Icarus evaluates the function while it elaborates, before any testbench starts, and has no bound on the loop: `iverilog` on the planted file was still running after 60 s (`timeout` exit 124). No watch in simulated time can see this. Verilator stops the loop at its unroll limit:

```
%Error: link_crc32.v:43:39: Expecting expression to be constant, but can't determine constant for FUNCREF 'row'
        link_crc32.v:29:13: ... Location of non-constant LOOP: Loop simulation took too long; probably this is an infinite loop, otherwise set '--unroll-limit' above 16384
```

That took 86 s at the default limit and 7 s at `--unroll-limit 1024`. The longest loop of a link constant function has 32 steps. `tb/unit/link/run.sh` now elaborates the link RTL with `verilator --lint-only --unroll-limit 1024` (under 1 s on the clean RTL) before the Icarus testbenches, and stops with `link: the link RTL does not elaborate, so no testbench runs`.

## M03: a map port that crawls

M03 turns `map_kill || (push && grant_q == C_MAP)` into `map_kill && (...)`, so the SDRAM controller keeps its map word held after a push. The map testbench does not hang on it. With a display every 100 us added in a scratch copy, simulated time advanced and requests were answered at about 140 per ms, against 3,650 per ms in phase 2 of a clean run, with `FAIL ... map response data` from 0.78 ms on. Phase 2 alone (3,000 requests) would have taken about 21 ms of simulated time, against 3.16 ms for the whole clean run, so the testbench ran past the limit. A watch on transfers would not fire either, because transfers keep coming.

`tb_map_sdram` now fails a phase that has run for 2 ms of simulated time (`+phase_us`) and prints its longest phase when it passes. The clean run's longest phase is 821 us (phase 2) and 1,353 us with full trace shares (`run.sh --full`, not in CI).

```
FAIL 2537000000 phase 2 not done after 2000 us, 280 of 281 map requests answered
434 passed, 96 failed
FATAL: tb/unit/txnmap/tb_map_sdram.sv:278: phase 2 made too little progress
```

## Watches in the other unit testbenches

| Testbench | Fails after | Clean run | Seen to fail |
|---|---|---|---|
| tb_map_sdram | a phase of 2 ms | longest phase 821 us, 1,353 us with full shares | M03, above |
| tb_txn_layer | 200 us without an ingress beat taken, a request done or a response beat | passes with `+stall_us=10`, fails with 5 | `+stall_us=1`: fails at 377 us in phase 4 (slow flash) |
| tb_usb_fifo | 200 us without a byte read or written | passes with `+stall_us=10` | `+stall_us=1`: fails at 202 us |
| tb_onfi_bch | a case of 1 ms | longest case 139 us of the first 3 cases under Icarus | `+case_us=20`: fails in case 0 |
| tb_buffer_core | 5 ms without a store acknowledged, a load answered or a program or erase issued | longest interval 245, 267 and 230 us (`LINES_PER_DIE` 1 and 2, small dies) | `+stall_us=20` under Icarus: fails at cycle 1,667 |

The host link, ONFI channel and register bus testbenches keep their limits of 20, 50 and 20 ms of simulated time, the buffer selector and stripe testbenches bound each of their waits in cycles, and the link CRC testbench advances 1 ns a word. They were not changed.

## Planted-bug runs

`python3 scripts/mutants.py run --group source --jobs 2 M01 M03` on commit 4218b0b:

```
mutants: clean run of 'bash tb/unit/txnmap/run.sh' passed in 101 s, limit 304 s
mutants: M01 caught by 'bash tb/unit/link/run.sh' (exit 1, 7 s)
mutants: M03 caught by 'bash tb/unit/txnmap/run.sh' (exit 1, 83 s)
mutants: clean run of 'bash tb/unit/link/run.sh' passed in 223 s, limit 669 s
mutants: 2 passed, 0 failed
```

| Row | Before (CI run of commit 64b60e2) | After (commit 4218b0b) |
|---|---|---|
| M01 | stopped at its time limit | exit 1 in 7 s, Verilator's unroll limit |
| M03 | stopped at its time limit | exit 1 in 83 s, phase watch |
