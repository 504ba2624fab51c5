// Host link receive path

module link_rx #(
    parameter HALF_UI_TAPS    = 40,
    parameter SETTLE_CYCLES   = 8,
    parameter OBSERVE_CYCLES  = 64,
    parameter VERIFY_CYCLES   = 128,
    parameter BAD_FRAME_LIMIT = 8,
    parameter PATTERN_WORDS   = 24,
    parameter HUNT_WORDS      = 20,
    parameter EXCHANGE_WORDS  = 4096
) (
    input              clk,
    input              rst,
    input      [31:0]  lanes,
    output     [7:0]   delay_loadn,
    output     [7:0]   delay_move,
    output     [7:0]   delay_direction,

    input      [15:0]  resume_seq,

    output             fifo_wr_en,
    output     [143:0] fifo_wr_data,
    input              fifo_wr_full,
    output             frame_pushed,

    output             aligned,
    output reg [1:0]   link_state,
    output reg         retrain_req,
    output reg [15:0]  expected_seq,
    output reg         reack_toggle,
    output reg         bad_frame,
    output reg         nak_sent,
    output reg         old_frame,
    output reg         overrun,
    output reg         host_ctrl_valid,
    output reg [16:0]  host_ctrl_data
);

    `include "pocono_defs.vh"

    // link states, Gray coded for the crossings
    localparam TRAINING = 2'b00;
    localparam EXCHANGE = 2'b01;
    localparam UP       = 2'b11;

    localparam KIND_STORE   = 2'd0;
    localparam KIND_MASKED  = 2'd1;
    localparam KIND_LOAD    = 2'd2;
    localparam KIND_CONTROL = 2'd3;

    // release this block from a reset register of its own
    wire block_rst;

    pc_block_reset local_reset (.clk(clk), .rst(rst), .block_rst(block_rst));

    wire [31:0] aligned_word;
    wire        word_idle, word_train;
    wire        pattern;

    link_rx_align #(
        .HALF_UI_TAPS(HALF_UI_TAPS), .SETTLE_CYCLES(SETTLE_CYCLES),
        .OBSERVE_CYCLES(OBSERVE_CYCLES), .VERIFY_CYCLES(VERIFY_CYCLES)
    ) align (
        .clk(clk), .rst(rst), .lanes(lanes),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .aligned(aligned), .word(aligned_word),
        .word_ones(word_train), .word_zeros(word_idle), .pattern(pattern)
    );

    // decode each word as a header one stage ahead of the deframer; the
    // alignment flags idle and training words in the same stage
    reg [31:0] word_data;
    reg        type_store, type_masked, type_load, header_ok;
    reg        header_aligned;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            type_store   <= 1'b0;
            type_masked  <= 1'b0;
            type_load    <= 1'b0;
            header_ok    <= 1'b0;
        end else begin
            type_store   <= (aligned_word[7:0] == `PC_FT_STORE);
            type_masked  <= (aligned_word[7:0] == `PC_FT_STORE_MASK);
            type_load    <= (aligned_word[7:0] == `PC_FT_LOAD);
            header_ok    <= (aligned_word[15:8] == 8'h00) &&
                            (aligned_word[7:0] == `PC_FT_STORE || aligned_word[7:0] == `PC_FT_STORE_MASK ||
                             aligned_word[7:0] == `PC_FT_LOAD ||
                             (aligned_word[7:0] == `PC_FT_HOST_CTRL && aligned_word[31:16] == 16'h0000));
        end
    end

    // Carry aligned down with the word it belongs to. In the first aligned
    // cycle this stage still holds the word from before the alignment.
    always @(posedge clk or posedge block_rst) begin
        if (block_rst)
            header_aligned <= 1'b0;
        else
            header_aligned <= aligned;
    end

    // register the word for the staging data and the header fields
    always @(posedge clk)
        word_data <= aligned_word;

    reg         in_frame;
    reg         hunting;
    reg [1:0]   kind;
    reg [4:0]   index;
    reg [4:0]   last_index;
    reg [31:0]  mixed;
    reg [15:0]  seq;
    reg [31:0]  address;
    reg [3:0]   data_count;
    reg [31:0]  previous;
    reg [71:0]  entry_data;
    reg         entry_write;
    reg [4:0]   entry_ptr;
    reg         side_pending;
    reg [7:0]   side_high;
    reg         decide;
    reg         crc_good;
    reg         seq_expected, seq_old;
    reg [15:0]  seq_distance;
    reg         no_room;
    reg [4:0]   hunt_count;
    reg [4:0]   pattern_count;
    reg [12:0]  exchange_timer;
    reg [3:0]   bad_run;
    reg         nak_armed;
    reg [4:0]   frame_base;
    reg [4:0]   frame_next;
    reg [4:0]   commit_ptr;
    reg [4:0]   copy_ptr;

    // Keep the running CRC summed with the word that enters it next (mixed is
    // crc ^ word), so the register loop is the CRC matrix alone and the word
    // joins at its last level. The CRC is held at its initial value between
    // frames, and a frame's last word matches when mixed is all ones.
    wire [31:0] crc_next;

    link_crc32 crc_unit (.crc_in(mixed), .data(32'd0), .crc_out(crc_next));

    reg         at_last;
    wire [25:0] chunk      = address[31:6];

    // flag the role of the next word a cycle ahead
    reg         data_word, load_word, mask_word;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            at_last   <= 1'b0;
            data_word <= 1'b0;
            load_word <= 1'b0;
            mask_word <= 1'b0;
        end else begin
            at_last   <= aligned && in_frame && !at_last && (index + 5'd1 == last_index);
            data_word <= aligned && in_frame && ((kind == KIND_STORE  && index >= 5'd2 && index <= 5'd17) ||
                                                 (kind == KIND_MASKED && index >= 5'd4 && index <= 5'd19));
            load_word <= aligned && in_frame && (kind == KIND_LOAD) && (index == 5'd1);
            mask_word <= aligned && in_frame && (kind == KIND_MASKED) && (index == 5'd3);
        end
    end
    wire [4:0]  entry_used = entry_ptr - copy_ptr;
    wire        ring_full  = entry_used[4] || (side_pending && entry_used == 5'd15);

    // side bits of data beat n
    reg  [11:0] fragment;
    always @(*) begin
        case (data_count[3:2])
            2'd0:    fragment = chunk[25:14];
            2'd1:    fragment = chunk[13:2];
            2'd2:    fragment = {10'd0, chunk[1:0]};
            default: fragment = 12'd0;
        endcase
    end

    wire        data_sop  = (data_count[3:2] == 2'd0);
    wire        data_eop  = (data_count[3:2] == 2'd3) && (kind == KIND_STORE);
    wire [1:0]  beat_type = (kind == KIND_MASKED) ? `PC_ING_STORE_MASK : `PC_ING_STORE;
    wire [15:0] data_side = {data_sop, data_eop, beat_type, fragment};

    // deframe, collect beats and check the CRC
    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            in_frame   <= 1'b0;
            hunting    <= 1'b0;
            kind       <= KIND_STORE;
            index      <= 5'd0;
            last_index <= 5'd0;
            mixed      <= 32'hFFFF_FFFF;
            seq        <= 16'd0;
            address    <= 32'd0;
            data_count <= 4'd0;
            previous     <= 32'd0;
            entry_data   <= 72'd0;
            entry_write  <= 1'b0;
            entry_ptr    <= 5'd0;
            side_pending <= 1'b0;
            side_high    <= 8'd0;
            decide     <= 1'b0;
            crc_good   <= 1'b0;
            seq_expected <= 1'b0;
            seq_old    <= 1'b0;
            seq_distance <= 16'd0;
            no_room    <= 1'b0;
            hunt_count <= 5'd0;
        end else begin
            decide      <= 1'b0;
            entry_write <= 1'b0;

            // a mask or load beat has only its low half; write the high half's side bits next
            side_pending <= 1'b0;
            if (side_pending) begin
                entry_write <= 1'b1;
                entry_ptr   <= entry_ptr + 5'd1;
            end

            // form a half beat every cycle from the registered word roles, so no
            // frame state sits in front of the data; entry_write marks the ones kept
            entry_data[63:32] <= word_data;
            entry_data[31:0]  <= load_word ? {previous[31:26], chunk} : previous;
            if (load_word || mask_word)
                entry_data[71:64] <= 8'd0;
            else if (data_word && data_count[0])
                entry_data[71:64] <= data_count[1] ? data_side[15:8] : data_side[7:0];
            else
                entry_data[71:64] <= side_high;
            mixed      <= (((in_frame && !at_last) || (!in_frame && header_ok && header_aligned)) ? crc_next : 32'hFFFF_FFFF) ^
                          aligned_word;

            // the CRC verdict is formed on the last word and registered, so the
            // frame outcome starts from registers only
            crc_good <= at_last && aligned && (&mixed);

            if (!header_aligned) begin
                in_frame <= 1'b0;
                hunting  <= 1'b0;
            end else if (!in_frame) begin
                // look for a header between frames, skip words after a bad one
                if (header_ok) begin
                    in_frame   <= 1'b1;
                    hunting    <= 1'b0;
                    index      <= 5'd1;
                    kind       <= type_store ? KIND_STORE : type_masked ? KIND_MASKED :
                                  type_load ? KIND_LOAD : KIND_CONTROL;
                    last_index <= type_store ? 5'd19 : type_masked ? 5'd21 : 5'd3;
                    seq        <= word_data[31:16];
                    data_count <= 4'd0;
                end else if (word_idle) begin
                    hunting <= 1'b0;
                end else if (!word_train) begin
                    hunting <= 1'b1;
                end
                hunt_count <= (hunting && !header_ok && !word_idle && hunt_count != HUNT_WORDS - 1) ?
                              hunt_count + 5'd1 : 5'd0;
            end else begin
                index <= index + 5'd1;

                if (index == 5'd1) begin
                    address <= word_data;
                    no_room <= 1'b0;
                end

                // compare the number a word later, once the outcome of the frame
                // before has moved the expected number, and classify it a word after that
                if (index == 5'd2)
                    seq_distance <= seq - expected_seq;
                if (index == 5'd3) begin
                    seq_expected <= (seq_distance == 16'd0);
                    seq_old      <= seq_distance[15];
                end

                // write each pair of data words as half a beat with half its side bits
                previous <= word_data;
                if (data_word) begin
                    data_count <= data_count + 4'd1;
                    if (data_count[0]) begin
                        entry_write <= 1'b1;
                        entry_ptr   <= frame_base + {2'd0, data_count[3:1]};
                    end
                end

                // the mask comes first on the wire but is the fifth beat
                if (mask_word) begin
                    entry_write  <= 1'b1;
                    entry_ptr    <= frame_base + 5'd8;
                    side_pending <= 1'b1;
                    side_high    <= {1'b0, 1'b1, `PC_ING_STORE_MASK, 4'd0};
                end

                // a load is one beat with the chunk and the tag, other bits undefined
                if (load_word) begin
                    entry_write  <= 1'b1;
                    entry_ptr    <= frame_base;
                    side_pending <= 1'b1;
                    side_high    <= {1'b1, 1'b1, `PC_ING_LOAD, 4'd0};
                end

                // a half beat that would overrun the staging ring drops the frame; a lone
                // low half also needs the entry after it for its high half
                if (entry_write && ring_full)
                    no_room <= 1'b1;

                if (at_last) begin
                    in_frame <= 1'b0;
                    decide   <= 1'b1;
                end
            end
        end
    end

    // outcome of the frame that ended last cycle
    wire        request      = (kind != KIND_CONTROL);
    wire        is_up        = (link_state == UP);
    wire        decide_bad   = decide && !crc_good;
    wire        decide_good  = crc_good;
    wire        take         = decide_good && request && is_up;
    wire        accept       = take && seq_expected && !no_room;
    wire        duplicate    = take && seq_old;
    wire        gap          = take && !accept && !duplicate;
    wire [3:0]  frame_entries = (kind == KIND_STORE) ? 4'd8 : (kind == KIND_MASKED) ? 4'd10 : 4'd2;

    wire        header_bad   = header_aligned && !in_frame && !hunting && !header_ok && !word_idle && !word_train;
    wire        hunt_bad     = header_aligned && !in_frame && hunting && !header_ok && !word_idle &&
                               (hunt_count == HUNT_WORDS - 1);

    // register the outcome as events and apply them a cycle later; only the
    // ring pointers move at once, as back-to-back masked stores leave the ring
    // no cycle to spare
    reg         got_good, got_bad, got_nak, got_accept, got_duplicate, got_overrun, got_control;
    reg [15:0]  got_number;
    reg         flag_nak, flag_aligned, flag_training;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            got_good      <= 1'b0;
            got_bad       <= 1'b0;
            got_nak       <= 1'b0;
            got_accept    <= 1'b0;
            got_duplicate <= 1'b0;
            got_overrun   <= 1'b0;
            got_control   <= 1'b0;
            got_number    <= 16'd0;
            flag_nak      <= 1'b0;
            flag_aligned  <= 1'b0;
            flag_training <= 1'b0;
        end else begin
            got_good      <= decide_good;
            got_bad       <= decide_bad || header_bad || hunt_bad;
            got_nak       <= is_up && (decide_bad || gap || header_bad || hunt_bad);
            got_accept    <= accept;
            got_duplicate <= duplicate;
            got_overrun   <= take && seq_expected && no_room;
            got_control   <= decide_good && !request;
            got_number    <= address[15:0];
            flag_nak      <= address[16 + `PC_CF_NAK];
            flag_aligned  <= address[16 + `PC_CF_RX_ALIGNED];
            flag_training <= address[16 + `PC_CF_TRAINING];
        end
    end

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            link_state      <= TRAINING;
            frame_base      <= 5'd0;
            frame_next      <= 5'd0;
            commit_ptr      <= 5'd0;
            expected_seq    <= 16'd0;
            retrain_req     <= 1'b0;
            bad_run         <= 4'd0;
            pattern_count   <= 5'd0;
            exchange_timer  <= 13'd0;
            nak_armed       <= 1'b1;
            reack_toggle    <= 1'b0;
            bad_frame       <= 1'b0;
            nak_sent        <= 1'b0;
            old_frame       <= 1'b0;
            overrun         <= 1'b0;
            host_ctrl_valid <= 1'b0;
            host_ctrl_data  <= 17'd0;
        end else begin
            bad_frame       <= got_bad;
            nak_sent        <= 1'b0;
            old_frame       <= got_duplicate;
            overrun         <= got_overrun;
            host_ctrl_valid <= 1'b0;

            // the acknowledged number is the expected number until the link is up
            if (!is_up)
                expected_seq <= resume_seq;

            // Training to Exchange to Up, driven by host control frames
            if (got_control) begin
                host_ctrl_valid <= is_up || (link_state == EXCHANGE && !flag_training);
                host_ctrl_data  <= {(is_up && flag_nak) || link_state == EXCHANGE, got_number};
                if (link_state == TRAINING && aligned && flag_aligned)
                    link_state <= EXCHANGE;
                if (link_state == EXCHANGE && !flag_training)
                    link_state <= UP;
            end

            // give up on an exchange that the host does not answer
            if (link_state == EXCHANGE)
                exchange_timer <= exchange_timer + 13'd1;
            if (exchange_timer == EXCHANGE_WORDS - 1)
                retrain_req <= 1'b1;

            // keep the staged beats of an accepted request; the end of the frame
            // is added up ahead, so accept only enables registers
            frame_next <= frame_base + {1'b0, frame_entries};
            if (accept) begin
                frame_base <= frame_next;
                commit_ptr <= frame_next;
            end
            if (got_accept) begin
                expected_seq <= expected_seq + 16'd1;
                nak_armed    <= 1'b1;
            end

            if (got_duplicate)
                reack_toggle <= ~reack_toggle;

            // one replay request per loss
            if (got_nak && nak_armed) begin
                nak_armed  <= 1'b0;
                nak_sent   <= 1'b1;
            end

            // count consecutive bad frames
            if (got_bad)
                bad_run <= (got_good ? 4'd0 : bad_run) + 4'd1;
            else if (got_good)
                bad_run <= 4'd0;
            if (bad_run >= BAD_FRAME_LIMIT)
                retrain_req <= 1'b1;

            // the training pattern on every lane while up
            pattern_count <= (aligned && pattern) ? ((pattern_count == 5'd31) ? pattern_count : pattern_count + 5'd1) : 5'd0;
            if (is_up && pattern_count >= PATTERN_WORDS - 3)
                retrain_req <= 1'b1;
        end
    end

    // staging ring of half beats between the deframer and the ingress bridge
    wire [71:0] staged_half;
    reg  [71:0] low_half;
    wire        staged_any = (copy_ptr != commit_ptr);

    pc_ram_lut #(.ADDR_W(4), .DATA_W(72)) staging (
        .wclk(clk), .we(entry_write && !entry_used[4]), .waddr(entry_ptr[3:0]),
        .wdata(entry_data), .raddr(copy_ptr[3:0]), .rdata(staged_half)
    );

    // Pair the halves again into a push register ahead of the bridge, so the
    // block RAM's write data and enable start at registers. The register waits
    // while the bridge is full, and a frame counts as pushed with its last beat.
    reg          push_valid;
    reg          push_eop;
    reg  [143:0] push_beat;
    wire         push_free = !push_valid || !fifo_wr_full;
    wire         copy      = staged_any && (!copy_ptr[0] || push_free);

    assign fifo_wr_en   = push_valid;
    assign fifo_wr_data = push_beat;
    assign frame_pushed = push_valid && !fifo_wr_full && push_eop;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            copy_ptr   <= 5'd0;
            push_valid <= 1'b0;
            push_eop   <= 1'b0;
        end else begin
            if (copy)
                copy_ptr <= copy_ptr + 5'd1;
            if (copy && copy_ptr[0]) begin
                push_valid <= 1'b1;
                push_eop   <= staged_half[64 + `PC_ING_EOP - 136];
            end else if (push_free) begin
                push_valid <= 1'b0;
            end
        end
    end

    // Load the wide data registers whenever they are free rather than on a
    // copy, so their enables come straight from registers. What they take
    // outside a copy is never pushed.
    always @(posedge clk) begin
        if (!copy_ptr[0])
            low_half <= staged_half;
        if (push_free)
            push_beat <= {staged_half[71:64], low_half[71:64], staged_half[63:0], low_half[63:0]};
    end

endmodule
