Host link
=========

The host link (``rtl/link/host_link.v``) terminates the link frames of the Unit interfaces, section Host link words and frames, and hands whole request frames to the transaction layer through the ingress bridge. It runs in three clock domains. The receive path runs on ``rx_sclk``, the 125 MHz word clock that CLKDIVF derives from the host's forwarded clock. The transmit path runs on ``tx_sclk``, derived the same way from a PLL output. The state that must outlive a link reset runs on ``core_clk``. The ECP5 layer sits in two small modules, ``rtl/fpga/link_phy_rx.v`` and ``rtl/fpga/link_phy_tx.v``, which the top level connects to ``host_link``.

.. list-table:: Blocks
   :header-rows: 1

   * - Block
     - Clock
     - Function
   * - ``link_phy_rx``
     - pin clock
     - LVDS buffers, ECLKSYNCB and CLKDIVF on the pin clock, one DELAYF and one IDDRX2F per lane
   * - ``link_rx_align``
     - ``rx_sclk``
     - delay-tap sweep, lane deskew, word boundary, training pattern detector
   * - ``link_rx``
     - ``rx_sclk``
     - deframer, CRC check, expected number, link state, replay requests, staging ring
   * - ingress bridge
     - ``rx_sclk`` to ``core_clk``
     - ``pc_async_fifo`` of 512 beats of 144 bits (four block RAMs) with a registered full flag, 511 beats usable
   * - ``link_core``
     - ``core_clk``
     - clock monitor, link reset sequencer, acknowledged number, credit limit, response numbers, response writer
   * - replay buffer
     - ``core_clk`` to ``tx_sclk``
     - ``pc_ram_2p`` of 512 words of 72 bits (two block RAMs) with its output register, 64 responses
   * - ``link_tx``
     - ``tx_sclk``
     - training words, control frames, load responses, CRC
   * - ``link_phy_tx``
     - ``tx_eclk``
     - ECLKSYNCB and CLKDIVF on the PLL output, one ODDRX2F per lane and one for the forwarded clock, LVDS buffers

Ports
-----

The ``core_clk`` ports are those of the Unit interfaces, section Link to transaction layer. The ``rx_sclk`` domain reset is generated inside ``host_link`` by the clock monitor and the link reset sequencer, so the top level supplies only ``core_rst`` and the transmit PLL's reset ``tx_rst``.

.. list-table:: ``host_link`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 
     - core clock and its reset. ``core_rst`` also resets both link domains.
   * - ``ing_valid``, ``ing_beat[143:0]``, ``ing_pop``
     - out, out, in
     - ``core_clk``
     - ingress bridge read side, first word falls through. Only beats of frames that are whole in the bridge are shown.
   * - ``req_done``
     - in
     - ``core_clk``
     - pulse per completed request, in order
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[127:0]``, ``rsp_last``, ``rsp_tag[4:0]``, ``rsp_status[7:0]``, ``rsp_chunk[25:0]``
     - in, out, in, in, in, in, in
     - ``core_clk``
     - load response beats. ``rsp_ready`` is high every second cycle while a response is written, so a response takes eight cycles.
   * - ``link_up``
     - out
     - ``core_clk``
     - the link is in state Up
   * - ``credit_stop``
     - in
     - ``core_clk``
     - hold the credit limit where it is
   * - ``link_reset_req``
     - in
     - ``core_clk``
     - level, reset the link domains while high (register LINK_RESET)
   * - ``stat_bad_frames``, ``stat_naks``, ``stat_old_frames``, ``stat_overruns``, ``stat_resets``, ``stat_replays``
     - out
     - ``core_clk``
     - 16-bit wrapping counts for BAD_FRAMES, NAKS, OLD_FRAMES, CREDIT_OVERRUNS, LINK_RESETS and RESPONSE_REPLAYS, reset by ``core_rst`` only
   * - ``stat_ack_seq``, ``stat_credit_limit``, ``stat_rsp_next``, ``stat_rsp_oldest``
     - out
     - ``core_clk``
     - the numbers for LINK_NUMBERS and RESPONSE_NUMBERS
   * - ``stat_training``, ``stat_rx_aligned``, ``stat_rx_clock``
     - out
     - ``core_clk``
     - the link is not up, the receiver is aligned, the RX clock is present
   * - ``rx_sclk``
     - in
     - 
     - receive word clock from ``link_phy_rx``
   * - ``rx_phy_rst``
     - out
     - ``rx_sclk``
     - receive domain reset. ``link_phy_rx`` takes it but leaves its deserializers out of reset, since the receiver retrains after every reset.
   * - ``rx_lanes[31:0]``
     - in
     - ``rx_sclk``
     - four bits a lane, lane ``L`` in bits ``4L+3:4L``, bit ``4L`` first on the wire
   * - ``rx_delay_loadn[7:0]``, ``rx_delay_move[7:0]``, ``rx_delay_direction[7:0]``
     - out
     - ``rx_sclk``
     - DELAYF controls, one bit a lane
   * - ``tx_sclk``
     - in
     - 
     - transmit word clock from ``link_phy_tx``
   * - ``tx_rst``
     - in
     - async
     - transmit PLL not locked. It also starts a link reset.
   * - ``tx_phy_rst``
     - out
     - ``tx_sclk``
     - ODDRX2F reset, released with ``tx_rst`` only, so the forwarded clock keeps running through link resets
   * - ``tx_lanes[31:0]``
     - out
     - ``tx_sclk``
     - four bits a lane, as ``rx_lanes``

.. list-table:: ``host_link`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``HALF_UI_TAPS``
     - 40
     - delay taps in half a bit time (1 ns at 25 ps a tap)
   * - ``SETTLE_CYCLES``, ``OBSERVE_CYCLES``, ``VERIFY_CYCLES``
     - 8, 64, 128
     - alignment step lengths in ``rx_sclk`` cycles, powers of two; each step lasts one cycle more
   * - ``TRAINING_WORDS``
     - 30
     - training words before each control frame while training
   * - ``CONTROL_INTERVAL``
     - 200
     - words between control frames when nothing else sends one
   * - ``LOSS_CYCLES``, ``PRESENT_CYCLES``
     - 32, 1024
     - clock monitor thresholds in ``core_clk`` cycles

.. list-table:: PHY ports
   :header-rows: 1

   * - Module
     - Port
     - Dir
     - Meaning
   * - ``link_phy_rx``
     - ``rx_clk_pad``, ``rx_data_pad[7:0]``
     - in
     - LVDS pads, ``IO_TYPE=LVDS``
   * - ``link_phy_rx``
     - ``rx_phy_rst``, ``delay_loadn``, ``delay_move``, ``delay_direction``
     - in
     - from ``host_link`` (``rx_phy_rst`` unused)
   * - ``link_phy_rx``
     - ``rx_sclk``, ``rx_lanes[31:0]``
     - out
     - to ``host_link``
   * - ``link_phy_tx``
     - ``tx_eclk_in``
     - in
     - 250 MHz PLL output
   * - ``link_phy_tx``
     - ``tx_phy_rst``, ``tx_lanes[31:0]``
     - in
     - from ``host_link``
   * - ``link_phy_tx``
     - ``tx_sclk``
     - out
     - to ``host_link`` and the top level's transmit reset synchronizer
   * - ``link_phy_tx``
     - ``tx_clk_pad``, ``tx_data_pad[7:0]``
     - out
     - LVDS pads

The PHY ties ECLKSYNCB ``STOP``, CLKDIVF ``RST`` and ``ALIGNWD`` and IDDRX2F ``ALIGNWD`` to zero. It registers the DELAYF controls once more beside the pads, so a tap move takes effect one cycle after ``link_rx_align`` orders it, well inside the settle time that follows every move. Bit and word alignment are done in fabric, so no gearbox slip is needed and the simulation models do not have to reproduce one.

Training and alignment
----------------------

The receiver aligns while the host sends its training sequence (30 training words and a control frame, repeated). Every lane then carries ``11110000`` repeatedly, four bits a word. The alignment runs in ``link_rx_align`` and has four steps. All eight lanes take part in each step together, except the centring, which moves one lane at a time.

1. Tap sweep. Every DELAYF starts at tap 0 and steps up one tap at a time to tap 127. At each tap the lanes settle for 9 cycles and are then observed for 65 cycles. In the pattern the newest nibble of a lane has at most one change between neighbouring bits, and the nibble before it is its complement. A lane matches when this has held for three cycles in a row, which covers 16 bits of the pattern. The run length of the newest bit gives the delay to the word boundary (0 to 3 bits), and the run's value with the word parity gives the half, so that a steady lane shows one phase, 0 to 7, in every cycle. A tap is clean for a lane when it saw at least 16 matches with one phase and no match with another. Host control frames in the window mostly miss the pattern, so they cost matches, and a false match needs 16 bits of frame data to fit the pattern.
2. Centring. For every lane the sweep keeps the longest run of clean taps with one phase. A run that is bounded by unclean or other-phase taps on both sides is an eye, and the lane goes to its middle. A run that reaches tap 0 or tap 127 shows only one edge, and the lane goes 40 taps (half a bit time at about 25 ps a tap) from that edge. A lane whose run is shorter than 16 taps fails the sweep. The delay lines are then reloaded to tap 0 and each lane is stepped to its centre.
3. Deskew. The lanes are observed once more to read their phases at the centred taps. Lane-to-lane skew makes the phases differ, and a lane whose bits arrive earlier needs more delay. The receiver looks for a start phase ``a`` such that every lane's phase lies in ``a`` to ``a+3`` modulo 8, with at least one lane at ``a``. Lane ``L`` is then delayed by ``(phase_L - a) mod 8 + (a mod 4)`` bit times, which is 0 to 6, taken from the last 11 bits it received. This lines all lanes up and puts the word boundary between the ones and the zeros of the pattern. Up to three bit times of skew are absorbed, against the two required.
4. Check. For 129 words the deskewed words are checked: at least 32 must be training words (``0xFFFFFFFF`` or zero) and none may have four equal bytes other than ``0x00`` and ``0xFF``, which is what a lane a word off would produce.

A failure in any step restarts the sweep. After the check the receiver is aligned, and the deframer starts with the first deskewed word presented while ``aligned`` is high. The deframer is one stage behind the deskewed word, and the header decode one stage before it. The decode carries ``aligned`` along with its word, so the deframer takes that first word in the cycle after ``aligned`` rises, and no word from before the alignment starts a frame, enters the CRC or counts as a bad frame.

The training pattern detector uses the same per-lane matches: when every lane matches in some phase for 21 consecutive cycles, the pattern has been on the link for 24 words. It is independent of the word boundary.

Link states
-----------

The receive domain holds the link state, Gray coded so that it crosses to the other domains one bit at a time.

.. list-table:: Link states
   :header-rows: 1

   * - State
     - Code
     - The transmitter sends
     - Left when
   * - Training
     - 00
     - 30 training words and a control frame with TRAINING set, RX_ALIGNED showing the receiver, repeated
     - the receiver is aligned and a good host control frame with RX_ALIGNED set arrives
   * - Exchange
     - 01
     - a control frame without TRAINING, with the acknowledged number as replay-from number, once the core has completed every request it took from the bridge, then every 200 words
     - a good host control frame without TRAINING arrives (to Up), or 4096 words pass (link reset)
   * - Up
     - 11
     - load responses and control frames
     - any link reset cause

After a core reset every device control frame carries RESTART, in all three states, until the core takes the first request from the ingress bridge. The device can go up on a host control frame that crossed its exchange frame on the wire, and an exchange frame can be lost, so the first frame without TRAINING that the host receives may be sent in Up. A request reaching the core shows that the host has taken an exchange with RESTART and renumbered. A host that is already up takes the flag as part of an ordinary control frame.

Requests are accepted only in Up. Requests that arrive earlier are dropped without a replay request. The expected number follows the core's count of requests taken from the bridge until the link is up, so it equals the acknowledged number carried by the exchange, from which the host resumes.

Frame handling
--------------

A header is a word whose bits 7:0 are a request or host control type, bits 15:8 zero, and for a host control frame bits 31:16 zero too. Between frames the deframer skips idle words and training words. Any other word is a bad header: it counts as a bad frame, and the deframer then skips words until an idle word or a header, counting one more bad frame for every 20 words skipped.

The CRC register rests at ``0xFFFFFFFF`` between frames and takes each frame word but the last. The last word is compared with the inverted register as it arrives, and the verdict is registered. The register holds the CRC summed with the word that enters it next, so the loop through it is the CRC matrix alone, and the comparison is a test for all ones. The transmitter's CRC register is kept the same way. In the next cycle the outcome is formed from that verdict and other registers (the sequence class, the ring overrun flag, the frame kind and the link state) and registered, and in the cycle after that it moves the expected number, the replay request, the counters and the link state. Only the staging ring's pointers move in the first cycle, because back-to-back masked stores leave the ring no cycle to spare. Their new values are summed in the cycle before, so an accepted frame only loads registers. The distance of the sequence number from the expected number is taken at the third word of a frame, after the outcome of the frame before has been applied, and classified at the fourth.

.. list-table:: Outcome of a frame with good CRC in state Up
   :header-rows: 1

   * - Frame
     - Outcome
   * - request with the expected number, staged beats fitted the ring
     - committed, expected number plus one, replay request re-armed
   * - request 1 to 32768 behind the expected number
     - dropped, counted in OLD_FRAMES, a control frame acknowledges again
   * - request with the expected number whose beats did not fit
     - dropped, counted in CREDIT_OVERRUNS, replay request if armed
   * - request with any other number
     - dropped, replay request if armed
   * - host control frame
     - its response number and NAK flag go to ``core_clk``

A frame with a bad CRC counts as a bad frame and, in Up, asks for a replay if armed. A replay request is armed again only by an accepted request, so one loss gives one request. It carries the expected number of the moment, which becomes the replay-from number of the next control frame.

Request beats are staged while their frame is still being checked, in a ring of 16 half beats (72 bits: 64 data bits and half the side bits). Data words are written in pairs. The mask of a masked store arrives before its data but is written to the fifth beat's place, and a load is written as one beat whose bits 25:0 hold the chunk address and bits 36:32 the tag. The other bits of a load beat and bits 127:64 of a mask beat are undefined. A committed frame is copied from the ring into the ingress bridge, one half beat a cycle, pairing the halves in a push register, so the bridge's block RAMs are written from registers. The push register waits while the bridge is full, and the bridge's full flag is a register too, set at 511 beats from a read pointer that the write side decodes in two registered steps. A frame counts as whole in the bridge when its last beat leaves the push register. The copy drains twice as fast as the link fills the ring, so the ring holds the frame being received and the tail of the one before it. A write that would overrun the ring drops its frame as a credit overrun. The credit window of 102 frames of at most five beats fills at most 510 beats of the bridge.

Sequence numbers, credits and responses
---------------------------------------

The acknowledged number in ``core_clk`` counts ``req_done`` pulses. The credit limit steps by one a cycle toward the acknowledged number plus 102 while ``credit_stop`` is low, and stays where it is while it is high. It is 0 after ``core_rst``, so a transaction layer that holds ``credit_stop`` through its initialization keeps the limit at the acknowledged number until it is ready. The transmitter sends a control frame in Up when the acknowledged number or the credit limit differs from the last one sent, when a replay request or a re-acknowledgement is pending, and at least every 200 words.

Every device control frame also carries the received number, the count of requests committed to the ingress bridge. In Up it is the receive domain's expected number, crossed to ``tx_sclk`` as a Gray count. Outside Up the transmitter sends the acknowledged number in its place, because the expected number then follows the core's count and can jump. The received number lets the host hold its time-out while the device holds its requests, for example while the buffer is full across an erase (Host interface, section Your obligations). A committed request stays in the bridge until the core takes it, and only a link reset, which retrains the host, can flush it. The received number passes through fewer stages than the acknowledged number (the commit, two registers of the Gray count and the two conversion steps, against the bridge, the transaction layer and the buffer), so it is never behind it in a frame. The host partner of the top-level testbench and the link unit testbench check this in every control frame.

The host's timer must therefore outlast the time from a request's last word to the first control frame that counts it. The commit takes three ``rx_sclk`` cycles after the CRC word, the crossing about six ``tx_sclk`` cycles, and the next control frame starts at most 235 words after the last one. The frame itself is four words. The Host interface, section Linking, adds the pipelines of both sides and the wire and sets the host's minimum time-out at 527 words. The host partner of the testbench uses 1,024 words.

Load responses are written into the replay buffer in ``core_clk``, 64 bits a cycle. A response takes one slot of eight 72-bit words. Bits 63:0 of word ``k`` hold data words ``2k`` and ``2k+1``, and bits 71:64 hold header byte ``k``: the status, the tag, then the chunk address in four bytes. The transmitter reads the buffer three cycles ahead of use, the last cycle being the block RAM's own output register (``OUTPUT_REG`` of ``pc_ram_2p``, DP16KD ``REGMODE`` OUTREG), so no logic follows the 4.3 ns clock-to-out of the array. A response reads its eight words in every second cycle. In the cycles between, it reads the six header bytes of the next response if that response is already written, so the next response can start right after the CRC word. A response whose header has not been fetched, the first after an idle link or a resend, waits 16 cycles while its header is read in the same cycles. The next frame is chosen a cycle before the current one ends, and frames follow each other without idle words. The response number is the slot number's count, and a slot is reused only after the host's number has passed it, so at most 64 responses are outstanding.

The count of words since the start of the last control frame is compared with ``CONTROL_INTERVAL`` less 4, because the compare, the due flag, the registered choice and the frame boundary each take a cycle before the frame starts. On an idle link a control frame therefore starts exactly 200 words after the last one. A response chosen in the cycle before the due flag reaches the choice starts at word 199. If its header has not been fetched, the 16 cycles of the fetch and the 20 words of the response follow, and the control frame starts at word 235. A response goes ahead of a due control frame only when the choice is made while a control frame is being sent, which keeps a stream of control frames from holding back the responses. The interval cannot end while a control frame is being sent, so at most one response goes ahead of a due control frame.

.. list-table:: Response resend
   :header-rows: 1

   * - Cause
     - Resend from
   * - host control frame with NAK, in Up
     - the host's number
   * - host control frame that ends the exchange
     - the host's number. The transmitter sends no response before this number arrives.
   * - responses outstanding and the host's number unchanged for 901 ``core_clk`` cycles (2048 words at 55 MHz)
     - the last number the host gave

Every resend is counted in RESPONSE_REPLAYS. A load response frame is 20 words, so back-to-back responses carry 64 bytes in 20 words, 400 MB/s, less the control frames sent between them.

Resets and the clock monitor
----------------------------

``link_core`` decides every link reset. It watches the fourth bit of a counter on ``rx_sclk``, which changes every 8 cycles (64 ns), through a two-flop synchronizer. The RX clock is lost when that bit does not change for 32 ``core_clk`` cycles (0.58 us at 55 MHz), and back when it has changed for 1024 cycles (18.6 us) with no such gap. The counter has its own reset, released by ``core_rst`` only.

.. list-table:: Link reset causes and sequence
   :header-rows: 1

   * - Cause
     - Seen in
   * - RX clock lost
     - clock monitor
   * - 8 consecutive bad frames, the training pattern for 24 words while Up, no exchange answer in 4096 words
     - ``link_rx``, through a two-flop synchronizer
   * - ``link_reset_req``
     - ``core_clk`` input
   * - ``tx_rst``
     - through a two-flop synchronizer
   * - ``core_rst``
     - directly

On a cause, the receive and transmit domains are reset at once, asynchronously, and LINK_RESETS counts one. The ingress bridge is not yet touched: if the transaction layer has taken the first beat of a frame, it may take the rest, which is whole in the bridge. At the next frame boundary both sides of the bridge are reset together. The domains stay in reset for at least 16 ``core_clk`` cycles and until every cause has gone, then the bridge and both domains are released, each on its own clock. The transmitter returns to Training, so the host sees the training pattern.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Effect
   * - receive domain alone (``link_reset_req``, a bad-frame or pattern retrain, clock loss)
     - both link domains and the bridge are reset as above. The core keeps its numbers, the replay buffer and its responses. Unacknowledged requests are replayed by the host after the exchange, and unacknowledged responses are resent.
   * - transmit domain alone (``tx_rst``)
     - the same, because a transmitter that restarts training makes the host retrain
   * - ``core_rst``
     - everything in the link is reset, the numbers start from 0, and every control frame carries RESTART until the core takes the first request after the reset

A port never accepts a transfer from logic in reset: ``ing_valid`` is low while the bridge is flushed, and ``rsp_ready`` is low during ``core_rst``.

Retrain time
------------

.. list-table:: Retrain after the clock returns
   :header-rows: 1

   * - Step
     - Arithmetic
     - Time
   * - clock return detected
     - 1024 ``core_clk`` cycles at 18.2 ns
     - 18.6 us
   * - reset released
     - three ``rx_sclk`` edges after the hold of 16 ``core_clk`` cycles
     - 0.3 us
   * - tap sweep
     - 128 taps x (2 move + 9 settle + 65 observe + 12 record) cycles x 8 ns
     - 90.1 us
   * - centring, one lane at a time
     - at most 8 x (3 + 2 x 127 + 1) cycles x 8 ns
     - 16.5 us
   * - phase, deskew and check
     - (9 + 65 + 16 + 129) cycles x 8 ns
     - 1.8 us
   * - exchange
     - a host control frame with RX_ALIGNED (at most 34 words), the exchange frame and the host's answer, assumed host turnaround 0.5 us
     - 1.1 us
   * - total, worst case
     -
     - 128.4 us

A retrain after bad frames, the pattern or a reset request takes the same steps without the clock detection, at most 109.8 us. Both are well within the 1 ms allowed. The unit testbench measures 118.7 us from the clock's return to Up (run ``tb_host_link``, below).

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
   * - request beats
     - ``rx_sclk``, ``core_clk``
     - ``pc_async_fifo``, Gray pointers
   * - frames whole in the bridge (10 bits)
     - ``rx_sclk``, ``core_clk``
     - Gray counter, two-flop synchronizer
   * - clock monitor bit
     - ``rx_sclk``, ``core_clk``
     - two-flop synchronizer
   * - bad frames, NAKs, old frames, overruns (4 bits each)
     - ``rx_sclk``, ``core_clk``
     - Gray counters, two-flop synchronizers
   * - retrain request, link state, aligned
     - ``rx_sclk``, ``core_clk``
     - two-flop synchronizer (the state is Gray coded)
   * - host control number and NAK flag (17 bits)
     - ``rx_sclk``, ``core_clk``
     - toggle handshake, data held until acknowledged
   * - requests taken from the bridge (16 bits)
     - ``core_clk``, ``rx_sclk``
     - sampled directly. It is still from the bridge flush until the link is up, and the receive domain uses it only then.
   * - acknowledged number, credit limit (16 bits each)
     - ``core_clk``, ``tx_sclk``
     - Gray counters stepping by one, two-flop synchronizers
   * - received number (16 bits)
     - ``rx_sclk``, ``tx_sclk``
     - Gray counter, two-flop synchronizer. It steps by one in Up and jumps only before, when the transmitter does not use it.
   * - responses written (low 7 bits)
     - ``core_clk``, ``tx_sclk``
     - Gray counter
   * - resend number (16 bits)
     - ``core_clk``, ``tx_sclk``
     - toggle handshake
   * - RESTART, all requests complete
     - ``core_clk``, ``tx_sclk``
     - two-flop synchronizer, both from registers
   * - response data
     - ``core_clk``, ``tx_sclk``
     - replay buffer, read only behind the crossed count
   * - replay request with its number (16 bits)
     - ``rx_sclk``, ``tx_sclk``
     - toggle handshake
   * - re-acknowledge toggle, link state, aligned
     - ``rx_sclk``, ``tx_sclk``
     - two-flop synchronizer
   * - link reset, bridge flush
     - ``core_clk``, each domain
     - ``pc_reset_sync``, asserted asynchronously

A crossed Gray count wider than four bits is converted back to binary in two registered steps of one LUT level each, the parity of each bit's nibble from that bit up and then the parities of the nibbles above it, so the binary count follows the source four destination edges after it changes. The 4-bit counts need only the first step and follow after three edges. A toggle handshake sends a value and waits for its acknowledgement before the next. The source holds its data until its next send, so a send that arrives while one is in flight is launched later with the newest value. For the host control message the resend flag of every merged message is kept. The receiving side ignores the toggle for three cycles after its own reset and, for the host control message, while the link is down, so a reset of one side alone never delivers a stale value.

Size
----

The specification gives the host link, its framing and the speed bridge 3,500 LUTs and 6 block RAMs. The block RAMs are the ingress bridge (4) and the replay buffer (2). The LUT4 figures below come from a synthesis of ``host_link`` on commit ``2b60c3e`` with ``synth_ecp5 -nowidelut -noflatten``, counting a CCU2C as two LUT4 and a distributed RAM as six, as nextpnr does.

.. list-table:: LUT4 by block
   :header-rows: 1

   * - Block
     - LUT4
   * - ``link_rx_align``
     - 687
   * - ``link_core``
     - 523
   * - ``link_tx``
     - 516
   * - ``link_rx`` without the alignment and its CRC
     - 382
   * - ingress bridge (``pc_async_fifo``)
     - 268
   * - ``link_crc32``, receive and transmit, counted with its data port
     - 344
   * - Gray crossings and mailboxes
     - 170
   * - staging ring and lane run state (distributed RAM)
     - 162
   * - ``host_link`` itself and the block RAM wrappers
     - 37
   * - total
     - 3,089

Both CRC instances tie their data port to zero, so the flat netlist has fewer CRC LUTs than the table. The flattened out-of-context netlist of the same commit has 3,368 LUT4, so 132 are left. With the replay buffer's output register and the received-number crossing, the out-of-context run of commit ``42ac3fa`` has 3,444 LUT4, so 56 are left. Yosys's mapper moves the flat figure by up to about 125 LUT4 with changes that leave the logic alone, so you should read a change of that size as noise and compare the per-block figures.

Verification
------------

``tb/unit/link/run.sh`` runs two Icarus testbenches. ``tb_link_crc`` checks ``link_crc32`` against the 11 frames that the reference model writes (``python3 -m pocono_ref.vectors crc``). It reports a failure when one CRC word in the file is zeroed. ``tb_host_link`` drives ``host_link`` with both PHY halves and the ECP5 models from a bit-level host: 500 Mb/s lanes with per-lane delays of 0.1 to 5.3 ns (lanes 1 and 5 two bit times late, lane 3 one), a forwarded clock edge-aligned with the data, and its own receiver, framing, go-back-N and response checks. A transaction-layer model on ``core_clk`` checks every popped frame against the request the host sent with that number, completes requests in order and returns load responses. Every case sends several hundred mixed stores, masked stores and loads.

.. list-table:: ``tb_host_link`` cases
   :header-rows: 1

   * - Case
     - Checked
   * - training with skew
     - link up, 118.7 us after reset, the exchange carries RESTART
   * - clean traffic
     - every request delivered once, in order, every response returned, no NAK
   * - burst of 96 loads
     - responses 32 to 95 leave back to back: 400.2 MB/s of payload without the 9 control frames between them (389.1 MB/s with them). The check asks for 398 MB/s and failed at 241.5 MB/s on the transmitter that fetched each header before its response.
   * - request CRC error
     - one bad frame, one NAK, go-back-N, nothing lost or doubled
   * - response CRC error
     - host NAK, response resend counted, every response once
   * - last response lost
     - resent once and counted in ``stat_replays``. The resend comes from the host's NAK after about 20,000 words, not from the device's 2048-word time-out, because this host sends a control frame every 150 words and each one restarts the device's timer (see Limits)
   * - clock stop of 20 us in traffic, restart one bit later
     - loss detected, link reset, Up 118.7 us after the clock's return, nothing lost or doubled
   * - clock gap of 150 ns, restart three bits later
     - below the loss threshold, retrain from bad frames, Up 101.9 us after the gap
   * - word slip of one bit
     - retrain after eight bad frames
   * - host trains while Up
     - retrain on the 24-word pattern
   * - six retrains aligned at chosen words of the host's training period
     - The host sends the bare pattern for about 4 us and then trains. The number of pattern words after the receiver's reset sets the last word before the alignment, in four of the retrains the training control frame's header, flags word, zero word and CRC. BAD_FRAMES must rise by exactly the bad frames that a deframer finds when it starts between frames on the first aligned word, which reads the rest of that control frame as unparsable headers (2, 1, 1 and 0 bad frames). Nothing is lost or doubled, and no NAK is sent.
   * - ``link_reset_req`` in traffic
     - link down, retrain, nothing lost or doubled
   * - host ignores the exchange
     - back to training after 4096 words, link up once answered
   * - ``tx_rst`` pulse in traffic
     - link reset, retrain, nothing lost or doubled
   * - host ignores the credit limit while the core stops taking beats
     - frames dropped and counted in CREDIT_OVERRUNS, NAK, nothing lost or doubled after recovery. The host then resends from the received number every 2 us, 20 times, and once from the acknowledged number, for at least 16 overruns and 16 old frames (21 and 145), so both 4-bit crossed counts wrap.
   * - crossed counts, at eight quiet points from training to the end
     - ``stat_bad_frames``, ``stat_naks``, ``stat_old_frames`` and ``stat_overruns`` each equal the testbench's count of the link-domain pulses behind them (``rx_bad_frame``, ``rx_nak_sent``, ``rx_old_frame``, ``rx_overrun``), taken once no pulse has come for 16 core cycles, and clean traffic leaves all four unchanged
   * - ``credit_stop``
     - the host stays within the held limit, traffic completes after release
   * - end of the run
     - no exchange after the first request carries RESTART (14 exchanges, 1 with RESTART), and the received number of every control frame in Up lies between the acknowledged number and the requests made (up to 123 ahead of the acknowledged number)

The out-of-context flow is ``scripts/ooc_link.sh``. Its results are recorded in ``runs/ooc_link/README.md``.

Limits
------

A core reset in traffic is not exercised by the unit testbench. Its host checks where RESTART appears but does not restart its numbering on it, and the top-level cases ``dr09_core_reset_register``, ``dr09_core_reset_pin`` and ``short_mixed`` cover the renumbering. The PHY models are behavioural: the tap delay is a fixed 25 ps, and the data edges carry no jitter.

The device's response time-out restarts on every host control frame, also one that acknowledges nothing new, whereas the Host interface and the table of resends above count 2048 words without progress. A host that sends control frames more often than that without acknowledging a lost response therefore gets no resend from the device. No test shows the time-out firing in this testbench, and the top-level host partner, which sends a control frame in Up only when it has a response to acknowledge or a NAK to send, does not meet the difference.

The retrains at chosen words read the receiver's deskewed word, its aligned flag and its reset inside ``host_link`` (``rx.aligned_word``, ``rx_aligned``, ``rx_rst``), so they follow those names.

The crossed-count checks fail 9 of 51 checks on planted bug M12 (``tests/cases/mutants.tsv``), which negates the wrap test of the overrun count in ``link_core`` so that ``stat_overruns`` grows by 16 every core cycle. The check that CREDIT_OVERRUNS is not zero after the overrun passes on it.

The testbench was seen to fail on faulty RTL during the work: a staging-ring address error made 8 of its checks fail, an undersized ring made the clean-traffic check report replay requests, and a first back-to-back transmitter that let a control frame's last word overwrite the next response's first word failed the burst check (157 MB/s) and two replay checks.
