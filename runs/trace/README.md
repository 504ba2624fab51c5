# Buffer trace records

Trace capture wrote the store, load and response records with the buffer's fields at zero (slot and new version of a store, complete from the buffer of a load), and had no source for the row records (erase started and done, reclaim started and done, codes `0x40` to `0x43`). Commit 059d442 adds the fields to the buffer's event port. `buffer_front` gives the slot and the new-version bit of each store with `store_ack`, and reports each load once its last micro-op leaves the pipeline, with whether the buffer's versions held all 64 bytes. Trace capture keeps a load's chunk, tag and number in an eight-entry queue until then. `buffer_rows` sends the row records, and trace capture gives them a hold of their own in class 4.

## Runs

`tb/unit/regbus/run.sh` (Icarus) on the tree of commit 059d442: `7029 passed, 0 failed` (7006 before the record changes, with the core reset time-out phase). Phase 4 now checks a store record with slot 13 and the new-version bit, a load record with the complete bit and the four row records.

`tb/run_cases.sh verilator trace_buffer_events` (Verilator 5.046, dies of 8 blocks of 4 pages) on the RTL of commit 059d442 without its reverse-word queue, first stimulus:

```
[tb] 20474.4 us trace record 17 matches no expected line: code 41 unit 00 A 00000002 B 00000000
[tb] 20474.4 us trace record 18 matches no expected line: code 41 unit 01 A 00000002 B 00000000
[tb] 20474.4 us expected trace record not received: code 7f unit 00 A 00000005 B 00000011
[tb] 20474.4 us trace: 13 records of code 01
[tb] 20474.4 us trace: 5 records of code 02
[tb] 20474.4 us trace: 2 records of code 40
[tb] 20474.4 us trace: 4 records of code 41
```

Every store record matched its new-version bit from the model, every load record its complete bit, and both groups' erase of block 3 gave a started and a done record with no failing channel. The two unmatched records are the ends of the third erase of each group after power-up: the load that waits for the cleared map holds erase decisions off until 5.5 ms, so that erase ended after the capture had started. The capture record needs class 7 in TRACE_MASK. The case now idles 3.2 ms before the capture and enables class 7 (commit 50760c5). The other three failures of that run came from rewriting the stimulus while the case ran and are not counted.

| | Before (commit 080f43e) | After |
|---|---|---|
| store record slot, new version | zero | slot of the store, bit 17 from `alloc_take` |
| load record complete | zero | bit 16 from the snapshot |
| records `0x40` to `0x43` | counted, not captured | captured in class 4 |

Final run on the RTL of commit 059d442, which later commits leave unchanged, with the case of commit 50760c5 (`TB_BUILD=build/final`, 1,077 s for 24.5 ms simulated, 20 checks passed):

```
[tb] 12845.7 us group 1 erased block 3 on its 8 dies from 10845.5 to 12845.7 us, 2000.3 us
[tb] 18955.5 us group 0 erased block 3 on its 8 dies from 16955.3 to 18955.5 us, 2000.2 us
[tb] 21782.4 us trace: 13 records of code 01
[tb] 21782.4 us trace: 5 records of code 02
[tb] 21782.4 us trace: 2 records of code 40
[tb] 21782.4 us trace: 2 records of code 41
[tb] 21782.4 us check passed: trace records against the expected file: 0 unmatched, 0 expected lines missing
```

Two planted faults were added to `tb/unit/regbus/run.sh --break` and run alone (Icarus, the same sources and testbench): a sequence that ends at its time-out without setting CORE_RESET_TIMEOUT (`7028 passed, 1 failed`, the check "CORE_RESET_TIMEOUT set and CORE_RESET_BUSY clear") and a load record that never carries the complete bit (`7028 passed, 1 failed`, record 3 with B `00000002` against `00010002`). Both were caught. The other twelve rows were not run again.

## Not run

The reclaim records were checked only in the unit testbench, because no passing top-level case reclaims. The row record of a failed erase and the dropping of a row record were not exercised. Trace capture's LUT count after the change was not measured (`scripts/ooc_regbus.sh` was not run), and it was already 23 LUT sites over its budget. The final runs of the case are in runs/tb_cases.
