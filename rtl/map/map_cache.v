// Forward map cache

`include "pocono_defs.vh"

module map_cache #(
    parameter CLEAR_ROWS = 1024
) (
    input             clk,
    input             rst,
    input             clear_maps,
    input             flush_req,
    output reg        flush_done,

    // buffer port
    input             map_req_valid,
    output            map_req_ready,
    input      [1:0]  map_req_op,
    input      [19:0] map_req_key,
    input      [31:0] map_req_data,
    output reg        map_rsp_valid,
    output reg [31:0] map_rsp_data,

    // SDRAM controller, map client
    input             sd_ready,
    output            sd_cmd_valid,
    input             sd_cmd_ready,
    output     [1:0]  sd_cmd_op,
    output     [22:0] sd_cmd_addr,
    output     [31:0] sd_cmd_data,
    input             sd_rsp_valid,
    input      [31:0] sd_rsp_data
);

    localparam OP_READ  = 2'd0;
    localparam OP_WRITE = 2'd1;
    localparam OP_ZERO  = 2'd2;

    localparam [22:0] REVERSE_BASE = 23'h08_0000;

    localparam S_SWEEP = 3'd0;
    localparam S_CLEAR = 3'd1;
    localparam S_IDLE  = 3'd2;
    localparam S_LOOK  = 3'd3;
    localparam S_MISS  = 3'd4;
    localparam S_WAIT  = 3'd5;
    localparam S_FLUSH = 3'd6;
    localparam S_CHECK = 3'd7;

    reg  [2:0]  state;
    reg  [11:0] index;
    reg  [13:0] clear_row;
    reg         swept;
    reg  [1:0]  op;
    reg  [18:0] key;
    reg  [21:0] data;

    // SDRAM command queue. Entries stay until answered, so that a reset of
    // the SDRAM domain alone is recovered by sending them again in order.
    reg  [4:0]  q_head, q_send, q_tail;
    reg  [15:0] q_wanted;
    reg         push;
    reg  [1:0]  push_op;
    reg  [22:0] push_addr;
    reg  [31:0] push_data;
    reg         push_wanted;
    wire [4:0]  q_used  = q_tail - q_head;
    wire        q_room2 = (q_used <= 5'd14);
    wire        q_room1 = (q_used <= 5'd15);
    wire [56:0] q_entry;

    pc_ram_lut #(.ADDR_W(4), .DATA_W(57)) command_queue (
        .wclk(clk), .we(push), .waddr(q_tail[3:0]), .wdata({push_op, push_addr, push_data}),
        .raddr(q_send[3:0]), .rdata(q_entry)
    );

    assign sd_cmd_valid = sd_ready && (q_send != q_tail);
    assign sd_cmd_op    = q_entry[56:55];
    assign sd_cmd_addr  = q_entry[54:32];
    assign sd_cmd_data  = q_entry[31:0];

    wire answer = sd_rsp_valid && q_wanted[q_head[3:0]];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            q_head   <= 5'd0;
            q_send   <= 5'd0;
            q_tail   <= 5'd0;
            q_wanted <= 16'd0;
        end else begin
            if (push) begin
                q_tail                <= q_tail + 5'd1;
                q_wanted[q_tail[3:0]] <= push_wanted;
            end
            if (sd_rsp_valid)
                q_head <= q_head + 5'd1;
            if (!sd_ready)
                q_send <= q_head;
            else if (sd_cmd_valid && sd_cmd_ready)
                q_send <= q_send + 5'd1;
        end
    end

    // Cache lines: valid, dirty, tag and entry bits 31:10
    reg         ram_we;
    reg  [11:0] ram_waddr;
    reg  [30:0] ram_wdata;
    reg         ram_re;
    reg  [11:0] ram_raddr;
    wire [30:0] line;

    pc_ram_2p #(.ADDR_W(12), .DATA_W(31), .BE_W(1)) lines (
        .wclk(clk), .we(ram_we), .wbe(1'b1), .waddr(ram_waddr), .wdata(ram_wdata),
        .rclk(clk), .re(ram_re), .raddr(ram_raddr), .rdata(line)
    );

    wire        line_valid = line[30];
    wire        line_dirty = line[29];
    wire [6:0]  line_tag   = line[28:22];
    wire [21:0] line_entry = line[21:0];
    wire        hit        = line_valid && (line_tag == key[18:12]);

    assign map_req_ready = (state == S_IDLE) && !flush_req && q_room2;
    wire accept = map_req_valid && map_req_ready;

    // Serve one request at a time
    always @(*) begin
        push        = 1'b0;
        push_op     = OP_READ;
        push_addr   = 23'd0;
        push_data   = 32'd0;
        push_wanted = 1'b0;
        ram_we      = 1'b0;
        ram_waddr   = index;
        ram_wdata   = 31'd0;
        ram_re      = 1'b0;
        ram_raddr   = map_req_key[11:0];
        case (state)
            S_SWEEP:
                ram_we = 1'b1;
            S_CLEAR:
                if (q_room1) begin
                    push      = 1'b1;
                    push_op   = OP_ZERO;
                    push_addr = {clear_row, 9'd0};
                end
            S_IDLE:
                if (accept) begin
                    ram_re = 1'b1;
                    if (map_req_op == `PC_MOP_RWRITE || map_req_op == `PC_MOP_RREAD) begin
                        push        = 1'b1;
                        push_op     = (map_req_op == `PC_MOP_RWRITE) ? OP_WRITE : OP_READ;
                        push_addr   = REVERSE_BASE + {3'd0, map_req_key};
                        push_data   = map_req_data;
                        push_wanted = (map_req_op == `PC_MOP_RREAD);
                    end
                end
            S_LOOK: begin
                ram_waddr = key[11:0];
                if (hit) begin
                    ram_we    = (op == `PC_MOP_SWAP);
                    ram_wdata = {1'b1, 1'b1, key[18:12], data};
                end else if (line_valid && line_dirty) begin
                    push      = 1'b1;
                    push_op   = OP_WRITE;
                    push_addr = {4'd0, line_tag, key[11:0]};
                    push_data = {line_entry, 10'd0};
                end
            end
            S_MISS: begin
                push        = 1'b1;
                push_op     = OP_READ;
                push_addr   = {4'd0, key};
                push_wanted = 1'b1;
            end
            S_WAIT: begin
                ram_waddr = key[11:0];
                if (answer && op[1] == 1'b0) begin
                    ram_we    = 1'b1;
                    ram_wdata = (op == `PC_MOP_SWAP) ? {1'b1, 1'b1, key[18:12], data}
                                                     : {1'b1, 1'b0, key[18:12], sd_rsp_data[31:10]};
                end
            end
            S_FLUSH: begin
                ram_re    = 1'b1;
                ram_raddr = index;
            end
            S_CHECK:
                if (line_valid && line_dirty && q_room1) begin
                    push      = 1'b1;
                    push_op   = OP_WRITE;
                    push_addr = {4'd0, line_tag, index};
                    push_data = {line_entry, 10'd0};
                    ram_we    = 1'b1;
                    ram_wdata = {1'b1, 1'b0, line_tag, line_entry};
                end
            default: ;
        endcase
    end

    wire check_done = !(line_valid && line_dirty) || q_room1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_SWEEP;
            index         <= 12'd0;
            clear_row     <= 14'd0;
            swept         <= 1'b0;
            op            <= 2'd0;
            key           <= 19'd0;
            data          <= 22'd0;
            map_rsp_valid <= 1'b0;
            map_rsp_data  <= 32'd0;
            flush_done    <= 1'b0;
        end else begin
            map_rsp_valid <= 1'b0;
            if (!flush_req) begin
                swept      <= 1'b0;
                flush_done <= 1'b0;
            end

            case (state)
                S_SWEEP: begin
                    index <= index + 12'd1;
                    if (index == 12'hFFF)
                        state <= (clear_maps && CLEAR_ROWS != 0) ? S_CLEAR : S_IDLE;
                end
                S_CLEAR:
                    if (push) begin
                        clear_row <= clear_row + 14'd1;
                        if (clear_row == CLEAR_ROWS - 1)
                            state <= S_IDLE;
                    end
                S_IDLE:
                    if (accept) begin
                        op   <= map_req_op;
                        key  <= map_req_key[18:0];
                        data <= map_req_data[31:10];
                        case (map_req_op)
                            `PC_MOP_RWRITE: state <= S_IDLE;
                            `PC_MOP_RREAD:  state <= S_WAIT;
                            default:        state <= S_LOOK;
                        endcase
                    end else if (flush_req && !swept) begin
                        index <= 12'd0;
                        state <= S_FLUSH;
                    end
                S_LOOK:
                    if (hit) begin
                        map_rsp_valid <= 1'b1;
                        map_rsp_data  <= {line_entry, 10'd0};
                        state         <= S_IDLE;
                    end else
                        state <= S_MISS;
                S_MISS:
                    state <= S_WAIT;
                S_WAIT:
                    if (answer) begin
                        map_rsp_valid <= 1'b1;
                        map_rsp_data  <= op[1] ? sd_rsp_data : {sd_rsp_data[31:10], 10'd0};
                        state         <= S_IDLE;
                    end
                S_FLUSH:
                    state <= S_CHECK;
                S_CHECK:
                    if (check_done) begin
                        index <= index + 12'd1;
                        state <= S_FLUSH;
                        if (index == 12'hFFF) begin
                            state <= S_IDLE;
                            swept <= 1'b1;
                        end
                    end
                default: ;
            endcase

            // report the flush once every write-back is answered
            if (flush_req && swept && q_head == q_tail)
                flush_done <= 1'b1;
        end
    end

endmodule
