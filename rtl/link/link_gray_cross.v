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

    // Convert back to binary in two registered steps of one LUT each: the
    // parity of each bit's own nibble from that bit up, then the parities of
    // the nibbles above it. A single-cycle conversion, prefix chain or per-bit
    // reduction alike, was mapped as a chain of six to fifteen LUTs. A count
    // of four bits or fewer needs only the first step.
    localparam NIBBLES = (WIDTH + 3) / 4;

    reg [WIDTH-1:0] nibble_parity;
    integer i, j;

    always @(*) begin
        for (i = 0; i < WIDTH; i = i + 1) begin
            nibble_parity[i] = 1'b0;
            for (j = i; j < WIDTH && j < 4 * (i / 4 + 1); j = j + 1)
                nibble_parity[i] = nibble_parity[i] ^ dst_gray[j];
        end
    end

    generate
        if (NIBBLES == 1) begin : g_one_step
            always @(posedge dst_clk or posedge dst_rst) begin
                if (dst_rst)
                    dst_count <= {WIDTH{1'b0}};
                else
                    dst_count <= nibble_parity;
            end
        end else begin : g_two_steps
            reg [WIDTH-1:0] partial;
            reg [WIDTH-1:0] count_next;

            always @(posedge dst_clk or posedge dst_rst) begin
                if (dst_rst)
                    partial <= {WIDTH{1'b0}};
                else
                    partial <= nibble_parity;
            end

            always @(*) begin
                for (i = 0; i < WIDTH; i = i + 1) begin
                    count_next[i] = partial[i];
                    for (j = i / 4 + 1; j < NIBBLES; j = j + 1)
                        count_next[i] = count_next[i] ^ partial[4 * j];
                end
            end

            always @(posedge dst_clk or posedge dst_rst) begin
                if (dst_rst)
                    dst_count <= {WIDTH{1'b0}};
                else
                    dst_count <= count_next;
            end
        end
    endgenerate

endmodule
