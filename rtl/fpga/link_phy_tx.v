// Host link transmit PHY

module link_phy_tx #(
    parameter LANES = 8
) (
    input                  tx_eclk_in,
    input                  tx_phy_rst,
    input  [4*LANES-1:0]   tx_lanes,

    output                 tx_sclk,
    output                 tx_clk_pad,
    output [LANES-1:0]     tx_data_pad
);

    wire tx_eclk;
    wire clock_out;

    // 250 MHz edge clock from the PLL, 125 MHz word clock beside it
    ECLKSYNCB clock_sync (.ECLKI(tx_eclk_in), .STOP(1'b0), .ECLKO(tx_eclk));

    CLKDIVF #(.DIV("2.0")) clock_divider (
        .CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk)
    );

    // forward the clock through the same gearing as the data
    ODDRX2F clock_serializer (
        .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_phy_rst),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_out)
    );

    (* IO_TYPE = "LVDS" *)
    OB clock_buffer (.I(clock_out), .O(tx_clk_pad));

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire serial;

            ODDRX2F serializer (
                .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_phy_rst),
                .D0(tx_lanes[4*lane]), .D1(tx_lanes[4*lane+1]),
                .D2(tx_lanes[4*lane+2]), .D3(tx_lanes[4*lane+3]), .Q(serial)
            );

            (* IO_TYPE = "LVDS" *)
            OB data_buffer (.I(serial), .O(tx_data_pad[lane]));
        end
    endgenerate

endmodule
