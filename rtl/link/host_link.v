// Host link

module host_link #(
    parameter HALF_UI_TAPS     = 40,
    parameter SETTLE_CYCLES    = 8,
    parameter OBSERVE_CYCLES   = 64,
    parameter VERIFY_CYCLES    = 128,
    parameter TRAINING_WORDS   = 30,
    parameter CONTROL_INTERVAL = 200,
    parameter LOSS_CYCLES      = 32,
    parameter PRESENT_CYCLES   = 1024
) (
    input          core_clk,
    input          core_rst,

    output         ing_valid,
    output [143:0] ing_beat,
    input          ing_pop,
    input          req_done,
    input          rsp_valid,
    output         rsp_ready,
    input  [127:0] rsp_data,
    input          rsp_last,
    input  [4:0]   rsp_tag,
    input  [7:0]   rsp_status,
    input  [25:0]  rsp_chunk,
    output         link_up,
    input          credit_stop,
    input          link_reset_req,

    output [15:0]  stat_bad_frames,
    output [15:0]  stat_naks,
    output [15:0]  stat_old_frames,
    output [15:0]  stat_overruns,
    output [15:0]  stat_resets,
    output [15:0]  stat_replays,
    output [15:0]  stat_ack_seq,
    output [15:0]  stat_credit_limit,
    output [15:0]  stat_rsp_next,
    output [15:0]  stat_rsp_oldest,
    output         stat_training,
    output         stat_rx_aligned,
    output         stat_rx_clock,

    input          rx_sclk,
    output         rx_phy_rst,
    input  [31:0]  rx_lanes,
    output [7:0]   rx_delay_loadn,
    output [7:0]   rx_delay_move,
    output [7:0]   rx_delay_direction,

    input          tx_sclk,
    input          tx_rst,
    output         tx_phy_rst,
    output [31:0]  tx_lanes
);

    // core-side state and its outputs to the link domains
    wire         link_reset, flush, link_down, drained, rewind_send, restart;
    wire [15:0]  pop_seq, ack_seq, credit_limit, rsp_acked, rewind_seq;
    /* verilator lint_off UNUSEDSIGNAL */
    // only the low bits of the response count cross to the transmitter
    wire [15:0]  rsp_written;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         fifo_rd_valid, fifo_rd_en;
    wire [143:0] fifo_rd_data;
    wire [9:0]   frames_committed_core;
    wire         ram_we;
    wire [8:0]   ram_waddr;
    wire [71:0]  ram_wdata;
    wire         rx_toggle_core, retrain_core, aligned_core, tx_rst_core;
    wire [1:0]   state_core;
    wire         host_ctrl_valid_core;
    wire [16:0]  host_ctrl_data_core;
    wire [3:0]   bad_frame_core, nak_core, old_core, overrun_core;

    // domain resets, each released on its own clock
    wire rx_rst, rx_monitor_rst, fifo_wrst, fifo_rrst, tx_link_rst, tx_gearing_rst;

    pc_reset_sync reset_rx      (.clk(rx_sclk),  .arst(link_reset),          .rst(rx_rst));
    pc_reset_sync reset_monitor (.clk(rx_sclk),  .arst(core_rst),            .rst(rx_monitor_rst));
    pc_reset_sync reset_fifo_w  (.clk(rx_sclk),  .arst(flush),               .rst(fifo_wrst));
    pc_reset_sync reset_fifo_r  (.clk(core_clk), .arst(flush),               .rst(fifo_rrst));
    pc_reset_sync reset_tx      (.clk(tx_sclk),  .arst(link_reset | tx_rst), .rst(tx_link_rst));

    // keep the forwarded clock and the word boundary running through link resets
    pc_reset_sync reset_gearing (.clk(tx_sclk),  .arst(tx_rst),              .rst(tx_gearing_rst));

    assign rx_phy_rst = rx_rst;
    assign tx_phy_rst = tx_gearing_rst;

    // receive path
    wire         fifo_wr_en, fifo_wr_full, frame_pushed;
    wire [143:0] fifo_wr_data;
    wire         rx_aligned, rx_retrain, reack_toggle;
    wire         rx_bad_frame, rx_nak_sent, rx_old_frame, rx_overrun, host_ctrl_valid;
    wire [1:0]   rx_state;
    wire [15:0]  expected_seq;
    wire [16:0]  host_ctrl_data;

    // pop_seq is still while the link is down, so it is sampled directly
    link_rx #(
        .HALF_UI_TAPS(HALF_UI_TAPS), .SETTLE_CYCLES(SETTLE_CYCLES),
        .OBSERVE_CYCLES(OBSERVE_CYCLES), .VERIFY_CYCLES(VERIFY_CYCLES)
    ) rx (
        .clk(rx_sclk), .rst(rx_rst), .lanes(rx_lanes),
        .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move), .delay_direction(rx_delay_direction),
        .resume_seq(pop_seq),
        .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_wr_full(fifo_wr_full),
        .frame_pushed(frame_pushed),
        .aligned(rx_aligned), .link_state(rx_state), .retrain_req(rx_retrain),
        .expected_seq(expected_seq), .reack_toggle(reack_toggle),
        .bad_frame(rx_bad_frame), .nak_sent(rx_nak_sent), .old_frame(rx_old_frame), .overrun(rx_overrun),
        .host_ctrl_valid(host_ctrl_valid), .host_ctrl_data(host_ctrl_data)
    );

    // ingress bridge, four block RAMs
    /* verilator lint_off UNUSEDSIGNAL */
    // credits bound the fill level, so the levels are not needed
    wire [9:0] fifo_wr_level, fifo_rd_level;
    /* verilator lint_on UNUSEDSIGNAL */

    pc_async_fifo #(.ADDR_W(9), .DATA_W(144), .BLOCK(1), .FULL_Q(1)) ingress (
        .wclk(rx_sclk), .wrst(fifo_wrst), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
        .wr_full(fifo_wr_full), .wr_level(fifo_wr_level),
        .rclk(core_clk), .rrst(fifo_rrst), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
        .rd_valid(fifo_rd_valid), .rd_level(fifo_rd_level)
    );

    // count whole frames pushed, reset with the bridge
    reg [9:0] frames_committed;

    always @(posedge rx_sclk or posedge fifo_wrst) begin
        if (fifo_wrst)
            frames_committed <= 10'd0;
        else if (frame_pushed)
            frames_committed <= frames_committed + 10'd1;
    end

    link_gray_cross #(.WIDTH(10)) cross_frames (
        .src_clk(rx_sclk), .src_rst(fifo_wrst), .src_count(frames_committed),
        .dst_clk(core_clk), .dst_rst(fifo_rrst), .dst_count(frames_committed_core)
    );

    // clock monitor toggle and event counts, kept across link resets
    reg [3:0] rx_divider, bad_frame_count, nak_count, old_count, overrun_count;

    always @(posedge rx_sclk or posedge rx_monitor_rst) begin
        if (rx_monitor_rst) begin
            rx_divider      <= 4'd0;
            bad_frame_count <= 4'd0;
            nak_count       <= 4'd0;
            old_count       <= 4'd0;
            overrun_count   <= 4'd0;
        end else begin
            rx_divider <= rx_divider + 4'd1;
            if (rx_bad_frame)
                bad_frame_count <= bad_frame_count + 4'd1;
            if (rx_nak_sent)
                nak_count <= nak_count + 4'd1;
            if (rx_old_frame)
                old_count <= old_count + 4'd1;
            if (rx_overrun)
                overrun_count <= overrun_count + 4'd1;
        end
    end

    pc_sync #(.WIDTH(1)) sync_toggle (
        .clk(core_clk), .rst(core_rst), .d(rx_divider[3]), .q(rx_toggle_core)
    );

    link_gray_cross #(.WIDTH(4)) cross_bad_frames (
        .src_clk(rx_sclk), .src_rst(rx_monitor_rst), .src_count(bad_frame_count),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(bad_frame_core)
    );

    link_gray_cross #(.WIDTH(4)) cross_naks (
        .src_clk(rx_sclk), .src_rst(rx_monitor_rst), .src_count(nak_count),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(nak_core)
    );

    link_gray_cross #(.WIDTH(4)) cross_old (
        .src_clk(rx_sclk), .src_rst(rx_monitor_rst), .src_count(old_count),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(old_core)
    );

    link_gray_cross #(.WIDTH(4)) cross_overruns (
        .src_clk(rx_sclk), .src_rst(rx_monitor_rst), .src_count(overrun_count),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(overrun_core)
    );

    // receive status and host control into core_clk; the link state is
    // Gray coded and steps one bit at a time
    pc_sync #(.WIDTH(5)) sync_rx_status (
        .clk(core_clk), .rst(core_rst),
        .d({rx_retrain, rx_state, rx_aligned, tx_rst}),
        .q({retrain_core, state_core, aligned_core, tx_rst_core})
    );

    // a resend request is never lost when two host control frames merge
    link_mailbox #(.WIDTH(17), .STICKY(1)) cross_host_ctrl (
        .src_clk(rx_sclk), .src_rst(rx_rst), .src_send(host_ctrl_valid), .src_data(host_ctrl_data),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_clear(link_down),
        .dst_valid(host_ctrl_valid_core), .dst_data(host_ctrl_data_core)
    );

    link_core #(
        .LOSS_CYCLES(LOSS_CYCLES), .PRESENT_CYCLES(PRESENT_CYCLES)
    ) core (
        .clk(core_clk), .rst(core_rst),
        .ing_valid(ing_valid), .ing_beat(ing_beat), .ing_pop(ing_pop), .req_done(req_done),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .rsp_tag(rsp_tag), .rsp_status(rsp_status), .rsp_chunk(rsp_chunk),
        .link_up(link_up), .credit_stop(credit_stop), .link_reset_req(link_reset_req),
        .fifo_rd_valid(fifo_rd_valid), .fifo_rd_data(fifo_rd_data), .fifo_rd_en(fifo_rd_en),
        .frames_committed(frames_committed_core),
        .ram_we(ram_we), .ram_waddr(ram_waddr), .ram_wdata(ram_wdata),
        .rx_toggle(rx_toggle_core), .retrain_req(retrain_core), .rx_up(state_core == 2'b11),
        .tx_reset(tx_rst_core),
        .host_ctrl_valid(host_ctrl_valid_core), .host_ctrl_data(host_ctrl_data_core),
        .bad_frame_count(bad_frame_core), .nak_count(nak_core),
        .old_count(old_core), .overrun_count(overrun_core),
        .link_reset(link_reset), .flush(flush), .link_down(link_down),
        .pop_seq(pop_seq), .ack_seq(ack_seq), .credit_limit(credit_limit), .drained(drained),
        .rsp_written(rsp_written), .rsp_acked(rsp_acked),
        .rewind_send(rewind_send), .rewind_seq(rewind_seq), .restart(restart),
        .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks),
        .stat_old_frames(stat_old_frames), .stat_overruns(stat_overruns),
        .stat_replays(stat_replays), .stat_resets(stat_resets),
        .clock_present(stat_rx_clock)
    );

    assign stat_ack_seq      = ack_seq;
    assign stat_credit_limit = credit_limit;
    assign stat_rsp_next     = rsp_written;
    assign stat_rsp_oldest   = rsp_acked;
    assign stat_training     = !link_up;
    assign stat_rx_aligned   = aligned_core;

    // Load-response replay buffer, two block RAMs. Their output register is
    // on, because the block RAM's clock-to-out alone takes 4.3 ns of tx_sclk.
    wire        ram_re;
    wire [8:0]  ram_raddr;
    wire [71:0] ram_rdata;

    pc_ram_2p #(.ADDR_W(9), .DATA_W(72), .BE_W(1), .OUTPUT_REG(1)) replay (
        .wclk(core_clk), .we(ram_we), .wbe(1'b1), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(tx_sclk), .re(ram_re), .raddr(ram_raddr), .rdata(ram_rdata)
    );

    // core state into the transmit domain
    wire [15:0] ack_tx, limit_tx, nak_from_tx, rewind_tx;
    wire [6:0]  written_tx;
    wire [1:0]  state_tx;
    wire        rewind_valid_tx, aligned_tx, restart_tx, drained_tx, nak_valid_tx, reack_tx;

    link_gray_cross #(.WIDTH(16)) cross_ack (
        .src_clk(core_clk), .src_rst(core_rst), .src_count(ack_seq),
        .dst_clk(tx_sclk), .dst_rst(tx_link_rst), .dst_count(ack_tx)
    );

    link_gray_cross #(.WIDTH(16)) cross_limit (
        .src_clk(core_clk), .src_rst(core_rst), .src_count(credit_limit),
        .dst_clk(tx_sclk), .dst_rst(tx_link_rst), .dst_count(limit_tx)
    );

    // The received number steps by one while the link is up. It jumps to the
    // core's number only before that, when the transmitter sends the
    // acknowledged number in its place.
    wire [15:0] received_tx;

    link_gray_cross #(.WIDTH(16)) cross_received (
        .src_clk(rx_sclk), .src_rst(rx_rst), .src_count(expected_seq),
        .dst_clk(tx_sclk), .dst_rst(tx_link_rst), .dst_count(received_tx)
    );

    // the transmitter needs only the distance to its own number, at most 64
    link_gray_cross #(.WIDTH(7)) cross_written (
        .src_clk(core_clk), .src_rst(core_rst), .src_count(rsp_written[6:0]),
        .dst_clk(tx_sclk), .dst_rst(tx_link_rst), .dst_count(written_tx)
    );

    link_mailbox #(.WIDTH(16)) cross_rewind (
        .src_clk(core_clk), .src_rst(core_rst), .src_send(rewind_send), .src_data(rewind_seq),
        .dst_clk(tx_sclk), .dst_rst(tx_link_rst), .dst_clear(1'b0),
        .dst_valid(rewind_valid_tx), .dst_data(rewind_tx)
    );

    // receive state into the transmit domain; a replay request carries the
    // expected number it asks the host to resend from
    link_mailbox #(.WIDTH(16)) cross_nak (
        .src_clk(rx_sclk), .src_rst(rx_rst), .src_send(rx_nak_sent), .src_data(expected_seq),
        .dst_clk(tx_sclk), .dst_rst(tx_link_rst), .dst_clear(1'b0),
        .dst_valid(nak_valid_tx), .dst_data(nak_from_tx)
    );

    pc_sync #(.WIDTH(6)) sync_tx_status (
        .clk(tx_sclk), .rst(tx_link_rst),
        .d({rx_state, rx_aligned, restart, drained, reack_toggle}),
        .q({state_tx, aligned_tx, restart_tx, drained_tx, reack_tx})
    );

    // turn the re-acknowledge toggle into an event
    reg reack_seen_tx;

    always @(posedge tx_sclk or posedge tx_link_rst) begin
        if (tx_link_rst)
            reack_seen_tx <= 1'b0;
        else
            reack_seen_tx <= reack_tx;
    end

    link_tx #(
        .TRAINING_WORDS(TRAINING_WORDS), .CONTROL_INTERVAL(CONTROL_INTERVAL)
    ) tx (
        .clk(tx_sclk), .rst(tx_link_rst), .lanes(tx_lanes),
        .link_state(state_tx), .rx_aligned(aligned_tx), .restart(restart_tx), .drained(drained_tx),
        .ack_seq(ack_tx), .credit_limit(limit_tx), .received_seq(received_tx),
        .nak_event(nak_valid_tx), .nak_from(nak_from_tx), .reack_event(reack_tx != reack_seen_tx),
        .rsp_written(written_tx),
        .rewind_valid(rewind_valid_tx), .rewind_seq(rewind_tx),
        .ram_re(ram_re), .ram_raddr(ram_raddr), .ram_rdata(ram_rdata)
    );

endmodule
