// Transaction layer

`include "pocono_defs.vh"

module txn_layer #(
    parameter FR_MAX = 8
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

    // Queue request headers: op, chunk, and mask (store) or tag (load)
    wire        hdr_empty;
    wire [90:0] hdr_head;
    wire        hdr_pop;
    wire [63:0] in_mask = (in_type == `PC_ING_STORE_MASK) ? ing_beat[63:0] : {64{1'b1}};
    wire [90:0] hdr_in  = is_load ? {1'b1, ing_beat[25:0], 59'd0, ing_beat[36:32]}
                                  : {1'b0, in_chunk, in_mask};

    pc_sync_fifo #(.ADDR_W(2), .DATA_W(91)) hdr_fifo (
        .clk(clk), .rst(rst),
        .wr_en(ing_pop && hdr_beat), .wr_data(hdr_in), .full(hdr_full),
        .rd_en(hdr_pop), .rd_data(hdr_head), .empty(hdr_empty),
        .level()
    );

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

    // Remember each load's chunk, one copy per reader
    wire [4:0] fr_head;
    wire [4:0] rsp_head_tag;

    pc_ram_lut #(.ADDR_W(5), .DATA_W(26)) chunk_fr (
        .wclk(clk), .we(load_xfer), .waddr(hdr_tag), .wdata(hdr_chunk),
        .raddr(fr_head), .rdata(fr_chunk)
    );

    pc_ram_lut #(.ADDR_W(5), .DATA_W(26)) chunk_rsp (
        .wclk(clk), .we(load_xfer), .waddr(hdr_tag), .wdata(hdr_chunk),
        .raddr(rsp_head_tag), .rdata(rsp_chunk)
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

    // Land flash read beats
    wire         frd_empty, frd_pop;
    wire [137:0] frd_head;

    pc_sync_fifo #(.ADDR_W(FRD_ADDR_W), .DATA_W(138)) frd_fifo (
        .clk(clk), .rst(rst),
        .wr_en(frd_valid), .wr_data({frd_tag, frd_beat, frd_status, frd_last, frd_data}),
        .full(),
        .rd_en(frd_pop), .rd_data(frd_head), .empty(frd_empty),
        .level()
    );

    wire [4:0]   fh_tag    = frd_head[137:133];
    wire [1:0]   fh_beat   = frd_head[132:131];
    wire [1:0]   fh_status = frd_head[130:129];
    wire         fh_last   = frd_head[128];
    wire [127:0] fh_data   = frd_head[127:0];

    // Keep snapshot valid bits for the merge
    wire [15:0] fh_valid;

    pc_ram_lut #(.ADDR_W(7), .DATA_W(16)) valid_ram (
        .wclk(clk), .we(snap_pop), .waddr({sh_tag, sh_beat}), .wdata(sh_bytes),
        .raddr({fh_tag, fh_beat}), .rdata(fh_valid)
    );

    // Drain one landing queue per cycle into the load RAM, flash data first.
    // Each beat is two 8-byte words, and a word with no byte to write is skipped.
    reg         snap_half, frd_half;
    reg         snap_all;
    wire        use_frd   = !frd_empty;
    wire        use_snap  = !use_frd && !snap_empty;

    wire [15:0] fh_fill   = ~fh_valid;
    wire        f_lo      = (fh_fill[7:0] != 8'd0) && !frd_half;
    wire        f_two     = f_lo && (fh_fill[15:8] != 8'd0);
    wire        s_lo      = (sh_bytes[7:0] != 8'd0) && !snap_half;
    wire        s_two     = s_lo && (sh_bytes[15:8] != 8'd0);

    assign frd_pop  = use_frd && !f_two;
    assign snap_pop = use_snap && !s_two;

    reg         ram_we;
    reg  [7:0]  ram_wbe;
    reg  [7:0]  ram_waddr;
    reg  [63:0] ram_wdata;

    always @(*) begin
        ram_we    = 1'b0;
        ram_wbe   = 8'd0;
        ram_waddr = 8'd0;
        ram_wdata = 64'd0;
        if (use_frd) begin
            ram_we    = 1'b1;
            ram_waddr = {fh_tag, fh_beat, !f_lo};
            ram_wbe   = f_lo ? fh_fill[7:0] : fh_fill[15:8];
            ram_wdata = f_lo ? fh_data[63:0] : fh_data[127:64];
        end else if (use_snap) begin
            ram_we    = 1'b1;
            ram_waddr = {sh_tag, sh_beat, !s_lo};
            ram_wbe   = s_lo ? sh_bytes[7:0] : sh_bytes[15:8];
            ram_wdata = s_lo ? sh_data[63:0] : sh_data[127:64];
        end
    end

    // Classify each snapshot as complete or needing flash
    wire snap_done     = snap_pop && sh_last;
    wire snap_complete = snap_all && (&sh_bytes);
    wire frd_done      = frd_pop && fh_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_half <= 1'b0;
            frd_half  <= 1'b0;
            snap_all  <= 1'b1;
        end else begin
            if (use_frd)
                frd_half <= f_two;
            if (use_snap)
                snap_half <= s_two;
            if (snap_pop)
                snap_all <= sh_last ? 1'b1 : (snap_all && (&sh_bytes));
        end
    end

    // Queue loads for flash reads
    wire frq_empty;

    pc_sync_fifo #(.ADDR_W(5), .DATA_W(5)) fr_queue (
        .clk(clk), .rst(rst),
        .wr_en(snap_done && !snap_complete), .wr_data(sh_tag), .full(),
        .rd_en(fr_valid && fr_ready), .rd_data(fr_head), .empty(frq_empty),
        .level()
    );

    reg [FRD_ADDR_W:0] fr_outstanding;

    assign fr_valid = !frq_empty && (fr_outstanding < FR_MAX);
    assign fr_tag   = fr_head;

    always @(posedge clk or posedge rst) begin
        if (rst)
            fr_outstanding <= 0;
        else
            fr_outstanding <= fr_outstanding + (fr_valid && fr_ready) - frd_done;
    end

    // Queue finished loads for the response reader
    wire       cq_empty;
    wire [4:0] cq_head;
    wire       cq_pop;

    pc_sync_fifo #(.ADDR_W(5), .DATA_W(5)) done_queue (
        .clk(clk), .rst(rst),
        .wr_en((snap_done && snap_complete) || frd_done),
        .wr_data(frd_done ? fh_tag : sh_tag), .full(),
        .rd_en(cq_pop), .rd_data(cq_head), .empty(cq_empty),
        .level()
    );

    // Track snapshot space, table entries and lost data
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_reserved <= 5'd0;
            busy          <= 32'd0;
            lost          <= 32'd0;
        end else begin
            snap_reserved <= snap_reserved + (load_xfer ? 5'd4 : 5'd0) - {4'd0, snap_pop};
            if (load_xfer) begin
                busy[hdr_tag] <= 1'b1;
                lost[hdr_tag] <= 1'b0;
            end
            if (frd_pop && fh_status == 2'd2)
                lost[fh_tag] <= 1'b1;
            if (rsp_valid && rsp_ready && rsp_last)
                busy[rsp_head_tag] <= 1'b0;
        end
    end

    // Read finished loads out of the load RAM, two words a beat
    reg        rd_active, rd_phase, assembling;
    reg  [4:0] rd_tag;
    reg  [2:0] rd_word;
    reg  [1:0] ob_count;
    wire       issue_lo = rd_active && !rd_phase && ({1'b0, ob_count} + {2'd0, assembling} < 3'd2);
    wire       issue_hi = rd_active && rd_phase;
    wire       rd_next  = !rd_active || (issue_hi && rd_word == 3'd7);
    wire [63:0] ram_q;

    assign cq_pop = rd_next && !cq_empty;

    pc_ram_2p #(.ADDR_W(8), .DATA_W(64), .BE_W(8)) load_ram (
        .wclk(clk), .we(ram_we), .wbe(ram_wbe), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(clk), .re(issue_lo || issue_hi), .raddr({rd_tag, rd_word}), .rdata(ram_q)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_active <= 1'b0;
            rd_phase  <= 1'b0;
            rd_tag    <= 5'd0;
            rd_word   <= 3'd0;
        end else begin
            if (issue_lo || issue_hi) begin
                rd_word  <= rd_word + 3'd1;
                rd_phase <= !rd_phase;
            end
            if (rd_next) begin
                rd_active <= !cq_empty;
                rd_tag    <= cq_head;
                rd_word   <= 3'd0;
                rd_phase  <= 1'b0;
            end
        end
    end

    // Assemble beats behind the RAM latency
    reg        lo_cap, hi_cap, hi_last;
    reg  [4:0] hi_tag;
    reg [63:0] lo_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lo_cap     <= 1'b0;
            hi_cap     <= 1'b0;
            hi_last    <= 1'b0;
            hi_tag     <= 5'd0;
            assembling <= 1'b0;
        end else begin
            lo_cap     <= issue_lo;
            hi_cap     <= issue_hi;
            hi_last    <= (rd_word == 3'd7);
            hi_tag     <= rd_tag;
            assembling <= issue_lo || (assembling && !hi_cap);
        end
    end

    always @(posedge clk) begin
        if (lo_cap)
            lo_word <= ram_q;
    end

    // Hold two response beats
    reg  [127:0] ob_data [0:1];
    reg  [1:0]   ob_last;
    reg  [4:0]   ob_tag [0:1];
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
            ob_count <= ob_count + {1'b0, hi_cap} - {1'b0, ob_pop};
            if (ob_pop)
                ob_head <= !ob_head;
            if (hi_cap) begin
                ob_last[ob_tail] <= hi_last;
                ob_tag[ob_tail]  <= hi_tag;
            end
        end
    end

    always @(posedge clk) begin
        if (hi_cap)
            ob_data[ob_tail] <= {ram_q, lo_word};
    end

    assign rsp_valid    = (ob_count != 2'd0);
    assign rsp_data     = ob_data[ob_head];
    assign rsp_last     = ob_last[ob_head];
    assign rsp_head_tag = ob_tag[ob_head];
    assign rsp_tag      = rsp_head_tag;
    assign rsp_status   = {7'd0, lost[rsp_head_tag]};

    /* verilator lint_on PINCONNECTEMPTY */

endmodule
