// Synchronous FIFO, first word falls through

module pc_sync_fifo #(
    parameter ADDR_W = 4,
    parameter DATA_W = 8
) (
    input               clk,
    input               rst,
    input               wr_en,
    input  [DATA_W-1:0] wr_data,
    output              full,
    input               rd_en,
    output [DATA_W-1:0] rd_data,
    output              empty,
    output [ADDR_W:0]   level
);

    reg  [ADDR_W:0] wptr, rptr;
    wire            push = wr_en && !full;
    wire            pop  = rd_en && !empty;

    assign level = wptr - rptr;
    assign full  = level[ADDR_W];
    assign empty = (level == 0);

    pc_ram_lut #(.ADDR_W(ADDR_W), .DATA_W(DATA_W)) ram (
        .wclk(clk), .we(push), .waddr(wptr[ADDR_W-1:0]), .wdata(wr_data),
        .raddr(rptr[ADDR_W-1:0]), .rdata(rd_data)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wptr <= 0;
            rptr <= 0;
        end else begin
            if (push) wptr <= wptr + 1'b1;
            if (pop)  rptr <= rptr + 1'b1;
        end
    end

endmodule
