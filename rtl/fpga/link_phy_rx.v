// Host link receive PHY

module link_phy_rx #(
    parameter LANES = 8
) (
    input                  rx_clk_pad,
    input  [LANES-1:0]     rx_data_pad,

    /* verilator lint_off UNUSEDSIGNAL */
    input                  rx_phy_rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [LANES-1:0]     delay_loadn,
    input  [LANES-1:0]     delay_move,
    input  [LANES-1:0]     delay_direction,

    output                 rx_sclk,
    output [4*LANES-1:0]   rx_lanes
);

    wire rx_clk_in;
    wire rx_eclk;

    // forwarded clock straight into the edge clock tree, no PLL
    (* IO_TYPE = "LVDS" *)
    IB clock_buffer (.I(rx_clk_pad), .O(rx_clk_in));

    ECLKSYNCB clock_sync (.ECLKI(rx_clk_in), .STOP(1'b0), .ECLKO(rx_eclk));

    CLKDIVF #(.DIV("2.0")) clock_divider (
        .CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
    );

    // register the delay controls once more next to the pads; the step logic
    // sits far from the I/O, and the alignment settles long after every move
    reg [LANES-1:0] loadn_q, move_q;

    always @(posedge rx_sclk) begin
        loadn_q <= delay_loadn;
        move_q  <= delay_move;
    end

    // one delay line and 1:4 deserializer per lane; the deserializer is left
    // out of reset, since the receiver retrains after every link reset and a
    // reset net from the fabric to every lane's I/O logic would only cost timing
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire pad_in;
            wire delayed;

            (* IO_TYPE = "LVDS" *)
            IB data_buffer (.I(rx_data_pad[lane]), .O(pad_in));

            // the tap count is kept in the fabric, so the limit flag is not needed
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(pad_in), .LOADN(loadn_q[lane]), .MOVE(move_q[lane]),
                .DIRECTION(delay_direction[lane]), .Z(delayed), .CFLAG()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            IDDRX2F deserializer (
                .D(delayed), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(rx_lanes[4*lane]), .Q1(rx_lanes[4*lane+1]),
                .Q2(rx_lanes[4*lane+2]), .Q3(rx_lanes[4*lane+3])
            );
        end
    endgenerate

endmodule
