// Register bus and trace capture testbench

`timescale 1ns/1ps

module tb_regbus;

    localparam RING = 64;
    localparam SAFE = 48;
    localparam LAND = 32;

    // ------------------------------------------------------------------
    // Clocks and domain resets

    reg core_clk  = 1'b0;
    reg sdram_clk = 1'b0;
    reg pin_clk   = 1'b0;
    always #9.091 core_clk = !core_clk;
    always #5 sdram_clk = !sdram_clk;
    initial begin
        #5;
        forever #5 pin_clk = !pin_clk;
    end

    reg  hard        = 1'b1;
    reg  core_hold   = 1'b0;
    reg  sdram_hold  = 1'b0;
    reg  usb_hold    = 1'b0;
    wire [4:0] domain_reset_req;
    wire core_rst, pin_rst, sdram_rst, usb_rst, usb_clk;

    pc_reset_sync reset_core  (.clk(core_clk),  .arst(hard | core_hold | domain_reset_req[0]), .rst(core_rst));
    pc_reset_sync reset_pin   (.clk(core_clk),  .arst(hard), .rst(pin_rst));
    pc_reset_sync reset_sdram (.clk(sdram_clk), .arst(hard | domain_reset_req[2] | sdram_hold), .rst(sdram_rst));
    pc_reset_sync reset_usb   (.clk(usb_clk),   .arst(hard | domain_reset_req[4] | usb_hold), .rst(usb_rst));

    integer passed = 0;
    integer failed = 0;

    task check(input cond, input string what);
        begin
            if (cond)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 40)
                    $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // USB chip and bridge

    wire       rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n, d_oe;
    wire [7:0] d, d_out;

    usb_host chip (.clkout(usb_clk), .d(d), .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n),
                   .oe_n(oe_n), .siwu_n(siwu_n));

    assign d = d_oe ? d_out : 8'hzz;

    wire        reg_valid, reg_write, reg_done;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata, reg_rdata;
    wire [7:0]  reg_status;
    wire        trace_valid, trace_ready, trace_last;
    wire [7:0]  trace_byte;

    usb_fifo bridge (
        .clk(usb_clk), .rst(usb_rst), .d_in(d), .d_out(d_out), .d_oe(d_oe),
        .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(siwu_n),
        .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_byte(trace_byte),
        .trace_last(trace_last),
        .core_clk(core_clk), .core_rst(core_rst),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata)
    );

    // ------------------------------------------------------------------
    // Unit status and stubs of the buffer and map cache

    reg         link_up = 1'b0, link_clock = 1'b1, core_ready = 1'b1, flash_ready = 1'b1;
    reg         link_training = 1'b1;
    reg  [15:0] ack_number = 16'h0, credit_limit = 16'h0, rsp_next = 16'h0, rsp_oldest = 16'h0;
    reg  [31:0] status_counts = 32'h0;
    reg  [15:0] stat_bad = 0, stat_nak = 0, stat_old = 0, stat_overrun = 0, stat_reset = 0, stat_replay = 0;
    reg         ingress_valid = 1'b0;
    wire        sdram_ready;

    wire        flush_req, map_flush_req, credit_hold, link_reset_req;
    wire [31:0] idle_interval, flush_interval;
    reg         map_flush_done = 1'b0;
    integer     flush_timer = 0, map_timer = 0, flush_pulses = 0, link_pulses = 0;
    integer     flush_busy_extra = 0;
    reg         flash_event = 1'b0;
    wire        flush_busy  = (flush_timer != 0) || (flush_busy_extra != 0);
    wire        buffer_idle = !flush_busy;

    always @(posedge core_clk) begin
        if (flush_req) begin
            flush_timer  <= 300;
            flush_pulses <= flush_pulses + 1;
        end else if (flush_timer != 0)
            flush_timer <= flush_timer - 1;
        if (link_reset_req)
            link_pulses <= link_pulses + 1;
        if (!map_flush_req) begin
            map_timer      <= 100;
            map_flush_done <= 1'b0;
        end else if (map_timer != 0)
            map_timer <= map_timer - 1;
        else
            map_flush_done <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Request, response and channel ports, driven at the falling edge

    reg         req_valid = 1'b0, req_op = 1'b0, req_last = 1'b0, store_ack = 1'b0;
    reg  [25:0] req_chunk = 26'd0;
    reg  [4:0]  req_tag = 5'd0;
    reg  [15:0] req_mask = 16'hFFFF;
    reg         rsp_valid = 1'b0, rsp_last = 1'b0;
    reg  [4:0]  rsp_tag = 5'd0;
    reg  [7:0]  rsp_status = 8'd0;
    reg  [25:0] rsp_chunk = 26'd0;
    reg  [7:0]  cmd_valid = 8'd0, cmd_ce = 8'd0, cmd_pad = 8'd0;
    reg  [23:0] cmd_op = 24'd0, cmd_sector = 24'd0;
    reg  [79:0] cmd_block = 80'd0;
    reg  [47:0] cmd_page = 48'd0, cmd_id = 48'd0;
    reg  [511:0] cmd_spare = 512'd0;
    reg  [7:0]  evt_valid = 8'd0, evt_kind = 8'd0;
    reg  [47:0] evt_id = 48'd0;
    reg  [63:0] evt_status = 64'd0;
    reg  [10:0] buffer_events = 11'd0;
    reg  [2:0]  sealed_count = 3'd0;
    reg  [3:0]  erased_rows = 4'd0;
    reg  [7:0]  ack_slot = 8'd0;
    reg         ack_new = 1'b0;
    reg         row_event = 1'b0, row_group = 1'b0;
    reg  [1:0]  row_code = 2'd0;
    reg  [9:0]  row_block = 10'd0, row_value = 10'd0;

    // Stand in for the buffer's load pipeline: each load is seen five cycles
    // after its beat, complete from the buffer only for chunk 0x777
    reg  [4:0]  load_line = 5'd0, complete_line = 5'd0;
    always @(posedge core_clk) begin
        load_line     <= {load_line[3:0], req_valid && req_op && req_last};
        complete_line <= {complete_line[3:0], req_chunk == 26'h000_0777};
    end

    // ------------------------------------------------------------------
    // Units under test

    wire [47:0] timestamp;
    wire [2:0]  trace_ctrl, domain_code;
    wire [7:0]  trace_mask;
    wire        trace_clear, counters_clear, trace_wrapped, domain_event;
    wire [4:0]  counter_index;
    wire [31:0] counter_value, trace_written, trace_sent;
    wire        counter_hit;
    wire        req_take = req_valid && req_last;
    wire        rsp_take = rsp_valid && rsp_last;

    // a short drain time-out, which phase 11 stays well inside
    reg_bus #(.RESET_WAIT(6000)) registers (
        .clk(core_clk), .rst(core_rst), .pin_rst(pin_rst),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata),
        .link_up(link_up), .core_ready(core_ready), .flush_busy(flush_busy), .buffer_idle(buffer_idle),
        .flash_ready(flash_ready), .sdram_ready(sdram_ready), .link_training(link_training),
        .ack_number(ack_number), .credit_limit(credit_limit), .response_next(rsp_next),
        .response_oldest(rsp_oldest), .status_counts(status_counts), .erased_rows(erased_rows),
        .store_taken(req_take && !req_op), .load_taken(req_take && req_op), .store_ack(store_ack),
        .rsp_taken(rsp_take), .ingress_valid(ingress_valid), .flash_event(flash_event),
        .flush_req(flush_req), .map_flush_req(map_flush_req), .map_flush_done(map_flush_done),
        .credit_hold(credit_hold), .link_reset_req(link_reset_req), .domain_reset_req(domain_reset_req),
        .idle_interval(idle_interval), .flush_interval(flush_interval),
        .timestamp(timestamp), .trace_ctrl(trace_ctrl), .trace_mask(trace_mask),
        .trace_clear(trace_clear), .counters_clear(counters_clear),
        .counter_index(counter_index), .counter_value(counter_value),
        .counter_hit(counter_hit),
        .trace_written(trace_written), .trace_sent(trace_sent), .trace_wrapped(trace_wrapped),
        .domain_event(domain_event), .domain_code(domain_code)
    );

    wire        ctrl_ready;
    wire        tw_valid, tw_ready, tr_valid, tr_ready, tr_rsp_valid;
    wire [22:0] tw_addr, tr_addr;
    wire [31:0] tw_data, tr_rsp_data;

    trace_capture #(.RING_RECORDS(RING)) trace (
        .clk(core_clk), .rst(core_rst), .hard_rst(hard), .timestamp(timestamp),
        .trace_ctrl(trace_ctrl), .trace_mask(trace_mask), .trace_clear(trace_clear),
        .counters_clear(counters_clear), .counter_index(counter_index), .counter_value(counter_value),
        .counter_hit(counter_hit),
        .written_count(trace_written), .sent_count(trace_sent), .wrapped(trace_wrapped),
        .req_valid(req_valid), .req_ready(1'b1), .req_op(req_op), .req_last(req_last),
        .req_chunk(req_chunk), .req_tag(req_tag), .req_mask(req_mask), .store_ack(store_ack),
        .rsp_valid(rsp_valid), .rsp_ready(1'b1), .rsp_last(rsp_last), .rsp_tag(rsp_tag),
        .rsp_status(rsp_status), .rsp_chunk(rsp_chunk), .response_number(rsp_next),
        .cmd_valid(cmd_valid), .cmd_ready(8'hFF), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector), .cmd_pad(cmd_pad),
        .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .evt_valid(evt_valid), .evt_ready(8'hFF), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status),
        .link_up(link_up), .link_clock(link_clock), .link_reset_req(link_reset_req),
        .stat_bad_frames(stat_bad), .stat_naks(stat_nak), .stat_old_frames(stat_old),
        .stat_overruns(stat_overrun), .stat_resets(stat_reset), .stat_replays(stat_replay),
        .ack_number(ack_number), .credit_limit(credit_limit),
        .domain_event(domain_event), .domain_code(domain_code), .flush_req(flush_req),
        .flush_busy(flush_busy), .open_slots(status_counts[15:8]),
        .buffer_events(buffer_events), .sealed_count(sealed_count),
        .ack_slot(ack_slot), .ack_new(ack_new), .load_seen(load_line[4]), .load_complete(complete_line[4]),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value),
        .sd_clk(sdram_clk), .sd_ready(ctrl_ready),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr), .tr_rsp_valid(tr_rsp_valid),
        .tr_rsp_data(tr_rsp_data),
        .usb_clk(usb_clk), .usb_rst(usb_rst),
        .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_byte(trace_byte),
        .trace_last(trace_last), .bus_wr_n(wr_n), .bus_txe_n(txe_n), .bus_data(d_out)
    );

    // A second register bus on its own reset answers an access in the first cycle after it
    reg         direct_rst = 1'b1, direct_valid = 1'b0;
    wire        direct_done;
    wire [7:0]  direct_status;
    wire [31:0] direct_rdata;

    /* verilator lint_off PINCONNECTEMPTY */
    reg_bus direct (
        .clk(core_clk), .rst(direct_rst), .pin_rst(direct_rst),
        .reg_valid(direct_valid), .reg_write(1'b0), .reg_addr(16'h0004), .reg_wdata(32'd0),
        .reg_done(direct_done), .reg_status(direct_status), .reg_rdata(direct_rdata),
        .link_up(1'b0), .core_ready(1'b0), .flush_busy(1'b0), .buffer_idle(1'b1),
        .flash_ready(1'b0), .sdram_ready(1'b0), .link_training(1'b0),
        .ack_number(16'd0), .credit_limit(16'd0), .response_next(16'd0), .response_oldest(16'd0),
        .status_counts(32'd0), .erased_rows(4'd0), .store_taken(1'b0), .load_taken(1'b0), .store_ack(1'b0),
        .rsp_taken(1'b0), .ingress_valid(1'b0), .flash_event(1'b0),
        .flush_req(), .map_flush_req(), .map_flush_done(1'b0), .credit_hold(), .link_reset_req(),
        .domain_reset_req(), .idle_interval(), .flush_interval(), .timestamp(), .trace_ctrl(),
        .trace_mask(), .trace_clear(), .counters_clear(), .counter_index(), .counter_value(32'd0), .counter_hit(1'b1),
        .trace_written(32'd0), .trace_sent(32'd0), .trace_wrapped(1'b0), .domain_event(), .domain_code()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // SDRAM controller, pins and model

    wire        io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe;
    wire [11:0] io_a;
    wire [1:0]  io_ba;
    wire [3:0]  io_dqm;
    wire [31:0] io_dq_out, io_dq_in;

    /* verilator lint_off PINCONNECTEMPTY */
    // the long power-up wait only after a pin reset, as in the core
    reg sdram_cold = 1'b1;
    always @(posedge sdram_clk or posedge hard)
        if (hard)
            sdram_cold <= 1'b1;
        else if (ctrl_ready)
            sdram_cold <= 1'b0;

    integer ready_falls = 0;
    reg     ready_q = 1'b0;
    always @(posedge sdram_clk) begin
        ready_q <= ctrl_ready;
        if (ready_q && !ctrl_ready)
            ready_falls = ready_falls + 1;
    end

    sdram_ctrl #(.INIT_CYCLES(10500)) ctrl (
        .clk(sdram_clk), .rst(sdram_rst), .init_cold(sdram_cold), .ready(ctrl_ready),
        .core_clk(core_clk), .core_rst(core_rst), .map_ready(sdram_ready),
        .map_cmd_valid(1'b0), .map_cmd_ready(), .map_cmd_op(2'd0),
        .map_cmd_addr(23'd0), .map_cmd_data(32'd0), .map_rsp_valid(), .map_rsp_data(),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr),
        .tr_rsp_valid(tr_rsp_valid), .tr_rsp_data(tr_rsp_data),
        .io_cke(io_cke), .io_cs_n(io_cs_n), .io_ras_n(io_ras_n), .io_cas_n(io_cas_n), .io_we_n(io_we_n),
        .io_a(io_a), .io_ba(io_ba), .io_dqm(io_dqm), .io_dq_out(io_dq_out), .io_dq_oe(io_dq_oe),
        .io_dq_in(io_dq_in)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [11:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    sdram_io pins (
        .clk(sdram_clk), .pin_clk(pin_clk), .rst(sdram_rst),
        .cke(io_cke), .cs_n(io_cs_n), .ras_n(io_ras_n), .cas_n(io_cas_n), .we_n(io_we_n),
        .a(io_a), .ba(io_ba), .dqm(io_dqm), .dq_out(io_dq_out), .dq_oe(io_dq_oe), .dq_in(io_dq_in),
        .sdram_clk(sdram_clk_pin), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    sdram_model #(.ROW_POOL(64)) memory (
        .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // every trace write must land in the ring
    always @(posedge sdram_clk)
        if (tw_valid && tw_ready)
            check(tw_addr >= 23'h20_0000 && tw_addr < 23'h20_0000 + 4 * RING, "trace write inside the ring");

    // ------------------------------------------------------------------
    // Records as they leave on the USB bus

    reg  [127:0] got [0:8191];
    integer      got_n = 0;
    integer      packets = 0;
    integer      sn_state = 0, sn_skip = 0, sn_left = 0, sn_byte = 0;
    reg  [127:0] sn_rec;

    always @(posedge usb_clk) begin
        if (usb_rst)
            sn_state = 0;
        else if (wr_n === 1'b0 && txe_n === 1'b0) begin
            case (sn_state)
                0: if (d == 8'h74) sn_state = 2;
                   else begin sn_state = 1; sn_skip = (d == 8'h72) ? 5 : 1; end
                1: begin sn_skip = sn_skip - 1; if (sn_skip == 0) sn_state = 0; end
                2: begin
                    check(d >= 1 && d <= 32, "trace packet record count");
                    sn_left = d;
                    sn_byte = 0;
                    packets = packets + 1;
                    sn_state = 3;
                end
                default: begin
                    sn_rec[8*sn_byte +: 8] = d;
                    sn_byte = sn_byte + 1;
                    if (sn_byte == 16) begin
                        got[got_n % 8192] = sn_rec;
                        got_n = got_n + 1;
                        sn_byte = 0;
                        sn_left = sn_left - 1;
                        if (sn_left == 0)
                            sn_state = 0;
                    end
                end
            endcase
        end
    end

    function [7:0] code_of(input [127:0] r);   code_of = r[55:48];    endfunction
    function [7:0] unit_of(input [127:0] r);   unit_of = r[63:56];    endfunction
    function [31:0] a_of(input [127:0] r);     a_of = r[95:64];       endfunction
    function [31:0] b_of(input [127:0] r);     b_of = r[127:96];      endfunction
    function [47:0] time_of(input [127:0] r);  time_of = r[47:0];     endfunction

    // ------------------------------------------------------------------
    // Register access over the bridge, retried while BUSY

    reg [31:0] value;
    reg [7:0]  status;

    task write_reg(input [15:0] address, input [31:0] data);
        integer tries;
        begin
            status = 8'h01;
            for (tries = 0; tries < 200 && status == 8'h01; tries = tries + 1) begin
                chip.write_register(address, data, status);
                if (status == 8'h01)
                    #2000;
            end
            check(status == 8'h00, $sformatf("write %h answered %h", address, status));
        end
    endtask

    task read_reg(input [15:0] address, output [31:0] data);
        integer tries;
        begin
            status = 8'h01;
            for (tries = 0; tries < 200 && status == 8'h01; tries = tries + 1) begin
                chip.read_register(address, data, status);
                if (status == 8'h01)
                    #2000;
            end
            check(status == 8'h00, $sformatf("read %h answered %h", address, status));
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] expected, input string what);
        begin
            read_reg(address, value);
            check(value == expected, $sformatf("%0s: %h read %h, expected %h", what, address, value, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // Event stimulus; a store's number is counted as the device counts requests

    integer seq = 0, loads_total = 0, rsps_total = 0;
    always @(posedge core_clk)
        if (core_rst) begin
            seq <= 0;
            loads_total <= 0;
            rsps_total <= 0;
        end else begin
            if (req_take)
                seq <= seq + 1;
            if (req_take && req_op)
                loads_total <= loads_total + 1;
            if (rsp_take)
                rsps_total <= rsps_total + 1;
        end

    task pulse_wait(input integer cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task do_store(input [25:0] chunk, input masked);
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1) begin
                @(negedge core_clk);
                req_valid = 1'b1;
                req_op    = 1'b0;
                req_chunk = chunk;
                req_last  = (b == 3);
                req_mask  = (masked && b == 2) ? 16'h0FF0 : 16'hFFFF;
            end
            @(negedge core_clk);
            req_valid = 1'b0;
            req_last  = 1'b0;
            req_mask  = 16'hFFFF;
            pulse_wait(3);
            store_ack = 1'b1;
            @(negedge core_clk);
            store_ack = 1'b0;
            ack_slot  = 8'd0;
            ack_new   = 1'b0;
        end
    endtask

    task do_load(input [25:0] chunk, input [4:0] tag);
        begin
            @(negedge core_clk);
            req_valid = 1'b1;
            req_op    = 1'b1;
            req_chunk = chunk;
            req_tag   = tag;
            req_last  = 1'b1;
            @(negedge core_clk);
            req_valid = 1'b0;
            req_last  = 1'b0;
            req_op    = 1'b0;
        end
    endtask

    // loads back to back, the chunk carries the request number
    task do_loads(input integer count, input integer gap);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(negedge core_clk);
                req_valid = 1'b1;
                req_op    = 1'b1;
                req_chunk = {10'h2A5, seq[15:0]};
                req_tag   = i[4:0];
                req_last  = 1'b1;
                if (gap > 0) begin
                    @(negedge core_clk);
                    req_valid = 1'b0;
                    pulse_wait(gap - 1);
                end
            end
            @(negedge core_clk);
            req_valid = 1'b0;
            req_last  = 1'b0;
            req_op    = 1'b0;
        end
    endtask

    task do_rsp(input [4:0] tag, input [25:0] chunk, input [7:0] st);
        begin
            @(negedge core_clk);
            rsp_valid  = 1'b1;
            rsp_last   = 1'b1;
            rsp_tag    = tag;
            rsp_chunk  = chunk;
            rsp_status = st;
            @(negedge core_clk);
            rsp_valid = 1'b0;
            rsp_last  = 1'b0;
        end
    endtask

    task do_cmd(input integer ch, input [2:0] op, input ce, input [9:0] block, input [5:0] page,
                input [2:0] sector, input pad, input [63:0] spare, input [5:0] id);
        begin
            @(negedge core_clk);
            cmd_valid[ch]          = 1'b1;
            cmd_op[3*ch +: 3]      = op;
            cmd_ce[ch]             = ce;
            cmd_block[10*ch +: 10] = block;
            cmd_page[6*ch +: 6]    = page;
            cmd_sector[3*ch +: 3]  = sector;
            cmd_pad[ch]            = pad;
            cmd_spare[64*ch +: 64] = spare;
            cmd_id[6*ch +: 6]      = id;
            @(negedge core_clk);
            cmd_valid[ch] = 1'b0;
        end
    endtask

    task do_evt(input integer ch, input kind, input [5:0] id, input [7:0] st);
        begin
            @(negedge core_clk);
            evt_valid[ch]         = 1'b1;
            evt_kind[ch]          = kind;
            evt_id[6*ch +: 6]     = id;
            evt_status[8*ch +: 8] = st;
            @(negedge core_clk);
            evt_valid[ch] = 1'b0;
        end
    endtask

    // Pulse one row record
    task do_row(input [1:0] code, input group, input [9:0] block, input [9:0] value);
        begin
            @(negedge core_clk);
            row_event = 1'b1;
            row_code  = code;
            row_group = group;
            row_block = block;
            row_value = value;
            @(negedge core_clk);
            row_event = 1'b0;
            pulse_wait(4);
        end
    endtask

    // Pulse each buffer event bit in as many cycles in a row as its count
    // asks, and the seal counts in the first two cycles
    task do_buffer_events(input [43:0] counts, input [2:0] seals_first, input [2:0] seals_second);
        integer cycle, bit_index;
        begin
            for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
                @(negedge core_clk);
                for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1)
                    buffer_events[bit_index] = cycle < counts[4*bit_index +: 4];
                sealed_count = cycle == 0 ? seals_first : cycle == 1 ? seals_second : 3'd0;
            end
            @(negedge core_clk);
            buffer_events = 11'd0;
            sealed_count  = 3'd0;
        end
    endtask

    // ------------------------------------------------------------------
    // Expected records

    reg  [7:0]  exp_code [0:255];
    reg  [7:0]  exp_unit [0:255];
    reg  [31:0] exp_a [0:255];
    reg  [31:0] exp_b [0:255];
    integer     exp_n = 0;

    task expect_record(input [7:0] code, input [7:0] unit, input [31:0] a, input [31:0] b);
        begin
            exp_code[exp_n] = code;
            exp_unit[exp_n] = unit;
            exp_a[exp_n]    = a;
            exp_b[exp_n]    = b;
            exp_n = exp_n + 1;
        end
    endtask

    task wait_records(input integer count, input integer timeout_us);
        integer t;
        begin
            t = 0;
            while (got_n < count && t < timeout_us) begin
                #1000;
                t = t + 1;
            end
            check(got_n >= count, $sformatf("%0d records read out, %0d expected", got_n, count));
        end
    endtask

    function [19:0] line(input ce, input [9:0] block, input [5:0] page, input [2:0] ch);
        line = {ce, block, page, ch};
    endfunction

    // ------------------------------------------------------------------
    // Phases

    integer i, base, first, t0, t1, t2, t3, count_before, sent_before, drops, k;
    reg     ok;
    reg [31:0] written_before;

    function core_reset_seen;
        core_reset_seen = registers.seq_state != 3'd0;
    endfunction

    // time of each control step of the core reset sequence
    integer hold_at = 0, flush_at = 0, map_at = 0, reset_at = 0, load_answered_at = 0;
    always @(posedge core_clk) begin
        if (credit_hold && hold_at == 0)
            hold_at = $time;
        if (flush_req && hold_at != 0 && flush_at == 0)
            flush_at = $time;
        if (map_flush_req && map_at == 0)
            map_at = $time;
        if (domain_reset_req[0] && reset_at == 0)
            reset_at = $time;
    end

    // width of each domain reset request
    integer width_flash = 0, width_sdram = 0, width_usb = 0, width_core = 0;
    always @(posedge core_clk) begin
        if (domain_reset_req[1]) width_flash = width_flash + 1;
        if (domain_reset_req[2]) width_sdram = width_sdram + 1;
        if (domain_reset_req[4]) width_usb   = width_usb + 1;
        if (domain_reset_req[0]) width_core  = width_core + 1;
    end

    initial begin
        // ---------------------------------------------------------------
        $display("phase 1: pin reset, BUSY in reset, reset values (%0.1f us)", $realtime / 1000.0);
        repeat (20) @(posedge core_clk);
        core_hold = 1'b1;
        hard = 1'b0;
        repeat (20) @(posedge core_clk);
        chip.read_register(16'h0000, value, status);
        check(status == 8'h01, "access during the core reset answered BUSY");
        core_hold = 1'b0;
        expect_read(16'h0000, 32'h504F_4331, "ID");
        expect_read(16'h0004, 32'h006A_0601, "CONFIG");
        expect_read(16'h0010, 32'h0000_D6D8, "FLUSH_INTERVAL reset");
        expect_read(16'h0014, 32'h0000_044C, "IDLE_INTERVAL reset");
        expect_read(16'h0018, 32'h0000_0004, "RECLAIM_LOW reset");
        expect_read(16'h001C, 32'h0000_0000, "SCRATCH reset");
        expect_read(16'h000C, 32'h0000_0000, "CONTROL reads zero");
        expect_read(16'h0100, 32'h0000_0000, "TRACE_CTRL reset");
        expect_read(16'h0104, 32'h0000_00FE, "TRACE_MASK reset");
        expect_read(16'h0120, 32'h8000_0000, "INJECT reset");
        for (i = 16'h40; i <= 16'hAC; i = i + 4)
            expect_read(i, 32'd0, "counter reset");

        // ---------------------------------------------------------------
        $display("phase 2: register access rules (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h001C, 32'hCAFE_F00D);
        expect_read(16'h001C, 32'hCAFE_F00D, "SCRATCH");
        write_reg(16'h0010, 32'd1234);
        write_reg(16'h0014, 32'd77);
        check(flush_interval == 32'd1234 && idle_interval == 32'd77, "interval outputs");
        write_reg(16'h0018, 32'hFFFF_FFF9);
        expect_read(16'h0018, 32'h0000_0009, "RECLAIM_LOW keeps bits 3:0");
        write_reg(16'h0000, 32'h1234_5678);
        expect_read(16'h0000, 32'h504F_4331, "ID ignores a write");
        chip.read_register(16'h0002, value, status);
        check(status == 8'h02 && value == 32'd0, "unaligned read answered no register");
        chip.write_register(16'h001E, 32'h1, status);
        check(status == 8'h02, "unaligned write answered no register");
        expect_read(16'h001C, 32'hCAFE_F00D, "unaligned write ignored");
        chip.read_register(16'h0030, value, status);
        check(status == 8'h02, "gap in the map answered no register");
        chip.read_register(16'h0200, value, status);
        check(status == 8'h02, "address beyond the map answered no register");
        chip.read_register(16'h00B0, value, status);
        check(status == 8'h02, "address after the counters answered no register");
        write_reg(16'h0120, 32'h0003_0A07);
        expect_read(16'h0120, 32'h0003_0A07, "INJECT with DISABLE clear");
        write_reg(16'h0120, 32'h8003_0A07);
        expect_read(16'h0120, 32'h8003_0A00, "INJECT bits 2:0 read zero while DISABLE");
        read_reg(16'h0020, value);
        t0 = value;
        read_reg(16'h0024, value);
        check(value == 32'd0, "TIMESTAMP_HI latched");
        read_reg(16'h0020, value);
        check(value > t0, "TIMESTAMP_LO runs");

        // ---------------------------------------------------------------
        $display("phase 3: status and occupancy registers (%0.1f us)", $realtime / 1000.0);
        link_up = 1'b1; link_training = 1'b0; flash_ready = 1'b1;
        status_counts = 32'h8503_0A0B;
        ack_number = 16'h1234; credit_limit = 16'h129A; rsp_next = 16'h0042; rsp_oldest = 16'h0040;
        @(negedge core_clk);
        read_reg(16'h0008, value);
        check(value[0] && value[1] && !value[2] && !value[3] && value[4] && !value[8],
              $sformatf("STATUS bits %h", value));
        check(value[7], "LINES_LOST set by the buffer's failure flag");
        expect_read(16'h00C0, 32'h0003_0A0B, "SLOTS");
        expect_read(16'h00C4, 32'h0000_0005, "ACCUMULATORS");
        expect_read(16'h00C8, 32'h0000_0000, "ERASED_ROWS");
        erased_rows = 4'b1001;
        @(negedge core_clk);
        expect_read(16'h00C8, 32'h0002_0001, "ERASED_ROWS by group");
        erased_rows = 4'b0000;
        expect_read(16'h00CC, 32'h129A_1234, "LINK_NUMBERS");
        expect_read(16'h00D0, 32'h0040_0042, "RESPONSE_NUMBERS");
        write_reg(16'h000C, 32'h0000_0100);
        read_reg(16'h0008, value);
        check(!value[7], "COUNTERS_CLEAR clears LINES_LOST");
        status_counts = 32'h0000_0300;
        link_up = 1'b0; link_training = 1'b1;

        // wait for the SDRAM
        while (!ctrl_ready)
            @(posedge sdram_clk);
        read_reg(16'h0008, value);
        check(value[5], "SDRAM_READY");

        // ---------------------------------------------------------------
        $display("phase 4: every built event kind captured (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h0104, 32'h0000_00FF);
        write_reg(16'h0100, 32'h0000_0001);
        expect_record(8'h7F, 8'h00, 32'h1, 32'hFF);
        pulse_wait(10);

        base = seq;
        ack_slot = 8'd13;
        ack_new  = 1'b1;
        do_store(26'h12_3456, 1'b0);
        expect_record(8'h01, 8'd13, 32'h0012_3456, 32'h0002_0000 | base);
        pulse_wait(10);
        do_store(26'h3FF_FFC0, 1'b1);
        expect_record(8'h01, 8'h00, 32'h03FF_FFC0, 32'h0001_0000 | (base + 1));
        pulse_wait(10);
        do_load(26'h00_0777, 5'd5);
        expect_record(8'h02, 8'h05, 32'h0000_0777, 32'h0001_0000 | (base + 2));
        pulse_wait(10);
        rsp_next = 16'd7;
        do_rsp(5'd5, 26'h00_0777, 8'h01);
        expect_record(8'h03, 8'h05, 32'h0000_0777, 32'h0001_0007);
        pulse_wait(10);

        // a data line on channel 2, die 10
        do_cmd(2, 3'd0, 1'b1, 10'h155, 6'h2A, 3'd0, 1'b0, 64'h0000_0009_0001_2345, 6'd3);
        expect_record(8'h14, 8'h0A, 32'h8001_2345, line(1'b1, 10'h155, 6'h2A, 3'd2));
        pulse_wait(10);
        do_evt(2, 1'b0, 6'd3, 8'h00);
        expect_record(8'h15, 8'h0A, 32'h8001_2345, line(1'b1, 10'h155, 6'h2A, 3'd2));
        pulse_wait(10);
        do_evt(2, 1'b1, 6'd3, 8'h00);
        expect_record(8'h16, 8'h0A, line(1'b1, 10'h155, 6'h2A, 3'd2), 32'h0);
        pulse_wait(10);

        // a parity line on channel 5 that fails
        do_cmd(5, 3'd0, 1'b0, 10'h007, 6'h03, 3'd0, 1'b0, 64'h0000_000A_4000_0000, 6'd17);
        expect_record(8'h14, 8'h05, 32'h4000_0000, line(1'b0, 10'h007, 6'h03, 3'd5));
        pulse_wait(10);
        do_evt(5, 1'b1, 6'd17, 8'h01);
        expect_record(8'h16, 8'h05, line(1'b0, 10'h007, 6'h03, 3'd5), 32'h1);
        pulse_wait(10);

        // a pad line on channel 1
        do_cmd(1, 3'd0, 1'b1, 10'h009, 6'h04, 3'd0, 1'b1, 64'h0000_000B_8000_0000, 6'd40);
        pulse_wait(10);
        do_evt(1, 1'b0, 6'd40, 8'h00);
        pulse_wait(10);
        do_evt(1, 1'b1, 6'd40, 8'h00);
        expect_record(8'h24, 8'h09, line(1'b1, 10'h009, 6'h04, 3'd1), 32'h0);
        pulse_wait(10);

        // reads on channels 0 and 3: corrected, uncorrectable, clean
        do_cmd(0, 3'd1, 1'b0, 10'd100, 6'd10, 3'd6, 1'b0, 64'h0, 6'd50);
        do_cmd(0, 3'd1, 1'b0, 10'd101, 6'd11, 3'd2, 1'b0, 64'h0, 6'd51);
        do_cmd(3, 3'd1, 1'b1, 10'd102, 6'd12, 3'd1, 1'b0, 64'h0, 6'd52);
        pulse_wait(10);
        do_evt(0, 1'b1, 6'd50, 8'h03);
        expect_record(8'h34, 8'h00, line(1'b0, 10'd100, 6'd10, 3'd0), 32'h0000_0306);
        pulse_wait(10);
        do_evt(0, 1'b1, 6'd51, 8'h80);
        expect_record(8'h34, 8'h00, line(1'b0, 10'd101, 6'd11, 3'd0), 32'h0000_8002);
        pulse_wait(10);
        do_evt(3, 1'b1, 6'd52, 8'h00);
        pulse_wait(10);

        // row records: erase started and done, reclaim started and done
        do_row(2'd0, 1'b1, 10'h155, 10'd0);
        expect_record(8'h40, 8'h01, 32'h0000_0155, 32'h0);
        do_row(2'd1, 1'b0, 10'h003, 10'h024);
        expect_record(8'h41, 8'h00, 32'h0000_0003, 32'h0000_0024);
        do_row(2'd2, 1'b1, 10'h2AA, 10'd448);
        expect_record(8'h42, 8'h01, 32'h0000_02AA, 32'd448);
        do_row(2'd3, 1'b1, 10'h2AA, 10'd301);
        expect_record(8'h43, 8'h01, 32'h0000_02AA, 32'd301);
        pulse_wait(10);

        // commands taken on four channels in one cycle, then their program
        // status in one cycle along with two old frames counted at once
        @(negedge core_clk);
        for (k = 4; k < 8; k = k + 1) begin
            cmd_valid[k]          = 1'b1;
            cmd_op[3*k +: 3]      = 3'd0;
            cmd_ce[k]             = 1'b0;
            cmd_block[10*k +: 10] = 10'h040 + k;
            cmd_page[6*k +: 6]    = 6'd1;
            cmd_sector[3*k +: 3]  = 3'd0;
            cmd_pad[k]            = 1'b0;
            cmd_spare[64*k +: 64] = 64'h1000 + k;
            cmd_id[6*k +: 6]      = 6'd20 + k;
        end
        @(negedge core_clk);
        cmd_valid = 8'd0;
        for (k = 4; k < 8; k = k + 1)
            expect_record(8'h14, k, 32'h8000_1000 + k, line(1'b0, 10'h040 + k, 6'd1, k));
        pulse_wait(20);
        @(negedge core_clk);
        for (k = 4; k < 8; k = k + 1) begin
            evt_valid[k]         = 1'b1;
            evt_kind[k]          = 1'b1;
            evt_id[6*k +: 6]     = 6'd20 + k;
            evt_status[8*k +: 8] = 8'h00;
        end
        stat_old = stat_old + 2;
        @(negedge core_clk);
        evt_valid = 8'd0;
        expect_record(8'h54, 8'h00, 32'h0, 32'h0);
        expect_record(8'h54, 8'h00, 32'h0, 32'h0);
        for (k = 4; k < 8; k = k + 1)
            expect_record(8'h16, k, line(1'b0, 10'h040 + k, 6'd1, k), 32'h0);
        pulse_wait(20);

        // link up, link down and the link's counts
        ack_number = 16'h0010; credit_limit = 16'h0076;
        @(negedge core_clk); link_up = 1'b1;
        expect_record(8'h51, 8'h00, 32'h0076_0010, 32'h0);
        pulse_wait(10);
        @(negedge core_clk); link_up = 1'b0;
        expect_record(8'h50, 8'h00, 32'h0, 32'h0000_0010);
        pulse_wait(10);
        @(negedge core_clk); stat_bad = stat_bad + 1;
        expect_record(8'h52, 8'h00, 32'h0, 32'h0);
        pulse_wait(10);
        @(negedge core_clk); stat_bad = stat_bad + 1;
        expect_record(8'h52, 8'h00, 32'h0, 32'h0);
        pulse_wait(10);
        @(negedge core_clk); stat_nak = stat_nak + 1;
        expect_record(8'h53, 8'h00, 32'h0, 32'h0);
        pulse_wait(10);
        @(negedge core_clk); stat_old = stat_old + 1;
        expect_record(8'h54, 8'h00, 32'h0, 32'h0);
        pulse_wait(10);
        @(negedge core_clk); stat_replay = stat_replay + 1;
        expect_record(8'h55, 8'h00, 32'h0, 32'h0);
        pulse_wait(10);
        @(negedge core_clk); stat_overrun = stat_overrun + 3; stat_reset = stat_reset + 1;
        pulse_wait(10);

        // controls by register
        write_reg(16'h000C, 32'h0000_0001);
        expect_record(8'h61, 8'h00, 32'h3, 32'h0);
        expect_record(8'h62, 8'h00, 32'h0, 32'h0);
        pulse_wait(400);
        check(flush_pulses == 1, "FLUSH pulses flush_req once");
        write_reg(16'h000C, 32'h0000_0004);
        expect_record(8'h60, 8'h02, 32'h0, 32'h0);
        pulse_wait(10);
        check(link_pulses == 1, "LINK_RESET pulses link_reset_req once");
        write_reg(16'h000C, 32'h0000_0008);
        expect_record(8'h60, 8'h03, 32'h0, 32'h0);
        pulse_wait(40);
        check(width_flash == 16, $sformatf("FLASH_RESET held %0d cycles", width_flash));
        count_before = ready_falls;
        write_reg(16'h000C, 32'h0000_0010);
        expect_record(8'h60, 8'h04, 32'h0, 32'h0);
        pulse_wait(40);
        check(width_sdram == 16, $sformatf("SDRAM_RESET held %0d cycles", width_sdram));
        check(ready_falls == count_before + 1, "SDRAM_RESET resets the SDRAM domain");

        // ---------------------------------------------------------------
        $display("phase 5: readout of the captured records (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h0100, 32'h0000_0005);
        wait_records(exp_n, 2000);
        for (i = 0; i < exp_n && i < got_n; i = i + 1) begin
            check(code_of(got[i]) == exp_code[i] && unit_of(got[i]) == exp_unit[i] &&
                  a_of(got[i]) == exp_a[i] && b_of(got[i]) == exp_b[i],
                  $sformatf("record %0d: code %h unit %h A %h B %h, expected %h %h %h %h", i,
                            code_of(got[i]), unit_of(got[i]), a_of(got[i]), b_of(got[i]),
                            exp_code[i], exp_unit[i], exp_a[i], exp_b[i]));
            if (i > 0)
                check(time_of(got[i]) > time_of(got[i-1]), "timestamps rise");
        end
        #20000;
        check(got_n == exp_n, $sformatf("%0d records, %0d expected", got_n, exp_n));
        expect_read(16'h0108, exp_n, "TRACE_WRITTEN");
        expect_read(16'h010C, exp_n, "TRACE_SENT");

        // ---------------------------------------------------------------
        $display("phase 6: event counters (%0.1f us)", $realtime / 1000.0);
        // counts by bit from COPY_FORWARDS down to FILL_READS, CLOSE_FLUSH in 15 cycles in a row
        do_buffer_events({4'd1, 4'd15, 4'd2, 4'd1, 4'd5, 4'd2, 4'd1, 4'd3, 4'd1, 4'd2, 4'd1}, 3'd6, 3'd3);
        pulse_wait(40);
        expect_read(16'h0070, 1, "FILL_READS");
        expect_read(16'h0078, 2, "ROW_ERASES");
        expect_read(16'h007C, 1, "ERASE_FAILS");
        expect_read(16'h0088, 3, "REBUILDS");
        expect_read(16'h008C, 1, "LOST_LINES");
        expect_read(16'h0090, 2, "RECLAIM_COPIES");
        expect_read(16'h0098, 5, "CLOSE_COMPLETE");
        expect_read(16'h009C, 1, "CLOSE_PRESSURE");
        expect_read(16'h00A0, 2, "CLOSE_IDLE");
        expect_read(16'h00A4, 15, "CLOSE_FLUSH");
        expect_read(16'h00A8, 9, "STRIPES_SEALED");
        expect_read(16'h00AC, 1, "COPY_FORWARDS");
        expect_read(16'h0040, 2, "STORES");
        expect_read(16'h0044, 1, "LOADS");
        expect_read(16'h0048, 1, "LOAD_RESPONSES");
        expect_read(16'h004C, 2, "BAD_FRAMES");
        expect_read(16'h0050, 1, "REPLAY_REQUESTS");
        expect_read(16'h0054, 3, "OLD_FRAMES");
        expect_read(16'h0058, 3, "CREDIT_OVERRUNS");
        expect_read(16'h005C, 1, "LINK_RESETS");
        expect_read(16'h0060, 1, "RESPONSE_REPLAYS");
        expect_read(16'h0064, 5, "DATA_LINES");
        expect_read(16'h0068, 0, "PARITY_LINES");
        expect_read(16'h006C, 1, "PAD_LINES");
        expect_read(16'h0074, 1, "PROGRAM_FAILS");
        expect_read(16'h0080, 3, "CORRECTED_BITS");
        expect_read(16'h0084, 1, "UNCORRECTABLE");
        expect_read(16'h0094, 0, "TRACE_DROPS");
        // a parity line that passes
        do_cmd(6, 3'd0, 1'b0, 10'h008, 6'h06, 3'd0, 1'b0, 64'h0000_000C_4000_0000, 6'd9);
        do_evt(6, 1'b1, 6'd9, 8'h00);
        pulse_wait(40);
        expect_read(16'h0068, 1, "PARITY_LINES");
        write_reg(16'h000C, 32'h0000_0100);
        for (i = 16'h40; i <= 16'hAC; i = i + 4)
            expect_read(i, 32'd0, "counter after COUNTERS_CLEAR");
        do_load(26'h1, 5'd1);
        pulse_wait(40);
        expect_read(16'h0044, 1, "LOADS counts again after COUNTERS_CLEAR");
        pulse_wait(10);

        // ---------------------------------------------------------------
        $display("phase 7: SDRAM reset in mid-traffic, full FIFO, dropped records (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h0104, 32'h0000_0001);
        got_n = 0;
        // records stream to the SDRAM and out over USB while the SDRAM domain resets
        fork
            do_loads(30, 3);
            begin
                pulse_wait(40);
                // assert the reset clear of the SDRAM's clock edge, as the
                // model checks the pins' hold time against it
                @(posedge sdram_clk);
                #2;
                sdram_hold = 1'b1;
                #200;
                sdram_hold = 1'b0;
            end
        join
        first = seq - 30;
        wait_records(30, 2000);
        // a record that ended just before the reset may be replaced by a marker
        k = 0;
        for (i = 0; i < 30 && i < got_n; i = i + 1)
            if (code_of(got[i]) == 8'h7E && a_of(got[i]) == 1)
                k = k + 1;
            else
                check(code_of(got[i]) == 8'h02 && b_of(got[i]) == first + i &&
                      a_of(got[i]) == {6'd0, 10'h2A5, first[15:0] + i[15:0]},
                      $sformatf("record %0d across an SDRAM reset: %h", i, got[i]));
        check(k <= 1, $sformatf("%0d records replaced by a marker", k));
        $display("  records replaced by a marker at the SDRAM reset: %0d", k);

        // hold the SDRAM in reset: 513 records fill the FIFO (512 in its RAM and one
        // in the RAM's output register), one waits in its hold, the rest drop.
        // Stop mode keeps the small ring from overwriting them while they drain.
        write_reg(16'h0100, 32'h0000_0007);
        got_n = 0;
        @(posedge sdram_clk);
        #2;
        sdram_hold = 1'b1;
        first = seq;
        do_loads(700, 0);
        #2000;
        sdram_hold = 1'b0;
        wait_records(515, 2000);
        #20000;
        drops = 700 - 514;
        for (i = 0; i < 513 && i < got_n; i = i + 1)
            check(code_of(got[i]) == 8'h02 && b_of(got[i]) == first + i, $sformatf("record %0d before the drops", i));
        check(code_of(got[513]) == 8'h7E && a_of(got[513]) == drops,
              $sformatf("records-lost record %h, %0d drops", got[513], drops));
        check(code_of(got[514]) == 8'h02 && b_of(got[514]) == first + 513, "held record after the marker");
        check(got_n == 515, $sformatf("%0d records after the drops", got_n));
        expect_read(16'h0094, drops, "TRACE_DROPS");

        // channel commands and events while the record FIFO is full still
        // reach the command table and the counters
        read_reg(16'h0064, value);
        count_before = value;
        write_reg(16'h0104, 32'h0000_0003);
        write_reg(16'h0100, 32'h0000_0005);
        @(posedge sdram_clk);
        #2;
        sdram_hold = 1'b1;
        do_loads(600, 0);
        for (i = 0; i < 3; i = i + 1) begin
            do_cmd(2, 3'd0, 1'b0, 10'h100 + i, 6'd2, 3'd0, 1'b0, 64'h2000 + i, 6'd30 + i);
            pulse_wait(4);
        end
        for (i = 0; i < 3; i = i + 1) begin
            do_evt(2, 1'b1, 6'd30 + i, 8'h00);
            pulse_wait(4);
        end
        pulse_wait(40);
        expect_read(16'h0064, count_before + 3, "DATA_LINES counted while the record FIFO is full");
        write_reg(16'h0100, 32'h0000_0004);
        sdram_hold = 1'b0;
        // let the readout go quiet before the next phase clears the ring
        k = -1;
        while (k != got_n) begin
            k = got_n;
            #50000;
        end
        read_reg(16'h0094, value);
        drops = value;

        // events handed over one a cycle on four channels, as the scheduler
        // takes them, and channel 3's next event two cycles after its first
        read_reg(16'h0064, value);
        count_before = value;
        for (k = 0; k < 4; k = k + 1)
            do_cmd(k, 3'd0, 1'b0, 10'h180 + k, 6'd3, 3'd0, 1'b0, 64'h3000 + k, 6'd40 + k);
        do_cmd(3, 3'd0, 1'b1, 10'h184, 6'd3, 3'd0, 1'b0, 64'h3004, 6'd44);
        pulse_wait(4);
        for (k = 0; k < 6; k = k + 1) begin
            @(negedge core_clk);
            evt_valid = 8'd0;
            if (k != 4) begin
                evt_valid[k == 5 ? 3 : k]             = 1'b1;
                evt_kind[k == 5 ? 3 : k]              = 1'b1;
                evt_id[6*(k == 5 ? 3 : k) +: 6]       = k == 5 ? 6'd44 : 6'd40 + k;
                evt_status[8*(k == 5 ? 3 : k) +: 8]   = 8'h00;
            end
        end
        @(negedge core_clk);
        evt_valid = 8'd0;
        pulse_wait(40);
        expect_read(16'h0064, count_before + 5, "DATA_LINES counts events handed over one a cycle");

        // ---------------------------------------------------------------
        $display("phase 8: ring wraps, readout skips to the oldest record present (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h0100, 32'h0000_0000);
        write_reg(16'h000C, 32'h0000_0200);
        expect_read(16'h0108, 32'd0, "TRACE_WRITTEN after TRACE_CLEAR");
        expect_read(16'h010C, 32'd0, "TRACE_SENT after TRACE_CLEAR");
        got_n = 0;
        write_reg(16'h0104, 32'h0000_0081);
        write_reg(16'h0100, 32'h0000_0001);
        first = seq;
        do_loads(200, 2);
        #20000;
        expect_read(16'h0108, 201, "TRACE_WRITTEN counts every record written");
        read_reg(16'h0008, value);
        check(value[6], "TRACE_WRAPPED");
        write_reg(16'h0100, 32'h0000_0005);
        wait_records(1 + LAND, 2000);
        #20000;
        // the marker counts every record passed, the rest are the newest in order
        check(got_n >= 1 + LAND && got_n <= 1 + SAFE, $sformatf("%0d records after a skip", got_n));
        check(code_of(got[0]) == 8'h7E && a_of(got[0]) + got_n - 1 == 201,
              $sformatf("skip marker %h before %0d records", got[0], got_n - 1));
        for (i = 1; i < got_n; i = i + 1)
            check(code_of(got[i]) == 8'h02 && b_of(got[i]) == first + 199 - (got_n - 1) + i,
                  $sformatf("record %0d after the skip: %h", i, got[i]));
        expect_read(16'h010C, got_n - 1, "TRACE_SENT counts ring records only");

        // ---------------------------------------------------------------
        $display("phase 9: stop when full (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h0100, 32'h0000_0000);
        write_reg(16'h000C, 32'h0000_0200);
        got_n = 0;
        write_reg(16'h0100, 32'h0000_0003);
        first = seq;
        do_loads(100, 2);
        #20000;
        read_reg(16'h0108, written_before);
        check(written_before >= SAFE && written_before <= SAFE + 2,
              $sformatf("ring stops at %0d records", written_before));
        write_reg(16'h0100, 32'h0000_0006);
        #200000;
        check(got_n >= written_before, $sformatf("%0d records read out in stop mode", got_n));
        check(code_of(got[0]) == 8'h7F, "capture started first");
        for (i = 1; i < got_n; i = i + 1)
            check(code_of(got[i]) == 8'h02 && b_of(got[i]) == first + i - 1,
                  $sformatf("stop-mode record %0d: %h", i, got[i]));
        expect_read(16'h0094, drops, "no drops in stop mode");

        // ---------------------------------------------------------------
        $display("phase 10: USB resets (%0.1f us)", $realtime / 1000.0);
        write_reg(16'h0100, 32'h0000_0000);
        write_reg(16'h000C, 32'h0000_0200);
        got_n = 0;
        write_reg(16'h0100, 32'h0000_0001);
        first = seq;
        do_loads(40, 2);
        #10000;
        // stop the chip taking bytes in the middle of the first packet, then reset the USB domain
        write_reg(16'h0100, 32'h0000_0005);
        while (got_n < 5)
            @(posedge usb_clk);
        repeat (7) @(posedge usb_clk);
        chip.txe_hold = 1'b1;
        #2000;
        count_before = got_n;
        usb_hold = 1'b1;
        #200;
        usb_hold = 1'b0;
        #1000;
        // the host drops its partly received packet along with the reset
        chip.in_state = 0;
        chip.txe_hold = 1'b0;
        wait_records(41, 2000);
        #20000;
        check(got_n == 41, $sformatf("%0d records around a USB reset, 41 expected", got_n));
        check(count_before >= 5 && count_before < 41, "the reset came in mid-readout");
        check(code_of(got[0]) == 8'h7F, "capture started first");
        for (i = 1; i < got_n; i = i + 1)
            check(code_of(got[i]) == 8'h02 && b_of(got[i]) == first + i - 1,
                  $sformatf("record %0d around the USB reset: %h", i, got[i]));
        expect_read(16'h010C, 41, "TRACE_SENT after a USB reset");

        // USB_RESET by register: the answer comes first, the reset after it
        t0 = chip.responses;
        width_usb = 0;
        write_reg(16'h000C, 32'h0000_0020);
        check(width_usb == 0, "USB reset not yet started when the answer arrives");
        t1 = $time;
        while (!usb_rst && $time - t1 < 20000)
            @(posedge usb_clk);
        check(usb_rst, "USB_RESET resets the USB domain");
        while (usb_rst)
            @(posedge usb_clk);
        check(width_usb == 16, $sformatf("USB_RESET held %0d cycles", width_usb));
        expect_read(16'h001C, 32'hCAFE_F00D, "register state kept over a USB reset");

        // ---------------------------------------------------------------
        $display("phase 11a: a core reset whose drain progresses past the time-out, then stops (%0.1f us)",
                 $realtime / 1000.0);
        write_reg(16'h0100, 32'h0000_0000);
        flush_busy_extra = 1;
        hold_at = 0; reset_at = 0;
        write_reg(16'h000C, 32'h0000_0002);
        read_reg(16'h0008, value);
        check(value[2] && !value[9], "CORE_RESET_BUSY set and no time-out while the drain waits");

        // report a flash event every 4,000 cycles for three time-outs of 6,000
        repeat (5) begin
            pulse_wait(4000);
            flash_event = 1'b1;
            pulse_wait(1);
            flash_event = 1'b0;
        end
        read_reg(16'h0008, value);
        check(value[2] && !value[9], "no time-out while flash events keep coming");
        t1 = $time;
        while (core_reset_seen() && $time - t1 < 200000)
            @(posedge core_clk);
        check(!core_reset_seen(), "the sequence ended after its time-out");
        check($time - t1 > 80000, $sformatf("the sequence waited %0d ns before its time-out", $time - t1));
        check(reset_at == 0 && !core_rst, "no core reset after the time-out");
        check(!credit_hold && !map_flush_req, "credits and the map returned after the time-out");
        read_reg(16'h0008, value);
        check(!value[2] && value[9], "CORE_RESET_TIMEOUT set and CORE_RESET_BUSY clear");
        expect_read(16'h001C, 32'hCAFE_F00D, "register state kept after the time-out");
        flush_busy_extra = 0;
        pulse_wait(400);

        // ---------------------------------------------------------------
        $display("phase 11: core reset by register (%0.1f us)", $realtime / 1000.0);
        // answer every load so far, as the device would, before the sequence waits for them
        write_reg(16'h0100, 32'h0000_0000);
        while (loads_total != rsps_total)
            do_rsp(5'd0, 26'd0, 8'h0);
        write_reg(16'h0104, 32'h0000_00FF);
        write_reg(16'h0100, 32'h0000_0001);
        written_before = 0;
        do_load(26'h5, 5'd9);
        pulse_wait(20);
        hold_at = 0; flush_at = 0; map_at = 0; reset_at = 0;
        write_reg(16'h000C, 32'h0000_0002);
        read_reg(16'h0008, value);
        check(value[2], "CORE_RESET_BUSY while the reset is sequenced");
        #20000;
        check(hold_at != 0, "credits held");
        check(flush_at == 0, "no flush while a load is outstanding");
        do_rsp(5'd9, 26'h5, 8'h0);
        load_answered_at = $time;
        t1 = $time;
        while (!core_rst && $time - t1 < 100000)
            @(posedge core_clk);
        check(core_rst, "core reset reached");
        check(flush_at > load_answered_at, "flush after the last load is answered");
        check(map_at > flush_at + 300 * 18, "map write-back after the buffer drained");
        check(reset_at > map_at + 100 * 18, "core reset after the map write-back");
        while (core_rst)
            @(posedge core_clk);
        check(width_core == 16, $sformatf("core reset request held %0d cycles", width_core));
        expect_read(16'h001C, 32'd0, "SCRATCH back to reset value");
        expect_read(16'h0100, 32'd0, "TRACE_CTRL back to reset value");
        expect_read(16'h0010, 32'h0000_D6D8, "FLUSH_INTERVAL back to reset value");
        expect_read(16'h0044, 32'd0, "LOADS back to reset value");
        read_reg(16'h0008, value);
        check(!value[2] && !value[9], "CORE_RESET_BUSY and CORE_RESET_TIMEOUT clear after the reset");
        read_reg(16'h0108, value);
        check(value == 41 + 6, $sformatf("ring kept over the core reset: %0d records", value));

        // the ring still holds the records from before the reset
        got_n = 0;
        write_reg(16'h0100, 32'h0000_0004);
        wait_records(6, 2000);
        check(code_of(got[0]) == 8'h7F && code_of(got[1]) == 8'h02 && code_of(got[2]) == 8'h60 &&
              unit_of(got[2]) == 8'h00 && code_of(got[3]) == 8'h03 && code_of(got[4]) == 8'h61 &&
              code_of(got[5]) == 8'h62, "capture, load, domain reset, response and flush records kept");

        // ---------------------------------------------------------------
        $display("phase 12: an access in the first cycle after a reset ends (%0.1f us)", $realtime / 1000.0);
        repeat (4) @(negedge core_clk);
        direct_rst = 1'b0;
        direct_valid = 1'b1;
        @(negedge core_clk);
        direct_valid = 1'b0;
        // the answer comes in the second cycle after the request
        check(!direct_done, "no answer in the cycle after the request");
        @(negedge core_clk);
        check(direct_done && direct_status == 8'h00 && direct_rdata == 32'h006A_0601,
              "register read in the first cycle after reset");

        hard = 1'b1;
        repeat (10) @(posedge core_clk);
        hard = 1'b0;
        expect_read(16'h0108, 32'd0, "TRACE_WRITTEN after a pin reset");
        expect_read(16'h0000, 32'h504F_4331, "ID after a pin reset");

        check(memory.timing_errors + memory.command_errors == 0,
              $sformatf("SDRAM model errors: %0d", memory.timing_errors + memory.command_errors));
        check(chip.protocol_errors == 0, "USB chip protocol errors");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "regbus testbench failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "regbus testbench timed out");
    end

endmodule
