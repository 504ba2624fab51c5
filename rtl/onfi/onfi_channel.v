// ONFI channel with BCH codec

`include "pocono_defs.vh"

module onfi_channel #(
    parameter CHIEN_LANES   = 1,
    parameter CAPTURE_DELAY = 3,
    parameter POR_WAIT      = 12500
) (
    input          core_clk,
    input          core_rst,
    input          flash_clk,
    input          flash_rst,

    input          cmd_valid,
    output         cmd_ready,
    input  [2:0]   cmd_op,
    input          cmd_ce,
    input  [9:0]   cmd_block,
    input  [5:0]   cmd_page,
    input  [2:0]   cmd_sector,
    input          cmd_cache,
    input          cmd_pad,
    input  [63:0]  cmd_spare,
    input  [5:0]   cmd_id,

    input          wdata_valid,
    output         wdata_ready,
    input  [127:0] wdata,

    output         rdata_valid,
    input          rdata_ready,
    output [127:0] rdata,
    output [5:0]   rdata_id,
    output         rdata_last,
    output         rdata_bad,
    output         rdata_cut,

    output reg     evt_valid,
    input          evt_ready,
    output reg     evt_kind,
    output reg [5:0] evt_id,
    output reg [7:0] evt_status,

    output         chan_ready,

    output [7:0]   pad_dq_out,
    output         pad_dq_oe,
    input  [7:0]   pad_dq_in,
    output         pad_cle,
    output         pad_ale,
    output         pad_we_pulse,
    output         pad_re_pulse,
    output         pad_wp_n,
    output [1:0]   pad_ce_n,
    input  [1:0]   pad_rb_n
);

    localparam CMD_W = 94;

    // FIFO levels are not needed, and the flash-side reset is also sampled
    // as data by the core side.
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_off SYNCASYNCNET */

    // ------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------

    // The flash side restarts on either reset. The core side keeps its
    // bookkeeping through a flash reset and only resets its bridge halves.
    wire flash_side_rst, down_next;
    reg  flash_down;

    // Keep stops Yosys from merging the eight channels' copies, which would
    // leave one register driving every channel's bridge reset across the die.
    pc_reset_sync reset_flash_side (.clk(flash_clk), .arst(flash_rst || core_rst), .rst(flash_side_rst));
    pc_sync #(.WIDTH(1)) sync_down (.clk(core_clk), .rst(core_rst), .d(flash_side_rst), .q(down_next));

    // Take the flash reset a cycle after the synchronizer, so that the
    // registered readies below see its next value.
    (* keep *)
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            flash_down <= 1'b0;
        else
            flash_down <= down_next;

    wire core_bridge_rst = core_rst || flash_down;

    // ------------------------------------------------------------------
    // bridges
    // ------------------------------------------------------------------

    wire              cmdq_valid, cmdq_next_valid, cmdq_skip, cmdq_pop;
    wire [4:0]        cmdq_level;
    wire [CMD_W-1:0]  cmdq_word;
    reg               cmd_ready_here, wdata_ready_here;
    wire              cmd_accept = cmd_valid && cmd_ready_here;

    onfi_cmd_queue #(.DATA_W(CMD_W)) cmd_fifo (
        .wclk(core_clk), .wrst(core_bridge_rst), .wr_en(cmd_accept),
        .wr_data({cmd_op[1:0], cmd_ce, cmd_block, cmd_page, cmd_sector, cmd_cache, cmd_pad, cmd_spare, cmd_id}),
        .wr_full(), .wr_level(cmdq_level),
        .rclk(flash_clk), .rrst(flash_side_rst), .rd_skip(cmdq_skip), .rd_pop(cmdq_pop), .rd_data(cmdq_word),
        .rd_valid(cmdq_valid), .rd_next_valid(cmdq_next_valid)
    );

    wire        wdq_full, wdq_push, wdq_valid, wdq_pop;
    wire [4:0]  wdq_level;
    wire [31:0] wdq_word_in, wdq_word;

    pc_async_fifo #(.ADDR_W(4), .DATA_W(32), .BLOCK(0)) wdata_fifo (
        .wclk(core_clk), .wrst(core_bridge_rst), .wr_en(wdq_push), .wr_data(wdq_word_in),
        .wr_full(wdq_full), .wr_level(wdq_level),
        .rclk(flash_clk), .rrst(flash_side_rst), .rd_en(wdq_pop), .rd_data(wdq_word),
        .rd_valid(wdq_valid), .rd_level()
    );

    wire        rdq_full, rdq_push, rdq_valid, rdq_pop;
    wire [31:0] rdq_word_in;
    wire [32:0] rdq_word;
    wire        rdq_bad_in;

    // Each read word carries the decoder's verdict on its sector, which is
    // known before the first word leaves, so a fill can drop an uncorrectable
    // sector before its event arrives.
    pc_async_fifo #(.ADDR_W(4), .DATA_W(33), .BLOCK(0)) rdata_fifo (
        .wclk(flash_clk), .wrst(flash_side_rst), .wr_en(rdq_push), .wr_data({rdq_bad_in, rdq_word_in}),
        .wr_full(rdq_full), .wr_level(),
        .rclk(core_clk), .rrst(core_bridge_rst), .rd_en(rdq_pop), .rd_data(rdq_word),
        .rd_valid(rdq_valid), .rd_level()
    );

    wire        evq_full, evq_push, evq_valid, evq_pop;
    wire [15:0] evq_word_in, evq_word;

    pc_async_fifo #(.ADDR_W(4), .DATA_W(16), .BLOCK(0)) evt_fifo (
        .wclk(flash_clk), .wrst(flash_side_rst), .wr_en(evq_push), .wr_data(evq_word_in),
        .wr_full(evq_full), .wr_level(),
        .rclk(core_clk), .rrst(core_bridge_rst), .rd_en(evq_pop), .rd_data(evq_word),
        .rd_valid(evq_valid), .rd_level()
    );

    wire flash_ready, flash_ffh_done, dies_reset_q;
    wire core_ready_sync, ffh_done_sync, need_ffh;

    pc_sync #(.WIDTH(2)) sync_to_core (
        .clk(core_clk), .rst(core_bridge_rst), .d({flash_ready, flash_ffh_done}), .q({core_ready_sync, ffh_done_sync})
    );
    pc_sync #(.WIDTH(1)) sync_to_flash (.clk(flash_clk), .rst(flash_side_rst), .d(!dies_reset_q), .q(need_ffh));

    // ------------------------------------------------------------------
    // flash side
    // ------------------------------------------------------------------

    wire [1:0]  fq_op;
    wire        fq_ce, fq_cache, fq_pad;
    wire [9:0]  fq_block;
    wire [5:0]  fq_page, fq_id;
    wire [2:0]  fq_sector;
    wire [63:0] fq_spare;

    assign {fq_op, fq_ce, fq_block, fq_page, fq_sector, fq_cache, fq_pad, fq_spare, fq_id} = cmdq_word;

    wire        enc_clear, enc_shift, enc_drain, enc_free;
    wire [7:0]  enc_byte, enc_parity;
    wire        rd_start, rd_valid, dec_busy;
    wire [5:0]  rd_id;
    wire [7:0]  rd_byte;
    wire        dec_evt_valid, dec_evt_ready;
    wire [5:0]  dec_evt_id;
    wire [7:0]  dec_evt_status;

    onfi_sequencer #(.CAPTURE_DELAY(CAPTURE_DELAY), .POR_WAIT(POR_WAIT)) sequencer (
        .clk(flash_clk), .rst(flash_side_rst),
        .cmd_valid(cmdq_valid), .cmd_next_valid(cmdq_next_valid), .cmd_skip(cmdq_skip), .cmd_op(fq_op), .cmd_ce(fq_ce), .cmd_block(fq_block), .cmd_page(fq_page),
        .cmd_sector(fq_sector), .cmd_cache(fq_cache), .cmd_pad(fq_pad), .cmd_spare(fq_spare), .cmd_id(fq_id),
        .cmd_pop(cmdq_pop),
        .wd_valid(wdq_valid), .wd_word(wdq_word), .wd_pop(wdq_pop),
        .evt_push(evq_push), .evt_word(evq_word_in), .evt_full(evq_full),
        .enc_clear(enc_clear), .enc_shift(enc_shift), .enc_drain(enc_drain), .enc_byte(enc_byte),
        .enc_parity(enc_parity), .enc_free(enc_free),
        .rd_start(rd_start), .rd_id(rd_id), .rd_valid(rd_valid), .rd_byte(rd_byte), .dec_busy(dec_busy),
        .dec_evt_valid(dec_evt_valid), .dec_evt_ready(dec_evt_ready), .dec_evt_id(dec_evt_id),
        .dec_evt_status(dec_evt_status),
        .need_ffh(need_ffh), .ffh_done(flash_ffh_done), .chan_ready(flash_ready),
        .io_ce_n(pad_ce_n), .io_cle(pad_cle), .io_ale(pad_ale), .io_we(pad_we_pulse), .io_re(pad_re_pulse),
        .io_dq_out(pad_dq_out), .io_dq_oe(pad_dq_oe), .io_dq_in(pad_dq_in), .io_rb_n(pad_rb_n)
    );

    onfi_bch #(.CHIEN_LANES(CHIEN_LANES)) codec (
        .clk(flash_clk), .rst(flash_side_rst),
        .enc_clear(enc_clear), .enc_shift(enc_shift), .enc_drain(enc_drain), .enc_byte(enc_byte),
        .enc_parity(enc_parity), .enc_free(enc_free),
        .rd_start(rd_start), .rd_id(rd_id), .rd_valid(rd_valid), .rd_byte(rd_byte), .dec_busy(dec_busy),
        .out_push(rdq_push), .out_word(rdq_word_in), .out_full(rdq_full),
        .evt_valid(dec_evt_valid), .evt_ready(dec_evt_ready), .evt_id(dec_evt_id), .evt_status(dec_evt_status)
    );
    assign rdq_bad_in = dec_evt_status[7];

    // WP# stays high, so a reset never protects a die under a queued program
    assign pad_wp_n = 1'b1;

    // ------------------------------------------------------------------
    // core side
    // ------------------------------------------------------------------

    localparam [1:0] M_INIT  = 2'd0,
                     M_RUN   = 2'd1,
                     M_READS = 2'd2,
                     M_SCAN  = 2'd3;

    localparam [1:0] T_IDLE    = 2'd0,
                     T_PROGRAM = 2'd1,
                     T_WAIT    = 2'd2;

    reg  [1:0]  mode;
    reg  [5:0]  scan;
    reg         down_seen;
    reg         dies_reset;
    reg         discard;
    reg  [13:0] owed;
    reg  [1:0]  word_index;
    reg  [1:0]  fill_index;
    reg  [5:0]  beat;
    reg         beat_valid;
    reg         beat_bad;
    reg         beat_cut;
    reg         sector_done;
    reg  [127:0] beat_data;

    assign dies_reset_q = dies_reset;

    // ids of reads in flight, oldest first
    wire       rid_empty;
    wire [4:0] rid_level;
    wire [5:0] rid_head;
    wire       rid_push = cmd_accept && (cmd_op == `PC_OP_READ);
    wire       rid_pop;

    pc_sync_fifo #(.ADDR_W(4), .DATA_W(6)) read_ids (
        .clk(core_clk), .rst(core_rst), .wr_en(rid_push), .wr_data(cmd_id), .full(),
        .rd_en(rid_pop), .rd_data(rid_head), .empty(rid_empty), .level(rid_level)
    );

    // program and erase ids without their last event
    reg        table_we;
    reg  [5:0] table_waddr;
    reg  [1:0] table_wdata;
    wire [1:0] table_q;

    pc_ram_lut #(.ADDR_W(6), .DATA_W(2)) id_table (
        .wclk(core_clk), .we(table_we), .waddr(table_waddr), .wdata(table_wdata),
        .raddr(scan), .rdata(table_q)
    );

    // write data, one 32-bit word a cycle, the beat taken with its last word
    // and only while the ready is set
    wire wdata_take = wdata_valid && (owed != 14'd0) && !flash_down;
    assign wdq_push    = wdata_take && !discard && (mode == M_RUN) && !wdq_full &&
                         (word_index != 2'd3 || wdata_ready_here);
    assign wdq_word_in = wdata[32*word_index +: 32];
    wire   beat_taken  = wdata_valid && wdata_ready_here;
    wire   owes_more   = cmd_accept && (cmd_op == `PC_OP_PROGRAM) && !cmd_pad;
    wire [13:0] owed_step = owes_more ? (beat_taken ? 14'd511 : 14'd512) : {14{beat_taken}};

    // next state of the terms of the readies
    wire       down_edge    = flash_down && !down_seen && (mode != M_INIT);
    wire       discard_next = down_edge ? (owed != 14'd0) :
                              discard && !(owed == 14'd0 || (owed == 14'd1 && beat_taken));
    wire [13:0] owed_next   = owed + owed_step;
    wire [1:0] word_next    = word_index + {1'b0, wdq_push};
    wire       run_next     = (mode == M_RUN) && !flash_down && !down_next && core_ready_sync;

    // Set the readies two cycles ahead of their use. Each is registered here
    // and once more in the buffer-side stage, which clears it when the flash
    // reset rises in between, so a ready never meets a flash reset at the
    // port. A FIFO level does not yet count the pushes of this cycle and the
    // next, so a ready needs room for three entries. The flash side sets the
    // rate, so the entries given up cost no throughput.
    reg  cmd_ready_early, wdata_ready_early, chan_ready_early;

    // The beat is taken with its last word. That word is known to come in
    // two cycles if it waits now for a ready not yet given, or if the third
    // word is pushed next cycle: the beat stays valid until it is taken and
    // room for three words covers the FIFO.
    wire last_word_due  = (word_next == 2'd3) ? !wdata_ready_early : (word_next == 2'd2);
    wire discard_stays  = (owed_next[13:1] != 13'd0) || (owed_next[0] && !wdata_ready_early);

    // The level and owed limits are written as logic, because a compare
    // against a constant would each take a carry chain. Bit 0 does not
    // decide a level of at most 13.
    /* verilator lint_off UNUSEDSIGNAL */
    function room_for_three(input [4:0] level);
        room_for_three = !level[4] && !(&level[3:1]);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // owed stays below 16384 - 512 with two more programs taken
    // (owed[13:9] below 29 with a program taken now, else below 30)
    wire owed_near_limit = &owed[13:11];

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            cmd_ready_early   <= 1'b0;
            wdata_ready_early <= 1'b0;
            chan_ready_early  <= 1'b0;
        end else begin
            cmd_ready_early   <= run_next && room_for_three(cmdq_level) && room_for_three(rid_level) && !discard_next &&
                                 !(owed_near_limit && (owed[10] || (owes_more && owed[9])));
            wdata_ready_early <= !down_next &&
                                 (discard_next ? discard_stays :
                                                 (mode == M_RUN) && !flash_down && room_for_three(wdq_level) && last_word_due);
            chan_ready_early  <= run_next;
        end
    end

    // The buffer's copy is placed beside its command choice. The channel
    // takes commands and beats on its own copy, so that its bookkeeping does
    // not wait for a ready from across the die.
    onfi_ready_stage buffer_side (
        .clk(core_clk), .rst(core_rst), .flash_down_next(down_next),
        .early({cmd_ready_early, wdata_ready_early, chan_ready_early}),
        .ready({cmd_ready, wdata_ready, chan_ready})
    );

    (* keep *)
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            {cmd_ready_here, wdata_ready_here} <= 2'b00;
        else
            {cmd_ready_here, wdata_ready_here} <= {cmd_ready_early, wdata_ready_early} & {2{!down_next}};

    // read data: four words a beat, a sector held until its event is taken
    wire   fill_ok = !beat_valid && !sector_done && (mode == M_RUN);
    assign rdq_pop = rdq_valid && fill_ok;

    assign rdata_valid = beat_valid;
    assign rdata       = beat_data;
    assign rdata_id    = rid_head;
    assign rdata_last  = (beat == 6'd63);
    assign rdata_bad   = beat_bad;
    assign rdata_cut   = beat_cut;
    wire   beat_out    = rdata_valid && rdata_ready;

    // events: a read event waits for the last beat of its sector
    wire ev_read = evq_word[15];
    wire ev_kind = evq_word[14];
    wire [5:0] ev_id = evq_word[13:8];
    wire ev_ok   = evq_valid && !evt_valid && (mode == M_RUN) && (!ev_read || sector_done);

    assign evq_pop = ev_ok && !cmd_accept;
    assign rid_pop = (evq_pop && ev_read) || ((mode == M_READS) && sector_done && !evt_valid && !rid_empty);

    // table writes: commands, then events, then the scans
    always @(*) begin
        table_we    = 1'b0;
        table_waddr = scan;
        table_wdata = T_IDLE;
        if (mode == M_INIT) begin
            table_we = 1'b1;
        end else if (mode == M_SCAN) begin
            table_we    = !evt_valid && (table_q != T_IDLE);
            table_wdata = (table_q == T_PROGRAM) ? T_WAIT : T_IDLE;
        end else if (cmd_accept) begin
            table_we    = (cmd_op != `PC_OP_READ);
            table_waddr = cmd_id;
            table_wdata = (cmd_op == `PC_OP_PROGRAM) ? T_PROGRAM : T_WAIT;
        end else if (evq_pop && !ev_read) begin
            table_we    = 1'b1;
            table_waddr = ev_id;
            table_wdata = ev_kind ? T_IDLE : T_WAIT;
        end
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            mode        <= M_INIT;
            scan        <= 6'd0;
            down_seen   <= 1'b0;
            dies_reset  <= 1'b0;
            discard     <= 1'b0;
            owed        <= 14'd0;
            word_index  <= 2'd0;
            fill_index  <= 2'd0;
            beat        <= 6'd0;
            beat_valid  <= 1'b0;
            beat_bad    <= 1'b0;
            beat_cut    <= 1'b0;
            sector_done <= 1'b0;
            evt_valid   <= 1'b0;
            evt_kind    <= 1'b0;
            evt_id      <= 6'd0;
            evt_status  <= 8'd0;
        end else begin
            if (ffh_done_sync)
                dies_reset <= 1'b1;

            // count beats owed for accepted programs
            owed <= owed_next;
            if (wdq_push)
                word_index <= {word_index[1] ^ word_index[0], ~word_index[0]};
            discard <= discard_next;

            // assemble a read beat
            if (rdq_pop) begin
                beat_bad   <= rdq_word[32];
                beat_cut   <= 1'b0;
                fill_index <= {fill_index[1] ^ fill_index[0], ~fill_index[0]};
                if (fill_index == 2'd3)
                    beat_valid <= 1'b1;
            end
            if (beat_out) begin
                beat_valid <= 1'b0;
                beat       <= beat + 6'd1;
                if (beat == 6'd63)
                    sector_done <= 1'b1;
            end

            // deliver an event from the flash side
            if (evt_valid && evt_ready)
                evt_valid <= 1'b0;
            if (evq_pop) begin
                evt_valid  <= 1'b1;
                evt_kind   <= ev_kind;
                evt_id     <= ev_id;
                evt_status <= evq_word[7:0];
                if (ev_read)
                    sector_done <= 1'b0;
            end

            case (mode)
                M_INIT: begin
                    scan <= scan + 6'd1;
                    if (scan == 6'd63)
                        mode <= M_RUN;
                end

                // Finish every read with zero beats and an uncorrectable event, each
                // marked cut, because the buffer cannot tell them from a failure by
                // chan_ready, which can return before they are taken.
                M_READS: begin
                    beat_bad <= 1'b1;
                    beat_cut <= 1'b1;
                    if (!sector_done && !rid_empty) begin
                        if (!beat_valid || beat_out)
                            beat_valid <= !(beat_out && beat == 6'd63);
                    end else if (sector_done && !evt_valid) begin
                        evt_valid   <= 1'b1;
                        evt_kind    <= `PC_EVT_OP_DONE;
                        evt_id      <= rid_head;
                        evt_status  <= `PC_EVT_CUT | 8'h80;
                        sector_done <= 1'b0;
                    end else if (rid_empty && !sector_done && !beat_valid) begin
                        scan <= 6'd0;
                        mode <= M_SCAN;
                    end
                end

                // programs and erases end failed and cut, a program with its transfer event first
                M_SCAN: begin
                    if (!evt_valid) begin
                        if (table_q != T_IDLE) begin
                            evt_valid  <= 1'b1;
                            evt_kind   <= (table_q == T_PROGRAM) ? `PC_EVT_XFER_DONE : `PC_EVT_OP_DONE;
                            evt_id     <= scan;
                            evt_status <= (table_q == T_PROGRAM) ? `PC_EVT_CUT : `PC_EVT_CUT | 8'h01;
                        end
                        if (table_q != T_PROGRAM) begin
                            scan <= scan + 6'd1;
                            if (scan == 6'd63)
                                mode <= M_RUN;
                        end
                    end
                end

                default: ;
            endcase

            // a flash reset lost the operations in flight: report them. The
            // table is cleared first after a core reset.
            down_seen <= flash_down;
            if (down_edge) begin
                mode       <= M_READS;
                word_index <= 2'd0;
                fill_index <= 2'd0;
            end
        end
    end

    // beat data: words in order, zeros while reads are finished after a reset
    always @(posedge core_clk) begin
        if ((mode == M_READS) && !beat_valid)
            beat_data <= 128'd0;
        else if (rdq_pop)
            case (fill_index)
                2'd0: beat_data[31:0]   <= rdq_word[31:0];
                2'd1: beat_data[63:32]  <= rdq_word[31:0];
                2'd2: beat_data[95:64]  <= rdq_word[31:0];
                default: beat_data[127:96] <= rdq_word[31:0];
            endcase
    end

endmodule
