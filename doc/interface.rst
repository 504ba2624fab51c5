Host interface
==============

You reach the front end through two ports. The host link carries 64-byte stores and loads in one direction and load responses in the other, with its own sequence numbers, acknowledgements and credits. The USB FIFO bridge carries the register bus and the trace readout. The flash, SDRAM, clock and reset pins connect the board's parts. This document gives what you can observe at these ports and registers. The rules behind them, and the sizes they follow from, are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Meaning
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS18
     - 25 MHz board oscillator
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33
     - hard reset of every domain, active low
   * - ``led``
     - out
     - 2
     - LVCMOS33
     - bit 0 link up, bit 1 core ready (STATUS bits 0 and 1)
   * - ``rx_clk``, ``rx_data``
     - in
     - 1, 8
     - LVDS
     - host link from the host, 250 MHz forwarded clock edge-aligned with the data
   * - ``tx_clk``, ``tx_data``
     - out
     - 1, 8
     - LVDS
     - host link to the host, clock edge-aligned with the data
   * - ``onfi_*``
     - mixed
     - 144
     - LVCMOS18
     - eight ONFI SDR channels with two chip enables each, timing mode 5. ``onfi_wp_n`` is driven high and ``onfi_dqs`` held high.
   * - ``sdram_*``
     - mixed
     - 56
     - LVCMOS33
     - 32 MB SDR SDRAM, 100 MHz, CAS latency 3, burst length 1
   * - ``usb_*``
     - mixed
     - 15
     - LVCMOS33
     - USB FIFO bridge in synchronous 245 FIFO mode, 60 MHz from ``usb_clkout``

Every pin and its bank are in the Pin and bank plan. The flash command subset and page layout, and the SDRAM geometry, are in the Unit interfaces.

Host link
---------

Words and lanes
~~~~~~~~~~~~~~~

Each direction carries one byte per bit time on its eight lanes, and lane ``L`` carries bit ``L`` of every byte. Four consecutive bytes form a 32-bit word, the first on the wire in bits 7:0. A frame is a whole number of words and starts on a word boundary. Words outside frames are idle and are zero. Multi-byte fields are little-endian. Every frame ends with a CRC-32 word (IEEE 802.3 polynomial, reflected, initial value and final XOR ``0xFFFFFFFF``) over all of its earlier bytes.

Frames from the host
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Store, type ``0xA1``, 20 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - type ``0xA1``
   * - 0
     - 15:8
     - zero
   * - 0
     - 31:16
     - sequence number
   * - 1
     - 31:0
     - byte address, 64-byte aligned (bits 5:0 are ignored)
   * - 2
     - 31:0
     - zero
   * - 3 to 18
     - 31:0
     - data bytes 0 to 63, word ``3 + k`` holds bytes ``4k`` to ``4k + 3``
   * - 19
     - 31:0
     - CRC-32

.. list-table:: Masked store, type ``0xA2``, 22 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - as a store, type ``0xA2``
   * - 1, 2
     - 31:0
     - as a store
   * - 3
     - 31:0
     - byte mask bits 31:0, bit ``i`` set to write byte ``i``
   * - 4
     - 31:0
     - byte mask bits 63:32
   * - 5 to 20
     - 31:0
     - data bytes 0 to 63. Bytes whose mask bit is clear are ignored.
   * - 21
     - 31:0
     - CRC-32

.. list-table:: Load, type ``0xA3``, 4 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - as a store, type ``0xA3``
   * - 1
     - 31:0
     - byte address, 64-byte aligned
   * - 2
     - 4:0
     - tag, 0 to 31
   * - 2
     - 31:5
     - zero
   * - 3
     - 31:0
     - CRC-32

.. list-table:: Host control, type ``0xC1``, 4 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - type ``0xC1``
   * - 0
     - 31:8
     - zero
   * - 1
     - 15:0
     - next expected load response number
   * - 1
     - 16
     - NAK: resend load responses from the number in bits 15:0
   * - 1
     - 17
     - RESTART, sent as zero and ignored
   * - 1
     - 18
     - RX_ALIGNED: the host's receiver is aligned
   * - 1
     - 19
     - TRAINING: the host is not linked
   * - 1
     - 31:20
     - zero
   * - 2
     - 31:0
     - zero
   * - 3
     - 31:0
     - CRC-32

Frames from the device
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Load response, type ``0xB1``, 20 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - type ``0xB1``
   * - 0
     - 15:8
     - status: 0 good data, 1 data lost
   * - 0
     - 31:16
     - response number
   * - 1
     - 4:0
     - tag of the load
   * - 1
     - 31:5
     - zero
   * - 2
     - 31:0
     - byte address of the load
   * - 3 to 18
     - 31:0
     - data bytes 0 to 63. With status 1, the bytes held in the buffer and zero elsewhere.
   * - 19
     - 31:0
     - CRC-32

.. list-table:: Device control, type ``0xD1``, 4 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - type ``0xD1``
   * - 0
     - 8
     - NAK: resend requests from the replay-from number
   * - 0
     - 9
     - RESTART: the core was reset, numbering starts again from 0
   * - 0
     - 10
     - RX_ALIGNED: the device's receiver is aligned
   * - 0
     - 11
     - TRAINING: the device is not linked
   * - 0
     - 15:12
     - zero
   * - 0
     - 31:16
     - zero
   * - 1
     - 15:0
     - acknowledged number: every request numbered below it is acknowledged
   * - 1
     - 31:16
     - credit limit: you may send requests numbered below it
   * - 2
     - 15:0
     - replay-from number: with NAK the number to resend from, otherwise equal to the acknowledged number
   * - 2
     - 31:16
     - received number: every request numbered below it has reached the device with a good CRC. It is never behind the acknowledged number, and it equals it outside Up.
   * - 3
     - 31:0
     - CRC-32

Sequence numbers are 16 bits and compare modulo 2^16. Every request frame (store, masked store, load) takes the next number. Control frames and load responses take none. Load responses carry their own count, kept by the device in sending order.

Linking
~~~~~~~

A side that is not linked sends 30 training words, alternately ``0xFFFFFFFF`` and ``0x00000000``, then one control frame with TRAINING set and RX_ALIGNED showing its receiver, and repeats. The device's receiver sweeps its delay taps, aligns and exchanges within 128.4 us of the clock's return, 18.6 us of which detect the clock (the specification, chapter Host link, section Retrain time).

Once its receiver is aligned and it has seen your control frame with RX_ALIGNED set, the device sends its exchange: a device control frame without TRAINING, whose acknowledged number is the number you resume from, with RESTART set if the core was reset. RESTART stays set on every device control frame until the device has taken your first request after the reset, so it can also arrive while you are up, where you take the frame as an ordinary control frame. It repeats the exchange at least every 200 words. You answer with a host control frame without TRAINING, carrying your next expected response number, before any request. The device is then up. Any such frame ends the exchange, also the answer to an earlier exchange, and requests sent before it are dropped without NAK. The device returns to training if no answer arrives within 4096 words.

While you train, take any good device control frame without TRAINING as the exchange and resume from its acknowledged number. The training pattern ahead of an exchange can be lost, so you can also receive an exchange frame while you are up. Take it then as an ordinary control frame.

While up, the device sends a device control frame whenever its acknowledged number or credit limit changes and at least every 200 words (the control interval). The interval is counted from the start of the last control frame. A load response that has already been chosen goes out first, and no second response follows it ahead of the due control frame, so control frames start at most 235 words apart. The device needs no host control frame at any interval. You send one when your next expected response number changes or to ask for a response replay.

A store is acknowledged only once it is written into the buffer, which can take milliseconds while the buffer is full across an erase. The received number tells you meanwhile that your requests have arrived, so you can tell a request that the device holds from one that was lost. It reaches you in the next device control frame that starts after the request is committed. While the device holds your stores, its acknowledged number and credit limit stand still, so only the control interval sends that frame, and a load response can go ahead of it. Counted from the first word of your request, the received number reaches you within the words below, a word being 8 ns.

.. list-table:: Time until the received number covers a request
   :header-rows: 1

   * - Part
     - Words
   * - your request frame (a masked store, the longest)
     - 22
   * - the device's receiver, the commit to the ingress bridge and the crossing of the received number to the transmitter
     - 8
   * - the control interval, counted from the start of the control frame that just missed the request
     - 200
   * - a load response chosen before the control frame, with the fetch of its header
     - 35
   * - the control frame
     - 4
   * - your receiver
     - 8
   * - the wire both ways, assumed at most 1 us each way
     - 250
   * - total
     - 527

With a longer wire, add twice the extra delay in words.

What the device does with your frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - You send
     - The device
   * - a request with the expected number and good CRC, within the credit limit
     - takes it, and acknowledges it once a store is written into the buffer or a load has a place in the load table
   * - a request with good CRC whose number is 1 to 32768 behind the expected number
     - drops it and acknowledges again
   * - a request with good CRC and any other number
     - drops it, and sends a control frame with NAK and the replay-from number, once per gap
   * - a request beyond the credit limit that finds the ingress bridge full
     - drops it, counts it in CREDIT_OVERRUNS, and sends NAK once
   * - a frame with a bad CRC or an unparsable header
     - drops it, counts it in BAD_FRAMES, and sends NAK once. After a bad frame it skips words until an idle word or a header.
   * - 8 bad frames in a row, with no good frame between
     - retrains: it sends the training pattern, and you retrain too
   * - the training pattern for 24 words while up
     - retrains
   * - a host control frame
     - frees every response below its number, and resends from that number if NAK is set
   * - nothing, while responses are unacknowledged
     - resends from your last number once the oldest has been sent and 2048 words have passed without progress
   * - nothing, while it holds requests that it has received
     - sends a device control frame at least every 200 words, so a lost acknowledgement or credit limit is repeated

Your obligations
~~~~~~~~~~~~~~~~

* Send requests in number order and only below the credit limit.
* On NAK, resend every request from the replay-from number. Repeated frames are harmless.
* Keep a timer that runs only while a request you sent is numbered at or beyond the received number, and restart it whenever the received number or the acknowledged number moves. When it expires, resend from the received number. It must be longer than the 527 words of the table above, and 1,024 words is a good choice. The device asks for a replay only when a later frame shows a gap, so a lost last request is resent only by this timer. A request that has been received never times out, however long the device holds it.
* Keep every request until it is acknowledged.
* Accept only the response numbered as you expect next. Drop any other, and send NAK for a gap.
* Acknowledge every response you receive, a duplicate too, with a host control frame carrying your next expected number. Otherwise a lost acknowledgement makes the device resend the same responses every 2048 words.
* Reuse a load tag only after its response has arrived. The device does not check tags.
* After an exchange with RESTART, number requests from 0 again and resend, in their original order, every request that was not acknowledged and every load whose response you have not received. Expect response number 0 next.

USB register protocol
---------------------

The bridge reads command bytes from the USB FIFO and writes responses and trace packets back. Responses come in command order and never inside a trace packet.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes from you
     - Bytes back
   * - write register
     - ``0x57``, address low, address high, data bytes 0 to 3
     - ``0x77``, status
   * - read register
     - ``0x52``, address low, address high
     - ``0x72``, status, data bytes 0 to 3 (zero unless status is 0)
   * - any other first byte
     - the byte
     - ``0x3F``, the byte. The next byte starts a new command.
   * - trace packet, while TRACE_CTRL bit READOUT is set
     -
     - ``0x74``, record count ``n`` (1 to 32), ``n`` x 16 record bytes

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - ``0x00``
     - done
   * - ``0x01``
     - BUSY: the core is in reset, nothing was done, try again
   * - ``0x02``
     - no register at this address, or the address is not a multiple of 4. A write is ignored and a read returns zero.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. RO registers ignore writes, and bits not listed read as zero. A core reset of either kind returns every register to its reset value, except TRACE_WRITTEN and TRACE_SENT, which follow the trace ring: a register-requested core reset keeps them with the ring.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ID
     - RO
     - ``0x504F_4331``
     - identity
   * - ``0x004``
     - CONFIG
     - RO
     - ``0x006A_0601``
     - bits 7:0 LINES_PER_DIE, 15:8 accumulators, 19:16 log2 blocks per plane, 23:20 log2 pages per block. The reset value is the prototype build's. A testbench build with fewer blocks shows its own.
   * - ``0x008``
     - STATUS
     - RO
     - ``0x0000_0000``
     - bit 0 LINK_UP, 1 CORE_READY (buffer and SDRAM initialized), 2 CORE_RESET_BUSY, 3 FLUSH_BUSY, 4 FLASH_READY (every channel has read its dies' status), 5 SDRAM_READY, 6 TRACE_WRAPPED, 7 LINES_LOST (sticky until COUNTERS_CLEAR), 8 LINK_TRAINING, 9 CORE_RESET_TIMEOUT (the last CORE_RESET ended without a reset, see below)
   * - ``0x00C``
     - CONTROL
     - WO
     - ``0x0000_0000``
     - write 1 to act: bit 0 FLUSH, 1 CORE_RESET, 2 LINK_RESET, 3 FLASH_RESET, 4 SDRAM_RESET, 5 USB_RESET, 8 COUNTERS_CLEAR, 9 TRACE_CLEAR. Reads zero.
   * - ``0x010``
     - FLUSH_INTERVAL
     - RW
     - ``0x0000_D6D8``
     - ``core_clk`` cycles after which an untouched Open line is closed (55,000, 1 ms). 0 turns the interval close off.
   * - ``0x014``
     - IDLE_INTERVAL
     - RW
     - ``0x0000_044C``
     - ``core_clk`` cycles after which the last Open member of the oldest stripe is closed, and an idle oldest stripe sealed (1,100, 20 us). 0 turns both off.
   * - ``0x018``
     - RECLAIM_LOW
     - RW
     - ``0x0000_0004``
     - bits 3:0, erased and empty rows per group below which reclaim starts. Values below 2 act as 2.
   * - ``0x01C``
     - SCRATCH
     - RW
     - ``0x0000_0000``
     - no effect
   * - ``0x020``
     - TIMESTAMP_LO
     - RO
     - ``0x0000_0000``
     - ``core_clk`` cycles since the core's reset, bits 31:0. Reading it latches TIMESTAMP_HI.
   * - ``0x024``
     - TIMESTAMP_HI
     - RO
     - ``0x0000_0000``
     - bits 15:0, timestamp bits 47:32 as latched
   * - ``0x040``
     - STORES
     - RO
     - 0
     - stores acknowledged
   * - ``0x044``
     - LOADS
     - RO
     - 0
     - loads acknowledged
   * - ``0x048``
     - LOAD_RESPONSES
     - RO
     - 0
     - load responses sent for the first time
   * - ``0x04C``
     - BAD_FRAMES
     - RO
     - 0
     - frames with a bad CRC or an unparsable header, and each 20 words skipped without a header. A training can add up to two, when the receiver aligns inside one of your training control frames.
   * - ``0x050``
     - REPLAY_REQUESTS
     - RO
     - 0
     - replay requests made. One made while an earlier one still waits for its control frame goes out in that frame instead, so you can receive fewer frames with NAK.
   * - ``0x054``
     - OLD_FRAMES
     - RO
     - 0
     - requests dropped as old
   * - ``0x058``
     - CREDIT_OVERRUNS
     - RO
     - 0
     - requests dropped for lack of room
   * - ``0x05C``
     - LINK_RESETS
     - RO
     - 0
     - link resets of any cause
   * - ``0x060``
     - RESPONSE_REPLAYS
     - RO
     - 0
     - resends started by a NAK or an exchange answer, also with no response to resend, or by the 2048-word time-out
   * - ``0x064``
     - DATA_LINES
     - RO
     - 0
     - data lines that passed program
   * - ``0x068``
     - PARITY_LINES
     - RO
     - 0
     - parity lines that passed program
   * - ``0x06C``
     - PAD_LINES
     - RO
     - 0
     - pad lines programmed
   * - ``0x070``
     - FILL_READS
     - RO
     - 0
     - lines filled from flash
   * - ``0x074``
     - PROGRAM_FAILS
     - RO
     - 0
     - programs reported failed, unknown outcomes included
   * - ``0x078``
     - ROW_ERASES
     - RO
     - 0
     - rows erased
   * - ``0x07C``
     - ERASE_FAILS
     - RO
     - 0
     - rows retired after an erase failure
   * - ``0x080``
     - CORRECTED_BITS
     - RO
     - 0
     - bits corrected by BCH
   * - ``0x084``
     - UNCORRECTABLE
     - RO
     - 0
     - sectors BCH could not correct, and reads cut by a flash reset
   * - ``0x088``
     - REBUILDS
     - RO
     - 0
     - lines or sectors rebuilt from their stripe
   * - ``0x08C``
     - LOST_LINES
     - RO
     - 0
     - lines reported lost
   * - ``0x090``
     - RECLAIM_COPIES
     - RO
     - 0
     - lines copied forward by reclaim
   * - ``0x094``
     - TRACE_DROPS
     - RO
     - 0
     - trace records dropped
   * - ``0x098``
     - CLOSE_COMPLETE
     - RO
     - 0
     - lines closed complete (selector priority 1)
   * - ``0x09C``
     - CLOSE_PRESSURE
     - RO
     - 0
     - lines closed because a store needed a slot or accumulator (priority 3a)
   * - ``0x0A0``
     - CLOSE_IDLE
     - RO
     - 0
     - lines closed as the idle last member of the oldest stripe (priority 3b)
   * - ``0x0A4``
     - CLOSE_FLUSH
     - RO
     - 0
     - lines closed by the flush interval or a flush request (priority 4)
   * - ``0x0A8``
     - STRIPES_SEALED
     - RO
     - 0
     - stripes sealed with at least one pad line
   * - ``0x0AC``
     - COPY_FORWARDS
     - RO
     - 0
     - parity failures whose stripe was copied forward
   * - ``0x0C0``
     - SLOTS
     - RO
     - 0
     - bits 7:0 slots not Free, 15:8 Open slots, 23:16 entries of the pending-program table
   * - ``0x0C4``
     - ACCUMULATORS
     - RO
     - 0
     - bits 3:0 accumulators in use, bit 4 the reserve is in use
   * - ``0x0C8``
     - ERASED_ROWS
     - RO
     - 0
     - bits 15:0 group 0, 31:16 group 1
   * - ``0x0CC``
     - LINK_NUMBERS
     - RO
     - 0
     - bits 15:0 acknowledged number, 31:16 credit limit
   * - ``0x0D0``
     - RESPONSE_NUMBERS
     - RO
     - 0
     - bits 15:0 next response number, 31:16 oldest unacknowledged response
   * - ``0x100``
     - TRACE_CTRL
     - RW
     - ``0x0000_0000``
     - bit 0 CAPTURE, 1 STOP_WHEN_FULL (else the ring wraps), 2 READOUT
   * - ``0x104``
     - TRACE_MASK
     - RW
     - ``0x0000_00FE``
     - bit ``n`` enables event class ``n``. Class 0 (every host request) is off at reset.
   * - ``0x108``
     - TRACE_WRITTEN
     - RO
     - 0
     - records written to the ring since TRACE_CLEAR
   * - ``0x10C``
     - TRACE_SENT
     - RO
     - 0
     - records sent to the USB bridge since TRACE_CLEAR
   * - ``0x120``
     - INJECT
     - RW
     - ``0x8000_0000``
     - bit 0 TX_CRC: corrupt the CRC of the next device frame. Bit 1 READ_ERRORS: flip COUNT bits of the next sector read on CHANNEL before its decoder. Bit 2 PROGRAM_FAIL: report the next program on CHANNEL failed although the die passed it. Bits 12:8 COUNT, 18:16 CHANNEL. Bits 2:0 clear once done. Bit 31 DISABLE: while set, bits 2:0 are ignored and read as zero.

Both intervals are counted in steps of 64 cycles, and a value above 262,080 never fires. Time in which a store waits for a slot or an accumulator does not count toward either interval. A store to any line of a stripe restarts the stripe's idle time, as a new line does.

Counters are 32 bits, wrap, and are cleared by CONTROL bit COUNTERS_CLEAR. A counter of host link and request events lags them by at most 29 ``core_clk`` cycles. The counters of buffer events (FILL_READS, ROW_ERASES, ERASE_FAILS, REBUILDS, LOST_LINES, RECLAIM_COPIES, the four closes, STRIPES_SEALED and COPY_FORWARDS) lag by at most 31 cycles. The channel counters (DATA_LINES, PARITY_LINES, PAD_LINES, PROGRAM_FAILS, CORRECTED_BITS and UNCORRECTABLE) lag by at most 32 cycles and TRACE_DROPS by at most 33. A counter read is answered within 28 cycles, or 56 just after COUNTERS_CLEAR or a core reset.

CONTROL bit FLUSH closes every line that is Open when the write takes effect and seals every open stripe. FLUSH_BUSY stays set until each of those lines and its stripe's parity has passed program. Reclaim is not part of a flush, so SLOTS can stay above zero after FLUSH_BUSY clears, until reclaim ends. A FLUSH while FLUSH_BUSY is set extends the flush to the lines Open at that time. CONTROL bit CORE_RESET starts the sequenced core reset, and CORE_RESET_BUSY is set until it begins. Accesses during the reset itself are answered BUSY. The drain can take longer than 19.1 ms when many stores need data from flash, and it is allowed to, as long as it progresses. Progress is a step of the sequence, a store acknowledged, a load answered or a flash operation of the buffer ended. If nothing progresses for 19.1 ms (1,048,575 ``core_clk`` cycles), the sequence ends without a reset: CORE_RESET_BUSY clears, CORE_RESET_TIMEOUT is set, credits return and every register keeps its value. CORE_RESET_TIMEOUT clears at the next CORE_RESET write. You should then write CORE_RESET again. A pin reset loses the buffer and clears the map, so use it only when a second CORE_RESET also times out.

Trace records
-------------

A trace record is 16 bytes, sent oldest first. A records-lost record (``0x7E``) that the ring writer puts in place of a record lost to an SDRAM reset, or that the readout inserts after the ring overran it, has a timestamp of zero, and its count saturates at 2^23 - 1.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - timestamp, ``core_clk`` cycles since the core's reset. Events from other domains carry the time they reached ``core_clk``.
   * - 6
     - event code
   * - 7
     - unit field
   * - 8 to 11
     - field A
   * - 12 to 15
     - field B

A physical line is ``{group, block[9:0], page[5:0], channel[2:0]}`` in bits 19:0. A stripe is the physical line of its channel 0 position. A reverse word has the format of the reverse map: LLA in bits 18:0, bit 31 host data, bit 30 parity.

.. list-table:: Trace events
   :header-rows: 1

   * - Code
     - Event
     - Unit field
     - Field A
     - Field B
   * - ``0x01``
     - store acknowledged
     - slot
     - chunk address
     - bits 15:0 sequence number, 16 masked, 17 went to a new version
   * - ``0x02``
     - load acknowledged
     - tag
     - chunk address
     - bits 15:0 sequence number, 16 complete from the buffer
   * - ``0x03``
     - load response queued
     - tag
     - chunk address
     - bits 15:0 response number, 23:16 status
   * - ``0x10``
     - line opened
     - slot
     - LLA
     - physical line reserved
   * - ``0x11``
     - line closed
     - slot
     - LLA
     - bits 7:0 fill count, 11:8 cause: 1 complete, 2 pressure, 3 idle, 4 flush interval, 5 flush request, 6 reclaim, 7 copy-forward, 8 rebuild, 9 core reset
   * - ``0x12``
     - fill started
     - slot
     - LLA
     - old map entry
   * - ``0x13``
     - fill done
     - slot
     - LLA
     - bits 4:0 most bits corrected in a sector, bit 8 rebuilt
   * - ``0x14``
     - transfer started
     - die
     - reverse word
     - physical line
   * - ``0x15``
     - transfer done
     - die
     - reverse word
     - physical line
   * - ``0x16``
     - program status
     - die
     - physical line
     - bit 0 failed, bit 1 outcome unknown
   * - ``0x20``
     - stripe opened
     - accumulator
     - stripe
     - parity channel
   * - ``0x21``
     - stripe sealed
     - accumulator
     - stripe
     - pad positions
   * - ``0x22``
     - parity transfer started
     - accumulator
     - stripe
     - zero
   * - ``0x23``
     - accumulator released
     - accumulator
     - stripe
     - bit 0 after a copy-forward
   * - ``0x24``
     - pad line programmed
     - die
     - physical line
     - zero
   * - ``0x30``
     - rebuild started
     - die
     - physical line
     - bit 0 program failure, 1 uncorrectable sector, 2 degraded entry, 3 for a load
   * - ``0x31``
     - rebuild done
     - die
     - physical line
     - bit 0 staged for program
   * - ``0x32``
     - line lost
     - die
     - physical line
     - LLA
   * - ``0x33``
     - copy-forward started
     - accumulator
     - stripe
     - live lines
   * - ``0x34``
     - sector read with corrections
     - channel
     - physical line
     - bits 2:0 sector, 12:8 bits corrected, bit 15 uncorrectable
   * - ``0x40``
     - erase started
     - group
     - block
     - zero
   * - ``0x41``
     - erase done
     - group
     - block
     - bits 7:0 failing channels
   * - ``0x42``
     - reclaim started
     - group
     - block
     - mapped lines
   * - ``0x43``
     - reclaim done
     - group
     - block
     - lines copied
   * - ``0x50``
     - link down
     - cause: 1 clock loss, 2 bad frames, 3 training seen, 4 register, 5 core reset, 6 exchange timeout, 7 PLL lock
     - expected number
     - acknowledged number
   * - ``0x51``
     - link up
     - bit 0 RESTART
     - bits 15:0 acknowledged number, 31:16 credit limit
     - host's response number
   * - ``0x52``
     - bad frame
     - bit 0 CRC, bit 1 header, bit 2 skipped words
     - first word
     - expected number
   * - ``0x53``
     - replay request sent
     - zero
     - replay-from number
     - zero
   * - ``0x54``
     - old frame dropped
     - zero
     - number received
     - expected number
   * - ``0x55``
     - responses replayed
     - zero
     - first response number
     - responses resent
   * - ``0x60``
     - domain reset
     - 0 core by register, 1 core by pin, 2 link, 3 flash, 4 SDRAM, 5 USB
     - zero
     - zero
   * - ``0x61``
     - flush started
     - zero
     - lines to close
     - zero
   * - ``0x62``
     - flush done
     - zero
     - lines programmed
     - zero
   * - ``0x7E``
     - records lost
     - zero
     - records dropped or overwritten
     - zero
   * - ``0x7F``
     - capture started
     - zero
     - TRACE_CTRL
     - TRACE_MASK

Data you get back
-----------------

A load returns every store that precedes it on the link and no store that follows it. An address that was never written, or not written since a pin reset, reads as zero. Stores are applied byte by byte, so a masked store changes only its masked bytes and later bytes win. A load response has status 0 even when BCH corrected it or a rebuild supplied it. Status 1 means that two members of one stripe failed, and the response then holds the bytes still in the buffer and zero elsewhere.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - store, then load, to one chunk
     - The load returns the store's bytes, over the bytes of every earlier store.
   * - store, then load, to another chunk of the same line
     - The load returns its own chunk with the bytes of every earlier store to it. The store to the other chunk has no effect on it.
   * - load, then store, to one chunk
     - The load never returns the store's bytes, even if the store reaches flash before the load's read. The load's map read is made before any map change that the later store can cause.
   * - two loads, same or different chunks
     - Each returns the data at its own position in the request order. Their responses may come in either order, and response numbers follow the order of sending.
   * - store to a line being evicted (Closed, Filling, Ready, Programming)
     - The store goes to a new Open version. Loads see it over the older version. The newer version reaches flash only after the older one has passed program.
   * - store in the cycle of its line's close
     - The order is free: the store lands in the closed line or in a new version. Either way every later load returns it.
   * - rewrite of a closed line whose stripe is incomplete
     - As a store to a line being evicted. Nothing waits on itself, and the older version is programmed first.
   * - flush during traffic
     - The flush covers the lines Open when it takes effect. Later stores are never refused and go to new lines, which the flush does not wait for.
   * - reclaim of a line being rewritten
     - The reclaim closes the Open version instead of copying the old one, so the copy holds the newest data.
   * - program failure of an older version while a newer version is Open
     - The rebuilt data fills the bytes the newer version does not hold, and that version is programmed in its place. Loads return the newest bytes throughout.
   * - load during a rebuild, or of a line whose program failed after the load was issued
     - The load returns the rebuilt data with status 0, or status 1 if a second member of the stripe failed.
   * - replay of a store already acknowledged
     - Dropped as old and acknowledged again. The store is applied once.
   * - replay of a request that was in the ingress bridge at a link reset
     - The bridge was flushed, so the replayed frame is taken once.
   * - replay of a load already acknowledged
     - Dropped as old. Its response comes once, through the response replay.
   * - load response lost or corrupted
     - You NAK or time out, and the device resends from your number. You accept each response number once.
   * - credit exhaustion
     - Sending stops at the limit until an acknowledgement moves it. A frame beyond the limit that finds no room is dropped and requested again with NAK, and nothing acknowledged is affected.
   * - two loads with one tag outstanding
     - Not allowed. The device answers both, and the order is free.
   * - register access during a core reset
     - Answered BUSY and not performed.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What you see
   * - core by register
     - The credit limit stops. Outstanding loads are answered. The link then retrains and the exchange carries RESTART, acknowledged number 0, credit limit 102 and response number 0. Every store acknowledged before it reads back.
   * - core by pin
     - Every domain restarts. The link retrains, the exchange carries RESTART, and the credit limit stays at the acknowledged number until a row of either group has been erased on all eight of its dies, about 0.36 ms after the release when the dies erase in 100 us. Loads that miss the buffer are answered once the forward map is cleared, about 5.6 ms after the release, or up to about 12.7 ms while trace capture and readout run. Every address then reads as zero until written again. A store whose acknowledgement you had not received at the reset is resent by you after the exchange and reads back. One whose acknowledgement had arrived reads zero.
   * - link RX or TX
     - The device sends the training pattern, then the exchange with the acknowledged number to resume from. Nothing acknowledged is lost. Unacknowledged requests and unacknowledged responses are resent.
   * - flash
     - Loads that need flash are delayed until FLASH_READY. Nothing is lost. PROGRAM_FAILS, REBUILDS and UNCORRECTABLE may rise, because operations with an unknown outcome are reported failed and redone.
   * - SDRAM
     - Stores are still acknowledged. Loads that miss the map cache, and evictions, wait. Trace records may be dropped and counted.
   * - USB
     - A partly sent command is dropped and gets no response. The trace readout resumes at the first record not completely sent.
