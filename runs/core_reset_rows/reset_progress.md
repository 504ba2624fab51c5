# Core reset time-out counted from the last progress

Release 1.0 ended a register core reset without a reset when its waits from Quiet to Erase took 1,048,575 `core_clk` cycles (19.1 ms) in all. Review finding CR-5 showed that a drain of 86 fills from flash with bit errors in every sector takes about 88 ms and moves all the time. The time-out now counts cycles without progress. Progress is a step of the sequence, a store acknowledged, a load answered or an event that the buffer takes from a channel, and each restarts the count. The host interface now advises a second CORE_RESET after a time-out and a pin reset only when that one times out too, because a pin reset clears the map.

## Register bus unit testbench

Phase 11a of `tb/unit/regbus/run.sh` (time-out of 6,000 cycles in that build) now sends a flash event every 4,000 cycles for 20,000 cycles while the drain never ends, checks that the sequence is still busy without CORE_RESET_TIMEOUT, and then checks the time-out after the events stop.

| RTL | Result |
|---|---|
| this branch | `7032 passed, 0 failed` |
| planted fault: `flash_event` left out of `progress` in `reg_bus` | `7030 passed, 2 failed`: "no time-out while flash events keep coming" and "the sequence waited 0 ns before its time-out" |

The fault is row `event_progress` of `run.sh --break`. The other rows of `--break` were not run again.
