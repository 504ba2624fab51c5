// Flip-flop synchronizer

module pc_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    (* async_reg = "true" *)
    reg [WIDTH*STAGES-1:0] chain;

    // Keep every copy, so that units whose synchronizers see the same input
    // each have their own chain beside them.
    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst)
            chain <= {WIDTH*STAGES{1'b0}};
        else
            chain <= {chain[WIDTH*(STAGES-1)-1:0], d};
    end

    assign q = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule
