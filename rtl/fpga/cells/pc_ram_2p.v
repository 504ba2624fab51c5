// Simple dual-port block RAM

module pc_ram_2p #(
    parameter ADDR_W     = 9,
    parameter DATA_W     = 36,
    parameter BE_W       = 1,
    parameter OUTPUT_REG = 0
) (
    input                   wclk,
    input                   we,
    input      [BE_W-1:0]   wbe,
    input      [ADDR_W-1:0] waddr,
    input      [DATA_W-1:0] wdata,
    input                   rclk,
    input                   re,
    input      [ADDR_W-1:0] raddr,
    output     [DATA_W-1:0] rdata
);

    localparam LANE_W = DATA_W / BE_W;

    // OUTPUT_REG adds a register behind the read data that loads in every
    // cycle, so rdata follows a read by two cycles. Yosys cannot map that
    // register into the block RAM, so synthesis instantiates DP16KD cells in
    // their 512 x 36 mode with the output register on. That mode needs
    // BE_W 1 and at most 512 words.
`ifdef SYNTHESIS
    localparam CELLS_OUTREG = OUTPUT_REG;
`else
    localparam CELLS_OUTREG = 0;

    initial begin
        if (OUTPUT_REG && (BE_W != 1 || ADDR_W > 9)) begin
            $display("pc_ram_2p %m: OUTPUT_REG needs BE_W 1 and ADDR_W of at most 9");
            $finish;
        end
    end
`endif

    // A read of the address being written is undefined by the cell's contract,
    // so no read-first bypass is built around the block RAM.
    (* syn_ramstyle = "block_ram", no_rw_check *)
    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] read_data;
    integer lane;
    genvar  part;

    generate
        if (CELLS_OUTREG) begin : g_cells
            localparam CELLS = (DATA_W + 35) / 36;

            wire [CELLS*36-1:0] cell_wdata = wdata;
            wire [CELLS*36-1:0] cell_rdata;
            wire [8:0]          cell_waddr = waddr;
            wire [8:0]          cell_raddr = raddr;
            wire                cell_we    = we && wbe[0];

            assign rdata = cell_rdata[DATA_W-1:0];

            // Write through port A and read through port B, 36 bits each. In
            // this mode the read port drives both output register halves, so
            // both REGMODE settings are OUTREG, as for PDPW16KD.
            for (part = 0; part < CELLS; part = part + 1) begin : g_part
                wire [35:0] di = cell_wdata[part*36 +: 36];
                wire [35:0] dout;

                assign cell_rdata[part*36 +: 36] = dout;

                DP16KD #(
                    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
                    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                    .GSR("AUTO")
                ) ram (
                    .CLKA(wclk), .CEA(cell_we), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
                    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                    .ADA5(cell_waddr[0]), .ADA6(cell_waddr[1]), .ADA7(cell_waddr[2]),
                    .ADA8(cell_waddr[3]), .ADA9(cell_waddr[4]), .ADA10(cell_waddr[5]),
                    .ADA11(cell_waddr[6]), .ADA12(cell_waddr[7]), .ADA13(cell_waddr[8]),
                    .DIA0(di[0]), .DIA1(di[1]), .DIA2(di[2]), .DIA3(di[3]), .DIA4(di[4]), .DIA5(di[5]),
                    .DIA6(di[6]), .DIA7(di[7]), .DIA8(di[8]), .DIA9(di[9]), .DIA10(di[10]), .DIA11(di[11]),
                    .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]), .DIA17(di[17]),
                    .DIB0(di[18]), .DIB1(di[19]), .DIB2(di[20]), .DIB3(di[21]), .DIB4(di[22]), .DIB5(di[23]),
                    .DIB6(di[24]), .DIB7(di[25]), .DIB8(di[26]), .DIB9(di[27]), .DIB10(di[28]), .DIB11(di[29]),
                    .DIB12(di[30]), .DIB13(di[31]), .DIB14(di[32]), .DIB15(di[33]), .DIB16(di[34]), .DIB17(di[35]),
                    .CLKB(rclk), .CEB(re), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                    .ADB5(cell_raddr[0]), .ADB6(cell_raddr[1]), .ADB7(cell_raddr[2]),
                    .ADB8(cell_raddr[3]), .ADB9(cell_raddr[4]), .ADB10(cell_raddr[5]),
                    .ADB11(cell_raddr[6]), .ADB12(cell_raddr[7]), .ADB13(cell_raddr[8]),
                    .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]), .DOA5(dout[5]),
                    .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]), .DOA10(dout[10]), .DOA11(dout[11]),
                    .DOA12(dout[12]), .DOA13(dout[13]), .DOA14(dout[14]), .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
                    .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]), .DOB4(dout[22]), .DOB5(dout[23]),
                    .DOB6(dout[24]), .DOB7(dout[25]), .DOB8(dout[26]), .DOB9(dout[27]), .DOB10(dout[28]), .DOB11(dout[29]),
                    .DOB12(dout[30]), .DOB13(dout[31]), .DOB14(dout[32]), .DOB15(dout[33]), .DOB16(dout[34]), .DOB17(dout[35])
                );
            end
        end else begin : g_array
            // write each enabled lane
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
                    read_data <= mem[raddr];
            end

            if (OUTPUT_REG) begin : g_output
                reg [DATA_W-1:0] output_data;

                always @(posedge rclk)
                    output_data <= read_data;

                assign rdata = output_data;
            end else begin : g_direct
                assign rdata = read_data;
            end
        end
    endgenerate

endmodule
