// USB FIFO bridge, synchronous 245 mode

module usb_fifo (
    // usb_clk side
    input             clk,
    input             rst,
    input      [7:0]  d_in,
    output     [7:0]  d_out,
    output            d_oe,
    input             rxf_n,
    input             txe_n,
    output reg        rd_n,
    output reg        wr_n,
    output reg        oe_n,
    output            siwu_n,

    // trace packets on usb_clk, header bytes included
    input             trace_valid,
    output            trace_ready,
    input      [7:0]  trace_byte,
    input             trace_last,

    // register requests on core_clk
    input             core_clk,
    input             core_rst,
    output reg        reg_valid,
    output reg        reg_write,
    output reg [15:0] reg_addr,
    output reg [31:0] reg_wdata,
    input             reg_done,
    input      [7:0]  reg_status,
    input      [31:0] reg_rdata
);

    localparam CMD_WRITE = 8'h57;
    localparam CMD_READ  = 8'h52;

    assign siwu_n = 1'b1;

    // The receive queue's room is checked before every read, so its full flag stays open
    /* verilator lint_off PINCONNECTEMPTY */

    // Receive bytes into a small queue with room for the byte in flight
    wire       rx_empty;
    wire [7:0] rx_head;
    wire       rx_pop;
    wire [2:0] rx_level;
    wire       rx_take = !rd_n && !oe_n && !rxf_n;

    pc_sync_fifo #(.ADDR_W(2), .DATA_W(8)) rx_queue (
        .clk(clk), .rst(rst),
        .wr_en(rx_take), .wr_data(d_in), .full(),
        .rd_en(rx_pop), .rd_data(rx_head), .empty(rx_empty),
        .level(rx_level)
    );

    // Send bytes from a queue of responses and trace bytes
    wire       tx_empty, tx_full;
    wire       tx_push;
    wire [7:0] tx_byte;
    wire [4:0] tx_level;
    wire       tx_sent = !wr_n && !txe_n;

    pc_sync_fifo #(.ADDR_W(4), .DATA_W(8)) tx_queue (
        .clk(clk), .rst(rst),
        .wr_en(tx_push), .wr_data(tx_byte), .full(tx_full),
        .rd_en(tx_sent), .rd_data(d_out), .empty(tx_empty),
        .level(tx_level)
    );

    // Bus direction: read, write, or a turnaround cycle between them
    localparam B_IDLE  = 2'd0;
    localparam B_READ  = 2'd1;
    localparam B_WRITE = 2'd2;

    reg  [1:0] bus;
    wire       tx_more   = (tx_level > {4'd0, tx_sent});
    wire       rx_room   = (rx_level + {2'd0, rx_take} < 3'd2);

    assign d_oe = (bus == B_WRITE);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus  <= B_IDLE;
            rd_n <= 1'b1;
            oe_n <= 1'b1;
            wr_n <= 1'b1;
        end else begin
            case (bus)
                B_IDLE:
                    if (!tx_empty && !txe_n) begin
                        bus  <= B_WRITE;
                        wr_n <= 1'b0;
                    end else if (!rxf_n && rx_room) begin
                        bus  <= B_READ;
                        oe_n <= 1'b0;
                    end
                B_READ: begin
                    // hold OE# a cycle before RD#, and release both when full or empty
                    if (rxf_n || !rx_room || !tx_empty) begin
                        rd_n <= 1'b1;
                        oe_n <= 1'b1;
                        bus  <= B_IDLE;
                    end else
                        rd_n <= 1'b0;
                end
                default: begin
                    wr_n <= !tx_more;
                    if (!tx_more) begin
                        wr_n <= 1'b1;
                        bus  <= B_IDLE;
                    end
                end
            endcase
        end
    end

    // Parse commands and build responses
    localparam P_CMD   = 3'd0;
    localparam P_ARGS  = 3'd1;
    localparam P_ASK   = 3'd2;
    localparam P_WAIT  = 3'd3;
    localparam P_REPLY = 3'd4;
    localparam P_TRACE = 3'd5;

    reg  [2:0]  parse;
    reg  [2:0]  args_left;
    reg  [2:0]  arg_index;
    reg  [47:0] args;
    reg         is_write;
    reg  [47:0] reply;
    reg  [2:0]  reply_left;
    integer     byte_index;
    wire        core_busy;
    reg         core_side_up;
    wire        answered;
    wire [7:0]  answer_status;
    wire [31:0] answer_data;

    assign rx_pop      = !rx_empty && (parse == P_CMD || parse == P_ARGS);
    assign trace_ready = (parse == P_TRACE) && !tx_full;
    assign tx_push     = ((parse == P_REPLY) && !tx_full) || (trace_valid && trace_ready);
    assign tx_byte     = (parse == P_TRACE) ? trace_byte : reply[7:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            parse      <= P_CMD;
            args_left  <= 3'd0;
            arg_index  <= 3'd0;
            args       <= 48'd0;
            is_write   <= 1'b0;
            reply      <= 48'd0;
            reply_left <= 3'd0;
        end else begin
            case (parse)
                P_CMD:
                    if (rx_pop) begin
                        is_write  <= (rx_head == CMD_WRITE);
                        arg_index <= 3'd0;
                        if (rx_head == CMD_WRITE || rx_head == CMD_READ) begin
                            args_left <= (rx_head == CMD_WRITE) ? 3'd6 : 3'd2;
                            parse     <= P_ARGS;
                        end else begin
                            reply      <= {32'd0, rx_head, 8'h3F};
                            reply_left <= 3'd2;
                            parse      <= P_REPLY;
                        end
                    end else if (trace_valid && rxf_n)
                        // start a trace packet only while no command byte waits in the chip
                        parse <= P_TRACE;
                P_ARGS:
                    if (rx_pop) begin
                        for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1)
                            if (arg_index == byte_index[2:0])
                                args[8*byte_index +: 8] <= rx_head;
                        arg_index <= arg_index + 3'd1;
                        args_left <= args_left - 3'd1;
                        if (args_left == 3'd1)
                            parse <= P_ASK;
                    end
                P_ASK:
                    // a core in reset is answered BUSY without a request
                    if (core_busy) begin
                        reply      <= is_write ? {32'd0, 8'h01, 8'h77} : {32'd0, 8'h01, 8'h72};
                        reply_left <= is_write ? 3'd2 : 3'd6;
                        parse      <= P_REPLY;
                    end else
                        parse <= P_WAIT;
                P_WAIT:
                    if (core_busy) begin
                        reply      <= is_write ? {32'd0, 8'h01, 8'h77} : {32'd0, 8'h01, 8'h72};
                        reply_left <= is_write ? 3'd2 : 3'd6;
                        parse      <= P_REPLY;
                    end else if (answered) begin
                        reply      <= is_write ? {32'd0, answer_status, 8'h77}
                                               : {answer_data, answer_status, 8'h72};
                        reply_left <= is_write ? 3'd2 : 3'd6;
                        parse      <= P_REPLY;
                    end
                P_REPLY:
                    if (!tx_full) begin
                        reply      <= {8'd0, reply[47:8]};
                        reply_left <= reply_left - 3'd1;
                        if (reply_left == 3'd1)
                            parse <= P_CMD;
                    end
                P_TRACE:
                    if (trace_valid && trace_ready && trace_last)
                        parse <= P_CMD;
                default:
                    parse <= P_CMD;
            endcase
        end
    end

    // Carry a request to core_clk and its answer back with toggle handshakes
    wire       usb_core_rst;
    reg        ask_toggle;
    wire       ask_seen;
    reg        ask_last;
    reg        answer_toggle;
    wire       answer_seen;
    reg        answer_last;
    reg  [7:0]  answer_status_q;
    reg  [31:0] answer_data_q;

    wire       core_up;

    pc_reset_sync core_reset_in_usb (.clk(clk), .arst(core_rst | rst), .rst(usb_core_rst));
    pc_sync #(.WIDTH(1)) core_up_sync (.clk(clk), .rst(usb_core_rst), .d(core_side_up), .q(core_up));
    assign core_busy = usb_core_rst || !core_up;

    // Both toggle ends restart from zero whenever either domain is reset
    always @(posedge clk or posedge usb_core_rst) begin
        if (usb_core_rst) begin
            ask_toggle  <= 1'b0;
            answer_last <= 1'b0;
        end else begin
            if (parse == P_ASK && !core_busy)
                ask_toggle <= !ask_toggle;
            answer_last <= answer_seen;
        end
    end

    pc_sync #(.WIDTH(1)) answer_sync (.clk(clk), .rst(usb_core_rst), .d(answer_toggle), .q(answer_seen));
    assign answered      = (answer_seen != answer_last);
    assign answer_status = answer_status_q;
    assign answer_data   = answer_data_q;

    // core_clk side: the request fields are stable while the toggle crosses
    wire core_side_rst;
    pc_reset_sync usb_reset_in_core (.clk(core_clk), .arst(core_rst | rst), .rst(core_side_rst));
    pc_sync #(.WIDTH(1)) ask_sync (.clk(core_clk), .rst(core_side_rst), .d(ask_toggle), .q(ask_seen));

    reg waiting;

    always @(posedge core_clk or posedge core_side_rst) begin
        if (core_side_rst) begin
            ask_last        <= 1'b0;
            core_side_up    <= 1'b0;
            waiting         <= 1'b0;
            reg_valid       <= 1'b0;
            reg_write       <= 1'b0;
            reg_addr        <= 16'd0;
            reg_wdata       <= 32'd0;
            answer_toggle   <= 1'b0;
            answer_status_q <= 8'd0;
            answer_data_q   <= 32'd0;
        end else begin
            ask_last     <= ask_seen;
            core_side_up <= 1'b1;
            reg_valid    <= 1'b0;
            if (ask_seen != ask_last) begin
                reg_valid <= 1'b1;
                reg_write <= is_write;
                reg_addr  <= args[15:0];
                reg_wdata <= args[47:16];
                waiting   <= 1'b1;
            end
            if (waiting && reg_done) begin
                waiting         <= 1'b0;
                answer_status_q <= reg_status;
                answer_data_q   <= reg_rdata;
                answer_toggle   <= !answer_toggle;
            end
        end
    end

    /* verilator lint_on PINCONNECTEMPTY */

endmodule
