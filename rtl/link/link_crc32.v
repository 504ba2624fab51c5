// CRC-32 over one 32-bit word

module link_crc32 (
    input  [31:0] crc_in,
    input  [31:0] data,
    output [31:0] crc_out
);

    // reflected IEEE 802.3 polynomial, byte 0 first, LSB first
    function [31:0] step;
        input [31:0] crc;
        input [31:0] word;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 32; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
            step = c;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
