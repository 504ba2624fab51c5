// Simple dual-port block RAM

module pc_ram_2p #(
    parameter ADDR_W = 9,
    parameter DATA_W = 36,
    parameter BE_W   = 1
) (
    input                   wclk,
    input                   we,
    input      [BE_W-1:0]   wbe,
    input      [ADDR_W-1:0] waddr,
    input      [DATA_W-1:0] wdata,
    input                   rclk,
    input                   re,
    input      [ADDR_W-1:0] raddr,
    output reg [DATA_W-1:0] rdata
);

    localparam LANE_W = DATA_W / BE_W;

    // A read of the address being written is undefined by the cell's contract,
    // so no read-first bypass is built around the block RAM.
    (* syn_ramstyle = "block_ram", no_rw_check *)
    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];

    // write each enabled lane
    integer lane;
    always @(posedge wclk) begin
        if (we) begin
            for (lane = 0; lane < BE_W; lane = lane + 1)
                if (wbe[lane])
                    mem[waddr][lane*LANE_W +: LANE_W] <= wdata[lane*LANE_W +: LANE_W];
        end
    end

    // register read data
    always @(posedge rclk) begin
        if (re)
            rdata <= mem[raddr];
    end

endmodule
