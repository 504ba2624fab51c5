// Combining buffer front: tag CAM, slot table, store and load pipeline

`include "buffer_defs.vh"

module buffer_front #(
    parameter SLOTS = 16,
    parameter SW    = 4,
    parameter AW    = 3
) (
    input                      clk,
    input                      rst,
    input                      init_done,

    // request port
    input                      req_valid,
    output                     req_ready,
    input                      req_op,
    input      [25:0]          req_chunk,
    input      [4:0]           req_tag,
    input      [1:0]           req_beat,
    input      [127:0]         req_data,
    input      [15:0]          req_mask,
    input                      req_last,
    output reg                 store_ack,
    output reg [SW-1:0]        ack_slot,
    output reg                 ack_new,
    output reg                 load_seen,
    output reg                 load_complete,
    output reg                 snap_valid,
    output reg [4:0]           snap_tag,
    output reg [1:0]           snap_beat,
    output reg [127:0]         snap_data,
    output reg [15:0]          snap_bytes,

    // map reads of incomplete snapshots, in request order
    output reg                 lm_valid,
    output reg [4:0]           lm_tag,
    output reg [18:0]          lm_lla,

    // slot table
    output     [3*SLOTS-1:0]   slot_state,
    output     [19*SLOTS-1:0]  slot_lla,
    output     [AW*SLOTS-1:0]  slot_acc,
    output     [SLOTS-1:0]     slot_epoch,
    output     [SLOTS-1:0]     slot_open,
    output     [SLOTS-1:0]     slot_full,
    output     [8*SLOTS-1:0]   slot_count,
    output     [SLOTS-1:0]     slot_older,
    output     [SLOTS-1:0]     slot_idle,
    output     [SLOTS-1:0]     slot_stale,
    output     [SLOTS-1:0]     slot_flush,
    input      [SLOTS-1:0]     slot_program,
    input      [SLOTS-1:0]     slot_release,
    input      [SLOTS-1:0]     slot_keep,
    input      [SLOTS-1:0]     fill_done,

    // allocation
    input                      offer_valid,
    input      [SW-1:0]        offer_slot,
    input      [AW-1:0]        offer_acc,
    output                     alloc_need,
    output                     alloc_take,
    output                     alloc_stage,
    output                     floor_valid,
    output     [AW-1:0]        floor_acc,
    output                     lookup_start,
    output     [18:0]          lookup_lla,
    input                      lookup_done,
    input                      lookup_older,
    input                      pass_valid,
    input      [18:0]          pass_lla,
    output reg                 touch_valid,
    output reg [AW-1:0]        touch_acc,

    // failed lines staged again, and closes for a rebuild
    input                      stage_valid,
    input      [18:0]          stage_lla,
    input                      stage_reclaim,
    input                      store_hold,
    output reg                 stage_done,
    output reg                 stage_skip,
    input                      close_acc_valid,
    input      [AW-1:0]        close_acc,

    // copies of a copy-forward walk, placed beside the tag stage
    input                      cf_valid,
    input      [18:0]          cf_lla,
    input      [SW-1:0]        cf_slot,
    input      [AW-1:0]        cf_acc,
    input                      cf_inplace,
    input                      cf_noslot,
    output                     cf_done,
    output                     cf_alloc,

    // selector
    input                      close_valid,
    input      [SW-1:0]        close_slot,
    input                      flush_req,
    input      [31:0]          idle_interval,
    input      [31:0]          flush_interval,
    output reg                 tick,

    // slot banks and byte-valid map
    output                     fv_en,
    output     [SW-1:0]        fv_slot,
    output     [8:0]           fv_beat,
    input      [16:0]          fv_data,
    output                     fb_en,
    output     [SW-1:0]        fb_slot,
    output     [8:0]           fb_beat,
    input      [127:0]         fb_data,
    output                     wr_en,
    output     [SW-1:0]        wr_slot,
    output     [8:0]           wr_beat,
    output     [15:0]          wr_be,
    output     [127:0]         wr_data,
    output     [16:0]          vw_data,
    output                     back_block,
    input      [SW-1:0]        back_slot,

    // parity fold
    output reg                 ff_valid,
    output reg [AW-1:0]        ff_acc,
    output reg [8:0]           ff_beat,
    output reg [127:0]         ff_data
);

    integer s;
    integer q, qb;

    // ------------------------------------------------------------------
    // slot table

    reg [3*SLOTS-1:0]  st;
    reg [19*SLOTS-1:0] lla;
    reg [AW*SLOTS-1:0] acc;
    reg [SLOTS-1:0]    epoch;
    reg [8*SLOTS-1:0]  count;
    reg [SLOTS-1:0]    older;
    reg [SLOTS-1:0]    passed;
    reg [SLOTS-1:0]    flush;
    reg [12*SLOTS-1:0] idle_count;

    assign slot_state = st;
    assign slot_lla   = lla;
    assign slot_acc   = acc;
    assign slot_epoch = epoch;
    assign slot_count = count;
    assign slot_older = older;
    assign slot_flush = flush;

    reg [SLOTS-1:0] is_open, is_closed, is_filling, is_ready, is_prog;
    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            is_open[s]    = st[3*s +: 3] == `SLOT_OPEN;
            is_closed[s]  = st[3*s +: 3] == `SLOT_CLOSED;
            is_filling[s] = st[3*s +: 3] == `SLOT_FILLING;
            is_ready[s]   = st[3*s +: 3] == `SLOT_READY;
            is_prog[s]    = st[3*s +: 3] == `SLOT_PROGRAMMING;
        end
    end
    assign slot_open = is_open;

    // intervals in ticks of 64 cycles
    wire [11:0] idle_ticks  = |idle_interval[31:18]  ? 12'hFFF : idle_interval[17:6];
    wire [11:0] flush_ticks = |flush_interval[31:18] ? 12'hFFF : flush_interval[17:6];
    genvar gs;
    generate
        for (gs = 0; gs < SLOTS; gs = gs + 1) begin : flags
            assign slot_full[gs]  = count[8*gs + 7];
            assign slot_idle[gs]  = idle_interval != 32'd0 && idle_count[12*gs +: 12] >= idle_ticks;
            assign slot_stale[gs] = flush_interval != 32'd0 && idle_count[12*gs +: 12] >= flush_ticks;
        end
    endgenerate


    // ------------------------------------------------------------------
    // tag stage, first half: input register and the LLA compare

    reg          t1_valid;
    reg          t1_op;
    reg  [25:0]  t1_chunk;
    reg  [4:0]   t1_tag;
    reg  [1:0]   t1_beat;
    reg  [127:0] t1_data;
    reg  [15:0]  t1_mask;
    reg          t1_last;
    wire         t1_move;
    reg          t1_stage, t2_stage, stage_busy, mid_store;

    // A failed line is staged as a request of its own, between two requests, so
    // its lookup and allocation are ordered with the stores to its LLA.
    wire t1_free    = !t1_valid || t1_move;
    wire stage_take = stage_valid && !stage_busy && !mid_store && init_done && t1_free;

    // Take requests into a skid register when T1 cannot, so that the request
    // ready is a register and the tag stage's move and the staged offer do not
    // reach back into the transaction layer and the link in the same cycle.
    reg          t0_valid;
    reg          t0_op;
    reg  [25:0]  t0_chunk;
    reg  [4:0]   t0_tag;
    reg  [1:0]   t0_beat;
    reg  [127:0] t0_data;
    reg  [15:0]  t0_mask;
    reg          t0_last;
    // A request waits in the transaction layer while rows are kept for copies.
    // Only a first beat waits, so a store's later beats never hold the staged
    // lines that the hold is for.
    reg    req_mid;
    assign req_ready = init_done && !t0_valid && !(store_hold && !req_mid);
    wire   req_take  = req_valid && req_ready;
    wire   in_take   = (t0_valid || req_take) && t1_free && !stage_take;
    wire   in_op     = t0_valid ? t0_op    : req_op;
    wire   in_last   = t0_valid ? t0_last  : req_last;

    reg [SLOTS-1:0] t1_match;
    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1)
            t1_match[s] = lla[19*s +: 19] == t1_chunk[25:7];
    end

    // ------------------------------------------------------------------
    // tag stage, second half: hit, allocation, close barrier, load versions

    localparam K_STORE = 2'd0, K_OLD = 2'd1, K_OPEN = 2'd2, K_NONE = 2'd3;

    reg          t2_valid;
    reg          t2_op;
    reg          t2_first;
    reg  [25:0]  t2_chunk;
    reg  [4:0]   t2_tag;
    reg  [1:0]   t2_beat;
    reg  [127:0] t2_data;
    reg  [15:0]  t2_mask;
    reg          t2_last;
    reg  [SLOTS-1:0] t2_match;
    reg              t2_has_open;
    reg  [SW-1:0]    t2_open_slot;

    // A slot the tag stage allocates in this cycle still shows its former LLA
    // and state, so the request moving up takes the slot as it will be. A stale
    // match would hold that request's Open version behind a version that never
    // passes.
    reg [SLOTS-1:0] new_slot, cf_new;
    reg [SLOTS-1:0] next_match, next_open, next_old;
    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            new_slot[s] = alloc_take && offer_slot == s[SW-1:0];
            cf_new[s]   = cf_alloc && cf_slot == s[SW-1:0];
        end
        next_match = (t1_match & ~new_slot & ~cf_new) |
                     (t2_chunk[25:7] == t1_chunk[25:7] ? new_slot : {SLOTS{1'b0}}) |
                     (cf_lla == t1_chunk[25:7] ? cf_new : {SLOTS{1'b0}});
        next_open  = is_open | (t2_stage ? {SLOTS{1'b0}} : new_slot);
        next_old   = is_closed | is_filling | is_ready | is_prog | (t2_stage ? new_slot : {SLOTS{1'b0}}) | cf_new;
    end

    reg          cur_active;
    reg  [SW-1:0] cur_slot;
    reg  [1:0]   walk_state;
    reg  [2:0]   lcount;

    function [SW-1:0] encode;
        input [SLOTS-1:0] v;
        integer n;
        begin
            encode = {SW{1'b0}};
            for (n = 0; n < SLOTS; n = n + 1)
                if (v[n])
                    encode = encode | n[SW-1:0];
        end
    endfunction

    // pick a slot's accumulator by constant indices, so no index multiplier is built
    function [AW-1:0] acc_of;
        input [AW*SLOTS-1:0] table_in;
        input [SW-1:0]       slot;
        integer n;
        begin
            acc_of = {AW{1'b0}};
            for (n = 0; n < SLOTS; n = n + 1)
                if (slot == n[SW-1:0])
                    acc_of = table_in[AW*n +: AW];
        end
    endfunction

    // versions of the LLA in the slots
    wire [SLOTS-1:0] waiting    = t2_match & (is_closed | is_filling | is_ready);
    wire [SLOTS-1:0] older_hit  = waiting | (t2_match & is_prog & ~passed);
    // A walk stripe's line passes only once its whole stripe has, whose positions
    // can wait on their dies behind older stripes, so a line that has not passed
    // bounds the stripes a newer version may join as a waiting one does.
    wire [SLOTS-1:0] floor_of   = older_hit;

    // an older version that still waits for its die bounds the stripes the new one
    // may join; registered, as the allocation waits for its walk anyway
    reg          floor_q;
    reg [AW-1:0] floor_acc_q;
    assign floor_valid = floor_q;
    assign floor_acc   = floor_acc_q;

    // store first beat: merge into the Open version or allocate a new one
    wire t2_store_first = t2_valid && !t2_op && t2_first;
    wire t2_load        = t2_valid && t2_op;
    // A staged line is dropped when an older version of its LLA is in flight,
    // because that version's map swap moves the LLA anyway. A failed line's newer
    // version has already taken its bytes through the degraded entry.
    wire rc_skip        = t2_valid && t2_stage && walk_state != 2'd1 &&
                          (|older_hit || (t2_has_open && older[t2_open_slot]) ||
                           (walk_state == 2'd2 && lookup_older));
    wire need_alloc     = t2_store_first && !t2_has_open && !rc_skip;
    assign lookup_start = need_alloc && walk_state == 2'd0;
    assign lookup_lla   = t2_chunk[25:7];
    assign alloc_need   = need_alloc;
    assign alloc_take   = need_alloc && walk_state == 2'd2 && offer_valid;
    assign alloc_stage  = t2_valid && t2_stage;

    wire          store_go   = t2_valid && !t2_op && (!t2_first || t2_has_open || alloc_take || rc_skip);
    wire [SW-1:0] store_slot = !t2_first ? cur_slot : t2_has_open ? t2_open_slot : offer_slot;
    wire [AW-1:0] store_acc  = alloc_take ? offer_acc : acc_of(acc, store_slot);
    wire          store_epoch = alloc_take ? !epoch[offer_slot] : epoch[store_slot];

    // load: older version then Open version for each beat, the Open half only
    // when there is no older version. The versions are found at T1 and kept for
    // the whole load: only the tag stage allocates, so no slot a load reads can
    // be given to another LLA while its micro-ops go out.
    reg           l_has_old, l_has_open;
    reg  [SW-1:0] l_old_slot, l_open_slot;
    wire          v_has_old  = l_has_old;
    wire          v_has_open = l_has_open;
    wire [SW-1:0] v_old_slot  = l_old_slot;
    wire [SW-1:0] v_open_slot = l_open_slot;
    wire [2:0]    lphase    = v_has_old ? lcount : {lcount[1:0], 1'b1};
    wire          load_last_phase = v_has_old ? lcount == 3'd7 : lcount == 3'd3;
    wire [1:0]    load_kind = !lphase[0] ? K_OLD : v_has_open ? K_OPEN : K_NONE;
    wire [SW-1:0] load_slot = !lphase[0] ? v_old_slot : v_open_slot;

    // close takes effect here, after a store of this cycle has taken its line
    // A store's Open version is found at T1 and used at T2, so a close waits while
    // a matching first beat is at T2 or about to move into it. While T2 waits for
    // a slot or an accumulator, the close goes first and holds T1 for the cycle
    // instead, because that wait may end only through this close.
    wire t1_store_first = t1_valid && !t1_op && t1_beat == 2'd0;
    // T1 is held for any first beat, matching or not, to keep the LLA compare
    // off the move.
    wire close_t1  = t1_store_first && t1_match[close_slot];
    wire close_ok  = close_valid && is_open[close_slot] && !older[close_slot] &&
                     !(t2_store_first && t2_match[close_slot]);
    wire close_now = close_ok && (!close_t1 || need_alloc);
    wire t1_hold   = close_ok && need_alloc && t1_store_first;

    wire t2_done = store_go || (t2_load && load_last_phase);

    // A walk's copy is placed in a cycle when the tag stage allocates nothing and
    // T2 holds no load; a request moving up from T1, and one waiting at T2, take
    // the new slot as it will be. A version of the LLA in a slot takes the copy's
    // place: an Open one is closed by a flush mark, any other moves the LLA.
    // A copy of a line held in a Kept slot can take that slot itself, which then
    // joins the walk's stripe with its bytes still valid. A first beat of the LLA
    // waiting at T2 then sees the slot as an older version, like one moving up.
    reg [SLOTS-1:0] cf_match;
    reg             cf_free, cf_kept;
    always @(*) begin
        cf_free = 1'b0;
        cf_kept = 1'b0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            cf_match[s] = lla[19*s +: 19] == cf_lla;
            if (cf_slot == s[SW-1:0]) begin
                cf_free = st[3*s +: 3] == `SLOT_FREE;
                cf_kept = st[3*s +: 3] == `SLOT_KEPT && cf_match[s];
            end
        end
    end
    wire cf_version = |(cf_match & (is_open | is_closed | is_filling | is_ready | is_prog));
    wire cf_room    = !cf_noslot && (cf_inplace ? cf_kept : cf_free);
    wire cf_block   = t2_load || alloc_take || !init_done;
    wire cf_go      = cf_valid && !cf_block;
    assign cf_done  = cf_go && (cf_version || cf_room);
    assign cf_alloc = cf_go && !cf_version && cf_room;

    // one allocation a cycle, by the tag stage or for a walk's copy
    wire [18:0]   new_lla      = alloc_take ? t2_chunk[25:7] : cf_lla;
    wire [AW-1:0] new_acc      = alloc_take ? offer_acc : cf_acc;
    wire          new_lla_open = alloc_take && !t2_stage;
    wire          new_older    = alloc_take && (|older_hit || lookup_older) && !t2_stage &&
                                 !(pass_valid && pass_lla == t2_chunk[25:7]);
    assign t1_move = t1_valid && (!t2_valid || t2_done) && !t1_hold;

    // micro-op into the pipeline
    wire          u_valid = (store_go && !t2_stage) || t2_load;
    wire [1:0]    u_kind  = t2_op ? load_kind : K_STORE;
    wire [SW-1:0] u_slot  = t2_op ? load_slot : store_slot;
    wire [8:0]    u_beat  = {t2_chunk[6:0], t2_op ? lphase[2:1] : t2_beat};
    wire          u_epoch = t2_op ? epoch[load_slot] : store_epoch;
    wire [AW-1:0] u_acc   = store_acc;
    wire          u_last  = t2_op ? load_last_phase : t2_last;

    // ------------------------------------------------------------------
    // pipeline: S1 byte-valid read request, S2 byte-valid read, S3 valid bytes
    // and overlap, S4 line read request and byte-valid write request, S5 line
    // read, byte-valid write and line write request, S6 line write, S7 fold and
    // snapshot out. Every RAM request is registered in the banks, so it is made
    // from flip-flops a cycle before the RAM acts on it.

    reg          s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, s7_valid;
    reg  [1:0]   s1_kind, s2_kind, s3_kind, s4_kind, s5_kind, s6_kind, s7_kind;
    reg  [SW-1:0] s1_slot, s2_slot, s3_slot, s4_slot, s5_slot, s6_slot, s7_slot;
    reg  [8:0]   s1_beat, s2_beat, s3_beat, s4_beat, s5_beat, s6_beat, s7_beat;
    reg          s1_epoch, s2_epoch, s3_epoch, s4_epoch;
    reg  [127:0] s1_data, s2_data, s3_data, s4_data, s5_data, s6_data, s7_data;
    reg  [15:0]  s1_mask, s2_mask, s3_mask, s4_mask, s5_mask, s6_mask, s7_mask;
    reg          s1_any, s2_any, s3_any, s4_any, s5_any, s6_any, s7_any;
    reg  [AW-1:0] s1_acc, s2_acc, s3_acc, s4_acc, s5_acc, s6_acc, s7_acc;
    reg          s1_last, s2_last, s3_last, s4_last, s5_last, s6_last, s7_last;
    reg  [4:0]   s1_tag, s2_tag, s3_tag, s4_tag, s5_tag, s6_tag, s7_tag;
    reg  [18:0]  s1_lla, s2_lla, s3_lla, s4_lla, s5_lla, s6_lla, s7_lla;
    reg  [15:0]  s4_have, s5_have, s6_have, s7_have;
    reg          s4_overlap, s5_read, s6_read, s7_read;
    wire [3:0]   s7_hold;
    reg          s1_fv;
    reg  [SW-1:0] ff_slot;

    // S1: byte-valid read in the next cycle
    assign fv_en   = s1_fv;
    assign fv_slot = s1_slot;
    assign fv_beat = s1_beat;

    // S3: bytes already valid, current generation only
    wire [15:0] s3_have = (s3_valid && s3_kind != K_NONE && fv_data[16] == s3_epoch) ? fv_data[15:0] : 16'd0;

    // S4: the old line is read only for an overlap or a load
    wire s4_read  = s4_valid && (s4_kind == K_STORE ? s4_overlap : s4_kind != K_NONE);
    wire s4_store = s4_valid && s4_kind == K_STORE;
    assign fb_en   = s4_read;
    assign fb_slot = s4_slot;
    assign fb_beat = s4_beat;

    // S4: the store's write, with the mask as byte enables. The banks write
    // the valid bits in the next cycle (S5) and the bytes a cycle later (S6).
    // A later micro-op of the same beat is at least four behind, so it reads
    // the valid bits at S2 after their write and the line at S5 after the
    // bytes are written.
    wire s5_store = s5_valid && s5_kind == K_STORE;
    assign wr_en   = s4_store && s4_any;
    assign wr_slot = s4_slot;
    assign wr_beat = s4_beat;
    assign wr_be   = s4_mask;
    assign wr_data = s4_data;
    assign vw_data = {s4_epoch, s4_have | s4_mask};

    // The back end writes in the next cycle only when the front then writes
    // neither port and neither reads that slot.
    assign back_block = wr_en || (s5_store && s5_any) || (s1_fv && s1_slot == back_slot) ||
                        (s4_read && s4_slot == back_slot);

    // S7: merge the store, fold the change, build the snapshot
    wire         s6_store = s6_valid && s6_kind == K_STORE;
    wire         s7_store = s7_valid && s7_kind == K_STORE;
    wire [127:0] s7_old   = s7_read ? fb_data : 128'd0;
    reg  [127:0] delta;
    reg  [127:0] hold_data;
    reg  [15:0]  hold_have;
    reg  [127:0] merged;
    integer b;
    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            delta[8*b +: 8]  = s7_mask[b] ? s7_data[8*b +: 8] ^ (s7_have[b] ? s7_old[8*b +: 8] : 8'd0) : 8'd0;
            merged[8*b +: 8] = s7_have[b] ? s7_old[8*b +: 8] : hold_have[b] ? hold_data[8*b +: 8] : 8'd0;
        end
    end

    // fill count: the chunk turns fully valid with this store
    reg chunk_was_full, chunk_is_full;
    wire was_full = (s4_beat[1:0] == 2'd0 || chunk_was_full) && &s4_have;
    wire is_full  = (s4_beat[1:0] == 2'd0 || chunk_is_full) && &(s4_have | s4_mask);
    wire count_up = s4_store && s4_last && is_full && !was_full;

    // snapshot completeness over the four beats of a load
    reg snap_all;

    // Keep for each store in the pipeline whether its first beat took a new
    // slot, until its acknowledgement
    wire new_head, new_empty;
    /* verilator lint_off PINCONNECTEMPTY */
    pc_sync_fifo #(.ADDR_W(2), .DATA_W(1)) new_versions (
        .clk(clk), .rst(rst),
        .wr_en(store_go && !t2_stage && t2_first), .wr_data(alloc_take), .full(),
        .rd_en(s6_store && s6_last), .rd_data(new_head), .empty(new_empty), .level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // slots with stores still in the pipeline

    reg [SLOTS-1:0] busy;
    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1)
            busy[s] = (cur_active && cur_slot == s[SW-1:0]) ||
                      (s1_valid && s1_kind == K_STORE && s1_slot == s[SW-1:0]) ||
                      (s2_valid && s2_kind == K_STORE && s2_slot == s[SW-1:0]) ||
                      (s3_valid && s3_kind == K_STORE && s3_slot == s[SW-1:0]) ||
                      (s4_store && s4_slot == s[SW-1:0]) ||
                      (s5_store && s5_slot == s[SW-1:0]) ||
                      (s6_store && s6_slot == s[SW-1:0]) ||
                      (s7_store && s7_slot == s[SW-1:0]) ||
                      (ff_valid && ff_slot == s[SW-1:0]);
    end

    // ------------------------------------------------------------------
    // registers

    reg [5:0] prescale;

    // A store waiting at T2 for a slot or an accumulator stops the slot idle
    // and flush counts, as it stops the stripe idle counts. Otherwise the Open
    // lines of another stream would close as idle behind the waiting store.
    reg store_waits;
    always @(posedge clk or posedge rst)
        if (rst)
            store_waits <= 1'b0;
        else
            store_waits <= need_alloc;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            t1_valid   <= 1'b0;
            t0_valid   <= 1'b0;
            t1_stage   <= 1'b0;
            t2_stage   <= 1'b0;
            stage_busy <= 1'b0;
            stage_done <= 1'b0;
            stage_skip <= 1'b0;
            mid_store  <= 1'b0;
            req_mid    <= 1'b0;
            t2_valid   <= 1'b0;
            t2_first   <= 1'b0;
            cur_active <= 1'b0;
            cur_slot   <= {SW{1'b0}};
            walk_state <= 2'd0;
            floor_q    <= 1'b0;
            lcount     <= 3'd0;
            s1_valid   <= 1'b0;
            s2_valid   <= 1'b0;
            s3_valid   <= 1'b0;
            s4_valid   <= 1'b0;
            s5_valid   <= 1'b0;
            s6_valid   <= 1'b0;
            s7_valid   <= 1'b0;
            s1_fv      <= 1'b0;
            hold_have  <= 16'd0;
            chunk_was_full <= 1'b0;
            chunk_is_full  <= 1'b0;
            snap_all   <= 1'b1;
            store_ack  <= 1'b0;
            ack_slot   <= {SW{1'b0}};
            ack_new    <= 1'b0;
            load_seen  <= 1'b0;
            load_complete <= 1'b0;
            snap_valid <= 1'b0;
            lm_valid   <= 1'b0;
            ff_valid   <= 1'b0;
            touch_valid <= 1'b0;
            tick       <= 1'b0;
            prescale   <= 6'd0;
            st         <= {3*SLOTS{1'b0}};
            lla        <= {19*SLOTS{1'b0}};
            acc        <= {AW*SLOTS{1'b0}};
            epoch      <= {SLOTS{1'b0}};
            count      <= {8*SLOTS{1'b0}};
            older      <= {SLOTS{1'b0}};
            passed     <= {SLOTS{1'b0}};
            flush      <= {SLOTS{1'b0}};
            idle_count <= {12*SLOTS{1'b0}};
        end else begin
            stage_done <= 1'b0;

            // Free the stage input with stage_done, a cycle after the tag stage is
            // done with the line. The offer still shows that line until then, and
            // taking it again would stage it twice and drop the line behind it.
            if (stage_done)
                stage_busy <= 1'b0;

            // input register
            if (in_take && !in_op)
                mid_store <= !in_last;
            if (req_take)
                req_mid <= !req_op && !req_last;

            // Fill the skid register with every beat taken, and mark it valid only
            // for a beat that T1 does not take, so the staged offer stays off its enables.
            if (req_take) begin
                t0_op    <= req_op;
                t0_chunk <= req_chunk;
                t0_tag   <= req_tag;
                t0_beat  <= req_beat;
                t0_data  <= req_data;
                t0_mask  <= req_mask;
                t0_last  <= req_last;
            end
            if (req_take && !in_take)
                t0_valid <= 1'b1;
            else if (in_take)
                t0_valid <= 1'b0;
            if (stage_take) begin
                t1_valid   <= 1'b1;
                t1_stage   <= 1'b1;
                t1_op      <= 1'b0;
                t1_chunk   <= {stage_lla, 7'd0};
                t1_beat    <= 2'd0;
                t1_mask    <= 16'd0;
                t1_last    <= 1'b1;
                stage_busy <= 1'b1;
            end else if (in_take) begin
                t1_valid <= 1'b1;
                t1_stage <= 1'b0;
                t1_op    <= in_op;
                t1_chunk <= t0_valid ? t0_chunk : req_chunk;
                t1_tag   <= t0_valid ? t0_tag   : req_tag;
                t1_beat  <= t0_valid ? t0_beat  : req_beat;
                t1_data  <= t0_valid ? t0_data  : req_data;
                t1_mask  <= t0_valid ? t0_mask  : req_mask;
                t1_last  <= in_last;
            end else if (t1_move)
                t1_valid <= 1'b0;

            // tag stage register
            if (t1_move) begin
                t2_valid <= 1'b1;
                t2_stage <= t1_stage;
                t2_op    <= t1_op;
                t2_first <= t1_op || t1_beat == 2'd0;
                t2_chunk <= t1_chunk;
                t2_tag   <= t1_tag;
                t2_beat  <= t1_beat;
                t2_data  <= t1_data;
                t2_mask  <= t1_mask;
                t2_last  <= t1_last;
                t2_match <= next_match;
                t2_has_open  <= |(next_match & next_open);
                t2_open_slot <= encode(next_match & next_open);
                l_has_open   <= |(next_match & next_open);
                l_open_slot  <= encode(next_match & next_open);
                l_has_old    <= |(next_match & next_old);
                l_old_slot   <= encode(next_match & next_old);
            end else begin
                if (t2_done)
                    t2_valid <= 1'b0;
                t2_match <= (t2_match & ~cf_new) | (cf_lla == t2_chunk[25:7] ? cf_new : {SLOTS{1'b0}});
            end

            floor_q     <= |floor_of && t2_store_first;
            floor_acc_q <= acc_of(acc, encode(floor_of));

            // allocation: walk the pending-program table, then take the offer
            case (walk_state)
                2'd0: if (need_alloc) walk_state <= 2'd1;
                2'd1: if (lookup_done) walk_state <= 2'd2;
                default: if (alloc_take) walk_state <= 2'd0;
            endcase
            if (rc_skip)
                walk_state <= 2'd0;

            // a staged line merges into the Open version, which closes at once, or takes a slot
            if (t2_valid && t2_stage && (t2_has_open || alloc_take || rc_skip)) begin
                stage_done <= 1'b1;
                stage_skip <= rc_skip;
            end

            // a store owns its line from its first beat to its last
            if (store_go && !t2_stage) begin
                cur_slot <= store_slot;
                cur_active <= !t2_last;
            end

            // load phases
            if (t2_load)
                lcount <= load_last_phase ? 3'd0 : lcount + 3'd1;


            // pipeline valid bits
            s1_valid <= u_valid;
            s1_fv    <= u_valid && u_kind != K_NONE;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;

            // S4 store: count full chunks
            if (s4_store) begin
                chunk_was_full <= was_full;
                chunk_is_full  <= is_full;
            end
            touch_valid <= s4_store;

            // S6 store: acknowledge once the bytes are written
            store_ack <= s6_store && s6_last;
            ack_slot  <= s6_slot;
            ack_new   <= new_head && !new_empty;

            // S7 store: fold the change, with the old line data read at S5
            ff_valid <= s7_store && s7_any;

            // S7 load: hold the older version, then merge the Open one over it
            snap_valid <= s7_valid && s7_kind != K_STORE && s7_kind != K_OLD;
            snap_bytes <= s7_have | hold_have;
            lm_valid   <= 1'b0;
            if (s7_valid && s7_kind == K_OLD)
                hold_have <= s7_have;
            else if (s7_valid && s7_kind != K_STORE)
                hold_have <= 16'd0;
            load_seen     <= s7_valid && (s7_kind == K_OPEN || s7_kind == K_NONE) && s7_last;
            load_complete <= snap_all && &(s7_have | hold_have);
            if (s7_valid && (s7_kind == K_OPEN || s7_kind == K_NONE)) begin
                snap_all <= s7_last ? 1'b1 : snap_all && &(s7_have | hold_have);
                if (s7_last && !(snap_all && &(s7_have | hold_have))) begin
                    lm_valid <= 1'b1;
                    lm_tag   <= s7_tag;
                    lm_lla   <= s7_lla;
                end
            end

            // idle ticks
            prescale <= prescale + 1'b1;
            tick     <= &prescale;

            // slot table
            for (q = 0; q < SLOTS; q = q + 1) begin
                if (tick && !store_waits && idle_count[12*q +: 12] != 12'hFFF)
                    idle_count[12*q +: 12] <= idle_count[12*q +: 12] + 1'b1;
                if (s4_store && s4_slot == q[SW-1:0])
                    idle_count[12*q +: 12] <= 12'd0;
                if (count_up && s4_slot == q[SW-1:0])
                    count[8*q +: 8] <= count[8*q +: 8] + 1'b1;
                if (flush_req && is_open[q])
                    flush[q] <= 1'b1;
                if (close_acc_valid && is_open[q] && acc[AW*q +: AW] == close_acc)
                    flush[q] <= 1'b1;
                if (t2_valid && t2_stage && !rc_skip && t2_has_open && t2_open_slot == q[SW-1:0])
                    flush[q] <= 1'b1;
                if (cf_go && cf_version && cf_match[q] && is_open[q] && !older[q])
                    flush[q] <= 1'b1;

                // a pass clears the version wait of newer lines and marks a line in transfer
                if (pass_valid && lla[19*q +: 19] == pass_lla) begin
                    older[q]  <= 1'b0;
                    passed[q] <= 1'b1;
                end

                case (st[3*q +: 3])
                    `SLOT_FREE:
                        if (new_slot[q] || cf_new[q]) begin
                            st[3*q +: 3]  <= new_lla_open ? `SLOT_OPEN : `SLOT_CLOSED;
                            lla[19*q +: 19] <= new_lla;
                            acc[AW*q +: AW] <= new_acc;
                            epoch[q]      <= !epoch[q];
                            count[8*q +: 8] <= 8'd0;
                            older[q]      <= new_older;
                            flush[q]      <= 1'b0;
                            idle_count[12*q +: 12] <= 12'd0;
                        end
                    `SLOT_OPEN:
                        if (close_now && close_slot == q[SW-1:0]) begin
                            st[3*q +: 3] <= `SLOT_CLOSED;
                            flush[q]     <= 1'b0;
                        end
                    `SLOT_CLOSED:
                        if (!busy[q])
                            st[3*q +: 3] <= count[8*q + 7] ? `SLOT_READY : `SLOT_FILLING;
                    `SLOT_FILLING:
                        if (fill_done[q])
                            st[3*q +: 3] <= `SLOT_READY;
                    `SLOT_READY:
                        if (slot_program[q]) begin
                            st[3*q +: 3] <= `SLOT_PROGRAMMING;
                            passed[q]    <= 1'b0;
                        end
                    default:
                        if (slot_release[q])
                            st[3*q +: 3] <= `SLOT_FREE;
                        else if (slot_keep[q])
                            st[3*q +: 3] <= `SLOT_KEPT;
                        else if (cf_new[q]) begin
                            st[3*q +: 3]  <= `SLOT_CLOSED;
                            acc[AW*q +: AW] <= cf_acc;
                            count[8*q +: 8] <= 8'd128;
                            older[q]      <= 1'b0;
                            flush[q]      <= 1'b0;
                            idle_count[12*q +: 12] <= 12'd0;
                        end
                endcase
            end
        end
    end

    // Hold the older version's beat on four copies of its enable, each in a
    // process of its own with keep so that Yosys does not merge them.
    genvar gh;
    generate
        for (gh = 0; gh < 4; gh = gh + 1) begin : hold_copy
            reg load;
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    load <= 1'b0;
                else
                    load <= s6_valid && s6_kind == K_OLD;
            assign s7_hold[gh] = load;
        end
    endgenerate

    // pipeline data, not reset
    always @(posedge clk) begin
        touch_acc <= s4_acc;
        ff_acc    <= s7_acc;
        ff_beat   <= s7_beat;
        ff_data   <= delta;
        ff_slot   <= s7_slot;
        snap_tag  <= s7_tag;
        snap_beat <= s7_beat[1:0];
        snap_data <= merged;
        for (qb = 0; qb < 16; qb = qb + 1)
            if (s7_hold[qb / 4])
                hold_data[8*qb +: 8] <= s7_old[8*qb +: 8];

        s1_kind  <= u_kind;
        s1_slot  <= u_slot;
        s1_beat  <= u_beat;
        s1_epoch <= u_epoch;
        s1_data  <= t2_data;
        s1_mask  <= t2_op ? 16'd0 : t2_mask;
        s1_any   <= !t2_op && |t2_mask;
        s1_acc   <= u_acc;
        s1_last  <= u_last;
        s1_tag   <= t2_tag;
        s1_lla   <= t2_chunk[25:7];

        s2_kind  <= s1_kind;
        s2_slot  <= s1_slot;
        s2_beat  <= s1_beat;
        s2_epoch <= s1_epoch;
        s2_data  <= s1_data;
        s2_mask  <= s1_mask;
        s2_any   <= s1_any;
        s2_acc   <= s1_acc;
        s2_last  <= s1_last;
        s2_tag   <= s1_tag;
        s2_lla   <= s1_lla;

        s3_kind  <= s2_kind;
        s3_slot  <= s2_slot;
        s3_beat  <= s2_beat;
        s3_epoch <= s2_epoch;
        s3_data  <= s2_data;
        s3_mask  <= s2_mask;
        s3_any   <= s2_any;
        s3_acc   <= s2_acc;
        s3_last  <= s2_last;
        s3_tag   <= s2_tag;
        s3_lla   <= s2_lla;

        s4_kind    <= s3_kind;
        s4_slot    <= s3_slot;
        s4_beat    <= s3_beat;
        s4_epoch   <= s3_epoch;
        s4_data    <= s3_data;
        s4_mask    <= s3_mask;
        s4_any     <= s3_any;
        s4_acc     <= s3_acc;
        s4_last    <= s3_last;
        s4_tag     <= s3_tag;
        s4_lla     <= s3_lla;
        s4_have    <= s3_have;
        s4_overlap <= |(s3_have & s3_mask);

        s5_kind  <= s4_kind;
        s5_slot  <= s4_slot;
        s5_beat  <= s4_beat;
        s5_data  <= s4_data;
        s5_mask  <= s4_mask;
        s5_any   <= s4_any;
        s5_acc   <= s4_acc;
        s5_last  <= s4_last;
        s5_tag   <= s4_tag;
        s5_lla   <= s4_lla;
        s5_have  <= s4_have;
        s5_read  <= s4_read;

        s6_kind  <= s5_kind;
        s6_slot  <= s5_slot;
        s6_beat  <= s5_beat;
        s6_data  <= s5_data;
        s6_mask  <= s5_mask;
        s6_any   <= s5_any;
        s6_acc   <= s5_acc;
        s6_last  <= s5_last;
        s6_tag   <= s5_tag;
        s6_lla   <= s5_lla;
        s6_have  <= s5_have;
        s6_read  <= s5_read;

        s7_kind  <= s6_kind;
        s7_slot  <= s6_slot;
        s7_beat  <= s6_beat;
        s7_data  <= s6_data;
        s7_mask  <= s6_mask;
        s7_any   <= s6_any;
        s7_acc   <= s6_acc;
        s7_last  <= s6_last;
        s7_tag   <= s6_tag;
        s7_lla   <= s6_lla;
        s7_have  <= s6_have;
        s7_read  <= s6_read;
    end

    // staged lines are dropped alike, reclaim copies or failed lines
    wire unused = stage_reclaim;

endmodule
