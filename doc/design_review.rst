Design review
=============

The plan of the front end was reviewed before any design work by working concrete cases through it and recomputing its budgets. Each finding below has the case that fails, its severity, the fix now in the specification, the tests and runs that cover it, and their status. No requirement was eased.

Tests are named as they exist in the repository: testbench cases by their file in ``tests/cases/`` (run with ``tb/run_cases.sh SIM NAME`` or ``make sim-cases CASES=NAME``), unit testbenches by their runner, and make targets by name. The status says only what has been run and where the result is recorded. "Planned" means that no run is recorded. Where the built design does not yet follow the rule a case tests, the status points to the specification's Open differences.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The RX clock went through a PLL. A PLL can take 15 ms to lock against the 1 ms retrain limit, and its VCO keeps running when the host clock stops, so a loss goes unseen and a restart on a new word phase fails CRC forever.
     - high
     - The pin clock drives ECLKSYNCB and CLKDIVF directly, a monitor in ``core_clk`` watches the divided pin clock, and the retrain takes 128.4 us at worst from the clock's return (chapter Host link, section Retrain time).
     - ``dr01_clock_loss``: four clock stops of 120 ns to 50 us, restarts with the word boundary moved by 0 to 3 bit times, relink within 1 ms, no store lost or doubled. ``tb/unit/link/run.sh`` (``tb_host_link``): a clock stop of 20 us in traffic and a gap of 150 ns.
     - ``dr01_clock_loss``: run, passed on commit 8964640 (``runs/tb_cases``). ``tb/unit/link/run.sh``: run, passed, Up 118.9 us after the clock's return (chapter Host link, section Verification).
   * - DR-2
     - A Chien search at 8 positions a cycle costs about 3,000 LUTs, which puts a channel at 5,500 to 7,000 LUTs and the design at 72,500 to 84,500 of 83,640.
     - high
     - Berlekamp-Massey and the Chien search run only for sectors with errors, and the channel holds off its next read meanwhile. As built, the search tests one position a cycle and the syndromes come from the 224-bit remainder after the sector instead of the byte rate, a deviation that costs decode time: 11,713 cycles (234.3 us) at worst (specification, section Decoder: deviation from the architecture).
     - ``scripts/ooc_onfi.sh`` (in ``make ooc``): LUTs of one channel against 3,000. ``tb/unit/onfi/run.sh``: 48 sectors with 0 to 17 errors against the reference model's codec. ``make pytest``: the reference model's BCH tests at 1 to 16 and at 17 errors.
     - ``scripts/ooc_onfi.sh``: run, passed, 2,833 LUTs before packing and 2,959 after, flash_clk 79.5 MHz (``runs/ooc_onfi``). ``tb/unit/onfi/run.sh``: run, 7 passed, 0 failed, 48 sectors with 0 to 17 errors. Syndromes are computed after the sector, not at the byte rate, because the byte-rate registers (339 to 648 LUT4) do not fit the channel's 41 spare LUTs; worst-case decode 11,713 cycles (chapter ONFI channel and BCH codec).
   * - DR-3
     - Trace capture at 200 MB/s plus readout at 40 MB/s is 240 MB/s against the 200 MB/s cap.
     - medium
     - Capture is held to 160 MB/s while readout runs, and the map keeps 80 MB/s.
     - ``tb/unit/txnmap/run.sh`` (``tb_map_sdram``): map traffic with both trace clients saturated, the share of each client measured. ``dr03_trace_share`` (in ``make rate``): trace capture and readout together at most 200 MB/s at the top level.
     - ``tb/unit/txnmap/run.sh``: run, passed, 160.3 MB/s capture, 39.8 MB/s readout, 12.2 MB/s map (``runs/ooc_txnmap``). ``dr03_trace_share``: run, passed on commit b16ca87, capture and readout together 199.8 MB/s (``runs/tb_cases``, run of that commit). Release 1.0 (commit af2f2d7): ``dr03_trace_share`` fails its saturation check, capture 62.3 MB/s and readout 39.8 MB/s, 102.2 MB/s together, so the cap under a saturated capture client is not shown (``runs/signoff``). Release 1.1 (commit d9a9cdb): ``dr03_trace_share`` passes with its stream started after the power-up erases, capture 159.6 MB/s with a capture word waiting in 100.0 percent of the cycles, readout 39.8 MB/s, 199.4 MB/s together (``runs/trace``, ``runs/signoff``).
   * - DR-4
     - Both groups reach a block boundary on consecutive stripes, all 16 dies erase together, and every bus idles 2 ms per 128 stripes (307.1 MB/s, a 9.7 percent margin).
     - medium
     - A new stripe takes the group with fewer stripes whose parity is not yet transferred, and group 1 starts half a block in, so the groups erase 32 stripes apart (326.3 MB/s).
     - ``rate_block_boundary``: 8 MB of full stores, both groups cross a block boundary with tBERS at 2 ms, and their erases must not overlap.
     - Built in commit bbab2e4: a new stripe goes to the group none of whose dies erases, and the groups' block boundaries are offset by half a block. Since commit b538329 a group with an erase slot Erasing takes no new stripe, and since commit 5d11904 every store restarts the idle count of every stripe, so the oldest stripe is no longer padded while its dies are busy. ``rate_block_boundary``: run, passed on commit 5d11904, 283.8 MB/s, erases 9.5 ms apart (runs/tb_cases). Commit 2b21931 lets an erasing group take stripes while the other group erases too, because with the strict rule ``dr11_burst_no_replay`` had no acknowledgement for 6 ms after a pin reset; on commit b16ca87, which also carries the counters, the ONFI pin change, the registered channel readies and reclaim, ``rate_block_boundary`` fails with 266.6 MB/s against 280 (``runs/tb_cases``), a listed miss whose cause was not traced. ``tb/unit/buffer/run.sh``: run, passed. Release 1.0 (commit af2f2d7): a die erases only once no active stripe of its group owes it a line, and stripe idle counts stop while a store waits (``runs/erase``). ``rate_block_boundary``: 294.6 MB/s with the buffer full, 0 host time-outs, the groups' erases never overlap, but group 0's first erase lies before the rate window, so its erase check fails (269.6 MB/s from the first erase start to the last erase end), a listed miss (``runs/signoff``). Release 1.1 (commit d9a9cdb, loads no longer hold erases off): ``rate_block_boundary`` passes, 299.9 MB/s, 288.0 MB/s from the first erase start to the last erase end, every erase inside the rate window, 0 time-outs (``runs/erase``, ``runs/signoff``).
   * - DR-5
     - A 72-bit ingress FIFO needs nine beats a store and peaks at 391 MB/s, below the link's 400 MB/s.
     - low
     - A 144-bit ingress FIFO of four block RAMs, the header in the side bits, four beats a store.
     - ``dr05_burst_rate`` (in ``make rate``): store payload into the buffer of at least 396 MB/s over stores 256 to 1280.
     - ``dr05_burst_rate``: run, passed on commit 8964640 (``runs/tb_cases``). Release 1.0 (commit af2f2d7): ``dr05_burst_rate`` passes, 400.0 MB/s (``runs/signoff``).
   * - DR-6
     - Slots were freed at transfer end and accumulators at parity transfer end. A program failure or an uncorrectable sector in an open stripe, or a flash reset that reset dies during programs, lost acknowledged stores.
     - high
     - An accumulator is held until its parity passes program. A failed member is rebuilt from the parity and the other members. A flash-domain reset never resets a die, reads status first, and reports every operation of unknown outcome failed.
     - ``dr06_prog_fail_open_stripe``, ``dr06_uncorrectable_open_stripe`` (sectors with 16 and 17 bit errors of a programmed line read by loads before its stripe's parity page is programmed, which the testbench checks), ``dr06_flash_reset_during_program``, each with a full read-back. ``make pytest``: ``test_program_failures_lose_no_store``, ``test_bit_errors_are_corrected_or_rebuilt``, ``test_flash_reset_during_programs``, ``test_open_stripe_rebuilds_from_accumulator``. ``make model``: ``pipeline_l1_failure``, ``pipeline_l2_failure`` and the two runs with a load. ``tb/unit/onfi/run.sh``: flash resets during a cache program and in a program's data input.
     - ``dr06_prog_fail_open_stripe``, ``dr06_uncorrectable_open_stripe``, ``dr06_flash_reset_during_program``: run, passed on commit 8964640 (``runs/tb_cases``). ``make pytest``, ``make model``, ``tb/unit/onfi/run.sh``: run, passed. ``dr06_uncorrectable_open_stripe`` as rewritten: run, passed on commit 7f57a6e, the 17-error read of die 1 at 12,260.9 us came before die 0 programmed the parity page, and every response was right (``runs/tb_cases``). Before it was rewritten the case read its only sector with errors in the read-back, after the parity was programmed. Release 1.0 (commit af2f2d7): the DR-6 cases pass in the coverage run; a fill that meets an uncorrectable sector now rebuilds it (``dr06_fill_uncorrectable``, ``runs/rebuild``). ``dr06_flash_reset_during_erase`` fails: 6 of 34 cut erases were counted as not issued again. Each was issued again and cut by the next flash reset, which the testbench's count missed. With the count corrected the case passes on commit f9a9f6a (``runs/core_reset_rows``).
   * - DR-7
     - A free slot on the parity die of an older stripe went to a newer stripe, so the die programmed page 1 before page 0. With the version rule this also deadlocked: a newer version waited for the older, which waited for its die's earlier parity page, which waited for the newer version to complete its stripe.
     - high
     - Each die programs its reserved pages in ascending order and a slot takes only its die's next reservation, so a closed line waits only for its own die.
     - ``make model``: every pipeline run, with page order and a stripe with parity, and variant 4 without the next-page test. ``dr07_rewrite_closed_incomplete``. The die model's page-order check in every case. ``make pytest``: ``test_die_asserts_page_order``.
     - ``dr07_rewrite_closed_incomplete``: run, passed on commit 8964640 (``runs/tb_cases``). ``make model``: run, passed, variant 4 caught (``runs/model``, run 13). ``make pytest``: run, passed.
   * - DR-8
     - A stream starting mid-line left a partial line that pinned its die. Later stripes of the group needed that die, the accumulators ran out, and stores stalled to the flush interval, about 60 MB/s.
     - high
     - The last Open member of the oldest stripe is closed after the idle interval (20 us), and a close is also made when a store finds no slot or accumulator and nothing drains.
     - ``dr08_stream_mid_line``. ``dr05_burst_rate`` (in ``make rate``) and ``rate_sustained``, whose streams start mid-line; ``rate_sustained`` measures the program rate with the buffer full against 280 MB/s.
     - ``dr08_stream_mid_line`` and ``dr05_burst_rate``: run, passed on commit 8964640 (``runs/tb_cases``). ``rate_sustained``: run, passed on commit 7f57a6e with 308.0 MB/s of host data over 96 data lines in 2.55 ms, and failed on the RTL of commit a5ba281 with an earlier version of its stimulus at 254.3 MB/s (``runs/tb_cases``).
   * - DR-9
     - An asynchronous core reset loses the buffer and the map cache and leaves the link expecting the old numbers, so no frame passes again.
     - high
     - A register-requested core reset is sequenced (credits held, flush, pad, map written back, then core and link reset together and a retrain with RESTART). A pin reset loses the buffer by definition and forces the retrain.
     - ``dr09_core_reset_register``, ``dr09_core_reset_pin``, each in mid-traffic and followed by an access in the first cycle after it. ``dr09_core_reset_register_rows``: programmed stripes on both groups before a register core reset, stores in flight at it, a store right after it, new rows taken and erased by both groups, a wait longer than an erase and a full read-back. ``tb/unit/regbus/run.sh``: the reset sequence and a read in the first cycle after a reset. ``tb/unit/txnmap/run.sh``: core resets of the transaction layer and of the map cache in mid-traffic, each followed by a request.
     - ``dr09_core_reset_register``, ``dr09_core_reset_pin``: run, passed on commit 8964640 (``runs/tb_cases``). ``tb/unit/regbus/run.sh``: run, passed. ``dr09_core_reset_register_rows``: run, passed on commit 7f57a6e, which keeps the row state across the core reset (16 block erases per group after the reset, every response right). On the RTL of commit a5ba281, which erased every row again after the reset, a version of the case on dies of 2 pages per block ran past its 30 ms limit with 18 of 204 read-back responses in, all right so far, so that run showed no loss (``runs/tb_cases``). On commit 123f9fb ``short_mixed`` had read 22 chunks as erased pages after its core reset.
   * - DR-10
     - Used rows were never erased. Erased blocks ran out after 7.5 GB, about 27 s at 280 MB/s, and stores then stopped for good. Erasing one die's block while its row still held a live line would also have destroyed that line's parity.
     - high
     - Rows are erased as a unit once no line in them is mapped, and the row with the fewest mapped lines is copied forward through the fill path when erased rows run low.
     - ``dr10_log_wrap``: dies of 8 blocks of 2 pages, the log wrapped with rewrites (3.2 times in the reference model), full read-back. ``make pytest``: ``test_every_store_reads_back_after_eviction``, ``test_readback_on_full_geometry``.
     - Erase is built (commit bbab2e4), reclaim is not. ``dr10_log_wrap`` builds and fails: it stalls at stimulus line 663 with 346 requests acknowledged, because the log fills with live lines and no row is copied forward; the run was stopped at 65.5 ms simulated (``runs/tb_cases``). On commit d3eccb6 it stalls at the ``wait_idle`` of stimulus line 709 with 426 requests acknowledged and 6 of 107 read-back responses checked; that run was stopped at 65 ms simulated, 30 ms after its last progress. Reclaim is built since commit 08db05e: on commit 0dec4e0 every store is acknowledged (483 requests), but reclaim loops at the ``wait_idle`` of stimulus line 709 and the buffer never drains. On commit b16ca87 the case stalls with 355 stores and 5 loads acknowledged and ends at 60.5 ms simulated on the testbench's 25 ms progress watch (``runs/tb_cases``); it stays a listed miss. ``tb/unit/buffer/run.sh``: run, passed, 168 erases on dies of 16 blocks of 4 pages without a wrap of live lines. ``make pytest``: run, passed. Release 1.0 (commit af2f2d7): ``dr10_log_wrap`` passes, 78,300.8 us, 0.276 reclaim copies per host line (the stall of commit b16ca87 lay in the outstanding-program counts, ``runs/reclaim``). ``rate_log_wrap`` (tBERS cut to 125 us on dies of 8 blocks of 4 pages) gives 246.0 MB/s against 280, a listed miss. ``rate_log_wrap``: 285.0 MB/s on commit dd6a478, whose ONFI channel lets a command for the other die run ahead of a blocked queue head (``runs/reclaim``), and 287.7 MB/s with 0 time-outs on commit 65cfcbe of main (``runs/signoff``); on release 1.1 ``dr10_log_wrap`` was stopped before its end for want of time (``runs/signoff``).
   * - DR-11
     - The link checked numbers against the core's count, which lags by up to the ingress FIFO's depth. A full-rate burst then drew replay requests, and a link reset with frames in the FIFO could take them twice and answer loads twice.
     - medium
     - The link domain keeps its own running expected number. A link reset flushes the ingress FIFO from both sides, and the host resumes from the core's number.
     - ``dr11_burst_no_replay``, ``dr11_link_reset_ingress``. ``make model``: ``link_messages``, and variants 1 and 2 of the message model. ``tb/unit/link/run.sh``: clean traffic without NAK, ``link_reset_req`` in traffic. ``make pytest``: ``test_full_rate_burst_asks_no_replay``, ``test_checker_catches_unflushed_ingress_on_link_reset``.
     - ``dr11_link_reset_ingress``: run, passed on commit 8964640. ``dr11_burst_no_replay``: run, failed on commit 8964640: credits were granted before any row was erased, so the burst waited about 2 ms in the ingress FIFO and the host timed out and replayed (``runs/tb_cases``). Run, passed on commit d3eccb6, where credits wait for an erased row after a pin reset and the host model starts its time-out with the first request after none was outstanding: 0 replays, 0 NAKs, 0 time-outs in 2.3 ms (``runs/core_reset_rows``). Failed on commit af70c4d, whose erasing groups took no stripe, so no store was acknowledged for 6 ms after power-up; passed on commit b16ca87 (``make rate``, ``runs/tb_cases``). ``make model``: run, passed (``runs/model``, run 13). ``tb/unit/link/run.sh``: run, passed. Release 1.0 (commit af2f2d7): ``dr11_burst_no_replay`` passes with 0 replays, and ``dr11_link_reset_ingress`` passes (``runs/signoff``).

A second review of the plan, with the fixes above in place, found five more cases. Their fixes are in the specification as well.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RV-1
     - Version 1 of an LLA is transferred and its slot freed. Version 2 is then closed and programmed. Version 1's program fails late (cache program reports it after the next page), and its rebuild, staged as a new version, is programmed after version 2 and puts old data over new.
     - high
     - A line stays the older version until its program passes, and no newer version is closed before then. A rebuilt line goes into the Open version of its LLA if there is one, and is otherwise staged as the older version again and programmed first.
     - ``rv01_late_prog_fail``. ``make pytest``: ``test_late_program_failure_keeps_newer_version``, ``test_version_checker_catches_early_close``. ``make model``: the failure runs, and variant 2 (version rule ignoring pending programs).
     - ``rv01_late_prog_fail``: run, passed on commit 8964640 (``runs/tb_cases``). ``make pytest``: run, passed. ``make model``: run, passed, variant 2 caught (``runs/model``, run 13).
   * - RV-2
     - Two streams interleave store by store. Each store to a new line finds no free slot and closes the other stream's half-filled line, so every LLA is filled from flash and programmed twice, below 170 MB/s.
     - high
     - A close for a store that finds no slot or accumulator is made only when nothing drains (the specification's drain test). Otherwise the store waits, and the idle and flush intervals stop meanwhile.
     - ``rv02_interleaved_streams`` (in ``make rate``). ``make pytest``: ``test_space_close_checker_catches_missing_drain_test``, ``test_idle_interval_in_real_time_splits_streams``.
     - ``rv02_interleaved_streams``: run, passed on commit 8964640 (``runs/tb_cases``). ``make pytest``: run, passed. The built intervals keep counting while a store waits (specification, Open differences).
   * - RV-3
     - With two lines per die, allocating a slot only for its die's next page leaves the second slot idle. Relaxing the rule lets a newer stripe's line take a page ahead of an older stripe's parity page on the same die, so the die programs out of order or waits on itself.
     - high
     - Pages are reserved in order when a slot is allocated, and a new stripe reserves its row position on all eight dies, parity page included. The next-page test is applied at transfer.
     - ``rv03_lines_per_die_2``. ``make model``: ``pipeline_l2_loads``, ``pipeline_l2_failure``, ``pipeline_l2_failure_load``. ``tb/unit/buffer/run.sh``: the buffer core at ``LINES_PER_DIE`` 1 and 2. ``make pytest``: ``test_every_store_reads_back_after_eviction`` at two lines per die.
     - ``rv03_lines_per_die_2``: run, passed on commit 8964640 (``runs/tb_cases``). ``tb/unit/buffer/run.sh``: run, passed at ``LINES_PER_DIE`` 1 and 2. ``make model``: run, passed (``runs/model``, run 13). ``make pytest``: run, passed.
   * - RV-4
     - The host's word boundary slips while its clock keeps running. The clock monitor sees nothing, every frame fails CRC, and the link never recovers.
     - high
     - The receiver retrains after 8 consecutive bad frames, or on seeing the training pattern while linked, and the device sends the training pattern and the exchange on the return link.
     - ``rv04_word_slip_retrain``. ``tb/unit/link/run.sh``: a word slip of one bit, and a host that trains while Up. ``make model``: variant 5 of the message model (pattern ignored while up).
     - ``rv04_word_slip_retrain``: run, passed on commit 8964640 (``runs/tb_cases``). ``tb/unit/link/run.sh``: run, passed. ``make model``: run, variant 5 caught (``runs/model``, run 13).
   * - RV-5
     - A parity line fails program. Its accumulator waits for a pass that never comes, so it is never released, and repeated failures leave no accumulator for new stripes.
     - high
     - The stripe's live data lines are copied forward through the fill path into a stripe that may use the sixth, reserve accumulator, and the failed stripe's accumulator is released once no map entry points into it.
     - ``rv05_parity_prog_fail``, ``rv05_parity_fail_rebuild`` (seven parity failures, a member read uncorrectable while its stripe is copied forward, full read-back). ``tb/unit/buffer/run.sh``: parity lines fail program in the failure phase. ``make pytest``: ``test_program_failures_lose_no_store`` with 3 parity failures. The pipeline model leaves parity failures out.
     - ``rv05_parity_prog_fail``: run, passed on commit 8964640 (``runs/tb_cases``). The copy forward is built since commit ae20f46. ``rv05_parity_fail_rebuild``: run, failed on commit 080f43e (before) and on ae20f46, where the copy's fill merged the uncorrectable sector as read, and passed on commit cd3ca27, where such a fill drops the sector and rebuilds it (``runs/rebuild``). The core testbench with a parity failure: run, passed on ae20f46. ``make pytest``: run, passed.

The reference model and the protocol models later found the cases below, each shown by a counterexample or a failing run. Their fixes are rules of the specification now. No review of these changes, or of the decoder deviation in DR-2, is recorded.

.. list-table:: Findings of the models
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M-1
     - A rebuilt line is staged as a separate older version while its LLA has an Open version. It takes a position in a newer stripe, waits on its die for that stripe's parity, which waits for the Open version, which waits for the rebuild. Deadlock.
     - high
     - The rebuilt data fills the Open version's missing bytes, and the Open version is programmed in its place. A rebuild is staged only for an LLA without an Open version.
     - ``make model``: variant 9 at two lines per die, variant 8 (a failed line holding back the newer version). ``make pytest``: ``test_separately_staged_rebuild_deadlocks``. Scenario ``tests/cases/model_rebuild_behind_open_version.txt``, not yet a stimulus file.
     - ``model_rebuild_behind_open_version``: run, passed on commit 8964640 (``runs/tb_cases``). ``make model``: run, variants 8 and 9 caught (``runs/model``, run 13). ``make pytest``: run, passed.
   * - M-2
     - A new Open version joins a stripe older than its older version's stripe in the same group. The older version waits on its die for that stripe's parity, which waits for the new version. Deadlock.
     - high
     - While the older version waits for its die, the new version never joins an older stripe of that group.
     - ``make pytest``: ``test_open_version_never_joins_an_older_stripe``. The pipeline model does not reach the case at its sizes (variant 10 not run).
     - ``make pytest``: run, passed.
   * - M-3
     - Every Closed line counts as draining. A Closed line that waits on its die behind the parity page of a stripe with Open lines then holds a waiting store, and no line of that stripe closes until the flush interval.
     - high
     - A line counts as draining only if it reaches its die without another close.
     - ``make pytest``: ``test_drain_test_follows_the_die_queue``.
     - ``make pytest``: run, passed. The built drain test differs slightly (specification, Open differences).
   * - M-4
     - A stripe is sealed when no line has joined it for the idle interval. A sequential stream at 400 MB/s fills a line in 20.5 us, so every stripe is sealed after its first line and padded: 14 stripes of one data line instead of 2 of seven.
     - high
     - A store to any line of the stripe counts as activity, as a join does.
     - ``make pytest``: ``test_seal_counts_stores_as_activity``.
     - ``make pytest``: run, passed.
   * - M-5
     - The intervals count real time. While a store waits for a slot, another stream's stores queue behind it and its half-filled line closes as idle, so lines are programmed twice (2 of 60 for two streams of 30 lines, 3.28 ms of model time instead of 2.22 ms).
     - medium
     - The idle and flush intervals do not count while a store waits for a slot or an accumulator.
     - ``make pytest``: ``test_idle_interval_in_real_time_splits_streams``. ``rv02_interleaved_streams``.
     - ``rv02_interleaved_streams``: run, passed on commit 8964640 (``runs/tb_cases``). ``make pytest``: run, passed. The built intervals keep counting.
   * - M-6
     - The device asks for a replay only when a later frame shows a gap. Two lost requests with nothing behind them are never resent.
     - high
     - The host resends from its acknowledged number after a timeout of its own (Host interface, section Your obligations).
     - ``make model``: variant 6 of the message model (no host timeout). Scenario ``tests/cases/model_link_lost_tail.txt``.
     - ``model_link_lost_tail``: run, passed on commit 8964640 (``runs/tb_cases``). ``make model``: run, variant 6 caught (``runs/model``, run 13). Since release 1.0 the host resends from the device's received number, carried in every control frame, and times out only on a request beyond it (``link_lost_last_request``; ``make model`` variant 7 caught; review finding CR-6 on the stated bound is open).
   * - M-7
     - An exchange frame reaches a host that is already up, and an answer to an earlier exchange reaches a device that is up, after lost training patterns around two clock losses. The first model stopped on both as unexpected frames.
     - medium
     - A training host takes any device control frame without TRAINING as the exchange, an up host takes it as a control frame, and the device leaves Exchange on any host control frame.
     - ``make model``: ``link_messages``. Scenarios ``tests/cases/model_link_exchange_while_up.txt``, ``model_link_stale_exchange_answer.txt`` and ``model_link_request_in_exchange.txt``.
     - ``model_link_exchange_while_up``, ``model_link_stale_exchange_answer``, ``model_link_request_in_exchange``: run, passed on commit 8964640 (``runs/tb_cases``). ``make model``: run, passed (``runs/model``, run 13).
   * - M-8
     - A load of a failed line is rebuilt while a store's delta to another member of the stripe is still in the fold stage, so the accumulator and the slot disagree and the load returns stale data.
     - high
     - A rebuild reads an accumulator only while no fold into it is in flight.
     - ``make model``: variant 7. Scenario ``tests/cases/model_rebuild_fold.txt``.
     - ``model_rebuild_fold``: run, passed on commit 8964640 (``runs/tb_cases``). ``make model``: run, variant 7 caught (``runs/model``, run 13).

The rules changed for release 1.0 were reviewed against the requirements and the specification alone: the received number in the control frames, the erase rules (a die waits for the lines its group's stripes owe it, the load hold of 8,192 cycles, stripe idle counts held while a store waits), the copy forward after a parity program failure, the flag of an uncorrectable sector on the channel's read beats, the hold of a released accumulator until its parity and pad statuses, the channel readies registered on the buffer side, the erase issued again after a flash reset and the time-out of the register core reset. The review found the six cases below. None is fixed in release 1.0. CR-4 and CR-5 are fixed in later commits, and cases for them were written afterwards. The restage queue depth, the accumulator hold and the ready stage gave no failing case.

.. list-table:: Findings of the review of the release 1.0 changes
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - The host keeps all 32 load tags busy with loads of lines on flash while it stores. At most four flash reads are out at once, at 57.2 us each on an idle die, so the loads already past their map read need at least 458 us to answer, and the load hold gives up after 8,192 cycles (149 us). Every hold times out, no erase starts, and stores stop once each group has used its erased rows. Each failed hold also parks swaps and fill map reads for 149 us, so a slot lives about 520 us against the 410 us that one slot a die allows at 280 MB/s.
     - high
     - Take a row for erase when no load past its map read, and no map answer in flight, names that group and block, instead of holding every load.
     - A case on dies of 8 blocks of 4 pages with 32 loads of flash lines outstanding while stores wrap the log, ROW_ERASES rising and every store acknowledged, and a full-geometry rate run with loads at half the requests.
     - Fixed on commit 4b4df88: a row is taken once no load past its map read names it, and map reads of loads are never held (specification, Rows and erase). ``dr04_loads_during_erase`` on dies of 16 blocks of 4 pages: passed on commit 0693ba9, whose rows behave as those of 4b4df88 at that size, 17 of 17 checks, every store acknowledged and read back, 16 rows taken for erase while a load held its map entry, loads pending without a break for 48.9 ms (``runs/erase``). The full-geometry rate run with loads at half the requests was not run.
   * - CR-2
     - After a pin reset both groups take their first rows together and their second rows one sweep later. When credits return a freed slot can take a third row, so each group has a slot Erasing until about 4 ms, and under the buffer chapter's rule that a group with a slot Erasing opens no stripe the first stores wait 2 ms in the ingress bridge. The section Erase and reclaim lets a group take stripes while both groups erase, so the two texts disagree.
     - low
     - Keep the rule of Erase and reclaim and correct the buffer chapter.
     - A full-geometry variant of ``dr09_core_reset_pin`` that stores as soon as credits rise and needs its first acknowledgement within 100 us.
     - Fixed on commit 4b4df88: the buffer chapter follows Erase and reclaim, which the RTL and the reference model already did. ``cr02_first_store_after_pin_reset``: passed on commit 4b4df88, the first store acknowledged 1.2 us after the credits returned from the pin reset (16 of 16 checks) (``runs/erase``).
   * - CR-3
     - A parity line fails and a data member has an uncorrectable sector. A load of that sector reads the map (entry in the failed stripe) and waits behind other flash reads. Meanwhile the walk copies the line, finds nothing live and releases the stripe and its accumulator. The load's reads are uncorrectable, its rebuild no longer finds the stripe, reads the failed parity page and returns status 1 for data that is intact in the copy.
     - medium
     - Release the stripe only when no load past its map read holds an entry in its row position, or read the map again when a rebuild finds its stripe released.
     - A buffer core testbench phase with a parity failure and an uncorrectable sector in one stripe and a load delayed past the release.
     - Fixed: the walk's end starts a drain of the loads that asked for a map read before it, and the stripe is released after it. The testbench phase fails four load checks on release 1.0 and passes with the drain, and ``tb/unit/buffer/run.sh`` passes all seven testbenches (run record rebuild).
   * - CR-4
     - The buffer tells a cut read or erase from a failed one only by ``chan_ready`` being low when the beat or event arrives. After a flash reset ``chan_ready`` can return after about 1.6 us, while the zero beats of cut reads still pass the shared read queue (768 cycles with eight channels cut). The fill then rebuilds a good sector instead of reading it again, and a cut erase retires a good row.
     - medium
     - Mark cut reports explicitly (a cut bit on the zero beats and on erase events), or hold ``chan_ready`` low until the core side is back in Run.
     - ``cr04_flash_reset_cut_read_erase``: a flash reset with a read in data output and an erase queued on every channel, with the erase issued again, ERASE_FAILS and REBUILDS unchanged and the sector read again. ``tb/unit/onfi/run.sh``: a cut read has a beat with ``rdata_cut`` exactly when its event has the cut bit.
     - Fixed in commit 4a22eaf: the channel marks every report it makes up after a flash reset (status bit 6 on events, ``rdata_cut`` on the zero beats), and the buffer and the credit release decide by that mark (``runs/core_reset_rows``). ``cr04_flash_reset_cut_read_erase`` on commit f9a9f6a: every response right, ERASE_FAILS 0 and REBUILDS 0, but the testbench counted 8 of 16 queued erases not issued again because its count of erase starts missed erases, a listed miss. The die model change that fixes the count was not run again, and the case was not run on release 1.0.
   * - CR-5
     - The host has its 102 credits out as rewrites of different lines on flash and writes CORE_RESET. Beyond the 16 slots, 86 stores each need a fill, which two fill contexts take in about 16 ms with clean sectors and 88 ms with errors in every sector, so the 19.1 ms time-out ends a sequence that is still progressing, and the host interface then points to a pin reset, which clears the map.
     - medium
     - Restart the time-out on any progress, and advise a second CORE_RESET rather than a pin reset.
     - ``cr05_core_reset_long_drain``: the credit window filled with rewrites of lines on flash, bit errors in every sector, then CORE_RESET, which must complete without CORE_RESET_TIMEOUT. ``tb/unit/regbus/run.sh``: no time-out while flash events come for three time-outs, and the planted fault ``event_progress`` of ``--break``.
     - Fixed in commit b430c6d: the time-out counts cycles without progress (a step of the sequence, a store acknowledged, a load answered or a channel event), and the host interface advises a second CORE_RESET. ``tb/unit/regbus/run.sh``: run, passed, and the planted fault was caught (``runs/core_reset_rows``). ``cr05_core_reset_long_drain`` on commit f9a9f6a: still draining without CORE_RESET_TIMEOUT 106 ms after CORE_RESET (all 205 requests acknowledged), run not finished, so not yet a pass. Not run on release 1.0.
   * - CR-6
     - The host interface derives its minimum time-out of 300 words from a 256-word control interval and leaves out the 20-word load response that can precede a control frame, which leaves 4 words for the wire. The specification gives both 200 and 256 words for the control interval.
     - low
     - State one interval (200 words) and derive the bound with the response frame and an assumed wire delay.
     - The host partner with its timer at the stated minimum, a wire delay and a response stream during a buffer hold, with no time-out.
     - Fixed in the host interface: one interval of 200 words, at most one load response ahead of a due control frame, and a minimum time-out of 527 words with the request, that response and 1 us of wire each way. ``rate_sustained`` with ``+wire_ns=1000`` had no time-out with the host's timer at 530 words and 132 at 250 words, but its timer ran at most 309 words and it has no response stream during its hold, so the response term is not covered.

The change that makes every copy-forward walk finish (Combining buffer chapter, section Programs cut by a flash reset) was reviewed as a plan against the requirements and the chapter before it was built. The plan kept the budgets (six accumulators, 16 or 32 slots, one rebuild engine, one walk at a time) and changed the rules of Kept slots and walk stripes: a Kept line goes into a walk stripe in its own slot, a fold job of the rebuild engine moves its bytes out of its old stripe's accumulator and into the new one, a Kept slot whose LLA has passed again is folded out and freed, a starved walk takes any Kept line that can go in place, and a walk stripe moves the map only once it has passed whole. The review found the ten cases below. Each fix was built before the first run of the change.

.. list-table:: Findings of the review of the walk changes
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - WR-1
     - A restaged line of a Kept line waits at T2 with no position. The front refused a walk's copy of the same LLA while such a first beat waited and offered it the copy's position, so with no Free slot the walk never ended, and an offer that named the Kept slot would have overwritten the only copy.
     - high
     - A copy is taken despite a waiting first beat of its LLA, which then sees the copy's slot as an older version. The walk stripe is offered to no store.
     - ``flash_reset_heavy`` seeds, buffer core testbench ``+six_cut`` and ``+kept_block``.
     - Fixed in commit 1927222. On commit c420767 ``flash_reset_heavy`` seeds 1 to 5, 7, 9 to 12, 17 and 24 pass, ``+six_cut`` passes on seeds 1 to 4 and ``+kept_block`` on the ten of seeds 1 to 16 that reach its state (runs/walk_inplace).
   * - WR-2
     - Between the in-place take and its fold job, a rebuild of another member of the cut stripe finds no Kept slot at the moved line's position and reads its cut page.
     - high
     - The rebuild lookup finds a slot with a pending fold job, and a moved slot until its loads have drained, at its recorded position.
     - Buffer core testbench, full run and ``+failures``, with the uncorrectable sectors of its failure phases.
     - Fixed in commit 1927222. The full core run and ``+failures`` pass on commit c420767 (runs/walk_inplace). No run was aimed at a rebuild between a take and its fold job.
   * - WR-3
     - A load that read the moved line's degraded entry is rebuilt after the fold-out and gets zeros with status 0.
     - high
     - A moved slot stays in the lookup and is not freed until the loads that read the map before the move have drained (the two-generation drain, started 32 cycles after the move).
     - Buffer core testbench, flash reset phases with loads of cut lines.
     - Fixed in commit 1927222. The flash reset phases pass on commit c420767. No run loads a moved line across its move on purpose.
   * - WR-4
     - A rebuild of a member of the walk stripe uses the in-place slot as a source before its fold into the walk stripe's accumulator.
     - high
     - A freeze gives way to a waiting fold job, so no rebuild takes its sources while one is pending, and a job never starts while a rebuild runs.
     - Buffer core testbench phases.
     - Fixed in commit 1927222. The phases pass on commit c420767; no run was aimed at this window.
   * - WR-5
     - A fill's freeze waits for an Open line that waits for an in-place line's pass, which waits for a fold job that never gets the engine, because fills went first.
     - high
     - Fold jobs go first and wait for nothing.
     - ``+kept_block``, ``+six_cut``.
     - Fixed in commit 1927222. ``+six_cut`` and ``+kept_block`` pass on commit c420767.
   * - WR-6
     - The starved walk's pick of any Kept line, or a match by LLA alone, moves an old Kept copy over a newer map entry whose program has not yet passed.
     - high
     - A Kept line is taken in place only while no program of its LLA has been issued since it was kept (a walk stripe's own lines excepted, as they move nothing until they pass).
     - ``+kept_block``, ``+six_cut``, the version-flag check of the core testbench.
     - Fixed in commit 1927222 with a stale mark. A stale copy whose newer program failed then kept a walk stripe's only die for good in a variant of ``+kept_block`` (four data lines at the first reset, seed 6), fixed in commit c420767, where the version flag check passes in every phase.
   * - WR-7
     - With two lines per die, clearing a folded-out position's taken mark reopens an issued position of a stripe still being built, and a store that joins it is never programmed.
     - high
     - A separate left-out mask for rebuilds. The taken mark is never cleared.
     - Buffer core testbench at ``LINES_PER_DIE`` 2.
     - Fixed in commit 1927222. The full core run at ``LINES_PER_DIE`` 2 passes on commit c420767 (426,091 checks).
   * - WR-8
     - Giving up a walk stripe after some of its lines have swapped leaves them mapped behind a wrong parity, a fold job queued at the give-up writes into a released accumulator, and a second in-place take folds a line back into its old stripe.
     - high
     - A walk stripe's lines swap only once every program of the stripe has passed. A stripe is not released while a fold job into it is queued. A slot remembers that its line is out of its old stripe.
     - ``+six_cut`` (a walk stripe cut by the reset is given up), ``+kept_block``.
     - Fixed in commits 1927222 and c420767 (the home stripe kept in a register). ``+six_cut`` requires a walk stripe that the reset cut to be given up and at most five accumulators held, and passes on seeds 1 to 4 of commit c420767.
   * - WR-9
     - With one line per die a Kept line can go only to its die's next page. An older stripe of the walk stripe's group that stays open keeps that page, and stores into the other group keep it from being sealed.
     - medium
     - A walk whose copy has found no position for 256 cycles seals every other stripe of the walk stripe's group that still takes members.
     - ``flash_reset_heavy`` seeds, ``+kept_block``.
     - Fixed in commit 1927222 by the seal after 256 cycles. The heavy cases pass; no run isolates it.
   * - WR-10
     - A Kept slot whose LLA passed again is folded out of "its stripe" after that stripe was released and its accumulator reused.
     - medium
     - A fold-out only while the stripe at the slot's recorded group and row position is still active.
     - Buffer core testbench flash reset phases.
     - Fixed in commits 1927222 and c420767. The flash reset phases pass.

The review recomputed the fold job's cost: 2 x 512 beats at one beat every four cycles, 4,096 cycles (74.5 us) when no channel takes the read path, 0.52 ms for a walk of seven in-place lines and 2.38 ms for 32 Kept slots, during which load rebuilds and fill merges wait. It gave no failing case for the zeroing after a reset, a moved slot's own version flag, its generation bit and fill count, or reclaim.

The rules added while the change was built (copies placed first in stripes that stores fill, reclaim copies in walk stripes, the last page of a row left to staged lines and copies, the freeze that rests, the die order that skips an issued stripe, the floor with Programming lines, and a walk stripe's lines not counting as draining) were reviewed in the same way on the chapter and the RTL of commit 1927222. That review found the four cases below, traced by hand, not simulated.

.. list-table:: Findings of the review of the built walk changes
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - WR-11
     - A store of an LLA waits at T2 while a copy of that LLA is placed. The copy's slot reaches the store's floor four cycles later, but the offer was withheld only for two, so the store could take a stripe older than the copy's and wait for it for good.
     - high
     - The offer is withheld for four cycles after a copy's take.
     - ``+version_race`` and the heavy cases.
     - Fixed in commit c420767; ``+version_race`` passes on seeds 1 to 4 (runs/walk_inplace). No run was aimed at it.
   * - WR-12
     - A load's rebuild freezes a stripe in which a Ready older version holds back its newer Open version. Only a fill's freeze gave way, so the load was never answered.
     - high
     - A load's freeze gives way and rests like a fill's.
     - The buffer core testbench's failure phases.
     - Fixed in commit c420767. No run was aimed at it.
   * - WR-13
     - A store that waits at T2 with a staged line behind it may open the last page of a row, and other stores then fill that stripe, so a reclaim can still find no position.
     - medium
     - Let such a stripe take only that store and staged lines and copies, or drop the reserve.
     - ``+reclaim_cut`` on dies of 8 blocks of 4 pages.
     - The reserve was dropped in commit 9472916: with it ``+reclaim_cut`` stopped on seed 5 of seeds 1 to 12 of commit c420767 with no erased row left, and without it seed 10 stops in the same way and the other eleven pass (runs/walk_inplace, README known issue 32).
   * - WR-14
     - The chapter said a walk stripe stays open after its walk for the next walk or a reclaim, that a copy goes to the oldest stripe that stores fill, and that a walk cuts in on a reclaim after 16,384 cycles; the RTL does none of these. A comment still named the removed walk offer.
     - low
     - Correct the text and the comment.
     - The chapter and the RTL, read.
     - Fixed in commit c420767 and the chapter of the same change.

The row reserve for copies (Combining buffer chapter, section Reclaim) was reviewed as a plan before it was built, against the requirements, the architecture and the chapter, with the RTL of commit 8b3cc7d read beside it. The plan held new requests at T1 while fewer than two rows' pages were left and a reclaim or a copy-forward walk was under way. The review traced the six cases below by hand; nothing was simulated for it. It found no case where the hold never ends through a flush, a close, a load's probe, the rebuild engine or the fill engine, and none at power-up, a core reset or a pin reset. It did not trace two lines per die beyond the page arithmetic, the other stop forms of the log-wrap input, or the reference and protocol models. The reserve was resized from its findings before the first run.

.. list-table:: Findings of the review of the row reserve
   :header-rows: 1
   :widths: 5 24 6 22 23 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RR-1
     - With 2 pages a block, one flash reset cuts four stripes while a reclaim walk reads. Each walk ends with a pass that places nothing, which seals its walk stripe, so the four walks take four pages and the two-row reserve is gone before the reclaim's seven copies are placed. No row holding a cut stripe can be erased, and the copies wait at the tag stage with no erased row.
     - high
     - The pages owed are counted from the known work: one for each stripe held for a walk, counted from the cut, the reclaimed row's lines over seven, a quarter of the staged lines, and three for the tag stage and the count's lag. A walk stripe is not yet kept for the next walk, and pages taken before a cut are not given back.
     - Buffer core testbench ``+reclaim_cut`` on 8 blocks of 2 and 4 pages, the log-wrap reset cases at the top level.
     - Built (pages owed). See runs/row_reserve for the seeds run; the sharing of a walk stripe between walks is not built (README known issues).
   * - RR-2
     - While stores are held, nothing restarts the stripe idle counts, so a reclaim copy that waits for the copy limit finds its stripe sealed by the idle rule 20 us later and opens another, with six pad lines. A reclaim of 21 lines on 4 pages a block then takes about 16 pages to free 4.
     - high
     - While the hold is set, the idle counts also stop while a reclaim copy waits for the copy limit.
     - ``+reclaim_cut``, ``rate_log_wrap``, ``dr10_log_wrap``.
     - Built. See runs/row_reserve.
   * - RR-3
     - The hold stops the host between two chunks of a line, and the partly written line stays Open for up to the flush interval, holds its die's slot, and is written again in a new version once the hold ends.
     - medium
     - Hold only requests that need a new position.
     - Not covered.
     - Not built: every new request is held (README known issues).
   * - RR-4
     - The plan gave no effect on the stated rates. ``rate_log_wrap`` has a margin of a few percent, and a reclaim stays active until the next sweep.
     - medium
     - Measure the rates with the hold.
     - ``rate_log_wrap``, ``rate_block_boundary``, ``rate_sustained``, ``dr05_burst_rate``.
     - See the README status table for the figures on the commit that holds the reserve.
   * - RR-5
     - An erasing row counts as pages left although its erase may fail and retire it, and a group's current pages count while that group cannot open a stripe.
     - low
     - Count an erasing row only while no die has failed, and a group's pages only while it can open a stripe.
     - Not covered.
     - Not built; traced as a delay, not a stop.
   * - RR-6
     - The draft also registered the row manager's count changes ahead of their queues, which the plan did not list.
     - low
     - Commit it apart with its reason (the placement estimate of core_clk).
     - ``tb/unit/buffer/run.sh``, ``make placed-paths``.
     - Done: commit 0a31e8d.
