// Message crossing by toggle handshake, latest value wins

module link_mailbox #(
    parameter WIDTH = 16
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

    reg  [WIDTH-1:0] latest, hold;
    reg              pending, request;
    wire             acknowledge_synced;

    // launch the latest value once the previous one is acknowledged
    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            latest  <= {WIDTH{1'b0}};
            hold    <= {WIDTH{1'b0}};
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            if (src_send)
                latest <= src_data;
            if (request == acknowledge_synced && (pending || src_send)) begin
                hold    <= src_send ? src_data : latest;
                request <= ~request;
                pending <= 1'b0;
            end else if (src_send) begin
                pending <= 1'b1;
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
