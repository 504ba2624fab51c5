// CRC-32 over one 32-bit word

module link_crc32 (
    input  [31:0] crc_in,
    input  [31:0] data,
    output [31:0] crc_out
);

    // reflected IEEE 802.3 polynomial, byte 0 first, LSB first
    function [31:0] step;
        input [31:0] crc;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 32; i = i + 1)
                c = (c >> 1) ^ (c[0] ? 32'hEDB8_8320 : 32'h0);
            step = c;
        end
    endfunction

    // output bit i as a parity of the state bits it depends on
    function [31:0] row;
        input [4:0] i;
        integer j;
        reg [31:0] column;
        begin
            row = 32'd0;
            for (j = 0; j < 32; j = j + 1) begin
                column = step(32'd1 << j);
                row[j] = column[i];
            end
        end
    endfunction

    // a whole word of data enters together with the state, so the update is
    // one linear map of their sum, written as balanced parity trees
    wire [31:0] mixed = crc_in ^ data;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_bit
            localparam [31:0] TERMS = row(i[4:0]);
            assign crc_out[i] = ^(mixed & TERMS);
        end
    endgenerate

endmodule
