// Host link transmit path

module link_tx #(
    parameter TRAINING_WORDS   = 30,
    parameter CONTROL_INTERVAL = 200
) (
    input             clk,
    input             rst,
    output reg [31:0] lanes,

    input      [1:0]  link_state,
    input             rx_aligned,
    input             restart,
    input             drained,
    input      [15:0] ack_seq,
    input      [15:0] credit_limit,
    input      [15:0] received_seq,
    input             nak_event,
    input      [15:0] nak_from,
    input             reack_event,
    input      [6:0]  rsp_written,
    input             rewind_valid,
    input      [15:0] rewind_seq,

    output reg        ram_re,
    output reg [8:0]  ram_raddr,
    input      [71:0] ram_rdata
);

    `include "pocono_defs.vh"

    localparam TRAINING = 2'b00;
    localparam EXCHANGE = 2'b01;
    localparam UP       = 2'b11;

    localparam S_IDLE     = 3'd0;
    localparam S_TRAIN    = 3'd1;
    localparam S_CONTROL  = 3'd2;
    localparam S_PREFETCH = 3'd3;
    localparam S_RESPONSE = 3'd4;

    // release this block from a reset register of its own
    wire block_rst;

    pc_block_reset local_reset (.clk(clk), .rst(rst), .block_rst(block_rst));

    reg  [2:0]  state;
    reg  [4:0]  index;
    reg  [15:0] send_seq;
    reg  [5:0]  frame_slot;
    reg         resume_wait;
    reg         rewind_pending;
    reg  [15:0] rewind_target;
    reg         nak_flag;
    reg  [15:0] nak_seq;
    reg         reack_flag;
    reg         announce;
    reg  [1:0]  mode;
    reg         sending_control;
    reg  [7:0]  since_control;
    reg  [15:0] ack_sent;
    reg  [15:0] credit_sent;
    reg  [31:0] control_w1;
    reg  [31:0] control_w2;
    reg  [31:0] frame_word;
    reg         head_phase;
    reg         head_ready;
    reg         fetch_next;
    reg  [7:0]  rsp_status;
    reg  [4:0]  rsp_tag;
    reg  [25:0] rsp_chunk;
    reg  [63:0] data_pair;
    reg         rsp_avail;
    reg         control_due;
    reg         ack_changed, credit_changed, interval_due;

    // frame decisions follow a registered copy of the link state, a cycle late
    wire        training    = (mode == TRAINING);
    wire        is_up       = (mode == UP);
    wire        exchanging  = (mode == EXCHANGE);

    // send_seq is the next response to start, so the distance already counts
    // the one on the wire; it is registered, and the choice skips the cycle
    // after a resend moves send_seq
    reg  [6:0]  rsp_waiting;
    reg         rewound;
    wire        rsp_ready = (rsp_waiting != 7'd0) && (rsp_waiting <= 7'd64);

    // Register the frame choice inputs, the crossed counts' compares a cycle
    // ahead of the rest. A frame snapshot moves ack_sent, credit_sent and
    // send_seq, and every frame lasts long enough for all of them to be
    // current again at its end. The interval compare runs four words early,
    // because interval_due, control_due, the pick and the boundary each add a
    // cycle before the control frame starts.
    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            rsp_waiting    <= 7'd0;
            rsp_avail      <= 1'b0;
            ack_changed    <= 1'b0;
            credit_changed <= 1'b0;
            interval_due   <= 1'b0;
            control_due    <= 1'b0;
        end else begin
            rsp_waiting    <= rsp_written - send_seq[6:0];
            rsp_avail      <= is_up && rsp_ready && !rewind_pending && !rewound && !resume_wait;
            ack_changed    <= (ack_seq != ack_sent);
            credit_changed <= (credit_limit != credit_sent);
            interval_due   <= (since_control >= CONTROL_INTERVAL - 4);
            control_due    <= exchanging ? (drained && (announce || interval_due)) :
                              (nak_flag || reack_flag || announce || ack_changed || credit_changed || interval_due);
        end
    end

    // flag the last word of each frame a cycle ahead, pick the next frame a
    // cycle ahead too, and take it at every frame end, so frames follow back to back
    reg  train_end, control_end, prefetch_end, response_end;

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            train_end    <= 1'b0;
            control_end  <= 1'b0;
            prefetch_end <= 1'b0;
            response_end <= 1'b0;
        end else begin
            train_end    <= (state == S_TRAIN) && (index == TRAINING_WORDS - 2);
            control_end  <= (state == S_CONTROL) && (index == 5'd2);
            prefetch_end <= (state == S_PREFETCH) && (index == 5'd14);
            response_end <= (state == S_RESPONSE) && (index == 5'd18);
        end
    end

    // The frame boundary is a register too, formed from what the four terms
    // above will be in the next cycle, so a frame start fans out from one gate
    reg  boundary;

    reg  [2:0] next_frame;
    always @(*) begin
        if (training)
            next_frame = S_TRAIN;
        else if (control_due && !(sending_control && rsp_avail))
            next_frame = S_CONTROL;
        else if (rsp_avail && !rewind_pending)
            next_frame = head_ready ? S_RESPONSE : S_PREFETCH;
        else
            next_frame = S_IDLE;
    end

    // a resend that became due since the pick holds the responses back
    reg  [2:0] pick;
    reg        pick_control, pick_response;
    wire       pick_held      = rewind_pending && (pick == S_RESPONSE || pick == S_PREFETCH);
    wire       enter_control  = (boundary && pick_control) || (train_end && training);
    wire       start_response = (boundary && pick_response && !rewind_pending) || prefetch_end;

    // the state will be Idle next cycle
    wire       idle_next      = !(train_end && training) && !prefetch_end &&
                                (boundary ? (pick_held || pick == S_IDLE) : (state == S_IDLE));

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            boundary      <= 1'b1;
            pick_control  <= 1'b0;
            pick_response <= 1'b0;
        end else begin
            boundary      <= idle_next ||
                             (state == S_CONTROL && index == 5'd2) ||
                             (state == S_RESPONSE && index == 5'd18) ||
                             (state == S_TRAIN && index == TRAINING_WORDS - 2 && link_state != TRAINING);
            pick_control  <= (next_frame == S_CONTROL);
            pick_response <= (next_frame == S_RESPONSE);
        end
    end

    wire send_nak       = is_up && nak_flag;

    // Read the response buffer three cycles ahead of use, the last of them in
    // the block RAM's output register. Data words take one RAM word every two
    // cycles, and the free cycles read the header bytes of the next response,
    // so it can follow without a prefetch. A prefetch reads the header in the
    // same cycles.
    wire header_fetch = (state == S_PREFETCH) || (state == S_RESPONSE && fetch_next);

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            ram_re    <= 1'b0;
            ram_raddr <= 9'd0;
        end else begin
            ram_re <= start_response ||
                      (state == S_RESPONSE && index[0] && index <= 5'd13) ||
                      (header_fetch && !index[0] && index >= 5'd2 && index <= 5'd12);
            if (start_response)
                ram_raddr <= {send_seq[5:0], 3'd0};
            else if (index[0])
                ram_raddr <= {frame_slot, index[3:1] + 3'd1};
            else
                ram_raddr <= {send_seq[5:0], index[3:1] - 3'd1};
        end
    end

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            state          <= S_IDLE;
            pick           <= S_IDLE;
            index          <= 5'd0;
            send_seq       <= 16'd0;
            frame_slot     <= 6'd0;
            resume_wait    <= 1'b1;
            rewind_pending <= 1'b0;
            rewound        <= 1'b0;
            rewind_target  <= 16'd0;
            nak_flag       <= 1'b0;
            nak_seq        <= 16'd0;
            reack_flag     <= 1'b0;
            announce       <= 1'b0;
            mode           <= TRAINING;
            sending_control <= 1'b0;
            since_control  <= 8'd0;
            ack_sent       <= 16'd0;
            credit_sent    <= 16'd0;
            control_w1     <= 32'd0;
            control_w2     <= 32'd0;
            frame_word     <= 32'd0;
            head_phase     <= 1'b0;
            head_ready     <= 1'b0;
            fetch_next     <= 1'b0;
            rsp_status     <= 8'd0;
            rsp_tag        <= 5'd0;
            rsp_chunk      <= 26'd0;
            data_pair      <= 64'd0;
        end else begin
            index <= index + 5'd1;
            pick  <= next_frame;
            if (since_control != 8'hFF)
                since_control <= since_control + 8'd1;

            // a new state is announced with a control frame at once
            mode <= link_state;
            if (link_state != mode)
                announce <= 1'b1;

            if (nak_event) begin
                nak_flag <= 1'b1;
                nak_seq  <= nak_from;
            end
            if (reack_event)
                reack_flag <= 1'b1;

            // responses wait for the host's number after every training
            if (rewind_valid) begin
                rewind_pending <= 1'b1;
                rewind_target  <= rewind_seq;
                resume_wait    <= 1'b0;
            end else if (training) begin
                resume_wait <= 1'b1;
            end

            // a resend waits for the end of the response on the wire and drops
            // a fetched header
            rewound <= 1'b0;
            if (rewind_pending && state != S_PREFETCH && state != S_RESPONSE && !start_response) begin
                send_seq       <= rewind_target;
                rewind_pending <= rewind_valid;
                rewound        <= 1'b1;
                head_ready     <= 1'b0;
            end
            if (training)
                head_ready <= 1'b0;

            // snapshot a control frame as it starts, its first word goes out next
            if (enter_control) begin
                frame_word    <= {16'd0, 4'd0, training, rx_aligned || !training,
                                  restart, send_nak, `PC_FT_DEV_CTRL};
                control_w1    <= {credit_limit, ack_seq};
                control_w2    <= {is_up ? received_seq : ack_seq, send_nak ? nak_seq : ack_seq};
                ack_sent      <= ack_seq;
                credit_sent   <= credit_limit;
                since_control <= 8'd0;
                announce      <= 1'b0;
                if (!nak_event && is_up)
                    nak_flag <= 1'b0;
                if (!reack_event)
                    reack_flag <= 1'b0;
            end

            // start a response with the header already fetched
            if (start_response) begin
                frame_word <= {send_seq, rsp_status, `PC_FT_LOAD_RSP};
                head_phase <= 1'b1;
                head_ready <= 1'b0;
                frame_slot <= send_seq[5:0];
                send_seq   <= send_seq + 16'd1;
            end

            // shift the header words of a control frame or a response
            if (state == S_CONTROL && index == 5'd0)
                frame_word <= control_w1;
            if (state == S_CONTROL && index == 5'd1)
                frame_word <= control_w2;
            if (state == S_RESPONSE) begin
                if (index == 5'd0)
                    frame_word <= {27'd0, rsp_tag};
                if (index == 5'd1)
                    frame_word <= {rsp_chunk, 6'd0};
                if (index == 5'd2)
                    head_phase <= 1'b0;
            end

            // fetch the next header only if that response is already written
            if (state == S_RESPONSE && index == 5'd1)
                fetch_next <= rsp_ready && !rewind_pending && !rewind_valid;

            // gather the header bytes
            if (header_fetch) begin
                case (index)
                    5'd5:  rsp_status       <= ram_rdata[71:64];
                    5'd7:  rsp_tag          <= ram_rdata[68:64];
                    5'd9:  rsp_chunk[7:0]   <= ram_rdata[71:64];
                    5'd11: rsp_chunk[15:8]  <= ram_rdata[71:64];
                    5'd13: rsp_chunk[23:16] <= ram_rdata[71:64];
                    5'd15: rsp_chunk[25:24] <= ram_rdata[65:64];
                    default: ;
                endcase
            end
            if (state == S_RESPONSE && fetch_next && index == 5'd15)
                head_ready <= 1'b1;

            if (state == S_RESPONSE && !index[0] && index >= 5'd2 && index <= 5'd16)
                data_pair <= ram_rdata[63:0];

            // move between frames
            if (train_end && training) begin
                index <= 5'd0;
                state <= S_CONTROL;
            end else if (prefetch_end) begin
                index <= 5'd0;
                state <= S_RESPONSE;
            end else if (boundary) begin
                index <= 5'd0;
                state <= pick_held ? S_IDLE : pick;
            end

            // a registered copy of (state == S_CONTROL) for the frame choice
            if (enter_control)
                sending_control <= 1'b1;
            else if (boundary || prefetch_end)
                sending_control <= 1'b0;
        end
    end

    // choose the word from registered sources, ahead of the CRC stage
    wire        sel_train = (state == S_TRAIN);
    wire        sel_frame = (state == S_CONTROL) || (state == S_RESPONSE && head_phase);
    wire        sel_data  = (state == S_RESPONSE) && !head_phase;
    wire [31:0] data_half = index[0] ? data_pair[31:0] : data_pair[63:32];
    wire [31:0] word_next = ({32{sel_train && !index[0]}} & `PC_TRAIN_WORD0) |
                            ({32{sel_frame}} & frame_word) | ({32{sel_data}} & data_half);

    reg  [31:0] word_q;
    reg         frame_q;
    reg         crc_slot_q;

    // Keep the CRC summed with the word that enters it next (mixed = crc ^ word_q),
    // so the register loop is the CRC matrix alone and the word joins at its
    // last level. The CRC rests at its initial value outside frames, and the
    // last slot carries it.
    reg  [31:0] mixed;
    wire [31:0] crc_next;

    link_crc32 crc_unit (.crc_in(mixed), .data(32'd0), .crc_out(crc_next));

    wire [31:0] crc      = mixed ^ word_q;
    wire [31:0] word_out = crc_slot_q ? ~crc : word_q;

    integer byte_index, bit_index;
    reg [31:0] lanes_next;
    always @(*) begin
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                lanes_next[4*bit_index + byte_index] = word_out[8*byte_index + bit_index];
    end

    always @(posedge clk or posedge block_rst) begin
        if (block_rst) begin
            word_q     <= 32'd0;
            frame_q    <= 1'b0;
            crc_slot_q <= 1'b0;
            mixed      <= 32'hFFFF_FFFF;
            lanes      <= 32'd0;
        end else begin
            word_q     <= word_next;
            frame_q    <= (state == S_CONTROL && index <= 5'd2) || (state == S_RESPONSE && index <= 5'd18);
            crc_slot_q <= control_end || response_end;
            mixed      <= (frame_q ? crc_next : 32'hFFFF_FFFF) ^ word_next;
            lanes      <= lanes_next;
        end
    end

endmodule
