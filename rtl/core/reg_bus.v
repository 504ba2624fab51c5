// Register bus

module reg_bus #(
    parameter LINES_PER_DIE  = 1,
    parameter ACCUMULATORS   = 6,
    parameter BLOCKS_LOG2    = 10,
    parameter PAGES_LOG2     = 6,
    parameter IDLE_INTERVAL  = 1100,
    parameter FLUSH_INTERVAL = 55000,
    parameter RESET_DELAY    = 256,
    parameter RESET_HOLD     = 16,
    parameter QUIET_CYCLES   = 16,
    parameter RESET_WAIT     = 1048575
) (
    input             clk,
    input             rst,
    input             pin_rst,

    // requests from the USB bridge
    input             reg_valid,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_done,
    output reg [7:0]  reg_status,
    output reg [31:0] reg_rdata,

    // unit status
    input             link_up,
    input             core_ready,
    input             flush_busy,
    input             buffer_idle,
    input             flash_ready,
    input             sdram_ready,
    input             link_training,
    input      [15:0] ack_number,
    input      [15:0] credit_limit,
    input      [15:0] response_next,
    input      [15:0] response_oldest,
    // bits 30:28 and 23:22 of the buffer status are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] status_counts,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [3:0]  erased_rows,

    // traffic seen at the core ports
    input             store_taken,
    input             load_taken,
    input             store_ack,
    input             rsp_taken,
    input             ingress_valid,
    input             flash_event,

    // controls
    output reg        flush_req,
    output reg        map_flush_req,
    input             map_flush_done,
    output            credit_hold,
    output reg        link_reset_req,
    output     [4:0]  domain_reset_req,
    output reg [31:0] idle_interval,
    output reg [31:0] flush_interval,
    output reg [3:0]  reclaim_low,

    // trace capture
    output reg [47:0] timestamp,
    output reg [2:0]  trace_ctrl,
    output reg [7:0]  trace_mask,
    output reg        trace_clear,
    output reg        counters_clear,
    output     [4:0]  counter_index,
    input      [31:0] counter_value,
    input             counter_hit,
    input      [31:0] trace_written,
    input      [31:0] trace_sent,
    input             trace_wrapped,
    output reg        domain_event,
    output reg [2:0]  domain_code
);

    localparam [31:0] ID_VALUE     = 32'h504F_4331;
    localparam [31:0] CONFIG_VALUE = {8'd0, PAGES_LOG2[3:0], BLOCKS_LOG2[3:0], ACCUMULATORS[7:0],
                                      LINES_PER_DIE[7:0]};

    localparam [7:0] ST_DONE  = 8'h00;
    localparam [7:0] ST_NOREG = 8'h02;

    // control bits
    localparam C_FLUSH       = 0;
    localparam C_CORE_RESET  = 1;
    localparam C_LINK_RESET  = 2;
    localparam C_FLASH_RESET = 3;
    localparam C_SDRAM_RESET = 4;
    localparam C_USB_RESET   = 5;
    localparam C_COUNTERS    = 8;
    localparam C_TRACE_CLEAR = 9;

    // Count core cycles since the core's reset
    always @(posedge clk or posedge rst) begin
        if (rst)
            timestamp <= 48'd0;
        else
            timestamp <= timestamp + 48'd1;
    end

    // Count requests in flight for the core reset sequence
    reg [5:0] stores_open, loads_open;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stores_open <= 6'd0;
            loads_open  <= 6'd0;
        end else begin
            if (store_taken != store_ack)
                stores_open <= stores_open + {{5{store_ack}}, 1'b1};
            if (load_taken != rsp_taken)
                loads_open  <= loads_open + {{5{rsp_taken}}, 1'b1};
        end
    end

    // Sequencer state, stepped further below
    reg  [2:0] seq_state;
    reg        reset_timeout;
    wire       core_reset_busy;

    // Decode the access
    wire        aligned   = (reg_addr[1:0] == 2'b00);
    wire [13:0] word      = reg_addr[15:2];
    wire        is_count  = (reg_addr[15:8] == 8'h00) && (reg_addr[7:6] == 2'b01 ||
                            (reg_addr[7:6] == 2'b10 && reg_addr[5:4] != 2'b11));
    wire        wr        = reg_valid && reg_write && aligned;
    wire        is_control = (word == 14'h003);

    // Counters from 0x040 to 0x0AC are numbered 0 to 27
    assign counter_index = {reg_addr[7], reg_addr[5:2]};

    // Hold the writable registers
    reg [31:0] scratch;
    reg        inject_disable;
    reg [2:0]  inject_ops;
    reg [4:0]  inject_count;
    reg [2:0]  inject_channel;
    reg [15:0] timestamp_high;
    reg        lines_lost, fail_seen;
    reg        control_pulse;
    reg [9:0]  control_bits;
    reg [2:0]  flush_recent;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            idle_interval  <= IDLE_INTERVAL;
            flush_interval <= FLUSH_INTERVAL;
            reclaim_low    <= 4'd4;
            scratch        <= 32'd0;
            trace_ctrl     <= 3'd0;
            trace_mask     <= 8'hFE;
            inject_disable <= 1'b1;
            inject_ops     <= 3'd0;
            inject_count   <= 5'd0;
            inject_channel <= 3'd0;
            control_pulse  <= 1'b0;
            control_bits   <= 10'd0;
            flush_recent   <= 3'd0;
        end else begin
            control_pulse <= wr && is_control;
            control_bits  <= reg_wdata[9:0];
            // cover the cycles before the buffer raises its flush flag
            flush_recent  <= {flush_recent[1:0], control_pulse && control_bits[C_FLUSH]};
            if (wr) begin
                case (word)
                    14'h004: flush_interval <= reg_wdata;
                    14'h005: idle_interval  <= reg_wdata;
                    14'h006: reclaim_low    <= reg_wdata[3:0];
                    14'h007: scratch        <= reg_wdata;
                    14'h040: trace_ctrl     <= reg_wdata[2:0];
                    14'h041: trace_mask     <= reg_wdata[7:0];
                    14'h048: begin
                        inject_disable <= reg_wdata[31];
                        inject_ops     <= reg_wdata[2:0];
                        inject_count   <= reg_wdata[12:8];
                        inject_channel <= reg_wdata[18:16];
                    end
                    default: ;
                endcase
            end
        end
    end

    // Keep LINES_LOST from the buffer's failure flag until COUNTERS_CLEAR
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lines_lost <= 1'b0;
            fail_seen  <= 1'b0;
        end else begin
            fail_seen <= status_counts[31];
            if (status_counts[31] && !fail_seen)
                lines_lost <= 1'b1;
            else if (control_pulse && control_bits[C_COUNTERS])
                lines_lost <= 1'b0;
        end
    end

    // Decode the access into one select line per register, and register it
    localparam SEL_ID      = 0;
    localparam SEL_CONFIG  = 1;
    localparam SEL_STATUS  = 2;
    localparam SEL_FLUSH   = 3;
    localparam SEL_IDLE    = 4;
    localparam SEL_RECLAIM = 5;
    localparam SEL_SCRATCH = 6;
    localparam SEL_TS_LO   = 7;
    localparam SEL_TS_HI   = 8;
    localparam SEL_SLOTS   = 9;
    localparam SEL_ACCUMS  = 10;
    localparam SEL_LINK    = 11;
    localparam SEL_RESP    = 12;
    localparam SEL_TCTRL   = 13;
    localparam SEL_TMASK   = 14;
    localparam SEL_WRITTEN = 15;
    localparam SEL_SENT    = 16;
    localparam SEL_INJECT  = 17;
    localparam SEL_COUNT   = 18;
    localparam SEL_ERASED  = 19;
    localparam NS          = 20;

    reg [NS-1:0] decode;
    reg          known;

    always @(*) begin
        decode = {NS{1'b0}};
        known  = 1'b1;
        case (word)
            14'h000: decode[SEL_ID]      = 1'b1;
            14'h001: decode[SEL_CONFIG]  = 1'b1;
            14'h002: decode[SEL_STATUS]  = 1'b1;
            14'h003: ;
            14'h004: decode[SEL_FLUSH]   = 1'b1;
            14'h005: decode[SEL_IDLE]    = 1'b1;
            14'h006: decode[SEL_RECLAIM] = 1'b1;
            14'h007: decode[SEL_SCRATCH] = 1'b1;
            14'h008: decode[SEL_TS_LO]   = 1'b1;
            14'h009: decode[SEL_TS_HI]   = 1'b1;
            14'h030: decode[SEL_SLOTS]   = 1'b1;
            14'h031: decode[SEL_ACCUMS]  = 1'b1;
            14'h032: decode[SEL_ERASED]  = 1'b1;
            14'h033: decode[SEL_LINK]    = 1'b1;
            14'h034: decode[SEL_RESP]    = 1'b1;
            14'h040: decode[SEL_TCTRL]   = 1'b1;
            14'h041: decode[SEL_TMASK]   = 1'b1;
            14'h042: decode[SEL_WRITTEN] = 1'b1;
            14'h043: decode[SEL_SENT]    = 1'b1;
            14'h048: decode[SEL_INJECT]  = 1'b1;
            default: begin
                decode[SEL_COUNT] = is_count;
                known           = is_count;
            end
        endcase
        if (!aligned || reg_addr[15:9] != 7'd0) begin
            decode = {NS{1'b0}};
            known  = 1'b0;
        end
    end

    // Answer in the second cycle after the request, or for a counter once the
    // counter scan has reached it (at most 28 cycles)
    reg          asked, selected;
    reg [NS-1:0] select;
    reg [31:0]   counter_q;
    wire         pending_access = reg_valid || asked;
    wire         counter_wait   = !reg_write && aligned && is_count && !counter_hit;
    wire         answer         = pending_access && !counter_wait;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            asked      <= 1'b0;
            selected   <= 1'b0;
            select     <= {NS{1'b0}};
            counter_q  <= 32'd0;
            reg_status <= ST_DONE;
        end else begin
            asked    <= pending_access && !answer;
            selected <= answer;
            if (answer) begin
                select     <= reg_write ? {NS{1'b0}} : decode;
                counter_q  <= counter_value;
                reg_status <= known ? ST_DONE : ST_NOREG;
            end
        end
    end

    // OR the selected register into the read data
    wire [31:0] status_word = {22'd0, reset_timeout, link_training, lines_lost, trace_wrapped, sdram_ready, flash_ready,
                               flush_busy || flush_recent != 3'd0, core_reset_busy, core_ready, link_up};
    wire [31:0] slots_word  = {10'd0, status_counts[21:16], status_counts[15:8], status_counts[7:0]};
    wire [31:0] inject_word = {inject_disable, 12'd0, inject_channel, 3'd0, inject_count, 5'd0,
                               inject_disable ? 3'd0 : inject_ops};

    wire [32*NS-1:0] sources = {
        {14'd0, erased_rows[3:2], 14'd0, erased_rows[1:0]}, counter_q, inject_word, trace_sent, trace_written, {24'd0, trace_mask}, {29'd0, trace_ctrl},
        {response_oldest, response_next}, {credit_limit, ack_number}, {28'd0, status_counts[27:24]},
        slots_word, {16'd0, timestamp_high}, timestamp[31:0], scratch, {28'd0, reclaim_low},
        idle_interval, flush_interval, status_word, CONFIG_VALUE, ID_VALUE
    };

    reg [31:0] read_word;
    integer    r;
    always @(*) begin
        read_word = 32'd0;
        for (r = 0; r < NS; r = r + 1)
            read_word = read_word | (sources[32*r +: 32] & {32{select[r]}});
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_done       <= 1'b0;
            reg_rdata      <= 32'd0;
            timestamp_high <= 16'd0;
        end else begin
            reg_done <= selected;
            if (selected)
                reg_rdata <= read_word;
            if (select[SEL_TS_LO])
                timestamp_high <= timestamp[47:32];
        end
    end

    // Pulse the simple controls
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            counters_clear <= 1'b0;
            trace_clear    <= 1'b0;
            link_reset_req <= 1'b0;
        end else begin
            counters_clear <= control_pulse && control_bits[C_COUNTERS];
            trace_clear    <= control_pulse && control_bits[C_TRACE_CLEAR];
            link_reset_req <= control_pulse && control_bits[C_LINK_RESET];
        end
    end

    // Sequence a core reset by register: wait for the answer to leave, hold
    // credits, drain requests, flush the buffer, write the map cache back, and
    // let the last erase end
    localparam R_IDLE  = 3'd0;
    localparam R_DELAY = 3'd1;
    localparam R_QUIET = 3'd2;
    localparam R_FLUSH = 3'd3;
    localparam R_DRAIN = 3'd4;
    localparam R_MAP   = 3'd5;
    localparam R_ERASE = 3'd6;
    localparam R_GO    = 3'd7;

    reg  [8:0] seq_timer;
    reg  [19:0] seq_wait;
    reg  [2:0] seq_last;
    reg        core_go;
    wire       drained = !flush_busy && buffer_idle;
    wire       quiet   = !ingress_valid && stores_open == 6'd0 && loads_open == 6'd0;
    wire       progress = flash_event || store_ack || rsp_taken || seq_last != seq_state;

    assign core_reset_busy = (seq_state != R_IDLE);
    assign credit_hold     = (seq_state != R_IDLE && seq_state != R_DELAY);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            seq_state     <= R_IDLE;
            seq_timer     <= 9'd0;
            seq_wait      <= 20'd0;
            seq_last      <= R_IDLE;
            reset_timeout <= 1'b0;
            core_go       <= 1'b0;
            flush_req     <= 1'b0;
            map_flush_req <= 1'b0;
        end else begin
            flush_req <= control_pulse && control_bits[C_FLUSH];
            core_go   <= 1'b0;

            // Time the waits from the quiet wait to the reset, again from each
            // step of progress, because a drain of fills from flash with bit
            // errors can take several times the time-out and still move.
            seq_last <= seq_state;
            if (seq_state == R_IDLE || seq_state == R_DELAY || progress)
                seq_wait <= 20'd0;
            else
                seq_wait <= seq_wait + 20'd1;

            case (seq_state)
                R_IDLE:
                    if (control_pulse && control_bits[C_CORE_RESET]) begin
                        seq_state     <= R_DELAY;
                        seq_timer     <= 9'd0;
                        reset_timeout <= 1'b0;
                    end
                R_DELAY: begin
                    seq_timer <= seq_timer + 9'd1;
                    if (seq_timer == RESET_DELAY - 1) begin
                        seq_state <= R_QUIET;
                        seq_timer <= 9'd0;
                    end
                end
                R_QUIET:
                    if (!quiet)
                        seq_timer <= 9'd0;
                    else if (seq_timer == QUIET_CYCLES - 1) begin
                        seq_state <= R_FLUSH;
                        seq_timer <= 9'd0;
                    end else
                        seq_timer <= seq_timer + 9'd1;
                R_FLUSH: begin
                    flush_req <= (seq_timer == 9'd0);
                    seq_timer <= seq_timer + 9'd1;
                    if (seq_timer == 9'd7)
                        seq_state <= R_DRAIN;
                end
                R_DRAIN:
                    if (drained)
                        seq_state <= R_MAP;
                R_MAP: begin
                    map_flush_req <= 1'b1;
                    if (map_flush_req && map_flush_done) begin
                        seq_state <= R_ERASE;
                        seq_timer <= 9'd0;
                    end
                end

                // The buffer counts as idle only with no erase in flight. An
                // erase can start during the write-back, so the check is repeated
                // right before the reset.
                R_ERASE:
                    if (!drained)
                        seq_timer <= 9'd0;
                    else if (seq_timer == QUIET_CYCLES - 1)
                        seq_state <= R_GO;
                    else
                        seq_timer <= seq_timer + 9'd1;
                default:
                    core_go <= 1'b1;
            endcase

            // A sequence without progress for the time-out ends without a reset,
            // so credits return and the host can write CORE_RESET again.
            if (seq_state != R_IDLE && seq_state != R_DELAY && seq_state != R_GO &&
                seq_wait == RESET_WAIT[19:0]) begin
                seq_state     <= R_IDLE;
                map_flush_req <= 1'b0;
                reset_timeout <= 1'b1;
            end
        end
    end

    // Report each domain reset to the trace
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            domain_event <= 1'b0;
            domain_code  <= 3'd0;
        end else begin
            domain_event <= 1'b0;
            if (seq_state == R_IDLE && control_pulse && control_bits[C_CORE_RESET]) begin
                domain_event <= 1'b1;
                domain_code  <= 3'd0;
            end else if (control_pulse && |control_bits[C_USB_RESET:C_LINK_RESET]) begin
                domain_event <= 1'b1;
                domain_code  <= control_bits[C_LINK_RESET]  ? 3'd2 :
                                control_bits[C_FLASH_RESET] ? 3'd3 :
                                control_bits[C_SDRAM_RESET] ? 3'd4 : 3'd5;
            end
        end
    end

    // Stretch the domain reset requests. These counters are cleared only by a
    // pin reset, because a core reset request resets the rest of this block.
    reg [4:0] core_hold, flash_hold, sdram_hold, usb_hold;
    reg [8:0] usb_delay;
    reg       usb_pending;

    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            core_hold   <= 5'd0;
            flash_hold  <= 5'd0;
            sdram_hold  <= 5'd0;
            usb_hold    <= 5'd0;
            usb_delay   <= 9'd0;
            usb_pending <= 1'b0;
        end else begin
            core_hold  <= core_go ? RESET_HOLD[4:0] : core_hold - {4'd0, core_hold != 5'd0};
            flash_hold <= (control_pulse && control_bits[C_FLASH_RESET]) ? RESET_HOLD[4:0]
                          : flash_hold - {4'd0, flash_hold != 5'd0};
            sdram_hold <= (control_pulse && control_bits[C_SDRAM_RESET]) ? RESET_HOLD[4:0]
                          : sdram_hold - {4'd0, sdram_hold != 5'd0};

            // let the answer to the write leave the bridge before its reset
            usb_hold <= usb_hold - {4'd0, usb_hold != 5'd0};
            if (control_pulse && control_bits[C_USB_RESET]) begin
                usb_pending <= 1'b1;
                usb_delay   <= 9'd0;
            end else if (usb_pending) begin
                usb_delay <= usb_delay + 9'd1;
                if (usb_delay == RESET_DELAY - 1) begin
                    usb_pending <= 1'b0;
                    usb_hold    <= RESET_HOLD[4:0];
                end
            end
        end
    end

    // bit 3 (link TX) is reset through the host link's own request
    assign domain_reset_req = {usb_hold != 5'd0, 1'b0, sdram_hold != 5'd0, flash_hold != 5'd0,
                               core_hold != 5'd0};

endmodule
