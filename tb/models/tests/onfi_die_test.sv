// ONFI die model self-test
`timescale 1ns/1ps

module onfi_die_test;

    reg        ce_n = 1'b1;
    reg        cle = 1'b0;
    reg        ale = 1'b0;
    reg        we_n = 1'b1;
    reg        re_n = 1'b1;
    reg        wp_n = 1'b1;
    reg  [7:0] dq_drive = 8'h00;
    reg        dq_oe = 1'b0;
    wire [7:0] dq;
    wire       rb_n;

    assign dq = dq_oe ? dq_drive : 8'hzz;

    onfi_die #(.DIE_ID(0), .BLOCKS(4), .POOL_PAGES(64)) die (
        .ce_n(ce_n), .cle(cle), .ale(ale), .we_n(we_n), .re_n(re_n),
        .wp_n(wp_n), .dq(dq), .rb_n(rb_n));

    integer passed = 0;
    integer failed = 0;
    integer k;
    reg [7:0] value;
    reg [7:0] status;
    real t_start;
    real busy_time;
    integer differences;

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

    // Drive one latch cycle of 20 ns with a 10 ns WE# pulse
    task cycle(input reg c, input reg a, input [7:0] value, input real low);
        begin
            cle = c;
            ale = a;
            dq_oe = 1'b1;
            dq_drive = value;
            we_n = 1'b0;
            #(low);
            we_n = 1'b1;
            #(20.0 - low);
        end
    endtask

    task command(input [7:0] value);
        cycle(1'b1, 1'b0, value, 10.0);
    endtask

    task address(input [7:0] value);
        cycle(1'b0, 1'b1, value, 10.0);
    endtask

    task data_byte(input [7:0] value);
        cycle(1'b0, 1'b0, value, 10.0);
    endtask

    task release_bus;
        begin
            cle = 1'b0;
            ale = 1'b0;
            #10;
            dq_oe = 1'b0;
        end
    endtask

    task column_row(input integer column, input integer plane, input integer block, input integer page);
        reg [23:0] row;
        begin
            row = {block[9:0], plane[0], page[5:0]};
            address(column[7:0]);
            address(column[15:8]);
            address(row[7:0]);
            address(row[15:8]);
            address(row[23:16]);
        end
    endtask

    // Read one byte with a 20 ns RE# cycle, sampled 19 ns after the fall
    task read_byte(output [7:0] value);
        begin
            re_n = 1'b0;
            #10;
            re_n = 1'b1;
            #9;
            value = dq;
            #1;
        end
    endtask

    task wait_ready;
        begin
            #100;
            wait (rb_n === 1'b1);
            #20;
        end
    endtask

    task read_status(output [7:0] value);
        begin
            command(8'h70);
            release_bus;
            #80;
            read_byte(value);
            #100;
        end
    endtask

    function [7:0] pattern(input integer plane, input integer page, input integer column);
        pattern = (column * 7 + page * 13 + plane * 101) & 8'hFF;
    endfunction

    task load_plane(input [7:0] first, input integer plane, input integer block, input integer page,
                    input integer bytes);
        integer n;
        begin
            command(first);
            column_row(0, plane, block, page);
            #80;
            for (n = 0; n < bytes; n = n + 1)
                data_byte(pattern(plane, page, n));
        end
    endtask

    task program_line(input integer block, input integer page, input reg cache, input integer bytes);
        begin
            load_plane(8'h80, 0, block, page, bytes);
            command(8'h11);
            release_bus;
            wait_ready;
            load_plane(8'h81, 1, block, page, bytes);
            command(cache ? 8'h15 : 8'h10);
            release_bus;
        end
    endtask

    task page_read(input integer column, input integer plane, input integer block, input integer page);
        begin
            command(8'h00);
            column_row(column, plane, block, page);
            command(8'h30);
            release_bus;
            t_start = $realtime;
            #100;
            wait (rb_n === 1'b1);
            busy_time = $realtime - t_start;
            #20;
        end
    endtask

    task erase_block(input integer block);
        reg [23:0] row0, row1;
        begin
            row0 = {block[9:0], 1'b0, 6'd0};
            row1 = {block[9:0], 1'b1, 6'd0};
            command(8'h60);
            address(row0[7:0]); address(row0[15:8]); address(row0[23:16]);
            command(8'hD1);
            release_bus;
            wait_ready;
            command(8'h60);
            address(row1[7:0]); address(row1[15:8]); address(row1[23:16]);
            command(8'hD0);
            release_bus;
            t_start = $realtime;
            wait_ready;
            busy_time = $realtime - t_start;
        end
    endtask

    integer errors_before;

    initial begin
        $timeformat(-9, 1, " ns", 12);
        #100;
        ce_n = 1'b0;
        #50;

        // power-up reset
        command(8'hFF);
        release_bus;
        wait_ready;
        read_status(status);
        expect_true(status == 8'hE0, $sformatf("status after reset %h", status));

        // erased page reads 0xFF after tR
        page_read(0, 0, 1, 0);
        expect_true(busy_time >= 24900.0 && busy_time < 25200.0, $sformatf("tR %0.1f ns", busy_time));
        differences = 0;
        for (k = 0; k < 16; k = k + 1) begin
            read_byte(value);
            if (value !== 8'hFF) differences = differences + 1;
        end
        expect_true(differences == 0, "erased page reads 0xFF");
        #100;

        // two-plane program and read-back
        program_line(1, 0, 1'b0, 1100);
        t_start = $realtime;
        wait_ready;
        busy_time = $realtime - t_start;
        expect_true(busy_time >= 200000.0 && busy_time < 200300.0, $sformatf("tPROG %0.1f ns", busy_time));
        read_status(status);
        expect_true(status == 8'hE0, $sformatf("status after program %h", status));
        page_read(1052, 1, 1, 0);
        differences = 0;
        for (k = 1052; k < 1100; k = k + 1) begin
            read_byte(value);
            if (value !== pattern(1, 0, k)) differences = differences + 1;
        end
        read_byte(value);
        expect_true(differences == 0 && value == 8'hFF, "plane 1 reads back from column 1052, unwritten bytes 0xFF");
        #100;

        // cache program pipeline with a failure on page 2
        die.fail_program(1, 2);
        program_line(1, 1, 1'b1, 64);
        wait_ready;
        program_line(1, 2, 1'b1, 64);
        wait_ready;
        read_status(status);
        expect_true(status[6] && !status[5] && !status[1], $sformatf("cache page 2 accepted, page 1 passed: %h", status));
        program_line(1, 3, 1'b1, 64);
        wait_ready;
        read_status(status);
        expect_true(status[6] && !status[5] && status[1], $sformatf("FAILC reports page 2 after the page 3 cache program: %h", status));
        status = 8'h00;
        while (!status[5])
            read_status(status);
        expect_true(status == 8'hE2, $sformatf("FAIL clear for page 3, FAILC set once ARDY: %h", status));
        expect_true(die.cache_programs == 3 && die.programs == 4, "program counters");

        // injected bit errors on one sector read
        die.inject_read_errors(5);
        page_read(0, 0, 1, 0);
        differences = 0;
        for (k = 0; k < 1052; k = k + 1) begin
            read_byte(value);
            value = value ^ ((k < 1100) ? pattern(0, 0, k) : 8'hFF);
            while (value != 0) begin
                differences = differences + value[0];
                value = value >> 1;
            end
        end
        expect_true(differences == 5, $sformatf("five injected bit errors, %0d seen", differences));
        #100;
        expect_true(die.errors(1'b0) == 0, $sformatf("no model errors in legal traffic (%0d)", die.errors(1'b0)));

        // two-plane erase
        erase_block(1);
        expect_true(busy_time >= 2000000.0 && busy_time < 2000500.0, $sformatf("tBERS %0.1f ns", busy_time));
        page_read(0, 0, 1, 0);
        read_byte(value);
        expect_true(value == 8'hFF, "erased block reads 0xFF");
        #100;

        // reset during a program aborts it and leaves the page unreadable
        program_line(3, 0, 1'b0, 64);
        #20000;
        command(8'hFF);
        release_bus;
        wait_ready;
        read_status(status);
        expect_true(status == 8'hE0 && die.resets_during_array == 1 && die.errors(1'b0) == 0,
                    $sformatf("reset aborts the program, status %h", status));
        page_read(0, 0, 3, 0);
        differences = 0;
        for (k = 0; k < 64; k = k + 1) begin
            read_byte(value);
            if (value !== pattern(0, 0, k)) differences = differences + 1;
        end
        expect_true(differences >= 4, $sformatf("aborted page is corrupted (%0d bytes differ)", differences));
        #100;

        // zero-width strobe pulses are ignored
        errors_before = die.errors(1'b0);
        cle = 1'b1;
        dq_oe = 1'b1;
        dq_drive = 8'h30;
        #20;
        we_n = 1'b0;
        #0;
        we_n = 1'b1;
        #20;
        release_bus;
        re_n = 1'b0;
        #0;
        re_n = 1'b1;
        #100;
        expect_true(die.glitches == 2 && die.errors(1'b0) == errors_before, "zero-width WE# and RE# pulses ignored");

        // each check seen to fail once
        errors_before = die.order_errors;
        program_line(2, 5, 1'b0, 8);
        wait_ready;
        program_line(2, 3, 1'b0, 8);
        wait_ready;
        expect_true(die.order_errors == errors_before + 2, "descending page program flagged on both planes");

        errors_before = die.timing_errors;
        cle = 1'b1;
        dq_oe = 1'b1;
        dq_drive = 8'h70;
        #20;
        we_n = 1'b0;
        #5;
        we_n = 1'b1;
        #15;
        release_bus;
        #100;
        expect_true(die.timing_errors == errors_before + 1, "tWP of 5 ns flagged");

        errors_before = die.timing_errors;
        command(8'h70);
        release_bus;
        #20;
        read_byte(value);
        #100;
        expect_true(die.timing_errors == errors_before + 1, "tWHR of 40 ns flagged");

        errors_before = die.command_errors;
        command(8'h30);
        release_bus;
        #100;
        expect_true(die.command_errors == errors_before + 1, "30h in the idle state flagged");

        errors_before = die.timing_errors;
        command(8'h00);
        column_row(0, 0, 2, 0);
        command(8'h30);
        release_bus;
        read_status(status);
        wait_ready;
        expect_true(die.timing_errors == errors_before + 1, "status read within tWB flagged");

        errors_before = die.timing_errors;
        cle = 1'b1;
        dq_oe = 1'b1;
        dq_drive = 8'h70;
        we_n = 1'b0;
        #10;
        we_n = 1'b1;
        #2;
        dq_drive = 8'h00;
        #20;
        release_bus;
        #100;
        expect_true(die.timing_errors == errors_before + 1, "tDH of 2 ns flagged");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "onfi_die_test failed");
        $finish;
    end

endmodule
