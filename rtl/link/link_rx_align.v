// Host link receive training and lane alignment

module link_rx_align #(
    parameter HALF_UI_TAPS   = 40,
    parameter MIN_EYE_TAPS   = 16,
    parameter SETTLE_CYCLES  = 8,
    parameter OBSERVE_CYCLES = 64,
    parameter MIN_MATCHES    = 16,
    parameter VERIFY_CYCLES  = 128,
    parameter MIN_VERIFY     = 32
) (
    input             clk,
    input             rst,
    input      [31:0] lanes,

    output reg [7:0]  delay_loadn,
    output reg [7:0]  delay_move,
    output     [7:0]  delay_direction,

    output reg        aligned,
    output reg [31:0] word,
    output reg        word_ones,
    output reg        word_zeros,
    output reg        pattern
);

    localparam LAST_TAP = 7'd127;

    // the match count of a lane is four bits wide, so MIN_MATCHES is at most 16
    localparam LAST_MATCH = MIN_MATCHES - 1;

    // the state timer ends a state when one of its bits first rises, so the
    // settle, observe and verify lengths are powers of two (plus one cycle)
    localparam SETTLE_BIT  = $clog2(SETTLE_CYCLES);
    localparam OBSERVE_BIT = $clog2(OBSERVE_CYCLES);
    localparam VERIFY_BIT  = $clog2(VERIFY_CYCLES);

    localparam ST_LOAD         = 4'd0;
    localparam ST_SETTLE       = 4'd1;
    localparam ST_OBSERVE      = 4'd2;
    localparam ST_RECORD       = 4'd3;
    localparam ST_MOVE_HIGH    = 4'd4;
    localparam ST_MOVE_LOW     = 4'd5;
    localparam ST_CENTER       = 4'd6;
    localparam ST_ZERO         = 4'd14;
    localparam ST_STEP_HIGH    = 4'd7;
    localparam ST_STEP_LOW     = 4'd8;
    localparam ST_PHASE_SETTLE = 4'd9;
    localparam ST_PHASE        = 4'd10;
    localparam ST_DESKEW       = 4'd11;
    localparam ST_VERIFY       = 4'd12;
    localparam ST_DONE         = 4'd13;

    reg [3:0] state;
    reg [7:0] timer;
    reg [6:0] tap;
    reg [6:0] steps_left;
    reg       eye_wide;
    reg [2:0] step_lane;
    reg [2:0] candidate;
    reg       parity;
    reg       tap_last, lane_last, candidate_last, steps_done, verify_enough;
    reg       timer_low;

    // every tap sweep only ever increases the delay
    assign delay_direction = 8'h00;

    // release this block from a reset register of its own
    wire block_rst;

    pc_block_reset local_reset (.clk(clk), .rst(rst), .block_rst(block_rst));

    // per-lane status gathered by the generate block
    wire [7:0]  lane_ok;
    wire [7:0]  lane_hit;
    wire [23:0] lane_phase;
    wire [7:0]  lane_in_arc;
    wire [7:0]  lane_at_start;
    wire [31:0] deskewed;

    wire clear_observe = (state == ST_SETTLE || state == ST_PHASE_SETTLE);
    wire observing     = (state == ST_OBSERVE || state == ST_PHASE);
    // judge each candidate over two cycles, registering the verdict
    reg  arc_found;
    reg  lanes_clean;
    wire take_arc      = (state == ST_DESKEW) && timer[0] && arc_found && lanes_clean;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            arc_found   <= 1'b0;
            lanes_clean <= 1'b0;
        end else begin
            arc_found   <= (&lane_in_arc) && (|lane_at_start);
            lanes_clean <= &lane_ok;
        end
    end

    // per-lane run state, read one lane per cycle and written back two
    // cycles later so the arithmetic has a whole cycle
    wire [2:0]  visit = (state == ST_CENTER) ? step_lane : timer[2:0];
    wire [34:0] run_state;
    reg  [34:0] read_state;
    reg         read_ok;
    reg  [2:0]  read_phase;
    reg  [2:0]  read_lane;
    reg         read_valid;
    reg  [34:0] write_state;
    reg  [2:0]  write_lane;
    reg         write_valid;

    pc_ram_lut #(.ADDR_W(3), .DATA_W(35)) runs (
        .wclk(clk), .we(write_valid), .waddr(write_lane),
        .wdata(write_state), .raddr(visit), .rdata(run_state)
    );

    // the best run ends at the last tap when best_last is set; the run's
    // end tap itself is not needed for the centre
    wire       run_valid   = read_state[34];
    wire [2:0] run_phase   = read_state[33:31];
    wire [6:0] run_start   = read_state[30:24];
    wire [7:0] run_length  = read_state[23:16];
    wire [6:0] best_start  = read_state[15:9];
    wire [7:0] best_length = read_state[8:1];
    wire       best_last   = read_state[0];

    // extend the run of clean taps with one phase, keep the longest; the
    // state read at tap zero is left over from the last sweep and ignored
    wire       first_tap  = (tap == 7'd0);
    wire       extend     = read_ok && run_valid && !first_tap && (read_phase == run_phase);
    wire [7:0] new_length = extend ? run_length + 8'd1 : (read_ok ? 8'd1 : 8'd0);
    wire [6:0] new_start  = extend ? run_start : tap;

    reg        next_ok;
    reg  [2:0] next_phase;
    reg  [6:0] next_start;
    reg  [7:0] next_length;
    reg  [6:0] held_start;
    reg  [7:0] held_length;
    reg        held_last;
    reg        next_first;
    reg  [2:0] next_lane;
    reg        next_valid;
    wire       new_best = next_first || (next_length > held_length);

    // centre inside the eye, or half a bit from the one edge seen
    wire [6:0] below_end   = best_length[6:0] - HALF_UI_TAPS[6:0];
    wire [7:0] above_start = {1'b0, best_start} + HALF_UI_TAPS[7:0];
    wire [6:0] middle      = best_start + best_length[7:1];
    reg  [6:0] visit_center;

    // the centre is registered before it loads the step count
    reg  [6:0] center_q;

    always @(posedge clk)
        center_q <= visit_center;

    always @(*) begin
        if (best_start == 7'd0 && best_last)
            visit_center = 7'd64;
        else if (best_start == 7'd0)
            visit_center = (best_length > HALF_UI_TAPS[7:0]) ? below_end : 7'd0;
        else if (best_last)
            visit_center = above_start[7] ? LAST_TAP : above_start[6:0];
        else
            visit_center = middle;
    end

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            read_state  <= 35'd0;
            read_ok     <= 1'b0;
            read_phase  <= 3'd0;
            read_lane   <= 3'd0;
            read_valid  <= 1'b0;
            next_ok     <= 1'b0;
            next_phase  <= 3'd0;
            next_start  <= 7'd0;
            next_length <= 8'd0;
            held_start  <= 7'd0;
            held_length <= 8'd0;
            held_last   <= 1'b0;
            next_first  <= 1'b0;
            next_lane   <= 3'd0;
            next_valid  <= 1'b0;
            write_state <= 35'd0;
            write_lane  <= 3'd0;
            write_valid <= 1'b0;
        end else begin
            read_state  <= run_state;
            read_ok     <= lane_ok[visit];
            read_phase  <= lane_phase[3*visit +: 3];
            read_lane   <= visit;
            read_valid  <= (state == ST_RECORD) && !timer[3];
            next_ok     <= read_ok;
            next_phase  <= read_phase;
            next_start  <= new_start;
            next_length <= new_length;
            held_start  <= best_start;
            held_length <= best_length;
            held_last   <= best_last;
            next_first  <= first_tap;
            next_lane   <= read_lane;
            next_valid  <= read_valid;
            write_state <= {next_ok, next_phase, next_start, next_length,
                            new_best ? next_start : held_start, new_best ? next_length : held_length,
                            new_best ? tap_last : held_last};
            write_lane  <= next_lane;
            write_valid <= next_valid;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            reg  [11:1] history;
            reg  [3:0]  match_count;
            reg         enough;
            reg         disagree;
            reg  [2:0]  phase;
            reg         have_phase;
            reg  [2:0]  skew;
            reg  [1:0]  streak;

            // keep three nibbles, newest bit at the top; the oldest bit is
            // never needed, since the largest delay is six bits
            always @(posedge clk or posedge block_rst) begin
                if (block_rst)
                    history <= 11'd0;
                else
                    history <= {lanes[4*lane+3 -: 4], history[11:5]};
            end

            // the pattern makes the newest nibble one run-shaped value and the
            // nibble before it its complement; three such cycles span 16 bits
            wire [3:0] newest   = history[11:8];
            wire [2:0] edges    = newest[3:1] ^ newest[2:0];
            wire       one_edge = !(edges[2] && edges[1]) && !(edges[2] && edges[0]) && !(edges[1] && edges[0]);
            wire       shaped   = one_edge && (history[7:4] == ~newest);

            always @(posedge clk or posedge block_rst) begin
                if (block_rst)
                    streak <= 2'd0;
                else
                    streak <= !shaped ? 2'd0 : (streak == 2'd3) ? streak : streak + 2'd1;
            end

            wire hit_one = shaped && streak[1];

            // the run length of the newest bit gives the delay to the word
            // boundary, the run's value and the word parity give the half
            wire [1:0] run   = (newest[2] != newest[3]) ? 2'd1 : (newest[1] != newest[3]) ? 2'd2 :
                               (newest[0] != newest[3]) ? 2'd3 : 2'd0;
            wire       zeros = (run == 2'd0) ? !newest[3] : newest[3];

            // register the match and its phase ahead of the counters
            reg        seen;
            reg  [2:0] seen_phase;

            always @(posedge clk or posedge block_rst) begin
                if (block_rst) begin
                    seen       <= 1'b0;
                    seen_phase <= 3'd0;
                end else begin
                    seen       <= hit_one;
                    seen_phase <= {zeros ^ parity, run};
                end
            end

            assign lane_hit[lane] = seen;

            // Count every match and flag any phase other than the first. A
            // disagreement fails the lane anyway, so the count of all matches
            // stands for the count of agreeing ones and stops at 16.
            always @(posedge clk or posedge block_rst) begin
                if (block_rst) begin
                    match_count <= 4'd0;
                    enough      <= 1'b0;
                    disagree    <= 1'b0;
                    phase       <= 3'd0;
                    have_phase  <= 1'b0;
                end else if (clear_observe) begin
                    match_count <= 4'd0;
                    enough      <= 1'b0;
                    disagree    <= 1'b0;
                    have_phase  <= 1'b0;
                end else if (observing && seen) begin
                    if (!enough) begin
                        match_count <= match_count + 4'd1;
                        enough      <= (match_count == LAST_MATCH[3:0]);
                    end
                    if (!have_phase) begin
                        phase      <= seen_phase;
                        have_phase <= 1'b1;
                    end else if (seen_phase != phase) begin
                        disagree <= 1'b1;
                    end
                end
            end

            assign lane_ok[lane]             = enough && !disagree;
            assign lane_phase[3*lane +: 3]   = phase;


            // Place this lane on the arc that starts at the candidate phase.
            // On the arc, (phase - candidate) mod 8 + candidate mod 4 reduces to
            // the low phase bits, plus four where they are below the
            // candidate's, so the skew needs no adder.
            wire wraps = (phase[1:0] < candidate[1:0]);

            assign lane_in_arc[lane]   = !(phase[2] ^ candidate[2] ^ wraps);
            assign lane_at_start[lane] = (phase == candidate);

            always @(posedge clk or posedge block_rst) begin
                if (block_rst)
                    skew <= 3'd0;
                else if (take_arc)
                    skew <= {wraps, phase[1:0]};
            end

            // step every delay line during the sweep, then one lane at a time to
            // its centre; these follow the state each cycle and need no reset,
            // which keeps the reset net away from the delay lines
            always @(posedge clk) begin
                delay_loadn[lane] <= !(state == ST_LOAD || state == ST_ZERO);
                delay_move[lane]  <= (state == ST_MOVE_HIGH) ||
                                     (state == ST_STEP_HIGH && step_lane == lane && steps_left != 7'd0);
            end

            // delay this lane by four, two and one bits in turn
            wire [6:0] shift_four = skew[2] ? history[7:1] : history[11:5];
            wire [4:0] shift_two  = skew[1] ? shift_four[4:0] : shift_four[6:2];
            wire [3:0] delayed    = skew[0] ? shift_two[3:0] : shift_two[4:1];

            assign deskewed[4*lane+3 -: 4] = delayed;
        end
    endgenerate

    // interleave lanes into bytes, lane L is bit L of every byte
    integer byte_index, bit_index;
    reg [31:0] word_next;
    always @(*) begin
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                word_next[8*byte_index + bit_index] = deskewed[4*bit_index + byte_index];
    end

    // classify the deskewed words, two cycles late, while verifying; the
    // deframer takes the whole-word flags for its idle and training words
    reg  [2:0] byte_same;
    reg        seen_training;
    reg        seen_split;
    integer    b;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            word_ones     <= 1'b0;
            word_zeros    <= 1'b0;
            byte_same     <= 3'd0;
            seen_training <= 1'b0;
            seen_split    <= 1'b0;
        end else begin
            word_ones  <= (word == 32'hFFFF_FFFF);
            word_zeros <= (word == 32'h0000_0000);
            for (b = 1; b < 4; b = b + 1)
                byte_same[b-1] <= (word[8*b +: 8] == word[7:0]);
            seen_training <= word_ones || word_zeros;
            seen_split    <= (&byte_same) && !word_ones && !word_zeros;
        end
    end

    reg [7:0] verify_good;
    reg       verify_bad;

    // Compares that the steps test are kept as flags, so every transition
    // reads registers only. A lagging flag is used only where its value
    // has been still for at least two cycles.
    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            tap_last       <= 1'b0;
            lane_last      <= 1'b0;
            candidate_last <= 1'b0;
            timer_low      <= 1'b0;
        end else begin
            tap_last       <= (tap == LAST_TAP);
            lane_last      <= (step_lane == 3'd7);
            candidate_last <= (candidate == 3'd7);
            timer_low      <= (timer[7:2] == 6'd0);
        end
    end

    // sequence the sweep, the centring and the deskew
    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            state       <= ST_LOAD;
            timer       <= 8'd0;
            tap         <= 7'd0;
            steps_left  <= 7'd0;
            eye_wide    <= 1'b0;
            step_lane   <= 3'd0;
            candidate   <= 3'd0;
            parity      <= 1'b0;
            pattern     <= 1'b0;
            aligned     <= 1'b0;
            word        <= 32'd0;
            verify_good <= 8'd0;
            verify_bad  <= 1'b0;
            steps_done    <= 1'b1;
            verify_enough <= 1'b0;
        end else begin
            parity  <= ~parity;
            word    <= word_next;
            pattern <= &lane_hit;
            timer  <= timer + 8'd1;

            case (state)
                ST_LOAD: begin
                    tap <= 7'd0;
                    if (timer[1]) begin
                        timer <= 8'd0;
                        state <= ST_SETTLE;
                    end
                end

                ST_SETTLE:
                    if (timer[SETTLE_BIT]) begin
                        timer <= 8'd0;
                        state <= ST_OBSERVE;
                    end

                ST_OBSERVE:
                    if (timer[OBSERVE_BIT]) begin
                        timer <= 8'd0;
                        state <= ST_RECORD;
                    end

                ST_RECORD:
                    if (timer[3] && timer[1] && timer[0]) begin
                        timer <= 8'd0;
                        state <= tap_last ? ST_ZERO : ST_MOVE_HIGH;
                    end

                ST_MOVE_HIGH:
                    state <= ST_MOVE_LOW;

                ST_MOVE_LOW: begin
                    tap   <= tap + 7'd1;
                    timer <= 8'd0;
                    state <= ST_SETTLE;
                end

                // return every delay line to tap zero
                ST_ZERO: begin
                    step_lane <= 3'd0;
                    if (timer[1]) begin
                        timer <= 8'd0;
                        state <= ST_CENTER;
                    end
                end

                // find one lane's centre, give up if its eye is too narrow
                ST_CENTER: begin
                    if (timer[0])
                        eye_wide <= (best_length >= MIN_EYE_TAPS);
                    if (timer[1]) begin
                        steps_left <= center_q;
                        steps_done <= (center_q == 7'd0);
                        timer      <= 8'd0;
                        state <= eye_wide ? ST_STEP_HIGH : ST_LOAD;
                    end
                end

                ST_STEP_HIGH:
                    if (!steps_done) begin
                        state <= ST_STEP_LOW;
                    end else begin
                        step_lane <= step_lane + 3'd1;
                        timer     <= 8'd0;
                        state     <= lane_last ? ST_PHASE_SETTLE : ST_CENTER;
                    end

                ST_STEP_LOW: begin
                    steps_left <= steps_left - 7'd1;
                    steps_done <= (steps_left == 7'd1);
                    state      <= ST_STEP_HIGH;
                end

                ST_PHASE_SETTLE: begin
                    candidate <= 3'd0;
                    if (timer[SETTLE_BIT]) begin
                        timer <= 8'd0;
                        state <= ST_PHASE;
                    end
                end

                ST_PHASE:
                    if (timer[OBSERVE_BIT]) begin
                        timer <= 8'd0;
                        state <= ST_DESKEW;
                    end

                ST_DESKEW: begin
                    verify_good   <= 8'd0;
                    verify_enough <= 1'b0;
                    verify_bad    <= 1'b0;
                    if (timer[0]) begin
                        timer     <= 8'd0;
                        candidate <= candidate + 3'd1;
                        if (!lanes_clean)
                            state <= ST_LOAD;
                        else if (arc_found)
                            state <= ST_VERIFY;
                        else if (candidate_last)
                            state <= ST_LOAD;
                    end
                end

                ST_DONE: begin
                    aligned <= 1'b1;
                    timer   <= 8'd0;
                end

                ST_VERIFY: begin
                    // the count cannot wrap, since the check lasts at most 129 cycles
                    if (seen_training) begin
                        verify_good   <= verify_good + 8'd1;
                        verify_enough <= verify_enough || (verify_good >= MIN_VERIFY - 1);
                    end
                    if (seen_split)
                        verify_bad <= 1'b1;
                    // Allow five cycles for the new skew to reach the classified
                    // word. The timer counts up from 0 here, so a timer below 4 in
                    // the cycle before marks them.
                    if (timer_low) begin
                        verify_good   <= 8'd0;
                        verify_enough <= 1'b0;
                        verify_bad    <= 1'b0;
                    end
                    if (timer[VERIFY_BIT]) begin
                        timer <= 8'd0;
                        if (verify_enough && !verify_bad)
                            state <= ST_DONE;
                        else
                            state <= ST_LOAD;
                    end
                end

                default: begin
                    timer <= 8'd0;
                    state <= ST_LOAD;
                end
            endcase
        end
    end

endmodule
