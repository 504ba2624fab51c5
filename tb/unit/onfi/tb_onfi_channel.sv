// ONFI channel testbench on two die models

`timescale 1ns/1ps

module tb_onfi_channel #(
    parameter CHIEN_LANES   = 1,
    parameter TIME_DIV      = 20,
    parameter POR_WAIT      = 700,
    parameter real CAPTURE_PHASE = 1.591,
    parameter CORNER        = 1,
    parameter real READ_SKEW     = 0.0
);

    localparam MAX_IDS = 64;

    // clocks: core 55 MHz, flash 50 MHz, capture_clk CAPTURE_PHASE after flash
    reg core_clk = 1'b0, flash_clk = 1'b0, capture_clk = 1'b0;
    always #9.091 core_clk = ~core_clk;
    always #10 flash_clk = ~flash_clk;
    initial begin
        #(CAPTURE_PHASE);
        forever #10 capture_clk = ~capture_clk;
    end

    // Pin delays of one corner, ns, from the pin to the die and back. The
    // slow corner has the latest strobes and read data with the narrowest
    // strobe pulse, the fast corner the earliest with the widest. Each
    // includes the losses of the timing budget, so the die's checks at the
    // mode 5 minimums pass only while every margin is positive. At the slow
    // corner the RE# and DQ delay cells add their taps of 25 ps, at the fast
    // corner they are set to zero and their scaled delay is in the figures
    // below. Corner 0 has no board delays and the die holds its bytes as
    // long as a die may.
    localparam real WE_FALL = (CORNER == 1) ? 6.47 : (CORNER == 2) ? 2.85 : 0.0;
    localparam real WE_RISE = (CORNER == 1) ? 5.63 : (CORNER == 2) ? 3.36 : 0.0;
    localparam real RE_FALL = (CORNER == 1) ? 6.26 : (CORNER == 2) ? 4.88 : 0.0;
    localparam real RE_RISE = (CORNER == 1) ? 5.42 : (CORNER == 2) ? 5.39 : 0.0;
    localparam real IO_OUT  = (CORNER == 1) ? 2.45 : (CORNER == 2) ? 2.33 : 0.0;
    localparam real DQ_IN   = ((CORNER == 1) ? 1.90 : (CORNER == 2) ? 2.53 : 0.0) + READ_SKEW;
    localparam      STRICT  = (CORNER != 0) ? 1 : 0;

    reg core_rst = 1'b1, flash_rst = 1'b1;
    integer seed = 11;

    // channel ports
    reg          cmd_valid = 1'b0;
    wire         cmd_ready;
    reg  [2:0]   cmd_op = 3'd0;
    reg          cmd_ce = 1'b0;
    reg  [9:0]   cmd_block = 10'd0;
    reg  [5:0]   cmd_page = 6'd0;
    reg  [2:0]   cmd_sector = 3'd0;
    reg          cmd_cache = 1'b0, cmd_pad = 1'b0;
    reg  [63:0]  cmd_spare = 64'd0;
    reg  [5:0]   cmd_id = 6'd0;
    reg          wdata_valid = 1'b0;
    wire         wdata_ready;
    reg  [127:0] wdata = 128'd0;
    wire         rdata_valid, rdata_last, rdata_bad, rdata_cut;
    reg          rdata_ready = 1'b0;
    wire [127:0] rdata;
    wire [5:0]   rdata_id;
    wire         evt_valid, evt_kind;
    reg          evt_ready = 1'b0;
    wire [5:0]   evt_id;
    wire [7:0]   evt_status;
    wire         chan_ready;

    wire [7:0] dq_out, dq_in;
    wire       dq_oe, cle, ale, we_pulse, re_pulse, wp_n;
    wire [1:0] ce_n, rb_n;

    onfi_channel #(.CHIEN_LANES(CHIEN_LANES), .POR_WAIT(POR_WAIT)) dut (
        .core_clk(core_clk), .core_rst(core_rst), .flash_clk(flash_clk), .flash_rst(flash_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector), .cmd_cache(cmd_cache),
        .cmd_pad(cmd_pad), .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
        .rdata_valid(rdata_valid), .rdata_ready(rdata_ready), .rdata(rdata), .rdata_id(rdata_id),
        .rdata_last(rdata_last), .rdata_bad(rdata_bad), .rdata_cut(rdata_cut),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status), .chan_ready(chan_ready),
        .pad_dq_out(dq_out), .pad_dq_oe(dq_oe), .pad_dq_in(dq_in), .pad_cle(cle), .pad_ale(ale),
        .pad_we_pulse(we_pulse), .pad_re_pulse(re_pulse), .pad_wp_n(wp_n), .pad_ce_n(ce_n),
        .pad_rb_n(rb_n)
    );

    wire [7:0] pin_dq;
    wire       pin_cle, pin_ale, pin_we_n, pin_re_n, pin_wp_n, pin_dqs;
    wire [1:0] pin_ce_n, pin_rb_n;

    onfi_io pins (
        .clk(flash_clk), .capture_clk(capture_clk), .rst(flash_rst),
        .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in), .cle(cle), .ale(ale),
        .we_pulse(we_pulse), .re_pulse(re_pulse), .wp_n(wp_n), .ce_n(ce_n), .rb_n(rb_n),
        .pad_dq(pin_dq), .pad_cle(pin_cle), .pad_ale(pin_ale), .pad_we_n(pin_we_n),
        .pad_re_n(pin_re_n), .pad_wp_n(pin_wp_n), .pad_dqs(pin_dqs), .pad_ce_n(pin_ce_n),
        .pad_rb_n(pin_rb_n)
    );

    // The pin layer's capture_clk registers leave reset up to three
    // capture_clk cycles after flash_rst falls. Check at every release that
    // the channel asks nothing of the pins until then, with one flash_clk
    // cycle more for the routed delay of flash_rst to that synchronizer.
    wire    pins_requested = we_pulse || re_pulse || dq_oe || cle || ale;
    reg     capture_was_reset = 1'b1;
    reg     counting_quiet = 1'b0;
    integer capture_releases = 0, capture_early = 0, quiet_cycles = 0, quiet_least = 1000000;

    always @(posedge flash_clk) begin
        capture_was_reset <= pins.capture_rst;
        if (!flash_rst && pins_requested && (pins.capture_rst || capture_was_reset)) begin
            capture_early = capture_early + 1;
            $display("%0t FAIL: pin request while the capture side is in reset", $time);
        end

        // count flash_clk cycles from each release to the first request
        if (!flash_rst && capture_was_reset && !pins.capture_rst) begin
            capture_releases = capture_releases + 1;
            counting_quiet = !pins_requested;
            quiet_cycles = 0;
            if (pins_requested)
                quiet_least = 0;
        end else if (counting_quiet) begin
            quiet_cycles = quiet_cycles + 1;
            if (pins_requested && quiet_cycles < quiet_least)
                quiet_least = quiet_cycles;
            if (pins_requested || pins.capture_rst)
                counting_quiet = 1'b0;
        end
    end

    // hold the capture side in reset longer after each flash reset to see
    // the check fail
    initial begin
        if ($test$plusargs("late_capture_reset")) begin
            forever begin
                @(negedge flash_rst);
                force pins.capture_hold = 2'b11;
                repeat (24) @(posedge capture_clk);
                release pins.capture_hold;
            end
        end
    end

    // zero the delay taps at the fast corner
    genvar tap_bit;
    generate
        if (CORNER == 2) begin : g_fast_taps
            initial pins.re_delay.tap_ps = 0;
            for (tap_bit = 0; tap_bit < 8; tap_bit = tap_bit + 1) begin : g_bit
                initial pins.g_dq[tap_bit].dq_delay.tap_ps = 0;
            end
        end
    endgenerate

    // Measure every low time of WE# and RE# at the pins, so that a reset
    // that cuts a pulse or dips a strobe shows as a short one.
    real    we_fell = 0.0, re_fell = 0.0, strobe_least = 1000.0;
    reg     we_low = 1'b0, re_low = 1'b0;
    integer strobe_short = 0;

    task strobe_width(input real width, input [8*3-1:0] name);
        begin
            if (width < strobe_least)
                strobe_least = width;
            if (width < 10.0) begin
                strobe_short = strobe_short + 1;
                $display("%0t FAIL: %0s low for %0.3f ns at the pin", $time, name, width);
            end
        end
    endtask

    always @(negedge pin_we_n) begin
        we_fell = $realtime;
        we_low  = 1'b1;
    end
    always @(posedge pin_we_n) begin
        if (we_low)
            strobe_width($realtime - we_fell, "WE#");
        we_low = 1'b0;
    end
    always @(negedge pin_re_n) begin
        re_fell = $realtime;
        re_low  = 1'b1;
    end
    always @(posedge pin_re_n) begin
        if (re_low)
            strobe_width($realtime - re_fell, "RE#");
        re_low = 1'b0;
    end

    // A die deselected while a strobe is low loses that cycle with no hold
    // time for its checks to see, so count every CE# rise with WE# or RE# low.
    reg [1:0] ce_before = 2'b11;
    integer   deselect_cuts = 0;

    always @(pin_ce_n) begin
        if ($time > 100 && (pin_ce_n & ~ce_before) != 2'b00 && (pin_we_n !== 1'b1 || pin_re_n !== 1'b1)) begin
            deselect_cuts = deselect_cuts + 1;
            $display("%0t FAIL: CE# rose at the pins with a strobe low", $time);
        end
        ce_before = pin_ce_n;
    end

    // board between the pins and the dies, transport delays of the corner
    reg       die_we_n = 1'b1, die_re_n = 1'b1, die_cle = 1'b0, die_ale = 1'b0, die_wp_n = 1'b1;
    reg [1:0] die_ce_n = 2'b11;
    wire [7:0] die_dq;

    always @(pin_we_n) die_we_n <= #(pin_we_n ? WE_RISE : WE_FALL) pin_we_n;
    always @(pin_re_n) die_re_n <= #(pin_re_n ? RE_RISE : RE_FALL) pin_re_n;
    always @(pin_cle)  die_cle  <= #(IO_OUT) pin_cle;
    always @(pin_ale)  die_ale  <= #(IO_OUT) pin_ale;
    always @(pin_wp_n) die_wp_n <= #(IO_OUT) pin_wp_n;
    always @(pin_ce_n) die_ce_n <= #(IO_OUT) pin_ce_n;

    // DQ in both directions, each side's drive delayed to the other
    wire [7:0] fpga_dq, fpga_hiz;
    reg  [7:0] to_die = 8'd0, to_die_hiz = 8'hFF, to_fpga = 8'd0;
    reg        to_fpga_oe = 1'b0;
    wire [7:0] die_value = die0.dq_oe ? die0.dq_out : die1.dq_out;
    wire       die_oe    = die0.dq_oe || die1.dq_oe;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_board_dq
            assign fpga_dq[bit_index]  = pins.g_dq[bit_index].out_bit;
            assign fpga_hiz[bit_index] = pins.g_dq[bit_index].hiz;
            assign die_dq[bit_index]   = to_die_hiz[bit_index] ? 1'bz : to_die[bit_index];
            assign pin_dq[bit_index]   = to_fpga_oe ? to_fpga[bit_index] : 1'bz;
        end
    endgenerate

    always @(fpga_dq or fpga_hiz) begin
        to_die     <= #(IO_OUT) fpga_dq;
        to_die_hiz <= #(IO_OUT) fpga_hiz;
    end

    always @(die_value or die_oe) begin
        to_fpga    <= #(DQ_IN) die_value;
        to_fpga_oe <= #(DQ_IN) die_oe;
    end

    onfi_die #(.DIE_ID(0), .BLOCKS(16), .POOL_PAGES(96), .TIME_DIV(TIME_DIV), .STRICT_HOLD(STRICT)) die0 (
        .ce_n(die_ce_n[0]), .cle(die_cle), .ale(die_ale), .we_n(die_we_n), .re_n(die_re_n),
        .wp_n(die_wp_n), .dq(die_dq), .rb_n(pin_rb_n[0])
    );

    onfi_die #(.DIE_ID(1), .BLOCKS(16), .POOL_PAGES(96), .TIME_DIV(TIME_DIV), .STRICT_HOLD(STRICT)) die1 (
        .ce_n(die_ce_n[1]), .cle(die_cle), .ale(die_ale), .we_n(die_we_n), .re_n(die_re_n),
        .wp_n(die_wp_n), .dq(die_dq), .rb_n(pin_rb_n[1])
    );

    // ------------------------------------------------------------------
    // bookkeeping per command id
    // ------------------------------------------------------------------

    reg [2:0]  id_op      [0:MAX_IDS-1];
    reg [7:0]  id_seed    [0:MAX_IDS-1];
    integer    id_kind0   [0:MAX_IDS-1];
    integer    id_kind1   [0:MAX_IDS-1];
    reg [7:0]  id_status  [0:MAX_IDS-1];
    integer    id_beats   [0:MAX_IDS-1];
    integer    id_bad     [0:MAX_IDS-1];
    reg        id_flag    [0:MAX_IDS-1];
    integer    id_cuts    [0:MAX_IDS-1];
    reg [2:0]  id_sector  [0:MAX_IDS-1];
    integer    passed = 0, failed = 0, i, k, cycle = 0;

    always @(posedge core_clk) cycle <= cycle + 1;

    task check(input ok, input [8*72-1:0] what);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("%0t FAIL: %0s", $time, what);
            end
        end
    endtask

    // byte j of the line written by a program with this seed
    function [7:0] line_byte(input [7:0] s, input integer j);
        line_byte = s ^ j[7:0] ^ (j[15:8] * 8'd29) ^ (j[7:0] * 8'd7);
    endfunction

    // ------------------------------------------------------------------
    // write data: 512 beats per queued program, in order, with gaps
    // ------------------------------------------------------------------

    reg [7:0]  wq_seed [0:255];
    integer    wq_head = 0, wq_tail = 0, wq_beat = 0;
    reg        stall_ports = 1'b1;

    always @(posedge core_clk) begin
        if (wdata_valid && wdata_ready) begin
            wq_beat <= wq_beat + 1;
            if (wq_beat == 511) begin
                wq_beat <= 0;
                wq_head <= wq_head + 1;
            end
        end
    end

    always @(*) begin
        for (k = 0; k < 16; k = k + 1)
            wdata[8*k +: 8] = line_byte(wq_seed[wq_head[7:0]], 16*wq_beat + k);
    end

    always @(posedge core_clk) begin
        if (!wdata_valid || wdata_ready)
            wdata_valid <= (wq_head != wq_tail) && (!stall_ports || ($random(seed) & 3) != 0)
                           && !(wdata_valid && wdata_ready && wq_beat == 511 && wq_head + 1 == wq_tail);
    end

    // ------------------------------------------------------------------
    // read data and events
    // ------------------------------------------------------------------

    always @(posedge core_clk) begin
        rdata_ready <= !stall_ports || ($random(seed) & 3) != 0;
        evt_ready   <= !stall_ports || ($random(seed) & 1);
    end

    reg [7:0] expect_seed [0:MAX_IDS-1];
    reg       expect_zero [0:MAX_IDS-1];

    function [7:0] expected_byte(input [5:0] rid, input integer j);
        expected_byte = expect_zero[rid] ? 8'h00 : line_byte(expect_seed[rid], j);
    endfunction

    always @(posedge core_clk) begin
        if (rdata_valid && rdata_ready) begin
            for (k = 0; k < 16; k = k + 1)
                if (rdata[8*k +: 8] !== expected_byte(rdata_id,
                        1024*id_sector[rdata_id] + 16*id_beats[rdata_id] + k))
                    id_bad[rdata_id] = id_bad[rdata_id] + 1;
            if (rdata_last !== (id_beats[rdata_id] == 63))
                id_bad[rdata_id] = id_bad[rdata_id] + 1000;
            // check every beat of a sector carries one flag
            if (id_beats[rdata_id] == 0)
                id_flag[rdata_id] = rdata_bad;
            else if (rdata_bad !== id_flag[rdata_id])
                id_bad[rdata_id] = id_bad[rdata_id] + 1000;
            id_beats[rdata_id] = id_beats[rdata_id] + 1;
            if (rdata_cut)
                id_cuts[rdata_id] = id_cuts[rdata_id] + 1;
        end
        if (evt_valid && evt_ready) begin
            if (evt_kind == 1'b0) begin
                if (id_kind0[evt_id] != 0 || id_kind1[evt_id] != 0) begin
                    failed = failed + 1;
                    $display("%0t FAIL: id %0d kind 0 repeated or after kind 1", $time, evt_id);
                end
                id_kind0[evt_id] = cycle;
            end else begin
                if (id_kind1[evt_id] != 0) begin
                    failed = failed + 1;
                    $display("%0t FAIL: id %0d second kind 1", $time, evt_id);
                end
                if (id_op[evt_id] == 3'd0 && id_kind0[evt_id] == 0) begin
                    failed = failed + 1;
                    $display("%0t FAIL: id %0d kind 1 before kind 0", $time, evt_id);
                end
                if (id_op[evt_id] == 3'd1 && id_beats[evt_id] != 64) begin
                    failed = failed + 1;
                    $display("%0t FAIL: id %0d read event after %0d beats", $time, evt_id, id_beats[evt_id]);
                end
                if (id_op[evt_id] == 3'd1 && id_flag[evt_id] !== evt_status[7]) begin
                    failed = failed + 1;
                    $display("%0t FAIL: id %0d beats flagged %0d, status %02h", $time, evt_id,
                             id_flag[evt_id], evt_status);
                end
                // only a read that a flash reset cut has cut beats and the cut bit
                if (id_op[evt_id] == 3'd1 && (id_cuts[evt_id] != 0) !== evt_status[6]) begin
                    failed = failed + 1;
                    $display("%0t FAIL: id %0d %0d beats marked cut, status %02h", $time, evt_id,
                             id_cuts[evt_id], evt_status);
                end
                id_kind1[evt_id] = cycle;
                id_status[evt_id] = evt_status;
            end
        end
    end

    // ------------------------------------------------------------------
    // command issue
    // ------------------------------------------------------------------

    task tick;
        begin
            @(posedge core_clk);
            #1;
        end
    endtask

    task issue(input [2:0] op, input ce, input [9:0] block, input [5:0] page, input [2:0] sector,
               input cache, input pad, input [5:0] id, input [7:0] s);
        begin
            id_op[id]     = op;
            id_kind0[id]  = 0;
            id_kind1[id]  = 0;
            id_beats[id]  = 0;
            id_bad[id]    = 0;
            id_status[id] = 8'hxx;
            id_sector[id] = sector;
            if (op == 3'd0) begin
                id_seed[id] = s;
                if (!pad) begin
                    wq_seed[wq_tail[7:0]] = s;
                    wq_tail = wq_tail + 1;
                end
            end else begin
                expect_seed[id] = s;
                expect_zero[id] = pad;
            end
            cmd_valid  <= 1'b1;
            cmd_op     <= op;
            cmd_ce     <= ce;
            cmd_block  <= block;
            cmd_page   <= page;
            cmd_sector <= sector;
            cmd_cache  <= cache;
            cmd_pad    <= pad;
            cmd_spare  <= {8'h5E, 8'h00, 2'b00, page, 8'h00, pad, 7'd0, 2'b00, id, block[7:0], 8'hA5};
            cmd_id     <= id;
            #0;
            while (!(cmd_ready === 1'b1)) tick;
            tick;
            cmd_valid <= 1'b0;
        end
    endtask

    task wait_done(input [5:0] id, input integer limit_us);
        integer t;
        begin
            t = 0;
            while (id_kind1[id] == 0 && t < limit_us * 55) begin
                tick;
                t = t + 1;
            end
            if (id_kind1[id] == 0) begin
                failed = failed + 1;
                $display("%0t FAIL: id %0d did not finish", $time, id);
            end
        end
    endtask

    // program status and, for reads, data and corrected count
    task expect_pass(input [5:0] id, input [7:0] status);
        begin
            check(id_status[id] === status, "operation status");
            if (id_status[id] !== status)
                $display("  id %0d status %02x expected %02x", id, id_status[id], status);
            if (id_op[id] == 3'd1 && !status[7]) begin
                check(id_bad[id] == 0, "read data");
                if (id_bad[id] != 0) $display("  id %0d: %0d bad bytes", id, id_bad[id]);
            end
        end
    endtask

    // compare one programmed plane page in a die with the line it came from
    task check_page(input integer die, input integer block, input integer page, input [7:0] s,
                    input pad, input [5:0] id);
        integer plane, col, bad;
        reg [7:0] got, want;
        reg       skip;
        begin
            bad = 0;
            for (plane = 0; plane < 2; plane = plane + 1)
                for (col = 0; col < 4224; col = col + 1) begin
                    got = (die == 0) ? die0.peek(plane, block, page, col) : die1.peek(plane, block, page, col);
                    skip = 1'b0;
                    if (col < 4208 && (col % 1052) < 1024)
                        want = pad ? 8'h00 : line_byte(s, 4096*plane + 1024*(col / 1052) + col % 1052);
                    else if (col >= 4216)
                        want = 8'hFF;
                    else if (col >= 4208)
                        {skip, want} = (col == 4208) ? {1'b0, 8'hA5} : (col == 4210) ? {1'b0, 2'b00, id}
                                     : (col == 4209) ? {1'b0, block[7:0]} : {1'b1, 8'h00};
                    else
                        want = pad ? 8'h00 : got;
                    if (!skip && got !== want) begin
                        if (bad < 4) $display("  plane %0d column %0d: %02x, expected %02x", plane, col, got, want);
                        bad = bad + 1;
                    end
                end
            check(bad == 0, "page contents in the die");
            if (bad != 0) $display("  die %0d block %0d page %0d: %0d bytes differ", die, block, page, bad);
        end
    endtask

    task check_dies;
        begin
            check(die0.errors(0) == 0 && die1.errors(0) == 0, "die models saw no timing or command error");
            if (die0.errors(0) + die1.errors(0) != 0)
                $display("  die 0: %0d timing %0d order %0d command, die 1: %0d timing %0d order %0d command",
                         die0.timing_errors, die0.order_errors, die0.command_errors,
                         die1.timing_errors, die1.order_errors, die1.command_errors);
        end
    endtask

    task check_capture_reset(input integer releases);
        begin
            check(capture_early == 0 && capture_releases >= releases, "pins idle until the capture side left reset");
            $display("  capture side left reset %0d times, first pin request at least %0d flash_clk cycles later, 1 needed",
                     capture_releases, quiet_least);
        end
    endtask

    task check_strobes;
        begin
            check(strobe_short == 0, "no strobe low for less than 10 ns at the pins");
            $display("  shortest strobe low time at the pins %0.3f ns", strobe_least);
        end
    endtask

    task wait_ready;
        integer t;
        begin
            t = 0;
            while (chan_ready !== 1'b1 && t < 200000) begin
                tick;
                t = t + 1;
            end
            check(chan_ready === 1'b1, "channel ready");
        end
    endtask

    // ------------------------------------------------------------------
    // registered readies
    // ------------------------------------------------------------------

    // Count cycles in which a ready is set while the channel could not take
    // the command, the beat or a new operation in that cycle.
    integer ready_early = 0, beats_while_ready = 0;
    reg     flash_ready_seen = 1'b0;
    always @(posedge core_clk) begin
        flash_ready_seen <= dut.core_ready_sync;
        if (!core_rst) begin
            if (dut.wdata_ready && !(dut.owed != 14'd0 && !dut.flash_down &&
                                     (dut.discard || (dut.mode == 2'd1 && !dut.wdata_fifo.wr_full &&
                                                      dut.word_index == 2'd3)))) begin
                ready_early = ready_early + 1;
                $display("%0t write-data ready set early", $time);
            end
            if (dut.cmd_ready && !(dut.mode == 2'd1 && !dut.flash_down && flash_ready_seen &&
                                   !dut.cmd_fifo.wr_full && !dut.read_ids.full && !dut.discard &&
                                   dut.owed[13:9] != 5'b11111)) begin
                ready_early = ready_early + 1;
                $display("%0t command ready set early", $time);
            end
            if (dut.chan_ready && !(dut.mode == 2'd1 && !dut.flash_down && flash_ready_seen)) begin
                ready_early = ready_early + 1;
                $display("%0t channel ready set early", $time);
            end
            if (wdata_valid && wdata_ready)
                beats_while_ready = beats_while_ready + 1;
        end
    end

    task check_readies;
        begin
            $display("  write beats taken: %0d, readies set too early: %0d", beats_while_ready, ready_early);
            check(beats_while_ready > 0 && ready_early == 0, "registered readies hold in their cycle");
        end
    endtask

    // ------------------------------------------------------------------
    // R/B# of die 1, in core cycles
    // ------------------------------------------------------------------

    integer rb1_first_fall = 0, rb1_last_rise = 0;
    always @(negedge pin_rb_n[1]) if (rb1_first_fall == 0) rb1_first_fall = cycle;
    always @(posedge pin_rb_n[1]) rb1_last_rise = cycle;

    // programs of ids FIRST to LAST whose kind 0 lies between two cycles
    function integer kind0_between(input integer first, input integer last, input integer from, input integer to);
        integer n;
        begin
            kind0_between = 0;
            for (n = first; n <= last; n = n + 1)
                if (id_kind0[n] > from && id_kind0[n] < to)
                    kind0_between = kind0_between + 1;
        end
    endfunction

    // ------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------

    integer id;
    integer reset_point, timing_before;

    initial begin
        for (i = 0; i < MAX_IDS; i = i + 1) begin
            id_kind0[i] = 0;
            id_kind1[i] = 0;
            id_beats[i] = 0;
            id_bad[i] = 0;
            id_cuts[i] = 0;
            id_op[i] = 3'd7;
        end
        #100;
        core_rst = 1'b0;
        flash_rst = 1'b0;

        $display("corner %0d, capture_clk %0.3f ns after flash_clk, strict die hold %0d", CORNER, CAPTURE_PHASE, STRICT);

        // power-up: FFh to both dies, then their status
        $display("%0t power-up", $time);
        check(chan_ready === 1'b0, "not ready in reset");
        wait_ready;
        check(die0.reset_seen && die1.reset_seen, "both dies reset at power-up");

        // plain two-plane program on each die
        $display("%0t programs", $time);
        issue(3'd0, 1'b0, 10'd1, 6'd0, 3'd0, 1'b0, 1'b0, 6'd1, 8'h11);
        issue(3'd0, 1'b1, 10'd1, 6'd0, 3'd0, 1'b0, 1'b0, 6'd2, 8'h22);
        wait_done(6'd1, 2000);
        wait_done(6'd2, 2000);
        expect_pass(6'd1, 8'h00);
        expect_pass(6'd2, 8'h00);
        check_page(0, 1, 0, 8'h11, 1'b0, 6'd1);
        check_page(1, 1, 0, 8'h22, 1'b0, 6'd2);

        // cache programs interleaved over the dies, and a pad line
        $display("%0t cache programs", $time);
        issue(3'd0, 1'b0, 10'd1, 6'd1, 3'd0, 1'b1, 1'b0, 6'd3, 8'h33);
        issue(3'd0, 1'b1, 10'd1, 6'd1, 3'd0, 1'b1, 1'b0, 6'd4, 8'h44);
        issue(3'd0, 1'b0, 10'd1, 6'd2, 3'd0, 1'b1, 1'b0, 6'd5, 8'h55);
        issue(3'd0, 1'b1, 10'd1, 6'd2, 3'd0, 1'b1, 1'b1, 6'd6, 8'h00);
        issue(3'd0, 1'b0, 10'd1, 6'd3, 3'd0, 1'b0, 1'b0, 6'd7, 8'h77);
        for (i = 3; i <= 7; i = i + 1) begin
            wait_done(i[5:0], 3000);
            expect_pass(i[5:0], 8'h00);
        end
        check(die0.cache_programs + die1.cache_programs == 4, "four cache programs reached the dies");
        check_page(0, 1, 1, 8'h33, 1'b0, 6'd3);
        check_page(1, 1, 2, 8'h00, 1'b1, 6'd6);
        check_page(0, 1, 3, 8'h77, 1'b0, 6'd7);

        // read every sector of one line, then sectors with bit errors
        $display("%0t sector reads", $time);
        for (i = 0; i < 8; i = i + 1) begin
            issue(3'd1, 1'b0, 10'd1, 6'd1, i[2:0], 1'b0, 1'b0, 6'd10 + i[5:0], 8'h33);
        end
        for (i = 0; i < 8; i = i + 1) begin
            wait_done(6'd10 + i[5:0], 3000);
            expect_pass(6'd10 + i[5:0], 8'h00);
        end
        issue(3'd1, 1'b1, 10'd1, 6'd2, 3'd5, 1'b0, 1'b1, 6'd18, 8'h00);
        wait_done(6'd18, 3000);
        expect_pass(6'd18, 8'h00);

        // the four-state run stops here
        if ($test$plusargs("quick")) begin
            check_dies;
            check_capture_reset(1);
            check_strobes;
            die0.print_minimums;
            die1.print_minimums;
            check_readies;
            $display("%0t done, quick run", $time);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0) $fatal(1);
            $finish;
        end

        $display("%0t reads with bit errors", $time);
        die1.inject_read_errors(5);
        issue(3'd1, 1'b1, 10'd1, 6'd1, 3'd2, 1'b0, 1'b0, 6'd20, 8'h44);
        wait_done(6'd20, 3000);
        expect_pass(6'd20, 8'h05);
        die0.inject_read_errors(16);
        issue(3'd1, 1'b0, 10'd1, 6'd0, 3'd7, 1'b0, 1'b0, 6'd21, 8'h11);
        wait_done(6'd21, 3000);
        expect_pass(6'd21, 8'h10);
        die1.inject_read_errors(17);
        issue(3'd1, 1'b1, 10'd1, 6'd0, 3'd4, 1'b0, 1'b0, 6'd22, 8'h22);
        wait_done(6'd22, 3000);
        expect_pass(6'd22, 8'h80);
        check_dies;

        // a failed program and an erase
        $display("%0t program failure and erase", $time);
        die0.fail_program(1, 4);
        issue(3'd0, 1'b0, 10'd1, 6'd4, 3'd0, 1'b1, 1'b0, 6'd30, 8'h3C);
        issue(3'd0, 1'b0, 10'd1, 6'd5, 3'd0, 1'b1, 1'b0, 6'd31, 8'h3D);
        wait_done(6'd30, 3000);
        wait_done(6'd31, 3000);
        expect_pass(6'd30, 8'h01);
        expect_pass(6'd31, 8'h00);
        // a failed cache program followed by one that passes, both reported
        // by one poll during a long transfer on the other die, so that FAILC
        // and FAIL differ when they are read
        die0.fail_program(1, 6);
        issue(3'd0, 1'b0, 10'd1, 6'd6, 3'd0, 1'b1, 1'b0, 6'd34, 8'h34);
        issue(3'd0, 1'b0, 10'd1, 6'd7, 3'd0, 1'b1, 1'b0, 6'd35, 8'h35);
        issue(3'd0, 1'b1, 10'd4, 6'd0, 3'd0, 1'b0, 1'b0, 6'd36, 8'h36);
        wait_done(6'd34, 3000);
        wait_done(6'd35, 3000);
        wait_done(6'd36, 3000);
        expect_pass(6'd34, 8'h01);
        expect_pass(6'd35, 8'h00);
        expect_pass(6'd36, 8'h00);
        $display("  reports of ids 34 and 35 in core cycles %0d and %0d, transfer of id 36 ended in %0d",
                 id_kind1[34], id_kind1[35], id_kind0[36]);
        check(id_kind1[35] > id_kind1[34] && id_kind1[35] - id_kind1[34] < 20, "both reports from one status read");

        // a read right behind a cache program on the same die waits for ARDY
        issue(3'd0, 1'b0, 10'd1, 6'd8, 3'd0, 1'b1, 1'b0, 6'd37, 8'h37);
        issue(3'd1, 1'b0, 10'd1, 6'd7, 3'd3, 1'b0, 1'b0, 6'd38, 8'h35);
        wait_done(6'd37, 3000);
        wait_done(6'd38, 3000);
        expect_pass(6'd37, 8'h00);
        expect_pass(6'd38, 8'h00);
        check_dies;

        issue(3'd2, 1'b1, 10'd1, 6'd0, 3'd0, 1'b0, 1'b0, 6'd32, 8'h00);
        wait_done(6'd32, 5000);
        expect_pass(6'd32, 8'h00);
        check(die1.erases == 1, "erase reached die 1");
        issue(3'd0, 1'b1, 10'd1, 6'd0, 3'd0, 1'b0, 1'b0, 6'd33, 8'h5A);
        wait_done(6'd33, 3000);
        expect_pass(6'd33, 8'h00);
        check_page(1, 1, 0, 8'h5A, 1'b0, 6'd33);
        check_dies;

        // an erase for die 1 queued behind two programs for die 0 starts
        // before the second of them
        $display("%0t erase behind programs for the other die", $time);
        rb1_first_fall = 0;
        issue(3'd0, 1'b0, 10'd5, 6'd0, 3'd0, 1'b1, 1'b0, 6'd50, 8'h50);
        issue(3'd0, 1'b0, 10'd5, 6'd1, 3'd0, 1'b1, 1'b0, 6'd51, 8'h51);
        issue(3'd2, 1'b1, 10'd2, 6'd0, 3'd0, 1'b0, 1'b0, 6'd52, 8'h00);
        for (i = 50; i <= 52; i = i + 1) begin
            wait_done(i[5:0], 5000);
            expect_pass(i[5:0], 8'h00);
        end
        $display("  erase started %0d cycles before the second program's transfer ended",
                 id_kind0[51] - rb1_first_fall);
        check(rb1_first_fall != 0 && rb1_first_fall < id_kind0[51], "erase went ahead of a program for the other die");

        // an erase that ends early in a transfer for the other die is
        // reported before that transfer ends
        $display("%0t erase end during programs for the other die", $time);
        rb1_first_fall = 0;
        issue(3'd2, 1'b1, 10'd2, 6'd0, 3'd0, 1'b0, 1'b0, 6'd53, 8'h00);
        while (rb1_first_fall == 0) tick;
        repeat (4950) tick;
        issue(3'd0, 1'b0, 10'd5, 6'd2, 3'd0, 1'b1, 1'b0, 6'd54, 8'h54);
        issue(3'd0, 1'b0, 10'd5, 6'd3, 3'd0, 1'b1, 1'b0, 6'd55, 8'h55);
        issue(3'd0, 1'b0, 10'd5, 6'd4, 3'd0, 1'b0, 1'b0, 6'd56, 8'h56);
        for (i = 53; i <= 56; i = i + 1) begin
            wait_done(i[5:0], 5000);
            expect_pass(i[5:0], 8'h00);
        end
        $display("  erase reported %0d cycles after R/B# rose, after %0d transfers of the other die",
                 id_kind1[53] - rb1_last_rise, kind0_between(54, 56, rb1_last_rise, id_kind1[53]));
        check(id_kind1[53] > rb1_last_rise && kind0_between(54, 56, rb1_last_rise, id_kind1[53]) == 0,
              "erase end seen inside the other die's transfer");

        // a read for die 0 goes ahead of a program that waits for its die's erase
        $display("%0t read ahead of a program for a busy die", $time);
        issue(3'd2, 1'b1, 10'd6, 6'd0, 3'd0, 1'b0, 1'b0, 6'd57, 8'h00);
        issue(3'd0, 1'b1, 10'd6, 6'd0, 3'd0, 1'b0, 1'b0, 6'd58, 8'h58);
        issue(3'd1, 1'b0, 10'd5, 6'd1, 3'd2, 1'b0, 1'b0, 6'd59, 8'h51);
        for (i = 57; i <= 59; i = i + 1) begin
            wait_done(i[5:0], 5000);
            expect_pass(i[5:0], 8'h00);
        end
        check(id_kind1[59] < id_kind0[58], "read went ahead of a program whose die was erasing");
        check_page(1, 6, 0, 8'h58, 1'b0, 6'd58);
        check_page(0, 5, 1, 8'h51, 1'b0, 6'd51);
        check_page(0, 5, 4, 8'h56, 1'b0, 6'd56);
        check_dies;

        // flash reset while a cache program is in the array: failed by the
        // core side, and the channel reads status before anything else
        $display("%0t flash reset during programs", $time);
        issue(3'd0, 1'b0, 10'd2, 6'd0, 3'd0, 1'b1, 1'b0, 6'd40, 8'h40);
        while (id_kind0[40] == 0) tick;
        issue(3'd1, 1'b1, 10'd1, 6'd0, 3'd1, 1'b0, 1'b0, 6'd41, 8'h5A);
        flash_rst <= 1'b1;
        repeat (3) tick;
        flash_rst <= 1'b0;
        wait_done(6'd40, 1000);
        wait_done(6'd41, 1000);
        expect_pass(6'd40, 8'h41);
        expect_pass(6'd41, 8'hC0);
        check(id_beats[41] == 64, "reset read finished with 64 beats");
        wait_ready;
        issue(3'd0, 1'b0, 10'd2, 6'd1, 3'd0, 1'b0, 1'b0, 6'd42, 8'h42);
        wait_done(6'd42, 3000);
        expect_pass(6'd42, 8'h00);
        check_dies;

        // flash reset in the middle of a program's data
        $display("%0t flash reset during a data transfer", $time);
        issue(3'd0, 1'b1, 10'd2, 6'd0, 3'd0, 1'b0, 1'b0, 6'd43, 8'h43);
        repeat (4000) tick;
        flash_rst <= 1'b1;
        tick;
        flash_rst <= 1'b0;
        wait_done(6'd43, 3000);
        expect_pass(6'd43, 8'h41);
        check(id_kind0[43] != 0, "cut program reported its transfer first");
        wait_ready;
        issue(3'd0, 1'b1, 10'd3, 6'd0, 3'd0, 1'b0, 1'b0, 6'd44, 8'h44);
        wait_done(6'd44, 3000);
        check(wq_head == wq_tail, "write beats of the cut program were taken");
        expect_pass(6'd44, 8'h00);
        check_page(1, 3, 0, 8'h44, 1'b0, 6'd44);
        $display("  die command errors after the cut transfer: %0d, %0d",
                 die0.command_errors, die1.command_errors);

        // Flash resets at ten points of a WE# cycle in data input, 1 to 19 ns
        // after its falling edge at the pins, on both dies. The die models
        // check every hold time against the last latching edge.
        $display("%0t flash resets across a data input cycle", $time);
        timing_before = die0.timing_errors + die1.timing_errors;
        for (reset_point = 0; reset_point < 10; reset_point = reset_point + 1) begin
            id = 60 + reset_point % 4;
            issue(3'd0, reset_point[0], 10'd9, reset_point[5:0], 3'd0, 1'b0, 1'b0, id[5:0], 8'h60 + reset_point[7:0]);
            while ((reset_point[0] ? die1.seq : die0.seq) != 4'd2) tick;
            while ((reset_point[0] ? die1.seq : die0.seq) != 4'd3) tick;
            repeat (20 + 37 * reset_point) @(negedge pin_we_n);
            #(1.0 + 2.0 * reset_point);
            flash_rst <= 1'b1;
            repeat (3) @(posedge flash_clk);
            flash_rst <= 1'b0;
            wait_done(id[5:0], 3000);
            expect_pass(id[5:0], 8'h41);
            wait_ready;
        end
        $display("  die timing errors at the ten flash resets: %0d, CE# rises with a strobe low: %0d",
                 die0.timing_errors + die1.timing_errors - timing_before, deselect_cuts);
        check(die0.timing_errors + die1.timing_errors == timing_before,
              "no die timing error at flash resets in data input");
        check(deselect_cuts == 0, "no die deselected with a strobe low");

        // take both dies out of the data input that the last resets left
        issue(3'd0, 1'b0, 10'd10, 6'd0, 3'd0, 1'b0, 1'b0, 6'd60, 8'h70);
        issue(3'd0, 1'b1, 10'd10, 6'd0, 3'd0, 1'b0, 1'b0, 6'd61, 8'h71);
        wait_done(6'd60, 3000);
        wait_done(6'd61, 3000);
        expect_pass(6'd60, 8'h00);
        expect_pass(6'd61, 8'h00);

        // A read issued with the reset pulse may be taken before the core
        // side sees the reset, and then ends uncorrectable. A read issued
        // in the first cycle of chan_ready after the reset completes.
        $display("%0t access in the first cycle after a flash reset", $time);
        flash_rst <= 1'b1;
        tick;
        flash_rst <= 1'b0;
        issue(3'd1, 1'b0, 10'd1, 6'd1, 3'd6, 1'b0, 1'b0, 6'd45, 8'h33);
        wait_done(6'd45, 3000);
        check(id_status[45] === 8'hC0 || (id_status[45] === 8'h00 && id_bad[45] == 0), "read with the reset pulse");
        while (chan_ready !== 1'b0) tick;
        while (chan_ready !== 1'b1) tick;
        issue(3'd1, 1'b0, 10'd1, 6'd1, 3'd5, 1'b0, 1'b0, 6'd46, 8'h33);
        wait_done(6'd46, 3000);
        expect_pass(6'd46, 8'h00);

        // core reset: the dies get FFh again once idle, then work
        $display("%0t core reset", $time);
        core_rst <= 1'b1;
        repeat (2) tick;
        core_rst <= 1'b0;
        check(chan_ready === 1'b0, "not ready after a core reset");
        while (chan_ready !== 1'b1) tick;
        issue(3'd1, 1'b1, 10'd1, 6'd0, 3'd3, 1'b0, 1'b0, 6'd47, 8'h5A);
        wait_done(6'd47, 3000);
        expect_pass(6'd47, 8'h00);

        check_capture_reset(4);
        check_strobes;
        check_readies;
        die0.print_minimums;
        die1.print_minimums;
        $display("%0t done", $time);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    // overall limit
    initial begin
        #50_000_000;
        $display("time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
