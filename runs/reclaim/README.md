# Reclaim and the log-wrap case

Before reclaim was built, `dr10_log_wrap` (dies of 8 blocks of 2 pages, eight rows per group) stalled at the `wait_idle` of stimulus line 709 with 426 requests acknowledged: rows full of live lines were never erased, so no group could open a stripe. Commit `b2b2d98` adds reclaim as the specification's section Erase and reclaim gives it (row choice in `buffer_rows`, the reverse-word and entry walk in `buffer_sched`, copies and Open-version closes through the tag stage). The case has not been seen to pass: every store is now acknowledged, but no run was carried through the drain at the last `wait_idle`.

## The stall of commit b16ca87: outstanding-program counts

Each run below is `SRC=<copy> TB_BUILD=<folder> tb/run_cases.sh verilator CASE` on a copy of the RTL with `$display` prints of the reclaim decisions, slot allocations, closes, passes and a once-a-millisecond dump of the slot, stripe and scheduler state. The prints change no logic and are not committed. Verilator 5.046, 11 to 25 simulated us per wall second on the shared machine.

On commit 080f43e, whose RTL is that of b16ca87, `dr10_log_wrap` ends exactly as on b16ca87: 355 stores and 5 loads acknowledged, stopped by the 25 ms progress watch at 60,502.5 us. Three reclaims started (rows 1/0, 0/4 and 0/1 as group/block, with 1, 2 and 3 live lines). The third never ended, because from 29.4 ms slots 7 and 15 (dies 7 and 15) stayed Ready and were never programmed, so its copies never passed. No reclaim loop occurred.

A store's registered LLA match did go stale once, at 27,522.5 us: the copy of LLA 0xB04 took slot 15, which last held LLA 0xA03, in the cycle a store to 0xA03 moved from T1 to T2. That store merged into its Open version, so nothing followed from it here, but had it allocated, its version flag would have been set by the copy and never cleared. Commit ce82065 makes the request moving up take the slot as T2 leaves it. `dr10_log_wrap` on ce82065 stalled in the same way (360 requests acknowledged at 47 ms, stopped by hand), so this was not the cause of the stall.

`rate_log_wrap` on ce82065 stalled sooner, at 11.4 ms with 12,673 requests acknowledged, and the state dump showed the cause:

    TR 13000015000 SCHED ... need=1 cand=0 cancreate=0 facc=0 act=6 ... starve=1
    TR 13000015000 FLIGHT valid=00000000 ... prog=0000 dieout=ac24a42c erbusy=0000 dieready=00

No program was in flight, yet dies 2, 6, 7, 10, 14 and 15 counted two programs without status, which holds every issue to them, and dies 1 and 13 had counted below zero (3). Slots waiting for dies 2, 7 and 14 were Ready, and all six accumulators were held by stripes waiting for those dies. A parity or pad status event names only its channel and accumulator, and the scheduler takes the die's group from the accumulator. A stripe is released once its parity has passed and every position is issued, so a pad still programming can see its accumulator go to a stripe of the other group, and its status then counts against the other group's die. Rows of 2 and 4 pages make both groups take stripes in quick turns, which is why the small-die cases met it. Commit 39fab18 keeps a released accumulator from taking a new stripe until every parity and pad program of its last stripe has its status.

| Case | Commit | Result |
|---|---|---|
| `dr10_log_wrap` | 080f43e | stalls, 355 stores and 5 loads acknowledged, ends at 60,502.5 us on the progress watch |
| `dr10_log_wrap` | ce82065 | stalls the same way, 360 requests acknowledged at 47 ms (stopped) |
| `rate_log_wrap` | ce82065 | stalls at 11.4 ms, 12,673 requests acknowledged, ends at 36,520.0 us on the progress watch (the run without prints) |
| `rate_log_wrap` | 39fab18 | fails only its rate check, 15 of 16 checks pass, 81,381.6 us simulated in 4,128 s: 141.8 MB/s of host data to flash over 1,217 host data lines in 70.3 ms against 280; 1,273 data and 951 parity and pad lines in the window, 56 reclaim copies (0.045 per host line), 247 host time-outs with 24,865 replays |
| `dr10_log_wrap` | 39fab18 | pass, 15 checks, 67,935.2 us simulated in 2,932 s: 477 stores and 107 loads, 15 reclaims, 39 lines copied for 88 host data lines (0.443 copies per host line), 224 block erases, 303 host time-outs with 26,270 replays |

## Reclaim against the reference model

The reference model (`model/gen_cases.py`, traced by wrapping its row manager in a private script) and the RTL part on the same stimulus well before their first reclaim, so their decisions cannot be compared one by one. The model seals every stripe at each `flush` of the stimulus and pads the rest of it, while the RTL's stripes take the lines of several flush rounds:

| Stimulus line | Model: stripes, data lines, erases, reclaims, copies | RTL of 39fab18 |
|---|---|---|
| 202 | 14, 21, 0, 0, 0 | no reclaim |
| 304 | 43, 75, 11, 13, 20 | no reclaim |
| 502 | 97, 184, 37, 33, 63 | first reclaim at line 516 (20,232.0 us): row 1/0, 1 live line |
| 701 | 164, 354, 71, 61, 151 | 7 reclaims done by line 709, 15 by the end of the case |

The model's first reclaim comes at stimulus line 204 (row 0/0, 2 live lines), the RTL's at line 516. The rows differ as well, because the RTL's erase slots hand erased rows to the row pointer in slot order rather than in block order. Whether the RTL should seal stripes on a flush request as the model does was not settled. `rate_log_wrap` loses its rate to pad lines: 951 parity and pad lines for 1,273 data lines, where full stripes would need 182 parity lines, while the model fills 175 stripes with 1,235 data lines. The pads were not traced to their seals; the idle interval, which keeps counting while a store waits for a slot, and the host's time-outs and replays are the first places to look. Not run: the other cases of `tests/cases/`, `make rate` as a whole, the unit testbenches other than the core testbench on small dies (330,673 passed, 0 failed on 39fab18). Over the whole case the model makes 63 reclaims and copies 157 lines forward for 215 host lines, 0.73 copies per host line.

## Runs of `dr10_log_wrap`

Each run is `TB_BUILD=<folder> tb/run_cases.sh verilator dr10_log_wrap` under Verilator 5.046 on a machine shared with other runs (load average 15 to 21 on 15 cores), about 30 simulated us per wall second.

| Commit | Change | Result |
|---|---|---|
| `d3eccb6` | no reclaim | stalls at the `wait_idle` of line 709, 426 requests acknowledged (runs/tb_cases) |
| `b2b2d98` (copy limit 7) | reclaim | every store of the stimulus acknowledged (483 requests), then no drain yet at the `wait_idle` of line 709: SLOTS kept changing (2 to 5 slots in use, 0 to 3 pending programs) from 48 to 59 ms simulated, stopped by hand at 59 ms |
| `5391bc5` | stripe idle clocks stop while the walk reads | the same as `b2b2d98` to 48 ms, the same non-drain from 48 to 55 ms, stopped at 55.5 ms |
| `0dec4e0` | only rows with at most 7 x (`PAGES` - 1) mapped lines are reclaimed | the same as `b2b2d98`, stopped at 54.5 ms |

Nothing in the testbench output shows reclaim itself. Two ways were found by reasoning in which a reclaim can cost as many row positions as it frees: the walk finds live lines further apart than the 20 us idle interval, so the idle seal can give each copy a stripe of its own, and a row of two pages with more than seven mapped lines needs a whole row of copies for the one row it frees. Commits `5391bc5` and `0dec4e0` close both, but the three runs print the same SLOTS and STATUS reads at the same simulated times (48,949.0 us SLOTS 0x00010007, 54,169.4 us SLOTS 0x00010003), so neither way occurred. The two changes are kept, because each closes a way to reclaim without gain.

Every run was stopped by hand at 54.5 to 59 ms simulated, 7 to 11 ms into the final drain and far inside the case's 300 ms limit, so none of them shows a hang. A run of the RTL of `0dec4e0` with a trace of the reclaim events (prints added in a private copy, not committed) shows the first reclaim at 19.30 ms on row 0 of group 1: 14 reverse words read, 1 live line found and copied, the walk ended at 21.97 ms once the copy had been programmed, and the reclaim was done at 21.98 ms. The next reclaims ran back to back:

| Row (group, block) | Start | Done | Copies |
|---|---|---|---|
| 1, 0 | 19.30 ms | 21.98 ms | 1 |
| 0, 1 | 25.22 ms | 29.77 ms | 3 |
| 1, 1 | 29.81 ms | 33.46 ms | 1 |
| 0, 2 | 33.49 ms | not done at 39.0 ms | 1 or more |

At 39.0 ms each group still counted 2 erased, erasing and empty rows against RECLAIM_LOW 4. A reclaim thus takes 2.7 to over 5.5 ms while stores arrive, almost all of it spent after the walk, waiting for the copies to be programmed, which wait for their stripe to fill or seal. The empty-row counts did not rise over these reclaims, and at that pace the drain at line 709 may need tens of milliseconds. Why a copy waits milliseconds for its program was not found. In the fourth reclaim the two copies went to different stripes: one joined a host stripe of group 0 opened 10 us earlier, and the other opened a stripe of group 1 for itself, which was still open 3.5 ms later. Only the oldest open stripe is sealed for idleness, so a copy's stripe can wait behind an older stripe of the other group that still has an Open line. That was not checked in the trace.

The traced run went on to 57.5 ms. From the last store to then, 10 more reclaims ran back to back, 0.7 to 3.9 ms each, and the same LLAs were copied again and again (LLA 0xB06 five times after 48 ms), while each group's count of erased, erasing and empty rows stayed at 2 or 3 against 4. So the drain is a reclaim loop that frees no space, not a hang. The likeliest cause seen in the trace is that the copies of one walk spread over stripes of both groups, so a reclaim of a sparse row uses about as many positions as it frees. A fix would keep the copies of one walk in one stripe; it was not tried.

## Regression on the reclaim RTL

| Case or testbench | Commit | Result |
|---|---|---|
| smoke | `b2b2d98` | pass, 8,654.3 us simulated (the same as on `d3eccb6`) |
| short_mixed | `b2b2d98` | pass, 14,413.0 us |
| dr07_rewrite_closed_incomplete | `b2b2d98` | pass, 14,337.1 us |
| dr06_prog_fail_open_stripe | `b2b2d98` | pass, 14,752.6 us |
| dr06_uncorrectable_open_stripe | `b2b2d98` | pass, 19,552.9 us |
| dr09_core_reset_register_rows | `5391bc5`, `0dec4e0` | pass, 24,309.3 us on both |
| rv02_interleaved_streams | `5391bc5` | pass, 2,330.3 us |
| rate_sustained | `5391bc5` | pass, 308.1 MB/s of host data to flash over 96 data lines in 2,552.9 us (308.1 MB/s on `d3eccb6`) |
| `tb/unit/buffer/run.sh` | `5391bc5` | all seven pass: stripe 74, selector 14 and 14, core short 19,436, `LINES_PER_DIE` 1 350,816, `LINES_PER_DIE` 2 280,240, wrap 330,673, each with 0 failed |

The default-geometry cases never reclaim, because their 1,024 rows a group start Unknown and count as empty, and their simulated times equal those of `d3eccb6`. The unit testbench made no reverse-word read in any run, so it does not exercise reclaim. `dr09_core_reset_register_rows` (8 blocks of 4 pages) also ended at the same simulated time as before reclaim, which suggests that it did not reclaim either.

Not run: the rate of stores under reclaim with its live fraction, which the testbench does not report; the other cases of `tests/cases/`; Icarus runs of the top-level cases (the top level was compiled under Icarus without error); synthesis.

## The rate of `rate_log_wrap` on release 1.0

`rate_log_wrap` gives 246.0 MB/s against 280 on release 1.0 (sign-off record). The loss was traced on the RTL of release 1.0 (commit `a6187a1`, whose RTL is that of `af2f2d7`) with a probe that reads the scheduler every cycle and prints a summary every 50 us, and every stripe, row record and flush as it happens. The probe is now part of the testbench (`+sched_probe=N`, runs/reclaim is its first user), and the runs below used a private copy with the same prints. Each run is `PLUSARGS=+sched_probe=50 TB_BUILD=<folder> tb/run_cases.sh verilator rate_log_wrap` under Verilator 5.046, at 7 to 10 simulated us per wall second on a machine with a load average of 18 to 25. Both runs were stopped before the end of the case, so the figures are the probe's counts of data lines issued from 6.0 ms (the stream starts at 5.5 ms), not the testbench's rate check.

Every one of the 80 stripes sealed by 24.3 ms took seven data lines, and no reclaim started, so neither pads nor copies cost anything. The loss is in the erases. A small die erases one row for every four pages it programs, and on release 1.0 an erase keeps its group's erase slot Erasing for 128 to 1,758 us (mean 998 us over 25 erases), against a tBERS of 125 us. The two groups' rows empty at about the same time, because the stream writes both groups in turn, so their erases overlap, and for 47 percent of the spans both groups erased at once:

| Spans of 50 us from 6.0 to 24.3 ms, release 1.0 | Share | Host data to flash |
|---|---|---|
| no erase slot Erasing | 19 % | 299.6 MB/s |
| one group erasing | 24 % | 237.3 MB/s |
| both groups erasing | 47 % | 200.2 MB/s |
| erase state changed within the span | 10 % | 332.0 MB/s |
| all | 100 % | 241.7 MB/s |

    PR 10650.0 SPAN d=0/0 ... need=0.83 ... erasing=1.00/1.00 erbusy=6.00/8.00 owed=2.00/0.00 xf=8.00 s=1.0,0.2,0.0,0.0,7.8,7.0,0.0
    PR 10700.0 SPAN d=0/0 ... need=1.00 ... erasing=1.00/1.00 erbusy=6.00/8.00 owed=2.00/0.00 xf=8.00 s=1.0,0.0,0.0,0.0,8.0,7.0,0.0

The spans above (slot counts Free, Open, Closed, Filling, Ready, Programming) show the stall. Fourteen dies wait for their erase events, two dies of group 0 have not yet been given the erase because an active stripe still owes them a line, eight slots are Ready on erasing dies, seven are Programming, and the store at the tag stage waits in every cycle. Two causes add up to the long erases:

* An erase waits for every line owed to its die, and while both groups erase each group may still open stripes, so new stripes keep owing lines to dies that have not started their erase (owed dies for 300 to 700 us per erase).
* The channel's command queue is in order, and the scheduler queues a program as soon as the previous transfer's beats are taken. A private trace of the channel commands of channels 0 and 1 (run stopped at 10.5 ms) shows the erase of die 1, block 4, accepted at 8,298.7 us, taken by the channel's sequencer at 8,674.7 us behind a program of each die, and reported done at 8,854.6 us. The erase of die 0, block 4, accepted at 8,470.8 us, was taken at 9,056.0 us and reported at 9,255.9 us. The sequencer reads an erasing die's status only while it waits for the other die, so the event comes up to 200 us after tBERS.

While one group erases, its dies take no line and the other group's eight dies, each with one slot, carry the stream at about 230 MB/s. The steady rate between erases is about 300 MB/s, so the case reaches 280 MB/s only if a group's erase span lasts at most about 240 us. A group erases once for every four of its stripes, which at 280 MB/s is one erase every 0.8 ms across both groups.

### Attempt: erases of one group at a time

A private copy changed two rules. The row manager started an erase only while the other group erased nothing, the group with fewer erased rows ahead first, and a group with no row ahead at once. A group took new stripes again once every die of it had been given its erase, instead of only after the erase ended, so that the new stripe's slots took stores during the erase. The reference model took both rules and `python3 model/gen_cases.py --check` passed (26 cases). The run (stopped at 16.2 ms) removed the overlap but not the loss:

| Run | Erase span (mean, from the stream's start) | Spans with one group erasing | Rate then | Rate over the spans |
|---|---|---|---|---|
| release 1.0, 6.0 to 24.3 ms | 998 us (25 erases) | 24 % (both 47 %) | 237.3 MB/s (both 200.2) | 241.7 MB/s |
| one group at a time, 6.0 to 16.2 ms | 761 us (16 erases) | 88 % (both 6 %) | 230.9 MB/s | 241.5 MB/s |

Each erase still took about 300 us of owed lines and 400 to 500 us of queueing in the channel and status polling (the erase of group 1, block 4 from 8,638.2 to 9,501.3 us). Erases then followed each other without a gap, so a group was erasing in nearly every span. The change was not committed, because it gave no rate and was not run on the other cases. The 280 MB/s target is still missed.

### Attempt: erases ahead of owed lines

A second private copy kept both rules and also gave a die its erase ahead of the lines its group still owed it, so that an owed line waited in its slot for the erase event. From the measured spans this was expected to give about 260 MB/s with erase spans of about 460 us. The run with the same command (figures from 6.0 to 14.0 ms) gave:

| Run | Erase span (mean, range) | Spans with a group erasing | Rate over the spans |
|---|---|---|---|
| second attempt, 6.0 to 14.0 ms | 452 us (195 to 557 us, 11 erases) | 61 % (both 2 %) | 261.1 MB/s |

The same run went on to the end of the case and failed only its rate check, 15 of 16 checks passing at 48,833.3 us simulated:

    [tb] 48833.3 us rate window 6561.0 to 44837.7 us: 1212 data lines, 172 parity and pad lines, 154703 stores acknowledged
    [tb] 48833.3 us CHECK FAILED: sustained host data to flash 259.4 MB/s over 1212 host data lines in 38276.7 us with the buffer full, target 280 MB/s

It had 0 reclaim copies in the window and 0 host time-outs, and every stripe took seven lines. The rate between erases fell from about 300 to 264 MB/s, because the owed lines now wait out the erase in their slots and hold their stripes' accumulators. The change was not committed. It still misses 280 MB/s, and on the default dies it would make an owed line wait out a tBERS of 2 ms, which is the wait the rule was written to avoid, and no default-geometry case was run on it.

What remains would have to shorten the erase in the channel. The erase command should reach the channel with no program queued ahead of it, and the channel should read the erasing die's status while it transfers for the other die, so that an erase span comes near tBERS plus one transfer. These are changes to the channel and its command queue, outside the scheduler.

## Flushes against the reference model

The reference model applies each `flush` of `dr10_log_wrap` after every store before it has reached the buffer. The testbench writes the flush register once those stores have started on the wire, as the testbench chapter intends, and the register path through the USB FIFO overtakes them. The run `PLUSARGS=+sched_probe=500 TB_OPT_FAST=-O2 TB_BUILD=<folder> tb/run_cases.sh verilator dr10_log_wrap` on `a6187a1` printed, at each flush the buffer saw, how many requests the host had sent and how many of them were still unacknowledged:

    [probe] 2301.9 us flush: 9 requests sent, 4 of them unacknowledged, 5 Open slots, stripes building 000010
    [probe] 2695.9 us flush: 97 requests sent, 87 of them unacknowledged, 1 Open slots, stripes building 000000
    [probe] 17220.3 us flush: 272 requests sent, 84 of them unacknowledged, 4 Open slots, stripes building 000000

Every one of the first 73 flushes (to 25 ms) met unacknowledged requests, 73 on average and up to 102, which is 15 to 20 rounds of the stimulus. From the fourth flush on the device holds its requests while the testbench runs on through the short idles, so a flush acts on the Open lines of rounds written long before it, and often finds no stripe building. Stores to the four hot lines that arrive after such a flush stay in Open versions that the next rounds can rewrite, which is the likely reason that the RTL programs far fewer lines than the model (15 stripes with 48 data lines by stimulus line 477 at 25 ms, where the model has sealed 73 stripes with 179 data lines by the same line), wraps the log later and reclaims later. The flush order is therefore the cause of the different reclaim points, and a stimulus line names different buffer states in the two.

A private variant of the case with `wait_acks` before every `flush` (the same stimulus otherwise, run with the same command on a copy, stopped at about 25 ms) makes the flush meet the same stores in both. The RTL then sealed 17 stripes with 41 lines by stimulus line 196 of the variant, where the model sealed 12 stripes with 25 lines, and the first reclaims still differ:

| | First reclaim | Row (group, block) | Mapped lines |
|---|---|---|---|
| reference model, original stimulus | line 204 | 0, 0 | 2 |
| RTL of `39fab18`, original stimulus | line 516 | 1, 0 | 1 |
| RTL of `a6187a1`, original stimulus | line 496 (29,143.3 us) | 1, 0 | 1 |
| reference model, `wait_acks` before each flush | line 235 (the same point as 204) | 0, 0 | 2 |
| RTL of `a6187a1`, `wait_acks` before each flush | line 196 (22,839.8 us) | 0, 2 | 1 |

With the flushes aligned the RTL reclaims earlier than the model rather than later, so the flush order accounts for the large gap, but the two are still not comparable event by event. Two further differences remain and were not removed. The model's rows start erased and its row pointer takes them in block order, while the RTL's rows start Unknown, are erased two a group ahead, and go to the row pointer in erase-slot order, so the same stimulus fills different blocks. The RTL also programs more lines per round than the model, for a reason not traced. The variant was not committed, because changing the case needs a full run of it, which takes over an hour.

## Drain of `dr10_log_wrap`

The run of `a6187a1` above passed all 15 checks in 3,195 s (78,300.8 us simulated, the same as in the sign-off run), with 0 host time-outs and 29 lines copied for 105 host data lines (0.276 copies per host line). The `wait_idle` of line 709 began at 50,286.7 us, the last store was acknowledged at about 59.0 ms (between the heartbeats of 58.5 and 59.0 ms), and the buffer was idle by 75,130.2 us, when the read-back began. The drain therefore took about 16 ms after the last acknowledgement, and 11 reclaims ran in it back to back, the last ending at 74,935.2 us. The first four reclaims of the case took 4.7 to 5.7 ms each for one or two mapped lines:

| Row (group, block) | Mapped lines | Start | Done |
|---|---|---|---|
| 1, 0 | 1 | 29,143.3 us | 34,806.0 us |
| 1, 2 | 2 | 34,843.3 us | 39,543.1 us |
| 0, 0 | 1 | 39,580.3 us | 44,348.9 us |
| 0, 2 | 1 | 44,386.2 us | 49,043.1 us |

The spans show the same erase pattern as `rate_log_wrap`, with tBERS of 2 ms on rows of two pages. The testbench's own erase lines give each row's erase from its first die's start to its last die's end, and the 15 erases of the run took 7.3 to 45.9 ms for a tBERS of 2 ms:

    [tb] 52242.8 us group 1 erased block 2 on its 8 dies from 6318.1 to 52242.8 us, 45924.7 us
    [tb] 63335.9 us group 0 erased block 0 on its 8 dies from 47514.8 to 63335.9 us, 15821.1 us
 Both groups were erasing in every span from 44.5 to 49.0 ms, five to eight dies of group 1 had an erase held by an owed line, and five slots stayed Filling for 2 ms at a time:

    [probe] 46500.0 us span: lines 0/0 data, 0/0 parity and pad, ... store waits 1.00, erasing 1.00/1.00, dies erasing 6.58/0.00, erases held by an owed line 0.00/8.00, channels in transfer 0.00, slots free 9.0 open 2.0 closed 0.0 filling 5.0 ready 0.0 programming 0.0

The owed lines were most likely in those Filling slots, whose flash reads wait while the die they read from erases, so an erase can wait for the other group's erase to end and a reclaim's copy for both. The reads of the fills were not traced. The drain is thus slow in the same scheduling as the rate (erases held by owed lines while both groups erase), and it was not shortened here.

## What was run on the committed state

The RTL of this record is that of release 1.0, and only the testbench gained the probe, which is off unless `+sched_probe` is given. `smoke` passes on commit `308aae3` (15 checks, 8,543.4 us simulated in 320 s). The `dr10_log_wrap` run above used the probe before its seal reasons were corrected (the reason of each seal was read a cycle late and printed empty), which changed no other print. Not run on the committed state: `short_mixed` (stopped at the start to free a core), `rate_sustained`, `rate_block_boundary`, a clean run of `rate_log_wrap` to its rate check, the unit testbenches and any Icarus run.

## Erases in the channel's command queue

A row erase of `rate_log_wrap` kept its group's erase slot Erasing far longer than tBERS (125 us), partly in the ONFI channel. To see which commands an erase waits behind, the channel of commit `b51a9d5` (the release 1.0 channel with its area reduction, whose function is unchanged) was traced in a private copy that prints every command the channel accepts, every command the sequencer takes and starts, every report, every status read and every R/B# edge of all eight channels. The prints change no logic and are not committed. The run (`SRC=<copy> TB_BUILD=<folder> tb/run_cases.sh verilator rate_log_wrap`, Verilator 5.046, load average 23 to 32 on 15 cores) was stopped at 12.1 ms. From 6.0 ms it saw 48 die erases.

Each erase is given to a die right after the die's last owed program, so it reaches the queue behind that program and often behind a program for the other die as well. Once at the head it waited for ARDY while the die's program was in the array, 202.4 us on average (all 48 erases, at most 228.4 us). In that time the channel was held, and the program for the other die queued behind the erase waited too. On channel 0 the erase of die 1 (id 12) was accepted at 8,298.7 us, reached the head at 8,472.8 us after a program of each die, and started at 8,673.4 us. The program of die 0 accepted at 8,470.7 us was taken only after it, at 8,674.7 us, and the erase of die 0 behind that program waited until 9,056 us. The status of an ending erase was read only while the sequencer waited for the other die (26 erases) or had nothing queued (22), on average 64.5 us and at most 90.5 us after R/B# rose.

Commit `dd6a478` changes the sequencer and the command queue (`onfi_cmd_queue.v`), as the ONFI channel chapter of the specification describes. The sequencer can run the command behind the queue head first: an erase for the other die always, any other command for the other die while the head's die is busy, but no program ahead of a program and no read ahead of a read. It also reads an owed report of the other die before each command and between the two planes of a program. The order of the commands to one die is kept. The same trace on the new channel (stopped at 15.2 ms, 91 die erases from 6.0 ms) shows the program of die 0 (id 3) taken ahead of the blocked erase of die 1 at 7,933.9 us and the erase started at 8,133.8 us, when the program's transfer was over. The acknowledgement counts of this traced run equal those of the run of the committed RTL at every stimulus line printed, up to 15.2 ms.

| Erases accepted after 6.0 ms | `b51a9d5` (to 12.1 ms) | `dd6a478` (to 15.2 ms) |
|---|---|---|
| die erases | 48 | 91 |
| wait at the queue head for ARDY, mean (max) | 202.4 us (228.4) | 14.5 us (201.5) |
| accepted to started, mean (max) | 461.6 us (598.7) | 407.5 us (544.8) |
| R/B# high to report, mean (max) | 64.5 us (90.5) | 51.6 us (97.7) |
| accepted to reported, mean (range) | 652 us (545 to 798) | 585 us (504 to 725) |
| group erase on the dies, testbench line, mean (range) | 657 us (208 to 1,080), 6 | 663 us (304 to 955), 10 |
| group erase at the channels, first accepted to last reported, mean (range) | 1,147 us (635 to 1,575), 6 | 1,121 us (755 to 1,405), 10 |
| erase slot Erasing, mean (range) | not traced | 1,189 us (930 to 1,553), 10 |
| stores acknowledged from 6.0 to 12.0 ms | 246.0 MB/s | 285.6 MB/s |

The erase spans barely changed. An erase still waits for the program in front of it on its own die, its transfer and tPROG, about 370 us, and both groups were still erasing in 51 percent of the time from 6.0 to 15.2 ms. What changed is that the other die of a channel keeps taking programs while an erase waits for its die, so a group's erase no longer stalls half of the other group's dies. The case then passed its rate check on the committed RTL (`tb/run_cases.sh verilator rate_log_wrap` on `dd6a478`, 16 passed, 0 failed, 45,282.4 us simulated in 2,321 s):

    [tb] 45282.4 us rate window 6362.2 to 41223.6 us: 1213 data lines, 173 parity and pad lines, 154894 stores acknowledged
    [tb] 45282.4 us check passed: sustained host data to flash 285.0 MB/s over 1213 host data lines in 34861.3 us with the buffer full, target 280 MB/s

Release 1.0 gave 246.0 MB/s over 1,213 data lines (sign-off record). The 16 group erases the testbench printed from 6.0 ms (up to 19.8 ms) lasted 788 us on the dies on average, 304 to 2,177 us. A status of 97.7 us after R/B# came from an erase that ended just after the program's plane boundary, so its report waited for the second plane.

Each case below was run with `tb/run_cases.sh verilator CASE` on `dd6a478` (the later commits of the branch change no RTL), beside other runs on a loaded machine:

| Case | Result on `dd6a478` | Before |
|---|---|---|
| `smoke` | pass, 15 checks, 8,341.5 us simulated | pass, 8,543.4 us (ONFI record, smaller channel) |
| `short_mixed` | pass, 15 checks, 14,868.0 us | pass, 14,413.0 us on `b2b2d98` |
| `rate_sustained` | pass, 290.3 MB/s over 89 data lines in 2,511.6 us | pass, 299.0 MB/s over 93 data lines in 2,548.2 us on `b51a9d5` (same command, run beside it) |
| `rate_log_wrap` | pass, 16 checks, 285.0 MB/s | 246.0 MB/s on release 1.0, listed miss |
| `dr06_flash_reset_during_erase` | pass, 16 checks, 45 cut erases, 0 not issued again, 48,514.2 us | pass, 34 cut erases, 31,613.0 us on `f9a9f6a` |
| `cr04_flash_reset_cut_read_erase` | 17 of 18 checks pass, 16 of 16 queued erases counted as not issued again, 42,832.4 us | 17 of 18, 8 of 16 on `f9a9f6a`, listed miss |

`rate_sustained` lost 8.7 MB/s and still passes. The cause was not traced. Each status read of the other die costs about 0.4 us, which explains at most 1 percent. `dr06_flash_reset_during_erase` reached its second flash reset at 14,131.8 us instead of 9,957.9 us and ended 16.9 ms later than before, which was not traced either. In `cr04_flash_reset_cut_read_erase` the testbench noted an erase of block 3 queued on every die at the flash reset of 11,810.3 us, although its own lines show block 3 erased on all eight dies of group 1 by 10,522.0 us and of group 0 by 11,378.2 us. Its count of erase starts therefore still misses erases with the die model that sets the erase kind before ARDY falls, so the check, not the re-issue, is the likely cause. The case was not run on the old channel with this die model.

Not run on the new channel: `rate_block_boundary`, `dr10_log_wrap`, `dr04_loads_during_erase` and the other cases of `tests/cases/`.
