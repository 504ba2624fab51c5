// Channel readies, second register

module onfi_ready_stage #(
    parameter WIDTH = 3
) (
    input                  clk,
    input                  rst,
    input                  flash_down_next,
    input      [WIDTH-1:0] early,
    output reg [WIDTH-1:0] ready
);

    // Clear the readies when a flash reset arrives meanwhile. Keep stops
    // Yosys from merging the channel's copy with the buffer's.
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            ready <= {WIDTH{1'b0}};
        else
            ready <= early & {WIDTH{!flash_down_next}};

endmodule
