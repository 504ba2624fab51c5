// Channel readies on the buffer side

module onfi_ready_stage (
    input            clk,
    input            rst,
    input            flash_down_next,
    input      [2:0] early,
    output reg [2:0] ready
);

    // Clear the readies when a flash reset arrives meanwhile. Yosys names
    // these registers after the nets they drive, so the floorplan finds
    // them by their attribute, and keep stops a merge with the channel's
    // own copy.
    (* keep, floorplan_region = "ready_stage" *)
    always @(posedge clk or posedge rst)
        if (rst)
            ready <= 3'b000;
        else
            ready <= early & {3{!flash_down_next}};

endmodule
