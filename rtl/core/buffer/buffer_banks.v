// Slot banks and byte-valid map

module buffer_banks #(
    parameter SLOTS = 16,
    parameter SW    = 4
) (
    input                 clk,
    input                 rst,
    output reg            init_done,

    // front store write: valid bits in the next cycle, bytes a cycle later
    input                 wr_en,
    input      [SW-1:0]   wr_slot,
    input      [8:0]      wr_beat,
    input      [15:0]     wr_be,
    input      [127:0]    wr_data,
    input      [16:0]     vw_data,

    // back write of fill bytes and their valid bits in the next cycle, only
    // when the front writes neither port then
    input                 bw_en,
    input      [SW-1:0]   bw_slot,
    input      [8:0]      bw_beat,
    input      [15:0]     bw_be,
    input      [127:0]    bw_data,
    input      [16:0]     bw_valid,

    // front byte-valid read in the next cycle, data two cycles later
    input                 fv_en,
    input      [SW-1:0]   fv_slot,
    input      [8:0]      fv_beat,
    output     [16:0]     fv_data,

    // front line read in the next cycle, data three cycles later on the read bus
    input                 fb_en,
    input      [SW-1:0]   fb_slot,
    input      [8:0]      fb_beat,

    // back byte-valid read in the next cycle, never on the pair the front
    // reads, data three cycles later
    input                 bv_en,
    input      [SW-1:0]   bv_slot,
    input      [8:0]      bv_beat,
    output     [16:0]     bv_data,

    // transfer line read in the next cycle, taken when the front does not
    // read, data three cycles later
    input                 tb_en,
    input      [SW-1:0]   tb_slot,
    input      [8:0]      tb_beat,
    output                tb_grant,
    output     [127:0]    rd_data
);

    localparam PAIRS = SLOTS / 2;
    localparam HALVES = 2;

    // clear the byte-valid map after reset
    reg [9:0] init_addr;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_addr <= 10'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_addr <= init_addr + 1'b1;
            if (&init_addr)
                init_done <= 1'b1;
        end
    end

    // Register every address, write enable and read enable of the block RAMs,
    // so that no LUT sits between a flip-flop and a RAM input. Each request
    // therefore arrives a cycle before the RAM acts on it.

    // hold the store's bytes for the cycle its valid bits are written
    reg           wd_en;
    reg [SW-1:0]  wd_slot;
    reg [8:0]     wd_beat;
    reg [15:0]    wd_be;
    reg [127:0]   wd_data;
    always @(posedge clk or posedge rst) begin
        if (rst)
            wd_en <= 1'b0;
        else
            wd_en <= wr_en;
    end
    always @(posedge clk) begin
        wd_slot <= wr_slot;
        wd_beat <= wr_beat;
        wd_be   <= wr_be;
        wd_data <= wr_data;
    end

    // line write and read registers, one copy per half of the bus; the front
    // has the read port first
    wire [8*HALVES-1:0]      lw_be_q;
    wire [(SW+9)*HALVES-1:0] lw_addr_q;
    wire [HALVES-1:0]        lr_en_q;
    wire [(SW+9)*HALVES-1:0] lr_addr_q;
    reg  [127:0]             lw_data_q;
    always @(posedge clk)
        lw_data_q <= wd_en ? wd_data : bw_data;
    assign tb_grant = !fb_en;

    // Each copy is a process of its own with keep, or Yosys merges the equal
    // copies and every address flip-flop drives all 64 block RAMs.
    genvar c;
    generate
        for (c = 0; c < HALVES; c = c + 1) begin : copy
            reg [7:0]    be;
            reg [SW+8:0] waddr, raddr;
            reg          re;
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    be <= 8'd0;
                else
                    be <= wd_en ? wd_be[8*c +: 8] : bw_en ? bw_be[8*c +: 8] : 8'd0;
            (* keep *)
            always @(posedge clk)
                waddr <= wd_en ? {wd_slot, wd_beat} : {bw_slot, bw_beat};
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    re <= 1'b0;
                else
                    re <= fb_en || tb_en;
            (* keep *)
            always @(posedge clk)
                raddr <= fb_en ? {fb_slot, fb_beat} : {tb_slot, tb_beat};
            assign lw_be_q[8*c +: 8]            = be;
            assign lw_addr_q[(SW+9)*c +: SW+9] = waddr;
            assign lr_en_q[c]                   = re;
            assign lr_addr_q[(SW+9)*c +: SW+9] = raddr;
        end
    endgenerate

    // Keep every slot in one memory addressed {slot, beat}, split in two halves
    // of the bus, so that each maps to 32 block RAMs of 2 bits x 8192 that
    // hold every slot. No read multiplexer and no write fan-out across banks
    // are needed, and each half has its own copy of the address registers.
    wire [127:0] line_rdata;
    genvar l;
    generate
        for (l = 0; l < HALVES; l = l + 1) begin : half
            pc_ram_2p #(.ADDR_W(SW + 9), .DATA_W(64), .BE_W(8)) lines (
                .wclk(clk), .we(1'b1), .wbe(lw_be_q[8*l +: 8]),
                .waddr(lw_addr_q[(SW+9)*l +: SW+9]), .wdata(lw_data_q[64*l +: 64]),
                .rclk(clk), .re(lr_en_q[l]), .raddr(lr_addr_q[(SW+9)*l +: SW+9]),
                .rdata(line_rdata[64*l +: 64])
            );
        end
    endgenerate

    // byte-valid write register: one enable per pair, shared address and data
    reg [PAIRS-1:0] vw_we_q;
    reg [9:0]       vw_addr_q;
    reg [16:0]      vw_data_q;
    integer m, n;
    always @(posedge clk or posedge rst) begin
        if (rst)
            vw_we_q <= {PAIRS{1'b0}};
        else
            for (m = 0; m < PAIRS; m = m + 1)
                vw_we_q[m] <= !init_done || (wr_en && wr_slot[SW-1:1] == m[SW-2:0]) ||
                              (!wr_en && bw_en && bw_slot[SW-1:1] == m[SW-2:0]);
    end
    always @(posedge clk) begin
        vw_addr_q <= !init_done ? init_addr : wr_en ? {wr_slot[0], wr_beat} : {bw_slot[0], bw_beat};
        vw_data_q <= !init_done ? 17'd0 : wr_en ? vw_data : bw_valid;
    end

    // byte-valid read registers, one per pair; the front wins its pair
    reg [PAIRS-1:0]    vr_en_q;
    reg [10*PAIRS-1:0] vr_addr_q;
    always @(posedge clk or posedge rst) begin
        if (rst)
            vr_en_q <= {PAIRS{1'b0}};
        else
            for (n = 0; n < PAIRS; n = n + 1)
                vr_en_q[n] <= (fv_en && fv_slot[SW-1:1] == n[SW-2:0]) || (bv_en && bv_slot[SW-1:1] == n[SW-2:0]);
    end
    integer k;
    always @(posedge clk)
        for (k = 0; k < PAIRS; k = k + 1)
            vr_addr_q[10*k +: 10] <= (fv_en && fv_slot[SW-1:1] == k[SW-2:0]) ? {fv_slot[0], fv_beat} : {bv_slot[0], bv_beat};

    // The byte-valid map keeps one RAM per slot pair, because the front and the
    // fill engines read it at once on different pairs.
    wire [17*PAIRS-1:0] pair_rdata;
    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            pc_ram_2p #(.ADDR_W(10), .DATA_W(17), .BE_W(1)) ram (
                .wclk(clk), .we(vw_we_q[p]), .wbe(1'b1),
                .waddr(vw_addr_q), .wdata(vw_data_q),
                .rclk(clk), .re(vr_en_q[p]), .raddr(vr_addr_q[10*p +: 10]),
                .rdata(pair_rdata[17*p +: 17])
            );
        end
    endgenerate

    // steer byte-valid data by the pair of the read, two cycles after the request
    reg [SW-2:0] fv_pair_q, bv_pair_q, fv_pair_q2, bv_pair_q2;
    always @(posedge clk) begin
        if (fv_en) fv_pair_q <= fv_slot[SW-1:1];
        if (bv_en) bv_pair_q <= bv_slot[SW-1:1];
        fv_pair_q2 <= fv_pair_q;
        bv_pair_q2 <= bv_pair_q;
    end

    assign fv_data = pair_rdata[17*fv_pair_q2 +: 17];

    // The back end's valid bits pass a register after the pair multiplexer,
    // because its scan and merge decisions are deeper than the front's.
    reg [16:0] bv_data_q;
    always @(posedge clk)
        bv_data_q <= pair_rdata[17*bv_pair_q2 +: 17];
    assign bv_data = bv_data_q;

    // register the read bus; line data comes two cycles after its read
    reg [127:0] rd_q;
    always @(posedge clk)
        rd_q <= line_rdata;
    assign rd_data = rd_q;

endmodule
