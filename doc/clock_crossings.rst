Clock crossings
===============

The front end has six clocks that logic runs on (``core_clk``, ``flash_clk``, ``flash_capture_clk``, ``rx_sclk``, ``tx_sclk`` and ``sdram_clk``) and one that it receives from the USB bridge (``usb_clk``). The edge clocks ``rx_eclk`` and ``tx_eclk`` drive only the I/O gearing of their word clocks, and ``sdram_pin_clk`` drives only the ODDRX1F that forwards the SDRAM clock. Every path between two of the others goes through one of the structures below. Each is built from the wrapper cells ``pc_sync`` and ``pc_reset_sync``, or from ``pc_async_fifo`` and the link's ``link_gray_cross`` and ``link_mailbox`` on top of them. The two trace FIFOs are built in ``trace_capture`` from ``pc_ram_2p`` and ``pc_sync`` with the same Gray pointers and instance names as ``pc_async_fifo``. The reset synchronizer of each channel's pin layer (``capture_hold`` in ``onfi_io``) is written out in place, with the same two stages as ``pc_reset_sync``. The registers of ``pc_sync``, ``pc_reset_sync`` and ``capture_hold`` carry a keep attribute, because Yosys would otherwise merge copies whose inputs are the same, such as the eight channels' synchronizers of the flash reset, into one register that drives every channel across the die.

.. list-table:: Clocks as the netlist names them
   :header-rows: 1

   * - Clock
     - Netlist net
     - Period
     - Source
   * - ``core_clk``
     - ``core_clk``
     - 18.18 ns
     - PLL A CLKOP
   * - ``flash_clk``
     - ``flash_clk``
     - 20.0 ns
     - PLL A CLKOS
   * - ``flash_capture_clk``
     - ``flash_clk_capture``
     - 20.0 ns, 1.59 ns after ``flash_clk`` (CPHASE 5, FPHASE 7)
     - PLL A CLKOS2
   * - ``rx_sclk``
     - ``rx_sclk``
     - 8.0 ns
     - ``rx_clk`` pin, ECLKSYNCB, CLKDIVF
   * - ``tx_sclk``
     - ``tx_sclk``
     - 8.0 ns
     - PLL C CLKOP, ECLKSYNCB, CLKDIVF
   * - ``sdram_clk``
     - ``sdram_clk_int``
     - 10.0 ns
     - PLL C CLKOS
   * - ``sdram_pin_clk``
     - ``sdram_clk_shift``
     - 10.0 ns, 5.0 ns after ``sdram_clk``
     - PLL C CLKOS2
   * - ``usb_clk``
     - ``usb_clk``
     - 16.67 ns
     - PLL B CLKOP from the ``usb_clkout`` pin

Synchronizer types
------------------

Asynchronous FIFO
   ``pc_async_fifo`` crosses its write and read pointers in Gray code through a two-flop ``pc_sync`` each way. The data stays in the RAM, block RAM or distributed RAM, and is read only behind a pointer that has crossed, so the RAM read path is a crossing that the pointers guard.

Gray counter
   A count that steps by at most one per source cycle is registered in Gray code and crossed through a two-flop ``pc_sync``, so at most one bit is in flight at a time.

Handshake
   A toggle crosses through a two-flop ``pc_sync``. The data it announces is held stable by the source until the toggle is answered, and the destination takes the data only in the cycle after it sees the toggle change. ``link_mailbox`` and the register path of ``usb_fifo`` work this way.

Two-flop synchronizer
   A single-bit level through ``pc_sync``. A multi-bit ``pc_sync`` carries independent levels, except where a row says the bits are Gray coded.

Reset synchronizer
   ``pc_reset_sync`` asserts its output asynchronously and releases it after two edges of its own clock. Its input may come from any domain, an input pin or a PLL lock output.

Fixed phase
   Two clocks of one PLL at one frequency and a fixed phase. The path is a single register to register transfer whose window is set by the phase.

Dual-clock RAM
   A block RAM written on one clock and read on the other, guarded by a Gray counter that says which entries are complete.

Quasi-static register and asynchronous set
   A value that is still whenever the destination uses it, or a flag that is set asynchronously and released while its data input equals its set value. The row gives the reason.

Crossing list
-------------

``scripts/check_cdc.py`` reads the table below. The Instance column gives the instance path in the synthesized netlist, with ``[*]`` for a generate index. A second name in that column is the name Yosys gives a register that has lost its own. Count is the number of instances that must carry a crossing. For a reset synchronizer the source may be any domain.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Instance
     - Count
     - From
     - To
     - Type
     - Signals
   * - ``core.link.ingress``
     - 1
     - rx_sclk
     - core_clk
     - asynchronous FIFO, block RAM
     - ingress bridge, 512 x 144 bits
   * - ``core.g_channel[*].chan.cmd_fifo``
     - 8
     - core_clk
     - flash_clk
     - asynchronous FIFO, distributed RAM
     - channel commands
   * - ``core.g_channel[*].chan.wdata_fifo``
     - 8
     - core_clk
     - flash_clk
     - asynchronous FIFO, distributed RAM
     - program data
   * - ``core.g_channel[*].chan.rdata_fifo``
     - 8
     - flash_clk
     - core_clk
     - asynchronous FIFO, distributed RAM
     - read data
   * - ``core.g_channel[*].chan.evt_fifo``
     - 8
     - flash_clk
     - core_clk
     - asynchronous FIFO, distributed RAM
     - channel events
   * - ``core.sdram.map_cmd_fifo``
     - 1
     - core_clk
     - sdram_clk
     - asynchronous FIFO, distributed RAM
     - map requests and write data
   * - ``core.sdram.map_rsp_fifo``
     - 1
     - sdram_clk
     - core_clk
     - asynchronous FIFO, distributed RAM
     - map read data
   * - ``core.trace.record_fifo``
     - 1
     - core_clk
     - sdram_clk
     - asynchronous FIFO, block RAM
     - trace records
   * - ``core.trace.readout_fifo``
     - 1
     - sdram_clk
     - usb_clk
     - asynchronous FIFO, block RAM
     - trace readout
   * - ``core.link.cross_frames``
     - 1
     - rx_sclk
     - core_clk
     - Gray counter
     - frames committed to the ingress bridge
   * - ``core.link.cross_bad_frames`` ``core.link.cross_naks`` ``core.link.cross_old`` ``core.link.cross_overruns``
     - 4
     - rx_sclk
     - core_clk
     - Gray counter
     - receive event counts
   * - ``core.link.cross_ack`` ``core.link.cross_limit`` ``core.link.cross_written``
     - 3
     - core_clk
     - tx_sclk
     - Gray counter
     - acknowledged number, credit limit, responses written
   * - ``core.link.cross_received``
     - 1
     - rx_sclk
     - tx_sclk
     - Gray counter
     - received number (the receiver's expected number). It steps by one in Up and can jump only outside Up, when the transmitter sends the acknowledged number in its place.
   * - ``core.trace.written_to_core``
     - 1
     - sdram_clk
     - core_clk
     - Gray counter
     - trace records written to the ring
   * - ``core.trace.sent_to_core``
     - 1
     - usb_clk
     - core_clk
     - Gray counter
     - trace records sent
   * - ``core.link.replay``
     - 1
     - core_clk
     - tx_sclk
     - dual-clock RAM, guarded by ``core.link.cross_written``
     - load-response replay buffer
   * - ``core.link.cross_host_ctrl.sync_request``
     - 1
     - rx_sclk
     - core_clk
     - handshake
     - host control frame contents
   * - ``core.link.cross_host_ctrl.sync_acknowledge``
     - 1
     - core_clk
     - rx_sclk
     - two-flop synchronizer
     - acknowledge toggle of the host control mailbox
   * - ``core.link.cross_rewind.sync_request``
     - 1
     - core_clk
     - tx_sclk
     - handshake
     - replay-from number for the transmitter
   * - ``core.link.cross_rewind.sync_acknowledge``
     - 1
     - tx_sclk
     - core_clk
     - two-flop synchronizer
     - acknowledge toggle of the rewind mailbox
   * - ``core.link.cross_nak.sync_request``
     - 1
     - rx_sclk
     - tx_sclk
     - handshake
     - replay request and its expected number
   * - ``core.link.cross_nak.sync_acknowledge``
     - 1
     - tx_sclk
     - rx_sclk
     - two-flop synchronizer
     - acknowledge toggle of the replay request mailbox
   * - ``core.usb.ask_sync``
     - 1
     - usb_clk
     - core_clk
     - handshake
     - register request (write flag, address, write data)
   * - ``core.usb.answer_sync``
     - 1
     - core_clk
     - usb_clk
     - handshake
     - register answer (status, read data)
   * - ``core.link.sync_toggle``
     - 1
     - rx_sclk
     - core_clk
     - two-flop synchronizer
     - clock monitor bit
   * - ``core.link.sync_rx_status``
     - 1
     - rx_sclk
     - core_clk
     - two-flop synchronizer, link state Gray coded
     - retrain request, link state, aligned
   * - ``core.link.sync_rx_status``
     - 1
     - tx_sclk
     - core_clk
     - two-flop synchronizer
     - transmit reset
   * - ``core.link.sync_tx_status``
     - 1
     - rx_sclk
     - tx_sclk
     - two-flop synchronizer, link state Gray coded
     - link state, aligned, re-acknowledge toggle
   * - ``core.link.sync_tx_status``
     - 1
     - core_clk
     - tx_sclk
     - two-flop synchronizer
     - restart flag, drained
   * - ``core.g_channel[*].chan.sync_down``
     - 8
     - flash_clk
     - core_clk
     - two-flop synchronizer
     - flash side in reset
   * - ``core.g_channel[*].chan.sync_to_core``
     - 8
     - flash_clk
     - core_clk
     - two-flop synchronizer
     - channel ready, power-up reset done
   * - ``core.g_channel[*].chan.sync_to_flash``
     - 8
     - core_clk
     - flash_clk
     - two-flop synchronizer
     - dies need a power-up reset
   * - ``core.sdram.ready_sync``
     - 1
     - sdram_clk
     - core_clk
     - two-flop synchronizer
     - SDRAM controller ready
   * - ``core.usb.core_up_sync``
     - 1
     - core_clk
     - usb_clk
     - two-flop synchronizer
     - core side of the register path up
   * - ``core.trace.ctrl_to_sd``
     - 1
     - core_clk
     - sdram_clk
     - two-flop synchronizer
     - TRACE_CONTROL capture and stop-when-full bits
   * - ``core.trace.readout_to_usb``
     - 1
     - core_clk
     - usb_clk
     - two-flop synchronizer
     - TRACE_CONTROL readout bit
   * - ``core.trace.full_to_core`` ``core.trace.wrapped_to_core``
     - 2
     - sdram_clk
     - core_clk
     - two-flop synchronizer
     - ring full, ring wrapped
   * - ``g_onfi_io[*].io.we_trail``
     - 8
     - flash_clk
     - flash_capture_clk
     - fixed phase
     - WE# trailing edge register, taken on the falling edge of ``capture_clk`` 11.59 ns after its ``flash_clk`` edge
   * - ``g_onfi_io[*].io.re_trail``
     - 8
     - flash_clk
     - flash_capture_clk
     - fixed phase
     - RE# trailing edge register, taken on the falling edge of ``capture_clk`` 11.59 ns after its ``flash_clk`` edge
   * - ``g_onfi_io[*].io.dq_stage``
     - 8
     - flash_clk
     - flash_capture_clk
     - fixed phase
     - DQ output register, taken on the falling edge of ``capture_clk`` 11.59 ns after its ``flash_clk`` edge
   * - ``g_onfi_io[*].io.cle_stage``
     - 8
     - flash_clk
     - flash_capture_clk
     - fixed phase
     - CLE output register, taken on the falling edge of ``capture_clk`` 11.59 ns after its ``flash_clk`` edge
   * - ``g_onfi_io[*].io.ale_stage``
     - 8
     - flash_clk
     - flash_capture_clk
     - fixed phase
     - ALE output register, taken on the falling edge of ``capture_clk`` 11.59 ns after its ``flash_clk`` edge
   * - ``g_onfi_io[*].io.oe_stage``
     - 8
     - flash_clk
     - flash_capture_clk
     - fixed phase
     - DQ drive enable output register, taken on the falling edge of ``capture_clk`` 11.59 ns after its ``flash_clk`` edge
   * - ``g_onfi_io[*].io.data_in``
     - 8
     - flash_capture_clk
     - flash_clk
     - fixed phase
     - read data register, taken on the falling edge of ``flash_clk`` 8.41 ns after the DQ input cells present their samples on the rising edge of ``capture_clk``
   * - ``core.link.expected_seq``
     - 1
     - core_clk
     - rx_sclk
     - quasi-static register
     - number of the last frame taken from the ingress bridge, loaded as the receiver's expected number. It is still from the bridge flush until the link is up, and the receiver loads it only while training.
   * - ``core.map_cold`` ``core.buffer.reads.map_req_ready_TRELLIS_FF_CE_Q``
     - 1
     - async
     - core_clk
     - asynchronous set
     - pin reset seen, until the map is cleared. Set by the hard reset and cleared only when the map cache is ready, which it is not for the first 1,024 cycles after reset.
   * - ``core.sdram_cold``
     - 1
     - async
     - sdram_clk
     - asynchronous set
     - pin reset seen, until the SDRAM is initialized. Set by the hard reset and cleared only when the controller is ready, 200 us after reset.
   * - ``reset_core`` ``reset_flash`` ``reset_sdram`` ``reset_tx`` ``reset_usb``
     - 5
     - any
     - any
     - reset synchronizer
     - domain resets from ``rst_n``, the PLL locks and the register requests
   * - ``core.pin_reset``
     - 1
     - any
     - core_clk
     - reset synchronizer
     - pin reset for the register bus
   * - ``core.g_channel[*].chan.reset_flash_side``
     - 8
     - any
     - flash_clk
     - reset synchronizer
     - flash side of a channel, on a flash or core reset
   * - ``g_onfi_io[*].io.capture_hold``
     - 8
     - any
     - flash_capture_clk
     - reset synchronizer
     - capture side of each channel's pin layer, from the last of its four reset registers on ``flash_clk``
   * - ``core.link.reset_rx`` ``core.link.reset_monitor`` ``core.link.reset_fifo_w``
     - 3
     - any
     - rx_sclk
     - reset synchronizer
     - link receive domain, clock monitor counter, ingress write side
   * - ``core.link.reset_tx``
     - 1
     - any
     - tx_sclk
     - reset synchronizer
     - link transmit domain
   * - ``core.sdram.core_side`` ``core.usb.usb_reset_in_core`` ``core.trace.reset_core_ring``
     - 3
     - any
     - core_clk
     - reset synchronizer
     - map bridge core side, register path core side, trace ring counts in the core
   * - ``core.sdram.sdram_side`` ``core.trace.reset_sd_ring`` ``core.trace.reset_fifo_r``
     - 3
     - any
     - sdram_clk
     - reset synchronizer
     - map bridge SDRAM side, trace ring writer, record FIFO read side
   * - ``core.usb.core_reset_in_usb`` ``core.trace.reset_usb_ring`` ``core.trace.reset_packet``
     - 3
     - any
     - usb_clk
     - reset synchronizer
     - register path USB side, trace readout buffer, trace packets

Rules the synchronizers rely on
-------------------------------

* A Gray-crossed count changes by at most one per source cycle, and its register bits are routed with less skew than one destination period, so the destination sees the old or the new count and nothing else. The ingress bridge's pointers, the trace counts and every link count but the received number step by one.
* Outside Up the receiver loads the received number from the core's number every cycle, so the count jumps when the link leaves Up or its receive domain is reset, and a value in flight can be torn. The transmitter uses it only while its own copy of the link state says Up. That state reaches the transmitter through ``sync_tx_status`` and one more register, three ``tx_sclk`` edges after the change, while the jumped count needs its Gray register and four ``tx_sclk`` edges (two stages and two conversion steps), so the transmitter leaves Up before the jump arrives. On the way back the count has been still through the whole training and exchange before the state says Up.
* The link state crosses on two bits of ``sync_rx_status`` and ``sync_tx_status``. It is Gray coded in the receive domain, so it changes one bit at a time. The other bits of these synchronizers are independent levels, and the destination does not combine them with the state in one cycle.
* The source holds handshake data from the toggle until the answer has crossed back. The destination takes the data two or three of its cycles after the toggle changed, so the data has been still for longer than its routed delay, which the delay bounds below limit to one period.
* ``sync_to_core`` in each channel carries two independent levels. ``ctrl_to_sd`` carries two TRACE_CONTROL bits that the register bus writes together. A write that changes both may reach the SDRAM domain one cycle apart, which at worst starts capture one cycle before stop-when-full applies.

Asynchronous inputs
-------------------

These are pins, not clock crossings, and the timing budgets cover them. R/B# of every die is synchronized by a two-flop ``pc_sync`` in each channel's sequencer (``core.g_channel[*].chan.sequencer.sync_rb``). ``rst_n`` and the PLL lock outputs reach the logic only through the reset synchronizers and the two asynchronous set flags above. The USB flags, the ONFI read data and the SDRAM read data are sampled on the clocks that their interfaces define.

Delay bounds
------------

nextpnr does not time paths between two clocks. It reports the longest routed path of every pair of clock edges in its log ("Max delay posedge flash_clk -> negedge flash_clk_capture"), and ``check_cdc.py`` bounds each edge pair of every clock pair that carries a crossing. The bound depends on the crossings that the netlist shows at that edge pair.

.. list-table:: Delay bounds
   :header-rows: 1

   * - Crossings at the edge pair
     - Bound
   * - fixed phase
     - time from the launching edge to the next capturing edge, 11.59 ns from a rising ``flash_clk`` edge to a falling ``capture_clk`` edge and 5.0 ns from ``sdram_pin_clk`` to ``sdram_clk``
   * - reset synchronizer inputs only
     - one period of the destination clock
   * - any other, or none that the netlist shows
     - the shorter period of the two clocks

A reset synchronizer samples its input on two stages, so its input may change at any time. The bound of one destination period keeps its release two or three destination cycles after the source reset is released, which the ONFI pin layer relies on (below). Because every path of a pair is at most its figure, the skew across the bits of a Gray pointer is also below the bound. The delay from the first to the second stage of a synchronizer lies inside one clock and needs nextpnr's detailed net timings (``--detailed-timing-report``). Where the report has none, the check says so and fails. The first stage resolves for the destination period less that delay, and the check keeps three quarters of the period for it, so the limit is a quarter of the destination period (2.0 ns at ``rx_sclk`` and ``tx_sclk``, 4.55 ns at ``core_clk``). Every stage of a reset synchronizer is set by its input, and the release passes from one stage to the next like a data bit, so the same limit applies to the net between two stages of one reset synchronizer. The check fails when a listed reset synchronizer has no such net in the detailed net timings.

Multicycle and false paths
--------------------------

nextpnr ignores timing exceptions, so the design must not rely on any. None is used. A search of ``rtl/`` for comments on multicycle, two-cycle, false or untimed paths and for settling values found pipeline latencies only, and every path inside one clock is timed at its full period. The only values used without a synchronizer are the quasi-static register and the asynchronous set flags in the crossing list.

``flash_clk`` and ``flash_capture_clk`` are one clock at two phases, and one rule of the ONFI pin layer spans them. Its ``capture_clk`` registers leave reset up to three ``capture_clk`` cycles after ``flash_rst``, and the channel must not request a strobe, drive DQ or raise CLE or ALE before then, or a strobe would be cut. ``tb_onfi_channel`` asserts the rule at every flash reset, with one ``flash_clk`` cycle of margin for the routed delay of ``flash_rst`` to the synchronizer, and prints the number of idle cycles it saw. The sequencer's first request after a reset came at least 12 ``flash_clk`` cycles after the capture side left reset.

Running the check
-----------------

.. code-block:: sh

   make synth
   make cdc-netlist              # the netlist against this list, no routed run
   make cdc                      # uses build/pnr/seed$SEED when it exists
   python3 scripts/check_cdc.py build/synth/pocono_top.json --routed build/pnr/seed1
   python3 scripts/check_cdc.py build/synth/pocono_top.json --routed build/pnr/seed1 --self-test
   python3 scripts/check_cdc.py build/synth/pocono_top.json --netlist-only --self-test

``make ci`` runs ``make cdc-netlist`` after synthesis, so the list is kept equal to the RTL at every change. That half bounds no delay, and only ``make cdc`` on a routed seed checks the delays. The check fails on a crossing that the table does not list, on a listed instance that is missing or present a different number of times, on a routed delay over its bound, on a stage to stage delay over its limit, and on a missing routed run or report section. The self-test runs the check on copies of the inputs with one planted fault each (a row removed, a count changed, a delay raised over its bound, the delays removed, the routing removed, the stage limit of data and of reset synchronizers cut to a tenth) and fails unless every fault adds a problem of its kind. With ``--netlist-only`` it plants only the first two.
