// Fill reads, load reads and the map port

`include "pocono_defs.vh"
`include "buffer_defs.vh"

module buffer_reads #(
    parameter CHANNELS = 8,
    parameter SLOTS    = 16,
    parameter SW       = 4,
    parameter ACCS     = 6,
    parameter AW       = 3,
    parameter FILLS    = 2,
    parameter LOADS    = 4
) (
    input                          clk,
    input                          rst,

    // slot table
    input      [3*SLOTS-1:0]       slot_state,
    input      [19*SLOTS-1:0]      slot_lla,
    input      [SLOTS-1:0]         slot_epoch,
    input      [AW*SLOTS-1:0]      slot_acc,
    output reg [SLOTS-1:0]         fill_done,
    input      [ACCS-1:0]          stripe_building,
    input      [ACCS:0]            acc_busy,

    // byte-valid reads and line writes behind the front
    output reg                     bv_en,
    output reg [SW-1:0]            bv_slot,
    output reg [8:0]               bv_beat,
    input      [16:0]              bv_data,
    input                          fv_en,
    input      [SW-1:0]            fv_slot,
    input                          back_block,
    output                         bw_en,
    output     [SW-1:0]            bw_slot,
    output     [8:0]               bw_beat,
    output     [15:0]              bw_be,
    output     [127:0]             bw_data,
    output     [16:0]              bw_valid,

    // fill fold
    output                         bf_valid,
    output     [AW-1:0]            bf_acc,
    output     [8:0]               bf_beat,
    output     [127:0]             bf_data,
    input                          bf_ready,

    // map reads of loads with an incomplete snapshot, in request order
    input                          lm_valid,
    input      [4:0]               lm_tag,
    input      [18:0]              lm_lla,

    // flash reads for loads
    input                          fr_valid,
    output                         fr_ready,
    input      [25:0]              fr_chunk,
    input      [4:0]               fr_tag,
    output reg                     frd_valid,
    output reg [4:0]               frd_tag,
    output reg [1:0]               frd_beat,
    output reg [127:0]             frd_data,
    output reg [1:0]               frd_status,
    output reg                     frd_last,

    // map cache
    output reg                     map_req_valid,
    input                          map_req_ready,
    output reg [1:0]               map_req_op,
    output reg [19:0]              map_req_key,
    output reg [31:0]              map_req_data,
    input                          map_rsp_valid,
    input      [31:0]              map_rsp_data,

    // swaps from the scheduler
    input                          sw_valid,
    output                         sw_ready,
    input      [4:0]               sw_index,
    input      [18:0]              sw_lla,
    input      [31:0]              sw_entry,
    input      [19:0]              sw_line,
    input                          sw_degrade,
    input                          sw_cut,
    input                          rw_valid,
    output                         rw_ready,
    input      [19:0]              rw_line,
    input                          rw_parity,
    output reg                     swr_valid,
    output reg [4:0]               swr_index,
    output reg [31:0]              swr_old,
    output reg                     lost_dec,
    output reg [10:0]              lost_row,
    input                          drain_start,
    output                         drain_busy,
    input      [1:0]               probe_valid,
    input      [19:0]              probe_block,
    output     [1:0]               probe_clear,

    // reverse-word and entry reads of reclaim, last on the map port
    input                          rc_req_valid,
    output                         rc_req_ready,
    input      [1:0]               rc_req_op,
    input      [19:0]              rc_req_key,
    output reg                     rcr_valid,
    output reg [31:0]              rcr_data,

    // rebuild engine: stripe lookup, freeze, scratch reads and clear
    output     [16:0]              rb_loc,
    input                          rb_held,
    input      [AW-1:0]            rb_acc,
    input      [7:0]               rb_kept_at,
    input      [8*SW-1:0]          rb_kept_slot,
    input      [7:0]               rb_taken,
    output                         rb_freeze,
    output     [AW-1:0]            rb_freeze_acc,
    output reg                     rbx_start,
    output reg                     rbx_par,
    output reg [SW-1:0]            rbx_src,
    output reg [7:0]               rbx_sectors,
    input                          rbx_busy,
    input                          rbo_valid,
    input      [8:0]               rbo_beat,
    input      [127:0]             rbo_data,
    output                         rbo_ready,
    output reg                     rb_clear,
    input                          rb_cleared,

    // fold jobs: a slot's beats into one or two accumulators
    input                          rf_req,
    input      [SW-1:0]            rf_slot,
    input      [AW-1:0]            rf_acc0,
    input                          rf_two,
    input      [AW-1:0]            rf_acc1,
    output reg                     rf_done,
    output reg                     line_lost,
    output reg                     rebuild_done,
    output     [SLOTS-1:0]         rebuild_wait,
    output reg                     fill_read,

    // read commands and their events
    output reg                     rq_valid,
    output reg [2:0]               rq_ch,
    output reg [25:0]              rq_fields,
    input                          rq_taken,
    input                          rev_valid,
    input      [5:0]               rev_id,
    input      [7:0]               rev_status,

    // read data from the channels
    input      [CHANNELS-1:0]      rdata_valid,
    output     [CHANNELS-1:0]      rdata_ready,
    input      [128*CHANNELS-1:0]  rdata,
    input      [6*CHANNELS-1:0]    rdata_id,
    input      [CHANNELS-1:0]      rdata_last,
    input      [CHANNELS-1:0]      rdata_bad,
    input      [CHANNELS-1:0]      rdata_cut
);

    integer i, k;
    integer ri, rk;
    integer e1, e2, e3, e4, e5;

    // ------------------------------------------------------------------
    // load map reads wait in request order

    wire        lmq_empty, lmq_full;
    wire [5:0]  lmq_level;
    wire [23:0] lmq_head;
    reg         lmq_pop;
    pc_sync_fifo #(.ADDR_W(5), .DATA_W(24)) load_map_queue (
        .clk(clk), .rst(rst),
        .wr_en(lm_valid), .wr_data({lm_tag, lm_lla}), .full(lmq_full),
        .rd_en(lmq_pop), .rd_data(lmq_head), .empty(lmq_empty), .level(lmq_level)
    );

    wire [7:0] mo_head;
    wire [1:0] rsp_kind  = mo_head[6:5];
    wire [4:0] rsp_index = mo_head[4:0];

    // entries of loads, by tag
    reg  [31:0] ent_ready;
    wire        ent_we = map_rsp_valid && rsp_kind == 2'd0;
    reg  [4:0]  ent_raddr;
    wire [31:0] ent_rdata;
    pc_ram_lut #(.ADDR_W(5), .DATA_W(32)) load_entries (
        .wclk(clk), .we(ent_we), .waddr(rsp_index), .wdata(map_rsp_data),
        .raddr(ent_raddr), .rdata(ent_rdata)
    );

    // ------------------------------------------------------------------
    // fill contexts

    localparam F_FREE = 3'd0, F_SCAN = 3'd1, F_ISSUE = 3'd2, F_ZERO = 3'd3, F_WAIT = 3'd4;
    localparam SCRATCH = ACCS;
    localparam DIES    = 2 * CHANNELS;
    localparam PER_DIE = SLOTS / DIES;
    localparam FW = (FILLS > 1) ? $clog2(FILLS) : 1;
    localparam LW = (LOADS > 1) ? $clog2(LOADS) : 1;

    reg [3*FILLS-1:0]   fc_state;
    reg [SW*FILLS-1:0]  fc_slot;
    reg [8*FILLS-1:0]   fc_missing, fc_issued, fc_taken, fc_received;
    reg [FILLS-1:0]     fc_map_sent, fc_map_done;
    reg [32*FILLS-1:0]  fc_entry;
    reg [10*FILLS-1:0]  fc_scan;
    reg [4*FILLS-1:0]   fc_events;
    reg [9*FILLS-1:0]   fc_zero_beat;
    reg [FILLS-1:0]     fc_cut;
    reg [8*FILLS-1:0]   fc_bad;
    reg [SLOTS-1:0]     assigned;

    // pick a Filling slot without a context
    reg          new_fill;
    reg [SW-1:0] new_slot;
    reg [FW-1:0] new_ctx;
    reg          ctx_free;
    always @(*) begin
        new_fill = 1'b0;
        new_slot = {SW{1'b0}};
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (slot_state[3*i +: 3] == `SLOT_FILLING && !assigned[i]) begin
                new_fill = 1'b1;
                new_slot = i[SW-1:0];
            end
        ctx_free = 1'b0;
        new_ctx  = {FW{1'b0}};
        for (i = FILLS - 1; i >= 0; i = i - 1)
            if (fc_state[3*i +: 3] == F_FREE) begin
                ctx_free = 1'b1;
                new_ctx  = i[FW-1:0];
            end
    end

    // ------------------------------------------------------------------
    // load contexts

    localparam L_FREE = 3'd0, L_ENTRY = 3'd1, L_ISSUE = 3'd2, L_WAIT = 3'd3, L_OUT = 3'd4,
               L_REBUILD = 3'd5;

    reg [3*LOADS-1:0]  lc_state;
    reg [5*LOADS-1:0]  lc_tag;
    reg [7*LOADS-1:0]  lc_chunk;
    reg [32*LOADS-1:0] lc_entry;
    reg [LOADS-1:0]    lc_data_done, lc_evt_done, lc_retry, lc_cut, lc_rb;
    reg [2*LOADS-1:0]  lc_status;

    reg          lc_free_any;
    reg [LW-1:0] lc_free;
    always @(*) begin
        lc_free_any = 1'b0;
        lc_free     = {LW{1'b0}};
        for (i = LOADS - 1; i >= 0; i = i - 1)
            if (lc_state[3*i +: 3] == L_FREE) begin
                lc_free_any = 1'b1;
                lc_free     = i[LW-1:0];
            end
    end
    assign fr_ready = lc_free_any;

    // one load context looks up its entry a cycle
    reg          look;
    reg [LW-1:0] look_ctx;
    always @(*) begin
        look     = 1'b0;
        look_ctx = {LW{1'b0}};
        ent_raddr = 5'd0;
        for (i = LOADS - 1; i >= 0; i = i - 1)
            if (lc_state[3*i +: 3] == L_ENTRY && ent_ready[lc_tag[5*i +: 5]]) begin
                look     = 1'b1;
                look_ctx = i[LW-1:0];
            end
        ent_raddr = lc_tag[5*look_ctx +: 5];
    end

    // captured beats of load reads
    reg          cap_we;
    reg [LW+1:0] cap_waddr;
    reg [127:0]  cap_wdata;
    reg [LW+1:0] cap_raddr;
    wire [127:0] cap_rdata;
    pc_ram_lut #(.ADDR_W(LW+2), .DATA_W(128)) load_capture (
        .wclk(clk), .we(cap_we), .waddr(cap_waddr), .wdata(cap_wdata),
        .raddr(cap_raddr), .rdata(cap_rdata)
    );

    // ------------------------------------------------------------------
    // rebuild engine state

    localparam R_IDLE = 3'd0, R_LOOK = 3'd1, R_FREEZE = 3'd2, R_RUN = 3'd3, R_DELIVER = 3'd4,
               R_CLEAR = 3'd5, R_FOLD = 3'd6;
    localparam PW = (PER_DIE > 1) ? $clog2(PER_DIE) : 1;

    reg [2:0]    rb_state;
    reg          rb_load, rb_has_target, rb_in_acc, rb_acc_src, rb_deliver;
    reg          rb_bad, rb_cut, rb_retry, rb_restart, rb_frozen_q, rb_copy;
    reg [2:0]    rb_client;
    reg [SW-1:0] rb_target;
    reg [19:0]   rb_line;
    reg [7:0]    rb_mask, rb_flash, rb_slots;
    reg [8*PW-1:0] rb_slot_line;
    reg [AW-1:0] rb_a;
    reg [7:0]    rb_iss_left, rb_iss_sectors;
    reg [2:0]    rb_iss_sector;
    reg [6:0]    rb_out;
    reg [1:0]    rb_wait, rb_gap;
    reg [1:0]    rb_settle;
    reg [AW-1:0] rb_fold_acc;
    reg          rf_started, rf_second;

    assign rb_loc        = rb_line[19:3];
    assign rb_freeze     = rb_state == R_FREEZE || (rb_state == R_RUN && rb_in_acc);
    assign rb_freeze_acc = rb_a;

    // ------------------------------------------------------------------
    // read command requests, loads ahead of fills ahead of rebuilds

    // lowest set sector
    function [2:0] first_pending;
        input [7:0] v;
        integer n;
        begin
            first_pending = 3'd0;
            for (n = 7; n >= 0; n = n - 1)
                if (v[n])
                    first_pending = n[2:0];
        end
    endfunction
    // the next read command, held in the request register until a channel takes it
    reg        rq_next;
    reg [2:0]  rq_next_ch;
    reg [25:0] rq_next_fields;
    always @(*) begin
        rq_next        = 1'b0;
        rq_next_ch     = 3'd0;
        rq_next_fields = 26'd0;
        if (rb_state == R_RUN && rb_iss_left != 8'd0) begin
            rq_next        = 1'b1;
            rq_next_ch     = first_pending(rb_iss_left);
            rq_next_fields = {`ID_LOAD, 1'b1, rb_iss_sector, rb_line[19:3], rb_iss_sector};
        end
        for (i = FILLS - 1; i >= 0; i = i - 1) begin
            if (fc_state[3*i +: 3] == F_ISSUE &&
                (fc_missing[8*i +: 8] & ~fc_issued[8*i +: 8]) != 8'd0) begin
                rq_next        = 1'b1;
                rq_next_ch     = fc_entry[32*i + 10 +: 3];
                rq_next_fields = {`ID_FILL, 1'b0, i[2:0], fc_entry[32*i + 13 +: 17],
                                  first_pending(fc_missing[8*i +: 8] & ~fc_issued[8*i +: 8])};
            end
        end
        for (i = LOADS - 1; i >= 0; i = i - 1) begin
            if (lc_state[3*i +: 3] == L_ISSUE) begin
                rq_next        = 1'b1;
                rq_next_ch     = lc_entry[32*i + 10 +: 3];
                rq_next_fields = {`ID_LOAD, 1'b0, i[2:0], lc_entry[32*i + 13 +: 17], lc_chunk[7*i + 4 +: 3]};
            end
        end
    end

    // outstanding events of fill reads
    reg [4*FILLS-1:0] ev_inc, ev_dec;
    always @(*) begin
        ev_inc = {4*FILLS{1'b0}};
        ev_dec = {4*FILLS{1'b0}};
        for (i = 0; i < FILLS; i = i + 1) begin
            if (rq_taken && rq_fields[25:24] == `ID_FILL && rq_fields[22:20] == i[2:0])
                ev_inc[4*i] = 1'b1;
            if (rev_valid && rev_id[5:4] == `ID_FILL && rev_id[2:0] == i[2:0])
                ev_dec[4*i] = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // read data intake, one beat a cycle

    reg  [6*CHANNELS-1:0] rd_count;
    reg  [2:0]            rd_rr;
    reg                   f1_valid;
    reg                   f1_go;

    // A beat from a channel or from a rebuild read lands in one of two entries.
    // The pick is made a cycle ahead and registered, so the channel's ready and
    // the entry enables come from flip-flops. A beat is picked only while an
    // entry is sure to be free without counting the takes of this cycle.
    reg          cap_q, cap_pseudo_q;

    // Copy of cap_pseudo_q for the 128-bit capture mux and the entry fields,
    // kept apart so that the pick and the entry enables see a short net.
    (* keep *) reg cap_pseudo_data_q;
    reg  [2:0]   cap_ch_q;
    reg  [1:0]   cap_entry_q;
    reg  [1:0]   q_valid;
    reg          q_wp, q_rp;
    wire [CHANNELS-1:0] popping = (cap_q && !cap_pseudo_q) ? ({{CHANNELS-1{1'b0}}, 1'b1} << cap_ch_q) :
                                                             {CHANNELS{1'b0}};
    reg        ch_sel;
    reg [2:0]  ch_pick;
    reg [2:0]  pick;
    always @(*) begin
        ch_sel  = 1'b0;
        ch_pick = 3'd0;
        for (i = CHANNELS - 1; i >= 0; i = i - 1) begin
            pick = i[2:0] + rd_rr;
            if (rdata_valid[pick] && !popping[pick]) begin
                ch_sel  = 1'b1;
                ch_pick = pick;
            end
        end
    end
    wire pseudo_sel = !ch_sel && rbo_valid && !(cap_q && cap_pseudo_q);
    wire room       = !(&q_valid) && !(cap_q && |q_valid);
    wire cap_next   = (ch_sel || pseudo_sel) && room;
    assign rdata_ready = popping & rdata_valid;
    assign rbo_ready   = cap_q && cap_pseudo_q;
    wire   cap_beat    = cap_q && (cap_pseudo_q || rdata_valid[cap_ch_q]);

    reg  [11:0]  q_id;
    reg  [255:0] q_data;
    reg  [11:0]  q_index;
    reg  [1:0]   q_last, q_cut, q_pseudo, q_src, q_bad;
    wire         r0_valid  = q_valid[q_rp];
    wire [5:0]   r0_id     = q_id[6*q_rp +: 6];
    wire [127:0] r0_data   = q_data[128*q_rp +: 128];
    wire [5:0]   r0_index  = q_index[6*q_rp +: 6];
    wire         r0_last   = q_last[q_rp];
    wire         r0_cut    = q_cut[q_rp];
    wire         r0_bad    = q_bad[q_rp];
    wire         r0_src    = q_src[q_rp];
    wire         r0_free;
    wire [5:0]   rb_client_id = rb_load ? {`ID_LOAD, 1'b0, rb_client} : {`ID_FILL, 1'b0, rb_client};

    // capture the picked beat into its entry
    wire [5:0]   cap_id    = cap_pseudo_data_q ? (rb_deliver ? rb_client_id : {`ID_LOAD, 1'b1, rbo_beat[8:6]})
                                          : rdata_id[6*cap_ch_q +: 6];
    wire [127:0] cap_data  = cap_pseudo_data_q ? rbo_data : rdata[128*cap_ch_q +: 128];
    wire [5:0]   cap_index = cap_pseudo_data_q ? rbo_beat[5:0] : rd_count[6*cap_ch_q +: 6];
    // Keep four copies of each entry enable, one for each quarter of the data,
    // so that no copy drives more than about 32 flip-flops. Each copy has a
    // process of its own with keep, or Yosys merges them.
    wire [7:0] cap_load;
    genvar ge, gq;
    generate
        for (ge = 0; ge < 2; ge = ge + 1) begin : entry
            for (gq = 0; gq < 4; gq = gq + 1) begin : copy
                reg load;
                (* keep *)
                always @(posedge clk or posedge rst)
                    if (rst)
                        load <= 1'b0;
                    else
                        load <= cap_next && (q_wp ^ cap_q) == ge;
                assign cap_load[4*ge + gq] = load;
            end
        end
    endgenerate

    integer qe, qq;
    always @(posedge clk)
        for (qe = 0; qe < 2; qe = qe + 1) begin
            for (qq = 0; qq < 4; qq = qq + 1)
                if (cap_load[4*qe + qq])
                    q_data[128*qe + 32*qq +: 32] <= cap_data[32*qq +: 32];
            if (cap_load[4*qe]) begin
                q_id[6*qe +: 6]       <= cap_id;
                q_index[6*qe +: 6]    <= cap_index;
                q_last[qe]            <= cap_pseudo_data_q ? &rbo_beat[5:0] : rdata_last[cap_ch_q];
                q_cut[qe]             <= !cap_pseudo_data_q && rdata_cut[cap_ch_q];
                q_bad[qe]             <= !cap_pseudo_data_q && rdata_bad[cap_ch_q];
                q_pseudo[qe]          <= cap_pseudo_data_q;
                q_src[qe]             <= cap_pseudo_data_q && !rb_deliver && !rbx_par;
            end
        end

    // beats of fills and of rebuilds still waiting in either entry
    reg [FILLS-1:0] q_fill;
    reg             q_rb;
    integer         qf;
    always @(*) begin
        q_fill = {FILLS{1'b0}};
        q_rb   = 1'b0;
        for (qf = 0; qf < 2; qf = qf + 1) begin
            if (q_valid[qf] && q_id[6*qf + 4 +: 2] == `ID_FILL)
                q_fill = q_fill | ({{FILLS-1{1'b0}}, 1'b1} << q_id[6*qf +: FW]);
            if (q_valid[qf] && (q_id[6*qf + 3 +: 3] == {`ID_LOAD, 1'b1} || q_pseudo[qf]))
                q_rb = 1'b1;
        end
    end

    wire         in_sel   = r0_valid;
    wire [5:0]   in_id    = r0_id;
    wire [127:0] in_data  = r0_data;
    wire [5:0]   in_index = r0_index;
    wire         in_load  = in_id[5:3] == {`ID_LOAD, 1'b0};
    wire         in_rb    = in_id[5:3] == {`ID_LOAD, 1'b1};
    wire         in_fill  = in_id[5:4] == `ID_FILL;
    wire [FW-1:0] in_fctx = in_id[FW-1:0];
    wire [LW-1:0] in_lctx = in_id[LW-1:0];

    wire [2:0] in_sector = first_pending(fc_issued[8*in_fctx +: 8] & ~fc_taken[8*in_fctx +: 8]);

    // slot of a line of a die
    function [SW-1:0] slot_of;
        input [PW-1:0] line;
        input [3:0]    die;
        begin
            slot_of = line * DIES + die;
        end
    endfunction

    // line of a slot on its die
    /* verilator lint_off UNUSEDSIGNAL */
    function [PW-1:0] kept_line;
        input [SW-1:0] slot;
        reg   [SW-1:0] line;
        begin
            line      = slot / DIES[SW-1:0];
            kept_line = line[PW-1:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // the byte-valid read port of a slot pair belongs to the front when it reads it
    function pair_free;
        input [SW-2:0] pair;
        begin
            pair_free = !(fv_en && fv_slot[SW-1:1] == pair);
        end
    endfunction
    wire unused_pair = &{1'b0, fv_slot[0]};

    // merge stage 0: take a beat and read its valid bits
    // A beat is taken only into an empty stage, so no take waits on the write
    // decision of the beat before, and the stage's data register is enabled
    // from its valid flip-flop alone.
    wire         f1_free   = !f1_valid;
    // a beat that a flash reset cut is dropped, and the sector is read again
    wire         take_fill = in_sel && in_fill && !r0_cut && !r0_bad && f1_free &&
                             pair_free(fc_slot[SW*in_fctx + 1 +: SW-1]);
    wire         drop_fill = in_sel && in_fill && r0_cut;
    // an uncorrectable sector is dropped unmerged and later rebuilt from its stripe
    wire         bad_fill  = in_sel && in_fill && !r0_cut && r0_bad;
    wire         take_load = in_sel && in_load;
    wire         take_rb;
    // a slot read for a rebuild counts with its valid bytes only, so it goes
    // through the merge stage for its byte-valid bits but writes nothing
    wire         take_src  = in_sel && in_rb && r0_src && f1_free && pair_free(rbx_src[SW-1:1]);
    assign r0_free = !r0_valid || take_fill || drop_fill || bad_fill || take_load || take_rb || take_src;
    wire   r0_pop  = r0_valid && r0_free;

    // zero fill beats when no channel beat is taken
    reg          zero_sel;
    reg [FW-1:0] zero_ctx;
    always @(*) begin
        zero_sel = 1'b0;
        zero_ctx = {FW{1'b0}};
        for (i = FILLS - 1; i >= 0; i = i - 1)
            if (fc_state[3*i +: 3] == F_ZERO) begin
                zero_sel = 1'b1;
                zero_ctx = i[FW-1:0];
            end
    end
    wire [8:0] zero_beat = fc_zero_beat[9*zero_ctx +: 9];
    wire       take_zero = !take_fill && !take_src && zero_sel && f1_free && pair_free(fc_slot[SW*zero_ctx + 1 +: SW-1]) &&
                           fc_missing[8*zero_ctx + zero_beat[8:6]];
    wire       skip_zero = !take_fill && !take_src && zero_sel && !fc_missing[8*zero_ctx + zero_beat[8:6]];

    // scan of byte-valid bits when the merge does not need the port
    reg          scan_sel;
    reg [FW-1:0] scan_ctx;
    always @(*) begin
        scan_sel = 1'b0;
        scan_ctx = {FW{1'b0}};
        for (i = FILLS - 1; i >= 0; i = i - 1)
            if (fc_state[3*i +: 3] == F_SCAN && !fc_scan[10*i + 9]) begin
                scan_sel = 1'b1;
                scan_ctx = i[FW-1:0];
            end
    end
    wire take_scan = !take_fill && !take_src && !take_zero && scan_sel && pair_free(fc_slot[SW*scan_ctx + 1 +: SW-1]);

    always @(*) begin
        bv_en   = take_fill || take_src || take_zero || take_scan;
        bv_slot = take_fill ? fc_slot[SW*in_fctx +: SW]
                : take_src  ? rbx_src
                : take_zero ? fc_slot[SW*zero_ctx +: SW]
                            : fc_slot[SW*scan_ctx +: SW];
        bv_beat = take_fill ? {in_sector, in_index}
                : take_src  ? {in_id[2:0], in_index}
                : take_zero ? zero_beat
                            : fc_scan[10*scan_ctx +: 9];
    end

    // merge stage 1: write the missing bytes, fold them, mark the beat valid
    reg          f1_first, f1_second, f1_third;
    reg [FW-1:0] f1_ctx;
    reg [SW-1:0] f1_slot;
    reg [8:0]    f1_beat;
    reg [127:0]  f1_data;
    reg          f1_zero, f1_src;
    reg [15:0]   f1_have;
    reg          scan_valid, scan_valid2, scan_valid3;
    reg [FW-1:0] scan_q_ctx, scan_q2_ctx, scan_q3_ctx;
    reg [8:0]    scan_q_beat, scan_q2_beat, scan_q3_beat;

    wire        f1_epoch  = slot_epoch[f1_slot];
    wire [15:0] have_now  = (bv_data[16] == f1_epoch) ? bv_data[15:0] : 16'd0;
    // the valid bits arrive in the third cycle of the stage, from a register
    // after the RAM, and are kept for a write that has to wait
    wire [15:0] have      = f1_third ? have_now : f1_have;
    wire [15:0] missing   = ~have;
    reg  [127:0] fill_bytes, src_bytes;
    always @(*) begin
        for (k = 0; k < 16; k = k + 1) begin
            fill_bytes[8*k +: 8] = (missing[k] && !f1_zero) ? f1_data[8*k +: 8] : 8'd0;
            src_bytes[8*k +: 8]  = have[k] ? f1_data[8*k +: 8] : 8'd0;
        end
    end
    // the fold of fill bytes waits in its own register, so the write needs no
    // answer from the stripe builder in the same cycle
    reg          f2_valid;
    reg [AW-1:0] f2_acc;
    reg [8:0]    f2_beat;
    reg [127:0]  f2_data;
    always @(*) begin
        f1_go = f1_valid && !f1_first && !f1_second && !back_block && (f1_zero || !f2_valid);
    end
    // rebuild sources fold into the scratch accumulator through the fill fold register
    assign take_rb = in_sel && in_rb && !r0_src && !f2_valid && !(f1_go && !f1_zero);

    assign bw_en    = f1_go && !f1_src;
    assign bw_slot  = f1_slot;
    assign bw_beat  = f1_beat;
    assign bw_be    = missing;
    assign bw_data  = fill_bytes;
    assign bw_valid = {f1_epoch, 16'hFFFF};
    assign bf_valid = f2_valid;
    assign bf_acc   = f2_acc;
    assign bf_beat  = f2_beat;
    assign bf_data  = f2_data;

    wire scan_epoch = slot_epoch[fc_slot[SW*scan_q3_ctx +: SW]];
    wire scan_full  = bv_data[16] == scan_epoch && &bv_data[15:0];

    // The merge and fold data registers load whenever their stage is empty,
    // so their enables come from flip-flops, four copies each; the valid bits
    // say what they hold.
    wire       f1_next = take_fill || take_src || take_zero || (f1_valid && !f1_go);
    wire       f2_next = (f1_go && !f1_zero) || take_rb || (f2_valid && !(bf_valid && bf_ready));
    wire [3:0] f1_open, f2_open;
    genvar gc;
    generate
        for (gc = 0; gc < 4; gc = gc + 1) begin : open_copy
            reg one, two;
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    one <= 1'b1;
                else
                    one <= !f1_next;
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    two <= 1'b1;
                else
                    two <= !f2_next;
            assign f1_open[gc] = one;
            assign f2_open[gc] = two;
        end
    endgenerate

    integer dq;
    always @(posedge clk) begin
        for (dq = 0; dq < 4; dq = dq + 1) begin
            if (f1_open[dq])
                f1_data[32*dq +: 32] <= in_data[32*dq +: 32];
            if (f2_open[dq])
                f2_data[32*dq +: 32] <= (f1_go && !f1_zero) ? (f1_src ? src_bytes[32*dq +: 32] : fill_bytes[32*dq +: 32])
                                                           : in_data[32*dq +: 32];
        end
        if (f2_open[0]) begin
            f2_acc  <= (f1_go && !f1_zero && !f1_src) ? slot_acc[AW*f1_slot +: AW] : rb_fold_acc;
            f2_beat <= (f1_go && !f1_zero) ? f1_beat : {in_id[2:0], in_index};
        end
        cap_wdata <= in_data;
    end

    // ------------------------------------------------------------------
    // map port

    localparam M_LOAD = 2'd0, M_SWAP = 2'd1, M_FILL = 2'd2, M_DEGRADE = 2'd3;

    wire       mo_empty, mo_full;
    wire [3:0] mo_level;
    reg        mo_push;
    reg  [7:0] mo_data;
    pc_sync_fifo #(.ADDR_W(3), .DATA_W(8)) map_order (
        .clk(clk), .rst(rst),
        .wr_en(mo_push), .wr_data(mo_data), .full(mo_full),
        .rd_en(map_rsp_valid), .rd_data(mo_head), .empty(mo_empty), .level(mo_level)
    );

    reg        rev_pend;
    reg [19:0] rev_line;
    reg [18:0] rev_lla;

    // A slot whose fill found its line lost programs zeros where bytes are
    // missing. Its swap is followed by a write of the lost entry (valid clear,
    // degraded set), whose answer takes the new line out of its row count.
    reg  [SLOTS-1:0] slot_lost;
    reg              lost_pend;
    reg  [18:0]      lost_lla;
    reg              swap_lost;
    always @(*) begin
        swap_lost = 1'b0;
        for (i = 0; i < SLOTS; i = i + 1)
            if (slot_lost[i] && slot_state[3*i +: 3] == `SLOT_PROGRAMMING && slot_lla[19*i +: 19] == sw_lla)
                swap_lost = 1'b1;
    end

    reg          fmap_sel;
    reg [FW-1:0] fmap_ctx;
    always @(*) begin
        fmap_sel = 1'b0;
        fmap_ctx = {FW{1'b0}};
        for (i = FILLS - 1; i >= 0; i = i - 1)
            if (fc_state[3*i +: 3] != F_FREE && !fc_map_sent[i]) begin
                fmap_sel = 1'b1;
                fmap_ctx = i[FW-1:0];
            end
    end

    wire map_free  = !map_req_valid || map_req_ready;
    wire map_lost  = map_free && !mo_full && lost_pend;
    wire map_hold  = rev_pend || lost_pend;
    wire map_load  = map_free && !mo_full && !map_hold && !lmq_empty;
    wire map_rev   = map_free && rev_pend && !lost_pend;
    wire map_swap  = map_free && !mo_full && !map_hold && lmq_empty && sw_valid;
    wire map_rw    = map_free && !map_hold && lmq_empty && !sw_valid && rw_valid;
    wire map_fill  = map_free && !mo_full && !map_hold && lmq_empty && !sw_valid && !rw_valid && fmap_sel;
    assign sw_ready = map_swap;
    assign rw_ready = map_rw;
    wire map_rc    = map_free && !mo_full && !map_hold && lmq_empty && !sw_valid && !rw_valid && !fmap_sel &&
                     rc_req_valid;
    assign rc_req_ready = map_rc;

    // Rows named by loads past their map read. The row manager probes one row
    // of each group, and the row is clear once a whole round of the 32 load
    // entries and every load context has passed without naming it. A map answer
    // that arrives during the probe cannot name the row: its count was zero
    // when the sweep read it, and a count falls only after the swap that moved
    // the row's last line has been answered, behind every earlier map read.
    wire [11:0] probe_rdata;
    reg  [4:0]  probe_at;
    pc_ram_lut #(.ADDR_W(5), .DATA_W(12)) load_rows (
        .wclk(clk), .we(ent_we), .waddr(rsp_index),
        .wdata({map_rsp_data[`PC_MAP_VALID], map_rsp_data[`PC_MAP_GROUP], map_rsp_data[`PC_MAP_BLOCK]}),
        .raddr(probe_at), .rdata(probe_rdata)
    );

    reg [1:0] probe_named;
    integer   pg;
    always @(*) begin
        for (pg = 0; pg < 2; pg = pg + 1) begin
            probe_named[pg] = ent_ready[probe_at] && probe_rdata[11] && probe_rdata[10] == pg[0] &&
                              probe_rdata[9:0] == probe_block[10*pg +: 10];
            for (i = 0; i < LOADS; i = i + 1)
                if (lc_state[3*i +: 3] != L_FREE && lc_state[3*i +: 3] != L_ENTRY &&
                    lc_entry[32*i + `PC_MAP_VALID] && lc_entry[32*i + `PC_MAP_GROUP] == pg[0] &&
                    lc_entry[32*i + 19 +: 10] == probe_block[10*pg +: 10])
                    probe_named[pg] = 1'b1;
        end
    end

    // count the entries passed since the last one that named the row
    reg [11:0] probe_run;
    integer    pr;
    assign probe_clear = {probe_run[11], probe_run[5]};
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            probe_at  <= 5'd0;
            probe_run <= 12'd0;
        end else begin
            probe_at <= probe_at + 1'b1;
            for (pr = 0; pr < 2; pr = pr + 1)
                if (!probe_valid[pr] || probe_named[pr])
                    probe_run[6*pr +: 6] <= 6'd0;
                else if (!probe_run[6*pr + 5])
                    probe_run[6*pr +: 6] <= probe_run[6*pr +: 6] + 1'b1;
        end
    end

    // Loads that may hold a map entry of a failed parity stripe drain before
    // the stripe is released. Each load that waits for a map read is counted
    // in the generation current at its request, and a drain flips the
    // generation and waits for the old one to answer, so new loads never hold
    // it. A drain asked while one runs flips again when the first ends.
    reg  [31:0] load_gen;
    reg  [5:0]  gen_count0, gen_count1;
    reg         gen_now, drain_more;
    wire        gen_in   = lm_valid;
    wire        gen_out  = frd_valid && frd_last;
    wire        gen_old  = load_gen[frd_tag];
    wire [5:0]  old_count = gen_now ? gen_count0 : gen_count1;
    wire        gen_flip = (drain_start || drain_more) && old_count == 6'd0;
    assign drain_busy = drain_more || old_count != 6'd0;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            load_gen   <= 32'd0;
            gen_count0 <= 6'd0;
            gen_count1 <= 6'd0;
            gen_now    <= 1'b0;
            drain_more <= 1'b0;
        end else begin
            if (gen_in)
                load_gen[lm_tag] <= gen_now;
            gen_count0 <= gen_count0 + {5'd0, gen_in && !gen_now} - {5'd0, gen_out && !gen_old && gen_count0 != 6'd0};
            gen_count1 <= gen_count1 + {5'd0, gen_in && gen_now} - {5'd0, gen_out && gen_old && gen_count1 != 6'd0};
            if (gen_flip)
                gen_now <= !gen_now;
            drain_more <= (drain_start || drain_more) && !gen_flip;
        end
    end

    always @(*) begin
        lmq_pop = map_load;
        mo_push = map_load || map_swap || map_fill || map_rc || map_lost;
        // reclaim answers carry the degrade kind, which no one else reads, and
        // the answer of a lost-entry write is the degrade kind with index 1
        mo_data = map_lost ? {1'b0, M_DEGRADE, 5'd1}
                : map_load ? {1'b0, M_LOAD, lmq_head[23:19]}
                : map_swap ? {1'b0, sw_degrade && !sw_cut ? M_DEGRADE : M_SWAP, sw_degrade && !sw_cut ? 5'd0 : sw_index}
                : map_fill ? {1'b0, M_FILL, {5-FW{1'b0}}, fmap_ctx}
                           : {1'b1, M_DEGRADE, 5'd0};
    end

    // ------------------------------------------------------------------
    // frd output

    reg          out_busy;
    reg [LW-1:0] out_ctx;
    reg [1:0]    out_beat;
    reg          out_sel;
    reg [LW-1:0] out_pick;
    always @(*) begin
        out_sel  = 1'b0;
        out_pick = {LW{1'b0}};
        for (i = LOADS - 1; i >= 0; i = i - 1)
            if (lc_state[3*i +: 3] == L_OUT) begin
                out_sel  = 1'b1;
                out_pick = i[LW-1:0];
            end
        cap_raddr = {out_ctx, out_beat};
    end

    // ------------------------------------------------------------------
    // rebuild engine: requests, freeze test and source list

    // fills first, so a load's rebuild never holds the engine from a fill it waits for
    // A fill whose old copy is degraded gives its context back and waits by slot,
    // with its sectors and line in a small table, so waiting rebuilds never hold
    // the contexts that the members of a frozen stripe need.
    reg  [SLOTS-1:0] rb_need, rb_skip;
    reg  [13:0]      rb_hold;
    reg  [11:0]      rb_rest;
    assign rebuild_wait = rb_need;
    wire [27:0]      need_rdata;
    reg              need_we;
    reg  [SW-1:0]    need_waddr;
    reg  [27:0]      need_wdata;
    reg  [FW-1:0]    need_ctx;
    reg              need_scan, need_bad;
    reg              rq_fill_any, rq_load_any;
    reg  [SLOTS-1:0] rq_fill_pool;
    reg  [SW-1:0]    rq_fill_slot;
    reg  [LW-1:0]    rq_load_ctx;

    // take the chosen load's fields whole, then slice them, so no index multiplier is built
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] rq_load_entry = lc_entry[32*rq_load_ctx +: 32];
    wire [6:0]  rq_load_chunk = lc_chunk[7*rq_load_ctx +: 7];
    /* verilator lint_on UNUSEDSIGNAL */
    pc_ram_lut #(.ADDR_W(SW), .DATA_W(28)) rebuild_needs (
        .wclk(clk), .we(need_we), .waddr(need_waddr), .wdata(need_wdata),
        .raddr(rq_fill_slot), .rdata(need_rdata)
    );
    always @(*) begin
        need_we    = 1'b0;
        need_waddr = {SW{1'b0}};
        need_wdata = 28'd0;
        need_ctx   = {FW{1'b0}};
        for (e1 = FILLS - 1; e1 >= 0; e1 = e1 - 1) begin
            need_scan = fc_state[3*e1 +: 3] == F_SCAN && fc_scan[10*e1 + 9] && fc_map_done[e1] &&
                        fc_missing[8*e1 +: 8] != 8'd0 && fc_entry[32*e1 + 31] && fc_entry[32*e1 + 30] &&
                        !(scan_valid && scan_q_ctx == e1[FW-1:0]) && !(scan_valid2 && scan_q2_ctx == e1[FW-1:0]) &&
                        !(scan_valid3 && scan_q3_ctx == e1[FW-1:0]);
            // a read that ended with uncorrectable sectors waits the same way for their rebuild
            need_bad  = fc_state[3*e1 +: 3] == F_WAIT && fc_bad[8*e1 +: 8] != 8'd0 && !fc_cut[e1] &&
                        ((fc_received[8*e1 +: 8] | fc_bad[8*e1 +: 8]) & fc_missing[8*e1 +: 8]) == fc_missing[8*e1 +: 8] &&
                        fc_events[4*e1 +: 4] == 4'd0 && !(f1_valid && f1_ctx == e1[FW-1:0]) && !f2_valid &&
                        !q_fill[e1];
            if (need_scan || need_bad) begin
                need_we    = 1'b1;
                need_ctx   = e1[FW-1:0];
                need_waddr = fc_slot[SW*e1 +: SW];
                need_wdata = {need_scan ? fc_missing[8*e1 +: 8] : fc_bad[8*e1 +: 8], fc_entry[32*e1 + 10 +: 20]};
            end
        end
        // a fill that gave way waits until every other fill has had its turn
        rq_fill_any  = |rb_need;
        rq_fill_pool = |(rb_need & ~rb_skip) ? rb_need & ~rb_skip : rb_need;
        rq_fill_slot = {SW{1'b0}};
        for (e1 = SLOTS - 1; e1 >= 0; e1 = e1 - 1)
            if (rq_fill_pool[e1])
                rq_fill_slot = e1[SW-1:0];
        rq_load_any = 1'b0;
        rq_load_ctx = {LW{1'b0}};
        for (e1 = LOADS - 1; e1 >= 0; e1 = e1 - 1)
            if (lc_state[3*e1 +: 3] == L_REBUILD) begin
                rq_load_any = 1'b1;
                rq_load_ctx = e1[LW-1:0];
            end
    end

    // The stripe is still being built, so its accumulator is read only once no
    // member but the target can change: every other member Ready or on flash,
    // and no fold into it in flight.
    reg          frozen_now;
    reg [2:0]    st_now;
    reg [SLOTS-1:0] rb_waiting;
    always @(*) begin
        rb_waiting = rb_need;
        frozen_now = rb_held && rb_acc == rb_a && !stripe_building[rb_a] && !acc_busy[rb_a] &&
                     !(f2_valid && f2_acc == rb_a) && !(f1_valid && slot_acc[AW*f1_slot +: AW] == rb_a);
        for (e2 = 0; e2 < SLOTS; e2 = e2 + 1) begin
            st_now = slot_state[3*e2 +: 3];
            if (slot_acc[AW*e2 +: AW] == rb_a && st_now != `SLOT_FREE && st_now != `SLOT_READY && st_now != `SLOT_KEPT &&
                !rb_waiting[e2] && !(rb_has_target && rb_target == e2[SW-1:0]))
                frozen_now = 1'b0;
        end
    end

    // sources by channel: a Ready slot of the stripe, the kept slot of a line
    // cut at that position, or the flash copy
    reg [7:0]      src_slot, src_flash;
    reg [8*PW-1:0] src_line;
    reg            on_die;
    always @(*) begin
        for (e3 = 0; e3 < 8; e3 = e3 + 1) begin
            src_slot[e3]  = 1'b0;
            src_line[PW*e3 +: PW] = {PW{1'b0}};
            on_die = 1'b0;
            // walk both groups with constant slot numbers, so no index multiplier is built
            for (e4 = 0; e4 < 2 * PER_DIE; e4 = e4 + 1) begin
                e5 = (e4 / 2) * DIES + (e4 % 2) * 8 + e3;
                if (e4[0] == rb_line[19] &&
                    slot_acc[AW*e5 +: AW] == rb_a && slot_state[3*e5 +: 3] != `SLOT_FREE) begin
                    if (rb_has_target && rb_target == e5[SW-1:0])
                        on_die = 1'b1;
                    else if (slot_state[3*e5 +: 3] == `SLOT_READY || rb_waiting[e5]) begin
                        src_slot[e3] = 1'b1;
                        src_line[PW*e3 +: PW] = e4[PW:1];
                    end
                end
            end
            if (e3[2:0] == rb_line[2:0] ||
                (rb_in_acc && (e3[2:0] == rb_line[5:3] || !rb_taken[e3] || on_die))) begin
                src_slot[e3]  = 1'b0;
                src_flash[e3] = 1'b0;
            end else begin
                src_slot[e3]  = (src_slot[e3] && rb_in_acc) || rb_kept_at[e3];
                src_flash[e3] = !src_slot[e3];
                if (rb_kept_at[e3])
                    src_line[PW*e3 +: PW] = kept_line(rb_kept_slot[SW*e3 +: SW]);
            end
        end
    end

    // the line of the kept slot at each position
    reg [8*PW-1:0] kept_lines;
    integer        kc;
    always @(*) begin
        for (kc = 0; kc < 8; kc = kc + 1)
            kept_lines[PW*kc +: PW] = kept_line(rb_kept_slot[SW*kc +: SW]);
    end
    wire [7:0] rb_target_at = 8'd1 << rb_line[2:0];

    wire rb_go   = rb_state == R_RUN && &rb_settle;
    wire rb_redo = rb_go && rb_bad && (!rb_retry || rb_cut);
    wire rb_hand = rb_go && !rb_redo && (rb_load || ctx_free);
    wire fill_go = new_fill && ctx_free && !(rb_hand && !rb_load);
    wire rb_quiet = !q_rb && !(f1_valid && f1_src) && !(f2_valid && f2_acc == rb_fold_acc) &&
                    !acc_busy[rb_fold_acc] && !rbx_busy && rb_gap == 2'd0;

    // ------------------------------------------------------------------
    // state

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fc_state     <= {3*FILLS{1'b0}};
            fc_slot      <= {SW*FILLS{1'b0}};
            fc_missing   <= {8*FILLS{1'b0}};
            fc_issued    <= {8*FILLS{1'b0}};
            fc_taken     <= {8*FILLS{1'b0}};
            fc_received  <= {8*FILLS{1'b0}};
            fc_map_sent  <= {FILLS{1'b0}};
            fc_map_done  <= {FILLS{1'b0}};
            fc_entry     <= {32*FILLS{1'b0}};
            fc_scan      <= {10*FILLS{1'b0}};
            fc_events    <= {4*FILLS{1'b0}};
            fc_zero_beat <= {9*FILLS{1'b0}};
            fc_cut       <= {FILLS{1'b0}};
            fc_bad       <= {8*FILLS{1'b0}};
            assigned     <= {SLOTS{1'b0}};
            lc_retry     <= {LOADS{1'b0}};
            lc_cut       <= {LOADS{1'b0}};
            lc_rb        <= {LOADS{1'b0}};
            cap_q        <= 1'b0;
            cap_pseudo_q <= 1'b0;
            cap_pseudo_data_q <= 1'b0;
            cap_ch_q     <= 3'd0;
            cap_entry_q  <= 2'd0;
            q_valid      <= 2'd0;
            q_wp         <= 1'b0;
            q_rp         <= 1'b0;
            f1_src       <= 1'b0;
            rb_state     <= R_IDLE;
            rb_need      <= {SLOTS{1'b0}};
            rb_skip      <= {SLOTS{1'b0}};
            rb_hold      <= 14'd0;
            rb_rest      <= 12'd0;
            rb_load      <= 1'b0;
            rb_has_target <= 1'b0;
            rb_in_acc    <= 1'b0;
            rb_acc_src   <= 1'b0;
            rb_deliver   <= 1'b0;
            rb_bad       <= 1'b0;
            rb_cut       <= 1'b0;
            rb_retry     <= 1'b0;
            rb_restart   <= 1'b0;
            rb_frozen_q  <= 1'b0;
            rb_copy      <= 1'b0;
            rb_client    <= 3'd0;
            rb_target    <= {SW{1'b0}};
            rb_line      <= 20'd0;
            rb_mask      <= 8'd0;
            rb_flash     <= 8'd0;
            rb_slots     <= 8'd0;
            rb_slot_line <= {8*PW{1'b0}};
            rb_a         <= {AW{1'b0}};
            rb_iss_left  <= 8'd0;
            rb_iss_sectors <= 8'd0;
            rb_iss_sector <= 3'd0;
            rb_out       <= 7'd0;
            rb_wait      <= 2'd0;
            rb_gap       <= 2'd0;
            rb_settle    <= 2'd0;
            rb_fold_acc  <= SCRATCH[AW-1:0];
            rf_started   <= 1'b0;
            rf_second    <= 1'b0;
            rf_done      <= 1'b0;
            rbx_start    <= 1'b0;
            rbx_par      <= 1'b0;
            rbx_src      <= {SW{1'b0}};
            rbx_sectors  <= 8'd0;
            rb_clear     <= 1'b0;
            line_lost    <= 1'b0;
            rebuild_done <= 1'b0;
            fill_read    <= 1'b0;
            fill_done    <= {SLOTS{1'b0}};
            lc_state     <= {3*LOADS{1'b0}};
            lc_tag       <= {5*LOADS{1'b0}};
            lc_chunk     <= {7*LOADS{1'b0}};
            lc_entry     <= {32*LOADS{1'b0}};
            lc_data_done <= {LOADS{1'b0}};
            lc_evt_done  <= {LOADS{1'b0}};
            lc_status    <= {2*LOADS{1'b0}};
            ent_ready    <= 32'd0;
            rd_count     <= {6*CHANNELS{1'b0}};
            rd_rr        <= 3'd0;
            f1_valid     <= 1'b0;
            f2_valid     <= 1'b0;
            rq_valid     <= 1'b0;
            rq_ch        <= 3'd0;
            rq_fields    <= 26'd0;
            f1_first     <= 1'b0;
            f1_second    <= 1'b0;
            f1_third     <= 1'b0;
            f1_ctx       <= {FW{1'b0}};
            f1_slot      <= {SW{1'b0}};
            f1_beat      <= 9'd0;
            f1_zero      <= 1'b0;
            f1_have      <= 16'd0;
            scan_valid   <= 1'b0;
            scan_q_ctx   <= {FW{1'b0}};
            scan_q_beat  <= 9'd0;
            scan_valid2  <= 1'b0;
            scan_q2_ctx  <= {FW{1'b0}};
            scan_q2_beat <= 9'd0;
            scan_valid3  <= 1'b0;
            scan_q3_ctx  <= {FW{1'b0}};
            scan_q3_beat <= 9'd0;
            cap_we       <= 1'b0;
            cap_waddr    <= {LW+2{1'b0}};
            map_req_valid <= 1'b0;
            map_req_op   <= 2'd0;
            map_req_key  <= 20'd0;
            map_req_data <= 32'd0;
            rev_pend     <= 1'b0;
            rev_line     <= 20'd0;
            rev_lla      <= 19'd0;
            lost_pend    <= 1'b0;
            lost_lla     <= 19'd0;
            lost_dec     <= 1'b0;
            lost_row     <= 11'd0;
            slot_lost    <= {SLOTS{1'b0}};
            swr_valid    <= 1'b0;
            swr_index    <= 5'd0;
            swr_old      <= 32'd0;
            rcr_valid    <= 1'b0;
            rcr_data     <= 32'd0;
            out_busy     <= 1'b0;
            out_ctx      <= {LW{1'b0}};
            out_beat     <= 2'd0;
            frd_valid    <= 1'b0;
            frd_tag      <= 5'd0;
            frd_beat     <= 2'd0;
            frd_status   <= 2'd0;
            frd_last     <= 1'b0;
        end else begin
            fill_done <= {SLOTS{1'b0}};
            swr_valid <= 1'b0;
            rbx_start <= 1'b0;
            rb_clear  <= 1'b0;
            rf_done   <= 1'b0;
            line_lost <= 1'b0;

            // flag rebuilds handed to their client and fills of a mapped line;
            // a copy from a kept slot is no rebuild
            rebuild_done <= rb_hand && !rb_copy;
            fill_read    <= map_rsp_valid && rsp_kind == M_FILL && map_rsp_data[31];
            cap_we    <= 1'b0;
            frd_valid <= 1'b0;

            // fill contexts
            scan_valid   <= take_scan;
            scan_q_ctx   <= scan_ctx;
            scan_q_beat  <= fc_scan[10*scan_ctx +: 9];
            scan_valid2  <= scan_valid;
            scan_q2_ctx  <= scan_q_ctx;
            scan_q2_beat <= scan_q_beat;
            scan_valid3  <= scan_valid2;
            scan_q3_ctx  <= scan_q2_ctx;
            scan_q3_beat <= scan_q2_beat;
            for (ri = 0; ri < FILLS; ri = ri + 1) begin
                // start on a Filling slot
                if (fill_go && new_ctx == ri[FW-1:0]) begin
                    fc_state[3*ri +: 3]    <= F_SCAN;
                    fc_slot[SW*ri +: SW]   <= new_slot;
                    fc_missing[8*ri +: 8]  <= 8'd0;
                    fc_issued[8*ri +: 8]   <= 8'd0;
                    fc_taken[8*ri +: 8]    <= 8'd0;
                    fc_received[8*ri +: 8] <= 8'd0;
                    fc_map_sent[ri]        <= 1'b0;
                    fc_map_done[ri]        <= 1'b0;
                    fc_scan[10*ri +: 10]   <= 10'd0;
                    fc_zero_beat[9*ri +: 9] <= 9'd0;
                end

                // scan the byte-valid bits for sectors with missing bytes
                if (take_scan && scan_ctx == ri[FW-1:0])
                    fc_scan[10*ri +: 10] <= fc_scan[10*ri +: 10] + 1'b1;
                for (rk = 0; rk < 8; rk = rk + 1)
                    if (scan_valid3 && !scan_full && scan_q3_ctx == ri[FW-1:0] && scan_q3_beat[8:6] == rk[2:0])
                        fc_missing[8*ri + rk] <= 1'b1;

                // scan and map entry done: read sectors, zero fill or finish
                if (fc_state[3*ri +: 3] == F_SCAN && fc_scan[10*ri + 9] && fc_map_done[ri] &&
                    !(scan_valid && scan_q_ctx == ri[FW-1:0]) && !(scan_valid2 && scan_q2_ctx == ri[FW-1:0]) &&
                    !(scan_valid3 && scan_q3_ctx == ri[FW-1:0])) begin
                    if (fc_missing[8*ri +: 8] == 8'd0)
                        fc_state[3*ri +: 3] <= F_WAIT;
                    else if (fc_entry[32*ri + 31])
                        fc_state[3*ri +: 3] <= !fc_entry[32*ri + 30] ? F_ISSUE :
                                               need_ctx == ri[FW-1:0] ? F_FREE : F_SCAN;
                    else begin
                        fc_state[3*ri +: 3] <= F_ZERO;
                        if (fc_entry[32*ri + 30])
                            slot_lost[fc_slot[SW*ri +: SW]] <= 1'b1;
                    end
                end
                if (fc_state[3*ri +: 3] == F_ISSUE &&
                    (fc_issued[8*ri +: 8] & fc_missing[8*ri +: 8]) == fc_missing[8*ri +: 8])
                    fc_state[3*ri +: 3] <= F_WAIT;
                if (fc_state[3*ri +: 3] == F_WAIT &&
                    (fc_received[8*ri +: 8] & fc_missing[8*ri +: 8]) == fc_missing[8*ri +: 8] &&
                    fc_events[4*ri +: 4] == 4'd0 && !(f1_valid && f1_ctx == ri[FW-1:0]) && !f2_valid)
                    fc_state[3*ri +: 3] <= F_FREE;

                // sectors cut by a flash reset are read again once every read has ended
                if (fc_state[3*ri +: 3] == F_WAIT && fc_cut[ri] &&
                    (fc_received[8*ri +: 8] & fc_missing[8*ri +: 8]) != fc_missing[8*ri +: 8] &&
                    fc_events[4*ri +: 4] == 4'd0 && !(f1_valid && f1_ctx == ri[FW-1:0]) &&
                    !q_fill[ri]) begin
                    fc_state[3*ri +: 3]  <= F_ISSUE;
                    fc_issued[8*ri +: 8] <= fc_issued[8*ri +: 8] & fc_received[8*ri +: 8];
                    fc_taken[8*ri +: 8]  <= fc_taken[8*ri +: 8] & fc_received[8*ri +: 8];
                    fc_cut[ri]           <= 1'b0;
                    fc_bad[8*ri +: 8]    <= 8'd0;
                end
                if (drop_fill && in_fctx == ri[FW-1:0])
                    fc_cut[ri] <= 1'b1;
                if (fill_go && new_ctx == ri[FW-1:0])
                    fc_cut[ri] <= 1'b0;

                // uncorrectable sectors go to the rebuild engine once every read has ended
                for (rk = 0; rk < 8; rk = rk + 1)
                    if (bad_fill && in_fctx == ri[FW-1:0] && in_sector == rk[2:0])
                        fc_bad[8*ri + rk] <= 1'b1;
                if (fill_go && new_ctx == ri[FW-1:0])
                    fc_bad[8*ri +: 8] <= 8'd0;
                if (need_we && need_ctx == ri[FW-1:0] && fc_state[3*ri +: 3] == F_WAIT)
                    fc_state[3*ri +: 3] <= F_FREE;

                // sector reads taken by a channel
                for (rk = 0; rk < 8; rk = rk + 1)
                    if (rq_taken && rq_fields[25:24] == `ID_FILL && rq_fields[20 +: FW] == ri[FW-1:0] &&
                        rq_fields[2:0] == rk[2:0])
                        fc_issued[8*ri + rk] <= 1'b1;

                // zero fill walks every beat of the missing sectors
                if ((take_zero || skip_zero) && zero_ctx == ri[FW-1:0]) begin
                    fc_zero_beat[9*ri +: 9] <= skip_zero ? {zero_beat[8:6] + 1'b1, 6'd0} : zero_beat + 1'b1;
                    if (skip_zero ? zero_beat[8:6] == 3'd7 : zero_beat == 9'd511)
                        fc_state[3*ri +: 3] <= F_WAIT;
                end

                // sectors taken from the channel and written
                for (rk = 0; rk < 8; rk = rk + 1) begin
                    if ((take_fill || drop_fill || bad_fill) && &in_index && in_fctx == ri[FW-1:0] && in_sector == rk[2:0])
                        fc_taken[8*ri + rk] <= 1'b1;
                    if (f1_go && !f1_src && &f1_beat[5:0] && f1_ctx == ri[FW-1:0] && f1_beat[8:6] == rk[2:0])
                        fc_received[8*ri + rk] <= 1'b1;
                end

                // map entry of the old copy
                if (map_fill && fmap_ctx == ri[FW-1:0])
                    fc_map_sent[ri] <= 1'b1;
                if (map_rsp_valid && rsp_kind == M_FILL && rsp_index[FW-1:0] == ri[FW-1:0]) begin
                    fc_entry[32*ri +: 32] <= map_rsp_data;
                    fc_map_done[ri] <= 1'b1;
                end

                fc_events[4*ri +: 4] <= fc_events[4*ri +: 4] + ev_inc[4*ri +: 4] - ev_dec[4*ri +: 4];
            end

            // slots with a context, and finished fills; a slot keeps its mark
            // until it has left Filling, so one fill never gets two contexts
            for (ri = 0; ri < SLOTS; ri = ri + 1) begin
                if (slot_state[3*ri +: 3] == `SLOT_FREE)
                    slot_lost[ri] <= 1'b0;
                if (slot_state[3*ri +: 3] != `SLOT_FILLING)
                    assigned[ri] <= 1'b0;
                if (fill_go && new_slot == ri[SW-1:0])
                    assigned[ri] <= 1'b1;
                for (rk = 0; rk < FILLS; rk = rk + 1)
                    if (fc_state[3*rk +: 3] == F_WAIT && fc_slot[SW*rk +: SW] == ri[SW-1:0] &&
                        (fc_received[8*rk +: 8] & fc_missing[8*rk +: 8]) == fc_missing[8*rk +: 8] &&
                        fc_events[4*rk +: 4] == 4'd0 && !(f1_valid && f1_ctx == rk[FW-1:0]) && !f2_valid)
                        fill_done[ri] <= 1'b1;
            end

            // merge stage 1
            if (f1_valid && f1_third)
                f1_have <= have_now;
            if (f1_valid) begin
                f1_first  <= 1'b0;
                f1_second <= f1_first;
                f1_third  <= f1_second;
            end
            if (f1_go)
                f1_valid <= 1'b0;
            if (bf_valid && bf_ready)
                f2_valid <= 1'b0;
            if ((f1_go && !f1_zero) || take_rb)
                f2_valid <= 1'b1;
            if (take_fill || take_src || take_zero) begin
                f1_valid  <= 1'b1;
                f1_first  <= 1'b1;
                f1_second <= 1'b0;
                f1_third  <= 1'b0;
                f1_ctx   <= take_fill ? in_fctx : zero_ctx;
                f1_slot  <= bv_slot;
                f1_beat  <= bv_beat;
                f1_zero  <= take_zero;
                f1_src   <= take_src;
            end

            // channel beats: pick a cycle ahead, capture, take from the head
            cap_q        <= cap_next;
            cap_pseudo_q <= !ch_sel;
            cap_pseudo_data_q <= !ch_sel;
            cap_ch_q     <= ch_pick;
            cap_entry_q  <= cap_next ? (q_wp ^ cap_q ? 2'b10 : 2'b01) : 2'b00;
            if (cap_next && ch_sel)
                rd_rr <= ch_pick + 1'b1;
            if (cap_q)
                q_wp <= !q_wp;
            for (ri = 0; ri < 2; ri = ri + 1) begin
                if (r0_pop && q_rp == ri[0])
                    q_valid[ri] <= 1'b0;
                if (cap_entry_q[ri])
                    q_valid[ri] <= cap_beat;
            end
            if (r0_pop)
                q_rp <= !q_rp;
            for (ri = 0; ri < CHANNELS; ri = ri + 1)
                if (cap_beat && !cap_pseudo_q && cap_ch_q == ri[2:0])
                    rd_count[6*ri +: 6] <= rdata_last[ri] ? 6'd0 : rd_count[6*ri +: 6] + 1'b1;
            if (take_load && in_index[5:2] == lc_chunk[7*in_lctx +: 4]) begin
                cap_we    <= 1'b1;
                cap_waddr <= {in_lctx, in_index[1:0]};
            end

            // load contexts
            for (ri = 0; ri < LOADS; ri = ri + 1) begin
                if (fr_valid && lc_free_any && lc_free == ri[LW-1:0]) begin
                    lc_state[3*ri +: 3] <= L_ENTRY;
                    lc_tag[5*ri +: 5]   <= fr_tag;
                    lc_chunk[7*ri +: 7] <= fr_chunk[6:0];
                    lc_data_done[ri]    <= 1'b0;
                    lc_evt_done[ri]     <= 1'b0;
                    lc_retry[ri]        <= 1'b0;
                    lc_cut[ri]          <= 1'b0;
                    lc_rb[ri]           <= 1'b0;
                end
                if (look && look_ctx == ri[LW-1:0]) begin
                    lc_entry[32*ri +: 32] <= ent_rdata;
                    if (ent_rdata[`PC_MAP_VALID])
                        lc_state[3*ri +: 3] <= ent_rdata[`PC_MAP_DEGRADED] ? L_REBUILD : L_ISSUE;
                    else begin
                        lc_state[3*ri +: 3]  <= L_OUT;
                        lc_status[2*ri +: 2] <= ent_rdata[`PC_MAP_DEGRADED] ? 2'd2 : 2'd0;
                        lc_data_done[ri]     <= 1'b0;
                    end
                end
                if (rq_taken && rq_fields[25:23] == {`ID_LOAD, 1'b0} && rq_fields[20 +: LW] == ri[LW-1:0])
                    lc_state[3*ri +: 3] <= L_WAIT;
                if (take_load && r0_last && in_lctx == ri[LW-1:0])
                    lc_data_done[ri] <= 1'b1;
                if (take_load && r0_cut && in_lctx == ri[LW-1:0])
                    lc_cut[ri] <= 1'b1;
                if (rev_valid && rev_id[5:3] == {`ID_LOAD, 1'b0} && rev_id[LW-1:0] == ri[LW-1:0] &&
                    rev_status[`PC_EVT_CUT_BIT])
                    lc_cut[ri] <= 1'b1;
                if (rev_valid && rev_id[5:3] == {`ID_LOAD, 1'b0} && rev_id[LW-1:0] == ri[LW-1:0]) begin
                    lc_evt_done[ri] <= 1'b1;
                    lc_status[2*ri +: 2] <= rev_status[7] ? 2'd2 :
                                           (rev_status[4:0] != 5'd0) ? 2'd1 : 2'd0;
                end

                // An uncorrectable read is tried once more, then rebuilt. A read cut
                // by a flash reset is issued again without counting.
                if (lc_state[3*ri +: 3] == L_WAIT && lc_data_done[ri] && lc_evt_done[ri]) begin
                    if (lc_status[2*ri +: 2] == 2'd2 && !lc_rb[ri]) begin
                        lc_state[3*ri +: 3] <= (lc_cut[ri] || !lc_retry[ri]) ? L_ISSUE : L_REBUILD;
                        lc_retry[ri]        <= lc_retry[ri] || !lc_cut[ri];
                        lc_cut[ri]          <= 1'b0;
                        lc_data_done[ri]    <= 1'b0;
                        lc_evt_done[ri]     <= 1'b0;
                    end else
                        lc_state[3*ri +: 3] <= L_OUT;
                end
                if (out_busy && &out_beat && out_ctx == ri[LW-1:0])
                    lc_state[3*ri +: 3] <= L_FREE;
            end

            // rebuild engine
            if (rb_gap != 2'd0)
                rb_gap <= rb_gap - 1'b1;
            if (rb_rest != 12'd0)
                rb_rest <= rb_rest - 1'b1;
            if (rq_taken && rq_fields[25:23] == {`ID_LOAD, 1'b1}) begin
                rb_iss_left[rq_ch] <= 1'b0;
                if ((rb_iss_left & ~(8'd1 << rq_ch)) == 8'd0) begin
                    rb_iss_sectors <= rb_iss_sectors & ~(8'd1 << rb_iss_sector);
                    rb_iss_sector  <= first_pending(rb_iss_sectors & ~(8'd1 << rb_iss_sector));
                    if ((rb_iss_sectors & ~(8'd1 << rb_iss_sector)) != 8'd0)
                        rb_iss_left <= rb_flash;
                end
            end
            rb_out <= rb_out + {6'd0, rq_taken && rq_fields[25:23] == {`ID_LOAD, 1'b1}}
                             - {6'd0, rev_valid && rev_id[5:3] == {`ID_LOAD, 1'b1}};
            // A rebuild read that a flash reset cut is done again without
            // counting as the retry.
            if (rev_valid && rev_id[5:3] == {`ID_LOAD, 1'b1} && rev_status[7])
                rb_bad <= 1'b1;
            if (rev_valid && rev_id[5:3] == {`ID_LOAD, 1'b1} && rev_status[`PC_EVT_CUT_BIT])
                rb_cut <= 1'b1;

            case (rb_state)
                // A fold job goes first: it waits for nothing, and a frozen stripe
                // can wait for the line it moves. Then a fill, then a load.
                R_IDLE: begin
                    rb_bad     <= 1'b0;
                    rb_cut     <= 1'b0;
                    rb_retry   <= 1'b0;
                    rb_deliver <= 1'b0;
                    rb_copy    <= 1'b0;
                    if (rf_req && !rf_done) begin
                        rb_state    <= R_FOLD;
                        rb_fold_acc <= rf_acc0;
                        rf_second   <= rf_two;
                        rf_started  <= 1'b0;
                        rb_settle   <= 2'd0;
                    end else if (rq_fill_any && (|(rb_need & ~rb_skip) || rb_rest == 12'd0)) begin
                        if (!(|(rb_need & ~rb_skip)))
                            rb_skip <= {SLOTS{1'b0}};
                        rb_state      <= R_LOOK;
                        rb_load       <= 1'b0;
                        rb_line       <= need_rdata[19:0];
                        rb_mask       <= need_rdata[27:20];
                        rb_target     <= rq_fill_slot;
                        rb_has_target <= 1'b1;
                        rb_wait       <= 2'd2;
                    end else if (rq_load_any && rb_rest == 12'd0) begin
                        rb_state      <= R_LOOK;
                        rb_load       <= 1'b1;
                        rb_client     <= {{3-LW{1'b0}}, rq_load_ctx};
                        rb_line       <= rq_load_entry[29:10];
                        rb_mask       <= 8'd1 << rq_load_chunk[6:4];
                        rb_has_target <= 1'b0;
                        rb_wait       <= 2'd2;
                    end
                end

                // the stripe's accumulator is used while it is held, else flash parity
                R_LOOK: begin
                    rb_frozen_q <= 1'b0;
                    if (rb_wait != 2'd0)
                        rb_wait <= rb_wait - 1'b1;
                    else if (|(rb_kept_at & rb_target_at)) begin
                        // the line's own program was cut, and its slot still holds it
                        rb_state       <= R_RUN;
                        rb_copy        <= 1'b1;
                        rb_in_acc      <= 1'b0;
                        rb_acc_src     <= 1'b0;
                        rb_slots       <= rb_target_at;
                        rb_slot_line   <= kept_lines;
                        rb_flash       <= 8'd0;
                        rb_iss_left    <= 8'd0;
                        rb_iss_sectors <= 8'd0;
                    end else if (rb_held) begin
                        rb_state  <= R_FREEZE;
                        rb_in_acc <= 1'b1;
                        rb_a      <= rb_acc;
                        rb_hold   <= 14'd0;
                    end else begin
                        // a released stripe has no cut page, so every other member is read from flash
                        rb_state       <= R_RUN;
                        rb_in_acc      <= 1'b0;
                        rb_acc_src     <= 1'b0;
                        rb_slots       <= 8'd0;
                        rb_flash       <= ~rb_target_at;
                        rb_iss_left    <= ~rb_target_at;
                        rb_iss_sectors <= rb_mask;
                        rb_iss_sector  <= first_pending(rb_mask);
                    end
                end

                // seal the stripe, close its Open lines and hold its programs
                // A fill's freeze that has not settled in about 300 us gives way to
                // the other fills, because its stripe may wait for a line whose
                // own fill waits for this engine. A load's freeze gives way too, and
                // with no other fill the engine rests for 4,096 cycles, in which the
                // stripe's lines issue, because an Open line there may wait for an
                // older version held by the freeze.
                R_FREEZE: begin
                    rb_frozen_q <= frozen_now;
                    rb_hold     <= rb_hold + {13'd0, !(&rb_hold)};
                    if ((rb_load && rq_fill_any) || (rf_req && !rf_done)) begin
                        rb_state  <= R_IDLE;
                        rb_in_acc <= 1'b0;
                    end else if (&rb_hold) begin
                        rb_state  <= R_IDLE;
                        rb_in_acc <= 1'b0;
                        if (!rb_load)
                            rb_skip[rb_target] <= 1'b1;
                        rb_rest   <= 12'hFFF;
                    end else if (!rb_held || rb_acc != rb_a) begin
                        rb_state <= R_LOOK;
                        rb_wait  <= 2'd2;
                    end else if (frozen_now && rb_frozen_q) begin
                        rb_state       <= R_RUN;
                        rb_acc_src     <= 1'b1;
                        rb_slots       <= src_slot;
                        rb_slot_line   <= src_line;
                        rb_flash       <= src_flash;
                        rb_iss_left    <= src_flash;
                        rb_iss_sectors <= src_flash != 8'd0 ? rb_mask : 8'd0;
                        rb_iss_sector  <= first_pending(rb_mask);
                    end
                end

                // fold every source into the scratch accumulator
                R_RUN: begin
                    if (!rbx_busy && rb_gap == 2'd0 && !rbx_start) begin
                        if (rb_acc_src) begin
                            rbx_start   <= 1'b1;
                            rbx_par     <= 1'b1;
                            rbx_src     <= {{SW-AW{1'b0}}, rb_a};
                            rbx_sectors <= rb_mask;
                            rb_acc_src  <= 1'b0;
                            rb_gap      <= 2'd3;
                        end else if (rb_slots != 8'd0) begin
                            rbx_start   <= 1'b1;
                            rbx_par     <= 1'b0;
                            rbx_src     <= slot_of(rb_slot_line[PW*first_pending(rb_slots) +: PW],
                                                   {rb_line[19], first_pending(rb_slots)});
                            rbx_sectors <= rb_mask;
                            rb_slots    <= rb_slots & ~(8'd1 << first_pending(rb_slots));
                            rb_gap      <= 2'd3;
                        end
                    end
                    if (rb_iss_sectors == 8'd0 && rb_iss_left == 8'd0 && rb_out == 7'd0 && !rb_acc_src &&
                        rb_slots == 8'd0 && rb_quiet && !rbx_start)
                        rb_settle <= rb_settle + {1'b0, !(&rb_settle)};
                    else
                        rb_settle <= 2'd0;
                    if (rb_redo || rb_hand) begin
                        rb_settle <= 2'd0;
                        rb_in_acc <= 1'b0;
                        if (rb_redo) begin
                            rb_retry   <= rb_retry || !rb_cut;
                            rb_bad     <= 1'b0;
                            rb_cut     <= 1'b0;
                            rb_restart <= 1'b1;
                            rb_clear   <= 1'b1;
                            rb_state   <= R_CLEAR;
                        end else if (rb_bad) begin
                            rb_restart <= 1'b0;
                            rb_clear   <= 1'b1;
                            rb_state   <= R_CLEAR;
                        end else begin
                            rb_state    <= R_DELIVER;
                            rbx_start   <= 1'b1;
                            rbx_par     <= 1'b1;
                            rbx_src     <= SCRATCH[SW-1:0];
                            rbx_sectors <= rb_mask;
                            rb_deliver  <= 1'b1;
                            rb_gap      <= 2'd3;
                        end
                    end
                end

                // stream the rebuilt sectors to the client as if read from flash
                R_DELIVER: begin
                    if (rb_quiet && !rbx_start) begin
                        rb_deliver <= 1'b0;
                        rb_restart <= 1'b0;
                        rb_clear   <= 1'b1;
                        rb_state   <= R_CLEAR;
                    end
                end

                // Stream the slot through the merge stage into each accumulator of
                // the job, its valid bytes only, and end once the last fold is written.
                R_FOLD: begin
                    if (!rf_started) begin
                        if (!rbx_busy && rb_gap == 2'd0 && !rbx_start) begin
                            rbx_start   <= 1'b1;
                            rbx_par     <= 1'b0;
                            rbx_src     <= rf_slot;
                            rbx_sectors <= 8'hFF;
                            rb_gap      <= 2'd3;
                            rf_started  <= 1'b1;
                        end
                    end else if (rb_quiet && !rbx_start) begin
                        rb_settle <= rb_settle + {1'b0, !(&rb_settle)};
                        if (&rb_settle) begin
                            rb_settle  <= 2'd0;
                            rf_started <= 1'b0;
                            if (rf_second) begin
                                rf_second   <= 1'b0;
                                rb_fold_acc <= rf_acc1;
                            end else begin
                                rf_done     <= 1'b1;
                                rb_fold_acc <= SCRATCH[AW-1:0];
                                rb_state    <= R_IDLE;
                            end
                        end
                    end else
                        rb_settle <= 2'd0;
                end

                default: begin
                    if (rb_cleared)
                        rb_state <= rb_restart ? R_LOOK : R_IDLE;
                    rb_wait <= 2'd2;
                end
            endcase

            // hand the client over at the start of the delivery, a fill with a context of its own
            if (need_we)
                rb_need[need_waddr] <= 1'b1;
            if (rb_hand && !rb_load) begin
                rb_client           <= {{3-FW{1'b0}}, new_ctx};
                rb_need[rb_target]  <= 1'b0;
                rb_skip[rb_target]  <= 1'b0;
            end
            // a rebuild that fails twice loses its line, for a load as for a fill
            if (rb_hand) begin
                line_lost <= rb_bad;
                if (rb_load) begin
                    for (ri = 0; ri < LOADS; ri = ri + 1)
                        if (rb_client[LW-1:0] == ri[LW-1:0]) begin
                            lc_state[3*ri +: 3]  <= rb_bad ? L_OUT : L_WAIT;
                            lc_rb[ri]            <= 1'b1;
                            lc_data_done[ri]     <= 1'b0;
                            lc_evt_done[ri]      <= 1'b1;
                            lc_status[2*ri +: 2] <= rb_bad ? 2'd2 : 2'd0;
                        end
                end else begin
                    // a line that cannot be rebuilt is lost: its sectors are zero filled,
                    // as a lost load is answered with zero data
                    if (rb_bad)
                        slot_lost[rb_target] <= 1'b1;
                    for (ri = 0; ri < FILLS; ri = ri + 1)
                        if (new_ctx == ri[FW-1:0]) begin
                            fc_state[3*ri +: 3]    <= rb_bad ? F_ZERO : F_WAIT;
                            fc_zero_beat[9*ri +: 9] <= 9'd0;
                            fc_slot[SW*ri +: SW]   <= rb_target;
                            fc_missing[8*ri +: 8]  <= rb_mask;
                            fc_issued[8*ri +: 8]   <= rb_mask;
                            fc_taken[8*ri +: 8]    <= 8'd0;
                            fc_received[8*ri +: 8] <= 8'd0;
                            fc_map_sent[ri]        <= 1'b1;
                            fc_map_done[ri]        <= 1'b1;
                            fc_cut[ri]             <= 1'b0;
                            fc_bad[8*ri +: 8]      <= 8'd0;
                        end
                end
            end

            // entries of loads by tag
            for (ri = 0; ri < 32; ri = ri + 1) begin
                if (look && lc_tag[5*look_ctx +: 5] == ri[4:0])
                    ent_ready[ri] <= 1'b0;
                if (map_rsp_valid && rsp_kind == M_LOAD && rsp_index == ri[4:0])
                    ent_ready[ri] <= 1'b1;
            end

            // answer a load, four beats
            if (!out_busy && out_sel) begin
                out_busy <= 1'b1;
                out_ctx  <= out_pick;
                out_beat <= 2'd0;
            end
            if (out_busy) begin
                frd_valid  <= 1'b1;
                frd_tag    <= lc_tag[5*out_ctx +: 5];
                frd_beat   <= out_beat;
                frd_data   <= lc_data_done[out_ctx] ? cap_rdata : 128'd0;
                frd_status <= lc_status[2*out_ctx +: 2];
                frd_last   <= &out_beat;
                out_beat   <= out_beat + 1'b1;
                if (&out_beat)
                    out_busy <= 1'b0;
            end

            // read command register
            if (rq_taken)
                rq_valid <= 1'b0;
            else if (!rq_valid) begin
                rq_valid  <= rq_next;
                rq_ch     <= rq_next_ch;
                rq_fields <= rq_next_fields;
            end

            // map requests
            if (map_req_valid && map_req_ready)
                map_req_valid <= 1'b0;
            if (map_lost) begin
                map_req_valid <= 1'b1;
                map_req_op    <= `PC_MOP_SWAP;
                map_req_key   <= {1'b0, lost_lla};
                map_req_data  <= {1'b0, 1'b1, 30'd0};
                lost_pend     <= 1'b0;
            end else if (map_load) begin
                map_req_valid <= 1'b1;
                map_req_op    <= `PC_MOP_READ;
                map_req_key   <= {1'b0, lmq_head[18:0]};
                map_req_data  <= 32'd0;
            end else if (map_rev) begin
                map_req_valid <= 1'b1;
                map_req_op    <= `PC_MOP_RWRITE;
                map_req_key   <= rev_line;
                map_req_data  <= {1'b1, 12'd0, rev_lla};
                rev_pend      <= 1'b0;
            end else if (map_swap) begin
                map_req_valid <= 1'b1;
                map_req_op    <= `PC_MOP_SWAP;
                map_req_key   <= {1'b0, sw_lla};
                map_req_data  <= sw_entry;
                rev_pend      <= !sw_degrade || sw_cut;
                rev_line      <= sw_line;
                rev_lla       <= sw_lla;
                lost_pend     <= swap_lost && (!sw_degrade || sw_cut);
                lost_lla      <= sw_lla;
            end else if (map_rw) begin
                map_req_valid <= 1'b1;
                map_req_op    <= `PC_MOP_RWRITE;
                map_req_key   <= rw_line;
                map_req_data  <= {1'b0, rw_parity, 30'd0};
            end else if (map_fill) begin
                map_req_valid <= 1'b1;
                map_req_op    <= `PC_MOP_READ;
                map_req_key   <= {1'b0, slot_lla[19*fc_slot[SW*fmap_ctx +: SW] +: 19]};
                map_req_data  <= 32'd0;
            end else if (map_rc) begin
                map_req_valid <= 1'b1;
                map_req_op    <= rc_req_op;
                map_req_key   <= rc_req_key;
                map_req_data  <= 32'd0;
            end

            // reclaim answers
            rcr_valid <= map_rsp_valid && mo_head[7];
            rcr_data  <= map_rsp_data;

            // the answer of a lost-entry write names the row the line leaves
            lost_dec <= map_rsp_valid && !mo_head[7] && rsp_kind == M_DEGRADE && rsp_index[0] && map_rsp_data[31];
            lost_row <= map_rsp_data[29:19];

            // swap answers
            if (map_rsp_valid && rsp_kind == M_SWAP) begin
                swr_valid <= 1'b1;
                swr_index <= rsp_index;
                swr_old   <= map_rsp_data;
            end
        end
    end

    // unused bits
    wire unused = &{1'b0, lmq_full, lmq_level, mo_empty, mo_level, rsp_index[4:FW],
                       fr_chunk[25:7], rev_id[3], rev_status[6:5], in_id[3:2], scan_q3_beat[5:0]};

endmodule
