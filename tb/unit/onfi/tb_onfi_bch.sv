// Sector codec testbench

`timescale 1ns/1ps

module tb_onfi_bch #(
    parameter CHIEN_LANES = 1
);

    localparam CASE_BYTES = 1024 + 28 + 1052;
    localparam MAX_CASES  = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #10 clk = ~clk;

    reg         enc_clear = 1'b0, enc_shift = 1'b0, enc_drain = 1'b0;
    reg  [7:0]  enc_byte  = 8'd0;
    wire [7:0]  enc_parity;
    wire        enc_free;
    reg         rd_start = 1'b0, rd_valid = 1'b0;
    reg  [5:0]  rd_id = 6'd0;
    reg  [7:0]  rd_byte = 8'd0;
    wire        dec_busy;
    wire        out_push;
    wire [31:0] out_word;
    reg         out_full = 1'b0;
    wire        evt_valid;
    reg         evt_ready = 1'b0;
    wire [5:0]  evt_id;
    wire [7:0]  evt_status;

    onfi_bch #(.CHIEN_LANES(CHIEN_LANES)) dut (
        .clk(clk), .rst(rst),
        .enc_clear(enc_clear), .enc_shift(enc_shift), .enc_drain(enc_drain),
        .enc_byte(enc_byte), .enc_parity(enc_parity), .enc_free(enc_free),
        .rd_start(rd_start), .rd_id(rd_id), .rd_valid(rd_valid), .rd_byte(rd_byte),
        .dec_busy(dec_busy),
        .out_push(out_push), .out_word(out_word), .out_full(out_full),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_id(evt_id), .evt_status(evt_status)
    );

    reg [7:0]  vec    [0:MAX_CASES*CASE_BYTES-1];
    reg [7:0]  expect_status [0:MAX_CASES-1];
    reg [7:0]  got    [0:1023];
    integer    limit, cases, passed, failed, c, i, base, words, errors, seed;
    integer    start_cycle, cycles, worst_cycles, cycle;
    reg [1023:0] dir;

    always @(posedge clk) cycle <= cycle + 1;

    // collect corrected words, stall the output now and then
    always @(posedge clk) begin
        out_full  <= ($random(seed) & 7) == 0;
        evt_ready <= ($random(seed) & 3) != 0;
        if (out_push) begin
            got[4*words]   <= out_word[7:0];
            got[4*words+1] <= out_word[15:8];
            got[4*words+2] <= out_word[23:16];
            got[4*words+3] <= out_word[31:24];
            words <= words + 1;
        end
    end

    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task check(input ok, input [8*64-1:0] what);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL case %0d: %0s", c, what);
            end
        end
    endtask

    // Fail once one case has run for case_us of simulated time (+case_us)
    integer case_us = 1000;
    time    case_start = 0;
    time    longest_case = 0;
    reg     running = 1'b0;

    initial begin
        if ($value$plusargs("case_us=%d", case_us))
            $display("case watch: %0d us", case_us);
        forever begin
            #1000;
            if (running && $time - case_start > case_us * 1000) begin
                $display("FAIL case %0d not done after %0d us, %0d words out", c, case_us, words);
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1, "codec made no progress");
            end
        end
    end

    initial begin
        seed = 7;
        cycle = 0;
        words = 0;
        passed = 0;
        failed = 0;
        worst_cycles = 0;
        for (i = 0; i < MAX_CASES; i = i + 1) expect_status[i] = 8'hff;
        if (!$value$plusargs("cases=%s", dir)) dir = "build/onfi/bch";
        if (!$value$plusargs("max=%d", limit)) limit = MAX_CASES;
        $readmemh({dir, "/bytes.hex"}, vec);
        $readmemh({dir, "/status.hex"}, expect_status);
        cases = 0;
        while (cases < limit && expect_status[cases] != 8'hff) cases = cases + 1;
        if (cases == 0) begin
            $display("no cases read from %0s", dir);
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        repeat (3) tick;
        rst <= 1'b0;
        repeat (2) tick;

        running = 1'b1;
        for (c = 0; c < cases; c = c + 1) begin
            case_start = $time;
            base = c * CASE_BYTES;

            // encode the clean data and compare the parity
            while (!enc_free) tick;
            enc_clear <= 1'b1;
            tick;
            enc_clear <= 1'b0;
            for (i = 0; i < 1024; i = i + 1) begin
                enc_shift <= 1'b1;
                enc_byte  <= vec[base + i];
                tick;
                enc_shift <= 1'b0;
                if (($random(seed) & 15) == 0) tick;
            end
            errors = 0;
            for (i = 0; i < 28; i = i + 1) begin
                if (enc_parity !== vec[base + 1024 + i]) errors = errors + 1;
                enc_drain <= 1'b1;
                tick;
                enc_drain <= 1'b0;
            end
            check(errors == 0, "encoder parity");

            // stream the received word and wait for the event
            words = 0;
            rd_start <= 1'b1;
            rd_id    <= c[5:0];
            tick;
            rd_start <= 1'b0;
            for (i = 0; i < 1052; i = i + 1) begin
                rd_valid <= 1'b1;
                rd_byte  <= vec[base + 1052 + i];
                tick;
                rd_valid <= 1'b0;
                if (($random(seed) & 15) == 0) tick;
            end
            start_cycle = cycle;
            while (!(evt_valid && evt_ready)) tick;
            cycles = cycle - start_cycle;
            if (cycles > worst_cycles) worst_cycles = cycles;
            check(evt_id == c[5:0], "event id");
            check(evt_status == expect_status[c], "event status");
            if (evt_status != expect_status[c])
                $display("  status %02x expected %02x", evt_status, expect_status[c]);
            tick;
            check(words == 256, "word count");
            if (!expect_status[c][7]) begin
                errors = 0;
                for (i = 0; i < 1024; i = i + 1)
                    if (got[i] !== vec[base + i]) errors = errors + 1;
                check(errors == 0, "corrected data");
                if (errors != 0) $display("  %0d bytes differ", errors);
            end
            check(!dec_busy, "decoder idle after event");
            $display("case %0d done, status %02x, %0d cycles after the last byte", c, evt_status, cycles);
            if ($time - case_start > longest_case)
                longest_case = $time - case_start;
        end

        $display("worst decode %0d cycles, longest case %0d us, watch at %0d us", worst_cycles, longest_case / 1000,
                 case_us);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
