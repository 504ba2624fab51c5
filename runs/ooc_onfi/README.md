# Out-of-context run: one ONFI channel with its BCH codec

`scripts/ooc_onfi.sh` (`make ooc-onfi`) synthesizes `onfi_channel` with its sequencer, codec and bridges with `yosys synth_ecp5 -nowidelut`, then places and routes it with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --placer static --seed 1`, with `flash_clk` at 66.7 MHz and `core_clk` at 73.3 MHz, a third above 50 and 55 MHz. No allow-fail option is given. It fails on a LUT count over 3,000 (before packing, LUT4 + 2 per CCU2C + 6 per 16x4 distributed RAM, which is nextpnr's own count before packing), on nextpnr's packed TRELLIS_COMB count over 3,000, on more than two block RAMs, on any multiplier, on a clock below target, on a tool error or a missing report line. Tools: Yosys 0.69+post, nextpnr-0.11.1. A second stage places and routes the pin layer `onfi_io` of all eight channels on their pins from `constraints/pins.lpf` with PLL A (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed 1`), and a third synthesizes the byte-rate syndrome registers that the decoder does not use. Both are described below.

## Runs

The first attempt did not run: nextpnr refused the clock LPF because the out-of-context ports have no pins (`ERROR: IO 'wdata_valid' is unconstrained in LPF`). The clocks are now set by a pre-pack script (`ctx.addClock`), which needs no pin constraint.

The first complete run missed `flash_clk`:

```
ERROR: Max frequency for clock 'flash_clk': 62.12 MHz (FAIL at 66.70 MHz)
clk-to-q  5.83  5.83 Source codec.buffer.mem.0.0.DOB9
...
setup     0.00 16.10 Source codec.acc_TRELLIS_FF_Q.DI
```

The sector buffer's unregistered block RAM output (5.8 ns clock to output) fed the GF(2^14) multiplier of Berlekamp-Massey directly. Its read data now passes a register first, and the discrepancy and squaring steps take one cycle more. That run reached 68.2 MHz, but counted 3,007 LUTs before packing once the write-port slices of the distributed RAMs were included. The syndrome conversion went from nibbles (four constant tables) to bit pairs (two), the output addressing lost an adder and the root count compare became an equality, which gave 2,948.

Placing the read capture in fabric flip-flops (the I/O logic of a DQ pin has one clock) moved the placement, and `flash_clk` fell to 69.7 MHz on a path from the Chien search terms through the root count and the search end into the buffer read enable (14.3 ns). The search hits are now registered with their position before the correction logic: 88.8 MHz. Adding the packed count to the check then showed 3,088 TRELLIS_COMB against 2,930 before packing. nextpnr adds entry cells to every carry chain (156 COMB for 138 CCU2C). The sector and search counters now count down, so byte addresses need no subtractor, syndrome addresses are concatenations, the halved Berlekamp-Massey `k` takes one incrementer for both updates, the round lives in the index counter, small counters are plain logic and the power-up wait uses counters that are idle then.

| Run | LUTs before packing | Packed COMB | CCU2C | `flash_clk` Fmax | `core_clk` Fmax | Result |
|---|---|---|---|---|---|---|
| first complete | 3,019 | | 133 | 62.1 MHz | 91.5 MHz | fail, timing |
| registered buffer read | 3,007 | | 138 | 68.2 MHz | 94.2 MHz | fail, LUTs |
| bit-pair syndromes | 2,948 | | 138 | 76.3 MHz | 88.9 MHz | pass then |
| fabric read capture | 2,932 | 3,088 | 138 | 69.7 MHz | 83.9 MHz | pass then |
| registered Chien hits | 2,930 | 3,088 | 138 | 88.8 MHz | 102.2 MHz | fail, packed LUTs |
| fewer carry chains | 2,829 | 2,955 | 107 | 87.5 MHz | 92.1 MHz | pass |

## Final run

```
LUT4 2319
CCU2C 107
TRELLIS_DPR16X4 50
LUTs 2833 (LUT4 + 2 CCU2C + 6 DPR16X4), budget 3000
TRELLIS_FF 1685
DP16KD 1
MULT18X18D 0
ooc_onfi: flash_clk: Max frequency for clock 'flash_clk': 79.45 MHz (PASS at 66.70 MHz)
ooc_onfi: core_clk: Max frequency for clock  'core_clk': 94.55 MHz (PASS at 73.30 MHz)
ooc_onfi: nextpnr LUT4s before packing: 2833
Info: 	        TRELLIS_COMB:    2959/  83640     3%
ooc_onfi: 2959 packed LUT sites within the budget of 3000
ooc_onfi: pins: strobe leading path 2.60 to 4.43 ns, trailing path 2.77 to 4.31 ns, pulse width error -0.52 to +0.33 ns
ooc_onfi: pins: DQ input to capture flip-flop 1.77 to 4.15 ns
ooc_onfi: byte-rate syndromes, alpha form: 648 LUT4, 224 FF
ooc_onfi: byte-rate syndromes, remainder form: 339 LUT4, 224 FF
ooc_onfi: codec as built: 1458 LUT4, 23 CCU2C
ooc_onfi: pass
```

The channel is four LUTs larger than in the run before the include change (2,829 and 2,955), from RTL that changed between the two, and `flash_clk` reaches 79.5 MHz against 87.5 MHz then, on a different placement. The packed count leaves 41 LUTs of the 3,000. Only seed 1 was run. Paths between `core_clk` and `flash_clk` pass only through the Gray-pointer FIFOs and two-flop synchronizers of the channel, and nextpnr reports them as cross-domain paths of about 1.6 ns without a constraint.

## Pin layer and interface timing

The earlier pin layer sent WE# and RE# through ODDRX1F on `flash_clk`, low for exactly 10 ns, so tWP and tRP had no margin and lost the output's duty-cycle distortion (-0.2 ns). Its read capture on `capture_clk` at 2.5 ns sampled 22.5 ns after RE# fell, 1.0 ns before the data of a 7 ns round trip arrived. Each strobe is now the XNOR of a register toggled on `flash_clk` and one that follows it on the falling edge of `capture_clk`, low for 10 ns plus the phase. DQ, CLE and ALE leave from I/O registers on `capture_clk`, and read data is captured in fabric on the falling edge of `flash_clk`, 30 ns after the RE# leading edge. The pin stage gave the routed paths of that layout:

```
ooc_onfi: yosys and nextpnr-ecp5 on the pin layer of eight channels, capture_clk coarse 5 fine 7
ooc_onfi: pins: Max frequency for clock '$glbnet$flash_clk_capture': 157.63 MHz (PASS at 50.00 MHz)
ooc_onfi: pins: Max frequency for clock         '$glbnet$flash_clk': 204.79 MHz (PASS at 50.00 MHz)
ooc_onfi: pins: Max delay posedge $glbnet$flash_clk         -> negedge $glbnet$flash_clk_capture: 3.61 ns
ooc_onfi: pins: strobe leading path 2.60 to 4.43 ns, trailing path 2.77 to 4.31 ns, pulse width error -0.52 to +0.33 ns
ooc_onfi: pins: DQ input to capture flip-flop 1.77 to 4.15 ns
```

A first placement of the same layout with the capture in the DQ I/O registers on `capture_clk` gave strobe paths of 2.00 to 3.43 ns. That capture samples 21.6 ns after the RE# leading edge and missed the setup of the latest round trip by about 1 ns, so the capture moved to fabric. The margins of the specification, section Interface timing, with these figures:

| Parameter | Before | After, placed | After, fast corner |
|---|---|---|---|
| tWP, tRP | -0.2 ns | 0.77 ns | |
| tWH, tREH | 2.8 ns | 0.78 ns | |
| tWC, tRC | 0 ns less jitter | -0.1 ns (jitter) | -0.1 ns (jitter) |
| tDS | 2.6 ns | 4.87 ns | 4.08 ns |
| tDH, tCLH, tALH | 4.6 ns | 0.79 ns | |
| read setup | -1.0 ns | 1.42 ns | |
| read hold | 9.0 ns | 2.67 ns | 0.03 ns |

The channel testbench proves the margins against die models that check every mode 5 minimum exactly, through a board model that delays each pin by the budget's figures with the losses folded in, and with the dies' strict output hold. Both corners pass under Verilator (73 passed, 0 failed each) and the slow corner's short run under Icarus (35 passed). The smallest values the dies saw over both corners were tWP and tRP 10.771 ns, tWH and tREH 7.779 ns, tDS 11.590 ns, tDH, tCLH and tALH 5.790 ns, tWC and tRC 20.000 ns. The checks failed on bad inputs:

| Run | Result |
|---|---|
| fast corner, read data 0.1 ns earlier (`-GREAD_SKEW=-0.1`) | 45 passed, 28 failed (status and read data) |
| slow corner, read data 1.5 ns later (`-GREAD_SKEW=1.5`) | 28 passed, 23 failed |
| fast corner, `capture_clk` at 2.5 ns (`-GCAPTURE_PHASE=2.5`) | 69 passed, 4 failed, 40 die timing errors, first `tWH 6.870 ns < 7.000 ns` |

Not checked: the figures are those of the pin layer placed alone, and the whole design's routed delays were not available. The fast corner is an assumed 0.65 of the placed delays, since nextpnr times one corner. The output and input buffers, the board and the PLL jitter are assumed. The top-level testbench has no pin delays and runs the dies with their long output hold. `pocono_top` still sets the 2.5 ns phase. The pin stage's own check (16 strobe gates and 64 capture routes found) was seen to fail on a routes file cut to 40 lines (`FAIL: found 4 of 16 strobe gates and 8 of 64 DQ capture routes`).

## Capture-side reset synchronizer

The `capture_clk` registers of the pin layer were reset by `flash_rst` directly, so its release was a path from a `flash_clk` register to every channel's pins with 1.59 ns or 11.59 ns to arrive. In the whole design it was routed 13.19 ns from its synchronizer to channel 2 (runs/signoff, crossing check). Each channel's pin layer now has a two-stage synchronizer on `capture_clk` that resets those registers, with a keep attribute so that Yosys does not merge the eight copies. The trailing and stage registers keep their names in the netlist for the crossing list. The channel itself did not change, so its figures repeat those of the final run. The pin stage placed differently:

```
ooc_onfi: 2959 packed LUT sites within the budget of 3000
ooc_onfi: flash_clk: Max frequency for clock 'flash_clk': 79.45 MHz (PASS at 66.70 MHz)
ooc_onfi: pins: Max delay posedge $glbnet$flash_clk         -> posedge $glbnet$flash_clk_capture: 4.10 ns
ooc_onfi: pins: Max delay posedge $glbnet$flash_clk         -> negedge $glbnet$flash_clk_capture: 2.21 ns
ooc_onfi: pins: strobe leading path 2.54 to 3.98 ns, trailing path 1.85 to 3.15 ns, pulse width error -1.01 to +0.01 ns
ooc_onfi: pins: DQ input to capture flip-flop 1.32 to 3.62 ns
ooc_onfi: pass
```

| Pin stage figure | Before | With the synchronizer |
|---|---|---|
| `flash_clk` rising to `capture_clk` rising | 4.57 ns (reset into the I/O registers) | 4.10 ns (reset into the synchronizers only) |
| `flash_clk` rising to `capture_clk` falling | 3.61 ns | 2.21 ns |
| strobe leading path | 2.60 to 4.43 ns | 2.54 to 3.98 ns |
| strobe trailing path | 2.77 to 4.31 ns | 1.85 to 3.15 ns |
| pulse width error | -0.52 to +0.33 ns | -1.01 to +0.01 ns |
| DQ input to capture flip-flop | 1.77 to 4.15 ns | 1.32 to 3.62 ns |
| tWP, tRP margin | 0.77 ns | 0.28 ns |
| tWH, tREH margin | 0.78 ns | 1.10 ns |
| read hold, fast corner | 0.03 ns | -0.31 ns |

The same script on the tree before the change gave the earlier figures exactly, so the difference is the placement of the new layout and not noise between runs. The read hold at the assumed fast corner is now negative. The specification's budget and the channel testbench's corners still use the earlier figures, and the specification says so. Only seed 1 was run.

The testbench's new reset check was seen to fail: with `+late_capture_reset`, which holds the capture side in reset for 24 `capture_clk` cycles after every flash reset, the slow corner ended `72 passed, 2 failed`, with `pin request while the capture side is in reset` at each of the three flash resets after power-up and timing errors in the die models.

## Byte-rate syndromes

The stage generates the 16 odd syndrome registers, 14 bits each with one byte a cycle, in two forms and synthesizes them alone: 648 LUT4 in the polynomial basis of alpha, 339 LUT4 as remainders by the minimal polynomials (224 flip-flops each). The remainder form still needs its conversion to the alpha basis, about 210 LUTs as a selection of the 16 registers into the shared multiplier, and would replace about 100 LUTs of the present conversion (an estimate, not a run). The channel has 41 LUTs to spare, so the decoder keeps computing the syndromes from the remainder after the sector, at a worst case of 11,713 cycles.

## Checks of the script itself

The script was seen to fail on bad inputs: with the budget set to 2,800 (`ONFI_LUT_BUDGET=2800`) it stopped with `FAIL: 2829 LUTs over the budget of 2800` and `FAIL: 2955 packed LUT sites over the budget of 2800`; with `flash_clk` at 100 MHz (`ONFI_FLASH_MHZ=100`) with `FAIL: flash_clk misses its target` and nextpnr's exit status; with the tools off the PATH with `FAIL: yosys not found`. Each exited 1. An earlier version that read the packed count with the wrong pattern stopped with `FAIL: no TRELLIS_COMB count` instead of passing.

## Read capture in the I/O cell, strobes at reset

The read hold at the fast corner had gone from +0.03 ns to -0.31 ns when the capture-side synchronizer moved the placement, because the read round trip contained the fabric route from each DQ pad to its capture flip-flop (1.32 to 4.15 ns over the two placements). The pin layer now samples read data in the I/O cell of each DQ pin. That cell has one clock, which its output registers need on `capture_clk`, so the sample is the falling-edge half of an IDDRX1F on `capture_clk` at 31.59 ns, which no single-data-rate input register can take there. The die's output window at that cell runs from 16 ns plus the longest round trip to 25 ns plus the shortest, and no edge of `flash_clk` or `capture_clk` falls inside it without delay. The capture edge was therefore chosen from the budget and the window moved onto it by a 120-tap delay (3.00 ns at the assumed 25 ps) in each DQ input cell and another in the RE# output cell. A fabric register takes Q1 on the falling edge of `flash_clk` at 50 ns, so `CAPTURE_DELAY` stays 3. The only route left in the read path is the RE# leading path through its gate.

A reset cleared the strobe leading register from `flash_rst` and the trailing register from the capture-side synchronizer, so a reset that found both at one dipped the pin low, and a reset during a pulse cut it short. Neither register is cleared now. `flash_rst` holds the leading register, a pulse in progress ends at its full width and the pair stays equal. Both start at zero from configuration.

The pin stage now computes every margin of the budget from its routed figures and the assumed ones and fails when one other than tWC and tRC is negative. Its run on commit 5d72f32 (`make ooc-onfi`, seed 1):

```
ooc_onfi: 2811 LUTs within the budget of 3000
ooc_onfi: flash_clk: Max frequency for clock 'flash_clk': 85.48 MHz (PASS at 66.70 MHz)
ooc_onfi: 2937 packed LUT sites within the budget of 3000
ooc_onfi: pins: WE# leading path 1.92 to 3.25 ns, trailing path 1.81 to 3.28 ns, pulse width error -0.34 to +0.15 ns
ooc_onfi: pins: RE# leading path 2.05 to 3.91 ns, trailing path 1.81 to 3.38 ns, pulse width error -0.54 to +0.21 ns, then 3.00 ns of delay taps
ooc_onfi: pins: DQ pad to input register 0.15 to 0.15 ns, then 3.00 ns of delay taps; captured bit to clk 0.52 to 1.73 ns of 8.41
ooc_onfi: pins: read round trip 11.80 to 13.66 ns placed, 7.81 ns at the fast corner, capture at 31.59 ns
ooc_onfi: pins: margin read setup: +1.43 ns
ooc_onfi: pins: margin read hold, fast corner: +0.82 ns
ooc_onfi: pins: margin tWC, tRC: -0.10 ns, the PLL A period jitter at a 20 ns byte time
ooc_onfi: pass
```

The channel's own figures differ from the final run above (2,811 LUTs, 2,937 packed, 85.5 MHz) because the channel RTL changed after that run, not with this change.

| Margin | Specification tables before | Synchronizer placement before | After, commit 5d72f32 |
|---|---|---|---|
| tWP, tRP | 0.77 ns | 0.28 ns | 0.75 ns |
| tWH, tREH | 0.78 ns | 1.10 ns | 0.90 ns |
| tWC, tRC | -0.1 ns | -0.1 ns | -0.1 ns |
| tDS | 4.08 ns | | 3.45 ns |
| tDH, tCLH, tALH | 0.79 ns | 1.95 ns | 1.82 ns |
| read setup | 1.42 ns | 2.40 ns | 1.43 ns |
| read hold, placed | 2.67 ns | 2.16 ns | 4.81 ns |
| read hold, fast corner | 0.03 ns | -0.31 ns | 0.82 ns |
| shortest strobe low time at the pins, channel testbench | 0.000 ns | | 11.591 ns |

The fast-corner hold stays positive for any RE# leading path above 0.79 ns and the setup for any below 5.34 ns. The same RTL placed before the leading registers were held in reset gave RE# leading paths of 2.58 to 3.58 ns and margins of 1.76 ns (setup) and 1.17 ns (fast hold), so the two margins still move with the RE# gate's placement, by 0.3 to 0.4 ns between these two runs.

tWC and tRC stay at -0.1 ns. The byte time is 20 ns at the 50 MHz of the requirements and mode 5 allows exactly 20 ns, so any period jitter is lost, and the budget gives nothing to trade for it.

### Checks

The channel testbench corners were recomputed from the run above (RE# and DQ delay models at 25 ps a tap at the slow corner, folded into the board delays at the fast corner). `tb/unit/onfi/run.sh` passed, 7 of 7, with both channel corners at 75 passed under Verilator and the short Icarus run at 37 passed. The smallest values the dies saw were tWP and tRP 10.751 ns, tWH and tREH 7.899 ns, tDH, tCLH and tALH 6.820 ns, tWC and tRC 20.000 ns. The smoke case passed on commit d1736a6 (`TB_BUILD=build/tb bash tb/run_cases.sh verilator smoke`, 14 passed, 0 failed, 8,654 us simulated). Lint passed.

The checks were seen to fail on bad inputs:

| Run | Result |
|---|---|
| fast corner, read data 0.9 ns earlier (`-GREAD_SKEW=-0.9`) | 47 passed, 28 failed (status and read data) |
| fast corner, read data 0.8 ns earlier | 75 passed |
| slow corner, read data 1.5 ns later (`-GREAD_SKEW=1.5`) | 28 passed, 23 failed (status reads, so the dies never became ready) |
| slow corner, read data 1.4 ns later | 75 passed |
| strobe width check on the pin layer before this change, slow corner | 74 passed, 1 failed: RE# low for 0.000 ns, WE# low for 0.439 ns at the flash reset in a data transfer |
| the same with its two strobe clears 1.5 ns apart | 74 passed, 1 failed: RE# 1.500 ns, WE# 1.939 ns |
| pin stage with a required margin of 1 ns (`ONFI_PIN_MARGIN=1.0`) | `FAIL: margin below 1.00 ns: tWP, tRP, tWH, tREH, read hold, fast corner`, exit 1 |
| pin stage with `capture_clk` at fine phase 2, 0.45 ns (`ONFI_CAPTURE_FPHASE=2`, pin stage alone) | tWP and tRP margin -0.39 ns, `FAIL: margin below 0.00 ns: tWP, tRP` |
| capture side held in reset 24 cycles after each flash reset (`+late_capture_reset`), slow corner | 73 passed, 2 failed, 9 pin requests while the capture side was in reset |

The new crossing from the IDDRX1F outputs on `capture_clk` into `data_in` on `flash_clk` is listed in the crossing list as a fixed-phase crossing with an 8.41 ns window, and the crossing check now takes an IDDRX1F output as launched by its SCLK. On the whole design synthesized from commit d1736a6, `check_cdc.py` found all 55 listed crossings, `g_onfi_io[*].io.data_in` 8 of 8, and no unlisted crossing; its routed part needs a routed run (below). The same check without the IDDRX1F line found `data_in` 0 of 8 and stopped with `FAIL: onfi_dq_in[0].DI is fed by a cell the check does not know: g_onfi_io[0].io.g_dq[0].capture (IDDRX1F)` for each of the 64 bits.

The whole design from commit d1736a6 packs to 50,685 TRELLIS_COMB of 83,640, 31,717 TRELLIS_FF, 237 I/O, 118 IOLOGIC and 75 SIOLOGIC (`make pnr SEED=1`). Router2 did not converge on seed 1: overuse fell to 20 wires at iteration 188 and then rose to 750 at iteration 437, about 41 minutes after nextpnr started and 30 minutes into routing, and the run was stopped, so no routed figure of this pin layer in the whole design exists. Each delay cell is packed as a DELAYF whose LOADN, MOVE and DIRECTION inputs nextpnr ties to constants through the fabric, 5.4 to 6.2 ns of routing each in the pin stage, so the 72 delay cells add 216 routed nets at the device edge. Whether they add to the congestion was not measured.

Seed 3 (`bash scripts/pnr.sh route build/pnr/seed3 3` on the same netlist, 16 minutes from start to end) routed and met every clock with no hold violation: core_clk 57.52 MHz against 55, flash_clk 60.19 against 50, flash_clk_capture worst slack 17.43 ns, rx_sclk 163.75 against 125, tx_sclk 139.24 against 125, sdram_clk 122.77 against 100, usb_clk 97.26 against 60. The crossing check on that run passed with 0 problems, all 55 listed crossings found, and the new crossing from `capture_clk` into `data_in` routed at 3.38 ns against its 8.41 ns window (`flash_clk` to the falling `capture_clk` edge 1.84 ns against 11.59). The pin-layer margins were not computed from this routed design, because the pin stage's route extraction reads the probe top's names and was not run on it.

Lint failed on commits d1736a6 to 88050f1 (`SYNCASYNCNET` on `rst`, which both resets and holds registers of the pin layer) and passes from commit 9a3f22b, which waives that warning on the port.

Not checked: the whole design's routed pin paths were not put through the margin check, and only seed 1 of the pin stage was run. The delay tap, the buffers, the board and the PLL jitter are assumed, and the IDDRX1F latency (Q1 on the rising edge after its falling-edge sample) is that of the project's model, not a vendor model or hardware. The fast corner is an assumed 0.65 of the placed delays, the delay taps included. The top-level testbench runs the dies without board delays, with the delay models at 25 ps a tap.

## Channel core side without constant compares

Release 1.0 (commit af2f2d7) gave 2,900 LUTs before packing and 3,046 packed TRELLIS_COMB, over the budget of 3,000. Of the packed count, 388 COMB sat in carry chains for 122 CCU2C, so each chain cost nextpnr about two more cells. The channel's core side built five of these chains for compares against constants or against a single bit: the three FIFO room checks (`cmdq_level`, `rid_level` and `wdq_level` at most 13), the owed-beat limit (`owed[13:9]` below 29 or 30) and `discard_stays` (`owed_next` above 0 or 1). It also added `owed + owed_step` a second time for the register although `owed_next` holds the same sum, and indexed `beat_data` by `32*fill_index`, which Yosys built as a multiplier into a shifter. The compares are now logic, the register takes `owed_next`, and the beat words are written by a case on `fill_index`.

| Commit | LUTs before packing | Packed COMB | CCU2C | `flash_clk` Fmax | `core_clk` Fmax |
|---|---|---|---|---|---|
| af2f2d7 (release 1.0) | 2,900 | 3,046 | 122 | | |
| this change | 2,726 | 2,848 | 103 | 85.31 MHz | 112.40 MHz |

`make ooc-onfi` passed on the change (`ooc_onfi: 2726 LUTs within the budget of 3000`, `ooc_onfi: 2848 packed LUT sites within the budget of 3000`), with every pin-layer margin as in the run above (tWC and tRC still -0.10 ns). The 152 packed sites left cover the cut flag that the read beats and erase events will gain.

The channel's function is unchanged. `yosys equiv_make` of the old and new `onfi_channel` (submodules as black boxes, `equiv_simple` and `equiv_induct`) proved all 857 equivalence points. The same check on a copy whose room check ignored `level[1]` stopped with an error and exit 1, so it does not pass a changed channel, although it stops on the black-box synchronizer rather than naming the point. `tb/unit/onfi/run.sh` passed 7 of 7 (channel corners 76 passed each, Icarus 38, codec 282 at one and two lanes), and the top-level `smoke` case passed under Verilator (`TB_BUILD=build/tb bash tb/run_cases.sh verilator smoke`, 15 passed, 0 failed, 8,543.4 us simulated). Lint failed once on the new room check (`UNUSEDSIGNAL`, level bit 0 does not decide a limit of 13) and passes with a waiver around it.

## Command queue with a second read position

The sequencer can now run the command behind the queue head first (see the reclaim record, section Erases in the channel's command queue). The command bridge became `onfi_cmd_queue.v`, the Gray-pointer FIFO of `pc_async_fifo` with a read address of the head or the entry behind it, a flag for an entry already run, and a pointer that then steps twice, one entry a cycle, so its Gray code never changes two bits at once. The sequencer gained the Peek state, the head's die and kind, and the status reads of the other die before each command and between a program's planes.

| Commit | LUTs before packing | Packed COMB | CCU2C | DPR16X4 | FF | `flash_clk` Fmax | `core_clk` Fmax |
|---|---|---|---|---|---|---|---|
| `b51a9d5` (before, record above) | 2,726 | 2,848 | 103 | 51 | | 85.31 MHz | 112.40 MHz |
| `dd6a478` | 2,752 | 2,874 | 103 | 51 | 1,706 | 76.77 MHz | 106.42 MHz |

`make ooc-onfi` passed on `dd6a478` (`ooc_onfi: 2752 LUTs within the budget of 3000`, `ooc_onfi: 2874 packed LUT sites within the budget of 3000`, seed 1), with the pin-layer margins as before (tWC and tRC -0.10 ns). The script's Yosys commands on the channel of `b51a9d5` gave 2,211 LUT4 (2,723 LUTs) and 1,696 flip-flops, so the change adds 29 LUT4 and 10 flip-flops. Their split between the queue and the sequencer was not measured. `flash_clk` fell from 85.3 to 76.8 MHz on a different placement and still passes the 66.7 MHz target. 126 packed sites of the 3,000 are left. `bash scripts/lint.sh` passes.

### Checks

`bash tb/unit/onfi/run.sh` passed 7 of 7 on `dd6a478` (channel corners 1 and 2 94 passed each, Icarus 38, codec 282 at one and two lanes, codec under Icarus 18). The channel testbench has three new parts: an erase for die 1 queued behind two programs for die 0, which must start before the second program's transfer ends, an erase that ends early in a transfer for die 0, whose report must come before that transfer ends, and a read for die 0 queued behind a program for die 1 while die 1 erases, which must finish before that program's transfer. The same testbench on the channel of `b51a9d5` (corner 1) failed exactly these three checks, 91 passed and 3 failed (`erase started -41 cycles before the second program's transfer ended`, `erase reported 8856 cycles after R/B# rose, after 1 transfers of the other die`). On the new channel the figures were 9,446 cycles ahead and 4,169 cycles with no transfer in between.

The check that a failed cache program and the next one are reported after the transfer of the other die failed on the new channel, because the report now comes from the status read between that transfer's planes. Its point is that FAILC and FAIL are read in the same status byte, so it now checks that both reports come from one status read (2 core cycles apart, against 2 before). With the earlier report reading FAIL instead of FAILC planted in the sequencer, the testbench fails on that program's status (93 passed, 1 failed), as before. With the sequencer planted to report *last* only in a status read that reports no *previous*, the new check failed (reports 4,784 core cycles apart, 93 passed, 1 failed).
