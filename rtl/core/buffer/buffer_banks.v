// Slot banks and byte-valid map

module buffer_banks #(
    parameter SLOTS = 16,
    parameter SW    = 4
) (
    input                 clk,
    input                 rst,
    output reg            init_done,

    // front line and byte-valid write
    input                 wr_en,
    input      [SW-1:0]   wr_slot,
    input      [8:0]      wr_beat,
    input      [15:0]     wr_be,
    input      [127:0]    wr_data,
    input      [16:0]     vw_data,

    // back write of fill bytes, only in a cycle without a front write
    input                 bw_en,
    input      [SW-1:0]   bw_slot,
    input      [8:0]      bw_beat,
    input      [15:0]     bw_be,
    input      [127:0]    bw_data,
    input      [16:0]     bw_valid,

    // front byte-valid read, data one cycle later
    input                 fv_en,
    input      [SW-1:0]   fv_slot,
    input      [8:0]      fv_beat,
    output     [16:0]     fv_data,

    // front line read, data one cycle later on the shared read bus
    input                 fb_en,
    input      [SW-1:0]   fb_slot,
    input      [8:0]      fb_beat,

    // back byte-valid read, never on the pair the front reads
    input                 bv_en,
    input      [SW-1:0]   bv_slot,
    input      [8:0]      bv_beat,
    output     [16:0]     bv_data,

    // transfer line read, taken when the front does not read
    input                 tb_en,
    input      [SW-1:0]   tb_slot,
    input      [8:0]      tb_beat,
    output                tb_grant,
    output     [127:0]    rd_data
);

    localparam PAIRS = SLOTS / 2;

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

    // one line write a cycle, the front first
    wire          w_en    = wr_en || bw_en;
    wire [SW-1:0] w_slot  = wr_en ? wr_slot : bw_slot;
    wire [8:0]    w_beat  = wr_en ? wr_beat : bw_beat;
    wire [15:0]   w_be    = wr_en ? wr_be   : bw_be;
    wire [127:0]  w_data  = wr_en ? wr_data : bw_data;
    wire [16:0]   w_valid = wr_en ? vw_data : bw_valid;

    // arbitrate the shared read ports
    assign tb_grant = !fb_en;

    // one line read a cycle
    wire          rd_en   = fb_en || tb_en;
    wire [SW-1:0] rd_slot = fb_en ? fb_slot : tb_slot;
    wire [8:0]    rd_beat = fb_en ? fb_beat : tb_beat;

    // Keep every slot in one memory addressed {slot, beat}, so that it maps to
    // block RAMs of 2 bits x 8192 that each hold every slot. No read multiplexer
    // and no write fan-out across banks are needed.
    wire [127:0] line_rdata;
    pc_ram_2p #(.ADDR_W(SW + 9), .DATA_W(128), .BE_W(16)) lines (
        .wclk(clk), .we(w_en), .wbe(w_be),
        .waddr({w_slot, w_beat}), .wdata(w_data),
        .rclk(clk), .re(rd_en), .raddr({rd_slot, rd_beat}),
        .rdata(line_rdata)
    );

    // The byte-valid map keeps one RAM per slot pair, because the front and the
    // fill engines read it at once on different pairs.
    wire [17*PAIRS-1:0] pair_rdata;
    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            wire front = fv_en && fv_slot[SW-1:1] == p;
            wire back  = bv_en && bv_slot[SW-1:1] == p;
            wire init_we = !init_done;
            pc_ram_2p #(.ADDR_W(10), .DATA_W(17), .BE_W(1)) ram (
                .wclk(clk),
                .we(init_we || (w_en && w_slot[SW-1:1] == p)), .wbe(1'b1),
                .waddr(init_we ? init_addr : {w_slot[0], w_beat}),
                .wdata(init_we ? 17'd0 : w_valid),
                .rclk(clk), .re(front || back),
                .raddr(front ? {fv_slot[0], fv_beat} : {bv_slot[0], bv_beat}),
                .rdata(pair_rdata[17*p +: 17])
            );
        end
    endgenerate

    // steer byte-valid data by the pair of the read
    reg [SW-2:0] fv_pair_q, bv_pair_q;
    always @(posedge clk) begin
        if (fv_en) fv_pair_q <= fv_slot[SW-1:1];
        if (bv_en) bv_pair_q <= bv_slot[SW-1:1];
    end

    assign fv_data = pair_rdata[17*fv_pair_q +: 17];
    assign bv_data = pair_rdata[17*bv_pair_q +: 17];

    // register the read bus; line data comes two cycles after its read
    reg [127:0] rd_q;
    always @(posedge clk)
        rd_q <= line_rdata;
    assign rd_data = rd_q;

endmodule
