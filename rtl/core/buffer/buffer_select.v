// Victim selector

module buffer_select #(
    parameter SLOTS = 16,
    parameter SW    = 4,
    parameter ACCS  = 6,
    parameter AW    = 3
) (
    input                    clk,
    input                    rst,

    // slot table
    input  [SLOTS-1:0]       slot_open,
    input  [SLOTS-1:0]       slot_full,
    input  [SLOTS-1:0]       slot_older,
    input  [SLOTS-1:0]       slot_turn,
    input  [SLOTS-1:0]       slot_idle,
    input  [SLOTS-1:0]       slot_stale,
    input  [SLOTS-1:0]       slot_flush,
    input  [8*SLOTS-1:0]     slot_count,
    input  [AW*SLOTS-1:0]    slot_acc,

    // stripe table
    input  [ACCS-1:0]        stripe_building,
    input  [ACCS-1:0]        stripe_idle,
    input  [ACCS*ACCS-1:0]   stripe_older,

    input                    need_slot,
    input                    draining,
    input                    flush_active,

    output reg               close_valid,
    output reg [SW-1:0]      close_slot,
    output reg [1:0]         close_cause,
    output reg [ACCS-1:0]    seal
);

    // Slots s and s + HALF sit on one channel (LINES_PER_DIE 1) or one die
    // (LINES_PER_DIE 2 and up), so no stripe holds both.
    localparam HALF = SLOTS / 2;
    localparam HW   = SW - 1;

    // register every input
    reg [SLOTS-1:0]     open_q, full_q, older_q, turn_q, idle_q, stale_q, flush_q;
    reg [8*SLOTS-1:0]   count_q;
    reg [AW*SLOTS-1:0]  acc_q;
    reg [ACCS-1:0]      building_q, sidle_q;
    reg [ACCS*ACCS-1:0] sold_q;
    reg                 need_q, draining_q, flush_all_q;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            open_q      <= {SLOTS{1'b0}};
            full_q      <= {SLOTS{1'b0}};
            older_q     <= {SLOTS{1'b0}};
            turn_q      <= {SLOTS{1'b0}};
            idle_q      <= {SLOTS{1'b0}};
            stale_q     <= {SLOTS{1'b0}};
            flush_q     <= {SLOTS{1'b0}};
            count_q     <= {8*SLOTS{1'b0}};
            acc_q       <= {AW*SLOTS{1'b0}};
            building_q  <= {ACCS{1'b0}};
            sidle_q     <= {ACCS{1'b0}};
            sold_q      <= {ACCS*ACCS{1'b0}};
            need_q      <= 1'b0;
            draining_q  <= 1'b0;
            flush_all_q <= 1'b0;
        end else begin
            open_q      <= slot_open;
            full_q      <= slot_full;
            older_q     <= slot_older;
            turn_q      <= slot_turn;
            idle_q      <= slot_idle;
            stale_q     <= slot_stale;
            flush_q     <= slot_flush;
            count_q     <= slot_count;
            acc_q       <= slot_acc;
            building_q  <= stripe_building;
            sidle_q     <= stripe_idle;
            sold_q      <= stripe_older;
            need_q      <= need_slot;
            draining_q  <= draining;
            flush_all_q <= flush_active;
        end
    end

    integer s, a, n;

    // ------------------------------------------------------------------
    // stage B: per-slot wishes and per-stripe facts

    // closable lines: open, and no older version unpassed
    wire [SLOTS-1:0] closable = open_q & ~older_q;

    // Open members of each stripe, counted to two over groups of four slots
    reg [ACCS-1:0] has_open, many_open, has_closable;
    reg            any4, many4;
    reg [3:0]      hit4;
    always @(*) begin
        for (a = 0; a < ACCS; a = a + 1) begin
            has_open[a]     = 1'b0;
            many_open[a]    = 1'b0;
            has_closable[a] = 1'b0;
            for (s = 0; s < SLOTS; s = s + 4) begin
                for (n = 0; n < 4; n = n + 1)
                    hit4[n] = open_q[s+n] && acc_q[AW*(s+n) +: AW] == a[AW-1:0];
                any4  = |hit4;
                many4 = (hit4[0] && hit4[1]) || (hit4[0] && hit4[2]) || (hit4[0] && hit4[3]) ||
                        (hit4[1] && hit4[2]) || (hit4[1] && hit4[3]) || (hit4[2] && hit4[3]);
                many_open[a] = many_open[a] || many4 || (has_open[a] && any4);
                has_open[a]  = has_open[a] || any4;
                for (n = 0; n < 4; n = n + 1)
                    if (hit4[n] && !older_q[s+n])
                        has_closable[a] = 1'b1;
            end
        end
    end

    reg [SLOTS-1:0]     b_full, b_flush, b_idle, b_closable;
    reg [8*SLOTS-1:0]   b_count;
    reg [AW*SLOTS-1:0]  b_acc;
    reg [ACCS-1:0]      b_has_open, b_has_closable, b_one_open, b_building, b_sidle;
    reg [ACCS*ACCS-1:0] b_older;
    reg                 b_starved, b_flush_all;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            b_full <= {SLOTS{1'b0}}; b_flush <= {SLOTS{1'b0}}; b_idle <= {SLOTS{1'b0}};
            b_closable <= {SLOTS{1'b0}};
            b_has_open <= {ACCS{1'b0}}; b_has_closable <= {ACCS{1'b0}}; b_one_open <= {ACCS{1'b0}};
            b_building <= {ACCS{1'b0}}; b_sidle <= {ACCS{1'b0}};
            b_starved <= 1'b0; b_flush_all <= 1'b0;
        end else begin
            // priority 1: complete line whose die takes it next
            b_full         <= closable & full_q & turn_q;
            // priority 4: flush interval or flush request
            b_flush        <= closable & (stale_q | flush_q);
            b_idle         <= closable & idle_q;
            b_closable     <= closable;
            b_has_open     <= has_open;
            b_has_closable <= has_closable;
            b_one_open     <= has_open & ~many_open;
            b_building     <= building_q;
            b_sidle        <= sidle_q;
            b_starved      <= need_q && !draining_q;
            b_flush_all    <= flush_all_q;
        end
    end
    always @(posedge clk) begin
        b_count <= count_q;
        b_acc   <= acc_q;
        b_older <= sold_q;
    end

    // oldest stripe among a set, from the age matrix
    function [ACCS-1:0] oldest_of;
        input [ACCS-1:0]      set;
        input [ACCS*ACCS-1:0] older;
        integer i, j;
        begin
            for (i = 0; i < ACCS; i = i + 1) begin
                oldest_of[i] = set[i];
                for (j = 0; j < ACCS; j = j + 1)
                    if (j != i && set[j] && older[ACCS*j + i])
                        oldest_of[i] = 1'b0;
            end
        end
    endfunction

    // number of the lowest stripe in a set, and whether there is one
    function [AW:0] number_of;
        input [ACCS-1:0] set;
        integer i;
        begin
            number_of = {1'b0, {AW{1'b0}}};
            for (i = ACCS - 1; i >= 0; i = i - 1)
                if (set[i])
                    number_of = {1'b1, i[AW-1:0]};
        end
    endfunction

    // ------------------------------------------------------------------
    // stage C: the stripes each priority works on, and their slots

    // 3a works on the oldest stripe with a closable line or with nothing Open yet
    // unsealed, 3b on the oldest stripe still unsealed or with Open lines
    wire [ACCS-1:0] space_target    = oldest_of(b_has_closable | (b_building & ~b_has_open), b_older);
    wire [ACCS-1:0] idle_target     = oldest_of(b_building | b_has_open, b_older);
    wire [ACCS-1:0] oldest_building = oldest_of(b_building, b_older);
    wire [AW:0]     space_number    = number_of(space_target);
    wire [AW:0]     idle_number     = number_of(idle_target & b_one_open);

    reg [SLOTS-1:0] in_oldest, idle_last;
    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            in_oldest[s] = b_closable[s] && space_number[AW] &&
                           b_acc[AW*s +: AW] == space_number[AW-1:0];
            idle_last[s] = b_idle[s] && idle_number[AW] &&
                           b_acc[AW*s +: AW] == idle_number[AW-1:0];
        end
    end

    // candidates for the fullest line, one per slot pair, the lower slot first
    reg [HALF-1:0]   pair_valid, pair_upper;
    reg [8*HALF-1:0] pair_count;
    always @(*) begin
        for (n = 0; n < HALF; n = n + 1) begin
            pair_valid[n]        = in_oldest[n] || in_oldest[n+HALF];
            pair_upper[n]        = !in_oldest[n];
            pair_count[8*n +: 8] = in_oldest[n] ? b_count[8*n +: 8] : b_count[8*(n+HALF) +: 8];
        end
    end

    reg [HALF-1:0]    c_pair_valid, c_pair_upper;
    reg [8*HALF-1:0]  c_pair_count;
    reg [SLOTS-1:0]   c_full, c_flush, c_idle_last;
    reg               c_starved, c_flush_all;
    reg [ACCS-1:0]    c_seal_now, c_space_seal, c_building;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            c_pair_valid <= {HALF{1'b0}};
            c_full <= {SLOTS{1'b0}}; c_flush <= {SLOTS{1'b0}}; c_idle_last <= {SLOTS{1'b0}};
            c_starved <= 1'b0; c_flush_all <= 1'b0;
            c_seal_now <= {ACCS{1'b0}}; c_space_seal <= {ACCS{1'b0}}; c_building <= {ACCS{1'b0}};
        end else begin
            c_pair_valid <= pair_valid;
            c_full       <= b_full;
            c_flush      <= b_flush;
            c_idle_last  <= idle_last;
            c_starved    <= b_starved;
            c_flush_all  <= b_flush_all;
            c_seal_now   <= oldest_building & ~b_has_open & b_sidle;
            c_space_seal <= b_starved ? space_target & ~b_has_closable : {ACCS{1'b0}};
            c_building   <= b_building;
        end
    end
    always @(posedge clk) begin
        c_pair_upper <= pair_upper;
        c_pair_count <= pair_count;
    end

    // ------------------------------------------------------------------
    // stages D and E: the fullest candidate over two registered tree halves

    localparam LEVELS = $clog2(HALF);
    localparam SPLIT  = (LEVELS + 1) / 2;
    localparam MID    = HALF >> SPLIT;

    // tree nodes hold {valid, count} and the slot; ties go to the lower pair
    reg [9*2*HALF-1:0]  node_cnt;
    reg [SW*2*HALF-1:0] node_idx;
    reg [9*MID-1:0]     mid_cnt;
    reg [SW*MID-1:0]    mid_idx;
    always @(*) begin
        node_cnt = {9*2*HALF{1'b0}};
        node_idx = {SW*2*HALF{1'b0}};
        for (n = 0; n < HALF; n = n + 1) begin
            node_cnt[9*(HALF+n) +: 9]   = {c_pair_valid[n], c_pair_count[8*n +: 8]};
            node_idx[SW*(HALF+n) +: SW] = {c_pair_upper[n], n[HW-1:0]};
        end
        for (n = HALF - 1; n >= MID; n = n - 1) begin
            if (node_cnt[9*(2*n+1) +: 9] > node_cnt[9*(2*n) +: 9]) begin
                node_cnt[9*n +: 9]   = node_cnt[9*(2*n+1) +: 9];
                node_idx[SW*n +: SW] = node_idx[SW*(2*n+1) +: SW];
            end else begin
                node_cnt[9*n +: 9]   = node_cnt[9*(2*n) +: 9];
                node_idx[SW*n +: SW] = node_idx[SW*(2*n) +: SW];
            end
        end
    end

    // lowest set bit of a slot vector
    function [SW:0] first_of;
        input [SLOTS-1:0] v;
        integer i;
        begin
            first_of = {1'b0, {SW{1'b0}}};
            for (i = SLOTS - 1; i >= 0; i = i - 1)
                if (v[i])
                    first_of = {1'b1, i[SW-1:0]};
        end
    endfunction

    // merge the slot wishes of priorities 1, 3b and 4 into one vector, so one
    // search serves them; priority 3a comes between 1 and 3b
    wire             any_full = |c_full;
    wire             any_idle = |c_idle_last;
    wire [SLOTS-1:0] wishes   = any_full ? c_full : any_idle ? c_idle_last : c_flush;

    reg [SLOTS-1:0] wishes_d;
    reg             full_d, idle_d, starved_d, flush_all_d;
    reg [ACCS-1:0]  seal_now_d, space_seal_d, building_d;
    always @(posedge clk) begin
        mid_cnt <= node_cnt[9*MID +: 9*MID];
        mid_idx <= node_idx[SW*MID +: SW*MID];
    end
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wishes_d     <= {SLOTS{1'b0}};
            full_d       <= 1'b0;
            idle_d       <= 1'b0;
            starved_d    <= 1'b0;
            seal_now_d   <= {ACCS{1'b0}};
            space_seal_d <= {ACCS{1'b0}};
            building_d   <= {ACCS{1'b0}};
            flush_all_d  <= 1'b0;
        end else begin
            wishes_d     <= wishes;
            full_d       <= any_full;
            idle_d       <= any_idle;
            starved_d    <= c_starved;
            seal_now_d   <= c_seal_now;
            space_seal_d <= c_space_seal;
            building_d   <= c_building;
            flush_all_d  <= c_flush_all;
        end
    end

    reg [9*2*MID-1:0]  top_cnt;
    reg [SW*2*MID-1:0] top_idx;
    always @(*) begin
        top_cnt = {9*2*MID{1'b0}};
        top_idx = {SW*2*MID{1'b0}};
        top_cnt[9*MID +: 9*MID]   = mid_cnt;
        top_idx[SW*MID +: SW*MID] = mid_idx;
        for (n = MID - 1; n >= 1; n = n - 1) begin
            if (top_cnt[9*(2*n+1) +: 9] > top_cnt[9*(2*n) +: 9]) begin
                top_cnt[9*n +: 9]   = top_cnt[9*(2*n+1) +: 9];
                top_idx[SW*n +: SW] = top_idx[SW*(2*n+1) +: SW];
            end else begin
                top_cnt[9*n +: 9]   = top_cnt[9*(2*n) +: 9];
                top_idx[SW*n +: SW] = top_idx[SW*(2*n) +: SW];
            end
        end
    end
    wire          fullest_valid = (MID > 1) ? top_cnt[9*1 + 8]    : mid_cnt[8];
    wire [SW-1:0] fullest_idx   = (MID > 1) ? top_idx[SW*1 +: SW] : mid_idx[SW-1:0];
    wire [SW:0]   pick          = first_of(wishes_d);

    // resolve priorities 1, 3 and 4, one close a cycle
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            close_valid <= 1'b0;
            close_slot  <= {SW{1'b0}};
            close_cause <= 2'd0;
            seal        <= {ACCS{1'b0}};
        end else begin
            close_valid <= 1'b1;
            // cause 0 complete, 1 pressure, 2 idle, 3 flush
            close_cause <= full_d ? 2'd0 : (starved_d && fullest_valid) ? 2'd1 : idle_d ? 2'd2 : 2'd3;
            if (full_d)
                close_slot <= pick[SW-1:0];
            else if (starved_d && fullest_valid)
                close_slot <= fullest_idx;
            else if (pick[SW])
                close_slot <= pick[SW-1:0];
            else
                close_valid <= 1'b0;

            seal <= seal_now_d | space_seal_d | (flush_all_d ? building_d : {ACCS{1'b0}});
        end
    end

endmodule
