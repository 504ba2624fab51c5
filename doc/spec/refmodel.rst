Reference model
===============

The reference model is a Python package (``model/pocono_ref``) that states what the front end must do at the level of frames, stores, lines, stripes and sectors. It has three uses. Its pytest suite shows the properties that the requirements ask of it. Its case generator writes the stimulus and expected files that the top-level testbench plays. Its vector writer gives the BCH and CRC unit testbenches their test data. It runs under Python 3.11 with numpy and pytest, pinned in ``model/requirements.txt``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Content
   * - ``crc``
     - link CRC-32, table driven
   * - ``frames``
     - building and parsing of the six frame types, ingress bridge beats, lane bit streams
   * - ``link``
     - go-back-N at frame level: the device's running expected number, ingress FIFO, acknowledged number and credit limit, and a host that replays
   * - ``gf``, ``bch``
     - GF(2^14) tables, minimal polynomials, g(x), encoder, syndromes, Berlekamp-Massey, Chien search
   * - ``flash``
     - geometry, map and reverse-map words, and the die (page order, program failures, bit errors through the real code)
   * - ``device``
     - combining buffer with versions, selector, stripes and accumulators, channels, map, rows, erase and reclaim, domain resets
   * - ``memory``
     - the flat host memory that gives every expected load result
   * - ``checks``
     - random traffic and the property checkers used by the tests
   * - ``stimulus``, ``vectors``
     - case files and unit test vectors

Running it
----------

.. code-block:: sh

   cd model && python3 -m pytest -q tests          # the model tests (make pytest)
   python3 model/gen_cases.py                      # write tests/cases/*.stim and *.exp
   python3 model/gen_cases.py --check              # compare the committed cases
   cd model && python3 -m pocono_ref.vectors bch OUT
   cd model && python3 -m pocono_ref.vectors crc OUT

Device model
------------

The device model works at event level, not cycle level. Time is kept in nanoseconds and only orders events: a line transfer takes 169 us of its channel, a program 200 us of its die, a fill read 25 us plus 21 us a sector, an erase 2 ms. A store is applied at once if a slot takes it. Otherwise the model runs events until one does, which stands for the link's back-pressure. A load is answered at once from a snapshot of the Open and older versions, and, if that is not complete, from the map entry and one sector of flash, rebuilt from its stripe when the sector cannot be read.

After every store and event the selector runs until nothing changes, in the order of the specification: complete Open lines, parity lines, closes for space and for the idle interval, the flush interval and flush requests. Lines take slots by the allocation rule of the section Page reservation and the next-page rule, stripes reserve their row position on all eight dies, and each die programs its reserved pages strictly in order. The die raises an error on any program below its last page in a block. Rows follow the row states of the specification, with an erase when fewer than two Erased rows are ahead and a reclaim when Erased and Empty rows number fewer than four. A die's erase waits until no stripe of its group still has a line for that die. A row named by a load's map entry is not erased while the load reads it, as in the RTL, but loads are answered at once, so in the model no erase ever waits for a load.

Every store folds new XOR old into its stripe's accumulator, and every fill folds the filled bytes. A failed program or an uncorrectable sector is rebuilt from the accumulator while it is held, and from flash parity afterwards, with members still in slots taken from their slots and pads taken as zero. A rebuild of a sector that meets an uncorrectable member is done once more, and a load whose rebuild fails both times returns status 1 with the bytes held in the buffer and zero elsewhere. A failed program or a fill whose rebuild fails loses its line: the line is programmed with zeros in its missing bytes and mapped as lost, and its loads return status 1 until the LLA is stored whole. Bit errors injected into a die pass through the real BCH encoder and decoder of the ``bch`` module. A flash reset issues unfinished transfers again and treats programs of unknown outcome as failed. A pin reset starts the model again from erased dies with an empty map.

The model does not cover the close barrier within a cycle, the map cache and SDRAM, the trace unit, the 32-entry load table, response replay or credits (the ``link`` module covers the last two at frame level).

Expected results
----------------

The testbench checks loads against the flat memory of the ``memory`` module: every store applied once, in link order, with its byte mask, and zero for every byte never written. Resets of the link, flash, SDRAM and USB domains, the core reset by register, clock stops and slips and bad or lost frames change no expected byte.

After a pin reset every address reads zero, and the host resends, after the exchange, every request that was not acknowledged before the reset (Host interface, sections Your obligations and Resets). A store made since the host last waited for every acknowledgement (``wait_acks`` or ``wait_idle``) may therefore read zero or its value. The model treats such bytes as open until a later store writes them. The generator never loads a chunk with an open byte, and comments it in both files instead.

The generator checks the flat memory against the device model on every load, so each case is also a run of the device model.

Where the model departs from the specification
----------------------------------------------

The model showed five faults in the selector and allocation rules as written. It follows its own rule in each case, and a test shows the fault by running the model with the specification's rule (see Break checks).

.. list-table::
   :header-rows: 1

   * - Rule as written
     - Failing case
     - Model's rule
   * - A rebuilt line is staged as the older version of its LLA (Versions).
     - The rebuilt line takes a slot in a stripe newer than the one holding the LLA's Open version, in the same group. On its die it waits for that stripe's parity page, the parity waits for the Open version, and the Open version waits for the rebuilt line by the version rule. No timer closes the cycle.
     - If the LLA has an Open version, the rebuilt data fills the Open version's missing bytes (folded as a fill) and the failed line is no longer an older version. A staged copy forward of an LLA with an Open version closes that version instead, as reclaim does.
   * - A store takes the lowest open data position of the oldest stripe (Page reservation).
     - The same cycle without a failure: an LLA's older version (for example a reclaim copy) sits in a newer stripe of a group, and a new Open version of it joins an older open stripe of that group.
     - An Open version never joins a stripe of its older version's group that is older than the older version's stripe, while that older version still waits for its die.
   * - Nothing is draining when no slot is Closed, Filling or Programming (priority 3a).
     - A Closed line waits on its die for the parity page of a stripe whose lines are still Open. It counts as draining, so the store waits, and no line of that stripe closes until the flush interval.
     - A Closed line, or a parity line, counts as draining only if every page reserved before it on its die belongs to a Closed line, a pad, or the parity of a sealed stripe without Open lines.
   * - A stripe is sealed when no line has joined it for the idle interval (Pad lines and sealing).
     - A sequential stream fills a line in 20.5 us at 400 MB/s, longer than the 20 us interval, so every stripe is sealed after its first line and padded.
     - A store to any line of the buffer counts as activity for every stripe. Counting only the stripe's own lines still sealed the oldest stripe while its dies were busy and the stream filled a newer stripe, so the model programmed ``rate_sustained`` in 26 stripes for 115 data lines and ``rate_block_boundary`` in 250 stripes for 1,012 data lines. With every store counted they take 16 and 144 stripes.
   * - The idle and flush intervals count time since the last write (priorities 3b and 4).
     - While a store waits for a slot, the stores of another stream queue behind it, and that stream's half-filled line is closed as idle. Interleaved streams then program lines twice: 2 of 60 lines for two streams of 30 lines, which took 3.28 ms of model time instead of 2.22 ms.
     - The intervals do not count while a store is held off.

Reclaim needs more rows per group than its threshold. With four rows per group and a threshold of four, reclaim never ends, so the small-die geometries of the tests and of ``dr10_log_wrap`` use eight.

Properties and their tests
--------------------------

The figures below come from ``python3 -m pytest -q -s tests`` on the commit that added this chapter: 70 passed in 52.5 s.

.. list-table::
   :header-rows: 1

   * - Property
     - Test
     - Result
   * - every acknowledged store reads back after eviction
     - ``test_every_store_reads_back_after_eviction`` (8 blocks of 2 pages, 1 and 2 lines per die), ``test_readback_on_full_geometry``: random full and masked stores and rewrites over 24 and 40 lines, flushes and pauses, then a flush, a check that every slot is free, and a load of every stored chunk and a comparison of its flash copy
     - 1239 and 1261 chunks read back after 4.6 and 3.9 wraps of the log with 36 and 28 reclaims, no fault
   * - stores survive program failures, uncorrectable sectors and flash resets
     - ``test_program_failures_lose_no_store``, ``test_bit_errors_are_corrected_or_rebuilt``, ``test_flash_reset_during_programs``, ``test_late_program_failure_keeps_newer_version``
     - 6 data and 3 parity program failures, 4 corrected and 11 rebuilt sectors, no fault and no line lost
   * - parity rebuilds any one line of a closed stripe
     - ``test_parity_rebuilds_each_position``: 42 whole lines, three of them rewritten by masked stores, then every member of every programmed stripe rebuilt from the other seven in flash, ``test_open_stripe_rebuilds_from_accumulator``
     - 64 members of 8 stripes rebuilt (6 with seven data lines, 2 with pads), parity on channels 0 to 3, every position 0 to 7
   * - BCH corrects 1 to 16 errors
     - ``test_corrects_up_to_16_errors``: 30 random patterns of each weight over data and parity, and bursts at the first and last bits and across the data and parity boundary
     - 500 patterns, 500 corrected, 0 miscorrected
   * - 17 errors are reported uncorrectable
     - ``test_17_errors_reported_uncorrectable``
     - 300 patterns, 300 reported uncorrectable, 0 miscorrected
   * - the primitive polynomial is primitive, g(x) has degree 224
     - ``test_primitive_polynomial``, ``test_generator_degree_and_roots``, ``test_encoder_is_division_by_generator``
     - 16383 distinct powers of alpha, degree 224, alpha^1 to alpha^32 roots
   * - each request is applied once, in order
     - ``test_go_back_n_applies_each_request_once``: 400 requests with 5 percent lost and 5 percent corrupted frames, 10 percent lost control frames and three link resets, ``test_sequence_wrap``, ``test_full_rate_burst_asks_no_replay``
     - every request applied once, no replay request in the error-free burst
   * - frames and the CRC
     - round trips of all six frames and of ingress beats, ``test_crc_catches_every_single_bit_error``
     - 704 of 704 single-bit errors caught
   * - the committed cases are the generator's output
     - ``test_committed_case_matches_generator`` for each of the 19 cases
     - all equal, and the device model agrees with every expected load

Break checks
''''''''''''

Each checker is also run on a broken input and must report it. These runs are tests of their own, so they run in CI.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Test
     - What the checker reports
   * - fill reads zeros instead of the old flash copy
     - ``test_readback_checker_catches_zero_fill``
     - 274 load faults
   * - store folds new bytes instead of new XOR old
     - ``test_rebuild_checker_catches_broken_fold``
     - 40 of 40 members fail to rebuild
   * - newer version closed before the older one passes, rebuilt line staged as a new version
     - ``test_version_checker_catches_early_close``
     - 128 chunks of the line read back old data
   * - die programs any ready line, not its next page
     - ``test_die_asserts_page_order``
     - the die's page-order error
   * - close for space while lines still drain
     - ``test_space_close_checker_catches_missing_drain_test``
     - 13 of 40 interleaved lines programmed twice
   * - rebuilt line staged separately (as written)
     - ``test_separately_staged_rebuild_deadlocks``
     - deadlock, with real-time intervals
   * - Open version allowed into an older stripe (as written)
     - ``test_open_version_never_joins_an_older_stripe``
     - deadlock, with real-time intervals
   * - every Closed line counts as draining (as written)
     - ``test_drain_test_follows_the_die_queue``
     - deadlock
   * - seal on joins only (as written)
     - ``test_seal_counts_stores_as_activity``
     - 14 stripes of one data line instead of 2 of seven
   * - idle interval in real time (as written)
     - ``test_idle_interval_in_real_time_splits_streams``
     - 2 of 60 lines programmed twice, with six interleaved streams
   * - non-primitive and reducible polynomials
     - ``test_primitive_check_rejects_non_primitive``
     - both rejected
   * - one flipped bit of g(x), minimal polynomials with repeats
     - ``test_generator_checker_catches_breaks``, ``test_correction_checker_catches_flipped_generator_bit``
     - roots missing, degree 448, 10 of 10 patterns not corrected
   * - decoder that does not count the Chien roots
     - ``test_uncorrectable_checker_catches_missing_root_count``
     - 20 of 20 patterns of 17 errors miscorrected
   * - CRC word with one flipped bit
     - ``test_crc_check_fails_on_broken_crc``
     - frame rejected
   * - link reset that keeps the core side of the ingress FIFO
     - ``test_checker_catches_unflushed_ingress_on_link_reset``
     - request 5 applied a second time at position 20
   * - edited expected line, line outside the format, device model with a broken fill
     - ``test_check_mode_catches_an_edited_case``, ``test_syntax_check_rejects_bad_lines``, ``test_model_disagreement_is_reported``
     - generator check fails, 3 bad lines, model mismatch
   * - changed codeword or CRC value in a vector file
     - ``test_bch_vector_checker_catches_a_bad_codeword``, ``test_crc_vector_checker_catches_a_bad_value``
     - one fault each

BCH code
--------

The field is built from the primitive polynomial ``0x402B`` by successive multiplication by alpha, and the field constructor rejects a polynomial whose powers repeat. g(x) is the product of the distinct minimal polynomials of alpha^1, alpha^3, ... alpha^31, each of degree 14. The encoder divides by g(x) a byte at a time with a 256-entry table. The decoder evaluates the 16 odd syndromes directly at alpha^j over the set bits of the received word (numpy) and squares them for the even ones, runs Berlekamp-Massey with inversion, and runs the Chien search over all 8416 positions of the shortened code at once (numpy). A sector is uncorrectable when the locator's degree exceeds 16, differs from the register length, or differs from the number of roots found. A decode takes about 5 ms.

Unit test vectors
-----------------

``python3 -m pocono_ref.vectors bch OUT`` writes 78 vectors: four random patterns for each error count from 0 to 17, the all-zero and all-ones sectors, single errors at the first and last bit, 16-bit bursts at both ends and across the data and parity boundary, and a 17-bit burst at the end. A pattern of 17 errors that the model's decoder would miscorrect is left out and counted in the command's output line. There were none. Each vector is a group of lines, numbers in hexadecimal unless stated.

.. list-table:: BCH vector lines
   :header-rows: 1

   * - Line
     - Content
   * - ``vector INDEX ERRORS STATUS COUNT``
     - decimal. STATUS 0 clean, 1 corrected, 2 uncorrectable. COUNT is the number of corrected bits.
   * - ``data D``
     - the 1024 data bytes, byte 0 first
   * - ``code C``
     - the 1052-byte codeword. Read with ``%h`` into ``reg [8415:0]``, bit ``e`` is the coefficient of x^e.
   * - ``errors E ...``
     - degrees of the flipped bits, decimal, nothing for none
   * - ``received R``
     - the codeword with those bits flipped
   * - ``syndromes S1 S3 ... S31``
     - the odd syndromes, four digits each
   * - ``locator L0 L1 ...``
     - the error locator with L0 = 1, for STATUS 1 only. An inversionless decoder holds a multiple of it.
   * - ``corrected D``
     - the data the decoder returns: the sent data for STATUS 0 and 1, the received data for STATUS 2

``python3 -m pocono_ref.vectors crc OUT`` writes the CRC of ``123456789``, of the empty string, of random strings of 1 to 16, 76, 84 and 88 bytes, and eleven whole frames of all six types.

.. list-table:: CRC vector lines
   :header-rows: 1

   * - Line
     - Content
   * - ``crc N VALUE DATA``
     - N bytes (decimal) in wire order and their CRC. VALUE is the frame's CRC word, whose bits 7:0 go first on the wire.
   * - ``frame NAME N W0 ... W(N-1)``
     - the N words (decimal N) of a frame, w0 first and the CRC word last
