Design review
=============

The plan of the front end was reviewed before any design work by working concrete cases through it and recomputing its budgets. Each finding below has the case that fails, its severity, the fix now in the specification, and the testbench case or run that covers it. Testbench cases are in ``tests/cases/``. The status column gives the state of the covering test and is updated as tests land. No requirement was eased.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The RX clock went through a PLL. A PLL can take 15 ms to lock against the 1 ms retrain limit, and its VCO keeps running when the host clock stops, so a loss goes unseen and a restart on a new word phase fails CRC forever.
     - high
     - The pin clock drives ECLKSYNCB and CLKDIVF directly, a monitor in ``core_clk`` watches the divided pin clock, and the retrain is budgeted at 288.5 us.
     - ``dr01_clock_loss``: clock stopped mid-frame for short and long gaps, restarted on a new word phase, retrain within 1 ms, no store lost or doubled
     - planned
   * - DR-2
     - A Chien search at 8 positions a cycle costs about 3,000 LUTs, which puts a channel at 5,500 to 7,000 LUTs and the design at 72,500 to 84,500 of 83,640.
     - high
     - Syndromes at the byte rate, then serial Berlekamp-Massey and a Chien search at 4 positions a cycle only for sectors with errors. The channel holds off its next read meanwhile. The worst-case decode is 2,734 cycles (54.7 us).
     - ``make ooc-onfi``: LUT count of one channel against 3,000. The reference model's BCH tests at 0 to 16 and at 17 errors.
     - planned
   * - DR-3
     - Trace capture at 200 MB/s plus readout at 40 MB/s is 240 MB/s against the 200 MB/s cap.
     - medium
     - Capture is held to 160 MB/s while readout runs, and the map keeps 80 MB/s.
     - ``make rate``: capture saturated during readout, SDRAM share of each client reported
     - planned
   * - DR-4
     - Both groups reach a block boundary on consecutive stripes, all 16 dies erase together, and every bus idles 2 ms per 128 stripes (308.6 MB/s, a 10 percent margin).
     - medium
     - A new stripe takes the group that can accept it sooner, and group 1 starts half a block in, so the groups erase 32 stripes apart (327.7 MB/s).
     - ``make rate``: sustained run across a block boundary of each group with tBERS 2 ms
     - planned
   * - DR-5
     - A 72-bit ingress FIFO needs nine beats a store and peaks at 391 MB/s, below the link's 400 MB/s.
     - low
     - A 144-bit ingress FIFO of four block RAMs, the header in the side bits, four beats a store.
     - ``dr05_burst_rate``, ``make rate``: 400 MB/s of payload enters the buffer until it fills
     - planned
   * - DR-6
     - Slots were freed at transfer end and accumulators at parity transfer end. A program failure or an uncorrectable sector in an open stripe, or a flash reset that reset dies during programs, lost acknowledged stores.
     - high
     - An accumulator is held until its parity passes program. A failed member is rebuilt from the parity and the other members and staged again. A flash-domain reset never resets a die and reads status first.
     - ``dr06_prog_fail_open_stripe``, ``dr06_uncorrectable_open_stripe``, ``dr06_flash_reset_during_program``, each with a full read-back
     - planned
   * - DR-7
     - A free slot on the parity die of an older stripe went to a newer stripe, so the die programmed page 1 before page 0. With the version rule this also deadlocked: a newer version waited for the older, which waited for its die's earlier parity page, which waited for the newer version to complete its stripe.
     - high
     - Each die programs its reserved pages in ascending order and a slot takes only its die's next reservation, so a closed line waits only for its own die.
     - ``make model``: pipeline model with page order and a stripe with parity. ``dr07_rewrite_closed_incomplete``. The die model's page-order check in every case.
     - planned
   * - DR-8
     - A stream starting mid-line left a partial line that pinned its die. Later stripes of the group needed that die, the accumulators ran out, and stores stalled to the flush interval, about 60 MB/s.
     - high
     - The last Open member of the oldest stripe is closed after the idle interval (20 us), and a close is also made when a store finds no slot or accumulator.
     - ``dr08_stream_mid_line``, ``make rate``: sustained stream that starts mid-line
     - planned
   * - DR-9
     - An asynchronous core reset loses the buffer and the map cache and leaves the link expecting the old numbers, so no frame passes again.
     - high
     - A register-requested core reset is sequenced (credits held, flush, pad, map written back, then core and link reset together and a retrain with RESTART). A pin reset loses the buffer by definition and forces the retrain.
     - ``dr09_core_reset_register``, ``dr09_core_reset_pin``, each in mid-traffic and followed by an access in the first cycle after it
     - planned
   * - DR-10
     - Used rows were never erased. Erased blocks ran out after 7.5 GB, about 27 s at 280 MB/s, and stores then stopped for good. Erasing one die's block while its row still held a live line would also have destroyed that line's parity.
     - high
     - Rows are erased as a unit once no line in them is mapped, and the row with the fewest mapped lines is copied forward through the fill path when erased rows run low.
     - ``dr10_log_wrap``: a die model with few blocks, the log wrapped several times with rewrites, full read-back
     - planned
   * - DR-11
     - The link checked numbers against the core's count, which lags by up to the ingress FIFO's depth. A full-rate burst then drew replay requests, and a link reset with frames in the FIFO could take them twice and answer loads twice.
     - medium
     - The link domain keeps its own running expected number. A link reset flushes the ingress FIFO from both sides, and the host resumes from the core's number.
     - ``dr11_burst_no_replay``, ``dr11_link_reset_ingress``, ``make model``: message model
     - planned

A second review of the plan, with the fixes above in place, found five more cases. Their fixes are in the specification as well.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RV-1
     - Version 1 of an LLA is transferred and its slot freed. Version 2 is then closed and programmed. Version 1's program fails late (cache program reports it after the next page), and its rebuild, staged as a new version, is programmed after version 2 and puts old data over new.
     - high
     - A line stays the older version until its program passes, and no newer version is closed before then. A rebuilt line is staged as the older version again and programmed first.
     - ``rv01_late_prog_fail``
     - planned
   * - RV-2
     - Two streams interleave store by store. Each store to a new line finds no free slot and closes the other stream's half-filled line, so every LLA is filled from flash and programmed twice, below 170 MB/s.
     - high
     - A close for a store that finds no slot or accumulator is made only when nothing drains: no slot Closed, Filling or Programming, and no parity waiting or in flight. Otherwise the store waits.
     - ``rv02_interleaved_streams``, ``make rate`` with interleaved streams
     - planned
   * - RV-3
     - With two lines per die, allocating a slot only for its die's next page leaves the second slot idle. Relaxing the rule lets a newer stripe's line take a page ahead of an older stripe's parity page on the same die, so the die programs out of order or waits on itself.
     - high
     - Pages are reserved in order when a slot is allocated, and a new stripe reserves its row position on all eight dies, parity page included. The next-page test is applied at transfer.
     - ``rv03_lines_per_die_2``, ``make model`` at two lines per die
     - planned
   * - RV-4
     - The host's word boundary slips while its clock keeps running. The clock monitor sees nothing, every frame fails CRC, and the link never recovers.
     - high
     - The receiver retrains after 8 consecutive bad frames, or on seeing the training pattern while linked, and the device sends the training pattern and the exchange on the return link.
     - ``rv04_word_slip_retrain``
     - planned
   * - RV-5
     - A parity line fails program. Its accumulator waits for a pass that never comes, so it is never released, and repeated failures leave no accumulator for new stripes.
     - high
     - The stripe's live data lines are copied forward through the fill path into a stripe that uses the sixth, reserve accumulator, and the failed stripe's accumulator is released once the copies pass program.
     - ``rv05_parity_prog_fail``
     - planned
