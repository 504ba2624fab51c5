Map cache and SDRAM controller
==============================

The forward map lives in the SDRAM, one 32-bit entry per LLA at word address ``LLA``. The map cache (``rtl/map/map_cache.v``) keeps 4096 entries of it in ``core_clk`` and serves the buffer's map port. The SDRAM controller (``rtl/map/sdram_ctrl.v``) runs the 32 MB SDR SDRAM at 100 MHz on ``sdram_clk`` and shares it between the map and two trace clients. The pin layer (``rtl/fpga/sdram_io.v``) holds the ECP5 I/O registers and forwards the SDRAM clock.

Map cache
---------

The cache is direct mapped. Line ``i`` holds the entry of an LLA whose bits 11:0 equal ``i``, and its tag is LLA bits 18:12. A line is 31 bits in one ``pc_ram_2p`` of 4096 words, which maps to eight block RAMs.

.. list-table:: Cache line
   :header-rows: 1

   * - Bits
     - Field
   * - 30
     - valid
   * - 29
     - dirty
   * - 28:22
     - tag, LLA bits 18:12
   * - 21:0
     - map entry bits 31:10

Map entry bits 9:0 are zero by format, so they are not stored and always read as zero.

The cache serves one request at a time, in the order given, so every response comes back in request order and requests to one key are performed in order. A read or swap that hits takes three cycles. A miss writes the old line back when it is dirty, reads the entry from the SDRAM and then completes like a hit. A reverse write goes straight to the SDRAM command queue and takes one cycle. A reverse read waits for the SDRAM.

.. list-table:: Map cache states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - Sweep
     - marks line ``index`` invalid, 4096 cycles after reset
     - Clear if ``clear_maps`` is high, else Idle
   * - Clear
     - queues one zero-row command per 512 map entries, 1024 in all
     - Idle after the last
   * - Idle
     - takes a request and reads its line. A reverse write is queued here.
     - Look for read and swap, Wait for reverse read, Flush on ``flush_req``
   * - Look
     - on a hit answers, and a swap writes the line dirty. On a miss queues the write-back of a dirty victim.
     - Idle on a hit, else Miss
   * - Miss
     - queues the read of the entry
     - Wait
   * - Wait
     - on the answer fills the line (dirty for a swap) and answers
     - Idle
   * - Flush, Check
     - read every line and queue the write-back of each dirty one, marking it clean
     - Idle, then ``flush_done`` once every write-back is answered

A swap of a missing entry returns the old entry from the SDRAM and leaves the new one dirty in the cache. An LLA that was never written reads as zero, because the forward map is cleared after a pin reset.

SDRAM command queue
'''''''''''''''''''

Every SDRAM command of the cache goes through a 16-entry queue with three pointers: the oldest unanswered entry, the next entry to send and the next free entry. The controller answers every command, writes included, in the order sent. An entry is freed when its answer arrives. While the controller reports not ready, the send pointer is held at the oldest unanswered entry, so after a reset of the SDRAM domain every command that had no answer is sent again in its original order. Reads and whole-word writes can be repeated without harm.

Ports
'''''

.. list-table:: ``map_cache`` ports, all on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk`` and the core reset
   * - ``clear_maps``
     - in
     - when high as the reset ends, clear the forward map (``CLEAR_ROWS`` x 512 entries)
   * - ``flush_req``, ``flush_done``
     - in, out
     - write every dirty line back; ``flush_done`` rises once all are answered and stays high until ``flush_req`` falls. No request is taken while ``flush_req`` is high.
   * - ``map_req_*``, ``map_rsp_*``
     - in, out
     - the buffer's map port as in the Unit interfaces
   * - ``sd_ready``
     - in
     - the controller is initialized and both sides of its map bridge are out of reset
   * - ``sd_cmd_valid``, ``sd_cmd_ready``, ``sd_cmd_op[1:0]``, ``sd_cmd_addr[22:0]``, ``sd_cmd_data[31:0]``
     - out, in, out
     - command to the controller: op 0 read, 1 write, 2 zero one row of 512 words; word address
   * - ``sd_rsp_valid``, ``sd_rsp_data[31:0]``
     - in
     - one answer per command in order, read data or zero

SDRAM controller
----------------

The controller drives a 4-bank SDRAM of 4096 rows and 512 columns of 32 bits at CAS latency 3 with a burst length of one. Every column command moves one word, and column commands to an open row issue on consecutive cycles. Banks stay open after an access (open-row policy) and close only for a row miss or a refresh. A word address maps as row = bits 22:11, bank = bits 10:9 and column = bits 8:0, so a sequential stream changes bank when it leaves a row.

A granted request waits at least one cycle in one of two waiting places before it is served, so the arbiter and the command logic each have a cycle of their own and the row hit of the request entering service is compared from registers. The arbiter chooses its client a cycle ahead from the state the next cycle will have, and every bank timer has a registered flag that is set when it reads zero. For the request being served the controller issues, in order of need, a precharge of its bank if another row is open, an activate, and the column command once tRCD has passed. A refresh that is due first precharges every bank and then refreshes, and a request waits meanwhile.

.. list-table:: Timing parameters, cycles of 10 ns
   :header-rows: 1

   * - Parameter
     - Default
     - Rule
   * - ``T_RCD``
     - 2
     - activate to column command
   * - ``T_RP``
     - 2
     - precharge to activate or refresh
   * - ``T_RAS``
     - 5
     - activate to precharge
   * - ``T_RC``
     - 6
     - activate to activate, one bank
   * - ``T_RRD``
     - 2
     - activate to activate, any bank
   * - ``T_RFC``
     - 7
     - refresh to any command
   * - ``T_WR``
     - 2
     - write to precharge
   * - ``T_MRD``
     - 2
     - mode register to any command
   * - ``T_TURN``
     - 5
     - read to write, CAS latency plus two so that the SDRAM has released DQ before the FPGA drives it
   * - ``REFRESH_CYCLES``
     - 1500
     - one refresh every 15.0 us, 4267 in 64 ms
   * - ``READ_LATENCY``
     - 7
     - read command register to read data in ``sdram_clk``, set by the pin layer

.. list-table:: Controller states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - Wait
     - NOP, ``INIT_CYCLES`` (20,000, 200 us) after a cold start, ``WARM_CYCLES`` (16) otherwise
     - Precharge all
   * - Precharge all
     - one PRECHARGE ALL
     - Refresh
   * - Refresh
     - ``INIT_REFRESHES`` (8) auto refreshes
     - Mode
   * - Mode
     - LOAD MODE with CAS latency 3, burst of one, sequential (``0x030``)
     - Run
   * - Run
     - requests and refreshes, ``ready`` high
     - Wait on reset

CKE stays high throughout, in reset too, and the command outputs rest at COMMAND INHIBIT. The ``init_cold`` input chooses the long wait. Drive it high after configuration, when the SDRAM clock has just started, and low for every later reset, because the SDRAM keeps its contents and only needs the mode set again.

Clients and shares
''''''''''''''''''

Three clients share the SDRAM: the map (client 0, from ``core_clk`` through the map bridge), trace capture (client 1, writes) and trace readout (client 2, reads), both on ``sdram_clk``. The map bridge's head is held in a register, and each trace client enters through two registers used in turn, so the arbiter sees only registered requests. ``tw_ready`` and ``tr_ready`` are flip-flop outputs. A trace client's ready is high while fewer than two of its words wait and the controller has been running for a cycle, whatever its valid, and a word is taken in every cycle in which valid and ready are both high. The free register of a client, the free waiting place and the map bridge's head register are loaded in every cycle in which they are free, and a load counts only when a transfer takes place. Their wide enables therefore come from registers, and a valid that arrives from far away drives only a few flip-flops. A client's share counts the words the arbiter takes from its two registers. The arbiter grants round robin and keeps a grant for up to ``BURST_MAX`` (32) requests while the same client keeps asking, so a stream stays in its row. The count of a grant goes on while its client's ask drops for a cycle, as the map's does while the bridge head register refills after each request, and starts again only when another client is granted. A zero-row command of the map is taken as 16 pieces of 32 columns, each a request of its own that ends the grant as a full burst does, and it is answered once, at the last column of its last piece. Each trace client has a share of ``TW_SHARE`` and ``TR_SHARE`` words in every window of ``WINDOW`` (1024) cycles. A client that has used its share waits for the next window. The map has no share and takes whatever is left.

The SDRAM moves 32 bits x 100 MHz = 400 MB/s, and the requirements count on 70 percent of it, 280 MB/s. Trace capture and readout together may take at most 200 MB/s (design review, DR-3). The default shares hold capture to 409 / 1024 x 400 = 159.8 MB/s and readout to 102 / 1024 x 400 = 39.8 MB/s, 199.6 MB/s together. The map needs about 25 MB/s at most (the specification's SDRAM shares), well within the 80 MB/s left at 70 percent.

.. list-table:: Efficiency losses
   :header-rows: 1

   * - Cause
     - Cost
     - Share of the time
   * - refresh
     - precharge all, 2 + 7 cycles, and the activate after it, about 13 cycles every 1500
     - 0.9 percent
   * - row change in a stream
     - precharge, activate and tRCD, about 6 cycles every 512 words
     - 1.2 percent
   * - read to write turnaround
     - 5 cycles per change of direction, at most once per two bursts of 32
     - 7 percent at worst
   * - grant change with a row miss
     - about 6 cycles per burst of 32
     - 9 percent at worst
   * - single map words
     - about 8 cycles per word instead of 1
     - 2.5 percent at 25 MB/s

The worst case of mixed trace traffic is therefore about 80 percent, above the 70 percent needed, and the unit testbench measured 89 percent (see Verification below).

.. list-table:: ``sdram_ctrl`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst``, ``init_cold``
     - in
     - ``sdram_clk``
     - clock, SDRAM domain reset, long power-up wait
   * - ``ready``
     - out
     - ``sdram_clk``
     - initialized and running, a register that rises a cycle after the Run state is entered
   * - ``core_clk``, ``core_rst``
     - in
     - ``core_clk``
     - clock and reset of the map client
   * - ``map_ready``
     - out
     - ``core_clk``
     - controller ready and both sides of the map bridge out of reset
   * - ``map_cmd_valid``, ``map_cmd_ready``, ``map_cmd_op[1:0]``, ``map_cmd_addr[22:0]``, ``map_cmd_data[31:0]``
     - in, out, in
     - ``core_clk``
     - map commands, as ``sd_cmd_*`` of the map cache
   * - ``map_rsp_valid``, ``map_rsp_data[31:0]``
     - out
     - ``core_clk``
     - one answer per map command in order, no flow control
   * - ``tw_valid``, ``tw_ready``, ``tw_addr[22:0]``, ``tw_data[31:0]``
     - in, out, in
     - ``sdram_clk``
     - trace capture writes
   * - ``tr_valid``, ``tr_ready``, ``tr_addr[22:0]``
     - in, out, in
     - ``sdram_clk``
     - trace readout reads
   * - ``tr_rsp_valid``, ``tr_rsp_data[31:0]``
     - out
     - ``sdram_clk``
     - read data in request order, no flow control
   * - ``io_cke``, ``io_cs_n``, ``io_ras_n``, ``io_cas_n``, ``io_we_n``, ``io_a[11:0]``, ``io_ba[1:0]``, ``io_dqm[3:0]``, ``io_dq_out[31:0]``, ``io_dq_oe``
     - out
     - ``sdram_clk``
     - registered command, address and write data to the pin layer
   * - ``io_dq_in[31:0]``
     - in
     - ``sdram_clk``
     - read data from the pin layer

Pin layer
---------

The pin layer registers every SDRAM output in its I/O cell (OFS1P3BX for CKE and the command strobes, which preset to inactive in reset, OFS1P3DX for address, bank, masks and DQ) and the DQ output enable in the tristate register of each DQ cell. The SDRAM clock is forwarded by an ODDRX1F from ``sdram_pin_clk`` with D0 = 1 and D1 = 0. Read data is captured in the input register of each DQ cell (IFS1P3DX) on ``sdram_clk``, so every register of a DQ cell runs on one clock, and a fabric register then holds the word for the controller.

The layer needs ``sdram_pin_clk`` at 100 MHz with a phase of 180 degrees (5.0 ns after ``sdram_clk``). Commands and write data leave on the ``sdram_clk`` edge, so the SDRAM samples them half a cycle later, with 5 ns of setup and 5 ns of hold less the skew between pins. A read issued on SDRAM edge ``E`` is valid at the SDRAM from ``E + 2 x 10 + tAC`` to ``E + 3 x 10 + tOH``. The clock's pad delay and the board move it later at the FPGA, and the input register takes it on the ``sdram_clk`` edge at ``E + 35``, which the timing budgets derive. A column command registered on controller edge ``t`` thus returns its word to the controller at edge ``t + 7`` (``READ_LATENCY``).

.. list-table:: ``sdram_io`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``pin_clk``, ``rst``
     - in
     - ``sdram_clk``, ``sdram_pin_clk``, SDRAM domain reset
   * - ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``a[11:0]``, ``ba[1:0]``, ``dqm[3:0]``, ``dq_out[31:0]``, ``dq_oe``
     - in
     - from the controller's ``io_*`` outputs
   * - ``dq_in[31:0]``
     - out
     - captured read data in ``sdram_clk``
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_a[11:0]``, ``sdram_ba[1:0]``, ``sdram_dqm[3:0]``, ``sdram_dq[31:0]``
     - out, inout
     - the top-level SDRAM pins

Resets
------

The core reset clears the cache and its command queue. With ``clear_maps`` high it is a hard reset, and the forward map is cleared (1024 rows of 520 cycles, about 5.4 ms at 100 MHz while no trace client asks). Trace capture and readout keep their shares during the clear. With both at their shares the clear gets about 42 percent of the SDRAM's words, and it then takes about 12.5 ms. With ``clear_maps`` low, as after a register-requested core reset that flushed the cache first, the SDRAM keeps the map and the cache refills on demand.

A reset of the SDRAM domain alone stops the controller and resets both sides of the map bridge. ``map_ready`` falls at once, the cache holds its send pointer at the oldest unanswered command, and map requests that miss wait. The controller runs the short initialization (16 cycles of NOP, precharge all, eight refreshes, mode register, about 1 us), which does not touch the SDRAM contents, and the eight refreshes make up for those missed during a reset of up to 100 us. When ``map_ready`` returns, the cache sends every unanswered command again, in order. Trace requests in flight are lost, and trace capture must count them as dropped. No map update is lost.

A reset of the map side alone (the core reset) drops the map requests queued in the controller and the answers of map reads in flight, so a new cache never sees an answer it did not ask for.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - ``core_clk``
     - ``sdram_clk``
     - map commands, 57 bits
     - asynchronous FIFO of 16 entries, Gray pointers, distributed RAM
   * - ``sdram_clk``
     - ``core_clk``
     - map answers, 32 bits
     - asynchronous FIFO of 16 entries, Gray pointers, distributed RAM
   * - ``sdram_clk``
     - ``core_clk``
     - ``ready``
     - two-flop synchronizer
   * - ``core_clk`` and ``sdram_clk``
     - both
     - bridge resets, either domain resets both sides
     - ``pc_reset_sync`` in each domain, and a two-flop copy in ``sdram_clk`` to drop map work in flight
   * - any
     - ``sdram_clk``
     - ``init_cold``
     - two-flop synchronizer

The map answers never overflow their FIFO because the cache has at most 16 commands unanswered.

Resources and timing
--------------------

The figures come from the out-of-context run of ``scripts/ooc_txnmap.sh`` on commit e4e9cbb (run records ooc_txnmap and counters_and_clear), with ``core_clk`` constrained to 73 MHz and ``sdram_clk`` to 133 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Budget
   * - LUTs (nextpnr TRELLIS_COMB)
     - 1,751
     - 3,000
   * - flip-flops (yosys)
     - 1,067
     -
   * - block RAMs
     - 8
     - 8
   * - ``core_clk`` Fmax
     - 106.0 MHz (routed)
     - 73 MHz
   * - ``sdram_clk`` Fmax
     - 160.1 MHz (routed)
     - 133 MHz

Verification
------------

The testbench ``tb/unit/txnmap/tb_map_sdram.sv`` runs the cache, the controller and the pin layer against the project's SDRAM model, which checks every timing rule, the initialization order, bus contention and refresh debt. It keeps a reference copy of 96 forward entries that share cache lines and 64 reverse words, and checks every answer. Its phases are a cold start with the clear and a request waiting from the first cycle, map traffic alone, map traffic with both trace clients saturated (checking the trace data and measuring each client's share), a reset of the SDRAM domain alone in mid-traffic, a read-back of every entry, a flush followed by a core reset without clear and a read-back, a core reset in mid-traffic with clear, and a core reset with clear while both trace clients are saturated. A second build with both trace shares at the full window measures the efficiency of mixed traffic. With the default shares it measured 160.3 MB/s of capture, 39.8 MB/s of readout and 12.2 MB/s of map traffic over 60,917 cycles (a share counts per window, so an interval may exceed it slightly). With full shares the three clients together moved 356.2 MB/s, 89 percent of the 400 MB/s. During the clear with both trace clients saturated it measured 154.8 MB/s of capture, 39.8 MB/s of readout and 168.1 MB/s of zero words (commit f93b8b9). Both testbenches pass under Icarus and, run by hand, under Verilator.
