// SDR SDRAM controller

module sdram_ctrl #(
    parameter INIT_CYCLES    = 20000,
    parameter WARM_CYCLES    = 16,
    parameter INIT_REFRESHES = 8,
    parameter REFRESH_CYCLES = 1500,
    parameter READ_LATENCY   = 7,
    parameter T_RCD          = 2,
    parameter T_RP           = 2,
    parameter T_RAS          = 5,
    parameter T_RC           = 6,
    parameter T_RRD          = 2,
    parameter T_RFC          = 7,
    parameter T_WR           = 2,
    parameter T_MRD          = 2,
    parameter T_TURN         = 5,
    parameter BURST_MAX      = 32,
    parameter WINDOW         = 1024,
    parameter TW_SHARE       = 409,
    parameter TR_SHARE       = 102
) (
    input             clk,
    input             rst,
    input             init_cold,
    output            ready,

    // map client on core_clk
    input             core_clk,
    input             core_rst,
    output            map_ready,
    input             map_cmd_valid,
    output            map_cmd_ready,
    input      [1:0]  map_cmd_op,
    input      [22:0] map_cmd_addr,
    input      [31:0] map_cmd_data,
    output            map_rsp_valid,
    output     [31:0] map_rsp_data,

    // trace write client
    input             tw_valid,
    output            tw_ready,
    input      [22:0] tw_addr,
    input      [31:0] tw_data,

    // trace read client
    input             tr_valid,
    output            tr_ready,
    input      [22:0] tr_addr,
    output reg        tr_rsp_valid,
    output reg [31:0] tr_rsp_data,

    // pin layer
    output reg        io_cke,
    output reg        io_cs_n,
    output reg        io_ras_n,
    output reg        io_cas_n,
    output reg        io_we_n,
    output reg [11:0] io_a,
    output reg [1:0]  io_ba,
    output     [3:0]  io_dqm,
    output reg [31:0] io_dq_out,
    output reg        io_dq_oe,
    input      [31:0] io_dq_in
);

    localparam OP_READ  = 2'd0;
    localparam OP_WRITE = 2'd1;
    localparam OP_ZERO  = 2'd2;

    localparam C_MAP = 2'd0;
    localparam C_TW  = 2'd1;
    localparam C_TR  = 2'd2;

    // Open FIFO levels are not needed, and the bridge reset is also sampled as data
    // to drop map work already in flight.
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_off SYNCASYNCNET */

    // Reset each side of the map bridge with either domain
    wire map_wrst, map_rrst, map_kill;

    pc_reset_sync core_side (.clk(core_clk), .arst(core_rst | rst), .rst(map_wrst));
    pc_reset_sync sdram_side (.clk(clk), .arst(rst | core_rst), .rst(map_rrst));
    pc_sync #(.WIDTH(1)) kill_sync (.clk(clk), .rst(rst), .d(map_rrst), .q(map_kill));

    // Map commands into sdram_clk
    wire        ready_core;
    wire        cmd_full;
    wire        map_head_valid;
    wire [56:0] map_head;
    wire        map_pop;

    pc_sync #(.WIDTH(1)) ready_sync (.clk(core_clk), .rst(map_wrst), .d(ready), .q(ready_core));

    assign map_ready     = ready_core && !map_wrst;
    assign map_cmd_ready = map_ready && !cmd_full;

    pc_async_fifo #(.ADDR_W(4), .DATA_W(57), .BLOCK(0)) map_cmd_fifo (
        .wclk(core_clk), .wrst(map_wrst), .wr_en(map_cmd_valid && map_cmd_ready),
        .wr_data({map_cmd_op, map_cmd_addr, map_cmd_data}), .wr_full(cmd_full), .wr_level(),
        .rclk(clk), .rrst(map_rrst), .rd_en(map_pop), .rd_data(map_head), .rd_valid(map_head_valid),
        .rd_level()
    );

    // Map responses back to core_clk, one per command
    reg         rsp_push;
    reg  [31:0] rsp_word;

    pc_async_fifo #(.ADDR_W(4), .DATA_W(32), .BLOCK(0)) map_rsp_fifo (
        .wclk(clk), .wrst(map_rrst), .wr_en(rsp_push), .wr_data(rsp_word), .wr_full(), .wr_level(),
        .rclk(core_clk), .rrst(map_wrst), .rd_en(map_rsp_valid), .rd_data(map_rsp_data),
        .rd_valid(map_rsp_valid), .rd_level()
    );

    // release this block from a reset register of its own
    wire block_rst;

    pc_block_reset local_reset (.clk(clk), .rst(rst), .block_rst(block_rst));

    // Initialization and refresh sequencer
    localparam S_WAIT = 3'd0;
    localparam S_PALL = 3'd1;
    localparam S_REF  = 3'd2;
    localparam S_MODE = 3'd3;
    localparam S_RUN  = 3'd4;

    reg  [2:0]  state;
    reg  [14:0] wait_count;
    reg  [3:0]  init_refs;
    reg  [10:0] refresh_timer;
    reg  [1:0]  owed;
    wire        cold;

    pc_sync #(.WIDTH(1)) cold_sync (.clk(clk), .rst(1'b0), .d(init_cold), .q(cold));

    // the run state a cycle late, for the command decision and the trace
    // clients, and as the ready output, so no client sees a decoded state
    reg         run_q;

    assign ready = run_q;

    // Bank state and timers
    reg  [3:0]  bank_open;
    reg  [11:0] bank_row [0:3];
    reg  [3:0]  t_rcd [0:3];
    reg  [3:0]  t_ras [0:3];
    reg  [3:0]  t_rp  [0:3];
    reg  [3:0]  t_rc  [0:3];
    reg  [3:0]  t_rrd;
    reg  [3:0]  t_rfc;
    reg  [3:0]  t_mrd;
    reg  [3:0]  t_turn;

    // Each timer has a registered flag that is set when it reads zero, so the
    // command decision compares no counter
    reg  [3:0]  rcd_zero, ras_zero, rp_zero, rc_zero;
    reg         rrd_zero, rfc_zero, mrd_zero, turn_zero;

    // The request being served, and two waiting requests as {client, op,
    // bank, row, column}. A granted request always waits at least a cycle.
    reg         cur_valid;
    reg  [1:0]  cur_client;
    reg  [1:0]  cur_op;
    reg  [1:0]  cur_bank;
    reg  [8:0]  cur_col;
    reg         cur_more;
    reg  [1:0]  queued;
    reg  [26:0] wait_slot0, wait_slot1;
    reg         wait_wsel, wait_rsel;
    // the row of a waiting request is read only by its hit compare below
    wire [14:0] wait_head = wait_rsel ? {wait_slot1[26:21], wait_slot1[8:0]} :
                                        {wait_slot0[26:21], wait_slot0[8:0]};

    // Row and data of the three requests held stay in a ring in arrival
    // order, so serving the next request moves a two-bit index instead of
    // loading 44 flip-flops from the decision of the same cycle
    reg  [11:0] ring_row  [0:2];
    reg  [31:0] ring_data [0:2];
    reg  [1:0]  ring_w, ring_r, cur_index;
    wire [11:0] cur_row   = ring_row[cur_index];
    wire [31:0] cur_data  = ring_data[cur_index];

    // The current request's row hit is a register, so the row compare stays off
    // the command decision. The waiting head's hit is compared from registers
    // and loaded with it, and the register then follows the request's own
    // activate and precharge. A cycle that loads a request issues no activate or
    // precharge, only a precharge of every bank for a refresh.
    reg  hit_q;
    wire cur_open  = bank_open[cur_bank];
    wire cur_hit   = hit_q;
    wire slot0_hit = bank_open[wait_slot0[22:21]] && (bank_row[wait_slot0[22:21]] == wait_slot0[20:9]);
    wire slot1_hit = bank_open[wait_slot1[22:21]] && (bank_row[wait_slot1[22:21]] == wait_slot1[20:9]);
    wire head_hit  = wait_rsel ? slot1_hit : slot0_hit;
    wire cur_rd    = (cur_op == OP_READ);

    // A reset of the map side drops its queued requests without a command
    wire drop = map_kill && cur_valid && (cur_client == C_MAP);

    // Choose the command for this cycle
    wire all_ras_done = &(ras_zero | ~bank_open);
    wire all_rp_done  = &rp_zero;
    wire quiet        = rfc_zero && mrd_zero;
    wire want_ref     = run_q && (owed != 2'd0);
    wire do_pall      = quiet && all_ras_done && (state == S_PALL || (want_ref && bank_open != 4'd0));
    wire do_ref       = quiet && (bank_open == 4'd0) && all_rp_done && (want_ref || state == S_REF);
    wire do_mode      = quiet && (state == S_MODE) && all_rp_done;
    wire serve        = run_q && !want_ref && cur_valid && !drop && quiet;
    wire do_col       = serve && cur_hit && rcd_zero[cur_bank] && (cur_rd || turn_zero);
    wire do_pre       = serve && cur_open && !cur_hit && ras_zero[cur_bank];
    wire do_act       = serve && !cur_open && rp_zero[cur_bank] && rc_zero[cur_bank] && rrd_zero;
    wire cur_done     = do_col && !cur_more;
    wire pop          = cur_done || drop;

    // Arbitrate between clients, round robin with bursts and per-window shares
    reg  [1:0]  last_client;
    reg  [5:0]  burst;
    reg         burst_ok;
    reg  [10:0] window_count;
    reg  [10:0] tw_tokens, tr_tokens;
    reg         tw_has, tr_has;

    // Hold the map bridge head in a register, refilled when empty, to keep the
    // FIFO's pointer arithmetic out of the arbiter's path
    reg        map_held;
    reg [56:0] map_word;
    wire       push;

    // Serve a zero-row command as 16 pieces of 32 columns, each granted on its
    // own and ending its grant like a full burst, so the trace clients get
    // their turns while the forward map is cleared
    reg  [3:0] zero_piece;
    wire       map_zero = (map_word[56:55] == OP_ZERO);
    wire       map_last = !map_zero || (zero_piece == 4'hF);

    assign map_pop = map_head_valid && !map_held && !map_kill;

    // Take each trace client into two registers used in turn, so the arbiter
    // sees registered requests, each client a ready straight from a register,
    // and a grant moves only a read pointer. A ready is the run state and room
    // for one more request, both as the next cycle will have them.
    reg  [54:0] tw_slot0, tw_slot1;
    reg  [22:0] tr_slot0, tr_slot1;
    reg  [1:0]  tw_count, tr_count;
    reg         tw_wsel, tw_rsel, tr_wsel, tr_rsel;
    reg         tw_ready_q, tr_ready_q;
    wire        tw_pop, tr_pop;
    wire        tw_take = tw_valid && tw_ready_q;
    wire        tr_take = tr_valid && tr_ready_q;
    wire [54:0] tw_head = tw_rsel ? tw_slot1 : tw_slot0;
    wire [22:0] tr_head = tr_rsel ? tr_slot1 : tr_slot0;
    wire        tw_full_next = !tw_pop && (tw_count[1] || (tw_count[0] && tw_take));
    wire        tr_full_next = !tr_pop && (tr_count[1] || (tr_count[0] && tr_take));

    // A slot is written whenever its client is ready, since the write select
    // then points at a free slot, and it counts only when the client's valid
    // is seen. The wide enables thus come from registers, not from a valid
    // that may arrive from far away.
    always @(posedge clk) begin
        if (tw_ready_q && !tw_wsel)
            tw_slot0 <= {tw_addr, tw_data};
        if (tw_ready_q && tw_wsel)
            tw_slot1 <= {tw_addr, tw_data};
        if (tr_ready_q && !tr_wsel)
            tr_slot0 <= tr_addr;
        if (tr_ready_q && tr_wsel)
            tr_slot1 <= tr_addr;
    end

    assign tw_ready = tw_ready_q;
    assign tr_ready = tr_ready_q;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            run_q    <= 1'b0;
            tw_ready_q <= 1'b0;
            tr_ready_q <= 1'b0;
            tw_count <= 2'd0;
            tr_count <= 2'd0;
            tw_wsel  <= 1'b0;
            tw_rsel  <= 1'b0;
            tr_wsel  <= 1'b0;
            tr_rsel  <= 1'b0;
        end else begin
            run_q      <= (state == S_RUN);
            tw_ready_q <= (state == S_RUN) && !tw_full_next;
            tr_ready_q <= (state == S_RUN) && !tr_full_next;

            if (tw_take)
                tw_wsel <= !tw_wsel;
            if (tw_pop)
                tw_rsel <= !tw_rsel;
            tw_count <= tw_count + {1'b0, tw_take} - {1'b0, tw_pop};

            if (tr_take)
                tr_wsel <= !tr_wsel;
            if (tr_pop)
                tr_rsel <= !tr_rsel;
            tr_count <= tr_count + {1'b0, tr_take} - {1'b0, tr_pop};
        end
    end

    // the client chosen in the cycle before and whether it asked, see below
    reg [1:0] grant_q;
    reg       grant_valid;

    // Take a request whenever a waiting place was free at the start of the cycle
    assign push   = run_q && (queued != 2'd2) && grant_valid && !(map_kill && grant_q == C_MAP);
    assign tw_pop = push && (grant_q == C_TW);
    assign tr_pop = push && (grant_q == C_TR);

    reg [1:0]  in_op;
    reg [22:0] in_addr;
    reg [31:0] in_data;
    always @(*) begin
        case (grant_q)
            C_MAP:   begin in_op = map_word[56:55]; in_addr = map_word[54:32]; in_data = map_word[31:0]; end
            C_TW:    begin in_op = OP_WRITE;        in_addr = tw_head[54:32];  in_data = tw_head[31:0];  end
            default: begin in_op = OP_READ;         in_addr = tr_head;         in_data = 32'd0;          end
        endcase
    end

    wire        in_zero   = (in_op == OP_ZERO);
    // Keep the arithmetic of the burst and share counts off the grant: each
    // next value is computed from registers and only selected by the grant.
    // A burst counts on while its client's ask drops for a cycle, as the map's
    // does while its bridge head refills, and ends only with another grant.
    wire        same      = (grant_q == last_client);
    wire [5:0]  burst_inc = burst + 6'd1;
    wire        inc_ok    = (burst_inc < BURST_MAX);
    wire [5:0]  burst_new = !push ? burst : !same ? 6'd1 : inc_ok ? burst_inc : burst;
    wire        reload    = (window_count == WINDOW - 1);
    wire [10:0] tw_less   = tw_tokens - 11'd1;
    wire [10:0] tr_less   = tr_tokens - 11'd1;
    wire        tw_last   = (tw_tokens == 11'd1);
    wire        tr_last   = (tr_tokens == 11'd1);

    // Choose the client a cycle ahead, from the state the next cycle will
    // have, so that only a register selects the request
    function [1:0] arbitrate(input [2:0] asks, input [1:0] last, input keep);
        begin
            arbitrate = last;
            if (!(asks[last] && keep)) begin
                case (last)
                    C_MAP:   arbitrate = asks[C_TW] ? C_TW : asks[C_TR] ? C_TR : C_MAP;
                    C_TW:    arbitrate = asks[C_TR] ? C_TR : asks[C_MAP] ? C_MAP : C_TW;
                    default: arbitrate = asks[C_MAP] ? C_MAP : asks[C_TW] ? C_TW : C_TR;
                endcase
            end
        end
    endfunction

    // The map's ask is taken without a change of map_kill, which the push
    // checks itself, so the map may only lose a cycle when its bridge resets.
    wire       burst_ok_next = !push ? burst_ok : in_zero ? 1'b0 : same ? inc_ok : (BURST_MAX > 1);
    wire       tw_has_next   = reload ? (TW_SHARE != 0) : tw_has && !(tw_pop && tw_last);
    wire       tr_has_next   = reload ? (TR_SHARE != 0) : tr_has && !(tr_pop && tr_last);
    wire       tw_more       = tw_take || tw_count[1] || (tw_count[0] && !tw_pop);
    wire       tr_more       = tr_take || tr_count[1] || (tr_count[0] && !tr_pop);
    wire       map_next      = map_pop || (map_held && !map_kill && !(push && grant_q == C_MAP && map_last));
    wire [2:0] want_next     = {tr_more && tr_has_next, tw_more && tw_has_next, map_next && !map_kill};

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            grant_q     <= C_MAP;
            grant_valid <= 1'b0;
        end else begin
            grant_q     <= arbitrate(want_next, push ? grant_q : last_client, burst_ok_next);
            grant_valid <= (want_next != 3'd0);
        end
    end

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            map_held   <= 1'b0;
            zero_piece <= 4'd0;
        end else begin
            if (map_pop)
                map_held <= 1'b1;
            else if (map_kill || (push && grant_q == C_MAP && map_last))
                map_held <= 1'b0;

            if (map_pop || map_kill)
                zero_piece <= 4'd0;
            else if (push && grant_q == C_MAP && map_zero)
                zero_piece <= zero_piece + 4'd1;
        end
    end

    // follow the bridge head until a pop holds it
    always @(posedge clk)
        if (!map_held)
            map_word <= map_head;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            last_client  <= C_MAP;
            burst        <= 6'd0;
            burst_ok     <= 1'b1;
            window_count <= 11'd0;
            tw_tokens    <= TW_SHARE;
            tr_tokens    <= TR_SHARE;
            tw_has       <= (TW_SHARE != 0);
            tr_has       <= (TR_SHARE != 0);
        end else begin
            if (push)
                last_client <= grant_q;
            burst        <= burst_new;
            burst_ok     <= burst_ok_next;
            window_count <= reload ? 11'd0 : window_count + 11'd1;
            if (reload) begin
                tw_tokens <= TW_SHARE;
                tr_tokens <= TR_SHARE;
                tw_has    <= (TW_SHARE != 0);
                tr_has    <= (TR_SHARE != 0);
            end else begin
                if (tw_pop)
                    tw_tokens <= tw_less;
                if (tr_pop)
                    tr_tokens <= tr_less;
                tw_has <= tw_has && !(tw_pop && tw_last);
                tr_has <= tr_has && !(tr_pop && tr_last);
            end
        end
    end

    // Move the waiting head into service as the current request finishes, and
    // queue granted requests behind it
    wire        load_cur = (queued != 2'd0) && (!cur_valid || pop);
    wire [8:0]  in_col   = in_zero ? {zero_piece, 5'd0} : in_addr[8:0];
    wire [26:0] in_req   = {grant_q, in_op, in_addr[10:9], in_addr[22:11], in_col};
    wire        ring_free = !(queued[1] && cur_valid);

    // Write the free waiting place and the free ring entry whenever they are
    // free; only a push counts them
    always @(posedge clk) begin
        if (!queued[1] && !wait_wsel)
            wait_slot0 <= in_req;
        if (!queued[1] && wait_wsel)
            wait_slot1 <= in_req;
    end

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_ring
            always @(posedge clk or posedge block_rst) begin
                if (block_rst) begin
                    ring_row[e]  <= 12'd0;
                    ring_data[e] <= 32'd0;
                end else if (ring_free && ring_w == e) begin
                    ring_row[e]  <= in_addr[22:11];
                    ring_data[e] <= in_zero ? 32'd0 : in_data;
                end
            end
        end
    endgenerate

    function [1:0] ring_next(input [1:0] index);
        ring_next = (index == 2'd2) ? 2'd0 : index + 2'd1;
    endfunction

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            cur_valid  <= 1'b0;
            cur_client <= C_MAP;
            cur_op     <= OP_READ;
            cur_bank   <= 2'd0;
            cur_col    <= 9'd0;
            cur_more   <= 1'b0;
            cur_index  <= 2'd0;
            ring_w     <= 2'd0;
            ring_r     <= 2'd0;
            hit_q      <= 1'b0;
            queued     <= 2'd0;
            wait_wsel  <= 1'b0;
            wait_rsel  <= 1'b0;
        end else begin
            queued     <= queued + {1'b0, push} - {1'b0, load_cur};
            if (pop)
                cur_valid <= 1'b0;
            if (load_cur) begin
                cur_valid <= 1'b1;
                {cur_client, cur_op, cur_bank, cur_col} <= wait_head;
                cur_index <= ring_r;
                hit_q     <= head_hit && !do_pall;
                cur_more  <= (wait_head[12:11] == OP_ZERO);
            end else begin
                // a zero piece ends at its 32nd column
                if (do_col) begin
                    cur_col  <= cur_col + 9'd1;
                    cur_more <= cur_more && (cur_col[4:0] != 5'h1E);
                end
                if (do_act)
                    hit_q <= 1'b1;
                else if (do_pre || do_pall)
                    hit_q <= 1'b0;
            end

            // the two waiting places are used in turn, the ring in order
            if (push) begin
                wait_wsel <= !wait_wsel;
                ring_w    <= ring_next(ring_w);
            end
            if (load_cur) begin
                wait_rsel <= !wait_rsel;
                ring_r    <= ring_next(ring_r);
            end
        end
    end

    // Sequence initialization and count refreshes owed
    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            state         <= S_WAIT;
            wait_count    <= 15'd0;
            init_refs     <= 4'd0;
            refresh_timer <= 11'd0;
            owed          <= 2'd0;
        end else begin
            case (state)
                S_WAIT: begin
                    wait_count <= wait_count + 15'd1;
                    if (wait_count >= (cold ? INIT_CYCLES : WARM_CYCLES))
                        state <= S_PALL;
                end
                S_PALL:
                    if (do_pall)
                        state <= S_REF;
                S_REF: begin
                    if (do_ref) begin
                        init_refs <= init_refs + 4'd1;
                        if (init_refs == INIT_REFRESHES - 1)
                            state <= S_MODE;
                    end
                end
                S_MODE:
                    if (do_mode)
                        state <= S_RUN;
                default: ;
            endcase

            if (state == S_RUN) begin
                refresh_timer <= refresh_timer + 11'd1;
                if (refresh_timer == REFRESH_CYCLES - 1) begin
                    refresh_timer <= 11'd0;
                    if (owed != 2'd3 && !do_ref)
                        owed <= owed + 2'd1;
                end else if (do_ref && owed != 2'd0)
                    owed <= owed - 2'd1;
            end
        end
    end

    // Update the bank timers
    function [3:0] down(input [3:0] value);
        down = (value == 4'd0) ? 4'd0 : value - 4'd1;
    endfunction

    function [3:0] max4(input [3:0] x, input [3:0] y);
        max4 = (x > y) ? x : y;
    endfunction

    // a timer reads zero next cycle if it is loaded with zero or now reads 0 or 1
    function ends(input [3:0] value);
        ends = (value <= 4'd1);
    endfunction

    localparam RCD_ZERO = (T_RCD <= 1);
    localparam RAS_ZERO = (T_RAS <= 1);
    localparam RP_ZERO  = (T_RP <= 1);
    localparam RC_ZERO  = (T_RC <= 1);
    localparam RRD_ZERO = (T_RRD <= 1);
    localparam RFC_ZERO = (T_RFC <= 1);
    localparam MRD_ZERO = (T_MRD <= 1);
    localparam TURN_ZERO = (T_TURN <= 1);
    localparam WR_ZERO  = (T_WR <= 1);

    integer k;
    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            bank_open <= 4'd0;
            t_rrd     <= 4'd0;
            t_rfc     <= 4'd0;
            t_mrd     <= 4'd0;
            t_turn    <= 4'd0;
            rrd_zero  <= 1'b1;
            rfc_zero  <= 1'b1;
            mrd_zero  <= 1'b1;
            turn_zero <= 1'b1;
            rcd_zero  <= 4'hF;
            ras_zero  <= 4'hF;
            rp_zero   <= 4'hF;
            rc_zero   <= 4'hF;
            for (k = 0; k < 4; k = k + 1) begin
                bank_row[k] <= 12'd0;
                t_rcd[k]    <= 4'd0;
                t_ras[k]    <= 4'd0;
                t_rp[k]     <= 4'd0;
                t_rc[k]     <= 4'd0;
            end
        end else begin
            t_rrd     <= down(t_rrd);
            t_rfc     <= down(t_rfc);
            t_mrd     <= down(t_mrd);
            t_turn    <= down(t_turn);
            rrd_zero  <= ends(t_rrd);
            rfc_zero  <= ends(t_rfc);
            mrd_zero  <= ends(t_mrd);
            turn_zero <= ends(t_turn);
            for (k = 0; k < 4; k = k + 1) begin
                t_rcd[k]    <= down(t_rcd[k]);
                t_ras[k]    <= down(t_ras[k]);
                t_rp[k]     <= down(t_rp[k]);
                t_rc[k]     <= down(t_rc[k]);
                rcd_zero[k] <= ends(t_rcd[k]);
                ras_zero[k] <= ends(t_ras[k]);
                rp_zero[k]  <= ends(t_rp[k]);
                rc_zero[k]  <= ends(t_rc[k]);
            end

            if (do_pall) begin
                bank_open <= 4'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    t_rp[k]    <= T_RP - 1;
                    rp_zero[k] <= RP_ZERO;
                end
            end
            if (do_ref) begin
                t_rfc    <= T_RFC - 1;
                rfc_zero <= RFC_ZERO;
            end
            if (do_mode) begin
                t_mrd    <= T_MRD - 1;
                mrd_zero <= MRD_ZERO;
            end
            if (do_pre) begin
                bank_open[cur_bank] <= 1'b0;
                t_rp[cur_bank]      <= T_RP - 1;
                rp_zero[cur_bank]   <= RP_ZERO;
            end
            if (do_act) begin
                bank_open[cur_bank] <= 1'b1;
                bank_row[cur_bank]  <= cur_row;
                t_rcd[cur_bank]     <= T_RCD - 1;
                t_ras[cur_bank]     <= T_RAS - 1;
                t_rc[cur_bank]      <= T_RC - 1;
                t_rrd               <= T_RRD - 1;
                rcd_zero[cur_bank]  <= RCD_ZERO;
                ras_zero[cur_bank]  <= RAS_ZERO;
                rc_zero[cur_bank]   <= RC_ZERO;
                rrd_zero            <= RRD_ZERO;
            end
            if (do_col && cur_rd) begin
                t_turn    <= T_TURN - 1;
                turn_zero <= TURN_ZERO;
            end
            if (do_col && !cur_rd) begin
                t_ras[cur_bank]    <= max4(down(t_ras[cur_bank]), T_WR - 1);
                ras_zero[cur_bank] <= WR_ZERO && ends(t_ras[cur_bank]);
            end
        end
    end

    // Drive the command registers
    assign io_dqm = 4'd0;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            io_cke    <= 1'b1;
            io_cs_n   <= 1'b1;
            io_ras_n  <= 1'b1;
            io_cas_n  <= 1'b1;
            io_we_n   <= 1'b1;
            io_a      <= 12'd0;
            io_ba     <= 2'd0;
            io_dq_out <= 32'd0;
            io_dq_oe  <= 1'b0;
        end else begin
            io_cs_n   <= 1'b1;
            io_ras_n  <= 1'b1;
            io_cas_n  <= 1'b1;
            io_we_n   <= 1'b1;
            io_dq_oe  <= 1'b0;
            io_dq_out <= cur_data;
            if (do_mode) begin
                io_cs_n  <= 1'b0;
                {io_ras_n, io_cas_n, io_we_n} <= 3'b000;
                io_ba    <= 2'd0;
                // burst of one, sequential, CAS latency 3
                io_a     <= 12'h030;
            end else if (do_ref) begin
                io_cs_n  <= 1'b0;
                {io_ras_n, io_cas_n, io_we_n} <= 3'b001;
            end else if (do_pall) begin
                io_cs_n  <= 1'b0;
                {io_ras_n, io_cas_n, io_we_n} <= 3'b010;
                io_a[10] <= 1'b1;
            end else if (do_pre) begin
                io_cs_n  <= 1'b0;
                {io_ras_n, io_cas_n, io_we_n} <= 3'b010;
                io_a[10] <= 1'b0;
                io_ba    <= cur_bank;
            end else if (do_act) begin
                io_cs_n  <= 1'b0;
                {io_ras_n, io_cas_n, io_we_n} <= 3'b011;
                io_a     <= cur_row;
                io_ba    <= cur_bank;
            end else if (do_col) begin
                io_cs_n  <= 1'b0;
                {io_ras_n, io_cas_n, io_we_n} <= cur_rd ? 3'b101 : 3'b100;
                io_a     <= {3'b000, cur_col};
                io_ba    <= cur_bank;
                io_dq_oe <= !cur_rd;
            end
        end
    end

    // Return read data and map write acknowledgements in issue order
    reg [READ_LATENCY-1:0] pipe_valid;
    reg [READ_LATENCY-1:0] pipe_map;
    reg [READ_LATENCY-1:0] pipe_read;

    // a zero-row command is answered at the last column of its last piece
    wire map_answer = cur_client == C_MAP && cur_done && (cur_op != OP_ZERO || cur_col[8:5] == 4'hF);
    wire issue_rsp  = do_col && (cur_rd || map_answer);

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            pipe_valid   <= {READ_LATENCY{1'b0}};
            pipe_map     <= {READ_LATENCY{1'b0}};
            pipe_read    <= {READ_LATENCY{1'b0}};
            rsp_push     <= 1'b0;
            rsp_word     <= 32'd0;
            tr_rsp_valid <= 1'b0;
            tr_rsp_data  <= 32'd0;
        end else begin
            pipe_valid <= {pipe_valid[READ_LATENCY-2:0], issue_rsp};
            pipe_map   <= {pipe_map[READ_LATENCY-2:0], cur_client == C_MAP};
            pipe_read  <= {pipe_read[READ_LATENCY-2:0], cur_rd};
            if (map_kill)
                pipe_valid <= {pipe_valid[READ_LATENCY-2:0], issue_rsp} &
                              ~{pipe_map[READ_LATENCY-2:0], cur_client == C_MAP};

            rsp_push     <= pipe_valid[READ_LATENCY-1] && pipe_map[READ_LATENCY-1] && !map_kill;
            rsp_word     <= pipe_read[READ_LATENCY-1] ? io_dq_in : 32'd0;
            tr_rsp_valid <= pipe_valid[READ_LATENCY-1] && !pipe_map[READ_LATENCY-1];
            tr_rsp_data  <= io_dq_in;
        end
    end

    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
