USB FIFO bridge
===============

The USB FIFO bridge (``rtl/usb/usb_fifo.v``) runs the board's USB chip in synchronous 245 FIFO mode on ``usb_clk``, the chip's 60 MHz CLKOUT. It reads command bytes, carries each register access to ``core_clk`` and back, and writes responses and trace packets to the chip, as the Host interface describes in its section USB register protocol. It offers the register bus a register request port and trace capture a trace byte port, both described in the chapter Register bus and trace capture.

Bus
---

The chip's data bus is shared, so the bridge runs it in one of three states: idle, read and write. In the read state OE# goes low first and RD# one cycle later, and a byte is taken at every rising edge at which RD#, OE# and RXF# are all low. The bridge stops reading when its four-byte receive queue could not take the byte in flight, when RXF# rises, or when a response waits. In the write state the head of a 16-byte send queue is on the bus with WR# low, and a byte leaves at every rising edge at which WR# and TXE# are low. The bus passes through idle between reading and writing, so OE# and WR# are never low together. SIWU# is held high.

The module leaves the pads to the FPGA layer: ``d_out``, ``d_oe`` and ``d_in`` connect to the ``usb_d`` pins through their I/O cells.

Commands
--------

.. list-table:: Parser states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - Command
     - takes a byte. ``0x57`` and ``0x52`` start a write or read, any other byte is answered ``0x3F`` and the byte. With no byte waiting, in the queue or at the chip, a waiting trace packet is started.
     - Arguments, Reply or Trace
   * - Arguments
     - collects the address (two bytes) and, for a write, four data bytes
     - Ask
   * - Ask
     - answers BUSY (``0x01``) if the core is in reset, else toggles a request to ``core_clk``
     - Reply or Wait
   * - Wait
     - waits for the answer toggle, or answers BUSY if the core enters reset
     - Reply
   * - Reply
     - queues the response bytes
     - Command
   * - Trace
     - copies trace bytes to the send queue up to ``trace_last``
     - Command

Responses therefore leave in command order and never inside a trace packet. A trace packet waits while command bytes wait, so a stream of trace packets cannot hold off a command.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``usb_clk``
     - CLKOUT and the USB domain reset
   * - ``d_in[7:0]``, ``d_out[7:0]``, ``d_oe``
     - in, out, out
     - ``usb_clk``
     - data pads
   * - ``rxf_n``, ``txe_n``, ``rd_n``, ``wr_n``, ``oe_n``, ``siwu_n``
     - in, in, out
     - ``usb_clk``
     - FIFO strobes
   * - ``trace_valid``, ``trace_ready``, ``trace_byte[7:0]``, ``trace_last``
     - in, out, in, in
     - ``usb_clk``
     - trace packet bytes, header included, ``trace_last`` on the last byte of a packet
   * - ``core_clk``, ``core_rst``
     - in
     - ``core_clk``
     - core clock and reset
   * - ``reg_valid``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - out
     - ``core_clk``
     - one-cycle register request
   * - ``reg_done``, ``reg_status[7:0]``, ``reg_rdata[31:0]``
     - in
     - ``core_clk``
     - one-cycle answer: status 0 done or 2 no register, and the read data

Resets and clock crossings
--------------------------

A USB reset empties both queues and drops a partly received command, as the specification's reset table requires. Register state is in the core and is not touched. A core reset is seen in ``usb_clk`` through a ``pc_reset_sync``, and while it lasts, and until the core side reports itself out of reset through a two-flop synchronizer, every register command is answered BUSY. Either reset restarts both ends of the request and answer toggles, so no stale toggle is taken for a request. In the cycle after the core side sees the request toggle change, it copies the write flag, address and data into its own registers, and the answer is built from that copy (``reg_write``), never from the USB-domain registers.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - ``usb_clk``
     - ``core_clk``
     - register request: toggle, with write flag, address and data held stable until answered
     - two-flop synchronizer on the toggle
   * - ``core_clk``
     - ``usb_clk``
     - answer: toggle, with status and data held stable until the next request
     - two-flop synchronizer on the toggle
   * - ``core_clk``
     - ``usb_clk``
     - core side out of reset
     - two-flop synchronizer
   * - both
     - both
     - resets
     - ``pc_reset_sync`` in each domain

Resources and verification
--------------------------

Yosys (``synth_ecp5 -nowidelut`` in ``scripts/ooc_regbus.sh``) maps the bridge alone to 159 LUT4, 11 carry cells, 4 distributed RAMs and 240 flip-flops, 205 LUT equivalents. The argument bytes of a command are written by constant indices, because a part-select at a computed byte offset cost a 33-bit adder, and the bridge took 262 LUT equivalents with it. The bridge is placed and routed only together with trace capture, in the same run (run record ooc_regbus). The timing of its pads against the chip's setup and output times has not been budgeted.

The testbench ``tb/unit/txnmap/tb_usb_fifo.sv`` runs the bridge against the project's USB chip model with a 64-register file on ``core_clk`` that answers after random delays. It checks 200 random register writes and reads, an unaligned address, an unknown command byte, register reads while trace packets stream, BUSY during a core reset and a read in the first access after it, and a USB reset in the middle of a command followed by a read. The chip model reports no protocol error.
