// Counter crossing in Gray code

module link_gray_cross #(
    parameter WIDTH = 16
) (
    input                  src_clk,
    input                  src_rst,
    input      [WIDTH-1:0] src_count,

    input                  dst_clk,
    input                  dst_rst,
    output reg [WIDTH-1:0] dst_count
);

    reg  [WIDTH-1:0] src_gray;
    wire [WIDTH-1:0] dst_gray;

    // the source count must step by at most one per source cycle
    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            src_gray <= {WIDTH{1'b0}};
        else
            src_gray <= src_count ^ (src_count >> 1);
    end

    pc_sync #(.WIDTH(WIDTH)) sync (
        .clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray)
    );

    // Convert back to binary with one XOR reduction per bit. The prefix chain of the
    // same function was placed as a serial path of eight LUTs at 125 MHz.
    reg [WIDTH-1:0] binary;
    integer i;
    always @(*) begin
        for (i = 0; i < WIDTH; i = i + 1)
            binary[i] = ^(dst_gray >> i);
    end

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            dst_count <= {WIDTH{1'b0}};
        else
            dst_count <= binary;
    end

endmodule
