// BCH sector codec

module onfi_bch #(
    parameter CHIEN_LANES = 1
) (
    input             clk,
    input             rst,

    input             enc_clear,
    input             enc_shift,
    input             enc_drain,
    input      [7:0]  enc_byte,
    output     [7:0]  enc_parity,
    output            enc_free,

    input             rd_start,
    input      [5:0]  rd_id,
    input             rd_valid,
    input      [7:0]  rd_byte,
    output            dec_busy,

    output            out_push,
    output     [31:0] out_word,
    input             out_full,

    output reg        evt_valid,
    input             evt_ready,
    output reg [5:0]  evt_id,
    output     [7:0]  evt_status
);

    /* verilator lint_off UNUSEDPARAM */
    `include "onfi_bch_tables.vh"
    /* verilator lint_on UNUSEDPARAM */

    // syndrome S(i) lives at buffer word 576 + i, i mod 64
    localparam [3:0] SYN_PAGE = 4'b1001;

    localparam [3:0] D_IDLE   = 4'd0,
                     D_STREAM = 4'd1,
                     D_ZCHK   = 4'd2,
                     D_CONV   = 4'd3,
                     D_EVEN   = 4'd4,
                     D_DELTA  = 4'd5,
                     D_DECIDE = 4'd6,
                     D_UPDATE = 4'd7,
                     D_NEXT   = 4'd8,
                     D_LOAD   = 4'd9,
                     D_CHIEN  = 4'd10,
                     D_FIXEND = 4'd11,
                     D_OUT    = 4'd12,
                     D_EVT    = 4'd13;

    reg  [3:0]   state;
    reg  [13:0]  cnt;
    reg  [5:0]   syn_index;
    reg  [1:0]   syn_valid;
    wire [5:0]   syn_read;
    reg  [6:0]   step;
    reg  [4:0]   idx;
    reg  [1:0]   phase;
    reg          nonzero;
    reg  [7:0]   low_byte;
    reg  [15:0]  out_low;
    reg  [13:0]  acc, gamma, temp;
    reg  [13:0]  lam_prev, b_prev, b_prev2;
    reg  [5:0]   half_k;
    reg          update_b;
    reg  [4:0]   degree;
    reg  [4:0]   remaining;
    reg          failed;
    reg  [7:0]   mask;
    reg          fix_pend, fix_hi;
    reg  [8:0]   fix_addr;
    reg  [7:0]   fix_mask;

    reg  [14*17-1:0] lam_ring, b_ring;
    wire [13:0]      lam_tap = lam_ring[13:0];
    wire [13:0]      b_tap   = b_ring[13:0];

    // remainder register, shared with the encoder
    wire       stream_shift = (state == D_STREAM) && rd_valid;
    wire       rotate       = (state == D_ZCHK) || ((state == D_CONV) && (step[1:0] == 2'd3));
    wire [7:0] top;

    onfi_bch_lfsr lfsr (
        .clk(clk),
        .clear(enc_clear || rd_start),
        .en(enc_shift || enc_drain || stream_shift || rotate),
        .nofb(enc_drain || rotate),
        .rot(rotate),
        .bottom(state == D_STREAM),
        .in_byte((state == D_STREAM) ? rd_byte : enc_byte),
        .top(top)
    );

    assign enc_parity = top;
    assign enc_free   = (state != D_STREAM) && (state != D_ZCHK) && (state != D_CONV);
    assign dec_busy   = (state != D_IDLE);

    // sector buffer and syndrome store
    reg         ram_we, ram_re;
    reg  [9:0]  ram_waddr, ram_raddr;
    reg  [15:0] ram_wdata;
    wire [15:0] ram_q;

    pc_ram_2p #(.ADDR_W(10), .DATA_W(16), .BE_W(1)) buffer (
        .wclk(clk), .we(ram_we), .wbe(1'b1), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(clk), .re(ram_re), .raddr(ram_raddr), .rdata(ram_q)
    );

    // Buffer reads reach the multiplier through a register, because the
    // block RAM's clock-to-output time leaves too little of the cycle.
    reg [13:0] ram_r;
    always @(posedge clk)
        ram_r <= ram_q[13:0];

    // shared multiplier
    wire [13:0] mul_a = ((state == D_CONV) || (state == D_EVEN) || ((state == D_UPDATE) && step[0])) ? acc : lam_tap;
    reg  [13:0] mul_b;
    always @(*) begin
        case (state)
            D_CONV:   mul_b = bch_conv_step(idx[3:0]);
            D_UPDATE: mul_b = step[0] ? b_prev : gamma;
            default:  mul_b = ram_r;
        endcase
    end

    wire [13:0] prod;

    onfi_gf_mul multiplier (.a(mul_a), .b(mul_b), .p(prod));

    // bit pair of the remainder evaluated at alpha^j, top pair first
    reg  [1:0] pair;
    always @(*) begin
        case (step[1:0])
            2'd0:    pair = top[7:6];
            2'd1:    pair = top[5:4];
            2'd2:    pair = top[3:2];
            default: pair = top[1:0];
        endcase
    end

    wire [13:0] conv_next = prod ^ {13'd0, pair[0]} ^ (bch_conv_pair(idx[3:0]) & {14{pair[1]}});

    // Chien search
    wire chien_run = (state == D_CHIEN);
    wire hit0, hit1;

    onfi_bch_chien #(.LANES(CHIEN_LANES)) chien (
        .clk(clk),
        .clear(state == D_NEXT),
        .load(state == D_LOAD),
        .load_index(idx),
        .load_value(lam_tap),
        .run(chien_run),
        .hit0(hit0),
        .hit1(hit1)
    );

    // Positions run from the last parity bit (bit 0 of byte 1051) towards
    // the first data bit while the counter runs down from the last step.
    // The counter is then the bit index from the first data bit, MSB
    // first, or with two lanes the index of a bit pair. The hits are
    // registered with their position to keep the search sum out of the
    // correction path, so a position is handled one cycle after it is
    // evaluated.
    localparam [13:0] LAST_STEP = (CHIEN_LANES == 2) ? 14'd4207 : 14'd8415;

    reg         hit0_q, hit1_q, found_q;
    reg  [13:0] pos_q;

    always @(posedge clk) begin
        hit0_q  <= hit0;
        hit1_q  <= hit1;
        found_q <= chien_run;
        pos_q   <= cnt;
    end

    wire        handle     = chien_run && found_q;
    wire [2:0]  bit_pos    = (CHIEN_LANES == 2) ? {~pos_q[1:0], 1'b0} : ~pos_q[2:0];
    wire [10:0] byte_pos   = (CHIEN_LANES == 2) ? pos_q[12:2] : pos_q[13:3];
    wire [4:0]  remaining_next = remaining - {4'd0, hit0_q} - {4'd0, hit1_q};
    wire [7:0]  mask_next  = mask | ({7'd0, hit0_q} << bit_pos) | ({6'd0, hit1_q, 1'b0} << bit_pos);
    wire        search_end = handle && ((remaining_next == 5'd0) || (pos_q == 14'd0));
    wire        byte_end   = handle && ((bit_pos == ((CHIEN_LANES == 2) ? 3'd6 : 3'd7)) || search_end);

    // corrected words leave two bytes per buffer read
    assign out_push   = (state == D_OUT) && (phase == 2'd2) && !out_full;
    assign out_word   = {ram_q, out_low};
    assign evt_status = failed ? 8'h80 : {3'd0, degree};

    // buffer ports
    always @(*) begin
        ram_we    = 1'b0;
        ram_waddr = {SYN_PAGE, idx, 1'b0};
        ram_wdata = {2'd0, prod};
        ram_re    = 1'b0;
        ram_raddr = {SYN_PAGE, 1'b0, idx};
        case (state)
            D_STREAM: begin
                ram_we    = rd_valid && !cnt[0] && cnt[10];
                ram_waddr = {1'b0, ~cnt[9:1]};
                ram_wdata = {rd_byte, low_byte};
            end
            D_CONV: begin
                ram_we    = (step == 7'd111);
                ram_waddr = {SYN_PAGE, 1'b0, idx[3:0], 1'b1};
                ram_wdata = {2'd0, conv_next};
            end
            D_EVEN: begin
                ram_we    = (step == 7'd3);
                ram_re    = (step == 7'd0);
            end
            D_DELTA: begin
                ram_re    = 1'b1;
                ram_raddr = {SYN_PAGE, syn_read};
            end
            D_CHIEN: begin
                ram_re    = byte_end;
                ram_raddr = {1'b0, byte_pos[9:1]};
            end
            D_OUT: begin
                ram_re    = (phase != 2'd2) || !out_full;
                ram_raddr = {1'b0, ~cnt[7:0], phase == 2'd1};
            end
            default: ;
        endcase
        if (fix_pend) begin
            ram_we    = 1'b1;
            ram_waddr = {1'b0, fix_addr};
            ram_wdata = ram_q ^ (fix_hi ? {fix_mask, 8'd0} : {8'd0, fix_mask});
        end
    end

    // decoder sequence
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state     <= D_IDLE;
            cnt       <= 14'd0;
            step      <= 7'd0;
            idx       <= 5'd0;
            phase     <= 2'd0;
            nonzero   <= 1'b0;
            half_k    <= 6'd0;
            update_b  <= 1'b0;
            degree    <= 5'd0;
            remaining <= 5'd0;
            failed    <= 1'b0;
            mask      <= 8'd0;
            fix_pend  <= 1'b0;
            fix_hi    <= 1'b0;
            fix_addr  <= 9'd0;
            fix_mask  <= 8'd0;
            evt_valid <= 1'b0;
            evt_id    <= 6'd0;
        end else begin
            fix_pend <= 1'b0;
            case (state)
                D_IDLE: begin
                    if (rd_start) begin
                        state  <= D_STREAM;
                        cnt    <= 14'h3FFF;
                        evt_id <= rd_id;
                    end
                end

                D_STREAM: begin
                    if (rd_valid) begin
                        cnt <= cnt - 14'd1;
                        if (cnt[10:0] == ~11'd1051) begin
                            state   <= D_ZCHK;
                            cnt     <= 14'd27;
                            nonzero <= 1'b0;
                        end
                    end
                end

                // rotate the remainder once round and test it for zero
                D_ZCHK: begin
                    cnt     <= cnt - 14'd1;
                    nonzero <= nonzero || (top != 8'd0);
                    if (cnt == 14'd0) begin
                        cnt    <= 14'd255;
                        degree <= 5'd0;
                        failed <= 1'b0;
                        idx    <= 5'd0;
                        step   <= 7'd0;
                        phase  <= 2'd0;
                        state  <= (nonzero || (top != 8'd0)) ? D_CONV : D_OUT;
                    end
                end

                // one odd syndrome per revolution of the remainder
                D_CONV: begin
                    step <= step + 7'd1;
                    if (step == 7'd111) begin
                        step <= 7'd0;
                        idx  <= idx + 5'd1;
                        if (idx == 5'd15) begin
                            idx   <= 5'd1;
                            state <= D_EVEN;
                        end
                    end
                end

                // S(2m) = S(m)^2: read, wait, hold, write
                D_EVEN: begin
                    step <= step + 7'd1;
                    if (step == 7'd3) begin
                        step <= 7'd0;
                        idx  <= idx + 5'd1;
                        if (idx == 5'd16) begin
                            state  <= D_DELTA;
                            idx    <= 5'd0;
                            half_k <= 6'd0;
                        end
                    end
                end

                // discrepancy, two steps behind the syndrome reads
                D_DELTA: begin
                    step <= step + 7'd1;
                    if (step == 7'd18)
                        state <= D_DECIDE;
                end

                D_DECIDE: begin
                    update_b <= (acc != 14'd0) && !half_k[5];
                    step     <= 7'd0;
                    state    <= D_UPDATE;
                end

                D_UPDATE: begin
                    step <= step + 7'd1;
                    if (step == 7'd33)
                        state <= D_NEXT;
                end

                // k becomes -k or k + 2, kept halved: -u is ~u + 1
                D_NEXT: begin
                    half_k <= (update_b ? ~half_k : half_k) + 6'd1;
                    step   <= 7'd0;
                    idx    <= idx + 5'd1;
                    state  <= D_DELTA;
                    if (idx[3:0] == 4'd15) begin
                        idx    <= 5'd0;
                        degree <= 5'd0;
                        state  <= D_LOAD;
                    end
                end

                // copy the locator into the search terms and find its degree
                D_LOAD: begin
                    idx <= idx + 5'd1;
                    if (lam_tap != 14'd0)
                        degree <= idx;
                    if (idx == 5'd16) begin
                        cnt       <= LAST_STEP;
                        mask      <= 8'd0;
                        remaining <= (lam_tap != 14'd0) ? 5'd16 : degree;
                        if (degree == 5'd0 && lam_tap == 14'd0) begin
                            failed <= 1'b1;
                            phase  <= 2'd0;
                            state  <= D_OUT;
                        end else begin
                            state  <= D_CHIEN;
                        end
                    end
                end

                D_CHIEN: begin
                    cnt <= cnt - 14'd1;
                    if (handle) begin
                        remaining <= remaining_next;
                        mask  <= byte_end ? 8'd0 : mask_next;
                    end
                    if (byte_end && mask_next != 8'd0 && byte_pos < 11'd1024) begin
                        fix_pend <= 1'b1;
                        fix_addr <= byte_pos[9:1];
                        fix_hi   <= byte_pos[0];
                        fix_mask <= mask_next;
                    end
                    if (search_end) begin
                        failed <= (remaining_next != 5'd0);
                        state  <= D_FIXEND;
                    end
                end

                D_FIXEND: begin
                    cnt   <= 14'd255;
                    phase <= 2'd0;
                    state <= D_OUT;
                end

                // two buffer reads per word, the next word's first read
                // overlapping the push
                D_OUT: begin
                    case (phase)
                        2'd0: phase <= 2'd1;
                        2'd1: begin
                            cnt   <= cnt - 14'd1;
                            phase <= 2'd2;
                        end
                        default: begin
                            if (!out_full) begin
                                phase <= 2'd1;
                                if (cnt[8]) begin
                                    state     <= D_EVT;
                                    evt_valid <= 1'b1;
                                end
                            end
                        end
                    endcase
                end

                D_EVT: begin
                    if (evt_ready) begin
                        evt_valid <= 1'b0;
                        state     <= D_IDLE;
                    end
                end

                default: state <= D_IDLE;
            endcase
        end
    end

    // locator and correction rings, rotated one coefficient a step
    wire ring_init = (state == D_EVEN);
    wire lam_shift = ((state == D_DELTA) && (step[6:1] != 6'd0)) || ((state == D_UPDATE) && step[0]) || (state == D_LOAD);
    wire b_shift   = (state == D_UPDATE) && step[0];
    wire [13:0] lam_in = (state == D_UPDATE) ? (temp ^ prod) : lam_tap;
    wire [13:0] b_in   = update_b ? lam_prev : b_prev2;

    always @(posedge clk) begin
        if (ring_init)
            lam_ring <= {{14*16{1'b0}}, 14'd1};
        else if (lam_shift)
            lam_ring <= {lam_in, lam_ring[14*17-1:14]};
    end

    always @(posedge clk) begin
        if (ring_init)
            b_ring <= {{14*16{1'b0}}, 14'd1};
        else if (b_shift)
            b_ring <= {b_in, b_ring[14*17-1:14]};
    end

    always @(posedge clk) begin
        if (state == D_DECIDE) begin
            lam_prev <= 14'd0;
            b_prev   <= 14'd0;
            b_prev2  <= 14'd0;
        end else if (b_shift) begin
            lam_prev <= lam_tap;
            b_prev2  <= b_prev;
            b_prev   <= b_tap;
        end
    end

    // accumulator: syndrome during conversion, S(m) while squaring,
    // discrepancy during the rounds
    wire acc_clear = (state == D_ZCHK) || ((state == D_CONV) && (step == 7'd111))
                  || ((state == D_DELTA) && (step == 7'd0));
    wire acc_add   = (state == D_DELTA) && (step[6:1] != 6'd0) && syn_valid[1];

    // syndrome read index of the discrepancy, from 2r+1 down for round r,
    // and whether it is 1 or more
    assign syn_read = (step == 7'd0) ? {1'b0, idx[3:0], 1'b1} : syn_index;

    always @(posedge clk) begin
        syn_index <= syn_read - 6'd1;
        syn_valid <= {syn_valid[0], !syn_read[5] && (syn_read != 6'd0)};
    end

    always @(posedge clk) begin
        if (acc_clear)
            acc <= 14'd0;
        else if (state == D_CONV)
            acc <= conv_next;
        else if ((state == D_EVEN) && (step == 7'd2))
            acc <= ram_r;
        else if (acc_add)
            acc <= acc ^ prod;
    end

    always @(posedge clk) begin
        if (ring_init)
            gamma <= 14'd1;
        else if ((state == D_NEXT) && update_b)
            gamma <= acc;
    end

    always @(posedge clk) begin
        if ((state == D_UPDATE) && !step[0])
            temp <= prod;
    end

    always @(posedge clk) begin
        if ((state == D_STREAM) && rd_valid && cnt[0])
            low_byte <= rd_byte;
    end

    always @(posedge clk) begin
        if ((state == D_OUT) && (phase == 2'd1))
            out_low <= ram_q;
    end

endmodule
