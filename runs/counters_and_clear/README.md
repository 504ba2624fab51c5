# COPY_FORWARDS, trace share during the map clear, channel events in trace capture

Three faults against the register map and the SDRAM shares, none of which loses host data. Each is shown by a unit testbench check that fails on the RTL of main (commit 9b6f86e) and passes after the change. The runs used Verilator 5.046, Icarus Verilog, Yosys and nextpnr-ecp5 as installed.

## COPY_FORWARDS counted one parity failure twice

The walk's idle state started a copy-forward walk whenever `copy_due` was high. `copy_end` pulses in the cycle in which the walk returns to idle, and the stripe's `st_copied` is set only at the end of that cycle, so `copy_due` still named the stripe and it was walked a second time, with a second `copy_start` and its map reads. Commit 259cf7d starts no walk in the cycle of `copy_end`.

The buffer core testbench now fails when a stripe's walk starts again within 100,000 cycles of its own end. Full form, `LPD=1`, seed 1, Verilator:

```
main:   tb: cycle 4100814: stripe of row 0 page 26 walked again 1 cycles after its end
        tb: cycle 4560410: stripe of row 1024 page 62 walked again 1 cycles after its end
        FAIL 4766190 one walk start per failed parity stripe
        tb: 4 walk starts of failed parity stripes, 2 of them again
        355728 passed, 1 failed
259cf7d tb: 5 walk starts of failed parity stripes, 0 of them again
        357276 passed, 0 failed
```

## Trace capture got no SDRAM time during the clear

`burst_new` cleared the burst count in every cycle without a push in which the last client did not ask. After each map push the bridge head register is empty for a cycle, so the map's count never passed 1 and its grant never ended. The clear's 1024 zero-row commands, one request of 520 cycles each, then held the SDRAM for 5.4 ms. Keeping the count alone would still have let 32 zero rows (about 166 us) through per grant. Commit f93b8b9 keeps the count until another client is granted and serves a zero-row command as 16 pieces of 32 columns, each ending its grant like a full burst, with one answer at the last column.

Phase 8 of the map testbench resets the core with clear while both trace clients are saturated and measures from the first to the last cycle of the cache's Clear state (Icarus):

| | main | f93b8b9 |
|---|---|---|
| cycles of the clear state | 24,889 | 58,466 |
| trace capture | 0 words, 0.0 MB/s | 22,620 words, 154.8 MB/s |
| trace readout | 0 words, 0.0 MB/s | 5,814 words, 39.8 MB/s |
| zero words | 395.2 MB/s | 168.1 MB/s |
| testbench | 18730 passed, 2 failed | 24546 passed, 0 failed |

The clear of the full map therefore takes about 12.5 ms while both trace clients use their shares, and 5.4 ms otherwise. `dr03_trace_share` on commit e4e9cbb gives the same shares as release 1.1:

```
[tb] 10595.4 us SDRAM words: map 2115 (8.7 MB/s), trace capture 38640 (159.6 MB/s), trace readout 9625 (39.8 MB/s)
[tb] 10595.4 us check passed: trace capture and readout together 199.4 MB/s, at most 200 MB/s
[tb] 10595.4 us check passed: trace capture saturated: a capture word waited in 96816 of 96816 cycles
```

`ooc_txnmap.sh` on commit e4e9cbb: map cache and SDRAM controller 1,751 TRELLIS_COMB of 3,000, `sdram_clk` 160.1 MHz against 133, `core_clk` 106.0 MHz against 73. Planted bug M03 now names the changed line of `map_held`.

## Channel events replaced before their lookup

Trace capture keeps one event per channel in a register enabled by the channel's handshake. Lookups were granted only while no event was read or decoded and no decoded record waited, so at most every third cycle and later behind other records, and a channel's second event could replace its first unread. The command table likewise waited for the grant of a transfer-started record. Commit f8ae610 looks up one event and writes one command every cycle, gives the transfer-started record a hold of its own, and lets a newer channel or transfer record replace a waiting one as a counted drop. The scheduler takes at most one event a cycle, so at most one event waits and it is taken in the cycle after its handshake. The pending counts of the channel counters grew to 5 bits and CORRECTED_BITS to 10.

The register bus testbench drives events one a cycle on channels 0 to 3 and channel 3's next event two cycles after its first (Icarus):

```
main:   FAIL 621533000 DATA_LINES counts events handed over one a cycle: 0064 read 00000007, expected 00000008
        7030 passed, 1 failed
f8ae610 7024 passed, 0 failed
```

`PNR=1 scripts/ooc_regbus.sh`, trace capture with the USB bridge:

| | main (9b6f86e) | e4e9cbb | Budget |
|---|---|---|---|
| LUT equivalents, LUT sites | 2,284, 2,394 | 2,287, 2,397 | 2,500 |
| flip-flops | 3,092 | 3,139 | |
| `core_clk`, `sdram_clk`, `usb_clk` Fmax | 114.2, 158.7, 104.8 MHz | 113.5, 157.8, 114.6 MHz | 73, 133, 80 |
| joined to the SDRAM controller | 106.2, 136.1, 107.6 MHz | 105.4, 139.2, 102.4 MHz | 73, 133, 80 |

Both runs exit non-zero only on the register bus (621 LUT equivalents, 663 LUT sites against 176). The main figures come from a copy of commit 9b6f86e run the same way.

`scripts/synth.sh build/synth` on commit e4e9cbb passes: 45,905 LUT equivalents (41,383 LUT4, 2,261 CCU2C), 33,241 flip-flops, 138 block RAMs, 809 DPR16X4, 3 PLLs, yosys in 896 s. The CI clone of commit 9b6f86e gave 45,864 (41,344 LUT4, 2,260 CCU2C) and 33,190 flip-flops.

`scripts/run_units.sh` on commit 653e541: all five unit testbenches pass (buffer core 357,276, 284,962 and 366,018 checks in its three Verilator builds with 5, 3 and 3 walk starts and none again, map 24,546, register bus 7,024).

## Top-level cases

`BUILD_JOBS=2 JOBS=2 tb/run_cases.sh verilator` on commit e4e9cbb:

| Case | Result | Simulated |
|---|---|---|
| `dr03_trace_share` | 20 passed, 0 failed | 10,595.4 us |
| `smoke` | 15 passed, 0 failed | 8,341.5 us |
| `short_mixed` | 15 passed, 0 failed | 14,868.0 us |
| `registers_access` | 15 passed, 0 failed | 8,874.1 us |
| `rv05_parity_fail_rebuild` | 15 passed, 0 failed | 33,751.1 us |
| `trace_buffer_events` | 20 passed, 0 failed | 20,994.3 us |

The cases that show the faults at top level are written on another branch. Its commits up to aa18edb were applied to a copy of commit 4ea9199 in the build folder, not committed here, and run the same way:

| Case | Result | Failed check |
|---|---|---|
| `trace_during_map_clear` | 21 passed, 1 failed, 5,533.9 us | the host partner's control interval check only |
| `copy_forward_count` | 15 passed, 1 failed, 19,561.8 us | the host partner's control interval check only |
| `data_lines_count` (commits up to 74510a6, on a copy of commit e2baf27) | 18 passed, 1 failed, 18,002.1 us | the host partner's control interval check only |

```
[tb] 5533.9 us check passed: trace records checked by 2714.9 us, before the load of a never-written chunk sent ahead of them was answered at 5531.4 us, so while the map was cleared
[tb] 19561.8 us check passed: register accesses against the expected file: 0 differ, 3 of 3 expected lines used
[tb] 18001.0 us check passed: DATA_LINES 102 for 102 data lines programmed by the dies
[tb] 18001.6 us check passed: PARITY_LINES 20 for 20 parity lines programmed by the dies
[tb] 18002.1 us check passed: PAD_LINES 38 for 38 pad lines programmed by the dies
```

The control interval check belongs to another fix and does not involve the units changed here. The cases were not run on main for this record. `copy_forward_count` reads COPY_FORWARDS 1 and PROGRAM_FAILS 3 as expected; the dies saw 32 data programs against the model's 30, which the case's commit also reports for main.

## Not run or not shown

`data_lines_count` does not reproduce the lost event on main either, according to its commit, so the change to trace capture is shown only by the register bus testbench. Of the planted faults, M03 (`scripts/mutants.py run M03`) was caught by the map testbenches in 62 s after a clean run of 100 s, and the two faults of `tb/unit/regbus/run.sh --break` that touch the changed lines, run alone on commit 653e541, were caught: a transfer record never held (6944 passed, 32 failed) and only the lowest channel's event kept when several arrive in one cycle (6987 passed, 17 failed). The other twelve faults of that list were not run. Commands that several channels take in one cycle are still written one a cycle, so one of them can be replaced when its channel takes the next command within the wait; no testbench exercises that. Channel and transfer records can now be dropped while the record FIFO has room, when channel events decode in consecutive cycles behind another record; the drops are counted, and no case measures how often.
