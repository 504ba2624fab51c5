// Message crossing by toggle handshake, latest value wins

module link_mailbox #(
    parameter WIDTH  = 16,
    parameter STICKY = 0
) (
    input                  src_clk,
    input                  src_rst,
    input                  src_send,
    input      [WIDTH-1:0] src_data,

    input                  dst_clk,
    input                  dst_rst,
    input                  dst_clear,
    output reg             dst_valid,
    output reg [WIDTH-1:0] dst_data
);

    reg  [WIDTH-1:0] hold;
    reg              pending, request, flag;
    wire             acknowledge_synced;
    wire             flag_in = (STICKY != 0) && src_data[WIDTH-1];

    // launch once the previous message is acknowledged; the source holds
    // src_data until its next send, so a late launch takes the newest value,
    // and with STICKY the top bit of every message merged into it is kept
    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            hold    <= {WIDTH{1'b0}};
            pending <= 1'b0;
            request <= 1'b0;
            flag    <= 1'b0;
        end else begin
            if (request == acknowledge_synced && (pending || src_send)) begin
                hold    <= {src_data[WIDTH-1] | flag, src_data[WIDTH-2:0]};
                request <= ~request;
                pending <= 1'b0;
                flag    <= 1'b0;
            end else if (src_send) begin
                pending <= 1'b1;
                flag    <= flag | flag_in;
            end
        end
    end

    // capture on a toggle, hold is stable while the toggle is unanswered
    wire       request_synced;
    reg        seen;
    reg  [1:0] prime;

    pc_sync #(.WIDTH(1)) sync_request (
        .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_synced)
    );

    // track without delivering just after reset or while cleared, so a
    // side reset alone never delivers a stale message
    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            seen      <= 1'b0;
            prime     <= 2'd3;
            dst_valid <= 1'b0;
            dst_data  <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (prime != 2'd0)
                prime <= prime - 2'd1;
            if (dst_clear || prime != 2'd0) begin
                seen <= request_synced;
            end else if (request_synced != seen) begin
                seen      <= request_synced;
                dst_valid <= 1'b1;
                dst_data  <= hold;
            end
        end
    end

    pc_sync #(.WIDTH(1)) sync_acknowledge (
        .clk(src_clk), .rst(src_rst), .d(seen), .q(acknowledge_synced)
    );

endmodule
