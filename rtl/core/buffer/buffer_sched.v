// Eviction scheduler

`include "pocono_defs.vh"
`include "buffer_defs.vh"

module buffer_sched #(
    parameter CHANNELS   = 8,
    parameter DIES       = 16,
    parameter SLOTS      = 16,
    parameter SW         = 4,
    parameter ACCS       = 6,
    parameter AW         = 3,
    parameter BLOCKS     = 1024,
    parameter PAGES      = 64
) (
    input                       clk,
    input                       rst,
    input                       pin_rst,
    input                       init_done,

    // slot table
    input      [3*SLOTS-1:0]    slot_state,
    input      [AW*SLOTS-1:0]   slot_acc,
    input      [19*SLOTS-1:0]   slot_lla,
    output reg [SLOTS-1:0]      slot_program,
    output reg [SLOTS-1:0]      slot_release,
    output reg [SLOTS-1:0]      slot_keep,

    // allocation offer to the tag stage
    input                       alloc_need,
    input                       alloc_take,
    input                       alloc_stage,
    input                       floor_valid,
    input      [AW-1:0]         floor_acc,
    input                       touch_valid,
    input      [AW-1:0]         touch_acc,
    output                      offer_valid,
    output reg [SW-1:0]         offer_slot,
    output reg [AW-1:0]         offer_acc,

    // failed data lines staged again through the tag stage
    output                      stage_valid,
    output     [18:0]           stage_lla,
    output                      stage_reclaim,
    input                       stage_done,
    input                       stage_skip,

    // copies of a copy-forward walk, placed beside the tag stage
    output                      cf_valid,
    output     [18:0]           cf_lla,
    output     [SW-1:0]         cf_slot,
    output     [AW-1:0]         cf_acc,
    input                       cf_done,
    input                       cf_alloc,

    // rows: the old entry of an answered swap, rows probed against the loads
    input      [31:0]           swr_old,
    output     [1:0]            probe_valid,
    output     [19:0]           probe_block,
    input      [1:0]            probe_clear,
    input                       lost_dec,
    input      [10:0]           lost_row,
    output                      drain_start,
    input                       drain_busy,
    output                      erase_count,
    output                      row_erased,
    output                      row_retired,
    output     [3:0]            erased_rows,
    output reg [ACCS-1:0]       stripe_sealed,

    // reclaim: reverse-word and entry reads, and its events
    input      [3:0]            reclaim_low,
    output                      rc_req_valid,
    input                       rc_req_ready,
    output     [1:0]            rc_req_op,
    output     [19:0]           rc_req_key,
    input                       rcr_valid,
    input      [31:0]           rcr_data,
    output                      reclaim_start,
    output                      reclaim_done,
    output                      reclaim_copy,
    output reg                  copy_start,
    output                      row_event,
    output     [1:0]            row_code,
    output                      row_group,
    output     [9:0]            row_block,
    output     [9:0]            row_value,

    // selector view
    output     [SLOTS-1:0]      slot_turn,
    output     [ACCS-1:0]       stripe_active,
    output     [ACCS-1:0]       stripe_building,
    output     [ACCS-1:0]       stripe_idle,
    output     [ACCS*ACCS-1:0]  stripe_older,
    output reg                  starve,
    output reg                  draining,
    input      [ACCS-1:0]       seal,
    input                       tick,
    input      [31:0]           idle_interval,
    input                       flush_req,
    output                      flush_busy,
    output reg                  store_hold,

    // older versions in flight
    input                       lookup_start,
    input      [18:0]           lookup_lla,
    output reg                  lookup_done,
    output reg                  lookup_older,
    output reg                  pass_valid,
    output reg [18:0]           pass_lla,

    // stripe builder
    input      [ACCS-1:0]       acc_busy,
    output reg                  ro_en,
    output reg [AW-1:0]         ro_acc,
    output reg [8:0]            ro_beat,
    input      [127:0]          ro_data,
    output reg                  clr_start,
    output reg [AW-1:0]         clr_acc,
    input                       clr_busy,

    // slot bank transfer reads
    input                       tb_grant,
    input                       ro_grant,
    output reg                  tb_en,
    output reg [SW-1:0]         tb_slot,
    output reg [8:0]            tb_beat,
    input      [127:0]          tb_data,

    // read commands from the read engines
    input                       rq_valid,
    input      [2:0]            rq_ch,
    input      [25:0]           rq_fields,
    output                      rq_taken,

    // read events to the read engines
    output reg                  rev_valid,
    output reg [5:0]            rev_id,
    output reg [7:0]            rev_status,

    // map swaps through the map port
    output                      sw_valid,
    input                       sw_ready,
    output     [4:0]            sw_index,
    output     [18:0]           sw_lla,
    output     [31:0]           sw_entry,
    output     [19:0]           sw_line,
    output                      sw_degrade,
    output                      sw_cut,
    input                       swr_valid,
    input      [4:0]            swr_index,

    // reverse words of parity and pad lines
    output                      rw_valid,
    input                       rw_ready,
    output     [19:0]           rw_line,
    output                      rw_parity,

    // rebuilds: stripe lookup, freeze, reads of slots and accumulators, scratch clear
    input      [16:0]           rb_loc,
    output reg                  rb_held,
    output reg [AW-1:0]         rb_acc,
    output reg [7:0]            rb_kept_at,
    output reg [8*SW-1:0]       rb_kept_slot,
    input      [SLOTS-1:0]      rebuild_wait,
    output     [7:0]            rb_taken,
    input                       rb_freeze,
    input      [AW-1:0]         rb_freeze_acc,
    input                       rbx_start,
    input                       rbx_par,
    input      [SW-1:0]         rbx_src,
    input      [7:0]            rbx_sectors,
    output                      rbx_busy,
    output reg                  rbo_valid,
    output reg [8:0]            rbo_beat,
    output reg [127:0]          rbo_data,
    input                       rbo_ready,
    input                       rb_clear,
    output reg                  rb_cleared,

    // fold jobs of the rebuild engine: a Kept line into the walk's stripe and
    // out of its own, or out of its own alone
    output reg                  rf_req,
    output reg [SW-1:0]         rf_slot,
    output reg [AW-1:0]         rf_acc0,
    output reg                  rf_two,
    output reg [AW-1:0]         rf_acc1,
    input                       rf_done,
    output                      cf_inplace,
    output                      cf_noslot,

    // channels
    output reg [CHANNELS-1:0]     cmd_valid,
    input      [CHANNELS-1:0]     cmd_ready,
    output reg [3*CHANNELS-1:0]   cmd_op,
    output reg [CHANNELS-1:0]     cmd_ce,
    output reg [10*CHANNELS-1:0]  cmd_block,
    output reg [6*CHANNELS-1:0]   cmd_page,
    output reg [3*CHANNELS-1:0]   cmd_sector,
    output reg [CHANNELS-1:0]     cmd_cache,
    output reg [CHANNELS-1:0]     cmd_pad,
    output reg [64*CHANNELS-1:0]  cmd_spare,
    output reg [6*CHANNELS-1:0]   cmd_id,
    output reg [CHANNELS-1:0]     wdata_valid,
    input      [CHANNELS-1:0]     wdata_ready,
    output reg [128*CHANNELS-1:0] wdata,
    input      [CHANNELS-1:0]     evt_valid,
    output     [CHANNELS-1:0]     evt_ready,
    input      [CHANNELS-1:0]     evt_kind,
    input      [6*CHANNELS-1:0]   evt_id,
    input      [8*CHANNELS-1:0]   evt_status,
    input      [CHANNELS-1:0]     chan_ready,

    output reg                  prog_fail,
    output reg [5:0]            pending,
    output                      idle
);

    localparam GROUPS  = 2;
    localparam PER_DIE = SLOTS / DIES;
    localparam FLIGHTS = 4 * CHANNELS;
    localparam SCRATCH = ACCS;
    // group 1 starts half a block in, so the groups cross block boundaries apart
    localparam integer HALF_PAGE_I  = PAGES / 2;
    localparam integer LAST_PAGE_I  = PAGES - 1;
    localparam [5:0] HALF_PAGE  = HALF_PAGE_I[5:0];
    localparam [5:0] LAST_PAGE  = LAST_PAGE_I[5:0];

    integer i, j, c, g, l;
    integer ri, rj, rc, rg;

    // ------------------------------------------------------------------
    // stripe table

    reg [ACCS-1:0]        st_active, st_building, st_par_sent, st_par_passed, st_clean;
    reg [ACCS-1:0]        st_par_failed, st_copied, st_cut, st_walk;
    // stripes opened for a walk's copies, and those given up after a failed program
    reg [ACCS-1:0]        st_wstripe, st_abandon;
    reg [ACCS-1:0]        st_group;
    reg [3*ACCS-1:0]      st_out;
    reg [10*ACCS-1:0]     st_block;
    reg [6*ACCS-1:0]      st_page;
    reg [4*ACCS-1:0]      st_seq;
    reg [8*ACCS-1:0]      st_taken, st_issued, st_left;
    reg [ACCS*ACCS-1:0]   st_older;
    reg                   started;
    reg [12*ACCS-1:0]     st_idle;
    reg [ACCS-1:0]        flush_mask;
    wire                  walk_busy;

    // group row positions and die order
    reg [10*GROUPS-1:0]   grp_block;
    reg [6*GROUPS-1:0]    grp_page;
    reg [4*GROUPS-1:0]    grp_seq;
    reg [4*DIES-1:0]      die_seq;
    reg [2*DIES-1:0]      die_out;
    reg [GROUPS-1:0]      grp_ok, grp_first;

    // erase slots of the row manager and the dies they hold
    wire [31:0]           er_todo;
    wire [39:0]           er_block;
    wire [1:0]            row_erasing, row_next_ok;
    wire [19:0]           row_next_block;
    reg  [1:0]            row_next_take;
    wire                  rc_walk, rc_walk_end, reclaiming;
    wire [9:0]            reclaim_lines;
    wire [3:0]            rows_ahead;
    wire [10:0]           rc_row;
    reg  [DIES-1:0]       er_busy;

    assign stripe_active   = st_active;
    // a walk's own stripe takes only its copies, and no seal or freeze ends it early
    assign stripe_building = st_building & ~st_wstripe;
    // registered, as the register bus sits across the device; FLUSH_BUSY covers
    // its first cycles with flush_recent, and the core reset's flush waits eight
    reg flush_busy_q;
    always @(posedge clk or posedge rst)
        if (rst)
            flush_busy_q <= 1'b0;
        else
            flush_busy_q <= |flush_mask;
    assign flush_busy      = flush_busy_q;
    assign stripe_older    = st_older;
    // idle interval in ticks of 64 cycles
    wire [11:0] idle_ticks = |idle_interval[31:18] ? 12'hFFF : idle_interval[17:6];
    genvar ga;
    generate
        for (ga = 0; ga < ACCS; ga = ga + 1) begin : sidle
            assign stripe_idle[ga] = idle_interval != 32'd0 && st_idle[12*ga +: 12] >= idle_ticks;
        end
    endgenerate

    // a store waits at the tag stage for a slot or an accumulator
    reg store_waits;
    always @(posedge clk or posedge rst)
        if (rst)
            store_waits <= 1'b0;
        else
            store_waits <= alloc_need;

    // an offer lapses when its stripe was sealed meanwhile
    reg offer_q;
    assign offer_valid = offer_q;

    // slot state decode
    reg [SLOTS-1:0] is_free, is_open, is_closed, is_filling, is_ready, is_prog, is_kept;
    // slots of a fold job, held from program until its folds are written
    reg [SLOTS-1:0] rf_block, kept_passed, kept_stale, moved, release_due, md_batch, slot_inplace;
    // the stripe a Kept line was cut from, whose accumulator holds it until it is folded out
    reg [AW*SLOTS-1:0] kept_acc_r;
    reg [1:0]       md_state;
    reg [4:0]       md_count;
    wire            md_drain = md_state == 2'd1 && &md_count;
    reg             rf_untake, rf_free;
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            is_free[i]    = slot_state[3*i +: 3] == `SLOT_FREE;
            is_kept[i]    = slot_state[3*i +: 3] == `SLOT_KEPT;
            is_open[i]    = slot_state[3*i +: 3] == `SLOT_OPEN;
            is_closed[i]  = slot_state[3*i +: 3] == `SLOT_CLOSED;
            is_filling[i] = slot_state[3*i +: 3] == `SLOT_FILLING;
            is_ready[i]   = slot_state[3*i +: 3] == `SLOT_READY;
            is_prog[i]    = slot_state[3*i +: 3] == `SLOT_PROGRAMMING;
        end
    end

    // The stripe whose row is next on every die, at most one. A stripe held long
    // for a walk can share its number with a newer one, but has issued there.
    // Registered: a die's next stripe changes only by its own issue or a new stripe.
    reg [ACCS*DIES-1:0] die_hit, die_hit_now;
    always @(posedge clk or posedge rst)
        if (rst)
            die_hit <= {ACCS*DIES{1'b0}};
        else
            die_hit <= die_hit_now;
    always @(*) begin
        for (i = 0; i < DIES; i = i + 1)
            for (j = 0; j < ACCS; j = j + 1)
                die_hit_now[ACCS*i + j] = st_active[j] && st_group[j] == i[3] &&
                                      st_seq[4*j +: 4] == die_seq[4*i +: 4] && !st_issued[8*j + i % 8];
    end

    // die turn of each slot: its stripe is the die's next row
    reg [SLOTS-1:0] turn;
    reg [ACCS-1:0]  unfinished;
    always @(*) begin
        unfinished = {ACCS{1'b0}};
        for (i = 0; i < SLOTS; i = i + 1) begin
            turn[i] = die_hit[ACCS*(i % DIES) + {29'd0, slot_acc[AW*i +: AW]}];
            for (j = 0; j < ACCS; j = j + 1)
                if (slot_acc[AW*i +: AW] == j[AW-1:0] && (is_open[i] || is_closed[i] || is_filling[i]))
                    unfinished[j] = 1'b1;
        end
    end
    assign slot_turn = turn;

    // stripe facts by position
    reg [8*ACCS-1:0] par_at;
    reg [ACCS-1:0]   parity_ok, rf_into;
    always @(*) begin
        for (j = 0; j < ACCS; j = j + 1) begin
            for (c = 0; c < 8; c = c + 1)
                par_at[8*j + c] = st_page[6*j +: 3] == c[2:0];
            rf_into[j]   = rf_req && (rf_acc0 == j[AW-1:0] || (rf_two && rf_acc1 == j[AW-1:0]));
            parity_ok[j] = !st_building[j] && !unfinished[j] && !acc_busy[j] && !rf_into[j];
        end
    end

    reg [FLIGHTS-1:0]  fl_valid, fl_walk;
    reg [AW*FLIGHTS-1:0] fl_acc;
    reg [CHANNELS-1:0] fl_room;

    // Lines that wait for a rebuild, or whose stripe is frozen for one, do not
    // count as draining, because the rebuild may wait for a line that only
    // priority 3a can close.
    reg [SLOTS-1:0] in_frozen;
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1)
            in_frozen[i] = rb_freeze && slot_acc[AW*i +: AW] == rb_freeze_acc;
    end

    // A walk stripe's lines stay Programming until the whole stripe has passed,
    // which can wait for a close, so they do not count as draining.
    reg [SLOTS-1:0] in_wstripe;
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1)
            in_wstripe[i] = st_wstripe[slot_acc[AW*i +: AW]];
    end

    // a stripe whose member is rebuilt issues nothing until its sources are read
    reg [ACCS-1:0] frozen;
    always @(*) begin
        for (j = 0; j < ACCS; j = j + 1)
            frozen[j] = rb_freeze && rb_freeze_acc == j[AW-1:0];
    end

    // The issue logic looks at one channel a cycle, both of its dies. A channel
    // starts a program at most once per line transfer, so the scan costs nothing.
    reg [2:0]           scan_ch;
    reg [1:0]           die_ready, die_parity, die_pad;
    reg [2*AW-1:0]      die_acc;
    reg [2*SW-1:0]      die_slot;
    reg                 any, taken, issued, pok, sealed, data_ready;
    reg [3:0]           die_at;
    reg [SW-1:0]        slot_at;
    reg [ACCS-1:0]      hit;
    always @(*) begin
        for (g = 0; g < 2; g = g + 1) begin
            die_at = {g[0], scan_ch};
            // row of the scanned die, picked with constant indices
            hit = {ACCS{1'b0}};
            for (c = 0; c < CHANNELS; c = c + 1)
                if (scan_ch == c[2:0])
                    hit = die_hit[ACCS*(8*g + c) +: ACCS] & ~frozen;
            any = 1'b0; taken = 1'b0; issued = 1'b0; pok = 1'b0; sealed = 1'b0;
            die_parity[g] = 1'b0;
            die_acc[AW*g +: AW] = {AW{1'b0}};
            for (j = 0; j < ACCS; j = j + 1) begin
                any    = any    | hit[j];
                taken  = taken  | (hit[j] & st_taken[8*j + {29'd0, scan_ch}]);
                issued = issued | (hit[j] & st_issued[8*j + {29'd0, scan_ch}]);
                pok    = pok    | (hit[j] & parity_ok[j]);
                sealed = sealed | (hit[j] & !st_building[j]);
                die_parity[g] = die_parity[g] | (hit[j] & par_at[8*j + {29'd0, scan_ch}]);
                if (hit[j])
                    die_acc[AW*g +: AW] = j[AW-1:0];
            end
            data_ready = 1'b0;
            die_slot[SW*g +: SW] = {{SW-4{1'b0}}, die_at};
            for (l = PER_DIE - 1; l >= 0; l = l - 1) begin
                slot_at = l[SW-1:0] * DIES[SW-1:0] + {{SW-4{1'b0}}, die_at};
                if (turn[slot_at] && is_ready[slot_at] && !rf_block[slot_at]) begin
                    data_ready = 1'b1;
                    die_slot[SW*g +: SW] = slot_at;
                end
            end
            die_pad[g]   = !die_parity[g] && !taken;
            die_ready[g] = any && !issued && die_out[2*die_at +: 2] != 2'd2 && !er_busy[die_at] &&
                           (die_parity[g] ? pok : die_pad[g] ? sealed : data_ready && fl_room[scan_ch]);
        end
    end

    // ------------------------------------------------------------------
    // flight table, data lines from program issue to program pass

    reg [FLIGHTS-1:0]    fl_passed, fl_released;
    // cut before its data reached the die, and ended with a status of any kind
    reg [FLIGHTS-1:0]    fl_cut, fl_ended;
    // a walk stripe's line that has passed, its swap held until the stripe has passed
    reg [FLIGHTS-1:0]    fl_wpass;
    reg [SW*FLIGHTS-1:0] fl_slotr;

    always @(*) begin
        for (c = 0; c < CHANNELS; c = c + 1)
            fl_room[c] = !(&fl_valid[4*c +: 4]);
    end

    function [2:0] first_sector;
        input [7:0] v;
        integer n;
        begin
            first_sector = 3'd0;
            for (n = 7; n >= 0; n = n - 1)
                if (v[n])
                    first_sector = n[2:0];
        end
    endfunction

    function [1:0] first_free4;
        input [2:0] v;
        begin
            first_free4 = !v[0] ? 2'd0 : !v[1] ? 2'd1 : !v[2] ? 2'd2 : 2'd3;
        end
    endfunction


    // ------------------------------------------------------------------
    // program issue on the scanned channel

    reg [CHANNELS-1:0] xf_active;
    reg [CHANNELS-1:0] die_rr;

    // The scan of a channel is registered twice before its issue: first the state
    // of both dies, then the chosen die with its row and LLA. Nothing but an
    // issue on that channel can make it unready meanwhile, and the next scan of
    // the channel comes eight cycles later.
    reg           sa_valid;
    reg [2:0]     sa_ch;
    reg [1:0]     sa_ready, sa_par, sa_pad;
    reg [2*AW-1:0] sa_acc;
    reg [2*SW-1:0] sa_slot;
    wire          sa_g = sa_ready[1] && (!sa_ready[0] || die_rr[sa_ch]);
    wire [AW-1:0] sa_acc_g = sa_acc[AW*sa_g +: AW];
    wire [SW-1:0] sa_slot_g = sa_slot[SW*sa_g +: SW];

    reg           sc_valid, sc_g, sc_par, sc_pad;
    reg [2:0]     sc_ch;
    reg [AW-1:0]  sc_acc;
    reg [SW-1:0]  sc_slot;
    reg [9:0]     sc_block;
    reg [5:0]     sc_page;
    reg [18:0]    sc_lla;

    wire          issue      = sc_valid && chan_ready[sc_ch] && !cmd_valid[sc_ch] && !xf_active[sc_ch] &&
                               !rq_taken;
    wire [2:0]    issue_ch   = sc_ch;
    wire [3:0]    issue_die  = {sc_g, sc_ch};
    wire [AW-1:0] issue_acc  = sc_acc;
    wire          issue_par  = sc_par;
    wire          issue_pad  = sc_pad;
    wire          issue_data = !issue_par && !issue_pad;
    wire [SW-1:0] issue_slot = sc_slot;
    wire [1:0]    issue_fl   = first_free4(fl_valid[4*issue_ch +: 3]);
    wire [9:0]    issue_block = sc_block;
    wire [5:0]    issue_page  = sc_page;
    wire [18:0]   issue_lla   = sc_lla;

    // look an LLA up in the pending-program table, two entries a cycle; a pass
    // of that LLA during the walk clears the answer
    reg        walk;
    reg  [3:0] walk_at;
    wire [18:0] walk_lla_a, walk_lla_b;
    wire        walk_write = issue && issue_data;
    pc_ram_lut #(.ADDR_W(4), .DATA_W(19)) flight_lla_a (
        .wclk(clk), .we(walk_write && !issue_ch[2]), .waddr({issue_ch[1:0], issue_fl}),
        .wdata(issue_lla), .raddr(walk_at), .rdata(walk_lla_a)
    );
    pc_ram_lut #(.ADDR_W(4), .DATA_W(19)) flight_lla_b (
        .wclk(clk), .we(walk_write && issue_ch[2]), .waddr({issue_ch[1:0], issue_fl}),
        .wdata(issue_lla), .raddr(walk_at), .rdata(walk_lla_b)
    );
    wire [FLIGHTS-1:0] fl_live = fl_valid & ~fl_passed;
    wire walk_hit = (fl_live[{1'b0, walk_at}] && walk_lla_a == lookup_lla) ||
                    (fl_live[{1'b1, walk_at}] && walk_lla_b == lookup_lla);

    // the same walk for a copy of a copy-forward walk, with read ports of its own
    reg  [3:0]  cf_walk_at;
    reg  [18:0] cfp_lla;
    wire [18:0] cf_lla_a, cf_lla_b;
    pc_ram_lut #(.ADDR_W(4), .DATA_W(19)) flight_lla_c (
        .wclk(clk), .we(walk_write && !issue_ch[2]), .waddr({issue_ch[1:0], issue_fl}),
        .wdata(issue_lla), .raddr(cf_walk_at), .rdata(cf_lla_a)
    );
    pc_ram_lut #(.ADDR_W(4), .DATA_W(19)) flight_lla_d (
        .wclk(clk), .we(walk_write && issue_ch[2]), .waddr({issue_ch[1:0], issue_fl}),
        .wdata(issue_lla), .raddr(cf_walk_at), .rdata(cf_lla_b)
    );
    wire cf_walk_hit = (fl_live[{1'b0, cf_walk_at}] && cf_lla_a == cfp_lla) ||
                       (fl_live[{1'b1, cf_walk_at}] && cf_lla_b == cfp_lla);

    reg [31:0] write_seq;

    // ------------------------------------------------------------------
    // events, one channel a cycle

    // take one event a cycle into a register, and act on it in the next
    reg  [2:0] evt_rr;
    reg        ev_take;
    reg  [2:0] ev_pick, pick_evt;
    always @(*) begin
        ev_take = 1'b0;
        ev_pick = 3'd0;
        for (i = CHANNELS - 1; i >= 0; i = i - 1) begin
            pick_evt = i[2:0] + evt_rr;
            if (evt_valid[pick_evt]) begin
                ev_take = 1'b1;
                ev_pick = pick_evt;
            end
        end
    end
    assign evt_ready = ev_take ? ({{CHANNELS-1{1'b0}}, 1'b1} << ev_pick) : {CHANNELS{1'b0}};

    reg        ev, ev_kind, ev_cut;
    reg  [2:0] ev_ch;
    reg  [5:0] ev_id;
    reg  [7:0] ev_status;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ev     <= 1'b0;
            evt_rr <= 3'd0;
        end else begin
            ev <= ev_take;
            if (ev_take)
                evt_rr <= ev_pick + 1'b1;
        end
    end
    always @(posedge clk) begin
        ev_ch     <= ev_pick;
        ev_kind   <= evt_kind[ev_pick];
        ev_id     <= evt_id[6*ev_pick +: 6];
        ev_status <= evt_status[8*ev_pick +: 8];
        ev_cut    <= evt_status[8*ev_pick + `PC_EVT_CUT_BIT];
    end

    wire [4:0] ev_fl     = {ev_ch, ev_id[1:0]};
    wire [AW-1:0] ev_acc = ev_id[AW-1:0];
    wire       ev_data   = ev && ev_id[5:4] == `ID_DATA && !ev_id[3];
    wire       ev_erase  = ev && ev_id[5:4] == `ID_DATA && ev_id[3] && ev_kind;
    wire       ev_stripe = ev && ev_id[5:4] == `ID_STRIPE && ev_kind;
    // flight entries: LLA and line by event, slot by swap answer
    wire [38:0]   ev_info;
    wire [SW-1:0] swr_slot;
    pc_ram_lut #(.ADDR_W(5), .DATA_W(39)) flight_info (
        .wclk(clk), .we(issue && issue_data), .waddr({issue_ch, issue_fl}),
        .wdata({issue_lla, issue_die[3], issue_block, issue_page, issue_ch}),
        .raddr(ev_fl), .rdata(ev_info)
    );
    pc_ram_lut #(.ADDR_W(5), .DATA_W(SW)) flight_slot (
        .wclk(clk), .we(issue && issue_data), .waddr({issue_ch, issue_fl}), .wdata(issue_slot),
        .raddr(swr_index), .rdata(swr_slot)
    );
    wire [15:0] swr_row;
    pc_ram_lut #(.ADDR_W(5), .DATA_W(16)) flight_row (
        .wclk(clk), .we(issue && issue_data), .waddr({issue_ch, issue_fl}), .wdata({issue_block, issue_page}),
        .raddr(swr_index), .rdata(swr_row)
    );
    wire [3:0] ev_die    = ev_data ? {ev_info[19], ev_ch} : {st_group[ev_acc], ev_ch};

    // Queue the reverse word of a parity or pad line when the line is issued.
    // Reclaim never needs these words, so one that finds the queue full, which
    // takes a map port held off for longer than 32 such issues, is dropped.
    wire        rw_empty, rw_full;
    wire [20:0] rw_head;
    /* verilator lint_off PINCONNECTEMPTY */
    pc_sync_fifo #(.ADDR_W(5), .DATA_W(21)) reverse_words (
        .clk(clk), .rst(rst),
        .wr_en(issue && !issue_data && !rw_full),
        .wr_data({issue_par, issue_die[3], issue_block, issue_page, issue_ch}), .full(rw_full),
        .rd_en(rw_valid && rw_ready), .rd_data(rw_head), .empty(rw_empty), .level()
    );
    /* verilator lint_on PINCONNECTEMPTY */
    assign rw_valid  = !rw_empty;
    assign rw_line   = rw_head[19:0];
    assign rw_parity = rw_head[20];

    wire       ev_done   = (ev_data || ev_stripe) && ev_kind;

    // Swap queue of flight entries whose data reached the die. A line whose
    // program was cut before that has no swap until its failure, which then
    // moves the map to the cut page with the degraded bit and is answered like
    // a swap, so the old entry leaves its row count. The slot keeps the line.
    wire        swq_empty;
    wire        swq_full;
    wire [45:0] swq_head;
    wire [5:0]  swq_level;
    // A walk stripe's data lines move the map only once the whole stripe has
    // passed, so a failed or cut program there leaves nothing to walk.
    wire        ev_walk   = ev_data && fl_walk[ev_fl];
    wire        ev_failed = ev_data && ev_kind && ev_status[0] && !ev_walk;
    wire        ev_sent   = ev_data && !ev_kind && !ev_cut && !ev_walk;
    wire        dp_go, ab_go;
    wire [4:0]  dp_fl;
    wire [38:0] dp_info;
    pc_sync_fifo #(.ADDR_W(5), .DATA_W(46)) swap_queue (
        .clk(clk), .rst(rst),
        .wr_en(ev_sent || ev_failed || dp_go),
        .wr_data(dp_go ? {2'b00, dp_fl, dp_info} : {ev_failed && fl_cut[ev_fl], ev_failed, ev_fl, ev_info}),
        .full(swq_full),
        .rd_en(sw_valid && sw_ready), .rd_data(swq_head), .empty(swq_empty),
        .level(swq_level)
    );
    assign sw_valid = !swq_empty;
    assign sw_cut   = swq_head[45];
    assign sw_index = swq_head[43:39];
    assign sw_lla   = swq_head[38:20];
    assign sw_line  = swq_head[19:0];
    assign sw_degrade = swq_head[44];
    assign sw_entry = {1'b1, sw_degrade, sw_line[19], sw_line[18:9], sw_line[8:3], sw_line[2:0], 10'd0};

    // reclaim copies beside the failed lines at the tag stage
    reg        stage_lock, stage_rc, rc_pend;
    reg        wk_stripe, copy_end, walk_seal, wk_placed;
    reg [AW-1:0] wk_acc;
    reg        cp_valid;
    reg [18:0] cp_lla;
    reg [SLOTS-1:0] cp_mark;
    localparam CF_IDLE = 2'd0, CF_WALK = 2'd1, CF_PLACE = 2'd2;
    reg        cfp_valid, cf_older;
    reg [1:0]  cf_state;
    reg [SLOTS-1:0] cf_mark;
    wire       cf_need_stripe;
    reg [4:0]  cp_count;
    localparam [4:0] COPY_LIMIT = 5'd7;

    // A failed data line keeps its pending-program entry, and so the version rule,
    // until its own swap is answered and its slot freed or kept. The entry is then
    // released with a pass broadcast marked failed, which clears the version flag
    // of a newer Open version: that version's fill reads the degraded entry and so
    // takes the failed line's bytes. No flag and no entry waits for the tag stage.
    // Every queued line holds its own entry, so a queue as deep as the table
    // cannot overflow.
    wire        fq_empty, fq_full;
    wire [23:0] fq_head;
    wire [5:0]  fq_level;
    wire [4:0]  fq_fl  = fq_head[23:19];
    reg         pass_fail, pass_swapped;
    wire        pass_now = ev_data && ev_kind && !ev_status[0] && !ev_walk;
    wire        wpass_now = ev_walk && ev_kind && !ev_status[0];
    wire        fail_clear = !fq_empty && fl_released[fq_fl] && !pass_now && !dp_go && !ab_go;
    pc_sync_fifo #(.ADDR_W(5), .DATA_W(24)) failure_queue (
        .clk(clk), .rst(rst),
        .wr_en(ev_failed), .wr_data({ev_fl, ev_info[38:20]}), .full(fq_full),
        .rd_en(fail_clear), .rd_data(fq_head), .empty(fq_empty), .level(fq_level)
    );

    // Failed lines then wait for the tag stage, which stages each one again unless
    // a version of its LLA is in a slot. A line dropped for a full queue stays
    // degraded in its stripe until a newer version, a walk or a reclaim moves it.
    wire        rsq_empty, rsq_full;
    wire [18:0] rsq_head;
    wire [6:0]  rsq_level;
    pc_sync_fifo #(.ADDR_W(6), .DATA_W(19)) restage_queue (
        .clk(clk), .rst(rst),
        .wr_en(fail_clear), .wr_data(fq_head[18:0]), .full(rsq_full),
        .rd_en(stage_done && !stage_rc), .rd_data(rsq_head), .empty(rsq_empty), .level(rsq_level)
    );
    wire       restage_ready = !rsq_empty;
`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && fail_clear && rsq_full)
            $error("buffer_sched: restage queue full, failed line of LLA %h not staged again", fq_head[18:0]);
`endif

    // Failed lines go to the tag stage ahead of reclaim copies. The source shown
    // is held from its first cycle until the tag stage is done with it.
    // the copy count is registered, so one more copy can slip in right after a take
    reg        cp_room;
    always @(posedge clk)
        cp_room <= cp_count < COPY_LIMIT;
    wire       cp_ready = cp_valid && cp_room;
    wire       pick_rc = stage_lock ? stage_rc : !restage_ready && cp_ready;
    assign stage_valid   = pick_rc ? cp_valid : restage_ready;
    assign stage_lla     = pick_rc ? cp_lla : rsq_head;
    assign stage_reclaim = pick_rc;
    assign reclaim_copy  = stage_done && stage_rc && !stage_skip && !wk_stripe;


    // ------------------------------------------------------------------
    // allocation offer from the building stripes

    reg [DIES-1:0] die_free;
    reg [SW*DIES-1:0] die_free_slot;
    always @(*) begin
        for (i = 0; i < DIES; i = i + 1) begin
            die_free[i] = 1'b0;
            die_free_slot[SW*i +: SW] = i[SW-1:0];
            for (l = PER_DIE - 1; l >= 0; l = l - 1)
                if (is_free[l*DIES + i]) begin
                    die_free[i] = 1'b1;
                    die_free_slot[SW*i +: SW] = l[SW-1:0] * DIES[SW-1:0] + i[SW-1:0];
                end
        end
    end

    reg [ACCS-1:0]    st_can, st_room;
    wire              rc_stage = alloc_stage && stage_lock && stage_rc;
    reg [3*ACCS-1:0]  st_pos;
    reg [7:0]         avail;
    always @(*) begin
        for (j = 0; j < ACCS; j = j + 1) begin
            for (c = 0; c < 8; c = c + 1)
                avail[c] = !st_taken[8*j + c] && st_page[6*j +: 3] != c[2:0] &&
                           die_free[{st_group[j], c[2:0]}] &&
                           (PER_DIE > 1 || (st_group[j] ? die_hit[ACCS*(8 + c) + j] : die_hit[ACCS*c + j]));
            // an LLA whose older version still waits for its die joins no older
            // stripe of that group: the older line would wait on its die for that
            // stripe's parity, which would wait for this line
            st_room[j] = |avail;
            // a walk stripe takes reclaim copies too, whose lines stay mapped where
            // they are until it has passed
            st_can[j] = st_building[j] && (!st_wstripe[j] || rc_stage) && |avail &&
                        !(floor_valid && st_group[j] == st_group[floor_acc] &&
                          st_older[ACCS*j + {29'd0, floor_acc}]);
            st_pos[3*j +: 3] = 3'd0;
            for (c = 7; c >= 0; c = c - 1)
                if (avail[c])
                    st_pos[3*j +: 3] = c[2:0];
        end
    end

    // The stripes that can take a member are registered, and the oldest of them
    // with its slot is registered again as the offer, so an offer is two cycles
    // behind the state. It is withheld for two cycles after a take or a seal.
    reg [ACCS-1:0]   can_q;
    reg [3*ACCS-1:0] pos_q;
    always @(posedge clk) begin
        can_q <= st_can;
        pos_q <= st_pos;
    end

    reg          cand_valid;
    reg [AW-1:0] cand_acc;
    reg          cand_oldest;
    always @(*) begin
        cand_valid = |can_q;
        cand_acc   = {AW{1'b0}};
        for (j = ACCS - 1; j >= 0; j = j - 1) begin
            cand_oldest = can_q[j];
            for (i = 0; i < ACCS; i = i + 1)
                if (i != j && can_q[i] && st_older[ACCS*i + j])
                    cand_oldest = 1'b0;
            if (cand_oldest)
                cand_acc = j[AW-1:0];
        end
    end
    wire [3:0]    cand_die  = {st_group[cand_acc], pos_q[3*cand_acc +: 3]};
    wire [SW-1:0] cand_slot = die_free_slot[SW*cand_die +: SW];
    reg           take_d, cf_take_d, cf_take_d2, cf_take_d3, offer_walk;
    reg [ACCS-1:0] seal_d;
    reg [1:0]     create_wait;

    // position of the walk's own stripe for the next copy, registered like the offer
    reg          cf_have;
    reg [AW-1:0] cf_w;
    // A copy goes first to a stripe that stores fill, not cut, with a position on a
    // die with a Free slot, and only then to a walk stripe, which opens when there
    // is no such stripe and takes no other lines.
    reg          cf_ord;
    reg [AW-1:0] cf_o;
    always @(*) begin
        cf_have = 1'b0;
        cf_w    = {AW{1'b0}};
        cf_ord  = 1'b0;
        cf_o    = {AW{1'b0}};
        for (j = ACCS - 1; j >= 0; j = j - 1) begin
            if (st_walk[j] && st_building[j]) begin
                cf_have = 1'b1;
                cf_w    = j[AW-1:0];
            end
            if (st_building[j] && !st_wstripe[j] && !st_cut[j] && !st_par_failed[j] && st_room[j] &&
                !frozen[j] && !seal[j] && !seal_d[j]) begin
                cf_ord = 1'b1;
                cf_o   = j[AW-1:0];
            end
        end
    end
    // A walk whose stripe has had no position on a die with a free slot for 256
    // cycles opens another, because kept slots of other cut stripes can hold
    // those dies until their own walks.
    reg [7:0] cf_starve;
    wire [AW-1:0] cf_to       = cf_ord ? cf_o : cf_w;
    wire [2:0]    cf_pos_now  = st_pos[3*cf_to +: 3];
    wire [SW-1:0] cf_slot_now = die_free_slot[SW*{st_group[cf_to], cf_pos_now} +: SW];

    // A line held in a Kept slot goes into the walk's stripe with that slot, at
    // the position on the slot's own die, so it needs no free slot. Kept slots
    // on the dies of the stripe's open positions are found for any held stripe.
    reg [SLOTS-1:0] ip_open, kept_live, kept_hit_q, ip_now, kept_cand;
    wire [7:0]      w_taken = st_taken[8*cf_w +: 8];
    wire [2:0]      w_par   = st_page[6*cf_w +: 3];
    wire            w_ok    = cf_have && !frozen[cf_w];
    reg  [DIES-1:0] w_next;
    integer ks2, kd;
    always @(*)
        for (kd = 0; kd < DIES; kd = kd + 1)
            w_next[kd] = die_hit[ACCS*kd + {29'd0, cf_w}];
    always @(*) begin
        for (ks2 = 0; ks2 < SLOTS; ks2 = ks2 + 1) begin
            ip_open[ks2]   = w_ok && st_group[cf_w] == ks2[3] && !w_taken[ks2 % 8] && w_par != ks2[2:0] &&
                             (PER_DIE > 1 || w_next[ks2 % DIES]);
            kept_live[ks2] = is_kept[ks2] && !kept_passed[ks2] && !kept_stale[ks2] && !rf_block[ks2] &&
                             !release_due[ks2] && !slot_release[ks2];
            ip_now[ks2]    = kept_hit_q[ks2] && kept_live[ks2] && ip_open[ks2] && !rf_req;
            kept_cand[ks2] = kept_live[ks2] && ip_open[ks2];
        end
    end
    reg          ip_ok, cand_any;
    reg [SW-1:0] ip_slot, cand_kept;
    integer      ks3;
    // The Kept lines that could go in place are registered before the first of
    // them is picked, because a copy gives way to one only after 256 cycles.
    reg [SLOTS-1:0] kept_cand_q;
    always @(posedge clk)
        kept_cand_q <= kept_cand;
    always @(*) begin
        ip_ok     = 1'b0;
        ip_slot   = {SW{1'b0}};
        cand_any  = 1'b0;
        cand_kept = {SW{1'b0}};
        for (ks3 = SLOTS - 1; ks3 >= 0; ks3 = ks3 - 1) begin
            if (ip_now[ks3]) begin
                ip_ok   = 1'b1;
                ip_slot = ks3[SW-1:0];
            end
            if (kept_cand_q[ks3]) begin
                cand_any  = 1'b1;
                cand_kept = ks3[SW-1:0];
            end
        end
    end
    reg           cand_any_q, cf_ver_q;
    integer       ks4;
    reg  [18:0]   cand_lla_q;
    reg           cf_ok_q, cf_ip_q;
    reg  [AW-1:0] cf_acc_q;
    reg  [2:0]    cf_pos_q;
    reg  [SW-1:0] cf_slot_q;
    always @(posedge clk) begin
        for (ks4 = 0; ks4 < SLOTS; ks4 = ks4 + 1)
            kept_hit_q[ks4] <= slot_lla[19*ks4 +: 19] == cfp_lla;
        cand_any_q <= cand_any && !rf_req;
        cf_ver_q   <= |(kept_hit_q & ~is_free & ~is_kept);
        cand_lla_q <= slot_lla[19*cand_kept +: 19];
        cf_starve <= cf_state != CF_PLACE || cf_ok_q ? 8'd0 : cf_starve + {7'd0, !(&cf_starve)};
        cf_ok_q   <= ip_ok || cf_ord || (cf_have && !frozen[cf_w] && st_room[cf_w]);
        cf_ip_q   <= ip_ok;
        cf_acc_q  <= ip_ok ? cf_w : cf_to;
        cf_pos_q  <= ip_ok ? ip_slot[2:0] : cf_pos_now;
        cf_slot_q <= ip_ok ? ip_slot : cf_slot_now;
    end
    // A copy that has found no position for 256 cycles gives way to a Kept line
    // that can go in place, and another stripe opens only when there is none.
    wire          cf_swap = cf_state == CF_PLACE && &cf_starve && cand_any_q && !rf_req;
    // A copy that a version of its LLA in a slot will drop opens no stripe: it is
    // shown to the front without a slot, which drops it or closes that version.
    assign cf_need_stripe = cf_state == CF_PLACE && !cf_ver_q && !cf_ok_q && (!cf_have || (&cf_starve && !cand_any_q));
    wire          cf_take = cf_done && cf_alloc;
    // a store's take moves the positions, so a copy waits for the next choice
    wire          cf_place = cf_ok_q && !(cf_ip_q && rf_req) && !take_d && !seal[cf_acc_q] && !seal_d[cf_acc_q];
    assign cf_valid   = cf_state == CF_PLACE && !cf_take_d && (cf_place || cf_ver_q);
    assign cf_inplace = cf_ip_q;
    assign cf_noslot  = !cf_place;
    assign cf_lla   = cfp_lla;
    assign cf_slot  = cf_slot_q;
    assign cf_acc   = cf_acc_q;
    reg  [3:0]    cf_taken_count;
    always @(*) begin
        cf_taken_count = 4'd1;
        for (c = 0; c < 8; c = c + 1)
            if (st_taken[8*cf_acc_q + c])
                cf_taken_count = cf_taken_count + 1'b1;
    end

    // new stripe on the group with fewer stripes whose parity is not yet sent
    reg [2:0]        grp_pending0, grp_pending1;
    reg [2:0]        active_count;
    reg              free_acc_valid;
    reg [AW-1:0]     free_acc;
    reg              grp_room0, grp_room1, grp_use0, grp_use1, grp_walk0, grp_walk1;
    reg [1:0]        walk_group;
    // dies whose slot holds a Kept line that a walk stripe can take in place
    reg [DIES-1:0]   die_kept;
    integer          kd2, kl2;
    always @(*)
        for (kd2 = 0; kd2 < DIES; kd2 = kd2 + 1) begin
            die_kept[kd2] = 1'b0;
            for (kl2 = 0; kl2 < PER_DIE; kl2 = kl2 + 1)
                if (kept_live[kl2*DIES + kd2])
                    die_kept[kd2] = 1'b1;
        end
    always @(*) begin
        walk_group = 2'b00;
        for (j = 0; j < ACCS; j = j + 1)
            if (st_walk[j] && st_building[j])
                walk_group[st_group[j]] = 1'b1;
    end
    always @(*) begin
        grp_pending0   = 3'd0;
        grp_pending1   = 3'd0;
        active_count   = 3'd0;
        free_acc_valid = 1'b0;
        free_acc       = {AW{1'b0}};
        for (j = ACCS - 1; j >= 0; j = j - 1) begin
            if (st_active[j] && !st_par_sent[j]) begin
                if (st_group[j])
                    grp_pending1 = grp_pending1 + 1'b1;
                else
                    grp_pending0 = grp_pending0 + 1'b1;
            end
            if (st_active[j] && !st_wstripe[j])
                active_count = active_count + 1'b1;
            if (!st_active[j] && st_clean[j] && st_out[3*j +: 3] == 3'd0) begin
                free_acc_valid = 1'b1;
                free_acc = j[AW-1:0];
            end
        end
        grp_room0 = 1'b0;
        grp_room1 = 1'b0;
        grp_walk0 = 1'b0;
        grp_walk1 = 1'b0;
        for (c = 0; c < 8; c = c + 1) begin
            if (grp_page[2:0] != c[2:0] && (PER_DIE > 1 || die_seq[4*c +: 4] == grp_seq[3:0])) begin
                grp_room0 = grp_room0 | die_free[c];
                grp_walk0 = grp_walk0 | die_free[c] | die_kept[c];
            end
            if (grp_page[6 +: 3] != c[2:0] && (PER_DIE > 1 || die_seq[4*(8 + c) +: 4] == grp_seq[7:4])) begin
                grp_room1 = grp_room1 | die_free[8 + c];
                grp_walk1 = grp_walk1 | die_free[8 + c] | die_kept[8 + c];
            end
        end
        // An erasing group takes no new stripe while the other group does not
        // erase. After a pin reset both groups erase their first rows at once,
        // and stripes then open as usual, so stores are not held for 6 ms.
        grp_room0 = grp_room0 && grp_ok[0] && !(row_erasing[0] && !row_erasing[1]);
        grp_room1 = grp_room1 && grp_ok[1] && !(row_erasing[1] && !row_erasing[0]);
        // A walk stripe also opens where a data position's die holds a Kept line,
        // which it can take in place, because Kept slots can fill every die that
        // has no Free slot at a data position, and only walks free them.
        grp_walk0 = grp_walk0 && grp_ok[0] && !(row_erasing[0] && !row_erasing[1]);
        grp_walk1 = grp_walk1 && grp_ok[1] && !(row_erasing[1] && !row_erasing[0]);
        // While a walk's stripe takes copies, other stripes open only in the other
        // group: a newer stripe's lines would wait on a die for the walk stripe's
        // position there, and could hold the slots that position needs.
        grp_use0 = grp_room0 && !walk_group[0];
        grp_use1 = grp_room1 && !walk_group[1];
    end
    reg  last_group;
    // a group none of whose dies erases is ready first
    wire prefer1 = row_erasing[1] != row_erasing[0] ? row_erasing[0] :
                   grp_pending1 < grp_pending0 || (grp_pending1 == grp_pending0 && !last_group);
    // Stores, failed lines and reclaim copies open a stripe only while fewer than
    // five are active beside a walk's own, held stripes included, so an
    // accumulator is always left for the copies of a copy-forward walk.
    wire create_group = grp_use1 && (!grp_use0 || prefer1);
    wire can_create = init_done && started && free_acc_valid && active_count < ACCS - 1 &&
                      (grp_use0 || grp_use1);
    wire walk_create_group = grp_walk1 && (!grp_walk0 || prefer1);
    wire can_walk_create = init_done && started && free_acc_valid && (grp_walk0 || grp_walk1);
    // the choice of a new stripe is registered; a create is followed by three quiet
    // cycles, so a stale choice is never used twice
    reg          can_create_q, create_group_q, can_walk_create_q, walk_group_q;
    reg [AW-1:0] free_acc_q;
    always @(posedge clk) begin
        can_create_q        <= can_create;
        create_group_q      <= create_group;
        can_walk_create_q   <= can_walk_create;
        walk_group_q        <= walk_create_group;
        free_acc_q          <= free_acc;
    end
    // A copy with no position opens a stripe that stores fill, while the
    // five-stripe limit allows one, and a walk stripe only otherwise.
    wire cf_open      = cf_need_stripe && can_create_q && create_wait == 2'd0;
    wire cf_create    = cf_need_stripe && !can_create_q && can_walk_create_q && create_wait == 2'd0;
    wire create_store = alloc_need && !cand_valid && !alloc_take && !offer_q && can_create_q && create_wait == 2'd0 &&
                        !cf_create && !cf_open;
    wire create       = create_store || cf_create || cf_open;
    wire new_group    = cf_create ? walk_group_q : create_group_q;

    // ------------------------------------------------------------------
    // transfers from slot banks and accumulators

    reg [SW*CHANNELS-1:0] xf_src;
    reg [CHANNELS-1:0]    xf_par;
    reg [10*CHANNELS-1:0] xf_rd, xf_sent;
    reg [CHANNELS-1:0]    xf_inflight;
    reg [2:0]             xf_rr;
    reg                   rd_valid, rd_par;
    reg [2:0]             rd_ch;

    // A beat read is chosen a cycle ahead into the request register, which
    // then waits for its read port: the front has the line read bus first,
    // folds have the accumulator read bus first.
    reg          xq_valid, xq_par, xq_rb;
    reg [2:0]    xq_ch;
    reg [SW-1:0] xq_src;
    reg [8:0]    xq_beat;
    wire         xq_grant = xq_valid && (xq_par ? ro_grant : tb_grant);
    wire         xq_free  = !xq_valid || xq_grant;

    reg [CHANNELS-1:0] xf_want;
    always @(*) begin
        for (c = 0; c < CHANNELS; c = c + 1)
            xf_want[c] = xf_active[c] && !xf_rd[10*c + 9] && !xf_inflight[c] &&
                         (!wdata_valid[c] || wdata_ready[c]);
    end
    reg       xr;
    reg [2:0] xr_ch, pick_xf;
    always @(*) begin
        xr    = 1'b0;
        xr_ch = 3'd0;
        for (i = CHANNELS - 1; i >= 0; i = i - 1) begin
            pick_xf = i[2:0] + xf_rr;
            if (xf_want[pick_xf] && xq_free) begin
                xr    = 1'b1;
                xr_ch = pick_xf;
            end
        end
    end

    // Rebuild reads of slots and accumulators share the transfer read path. They
    // take a beat only when no channel wants one, one beat in flight at a time,
    // and land in their own output register.
    reg          rbx_active, rbx_inflight, rbx_src_par;
    reg [SW-1:0] rbx_source;
    reg [7:0]    rbx_left;
    reg [8:0]    rbx_ptr, rbx_cur;
    assign rbx_busy = rbx_active || rbx_inflight || rbo_valid;
    wire   xr_rb = !xr && rbx_active && !rbx_inflight && !rbo_valid && xq_free;
    wire [7:0] rbx_rest = rbx_left & ~(8'd1 << rbx_ptr[8:6]);
    reg  [2:0] rbx_next;
    always @(*) begin
        rbx_next = 3'd0;
        for (c = 7; c >= 0; c = c - 1)
            if (rbx_rest[c])
                rbx_next = c[2:0];
    end

    always @(*) begin
        tb_en   = xq_valid && !xq_par;
        tb_slot = xq_src;
        tb_beat = xq_beat;
        ro_en   = xq_valid && xq_par;
        ro_acc  = xq_src[AW-1:0];
        ro_beat = xq_beat;
    end

    // Line and parity data come three cycles after the grant, because the
    // banks and the stripe builder register every read.
    reg          rd2_valid, rd2_par, rd_rb, rd2_rb, rd3_par;
    reg [2:0]    rd2_ch;
    wire [127:0] rd_data = rd3_par ? ro_data : tb_data;

    // The registers that take the beats are enabled from flip-flops set a
    // cycle ahead, four copies for each, one per quarter of the bits. Each
    // copy has a process of its own with keep, or Yosys merges them.
    wire [4*CHANNELS-1:0] rd3_xf;
    wire [3:0]            rd3_rbo;
    genvar gx, gy;
    generate
        for (gy = 0; gy < 4; gy = gy + 1) begin : take_copy
            for (gx = 0; gx < CHANNELS; gx = gx + 1) begin : channel
                reg load;
                (* keep *)
                always @(posedge clk or posedge rst)
                    if (rst)
                        load <= 1'b0;
                    else
                        load <= rd2_valid && !rd2_rb && rd2_ch == gx;
                assign rd3_xf[4*gx + gy] = load;
            end
            reg rebuild;
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    rebuild <= 1'b0;
                else
                    rebuild <= rd2_valid && rd2_rb;
            assign rd3_rbo[gy] = rebuild;
        end
    endgenerate

    // take line and parity beats
    integer wq, wc;
    always @(posedge clk)
        for (wq = 0; wq < 4; wq = wq + 1) begin
            for (wc = 0; wc < CHANNELS; wc = wc + 1)
                if (rd3_xf[4*wc + wq])
                    wdata[128*wc + 32*wq +: 32] <= rd_data[32*wq +: 32];
            if (rd3_rbo[wq])
                rbo_data[32*wq +: 32] <= rd_data[32*wq +: 32];
        end

    // An erase waits for a cycle with neither a read nor a program. Its channel
    // and slot are picked a cycle ahead and checked again when it goes.
    reg          eq_valid;
    reg  [1:0]   eq_slot;
    reg  [2:0]   eq_ch;
    reg          ep_valid;
    reg  [1:0]   ep_slot;
    reg  [2:0]   ep_ch;
    // A die erases only once every active stripe of its group has issued its line
    // there, or that line would wait out tBERS on the die and hold its slot and
    // accumulator meanwhile. The flags lag the stripe table by a cycle.
    reg [DIES-1:0] die_owed;
    integer owed_die, owed_acc;
    always @(posedge clk or posedge rst)
        if (rst)
            die_owed <= {DIES{1'b0}};
        else
            for (owed_die = 0; owed_die < DIES; owed_die = owed_die + 1) begin
                die_owed[owed_die] <= 1'b0;
                for (owed_acc = 0; owed_acc < ACCS; owed_acc = owed_acc + 1)
                    if (st_active[owed_acc] && st_group[owed_acc] == owed_die[3] &&
                        !st_issued[8*owed_acc + (owed_die % 8)])
                        die_owed[owed_die] <= 1'b1;
            end

    always @(*) begin
        ep_valid = 1'b0;
        ep_slot  = 2'd0;
        ep_ch    = 3'd0;
        for (i = 3; i >= 0; i = i - 1)
            for (c = CHANNELS - 1; c >= 0; c = c - 1)
                if (er_todo[8*i + c] && !cmd_valid[c] && chan_ready[c] && !er_busy[8*(i/2) + c] &&
                    !die_owed[8*(i/2) + c]) begin
                    ep_valid = 1'b1;
                    ep_slot  = i[1:0];
                    ep_ch    = c[2:0];
                end
    end
    // An erase that waits for the Open lines of its group is no progress, so only
    // dies with an erase on them or free to take one count as draining.
    reg erase_moving;
    always @(*) begin
        erase_moving = |er_busy;
        for (i = 0; i < 4; i = i + 1)
            for (c = 0; c < CHANNELS; c = c + 1)
                if (er_todo[8*i + c] && !die_owed[8*(i/2) + c])
                    erase_moving = 1'b1;
    end

    wire        erase_go = eq_valid && !rq_taken && !issue && !cmd_valid[eq_ch] && chan_ready[eq_ch] &&
                           er_todo[{eq_slot, eq_ch}] && !er_busy[{eq_slot[1], eq_ch}] &&
                           !die_owed[{eq_slot[1], eq_ch}];
    wire [9:0]  erase_block = er_block[10*eq_slot +: 10];

    // one command a cycle: a read first, else a program, else an erase
    wire        cmd_go     = rq_taken || issue || erase_go;
    wire [2:0]  cmd_ch     = rq_taken ? rq_ch : issue ? issue_ch : eq_ch;
    wire        next_ce    = rq_taken ? rq_fields[19] : issue ? issue_die[3] : eq_slot[1];
    wire [9:0]  next_block = rq_taken ? rq_fields[18:9] : issue ? issue_block : erase_block;
    wire [5:0]  next_page  = rq_taken ? rq_fields[8:3] : issue ? issue_page : 6'd0;
    wire [63:0] next_spare = rq_taken || !issue ? 64'd0 : {write_seq, issue_pad, issue_par, 11'd0,
                                                           issue_data ? issue_lla : 19'd0};
    wire [5:0]  next_id    = rq_taken ? rq_fields[25:20] :
                             !issue ? {`ID_DATA, 1'b1, eq_slot, 1'b0} :
                             issue_data ? {`ID_DATA, 2'b00, issue_fl} : {`ID_STRIPE, issue_pad, issue_acc};

    // ------------------------------------------------------------------
    // read commands take an idle command register

    assign rq_taken = rq_valid && !cmd_valid[rq_ch] && chan_ready[rq_ch];

    // parity lines that are issued or next on their die
    reg [ACCS-1:0] par_moving;
    always @(*) begin
        for (j = 0; j < ACCS; j = j + 1) begin
            par_moving[j] = 1'b0;
            for (c = 0; c < 8; c = c + 1)
                if (st_page[6*j +: 3] == c[2:0])
                    par_moving[j] = st_issued[8*j + c] ||
                                    (st_group[j] ? die_hit[ACCS*(8 + c) + j] : die_hit[ACCS*c + j]);
        end
    end

    // ------------------------------------------------------------------
    // stripe of a rebuilt line, by row position

    reg rb_clear_pend;
    integer rh;
    always @(posedge clk) begin
        rb_held <= 1'b0;
        rb_acc  <= {AW{1'b0}};
        for (rh = 0; rh < ACCS; rh = rh + 1)
            if (st_active[rh] && st_group[rh] == rb_loc[16] && st_block[10*rh +: 10] == rb_loc[15:6] &&
                st_page[6*rh +: 6] == rb_loc[5:0]) begin
                rb_held <= 1'b1;
                rb_acc  <= rh[AW-1:0];
            end
    end
    assign rb_taken = st_taken[8*rb_freeze_acc +: 8] & ~st_left[8*rb_freeze_acc +: 8];

    // ------------------------------------------------------------------
    // stripe release and accumulator clear

    // A stripe is held until every program of it has ended, so the cut reports
    // of a flash reset always find it. A stripe whose parity failed, or that
    // has a page a flash reset left unprogrammed, is held until its walk has
    // moved every live line out of it and the loads that may hold an older
    // entry of it have answered. No rebuild then reads it after its release.
    reg [ACCS-1:0] st_done, status_due, w_flights, w_flights_q;
    always @(posedge clk)
        w_flights_q <= w_flights;
    reg [1:0]      clr_phase;
    always @(*) begin
        for (j = 0; j < ACCS; j = j + 1)
            st_done[j] = st_active[j] && !st_building[j] && (st_par_passed[j] || st_abandon[j]) &&
                         &st_issued[8*j +: 8] && !frozen[j] &&
                         (!(st_par_failed[j] || st_cut[j]) || (st_copied[j] && !drain_busy)) &&
                         !status_due[j] && st_out[3*j +: 3] == 3'd0 && !rf_into[j] && !w_flights_q[j];
    end

    // stripes with a data line whose map swap is not yet answered, or whose
    // program has not yet ended
    // Each block has its own loop variables, because Yosys sees a variable
    // shared with another process as a second driver.
    reg [ACCS-1:0]       swap_due;
    integer flight_w, flight_r, acc_r;
    always @(posedge clk)
        for (flight_w = 0; flight_w < FLIGHTS; flight_w = flight_w + 1)
            if (issue && issue_data && {issue_ch, issue_fl} == flight_w[4:0])
                fl_acc[AW*flight_w +: AW] <= issue_acc;

    // A flight's slot is read only for a walk stripe's swaps and give-ups, long
    // after the issue, so it is written a cycle later from registers, which keeps
    // the read engines' command choice off its enables.
    reg          slot_write;
    reg [4:0]    slot_write_at;
    reg [SW-1:0] slot_write_slot;
    integer      flight_s;
    always @(posedge clk or posedge rst)
        if (rst)
            slot_write <= 1'b0;
        else
            slot_write <= issue && issue_data;
    always @(posedge clk) begin
        slot_write_at   <= {issue_ch, issue_fl};
        slot_write_slot <= issue_slot;
        for (flight_s = 0; flight_s < FLIGHTS; flight_s = flight_s + 1)
            if (slot_write && slot_write_at == flight_s[4:0])
                fl_slotr[SW*flight_s +: SW] <= slot_write_slot;
    end

    // a cut report marks its stripe cut and seals it
    reg [ACCS-1:0] cut_seal;
    integer cj;
    always @(*)
        for (cj = 0; cj < ACCS; cj = cj + 1)
            cut_seal[cj] = (ev_stripe && ev_cut && ev_acc == cj[AW-1:0]) ||
                           (ev_data && !ev_kind && ev_cut && fl_acc[AW*ev_fl +: AW] == cj[AW-1:0]);
    always @(*) begin
        swap_due   = {ACCS{1'b0}};
        status_due = {ACCS{1'b0}};
        w_flights  = {ACCS{1'b0}};
        for (flight_r = 0; flight_r < FLIGHTS; flight_r = flight_r + 1)
            for (acc_r = 0; acc_r < ACCS; acc_r = acc_r + 1)
                if (fl_valid[flight_r] && fl_acc[AW*flight_r +: AW] == acc_r[AW-1:0]) begin
                    if (!fl_released[flight_r])
                        swap_due[acc_r] = 1'b1;
                    if (!fl_ended[flight_r])
                        status_due[acc_r] = 1'b1;
                    // a walk stripe is released only once its lines' swaps are answered
                    if (st_wstripe[acc_r])
                        w_flights[acc_r] = 1'b1;
                end
    end

    // A walk stripe that has passed whole queues the swaps of its lines, one a
    // cycle, with their pass broadcasts. One given up after a failed or cut
    // program frees its copies' slots and keeps its in-place lines again, with a
    // failed pass broadcast each, and takes them out of its row's count.
    reg [ACCS-1:0] w_complete, w_given_up;
    integer        fe, fa;
    always @(*)
        for (fa = 0; fa < ACCS; fa = fa + 1) begin
            w_complete[fa] = st_active[fa] && st_wstripe[fa] && !st_abandon[fa] && !st_building[fa] &&
                             st_par_passed[fa] && &st_issued[8*fa +: 8] && !status_due[fa];
            w_given_up[fa] = st_active[fa] && st_abandon[fa] && !st_building[fa] && &st_issued[8*fa +: 8] &&
                             !status_due[fa];
        end

    // The flights to act on are found in three registered steps: the candidates,
    // the first of them, and its swap fields. A flight acted on in the cycle
    // before is seen as done by its own bits.
    reg [FLIGHTS-1:0] dp_cand_q, ab_cand_q;
    always @(posedge clk)
        for (fe = 0; fe < FLIGHTS; fe = fe + 1) begin
            dp_cand_q[fe] <= fl_valid[fe] && fl_wpass[fe] && w_complete[fl_acc[AW*fe +: AW]];
            ab_cand_q[fe] <= fl_valid[fe] && w_given_up[fl_acc[AW*fe +: AW]];
        end
    reg       dp_any, ab_any;
    reg [4:0] dp_e, ab_e;
    integer   fp;
    always @(*) begin
        dp_any = 1'b0;
        ab_any = 1'b0;
        dp_e   = 5'd0;
        ab_e   = 5'd0;
        for (fp = FLIGHTS - 1; fp >= 0; fp = fp - 1) begin
            if (dp_cand_q[fp]) begin
                dp_any = 1'b1;
                dp_e   = fp[4:0];
            end
            if (ab_cand_q[fp]) begin
                ab_any = 1'b1;
                ab_e   = fp[4:0];
            end
        end
    end
    reg            dp_any_q, ab_any_q, dp_any_q2, ab_any_q2;
    reg [4:0]      dp_e_q, ab_e_q, dp_e_q2, ab_e_q2;
    reg [AW-1:0]   ab_acc_q;
    reg [SW-1:0]   ab_slot_q;
    reg [38:0]     dp_info_q;
    reg [18:0]     ab_lla_q;
    wire [AW-1:0] dp_acc  = fl_acc[AW*dp_e_q +: AW];
    wire [SW-1:0] dp_slot = fl_slotr[SW*dp_e_q +: SW];
    wire [AW-1:0] ab_acc  = fl_acc[AW*ab_e_q +: AW];
    wire [SW-1:0] ab_slot = fl_slotr[SW*ab_e_q +: SW];
    always @(posedge clk) begin
        dp_e_q    <= dp_e;
        ab_e_q    <= ab_e;
        dp_e_q2   <= dp_e_q;
        ab_e_q2   <= ab_e_q;
        ab_acc_q  <= ab_acc;
        ab_slot_q <= ab_slot;
        dp_info_q <= {slot_lla[19*dp_slot +: 19], st_group[dp_acc], st_block[10*dp_acc +: 10],
                      st_page[6*dp_acc +: 6], dp_e_q[4:2]};
        ab_lla_q  <= slot_lla[19*ab_slot +: 19];
    end
    always @(posedge clk or posedge rst)
        if (rst) begin
            dp_any_q  <= 1'b0;
            ab_any_q  <= 1'b0;
            dp_any_q2 <= 1'b0;
            ab_any_q2 <= 1'b0;
        end else begin
            dp_any_q  <= dp_any;
            ab_any_q  <= ab_any;
            dp_any_q2 <= dp_any_q;
            ab_any_q2 <= ab_any_q;
        end
    // The chosen flight's bits are registered too. A flight acted on in this
    // cycle is not taken again in the next, and a flight index is reused only
    // once its bits are clear, so the registered bits are never stale.
    // Swaps and give-ups wait for a cycle with no channel event, and a failed
    // line's release waits for them, so neither depends on the event decode.
    reg dp_ok_q, ab_ok_q;
    always @(posedge clk) begin
        dp_ok_q <= fl_wpass[dp_e_q] && fl_valid[dp_e_q] && !(dp_go && dp_e_q2 == dp_e_q);
        ab_ok_q <= fl_valid[ab_e_q] && !(ab_go && ab_e_q2 == ab_e_q);
    end
    assign dp_go   = dp_any_q2 && dp_ok_q && !ev && !swq_full;
    assign dp_fl   = dp_e_q2;
    assign dp_info = dp_info_q;
    assign ab_go   = ab_any_q2 && ab_ok_q && !dp_any_q2 && !ev && !(swr_valid && swr_old[31]) && !lost_dec;
    wire [18:0]   wl_lla  = dp_go ? dp_info_q[38:20] : ab_lla_q;
    wire [SW-1:0] ab_slot_g = ab_slot_q;

    // a failed parity line's stripe, or a cut one, is walked once every member
    // has its map entry
    reg          copy_due;
    reg [AW-1:0] copy_acc;
    always @(*) begin
        copy_due = 1'b0;
        copy_acc = {AW{1'b0}};
        for (j = ACCS - 1; j >= 0; j = j - 1)
            if (st_active[j] && (st_par_failed[j] || st_cut[j]) && !st_copied[j] && &st_issued[8*j +: 8] &&
                !swap_due[j]) begin
                copy_due = 1'b1;
                copy_acc = j[AW-1:0];
            end
    end

    // ------------------------------------------------------------------
    // kept slots of cut lines, and the ones at a rebuilt line's row position

    reg [16*SLOTS-1:0] kept_row;
    reg [SLOTS-1:0]    kept_done, kept_home;
    // kept_home: the line is still in the accumulator of the stripe it was cut
    // from, which is still active; cleared by that stripe's release or a fold-out
    reg [SLOTS-1:0]    kept_home_r;
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            kept_home[i] = kept_home_r[i];
            kept_done[i] = is_kept[i] && kept_passed[i] && !kept_home[i] && !rf_block[i] && !moved[i] &&
                           !release_due[i];
        end
    end

    // A Kept slot whose LLA has passed a newer program is folded out of its
    // stripe's accumulator and freed, so it never waits for that stripe's walk.
    reg          unfold_any;
    reg [SW-1:0] unfold_slot;
    integer      us;
    always @(*) begin
        unfold_any  = 1'b0;
        unfold_slot = {SW{1'b0}};
        for (us = SLOTS - 1; us >= 0; us = us - 1)
            if (is_kept[us] && kept_passed[us] && !rf_block[us] && !release_due[us] && !slot_release[us] &&
                kept_home[us]) begin
                unfold_any  = 1'b1;
                unfold_slot = us[SW-1:0];
            end
    end

    reg [7:0]      kept_at;
    reg [8*SW-1:0] kept_slot;
    integer kc, kl, kg, ks;
    always @(*) begin
        kept_at   = 8'd0;
        kept_slot = {8*SW{1'b0}};
        for (kc = 0; kc < 8; kc = kc + 1)
            for (kl = 0; kl < PER_DIE; kl = kl + 1)
                for (kg = 0; kg < GROUPS; kg = kg + 1) begin
                    ks = kl * DIES + kg * 8 + kc;
                    if (rb_loc[16] == kg[0] && (is_kept[ks] || rf_block[ks] || moved[ks]) &&
                        kept_row[16*ks +: 16] == rb_loc[15:0]) begin
                        kept_at[kc]            = 1'b1;
                        kept_slot[SW*kc +: SW] = ks[SW-1:0];
                    end
                end
    end
    always @(posedge clk) begin
        rb_kept_at   <= kept_at;
        rb_kept_slot <= kept_slot;
    end

    // ------------------------------------------------------------------
    // state updates

    reg [5:0] fl_count;
    always @(*) begin
        fl_count = 6'd0;
        for (i = 0; i < FLIGHTS; i = i + 1)
            fl_count = fl_count + {5'd0, fl_valid[i]};
    end

    wire [AW-1:0] take_acc = offer_acc;
    wire [2:0]    take_pos = offer_slot[2:0];
    reg  [3:0]    taken_count;
    always @(*) begin
        taken_count = 4'd1;
        for (c = 0; c < 8; c = c + 1)
            if (st_taken[8*take_acc + c])
                taken_count = taken_count + 1'b1;
    end

    // Flag stripes that stop taking lines with a data position left for a pad,
    // whichever rule ends them. The flag follows the change of st_building, so it
    // is combinational from flip-flops and buffer_core registers the count.
    reg [ACCS-1:0] building_q;
    always @(posedge clk or posedge rst)
        if (rst)
            building_q <= {ACCS{1'b0}};
        else
            building_q <= st_building;
    integer sj;
    always @(*)
        for (sj = 0; sj < ACCS; sj = sj + 1)
            stripe_sealed[sj] = building_q[sj] && !st_building[sj] &&
                                !(&(st_taken[8*sj +: 8] | par_at[8*sj +: 8]));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            st_active     <= {ACCS{1'b0}};
            st_building   <= {ACCS{1'b0}};
            st_par_sent   <= {ACCS{1'b0}};
            st_par_passed <= {ACCS{1'b0}};
            st_clean      <= {ACCS{1'b0}};
            st_par_failed <= {ACCS{1'b0}};
            st_copied     <= {ACCS{1'b0}};
            st_cut        <= {ACCS{1'b0}};
            st_walk       <= {ACCS{1'b0}};
            st_wstripe    <= {ACCS{1'b0}};
            st_abandon    <= {ACCS{1'b0}};
            st_group      <= {ACCS{1'b0}};
            st_block      <= {10*ACCS{1'b0}};
            st_page       <= {6*ACCS{1'b0}};
            st_seq        <= {4*ACCS{1'b0}};
            st_taken      <= {8*ACCS{1'b0}};
            st_issued     <= {8*ACCS{1'b0}};
            st_left       <= {8*ACCS{1'b0}};
            st_older      <= {ACCS*ACCS{1'b0}};
            st_idle       <= {12*ACCS{1'b0}};
            flush_mask    <= {ACCS{1'b0}};
            last_group    <= 1'b1;
            started       <= 1'b0;
            eq_valid      <= 1'b0;
            eq_slot       <= 2'd0;
            eq_ch         <= 3'd0;
            er_busy       <= {DIES{1'b0}};
            grp_seq       <= {4*GROUPS{1'b0}};
            die_seq       <= {4*DIES{1'b0}};
            die_out       <= {2*DIES{1'b0}};
            st_out        <= {3*ACCS{1'b0}};
            die_rr        <= {CHANNELS{1'b0}};
            scan_ch       <= 3'd0;
            sc_valid      <= 1'b0;
            sa_valid      <= 1'b0;
            offer_q       <= 1'b0;
            take_d        <= 1'b0;
            cf_take_d     <= 1'b0;
            cf_take_d2    <= 1'b0;
            cf_take_d3    <= 1'b0;
            offer_walk    <= 1'b0;
            seal_d        <= {ACCS{1'b0}};
            create_wait   <= 2'd0;
            offer_slot    <= {SW{1'b0}};
            offer_acc     <= {AW{1'b0}};
            starve        <= 1'b0;
            draining      <= 1'b0;
            slot_program  <= {SLOTS{1'b0}};
            slot_release  <= {SLOTS{1'b0}};
            slot_keep     <= {SLOTS{1'b0}};
            kept_passed   <= {SLOTS{1'b0}};
            rf_req        <= 1'b0;
            rf_slot       <= {SW{1'b0}};
            rf_acc0       <= {AW{1'b0}};
            rf_acc1       <= {AW{1'b0}};
            rf_two        <= 1'b0;
            rf_untake     <= 1'b0;
            rf_free       <= 1'b0;
            rf_block      <= {SLOTS{1'b0}};
            kept_stale    <= {SLOTS{1'b0}};
            kept_home_r   <= {SLOTS{1'b0}};
            kept_acc_r    <= {AW*SLOTS{1'b0}};
            moved         <= {SLOTS{1'b0}};
            release_due   <= {SLOTS{1'b0}};
            md_batch      <= {SLOTS{1'b0}};
            md_state      <= 2'd0;
            md_count      <= 5'd0;
            fl_valid      <= {FLIGHTS{1'b0}};
            fl_passed     <= {FLIGHTS{1'b0}};
            fl_released   <= {FLIGHTS{1'b0}};
            fl_cut        <= {FLIGHTS{1'b0}};
            fl_ended      <= {FLIGHTS{1'b0}};
            fl_wpass      <= {FLIGHTS{1'b0}};
            fl_walk       <= {FLIGHTS{1'b0}};
            slot_inplace  <= {SLOTS{1'b0}};
            walk          <= 1'b0;
            walk_at       <= 4'd0;
            lookup_done   <= 1'b0;
            lookup_older  <= 1'b0;
            pass_valid    <= 1'b0;
            pass_lla      <= 19'd0;
            pass_fail     <= 1'b0;
            pass_swapped  <= 1'b0;
            prog_fail     <= 1'b0;
            pending       <= 6'd0;
            cmd_valid     <= {CHANNELS{1'b0}};
            xf_active     <= {CHANNELS{1'b0}};
            xf_par        <= {CHANNELS{1'b0}};
            xf_src        <= {SW*CHANNELS{1'b0}};
            xf_rd         <= {10*CHANNELS{1'b0}};
            xf_sent       <= {10*CHANNELS{1'b0}};
            xf_inflight   <= {CHANNELS{1'b0}};
            xf_rr         <= 3'd0;
            rd_valid      <= 1'b0;
            rd2_valid     <= 1'b0;
            rd2_par       <= 1'b0;
            rd2_ch        <= 3'd0;
            xq_valid      <= 1'b0;
            xq_par        <= 1'b0;
            xq_rb         <= 1'b0;
            rd_rb         <= 1'b0;
            rd2_rb        <= 1'b0;
            rd3_par       <= 1'b0;
            rbx_active    <= 1'b0;
            rbx_inflight  <= 1'b0;
            rbx_src_par   <= 1'b0;
            rbx_source    <= {SW{1'b0}};
            rbx_left      <= 8'd0;
            rbx_ptr       <= 9'd0;
            rbx_cur       <= 9'd0;
            rbo_valid     <= 1'b0;
            rbo_beat      <= 9'd0;
            rb_cleared    <= 1'b0;
            rb_clear_pend <= 1'b0;

            xq_ch         <= 3'd0;
            xq_src        <= {SW{1'b0}};
            xq_beat       <= 9'd0;
            rd_par        <= 1'b0;
            rd_ch         <= 3'd0;
            wdata_valid   <= {CHANNELS{1'b0}};
            rev_valid     <= 1'b0;
            rev_id        <= 6'd0;
            rev_status    <= 8'd0;
            clr_start     <= 1'b0;
            clr_acc       <= {AW{1'b0}};
            clr_phase     <= 2'd0;
        end else begin
            slot_program <= {SLOTS{1'b0}};
            slot_release <= {SLOTS{1'b0}};
            slot_keep    <= {SLOTS{1'b0}};
            pass_valid   <= 1'b0;
            rev_valid    <= 1'b0;
            clr_start    <= 1'b0;
            prog_fail    <= 1'b0;

            // accumulators are clean once the start-up clear ends
            if (init_done && !started) begin
                started  <= 1'b1;
                st_clean <= {ACCS{1'b1}};
            end

            // a flush waits for every stripe open at its request
            flush_mask <= (flush_mask & st_active) | (flush_req ? st_active : {ACCS{1'b0}});

            // register the offer, dropping it for a cycle after a take
            // a first beat of the walk's LLA waiting at T2 takes the copy's position
            // a copy's slot reaches a waiting store's floor three cycles after the take
            offer_q    <= !alloc_take && !take_d && !cf_take && !cf_take_d && !cf_take_d2 && !cf_take_d3 && cand_valid &&
                          !seal[cand_acc] && !seal_d[cand_acc] && (!st_wstripe[cand_acc] || rc_stage);
            offer_walk <= 1'b0;
            cf_take_d  <= cf_take;
            cf_take_d2 <= cf_take_d;
            cf_take_d3 <= cf_take_d2;
            offer_slot <= cand_valid ? cand_slot : cf_slot_q;
            offer_acc  <= cand_valid ? cand_acc : cf_acc_q;
            take_d     <= alloc_take;
            seal_d     <= seal;
            create_wait <= create ? 2'd3 : create_wait - {1'b0, create_wait != 2'd0};
            starve     <= alloc_need && !cand_valid && !can_create && !offer_q && create_wait == 2'd0;
            draining   <= |(turn & ~in_frozen & (is_closed | (is_filling & ~rebuild_wait) | is_ready)) |
                          |(is_prog & ~in_wstripe) |
                          erase_moving | |(st_active & ~st_building & ~st_par_passed & ~unfinished & par_moving & ~frozen);

            // stripe table
            for (rj = 0; rj < ACCS; rj = rj + 1) begin
                // Every store restarts the idle count of every stripe, and the count
                // stops while a store waits for a slot or an accumulator. A stripe whose
                // dies are still busy while the stream fills a newer one, or waits for
                // room, is not idle, and sealing it would program pads in place of that
                // stream's lines.
                if (touch_valid)
                    st_idle[12*rj +: 12] <= 12'd0;
                else if (tick && !walk_busy && !store_waits && st_idle[12*rj +: 12] != 12'hFFF)
                    st_idle[12*rj +: 12] <= st_idle[12*rj +: 12] + 1'b1;
                if (seal[rj] || (frozen[rj] && !st_walk[rj]))
                    st_building[rj] <= 1'b0;
                if (st_done[rj]) begin
                    st_active[rj]  <= 1'b0;
                    st_wstripe[rj] <= 1'b0;
                    st_abandon[rj] <= 1'b0;
                end

                // A stripe event finds its die by the group of its accumulator, so an
                // accumulator is not reused while a parity or pad program of its last
                // stripe still waits for status. A pad can outlast the parity, and its
                // status would otherwise count against the other group's die.
                st_out[3*rj +: 3] <= st_out[3*rj +: 3]
                                   + {2'd0, issue && !issue_data && issue_acc == rj[AW-1:0]}
                                   - {2'd0, ev_stripe && ev_acc == rj[AW-1:0]};

                // take the offered slot
                if (alloc_take && take_acc == rj[AW-1:0]) begin
                    st_idle[12*rj +: 12] <= 12'd0;
                    for (rc = 0; rc < 8; rc = rc + 1)
                        if (take_pos == rc[2:0])
                            st_taken[8*rj + rc] <= 1'b1;
                    if (taken_count == 4'd7)
                        st_building[rj] <= 1'b0;
                end

                // a copy of the walk takes its position
                if (cf_take && cf_acc_q == rj[AW-1:0]) begin
                    st_idle[12*rj +: 12] <= 12'd0;
                    for (rc = 0; rc < 8; rc = rc + 1)
                        if (cf_pos_q == rc[2:0])
                            st_taken[8*rj + rc] <= 1'b1;
                    if (cf_taken_count == 4'd7)
                        st_building[rj] <= 1'b0;
                end

                // a line folded out of a stripe is left out of its rebuilds, like a pad
                if (rf_done && rf_untake && (rf_two ? rf_acc1 : rf_acc0) == rj[AW-1:0])
                    for (rc = 0; rc < 8; rc = rc + 1)
                        if (rf_slot[2:0] == rc[2:0])
                            st_left[8*rj + rc] <= 1'b1;

                // A walk stripe takes no stores. It is sealed once its walk has handed
                // every copy of a pass, and when another opens for the copies.
                if (copy_end)
                    st_walk[rj] <= 1'b0;
                if ((cf_create || walk_seal || copy_end) && st_walk[rj])
                    st_building[rj] <= 1'b0;
                // An older stripe of the walk stripe's group that stays open would keep
                // its positions ahead of the walk's on every die, so it is sealed once
                // the walk's copy has found no position for 256 cycles.
                if (&cf_starve && cf_state == CF_PLACE && cf_have && st_group[rj] == st_group[cf_w] &&
                    !st_wstripe[rj])
                    st_building[rj] <= 1'b0;

                // open a stripe at the group's next row position
                if (create && free_acc_q == rj[AW-1:0]) begin
                    st_active[rj]     <= 1'b1;
                    st_building[rj]   <= 1'b1;
                    st_par_sent[rj]   <= 1'b0;
                    st_par_passed[rj] <= 1'b0;
                    st_par_failed[rj] <= 1'b0;
                    st_copied[rj]     <= 1'b0;
                    st_cut[rj]        <= 1'b0;
                    st_walk[rj]       <= cf_create;
                    st_wstripe[rj]    <= cf_create;
                    st_abandon[rj]    <= 1'b0;
                    st_clean[rj]      <= 1'b0;
                    st_group[rj]      <= new_group;
                    st_block[10*rj +: 10] <= new_group ? grp_block[19:10] : grp_block[9:0];
                    st_page[6*rj +: 6]    <= new_group ? grp_page[11:6] : grp_page[5:0];
                    st_seq[4*rj +: 4]     <= new_group ? grp_seq[7:4] : grp_seq[3:0];
                    st_taken[8*rj +: 8]   <= 8'd0;
                    st_issued[8*rj +: 8]  <= 8'd0;
                    st_left[8*rj +: 8]    <= 8'd0;
                    st_idle[12*rj +: 12]  <= 12'd0;
                    for (ri = 0; ri < ACCS; ri = ri + 1) begin
                        st_older[ACCS*ri + rj] <= st_active[ri];
                        st_older[ACCS*rj + ri] <= 1'b0;
                    end
                end

                // parity line sent and ended; a failed one holds the accumulator
                // until its stripe's live lines are copied forward
                if (ev && ev_id[5:4] == `ID_STRIPE && !ev_id[3] && ev_acc == rj[AW-1:0]) begin
                    if (!ev_kind)
                        st_par_sent[rj] <= 1'b1;
                    else begin
                        st_par_passed[rj] <= 1'b1;
                        if (ev_status[0] && st_wstripe[rj]) begin
                            st_abandon[rj]  <= 1'b1;
                            st_building[rj] <= 1'b0;
                        end else if (ev_status[0])
                            st_par_failed[rj] <= 1'b1;
                    end
                end
                if (copy_end && wk_acc == rj[AW-1:0])
                    st_copied[rj] <= 1'b1;

                // A data line cut in its data input, or a parity or pad line cut
                // anywhere, may leave its page unprogrammed. A data line cut
                // later was programmed by its die, which a flash reset never
                // stops, and is only rebuilt as a failure.
                // A walk stripe with a failed or cut program is given up and sealed.
                if (cut_seal[rj] ||
                    (ev_walk && ev_kind && ev_status[0] && fl_acc[AW*ev_fl +: AW] == rj[AW-1:0])) begin
                    if (st_wstripe[rj]) begin
                        st_abandon[rj]  <= 1'b1;
                        st_building[rj] <= 1'b0;
                    end else
                        st_cut[rj] <= 1'b1;
                end

                // accumulator zeroed
                if (clr_phase == 2'd2 && !clr_busy && clr_acc == rj[AW-1:0])
                    st_clean[rj] <= 1'b1;

                // positions issued
                if (issue && issue_acc == rj[AW-1:0])
                    for (rc = 0; rc < 8; rc = rc + 1)
                        if (issue_ch == rc[2:0])
                            st_issued[8*rj + rc] <= 1'b1;
            end
            if (create)
                last_group <= new_group;

            // stripe numbers of the groups
            for (rg = 0; rg < GROUPS; rg = rg + 1)
                if (create && new_group == rg[0])
                    grp_seq[4*rg +: 4] <= grp_seq[4*rg +: 4] + 1'b1;

            // erases: pick, issue, and hold the die's programs until its event
            eq_valid <= ep_valid;
            eq_slot  <= ep_slot;
            eq_ch    <= ep_ch;
            for (ri = 0; ri < DIES; ri = ri + 1) begin
                if (erase_go && {eq_slot[1], eq_ch} == ri[3:0])
                    er_busy[ri] <= 1'b1;
                if (ev_erase && {ev_id[2], ev_ch} == ri[3:0])
                    er_busy[ri] <= 1'b0;
            end

            // die order and outstanding programs
            for (ri = 0; ri < DIES; ri = ri + 1) begin
                if (issue && issue_die == ri[3:0])
                    die_seq[4*ri +: 4] <= die_seq[4*ri +: 4] + 1'b1;
                die_out[2*ri +: 2] <= die_out[2*ri +: 2]
                                   + {1'b0, issue && issue_die == ri[3:0]}
                                   - {1'b0, ev_done && ev_die == ri[3:0]};
            end
            scan_ch  <= scan_ch + 1'b1;
            sa_valid <= |die_ready;
            sa_ch    <= scan_ch;
            sa_ready <= die_ready;
            sa_par   <= die_parity;
            sa_pad   <= die_pad;
            sa_acc   <= die_acc;
            sa_slot  <= die_slot;
            sc_valid <= sa_valid;
            sc_ch    <= sa_ch;
            sc_g     <= sa_g;
            sc_acc   <= sa_acc_g;
            sc_par   <= sa_par[sa_g];
            sc_pad   <= sa_pad[sa_g];
            sc_slot  <= sa_slot_g;
            sc_block <= st_block[10*sa_acc_g +: 10];
            sc_page  <= st_page[6*sa_acc_g +: 6];
            sc_lla   <= slot_lla[19*sa_slot_g +: 19];

            // Channel command registers load the one command of the cycle. A free
            // register follows the next command in every cycle, so its fields are
            // enabled by its own valid bit and not by the command choice. Commands
            // go only to free registers, and nothing reads the fields of one.
            for (rc = 0; rc < CHANNELS; rc = rc + 1) begin
                if (cmd_valid[rc] && cmd_ready[rc])
                    cmd_valid[rc] <= 1'b0;
                if (cmd_go && cmd_ch == rc[2:0])
                    cmd_valid[rc] <= 1'b1;
                if (!cmd_valid[rc]) begin
                    cmd_op[3*rc +: 3]      <= rq_taken ? `PC_OP_READ : issue ? `PC_OP_PROGRAM : `PC_OP_ERASE;
                    cmd_ce[rc]             <= next_ce;
                    cmd_block[10*rc +: 10] <= next_block;
                    cmd_page[6*rc +: 6]    <= next_page;
                    cmd_sector[3*rc +: 3]  <= rq_taken ? rq_fields[2:0] : 3'd0;
                    cmd_cache[rc]          <= !rq_taken && issue;
                    cmd_pad[rc]            <= !rq_taken && issue && issue_pad;
                    cmd_spare[64*rc +: 64] <= next_spare;
                    cmd_id[6*rc +: 6]      <= next_id;
                end
                if (issue && issue_ch == rc[2:0]) begin
                    die_rr[rc] <= !issue_die[3];
                    if (!issue_pad) begin
                        xf_active[rc] <= 1'b1;
                        xf_par[rc]    <= issue_par;
                        xf_src[SW*rc +: SW]   <= issue_par ? {{SW-AW{1'b0}}, issue_acc} : issue_slot;
                        xf_rd[10*rc +: 10]    <= 10'd0;
                        xf_sent[10*rc +: 10]  <= 10'd0;
                    end
                end

                // transfer beats
                if (xr && xr_ch == rc[2:0]) begin
                    xf_inflight[rc] <= 1'b1;
                    xf_rd[10*rc +: 10] <= xf_rd[10*rc +: 10] + 1'b1;
                end
                if (wdata_valid[rc] && wdata_ready[rc]) begin
                    wdata_valid[rc] <= 1'b0;
                    xf_sent[10*rc +: 10] <= xf_sent[10*rc +: 10] + 1'b1;
                    if (xf_sent[10*rc +: 10] == 10'd511)
                        xf_active[rc] <= 1'b0;
                end
                if (rd3_xf[4*rc]) begin
                    xf_inflight[rc] <= 1'b0;
                    wdata_valid[rc] <= 1'b1;
                end
            end
            rd_valid  <= xq_grant;
            rd_par    <= xq_par;
            rd_ch     <= xq_ch;
            rd_rb     <= xq_rb;
            rd2_valid <= rd_valid;
            rd2_par   <= rd_par;
            rd2_ch    <= rd_ch;
            rd2_rb    <= rd_rb;
            rd3_par   <= rd2_par;
            if (xq_free)
                xq_valid <= xr || xr_rb;
            if (xr) begin
                xf_rr   <= xr_ch + 1'b1;
                xq_par  <= xf_par[xr_ch];
                xq_ch   <= xr_ch;
                xq_rb   <= 1'b0;
                xq_src  <= xf_src[SW*xr_ch +: SW];
                xq_beat <= xf_rd[10*xr_ch +: 9];
            end else if (xr_rb) begin
                xq_par  <= rbx_src_par;
                xq_rb   <= 1'b1;
                xq_src  <= rbx_source;
                xq_beat <= rbx_ptr;
            end

            // rebuild read stream: the sectors of one slot or accumulator
            if (rbx_start) begin
                rbx_active  <= rbx_sectors != 8'd0;
                rbx_src_par <= rbx_par;
                rbx_source  <= rbx_src;
                rbx_left    <= rbx_sectors;
                rbx_ptr     <= {first_sector(rbx_sectors), 6'd0};
            end
            if (xr_rb) begin
                rbx_inflight <= 1'b1;
                rbx_cur      <= rbx_ptr;
                if (&rbx_ptr[5:0]) begin
                    rbx_left <= rbx_rest;
                    rbx_ptr  <= {rbx_next, 6'd0};
                    if (rbx_rest == 8'd0)
                        rbx_active <= 1'b0;
                end else
                    rbx_ptr <= rbx_ptr + 1'b1;
            end
            if (rbo_valid && rbo_ready)
                rbo_valid <= 1'b0;
            if (rd3_rbo[0]) begin
                rbx_inflight <= 1'b0;
                rbo_valid    <= 1'b1;
                rbo_beat     <= rbx_cur;
            end

            // entries of the pending-program table
            pending <= fl_count;

            // walk of the pending-program table
            lookup_done <= 1'b0;
            if (lookup_start && !walk) begin
                walk         <= 1'b1;
                walk_at      <= 4'd0;
                lookup_older <= 1'b0;
            end else if (walk) begin
                walk_at <= walk_at + 1'b1;
                if (walk_hit)
                    lookup_older <= 1'b1;
                if (&walk_at) begin
                    walk        <= 1'b0;
                    lookup_done <= 1'b1;
                end
            end
            // A version issued after the walk started is in the table from then on,
            // and its slot can be freed by its swap before the store is allocated.
            if (issue && issue_data && issue_lla == lookup_lla)
                lookup_older <= 1'b1;
            if (pass_valid && pass_lla == lookup_lla)
                lookup_older <= 1'b0;

            // pending-program table
            for (ri = 0; ri < FLIGHTS; ri = ri + 1) begin
                if (issue && issue_data && {issue_ch, issue_fl} == ri[4:0]) begin
                    fl_valid[ri]    <= 1'b1;
                    fl_passed[ri]   <= 1'b0;
                    fl_released[ri] <= 1'b0;
                    fl_cut[ri]      <= 1'b0;
                    fl_ended[ri]    <= 1'b0;
                    fl_wpass[ri]    <= 1'b0;
                    fl_walk[ri]     <= st_wstripe[issue_acc];
                end
                if (wpass_now && ev_fl == ri[4:0])
                    fl_wpass[ri] <= 1'b1;
                if (dp_go && dp_e_q2 == ri[4:0]) begin
                    fl_wpass[ri]  <= 1'b0;
                    fl_passed[ri] <= 1'b1;
                end
                if (ab_go && ab_e_q2 == ri[4:0])
                    fl_valid[ri] <= 1'b0;
                if (ev_data && !ev_kind && ev_cut && ev_fl == ri[4:0])
                    fl_cut[ri] <= 1'b1;
                if (ev_data && ev_kind && ev_fl == ri[4:0])
                    fl_ended[ri] <= 1'b1;
                if ((pass_now && ev_fl == ri[4:0]) || (fail_clear && fq_fl == ri[4:0])) begin
                    fl_passed[ri] <= 1'b1;
                    if (fl_released[ri] || (swr_valid && swr_index == ri[4:0]))
                        fl_valid[ri] <= 1'b0;
                end
                if (swr_valid && swr_index == ri[4:0]) begin
                    fl_released[ri] <= 1'b1;
                    if (fl_passed[ri])
                        fl_valid[ri] <= 1'b0;
                end
            end
            // A line cut before its data reached the die keeps its slot, which
            // serves its copy and the rebuilds of its stripe, until the copy has
            // passed and the stripe is released.
            for (ri = 0; ri < SLOTS; ri = ri + 1) begin
                if (issue && issue_data && issue_slot == ri[SW-1:0])
                    slot_program[ri] <= 1'b1;
                if (swr_valid && swr_slot == ri[SW-1:0]) begin
                    if (fl_cut[swr_index]) begin
                        slot_keep[ri]         <= 1'b1;
                        kept_passed[ri]       <= 1'b0;
                        kept_stale[ri]        <= 1'b0;
                        kept_home_r[ri]       <= 1'b1;
                        kept_acc_r[AW*ri +: AW] <= fl_acc[AW*swr_index +: AW];
                        kept_row[16*ri +: 16] <= swr_row;
                    end else if (moved[ri])
                        release_due[ri] <= 1'b1;
                    else
                        slot_release[ri] <= 1'b1;
                end
                // A newer program of the LLA makes a Kept line an old copy. A walk
                // stripe's line does not, as it moves the map only if it all passes.
                if (issue && issue_data && !st_wstripe[issue_acc] && issue_slot != ri[SW-1:0] && is_kept[ri] &&
                    issue_lla == slot_lla[19*ri +: 19])
                    kept_stale[ri] <= 1'b1;
                // A slot moved out of its stripe serves the rebuilds of loads that read
                // its old entry until they have drained.
                if (release_due[ri] && !moved[ri]) begin
                    slot_release[ri] <= 1'b1;
                    release_due[ri]  <= 1'b0;
                end
                // A newer program of the LLA that failed has moved the map to its own
                // page once its swap is answered, so an old Kept copy is done with too.
                if (pass_valid && (!pass_fail || (pass_swapped && kept_stale[ri])) && is_kept[ri] &&
                    slot_lla[19*ri +: 19] == pass_lla)
                    kept_passed[ri] <= 1'b1;
                if (kept_done[ri]) begin
                    slot_release[ri] <= 1'b1;
                    kept_passed[ri]  <= 1'b0;
                end
                if (rf_done && rf_free && rf_slot == ri[SW-1:0])
                    release_due[ri] <= 1'b1;
                if (rf_done && rf_untake && rf_slot == ri[SW-1:0]) begin
                    kept_home_r[ri] <= 1'b0;
                end
                if (st_done[kept_acc_r[AW*ri +: AW]])
                    kept_home_r[ri] <= 1'b0;
                if (ab_go && ab_slot_g == ri[SW-1:0]) begin
                    if (slot_inplace[ri]) begin
                        slot_keep[ri]   <= 1'b1;
                        kept_passed[ri] <= 1'b0;
                    end else
                        slot_release[ri] <= 1'b1;
                end
                if (slot_release[ri] || (slot_keep[ri] && !slot_inplace[ri]))
                    slot_inplace[ri] <= 1'b0;
            end

            // Loads that read the map before a move are drained once the move is
            // past every load in the pipeline, and the moved slots then leave the
            // rebuild lookup.
            case (md_state)
                2'd0:
                    if (|moved) begin
                        md_batch <= moved;
                        md_count <= 5'd0;
                        md_state <= 2'd1;
                    end
                2'd1: begin
                    md_count <= md_count + 1'b1;
                    if (&md_count)
                        md_state <= 2'd2;
                end
                2'd2:
                    md_state <= 2'd3;
                default:
                    if (!drain_busy) begin
                        for (ri = 0; ri < SLOTS; ri = ri + 1)
                            if (md_batch[ri])
                                moved[ri] <= 1'b0;
                        md_state <= 2'd0;
                    end
            endcase

            // Fold jobs, one at a time. A Kept line taken in place is folded into
            // the walk's stripe and out of its own; the slot's program and the
            // parity of both stripes wait for it.
            if (rf_done) begin
                rf_req   <= 1'b0;
                rf_block <= {SLOTS{1'b0}};
            end else if (cf_take && cf_ip_q) begin
                rf_req    <= 1'b1;
                rf_slot   <= cf_slot_q;
                rf_acc0   <= cf_acc_q;
                rf_acc1   <= kept_acc_r[AW*cf_slot_q +: AW];
                rf_two    <= kept_home[cf_slot_q] && kept_acc_r[AW*cf_slot_q +: AW] != cf_acc_q &&
                             !st_done[kept_acc_r[AW*cf_slot_q +: AW]];
                rf_untake <= kept_home[cf_slot_q] && kept_acc_r[AW*cf_slot_q +: AW] != cf_acc_q &&
                             !st_done[kept_acc_r[AW*cf_slot_q +: AW]];
                rf_free   <= 1'b0;
                rf_block  <= {{SLOTS-1{1'b0}}, 1'b1} << cf_slot_q;
                kept_passed[cf_slot_q]  <= 1'b0;
                moved[cf_slot_q]        <= 1'b1;
                slot_inplace[cf_slot_q] <= 1'b1;
            end else if (!rf_req && unfold_any && !(cf_valid && cf_ip_q) && !ip_ok &&
                         !st_done[kept_acc_r[AW*unfold_slot +: AW]]) begin
                rf_req    <= 1'b1;
                rf_slot   <= unfold_slot;
                rf_acc0   <= kept_acc_r[AW*unfold_slot +: AW];
                rf_two    <= 1'b0;
                rf_untake <= 1'b1;
                rf_free   <= 1'b1;
                rf_block  <= {{SLOTS-1{1'b0}}, 1'b1} << unfold_slot;
                moved[unfold_slot] <= 1'b1;
            end


            // events
            // a pass releases the version rule, and so does a failed line once its slot is done
            pass_swapped <= fail_clear;
            if (pass_now) begin
                pass_valid <= 1'b1;
                pass_fail  <= 1'b0;
                pass_lla   <= ev_info[38:20];
            end else if (fail_clear) begin
                pass_valid <= 1'b1;
                pass_fail  <= 1'b1;
                pass_lla   <= fq_head[18:0];
            end else if (dp_go) begin
                pass_valid <= 1'b1;
                pass_fail  <= 1'b0;
                pass_lla   <= dp_info[38:20];
            end else if (ab_go) begin
                pass_valid <= 1'b1;
                pass_fail  <= 1'b1;
                pass_lla   <= wl_lla;
            end
            if (ev_data && ev_kind)
                prog_fail <= ev_status[0];
            if (ev_stripe && !ev_id[3])
                prog_fail <= ev_status[0];
            if (ev && ev_id[5]) begin
                rev_valid  <= 1'b1;
                rev_id     <= ev_id;
                rev_status <= ev_status;
            end

            // zero released accumulators and the rebuild scratch, one at a time
            rb_cleared <= 1'b0;
            if (rb_clear)
                rb_clear_pend <= 1'b1;
            case (clr_phase)
                2'd0: begin
                    for (rj = ACCS - 1; rj >= 0; rj = rj - 1)
                        if (!st_active[rj] && !st_clean[rj] && started) begin
                            clr_phase <= 2'd1;
                            clr_start <= 1'b1;
                            clr_acc   <= rj[AW-1:0];
                        end
                    if (rb_clear_pend) begin
                        clr_phase <= 2'd1;
                        clr_start <= 1'b1;
                        clr_acc   <= SCRATCH[AW-1:0];
                    end
                end
                2'd1: clr_phase <= 2'd2;
                default:
                    if (!clr_busy) begin
                        clr_phase <= 2'd0;
                        if (clr_acc == SCRATCH[AW-1:0] && rb_clear_pend) begin
                            rb_cleared    <= 1'b1;
                            rb_clear_pend <= 1'b0;
                        end
                    end
            endcase
        end
    end

    assign idle = !(|st_active) && !(|fl_valid) && &is_free && rw_empty && rsq_empty;

    // The row pointers and the write sequence number survive a core reset,
    // because the rows they point into are programmed and mapped.
    integer pg;
    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            grp_block <= {10*GROUPS{1'b0}};
            grp_page  <= {HALF_PAGE, 6'd0};
            grp_ok    <= {GROUPS{1'b0}};
            grp_first <= {GROUPS{1'b1}};
            write_seq <= 32'd0;
        end else begin
            // move the row pointers of the groups to the next erased row
            for (pg = 0; pg < GROUPS; pg = pg + 1) begin
                if (create && new_group == pg[0]) begin
                    grp_page[6*pg +: 6] <= grp_page[6*pg +: 6] + 1'b1;
                    if (grp_page[6*pg +: 6] == LAST_PAGE) begin
                        grp_page[6*pg +: 6]    <= 6'd0;
                        grp_block[10*pg +: 10] <= row_next_block[10*pg +: 10];
                        grp_ok[pg]             <= row_next_ok[pg];
                    end
                end else if (!grp_ok[pg] && row_next_ok[pg]) begin
                    grp_ok[pg]             <= 1'b1;
                    grp_first[pg]          <= 1'b0;
                    grp_block[10*pg +: 10] <= row_next_block[10*pg +: 10];
                    grp_page[6*pg +: 6]    <= grp_first[pg] && pg == 1 ? HALF_PAGE : 6'd0;
                end
            end

            if (issue)
                write_seq <= write_seq + 1'b1;
        end
    end

    // Keep row pages for the work that only copies can finish. While fewer pages
    // are left in the groups' current rows and erase slots than the walks still
    // owed, the reclaimed row's lines, the staged lines and a margin of three
    // need, and a reclaim or a walk is under way, the front takes no new request.
    // A store that waits at T2 for a row holds the tag stage from reclaim copies,
    // and the walks and reclaim would then wait for a row that only they empty.
    localparam [8:0] ROW_PAGES = PAGES;
    reg [8:0] pages_left, pages_owed;
    reg [2:0] walks_owed;
    integer   wo;
    always @(*) begin
        walks_owed = 3'd0;
        for (wo = 0; wo < ACCS; wo = wo + 1)
            if (st_active[wo] && (st_cut[wo] || st_par_failed[wo]) && !st_copied[wo])
                walks_owed = walks_owed + 1'b1;
    end
    // reclaim pages: lines x 37 / 256 + 1 is at least lines / 7 rounded up
    wire [15:0] rc_scaled = {6'd0, reclaim_lines} * 16'd37;
    wire        unused_scaled = &{1'b0, rc_scaled[7:0]};
    always @(posedge clk or posedge rst)
        if (rst) begin
            pages_left <= 9'd0;
            pages_owed <= 9'd0;
            store_hold <= 1'b0;
        end else begin
            pages_left <= (grp_ok[0] ? ROW_PAGES - {3'd0, grp_page[5:0]} : 9'd0) +
                          (grp_ok[1] ? ROW_PAGES - {3'd0, grp_page[11:6]} : 9'd0) +
                          ROW_PAGES * {7'd0, rows_ahead[1:0]} + ROW_PAGES * {7'd0, rows_ahead[3:2]};
            pages_owed <= {6'd0, walks_owed} + 9'd3 +
                          (reclaiming ? {1'd0, rc_scaled[15:8]} + 9'd1 : 9'd0) +
                          {4'd0, rsq_level[6:2]} + {8'd0, |rsq_level[1:0]};
            store_hold <= pages_left < pages_owed && (reclaiming || walks_owed != 3'd0);
        end

    // ------------------------------------------------------------------
    // rows: mapped-line counts, erases, reclaim

    // a row is full when its last position is taken
    reg         row_full;
    reg  [10:0] row_full_at;
    always @(*) begin
        row_full    = create && grp_page[6*new_group +: 6] == LAST_PAGE;
        row_full_at = {new_group, grp_block[10*new_group +: 10]};
        for (g = 0; g < GROUPS; g = g + 1)
            row_next_take[g] = row_next_ok[g] && (create && new_group == g[0] ?
                                          grp_page[6*g +: 6] == LAST_PAGE : !grp_ok[g]);
    end

    // A line counts in its new row from its issue, so a row never looks empty
    // while a line bound for it is still in transfer. The old entry of every
    // answered swap counts out of its row.
    buffer_rows #(.BLOCKS(BLOCKS), .PAGES(PAGES), .ACCS(ACCS)) rows (
        .clk(clk), .rst(rst), .pin_rst(pin_rst), .probe_valid(probe_valid), .probe_block(probe_block),
        .probe_clear(probe_clear),
        .inc_valid(issue && issue_data), .inc_row({issue_die[3], issue_block}),
        .dec_valid((swr_valid && swr_old[31]) || lost_dec || ab_go),
        .dec_row(lost_dec ? lost_row : swr_valid && swr_old[31] ? swr_old[29:19] : {st_group[ab_acc_q], st_block[10*ab_acc_q +: 10]}),
        .st_active(st_active), .st_group(st_group), .st_block(st_block),
        .full_valid(row_full), .full_row(row_full_at),
        .er_todo(er_todo), .er_block(er_block),
        .er_issue(erase_go), .er_issue_slot(eq_slot), .er_issue_ch(eq_ch),
        .er_done(ev_erase), .er_done_slot(ev_id[2:1]), .er_done_ch(ev_ch), .er_done_fail(ev_status[0]),
        .er_done_cut(ev_cut),
        .erasing(row_erasing), .next_ok(row_next_ok), .next_block(row_next_block), .next_take(row_next_take),
        .reclaim_low(reclaim_low), .rc_walk(rc_walk), .rc_row(rc_row), .rc_walk_end(rc_walk_end),
        .reclaim_start(reclaim_start), .reclaim_done(reclaim_done), .reclaim_copy(reclaim_copy),
        .reclaiming(reclaiming), .reclaim_lines(reclaim_lines), .rows_ahead(rows_ahead),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value),
        .erase_count(erase_count), .row_erased(row_erased), .row_retired(row_retired),
        .erased_rows(erased_rows)
    );

    // Walk the data positions of the reclaimed row, or of the one row position
    // of a stripe whose parity line failed: its reverse word, then the entry of
    // the LLA named there. A live line is handed to the tag stage, which closes
    // an empty slot for it or closes its Open version.
    localparam W_IDLE = 3'd0, W_REV = 3'd1, W_REV_WAIT = 3'd2, W_FWD = 3'd3, W_FWD_WAIT = 3'd4,
               W_COPY = 3'd5, W_DRAIN = 3'd6, W_PAUSE = 3'd7;
    reg  [2:0]  wk_state;
    reg  [10:0] wk_row;
    reg  [5:0]  wk_page;
    reg  [2:0]  wk_ch;
    reg  [18:0] wk_lla;
    reg         wk_found;
    reg  [9:0]  wk_pause;
    reg         rc_walk_end_q;
    wire [19:0] wk_line = {wk_row, wk_page, wk_ch};
    wire        wk_last = wk_ch == 3'd7 && (wk_stripe || wk_page == LAST_PAGE);
    assign rc_req_valid = wk_state == W_REV && wk_ch != wk_page[2:0] || wk_state == W_FWD;
    assign rc_req_op    = wk_state == W_FWD ? `PC_MOP_READ : `PC_MOP_RREAD;
    assign rc_req_key   = wk_state == W_FWD ? {1'b0, wk_lla} : wk_line;
    assign rc_walk_end  = rc_walk_end_q;
    assign drain_start  = copy_end || md_drain;

    // A reclaim walk finds live lines a few map reads apart, often further apart
    // than the idle interval. The stripes' idle clocks stop while it reads, or
    // the idle seal gives each copy a stripe of its own and the pad lines cost
    // more positions than the reclaim frees. They run while copies wait for slots.
    // While stores are held no store restarts them, so they also stop while a
    // reclaim copy waits for the copy limit: each later copy would otherwise find
    // its stripe sealed and take a new one.
    assign walk_busy = wk_state == W_REV || wk_state == W_REV_WAIT || wk_state == W_FWD ||
                       wk_state == W_FWD_WAIT ||
                       (wk_state == W_COPY && !(wk_stripe ? cfp_valid : cp_valid && cp_count >= COPY_LIMIT &&
                                                                         !store_hold));

    // count the slots that copies hold
    integer ci, cm;
    always @(*) begin
        cp_count = 5'd0;
        for (ci = 0; ci < SLOTS; ci = ci + 1)
            cp_count = cp_count + {4'd0, cp_mark[ci]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wk_state      <= W_IDLE;
            wk_row        <= 11'd0;
            wk_page       <= 6'd0;
            wk_ch         <= 3'd0;
            wk_lla        <= 19'd0;
            rc_walk_end_q <= 1'b0;
            wk_stripe     <= 1'b0;
            wk_acc        <= {AW{1'b0}};
            wk_found      <= 1'b0;
            wk_pause      <= 10'd0;
            rc_pend       <= 1'b0;
            copy_start    <= 1'b0;
            copy_end      <= 1'b0;
            walk_seal     <= 1'b0;
            wk_placed     <= 1'b0;
            cp_valid      <= 1'b0;
            cp_lla        <= 19'd0;
            cp_mark       <= {SLOTS{1'b0}};
            cfp_valid     <= 1'b0;
            cfp_lla       <= 19'd0;
            cf_state      <= CF_IDLE;
            cf_walk_at    <= 4'd0;
            cf_older      <= 1'b0;
            cf_mark       <= {SLOTS{1'b0}};
            stage_lock    <= 1'b0;
            stage_rc      <= 1'b0;
        end else begin
            rc_walk_end_q <= 1'b0;
            copy_start    <= 1'b0;
            copy_end      <= 1'b0;
            // a pass of the walk has handed every copy: its stripe is sealed
            walk_seal     <= wk_state == W_DRAIN && (wk_stripe ? !cfp_valid && !wk_placed : !cp_valid);
            if (cf_take)
                wk_placed <= 1'b1;
            if (rc_walk)
                rc_pend <= 1'b1;

            // hold the stage source until it is done
            if (stage_done) begin
                stage_lock <= 1'b0;
                if (stage_rc)
                    cp_valid <= 1'b0;
            end else if (stage_valid) begin
                stage_lock <= 1'b1;
                stage_rc   <= pick_rc;
            end

            // Mark the slots taken by copies until their swap frees them. A copy
            // cut in its data input is kept and staged again as a failed line,
            // so its mark ends there too, or the walk would wait for it for ever.
            for (cm = 0; cm < SLOTS; cm = cm + 1) begin
                if (slot_release[cm] || slot_keep[cm]) begin
                    cp_mark[cm] <= 1'b0;
                    cf_mark[cm] <= 1'b0;
                end
                if (alloc_take && alloc_stage && stage_rc && offer_slot == cm[SW-1:0])
                    cp_mark[cm] <= 1'b1;
                if ((cf_take && cf_slot_q == cm[SW-1:0]) || (alloc_take && offer_walk && offer_slot == cm[SW-1:0]))
                    cf_mark[cm] <= 1'b1;
            end

            // A copy of a copy-forward walk skips the tag stage, so no store that
            // waits there for an accumulator holds the walk. The pending-program
            // table is walked for its LLA first, and the front then places it in
            // the walk's own stripe, closes an Open version or drops it, in a
            // cycle when no request of that LLA is at the tag stage.
            case (cf_state)
                CF_IDLE:
                    if (cfp_valid) begin
                        cf_state   <= CF_WALK;
                        cf_walk_at <= 4'd0;
                        cf_older   <= 1'b0;
                    end
                CF_WALK: begin
                    cf_walk_at <= cf_walk_at + 1'b1;
                    if (cf_walk_hit)
                        cf_older <= 1'b1;
                    if (&cf_walk_at) begin
                        if (cf_older || cf_walk_hit) begin
                            cf_state  <= CF_IDLE;
                            cfp_valid <= 1'b0;
                        end else
                            cf_state <= CF_PLACE;
                    end
                end
                default:
                    if (cf_done || cf_older) begin
                        cf_state  <= CF_IDLE;
                        cfp_valid <= 1'b0;
                    end else if (cf_swap) begin
                        cfp_lla    <= cand_lla_q;
                        cf_state   <= CF_WALK;
                        cf_walk_at <= 4'd0;
                        cf_older   <= 1'b0;
                    end
            endcase
            if (issue && issue_data && issue_lla == cfp_lla && cf_state != CF_IDLE)
                cf_older <= 1'b1;
            if (pass_valid && pass_lla == cfp_lla)
                cf_older <= 1'b0;

            // A copy-forward walk cuts in on a reclaim walk that waits for its
            // copies, which may wait for an accumulator only that walk frees. The
            // row manager walks its row again until it is empty.
            if (copy_due && !copy_end && !wk_stripe && (wk_state == W_COPY || wk_state == W_DRAIN)) begin
                wk_state <= W_IDLE;
                rc_pend  <= 1'b1;
                if (cp_valid && !stage_lock && !stage_valid)
                    cp_valid <= 1'b0;
            end else
            case (wk_state)
                // A failed parity line's stripe, or a cut one, goes ahead of a
                // reclaim, whose request waits meanwhile. Nothing starts in the
                // cycle of copy_end, because st_copied of the stripe just walked
                // is set only at its end and copy_due still names that stripe.
                // COPY_FORWARDS counts parity failures only.
                W_IDLE:
                    if (copy_due && !copy_end) begin
                        wk_state   <= W_REV;
                        wk_stripe  <= 1'b1;
                        wk_acc     <= copy_acc;
                        wk_found   <= 1'b0;
                        wk_row     <= {st_group[copy_acc], st_block[10*copy_acc +: 10]};
                        wk_page    <= st_page[6*copy_acc +: 6];
                        wk_ch      <= 3'd0;
                        copy_start <= st_par_failed[copy_acc];
                    end else if ((rc_walk || rc_pend) && !copy_end) begin
                        wk_state  <= W_REV;
                        wk_stripe <= 1'b0;
                        wk_row    <= rc_row;
                        wk_page   <= 6'd0;
                        wk_ch     <= 3'd0;
                        rc_pend   <= 1'b0;
                    end
                W_REV:
                    if (wk_ch == wk_page[2:0] || rc_req_ready) begin
                        if (wk_ch != wk_page[2:0])
                            wk_state <= W_REV_WAIT;
                        else if (wk_last)
                            wk_state <= W_DRAIN;
                        {wk_page, wk_ch} <= {wk_page, wk_ch} + (wk_ch != wk_page[2:0] ? 9'd0 : 9'd1);
                    end
                W_REV_WAIT:
                    if (rcr_valid) begin
                        wk_lla   <= rcr_data[18:0];
                        wk_state <= rcr_data[31] && !rcr_data[30] ? W_FWD : wk_last ? W_DRAIN : W_REV;
                        if (!(rcr_data[31] && !rcr_data[30]) && !wk_last)
                            {wk_page, wk_ch} <= {wk_page, wk_ch} + 9'd1;
                    end
                W_FWD:
                    if (rc_req_ready)
                        wk_state <= W_FWD_WAIT;
                W_FWD_WAIT:
                    if (rcr_valid) begin
                        if (rcr_data[31] && rcr_data[29:10] == wk_line)
                            wk_state <= W_COPY;
                        else begin
                            wk_state <= wk_last ? W_DRAIN : W_REV;
                            if (!wk_last)
                                {wk_page, wk_ch} <= {wk_page, wk_ch} + 9'd1;
                        end
                    end
                W_COPY:
                    if (wk_stripe ? !cfp_valid : !cp_valid) begin
                        wk_found <= 1'b1;
                        if (wk_stripe) begin
                            cfp_valid <= 1'b1;
                            cfp_lla   <= wk_lla;
                        end else begin
                            cp_valid <= 1'b1;
                            cp_lla   <= wk_lla;
                        end
                        wk_state <= wk_last ? W_DRAIN : W_REV;
                        if (!wk_last)
                            {wk_page, wk_ch} <= {wk_page, wk_ch} + 9'd1;
                    end
                // A copy that closed an Open version, or was dropped for an older
                // version in flight, leaves its line mapped in the stripe until that
                // version's swap. The stripe is walked again until no line is live,
                // and only then is its accumulator released.
                // A pass that placed a copy reads the stripe again with the walk
                // stripe still open, and a pass that placed none seals it and waits
                // for its lines' swaps, so one walk stripe serves the whole walk.
                W_DRAIN:
                    if (wk_stripe && !cfp_valid && wk_placed) begin
                        wk_state  <= W_PAUSE;
                        wk_pause  <= 10'd0;
                        wk_placed <= 1'b0;
                    end else if (wk_stripe ? !cfp_valid && cf_mark == {SLOTS{1'b0}} :
                                    !cp_valid && cp_mark == {SLOTS{1'b0}} && !(stage_lock && stage_rc)) begin
                        if (!wk_stripe) begin
                            wk_state      <= W_IDLE;
                            rc_walk_end_q <= 1'b1;
                        end else if (wk_found) begin
                            wk_state <= W_PAUSE;
                            wk_pause <= 10'd0;
                        end else begin
                            wk_state  <= W_IDLE;
                            wk_stripe <= 1'b0;
                            copy_end  <= 1'b1;
                        end
                    end
                default: begin
                    wk_pause <= wk_pause + 1'b1;
                    if (&wk_pause) begin
                        wk_state <= W_REV;
                        wk_found <= 1'b0;
                        wk_page  <= st_page[6*wk_acc +: 6];
                        wk_ch    <= 3'd0;
                    end
                end
            endcase
        end
    end

    // unused bits of shared buses
`ifndef SYNTHESIS
    // The core reset clears the stripe numbers of the groups and of the dies
    // together, which is right only if the drain before a register core reset
    // left every die at its group's number. The value before the reset is kept
    // and checked at the first clock edge of the reset.
    reg     numbers_equal, reset_checked;
    integer dn;
    /* verilator lint_off LATCH */
    always @(*)
        if (!rst) begin
            numbers_equal = 1'b1;
            for (dn = 0; dn < DIES; dn = dn + 1)
                if (die_seq[4*dn +: 4] != grp_seq[4*(dn / 8) +: 4])
                    numbers_equal = 1'b0;
        end
    /* verilator lint_on LATCH */
    always @(posedge clk) begin
        if (!rst)
            reset_checked <= 1'b0;
        else if (!reset_checked) begin
            reset_checked <= 1'b1;
            if (!pin_rst && numbers_equal === 1'b0)
                $error("buffer_sched: a core reset cleared stripe numbers that differ between a group and its dies");
        end
    end
`endif

    wire unused = &{1'b0, swq_full, swq_level, ev_status[7:1], fq_full, fq_level, rsq_level, swr_old[30], swr_old[18:0], touch_acc};

endmodule

