Pocono front end specification
==============================

The front end turns 64-byte host stores into programmed flash stripes and serves 64-byte loads from its buffer or from flash. It runs on one LFE5U-85F-8BG756. The controller core is ASIC RTL on ``core_clk`` at 55 MHz. The host link, the eight ONFI channels, the SDRAM and the USB bridge each run at full rate in their own clock domain, and an asynchronous speed bridge separates each of them from the core.

A store travels through the link receiver, the ingress bridge, the transaction layer and the combining buffer, where it is acknowledged. The victim selector later closes its line, the stripe builder folds it into parity, and the eviction scheduler programs the line and its stripe's parity line on eight dies. A load takes the same way in, reads a snapshot of the buffer and, when that is not complete, the map and one flash sector. The formats and ports that the units share are fixed in the Unit interfaces document. This document gives the rules behind them and derives the sizes. What you can observe at the pins and registers is collected in the Host interface.

Units and their rules
---------------------

Host link
~~~~~~~~~

Each direction has eight LVDS data lanes and a forwarded clock at 500 Mb/s a lane. The receiver uses one DELAYF and one IDDRX2F per lane, clocked by ``rx_eclk`` (250 MHz) and ``rx_sclk`` (125 MHz) that come straight from the ``rx_clk`` pin through ECLKSYNCB and CLKDIVF, without a PLL. The transmitter uses ODDRX2F on ``tx_eclk`` and ``tx_sclk`` from PLL C. A lane carries one bit of every byte, and four bytes make a 32-bit word, so a direction moves 125 M words/s.

Training and linking
''''''''''''''''''''

A side that is not linked sends 30 training words (alternately ``0xFFFFFFFF`` and ``0x00000000``) and one control frame with TRAINING set, and repeats. While it does so its receiver aligns:

1. Every lane sweeps its 128 delay taps in parallel. At each tap the lane compares 256 received words against the expected four-ones, four-zeros pattern and records a pass or fail. The lane then moves to the centre of the widest passing window.
2. Each lane slips its IDDRX2F bit order until every received nibble is all ones or all zeros.
3. Each lane is delayed by zero to two bit times, over a two-word shift register, so that all eight lanes change together. This absorbs the required two bit times of lane-to-lane skew.
4. The receiver takes the word boundary at which every byte of a word is equal. It then sets RX_ALIGNED in the control frames it sends.

The device link then moves through the states in the table below. The host follows the same steps from its side.

.. list-table:: Device link states
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - Reset
     - nothing
     - the link domains come out of reset (about two ``rx_sclk`` edges after the cause ends)
   * - Training
     - training words and control frames with TRAINING set
     - the receiver is aligned and a good host control frame with RX_ALIGNED set arrives, then goes to Exchange
   * - Exchange
     - one device control frame without TRAINING: acknowledged number, credit limit, replay-from number equal to the acknowledged number, and RESTART if the core was reset since the last link-up. Repeated every 256 words.
     - a good host control frame without TRAINING arrives (its response number is the host's next expected load response), then goes to Up. After 4096 words without it, goes back to Reset.
   * - Up
     - load responses and device control frames
     - any link reset cause (see Link reset below)

The Exchange frame is sent only once every request that the transaction layer has taken from the ingress bridge is complete, so its acknowledged number is also the number from which the host resumes. The transaction layer takes a request only when the buffer can accept its first beat, so this wait is a few core cycles. The link expected number in the RX domain is set to the acknowledged number when Exchange is entered. Requests that arrive before the host's exchange frame are dropped without a replay request, because a correct host never sends them.

Requests, sequence numbers and go-back-N
''''''''''''''''''''''''''''''''''''''''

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

A header is a word whose bits 7:0 are a request or host control type code and whose bits 15:8 are zero (bits 31:16 also zero for a host control frame). The frame length follows from the type. After a bad frame the receiver skips words until it sees an idle word or a header. Every 20 words it skips without finding either count as another bad frame, so a receiver that has lost the word boundary still counts bad frames while the host keeps sending.

Acknowledgements and credits
''''''''''''''''''''''''''''

Acknowledgements are cumulative. The acknowledged number in a device control frame is the count, modulo 2^16, of requests that the core has completed: a store once its data and byte-valid bits are written into the buffer, a load once it has a place in the load table. Every request below it is acknowledged. An acknowledgement therefore depends on no link, flash or SDRAM state.

Credits are counted in frames of the ingress bridge. The credit limit is the acknowledged number plus 102, and the host may send only requests numbered below it. A register-requested core reset holds the limit where it is (``credit_stop``). A device control frame is sent whenever the acknowledged number or the credit limit has changed since the last one, and at least every 256 words. If the numbers change again while a control frame waits behind a load response, the waiting frame carries the newest values.

The device needs no host control frame at any interval. A host that sends one every 256 words during a burst lowers its own store payload to 400 x 252/256 = 393.75 MB/s, so the burst rate runs send host control frames only when the host's response number changes.

Load responses and their replay
'''''''''''''''''''''''''''''''

Load responses carry their own 16-bit response number, counted by the device in sending order. Each response stays in the 4 KB replay buffer (64 responses) until the host acknowledges it with a host control frame whose response number is above it. The host accepts only the response it expects next and drops any other. The device resends every unacknowledged response, starting from the host's number, when:

* a host control frame arrives with NAK set,
* the link enters Up after an exchange,
* the oldest unacknowledged response was sent and the host's number has not moved for 2048 words.

When the replay buffer is full, further responses wait in the transaction layer, and so do the loads behind them.

Bad frames and retraining
'''''''''''''''''''''''''

The link domains are reset, and the link retrains, on any of these causes:

* the RX clock stops (the clock monitor in ``core_clk`` sees no change of the divided pin clock for 32 ``core_clk`` cycles),
* 8 consecutive bad frames, with no good frame between them,
* the training pattern is seen while the link is not training: every lane carries four ones and four zeros repeatedly, in any phase, for 24 words,
* a link reset is requested by register, or the core is reset.

The training pattern test is independent of the word boundary, so a word slip is caught both by the bad-frame count and by the host's own retrain. Store data alone can hold the pattern for at most 18 consecutive words (the two mask words and 16 data words of a masked store), so a match of 24 words needs the header, address and CRC words to fit it as well, which ordinary traffic does not do. A host that builds the pattern on purpose can only force a retrain, which loses no acknowledged store.

The device signals every retrain to the host on the return link: its transmitter goes back to Training, so the host sees the training pattern and then the exchange. A reset of the TX domain alone has the same effect, because the host answers the training pattern with its own, which the receiver then detects.

Link reset and the ingress flush
''''''''''''''''''''''''''''''''

A link reset resets both link domains. The ingress bridge is flushed from both sides together. The core side first finishes any frame whose first beat it has taken, which is always whole in the bridge because only complete, CRC-checked frames are committed, and then drops the rest. Nothing dropped has been acknowledged, so the host replays it after the exchange. The state that must outlive the reset stays in ``core_clk``: the acknowledged number, the credit limit, the response numbers and the replay buffer pointers.

The clock monitor divides ``rx_sclk`` by 16 in the RX domain. Its top bit changes every 8 ``rx_sclk`` cycles (64 ns) and is synchronized into ``core_clk`` by a two-flop synchronizer. The RX clock counts as back once the bit has changed for 1024 ``core_clk`` cycles with no gap of 32 cycles.

.. list-table:: Retrain time after the clock returns
   :header-rows: 1

   * - Step
     - Arithmetic
     - Time
   * - clock return detected
     - 1024 core cycles at 18.2 ns
     - 18.6 us
   * - reset released
     - two ``rx_sclk`` edges
     - 0.02 us
   * - tap sweep, all lanes in parallel
     - 128 taps x 256 words x 8 ns
     - 262.1 us
   * - move to the window centre
     - at most 128 moves x 4 cycles x 8 ns
     - 4.1 us
   * - bit slip, lane shift and word boundary
     - 4 slips x 64 words x 8 ns, plus 64 words
     - 2.6 us
   * - host control frame with RX_ALIGNED, exchange both ways
     - two training periods of 34 words, two control frames (assumed host turnaround 0.5 us)
     - 1.1 us
   * - total
     -
     - 288.5 us

The host is assumed to align its own receiver in parallel and no slower. The total leaves 711 us of the 1 ms allowed. A retrain after bad frames or a seen training pattern takes the same steps without the 18.6 us of clock detection.

Link framing arithmetic
'''''''''''''''''''''''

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
''''''''''''''''''''''''''''''''

The ingress bridge is a 512-beat asynchronous FIFO of four block RAMs, 144 bits a beat, with the frame header in the 16 side bits. A store takes four beats, a masked store five and a load one. A credit stands for one frame of up to five beats, so the window is floor(512/5) = 102 frames, and 102 masked stores take 510 of the 512 beats.

At full rate 102 frames last 102 x 160 ns = 16.3 us. The credit loop is the core's completion (about 10 core cycles, 0.2 us), the crossing to ``tx_sclk`` (0.1 us), a load response already on the wire (0.16 us), the control frame itself (0.03 us), the wire and the host's turnaround (assumed 2 us) and the next store frame (0.16 us), about 2.7 us in all. The window covers it six times over, so credits never limit a burst while the buffer has room.

Transaction layer
~~~~~~~~~~~~~~~~~

The transaction layer takes requests from the ingress bridge in sequence order and sends stores and loads through one request port to the buffer, so a load sees every store that precedes it on the link. It holds up to 32 outstanding loads with their snapshots, one per tag. A load whose snapshot is complete is answered from it. Otherwise the layer asks the buffer for a flash read of the chunk and merges the snapshot over the returned data. Loads complete out of order. Responses are numbered and written to the replay buffer in the order they complete.

Combining buffer
~~~~~~~~~~~~~~~~

A line is one 8 KB region of host space (LLA = byte address bits 31:13) staged for one two-plane program on one die. The buffer has ``LINES_PER_DIE`` slots per die, 16 in the prototype build (``LINES_PER_DIE`` = 1). Each slot is one bank of four 512x36 block RAMs with byte enables, and plane ``p`` fills half ``p`` of it. A 16-entry tag CAM holds each slot's LLA, state and stripe. The byte-valid map (8 block RAMs, one bit per byte of every slot) marks host bytes, and a fill count per slot counts fully valid 64-byte chunks (0 to 128).

Slot states
'''''''''''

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
     - missing bytes being read from the old flash copy
     - as Closed
     - as Closed
   * - Programming
     - transferring to its die
     - as Closed
     - as Closed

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
     - a reclaim or copy-forward closes it empty for a live LLA, or a rebuild stages a rebuilt line in it
   * - Open
     - Closed
     - the selector closes it (see Victim selector)
   * - Closed
     - Filling
     - bytes are missing and the LLA has a flash copy
   * - Filling
     - Closed
     - every missing byte is filled and folded
   * - Closed
     - Programming
     - every byte is valid or the LLA was never written, its stripe position is its die's next page, and the channel takes the program
   * - Programming
     - Free
     - the channel reports that data and confirm are with the die, and the map entry already points to the new location

Bytes still not valid when the transfer starts belong to an LLA that was never written and are sent as zero.

A store writes only its masked bytes. The old bytes are read only when the store overlaps bytes that are already valid, because the parity fold needs them.

Versions
''''''''

At most two versions of one LLA exist: one Open, and one older. A line counts as the older version of its LLA from its close until its program passes, not only until its slot is freed. Transferred lines whose program status is not yet known are kept, with their LLA, in a pending-program table of two entries per die (one in the die's array, one in its cache register), 32 in the prototype.

The selector never closes an Open line while an older version of its LLA is in a slot or in the pending-program table. Programs of one LLA therefore reach flash in order, and a late program failure of the older version can't put its data back over the newer one. A line rebuilt after its program failed is staged again as that older version: it is programmed before any newer version, the map moves to it, and later to the newer one.

Close barrier
'''''''''''''

A close takes effect at the tag stage. Stores already past the tag stage finish into the closed line and are folded before its transfer starts. Later stores to the LLA allocate a new Open version. Loads take their snapshot at the tag stage too, so a load sees exactly the stores that precede it.

Load snapshot
'''''''''''''

A load reads the valid bytes of every version of its LLA, the Open version over the older one. If all 64 bytes are valid it completes from the snapshot. Otherwise the buffer reads the map entry and the 1 KB sector that holds the chunk, and the transaction layer merges the snapshot over the corrected flash data. The buffer issues a load's map read in request order, ahead of any map swap that a later store can cause, so the flash copy it reads never holds a later store. An LLA that was never written reads as zero. A sector that BCH can't correct, or a line marked degraded, is rebuilt from the other members of its stripe. If a read returns after its line was reported failed, the load is served by a rebuild instead.

Stripes and parity
~~~~~~~~~~~~~~~~~~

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
     - the parity line passes program (Released) or fails (Copy-forward)
   * - Copy-forward
     - the live data lines are being copied into a new stripe
     - every copy has passed program
   * - Released
     - the accumulator is zeroed and free
     -

Page reservation and the next-page rule
'''''''''''''''''''''''''''''''''''''''

Every die programs the pages of a block in ascending order.

* Each group has a row pointer. A new stripe takes the next row position of its group and reserves it on all eight dies, the parity page included. A stripe opens only when a normal accumulator is free.
* A new stripe takes the group that has fewer stripes whose parity has not yet been transferred. A group whose dies are erasing counts as full. Ties go to the group not used by the previous stripe.
* Group 1 starts at page 32 of its first row, so the two groups cross their block boundaries 32 stripes apart and never erase at the same time. The die model accepts skipped pages as long as the order is ascending.
* A store that allocates a slot takes, on the die of that slot, the lowest unreserved data position of any open stripe. Among the dies with a Free slot, the allocator chooses the one whose position is in the oldest stripe.
* The next-page test is applied when a line is transferred: a die programs its reserved pages (data, parity and pad) in ascending order, so a Closed line waits only for its own die.

With ``LINES_PER_DIE`` = 1 a die's slot is allocated only for its next page. With ``LINES_PER_DIE`` = 2 a slot can hold a line for a later page of the same die, which waits for the earlier one at transfer. The pipeline model and the testbench run both values. The prototype build uses 1.

Parity fold
'''''''''''

Each store sends the XOR of its new and old bytes (old bytes count as zero where they were not valid) to the stripe builder, which folds it into the stripe's accumulator with a 128-bit read-modify-write. Fill data from flash folds in the same way. Each accumulator is four block RAMs with its own ports, so folds into different stripes never contend. When the seventh data line is closed and folded, or the stripe is sealed and its last member folded, the accumulator holds the parity line, and it is programmed from the stripe builder's own RAM.

Pad lines and sealing
'''''''''''''''''''''

A stripe is sealed, and takes no more members, when a flush asks for it, or when it is the oldest stripe, has no Open member and no line has joined it for the idle interval. Every position of a sealed stripe without a line is programmed as a pad line: the channel generates 8 KB of zeros (``cmd_pad``) and marks the spare word as pad. The pad's reverse-map word has neither the host-data nor the parity bit. A rebuild takes pad members as zero without reading them, so a pad line whose program fails needs no further action.

Accumulators
''''''''''''

There are six 8 KB accumulators. Normal stripes use at most five, and one is kept in reserve for the copy-forward after a parity failure. An accumulator is taken when its stripe opens and held until the stripe's parity line passes program. It is then zeroed, which takes 512 ``core_clk`` cycles (9.3 us), and counts as free after that.

Program failures and rebuild
''''''''''''''''''''''''''''

A member that fails program, or a sector that BCH can't correct, is rebuilt as the XOR of the stripe's parity with the other six data members. The parity is taken from the accumulator while it is held and from flash afterwards. Each other member is taken from its slot if it is still there and from flash otherwise, and pad members count as zero. A program failure marks the map entry of the line degraded until the rebuilt copy is programmed. The rebuilt line is staged in a slot as the older version of its LLA (see Versions). Two failed members of one stripe are beyond single parity, and the lines are reported lost: loads of them return status 1.

A parity line that fails program has its stripe's live data lines copied forward. For each live LLA a slot is closed empty and filled from flash, as reclaim does, and the copies join a stripe that uses the reserve accumulator. The failed stripe's accumulator is released once every copy has passed program. A second parity failure while the reserve is in use waits for it.

After the rebuilt copy of a failed member has been programmed, the old stripe no longer protects its other members against a second fault, because the failed page is not rewritten in place. A later uncorrectable sector in that stripe is reported lost.

Victim selector and eviction scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selector looks at every slot each cycle. It sees the tag state, fill count, stripe and die state registered one cycle earlier, while stores in the same cycle keep changing them, and it closes at most one line a cycle. Its priorities are:

1. A complete Open line whose die can accept a program is closed.
2. A stripe whose data lines are all closed and folded has its parity line programmed.
3. An incomplete Open line is closed in two cases.

   a. A store needs a slot or an accumulator, none is free, and nothing is draining: no slot is Closed, Filling or Programming, and no stripe has its parity waiting, transferring or programming. The selector then closes the fullest line of the oldest stripe. While anything drains, the store waits instead, because two interleaved streams would otherwise split each other's half-filled lines and program every LLA twice.
   b. It is the last Open member of the oldest stripe and has not been written for the idle interval (1,100 ``core_clk`` cycles, 20 us, by default).

4. An Open line untouched for the flush interval (55,000 cycles, 1 ms, by default), or any line named by a flush request, is closed.

Every close obeys the version rule. The missing bytes of a closed line come from its old flash copy through a fill read, or are zero if the LLA was never written.

The eviction scheduler keeps a command queue per channel and interleaves the two dies of the channel. A line is transferred with two-plane cache program (``80h``/``11h``, ``81h``/``15h``), so a die takes the next line into its cache register while its array still programs the last. Reads go ahead of programs that wait in the queue but never interrupt a transfer. A read waits for its die to be ready, like every operation.

Erase and reclaim
~~~~~~~~~~~~~~~~~

Rows are erased as a unit across the eight dies of their group, and only when none of their lines is mapped and no read of them is in flight. Each row keeps a count of its mapped data lines (0 to 448). A map swap adds one to the count of the new row and subtracts one from the row of the old entry. A group erases an Empty row when it has fewer than two Erased rows ahead of its row pointer, so its dies stop for an erase about once per 64 of its stripes. A row whose erase fails on any die is retired.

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
     - its 64th row position is taken (Used)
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

When a group's Erased and Empty rows together number fewer than four (register RECLAIM_LOW), the scheduler reclaims the row with the fewest mapped lines. For each data position it reads the reverse-map word, and for each word with the host-data bit it reads the forward entry of that LLA. If the entry still points to this position, the line is live.

* A live LLA without a buffered version gets an empty slot that is closed at once, so the fill read copies it forward through the ordinary path.
* A live LLA with an Open version has that version closed instead. Its fill reads the same old copy, and the result holds the newest data.
* An LLA with an older version in a slot or pending program is skipped, because that version's map swap already moves it out of the row.

The host window of 2^32 bytes is 57 percent of the data pages (16 dies x 512 MiB x 7/8 = 7 GiB, or 7.5 GB), so the row with the fewest mapped lines is at most 57 percent live, reclaim always frees space, and stores that wait for a row are only delayed. The 280 MB/s target is measured before the log first wraps. The rate under reclaim is reported with the live fraction at which it was measured.

Map
~~~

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

The reverse map holds one word per physical line (``{group, block, page, channel}``) at ``0x0020_0000 + 4 x physical line``. It is written for every data, parity and pad line programmed. Its bits 18:0 hold the LLA, bit 31 is set for host data and bit 30 for a parity line.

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
     - save area: row counts, row pointers, erased and retired rows, write sequence number, written before a register-requested core reset and read back after it
   * - ``0x0080_0000``
     - 24 MB
     - trace ring, 1,572,864 records of 16 bytes

The map cache holds 4096 entries in front of the forward map and writes dirty entries back. Requests to one entry are performed in order. Its SDRAM traffic is reads and writes of whole entries, so any request that was outstanding when the SDRAM domain was reset is simply issued again. Erase never touches a row that holds a mapped line, so a load's flash read stays valid after the map has moved on.

The write sequence number in the spare area is a 32-bit count of every line programmed (data, parity and pad), kept in the core and saved across a register-requested core reset.

ONFI channels and BCH
~~~~~~~~~~~~~~~~~~~~~

Each channel runs ONFI SDR timing mode 5 at 50 MHz (20 ns a byte) with two chip enables. A plane page holds four sectors of 1024 data bytes and 28 BCH parity bytes, then the spare words, as laid out in the Unit interfaces, section Flash page layout. Sector ``s`` of a plane page occupies columns ``1052*s`` to ``1052*s + 1051``, its 1024 data bytes followed by its 28 parity bytes. Columns 4208 to 4223 hold the LLA word, the write sequence number and eight bytes of ``0xFF``, which BCH does not cover. A line is therefore 2 x 4224 = 8448 bytes on the bus.

The code is a binary BCH code over GF(2^14) with t = 16, n = 8416 bits and k = 8192 bits. The encoder works on bytes in ``flash_clk``. The decoder computes the 16 odd syndromes at the byte rate while the sector streams in, so a sector with no error costs no time beyond its transfer. Only a sector with a non-zero syndrome goes through the rest of the decoder, and the channel does not start the data output of another read while the decoder is busy. It still carries programs, erases and commands meanwhile. Corrections are applied to the sector buffer (two block RAMs) before the sector is sent to the core.

.. list-table:: Worst-case decode time, 16 errors
   :header-rows: 1

   * - Step
     - Arithmetic
     - ``flash_clk`` cycles
   * - syndrome pipeline after the last byte
     -
     - 2
   * - even syndromes, one squaring a cycle
     - 16 x 1
     - 16
   * - serial inversionless Berlekamp-Massey, two GF(2^14) multipliers
     - 16 iterations x (17 discrepancy terms + 17 coefficient updates + 2)
     - 576
   * - Chien search, 4 positions a cycle over the shortened code
     - 8416 / 4 + 4 pipeline
     - 2108
   * - corrections into the sector buffer
     - 16 errors x 2 cycles
     - 32
   * - total
     -
     - 2734 (54.7 us)

The Chien search covers the parity positions too, so that a locator whose root count differs from its degree marks the sector uncorrectable. If out-of-context synthesis shows the channel above 3,000 LUTs at 4 positions a cycle, the search drops to 2 positions a cycle and the worst case becomes 4838 cycles (96.8 us).

A sector read costs ``00h``, five address cycles and ``30h`` (0.14 us), tWB (0.1 us), tR (25 us), tRR and 1052 bytes of data output (21.04 us), 46.3 us in all. A load that misses the buffer on an idle die therefore takes about 47 us with a clean sector and about 102 us with 16 errors. A busy die adds up to one program (200 us), a busy bus up to one line transfer (170.2 us), and an erasing die up to 2 ms. With a correction in every sector a channel reads one sector every 46.3 + 54.7 = 101 us at worst instead of one every 46.3 us. Program transfers don't wait for the decoder, so the store rate is unaffected, and only fill reads of partial lines and loads slow down.

Trace
~~~~~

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

Records pass through a 512-record FIFO to the SDRAM. Capture is held to 160 MB/s (10 M records/s) while readout runs, and a record that finds the FIFO full is dropped and counted. The next record written after drops is a records-lost record (``0x7E``) with the count. In wrap mode the ring overwrites its oldest records, and the readout then skips to the oldest record still present and reports the skip the same way. In stop mode capture stops when the ring is full.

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
~~~~~~~~~~~~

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

Resets
------

Every domain has its own active-high reset, asserted asynchronously and released synchronously through a ``pc_reset_sync`` cell. Every bridge sees the other side's reset through a second ``pc_reset_sync`` in its own domain and reports not ready on both sides (empty to its reader, full to its writer) while either side is in reset. A reset of either side empties the bridge. No port accepts a transfer while the logic behind it is in reset or, after a pin reset, still initializing.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cause
     - What it does
   * - core by register
     - CONTROL bit CORE_RESET
     - Sequenced. Credits are held, the core takes every frame left in the ingress bridge, every load in the load table is answered, every line is closed and programmed, open stripes are sealed and padded, failures are rebuilt, the map cache is written back and the save area written. Then the core and both link domains are reset together for 16 ``core_clk`` cycles. The core reads the save area back, and the link retrains and exchanges with RESTART set, acknowledged number 0, response number 0 and credit limit 102. No acknowledged store is lost. The flash, SDRAM and USB domains are not reset.
   * - core by pin
     - ``rst_n`` low, loss of PLL A lock
     - Hard reset of every domain. The buffer, the map cache, the load table and the replay buffer are lost by definition. The PLLs keep running. After release the SDRAM is initialized (200 us) and the forward map cleared (1024 SDRAM rows x 520 cycles x 10 ns = 5.4 ms), every die gets ``FFh`` as at power-up, every row is erased before its first use, and every LLA reads as zero. Credits stay at zero until the core is ready. The link retrains and exchanges with RESTART set.
   * - link RX
     - clock loss, 8 bad frames, training pattern seen, CONTROL bit LINK_RESET
     - Both link domains are reset and the ingress bridge is flushed (see Link reset). Only unacknowledged frames are dropped, and the host replays them after the exchange. Load responses are resent from the host's number.
   * - link TX
     - CONTROL bit LINK_RESET, loss of PLL C lock
     - Both link domains are reset, with the same outcome as a link RX reset. A TX reset alone, if forced, sends the training pattern, which the host answers with its own, and that resets the RX side too.
   * - flash
     - CONTROL bit FLASH_RESET
     - The channels' ``flash_clk`` logic is reset, but no die is. An operation already started on a die finishes. Each channel reads the status of both dies before it accepts a command (``chan_ready``). A program whose transfer had not ended is issued again from its slot to the same page. A program or erase whose transfer ended but whose outcome is unknown is reported failed: a data line is rebuilt, a parity line copied forward, and an erase issued again. Reads in flight are issued again. Loads are delayed, and nothing is lost.
   * - SDRAM
     - CONTROL bit SDRAM_RESET, loss of PLL C lock
     - The controller runs its short initialization (precharge all, two refreshes, mode register) without clearing the SDRAM, about 1 us, well inside the 64 ms refresh period, so the map and the trace ring survive. Map requests wait and are issued again. Stores are still acknowledged, and the buffer fills if the wait is long. Trace records that find the FIFO full are dropped and counted.
   * - USB
     - CONTROL bit USB_RESET (after the response to that write is sent)
     - The bridge drops any partly received command and stops reading the USB FIFO until the reset ends. The trace readout restarts at the first record not completely sent. Register state in the core is not affected.

The testbench pulses each reset alone in mid-traffic and then makes an access in the first cycle after the reset ends. The expected outcome of that access is the one in the table: it waits, or after a pin reset it sees zeros.

Clocks
------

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
     - transaction layer, buffer, stripe builder, selector, scheduler, map cache, trace capture, registers, clock monitor
   * - ``flash_clk``
     - 50 MHz
     - PLL A CLKOS
     - ONFI channels and BCH codecs
   * - ``flash_capture_clk``
     - 50 MHz, shifted 5.0 ns (assumed, set by the ONFI timing budget)
     - PLL A CLKOS2
     - ONFI read data capture registers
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
     - SDRAM controller
   * - ``sdram_pin_clk``
     - 100 MHz, phase set by the SDRAM timing budget (180 degrees assumed)
     - PLL C CLKOS2
     - ``sdram_clk`` pin through an ODDR
   * - ``usb_clk``
     - 60 MHz
     - ``usb_clkout`` on a PCLK pin of bank 3
     - USB FIFO bridge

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
     - CLKOP_DIV 10: 55 MHz. CLKOS_DIV 11: 50 MHz. CLKOS2_DIV 11: 50 MHz, shifted 2.75 VCO periods (5.0 ns).
   * - C
     - 25 MHz
     - CLKI_DIV 1, CLKFB_DIV 10 (feedback from CLKOP), PFD 25 MHz
     - 500 MHz
     - CLKOP_DIV 2: 250 MHz. CLKOS_DIV 5: 100 MHz. CLKOS2_DIV 5: 100 MHz, shifted.

PLL B is kept for ``usb_clk`` in case the USB timing budget needs a phase shift, and the fourth PLL is spare. The ASIC's dividers and gates are wrapper cells that map to PLL outputs, CLKDIVF and clock enables. A port on a divided clock (``rx_sclk``, ``tx_sclk``) receives that clock at the boundary. Each domain's reset is held until its PLL is locked. Loss of lock asserts the reset of every domain on that PLL.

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
     - host control values (response number, NAK), link state, error counts
     - handshake for values, two-flop for levels, Gray counters for counts
     - 8.0 ns
   * - ``rx_sclk``
     - ``core_clk``
     - clock monitor bit
     - two-flop synchronizer
     - 8.0 ns
   * - ``core_clk``
     - ``rx_sclk``
     - expected number at exchange, link reset request
     - handshake, reset synchronizer
     - 8.0 ns
   * - ``rx_sclk``
     - ``tx_sclk``
     - replay request and replay-from number, RX aligned, host control seen, training seen
     - handshake for values, two-flop for levels
     - 8.0 ns
   * - ``core_clk``
     - ``tx_sclk``
     - acknowledged number and credit limit, replay buffer (64 responses)
     - handshake, asynchronous FIFO with Gray pointers in block RAM
     - 8.0 ns
   * - ``tx_sclk``
     - ``core_clk``
     - replay buffer read pointer, link state
     - Gray pointer, two-flop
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
   * - ``flash_capture_clk``
     - ``flash_clk``
     - read data
     - same frequency, fixed phase, timed path
     - timed
   * - ``core_clk``
     - ``sdram_clk``
     - map requests and write data, trace records
     - asynchronous FIFOs, Gray pointers
     - 10.0 ns
   * - ``sdram_clk``
     - ``core_clk``
     - map read data
     - asynchronous FIFO, Gray pointers
     - 10.0 ns
   * - ``sdram_clk``
     - ``usb_clk``
     - trace readout
     - asynchronous FIFO, Gray pointers, block RAM
     - 10.0 ns
   * - ``usb_clk``
     - ``core_clk``
     - register requests, records sent
     - handshake, Gray counter
     - 16.7 ns
   * - ``core_clk``
     - ``usb_clk``
     - register read data and status
     - handshake
     - 16.7 ns
   * - every domain
     - every bridge partner
     - reset state
     - ``pc_reset_sync``, asserted asynchronously
     - 8.0 ns

The delay bound of a crossing is the shorter period of its two clocks. It applies to the Gray pointer bits and to the data held stable under a handshake, and it is checked in the routed design.

Sizes and margins
-----------------

Flash throughput
~~~~~~~~~~~~~~~~

A line transfer is two planes of ``80h`` (or ``81h``), five address cycles, 4224 bytes and the confirm, with tADL, tWB, tDBSY and a status read:

    (1 + 5 + 4224 + 1) x 2 x 20 ns + 2 x 70 ns + 2 x 100 ns + 500 ns + 120 ns = 170.2 us.

Each channel serves two dies, one of each group, and a stripe needs one line on every channel. With cache program a die takes its next line while it still programs the last, and 2 x 170.2 = 340.4 us exceeds the 200 us program, so the bus sets the rate.

.. list-table::
   :header-rows: 1

   * - Case
     - Arithmetic
     - Host data rate
     - Margin over 280 MB/s
   * - no erase
     - 8 channels x 2 lines x 8192 B / 340.4 us x 7/8
     - 336.9 MB/s
     - 20.3 percent
   * - groups erase 32 stripes apart
     - per 128 stripes: two erases of 2 ms, in which the other group programs 9.95 stripes at 201 us, and 108.1 stripes at 170.2 us, 22.40 ms in all
     - 327.7 MB/s
     - 17.0 percent
   * - during one group's erase
     - one stripe per 201 us (program-bound)
     - 285.3 MB/s
     - 1.9 percent
   * - both groups erase at once (avoided)
     - 128 x 170.2 us + 2 ms = 23.79 ms
     - 308.6 MB/s
     - 10.2 percent

Fill reads and loads take bus time out of the margin. A fill of a whole line reads eight sectors, 8 x 21.3 us = 170 us of bus time and 371 us of die time. A stream that starts in the middle of a line costs one fill, and a sequential stream costs nothing more.

Slots and accumulators
~~~~~~~~~~~~~~~~~~~~~~

At 280 MB/s a line fills in 8192 B / 280 MB/s = 29.3 us and a stripe's seven data lines in 204.8 us, so each group starts a stripe every 409.6 us and each die gets a new line that often. A slot is held for its fill, at most one other transfer on its channel and its own transfer, 29.3 + 170.2 + 170.2 = 369.7 us. That is below 409.6 us, so one slot per die sustains the rate with 40 us to spare.

An accumulator is held from its stripe's first store until its parity passes program. After the last data line closes, the parity line waits at most 200 us (the other die's transfer, or its own die's cache register), transfers in 170.2 us, waits at most 30 us for the die's array and programs in 200 us, and the status read takes 1 us. That tail is 601.2 us. By Little's law the number in use is the stripe rate times the lifetime:

    N = (R / 57,344 B) x (57,344 B / R + 601.2 us) = 1 + R x 601.2 us / 57,344 B.

.. list-table::
   :header-rows: 1

   * - Rate R
     - Accumulators in use
   * - 280 MB/s, sustained target
     - 1 + 2.94 = 3.94
   * - 336.9 MB/s, flash limit
     - 1 + 3.53 = 4.53
   * - 400 MB/s, link burst
     - 1 + 4.19 = 5.19

Five normal accumulators carry up to 4 x 57,344 B / 601.2 us = 381.5 MB/s, above the flash limit, so they never limit the sustained rate and the sixth stays in reserve. Only a burst at the full link rate with every wait at its worst reaches the fifth, and there the flash is already the limit and the buffer fills.

SDRAM shares
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs
     - Block RAMs
     - RAM use
   * - host link, framing, speed bridge
     - 3,500
     - 6
     - ingress bridge 4, replay buffer 2
   * - transaction layer, register bus
     - 2,500
     - 2
     - load table and snapshots
   * - combining buffer, tags, byte merge
     - 8,000
     - 72
     - 16 slot banks of 4, byte-valid map 8
   * - stripe builder, parity fold
     - 4,000
     - 24
     - six accumulators of 4
   * - victim selector, eviction scheduler
     - 5,000
     - 4
     - channel command queues, die state, pending-program table, row counts (2048 x 9 bits)
   * - ONFI channel with BCH codec, 8 of them
     - 3,000 each
     - 2 each
     - sector buffer
   * - map cache, SDRAM controller
     - 3,000
     - 8
     - 4096 map entries
   * - trace capture, USB bridge
     - 2,500
     - 8
     - trace FIFO 4, readout FIFO 4
   * - total
     - 52,500 of 83,640 (62.8 percent)
     - 140 of 208 (67.3 percent)
     -

Within a channel's 3,000 LUTs the budget is about 700 for the ONFI sequencer and its bridges, 300 for the encoder, 500 for the syndromes, 500 for Berlekamp-Massey and 1,000 for the Chien search at 4 positions a cycle. The out-of-context synthesis of one channel (``make ooc-onfi``) checks the total.

Pins
~~~~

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
~~~~~~~~~~~~~~~~~~~~~

The requirements' unit table gives the stripe builder 16 block RAMs and sums to 132. Six accumulators of 8 KB, at 2 KB of data per block RAM, take 6 x 4 = 24, and the requirement that no acknowledged store is ever lost needs all six, because each is held until its parity passes program and one is kept in reserve. The external figures are that requirement and the device's 208 block RAMs, so this specification keeps 24 and a total of 132 - 16 + 24 = 140, which is 67 percent of the device. The table's 132 is kept here only as the earlier estimate. The LUT totals agree at 52,500.

The requirements give 400 MB/s of link payload after framing and CRC. That holds for back-to-back store frames, 500 x 64/80 = 400 MB/s. A host that also sends a control frame every 256 words gets 393.75 MB/s, so the device requires none from the host during a burst (see Acknowledgements and credits).
