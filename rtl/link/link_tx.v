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

    reg  [2:0]  state;
    reg  [4:0]  index;
    reg  [1:0]  settle;
    reg  [15:0] send_seq;
    reg         resume_wait;
    reg         rewind_pending;
    reg  [15:0] rewind_target;
    reg         nak_flag;
    reg  [15:0] nak_seq;
    reg         reack_flag;
    reg         announce;
    reg  [1:0]  mode_seen;
    reg         last_control;
    reg  [7:0]  since_control;
    reg  [15:0] ack_sent;
    reg  [15:0] credit_sent;
    reg  [31:0] control_w1;
    reg  [15:0] control_w2;
    reg  [31:0] frame_word;
    reg         head_phase;
    reg  [7:0]  rsp_status;
    reg  [4:0]  rsp_tag;
    reg  [25:0] rsp_chunk;
    reg  [63:0] data_pair;
    reg         rsp_avail;
    reg         control_due;

    wire        is_up       = (link_state == UP);
    wire        exchanging  = (link_state == EXCHANGE);
    wire [6:0]  rsp_waiting = rsp_written - send_seq[6:0];

    // register the frame choice inputs, a frame end waits for them to settle
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rsp_avail   <= 1'b0;
            control_due <= 1'b0;
        end else begin
            rsp_avail   <= is_up && (rsp_waiting != 7'd0) && (rsp_waiting <= 7'd64) &&
                           !rewind_pending && !resume_wait;
            control_due <= exchanging ? (drained && (announce || since_control >= CONTROL_INTERVAL)) :
                           (nak_flag || reack_flag || announce || (ack_seq != ack_sent) ||
                            (credit_limit != credit_sent) || (since_control >= CONTROL_INTERVAL));
        end
    end

    // pick the next frame, registered, and take it at a frame boundary
    reg  [2:0] next_frame;
    reg  [2:0] pick;
    always @(*) begin
        if (link_state == TRAINING)
            next_frame = S_TRAIN;
        else if (control_due && !(last_control && rsp_avail))
            next_frame = S_CONTROL;
        else if (rsp_avail)
            next_frame = S_PREFETCH;
        else
            next_frame = S_IDLE;
    end

    wire train_end     = (state == S_TRAIN) && (index == TRAINING_WORDS - 1);
    wire control_end   = (state == S_CONTROL) && (index == 5'd3);
    wire prefetch_end  = (state == S_PREFETCH) && (index == 5'd7);
    wire response_end  = (state == S_RESPONSE) && (index == 5'd19);
    wire enter_control = (state == S_IDLE && settle == 2'd0 && pick == S_CONTROL) ||
                         (train_end && link_state == TRAINING);
    wire send_nak      = is_up && nak_flag;

    // read the response buffer, header bytes first, then data pairs; the
    // read request is registered, so it reaches the RAM a cycle later
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ram_re    <= 1'b0;
            ram_raddr <= 9'd0;
        end else begin
            ram_re    <= (state == S_PREFETCH && index <= 5'd5) ||
                         (state == S_RESPONSE && !index[0] && index <= 5'd14);
            ram_raddr <= {send_seq[5:0], (state == S_PREFETCH) ? index[2:0] : index[3:1]};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_IDLE;
            pick           <= S_IDLE;
            index          <= 5'd0;
            settle         <= 2'd0;
            send_seq       <= 16'd0;
            resume_wait    <= 1'b1;
            rewind_pending <= 1'b0;
            rewind_target  <= 16'd0;
            nak_flag       <= 1'b0;
            nak_seq        <= 16'd0;
            reack_flag     <= 1'b0;
            announce       <= 1'b0;
            mode_seen      <= TRAINING;
            last_control   <= 1'b0;
            since_control  <= 8'd0;
            ack_sent       <= 16'd0;
            credit_sent    <= 16'd0;
            control_w1     <= 32'd0;
            control_w2     <= 16'd0;
            frame_word     <= 32'd0;
            head_phase     <= 1'b0;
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
            mode_seen <= link_state;
            if (link_state != mode_seen)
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
            end else if (link_state == TRAINING) begin
                resume_wait <= 1'b1;
            end

            if (rewind_pending && state != S_PREFETCH && state != S_RESPONSE) begin
                send_seq       <= rewind_target;
                rewind_pending <= rewind_valid;
            end

            // snapshot a control frame as it starts, its first word goes out next
            if (enter_control) begin
                frame_word    <= {16'd0, 4'd0, link_state == TRAINING, rx_aligned || link_state != TRAINING,
                                  restart, send_nak, `PC_FT_DEV_CTRL};
                control_w1    <= {credit_limit, ack_seq};
                control_w2    <= send_nak ? nak_seq : ack_seq;
                ack_sent      <= ack_seq;
                credit_sent   <= credit_limit;
                since_control <= 8'd0;
                announce      <= 1'b0;
                if (!nak_event && is_up)
                    nak_flag <= 1'b0;
                if (!reack_event)
                    reack_flag <= 1'b0;
            end

            // shift the header words of a control frame or a response
            if (state == S_CONTROL)
                frame_word <= (index == 5'd0) ? control_w1 : {16'd0, control_w2};
            if (prefetch_end) begin
                frame_word <= {send_seq, rsp_status, `PC_FT_LOAD_RSP};
                head_phase <= 1'b1;
            end
            if (state == S_RESPONSE) begin
                frame_word <= (index == 5'd0) ? {27'd0, rsp_tag} : {rsp_chunk, 6'd0};
                if (index == 5'd2)
                    head_phase <= 1'b0;
            end

            // gather the header bytes of the response
            if (state == S_PREFETCH) begin
                case (index)
                    5'd2: rsp_status       <= ram_rdata[71:64];
                    5'd3: rsp_tag          <= ram_rdata[68:64];
                    5'd4: rsp_chunk[7:0]   <= ram_rdata[71:64];
                    5'd5: rsp_chunk[15:8]  <= ram_rdata[71:64];
                    5'd6: rsp_chunk[23:16] <= ram_rdata[71:64];
                    5'd7: rsp_chunk[25:24] <= ram_rdata[65:64];
                    default: ;
                endcase
            end

            if (state == S_RESPONSE && !index[0] && index >= 5'd2 && index <= 5'd16)
                data_pair <= ram_rdata[63:0];

            // move between frames
            case (state)
                S_IDLE: begin
                    index <= 5'd0;
                    if (settle != 2'd0)
                        settle <= settle - 2'd1;
                    else
                        state <= pick;
                end
                S_TRAIN:
                    if (train_end) begin
                        index  <= 5'd0;
                        settle <= 2'd3;
                        state  <= (link_state == TRAINING) ? S_CONTROL : S_IDLE;
                    end
                S_CONTROL:
                    if (control_end) begin
                        index        <= 5'd0;
                        last_control <= 1'b1;
                        settle       <= 2'd3;
                        state        <= S_IDLE;
                    end
                S_PREFETCH:
                    if (prefetch_end) begin
                        index <= 5'd0;
                        state <= S_RESPONSE;
                    end
                S_RESPONSE:
                    if (response_end) begin
                        index        <= 5'd0;
                        last_control <= 1'b0;
                        send_seq     <= send_seq + 16'd1;
                        settle       <= 2'd3;
                        state        <= S_IDLE;
                    end
                default: begin
                    index <= 5'd0;
                    state <= S_IDLE;
                end
            endcase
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

    // the CRC rests at its initial value outside frames, the last slot carries it
    reg  [31:0] crc;
    wire [31:0] crc_next;

    link_crc32 crc_unit (.crc_in(crc), .data(word_q), .crc_out(crc_next));

    wire [31:0] word_out = crc_slot_q ? ~crc : word_q;

    integer byte_index, bit_index;
    reg [31:0] lanes_next;
    always @(*) begin
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                lanes_next[4*bit_index + byte_index] = word_out[8*byte_index + bit_index];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_q     <= 32'd0;
            frame_q    <= 1'b0;
            crc_slot_q <= 1'b0;
            crc        <= 32'hFFFF_FFFF;
            lanes      <= 32'd0;
        end else begin
            word_q     <= word_next;
            frame_q    <= (state == S_CONTROL && index <= 5'd2) || (state == S_RESPONSE && index <= 5'd18);
            crc_slot_q <= control_end || response_end;
            crc        <= frame_q ? crc_next : 32'hFFFF_FFFF;
            lanes      <= lanes_next;
        end
    end

endmodule
