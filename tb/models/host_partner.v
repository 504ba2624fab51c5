// Host link partner, bit level
`timescale 1ns/1ps

module host_partner #(
    parameter integer DEVICE_MODE   = 0,
    parameter integer RING          = 1024,
    parameter integer ACK_TIMEOUT   = 1024,
    parameter integer DEVICE_CREDITS = 102,
    parameter integer ID            = 0
) (
    output reg        tx_clk,
    output reg  [7:0] tx_data,
    input  wire       rx_clk,
    input  wire [7:0] rx_data
);

    // frame types and flags
    localparam [7:0] FT_STORE = 8'hA1, FT_MASKED = 8'hA2, FT_LOAD = 8'hA3,
                     FT_HOST_CTRL = 8'hC1, FT_RESPONSE = 8'hB1, FT_DEV_CTRL = 8'hD1;
    localparam integer F_NAK = 0, F_RESTART = 1, F_RX_ALIGNED = 2, F_TRAINING = 3;

    // link states, shared by both modes
    localparam integer S_TRAIN = 0, S_EXCHANGE = 1, S_UP = 2;

    // request kinds
    localparam integer R_STORE = 0, R_MASKED = 1, R_LOAD = 2;

    // frame being sent
    localparam integer K_NONE = 0, K_CTRL = 1, K_REQUEST = 2, K_RESPONSE = 3;

    localparam real    NOMINAL_BIT = 2.0;
    localparam integer TRAIN_WORDS = 30;
    localparam integer CTRL_INTERVAL = 200;
    localparam integer TRAIN_SEEN_BITS = 96;
    localparam integer ALIGN_BITS = 64;
    localparam integer BAD_FRAME_LIMIT = 8;
    localparam integer RESPONSES = 64;
    localparam integer OUTQ = 256;
    localparam integer PRINT_LIMIT = 20;

    // CRC-32, reflected, over the bytes of a word, byte 0 first
    function [31:0] crc_word(input [31:0] crc, input [31:0] word);
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 32; i = i + 1)
                c = (c[0] ^ word[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
            crc_word = c;
        end
    endfunction

    function [15:0] diff16(input integer a, input integer b);
        diff16 = a - b;
    endfunction

    // ------------------------------------------------------------------
    // Counters read by the testbench
    // ------------------------------------------------------------------
    integer frames_sent;
    integer new_frames;
    integer replays;
    integer naks_seen;
    integer naks_sent;
    integer retrains;
    integer timeouts;
    integer ack_timeout;
    integer longest_timer;
    integer crc_injected;
    integer drops_injected;
    integer rx_bad_frames;
    integer rx_good_frames;
    integer responses_received;
    integer responses_dropped;
    integer ctrl_sent;
    integer restarts_seen;
    integer protocol_errors;
    integer stores_acked;
    integer loads_acked;
    integer link_ups;
    integer ctrl_gap_errors;
    integer longest_ctrl_gap;
    integer longest_ctrl_gap_response;
    integer ctrl_gaps_response_ahead;
    real    relink_time;
    real    max_relink_time;
    real    t_clock_return;
    real    t_link_up;
    integer prints;

    task report(input string text);
        begin
            protocol_errors = protocol_errors + 1;
            if (prints < PRINT_LIMIT)
                $display("%0.1f ns %s: ERROR %s", $realtime, DEVICE_MODE ? "link_device" : "host_partner", text);
            prints = prints + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------
    integer state;
    reg     rx_aligned;
    reg     trace;
    reg     hold_exchange;
    reg     exchange_held;
    reg     corrupt_exchange;
    reg     stop_at_exchange;
    integer stop_at_exchange_ns;
    integer stop_at_exchange_phase;
    real    t_first_crc;
    integer corrupt_run;
    integer exchange_words;
    integer consecutive_bad;
    reg     ctrl_due;
    reg     nak_due;
    reg     nak_armed;
    reg     up_after_ctrl;
    integer words_since_ctrl;
    integer last_ctrl_start;
    integer responses_ahead;
    integer ctrl_gap_prints [0:2];
    integer train_count;
    integer train_bursts;

    // ------------------------------------------------------------------
    // Host requests: a ring of descriptors, numbered from head_seq at head
    // ------------------------------------------------------------------
    integer    req_kind  [0:RING-1];
    reg [31:0] req_addr  [0:RING-1];
    reg [63:0] req_mask  [0:RING-1];
    reg [511:0] req_data [0:RING-1];
    reg [4:0]  req_tag   [0:RING-1];
    integer    req_inject[0:RING-1];
    integer    req_order [0:RING-1];
    integer    head;
    integer    tail;
    integer    send_ptr;
    integer    sent_high;
    integer    received_high;
    reg [15:0] head_seq;
    reg [15:0] credit_limit;
    integer    order_count;
    integer    inject_next;
    integer    words_since_ack;

    // loads by tag: 0 free, 1 in the ring unacknowledged, 2 acknowledged awaiting response
    integer    load_state [0:31];
    reg [31:0] load_addr  [0:31];
    integer    load_order [0:31];
    integer    load_pos   [0:31];

    // received responses for the testbench
    reg [4:0]   rq_tag    [0:OUTQ-1];
    reg [31:0]  rq_addr   [0:OUTQ-1];
    reg [7:0]   rq_status [0:OUTQ-1];
    reg [511:0] rq_data   [0:OUTQ-1];
    integer     rq_wr;
    integer     rq_rd;
    reg [15:0]  rsp_expected;

    // ------------------------------------------------------------------
    // Device mode: a small memory, acknowledgement and numbered responses
    // ------------------------------------------------------------------
    localparam integer DEV_MEM = 4096;
    reg [511:0] dev_mem  [0:DEV_MEM-1];
    reg [25:0]  dev_key  [0:DEV_MEM-1];
    reg         dev_used [0:DEV_MEM-1];
    reg [15:0]  dev_expected;
    reg [15:0]  dev_credit;
    reg         dev_restart;
    reg [4:0]   drsp_tag  [0:RESPONSES-1];
    reg [31:0]  drsp_addr [0:RESPONSES-1];
    reg [511:0] drsp_data [0:RESPONSES-1];
    integer     drsp_head;
    integer     drsp_send;
    integer     drsp_tail;
    reg [15:0]  drsp_head_num;
    integer     drsp_idle_words;
    integer     dev_accepted;
    real        t_last_rx_edge;

    // ------------------------------------------------------------------
    // Serial timing
    // ------------------------------------------------------------------
    real    bit_time;
    real    pending_bit_time;
    reg     drift_pending;
    real    t_origin;
    integer bits_since_origin;
    reg     stop_pending;
    integer stop_ns;
    integer stop_phase;
    integer slip_left;
    integer lane_skew_tx [0:7];
    reg [7:0]  tx_raw;
    reg [31:0] tx_history;
    reg        tx_skewed;

    integer i;

    initial begin
        frames_sent = 0;
        new_frames = 0;
        replays = 0;
        naks_seen = 0;
        naks_sent = 0;
        retrains = 0;
        timeouts = 0;
        longest_timer = 0;
        // +ack_timeout=WORDS sets the resend timer, ACK_TIMEOUT by default
        if (!$value$plusargs("ack_timeout=%d", ack_timeout))
            ack_timeout = ACK_TIMEOUT;
        crc_injected = 0;
        drops_injected = 0;
        rx_bad_frames = 0;
        rx_good_frames = 0;
        responses_received = 0;
        responses_dropped = 0;
        ctrl_sent = 0;
        restarts_seen = 0;
        protocol_errors = 0;
        stores_acked = 0;
        loads_acked = 0;
        link_ups = 0;
        ctrl_gap_errors = 0;
        longest_ctrl_gap = 0;
        longest_ctrl_gap_response = 0;
        ctrl_gaps_response_ahead = 0;
        relink_time = 0.0;
        max_relink_time = 0.0;
        t_clock_return = -1.0;
        t_link_up = -1.0;
        prints = 0;

        state = S_TRAIN;
        rx_aligned = 1'b0;
        trace = $test$plusargs("link_trace");
        hold_exchange = 1'b0;
        exchange_held = 1'b0;
        corrupt_exchange = 1'b0;
        stop_at_exchange = 1'b0;
        stop_at_exchange_ns = 0;
        stop_at_exchange_phase = 0;
        t_first_crc = -1.0;
        corrupt_run = 0;
        exchange_words = 0;
        consecutive_bad = 0;
        ctrl_due = 1'b0;
        nak_due = 1'b0;
        nak_armed = 1'b1;
        up_after_ctrl = 1'b0;
        words_since_ctrl = 0;
        last_ctrl_start = -1;
        responses_ahead = 0;
        ctrl_gap_prints[0] = 0;
        ctrl_gap_prints[1] = 0;
        ctrl_gap_prints[2] = 0;
        train_count = 0;
        train_bursts = 0;

        head = 0;
        tail = 0;
        send_ptr = 0;
        sent_high = 0;
        received_high = 0;
        head_seq = 16'd0;
        credit_limit = 16'd0;
        order_count = 0;
        inject_next = 0;
        words_since_ack = 0;
        for (i = 0; i < 32; i = i + 1) begin
            load_state[i] = 0;
            load_addr[i] = 32'h0;
            load_order[i] = 0;
            load_pos[i] = -1;
        end
        rq_wr = 0;
        rq_rd = 0;
        rsp_expected = 16'd0;

        for (i = 0; i < DEV_MEM; i = i + 1) begin
            dev_mem[i] = 512'h0;
            dev_key[i] = 26'h0;
            dev_used[i] = 1'b0;
        end
        dev_expected = 16'd0;
        dev_credit = DEVICE_CREDITS;
        dev_restart = 1'b0;
        drsp_head = 0;
        drsp_send = 0;
        drsp_tail = 0;
        drsp_head_num = 16'd0;
        drsp_idle_words = 0;
        dev_accepted = 0;
        t_last_rx_edge = -1.0e9;

        bit_time = NOMINAL_BIT;
        pending_bit_time = NOMINAL_BIT;
        drift_pending = 1'b0;
        t_origin = 0.0;
        bits_since_origin = 0;
        stop_pending = 1'b0;
        stop_ns = 0;
        stop_phase = 0;
        slip_left = 0;
        for (i = 0; i < 8; i = i + 1)
            lane_skew_tx[i] = 0;
        tx_raw = 8'h00;
        tx_history = 32'h0;
        tx_skewed = 1'b0;
        tx_clk = 1'b0;
        tx_data = 8'h00;
    end

    // ------------------------------------------------------------------
    // Testbench controls
    // ------------------------------------------------------------------
    function integer ring_used;
        input dummy;
        ring_used = tail - head;
    endfunction

    function all_acked;
        input dummy;
        all_acked = (head == tail);
    endfunction

    function integer loads_pending;
        input dummy;
        integer t;
        begin
            loads_pending = 0;
            for (t = 0; t < 32; t = t + 1)
                if (load_state[t] != 0)
                    loads_pending = loads_pending + 1;
        end
    endfunction

    function link_is_up;
        input dummy;
        link_is_up = (state == S_UP);
    endfunction

    task push_request(input integer kind, input [31:0] addr, input [63:0] mask,
                      input [511:0] data, input [4:0] tag);
        integer slot;
        begin
            // keep room to put unanswered loads back in front after a restart
            wait (tail - head < RING - 40);
            slot = tail % RING;
            req_kind[slot] = kind;
            req_addr[slot] = addr;
            req_mask[slot] = mask;
            req_data[slot] = data;
            req_tag[slot] = tag;
            req_inject[slot] = inject_next;
            req_order[slot] = order_count;
            inject_next = 0;
            order_count = order_count + 1;
            tail = tail + 1;
        end
    endtask

    task push_store(input [31:0] addr, input [63:0] mask, input [511:0] data);
        push_request((mask == {64{1'b1}}) ? R_STORE : R_MASKED, addr, mask, data, 5'd0);
    endtask

    task push_load(input [31:0] addr, input [4:0] tag);
        begin
            // a tag is reused only after its response arrived
            wait (load_state[tag] == 0);
            load_state[tag] = 1;
            load_addr[tag] = addr;
            load_order[tag] = order_count;
            load_pos[tag] = tail;
            push_request(R_LOAD, addr, 64'h0, 512'h0, tag);
        end
    endtask

    task mark_crc_error;
        inject_next = 1;
    endtask

    task mark_drop;
        inject_next = 2;
    endtask

    task clock_stop(input integer ns, input integer phase);
        begin
            stop_ns = ns;
            stop_phase = phase;
            stop_pending = 1'b1;
            wait (!stop_pending);
        end
    endtask

    task clock_slip;
        slip_left = 2;
    endtask

    // Exchange faults: stay in training past the device's exchange frames until it trains again,
    // corrupt every host control frame of the next exchange, or stop the clock right after it
    task hold_next_exchange;
        begin
            hold_exchange = 1'b1;
            exchange_held = 1'b0;
        end
    endtask

    // Corrupt the CRC of the next frames on the wire, replays included
    task corrupt_frames(input integer count);
        corrupt_run = count;
    endtask

    task corrupt_next_exchange;
        corrupt_exchange = 1'b1;
    endtask

    task clock_stop_after_exchange(input integer ns, input integer phase);
        begin
            stop_at_exchange_ns = ns;
            stop_at_exchange_phase = phase;
            stop_at_exchange = 1'b1;
        end
    endtask

    task set_skew(input integer lane, input integer bits);
        integer l;
        begin
            lane_skew_tx[lane] = (bits > 3) ? 3 : bits;
            tx_skewed = 1'b0;
            for (l = 0; l < 8; l = l + 1)
                if (lane_skew_tx[l] != 0)
                    tx_skewed = 1'b1;
        end
    endtask

    task set_drift(input integer ppm);
        begin
            pending_bit_time = NOMINAL_BIT / (1.0 + ppm * 1.0e-6);
            drift_pending = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------
    // Serializer: one byte per bit time, clock edge-aligned with the data
    // ------------------------------------------------------------------
    reg [31:0] tx_word;
    integer    tx_bit;

    initial begin
        tx_word = 32'h0;
        tx_bit = 0;
    end

    always begin : serializer
        #(0.001);
        forever begin
            if (stop_pending)
                stop_and_restart;
            if (drift_pending) begin
                bit_time = pending_bit_time;
                drift_pending = 1'b0;
                t_origin = $realtime;
                bits_since_origin = 0;
            end

            if (tx_bit == 0)
                next_word(tx_word);
            tx_raw = tx_word[8*tx_bit +: 8];
            drive_lanes;
            if (slip_left > 0)
                slip_left = slip_left - 1;
            else
                tx_clk = ~tx_clk;
            tx_bit = (tx_bit + 1) % 4;

            bits_since_origin = bits_since_origin + 1;
            #(t_origin + bits_since_origin * bit_time - $realtime);
        end
    end

    // Hold clock and data, then restart on a new word phase
    task stop_and_restart;
        integer p;
        begin
            tx_raw = 8'h00;
            tx_history = 32'h0;
            tx_data = 8'h00;
            #(stop_ns);
            t_clock_return = $realtime;
            for (p = 0; p < stop_phase; p = p + 1) begin
                tx_clk = ~tx_clk;
                #(bit_time);
            end
            tx_bit = 0;
            abort_frame;
            enter_training;
            t_origin = $realtime;
            bits_since_origin = 0;
            stop_pending = 1'b0;
        end
    endtask

    // Delay each lane by whole bit times from a short byte history
    task drive_lanes;
        integer l;
        reg [7:0] value;
        begin
            tx_history = {tx_history[23:0], tx_raw};
            if (!tx_skewed)
                tx_data = tx_raw;
            else begin
                for (l = 0; l < 8; l = l + 1)
                    value[l] = tx_history[8*lane_skew_tx[l] + l];
                tx_data = value;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Frame sender
    // ------------------------------------------------------------------
    integer    tx_kind;
    integer    tx_len;
    integer    tx_idx;
    integer    tx_entry;
    reg [31:0] tx_crc;
    reg        tx_corrupt;
    reg        tx_answer;
    reg [31:0] ctrl_w0;
    reg [31:0] ctrl_w1;
    reg [31:0] ctrl_w2;

    initial begin
        tx_kind = K_NONE;
        tx_len = 0;
        tx_idx = 0;
        tx_entry = 0;
        tx_crc = 32'hFFFF_FFFF;
        tx_corrupt = 1'b0;
        tx_answer = 1'b0;
        ctrl_w0 = 32'h0;
        ctrl_w1 = 32'h0;
        ctrl_w2 = 32'h0;
    end

    task abort_frame;
        begin
            tx_kind = K_NONE;
            tx_len = 0;
            tx_idx = 0;
        end
    endtask

    task enter_training;
        begin
            if (state != S_TRAIN)
                retrains = retrains + 1;
            state = S_TRAIN;
            train_count = 0;
            train_bursts = 0;
            up_after_ctrl = 1'b0;
            tx_answer = 1'b0;
            last_ctrl_start = -1;
            ctrl_due = 1'b0;
            nak_due = 1'b0;
            nak_armed = 1'b1;
            consecutive_bad = 0;
        end
    endtask

    function [3:0] my_flags(input reg nak, input reg training);
        my_flags = (nak ? 4'b0001 : 4'b0000) |
                   ((DEVICE_MODE && dev_restart) ? 4'b0010 : 4'b0000) |
                   (rx_aligned ? 4'b0100 : 4'b0000) |
                   (training ? 4'b1000 : 4'b0000);
    endfunction

    task start_ctrl(input reg nak, input reg training);
        reg [3:0] flags;
        begin
            flags = my_flags(nak, training);
            if (DEVICE_MODE) begin
                ctrl_w0 = {16'h0, 4'h0, flags, FT_DEV_CTRL};
                ctrl_w1 = {dev_credit, dev_expected};
                ctrl_w2 = {dev_expected, dev_expected};
            end else begin
                ctrl_w0 = {24'h0, FT_HOST_CTRL};
                ctrl_w1 = {12'h0, flags, rsp_expected};
                ctrl_w2 = 32'h0;
            end
            tx_kind = K_CTRL;
            tx_len = 4;
            tx_idx = 0;
            tx_crc = 32'hFFFF_FFFF;
            tx_corrupt = !DEVICE_MODE && corrupt_exchange && state == S_EXCHANGE;
            // only a frame started after the exchange answers it; one already on the wire does not
            tx_answer = !DEVICE_MODE && up_after_ctrl && !training;
            ctrl_sent = ctrl_sent + 1;
            words_since_ctrl = 0;
            if (nak)
                naks_sent = naks_sent + 1;
        end
    endtask

    function credit_ok(input [15:0] seq);
        reg [15:0] room;
        begin
            room = credit_limit - seq;
            credit_ok = (room != 0) && (room <= 16'd32768);
        end
    endfunction

    // Choose what the next word belongs to, between frames
    reg [31:0] plain_word;

    task start_next;
        reg [15:0] seq;
        begin
            plain_word = 32'h0;
            if (state == S_TRAIN) begin
                if (train_count < TRAIN_WORDS) begin
                    plain_word = train_count[0] ? 32'h0000_0000 : 32'hFFFF_FFFF;
                    train_count = train_count + 1;
                end else begin
                    train_count = 0;
                    train_bursts = train_bursts + 1;
                    start_ctrl(1'b0, 1'b1);
                end
            end else if (ctrl_due || nak_due || (state == S_EXCHANGE && words_since_ctrl >= CTRL_INTERVAL)) begin
                start_ctrl(nak_due, 1'b0);
                ctrl_due = 1'b0;
                nak_due = 1'b0;
            end else if (DEVICE_MODE) begin
                if (words_since_ctrl >= CTRL_INTERVAL)
                    start_ctrl(1'b0, 1'b0);
                else if (state == S_UP && drsp_send < drsp_tail) begin
                    tx_kind = K_RESPONSE;
                    tx_entry = drsp_send;
                    tx_len = 20;
                    tx_idx = 0;
                    tx_crc = 32'hFFFF_FFFF;
                    tx_corrupt = 1'b0;
                    drsp_send = drsp_send + 1;
                end
            end else if (state == S_UP) begin
                // Resend from the device's received number on a time-out of our
                // own. The timer runs only while a request sent is beyond that
                // number, and restarts whenever it or the acknowledged number moves.
                if (head != tail && send_ptr == sent_high && sent_high > received_high && words_since_ack > ack_timeout) begin
                    timeouts = timeouts + 1;
                    send_ptr = received_high;
                    words_since_ack = 0;
                end
                seq = head_seq + (send_ptr - head);
                if (send_ptr < tail && credit_ok(seq)) begin
                    tx_entry = send_ptr % RING;
                    send_ptr = send_ptr + 1;
                    frames_sent = frames_sent + 1;
                    if (send_ptr > sent_high) begin
                        // start the time-out with the first request beyond the received number
                        if (sent_high == received_high)
                            words_since_ack = 0;
                        sent_high = send_ptr;
                        new_frames = new_frames + 1;
                    end else
                        replays = replays + 1;
                    tx_corrupt = (req_inject[tx_entry] == 1) || corrupt_run > 0;
                    if (corrupt_run > 0) begin
                        corrupt_run = corrupt_run - 1;
                        crc_injected = crc_injected + 1;
                        if (t_first_crc < 0.0)
                            t_first_crc = $realtime;
                    end
                    if (req_inject[tx_entry] == 1) begin
                        crc_injected = crc_injected + 1;
                        if (t_first_crc < 0.0)
                            t_first_crc = $realtime;
                    end
                    if (req_inject[tx_entry] == 2) begin
                        // the frame never reaches the wire
                        drops_injected = drops_injected + 1;
                        req_inject[tx_entry] = 0;
                    end else begin
                        req_inject[tx_entry] = 0;
                        tx_kind = K_REQUEST;
                        tx_len = (req_kind[tx_entry] == R_STORE) ? 20 : (req_kind[tx_entry] == R_MASKED) ? 22 : 4;
                        tx_idx = 0;
                        tx_crc = 32'hFFFF_FFFF;
                    end
                end
            end
        end
    endtask

    function [31:0] request_word(input integer entry, input integer index, input [15:0] seq);
        integer kind;
        begin
            kind = req_kind[entry];
            request_word = 32'h0;
            if (index == 0)
                request_word = {seq, 8'h00, (kind == R_STORE) ? FT_STORE : (kind == R_MASKED) ? FT_MASKED : FT_LOAD};
            else if (index == 1)
                request_word = req_addr[entry];
            else if (index == 2)
                request_word = (kind == R_LOAD) ? {27'h0, req_tag[entry]} : 32'h0;
            else if (kind == R_STORE)
                request_word = req_data[entry][32*(index-3) +: 32];
            else if (index == 3)
                request_word = req_mask[entry][31:0];
            else if (index == 4)
                request_word = req_mask[entry][63:32];
            else
                request_word = req_data[entry][32*(index-5) +: 32];
        end
    endfunction

    function [31:0] response_word(input integer entry, input integer index);
        integer slot;
        reg [15:0] number;
        begin
            slot = entry % RESPONSES;
            number = drsp_head_num + (entry - drsp_head);
            if (index == 0)
                response_word = {number, 8'h00, FT_RESPONSE};
            else if (index == 1)
                response_word = {27'h0, drsp_tag[slot]};
            else if (index == 2)
                response_word = drsp_addr[slot];
            else
                response_word = drsp_data[slot][32*(index-3) +: 32];
        end
    endfunction

    reg [15:0] tx_seq;

    task next_word(output [31:0] word);
        begin
            if (tx_len == 0) begin
                start_next;
                if (tx_kind == K_REQUEST)
                    tx_seq = head_seq + (send_ptr - 1 - head);
            end
            if (tx_len == 0)
                word = plain_word;
            else begin
                if (tx_idx == tx_len - 1) begin
                    word = ~tx_crc;
                    if (tx_corrupt)
                        word = word ^ 32'h0000_0001;
                end else begin
                    case (tx_kind)
                        K_CTRL:     word = (tx_idx == 0) ? ctrl_w0 : (tx_idx == 1) ? ctrl_w1 : ctrl_w2;
                        K_REQUEST:  word = request_word(tx_entry, tx_idx, tx_seq);
                        default:    word = response_word(tx_entry, tx_idx);
                    endcase
                    tx_crc = crc_word(tx_crc, word);
                end
                tx_idx = tx_idx + 1;
                if (tx_idx == tx_len) begin
                    if (tx_kind == K_CTRL && tx_answer) begin
                        up_after_ctrl = 1'b0;
                        tx_answer = 1'b0;
                        link_up;
                    end
                    tx_kind = K_NONE;
                    tx_len = 0;
                end
            end
            words_since_ctrl = words_since_ctrl + 1;
            words_since_ack = words_since_ack + 1;
            if (!DEVICE_MODE && state == S_UP && head != tail && send_ptr == sent_high && sent_high > received_high &&
                words_since_ack > longest_timer)
                longest_timer = words_since_ack;
            drsp_idle_words = drsp_idle_words + 1;
            // The relink after a clock stop counts once the link has stayed up for 10 us
            if (state == S_UP && t_clock_return >= 0.0 && $realtime - t_link_up > 10000.0) begin
                relink_time = t_link_up - t_clock_return;
                if (relink_time > max_relink_time)
                    max_relink_time = relink_time;
                t_clock_return = -1.0;
            end

            // the device mode gives up an exchange after 4096 words without an answer
            exchange_words = (state == S_EXCHANGE) ? exchange_words + 1 : 0;
            if (DEVICE_MODE && exchange_words > 4096) begin
                $display("%0.1f ns link_device: no answer to the exchange, training again", $realtime);
                enter_training;
                rx_aligned = 1'b0;
            end
            if (DEVICE_MODE && state == S_UP && drsp_head < drsp_send && drsp_idle_words > 2048) begin
                drsp_send = drsp_head;
                drsp_idle_words = 0;
            end
        end
    endtask

    task link_up;
        begin
            state = S_UP;
            link_ups = link_ups + 1;
            t_link_up = $realtime;
            words_since_ack = 0;
            corrupt_exchange = 1'b0;
            if (stop_at_exchange) begin
                stop_at_exchange = 1'b0;
                stop_ns = stop_at_exchange_ns;
                stop_phase = stop_at_exchange_phase;
                stop_pending = 1'b1;
            end
            $display("%0.1f ns %s: link up", $realtime, DEVICE_MODE ? "link_device" : "host_partner");
        end
    endtask

    // ------------------------------------------------------------------
    // Receiver: sample half a bit after every clock edge
    // ------------------------------------------------------------------
    reg [127:0] byte_hist;
    integer     pattern_run;
    integer     lane_skew [0:7];
    integer     common_skew;
    integer     byte_pos;
    reg [31:0]  word_acc;

    initial begin
        byte_hist = 128'h0;
        pattern_run = 0;
        for (i = 0; i < 8; i = i + 1)
            lane_skew[i] = 0;
        common_skew = 0;
        byte_pos = 0;
        word_acc = 32'h0;
    end

    // +wire_ns=N stands for N ns of wire each way. Every received byte is
    // taken twice that later, which gives the device's frames the same round
    // trip, so the host's own transmit side is left as it is.
    localparam integer LATE_BYTES = 4096;
    integer    wire_ns;
    real       late_time [0:LATE_BYTES-1];
    reg  [7:0] late_byte [0:LATE_BYTES-1];
    integer    late_head, late_tail;
    initial begin
        late_head = 0;
        late_tail = 0;
        if (DEVICE_MODE || !$value$plusargs("wire_ns=%d", wire_ns))
            wire_ns = 0;
    end

    always @(rx_clk) begin
        if ($realtime > 0.0) begin
            if (wire_ns == 0)
                t_last_rx_edge = $realtime;
            #(NOMINAL_BIT / 2.0);
            if (wire_ns == 0)
                receive_byte(rx_data);
            else if (late_tail - late_head < LATE_BYTES) begin
                late_time[late_tail % LATE_BYTES] = $realtime + 2.0 * wire_ns;
                late_byte[late_tail % LATE_BYTES] = rx_data;
                late_tail = late_tail + 1;
            end else
                report("more bytes on the wire than the delay line holds");
        end
    end

    always begin : late_receiver
        wait (late_tail != late_head);
        if (late_time[late_head % LATE_BYTES] > $realtime)
            #(late_time[late_head % LATE_BYTES] - $realtime);
        t_last_rx_edge = $realtime - NOMINAL_BIT / 2.0;
        receive_byte(late_byte[late_head % LATE_BYTES]);
        late_head = late_head + 1;
    end

    function lane_bit(input integer lane, input integer age);
        lane_bit = byte_hist[8*age + lane];
    endfunction

    // Byte received age bytes ago, every lane delayed by its own skew
    function [7:0] deskewed(input integer age);
        integer l;
        reg [7:0] b;
        begin
            if (common_skew >= 0)
                b = byte_hist[8*(common_skew + age) +: 8];
            else
                for (l = 0; l < 8; l = l + 1)
                    b[l] = byte_hist[8*(lane_skew[l] + age) + l];
            deskewed = b;
        end
    endfunction

    // Align every lane to the latest one and find the word boundary at the first ones byte
    task align;
        integer l, k, t0, rel, lowest, found, period_pos;
        integer t [0:7];
        integer r [0:7];
        begin
            for (l = 0; l < 8; l = l + 1) begin
                found = -1;
                for (k = 7; k >= 0; k = k - 1)
                    if (lane_bit(l, k) && !lane_bit(l, k + 1))
                        found = k;
                t[l] = found;
            end
            t0 = t[0];
            lowest = 0;
            for (l = 0; l < 8; l = l + 1) begin
                rel = ((t[l] - t0 + 12) % 8) - 4;
                r[l] = rel;
                if (rel < lowest)
                    lowest = rel;
            end
            common_skew = r[0] - lowest;
            for (l = 0; l < 8; l = l + 1) begin
                lane_skew[l] = r[l] - lowest;
                if (lane_skew[l] != common_skew)
                    common_skew = -1;
            end
            period_pos = (t0 + lowest + 8) % 8;
            byte_pos = period_pos % 4;
            word_acc = 32'h0;
            for (k = 0; k <= byte_pos; k = k + 1)
                word_acc[8*k +: 8] = deskewed(byte_pos - k);
            rx_aligned = 1'b1;
        end
    endtask

    // Every lane inverts after four bits and toggles once in any four, so it carries 11110000 in some phase
    task receive_byte(input [7:0] value);
        reg [7:0] toggle0, toggle1, toggle2, toggle3;
        begin
            byte_hist = {byte_hist[119:0], value};
            toggle0 = byte_hist[7:0] ^ byte_hist[15:8];
            toggle1 = byte_hist[15:8] ^ byte_hist[23:16];
            toggle2 = byte_hist[23:16] ^ byte_hist[31:24];
            toggle3 = byte_hist[31:24] ^ byte_hist[39:32];
            if ((byte_hist[7:0] ^ byte_hist[39:32]) == 8'hFF &&
                (toggle0 & (toggle1 | toggle2 | toggle3)) == 8'h00)
                pattern_run = pattern_run + 1;
            else
                pattern_run = 0;

            if (pattern_run >= TRAIN_SEEN_BITS && hold_exchange && exchange_held) begin
                $display("%0.1f ns host_partner: the device trains again after the held exchange", $realtime);
                hold_exchange = 1'b0;
            end

            if (pattern_run >= TRAIN_SEEN_BITS && state == S_UP) begin
                if (prints < PRINT_LIMIT)
                    $display("%0.1f ns %s: training pattern seen, retraining", $realtime,
                             DEVICE_MODE ? "link_device" : "host_partner");
                enter_training;
                rx_aligned = 1'b0;
            end

            if (pattern_run >= ALIGN_BITS && state == S_TRAIN && (!rx_aligned || byte_pos == 3))
                align;
            else if (rx_aligned) begin
                byte_pos = (byte_pos + 1) % 4;
                word_acc[8*byte_pos +: 8] = deskewed(0);
                if (byte_pos == 3)
                    receive_word(word_acc);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Frame receiver
    // ------------------------------------------------------------------
    integer    rx_len;
    integer    rx_idx;
    integer    rx_words;
    integer    rx_frame_start;
    reg [31:0] rx_crc;
    reg [31:0] rx_buf [0:21];
    reg        rx_skipping;
    integer    skip_count;

    initial begin
        rx_len = 0;
        rx_idx = 0;
        rx_words = 0;
        rx_frame_start = 0;
        rx_crc = 32'hFFFF_FFFF;
        rx_skipping = 1'b0;
        skip_count = 0;
    end

    function integer header_length(input [31:0] w);
        begin
            header_length = 0;
            if (DEVICE_MODE) begin
                if (w[15:8] == 8'h00 && w[7:0] == FT_STORE)
                    header_length = 20;
                else if (w[15:8] == 8'h00 && w[7:0] == FT_MASKED)
                    header_length = 22;
                else if (w[15:8] == 8'h00 && w[7:0] == FT_LOAD)
                    header_length = 4;
                else if (w[31:8] == 24'h0 && w[7:0] == FT_HOST_CTRL)
                    header_length = 4;
            end else begin
                if (w[7:0] == FT_RESPONSE)
                    header_length = 20;
                else if (w[31:16] == 16'h0 && w[15:12] == 4'h0 && w[7:0] == FT_DEV_CTRL)
                    header_length = 4;
            end
        end
    endfunction

    task receive_word(input [31:0] w);
        begin
            rx_words = rx_words + 1;
            if (rx_len == 0) begin
                rx_len = header_length(w);
                if (w == 32'h0) begin
                    rx_skipping = 1'b0;
                end else if (rx_len == 0) begin
                    if (state == S_UP) begin
                        if (!rx_skipping) begin
                            rx_skipping = 1'b1;
                            skip_count = 0;
                            bad_frame;
                        end else begin
                            skip_count = skip_count + 1;
                            if (skip_count == 20) begin
                                skip_count = 0;
                                bad_frame;
                            end
                        end
                    end
                end else begin
                    rx_skipping = 1'b0;
                    rx_frame_start = rx_words;
                    rx_idx = 0;
                    rx_crc = 32'hFFFF_FFFF;
                end
            end

            if (rx_len != 0) begin
                if (rx_idx < rx_len - 1) begin
                    rx_buf[rx_idx] = w;
                    rx_crc = crc_word(rx_crc, w);
                    rx_idx = rx_idx + 1;
                end else begin
                    rx_len = 0;
                    if (~rx_crc == w)
                        good_frame;
                    else
                        bad_frame;
                end
            end
        end
    endtask

    task bad_frame;
        begin
            last_ctrl_start = -1;
            if (state == S_UP) begin
                rx_bad_frames = rx_bad_frames + 1;
                consecutive_bad = consecutive_bad + 1;
                if (state == S_UP && nak_armed) begin
                    nak_due = 1'b1;
                    nak_armed = 1'b0;
                end
                if (consecutive_bad >= BAD_FRAME_LIMIT) begin
                    if (prints < PRINT_LIMIT)
                        $display("%0.1f ns %s: %0d bad frames, retraining", $realtime,
                                 DEVICE_MODE ? "link_device" : "host_partner", consecutive_bad);
                    enter_training;
                    rx_aligned = 1'b0;
                end
            end
        end
    endtask

    task good_frame;
        begin
            consecutive_bad = 0;
            rx_good_frames = rx_good_frames + 1;
            if (DEVICE_MODE)
                device_frame;
            else if (rx_buf[0][7:0] == FT_DEV_CTRL) begin
                control_interval(rx_buf[0][11:8]);
                host_sees_control(rx_buf[0][11:8], rx_buf[1][15:0], rx_buf[1][31:16], rx_buf[2][15:0], rx_buf[2][31:16]);
            end else begin
                response_interval;
                host_sees_response;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Control interval of the device
    // ------------------------------------------------------------------
    // Limits from the Host interface, Linking. On an idle link a control frame starts at
    // word CTRL_INTERVAL of the gap, so it was due there whatever delays it. A response
    // still on the wire at that word, or started after it, went ahead of the due frame.
    // One may, and the frame then starts by word 235; a second one fails.
    localparam integer CTRL_GAP_RESPONSE = 235;

    // count the responses that end at or after the due word
    task response_interval;
        begin
            if (state == S_UP && last_ctrl_start >= 0 && rx_words - last_ctrl_start >= CTRL_INTERVAL)
                responses_ahead = responses_ahead + 1;
        end
    endtask

    // Measure start to start between good device control frames while up. A bad frame or
    // a retrain between two of them leaves that gap unmeasured.
    task control_interval(input [3:0] flags);
        integer gap, limit, kind;
        begin
            if (!DEVICE_MODE && state == S_UP && !flags[F_TRAINING] && last_ctrl_start >= 0) begin
                gap = rx_frame_start - last_ctrl_start;
                kind = (responses_ahead > 1) ? 2 : responses_ahead;
                limit = (kind == 0) ? CTRL_INTERVAL : CTRL_GAP_RESPONSE;
                if (kind == 0 && gap > longest_ctrl_gap)
                    longest_ctrl_gap = gap;
                if (kind != 0 && gap > longest_ctrl_gap_response)
                    longest_ctrl_gap_response = gap;
                if (kind != 0)
                    ctrl_gaps_response_ahead = ctrl_gaps_response_ahead + 1;

                // print the first few faults of each kind
                if (gap > limit || kind == 2) begin
                    ctrl_gap_errors = ctrl_gap_errors + 1;
                    if (ctrl_gap_prints[kind] < PRINT_LIMIT / 2)
                        $display("%0.1f ns host_partner: ERROR device control frames started %0d words apart with %0d load responses ahead of the due frame (limits %0d words with none, %0d with one)",
                                 $realtime, gap, responses_ahead, CTRL_INTERVAL, CTRL_GAP_RESPONSE);
                    ctrl_gap_prints[kind] = ctrl_gap_prints[kind] + 1;
                end
            end
            last_ctrl_start = (state == S_UP && !flags[F_TRAINING]) ? rx_frame_start : -1;
            responses_ahead = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // Host side of the protocol
    // ------------------------------------------------------------------
    task host_sees_control(input [3:0] flags, input [15:0] ack, input [15:0] credit, input [15:0] replay_from,
                           input [15:0] received);
        begin
            if (trace && (state != S_UP || flags != 4'b0100))
                $display("%0.1f ns host_partner: device control in state %0d, flags %b, acknowledged %h, credit %h, replay from %h, received %h",
                         $realtime, state, flags, ack, credit, replay_from, received);
            if (state == S_TRAIN && hold_exchange) begin
                if (!flags[F_TRAINING])
                    exchange_held = 1'b1;
            end else if (state == S_TRAIN) begin
                if (flags[F_RX_ALIGNED] && rx_aligned) begin
                    state = S_EXCHANGE;
                    ctrl_due = 1'b1;
                    if (!flags[F_TRAINING])
                        exchange(flags, ack, credit);
                end
            end else if (state == S_EXCHANGE) begin
                if (!flags[F_TRAINING])
                    exchange(flags, ack, credit);
            end else begin
                if (flags[F_TRAINING]) begin
                    enter_training;
                end else begin
                    take_ack(ack);
                    take_received(received);
                    credit_limit = credit;
                    if (flags[F_NAK]) begin
                        naks_seen = naks_seen + 1;
                        go_back(replay_from);
                    end
                end
            end
        end
    endtask

    task take_ack(input [15:0] ack);
        integer count, k, slot;
        begin
            count = diff16(ack, head_seq);
            if (count > 32768) begin
                // an old acknowledgement, nothing to free
            end else if (count > sent_high - head) begin
                report($sformatf("acknowledgement %h beyond the last request sent (%h)",
                                 ack, head_seq + (sent_high - head)));
            end else if (count > 0) begin
                for (k = 0; k < count; k = k + 1) begin
                    slot = (head + k) % RING;
                    if (req_kind[slot] == R_LOAD) begin
                        loads_acked = loads_acked + 1;
                        if (load_state[req_tag[slot]] == 1 && load_pos[req_tag[slot]] == head + k)
                            load_state[req_tag[slot]] = 2;
                    end else
                        stores_acked = stores_acked + 1;
                end
                head = head + count;
                head_seq = ack;
                if (send_ptr < head)
                    send_ptr = head;
                if (received_high < head)
                    received_high = head;
                words_since_ack = 0;
            end
        end
    endtask

    // The received number counts the requests that reached the device with a
    // good CRC. It is never behind the acknowledged number in the same frame.
    task take_received(input [15:0] received);
        integer count;
        begin
            count = diff16(received, head_seq);
            if (count > 32768)
                report($sformatf("received number %h behind the acknowledged number %h", received, head_seq));
            else if (count > sent_high - head)
                report($sformatf("received number %h beyond the last request sent (%h)",
                                 received, head_seq + (sent_high - head)));
            else if (head + count != received_high) begin
                received_high = head + count;
                words_since_ack = 0;
            end
        end
    endtask

    task go_back(input [15:0] from);
        integer count;
        begin
            count = diff16(from, head_seq);
            if (count <= sent_high - head)
                send_ptr = head + count;
            else
                report($sformatf("replay request from %h outside the window %h to %h",
                                 from, head_seq, head_seq + (sent_high - head)));
        end
    endtask

    // Exchange: resume from the device's number, renumbering from it after a restart
    task exchange(input [3:0] flags, input [15:0] ack, input [15:0] credit);
        begin
            if (flags[F_RESTART]) begin
                restarts_seen = restarts_seen + 1;
                requeue_after_restart;
                head_seq = ack;
                rsp_expected = 16'd0;
            end else begin
                // without RESTART the acknowledged number never falls behind the host's oldest request
                if (diff16(ack, head_seq) > 16'd32768)
                    report($sformatf("exchange without RESTART acknowledges %h, behind the oldest unacknowledged request %h",
                                     ack, head_seq));
                take_ack(ack);
            end
            credit_limit = credit;
            send_ptr = head;
            received_high = head;
            ctrl_due = 1'b1;
            up_after_ctrl = 1'b1;
        end
    endtask

    // Put unanswered loads back in front of the unacknowledged requests, in their order
    integer keep_kind [0:RING-1];
    integer keep_idx  [0:RING-1];

    task requeue_after_restart;
        integer n, k, t, best, slot, count;
        reg [31:0] used;
        begin
            count = 0;
            used = 32'h0;
            for (n = 0; n < 32; n = n + 1) begin
                best = -1;
                for (t = 0; t < 32; t = t + 1)
                    if (load_state[t] == 2 && !used[t] && (best < 0 || load_order[t] < load_order[best]))
                        best = t;
                if (best >= 0) begin
                    used[best] = 1'b1;
                    keep_kind[count] = 1;
                    keep_idx[count] = best;
                    count = count + 1;
                end
            end
            for (k = head; k < tail; k = k + 1) begin
                slot = k % RING;
                if (!(req_kind[slot] == R_LOAD && load_state[req_tag[slot]] == 0)) begin
                    keep_kind[count] = 0;
                    keep_idx[count] = slot;
                    count = count + 1;
                end
            end

            // rebuild the ring from a new head, requests copied from back to front
            k = head - (count - (tail - head));
            for (n = count - 1; n >= 0; n = n - 1) begin
                slot = (k + n) % RING;
                if (keep_kind[n] == 1) begin
                    t = keep_idx[n];
                    req_kind[slot] = R_LOAD;
                    req_addr[slot] = load_addr[t];
                    req_mask[slot] = 64'h0;
                    req_data[slot] = 512'h0;
                    req_tag[slot] = t;
                    req_inject[slot] = 0;
                    req_order[slot] = load_order[t];
                    load_state[t] = 1;
                    load_pos[t] = k + n;
                end else if (keep_idx[n] != slot) begin
                    req_kind[slot] = req_kind[keep_idx[n]];
                    req_addr[slot] = req_addr[keep_idx[n]];
                    req_mask[slot] = req_mask[keep_idx[n]];
                    req_data[slot] = req_data[keep_idx[n]];
                    req_tag[slot] = req_tag[keep_idx[n]];
                    req_inject[slot] = req_inject[keep_idx[n]];
                    req_order[slot] = req_order[keep_idx[n]];
                end
                if (keep_kind[n] == 0 && req_kind[slot] == R_LOAD)
                    load_pos[req_tag[slot]] = k + n;
            end
            // entries already sent count as replays when they go out again
            head = k;
            if (sent_high < head)
                sent_high = head;
            received_high = head;
        end
    endtask

    task host_sees_response;
        reg [15:0] number;
        reg [4:0]  tag;
        integer    k;
        begin
            number = rx_buf[0][31:16];
            tag = rx_buf[1][4:0];
            if (state != S_UP)
                responses_dropped = responses_dropped + 1;
            else if (number != rsp_expected) begin
                responses_dropped = responses_dropped + 1;
                if (diff16(number, rsp_expected) < 16'd32768 && nak_armed) begin
                    nak_due = 1'b1;
                    nak_armed = 1'b0;
                end
            end else begin
                rsp_expected = rsp_expected + 1;
                nak_armed = 1'b1;
                ctrl_due = 1'b1;
                responses_received = responses_received + 1;
                if (load_state[tag] == 0)
                    report($sformatf("response %h for tag %0d with no load outstanding", number, tag));
                else if (load_addr[tag][31:6] != rx_buf[2][31:6])
                    report($sformatf("response for tag %0d carries address %h, load was %h",
                                     tag, rx_buf[2], load_addr[tag]));
                // a response can overtake the acknowledgement of its load
                load_state[tag] = 0;
                load_pos[tag] = -1;
                if (rq_wr - rq_rd >= OUTQ)
                    report("response queue overflow");
                else begin
                    rq_tag[rq_wr % OUTQ] = tag;
                    rq_addr[rq_wr % OUTQ] = rx_buf[2];
                    rq_status[rq_wr % OUTQ] = rx_buf[0][15:8];
                    for (k = 0; k < 16; k = k + 1)
                        rq_data[rq_wr % OUTQ][32*k +: 32] = rx_buf[3 + k];
                    rq_wr = rq_wr + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Device side of the protocol, for the loopback self-test
    // ------------------------------------------------------------------
    // Open-addressed chunk memory of the device mode
    function integer dev_slot(input [25:0] chunk);
        integer slot, probes;
        begin
            slot = (chunk ^ (chunk >> 12)) % DEV_MEM;
            probes = 0;
            while (dev_used[slot] && dev_key[slot] != chunk && probes < DEV_MEM) begin
                slot = (slot + 1) % DEV_MEM;
                probes = probes + 1;
            end
            dev_slot = slot;
        end
    endfunction

    task device_frame;
        integer    slot;
        reg [7:0]  kind;
        reg [15:0] number;
        reg [3:0]  flags;
        integer    k;
        begin
            kind = rx_buf[0][7:0];
            if (kind == FT_HOST_CTRL) begin
                flags = rx_buf[1][19:16];
                number = rx_buf[1][15:0];
                if (state == S_TRAIN) begin
                    // a device sends at least one whole training period before its exchange
                    if (flags[F_RX_ALIGNED] && rx_aligned && train_bursts > 0) begin
                        state = S_EXCHANGE;
                        ctrl_due = 1'b1;
                    end
                end else if (state == S_EXCHANGE) begin
                    if (!flags[F_TRAINING]) begin
                        device_free_responses(number);
                        drsp_send = drsp_head;
                        dev_restart = 1'b0;
                        link_up;
                    end
                end else if (flags[F_TRAINING])
                    enter_training;
                else begin
                    device_free_responses(number);
                    if (flags[F_NAK])
                        drsp_send = drsp_head;
                end
            end else if (state == S_UP) begin
                number = rx_buf[0][31:16];
                if (number == dev_expected) begin
                    dev_expected = dev_expected + 1;
                    dev_credit = dev_expected + DEVICE_CREDITS;
                    dev_accepted = dev_accepted + 1;
                    nak_armed = 1'b1;
                    ctrl_due = 1'b1;
                    slot = dev_slot(rx_buf[1][31:6]);
                    if (kind != FT_LOAD && !dev_used[slot]) begin
                        dev_used[slot] = 1'b1;
                        dev_key[slot] = rx_buf[1][31:6];
                        dev_mem[slot] = 512'h0;
                    end
                    if (kind == FT_STORE) begin
                        for (k = 0; k < 16; k = k + 1)
                            dev_mem[slot][32*k +: 32] = rx_buf[3 + k];
                    end else if (kind == FT_MASKED) begin
                        for (k = 0; k < 64; k = k + 1)
                            if (k < 32 ? rx_buf[3][k] : rx_buf[4][k-32])
                                dev_mem[slot][8*k +: 8] = rx_buf[5 + k/4][8*(k%4) +: 8];
                    end else begin
                        if (drsp_tail - drsp_head >= RESPONSES)
                            report("device response buffer overflow");
                        drsp_tag[drsp_tail % RESPONSES] = rx_buf[2][4:0];
                        drsp_addr[drsp_tail % RESPONSES] = rx_buf[1];
                        drsp_data[drsp_tail % RESPONSES] = dev_used[slot] ? dev_mem[slot] : 512'h0;
                        drsp_tail = drsp_tail + 1;
                    end
                end else if (diff16(dev_expected, number) != 0 && diff16(dev_expected, number) <= 16'd32768)
                    ctrl_due = 1'b1;
                else if (nak_armed) begin
                    nak_due = 1'b1;
                    nak_armed = 1'b0;
                end
            end
        end
    endtask

    task device_free_responses(input [15:0] number);
        integer count;
        begin
            count = diff16(number, drsp_head_num);
            if (count <= drsp_send - drsp_head && count > 0) begin
                drsp_head = drsp_head + count;
                drsp_head_num = number;
                drsp_idle_words = 0;
            end
            if (drsp_send < drsp_head)
                drsp_send = drsp_head;
        end
    endtask

    // Answer a load that was never sent, for the self-test
    task device_bogus_response(input [4:0] tag);
        begin
            drsp_tag[drsp_tail % RESPONSES] = tag;
            drsp_addr[drsp_tail % RESPONSES] = 32'h0;
            drsp_data[drsp_tail % RESPONSES] = 512'h0;
            drsp_tail = drsp_tail + 1;
        end
    endtask

    // Device-side clock monitor
    generate
        if (DEVICE_MODE) begin : g_clock_monitor
            always begin
                #(200.0);
                if (state != S_TRAIN && $realtime - t_last_rx_edge > 100.0) begin
                    $display("%0.1f ns link_device: clock lost", $realtime);
                    enter_training;
                    rx_aligned = 1'b0;
                end
            end
        end
    endgenerate

endmodule
