// Local reset register

module pc_block_reset (
    input      clk,
    input      rst,
    output reg block_rst
);

    // Take the domain reset through a register next to the block it
    // releases, so the wide reset net starts there. The copy releases a
    // cycle after the domain reset, and keep stops Yosys from merging the
    // copies of different blocks.
    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst)
            block_rst <= 1'b1;
        else
            block_rst <= 1'b0;
    end

endmodule
