// Trace capture, event counters and trace readout

module trace_capture #(
    parameter CHANNELS     = 8,
    parameter RING_RECORDS = 1572864,
    parameter RING_BASE    = 23'h20_0000,
    parameter MARGIN       = 16
) (
    // core_clk
    input                         clk,
    input                         rst,
    input                         hard_rst,
    input      [47:0]             timestamp,
    input      [2:0]              trace_ctrl,
    input      [7:0]              trace_mask,
    input                         trace_clear,
    input                         counters_clear,
    input      [4:0]              counter_index,
    output     [31:0]             counter_value,
    output                        counter_hit,
    output reg [31:0]             written_count,
    output reg [31:0]             sent_count,
    output                        wrapped,

    // request and response ports
    input                         req_valid,
    input                         req_ready,
    input                         req_op,
    input                         req_last,
    input      [25:0]             req_chunk,
    input      [4:0]              req_tag,
    input      [15:0]             req_mask,
    input                         store_ack,
    input                         rsp_valid,
    input                         rsp_ready,
    input                         rsp_last,
    input      [4:0]              rsp_tag,
    input      [7:0]              rsp_status,
    input      [25:0]             rsp_chunk,
    input      [15:0]             response_number,

    // channel commands and events
    input      [CHANNELS-1:0]     cmd_valid,
    input      [CHANNELS-1:0]     cmd_ready,
    input      [3*CHANNELS-1:0]   cmd_op,
    input      [CHANNELS-1:0]     cmd_ce,
    input      [10*CHANNELS-1:0]  cmd_block,
    input      [6*CHANNELS-1:0]   cmd_page,
    input      [3*CHANNELS-1:0]   cmd_sector,
    input      [CHANNELS-1:0]     cmd_pad,
    input      [64*CHANNELS-1:0]  cmd_spare,
    input      [6*CHANNELS-1:0]   cmd_id,
    input      [CHANNELS-1:0]     evt_valid,
    input      [CHANNELS-1:0]     evt_ready,
    input      [CHANNELS-1:0]     evt_kind,
    input      [6*CHANNELS-1:0]   evt_id,
    input      [8*CHANNELS-1:0]   evt_status,

    // host link
    input                         link_up,
    input                         link_clock,
    input                         link_reset_req,
    // only the low bits of the link's counts are followed
    /* verilator lint_off UNUSEDSIGNAL */
    input      [15:0]             stat_bad_frames,
    input      [15:0]             stat_naks,
    input      [15:0]             stat_old_frames,
    input      [15:0]             stat_overruns,
    input      [15:0]             stat_resets,
    input      [15:0]             stat_replays,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [15:0]             ack_number,
    input      [15:0]             credit_limit,

    // control
    input                         domain_event,
    input      [2:0]              domain_code,
    input                         flush_req,
    input                         flush_busy,
    input      [7:0]              open_slots,

    // buffer events and record fields
    input      [10:0]             buffer_events,
    input      [2:0]              sealed_count,
    input      [7:0]              ack_slot,
    input                         ack_new,
    input                         load_seen,
    input                         load_complete,
    input                         row_event,
    input      [1:0]              row_code,
    input                         row_group,
    input      [9:0]              row_block,
    input      [9:0]              row_value,

    // sdram_clk
    input                         sd_clk,
    input                         sd_ready,
    output                        tw_valid,
    input                         tw_ready,
    output     [22:0]             tw_addr,
    output     [31:0]             tw_data,
    output                        tr_valid,
    input                         tr_ready,
    output     [22:0]             tr_addr,
    input                         tr_rsp_valid,
    input      [31:0]             tr_rsp_data,

    // usb_clk
    input                         usb_clk,
    input                         usb_rst,
    output                        trace_valid,
    input                         trace_ready,
    output     [7:0]              trace_byte,
    output                        trace_last,
    input                         bus_wr_n,
    input                         bus_txe_n,
    input      [7:0]              bus_data
);

    localparam IW        = $clog2(RING_RECORDS);
    localparam CW        = IW + 2;
    localparam AW        = 21;
    localparam [31:0] RING_SAFE = RING_RECORDS - MARGIN;
    localparam [31:0] RING_LAND = RING_RECORDS - 2 * MARGIN;
    localparam [31:0] RING_LAST = {11'd0, RING_BASE[22:2]} + RING_RECORDS - 1;

    // ring slots are kept as record addresses, so the SDRAM address needs no adder
    localparam [AW-1:0] FIRST = RING_BASE[22:2];
    localparam [AW-1:0] LAST  = RING_LAST[AW-1:0];
    localparam RO_DEPTH  = 512;

    localparam OP_PROGRAM = 2'd0;
    localparam OP_READ    = 2'd1;

    // record counts cross as 3-bit Gray steps
    function [2:0] gray3(input [2:0] b);
        gray3 = b ^ (b >> 1);
    endfunction

    function [2:0] bin3(input [2:0] g);
        bin3 = {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]};
    endfunction

    // Compare a count with a constant in LUTs, bit by bit from the
    // bottom, where a carry chain would take a cell for every two bits
    function above(input [31:0] x, input [31:0] k);
        integer b;
        begin
            above = 1'b0;
            for (b = 0; b < 32; b = b + 1)
                above = k[b] ? (x[b] && above) : (x[b] || above);
        end
    endfunction

    // FIFO pointers, 512 entries and a wrap bit
    function [9:0] gray10(input [9:0] b);
        gray10 = b ^ (b >> 1);
    endfunction

    function [9:0] bin10(input [9:0] g);
        integer i;
        begin
            bin10[9] = g[9];
            for (i = 8; i >= 0; i = i - 1)
                bin10[i] = bin10[i+1] ^ g[i];
        end
    endfunction

    // The prototype's ring ends at the top of the record address space, so
    // the increment's carry marks the wrap and only the base bits are set.
    // A ring that ends lower compares with its last slot.
    localparam TOP_END = (LAST == {AW{1'b1}});

    function [AW-1:0] next_index(input [AW-1:0] x);
        reg [AW:0] sum;
        begin
            sum = {1'b0, x} + 1'b1;
            if (TOP_END)
                next_index = sum[AW-1:0] | (sum[AW] ? FIRST : {AW{1'b0}});
            else
                next_index = (x == LAST) ? FIRST : sum[AW-1:0];
        end
    endfunction

    // The record FIFO's read-side reset and the packet reset are also sampled
    // as data, to restart a record or move the readout RAM's hand pointer.
    /* verilator lint_off SYNCASYNCNET */

    // Reset domains: the ring and its counts survive core, SDRAM and USB
    // resets and restart only on a pin reset or TRACE_CLEAR
    wire ring_arst = hard_rst | trace_clear;
    wire trace_rst, core_ring_rst, sd_ring_rst, usb_ring_rst, fifo_wrst, fifo_rrst, packet_rst;

    pc_reset_sync reset_trace    (.clk(clk),     .arst(rst | trace_clear),   .rst(trace_rst));
    pc_reset_sync reset_core_ring(.clk(clk),     .arst(ring_arst),           .rst(core_ring_rst));
    pc_reset_sync reset_sd_ring  (.clk(sd_clk),  .arst(ring_arst),           .rst(sd_ring_rst));
    pc_reset_sync reset_usb_ring (.clk(usb_clk), .arst(ring_arst),           .rst(usb_ring_rst));
    pc_reset_sync reset_fifo_w   (.clk(clk),     .arst(rst | trace_clear),   .rst(fifo_wrst));
    pc_reset_sync reset_fifo_r   (.clk(sd_clk),  .arst(rst | trace_clear),   .rst(fifo_rrst));
    pc_reset_sync reset_packet   (.clk(usb_clk), .arst(usb_rst | ring_arst), .rst(packet_rst));

    // ------------------------------------------------------------------
    // core_clk: every event input lands in a flip-flop at the boundary,
    // with no logic in front of it, because the sources sit all over the die.
    // The channel fields are taken further down, with their handshakes as
    // clock enables.

    reg         req_valid_q, req_ready_q, req_op_q, req_last_q, store_ack_q;
    reg  [25:0] req_chunk_q;
    reg  [4:0]  req_tag_q;
    reg  [15:0] req_mask_q;
    reg         rsp_valid_q, rsp_ready_q, rsp_last_q;
    reg  [4:0]  rsp_tag_q;
    reg  [7:0]  rsp_status_q;
    reg  [25:0] rsp_chunk_q;
    reg  [15:0] response_number_q;

    reg         link_up_q, link_clock_q, link_reset_q;
    reg  [47:0] link_counts_q;
    reg  [15:0] ack_number_q, credit_limit_q;
    reg         domain_event_q, flush_req_q, flush_busy_q;
    reg  [2:0]  domain_code_q;
    reg  [7:0]  open_slots_q;
    reg  [10:0] buffer_events_q;
    reg  [2:0]  sealed_count_q;
    reg  [7:0]  ack_slot_q;
    reg         ack_new_q, load_seen_q, load_complete_q, row_event_q;
    reg  [22:0] row_fields_q;
    reg  [47:0] timestamp_q;
    reg  [2:0]  trace_ctrl_q;
    reg  [7:0]  trace_mask_q;
    reg         counters_clear_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req_valid_q       <= 1'b0;
            req_ready_q       <= 1'b0;
            req_op_q          <= 1'b0;
            req_last_q        <= 1'b0;
            req_chunk_q       <= 26'd0;
            req_tag_q         <= 5'd0;
            req_mask_q        <= 16'd0;
            store_ack_q       <= 1'b0;
            rsp_valid_q       <= 1'b0;
            rsp_ready_q       <= 1'b0;
            rsp_last_q        <= 1'b0;
            rsp_tag_q         <= 5'd0;
            rsp_status_q      <= 8'd0;
            rsp_chunk_q       <= 26'd0;
            response_number_q <= 16'd0;
            link_up_q         <= 1'b0;
            link_clock_q      <= 1'b0;
            link_reset_q      <= 1'b0;
            link_counts_q     <= 48'd0;
            ack_number_q      <= 16'd0;
            credit_limit_q    <= 16'd0;
            domain_event_q    <= 1'b0;
            domain_code_q     <= 3'd0;
            flush_req_q       <= 1'b0;
            flush_busy_q      <= 1'b0;
            open_slots_q      <= 8'd0;
            buffer_events_q   <= 11'd0;
            sealed_count_q    <= 3'd0;
            ack_slot_q        <= 8'd0;
            ack_new_q         <= 1'b0;
            load_seen_q       <= 1'b0;
            load_complete_q   <= 1'b0;
            row_event_q       <= 1'b0;
            row_fields_q      <= 23'd0;
            timestamp_q       <= 48'd0;
            trace_ctrl_q      <= 3'd0;
            trace_mask_q      <= 8'd0;
            counters_clear_q  <= 1'b0;
        end else begin
            req_valid_q       <= req_valid;
            req_ready_q       <= req_ready;
            req_op_q          <= req_op;
            req_last_q        <= req_last;
            req_chunk_q       <= req_chunk;
            req_tag_q         <= req_tag;
            req_mask_q        <= req_mask;
            store_ack_q       <= store_ack;
            rsp_valid_q       <= rsp_valid;
            rsp_ready_q       <= rsp_ready;
            rsp_last_q        <= rsp_last;
            rsp_tag_q         <= rsp_tag;
            rsp_status_q      <= rsp_status;
            rsp_chunk_q       <= rsp_chunk;
            response_number_q <= response_number;
            link_up_q         <= link_up;
            link_clock_q      <= link_clock;
            link_reset_q      <= link_reset_req;
            link_counts_q     <= {stat_replays[7:0], stat_resets[7:0], stat_overruns[7:0],
                                  stat_old_frames[7:0], stat_naks[7:0], stat_bad_frames[7:0]};
            ack_number_q      <= ack_number;
            credit_limit_q    <= credit_limit;
            domain_event_q    <= domain_event;
            domain_code_q     <= domain_code;
            flush_req_q       <= flush_req;
            flush_busy_q      <= flush_busy;
            open_slots_q      <= open_slots;
            buffer_events_q   <= buffer_events;
            sealed_count_q    <= sealed_count;
            ack_slot_q        <= ack_slot;
            ack_new_q         <= ack_new;
            load_seen_q       <= load_seen;
            load_complete_q   <= load_complete;
            row_event_q       <= row_event;
            row_fields_q      <= {row_code, row_group, row_block, row_value};
            timestamp_q       <= timestamp;
            trace_ctrl_q      <= trace_ctrl;
            trace_mask_q      <= trace_mask;
            counters_clear_q  <= counters_clear;
        end
    end

    wire ring_full_core;
    wire capture_on = trace_ctrl_q[0] && !(trace_ctrl_q[1] && ring_full_core);
    // the capture record takes its class from the mask alone
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] class_on = capture_on ? trace_mask_q : 8'd0;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // core_clk: request numbering and the stores waiting for their ack

    wire req_take   = req_valid_q && req_ready_q;
    wire store_done = req_take && !req_op_q && req_last_q;
    wire load_take  = req_take && req_op_q && req_last_q;
    wire rsp_take   = rsp_valid_q && rsp_ready_q && rsp_last_q;

    reg  [15:0] req_seq;
    reg         store_masked;
    wire        beat_masked = (req_mask_q != 16'hFFFF);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req_seq      <= 16'd0;
            store_masked <= 1'b0;
        end else begin
            if (req_take && req_last_q)
                req_seq <= req_seq + 16'd1;
            if (req_take && !req_op_q)
                store_masked <= req_last_q ? 1'b0 : (store_masked | beat_masked);
        end
    end

    // Hand the host records to their holds a cycle later, from registers,
    // so the hold and drop logic does not follow the boundary directly
    reg         store_ack_late, store_new_late, load_late, load_complete_late, rsp_late;
    reg  [7:0]  store_slot_late;
    reg  [25:0] rsp_chunk_late;
    reg  [4:0]  rsp_tag_late;
    reg  [7:0]  rsp_status_late;
    reg  [15:0] rsp_number_late;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            store_ack_late  <= 1'b0;
            store_new_late  <= 1'b0;
            store_slot_late <= 8'd0;
            load_late       <= 1'b0;
            load_complete_late <= 1'b0;
            rsp_late        <= 1'b0;
            rsp_chunk_late  <= 26'd0;
            rsp_tag_late    <= 5'd0;
            rsp_status_late <= 8'd0;
            rsp_number_late <= 16'd0;
        end else begin
            store_ack_late  <= store_ack_q;
            store_new_late  <= ack_new_q;
            store_slot_late <= ack_slot_q;
            load_late       <= load_seen_q;
            load_complete_late <= load_complete_q;
            rsp_late        <= rsp_take;
            rsp_chunk_late  <= rsp_chunk_q;
            rsp_tag_late    <= rsp_tag_q;
            rsp_status_late <= rsp_status_q;
            rsp_number_late <= response_number_q;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    wire        store_empty;
    wire [42:0] store_head;

    pc_sync_fifo #(.ADDR_W(3), .DATA_W(43)) store_queue (
        .clk(clk), .rst(rst),
        .wr_en(store_done), .wr_data({store_masked | beat_masked, req_seq, req_chunk_q}), .full(),
        .rd_en(store_ack_late), .rd_data(store_head), .empty(store_empty), .level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire store_event = store_ack_late && !store_empty;

    // A load's record waits for the buffer to find whether the buffer alone
    // completes it. The buffer reports loads in order, at least nine cycles
    // after their beat, and the tag stages and the seven pipeline stages hold
    // at most four loads, so eight entries never fill.
    wire        load_empty;
    wire [46:0] load_head;

    /* verilator lint_off PINCONNECTEMPTY */
    pc_sync_fifo #(.ADDR_W(3), .DATA_W(47)) load_queue (
        .clk(clk), .rst(rst),
        .wr_en(load_take), .wr_data({req_seq, req_tag_q, req_chunk_q}), .full(),
        .rd_en(load_late), .rd_data(load_head), .empty(load_empty), .level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire load_event = load_late && !load_empty;

    // ------------------------------------------------------------------
    // core_clk: command table, written at each channel command and read
    // at each channel event. Both wait per channel and are taken one a
    // cycle, lowest channel first, without waiting for the record holds.

    localparam CI = 49;   // id 6, then the 43 bits the table keeps
    localparam EI = 13;   // kind, id 6, status 6

    // The channel handshake is the clock enable of each channel's boundary
    // register, so that register also holds the command or event until it
    // is taken, and a channel field has no other load in trace capture.
    // The scheduler takes one event a cycle, so an event is copied in the
    // cycle after its handshake, before its channel can hand over the next.
    // Commands that several channels take in one cycle wait their turn, and
    // one whose channel takes its next command meanwhile is replaced.
    wire [CHANNELS-1:0]    cmd_take = cmd_valid & cmd_ready;
    wire [CHANNELS-1:0]    evt_take = evt_valid & evt_ready;
    reg  [CI*CHANNELS-1:0] cmd_info;
    reg  [EI*CHANNELS-1:0] evt_info;
    integer                cb;

    // per channel {id, op, pad, parity, ce, block, page, LLA, sector} and {kind, id, status 7, 4:0}
    always @(posedge clk) begin
        for (cb = 0; cb < CHANNELS; cb = cb + 1) begin
            if (cmd_take[cb])
                cmd_info[CI*cb +: CI] <= {cmd_id[6*cb +: 6], cmd_op[3*cb +: 2], cmd_pad[cb],
                                          cmd_spare[64*cb + 30], cmd_ce[cb], cmd_block[10*cb +: 10],
                                          cmd_page[6*cb +: 6], cmd_spare[64*cb +: 19], cmd_sector[3*cb +: 3]};
            if (evt_take[cb])
                evt_info[EI*cb +: EI] <= {evt_kind[cb], evt_id[6*cb +: 6], evt_status[8*cb + 7],
                                          evt_status[8*cb +: 5]};
        end
    end

    reg  [CHANNELS-1:0]    cmd_pending, evt_pending;
    reg                    xfer_armed, table_write, lookup_read, e_valid, chan_valid;
    integer                c, ct;

    reg  [CHANNELS-1:0] table_grant, lookup_grant;
    reg  [2:0]          pick_ch, lookup_pick_ch;
    reg                 cmd_seen, evt_seen;

    always @(*) begin
        table_grant    = {CHANNELS{1'b0}};
        lookup_grant   = {CHANNELS{1'b0}};
        cmd_seen       = 1'b0;
        evt_seen       = 1'b0;
        pick_ch        = 3'd0;
        lookup_pick_ch = 3'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            table_grant[c]  = cmd_pending[c] && !cmd_seen;
            lookup_grant[c] = evt_pending[c] && !evt_seen;
            cmd_seen        = cmd_seen || cmd_pending[c];
            evt_seen        = evt_seen || evt_pending[c];
            pick_ch         = pick_ch | (c[2:0] & {3{table_grant[c]}});
            lookup_pick_ch  = lookup_pick_ch | (c[2:0] & {3{lookup_grant[c]}});
        end
    end

    wire table_load  = cmd_seen;
    wire lookup_load = evt_seen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd_pending <= {CHANNELS{1'b0}};
            evt_pending <= {CHANNELS{1'b0}};
        end else begin
            cmd_pending <= (cmd_pending & ~table_grant) | cmd_take;
            evt_pending <= (evt_pending & ~lookup_grant) | evt_take;
        end
    end

    // Copy the granted command and event into a register of their channel
    // and clear the other channels' copies with the flip-flops' synchronous
    // reset. The table stage is then an OR of the eight copies, where a
    // multiplexer would need the grants at every bit. The copies need no
    // core reset, because the table stage is read only after a grant.
    reg  [CI*CHANNELS-1:0] cmd_copy;
    reg  [EI*CHANNELS-1:0] evt_copy;
    wire [CHANNELS-1:0]    cmd_clear = {CHANNELS{table_load}} & ~table_grant;
    wire [CHANNELS-1:0]    evt_clear = {CHANNELS{lookup_load}} & ~lookup_grant;

    always @(posedge clk) begin
        for (ct = 0; ct < CHANNELS; ct = ct + 1) begin
            if (cmd_clear[ct])
                cmd_copy[CI*ct +: CI] <= {CI{1'b0}};
            else if (table_grant[ct])
                cmd_copy[CI*ct +: CI] <= cmd_info[CI*ct +: CI];
            if (evt_clear[ct])
                evt_copy[EI*ct +: EI] <= {EI{1'b0}};
            else if (lookup_grant[ct])
                evt_copy[EI*ct +: EI] <= evt_info[EI*ct +: EI];
        end
    end

    reg [CI-1:0] table_entry;
    reg [EI-1:0] lookup_pick;
    always @(*) begin
        table_entry = {CI{1'b0}};
        lookup_pick = {EI{1'b0}};
        for (c = 0; c < CHANNELS; c = c + 1) begin
            table_entry = table_entry | cmd_copy[CI*c +: CI];
            lookup_pick = lookup_pick | evt_copy[EI*c +: EI];
        end
    end

    // Table stage: the command being written, and the source of its
    // transfer-started record
    reg  [2:0]   table_ch, lookup_ch;
    wire         grant_xfer;

    wire        table_parity = table_entry[39];
    wire [16:0] table_place  = table_entry[38:22];
    wire [18:0] table_lla    = table_entry[21:3];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            table_write <= 1'b0;
            table_ch    <= 3'd0;
            lookup_read <= 1'b0;
            lookup_ch   <= 3'd0;
        end else begin
            table_write <= table_load;
            lookup_read <= lookup_load;
            if (table_load)
                table_ch <= pick_ch;
            if (lookup_load)
                lookup_ch <= lookup_pick_ch;
        end
    end

    // The class is sampled with the grant, the operation is decoded from
    // the table stage, and the record waits in a hold of its own. A newer
    // one replaces it and is counted as a drop. TRACE_CLEAR drops a waiting
    // record but not the table write.
    reg         xfer_wait;
    reg  [39:0] xfer_fields;
    wire        xfer_new  = xfer_armed && table_entry[42:41] == OP_PROGRAM && !table_entry[40];
    wire        xfer_drop = xfer_new && xfer_wait && !grant_xfer;

    always @(posedge clk or posedge trace_rst) begin
        if (trace_rst) begin
            xfer_armed <= 1'b0;
            xfer_wait  <= 1'b0;
        end else begin
            xfer_armed <= table_load && class_on[1];
            if (xfer_new)
                xfer_wait <= 1'b1;
            else if (grant_xfer)
                xfer_wait <= 1'b0;
        end
    end

    always @(posedge clk)
        if (xfer_new)
            xfer_fields <= {table_place, table_ch, table_parity, table_lla};

    wire [42:0] table_q;

    pc_ram_2p #(.ADDR_W(9), .DATA_W(43), .BE_W(1)) command_table (
        .wclk(clk), .we(table_write), .wbe(1'b1), .waddr({table_ch, table_entry[48:43]}),
        .wdata(table_entry[42:0]),
        .rclk(clk), .re(lookup_read), .raddr({lookup_ch, lookup_pick[11:6]}), .rdata(table_q)
    );

    reg       e_kind;
    reg [2:0] e_ch;
    reg [5:0] e_status;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            e_valid  <= 1'b0;
            e_kind   <= 1'b0;
            e_ch     <= 3'd0;
            e_status <= 6'd0;
        end else begin
            e_valid <= lookup_read;
            if (lookup_read) begin
                e_kind   <= lookup_pick[12];
                e_ch     <= lookup_ch;
                e_status <= lookup_pick[5:0];
            end
        end
    end

    // Decode the event against its command
    wire [1:0]  t_op     = table_q[42:41];
    wire        t_pad    = table_q[40];
    wire        t_parity = table_q[39];
    wire [19:0] t_line   = {table_q[38:22], e_ch};
    wire [7:0]  t_die    = {4'd0, table_q[38], e_ch};
    wire        t_fail   = e_status[0];
    wire        t_bad    = e_status[5];
    wire        t_fixed  = (e_status[4:0] != 5'd0);

    wire prog_xfer   = e_valid && !e_kind && t_op == OP_PROGRAM && !t_pad;
    wire prog_status = e_valid && e_kind && t_op == OP_PROGRAM;
    wire read_fixed  = e_valid && e_kind && t_op == OP_READ && (t_bad || t_fixed);

    reg        decode_on;
    reg [7:0]  decode_code, decode_unit;
    reg [31:0] decode_a, decode_b;
    always @(*) begin
        decode_on   = (prog_xfer || prog_status) && class_on[1];
        decode_code = 8'h15;
        decode_unit = t_die;
        decode_a    = {!t_pad && !t_parity, t_parity, 11'd0, table_q[21:3]};
        decode_b    = {12'd0, t_line};
        if (prog_status && t_pad) begin
            decode_on   = class_on[2];
            decode_code = 8'h24;
            decode_a    = {12'd0, t_line};
            decode_b    = 32'd0;
        end else if (prog_status) begin
            decode_code = 8'h16;
            decode_a    = {12'd0, t_line};
            decode_b    = {31'd0, t_fail};
        end else if (read_fixed) begin
            decode_on   = class_on[3];
            decode_code = 8'h34;
            decode_unit = {5'd0, e_ch};
            decode_a    = {12'd0, t_line};
            decode_b    = {16'd0, t_bad, 2'd0, e_status[4:0], 5'd0, table_q[2:0]};
        end
    end

    // Register the decoded event, because the table's read data arrives late
    // in the cycle. The register is the hold of the channel event records,
    // and a newer record replaces a waiting one, which is counted as a drop.
    wire        fifo_full;
    wire        grant_chan;
    wire        chan_new  = (prog_xfer || prog_status || read_fixed) && decode_on;
    wire        chan_drop = chan_new && chan_valid && !grant_chan;
    reg         chan_dropped;
    reg  [7:0]  chan_code, chan_unit;
    reg  [31:0] chan_a, chan_b;
    reg  [5:0]  chan_count;
    reg  [4:0]  chan_bits;

    always @(posedge clk or posedge trace_rst) begin
        if (trace_rst) begin
            chan_valid <= 1'b0;
            chan_code  <= 8'd0;
            chan_unit  <= 8'd0;
            chan_a     <= 32'd0;
            chan_b     <= 32'd0;
        end else begin
            if (grant_chan)
                chan_valid <= 1'b0;
            if (chan_new) begin
                chan_valid <= 1'b1;
                chan_code  <= decode_code;
                chan_unit  <= decode_unit;
                chan_a     <= decode_a;
                chan_b     <= decode_b;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            chan_count   <= 6'd0;
            chan_bits    <= 5'd0;
            chan_dropped <= 1'b0;
        end else begin
            chan_dropped <= chan_drop;
            chan_count <= {read_fixed && t_bad,
                           prog_status && t_fail,
                           prog_status && t_pad,
                           prog_status && !t_fail && !t_pad && t_parity,
                           prog_status && !t_fail && !t_pad && !t_parity,
                           read_fixed && !t_bad};
            chan_bits  <= e_status[4:0];
        end
    end

    // ------------------------------------------------------------------
    // core_clk: rare events share one hold. Each kind has a flag, and the
    // link's counts are followed by the records still owed to each.

    reg        link_up_last, link_restart, link_asked, flush_busy_last, capture_last, following;
    reg [5:0]  pend;
    reg [15:0] owed_seen;
    reg [2:0]  p_domain_code, p_down_cause;
    reg        p_restart;
    reg [7:0]  p_open;
    wire       misc_free;

    // pending events in priority order
    localparam M_CAPTURE = 0;
    localparam M_DOMAIN  = 1;
    localparam M_DOWN    = 2;
    localparam M_UP      = 3;
    localparam M_FSTART  = 4;
    localparam M_FDONE   = 5;
    localparam M_BAD     = 6;
    localparam M_NAK     = 7;
    localparam M_OLD     = 8;

    wire link_rise = link_up_q && !link_up_last;
    wire link_fall = !link_up_q && link_up_last;

    // a flagged event that finds its flag still set loses its record
    wire [5:0] arrive;
    assign arrive[M_CAPTURE] = trace_ctrl_q[0] && !capture_last && trace_mask_q[7];
    assign arrive[M_DOMAIN]  = domain_event_q && class_on[6];
    assign arrive[M_DOWN]    = link_fall && class_on[5];
    assign arrive[M_UP]      = link_rise && class_on[5];
    assign arrive[M_FSTART]  = flush_req_q && class_on[6];
    assign arrive[M_FDONE]   = !flush_busy_q && flush_busy_last && class_on[6];

    // Records owed to the bad-frame, NAK, old-frame and replay counts. One
    // that falls eight behind gives up a record, which is counted as dropped,
    // so the four-bit difference never wraps.
    wire [15:0] owed_count = {link_counts_q[43:40], link_counts_q[19:16], link_counts_q[11:8], link_counts_q[3:0]};
    wire [15:0] owed_ahead;
    wire [3:0]  owed, behind;
    genvar      gw;
    generate
        for (gw = 0; gw < 4; gw = gw + 1) begin : g_owed
            assign owed_ahead[4*gw +: 4] = owed_count[4*gw +: 4] - owed_seen[4*gw +: 4];
            assign owed[gw]   = following && class_on[5] && owed_ahead[4*gw +: 4] != 4'd0;
            assign behind[gw] = following && class_on[5] && owed_ahead[4*gw + 3];
        end
    endgenerate

    wire [9:0] pending = {owed, pend};
    reg  [9:0] pick;
    reg  [3:0] give_up;
    integer    m;
    always @(*) begin
        pick = 10'd0;
        for (m = 9; m >= 0; m = m - 1)
            if (pending[m])
                pick = 10'd1 << m;
        if (!misc_free)
            pick = 10'd0;
        give_up = 4'd0;
        for (m = 3; m >= 0; m = m - 1)
            if (behind[m] && !pick[6 + m])
                give_up = 4'd1 << m;
    end

    wire misc_event = (pick != 10'd0);
    wire flag_drop  = |(pend & ~pick[5:0] & arrive);
    wire owed_drop  = (give_up != 4'd0);

    reg [79:0] misc_record;
    always @(*) begin
        misc_record = {32'd0, 32'd0, 8'd0, 8'h55};
        case (1'b1)
            pick[M_CAPTURE]: misc_record = {24'd0, trace_mask_q, 29'd0, trace_ctrl_q, 8'd0, 8'h7F};
            pick[M_DOMAIN]:  misc_record = {32'd0, 32'd0, 5'd0, p_domain_code, 8'h60};
            pick[M_DOWN]:    misc_record = {16'd0, ack_number_q, 32'd0, 5'd0, p_down_cause, 8'h50};
            pick[M_UP]:      misc_record = {32'd0, credit_limit_q, ack_number_q, 7'd0, p_restart, 8'h51};
            pick[M_FSTART]:  misc_record = {32'd0, 24'd0, p_open, 8'd0, 8'h61};
            pick[M_FDONE]:   misc_record = {32'd0, 32'd0, 8'd0, 8'h62};
            pick[M_BAD]:     misc_record = {32'd0, 32'd0, 8'd0, 8'h52};
            pick[M_NAK]:     misc_record = {32'd0, 32'd0, 8'd0, 8'h53};
            pick[M_OLD]:     misc_record = {32'd0, 32'd0, 8'd0, 8'h54};
            // replays take the default
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_up_last    <= 1'b0;
            link_restart    <= 1'b1;
            link_asked      <= 1'b0;
            flush_busy_last <= 1'b0;
            capture_last    <= 1'b0;
        end else begin
            link_up_last    <= link_up_q;
            flush_busy_last <= flush_busy_q;
            capture_last    <= trace_ctrl_q[0];
            if (link_up_q)
                link_restart <= 1'b0;
            if (link_reset_q)
                link_asked <= 1'b1;
            else if (link_fall)
                link_asked <= 1'b0;
        end
    end

    // Owed records start from the counts as they stand, after a reset and
    // whenever the link class is off
    integer w;
    always @(posedge clk or posedge trace_rst) begin
        if (trace_rst) begin
            pend          <= 6'd0;
            following     <= 1'b0;
            owed_seen     <= 16'd0;
            p_domain_code <= 3'd0;
            p_down_cause  <= 3'd0;
            p_restart     <= 1'b0;
            p_open        <= 8'd0;
        end else begin
            pend      <= (pend & ~pick[5:0]) | arrive;
            following <= 1'b1;
            for (w = 0; w < 4; w = w + 1)
                if (!following || !class_on[5])
                    owed_seen[4*w +: 4] <= owed_count[4*w +: 4];
                else if (pick[6 + w] || give_up[w])
                    owed_seen[4*w +: 4] <= owed_seen[4*w +: 4] + 4'd1;
            if (arrive[M_DOMAIN])
                p_domain_code <= domain_code_q;
            if (arrive[M_DOWN])
                p_down_cause <= link_asked ? 3'd4 : !link_clock_q ? 3'd1 : 3'd0;
            if (arrive[M_UP])
                p_restart <= link_restart;
            if (arrive[M_FSTART])
                p_open <= open_slots_q;
        end
    end

    // ------------------------------------------------------------------
    // core_clk: one hold per source and the push into the FIFO. Sources
    // that cannot wait come first. Channel events and transfer starts
    // come last, because they wait in the table stage and never drop.

    localparam H_MISC  = 0;
    localparam H_STORE = 1;
    localparam H_LOAD  = 2;
    localparam H_RSP   = 3;
    localparam H_ROW   = 4;
    localparam H_CHAN  = 5;
    localparam H_XFER  = 6;
    localparam NH      = 7;
    localparam NQ      = 5;

    wire [NQ-1:0]    source_event;
    wire [80*NQ-1:0] source_record;

    assign source_event[H_MISC]  = misc_event;
    assign source_event[H_STORE] = store_event && class_on[0];
    assign source_event[H_LOAD]  = load_event && class_on[0];
    assign source_event[H_RSP]   = rsp_late && class_on[0];
    assign source_event[H_ROW]   = row_event_q && class_on[4];

    // each record is {B, A, unit, code}
    assign source_record[80*H_MISC +: 80]  = misc_record;
    assign source_record[80*H_STORE +: 80] = {14'd0, store_new_late, store_head[42], store_head[41:26],
                                              6'd0, store_head[25:0], store_slot_late, 8'h01};
    assign source_record[80*H_LOAD +: 80]  = {15'd0, load_complete_late, load_head[46:31], 6'd0,
                                              load_head[25:0], 3'd0, load_head[30:26], 8'h02};
    assign source_record[80*H_RSP +: 80]   = {8'd0, rsp_status_late, rsp_number_late, 6'd0, rsp_chunk_late,
                                              3'd0, rsp_tag_late, 8'h03};
    assign source_record[80*H_ROW +: 80]   = {22'd0, row_fields_q[9:0], 22'd0, row_fields_q[19:10],
                                              7'd0, row_fields_q[20], 6'b010000, row_fields_q[22:21]};

    reg  [NQ-1:0]    hold_valid;
    reg  [80*NQ-1:0] hold_record;
    wire [NH-1:0]    waiting = {xfer_wait, chan_valid, hold_valid};
    wire [80*NH-1:0] waiting_record = {
        {12'd0, xfer_fields[39:20]},
        {!xfer_fields[19], xfer_fields[19], 11'd0, xfer_fields[18:0]},
        {4'd0, xfer_fields[39], xfer_fields[22:20]}, 8'h14,
        chan_b, chan_a, chan_unit, chan_code,
        hold_record};

    reg  [NH-1:0]    grant;
    reg  [15:0]      lost;
    reg  [3:0]       drop_count;
    reg              drop_seen;
    wire             lost_grant = !fifo_full && lost != 16'd0;
    integer h, hm, hs, hc;

    // Grant the lost-records marker first, then the holds in order. Drops of
    // the cycle before also hold the grant back, so the marker comes next. A
    // replaced channel record is counted a cycle late, because it is decoded
    // from the table's read data, and holds the grant back one cycle more.
    always @(*) begin
        grant = {NH{1'b0}};
        for (h = NH - 1; h >= 0; h = h - 1)
            if (waiting[h])
                grant = {{NH-1{1'b0}}, 1'b1} << h;
        if (fifo_full || lost != 16'd0 || drop_seen || chan_dropped)
            grant = {NH{1'b0}};
    end

    assign grant_chan = grant[H_CHAN];
    assign grant_xfer = grant[H_XFER];
    assign misc_free  = !hold_valid[H_MISC] || grant[H_MISC];

    // Copy the granted record into a register of its source and clear the
    // other sources' copies with the synchronous reset, so the FIFO's write
    // data is an OR of the copies in the cycle after the grant. The copies
    // need no reset, because the FIFO writes them only after a grant.
    reg [80*(NH+1)-1:0] push_copy;
    reg [79:0]          push_record;

    always @(posedge clk) begin
        for (hc = 0; hc < NH; hc = hc + 1)
            if (!grant[hc])
                push_copy[80*hc +: 80] <= 80'd0;
            else
                push_copy[80*hc +: 80] <= waiting_record[80*hc +: 80];
        if (!lost_grant)
            push_copy[80*NH +: 80] <= 80'd0;
        else
            push_copy[80*NH +: 80] <= {32'd0, 16'd0, lost, 8'd0, 8'h7E};
    end

    always @(*) begin
        push_record = 80'd0;
        for (hm = 0; hm <= NH; hm = hm + 1)
            push_record = push_record | push_copy[80*hm +: 80];
    end

    wire          push_grant = lost_grant || (grant != {NH{1'b0}});
    wire [NQ-1:0] hold_free  = ~hold_valid | grant[NQ-1:0];
    wire [NQ-1:0] dropped    = source_event & ~hold_free;
    wire [3:0]    drops_now  = {3'd0, dropped[H_STORE]} + {3'd0, dropped[H_LOAD]} + {3'd0, dropped[H_RSP]}
                             + {3'd0, dropped[H_ROW]} + {3'd0, flag_drop} + {3'd0, owed_drop}
                             + {3'd0, chan_dropped} + {3'd0, xfer_drop};

    // Load the holds and count the records that find theirs full
    always @(posedge clk or posedge trace_rst) begin
        if (trace_rst) begin
            hold_valid  <= {NQ{1'b0}};
            hold_record <= {80*NQ{1'b0}};
            lost        <= 16'd0;
            drop_count  <= 4'd0;
            drop_seen   <= 1'b0;
        end else begin
            for (hs = 0; hs < NQ; hs = hs + 1) begin
                if (grant[hs])
                    hold_valid[hs] <= 1'b0;
                if (source_event[hs] && hold_free[hs]) begin
                    hold_valid[hs] <= 1'b1;
                    hold_record[80*hs +: 80] <= source_record[80*hs +: 80];
                end
            end
            drop_count <= drops_now;
            drop_seen  <= drops_now != 4'd0;
            if (lost_grant)
                lost <= {12'd0, drop_count};
            else if (lost[15:4] == 12'hFFF)
                lost <= 16'hFFFF;
            else
                lost <= lost + {12'd0, drop_count};
        end
    end

    // ------------------------------------------------------------------
    // core_clk: event counters in distributed RAM, visited in turn by a
    // scan that adds each counter's pending increments

    localparam NC = 28;
    localparam [4:0] ENTRIES = NC;

    // one entry per counter, at its register's place
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9*NC-1:0] increment = {
        8'd0, buffer_events_q[10],                                  // 27 COPY_FORWARDS
        6'd0, sealed_count_q,                                       // 26 STRIPES_SEALED
        8'd0, buffer_events_q[9],                                   // 25 CLOSE_FLUSH
        8'd0, buffer_events_q[8],                                   // 24 CLOSE_IDLE
        8'd0, buffer_events_q[7],                                   // 23 CLOSE_PRESSURE
        8'd0, buffer_events_q[6],                                   // 22 CLOSE_COMPLETE
        5'd0, drop_count,                                           // 21 TRACE_DROPS
        8'd0, buffer_events_q[5],                                   // 20 RECLAIM_COPIES
        8'd0, buffer_events_q[4],                                   // 19 LOST_LINES
        8'd0, buffer_events_q[3],                                   // 18 REBUILDS
        8'd0, chan_count[5],                                        // 17 UNCORRECTABLE
        4'd0, chan_count[0] ? chan_bits : 5'd0,                     // 16 CORRECTED_BITS
        8'd0, buffer_events_q[2],                                   // 15 ERASE_FAILS
        8'd0, buffer_events_q[1],                                   // 14 ROW_ERASES
        8'd0, chan_count[4],                                        // 13 PROGRAM_FAILS
        8'd0, buffer_events_q[0],                                   // 12 FILL_READS
        8'd0, chan_count[3],                                        // 11 PAD_LINES
        8'd0, chan_count[2],                                        // 10 PARITY_LINES
        8'd0, chan_count[1],                                        //  9 DATA_LINES
        54'd0,                                                      //  3 to 8, the link's counts
        8'd0, rsp_take,                                             //  2 LOAD_RESPONSES
        8'd0, load_take,                                            //  1 LOADS
        8'd0, store_ack_q                                           //  0 STORES
    };
    /* verilator lint_on UNUSEDSIGNAL */

    wire [10*NC-1:0] pending_count;
    reg  [4:0]      scan;
    reg  [NC-1:0]   visit;
    reg  [4:0]      clear_left;
    reg             clearing;
    wire [31:0]     scan_value;
    wire [4:0]      scan_next = visit[NC-1] ? 5'd0 : scan + 5'd1;

    // The link's counts (entries 3 to 8) are followed by value. A visit adds
    // how far the count moved since the last visit, less than 256 in 28 cycles.
    reg  [47:0] link_visited;
    reg  [7:0]  link_now, link_then;
    wire        link_entry = |visit[8:3];
    integer     lv, lw;

    // Select by the one-hot visit, since a computed part-select costs an adder
    always @(*) begin
        link_now  = 8'd0;
        link_then = 8'd0;
        for (lv = 0; lv < 6; lv = lv + 1) begin
            link_now  = link_now | (link_counts_q[8*lv +: 8] & {8{visit[lv + 3]}});
            link_then = link_then | (link_visited[8*lv +: 8] & {8{visit[lv + 3]}});
        end
    end

    wire [7:0] link_add = link_now - link_then;

    always @(posedge clk or posedge rst) begin
        if (rst)
            link_visited <= 48'd0;
        else
            for (lw = 0; lw < 6; lw = lw + 1)
                if (visit[lw + 3])
                    link_visited[8*lw +: 8] <= link_counts_q[8*lw +: 8];
    end

    reg  [9:0]  pending_now;
    integer     pv;
    always @(*) begin
        pending_now = 10'd0;
        for (pv = 0; pv < NC; pv = pv + 1)
            pending_now = pending_now | (pending_count[10*pv +: 10] & {10{visit[pv]}});
    end

    wire [9:0]  scan_add = link_entry ? {2'b0, link_add} : pending_now;
    wire [31:0] scan_sum = (clearing ? 32'd0 : scan_value) + {22'd0, scan_add};

    // Read each counter a cycle ahead of its visit from the spare block RAM
    pc_ram_2p #(.ADDR_W(5), .DATA_W(32), .BE_W(1)) counters_scan (
        .wclk(clk), .we(1'b1), .wbe(1'b1), .waddr(scan), .wdata(scan_sum),
        .rclk(clk), .re(1'b1), .raddr(scan_next), .rdata(scan_value)
    );

    // A register read is answered when the scan passes its counter after any
    // clear pass
    assign counter_hit   = !clearing && counter_index == scan;
    assign counter_value = scan_sum;

    // The RAM is not reset, so a core reset clears it with one pass of the
    // scan. A one-hot copy of the scan position selects the pending counts
    // without decoders.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan       <= 5'd0;
            visit      <= {{NC-1{1'b0}}, 1'b1};
            clear_left <= ENTRIES;
            clearing   <= 1'b1;
        end else begin
            scan  <= scan_next;
            visit <= {visit[NC-2:0], visit[NC-1]};
            if (counters_clear_q) begin
                clear_left <= ENTRIES;
                clearing   <= 1'b1;
            end else if (clear_left != 5'd0) begin
                clear_left <= clear_left - 5'd1;
                clearing   <= clear_left != 5'd1;
            end
        end
    end

    // Size each pending count for the most increments between two visits,
    // 28 cycles apart: host events, closes and channel events one a cycle
    // (5 bits), corrected bits at most 31 an event (10), drops at most 8 a
    // cycle (8), seals of at most six stripes with new stripes four cycles
    // apart (4), erase ends of four slots (3), fills of two contexts and
    // rebuilds of one engine (2)
    function integer pending_width(input integer entry);
        case (entry)
            26:                    pending_width = 4;
            16:                    pending_width = 10;
            21:                    pending_width = 8;
            14, 15:                pending_width = 3;
            12, 18, 19, 27:        pending_width = 2;
            default:               pending_width = 5;
        endcase
    endfunction

    genvar gk;
    generate
        for (gk = 0; gk < NC; gk = gk + 1) begin : g_pending
            if (gk >= 3 && gk <= 8) begin : g_link
                assign pending_count[10*gk +: 10] = 10'd0;
            end else begin : g_events
                localparam PW = pending_width(gk);
                reg  [PW-1:0] count;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [9:0]    step = {1'b0, increment[9*gk +: 9]};
                wire [10:0]   wide = {{(11-PW){1'b0}}, count};
                /* verilator lint_on UNUSEDSIGNAL */

                reg  [PW-1:0] next;

                // Count single steps with a ripple of LUTs, which maps smaller
                // than a carry chain and its clear in front
                if (gk == 16 || gk == 21 || gk == 26) begin : g_add
                    always @(*)
                        next = (visit[gk] ? {PW{1'b0}} : count) + step[PW-1:0];
                end else begin : g_step
                    reg     carry;
                    integer b;
                    always @(*) begin
                        carry = step[0];
                        for (b = 0; b < PW; b = b + 1) begin
                            next[b] = (count[b] && !visit[gk]) ^ carry;
                            carry   = carry && count[b] && !visit[gk];
                        end
                    end
                end

                always @(posedge clk or posedge rst) begin
                    if (rst)
                        count <= {PW{1'b0}};
                    else
                        count <= next;
                end

                assign pending_count[10*gk +: 10] = wide[9:0];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // core_clk to sdram_clk: records through 512 x 128 bits of block RAM,
    // Gray pointers both ways. The ring writer takes its words from the
    // RAM's output register, and the next record is read there as the last
    // word of one is taken, so no record is copied into fabric registers.

    wire         rec_valid;
    wire [127:0] rec_head;
    wire         rec_pop;

    generate
        if (1) begin : record_fifo
            // The granted record is written a cycle after its grant. Full
            // counts it from the grant, and the read side sees the write
            // pointer move with the write.
            reg  [9:0]  gptr, ggray, wgray, rptr, rgray;
            reg  [8:0]  waddr;
            reg         push;
            reg         loaded;
            wire [9:0]  rgray_w, wgray_r;
            wire        fetch = (!loaded || rec_pop) && (rgray != wgray_r);

            assign fifo_full = (ggray == {~rgray_w[9:8], rgray_w[7:0]});
            assign rec_valid = loaded;

            pc_sync #(.WIDTH(10)) sync_rptr (.clk(clk), .rst(fifo_wrst), .d(rgray), .q(rgray_w));
            pc_sync #(.WIDTH(10)) sync_wptr (.clk(sd_clk), .rst(fifo_rrst), .d(wgray), .q(wgray_r));

            // the timestamp is the boundary copy of the cycle of the write
            pc_ram_2p #(.ADDR_W(9), .DATA_W(128), .BE_W(1)) ram (
                .wclk(clk), .we(push), .wbe(1'b1), .waddr(waddr), .wdata({push_record, timestamp_q}),
                .rclk(sd_clk), .re(fetch), .raddr(rptr[8:0]), .rdata(rec_head)
            );

            always @(posedge clk or posedge fifo_wrst) begin
                if (fifo_wrst) begin
                    gptr      <= 10'd0;
                    ggray     <= 10'd0;
                    wgray     <= 10'd0;
                    waddr     <= 9'd0;
                    push      <= 1'b0;
                end else begin
                    push  <= push_grant;
                    wgray <= ggray;
                    if (push_grant) begin
                        gptr      <= gptr + 10'd1;
                        ggray     <= gray10(gptr + 10'd1);
                        waddr     <= gptr[8:0];
                    end
                end
            end

            // A fetched record's slot is free at once, because the RAM's output holds it
            always @(posedge sd_clk or posedge fifo_rrst) begin
                if (fifo_rrst) begin
                    rptr   <= 10'd0;
                    rgray  <= 10'd0;
                    loaded <= 1'b0;
                end else begin
                    loaded <= fetch || (loaded && !rec_pop);
                    if (fetch) begin
                        rptr  <= rptr + 10'd1;
                        rgray <= gray10(rptr + 10'd1);
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // sdram_clk: ring writer. Ring arithmetic uses CW-bit counts, enough
    // to tell the reader's distance behind the writer from a negative one.

    wire [2:1]    ctrl_sd;

    pc_sync #(.WIDTH(2)) ctrl_to_sd (.clk(sd_clk), .rst(sd_ring_rst), .d(trace_ctrl[2:1]), .q(ctrl_sd));

    reg  [1:0]    w_word;
    reg           marking, sd_ready_q, ring_full, ring_wrapped;
    reg  [5:0]    since_end;
    reg  [AW-1:0] prev_index, w_index;
    reg  [2:0]    written, written_gray;
    reg  [CW-1:0] held;

    // the records-lost marker that replaces a record an SDRAM reset may have cut
    reg  [31:0]   marker_word;
    always @(*) begin
        case (w_word)
            2'd1:    marker_word = 32'h007E_0000;
            2'd2:    marker_word = 32'd1;
            default: marker_word = 32'd0;
        endcase
    end

    wire [AW-1:0] w_slot = marking ? prev_index : w_index;
    wire          w_new  = rec_valid && !fifo_rrst && !(ctrl_sd[1] && ring_full);

    assign tw_valid = sd_ready && (marking || w_new);
    assign tw_addr  = {w_slot, w_word};
    assign tw_data  = marking ? marker_word : rec_head[32*w_word +: 32];

    wire w_step = tw_valid && tw_ready;
    wire w_end  = w_step && (w_word == 2'd3);
    assign rec_pop = w_end && !marking;

    // Words taken by the controller in the last cycles before an SDRAM reset
    // may never reach the SDRAM. A record that ended within 48 cycles of the
    // reset is overwritten with a records-lost marker, and the current record
    // restarts from its first word.
    always @(posedge sd_clk or posedge sd_ring_rst) begin
        if (sd_ring_rst) begin
            w_word       <= 2'd0;
            marking      <= 1'b0;
            since_end    <= 6'd63;
            prev_index   <= FIRST;
            w_index      <= FIRST;
            written      <= 3'd0;
            written_gray <= 3'd0;
            sd_ready_q   <= 1'b0;
            ring_full    <= 1'b0;
            ring_wrapped <= 1'b0;
        end else begin
            sd_ready_q   <= sd_ready;
            written_gray <= gray3(written);
            // in stop mode a record copied out to the readout FIFO frees its slot
            ring_full    <= above({{(32-CW){1'b0}}, held}, RING_SAFE - 1);
            if (since_end != 6'd63)
                since_end <= since_end + 6'd1;
            if (w_step)
                w_word <= w_word + 2'd1;
            if (w_end) begin
                if (marking)
                    marking <= 1'b0;
                else begin
                    prev_index <= w_index;
                    since_end  <= 6'd0;
                    w_index    <= next_index(w_index);
                    written    <= written + 3'd1;
                    if (w_index == LAST)
                        ring_wrapped <= 1'b1;
                end
            end
            if (sd_ready_q && !sd_ready) begin
                w_word <= 2'd0;
                if (since_end < 6'd48)
                    marking <= 1'b1;
            end else if (fifo_rrst && !marking)
                w_word <= 2'd0;
        end
    end

    // ------------------------------------------------------------------
    // sdram_clk: ring reader into the readout FIFO, one record at a time.
    // In wrap mode the reader follows an overrunning writer even while
    // readout is off, and reports the records it passed in one marker.

    reg  [AW-1:0] r_index;
    reg  [2:0]    r_issued, r_got;
    reg           busy_rec, r_wait;
    reg  [2:0]    inject;
    reg  [3:0]    settle;
    reg  [CW-1:0] skipped;

    // The records held in the ring, written and not yet read, are counted in one
    // register. Its flags are registered, and a decision waits a cycle after the
    // reader moves, so no arithmetic lies on the decision path.
    reg           ahead_q, overrun_q, beyond_q;
    wire [9:0]    ro_level;
    reg           ro_room;
    wire          r_idle  = !busy_rec && (inject == 3'd0) && (settle == 4'd0) && !r_wait;
    wire          r_lost  = sd_ready_q && !sd_ready;

    assign tr_valid = sd_ready && busy_rec && !r_issued[2];
    assign tr_addr  = {r_index, r_issued[1:0]};

    // answers to reads issued before a ring reset find no record in progress
    wire          r_step  = tr_valid && tr_ready;
    wire          r_take  = tr_rsp_valid && busy_rec;
    wire          ro_push = r_take || (inject != 3'd0);
    wire          ro_data = (inject == 3'd0);
    wire [32:0]   ro_word = ({1'b0, tr_rsp_data} & {33{ro_data}})
                          | ({{(33-CW){1'b0}}, skipped} & {33{inject == 3'd3}})
                          | ((inject == 3'd2) ? 33'h0_007E_0000 : 33'd0)
                          | {!ro_data, 32'd0};

    // Pass an overrun one record each time the reader is idle, from RING_SAFE
    // records behind the writer down to RING_LAND, so that a writer that stays
    // ahead does not cause a marker for every record.
    // A written record reaches the count a cycle late, which keeps the
    // controller's ready off the adder; the flags only lag by that cycle.
    reg           w_record, skipping;
    wire          r_record = r_take && r_got == 3'd3 && !r_lost;
    wire          skip     = r_idle && sd_ready && !r_lost && (overrun_q || (skipping && beyond_q));

    // one adder for a step of one either way
    wire          held_up   = w_record && !(r_record || skip);
    wire          held_down = (r_record || skip) && !w_record;

    always @(posedge sd_clk or posedge sd_ring_rst) begin
        if (sd_ring_rst) begin
            w_record <= 1'b0;
            held     <= {CW{1'b0}};
        end else begin
            w_record <= w_end && !marking;
            held     <= held + {{(CW-1){held_down}}, held_up || held_down};
        end
    end

    always @(posedge sd_clk or posedge sd_ring_rst) begin
        if (sd_ring_rst) begin
            r_index  <= FIRST;
            r_issued <= 3'd0;
            r_got    <= 3'd0;
            busy_rec <= 1'b0;
            r_wait   <= 1'b0;
            inject   <= 3'd0;
            settle   <= 4'd15;
            skipped  <= {CW{1'b0}};
            ahead_q   <= 1'b0;
            overrun_q <= 1'b0;
            beyond_q  <= 1'b0;
            skipping  <= 1'b0;
            ro_room   <= 1'b0;
        end else if (r_lost) begin
            // reads in flight are lost with the controller's reset
            r_issued <= r_got;
        end else begin
            ro_room   <= !above({22'd0, ro_level}, RO_DEPTH - 4);
            ahead_q   <= (held[CW-1:1] != {(CW-1){1'b0}}) || (held[0] && !marking);
            overrun_q <= !ctrl_sd[1] && above({{(32-CW){1'b0}}, held}, RING_SAFE);
            beyond_q  <= !ctrl_sd[1] && above({{(32-CW){1'b0}}, held}, RING_LAND);
            r_wait    <= 1'b0;
            if (settle != 4'd0)
                settle <= settle - 4'd1;
            if (r_step)
                r_issued <= r_issued + 3'd1;
            if (r_take) begin
                r_got <= r_got + 3'd1;
                if (r_got == 3'd3) begin
                    r_got    <= 3'd0;
                    r_issued <= 3'd0;
                    busy_rec <= 1'b0;
                    r_wait   <= 1'b1;
                    r_index  <= next_index(r_index);
                end
            end

            if (inject != 3'd0)
                inject <= (inject == 3'd4) ? 3'd0 : inject + 3'd1;
            if (inject == 3'd4)
                skipped <= {CW{1'b0}};

            if (r_idle && sd_ready) begin
                skipping <= skip;
                if (skip) begin
                    skipped <= skipped + {{(CW-1){1'b0}}, skipped != {CW{1'b1}}};
                    r_index <= next_index(r_index);
                    r_wait  <= 1'b1;
                end else if (ctrl_sd[2] && ro_room) begin
                    if (skipped != {CW{1'b0}})
                        inject <= 3'd1;
                    else if (ahead_q)
                        busy_rec <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // sdram_clk to usb_clk: readout words through one block RAM. A record's
    // words stay in the RAM until its last byte is out on the bus, so after
    // a USB reset, which empties the bridge's send queue, the hand pointer
    // returns to the first word not sent and the readout resumes there.

    wire [32:0] b_word;
    wire [9:0]  words_ready;
    wire        p_word_end;
    wire        w_done;

    generate
        if (1) begin : readout_fifo
            reg  [9:0] wptr, wgray, done_w, hand, done, dgray, wptr_u;
            wire [9:0] dgray_w, wgray_u;
            wire [9:0] hand_next = packet_rst ? done : hand + {9'd0, p_word_end};

            assign ro_level    = wptr - done_w;
            assign words_ready = wptr_u - hand;

            pc_sync #(.WIDTH(10)) sync_rptr (.clk(sd_clk), .rst(sd_ring_rst), .d(dgray), .q(dgray_w));
            pc_sync #(.WIDTH(10)) sync_wptr (.clk(usb_clk), .rst(usb_ring_rst), .d(wgray), .q(wgray_u));

            // The RAM reads the next hand position every cycle. Its data is used
            // only behind the crossed write pointer, two usb_clk edges after the write.
            pc_ram_2p #(.ADDR_W(9), .DATA_W(33), .BE_W(1)) ram (
                .wclk(sd_clk), .we(ro_push), .wbe(1'b1), .waddr(wptr[8:0]), .wdata(ro_word),
                .rclk(usb_clk), .re(1'b1), .raddr(hand_next[8:0]), .rdata(b_word)
            );

            // the reader's room check keeps ro_push within the free words
            always @(posedge sd_clk or posedge sd_ring_rst) begin
                if (sd_ring_rst) begin
                    wptr   <= 10'd0;
                    wgray  <= 10'd0;
                    done_w <= 10'd0;
                end else begin
                    done_w <= bin10(dgray_w);
                    if (ro_push) begin
                        wptr  <= wptr + 10'd1;
                        wgray <= gray10(wptr + 10'd1);
                    end
                end
            end

            // The pointers belong to the ring; a USB reset moves only the hand
            always @(posedge usb_clk or posedge usb_ring_rst) begin
                if (usb_ring_rst) begin
                    hand   <= 10'd0;
                    done   <= 10'd0;
                    dgray  <= 10'd0;
                    wptr_u <= 10'd0;
                end else begin
                    wptr_u <= bin10(wgray_u);
                    hand   <= hand_next;
                    if (w_done) begin
                        done  <= done + 10'd4;
                        dgray <= gray10(done + 10'd4);
                    end
                end
            end
        end
    endgenerate

    // trace packets of up to 32 records
    localparam P_IDLE  = 2'd0;
    localparam P_HEAD  = 2'd1;
    localparam P_COUNT = 2'd2;
    localparam P_DATA  = 2'd3;

    wire        readout_usb;
    reg  [1:0]  p_state;
    reg  [5:0]  p_records, p_left;
    reg  [1:0]  p_byte, p_word;
    reg  [2:0]  sent, sent_gray;

    pc_sync #(.WIDTH(1)) readout_to_usb (.clk(usb_clk), .rst(packet_rst), .d(trace_ctrl[2]), .q(readout_usb));

    // whole records waiting in the readout RAM
    wire [7:0]  ready_records = words_ready[9:2];
    wire        p_accept      = trace_valid && trace_ready;
    assign      p_word_end    = (p_state == P_DATA) && p_accept && p_byte == 2'd3;
    wire        p_record_end  = p_word_end && p_word == 2'd3;

    assign trace_valid = (p_state == P_HEAD) || (p_state == P_COUNT) || (p_state == P_DATA && words_ready != 10'd0);
    assign trace_byte  = (p_state == P_HEAD) ? 8'h74 : (p_state == P_COUNT) ? {2'd0, p_records}
                                                    : b_word[8*p_byte +: 8];
    assign trace_last  = (p_state == P_DATA) && p_byte == 2'd3 && p_word == 2'd3 && p_left == 6'd1;

    always @(posedge usb_clk or posedge packet_rst) begin
        if (packet_rst) begin
            p_state   <= P_IDLE;
            p_records <= 6'd0;
            p_left    <= 6'd0;
            p_byte    <= 2'd0;
            p_word    <= 2'd0;
        end else begin
            case (p_state)
                P_IDLE:
                    if (readout_usb && ready_records != 8'd0) begin
                        p_records <= above({24'd0, ready_records}, 32) ? 6'd32 : ready_records[5:0];
                        p_state   <= P_HEAD;
                    end
                P_HEAD:
                    if (p_accept)
                        p_state <= P_COUNT;
                P_COUNT:
                    if (p_accept) begin
                        p_state <= P_DATA;
                        p_left  <= p_records;
                        p_byte  <= 2'd0;
                        p_word  <= 2'd0;
                    end
                default:
                    if (p_accept) begin
                        p_byte <= p_byte + 2'd1;
                        if (p_byte == 2'd3)
                            p_word <= p_word + 2'd1;
                        if (p_record_end) begin
                            p_left <= p_left - 6'd1;
                            if (p_left == 6'd1)
                                p_state <= P_IDLE;
                        end
                    end
            endcase
        end
    end

    // Follow the bytes leaving on the bus. A record counts as sent once its
    // last byte is out; skip markers are not ring records.
    localparam W_CMD   = 2'd0;
    localparam W_SKIP  = 2'd1;
    localparam W_COUNT = 2'd2;
    localparam W_DATA  = 2'd3;

    reg  [1:0] w_state;
    reg  [2:0] w_skip;
    reg  [5:0] w_left;
    reg  [3:0] w_byte;
    wire       w_out  = !bus_wr_n && !bus_txe_n;
    assign     w_done = w_out && (w_state == W_DATA) && (w_byte == 4'd15);
    wire       marker_empty, marker_head;

    /* verilator lint_off PINCONNECTEMPTY */
    pc_sync_fifo #(.ADDR_W(2), .DATA_W(1)) markers (
        .clk(usb_clk), .rst(packet_rst),
        .wr_en(p_record_end), .wr_data(b_word[32]), .full(),
        .rd_en(w_done), .rd_data(marker_head), .empty(marker_empty), .level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge usb_clk or posedge packet_rst) begin
        if (packet_rst) begin
            w_state <= W_CMD;
            w_skip  <= 3'd0;
            w_left  <= 6'd0;
            w_byte  <= 4'd0;
        end else if (w_out) begin
            case (w_state)
                W_CMD:
                    if (bus_data == 8'h74)
                        w_state <= W_COUNT;
                    else if (bus_data == 8'h77 || bus_data == 8'h3F || bus_data == 8'h72) begin
                        w_state <= W_SKIP;
                        w_skip  <= (bus_data == 8'h72) ? 3'd5 : 3'd1;
                    end
                W_SKIP: begin
                    w_skip <= w_skip - 3'd1;
                    if (w_skip == 3'd1)
                        w_state <= W_CMD;
                end
                W_COUNT:
                    if (bus_data != 8'd0 && !above({24'd0, bus_data}, 32)) begin
                        w_state <= W_DATA;
                        w_left  <= bus_data[5:0];
                        w_byte  <= 4'd0;
                    end else
                        w_state <= W_CMD;
                default: begin
                    w_byte <= w_byte + 4'd1;
                    if (w_done) begin
                        w_left <= w_left - 6'd1;
                        if (w_left == 6'd1)
                            w_state <= W_CMD;
                    end
                end
            endcase
        end
    end

    // Count the ring records completely sent, not the reader's markers
    always @(posedge usb_clk or posedge usb_ring_rst) begin
        if (usb_ring_rst) begin
            sent      <= 3'd0;
            sent_gray <= 3'd0;
        end else begin
            sent_gray <= gray3(sent);
            if (w_done && !(marker_head && !marker_empty))
                sent <= sent + 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // core_clk: ring counts and the stop-when-full flag

    wire [2:0] written_gray_core, sent_gray_core;
    reg  [2:0] written_seen, sent_seen;

    pc_sync #(.WIDTH(3)) written_to_core (.clk(clk), .rst(core_ring_rst), .d(written_gray), .q(written_gray_core));
    pc_sync #(.WIDTH(3)) sent_to_core (.clk(clk), .rst(core_ring_rst), .d(sent_gray), .q(sent_gray_core));
    pc_sync #(.WIDTH(1)) full_to_core (.clk(clk), .rst(rst), .d(ring_full), .q(ring_full_core));
    pc_sync #(.WIDTH(1)) wrapped_to_core (.clk(clk), .rst(rst), .d(ring_wrapped), .q(wrapped));

    // Add the steps seen since the last cycle. Both ends restart together on a
    // ring reset, and a core reset leaves the counts alone.
    wire [2:0] written_now = bin3(written_gray_core);
    wire [2:0] sent_now    = bin3(sent_gray_core);

    always @(posedge clk or posedge core_ring_rst) begin
        if (core_ring_rst) begin
            written_seen  <= 3'd0;
            sent_seen     <= 3'd0;
            written_count <= 32'd0;
            sent_count    <= 32'd0;
        end else begin
            written_seen  <= written_now;
            sent_seen     <= sent_now;
            written_count <= written_count + {29'd0, written_now - written_seen};
            sent_count    <= sent_count + {29'd0, sent_now - sent_seen};
        end
    end

    /* verilator lint_on SYNCASYNCNET */

endmodule
