// Buffer core testbench

`timescale 1ns/1ps

module tb_buffer_core;

`ifndef LPD
    localparam LPD = 1;
`else
    localparam LPD = `LPD;
`endif
    localparam CH        = 8;
    localparam DIES      = 16;
    localparam NLLA      = 256;
`ifndef TB_BLOCKS
    localparam BLOCKS    = 1024;
    localparam PAGES     = 64;
    localparam POOL      = 1536;
`else
    // small dies wrap the log, so erases and reclaims run in every phase
    localparam BLOCKS    = `TB_BLOCKS;
    localparam PAGES     = `TB_PAGES;
    localparam POOL      = 2048;
`endif
    localparam ERASE_TIME = 6000;
    localparam READ_TIME = 60;
    localparam PROG_TIME = 1500;
    integer    prog_time = PROG_TIME;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg pin_rst = 1'b1;
    always #9 clk = !clk;

    integer seed;
    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task check(input cond, input [8*64-1:0] what);
        begin
            if (cond)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 30)
                    $display("FAIL %0d %0s", cycle, what);
            end
        end
    endtask

    // DUT ports
    reg          req_valid = 1'b0;
    wire         req_ready;
    reg          req_op;
    reg  [25:0]  req_chunk;
    reg  [4:0]   req_tag;
    reg  [1:0]   req_beat;
    reg  [127:0] req_data;
    reg  [15:0]  req_mask;
    reg          req_last;
    wire         store_ack;
    wire         snap_valid;
    wire [4:0]   snap_tag;
    wire [1:0]   snap_beat;
    wire [127:0] snap_data;
    wire [15:0]  snap_bytes;
    reg          fr_valid = 1'b0;
    wire         fr_ready;
    reg  [25:0]  fr_chunk;
    reg  [4:0]   fr_tag;
    wire         frd_valid;
    wire [4:0]   frd_tag;
    wire [1:0]   frd_beat;
    wire [127:0] frd_data;
    wire [1:0]   frd_status;
    wire         frd_last;

    wire         map_req_valid;
    reg          map_req_ready;
    wire [1:0]   map_req_op;
    wire [19:0]  map_req_key;
    wire [31:0]  map_req_data;
    reg          map_rsp_valid = 1'b0;
    reg  [31:0]  map_rsp_data;

    wire [CH-1:0]     cmd_valid;
    reg  [CH-1:0]     cmd_ready = 0;
    wire [3*CH-1:0]   cmd_op;
    wire [CH-1:0]     cmd_ce;
    wire [10*CH-1:0]  cmd_block;
    wire [6*CH-1:0]   cmd_page;
    wire [3*CH-1:0]   cmd_sector;
    wire [CH-1:0]     cmd_cache;
    wire [CH-1:0]     cmd_pad;
    wire [64*CH-1:0]  cmd_spare;
    wire [6*CH-1:0]   cmd_id;
    wire [CH-1:0]     wdata_valid;
    reg  [CH-1:0]     wdata_ready = 0;
    wire [128*CH-1:0] wdata;
    reg  [CH-1:0]     rdata_valid = 0;
    wire [CH-1:0]     rdata_ready;
    reg  [128*CH-1:0] rdata;
    reg  [6*CH-1:0]   rdata_id;
    reg  [CH-1:0]     rdata_last = 0;
    reg  [CH-1:0]     rdata_bad = 0;
    wire [CH-1:0]     rdata_cut = 0;
    reg  [CH-1:0]     evt_valid = 0;
    wire [CH-1:0]     evt_ready;
    reg  [CH-1:0]     evt_kind;
    reg  [6*CH-1:0]   evt_id;
    reg  [8*CH-1:0]   evt_status;
    reg  [CH-1:0]     chan_ready = 0;

    reg          flush_req = 1'b0;
    wire         flush_busy;
    wire         core_ready;
    wire         buffer_idle;
    reg  [31:0]  idle_interval  = 32'd1100;
    reg  [31:0]  flush_interval = 32'd55000;
    wire [31:0]  status_counts;
    wire [10:0]  buffer_events;
    wire         row_event;
    wire [1:0]   row_code;
    wire         row_group;
    wire [9:0]   row_block;
    wire [9:0]   row_value;

    buffer_core #(.LINES_PER_DIE(LPD), .BLOCKS(BLOCKS), .PAGES(PAGES)) dut (
        .clk(clk), .rst(rst), .pin_rst(pin_rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_chunk(req_chunk),
        .req_tag(req_tag), .req_beat(req_beat), .req_data(req_data), .req_mask(req_mask),
        .req_last(req_last), .store_ack(store_ack),
        .snap_valid(snap_valid), .snap_tag(snap_tag), .snap_beat(snap_beat),
        .snap_data(snap_data), .snap_bytes(snap_bytes),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_chunk(fr_chunk), .fr_tag(fr_tag),
        .frd_valid(frd_valid), .frd_tag(frd_tag), .frd_beat(frd_beat), .frd_data(frd_data),
        .frd_status(frd_status), .frd_last(frd_last),
        .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_op(map_req_op),
        .map_req_key(map_req_key), .map_req_data(map_req_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector),
        .cmd_cache(cmd_cache), .cmd_pad(cmd_pad), .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
        .rdata_valid(rdata_valid), .rdata_ready(rdata_ready), .rdata(rdata),
        .rdata_id(rdata_id), .rdata_last(rdata_last), .rdata_bad(rdata_bad), .rdata_cut(rdata_cut),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status), .chan_ready(chan_ready),
        .flush_req(flush_req), .flush_busy(flush_busy), .idle_interval(idle_interval),
        .flush_interval(flush_interval), .reclaim_low(4'd4), .core_ready(core_ready), .buffer_idle(buffer_idle),
        .status_counts(status_counts), .buffer_events(buffer_events),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value)
    );

    // ------------------------------------------------------------------
    // flash pages written by the channel stubs

    integer trace_lla = -1;
    initial if (!$value$plusargs("trace_lla=%d", trace_lla)) trace_lla = -1;
    integer barrier_seen = 0;
    reg [16*LPD-1:0] barrier_busy_q = 0;

    reg [19:0]  pool_key [0:POOL-1];
    reg [127:0] pool_line [0:POOL*512-1];
    reg         pool_parity [0:POOL-1];
    reg         pool_pad [0:POOL-1];
    reg [18:0]  pool_lla [0:POOL-1];
    reg         pool_failed [0:POOL-1];
    reg         pool_cut [0:POOL-1];
    reg [7:0]   pool_bad [0:POOL-1];
    integer     pool_used = 0;
    integer     fail_percent = 0;
    reg         fail_row [0:131071];
    integer     prog_failures = 0;
    integer     parity_failures = 0;
    reg         fail_parity = 1'b0;

    // a failed parity stripe with a load held on one of its members
    reg         hold_arm = 1'b0;
    reg         hold_seen = 1'b0;
    reg  [19:0] hold_stripe;
    reg  [19:0] hold_key = 20'hFFFFF;
    reg  [18:0] hold_lla = 19'h7FFFF;
    reg         held = 1'b0, held_q = 1'b0;
    integer     hold_until = 0;
    integer     held_reads = 0;

    // load and fill rebuilds that freeze a stripe still held
    integer     freezes = 0, probe_pads, probe_programs, probe_freezes, probe_pass, probe_n;
    integer     fill_freezes = 0;
    reg         freeze_q = 1'b0, fill_freeze_q = 1'b0;
    always @(posedge clk) begin
        if (dut.reads.rb_state == 3'd2 && dut.reads.rb_load && !freeze_q)
            freezes = freezes + 1;
        if (dut.reads.rb_state == 3'd2 && !dut.reads.rb_load && !fill_freeze_q)
            fill_freezes = fill_freezes + 1;
        freeze_q      <= dut.reads.rb_state == 3'd2 && dut.reads.rb_load;
        fill_freeze_q <= dut.reads.rb_state == 3'd2 && !dut.reads.rb_load;
    end
    integer     copy_ends = 0;
    always @(posedge clk)
        if (dut.sched.copy_end) begin
            copy_ends = copy_ends + 1;
            if (hold_key != 20'hFFFFF && hold_until == 0)
                hold_until = cycle + 20000;
        end

    // A stripe's walk starts once. A start for the stripe whose walk has just
    // ended is a second count in COPY_FORWARDS; its row is not erased meanwhile.
    integer     copy_starts = 0, copy_repeats = 0, copy_end_cycle = -1;
    reg  [16:0] copy_end_key = 17'd0;
    wire [16:0] copy_key = {dut.sched.wk_row, dut.sched.st_page[6*dut.sched.wk_acc +: 6]};
    always @(posedge clk) begin
        if (dut.sched.copy_end) begin
            copy_end_key   <= copy_key;
            copy_end_cycle <= cycle;
        end
        if (dut.copy_forward) begin
            copy_starts = copy_starts + 1;
            if (copy_end_cycle >= 0 && copy_key == copy_end_key && cycle - copy_end_cycle < 100000) begin
                copy_repeats = copy_repeats + 1;
                if (copy_repeats < 5)
                    $display("tb: cycle %0d: stripe of row %0d page %0d walked again %0d cycles after its end",
                             cycle, copy_key[16:6], copy_key[5:0], cycle - copy_end_cycle);
            end
        end
    end

    // Every failed data line is staged once, in the order of its failure, as
    // the restage queue holds it. The queue is lost with a core reset.
    reg [18:0] restage_lla [0:63];
    integer    restage_head = 0, restage_tail = 0;
    always @(posedge clk)
        if (rst) begin
            restage_head = 0;
            restage_tail = 0;
        end else begin
            if (dut.front.stage_take && !dut.stage_reclaim) begin
                check(restage_head != restage_tail && restage_lla[restage_head % 64] == dut.stage_lla,
                      "a failed line is staged once, in its turn");
                if (restage_head != restage_tail)
                    restage_head = restage_head + 1;
            end
            if (dut.sched.ev_failed) begin
                restage_lla[restage_tail % 64] = dut.sched.ev_info[38:20];
                restage_tail = restage_tail + 1;
            end
        end

    // Programs of each LLA's data lines on a die without their status. A new
    // Open version must carry its version flag while one of these or a slot
    // of the LLA (Closed, Filling, Ready or Programming without a pass) holds
    // an older version.
    integer lla_flight [0:NLLA-1];
    initial for (int n = 0; n < NLLA; n++) lla_flight[n] = 0;
    genvar gv;
    generate
        for (gv = 0; gv < 16 * LPD; gv = gv + 1) begin : version_check
            reg [2:0] was = 3'd0;
            integer   o;
            reg       older_seen;
            always @(posedge clk) begin
                if (was == 3'd0 && dut.front.st[3*gv +: 3] == 3'd1) begin
                    older_seen = lla_flight[dut.front.lla[19*gv +: 19] % NLLA] > 0;
                    for (o = 0; o < 16 * LPD; o = o + 1)
                        if (o != gv && dut.front.lla[19*o +: 19] == dut.front.lla[19*gv +: 19] &&
                            (dut.front.st[3*o +: 3] >= 3'd2 && dut.front.st[3*o +: 3] <= 3'd4 ||
                             dut.front.st[3*o +: 3] == 3'd5 && !dut.front.passed[o]))
                            older_seen = 1'b1;
                    check(!older_seen || dut.front.older[gv], "a new version waits for its older version");
                    if (older_seen && !dut.front.older[gv] && failed < 30)
                        $display("  slot %0d Open for LLA %0d without its version flag, %0d programs of it without status",
                                 gv, dut.front.lla[19*gv +: 19], lla_flight[dut.front.lla[19*gv +: 19] % NLLA]);
                end
                was <= dut.front.st[3*gv +: 3];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // host memory model and request queue

    reg [7:0]   model [0:NLLA*8192-1];
    reg         ever [0:NLLA*128-1];

    localparam QDEPTH = 64;
    reg          q_op    [0:QDEPTH-1];
    reg  [25:0]  q_chunk [0:QDEPTH-1];
    reg  [4:0]   q_tag   [0:QDEPTH-1];
    reg  [511:0] q_data  [0:QDEPTH-1];
    reg  [63:0]  q_mask  [0:QDEPTH-1];
    integer      q_head = 0, q_tail = 0;
    integer      stores_sent = 0, acks = 0;

    // expected data of each load tag
    reg [511:0] exp_data [0:31];
    reg [25:0]  exp_chunk [0:31];
    reg [31:0]  tag_busy = 0;
    integer     loads_done = 0, loads_sent = 0, loads_flash = 0;

    integer i, j, k;

    task push_store(input [25:0] chunk, input [63:0] mask, input [511:0] data);
        integer b;
        begin
            while (q_tail - q_head >= QDEPTH) @(posedge clk);
            q_op[q_tail % QDEPTH]    = 1'b0;
            q_chunk[q_tail % QDEPTH] = chunk;
            q_data[q_tail % QDEPTH]  = data;
            q_mask[q_tail % QDEPTH]  = mask;
            q_tail = q_tail + 1;
            for (b = 0; b < 64; b = b + 1)
                if (mask[b])
                    model[chunk[25:7] * 8192 + chunk[6:0] * 64 + b] = data[8*b +: 8];
            if (mask != 64'd0)
                ever[chunk[25:7] * 128 + chunk[6:0]] = 1'b1;
        end
    endtask

    task push_load(input [25:0] chunk);
        integer b, t;
        begin
            t = -1;
            while (t < 0) begin
                for (b = 31; b >= 0; b = b - 1)
                    if (!tag_busy[b])
                        t = b;
                if (t < 0) @(posedge clk);
            end
            while (q_tail - q_head >= QDEPTH) @(posedge clk);
            tag_busy[t] = 1'b1;
            for (b = 0; b < 64; b = b + 1)
                exp_data[t][8*b +: 8] = model[chunk[25:7] * 8192 + chunk[6:0] * 64 + b];
            exp_chunk[t] = chunk;
            q_op[q_tail % QDEPTH]    = 1'b1;
            q_chunk[q_tail % QDEPTH] = chunk;
            q_tag[q_tail % QDEPTH]   = t[4:0];
            q_tail = q_tail + 1;
            loads_sent = loads_sent + 1;
        end
    endtask

    // drive the request port, with gaps
    integer gap_percent = 10;
    integer beat = 0;
    reg     gap;
    always @(posedge clk) begin
        if (req_valid && req_ready) begin
            if (req_last) begin
                q_head = q_head + 1;
                beat = 0;
                if (!req_op) stores_sent = stores_sent + 1;
            end else
                beat = beat + 1;
        end
        gap = ($urandom % 100) < gap_percent;
        if (q_head != q_tail && !gap) begin
            req_valid <= 1'b1;
            req_op    <= q_op[q_head % QDEPTH];
            req_chunk <= q_chunk[q_head % QDEPTH];
            req_tag   <= q_tag[q_head % QDEPTH];
            req_beat  <= beat[1:0];
            req_data  <= q_data[q_head % QDEPTH][128*beat +: 128];
            req_mask  <= q_op[q_head % QDEPTH] ? 16'd0 : q_mask[q_head % QDEPTH][16*beat +: 16];
            req_last  <= q_op[q_head % QDEPTH] || beat == 3;
        end else if (!(req_valid && !req_ready))
            req_valid <= 1'b0;
    end

    always @(posedge clk)
        if (store_ack) acks = acks + 1;

    // ------------------------------------------------------------------
    // snapshots, flash reads and load checks

    reg [511:0] snap_acc [0:31];
    reg [63:0]  snap_have [0:31];
    integer     snap_count = 0;
    reg [4:0]   fr_q [0:63];
    integer     fr_head = 0, fr_tail = 0;
    reg [511:0] frd_acc [0:31];
    reg [1:0]   frd_st [0:31];

    // list the beats of the flash copies of an LLA that differ from the model
    task dump_line(input [18:0] l);
        integer n2, b2, bad;
        reg [127:0] want;
        begin
            for (n2 = 0; n2 < pool_used; n2 = n2 + 1)
                if (!pool_parity[n2] && !pool_pad[n2] && pool_lla[n2] == l) begin
                    bad = 0;
                    for (b2 = 0; b2 < 512; b2 = b2 + 1) begin
                        for (k = 0; k < 16; k = k + 1)
                            want[8*k +: 8] = model[l * 8192 + b2 * 16 + k];
                        if (want != pool_line[n2*512 + b2]) begin
                            if (bad < 6)
                                $display("  copy %0d key %h beat %0d differs", n2, pool_key[n2], b2);
                            bad = bad + 1;
                        end
                    end
                    $display("  copy %0d key %h: %0d beats differ", n2, pool_key[n2], bad);
                end
        end
    endtask

    task finish_load(input [4:0] t, input [511:0] got, input [1:0] st);
        begin
            check(got == exp_data[t] && st != 2'd2, "load data");
            if (got != exp_data[t] && failed < 4)
                dump_line(exp_chunk[t][25:7]);
            if (got != exp_data[t] && failed < 30)
                $display("  load tag %0d chunk %h got %h exp %h", t, exp_chunk[t], got, exp_data[t]);
            tag_busy[t] = 1'b0;
            loads_done = loads_done + 1;
        end
    endtask

    reg [511:0] merged;
    always @(posedge clk) begin
        if (snap_valid) begin
            snap_acc[snap_tag][128*snap_beat +: 128] = snap_data;
            snap_have[snap_tag][16*snap_beat +: 16]  = snap_bytes;
            check(snap_beat == snap_count[1:0], "snapshot beat order");
            snap_count = snap_count + 1;
            if (snap_beat == 2'd3) begin
                if (&snap_have[snap_tag]) begin
                    for (k = 0; k < 64; k = k + 1)
                        merged[8*k +: 8] = snap_acc[snap_tag][8*k +: 8];
                    finish_load(snap_tag, merged, 2'd0);
                end else begin
                    fr_q[fr_tail % 64] = snap_tag;
                    fr_tail = fr_tail + 1;
                end
            end
        end
        if (frd_valid) begin
            frd_acc[frd_tag][128*frd_beat +: 128] = frd_data;
            frd_st[frd_tag] = frd_status;
            if (frd_last) begin
                for (k = 0; k < 64; k = k + 1)
                    merged[8*k +: 8] = snap_have[frd_tag][k] ? snap_acc[frd_tag][8*k +: 8]
                                                              : frd_acc[frd_tag][8*k +: 8];
                loads_flash = loads_flash + 1;
                finish_load(frd_tag, merged, frd_status);
            end
        end
        if (fr_valid && fr_ready) begin
            fr_head = fr_head + 1;
        end
        // the flash read of a held load waits until after the walk's end
        held = fr_head != fr_tail && exp_chunk[fr_q[fr_head % 64]][25:7] == hold_lla &&
               !(hold_until != 0 && cycle >= hold_until);
        if (held && !held_q)
            held_reads = held_reads + 1;
        held_q = held;
        if (fr_head != fr_tail && !held && !(fr_valid && !fr_ready)) begin
            fr_valid <= 1'b1;
            fr_tag   <= fr_q[fr_head % 64];
            fr_chunk <= exp_chunk[fr_q[fr_head % 64]];
        end else if (!(fr_valid && !fr_ready))
            fr_valid <= 1'b0;
    end

    // ------------------------------------------------------------------
    // map cache stub: in order, variable latency

    reg [31:0] fwd [0:NLLA-1];
    reg [31:0] rev_count = 0;
    reg [31:0] rev_map [0:(1<<20)-1];
    integer    rev_reads = 0;
    initial for (int n = 0; n < (1<<20); n++) rev_map[n] = 32'd0;
    reg [31:0] mq_data [0:15];
    integer    mq_due  [0:15];
    integer    mq_head = 0, mq_tail = 0;
    integer    swaps = 0;
    integer    sw_pool;
    always @(posedge clk) begin
        map_rsp_valid <= 1'b0;
        if (map_req_valid && map_req_ready) begin
            case (map_req_op)
                2'd0: begin
                    check(map_req_key < NLLA, "map key in range");
                    mq_data[mq_tail % 16] = fwd[map_req_key % NLLA];
                    mq_due[mq_tail % 16]  = cycle + 8 + ($urandom % 20);
                    mq_tail = mq_tail + 1;
                end
                2'd1: begin
                    check(map_req_key < NLLA, "swap key in range");
                    mq_data[mq_tail % 16] = fwd[map_req_key % NLLA];
                    mq_due[mq_tail % 16]  = cycle + 8 + ($urandom % 20);
                    mq_tail = mq_tail + 1;
                    fwd[map_req_key % NLLA] = map_req_data;
                    swaps = swaps + 1;
                    sw_pool = pool_find({map_req_data[29], map_req_data[12:10], map_req_data[28:19], map_req_data[18:13]});
                    check(sw_pool >= 0 && pool_lla[sw_pool] == map_req_key[18:0], "swap points at a line of its LLA");
                    if (!(sw_pool >= 0 && pool_lla[sw_pool] == map_req_key[18:0]) && failed < 10)
                        $display("  swap of LLA %0d to %h, line holds LLA %0d", map_req_key, map_req_data,
                                 sw_pool >= 0 ? pool_lla[sw_pool] : -1);
                end
                2'd2: begin
                    rev_count = rev_count + 1;
                    rev_map[map_req_key] = map_req_data;
                end
                default: begin
                    mq_data[mq_tail % 16] = rev_map[map_req_key];
                    mq_due[mq_tail % 16]  = cycle + 8 + ($urandom % 20);
                    mq_tail = mq_tail + 1;
                    rev_reads = rev_reads + 1;
                end
            endcase
        end
        if (mq_head != mq_tail && cycle >= mq_due[mq_head % 16]) begin
            map_rsp_valid <= 1'b1;
            map_rsp_data  <= mq_data[mq_head % 16];
            mq_head = mq_head + 1;
        end
        map_req_ready <= (mq_tail - mq_head) < 12 && ($urandom % 4) != 0;
    end

    // ------------------------------------------------------------------
    // channel stubs: flash pages in a pool, programs and sector reads


    function unreadable(input integer n, input [2:0] sector);
        begin
            unreadable = n >= 0 && (pool_failed[n] || pool_bad[n][sector]);
        end
    endfunction

    function integer pool_find(input [19:0] key);
        integer n;
        begin
            pool_find = -1;
            for (n = 0; n < pool_used; n = n + 1)
                if (pool_key[n] == key)
                    pool_find = n;
        end
    endfunction

    // per channel operation state
    integer ch_state [0:CH-1];
    integer ch_pool  [0:CH-1];
    integer ch_beat  [0:CH-1];
    integer ch_wait  [0:CH-1];
    reg [5:0]  ch_id [0:CH-1];
    reg [19:0] ch_key [0:CH-1];
    reg [2:0]  ch_sector [0:CH-1];
    reg        ch_fail_next [0:DIES-1];
    integer die_busy_until [0:DIES-1];
    integer block_next [0:DIES*1024-1];
    integer programs = 0, pads = 0, parities = 0, reads = 0, erases = 0, erase_live = 0;

    // Stripes sealed with pad lines, by {group, block, page}: those that the
    // dies were given a pad program of, against those that stripe_sealed
    // counted. An erase of the row starts its stripes over.
    reg     stripe_padded [0:131071];
    reg     stripe_counted [0:131071];
    reg     stripe_walked [0:131071];
    integer padded_stripes = 0, sealed_total = 0, sealed_pulses = 0;
    integer padded_only = 0, counted_only = 0, counted_twice = 0;
    initial for (int n = 0; n < 131072; n++) begin
        stripe_padded[n]  = 1'b0;
        stripe_counted[n] = 1'b0;
        stripe_walked[n]  = 1'b0;
    end

    // compare a stripe's two marks and clear them
    task settle_stripe(input [16:0] at);
        begin
            if (stripe_padded[at] && !stripe_counted[at]) begin
                padded_only = padded_only + 1;
                if (padded_only + counted_only < 9)
                    $display("tb: %0s g%0d b%0d p%0d has pad lines on the dies and was not counted sealed",
                             stripe_walked[at] ? "walk stripe" : "stripe", at[16], at[15:6], at[5:0]);
            end
            if (stripe_counted[at] && !stripe_padded[at]) begin
                counted_only = counted_only + 1;
                if (padded_only + counted_only < 9)
                    $display("tb: %0s g%0d b%0d p%0d was counted sealed and has no pad line on the dies",
                             stripe_walked[at] ? "walk stripe" : "stripe", at[16], at[15:6], at[5:0]);
            end
            stripe_padded[at]  = 1'b0;
            stripe_counted[at] = 1'b0;
            stripe_walked[at]  = 1'b0;
        end
    endtask

    // count the seals as STRIPES_SEALED does, and mark each stripe counted
    integer sa;
    reg [16:0] sealed_at;
    always @(posedge clk)
        if (!rst) begin
            sealed_total = sealed_total + dut.sealed_count;
            for (sa = 0; sa < 6; sa = sa + 1)
                if (dut.sched.st_active[sa] && dut.sched.st_wstripe[sa])
                    stripe_walked[{dut.sched.st_group[sa], dut.sched.st_block[10*sa +: 10], dut.sched.st_page[6*sa +: 6]}] = 1'b1;
            for (sa = 0; sa < 6; sa = sa + 1)
                if (dut.sched.stripe_sealed[sa]) begin
                    sealed_at = {dut.sched.st_group[sa], dut.sched.st_block[10*sa +: 10], dut.sched.st_page[6*sa +: 6]};
                    if (stripe_counted[sealed_at]) begin
                        counted_twice = counted_twice + 1;
                        $display("tb: cycle %0d: stripe g%0d b%0d p%0d counted sealed again", cycle,
                                 sealed_at[16], sealed_at[15:6], sealed_at[5:0]);
                    end
                    stripe_counted[sealed_at] = 1'b1;
                    sealed_pulses = sealed_pulses + 1;
                end
        end

    reg     flash_cut = 1'b0;

    // A parked program stays in its data input until a flash reset cuts it, as
    // on a slow channel, so that its slot is kept (+kept_walk_room).
    reg          room_park = 1'b0;
    reg [CH-1:0] parked = 0;
    integer      room_accept = 0;

    // Free slots of group 0
    function integer room_free0(input dummy);
        integer s2;
        begin
            room_free0 = 0;
            for (s2 = 0; s2 < 16 * LPD; s2 = s2 + 1)
                if (s2 % 16 < 8 && dut.front.st[3*s2 +: 3] == 3'd0)
                    room_free0 = room_free0 + 1;
        end
    endfunction

    integer cuts_in_data = 0, kept_lines = 0, kept_copies = 0, rebuilt = 0;
    always @(posedge clk) begin
        kept_lines = kept_lines + $countones(dut.sched.slot_keep);
        if (dut.reads.rebuild_done)
            rebuilt = rebuilt + 1;
        if (dut.reads.rb_state == 3'd1 && dut.reads.rb_wait == 2'd0 &&
            |(dut.reads.rb_kept_at & dut.reads.rb_target_at))
            kept_copies = kept_copies + 1;
    end

    // events per channel, due times
    localparam EQ = 16;
    reg     ev_kind [0:CH*EQ-1];
    reg [5:0] ev_id [0:CH*EQ-1];
    reg [7:0] ev_st [0:CH*EQ-1];
    integer ev_due [0:CH*EQ-1];
    reg [19:0] ev_key [0:CH*EQ-1];
    reg [18:0] ev_lla [0:CH*EQ-1];
    integer ev_n [0:CH-1];

    task add_event(input integer c, input kind, input [5:0] id, input [7:0] st, input integer due);
        begin
            ev_kind[c*EQ + ev_n[c]] = kind;
            ev_id[c*EQ + ev_n[c]]   = id;
            ev_st[c*EQ + ev_n[c]]   = st;
            ev_due[c*EQ + ev_n[c]]  = due;
            ev_key[c*EQ + ev_n[c]]  = ch_key[c];
            ev_lla[c*EQ + ev_n[c]]  = pool_lla[ch_pool[c]];
            ev_n[c] = ev_n[c] + 1;
            if (ev_n[c] > EQ) begin
                check(1'b0, "event queue overflow");
                ev_n[c] = EQ;
            end
        end
    endtask

    // A flash reset reports every program and erase without its status
    // cut, and a program still in its data input is never programmed:
    // its page stays erased and reads back as ones.
    task cut_channel(input integer cc);
        integer e2;
        begin
            for (e2 = 0; e2 < ev_n[cc]; e2 = e2 + 1)
                if (ev_id[cc*EQ + e2][5] == 1'b0) begin
                    ev_st[cc*EQ + e2]  = ev_kind[cc*EQ + e2] ? 8'h41 : 8'h40;
                    ev_due[cc*EQ + e2] = cycle + 40 + e2;
                end
            if (ch_state[cc] == 1) begin
                pool_cut[ch_pool[cc]] = 1'b1;
                for (e2 = 0; e2 < 512; e2 = e2 + 1)
                    pool_line[ch_pool[cc]*512 + e2] = {128{1'b1}};
                add_event(cc, 1'b0, ch_id[cc], 8'h40, cycle + 40 + ev_n[cc]);
                add_event(cc, 1'b1, ch_id[cc], 8'h41, cycle + 40 + ev_n[cc]);
                cuts_in_data = cuts_in_data + 1;
                ch_state[cc] = 4;
            end
            parked[cc] = 1'b0;
        end
    endtask

    // Stripes with a page that a flash reset would leave unprogrammed, as the
    // stand-in reports the reset: a line in its data input, a parity or pad
    // line without its status, or a data line whose data report is still
    // owed. Keys are {group, block, page}.
    reg [16:0] risk_key [0:31];
    integer    risk_count;
    task find_risk;
        integer c2, e2, r2;
        reg [19:0] at;
        reg        risky, seen;
        begin
            risk_count = 0;
            for (c2 = 0; c2 < CH; c2 = c2 + 1)
                for (e2 = -1; e2 < ev_n[c2]; e2 = e2 + 1) begin
                    if (e2 < 0) begin
                        risky = ch_state[c2] == 1;
                        at    = ch_key[c2];
                    end else begin
                        risky = ev_id[c2*EQ + e2][5:4] == 2'b01 && ev_kind[c2*EQ + e2] ||
                                ev_id[c2*EQ + e2][5:3] == 3'b000 && !ev_kind[c2*EQ + e2];
                        at    = ev_key[c2*EQ + e2];
                    end
                    seen = 1'b0;
                    for (r2 = 0; r2 < risk_count; r2 = r2 + 1)
                        if (risk_key[r2] == {at[19], at[15:0]})
                            seen = 1'b1;
                    if (risky && !seen && risk_count < 32) begin
                        risk_key[risk_count] = {at[19], at[15:0]};
                        risk_count = risk_count + 1;
                    end
                end
        end
    endtask

    // resets of the six-stripe phase, and the channels held between them
    reg          first_arm = 1'b0, six_arm = 1'b0;
    integer      first_cycle = -1, six_cycle = -1, reset_end = -1;
    integer      six_count = 0, six_most = 0, six_most_cycle = -1, six_most_reading = 0;
    reg [16:0]   six_key [0:31];
    reg [CH-1:0] held_channels = 0;
    reg [5:0]    six_live = 6'd0, six_held = 6'd0, six_wst = 6'd0, six_given = 6'd0;
    localparam   SIX_TRIES = 6;
    integer      six_tries = 0;

    // resets of the kept-block phase
    reg          kept_arm = 1'b0, kept_watch = 1'b0;
    // data lines in their data input at the first reset of +kept_block
    localparam   KEPT_LOADING = 3;
    integer      kept_cycle = -1, kept_resets = 0, kept_reset_cycle = -1;
    integer      kept_walk, kept_held, kept_open, kept_blocked, kept_count;

    // Count the active stripes that are held for a walk (cut or parity failed)
    // or have a page at risk. Six of six is the moment for the reset.
    integer six_score;
    task score_stripes;
        integer a2, r2;
        reg [16:0] at;
        reg        hit;
        begin
            six_score = 0;
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                if (dut.sched.st_active[a2]) begin
                    at  = {dut.sched.st_group[a2], dut.sched.st_block[10*a2 +: 10], dut.sched.st_page[6*a2 +: 6]};
                    hit = dut.sched.st_cut[a2] || dut.sched.st_par_failed[a2];
                    for (r2 = 0; r2 < risk_count; r2 = r2 + 1)
                        if (risk_key[r2] == at)
                            hit = 1'b1;
                    if (hit)
                        six_score = six_score + 1;
                end
        end
    endtask

    // flash resets and parity failures of the reclaim phase, each while a
    // reclaim walk copies
    reg     reclaim_arm = 1'b0, reclaim_fail_arm = 1'b0;
    integer reclaim_resets = 0, reclaim_parity_fails = 0;

    // a bound for each step after the six-stripe reset
    localparam     SIX_BOUND = 2000000;
    integer        six_deadline = -1;
    reg [8*40-1:0] six_step;

    integer c, e, best, d, row, p;
    reg     hold_commands = 1'b0;
    reg [19:0] key;
    reg        ev_on, rd_on, reading;
    integer    bad_chunks;
    always @(posedge clk) begin
        // a core reset resets the channels, which lose their events
        if (rst)
            for (c = 0; c < CH; c = c + 1) begin
                for (e = 0; e < ev_n[c]; e = e + 1)
                    if (ev_kind[c*EQ + e] && ev_id[c*EQ + e][5:2] == 4'b0000)
                        lla_flight[ev_lla[c*EQ + e] % NLLA] = lla_flight[ev_lla[c*EQ + e] % NLLA] - 1;
                if (ch_state[c] == 1 && !pool_parity[ch_pool[c]])
                    lla_flight[pool_lla[ch_pool[c]] % NLLA] = lla_flight[pool_lla[ch_pool[c]] % NLLA] - 1;
                ev_n[c] = 0;
                ch_state[c] = 0;
            end
        for (c = 0; c < CH; c = c + 1) begin
            // events: emit the earliest due one
            ev_on = evt_valid[c] && !evt_ready[c];
            if (!ev_on) begin
                best = -1;
                for (e = 0; e < ev_n[c]; e = e + 1)
                    if (ev_due[c*EQ + e] <= cycle && (best < 0 || ev_due[c*EQ + e] < ev_due[c*EQ + best]))
                        best = e;
                if (best >= 0) begin
                    ev_on = 1'b1;
                    evt_kind[c]          <= ev_kind[c*EQ + best];
                    evt_id[6*c +: 6]     <= ev_id[c*EQ + best];
                    evt_status[8*c +: 8] <= ev_st[c*EQ + best];
                    if (ev_kind[c*EQ + best] && ev_id[c*EQ + best][5:2] == 4'b0000)
                        lla_flight[ev_lla[c*EQ + best] % NLLA] = lla_flight[ev_lla[c*EQ + best] % NLLA] - 1;
                    for (e = best; e < ev_n[c] - 1; e = e + 1) begin
                        ev_kind[c*EQ + e] = ev_kind[c*EQ + e + 1];
                        ev_id[c*EQ + e]   = ev_id[c*EQ + e + 1];
                        ev_st[c*EQ + e]   = ev_st[c*EQ + e + 1];
                        ev_due[c*EQ + e]  = ev_due[c*EQ + e + 1];
                        ev_key[c*EQ + e]  = ev_key[c*EQ + e + 1];
                        ev_lla[c*EQ + e]  = ev_lla[c*EQ + e + 1];
                    end
                    ev_n[c] = ev_n[c] - 1;
                end
            end
            evt_valid[c] <= ev_on;

            // command and data phases
            case (ch_state[c])
                0: if (cmd_valid[c] && cmd_ready[c]) begin
                    d   = {cmd_ce[c], c[2:0]};
                    key = {d[3:0], cmd_block[10*c +: 10], cmd_page[6*c +: 6]};
                    ch_id[c]  = cmd_id[6*c +: 6];
                    ch_key[c] = key;
                    if (cmd_op[3*c +: 3] == 3'd0) begin
                        row = d * 1024 + cmd_block[10*c +: 10];
                        check(cmd_page[6*c +: 6] >= block_next[row] && cmd_block[10*c +: 10] < BLOCKS &&
                              cmd_page[6*c +: 6] < PAGES, "pages programmed in ascending order");
                        block_next[row] = cmd_page[6*c +: 6] + 1;
                        check(pool_find(key) < 0, "page programmed once");
                        // reuse a page of an erased block once the store is full
                        p = pool_used;
                        if (pool_used < POOL)
                            pool_used = pool_used + 1;
                        else
                            for (e = POOL - 1; e >= 0; e = e - 1)
                                if (pool_key[e] == 20'hFFFFF)
                                    p = e;
                        check(p < POOL, "page store has room");
                        pool_key[p]    = key;
                        pool_pad[p]    = cmd_pad[c];
                        pool_parity[p] = cmd_spare[64*c + 30];
                        pool_lla[p]    = cmd_spare[64*c +: 19];
                        pool_failed[p] = 1'b0;
                        pool_cut[p]    = 1'b0;
                        pool_bad[p]    = 8'd0;
                        check(cmd_spare[64*c + 31] == cmd_pad[c], "pad flag in the spare word");
                        ch_pool[c] = p;
                        // Park the data programs of +kept_walk_room. A group-0 line on the
                        // parity die of the page after its own goes through while no other
                        // slot of group 0 is Free, so that exactly one slot there can be left
                        // Free. The first stripe of group 1 lets its line two dies on go
                        // through, so that the group has a Free data position for its next
                        // stripe besides the parity die of the first.
                        if (room_park && !cmd_pad[c] && !cmd_spare[64*c + 30] &&
                            (d[3] ? cmd_page[6*c +: 6] != PAGES / 2 || d[2:0] != cmd_page[6*c +: 3] + 3'd2 :
                                    d[2:0] != cmd_page[6*c +: 3] + 3'd1 || room_free0(1'b0) != 0))
                            parked[c] = 1'b1;
                        ch_beat[c] = 0;
                        programs = programs + 1;
                        if (!cmd_pad[c] && !cmd_spare[64*c + 30])
                            lla_flight[cmd_spare[64*c +: 19] % NLLA] = lla_flight[cmd_spare[64*c +: 19] % NLLA] + 1;
                        if (cmd_pad[c]) begin
                            pads = pads + 1;
                            if (!stripe_padded[{key[19], key[15:0]}])
                                padded_stripes = padded_stripes + 1;
                            stripe_padded[{key[19], key[15:0]}] = 1'b1;
                            for (e = 0; e < 512; e = e + 1)
                                pool_line[p*512 + e] = 128'd0;
                            ch_state[c] = 2;
                        end else begin
                            if (cmd_spare[64*c + 30]) parities = parities + 1;
                            ch_state[c] = 1;
                        end
                    end else if (cmd_op[3*c +: 3] == 3'd1) begin
                        ch_sector[c] = cmd_sector[3*c +: 3];
                        ch_pool[c]   = pool_find(key);
                        check(ch_pool[c] >= 0, "read of a programmed page");
                        check(ch_pool[c] < 0 || !pool_cut[ch_pool[c]], "no read of a page cut in its data input");
                        ch_wait[c]   = (die_busy_until[d] > cycle ? die_busy_until[d] : cycle) + READ_TIME;
                        ch_beat[c]   = 0;
                        reads = reads + 1;
                        ch_state[c] = 3;
                    end else if (cmd_op[3*c +: 3] == 3'd2) begin
                        // no mapped line may sit in an erased block; its pages leave the page store
                        bad_chunks = 0;
                        for (e = 0; e < NLLA; e = e + 1)
                            if (fwd[e][31] && {fwd[e][29], fwd[e][12:10]} == d[3:0] &&
                                fwd[e][28:19] == cmd_block[10*c +: 10])
                                bad_chunks = bad_chunks + 1;
                        check(bad_chunks == 0, "erased block holds no mapped line");
                        if (bad_chunks != 0) erase_live = erase_live + 1;
                        for (e = 0; e < pool_used; e = e + 1)
                            if (pool_key[e][19:6] == key[19:6]) begin
                                pool_key[e]    = 20'hFFFFF;
                                pool_parity[e] = 1'b0;
                            end
                        check(cmd_spare[64*c +: 64] == 64'd0 && !cmd_pad[c] && !cmd_cache[c], "erase fields");
                        block_next[d * 1024 + cmd_block[10*c +: 10]] = 0;
                        for (e = 0; e < PAGES; e = e + 1)
                            settle_stripe({d[3], cmd_block[10*c +: 10], e[5:0]});
                        erases = erases + 1;
                        die_busy_until[d] = (die_busy_until[d] > cycle ? die_busy_until[d] : cycle) + ERASE_TIME;
                        add_event(c, 1'b1, ch_id[c], 8'd0, die_busy_until[d]);
                    end else
                        check(1'b0, "unexpected channel operation");
                end
                1: if (wdata_valid[c] && wdata_ready[c]) begin
                    pool_line[ch_pool[c]*512 + ch_beat[c]] = wdata[128*c +: 128];
                    ch_beat[c] = ch_beat[c] + 1;
                    if (ch_beat[c] == 512)
                        ch_state[c] = 2;
                end
                2: begin
                    if (pool_lla[ch_pool[c]] == trace_lla && !pool_pad[ch_pool[c]] && !pool_parity[ch_pool[c]]) begin
                        $display("trace %0d: LLA %0d programmed at key %h, chunks:", cycle, trace_lla, ch_key[c]);
                        for (e = 0; e < 128; e = e + 1)
                            if (pool_line[ch_pool[c]*512 + 4*e] != 128'd0)
                                $display("   chunk %0d nonzero, ever %0d", e, ever[trace_lla * 128 + e]);
                    end
                    // chunks never stored must reach flash as zero
                    if (!pool_pad[ch_pool[c]] && !pool_parity[ch_pool[c]]) begin
                        bad_chunks = 0;
                        for (e = 0; e < 512; e = e + 1)
                            if (!ever[pool_lla[ch_pool[c]] * 128 + e / 4] && pool_line[ch_pool[c]*512 + e] != 128'd0)
                                bad_chunks = bad_chunks + 1;
                        check(bad_chunks == 0, "unwritten chunks programmed as zero");
                        if (bad_chunks != 0 && failed < 5)
                            $display("  line of LLA %0d at key %h: %0d beats of unwritten chunks not zero",
                                     pool_lla[ch_pool[c]], ch_key[c], bad_chunks);
                    end
                    d = ch_key[c][19:16];
                    add_event(c, 1'b0, ch_id[c], 8'd0, cycle + 2);
                    die_busy_until[d] = (die_busy_until[d] > cycle ? die_busy_until[d] : cycle) + prog_time;
                    // a failed page reads back uncorrectable from then on
                    // at most one failure a stripe, which single parity can rebuild
                    // In the failure phase the first parity line fails for sure and data
                    // lines fail only after it, because a row with a failed data line can
                    // take no parity failure and most rows have one at 30 percent.
                    if (!pool_pad[ch_pool[c]] && !fail_row[{ch_key[c][19], ch_key[c][15:0]}] &&
                        (pool_parity[ch_pool[c]] ? fail_parity && (parity_failures == 0 || ($urandom % 100) < fail_percent)
                                                 : !(fail_parity && parity_failures == 0) && ($urandom % 100) < fail_percent)) begin
                        ch_fail_next[d] = 1'b1;
                        fail_row[{ch_key[c][19], ch_key[c][15:0]}] = 1'b1;
                    end
                    // the parity line of a stripe fails while a reclaim walk copies
                    if (reclaim_fail_arm && pool_parity[ch_pool[c]] && !fail_row[{ch_key[c][19], ch_key[c][15:0]}] &&
                        (dut.sched.wk_state == 3'd5 || dut.sched.wk_state == 3'd6) && !dut.sched.wk_stripe) begin
                        ch_fail_next[d] = 1'b1;
                        fail_row[{ch_key[c][19], ch_key[c][15:0]}] = 1'b1;
                        reclaim_fail_arm = 1'b0;
                        reclaim_parity_fails = reclaim_parity_fails + 1;
                        $display("tb: parity line of g%0d b%0d p%0d fails at cycle %0d while reclaim walks row %0d",
                                 ch_key[c][19], ch_key[c][15:6], ch_key[c][5:0], cycle, dut.sched.wk_row);
                    end
                    if (hold_arm && pool_parity[ch_pool[c]] && !fail_row[{ch_key[c][19], ch_key[c][15:0]}]) begin
                        ch_fail_next[d] = 1'b1;
                        fail_row[{ch_key[c][19], ch_key[c][15:0]}] = 1'b1;
                        hold_arm    = 1'b0;
                        hold_seen   = 1'b1;
                        hold_stripe = ch_key[c];
                    end
                    pool_failed[ch_pool[c]] = ch_fail_next[d];
                    if (ch_fail_next[d]) prog_failures = prog_failures + 1;
                    if (ch_fail_next[d] && pool_parity[ch_pool[c]]) parity_failures = parity_failures + 1;
                    add_event(c, 1'b1, ch_id[c], {7'd0, ch_fail_next[d]}, die_busy_until[d]);
                    ch_fail_next[d] = 1'b0;
                    ch_state[c] = 0;
                end
                3: if (cycle >= ch_wait[c]) begin
                    rd_on = rdata_valid[c];
                    if (rdata_valid[c] && rdata_ready[c]) begin
                        ch_beat[c] = ch_beat[c] + 1;
                        rd_on = 1'b0;
                    end
                    if (ch_beat[c] == 64) begin
                        add_event(c, 1'b1, ch_id[c], unreadable(ch_pool[c], ch_sector[c]) ? 8'h80 : 8'd0,
                                  cycle + 1);
                        ch_state[c] = 0;
                    end else if (!rd_on && ($urandom % 8) != 0) begin
                        rd_on = 1'b1;
                        rdata[128*c +: 128] <= ch_pool[c] < 0 ? 128'd0 :
                            pool_line[ch_pool[c]*512 + ch_sector[c]*64 + ch_beat[c]] ^
                            (unreadable(ch_pool[c], ch_sector[c]) ? {4{32'hDEAD_BEEF}} : 128'd0);
                        rdata_id[6*c +: 6] <= ch_id[c];
                        rdata_last[c] <= ch_beat[c] == 63;
                        rdata_bad[c] <= unreadable(ch_pool[c], ch_sector[c]);
                    end
                    rdata_valid[c] <= rd_on;
                end
                // beats still owed for a program that a flash reset cut are dropped
                4: if (wdata_valid[c] && wdata_ready[c]) begin
                    ch_beat[c] = ch_beat[c] + 1;
                    if (ch_beat[c] == 512)
                        ch_state[c] = 0;
                end
                default: ;
            endcase

            // flash reset of the two-member phase
            if (flash_cut)
                cut_channel(c);
            cmd_ready[c]   <= ch_state[c] == 0 && ($urandom % 4) != 0 && chan_ready[c] && !hold_commands &&
                              !held_channels[c];
            if (cmd_valid[c] && cmd_ready[c])
                room_accept = cycle;
            if (!room_park)
                parked[c] = 1'b0;
            wdata_ready[c] <= (ch_state[c] == 1 || ch_state[c] == 4) && ($urandom % 4) != 0 && !parked[c];
        end

        // Reset the channels for the six-stripe and reclaim phases after they
        // have moved in this cycle, so the stripes counted at risk are the ones
        // the reset cuts.
        if (first_arm || six_arm || kept_arm || reclaim_arm) begin
            find_risk;
            score_stripes;
            reading = 1'b0;
            for (c = 0; c < CH; c = c + 1)
                if (ch_state[c] == 3 || rdata_valid[c])
                    reading = 1'b1;
            if (six_arm && !first_arm && !reading && six_score > six_most) begin
                six_most       = six_score;
                six_most_cycle = cycle;
            end
            if (six_arm && !first_arm && six_score > six_most_reading)
                six_most_reading = six_score;
            if (!reading && (first_arm ? (kept_watch ? kept_loading_count(1'b0) >= KEPT_LOADING : risk_count == 1) :
                             six_arm ? $countones(dut.sched.st_active) == 6 && six_score == 6 && cycle > first_cycle + 400 :
                             kept_arm ? cycle > first_cycle + 400 && kept_moment(1'b0) :
                                       risk_count >= 1 && !dut.sched.wk_stripe &&
                                       (dut.sched.wk_state == 3'd5 || dut.sched.wk_state == 3'd6))) begin
                if (first_arm) begin
                    first_arm     = 1'b0;
                    first_cycle   = cycle;
                    held_channels = 8'h55;
                    $display("tb: flash reset %0d at cycle %0d, stripe g%0d b%0d p%0d at risk", six_tries, cycle,
                             risk_key[0][16], risk_key[0][15:6], risk_key[0][5:0]);
                end else if (six_arm) begin
                    six_arm   = 1'b0;
                    six_cycle = cycle;
                    six_live  = dut.sched.st_active;
                    six_wst   = dut.sched.st_wstripe;
                    six_count = 6;
                    for (e = 0; e < 6; e = e + 1)
                        six_key[e] = {dut.sched.st_group[e], dut.sched.st_block[10*e +: 10], dut.sched.st_page[6*e +: 6]};
                    $display("tb: flash reset at cycle %0d with six stripes active, %0d stores acknowledged:",
                             cycle, acks);
                    for (e = 0; e < 6; e = e + 1)
                        $display("tb:   accumulator %0d g%0d b%0d p%0d, cut %0d parity failed %0d walked %0d", e,
                                 six_key[e][16], six_key[e][15:6], six_key[e][5:0], dut.sched.st_cut[e],
                                 dut.sched.st_par_failed[e], dut.sched.wk_state != 3'd0 && dut.sched.wk_stripe &&
                                 dut.sched.wk_acc == e);
                    six_deadline = cycle + SIX_BOUND;
                    six_step     = "traffic after the reset";
                end else if (kept_arm) begin
                    kept_arm         = 1'b0;
                    kept_resets      = kept_resets + 1;
                    kept_reset_cycle = cycle;
                    $display("tb: flash reset at cycle %0d while the walk stripe on accumulator %0d takes copies, %0d of its %0d open positions on Kept dies, %0d stripes at risk",
                             cycle, kept_walk, kept_blocked, kept_open, risk_count);
                end else begin
                    reclaim_arm    = 1'b0;
                    reclaim_resets = reclaim_resets + 1;
                    $display("tb: flash reset at cycle %0d while reclaim walks row %0d, %0d stripes at risk", cycle,
                             dut.sched.wk_row, risk_count);
                end
                for (c = 0; c < CH; c = c + 1)
                    cut_channel(c);
                cmd_ready  <= {CH{1'b0}};
                chan_ready <= {CH{1'b0}};
                reset_end  = cycle + 200;
            end
        end
        if (cycle == reset_end)
            chan_ready <= {CH{1'b1}};
    end

    // a moment for the flash reset: two members of one stripe in their data
    // input, a third whose data reached its die and whose status is due, and
    // no read on a channel
    function cut_moment(input dummy);
        integer c2, c3, c4, e2, e3;
        reg     found, sent, reading;
        begin
            found = 1'b0;
            reading = 1'b0;
            for (c2 = 0; c2 < CH; c2 = c2 + 1) begin
                if (ch_state[c2] == 3 || rdata_valid[c2])
                    reading = 1'b1;
                for (c3 = c2 + 1; c3 < CH; c3 = c3 + 1)
                    if (ch_state[c2] == 1 && ch_state[c3] == 1 && ch_key[c2][19] == ch_key[c3][19] &&
                        ch_key[c2][15:0] == ch_key[c3][15:0])
                        for (c4 = 0; c4 < CH; c4 = c4 + 1)
                            for (e2 = 0; e2 < ev_n[c4]; e2 = e2 + 1)
                                if (ev_id[c4*EQ + e2][5:3] == 3'b000 && ev_kind[c4*EQ + e2] &&
                                    ev_key[c4*EQ + e2][19] == ch_key[c2][19] &&
                                    ev_key[c4*EQ + e2][15:0] == ch_key[c2][15:0]) begin
                                    sent = 1'b1;
                                    for (e3 = 0; e3 < ev_n[c4]; e3 = e3 + 1)
                                        if (!ev_kind[c4*EQ + e3] && ev_id[c4*EQ + e3] == ev_id[c4*EQ + e2])
                                            sent = 1'b0;
                                    if (sent)
                                        found = 1'b1;
                                end
            end
            cut_moment = found && !reading;
        end
    endfunction

    // ------------------------------------------------------------------
    // checks of programmed stripes: members XOR to zero

    // a stripe without a failed or unreadable member
    function stripe_sound(input integer n);
        integer m2;
        begin
            stripe_sound = 1'b1;
            for (m2 = 0; m2 < pool_used; m2 = m2 + 1)
                if (pool_key[m2][19] == pool_key[n][19] && pool_key[m2][15:0] == pool_key[n][15:0] &&
                    (pool_failed[m2] || pool_bad[m2] != 8'd0 || pool_cut[m2]))
                    stripe_sound = 1'b0;
        end
    endfunction

    // a stripe with a page cut in its data input and no failed or unreadable member
    function stripe_cut_only(input integer n);
        integer m2;
        reg     cut, fault;
        begin
            cut   = 1'b0;
            fault = 1'b0;
            for (m2 = 0; m2 < pool_used; m2 = m2 + 1)
                if (pool_key[m2][19] == pool_key[n][19] && pool_key[m2][15:0] == pool_key[n][15:0]) begin
                    cut   = cut | pool_cut[m2];
                    fault = fault | pool_failed[m2] | (pool_bad[m2] != 8'd0);
                end
            stripe_cut_only = cut && !fault;
        end
    endfunction

    // STRIPES_SEALED against the stripes with a pad line on the dies, once
    // every sealed stripe has issued its positions to the channels
    task check_sealed_stripes;
        integer t1, a2, n2;
        reg     settled;
        begin
            t1 = cycle;
            settled = 1'b0;
            while (!settled && cycle - t1 < 200000) begin
                @(posedge clk);
                settled = cmd_valid == 0;
                for (a2 = 0; a2 < 6; a2 = a2 + 1)
                    if (dut.sched.st_active[a2] && !dut.sched.st_building[a2] && !(&dut.sched.st_issued[8*a2 +: 8]))
                        settled = 1'b0;
            end
            repeat (3) @(posedge clk);
            check(settled, "every sealed stripe issues its positions before the seal count");
            for (n2 = 0; n2 < 131072; n2 = n2 + 1)
                settle_stripe(n2[16:0]);
            check(sealed_total == padded_stripes, "STRIPES_SEALED counts every stripe with a pad line");
            check(padded_only == 0 && counted_only == 0 && counted_twice == 0,
                  "each stripe with a pad line counted sealed once, and no other");
            $display("tb: STRIPES_SEALED %0d (%0d stripe_sealed pulses), %0d stripes with a pad line on the dies, %0d pad lines; %0d stripes padded and not counted, %0d counted and not padded, %0d counted twice",
                     sealed_total, sealed_pulses, padded_stripes, pads, padded_only, counted_only, counted_twice);
        end
    endtask

    // print the counts and stop, failing on any failed check
    task end_run;
        begin
            check_sealed_stripes;
            check_row_records;
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0) $fatal(1, "buffer testbench failed");
            $finish;
        end
    endtask

    // an erase slot still erasing the row
    function erasing_row(input [10:0] key);
        integer k2;
        begin
            erasing_row = 1'b0;
            for (k2 = 0; k2 < 4; k2 = k2 + 1)
                if (dut.sched.rows.es_state[2*k2 +: 2] == 2'd1 && k2 / 2 == key[10] &&
                    dut.sched.er_block[10*k2 +: 10] == key[9:0])
                    erasing_row = 1'b1;
        end
    endfunction

    // Reclaim is not part of a flush, so its copies, their programs and row
    // erases can still run when the stripes are checked. A stripe is left out
    // while its row's erase has started and not ended on every die, or while a
    // program of it has not ended: its stripe is active in the scheduler or a
    // member is in its data input at a channel.
    function erase_under_way(input [19:0] member);
        erase_under_way = erasing_row({member[19], member[15:6]});
    endfunction

    function stripe_programming(input [19:0] member);
        integer k2;
        begin
            stripe_programming = 1'b0;
            for (k2 = 0; k2 < 6; k2 = k2 + 1)
                if (dut.sched.st_active[k2] && dut.sched.st_group[k2] == member[19] &&
                    dut.sched.st_block[10*k2 +: 10] == member[15:6] && dut.sched.st_page[6*k2 +: 6] == member[5:0])
                    stripe_programming = 1'b1;
            for (k2 = 0; k2 < CH; k2 = k2 + 1)
                if ((ch_state[k2] == 1 || ch_state[k2] == 2) && ch_key[k2][19] == member[19] &&
                    ch_key[k2][15:0] == member[15:0])
                    stripe_programming = 1'b1;
        end
    endfunction

    // count the reclaims done
    integer reclaims_done = 0;
    always @(posedge clk)
        if (dut.reclaim_done)
            reclaims_done = reclaims_done + 1;

    // +settle also waits for a quiet device before the stripe check
    localparam integer SWEEP_PACE = 6 * BLOCKS > 2048 ? 6 * BLOCKS : 2048;
    localparam integer QUIET_CYCLES = 2 * SWEEP_PACE + 2048;

    function device_quiet(input dummy);
        integer c2;
        begin
            device_quiet = buffer_idle && dut.sched.er_busy == 0 && dut.sched.er_todo == 0 &&
                           dut.sched.row_erasing == 2'b00 && !dut.sched.rows.rc_active &&
                           dut.sched.wk_state == 3'd0 && !dut.sched.rc_pend && !dut.sched.cp_valid &&
                           cmd_valid == 0 && evt_valid == 0 && mq_head == mq_tail && loads_done == loads_sent;
            for (c2 = 0; c2 < CH; c2 = c2 + 1)
                if (ch_state[c2] != 0 || ev_n[c2] != 0)
                    device_quiet = 1'b0;
        end
    endfunction

    // Quiet must last two sweep intervals and the longest probe, so that a
    // sweep in that time found no row to erase or reclaim.
    task wait_settled;
        integer t1, quiet_run;
        begin
            t1 = cycle;
            quiet_run = 0;
            while (quiet_run < QUIET_CYCLES && cycle - t1 < 500000) begin
                @(posedge clk);
                quiet_run = device_quiet(1'b0) ? quiet_run + 1 : 0;
            end
            check(quiet_run >= QUIET_CYCLES, "device quiet before the stripe check");
            $display("tb: device quiet for %0d cycles at cycle %0d, %0d cycles after the wait began, %0d reclaims done",
                     quiet_run, cycle, cycle - t1, reclaims_done);
        end
    endtask

    task check_parity;
        integer n, m, b, members, stripes, left_erasing, left_programming;
        reg [127:0] x;
        reg         cut;
        begin
            if ($test$plusargs("settle"))
                wait_settled;
            stripes = 0;
            left_erasing = 0;
            left_programming = 0;
            for (n = 0; n < pool_used; n = n + 1) begin
                cut = 1'b0;
                for (m = 0; m < pool_used; m = m + 1)
                    if (pool_key[m][19] == pool_key[n][19] && pool_key[m][15:0] == pool_key[n][15:0] && pool_cut[m])
                        cut = 1'b1;
                if (pool_parity[n] && !cut && erase_under_way(pool_key[n])) begin
                    left_erasing = left_erasing + 1;
                    $display("tb: stripe of key %h left out, its row's erase under way", pool_key[n]);
                end else if (pool_parity[n] && !cut && stripe_programming(pool_key[n])) begin
                    left_programming = left_programming + 1;
                    $display("tb: stripe of key %h left out, a program of it not ended", pool_key[n]);
                end else if (pool_parity[n] && !cut) begin
                    members = 0;
                    for (m = 0; m < pool_used; m = m + 1)
                        if (pool_key[m][19] == pool_key[n][19] && pool_key[m][15:0] == pool_key[n][15:0])
                            members = members + 1;
                    check(members == 8, "stripe has eight programmed members");
                    for (b = 0; b < 512; b = b + 1) begin
                        x = 128'd0;
                        for (m = 0; m < pool_used; m = m + 1)
                            if (pool_key[m][19] == pool_key[n][19] && pool_key[m][15:0] == pool_key[n][15:0])
                                x = x ^ pool_line[m*512 + b];
                        if (x != 128'd0) begin
                            check(1'b0, "stripe parity");
                            b = 512;
                        end
                    end
                    stripes = stripes + 1;
                end
            end
            $display("tb: %0d stripes checked at cycle %0d, %0d left out with their row's erase under way, %0d with a program not ended",
                     stripes, cycle, left_erasing, left_programming);
            $display("tb: reclaim of row %0d %0s, %0d reclaims done", dut.sched.rows.rc_at,
                     dut.sched.rows.rc_active ? "under way" : "not active", reclaims_done);
        end
    endtask

    // ------------------------------------------------------------------
    // stimulus helpers

    function [511:0] pattern(input [25:0] chunk, input integer salt);
        integer n;
        begin
            for (n = 0; n < 16; n = n + 1)
                pattern[32*n +: 32] = {chunk[15:0], salt[7:0], n[7:0]} ^ (32'h9E3779B9 * (n + salt));
        end
    endfunction

    task wait_acks;
        begin
            while (q_head != q_tail || acks != stores_sent) @(posedge clk);
        end
    endtask

    task wait_loads;
        integer t0;
        begin
            t0 = cycle;
            while ((loads_done != loads_sent) && cycle - t0 < 400000) @(posedge clk);
            check(loads_done == loads_sent, "every load answered");
        end
    endtask

    // state of the slots, stripes and engines, printed when the buffer does not drain
    task dump_state;
        integer n2;
        begin
            for (n2 = 0; n2 < 16 * LPD; n2 = n2 + 1)
                $display("  slot %0d state %0d lla %0d acc %0d count %0d older %0d", n2,
                         dut.front.st[3*n2 +: 3], dut.front.lla[19*n2 +: 19], dut.front.acc[3*n2 +: 3],
                         dut.front.count[8*n2 +: 8], dut.front.older[n2]);
            $display("  stripes active %b building %b parity sent %b passed %b", dut.sched.st_active,
                     dut.sched.st_building, dut.sched.st_par_sent, dut.sched.st_par_passed);
            for (n2 = 0; n2 < 6; n2 = n2 + 1)
                $display("  stripe %0d group %0d block %0d page %0d taken %b issued %b", n2,
                         dut.sched.st_group[n2], dut.sched.st_block[10*n2 +: 10], dut.sched.st_page[6*n2 +: 6],
                         dut.sched.st_taken[8*n2 +: 8], dut.sched.st_issued[8*n2 +: 8]);
            $display("  flights valid %h passed %h released %h", dut.sched.fl_valid, dut.sched.fl_passed,
                     dut.sched.fl_released);
            $display("  fills %h loads %h rebuild state %0d client %0d load %0d line %h mask %b",
                     dut.reads.fc_state, dut.reads.lc_state, dut.reads.rb_state, dut.reads.rb_client,
                     dut.reads.rb_load, dut.reads.rb_line, dut.reads.rb_mask);
            $display("  rebuild held %0d acc %0d a %0d frozen %0d waiting %b f1 %0d slot %0d f2 %0d acc %0d busy %b",
                     dut.reads.rb_held, dut.reads.rb_acc, dut.reads.rb_a, dut.reads.frozen_now,
                     dut.reads.rb_waiting, dut.reads.f1_valid, dut.reads.f1_slot, dut.reads.f2_valid,
                     dut.reads.f2_acc, dut.reads.acc_busy);
            $display("  stage valid %0d busy %0d, walk %0d, t2 valid %0d stage %0d", dut.sched.stage_valid,
                     dut.front.stage_busy, dut.front.walk_state, dut.front.t2_valid, dut.front.t2_stage);
            $display("  parity failed %b copied %b, %0d walk ends, held key %h until %0d, %0d held reads",
                     dut.sched.st_par_failed, dut.sched.st_copied, copy_ends, hold_key, hold_until, held_reads);
        end
    endtask

    task flush_and_wait;
        integer t0;
        begin
            wait_acks;
            @(posedge clk) flush_req <= 1'b1;
            @(posedge clk) flush_req <= 1'b0;
            repeat (4) @(posedge clk);
            t0 = cycle;
            while (!buffer_idle && cycle - t0 < 2000000) @(posedge clk);
            check(buffer_idle, "buffer drains after a flush");
            check(restage_head == restage_tail, "every failed line staged");
            if (!buffer_idle)
                dump_state;
        end
    endtask

    // reset the core alone, with the channels
    task core_reset;
        begin
            rst <= 1'b1;
            chan_ready <= {CH{1'b0}};
            repeat (16) @(posedge clk);
            rst <= 1'b0;
            repeat (3) @(posedge clk);
            chan_ready <= {CH{1'b1}};
        end
    endtask

    task wait_core_ready;
        integer t1;
        begin
            t1 = cycle;
            while (!core_ready && cycle - t1 < 10000) @(posedge clk);
            check(core_ready, "core ready after a core reset");
        end
    endtask

    // row state before and after a core reset
    reg [19:0] kept_block;
    reg [11:0] kept_page;
    reg [1:0]  kept_ok;
    reg [31:0] kept_seq;
    reg [7:0]  kept_slots;
    integer    erases_before;
    reg [3:0]  cut_slots;
    integer    sl;

    task read_back(input integer first, input integer count);
        integer n, m;
        begin
            for (n = first; n < first + count; n = n + 1)
                for (m = 0; m < 128; m = m + 1)
                    push_load({n[18:0], m[6:0]});
            wait_loads;
        end
    endtask

    // A flash reset while two members of one stripe are in their data input and
    // another line waits for its status, in a stream of full lines, after which
    // every line reads back. The reset comes from a process of its own.
    reg cut_arm = 1'b0;
    integer cut_start;
    initial forever begin
        wait (cut_arm);
        cut_start = cycle;
        while (!cut_moment(1'b0) && cycle - cut_start < 400000) @(posedge clk);
        check(cut_moment(1'b0), "two members of a stripe in their data input, a third awaiting status");
        $display("tb: flash reset at cycle %0d", cycle);
        chan_ready <= {CH{1'b0}};
        flash_cut  <= 1'b1;
        @(posedge clk) flash_cut <= 1'b0;
        repeat (200) @(posedge clk);
        chan_ready <= {CH{1'b1}};
        cut_arm = 1'b0;
    end

    // After a flash reset and a drain: every line reads back, and no line is
    // left in a stripe with a page that the reset cut in its data input. Such a
    // line could be rebuilt only from that page, so each one found loses a
    // sector and is loaded from it.
    task cut_read_back(input integer first, input integer count);
        integer line, chunk, page, cut_lines, named;
        begin
            read_back(first, count);
            cut_lines = 0;
            for (line = first; line < first + count; line = line + 1) begin
                page = pool_find({fwd[line][29], fwd[line][12:10], fwd[line][28:19], fwd[line][18:13]});
                if (fwd[line][31] && !fwd[line][30] && page >= 0 && stripe_cut_only(page)) begin
                    pool_bad[page] = 8'b0010_0000;
                    for (chunk = 0; chunk < 4; chunk = chunk + 1)
                        push_load({line[18:0], 3'd5, chunk[3:0]});
                    cut_lines = cut_lines + 1;
                end
            end
            wait_loads;
            $display("tb: %0d lines left in a stripe with a cut page, loaded from an uncorrectable sector", cut_lines);
            named = 0;
            for (line = 0; line < NLLA; line = line + 1)
                for (page = 0; page < pool_used; page = page + 1)
                    if (fwd[line][31] && pool_cut[page] && pool_key[page][19] == fwd[line][29] &&
                        pool_key[page][15:0] == fwd[line][28:13])
                        named = named + 1;
            check(named == 0, "no map entry names a stripe with a page cut in its data input");
        end
    endtask

    task flash_reset_phase;
        integer line, chunk;
        begin
            $display("tb: flash reset during programs");
            cuts_in_data = 0;
            kept_lines   = 0;
            kept_copies  = 0;
            rebuilt      = 0;
            cut_arm      = 1'b1;
            for (line = 230; line < 254; line = line + 1)
                for (chunk = 0; chunk < 128; chunk = chunk + 1)
                    push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 900));
            wait (!cut_arm);
            wait_acks;
            flush_and_wait;
            check(cuts_in_data >= 2, "the flash reset cut two programs in their data input");
            check(rebuilt > 0, "a line whose data had reached its die was rebuilt");
            $display("tb: %0d programs cut in their data input, %0d slots kept, %0d lines copied from a kept slot, %0d rebuilt",
                     cuts_in_data, kept_lines, kept_copies, rebuilt);
            cut_read_back(230, 24);

            // Write two thirds of the lines twice, the second time while the
            // first is in flight, then reset with the host idle. The failed lines
            // then reach a free tag stage one behind another and find newer Open
            // versions that wait for them.
            $display("tb: flash reset with the host idle");
            for (line = 230; line < 246; line = line + 1)
                for (chunk = 0; chunk < 128; chunk = chunk + 1)
                    push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 901));
            for (line = 230; line < 246; line = line + 1)
                for (chunk = 0; chunk < 128; chunk = chunk + 1)
                    push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 902));
            wait_acks;
            cut_arm = 1'b1;
            wait (!cut_arm);
            flush_and_wait;
            $display("tb: %0d programs cut in their data input, %0d slots kept, %0d lines copied from a kept slot, %0d rebuilt",
                     cuts_in_data, kept_lines, kept_copies, rebuilt);
            cut_read_back(230, 24);
        end
    endtask

    // ------------------------------------------------------------------
    // Flash reset that leaves every accumulator held. A first reset cuts one
    // stripe, which is then held for its walk. Four channels take no command
    // from that reset until the host has opened and sealed every stripe it
    // may, so that each still has programs to issue when they return, and
    // flushes seal the stripes meanwhile. The walk's copies then take the
    // sixth accumulator. The second reset comes in the first cycle in which
    // six stripes are active, every one of them held for a walk or with a
    // page at risk, and no channel reads, because the stand-in does not cut
    // reads. A first reset whose stripe is released before that moment is
    // tried again on another stripe.

    localparam SIX_STREAM  = 162;
    localparam SIX_LINES   = 38;
    localparam SIX_PARTIAL = 88;
    localparam SIX_SPREAD  = 12;
    localparam SIX_AFTER   = 41;
    localparam SIX_ROUNDS  = 40;
    localparam SIX_PROG_TIME = 6000;

    integer six_active = 0, six_lines = 0, six_flushes = 0, six_flush_cycle = 0, six_index;
    reg     six_walked [0:31];

    // Active stripes, and the accumulators held after the reset: marked cut,
    // parity failed or walked before their release. Walks of the six follow.
    always @(posedge clk) begin
        if (six_arm && $countones(dut.sched.st_active) > six_active)
            six_active = $countones(dut.sched.st_active);
        if (six_cycle >= 0 && cycle < six_cycle + 3000) begin
            six_live = six_live & dut.sched.st_active;
            six_held = six_held | six_live & (dut.sched.st_cut | dut.sched.st_par_failed |
                       (dut.sched.wk_state != 3'd0 && dut.sched.wk_stripe ? 6'd1 << dut.sched.wk_acc : 6'd0));
            six_given = six_given | six_live & dut.sched.st_abandon;
        end
        if (six_cycle >= 0 && dut.sched.copy_end)
            for (six_index = 0; six_index < six_count; six_index = six_index + 1)
                if (six_key[six_index] == copy_key)
                    six_walked[six_index] = 1'b1;
    end

    // The host has all the stripes it may open: six active, or five and no
    // other allowed. A walk's own stripe takes no host lines and does not count
    // as taking members.
    wire host_stripes_full = $countones(dut.sched.st_active) == 6 ||
                             $countones(dut.sched.st_active) == 5 && !dut.sched.can_create;

    // Cut one stripe again once no stripe is held and no walk runs, so that
    // each try has a held stripe for the others to gather around.
    always @(posedge clk)
        if ((six_arm || kept_watch && kept_cycle < 0) && !first_arm && first_cycle >= 0 && cycle > first_cycle + 400 &&
            six_tries < SIX_TRIES &&
            (dut.sched.st_active & (dut.sched.st_cut | dut.sched.st_par_failed)) == 6'd0 &&
            dut.sched.wk_state == 3'd0) begin
            first_arm = 1'b1;
            six_tries = six_tries + 1;
        end

    // release the held channels once the host's stripes are all open and sealed
    initial forever begin : release_channels
        integer t1;
        wait (held_channels != 0);
        t1 = cycle;
        while (!(host_stripes_full && dut.stripe_building == 0) && cycle - t1 < 100000)
            @(posedge clk);
        $display("tb: channels released at cycle %0d, %0d stripes active, %0d still taking members", cycle,
                 $countones(dut.sched.st_active), $countones(dut.stripe_building));
        held_channels = 0;
    end

    // Seal every stripe while the host's stripes are all open and one still
    // takes members, at most every 300 cycles, so that each has its pads and
    // parity to issue.
    always @(posedge clk)
        if ((six_arm || kept_watch && kept_cycle < 0) && !first_arm && host_stripes_full && dut.stripe_building != 0 &&
            cycle - six_flush_cycle > 300) begin
            six_flush_cycle = cycle;
            six_flushes = six_flushes + 1;
            flush_req <= 1'b1;
        end else if (cycle == six_flush_cycle + 1)
            flush_req <= 1'b0;

    // a stripe still active in the scheduler, by {group, block, page}
    function stripe_active(input [16:0] at);
        integer a2;
        begin
            stripe_active = 1'b0;
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                if (dut.sched.st_active[a2] && {dut.sched.st_group[a2], dut.sched.st_block[10*a2 +: 10],
                                                 dut.sched.st_page[6*a2 +: 6]} == at)
                    stripe_active = 1'b1;
        end
    endfunction

    // what the buffer still holds, for a wait that runs out
    task show_pending;
        integer n2, a2;
        integer by_state [0:7];
        reg [5:0] free_acc;
        begin
            for (n2 = 0; n2 < 8; n2 = n2 + 1)
                by_state[n2] = 0;
            for (n2 = 0; n2 < 16 * LPD; n2 = n2 + 1)
                by_state[dut.front.st[3*n2 +: 3]] = by_state[dut.front.st[3*n2 +: 3]] + 1;
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                free_acc[a2] = !dut.sched.st_active[a2] && dut.sched.st_clean[a2] && dut.sched.st_out[3*a2 +: 3] == 3'd0;
            for (n2 = 0; n2 < 16 * LPD; n2 = n2 + 1)
                if (dut.front.st[3*n2 +: 3] != 3'd0)
                    $display("tb: pending:   slot %0d state %0d LLA %0d accumulator %0d count %0d older %0d", n2,
                             dut.front.st[3*n2 +: 3], dut.front.lla[19*n2 +: 19], dut.front.acc[3*n2 +: 3],
                             dut.front.count[8*n2 +: 8], dut.front.older[n2]);
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                if (dut.sched.st_active[a2])
                    $display("tb: pending:   accumulator %0d g%0d b%0d p%0d held %0d taking members %0d taken %b issued %b",
                             a2, dut.sched.st_group[a2], dut.sched.st_block[10*a2 +: 10], dut.sched.st_page[6*a2 +: 6],
                             dut.sched.st_cut[a2] || dut.sched.st_par_failed[a2], dut.sched.st_building[a2],
                             dut.sched.st_taken[8*a2 +: 8], dut.sched.st_issued[8*a2 +: 8]);
            $display("tb: pending: slots Free %0d Open %0d Closed %0d Filling %0d Ready %0d Programming %0d Kept %0d",
                     by_state[0], by_state[1], by_state[2], by_state[3], by_state[4], by_state[5], by_state[6]);
            $display("tb: pending: %0d of %0d stores acknowledged, %0d requests queued, %0d of %0d loads answered",
                     acks, stores_sent, q_tail - q_head, loads_done, loads_sent);
            $display("tb: pending: stripes active %b, cut %b, parity failed %b, copied %b, accumulators free %b",
                     dut.sched.st_active, dut.sched.st_cut, dut.sched.st_par_failed, dut.sched.st_copied, free_acc);
            $display("tb: pending: restage queue %0d lines, head LLA %0d; walk state %0d on accumulator %0d, copy waiting %0d LLA %0d, %0d copy slots",
                     dut.sched.rsq_level, dut.sched.rsq_head[18:0], dut.sched.wk_state, dut.sched.wk_acc,
                     dut.sched.cp_valid, dut.sched.cp_lla, dut.sched.cp_count);
            $display("tb: pending: tag stage valid %0d staged %0d LLA %0d waits for a slot %0d, starve %0d, rebuild state %0d",
                     dut.front.t2_valid, dut.front.t2_stage, dut.front.t2_chunk[25:7], dut.front.need_alloc,
                     dut.sched.starve, dut.reads.rb_state);
            $display("tb: pending: rows: current row erased %b, next row erased %b, erase slots %b, dies to erase %h, reclaim %0d of row %0d, walk of %0s row %0d page %0d, copy %0d of LLA %0d, walk stripe open %0d",
                     dut.sched.grp_ok, dut.sched.row_next_ok, dut.sched.rows.es_state, dut.sched.er_todo,
                     dut.sched.rows.rc_active, dut.sched.rows.rc_row, dut.sched.wk_stripe ? "stripe" : "reclaim",
                     dut.sched.wk_row, dut.sched.wk_page, dut.sched.cf_state, dut.sched.cfp_lla, dut.sched.cf_have);
        end
    endtask

    // fail a step after the reset that is not done within the bound
    always @(posedge clk)
        if (six_deadline >= 0 && cycle > six_deadline) begin
            $display("FAIL %0d %0s not done %0d cycles after the six-stripe flash reset", cycle, six_step,
                     cycle - six_cycle);
            show_pending;
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "six-stripe flash reset phase timed out");
        end

    // One round of the six-stripe stream: two full lines, a chunk of each in
    // turn, a single-chunk store to another line now and then, and a flush
    // after the round once the first reset has come.
    task six_stream_round(input integer round);
        integer chunk, stream, line, n2;
        begin
            for (chunk = 0; chunk < 128; chunk = chunk + 1) begin
                for (stream = 0; stream < 2; stream = stream + 1) begin
                    line = SIX_STREAM + (2 * round + stream) % SIX_LINES;
                    push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1000 + round));
                end
                if (chunk % 64 == 7) begin
                    line = SIX_PARTIAL + $urandom % SIX_SPREAD;
                    n2 = $urandom % 128;
                    push_store({line[18:0], n2[6:0]}, {$urandom, $urandom}, pattern({line[18:0], n2[6:0]}, 1100 + round));
                end
            end
            if (!first_arm) begin
                @(posedge clk) flush_req <= 1'b1;
                @(posedge clk) flush_req <= 1'b0;
            end
        end
    endtask

    task six_cut_phase;
        integer round, line, chunk, stream, n2, t1;
        reg     named;
        begin
            $display("tb: flash reset when six stripes are each held or at risk");
            cuts_in_data = 0;
            kept_lines   = 0;
            kept_copies  = 0;
            rebuilt      = 0;
            six_cycle    = -1;
            six_live     = 6'd0;
            six_held     = 6'd0;
            six_wst      = 6'd0;
            six_given    = 6'd0;
            six_active   = 0;
            six_most     = 0;
            six_most_reading = 0;
            for (n2 = 0; n2 < 32; n2 = n2 + 1)
                six_walked[n2] = 1'b0;

            // Long programs keep parity and pad lines without status for longer,
            // so that the stripes' times at risk overlap.
            prog_time = SIX_PROG_TIME;

            // start once the erases after power-up have ended
            t1 = cycle;
            while ((dut.sched.row_erasing != 0 || dut.sched.er_busy != 0) && cycle - t1 < 400000) @(posedge clk);
            check(dut.sched.row_erasing == 0 && dut.sched.er_busy == 0, "erases end before the six-stripe phase");

            // Two full lines at a time, a chunk of each in turn, a single-chunk
            // store to another line now and then, and from the first reset on a
            // flush as each pair is queued, which often closes the lines before
            // their last chunks and leaves those to newer versions.
            first_arm = 1'b1;
            six_arm   = 1'b1;
            six_tries = 1;
            first_cycle = -1;
            round = 0;
            while (six_arm && round < SIX_ROUNDS && pool_used < POOL - 160) begin
                six_stream_round(round);
                round = round + 1;
            end
            six_lines = 2 * round < SIX_LINES ? 2 * round : SIX_LINES;

            // the lines still in the buffer may reach six
            t1 = cycle;
            while (six_arm && !(buffer_idle && q_head == q_tail && cycle - t1 > 20000) && cycle - t1 < SIX_BOUND)
                @(posedge clk);
            first_arm = 1'b0;
            six_arm   = 1'b0;
            check(six_cycle >= 0, "six active stripes, each held for a walk or with a page at risk");
            if (six_cycle < 0) begin
                $display("FAIL %0d at most %0d active stripes were held or had a page at risk in a cycle with no channel reading (cycle %0d), %0d while one read, at most %0d stripes were active, %0d held stripes tried, no reset made",
                         cycle, six_most, six_most_cycle, six_most_reading, six_active, six_tries);
                flush_and_wait;
            end else begin
                $display("tb: %0d flushes while the host's stripes were all open", six_flushes);

                // rewrite the last pair while it is in flight, and open new lines
                for (chunk = 0; chunk < 128; chunk = chunk + 1) begin
                    for (stream = 0; stream < 2; stream = stream + 1) begin
                        line = SIX_STREAM + (2 * round - 2 + stream) % SIX_LINES;
                        push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1200));
                        line = SIX_AFTER + stream;
                        push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1201));
                    end
                    if (chunk % 16 == 5) begin
                        line = SIX_STREAM + (2 * round + SIX_LINES - 4 + chunk / 64) % SIX_LINES;
                        push_store({line[18:0], chunk[6:0]}, 64'h00FF_FF00_0000_FFFF, pattern({line[18:0], chunk[6:0]}, 1202));
                        push_load({line[18:0], chunk[6:0] ^ 7'd9});
                    end
                end
                six_step = "acknowledgement of every store";
                wait_acks;

                // drain after a flush
                six_step = "drain after a flush";
                @(posedge clk) flush_req <= 1'b1;
                @(posedge clk) flush_req <= 1'b0;
                repeat (4) @(posedge clk);
                while (!buffer_idle) @(posedge clk);
                six_deadline = -1;
                $display("tb: buffer drained %0d cycles after the reset", cycle - six_cycle);

                // A walk's own stripe that the reset cuts is given up, not held, so
                // at most five accumulators wait for walks.
                check(six_held == ~six_wst, "every accumulator but a walk's own stripe held after the reset");
                check(six_given == six_wst, "a walk's own stripe cut by the reset given up");
                check(six_held != 6'b111111, "at most five accumulators held after the reset");
                check(restage_head == restage_tail, "every failed line staged");
                for (n2 = 0; n2 < six_count; n2 = n2 + 1) begin
                    check(six_walked[n2] || six_wst[n2], "every cut stripe walked");
                    check(!stripe_active(six_key[n2]), "every cut stripe released");
                    named = 1'b0;
                    for (line = 0; line < NLLA; line = line + 1)
                        if (fwd[line][31] && {fwd[line][29], fwd[line][28:13]} == six_key[n2])
                            named = 1'b1;
                    check(!named, "no map entry names a cut stripe");
                end
                $display("tb: accumulators held after the reset %b, walk stripes given up %b, %0d programs cut in their data input, %0d slots kept, %0d lines copied from a kept slot, %0d rebuilt",
                         six_held, six_given, cuts_in_data, kept_lines, kept_copies, rebuilt);
                read_back(SIX_AFTER, 2);
            end
            cut_read_back(SIX_STREAM, six_lines);
            read_back(SIX_PARTIAL, SIX_SPREAD);
        end
    endtask

    // ------------------------------------------------------------------
    // A walk stripe whose open positions all lie on dies with a Kept slot,
    // while every other accumulator is held by a cut stripe. A walk stripe
    // cut by a reset is given up and frees its copies' slots, so the Kept
    // slots must come from the data lines of the other stripes. The first
    // reset therefore waits for at least three data lines in their data
    // input, which are kept and whose stripes are held for their walks. Four
    // channels are then held as in the six-stripe phase until the host has
    // opened and sealed every stripe it may, so that a walk's copies open a
    // walk stripe. A second reset comes in the first cycle with no read in
    // which six stripes are active, one of them that walk stripe, and every
    // other one is held or has a page at risk. Once all five others are
    // held, later resets come only while the walk runs, when a data line of
    // another stripe is in its data input, or owes its data report, on the
    // die of an open position of the walk stripe, and no line of the walk
    // stripe is. Each keeps that slot on the walk stripe's die without
    // giving the walk stripe up, while the copies take its positions on the
    // dies with a Free slot.

    localparam KEPT_TRIES = 12;
    localparam KEPT_GAP   = 3000;
    localparam KEPT_BOUND = 1500000;

    integer      kept_most_held = -1, kept_most_blocked = 0, kept_most_open = 0, kept_most_cycle = -1;
    // Flush, then wait for every walk to end, every accumulator to be released
    // and the buffer to drain, naming each step for the phase's watch.
    reg [8*40-1:0] state_step;
    task settle_after_state(input integer since);
        begin
            state_step = "end of every walk";
            @(posedge clk) flush_req <= 1'b1;
            @(posedge clk) flush_req <= 1'b0;
            repeat (4) @(posedge clk);
            while (dut.sched.wk_state != 3'd0 || dut.sched.copy_due || dut.sched.cf_state != 2'd0) @(posedge clk);
            $display("tb: walks ended %0d cycles after the state", cycle - since);
            state_step = "release of every accumulator";
            while (dut.sched.st_active != 6'd0) @(posedge clk);
            $display("tb: every accumulator released %0d cycles after the state", cycle - since);
            state_step = "drain after a flush";
            while (!buffer_idle) @(posedge clk);
        end
    endtask

    integer      kept_walks = 0, kept_deadline = -1, kept_at_state = 0, kept_inplace = 0;
    reg [2:0]    kept_was [0:15];
    reg          kept_copy_waiting = 1'b0;
    reg [16:0]   kept_key [0:5];
    reg [5:0]    kept_live = 6'd0, kept_cut = 6'd0;

    // Find the walk stripe that takes copies, count the other stripes held
    // for a walk, and count its open data positions and those on a die whose
    // slot is Kept. With one line per die the die's slot is slot die.
    function kept_probe(input dummy);
        integer a2, c2;
        begin
            kept_probe   = 1'b0;
            kept_walk    = -1;
            kept_held    = 0;
            kept_open    = 0;
            kept_blocked = 0;
            kept_count   = 0;
            for (c2 = 0; c2 < 16 * LPD; c2 = c2 + 1)
                if (dut.front.st[3*c2 +: 3] == 3'd6)
                    kept_count = kept_count + 1;
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                if (dut.sched.st_active[a2] && dut.sched.st_wstripe[a2] && dut.sched.st_walk[a2] && dut.sched.st_building[a2])
                    kept_walk = a2;
            if (kept_walk >= 0) begin
                for (a2 = 0; a2 < 6; a2 = a2 + 1)
                    if (a2 != kept_walk && dut.sched.st_active[a2] && (dut.sched.st_cut[a2] || dut.sched.st_par_failed[a2]))
                        kept_held = kept_held + 1;
                for (c2 = 0; c2 < 8; c2 = c2 + 1)
                    if (c2 != dut.sched.st_page[6*kept_walk +: 3] && !dut.sched.st_taken[8*kept_walk + c2]) begin
                        kept_open = kept_open + 1;
                        if (dut.front.st[3*(8*dut.sched.st_group[kept_walk] + c2) +: 3] == 3'd6)
                            kept_blocked = kept_blocked + 1;
                    end
            end
        end
    endfunction

    // data lines in their data input, for the first reset
    function integer kept_loading_count(input dummy);
        integer c2;
        begin
            kept_loading_count = 0;
            for (c2 = 0; c2 < CH; c2 = c2 + 1)
                if (ch_state[c2] == 1 && !pool_parity[ch_pool[c2]])
                    kept_loading_count = kept_loading_count + 1;
        end
    endfunction

    // a data line of the die in its data input, or owing its data report
    function die_loading(input integer die);
        integer c2, e2;
        begin
            c2 = die % 8;
            die_loading = ch_state[c2] == 1 && ch_key[c2][19:16] == die[3:0] && !pool_parity[ch_pool[c2]];
            for (e2 = 0; e2 < ev_n[c2]; e2 = e2 + 1)
                if (!ev_kind[c2*EQ + e2] && ev_id[c2*EQ + e2][5:3] == 3'b000 && ev_key[c2*EQ + e2][19:16] == die[3:0])
                    die_loading = 1'b1;
        end
    endfunction

    // The reset moment, after find_risk: six stripes active, the walk stripe
    // taking copies and the others held or at risk. With all five held, also
    // a data line loading on the die of an open position that is not Kept
    // yet, and none on the dies of the walk stripe's own lines.
    function kept_moment(input dummy);
        integer a2, c2, r2, die, own;
        reg     hit, gain;
        begin
            void'(kept_probe(1'b0));
            kept_moment = kept_walk >= 0 && $countones(dut.sched.st_active) == 6 && dut.sched.wk_stripe &&
                          dut.sched.wk_state != 3'd0 && kept_open > 0;
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                if (kept_moment && a2 != kept_walk) begin
                    hit = dut.sched.st_cut[a2] || dut.sched.st_par_failed[a2];
                    for (r2 = 0; r2 < risk_count; r2 = r2 + 1)
                        if (risk_key[r2] == {dut.sched.st_group[a2], dut.sched.st_block[10*a2 +: 10],
                                             dut.sched.st_page[6*a2 +: 6]})
                            hit = 1'b1;
                    if (!hit)
                        kept_moment = 1'b0;
                end
            if (kept_moment && kept_held == 5) begin
                gain    = 1'b0;
                own     = 0;
                for (c2 = 0; c2 < 8; c2 = c2 + 1) begin
                    die = 8 * dut.sched.st_group[kept_walk] + c2;
                    if (c2 != dut.sched.st_page[6*kept_walk +: 3] && !dut.sched.st_taken[8*kept_walk + c2] &&
                        dut.front.st[3*die +: 3] != 3'd6 && die_loading(die))
                        gain = 1'b1;
                    if (dut.sched.st_taken[8*kept_walk + c2] && die_loading(die))
                        own = own + 1;
                end
                kept_moment = gain && own == 0;
            end
        end
    endfunction

    // Watch for the state, keep the most that was reached, and count the walks
    integer kept_index;
    always @(posedge clk) begin
        if (kept_watch && kept_cycle < 0) begin
            void'(kept_probe(1'b0));
            if (kept_walk >= 0 && (kept_held > kept_most_held || kept_held == kept_most_held &&
                                   kept_blocked * kept_most_open > kept_most_blocked * kept_open)) begin
                kept_most_held    = kept_held;
                kept_most_blocked = kept_blocked;
                kept_most_open    = kept_open;
                kept_most_cycle   = cycle;
            end
            if (kept_walk >= 0 && kept_held == 5 && kept_open > 0 && kept_blocked == kept_open) begin
                kept_cycle        = cycle;
                kept_deadline     = cycle + KEPT_BOUND;
                state_step         = "acknowledgement of every store";
                kept_live         = dut.sched.st_active;
                kept_copy_waiting = dut.sched.cf_state == 2'd2;
                kept_at_state     = kept_count;
                for (kept_index = 0; kept_index < 6; kept_index = kept_index + 1)
                    kept_key[kept_index] = {dut.sched.st_group[kept_index], dut.sched.st_block[10*kept_index +: 10], dut.sched.st_page[6*kept_index +: 6]};
                $display("tb: cycle %0d: walk stripe on accumulator %0d has %0d open positions, all on Kept dies, five others held, %0d slots Kept, copy waiting %0d",
                         cycle, kept_walk, kept_open, kept_count, kept_copy_waiting);
                for (kept_index = 0; kept_index < 6; kept_index = kept_index + 1)
                    $display("tb:   accumulator %0d g%0d b%0d p%0d, cut %0d walk stripe %0d taken %b", kept_index,
                             kept_key[kept_index][16], kept_key[kept_index][15:6], kept_key[kept_index][5:0], dut.sched.st_cut[kept_index],
                             kept_index == kept_walk, dut.sched.st_taken[8*kept_index +: 8]);
                for (kept_index = 0; kept_index < 16; kept_index = kept_index + 1)
                    if (dut.front.st[3*kept_index +: 3] == 3'd6)
                        $display("tb:   slot %0d Kept, LLA %0d accumulator %0d", kept_index, dut.front.lla[19*kept_index +: 19],
                                 dut.front.acc[3*kept_index +: 3]);
            end
        end
        if (kept_watch && dut.sched.copy_end)
            kept_walks = kept_walks + 1;
        if (kept_cycle >= 0) begin
            // count the Kept lines that a walk stripe takes in place
            for (kept_index = 0; kept_index < 16; kept_index = kept_index + 1)
                if (kept_was[kept_index] == 3'd6 && dut.front.st[3*kept_index +: 3] != 3'd6 && dut.front.st[3*kept_index +: 3] != 3'd0)
                    kept_inplace = kept_inplace + 1;
            kept_live = kept_live & dut.sched.st_active;
            kept_cut  = kept_cut | kept_live & (dut.sched.st_cut | dut.sched.st_par_failed);
        end
        for (kept_index = 0; kept_index < 16; kept_index = kept_index + 1)
            kept_was[kept_index] = dut.front.st[3*kept_index +: 3];
    end

    // Arm another reset while the walk places copies and the state has not
    // come a while after the last reset
    always @(posedge clk)
        if (kept_watch && kept_cycle < 0 && !kept_arm && !first_arm && first_cycle >= 0 &&
            kept_resets < KEPT_TRIES && cycle > kept_reset_cycle + KEPT_GAP && chan_ready == {CH{1'b1}} &&
            dut.sched.wk_stripe && dut.sched.wk_state != 3'd0)
            kept_arm = 1'b1;

    // fail a step after the state that is not done within the bound
    always @(posedge clk)
        if (kept_deadline >= 0 && cycle > kept_deadline) begin
            $display("FAIL %0d %0s not done %0d cycles after the walk stripe was blocked", cycle, state_step,
                     cycle - kept_cycle);
            show_pending;
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "kept-block phase timed out");
        end

    task kept_block_phase;
        integer round, line, chunk, stream, n2, t1;
        reg     named;
        begin
            $display("tb: walk stripe whose open positions lie on dies with Kept slots");
            cuts_in_data = 0;
            kept_lines   = 0;
            kept_copies  = 0;
            rebuilt      = 0;
            prog_time    = SIX_PROG_TIME;

            // start once the erases after power-up have ended
            t1 = cycle;
            while ((dut.sched.row_erasing != 0 || dut.sched.er_busy != 0) && cycle - t1 < 400000) @(posedge clk);
            check(dut.sched.row_erasing == 0 && dut.sched.er_busy == 0, "erases end before the kept-block phase");

            // the stream of the six-stripe phase
            first_arm   = 1'b1;
            kept_watch  = 1'b1;
            six_tries   = 1;
            first_cycle = -1;
            round = 0;
            while (kept_cycle < 0 && round < SIX_ROUNDS && pool_used < POOL - 160) begin
                six_stream_round(round);
                round = round + 1;
            end
            six_lines = 2 * round < SIX_LINES ? 2 * round : SIX_LINES;

            // the lines still in the buffer may reach the state
            t1 = cycle;
            while (kept_cycle < 0 && !(buffer_idle && q_head == q_tail && cycle - t1 > 20000) && cycle - t1 < SIX_BOUND)
                @(posedge clk);
            first_arm = 1'b0;
            kept_arm  = 1'b0;
            check(kept_cycle >= 0, "a walk stripe with every open position on a Kept die, five others held");
            if (kept_cycle < 0) begin
                $display("FAIL %0d at most %0d other stripes held beside a walk stripe, with %0d of its %0d open positions on Kept dies (cycle %0d), %0d resets while walks copied",
                         cycle, kept_most_held, kept_most_blocked, kept_most_open, kept_most_cycle, kept_resets);
                flush_and_wait;
            end else begin
                // rewrite the last pair while it is in flight, and open new lines
                for (chunk = 0; chunk < 128; chunk = chunk + 1) begin
                    for (stream = 0; stream < 2; stream = stream + 1) begin
                        line = SIX_STREAM + (2 * round - 2 + stream) % SIX_LINES;
                        push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1200));
                        line = SIX_AFTER + stream;
                        push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1201));
                    end
                    if (chunk % 16 == 5) begin
                        line = SIX_STREAM + (2 * round + SIX_LINES - 4 + chunk / 64) % SIX_LINES;
                        push_store({line[18:0], chunk[6:0]}, 64'h00FF_FF00_0000_FFFF, pattern({line[18:0], chunk[6:0]}, 1202));
                        push_load({line[18:0], chunk[6:0] ^ 7'd9});
                    end
                end
                wait_acks;
                $display("tb: every store acknowledged %0d cycles after the state", cycle - kept_cycle);

                // every walk ends and every accumulator is released after a flush
                settle_after_state(kept_cycle);
                kept_deadline = -1;
                $display("tb: buffer drained %0d cycles after the state", cycle - kept_cycle);

                check(restage_head == restage_tail, "every failed line staged");
                for (n2 = 0; n2 < 6; n2 = n2 + 1) begin
                    named = 1'b0;
                    for (line = 0; line < NLLA; line = line + 1)
                        if (fwd[line][31] && {fwd[line][29], fwd[line][28:13]} == kept_key[n2])
                            named = 1'b1;
                    check(!named || !kept_cut[n2], "no map entry names a cut stripe");
                end
                read_back(SIX_AFTER, 2);
            end
            $display("tb: kept-block seed %0d: state at cycle %0d with %0d slots Kept and a copy waiting %0d, %0d resets after the first, %0d walks ended, %0d programs cut in their data input, %0d slots kept in all, %0d Kept lines placed in place after the state",
                     seed, kept_cycle, kept_at_state, kept_copy_waiting, kept_resets, kept_walks, cuts_in_data, kept_lines, kept_inplace);
            cut_read_back(SIX_STREAM, six_lines);
            read_back(SIX_PARTIAL, SIX_SPREAD);
        end
    endtask

    // ------------------------------------------------------------------
    // A copy-forward walk waits for a walk stripe while Kept slots fill one
    // group and every die of the other but the parity die of its next page,
    // whose slot is Free. Data programs are parked in their data input, and a
    // flash reset cuts them once every channel holds one, once no channel has
    // taken a command for a while, or when the reset leaves that state. Each
    // reset waits for every other operation to end, so it keeps exactly the
    // parked slots. The host writes every line once, so no newer program of a
    // Kept line's LLA passes and frees its slot.

    localparam ROOM_FIRST  = 16;
    localparam ROOM_LINES  = 160;
    localparam ROOM_QUIET  = 2 * ERASE_TIME;
    localparam ROOM_RESETS = 40;
    localparam ROOM_BOUND  = 1500000;

    reg            room_watch = 1'b0;
    integer        room_cycle = -1, room_resets = 0, room_deadline = -1, room_most = 0, room_most_cycle = -1;
    integer        room_kept, room_full, room_free;

    // Find the state: one group all Kept, the other all Kept but one Free
    // slot on the parity die of its next page, and a walk's copy waiting for
    // a position with no walk stripe taking copies.
    function room_state(input dummy);
        integer s2, g2, kept0, kept1, free0, free1, at0, at1;
        begin
            kept0 = 0;
            kept1 = 0;
            free0 = 0;
            free1 = 0;
            at0   = -1;
            at1   = -1;
            for (s2 = 0; s2 < 16 * LPD; s2 = s2 + 1) begin
                g2 = (s2 % 16) / 8;
                if (dut.front.st[3*s2 +: 3] == 3'd6) begin
                    if (g2 == 0) kept0 = kept0 + 1; else kept1 = kept1 + 1;
                end else if (dut.front.st[3*s2 +: 3] == 3'd0) begin
                    if (g2 == 0) begin free0 = free0 + 1; at0 = s2; end
                    else begin free1 = free1 + 1; at1 = s2; end
                end
            end
            room_kept = kept0 + kept1;
            room_full = -1;
            room_free = -1;
            if (kept0 == 8 * LPD && kept1 == 8 * LPD - 1 && free1 == 1 && at1 % 8 == dut.sched.grp_page[8:6]) begin
                room_full = 0;
                room_free = at1;
            end
            if (kept1 == 8 * LPD && kept0 == 8 * LPD - 1 && free0 == 1 && at0 % 8 == dut.sched.grp_page[2:0]) begin
                room_full = 1;
                room_free = at0;
            end
            room_state = room_full >= 0 && dut.sched.cf_state == 2'd2 && !dut.sched.cf_have;
        end
    endfunction

    // one letter a slot, by die: Kept, Free, Parked or another state
    function [8*40-1:0] room_map(input dummy);
        integer s2;
        reg [7:0] letter;
        begin
            room_map = "";
            for (s2 = 0; s2 < 16 * LPD; s2 = s2 + 1) begin
                case (dut.front.st[3*s2 +: 3])
                    3'd0: letter = "F";
                    3'd1: letter = "O";
                    3'd2: letter = "C";
                    3'd3: letter = "L";
                    3'd4: letter = "R";
                    3'd5: letter = parked[s2 % 8] && ch_key[s2 % 8][19:16] == s2 % 16 &&
                                   pool_lla[ch_pool[s2 % 8]] == dut.front.lla[19*s2 +: 19] ? "P" : "G";
                    default: letter = "K";
                endcase
                // lines of a walk stripe: placed in place, or copies in lower case
                if (dut.front.st[3*s2 +: 3] != 3'd0 && dut.front.st[3*s2 +: 3] != 3'd6 && dut.sched.in_wstripe[s2])
                    letter = dut.sched.slot_inplace[s2] ? "i" : letter + 8'd32;
                room_map = {room_map[8*39-1:0], letter};
                if (s2 % 8 == 7)
                    room_map = {room_map[8*39-1:0], " "};
            end
        end
    endfunction

    // the slots, stripes and walk at the state
    task show_room;
        integer n2;
        begin
            for (n2 = 0; n2 < 16 * LPD; n2 = n2 + 1)
                $display("tb:   slot %0d die %0d %0s LLA %0d accumulator %0d", n2, n2 % 16,
                         dut.front.st[3*n2 +: 3] == 3'd6 ? "Kept" : dut.front.st[3*n2 +: 3] == 3'd0 ? "Free" : "other",
                         dut.front.lla[19*n2 +: 19], dut.front.acc[3*n2 +: 3]);
            for (n2 = 0; n2 < 6; n2 = n2 + 1)
                if (dut.sched.st_active[n2])
                    $display("tb:   accumulator %0d g%0d b%0d p%0d cut %0d parity failed %0d taking members %0d walk stripe %0d taken %b issued %b",
                             n2, dut.sched.st_group[n2], dut.sched.st_block[10*n2 +: 10], dut.sched.st_page[6*n2 +: 6],
                             dut.sched.st_cut[n2], dut.sched.st_par_failed[n2], dut.sched.st_building[n2],
                             dut.sched.st_wstripe[n2], dut.sched.st_taken[8*n2 +: 8], dut.sched.st_issued[8*n2 +: 8]);
                else
                    $display("tb:   accumulator %0d free", n2);
            $display("tb:   walk of accumulator %0d in state %0d, copy of LLA %0d waiting %0d cycles, walk stripe open %0d, Kept line in place %0d, next pages g0 p%0d g1 p%0d",
                     dut.sched.wk_acc, dut.sched.wk_state, dut.sched.cfp_lla, dut.sched.cf_starve, dut.sched.cf_have,
                     dut.sched.cand_any_q, dut.sched.grp_page[5:0], dut.sched.grp_page[11:6]);
        end
    endtask

    // Watch for the state, and stop parking when it comes
    always @(posedge clk)
        if (room_watch && room_cycle < 0) begin
            if (room_state(1'b0)) begin
                room_cycle    = cycle;
                room_deadline = cycle + ROOM_BOUND;
                state_step     = "acknowledgement of every store";
                room_park     = 1'b0;
                $display("tb: cycle %0d: group %0d has every slot Kept, group %0d every slot but Free slot %0d on the parity die of its next page, and a copy waits with no walk stripe",
                         cycle, room_full, 1 - room_full, room_free);
                show_room;
            end else if (room_kept > room_most) begin
                room_most       = room_kept;
                room_most_cycle = cycle;
            end
        end

    // no operation in flight but the parked programs
    function room_others_done(input dummy);
        integer c2;
        begin
            room_others_done = 1'b1;
            for (c2 = 0; c2 < CH; c2 = c2 + 1)
                if (ev_n[c2] != 0 || ch_state[c2] != 0 && !parked[c2])
                    room_others_done = 1'b0;
        end
    endfunction

    // The slots as a reset now would leave them: parked lines and the lines
    // placed in place in a walk stripe that the reset gives up are Kept, and
    // that stripe's copies are freed. The state follows a reset that leaves
    // group 1 all Kept and group 0 all Kept but a Free slot on the parity die
    // of its next page, with no stripe of group 0 taking members.
    function room_cut_now(input dummy);
        integer s2, c2, a2, kept0, kept1, free0, at0;
        reg [5:0] given;
        reg       walk_line, kept_after, free_after;
        begin
            given = dut.sched.st_abandon;
            for (c2 = 0; c2 < CH; c2 = c2 + 1)
                if (parked[c2])
                    for (s2 = 0; s2 < 16 * LPD; s2 = s2 + 1)
                        if (s2 % 16 == ch_key[c2][19:16] && dut.front.st[3*s2 +: 3] == 3'd5 &&
                            dut.front.lla[19*s2 +: 19] == pool_lla[ch_pool[c2]] && dut.sched.in_wstripe[s2])
                            given[dut.front.acc[3*s2 +: 3]] = 1'b1;
            kept0 = 0;
            kept1 = 0;
            free0 = 0;
            at0   = -1;
            for (s2 = 0; s2 < 16 * LPD; s2 = s2 + 1) begin
                walk_line  = dut.front.st[3*s2 +: 3] != 3'd0 && dut.front.st[3*s2 +: 3] != 3'd6 &&
                             dut.sched.in_wstripe[s2] && given[dut.front.acc[3*s2 +: 3]];
                kept_after = dut.front.st[3*s2 +: 3] == 3'd6 || walk_line && dut.sched.slot_inplace[s2] ||
                             dut.front.st[3*s2 +: 3] == 3'd5 && parked[s2 % 8] && ch_key[s2 % 8][19:16] == s2 % 16 &&
                             pool_lla[ch_pool[s2 % 8]] == dut.front.lla[19*s2 +: 19];
                free_after = dut.front.st[3*s2 +: 3] == 3'd0 || walk_line && !dut.sched.slot_inplace[s2];
                if (kept_after && s2 % 16 < 8)
                    kept0 = kept0 + 1;
                else if (kept_after)
                    kept1 = kept1 + 1;
                else if (free_after && s2 % 16 < 8) begin
                    free0 = free0 + 1;
                    at0   = s2;
                end
            end
            room_cut_now = kept1 == 8 * LPD && kept0 == 8 * LPD - 1 && free0 == 1 &&
                           at0 % 8 == dut.sched.grp_page[2:0];
            for (a2 = 0; a2 < 6; a2 = a2 + 1)
                if (dut.sched.st_active[a2] && dut.sched.st_building[a2] && !dut.sched.st_group[a2] && !given[a2])
                    room_cut_now = 1'b0;
        end
    endfunction

    // cut the parked programs
    initial forever begin : room_cuts
        integer t2;
        wait (room_watch);
        @(posedge clk);
        if (room_watch && room_cycle < 0 && room_resets < ROOM_RESETS && chan_ready == {CH{1'b1}} && parked != 0 &&
            (room_cut_now(1'b0) || &parked || cycle - room_accept > ROOM_QUIET)) begin
            // let every other operation end first, so the reset cuts only the parked programs
            hold_commands = 1'b1;
            t2 = cycle;
            while (!room_others_done(1'b0) && cycle - t2 < 40000) @(posedge clk);
            room_resets = room_resets + 1;
            $display("tb: flash reset %0d at cycle %0d (%0s), slots %0s, next pages g0 p%0d g1 p%0d, stripes active %b taking members %b walk stripes %b, walk %0d copy %0d",
                     room_resets, cycle, room_cut_now(1'b0) ? "to the state" : &parked ? "every channel parked" : "quiet",
                     room_map(1'b0), dut.sched.grp_page[5:0], dut.sched.grp_page[11:6],
                     dut.sched.st_active, dut.sched.st_building, dut.sched.st_wstripe, dut.sched.wk_state, dut.sched.cf_state);
            chan_ready <= {CH{1'b0}};
            flash_cut  <= 1'b1;
            @(posedge clk) flash_cut <= 1'b0;
            repeat (200) @(posedge clk);
            chan_ready <= {CH{1'b1}};
            hold_commands = 1'b0;
            if (room_resets == ROOM_RESETS)
                room_park = 1'b0;
        end
    end

    // fail a step after the state that is not done within the bound
    always @(posedge clk)
        if (room_deadline >= 0 && cycle > room_deadline) begin
            $display("FAIL %0d %0s not done %0d cycles after the walk waited with Kept slots on every die", cycle,
                     state_step, cycle - room_cycle);
            show_room;
            show_pending;
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "kept-walk-room phase timed out");
        end

    task kept_walk_room_phase;
        integer line, chunk, t1;
        begin
            $display("tb: copy-forward walk with a Kept slot on every die but one parity die");
            cuts_in_data = 0;
            kept_lines   = 0;
            kept_copies  = 0;
            rebuilt      = 0;

            // start once the erases after power-up have ended
            t1 = cycle;
            while ((dut.sched.row_erasing != 0 || dut.sched.er_busy != 0) && cycle - t1 < 400000) @(posedge clk);
            check(dut.sched.row_erasing == 0 && dut.sched.er_busy == 0, "erases end before the kept-walk-room phase");

            // park data programs and write new lines until the state comes
            room_park  = 1'b1;
            room_watch = 1'b1;
            line = 0;
            while (room_cycle < 0 && line < ROOM_LINES && room_resets < ROOM_RESETS) begin
                for (chunk = 0; chunk < 128; chunk = chunk + 1)
                    push_store({ROOM_FIRST[18:0] + line[18:0], chunk[6:0]}, {64{1'b1}},
                               pattern({ROOM_FIRST[18:0] + line[18:0], chunk[6:0]}, 1600));
                line = line + 1;
            end
            t1 = cycle;
            while (room_cycle < 0 && cycle - t1 < 200000) @(posedge clk);
            room_watch = 1'b0;
            room_park  = 1'b0;
            check(room_cycle >= 0, "walk waits with Kept slots on every die but one parity die");
            if (room_cycle < 0) begin
                $display("FAIL %0d at set-up: at most %0d slots Kept (cycle %0d), %0d flash resets, %0d lines written",
                         cycle, room_most, room_most_cycle, room_resets, line);
                show_room;
                flush_and_wait;
            end else begin
                wait_acks;
                $display("tb: every store acknowledged %0d cycles after the state", cycle - room_cycle);
                settle_after_state(room_cycle);
                room_deadline = -1;
                $display("tb: buffer drained %0d cycles after the state", cycle - room_cycle);
                check(restage_head == restage_tail, "every failed line staged");
            end
            $display("tb: kept-walk-room seed %0d: state at cycle %0d, %0d flash resets, %0d lines written, %0d programs cut in their data input, %0d slots kept in all, %0d rebuilt",
                     seed, room_cycle, room_resets, line, cuts_in_data, kept_lines, rebuilt);
            cut_read_back(ROOM_FIRST, line);
        end
    endtask

    // cycles in a row in which a store has waited at T2 for a slot or an accumulator
    integer store_wait_run = 0;
    always @(posedge clk)
        store_wait_run <= dut.front.need_alloc ? store_wait_run + 1 : 0;

    // ------------------------------------------------------------------
    // Streams of full chunks, each over lines of its own in turn, one chunk of
    // every stream in turn, with a flush every flush_every chunks of a stream
    // and a load of a random chunk every load_every.

    task line_streams(input integer first, input integer streams, input integer lines, input integer rounds,
                      input integer flush_every, input integer load_every, input integer salt);
        integer round, index, chunk, stream, line, sent, pick;
        begin
            sent = 0;
            for (round = 0; round < rounds; round = round + 1) begin
                for (index = 0; index < lines; index = index + 1)
                    for (chunk = 0; chunk < 128; chunk = chunk + 1) begin
                        for (stream = 0; stream < streams; stream = stream + 1) begin
                            line = first + stream * lines + index;
                            push_store({line[18:0], chunk[6:0]}, {64{1'b1}},
                                       pattern({line[18:0], chunk[6:0]}, salt + round));
                        end
                        sent = sent + 1;
                        if (flush_every > 0 && sent % flush_every == 0) begin
                            @(posedge clk) flush_req <= 1'b1;
                            @(posedge clk) flush_req <= 1'b0;
                        end
                        if (load_every > 0 && sent % load_every == 0) begin
                            line = first + $urandom % (streams * lines);
                            pick = $urandom % 128;
                            push_load({line[18:0], pick[6:0]});
                        end
                    end
                $display("tb: round %0d queued, %0d stores acknowledged, %0d loads answered, %0d program failures",
                         round + 1, acks, loads_done, prog_failures);
            end
        end
    endtask

    // longest wait of a store at T2, in cycles
    integer longest_store_wait = 0;
    always @(posedge clk)
        if (store_wait_run > longest_store_wait)
            longest_store_wait = store_wait_run;

    // Count the waits at T2 in which a store saw an older version of its LLA
    // issued and its slot freed by the swap.
    integer race_shapes = 0;
    reg [16*LPD-1:0] race_issued = 0;
    reg [3*16*LPD-1:0] race_state_q = 0;
    reg [18:0] race_lla = 0;
    integer rq;
    always @(posedge clk) begin
        if (!dut.front.need_alloc || dut.front.t2_chunk[25:7] != race_lla)
            race_issued = 0;
        race_lla = dut.front.t2_chunk[25:7];
        if (dut.front.need_alloc)
            for (rq = 0; rq < 16 * LPD; rq = rq + 1) begin
                if (race_state_q[3*rq +: 3] == 3'd4 && dut.front.st[3*rq +: 3] == 3'd5 &&
                    dut.front.lla[19*rq +: 19] == race_lla)
                    race_issued[rq] = 1'b1;
                if (race_issued[rq] && dut.front.st[3*rq +: 3] == 3'd0) begin
                    race_shapes = race_shapes + 1;
                    race_issued[rq] = 1'b0;
                end
            end
        race_state_q = dut.front.st;
    end

    // Two streams with a flush every 16 chunks and long programs. Stores wait
    // long at T2 while older versions of their lines are issued and freed, and
    // each new version must still wait for its older one.
    localparam RACE_FIRST     = 60;
    localparam RACE_LINES     = 4;
    localparam RACE_ROUNDS    = 6;
    localparam RACE_PROG_TIME = 6000;

    task version_race_phase;
        begin
            $display("tb: two streams with a flush every 16 chunks and long programs");
            prog_time = RACE_PROG_TIME;
            line_streams(RACE_FIRST, 2, RACE_LINES, RACE_ROUNDS, 16, 8, 1300);
            wait_loads;
            wait_acks;
            flush_and_wait;
            $display("tb: longest wait of a store at T2 %0d cycles, %0d waits saw an older version issued and freed",
                     longest_store_wait, race_shapes);
            check(race_shapes > 0, "a store waits at T2 while its older version is issued and freed");
            read_back(RACE_FIRST, 2 * RACE_LINES);
            prog_time = PROG_TIME;
        end
    endtask

    // Four streams rewrite 24 lines with loads among them while 10 percent of
    // data programs fail, so failed lines are staged again beside newer
    // versions of their LLAs and fills wait for the rebuild engine.
    localparam FAILS_FIRST   = 0;
    localparam FAILS_LINES   = 6;
    localparam FAILS_ROUNDS  = 8;
    localparam FAILS_PROG_TIME = 6000;

    task failure_streams_phase;
        begin
            $display("tb: four streams with data program failures");
            fail_percent = 10;
            prog_time    = FAILS_PROG_TIME;
            line_streams(FAILS_FIRST, 4, FAILS_LINES, FAILS_ROUNDS, 0, 40, 1400);
            wait_acks;
            wait_loads;
            flush_and_wait;
            fail_percent = 0;
            prog_time    = PROG_TIME;
            $display("tb: %0d program failures, %0d rebuilt, %0d stripes frozen for a fill's rebuild",
                     prog_failures, rebuilt, fill_freezes);
            check(prog_failures > 0, "program failures were injected");
            check(fill_freezes > 0, "a fill's rebuild froze its stripe");
            read_back(FAILS_FIRST, 4 * FAILS_LINES);
        end
    endtask

    // A staged line waits at T2 for a slot while the selector closes the Open
    // line of the store whose first beat waits at T1
    integer stream_line, meet_cycles = 0, copies_staged = 0;
    always @(posedge clk) begin
        if (dut.front.need_alloc && dut.front.t2_stage && dut.close_valid &&
            dut.front.is_open[dut.close_slot] && dut.front.t1_valid && !dut.front.t1_op &&
            dut.front.t1_beat == 2'd0 && dut.front.t1_match[dut.close_slot])
            meet_cycles = meet_cycles + 1;
        if (dut.front.stage_take && dut.front.stage_reclaim)
            copies_staged = copies_staged + 1;
    end

    // ------------------------------------------------------------------
    // Flash resets and parity failures while a reclaim walk copies, on small
    // dies. A stripe that either one hits becomes due for its copy-forward
    // walk while the reclaim walk still copies or waits for its copies, and
    // the count of such meetings shows that the case was set up.
    localparam RECLAIM_FAULTS = 8;
    localparam RECLAIM_GAP    = 20000;
    localparam RECLAIM_LINES  = 300;

    integer reclaim_meets = 0;
    reg     reclaim_meet_q = 1'b0;
    wire    reclaim_meet = dut.sched.copy_due && !dut.sched.wk_stripe &&
                           (dut.sched.wk_state == 3'd5 || dut.sched.wk_state == 3'd6);
    always @(posedge clk) begin
        if (reclaim_meet && !reclaim_meet_q) begin
            reclaim_meets = reclaim_meets + 1;
            $display("tb: cycle %0d: a copy-forward walk due while reclaim walks row %0d in state %0d", cycle,
                     dut.sched.wk_row, dut.sched.wk_state);
        end
        reclaim_meet_q <= reclaim_meet;
    end

    // Arm a reset and a parity failure in turn, each a while after the last
    // one took effect and the channels are back.
    reg reclaim_run = 1'b0;
    initial forever begin : reclaim_faults
        integer last, turn;
        wait (reclaim_run);
        last = cycle;
        for (turn = 0; reclaim_run && turn < RECLAIM_FAULTS; turn = turn + 1) begin
            while (reclaim_run && (cycle - last < RECLAIM_GAP || chan_ready != {CH{1'b1}})) @(posedge clk);
            if (turn % 2 == 0)
                reclaim_arm = 1'b1;
            else
                reclaim_fail_arm = 1'b1;
            while (reclaim_run && (reclaim_arm || reclaim_fail_arm)) @(posedge clk);
            last = cycle;
        end
        reclaim_arm      = 1'b0;
        reclaim_fail_arm = 1'b0;
        wait (!reclaim_run);
    end

    task reclaim_cut_phase;
        integer lines, line, chunk, pick, round;
        begin
            $display("tb: flash resets and parity failures while reclaim copies");
            lines = BLOCKS * PAGES * 14 / 3 < NLLA ? BLOCKS * PAGES * 14 / 3 : NLLA;
            cuts_in_data = 0;
            reclaim_run  = 1'b1;
            for (line = 0; line < lines; line = line + 1)
                for (chunk = 0; chunk < 128; chunk = chunk + 1)
                    push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1500));
            for (round = 0; round < RECLAIM_LINES; round = round + 1) begin
                line = $urandom % lines;
                for (chunk = 0; chunk < 128; chunk = chunk + 1)
                    push_store({line[18:0], chunk[6:0]}, {64{1'b1}}, pattern({line[18:0], chunk[6:0]}, 1501 + round));
                if (($urandom % 100) < 30) begin
                    line = $urandom % lines;
                    pick = $urandom % 128;
                    push_store({line[18:0], pick[6:0]}, {$urandom, $urandom}, pattern({line[18:0], pick[6:0]}, 1700 + round));
                end
                if (($urandom % 100) < 20) begin
                    line = $urandom % lines;
                    pick = $urandom % 128;
                    push_load({line[18:0], pick[6:0]});
                end
                if (round % 100 == 99)
                    $display("tb: %0d random lines, %0d stores acknowledged, %0d flash resets, %0d parity failures, %0d copy-forward walks due during a reclaim copy",
                             round + 1, acks, reclaim_resets, reclaim_parity_fails, reclaim_meets);
            end
            wait_acks;
            reclaim_run = 1'b0;
            wait_loads;
            flush_and_wait;
            $display("tb: %0d flash resets and %0d parity failures while reclaim copied, %0d programs cut in their data input",
                     reclaim_resets, reclaim_parity_fails, cuts_in_data);
            $display("tb: %0d copy-forward walks became due while a reclaim walk copied or drained, %0d walk starts, %0d reclaims done",
                     reclaim_meets, copy_starts, reclaims_done);
            check(reclaim_meets > 0, "a copy-forward walk due while a reclaim walk copies");
            cut_read_back(0, lines);
        end
    endtask

    // an Open line of the LLA in some slot
    function open_lla(input [18:0] l);
        integer n2;
        begin
            open_lla = 1'b0;
            for (n2 = 0; n2 < 16 * LPD; n2 = n2 + 1)
                if (dut.front.is_open[n2] && dut.front.lla[19*n2 +: 19] == l)
                    open_lla = 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------
    // row records against the erase commands and statuses at the channels

    // The scheduler issues a row's first erase command two cycles after the
    // row manager takes the row, at the earliest in the cycle in which the
    // erase started record leaves the buffer. A command to a row with no open
    // erase waits up to ROW_LEAD cycles for its record.
    localparam ROW_LEAD = 8;

    // by row {group, block}: the open pairs, the channels given the erase,
    // and the channels that reported a failure without the cut bit
    reg        erase_open [0:2047];
    reg [7:0]  erase_sent [0:2047];
    reg [7:0]  erase_failed [0:2047];
    integer    erase_early [0:2047];
    reg        reclaim_open [0:2047];
    reg [9:0]  slot_block [0:3];
    integer    erase_starts = 0, erase_dones = 0, reclaim_starts = 0, reclaim_dones = 0;
    integer    reclaims_open = 0, reclaim_copies = 0, row_lead = 0;
    integer    passes_due = 0, fails_due = 0, rc_starts_due = 0, rc_dones_due = 0;
    reg        copy_q1 = 1'b0, copy_q2 = 1'b0;
    reg        last_event = 1'b0;
    reg [22:0] last_record = 23'd0;
    reg [10:0] row_key, cmd_key;
    integer    rk, rc;

    always @(posedge clk) begin
        if (pin_rst) begin
            // a pin reset starts the row table and the erase slots over
            for (rk = 0; rk < 2048; rk = rk + 1) begin
                erase_open[rk]   = 1'b0;
                erase_sent[rk]   = 8'd0;
                erase_failed[rk] = 8'd0;
                erase_early[rk]  = -1;
                reclaim_open[rk] = 1'b0;
            end
            reclaims_open = 0;
            passes_due    = 0;
            fails_due     = 0;
            rc_starts_due = 0;
            rc_dones_due  = 0;
        end else begin
            // count the events that each owe a record
            if (buffer_events[1]) passes_due = passes_due + 1;
            if (buffer_events[2]) fails_due = fails_due + 1;
            if (dut.reclaim_start) rc_starts_due = rc_starts_due + 1;
            if (dut.reclaim_done) rc_dones_due = rc_dones_due + 1;

            if (row_event) begin
                row_key = {row_group, row_block};
                check(!(last_event && last_record == {row_code, row_group, row_block, row_value}),
                      "a row record lasts one cycle");
                case (row_code)
                    2'd0: begin
                        check(!erase_open[row_key], "no erase started again before its erase done");
                        check(row_value == 10'd0, "erase started carries zero");
                        if (erase_early[row_key] >= 0) begin
                            check(cycle - erase_early[row_key] <= ROW_LEAD,
                                  "erase command at most 8 cycles ahead of its erase started");
                            if (cycle - erase_early[row_key] > row_lead)
                                row_lead = cycle - erase_early[row_key];
                        end
                        erase_open[row_key]  = 1'b1;
                        erase_early[row_key] = -1;
                        erase_starts = erase_starts + 1;
                    end
                    2'd1: begin
                        check(erase_open[row_key], "erase done follows its erase started");
                        check(erase_sent[row_key] == 8'hFF, "every die of the row given the erase before erase done");
                        check(row_value == {2'd0, erase_failed[row_key]}, "erase done names the dies that failed");
                        if (row_value == 10'd0) begin
                            check(passes_due > 0, "erase done with no failure counted in ROW_ERASES");
                            passes_due = passes_due - 1;
                        end else begin
                            check(fails_due > 0, "erase done with a failure counted in ERASE_FAILS");
                            fails_due = fails_due - 1;
                        end
                        if (erase_dones < 4)
                            $display("tb: row g%0d b%0d erased, %0d dies failed, at cycle %0d", row_group,
                                     row_block, $countones(row_value), cycle);
                        erase_open[row_key]   = 1'b0;
                        erase_sent[row_key]   = 8'd0;
                        erase_failed[row_key] = 8'd0;
                        erase_dones = erase_dones + 1;
                    end
                    2'd2: begin
                        check(!reclaim_open[row_key], "no reclaim started again before its reclaim done");
                        check(reclaims_open == 0, "one reclaim at a time");
                        check(row_value != 10'd0 && row_value <= 7 * (PAGES - 1),
                              "reclaim started names from 1 to GAIN_MAX mapped lines");
                        check(rc_starts_due > 0, "reclaim started record follows reclaim_start");
                        rc_starts_due = rc_starts_due - 1;
                        reclaim_open[row_key] = 1'b1;
                        reclaims_open  = reclaims_open + 1;
                        reclaim_copies = 0;
                        reclaim_starts = reclaim_starts + 1;
                    end
                    default: begin
                        check(reclaim_open[row_key], "reclaim done follows its reclaim started");
                        check(row_value == reclaim_copies[9:0], "reclaim done counts the lines copied");
                        check(rc_dones_due > 0, "reclaim done record follows reclaim_done");
                        rc_dones_due = rc_dones_due - 1;
                        if (reclaim_dones < 4)
                            $display("tb: reclaim of row g%0d b%0d done, %0d lines copied, at cycle %0d", row_group,
                                     row_block, row_value, cycle);
                        if (reclaim_open[row_key])
                            reclaims_open = reclaims_open - 1;
                        reclaim_open[row_key] = 1'b0;
                        reclaim_dones = reclaim_dones + 1;
                    end
                endcase
            end
            last_event  = row_event;
            last_record = {row_code, row_group, row_block, row_value};

            // The row manager counts a copy two cycles before its records
            // leave the buffer, so the copies are counted as late.
            if (copy_q2 && reclaims_open != 0)
                reclaim_copies = reclaim_copies + 1;
            copy_q2 = copy_q1;
            copy_q1 = dut.reclaim_copy;

            // erase commands, and the erase statuses the channels return
            for (rc = 0; rc < CH; rc = rc + 1) begin
                if (cmd_valid[rc] && cmd_ready[rc] && cmd_op[3*rc +: 3] == 3'd2) begin
                    cmd_key = {cmd_ce[rc], cmd_block[10*rc +: 10]};
                    check(cmd_id[6*rc + 2] == cmd_ce[rc], "erase command id names its group");
                    slot_block[cmd_id[6*rc + 1 +: 2]] = cmd_block[10*rc +: 10];
                    if (!erase_open[cmd_key] && erase_early[cmd_key] < 0)
                        erase_early[cmd_key] = cycle;
                    erase_sent[cmd_key] = erase_sent[cmd_key] | (8'd1 << rc);
                end
                if (evt_valid[rc] && evt_ready[rc] && evt_kind[rc] && evt_id[6*rc + 3 +: 3] == 3'b001) begin
                    cmd_key = {evt_id[6*rc + 2], slot_block[evt_id[6*rc + 1 +: 2]]};
                    if (evt_status[8*rc] && !evt_status[8*rc + 6])
                        erase_failed[cmd_key] = erase_failed[cmd_key] | (8'd1 << rc);
                end
            end
        end
    end


    // Close the run's row records. Neither a core reset nor a flash reset ends
    // an erase or a reclaim in the row manager, so a pair may be left open only
    // while its erase slot still erases the row or its reclaim is still active.
    task check_row_records;
        integer k2, open_erases, open_reclaims, stray;
        begin
            // let the records in flight leave the buffer
            repeat (4) @(posedge clk);
            open_erases   = 0;
            open_reclaims = 0;
            stray         = 0;
            for (k2 = 0; k2 < 2048; k2 = k2 + 1) begin
                if (erase_open[k2]) begin
                    open_erases = open_erases + 1;
                    check(erasing_row(k2[10:0]), "an erase left open is still in its erase slot");
                end else if (erase_early[k2] >= 0)
                    stray = stray + 1;
                if (reclaim_open[k2]) begin
                    open_reclaims = open_reclaims + 1;
                    check(dut.sched.rows.rc_active && dut.sched.rows.rc_row == k2[10:0],
                          "a reclaim left open is still active");
                end
            end
            check(stray == 0, "every erase command has its erase started record");
            for (k2 = 0; k2 < 4; k2 = k2 + 1)
                if (dut.sched.rows.es_state[2*k2 +: 2] == 2'd1)
                    check(erase_open[{k2[1], dut.sched.er_block[10*k2 +: 10]}],
                          "every erasing slot has its erase started record");
            if (dut.sched.rows.rc_active)
                check(reclaim_open[dut.sched.rows.rc_row], "the active reclaim has its reclaim started record");
            check(passes_due == 0 && fails_due == 0, "every row erased or retired has its erase done record");
            check(rc_starts_due == 0 && rc_dones_due == 0, "every reclaim started and done has its record");
            check(erases == 0 || (erase_starts > 0 && erase_dones > 0), "row records seen where the channels erased");
`ifdef TB_BLOCKS
            check(erase_dones > 2, "rows erased again after the first row of each group");
`endif
            $display("tb: row records: %0d erases started and %0d done, %0d reclaims started and %0d done, %0d erases and %0d reclaims still under way",
                     erase_starts, erase_dones, reclaim_starts, reclaim_dones, open_erases, open_reclaims);
            $display("tb: %0d erase commands, the first of a row up to %0d cycles ahead of its erase started record",
                     erases, row_lead);
        end
    endtask

    // ------------------------------------------------------------------
    // tests

    integer n, m, t0, s0;
    integer short_run, lines, stores;
    reg [63:0] mask;

    // Fail once no store is acknowledged, no load answered and no program or
    // erase issued for stall_us of simulated time (+stall_us). A passing run
    // prints its longest such interval.
    integer stall_us = 5000;
    integer progress_count = 0, progress_seen = 0;
    time    last_progress = 0;
    time    longest_quiet = 0;
    always @(posedge clk) begin
        progress_count = acks + loads_done + programs + erases;
        if (progress_count != progress_seen) begin
            if ($time - last_progress > longest_quiet)
                longest_quiet = $time - last_progress;
            progress_seen = progress_count;
            last_progress = $time;
        end
    end

    initial begin
        if ($value$plusargs("stall_us=%d", stall_us))
            $display("tb: progress watch at %0d us", stall_us);
        forever begin
            #10000;
            if ($time - last_progress > stall_us * 1000) begin
                $display("FAIL %0d no store acknowledged, no load answered, no program or erase for %0d us", cycle,
                         stall_us);
                if (six_deadline >= 0)
                    $display("tb: stopped in the %0s, %0d cycles after the six-stripe flash reset", six_step,
                             cycle - six_cycle);
                if (kept_deadline >= 0)
                    $display("tb: stopped in the %0s, %0d cycles after the walk stripe was blocked", state_step,
                             cycle - kept_cycle);
                if (room_deadline >= 0) begin
                    $display("tb: stopped in the %0s, %0d cycles after the walk waited with Kept slots on every die",
                             state_step, cycle - room_cycle);
                    show_room;
                end else if (room_watch)
                    $display("tb: stopped while the walk with Kept slots on every die was set up, slots %0s",
                             room_map(1'b0));
                $display("tb: %0d stores acknowledged of %0d, %0d loads answered of %0d", acks, stores_sent,
                         loads_done, loads_sent);
                dump_state;
                show_pending;
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1, "buffer made no progress");
            end
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        short_run = $test$plusargs("short");
        lines  = short_run ? 4 : 20;
        stores = short_run ? 60 : 300;
        void'($urandom(seed));
        for (n = 0; n < NLLA*8192; n = n + 1) model[n] = 8'd0;
        for (n = 0; n < NLLA*128; n = n + 1) ever[n] = 1'b0;
        for (n = 0; n < NLLA; n = n + 1) fwd[n] = 32'd0;
        for (n = 0; n < DIES * 1024; n = n + 1) block_next[n] = 0;
        for (n = 0; n < 131072; n = n + 1) fail_row[n] = 1'b0;
        for (n = 0; n < CH; n = n + 1) begin
            ch_state[n] = 0;
            ev_n[n] = 0;
        end
        for (n = 0; n < DIES; n = n + 1) begin
            die_busy_until[n] = 0;
            ch_fail_next[n] = 1'b0;
        end

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        pin_rst <= 1'b0;
        repeat (3) @(posedge clk);
        chan_ready <= {CH{1'b1}};
        t0 = cycle;
        while (!core_ready && cycle - t0 < 10000) @(posedge clk);
        check(core_ready, "core ready after reset");

        // a core reset while the first erases are on their dies loses their
        // events, so the row manager must give those dies the erase again
        $display("tb: core reset during erases");
        t0 = cycle;
        while (!(erases != 0 && dut.sched.er_busy != 0) && cycle - t0 < 100000) @(posedge clk);
        check(erases != 0 && dut.sched.er_busy != 0, "an erase on its die before the core reset");
        erases_before = erases;
        for (sl = 0; sl < 4; sl = sl + 1)
            cut_slots[sl] = dut.sched.rows.es_state[2*sl +: 2] == 2'd1;
        core_reset;
        wait_core_ready;

        // every slot that was erasing must leave Erasing, or its row is lost
        t0 = cycle;
        while (cut_slots != 4'd0 && cycle - t0 < 200000) begin
            @(posedge clk);
            for (sl = 0; sl < 4; sl = sl + 1)
                if (dut.sched.rows.es_state[2*sl +: 2] != 2'd1)
                    cut_slots[sl] = 1'b0;
        end
        check(cut_slots == 4'd0, "every erase slot cut by the core reset completes");
        t0 = cycle;
        while (dut.sched.grp_ok != 2'b11 && cycle - t0 < 200000) @(posedge clk);
        check(dut.sched.grp_ok == 2'b11, "both groups get an erased row after erases were cut");
        $display("tb: %0d erase commands before the reset, %0d after", erases_before, erases - erases_before);

        // +rebuild_probe streams full lines twice with a load of the newest line
        // on flash every seventh line, the second time from an uncorrectable
        // sector, so that the loads are rebuilt, and stops
        if ($test$plusargs("rebuild_probe")) begin
            for (probe_pass = 0; probe_pass < 2; probe_pass = probe_pass + 1) begin
                t0 = cycle;
                probe_pads = pads;
                probe_programs = programs;
                probe_freezes = freezes;
                for (n = 0; n < 70; n = n + 1) begin
                    for (m = 0; m < 128; m = m + 1)
                        push_store({n[18:0] + 19'd110 + 19'd70 * probe_pass[18:0], m[6:0]}, {64{1'b1}},
                                   pattern({n[18:0] + 19'd110 + 19'd70 * probe_pass[18:0], m[6:0]}, 800 + probe_pass));
                    // the newest line on flash loses a sector, and a load of it is rebuilt
                    if (n % 7 == 6) begin
                        sw_pool = -1;
                        for (probe_n = 0; probe_n < pool_used; probe_n = probe_n + 1)
                            if (!pool_parity[probe_n] && !pool_pad[probe_n] && pool_lla[probe_n] >= 110 + 70 * probe_pass &&
                                pool_lla[probe_n] < 180 + 70 * probe_pass && fwd[pool_lla[probe_n]][31] && stripe_sound(probe_n))
                                sw_pool = probe_n;
                        if (sw_pool >= 0) begin
                            if (probe_pass == 1)
                                pool_bad[sw_pool] = 8'b0000_0100;
                            push_load({pool_lla[sw_pool][18:0], 3'd2, 4'd9});
                        end
                    end
                end
                wait_acks;
                wait_loads;
                flush_and_wait;
                $display("tb: rebuild probe %0d: 70 lines in %0d cycles, %0d programs, %0d pads, %0d load rebuilds that froze a stripe",
                         probe_pass, cycle - t0, programs - probe_programs, pads - probe_pads, freezes - probe_freezes);
            end
            end_run;
        end

        // +version_race and +failure_streams run only their streams
        if ($test$plusargs("version_race")) begin
            version_race_phase;
            check_parity;
            end_run;
        end
        if ($test$plusargs("failure_streams")) begin
            failure_streams_phase;
            check_parity;
            end_run;
        end

        // +kept_block runs only the walk stripe blocked by Kept slots
        if ($test$plusargs("kept_block")) begin
            kept_block_phase;
            check_parity;
            end_run;
        end

        // +kept_walk_room runs only the walk that waits with Kept slots on every die
        if ($test$plusargs("kept_walk_room")) begin
            kept_walk_room_phase;
            check_parity;
            end_run;
        end

        // +six_cut runs only the six-stripe flash reset
        if ($test$plusargs("six_cut")) begin
            six_cut_phase;
            check_parity;
            end_run;
        end

        // +flash_reset runs only the flash reset phase
        if ($test$plusargs("flash_reset")) begin
            flash_reset_phase;
            check_parity;
            end_run;
        end

        // +reclaim_cut runs only the resets and parity failures during reclaim
        if ($test$plusargs("reclaim_cut")) begin
            reclaim_cut_phase;
            check_parity;
            $display("tb: longest time without progress %0d us, watch at %0d us", longest_quiet / 1000, stall_us);
            end_run;
        end

        // +reclaim_stream writes whole lines of a third as many LLAs as the dies
        // hold, each once in order and then picked at random, with masked stores
        // and loads among them, and stops. Once the log wraps, reclaim copies are
        // staged between two stores of the line being written, which is the
        // fullest Open line that priority 3a closes.
        if ($test$plusargs("reclaim_stream")) begin
            $display("tb: whole lines while reclaim copies");
            lines = BLOCKS * PAGES * 14 / 3 < NLLA ? BLOCKS * PAGES * 14 / 3 : NLLA;
            for (n = 0; n < lines; n = n + 1)
                for (m = 0; m < 128; m = m + 1)
                    push_store({n[18:0], m[6:0]}, {64{1'b1}}, pattern({n[18:0], m[6:0]}, 900));
            for (stream_line = 0; stream_line < 400; stream_line = stream_line + 1) begin
                n = $urandom % lines;
                for (m = 0; m < 128; m = m + 1)
                    push_store({n[18:0], m[6:0]}, {64{1'b1}}, pattern({n[18:0], m[6:0]}, 901 + stream_line));
                if (($urandom % 100) < 30) begin
                    n = $urandom % lines;
                    s0 = $urandom % 128;
                    push_store({n[18:0], s0[6:0]}, {$urandom, $urandom}, pattern({n[18:0], s0[6:0]}, 500 + stream_line));
                end
                if (($urandom % 100) < 20) begin
                    n = $urandom % lines;
                    s0 = $urandom % 128;
                    push_load({n[18:0], s0[6:0]});
                end
                if (stream_line % 100 == 99)
                    $display("tb: %0d random lines, %0d stores acknowledged, %0d reclaim copies staged",
                             stream_line + 1, acks, copies_staged);
            end
            wait_acks;
            wait_loads;
            flush_and_wait;
            $display("tb: %0d reclaim copies staged, %0d cycles of a close meeting a store behind a waiting copy",
                     copies_staged, meet_cycles);
            check(copies_staged > 0, "reclaim copies staged while whole lines are written");
            read_back(0, lines);
            check_parity;
            $display("tb: longest time without progress %0d us, watch at %0d us", longest_quiet / 1000, stall_us);
            end_run;
        end

        // +failures runs only the failure phases
        if (!$test$plusargs("failures")) begin

        // full lines, sequential, with loads mixed in
        $display("tb: sequential full lines");
        for (n = 0; n < lines; n = n + 1)
            for (m = 0; m < 128; m = m + 1) begin
                push_store({n[18:0], m[6:0]}, {64{1'b1}}, pattern({n[18:0], m[6:0]}, 1));
                if (m % 37 == 5)
                    push_load({n[18:0], m[6:0] - 7'd3});
            end
        wait_acks;
        wait_loads;
        flush_and_wait;
        check(swaps >= lines, "every full line swapped");
        read_back(0, lines);

        // A core reset after a flush keeps the row table, erase slots, row
        // pointers and write sequence number. The lines on flash read back, and
        // the page and erase checks of the channel stub catch any reuse.
        $display("tb: core reset with programmed rows");
        while (dut.sched.er_busy != 0) @(posedge clk);
        kept_block  = dut.sched.grp_block;
        kept_page   = dut.sched.grp_page;
        kept_ok     = dut.sched.grp_ok;
        kept_seq    = dut.sched.write_seq;
        kept_count  = dut.sched.rows.es_state;
        core_reset;
        check(dut.sched.grp_block == kept_block && dut.sched.grp_page == kept_page &&
              dut.sched.grp_ok == kept_ok, "row pointers kept through a core reset");
        check(dut.sched.write_seq == kept_seq, "write sequence number kept through a core reset");
        check(dut.sched.rows.es_state == kept_count, "erase slots kept through a core reset");
        check(!dut.sched.rows.init_busy, "row table not swept again after a core reset");
        wait_core_ready;
        read_back(0, lines);

        // masked stores that overlap, partial lines, loads of missing bytes
        $display("tb: masked overlapping stores");
        for (n = 0; n < stores; n = n + 1) begin
            m = 30 + ($urandom % 6);
            s0 = $urandom % 128;
            mask = {$urandom, $urandom};
            push_store({m[18:0], s0[6:0]}, mask, pattern({m[18:0], s0[6:0]}, n + 7));
            if (n % 9 == 0)
                push_load({m[18:0], s0[6:0]});
            if (n % 13 == 0)
                push_load({m[18:0], 7'd3});
        end
        wait_acks;
        wait_loads;
        flush_and_wait;
        read_back(30, 6);

        if (short_run) begin
            check_parity;
            $display("tb: longest time without progress %0d us, watch at %0d us", longest_quiet / 1000, stall_us);
            end_run;
        end

        // rewrite lines that are already on flash: fill reads
        $display("tb: rewrite of flushed lines");
        for (n = 0; n < 100; n = n + 1) begin
            m = 2 + ($urandom % 4);
            s0 = $urandom % 128;
            mask = 64'h00FF_0000_FFFF_00F0;
            push_store({m[18:0], s0[6:0]}, mask, pattern({m[18:0], s0[6:0]}, n + 99));
            if (n % 7 == 0)
                push_load({m[18:0], s0[6:0] ^ 7'd1});
        end
        wait_acks;
        wait_loads;
        flush_and_wait;
        read_back(2, 4);

        // versions: rewrite while the older version is being evicted
        $display("tb: rewrite during eviction");
        for (k = 0; k < 3; k = k + 1) begin
            for (m = 0; m < 128; m = m + 1)
                push_store({19'd40, m[6:0]}, {64{1'b1}}, pattern({19'd40, m[6:0]}, 200 + k));
            for (m = 0; m < 128; m = m + 3) begin
                push_store({19'd40, m[6:0]}, 64'h0F0F_0F0F_0F0F_0F0F, pattern({19'd40, m[6:0]}, 300 + k));
                push_load({19'd40, m[6:0]});
            end
        end
        wait_acks;
        wait_loads;
        flush_and_wait;
        read_back(40, 1);

        // two interleaved streams, with flushes while stores are in flight
        $display("tb: interleaved streams");
        for (m = 0; m < 128 * 8; m = m + 1) begin
            n = 60 + m / 128;
            push_store({n[18:0], m[6:0]}, {64{1'b1}}, pattern({n[18:0], m[6:0]}, 5));
            n = 80 + m / 128;
            push_store({n[18:0], m[6:0]}, {64{1'b1}}, pattern({n[18:0], m[6:0]}, 6));
            if (m % 300 == 150) begin
                flush_req <= 1'b1;
                @(posedge clk) flush_req <= 1'b0;
            end
        end
        wait_acks;
        flush_and_wait;
        read_back(60, 8);
        read_back(80, 8);

        // many small lines: slot pressure closes partial lines
        $display("tb: slot pressure");
        for (n = 0; n < 400; n = n + 1) begin
            m = 100 + ($urandom % 40);
            s0 = $urandom % 128;
            push_store({m[18:0], s0[6:0]}, {64{1'b1}}, pattern({m[18:0], s0[6:0]}, n + 400));
            if (n % 11 == 0)
                push_load({m[18:0], s0[6:0]});
        end
        wait_acks;
        wait_loads;
        flush_and_wait;
        read_back(100, 40);

        // Two partial lines stay Open while a store waits for a slot longer
        // than both intervals, because the wait does not count toward either.
        // The channels take no command meanwhile, so no slot frees, and the
        // stores queue until the watch below lets the channels go again.
        $display("tb: Open lines while a store waits");
        flush_interval = 32'd1920;
        hold_commands  = 1'b1;
        fork
            begin
                push_store({19'd200, 7'd0}, {64{1'b1}}, pattern({19'd200, 7'd0}, 700));
                push_store({19'd201, 7'd0}, {64{1'b1}}, pattern({19'd201, 7'd0}, 700));
                for (n = 0; n < 16 * LPD - 1; n = n + 1) begin
                    m = 202 + n;
                    for (s0 = 0; s0 < 128; s0 = s0 + 1)
                        push_store({m[18:0], s0[6:0]}, {64{1'b1}}, pattern({m[18:0], s0[6:0]}, 701));
                    push_store({19'd200, n[6:0] + 7'd1}, {64{1'b1}}, pattern({19'd200, n[6:0] + 7'd1}, 700));
                    push_store({19'd201, n[6:0] + 7'd1}, {64{1'b1}}, pattern({19'd201, n[6:0] + 7'd1}, 700));
                end
            end
            begin
                t0 = cycle;
                while (store_wait_run < 4000 && cycle - t0 < 400000) @(posedge clk);
                check(store_wait_run >= 4000, "a store waits 4,000 cycles for a slot");
                check(open_lla(200) && open_lla(201), "partial lines stay Open while a store waits");
                $display("tb: after %0d cycles of a store waiting, LLA 200 Open %0d, LLA 201 Open %0d",
                         store_wait_run, open_lla(200), open_lla(201));
                hold_commands = 1'b0;
            end
        join
        flush_interval = 32'd55000;
        wait_acks;
        flush_and_wait;
        read_back(200, 2);

        end

        // program failures of data lines, with rewrites and loads while they are rebuilt
        $display("tb: program failures");
        fail_percent = 30;
        fail_parity  = 1'b1;
        for (k = 0; k < 3; k = k + 1) begin
            for (n = 0; n < 12; n = n + 1)
                for (m = 0; m < 128; m = m + 1) begin
                    if (k == 0 || (m % 5) == (n % 5))
                        push_store({n[18:0] + 19'd150, m[6:0]}, k == 0 ? {64{1'b1}} : 64'hFFFF_0000_FF00_00FF,
                                   pattern({n[18:0] + 19'd150, m[6:0]}, 600 + k));
                    if (m % 29 == 3)
                        push_load({n[18:0] + 19'd150, m[6:0] ^ 7'd5});
                end
            for (n = 0; n < 12; n = n + 1)
                push_load({n[18:0] + 19'd150, 7'd77});
        end
        wait_acks;
        wait_loads;
        flush_and_wait;
        fail_percent = 0;
        fail_parity  = 1'b0;
        read_back(150, 12);

        // uncorrectable sectors of lines on flash: loads rebuild them from their stripes
        $display("tb: uncorrectable sectors");
        for (n = 0; n < 12; n = n + 1) begin
            sw_pool = pool_find({fwd[150 + n][29], fwd[150 + n][12:10], fwd[150 + n][28:19], fwd[150 + n][18:13]});
            if (sw_pool >= 0 && stripe_sound(sw_pool)) begin
                pool_bad[sw_pool] = 8'b0000_0001 << (n % 8);
                for (m = 0; m < 16; m = m + 1)
                    push_load({n[18:0] + 19'd150, n[2:0], m[3:0]});
            end
        end
        wait_loads;

        // A load reads the map entry of a member of a stripe whose parity line
        // failed, and its reads of an uncorrectable sector are held until after
        // the stripe's walk has found no live line. Its rebuild must still find
        // the stripe held and use the accumulator, not the failed parity page.
        $display("tb: load held across a failed parity stripe's walk");
        hold_arm = 1'b1;
        for (n = 0; n < 7; n = n + 1)
            for (m = 0; m < 128; m = m + 1)
                push_store({n[18:0] + 19'd200, m[6:0]}, {64{1'b1}}, pattern({n[18:0] + 19'd200, m[6:0]}, 700));
        wait_acks;
        @(posedge clk) flush_req <= 1'b1;
        @(posedge clk) flush_req <= 1'b0;
        t0 = cycle;
        while (!hold_seen && cycle - t0 < 400000) @(posedge clk);
        check(hold_seen, "a parity line of the held stripe failed");
        sw_pool = -1;
        while (hold_seen && sw_pool < 0 && cycle - t0 < 400000) begin
            @(posedge clk);
            for (k = 0; k < pool_used; k = k + 1)
                if (sw_pool < 0 && !pool_parity[k] && !pool_pad[k] && pool_key[k][19] == hold_stripe[19] &&
                    pool_key[k][15:0] == hold_stripe[15:0] &&
                    {fwd[pool_lla[k]][29], fwd[pool_lla[k]][12:10], fwd[pool_lla[k]][28:19],
                     fwd[pool_lla[k]][18:13]} == pool_key[k] && fwd[pool_lla[k]][31])
                    sw_pool = k;
        end
        check(sw_pool >= 0, "a data member of the held stripe is mapped");
        if (sw_pool >= 0) begin
            // load after the member's slot is freed, so the load reads flash
            repeat (200) @(posedge clk);
            pool_bad[sw_pool] = 8'b0000_1000;
            hold_key = pool_key[sw_pool];
            hold_lla = pool_lla[sw_pool];
            for (m = 0; m < 4; m = m + 1)
                push_load({pool_lla[sw_pool][18:0], 3'd3, m[3:0]});
            wait_loads;
            check(held_reads > 0 && hold_until != 0, "flash reads of loads held past the walk's end");
            $display("tb: %0d flash reads of loads held, walk ended at cycle %0d, held until %0d", held_reads,
                     hold_until - 20000, hold_until);
            hold_key = 20'hFFFFF;
            hold_lla = 19'h7FFFF;
        end
        flush_and_wait;
        read_back(200, 7);

        flash_reset_phase;
        check(prog_failures > 0, "program failures were injected");
        check(parity_failures > 0, "parity program failures were injected");
        check(copy_starts > 0 && copy_repeats == 0, "one walk start per failed parity stripe");
        $display("tb: %0d walk starts of failed parity stripes, %0d of them again", copy_starts, copy_repeats);

        check_parity;
        $display("tb: %0d program failures, %0d of them parity lines", prog_failures, parity_failures);
        $display("tb: %0d erase commands, %0d reverse-word reads", erases, rev_reads);
        $display("tb: %0d cycles with a Closed slot still receiving stores", barrier_seen);
        $display("tb: %0d programs, %0d parity, %0d pads, %0d sector reads, %0d swaps, %0d flash loads",
                 programs, parities, pads, reads, swaps, loads_flash);
        $display("tb: longest time without progress %0d us, watch at %0d us", longest_quiet / 1000, stall_us);
        end_run;
    end

    // trace of one slot, for debugging
    integer trace_slot = -1;
    reg [2:0] trace_state = 3'd0;
    initial if (!$value$plusargs("trace_slot=%d", trace_slot)) trace_slot = -1;
    always @(posedge clk) if (trace_slot >= 0) begin
        if (dut.front.st[3*trace_slot +: 3] != trace_state)
            $display("trace %0d: state %0d -> %0d lla %0d epoch %0d count %0d", cycle, trace_state,
                     dut.front.st[3*trace_slot +: 3], dut.front.lla[19*trace_slot +: 19],
                     dut.front.epoch[trace_slot], dut.front.count[8*trace_slot +: 8]);
        trace_state <= dut.front.st[3*trace_slot +: 3];
        if (dut.bw_en && dut.bw_slot == trace_slot && dut.bw_data != 0)
            $display("trace %0d: fill beat %0d be %h", cycle, dut.bw_beat, dut.bw_be);
        if (dut.front_wr && dut.front_wr_slot == trace_slot && trace_state != 3'd1)
            $display("trace %0d: store beat %0d into state %0d", cycle, dut.front_wr_beat, trace_state);
        if (dut.rq_taken && dut.rq_fields[25:24] == 2'b10 &&
            dut.reads.fc_slot[4*dut.rq_fields[20] +: 4] == trace_slot)
            $display("trace %0d: fill read ch %0d fields %h ctx %0d", cycle, dut.rq_ch, dut.rq_fields, dut.rq_fields[20]);
        if (dut.reads.take_fill && dut.reads.fc_slot[4*dut.reads.in_fctx +: 4] == trace_slot && dut.reads.in_data != 0)
            $display("trace %0d: fill data ctx %0d sector %0d index %0d id %h", cycle,
                     dut.reads.in_fctx, dut.reads.in_sector, dut.reads.in_index, dut.reads.in_id);
        if (dut.map_rsp_valid && dut.reads.rsp_kind == 2'd2 &&
            dut.reads.fc_slot[4*dut.reads.rsp_index[0] +: 4] == trace_slot)
            $display("trace %0d: fill entry %h", cycle, dut.map_rsp_data);
    end

    // close barrier: a slot leaves Closed only with no store of it left in the pipeline
    always @(posedge clk) barrier_busy_q <= dut.front.busy;
    genvar gb;
    generate
        for (gb = 0; gb < 16 * LPD; gb = gb + 1) begin : barrier_check
            always @(posedge clk)
                if (dut.front.st[3*gb +: 3] == 3'd2 && dut.front.busy[gb])
                    barrier_seen = barrier_seen + 1;
            reg [2:0] was;
            always @(posedge clk) begin
                if (was == 3'd2 && dut.front.st[3*gb +: 3] != 3'd2)
                    check(!barrier_busy_q[gb], "slot leaves Closed with no store in flight");
                was <= dut.front.st[3*gb +: 3];
            end
        end
    endgenerate

    // a failed data line never meets a full restage queue
    always @(posedge clk)
        if (dut.sched.ev_failed)
            check(!dut.sched.rsq_full, "restage queue has room for a failed line");

    // fill bytes land only in a Filling slot
    always @(posedge clk)
        if (dut.bw_en)
            check(dut.front.st[3*dut.bw_slot +: 3] == 3'd3, "fill writes only a Filling slot");

    // No block RAM reads an address in the cycle it is written. Every RAM
    // request is registered a cycle ahead, and this checks that the write and
    // read stages chosen for it never meet on one address.
    localparam LINE_AW = $clog2(16 * LPD) + 9;
    integer hh, hq;
    always @(posedge clk) begin
        for (hh = 0; hh < 2; hh = hh + 1)
            if (|dut.banks.lw_be_q[8*hh +: 8] && dut.banks.lr_en_q[hh])
                check(dut.banks.lw_addr_q[LINE_AW*hh +: LINE_AW] != dut.banks.lr_addr_q[LINE_AW*hh +: LINE_AW],
                      "no line read of the beat being written");
        for (hq = 0; hq < 8 * LPD; hq = hq + 1)
            if (dut.banks.vw_we_q[hq] && dut.banks.vr_en_q[hq])
                check(dut.banks.vw_addr_q != dut.banks.vr_addr_q[10*hq +: 10],
                      "no byte-valid read of the entry being written");
    end
    reg        ro_q = 1'b0;
    reg [11:0] ro_addr_q;
    always @(posedge clk) begin
        if (ro_q && |dut.stripe.wr_be_q)
            check(dut.stripe.wr_addr_q != ro_addr_q, "no parity read of the accumulator beat being written");
        ro_q      <= dut.ro_en && dut.ro_grant;
        ro_addr_q <= {dut.ro_acc, dut.ro_beat};
    end

    // every byte-valid entry of a slot is rewritten before it leaves Filling
    genvar gp;
    generate
        for (gp = 0; gp < 16 * LPD; gp = gp + 1) begin : epoch_check
            reg [2:0] last_state = 3'd0;
            integer bb, stale;
            reg [16:0] entry;
            always @(posedge clk) begin
                if (last_state != 3'd4 && dut.front.st[3*gp +: 3] == 3'd4) begin
                    stale = 0;
                    for (bb = 0; bb < 512; bb = bb + 1) begin
                        entry = dut.banks.pair[gp / 2].ram.mem[{gp[0], bb[8:0]}];
                        if (entry != {dut.front.epoch[gp], 16'hFFFF})
                            stale = stale + 1;
                    end
                    check(stale == 0, "every byte-valid entry rewritten before transfer");
                    if (stale != 0 && failed < 10)
                        $display("  slot %0d lla %0d: %0d entries stale, count %0d", gp,
                                 dut.front.lla[19*gp +: 19], stale, dut.front.count[8*gp +: 8]);
                end
                last_state <= dut.front.st[3*gp +: 3];
            end
        end
    endgenerate

    // give up on a hang
    initial begin
        #400000000;
        $display("tb: timeout at cycle %0d", cycle);
        // show where the buffer stands
        $display("tb: slot states %h, stripes active %b building %b, parity sent %b passed %b",
                 dut.slot_state, dut.sched.st_active, dut.sched.st_building, dut.sched.st_par_sent,
                 dut.sched.st_par_passed);
        $display("tb: rows ok %b erasing %b, erase slots %h todo %h left %h, stage %b",
                 dut.sched.grp_ok, dut.sched.row_erasing, dut.sched.rows.es_state, dut.sched.rows.es_todo,
                 dut.sched.rows.es_left, dut.sched.stage_valid);
        $display("tb: %0d erases, %0d programs", erases, programs);
        $display("tb: need %b offer %b cand %b can_create %b starve %b draining %b walk %0d close %b/%0d older %b",
                 dut.alloc_need, dut.offer_valid, dut.sched.cand_valid, dut.sched.can_create, dut.sched.starve,
                 dut.sched.draining, dut.front.walk_state, dut.close_valid, dut.close_slot, dut.slot_older);
        $display("tb: st_seq %h die_seq %h grp_seq %h grp_page %h grp_block %h st_taken %h st_issued %h st_page %h die_out %h",
                 dut.sched.st_seq, dut.sched.die_seq, dut.sched.grp_seq, dut.sched.grp_page, dut.sched.grp_block,
                 dut.sched.st_taken, dut.sched.st_issued, dut.sched.st_page, dut.sched.die_out);
        $display("tb: t2 lla %h stage %b, slot acc %h, flush %b, stage lla %h",
                 dut.front.t2_chunk[25:7], dut.front.t2_stage, dut.slot_acc, dut.slot_flush, dut.sched.stage_lla);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "timeout");
    end

endmodule
