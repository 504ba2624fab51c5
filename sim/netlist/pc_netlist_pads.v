// Pad cells of the netlist simulation

// The netlist writer gives each TRELLIS_IO one of these by its DIR, so that
// every pad port has the direction of the top-level port it connects to.
module pc_netlist_input (B, I, T, O);

    parameter DIR = "INPUT";

    input  B;
    input  I;
    input  T;
    output O;

    assign O = B;

endmodule

// An unconnected T reads z under Icarus and 0 under Verilator, and both must
// drive the pad, so only a T of exactly 1 releases it.
module pc_netlist_output (B, I, T, O);

    parameter DIR = "OUTPUT";

    output B;
    input  I;
    input  T;
    output O;

    assign B = (T === 1'b1) ? 1'bz : I;
    assign O = 1'b0;

endmodule

module pc_netlist_bidir (B, I, T, O);

    parameter DIR = "BIDIR";

    inout  B;
    input  I;
    input  T;
    output O;

    assign B = (T === 1'b1) ? 1'bz : I;
    assign O = B;

endmodule
