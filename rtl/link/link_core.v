// Host link state on core_clk

module link_core #(
    parameter LOSS_CYCLES     = 32,
    parameter PRESENT_CYCLES  = 1024,
    parameter HOLD_CYCLES     = 16,
    parameter RSP_SLOTS       = 64,
    parameter CREDIT_WINDOW   = 102,
    parameter RESEND_CYCLES   = 901
) (
    input              clk,
    input              rst,

    output             ing_valid,
    output     [143:0] ing_beat,
    input              ing_pop,
    input              req_done,
    input              rsp_valid,
    output             rsp_ready,
    input      [127:0] rsp_data,
    input              rsp_last,
    input      [4:0]   rsp_tag,
    input      [7:0]   rsp_status,
    input      [25:0]  rsp_chunk,
    output             link_up,
    input              credit_stop,
    input              link_reset_req,

    input              fifo_rd_valid,
    input      [143:0] fifo_rd_data,
    output             fifo_rd_en,
    input      [9:0]   frames_committed,

    output             ram_we,
    output     [8:0]   ram_waddr,
    output     [71:0]  ram_wdata,

    input              rx_toggle,
    input              retrain_req,
    input              rx_up,
    input              tx_reset,
    input              host_ctrl_valid,
    input      [16:0]  host_ctrl_data,
    input      [3:0]   bad_frame_count,
    input      [3:0]   nak_count,
    input      [3:0]   old_count,
    input      [3:0]   overrun_count,

    output reg         link_reset,
    output reg         flush,
    output             link_down,
    output reg [15:0]  pop_seq,
    output reg [15:0]  ack_seq,
    output reg [15:0]  credit_limit,
    output reg         drained,
    output reg [15:0]  rsp_written,
    output reg [15:0]  rsp_acked,
    output reg         rewind_send,
    output reg [15:0]  rewind_seq,
    output reg         restart,

    output reg [15:0]  stat_bad_frames,
    output reg [15:0]  stat_naks,
    output reg [15:0]  stat_old_frames,
    output reg [15:0]  stat_overruns,
    output reg [15:0]  stat_replays,
    output reg [15:0]  stat_resets,
    output reg         clock_present
);

    `include "pocono_defs.vh"

    localparam L_HOLD  = 2'd0;
    localparam L_RUN   = 2'd1;
    localparam L_DRAIN = 2'd2;

    // watch the divided RX clock: lost after a gap, back after a clean stretch
    reg        toggle_seen;
    reg [5:0]  gap;
    reg [10:0] clean;
    wire       toggle_edge = (rx_toggle != toggle_seen);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            toggle_seen   <= 1'b0;
            gap           <= 6'd0;
            clean         <= 11'd0;
            clock_present <= 1'b0;
        end else begin
            toggle_seen <= rx_toggle;
            if (toggle_edge)
                gap <= 6'd0;
            else if (gap != LOSS_CYCLES - 1)
                gap <= gap + 6'd1;
            if (!toggle_edge && gap == LOSS_CYCLES - 1) begin
                clean         <= 11'd0;
                clock_present <= 1'b0;
            end else if (clean != PRESENT_CYCLES) begin
                clean <= clean + 11'd1;
            end else begin
                clock_present <= 1'b1;
            end
        end
    end

    // reset the link domains, flushing the bridge at a frame boundary
    reg  [1:0]  link_state;
    reg  [4:0]  hold_timer;
    reg         mid_frame;
    reg  [9:0]  frames_popped;
    wire        want_reset = !clock_present || retrain_req || link_reset_req || tx_reset;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_state  <= L_HOLD;
            link_reset  <= 1'b1;
            flush       <= 1'b1;
            hold_timer  <= 5'd0;
            stat_resets <= 16'd0;
        end else begin
            case (link_state)
                L_HOLD: begin
                    if (hold_timer != HOLD_CYCLES)
                        hold_timer <= hold_timer + 5'd1;
                    else if (!want_reset) begin
                        link_reset <= 1'b0;
                        flush      <= 1'b0;
                        link_state <= L_RUN;
                    end
                end
                L_RUN:
                    if (want_reset) begin
                        link_reset  <= 1'b1;
                        stat_resets <= stat_resets + 16'd1;
                        link_state  <= L_DRAIN;
                    end
                default:
                    if (!mid_frame) begin
                        flush      <= 1'b1;
                        hold_timer <= 5'd0;
                        link_state <= L_HOLD;
                    end
            endcase
        end
    end

    assign link_up   = rx_up && (link_state == L_RUN);
    assign link_down = (link_state != L_RUN);

    // hand over only frames that are whole in the bridge
    wire frames_ready = (frames_committed != frames_popped);
    wire beat_sop     = fifo_rd_data[`PC_ING_SOP];
    wire beat_eop     = fifo_rd_data[`PC_ING_EOP];

    assign ing_valid  = fifo_rd_valid && (mid_frame || (link_state == L_RUN && frames_ready));
    assign ing_beat   = fifo_rd_data;
    assign fifo_rd_en = ing_pop && ing_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mid_frame     <= 1'b0;
            frames_popped <= 10'd0;
            pop_seq       <= 16'd0;
        end else begin
            if (fifo_rd_en) begin
                if (beat_eop) begin
                    mid_frame     <= 1'b0;
                    frames_popped <= frames_popped + 10'd1;
                    pop_seq       <= pop_seq + 16'd1;
                end else if (beat_sop) begin
                    mid_frame <= 1'b1;
                end
            end
            if (link_state == L_HOLD)
                frames_popped <= 10'd0;
        end
    end

    // acknowledgements and credits; the limit steps one at a time toward
    // the acknowledged number plus the window so its Gray crossing stays
    // valid, and the slack counts how far it is behind
    reg  [6:0] credit_slack;
    wire       credit_step = !credit_stop && (credit_slack != 7'd0 || req_done);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ack_seq      <= 16'd0;
            credit_limit <= 16'd0;
            credit_slack <= CREDIT_WINDOW[6:0];
            restart      <= 1'b1;
            drained      <= 1'b1;
        end else begin
            // register the compare, it crosses to tx_sclk
            drained <= (ack_seq == pop_seq);

            if (req_done)
                ack_seq <= ack_seq + 16'd1;
            if (credit_step)
                credit_limit <= credit_limit + 16'd1;
            if (req_done && !credit_step)
                credit_slack <= credit_slack + 7'd1;
            else if (credit_step && !req_done)
                credit_slack <= credit_slack - 7'd1;
            // keep RESTART on every control frame until the host has resumed,
            // shown by its first request reaching the core; an exchange frame can
            // cross the host's answer or be lost, and a host that is up ignores it
            if (fifo_rd_en && beat_eop)
                restart <= 1'b0;
        end
    end

    // write responses into the replay buffer, 64 bits per cycle
    reg  [1:0]  rsp_beat;
    reg         rsp_half;
    // at most 64 responses are outstanding, so eight bits of distance suffice
    wire [7:0]  outstanding = rsp_written[7:0] - rsp_acked[7:0];
    wire        rsp_space   = (outstanding < RSP_SLOTS);
    wire        rsp_write   = rsp_valid && (rsp_half || rsp_beat != 2'd0 || rsp_space);
    wire [63:0] header_bytes = {22'd0, rsp_chunk, 3'd0, rsp_tag, rsp_status};
    wire [2:0]  entry = {rsp_beat, rsp_half};

    assign rsp_ready = rsp_half;
    assign ram_we    = rsp_write;
    assign ram_waddr = {rsp_written[5:0], entry};
    assign ram_wdata = {header_bytes[8*entry +: 8], rsp_half ? rsp_data[127:64] : rsp_data[63:0]};

    // the host's number frees responses below it; resend from it when asked,
    // and when it has not moved for 2048 words with responses outstanding
    wire [15:0] acked_ahead   = host_ctrl_data[15:0] - rsp_acked;
    wire        ack_in_window = (acked_ahead[15:8] == 8'd0) && (acked_ahead[7:0] <= outstanding);
    reg  [9:0]  resend_timer;
    wire        resend_due    = (resend_timer == RESEND_CYCLES - 1);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rsp_beat     <= 2'd0;
            rsp_half     <= 1'b0;
            rsp_written  <= 16'd0;
            rsp_acked    <= 16'd0;
            rewind_send  <= 1'b0;
            rewind_seq   <= 16'd0;
            resend_timer <= 10'd0;
            stat_replays <= 16'd0;
        end else begin
            rewind_send <= 1'b0;

            if (rsp_write) begin
                rsp_half <= ~rsp_half;
                if (rsp_half) begin
                    rsp_beat <= rsp_beat + 2'd1;
                    if (rsp_last) begin
                        rsp_beat    <= 2'd0;
                        rsp_written <= rsp_written + 16'd1;
                    end
                end
            end

            if (!link_up || outstanding == 8'd0 || host_ctrl_valid)
                resend_timer <= 10'd0;
            else if (!resend_due)
                resend_timer <= resend_timer + 10'd1;

            if (host_ctrl_valid) begin
                if (ack_in_window)
                    rsp_acked <= host_ctrl_data[15:0];
                if (host_ctrl_data[16]) begin
                    rewind_send  <= 1'b1;
                    rewind_seq   <= ack_in_window ? host_ctrl_data[15:0] : rsp_acked;
                    stat_replays <= stat_replays + 16'd1;
                end
            end else if (resend_due) begin
                rewind_send  <= 1'b1;
                rewind_seq   <= rsp_acked;
                resend_timer <= 10'd0;
                stat_replays <= stat_replays + 16'd1;
            end
        end
    end

    // the low four bits of each link-domain count are the crossed count
    // itself, the upper bits count its wraps
    reg [11:0] bad_frame_wraps, nak_wraps, old_wraps, overrun_wraps;
    reg [3:0]  bad_frame_seen, nak_seen, old_seen, overrun_seen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bad_frame_seen  <= 4'd0;
            nak_seen        <= 4'd0;
            old_seen        <= 4'd0;
            overrun_seen    <= 4'd0;
            bad_frame_wraps <= 12'd0;
            nak_wraps       <= 12'd0;
            old_wraps       <= 12'd0;
            overrun_wraps   <= 12'd0;
        end else begin
            bad_frame_seen <= bad_frame_count;
            nak_seen       <= nak_count;
            old_seen       <= old_count;
            overrun_seen   <= overrun_count;
            if (bad_frame_count < bad_frame_seen)
                bad_frame_wraps <= bad_frame_wraps + 12'd1;
            if (nak_count < nak_seen)
                nak_wraps <= nak_wraps + 12'd1;
            if (old_count < old_seen)
                old_wraps <= old_wraps + 12'd1;
            if (overrun_count < overrun_seen)
                overrun_wraps <= overrun_wraps + 12'd1;
        end
    end

    always @(*) begin
        stat_bad_frames = {bad_frame_wraps, bad_frame_seen};
        stat_naks       = {nak_wraps, nak_seen};
        stat_old_frames = {old_wraps, old_seen};
        stat_overruns   = {overrun_wraps, overrun_seen};
    end

endmodule
