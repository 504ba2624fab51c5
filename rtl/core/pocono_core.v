// Pocono controller core

`include "pocono_defs.vh"

module pocono_core #(
    parameter CHANNELS       = 8,
    parameter BLOCKS         = 1024,
    parameter PAGES          = 64,
    parameter LINES_PER_DIE  = 1,
    parameter SDRAM_INIT     = 20000,
    parameter IDLE_INTERVAL  = 1100,
    parameter FLUSH_INTERVAL = 55000
) (
    // clocks and domain resets
    input                       hard_reset,
    input                       core_clk,
    input                       core_rst,
    input                       flash_clk,
    input                       flash_rst,
    input                       sdram_clk,
    input                       sdram_rst,
    input                       tx_sclk,
    input                       tx_rst,
    input                       rx_sclk,
    input                       usb_clk,
    input                       usb_rst,

    // link PHY
    output                      rx_phy_rst,
    input      [31:0]           rx_lanes,
    output     [7:0]            rx_delay_loadn,
    output     [7:0]            rx_delay_move,
    output     [7:0]            rx_delay_direction,
    output                      tx_phy_rst,
    output     [31:0]           tx_lanes,

    // ONFI pad layer, one slice per channel
    output     [8*CHANNELS-1:0] onfi_dq_out,
    output     [CHANNELS-1:0]   onfi_dq_oe,
    input      [8*CHANNELS-1:0] onfi_dq_in,
    output     [CHANNELS-1:0]   onfi_cle,
    output     [CHANNELS-1:0]   onfi_ale,
    output     [CHANNELS-1:0]   onfi_we_pulse,
    output     [CHANNELS-1:0]   onfi_re_pulse,
    output     [CHANNELS-1:0]   onfi_wp_n,
    output     [2*CHANNELS-1:0] onfi_ce_n,
    input      [2*CHANNELS-1:0] onfi_rb_n,

    // SDRAM pad layer
    output                      sdram_cke,
    output                      sdram_cs_n,
    output                      sdram_ras_n,
    output                      sdram_cas_n,
    output                      sdram_we_n,
    output     [11:0]           sdram_a,
    output     [1:0]            sdram_ba,
    output     [3:0]            sdram_dqm,
    output     [31:0]           sdram_dq_out,
    output                      sdram_dq_oe,
    input      [31:0]           sdram_dq_in,

    // USB pad layer
    input      [7:0]            usb_d_in,
    output     [7:0]            usb_d_out,
    output                      usb_d_oe,
    input                       usb_rxf_n,
    input                       usb_txe_n,
    output                      usb_rd_n,
    output                      usb_wr_n,
    output                      usb_oe_n,
    output                      usb_siwu_n,

    // domain resets by register: core, flash, SDRAM, link TX, USB
    output     [4:0]            domain_reset_req,
    output                      link_up,
    output                      core_ready
);

    // transaction layer to link and buffer
    wire         ing_valid, ing_pop, req_done;
    wire [143:0] ing_beat;
    wire         rsp_valid, rsp_ready, rsp_last;
    wire [127:0] rsp_data;
    wire [4:0]   rsp_tag;
    wire [7:0]   rsp_status;
    wire [25:0]  rsp_chunk;

    wire         req_valid, req_ready, req_op, req_last, store_ack;
    wire [25:0]  req_chunk;
    wire [4:0]   req_tag;
    wire [1:0]   req_beat;
    wire [127:0] req_data;
    wire [15:0]  req_mask;
    wire         snap_valid;
    wire [4:0]   snap_tag;
    wire [1:0]   snap_beat;
    wire [127:0] snap_data;
    wire [15:0]  snap_bytes;
    wire         fr_valid, fr_ready;
    wire [25:0]  fr_chunk;
    wire [4:0]   fr_tag;
    wire         frd_valid, frd_last;
    wire [4:0]   frd_tag;
    wire [1:0]   frd_beat;
    wire [127:0] frd_data;
    wire [1:0]   frd_status;

    // buffer to map cache
    wire         map_req_valid, map_req_ready, map_rsp_valid;
    wire [1:0]   map_req_op;
    wire [19:0]  map_req_key;
    wire [31:0]  map_req_data, map_rsp_data;

    // map cache to SDRAM controller
    wire         sd_ready, sd_cmd_valid, sd_cmd_ready, sd_rsp_valid;
    wire [1:0]   sd_cmd_op;
    wire [22:0]  sd_cmd_addr;
    wire [31:0]  sd_cmd_data, sd_rsp_data;

    // buffer to channels
    wire [CHANNELS-1:0]     cmd_valid, cmd_ready, cmd_ce, cmd_cache, cmd_pad;
    wire [3*CHANNELS-1:0]   cmd_op, cmd_sector;
    wire [10*CHANNELS-1:0]  cmd_block;
    wire [6*CHANNELS-1:0]   cmd_page, cmd_id;
    wire [64*CHANNELS-1:0]  cmd_spare;
    wire [CHANNELS-1:0]     wdata_valid, wdata_ready;
    wire [128*CHANNELS-1:0] wdata;
    wire [CHANNELS-1:0]     rdata_valid, rdata_ready, rdata_last, rdata_bad, rdata_cut;
    wire [128*CHANNELS-1:0] rdata;
    wire [6*CHANNELS-1:0]   rdata_id;
    wire [CHANNELS-1:0]     evt_valid, evt_ready, evt_kind;
    wire [6*CHANNELS-1:0]   evt_id;
    wire [8*CHANNELS-1:0]   evt_status;
    wire [CHANNELS-1:0]     chan_ready;

    wire buffer_ready, buffer_idle, flush_busy, sdram_ready;
    reg  rows_ready;

    // remember a pin reset until the map is cleared and the SDRAM initialized
    reg map_cold, sdram_cold;

    always @(posedge core_clk or posedge hard_reset) begin
        if (hard_reset)
            map_cold <= 1'b1;
        else if (map_req_ready)
            map_cold <= 1'b0;
    end

    always @(posedge sdram_clk or posedge hard_reset) begin
        if (hard_reset)
            sdram_cold <= 1'b1;
        else if (sdram_ready)
            sdram_cold <= 1'b0;
    end
    wire [31:0] status_counts;
    wire [10:0] buffer_events;
    wire [2:0]  sealed_count;
    wire [3:0]  erased_rows;
    wire [7:0]  ack_slot;
    wire        ack_new, load_seen, load_complete, row_event, row_group;
    wire [1:0]  row_code;
    wire [9:0]  row_block, row_value;

    // register bus and trace wiring
    wire        pin_rst;
    wire        flush_req, map_flush_req, map_flush_done, credit_hold, link_reset_req;
    wire [31:0] idle_interval, flush_interval;
    wire [3:0]  reclaim_low;
    wire [15:0] stat_bad_frames, stat_naks, stat_old_frames, stat_overruns, stat_resets, stat_replays;
    wire [15:0] stat_ack_seq, stat_credit_limit, stat_rsp_next, stat_rsp_oldest;
    wire        stat_training, stat_rx_clock;
    wire        tw_valid, tw_ready, tr_valid, tr_ready, tr_rsp_valid;
    wire [22:0] tw_addr, tr_addr;
    wire [31:0] tw_data, tr_rsp_data;

    pc_reset_sync pin_reset (.clk(core_clk), .arst(hard_reset), .rst(pin_rst));

    // the receiver-aligned flag has no register
    /* verilator lint_off PINCONNECTEMPTY */
    host_link link (
        .core_clk(core_clk), .core_rst(core_rst),
        .ing_valid(ing_valid), .ing_beat(ing_beat), .ing_pop(ing_pop), .req_done(req_done),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .rsp_tag(rsp_tag), .rsp_status(rsp_status), .rsp_chunk(rsp_chunk),
        .link_up(link_up), .credit_stop(!core_ready || credit_hold || !rows_ready),
        .link_reset_req(link_reset_req),
        .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks), .stat_old_frames(stat_old_frames),
        .stat_overruns(stat_overruns), .stat_resets(stat_resets), .stat_replays(stat_replays),
        .stat_ack_seq(stat_ack_seq), .stat_credit_limit(stat_credit_limit), .stat_rsp_next(stat_rsp_next),
        .stat_rsp_oldest(stat_rsp_oldest), .stat_training(stat_training), .stat_rx_aligned(),
        .stat_rx_clock(stat_rx_clock),
        .rx_sclk(rx_sclk), .rx_phy_rst(rx_phy_rst), .rx_lanes(rx_lanes),
        .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move), .rx_delay_direction(rx_delay_direction),
        .tx_sclk(tx_sclk), .tx_rst(tx_rst), .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    txn_layer txn (
        .clk(core_clk), .rst(core_rst),
        .ing_valid(ing_valid), .ing_beat(ing_beat), .ing_pop(ing_pop), .req_done(req_done),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .rsp_tag(rsp_tag), .rsp_status(rsp_status), .rsp_chunk(rsp_chunk),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_chunk(req_chunk),
        .req_tag(req_tag), .req_beat(req_beat), .req_data(req_data), .req_mask(req_mask),
        .req_last(req_last), .store_ack(store_ack),
        .snap_valid(snap_valid), .snap_tag(snap_tag), .snap_beat(snap_beat), .snap_data(snap_data),
        .snap_bytes(snap_bytes),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_chunk(fr_chunk), .fr_tag(fr_tag),
        .frd_valid(frd_valid), .frd_tag(frd_tag), .frd_beat(frd_beat), .frd_data(frd_data),
        .frd_status(frd_status), .frd_last(frd_last)
    );

    buffer_core #(
        .CHANNELS(CHANNELS), .BLOCKS(BLOCKS), .PAGES(PAGES), .LINES_PER_DIE(LINES_PER_DIE)
    ) buffer (
        .clk(core_clk), .rst(core_rst), .pin_rst(pin_rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_chunk(req_chunk),
        .req_tag(req_tag), .req_beat(req_beat), .req_data(req_data), .req_mask(req_mask),
        .req_last(req_last), .store_ack(store_ack),
        .snap_valid(snap_valid), .snap_tag(snap_tag), .snap_beat(snap_beat), .snap_data(snap_data),
        .snap_bytes(snap_bytes),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_chunk(fr_chunk), .fr_tag(fr_tag),
        .frd_valid(frd_valid), .frd_tag(frd_tag), .frd_beat(frd_beat), .frd_data(frd_data),
        .frd_status(frd_status), .frd_last(frd_last),
        .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_op(map_req_op),
        .map_req_key(map_req_key), .map_req_data(map_req_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector), .cmd_cache(cmd_cache),
        .cmd_pad(cmd_pad), .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
        .rdata_valid(rdata_valid), .rdata_ready(rdata_ready), .rdata(rdata), .rdata_id(rdata_id),
        .rdata_last(rdata_last), .rdata_bad(rdata_bad), .rdata_cut(rdata_cut),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status), .chan_ready(chan_ready),
        .flush_req(flush_req), .flush_busy(flush_busy),
        .idle_interval(idle_interval), .flush_interval(flush_interval), .reclaim_low(reclaim_low),
        .reclaim_start(), .reclaim_done(), .reclaim_copy(),
        .core_ready(buffer_ready), .buffer_idle(buffer_idle), .status_counts(status_counts),
        .buffer_events(buffer_events), .sealed_count(sealed_count), .erased_rows(erased_rows),
        .ack_slot(ack_slot), .ack_new(ack_new), .load_seen(load_seen), .load_complete(load_complete),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value)
    );

    map_cache map (
        .clk(core_clk), .rst(core_rst), .clear_maps(map_cold), .flush_req(map_flush_req), .flush_done(map_flush_done),
        .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_op(map_req_op),
        .map_req_key(map_req_key), .map_req_data(map_req_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .sd_ready(sd_ready), .sd_cmd_valid(sd_cmd_valid), .sd_cmd_ready(sd_cmd_ready), .sd_cmd_op(sd_cmd_op),
        .sd_cmd_addr(sd_cmd_addr), .sd_cmd_data(sd_cmd_data),
        .sd_rsp_valid(sd_rsp_valid), .sd_rsp_data(sd_rsp_data)
    );

    sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT)) sdram (
        .clk(sdram_clk), .rst(sdram_rst), .init_cold(sdram_cold), .ready(sdram_ready),
        .core_clk(core_clk), .core_rst(core_rst),
        .map_ready(sd_ready), .map_cmd_valid(sd_cmd_valid), .map_cmd_ready(sd_cmd_ready),
        .map_cmd_op(sd_cmd_op), .map_cmd_addr(sd_cmd_addr), .map_cmd_data(sd_cmd_data),
        .map_rsp_valid(sd_rsp_valid), .map_rsp_data(sd_rsp_data),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr), .tr_rsp_valid(tr_rsp_valid),
        .tr_rsp_data(tr_rsp_data),
        .io_cke(sdram_cke), .io_cs_n(sdram_cs_n), .io_ras_n(sdram_ras_n), .io_cas_n(sdram_cas_n),
        .io_we_n(sdram_we_n), .io_a(sdram_a), .io_ba(sdram_ba), .io_dqm(sdram_dqm),
        .io_dq_out(sdram_dq_out), .io_dq_oe(sdram_dq_oe), .io_dq_in(sdram_dq_in)
    );

    // channels
    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_channel
            onfi_channel chan (
                .core_clk(core_clk), .core_rst(core_rst), .flash_clk(flash_clk), .flash_rst(flash_rst),
                .cmd_valid(cmd_valid[channel]), .cmd_ready(cmd_ready[channel]),
                .cmd_op(cmd_op[3*channel +: 3]), .cmd_ce(cmd_ce[channel]),
                .cmd_block(cmd_block[10*channel +: 10]), .cmd_page(cmd_page[6*channel +: 6]),
                .cmd_sector(cmd_sector[3*channel +: 3]), .cmd_cache(cmd_cache[channel]),
                .cmd_pad(cmd_pad[channel]), .cmd_spare(cmd_spare[64*channel +: 64]),
                .cmd_id(cmd_id[6*channel +: 6]),
                .wdata_valid(wdata_valid[channel]), .wdata_ready(wdata_ready[channel]),
                .wdata(wdata[128*channel +: 128]),
                .rdata_valid(rdata_valid[channel]), .rdata_ready(rdata_ready[channel]),
                .rdata(rdata[128*channel +: 128]), .rdata_id(rdata_id[6*channel +: 6]),
                .rdata_last(rdata_last[channel]), .rdata_bad(rdata_bad[channel]), .rdata_cut(rdata_cut[channel]),
                .evt_valid(evt_valid[channel]), .evt_ready(evt_ready[channel]), .evt_kind(evt_kind[channel]),
                .evt_id(evt_id[6*channel +: 6]), .evt_status(evt_status[8*channel +: 8]),
                .chan_ready(chan_ready[channel]),
                .pad_dq_out(onfi_dq_out[8*channel +: 8]), .pad_dq_oe(onfi_dq_oe[channel]),
                .pad_dq_in(onfi_dq_in[8*channel +: 8]),
                .pad_cle(onfi_cle[channel]), .pad_ale(onfi_ale[channel]),
                .pad_we_pulse(onfi_we_pulse[channel]), .pad_re_pulse(onfi_re_pulse[channel]),
                .pad_wp_n(onfi_wp_n[channel]), .pad_ce_n(onfi_ce_n[2*channel +: 2]),
                .pad_rb_n(onfi_rb_n[2*channel +: 2])
            );
        end
    endgenerate

    assign core_ready = buffer_ready && sd_ready;

    // erases seen on the channel ports
    integer ch, co, cs, es;
    reg     [CHANNELS-1:0] erase_event;
    always @(*) begin
        for (ch = 0; ch < CHANNELS; ch = ch + 1)
            erase_event[ch] = evt_valid[ch] && evt_ready[ch] && evt_kind[ch] &&
                              evt_id[6*ch + 3 +: 3] == 3'b001;
    end

    // An erase is in flight from the cycle it enters a command register until
    // its event. The core reset sequence waits for none, because a channel reset
    // can cut an erase and would lose its event.
    reg [2*CHANNELS-1:0] erase_open;
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            erase_open <= {2*CHANNELS{1'b0}};
        end else begin
            for (co = 0; co < CHANNELS; co = co + 1) begin
                if (cmd_valid[co] && cmd_op[3*co +: 3] == `PC_OP_ERASE)
                    erase_open[CHANNELS*cmd_ce[co] + co] <= 1'b1;
                if (erase_event[co])
                    erase_open[CHANNELS*evt_id[6*co + 2] + co] <= 1'b0;
            end
        end
    end

    // Credits wait after a pin reset until one erase slot has seen every channel
    // pass, so the core can place lines before the host sends. The flag survives
    // a core reset together with the erased rows. An erase that a flash reset
    // cut comes again, so its event does not count.
    reg [4*CHANNELS-1:0] erase_seen;
    reg [3:0]            erase_failed;
    always @(posedge core_clk or posedge pin_rst) begin
        if (pin_rst) begin
            erase_seen   <= {4*CHANNELS{1'b0}};
            erase_failed <= 4'd0;
            rows_ready   <= 1'b0;
        end else begin
            for (es = 0; es < 4; es = es + 1) begin
                if (&erase_seen[CHANNELS*es +: CHANNELS]) begin
                    erase_seen[CHANNELS*es +: CHANNELS] <= {CHANNELS{1'b0}};
                    erase_failed[es] <= 1'b0;
                    if (!erase_failed[es])
                        rows_ready <= 1'b1;
                end
                for (cs = 0; cs < CHANNELS; cs = cs + 1)
                    if (erase_event[cs] && !evt_status[8*cs + `PC_EVT_CUT_BIT] && evt_id[6*cs + 1 +: 2] == es[1:0]) begin
                        erase_seen[CHANNELS*es + cs] <= 1'b1;
                        if (evt_status[8*cs])
                            erase_failed[es] <= 1'b1;
                    end
            end
        end
    end

    // USB bridge, registers and trace
    wire        reg_valid, reg_write, reg_done;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata, reg_rdata;
    wire [7:0]  reg_status;
    wire        trace_valid, trace_ready, trace_last;
    wire [7:0]  trace_byte;

    usb_fifo usb (
        .clk(usb_clk), .rst(usb_rst),
        .d_in(usb_d_in), .d_out(usb_d_out), .d_oe(usb_d_oe),
        .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
        .siwu_n(usb_siwu_n),
        .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_byte(trace_byte),
        .trace_last(trace_last),
        .core_clk(core_clk), .core_rst(core_rst),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata)
    );

    wire [47:0] timestamp;
    wire [2:0]  trace_ctrl, domain_code;
    wire [7:0]  trace_mask;
    wire        trace_clear, counters_clear, trace_wrapped, domain_event;
    wire [4:0]  counter_index;
    wire [31:0] counter_value, trace_written, trace_sent;
    wire        counter_hit;

    wire req_take = req_valid && req_ready && req_last;
    wire rsp_take = rsp_valid && rsp_ready && rsp_last;

    reg_bus #(
        .LINES_PER_DIE(LINES_PER_DIE), .IDLE_INTERVAL(IDLE_INTERVAL), .FLUSH_INTERVAL(FLUSH_INTERVAL)
    ) registers (
        .clk(core_clk), .rst(core_rst), .pin_rst(pin_rst),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata),
        .link_up(link_up), .core_ready(core_ready), .flush_busy(flush_busy),
        .buffer_idle(buffer_idle && erase_open == {2*CHANNELS{1'b0}}),
        .flash_ready(&chan_ready),
        .sdram_ready(sd_ready), .link_training(stat_training), .ack_number(stat_ack_seq),
        .credit_limit(stat_credit_limit), .response_next(stat_rsp_next), .response_oldest(stat_rsp_oldest),
        .status_counts(status_counts), .erased_rows(erased_rows), .store_taken(req_take && !req_op),
        .load_taken(req_take && req_op), .store_ack(store_ack), .rsp_taken(rsp_take),
        .ingress_valid(ing_valid), .flash_event(|(evt_valid & evt_ready)),
        .flush_req(flush_req), .map_flush_req(map_flush_req), .map_flush_done(map_flush_done),
        .credit_hold(credit_hold), .link_reset_req(link_reset_req), .domain_reset_req(domain_reset_req),
        .idle_interval(idle_interval), .flush_interval(flush_interval), .reclaim_low(reclaim_low),
        .timestamp(timestamp), .trace_ctrl(trace_ctrl), .trace_mask(trace_mask),
        .trace_clear(trace_clear), .counters_clear(counters_clear),
        .counter_index(counter_index), .counter_value(counter_value),
        .counter_hit(counter_hit),
        .trace_written(trace_written), .trace_sent(trace_sent), .trace_wrapped(trace_wrapped),
        .domain_event(domain_event), .domain_code(domain_code)
    );

    trace_capture #(.CHANNELS(CHANNELS)) trace (
        .clk(core_clk), .rst(core_rst), .hard_rst(hard_reset), .timestamp(timestamp),
        .trace_ctrl(trace_ctrl), .trace_mask(trace_mask), .trace_clear(trace_clear),
        .counters_clear(counters_clear), .counter_index(counter_index), .counter_value(counter_value),
        .counter_hit(counter_hit),
        .written_count(trace_written), .sent_count(trace_sent), .wrapped(trace_wrapped),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_last(req_last),
        .req_chunk(req_chunk), .req_tag(req_tag), .req_mask(req_mask), .store_ack(store_ack),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_last(rsp_last), .rsp_tag(rsp_tag),
        .rsp_status(rsp_status), .rsp_chunk(rsp_chunk), .response_number(stat_rsp_next),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector), .cmd_pad(cmd_pad),
        .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status),
        .link_up(link_up), .link_clock(stat_rx_clock), .link_reset_req(link_reset_req),
        .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks), .stat_old_frames(stat_old_frames),
        .stat_overruns(stat_overruns), .stat_resets(stat_resets), .stat_replays(stat_replays),
        .ack_number(stat_ack_seq), .credit_limit(stat_credit_limit),
        .domain_event(domain_event), .domain_code(domain_code), .flush_req(flush_req),
        .flush_busy(flush_busy), .open_slots(status_counts[15:8]),
        .buffer_events(buffer_events), .sealed_count(sealed_count),
        .ack_slot(ack_slot), .ack_new(ack_new), .load_seen(load_seen), .load_complete(load_complete),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value),
        .sd_clk(sdram_clk), .sd_ready(sdram_ready),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr), .tr_rsp_valid(tr_rsp_valid),
        .tr_rsp_data(tr_rsp_data),
        .usb_clk(usb_clk), .usb_rst(usb_rst),
        .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_byte(trace_byte),
        .trace_last(trace_last), .bus_wr_n(usb_wr_n), .bus_txe_n(usb_txe_n), .bus_data(usb_d_out)
    );

endmodule
