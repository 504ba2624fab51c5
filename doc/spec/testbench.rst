Testbench
=========

The top-level testbench (``tb/top/tb_top.sv``) drives ``pocono_top`` through its pins, as a board would. A behavioural host link partner sits on the link pins, sixteen ONFI die models on the eight channels, an SDRAM model on the SDRAM pins and a USB FIFO model on the bridge pins, and a 25 MHz oscillator clocks the PLLs. The testbench reads a case's stimulus file, plays it into the host partner, and checks every load response against the case's expected file. The models check the device's timing and protocol at every pin as they go. The same sources build under Verilator 5 (``--binary --timing``) and Icarus 13 (``-g2012``), with the project's own models of the ECP5 primitives in ``sim/ecp5/``.

The models are event-driven. A model wakes on the edges of the signals it watches and on its own timers, never on a fine time step, so a die that is idle costs nothing.

Running cases
-------------

``tb/run_cases.sh SIM CASE...`` builds the testbench into ``build/tb/SIM/``, once for each set of case parameters, and runs each case from ``tests/cases/``. It prints the testbench's progress lines, a summary line per case with the simulated time and the speed, and a final ``N passed, N failed``. It exits non-zero if any case fails, if a case file is missing, or if a build fails. Before building it lists every ECP5 primitive named in the RTL that has no model in ``sim/ecp5/``. It reads the primitive models with Verilog-2005 keywords, as the RTL rules ask of them.

.. code-block:: sh

   tb/run_cases.sh verilator smoke short_mixed
   TIMEOUT_MS=200 tb/run_cases.sh icarus dr01_clock_loss

.. list-table:: Run options
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``TIMEOUT_MS``
     - per case, see Cases
     - simulated time after which a case fails
   * - ``WALL_LIMIT``
     - 600 s plus 100 s (Verilator) or 2000 s (Icarus) per simulated millisecond of the limit
     - wall-clock seconds after which a case is stopped and fails
   * - ``TB_BUILD=DIR``
     - ``build/tb``
     - folder of the builds and logs, so that runs of different trees do not share one
   * - ``REUSE=1``
     - off
     - run an earlier build of the same parameters as it is, so that several runners can share one build
   * - ``SRC=DIR``
     - the checkout
     - take ``rtl/`` and ``sim/ecp5/`` from another tree, for example an export of a commit
   * - ``COVERAGE=1``
     - off
     - Verilator only: build with line coverage into ``build/tb/verilator-coverage/`` and write one coverage file per case
   * - ``TB_STANDIN=1``
     - off
     - run the cases against the link-level stand-in instead of the RTL
   * - ``PLUSARGS``
     - none
     - further plusargs for every case
   * - ``+case=NAME``, ``+cases=DIR``
     - ``smoke``, ``tests/cases``
     - case to run when you start the simulation yourself
   * - ``+onfi_time_div=N``
     - 1
     - divide the die busy times (tR, tPROG, tBERS, tDBSY) by N, down to 200 ns, for quick functional runs
   * - ``+onfi_seed=N``
     - die number
     - seed of the injected bit positions
   * - ``+onfi_read_errors=N``
     - 0
     - N bit errors in every page read, on top of those a case injects
   * - ``+onfi_trace``
     - off
     - print every command a die latches, with its address cycles and status
   * - ``+link_trace``
     - off
     - print every device control frame the host partner receives outside the up state, and every one with a flag other than RX_ALIGNED
   * - ``+rate_target=N``
     - 280
     - host data rate in MB/s that the ``rate_*`` cases must reach
   * - ``+sched_probe=N``
     - off
     - on builds with ``TB_RTL_PROBES``, print a summary of the eviction scheduler every N us (lines programmed per group, the share of cycles in which a store waits, each group's erase state, channels in transfer, mean slot counts by state), and each stripe opened or sealed, row record and flush as it happens, with the prefix ``[probe]``

The options without a plus sign are environment variables of the runner.

``make sim-smoke`` runs the smoke subset under Verilator for CI.

The model self-tests run with ``tb/models/tests/run.sh [icarus|verilator]``. The testbench itself is tested with ``tb/top/tests/run_selftest.sh SIM``, which builds it around a link-level stand-in for ``pocono_top`` (the host partner in its device mode), plays a generated case with CRC errors, a dropped frame, lane skew, drift, a clock stop and a clock slip, and then plays it again with one wrong expected byte, which must fail.

How a case runs
---------------

The testbench holds ``rst_n`` low for 1 us, waits for the link to come up, and then executes the stimulus line by line. Stores and loads are queued to the host partner, which sends them as fast as the link and the device's credits allow. A link fault, a reset or a flush waits until the requests before it have started on the wire, so that it meets them in mid-traffic as the case intends, and a clock stop cuts the last of those frames. The other lines act as described in the Unit interfaces, sections Testbench stimulus files and Additions for the top-level testbench. Register accesses (flush, domain resets and the polling of ``wait_idle``) go through the USB FIFO model with the register protocol of the Host interface.

Exposed pages
'''''''''''''

A flash reset cuts only what is in flight, so a case that must meet a page of a stripe before it is programmed puts ``wait_exposed N`` ahead of its ``reset flash``. The line waits, as a reset does, until the requests before it have started on the wire. It then holds the stimulus, for at most N microseconds (decimal), until one of the 16 die models is in the data input of a program with its row latched (from its last address cycle to the confirm, including the wait between the two planes) or runs a program in its array. Both are sampled every 20 ns from the die models, so the line needs no probe of the design and works on the netlist and the stand-in too. The testbench prints each such die with its block and page and what it is doing. A page in data input is still in its slot, and one in the array is not yet known to have passed, so either is exposed to the reset that follows. The register write of the reset takes about 1 us, so the cases that print the dies at the reset pulse (see Checks of particular cases) show what it actually met. If no page is exposed within N us, the testbench says so and goes on, and the case fails at its end, because its resets did not test what they were meant to.

After the last line the testbench waits until every request is acknowledged and every expected response has arrived, then runs its final checks and prints ``N passed, N failed``. A failed check ends the simulation with ``$fatal``, so the simulator exits non-zero.

Register and trace lines
''''''''''''''''''''''''

The register and trace cases use three stimulus lines and three expected lines that only this testbench reads. Addresses and values are hexadecimal. A register line waits, as a reset does, until the requests before it have started on the wire.

.. list-table::
   :header-rows: 1

   * - Line
     - File
     - Meaning
   * - ``reg_write ADDR VALUE``
     - stimulus
     - write the register over the USB bridge, retrying while it answers BUSY
   * - ``reg_read ADDR``
     - stimulus
     - read the register the same way
   * - ``trace_check``
     - stimulus
     - poll TRACE_WRITTEN and TRACE_SENT every 20 us (at most 200 times) until they are equal and that many records have arrived, then compare the records with the ``trace`` lines
   * - ``reg write ADDR STATUS``
     - expected
     - the status of the next ``reg_write``
   * - ``reg read ADDR STATUS VALUE MASK``
     - expected
     - the status of the next ``reg_read``, and its data ANDed with ``MASK``
   * - ``trace CODE UNIT A AMASK B BMASK``
     - expected
     - one record of that code. A unit of ``ff`` matches any unit, and fields A and B are compared under their masks.
   * - ``trace_absent CODE``
     - expected
     - no record of that code may arrive

The counts can stand still for a while as records wait in the record FIFO. Trace capture and readout keep their SDRAM shares while the forward map is cleared (Map cache and SDRAM controller, Clients and shares), so a case can reach ``trace_check`` before CORE_READY, as ``trace_during_map_clear`` does.

Register lines are matched to the expected register lines in order, so a missing or extra access fails. A USB monitor in the testbench parses every byte the bridge sends, as a host would, and keeps each complete trace record. In ``trace_check`` each record whose code has ``trace`` lines takes the first unmatched line that it fits. A record that fits none and a line that no record takes both fail, so the order among the records of one code is free, while their fields (the sequence number of a store, for example) are exact. The timestamps must not fall, except on a records-lost record, and the load response records must carry consecutive response numbers. Row records pair by group and block: an erase started (``0x40``) may not come again before its erase done (``0x41``), and a done must follow its start, except the first record of a row, whose erase may have started before the capture. Reclaim started and done (``0x42``, ``0x43``) pair the same way, and a capture-started record (``0x7F``) starts the pairs afresh. When records were lost, a case that forbids records-lost records has only the records ahead of the first one judged, and a case that allows them is not judged, which the log says.

The hand-written inputs in ``tb/top/tests/bad/`` show each of these checks failing. Copy them into a case folder and run them as cases: ``bad_registers`` (a wrong value, a read out of step and a left-over expected line), ``bad_trace`` (a wrong sequence number and a forbidden code), and ``good_trace``, which passes as it is and fails with ``+trace_break=1`` (the first record dropped) or ``+trace_break=2`` (two load response records swapped). ``row_records_power_up`` fails its row-record check with ``+trace_break=3``, which receives the first row record twice.

A ``reset usb`` line writes USB_RESET, then holds TXE# of the USB model high for 20 us, which covers the reset 4.7 us after the answer. Both the monitor and the USB model then drop a partly received packet and start again at the next command byte, because the bridge drops the packet it was sending and starts again at the first record not completely sent.

Progress is printed as ``[tb]`` lines: one for every 256 requests, one for every waiting, reset or link fault line of the stimulus, and a heartbeat every 500 us of simulated time with the stimulus line, the link state and the counts of acknowledged requests and checked responses.

Checks
------

.. list-table:: Checks of every case
   :header-rows: 1

   * - Check
     - Fails when
   * - response
     - a response differs from the oldest open expected line of its tag in address, status or any data byte, or has no open expected line
   * - completion
     - a request is not acknowledged, or an expected response has not arrived, by the end of the case
   * - count
     - the number of loads sent differs from the number of expected lines
   * - time-out
     - the case runs past its simulated time limit
   * - die
     - any die reported a timing, page-order or command error, or a reset (``FFh``) aborted a program or erase in a case without a pin reset
   * - faults
     - an injected program failure never met a program of its block and page, or injected bit errors never met a read, so the case did not test what it meant to
   * - SDRAM
     - the SDRAM model reported a timing, command, initialization or refresh error
   * - link protocol
     - the host partner saw an acknowledgement beyond the last request sent, a replay request outside its window, a response for a tag with no load, or a response whose address is not the load's
   * - control interval
     - two good device control frames received while the host partner is up start more than 200 words apart with no load response ahead of the due frame, more than 235 words apart with one, or have two or more load responses ahead of it (Host interface, Linking). On an idle link the next control frame starts at word 200 of the gap, so the frame is due there. A response counts as ahead of it when its last word is at word 200 or later. A control frame made due earlier by a new acknowledged number or credit limit cannot be told apart at the host, so only the interval is checked. A gap with a bad frame or a retrain in it is not measured.
   * - registers
     - a register access was not answered, or answered with a status other than done after the BUSY retries
   * - register lines
     - a ``reg_read`` or ``reg_write`` differs from its expected line in status or masked data, has no expected line in step, or an expected register line is left over
   * - exposed pages
     - a ``wait_exposed`` line ended at its bound with no page exposed

.. list-table:: Checks of particular cases
   :header-rows: 1

   * - Case
     - Check
   * - ``dr01_*``
     - the link is up again less than 1 ms after the host's clock returns, measured by the host partner from the clock's restart to the end of the exchange after which the link stays up for at least 10 us
   * - ``dr05_*``
     - store payload enters the buffer at 396 MB/s or more (99 percent of the link's 400 MB/s), measured at the host partner from the acknowledgement times of stores 256 to 1280 of the case
   * - ``dr11_burst_no_replay``
     - the device sent no replay request, and the host replayed no frame and timed out on none
   * - ``dr11_link_reset*``
     - the link retrained, and (by the response check) no load was answered twice
   * - ``dr09_*``
     - the exchange after the core reset carried RESTART. The block erases of each group since the last register core reset are printed.
   * - ``dr06_uncorrectable_open_stripe``
     - at least one read with more than 16 injected bit errors was made before the parity page of its stripe was programmed, so the decoder met an uncorrectable sector while the stripe's parity existed only in its accumulator
   * - ``rate_*``
     - host data programmed to flash at 280 MB/s or more with the buffer full, over at least 64 host data lines and 1 ms (see Sustained rate)
   * - ``rate_block_boundary``
     - each group crossed into a new block and erased a block during the stream, every such erase lies inside the rate window, and the two groups never erased at the same time (see Block boundaries)
   * - ``dr03_trace_share``
     - trace capture and readout together take at most 200 MB/s of the SDRAM, a capture word waited in at least 90 percent of the cycles, the readout ran, and the column commands at the SDRAM pins match the granted words within 8, over a window of at least 500 us (see SDRAM share)
   * - ``rv04_*``
     - the clock slip caused a retrain
   * - ``dr06_two_members_lost``
     - LOST_LINES reads 2 and STATUS has LINES_LOST set at the end of the case
   * - ``dr06_two_fills_rebuild``
     - UNCORRECTABLE equals the number of die reads with more than 16 injected bit errors, and LOST_LINES reads 0, at the end of the case. REBUILDS is printed.
   * - ``cr04_flash_reset_cut_read_erase``
     - The flash reset does not wait for the requests before it to be sent. It is held, for at most 5 ms, until a die is in the data output of a read (a falling RE# within the last 200 ns), its channel holds an erase that it has taken and that has not started in a die's array, and no program taken by a channel has ended in its die's array. The case needs the reset to meet such a read and such an erase. Each erase cut in the array must be followed by two erases of its block on its die, each erase cut in a channel by one, and ERASE_FAILS and REBUILDS must read 0 at the end.
   * - ``cr05_core_reset_long_drain``
     - Every sector read has 16 bit errors from the start of the stimulus until the register core reset is over. After the CORE_RESET write the testbench polls STATUS every 50 us until CORE_RESET_BUSY is clear. The sequence must end with a reset (an exchange with RESTART after the write) and without CORE_RESET_TIMEOUT.
   * - ``link_response_interval``
     - a load response went out ahead of a due control frame in at least one gap
   * - ``trace_during_map_clear``
     - the ``trace_check`` ends before the load of a never-written chunk sent just ahead of it is answered, so the trace records were written and read out while the forward map was cleared
   * - ``data_lines_count``
     - once the case is idle, DATA_LINES, PARITY_LINES and PAD_LINES equal the data, parity and pad lines that the dies programmed, told apart by the kind bits of each page's spare word. No program fails in the case, so every line programmed has passed.
   * - ``data_lines_count``, ``rv05_*``, ``stripes_sealed_*``
     - STRIPES_SEALED equals the stripes that received a pad line at the dies. The testbench counts a stripe (group, block and page) at the first pad program that one of its eight dies starts after that die last erased the block, so a row used again after an erase counts again. The count does not depend on which rule of the scheduler sealed the stripe, or on whether its programs passed. None of these cases resets the flash or clears the counters.
   * - ``cr02_first_store_after_pin_reset``
     - After the pin reset, the credits count as returned once the host is up after an exchange with RESTART and its credit limit is beyond its oldest request. The first store acknowledgement must follow within 100 us. The longest wait for a store acknowledgement is printed.
   * - ``flash_reset_stripe_in_flight``
     - The flash reset waits, for at most 5 ms, until one die has started a program whose status no status byte with ARDY set has yet reported, while at least two other dies of its group are in the data input of the same block and page. The case fails if that never happens. The testbench prints the dies and the row it found. A flash reset never resets a die, so a die that the reset leaves inside an unfinished command sequence reports the status read and the next command of its channel as command errors (see the ONFI channel chapter, section Resets). Such a sequence is the address cycles of a read, program or erase, a two-plane erase between its planes, or the data input of a program. The errors of such a die, up to and including the command that takes it out of that sequence (its first command other than 70h), are printed per die with the sequence named and are not counted by the die check. PROGRAM_FAILS and REBUILDS are printed at the end.
   * - ``log_wrap_close_barrier``
     - None beyond the checks of every case. STATUS, SLOTS, ACCUMULATORS, ERASED_ROWS, ROW_ERASES and RECLAIM_COPIES are printed at the end, also when the progress watch ends the case.
   * - ``flash_reset_traffic_seed*``, ``flash_reset_heavy_seed*``, ``flash_reset_exposed_seed*``, ``flash_reset_log_wrap_seed*``
     - At the end of each flash reset pulse the testbench prints the dies left in the data input of a program, those left in address cycles and those whose program status is still unread (in netlist and stand-in builds, just before the register write). The resets together must leave at least one die in data input. The command errors of every die left inside a command sequence are counted apart, as in ``flash_reset_stripe_in_flight``. The ``wait_flush`` line fails the case if FLUSH_BUSY is still set 10 ms after its FLUSH. LOST_LINES must read 0 at the end. The time of the last acknowledgement, the requests acknowledged and the longest wait for a store acknowledgement are printed, and so are PROGRAM_FAILS, REBUILDS and the buffer registers.

The erases taken by a channel and the programs it has taken are counted at the channel's command port (``cmd_accept``), so these two counts are absent from netlist and stand-in builds.

Cases
-----

The cases in ``tests/cases/`` are written by the reference model's case generator, which the Testbench cases document describes. Every case is checked response by response against its expected file, and by the checks of every case above. The table gives what the testbench adds for each case and its simulated-time limit. The limits are about three times the reference model's time estimate, with the power-up and the link training added.

.. list-table::
   :header-rows: 1

   * - Case
     - Testbench checks beyond the responses
     - Limit
   * - ``smoke``, ``short_mixed``
     - none. These two run in CI (``make sim-smoke``).
     - 30 ms
   * - ``dr01_clock_loss``
     - relink within 1 ms of each clock return
     - 30 ms
   * - ``dr05_burst_rate``
     - store payload into the buffer of at least 396 MB/s
     - 30 ms
   * - ``dr06_prog_fail_open_stripe``, ``rv01_late_prog_fail``
     - none beyond the check of every case that each injected failure met a program and each injected bit error a read
     - 30 ms
   * - ``rv05_parity_prog_fail``
     - STRIPES_SEALED against the stripes with a pad line at the dies
     - 30 ms
   * - ``dr06_uncorrectable_open_stripe``
     - a sector beyond correction read before its stripe's parity page was programmed
     - 30 ms
   * - ``dr06_flash_reset_during_program``
     - no die operation is aborted, because a flash reset must not reset a die
     - 30 ms
   * - ``dr07_rewrite_closed_incomplete``, ``dr08_stream_mid_line``, ``rv02_interleaved_streams``
     - none beyond page order, which the dies check
     - 30 ms
   * - ``dr09_core_reset_register``
     - RESTART in the exchange after the reset
     - 30 ms
   * - ``dr09_core_reset_register_rows``
     - RESTART in the exchange, on dies of 8 blocks of 4 pages, so that the rows programmed before the reset must survive it while both groups take and erase new rows
     - 30 ms
   * - ``dr09_core_reset_pin``
     - RESTART in the exchange. Program aborts by the power-up ``FFh`` are allowed here.
     - 40 ms
   * - ``dr10_log_wrap``
     - dies of 8 blocks of 2 pages, so page order and erase-before-program are checked over several wraps
     - 300 ms
   * - ``dr11_link_reset_ingress``
     - a retrain, and no response twice
     - 30 ms
   * - ``dr11_burst_no_replay``
     - no NAK, no replayed frame and no host time-out
     - 30 ms
   * - ``rv03_lines_per_die_2``
     - built with ``LINES_PER_DIE`` = 2
     - 30 ms
   * - ``rv04_word_slip_retrain``
     - a retrain after the slips
     - 30 ms
   * - ``bch_error_counts``
     - none beyond the check of every case that each injected bit error met a read
     - 30 ms
   * - ``registers_*``, ``trace_readout``
     - the register lines, and in ``trace_readout`` the trace records
     - 30 ms
   * - ``rate_sustained``
     - host data to flash of at least 280 MB/s with the buffer full
     - 30 ms
   * - ``rate_block_boundary``
     - the same rate with both groups crossing a block boundary, and the erase checks
     - 120 ms
   * - ``link_lost_last_request``
     - none. The last store and the last load are acknowledged only if the host's time-out resends them, so the completion check fails without it.
     - 30 ms
   * - ``rate_log_wrap``
     - the same rate while the log of dies of 8 blocks of 4 pages wraps twice
     - 100 ms
   * - ``dr03_trace_share``
     - the register lines and the SDRAM share checks
     - 30 ms
   * - ``dr06_two_members_lost``
     - LOST_LINES and LINES_LOST after two loads that lose their data
     - 30 ms
   * - ``dr06_two_fills_rebuild``
     - UNCORRECTABLE and LOST_LINES after 14 fills, four of whose lines have an uncorrectable sector
     - 30 ms
   * - ``cr04_flash_reset_cut_read_erase``
     - a flash reset held until it cuts a read and a queued erase, the cut erases issued again, ERASE_FAILS and REBUILDS zero
     - 60 ms
   * - ``cr05_core_reset_long_drain``
     - the register core reset ends without CORE_RESET_TIMEOUT while every sector read has 16 bit errors
     - 150 ms
   * - ``cr02_first_store_after_pin_reset``
     - the first store acknowledged within 100 us of the credits' return after a pin reset
     - 40 ms
   * - ``flash_reset_stripe_in_flight``
     - a flash reset held until a stripe is in flight, with a die awaiting its program status and two in data input
     - 60 ms
   * - ``log_wrap_close_barrier``
     - none. The progress watch ends the case as failed if the store path stops.
     - 100 ms
   * - ``flash_reset_traffic_seed1`` to ``flash_reset_traffic_seed6``
     - three flash resets in random traffic that leave at least one die in data input, a final flush that ends within 10 ms, and LOST_LINES 0
     - 40 ms
   * - ``flash_reset_heavy_seed*``
     - the same checks, with the resets in a stream of whole lines over a pool of 50 to 120 LLAs. The progress watch ends the case as failed if the store path stops.
     - 60 ms
   * - ``flash_reset_exposed_seed*``
     - the checks of ``flash_reset_heavy_seed*``, with each reset held by ``wait_exposed`` until a page is exposed
     - 60 ms
   * - ``flash_reset_log_wrap_seed*``
     - the same checks on dies of 8 blocks of 2 pages while the log wraps and reclaim copies
     - 150 ms
   * - ``stripes_sealed_walk``
     - STRIPES_SEALED against the stripes with a pad line at the dies, walk stripes among them
     - 30 ms
   * - ``link_response_interval``
     - a load response ahead of a due control frame, within the control interval check of every case
     - 30 ms
   * - ``copy_forward_count``
     - the register lines
     - 30 ms
   * - ``data_lines_count``
     - the line counters and STRIPES_SEALED against the programs of the dies
     - 30 ms
   * - ``trace_during_map_clear``
     - the trace records, read out before the forward map is clear
     - 30 ms

The register and trace cases are written by ``model/gen_register_cases.py``, which extends the reference model's case generator with the register lines above. It holds the register map of the Host interface (address, access, reset value and the bits a write keeps) and takes the counter values, SLOTS and ACCUMULATORS from the reference model's device at the point of the read. ``python3 model/gen_register_cases.py --check`` compares the committed files with its output. The generator gives the model's selector the interval registers as they are written, in steps of 64 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Exercises
   * - ``bch_error_counts``
     - two complete lines and a flush make a padded stripe (dies 1 and 2, parity on die 0). Seventeen loads of the first line follow, one a sector read, with 1 to 17 bit errors, then 16 and 17 on the second line, and a full read-back. A sector with 17 errors is rebuilt from the stripe's flash parity. This case is written by ``model/gen_cases.py``.
   * - ``registers_access``
     - every register of the Host interface read after power-up (the bits that power-up still changes are masked), sixteen unaligned or unused addresses read and written (status 2, data zero), patterns written into every writable register and read back, INJECT with DISABLE set only, writes to every read-only register, and STATUS, SLOTS, ACCUMULATORS, LINK_NUMBERS, RESPONSE_NUMBERS and TIMESTAMP_HI after traffic. FLUSH_BUSY is read at once after a FLUSH with an Open line.
   * - ``registers_intervals``
     - two partial lines, each drained with ``wait_idle``, so that the erases of the power-up are over before any read, then both intervals off (a partial line stays Open for 800 us), FLUSH_INTERVAL of 640 cycles (the line closes, its stripe stays open), IDLE_INTERVAL back at 1,100 cycles (the stripe is sealed), and the idle close of a last Open member, each seen in SLOTS and ACCUMULATORS
   * - ``registers_counters``
     - COUNTERS_CLEAR 5 ms after the first load, once the erases that follow power-up are over, then two complete lines and a partial one closed by a flush, a sector with 5 bit errors and one with 17, three chunks of the first line again (a fill from flash), and every counter read against the model's counts. A link reset must raise LINK_RESETS by one, and a second COUNTERS_CLEAR must return every counter to zero.
   * - ``dr03_trace_share``
     - an idle of 3.6 ms after the first load, in which both groups end the third erase after power-up, then capture of every event class into a cleared ring with readout on, while 6,144 full stores run at the link's rate, each followed by a load, alternately of the chunk stored 64 stores before (a buffer hit) and of a never-written chunk of a new line (a map read from the SDRAM). Capture and readout are then turned off and the ring cleared.
   * - ``trace_readout``
     - capture of every event class with readout from a cleared ring, stores (a third of them masked) and loads with a USB reset in the readout, then every store, load and response record, the capture-started, domain-reset, flush-started and flush-done records, no link or records-lost record, and TRACE_CLEAR
   * - ``copy_forward_count``
     - COUNTERS_CLEAR 6 ms after the first load, then three rounds of seven partial lines, each with masked rewrites and loads of lines on flash among its stores and a flush. The first data line of the first and third stripe and the parity line of the second fail program, at the places the model's next stripe gives. COPY_FORWARDS must read 1 and PROGRAM_FAILS 3, and every chunk reads back.
   * - ``trace_during_map_clear``
     - capture of every event class with readout from power-up, 50 stores of one line (a third of them masked rewrites), each followed by a load that the buffer answers, 400 us of idle link, a load of a never-written chunk, which waits for the map, and ``trace_check`` while the forward map is still cleared. Every store, load and response record of the first 50 loads must arrive, the acknowledgement record of the last load too, and no records-lost record.

The protocol models' counterexample scenarios (``tests/cases/model_*.txt``) are written as cases by ``tb/top/gen_model_cases.py``, whose expected data is that of a flat memory, as in the reference model's cases. ``python3 tb/top/gen_model_cases.py --check`` compares the committed files with its output. The pins give no cycle-exact control of the device, so each case sets up its scenario as closely as the link allows, and the responses and checks hold however the timing falls. Four of them use testbench lines beyond the stimulus format, given in the Unit interfaces under Additions for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario at the pins
     - Testbench checks beyond the responses
   * - ``model_link_exchange_while_up``
     - eight frames in a row with a bad CRC, replays included, so the device retrains. The host then stays in training past the device's exchange frames, so the device times out after 4096 words and trains again.
     - the link is up again less than 1 ms after the first bad frame
   * - ``model_link_lost_tail``
     - the last two stores dropped on the wire, then 20,000 idle words
     - no NAK, and at least one host time-out
   * - ``model_link_request_in_exchange``
     - a link reset with stores in flight, and every host control frame of the following exchange sent with a bad CRC, so the stores that follow reach a device still in Exchange
     - no NAK, and two retrains at least
   * - ``model_link_stale_exchange_answer``
     - a load outstanding, a clock stop of 2 us, and a clock stop of 200 ns right after the host answers the exchange
     - two retrains at least
   * - ``model_load_bypass``
     - loads right behind stores to the same chunk, of a new line and of a line with a Closed older version
     - none
   * - ``model_rebuild_behind_open_version``
     - the first line fails program (die 1, block 0, page 0) after its idle close while a newer version of its LLA opens behind it
     - the failure meets a program
   * - ``model_rebuild_fold``
     - a complete line fails program while a store folds into another line of its stripe and a load of the failed line follows
     - the failure meets a program

A case's ``# param NAME VALUE`` lines are given to ``tb_top`` as parameters and to ``pocono_top`` through the macro ``TB_DUT_PARAMS``, so the design must have parameters of the same names (``BLOCKS``, ``PAGES``, ``LINES_PER_DIE``). A name that begins with ``T_`` is a die timing (``T_R_NS``, ``T_PROG_NS`` or ``T_BERS_NS``), which ``tb_top`` passes to the 16 die models and the design never sees. The runner builds once per distinct set of parameters.

Results
-------

The table is from the coverage run of every case on the tree of commit ``fa884ef`` (``COMMIT=fa884ef JOBS=2 scripts/coverage.sh``, Verilator 5.046 with line coverage). A failing case stays in the list with the cause that its log shows.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Simulated
     - Cause of a failure, or the measured figure
   * - ``smoke``
     - pass
     - 6.4 ms
     -
   * - ``short_mixed``
     - pass
     - 9.4 ms
     -
   * - ``dr01_clock_loss``
     - pass
     - 0.7 ms
     - longest relink 98.8 us after the clock's return
   * - ``dr05_burst_rate``
     - pass
     - 0.5 ms
     - 400.0 MB/s of store payload into the buffer
   * - ``dr06_prog_fail_open_stripe``
     - fail
     - 30.0 ms (limit)
     - loads of the failed line come back with status 1 (94 responses differ, 98 of 142 arrived by the limit)
   * - ``dr06_uncorrectable_open_stripe``
     - pass
     - 12.3 ms
     -
   * - ``dr06_flash_reset_during_program``
     - fail
     - 30.0 ms (limit)
     - loads of the line programmed across the flash resets come back with status 1, and die 1 reports tCH 0.168 ns at 289.7 us and 70h and 00h in its data-input state
   * - ``dr07_rewrite_closed_incomplete``
     - pass
     - 13.2 ms
     -
   * - ``dr08_stream_mid_line``
     - pass
     - 14.2 ms
     -
   * - ``dr09_core_reset_register``
     - pass
     - 9.4 ms
     -
   * - ``dr09_core_reset_pin``
     - fail
     - 13.5 ms
     - every response is right and RESTART is seen, but after the pin reset dies 0 to 7 program block 0 page 0 again without an erase (16 page-order errors), because the row pointers restart at the reset
   * - ``dr10_log_wrap``
     - fail
     - not run
     - build failed: ``pocono_top`` of this commit has no ``BLOCKS`` or ``PAGES`` parameter (added in ``21a7d8a``)
   * - ``dr11_link_reset_ingress``
     - pass
     - 0.5 ms
     -
   * - ``dr11_burst_no_replay``
     - pass
     - 0.3 ms
     - no NAK, replay or time-out
   * - ``rv01_late_prog_fail``
     - fail
     - 14.1 ms
     - 63 responses differ: chunks of the failed version 1 come back with status 0 and the failed page's bytes (byte 48 0x68 for 0x97)
   * - ``rv02_interleaved_streams``
     - pass
     - 0.3 ms
     -
   * - ``rv03_lines_per_die_2``
     - pass
     - 13.4 ms
     - built with ``LINES_PER_DIE`` = 2
   * - ``rv04_word_slip_retrain``
     - pass
     - 0.5 ms
     -
   * - ``rv05_parity_prog_fail``
     - pass
     - 7.5 ms
     -
   * - ``model_link_exchange_while_up``
     - pass
     - 0.5 ms
     -
   * - ``model_link_lost_tail``
     - pass
     - 0.4 ms
     -
   * - ``model_link_request_in_exchange``
     - pass
     - 0.4 ms
     -
   * - ``model_link_stale_exchange_answer``
     - pass
     - 0.4 ms
     -
   * - ``model_load_bypass``
     - pass
     - 7.1 ms
     -
   * - ``model_rebuild_behind_open_version``
     - fail
     - 8.5 ms
     - the load of the chunk that the newer version overwrote only in part returns bytes 32 and 48 from the failed page with status 0
   * - ``model_rebuild_fold``
     - fail
     - 30.0 ms (limit)
     - loads of the failed line come back with status 1, as in ``dr06_prog_fail_open_stripe``
   * - ``bch_error_counts``
     - fail
     - 22.9 ms
     - the 16 loads with 1 to 16 bit errors are right. Both loads with 17 errors come back with status 1 instead of data rebuilt from the stripe's flash parity. The case passes on commit ``0ae9721``.
   * - ``registers_access``
     - pass
     - 7.3 ms
     -
   * - ``registers_intervals``
     - pass
     - 9.2 ms
     -
   * - ``registers_counters``
     - fail
     - 19.4 ms
     - the load with 17 bit errors comes back with status 1, OLD_FRAMES reads 3 where the model expects 0 (the host partner timed out 5 times on loads not acknowledged within 16,384 words and resent them), and REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH and STRIPES_SEALED read 0 (no unit reports these events yet). On commit ``0ae9721`` the responses are right and the five register differences remain.
   * - ``trace_readout``
     - pass
     - 8.5 ms
     - every store, load and response record of the case matched

That is 22 cases passed and 9 failed. On commit ``0ae9721``, ``bch_error_counts`` passes, and ``registers_counters`` returns every response right but still differs in OLD_FRAMES, REBUILDS, CLOSE_COMPLETE, CLOSE_FLUSH and STRIPES_SEALED. In the earlier run on commit ``c76c0b3``, ``short_mixed`` and ``dr09_core_reset_register`` failed for want of RESTART in the exchange, ``model_link_request_in_exchange`` failed, and the cases with a program failure failed as they do here. Under Icarus 13 the ``smoke`` case passed on the tree of commit ``2a87298``.

Each case spends its first 5.5 ms of simulated time, about three minutes under Verilator, before a load can miss the buffer, because the device clears the forward map after the power-up reset.

Simulation speed
----------------

The whole top level with its models ran at 17 to 27 simulated microseconds per wall second under Verilator with line coverage in the run above (two simulations on a heavily shared machine), and at 22 to 39 us/s in earlier single runs without coverage. A build takes about 3 minutes with three compile jobs. Loops in the testbench are not unrolled beyond four iterations (``--unroll-count 4``), which cut the build of the testbench around the stand-in from 104 s to 36 s. Under Icarus 13 the ``smoke`` case took 1992 s for 6.2 ms, 3.1 us/s, after a 2 s build. The host partner's loopback self-test runs at 432 us/s under Verilator and 12 us/s under Icarus.

The synthesized netlist of commit ``c4a15f6`` runs the ``smoke`` case under Verilator at 10.2 us/s (6.4 ms in 633 s) after a build of 1831 s, and that of ``58f61ae`` ran it at 7.1 us/s after 3242 s on a busier machine (``scripts/netlist_sim.sh``, run record Sign-off checks, section Netlist simulation). The netlist's pads are the project's cells in ``sim/netlist/pc_netlist_pads.v``, one for each TRELLIS_IO direction, the inferred multipliers use ``sim/netlist/MULT18X18D.v``, and every other cell is a Yosys or project model.

Sustained rate
--------------

Each die counts the lines whose array program it starts, by the kind in the spare word (data, parity or pad). The testbench counts a data line as started under pressure when the host partner still holds stores of the stream that it has not sent, and the stream ends with the requests given before the first ``wait_acks``. The window opens at the 24th data line started under pressure, after the first program rounds that drain the lines gathered during the first erases, and closes at the last one. The host data rate is the number of data lines started in the window, less the reclaim copies made in it, times 8192 bytes over its length. The copies are counted at the buffer's ``reclaim_copy`` pulse through a hierarchical reference, which ``tb/run_cases.sh`` enables with ``TB_RTL_PROBES`` only for builds on the RTL. At the end of a case that copied lines the testbench prints the copies per host data line. The testbench also prints the rate of all lines (parity and pad included) and of store acknowledgements over the same window. The check fails if the window holds fewer than 64 data lines or lasts less than 1 ms, so a stream too short to measure never passes.

Block boundaries
----------------

Each group erases one block on each of its eight dies about once per row that it fills, so the erases fall near the group's block boundaries. Group 1 starts at page 32 of its first block and group 0 at page 0, so group 1 crosses after 32 of its stripes and group 0 after 64. ``rate_block_boundary`` streams 1,024 lines (8 MB) of full stores, enough for about 146 stripes of seven data lines, so that both groups cross with the dies' tBERS of 2 ms at the full geometry of 64 pages. The case simulates 54.2 ms, read-back included, in about 36 minutes under Verilator, so it runs at the full geometry rather than with fewer pages per block.

The testbench follows every erase that starts after the first data line. The die model ends an erase exactly tBERS after its start, so the testbench takes the end from the die's erase count and the start as the end less tBERS. For each group and block it prints the first start and the last end over the group's eight dies, and it prints each group's crossing into a new block, taken from the block of its data programs. Over the span from the first of these erase starts to the last erase end it prints the host data rate, computed as in Sustained rate. The case fails if either group did not cross and erase, if an erase lies outside the rate window, or if the two groups' erases overlap in time.

SDRAM share
-----------

The SDRAM controller's grants are counted through hierarchical references into ``pocono_core`` (``sdram.push`` and ``sdram.grant_q``, sampled at the controller's clock edge), one 32-bit word per grant for the map, trace capture and trace readout. A piece of a zero-row command writes 32 words on one grant, so the counts hold only for windows after the map clear, as that of ``dr03_trace_share`` is. The SDRAM model counts the READ, WRITE and AUTO REFRESH commands at the pins, and the USB monitor counts the trace records that arrive. ``tb/run_cases.sh`` defines ``TB_SDRAM_GRANTS`` only for builds on the RTL, because the link-level stand-in and a netlist have no such hierarchy. Without it the share checks fail.

In ``dr03_trace_share`` the window runs from the 512th to the 4,608th store acknowledgement. The testbench prints the bytes per second of each client, the refresh commands, the column commands against the granted words, the records read out at the USB monitor, the share of cycles in which a capture word waited in the controller, and the longest wait between two store acknowledgements with the die erases that ended in the window. Capture saturates only while the stores run, so a stall of the stream shows in the last two figures. The controller's shares are 409 and 102 of every 1,024 cycles, so at 100 MHz capture can take at most 160 MB/s and readout 40 MB/s.

Host link partner
-----------------

The host partner (``tb/models/host_partner.v``) is the host end of the link at bit level. It sends one byte per bit time on eight lanes with a forwarded clock edge-aligned with the data, 2 ns a bit, and samples the device's lanes half a bit after each edge of the device's clock.

Its receiver aligns itself on the training pattern. Each lane's last 64 bits must repeat a rotation of ``11110000``, the lanes are delayed against the latest one, and the word starts at the first byte of ones. It then parses frames, checks their CRC, and skips words after a bad header.

Its link states follow the device's: training (30 training words and a control frame with TRAINING, repeated), exchange (a host control frame without TRAINING, answered again after the device's exchange frame, after which requests flow), and up. It goes back to training when the device's training pattern lasts 24 words while up, after 8 bad frames in a row, on a device control frame with TRAINING, and after its own clock stop.

The sender is go-back-N. Requests wait in a ring of 1024 until acknowledged, and a request goes out only below the device's credit limit. A NAK sends it back to the replay-from number. When every request has been sent and one is beyond the device's received number for 1,024 words, it resends from the received number and counts a time-out. The timer restarts whenever the received or the acknowledged number moves, so requests that the device holds never time out. The partner reports a received number behind the acknowledged number or beyond the last request sent as an error. After an exchange with RESTART it numbers again from the device's acknowledged number and resends, in their original order, the loads still waiting for a response and every unacknowledged request. It accepts only the next response number, sends NAK once for a gap or a bad frame, and acknowledges every accepted response with a host control frame. Apart from the exchange it sends host control frames only for these, so a store burst runs at the full 400 MB/s.

.. list-table:: Host partner faults, set by the stimulus
   :header-rows: 1

   * - Fault
     - Model
   * - CRC error
     - the first transmission of the next request has bit 0 of its CRC inverted
   * - drop
     - the first transmission of the next request is left out
   * - skew
     - a lane is delayed by whole bit times, 0 to 3, from a byte history
   * - drift
     - the bit time becomes 2 ns / (1 + ppm x 10^-6), counted from an absolute origin so that no rounding accumulates
   * - clock stop
     - clock and data hold still for the given time, the clock then runs the given number of bit times with idle data, and the word stream restarts with training
   * - clock slip
     - the clock skips two edges while the data goes on

The partner counts frames sent, new frames, replays, NAKs seen and sent, retrains, time-outs, bad frames received, restarts seen, acknowledged stores and loads, and the time from each clock return to the link being up for good (up and staying up for 10 us, because a short stop can let the host relink before the device has noticed it and retrains). The testbench reads them for its checks and prints them at the end.

With ``DEVICE_MODE`` set the same module plays a minimal device (expected number, cumulative acknowledgement, credits of 102, NAK once per loss, a chunk memory of 4096 entries, numbered responses with replay, and a clock monitor). Its self-test runs a host against a device through CRC errors, a dropped frame, a dropped last frame, two bit times of skew, -300 ppm of drift, a clock stop with a new word phase and a clock slip, and reads back every chunk.

ONFI die
--------

Each die (``tb/models/onfi_die.v``) has two planes of ``BLOCKS`` blocks (1024 by default) of 64 pages of 4320 bytes. Page contents live in a pool of ``POOL_PAGES`` plane pages (512 by default) that a program takes from and an erase returns to, so the simulation holds only what was written. An erased page reads ``0xFF``. Every block starts erased.

It accepts the command subset of the Unit interfaces, section ONFI command subset, with the status bits given there. A command that is not allowed in the current state is an error: a command other than ``70h`` or ``FFh`` while busy, a page read or erase while the array works, any command before the first ``FFh``, a two-plane program whose planes or pages do not match, an address or data cycle outside its sequence, and a read past the page.

Cache program keeps the array and the cache register apart. After ``15h`` the die is ready again once the array has taken the page and 1 us has passed (tCBSY, assumed). FAILC is updated when the array starts a page and FAIL when it finishes one, so FAILC reports the page before the one in the array and FAIL the last one once ARDY is set.

.. list-table:: Die busy times
   :header-rows: 1

   * - Time
     - Value
   * - tR
     - 25 us
   * - tPROG, two planes
     - 200 us
   * - tBERS, two planes
     - 2 ms
   * - tDBSY
     - 0.5 us
   * - tCBSY, array idle (assumed)
     - 1 us
   * - tRST, idle (assumed)
     - 5 us
   * - R/B# low after the confirm edge
     - 80 ns

Every edge of a strobe with ``CE#`` low is checked against SDR timing mode 5, and a violation is reported with its name and value.

.. list-table:: Mode 5 limits checked by the die
   :header-rows: 1

   * - Edge
     - Minimum times, ns
   * - WE# falling
     - tWC 20, tWH 7, tWB 100 after a busy command, tRHW 100 after a read
   * - WE# rising
     - tWP 10, tCLS 10, tALS 10, tDS 7, tCS 15, tADL 70 before the first data byte
   * - CLE, ALE, DQ, CE# change
     - tCLH 5, tALH 5, tDH 5, tCH 5 after the latching edge
   * - RE# falling
     - tRC 20, tREH 7, tWHR 80, tWB 100, tRR 20, tCLR 10, tAR 10
   * - RE# rising
     - tRP 10

Read data is driven tREA (16 ns) after RE# falls, or tCEA (25 ns) after CE# falls if that is later, and released tRHOH (15 ns) after RE# rises, so a channel that samples outside that window reads a released bus. A page must be programmed above every page programmed in its block since the last erase. A lower or repeated page, which includes a program without an erase, is a page-order error.

An ``FFh`` while the array programs or erases aborts the operation. The die stays busy until the operation's time has passed and then for tRST, the page is left as unreadable as a failed one and the block is not erased. The die counts such aborts, because only a pin reset of the device may cause them.

A testbench task makes the next program of a block and page fail (both plane pages are then corrupted beyond correction) and another flips a given number of distinct random bits in the next page read, within the 1052 bytes from the read column. A second request before that read replaces the first. The die prints every read that carries injected errors with its block, page, plane and column, and the testbench adds whether the parity page of that stripe was already programmed.

SDRAM
-----

The SDRAM model (``tb/models/sdram_model.v``) has 4 banks of 4096 rows of 512 words of 32 bits and allocates a row when it is first written, from a pool of 4096 rows. A word never written reads as a fixed pattern of its address, not zero, so a controller that relies on an uncleared map is caught. It decodes ACTIVE, READ, WRITE, PRECHARGE (one bank or all), AUTO REFRESH and LOAD MODE on the rising clock edge, with CAS latency 3, a burst of one and DQM on reads (two cycles of latency) and writes. Read data is driven tAC (5.4 ns) after the edge before the capture edge and held tOH (2.5 ns) after it.

.. list-table:: SDRAM checks
   :header-rows: 1

   * - Check
     - Limit
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
   * - tRP, PRECHARGE to ACTIVE, REFRESH or LOAD MODE
     - 20 ns
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns
   * - tRC, ACTIVE to ACTIVE in a bank, and tRFC after REFRESH
     - 60 ns
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 14 ns
   * - tWR, last WRITE to PRECHARGE
     - 2 cycles
   * - tMRD, LOAD MODE to the next command
     - 2 cycles
   * - input setup and hold at the clock, commands and write data
     - 1.5 ns, 0.8 ns
   * - refresh
     - at most 9 refreshes owed, one owed every 15.625 us (4096 in 64 ms)
   * - initialization
     - no command but NOP for 100 us after the first clock edge, then PRECHARGE ALL, two AUTO REFRESH and LOAD MODE before any ACTIVE, READ or WRITE
   * - mode
     - CAS latency 3, burst of one, sequential
   * - bus
     - no WRITE while unmasked read data is on the bus, no command to a closed or open bank that the command does not allow, CKE held high

USB FIFO
--------

The USB model (``tb/models/usb_host.v``) plays the FIFO chip of a synchronous 245 bridge: a 60 MHz ``CLKOUT``, ``RXF#`` low while it holds bytes for the FPGA, ``TXE#`` low while it can take bytes, and data and flags changing 5 ns after the rising edge. It writes and reads registers with the register protocol of the Host interface, parses responses and trace packets, and times a response out after 100 us. Driving ``WR#`` and ``OE#`` low together is an error.
