// USB FIFO pin layer

module usb_io (
    // bridge side, usb_clk
    input  [7:0] d_out,
    input        d_oe,
    output [7:0] d_in,

    // pins
    inout  [7:0] usb_d
);

    // Release the bus whenever the bridge is not writing
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_d
            BB pad (.I(d_out[i]), .T(!d_oe), .O(d_in[i]), .B(usb_d[i]));
        end
    endgenerate

endmodule
