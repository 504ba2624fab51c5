// Transaction layer

`include "pocono_defs.vh"

module txn_layer #(
    parameter FR_MAX = 4
) (
    input              clk,
    input              rst,

    // ingress bridge
    input              ing_valid,
    input      [143:0] ing_beat,
    output             ing_pop,
    output reg         req_done,

    // load responses
    output             rsp_valid,
    input              rsp_ready,
    output     [127:0] rsp_data,
    output             rsp_last,
    output     [4:0]   rsp_tag,
    output     [7:0]   rsp_status,
    output     [25:0]  rsp_chunk,

    // buffer request port
    output             req_valid,
    input              req_ready,
    output             req_op,
    output     [25:0]  req_chunk,
    output     [4:0]   req_tag,
    output     [1:0]   req_beat,
    output     [127:0] req_data,
    output     [15:0]  req_mask,
    output             req_last,
    input              store_ack,

    // load snapshots
    input              snap_valid,
    input      [4:0]   snap_tag,
    input      [1:0]   snap_beat,
    input      [127:0] snap_data,
    input      [15:0]  snap_bytes,

    // flash reads for loads
    output             fr_valid,
    input              fr_ready,
    output     [25:0]  fr_chunk,
    output     [4:0]   fr_tag,
    input              frd_valid,
    input      [4:0]   frd_tag,
    input      [1:0]   frd_beat,
    input      [127:0] frd_data,
    input      [1:0]   frd_status,
    input              frd_last
);

    // Queues whose space is reserved before a request is sent leave full and level open.
    /* verilator lint_off PINCONNECTEMPTY */

    localparam SNAP_DEPTH = 16;
    localparam FRD_DEPTH  = 4 * FR_MAX;
    localparam FRD_ADDR_W = $clog2(FRD_DEPTH);

    // Split the ingress beat
    wire        in_sop  = ing_beat[`PC_ING_SOP];
    wire        in_eop  = ing_beat[`PC_ING_EOP];
    wire [1:0]  in_type = ing_beat[`PC_ING_TYPE];
    wire [11:0] in_frag = ing_beat[`PC_ING_FRAG];

    reg  [2:0]  in_index;
    reg  [25:0] in_chunk;
    wire [2:0]  index     = in_sop ? 3'd0 : in_index;
    wire        is_store  = (in_type == `PC_ING_STORE) || (in_type == `PC_ING_STORE_MASK);
    wire        is_load   = (in_type == `PC_ING_LOAD);
    wire        data_beat = is_store && (index < 3'd4);
    wire        hdr_beat  = in_eop && (is_store || is_load);

    wire        beat_full, hdr_full;
    assign ing_pop = !rst && ing_valid && !(data_beat && beat_full) && !(hdr_beat && hdr_full);

    // Collect the chunk address of a store from its fragments
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_index <= 3'd0;
            in_chunk <= 26'd0;
        end else if (ing_pop) begin
            in_index <= in_eop ? 3'd0 : index + 3'd1;
            case (index)
                3'd0:    in_chunk[25:14] <= in_frag;
                3'd1:    in_chunk[13:2]  <= in_frag;
                3'd2:    in_chunk[1:0]   <= in_frag[1:0];
                default: ;
            endcase
        end
    end

    // Queue store data beats
    wire [127:0] beat_head;
    wire         beat_pop;

    pc_sync_fifo #(.ADDR_W(4), .DATA_W(128)) beat_fifo (
        .clk(clk), .rst(rst),
        .wr_en(ing_pop && data_beat), .wr_data(ing_beat[127:0]), .full(beat_full),
        .rd_en(beat_pop), .rd_data(beat_head), .empty(),
        .level()
    );

    // Queue request headers (op, chunk, and mask of a store or tag of a load) in two registers
    reg  [1:0]  hdr_count;
    reg  [90:0] hdr_first, hdr_second;
    wire        hdr_empty = (hdr_count == 2'd0);
    wire        hdr_pop;
    wire        hdr_push  = ing_pop && hdr_beat;
    wire [90:0] hdr_head  = hdr_first;
    wire [63:0] in_mask   = (in_type == `PC_ING_STORE_MASK) ? ing_beat[63:0] : {64{1'b1}};
    wire [90:0] hdr_in    = is_load ? {1'b1, ing_beat[25:0], 59'd0, ing_beat[36:32]}
                                    : {1'b0, in_chunk, in_mask};

    assign hdr_full = (hdr_count == 2'd2);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hdr_count  <= 2'd0;
            hdr_first  <= 91'd0;
            hdr_second <= 91'd0;
        end else begin
            hdr_count <= hdr_count + {1'b0, hdr_push} - {1'b0, hdr_pop};
            if (hdr_pop)
                hdr_first <= (hdr_count == 2'd2) ? hdr_second : hdr_in;
            else if (hdr_push && hdr_count == 2'd0)
                hdr_first <= hdr_in;
            if (hdr_push)
                hdr_second <= hdr_in;
        end
    end

    wire        hdr_load  = hdr_head[90];
    wire [25:0] hdr_chunk = hdr_head[89:64];
    wire [63:0] hdr_mask  = hdr_head[63:0];
    wire [4:0]  hdr_tag   = hdr_head[4:0];

    // Dispatch requests in order
    reg  [31:0] busy;
    reg  [31:0] lost;
    reg  [4:0]  snap_reserved;
    reg  [1:0]  out_beat;
    wire        done_full;
    wire        load_ok  = !busy[hdr_tag] && (snap_reserved <= SNAP_DEPTH - 4);

    assign req_valid = !hdr_empty && !done_full && (!hdr_load || load_ok);
    assign req_op    = hdr_load;
    assign req_chunk = hdr_chunk;
    assign req_tag   = hdr_tag;
    assign req_beat  = hdr_load ? 2'd0 : out_beat;
    assign req_data  = beat_head;
    assign req_mask  = hdr_load ? 16'd0 : hdr_mask[16*out_beat +: 16];
    assign req_last  = hdr_load || (out_beat == 2'd3);

    wire req_xfer   = req_valid && req_ready;
    wire load_xfer  = req_xfer && hdr_load;
    assign beat_pop = req_xfer && !hdr_load;
    assign hdr_pop  = req_xfer && req_last;

    always @(posedge clk or posedge rst) begin
        if (rst)
            out_beat <= 2'd0;
        else if (beat_pop)
            out_beat <= out_beat + 2'd1;
    end

    // Report completions in request order
    wire done_empty, done_head;
    reg  [4:0] acks;
    wire done_now = !done_empty && (done_head || acks != 5'd0);

    pc_sync_fifo #(.ADDR_W(4), .DATA_W(1)) done_fifo (
        .clk(clk), .rst(rst),
        .wr_en(hdr_pop), .wr_data(hdr_load), .full(done_full),
        .rd_en(done_now), .rd_data(done_head), .empty(done_empty),
        .level()
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            acks     <= 5'd0;
            req_done <= 1'b0;
        end else begin
            acks     <= acks + {4'd0, store_ack} - {4'd0, done_now && !done_head};
            req_done <= done_now;
        end
    end

    // Keep each load's chunk. The one read port serves the response reader
    // when it starts a load and the flash read stage otherwise.
    wire [25:0] table_chunk;
    wire [4:0]  table_raddr;

    pc_ram_lut #(.ADDR_W(5), .DATA_W(26)) chunk_table (
        .wclk(clk), .we(load_xfer), .waddr(hdr_tag), .wdata(hdr_chunk),
        .raddr(table_raddr), .rdata(table_chunk)
    );

    // Land snapshot beats
    reg  [1:0]   snap_count;
    wire         snap_empty, snap_pop;
    wire [151:0] snap_head;

    pc_sync_fifo #(.ADDR_W(4), .DATA_W(152)) snap_fifo (
        .clk(clk), .rst(rst),
        .wr_en(snap_valid), .wr_data({snap_tag, snap_beat, snap_count == 2'd3, snap_bytes, snap_data}),
        .full(),
        .rd_en(snap_pop), .rd_data(snap_head), .empty(snap_empty),
        .level()
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            snap_count <= 2'd0;
        else if (snap_valid)
            snap_count <= snap_count + 2'd1;
    end

    wire [4:0]   sh_tag   = snap_head[151:147];
    wire [1:0]   sh_beat  = snap_head[146:145];
    wire         sh_last  = snap_head[144];
    wire [15:0]  sh_bytes = snap_head[143:128];
    wire [127:0] sh_data  = snap_head[127:0];

    // Write the low half of a flash read beat as it arrives and queue the high half
    wire        hi_empty, hi_pop;
    wire [71:0] hi_head;

    pc_sync_fifo #(.ADDR_W(FRD_ADDR_W), .DATA_W(72)) frd_high (
        .clk(clk), .rst(rst),
        .wr_en(frd_valid), .wr_data({frd_tag, frd_beat, frd_last, frd_data[127:64]}),
        .full(),
        .rd_en(hi_pop), .rd_data(hi_head), .empty(hi_empty),
        .level()
    );

    wire [4:0]  hh_tag  = hi_head[71:67];
    wire [1:0]  hh_beat = hi_head[66:65];
    wire        hh_last = hi_head[64];
    wire [63:0] hh_data = hi_head[63:0];

    // Share the load RAM write port: arriving flash data, queued flash data,
    // then snapshots. Snapshot words keep their valid bits in bits 71:64, and
    // flash words go to the upper half of the RAM.
    reg  snap_half;
    reg  snap_all;
    wire use_hi   = !frd_valid && !hi_empty;
    wire use_snap = !frd_valid && hi_empty && !snap_empty;

    assign hi_pop   = use_hi;
    assign snap_pop = use_snap && snap_half;

    reg         ram_we;
    reg  [8:0]  ram_waddr;
    reg  [71:0] ram_wdata;

    always @(*) begin
        ram_we    = frd_valid || use_hi || use_snap;
        ram_waddr = {1'b1, frd_tag, frd_beat, 1'b0};
        ram_wdata = {8'd0, frd_data[63:0]};
        if (use_hi) begin
            ram_waddr = {1'b1, hh_tag, hh_beat, 1'b1};
            ram_wdata = {8'd0, hh_data};
        end else if (use_snap) begin
            ram_waddr = {1'b0, sh_tag, sh_beat, snap_half};
            ram_wdata = snap_half ? {sh_bytes[15:8], sh_data[127:64]} : {sh_bytes[7:0], sh_data[63:0]};
        end
    end

    // Classify each snapshot as complete or needing flash
    wire snap_done     = snap_pop && sh_last;
    wire snap_complete = snap_all && (&sh_bytes);
    wire frd_done      = hi_pop && hh_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_half <= 1'b0;
            snap_all  <= 1'b1;
        end else begin
            if (use_snap)
                snap_half <= !snap_half;
            if (snap_pop)
                snap_all <= sh_last ? 1'b1 : (snap_all && (&sh_bytes));
        end
    end

    // Queue loads for flash reads
    wire       frq_empty, frq_pop;
    wire [4:0] frq_head;

    pc_sync_fifo #(.ADDR_W(5), .DATA_W(5)) fr_queue (
        .clk(clk), .rst(rst),
        .wr_en(snap_done && !snap_complete), .wr_data(sh_tag), .full(),
        .rd_en(frq_pop), .rd_data(frq_head), .empty(frq_empty),
        .level()
    );

    // Hold one flash read with its chunk
    reg                fr_held;
    reg  [4:0]         fr_held_tag;
    reg  [25:0]        fr_held_chunk;
    reg [FRD_ADDR_W:0] fr_outstanding;
    wire               cq_pop;

    assign fr_valid = fr_held && (fr_outstanding < FR_MAX);
    assign fr_tag   = fr_held_tag;
    assign fr_chunk = fr_held_chunk;
    assign frq_pop  = !frq_empty && !cq_pop && (!fr_held || (fr_valid && fr_ready));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fr_held        <= 1'b0;
            fr_held_tag    <= 5'd0;
            fr_held_chunk  <= 26'd0;
            fr_outstanding <= 0;
        end else begin
            if (frq_pop) begin
                fr_held       <= 1'b1;
                fr_held_tag   <= frq_head;
                fr_held_chunk <= table_chunk;
            end else if (fr_valid && fr_ready)
                fr_held <= 1'b0;
            fr_outstanding <= fr_outstanding + (fr_valid && fr_ready) - frd_done;
        end
    end

    // Queue finished loads for the response reader
    wire       cq_empty;
    wire [4:0] cq_head;

    pc_sync_fifo #(.ADDR_W(5), .DATA_W(5)) done_queue (
        .clk(clk), .rst(rst),
        .wr_en((snap_done && snap_complete) || frd_done),
        .wr_data(frd_done ? hh_tag : sh_tag), .full(),
        .rd_en(cq_pop), .rd_data(cq_head), .empty(cq_empty),
        .level()
    );

    assign table_raddr = cq_pop ? cq_head : frq_head;

    // Track snapshot space, table entries, flash use and lost data
    reg  [31:0] flash_used;
    wire [4:0]  rsp_head_tag;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_reserved <= 5'd0;
            busy          <= 32'd0;
            lost          <= 32'd0;
            flash_used    <= 32'd0;
        end else begin
            snap_reserved <= snap_reserved + (load_xfer ? 5'd4 : 5'd0) - {4'd0, snap_pop};
            if (load_xfer) begin
                busy[hdr_tag]       <= 1'b1;
                lost[hdr_tag]       <= 1'b0;
                flash_used[hdr_tag] <= 1'b0;
            end
            if (snap_done && !snap_complete)
                flash_used[sh_tag] <= 1'b1;
            if (frd_valid && frd_status == 2'd2)
                lost[frd_tag] <= 1'b1;
            if (rsp_valid && rsp_ready && rsp_last)
                busy[rsp_head_tag] <= 1'b0;
        end
    end

    // Read finished loads out of the load RAM. A beat is the two snapshot
    // words, preceded by the two flash words for a load that used flash.
    reg         rd_active, rd_flash;
    reg  [1:0]  assembling;
    reg  [4:0]  rd_tag;
    reg  [1:0]  rd_beat, rd_phase;
    reg  [25:0] rd_chunk;
    reg  [1:0]  ob_count;
    wire        issue_first = rd_active && (rd_phase == 2'd0) &&
                              ({1'b0, ob_count} + {1'b0, assembling} < 3'd2);
    wire        issue       = issue_first || (rd_active && rd_phase != 2'd0);
    wire        beat_end    = issue && (rd_phase == (rd_flash ? 2'd3 : 2'd1));
    wire        load_end    = beat_end && (rd_beat == 2'd3);
    wire        rd_region   = rd_flash && !rd_phase[1];
    wire [71:0] ram_q;
    wire        rd_next     = !rd_active || load_end;

    assign cq_pop = rd_next && !cq_empty;

    pc_ram_2p #(.ADDR_W(9), .DATA_W(72), .BE_W(1)) load_ram (
        .wclk(clk), .we(ram_we), .wbe(1'b1), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(clk), .re(issue), .raddr({rd_region, rd_tag, rd_beat, rd_phase[0]}), .rdata(ram_q)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_active <= 1'b0;
            rd_flash  <= 1'b0;
            rd_tag    <= 5'd0;
            rd_beat   <= 2'd0;
            rd_phase  <= 2'd0;
            rd_chunk  <= 26'd0;
        end else begin
            if (issue) begin
                rd_phase <= beat_end ? 2'd0 : rd_phase + 2'd1;
                if (beat_end)
                    rd_beat <= rd_beat + 2'd1;
            end
            if (rd_next) begin
                rd_active <= !cq_empty;
                rd_flash  <= flash_used[cq_head];
                rd_tag    <= cq_head;
                rd_chunk  <= table_chunk;
                rd_beat   <= 2'd0;
                rd_phase  <= 2'd0;
            end
        end
    end

    // Merge snapshot bytes over flash bytes behind the RAM latency
    function [63:0] merge(input [71:0] snap, input [63:0] flash);
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                merge[8*k +: 8] = snap[64 + k] ? snap[8*k +: 8] : flash[8*k +: 8];
        end
    endfunction

    reg         cap, cap_end, cap_last, cap_region, cap_half;
    reg  [4:0]  cap_tag;
    reg  [25:0] cap_chunk;
    reg  [71:0] a_lo;
    reg  [63:0] b_lo, b_hi;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cap        <= 1'b0;
            cap_end    <= 1'b0;
            cap_last   <= 1'b0;
            cap_region <= 1'b0;
            cap_half   <= 1'b0;
            cap_tag    <= 5'd0;
            cap_chunk  <= 26'd0;
            assembling <= 2'd0;
        end else begin
            cap        <= issue;
            cap_end    <= beat_end;
            cap_last   <= load_end;
            cap_region <= rd_region;
            cap_half   <= rd_phase[0];
            cap_tag    <= rd_tag;
            cap_chunk  <= rd_chunk;
            assembling <= assembling + {1'b0, issue_first} - {1'b0, cap && cap_end};
        end
    end

    always @(posedge clk) begin
        if (cap) begin
            case ({cap_region, cap_half})
                2'b00:   a_lo <= ram_q;
                2'b10:   b_lo <= ram_q[63:0];
                2'b11:   b_hi <= ram_q[63:0];
                default: ;
            endcase
        end
    end

    // The last word of a beat is always the snapshot high word. A complete
    // snapshot has every valid bit set, so flash words left from an earlier
    // load are never selected for it.
    wire         push_beat = cap && cap_end;
    wire [127:0] beat_data = {merge(ram_q, b_hi), merge(a_lo, b_lo)};

    // Hold two response beats
    reg  [127:0] ob_data  [0:1];
    reg  [25:0]  ob_chunk [0:1];
    reg  [4:0]   ob_tag   [0:1];
    reg  [1:0]   ob_last;
    reg          ob_head;
    wire         ob_pop  = rsp_valid && rsp_ready;
    wire         ob_tail = ob_head ^ (ob_count == 2'd1);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ob_count  <= 2'd0;
            ob_head   <= 1'b0;
            ob_last   <= 2'd0;
            ob_tag[0] <= 5'd0;
            ob_tag[1] <= 5'd0;
        end else begin
            ob_count <= ob_count + {1'b0, push_beat} - {1'b0, ob_pop};
            if (ob_pop)
                ob_head <= !ob_head;
            if (push_beat) begin
                ob_last[ob_tail] <= cap_last;
                ob_tag[ob_tail]  <= cap_tag;
            end
        end
    end

    always @(posedge clk) begin
        if (push_beat) begin
            ob_data[ob_tail]  <= beat_data;
            ob_chunk[ob_tail] <= cap_chunk;
        end
    end

    assign rsp_valid    = (ob_count != 2'd0);
    assign rsp_data     = ob_data[ob_head];
    assign rsp_last     = ob_last[ob_head];
    assign rsp_chunk    = ob_chunk[ob_head];
    assign rsp_head_tag = ob_tag[ob_head];
    assign rsp_tag      = rsp_head_tag;
    assign rsp_status   = {7'd0, lost[rsp_head_tag]};

    /* verilator lint_on PINCONNECTEMPTY */

endmodule
