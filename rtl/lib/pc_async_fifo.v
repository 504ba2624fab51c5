// Asynchronous FIFO with Gray pointers

module pc_async_fifo #(
    parameter ADDR_W = 4,
    parameter DATA_W = 8,
    parameter BLOCK  = 0,
    parameter FULL_Q = 0
) (
    input               wclk,
    input               wrst,
    input               wr_en,
    input  [DATA_W-1:0] wr_data,
    output              wr_full,
    output [ADDR_W:0]   wr_level,

    input               rclk,
    input               rrst,
    input               rd_en,
    output [DATA_W-1:0] rd_data,
    output              rd_valid,
    output [ADDR_W:0]   rd_level
);

    function [ADDR_W:0] to_gray(input [ADDR_W:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    // one XOR reduction per bit, so no serial chain is built
    function [ADDR_W:0] from_gray(input [ADDR_W:0] g);
        integer i;
        begin
            for (i = 0; i <= ADDR_W; i = i + 1)
                from_gray[i] = ^(g >> i);
        end
    endfunction

    // the same conversion in two steps: each bit's parity over its own nibble
    // from that bit up, then the parities of the nibbles above it
    function [ADDR_W:0] nibble_parity(input [ADDR_W:0] g);
        integer i, j;
        begin
            for (i = 0; i <= ADDR_W; i = i + 1) begin
                nibble_parity[i] = 1'b0;
                for (j = i; j <= ADDR_W && j < 4 * (i / 4 + 1); j = j + 1)
                    nibble_parity[i] = nibble_parity[i] ^ g[j];
            end
        end
    endfunction

    function [ADDR_W:0] from_nibbles(input [ADDR_W:0] p);
        integer i, j;
        begin
            for (i = 0; i <= ADDR_W; i = i + 1) begin
                from_nibbles[i] = p[i];
                for (j = i / 4 + 1; 4 * j <= ADDR_W; j = j + 1)
                    from_nibbles[i] = from_nibbles[i] ^ p[4 * j];
            end
        end
    endfunction

    // write side, with the read pointer decoded a cycle after it is
    // synchronized, and with FULL_Q in two registered steps of one LUT level
    reg  [ADDR_W:0] wptr_bin, wptr_gray;
    wire [ADDR_W:0] rptr_gray_w;
    reg  [ADDR_W:0] rptr_bin_w;
    wire            push       = wr_en && !wr_full;

    generate
        if (FULL_Q) begin : g_decode_q
            reg [ADDR_W:0] rptr_nibbles;

            always @(posedge wclk or posedge wrst) begin
                if (wrst) begin
                    rptr_nibbles <= 0;
                    rptr_bin_w   <= 0;
                end else begin
                    rptr_nibbles <= nibble_parity(rptr_gray_w);
                    rptr_bin_w   <= from_nibbles(rptr_nibbles);
                end
            end
        end else begin : g_decode
            always @(posedge wclk or posedge wrst) begin
                if (wrst)
                    rptr_bin_w <= 0;
                else
                    rptr_bin_w <= from_gray(rptr_gray_w);
            end
        end
    endgenerate

    assign wr_level = wptr_bin - rptr_bin_w;

    // With FULL_Q the full flag is a register, set from the level of the cycle
    // before at one entry short of full, so a push and the RAM write enable sit
    // one gate behind registers. The FIFO then holds one entry less, and the
    // write side sees reads a cycle later.
    generate
        if (FULL_Q) begin : g_full_q
            reg full_q;

            always @(posedge wclk or posedge wrst) begin
                if (wrst)
                    full_q <= 1'b0;
                else
                    full_q <= (wr_level >= (1 << ADDR_W) - 1);
            end

            assign wr_full = full_q;
        end else begin : g_full
            assign wr_full = wr_level[ADDR_W];
        end
    endgenerate

    always @(posedge wclk or posedge wrst) begin
        if (wrst) begin
            wptr_bin  <= 0;
            wptr_gray <= 0;
        end else if (push) begin
            wptr_bin  <= wptr_bin + 1'b1;
            wptr_gray <= to_gray(wptr_bin + 1'b1);
        end
    end

    // read side, with the write pointer decoded a cycle after it is synchronized
    reg  [ADDR_W:0] rptr_bin, rptr_gray;
    wire [ADDR_W:0] wptr_gray_r;
    reg  [ADDR_W:0] wptr_bin_r;

    always @(posedge rclk or posedge rrst) begin
        if (rrst)
            wptr_bin_r <= 0;
        else
            wptr_bin_r <= from_gray(wptr_gray_r);
    end

    assign rd_level = wptr_bin_r - rptr_bin;

    pc_sync #(.WIDTH(ADDR_W + 1)) sync_rptr (
        .clk(wclk), .rst(wrst), .d(rptr_gray), .q(rptr_gray_w)
    );

    pc_sync #(.WIDTH(ADDR_W + 1)) sync_wptr (
        .clk(rclk), .rst(rrst), .d(wptr_gray), .q(wptr_gray_r)
    );

    generate
        if (BLOCK) begin : g_block
            // two-entry output buffer ahead of the RAM's read latency
            reg  [ADDR_W:0]   fetch_ptr;
            reg               inflight;
            reg  [1:0]        held;
            reg  [DATA_W-1:0] head, second;
            wire [DATA_W-1:0] ram_q;
            wire              pop   = rd_en && (held != 2'd0);
            wire [1:0]        after = held - (pop ? 2'd1 : 2'd0) + (inflight ? 2'd1 : 2'd0);
            wire              fetch = (fetch_ptr != wptr_bin_r) && (after < 2'd2);

            pc_ram_2p #(.ADDR_W(ADDR_W), .DATA_W(DATA_W), .BE_W(1)) ram (
                .wclk(wclk), .we(push), .wbe(1'b1), .waddr(wptr_bin[ADDR_W-1:0]), .wdata(wr_data),
                .rclk(rclk), .re(fetch), .raddr(fetch_ptr[ADDR_W-1:0]), .rdata(ram_q)
            );

            always @(posedge rclk or posedge rrst) begin
                if (rrst) begin
                    fetch_ptr <= 0;
                    inflight  <= 1'b0;
                    held      <= 2'd0;
                    rptr_bin  <= 0;
                    rptr_gray <= 0;
                end else begin
                    inflight <= fetch;
                    if (fetch)
                        fetch_ptr <= fetch_ptr + 1'b1;
                    if (pop) begin
                        rptr_bin  <= rptr_bin + 1'b1;
                        rptr_gray <= to_gray(rptr_bin + 1'b1);
                    end
                    held <= after;
                end
            end

            // shift the buffer on pop, fill from the RAM
            always @(posedge rclk) begin
                case ({inflight, pop})
                    2'b01: head <= second;
                    2'b10: if (held == 2'd0) head <= ram_q; else second <= ram_q;
                    2'b11: if (held == 2'd1) head <= ram_q; else begin head <= second; second <= ram_q; end
                    default: ;
                endcase
            end

            assign rd_data  = head;
            assign rd_valid = (held != 2'd0);
        end else begin : g_lut
            wire pop = rd_en && (rd_level != 0);

            pc_ram_lut #(.ADDR_W(ADDR_W), .DATA_W(DATA_W)) ram (
                .wclk(wclk), .we(push), .waddr(wptr_bin[ADDR_W-1:0]), .wdata(wr_data),
                .raddr(rptr_bin[ADDR_W-1:0]), .rdata(rd_data)
            );

            always @(posedge rclk or posedge rrst) begin
                if (rrst) begin
                    rptr_bin  <= 0;
                    rptr_gray <= 0;
                end else if (pop) begin
                    rptr_bin  <= rptr_bin + 1'b1;
                    rptr_gray <= to_gray(rptr_bin + 1'b1);
                end
            end

            assign rd_valid = (rd_level != 0);
        end
    endgenerate

endmodule
