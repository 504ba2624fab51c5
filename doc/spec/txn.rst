Transaction layer
=================

The transaction layer (``rtl/core/txn_layer.v``) sits between the ingress bridge and the combining buffer in ``core_clk``. It reads request frames from the ingress bridge, sends stores and loads in link order through the buffer's single request port, reports each request complete in that order, and holds up to 32 loads while their data is gathered. A load is answered from its buffer snapshot alone when the snapshot has all 64 bytes. Otherwise the layer asks the buffer for a flash read of the chunk and merges the snapshot over the flash data. Responses leave in the order the loads finish, with the tag the host gave.

Request path
------------

Ingress beats are taken as soon as they arrive, while there is room in two small queues: a store data queue of 16 beats and a request header queue of four entries. A header holds the operation, the chunk address and either the 64-bit byte mask of a store or the tag of a load. The chunk address of a store is spread over the fragments of its first three beats, and the mask of a masked store comes in its fifth beat, so a header is queued only when its frame's last beat has been read. Unknown frame types are read and dropped.

The dispatcher sends the oldest header to the buffer. A store goes out as four beats with the mask bits of each beat, and a load as one beat. A load waits while its tag is still in use, while the snapshot landing queue could not take four more beats, or while the completion queue is full. These conditions only clear while a load waits, so ``req_valid`` never falls before its transfer. A store needs nothing beyond its queued beats. At one beat per cycle a full store takes four cycles, which is 880 MB/s at 55 MHz against the link's 400 MB/s.

Completion order
----------------

Every request sent enters a 16-entry completion queue that records whether it is a load. The head completes, and ``req_done`` pulses, when it is a load or when an unmatched ``store_ack`` has arrived. So a load never completes ahead of an earlier store, and ``req_done`` counts requests in link order as the host link needs for its acknowledged number.

Load table and load RAM
-----------------------

The load table has one entry per tag, so tag ``t`` of the load beat is also the table index. An entry holds a busy bit, a lost bit, a flag that the load used flash, and the chunk address in a 32 x 26 distributed RAM. The data sits in the load RAM, one ``pc_ram_2p`` of 512 words of 72 bits (two block RAMs). The upper address bit chooses the half.

.. list-table:: Load RAM word address
   :header-rows: 1

   * - Bits
     - Field
   * - 8
     - 0 snapshot half, 1 flash half
   * - 7:3
     - tag
   * - 2:1
     - beat of the chunk
   * - 0
     - low or high 8 bytes of the beat

A snapshot word holds eight data bytes in bits 63:0 and their valid bits in bits 71:64. A flash word holds eight bytes. The merge is done when the response is read, so snapshot and flash data can be written in any order.

Landing and writing
-------------------

Snapshot beats and flash read beats arrive without flow control, and the RAM write port takes 72 bits a cycle. Each stream therefore lands in its own queue, and the write port serves them in this order:

1. the low half of a flash read beat in the cycle it arrives,
2. the queued high half of a flash read beat (queue of ``4 x FR_MAX`` entries),
3. a snapshot beat from its 16-entry queue, in two cycles.

A load is sent only when its four snapshot beats are sure to fit, because the layer reserves four entries of the snapshot queue at dispatch and releases one for each beat written. A flash read is requested only while fewer than ``FR_MAX`` (4) reads are outstanding, and a read stops counting only when its last high half has been written, so the high-half queue of 16 entries never overflows.

When the fourth beat of a snapshot is written, the load is classified. If all 64 valid bits were set it is finished. Otherwise its tag goes to the flash read queue, and one held request at a time is offered on ``fr_*``. The load is finished when the high half of its flash beat with ``frd_last`` has been written. A flash beat with status 2 (lost) sets the entry's lost bit, and the response then carries status 1.

.. list-table:: Write port states
   :header-rows: 1

   * - State
     - Writes
     - Next
   * - snapshot low
     - bytes 7:0 of the head snapshot beat, when no flash data is waiting
     - snapshot high
   * - snapshot high
     - bytes 15:8 of the head beat, then pops it
     - snapshot low
   * - any
     - a flash low half on arrival, else a flash high half
     - unchanged

Response path
-------------

Finished tags enter a 32-entry queue in the order they finish. The reader takes one tag at a time and reads each beat as two snapshot words, preceded by two flash words for a load that used flash, and merges byte by byte. The snapshot high word always comes last, so the merge needs no selection by load kind: a complete snapshot has every valid bit set and ignores the flash words. Beats collect in a two-beat output buffer. The first read of a beat is issued only when the buffer and the beat being assembled leave room, so no beat is ever dropped. The chunk address is read from the table when a load starts and travels with its beats.

.. list-table:: Reader states per beat
   :header-rows: 1

   * - Phase
     - RAM word read
     - Issued when
   * - 0
     - flash low, or snapshot low for a complete snapshot
     - output buffer plus beats in assembly below two
   * - 1
     - flash high, or snapshot high for a complete snapshot
     - next cycle
   * - 2
     - snapshot low (loads that used flash)
     - next cycle
   * - 3
     - snapshot high (loads that used flash)
     - next cycle

A response takes 8 cycles when the snapshot was complete and 16 cycles when flash was used. A load response frame takes 160 ns on the link, or 8.8 cycles of ``core_clk``, so the layer keeps up with the link for complete snapshots. Loads that used flash are limited by the flash anyway (one 1 KB sector per chunk). When the last beat of a response is taken, the tag's busy bit clears and the tag can be used again.

Tags
----

The host must not reuse a tag before its response has arrived (Host interface, section Outcomes). If it does, the second load waits at the head of the header queue until the first is answered, and the requests behind it wait too. Both are answered, in link order.

Ports
-----

All ports are on ``core_clk``. The port list is the one in the Unit interfaces, sections Link to transaction layer and Transaction layer to buffer, and nothing is added.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk`` and the core reset
   * - ``ing_valid``, ``ing_beat[143:0]``, ``ing_pop``
     - in, in, out
     - ingress bridge read side, first word falls through
   * - ``req_done``
     - out
     - one request complete, in link order
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[127:0]``, ``rsp_last``, ``rsp_tag[4:0]``, ``rsp_status[7:0]``, ``rsp_chunk[25:0]``
     - out, in, out
     - load response beats, status 0 good, 1 data lost
   * - ``req_valid``, ``req_ready``, ``req_op``, ``req_chunk[25:0]``, ``req_tag[4:0]``, ``req_beat[1:0]``, ``req_data[127:0]``, ``req_mask[15:0]``, ``req_last``
     - out, in, out
     - request beats to the buffer
   * - ``store_ack``
     - in
     - a store written into the buffer
   * - ``snap_valid``, ``snap_tag[4:0]``, ``snap_beat[1:0]``, ``snap_data[127:0]``, ``snap_bytes[15:0]``
     - in
     - snapshot beats, four per load, in load order
   * - ``fr_valid``, ``fr_ready``, ``fr_chunk[25:0]``, ``fr_tag[4:0]``
     - out, in, out
     - flash read request for a load
   * - ``frd_valid``, ``frd_tag[4:0]``, ``frd_beat[1:0]``, ``frd_data[127:0]``, ``frd_status[1:0]``, ``frd_last``
     - in
     - flash read beats, ``frd_last`` on the last beat of a chunk

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``FR_MAX``
     - 4
     - flash reads outstanding at most, sets the high-half queue to ``4 x FR_MAX`` entries. Four reads keep four channels busy with loads, about 87,000 chunks/s at 46 us per sector read.

The layer counts snapshot beats itself and marks every fourth one as the last of its load, so the four beats of a snapshot must not be interleaved with another load's. The beats of one flash read may come in any order as long as the beat with ``frd_last`` comes last.

Reset and clocks
----------------

The layer runs on ``core_clk`` alone and has no clock crossing. The core reset empties every queue and frees every tag. ``ing_pop`` is held low while ``rst`` is high, so no ingress beat is taken in reset, and every valid output is low from the start of the reset. A request waiting in the ingress bridge is taken in the first cycle after the reset ends.

The layer takes a frame from the ingress bridge before the buffer has accepted it, because a store's chunk address is complete only in its third beat. At most four stores (16 beats) and four headers are held this way, and they complete as soon as the buffer takes them.

Resources and timing
--------------------

The figures below come from the out-of-context run of ``scripts/ooc_txnmap.sh`` (run record ooc_txnmap), placed and routed alone at 73 MHz. The layer leaves 176 LUTs of the shared budget, which is less than a register bus needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Budget
   * - LUTs (nextpnr TRELLIS_COMB)
     - 2,324
     - 2,500 with the register bus
   * - flip-flops
     - 872
     -
   * - block RAMs
     - 2
     - 2 with the register bus
   * - ``core_clk`` Fmax
     - 124.4 MHz (routed)
     - 73 MHz

Verification
------------

The testbench ``tb/unit/txnmap/tb_txn_layer.sv`` drives the ingress bridge with stores, masked stores and loads to 48 chunks and models the buffer: it applies stores at their dispatch, acknowledges them after random delays, answers loads with a snapshot of its buffered bytes, evicts chunks to its flash copy at random, and returns flash reads in random order of tags and beats, some with status lost. It checks every dispatched beat against the link order, the order of ``req_done``, the flash read chunk, and every response against the merged reference. Its four phases run without stalls, with random stalls on every port, with a core reset in mid-traffic followed by a request in the first cycle after it, and with slow flash reads that fill the table to 32 loads.
