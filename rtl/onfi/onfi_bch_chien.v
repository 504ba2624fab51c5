// Chien search, one or two positions a cycle

module onfi_bch_chien #(
    parameter LANES = 1
) (
    input         clk,
    input         clear,
    input         load,
    input  [4:0]  load_index,
    input  [13:0] load_value,
    input         run,
    output        hit0,
    output        hit1
);

    /* verilator lint_off UNUSEDPARAM */
    `include "onfi_bch_tables.vh"
    /* verilator lint_on UNUSEDPARAM */
    `include "onfi_gf.vh"

    localparam [223:0] STEP = (LANES == 2) ? BCH_ALPHA_2K : BCH_ALPHA_K;

    reg  [13:0]      t0;
    reg  [14*16-1:0] term;
    reg  [13:0]      lane0, lane1;
    integer          j;

    // evaluate at this position and, with two lanes, the next
    always @(*) begin
        lane0 = t0;
        lane1 = t0;
        for (j = 0; j < 16; j = j + 1) begin
            lane0 = lane0 ^ term[14*j +: 14];
            lane1 = lane1 ^ gf_mul(term[14*j +: 14], BCH_ALPHA_K[14*j +: 14]);
        end
    end

    assign hit0 = run && (lane0 == 14'd0);
    assign hit1 = run && (LANES == 2) && (lane1 == 14'd0);

    // Term k holds coefficient 16-k, so the search evaluates x^16 lambda(1/x)
    // at ascending powers of alpha with constant steps alpha^k. A cleared
    // term is loaded through its step path, since the step of zero is zero.
    wire [13:0] inject = load_value & {14{load}};

    always @(posedge clk) begin
        if (clear)
            t0 <= 14'd0;
        else if (load && load_index == 5'd16)
            t0 <= load_value;
    end

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_term
            always @(posedge clk) begin
                if (clear)
                    term[14*k +: 14] <= 14'd0;
                else if (run || (load && load_index == 5'd15 - k))
                    term[14*k +: 14] <= gf_mul(term[14*k +: 14], STEP[14*k +: 14]) ^ inject;
            end
        end
    endgenerate

endmodule
