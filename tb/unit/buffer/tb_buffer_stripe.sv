// Stripe builder testbench: folds, read-out and clears against a model

`timescale 1ns/1ps

module tb_buffer_stripe;

    // the six stripe accumulators and the rebuild scratch
    localparam ACCS = 7;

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
                if (failed < 20)
                    $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    reg          ff_valid = 1'b0;
    reg  [2:0]   ff_acc;
    reg  [8:0]   ff_beat;
    reg  [127:0] ff_data;
    reg          bf_valid = 1'b0;
    reg  [2:0]   bf_acc;
    reg  [8:0]   bf_beat;
    reg  [127:0] bf_data;
    wire         bf_ready;
    reg          ro_en = 1'b0;
    reg  [2:0]   ro_acc;
    reg  [8:0]   ro_beat;
    wire [127:0] ro_data;
    wire         ro_grant;
    reg          clr_start = 1'b0;
    reg  [2:0]   clr_acc;
    wire         clr_busy;
    wire         init_done;
    wire [ACCS-1:0] acc_busy;

    buffer_stripe #(.ACCS(ACCS), .AW(3)) dut (
        .clk(clk), .rst(rst), .init_done(init_done),
        .ff_valid(ff_valid), .ff_acc(ff_acc), .ff_beat(ff_beat), .ff_data(ff_data),
        .bf_valid(bf_valid), .bf_acc(bf_acc), .bf_beat(bf_beat), .bf_data(bf_data),
        .bf_ready(bf_ready),
        .ro_en(ro_en), .ro_acc(ro_acc), .ro_beat(ro_beat), .ro_grant(ro_grant), .ro_data(ro_data),
        .clr_start(clr_start), .clr_acc(clr_acc), .clr_busy(clr_busy),
        .acc_busy(acc_busy)
    );

    reg [127:0] model [0:ACCS*512-1];
    integer n, b, cycles, bad;

    function [127:0] random128;
        input integer dummy;
        begin
            random128 = {$urandom, $urandom, $urandom, $urandom};
        end
    endfunction

    // random accumulator other than the one given
    function [2:0] other_acc;
        input integer skip;
        integer pick;
        begin
            pick = $urandom % (ACCS - 1);
            other_acc = pick >= skip ? pick + 1 : pick;
        end
    endfunction

    // Read-out checks run against the model of an accumulator that no fold of
    // the same phase touches. A read of a beat with a fold in flight is not
    // ordered by the builder, and the scheduler never issues one.
    reg  [2:0]   ro_q1_acc, ro_q2_acc, ro_q3_acc;
    reg  [8:0]   ro_q1_beat, ro_q2_beat, ro_q3_beat;
    reg          ro_q1, ro_q2, ro_q3;
    integer      ro_checks = 0, ro_bad = 0;
    always @(posedge clk) begin
        if (ro_q3) begin
            ro_checks = ro_checks + 1;
            if (ro_data !== model[ro_q3_acc*512 + ro_q3_beat]) begin
                if (ro_bad < 3)
                    $display("  read-out of accumulator %0d beat %0d: %h, expected %h", ro_q3_acc, ro_q3_beat,
                             ro_data, model[ro_q3_acc*512 + ro_q3_beat]);
                ro_bad = ro_bad + 1;
            end
        end
        ro_q3      <= ro_q2;
        ro_q3_acc  <= ro_q2_acc;
        ro_q3_beat <= ro_q2_beat;
        ro_q2      <= ro_q1;
        ro_q2_acc  <= ro_q1_acc;
        ro_q2_beat <= ro_q1_beat;
        ro_q1      <= ro_en && ro_grant;
        ro_q1_acc  <= ro_acc;
        ro_q1_beat <= ro_beat;
    end
    initial begin
        ro_q1 = 1'b0;
        ro_q2 = 1'b0;
        ro_q3 = 1'b0;
    end

    // One cycle of stimulus. A fold source is active with the given odds in
    // percent, on any accumulator but skip (skip = ACCS folds anywhere), on two
    // beats when hot. Read-outs go to the accumulator quiet, if below ACCS.
    task step(input integer ff_odds, input integer bf_odds, input integer skip,
              input integer hot, input integer quiet);
        begin
            @(negedge clk);
            ff_valid = ($urandom % 100) < ff_odds;
            ff_acc   = skip < ACCS ? other_acc(skip) : $urandom % ACCS;
            ff_beat  = hot ? ($urandom % 2) : ($urandom % 512);
            ff_data  = random128(0);
            bf_valid = ($urandom % 100) < bf_odds;
            bf_acc   = skip < ACCS ? other_acc(skip) : $urandom % ACCS;
            bf_beat  = hot ? ($urandom % 2) : ($urandom % 512);
            bf_data  = random128(0);
            if (quiet < ACCS) begin
                while (ff_valid && ff_acc == quiet)
                    ff_acc = other_acc(skip < ACCS ? skip : quiet);
                while (bf_valid && bf_acc == quiet)
                    bf_acc = other_acc(skip < ACCS ? skip : quiet);
            end
            ro_en    = quiet < ACCS && ($urandom % 2) != 0;
            ro_acc   = quiet;
            ro_beat  = $urandom % 512;
            @(posedge clk);
            if (ff_valid)
                model[ff_acc*512 + ff_beat] = model[ff_acc*512 + ff_beat] ^ ff_data;
            if (bf_valid && bf_ready)
                model[bf_acc*512 + bf_beat] = model[bf_acc*512 + bf_beat] ^ bf_data;
            #1;
        end
    endtask

    task idle_inputs;
        begin
            @(negedge clk);
            ff_valid = 1'b0;
            bf_valid = 1'b0;
            ro_en    = 1'b0;
            repeat (4) @(posedge clk);
        end
    endtask

    task fold_burst(input integer count, input integer hot);
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                step(67, 50, ACCS, hot, ACCS);
            idle_inputs;
        end
    endtask

    // read every beat of every accumulator
    task read_all;
        integer x, y;
        begin
            for (x = 0; x < ACCS; x = x + 1) begin
                bad = 0;
                for (y = 0; y < 512; y = y + 1) begin
                    @(negedge clk);
                    ro_en = 1'b1;
                    ro_acc = x;
                    ro_beat = y;
                    @(negedge clk);
                    ro_en = 1'b0;
                    if (!ro_grant)
                        bad = bad + 1;
                    // the read is registered, so data comes three cycles after the grant
                    @(negedge clk);
                    @(negedge clk);
                    if (ro_data !== model[x*512 + y]) begin
                        if (bad < 3) $display("  accumulator %0d beat %0d: %h, expected %h", x, y, ro_data, model[x*512 + y]);
                        bad = bad + 1;
                    end
                end
                check(bad == 0, "accumulator read-out");
            end
        end
    endtask

    task start_clear(input integer k);
        begin
            @(negedge clk);
            clr_start = 1'b1;
            clr_acc = k;
            @(negedge clk);
            clr_start = 1'b0;
            for (b = 0; b < 512; b = b + 1)
                model[k*512 + b] = 128'd0;
        end
    endtask

    // count the read-outs of one phase, then check them
    task count_read_outs;
        begin
            ro_checks = 0;
            ro_bad = 0;
        end
    endtask

    task read_outs(input [8*48-1:0] what);
        begin
            if (ro_checks == 0 || ro_bad != 0)
                $display("  %0d read-outs, %0d wrong", ro_checks, ro_bad);
            check(ro_checks > 0 && ro_bad == 0, what);
        end
    endtask

    initial begin
        for (n = 0; n < ACCS*512; n = n + 1)
            model[n] = 128'd0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;

        $display("tb_buffer_stripe: start-up clear");
        cycles = 0;
        bad = 0;
        while (!init_done && cycles < ACCS*512 + 100) begin
            @(posedge clk);
            cycles = cycles + 1;
            if (bf_ready && !init_done)
                bad = bad + 1;
        end
        check(bad == 0, "no back fold before the clear ends");
        check(init_done, "start-up clear ends");
        check(cycles >= ACCS*512, "start-up clear writes every beat");
        read_all;

        $display("tb_buffer_stripe: random folds");
        fold_burst(4000, 0);
        read_all;

        $display("tb_buffer_stripe: folds on two beats, back to back");
        fold_burst(3000, 1);
        read_all;

        // A clear takes the write port in cycles without a fold write, so
        // with folds in two of three cycles it needs about three times 512.
        $display("tb_buffer_stripe: clear of one accumulator while others fold");
        count_read_outs;
        start_clear(2);
        cycles = 0;
        while (clr_busy && cycles < 4000) begin
            step(40, 40, 2, cycles % 64 < 32, 5);
            cycles = cycles + 1;
        end
        $display("  clear took %0d cycles", cycles);
        check(!clr_busy, "clear ends under folds");
        check(cycles >= 512, "clear takes at least 512 cycles");
        idle_inputs;
        read_outs("read-out of a third accumulator during a clear");
        read_all;

        $display("tb_buffer_stripe: clear with no free write cycle waits");
        start_clear(3);
        for (n = 0; n < 600; n = n + 1) begin
            @(negedge clk);
            ff_valid = 1'b1;
            ff_acc   = 3'd1;
            ff_beat  = n % 512;
            ff_data  = random128(0);
            @(posedge clk);
            model[512 + ff_beat] = model[512 + ff_beat] ^ ff_data;
        end
        check(clr_busy, "clear waits while every cycle folds");
        cycles = 0;
        while (clr_busy && cycles < 600) begin
            step(0, 0, 3, 0, ACCS);
            cycles = cycles + 1;
        end
        check(!clr_busy && cycles <= 514, "clear ends once the folds stop");
        idle_inputs;
        read_all;

        // Folds into the accumulator under clear are dropped, and it reads as
        // zero at the end. The first clear starts under three folds into its
        // first beats, and a fold every other cycle leaves the last one in
        // flight as the clear ends.
        $display("tb_buffer_stripe: folds into the accumulator being cleared");
        for (n = 0; n < 3; n = n + 1) begin
            @(negedge clk);
            ff_valid  = 1'b1;
            ff_acc    = 3'd4;
            ff_beat   = n;
            ff_data   = random128(0);
            clr_start = n == 0;
            clr_acc   = 3'd4;
            @(posedge clk);
        end
        @(negedge clk);
        ff_valid  = 1'b0;
        clr_start = 1'b0;
        for (b = 0; b < 512; b = b + 1)
            model[4*512 + b] = 128'd0;
        cycles = 0;
        while (clr_busy && cycles < 4000) begin
            @(negedge clk);
            ff_valid = cycles % 2 == 0;
            ff_acc   = 3'd4;
            ff_beat  = ($urandom % 3 == 0) ? 9'd511 : 9'd0;
            ff_data  = random128(0);
            @(posedge clk);
            #1;
            cycles = cycles + 1;
        end
        check(!clr_busy, "clear ends under folds into it");

        // fold into it at once, on the beat of the dropped folds in flight
        for (n = 0; n < 4; n = n + 1) begin
            @(negedge clk);
            ff_valid = 1'b1;
            ff_acc   = 3'd4;
            ff_beat  = 9'd0;
            ff_data  = random128(0);
            @(posedge clk);
            model[4*512] = model[4*512] ^ ff_data;
        end
        idle_inputs;
        read_all;

        start_clear(4);
        cycles = 0;
        while (clr_busy && cycles < 4000) begin
            @(negedge clk);
            ff_valid = ($urandom % 2) != 0;
            ff_acc   = ($urandom % 2) ? 3'd4 : 3'd0;
            ff_beat  = ($urandom % 4) ? ($urandom % 2) : 9'd511;
            ff_data  = random128(0);
            bf_valid = ($urandom % 2) != 0;
            bf_acc   = 3'd4;
            bf_beat  = $urandom % 512;
            bf_data  = random128(0);
            @(posedge clk);
            if (ff_valid && ff_acc != 3'd4)
                model[ff_beat] = model[ff_beat] ^ ff_data;
            #1;
            cycles = cycles + 1;
        end
        check(!clr_busy, "clear ends under folds into it and others");

        // fold into it again at once, on the same beats, to catch a stale forward
        for (n = 0; n < 200; n = n + 1) begin
            @(negedge clk);
            ff_valid = ($urandom % 4) != 0;
            ff_acc   = 3'd4;
            ff_beat  = ($urandom % 2) ? ($urandom % 2) : 9'd511;
            ff_data  = random128(0);
            bf_valid = 1'b0;
            @(posedge clk);
            if (ff_valid)
                model[4*512 + ff_beat] = model[4*512 + ff_beat] ^ ff_data;
        end
        idle_inputs;
        read_all;

        $display("tb_buffer_stripe: back-to-back clears of every accumulator");
        count_read_outs;
        for (n = 0; n < ACCS; n = n + 1) begin
            idle_inputs;
            start_clear(n);
            cycles = 0;
            while (clr_busy && cycles < 4000) begin
                step(30, 30, n, 0, n == 0 ? 1 : 0);
                cycles = cycles + 1;
            end
            check(!clr_busy, "clear ends");
        end
        idle_inputs;
        read_outs("read-out during the clears");
        read_all;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "stripe builder testbench failed");
        $finish;
    end

endmodule
