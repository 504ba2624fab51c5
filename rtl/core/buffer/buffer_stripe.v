// Stripe builder accumulators

module buffer_stripe #(
    parameter ACCS = 6,
    parameter AW   = 3
) (
    input                 clk,
    input                 rst,
    output reg            init_done,

    // front fold, always taken
    input                 ff_valid,
    input      [AW-1:0]   ff_acc,
    input      [8:0]      ff_beat,
    input      [127:0]    ff_data,

    // back fold, taken when the front is idle
    input                 bf_valid,
    input      [AW-1:0]   bf_acc,
    input      [8:0]      bf_beat,
    input      [127:0]    bf_data,
    output                bf_ready,

    // parity read-out when no fold reads, data three cycles after the grant
    input                 ro_en,
    input      [AW-1:0]   ro_acc,
    input      [8:0]      ro_beat,
    output                ro_grant,
    output     [127:0]    ro_data,

    // accumulator clear after release
    input                 clr_start,
    input      [AW-1:0]   clr_acc,
    output reg            clr_busy,

    output     [ACCS-1:0] acc_busy
);

    // pick the fold source
    assign bf_ready = !ff_valid && init_done;
    wire           in_valid = ff_valid || (bf_valid && bf_ready);
    wire [AW-1:0]  in_acc   = ff_valid ? ff_acc  : bf_acc;
    wire [8:0]     in_beat  = ff_valid ? ff_beat : bf_beat;
    wire [127:0]   in_data  = ff_valid ? ff_data : bf_data;

    // A fold into the accumulator being cleared is dropped, including one that
    // read it before the clear started or writes after it ends.
    reg  [AW-1:0]  clr_sel;
    wire           in_drop = clr_busy && in_acc == clr_sel;

    // Register the read: every address and enable of the accumulator RAM comes
    // from a flip-flop, so a fold reads a cycle after it is taken.
    assign ro_grant = !in_valid;
    reg            rd_en_q;
    reg [AW+8:0]   rd_addr_q;
    always @(posedge clk or posedge rst) begin
        if (rst)
            rd_en_q <= 1'b0;
        else
            rd_en_q <= in_valid || ro_en;
    end
    always @(posedge clk)
        rd_addr_q <= in_valid ? {in_acc, in_beat} : {ro_acc, ro_beat};

    // hold the fold for its read, then for the read data
    reg            f1_valid, f1_drop, f2_valid, f2_drop, f3_valid;
    reg [AW-1:0]   f1_acc, f2_acc, f3_acc;
    reg [8:0]      f1_beat, f2_beat, f3_beat;
    reg [127:0]    f1_data, f2_data, f3_data;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            f1_valid <= 1'b0;
            f1_drop  <= 1'b0;
            f2_valid <= 1'b0;
            f2_drop  <= 1'b0;
            f3_valid <= 1'b0;
        end else begin
            f1_valid <= in_valid;
            f1_drop  <= in_drop;
            f2_valid <= f1_valid;
            f2_drop  <= f1_drop;
            f3_valid <= f2_valid;
        end
    end
    always @(posedge clk) begin
        f1_acc  <= in_acc;
        f1_beat <= in_beat;
        f1_data <= in_data;
        f2_acc  <= f1_acc;
        f2_beat <= f1_beat;
        f2_data <= f1_data;
        f3_acc  <= f2_acc;
        f3_beat <= f2_beat;
        f3_data <= f2_data;
    end

    // The write of a fold or a clear is chosen a cycle ahead and registered.
    // A clear beat is counted when it is chosen, so the clear ends with its
    // last write already in the register.
    wire           clearing = !init_done || clr_busy;
    wire           clr_next = clearing && !f2_valid;
    wire           fold_next = f2_valid && !f2_drop && !(clr_busy && f2_acc == clr_sel);
    reg  [8:0]     clr_beat;
    localparam integer LAST_ACC = ACCS - 1;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_done <= 1'b0;
            clr_busy  <= 1'b0;
            clr_beat  <= 9'd0;
            clr_sel   <= {AW{1'b0}};
        end else if (clearing) begin
            if (clr_next) begin
                clr_beat <= clr_beat + 1'b1;
                if (&clr_beat) begin
                    if (clr_busy)
                        clr_busy <= 1'b0;
                    else if (clr_sel == LAST_ACC[AW-1:0]) begin
                        init_done <= 1'b1;
                        clr_sel   <= {AW{1'b0}};
                    end else
                        clr_sel <= clr_sel + 1'b1;
                end
            end
        end else if (clr_start) begin
            clr_busy <= 1'b1;
            clr_sel  <= clr_acc;
        end
    end

    // bytes the change touches, one write enable per byte
    reg [15:0] touched;
    integer    lane;
    always @(*)
        for (lane = 0; lane < 16; lane = lane + 1)
            touched[lane] = |f2_data[8*lane +: 8];

    reg            fold_wr, clr_wr;
    reg [15:0]     wr_be_q;
    reg [AW+8:0]   wr_addr_q;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fold_wr <= 1'b0;
            clr_wr  <= 1'b0;
            wr_be_q <= 16'd0;
        end else begin
            fold_wr <= fold_next;
            clr_wr  <= clr_next;
            wr_be_q <= fold_next ? touched : clr_next ? 16'hffff : 16'd0;
        end
    end
    always @(posedge clk)
        wr_addr_q <= f2_valid ? {f2_acc, f2_beat} : {clr_sel, clr_beat};

    // forward the writes of the two cycles before, whose reads had not seen them
    reg            w1_valid, w2_valid;
    reg [AW-1:0]   w1_acc, w2_acc;
    reg [8:0]      w1_beat, w2_beat;
    reg [127:0]    w1_data, w2_data;
    reg [127:0]    acc_q;
    wire           w1_hit = w1_valid && w1_acc == f3_acc && w1_beat == f3_beat;
    wire           w2_hit = w2_valid && w2_acc == f3_acc && w2_beat == f3_beat;
    wire [127:0]   folded = (w1_hit ? w1_data : w2_hit ? w2_data : acc_q) ^ f3_data;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            w1_valid <= 1'b0;
            w2_valid <= 1'b0;
        end else begin
            w1_valid <= fold_wr;
            w2_valid <= w1_valid;
        end
    end
    always @(posedge clk) begin
        w1_acc  <= f3_acc;
        w1_beat <= f3_beat;
        w1_data <= folded;
        w2_acc  <= w1_acc;
        w2_beat <= w1_beat;
        w2_data <= w1_data;
    end

    // Keep every accumulator in one memory addressed {accumulator, beat}, so
    // the read bus needs no multiplexer and the fold write no fan-out. A fold
    // writes only the bytes its change touches. Besides saving writes, the byte
    // enables make Yosys build the memory from 4096 x 4 block RAMs, where a
    // plain write port gives 2048 x 9 ones with a 2:1 multiplexer on every bit.
    wire [127:0] acc_rdata;
    pc_ram_2p #(.ADDR_W(AW + 9), .DATA_W(128), .BE_W(16)) accs (
        .wclk(clk), .we(1'b1), .wbe(wr_be_q),
        .waddr(wr_addr_q), .wdata(clr_wr ? 128'd0 : folded),
        .rclk(clk), .re(rd_en_q), .raddr(rd_addr_q),
        .rdata(acc_rdata)
    );

    // register the read bus, so the fold works on a flip-flop and not on the RAM output
    always @(posedge clk)
        acc_q <= acc_rdata;

    genvar a;
    generate
        for (a = 0; a < ACCS; a = a + 1) begin : busy
            assign acc_busy[a] = (in_valid && in_acc == a) || (f1_valid && f1_acc == a) ||
                                 (f2_valid && f2_acc == a) || (f3_valid && f3_acc == a);
        end
    endgenerate

    // parity beats come three cycles after their grant
    assign ro_data = acc_q;

endmodule
