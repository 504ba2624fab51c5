// Reset synchronizer

module pc_reset_sync (
    input  clk,
    input  arst,
    output rst
);

    (* async_reg = "true" *)
    reg [1:0] hold;

    // Keep every copy, so that units whose synchronizers see the same input
    // each have their own chain beside them.
    (* keep *)
    always @(posedge clk or posedge arst) begin
        if (arst)
            hold <= 2'b11;
        else
            hold <= {hold[0], 1'b0};
    end

    assign rst = hold[1];

endmodule
