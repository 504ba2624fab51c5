# Sign-off checks

The release checks outside CI, run on a copy of the tree at commit 15d0900 (the RTL, testbench and cases of that commit with the sign-off scripts added). Synthesis of that tree: 48,132 LUT equivalents, 32,997 flip-flops, 127 block RAMs (`make synth`, 568 s).

## Coverage (`make coverage`)

Nineteen cases with line coverage under Verilator 5.046, two jobs in parallel, merged with `verilator_coverage`. Thirteen passed; six failed and wrote no coverage data, so the figure comes from the thirteen.

| Case | Result |
|---|---|
| dr10_log_wrap, rv03_lines_per_die_2 | build failed: `pocono_top` has no parameter `BLOCKS`, `PAGES` or `LINES_PER_DIE` (PINNOTFOUND) |
| rv01_late_prog_fail | 63 responses differ, first at 8057 us (0x01a00040, byte 48 0x68 for 0x97) |
| dr06_prog_fail_open_stripe | 95 responses differ with status 1 (data lost) where the rebuild should return data; time-out at 30 ms |
| dr06_flash_reset_during_program | die errors after the flash reset: tCH 0.168 ns at 289.7 us, then 70h and 00h in data-input state; 95 responses differ; time-out |
| dr09_core_reset_pin | stopped at its 40 ms limit with 1 of 44 responses checked |

```
rtl/core/reg_bus.v                              190    154     81.1
rtl/core/trace_capture.v                        394    283     71.8
rtl/link/link_crc32.v                            16      0      0.0
rtl/onfi/onfi_bch.v                             234    121     51.7
rtl/onfi/onfi_bch_tables.vh                      40      4     10.0
total                                          4176   3751     89.8
line coverage 89.8 percent against the required 90 percent: FAIL
```

The 16 lines of `link_crc32.v` are constant functions that run only at elaboration, so no run can reach them. They are counted as they are.

## Four-state run (`make fourstate`)

Icarus 13, case smoke for 300 us of simulated time (103 s). All 26 outputs of `pocono_top` were free of X and Z from four cycles after their domain's reset was released (1.1 us); the three data buses were checked only while driven. With `FOURSTATE_BREAK=1` an unknown forced onto channel 0's CLE at 200 us fails the run (25 passed, 1 failed). The first version of the monitor checked an enable and its pad in the same delta cycle and reported `usb_d` as Z when its enable rose; it now judges both 1 ps later.

## Block RAM model (`scripts/check_dp16kd.sh`)

Yosys's `cells_sim.v` has DP16KD only as a black box, so the project model `sim/ecp5/DP16KD.v` was written. The seven `pc_ram_2p` shapes of the design, mapped by `synth_ecp5` to 22 DP16KD, match the RTL on 10,055 random reads. With the upper row of the 36-bit mode moved onto the lower one, all 10,055 differ.

## Netlist simulation (`make netlist-sim`)

The netlist from `write_verilog -noattr` builds with the Yosys models (`common_sim.vh`, `ccu2c_sim.vh`, `cells_ff.vh`, `cells_io.vh`; `cells_sim.v` itself includes the last two twice) and the project's models of CLKDIVF, DELAYF, DP16KD, ECLKSYNCB, EHXPLLL, IDDRX2F, ODDRX1F and ODDRX2F. Verilator rejects the Yosys TRELLIS_IO model (`Unsupported: tristate in top-level IO: 'T'`), so it runs under Icarus. The Icarus build takes about 35 minutes and the simulation runs at 0.14 us of simulated time a second, so the 6.2 ms smoke case needs about 12 hours.

The first run never brought the link up: at the 500 us heartbeat the host was still training. The same fault showed in the link unit testbench with only `host_link` synthesized (RTL links at 115.9 us, the netlist not by 520 us). The VCDs of the two differ first at 2.0 us, where `tx_clk_pin` is X in the netlist. The TRELLIS_IO model computes its output enable in an `always @(*)` block, which Icarus never runs while T holds still, and an OB leaves T unconnected, so every LVDS output stays X. With the enable evaluated once at 1 ps the unit testbench links at 115.9 us, as the RTL does. `netlist_sim.sh` now wraps the netlist in a `pocono_top` that does this for all 113 output and bidirectional pads. On that build the full netlist links at 114.3 us, the same time as the RTL run, and reaches the case's flush and `wait_idle`. The whole smoke case had not finished when this record was written, so the netlist check has not yet passed.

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
