Combining buffer, stripe builder and victim selector
====================================================

``buffer_core`` (``rtl/core/buffer``) takes stores and loads from the transaction layer, merges stores into line slots, folds every change into its stripe's parity accumulator, chooses lines to close and programs data, parity and pad lines on the eight channels. It also serves the flash reads of loads and the fill reads of lines that are closed with missing bytes. Everything runs on ``core_clk``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Unit
     - Contents
   * - ``buffer_front``
     - combining buffer
     - input and tag stage, 16-entry tag CAM and slot table, store and load pipeline, fill counts, idle counters
   * - ``buffer_banks``
     - combining buffer
     - the slot memory (two ``pc_ram_2p`` of 8192 x 64 with 8 byte enables each, addressed {slot, beat}, each built from 32 block RAMs of 8192 x 2), byte-valid map (8 ``pc_ram_2p`` of 1024 x 17, 8 block RAMs), the registered read and write ports
   * - ``buffer_stripe``
     - stripe builder
     - six accumulators and the rebuild scratch (one ``pc_ram_2p`` of 4096 x 128 with 16 byte enables, addressed {accumulator, beat}, 32 block RAMs of 4096 x 4), fold read-modify-write, parity read-out, zeroing
   * - ``buffer_select``
     - victim selector
     - scan of every slot from registered state, priorities 1, 3 and 4, sealing
   * - ``buffer_sched``
     - eviction scheduler
     - stripe table, row pointers, die order, allocation offer, program issue, transfers, events, pending-program table, accumulator release, the reclaim walk; the row manager ``buffer_rows`` (row table, erase slots, the choice of the reclaimed row)
   * - ``buffer_reads``
     - eviction scheduler
     - fill engines, flash reads of loads, the rebuild engine, the map port

The ports are those of the Unit interfaces, sections Transaction layer to buffer, Buffer to map cache and Buffer to ONFI channel, with the additions listed there for the buffer.

Slot banks and the byte-valid map
---------------------------------

Slot ``s`` lives on die ``s mod 16`` (``{group, channel}``), so with ``LINES_PER_DIE`` = 2 slots 16 to 31 are the second line of each die. Beat ``b`` of a slot (0 to 511) is beat ``b`` of the line.

The byte-valid map holds, for each beat of each slot, 16 valid bits and a generation bit. Slots ``2p`` and ``2p+1`` share one block RAM of 1024 x 18 bits. A slot flips its generation bit when it is allocated, and an entry whose generation bit differs from the slot's reads as sixteen invalid bytes. A new line therefore starts empty without clearing 512 entries. This needs every entry of a slot to be written in each generation, which holds because a slot becomes Ready only when every sector is either complete from stores (all 64 of its beats written with sixteen valid bits) or rewritten beat by beat by its fill, zero fill included. The core testbench checks the invariant on every slot as it becomes Ready. After reset the map is written with generation 0 and no valid byte (1,024 cycles) and every accumulator is zeroed (3,584 cycles), and ``core_ready`` rises when both are done.

The slot memory has one line write a cycle and one line read a cycle. It is built as two halves of 64 bits, and its read bus register takes every bit straight from a block RAM, so no multiplexer sits between the slots and the bus.

Every address and enable of the slot memory and the byte-valid map comes from a flip-flop. A requester states its request a cycle before the RAM acts on it, and the banks register the choice between requesters. Each half of the slot memory has its own copy of the address and enable registers, so none of them drives more than 32 block RAMs. The copies carry ``keep``, because Yosys merges equal flip-flops otherwise.

.. list-table:: Bank ports and their order
   :header-rows: 1

   * - Port
     - First
     - Otherwise
   * - byte-valid write
     - store, requested at S4 and written at S5
     - fill write, requested a cycle ahead and only when the front will then write neither port and read neither the valid bits nor the line of that slot
   * - line write
     - store at S6, with the mask as byte enables
     - fill write, in the same cycle as its valid bits
   * - line read
     - front read (overlap or load), requested at S4 and read at S5
     - transfer beat to a channel, data three cycles after the grant
   * - byte-valid read, per slot pair
     - front read, requested at S1 and read at S2
     - fill scan and fill merge on another pair, data three cycles after the request

The front's valid bits come two cycles after the request. The fill engines' valid bits pass a further register after the pair multiplexer, because their scan and merge decisions are deeper than the front's. Line data is on the read bus three cycles after its request.

A read of an address written in the same cycle is undefined in the wrapper cell. The fill write therefore waits while the front reads the slot it writes, and the front's own timing keeps its reads off its writes (see Store and load pipeline).

Store and load pipeline
-----------------------

A request beat goes through an input register (T1), the tag stage (T2) and seven stages, S1 to S7. When T1 cannot take a beat, the beat waits in a skid register ahead of T1, so ``req_ready`` comes from that register alone and the tag stage's decisions do not reach the transaction layer in the same cycle. A beat enters T1 straight from the port when T1 is free, so the skid register adds no latency. A store is four beats and a load becomes four or eight micro-ops, one for each beat of the older version and of the Open version. Every RAM request is made from stage registers a cycle before the RAM acts on it, so each access takes a request stage and an access stage.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Store beat
     - Load micro-op
   * - T1
     - input register; the LLA is compared with the 16 tags, and the Open version is found
     - the LLA compare; the Open and the older version are found
   * - T2, tag stage
     - first beat: merge into the Open version, or allocate a new one; a close takes effect here
     - one micro-op a cycle, older version before Open version for each beat
   * - S1
     - byte-valid read request
     - byte-valid read request
   * - S2
     - byte-valid read
     - byte-valid read
   * - S3
     - valid bytes of this generation and their overlap with the mask
     - valid bytes
   * - S4
     - line read request, only on an overlap; byte-valid write request; fill count on the fourth beat
     - line read request
   * - S5
     - line read; byte-valid write
     - line read
   * - S6
     - line write with the mask as byte enables
     -
   * - S7
     - change to fold: new XOR old where old is valid, new elsewhere, zero outside the mask; ``store_ack`` on the fourth beat
     - older version held; the Open version merged over it into a snapshot beat
   * - out
     - fold request to the stripe builder
     - ``snap_valid``; after the fourth beat, the map read of an incomplete snapshot is queued

The banks register the line read request and the read bus, so a line read requested at S4 is seen at S7. ``store_ack`` is registered from the fourth beat at S6 and is high while that beat is at S7, after its bytes are written. In the cycle table below, micro-op ``m`` is at T2 in cycle ``m + 1`` and at stage ``Sk`` in cycle ``m + 1 + k``. It shows a store followed by a load of the same chunk, with no stall:

.. list-table:: Cycle table
   :header-rows: 1

   * - Cycle
     - T2
     - S1
     - S2
     - S3
     - S4
     - S5
     - S6
     - S7
   * - 1
     - store beat 0
     -
     -
     -
     -
     -
     -
     -
   * - 2
     - store beat 1
     - store beat 0
     -
     -
     -
     -
     -
     -
   * - 4
     - store beat 3
     - store beat 2
     - store beat 1
     - store beat 0
     -
     -
     -
     -
   * - 5
     - load beat 0
     - store beat 3
     - store beat 2
     - store beat 1
     - store beat 0
     -
     -
     -
   * - 6
     - load beat 1
     - load beat 0
     - store beat 3
     - store beat 2
     - store beat 1
     - store beat 0 writes valid bits
     -
     -
   * - 7
     - load beat 2
     - load beat 1
     - load beat 0 reads valid bits
     - store beat 3
     - store beat 2
     - store beat 1
     - store beat 0 writes bytes
     -
   * - 8
     - load beat 3
     - load beat 2
     - load beat 1
     - load beat 0
     - store beat 3
     - store beat 2
     - store beat 1
     - store beat 0 folds
   * - 9
     -
     - load beat 3
     - load beat 2
     - load beat 1
     - load beat 0
     - store beat 3
     - store beat 2
     - store beat 1
   * - 10
     -
     -
     - load beat 3
     - load beat 2
     - load beat 1
     - load beat 0 reads the line
     - store beat 3
     - store beat 2
   * - 11
     -
     -
     -
     - load beat 3
     - load beat 2
     - load beat 1
     - load beat 0
     - store beat 3, ``store_ack``
   * - 12
     -
     -
     -
     -
     - load beat 3
     - load beat 2
     - load beat 1
     - load beat 0 merged

Two micro-ops that touch the same beat of the same slot are at least four cycles apart, because a store has four beats and a load starts after the request before it. The later one reads the byte-valid map at S2 at least one cycle after the earlier one wrote it at S5, and reads the line at S5 at least three cycles after the earlier one's bytes were written at S6. A store reads its own old line at S5 and writes it at S6. The pipeline therefore needs no bypass and never stalls after T2. The snapshot a load takes in S1 to S7 holds exactly the stores before it, which is what the pipeline model checks with a tag-stage snapshot and a write-stage bypass. A store waits only at T2, for an allocation.

The old bytes of a store are read from the line only when the byte-valid bits show an overlap. The overlap is found at S3 and registered, and the read is requested at S4. The fill count of a slot counts the chunks that a store turns fully valid (0 to 128).

Slot states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Next
   * - Free
     - a store takes the allocation offer at T2, or a copy takes it beside the tag stage
     - Open, or Closed for a copy
   * - Open
     - a close takes effect at T2
     - Closed
   * - Closed
     - no store of the slot is left in T2, S1 to S7 or the fold register
     - Ready if the fill count is 128, else Filling
   * - Filling
     - the fill engine has written and folded every missing byte
     - Ready
   * - Ready
     - the scheduler issues its program
     - Programming
   * - Programming
     - the map swap of its line has been answered (for a walk stripe's line, once the whole stripe has passed), and the loads that read the map before a move of the line have answered
     - Free, or Kept if a flash reset cut its program before its data reached the die
   * - Programming, in a walk stripe given up
     - every program of the stripe has ended
     - Free for a copy, Kept for a line placed in place
   * - Kept
     - a walk stripe takes the line in place
     - Closed
   * - Kept
     - a newer program of its LLA has passed, and the line has been folded out of its stripe or the stripe has been released
     - Free

Ready is the specification's Closed state once the fill is done. A line whose LLA was never written also goes through Filling: the fill engine writes zeros into its missing bytes, so every byte is valid when the transfer starts and goes out as written.

Close barrier
'''''''''''''

The selector's close takes effect at T2. A store's Open version is found at T1, so a close of a slot waits while the first beat of a store to that LLA is at T2 or about to move there from T1, and the store then lands in the line. While T2 holds a request that waits for a slot or an accumulator, the close takes effect instead and any first beat of a store at T1 stays there for that cycle, whatever its LLA, so a matching one finds the line Closed and allocates a new version. Holding every first beat keeps the LLA compare off the move from T1. The waiting request may need exactly this close (priority 3a), and a close held for the beat behind it would never take effect. A close therefore waits only for requests that leave T2 by themselves. Stores already past T2, including the three later beats of a store whose first beat passed, finish into the closed line. The slot stays Closed, and no fill, scan or transfer starts, until none of them is left in the pipeline or in the fold register. The core testbench checks this on every slot. The stripe builder's own fold stages are covered by its busy flags, which mark an accumulator from the cycle a fold is taken until its write, and which the scheduler checks before it reads out a parity line.

Versions
''''''''

When a store allocates a new Open version, its version flag is set if an older version of the LLA is in a slot (Closed, Filling, Ready, or Programming without a pass) or in the pending-program table. The table is searched at allocation by a walk of two entries a cycle over 16 cycles, while the store waits at T2. A program pass broadcasts its LLA, and every slot with that LLA clears its flag (and a Programming slot notes that its line has passed). A pass during the walk clears its result. The selector never closes a line with the flag set.

The T1 compare sees the slot table as it was before the clock edge, so a slot that T2 allocates in the cycle a request moves from T1 to T2 still shows its former LLA and state. The request therefore takes that slot as T2 leaves it: matched only if the LLA is its own, and Open or Closed as allocated. Without this, a store that follows a staged line can take the slot of its own older version, freed and reused by the staged line for another LLA, as an older version that still waits, and set a version flag that no pass clears. Its Open version then never closes.

An older version that still waits for its die (Closed, Filling or Ready), or is Programming without a pass, also bounds the new one: it may not join a stripe of the same group that is older than the older version's stripe. Otherwise the older line would wait on its die for that stripe's parity, which would wait for the new line, which waits for the older one to pass. A line of a walk stripe passes only when its whole stripe has, whose positions on other dies can wait behind an older stripe, so a Programming line bounds the new one too.

Load snapshot
'''''''''''''

A load reads, for each of its four beats, the older version first and then the Open version, and merges the Open bytes over the older ones. Without an older version it takes four micro-ops. The two slots are found at T1 and held for the whole load, because a close or a release may change the slot states while the load is still issuing micro-ops (an early version that looked the states up in every cycle lost a beat when a close came in the middle, seed 4 of the core testbench). Only T2 allocates, so neither slot can be given to another LLA meanwhile. A load whose 64 bytes are not all valid queues a map read of its LLA in request order. Map reads of loads go to the map port ahead of swaps, so no swap caused by a later store can come before it. The entry waits in a table by tag until the transaction layer asks for the flash read.

Against the pipeline model
''''''''''''''''''''''''''

The rules that the pipeline model forced (Protocol models, section Rules the models forced) hold as follows. A load needs no write-stage bypass (rule 10), because it reads the byte-valid map and the line at S2 and S5, after every store before it has written them at S5 and S6. A line allocated at T2 is found by the next store's lookup (rule 11), because the next first beat reaches T1 only after the allocating store's three later beats. Rules 12, 13 and 16 are the close barrier, the fill merge by the valid bits at write time, and the floor. The map entry of a line moves when the channel reports its data and confirm with the die (kind 0 event), and the slot is freed when that swap is answered; rule 18 moves it at the start of the transfer instead. Both keep the slot until the map points to the new copy, and a load never reads the map for a version that is in Programming, whose 64 bytes are all valid. Rules 14, 15 and 17 concern rebuilds: a rebuild reads the accumulator only with no fold into it in flight (see Rebuilds), and a failed line is merged into the Open version of its LLA instead of being staged beside it.

Stripes, allocation and page reservation
----------------------------------------

The scheduler keeps up to six stripes, one per accumulator. A stripe holds its group, row position (block and page), a sequence number in its group, the positions taken by data lines, the positions issued, and whether it is still open for members.

.. list-table:: Allocation
   :header-rows: 1

   * - Step
     - Rule
   * - offer
     - the oldest open stripe with an unreserved data position on a die that has a Free slot, lowest channel first; with ``LINES_PER_DIE`` = 1 the position must also be the die's next page. A walk stripe is offered only to a reclaim copy. The stripes that can take a member are registered, and the choice is registered again as the offer, which is withheld for two cycles after a take or a seal of its stripe. A store takes it only after its walk of the pending-program table (16 cycles), so the offer always reflects the store's floor.
   * - floor
     - a store whose LLA has an older version still waiting for its die, or Programming without a pass, skips the stripes of that group older than the older version's stripe
   * - new stripe
     - when a store waits and no stripe offers a position: only a group whose current row is erased, which has a Free slot at a data position of its next row, and which has no erase slot Erasing unless the other group has one too, then the group with fewer stripes whose parity has not yet been sent, ties to the group not used last. A store, a staged line or a reclaim copy opens one only while fewer than five stripes are active besides the walk stripes of a copy forward, held ones included, so one accumulator always stays free for a walk (see Programs cut by a flash reset). While a walk stripe takes copies, these stripes open only in the other group. The choice is registered, and a new stripe is followed by three cycles without another.
   * - row pointer
     - each new stripe takes its group's next page. After the last page of a row the pointer moves to a row that the row manager has erased, and the group takes no stripe until there is one. Group 1 starts at page ``PAGES``/2 of its first row. The parity position is channel ``page mod 8``.
   * - sealing
     - seven data lines taken, a seal from the selector, or a flush; a walk stripe as in Programs cut by a flash reset

Each die issues the positions of its group's stripes in sequence order (data, parity or pad), so a Closed line waits only for its own die (the next-page test at transfer). A die's next stripe is the one whose sequence number matches the die's and which has not issued its position there, because a stripe held long for a walk can share its four-bit number with a stripe sixteen newer.

Stripe builder
--------------

A fold is a 128-bit read-modify-write of one accumulator beat in four cycles: the registered read request, the read, the registered read bus, and the write of old XOR change. Every address and enable of the accumulator RAM comes from a flip-flop, so the write's address and byte enables are chosen a cycle ahead, while the read bus is loaded. A fold of the same beat in either of the two cycles after another takes the value that one wrote from a forwarding register instead of the RAM, because its own read came no later than that write. Front folds (from S7) are always taken. Fill folds wait for a cycle without one. The accumulators share one read bus: folds first, then the parity read-out of the scheduler, whose data comes three cycles after the grant. A fold writes only the bytes its change touches.

After the stripe's parity passes, every position is issued, every program of the stripe has ended and a copy forward that it needs has ended (see Program failures and Programs cut by a flash reset), the scheduler releases the stripe and the accumulator is zeroed in cycles in which no fold write is chosen, which takes at least 512 cycles. A zeroing counts a beat when its write is chosen. A fold into the accumulator being zeroed, or one whose write is not yet chosen when the zeroing starts, is dropped. A fold whose write is chosen in the cycle the zeroing starts lands before the first zero write and is cleared with the rest, so the accumulator reads zero when the zeroing ends. After reset all seven are zeroed one after the other before ``core_ready`` rises.

A released accumulator takes no new stripe until every parity and pad program of its last stripe has its status. The status event of such a program names only the channel and the accumulator, and the scheduler finds its die by the accumulator's group, which a new stripe of the other group would change. A pad can finish after the parity has passed, so without the wait its status would count against the other group's die, and that die would keep two programs without status and never issue again.

Victim selector
---------------

The selector registers all its inputs and decides from them in the next cycles, so it sees the state of one cycle earlier, and it closes at most one line a cycle. T2 checks again that the line is Open and has no older version.

.. list-table:: Registered inputs
   :header-rows: 1

   * - Input
     - Per
   * - Open, full (fill count 128), version flag, die turn, idle, flush interval, flush request
     - slot
   * - fill count, stripe
     - slot
   * - open for members, idle, age order (6 x 6 bits)
     - stripe
   * - a store waits with no offer and no stripe possible, something drains, flush
     - buffer

.. list-table:: Priorities
   :header-rows: 1

   * - Priority
     - Close
   * - 1
     - a full Open line at its die's turn (its stripe is the die's next row)
   * - 3a
     - a store waits and nothing drains: in the oldest stripe that has a closable line or is still open with no Open line, close its fullest line, or seal it if it has none
   * - 3b
     - the only Open line of the oldest stripe that is open or has Open lines, untouched for the idle interval (the slot's count restarts with every store to the line and stops while a store waits for a slot or an accumulator)
   * - 4
     - an Open line untouched for the flush interval (counted as for 3b), or Open when a flush was asked
   * - seal
     - the oldest open stripe with no Open line, no join and no store to any slot for the idle interval (every store clears the idle count of every stripe, and the count stops while a store waits for a slot or an accumulator); every open stripe at a flush

Priority 2, the parity line of a stripe whose data lines are all final, is the scheduler's.

Something drains when a slot is Closed, Filling or Ready at its die's turn, a slot is Programming (not in a walk stripe), a sealed stripe with no unfinished member has its parity issued or next on its die, or an erase is on a die or free to be given to one. An erase that waits for a line that an active stripe still owes its die does not count, because that line may be Open and need this close. A Closed line that waits behind an earlier parity page of a stripe with Open lines does not count, because it cannot move until a close, and counting it would hold the store forever. The reference model makes the same exception. A Filling line that waits for a rebuild, and the lines and parity line of a stripe frozen for a rebuild, do not count either, because the freeze waits for the stripe's Open lines to close, and such a line can wait for an older version that only a close or seal by priority 3a lets through. A walk stripe's Programming lines wait for the whole stripe to pass, which can wait for a close, so they do not count.

The selector works in five registered stages: its inputs; the per-slot wishes and the per-stripe facts (Open, closable, one Open line); the stripes each priority works on and their slots; and the two halves of a comparison tree that finds the fullest line. Slots ``s`` and ``s + SLOTS/2`` share one leaf of the comparison tree, the lower slot first, because they sit on one channel (or one die with two lines per die) and so are never in one stripe. A close therefore comes five cycles after the state it was decided from, and T2 ignores a close of a slot that is no longer Open or has an older version.

Eviction scheduler
------------------

Program issue
'''''''''''''

The issue logic looks at one channel a cycle and at both of its dies, and registers what it found twice (the state of both dies, then the chosen die with its row and LLA) before it issues. Only an issue on the channel can make its die unready meanwhile, and the channel is scanned again eight cycles later. A die's next item is the position of the stripe whose sequence number equals the die's next one. It can go when the die has fewer than two programs without status and:

* a data line: its slot is Ready, and the channel's part of the pending-program table has an entry free;
* the parity line: the stripe is sealed, no member is Open, Closed or Filling, and no fold into the accumulator is in flight;
* a pad: the stripe is sealed and the position has no line.

When both dies can go, they alternate. A read command from the read engines goes first, and a program is issued only to a channel with no command waiting and no transfer in progress, so the write beats of one program never interleave with another. One command is issued a cycle, into the channel's command register, which holds it until ``cmd_ready``. Every program uses cache program (``cmd_cache`` set), the spare word carries the LLA with the pad and parity bits and the 32-bit write sequence number.

Transfers
'''''''''

Each channel with a program in progress has a read pointer and a beat counter. One beat a cycle is chosen, round robin, into a request register, for a channel with no beat in flight whose output register is free or being taken. The request then waits for its read bus, the slot banks' or the accumulators'. Both register the read request and the read bus, so the beat arrives three cycles after the grant and is loaded into the channel's own 128-bit output register (``wdata``), which the channel takes with ``wdata_ready``. Rebuild beats arrive into the rebuild engine's output register in the same way. The load enables of these registers are flip-flops set a cycle ahead, four copies each, one per quarter of the bits. The 512th beat taken ends the transfer.

Events and the pending-program table
''''''''''''''''''''''''''''''''''''

One event is taken a cycle into a register and acted on in the next. For a data line, kind 0 queues a map swap of its LLA to the new location, followed by a reverse-map write, and the swap's answer frees the slot. A kind 0 event with the cut bit queues nothing (see Programs cut by a flash reset). Kind 1 counts down the die's programs, broadcasts the LLA for the version rule and frees the table entry once the swap has also been answered. For a parity line, kind 0 marks the parity sent and kind 1 ends it. Read events go to the read engines.

A parity or pad line's reverse word is queued when the line is issued to its channel: bit 30 set for a parity line, zero for a pad line. The queue (``reverse_words``, 32 entries of the physical line and the parity bit) is served by the map port after the swaps and before the fill map reads, as a reverse write with no answer. A word that finds the queue full is dropped, because reclaim never reads these words, and the scheduler counts as idle only with the queue empty.

Program failures
''''''''''''''''

A data line whose kind 1 event has fail set keeps its pending-program entry, so a store to its LLA still finds an older version. The scheduler queues a swap that writes the same map entry with the degraded bit (its answer frees nothing and no reverse word follows it) and puts the line's entry in the failure queue, which has one place for each entry of the pending-program table. Once the line's own swap is answered and its slot freed (or kept, see Programs cut by a flash reset), the head of that queue releases its table entry with a pass broadcast marked failed, in a cycle without an ordinary pass. The broadcast clears the version flag of a newer Open version and the answer of a table walk under way, as a pass does, but marks no Kept slot passed. The newer version then closes as usual, and its fill reads the degraded entry and rebuilds the bytes of the failed line that it lacks. No version flag and no table entry therefore waits for the failed line to be staged again.

The failed line's LLA then goes to the restage queue, which has 64 entries. A line that finds it full is not staged again and stays degraded in its stripe until a newer version, a copy forward or a reclaim moves it. A simulation reports an error when that happens. The tag stage takes the head of the queue as a request of its own, between two requests, and looks the LLA up like a store:

* If the LLA has an Open version without its version flag, that version is marked for a flush close.
* If it has any other version in a slot, or an entry in the pending-program table, the line is dropped, because that version takes its bytes from the degraded entry or from a newer map entry.
* Otherwise the line is staged: it takes the allocation offer like a store, but its slot goes straight to Closed with no valid byte. Its fill reads the map entry, degraded or newer, and rebuilds or reads the whole line, and the staged line is the older version of its LLA until it passes.

The tag stage's answer (``stage_done``) pops the queue, and the tag stage takes the next staged line only from the cycle after it, when the offer shows the new head. A line taken again in the cycle of the answer would be staged twice, and the line behind it would be popped unstaged.

A parity line whose kind 1 event has fail set keeps its stripe, with the accumulator, active. Once every position of the stripe is issued and every data line of it has its map swap answered, the reclaim walk (see Reclaim) reads the reverse word and the forward entry of each data position of that one row position, and hands every live LLA on as a copy, placed beside the tag stage (see Programs cut by a flash reset). A copy takes an empty slot that goes straight to Closed and is filled from flash, closes the LLA's Open version, or is dropped when an older version of the LLA is in flight. When the copies' slots have been freed by their swaps, or kept because a flash reset cut their programs, the walk reads the row position again after 1,024 cycles, and repeats this until it finds no live line. Only then is the stripe released and its accumulator zeroed. Until then a rebuild of a member finds the stripe held and takes the parity from the accumulator, not from the failed page. A load that read its map entry before the copies' swaps may still hold an entry in the stripe, and its reads can be uncorrectable after the walk's end. The walk's end therefore starts a drain, and the stripe is released only when every load that asked for a map read before it has answered. Each such load is counted in one of two generations by the generation current when it asks. A drain flips the generation and waits until the old one has no load left, so loads that arrive later do not delay the release. A drain asked while another runs flips again when the first ends. A failed stripe goes ahead of a waiting reclaim, and cuts in on a reclaim walk that waits for a copy or for its copies' slots, because a reclaim copy can wait for an accumulator that only the walk frees. The row manager walks that row again afterwards. As in a reclaim, the stripes' idle clocks stop while the walk reads, and run while it waits. ``COPY_FORWARDS`` counts each such stripe once, when its first walk starts. The stripe is marked copied in the cycle after its walk ends, and no walk starts in that cycle.

Programs cut by a flash reset
'''''''''''''''''''''''''''''

A flash reset reports a program whose data had not reached the die with a kind 0 event that carries the cut bit, followed by a failed kind 1. Such a line never left the buffer, and its slot holds the only sure copy, because the page may be erased, still in data input, or programmed. The kind 0 event therefore queues no swap. The failure queues one swap that moves the map to the cut page with the degraded bit and is answered like an ordinary swap, with a reverse-map write, so the old entry leaves its row count. Its answer puts the slot in the Kept state instead of freeing it and records the row position of the cut page beside the slot. A Kept slot is no version of its LLA, so the tag stage stages the line as for any failure. The fill of the staged line, or of the Open version that takes its place, reads the degraded entry, and the rebuild engine finds the Kept slot at that position and copies the missing sectors from it alone. The copy does not count in REBUILDS.

A program whose data reached the die before the reset was programmed by the die, because a flash reset never resets a die, and its page holds the line. It is reported failed all the same, and the line is rebuilt and staged as for any failure.

A data line cut in its data input, or a parity or pad line cut anywhere, may leave its page unprogrammed, and a rebuild that read that page would get erased data. The stripe is then marked cut and copied forward like a stripe whose parity line failed (see above). Once every position is issued and every swap answered, the walk hands every live line on as a copy, the Kept lines among them, whose entries point to their cut pages. A Kept line's copy is dropped while its staged line is in flight, as for any older version in flight, and a restage that finds the walk's copy in a slot is dropped in turn. The stripe is released only when a walk finds no live line and every load that asked for a map read before the walk's end has answered. While the stripe is held, a rebuild of a member takes the parity from the accumulator, leaves out pads and the positions folded out of it, and takes each other cut data member from its Kept slot. After the release no map entry and no load names the stripe, so no rebuild reads it, and a rebuild of a released stripe reads the other seven positions from flash. A stripe whose cut programs all had their data on their dies needs no walk, because all its pages are programmed. ``COPY_FORWARDS`` counts only the stripes whose parity line failed.

Every stripe keeps its accumulator until every program of it has ended, data, parity and pad lines alike, so that the cut reports find the stripe held. A Kept slot takes one of its die's slots, and the slot holds the line's bytes at the cut page's row position, which is recorded beside it with the stripe it was cut from.

A stripe held for a copy forward waits for its walk, whose copies need slots and positions. The copies do not pass the tag stage, where a store can wait for an accumulator that only a walk frees. The scheduler walks the pending-program table for a copy's LLA (16 cycles, read ports of its own) and drops the copy on a hit. It then shows the copy to the front with a position, which the front takes in a cycle when the tag stage allocates nothing and T2 holds no load. The front drops the copy when a version of the LLA is in a slot, and marks an Open version without its version flag for a flush close. Otherwise the slot goes to Closed with the LLA and no valid byte, and a request that waits at T2, or moves from T1 to T2 in that cycle, with the same LLA takes the slot as an older version. A copy that a version in a slot will drop is shown without a position. The position is, in this order:

* the position of a walk stripe on the die of a Kept slot that holds the line itself (in place, see below);
* a position on a die with a Free slot in a stripe that stores fill, one not cut and without a failed parity line;
* a position on a die with a Free slot in the walk stripe.

A copy that has no position opens a stripe that stores fill, while fewer than five stripes besides walk stripes are active, and otherwise a walk stripe, with the accumulator that stores, staged lines and reclaim copies leave free. Any other stripe opens only in a group whose next page has a data position on a die with a Free slot, but a walk stripe opens also where that die's slot holds a live Kept line, because it can take that line in place. A walk stripe takes only copies of walks and of reclaim, never a store or a staged line, and while it is open other stripes open only in the other group, so no newer line waits on a die for its position there. Its data lines move the map only once the whole stripe has passed: a line's kind 0 event queues no swap and its kind 1 pass broadcasts nothing, and when the parity has passed and every program of the stripe has ended, the swaps and pass broadcasts of its lines are queued one a cycle. A newer version of such a line therefore waits for the whole stripe, and bounds the stripes it may join as a waiting one does (see Versions). If any program of the walk stripe fails or is cut, the stripe is given up and sealed. Once every position is issued and every program has ended, its copies' slots are freed and its in-place lines go back to Kept, each with a pass broadcast marked failed, and its lines leave its row's count. No map entry then names the stripe, and it needs no walk, because every line it held is still mapped where it was copied from. A walk stripe is therefore never held, and a flash reset can leave at most five accumulators held.

A walk stripe is sealed when its seventh data line is taken, when a pass of its walk has placed no copy (the walk then waits for the stripe's swaps before it reads its stripe again), when another walk stripe opens, and when a reclaim walk that put copies into it reaches its end. A walk whose copy has had no position for 256 cycles seals every other stripe of the walk stripe's group that still takes members, because with one line per die their positions on a die come before the walk stripe's.

A copy of a line held in a Kept slot is placed in that slot when a walk stripe of its group has an open position on the slot's die (the die's next page with one line per die), and no program of the LLA has been issued outside walk stripes since the slot was kept. The front checks that the slot is still Kept with the copy's LLA, and the slot goes to Closed with its bytes still valid (no generation flip, fill count full) and joins the walk stripe, so it becomes Ready at once. Its program, and the parity of the walk stripe, wait until the rebuild engine has folded the slot's 512 beats into the walk stripe's accumulator and, while the stripe it was cut from is still held at the recorded row position, out of that stripe's accumulator. The position is then left out of that stripe's rebuilds like a pad, so the stripe no longer needs the slot or the cut page. A Kept slot whose LLA has passed a newer program, or whose newer program failed after its swap had moved the map, is folded out of its stripe in the same way and then freed, instead of waiting for that stripe's walk. Until the loads that read the map before a move have answered (a drain started 32 cycles after it, when no load of the LLA that missed the slot is left in the pipeline), the rebuild lookup still finds the slot at the cut position, and the slot is not freed. A walk whose copy has found no position for 256 cycles gives it up, and the walk reads its stripe again later, and takes instead the line of any Kept slot, of any held stripe, on a die where the walk stripe has an open position.

A walk therefore always ends. An accumulator is always left for a walk stripe, because at most five stripes besides walk stripes are active and a walk stripe is never held. A walk stripe can open while Kept slots fill every die that has no Free slot at a data position, its open position on a die whose slot is Kept takes that slot's line in place, and a Kept slot is freed once a newer program of its LLA has passed, so Kept slots cannot keep a walk stripe from opening or its dies for ever. Stripes older than the walk stripe in its group are sealed, so their positions issue, and a walk stripe that is given up releases its accumulator once its programs have ended.

Rebuilds
''''''''

One rebuild engine serves the fills whose map entry is degraded or whose sector cannot be read, the loads whose sector cannot be read, and the fold jobs of Kept lines (see Programs cut by a flash reset). A fold job goes first, then a fill, then a load. A fold job waits for nothing: it streams the slot's eight sectors through the rebuild read path and the fill merge stage into the first accumulator, then again into the second if it has one, and ends once the last fold is written, in 4,096 cycles (74.5 us) for two accumulators when no channel takes the read path. A freeze gives way to a waiting fold job, because the frozen stripe can wait for the line that the job moves. A fill that finds a degraded entry gives its context back and waits by slot, with its missing sectors and the entry in a 16-entry distributed RAM. A fill whose read met an uncorrectable sector waits the same way with the bad sectors only. A rebuild XORs the failed line's sectors from the other members of its stripe into a seventh accumulator, the scratch, which starts and ends zero.

.. list-table:: Rebuild steps
   :header-rows: 1

   * - Step
     - Action
   * - look up
     - find the stripe by group, block and page among the active stripes, unless a Kept slot, or a slot moved out of it whose loads have not yet drained, holds the target's own position, which is then copied from that slot alone with no freeze
   * - freeze, stripe held
     - seal the stripe, mark its Open lines for a flush close and hold every issue of its positions, then wait until every other member is Ready, waiting for a rebuild, Kept or Free, and no fold into its accumulator is in flight (two cycles in a row)
   * - sources, stripe held
     - the accumulator, every member slot with its valid bytes, the Kept slot of every cut member, and the flash copy of every member whose slot is gone; the parity, pads, untaken positions, positions folded out of the stripe and the target itself are left out
   * - sources, stripe released
     - the flash copies of the other seven positions, parity and pads included. A released stripe has no cut page (see Programs cut by a flash reset).
   * - fold
     - accumulator and slot beats come through the transfer read path when no channel wants a beat; slot beats pass the fill merge stage for their valid bits and write nothing; flash sectors arrive as sector reads with ``cmd_id`` ``11_1sss``
   * - deliver
     - the scratch is read out through the same path as if it came from flash: into a fill context that then merges the missing bytes and folds them, or into the load's capture
   * - clear
     - the scratch is zeroed (at least 512 cycles)

A rebuild whose flash read was uncorrectable is done once more. If that fails too, two members of the stripe are bad and the line is lost. The engine pulses ``line_lost`` (LOST_LINES, and ``status_counts`` bit 31, which sets LINES_LOST). A load then gets status 2 with zero data. A fill is not delivered the scratch. Its context zero-fills the missing bytes of the rebuilt sectors instead, and the slot is marked lost. When the lost slot's line is swapped, a second map write follows it at once, ahead of every other map request, and writes the lost entry (valid clear, degraded set). Its answer takes the new line out of its row count. A load that reads a lost entry is answered with status 2 and zero data without a flash read, and a fill that reads one zero-fills its missing bytes and marks its slot lost again, so a line stays lost until it is stored whole. A load's rebuild gives way to a fill's while it waits for its freeze, because the fill may be the member it waits for. A freeze that has not settled after 16,384 cycles (about 300 us) gives way, because its stripe may wait for a line whose own fill waits for the engine, or for an Open line whose older version in the same stripe the freeze holds from issue. The engine serves every other waiting fill first, and takes the same fill or any load only after 4,096 cycles, in which the stripe's lines issue.

A load's rebuild of a member of a held stripe seals the stripe and closes its Open lines, which can cost pad lines and so program rate. The core testbench's probe (``+rebuild_probe``) streams 70 full lines with a load of the newest line on flash every seventh line. With clean reads the stream takes 64,872 cycles. With each of the ten loads rebuilt from an uncorrectable sector it takes 76,985 cycles, with the same 88 programs and 7 pads. Only one of the ten rebuilds found its stripe held, and its seal added no pad, so the 19 percent is the time of the rebuilds' own reads, not of the seal, and the seal is kept.

Reads
'''''

A fill engine takes a Filling slot, scans its 512 byte-valid entries for sectors with a missing byte and reads the map entry of the LLA. It then reads each such sector (in ascending order, on the old copy's channel), or, for an LLA that was never written, generates zero beats. Every beat of those sectors is written with the missing bytes as byte enables, marked valid, and folded. A slot keeps its engine mark until it has left Filling, so one fill never gets a second engine.

Read beats from the channels and from the rebuild engine's output register wait in a two-entry queue. The beat to take is picked a cycle ahead and the pick is registered, so ``rdata_ready`` is decoded from flip-flops and the entry enables are flip-flops. A beat is picked only while an entry is sure to be free without counting the beat that leaves in that cycle, so the queue takes at most two beats in three cycles. Load beats leave the head of the queue as they arrive. The fill merge stage takes a beat (from the queue, a zero beat, or a rebuild source beat) only while it is empty. It requests the beat's valid bits in the cycle it takes the beat, receives them three cycles later, and requests the write of the missing bytes in that cycle unless the front or a full fold register holds it back. The stage therefore merges at most one beat every four cycles.

A load's flash read takes its entry from the tag table, reads the one sector that holds the chunk, keeps the chunk's four beats, and answers on ``frd`` with status 0 or 1 (corrected). An uncorrectable sector is read once more and then rebuilt, and a degraded entry is rebuilt at once. Status 2 is left for a rebuild that fails and for a lost entry. An LLA that was never written is answered with zeros and status 0.

A fill never merges a sector that could not be corrected. The channel decodes the whole sector before it sends the first beat, so it marks every beat of such a sector with ``rdata_bad``, and the fill drops those beats unmerged. Once all its reads have ended, the fill gives its context back and waits for the rebuild engine with the bad sectors, as a fill of a degraded entry does. The read is not repeated, because the reference model rebuilds a fill's sector after one uncorrectable read.

A beat with ``rdata_cut`` set, or a read event with the cut bit (status bit 6), belongs to a read that a flash reset cut. A fill drops such beats and reads the sector again once all its reads have ended. A load reads again without counting the retry, and a rebuild whose member read was cut starts again without counting its one retry.

The map port serves the load map reads first, then swaps with their reverse writes, then the reverse words of parity and pad lines, then the fill map reads, then the reads of the reclaim walk, and a small queue routes the answers.

Rows and erase
--------------

The row manager ``buffer_rows`` keeps one 12-bit entry per row of both groups in a ``pc_ram_2p`` of ``2 x BLOCKS`` words (2,048 x 12, two block RAMs): a state and the row's mapped-line count. It works on one entry at a time, each a read followed by a write two cycles later, so no entry is read in the cycle it is written. After a pin reset it writes every entry as Unknown with a count of zero (``2 x BLOCKS`` cycles). The Erased, Erasing and Current states of the specification are not kept in the table but in four erase slots, two per group, and the table marks such a row Busy.

.. list-table:: Row table states
   :header-rows: 1

   * - State
     - Specification state
     - Set when
   * - Unknown
     - Unknown
     - pin reset
   * - Busy
     - Erasing, Erased, Current
     - an erase of the row is started
   * - Used
     - Used, Empty (count zero)
     - the group's row pointer takes the row's last position
   * - Retired
     - Retired
     - an erase of the row fails on any die

.. list-table:: Count changes
   :header-rows: 1

   * - Event
     - Change
   * - data line issued to its channel
     - plus one in the row it is programmed to
   * - map swap answered with a valid old entry
     - minus one in the old entry's row
   * - degraded swap
     - none
   * - lost-entry write answered with a valid old entry
     - minus one in the old entry's row (the lost line's own row)

A line counts in its new row from its issue rather than from its swap, so a row never looks empty while a line bound for it is still in transfer or waiting for its kind 0 event. The changes wait in two 16-entry queues. Decrements go first, then increments.

Between the changes the manager sweeps the table, one row per operation, and finds for each group the first row that can be erased: Unknown, or Used with a count of zero and no active stripe in the row. A sweep starts at most every 2,048 cycles, or every ``6 x BLOCKS`` cycles when that is longer. At its end a group with fewer than two erase slots in use takes that row into a free slot and marks it Busy. After a pin reset every row is Unknown, so each group's first rows are erased before they are used.

A row is taken for erase only when no load past its map read names it, because such a load may still read the row. Map reads of loads are never held for an erase, and loads of other rows go on. At the end of a sweep the row manager raises ``probe_valid`` for each group that wants its candidate row and gives the row's block to the read engines (``probe_block``). These keep a copy of the valid, group and block bits of every load entry by tag (a 32 x 12 ``pc_ram_lut`` written with the map answer) and read one tag a cycle. A tag names the row while its entry waits for a load context (``ent_ready``), and a load context names it from its entry lookup until it ends. The row is clear (``probe_clear``) once 32 consecutive cycles have passed with no tag and no context naming it, and the manager takes it in that cycle. If both groups are clear in the same cycle, group 1 is taken a cycle later, so each take has its own count and trace record.

A load whose map read is still queued or whose answer is in flight cannot name the row. The sweep read the row's count as zero, a count falls only after the swap that moved the row's last line has been answered, and the map port answers in request order, so every map read issued before that swap has already landed in an entry. A candidate is probed for at most 2,048 cycles (``PROBE_CYCLES``, 37 us at 55 MHz), and no sweep starts meanwhile, so the probed row stays the candidate. If a load still names it then, the next sweep picks a row again. The erase of a row therefore waits at most for the loads that hold an entry in it, 32 at most, each bounded by its flash read, and never for loads of other rows.

An erase slot holds the row's block, the channels still to be given the erase and the channels whose kind 1 event is still due. The scheduler gives a channel its erase (``cmd_op`` 2 on both planes, ``cmd_id`` ``00_1gs0`` for group ``g`` and slot ``s``) in a cycle with neither a read nor a program, only while that die has no other erase outstanding, and only once every active stripe of the group has issued its position on that die. A line still owed to the die would otherwise wait out tBERS behind the erase and hold its slot and its stripe's accumulator for 2 ms, while the other group needs them. The scheduler holds further program issues to the die until its event, so no program or second erase waits behind the erase in the channel. When all eight dies have passed, the slot is Erased and is handed to the row pointer of its group, which takes it when its current row is full. A failure on any die retires the row.

A flash reset cuts the erases in flight, and the channel reports each with kind 1, fail and the cut bit set. The scheduler registers the cut bit beside the event, and the slot gives such a channel its erase again instead of counting a failure, because the die may have stopped the erase. Only a failure that the die reports, which never carries the cut bit, retires the row. ``pocono_core`` leaves cut events out of the credit release after a pin reset in the same way. Release 1.0 took every event that arrived while ``chan_ready`` was low as cut. The cut events of a channel follow its cut reads, whose zero beats pass one read queue shared by all channels, so ``chan_ready`` can return first (review finding CR-4).

A group takes new stripes only while its current row is erased. A group with an erase slot Erasing takes one only while the other group has an erase slot Erasing too, as the section Erase and reclaim of the specification states. A slot counts as Erasing from the take of its row, so a group whose dies are about to stop for tBERS opens no stripe that would wait for them, and the other group takes every new stripe meanwhile. After a pin reset both groups erase their first rows, and each takes the row after next as soon as its first row becomes current, so both have a slot Erasing until about 4 ms after the reset. Both groups then take stripes, so the first stores do not wait for an erase. When both groups can take one, the group with fewer stripes whose parity is not yet sent takes it. Group 1 starts at page ``PAGES``/2 of its first row, and each group erases about one row per row that it fills, so with steady traffic the two groups cross their row boundaries, and erase, half a row apart.

Reclaim
'''''''

The row manager also decides reclaim at the end of a sweep. For each group it counts the rows that are erased or will be soon: its erase slots in use (Erasing or Erased), and the Unknown rows and Used rows with a count of zero and no active stripe. When that number is below RECLAIM_LOW (``reclaim_low`` from the register bus, 4 after a pin reset, values below 2 taken as 2), the group's Used row with the fewest mapped lines, above zero and at most ``7 x (PAGES - 1)`` (``GAIN_MAX``), and without an active stripe, becomes the reclaimed row. The group with the smaller number goes first, and one row is reclaimed at a time across both groups. The reference model reclaims one row per group at a time, which changes only the order of the copies.

The scheduler then walks the row's data positions in page and channel order, skipping the parity channel of each page. For each position it reads the reverse word (``map_req_op`` 3) and, if the word has the host-data bit and not the parity bit, the forward entry of the LLA it names. The line is live when the entry is valid and its group, block, page and channel are those of the position, with or without the degraded bit. One request is outstanding at a time, and the map port serves these reads after every other requester.

A live LLA is held in a one-entry copy register and goes to the tag stage like a failed line, behind any failed line that is waiting. The tag stage looks it up like a store:

.. list-table:: Reclaim at the tag stage
   :header-rows: 1

   * - The LLA has
     - Action
   * - an older version in a slot (Closed, Filling, Ready, or Programming without a pass), or an Open version with its version flag set, or an entry in the pending-program table
     - nothing: the copy is dropped, because that version's map swap moves the LLA out of the row
   * - an Open version without its version flag
     - the Open version is marked for a flush close, and its fill reads the old copy
   * - no version in the buffer
     - a slot is taken from the allocation offer and goes straight to Closed with no valid byte, so the fill engine copies the whole line from flash

The copy slot then moves like any other line, and its map swap takes the LLA's count out of the reclaimed row. A walk ends when its last position is done, the copy register is empty and every slot taken by a copy has been freed. At the next sweep that reads the row after that, the reclaim is done if the row's count is zero or the row is no longer Used, and otherwise the row is walked again. A core reset clears the walk, and the next sweep starts it again. A copy slot may take a position of an open walk stripe. Its line then stays mapped in the reclaimed row until the walk stripe has passed, and a walk stripe that is given up frees the slot, so the row is walked again. A reclaim walk that reaches its end with a walk stripe open seals it.

The copy register is offered to the tag stage only while fewer than seven slots held copies in the cycle before (``COPY_LIMIT``), counted from the allocation of a copy slot to its release, so an eighth can follow a take at once. The stripe idle counters stop (``walk_busy``) while the walk reads or hands a copy on, and run while the copy register waits for that limit. A staged line goes into the tag stage ahead of a waiting request, but a store that waits for a slot holds the tag stage, so copies never take the slots that free up under it.

Reclaim copies and staged lines pass the tag stage, where a store that waits for a row holds them, and a copy-forward walk needs a walk stripe in an erased row. The scheduler therefore keeps row pages for this work. It counts the pages left to open without a new erase (the rest of each group's current row while that row is erased, and ``PAGES`` for each erase slot in use) and the pages owed: one for each stripe held for a walk that has not ended, the reclaimed row's live lines at its start divided by seven and rounded up, a quarter of the restage queue's lines rounded up, and three for the requests in the tag stage and the count's two cycles of lag. While a reclaim is under way or a walk is owed and fewer pages are left than owed, ``store_hold`` is set, and the front takes no first beat of a new request from the transaction layer (``req_ready`` low). A store's later beats still go in, requests already in the skid register, T1 and T2 finish, and staged lines, reclaim copies and walk copies go on, so the hold ends when the reclaimed row is erased or the walks end. While it is set, the stripe idle counts also stop while a reclaim copy waits for the copy limit, because no store restarts them and each later copy would otherwise find its stripe sealed by the idle rule and open another.

The pages owed are counted from the work known at the time. A flash reset that cuts stripes when fewer pages are left than their walks need cannot get back the pages stores took before it, and a walk stripe that a later reset cuts is given up and its walk takes a new page, so on small dies the reserve covers the walks and a reclaim only while the resets leave enough pages (design review, findings RR-1 to RR-6). The hold stops loads and stores that need no new position as well, and has no bound on its length: on dies of 8 blocks of 2 pages, where reclaims follow one another, it can keep out the host rewrites that would empty rows, and ``flash_reset_log_wrap_seed1`` stops acknowledging that way (a listed miss).

.. list-table:: Reclaim events (ports of ``buffer_core``, not yet connected)
   :header-rows: 1

   * - Port
     - One-cycle pulse when
   * - ``reclaim_start``
     - a row is picked for reclaim
   * - ``reclaim_done``
     - the reclaimed row's count is seen at zero after a walk
   * - ``reclaim_copy``
     - a live LLA has been given a closed empty slot or had its Open version marked for closing

Row state across a core reset
'''''''''''''''''''''''''''''

A register-requested core reset keeps the map in the SDRAM, and the map points into the programmed rows. The row state is therefore reset only by the pin reset (``pin_rst``, the ``core_clk`` copy of the hard reset that ``pocono_core`` already makes for the register bus), which ``buffer_core`` passes to the scheduler and the row manager.

.. list-table:: Registers reset only by the pin reset
   :header-rows: 1

   * - Unit
     - Registers
   * - ``buffer_rows``
     - all of them: the row table's start-up sweep, the count queues, the sweep and its candidates, the pending state writes and the four erase slots (the table RAM itself is never reset)
   * - ``buffer_sched``
     - the row pointers of both groups (``grp_block``, ``grp_page``, ``grp_ok``), the first-row flags that start group 1 at page ``PAGES``/2 (``grp_first``), and the 32-bit write sequence number (``write_seq``)

Every other register of the scheduler is cleared by the core reset. This is safe because the reset sequence first drains the buffer: no stripe is active, every line has passed program, every swap has been answered and no erase is in flight. The stripe numbers of the groups and of the dies (``grp_seq``, ``die_seq``) are cleared together, and after a drain every die has had its position of every stripe of its group issued, so the two stay equal. A simulation-only check at the first clock edge of a core reset that is not a pin reset stops the simulation with an error if they differ. The erase holds (``er_busy``) and the outstanding-program counts are zero after a drain anyway.

An erase can still start in the few cycles between the sequence's last check and the reset, and the channels, reset with the core, would then lose its event. For every slot that is erasing, the row manager therefore adds the dies that have not reported the erase back to the dies still to be given it, in every cycle of a core reset. Such a die is erased twice, which does no harm, and the slot completes as usual.

Credits after a pin reset
'''''''''''''''''''''''''

After a pin reset every row is Unknown, and no stripe can be placed until a group's first row is erased (about 2 ms). A host that sends at full rate meanwhile fills the slots and then the ingress bridge, and its requests time out. ``pocono_core`` therefore holds ``credit_stop`` until it has seen one erase slot get a passing kind 1 erase event from every channel since the pin reset. It follows the erase events on the channel ports by their ``cmd_id`` (``00_1gs0``), and a round with a failed die does not count. The flag is reset only by the pin reset, so after a register-requested core reset the credits return as soon as the core is ready, because the erased rows are kept. CORE_READY in STATUS does not wait for this flag.

Timing exceptions
-----------------

There are no multicycle or false paths: every path in ``buffer_core`` is timed at one ``core_clk`` cycle. The wrapper cell carries ``no_rw_check`` on its memory, as its contract leaves a same-cycle read and write of one address undefined, the out-of-context run checks that no block RAM gets a same-address bypass, and the design never depends on it (see Slot banks and the byte-valid map). The out-of-context run also fails if an address or enable pin of a block RAM of the slot memory, the byte-valid map or the accumulators is driven through logic rather than straight from a flip-flop. Run 14 of the buffer's out-of-context record reaches 84.86 and 85.43 MHz on seeds 1 and 2 against its 73 MHz target, with 16,788 LUTs and 106 block RAMs.

Verification
------------

``tb/unit/buffer/run.sh`` runs three testbenches. The stripe builder testbench folds random changes from both sources, including back-to-back folds of the same beat, reads every accumulator out and clears one while another folds, against a model. The selector testbench sets up one case for each priority and for sealing, and then compares the selector cycle by cycle with a model of its decision over random inputs, at ``LINES_PER_DIE`` 1 and 2. Its short form, in ``run.sh`` and CI, runs 3,000 random cycles on seed 1 and needs more than 500 closes. ``make select-long`` (``select_long.sh``, in ``make release``) runs the long form, 20,000 cycles with more than 1,000 closes, on seeds 1 to 4 side by side (``SELECT_SEEDS``). Planted faults M05 to M07 of the selector change nothing in the top-level CI cases, and only this testbench catches them (M09 to M11). The core testbench drives the request port like the transaction layer and stands in for the map cache (in-order answers, random latency) and for the eight channels (a page store, program and sector read timing, events in due order, a check that every die programs ascending pages exactly once). It keeps a byte model of host memory and checks:

* every load against the model at its place in the request order, from its snapshot alone or merged over the flash read;
* that every map swap points at a line programmed for its LLA, and that chunks never stored reach flash as zero;
* that the members of every programmed stripe, pads included, XOR to zero. Reclaim goes on after a flush, so a stripe is left out while its row's erase has started and not ended on every die, or while one of its programs has not ended (its stripe is active, or a member is in its data input at the channel stand-in). Each stripe left out is printed with its key and counted;
* that fill bytes land only in a Filling slot, that every byte-valid entry of a slot has been rewritten when it becomes Ready, and that a slot leaves Closed only with no store of it in the pipeline.
* that no mapped line lies in a block when it is erased, that every erase has its fields clear, that the pages of a block are programmed in ascending order after the block's erase, and that no page is read after its block was erased (an erased block's pages leave the page store, whose entries are reused once it is full).
* that no bank RAM reads an address in the cycle it is written, and that no parity read meets a write of its accumulator beat.
* that every failed data line reaches the tag stage once, in the order of its failure, and that no page that a flash reset cut in its data input is read.
* that a store opening a new version sets its version flag whenever the channel stand-in still holds a program of that LLA without its status, or a slot holds an older version.
* that every row record lasts one cycle and pairs by group and block: an erase started (value 0) no later than 8 cycles after the first erase command of its row, and its erase done once every channel had an erase command of that row since, with the failing channels that the stand-in returned, and no second start before the done; a reclaim started with 1 to 7 x (pages - 1) mapped lines and its done with the count of ``reclaim_copy`` pulses between them, one reclaim at a time; each done and reclaim record with its ROW_ERASES, ERASE_FAILS or reclaim pulse. A pin reset clears the pairs, a core reset keeps them, and an erase status cut by a flash reset leaves its pair open for the erase issued again. At the end every open pair must still be held by an erasing slot or the active reclaim, and a run whose channels erased must have seen starts and dones (more than two on small dies).
* that a core reset with ``pin_rst`` held low keeps the row pointers, the write sequence number, the erase slots and the row table, and that every erase slot that a core reset cut leaves Erasing afterwards.
* that STRIPES_SEALED counts exactly the stripes sealed with a pad line. At the end of every run, once no sealed stripe has a position left to issue, the sum of ``sealed_count`` must equal the number of stripes (group, block and page) that the channel stand-in was given at least one pad program of, each of these stripes must have had one ``stripe_sealed`` pulse, and no other stripe may have had one. An erase of a row starts the count of its stripes over. The run prints both numbers and names up to eight stripes that differ, marking the walk stripes among them.

The core alone is reset twice, with the channel stand-in dropping its pending events as a reset channel would: once while the first erases are on their dies, before any store, and once with the buffer drained after the first phase, whose lines are then read back again. Its phases are sequential full lines, masked overlapping stores, rewrites of lines already in flash (fills), rewrites while the older version is evicted, two interleaved streams with flushes during the traffic, slot pressure from stores to 40 lines, program failures, uncorrectable sectors and a flash reset during programs. In the failure phase 30 percent of data and parity programs fail, at most one per stripe, while 12 lines are written three times with loads in between, and a failed page reads back uncorrectable. The next phase makes one sector of each line on flash uncorrectable, in stripes without a failed member, and loads 16 chunks of it. The last phase fails the parity line of a stripe of seven new lines, makes a sector of one of its data members uncorrectable and loads four chunks of it, holding their flash reads until 20,000 cycles after the stripe's walk has ended, so each load must still be rebuilt from the held accumulator. The channel stand-in sets ``rdata_bad`` on every beat of an unreadable sector, so the fill of the walk's copy drops that sector and has it rebuilt. The flash reset phase streams 24 full lines and resets the channels in the first cycle in which two members of one stripe are in their data input, a third member has its data on its die and waits for its status, and no channel reads. The stand-in then reports every program and erase without its status cut, as the channel does, drops the beats still owed, and leaves every page that was in its data input erased, reading back as ones. After the drain every line must read back, a line still mapped in a stripe with a cut page loses a sector and is loaded from it, and no map entry may name such a stripe. The phase then writes 16 of the lines twice, the second time while the first is in flight, and resets again in the same way with the host idle, so that the failed lines reach a free tag stage one behind another and find newer Open versions waiting for them, and checks the same again. The stripes with a cut member are left out of the parity check. ``+rebuild_probe`` runs only a probe of the rate cost of load rebuilds (see Rebuilds). The channel stand-in erases a block in 6,000 cycles. The full run goes under Verilator for ``LINES_PER_DIE`` 1 and 2, and once more on dies of 16 blocks of 4 pages (``TB_BLOCKS`` and ``TB_PAGES``), where the log wraps and rows are erased again and again, and a short run (first two phases) under Icarus. ``+failures`` runs only the failure phases and the flash reset, ``+flash_reset`` only the flash reset.

Six phases run alone, each under its plusarg. ``+six_cut``, ``+version_race``, ``+failure_streams`` and ``+kept_block`` program in 6,000 cycles, the other two in 1,500:

* ``+six_cut`` (``LINES_PER_DIE`` 1) resets the channels at the first program in data input, holds channels 0, 2, 4 and 6 until the host can open no more stripes, and resets them again in the first cycle with no read in which six stripes are active and every one not held for a walk has a page at risk. Right after that reset every accumulator but the walk stripes' must be held, at most five in all, and a walk stripe that the reset cut must be given up. The drain, walk, map and read-back checks follow. It fails at set-up, with the most stripes reached, if that cycle never comes.
* ``+version_race`` writes two streams of four lines with a flush every 16 chunks and loads among the stores, and needs at least one wait at T2 during which an older version of the same LLA was issued and its slot freed.
* ``+failure_streams`` writes four streams of six lines with 10 percent of data programs failing and no flash reset, and needs at least one stripe frozen for a fill's rebuild.
* ``+kept_block`` (``LINES_PER_DIE`` 1) streams like ``+six_cut``, but its first reset waits for three data lines in their data input, so their slots are kept. It then resets the channels until a walk stripe that still takes copies has every open data position on a die whose slot is Kept while the five other accumulators are held by cut stripes or failed parity lines: the second reset as in ``+six_cut``, later ones while the walk runs and a data line of another stripe is in its data input, or owes its data report, on the die of an open position of the walk stripe. It fails at set-up, with the most it reached, if that state never comes (seeds 1, 4 to 7, 9, 12 and 16 of 1 to 16), and otherwise needs every store acknowledged, every walk ended and every accumulator released within 1,500,000 cycles of it, then the drain, map and read-back checks.
* ``+kept_walk_room`` (``LINES_PER_DIE`` 1) builds the state in which a copy-forward walk waits for a walk stripe while one group has every slot Kept and the other every slot Kept but one Free slot on the parity die of its next page. The channel stand-in parks each data program in its data input, as a slow channel may, and a flash reset cuts the parked programs once every channel holds one, once no channel has taken a command for 12,000 cycles, or when the reset would leave that state. Before each reset the stand-in takes no command until every other program and erase has ended, so the reset keeps exactly the parked slots. A group-0 line on the parity die of the page after its own is not parked while group 0 has no Free slot, and neither is the line of group 1's first stripe two dies after its parity die, so that group 1 has a Free data position for a second stripe. The host writes each line once, so no newer program of a Kept line's LLA passes. The phase prints the slots, the accumulators and the walk when the state comes, with a copy of the walk in ``CF_PLACE`` and no walk stripe open, and fails at set-up, with the most slots Kept, if the state does not come within 40 resets. It then needs every store acknowledged, every walk ended and every accumulator released within 1,500,000 cycles, then the drain, map and read-back checks.
* ``+reclaim_cut`` (dies of 8 blocks of 4 pages) rewrites 300 lines once the log is written, with four flash resets and four parity failures, each while a reclaim walk copies or drains. It counts the copy-forward walks that became due during a reclaim walk, and fails if there were none. On dies of 8 blocks of 2 pages, the log-wrap case of the Geometry parameters, the same phase writes 74 LLAs.

``run.sh`` runs ``+six_cut``, ``+version_race`` and ``+failure_streams`` on seeds ``SEED`` to ``SEED`` + 3, ``+kept_block`` on ``SEED`` + 1, ``SEED`` + 2, ``SEED`` + 7 and ``SEED`` + 9, ``+kept_walk_room`` on ``SEED`` and ``SEED`` + 1, and ``+reclaim_cut`` on ``SEED`` and ``SEED`` + 1 on dies of 8 blocks of 4 pages and on ``SEED`` and ``SEED`` + 2 on dies of 8 blocks of 2 pages, four testbenches at a time (``BUFFER_JOBS``). A run named in ``tb/unit/buffer/known_misses.txt`` is reported with its reason when it fails and does not fail the script, and is reported when it passes.

.. list-table:: Results
   :header-rows: 1

   * - Testbench
     - Result
   * - stripe builder (Icarus)
     - 26 passed, 0 failed
   * - selector, ``LINES_PER_DIE`` 1 and 2 (Icarus)
     - 11 passed, 0 failed each
   * - core, ``LINES_PER_DIE`` 1, seeds 1 to 8 (Verilator)
     - 219,377 to 241,088 checks each, 0 failed
   * - core, ``LINES_PER_DIE`` 2, seeds 1 to 3 (Verilator)
     - 164,904 to 177,077 checks each, 0 failed
   * - core, short (Icarus)
     - 12,298 passed, 0 failed
   * - core, all phases, ``LINES_PER_DIE`` 1, seed 1 (Verilator)
     - 256,626 passed, 0 failed
   * - core, failure phases only, ``LINES_PER_DIE`` 1, seeds 1 to 4 (Verilator)
     - 21,156 to 27,894 checks each, 0 failed, 3 to 9 program failures each
   * - core, failure phases only, ``LINES_PER_DIE`` 2, seeds 1 to 3 (Verilator)
     - 21,156 to 28,038 checks each, 0 failed, 3 to 9 program failures each
   * - core with row counts and erase, ``LINES_PER_DIE`` 1, seed 1 (Verilator)
     - 250,263 passed, 0 failed
   * - core with row counts and erase, ``LINES_PER_DIE`` 2, seed 1 (Verilator)
     - 185,621 passed, 0 failed
   * - core with row counts and erase, 16 blocks of 4 pages, seed 1 (Verilator)
     - 255,705 passed, 0 failed, 168 block erases (21 rows)
   * - core with row counts and erase, short (Icarus)
     - 12,394 passed, 0 failed
   * - core with two core resets, ``LINES_PER_DIE`` 1, seed 1 (Verilator)
     - 350,816 passed, 0 failed
   * - core with two core resets, ``LINES_PER_DIE`` 2, seed 1 (Verilator)
     - 280,240 passed, 0 failed
   * - core with two core resets, 16 blocks of 4 pages, seed 1 (Verilator)
     - 330,673 passed, 0 failed, 192 block erases, 16 of them before the first reset
   * - core with two core resets, short (Icarus)
     - 19,436 passed, 0 failed

With the Kept slots (RTL of commit ``7127347``), ``tb/unit/buffer/run.sh`` passes all seven testbenches with the flash reset phase in each full run: the core run 411,297 checks for ``LINES_PER_DIE`` 1, 337,842 for ``LINES_PER_DIE`` 2, 409,424 on small dies and 20,463 under Icarus. In each full run the reset cut 4 programs in their data input, kept 4 slots, copied 4 lines from them and rebuilt 1. The phase alone (``+flash_reset``, seed 1) fails 640 load checks on the RTL before the Kept slots, where the cut lines' slots were freed and the lines rebuilt from their stripe (run record cut_programs).

With the copy forward of cut stripes (RTL of commit ``1f18a09``), ``tb/unit/buffer/run.sh`` passes all eight testbenches, run one at a time: the core run 497,117 checks for ``LINES_PER_DIE`` 1, 414,798 for ``LINES_PER_DIE`` 2, 496,719 on small dies, 1,025,148 in the reclaim stream and 22,273 under Icarus. In each full run the two resets of the flash reset phase cut 12 programs in their data input between them and kept 11 or 12 slots, and no line was left in a stripe with a cut page. The phase alone (``+flash_reset``, seed 1) fails 40 checks on the RTL of commit ``a86c8a5`` and 38 on commit ``18ca62b``, among them reads of cut pages, loads with wrong data and the map entry check, and the check that failed lines are staged in turn fails twice on ``a86c8a5`` (run record cut_programs).

On commit db69931, before the failed lines released their table entries at their swaps and before the walk's copies were placed beside the tag stage, every one of these phases fails on seeds 1 to 8 except ``+reclaim_cut`` on seeds 6 and 7. ``+six_cut`` stops with every accumulator held, a copy waiting in the walk and a store waiting at T2 for a slot; ``+version_race`` fails the version flag check on every seed and load data on seeds 2, 3, 4, 5 and 7; ``+failure_streams`` stops in a rebuild's freeze on seeds 1, 2, 3, 4, 6 and 8, with the Open line of the frozen stripe waiting for its staged older version and that version's fill waiting for the rebuild engine, and fails the flag check on seeds 1, 5 and 7; ``+reclaim_cut`` stops on seeds 1, 2, 3, 5 and 8. On the repaired RTL all of them pass on seeds 1 to 8, ``+reclaim_cut`` with 5 to 8 walks due during a reclaim walk (run record heavy_resets). ``run.sh`` on commit 54b946c passes all 22 runs in 10.0 minutes at a machine load of about 15: the core run 497,525 checks for ``LINES_PER_DIE`` 1, 425,467 for ``LINES_PER_DIE`` 2, 490,874 on small dies, 969,953 in the reclaim stream, 22,388 under Icarus, and 46,041 to 830,223 in the new phases. The full core run with the flag check also passes on seeds 2 to 5 at ``LINES_PER_DIE`` 1 and 2. Each new check was seen to fail on a bad input: the accumulators-held check on an RTL copy in which a cut parity or pad line does not mark its stripe cut, the flag check on commit db69931, the walk count on dies of 64 blocks (no reclaim), and the set-up checks of ``+version_race`` and ``+failure_streams`` with 300-cycle programs and with no program failures.

The rows with two core resets were taken on the RTL of commit ``e809ec2`` (run record core_reset_rows). The rows for seeds 1 to 8 and 1 to 3 of the full core run were taken before the rebuild engine was added and have not been repeated on it. The Icarus short run was repeated on it. The ``LINES_PER_DIE`` 1 failure runs were taken before the last two changes to the engine (a fill that waits for a rebuild is recorded from one context a cycle, and a slot beat still in the merge stage holds off the delivery); the ``LINES_PER_DIE`` 2 runs include them.

The failure phases were first seen to fail on the design as it was then: with 20 percent of programs failing and no limit per stripe, two fills waiting for rebuilds held both fill contexts while the stripe they rebuilt from waited for a fill, and the buffer never drained (seed 1). That led to fills giving their context back while they wait.

Each check was seen to fail on a planted fault in a copy of the RTL: the stripe builder testbench without the fold forwarding (12 failures), and the core testbench with the version rule removed from the selector and the tag stage (load data), with the fold taking the new bytes instead of new XOR old (stripe parity), with the slot generation bit never flipped (byte-valid rewrite), and with a Closed slot leaving Closed while its stores were in flight (close barrier). Two faults of the design itself were found this way and fixed: a second fill engine could take a slot in the cycle its fill finished and wrote the old LLA's flash data into the slot's next line, and a load lost a beat when a close came between its micro-ops.

The same-cycle read check was seen to fail with the front's line read requested at S5 instead of S4, so that a store reads its beat in the cycle it writes it: 636 checks failed, 220 of them line reads of a beat being written (run 13 of the buffer's out-of-context record). The check of parity reads against accumulator writes has not been seen to fail.

With reclaim built (commit 5391bc5), ``tb/unit/buffer/run.sh`` passes with the same counts as the rows with two core resets above (350,816, 280,240 and 330,673 checks, 19,436 under Icarus). The core testbench sets RECLAIM_LOW to 4 and its map stand-in answers reverse-word reads, but the rewrites of its phases keep enough rows empty that none of them reclaims (0 reverse-word reads, 192 erase commands on 16 blocks of 4 pages). Reclaim is exercised by the reclaim stream below and by the top-level cases ``dr10_log_wrap`` and ``rate_log_wrap``. ``dr10_log_wrap`` passes on commit 39fab18 with 15 reclaims and 39 lines copied for 88 host data lines (run record reclaim). Its earlier stall was not in reclaim: the status of a pad counted against the other group's die after the pad's accumulator had been reused (see Stripe builder).

The reclaim stream (``+reclaim_stream``, dies of 8 blocks of 4 pages, ``LINES_PER_DIE`` 1) writes whole lines of 149 LLAs, a third of the dies' data lines, each once in order and then 400 picked at random, with a masked store after 30 percent and a load after 20 percent of them. It then reads every line back and checks the stripes. Reclaim copies are staged between two stores of the line being written, which is the fullest Open line and the one that priority 3a closes. With the close barrier above it passes 977,900 checks for seed 1 with 392 reclaim copies staged and 3 cycles in which a close met the first beat of a store at T1 behind a waiting copy (commit 9209e90). With a barrier that held the close for that beat it stopped on the progress watch at 11.55 ms, after 25,252 stores.

The stream's stripe check comes while reclaim is still under way. With every stripe checked, the RTL of commit 54f446f passed seed 1 and failed seeds 2 to 7 with 3 to 13 stripe failures, each a stripe whose row was being erased or whose parity had been programmed before its last data members. With unsettled stripes left out it passes seeds 1 to 7 (948,742 to 1,014,723 checks), with 0 to 7 stripes left out. ``+settle`` makes the check first wait up to 500,000 cycles for the device to stay quiet for two sweep intervals and the longest probe: the buffer idle, no erase slot Erasing, no reclaim, walk or copy, and the channel and map stand-ins idle. On that RTL the wait fails on seeds 1 and 2, because reclaims follow one another without end after the stream (README, Known issues).

With the lost lines and the release drain, ``tb/unit/buffer/run.sh`` passes all seven testbenches: the core run 357,288 checks for ``LINES_PER_DIE`` 1, 295,531 for ``LINES_PER_DIE`` 2, 351,452 on small dies and 20,564 under Icarus, with the held load in each full run (run record rebuild). On release 1.0 the held-load phase fails four load checks.

With the parity copy forward (commit ae20f46), the full core run for ``LINES_PER_DIE`` 1, seed 1, passes 332,356 checks with 7 program failures, one of them a parity line, and the ``+failures`` run 25,046 checks. The ``LINES_PER_DIE`` 2, small-die and Icarus runs were not repeated on it. The restage check was seen to fail on a planted queue of two entries that is never read.

The erase checks were seen to fail on a planted fault: with a Used row taken for erase at a count of one instead of zero, the run on 16 blocks of 4 pages failed 11 checks (erased block holds no mapped line, read of a programmed page, load data).

The core-reset checks were seen to fail in the short run on two planted faults. With ``rst`` in place of ``pin_rst`` for the scheduler, as before the row state was kept, 8 checks failed: the four kept-state checks and four erases of blocks that held mapped lines. Without the second erase after a core reset, the check that every cut erase slot completes failed.

The seal count check fails on the RTL before ``stripe_sealed`` followed every end of a stripe's building, in each run in which a walk rule seals a stripe with pad lines, and ``+kept_walk_room`` reaches its state there and then stops (runs/stripes_sealed and runs/walk_room). On commit 17ea34f every run of ``run.sh`` passes but ``+reclaim_cut`` seed 3 on dies of 8 blocks of 2 pages, a listed miss (``tb/unit/buffer/known_misses.txt``), which stops with no erased row in either group and a reclaim copy waiting at the tag stage for a position. Of seeds 1 to 24 of ``+reclaim_cut``, all pass on dies of 8 blocks of 4 pages and all but seeds 3, 8 and 22 on dies of 8 blocks of 2 pages (runs/row_reserve).

Not built
---------

* A lost line's slot holds zeros where bytes were missing from the end of its fill until its swap, and a load of those bytes in that time gets the zeros with status 0.
* A lost line is programmed although its lost entry never points at it, so it takes a row position and a program.
* A failed parity stripe's walk reads the row position again every 1,024 cycles while a line stays mapped behind an Open or older version, with no bound on these map reads, a second failed parity stripe waits for the first, and a reclaim waits for both.
* A reverse-map word of a parity or pad line that finds its queue of 32 full is dropped. Reclaim does not need these words (see Reclaim).
* ``+kept_walk_room`` has no form for ``LINES_PER_DIE`` 2. Built with two lines per die it keeps at most 28 of the 32 slots in 40 resets (seed 1, on commits a60e2df and 8b3cc7d) and fails at set-up.
* No trace events are produced for lines, stripes and rebuilds. Their counters have sources (the Unit interfaces, section Buffer events to trace capture).
