==============================
Pocono front end specification
==============================

The front end turns 64-byte host stores into programmed flash stripes and serves 64-byte loads from its buffer or from flash. It runs on one LFE5U-85F-8BG756. The controller core is ASIC RTL on ``core_clk`` at 55 MHz. The host link, the eight ONFI channels, the SDRAM and the USB bridge each run at full rate in their own clock domain, and an asynchronous speed bridge separates each of them from the core.

A store travels through the link receiver, the ingress bridge, the transaction layer and the combining buffer, where it is acknowledged. The victim selector later closes its line, the stripe builder folds it into parity, and the eviction scheduler programs the line and its stripe's parity line on eight dies. A load takes the same way in, reads a snapshot of the buffer and, when that is not complete, the map and one flash sector.

The formats and ports that the units share are fixed in the Unit interfaces document. This document gives the rules behind them and derives the sizes, and after the rules of each part of the design it includes the chapter of the unit that builds it. The rules say what the units must do together. A chapter says how its unit does it and carries the unit's own figures, so each is stated once. What you can observe at the pins and registers is collected in the Host interface. Where the built design does not yet follow a rule, the difference is listed in section Open differences.

Host link protocol
==================

Each direction has eight LVDS data lanes and a forwarded clock at 500 Mb/s a lane. The receiver's clocks come straight from the ``rx_clk`` pin through ECLKSYNCB and CLKDIVF, without a PLL, because an ECP5 PLL can take up to 15 ms to lock. The transmitter's come from PLL C. A lane carries one bit of every byte, and four bytes make a 32-bit word, so a direction moves 125 M words/s. The receiver must absorb two bit times of lane-to-lane skew.

Link states
-----------

A side that is not linked sends 30 training words (alternately ``0xFFFFFFFF`` and ``0x00000000``) and one control frame with TRAINING set, and repeats. Its receiver meanwhile aligns every lane on the pattern. The device link then moves through the states below, and the host follows the same steps from its side.

.. list-table:: Device link states
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - Reset
     - nothing
     - the link domains come out of reset
   * - Training
     - training words and control frames with TRAINING set and RX_ALIGNED showing the receiver
     - the receiver is aligned and a good host control frame with RX_ALIGNED set arrives, then goes to Exchange
   * - Exchange
     - a device control frame without TRAINING: acknowledged number, credit limit, replay-from number equal to the acknowledged number, and RESTART if the core was reset and has taken no request since. Repeated at least every 200 words.
     - any good host control frame without TRAINING arrives (its response number is the host's next expected load response), then goes to Up. After 4096 words without one, goes back to Reset.
   * - Up
     - load responses and device control frames
     - any link reset cause (see Bad frames and retraining)

The exchange frame is sent only once every request that the transaction layer has taken from the ingress bridge is complete, so its acknowledged number is also the number from which the host resumes. The transaction layer takes a request only when the buffer can accept its first beat, so this wait is a few core cycles. The expected number in the receive domain follows the acknowledged number until the link is up.

Frames can be lost or can cross each other around an exchange, so the exchange follows these rules:

* The device leaves Exchange on any good host control frame without TRAINING, including the answer to an earlier exchange. In Up a host control frame only acknowledges load responses and, with NAK, asks for their resend. Correctness rests on go-back-N and the cumulative numbers, not on pairing an exchange with its answer.
* Requests that arrive before the link is up are dropped without a replay request. A host sends them only when its exchange answer was lost, and the repeated exchange brings the link back.
* A bad frame in Exchange asks for no replay and does not end the exchange. The exchange repeats, and its 4096-word timeout or 8 consecutive bad frames reset the link.
* A host that trains takes any good device control frame without TRAINING as the exchange and resumes from its acknowledged number. The training pattern ahead of an exchange can be lost, so an exchange frame can also reach a host that is up, which takes it as an ordinary control frame.

Requests, sequence numbers and go-back-N
----------------------------------------

Every request frame (store, masked store, load) takes the next 16-bit sequence number in one space. Control frames and load responses take none. The receiver checks each frame against the running expected number kept in the link domain, not against the core's number, so that a full-rate burst never looks like a gap.

.. list-table:: Outcome of a received request frame in state Up
   :header-rows: 1

   * - Frame
     - Outcome
   * - CRC good, number equal to the expected number, room in the ingress bridge
     - written to the ingress bridge, expected number plus one, replay request re-armed
   * - CRC good, number 1 to 32768 behind the expected number (old)
     - dropped, and a device control frame is sent to acknowledge it again
   * - CRC good, any other number (gap)
     - dropped, and a replay request is sent if armed
   * - CRC good, expected number, but no room for its beats
     - dropped as a credit overrun, counted, and a replay request is sent if armed
   * - CRC bad, or an unparsable header
     - dropped as a bad frame, counted, and a replay request is sent if armed

A replay request is a device control frame with NAK set and the replay-from number equal to the expected number. It is armed again only when a frame with the expected number is accepted, so one loss produces one request however many frames follow it. The host then resends every request from that number (go-back-N). Numbers compare modulo 2^16.

Old numbers and gaps never overlap because the credit window is below half the sequence space. With a window of W frames, a correct host can only send numbers from W behind to W - 1 ahead of the expected number, and W = 102 is far below 32768.

The device asks for a replay only when a later frame shows a gap. The host must therefore also resend when a request it sent stays beyond the device's received number (the count of requests committed to the ingress bridge, carried by every device control frame) for longer than a timeout of its own. Without that timeout a lost last request is never resent. A request that the device has received never times out, however long the buffer holds up its acknowledgement, and the control frames that the device sends at least every 200 words repeat a lost acknowledgement.

A header is a word whose bits 7:0 are a request or host control type code and whose bits 15:8 are zero (bits 31:16 also zero for a host control frame). The frame length follows from the type. After a bad frame the receiver skips words until it sees an idle word or a header. Every 20 words it skips without finding either count as another bad frame, so a receiver that has lost the word boundary still counts bad frames while the host keeps sending.

Acknowledgements and credits
----------------------------

Acknowledgements are cumulative. The acknowledged number in a device control frame is the count, modulo 2^16, of requests that the core has completed: a store once its data and byte-valid bits are written into the buffer, a load once it has a place in the load table. Every request below it is acknowledged. An acknowledgement therefore depends on no link, flash or SDRAM state.

Credits are counted in frames of the ingress bridge. The credit limit is the acknowledged number plus 102, and the host may send only requests numbered below it. The device moves the limit toward that value by one a cycle, so it follows a change of the acknowledged number within a few cycles. A register-requested core reset holds the limit where it is (``credit_stop``). A device control frame is sent whenever the acknowledged number or the credit limit has changed since the last one, and at least every 200 words (``CONTROL_INTERVAL``). If the numbers change again while a control frame waits behind a load response, the waiting frame carries the newest values.

The device needs no host control frame at any interval. A host that sends one every 256 words during a burst lowers its own store payload to 400 x 252/256 = 393.75 MB/s, so the burst rate runs send host control frames only when the host's response number changes.

Load responses and their replay
-------------------------------

Load responses carry their own 16-bit response number, counted by the device in sending order. Each response stays in the 4 KB replay buffer (64 responses) until the host acknowledges it with a host control frame whose response number is above it. The host accepts only the response it expects next and drops any other, and it acknowledges every response it receives, a duplicate too. The device resends every unacknowledged response, starting from the host's number, when:

* a host control frame arrives with NAK set,
* the link enters Up after an exchange,
* the oldest unacknowledged response was sent and the host's number has not moved for 2048 words.

A host that did not acknowledge a duplicate would leave a lost acknowledgement unrepaired, and the device would resend the same responses every 2048 words. When the replay buffer is full, further responses wait in the transaction layer, and so do the loads behind them. Load responses must leave at the link's payload rate, 400 MB/s less the control frames.

Bad frames and retraining
-------------------------

The link domains are reset, and the link retrains, on any of these causes:

* the RX clock stops, which the clock monitor in ``core_clk`` sees as a divided pin clock that no longer changes,
* 8 consecutive bad frames, with no good frame between them, in any link state,
* the training pattern is seen while the link is up: every lane carries four ones and four zeros repeatedly, in any phase, for 24 words,
* the exchange is not answered within 4096 words,
* a link reset is requested by register, the transmit PLL loses lock, or the core is reset.

The training pattern test is independent of the word boundary, so a word slip is caught both by the bad-frame count and by the host's own retrain. Store data alone can hold the pattern for at most 18 consecutive words (the two mask words and 16 data words of a masked store), so a match of 24 words needs the header, address and CRC words to fit it as well, which ordinary traffic does not do. A host that builds the pattern on purpose can only force a retrain, which loses no acknowledged store.

The device signals every retrain to the host on the return link: its transmitter goes back to Training, so the host sees the training pattern and then the exchange. A link reset discards the frames still queued in the transmitter. A link reset cuts the frame being sent, which the host receives with a bad CRC before the training pattern. A reset of the transmit domain alone has the same effect as a link reset, because the host answers the training pattern with its own, which the receiver then detects.

The link retrains within 1 ms of the clock's return. The chapter Host link derives 128.4 us at worst from the clock's return to Up, of which 18.6 us detect the clock, and 109.8 us for a retrain after bad frames, the pattern or a reset request.

Link reset and the ingress flush
--------------------------------

A link reset resets both link domains. The ingress bridge is flushed from both sides together. The core side first finishes any frame whose first beat it has taken, which is always whole in the bridge because only complete, CRC-checked frames are committed, and then drops the rest. Nothing dropped has been acknowledged, so the host replays it after the exchange. The state that must outlive the reset stays in ``core_clk``: the acknowledged number, the credit limit, the response numbers and the replay buffer pointers.

Link framing arithmetic
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - raw rate a direction
     - 8 lanes x 500 Mb/s
     - 500 MB/s, 125 M words/s
   * - store payload, back to back
     - 500 MB/s x 64/80
     - 400 MB/s, one store every 160 ns
   * - masked store payload
     - 500 MB/s x 64/88
     - 363.6 MB/s
   * - load requests
     - 125 M words/s / 4 words
     - 31.25 M/s
   * - load response payload
     - 500 MB/s x 64/80
     - 400 MB/s, less control frames
   * - device control frames during a store burst
     - at most one per store, 4 words per 20
     - 20 percent of the TX link
   * - ingress bridge read side
     - 16 bytes x 55 MHz
     - 880 MB/s, 2.2 times the link

Ingress bridge and credit window
--------------------------------

The ingress bridge is a 512-beat asynchronous FIFO of four block RAMs, 144 bits a beat, with the frame header in the 16 side bits. A store takes four beats, a masked store five and a load one. A credit stands for one frame of up to five beats, so the window is floor(512/5) = 102 frames, and 102 masked stores take 510 of the 512 beats.

At full rate 102 frames last 102 x 160 ns = 16.3 us. The credit loop is the core's completion (about 10 core cycles, 0.2 us), the crossing to ``tx_sclk`` (0.1 us), a load response already on the wire (0.16 us), the control frame itself (0.03 us), the wire and the host's turnaround (assumed 2 us) and the next store frame (0.16 us), about 2.7 us in all. The window covers it six times over, so credits never limit a burst while the buffer has room.

.. include:: spec/link.rst

.. include:: spec/txn.rst

Buffer, stripes and eviction
============================

A line is one 8 KB region of host space (LLA = byte address bits 31:13) staged for one two-plane program on one die. The buffer has ``LINES_PER_DIE`` slots per die, 16 in the prototype build (``LINES_PER_DIE`` = 1). Each slot is one bank of four 512x36 block RAMs with byte enables, and plane ``p`` fills half ``p`` of it. A 16-entry tag CAM holds each slot's LLA, state and stripe. The byte-valid map (8 block RAMs) marks the host bytes of every slot, and a fill count per slot counts fully valid 64-byte chunks (0 to 128).

Slot states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - A store to its LLA
     - A load of its LLA
   * - Free
     - no LLA
     - allocates it
     - misses
   * - Open
     - accepting stores
     - merges
     - hits on valid bytes
   * - Closed
     - chosen for eviction, data final apart from the fill
     - goes to a new Open version
     - hits, under any Open version
   * - Filling
     - missing bytes being read from the old flash copy, or set to zero
     - as Closed
     - as Closed
   * - Ready
     - every byte valid, waiting for its die
     - as Closed
     - as Closed
   * - Programming
     - transferring to its die
     - as Closed
     - as Closed
   * - Kept
     - a line whose program a flash reset cut before its data reached the die, kept until its copy passes program
     - allocates another slot, as for Free
     - misses, and a flash read of the degraded entry copies the line from this slot

.. list-table:: Slot transitions
   :header-rows: 1

   * - From
     - To
     - When
   * - Free
     - Open
     - a store to an LLA without an Open version takes the slot (see Page reservation)
   * - Free
     - Closed
     - a reclaim or copy forward closes it empty for a live LLA, or a rebuild stages a rebuilt line in it
   * - Open
     - Closed
     - the selector closes it (see Victim selector)
   * - Closed
     - Filling or Ready
     - no store of the line is left in the pipeline. It goes to Ready if every chunk is complete, else to Filling.
   * - Filling
     - Ready
     - every missing byte is written and folded: from the old flash copy, or zero if the LLA was never written
   * - Ready
     - Programming
     - its stripe position is its die's next page and the channel takes the program
   * - Programming
     - Free
     - the channel reports that data and confirm are with the die, and the map entry points to the new location
   * - Programming
     - Kept
     - a flash reset cut the program before its data reached the die, and the map entry points to the cut page with the degraded bit
   * - Kept
     - Free
     - a program of its LLA has passed, and its stripe is released

The map entry of a line moves to its new location no earlier than the start of its transfer and no later than the release of its slot. A store writes only its masked bytes. The old bytes are read only when the store overlaps bytes that are already valid, because the parity fold needs them.

Versions
--------

At most two versions of one LLA exist: one Open, and one older. A line counts as the older version of its LLA from its close until its program passes, not only until its slot is freed. Transferred lines whose program status is not yet known are kept, with their LLA, in a pending-program table of two entries per die (one in the die's array, one in its cache register), 32 in the prototype.

* The selector never closes an Open line while an older version of its LLA is in a slot or in the pending-program table. A data program of an LLA starts only when no other program of that LLA is pending or has failed without its rebuild being settled. Programs of one LLA therefore reach flash in order, and a late program failure of the older version can't put its data back over the newer one.
* While the older version still waits for its die (Closed, Filling or Ready), a new Open version of its LLA never joins a stripe of the same group that is older than the older version's stripe. The older line would otherwise wait on its die for that stripe's parity page, which waits for the new line, which waits for the older one.
* A line that failed program never holds back the Open version of its LLA. Its rebuild goes into that Open version (see Program failures and rebuild).

Close barrier
-------------

A close takes effect at the tag stage, after the tag lookup of the same cycle. A store looked up in that cycle, or already past the tag stage, finishes into the closed line, and the line's transfer waits until none of them is left in the pipeline and their folds are done. Later stores to the LLA allocate a new Open version. A line allocated at the tag stage is found by the next cycle's lookup, so back-to-back stores to a new LLA open one version, not two. A fill writes only bytes that are still not valid when its data arrives and folds their value.

Load snapshot
-------------

Loads take their snapshot at the tag stage too, so a load sees exactly the stores that precede it, including one that is being written in the same cycle. A load reads the valid bytes of every version of its LLA, the Open version over the older one. If all 64 bytes are valid it completes from the snapshot. Otherwise the buffer reads the map entry and the 1 KB sector that holds the chunk, and the transaction layer merges the snapshot over the corrected flash data. The buffer issues a load's map read in request order, ahead of any map swap that a later store can cause, so the flash copy it reads never holds a later store. An LLA that was never written reads as zero. A sector that BCH can't correct, or a line marked degraded, is rebuilt from the other members of its stripe. If a read returns after its line was reported failed, the load is served by a rebuild instead.

Stripes and parity
------------------

A stripe has seven data lines and one parity line on the eight dies of one chip-enable group (CE0 of every channel, or CE1), at the same block and page on each die. A block number across the eight dies of a group is a row (64 stripes), and one page of a row is a row position. The parity line of a stripe at page ``p`` is on channel ``p`` mod 8, and the data members take the other seven channels in ascending order. The map entry's channel field is the member position. Because every member's address follows from group, block and page, a rebuild needs no stripe table.

.. list-table:: Stripe states
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - Open
     - row position reserved on all eight dies, accumulator held, members joining
     - seven data lines have joined, or the stripe is sealed
   * - Sealed
     - no more members, any empty positions to be programmed as pad lines
     - every member is closed and folded
   * - Parity
     - the accumulator holds the parity line, which waits, transfers or programs
     - the parity line passes program (Released), or it fails or a flash reset cut a page of the stripe (Copy-forward)
   * - Copy-forward
     - the live data lines are being copied into a new stripe
     - no map entry points into the stripe any more
   * - Released
     - the accumulator is zeroed and free
     -

Page reservation and the next-page rule
'''''''''''''''''''''''''''''''''''''''

Every die programs the pages of a block in ascending order.

* Each group has a row pointer. A new stripe takes the next row position of its group and reserves it on all eight dies, the parity page included.
* A new stripe is opened only when a store waits and no open stripe offers it a position. It takes the group that has fewer stripes whose parity has not yet been transferred, among the groups that have a Free slot on a data position of their next row position and that are not erasing (see Erase and reclaim). Ties go to the group not used by the previous stripe.
* Group 1 starts at the middle page of its first row (page 32), so the two groups cross their block boundaries 32 stripes apart and never erase at the same time. The die model accepts skipped pages as long as the order is ascending.
* A store that allocates a slot takes, on the die of that slot, the lowest unreserved data position of any open stripe, subject to the version rule on stripe order. Among the dies with a Free slot, the allocator chooses the one whose position is in the oldest stripe.
* The next-page test is applied when a line is transferred: a die programs its reserved pages (data, parity and pad) in ascending order, so a line waits only for its own die.

With ``LINES_PER_DIE`` = 1 a die's slot is allocated only for its next page. With ``LINES_PER_DIE`` = 2 a slot can hold a line for a later page of the same die, which waits for the earlier one at transfer. The pipeline model and the testbench run both values. The prototype build uses 1.

Parity fold
'''''''''''

Each store sends the XOR of its new and old bytes (old bytes count as zero where they were not valid) to the stripe builder, which folds it into the stripe's accumulator with a 128-bit read-modify-write. Fill data from flash folds in the same way. Each accumulator is four block RAMs, so folds into different stripes never contend. When the seventh data line is closed and folded, or the stripe is sealed and its last member folded, the accumulator holds the parity line, and it is programmed from the stripe builder's own RAM.

Pad lines and sealing
'''''''''''''''''''''

A stripe is sealed, and takes no more members, when a flush asks for it, when priority 3a seals it (see Victim selector), or when it is the oldest open stripe, has no Open member, and for the idle interval no line has joined it and no store has been written to any line of the buffer. A sequential stream at 400 MB/s fills a line in 20.5 us, longer than the 20 us interval, so a rule that counted only joins would seal every stripe after its first line and pad the rest. A rule that counted only stores to the stripe's own lines would seal the oldest stripe whenever its remaining dies are still busy while the stream fills a line of a newer stripe, and the stream's next lines would then wait behind pad lines on those dies. While stores keep arriving, a stripe that never fills is closed for space by priority 3a. Every position of a sealed stripe without a line is programmed as a pad line: the channel generates 8 KB of zeros (``cmd_pad``) and marks the spare word as pad. The pad's reverse-map word has neither the host-data nor the parity bit. A rebuild takes pad members as zero without reading them, so a pad line whose program fails needs no further action.

Accumulators
''''''''''''

There are six 8 KB accumulators. Stripes opened for host stores use at most five, not counting stripes held for a copy forward. The sixth is kept for stripes opened for staged lines: rebuilt lines, copies forward, and reclaim copies. An accumulator is taken when its stripe opens and held until the stripe's parity line passes program and every other program of the stripe has ended. A stripe whose parity line failed, or in which a flash reset may have left a page unprogrammed, holds it further, until its live lines are copied forward (see Program failures and rebuild). It is then zeroed, which takes 512 ``core_clk`` cycles (9.3 us), and counts as free after that.

Victim selector and eviction scheduler
--------------------------------------

The selector looks at every slot each cycle. It sees the tag state, fill count, stripe and die state registered one cycle earlier, while stores in the same cycle keep changing them, and it closes at most one line a cycle. Its priorities are:

1. A complete Open line whose die can accept a program (its stripe is its die's next row position) is closed.
2. A sealed stripe whose data lines are all closed and folded has its parity line programmed.
3. An incomplete Open line is closed, or a stripe sealed, in two cases.

   a. A store, or a staged line, needs a slot or an accumulator, none can be had, and nothing drains. The selector then takes the oldest stripe that has an Open line or is still open, and closes its fullest Open line, or seals it if it has none. While anything drains, the store waits instead, because two interleaved streams would otherwise split each other's half-filled lines and program every LLA twice.
   b. It is the only Open line of the oldest stripe that is still open or has Open lines, and it has not been written for the idle interval (IDLE_INTERVAL, 1,100 ``core_clk`` cycles, 20 us, by default).

4. An Open line not written for the flush interval (FLUSH_INTERVAL, 55,000 cycles, 1 ms, by default), or any line that is Open when a flush request arrives, is closed.

Every close obeys the version rule. The missing bytes of a closed line come from its old flash copy through a fill read, or are zero if the LLA was never written. Staged lines take slots ahead of waiting stores.

Something drains, for priority 3a, when any of these holds:

* a slot is Filling or Programming, or a line waits for its program status,
* a row is being erased,
* a Closed or Ready line, or the parity line of a sealed stripe whose data lines are all closed, can reach its die without another close. That is the case when every page reserved before it on its die belongs to a Closed or Ready line, a pad, or the parity line of a sealed stripe without Open lines.

A Closed line that waits on its die behind the parity page of a stripe with Open lines does not count. It can't move until one of those lines closes, and counting it would hold the store for ever. For the same reason a line that waits for a rebuild, and a line or parity line of a stripe frozen for a rebuild, do not count, because the rebuild can wait for an Open line of that stripe that only this close moves.

The idle and flush intervals count only time in which no store waits for a slot or an accumulator. While one store is held off, the stores of another stream queue behind it, and a clock that kept running would close that stream's half-filled line as idle. Both intervals are counted in steps of 64 cycles, and 0 turns the close off.

The eviction scheduler keeps a command queue per channel and interleaves the two dies of the channel. A line is transferred with two-plane cache program (``80h``/``11h``, ``81h``/``15h``), so a die takes the next line into its cache register while its array still programs the last. Reads go ahead of programs that wait in the queue but never interrupt a transfer. A read waits for its die to be ready, like every operation.

Program failures and rebuild
----------------------------

A data line that fails program, or a sector that BCH can't correct, is rebuilt as the XOR of the stripe's parity with the other six data members. The parity is taken from the accumulator while it is held and from flash afterwards. Each other member is taken from its slot if it is still there and from flash otherwise, and pad members count as zero. A rebuild that reads the accumulator or the members' slots waits until no fold into that stripe is in flight. A program failure marks the map entry of the line degraded, if the entry still points to it, until a rebuilt copy is programmed. A failed line whose LLA has since been mapped to a newer copy needs no rebuild.

Where the rebuilt line goes depends on its LLA:

* If the LLA has an Open version, the rebuilt data fills that version's missing bytes and is folded like fill data. The failed line stops counting as an older version, and the Open version, now complete, is closed and programmed in place of the rebuilt line.
* Otherwise the rebuilt line is staged in a slot as the older version of its LLA (see Versions). It is programmed before any newer version, and the map moves to it, and later to the newer one.

A rebuilt line must not be staged as a separate older version while its LLA has an Open version. It would take a position in a stripe newer than the Open version's, wait on its die for that stripe's parity, which waits for the Open version, which waits for the staged line by the version rule, and no interval breaks the cycle. The same holds for a copy forward: a staged copy of an LLA with an Open version closes that version instead, as reclaim does.

Two failed members of one stripe are beyond single parity, and the lines are reported lost: loads of them return status 1.

A parity line that fails program has its stripe's live data lines copied forward. For each live LLA a slot is closed empty and filled from flash, as reclaim does, and the copies join a stripe that may use the reserve accumulator. Until the copies are mapped, the failed stripe keeps its accumulator, so a member that can't be read is still rebuilt from it. The accumulator is released once no map entry points into the stripe, that is, once every copy, or a newer version of its LLA, has reached its die and its map swap is done. A copy whose own program fails later is rebuilt from its new stripe. A second parity failure while the reserve is in use waits for it.

After the rebuilt copy of a failed member has been programmed, the old stripe no longer protects its other members against a second fault, because the failed page is not rewritten in place. A later uncorrectable sector in that stripe is reported lost.

A flash-domain reset ends, for the buffer, every operation that a channel took without a known outcome. The channel reports each of them cut: a program without its kind 0 event with kind 0 and then kind 1 with fail set, a program or erase without its status with kind 1 and fail set, and a read with zero beats and the uncorrectable status. Every such report carries the cut bit (status bit 6, and ``rdata_cut`` on the zero beats), which no die or decoder report carries. The buffer treats a cut program as a failure, and a page whose program was cut is not used again. A data line whose data had not reached the die never left the buffer. Its slot keeps it, and the line is copied from that slot to a new position. A data line whose data had reached the die was programmed by the die, which a flash reset never stops, and is rebuilt and programmed elsewhere like any failed line. A stripe in which a page may be left unprogrammed, because a data line was cut in its data input or a parity or pad line was cut, is copied forward like a stripe whose parity line failed. It keeps its accumulator until no map entry names it and every load that may hold an older entry of it has answered. A kept line is copied forward in its own slot, and its bytes are then taken out of the stripe's accumulator, so the stripe needs neither the slot nor the cut page, and the stripes that take the copies move the map only once they have passed whole, so a flash reset never leaves every accumulator held. A rebuild therefore never reads a page whose program was cut. While the stripe is held, the parity comes from the accumulator, pads count as zero and cut data lines come from their kept slots, and after its release no map entry or load names the stripe. A cut erase is issued again, because the die may have stopped it, and never retires its row. A cut read is issued again. It is neither rebuilt nor answered as lost, so loads are only delayed. The buffer decides by the cut bit alone, never by ``chan_ready``, because ``chan_ready`` can return before the last cut report is taken.

Erase and reclaim
-----------------

Rows are erased as a unit across the eight dies of their group, and only when none of their lines is mapped and no read of them is in flight. Each row keeps a count of its mapped data lines (0 to 448). A map swap adds one to the count of the new row and subtracts one from the row of the old entry. A group erases an Empty row when it has fewer than two Erased rows ahead of its row pointer, so its dies stop for an erase about once per 64 of its stripes. A row whose erase fails on any die is retired. A group counts as erasing from the decision to erase a row until every die of the group has ended that erase, and it takes no new stripe meanwhile unless the other group is erasing too. Both groups erase at once only after a pin reset, when every row is erased before its first use, and stripes then open on either group so that stores are not held until the first rows are erased.

.. list-table:: Row states
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - Unknown
     - content not known, after a pin reset
     - it is erased before its first use
   * - Erased
     - every block of the row on the group's eight dies is erased
     - the group's row pointer reaches it (Current)
   * - Current
     - stripes take its row positions in page order
     - its last row position is taken (Used)
   * - Used
     - mapped-line count above zero
     - the count reaches zero with no read in flight (Empty), or reclaim picks it (Reclaiming)
   * - Reclaiming
     - live lines being copied forward
     - the count reaches zero with no read in flight (Empty)
   * - Empty
     - nothing mapped, waiting for erase
     - the erase is issued on all eight dies (Erasing)
   * - Erasing
     - two-plane erase on eight dies, 2 ms
     - every die passes (Erased) or any die fails (Retired)
   * - Retired
     - never used again
     -

When a group's Erased and Empty rows together number fewer than RECLAIM_LOW (4 by default), the scheduler reclaims the row with the fewest mapped lines. Rows that are Erasing count as Erased, and Unknown rows as Empty, because both will be erased without a copy. A row is reclaimed only if it holds at most 7 x (``PAGES`` - 1) mapped lines, so that its copies fit in fewer stripes than the row has. A fuller row would cost as many positions as its reclaim frees, and on small dies reclaim could then go on without freeing space. For each data position it reads the reverse-map word, and for each word with the host-data bit it reads the forward entry of that LLA. If the entry still points to this position, the line is live.

* A live LLA without a buffered version gets an empty slot that is closed at once, so the fill read copies it forward through the ordinary path.
* A live LLA with an Open version has that version closed instead. Its fill reads the same old copy, and the result holds the newest data.
* An LLA with an older version in a slot or pending program is skipped, because that version's map swap already moves it out of the row.

Reclaim does not need a reverse word at a parity or pad position. Such a position can still hold the word of the row's previous use, which names an LLA, but that LLA's forward entry never points to the position: the row was erased only when none of its lines was mapped, and since then only a data line programmed at the position can have been mapped there. The forward-entry test therefore rejects every stale word. For the same reason a position read before its line's map swap is not found live, so a row whose count is still above zero after its walk is walked again.

Copies hold slots from their allocation until their program, and stores must still find slots meanwhile. Reclaim therefore holds at most seven slots at a time, one stripe's data positions, which leaves nine for stores. Fewer would let the idle interval seal a stripe that holds only part of a batch of copies, and the pad lines could then cost as many positions as the reclaim frees. For the same reason the idle interval of the stripes does not count while the walk reads reverse words and entries, because live lines can lie further apart in the walk than 20 us. It counts again while the copies wait for slots, so that a stripe holding some of them can still be sealed and programmed.

The host window of 2^32 bytes is 57 percent of the data pages (16 dies x 512 MiB x 7/8 = 7 GiB, or 7.5 GB), so the row with the fewest mapped lines is at most 57 percent live, reclaim always frees space, and stores that wait for a row are only delayed. The 280 MB/s target is measured before the log first wraps. The rate under reclaim is reported with the live fraction at which it was measured.

Geometry parameters
'''''''''''''''''''

The die geometry that the buffer works with is set by the parameters ``BLOCKS`` (blocks per plane, 1024) and ``PAGES`` (pages per block, 64), and the slot count by ``LINES_PER_DIE``. The top level ``pocono_top`` takes all three, so that a testbench build can use small dies and wrap the log in a short case. Row pointers, the page at which group 1 starts (``PAGES``/2), the row counts and the CONFIG register follow them.

A group needs well more rows than RECLAIM_LOW. The Current row is never Erased or Empty, so with four rows and RECLAIM_LOW at 4 the count can never reach the threshold and reclaim never ends. The log-wrap case (``dr10_log_wrap``) uses ``BLOCKS`` = 8 and ``PAGES`` = 2, eight rows per group, with RECLAIM_LOW at its reset value.

.. include:: spec/buffer.rst

Map
===

The map has one 32-bit entry per LLA at SDRAM byte address ``4 x LLA``, 2 MB for the 4 GB window.

.. list-table:: Map entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - the LLA has a flash copy. If clear the LLA reads as zero.
   * - 30
     - degraded
     - the copy failed program and is read by rebuild
   * - 29
     - group
     - chip enable of the stripe
   * - 28:19
     - block
     - 0 to 1023
   * - 18:13
     - page
     - 0 to 63
   * - 12:10
     - channel
     - member position in the stripe
   * - 9:0
     - zero
     -

The reverse map holds one word per physical line (``{group, block, page, channel}``) at ``0x0020_0000 + 4 x physical line``. It is written for every parity and pad line programmed, and for a data line when the map is moved to it, so the data lines of a walk stripe that is given up have none. Its bits 18:0 hold the LLA, bit 31 is set for host data and bit 30 for a parity line.

.. list-table:: SDRAM memory map
   :header-rows: 1

   * - Byte address
     - Size
     - Content
   * - ``0x0000_0000``
     - 2 MB
     - forward map
   * - ``0x0020_0000``
     - 4 MB
     - reverse map
   * - ``0x0060_0000``
     - 2 MB
     - reserved, not used
   * - ``0x0080_0000``
     - 24 MB
     - trace ring, 1,572,864 records of 16 bytes

The map cache holds 4096 entries in front of the forward map. Requests to one entry are performed in order, and a request that was outstanding when the SDRAM domain was reset is issued again. Erase never touches a row that holds a mapped line, so a load's flash read stays valid after the map has moved on.

The write sequence number in the spare area is a 32-bit count of every line programmed (data, parity and pad). It is kept in the core, and only a pin reset clears it.

.. include:: spec/map.rst

Flash and BCH
=============

Each channel runs ONFI SDR timing mode 5 at 50 MHz (20 ns a byte) with two chip enables. A plane page holds four sectors of 1024 data bytes and 28 BCH parity bytes, then the spare words, as laid out in the Unit interfaces, section Flash page layout. A line is therefore 2 x 4224 = 8448 bytes on the bus.

The code is the binary BCH code over GF(2^14) with t = 16, n = 8416 bits and k = 8192 bits of the Unit interfaces, section BCH code. The decoder must correct every pattern of up to 16 bit errors in a sector and report every sector with more that it cannot correct. Only a sector with errors may cost decoder time beyond its transfer. While the decoder works, the channel holds off the data output of its next read but still carries programs, erases and status reads, so the store rate never depends on the decoder.

Decoder: deviation from the architecture
----------------------------------------

The architecture computes the 16 odd syndromes while the sector streams in, at the byte rate. The channel as built does not. One 224-bit register divides the received sector by g(x) at the byte rate (the same register encodes), and the syndromes are computed from its remainder after the sector, and only when the remainder is not zero. This saves the byte-rate syndrome logic, and together with a Chien search at one position a cycle it keeps the channel within its 3,000 LUTs. A second Chien position took the channel to 3,247 LUTs.

The deviation costs decode time. A sector with errors spends 1,792 ``flash_clk`` cycles (35.8 us) on its odd syndromes before Berlekamp-Massey starts, and the search takes up to 8,416 cycles. The worst-case decode is 11,713 cycles (234.3 us) after the last byte, against 2,734 cycles (54.7 us) budgeted earlier for syndromes at the byte rate and four Chien positions a cycle. A clean sector costs a 28-cycle zero test and its 514-cycle output from the sector buffer, 543 cycles (10.9 us) in all. The derivation is in the chapter ONFI channel and BCH codec, section BCH codec.

.. list-table:: Effect on reads
   :header-rows: 1

   * - Case
     - Arithmetic
     - Time
   * - load that misses the buffer, idle die, clean sector
     - 46.3 us sector read + 10.9 us decoder and output
     - about 57 us
   * - the same with 16 errors
     - 46.3 us + 234.3 us
     - about 281 us
   * - channel reading sectors with errors back to back
     - 21.04 us data output + 234.3 us, the next read's command and tR overlapping the decode
     - one sector every 255 us
   * - channel reading clean sectors back to back
     - command, tR and data output
     - one sector every 46.3 us

A busy die adds up to one program (200 us), a busy bus up to one line transfer (171.1 us), and an erasing die up to 2 ms. Program transfers don't wait for the decoder, so the store rate is unaffected, and only fill reads of partial lines and loads with errors slow down.

.. include:: spec/onfi.rst

Trace
=====

The trace unit writes 16-byte records of core events to a ring in the SDRAM and reads them out through the USB bridge.

.. list-table:: Trace record
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - timestamp, ``core_clk`` cycles since the core's reset (48 bits)
   * - 6
     - event code
   * - 7
     - unit field: die, channel, slot or domain, by event
   * - 8 to 11
     - field A, by event
   * - 12 to 15
     - field B, by event

Records pass through a 512-record FIFO to the SDRAM. Capture is held to 160 MB/s (10 M records/s) while readout runs, and a record that finds the FIFO full is dropped and counted. The next record written after drops is a records-lost record (``0x7E``) with the count. In wrap mode the ring overwrites its oldest records, and the readout then skips ahead to records still present and reports the skip the same way. In stop mode capture stops when the ring is full.

Event codes are grouped in eight classes by bits 7:4, and the register TRACE_MASK enables each class. The fields of every event are listed in the Host interface.

.. list-table:: Trace event classes
   :header-rows: 1

   * - Class
     - Codes
     - Events
   * - 0 host requests
     - ``0x01`` to ``0x03``
     - store acknowledged, load acknowledged, load response queued
   * - 1 lines
     - ``0x10`` to ``0x16``
     - line opened, line closed (with the priority), fill started, fill done, transfer started, transfer done, program status
   * - 2 stripes
     - ``0x20`` to ``0x24``
     - stripe opened, stripe sealed, parity transfer started, accumulator released, pad line programmed
   * - 3 faults
     - ``0x30`` to ``0x34``
     - rebuild started, rebuild done, line lost, copy-forward started, sector read with corrections
   * - 4 rows
     - ``0x40`` to ``0x43``
     - erase started, erase done, reclaim started, reclaim done
   * - 5 link
     - ``0x50`` to ``0x55``
     - link down (with cause), link up, bad frame, replay request sent, old frame dropped, responses replayed
   * - 6 control
     - ``0x60`` to ``0x62``
     - domain reset, flush started, flush done
   * - 7 trace
     - ``0x7E``, ``0x7F``
     - records lost, capture started

Register bus
============

The register bus has 16-bit byte addresses and 32-bit registers. It is reached over the USB FIFO bridge with the byte protocol given in the Host interface, and crosses from ``usb_clk`` to ``core_clk`` with a request and acknowledge handshake. Every register is in ``core_clk``. An access that arrives while the core is in reset is not performed, and the bridge answers it with the status BUSY.

.. list-table:: Register groups
   :header-rows: 1

   * - Addresses
     - Group
   * - ``0x000`` to ``0x01C``
     - identity, configuration, status, control (flush and reset requests), intervals, reclaim threshold, scratch
   * - ``0x020`` to ``0x024``
     - timestamp
   * - ``0x040`` to ``0x0AC``
     - event counters
   * - ``0x0C0`` to ``0x0D0``
     - occupancy and link numbers
   * - ``0x100`` to ``0x10C``
     - trace control
   * - ``0x120``
     - error injection and its disable bit

The Host interface gives every register with its address, reset value and access.

.. include:: spec/regbus.rst

.. include:: spec/usb.rst

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``osc_25m``
     - 25 MHz
     - board oscillator, bank 6
     - PLL A and PLL C inputs only
   * - ``core_clk``
     - 55 MHz
     - PLL A CLKOP
     - transaction layer, buffer, stripe builder, selector, scheduler, map cache, trace capture, registers, clock monitor, core side of the ONFI channels
   * - ``flash_clk``
     - 50 MHz
     - PLL A CLKOS
     - ONFI sequencers and BCH codecs
   * - ``flash_clk_capture``
     - 50 MHz, 1.59 ns after ``flash_clk``
     - PLL A CLKOS2
     - ONFI strobe trailing registers and DQ, CLE and ALE output registers (``capture_clk`` of the pin layer)
   * - ``rx_eclk``, ``rx_sclk``
     - 250, 125 MHz
     - ``rx_clk`` pin, ECLKSYNCB, CLKDIVF divide by 2
     - RX lanes, deskew, deframer, CRC check, ingress bridge write side
   * - ``tx_eclk``, ``tx_sclk``
     - 250, 125 MHz
     - PLL C CLKOP, ECLKSYNCB, CLKDIVF divide by 2
     - TX framer, CRC, lanes, forwarded clock, replay buffer read side
   * - ``sdram_clk``
     - 100 MHz
     - PLL C CLKOS
     - SDRAM controller, trace ring writer and reader
   * - ``sdram_pin_clk``
     - 100 MHz, 180 degrees (5.0 ns after ``sdram_clk``)
     - PLL C CLKOS2
     - forwarded ``sdram_clk`` pin through an ODDRX1F
   * - ``usb_clk``
     - 60 MHz
     - PLL B CLKOP from ``usb_clkout`` on a PCLK pin of bank 3
     - USB FIFO bridge, trace packet builder

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Input
     - Dividers
     - VCO
     - Outputs
   * - A
     - 25 MHz
     - CLKI_DIV 5, CLKFB_DIV 11 (feedback from CLKOP), PFD 5 MHz
     - 550 MHz
     - CLKOP_DIV 10: 55 MHz. CLKOS_DIV 11: 50 MHz. CLKOS2_DIV 11: 50 MHz at CPHASE 5, FPHASE 7, which is 0.875 VCO periods (1.59 ns) after the zero-phase setting of CPHASE 5.
   * - C
     - 25 MHz
     - CLKI_DIV 1, CLKFB_DIV 10 (feedback from CLKOP), PFD 25 MHz
     - 500 MHz
     - CLKOP_DIV 2: 250 MHz. CLKOS_DIV 5: 100 MHz. CLKOS2_DIV 5: 100 MHz at CPHASE 4, FPHASE 4, which is 2.5 VCO periods (5.0 ns, 180 degrees) after the zero-phase setting of CPHASE 2.
   * - B
     - 60 MHz from ``usb_clkout``
     - CLKI_DIV 1, CLKFB_DIV 1 (feedback from CLKOP), PFD 60 MHz
     - 600 MHz
     - CLKOP_DIV 10: 60 MHz in phase with ``usb_clkout`` at the pin, so the clock tree's insertion delay no longer eats the USB input hold time. The other outputs are unused.

The zero-phase coarse setting of an output is (DIV - 1)/2, and a fine step is an eighth of a VCO period. The ONFI phase sets the strobe low time, 10 ns plus the phase, chosen to balance tWP against tWH (chapter ONFI channel and BCH codec, section Interface timing). The SDRAM pin clock phase gives the SDRAM half a cycle of setup and hold on every command (chapter Map cache and SDRAM controller, section Pin layer).

PLL B serves ``usb_clk`` because the USB input hold budget needs the clock tree delay compensated, and the fourth PLL is spare. The ASIC's dividers and gates are wrapper cells that map to PLL outputs, CLKDIVF and clock enables. A port on a divided clock (``rx_sclk``, ``tx_sclk``) receives that clock at the boundary. Each domain's reset is held until its PLL is locked. Loss of PLL A lock is a hard reset, as ``rst_n`` low is. Loss of PLL C lock resets the link and SDRAM domains, which run on it, and loss of PLL B lock resets the USB domain.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
     - Delay bound
   * - ``rx_sclk``
     - ``core_clk``
     - ingress bridge, 512 x 144 bits
     - asynchronous FIFO, Gray pointers, block RAM
     - 8.0 ns
   * - ``rx_sclk``
     - ``core_clk``
     - frames whole in the bridge, error counts
     - Gray counters, two-flop synchronizers
     - 8.0 ns
   * - ``rx_sclk``
     - ``core_clk``
     - host control number and NAK flag
     - toggle handshake, data held until acknowledged
     - 8.0 ns
   * - ``rx_sclk``
     - ``core_clk``
     - clock monitor bit, link state (Gray coded), aligned, retrain request
     - two-flop synchronizer
     - 8.0 ns
   * - ``core_clk``
     - ``rx_sclk``
     - requests taken from the bridge
     - sampled directly, static from the bridge flush until the link is up, which is the only time the receive domain uses it
     - 8.0 ns
   * - ``core_clk``
     - ``tx_sclk``
     - acknowledged number, credit limit, responses written
     - Gray counters stepping by one, two-flop synchronizers
     - 8.0 ns
   * - ``core_clk``
     - ``tx_sclk``
     - response data (replay buffer, 64 responses), resend number, RESTART, all requests complete
     - block RAM read only behind the crossed count, toggle handshake, two-flop synchronizers
     - 8.0 ns
   * - ``rx_sclk``
     - ``tx_sclk``
     - received number
     - Gray counter, two-flop synchronizer. It steps by one in Up and can jump only outside Up, when the transmitter sends the acknowledged number in its place.
     - 8.0 ns
   * - ``rx_sclk``
     - ``tx_sclk``
     - replay request and its number, re-acknowledge toggle, link state, aligned
     - toggle handshake, two-flop synchronizers
     - 8.0 ns
   * - ``core_clk``
     - ``flash_clk``
     - per channel: commands, write data
     - asynchronous FIFO, Gray pointers, distributed RAM
     - 18.2 ns
   * - ``flash_clk``
     - ``core_clk``
     - per channel: read data, events, ``chan_ready``
     - asynchronous FIFO, Gray pointers, distributed RAM, two-flop
     - 18.2 ns
   * - ``flash_clk``
     - ``flash_clk_capture``
     - strobe trailing and DQ, CLE and ALE staging registers
     - same frequency, fixed phase, to the falling edge 11.59 ns later
     - timed
   * - ``core_clk``
     - ``sdram_clk``
     - map commands and write data, trace records, TRACE_CTRL bits
     - asynchronous FIFOs with Gray pointers, two-flop synchronizers
     - 10.0 ns
   * - ``sdram_clk``
     - ``core_clk``
     - map read data, ``ready``, TRACE_WRITTEN, ring full and wrapped
     - asynchronous FIFO with Gray pointers, Gray count, two-flop synchronizers
     - 10.0 ns
   * - ``sdram_clk``
     - ``usb_clk``
     - trace readout
     - asynchronous FIFO, Gray pointers, block RAM
     - 10.0 ns
   * - ``usb_clk``
     - ``core_clk``
     - register requests, TRACE_SENT
     - toggle handshake, Gray count
     - 16.7 ns
   * - ``core_clk``
     - ``usb_clk``
     - register answers, core out of reset, TRACE_CTRL bits
     - toggle handshake, two-flop synchronizers
     - 16.7 ns
   * - every domain
     - every bridge partner
     - reset state
     - ``pc_reset_sync``, asserted asynchronously
     - one period of the destination clock

The delay bound of a crossing is the shorter period of its two clocks. It applies to the Gray pointer bits and to the data held stable under a handshake, and it is checked in the routed design. Each unit chapter lists its own crossings in full.

Resets
======

Every domain has its own active-high reset, asserted asynchronously and released synchronously through a ``pc_reset_sync`` cell. Every bridge sees the other side's reset through a second ``pc_reset_sync`` in its own domain and reports not ready on both sides (empty to its reader, full to its writer) while either side is in reset. A reset of either side empties the bridge. No port accepts a transfer while the logic behind it is in reset or, after a pin reset, still initializing.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cause
     - What it does
   * - core by register
     - CONTROL bit CORE_RESET
     - Sequenced. Credits are held, the core takes every frame left in the ingress bridge, every load in the load table is answered, every line is closed and programmed, open stripes are sealed and padded, failures are rebuilt, the map cache is written back, and the sequence waits until no erase is in flight. Then the core and both link domains are reset together for 16 ``core_clk`` cycles. The row state is kept, because the map in the SDRAM still points into the programmed rows: the row table with its mapped-line counts, the erase slots with their erased rows, the row pointers of both groups and the write sequence number are reset only by a pin reset. The ONFI channels are reset with the core. Each waits until both its dies have been ready for 250 us and sends them ``FFh``, which cuts nothing because every program and erase has ended. The link retrains and exchanges with RESTART set, acknowledged number 0, response number 0 and credit limit 102. Credits return as soon as the core is initialized, because the erased rows are kept. No acknowledged store is lost. The SDRAM and USB domains are not reset, and the trace ring is kept.
   * - core by pin
     - ``rst_n`` low, loss of PLL A lock
     - Hard reset of every domain. The buffer, the map cache, the load table and the replay buffer are lost by definition. The PLLs keep running. After release the SDRAM is initialized (200 us) and the forward map cleared (1024 SDRAM rows x 520 cycles x 10 ns = 5.4 ms, and up to about 12.5 ms while trace capture and readout take their SDRAM shares), every die gets ``FFh`` as at power-up, every row is erased before its first use, and every LLA reads as zero until written again. Credits stay at zero until the core is ready and one row of either group has been erased on all eight of its dies, so that the first stores can be placed at once instead of waiting in the ingress bridge for an erase. The link retrains and exchanges with RESTART set. The host then resends every request whose acknowledgement it had not received, so such a store is applied after the reset and reads back, while a store whose acknowledgement had arrived reads zero.
   * - link RX
     - clock loss, 8 bad frames, training pattern seen, exchange not answered, CONTROL bit LINK_RESET
     - Both link domains are reset and the ingress bridge is flushed (see Link reset and the ingress flush). Only unacknowledged frames are dropped, and the host replays them after the exchange. Load responses are resent from the host's number.
   * - link TX
     - loss of PLL C lock
     - Both link domains are reset, with the same outcome as a link RX reset. A TX reset alone sends the training pattern, which the host answers with its own, and that resets the RX side too.
   * - flash
     - CONTROL bit FLASH_RESET
     - The channels' ``flash_clk`` logic is reset, but no die is. An operation already started on a die finishes. Each channel reads the status of both dies before it accepts a command (``chan_ready``). Every operation without a known outcome is reported cut. A cut program is handled as a failure, and cut erases and reads are issued again (see Program failures and rebuild). Loads are delayed, and nothing is lost.
   * - SDRAM
     - CONTROL bit SDRAM_RESET, loss of PLL C lock
     - The controller runs its short initialization (16 cycles of NOP, precharge all, eight refreshes, mode register, about 1 us) without clearing the SDRAM. The eight refreshes make up for those missed in a reset of up to 100 us, so the map and the trace ring survive. Map requests wait and are issued again. Stores are still acknowledged, and the buffer fills if the wait is long. Trace records that find the FIFO full, or were in flight, are dropped and counted.
   * - USB
     - CONTROL bit USB_RESET (after the response to that write is sent)
     - The bridge drops any partly received command and stops reading the USB FIFO until the reset ends. The trace readout restarts at the first record not completely sent. Register state in the core is not affected.

The testbench pulses each reset alone in mid-traffic and then makes an access in the first cycle after the reset ends. The expected outcome of that access is the one in the table: it waits, or after a pin reset it sees zeros. A testbench cannot always know which acknowledgements reached the host before a pin reset, so a store made since its last wait for every acknowledgement may read either its value or zero, until a later store writes the same bytes.

Sizes and margins
=================

Flash throughput
----------------

A line transfer is two planes of ``80h`` (or ``81h``), five address cycles, 4224 bytes and the confirm, with the channel's waits between them. The chapter ONFI channel and BCH codec gives 170.6 us from ``80h`` to the last confirm with tDBSY at 0.5 us, and the status read before it and tWB after it add about 0.5 us, so a line takes 171.1 us of its channel.

Each channel serves two dies, one of each group, and a stripe needs one line on every channel. With cache program a die takes its next line while it still programs the last, and 2 x 171.1 = 342.2 us exceeds the 200 us program, so the bus sets the rate.

.. list-table::
   :header-rows: 1

   * - Case
     - Arithmetic
     - Host data rate
     - Margin over 280 MB/s
   * - no erase
     - 8 channels x 2 lines x 8192 B / 342.2 us x 7/8
     - 335.1 MB/s
     - 19.7 percent
   * - groups erase 32 stripes apart
     - per 128 stripes: two erases of 2 ms, in which the other group programs 9.95 stripes at 201 us, and 108.1 stripes at 171.1 us, 22.50 ms in all
     - 326.3 MB/s
     - 16.5 percent
   * - during one group's erase
     - one stripe per 201 us (program-bound)
     - 285.3 MB/s
     - 1.9 percent
   * - both groups erase at once (avoided)
     - 128 x 171.1 us + 2 ms = 23.90 ms
     - 307.1 MB/s
     - 9.7 percent

Fill reads and loads take bus time out of the margin. A fill of a whole line reads eight sectors, 8 x 21.3 us = 170 us of bus time and 371 us of die time. A stream that starts in the middle of a line costs one fill, and a sequential stream costs nothing more.

Slots and accumulators
----------------------

At 280 MB/s a line fills in 8192 B / 280 MB/s = 29.3 us and a stripe's seven data lines in 204.8 us, so each group starts a stripe every 409.6 us and each die gets a new line that often. A slot is held for its fill, at most one other transfer on its channel and its own transfer, 29.3 + 171.1 + 171.1 = 371.5 us. That is below 409.6 us, so one slot per die sustains the rate with 38 us to spare. Only the prototype build (``LINES_PER_DIE`` = 1) is held to the 280 MB/s.

An accumulator is held from its stripe's first store until its parity passes program. After the last data line closes, the parity line waits at most 200 us (the other die's transfer, or its own die's cache register), transfers in 171.1 us, waits at most 30 us for the die's array and programs in 200 us, and the status read takes 1 us. That tail is 602.1 us. The accumulator is also held until every data and pad program of its stripe has ended. That hold is not in the tail, and no rate case has been run with it. By Little's law the number in use is the stripe rate times the lifetime:

    N = (R / 57,344 B) x (57,344 B / R + 602.1 us) = 1 + R x 602.1 us / 57,344 B.

.. list-table::
   :header-rows: 1

   * - Rate R
     - Accumulators in use
   * - 280 MB/s, sustained target
     - 1 + 2.94 = 3.94
   * - 335.1 MB/s, flash limit
     - 1 + 3.52 = 4.52
   * - 400 MB/s, link burst
     - 1 + 4.20 = 5.20

Five normal accumulators carry up to 4 x 57,344 B / 602.1 us = 381.0 MB/s, above the flash limit, so they never limit the sustained rate and the sixth stays in reserve. Only a burst at the full link rate with every wait at its worst reaches the fifth, and there the flash is already the limit and the buffer fills.

SDRAM shares
------------

The SDRAM gives 32 bits x 100 MHz = 400 MB/s, and 280 MB/s at the required 70 percent efficiency. Refresh takes 9 cycles every 15.6 us, 0.6 percent.

.. list-table::
   :header-rows: 1

   * - Client
     - Share
     - Need
   * - trace capture
     - 160 MB/s
     - up to 10 M records/s. Stores and loads at the full link rate make 6.25 M records/s (100 MB/s).
   * - trace readout
     - 40 MB/s
     - the USB bridge's practical rate
   * - map, reverse map, reclaim
     - 80 MB/s
     - at 280 MB/s about 39,000 lines/s x 12 bytes = 0.5 MB/s of swaps and reverse writes. Loads missing the map cache at the full response rate need 25 MB/s.
   * - total
     - 280 MB/s
     - capture and readout together stay within 200 MB/s

The trace ring of 24 MB fills in 24 MB / 160 MB/s = 0.16 s at the full capture rate.

Logic and memory
----------------

The budget columns are this specification's. The built columns are out-of-context figures from the run records named, counted as nextpnr's LUT sites (``TRELLIS_COMB``), and are given only where a record exists.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs, budget
     - LUTs, built
     - Block RAMs, budget
     - Block RAMs, built
     - RAM use
   * - host link, framing, speed bridge
     - 3,500
     - 3,422 (LUT4 count, ``runs/ooc_link``)
     - 6
     - 6
     - ingress bridge 4, replay buffer 2
   * - transaction layer, register bus
     - 2,500
     - 2,242 + 586 = 2,828 (``runs/ooc_txnmap``, ``runs/ooc_regbus``)
     - 2
     - 2
     - load RAM
   * - combining buffer, tags, byte merge
     - 8,000
     - 3,754 (LUT equivalents, ``runs/ooc_buffer`` run 8)
     - 72
     - 72
     - one slot memory of 64 (8192 x 2 each), byte-valid map 8
   * - stripe builder, parity fold
     - 4,000
     - 831 (LUT equivalents, ``runs/ooc_buffer`` run 8)
     - 24
     - 32
     - one memory of seven accumulators (six and the rebuild scratch), 4096 x 4 each
   * - victim selector, eviction scheduler
     - 5,000
     - 11,846 with the loads and fills of ``buffer_reads`` (LUT equivalents, ``runs/ooc_buffer`` run 14)
     - 4
     - 1 after the row table, no record
     - channel command queues, die state, pending-program table, row counts (2048 x 9 bits)
   * - ONFI channel with BCH codec, 8 of them
     - 3,000 each
     - 2,959 each (``runs/ooc_onfi``)
     - 2 each
     - 1 each
     - sector buffer (1024 x 16)
   * - map cache, SDRAM controller
     - 3,000
     - 1,621 (``runs/ooc_txnmap``)
     - 8
     - 8
     - 4096 map entries
   * - trace capture, USB bridge
     - 2,500
     - 2,643 (``runs/trace``)
     - 8
     - 8
     - trace FIFO 4, command table 2, readout FIFO 1, event counters 1
   * - total
     - 52,500 of 83,640 (62.8 percent)
     -
     - 140 of 208 (67.3 percent)
     -
     -

The channel uses one block RAM, a 1024 x 16 sector buffer that also holds the syndromes, so eight block RAMs of the budget are unused.

Pins
----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Used of
     - Use
   * - 7
     - left, upper
     - 2.5 V
     - 18 of 48
     - link RX, 8 data pairs and the clock pair
   * - 6
     - left, lower
     - 1.8 V
     - 55 of 64
     - ONFI channels 0 to 2 (3 x 18), oscillator
   * - 0
     - top, left
     - 1.8 V
     - 54 of 56
     - ONFI channels 3 to 5
   * - 1
     - top, right
     - 1.8 V
     - 36 of 48
     - ONFI channels 6 and 7
   * - 2
     - right, upper
     - 2.5 V
     - 18 of 48
     - link TX, 8 data pairs and the clock pair
   * - 3
     - right, lower
     - 3.3 V
     - 60 of 64
     - SDRAM (56), USB CLKOUT, ``rst_n`` and two LEDs
   * - 4
     - bottom, right
     - 3.3 V
     - 14 of 24
     - USB data and control
   * - 8
     - bottom
     - 3.3 V
     - 0 of 13
     - configuration only

The sum is 18 + 55 + 54 + 36 + 18 + 60 + 14 = 255 of 365 pins. An ONFI channel has 18 pins (DQ[7:0], CLE, ALE, WE#, RE#, WP#, CE#[1:0], R/B#[1:0] and DQS held inactive), 8 x 18 = 144 in all. The pin of every port is in the Pin and bank plan.

Figures that disagree
---------------------

The requirements' unit table gives the stripe builder 16 block RAMs and sums to 132. Six accumulators of 8 KB, at 2 KB of data per block RAM, take 6 x 4 = 24, and the requirement that no acknowledged store is ever lost needs all six, because each is held until its parity passes program and one is kept in reserve. The external figures are that requirement and the device's 208 block RAMs, so this specification keeps 24 and a total of 132 - 16 + 24 = 140, which is 67 percent of the device. The table's 132 is kept here only as the earlier estimate. The LUT totals agree at 52,500.

The requirements give 400 MB/s of link payload after framing and CRC. That holds for back-to-back store frames, 500 x 64/80 = 400 MB/s. A host that also sends a control frame every 256 words gets 393.75 MB/s, so the device requires none from the host during a burst (see Acknowledgements and credits).

Models and testbench
====================

Three kinds of model check the rules above. The reference model (next chapter) states the outcome of every store and load and writes the testbench cases. The protocol models, described in their own document Protocol models, model-check the link messages and the buffer pipeline. Several rules of this specification come from them: the exchange rules, the host's timeouts, the drain test, the seal and interval rules, the stripe order of new versions and the placement of rebuilt lines. The top-level testbench (the chapter after the reference model) plays the cases listed in the Testbench cases document against the whole design.

.. include:: spec/refmodel.rst

.. include:: spec/testbench.rst

Open differences
================

The built design departs from the rules above in these points. Each stays listed until the design follows the rule, and none eases a requirement.

.. list-table::
   :header-rows: 1

   * - Rule
     - As built
   * - Two failed members of one stripe are reported lost (Program failures and rebuild).
     - Nothing records them. A load of such a line gets status 1 only if a flash read of its rebuild is uncorrectable, else the XOR of the wrong members with status 0.
   * - A program cut by a flash-domain reset is handled as a failure.
     - The buffer rebuilds it, but a reset in a program's data input leaves the die in data input, and the die model reports the status read and the next ``80h`` after it as command errors.
   * - Reverse-map words are written for parity and pad lines (Map).
     - A parity or pad line's word waits in a queue of 32 for the map port and is dropped when the queue is full, which needs the map port held off for longer than 32 such lines. Reclaim does not need these words (Erase and reclaim).
   * - The idle and flush intervals count only time in which no store waits for a slot or an accumulator (Victim selector and eviction scheduler).
     - They count every cycle, so interleaved streams can close each other's half-filled lines as idle.
   * - Something drains when a line can reach its die without another close, a line waits for its program status, or a row is being erased (Victim selector and eviction scheduler).
     - A Closed, Filling or Ready line counts only at its die's turn, and lines waiting only for their program status do not count.
   * - Every event counter and trace event has a source, and RECLAIM_LOW, INJECT and ERASED_ROWS act as the Host interface gives.
     - A line closed for a rebuild or merged with a staged rebuilt line counts in CLOSE_FLUSH. Events ``0x10`` to ``0x13``, ``0x20`` to ``0x23`` and ``0x30`` to ``0x33`` are not captured, because trace capture is over its LUT budget without them and the buffer's event port carries none of their fields, and some fields of the link records and the outcome-unknown bit of ``0x16`` are zero. INJECT has no effect.
   * - Each unit meets its LUT budget (Logic and memory).
     - The register bus needs 598 LUTs where the transaction layer leaves 258, trace capture with the USB bridge 2,643 LUT sites of 2,500, the selector and scheduler with the buffer's loads and fills 11,846 of 5,000, and the stripe builder 32 block RAMs of 24.
