# Out-of-context run: buffer_core

`scripts/ooc_buffer.sh` synthesizes `buffer_core` (combining buffer, stripe builder, victim selector and eviction scheduler, prototype parameters: 16 slots, 8 channels) with `yosys synth_ecp5 -nowidelut`, keeping the six modules apart for their counts, and runs `nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static` with `core_clk` at 73 MHz, a third above 55 MHz, and no allow-fail option. It fails on a unit over its LUT or block RAM budget, any multiplier, a block RAM with a same-address bypass, a slot or accumulator read bus that passes through logic, a block RAM address or enable of the slot memory, the byte-valid map or the accumulators that a flip-flop does not drive directly, a clock below 73 MHz, a tool error or a missing report. Tools: Yosys 0.69+post, nextpnr-0.11.1. LUTs are LUT4 plus two per CCU2C plus six per 16x4 distributed RAM (two slices of storage and the write-port slice); nextpnr's TRELLIS_COMB count is given beside them.

The wrapper cell `pc_ram_2p` leaves a read of an address written in the same cycle undefined and carries `no_rw_check` on its memory, so Yosys builds no read-first bypass around a block RAM. Up to run 7 the script also set the attribute on every memory itself. It no longer does, so the buffer is synthesized as in the whole-design run. The memory check reads Yosys's log and netlist. Every block RAM read port must show "don't care on collision" for each write port, and every bit of the slot read bus register (`rd_q` in `buffer_banks`) must be a flip-flop fed straight from a DP16KD output. The accumulator read bus (`acc_q` in `buffer_stripe`) must pass the same test. The check was seen to fail on each count: on the log of a test module whose wrapper copy lacks the attribute ("non-transparent", 156 LUT4 and 301 flip-flops around one 8192 x 128 memory against 16 LUT4 with it), on the netlist of run 7, whose slot read bus goes through a 16:1 multiplexer (0 of 128 bits straight from a block RAM), and on a netlist whose accumulator memory had a single write enable (0 of 128 bits, see Causes and fixes). Since run 10 the check also follows every address, write-enable, clock-enable and chip-select pin of the DP16KD cells of those memories and of the byte-valid map back to its driver, which must be a TRELLIS_FF output or a constant. On the netlist of run 10 it fails with 0 of 1,792 such pins of the slot memory, 0 of 192 of the byte-valid map and 0 of 832 of the accumulators (the first slot memory address comes from the write-port multiplexer).

The whole-design synthesis (`scripts/synth.sh`, which sets no attribute) of commit 6073094 maps both memories the same way: `core.buffer.banks.lines` to 64 DP16KD of width 2 and `core.buffer.stripe.accs` to 32 of width 4, each write port "don't care on collision" in its log. That run has 44,208 LUT equivalents and 135 block RAMs and passes `check_util.py`.

## Result (run 8, seeds 1 and 2)

| Unit | LUTs | Budget | Flip-flops | Block RAMs | Budget |
|---|---|---|---|---|---|
| combining buffer (`buffer_front`, `buffer_banks`) | 3,754 | 8,000 | 2,802 | 72 | 72 |
| stripe builder (`buffer_stripe`) | 831 | 4,000 | 708 | 32 | 24 |
| selector and scheduler (`buffer_select`, `buffer_sched`, `buffer_reads`) | 9,048 | 5,000 | 5,079 | 0 | 4 |
| top-level glue (status counters) | 77 | | | | |
| total | 13,710 | 17,000 | 8,589 | 104 | 100 |

```
  buffer_banks               529             145    72
  buffer_stripe              831             708    32
  buffer_select              897             855     0
  buffer_sched              4830            2910     0
  buffer_reads              3321            1314     0
10 block RAM read ports, 0 with a same-address bypass
slot read bus: 128 of 128 bits straight from 64 DP16KD of width [2]
accumulator read bus: 128 of 128 bits straight from 32 DP16KD of width [4]
utilization TRELLIS_COMB: 14220 of 83640
clock clk: Fmax 76.70 MHz against 73.00 MHz, met        (seed 1)
clock clk: Fmax 80.46 MHz against 73.00 MHz, met        (seed 2)
```

Run 8 is the tree of commit 189a2e1 with the selector of commit cf950c7 and the stripe builder of commit 1a55114, so `buffer_front`, `buffer_sched`, `buffer_reads` and `buffer_core` are those of run 7. Its before-and-after figures:

| | Run 7 | Run 7, current flow | Run 8 |
|---|---|---|---|
| LUTs, all units | 17,280 | 17,113 | 13,710 |
| `buffer_banks` | 2,474 | 2,474 | 529 |
| `buffer_stripe` | 1,839 | 1,839 | 831 |
| `buffer_select` | 1,339 | 1,339 | 897 |
| `buffer_select` and `buffer_sched` | 6,169 | 6,169 | 5,727 |
| selector and scheduler unit, with `buffer_reads` | 9,647 | 9,490 | 9,048 |
| TRELLIS_COMB after packing | 17,822 | | 14,220 |
| block RAMs | 96 | 96 | 104 |
| Fmax seed 1, MHz | 79.37 | | 76.70 |
| Fmax seed 2, MHz | 81.39 | | 80.46 |
| nextpnr time, seed 1 | 2,621 s | | 407 s |

"Run 7, current flow" is a synthesis of the run 7 tree by the present script, without the global `no_rw_check`. It moves `buffer_reads` from 3,478 to 3,321 LUTs and `buffer_front` from 3,243 to 3,233, with no change to their RTL, so those differences are not part of this work.

Timing is met on both seeds with less margin on seed 1. Its worst path starts at a byte-valid map block RAM (4.26 ns clock to output), passes the 8:1 pair multiplexer of the fill engines' byte-valid read and ends in the fill scan of `buffer_reads` (1.6 ns logic, 7.2 ns routing). Seed 2 has the path of run 7, from the front's S4 registers through the store write enable and the fill engine's wait to a byte-valid block RAM (2.7 ns logic, 9.1 ns routing). Placement and routing took about a sixth of the time of run 7, on the same shared machine.

## Runs

| Run | Change before it | Fmax, routed | LUTs |
|---|---|---|---|
| 1 | | nextpnr stopped: `IO 'wdata_valid[7]' is unconstrained in LPF` | |
| 2 | clock given by a pre-pack script instead of an LPF | stopped in routing, 39.3 MHz after placement | 17,341 |
| 3 | one read bus for the slot banks and one for the accumulators, fill fold register, transfer beat chosen a cycle ahead | 36.8 MHz | |
| 4 | line and accumulator read buses registered, store change folded a stage later | 46.4 MHz | 17,462 |
| 5 | die turns registered; issue scan in two registered steps with the die row picked by constant indices; events, read beats and the allocation offer registered | 57.4 MHz | 17,147 |
| 6 | selector in five registered stages; load versions found at T1; read commands and the new-stripe choice registered | 64.0 MHz | 17,072 |
| 7 | fill merge writes from registered valid bits | 79.4 MHz | 17,280 |
| 8 | one slot memory, one accumulator memory with byte enables, smaller selector; no global `no_rw_check` | 76.7 MHz (seed 2: 80.5) | 13,710 |
| 9 | the tree of commit cf950c7 (rebuild engine and a seventh accumulator) with the stripe builder of run 8 | 62.9 MHz, missed | 17,135 |
| 10 | the tree of commit a5ba281 (rebuild engine without multipliers) | 61.8 MHz (seed 2: 64.9), missed | 16,531 |
| 11 | every block RAM address and enable from a flip-flop; transfer and parity reads a cycle longer; read beats through a two-entry queue with a registered pick | 78.7 MHz | 16,632 |
| 12 | merge stage takes a beat only when empty; wide registers enabled from duplicated flip-flops; tree of commit c998330 | 76.3 MHz (seed 2: 78.5) | 16,693 |
| 13 | valid bits of the fill engines registered after the pair multiplexer | 81.4 MHz (seed 2: 86.1) | 16,843 |
| 14 | each half of the slot memory with its own kept copy of the address and enable registers | 84.9 MHz (seed 2: 85.4) | 16,788 |

Run 3 was a routed run of the same flow by hand (router2) on the netlist of that day; runs 4 to 14 are the script's own. Runs 10, 12, 13 and 14 placed and routed seeds 1 and 2, run 11 seed 1 only.

## Runs 10 to 14: block RAM inputs from flip-flops

Both worst paths of run 10 were the chain that run 11 of the full-device place-and-route record shows on its seed 1: a front stage register, the back end's write wait (`back_block`), the fill engines' choice of a beat, and the multiplexer of a byte-valid read address into a block RAM. Seed 1 took 16.17 ns, of which 2.70 ns were logic in 15 cells and 12.90 ns routing.

```
run 10 seed 1  61.84 MHz  front.s4_mask -> wr_en -> back_block -> reads.take_zero -> bv_beat -> banks.pair[4].ram raddr
run 10 seed 2  64.87 MHz  front.s3_kind -> s3_read -> back_block -> reads.take_src -> bv_beat -> banks.pair[4].ram raddr
```

Every address, write enable and read enable of the slot memory, the byte-valid map and the accumulators now comes from a flip-flop. Each requester states its request a cycle ahead, and `buffer_banks` or `buffer_stripe` registers the choice between requesters. The front's stages grow from S5 to S7, and a store is acknowledged two cycles later. Its valid bits are written at S5 and its bytes at S6, so a later micro-op of the same beat, which is at least four cycles behind, still reads both after they are written. The fill engines' write is chosen a cycle ahead as well, against the front's writes and reads of the next cycle. The transfer and parity reads of `buffer_sched` take their data three cycles after the grant instead of two. The slot memory is built from two halves of 64 bits, each with its own copy of the address and enable registers, so none of them drives more than 32 block RAMs (from run 14; up to run 13 Yosys merged the equal copies). The unit testbench checks in every cycle that no block RAM of the banks is read at an address it writes in the same cycle, and that no parity read meets a write of its accumulator beat.

Run 11 met 73 MHz on seed 1. Its worst path ran from a front stage register through the write wait to the enable of the 128-bit merge data register in `buffer_reads` (2.70 ns logic in 15 cells, 9.33 ns routing). The merge stage now takes a beat only while it is empty, so that enable is a flip-flop, and it merges a beat every four cycles instead of two. Read beats from the channels wait in a two-entry queue whose pick is registered, so the channels' ready and the entry enables are flip-flops too. The enables of the front's older-version hold register, the two queue entries, the merge and fold data registers of the fill engines, and the scheduler's channel beat and rebuild output registers come from four flip-flop copies each, one per quarter of the bits. Each copy is a process of its own with `keep`, because Yosys merges equal flip-flops otherwise.

Runs 11 and 12 then had the same worst path: a byte-valid block RAM (4.26 ns clock to output), the 8:1 pair multiplexer of the fill engines' read, and the fill scan's missing-sector flags (1.80 ns logic in 10 cells, 7.04 ns routing on seed 1). Run 13 registers those valid bits after the multiplexer, a cycle before the scan and the merge use them.

| | Run 10 | Run 12 | Run 13 | Run 14 |
|---|---|---|---|---|
| LUTs, all units | 16,531 | 16,693 | 16,843 | 16,788 |
| flip-flops | 9,285 | 10,546 | 10,569 | 10,596 |
| block RAMs | 106 | 106 | 106 | 106 |
| Fmax seed 1, MHz | 61.84 | 76.34 | 81.41 | 84.86 |
| Fmax seed 2, MHz | 64.87 | 78.47 | 86.10 | 85.43 |
| RAM input pins straight from flip-flops | 0 of 2,816 | 2,816 of 2,816 | 2,816 of 2,816 | 2,816 of 2,816 |

The tree of commit c998330 without these changes synthesizes to 16,559 LUTs and 9,286 flip-flops with the same 106 block RAMs, so runs 12 and 13 cost 134 and 284 LUTs and about 1,280 flip-flops, and no block RAM. Of the 284, `buffer_front` takes 62, `buffer_banks` 24, `buffer_reads` 194 and `buffer_sched` 5; `buffer_stripe` has one fewer.

Run 13 meets 73 MHz on both seeds with a margin of 8 and 13 MHz. Its worst path is now the front's own byte-valid read: the block RAM, the 8:1 pair multiplexer, the generation compare and the overlap with the store's mask into `s4_overlap` (12.28 ns on seed 1, 1.62 ns logic in 9 cells, 6.40 ns routing):

```
run 13 seed 1  81.41 MHz  banks.pair[1].ram (4.26 ns clock to output) -> fv_data -> s3_have -> s4_overlap
run 13 seed 2  86.10 MHz  banks.pair[1].ram (4.26 ns clock to output) -> fv_data -> s3_have -> s4_overlap
```

On the RTL of run 13, with the rest of the tree of commit c998330, the buffer unit testbenches pass: the core testbench under Verilator with 316,545 checks (`LINES_PER_DIE` 1), 237,726 (2) and 329,351 (small dies), its short form under Icarus with 15,825, the stripe builder with 74 and the selector with 14 each. The cases smoke, short_mixed, dr07_rewrite_closed_incomplete, dr05_burst_rate (store payload 400.0 MB/s into the buffer) and rv02_interleaved_streams pass as well. The new checks of the core testbench were seen to fail with the front's line read moved from S4 to S5, where a store reads and writes its beat in the same cycle: 311,163 passed, 636 failed, 220 of them line reads of a beat being written. The check of parity reads against accumulator writes was not seen to fail.

Run 14 keeps a copy of the slot memory's address and enable registers for each half, which Yosys had merged. Its budget check on seed 1:

```
combining buffer            4037    8000    3714    72     72        0
stripe builder               828    4000     892    32     24        0  OVER
selector and scheduler     11846    5000    5990     2      4      133  OVER
total                      16788   17000   10596   106    100
```

Its logic is that of run 13: the core testbench gives the same 316,545, 237,726 and 329,351 checks, none failed. Seed 1 now has the same worst path as run 13 with less routing (11.78 ns, 5.90 ns of it routing). Seed 2 has a path of 12 LUTs from the front's line read request through the banks' grant into the scheduler's choice of the next transfer beat (11.71 ns, 2.16 ns logic, 9.15 ns routing):

```
run 14 seed 1  84.86 MHz  banks.pair[2].ram (4.26 ns clock to output) -> fv_data -> s3_have -> s4_overlap
run 14 seed 2  85.43 MHz  front.s4_valid -> s4_read -> banks.tb_grant -> sched.xq_grant -> xq_free -> xr_ch -> ro_acc
```

The whole design was not routed with these changes. `scripts/pnr.sh` on seed 1, with the RTL of run 13 in the tree of commit e825424, estimated core_clk at 55.37 MHz after placement (the placement estimates of seeds 1 to 3 of commit ba8c9b7 were 46.4 to 52.8 MHz, but the two trees also differ in trace capture, the SDRAM controller and the link, so the gain is not the buffer's alone). Router2, without the timing-driven rip-up that the flow of that tree did not yet use, did not converge: 648 overused wires at iteration 37, then 1,568 at iteration 47, when the run was stopped. So the core_clk paths of the place-and-route record are not remeasured.

## Causes and fixes

The paths that failed were long chains of small decisions whose routing, not logic, took the time: 20 of the 27 ns of run 3, 15 of 21.5 ns of run 4. The design spreads over 96 block RAMs, so every net that crosses it costs 1 to 3 ns.

In runs 3 and 4 the program issue looked up the scanned die's stripe, checked its readiness, chose a die, and loaded eight command registers in one cycle. The scan now registers both dies' state, then the chosen die with its row and LLA, and issues in the third cycle; nothing but an issue on that channel changes the die meanwhile, and the channel is scanned again only eight cycles later.

Run 4 also showed two MULT18X18D cells on the worst path: `die_hit[ACCS*die_at + j]` with a variable `die_at` had become a multiplier. The row is now picked by a loop with constant indices, and the budget check fails on any multiplier.

In run 5 the selector went from its registered inputs through the per-stripe counts, the search for the oldest stripe and half of the fullest-line tree in one cycle. It now has five registered stages; a close comes five cycles after the state it was decided from, and the tag stage ignores a close of a line that is no longer Open.

In run 6 the fill merge compared the byte-valid RAM output with the slot's generation and wrote the missing bytes into a slot bank in the same cycle. The valid bits are now registered first, which halves the fill merge rate to a beat every two cycles, still far above a channel's 3 M beats/s.

Up to run 7 every one of the 128 line read bits was a 16:1 multiplexer fed from 64 block RAMs, and the write data went to all 64. The whole-design routing stalls in these multiplexers and in the accumulators' 6:1 one. In run 8 the 16 slots are one `pc_ram_2p` of 8192 x 128 addressed {slot, beat}, which Yosys builds from 64 block RAMs of 8192 x 2, each holding two bits of every slot. The read bus register takes its bits straight from them, and a write goes to each block RAM once. The accumulators are one memory of 4096 x 128 addressed {accumulator, beat}. With one write enable Yosys built it from 30 block RAMs of 2048 x 9 with a 2:1 multiplexer on every bit (128 LUT4). A fold now writes only the bytes its change touches, and with byte enables Yosys takes 32 block RAMs of 4096 x 4 with no multiplexer. Clearing a released accumulator uses the write port in cycles without a fold write, so it takes 512 cycles or more instead of exactly 512, and the start-up clear writes all of them one after the other.

The selector lost a third of its LUTs without a change of stages. It counts Open members per stripe only up to two, works on one stripe number per priority, and gives slots s and s + 8 (one channel in different groups) one leaf of the fullest-line tree, because no stripe holds both. That leaves a tree of 8 leaves instead of 16. One priority search serves priorities 1, 3b and 4.

Run 9 is the buffer as it stands after the rebuild engine was added: 17,135 LUTs, 104 block RAMs (the seventh accumulator fits in the same 32), seven MULT18X18D cells, and the selector and scheduler at 12,304 LUTs (`buffer_select` 897, `buffer_sched` 5,206, `buffer_reads` 6,201). It misses 73 MHz at 62.89 MHz on seed 1. The worst path runs from the rebuild engine's line register in `buffer_reads` through a multiplier (3.07 ns) and 12 LUTs to a fill context's free flag (5.2 ns logic, 10.3 ns routing). Yosys also warns of flip-flops in `buffer_sched` whose outputs conflict with constant drivers. Both are open in those modules.

## Not checked, and what still fails

The script still exits non-zero. In run 13 the selector and scheduler are 11,901 LUTs against 5,000, the stripe builder has 32 block RAMs against the architecture's 24, and the buffer 106 against 100 (two of them in `buffer_sched`). Seeds 1 and 2 were placed and routed for runs 8, 10, 12 and 13 and seed 1 for runs 9 and 11, no others. Runs 9 and 10 fail timing. Some 64-bit and wider registers still take their enable from logic: the front's input and tag-stage data (`t1_data`, `t2_data`, enabled by the request handshake and `t1_move`) and the scheduler's per-channel command registers (`cmd_spare` and the fields loaded with it). Ports of the out-of-context block are not timed to or from pins. Paths into the ONFI channels and the map cache are timed only in the whole-design run. The start of a clear can be delayed by folds in every cycle; the fold sources leave most cycles free at the link's 400 MB/s, but no testbench measures the longest clear under full traffic.
