// Block RAM shapes of the design

module dp16kd_shapes (
    input            clk,
    input            we,
    input  [15:0]    wbe,
    input  [11:0]    waddr,
    input  [143:0]   wdata,
    input            re,
    input  [11:0]    raddr,
    output [1023:0]  rdata
);

    // the pc_ram_2p parameter sets that rtl/ uses
    pc_ram_2p #(.ADDR_W(10), .DATA_W(16),  .BE_W(1))  ram_1k16  (.wclk(clk), .we(we), .wbe(wbe[0]), .waddr(waddr[9:0]),
        .wdata(wdata[15:0]), .rclk(clk), .re(re), .raddr(raddr[9:0]), .rdata(rdata[15:0]));
    pc_ram_2p #(.ADDR_W(10), .DATA_W(17),  .BE_W(1))  ram_1k17  (.wclk(clk), .we(we), .wbe(wbe[0]), .waddr(waddr[9:0]),
        .wdata(wdata[16:0]), .rclk(clk), .re(re), .raddr(raddr[9:0]), .rdata(rdata[48:32]));
    pc_ram_2p #(.ADDR_W(12), .DATA_W(31),  .BE_W(1))  ram_4k31  (.wclk(clk), .we(we), .wbe(wbe[0]), .waddr(waddr),
        .wdata(wdata[30:0]), .rclk(clk), .re(re), .raddr(raddr), .rdata(rdata[94:64]));
    pc_ram_2p #(.ADDR_W(9),  .DATA_W(40),  .BE_W(1))  ram_512x40 (.wclk(clk), .we(we), .wbe(wbe[0]), .waddr(waddr[8:0]),
        .wdata(wdata[39:0]), .rclk(clk), .re(re), .raddr(raddr[8:0]), .rdata(rdata[135:96]));
    pc_ram_2p #(.ADDR_W(9),  .DATA_W(72),  .BE_W(1))  ram_512x72 (.wclk(clk), .we(we), .wbe(wbe[0]), .waddr(waddr[8:0]),
        .wdata(wdata[71:0]), .rclk(clk), .re(re), .raddr(raddr[8:0]), .rdata(rdata[263:192]));
    pc_ram_2p #(.ADDR_W(9),  .DATA_W(72),  .BE_W(1), .OUTPUT_REG(1)) ram_512x72_outreg (.wclk(clk), .we(we), .wbe(wbe[0]),
        .waddr(waddr[8:0]), .wdata(wdata[71:0]), .rclk(clk), .re(re), .raddr(raddr[8:0]), .rdata(rdata[711:640]));
    pc_ram_2p #(.ADDR_W(9),  .DATA_W(144), .BE_W(1))  ram_512x144 (.wclk(clk), .we(we), .wbe(wbe[0]), .waddr(waddr[8:0]),
        .wdata(wdata), .rclk(clk), .re(re), .raddr(raddr[8:0]), .rdata(rdata[463:320]));
    pc_ram_2p #(.ADDR_W(9),  .DATA_W(128), .BE_W(16)) ram_512x128_be (.wclk(clk), .we(we), .wbe(wbe), .waddr(waddr[8:0]),
        .wdata(wdata[127:0]), .rclk(clk), .re(re), .raddr(raddr[8:0]), .rdata(rdata[639:512]));

    assign rdata[31:16]    = 16'd0;
    assign rdata[63:49]    = 15'd0;
    assign rdata[95]       = 1'b0;
    assign rdata[191:136]  = 56'd0;
    assign rdata[319:264]  = 56'd0;
    assign rdata[511:464]  = 48'd0;
    assign rdata[1023:712] = 312'd0;

endmodule
