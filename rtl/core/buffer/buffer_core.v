// Combining buffer, stripe builder, victim selector and eviction scheduler

module buffer_core #(
    parameter CHANNELS      = 8,
    parameter BLOCKS        = 1024,
    parameter PAGES         = 64,
    parameter LINES_PER_DIE = 1,
    parameter ACCUMULATORS  = 6,
    parameter FILLS         = 2,
    parameter LOADS         = 4
) (
    input                       clk,
    input                       rst,
    input                       pin_rst,

    // transaction layer
    input                       req_valid,
    output                      req_ready,
    input                       req_op,
    input      [25:0]           req_chunk,
    input      [4:0]            req_tag,
    input      [1:0]            req_beat,
    input      [127:0]          req_data,
    input      [15:0]           req_mask,
    input                       req_last,
    output                      store_ack,
    output                      snap_valid,
    output     [4:0]            snap_tag,
    output     [1:0]            snap_beat,
    output     [127:0]          snap_data,
    output     [15:0]           snap_bytes,
    input                       fr_valid,
    output                      fr_ready,
    input      [25:0]           fr_chunk,
    input      [4:0]            fr_tag,
    output                      frd_valid,
    output     [4:0]            frd_tag,
    output     [1:0]            frd_beat,
    output     [127:0]          frd_data,
    output     [1:0]            frd_status,
    output                      frd_last,

    // map cache
    output                      map_req_valid,
    input                       map_req_ready,
    output     [1:0]            map_req_op,
    output     [19:0]           map_req_key,
    output     [31:0]           map_req_data,
    input                       map_rsp_valid,
    input      [31:0]           map_rsp_data,

    // ONFI channels, one slice each
    output     [CHANNELS-1:0]     cmd_valid,
    input      [CHANNELS-1:0]     cmd_ready,
    output     [3*CHANNELS-1:0]   cmd_op,
    output     [CHANNELS-1:0]     cmd_ce,
    output     [10*CHANNELS-1:0]  cmd_block,
    output     [6*CHANNELS-1:0]   cmd_page,
    output     [3*CHANNELS-1:0]   cmd_sector,
    output     [CHANNELS-1:0]     cmd_cache,
    output     [CHANNELS-1:0]     cmd_pad,
    output     [64*CHANNELS-1:0]  cmd_spare,
    output     [6*CHANNELS-1:0]   cmd_id,
    output     [CHANNELS-1:0]     wdata_valid,
    input      [CHANNELS-1:0]     wdata_ready,
    output     [128*CHANNELS-1:0] wdata,
    input      [CHANNELS-1:0]     rdata_valid,
    output     [CHANNELS-1:0]     rdata_ready,
    input      [128*CHANNELS-1:0] rdata,
    input      [6*CHANNELS-1:0]   rdata_id,
    input      [CHANNELS-1:0]     rdata_last,
    input      [CHANNELS-1:0]     rdata_bad,
    input      [CHANNELS-1:0]     rdata_cut,
    input      [CHANNELS-1:0]     evt_valid,
    output     [CHANNELS-1:0]     evt_ready,
    input      [CHANNELS-1:0]     evt_kind,
    input      [6*CHANNELS-1:0]   evt_id,
    input      [8*CHANNELS-1:0]   evt_status,
    input      [CHANNELS-1:0]     chan_ready,

    // control and status
    input                       flush_req,
    output                      flush_busy,
    input      [31:0]           idle_interval,
    input      [31:0]           flush_interval,
    input      [3:0]            reclaim_low,
    output                      reclaim_start,
    output                      reclaim_done,
    output                      reclaim_copy,
    output                      core_ready,
    output                      buffer_idle,
    output     [31:0]           status_counts,

    // event counters
    output reg [10:0]           buffer_events,
    output reg [2:0]            sealed_count,
    output reg [3:0]            erased_rows,

    // trace record fields: the slot and new version of an acknowledged store,
    // a load's completeness, and the row records
    output     [7:0]            ack_slot,
    output                      ack_new,
    output                      load_seen,
    output                      load_complete,
    output reg                  row_event,
    output reg [1:0]            row_code,
    output reg                  row_group,
    output reg [9:0]            row_block,
    output reg [9:0]            row_value
);

    localparam DIES  = 2 * CHANNELS;
    localparam SLOTS = DIES * LINES_PER_DIE;
    localparam SW    = $clog2(SLOTS);
    localparam ACCS  = ACCUMULATORS;
    localparam AW    = 3;

    // slot table
    wire [3*SLOTS-1:0]   slot_state;
    wire [19*SLOTS-1:0]  slot_lla;
    wire [AW*SLOTS-1:0]  slot_acc;
    wire [SLOTS-1:0]     slot_epoch, slot_open, slot_full, slot_older;
    wire [SLOTS-1:0]     slot_idle, slot_stale, slot_flush, slot_turn;
    wire [8*SLOTS-1:0]   slot_count;
    wire [SLOTS-1:0]     slot_program, slot_release, slot_keep, fill_done;

    // allocation and versions
    wire          offer_valid, alloc_need, alloc_take, alloc_stage;
    wire [SW-1:0] offer_slot;
    wire [AW-1:0] offer_acc;
    wire [18:0]   lookup_lla, pass_lla;
    wire          lookup_older, pass_valid, lookup_start, lookup_done;
    wire          floor_valid, touch_valid;
    wire [AW-1:0] floor_acc, touch_acc;

    // selector
    wire             close_valid;
    wire [SW-1:0]    close_slot;
    wire [1:0]       close_cause;
    wire [ACCS-1:0]  seal, stripe_active, stripe_building, stripe_idle;
    wire [ACCS*ACCS-1:0] stripe_older;
    wire             starve, draining, tick;

    // banks
    wire          banks_ready, stripe_ready;
    wire          fv_en, fb_en, bv_en, tb_en, tb_grant;
    wire [SW-1:0] fv_slot, fb_slot, bv_slot, tb_slot;
    wire [8:0]    fv_beat, fb_beat, bv_beat, tb_beat;
    wire [16:0]   fv_data, bv_data;
    wire [127:0]  rd_data;
    wire          front_wr, back_block;
    wire [SW-1:0] front_wr_slot;
    wire [8:0]    front_wr_beat;
    wire [15:0]   front_wr_be;
    wire [127:0]  front_wr_data;
    wire [16:0]   front_vw_data;
    wire          bw_en;
    wire [SW-1:0] bw_slot;
    wire [8:0]    bw_beat;
    wire [15:0]   bw_be;
    wire [127:0]  bw_data;
    wire [16:0]   bw_valid;

    // trace fields
    wire [SW-1:0] front_slot;
    wire          rows_event, rows_group;
    wire [1:0]    rows_code;
    wire [9:0]    rows_block, rows_value;
    assign ack_slot = {{8-SW{1'b0}}, front_slot};

    // stripe builder
    wire          ff_valid, bf_valid, bf_ready, ro_en, ro_grant, clr_start, clr_busy;
    wire [AW-1:0] ff_acc, bf_acc, ro_acc, clr_acc;
    wire [8:0]    ff_beat, bf_beat, ro_beat;
    wire [127:0]  ff_data, bf_data, ro_data;
    wire [ACCS:0]   acc_busy;

    // staging of failed lines and the rebuild engine
    wire          stage_valid, stage_done, sw_degrade, sw_cut;
    wire          stage_reclaim, stage_skip;
    wire          cf_valid, cf_done, cf_alloc;
    wire [18:0]   cf_lla;
    wire [SW-1:0] cf_slot;
    wire [AW-1:0] cf_acc;
    wire          rc_req_valid, rc_req_ready, rcr_valid;
    wire [1:0]    rc_req_op;
    wire [19:0]   rc_req_key;
    wire [31:0]   rcr_data;
    wire [18:0]   stage_lla;

    // rows: the old entry of a swap, rows probed against the loads
    wire [1:0]    probe_valid, probe_clear;
    wire [19:0]   probe_block;
    wire          erase_count, row_erased, row_retired, rebuild_done, fill_read;
    wire [3:0]    erased_now;
    wire [ACCS-1:0] stripe_sealed;
    wire            store_hold;
    wire [31:0]   swr_old;
    wire          lost_dec, drain_start, drain_busy;
    wire [10:0]   lost_row;
    wire [16:0]   rb_loc;
    wire          rb_held, rb_freeze, rbx_start, rbx_par, rbx_busy, rbo_valid, rbo_ready;
    wire [7:0]    rb_kept_at;
    wire [8*SW-1:0] rb_kept_slot;
    wire          rb_clear, rb_cleared, line_lost;
    wire [SLOTS-1:0] rebuild_wait;
    wire [AW-1:0] rb_acc, rb_freeze_acc;
    wire [7:0]    rb_taken, rbx_sectors;
    wire [SW-1:0] rbx_src;
    wire [8:0]    rbo_beat;
    wire [127:0]  rbo_data;
    wire          rf_req, rf_two, rf_done, cf_inplace, cf_noslot;
    wire [SW-1:0] rf_slot;
    wire [AW-1:0] rf_acc0, rf_acc1;

    // scheduler and read engines
    wire                  lm_valid;
    wire [4:0]            lm_tag;
    wire [18:0]           lm_lla;
    wire                  rq_valid, rq_taken;
    wire [2:0]            rq_ch;
    wire [25:0]           rq_fields;
    wire                  rev_valid;
    wire [5:0]            rev_id;
    wire [7:0]            rev_status;
    wire                  sw_valid, sw_ready, swr_valid;
    wire [4:0]            sw_index, swr_index;
    wire [18:0]           sw_lla;
    wire [31:0]           sw_entry;
    wire [19:0]           sw_line;
    wire                  rw_valid, rw_ready, rw_parity;
    wire [19:0]           rw_line;
    wire                  prog_fail, sched_idle;
    wire [5:0]            pending;

    assign core_ready = banks_ready && stripe_ready;

    buffer_front #(.SLOTS(SLOTS), .SW(SW), .AW(AW)) front (
        .clk(clk), .rst(rst), .init_done(core_ready),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_chunk(req_chunk),
        .req_tag(req_tag), .req_beat(req_beat), .req_data(req_data), .req_mask(req_mask),
        .req_last(req_last), .store_ack(store_ack), .ack_slot(front_slot), .ack_new(ack_new),
        .load_seen(load_seen), .load_complete(load_complete),
        .snap_valid(snap_valid), .snap_tag(snap_tag), .snap_beat(snap_beat),
        .snap_data(snap_data), .snap_bytes(snap_bytes),
        .lm_valid(lm_valid), .lm_tag(lm_tag), .lm_lla(lm_lla),
        .slot_state(slot_state), .slot_lla(slot_lla), .slot_acc(slot_acc), .slot_epoch(slot_epoch),
        .slot_open(slot_open), .slot_full(slot_full), .slot_count(slot_count),
        .slot_older(slot_older), .slot_idle(slot_idle), .slot_stale(slot_stale),
        .slot_flush(slot_flush),
        .slot_program(slot_program), .slot_release(slot_release), .slot_keep(slot_keep), .fill_done(fill_done),
        .offer_valid(offer_valid), .offer_slot(offer_slot), .offer_acc(offer_acc),
        .alloc_need(alloc_need), .alloc_take(alloc_take), .alloc_stage(alloc_stage),
        .floor_valid(floor_valid), .floor_acc(floor_acc),
        .lookup_start(lookup_start), .lookup_lla(lookup_lla), .lookup_done(lookup_done),
        .lookup_older(lookup_older), .pass_valid(pass_valid), .pass_lla(pass_lla),
        .touch_valid(touch_valid), .touch_acc(touch_acc),
        .stage_valid(stage_valid), .stage_lla(stage_lla), .stage_done(stage_done),
        .stage_reclaim(stage_reclaim), .stage_skip(stage_skip), .store_hold(store_hold),
        .close_acc_valid(rb_freeze), .close_acc(rb_freeze_acc),
        .cf_valid(cf_valid), .cf_lla(cf_lla), .cf_slot(cf_slot), .cf_acc(cf_acc),
        .cf_done(cf_done), .cf_alloc(cf_alloc), .cf_inplace(cf_inplace), .cf_noslot(cf_noslot),
        .close_valid(close_valid), .close_slot(close_slot),
        .flush_req(flush_req), .idle_interval(idle_interval), .flush_interval(flush_interval),
        .tick(tick),
        .fv_en(fv_en), .fv_slot(fv_slot), .fv_beat(fv_beat), .fv_data(fv_data),
        .fb_en(fb_en), .fb_slot(fb_slot), .fb_beat(fb_beat), .fb_data(rd_data),
        .wr_en(front_wr), .wr_slot(front_wr_slot), .wr_beat(front_wr_beat), .wr_be(front_wr_be),
        .wr_data(front_wr_data), .vw_data(front_vw_data),
        .back_block(back_block), .back_slot(bw_slot),
        .ff_valid(ff_valid), .ff_acc(ff_acc), .ff_beat(ff_beat), .ff_data(ff_data)
    );

    // front writes have the shared ports, the back end waits
    buffer_banks #(.SLOTS(SLOTS), .SW(SW)) banks (
        .clk(clk), .rst(rst), .init_done(banks_ready),
        .wr_en(front_wr), .wr_slot(front_wr_slot), .wr_beat(front_wr_beat), .wr_be(front_wr_be),
        .wr_data(front_wr_data), .vw_data(front_vw_data),
        .bw_en(bw_en), .bw_slot(bw_slot), .bw_beat(bw_beat), .bw_be(bw_be), .bw_data(bw_data),
        .bw_valid(bw_valid),
        .fv_en(fv_en), .fv_slot(fv_slot), .fv_beat(fv_beat), .fv_data(fv_data),
        .fb_en(fb_en), .fb_slot(fb_slot), .fb_beat(fb_beat),
        .bv_en(bv_en), .bv_slot(bv_slot), .bv_beat(bv_beat), .bv_data(bv_data),
        .tb_en(tb_en), .tb_slot(tb_slot), .tb_beat(tb_beat), .tb_grant(tb_grant), .rd_data(rd_data)
    );

    // one accumulator beyond the stripes is the scratch of rebuilds
    buffer_stripe #(.ACCS(ACCS + 1), .AW(AW)) stripe (
        .clk(clk), .rst(rst), .init_done(stripe_ready),
        .ff_valid(ff_valid), .ff_acc(ff_acc), .ff_beat(ff_beat), .ff_data(ff_data),
        .bf_valid(bf_valid), .bf_acc(bf_acc), .bf_beat(bf_beat), .bf_data(bf_data),
        .bf_ready(bf_ready),
        .ro_en(ro_en), .ro_acc(ro_acc), .ro_beat(ro_beat), .ro_grant(ro_grant), .ro_data(ro_data),
        .clr_start(clr_start), .clr_acc(clr_acc), .clr_busy(clr_busy),
        .acc_busy(acc_busy)
    );

    buffer_select #(.SLOTS(SLOTS), .SW(SW), .ACCS(ACCS), .AW(AW)) select (
        .clk(clk), .rst(rst),
        .slot_open(slot_open), .slot_full(slot_full), .slot_older(slot_older),
        .slot_turn(slot_turn), .slot_idle(slot_idle), .slot_stale(slot_stale),
        .slot_flush(slot_flush), .slot_count(slot_count), .slot_acc(slot_acc),
        .stripe_building(stripe_building),
        .stripe_idle(stripe_idle), .stripe_older(stripe_older),
        .need_slot(starve), .draining(draining), .flush_active(flush_req),
        .close_valid(close_valid), .close_slot(close_slot), .close_cause(close_cause), .seal(seal)
    );

    wire copy_forward;
    buffer_sched #(.CHANNELS(CHANNELS), .DIES(DIES), .SLOTS(SLOTS), .SW(SW),
                   .ACCS(ACCS), .AW(AW), .BLOCKS(BLOCKS), .PAGES(PAGES)) sched (
        .clk(clk), .rst(rst), .pin_rst(pin_rst), .init_done(core_ready),
        .slot_state(slot_state), .slot_acc(slot_acc), .slot_lla(slot_lla),
        .slot_program(slot_program), .slot_release(slot_release), .slot_keep(slot_keep),
        .alloc_need(alloc_need), .alloc_take(alloc_take), .alloc_stage(alloc_stage),
        .floor_valid(floor_valid), .floor_acc(floor_acc),
        .touch_valid(touch_valid), .touch_acc(touch_acc),
        .offer_valid(offer_valid), .offer_slot(offer_slot), .offer_acc(offer_acc),
        .stage_valid(stage_valid), .stage_lla(stage_lla), .stage_done(stage_done),
        .stage_reclaim(stage_reclaim), .stage_skip(stage_skip), .store_hold(store_hold),
        .cf_valid(cf_valid), .cf_lla(cf_lla), .cf_slot(cf_slot), .cf_acc(cf_acc),
        .cf_done(cf_done), .cf_alloc(cf_alloc),
        .swr_old(swr_old), .probe_valid(probe_valid), .probe_block(probe_block), .probe_clear(probe_clear),
        .erase_count(erase_count), .lost_dec(lost_dec), .lost_row(lost_row),
        .drain_start(drain_start), .drain_busy(drain_busy),
        .reclaim_low(reclaim_low), .rc_req_valid(rc_req_valid), .rc_req_ready(rc_req_ready),
        .rc_req_op(rc_req_op), .rc_req_key(rc_req_key), .rcr_valid(rcr_valid), .rcr_data(rcr_data),
        .reclaim_start(reclaim_start), .reclaim_done(reclaim_done), .reclaim_copy(reclaim_copy),
        .copy_start(copy_forward),
        .row_event(rows_event), .row_code(rows_code), .row_group(rows_group), .row_block(rows_block),
        .row_value(rows_value),
        .row_erased(row_erased), .row_retired(row_retired), .erased_rows(erased_now),
        .stripe_sealed(stripe_sealed),
        .slot_turn(slot_turn), .stripe_active(stripe_active), .stripe_building(stripe_building),
        .stripe_idle(stripe_idle), .stripe_older(stripe_older),
        .starve(starve), .draining(draining), .seal(seal), .tick(tick),
        .idle_interval(idle_interval), .flush_req(flush_req), .flush_busy(flush_busy),
        .lookup_start(lookup_start), .lookup_lla(lookup_lla), .lookup_done(lookup_done),
        .lookup_older(lookup_older), .pass_valid(pass_valid), .pass_lla(pass_lla),
        .acc_busy(acc_busy[ACCS-1:0]), .ro_en(ro_en), .ro_acc(ro_acc), .ro_beat(ro_beat), .ro_data(ro_data),
        .clr_start(clr_start), .clr_acc(clr_acc), .clr_busy(clr_busy),
        .tb_grant(tb_grant), .ro_grant(ro_grant),
        .tb_en(tb_en), .tb_slot(tb_slot), .tb_beat(tb_beat), .tb_data(rd_data),
        .rq_valid(rq_valid), .rq_ch(rq_ch), .rq_fields(rq_fields), .rq_taken(rq_taken),
        .rev_valid(rev_valid), .rev_id(rev_id), .rev_status(rev_status),
        .sw_valid(sw_valid), .sw_ready(sw_ready), .sw_index(sw_index), .sw_lla(sw_lla),
        .sw_entry(sw_entry), .sw_line(sw_line), .sw_degrade(sw_degrade), .sw_cut(sw_cut),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_line(rw_line), .rw_parity(rw_parity),
        .swr_valid(swr_valid), .swr_index(swr_index),
        .rb_loc(rb_loc), .rb_held(rb_held), .rb_acc(rb_acc), .rb_taken(rb_taken),
        .rb_kept_at(rb_kept_at), .rb_kept_slot(rb_kept_slot), .rebuild_wait(rebuild_wait),
        .rb_freeze(rb_freeze), .rb_freeze_acc(rb_freeze_acc),
        .rbx_start(rbx_start), .rbx_par(rbx_par), .rbx_src(rbx_src), .rbx_sectors(rbx_sectors),
        .rbx_busy(rbx_busy), .rbo_valid(rbo_valid), .rbo_beat(rbo_beat), .rbo_data(rbo_data),
        .rbo_ready(rbo_ready), .rb_clear(rb_clear), .rb_cleared(rb_cleared),
        .rf_req(rf_req), .rf_slot(rf_slot), .rf_acc0(rf_acc0), .rf_two(rf_two), .rf_acc1(rf_acc1),
        .rf_done(rf_done), .cf_inplace(cf_inplace), .cf_noslot(cf_noslot),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector),
        .cmd_cache(cmd_cache), .cmd_pad(cmd_pad), .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status), .chan_ready(chan_ready),
        .prog_fail(prog_fail), .pending(pending), .idle(sched_idle)
    );

    buffer_reads #(.CHANNELS(CHANNELS), .SLOTS(SLOTS), .SW(SW), .ACCS(ACCS), .AW(AW),
                   .FILLS(FILLS), .LOADS(LOADS)) reads (
        .clk(clk), .rst(rst),
        .slot_state(slot_state), .slot_lla(slot_lla), .slot_epoch(slot_epoch), .slot_acc(slot_acc),
        .fill_done(fill_done), .stripe_building(stripe_building), .acc_busy(acc_busy),
        .bv_en(bv_en), .bv_slot(bv_slot), .bv_beat(bv_beat), .bv_data(bv_data),
        .fv_en(fv_en), .fv_slot(fv_slot),
        .back_block(back_block),
        .bw_en(bw_en), .bw_slot(bw_slot), .bw_beat(bw_beat), .bw_be(bw_be), .bw_data(bw_data),
        .bw_valid(bw_valid),
        .bf_valid(bf_valid), .bf_acc(bf_acc), .bf_beat(bf_beat), .bf_data(bf_data),
        .bf_ready(bf_ready),
        .lm_valid(lm_valid), .lm_tag(lm_tag), .lm_lla(lm_lla),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_chunk(fr_chunk), .fr_tag(fr_tag),
        .frd_valid(frd_valid), .frd_tag(frd_tag), .frd_beat(frd_beat), .frd_data(frd_data),
        .frd_status(frd_status), .frd_last(frd_last),
        .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_op(map_req_op),
        .map_req_key(map_req_key), .map_req_data(map_req_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .sw_valid(sw_valid), .sw_ready(sw_ready), .sw_index(sw_index), .sw_lla(sw_lla),
        .sw_entry(sw_entry), .sw_line(sw_line), .sw_degrade(sw_degrade), .sw_cut(sw_cut),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_line(rw_line), .rw_parity(rw_parity),
        .swr_valid(swr_valid), .swr_index(swr_index), .swr_old(swr_old), .probe_valid(probe_valid),
        .probe_block(probe_block), .probe_clear(probe_clear), .lost_dec(lost_dec), .lost_row(lost_row),
        .drain_start(drain_start), .drain_busy(drain_busy),
        .rc_req_valid(rc_req_valid), .rc_req_ready(rc_req_ready), .rc_req_op(rc_req_op),
        .rc_req_key(rc_req_key), .rcr_valid(rcr_valid), .rcr_data(rcr_data),
        .rb_loc(rb_loc), .rb_held(rb_held), .rb_acc(rb_acc), .rb_taken(rb_taken),
        .rb_kept_at(rb_kept_at), .rb_kept_slot(rb_kept_slot), .rebuild_wait(rebuild_wait),
        .rb_freeze(rb_freeze), .rb_freeze_acc(rb_freeze_acc),
        .rbx_start(rbx_start), .rbx_par(rbx_par), .rbx_src(rbx_src), .rbx_sectors(rbx_sectors),
        .rbx_busy(rbx_busy), .rbo_valid(rbo_valid), .rbo_beat(rbo_beat), .rbo_data(rbo_data),
        .rbo_ready(rbo_ready), .rb_clear(rb_clear), .rb_cleared(rb_cleared), .line_lost(line_lost),
        .rf_req(rf_req), .rf_slot(rf_slot), .rf_acc0(rf_acc0), .rf_two(rf_two), .rf_acc1(rf_acc1),
        .rf_done(rf_done),
        .rebuild_done(rebuild_done), .fill_read(fill_read),
        .rq_valid(rq_valid), .rq_ch(rq_ch), .rq_fields(rq_fields), .rq_taken(rq_taken),
        .rev_valid(rev_valid), .rev_id(rev_id), .rev_status(rev_status),
        .rdata_valid(rdata_valid), .rdata_ready(rdata_ready), .rdata(rdata),
        .rdata_id(rdata_id), .rdata_last(rdata_last), .rdata_bad(rdata_bad), .rdata_cut(rdata_cut)
    );

    assign buffer_idle = sched_idle;

    // erase starts are counted at their end
    wire unused_rows = &{1'b0, erase_count};


    // A slot leaves Open only through a close, one a cycle, with the cause
    // the selector gave in the cycle before
    reg  [SLOTS-1:0] open_last;
    reg  [1:0]       cause_last;
    wire             closed = |(open_last & ~slot_open);
    reg  [2:0]       seals;
    integer          e;
    always @(*) begin
        seals = 3'd0;
        for (e = 0; e < ACCS; e = e + 1)
            seals = seals + {2'd0, stripe_sealed[e]};
    end

    // Register the events where they leave the buffer
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            open_last     <= {SLOTS{1'b0}};
            cause_last    <= 2'd0;
            buffer_events <= 11'd0;
            sealed_count  <= 3'd0;
            erased_rows   <= 4'd0;
            row_event     <= 1'b0;
            row_code      <= 2'd0;
            row_group     <= 1'b0;
            row_block     <= 10'd0;
            row_value     <= 10'd0;
        end else begin
            row_event     <= rows_event;
            row_code      <= rows_code;
            row_group     <= rows_group;
            row_block     <= rows_block;
            row_value     <= rows_value;
            open_last     <= slot_open;
            cause_last    <= close_cause;
            buffer_events <= {copy_forward,
                              closed && cause_last == 2'd3, closed && cause_last == 2'd2,
                              closed && cause_last == 2'd1, closed && cause_last == 2'd0,
                              reclaim_copy, line_lost, rebuild_done, row_retired, row_erased, fill_read};
            sealed_count  <= seals;
            erased_rows   <= erased_now;
        end
    end

    // status: slots in use, Open slots, pending programs, stripes, a failure seen
    reg [7:0] used_now, open_now;
    reg [3:0] stripes_now;
    integer   n;
    always @(*) begin
        used_now    = 8'd0;
        open_now    = 8'd0;
        stripes_now = 4'd0;
        for (n = 0; n < SLOTS; n = n + 1) begin
            used_now = used_now + {7'd0, slot_state[3*n +: 3] != 3'd0};
            open_now = open_now + {7'd0, slot_open[n]};
        end
        for (n = 0; n < ACCS; n = n + 1)
            stripes_now = stripes_now + {3'd0, stripe_active[n]};
    end

    reg [31:0] status_q;
    always @(posedge clk or posedge rst) begin
        if (rst)
            status_q <= 32'd0;
        else
            status_q <= {status_q[31] | prog_fail | line_lost, 3'd0, stripes_now, 2'd0, pending, open_now, used_now};
    end
    assign status_counts = status_q;

endmodule
