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

    initial begin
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

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "selector testbench failed");
        $finish;
    end

endmodule
