// ONFI SDR die model
`timescale 1ns/1ps

module onfi_die #(
    parameter integer DIE_ID      = 0,
    parameter integer BLOCKS      = 1024,
    parameter integer PAGES       = 64,
    parameter integer PAGE_BYTES  = 4320,
    parameter integer POOL_PAGES  = 512,
    parameter integer INIT_ERASED = 1,
    parameter integer T_R_NS      = 25000,
    parameter integer T_PROG_NS   = 200000,
    parameter integer T_BERS_NS   = 2000000,
    parameter integer T_DBSY_NS   = 500,
    parameter integer T_CBSY_NS   = 1000,
    parameter integer T_RST_NS    = 5000,
    parameter integer TIME_DIV    = 1,
    parameter integer STRICT_HOLD = 0
) (
    input  wire       ce_n,
    input  wire       cle,
    input  wire       ale,
    input  wire       we_n,
    input  wire       re_n,
    input  wire       wp_n,
    inout  wire [7:0] dq,
    output reg        rb_n
);

    // SDR timing mode 5, ns
    localparam real T_WC   = 20.0;
    localparam real T_WP   = 10.0;
    localparam real T_WH   = 7.0;
    localparam real T_CLS  = 10.0;
    localparam real T_CLH  = 5.0;
    localparam real T_ALS  = 10.0;
    localparam real T_ALH  = 5.0;
    localparam real T_DS   = 7.0;
    localparam real T_DH   = 5.0;
    localparam real T_CS   = 15.0;
    localparam real T_CH   = 5.0;
    localparam real T_RC   = 20.0;
    localparam real T_RP   = 10.0;
    localparam real T_REH  = 7.0;
    localparam real T_REA  = 16.0;
    localparam real T_CEA  = 25.0;
    localparam real T_RHOH = 15.0;
    localparam real T_RLOH = 5.0;
    localparam real T_RHZ  = 100.0;
    localparam real T_CHZ  = 30.0;
    localparam real T_WB   = 100.0;
    localparam real T_WHR  = 80.0;
    localparam real T_ADL  = 70.0;
    localparam real T_RHW  = 100.0;
    localparam real T_RR   = 20.0;
    localparam real T_AR   = 10.0;
    localparam real T_CLR  = 10.0;
    localparam real T_RB_FALL = 80.0;
    localparam real EPS    = 0.001;

    localparam integer SECTOR_SPAN = 1052;
    localparam integer SPARE_TOP   = 4211;
    localparam integer MAX_ERR     = 64;
    localparam integer MAX_FAILS   = 16;
    localparam integer PRINT_LIMIT = 20;

    // command sequence states
    localparam [3:0] S_IDLE      = 4'd0,
                     S_READ_ADDR = 4'd1,
                     S_PROG_ADDR = 4'd2,
                     S_PROG_DATA = 4'd3,
                     S_PROG_WAIT = 4'd4,
                     S_ERASE_ADDR = 4'd5,
                     S_ERASE_WAIT = 4'd6;

    // busy kinds
    localparam [2:0] B_READ  = 3'd0,
                     B_DBSY  = 3'd1,
                     B_CACHE = 3'd2,
                     B_PROG  = 3'd3,
                     B_ERASE = 3'd4,
                     B_RESET = 3'd5;

    // storage
    reg [7:0]  pool       [0:POOL_PAGES*PAGE_BYTES-1];
    reg [7:0]  cache_reg  [0:2*PAGE_BYTES-1];
    integer    page_slot  [0:BLOCKS*2*PAGES-1];
    integer    block_next [0:BLOCKS*2-1];
    integer    free_stack [0:POOL_PAGES-1];
    integer    free_top;

    // counters read by the testbench
    integer timing_errors;
    integer order_errors;
    integer command_errors;
    integer programs;
    integer cache_programs;
    integer reads;
    integer erases;
    integer program_fails_injected;
    integer read_errors_injected;
    integer error_reads;
    integer error_read_block;
    integer error_read_page;
    integer error_read_bits;
    integer data_programs;
    integer parity_programs;
    integer pad_programs;
    integer resets_during_array;
    integer glitches;

    // status
    reg rdy;
    reg ardy;
    reg fail;
    reg failc;
    reg reset_seen;

    // bus interface state
    reg [3:0]  seq;
    reg        second_plane;
    integer    addr_count;
    reg [7:0]  addr_byte [0:4];
    integer    column;
    integer    in_plane;
    integer    row_block [0:1];
    integer    row_page  [0:1];
    reg        status_mode;
    reg        data_mode;
    integer    out_column;
    integer    out_slot;
    integer    read_plane;

    // injected read errors of the page register
    integer    err_count;
    integer    err_byte [0:MAX_ERR-1];
    reg [7:0]  err_mask [0:MAX_ERR-1];
    integer    pending_read_errors;
    integer    persistent_read_errors;

    // injected program and erase failures
    integer    fail_block [0:MAX_FAILS-1];
    integer    fail_page  [0:MAX_FAILS-1];
    integer    fail_count;

    // operation hand-off between the bus and the timers
    reg        busy_go;
    reg [2:0]  busy_kind;
    reg        array_go;
    reg        array_erase;
    reg        array_fail;
    reg        aborted;
    reg        reset_pending;
    integer    array_block [0:1];
    integer    array_page  [0:1];

    integer    time_div;
    reg        trace;
    integer    seed;
    integer    prints;

    // strobe history, ns
    real t_we_fall, t_we_rise, t_we_latch, t_re_fall, t_re_rise;
    real t_cle_change, t_cle_fall, t_ale_change, t_ale_fall;
    real t_dq_change, t_ce_fall, t_busy_cmd, t_rb_rise, t_last_addr;
    reg  first_data;

    // read data driver
    reg [7:0] dq_out;
    reg       dq_oe;
    assign dq = dq_oe ? dq_out : 8'hzz;

    integer i;

    initial begin
        for (i = 0; i < BLOCKS*2*PAGES; i = i + 1)
            page_slot[i] = -1;
        for (i = 0; i < BLOCKS*2; i = i + 1)
            block_next[i] = INIT_ERASED ? 0 : PAGES + 1;
        for (i = 0; i < POOL_PAGES; i = i + 1)
            free_stack[i] = POOL_PAGES - 1 - i;
        free_top = POOL_PAGES;

        timing_errors = 0;
        order_errors = 0;
        command_errors = 0;
        programs = 0;
        cache_programs = 0;
        reads = 0;
        erases = 0;
        program_fails_injected = 0;
        read_errors_injected = 0;
        error_reads = 0;
        error_read_block = -1;
        error_read_page = -1;
        error_read_bits = 0;
        data_programs = 0;
        parity_programs = 0;
        pad_programs = 0;
        resets_during_array = 0;

        rdy = 1'b1;
        ardy = 1'b1;
        fail = 1'b0;
        failc = 1'b0;
        reset_seen = 1'b0;
        rb_n = 1'b1;
        seq = S_IDLE;
        second_plane = 1'b0;
        addr_count = 0;
        column = 0;
        in_plane = 0;
        status_mode = 1'b0;
        data_mode = 1'b0;
        out_column = 0;
        out_slot = -1;
        read_plane = 0;
        err_count = 0;
        pending_read_errors = 0;
        persistent_read_errors = 0;
        fail_count = 0;
        busy_go = 1'b0;
        busy_kind = B_READ;
        array_go = 1'b0;
        array_erase = 1'b0;
        array_fail = 1'b0;
        aborted = 1'b0;
        reset_pending = 1'b0;
        dq_out = 8'h00;
        dq_oe = 1'b0;
        prints = 0;
        first_data = 1'b0;

        t_we_fall = -1.0e9;
        t_we_rise = -1.0e9;
        t_we_latch = -1.0e9;
        t_re_fall = -1.0e9;
        t_re_rise = -1.0e9;
        t_cle_change = -1.0e9;
        t_cle_fall = -1.0e9;
        t_ale_change = -1.0e9;
        t_ale_fall = -1.0e9;
        t_dq_change = -1.0e9;
        t_ce_fall = -1.0e9;
        t_busy_cmd = -1.0e9;
        t_rb_rise = -1.0e9;
        t_last_addr = -1.0e9;

        trace = $test$plusargs("onfi_trace");
        time_div = TIME_DIV;
        if ($value$plusargs("onfi_time_div=%d", time_div) && time_div < 1)
            time_div = 1;
        seed = 32'h5EED_0000 + DIE_ID;
        if ($value$plusargs("onfi_seed=%d", seed))
            seed = seed + DIE_ID;
        if (!$value$plusargs("onfi_read_errors=%d", persistent_read_errors))
            persistent_read_errors = 0;
    end

    // Report helpers
    task report(input string kind, input string text);
        begin
            if (prints < PRINT_LIMIT)
                $display("%0.1f ns onfi_die %0d: ERROR %s: %s", $realtime, DIE_ID, kind, text);
            if (prints == PRINT_LIMIT)
                $display("%0.1f ns onfi_die %0d: further errors not printed", $realtime, DIE_ID);
            prints = prints + 1;
        end
    endtask

    // smallest value each check has seen, for the testbench's report
    localparam integer CHECKS = 21;
    real seen_min [0:CHECKS-1];

    function string check_name(input integer index);
        case (index)
            0: check_name = "tWC";
            1: check_name = "tWP";
            2: check_name = "tWH";
            3: check_name = "tRC";
            4: check_name = "tRP";
            5: check_name = "tREH";
            6: check_name = "tCLS";
            7: check_name = "tCLH";
            8: check_name = "tALS";
            9: check_name = "tALH";
            10: check_name = "tDS";
            11: check_name = "tDH";
            12: check_name = "tCS";
            13: check_name = "tCH";
            14: check_name = "tADL";
            15: check_name = "tWB";
            16: check_name = "tWHR";
            17: check_name = "tRHW";
            18: check_name = "tRR";
            19: check_name = "tCLR";
            20: check_name = "tAR";
            default: check_name = "?";
        endcase
    endfunction

    function integer check_index(input string name);
        integer k;
        begin
            check_index = -1;
            for (k = 0; k < CHECKS; k = k + 1)
                if (check_name(k) == name)
                    check_index = k;
        end
    endfunction

    initial begin : clear_minimums
        integer k;
        for (k = 0; k < CHECKS; k = k + 1)
            seen_min[k] = 1.0e9;
    end

    task print_minimums;
        integer k;
        begin
            for (k = 0; k < CHECKS; k = k + 1)
                if (seen_min[k] < 1.0e8)
                    $display("onfi_die %0d: smallest %0s %0.3f ns", DIE_ID, check_name(k), seen_min[k]);
        end
    endtask

    task check_min(input real actual, input real limit, input string name);
        integer index;
        begin
            index = check_index(name);
            // waits of microseconds are the die's own busy times, not bus timing
            if (index >= 0 && actual < seen_min[index] && actual < 1.0e5)
                seen_min[index] = actual;
            if (actual + EPS < limit) begin
                timing_errors = timing_errors + 1;
                report("timing", $sformatf("%s %0.3f ns < %0.3f ns", name, actual, limit));
            end
        end
    endtask

    task command_error(input string text);
        begin
            command_errors = command_errors + 1;
            report("command", text);
        end
    endtask

    task order_error(input string text);
        begin
            order_errors = order_errors + 1;
            report("page order", text);
        end
    endtask

    // Testbench controls
    task inject_read_errors(input integer bits);
        pending_read_errors = bits;
    endtask

    task fail_program(input integer block, input integer page);
        begin
            if (fail_count < MAX_FAILS) begin
                fail_block[fail_count] = block;
                fail_page[fail_count] = page;
                fail_count = fail_count + 1;
            end
        end
    endtask

    task fail_erase(input integer block);
        fail_program(block, -1);
    endtask

    function [7:0] peek(input integer plane, input integer block, input integer page,
                        input integer col);
        integer slot;
        begin
            slot = page_slot[(block*2 + plane)*PAGES + page];
            peek = (slot < 0) ? 8'hFF : pool[slot*PAGE_BYTES + col];
        end
    endfunction

    function integer errors;
        input dummy;
        errors = timing_errors + order_errors + command_errors;
    endfunction

    function [7:0] status_byte;
        input dummy;
        status_byte = {wp_n, rdy, ardy, 3'b000, failc, fail};
    endfunction

    // Take and clear a pending failure for this block and page
    function match_fail(input integer block, input integer page);
        integer k;
        reg hit;
        begin
            hit = 1'b0;
            for (k = 0; k < fail_count; k = k + 1)
                if (!hit && fail_block[k] == block && fail_page[k] == page) begin
                    hit = 1'b1;
                    fail_block[k] = fail_block[fail_count-1];
                    fail_page[k] = fail_page[fail_count-1];
                    fail_count = fail_count - 1;
                end
            match_fail = hit;
        end
    endfunction

    // Keep every busy time above the R/B# fall delay
    function integer scaled(input integer ns);
        scaled = (ns / time_div > 200) ? ns / time_div : 200;
    endfunction

    // Start an array program or erase of the latched rows
    task start_array(input reg erase);
        integer p, idx, slot, k;
        begin
            // Set the kind before ARDY falls, because the testbench counts
            // erase starts on that edge
            failc = fail;
            array_erase = erase;
            ardy = 1'b0;
            array_fail = !wp_n;
            for (p = 0; p < 2; p = p + 1) begin
                array_block[p] = row_block[p];
                array_page[p] = row_page[p];
            end
            if (!wp_n)
                command_error("program or erase with WP# low");
            if (erase) begin
                if (match_fail(row_block[0], -1))
                    array_fail = 1'b1;
            end else begin
                if (match_fail(row_block[0], row_page[0]))
                    array_fail = 1'b1;
                for (p = 0; p < 2 && wp_n; p = p + 1) begin
                    idx = (row_block[p]*2 + p)*PAGES + row_page[p];
                    if (row_page[p] < block_next[row_block[p]*2 + p])
                        order_error($sformatf("plane %0d block %0d page %0d programmed after page %0d or without erase",
                                              p, row_block[p], row_page[p], block_next[row_block[p]*2 + p] - 1));
                    block_next[row_block[p]*2 + p] = row_page[p] + 1;
                    slot = page_slot[idx];
                    if (slot < 0) begin
                        if (free_top == 0) begin
                            $display("%0.1f ns onfi_die %0d: FATAL page pool of %0d pages exhausted",
                                     $realtime, DIE_ID, POOL_PAGES);
                            $finish;
                        end
                        free_top = free_top - 1;
                        slot = free_stack[free_top];
                        page_slot[idx] = slot;
                    end
                    for (k = 0; k < PAGE_BYTES; k = k + 1)
                        pool[slot*PAGE_BYTES + k] = cache_reg[p*PAGE_BYTES + k];
                end

                // count the line's kind from bits 31 (pad) and 30 (parity) of its spare word
                if (cache_reg[SPARE_TOP][7])
                    pad_programs = pad_programs + 1;
                else if (cache_reg[SPARE_TOP][6])
                    parity_programs = parity_programs + 1;
                else
                    data_programs = data_programs + 1;
                programs = programs + 1;
            end
            array_go = 1'b1;
        end
    endtask

    // Array timer
    always begin
        wait (array_go);
        array_go = 1'b0;
        if (array_erase)
            #(scaled(T_BERS_NS));
        else
            #(scaled(T_PROG_NS));
        finish_array;
    end

    task finish_array;
        integer p, pg, idx, k, slot;
        begin
            if (array_erase && wp_n && !array_fail) begin
                for (p = 0; p < 2; p = p + 1) begin
                    for (pg = 0; pg < PAGES; pg = pg + 1) begin
                        idx = (array_block[p]*2 + p)*PAGES + pg;
                        if (page_slot[idx] >= 0) begin
                            free_stack[free_top] = page_slot[idx];
                            free_top = free_top + 1;
                            page_slot[idx] = -1;
                        end
                    end
                    block_next[array_block[p]*2 + p] = 0;
                end
                erases = erases + 1;
            end else if (!array_erase && array_fail && wp_n) begin
                // Leave a failed page unreadable: every 16th byte inverted is far past t = 16.
                for (p = 0; p < 2; p = p + 1) begin
                    slot = page_slot[(array_block[p]*2 + p)*PAGES + array_page[p]];
                    for (k = 0; k < PAGE_BYTES; k = k + 16)
                        pool[slot*PAGE_BYTES + k] = ~pool[slot*PAGE_BYTES + k];
                end
                if (!aborted)
                    program_fails_injected = program_fails_injected + 1;
            end
            fail = array_fail && !aborted;
            if (aborted)
                failc = 1'b0;
            aborted = 1'b0;
            ardy = 1'b1;
        end
    endtask

    // Interface busy timer
    always begin
        wait (busy_go);
        busy_go = 1'b0;
        #(T_RB_FALL);
        rb_n = 1'b0;
        case (busy_kind)
            B_READ: begin
                #(scaled(T_R_NS) - T_RB_FALL);
                load_page;
            end
            B_DBSY:
                #(scaled(T_DBSY_NS) - T_RB_FALL);
            B_CACHE: begin
                wait (ardy);
                start_array(1'b0);
                cache_programs = cache_programs + 1;
                #(scaled(T_CBSY_NS));
            end
            B_PROG: begin
                wait (ardy);
                start_array(1'b0);
                wait (ardy);
            end
            B_ERASE: begin
                wait (ardy);
                start_array(1'b1);
                wait (ardy);
            end
            default: begin
                wait (ardy);
                #(scaled(T_RST_NS) - T_RB_FALL);
            end
        endcase
        if (reset_pending) begin
            wait (ardy);
            #(scaled(T_RST_NS));
            reset_pending = 1'b0;
        end
        rdy = 1'b1;
        rb_n = 1'b1;
        t_rb_rise = $realtime;
    end

    task go_busy(input [2:0] kind);
        begin
            busy_kind = kind;
            busy_go = 1'b1;
            rdy = 1'b0;
            t_busy_cmd = $realtime;
        end
    endtask

    // Read a plane page into the page register, with injected errors
    task load_page;
        integer n, k, bit_pos, span, base, dup;
        begin
            out_slot = page_slot[(row_block[read_plane]*2 + read_plane)*PAGES + row_page[read_plane]];
            out_column = column;
            reads = reads + 1;
            n = pending_read_errors + persistent_read_errors;
            pending_read_errors = 0;
            if (n > MAX_ERR)
                n = MAX_ERR;
            base = column;
            span = PAGE_BYTES - column;
            if (span > SECTOR_SPAN)
                span = SECTOR_SPAN;
            err_count = 0;
            while (err_count < n) begin
                bit_pos = {$random(seed)} % (span * 8);
                dup = 0;
                for (k = 0; k < err_count; k = k + 1)
                    if (err_byte[k] == base + bit_pos / 8 && err_mask[k][bit_pos % 8])
                        dup = 1;
                if (!dup) begin
                    err_byte[err_count] = base + bit_pos / 8;
                    err_mask[err_count] = 8'h01 << (bit_pos % 8);
                    err_count = err_count + 1;
                end
            end
            read_errors_injected = read_errors_injected + n;

            // report every read that carries injected errors, so a case can see what the decoder got
            if (n > 0) begin
                error_read_block = row_block[read_plane];
                error_read_page = row_page[read_plane];
                error_read_bits = n;
                error_reads = error_reads + 1;
                $display("%0.1f ns onfi_die %0d: %0d bit errors in the read of block %0d page %0d plane %0d from column %0d",
                         $realtime, DIE_ID, n, error_read_block, error_read_page, read_plane, column);
            end
            data_mode = 1'b1;
            status_mode = 1'b0;
        end
    endtask

    function [7:0] read_byte(input integer col);
        integer k;
        reg [7:0] value;
        begin
            value = (out_slot < 0) ? 8'hFF : pool[out_slot*PAGE_BYTES + col];
            for (k = 0; k < err_count; k = k + 1)
                if (err_byte[k] == col)
                    value = value ^ err_mask[k];
            read_byte = value;
        end
    endfunction

    // Decode the latched row of one address sequence
    task decode_row(input integer plane_slot, input integer first);
        reg [23:0] row;
        begin
            row = {addr_byte[first+2], addr_byte[first+1], addr_byte[first]};
            row_page[plane_slot] = row[5:0];
            row_block[plane_slot] = row[16:7];
            if (row[6] != plane_slot[0])
                command_error($sformatf("plane bit %0d where plane %0d was expected", row[6], plane_slot));
            if (row[16:7] >= BLOCKS || row[23:17] != 0)
                command_error($sformatf("row %h outside %0d blocks", row, BLOCKS));
        end
    endtask

    // Command latch
    task latch_command(input [7:0] cmd);
        begin
            if (trace)
                $display("%0.1f ns onfi_die %0d: command %h, %0d address cycles %h %h %h %h %h, column %0d, status %h",
                         $realtime, DIE_ID, cmd, addr_count, addr_byte[0], addr_byte[1], addr_byte[2],
                         addr_byte[3], addr_byte[4], column, status_byte(1'b0));
            if (!reset_seen && cmd != 8'hFF)
                command_error($sformatf("command %h before the first reset", cmd));
            if (!rdy && cmd != 8'h70 && cmd != 8'hFF)
                command_error($sformatf("command %h while busy", cmd));

            case (cmd)
                8'h70: begin
                    if (seq == S_PROG_DATA || (seq != S_IDLE && seq != S_PROG_WAIT && seq != S_ERASE_WAIT && addr_count != 0))
                        command_error($sformatf("70h in state %0d", seq));
                    status_mode = 1'b1;
                end

                8'hFF: begin
                    // A reset aborts the array: the page or block is left as a failure would leave it
                    if (!ardy) begin
                        array_fail = 1'b1;
                        aborted = 1'b1;
                        resets_during_array = resets_during_array + 1;
                        $display("%0.1f ns onfi_die %0d: reset aborts the %s in the array", $realtime, DIE_ID,
                                 array_erase ? "erase" : "program");
                    end
                    reset_seen = 1'b1;
                    seq = S_IDLE;
                    data_mode = 1'b0;
                    status_mode = 1'b0;
                    fail = 1'b0;
                    failc = 1'b0;
                    if (rdy)
                        go_busy(B_RESET);
                    else
                        reset_pending = 1'b1;
                end

                8'h00: begin
                    if (seq != S_IDLE)
                        command_error($sformatf("00h in state %0d", seq));
                    seq = S_READ_ADDR;
                    addr_count = 0;
                    status_mode = 1'b0;
                end

                8'h30: begin
                    if (seq != S_READ_ADDR || addr_count != 5)
                        command_error($sformatf("30h in state %0d after %0d address cycles", seq, addr_count));
                    else if (!ardy)
                        command_error("page read while the array is busy");
                    else begin
                        column = {addr_byte[1], addr_byte[0]};
                        read_plane = addr_byte[2][6];
                        decode_row(read_plane, 2);
                        if (column >= PAGE_BYTES)
                            command_error($sformatf("read column %0d outside the page", column));
                        data_mode = 1'b0;
                        go_busy(B_READ);
                    end
                    seq = S_IDLE;
                end

                8'h80, 8'h81: begin
                    if (cmd == 8'h80 && seq != S_IDLE)
                        command_error($sformatf("80h in state %0d", seq));
                    if (cmd == 8'h81 && seq != S_PROG_WAIT)
                        command_error($sformatf("81h in state %0d", seq));
                    second_plane = (cmd == 8'h81);
                    in_plane = second_plane ? 1 : 0;
                    clear_cache(in_plane);
                    seq = S_PROG_ADDR;
                    addr_count = 0;
                    data_mode = 1'b0;
                    status_mode = 1'b0;
                end

                8'h11, 8'h10, 8'h15: begin
                    if (seq != S_PROG_DATA && !(seq == S_PROG_ADDR && addr_count == 5)) begin
                        command_error($sformatf("%h in state %0d", cmd, seq));
                        seq = S_IDLE;
                    end else if ((cmd == 8'h11) == second_plane) begin
                        command_error($sformatf("%h on plane %0d", cmd, second_plane));
                        seq = S_IDLE;
                    end else if (cmd == 8'h11) begin
                        seq = S_PROG_WAIT;
                        go_busy(B_DBSY);
                    end else begin
                        if (row_page[0] != row_page[1])
                            command_error($sformatf("two-plane program of pages %0d and %0d", row_page[0], row_page[1]));
                        seq = S_IDLE;
                        go_busy(cmd == 8'h15 ? B_CACHE : B_PROG);
                    end
                end

                8'h60: begin
                    if (seq != S_IDLE && seq != S_ERASE_WAIT)
                        command_error($sformatf("60h in state %0d", seq));
                    if (seq == S_IDLE && !ardy)
                        command_error("erase while the array is busy");
                    second_plane = (seq == S_ERASE_WAIT);
                    seq = S_ERASE_ADDR;
                    addr_count = 0;
                    data_mode = 1'b0;
                    status_mode = 1'b0;
                end

                8'hD1, 8'hD0: begin
                    if (seq != S_ERASE_ADDR || addr_count != 3)
                        command_error($sformatf("%h after %0d address cycles in state %0d", cmd, addr_count, seq));
                    else if ((cmd == 8'hD1) == second_plane)
                        command_error($sformatf("%h on plane %0d", cmd, second_plane));
                    else begin
                        decode_row(second_plane ? 1 : 0, 0);
                        if (cmd == 8'hD1) begin
                            seq = S_ERASE_WAIT;
                            go_busy(B_DBSY);
                        end else begin
                            seq = S_IDLE;
                            go_busy(B_ERASE);
                        end
                    end
                    if (cmd == 8'hD0)
                        seq = S_IDLE;
                end

                default: begin
                    command_error($sformatf("unsupported command %h", cmd));
                    seq = S_IDLE;
                end
            endcase
        end
    endtask

    task clear_cache(input integer plane);
        integer k;
        for (k = 0; k < PAGE_BYTES; k = k + 1)
            cache_reg[plane*PAGE_BYTES + k] = 8'hFF;
    endtask

    task latch_address(input [7:0] value);
        begin
            if (seq != S_READ_ADDR && seq != S_PROG_ADDR && seq != S_ERASE_ADDR)
                command_error($sformatf("address cycle in state %0d", seq));
            else if (addr_count >= ((seq == S_ERASE_ADDR) ? 3 : 5))
                command_error("too many address cycles");
            else begin
                addr_byte[addr_count] = value;
                addr_count = addr_count + 1;
                t_last_addr = $realtime;
                if (seq == S_PROG_ADDR && addr_count == 5) begin
                    column = {addr_byte[1], addr_byte[0]};
                    decode_row(in_plane, 2);
                    if (column >= PAGE_BYTES)
                        command_error($sformatf("program column %0d outside the page", column));
                    first_data = 1'b1;
                end
            end
        end
    endtask

    task latch_data(input [7:0] value);
        begin
            if (seq == S_PROG_ADDR && addr_count == 5)
                seq = S_PROG_DATA;
            if (seq != S_PROG_DATA)
                command_error($sformatf("data cycle in state %0d", seq));
            else begin
                if (first_data)
                    check_min($realtime - t_last_addr, T_ADL, "tADL");
                first_data = 1'b0;
                if (column < PAGE_BYTES)
                    cache_reg[in_plane*PAGE_BYTES + column] = value;
                else
                    command_error("data past the end of the page");
                column = column + 1;
            end
        end
    endtask

    // A strobe pulse shorter than this is a zero-time glitch of a simulation model, not a cycle
    localparam real GLITCH = 0.2;

    real t_we_fall_raw, t_re_fall_raw;
    initial begin
        t_we_fall_raw = -1.0e9;
        t_re_fall_raw = -1.0e9;
        glitches = 0;
    end

    task glitch(input string strobe);
        begin
            if (glitches < 3)
                $display("%0.1f ns onfi_die %0d: zero-width %s pulse ignored", $realtime, DIE_ID, strobe);
            glitches = glitches + 1;
        end
    endtask

    // WE# falling edge, checked once the pulse has outlasted a glitch
    always @(negedge we_n) begin
        t_we_fall_raw = $realtime;
        #(GLITCH);
        if (we_n === 1'b0) begin
            if (ce_n === 1'b0) begin
                check_min(t_we_fall_raw - t_we_fall, T_WC, "tWC");
                check_min(t_we_fall_raw - t_we_rise, T_WH, "tWH");
                check_min(t_we_fall_raw - t_busy_cmd, T_WB, "tWB");
                if (t_re_rise > t_we_fall)
                    check_min(t_we_fall_raw - t_re_rise, T_RHW, "tRHW");
            end
            t_we_fall = t_we_fall_raw;
        end
    end

    // WE# rising edge latches a cycle
    always @(posedge we_n) begin
        if ($realtime - t_we_fall_raw < GLITCH)
            glitch("WE#");
        else begin
            if (ce_n === 1'b0 && $realtime > 0) begin
                check_min($realtime - t_we_fall, T_WP, "tWP");
                check_min($realtime - t_cle_change, T_CLS, "tCLS");
                check_min($realtime - t_ale_change, T_ALS, "tALS");
                check_min($realtime - t_dq_change, T_DS, "tDS");
                check_min($realtime - t_ce_fall, T_CS, "tCS");
                t_we_latch = $realtime;
                if (cle === 1'b1 && ale === 1'b1)
                    command_error("CLE and ALE both high");
                else if (cle === 1'b1)
                    latch_command(dq);
                else if (ale === 1'b1)
                    latch_address(dq);
                else
                    latch_data(dq);
            end
            t_we_rise = $realtime;
        end
    end

    // RE# falling edge drives the next byte after tREA
    reg [7:0] next_out;
    real      out_delay;
    integer   re_falls;

    initial re_falls = 0;

    // A die may change DQ from tRLOH after the next RE# fall, and may
    // release it from tRHOH after RE# rises if no fall follows. With
    // STRICT_HOLD the model drives the inverted byte from those times, so a
    // capture outside the guaranteed window reads wrong data in both
    // simulators. Otherwise the byte stays until the next one or until tRHZ,
    // the longest a die may hold it, which suits a testbench without pin
    // delays.
    task automatic spoil_after(input real delay, input integer falls);
        begin
            #(delay);
            if (re_falls == falls && dq_oe)
                dq_out = ~dq_out;
        end
    endtask

    task automatic release_after_rise(input integer falls);
        begin
            #(T_RHOH);
            if (STRICT_HOLD && re_falls == falls && dq_oe)
                dq_out = ~dq_out;
            #(T_RHZ - T_RHOH);
            if (re_falls == falls)
                dq_oe = 1'b0;
        end
    endtask

    always @(negedge re_n) begin
        t_re_fall_raw = $realtime;
        #(GLITCH);
        if (re_n === 1'b0 && ce_n === 1'b0 && t_re_fall_raw > 0) begin
            check_min(t_re_fall_raw - t_re_fall, T_RC, "tRC");
            check_min(t_re_fall_raw - t_re_rise, T_REH, "tREH");
            check_min(t_re_fall_raw - t_we_latch, T_WHR, "tWHR");
            check_min(t_re_fall_raw - t_busy_cmd, T_WB, "tWB");
            check_min(t_re_fall_raw - t_rb_rise, T_RR, "tRR");
            check_min(t_re_fall_raw - t_cle_fall, T_CLR, "tCLR");
            check_min(t_re_fall_raw - t_ale_fall, T_AR, "tAR");
            output_value(next_out);
            out_delay = T_REA;
            if (t_ce_fall + T_CEA - t_re_fall_raw > out_delay)
                out_delay = t_ce_fall + T_CEA - t_re_fall_raw;
            t_re_fall = t_re_fall_raw;
            re_falls = re_falls + 1;
            if (STRICT_HOLD && dq_oe)
                fork
                    spoil_after(T_RLOH - GLITCH, re_falls);
                join_none
            // The process waits here, so a RE# fall sooner than tREA is missed. tRC already flagged it.
            #(out_delay - GLITCH);
            if (ce_n === 1'b0) begin
                dq_out = next_out;
                dq_oe = 1'b1;
            end
        end else if (re_n === 1'b0)
            t_re_fall = t_re_fall_raw;
    end

    task output_value(output [7:0] value);
        begin
            if (status_mode)
                value = status_byte(1'b0);
            else if (data_mode || (seq == S_READ_ADDR && addr_count == 0)) begin
                // 00h without an address returns to data output after a status read
                if (!data_mode)
                    command_error("data output without a page read");
                if (seq == S_READ_ADDR) begin
                    seq = S_IDLE;
                    data_mode = 1'b1;
                end
                if (out_column >= PAGE_BYTES) begin
                    command_error("read past the end of the page");
                    value = 8'hFF;
                end else
                    value = read_byte(out_column);
            end else begin
                command_error($sformatf("RE# pulse with no output in state %0d", seq));
                value = 8'hFF;
            end
        end
    endtask

    // RE# rising edge advances the column and ends the data output
    always @(posedge re_n) begin
        if ($realtime - t_re_fall_raw < GLITCH)
            glitch("RE#");
        else if (ce_n === 1'b0 && $realtime > 0) begin
            check_min($realtime - t_re_fall, T_RP, "tRP");
            if (data_mode)
                out_column = out_column + 1;
            t_re_rise = $realtime;
            fork
                release_after_rise(re_falls);
            join_none
        end else
            t_re_rise = $realtime;
    end

    // Hold times after the latching edge
    always @(cle) begin
        if (ce_n === 1'b0 && $realtime > 0)
            check_min($realtime - t_we_latch, T_CLH, "tCLH");
        t_cle_change = $realtime;
        if (cle === 1'b0)
            t_cle_fall = $realtime;
    end

    always @(ale) begin
        if (ce_n === 1'b0 && $realtime > 0)
            check_min($realtime - t_we_latch, T_ALH, "tALH");
        t_ale_change = $realtime;
        if (ale === 1'b0)
            t_ale_fall = $realtime;
    end

    always @(dq) begin
        if (ce_n === 1'b0 && we_n === 1'b1 && !dq_oe && $realtime > 0)
            check_min($realtime - t_we_latch, T_DH, "tDH");
        t_dq_change = $realtime;
    end

    always @(ce_n) begin
        if (ce_n === 1'b0)
            t_ce_fall = $realtime;
        else if (ce_n === 1'b1 && $realtime > 0) begin
            check_min($realtime - t_we_latch, T_CH, "tCH");
            #(T_CHZ);
            if (ce_n === 1'b1)
                dq_oe = 1'b0;
        end
    end

endmodule
