// Row manager: row counts and erase

`include "pocono_defs.vh"
`include "buffer_defs.vh"

module buffer_rows #(
    parameter BLOCKS = 1024,
    parameter PAGES  = 64,
    parameter ACCS   = 6
) (
    input                     clk,
    input                     rst,
    input                     pin_rst,
    output     [1:0]          probe_valid,
    output     [19:0]         probe_block,
    input      [1:0]          probe_clear,

    // count changes: a data line issued, the old entry of an answered swap
    input                     inc_valid,
    input      [10:0]         inc_row,
    input                     dec_valid,
    input      [10:0]         dec_row,

    // rows of the active stripes, and a row whose last position was taken
    input      [ACCS-1:0]     st_active,
    input      [ACCS-1:0]     st_group,
    input      [10*ACCS-1:0]  st_block,
    input                     full_valid,
    input      [10:0]         full_row,

    // erase slots, two a group: channels left to issue, issues and events
    output     [31:0]         er_todo,
    output     [39:0]         er_block,
    input                     er_issue,
    input      [1:0]          er_issue_slot,
    input      [2:0]          er_issue_ch,
    input                     er_done,
    input      [1:0]          er_done_slot,
    input      [2:0]          er_done_ch,
    input                     er_done_fail,
    input                     er_done_cut,
    output     [1:0]          erasing,

    // erased rows handed to the row pointers
    output     [1:0]          next_ok,
    output     [19:0]         next_block,
    input      [1:0]          next_take,

    // reclaim: the row picked, a walk of it, the end of a walk
    input      [3:0]          reclaim_low,
    output reg                rc_walk,
    output     [10:0]         rc_row,
    input                     rc_walk_end,
    output reg                reclaim_start,
    output reg                reclaim_done,
    input                     reclaim_copy,
    output                    reclaiming,
    output     [9:0]          reclaim_lines,
    output     [3:0]          rows_ahead,

    // row records for the trace: erase started and done, reclaim started and done
    output reg                row_event,
    output reg [1:0]          row_code,
    output reg                row_group,
    output reg [9:0]          row_block,
    output reg [9:0]          row_value,

    output reg                erase_count,
    output reg                row_erased,
    output reg                row_retired,
    output     [3:0]          erased_rows
);

    localparam BW    = (BLOCKS > 1) ? $clog2(BLOCKS) : 1;
    localparam RW    = BW + 1;
    localparam ROWS  = 2 * BLOCKS;
    localparam integer LAST_ROW_I = ROWS - 1;
    localparam [RW-1:0] LAST_ROW = LAST_ROW_I[RW-1:0];
    // a sweep starts at most every PACE cycles
    localparam integer PACE_I = (3 * ROWS > 2048) ? 3 * ROWS : 2048;
    localparam [15:0] PACE = PACE_I[15:0];
    // longest probe of a candidate row before the next sweep picks one again
    localparam [10:0] PROBE_CYCLES = 11'd2047;
    // A row is reclaimed only if its copies fit in fewer stripes than it holds,
    // or a reclaim frees nothing and the next one starts at once.
    localparam integer GAIN_I = 7 * (PAGES - 1);
    localparam [9:0] GAIN_MAX = GAIN_I[9:0];

    localparam R_UNKNOWN = 2'd0, R_USED = 2'd1, R_BUSY = 2'd2, R_RETIRED = 2'd3;
    localparam O_INIT = 3'd0, O_INC = 3'd1, O_DEC = 3'd2, O_SET = 3'd3, O_SWEEP = 3'd4;
    localparam E_FREE = 2'd0, E_ERASING = 2'd1, E_ERASED = 2'd2;

    integer j, k;

    function [9:0] widen;
        input [BW-1:0] b;
        integer n;
        begin
            widen = 10'd0;
            for (n = 0; n < BW; n = n + 1)
                widen[n] = b[n];
        end
    endfunction

    // row entries: state and mapped-line count
    reg           ram_re, ram_we;
    reg  [RW-1:0] ram_raddr, ram_waddr;
    reg  [11:0]   ram_wdata;
    wire [11:0]   ram_rdata;
    pc_ram_2p #(.ADDR_W(RW), .DATA_W(12)) row_table (
        .wclk(clk), .we(ram_we), .wbe(1'b1), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(clk), .re(ram_re), .raddr(ram_raddr), .rdata(ram_rdata)
    );

    // count changes wait in two queues
    wire          incq_empty, decq_empty, incq_full, decq_full;
    wire [RW-1:0] incq_head, decq_head;
    wire [4:0]    incq_level, decq_level;
    reg           incq_pop, decq_pop;
    // Register the changes before their queues, so the scheduler's issue and
    // swap logic does not reach the queue pointers. A row's count then moves a
    // cycle later, which never lets a row with an active stripe look empty.
    reg           inc_q, dec_q;
    reg  [RW-1:0] inc_row_q, dec_row_q;
    always @(posedge clk or posedge pin_rst)
        if (pin_rst) begin
            inc_q <= 1'b0;
            dec_q <= 1'b0;
        end else begin
            inc_q <= inc_valid;
            dec_q <= dec_valid;
        end
    always @(posedge clk) begin
        inc_row_q <= {inc_row[10], inc_row[BW-1:0]};
        dec_row_q <= {dec_row[10], dec_row[BW-1:0]};
    end
    pc_sync_fifo #(.ADDR_W(4), .DATA_W(RW)) inc_queue (
        .clk(clk), .rst(pin_rst),
        .wr_en(inc_q), .wr_data(inc_row_q), .full(incq_full),
        .rd_en(incq_pop), .rd_data(incq_head), .empty(incq_empty), .level(incq_level)
    );
    pc_sync_fifo #(.ADDR_W(4), .DATA_W(RW)) dec_queue (
        .clk(clk), .rst(pin_rst),
        .wr_en(dec_q), .wr_data(dec_row_q), .full(decq_full),
        .rd_en(decq_pop), .rd_data(decq_head), .empty(decq_empty), .level(decq_level)
    );

    // erase slots {group, index}
    reg [7:0]      es_state;
    reg [4*BW-1:0] es_blk;
    reg [31:0]     es_todo, es_left;
    reg [31:0]     es_fail;
    genvar ge;
    generate
        for (ge = 0; ge < 4; ge = ge + 1) begin : eslot
            assign er_block[10*ge +: 10] = widen(es_blk[BW*ge +: BW]);
        end
        for (ge = 0; ge < 2; ge = ge + 1) begin : egroup
            assign erasing[ge]  = es_state[4*ge +: 2] == E_ERASING || es_state[4*ge + 2 +: 2] == E_ERASING;
            assign erased_rows[2*ge +: 2] = {1'b0, es_state[4*ge +: 2] == E_ERASED} +
                                            {1'b0, es_state[4*ge + 2 +: 2] == E_ERASED};
            assign next_ok[ge]  = es_state[4*ge +: 2] == E_ERASED || es_state[4*ge + 2 +: 2] == E_ERASED;
            assign next_block[10*ge +: 10] = es_state[4*ge +: 2] == E_ERASED ?
                                             widen(es_blk[BW*(2*ge) +: BW]) : widen(es_blk[BW*(2*ge+1) +: BW]);
        end
    endgenerate
    assign er_todo = es_todo;

    // candidate rows probed against the loads past their map read
    reg [1:0]     er_wait;
    reg [10:0]    probe_left;

    // pending state writes
    reg [1:0]     set_used, set_busy;
    reg [2*BW-1:0] set_used_blk, set_busy_blk;
    reg           set_retired;
    reg [RW-1:0]  set_retired_row;

    // row records waiting for the trace port, one of each kind
    reg [1:0]      start_pend;
    reg [2*BW-1:0] start_blk;
    reg            done_pend, done_group;
    reg [BW-1:0]   done_blk;
    reg [7:0]      done_fail;
    reg            rcs_pend, rcd_pend;
    reg [9:0]      rcs_lines, rc_copies;

    // sweep tallies by group
    reg           sweeping, sweep_end;
    reg [RW-1:0]  sweep_row;
    reg [15:0]    pace;
    reg [1:0]     cand_found;
    reg [2*BW-1:0] cand_blk;

    // reclaim: rows erased or soon erased, the Used row with fewest lines
    reg [7:0]     low_rows;
    reg [1:0]     rc_found;
    reg [2*BW-1:0] rc_blk;
    reg [19:0]    rc_count;
    reg           rc_active, rc_walking, rc_seen, rc_empty;
    reg [RW-1:0]  rc_at;
    assign rc_row = {rc_at[RW-1], widen(rc_at[BW-1:0])};

    // engine: pick an operation, read its row, write it back
    reg [1:0]     phase;
    reg [2:0]     op;
    reg [RW-1:0]  op_row;
    reg [1:0]     op_state;
    reg           init_busy;
    reg [RW-1:0]  init_row;

    wire [1:0]  rd_state = ram_rdata[11:10];
    wire [9:0]  rd_count = ram_rdata[9:0];
    wire        op_g     = op_row[RW-1];
    wire [BW-1:0] op_blk = op_row[BW-1:0];

    // a row of an active stripe is not erased
    reg row_active;
    always @(*) begin
        row_active = 1'b0;
        for (j = 0; j < ACCS; j = j + 1)
            if (st_active[j] && st_group[j] == op_g && st_block[10*j +: 10] == widen(op_blk))
                row_active = 1'b1;
    end

    always @(*) begin
        ram_re    = phase == 2'd1 && op != O_INIT;
        ram_raddr = op_row;
        ram_we    = 1'b0;
        ram_waddr = op_row;
        ram_wdata = ram_rdata;
        incq_pop  = 1'b0;
        decq_pop  = 1'b0;
        if (phase == 2'd1 && op == O_INIT) begin
            ram_we    = 1'b1;
            ram_wdata = {R_UNKNOWN, 10'd0};
        end
        if (phase == 2'd2) begin
            case (op)
                O_INC: begin
                    ram_we    = 1'b1;
                    ram_wdata = {rd_state, rd_count + 10'd1};
                end
                O_DEC: begin
                    ram_we    = 1'b1;
                    ram_wdata = {rd_state, rd_count - {9'd0, rd_count != 10'd0}};
                end
                O_SET: begin
                    ram_we    = 1'b1;
                    ram_wdata = {op_state, rd_count};
                end
                default: ;
            endcase
        end
        if (phase == 2'd0 && !init_busy && set_used == 2'd0 && set_busy == 2'd0 && !set_retired) begin
            decq_pop = !decq_empty;
            incq_pop = decq_empty && !incq_empty;
        end
    end

    // per-group counts of erase slots in use
    wire [1:0] ahead0 = {1'b0, es_state[1:0] != E_FREE} + {1'b0, es_state[3:2] != E_FREE};
    wire [1:0] ahead1 = {1'b0, es_state[5:4] != E_FREE} + {1'b0, es_state[7:6] != E_FREE};
    wire [4:0] low0   = {3'd0, ahead0} + {1'b0, low_rows[3:0]};
    wire [4:0] low1   = {3'd0, ahead1} + {1'b0, low_rows[7:4]};
    wire [4:0] low_limit = reclaim_low < 4'd2 ? 5'd2 : {1'b0, reclaim_low};
    assign rows_ahead = {ahead1, ahead0};
    assign reclaiming = rc_active;
    assign reclaim_lines = rcs_lines;

    // A group with fewer than two erase slots in use erases its candidate row
    // once no load past its map read names it. Group 1 waits a cycle when both
    // are clear at once, so each take has its own count and record.
    wire [1:0] want_erase = {ahead1 != 2'd2 && cand_found[1], ahead0 != 2'd2 && cand_found[0]};
    wire       take0      = er_wait[0] && want_erase[0] && probe_clear[0];
    wire       take1      = er_wait[1] && want_erase[1] && probe_clear[1] && !take0;
    wire [1:0] take       = {take1, take0};
    assign probe_valid = er_wait;
    generate
        for (ge = 0; ge < 2; ge = ge + 1) begin : probe
            assign probe_block[10*ge +: 10] = widen(cand_blk[BW*ge +: BW]);
        end
    endgenerate

    // flag the cycles of a core reset
    reg core_restart;
    always @(posedge clk or posedge rst) begin
        if (rst)
            core_restart <= 1'b1;
        else
            core_restart <= 1'b0;
    end

    // Everything here survives a core reset, because the map in SDRAM still
    // points into the rows. Only a pin reset starts the table over.
    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            phase         <= 2'd0;
            op            <= O_INIT;
            op_row        <= {RW{1'b0}};
            op_state      <= R_UNKNOWN;
            init_busy     <= 1'b1;
            init_row      <= {RW{1'b0}};
            es_state      <= 8'd0;
            es_blk        <= {4*BW{1'b0}};
            es_todo       <= 32'd0;
            es_left       <= 32'd0;
            es_fail       <= 32'd0;
            set_used      <= 2'd0;
            set_busy      <= 2'd0;
            set_used_blk  <= {2*BW{1'b0}};
            set_busy_blk  <= {2*BW{1'b0}};
            set_retired   <= 1'b0;
            set_retired_row <= {RW{1'b0}};
            sweeping      <= 1'b0;
            sweep_end     <= 1'b0;
            sweep_row     <= {RW{1'b0}};
            pace          <= 16'd0;
            cand_found    <= 2'd0;
            cand_blk      <= {2*BW{1'b0}};
            erase_count   <= 1'b0;
            low_rows      <= 8'd0;
            rc_found      <= 2'd0;
            rc_blk        <= {2*BW{1'b0}};
            rc_count      <= 20'd0;
            rc_active     <= 1'b0;
            rc_walking    <= 1'b0;
            rc_seen       <= 1'b0;
            rc_empty      <= 1'b0;
            rc_at         <= {RW{1'b0}};
            rc_walk       <= 1'b0;
            reclaim_start <= 1'b0;
            reclaim_done  <= 1'b0;
            row_erased    <= 1'b0;
            row_retired   <= 1'b0;
            er_wait       <= 2'd0;
            probe_left    <= 11'd0;
            start_pend    <= 2'd0;
            start_blk     <= {2*BW{1'b0}};
            done_pend     <= 1'b0;
            done_group    <= 1'b0;
            done_blk      <= {BW{1'b0}};
            done_fail     <= 8'd0;
            rcs_pend      <= 1'b0;
            rcd_pend      <= 1'b0;
            rcs_lines     <= 10'd0;
            rc_copies     <= 10'd0;
            row_event     <= 1'b0;
            row_code      <= 2'd0;
            row_group     <= 1'b0;
            row_block     <= 10'd0;
            row_value     <= 10'd0;
        end else begin
            sweep_end     <= 1'b0;
            erase_count   <= 1'b0;
            rc_walk       <= 1'b0;
            reclaim_start <= 1'b0;
            reclaim_done  <= 1'b0;
            row_erased    <= 1'b0;
            row_retired   <= 1'b0;
            if (pace != 16'd0)
                pace <= pace - 1'b1;

            // Send one waiting row record a cycle. A record of a kind set again
            // below in the same cycle stays waiting.
            row_event <= 1'b0;
            if (start_pend[0] || start_pend[1]) begin
                row_event <= 1'b1;
                row_code  <= 2'd0;
                row_group <= !start_pend[0];
                row_block <= widen(start_pend[0] ? start_blk[0 +: BW] : start_blk[BW +: BW]);
                row_value <= 10'd0;
                if (start_pend[0])
                    start_pend[0] <= 1'b0;
                else
                    start_pend[1] <= 1'b0;
            end else if (done_pend) begin
                row_event <= 1'b1;
                row_code  <= 2'd1;
                row_group <= done_group;
                row_block <= widen(done_blk);
                row_value <= {2'd0, done_fail};
                done_pend <= 1'b0;
            end else if (rcs_pend) begin
                row_event <= 1'b1;
                row_code  <= 2'd2;
                row_group <= rc_at[RW-1];
                row_block <= widen(rc_at[BW-1:0]);
                row_value <= rcs_lines;
                rcs_pend  <= 1'b0;
            end else if (rcd_pend) begin
                row_event <= 1'b1;
                row_code  <= 2'd3;
                row_group <= rc_at[RW-1];
                row_block <= widen(rc_at[BW-1:0]);
                row_value <= rc_copies;
                rcd_pend  <= 1'b0;
            end
            if (reclaim_copy && rc_active)
                rc_copies <= rc_copies + 10'd1;

            // requests of state writes
            for (k = 0; k < 2; k = k + 1)
                if (full_valid && full_row[10] == k[0]) begin
                    set_used[k] <= 1'b1;
                    set_used_blk[BW*k +: BW] <= full_row[BW-1:0];
                end

            // pick the next operation
            case (phase)
                2'd0: begin
                    phase <= 2'd1;
                    if (init_busy) begin
                        op     <= O_INIT;
                        op_row <= init_row;
                        init_row <= init_row + 1'b1;
                        if (init_row == LAST_ROW)
                            init_busy <= 1'b0;
                    end else if (set_used[0] || set_used[1]) begin
                        op       <= O_SET;
                        op_state <= R_USED;
                        op_row   <= set_used[0] ? {1'b0, set_used_blk[0 +: BW]} : {1'b1, set_used_blk[BW +: BW]};
                        if (set_used[0])
                            set_used[0] <= 1'b0;
                        else
                            set_used[1] <= 1'b0;
                    end else if (set_busy[0] || set_busy[1]) begin
                        op       <= O_SET;
                        op_state <= R_BUSY;
                        op_row   <= set_busy[0] ? {1'b0, set_busy_blk[0 +: BW]} : {1'b1, set_busy_blk[BW +: BW]};
                        if (set_busy[0])
                            set_busy[0] <= 1'b0;
                        else
                            set_busy[1] <= 1'b0;
                    end else if (set_retired) begin
                        op          <= O_SET;
                        op_state    <= R_RETIRED;
                        op_row      <= set_retired_row;
                        set_retired <= 1'b0;
                    end else if (!decq_empty) begin
                        op     <= O_DEC;
                        op_row <= decq_head;
                    end else if (!incq_empty) begin
                        op     <= O_INC;
                        op_row <= incq_head;
                    end else if (sweeping) begin
                        op     <= O_SWEEP;
                        op_row <= sweep_row;
                        sweep_row <= sweep_row == LAST_ROW ? {RW{1'b0}} : sweep_row + 1'b1;
                        if (sweep_row == LAST_ROW)
                            sweeping <= 1'b0;
                    end else begin
                        phase <= 2'd0;
                        if (pace == 16'd0 && er_wait == 2'd0 && !sweep_end) begin
                            sweeping   <= 1'b1;
                            sweep_row  <= {RW{1'b0}};
                            pace       <= PACE;
                            cand_found <= 2'd0;
                            rc_found   <= 2'd0;
                            low_rows   <= 8'd0;
                        end
                    end
                end
                2'd1: phase <= op == O_INIT ? 2'd0 : 2'd2;
                default: begin
                    phase <= 2'd0;

                    // tally the swept row for its group
                    if (op == O_SWEEP) begin
                        if ((rd_state == R_UNKNOWN || (rd_state == R_USED && rd_count == 10'd0 && !row_active)) &&
                            !cand_found[op_g]) begin
                            cand_found[op_g]        <= 1'b1;
                            cand_blk[BW*op_g +: BW] <= op_blk;
                        end
                        if (op_row == LAST_ROW)
                            sweep_end <= 1'b1;

                        // count Unknown and Empty rows, and find the Used row with
                        // the fewest mapped lines
                        if ((rd_state == R_UNKNOWN || (rd_state == R_USED && rd_count == 10'd0 && !row_active)) &&
                            low_rows[4*op_g +: 4] != 4'hF)
                            low_rows[4*op_g +: 4] <= low_rows[4*op_g +: 4] + 1'b1;
                        if (rd_state == R_USED && rd_count != 10'd0 && rd_count <= GAIN_MAX && !row_active &&
                            !(rc_active && op_row == rc_at) &&
                            (!rc_found[op_g] || rd_count < rc_count[10*op_g +: 10])) begin
                            rc_found[op_g]          <= 1'b1;
                            rc_blk[BW*op_g +: BW]   <= op_blk;
                            rc_count[10*op_g +: 10] <= rd_count;
                        end

                        // the reclaimed row is looked at once its walk has ended
                        if (rc_active && !rc_walking && op_row == rc_at) begin
                            rc_seen  <= 1'b1;
                            rc_empty <= rd_state != R_USED || rd_count == 10'd0;
                        end
                    end
                end
            endcase

            // erase issues and events
            for (k = 0; k < 4; k = k + 1) begin
                // A core reset loses the events of erases in flight, so every die
                // that has not answered gets its erase again.
                if (core_restart && es_state[2*k +: 2] == E_ERASING)
                    es_todo[8*k +: 8] <= es_todo[8*k +: 8] | es_left[8*k +: 8];
                if (er_issue && er_issue_slot == k[1:0])
                    es_todo[8*k + {29'd0, er_issue_ch}] <= 1'b0;
                // An erase that a flash reset cut is issued again, because the die
                // may have stopped it. Only a failure that the die reports retires.
                if (er_done && er_done_slot == k[1:0]) begin
                    if (er_done_cut)
                        es_todo[8*k + {29'd0, er_done_ch}] <= 1'b1;
                    else
                        es_left[8*k + {29'd0, er_done_ch}] <= 1'b0;
                    if (er_done_fail && !er_done_cut)
                        es_fail[8*k + {29'd0, er_done_ch}] <= 1'b1;
                end
                if (es_state[2*k +: 2] == E_ERASING && es_todo[8*k +: 8] == 8'd0 && es_left[8*k +: 8] == 8'd0 &&
                    !(er_done && er_done_slot == k[1:0])) begin
                    es_state[2*k +: 2] <= |es_fail[8*k +: 8] ? E_FREE : E_ERASED;
                    row_erased         <= !(|es_fail[8*k +: 8]);
                    row_retired        <= |es_fail[8*k +: 8];
                    done_pend          <= 1'b1;
                    done_group         <= k[1];
                    done_blk           <= es_blk[BW*k +: BW];
                    done_fail          <= es_fail[8*k +: 8];
                    if (|es_fail[8*k +: 8]) begin
                        set_retired     <= 1'b1;
                        set_retired_row <= {k[1], es_blk[BW*k +: BW]};
                    end
                end
            end

            // hand an erased row to the row pointer, slot 0 of the group first
            for (k = 0; k < 2; k = k + 1)
                if (next_take[k]) begin
                    if (es_state[4*k +: 2] == E_ERASED)
                        es_state[4*k +: 2] <= E_FREE;
                    else
                        es_state[4*k + 2 +: 2] <= E_FREE;
                end

            // A walk cut by a core reset is started again by the next sweep.
            if (rc_walk_end || core_restart) begin
                rc_walking <= 1'b0;
                rc_seen    <= 1'b0;
            end

            // Reclaim one row at a time. An erasing row counts as erased, and the
            // row is walked again until its count is zero, because a line whose map
            // swap was still due during a walk was not found live.
            if (sweep_end && !core_restart) begin
                if (rc_active) begin
                    if (!rc_walking && rc_seen) begin
                        rc_seen <= 1'b0;
                        if (rc_empty) begin
                            rc_active    <= 1'b0;
                            reclaim_done <= 1'b1;
                            rcd_pend     <= 1'b1;
                        end else begin
                            rc_walking <= 1'b1;
                            rc_walk    <= 1'b1;
                        end
                    end
                end else if (rc_found[0] && low0 < low_limit && !(rc_found[1] && low1 < low0)) begin
                    rc_active     <= 1'b1;
                    rc_walking    <= 1'b1;
                    rc_walk       <= 1'b1;
                    rc_at         <= {1'b0, rc_blk[0 +: BW]};
                    reclaim_start <= 1'b1;
                    rcs_pend      <= 1'b1;
                    rcs_lines     <= rc_count[9:0];
                    rc_copies     <= 10'd0;
                end else if (rc_found[1] && low1 < low_limit) begin
                    rc_active     <= 1'b1;
                    rc_walking    <= 1'b1;
                    rc_walk       <= 1'b1;
                    rc_at         <= {1'b1, rc_blk[BW +: BW]};
                    reclaim_start <= 1'b1;
                    rcs_pend      <= 1'b1;
                    rcs_lines     <= rc_count[19:10];
                    rc_copies     <= 10'd0;
                end
            end

            // Probe each group's candidate for at most PROBE_CYCLES after its sweep.
            // No sweep starts meanwhile, so the candidate stays the probed row.
            if (sweep_end) begin
                er_wait    <= want_erase;
                probe_left <= PROBE_CYCLES;
            end else if (er_wait != 2'd0) begin
                probe_left <= probe_left - 1'b1;
                if (probe_left == 11'd0)
                    er_wait <= 2'd0;
            end

            // take a clear row into a free erase slot of its group
            for (k = 0; k < 2; k = k + 1)
                if (take[k]) begin
                    er_wait[k]               <= 1'b0;
                    cand_found[k]            <= 1'b0;
                    set_busy[k]              <= 1'b1;
                    set_busy_blk[BW*k +: BW] <= cand_blk[BW*k +: BW];
                    erase_count              <= 1'b1;
                    start_pend[k]            <= 1'b1;
                    start_blk[BW*k +: BW]    <= cand_blk[BW*k +: BW];
                    if (es_state[4*k +: 2] == E_FREE) begin
                        es_state[4*k +: 2]     <= E_ERASING;
                        es_blk[BW*(2*k) +: BW] <= cand_blk[BW*k +: BW];
                        es_todo[16*k +: 8]     <= 8'hFF;
                        es_left[16*k +: 8]     <= 8'hFF;
                        es_fail[16*k +: 8]     <= 8'd0;
                    end else begin
                        es_state[4*k + 2 +: 2]   <= E_ERASING;
                        es_blk[BW*(2*k+1) +: BW] <= cand_blk[BW*k +: BW];
                        es_todo[16*k + 8 +: 8]   <= 8'hFF;
                        es_left[16*k + 8 +: 8]   <= 8'hFF;
                        es_fail[16*k + 8 +: 8]   <= 8'd0;
                    end
                end
        end
    end

    wire unused = &{1'b0, incq_full, decq_full, incq_level, decq_level, inc_row, dec_row, full_row};

endmodule
