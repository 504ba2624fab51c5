// ONFI command queue with a second read position

module onfi_cmd_queue #(
    parameter DATA_W = 94
) (
    input               wclk,
    input               wrst,
    input               wr_en,
    input  [DATA_W-1:0] wr_data,
    output              wr_full,
    output [4:0]        wr_level,

    input               rclk,
    input               rrst,
    input               rd_skip,
    input               rd_pop,
    output [DATA_W-1:0] rd_data,
    output              rd_valid,
    output              rd_next_valid
);

    function [4:0] to_gray(input [4:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [4:0] from_gray(input [4:0] g);
        integer i;
        begin
            for (i = 0; i <= 4; i = i + 1)
                from_gray[i] = ^(g >> i);
        end
    endfunction

    // write side
    reg  [4:0] wptr_bin, wptr_gray, rptr_bin_w;
    wire [4:0] rptr_gray_w;
    wire       push = wr_en && !wr_full;

    always @(posedge wclk or posedge wrst) begin
        if (wrst)
            rptr_bin_w <= 5'd0;
        else
            rptr_bin_w <= from_gray(rptr_gray_w);
    end

    assign wr_level = wptr_bin - rptr_bin_w;
    assign wr_full  = wr_level[4];

    always @(posedge wclk or posedge wrst) begin
        if (wrst) begin
            wptr_bin  <= 5'd0;
            wptr_gray <= 5'd0;
        end else if (push) begin
            wptr_bin  <= wptr_bin + 5'd1;
            wptr_gray <= to_gray(wptr_bin + 5'd1);
        end
    end

    // read side
    reg  [4:0] rptr_bin, rptr_gray, wptr_bin_r;
    wire [4:0] wptr_gray_r;
    reg        next_done, drop;

    always @(posedge rclk or posedge rrst) begin
        if (rrst)
            wptr_bin_r <= 5'd0;
        else
            wptr_bin_r <= from_gray(wptr_gray_r);
    end

    wire [4:0] rd_level  = wptr_bin_r - rptr_bin;
    wire [4:0] rptr_next = rptr_bin + 5'd1;

    assign rd_valid      = (rd_level != 5'd0) && !drop;
    assign rd_next_valid = (rd_level[4:1] != 4'd0) && !next_done;

    pc_sync #(.WIDTH(5)) sync_rptr (.clk(wclk), .rst(wrst), .d(rptr_gray), .q(rptr_gray_w));
    pc_sync #(.WIDTH(5)) sync_wptr (.clk(rclk), .rst(rrst), .d(wptr_gray), .q(wptr_gray_r));

    // The entry behind the head can be run first. It keeps its place until
    // the head is popped and then leaves in the next cycle, so the pointer
    // moves one step at a time, as its Gray code needs.
    always @(posedge rclk or posedge rrst) begin
        if (rrst) begin
            rptr_bin  <= 5'd0;
            rptr_gray <= 5'd0;
            next_done <= 1'b0;
            drop      <= 1'b0;
        end else begin
            if (rd_pop && rd_skip)
                next_done <= 1'b1;
            if ((rd_pop && !rd_skip) || drop) begin
                rptr_bin  <= rptr_next;
                rptr_gray <= to_gray(rptr_next);
                drop      <= next_done && !drop;
                if (drop)
                    next_done <= 1'b0;
            end
        end
    end

    pc_ram_lut #(.ADDR_W(4), .DATA_W(DATA_W)) ram (
        .wclk(wclk), .we(push), .waddr(wptr_bin[3:0]), .wdata(wr_data),
        .raddr(rd_skip ? rptr_next[3:0] : rptr_bin[3:0]), .rdata(rd_data)
    );

endmodule
