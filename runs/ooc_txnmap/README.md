# Out-of-context run: transaction layer, map cache and SDRAM controller

`scripts/ooc_txnmap.sh` synthesizes `txn_layer` and `map_cache` with `sdram_ctrl` (joined by a small wrapper the script writes) with `yosys synth_ecp5 -nowidelut`, then places and routes each with `nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static`, with `core_clk` at 73 MHz and `sdram_clk` at 133 MHz, a third above 55 and 100 MHz. It fails on a LUT or block RAM count over budget, a clock below target, a tool error or a missing report line. Tools: Yosys 0.69+post, nextpnr-0.11.1. LUTs are nextpnr's TRELLIS_COMB sites, which include the six sites each 16x4 distributed RAM takes.

## First run

The first run failed both ways. The transaction layer used 2,904 LUTs against 2,500, and the SDRAM clock reached 115.4 MHz against 133.

```
txn_pnr.log: TRELLIS_COMB:    2904/  83640     3%
txn_pnr.log: TRELLIS_RAMW:     264/  10455     2%
map_pnr.log: ERROR: Max frequency for clock      'clk': 115.38 MHz (FAIL at 133.01 MHz)
```

In the transaction layer, 264 distributed RAMs of 16x4 bits took about 1,600 of the LUTs. The largest were the flash read landing queue (32 x 138 bits), a 128 x 16 copy of the snapshot valid bits used to merge at write time, and two copies of the chunk table. The load RAM now has a snapshot half and a flash half, and the merge is done when a response is read, so the valid-bit copy is gone. The low half of a flash beat is written as it arrives and only the high half is queued (72 bits wide). One chunk table serves both readers, the header queue became two registers, and the default number of outstanding flash reads went from 8 to 4, which halves the high-half queue.

In the controller the critical path ran from the map bridge's read pointer through the arbiter and the row compare of the next request into the current request registers. A two-entry request queue now separates the arbiter from the command logic, the map bridge head is held in a register, and the burst and share limits are registered flags.

## Result

| Block | Item | First run | Final | Budget or target |
|---|---|---|---|---|
| txn_layer | LUTs | 2,904 | 2,324 | 2,500 with the register bus |
| txn_layer | distributed RAMs (16x4) | 264 | 150 | |
| txn_layer | flip-flops | 439 | 872 | |
| txn_layer | block RAMs | 2 | 2 | 2 |
| txn_layer | `core_clk` Fmax, routed | 93.6 MHz | 124.4 MHz | 73 MHz |
| map_cache + sdram_ctrl | LUTs | 1,463 | 1,538 | 3,000 |
| map_cache + sdram_ctrl | flip-flops | | 753 | |
| map_cache + sdram_ctrl | block RAMs | 8 | 8 | 8 |
| map_cache + sdram_ctrl | `core_clk` Fmax, routed | 83.8 MHz | 97.4 MHz | 73 MHz |
| map_cache + sdram_ctrl | `sdram_clk` Fmax, routed | 115.4 MHz | 144.5 MHz | 133 MHz |

```
txn_layer: yosys LUT4 1172, DPR16X4 150, FF 872, DP16KD 2; nextpnr TRELLIS_COMB 2324 (budget 2500 LUTs, 2 block RAMs)
map_cache + sdram_ctrl: yosys LUT4 1020, DPR16X4 38, FF 753, DP16KD 8; nextpnr TRELLIS_COMB 1538 (budget 3000 LUTs, 8 block RAMs)
  Max frequency for clock      'clk': 144.53 MHz (PASS at 133.01 MHz)
  Max frequency for clock 'core_clk': 97.42 MHz (PASS at 73.00 MHz)
ooc_txnmap: passed
```

The transaction layer leaves 176 LUTs of the shared budget for the register bus, which is not built yet and is unlikely to fit in that. Only the default seed was run. Paths between `core_clk` and `sdram_clk` are not timed by nextpnr here; they pass only through the two-flop synchronizers and Gray-pointer FIFOs listed in the specification chapter Map cache and SDRAM controller. The pin layer `sdram_io` is not part of this run, because its I/O registers need placed pins.

## Checks of the script itself

The script was seen to fail on a bad input twice during this work: the run with 2,558 LUTs in the transaction layer stopped with `FAIL: txn_layer: 2558 LUTs over the budget of 2500`, and an earlier version that read the wrong field of the utilization line stopped with a parse failure instead of passing.

## Unit tests

`tb/unit/txnmap/run.sh` runs the three testbenches (transaction layer, map cache with SDRAM controller, USB bridge) under Icarus (`--full` adds the efficiency build). `run.sh --break` plants six faults in copies of the RTL (merge order, completion order, read-to-write turnaround, read latency, a skipped write-back, a register reply without asking the core), and each was caught:

```
txnmap: planted fault merge_order caught
txnmap: planted fault done_order caught
txnmap: planted fault turnaround caught
txnmap: planted fault read_latency caught
txnmap: planted fault write_back caught
txnmap: planted fault busy_answer caught
6 passed, 0 failed
```

Both testbenches also pass under Verilator 5.046 (`--binary --timing`), run by hand. The map testbench first failed there: it sampled the map port handshake right after the clock edge, which Verilator resumes after the edge's updates. It now drives at the falling edge and learns of each transfer from a register set at the rising edge. Its share check also assumed that an interval touches at most one partial window of 1024 cycles; the bound now allows two.

## SDRAM clock margin, read capture and trace clients

The placement of the whole device put `sdram_clk` far below target, with the worst paths in trace capture's SDRAM side and the read capture. Out of context the controller had little margin too: its path from the request state through the row compare of the current request to the load enable of the request queue ran through eight to fourteen LUT levels, depending on placement. The script also read the placement estimate as well as the routed report, so the first run below failed on the estimate (130.3 MHz) although routing reached 137.4 MHz. It now reads only the report after routing.

Three changes followed. Each trace client enters the controller through a skid buffer of two registers, so `tw_ready` and `tr_ready` are registers and no trace logic sits in the arbiter's path. The current request's row hit is a register, loaded with the request from a compare of registers and updated by its own activate and precharge. Read data is captured in the input register of each DQ cell on `sdram_clk` and retimed by one fabric register, so no path runs between `sdram_pin_clk` and `sdram_clk`. A first version of the hit register found the hit a cycle after a request came straight from the arbiter. That bubble cut the full-share efficiency of the unit testbench from 89 to 62 percent (246.8 MB/s), and it was replaced by the compare of each waiting request. A placed and routed run of the version without the hit register gave 122.2 MHz, and of the bubble version 132.7 MHz.

| Block | Item | Start (tree at d2a2e47) | Final | Target |
|---|---|---|---|---|
| map_cache + sdram_ctrl | LUTs (nextpnr TRELLIS_COMB) | 1,529 | 1,814 | 3,000 |
| map_cache + sdram_ctrl | flip-flops | 773 | 938 | |
| map_cache + sdram_ctrl | block RAMs | 8 | 8 | 8 |
| map_cache + sdram_ctrl | `sdram_clk` Fmax, routed | 137.4 MHz | 138.0 MHz | 133 MHz |
| map_cache + sdram_ctrl | `core_clk` Fmax, routed | 98.2 MHz | 97.6 MHz | 73 MHz |
| txn_layer | LUTs, `core_clk` Fmax | 2,242, 115.9 MHz | unchanged | 2,500 with the register bus, 73 MHz |

```
map_cache + sdram_ctrl: yosys LUT4 1288, DPR16X4 38, FF 938, DP16KD 8; nextpnr TRELLIS_COMB 1814 (budget 3000 LUTs, 8 block RAMs)
  Max frequency for clock      'clk': 137.97 MHz (PASS at 133.01 MHz)
  Max frequency for clock 'core_clk': 97.61 MHz (PASS at 73.00 MHz)
ooc_txnmap: passed
```

The placement estimate of the final run was 123.4 MHz, so the routed margin of 4 percent depends on placement. Only the default seed was run. The pin layer is still outside this run, because its I/O cells need placed pins, and the joined run of trace capture and the controller is in the run record ooc_regbus.

## Trace share run (design review DR-3)

The map testbench's phase 3 saturates both trace clients while map traffic runs, with the default shares, and phase 3 of the `--full` build gives both clients the whole window. Results of the final RTL:

| Build | Cycles | Capture | Readout | Map | Total |
|---|---|---|---|---|---|
| default shares | 60,917 | 160.3 MB/s | 39.8 MB/s | 12.2 MB/s | 212.2 MB/s |
| full shares | 135,217 | 175.4 MB/s | 175.3 MB/s | 5.5 MB/s | 356.2 MB/s, 89 percent of 400 MB/s |

Capture and readout together take 200.1 MB/s, at the 200 MB/s cap of the design review within the one-window slack that the share check allows. No top-level rate case was run.

## Run after the controller's waiting places (commit 058e6da)

`scripts/ooc_txnmap.sh` on the controller of commit 058e6da, which serves a granted request only after a cycle in one of two waiting places, keeps a registered zero flag per bank timer and chooses the client a cycle ahead: map cache and controller 1,621 LUT sites (from 1,814), sdram_clk 150.7 MHz routed (from 138.0), default seed only. The map testbench gives the same cycle counts as before, 356.2 MB/s with full shares.

## Controller paths to far clients (this round)

In the routed whole design (place-and-route record, run 11, controller of commit 3c472f8) `sdram_clk` reached 89.4 to 98.1 MHz. The worst paths ran from the current request's operation through the command decision into the enable of the current row (11 LUT levels, 8.00 ns of routing), and from the map bridge's pop through the arbiter into trace capture's readout hand-off and back into the controller's trace registers (run 10, and seed 3 of run 11). The controller of commit 058e6da had already moved the arbiter a cycle ahead. This change keeps every path toward trace capture, the map bridge and the pin layer at a register and one or two gates:

- `tw_ready`, `tr_ready` and `ready` are flip-flop outputs. Each ready is formed from the room the next cycle will have, which gives exactly the old handshake.
- The trace registers, the waiting places and the map bridge's head register load in every cycle in which they are free. A transfer only counts them, so their wide enables come from registers, and a trace valid that comes from far away drives only the write select, the count and the ready.
- Row and data of the three requests held (the one served and two waiting) stay in a ring in arrival order. Serving the next request moves a two-bit index and loads 15 control bits, where it loaded 59 bits from the same cycle's decision before. Each waiting place's row hit is compared before the head is selected.
- The controller releases from a reset register of its own.

| Block | Item | Before (commit a5ba281) | Without the ring | After | Target |
|---|---|---|---|---|---|
| map_cache + sdram_ctrl | LUTs (nextpnr TRELLIS_COMB) | 1,621 | 1,703 | 1,749 | 3,000 |
| map_cache + sdram_ctrl | flip-flops (yosys) | 1,030 | 1,033 | 1,063 | |
| map_cache + sdram_ctrl | `sdram_clk` Fmax, routed | 150.7 MHz | 175.7 MHz | 161.0 MHz | 133 MHz |
| map_cache + sdram_ctrl | `core_clk` Fmax, routed | 92.8 MHz | 104.3 MHz | 95.8 MHz | 73 MHz |

```
map_cache + sdram_ctrl: yosys LUT4 1231, DPR16X4 38, FF 1063, DP16KD 8; nextpnr TRELLIS_COMB 1749 (budget 3000 LUTs, 8 block RAMs)
  Max frequency for clock      'clk': 160.95 MHz (PASS at 133.01 MHz)
  Max frequency for clock 'core_clk': 95.81 MHz (PASS at 73.00 MHz)
ooc_txnmap: passed
```

Only the default seed was run. The ring cost 46 LUT sites, and its last run came out 15 MHz below the run without it, with the worst path inside the command decision (six LUT levels, starting at the run flag) and not through the ring. The decision itself (the current request's bank timers, hit flag and turnaround into the column command, the pop and the load of the next request) is still four to six LUT levels, all inside the controller, which must therefore be placed as one block beside its pins. The map testbench gives 17,717 checks passed and no SDRAM timing or command error. Its phase 3 (both trace clients saturated beside map traffic) takes 62,691 cycles with 160.9 MB/s of capture, 40.0 MB/s of readout and 11.8 MB/s of map traffic, against 62,043 cycles and 160.0, 39.7 and 11.9 MB/s before. The registered readies and the loads of free registers, without the ring and the reset register, gave the same 62,043 cycles as before. The difference comes from the controller's own reset register, which lets it leave reset a cycle later and shifts it against the testbench's traffic. The efficiency build (`run.sh --full`, both trace clients given the whole window) takes 135,165 cycles for 356.3 MB/s (135,217 cycles and 356.2 MB/s before), and `run.sh --break` still catches all seven planted faults.
