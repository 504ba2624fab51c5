// SDRAM model self-test
`timescale 1ns/1ps

module sdram_model_test;

    reg         clk = 1'b0;
    reg         cke = 1'b1;
    reg         cs_n = 1'b1;
    reg         early_cs_n = 1'b1;
    reg         ras_n = 1'b1;
    reg         cas_n = 1'b1;
    reg         we_n = 1'b1;
    reg  [1:0]  ba = 2'd0;
    reg  [11:0] a = 12'd0;
    reg  [3:0]  dqm = 4'h0;
    reg  [31:0] dq_drive = 32'h0;
    reg         dq_oe = 1'b0;
    wire [31:0] dq;

    assign dq = dq_oe ? dq_drive : 32'hzzzz_zzzz;

    always #5 clk = ~clk;

    sdram_model #(.ROW_POOL(16)) sdram (
        .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq));

    // second device that sees a command inside its power-up wait
    sdram_model #(.ROW_POOL(4)) early (
        .clk(clk), .cke(cke), .cs_n(early_cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq());

    integer passed = 0;
    integer failed = 0;
    integer previous;
    reg [31:0] value;

    task expect_true(input reg condition, input string name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("%t pass: %s", $realtime, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL: %s", $realtime, name);
            end
        end
    endtask

    // Present a command at the falling edge, so it is centred on the rising edge
    reg to_early = 1'b0;

    task issue(input [2:0] rcw, input [1:0] bank, input [11:0] address);
        begin
            @(negedge clk);
            if (to_early)
                early_cs_n = 1'b0;
            else
                cs_n = 1'b0;
            {ras_n, cas_n, we_n} = rcw;
            ba = bank;
            a = address;
        end
    endtask

    task nop(input integer cycles);
        integer n;
        for (n = 0; n < cycles; n = n + 1) begin
            @(negedge clk);
            cs_n = 1'b1;
            early_cs_n = 1'b1;
            {ras_n, cas_n, we_n} = 3'b111;
            dq_oe = 1'b0;
            dqm = 4'h0;
        end
    endtask

    task write_word(input [1:0] bank, input [8:0] column, input [31:0] value, input [3:0] mask);
        begin
            issue(3'b100, bank, {3'b000, column});
            dq_oe = 1'b1;
            dq_drive = value;
            dqm = mask;
        end
    endtask

    // Read one word: sample at the third rising edge after the READ
    task read_word(input [1:0] bank, input [8:0] column, output [31:0] value);
        begin
            issue(3'b101, bank, {3'b000, column});
            nop(1);
            @(posedge clk);
            @(posedge clk);
            @(posedge clk);
            #0.1;
            value = dq;
        end
    endtask

    task initialize;
        begin
            nop(10010);
            issue(3'b010, 2'd0, 12'h400);
            nop(2);
            issue(3'b001, 2'd0, 12'h000);
            nop(6);
            issue(3'b001, 2'd0, 12'h000);
            nop(6);
            issue(3'b000, 2'd0, 12'h030);
            nop(2);
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);

        // command to the second device inside its wait
        nop(5000);
        to_early = 1'b1;
        issue(3'b010, 2'd0, 12'h400);
        nop(1);
        to_early = 1'b0;
        expect_true(early.command_errors == 1, "command within the power-up wait flagged");

        initialize;
        expect_true(sdram.init_done == 1'b1, "initialization sequence accepted");

        // write with byte masks, read back at CAS latency 3
        issue(3'b011, 2'd1, 12'd77);
        nop(1);
        write_word(2'd1, 9'd5, 32'h1122_3344, 4'h0);
        write_word(2'd1, 9'd6, 32'hAABB_CCDD, 4'h0);
        write_word(2'd1, 9'd6, 32'h5566_7788, 4'h5);
        nop(2);
        read_word(2'd1, 9'd5, value);
        expect_true(value == 32'h1122_3344, $sformatf("word 5 reads %h", value));
        read_word(2'd1, 9'd6, value);
        expect_true(value == 32'h55BB_77DD, $sformatf("masked word 6 reads %h", value));
        nop(3);
        issue(3'b010, 2'd1, 12'h000);
        nop(2);
        issue(3'b001, 2'd0, 12'h000);
        nop(6);
        expect_true(sdram.errors(1'b0) == 0, $sformatf("no model errors in legal traffic (%0d)", sdram.errors(1'b0)));

        // each check seen to fail once
        previous = sdram.timing_errors;
        issue(3'b011, 2'd2, 12'd3);
        issue(3'b101, 2'd2, 12'd0);
        nop(3);
        expect_true(sdram.timing_errors == previous + 1, "tRCD of one cycle flagged");

        issue(3'b010, 2'd2, 12'h000);
        nop(8);

        previous = sdram.timing_errors;
        issue(3'b011, 2'd2, 12'd3);
        issue(3'b010, 2'd2, 12'h000);
        nop(1);
        expect_true(sdram.timing_errors == previous + 1, "tRAS of 10 ns flagged");
        nop(6);

        issue(3'b011, 2'd2, 12'd3);
        nop(8);
        issue(3'b010, 2'd2, 12'h000);
        previous = sdram.timing_errors;
        issue(3'b011, 2'd2, 12'd3);
        nop(1);
        expect_true(sdram.timing_errors == previous + 1, "tRP of 10 ns flagged");
        nop(4);

        previous = sdram.timing_errors;
        write_word(2'd2, 9'd1, 32'h0, 4'h0);
        issue(3'b010, 2'd2, 12'h000);
        nop(3);
        expect_true(sdram.timing_errors == previous + 1, "tWR of one cycle flagged");

        previous = sdram.timing_errors;
        issue(3'b000, 2'd0, 12'h030);
        issue(3'b001, 2'd0, 12'h000);
        nop(8);
        expect_true(sdram.timing_errors == previous + 1, "tMRD of one cycle flagged");

        previous = sdram.command_errors;
        issue(3'b011, 2'd3, 12'd9);
        nop(4);
        issue(3'b101, 2'd3, 12'd0);
        nop(1);
        issue(3'b100, 2'd3, 12'd1);
        nop(6);
        expect_true(sdram.command_errors == previous + 1, "WRITE into read data flagged");
        issue(3'b010, 2'd0, 12'h400);
        nop(4);

        previous = sdram.timing_errors;
        nop(20000);
        expect_true(sdram.timing_errors == previous + 1, "missing refresh flagged");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdram_model_test failed");
        $finish;
    end

endmodule
