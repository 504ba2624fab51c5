// Victim selector testbench: one case per priority

`timescale 1ns/1ps

module tb_buffer_select;

`ifndef LPD
    localparam LPD = 1;
`else
    localparam LPD = `LPD;
`endif
    localparam SLOTS = 16 * LPD;
    localparam SW    = $clog2(SLOTS);
    localparam ACCS  = 6;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #9 clk = !clk;

    integer passed = 0;
    integer failed = 0;

    task check(input cond, input [8*48-1:0] what);
        begin
            if (cond)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    reg  [SLOTS-1:0]     open, full, older, turn, idle, stale, flush;
    reg  [8*SLOTS-1:0]   count;
    reg  [3*SLOTS-1:0]   acc;
    reg  [ACCS-1:0]      building, sidle;
    reg  [ACCS*ACCS-1:0] sold;
    reg                  need, draining, flush_all;
    wire                 close_valid;
    wire [SW-1:0]        close_slot;
    wire [ACCS-1:0]      seal;

    buffer_select #(.SLOTS(SLOTS), .SW(SW), .ACCS(ACCS), .AW(3)) dut (
        .clk(clk), .rst(rst),
        .slot_open(open), .slot_full(full), .slot_older(older), .slot_turn(turn),
        .slot_idle(idle), .slot_stale(stale), .slot_flush(flush), .slot_count(count),
        .slot_acc(acc), .stripe_building(building), .stripe_idle(sidle), .stripe_older(sold),
        .need_slot(need), .draining(draining), .flush_active(flush_all),
        .close_valid(close_valid), .close_slot(close_slot), .seal(seal)
    );

    // clear the inputs and let the old decision drain
    task clear;
        begin
            quiet;
            repeat (5) @(posedge clk);
        end
    endtask

    task quiet;
        begin
            open = 0; full = 0; older = 0; turn = 0; idle = 0; stale = 0; flush = 0;
            count = 0; acc = 0; building = 0; sidle = 0; sold = 0;
            need = 0; draining = 0; flush_all = 0;
        end
    endtask

    // stripe i older than stripe j
    task age(input integer i, input integer j);
        sold[ACCS*i + j] = 1'b1;
    endtask

    task member(input integer s, input integer a, input integer n);
        begin
            open[s] = 1'b1;
            acc[3*s +: 3] = a;
            count[8*s +: 8] = n;
        end
    endtask

    // let the inputs pass the selector's registers, then sample
    integer saw_close, saw_slot, saw_seal;
    task settle;
        integer k;
        begin
            saw_close = 0; saw_slot = -1; saw_seal = 0;
            for (k = 0; k < 6; k = k + 1) begin
                @(posedge clk);
                #1;
                if (close_valid && saw_slot < 0) begin
                    saw_close = 1;
                    saw_slot = close_slot;
                end
                saw_seal = saw_seal | seal;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reference model: the decision from one set of inputs, five cycles later

    localparam HALF = SLOTS / 2;

    function [ACCS-1:0] model_oldest(input [ACCS-1:0] set, input [ACCS*ACCS-1:0] older_of);
        integer i, j;
        begin
            for (i = 0; i < ACCS; i = i + 1) begin
                model_oldest[i] = set[i];
                for (j = 0; j < ACCS; j = j + 1)
                    if (j != i && set[j] && older_of[ACCS*j + i])
                        model_oldest[i] = 1'b0;
            end
        end
    endfunction

    // lowest set bit, or -1
    function integer lowest(input [SLOTS-1:0] v);
        integer i;
        begin
            lowest = -1;
            for (i = SLOTS - 1; i >= 0; i = i - 1)
                if (v[i]) lowest = i;
        end
    endfunction

    function integer lowest_stripe(input [ACCS-1:0] v);
        integer i;
        begin
            lowest_stripe = -1;
            for (i = ACCS - 1; i >= 0; i = i - 1)
                if (v[i]) lowest_stripe = i;
        end
    endfunction

    // expected {close valid, close slot} and seal
    reg             exp_close;
    integer         exp_slot;
    reg [ACCS-1:0]  exp_seal;
    task model_decide;
        reg [SLOTS-1:0] closable, want_full, want_flush, want_idle, in_space, idle_last;
        reg [ACCS-1:0]  has_open, has_closable, one_open, space_target, idle_target, oldest_building;
        integer         opens [0:ACCS-1];
        integer         s, a, space, idle_stripe, best, best_count, cand, fill;
        reg             starved;
        begin
            closable = open & ~older;
            for (a = 0; a < ACCS; a = a + 1) begin
                opens[a] = 0;
                has_closable[a] = 1'b0;
            end
            for (s = 0; s < SLOTS; s = s + 1) begin
                a = acc[3*s +: 3];
                if (a < ACCS) begin
                    if (open[s]) opens[a] = opens[a] + 1;
                    if (closable[s]) has_closable[a] = 1'b1;
                end
            end
            for (a = 0; a < ACCS; a = a + 1) begin
                has_open[a] = opens[a] > 0;
                one_open[a] = opens[a] == 1;
            end
            want_full  = closable & full & turn;
            want_flush = closable & (stale | flush);
            want_idle  = closable & idle;
            starved    = need && !draining;

            space_target    = model_oldest(has_closable | (building & ~has_open), sold);
            idle_target     = model_oldest(building | has_open, sold);
            oldest_building = model_oldest(building, sold);
            space       = lowest_stripe(space_target);
            idle_stripe = lowest_stripe(idle_target & one_open);
            for (s = 0; s < SLOTS; s = s + 1) begin
                in_space[s]  = closable[s] && space >= 0 && acc[3*s +: 3] == space;
                idle_last[s] = want_idle[s] && idle_stripe >= 0 && acc[3*s +: 3] == idle_stripe;
            end

            // fullest line: one candidate per slot pair, the lower slot first;
            // ties go to the lower pair
            best = -1;
            best_count = -1;
            for (s = 0; s < HALF; s = s + 1) begin
                cand = in_space[s] ? s : in_space[s + HALF] ? s + HALF : -1;
                fill = cand >= 0 ? count[8*cand +: 8] : 0;
                if (cand >= 0 && fill > best_count) begin
                    best = cand;
                    best_count = fill;
                end
            end

            exp_close = 1'b1;
            if (lowest(want_full) >= 0)
                exp_slot = lowest(want_full);
            else if (starved && best >= 0)
                exp_slot = best;
            else if (lowest(idle_last) >= 0)
                exp_slot = lowest(idle_last);
            else if (lowest(want_flush) >= 0)
                exp_slot = lowest(want_flush);
            else begin
                exp_close = 1'b0;
                exp_slot = 0;
            end
            exp_seal = (oldest_building & ~has_open & sidle) |
                       (starved ? space_target & ~has_closable : {ACCS{1'b0}}) |
                       (flush_all ? building : {ACCS{1'b0}});
        end
    endtask

    // random inputs; the odds of each flag change with every case, so that
    // every priority gets cycles where it decides
    integer odds_open, odds_full, odds_older, odds_turn, odds_idle, odds_stale, odds_flush;
    integer odds_need, odds_drain, odds_building;
    function flag(input integer odds);
        flag = ($urandom % 100) < odds;
    endfunction

    task random_odds;
        begin
            odds_open     = 20 + $urandom % 70;
            odds_full     = $urandom % 3 == 0 ? 0 : $urandom % 30;
            odds_older    = $urandom % 30;
            odds_turn     = $urandom % 50;
            odds_idle     = $urandom % 3 == 0 ? 0 : $urandom % 40;
            odds_stale    = $urandom % 2 == 0 ? 0 : $urandom % 15;
            odds_flush    = $urandom % 2 == 0 ? 0 : $urandom % 10;
            odds_need     = $urandom % 100;
            odds_drain    = $urandom % 60;
            odds_building = $urandom % 80;
        end
    endtask

    task random_inputs;
        integer s, i, j, rank [0:ACCS-1], swap, pick;
        begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                open[s]  = flag(odds_open);
                full[s]  = flag(odds_full);
                older[s] = flag(odds_older);
                turn[s]  = flag(odds_turn);
                idle[s]  = flag(odds_idle);
                stale[s] = flag(odds_stale);
                flush[s] = flag(odds_flush);
                // few stripes and few distinct counts, so ties and shared stripes are common
                acc[3*s +: 3]   = ($urandom % 20 == 0) ? 6 + $urandom % 2 : $urandom % 3 + ($urandom % 2) * ($urandom % 4);
                pick = $urandom % 4;
                count[8*s +: 8] = pick == 0 ? 8'd128 : pick == 1 ? 8'd0 : pick == 2 ? 8'd64 + $urandom % 2 : $urandom % 129;
            end
            for (i = 0; i < ACCS; i = i + 1) begin
                building[i] = flag(odds_building);
                sidle[i]    = flag(50);
                rank[i]     = i;
            end
            // stripe age: a random order, now and then an arbitrary matrix
            for (i = ACCS - 1; i > 0; i = i - 1) begin
                j = $urandom % (i + 1);
                swap = rank[i]; rank[i] = rank[j]; rank[j] = swap;
            end
            for (i = 0; i < ACCS; i = i + 1)
                for (j = 0; j < ACCS; j = j + 1)
                    sold[ACCS*i + j] = ($urandom % 10 == 0) ? flag(50) : (i != j && rank[i] < rank[j]);
            need      = flag(odds_need);
            draining  = flag(odds_drain);
            flush_all = flag(5);
        end
    endtask

    // seed the inputs and choose the random phase's length
    integer seed, seed_state, cycles, min_closes, discard;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_state = seed;
        discard = $urandom(seed_state);
        cycles = $test$plusargs("long") ? 20000 : 3000;
        min_closes = $test$plusargs("long") ? 1000 : 500;
        $display("tb_buffer_select: seed %0d, %0d random cycles", seed, cycles);

        quiet;
        repeat (3) @(posedge clk);
        rst <= 1'b0;

        // priority 1: a complete line at its die's turn
        clear;
        member(3, 0, 128); full[3] = 1; turn[3] = 1;
        member(5, 0, 128); full[5] = 1;
        settle;
        check(saw_close && saw_slot == 3, "complete line at its turn closes");

        // version rule blocks it
        clear;
        member(3, 0, 128); full[3] = 1; turn[3] = 1; older[3] = 1;
        settle;
        check(!saw_close, "older version blocks the close");

        // priority 3a: starved, nothing drains, fullest of the oldest stripe
        clear;
        building = 6'b000011; age(1, 0);
        member(2, 0, 40); member(4, 0, 90); member(6, 1, 100); member(7, 1, 20);
        need = 1;
        settle;
        check(saw_close && saw_slot == 6, "fullest line of the oldest stripe closes");

        // and waits while something drains
        draining = 1;
        repeat (5) @(posedge clk);
        settle;
        check(!saw_close, "a draining buffer makes the store wait");

        // an older unsealed stripe without Open lines is sealed instead
        clear;
        building = 6'b000110; age(2, 1); age(2, 0); age(1, 0);
        member(4, 1, 50);
        need = 1;
        settle;
        check(!saw_close && saw_seal[2], "oldest empty stripe sealed for space");

        // priority 3b: last Open member of the oldest stripe, idle
        clear;
        building = 6'b000011; age(0, 1);
        member(8, 0, 10); idle[8] = 1;
        member(9, 1, 10); idle[9] = 1; member(10, 1, 12); idle[10] = 1;
        settle;
        check(saw_close && saw_slot == 8, "idle last member closes");

        // not when it is not the last Open member
        clear;
        building = 6'b000001;
        member(8, 0, 10); idle[8] = 1; member(9, 0, 10);
        settle;
        check(!saw_close, "idle member with another Open member stays");

        // priority 4: flush interval and flush request
        clear;
        member(11, 2, 7); stale[11] = 1;
        settle;
        check(saw_close && saw_slot == 11, "flush interval closes");
        clear;
        member(12, 2, 7); flush[12] = 1;
        settle;
        check(saw_close && saw_slot == 12, "flush request closes");

        // idle oldest stripe without Open members is sealed
        clear;
        building = 6'b010000; sidle[4] = 1;
        settle;
        check(saw_seal[4], "idle oldest stripe sealed");

        // flush seals every unsealed stripe
        clear;
        building = 6'b100100; flush_all = 1;
        @(posedge clk);
        #1 flush_all = 0;
        settle;
        check(saw_seal == 6'b100100, "flush seals every open stripe");

        // random inputs every cycle against the model
        $display("tb_buffer_select: random inputs against the model");
        begin : random_run
            reg             hist_close [0:7];
            integer         hist_slot  [0:7];
            reg [ACCS-1:0]  hist_seal  [0:7];
            integer         t, bad_close, bad_seal, closes, by_rule [0:3];
            bad_close = 0;
            bad_seal  = 0;
            closes    = 0;
            for (t = 0; t < cycles; t = t + 1) begin
                @(negedge clk);
                if (t % 50 == 0)
                    random_odds;
                // hold some inputs for a few cycles, change them in most
                if (t < 5 || $urandom % 4 != 0)
                    random_inputs;
                model_decide;
                hist_close[t % 8] = exp_close;
                hist_slot[t % 8]  = exp_slot;
                hist_seal[t % 8]  = exp_seal;
                @(posedge clk);
                #1;
                if (t >= 5) begin
                    if (close_valid !== hist_close[(t - 4) % 8] ||
                        (close_valid && close_slot != hist_slot[(t - 4) % 8])) begin
                        if (bad_close < 12)
                            $display("  cycle %0d: close %b slot %0d, expected %b slot %0d", t, close_valid,
                                     close_slot, hist_close[(t - 4) % 8], hist_slot[(t - 4) % 8]);
                        bad_close = bad_close + 1;
                    end
                    if (seal !== hist_seal[(t - 4) % 8]) begin
                        if (bad_seal < 5)
                            $display("  cycle %0d: seal %b, expected %b", t, seal, hist_seal[(t - 4) % 8]);
                        bad_seal = bad_seal + 1;
                    end
                    closes = closes + close_valid;
                end
            end
            $display("  %0d cycles, %0d closes, %0d close and %0d seal mismatches", t, closes, bad_close, bad_seal);
            check(bad_close == 0, "random closes match the model");
            check(bad_seal == 0, "random seals match the model");
            check(closes > min_closes, "random inputs close lines");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "selector testbench failed");
        $finish;
    end

endmodule
