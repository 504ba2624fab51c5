// ONFI command sequencer

module onfi_sequencer #(
    parameter CAPTURE_DELAY = 3,
    parameter POLL_GAP      = 64,
    parameter POR_WAIT      = 12500
) (
    input             clk,
    input             rst,

    // command queue head, or the entry behind it while cmd_skip is set
    input             cmd_valid,
    input             cmd_next_valid,
    output reg        cmd_skip,
    input      [1:0]  cmd_op,
    input             cmd_ce,
    input      [9:0]  cmd_block,
    input      [5:0]  cmd_page,
    input      [2:0]  cmd_sector,
    input             cmd_cache,
    input             cmd_pad,
    input      [63:0] cmd_spare,
    input      [5:0]  cmd_id,
    output            cmd_pop,

    // line data, four bytes a word
    input             wd_valid,
    input      [31:0] wd_word,
    output            wd_pop,

    // events: {read, kind, id[5:0], status[7:0]}
    output            evt_push,
    output     [15:0] evt_word,
    input             evt_full,

    // codec
    output            enc_clear,
    output            enc_shift,
    output            enc_drain,
    output     [7:0]  enc_byte,
    input      [7:0]  enc_parity,
    input             enc_free,
    output reg        rd_start,
    output     [5:0]  rd_id,
    output            rd_valid,
    output     [7:0]  rd_byte,
    input             dec_busy,
    input             dec_evt_valid,
    output            dec_evt_ready,
    input      [5:0]  dec_evt_id,
    input      [7:0]  dec_evt_status,

    input             need_ffh,
    output reg        ffh_done,
    output reg        chan_ready,

    // pin layer, one flash_clk cycle per strobe
    /* verilator lint_off PROCASSINIT */
    output reg [1:0]  io_ce_n = 2'b11,
    /* verilator lint_on PROCASSINIT */
    output reg        io_cle,
    output reg        io_ale,
    output reg        io_we,
    output reg        io_re,
    output reg [7:0]  io_dq_out,
    output reg        io_dq_oe,
    input      [7:0]  io_dq_in,
    input      [1:0]  io_rb_n
);

    // ONFI SDR mode 5 waits in 20 ns cycles, each with margin
    localparam [6:0] T_ADL = 7'd10;
    localparam [6:0] T_WB  = 7'd6;
    localparam [6:0] T_WHR = 7'd6;
    localparam [6:0] T_RHW = 7'd6;
    localparam [6:0] T_RR  = 7'd2;

    localparam [1:0] OP_PROGRAM = 2'd0,
                     OP_READ    = 2'd1,
                     OP_ERASE   = 2'd2;

    localparam [4:0] S_INIT     = 5'd0,
                     S_IDLE     = 5'd1,
                     S_P_SEL    = 5'd2,
                     S_P_CMD1   = 5'd3,
                     S_P_CMD2   = 5'd4,
                     S_P_WHR    = 5'd5,
                     S_P_RE     = 5'd6,
                     S_P_CAP    = 5'd7,
                     S_P_PREV   = 5'd8,
                     S_P_LAST   = 5'd9,
                     S_P_RHW    = 5'd10,
                     S_DISPATCH = 5'd11,
                     S_CMD1     = 5'd12,
                     S_CMD2     = 5'd13,
                     S_ADR1     = 5'd14,
                     S_ADR2     = 5'd15,
                     S_WAIT     = 5'd16,
                     S_RB       = 5'd17,
                     S_WDATA    = 5'd18,
                     S_DEC      = 5'd19,
                     S_RDATA    = 5'd20,
                     S_END      = 5'd21,
                     S_PEEK     = 5'd22;

    localparam [2:0] U_CMD   = 3'd0,
                     U_ADDR  = 3'd1,
                     U_WAIT  = 3'd2,
                     U_RB    = 3'd3,
                     U_WDATA = 3'd4,
                     U_DEC   = 3'd5,
                     U_RDATA = 3'd6,
                     U_END   = 3'd7;

    reg  [4:0]  state;
    reg  [3:0]  pc;
    reg         plane;
    reg         die;
    reg  [6:0]  timer;
    reg  [10:0] offset;
    reg  [1:0]  sector;
    reg         tail;
    reg         started;
    reg  [2:0]  addr_index;
    reg  [1:0]  init_step;
    reg         por_done;
    reg         poll_reset;
    reg         poll_die;
    reg         poll_for_cmd;
    reg         poll_other;
    reg         ready_seen;
    reg         re_data;
    reg  [3:0]  status;
    reg         peek_due;
    reg         blocked;
    reg         mid_poll;
    reg         head_ce;
    reg  [1:0]  head_op;

    // dies' unreported programs and erases
    reg  [1:0]  prev_v, last_v;
    reg  [5:0]  prev_id0, prev_id1, last_id0, last_id1;

    wire [1:0] rb_ready;

    pc_sync #(.WIDTH(2)) sync_rb (.clk(clk), .rst(rst), .d(io_rb_n), .q(rb_ready));

    // capture pipes for status and sector bytes
    reg [CAPTURE_DELAY-1:0] cap_status, cap_data;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cap_status <= {CAPTURE_DELAY{1'b0}};
            cap_data   <= {CAPTURE_DELAY{1'b0}};
        end else begin
            cap_status <= {cap_status[CAPTURE_DELAY-2:0], io_re && !re_data};
            cap_data   <= {cap_data[CAPTURE_DELAY-2:0], io_re && re_data};
        end
    end

    assign rd_valid = cap_data[CAPTURE_DELAY-1];
    assign rd_byte  = io_dq_in;
    assign rd_id    = cmd_id;

    // script of the current operation
    reg  [2:0] uop;
    reg  [7:0] uop_cmd;
    reg  [6:0] uop_wait;
    reg        uop_short;
    always @(*) begin
        uop       = U_END;
        uop_cmd   = 8'h00;
        uop_wait  = T_WB;
        uop_short = 1'b0;
        case (cmd_op)
            OP_PROGRAM: case (pc)
                4'd0: begin uop = U_CMD; uop_cmd = plane ? 8'h81 : 8'h80; end
                4'd1: uop = U_ADDR;
                4'd2: begin uop = U_WAIT; uop_wait = T_ADL; end
                4'd3: uop = U_WDATA;
                4'd4: begin uop = U_CMD; uop_cmd = !plane ? 8'h11 : cmd_cache ? 8'h15 : 8'h10; end
                4'd5: uop = U_WAIT;
                4'd6: uop = plane ? U_END : U_RB;
                default: uop = U_END;
            endcase
            OP_READ: case (pc)
                4'd0: begin uop = U_CMD; uop_cmd = 8'h00; end
                4'd1: uop = U_ADDR;
                4'd2: begin uop = U_CMD; uop_cmd = 8'h30; end
                4'd3: uop = U_WAIT;
                4'd4: uop = U_RB;
                4'd5: uop = U_DEC;
                4'd6: begin uop = U_WAIT; uop_wait = T_RR; end
                4'd7: uop = U_RDATA;
                4'd8: begin uop = U_WAIT; uop_wait = T_RHW; end
                default: uop = U_END;
            endcase
            default: case (pc)
                4'd0: begin uop = U_CMD; uop_cmd = 8'h60; end
                4'd1: begin uop = U_ADDR; uop_short = 1'b1; end
                4'd2: begin uop = U_CMD; uop_cmd = plane ? 8'hD0 : 8'hD1; end
                4'd3: uop = U_WAIT;
                4'd4: uop = plane ? U_END : U_RB;
                default: uop = U_END;
            endcase
        endcase
    end

    // address cycles: two column bytes, then the row {block, plane, page}
    wire        row_plane = (cmd_op == OP_READ) ? cmd_sector[2] : plane;
    wire [1:0]  col_sector = (cmd_op == OP_READ) ? cmd_sector[1:0] : 2'd0;
    reg  [7:0]  addr_byte;
    always @(*) begin
        case (addr_index)
            // column 1052 * sector, low byte
            3'd0: case (col_sector)
                2'd0:    addr_byte = 8'h00;
                2'd1:    addr_byte = 8'h1C;
                2'd2:    addr_byte = 8'h38;
                default: addr_byte = 8'h54;
            endcase
            3'd1:    addr_byte = {4'd0, col_sector, 2'd0};
            3'd2:    addr_byte = {cmd_block[0], row_plane, cmd_page};
            3'd3:    addr_byte = cmd_block[8:1];
            default: addr_byte = {7'd0, cmd_block[9]};
        endcase
    end

    // page bytes: data, parity, then spare words and 0xFF
    wire       in_parity = offset[10];
    wire       in_data   = !tail && !in_parity;
    reg  [7:0] data_byte;
    always @(*) begin
        case (offset[1:0])
            2'd0: data_byte = wd_word[7:0];
            2'd1: data_byte = wd_word[15:8];
            2'd2: data_byte = wd_word[23:16];
            default: data_byte = wd_word[31:24];
        endcase
    end

    wire [7:0] spare_byte = cmd_spare[8*offset[2:0] +: 8];
    wire       byte_ready = !in_data || cmd_pad || wd_valid;
    wire       emit       = (state == S_WDATA) && started && byte_ready;

    // the remainder follows each byte in the cycle it is sent
    assign enc_byte  = cmd_pad ? 8'd0 : data_byte;
    assign enc_shift = emit && in_data;
    assign enc_drain = emit && !tail && in_parity;
    assign enc_clear = ((state == S_WDATA) && !started && enc_free) || (enc_drain && offset == 11'd1051);
    assign wd_pop    = emit && in_data && !cmd_pad && (offset[1:0] == 2'd3);

    reg [7:0] page_byte;
    always @(*) begin
        if (tail)
            page_byte = offset[3] ? 8'hFF : spare_byte;
        else if (in_parity)
            page_byte = enc_parity;
        else
            page_byte = enc_byte;
    end

    // event queue: sequencer reports first, decoder completions after
    reg        seq_push;
    reg [5:0]  seq_id;
    reg        seq_kind;
    reg        seq_fail;

    assign evt_push      = seq_push || (dec_evt_valid && !evt_full);
    assign evt_word      = seq_push ? {1'b0, seq_kind, seq_id, 7'd0, seq_fail}
                                    : {1'b1, 1'b1, dec_evt_id, dec_evt_status};
    assign dec_evt_ready = !seq_push && !evt_full;

    // status bits
    wire st_ready  = status[3];
    wire st_aready = status[2];
    wire need_ardy = (cmd_op != OP_PROGRAM);
    wire pend0     = prev_v[0] || last_v[0];
    wire pend1     = prev_v[1] || last_v[1];
    wire cand0     = pend0 && rb_ready[0];
    wire cand1     = pend1 && rb_ready[1];
    wire cand_other = die ? cand0 : cand1;

    // An erase for the other die goes ahead of the head, because it holds
    // the bus for a microsecond and its die for tBERS. Any other command for
    // the other die goes ahead only of a head whose die is busy, and never
    // ahead of a head of its own kind, so programs keep the order of their
    // write data and reads the order of their ids.
    wire next_first = (cmd_ce != head_ce) &&
                      ((cmd_op == OP_ERASE) || (blocked && (cmd_op != head_op || head_op == OP_ERASE)));

    // the command polled for is not ready: try the entry behind it, or give
    // the entry tried back to the head
    wire give_way  = cmd_skip || (!blocked && cmd_next_valid);

    always @(*) begin
        seq_push = 1'b0;
        seq_kind = 1'b1;
        seq_id   = 6'd0;
        seq_fail = 1'b0;
        case (state)
            S_P_PREV: begin
                seq_push = !evt_full && st_ready && prev_v[poll_die];
                seq_id   = poll_die ? prev_id1 : prev_id0;
                seq_fail = status[1];
            end
            S_P_LAST: begin
                seq_push = !evt_full && st_aready && last_v[poll_die];
                seq_id   = poll_die ? last_id1 : last_id0;
                seq_fail = status[0];
            end
            S_END: begin
                seq_push = !evt_full && plane && (cmd_op == OP_PROGRAM);
                seq_kind = 1'b0;
                seq_id   = cmd_id;
            end
            default: ;
        endcase
    end

    wire end_done = (state == S_END) && (plane || cmd_op == OP_READ)
                 && (!(plane && cmd_op == OP_PROGRAM) || !evt_full);

    assign cmd_pop = end_done;

    // CE# is kept through a reset and raised in the first cycle after it,
    // because a request cleared by the reset itself, at any moment, could
    // reach the pins one cycle after the last strobe.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_INIT;
            pc           <= 4'd0;
            plane        <= 1'b0;
            die          <= 1'b0;
            timer        <= 7'd8;
            offset       <= 11'd0;
            sector       <= 2'd0;
            tail         <= 1'b0;
            started      <= 1'b0;
            addr_index   <= 3'd0;
            init_step    <= 2'd0;
            por_done     <= 1'b0;
            poll_reset   <= 1'b0;
            ffh_done     <= 1'b0;
            poll_die     <= 1'b0;
            poll_for_cmd <= 1'b0;
            poll_other   <= 1'b0;
            ready_seen   <= 1'b0;
            status       <= 4'd0;
            cmd_skip     <= 1'b0;
            peek_due     <= 1'b1;
            blocked      <= 1'b0;
            mid_poll     <= 1'b0;
            head_ce      <= 1'b0;
            head_op      <= 2'd0;
            prev_v       <= 2'b00;
            last_v       <= 2'b00;
            prev_id0     <= 6'd0;
            prev_id1     <= 6'd0;
            last_id0     <= 6'd0;
            last_id1     <= 6'd0;
            chan_ready   <= 1'b0;
            re_data      <= 1'b0;
            rd_start     <= 1'b0;
            io_cle       <= 1'b0;
            io_ale       <= 1'b0;
            io_we        <= 1'b0;
            io_re        <= 1'b0;
            io_dq_out    <= 8'd0;
            io_dq_oe     <= 1'b0;
        end else begin
            rd_start  <= 1'b0;
            re_data   <= 1'b0;
            io_cle    <= 1'b0;
            io_ale    <= 1'b0;
            io_we     <= 1'b0;
            io_re     <= 1'b0;
            io_dq_oe  <= 1'b0;
            if (timer != 7'd0)
                timer <= timer - 7'd1;

            // keep RDY, ARDY, FAILC and FAIL
            if (cap_status[CAPTURE_DELAY-1])
                status <= {io_dq_in[6:5], io_dq_in[1:0]};

            case (state)
                // after a core reset each die gets FFh once its array is idle,
                // then both dies' status is read
                S_INIT: begin
                    if (init_step == 2'd0)
                        io_ce_n <= 2'b11;
                    if (timer == 7'd0) begin
                        if (init_step == 2'd0 && !need_ffh) begin
                            init_step <= 2'd2;
                        end else begin
                            poll_die     <= init_step[0];
                            poll_reset   <= !init_step[1];
                            poll_for_cmd <= 1'b0;
                            state        <= S_P_SEL;
                        end
                    end
                end

                S_IDLE: begin
                    io_ce_n <= 2'b11;
                    if (cmd_valid && !cmd_skip && cmd_next_valid && peek_due) begin
                        cmd_skip <= 1'b1;
                        head_ce  <= cmd_ce;
                        head_op  <= cmd_op;
                        peek_due <= 1'b0;
                        state    <= S_PEEK;
                    end else if (cmd_valid) begin
                        // read a report the other die owes first, so that the
                        // end of its erase is not seen only after this command
                        die          <= cmd_ce;
                        poll_die     <= cmd_ce ? !cand0 : cand1;
                        poll_for_cmd <= 1'b1;
                        poll_other   <= cmd_ce ? cand0 : cand1;
                        timer        <= 7'd0;
                        pc           <= 4'd0;
                        plane        <= 1'b0;
                        state        <= S_P_SEL;
                    end else if (timer == 7'd0 && (cand0 || cand1)) begin
                        poll_die     <= cand1 && (!cand0 || !poll_die);
                        poll_for_cmd <= 1'b0;
                        state        <= S_P_SEL;
                    end
                end

                // run the entry behind the head first, or the head
                S_PEEK: begin
                    cmd_skip <= next_first;
                    state    <= S_IDLE;
                end

                // status poll of poll_die
                // a die is polled only while R/B# is high, so no ready edge
                // falls inside the status read
                S_P_SEL: begin
                    io_ce_n <= poll_die ? 2'b01 : 2'b10;

                    // count the power-up wait in eights of cycles with the
                    // address and byte counters, idle until then
                    if (poll_reset && !por_done && rb_ready == 2'b11) begin
                        addr_index <= {addr_index[2] ^ (addr_index[1] & addr_index[0]),
                                       addr_index[1] ^ addr_index[0], ~addr_index[0]};
                        if (addr_index == 3'd7)
                            offset <= offset + 11'd1;
                        if (offset == POR_WAIT[13:3])
                            por_done <= 1'b1;
                    end

                    if (timer == 7'd0 && (!poll_reset || por_done)) begin
                        if (rb_ready[poll_die]) begin
                            state <= S_P_CMD1;
                        end else if (poll_for_cmd && poll_die == die && give_way) begin
                            cmd_skip <= 1'b0;
                            blocked  <= 1'b1;
                            peek_due <= !cmd_skip;
                            state    <= S_IDLE;
                        end else if (poll_for_cmd && (poll_die ? cand0 : cand1))
                            poll_die <= !poll_die;
                        else if (poll_for_cmd && poll_die != die)
                            poll_die <= die;
                    end
                end

                S_P_CMD1: begin
                    io_cle    <= 1'b1;
                    io_dq_out <= poll_reset ? 8'hFF : 8'h70;
                    io_dq_oe  <= 1'b1;
                    state     <= S_P_CMD2;
                end

                S_P_CMD2: begin
                    io_cle   <= 1'b1;
                    io_we    <= 1'b1;
                    io_dq_oe <= 1'b1;
                    timer    <= poll_reset ? T_WB : T_WHR;
                    state    <= poll_reset ? S_P_RHW : S_P_WHR;
                end

                S_P_WHR: if (timer == 7'd0) begin
                    io_re <= 1'b1;
                    state <= S_P_RE;
                end

                S_P_RE: state <= S_P_CAP;

                S_P_CAP: if (cap_status[CAPTURE_DELAY-1]) state <= S_P_PREV;

                S_P_PREV: begin
                    if (!(st_ready && prev_v[poll_die]) || !evt_full) begin
                        if (st_ready) prev_v[poll_die] <= 1'b0;
                        state <= S_P_LAST;
                    end
                end

                S_P_LAST: begin
                    if (!(st_aready && last_v[poll_die]) || !evt_full) begin
                        if (st_aready) last_v[poll_die] <= 1'b0;
                        ready_seen <= need_ardy ? st_aready : st_ready;
                        timer      <= T_RHW;
                        state      <= S_P_RHW;
                    end
                end

                S_P_RHW: if (timer == 7'd0) begin
                    if (!chan_ready) begin
                        init_step <= {init_step[1] ^ init_step[0], ~init_step[0]};
                        if (init_step == 2'd1)
                            ffh_done <= 1'b1;
                        if (init_step == 2'd3) begin
                            chan_ready <= 1'b1;
                            state      <= S_IDLE;
                        end else begin
                            state      <= S_INIT;
                        end
                    end else if (!poll_for_cmd) begin
                        timer <= POLL_GAP[6:0];
                        state <= S_IDLE;
                    end else if (mid_poll || (poll_die == die && ready_seen)) begin
                        mid_poll <= 1'b0;
                        io_ce_n  <= die ? 2'b01 : 2'b10;
                        state    <= S_DISPATCH;
                    end else if (poll_die == die && give_way) begin
                        cmd_skip <= 1'b0;
                        blocked  <= 1'b1;
                        peek_due <= !cmd_skip;
                        state    <= S_IDLE;
                    end else begin
                        // poll the other die in between when it owes a
                        // report, and the command's die right after it
                        poll_other <= !poll_other;
                        poll_die   <= (!poll_other && cand_other) ? !die : die;
                        timer      <= (poll_die == die) ? POLL_GAP[6:0] : 7'd0;
                        state      <= S_P_SEL;
                    end
                end

                // next step of the operation
                S_DISPATCH: begin
                    case (uop)
                        U_CMD:   state <= S_CMD1;
                        U_ADDR: begin
                            addr_index <= uop_short ? 3'd2 : 3'd0;
                            state      <= S_ADR1;
                        end
                        U_WAIT: begin
                            timer <= uop_wait;
                            state <= S_WAIT;
                        end
                        U_RB:    state <= S_RB;
                        U_WDATA: begin
                            offset  <= 11'd0;
                            sector  <= 2'd0;
                            tail    <= 1'b0;
                            started <= 1'b0;
                            state   <= S_WDATA;
                        end
                        U_DEC:   state <= S_DEC;
                        U_RDATA: begin
                            offset <= 11'd0;
                            state  <= S_RDATA;
                        end
                        default: state <= S_END;
                    endcase
                end

                S_CMD1: begin
                    io_cle    <= 1'b1;
                    io_dq_out <= uop_cmd;
                    io_dq_oe  <= 1'b1;
                    state     <= S_CMD2;
                end

                S_CMD2: begin
                    io_cle   <= 1'b1;
                    io_we    <= 1'b1;
                    io_dq_oe <= 1'b1;
                    pc       <= pc + 4'd1;
                    state    <= S_DISPATCH;
                end

                S_ADR1: begin
                    io_ale    <= 1'b1;
                    io_dq_oe  <= 1'b1;
                    io_dq_out <= addr_byte;
                    state     <= S_ADR2;
                end

                S_ADR2: begin
                    io_ale     <= 1'b1;
                    io_dq_oe   <= 1'b1;
                    io_we      <= 1'b1;
                    io_dq_out  <= addr_byte;
                    addr_index <= {addr_index[2] ^ (addr_index[1] & addr_index[0]),
                                   addr_index[1] ^ addr_index[0], ~addr_index[0]};
                    if (addr_index == 3'd4) begin
                        pc    <= pc + 4'd1;
                        state <= S_DISPATCH;
                    end
                end

                S_WAIT: if (timer == 7'd0) begin
                    pc    <= pc + 4'd1;
                    state <= S_DISPATCH;
                end

                S_RB: if (rb_ready[die]) begin
                    pc    <= pc + 4'd1;
                    state <= S_DISPATCH;
                end

                // page data; the remainder is cleared before each sector
                S_WDATA: begin
                    io_dq_oe <= 1'b1;
                    if (!started) begin
                        started <= enc_free;
                    end else if (byte_ready) begin
                        io_we     <= 1'b1;
                        io_dq_out <= page_byte;
                        offset    <= offset + 11'd1;
                        if (tail) begin
                            if (offset == 11'd15) begin
                                pc    <= pc + 4'd1;
                                state <= S_DISPATCH;
                            end
                        end else if (offset == 11'd1051) begin
                            offset    <= 11'd0;
                            sector    <= {sector[1] ^ sector[0], ~sector[0]};
                            tail      <= (sector == 2'd3);
                        end
                    end
                end

                S_DEC: if (!dec_busy) begin
                    rd_start <= 1'b1;
                    pc       <= pc + 4'd1;
                    state    <= S_DISPATCH;
                end

                S_RDATA: begin
                    io_re   <= 1'b1;
                    re_data <= 1'b1;
                    offset  <= offset + 11'd1;
                    if (offset == 11'd1051) begin
                        pc    <= pc + 4'd1;
                        state <= S_DISPATCH;
                    end
                end

                // second plane, or the operation is with the die
                S_END: begin
                    if (!plane && cmd_op != OP_READ) begin
                        // between the planes of a program, read a report the
                        // other die owes, which would wait a whole line else
                        plane    <= 1'b1;
                        pc       <= 4'd0;
                        mid_poll <= (cmd_op == OP_PROGRAM) && cand_other;
                        poll_die <= !die;
                        state    <= ((cmd_op == OP_PROGRAM) && cand_other) ? S_P_SEL : S_DISPATCH;
                    end else if (end_done) begin
                        cmd_skip <= 1'b0;
                        if (!cmd_skip) begin
                            peek_due <= 1'b1;
                            blocked  <= 1'b0;
                        end
                        if (cmd_op != OP_READ) begin
                            prev_v[die] <= last_v[die];
                            last_v[die] <= 1'b1;
                            if (die) begin
                                prev_id1 <= last_id1;
                                last_id1 <= cmd_id;
                            end else begin
                                prev_id0 <= last_id0;
                                last_id0 <= cmd_id;
                            end
                        end
                        timer   <= POLL_GAP[6:0];
                        state   <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule
