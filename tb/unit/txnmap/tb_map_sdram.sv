// Map cache and SDRAM controller testbench

`timescale 1ns/1ps

module tb_map_sdram;

`ifdef FULL_SHARES
    localparam TW_SHARE = 1024;
    localparam TR_SHARE = 1024;
`else
    localparam TW_SHARE = 409;
    localparam TR_SHARE = 102;
`endif
    localparam CLEAR_ROWS = 64;
    localparam KEYS       = 96;
    localparam RKEYS      = 64;
    localparam [22:0] TRACE_BASE = 23'h20_0000;

    reg core_clk  = 1'b0;
    reg sdram_clk = 1'b0;
    reg pin_clk   = 1'b0;
    always #9.091 core_clk = !core_clk;
    always #5 sdram_clk = !sdram_clk;
    initial begin
        #5;
        forever #5 pin_clk = !pin_clk;
    end

    reg core_rst  = 1'b1;
    reg sdram_rst = 1'b1;
    reg cold      = 1'b1;
    reg clear     = 1'b1;

    integer seed = 7;
    integer passed = 0;
    integer failed = 0;

    task check(input cond, input [8*48-1:0] what);
        begin
            if (cond)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 20)
                    $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    // Map port
    reg         map_req_valid = 1'b0;
    wire        map_req_ready;
    reg  [1:0]  map_req_op;
    reg  [19:0] map_req_key;
    reg  [31:0] map_req_data;
    wire        map_rsp_valid;
    wire [31:0] map_rsp_data;
    reg         flush_req = 1'b0;
    wire        flush_done;

    wire        sd_ready, sd_cmd_valid, sd_cmd_ready, sd_rsp_valid;
    wire [1:0]  sd_cmd_op;
    wire [22:0] sd_cmd_addr;
    wire [31:0] sd_cmd_data, sd_rsp_data;

    map_cache #(.CLEAR_ROWS(CLEAR_ROWS)) cache (
        .clk(core_clk), .rst(core_rst), .clear_maps(clear), .flush_req(flush_req), .flush_done(flush_done),
        .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_op(map_req_op),
        .map_req_key(map_req_key), .map_req_data(map_req_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .sd_ready(sd_ready), .sd_cmd_valid(sd_cmd_valid), .sd_cmd_ready(sd_cmd_ready), .sd_cmd_op(sd_cmd_op),
        .sd_cmd_addr(sd_cmd_addr), .sd_cmd_data(sd_cmd_data),
        .sd_rsp_valid(sd_rsp_valid), .sd_rsp_data(sd_rsp_data)
    );

    // Trace clients
    reg         tw_on = 1'b0, tr_on = 1'b0;
    wire        tw_ready, tr_ready, tr_rsp_valid;
    wire        tr_want;
    reg  [22:0] tw_count, tr_count, tr_checked;
    wire [31:0] tr_rsp_data;
    wire        ctrl_ready;

    function [31:0] trace_word(input [22:0] n);
        trace_word = {n[15:0], ~n[15:0]} ^ 32'h5A17_3C00;
    endfunction

    wire        io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe;
    wire [11:0] io_a;
    wire [1:0]  io_ba;
    wire [3:0]  io_dqm;
    wire [31:0] io_dq_out, io_dq_in;

    sdram_ctrl #(.TW_SHARE(TW_SHARE), .TR_SHARE(TR_SHARE)) ctrl (
        .clk(sdram_clk), .rst(sdram_rst), .init_cold(cold), .ready(ctrl_ready),
        .core_clk(core_clk), .core_rst(core_rst), .map_ready(sd_ready),
        .map_cmd_valid(sd_cmd_valid), .map_cmd_ready(sd_cmd_ready), .map_cmd_op(sd_cmd_op),
        .map_cmd_addr(sd_cmd_addr), .map_cmd_data(sd_cmd_data),
        .map_rsp_valid(sd_rsp_valid), .map_rsp_data(sd_rsp_data),
        .tw_valid(tw_on), .tw_ready(tw_ready), .tw_addr(TRACE_BASE + tw_count), .tw_data(trace_word(tw_count)),
        .tr_valid(tr_want), .tr_ready(tr_ready), .tr_addr(TRACE_BASE + tr_count),
        .tr_rsp_valid(tr_rsp_valid), .tr_rsp_data(tr_rsp_data),
        .io_cke(io_cke), .io_cs_n(io_cs_n), .io_ras_n(io_ras_n), .io_cas_n(io_cas_n), .io_we_n(io_we_n),
        .io_a(io_a), .io_ba(io_ba), .io_dqm(io_dqm), .io_dq_out(io_dq_out), .io_dq_oe(io_dq_oe),
        .io_dq_in(io_dq_in)
    );

    wire        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [11:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    sdram_io pins (
        .clk(sdram_clk), .pin_clk(pin_clk), .rst(sdram_rst),
        .cke(io_cke), .cs_n(io_cs_n), .ras_n(io_ras_n), .cas_n(io_cas_n), .we_n(io_we_n),
        .a(io_a), .ba(io_ba), .dqm(io_dqm), .dq_out(io_dq_out), .dq_oe(io_dq_oe), .dq_in(io_dq_in),
        .sdram_clk(sdram_clk_pin), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    sdram_model #(.ROW_POOL(512)) model (
        .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // Trace traffic and its checks
    integer tw_words, tr_words, map_words, zero_words;
    assign tr_want = tr_on && tr_count + 23'd64 < tw_count;

    always @(posedge sdram_clk) begin
        if (tw_on && tw_ready) begin
            tw_count <= tw_count + 23'd1;
            tw_words = tw_words + 1;
        end
        if (tr_want && tr_ready) begin
            tr_count <= tr_count + 23'd1;
            tr_words = tr_words + 1;
        end
        if (tr_rsp_valid) begin
            check(tr_rsp_data == trace_word(tr_checked), "trace read data");
            tr_checked <= tr_checked + 23'd1;
        end
        if (ctrl.map_pop)
            map_words = map_words + (ctrl.map_head[56:55] == 2'd2 ? 512 : 1);
        if (ctrl.do_col && ctrl.cur_op == 2'd2)
            zero_words = zero_words + 1;
    end

    // Reference map contents
    reg  [31:0] fwd [0:KEYS-1];
    reg  [31:0] rev [0:RKEYS-1];
    reg         rev_written [0:RKEYS-1];

    function [19:0] lla_of(input integer n);
        // eight keys share each cache index, so lines are evicted, all in the cleared rows
        lla_of = {5'd0, n[2:0], n[6:3] * 12'd511 + 12'd5};
    endfunction

    function [19:0] rkey_of(input integer n);
        rkey_of = 20'h3_0000 + n * 20'd777;
    endfunction

    // Transfers on the map port, seen at the rising edge
    reg took = 1'b0;
    always @(posedge core_clk)
        took <= map_req_valid && map_req_ready;

    // Expected responses in request order
    reg  [31:0] exp_q [0:4095];
    reg         exp_any [0:4095];
    integer     exp_head, exp_tail;

    always @(posedge core_clk) begin
        if (map_rsp_valid) begin
            check(exp_head < exp_tail, "response without request");
            if (!exp_any[exp_head % 4096])
                check(map_rsp_data == exp_q[exp_head % 4096], "map response data");
            exp_head = exp_head + 1;
        end
    end

    task map_request(input [1:0] kind, input integer n, input [31:0] value);
        reg [19:0] k;
        begin
            k = (kind[1]) ? rkey_of(n) : lla_of(n);
            // drive at the falling edge and learn of the transfer from the rising edge
            @(negedge core_clk);
            map_req_valid = 1'b1;
            map_req_op    = kind;
            map_req_key   = k;
            map_req_data  = value;
            @(negedge core_clk);
            while (!took)
                @(negedge core_clk);
            map_req_valid = 1'b0;
            case (kind)
                2'd0: begin
                    exp_q[exp_tail % 4096] = fwd[n];
                    exp_any[exp_tail % 4096] = 1'b0;
                    exp_tail = exp_tail + 1;
                end
                2'd1: begin
                    exp_q[exp_tail % 4096] = fwd[n];
                    exp_any[exp_tail % 4096] = 1'b0;
                    exp_tail = exp_tail + 1;
                    fwd[n] = value;
                end
                2'd2: begin
                    rev[n] = value;
                    rev_written[n] = 1'b1;
                end
                default: begin
                    exp_q[exp_tail % 4096] = rev[n];
                    exp_any[exp_tail % 4096] = !rev_written[n];
                    exp_tail = exp_tail + 1;
                end
            endcase
        end
    endtask

    task random_requests(input integer count);
        integer i, kind;
        begin
            for (i = 0; i < count; i = i + 1) begin
                kind = $unsigned($random(seed)) % 8;
                if (kind < 3)
                    map_request(2'd0, $unsigned($random(seed)) % KEYS, 32'd0);
                else if (kind < 6)
                    map_request(2'd1, $unsigned($random(seed)) % KEYS, {$random(seed)} & 32'hFFFF_FC00);
                else if (kind < 7)
                    map_request(2'd2, $unsigned($random(seed)) % RKEYS, $random(seed));
                else
                    map_request(2'd3, $unsigned($random(seed)) % RKEYS, 32'd0);
                if (($unsigned($random(seed)) % 4) == 0)
                    repeat ($unsigned($random(seed)) % 4) @(posedge core_clk);
            end
        end
    endtask

    task wait_answers(input integer limit);
        integer t;
        begin
            t = 0;
            while (exp_head != exp_tail && t < limit) begin
                @(posedge core_clk);
                t = t + 1;
            end
            check(exp_head == exp_tail, "every map request answered");
        end
    endtask

    // Fail once a phase has run for phase_us of simulated time (+phase_us),
    // whether the map port has stopped or only crawls, rather than run until
    // the job is stopped.
    integer phase_us = 2000;
    integer phase = 0;
    time    phase_start = 0;
    time    longest_phase = 0;

    task begin_phase(input integer number);
        begin
            if ($time - phase_start > longest_phase)
                longest_phase = $time - phase_start;
            phase       = number;
            phase_start = $time;
        end
    endtask

    initial begin
        if ($value$plusargs("phase_us=%d", phase_us))
            $display("phase watch: %0d us", phase_us);
        forever begin
            #1000;
            if (phase != 0 && $time - phase_start > phase_us * 1000) begin
                $display("FAIL %0t phase %0d not done after %0d us, %0d of %0d map requests answered", $time, phase,
                         phase_us, exp_head, exp_tail);
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1, "phase %0d made too little progress", phase);
            end
        end
    end

    integer i, t0, cycles;
    real    mbs_tw, mbs_tr, mbs_map;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        exp_head = 0; exp_tail = 0;
        tw_words = 0; tr_words = 0; map_words = 0; zero_words = 0;
        tw_count = 0; tr_count = 0; tr_checked = 0;
        for (i = 0; i < KEYS; i = i + 1)
            fwd[i] = 32'd0;
        for (i = 0; i < RKEYS; i = i + 1)
            rev_written[i] = 1'b0;

        // cold start with the forward map cleared, a request waiting from the first cycle
        $display("phase 1: cold start, clear, first request waiting");
        begin_phase(1);
        repeat (3) @(posedge core_clk);
        core_rst  <= 1'b0;
        sdram_rst <= 1'b0;
        map_request(2'd0, 5, 32'd0);
        t0 = $time;
        wait_answers(100000);
        $display("  first answer after %0d ns", ($time - t0));
        check(model.timing_errors + model.command_errors == 0, "no SDRAM model error after init");

        // random map traffic alone
        $display("phase 2: map traffic");
        begin_phase(2);
        random_requests(3000);
        wait_answers(10000);

        // map traffic with both trace clients saturated, and share measurement
        $display("phase 3: map traffic with trace capture and readout");
        begin_phase(3);
        tw_on = 1'b1;
        tr_on = 1'b1;
        repeat (200) @(posedge sdram_clk);
        tw_words = 0; tr_words = 0; map_words = 0;
        t0 = $time;
        random_requests(1500);
        wait_answers(10000);
        cycles = ($time - t0) / 10;
        mbs_tw  = 400.0 * tw_words / cycles;
        mbs_tr  = 400.0 * tr_words / cycles;
        mbs_map = 400.0 * map_words / cycles;
        $display("  %0d cycles: trace capture %0.1f MB/s, readout %0.1f MB/s, map %0.1f MB/s, total %0.1f MB/s",
                 cycles, mbs_tw, mbs_tr, mbs_map, mbs_tw + mbs_tr + mbs_map);
        $display("  words: capture %0d, readout %0d, map %0d", tw_words, tr_words, map_words);
`ifndef FULL_SHARES
        // a share counts per window of 1024 cycles, and an interval can touch two partial windows
        check(tw_words <= (cycles / 1024 + 2) * TW_SHARE && mbs_tw >= 150.0, "trace capture held to its share");
        check(tr_words <= (cycles / 1024 + 2) * TR_SHARE && mbs_tr >= 38.0, "trace readout held to its share");
`else
        check(mbs_tw + mbs_tr + mbs_map >= 280.0, "70 percent efficiency with mixed traffic");
`endif

        // SDRAM domain reset alone in mid-map-traffic
        $display("phase 4: SDRAM reset alone in mid-traffic");
        begin_phase(4);
        tw_on = 1'b0;
        tr_on = 1'b0;
        repeat (100) @(posedge sdram_clk);
        cold <= 1'b0;
        fork
            random_requests(800);
            begin
                repeat (700) @(posedge sdram_clk);
                sdram_rst <= 1'b1;
                repeat (20) @(posedge sdram_clk);
                sdram_rst <= 1'b0;
            end
        join
        wait_answers(20000);

        // read every key back
        $display("phase 5: read back every entry");
        begin_phase(5);
        for (i = 0; i < KEYS; i = i + 1)
            map_request(2'd0, i, 32'd0);
        for (i = 0; i < RKEYS; i = i + 1)
            if (rev_written[i])
                map_request(2'd3, i, 32'd0);
        wait_answers(20000);

        // sequenced core reset: flush, reset without clearing, first request waiting
        $display("phase 6: flush, core reset alone, read back");
        begin_phase(6);
        random_requests(300);
        wait_answers(20000);
        flush_req <= 1'b1;
        wait (flush_done);
        @(posedge core_clk);
        flush_req <= 1'b0;
        clear     <= 1'b0;
        core_rst  <= 1'b1;
        repeat (4) @(posedge core_clk);
        core_rst  <= 1'b0;
        for (i = 0; i < KEYS; i = i + 1)
            map_request(2'd0, i, 32'd0);
        wait_answers(50000);

        // hard core reset in mid-traffic clears the forward map
        $display("phase 7: core reset in mid-traffic with clear");
        begin_phase(7);
        fork
            random_requests(200);
            begin
                repeat (300) @(posedge core_clk);
                core_rst <= 1'b1;
            end
        join_any
        disable fork;
        map_req_valid = 1'b0;
        repeat (4) @(posedge core_clk);
        exp_head = 0; exp_tail = 0;
        for (i = 0; i < KEYS; i = i + 1)
            fwd[i] = 32'd0;
        clear    <= 1'b1;
        core_rst <= 1'b0;
        for (i = 0; i < KEYS; i = i + 1)
            map_request(2'd0, i, 32'd0);
        random_requests(500);
        wait_answers(50000);

        // hard core reset with both trace clients saturated: the clear takes
        // what the trace shares leave, and trace words are written meanwhile
        $display("phase 8: clear with trace capture and readout");
        begin_phase(8);
        wait_answers(50000);
        core_rst <= 1'b1;
        tw_on = 1'b1;
        tr_on = 1'b1;
        repeat (4) @(posedge core_clk);
        exp_head = 0; exp_tail = 0;
        for (i = 0; i < KEYS; i = i + 1)
            fwd[i] = 32'd0;
        core_rst <= 1'b0;
        wait (cache.state == 3'd1);
        tw_words = 0; tr_words = 0; zero_words = 0;
        t0 = $time;
        wait (cache.state != 3'd1);
        cycles = ($time - t0) / 10;
        mbs_tw  = 400.0 * tw_words / cycles;
        mbs_tr  = 400.0 * tr_words / cycles;
        mbs_map = 400.0 * zero_words / cycles;
        $display("  %0d cycles of clear: trace capture %0.1f MB/s, readout %0.1f MB/s, map zeroes %0.1f MB/s",
                 cycles, mbs_tw, mbs_tr, mbs_map);
        $display("  words: capture %0d, readout %0d, zeroes %0d", tw_words, tr_words, zero_words);
        check(tw_words <= (cycles / 1024 + 2) * TW_SHARE && mbs_tw >= 100.0, "capture written during the clear");
        check(tr_words <= (cycles / 1024 + 2) * TR_SHARE && mbs_tr >= 30.0, "readout served during the clear");
        check(mbs_map >= 100.0, "clear keeps a third of the SDRAM");
        tw_on = 1'b0;
        tr_on = 1'b0;
        for (i = 0; i < KEYS; i = i + 1)
            map_request(2'd0, i, 32'd0);
        wait_answers(50000);

        $display("  SDRAM model: %0d timing errors, %0d command errors, %0d refreshes",
                 model.timing_errors, model.command_errors, model.refreshes);
        check(model.timing_errors == 0 && model.command_errors == 0, "SDRAM model saw no error");
        begin_phase(0);
        $display("  longest phase %0d us, watch at %0d us", longest_phase / 1000, phase_us);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
