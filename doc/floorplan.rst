Floorplan
=========

The LFE5U-85F has 126 x 95 tiles, with row 0 at the top. Block RAMs sit in four rows across the whole width (rows 22, 46, 70 and 82) and the multiplier rows (10, 34 and 58) are unused. Each interface keeps to one side of the die, as the pin plan (doc/pins.rst) places its banks:

.. list-table::
   :header-rows: 1

   * - Side
     - Banks
     - Pins
     - Logic placed beside them
   * - left, upper
     - 7
     - host link receive
     - ``phy_rx``, ``core.link.rx``, the ingress FIFO
   * - left, lower
     - 6
     - ONFI channels 0 to 2
     - ``core.g_channel[0..2]``, ``g_onfi_io[0..2]``
   * - top
     - 0, 1
     - ONFI channels 3 to 7
     - ``core.g_channel[3..7]``, ``g_onfi_io[3..7]``
   * - right, upper
     - 2
     - host link transmit
     - ``phy_tx``, ``core.link.tx``, the link's core-side state
   * - right, lower and bottom
     - 3, 4
     - SDRAM, USB bridge
     - ``core.sdram``, ``core.map``, ``core.usb``, the trace ring writer and reader

The combining buffer, stripe builder, selector and scheduler fill the middle of the die, because they feed every channel and take every store. Their 104 block RAMs take most of the block RAM rows 22 and 46 in the middle columns.

Placement constraints
---------------------

nextpnr places the design with its static placer and runs ``constraints/floorplan.py`` before placement. The script gives three interface domains a region beside their pads, and one synchronizer and the channels' ready stages a box of their own:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells whose names begin with
   * - ``link_rx``
     - 1 to 42
     - 6 to 50
     - ``core.link.rx.``, ``core.link.ingress.``, and the synchronizers into rx_sclk (``cross_host_ctrl.sync_acknowledge``, ``cross_nak.sync_acknowledge``)
   * - ``link_tx``
     - 84 to 125
     - 4 to 40
     - ``core.link.tx.``, and the synchronizers into tx_sclk of ``cross_ack``, ``cross_limit``, ``cross_written``, ``cross_received``, ``cross_rewind`` and ``cross_nak``
   * - ``tx_status_sync``
     - 110 to 113
     - 20 to 23
     - ``core.link.sync_tx_status.``
   * - ``ready_stage``
     - 56 to 59
     - 50 to 53
     - ``core.g_channel[0..7].chan.buffer_side.``
   * - ``sdram``
     - 92 to 125
     - 42 to 93
     - ``core.sdram.``, ``core.map.``, ``core.usb.``, ``core.trace.``

Without the regions the placer spread the receive logic from column 4 to column 99, toward the transaction layer that reads the ingress FIFO, and rx_sclk paths lost 7 ns of their 8 ns to routing (runs/pnr, runs 10 and 11). With them, rx_sclk, tx_sclk and sdram_clk met their targets after routing and router2 converged without the rise in overuse seen on other placements (runs/pnr, run 13). A synchronizer's first stage is drawn toward its source, so the synchronizers into the link's word clocks are kept with their destination domain. ``sync_tx_status``, whose sources sit beside the receive pads, still had its first stage up to 2.5 ns from the second within the transmit region (run 17), hence its own box. Each channel registers its ``cmd_ready``, ``wdata_ready`` and ``chan_ready`` a second time in ``buffer_side``, whose 24 flip-flops are constrained to a box beside the scheduler's command choice, so the route from the channel across the die ends at a flip-flop and the choice starts from one near it. Yosys names these registers after the nets they drive, so the script finds them by their ``floorplan_region`` attribute rather than by name. In run 21 (runs/pnr) nextpnr placed 16 to 19 of them in the box and the others within 5 tiles of it, and their 184 loads lay around column 49, row 68, below and left of the box. Trace capture shares the SDRAM region, where its records are written. It registers every channel's command and event fields and looks each command up in its own table. Placed freely, that logic sat in the middle of the die among the channel buses and the scheduler, where the router ran short of wires (runs/pnr, run 23). In the region, the remaining overuse gathers in its corner nearest the scheduler, and no seed has yet routed with this floorplan (run 24). Only logic cells and block RAMs are constrained, because pads, PLLs, edge clocks and gearing cells keep the sites the LPF and the packer give them. Every other unit is placed freely. The script fails if a region matches no cell.

Placed result
-------------

``scripts/floorplan_report.py`` gives each unit's cell count and the box holding the middle 80 percent of its cells, from the placement that ``scripts/pnr.sh`` dumps before routing. On seed 1 of commit 3c472f8 (runs/pnr, run 11, before the receive region) the units were placed as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Block RAMs
     - Columns
     - Rows
   * - host link
     - 6,009
     - 6
     - 5 to 117
     - 15 to 33
   * - transaction layer
     - 2,645
     - 2
     - 77 to 104
     - 19 to 45
   * - combining buffer front
     - 5,675
     - 0
     - 68 to 100
     - 31 to 86
   * - slot memory and byte-valid map
     - 997
     - 72
     - 44 to 80
     - 26 to 56
   * - stripe builder
     - 1,471
     - 32
     - 36 to 103
     - 23 to 53
   * - victim selector
     - 2,612
     - 0
     - 70 to 101
     - 54 to 92
   * - eviction scheduler
     - 7,619
     - 0
     - 37 to 90
     - 42 to 84
   * - buffer loads and fills
     - 5,091
     - 0
     - 40 to 102
     - 30 to 78
   * - map cache
     - 529
     - 8
     - 106 to 115
     - 64 to 71
   * - SDRAM controller
     - 2,269
     - 0
     - 108 to 124
     - 48 to 71
   * - trace capture
     - 4,526
     - 7
     - 49 to 120
     - 38 to 73
   * - ONFI channel 0 (left)
     - 4,559
     - 1
     - 4 to 27
     - 50 to 75
   * - ONFI channel 5 (top)
     - 4,565
     - 1
     - 33 to 54
     - 5 to 28

Cells are nextpnr's packed cells (LUT and flip-flop sites counted apart). Trace capture spread widest, because it takes events from every unit, until its region kept it beside the SDRAM.

Congestion
----------

``scripts/pnr.sh`` writes router2's heat maps into the run folder, and ``scripts/congestion_report.py`` sums them by block of 8 x 8 tiles and by net group into ``congestion.txt``. You read it when the overuse stops falling. On release 1.0 the overuse lay around the block RAM row 46, in columns 32 to 63, and belonged to the channel command, event and read beat buses and to the trace capture logic that taps them (runs/pnr, run 23).
