Timing budgets of the external interfaces
=========================================

nextpnr times the paths inside the FPGA between registers of one clock. It does not time a pin against an external device, so every external interface has the budget below. A figure marked *(assumed)* is not in the requirements or the specification. It is a typical value for the part or the board and must be replaced by the board's and the device's data sheet figures before the interface is trusted. A figure marked *(placed)* is nextpnr's longest pin-to-register delay ("Max delay <async> -> clock") after placement in the first seed 1 run, which was stopped before routing and was made from a netlist older than the USB unit. It stands in for the routed figure until a routed run exists. Each budget ends with what in the design sets its figures.

Host link receive, 500 Mb/s
---------------------------

The host sends eight lanes and a forwarded 250 MHz clock, edge-aligned with the data. The clock drives ECLKSYNCB and CLKDIVF without a PLL, and every lane passes one DELAYF before an IDDRX2F. Training sweeps each DELAYF over its 128 taps, finds the lane's eye and puts the sampling point in its middle. It then removes lane-to-lane skew in whole bit times, so the sampling budget of a lane is independent of the others.

.. list-table:: Sampling of one lane
   :header-rows: 1

   * - Item
     - Value
   * - Bit time
     - 2.000 ns
   * - Host jitter and duty-cycle distortion at the FPGA pins *(assumed)*
     - 0.250 ns
   * - Intersymbol interference on the board *(assumed)*
     - 0.150 ns
   * - Eye at the pins, 2.000 - 0.250 - 0.150
     - 1.600 ns
   * - IDDRX2F setup plus hold with edge-clock jitter *(assumed)*
     - 0.400 ns
   * - DELAYF tap *(assumed)*
     - 25 ps
   * - Centring error, one tap at each eye edge
     - 0.050 ns
   * - Margin each side, (1.600 - 0.400 - 0.050) / 2
     - 0.575 ns

The tap range, 128 x 25 ps = 3.2 ns, is longer than a bit time, so an eye edge is always inside it whatever the fixed offset between a lane and the clock. When only one edge is found, the lane is set 40 taps (1.0 ns at 25 ps) from it. If a tap is 35 ps at the corner *(assumed)*, that point is 1.4 ns from the edge, 0.2 ns from the far edge of a 1.6 ns eye, and the IDDRX2F window does not fit. The taps are set once per training, so a temperature drift of the DELAYF delay after training *(assumed at most 10 percent of the delay in use, about 0.2 ns)* comes off the 0.575 ns margin until the next retrain.

Lane-to-lane skew is absorbed in the deskew step: a lane can be delayed by 0 to 6 bit times from its history, which absorbs three bit times of skew against the two that the requirements ask for, a margin of one bit time (2 ns).

What sets it: ``link_rx_align`` (sweep, centring and deskew), the DELAYF taps of ``link_phy_rx`` in USER_DEFINED mode, and ECLKSYNCB and CLKDIVF on the ``rx_clk`` pin.

Host link transmit, 500 Mb/s
----------------------------

Every lane and the forwarded clock leave through an ODDRX2F on ``tx_eclk`` (PLL C CLKOP, 250 MHz) and ``tx_sclk``. The clock is the data pattern 1010, so it leaves through the same gearing and is edge-aligned with the data. The host samples half a bit after each clock edge.

.. list-table:: Data at the host
   :header-rows: 1

   * - Item
     - Value
   * - Bit time
     - 2.000 ns
   * - Output skew between the clock and a lane, same bank *(assumed)*
     - +/- 0.150 ns
   * - PLL C output jitter *(assumed)*
     - 0.100 ns
   * - Board skew between the clock and a lane pair *(assumed)*
     - +/- 0.100 ns
   * - Valid window, 2.000 - 2 x 0.150 - 0.100 - 2 x 0.100
     - 1.400 ns
   * - Host setup plus hold *(assumed)*
     - 0.400 ns
   * - Margin each side of the host's sampling point, (1.400 - 0.400) / 2
     - 0.500 ns

Skew between the host's lanes on the board beyond this is the host receiver's to absorb, in the same way as the FPGA's receiver does. What sets it: PLL C (VCO 500 MHz, CLKOP_DIV 2), ECLKSYNCB and CLKDIVF in ``link_phy_tx``, and the ODDRX2F of the clock and of every lane.

ONFI SDR timing mode 5, 50 MHz
------------------------------

The ONFI budget is derived in the specification, chapter ONFI channel and BCH codec, section Interface timing, from the pin layer placed on its own pins (``make ooc-onfi``, pin stage, commit 5d72f32). Every mode 5 parameter has positive margin there except tWC and tRC, which equal the 20 ns byte time, so the assumed PLL jitter leaves -0.1 ns. Read data is sampled in the DQ input cells behind a fixed input delay, and RE# leaves through a fixed output delay, so no fabric route lies on the DQ side of the read. The read setup margin is 1.43 ns and the read hold at the assumed fast corner 0.82 ns. Both rest on the assumed 25 ps delay tap, and a tap 10 percent longer would take 0.60 ns of the setup margin. What sets it: PLL A (VCO 550 MHz, CLKOS_DIV 11 for ``flash_clk``), CLKOS2 at coarse phase ``FLASH_CAPTURE_CPHASE`` = 5 and fine phase ``FLASH_CAPTURE_FPHASE`` = 7 (1.59 ns), ``onfi_io`` with its 120-tap ``RE_DELAY`` and ``DQ_DELAY`` and its IDDRX1F capture, and the strobe pattern of ``onfi_sequencer``.

SDRAM, 100 MHz, CAS latency 3
-----------------------------

Commands, address, masks and write data leave from I/O registers on ``sdram_clk``. The SDRAM clock pin is an ODDRX1F on ``sdram_pin_clk``, 180 degrees (5.0 ns) later, so every command is centred on the SDRAM's rising edge. Read data is captured in the input register of each DQ I/O cell on ``sdram_clk``, at the ``sdram_clk`` edge 5.0 ns after the pin-clock edge that follows the one the SDRAM launched it on. Both clocks come from PLL C and reach the I/O cells on primary clock nets, so their insertion delays cancel and every time below is measured from the pin-clock edge at the I/O cells.

.. list-table:: Commands and write data at the SDRAM
   :header-rows: 1

   * - Item
     - Value
   * - Launch to SDRAM clock edge, nominal
     - 5.0 ns
   * - Clock-to-pad difference between the ODDRX1F and the output registers *(assumed)*
     - +/- 0.3 ns
   * - Board skew between CLK and the other lines *(assumed)*
     - +/- 0.2 ns
   * - Input setup tIS / hold tIH of the SDRAM *(assumed, 1.5 / 0.8 ns as in the testbench model)*
     - 1.5 ns, 0.8 ns
   * - Setup margin, 5.0 - 0.5 - 1.5
     - 3.0 ns
   * - Hold margin, 5.0 - 0.5 - 0.8
     - 3.7 ns

.. list-table:: Read data at the capture register
   :header-rows: 1

   * - Item
     - Value
   * - SDRAM clock-to-pad, ODDRX1F and LVCMOS33 output *(assumed)*
     - 2.5 ns
   * - Board, each way *(assumed)*
     - 0.3 ns
   * - Access time tAC, CAS latency 3 *(assumed, 5.4 ns as in the testbench model)*
     - 5.4 ns
   * - Output hold tOH *(assumed, 2.5 ns as in the testbench model)*
     - 2.5 ns
   * - DQ pad to the I/O cell's input register *(assumed)*
     - 0.9 ns
   * - Data valid at the register, 2.5 + 0.3 + 5.4 + 0.3 + 0.9 to 10 + 2.5 + 0.3 + 2.5 + 0.3 + 0.9
     - 9.4 to 16.5 ns
   * - Capture edge, ``sdram_clk`` after the next pin-clock edge, 10 + 5.0
     - 15.0 ns
   * - Register setup, hold *(assumed)*
     - 0.5 ns, 0.5 ns
   * - Phase error between CLKOS and CLKOS2 and skew between the I/O cells *(assumed)*
     - 0.3 ns
   * - Setup margin, 15.0 - 9.4 - 0.5 - 0.3
     - 4.8 ns
   * - Hold margin, 16.5 - 15.0 - 0.5 - 0.3
     - 0.7 ns

Capturing at the pin-clock edge itself, in a fabric flip-flop on ``sdram_pin_clk`` 1.86 ns from the pad *(placed)*, would give a setup margin of -0.56 ns, because the data reaches the pins after that edge. The I/O register also makes the pad-to-register delay independent of placement, and the ``sdram_clk`` edge leaves a full cycle from the I/O cell to a fabric register, which holds the word for the controller. The read latency from the column command register to the controller is therefore seven ``sdram_clk`` cycles.

The window centre is 12.95 ns, so the capture edge is 2 ns late and the hold side is the smaller margin. A pin clock 7.0 ns after ``sdram_clk`` (CLKOS2 coarse phase 5, fine phase 4) would move the capture to 13.0 ns after its pin-clock edge, for 2.8 ns of setup and 2.7 ns of hold. The commands would then have 7.0 - 0.5 - 1.5 = 5.0 ns of setup and 3.0 - 0.5 - 0.8 = 1.7 ns of hold at the SDRAM. That phase is set in the top level and is not used yet.

The testbench's SDRAM model delays its read data by ``T_RETURN`` = 3.1 ns (the clock pad delay and the board both ways above) against its clock pin, so simulation captures 0.6 ns before a lone read word is released. With ``T_RETURN`` at zero the capture misses the data, which the map unit testbench's planted fault ``capture_phase`` shows.

What sets it: PLL C CLKOS (``sdram_clk``) and CLKOS2 at coarse phase 4 and fine phase 4 of CLKOS2_DIV 5 (2.5 VCO periods of 2 ns, 5.0 ns), ``sdram_io`` (IFS1P3DX on ``sdram_clk`` in every DQ cell) and ``READ_LATENCY`` and the CAS latency of ``sdram_ctrl``.

USB FIFO bridge, 60 MHz, synchronous 245 mode
---------------------------------------------

The bridge's CLKOUT drives ``usb_clk`` through PLL B. RD#, WR# and OE# come from fabric flip-flops, the data bus from the send queue's distributed RAM, and RXF#, TXE# and the received data go straight into fabric logic, because the bridge decides each bus cycle from the flags of the same edge. None of them uses an I/O register.

.. list-table:: USB bridge
   :header-rows: 1

   * - Item
     - Direct CLKOUT
     - Through PLL B (built)
   * - Clock period
     - 16.67 ns
     - 16.67 ns
   * - Bridge outputs valid after CLKOUT *(assumed, 245 synchronous FIFO data sheet)*
     - 1.0 to 7.15 ns
     - 1.0 to 7.15 ns
   * - Bridge input setup / hold *(assumed, same source)*
     - 8.0 ns, 0 ns
     - 8.0 ns, 0 ns
   * - Board, each way *(assumed)*
     - 0.3 ns
     - 0.3 ns
   * - FPGA flip-flop clock after CLKOUT at the FPGA pin *(assumed)*
     - 3.0 ns, the clock insertion delay
     - -0.7 to +0.7 ns, PLL B's residual offset
   * - Flip-flop to pin, strobes / data through the RAM read *(assumed)*
     - 4.0 ns, 5.0 ns
     - 4.0 ns, 5.0 ns
   * - Flip-flop to pin, shortest *(assumed)*
     - 1.5 ns
     - 1.5 ns
   * - Pin to flip-flop, longest / shortest *(assumed)*
     - 2.0 ns, 1.0 ns
     - 2.0 ns, 1.0 ns
   * - Flip-flop setup *(assumed)*
     - 0.2 ns
     - 0.2 ns
   * - Output setup margin, strobes, 16.67 - 8.0 - (0.3 + clock + 4.0 + 0.3)
     - 1.07 ns
     - 3.37 ns
   * - Output setup margin, data, 16.67 - 8.0 - (0.3 + clock + 5.0 + 0.3)
     - 0.07 ns
     - 2.37 ns
   * - Output hold margin at the bridge, 0.3 + clock + 1.5 + 0.3 - 0
     - 5.1 ns
     - 1.4 ns
   * - Input setup margin, (16.67 + 0.3 + clock) - (7.15 + 0.3 + 2.0) - 0.2
     - 10.32 ns
     - 6.62 ns
   * - Input hold margin, (1.0 + 0.3 + 1.0) - (0.3 + clock)
     - -1.0 ns
     - 1.3 ns

In the PLL B column the latest clock is used for the output and input hold margins and the earliest for the input setup margin. Without the PLL, the clock insertion delay costs the output setup and breaks the input hold. PLL B with its feedback taken from CLKOP through the primary clock net compensates the insertion delay, so the flip-flop edges return to within the residual offset of the CLKOUT edge at the pin. The offset covers the route from the PCLK pin to the PLL input, which the feedback does not see, and the PLL's static phase error. The top level takes ``usb_clk`` from PLL B, so the PLL B column applies to the built design.

An I/O register on the flags would move the decision a cycle later and need a send queue that can rewind a byte the bridge did not take. An input delay on each input would fix the hold as well, but the flags do not pass through the bridge's pin layer. PLL B fixes all three figures at once.

What sets it: ``usb_fifo`` (registered strobes, combinational data and flag use), ``usb_io`` and PLL B in ``pocono_top``.
