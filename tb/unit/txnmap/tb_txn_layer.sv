// Transaction layer testbench

`timescale 1ns/1ps

module tb_txn_layer;

    localparam CHUNKS   = 48;
    localparam REQUESTS = 3000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #9 clk = !clk;

    integer seed = 1;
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

    function [25:0] chunk_of(input integer index);
        chunk_of = {20'hA5C3E, 6'd0} + index * 3;
    endfunction

    function integer index_of(input [25:0] chunk);
        index_of = (chunk - {20'hA5C3E, 6'd0}) / 3;
    endfunction

    // DUT ports
    reg          ing_valid = 1'b0;
    reg  [143:0] ing_beat;
    wire         ing_pop;
    wire         req_done;
    wire         rsp_valid;
    reg          rsp_ready;
    wire [127:0] rsp_data;
    wire         rsp_last;
    wire [4:0]   rsp_tag;
    wire [7:0]   rsp_status;
    wire [25:0]  rsp_chunk;
    wire         req_valid;
    reg          req_ready;
    wire         req_op;
    wire [25:0]  req_chunk;
    wire [4:0]   req_tag;
    wire [1:0]   req_beat;
    wire [127:0] req_data;
    wire [15:0]  req_mask;
    wire         req_last;
    reg          store_ack;
    reg          snap_valid;
    reg  [4:0]   snap_tag;
    reg  [1:0]   snap_beat;
    reg  [127:0] snap_data;
    reg  [15:0]  snap_bytes;
    wire         fr_valid;
    reg          fr_ready;
    wire [25:0]  fr_chunk;
    wire [4:0]   fr_tag;
    reg          frd_valid;
    reg  [4:0]   frd_tag;
    reg  [1:0]   frd_beat;
    reg  [127:0] frd_data;
    reg  [1:0]   frd_status;
    reg          frd_last;

    txn_layer dut (
        .clk(clk), .rst(rst),
        .ing_valid(ing_valid), .ing_beat(ing_beat), .ing_pop(ing_pop), .req_done(req_done),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .rsp_tag(rsp_tag), .rsp_status(rsp_status), .rsp_chunk(rsp_chunk),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_chunk(req_chunk),
        .req_tag(req_tag), .req_beat(req_beat), .req_data(req_data), .req_mask(req_mask),
        .req_last(req_last), .store_ack(store_ack),
        .snap_valid(snap_valid), .snap_tag(snap_tag), .snap_beat(snap_beat), .snap_data(snap_data),
        .snap_bytes(snap_bytes),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_chunk(fr_chunk), .fr_tag(fr_tag),
        .frd_valid(frd_valid), .frd_tag(frd_tag), .frd_beat(frd_beat), .frd_data(frd_data),
        .frd_status(frd_status), .frd_last(frd_last)
    );

    // Request list, as sent on the link
    reg  [1:0]   r_type  [0:REQUESTS-1];
    reg  [25:0]  r_chunk [0:REQUESTS-1];
    reg  [4:0]   r_tag   [0:REQUESTS-1];
    reg  [63:0]  r_mask  [0:REQUESTS-1];
    reg  [511:0] r_data  [0:REQUESTS-1];
    integer      r_count;

    // Ingress beat queue
    reg  [143:0] iq [0:16383];
    integer      iq_head, iq_tail;

    task add_request(input [1:0] kind, input integer index, input [4:0] tag, input [63:0] mask,
                     input [511:0] data);
        integer b;
        reg [25:0] ch;
        begin
            ch = chunk_of(index);
            r_type[r_count]  = kind;
            r_chunk[r_count] = ch;
            r_tag[r_count]   = tag;
            r_mask[r_count]  = (kind == 2'd0) ? {64{1'b1}} : mask;
            r_data[r_count]  = data;
            r_count = r_count + 1;
            if (kind == 2'd2) begin
                iq[iq_tail] = {1'b1, 1'b1, 2'd2, 12'd0, 91'd0, tag, 6'd0, ch};
                iq_tail = iq_tail + 1;
            end else begin
                for (b = 0; b < 4; b = b + 1) begin
                    iq[iq_tail] = {b == 0, (b == 3) && (kind == 2'd0), kind,
                                   (b == 0) ? ch[25:14] : (b == 1) ? ch[13:2] : (b == 2) ? {10'd0, ch[1:0]} : 12'd0,
                                   data[128*b +: 128]};
                    iq_tail = iq_tail + 1;
                end
                if (kind == 2'd1) begin
                    iq[iq_tail] = {1'b0, 1'b1, 2'd1, 12'd0, 64'd0, mask};
                    iq_tail = iq_tail + 1;
                end
            end
        end
    endtask

    function [511:0] random_line(input integer dummy);
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                random_line[32*k +: 32] = $random(seed);
        end
    endfunction

    // Buffer and flash contents of the model
    reg  [511:0] buf_data [0:CHUNKS-1];
    reg  [63:0]  buf_valid [0:CHUNKS-1];
    reg  [511:0] flash [0:CHUNKS-1];

    function [511:0] merge(input [511:0] over, input [63:0] valid, input [511:0] under);
        integer k;
        begin
            for (k = 0; k < 64; k = k + 1)
                merge[8*k +: 8] = valid[k] ? over[8*k +: 8] : under[8*k +: 8];
        end
    endfunction

    // Expected responses per tag, in order
    reg  [511:0] exp_data   [0:32*16-1];
    reg  [25:0]  exp_chunk  [0:32*16-1];
    reg          exp_lost   [0:32*16-1];
    integer      exp_head   [0:31];
    integer      exp_tail   [0:31];

    // Per-load state of the buffer model
    reg  [511:0] load_flash [0:31];
    reg  [25:0]  load_chunk [0:31];
    reg          load_lost  [0:31];
    reg          load_read  [0:31];

    // Snapshot beat queue
    reg  [150:0] sq [0:4095];
    integer      sq_head, sq_tail;

    // Flash read queue
    reg  [4:0]   fq [0:63];
    integer      fq_count;
    integer      frd_active, frd_left, frd_delay;
    reg  [4:0]   frd_cur;
    reg  [3:0]   frd_sent;

    // Completion order check
    reg          c_load [0:8191];
    reg          c_ok   [0:8191];
    integer      c_head, c_tail;
    integer      pending_acks;
    integer      acked_stores;
    integer      done_count;

    // Response beat collection
    reg  [511:0] rsp_line;
    integer      rsp_beats;
    integer      responses;
    integer      loads_sent;
    integer      next_req;
    integer      store_beats;
    reg  [511:0] store_line;

    integer      i, j, k;
    integer      index;
    integer      cycle;
    integer      stall_pct;
    integer      flash_wait;

    task model_reset;
        begin
            for (i = 0; i < CHUNKS; i = i + 1) begin
                buf_valid[i] = 64'd0;
                buf_data[i]  = 512'd0;
                flash[i]     = 512'd0;
            end
            for (i = 0; i < 32; i = i + 1) begin
                exp_head[i]  = 0;
                exp_tail[i]  = 0;
                load_read[i] = 1'b0;
            end
            iq_head = 0; iq_tail = 0;
            sq_head = 0; sq_tail = 0;
            fq_count = 0;
            frd_active = 0; frd_left = 0; frd_delay = 0;
            c_head = 0; c_tail = 0;
            pending_acks = 0; acked_stores = 0; done_count = 0;
            rsp_beats = 0; responses = 0; loads_sent = 0;
            next_req = 0; r_count = 0; store_beats = 0;
        end
    endtask

    task make_requests(input integer count);
        integer n, kind, index;
        reg [63:0] mask;
        begin
            for (n = 0; n < count; n = n + 1) begin
                kind  = $unsigned($random(seed)) % 10;
                index = $unsigned($random(seed)) % CHUNKS;
                mask  = {$random(seed), $random(seed)};
                if (($unsigned($random(seed)) % 4) == 0)
                    mask = mask & {$random(seed), $random(seed)};
                if (kind < 4)
                    add_request(2'd0, index, 5'd0, 64'd0, random_line(0));
                else if (kind < 6)
                    add_request(2'd1, index, 5'd0, mask, random_line(0));
                else
                    add_request(2'd2, index, $unsigned($random(seed)) % 32, 64'd0, 512'd0);
            end
        end
    endtask

    // Drive the link, buffer and flash sides of the DUT
    always @(posedge clk) begin
        cycle = cycle + 1;
        // ingress head, first word falls through, never withdrawn
        if (rst)
            check(!ing_pop, "no pop in reset");
        if (ing_valid && ing_pop)
            iq_head = iq_head + 1;
        if (!(ing_valid && !ing_pop))
            ing_valid <= (iq_head < iq_tail) && ($unsigned($random(seed)) % 100) >= stall_pct / 2;
        ing_beat <= iq[iq_head];

        if (rst) begin
            req_ready  <= 1'b0;
            rsp_ready  <= 1'b0;
            fr_ready   <= 1'b0;
            store_ack  <= 1'b0;
            snap_valid <= 1'b0;
            frd_valid  <= 1'b0;
        end else begin
            // request port
            if (req_valid && req_ready) begin
                check(next_req < r_count, "request beyond the list");
                check(req_op == (r_type[next_req] == 2'd2) && req_chunk == r_chunk[next_req],
                      "request op or chunk");
                if (req_op) begin
                    check(req_tag == r_tag[next_req] && req_last, "load tag or last");
                    index = index_of(req_chunk);
                    load_chunk[req_tag] = req_chunk;
                    load_flash[req_tag] = flash[index];
                    load_lost[req_tag]  = ((&buf_valid[index]) == 1'b0) && (($unsigned($random(seed)) % 16) == 0);
                    load_read[req_tag]  = 1'b0;
                    j = req_tag * 16 + (exp_tail[req_tag] % 16);
                    exp_data[j]  = merge(buf_data[index], buf_valid[index], flash[index]);
                    exp_chunk[j] = req_chunk;
                    exp_lost[j]  = load_lost[req_tag];
                    exp_tail[req_tag] = exp_tail[req_tag] + 1;
                    for (k = 0; k < 4; k = k + 1) begin
                        sq[sq_tail % 4096] = {req_tag, k[1:0], buf_valid[index][16*k +: 16],
                                               buf_data[index][128*k +: 128]};
                        sq_tail = sq_tail + 1;
                    end
                    c_load[c_tail % 8192] = 1'b1;
                    c_ok[c_tail % 8192]   = 1'b1;
                    c_tail = c_tail + 1;
                    loads_sent = loads_sent + 1;
                    next_req = next_req + 1;
                end else begin
                    check(req_beat == store_beats[1:0] && req_last == (store_beats == 3), "store beat order");
                    check(req_data == r_data[next_req][128*store_beats +: 128], "store data");
                    check(req_mask == r_mask[next_req][16*store_beats +: 16], "store mask");
                    store_beats = store_beats + 1;
                    if (req_last) begin
                        index = index_of(req_chunk);
                        buf_data[index]  = merge(r_data[next_req], r_mask[next_req], buf_data[index]);
                        buf_valid[index] = buf_valid[index] | r_mask[next_req];
                        pending_acks = pending_acks + 1;
                        c_load[c_tail % 8192] = 1'b0;
                        c_ok[c_tail % 8192]   = 1'b0;
                        c_tail = c_tail + 1;
                        store_beats = 0;
                        next_req = next_req + 1;
                    end
                end
            end
            req_ready <= ($unsigned($random(seed)) % 100) >= stall_pct;

            // store acknowledgements, in order
            store_ack <= 1'b0;
            if (pending_acks > 0 && ($unsigned($random(seed)) % 3) == 0) begin
                store_ack <= 1'b1;
                pending_acks = pending_acks - 1;
                for (k = c_head; k < c_tail; k = k + 1)
                    if (!c_load[k % 8192] && !c_ok[k % 8192]) begin
                        c_ok[k % 8192] = 1'b1;
                        k = c_tail;
                    end
            end

            // completions in order
            if (req_done) begin
                check(c_head < c_tail && c_ok[c_head % 8192], "req_done out of order");
                c_head = c_head + 1;
                done_count = done_count + 1;
            end

            // evict a chunk to flash now and then
            if (($unsigned($random(seed)) % 8) == 0) begin
                index = $unsigned($random(seed)) % CHUNKS;
                flash[index]     = merge(buf_data[index], buf_valid[index], flash[index]);
                buf_valid[index] = 64'd0;
            end

            // snapshot beats, with gaps
            snap_valid <= 1'b0;
            if (sq_head < sq_tail && ($unsigned($random(seed)) % 100) >= stall_pct / 3) begin
                snap_valid <= 1'b1;
                {snap_tag, snap_beat, snap_bytes, snap_data} <= sq[sq_head % 4096];
                sq_head = sq_head + 1;
            end

            // flash read requests
            if (fr_valid && fr_ready) begin
                check(fr_chunk == load_chunk[fr_tag] && !load_read[fr_tag], "flash read chunk");
                load_read[fr_tag] = 1'b1;
                fq[fq_count] = fr_tag;
                fq_count = fq_count + 1;
            end
            fr_ready <= ($unsigned($random(seed)) % 100) >= stall_pct;

            // flash read data, any order of tags
            frd_valid <= 1'b0;
            if (frd_active) begin
                if (frd_delay > 0)
                    frd_delay = frd_delay - 1;
                else begin
                    // send beats 0 to 2 in a random order, then beat 3 with last
                    k = $unsigned($random(seed)) % 4;
                    while (frd_sent[k] || (k == 3 && frd_sent[2:0] != 3'b111))
                        k = (k + 1) % 4;
                    frd_sent[k] = 1'b1;
                    frd_valid  <= 1'b1;
                    frd_tag    <= frd_cur;
                    frd_beat   <= k[1:0];
                    frd_data   <= load_lost[frd_cur] ? {4{32'hDEAD_BEEF}} : load_flash[frd_cur][128*k +: 128];
                    frd_status <= load_lost[frd_cur] ? 2'd2 : {1'b0, k[0]};
                    frd_last   <= (k == 3);
                    if (k == 3)
                        frd_active = 0;
                    else if (($unsigned($random(seed)) % 4) == 0)
                        frd_delay = 1;
                end
            end else if (fq_count > 0 && ($unsigned($random(seed)) % 100) >= stall_pct) begin
                j = $unsigned($random(seed)) % fq_count;
                frd_cur = fq[j];
                for (k = j; k < fq_count - 1; k = k + 1)
                    fq[k] = fq[k + 1];
                fq_count = fq_count - 1;
                frd_sent = 4'd0;
                frd_active = 1;
                frd_delay = $unsigned($random(seed)) % flash_wait;
            end

            // load responses
            if (rsp_valid && rsp_ready) begin
                rsp_line[128*rsp_beats +: 128] = rsp_data;
                check(rsp_last == (rsp_beats == 3), "response last");
                rsp_beats = rsp_beats + 1;
                if (rsp_last) begin
                    j = rsp_tag * 16 + (exp_head[rsp_tag] % 16);
                    check(exp_head[rsp_tag] < exp_tail[rsp_tag], "unexpected response");
                    check(rsp_chunk == exp_chunk[j], "response chunk");
                    check(rsp_status == {7'd0, exp_lost[j]}, "response status");
                    if (!exp_lost[j])
                        check(rsp_line == exp_data[j], "response data");
                    exp_head[rsp_tag] = exp_head[rsp_tag] + 1;
                    rsp_beats = 0;
                    responses = responses + 1;
                end
            end
            rsp_ready <= ($unsigned($random(seed)) % 100) >= stall_pct;
        end
    end

    // Check that a response beat holds while it waits
    reg         was_waiting;
    reg [127:0] held_data;
    reg [4:0]   held_tag;
    always @(posedge clk) begin
        if (!rst && was_waiting)
            check(rsp_valid && rsp_data == held_data && rsp_tag == held_tag, "response held");
        was_waiting <= !rst && rsp_valid && !rsp_ready;
        held_data   <= rsp_data;
        held_tag    <= rsp_tag;
    end

    integer outstanding;
    integer max_outstanding;
    always @(posedge clk) begin
        outstanding = loads_sent - responses;
        if (outstanding > max_outstanding)
            max_outstanding = outstanding;
    end

    task run_until_drained(input integer limit);
        integer t;
        begin
            t = 0;
            while (t < limit && !(next_req == r_count && responses == loads_sent && c_head == c_tail
                                  && rsp_beats == 0)) begin
                @(posedge clk);
                t = t + 1;
            end
            check(t < limit, "traffic drained");
        end
    endtask

    // Fail once no ingress beat is taken, no request is done and no response
    // beat leaves for stall_us of simulated time (+stall_us).
    integer stall_us = 200;
    time    last_progress = 0;
    always @(posedge clk)
        if (ing_pop || req_done || (rsp_valid && rsp_ready))
            last_progress = $time;

    initial begin
        if ($value$plusargs("stall_us=%d", stall_us))
            $display("progress watch: %0d us", stall_us);
        forever begin
            #1000;
            if ($time - last_progress > stall_us * 1000) begin
                $display("FAIL %0t no ingress beat taken, no request done and no response beat for %0d us",
                         $time, stall_us);
                $display("  requests done %0d of %0d, loads answered %0d of %0d", done_count, r_count, responses,
                         loads_sent);
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1, "transaction layer made no progress");
            end
        end
    end

    integer phase_cycles;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        cycle = 0;
        flash_wait = 6;
        max_outstanding = 0;
        was_waiting = 1'b0;
        model_reset;

        // fast traffic, no stalls
        $display("phase 1: %0d requests without stalls", REQUESTS / 3);
        stall_pct = 0;
        make_requests(REQUESTS / 3);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        phase_cycles = cycle;
        run_until_drained(200000);
        $display("  %0d loads, %0d requests done in %0d cycles, %0d loads outstanding at most",
                 loads_sent, done_count, cycle - phase_cycles, max_outstanding);
        check(done_count == r_count, "every request completed");

        // random stalls everywhere
        $display("phase 2: %0d requests with stalls", REQUESTS / 3);
        stall_pct = 40;
        make_requests(REQUESTS / 3);
        run_until_drained(400000);
        $display("  %0d loads answered, %0d requests completed", responses, done_count);
        check(done_count == r_count, "every request completed");

        // reset in mid-traffic, then a request in the first cycle after it
        $display("phase 3: reset in mid-traffic");
        make_requests(200);
        repeat (300) @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        model_reset;
        make_requests(REQUESTS / 3);
        @(posedge clk);
        rst <= 1'b0;
        run_until_drained(400000);
        $display("  %0d loads answered, %0d requests completed after the reset", responses, done_count);
        check(done_count == r_count, "every request completed after reset");

        // slow flash, so the load table fills
        $display("phase 4: loads against slow flash reads");
        model_reset;
        stall_pct = 0;
        flash_wait = 400;
        max_outstanding = 0;
        for (i = 0; i < 400; i = i + 1)
            add_request(2'd2, $unsigned($random(seed)) % CHUNKS, i % 32, 64'd0, 512'd0);
        run_until_drained(400000);
        $display("  %0d loads answered, %0d outstanding at most", responses, max_outstanding);
        check(max_outstanding == 32, "load table fills to 32");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
