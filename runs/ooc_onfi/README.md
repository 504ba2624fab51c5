# Out-of-context run: one ONFI channel with its BCH codec

`scripts/ooc_onfi.sh` (`make ooc-onfi`) synthesizes `onfi_channel` with its sequencer, codec and bridges with `yosys synth_ecp5 -nowidelut`, then places and routes it with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --placer static --seed 1`, with `flash_clk` at 66.7 MHz and `core_clk` at 73.3 MHz, a third above 50 and 55 MHz. No allow-fail option is given. It fails on a LUT count over 3,000 (before packing, LUT4 + 2 per CCU2C + 6 per 16x4 distributed RAM, which is nextpnr's own count before packing), on nextpnr's packed TRELLIS_COMB count over 3,000, on more than two block RAMs, on any multiplier, on a clock below target, on a tool error or a missing report line. Tools: Yosys 0.69+post, nextpnr-0.11.1. The pin layer `onfi_io` is not in this run, because its I/O logic needs placed pins.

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
LUT4 2315
CCU2C 107
TRELLIS_DPR16X4 50
LUTs 2829 (LUT4 + 2 CCU2C + 6 DPR16X4), budget 3000
TRELLIS_FF 1689
DP16KD 1
MULT18X18D 0
ooc_onfi: flash_clk: Max frequency for clock 'flash_clk': 87.52 MHz (PASS at 66.70 MHz)
ooc_onfi: core_clk: Max frequency for clock  'core_clk': 92.08 MHz (PASS at 73.30 MHz)
ooc_onfi: nextpnr LUT4s before packing: 2829
Info:         TRELLIS_COMB:    2955/  83640     3%
Info:         TRELLIS_RAMW:      50/  10455     0%
ooc_onfi: 2955 packed LUT sites within the budget of 3000
ooc_onfi: pass
```

The worst `flash_clk` path runs from a decoder state flip-flop through the locator ring input into the accumulator, 11.4 ns (2.9 ns logic, 8.5 ns routing). The packed count leaves 45 LUTs of the 3,000. Only seed 1 was run. Paths between `core_clk` and `flash_clk` pass only through the Gray-pointer FIFOs and two-flop synchronizers of the channel, and nextpnr reports them as cross-domain paths of about 1.6 ns without a constraint.

## Checks of the script itself

The script was seen to fail on bad inputs: with the budget set to 2,800 (`ONFI_LUT_BUDGET=2800`) it stopped with `FAIL: 2829 LUTs over the budget of 2800` and `FAIL: 2955 packed LUT sites over the budget of 2800`; with `flash_clk` at 100 MHz (`ONFI_FLASH_MHZ=100`) with `FAIL: flash_clk misses its target` and nextpnr's exit status; with the tools off the PATH with `FAIL: yosys not found`. Each exited 1. An earlier version that read the packed count with the wrong pattern stopped with `FAIL: no TRELLIS_COMB count` instead of passing.
