// USB FIFO bridge model, synchronous 245 mode
`timescale 1ns/1ps

module usb_host #(
    parameter integer QUEUE = 4096
) (
    output reg        clkout,
    inout  wire [7:0] d,
    output reg        rxf_n,
    output reg        txe_n,
    input  wire       rd_n,
    input  wire       wr_n,
    input  wire       oe_n,
    input  wire       siwu_n
);

    localparam real HALF_PERIOD = 8.333;
    localparam real T_CO = 5.0;
    localparam integer PRINT_LIMIT = 20;

    // bytes to the FPGA
    reg [7:0] out_queue [0:QUEUE-1];
    integer   out_wr;
    integer   out_rd;

    // bytes from the FPGA
    integer   bytes_in;
    integer   in_state;
    integer   in_needed;
    reg [7:0] in_bytes [0:7];
    integer   in_count;

    // parsed responses
    integer    responses;
    reg [7:0]  last_kind;
    reg [7:0]  last_status;
    reg [31:0] last_data;
    integer    trace_packets;
    integer    trace_records;
    integer    trace_left;
    integer    protocol_errors;
    reg        txe_hold;
    integer    prints;

    reg [7:0] d_out;
    reg       d_oe;
    assign d = d_oe ? d_out : 8'hzz;

    initial begin
        clkout = 1'b0;
        rxf_n = 1'b1;
        txe_n = 1'b0;
        out_wr = 0;
        out_rd = 0;
        bytes_in = 0;
        in_state = 0;
        in_needed = 0;
        in_count = 0;
        responses = 0;
        last_kind = 8'h00;
        last_status = 8'h00;
        last_data = 32'h0;
        trace_packets = 0;
        trace_records = 0;
        trace_left = 0;
        protocol_errors = 0;
        txe_hold = 1'b0;
        prints = 0;
        d_out = 8'h00;
        d_oe = 1'b0;
    end

    always #(HALF_PERIOD) clkout = ~clkout;

    task report(input string text);
        begin
            protocol_errors = protocol_errors + 1;
            if (prints < PRINT_LIMIT)
                $display("%0.1f ns usb_host: ERROR %s", $realtime, text);
            prints = prints + 1;
        end
    endtask

    // Sample the strobes on the rising edge, answer tCO later
    reg [7:0] sampled;
    reg       took, gave;

    always @(posedge clkout) begin
        took = (rd_n === 1'b0 && oe_n === 1'b0 && rxf_n === 1'b0);
        gave = (wr_n === 1'b0 && txe_n === 1'b0);
        sampled = d;
        if (wr_n === 1'b0 && oe_n === 1'b0)
            report("WR# and OE# low together");
        if (took)
            out_rd = out_rd + 1;
        if (gave)
            receive(sampled);
        #(T_CO);
        rxf_n = (out_rd == out_wr);
        txe_n = txe_hold;
        d_oe = (oe_n === 1'b0);
        d_out = out_queue[out_rd % QUEUE];
    end

    // Parse responses and trace packets from the FPGA
    task receive(input [7:0] value);
        begin
            bytes_in = bytes_in + 1;
            case (in_state)
                0: begin
                    last_kind = value;
                    in_count = 0;
                    case (value)
                        8'h77: begin in_state = 1; in_needed = 1; end
                        8'h72: begin in_state = 1; in_needed = 5; end
                        8'h3F: begin in_state = 1; in_needed = 1; end
                        8'h74: in_state = 2;
                        default: report($sformatf("unexpected byte %h from the bridge", value));
                    endcase
                end
                1: begin
                    in_bytes[in_count] = value;
                    in_count = in_count + 1;
                    if (in_count == in_needed) begin
                        last_status = in_bytes[0];
                        last_data = {in_bytes[4], in_bytes[3], in_bytes[2], in_bytes[1]};
                        responses = responses + 1;
                        in_state = 0;
                    end
                end
                2: begin
                    if (value == 0 || value > 32)
                        report($sformatf("trace packet with %0d records", value));
                    trace_left = value * 16;
                    trace_records = trace_records + value;
                    trace_packets = trace_packets + 1;
                    in_state = (trace_left == 0) ? 0 : 3;
                end
                default: begin
                    trace_left = trace_left - 1;
                    if (trace_left == 0)
                        in_state = 0;
                end
            endcase
        end
    endtask

    task send_byte(input [7:0] value);
        begin
            wait (out_wr - out_rd < QUEUE);
            out_queue[out_wr % QUEUE] = value;
            out_wr = out_wr + 1;
        end
    endtask

    task wait_response(input integer count, input integer timeout_ns, output reg ok);
        real t0;
        begin
            t0 = $realtime;
            while (responses < count && $realtime - t0 < timeout_ns)
                @(posedge clkout);
            ok = (responses >= count);
        end
    endtask

    task write_register(input [15:0] address, input [31:0] value, output [7:0] status);
        integer count;
        reg ok;
        begin
            count = responses + 1;
            send_byte(8'h57);
            send_byte(address[7:0]);
            send_byte(address[15:8]);
            send_byte(value[7:0]);
            send_byte(value[15:8]);
            send_byte(value[23:16]);
            send_byte(value[31:24]);
            wait_response(count, 100000, ok);
            status = !ok ? 8'hFF : (last_kind != 8'h77) ? 8'hFE : last_status;
        end
    endtask

    task read_register(input [15:0] address, output [31:0] value, output [7:0] status);
        integer count;
        reg ok;
        begin
            count = responses + 1;
            send_byte(8'h52);
            send_byte(address[7:0]);
            send_byte(address[15:8]);
            wait_response(count, 100000, ok);
            status = !ok ? 8'hFF : (last_kind != 8'h72) ? 8'hFE : last_status;
            value = last_data;
        end
    endtask

endmodule
