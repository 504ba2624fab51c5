// Distributed RAM, combinational read

module pc_ram_lut #(
    parameter ADDR_W = 4,
    parameter DATA_W = 8
) (
    input               wclk,
    input               we,
    input  [ADDR_W-1:0] waddr,
    input  [DATA_W-1:0] wdata,
    input  [ADDR_W-1:0] raddr,
    output [DATA_W-1:0] rdata
);

    (* syn_ramstyle = "distributed" *)
    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];

    always @(posedge wclk) begin
        if (we)
            mem[waddr] <= wdata;
    end

    assign rdata = mem[raddr];

endmodule
