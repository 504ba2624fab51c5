# Core reset time-out counted from the last progress

Release 1.0 ended a register core reset without a reset when its waits from Quiet to Erase took 1,048,575 `core_clk` cycles (19.1 ms) in all. Review finding CR-5 showed that a drain of 86 fills from flash with bit errors in every sector takes about 88 ms and moves all the time. The time-out now counts cycles without progress. Progress is a step of the sequence, a store acknowledged, a load answered or an event that the buffer takes from a channel, and each restarts the count. The host interface now advises a second CORE_RESET after a time-out and a pin reset only when that one times out too, because a pin reset clears the map.

## Register bus unit testbench

Phase 11a of `tb/unit/regbus/run.sh` (time-out of 6,000 cycles in that build) now sends a flash event every 4,000 cycles for 20,000 cycles while the drain never ends, checks that the sequence is still busy without CORE_RESET_TIMEOUT, and then checks the time-out after the events stop.

| RTL | Result |
|---|---|
| this branch | `7032 passed, 0 failed` |
| planted fault: `flash_event` left out of `progress` in `reg_bus` | `7030 passed, 2 failed`: "no time-out while flash events keep coming" and "the sequence waited 0 ns before its time-out" |

The fault is row `event_progress` of `run.sh --break`. The other rows of `--break` were not run again.

## cr05_core_reset_long_drain

The case from the case branch programs one chunk of each of 102 lines, then sends the whole credit window as partial stores to those lines with 16 bit errors in every sector read, and writes CORE_RESET. It was run on commit `f9a9f6a` under `tb/run_cases.sh verilator` with `TB_BUILD` in a private folder, on a heavily shared machine (about 14 simulated us per wall second). It did not finish before the branch had to be handed over, so only its progress is recorded:

| Simulated time | Requests acknowledged (of 205 before the reset) |
|---|---|
| 16,336.3 us | CORE_RESET written |
| 30,000 us | 126 |
| 50,000 us | 145 |
| 70,000 us | 161 |
| 87,500 us | 176 |
| 120,500 us | 205, all, still in the drain at 122 ms |

At 122 ms the sequence had drained for 106 ms, more than three times the 19.1 ms of release 1.0, without CORE_RESET_TIMEOUT, at about one store a millisecond, as the review finding estimated. The end of the sequence, the RESTART exchange and the read-back were not reached. The case was not run on release 1.0, where the time-out would have ended the sequence about 19.1 ms after Quiet began.

The two bad-input runs that the known issue on the register core reset asks for, the stripe-number assertion of `buffer_sched` and the time-out at top level, were prepared as a copy of the release RTL with a drain wait that can be skipped by a plusarg, but not built or run for lack of time.
