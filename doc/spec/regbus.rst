Register bus and trace capture
==============================

The register bus (``rtl/core/reg_bus.v``) holds the registers of the Host interface in ``core_clk``. It is reached through the USB FIFO bridge, which carries each access from ``usb_clk`` to ``core_clk`` with its toggle handshake and answers BUSY while the core is in reset. Trace capture (``rtl/core/trace_capture.v``) watches the core's ports, keeps the event counters, writes 16-byte records to the trace ring in the SDRAM through the controller's trace write client and reads them back through the trace read client for the USB bridge. It spans three clock domains: events and counters in ``core_clk``, the ring writer and reader in ``sdram_clk`` and the packet builder in ``usb_clk``.

Register access
---------------

The bridge presents one request at a time as a one-cycle ``reg_valid`` with the address, the write flag and the data, and waits for ``reg_done``. The register bus decodes the address into one select line per register and registers it, and ORs the selected register into the read data in the following cycle, so ``reg_done`` rises in the second cycle after the request. A read of an event counter first waits until the counter scan reaches that counter, at most 28 cycles, or 56 while a clear pass runs. An address that is not a multiple of 4 or names no register is answered with status 2, a write to it is ignored and a read returns zero. A write to a read-only register is answered with status 0 and has no effect.

Every register is cleared to its reset value by a core reset of either kind, except TRACE_WRITTEN and TRACE_SENT. These two follow the ring, which a register-requested core reset keeps, and return to zero on a pin reset or TRACE_CLEAR.

.. list-table:: Sources of the registers
   :header-rows: 1

   * - Register
     - Source
   * - STATUS
     - LINK_UP from the host link, CORE_READY from the core, CORE_RESET_BUSY from the reset sequencer, FLUSH_BUSY from the buffer (set from the cycle of the FLUSH write), FLASH_READY as every channel's ``chan_ready``, SDRAM_READY as the controller's map-side ready, TRACE_WRAPPED from the ring writer, LINES_LOST set when the buffer's failure flag rises and cleared by COUNTERS_CLEAR, LINK_TRAINING from the host link, CORE_RESET_TIMEOUT from the reset sequencer
   * - FLUSH_INTERVAL, IDLE_INTERVAL
     - drive the buffer's ``flush_interval`` and ``idle_interval`` ports. Their reset values are the core parameters ``FLUSH_INTERVAL`` and ``IDLE_INTERVAL``.
   * - RECLAIM_LOW, SCRATCH, INJECT
     - held and read back. RECLAIM_LOW drives the buffer's ``reclaim_low`` port. No unit takes INJECT yet, so INJECT bits 2:0 stay set once written while DISABLE is clear.
   * - TIMESTAMP_LO, TIMESTAMP_HI
     - a 48-bit count of ``core_clk`` cycles since the core's reset. A read of TIMESTAMP_LO latches bits 47:32 for TIMESTAMP_HI.
   * - SLOTS, ACCUMULATORS
     - the buffer's ``status_counts``: slots in use, Open slots, pending programs and stripes in use. The reserve bit of ACCUMULATORS reads zero.
   * - LINK_NUMBERS, RESPONSE_NUMBERS
     - the host link's acknowledged number, credit limit, next response number and oldest unacknowledged response
   * - ERASED_ROWS
     - the buffer's ``erased_rows``: the erase slots of each group that hold an Erased row, 0 to 2
   * - event counters
     - kept by trace capture, see Event counters

Control
-------

A write to CONTROL acts on every bit set. The domain reset requests leave the core as ``domain_reset_req`` (bit 0 core, 1 flash, 2 SDRAM, 3 link TX, 4 USB), and the top level ORs each into the asynchronous input of that domain's reset synchronizer.

.. list-table:: CONTROL actions
   :header-rows: 1

   * - Bit
     - Action
   * - FLUSH
     - one-cycle ``flush_req`` to the buffer, and a flush-started trace event
   * - CORE_RESET
     - starts the sequence below. CORE_RESET_BUSY is set until the core reset begins.
   * - LINK_RESET
     - one-cycle ``link_reset_req`` to the host link, which resets both link domains. Bit 3 of ``domain_reset_req`` stays low.
   * - FLASH_RESET, SDRAM_RESET
     - that domain's request for 16 ``core_clk`` cycles
   * - USB_RESET
     - the USB request for 16 cycles, 256 cycles (4.7 us) after the write, so that the answer to the write leaves the bridge first
   * - COUNTERS_CLEAR
     - clears every event counter within 29 cycles, and LINES_LOST
   * - TRACE_CLEAR
     - empties the record FIFO and the readout FIFO, and clears the ring writer and reader, TRACE_WRITTEN and TRACE_SENT

The requests are stretched by counters that only a pin reset clears, because the core reset that bit 0 starts also resets the rest of the register bus.

Core reset by register
''''''''''''''''''''''

.. list-table:: Reset sequencer
   :header-rows: 1

   * - State
     - Action
     - Next
   * - Delay
     - 256 cycles, so that the answer to the CONTROL write leaves the bridge
     - Quiet
   * - Quiet
     - holds the credit limit (``credit_stop``) and waits until the ingress bridge is empty and no store waits for its ``store_ack`` and no load for its response, 16 cycles in a row
     - Flush
   * - Flush
     - one ``flush_req`` to the buffer, then 8 cycles for FLUSH_BUSY to rise
     - Drain
   * - Drain
     - waits for the buffer's ``flush_busy`` low and ``buffer_idle`` high: every line programmed, every stripe padded and its parity programmed, and no erase in flight
     - Map
   * - Map
     - raises the map cache's ``flush_req`` and waits for ``flush_done``
     - Erase
   * - Erase
     - waits again for ``flush_busy`` low and ``buffer_idle`` high, 16 cycles in a row, because the row manager can start an erase during the write-back
     - Reset
   * - Reset
     - core reset request for 16 cycles. The core reset also resets the host link's core side, which holds both link domains in reset and retrains with RESTART set.
     -

The ``buffer_idle`` input is low while an erase is in flight. ``pocono_core`` watches the channel ports for this: an erase is in flight on a die from the cycle it enters the channel's command register until its kind 1 event is taken. A core reset would cut such an erase and lose its event, so the sequence resets the core only with none in flight. The buffer's row state (row table, erase slots, row pointers and write sequence number) is reset only by a pin reset and needs no saving.

The waits from Quiet to Erase share one time-out of 1,048,575 cycles (19.1 ms). It counts cycles without progress and starts again at each of these:

* a step of the sequence from one state to the next,
* a store acknowledged or a load answered,
* an event taken by the buffer from a channel (a sector read, a program transfer or a program or erase ended, cut ones included).

A drain can take much longer than the time-out and still move. With 102 credits out as rewrites of lines on flash, 86 stores need a fill, and two fill contexts take about 88 ms for them when every sector has bit errors. Each fill reads a sector at least every 234 us (the worst-case decode), so the time-out fires only when nothing moves for 19.1 ms. It ends the sequence without a reset: the sequencer returns to idle, the credit hold and the map cache's ``flush_req`` are released, and STATUS bit CORE_RESET_TIMEOUT is set until the next CORE_RESET write or core reset. The register state is kept, and the host can write CORE_RESET again. A pin reset clears the map, so it is the last resort.

The core reset clears the stripe numbers of the groups and of the dies together (see Victim selector and eviction scheduler, section Reset). A simulation-only check in ``buffer_sched`` stops the simulation with an error if a core reset that is not a pin reset finds a die whose number differs from its group's.

Event counters
--------------

The 28 counters live in a 32 x 32 block RAM at the place of their register (STORES at entry 0, COPY_FORWARDS at entry 27). Each entry is read a cycle ahead of its visit and written by a scan that visits one counter each ``core_clk`` cycle and adds the increments collected for it since its last visit, so a counter is visited every 28 cycles. The six counts of the host link are followed by value instead: a visit adds how far the link's count has moved since the previous visit, which is less than 256 in 28 cycles. A counter of host events therefore lags them by at most 29 cycles after the event at the core's ports. A channel counter lags by at most 32 cycles, because a channel event is registered, looked up in the command table and decoded first, and TRACE_DROPS by at most 33, because a replaced channel record is counted a cycle after its decode. A buffer counter lags by at most 31 cycles after the event inside the buffer, because the buffer registers the event twice before its port (see Buffer events). A register read is answered from the scan when it reaches the counter. The RAM is not reset, so a core reset and COUNTERS_CLEAR clear it with one pass of the scan, and a read waits until that pass is over.

Every counter collects its increments in a pending count sized for the most that can arrive in 28 cycles.

.. list-table:: Pending counts
   :header-rows: 1

   * - Counters
     - Most increments in 28 cycles
     - Bits
   * - STORES, LOADS, LOAD_RESPONSES, RECLAIM_COPIES, the four closes
     - one a cycle, and at most one close a cycle
     - 5
   * - DATA_LINES, PARITY_LINES, PAD_LINES, PROGRAM_FAILS, UNCORRECTABLE
     - 28, one channel event a cycle (see Channel events)
     - 5
   * - CORRECTED_BITS
     - 28 events of at most 31 bits
     - 10
   * - TRACE_DROPS
     - 7 a cycle
     - 8
   * - STRIPES_SEALED
     - 13, the six stripes that can be open and seven new ones, since a new stripe is followed by three cycles without another
     - 4
   * - ROW_ERASES, ERASE_FAILS
     - one per erase slot, four slots
     - 3
   * - FILL_READS, REBUILDS, LOST_LINES, COPY_FORWARDS
     - one per fill context (two), one per rebuild of the single engine
     - 2

.. list-table:: Counter sources
   :header-rows: 1

   * - Counter
     - Counts
   * - STORES, LOADS, LOAD_RESPONSES
     - ``store_ack``, a load beat taken on the buffer's request port, a response whose last beat is taken by the host link
   * - BAD_FRAMES, REPLAY_REQUESTS, OLD_FRAMES, CREDIT_OVERRUNS, LINK_RESETS, RESPONSE_REPLAYS
     - the increments of the host link's 16-bit ``stat_*`` counts
   * - DATA_LINES, PARITY_LINES, PAD_LINES, PROGRAM_FAILS
     - channel events of kind 1 for programs, classed by the command they end (see Channel events)
   * - CORRECTED_BITS, UNCORRECTABLE
     - channel events of kind 1 for reads: status bits 4:0 unless bit 7 is set, and bit 7
   * - TRACE_DROPS
     - records that found their hold full
   * - FILL_READS, ROW_ERASES, ERASE_FAILS, REBUILDS, LOST_LINES, RECLAIM_COPIES, CLOSE_COMPLETE, CLOSE_PRESSURE, CLOSE_IDLE, CLOSE_FLUSH
     - the bits of the buffer's ``buffer_events`` (see Buffer events)
   * - STRIPES_SEALED
     - the buffer's ``sealed_count``
   * - COPY_FORWARDS
     - bit 10 of ``buffer_events``, the start of the first walk of a stripe whose parity line failed

Buffer events
'''''''''''''

The buffer reports its events as one-cycle pulses on ``buffer_events`` and a count of sealed stripes on ``sealed_count``, both from flip-flops, with the bits and sources given in the Unit interfaces, section Buffer events to trace capture. A close is seen in ``buffer_core`` the cycle after the front stage takes it, when its slot leaves Open, and the pulse leaves the buffer a cycle later. Trace capture registers the port where it enters, like every other event input. A line that is closed for a rebuild of its stripe, or merged with a staged rebuilt line, carries the flush mark and counts in CLOSE_FLUSH. REBUILDS counts each rebuild handed to its client, a line for a fill or a sector for a load, and a rebuild that starts over counts once. A copy from the kept slot of a line whose program a flash reset cut is not counted.

Trace capture
-------------

Every event input of trace capture, TRACE_CTRL, TRACE_MASK, COUNTERS_CLEAR and the timestamp is registered once where it enters, with no logic in front of the flip-flop. The channel command and event fields are the exception, because they take their channel's handshake as clock enable (see Channel events). Store, load and response records pass one more register before their holds. Each source of records has a hold of one record, loaded when CAPTURE is set and TRACE_MASK enables its class. Each ``core_clk`` cycle at most one record is granted, in this order: a records-lost record, the rare events, stores, loads, responses, row records, channel events, transfer starts. The granted record is copied into a register of its source, the other sources' registers are cleared by their synchronous reset, and the OR of these registers is written into the record FIFO in the next cycle together with the registered timestamp of that cycle, so records leave in timestamp order. The FIFO counts a record as held from its grant.

A store, load, response or row record whose hold is still full is dropped and counted. A load's record waits in an eight-entry queue from its beat until the buffer reports it with ``load_seen``, at least nine cycles later. A load takes at least four cycles in the tag stage, so the two tag stages and the seven pipeline stages hold at most four loads, and with the registers on both sides the queue never fills. A channel event or transfer record waits in its hold until it is granted or a newer record of its kind replaces it, which drops and counts it (see Channel events). No record is granted in the cycle after a drop, and the next record into the FIFO after drops is a records-lost record (``0x7E``) with the count, whatever TRACE_MASK says.

.. list-table:: Events captured and their source
   :header-rows: 1

   * - Code
     - Taken from
     - Fields left zero
   * - ``0x01``
     - ``store_ack`` with the buffer's ``ack_slot`` and ``ack_new``, and the chunk, mask and number of the store queued when its last beat was taken
     -
   * - ``0x02``
     - the buffer's ``load_seen`` with ``load_complete``, and the chunk, tag and number of the load queued when its beat was taken
     -
   * - ``0x03``
     - the last beat of a response taken by the host link, with its response number
     -
   * - ``0x14``
     - a program command that is not a pad, taken by its channel
     -
   * - ``0x15``, ``0x16``, ``0x24``, ``0x34``
     - a channel event, decoded against the command it belongs to
     - outcome unknown (``0x16`` bit 1)
   * - ``0x50``, ``0x51``
     - ``link_up`` falling and rising. The cause is 4 after LINK_RESET, 1 when the RX clock is absent, else 0.
     - expected number, host's response number
   * - ``0x52``, ``0x53``, ``0x54``, ``0x55``
     - an increment of the link's bad-frame, NAK, old-frame and replay counts
     - every field
   * - ``0x40``, ``0x41``, ``0x42``, ``0x43``
     - the buffer's row records
     -
   * - ``0x60``
     - a domain reset by register (core at the start of the sequence)
     -
   * - ``0x61``, ``0x62``
     - ``flush_req`` with the count of Open slots, and ``flush_busy`` falling
     - lines programmed
   * - ``0x7E``, ``0x7F``
     - drops, ring overruns and SDRAM resets; CAPTURE rising
     -

The rare events share one hold. Link down and up, the domain reset, the flush start and end, and CAPTURE rising have one flag each, and a second event of one kind while its flag is set is dropped and counted (two such drops in one cycle count as one). The link's bad-frame, NAK, old-frame and replay counts are followed by the records owed to each. A record moves a four-bit copy of the count by one, so every step of a count gives one record, even when the count moves by more than one in a cycle. While a count is eight or more records ahead of its copy and gets no grant, the copy moves by one without a record, which is counted as a drop. While CAPTURE or the link class is off, the copies follow the counts without records. The buffer's events of codes ``0x10`` to ``0x13``, ``0x20`` to ``0x23`` and ``0x30`` to ``0x33`` are counted but not captured, because the buffer's event port carries no fields for them. A core reset by pin has no source signal and is not captured.

Channel events
''''''''''''''

Every command a channel takes is written into a command table, one 43-bit word per channel and command identifier (two block RAMs): operation, pad, parity, chip enable, block, page, the LLA and the sector. A channel's command and event fields are registered where they enter, with the channel's ``cmd_valid`` and ``cmd_ready`` (``evt_valid`` and ``evt_ready``) as clock enable, so that register keeps the channel's last command and last event until the table takes them, one command and one event a cycle, lowest channel first. The granted command is copied into a second register of its channel while the copies of the other channels are cleared, and the table stage is the OR of the eight copies. It writes the command in the next cycle and, for a program that is not a pad, loads its transfer-started record into a hold of its own. A granted event passes a copy stage of the same kind, which addresses the table. The record and the counter increments are decoded in the next cycle and registered, and that decode register is the hold of the channel event records. Neither the table nor the lookup waits for a hold or for the record FIFO, so a waiting command and a waiting event are each granted in every cycle.

A new transfer-started record replaces a waiting one, and a new event that decodes to a record replaces a waiting channel record. The replaced record is dropped and counted a cycle later, so the command table and the channel counters never wait for a grant or for the SDRAM. Because channel records come after the host and row records in the grant order, a channel record is replaced only when channel events decode in consecutive cycles while a record ahead of it waits, or while the record FIFO is full.

.. list-table:: Channel event records
   :header-rows: 1

   * - Event
     - Record
   * - kind 0 of a program that is not a pad
     - ``0x15``
   * - kind 1 of a pad
     - ``0x24``
   * - kind 1 of another program
     - ``0x16``, bit 0 the status FAIL bit
   * - kind 1 of a read with corrected bits or bit 7 set
     - ``0x34``
   * - any other
     - none

The table assumes that a channel's identifiers in flight are distinct, which the buffer's command identifiers provide. A channel that takes a second command, or reports a second event, before the table has taken its first loses the first. The lookup is sized so that this never happens to events:

* The scheduler takes at most one event a cycle from all channels together, and a channel hands over an event at most every second cycle, because its event register is loaded again only in the cycle after a take.
* The lookup grants one event a cycle, so at most one event waits at any time, and it is granted in the cycle after its handshake. Its channel's register is copied at the end of that cycle, before the channel's next event can be taken.

No queue is therefore needed behind the event registers, and the pending counts of the channel counters take one event a cycle. The scheduler also loads at most one channel command register a cycle, so a command is normally granted in the cycle after its handshake too. Commands that several channels take in the same cycle, because their command registers waited for ``cmd_ready`` together, are granted one a cycle, lowest channel first, and the last of up to eight waits seven cycles. A channel among them that takes its next command within that time loses the first from the table, and events of that identifier are then decoded against the older command.

The ring
--------

The ring holds ``RING_RECORDS`` records (1,572,864 in the prototype, the trace region of the SDRAM) of four 32-bit words at word address ``0x20_0000 + 4 x slot``, word 0 first. The record FIFO crosses records from ``core_clk`` in 512 x 128 bits of block RAM with Gray pointers. The writer reads one record into the RAM's output register and writes its words from there through ``tw_*`` in order, and the next record is read as the last word is taken. The FIFO therefore holds 513 records, 512 in the RAM and one in its output register. It counts whole records in a 3-bit Gray count that crosses to ``core_clk``, where TRACE_WRITTEN adds the steps seen since the previous cycle, and it sets TRACE_WRAPPED when it first passes the end of the ring. A record takes at least four ``sdram_clk`` cycles (40 ns), so the count moves less than once per ``core_clk`` cycle and never wraps between two samples. TRACE_SENT is kept the same way from ``usb_clk``, where a record takes 16 bytes.

The writer and the reader count the records held in the ring, written and not yet read, in one register, and every decision of the reader uses flags registered from it. The reader copies one record at a time into the readout FIFO through ``tr_*``, four reads and then their four answers, whenever READOUT is set and the FIFO has room. In wrap mode the writer may overrun the reader. When the reader is more than ``RING_RECORDS - 16`` records behind, it passes one record each time it is idle, every second ``sdram_clk`` cycle, until it is 32 records behind, and counts the records it passed. The writer adds a record at most every fourth cycle, so the reader gains on it. This happens with READOUT clear too, so the distance stays bounded. Before the next record it reads, the reader puts a records-lost record with that count into the readout stream. Its timestamp is zero and its count saturates at 2^23 - 1. In stop mode the writer waits while the reader is ``RING_RECORDS - 16`` records behind, and CAPTURE stops taking records meanwhile. A record that has been copied to the readout FIFO frees its slot.

An SDRAM reset loses the words the controller had taken but not yet issued. The writer restarts its current record from the first word, and when the previous record ended less than 48 ``sdram_clk`` cycles before the reset, it overwrites that record with a records-lost record of count 1. The reader issues again the reads whose answers had not arrived.

Readout
-------

The packet builder in ``usb_clk`` sends ``0x74``, a count of up to 32 records and the records, whenever READOUT is set and at least one whole record is in the readout FIFO. The readout FIFO is one block RAM of 512 words with Gray pointers. Its read side has two pointers: the hand pointer, which gives the builder its next word, and the sent pointer, which frees a record's four words only when the record's last byte has left on the USB bus. The trace unit follows the bus by parsing the bytes at the pins (responses and packets). A USB reset empties the bridge's send queue and drops the partly sent packet, and the hand pointer returns to the sent pointer, so the builder starts again at the first record not completely on the bus. TRACE_SENT counts ring records completely on the bus, not records-lost markers of the reader.

Resets
------

.. list-table:: State kept over each reset
   :header-rows: 1

   * - Reset
     - Register bus
     - Trace capture
   * - pin
     - cleared
     - everything cleared, ring included
   * - core by register
     - cleared, except the stretchers of reset requests
     - holds, counters and the record FIFO cleared. The ring, its writer and reader, the readout path and TRACE_WRITTEN and TRACE_SENT are kept.
   * - SDRAM
     - kept
     - kept. The writer and reader wait while the controller is not ready and recover as above.
   * - USB
     - kept
     - packet builder, bus parser and markers cleared, the hand pointer back at the first word not sent, the readout FIFO kept
   * - TRACE_CLEAR
     - kept
     - holds and record FIFO, ring writer, reader and readout FIFO cleared

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - ``core_clk``
     - ``sdram_clk``
     - records, 128 bits
     - asynchronous FIFO of 512 entries in four block RAMs, Gray pointers through ``pc_sync``
   * - ``sdram_clk``
     - ``usb_clk``
     - readout words, 33 bits (the last bit marks a records-lost marker of the reader)
     - asynchronous FIFO of 512 entries in one block RAM, Gray pointers through ``pc_sync``, freed by the sent pointer
   * - ``sdram_clk``
     - ``core_clk``
     - records written, added up in TRACE_WRITTEN
     - 3-bit Gray count, two-flop synchronizer
   * - ``usb_clk``
     - ``core_clk``
     - records sent, added up in TRACE_SENT
     - 3-bit Gray count, two-flop synchronizer
   * - ``sdram_clk``
     - ``core_clk``
     - ring full, ring wrapped
     - two-flop synchronizer
   * - ``core_clk``
     - ``sdram_clk``, ``usb_clk``
     - TRACE_CTRL bits STOP_WHEN_FULL and READOUT
     - two-flop synchronizer
   * - any
     - ``sdram_clk``, ``usb_clk``
     - pin reset and TRACE_CLEAR to the ring state, the USB domain reset to the packet builder
     - ``pc_reset_sync``

Ports
-----

.. list-table:: ``reg_bus`` ports, all on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``, ``pin_rst``
     - in
     - clock, core reset, pin reset released on ``core_clk``
   * - ``reg_valid``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - access from the bridge
   * - ``reg_done``, ``reg_status[7:0]``, ``reg_rdata[31:0]``
     - out
     - answer to the bridge
   * - ``link_up``, ``core_ready``, ``flush_busy``, ``buffer_idle``, ``flash_ready``, ``sdram_ready``, ``link_training``
     - in
     - status levels; ``buffer_idle`` is the buffer's, low also while an erase is in flight
   * - ``ack_number``, ``credit_limit``, ``response_next``, ``response_oldest``, ``status_counts``, ``erased_rows[3:0]``
     - in
     - link numbers, the buffer's status word and its Erased rows per group
   * - ``store_taken``, ``load_taken``, ``store_ack``, ``rsp_taken``, ``ingress_valid``
     - in
     - traffic followed by the reset sequencer
   * - ``flush_req``, ``map_flush_req``, ``map_flush_done``, ``credit_hold``, ``link_reset_req``, ``domain_reset_req[4:0]``
     - out, out, in, out, out, out
     - controls
   * - ``idle_interval[31:0]``, ``flush_interval[31:0]``
     - out
     - intervals to the buffer
   * - ``timestamp[47:0]``, ``trace_ctrl[2:0]``, ``trace_mask[7:0]``, ``trace_clear``, ``counters_clear``, ``domain_event``, ``domain_code[2:0]``
     - out
     - to trace capture
   * - ``counter_index[4:0]``, ``counter_value[31:0]``, ``counter_hit``, ``trace_written[31:0]``, ``trace_sent[31:0]``, ``trace_wrapped``
     - out, in, in, in, in, in
     - from trace capture

.. list-table:: ``trace_capture`` ports
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``clk``, ``rst``, ``hard_rst``
     - ``core_clk``
     - clock, core reset, pin reset (asynchronous)
   * - ``timestamp``, ``trace_ctrl``, ``trace_mask``, ``trace_clear``, ``counters_clear``, ``counter_index``, ``counter_value``, ``counter_hit``, ``written_count``, ``sent_count``, ``wrapped``
     - ``core_clk``
     - to and from the register bus
   * - ``req_*``, ``store_ack``, ``rsp_*``, ``response_number``
     - ``core_clk``
     - the buffer's request port, the link's response port and response number, watched
   * - ``cmd_*``, ``evt_*``
     - ``core_clk``
     - the channels' command and event ports, watched
   * - ``link_up``, ``link_clock``, ``link_reset_req``, ``stat_*``, ``ack_number``, ``credit_limit``
     - ``core_clk``
     - host link state and counts
   * - ``domain_event``, ``domain_code``, ``flush_req``, ``flush_busy``, ``open_slots``
     - ``core_clk``
     - control events
   * - ``buffer_events[10:0]``, ``sealed_count[2:0]``
     - ``core_clk``
     - the buffer's counter events
   * - ``sd_clk``, ``sd_ready``, ``tw_*``, ``tr_*``
     - ``sdram_clk``
     - the controller's ready flag and its trace clients
   * - ``usb_clk``, ``usb_rst``, ``trace_valid``, ``trace_ready``, ``trace_byte``, ``trace_last``, ``bus_wr_n``, ``bus_txe_n``, ``bus_data``
     - ``usb_clk``
     - the bridge's trace port and the bytes it puts on the bus

Resources
---------

The figures come from ``scripts/ooc_regbus.sh`` with ``PNR=1`` (run records ooc_regbus and counters_and_clear): ``yosys synth_ecp5 -nowidelut`` of ``reg_bus`` alone, of ``trace_capture`` joined to ``usb_fifo``, and of the two joined to ``sdram_ctrl`` for timing only, then ``nextpnr-ecp5 --out-of-context`` with ``core_clk`` at 73 MHz, ``sdram_clk`` at 133 MHz and ``usb_clk`` at 80 MHz. The register bus figures are of commit 16405bd, and the trace figures are of commit e4e9cbb with every input of the wrapper connected. LUT equivalents count a carry cell as two LUTs and a 16x4 distributed RAM as six.

.. list-table::
   :header-rows: 1

   * - Block
     - Item
     - Result
     - Budget
   * - ``reg_bus``
     - LUT equivalents (yosys), LUT sites (nextpnr)
     - 560, 598
     - 176, the 2,500 of the transaction layer and register bus less the transaction layer's 2,324
   * - ``reg_bus``
     - flip-flops, block RAMs
     - 353, 0
     - 0 block RAMs left
   * - ``reg_bus``
     - ``core_clk`` Fmax, routed
     - 222.4 MHz
     - 73 MHz
   * - trace capture and USB bridge
     - LUT equivalents (yosys), LUT sites (nextpnr)
     - 2,287, 2,397
     - 2,500
   * - trace capture and USB bridge
     - flip-flops, block RAMs
     - 3,139, 8
     - 8 block RAMs
   * - trace capture and USB bridge
     - Fmax of ``core_clk``, ``sdram_clk``, ``usb_clk``, routed
     - 113.5, 157.8, 114.6 MHz
     - 73, 133, 80 MHz
   * - trace capture, USB bridge and SDRAM controller
     - Fmax of ``core_clk``, ``sdram_clk``, ``usb_clk``, routed
     - 105.4, 139.2, 102.4 MHz
     - 73, 133, 80 MHz

The register bus is over its LUT budget, at 560 LUT equivalents against 176. Trace capture with the USB bridge takes 2,397 LUT sites of its 2,500 after packing, with all 8 block RAMs in use, and every clock meets its out-of-context target. The script fails when a wrapper leaves an input unconnected, because yosys then removes the logic behind it and the count comes out low, and when a block's LUT sites exceed its budget. The twelve buffer counters cost 85 LUT equivalents and 77 LUT sites over commit e426ef1, after their pending counts were selected by a one-hot copy of the scan and stepped by a LUT ripple instead of a carry chain. The read multiplexer of the register bus is about 280 of its LUT equivalents for about 390 source bits. A 4-input LUT reduces at most three signals to one, so a multiplexer with one select line per source needs about two thirds of a LUT per source bit (260 here), and the register bus cannot reach its share while it holds these registers. Trace capture avoids that cost at its command table and at its record FIFO. The granted source is copied into a register of its own while the other sources' registers are cleared by their synchronous reset, so an OR of the copies, about a third of a LUT per source bit, replaces the multiplexer. This saved 249 LUT4 for 202 more flip-flops. The USB bridge alone is 205 LUT equivalents. The third block joins trace capture to the SDRAM controller, so that the trace clients' paths through the arbiter are timed as well.

On commit 16405bd the worst ``core_clk`` path of trace capture alone ran from the record FIFO's write pointer through the full flag and the grant into the drop count of a replaced channel record (9.1 ns). Paths behind the boundary registers still have up to about seven LUT levels inside trace capture, and they stay short only while the placer keeps the boundary registers next to their loads, as it does out of context. No whole-design placement of commit 16405bd has been run, so the routed ``core_clk`` figure of trace capture in the full design is not known. On commit e4e9cbb the worst path runs from a pending count through the scan's adder into the counter RAM (8.8 ns). The clock enables of the channel boundary registers are the AND of a channel's valid and ready, which come from the scheduler and the channel's ready stage, and that path is not timed out of context.

Verification
------------

The testbench ``tb/unit/regbus/tb_regbus.sv`` joins the USB chip model, the USB bridge, the register bus, trace capture with a ring of 64 records, and the SDRAM controller, pin layer and SDRAM model. The core's ports are driven by the testbench, and small stand-ins answer the buffer's flush and the map cache's write-back. Every register access goes through the chip model with the byte protocol of the Host interface, and a second monitor parses the trace packets on the USB bus. ``tb/unit/regbus/run.sh`` runs it under Icarus and prints ``N passed, N failed``.

.. list-table:: Testbench phases
   :header-rows: 1

   * - Phase
     - Checks
   * - 1
     - BUSY while the core is in reset, the reset value of every register
   * - 2
     - read back of the writable registers, the interval outputs, status 2 for unaligned and unknown addresses, a write to a read-only register, INJECT with and without DISABLE, TIMESTAMP_HI latched by TIMESTAMP_LO
   * - 3
     - STATUS, SLOTS, ACCUMULATORS, ERASED_ROWS at zero and with both groups set, LINK_NUMBERS, RESPONSE_NUMBERS, LINES_LOST and its clear
   * - 4, 5
     - 39 records of every captured code read back over USB with every field, a store's slot and new version, a load complete from the buffer and the four row records among them, rising timestamps, TRACE_WRITTEN and TRACE_SENT, and the FLUSH, LINK_RESET, FLASH_RESET and SDRAM_RESET actions with their widths. Commands and program status on four channels in one cycle, and two old frames counted in one cycle.
   * - 6
     - every counter: the buffer's event bits pulsed 1 to 15 times in consecutive cycles and 6 and 3 stripes sealed in two cycles, the host, link and channel counters from the earlier phases, COUNTERS_CLEAR
   * - 7
     - an SDRAM reset in mid-traffic (30 records, at most one replaced by a records-lost record), then the SDRAM held in reset: 513 records in the FIFO, one held, 186 dropped, the records-lost record with 186 and TRACE_DROPS. Three commands and events of one channel while the record FIFO is full, all counted in DATA_LINES. Events handed over one a cycle on four channels, with channel 3's next event two cycles after its first, all counted in DATA_LINES.
   * - 8
     - 201 records into the 64-record ring with READOUT clear: a records-lost record whose count and the records after it add up to 201, the newest records in order, TRACE_WRAPPED
   * - 9
     - stop mode: the ring stops at 48 or 49 records, then every record is read out in order without a drop
   * - 10
     - a USB reset while the chip takes no bytes in the middle of a packet: exactly the 41 records once each afterwards. USB_RESET by register: the answer first, the reset 16 cycles long after it, registers kept.
   * - 11
     - a core reset whose drain never ends (a testbench build with a time-out of 6,000 cycles): no time-out while a flash event comes every 4,000 cycles for 20,000 cycles, then the sequence ends after the time-out without a reset, credits and the map cache released, CORE_RESET_TIMEOUT set, registers kept. Then a core reset by register: credits held, no flush while a load is outstanding, flush after its response, map write-back after the buffer drained, core reset after the write-back, 16 cycles, registers back to their reset values with CORE_RESET_TIMEOUT clear, the ring and its records kept
   * - 12
     - a read in the first cycle after the reset of a second register bus, answered in the second cycle, a pin reset clearing the ring, no SDRAM model or USB protocol error

The last run gave ``7024 passed, 0 failed`` on commit f8ae610 (run record counters_and_clear). ``run.sh --break`` plants fourteen faults in copies of the RTL. Two of them, a reset sequence that ends at its time-out without setting CORE_RESET_TIMEOUT and a load record that never carries the complete bit, were each caught by one failed check when run alone (run record trace). The other twelve are a USB reset resuming after the records handed to the bridge, a ring count that never drops a record read out, a record FIFO output that never empties, a reset sequence that does not wait for outstanding loads, a counter read from the wrong entry, an unaligned address answered as a register, a reader that keeps passing records below 32 behind the writer, a link count visit that forgets the value it added, the stripes sealed in one cycle counted as one, an owed link record stepping its copy by two, only the lowest channel's event kept when several arrive in one cycle, and a transfer record never held. On commit 16405bd the counter read from the wrong entry (2 checks failed) and the stripes sealed in one cycle counted as one (1 failed) were caught. The other ten were last run on commit e426ef1, where nine were caught through failed checks (between 2 and 549) and the record FIFO output that never empties had not finished after 18 minutes and is not counted as caught. The testbench was not built under Verilator. Of the top-level cases under Verilator, ``registers_counters`` (14 passed), ``registers_access`` (14 passed), ``trace_readout`` (19 passed), ``smoke`` (14 passed) and ``short_mixed`` (14 passed) pass on commit 16405bd. ``registers_counters`` failed on commit 35eb7f7 on ROW_ERASES and REBUILDS only. The design follows the specification in both, so the reference model was changed: a load now reads an uncorrectable sector twice before its rebuild there too, and the case starts its counters after the erases that follow power-up.
