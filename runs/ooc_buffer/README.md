# Out-of-context run: buffer_core

`scripts/ooc_buffer.sh` synthesizes `buffer_core` (combining buffer, stripe builder, victim selector and eviction scheduler, prototype parameters: 16 slots, 8 channels, 6 accumulators) with `yosys synth_ecp5 -nowidelut`, keeping the six modules apart for their counts, then flattens it and runs `nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static` with `core_clk` at 73 MHz, a third above 55 MHz, and no allow-fail option. It fails on a unit over its LUT or block RAM budget, any multiplier, a clock below 73 MHz, a tool error or a missing report. Tools: Yosys 0.69+post, nextpnr-0.11.1. LUTs are LUT4 plus two per CCU2C plus six per 16x4 distributed RAM (two slices of storage and the write-port slice); nextpnr's TRELLIS_COMB count is given beside them.

The wrapper cell `pc_ram_2p` leaves a read of an address written in the same cycle undefined, but its behavioural body is read-first, and Yosys builds a read-first bypass around every block RAM from it (182 LUTs and 343 flip-flops for one 512 x 128 bank and one 1024 x 17 map RAM in a test module, 16 LUTs with the attribute). The script sets `no_rw_check` on the wrapper memories, which states the cell's own contract; the buffer never reads an address in the cycle it writes it (see the specification chapter Combining buffer, stripe builder and victim selector). The whole-design synthesis does not set it yet.

## Result (sixth run, seed 1)

| Unit | LUTs | Budget | Flip-flops | Block RAMs | Budget |
|---|---|---|---|---|---|
| combining buffer (`buffer_front`, `buffer_banks`) | 5,717 | 8,000 | 2,806 | 72 | 72 |
| stripe builder (`buffer_stripe`) | 1,839 | 4,000 | 709 | 24 | 24 |
| selector and scheduler (`buffer_select`, `buffer_sched`, `buffer_reads`) | 9,647 | 5,000 | 5,194 | 0 | 4 |
| top-level glue (status counters) | 77 | | | | |
| total | 17,280 | 17,000 | 8,709 | 96 | 100 |

```
selector and scheduler      9647    5000    5194     0      4      112  OVER
  buffer_select             1339             970     0
  buffer_sched              4830            2910     0
  buffer_reads              3478            1314     0
utilization TRELLIS_COMB: 17822 of 83640
clock clk: Fmax 79.37 MHz against 73.00 MHz, met
```

Timing is met with 1.1 ns of slack on seed 1, and on seed 2 at 81.39 MHz. The worst path runs from the front's S4 registers through the store write enable, the fill engine's wait for a free write port and its choice of the next byte-valid read, to the clock enable of a byte-valid block RAM (3.5 ns logic, 9.1 ns routing). No multiplier is used.

The selector and scheduler are 4,647 LUTs over their budget, and the whole buffer is 280 LUTs over the sum of the three budgets. The largest parts are the parallel per-slot, per-stripe and per-die state of the scheduler (die turns, stripe table, allocation offer, 32-entry pending-program table, eight command registers), the read-data funnel from eight channels (an 8:1 multiplexer of 128 bits, about 900 LUTs) with the fill merge, and the four load read engines. The script therefore still exits non-zero. This is listed as a known miss.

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

Run 3 was a routed run of the same flow by hand (router2) on the netlist of that day; runs 4 to 7 are the script's own.

## Causes and fixes

The paths that failed were long chains of small decisions whose routing, not logic, took the time: 20 of the 27 ns of run 3, 15 of 21.5 ns of run 4. The design spreads over 96 block RAMs, so every net that crosses it costs 1 to 3 ns.

In runs 3 and 4 the program issue looked up the scanned die's stripe, checked its readiness, chose a die, and loaded eight command registers in one cycle. The scan now registers both dies' state, then the chosen die with its row and LLA, and issues in the third cycle; nothing but an issue on that channel changes the die meanwhile, and the channel is scanned again only eight cycles later.

Run 4 also showed two MULT18X18D cells on the worst path: `die_hit[ACCS*die_at + j]` with a variable `die_at` had become a multiplier. The row is now picked by a loop with constant indices, and the budget check fails on any multiplier.

In run 5 the selector went from its registered inputs through the per-stripe counts, the search for the oldest stripe and half of the fullest-line tree in one cycle. It now has five registered stages; a close comes five cycles after the state it was decided from, and the tag stage ignores a close of a line that is no longer Open.

In run 6 the fill merge compared the byte-valid RAM output with the slot's generation and wrote the missing bytes into a slot bank in the same cycle. The valid bits are now registered first, which halves the fill merge rate to a beat every two cycles, still far above a channel's 3 M beats/s.

## Not checked

Seeds 1 and 2 were placed and routed for the final design, no others. Ports of the out-of-context block are not timed to or from pins. Paths into the ONFI channels and the map cache are timed only in the whole-design run. The script was seen to fail on a bad input in every run before the seventh: on timing in runs 2 to 6, and on the budget in all of them from run 2.
