Unit interfaces
===============

This document fixes the formats and port lists that the units of the front end are built against. The behaviour behind them is given in the specification. Sizes and field positions are also in ``rtl/include/pocono_defs.vh``, which every unit includes.

Conventions
-----------

RTL files carry no ``timescale``. Simulation models and testbenches start with ```timescale 1ns / 1ps``, and Verilator runs with ``--timescale 1ns/1ps``.

Every clock domain has its own active-high reset ``rst``. It is asserted asynchronously and released synchronously to its clock, and every flip-flop with a reset uses ``always @(posedge clk or posedge rst)``. RAM contents are never reset.

A transfer on a valid/ready pair takes place in a cycle in which both are high. A source never lowers ``valid`` or changes its payload before the transfer. A pulse output is high for exactly one cycle of its clock.

Bytes are numbered from zero and packed little-endian: byte ``i`` of a 128-bit beat is ``data[8*i+7:8*i]``. Multi-byte fields in frames and in flash are little-endian.

Addresses and geometry
----------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Definition
   * - host byte address
     - 32
     - host window of 4 GB
   * - chunk address
     - 26
     - ``addr[31:6]``, one 64-byte chunk
   * - LLA
     - 19
     - ``addr[31:13]``, one 8 KB line
   * - chunk in line
     - 7
     - ``addr[12:6]``
   * - beat in line
     - 9
     - ``{chunk in line, beat in chunk[1:0]}``
   * - die
     - 4
     - ``{group, channel[2:0]}``, so group 0 is CE0 of every channel
   * - physical line
     - 20
     - ``{group, block[9:0], page[5:0], channel[2:0]}``

A line occupies 512 beats of 128 bits. Byte ``b`` of a line (0 to 8191) is in plane ``b[12]``, sector ``b[11:10]`` of that plane, and byte ``b[9:0]`` of the sector. Line order, beat order on every port and sector order in flash are therefore the same.

Map entry
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - degraded (with valid clear: the line is lost, and loads of it return status 2)
   * - 29
     - group
   * - 28:19
     - block (per plane, 0 to 1023)
   * - 18:13
     - page (0 to 63)
   * - 12:10
     - channel, which is also the member position in the stripe
   * - 9:0
     - zero

The forward map has one entry per LLA at SDRAM byte address ``4 * LLA`` (2 MB). The reverse map has one 32-bit word per physical line at SDRAM byte address ``0x0020_0000 + 4 * physical line`` (4 MB). A reverse word holds the LLA in bits 18:0, bit 31 set when the line holds host data and bit 30 set for a parity line. The trace region starts at ``0x0080_0000``.

Flash page layout
-----------------

A die has two planes, 1024 blocks per plane, 64 pages per block and a page of 4320 bytes (4096 data and 224 spare). The front end uses the first 4224 bytes of each plane page.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``1052*s`` to ``1052*s + 1023``
     - data of sector ``s`` (0 to 3)
   * - ``1052*s + 1024`` to ``1052*s + 1051``
     - 28 BCH parity bytes of sector ``s``
   * - 4208 to 4211
     - LLA in bits 18:0, bit 30 parity line, bit 31 pad line
   * - 4212 to 4215
     - write sequence number
   * - 4216 to 4223
     - ``0xFF``

The spare words are not covered by BCH. The ONFI row address is ``{block[9:0], plane, page[5:0]}`` sent in three address cycles, low byte first, and the column address takes two cycles.

BCH code
--------

Each sector is a shortened binary BCH code over GF(2^14) with primitive polynomial ``x^14 + x^5 + x^3 + x + 1`` (``0x402B``), ``t = 16``, ``n = 8416`` and ``k = 8192``. The generator polynomial ``g(x)`` is the product of the distinct minimal polynomials of alpha^1, alpha^3, ..., alpha^31 and has degree 224. The 8416 bits of a codeword are taken in flash byte order, most significant bit of each byte first. The first bit is the coefficient of ``x^8415``. The encoding is systematic: ``c(x) = m(x) x^224 + (m(x) x^224 mod g(x))``, so the 28 parity bytes follow the 1024 data bytes, and the coefficient of ``x^223`` is bit 7 of parity byte 0. An all-zero sector encodes to all-zero parity.

Host link words and frames
--------------------------

Each direction carries one byte per bit time on its eight lanes. Lane ``L`` carries bit ``L`` of each byte. With 1:4 gearing a 32-bit word holds four consecutive bytes, the first on the wire in bits 7:0. A frame is a whole number of words and starts on a word boundary. Words outside frames are idle and are written as zero. Every frame ends with a CRC-32 word (IEEE 802.3 polynomial, reflected, initial value and final XOR ``0xFFFFFFFF``) computed over all of its earlier bytes.

.. list-table:: Host to device frames
   :header-rows: 1

   * - Frame
     - Words
     - Layout
   * - store
     - 20
     - w0 header, w1 byte address, w2 zero, w3 to w18 data bytes 0 to 63, w19 CRC
   * - masked store
     - 22
     - w0 header, w1 byte address, w2 zero, w3 mask bits 31:0, w4 mask bits 63:32, w5 to w20 data, w21 CRC
   * - load
     - 4
     - w0 header, w1 byte address, w2 tag in bits 4:0, w3 CRC
   * - host control
     - 4
     - w0 header with sequence field zero, w1 bits 15:0 next expected response number, w1 bits 31:16 flags, w2 zero, w3 CRC

.. list-table:: Device to host frames
   :header-rows: 1

   * - Frame
     - Words
     - Layout
   * - load response
     - 20
     - w0 header with status in bits 15:8 and response number in bits 31:16, w1 tag in bits 4:0, w2 byte address, w3 to w18 data, w19 CRC
   * - device control
     - 4
     - w0 header with flags in bits 15:8 and sequence field zero, w1 bits 15:0 acknowledged number (every request below it is acknowledged), w1 bits 31:16 credit limit (the host may send requests numbered below it), w2 bits 15:0 replay-from number, w2 bits 31:16 received number (every request below it reached the device with a good CRC), w3 CRC

A request header (w0) holds the frame type in bits 7:0, zero in bits 15:8 and the 16-bit sequence number in bits 31:16. The type codes are ``0xA1`` store, ``0xA2`` masked store, ``0xA3`` load, ``0xC1`` host control, ``0xB1`` load response and ``0xD1`` device control. The control flags are bit 0 NAK (replay from the replay-from number), bit 1 RESTART (the core was reset), bit 2 RX_ALIGNED (the sender's receiver is aligned) and bit 3 TRAINING. A load response status is 0 for good data and 1 for data lost. Sequence numbers compare modulo 2^16.

Every request frame (store, masked store or load) takes the next sequence number. Control frames and load responses do not. The load response number is a separate 16-bit count from the device.

Training sends ``0xFFFFFFFF`` and ``0x00000000`` in alternate words, so each lane carries ``11110000`` repeatedly. A side that is not linked sends 30 training words and then one control frame with TRAINING set and RX_ALIGNED showing its receiver, and repeats. A side is linked once its receiver is aligned and it has received a good control frame with RX_ALIGNED set. A linked device sends a control frame at least every 200 words and whenever its acknowledged number or credit limit changes. A linked host sends a control frame only when its next expected response number changes, so store traffic keeps the full 400 MB/s.

Ingress bridge beat
-------------------

The ingress bridge between the link RX domain and ``core_clk`` is 144 bits wide: ``data[127:0]`` and 16 side bits ``[143:128]``. Only frames whose CRC passed and whose sequence number was expected are written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 143
     - SOP, first beat of a frame
   * - 142
     - EOP, last beat of a frame
   * - 141:140
     - type: 0 store, 1 masked store, 2 load
   * - 139:128
     - header fragment

A store is four beats of data. The chunk address rides in the fragments: beat 0 holds chunk bits 25:14, beat 1 bits 13:2, beat 2 bits 1:0 in its low bits, and beat 3 zero. A masked store has the same four beats followed by a fifth whose bits 63:0 are the byte mask (bit ``i`` for byte ``i``). A load is one beat with the chunk address in bits 25:0 and the tag in bits 36:32. The FIFO is 512 beats deep and a credit stands for one frame of up to five beats, so the credit window is 102 frames.

Core ports
----------

All ports below are on ``core_clk``.

Link to transaction layer (``host_link``)
'''''''''''''''''''''''''''''''''''''''''

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ing_valid``, ``ing_beat[143:0]``, ``ing_pop``
     - out, out, in
     - ingress bridge read side, first-word-fall-through
   * - ``req_done``
     - in
     - pulse, one request frame completed in order: a store when its data and byte-valid bits are written, a load when it is accepted into the load table
   * - ``rsp_valid``, ``rsp_ready``
     - in, out
     - load response beat handshake
   * - ``rsp_data[127:0]``, ``rsp_last``
     - in
     - four beats of 64 bytes, ``rsp_last`` on the fourth
   * - ``rsp_tag[4:0]``, ``rsp_status[7:0]``, ``rsp_chunk[25:0]``
     - in
     - held for all four beats
   * - ``link_up``
     - out
     - the link is linked
   * - ``credit_stop``
     - in
     - hold the credit limit where it is

Transaction layer to buffer (``buffer_core``)
'''''''''''''''''''''''''''''''''''''''''''''

Stores and loads share one request port, so a load sees every store that precedes it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``req_valid``, ``req_ready``
     - in, out
     - request beat handshake; ``req_ready`` is a register output
   * - ``req_op``
     - in
     - 0 store, 1 load
   * - ``req_chunk[25:0]``, ``req_tag[4:0]``
     - in
     - held for all beats of a request
   * - ``req_beat[1:0]``, ``req_data[127:0]``, ``req_mask[15:0]``, ``req_last``
     - in
     - a store is four beats with byte masks, a load one beat
   * - ``store_ack``
     - out
     - pulse per store, in order, after its data and byte-valid bits are written
   * - ``snap_valid``, ``snap_tag[4:0]``, ``snap_beat[1:0]``, ``snap_data[127:0]``, ``snap_bytes[15:0]``
     - out
     - four beats per load in load order: buffered bytes of every version, the Open one over the older, with their valid bits
   * - ``fr_valid``, ``fr_ready``, ``fr_chunk[25:0]``, ``fr_tag[4:0]``
     - in, out
     - flash read of one chunk for a load whose snapshot is not complete
   * - ``frd_valid``, ``frd_tag[4:0]``, ``frd_beat[1:0]``, ``frd_data[127:0]``, ``frd_status[1:0]``, ``frd_last``
     - out
     - four beats of the chunk in any order of tags, status 0 good, 1 corrected, 2 lost. An LLA that was never written returns zeros with status 0.

Buffer to map cache (``map_cache``)
'''''''''''''''''''''''''''''''''''

Responses return in request order, and requests to one key are performed in order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``map_req_valid``, ``map_req_ready``
     - in, out
     - request handshake
   * - ``map_req_op[1:0]``
     - in
     - 0 read entry, 1 swap entry (write and return the old one), 2 write reverse word, 3 read reverse word
   * - ``map_req_key[19:0]``, ``map_req_data[31:0]``
     - in
     - LLA (bits 18:0) or physical line, and the word to write
   * - ``map_rsp_valid``, ``map_rsp_data[31:0]``
     - out
     - read or old word, one per read and swap request, none for a reverse write

Buffer to ONFI channel (``onfi_channel``, one per channel)
''''''''''''''''''''''''''''''''''''''''''''''''''''''''''

The channel holds its own distributed-RAM bridges between ``core_clk`` and ``flash_clk``. Operations on one channel are started in the order given. The channel waits for the addressed die to be ready before it starts one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - command handshake
   * - ``cmd_op[2:0]``
     - in
     - 0 program a line (two planes), 1 read one sector, 2 erase a block on both planes
   * - ``cmd_ce``, ``cmd_block[9:0]``, ``cmd_page[5:0]``, ``cmd_sector[2:0]``
     - in
     - die, block and page, and for reads the sector of the line (bit 2 is the plane)
   * - ``cmd_cache``
     - in
     - program with cache program (81h..15h on the second plane) rather than 10h
   * - ``cmd_pad``
     - in
     - program a zero line that the channel generates, with no write beats
   * - ``cmd_spare[63:0]``
     - in
     - spare words written to both planes: bits 31:0 LLA word, bits 63:32 write sequence number
   * - ``cmd_id[5:0]``
     - in
     - returned with the events of this command
   * - ``wdata_valid``, ``wdata_ready``, ``wdata[127:0]``
     - in, out
     - 512 beats of line data per program that is not a pad
   * - ``rdata_valid``, ``rdata_ready``, ``rdata[127:0]``, ``rdata_id[5:0]``, ``rdata_last``
     - out, in, out
     - 64 beats of the corrected sector per read
   * - ``rdata_bad``
     - out
     - set on every beat of a sector that could not be corrected, as bit 7 of its read event will be
   * - ``rdata_cut``
     - out
     - set on the zero beats with which the channel finishes a read that a flash-domain reset cut
   * - ``evt_valid``, ``evt_ready``, ``evt_kind``, ``evt_id[5:0]``, ``evt_status[7:0]``
     - out, in
     - kind 0: program data and its confirm command are with the die. Kind 1: the operation ended. For a program or erase, status bit 0 is fail. For a read, bits 4:0 count the corrected bits and bit 7 marks a sector that could not be corrected. Bit 6 marks an operation that a flash-domain reset cut.
   * - ``chan_ready``
     - out
     - the channel has read the status of both dies since its reset

A program or erase whose outcome is unknown after a flash-domain reset is reported with kind 1, fail and the cut bit set.

ONFI command subset
-------------------

The channel and the die model use these ONFI commands with SDR timing mode 5 (tWC and tRC of 20 ns, tREA at most 16 ns).

.. list-table::
   :header-rows: 1

   * - Operation
     - Sequence
   * - read status
     - ``70h``, then one status byte: bit 0 FAIL, bit 1 FAILC, bit 5 ARDY, bit 6 RDY, bit 7 WP#
   * - page read
     - ``00h``, column (2), row (3), ``30h``, wait for R/B#, then read bytes from the column given
   * - two-plane program
     - ``80h``, column, row of plane 0, data, ``11h``, wait tDBSY, ``81h``, column, row of plane 1, data, ``10h`` or ``15h`` (cache)
   * - two-plane erase
     - ``60h``, row of plane 0, ``D1h``, wait tDBSY, ``60h``, row of plane 1, ``D0h``
   * - reset
     - ``FFh``, used only at power-up

R/B# follows RDY. After a cache program (``15h``), RDY returns when the cache register is free, and FAILC then reports the page programmed before it. FAIL reports the last page once ARDY is set. A die whose status shows ARDY with a program or erase still unreported reports it through FAIL. The die model uses tR 25 us, tPROG 200 us for a two-plane page, tBERS 2 ms and tDBSY 0.5 us.

Wrapper cells
-------------

The core RTL instantiates only these cells for memories, synchronizers and clocks. The FPGA layer in ``rtl/fpga/cells`` maps them to block RAM, distributed RAM, flip-flops and clock enables.

.. list-table::
   :header-rows: 1

   * - Cell
     - Parameters
     - Ports
   * - ``pc_ram_2p``
     - ``ADDR_W``, ``DATA_W``, ``BE_W``, ``OUTPUT_REG`` (0)
     - ``wclk``, ``we``, ``wbe[BE_W-1:0]``, ``waddr``, ``wdata``, ``rclk``, ``re``, ``raddr``, ``rdata``. Block RAM, read data registered one cycle after ``re``. A read of an address written in the same cycle returns undefined data. With ``OUTPUT_REG`` set, the block RAM's own output register follows, loaded in every cycle, so ``rdata`` follows ``re`` by two cycles. It needs ``BE_W`` 1 and ``ADDR_W`` of at most 9.
   * - ``pc_ram_lut``
     - ``ADDR_W``, ``DATA_W``
     - ``wclk``, ``we``, ``waddr``, ``wdata``, ``raddr``, ``rdata``. Distributed RAM, combinational read.
   * - ``pc_sync``
     - ``WIDTH``, ``STAGES`` (2)
     - ``clk``, ``rst``, ``d``, ``q``. Flip-flop synchronizer, per bit.
   * - ``pc_reset_sync``
     - none
     - ``clk``, ``arst``, ``rst``. Asserts ``rst`` asynchronously, releases it after two edges of ``clk``.
   * - ``pc_clock_gate``
     - none
     - ``clk``, ``en``, ``gclk``, ``gclk_en``. In the ASIC ``gclk`` is gated and ``gclk_en`` is one. In the FPGA ``gclk`` is ``clk`` and ``gclk_en`` is ``en``. Logic on ``gclk`` qualifies every register with ``gclk_en``.

The library in ``rtl/lib`` builds FIFOs from these cells: ``pc_async_fifo`` (Gray pointers, block RAM or distributed RAM) and ``pc_sync_fifo``.

Top-level ports
---------------

``pocono_top`` is the FPGA top level. Each LVDS pair is one port, placed on the true pin of its pair with ``IO_TYPE=LVDS``, and the complement pin follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Meaning
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS18
     - 25 MHz board oscillator
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33
     - hard reset, active low
   * - ``led``
     - out
     - 2
     - LVCMOS33
     - link up, core ready
   * - ``rx_clk``, ``rx_data``
     - in
     - 1, 8
     - LVDS
     - host link from the host, 250 MHz forwarded clock edge-aligned with the data
   * - ``tx_clk``, ``tx_data``
     - out
     - 1, 8
     - LVDS
     - host link to the host, clock edge-aligned with the data
   * - ``onfi_dq``
     - inout
     - 64
     - LVCMOS18
     - ``onfi_dq[8*c+7:8*c]`` is channel ``c``
   * - ``onfi_cle``, ``onfi_ale``, ``onfi_we_n``, ``onfi_re_n``, ``onfi_wp_n``, ``onfi_dqs``
     - out
     - 8 each
     - LVCMOS18
     - one bit per channel, ``onfi_dqs`` held high in SDR mode
   * - ``onfi_ce_n``, ``onfi_rb_n``
     - out, in
     - 16 each
     - LVCMOS18
     - bit ``2*c+g`` is chip enable ``g`` of channel ``c``, R/B# pulled up on the board
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - SDRAM clock and commands
   * - ``sdram_a``, ``sdram_ba``, ``sdram_dqm``
     - out
     - 12, 2, 4
     - LVCMOS33
     - SDRAM address, bank and byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - SDRAM data
   * - ``usb_clkout``
     - in
     - 1
     - LVCMOS33
     - 60 MHz from the USB FIFO bridge
   * - ``usb_d``
     - inout
     - 8
     - LVCMOS33
     - USB FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - LVCMOS33
     - receive FIFO has data, transmit FIFO has room
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - LVCMOS33
     - USB FIFO strobes

The SDRAM is 4 banks of 4096 rows and 512 columns of 32 bits, run at CAS latency 3 with a burst length of 1 and 4096 refreshes every 64 ms. The USB bridge uses the synchronous 245 FIFO protocol.

Testbench stimulus files
------------------------

The reference model writes the stimulus and expected results that the top-level testbench reads, as text in ``tests/cases/``. A case ``NAME`` has ``NAME.stim`` and ``NAME.exp``. Lines starting with ``#`` are comments, fields are separated by single spaces, and numbers are hexadecimal unless stated.

.. list-table:: Stimulus lines
   :header-rows: 1

   * - Line
     - Action
   * - ``store ADDR MASK DATA``
     - a store to the 64-byte aligned ``ADDR`` (8 digits). ``MASK`` is 16 digits, bit ``i`` for byte ``i``. All ones sends a full store frame, anything else a masked store. ``DATA`` is 128 digits, byte 0 first.
   * - ``load ADDR TAG``
     - a load, ``TAG`` decimal 0 to 31
   * - ``idle N``
     - N idle words (decimal) on the link
   * - ``wait_acks``
     - wait until every request sent is acknowledged
   * - ``wait_idle``
     - wait until every load is answered and the buffer has no dirty line (flush first)
   * - ``flush``
     - ask the device to close and program every line
   * - ``wait_flush N``
     - ask the device to close and program every line, and wait until it has, for at most N microseconds (decimal)
   * - ``wait_flash_ready``
     - wait until every channel has read its dies' status, as after a flash reset
   * - ``wait_exposed N``
     - wait, for at most N microseconds (decimal), until a die is in the data input of a program or programs its array, so that a flash reset next meets a page not yet programmed
   * - ``crc_error``
     - corrupt the CRC of the next request frame
   * - ``drop``
     - drop the next request frame on the wire
   * - ``clock_stop NS PHASE``
     - stop the host's forwarded clock and data for ``NS`` nanoseconds (decimal) and restart with the word boundary moved by ``PHASE`` bit times (decimal 0 to 3)
   * - ``clock_slip``
     - drop one forwarded clock cycle while the data continues
   * - ``skew L BITS``
     - from now on delay lane ``L`` by ``BITS`` bit times (decimal, 0 to 2)
   * - ``drift PPM``
     - host clock offset in parts per million (signed decimal)
   * - ``reset DOMAIN``
     - pulse the reset of one domain: ``pin``, ``core_reg``, ``link``, ``flash``, ``sdram`` or ``usb``
   * - ``prog_fail DIE BLOCK PAGE``
     - the next program of that page on die ``DIE`` (decimal) fails
   * - ``bit_errors DIE N``
     - the next sector read from die ``DIE`` has ``N`` (decimal) bit errors
   * - ``readback``
     - load every chunk ever stored, in address order, and compare

.. list-table:: Expected lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``resp TAG ADDR STATUS DATA``
     - the response to the load with ``TAG`` (decimal) that is at the same position in the stimulus, with status (decimal) and 64 data bytes

Responses to different tags may arrive in any order. The testbench matches each response to the oldest expected line of its tag.

Additions for the top-level testbench
-------------------------------------

Where the stimulus table leaves a choice, the top-level testbench reads the lines as follows, and the reference model writes its cases to match.

.. list-table::
   :header-rows: 1

   * - Line
     - Testbench reading
   * - ``load ADDR TAG``
     - The load is sent once the previous load with the same tag has been answered.
   * - ``readback``
     - One load per chunk ever stored, in ascending address order, with tags 0, 1, ... 31, 0, ... counted from 0 at each ``readback``. The expected file holds one ``resp`` line for each of them, in the same order.
   * - ``idle N``
     - Waits until every request given so far has started on the wire, then for N words (N x 8 ns).
   * - ``clock_stop``, ``clock_slip``, ``skew``, ``drift``, ``reset``, ``flush``, ``wait_flush``, ``wait_flash_ready``, ``wait_exposed``
     - Act once every request given before them has started on the wire, so a clock stop falls in the last of those frames. ``crc_error`` and ``drop`` mark the next request, and ``prog_fail`` and ``bit_errors`` arm the die, at once.
   * - ``wait_idle``
     - Waits until every request is acknowledged and every load answered, writes CONTROL bit FLUSH, then polls STATUS and SLOTS every 20 us until FLUSH_BUSY is clear and SLOTS shows no slot in use and no pending program.
   * - ``flush``
     - Writes CONTROL bit FLUSH and goes on at once.
   * - ``wait_flush N``
     - Writes CONTROL bit FLUSH, then polls STATUS every 20 us until FLUSH_BUSY is clear. The case fails if FLUSH_BUSY is still set N us after the write, and the stimulus goes on.
   * - ``wait_flash_ready``
     - Polls STATUS every 5 us until FLASH_READY is set.
   * - ``wait_exposed N``
     - Samples the 16 die models every 20 ns, as the specification's testbench chapter describes under Exposed pages, and fails the case at its end if the bound passed with no page exposed.
   * - ``reset pin``
     - Holds ``rst_n`` low for 2 us. The other domains are reset by writing their CONTROL bit over the USB bridge, again while the bridge answers BUSY.
   * - ``prog_fail DIE BLOCK PAGE``
     - The next two-plane program of that block and page on that die ends with FAIL. Both plane pages are then unreadable (far more than 16 errors a sector).
   * - ``bit_errors DIE N``
     - The next page read (``00h`` to ``30h``) on that die has N distinct bits flipped at random among the 1052 bytes from the column of the read. Further lines for a die wait in a queue of eight and apply to its following reads in turn, as in the reference model.

The protocol-model scenario cases (``model_*``) also use these lines, which only the testbench reads.

.. list-table::
   :header-rows: 1

   * - Line
     - Action
   * - ``crc_errors N``
     - corrupt the CRC of the next N request frames on the wire, replays included
   * - ``hold_exchange``
     - at the next retrain, stay in training past the device's exchange frames until the device sends the training pattern again
   * - ``corrupt_exchange``
     - send every host control frame of the next exchange with a bad CRC
   * - ``clock_stop_at_exchange NS PHASE``
     - after the host's next exchange answer, stop the clock as ``clock_stop`` does

The register and trace lines (``reg_write ADDR VALUE``, ``reg_read ADDR``, ``trace_check`` in the stimulus, and ``reg``, ``trace`` and ``trace_absent CODE`` in the expected file) are defined in the specification's testbench chapter, section Register and trace lines.

The die model starts with every block erased. Its seed is the plusarg ``onfi_seed``.

Additions for the map cache and SDRAM controller
------------------------------------------------

These ports come on top of the lists above. The behaviour behind them is in the specification chapter Map cache and SDRAM controller.

.. list-table:: ``map_cache`` ports beyond the map port, on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clear_maps``
     - in
     - high as the core reset ends: clear the forward map in the SDRAM before the first request (pin reset)
   * - ``flush_req``, ``flush_done``
     - in, out
     - write every dirty entry back; ``flush_done`` stays high until ``flush_req`` falls, and no request is taken meanwhile
   * - ``sd_ready``, ``sd_cmd_valid``, ``sd_cmd_ready``, ``sd_cmd_op[1:0]``, ``sd_cmd_addr[22:0]``, ``sd_cmd_data[31:0]``, ``sd_rsp_valid``, ``sd_rsp_data[31:0]``
     - in, out, in, out, in
     - to the controller's map client, ``sd_cmd_op`` 0 read, 1 write, 2 zero one row of 512 words; one answer per command in order

Map entry bits 9:0 are zero by format. The cache does not store them and returns them as zero.

.. list-table:: ``sdram_ctrl`` and ``sdram_io`` client and clock ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``init_cold``
     - in
     - take the 200 us power-up wait at the next initialization, else the short one
   * - ``tw_valid``, ``tw_ready``, ``tw_addr[22:0]``, ``tw_data[31:0]``
     - in, out, in
     - trace capture writes on ``sdram_clk``, word address; ``tw_ready`` is registered and does not depend on ``tw_valid``
   * - ``tr_valid``, ``tr_ready``, ``tr_addr[22:0]``, ``tr_rsp_valid``, ``tr_rsp_data[31:0]``
     - in, out, in, out
     - trace readout reads on ``sdram_clk``, answers in order without flow control; ``tr_ready`` is registered and does not depend on ``tr_valid``
   * - ``pin_clk``
     - in
     - ``sdram_pin_clk``, 100 MHz at 180 degrees, clocks the forwarded SDRAM clock

Additions for the ONFI channel
------------------------------

These ports come on top of the ``onfi_channel`` list above. The behaviour behind them is in the specification chapter ONFI channel and BCH codec.

.. list-table:: ``onfi_channel`` clock and pin-layer ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - clock and reset of every port in the list above
   * - ``flash_clk``, ``flash_rst``
     - in
     - 50 MHz channel clock and its domain reset
   * - ``pad_dq_out[7:0]``, ``pad_dq_oe``, ``pad_dq_in[7:0]``
     - out, out, in
     - DQ byte for the next pin cycle and its drive enable, and the captured read byte, all on ``flash_clk``
   * - ``pad_cle``, ``pad_ale``, ``pad_ce_n[1:0]``, ``pad_wp_n``
     - out
     - levels for the next pin cycle
   * - ``pad_we_pulse``, ``pad_re_pulse``
     - out
     - a WE# or RE# low pulse from the start of the next pin cycle to the next falling edge of ``capture_clk``
   * - ``pad_rb_n[1:0]``
     - in
     - R/B# pins, synchronized inside the channel

.. list-table:: ``onfi_channel`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``CHIEN_LANES``
     - 1
     - bit positions the Chien search tests a cycle, 1 or 2
   * - ``CAPTURE_DELAY``
     - 3
     - ``flash_clk`` cycles from ``pad_re_pulse`` to its byte on ``pad_dq_in``, set by the pin layer
   * - ``POR_WAIT``
     - 12500
     - ``flash_clk`` cycles with both R/B# high before the power-up reset (FFh) of the dies

``onfi_io`` is the pin layer of one channel. It takes ``clk`` (``flash_clk``), ``capture_clk`` (``flash_clk`` delayed by 1.59 ns; it clocks the strobe trailing edges on its falling edge, the DQ, CLE and ALE output registers and the DQ input cells) and ``rst`` (``flash_rst``), the channel-side signals above under the names ``dq_out``, ``dq_oe``, ``dq_in``, ``cle``, ``ale``, ``we_pulse``, ``re_pulse``, ``wp_n``, ``ce_n`` and ``rb_n``, and the 18 pins ``pad_dq[7:0]``, ``pad_cle``, ``pad_ale``, ``pad_we_n``, ``pad_re_n``, ``pad_wp_n``, ``pad_dqs``, ``pad_ce_n[1:0]`` and ``pad_rb_n[1:0]``.

Additions for the ONFI pin layer
--------------------------------

``onfi_io`` takes ``rst`` through four registers on ``clk``. The second holds the strobe leading registers, and the fourth presets CE#, WP# and DQS and resets the ``capture_clk`` registers through a synchronizer of their own on ``capture_clk``, which leaves reset up to seven ``clk`` cycles after ``rst`` falls. Until then the channel must hold ``we_pulse``, ``re_pulse``, ``dq_oe``, ``cle`` and ``ale`` low. ``onfi_sequencer`` does so for at least 9 ``flash_clk`` cycles after that release in the channel testbench, which asserts the rule.

No strobe register is cleared, so a pulse requested in the cycle before a reset ends at its full width. ``ce_n`` reaches the pins through one more register than the other signals, and the channel must not change it at once at a reset. ``onfi_sequencer`` keeps it through its reset and raises it in its first cycle after.

Additions for the buffer
------------------------

``buffer_core`` takes the ports of the lists above, with the ports to the ONFI channels packed into vectors: slice ``c`` of ``cmd_op[3*CHANNELS-1:0]``, ``wdata[128*CHANNELS-1:0]`` and the others belongs to channel ``c``, in the order of the channel port list. These ports come on top of them, all on ``core_clk``. The behaviour behind them is in the specification chapter Combining buffer, stripe builder and victim selector.

.. list-table:: ``buffer_core`` control and status ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``flush_req``
     - in
     - pulse: close every line that is Open now and seal every stripe that is open now
   * - ``flush_busy``
     - out
     - high from a flush until every stripe that was active at the request has had its parity pass program and has been released
   * - ``idle_interval[31:0]``, ``flush_interval[31:0]``
     - in
     - the intervals of the registers IDLE_INTERVAL and FLUSH_INTERVAL in ``core_clk`` cycles, 0 turns the close off; counted in steps of 64 cycles, and a value above 262,080 never fires
   * - ``core_ready``
     - out
     - the byte-valid map and the accumulators have been cleared after reset (3,584 cycles); ``req_ready`` stays low until then
   * - ``buffer_idle``
     - out
     - no slot is in use, no stripe is active and no program waits for its status
   * - ``status_counts[31:0]``
     - out
     - bits 7:0 slots not Free, 15:8 Open slots, 21:16 entries of the pending-program table, 27:24 stripes holding an accumulator, 31 a program failure has been reported since reset

.. list-table:: ``buffer_core`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``CHANNELS``
     - 8
     - channels, one stripe member each; the buffer is built for 8
   * - ``LINES_PER_DIE``
     - 1
     - slots per die, 16 slots in all for 1; 2 builds and simulates
   * - ``BLOCKS``, ``PAGES``
     - 1024, 64
     - blocks per plane and pages per block; the row pointers wrap at them and group 1 starts at page ``PAGES``/2
   * - ``ACCUMULATORS``
     - 6
     - 8 KB accumulators, one kept in reserve; the stripe builder holds one more, the rebuild scratch
   * - ``FILLS``, ``LOADS``
     - 2, 4
     - fills and flash reads of loads in progress at once

Command identifiers on ``cmd_id`` and the events and read data that return with them:

.. list-table::
   :header-rows: 1

   * - ``cmd_id``
     - Command
   * - ``00_00kk``
     - program of a data line, entry ``kk`` of the channel's part of the pending-program table
   * - ``00_1gs0``
     - erase of a block of group ``g`` for erase slot ``s`` of that group
   * - ``01_0aaa``
     - program of the parity line from accumulator ``aaa``
   * - ``01_1aaa``
     - pad program of a position of the stripe with accumulator ``aaa``
   * - ``10_0fff``
     - sector read of fill ``fff``
   * - ``11_0lll``
     - sector read of the flash read of a load, in read engine ``lll``
   * - ``11_1sss``
     - sector read of sector ``sss`` of a stripe member for the rebuild engine

The buffer also writes map entries with the degraded bit set: after a data line fails program it swaps its LLA's entry for the same entry with bit 30 set, and discards the old word that the swap returns. No reverse word follows such a swap.

Additions for the row state across a core reset
-----------------------------------------------

``buffer_core`` has one more input, ``pin_rst``, the pin reset released on ``core_clk`` (the output of ``pocono_core``'s ``pc_reset_sync`` on ``hard_reset``). It resets the row manager, the row pointers and the write sequence number, which ``rst`` leaves as they are. A testbench without a core reset of its own connects ``rst`` to both.

Additions for the register bus and trace capture
------------------------------------------------

These come on top of the lists above. The behaviour behind them is in the specification chapter Register bus and trace capture.

.. list-table:: ``pocono_core`` ports beyond the unit ports, for the USB bridge and the domain resets
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``usb_clk``, ``usb_rst``
     - in
     - ``usb_clkout`` and the USB domain reset
   * - ``usb_d_in[7:0]``, ``usb_d_out[7:0]``, ``usb_d_oe``
     - in, out, out
     - USB data through the pin layer ``usb_io`` (one ``BB`` per bit)
   * - ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - in, in, out
     - USB FIFO strobes
   * - ``domain_reset_req[4:0]``
     - out
     - register requests for the reset of the core (bit 0), flash (1), SDRAM (2), link TX (3, never set, LINK_RESET goes to the host link) and USB (4) domains. Each is high for 16 ``core_clk`` cycles and is ORed into that domain's ``pc_reset_sync``.

The register bus reads the host link's ``stat_*`` outputs (bad frames, NAKs, old frames, credit overruns, link resets, response replays, acknowledged number, credit limit, response numbers, training) and the buffer's ``status_counts``, ``flush_busy`` and ``buffer_idle``, and drives the buffer's ``flush_req``, ``idle_interval`` and ``flush_interval``, the map cache's ``flush_req`` and the host link's ``credit_stop`` and ``link_reset_req``.

Trace records as built differ from the Host interface in these points:

* a records-lost record written by the ring writer after an SDRAM reset (count 1) or by the ring reader after an overrun has a timestamp of zero, and the reader's count saturates at 2^23 - 1,
* the fields listed as left zero in the specification chapter carry zero,
* TRACE_WRITTEN and TRACE_SENT are kept over a register-requested core reset, with the ring.

Buffer events to trace capture
------------------------------

``buffer_core`` reports the events behind the buffer's counters on one port to ``trace_capture``, and the count of erased rows to ``reg_bus``. Every bit of ``buffer_events`` is a pulse from a flip-flop in ``buffer_core``, high for one cycle per event, so no buffer path reaches trace capture in the cycle of the event. At most one event of each bit occurs in a cycle. Stripes can be sealed several at once, so their number comes as a count, ``sealed_count``, from a flip-flop as well. Trace capture registers both again where they enter.

.. list-table:: Event ports of ``buffer_core``, all on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``buffer_events[10:0]``
     - out
     - one pulse per event, bits as below
   * - ``sealed_count[2:0]``
     - out
     - stripes that stopped taking lines in the cycle before with at least one data position not taken, 0 to 6
   * - ``erased_rows[3:0]``
     - out
     - level, bits 1:0 the Erased rows of group 0 and 3:2 those of group 1, 0 to 2 each
   * - ``ack_slot[7:0]``, ``ack_new``
     - out
     - with ``store_ack``: the slot the store wrote, and whether its first beat took a new slot (a new version)
   * - ``load_seen``, ``load_complete``
     - out
     - one pulse per load, in request order, when its last micro-op leaves the front pipeline, and whether the buffer's versions held all 64 bytes
   * - ``row_event``, ``row_code[1:0]``, ``row_group``, ``row_block[9:0]``, ``row_value[9:0]``
     - out
     - one row record: code 0 erase started (value 0), 1 erase done (value the failing channels), 2 reclaim started (value the mapped lines), 3 reclaim done (value the lines copied)

.. list-table:: ``buffer_events`` bits
   :header-rows: 1

   * - Bit
     - Counter
     - Event
   * - 0
     - FILL_READS
     - the map entry of a fill's old copy arrives with the valid bit set, so the line is filled from flash
   * - 1
     - ROW_ERASES
     - an erase slot ends with every die passed
   * - 2
     - ERASE_FAILS
     - an erase slot ends with a failed die, and its row is retired
   * - 3
     - REBUILDS
     - the rebuild engine hands a rebuilt line or sector to its fill or load
   * - 4
     - LOST_LINES
     - a rebuild for a fill or a load fails twice on an uncorrectable member, so its line is lost
   * - 5
     - RECLAIM_COPIES
     - ``reclaim_copy``, one live line of a reclaimed row sent to the tag stage as a copy
   * - 6
     - CLOSE_COMPLETE
     - a slot leaves Open, closed by selector priority 1
   * - 7
     - CLOSE_PRESSURE
     - a slot leaves Open, closed for space (priority 3a)
   * - 8
     - CLOSE_IDLE
     - a slot leaves Open, closed as the idle last member of the oldest stripe (priority 3b)
   * - 9
     - CLOSE_FLUSH
     - a slot leaves Open, closed by the flush interval or by its flush mark (priority 4)
   * - 10
     - COPY_FORWARDS
     - ``copy_forward``, the first walk of a stripe whose parity line failed starts (once per stripe)

A slot leaves Open only through the close that the selector asks for in the cycle before, so ``buffer_core`` takes the cause from the selector's ``close_cause`` of that cycle (0 complete, 1 pressure, 2 idle, 3 flush). A line closed for a rebuild, or merged with a staged line, carries the flush mark, so it counts in CLOSE_FLUSH. ``copy_forward`` is the scheduler's ``copy_start``. The port carries the slot and new version of store records, the completeness of load records and the row records (codes ``0x40`` to ``0x43``), but no fields of the line, stripe and rebuild records (codes ``0x10`` to ``0x13``, ``0x20`` to ``0x23`` and ``0x30`` to ``0x33``), because trace capture has no LUTs left for them (see the specification, chapter Register bus and trace capture, section Resources).

``ack_slot`` and ``ack_new`` leave ``buffer_front`` from flip-flops in the cycle of ``store_ack``. The new-version bit of each store waits in a four-entry queue from its first beat at the tag stage to its acknowledgement. ``load_seen`` and ``load_complete`` also come from flip-flops of ``buffer_front``. The row records come from ``buffer_rows``, which keeps one waiting record of each kind (one erase start per group) and sends one a cycle, and ``buffer_core`` registers them once more. Erases and reclaims are milliseconds apart, so a record is never replaced while it waits.

The pulses come from these one-cycle outputs of the buffer's units, which ``buffer_core`` registers once more.

.. list-table:: Event outputs inside ``buffer_core``
   :header-rows: 1

   * - Unit
     - Output
     - Meaning
   * - ``buffer_select``
     - ``close_cause[1:0]``
     - cause of the close asked for with ``close_slot``
   * - ``buffer_sched``
     - ``stripe_sealed[ACCS-1:0]``
     - a stripe stops taking lines, by any seal, freeze, give-up or walk rule, with a data position left for a pad; combinational from flip-flops, in the cycle after the rule acts
   * - ``buffer_rows`` (through ``buffer_sched``)
     - ``row_erased``, ``row_retired``, ``erased_rows[3:0]``
     - an erase slot ends passed or failed, and the Erased slots of each group
   * - ``buffer_reads``
     - ``fill_read``, ``rebuild_done``
     - a fill's map entry is valid, and the rebuild engine hands over its result
