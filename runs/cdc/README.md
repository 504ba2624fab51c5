# Crossing list against the netlist

The received number crosses from `rx_sclk` to `tx_sclk` in `host_link` (`link_gray_cross` instance `cross_received`, 16 bits of the receiver's expected number). It was added with the host time-out rule (commit 42ac3fa) and listed in the host link chapter, but not in the crossing table of the Clock crossings document, not in the specification's crossing table and not in the `link_tx` placement region. `scripts/check_cdc.py` reports every crossing without a row as unlisted. It ran only in `make cdc`, which needs a routed seed, and no seed has routed since run 21 of runs/pnr (commit 6432c66), so the gap was never reported.

The fix lists the crossing in both tables and adds `core.link.cross_received.sync.` to the `link_tx` region beside the other synchronizers into `tx_sclk`. The count does not step by one in every state, so its row and the rules of the Clock crossings document give the reason it may still be Gray crossed: it steps by one in Up, and outside Up, where it can jump, the transmitter sends the acknowledged number instead and leaves Up before a jump can reach it. `check_cdc.py --netlist-only` runs the netlist half alone, and `make ci` runs it as `make cdc-netlist` after synthesis, beside the planted bugs on the netlist.

## Runs

All runs are on the netlist of `bash scripts/synth.sh build/synth` on commit 9b6f86e (942 s at a machine load of about 17, 45,864 LUT equivalents, 138 block RAMs). The RTL is the same on this branch.

`python3 scripts/check_cdc.py build/synth/pocono_top.json --netlist-only --doc OLD`, where OLD is the Clock crossings document of commit 9b6f86e (`git show 9b6f86e:doc/clock_crossings.rst`):

```
FAIL: unlisted crossing rx_sclk -> tx_sclk from core.link.cross_received.sync.d into 16 register inputs (core.link.cross_received.sync.chain[0].DI, core.link.cross_received.sync.chain[10].DI, ...)
check_cdc: FAIL, 1 problems, netlist against the list only, no routed delay bounded
```

The same with the table of this branch:

```
core.link.cross_received                                   gray                 rx_sclk            tx_sclk   1/1
check_cdc: pass, 0 problems, netlist against the list only, no routed delay bounded
```

`--netlist-only --self-test --self-test-row core.link.cross_received` removes that row from a copy of the table and then raises its count:

```
check_cdc: self-test caught: crossing list without the row core.link.cross_received (unlisted crossing rx_sclk -> tx_sclk from core.link.cross_received.sync.d into 16 register inputs ...)
check_cdc: self-test caught: crossing list with one instance more in that row (core.link.cross_received: 1 instances carry a crossing, the list says 2)
2 passed, 0 failed
```

`make ci` on commit ba7dea6 ran the check as the stage `cdc-netlist` on its own synthesis (same counts) and passed (`check_cdc: pass, 0 problems`), 23 s after the netlist was written, at a load of about 12.

| Crossing table | Listed crossings | Result | Time |
|---|---|---|---|
| commit 9b6f86e | 55 | FAIL, 1 problem (the received number unlisted) | 6.8 s |
| this branch | 56 | pass, 0 problems | 7.1 s |

## Not checked

The routed half (delays, first to second stage nets) was not run, because no seed routes (the README's known issue on place and route). The new placement region was not run through nextpnr. The synthesized netlist holds 20 cells whose names begin with `core.link.cross_received.sync.`, as many as `core.link.cross_ack.sync.`, which the region already held. The ordering argument for the received number rests on register counts in the RTL. No simulation models a torn value, and the host partner's check of the received number in every control frame in Up sees only whole values.
