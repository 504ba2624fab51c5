Protocol models
===============

Two Murphi models check the protocols of the front end whose ordering and replay rules carry its correctness: the host link's messages, and the combining buffer's pipeline from the tag stage to program status. The model checker rumur turns each model into a C program that explores every reachable state. Both models are small on purpose. They keep the rules of the specification and cut the sizes to the smallest at which requests collide.

The message model is ``model/murphi/link_messages.m``, the pipeline model ``model/murphi/buffer_pipeline.m``, and ``model/murphi/run.sh`` builds and runs them.

Message model
-------------

The message model has the host, the wire in both directions, the device's link domain, the ingress FIFO and the core. A rule fires for each event: the host sends a request or a control frame, a frame arrives, is lost or is corrupted, the host's clock stops, the host retrains on its own, the core takes a request, and either side's timer ends.

.. list-table:: Message model contents
   :header-rows: 1

   * - Part
     - State
   * - host
     - up or training, next number to send, highest number sent, acknowledged number, received number, credit limit, load responses received
   * - wire, each way
     - up to two frames in flight, in order
   * - link domain
     - up, training or exchange, running expected number, bad-frame run, replay request armed and due, control frame due
   * - ingress FIFO
     - two frames, flushed from both sides at a link reset
   * - core
     - taken (acknowledged) number, credit grant, response number, the held load response and whether it must be sent

Requests are three stores and one load in one sequence space of four numbers, with the load at any of the four positions. Frames follow the Unit interfaces, section Host link words and frames. The device control frame carries the acknowledged number, the credit limit (acknowledged number plus the FIFO's two frames), the received number (the link's expected number in Up, the acknowledged number otherwise) and, with NAK, the replay-from number. The host control frame carries the host's next expected response number. A training frame stands for the training words and the control frame with TRAINING set that follows them.

The device checks each request against its running expected number. A request with that number enters the FIFO, an old number (one or two behind) is dropped and acknowledged again, and any other number is a gap that asks for a replay once. A bad frame counts toward the retrain limit (two in the model, eight in the RTL) and asks for a replay once. A training pattern seen while the link is up resets the link (the specification, section Bad frames and retraining). A link reset flushes the FIFO and sends the training pattern. When the host's training arrives, the device enters Exchange, sets its expected number to the core's, and sends its exchange frame. Any host control frame ends the exchange and resends a held response from the host's number.

The host accepts only the response it expects next, acknowledges every response it receives, goes back to the received number when nothing is in flight and a request it sent is beyond that number, and takes a device control frame as the exchange while it trains. Requests that the device has received but not acknowledged never make the host resend.

The device sends a control frame at least every 200 words in the RTL. The model sends one only when a control frame has been lost or corrupted on its way down, with the numbers of the moment. A control frame after every quiet period would keep the model busy forever and made its liveness proof run far past five minutes.

Any state and frame that the rules do not name is an error. Frame loss, corruption, clock stops and host retrains can occur any number of times until a rule stops them for good. The progress property is judged after that point.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - order
     - the core takes every request once, in sequence order, and the host is never acknowledged for a request the core has not taken
   * - credits
     - the host's credit limit never exceeds the core's acknowledged number plus the FIFO depth, the FIFO never overflows, and the link's expected number equals the core's number plus the FIFO occupancy
   * - responses
     - the host accepts no second load response
   * - progress
     - once faults stop, every state can reach the state in which the host has every request acknowledged and the response received (rumur liveness), and no state is stuck
   * - vacuity
     - nine cover points must be reached, among them a link reset with frames in the FIFO, a retrain on each cause of the specification's section Bad frames and retraining, a duplicate response dropped by the host and a request dropped during the exchange

Pipeline model
--------------

The pipeline model follows the combining buffer one ``core_clk`` cycle at a time. A cycle rule moves the tag stage, the write stage and the fold stage and lets the selector close a line. The host may present a store or a load to the tag stage in the same cycle. The fill, the transfer of a line, its end, the parity and pad programs, program status, the rebuild and the load's flash read are separate rules, so they can fall between any two cycles.

.. list-table:: One core cycle
   :header-rows: 1

   * - Step
     - Rule
   * - selector
     - decides from the state at the start of the cycle: a complete line whose die can take it (priority 1), else, for a store waiting for a slot or an accumulator while nothing drains, the fullest line of the oldest stripe (priority 3a, see the specification, section Victim selector and eviction scheduler)
   * - tag stage
     - a store finds the Open version of its LLA or allocates a slot and a row position. A load takes its snapshot (write stage, Open version, older version) and otherwise reads the map.
   * - fold stage
     - folds last cycle's delta into the stripe's accumulator
   * - write stage
     - writes the store's chunk and valid bit, which acknowledges it, and passes old XOR new to the fold stage
   * - close
     - takes effect after this cycle's tag lookup, so a store looked up in this cycle finishes into the closed line

Timers are rules that can fire at any time: the idle interval closes the last Open member of the oldest stripe or seals that stripe (priority 3b), and the flush interval closes any Open line (priority 4). The flush interval is not allowed to end while a store waits for a slot, so a waiting store can't depend on it.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - LLAs, chunks a line
     - 2, 2 (symmetric)
   * - slots
     - 3 (symmetric), ``LINES_PER_DIE`` lines at most on one die
   * - dies
     - 3, one group, each with a next-page pointer and two pending programs (array and cache register)
   * - stripes
     - two data members and parity, parity die rotating with the page, stores plus failures row positions
   * - accumulators
     - 2
   * - requests
     - see the runs below: three stores and one load, three stores and one program failure, or two stores, one load and one failure

Data values are the store numbers, so parity is their XOR and a rebuild is checked exactly. Each line follows the slot states of the specification, section Slot states. A line transfers only when its page is its die's next page (the specification, section Page reservation and the next-page rule), every byte is valid or the LLA has never been written, and no store of it is in the write or fold stage. The map entry moves at the start of the transfer and the slot is freed at its end. A data program may fail once. A failed line is rebuilt from the accumulator, or from flash parity once the stripe is released, XOR the other member from its slot or flash, and is staged in a new stripe as the older version of its LLA (the specification, section Versions, amended by rule 15 below).

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - one Open and one older version of an LLA at most, one line per row position, at most ``LINES_PER_DIE`` lines of a die in the buffer, at most two accumulators held
   * - data
     - every load returns the latest store that precedes it, and in every state each chunk reads back (snapshot, map, flash or rebuild) as its last acknowledged store. A store never lands in a line that has left the buffer.
   * - order
     - a program of an LLA starts only when no earlier program of it is pending or failed without a rebuild, and a die never programs a page below its next page
   * - deadlock
     - no state other than the drained one has only transitions back to itself (rumur stuttering detection)
   * - vacuity
     - ten cover points, among them a store landing in a closed line and in a line being filled, the write-stage bypass, a load served by a rebuild, the selector closing for a waiting store and a line waiting for an earlier page of its die

Running the models
------------------

Install rumur (Debian package ``rumur``) and run:

.. code-block:: sh

   make model
   bash model/murphi/run.sh pipeline_l2     # only the runs whose name matches

The script writes each model with its constants set, generates the C verifier with four threads, compiles it with ``cc -O2 -mcx16`` and runs it for at most 5 minutes, in ``build/model/``. It prints progress every 20 seconds and a table of states and seconds per run at the end. It fails if rumur is missing, a run does not finish, a property is violated, a cover point is not reached, or a deadlock is found, and it fails as well if a broken variant is not caught. A whole run takes about 15 minutes, most of it compiling the verifiers.

Results
-------

The figures below are from run 13 of the Protocol model runs record in ``runs/model``.

.. list-table:: Runs of the design
   :header-rows: 1

   * - Run
     - Model and sizes
     - States
     - Seconds
   * - ``link_messages``
     - message model
     - 3,864,536
     - 72
   * - ``pipeline_l1_loads``
     - ``LINES_PER_DIE`` = 1, 3 stores, 1 load
     - 1,339,777
     - 48
   * - ``pipeline_l1_failure``
     - ``LINES_PER_DIE`` = 1, 3 stores, 1 failure
     - 1,567,239
     - 70
   * - ``pipeline_l1_failure_load``
     - ``LINES_PER_DIE`` = 1, 2 stores, 1 load, 1 failure
     - 369,805
     - 14
   * - ``pipeline_l2_loads``
     - ``LINES_PER_DIE`` = 2, 3 stores, 1 load
     - 709,335
     - 24
   * - ``pipeline_l2_failure``
     - ``LINES_PER_DIE`` = 2, 3 stores, 1 failure
     - 641,349
     - 19
   * - ``pipeline_l2_failure_load``
     - ``LINES_PER_DIE`` = 2, 2 stores, 1 load, 1 failure
     - 176,763
     - 6

Every property check fails on a model with one rule broken on purpose (constant ``BROKEN``). The runner checks each of them.

.. list-table:: Broken variants
   :header-rows: 1

   * - Variant
     - Broken rule
     - Caught by
   * - link 1
     - requests checked against the core's taken number instead of the running expected number
     - order (request taken twice)
   * - link 2
     - link reset leaves the core side of the ingress FIFO unflushed
     - credits (FIFO against expected number)
   * - link 3
     - one credit more than the FIFO holds
     - credits
   * - link 4
     - host accepts a response without checking its number
     - responses
   * - link 5
     - training pattern ignored while the link is up
     - progress (liveness)
   * - link 6
     - no host timeout
     - progress (stuck state)
   * - link 7
     - the link counts a request dropped for a gap as received
     - progress (stuck state)
   * - pipeline 1
     - transfer starts with a store of the line in the write or fold stage
     - data (store into a line that left)
   * - pipeline 2
     - version rule ignores lines waiting for program status
     - order
   * - pipeline 3
     - fill writes every chunk missing at fill start
     - data
   * - pipeline 4
     - no next-page test at transfer
     - order (page order)
   * - pipeline 5
     - no write-stage bypass for the load snapshot
     - data (load)
   * - pipeline 6
     - load reads the map when its flash read starts
     - data (load)
   * - pipeline 7
     - rebuild reads the accumulator with a fold in flight
     - data
   * - pipeline 8
     - a failed line waiting for its rebuild holds back the newer version
     - deadlock
   * - pipeline 9
     - rebuild staged while the LLA has an Open version (``LINES_PER_DIE`` = 2)
     - deadlock
   * - pipeline 11
     - tag lookup misses the line allocated in the previous cycle
     - ownership

Variant 10 (a new version placed in a stripe older than its older version's) is not caught at these sizes and is not run. The case needs four stores.

Rules the models forced
-----------------------

These rules come from counterexamples or from decisions needed to write the models. They belong in the specification.

Host link
~~~~~~~~~

1. While the host trains, it takes any good device control frame without TRAINING as the exchange and resumes from its acknowledged number. While it is up, it takes the same frame as an ordinary control frame. The training pattern before an exchange can be lost, so an exchange frame can reach a host that is up.
2. The device leaves Exchange on any good host control frame without TRAINING, including an answer to an earlier exchange. In Up a host control frame only releases load responses. Correctness rests on go-back-N and the cumulative numbers, not on pairing an exchange with its answer.
3. Requests that arrive in Exchange are dropped without a replay request. A host sends them when its exchange answer was lost, and the exchange's repetition and its 4096-word timeout bring the link back.
4. A bad frame in Exchange changes nothing. The exchange repeats, and its timeout resets the link.
5. A request number 1 to W behind the expected number is old and is acknowledged again, one 1 to W - 1 ahead is a gap, where W is the credit window in frames. The window must be at most half the sequence space so that the two never overlap.
6. The host resends from the device's received number when a request it sent stays beyond that number and nothing comes back within its timeout. The device asks for a replay only when a later frame shows a gap, so without this timeout a lost final request is never resent. The received number counts only requests committed to the ingress FIFO (variant 7 counts a request dropped for a gap, and a lost replay request then leaves the host waiting). Because the host's timer is held while every request it sent has been received, the device must repeat its control frame at an interval, or a lost acknowledgement or credit limit is never repeated. The first run with the received number stopped on such a stuck state: the host had sent up to its credit limit, the device had taken both requests, and the control frame carrying the new limit was lost.
7. The device resends a held load response when it is not acknowledged within its timeout, at the exchange from the host's number, and the host acknowledges every response it receives, a duplicate as well.
8. A training pattern seen while the link is up resets the link. Without it a host that retrains on its own waits forever.
9. A link reset discards the frames still queued in the transmitter. The frame being sent is cut, and the host receives it with a bad CRC before the training pattern.

Combining buffer
~~~~~~~~~~~~~~~~

10. A load at the tag stage takes a chunk that a store in the write stage is writing in the same cycle (write-stage bypass). The block RAM read of a location written in the same cycle is undefined, and without the bypass the load returns older data.
11. A line allocated at the tag stage is found by the next cycle's tag lookup, so back-to-back stores to a new LLA open one version, not two.
12. A selector close takes effect after the same cycle's tag lookup. A store looked up in that cycle, or in the write or fold stage, finishes into the closed line, and the transfer waits for it.
13. A fill writes only the bytes that are still not valid when its data arrives, and folds their value into the accumulator. Stores that were past the tag stage at the close can land after the fill started.
14. A rebuild from an accumulator (a load of a failed line, a fill from a failed copy, or a staged rebuild) reads the accumulator and the other members' slots only while the fold stage holds no delta for that stripe.
15. The version rule of the specification, section Versions, is amended for failed lines. A failed line whose rebuild is not yet staged does not hold back the newer Open version of its LLA. While the LLA has an Open version, no rebuilt line is staged: the Open version is closed, its fill reads the failed copy by rebuild, and it programs in place of the rebuilt line. Otherwise the newer version's stripe waits for the newer version, which waits for the rebuild, which waits for a row position behind that stripe.
16. With ``LINES_PER_DIE`` above 1, a line is never placed in a stripe older than the stripe of an older version of its LLA in the buffer. The older version programs first, and its die would wait for the older stripe's page, which waits for the newer version. The models do not reach this case at their sizes.
17. A data program of an LLA starts only when no other program of that LLA is pending or failed without a rebuild. Together with rule 15 and the version rule, programs of one LLA reach flash in order.
18. The map entry moves at the start of a line's transfer, and the slot is freed at its end.

What the models leave out
-------------------------

The message model leaves out the receiver's alignment steps and the RX_ALIGNED flag (a training frame is trusted as soon as it arrives), the RESTART flag and core resets, the NAK flag of the host control frame, masked stores and frame contents. Its sequence space is 4 numbers instead of 2^16, its credit window 2 frames instead of 102, its bad-frame limit 2 instead of 8, and it holds one load response. A corrupted device-to-host frame counts as lost.

The pipeline model leaves out a parity line that fails program, with its copy-forward and the reserve accumulator (the specification, section Program failures and rebuild). Parity and pad programs always pass. It also leaves out bytes within a chunk and masked stores, the map cache latency (map reads and swaps are immediate), the beats of a transfer and of a fold, accumulator zeroing, reclaim, erase and the second group, a second program failure, and the load table beyond one load. A staged rebuild reads a whole line in one step.

The model's tag stage stands for the RTL's input register (T1) and tag stage (T2) together, so no request waits behind a store that waits for a slot. The close barrier between the two stages, where a close for a waiting staged line meets the first beat of a store at T1, is exercised by the core testbench's reclaim stream instead.

Priority 3a (a close for a waiting store) is reached only with one line per die. With two lines per die no store waits at these sizes while nothing drains.

Three stores, one load and one program failure together did not finish in 5 minutes (more than 14 million states), so the pipeline model runs three smaller workloads at each line count, and a load together with a failure is checked with two stores only. The timers are not timed: the idle and flush intervals may end at any cycle, except that the flush interval never ends while a store waits.
