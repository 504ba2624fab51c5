// Host link end-to-end testbench

`timescale 1ps/1ps

module tb_host_link;

    localparam MAX_REQ      = 4096;
    localparam MAX_RSP      = 2048;
    localparam BIT_PS       = 2000;
    localparam RETRAIN_PS   = 1000000000;
    localparam ALIGN_RETRAINS = 6;

    // ------------------------------------------------------------------
    // clocks and reset
    reg core_clk = 1'b0;
    reg tx_eclk  = 1'b0;
    reg core_rst = 1'b0;
    reg tx_rst   = 1'b0;

    // give the asynchronous resets a rising edge
    initial begin
        #1000;
        core_rst = 1'b1;
        tx_rst   = 1'b1;
    end

    always #9091 core_clk = ~core_clk;
    always #1999 tx_eclk  = ~tx_eclk;

    // ------------------------------------------------------------------
    // device: PHY and link
    wire         rx_sclk, tx_sclk, rx_phy_rst, tx_phy_rst;
    wire [31:0]  rx_lanes, tx_lanes;
    wire [7:0]   delay_loadn, delay_move, delay_direction;
    wire         tx_clk_pin;
    wire [7:0]   tx_data_pin;
    reg          rx_clk_pin = 1'b0;
    reg  [7:0]   rx_data_pin = 8'h00;

    wire         ing_valid;
    wire [143:0] ing_beat;
    reg          ing_pop = 1'b0;
    reg          req_done = 1'b0;
    reg          rsp_valid = 1'b0;
    wire         rsp_ready;
    reg  [127:0] rsp_data = 128'd0;
    reg          rsp_last = 1'b0;
    reg  [4:0]   rsp_tag = 5'd0;
    reg  [7:0]   rsp_status = 8'd0;
    reg  [25:0]  rsp_chunk = 26'd0;
    wire         link_up;
    reg          credit_stop = 1'b0;
    reg          link_reset_req = 1'b0;
    wire [15:0]  stat_bad_frames, stat_naks, stat_old_frames, stat_overruns, stat_retrains, stat_replays;
    wire [15:0]  stat_ack_seq, stat_credit_limit, stat_rsp_next, stat_rsp_oldest;
    wire         stat_training, stat_rx_aligned, stat_rx_clock;

    link_phy_rx phy_rx (
        .rx_clk_pad(rx_clk_pin), .rx_data_pad(rx_data_pin), .rx_phy_rst(rx_phy_rst),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .rx_sclk(rx_sclk), .rx_lanes(rx_lanes)
    );

    link_phy_tx phy_tx (
        .tx_eclk_in(tx_eclk), .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes),
        .tx_sclk(tx_sclk), .tx_clk_pad(tx_clk_pin), .tx_data_pad(tx_data_pin)
    );

    host_link dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .ing_valid(ing_valid), .ing_beat(ing_beat), .ing_pop(ing_pop), .req_done(req_done),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .rsp_tag(rsp_tag), .rsp_status(rsp_status), .rsp_chunk(rsp_chunk),
        .link_up(link_up), .credit_stop(credit_stop), .link_reset_req(link_reset_req),
        .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks), .stat_old_frames(stat_old_frames),
        .stat_overruns(stat_overruns), .stat_resets(stat_retrains), .stat_replays(stat_replays),
        .stat_ack_seq(stat_ack_seq), .stat_credit_limit(stat_credit_limit),
        .stat_rsp_next(stat_rsp_next), .stat_rsp_oldest(stat_rsp_oldest),
        .stat_training(stat_training), .stat_rx_aligned(stat_rx_aligned), .stat_rx_clock(stat_rx_clock),
        .rx_sclk(rx_sclk), .rx_phy_rst(rx_phy_rst), .rx_lanes(rx_lanes),
        .rx_delay_loadn(delay_loadn), .rx_delay_move(delay_move), .rx_delay_direction(delay_direction),
        .tx_sclk(tx_sclk), .tx_rst(tx_rst), .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes)
    );

    // ------------------------------------------------------------------
    // results
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("[%0t ns] PASS %0s", $time / 1000, name);
            end else begin
                failed = failed + 1;
                $display("[%0t ns] FAIL %0s", $time / 1000, name);
            end
            $fflush();
        end
    endtask

    task error(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("[%0t ns] ERROR %0s", $time / 1000, message);
        end
    endtask

    // ------------------------------------------------------------------
    // CRC-32 of the frame words, byte 0 first
    function [31:0] crc_word(input [31:0] crc, input [31:0] word);
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 32; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
            crc_word = c;
        end
    endfunction

    // response data the core model returns for a chunk and tag
    function [31:0] response_word(input [25:0] chunk, input [4:0] tag, input integer i);
        begin
            response_word = ({chunk, 6'd0} * 32'h9E37_79B1) ^ {tag, 27'd0} ^ (i * 32'h0101_0101) ^ 32'h5A5A_0000;
        end
    endfunction

    // ------------------------------------------------------------------
    // host request table
    reg [1:0]   req_kind [0:MAX_REQ-1];
    reg [31:0]  req_addr [0:MAX_REQ-1];
    reg [511:0] req_data [0:MAX_REQ-1];
    reg [63:0]  req_mask [0:MAX_REQ-1];
    reg [4:0]   req_tag  [0:MAX_REQ-1];

    reg [31:0]  load_addr [0:MAX_RSP-1];
    reg [4:0]   load_tag  [0:MAX_RSP-1];
    time        load_done [0:MAX_RSP-1];
    integer     load_controls [0:MAX_RSP-1];

    integer host_next_seq    = 0;
    integer host_send_ptr    = 0;
    integer host_acked       = 0;
    integer host_credit      = 0;
    integer loads_issued     = 0;
    integer rsp_expected     = 0;
    integer rsp_duplicates   = 0;
    integer host_naks_seen   = 0;
    integer resends          = 0;
    integer loads_acked      = 0;
    integer received_bad     = 0;
    integer received_ahead   = 0;
    integer host_received    = 0;
    reg     late_answers     = 1'b0;
    integer rsp_release      = 0;

    task generate_requests(input integer count, input integer load_percent);
        integer n, r, w;
        reg [511:0] data;
        begin
            for (n = 0; n < count; n = n + 1) begin
                r = $urandom % 100;
                req_addr[host_next_seq % MAX_REQ] = {$urandom, 6'd0} & 32'hFFFF_FFC0;
                for (w = 0; w < 16; w = w + 1)
                    data[32*w +: 32] = $urandom;
                req_data[host_next_seq % MAX_REQ] = data;
                req_mask[host_next_seq % MAX_REQ] = {$urandom, $urandom};
                if (r < load_percent) begin
                    req_kind[host_next_seq % MAX_REQ] = 2'd2;
                    req_tag[host_next_seq % MAX_REQ]  = loads_issued % 32;
                    load_addr[loads_issued % MAX_RSP] = req_addr[host_next_seq % MAX_REQ];
                    load_tag[loads_issued % MAX_RSP]  = loads_issued % 32;
                    loads_issued = loads_issued + 1;
                end else if (r < load_percent + 20) begin
                    req_kind[host_next_seq % MAX_REQ] = 2'd1;
                end else begin
                    req_kind[host_next_seq % MAX_REQ] = 2'd0;
                end
                host_next_seq = host_next_seq + 1;
            end
        end
    endtask

    // widen a 16-bit number to the integer count nearest to a reference
    function integer unwrap(input [15:0] value, input integer reference);
        reg [15:0] diff;
        begin
            diff = value - reference[15:0];
            unwrap = reference + (diff[15] ? diff - 65536 : diff);
        end
    endfunction

    // ------------------------------------------------------------------
    // host transmitter: protocol, framing and serializer
    reg         host_linked        = 1'b0;
    reg         host_rx_aligned    = 1'b0;
    reg         host_ctrl_due      = 1'b0;
    reg         host_rsp_nak       = 1'b0;
    reg         corrupt_request    = 1'b0;
    reg         corrupt_response   = 1'b0;
    reg         drop_response      = 1'b0;
    reg         ignore_credit      = 1'b0;
    reg         mute_answer        = 1'b0;
    integer     exchanges_ignored  = 0;
    integer     host_train_count   = 0;
    integer     host_pattern_words = 0;
    integer     words_since_ctrl   = 0;
    integer     ack_stall_words    = 0;
    integer     rsp_stall_words    = 0;
    integer     last_acked         = 0;
    reg [31:0]  frame [0:31];
    integer     frame_length       = 0;
    integer     frame_position     = 0;
    integer     host_stop_ps       = 0;
    integer     host_extra_bits    = 0;
    reg         host_running       = 1'b0;
    reg [7:0]   host_byte          = 8'h00;
    integer     lane_delay [0:7];

    task finish_frame;
        integer i;
        reg [31:0] c;
        begin
            c = 32'hFFFF_FFFF;
            for (i = 0; i < frame_length - 1; i = i + 1)
                c = crc_word(c, frame[i]);
            frame[frame_length - 1] = ~c;
            frame_position = 0;
        end
    endtask

    task build_host_control;
        begin
            frame[0] = {16'd0, 8'd0, 8'hC1};
            frame[1] = {12'd0, !host_linked, host_rx_aligned, 1'b0, host_rsp_nak, rsp_expected[15:0]};
            frame[2] = 32'd0;
            frame_length = 4;
            finish_frame;
            host_rsp_nak     = 1'b0;
            host_ctrl_due    = 1'b0;
            words_since_ctrl = 0;
        end
    endtask

    task build_request(input integer seq);
        integer i, slot;
        begin
            slot = seq % MAX_REQ;
            case (req_kind[slot])
                2'd0: begin
                    frame[0] = {seq[15:0], 8'd0, 8'hA1};
                    frame[1] = req_addr[slot];
                    frame[2] = 32'd0;
                    for (i = 0; i < 16; i = i + 1)
                        frame[3 + i] = req_data[slot][32*i +: 32];
                    frame_length = 20;
                end
                2'd1: begin
                    frame[0] = {seq[15:0], 8'd0, 8'hA2};
                    frame[1] = req_addr[slot];
                    frame[2] = 32'd0;
                    frame[3] = req_mask[slot][31:0];
                    frame[4] = req_mask[slot][63:32];
                    for (i = 0; i < 16; i = i + 1)
                        frame[5 + i] = req_data[slot][32*i +: 32];
                    frame_length = 22;
                end
                default: begin
                    frame[0] = {seq[15:0], 8'd0, 8'hA3};
                    frame[1] = req_addr[slot];
                    frame[2] = {27'd0, req_tag[slot]};
                    frame_length = 4;
                end
            endcase
            finish_frame;
            if (corrupt_request) begin
                frame[frame_length - 1] = frame[frame_length - 1] ^ 32'h0000_0100;
                corrupt_request = 1'b0;
            end
        end
    endtask

    function in_credit(input integer seq);
        reg [15:0] room;
        begin
            room      = host_credit[15:0] - seq[15:0];
            in_credit = (room != 16'd0) && !room[15];
        end
    endfunction

    task host_next_word(output [31:0] word);
        begin
            words_since_ctrl = words_since_ctrl + 1;

            // go back to the acknowledged number when nothing moves
            if (host_linked && host_acked != host_send_ptr && host_acked == last_acked)
                ack_stall_words = ack_stall_words + 1;
            else
                ack_stall_words = 0;
            last_acked = host_acked;
            if (ack_stall_words > 4000 && frame_position >= frame_length) begin
                host_send_ptr   = host_acked;
                ack_stall_words = 0;
                resends         = resends + 1;
            end

            // ask again for responses that do not arrive
            if (host_linked && rsp_expected < loads_acked)
                rsp_stall_words = rsp_stall_words + 1;
            else
                rsp_stall_words = 0;
            if (rsp_stall_words > 20000) begin
                host_rsp_nak    = 1'b1;
                host_ctrl_due   = 1'b1;
                rsp_stall_words = 0;
            end

            if (frame_position < frame_length) begin
                word = frame[frame_position];
                frame_position = frame_position + 1;
            end else if (host_pattern_words > 0) begin
                // end the bare pattern on a zero word, so training goes on in step
                word = host_pattern_words[0] ? 32'h0000_0000 : 32'hFFFF_FFFF;
                host_pattern_words = host_pattern_words - 1;
                host_train_count   = 0;
            end else if (!host_linked) begin
                if (host_train_count < 30) begin
                    word = host_train_count[0] ? 32'h0000_0000 : 32'hFFFF_FFFF;
                    host_train_count = host_train_count + 1;
                end else begin
                    host_train_count = 0;
                    build_host_control;
                    word = frame[0];
                    frame_position = 1;
                end
            end else if (host_ctrl_due || words_since_ctrl > 150) begin
                build_host_control;
                word = frame[0];
                frame_position = 1;
            end else if (host_send_ptr < host_next_seq && (ignore_credit || in_credit(host_send_ptr))) begin
                build_request(host_send_ptr);
                host_send_ptr = host_send_ptr + 1;
                word = frame[0];
                frame_position = 1;
            end else begin
                word = 32'd0;
            end
        end
    endtask

    // count loads among newly acknowledged requests
    task advance_acked(input integer value);
        begin
            while (host_acked < value) begin
                if (req_kind[host_acked % MAX_REQ] == 2'd2)
                    loads_acked = loads_acked + 1;
                host_acked = host_acked + 1;
            end
        end
    endtask

    task emit_bit(input [7:0] value);
        begin
            host_byte  = value;
            rx_clk_pin = ~rx_clk_pin;
            #(BIT_PS);
        end
    endtask

    // one byte per bit time, forwarded clock edge-aligned with the data
    initial begin : serializer
        reg [31:0] word;
        integer k;
        wait (host_running);
        forever begin
            if (host_stop_ps > 0) begin
                host_byte = 8'h00;
                #(host_stop_ps);
                host_stop_ps = 0;
            end
            while (host_extra_bits > 0) begin
                emit_bit(8'h00);
                host_extra_bits = host_extra_bits - 1;
            end
            host_next_word(word);
            for (k = 0; k < 4; k = k + 1)
                emit_bit(word[8*k +: 8]);
        end
    end

    // per-lane skew on the way to the pins
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_skew
            always @(host_byte[lane])
                rx_data_pin[lane] <= #(lane_delay[lane]) host_byte[lane];
        end
    endgenerate

    // ------------------------------------------------------------------
    // host receiver: word hunt, deframer and protocol
    reg [63:0]  rx_history = 64'd0;
    integer     rx_byte_position = 0;
    integer     rx_hunt_hits = 0;
    reg [31:0]  rx_word = 32'd0;
    reg [31:0]  rx_frame [0:31];
    integer     rx_length = 0;
    integer     rx_index = 0;
    integer     rx_train_words = 0;
    integer     device_controls = 0;
    integer     restart_exchanges = 0;
    integer     exchanges = 0;
    integer     responses_bad = 0;
    integer     responses_dropped = 0;
    time        link_time = 0;

    // Control interval (Host interface, Linking). On an idle link a control frame starts
    // at word 200 of the gap. A response on the wire at that word or later went ahead of
    // the due frame. One may, and the frame then starts by word 235; a second one fails.
    localparam  CONTROL_INTERVAL = 200;
    localparam  CONTROL_GAP_RESPONSE = 235;
    integer     rx_words = 0;
    integer     rx_frame_start = 0;
    integer     last_control_start = -1;
    integer     responses_ahead = 0;
    integer     control_gap_errors = 0;
    integer     longest_control_gap = 0;
    integer     longest_control_gap_response = 0;
    integer     control_gaps_ahead = 0;
    integer     late_meetings = 0;

    always @(tx_clk_pin) begin
        #1000;
        host_rx_byte(tx_data_pin);
    end

    task host_rx_byte(input [7:0] value);
        begin
            rx_history = {value, rx_history[63:8]};
            if (!host_rx_aligned || (!host_linked && rx_history == 64'hFFFF_FFFF_0000_0000 && rx_byte_position != 3)) begin
                if (host_rx_aligned)
                    $display("[%0t ns] host: word boundary moved", $time / 1000);
                host_rx_aligned = 1'b0;
                // a word boundary follows FF FF FF FF after 00 00 00 00
                if (rx_history == 64'hFFFF_FFFF_0000_0000) begin
                    rx_hunt_hits = rx_hunt_hits + 1;
                    rx_byte_position = 0;
                    if (rx_hunt_hits >= 3) begin
                        host_rx_aligned = 1'b1;
                        rx_length = 0;
                        rx_train_words = 0;
                    end
                end
            end else begin
                rx_word = {value, rx_word[31:8]};
                rx_byte_position = rx_byte_position + 1;
                if (rx_byte_position == 4) begin
                    rx_byte_position = 0;
                    host_rx_word(rx_word);
                end
            end
        end
    endtask

    task host_rx_word(input [31:0] word);
        begin
            rx_words = rx_words + 1;
            if (rx_length == 0) begin
                if (word == 32'hFFFF_FFFF) begin
                    rx_train_words = rx_train_words + 1;
                    // the device is training again
                    if (rx_train_words >= 4 && host_linked) begin
                        host_linked  = 1'b0;
                        host_train_count = 0;
                        $display("[%0t ns] host: device retrains", $time / 1000);
                    end
                end else if (word != 32'd0) begin
                    rx_train_words = 0;
                    if ((word[7:0] == 8'hD1 && word[31:16] == 16'd0) || word[7:0] == 8'hB1) begin
                        rx_frame[0] = word;
                        rx_frame_start = rx_words;
                        rx_index = 1;
                        rx_length = (word[7:0] == 8'hD1) ? 4 : 20;
                    end
                end
            end else begin
                rx_frame[rx_index] = word;
                rx_index = rx_index + 1;
                if (rx_index == rx_length) begin
                    host_rx_frame;
                    rx_length = 0;
                end
            end
        end
    endtask

    // Measure start to start between good device control frames while linked. A bad
    // frame or a retrain between two of them leaves that gap unmeasured.
    task control_interval(input good);
        integer gap, limit;
        begin
            if (!good || !host_linked) begin
                last_control_start = -1;
            end else if (rx_frame[0][7:0] == 8'hB1) begin
                if (last_control_start >= 0 && rx_words - last_control_start >= CONTROL_INTERVAL)
                    responses_ahead = responses_ahead + 1;
            end else if (rx_frame[0][11]) begin
                last_control_start = -1;
            end else begin
                if (last_control_start >= 0) begin
                    gap = rx_frame_start - last_control_start;
                    limit = (responses_ahead == 0) ? CONTROL_INTERVAL : CONTROL_GAP_RESPONSE;
                    if (responses_ahead == 0 && gap > longest_control_gap)
                        longest_control_gap = gap;
                    if (responses_ahead != 0 && gap > longest_control_gap_response)
                        longest_control_gap_response = gap;

                    // count the gaps where a released response waited behind the due frame
                    if (responses_ahead != 0) begin
                        control_gaps_ahead = control_gaps_ahead + 1;
                        if (late_answers && rsp_release > rsp_expected)
                            late_meetings = late_meetings + 1;
                    end

                    if (gap > limit || responses_ahead > 1) begin
                        control_gap_errors = control_gap_errors + 1;
                        if (control_gap_errors <= 5)
                            $display("[%0t ns] ERROR device control frames %0d words apart with %0d load responses ahead of the due frame, limits %0d words with none and %0d with one",
                                     $time / 1000, gap, responses_ahead, CONTROL_INTERVAL, CONTROL_GAP_RESPONSE);
                    end
                end
                last_control_start = rx_frame_start;
                responses_ahead = 0;
            end
        end
    endtask

    task host_rx_frame;
        integer i, r;
        reg [31:0] c;
        reg good;
        reg [7:0] flags;
        begin
            c = 32'hFFFF_FFFF;
            for (i = 0; i < rx_length - 1; i = i + 1)
                c = crc_word(c, rx_frame[i]);
            good = (rx_frame[rx_length - 1] == ~c);
            control_interval(good);

            if (rx_frame[0][7:0] == 8'hD1) begin
                if (good) begin
                    device_controls = device_controls + 1;
                    flags = rx_frame[0][15:8];
                    if (!host_linked && mute_answer && flags[2] && !flags[3]) begin
                        exchanges_ignored = exchanges_ignored + 1;
                    end else if (!host_linked) begin
                        if (flags[2] && host_rx_aligned && !flags[3]) begin
                            host_linked   = 1'b1;
                            advance_acked(unwrap(rx_frame[1][15:0], host_acked));
                            host_send_ptr = host_acked;
                            host_credit   = unwrap(rx_frame[1][31:16], host_acked);
                            if (rx_frame[2][15:0] != rx_frame[1][15:0])
                                error("exchange replay-from differs from the acknowledged number");
                            host_ctrl_due = 1'b1;
                            link_time     = $time;
                            exchanges     = exchanges + 1;
                            if (flags[1])
                                restart_exchanges = restart_exchanges + 1;
                            $display("[%0t ns] host: linked, resume from %0d", $time / 1000, host_send_ptr);
                        end
                    end else begin
                        advance_acked(unwrap(rx_frame[1][15:0], host_acked));
                        host_credit = unwrap(rx_frame[1][31:16], host_acked);

                        // check the received number against the acknowledged one
                        r = unwrap(rx_frame[2][31:16], host_acked);
                        if (r < host_acked || r > host_next_seq)
                            received_bad = received_bad + 1;
                        else if (r - host_acked > received_ahead)
                            received_ahead = r - host_acked;
                        if (r >= host_acked && r <= host_next_seq)
                            host_received = r;
                        if (flags[0]) begin
                            host_naks_seen = host_naks_seen + 1;
                            r = unwrap(rx_frame[2][15:0], host_acked);
                            if (r >= host_acked && r <= host_send_ptr)
                                host_send_ptr = r;
                        end
                    end
                end
            end else begin
                if (corrupt_response) begin
                    good = 1'b0;
                    corrupt_response = 1'b0;
                end
                if (drop_response && good) begin
                    drop_response = 1'b0;
                    responses_dropped = responses_dropped + 1;
                end else if (!good) begin
                    responses_bad = responses_bad + 1;
                    host_rsp_nak  = 1'b1;
                    host_ctrl_due = 1'b1;
                end else begin
                    r = unwrap(rx_frame[0][31:16], rsp_expected);
                    if (r == rsp_expected) begin
                        if (rx_frame[1][4:0] != load_tag[r % MAX_RSP] ||
                            rx_frame[2] != load_addr[r % MAX_RSP] || rx_frame[0][15:8] != 8'd0)
                            error("response header differs from its load");
                        for (i = 0; i < 16; i = i + 1)
                            if (rx_frame[3 + i] != response_word(load_addr[r % MAX_RSP][31:6], load_tag[r % MAX_RSP], i))
                                error("response data differs");
                        load_done[r % MAX_RSP] = $time;
                        load_controls[r % MAX_RSP] = device_controls;
                        rsp_expected  = rsp_expected + 1;
                        host_ctrl_due = 1'b1;
                    end else if (r < rsp_expected) begin
                        rsp_duplicates = rsp_duplicates + 1;
                    end else begin
                        host_rsp_nak  = 1'b1;
                        host_ctrl_due = 1'b1;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reference deframer on the device's deskewed words. It starts between
    // frames on the first word after the receiver aligns and counts bad frames
    // by the rules of the Host interface, so its count is what BAD_FRAMES must
    // add over a retrain in which the host sends no bad frame.
    reg  [31:0] deskewed_last     = 32'd0;
    reg         deskewed_aligned  = 1'b0;
    integer     since_host_header = 0;
    integer     alignments        = 0;
    integer     aligned_position  = 0;
    reg  [31:0] aligned_before    = 32'd0;
    reg  [31:0] aligned_first     = 32'd0;
    integer     reference_bad     = 0;
    integer     reference_left    = 0;
    reg  [31:0] reference_crc     = 32'd0;
    reg         reference_hunting = 1'b0;
    integer     reference_skipped = 0;

    function integer header_length(input [31:0] word);
        begin
            header_length = 0;
            if (word[15:8] == 8'd0)
                case (word[7:0])
                    8'hA1: header_length = 20;
                    8'hA2: header_length = 22;
                    8'hA3: header_length = 4;
                    8'hC1: header_length = (word[31:16] == 16'd0) ? 4 : 0;
                    default: header_length = 0;
                endcase
        end
    endfunction

    task reference_word(input [31:0] word);
        begin
            if (reference_left > 0) begin
                // check the CRC on the last word
                reference_left = reference_left - 1;
                if (reference_left > 0) begin
                    reference_crc = crc_word(reference_crc, word);
                end else if (word != ~reference_crc) begin
                    reference_bad     = reference_bad + 1;
                    reference_hunting = 1'b1;
                    reference_skipped = 0;
                end
            end else if (header_length(word) != 0) begin
                reference_left    = header_length(word) - 1;
                reference_crc     = crc_word(32'hFFFF_FFFF, word);
                reference_hunting = 1'b0;
            end else if (word == 32'd0) begin
                reference_hunting = 1'b0;
            end else if (!reference_hunting) begin
                // an unparsable header, then skip to an idle word or a header
                if (word != 32'hFFFF_FFFF) begin
                    reference_bad     = reference_bad + 1;
                    reference_hunting = 1'b1;
                    reference_skipped = 0;
                end
            end else begin
                reference_skipped = reference_skipped + 1;
                if (reference_skipped == 20) begin
                    reference_bad     = reference_bad + 1;
                    reference_skipped = 0;
                end
            end
        end
    endtask

    // Sample the receiver's word and aligned flag between its clock edges. The
    // position counts words from the last host control header, which is valid
    // by the end of the alignment, since the check step sees several.
    always @(negedge rx_sclk) begin
        since_host_header = (dut.rx.aligned_word == 32'h0000_00C1) ? 0 : since_host_header + 1;
        if (dut.rx_aligned && !deskewed_aligned) begin
            alignments        = alignments + 1;
            aligned_position  = since_host_header;
            aligned_before    = deskewed_last;
            aligned_first     = dut.rx.aligned_word;
            reference_left    = 0;
            reference_hunting = 1'b0;
            reference_skipped = 0;
        end
        if (dut.rx_aligned)
            reference_word(dut.rx.aligned_word);
        deskewed_aligned = dut.rx_aligned;
        deskewed_last    = dut.rx.aligned_word;
    end

    // ------------------------------------------------------------------
    // Link-domain events behind the four crossed counts. They are counted on
    // rx_sclk as the link counts them and cleared only by the core reset, so
    // each stat output must equal its count modulo 2^16 once the crossing settles.
    integer bad_frame_events = 0;
    integer nak_events       = 0;
    integer old_frame_events = 0;
    integer overrun_events   = 0;

    always @(posedge rx_sclk or posedge core_rst) begin
        if (core_rst) begin
            bad_frame_events = 0;
            nak_events       = 0;
            old_frame_events = 0;
            overrun_events   = 0;
        end else begin
            if (dut.rx_bad_frame)
                bad_frame_events = bad_frame_events + 1;
            if (dut.rx_nak_sent)
                nak_events = nak_events + 1;
            if (dut.rx_old_frame)
                old_frame_events = old_frame_events + 1;
            if (dut.rx_overrun)
                overrun_events = overrun_events + 1;
        end
    end

    // ------------------------------------------------------------------
    // transaction layer model on core_clk
    integer core_seq       = 0;
    integer core_beat      = 0;
    integer done_pending   = 0;
    integer done_count     = 0;
    integer first_pop_gap  = 0;
    reg [143:0] core_beats [0:4];
    integer rsp_queue_head = 0;
    integer rsp_queue_tail = 0;
    reg [31:0] rsp_queue_addr [0:63];
    reg [4:0]  rsp_queue_tag  [0:63];
    integer rsp_beat = 0;
    integer pop_percent = 80;

    task core_frame_done;
        integer slot, i;
        reg [25:0] chunk;
        reg [511:0] data;
        begin
            slot  = core_seq % MAX_REQ;
            chunk = req_addr[slot][31:6];
            if (core_seq >= host_next_seq) begin
                error("core received a frame the host never made");
            end else if (req_kind[slot] == 2'd2) begin
                if (core_beat != 1 || core_beats[0][141:140] != 2'd2 || core_beats[0][25:0] != chunk ||
                    core_beats[0][36:32] != req_tag[slot])
                    error("load beat differs");
                rsp_queue_addr[rsp_queue_tail % 64] = req_addr[slot];
                rsp_queue_tag[rsp_queue_tail % 64]  = req_tag[slot];
                rsp_queue_tail = rsp_queue_tail + 1;
            end else begin
                for (i = 0; i < 4; i = i + 1)
                    data[128*i +: 128] = core_beats[i][127:0];
                if (core_beats[0][139:128] != chunk[25:14] || core_beats[1][139:128] != chunk[13:2] ||
                    core_beats[2][139:128] != {10'd0, chunk[1:0]} || core_beats[3][139:128] != 12'd0)
                    error("chunk fragments differ");
                if (data != req_data[slot])
                    error("store data differs");
                if (req_kind[slot] == 2'd1) begin
                    if (core_beat != 5 || core_beats[4][63:0] != req_mask[slot] || core_beats[0][141:140] != 2'd1)
                        error("masked store differs");
                end else if (core_beat != 4 || core_beats[0][141:140] != 2'd0) begin
                    error("store beats differ");
                end
            end
            core_seq     = core_seq + 1;
            done_pending = done_pending + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst) begin
            ing_pop   <= 1'b0;
            req_done  <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            // pop beats and rebuild frames
            if (ing_valid && ing_pop) begin
                if (ing_beat[143] != (core_beat == 0))
                    error("start of frame out of place");
                if (core_beat < 5)
                    core_beats[core_beat] = ing_beat;
                core_beat = core_beat + 1;
                if (ing_beat[142]) begin
                    core_frame_done;
                    core_beat = 0;
                end
            end
            ing_pop <= (($urandom % 100) < pop_percent) && (rsp_queue_tail - rsp_queue_head < 48);

            // complete requests in order, a few cycles later
            req_done <= 1'b0;
            if (done_pending > 0 && ($urandom % 4) == 0) begin
                req_done     <= 1'b1;
                done_pending = done_pending - 1;
                done_count   = done_count + 1;
            end

            // return load responses
            if (rsp_valid && rsp_ready) begin
                rsp_beat = rsp_beat + 1;
                if (rsp_beat == 4) begin
                    rsp_beat = 0;
                    rsp_queue_head = rsp_queue_head + 1;
                end
            end
            if (rsp_queue_head != rsp_queue_tail && (!late_answers || rsp_queue_head < rsp_release)) begin
                rsp_valid  <= 1'b1;
                rsp_chunk  <= rsp_queue_addr[rsp_queue_head % 64][31:6];
                rsp_tag    <= rsp_queue_tag[rsp_queue_head % 64];
                rsp_status <= 8'd0;
                rsp_last   <= (rsp_beat == 3);
                rsp_data   <= {response_word(rsp_queue_addr[rsp_queue_head % 64][31:6], rsp_queue_tag[rsp_queue_head % 64], 4*rsp_beat + 3),
                               response_word(rsp_queue_addr[rsp_queue_head % 64][31:6], rsp_queue_tag[rsp_queue_head % 64], 4*rsp_beat + 2),
                               response_word(rsp_queue_addr[rsp_queue_head % 64][31:6], rsp_queue_tag[rsp_queue_head % 64], 4*rsp_beat + 1),
                               response_word(rsp_queue_addr[rsp_queue_head % 64][31:6], rsp_queue_tag[rsp_queue_head % 64], 4*rsp_beat)};
            end else begin
                rsp_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // scenario helpers
    task wait_linked(input integer limit_us, output integer taken_ns);
        time start;
        begin
            start = $time;
            while (!(link_up && host_linked) && ($time - start) < limit_us * 1000000)
                #100000;
            taken_ns = ($time - start) / 1000;
        end
    endtask

    task wait_quiet(input integer limit_us, output reg done);
        time start;
        begin
            start = $time;
            while (!(core_seq == host_next_seq && host_acked == host_next_seq && rsp_expected == loads_issued) &&
                   ($time - start) < limit_us * 1000000)
                #200000;
            done = (core_seq == host_next_seq && host_acked == host_next_seq && rsp_expected == loads_issued);
            if (!done)
                $display("[%0t ns] waiting: core %0d host sent %0d acked %0d made %0d, responses %0d of %0d",
                         $time / 1000, core_seq, host_send_ptr, host_acked, host_next_seq, rsp_expected, loads_issued);
        end
    endtask

    // Compare the crossed counts with the events once no event has come for
    // 16 core cycles, three times what the Gray crossing and the wrap count take.
    task check_event_counts(input [8*64-1:0] name);
        integer total;
        reg     equal;
        begin
            total = -1;
            while (total != bad_frame_events + nak_events + old_frame_events + overrun_events) begin
                total = bad_frame_events + nak_events + old_frame_events + overrun_events;
                repeat (16) @(posedge core_clk);
            end
            equal = (stat_bad_frames == bad_frame_events[15:0]) && (stat_naks == nak_events[15:0]) &&
                    (stat_old_frames == old_frame_events[15:0]) && (stat_overruns == overrun_events[15:0]);
            $display("    crossed counts against events: bad frames %0d of %0d, NAKs %0d of %0d, old frames %0d of %0d, overruns %0d of %0d",
                     stat_bad_frames, bad_frame_events, stat_naks, nak_events,
                     stat_old_frames, old_frame_events, stat_overruns, overrun_events);
            check(equal, name);
        end
    endtask

    // word after the host control header on which retrain n aligns
    function integer align_target(input integer n);
        case (n % 4)
            0:       align_target = 4;
            1:       align_target = 1;
            2:       align_target = 2;
            default: align_target = 3;
        endcase
    endfunction

    task clock_stop(input integer stop_ns, input integer phase_bits);
        begin
            host_stop_ps    = stop_ns * 1000;
            host_extra_bits = phase_bits;
            wait (host_stop_ps == 0);
        end
    endtask

    // ------------------------------------------------------------------
    // scenario
    integer taken_ns, base_retrains, base_bad, base_naks, base_replays, base_loads, base_ahead, i;
    integer base_reference, base_alignments, pattern_length, align_mismatches;
    integer align_offset [0:1];
    integer align_after_header, align_after_flags, align_after_crc, align_unfinished;
    real    response_rate, net_rate, burst_ps;
    integer burst_controls;
    integer clean_bad, clean_naks, clean_old, clean_overruns, base_overruns, base_old;
    reg     done;
    time    restart_time;

    initial begin
        // skew: lanes 1 and 5 two bit times late, lane 3 one, and a fraction on every lane
        lane_delay[0] = 300;
        lane_delay[1] = 2 * BIT_PS + 550;
        lane_delay[2] = 120;
        lane_delay[3] = BIT_PS + 900;
        lane_delay[4] = 0;
        lane_delay[5] = 2 * BIT_PS + 1300;
        lane_delay[6] = 760;
        lane_delay[7] = 410;

        #200000;
        tx_rst = 1'b0;
        #100000;
        core_rst = 1'b0;
        host_running = 1'b1;

        // training with two bit times of skew
        wait_linked(1000, taken_ns);
        check(link_up && host_linked, "initial training links with two bit times of skew");
        check(restart_exchanges == 1, "the exchange after the core reset carries RESTART");
        $display("    initial training took %0d ns", taken_ns);
        check_event_counts("crossed counts match the events after training");
        clean_bad      = stat_bad_frames;
        clean_naks     = stat_naks;
        clean_old      = stat_old_frames;
        clean_overruns = stat_overruns;

        // plain traffic
        generate_requests(300, 20);
        wait_quiet(400, done);
        check(done && errors == 0, "300 requests delivered once and in order, responses returned");
        check(stat_naks == 0, "no replay request in clean traffic");

        // a burst of loads: responses 32 to 95 of it must leave back to back with
        // only control frames between them, 64 bytes in 20 words of 8 ns
        base_loads = loads_issued;
        generate_requests(96, 100);
        wait_quiet(400, done);
        burst_ps       = load_done[(base_loads + 95) % MAX_RSP] - load_done[(base_loads + 32) % MAX_RSP];
        burst_controls = load_controls[(base_loads + 95) % MAX_RSP] - load_controls[(base_loads + 32) % MAX_RSP];
        response_rate  = 64.0 * 63 * 1.0e6 / burst_ps;
        net_rate       = 64.0 * 63 * 1.0e6 / (burst_ps - burst_controls * 4 * 8000.0);
        $display("    load responses 32 to 95 of the burst: %0.1f MB/s, %0d control frames between them, %0.1f MB/s without them",
                 response_rate, burst_controls, net_rate);
        check(done && errors == 0 && net_rate >= 398.0, "load responses back to back at the link's payload rate");

        // Answer pairs of loads 0.8 to 2.4 us late on an otherwise idle link, so that
        // two written responses can meet a control frame that falls due
        base_ahead   = control_gaps_ahead;
        rsp_release  = rsp_queue_tail;
        late_answers = 1'b1;
        for (i = 0; i < 60; i = i + 1) begin
            generate_requests(2, 100);
            wait (rsp_queue_tail == rsp_release + 2);
            #(800000 + $urandom % 1600001);
            rsp_release = rsp_release + 2;
            wait_quiet(100, done);
        end
        late_answers = 1'b0;
        $display("    late pairs: %0d gaps with a response ahead of the due control frame, %0d with the second response released",
                 control_gaps_ahead - base_ahead, late_meetings);
        check(done && errors == 0 && late_meetings > 0, "late response pairs meet due control frames");
        check_event_counts("crossed counts match the events after clean traffic");
        check(stat_bad_frames == clean_bad && stat_naks == clean_naks &&
              stat_old_frames == clean_old && stat_overruns == clean_overruns,
              "clean traffic leaves every crossed count unchanged");

        // CRC error on a request, replay from the expected number
        base_bad  = stat_bad_frames;
        base_naks = stat_naks;
        generate_requests(20, 20);
        #2000000;
        corrupt_request = 1'b1;
        generate_requests(80, 20);
        wait_quiet(400, done);
        check(done && errors == 0, "CRC error replayed, nothing lost or doubled");
        check(stat_bad_frames == base_bad + 1 && stat_naks >= base_naks + 1 && host_naks_seen >= 1,
              "CRC error counted and NAK returned");
        check_event_counts("crossed counts match the events after a CRC error");

        // CRC error on a load response, host asks for a replay
        base_replays = stat_replays;
        generate_requests(40, 60);
        #1000000;
        corrupt_response = 1'b1;
        generate_requests(40, 60);
        wait_quiet(400, done);
        check(done && errors == 0 && responses_bad >= 1, "load response replayed after a CRC error");
        check(stat_replays >= base_replays + 1, "response replay counted");

        // the last response of a batch lost without a NAK, resent after 2048 words
        base_replays = stat_replays;
        generate_requests(5, 100);
        wait_quiet(400, done);
        generate_requests(1, 100);
        drop_response = 1'b1;
        wait_quiet(400, done);
        check(done && errors == 0 && responses_dropped == 1, "lost last response resent without a NAK");
        check(stat_replays == base_replays + 1, "response resend after 2048 words counted");

        // clock stop in mid-traffic, restart on a new word phase
        base_retrains = stat_retrains;
        generate_requests(300, 20);
        #3000000;
        clock_stop(20000, 1);
        restart_time = $time;
        check(stat_retrains == base_retrains + 1, "clock loss detected and link reset");
        wait_linked(1000, taken_ns);
        check(link_up && host_linked, "link retrains after the clock returns");
        check(($time - restart_time) < RETRAIN_PS, "retrain within 1 ms of the clock's return");
        $display("    clock returned to linked: %0d ns", ($time - restart_time) / 1000);
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled across the clock stop");

        // short gap below the loss threshold, word phase moved by three bits
        base_retrains = stat_retrains;
        generate_requests(300, 20);
        #2000000;
        clock_stop(150, 3);
        restart_time = $time;
        #3000000;
        check(stat_retrains >= base_retrains + 1, "short clock gap with a new phase forces a retrain");
        wait_linked(1000, taken_ns);
        check(link_up && host_linked && ($time - restart_time) < RETRAIN_PS, "link back within 1 ms after a short gap");
        $display("    short gap to linked: %0d ns", ($time - restart_time) / 1000);
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled across the short gap");

        // word slip: eight bad frames in a row start a retrain
        base_retrains = stat_retrains;
        base_bad      = stat_bad_frames;
        generate_requests(300, 10);
        #2000000;
        host_extra_bits = 1;
        #4000000;
        check(stat_retrains == base_retrains + 1 && stat_bad_frames >= base_bad + 8,
              "word slip retrains after eight bad frames");
        wait_linked(1000, taken_ns);
        check(link_up && host_linked, "link back after the word slip");
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled across the word slip");
        check_event_counts("crossed counts match the events after the word slip");

        // the host trains while linked
        base_retrains = stat_retrains;
        generate_requests(200, 20);
        #2000000;
        host_linked      = 1'b0;
        host_rx_aligned  = 1'b0;
        rx_hunt_hits     = 0;
        host_train_count = 0;
        #2000000;
        check(stat_retrains == base_retrains + 1, "training pattern while linked starts a retrain");
        wait_linked(1000, taken_ns);
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled across a host retrain");

        // Retrains that align at chosen words of the host's training period. The
        // alignment ends a fixed number of words after the receiver's reset, so
        // the pattern words sent after that reset pick the word. The deskew's
        // length depends on the parity of the count, so the first two retrains
        // measure the offset for each parity, and the rest aim with it.
        base_naks          = stat_naks;
        align_offset[0]    = 0;
        align_offset[1]    = 0;
        align_mismatches   = 0;
        align_after_header = 0;
        align_after_flags  = 0;
        align_after_crc    = 0;
        align_unfinished   = 0;
        for (i = 0; i < ALIGN_RETRAINS; i = i + 1) begin
            generate_requests(20, 20);
            #1000000;
            base_bad        = stat_bad_frames;
            base_reference  = reference_bad;
            base_alignments = alignments;
            if (i < 2) begin
                pattern_length = 408 + i;
            end else begin
                pattern_length = 408 + (align_offset[0] - align_target(i - 2) + 34) % 34;
                if (pattern_length % 2 != 0)
                    pattern_length = 408 + (align_offset[1] - align_target(i - 2) + 34) % 34;
            end
            host_linked        = 1'b0;
            host_rx_aligned    = 1'b0;
            rx_hunt_hits       = 0;
            host_pattern_words = 1000000;

            // Count the pattern from the end of the receiver's reset, as the link
            // reset ends a varying number of core clocks after the pattern starts.
            // Setting the count can repeat one pattern word, which costs the
            // sweep's first tap a few matches.
            wait (dut.rx_rst);
            wait (!dut.rx_rst);
            host_pattern_words = pattern_length;
            wait (alignments > base_alignments);
            wait_linked(1000, taken_ns);
            wait_quiet(600, done);
            if (!done)
                align_unfinished = align_unfinished + 1;

            // tally the word the alignment ended on
            align_offset[pattern_length % 2] = (aligned_position + pattern_length) % 34;
            if (aligned_position == 1)
                align_after_header = align_after_header + 1;
            if (aligned_position == 2)
                align_after_flags = align_after_flags + 1;
            if (aligned_position == 4)
                align_after_crc = align_after_crc + 1;
            if (stat_bad_frames - base_bad != reference_bad - base_reference)
                align_mismatches = align_mismatches + 1;
            $display("    retrain %0d: %0d pattern words after the reset, first aligned word %0d after the host control header (%08h, before it %08h), BAD_FRAMES +%0d, expected +%0d",
                     i, pattern_length, aligned_position, aligned_first, aligned_before,
                     stat_bad_frames - base_bad, reference_bad - base_reference);
        end
        check(align_unfinished == 0 && errors == 0, "no store lost or doubled across retrains at chosen words");
        check(align_mismatches == 0 && stat_naks == base_naks,
              "BAD_FRAMES counts only words from the alignment on, no NAK");
        check(align_after_header > 0 && align_after_flags > 0 && align_after_crc > 0,
              "alignments end after a control header, flags and CRC");
        check_event_counts("crossed counts match the events after the retrains");

        // link domain reset requested from the core in mid-traffic
        base_retrains = stat_retrains;
        generate_requests(300, 20);
        #3000000;
        @(posedge core_clk);
        link_reset_req <= 1'b1;
        @(posedge core_clk);
        link_reset_req <= 1'b0;
        #1000000;
        check(stat_retrains == base_retrains + 1 && !link_up, "link reset from the core takes the link down");
        wait_linked(1000, taken_ns);
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled across a link reset");

        // an exchange the host never answers sends the device back to training
        base_retrains = stat_retrains;
        mute_answer = 1'b1;
        @(posedge core_clk);
        link_reset_req <= 1'b1;
        @(posedge core_clk);
        link_reset_req <= 1'b0;
        wait (exchanges_ignored > 0);
        #50000000;
        check(stat_retrains == base_retrains + 2, "unanswered exchange retrains after 4096 words");
        mute_answer = 1'b0;
        generate_requests(100, 20);
        wait_linked(1000, taken_ns);
        wait_quiet(600, done);
        check(done && errors == 0, "traffic completes after the exchange is answered");

        // a reset of the transmit PLL alone resets the link
        base_retrains = stat_retrains;
        generate_requests(200, 20);
        #2000000;
        tx_rst = 1'b1;
        #1000000;
        tx_rst = 1'b0;
        check(stat_retrains == base_retrains + 1, "transmit reset alone resets the link");
        wait_linked(1000, taken_ns);
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled across a transmit reset");

        // a host that ignores the credit limit overruns the bridge
        base_naks   = stat_naks;
        base_overruns = overrun_events;
        base_old    = old_frame_events;
        pop_percent = 0;
        credit_stop = 1'b1;
        ignore_credit = 1'b1;
        generate_requests(250, 0);
        #30000000;
        check(stat_overruns != 0 && stat_naks > base_naks, "credit overrun dropped, counted and answered with a NAK");

        // Resend from the received number every 2 us while the bridge stays full, as
        // a short host time-out would. Each resend is one more overrun without a NAK.
        for (i = 0; i < 20; i = i + 1) begin
            host_send_ptr = (host_received > host_acked) ? host_received : host_acked;
            #2000000;
        end
        check_event_counts("crossed counts match the events during an overrun");

        // resend once from the acknowledged number, so the requests in the bridge come again as old
        host_send_ptr = host_acked;
        ignore_credit = 1'b0;
        credit_stop   = 1'b0;
        pop_percent   = 80;
        wait_quiet(600, done);
        check(done && errors == 0, "no store lost or doubled after a credit overrun");
        check_event_counts("crossed counts match the events after an overrun");
        $display("    overrun phase: %0d overruns, %0d old frames",
                 overrun_events - base_overruns, old_frame_events - base_old);
        check(overrun_events - base_overruns >= 16 && old_frame_events - base_old >= 16,
              "16 or more overruns and old frames wrap their crossed counts");

        // credit stop holds the limit
        credit_stop = 1'b1;
        #2000000;
        generate_requests(300, 0);
        #20000000;
        check(core_seq < host_next_seq && (host_send_ptr - host_acked) <= 102,
              "credit stop holds the host within the window");
        credit_stop = 1'b0;
        wait_quiet(600, done);
        check(done && errors == 0, "traffic completes after credits resume");

        check_event_counts("crossed counts match the events at the end");
        check(errors == 0, "no data or order error");
        check(received_bad == 0 && received_ahead > 0,
              "received number within the acknowledged and made requests");
        $display("    received number up to %0d ahead of the acknowledged number", received_ahead);
        check(restart_exchanges == 1, "no exchange after requests were taken carries RESTART");
        check(control_gap_errors == 0, "control frames 200 words apart, 235 with one response ahead");
        $display("    longest control frame gap %0d words, %0d with a load response ahead of the due frame (%0d such gaps)",
                 longest_control_gap, longest_control_gap_response, control_gaps_ahead);
        $display("    %0d exchanges, %0d with RESTART", exchanges, restart_exchanges);
        $display("    bad frames %0d, NAKs %0d, response replays %0d, retrains %0d, host resends %0d, duplicate responses %0d",
                 stat_bad_frames, stat_naks, stat_replays, stat_retrains, resends, rsp_duplicates);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "host link testbench failed");
        $finish;
    end

    // global time-out
    initial begin
        #(64'd20_000_000_000);
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "host link testbench timed out");
    end

endmodule
