// SDR SDRAM model, 4 x 4096 x 512 x 32
`timescale 1ns/1ps

module sdram_model #(
    parameter integer ROW_POOL     = 4096,
    parameter integer INIT_WAIT_NS = 100000,
    parameter integer GARBAGE      = 1,
    // The FPGA's clock pad delay and the board, both ways, move read data later
    // against the FPGA's clocks than against this model's clock pin (assumed).
    parameter real    T_RETURN     = 3.1
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    // timing, ns and cycles
    localparam real    T_RCD = 20.0;
    localparam real    T_RP  = 20.0;
    localparam real    T_RAS = 42.0;
    localparam real    T_RC  = 60.0;
    localparam real    T_RFC = 60.0;
    localparam real    T_RRD = 14.0;
    localparam real    T_IS  = 1.5;
    localparam real    T_IH  = 0.8;
    localparam real    T_AC  = 5.4;
    localparam real    T_OH  = 2.5;
    localparam real    T_REFI = 15625.0;
    localparam integer T_WR_CK  = 2;
    localparam integer T_MRD_CK = 2;
    localparam integer CAS_LATENCY = 3;
    localparam integer MAX_REFRESH_DEBT = 9;
    localparam real    EPS = 0.001;
    localparam integer PRINT_LIMIT = 20;

    localparam integer ROWS = 4 * 4096;

    // row-sparse storage
    reg [31:0] pool     [0:ROW_POOL*512-1];
    integer    row_slot [0:ROWS-1];
    integer    rows_used;

    // counters read by the testbench
    integer timing_errors;
    integer command_errors;
    integer refreshes;
    integer activates;
    integer reads;
    integer writes;

    // bank state
    reg        open    [0:3];
    integer    open_row[0:3];
    real       t_act   [0:3];
    real       t_pre   [0:3];
    integer    last_write_cycle[0:3];
    real       t_act_any;
    real       t_pre_any;
    real       t_refresh;
    integer    cycle;
    integer    mode_cycle;
    reg        mode_set;
    reg        precharged_all;
    integer    init_refreshes;
    reg        init_done;
    real       t_clock_start;
    real       t_edge;
    real       t_input_change;
    real       t_dq_change;
    real       t_write_edge;
    reg        bus_busy;
    real       refresh_debt;
    real       t_debt;
    integer    prints;

    // read pipeline, indexed by capture cycle modulo 4
    reg        rd_valid [0:3];
    reg [31:0] rd_data  [0:3];
    reg [3:0]  dqm_hist [0:3];

    reg [31:0] dq_out;
    reg [3:0]  dq_oe;
    assign dq[7:0]   = dq_oe[0] ? dq_out[7:0]   : 8'hzz;
    assign dq[15:8]  = dq_oe[1] ? dq_out[15:8]  : 8'hzz;
    assign dq[23:16] = dq_oe[2] ? dq_out[23:16] : 8'hzz;
    assign dq[31:24] = dq_oe[3] ? dq_out[31:24] : 8'hzz;

    integer i;

    initial begin
        for (i = 0; i < ROWS; i = i + 1)
            row_slot[i] = -1;
        rows_used = 0;
        for (i = 0; i < 4; i = i + 1) begin
            open[i] = 1'b0;
            open_row[i] = 0;
            t_act[i] = -1.0e9;
            t_pre[i] = -1.0e9;
            last_write_cycle[i] = -100;
            rd_valid[i] = 1'b0;
            rd_data[i] = 32'h0;
            dqm_hist[i] = 4'h0;
        end
        timing_errors = 0;
        command_errors = 0;
        refreshes = 0;
        activates = 0;
        reads = 0;
        writes = 0;
        t_act_any = -1.0e9;
        t_pre_any = -1.0e9;
        t_refresh = -1.0e9;
        cycle = 0;
        mode_cycle = -100;
        mode_set = 1'b0;
        precharged_all = 1'b0;
        init_refreshes = 0;
        init_done = 1'b0;
        t_clock_start = -1.0;
        t_edge = -1.0e9;
        t_input_change = -1.0e9;
        t_dq_change = -1.0e9;
        t_write_edge = -1.0e9;
        bus_busy = 1'b0;
        refresh_debt = 0.0;
        t_debt = 0.0;
        prints = 0;
        dq_out = 32'h0;
        dq_oe = 4'h0;
    end

    task report(input string kind, input string text);
        begin
            if (prints < PRINT_LIMIT)
                $display("%0.1f ns sdram_model: ERROR %s: %s", $realtime, kind, text);
            if (prints == PRINT_LIMIT)
                $display("%0.1f ns sdram_model: further errors not printed", $realtime);
            prints = prints + 1;
        end
    endtask

    task check_min(input real actual, input real limit, input string name);
        begin
            if (actual + EPS < limit) begin
                timing_errors = timing_errors + 1;
                report("timing", $sformatf("%s %0.3f ns < %0.3f ns", name, actual, limit));
            end
        end
    endtask

    task check_cycles(input integer actual, input integer limit, input string name);
        begin
            if (actual < limit) begin
                timing_errors = timing_errors + 1;
                report("timing", $sformatf("%s %0d cycles < %0d", name, actual, limit));
            end
        end
    endtask

    task command_error(input string text);
        begin
            command_errors = command_errors + 1;
            report("command", text);
        end
    endtask

    function integer errors;
        input dummy;
        errors = timing_errors + command_errors;
    endfunction

    // Storage access
    function [31:0] garbage(input integer index);
        garbage = GARBAGE ? (index * 32'h9E37_79B9) ^ 32'hA5C3_0F69 : 32'h0;
    endfunction

    function [31:0] peek(input integer bank, input integer row, input integer column);
        integer slot;
        begin
            slot = row_slot[bank*4096 + row];
            peek = (slot < 0) ? garbage((bank*4096 + row)*512 + column) : pool[slot*512 + column];
        end
    endfunction

    task poke(input integer bank, input integer row, input integer column, input [31:0] value,
              input [3:0] mask);
        integer slot, k;
        reg [31:0] old;
        begin
            slot = row_slot[bank*4096 + row];
            if (slot < 0) begin
                if (rows_used == ROW_POOL) begin
                    $display("%0.1f ns sdram_model: FATAL row pool of %0d rows exhausted", $realtime, ROW_POOL);
                    $finish;
                end
                slot = rows_used;
                rows_used = rows_used + 1;
                row_slot[bank*4096 + row] = slot;
                for (k = 0; k < 512; k = k + 1)
                    pool[slot*512 + k] = garbage((bank*4096 + row)*512 + k);
            end
            old = pool[slot*512 + column];
            for (k = 0; k < 4; k = k + 1)
                if (!mask[k])
                    old[8*k +: 8] = value[8*k +: 8];
            pool[slot*512 + column] = old;
        end
    endtask

    // Track refresh debt: one refresh is owed every tREFI, at most nine may be owed
    task update_debt;
        begin
            if (init_done) begin
                refresh_debt = refresh_debt + ($realtime - t_debt) / T_REFI;
                if (refresh_debt > MAX_REFRESH_DEBT) begin
                    timing_errors = timing_errors + 1;
                    report("refresh", $sformatf("%0.1f refreshes owed", refresh_debt));
                    refresh_debt = 0.0;
                end
            end
            t_debt = $realtime;
        end
    endtask

    always begin
        #(T_REFI);
        update_debt;
    end

    // Input setup and hold at the clock
    always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
        if (init_done && cs_n === 1'b0)
            check_min($realtime - t_edge, T_IH, "tIH");
        t_input_change = $realtime;
    end

    always @(dq) begin
        if (dq_oe == 4'h0)
            check_min($realtime - t_write_edge, T_IH, "tDH");
        t_dq_change = $realtime;
    end

    // Command decode
    always @(posedge clk) begin
        if (t_clock_start < 0.0)
            t_clock_start = $realtime;
        t_edge = $realtime;
        cycle = cycle + 1;
        dqm_hist[cycle % 4] = dqm;

        // output of a read issued CAS_LATENCY cycles before the next edge
        drive_output;

        if (cke === 1'b1 && cs_n === 1'b0) begin
            check_min($realtime - t_input_change, T_IS, "tIS");
            if (!(ras_n && cas_n && we_n))
                check_cycles(cycle - mode_cycle, T_MRD_CK, "tMRD");
            case ({ras_n, cas_n, we_n})
                3'b011: activate;
                3'b101: read_write(1'b0);
                3'b100: read_write(1'b1);
                3'b010: precharge;
                3'b001: auto_refresh;
                3'b000: load_mode;
                3'b110: command_error("burst terminate is not used with a burst of one");
                default: ;
            endcase
        end else if (cke === 1'b0 && init_done)
            command_error("CKE low after initialization");
    end

    task require_init(input string name);
        begin
            if (!init_done)
                command_error($sformatf("%s before the initialization sequence ended", name));
        end
    endtask

    task activate;
        begin
            require_init("ACTIVE");
            activates = activates + 1;
            if (open[ba])
                command_error($sformatf("ACTIVE to open bank %0d", ba));
            check_min($realtime - t_pre[ba], T_RP, "tRP");
            check_min($realtime - t_act[ba], T_RC, "tRC");
            check_min($realtime - t_act_any, T_RRD, "tRRD");
            check_min($realtime - t_refresh, T_RFC, "tRFC");
            open[ba] = 1'b1;
            open_row[ba] = a;
            t_act[ba] = $realtime;
            t_act_any = $realtime;
        end
    endtask

    task read_write(input reg write);
        integer capture;
        begin
            require_init(write ? "WRITE" : "READ");
            if (!open[ba])
                command_error($sformatf("%s to closed bank %0d", write ? "WRITE" : "READ", ba));
            check_min($realtime - t_act[ba], T_RCD, "tRCD");
            if (write) begin
                writes = writes + 1;
                // read data still on the bus at this edge or the next
                if (bus_busy || (rd_valid[(cycle + 1) % 4] && (~dqm_hist[(cycle + 3) % 4]) != 4'h0))
                    command_error("WRITE while read data is on the bus");
                check_min($realtime - t_dq_change, T_IS, "tDS");
                t_write_edge = $realtime;
                if (open[ba])
                    poke(ba, open_row[ba], a[8:0], dq, dqm);
                last_write_cycle[ba] = cycle;
            end else begin
                reads = reads + 1;
                capture = (cycle + CAS_LATENCY) % 4;
                rd_valid[capture] = open[ba];
                rd_data[capture] = peek(ba, open_row[ba], a[8:0]);
            end
            if (a[10] && open[ba]) begin
                // auto precharge closes the bank once the access is done
                open[ba] = 1'b0;
                t_pre[ba] = $realtime + (write ? 10.0 * T_WR_CK : 10.0);
                t_pre_any = t_pre[ba];
            end
        end
    endtask

    task precharge;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1)
                if (a[10] || ba == b[1:0]) begin
                    if (open[b]) begin
                        check_min($realtime - t_act[b], T_RAS, "tRAS");
                        check_cycles(cycle - last_write_cycle[b], T_WR_CK, "tWR");
                    end
                    open[b] = 1'b0;
                    t_pre[b] = $realtime;
                    t_pre_any = $realtime;
                end
            if (a[10] && !init_done)
                precharged_all = 1'b1;
        end
    endtask

    task auto_refresh;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1)
                if (open[b])
                    command_error($sformatf("AUTO REFRESH with bank %0d open", b));
            check_min($realtime - t_pre_any, T_RP, "tRP before refresh");
            check_min($realtime - t_refresh, T_RFC, "tRFC");
            if (!init_done && !precharged_all)
                command_error("AUTO REFRESH before PRECHARGE ALL in initialization");
            t_refresh = $realtime;
            refreshes = refreshes + 1;
            update_debt;
            refresh_debt = refresh_debt - 1.0;
            if (refresh_debt < -MAX_REFRESH_DEBT)
                refresh_debt = -MAX_REFRESH_DEBT;
            if (!init_done) begin
                init_refreshes = init_refreshes + 1;
                finish_init;
            end
        end
    endtask

    task load_mode;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1)
                if (open[b])
                    command_error($sformatf("LOAD MODE with bank %0d open", b));
            check_min($realtime - t_pre_any, T_RP, "tRP before LOAD MODE");
            if (a[2:0] != 3'b000 || a[3] != 1'b0 || a[6:4] != 3'd3 || a[8:7] != 2'b00 || a[11:10] != 2'b00)
                command_error($sformatf("mode %h is not CAS latency 3, burst of one", a));
            if (!init_done && !precharged_all)
                command_error("LOAD MODE before PRECHARGE ALL in initialization");
            mode_cycle = cycle;
            mode_set = 1'b1;
            if (!init_done)
                finish_init;
        end
    endtask

    task finish_init;
        begin
            if (precharged_all && mode_set && init_refreshes >= 2) begin
                init_done = 1'b1;
                t_debt = $realtime;
                refresh_debt = 0.0;
            end
        end
    endtask

    // Any command but NOP within the power-up wait is an error
    always @(posedge clk) begin
        if (cs_n === 1'b0 && !(ras_n && cas_n && we_n) && !init_done &&
            $realtime - t_clock_start + EPS < INIT_WAIT_NS)
            command_error("command within the 100 us power-up wait");
    end

    // Read data valid from tAC after the edge before capture to tOH after capture, both T_RETURN later at the FPGA
    reg        release_now;
    reg        drive_next;
    reg [3:0]  drive_enable;
    reg [31:0] drive_value;

    task drive_output;
        integer next;
        begin
            bus_busy = rd_valid[cycle % 4] && (~dqm_hist[(cycle + 2) % 4]) != 4'h0;
            release_now = rd_valid[cycle % 4];
            rd_valid[cycle % 4] = 1'b0;
            next = (cycle + 1) % 4;
            drive_next = rd_valid[next];
            drive_enable = ~dqm_hist[(cycle + 3) % 4];
            drive_value = rd_data[next];
        end
    endtask

    always @(posedge clk) begin
        #(T_RETURN + T_OH);
        if (release_now)
            dq_oe = 4'h0;
        #(T_AC - T_OH);
        if (drive_next) begin
            dq_out = drive_value;
            dq_oe = drive_enable;
        end
    end

endmodule
