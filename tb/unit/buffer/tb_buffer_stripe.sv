// Stripe builder testbench: folds, read-out and clears against a model

`timescale 1ns/1ps

module tb_buffer_stripe;

    localparam ACCS = 6;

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
    integer n, a, b, cycles;

    function [127:0] random128;
        input integer dummy;
        begin
            random128 = {$urandom, $urandom, $urandom, $urandom};
        end
    endfunction

    // fold a burst of random deltas, hammering a few beats to exercise forwarding
    task fold_burst(input integer count, input integer hot);
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(negedge clk);
                ff_valid = ($urandom % 3) != 0;
                ff_acc   = $urandom % ACCS;
                ff_beat  = hot ? ($urandom % 2) : ($urandom % 512);
                ff_data  = random128(0);
                bf_valid = ($urandom % 2) != 0;
                bf_acc   = $urandom % ACCS;
                bf_beat  = hot ? ($urandom % 2) : ($urandom % 512);
                bf_data  = random128(0);
                @(posedge clk);
                if (ff_valid)
                    model[ff_acc*512 + ff_beat] = model[ff_acc*512 + ff_beat] ^ ff_data;
                if (bf_valid && bf_ready)
                    model[bf_acc*512 + bf_beat] = model[bf_acc*512 + bf_beat] ^ bf_data;
            end
            @(negedge clk);
            ff_valid = 1'b0;
            bf_valid = 1'b0;
            repeat (3) @(posedge clk);
        end
    endtask

    // read every beat of every accumulator
    task read_all;
        integer x, y, bad;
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
                    @(negedge clk);
                    if (ro_data !== model[x*512 + y])
                        bad = bad + 1;
                end
                check(bad == 0, "accumulator read-out");
            end
        end
    endtask

    initial begin
        for (n = 0; n < ACCS*512; n = n + 1)
            model[n] = 128'd0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        cycles = 0;
        while (!init_done && cycles < 2000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        check(init_done, "start-up clear ends");
        read_all;

        $display("tb_buffer_stripe: random folds");
        fold_burst(4000, 0);
        read_all;

        $display("tb_buffer_stripe: folds on two beats, back to back");
        fold_burst(3000, 1);
        read_all;

        $display("tb_buffer_stripe: clear of one accumulator while others fold");
        @(negedge clk);
        clr_start = 1'b1;
        clr_acc = 3'd2;
        @(negedge clk);
        clr_start = 1'b0;
        for (b = 0; b < 512; b = b + 1)
            model[2*512 + b] = 128'd0;
        cycles = 0;
        while (clr_busy || cycles < 2) begin
            @(negedge clk);
            ff_valid = 1'b1;
            ff_acc   = 3'd4;
            ff_beat  = $urandom % 512;
            ff_data  = random128(0);
            @(posedge clk);
            model[4*512 + ff_beat] = model[4*512 + ff_beat] ^ ff_data;
            cycles = cycles + 1;
        end
        @(negedge clk);
        ff_valid = 1'b0;
        repeat (3) @(posedge clk);
        check(cycles >= 512, "clear takes 512 cycles");
        read_all;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "stripe builder testbench failed");
        $finish;
    end

endmodule
