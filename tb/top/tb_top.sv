// Top-level testbench
`timescale 1ns/1ps

module tb_top;

    parameter integer BLOCKS        = 1024;
    parameter integer PAGES         = 64;
    parameter integer LINES_PER_DIE = 1;
    parameter integer POOL_PAGES    = 512;
    parameter integer T_R_NS        = 25000;
    parameter integer T_PROG_NS     = 200000;
    parameter integer T_BERS_NS     = 2000000;
    parameter integer MAX_EXPECT = 65536;
    parameter integer MAX_CHUNKS = 262144;

    // ------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------
    reg osc_25m = 1'b0;
    reg rst_n = 1'b0;

    always #20.0 osc_25m = ~osc_25m;

    wire [1:0]  led;
    wire        rx_clk, tx_clk;
    wire [7:0]  rx_data, tx_data;
    wire [63:0] onfi_dq;
    wire [7:0]  onfi_cle, onfi_ale, onfi_we_n, onfi_re_n, onfi_wp_n, onfi_dqs;
    wire [15:0] onfi_ce_n, onfi_rb_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [11:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [7:0]  usb_d;

    // A case's "# param" lines reach the device as TB_DUT_PARAMS, for example .BLOCKS(8),.PAGES(2)
`ifdef TB_DUT_PARAMS
    pocono_top #(`TB_DUT_PARAMS) dut (
`else
    pocono_top dut (
`endif
        .osc_25m(osc_25m), .rst_n(rst_n), .led(led),
        .rx_clk(rx_clk), .rx_data(rx_data), .tx_clk(tx_clk), .tx_data(tx_data),
        .onfi_dq(onfi_dq), .onfi_cle(onfi_cle), .onfi_ale(onfi_ale), .onfi_we_n(onfi_we_n),
        .onfi_re_n(onfi_re_n), .onfi_wp_n(onfi_wp_n), .onfi_dqs(onfi_dqs),
        .onfi_ce_n(onfi_ce_n), .onfi_rb_n(onfi_rb_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .usb_clkout(usb_clkout), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
    );

    // +wire_ns=N: the host partner takes the device's frames as if N ns of wire lay each way
    integer wire_ns = 0;
    initial if ($value$plusargs("wire_ns=%d", wire_ns)) $display("[tb] link wire delay %0d ns each way", wire_ns);

    host_partner host (
        .tx_clk(rx_clk), .tx_data(rx_data), .rx_clk(tx_clk), .rx_data(tx_data)
    );

    sdram_model sdram (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm), .dq(sdram_dq)
    );

    usb_host usb (
        .clkout(usb_clkout), .d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
        .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
    );

    // 16 dies, die d on channel d[2:0] and chip enable d[3]
    reg     [15:0] fail_request = 16'h0;
    reg     [15:0] error_request = 16'h0;
    reg            collect = 1'b0;
    integer        fail_requests [0:15];
    integer        error_requests [0:15];
    integer        fail_block [0:15];
    integer        fail_page  [0:15];
    integer        error_bits [0:15];
    localparam integer ERROR_QUEUE = 8;
    integer        error_queue [0:16*ERROR_QUEUE-1];
    integer        error_taken [0:15];
    integer        read_errors_everywhere = 0;
    // time of the last acknowledgement, which the case's closing line reports
    real           last_ack_time = 0.0;
    real           read_output_time [0:15];
    integer        erases_started [0:15];
    integer        erases_taken [0:15];
    integer        erase_taken_block [0:15];
    reg     [15:0] program_input = 16'h0;
    reg     [15:0] program_busy = 16'h0;
    integer        programs_taken [0:15];
    integer        programs_ended [0:15];
    integer        queued_cut_block [0:15];
    integer        queued_cut_erases [0:15];
    integer        die_errors [0:15];
    integer        die_programs [0:15];
    integer        die_reads [0:15];
    integer        die_erases [0:15];
    integer        die_aborts [0:15];
    integer        die_glitches [0:15];
    integer        die_unused_faults [0:15];
    integer        die_data_lines [0:15];
    integer        die_parity_lines [0:15];
    integer        die_pad_lines [0:15];
    reg            page_programmed [0:16*BLOCKS*PAGES-1];

    // pad lines by die and row position since the block's last erase, and the stripes they seal
    reg            pad_programmed [0:16*BLOCKS*PAGES-1];
    integer        padded_stripes = 0;

    // erases per group, and those since the last register core reset
    integer        group_erases [0:1];
    integer        erases_at_core_reset [0:1];
    integer        core_resets = 0;

    // erases in the array when a flash reset is written, and their erases since
    integer        flash_resets = 0;
    integer        cut_erases_seen = 0;
    integer        cut_erases_missed = 0;
    integer        cut_block [0:15];
    integer        cut_block_erases [0:15];

    initial begin
        group_erases[0] = 0;
        group_erases[1] = 0;
        erases_at_core_reset[0] = 0;
        erases_at_core_reset[1] = 0;
    end

    genvar d;
    generate
        for (d = 0; d < 16; d = d + 1) begin : g_die
            onfi_die #(.DIE_ID(d), .BLOCKS(BLOCKS), .PAGES(PAGES), .POOL_PAGES(POOL_PAGES),
                       .T_R_NS(T_R_NS), .T_PROG_NS(T_PROG_NS), .T_BERS_NS(T_BERS_NS)) die (
                .ce_n(onfi_ce_n[2*(d%8) + d/8]), .cle(onfi_cle[d%8]), .ale(onfi_ale[d%8]),
                .we_n(onfi_we_n[d%8]), .re_n(onfi_re_n[d%8]), .wp_n(onfi_wp_n[d%8]),
                .dq(onfi_dq[8*(d%8) +: 8]), .rb_n(onfi_rb_n[2*(d%8) + d/8])
            );

            // Count only requests made by the stimulus, because a wake-up at time 0 is possible
            always @(fail_request[d])
                if (fail_requests[d] != 0)
                    die.fail_program(fail_block[d], fail_page[d]);

            // Arm the die with the next queued count whenever it has none pending, so that
            // bit_errors lines for one die apply to its reads in turn, as in the reference model.
            // The die is polled every 200 ns, because two lines for one die in the same time
            // step toggle its request bit back, which Verilator does not see as a change.
            initial begin : arm_errors
                forever begin
                    #(200);
                    if (error_taken[d] < error_requests[d] && die.pending_read_errors == 0) begin
                        die.inject_read_errors(error_queue[ERROR_QUEUE*d + error_taken[d] % ERROR_QUEUE]);
                        error_taken[d] = error_taken[d] + 1;
                    end
                end
            end

            always @(read_errors_everywhere)
                die.persistent_read_errors = read_errors_everywhere;

            // reads in data output, and erases a channel has taken that have not reached the array
            always @(negedge onfi_re_n[d%8])
                if (onfi_ce_n[2*(d%8) + d/8] === 1'b0 && die.data_mode && !die.status_mode)
                    read_output_time[d] = $realtime;

            // Sample the die's array every 20 ns: erases ended or running, programs started
            // and running, and the program data input, which a flash reset leaves unfinished
            initial begin : array_watch
                forever begin
                    #(20);
                    erases_started[d] = die.erases + (die.array_erase && !die.ardy);
                    programs_ended[d] = die.programs - (!die.array_erase && !die.ardy);
                    program_input[d] = (die.seq == 4'd2 || die.seq == 4'd3 || die.seq == 4'd4);
                    program_busy[d] = !die.array_erase && !die.ardy;
                end
            end

            // line programs, erases and reads with injected errors, for the case checks
            always @(die.programs)
                if (die.programs != 0)
                    page_programmed[(d*BLOCKS + die.array_block[0])*PAGES + die.array_page[0]] = 1'b1;

            // Note the erase a flash reset finds in the array, and count the erases of
            // its block from then on: the die's own end and the erase issued again.
            // A die that erases the same block again after its own end runs the
            // erase issued again, which this reset cuts in turn.
            initial cut_block[d] = -1;
            always @(flash_resets)
                if (flash_resets != 0 && die.array_erase && !die.ardy) begin
                    if (cut_block[d] >= 0 && cut_block_erases[d] < 2 &&
                        !(cut_block_erases[d] == 1 && die.array_block[0] == cut_block[d]))
                        cut_erases_missed = cut_erases_missed + 1;
                    if (cut_block[d] >= 0 && cut_block_erases[d] == 1 && die.array_block[0] == cut_block[d])
                        note($sformatf("flash reset with die %0d erasing block %0d again", d, cut_block[d]));
                    cut_block[d] = die.array_block[0];
                    cut_block_erases[d] = 0;
                    cut_erases_seen = cut_erases_seen + 1;
                    note($sformatf("flash reset with die %0d erasing block %0d", d, die.array_block[0]));
                end

            // An erase ends exactly tBERS after it starts, so its start is taken from its end
            always @(die.erases) begin
                if (die.erases != 0 && cut_block[d] >= 0 && die.array_block[0] == cut_block[d])
                    cut_block_erases[d] = cut_block_erases[d] + 1;
                if (die.erases != 0 && queued_cut_block[d] >= 0 && die.array_block[0] == queued_cut_block[d])
                    queued_cut_erases[d] = queued_cut_erases[d] + 1;
                if (die.erases != 0)
                    block_erased(d, die.array_block[0],
                                 (die.T_BERS_NS / die.time_div > 200) ? die.T_BERS_NS / die.time_div : 200);
            end

            always @(die.data_programs)
                if (die.data_programs != 0) begin
                    line_started(1'b1);
                    block_reached(d / 8, die.array_block[0]);
                end

            always @(die.parity_programs or die.pad_programs)
                if (die.parity_programs != 0 || die.pad_programs != 0)
                    line_started(1'b0);

            always @(die.pad_programs)
                if (die.pad_programs != 0)
                    pad_started(d, die.array_block[0], die.array_page[0]);

            always @(die.error_reads)
                if (die.error_reads != 0)
                    error_read(d, die.error_read_block, die.error_read_page, die.error_read_bits);

            always @(collect) begin
                die_errors[d] = die.timing_errors + die.order_errors + die.command_errors;
                die_programs[d] = die.programs;
                die_reads[d] = die.reads;
                die_erases[d] = die.erases;
                die_aborts[d] = die.resets_during_array;
                die_glitches[d] = die.glitches;
                die_data_lines[d] = die.data_programs;
                die_parity_lines[d] = die.parity_programs;
                die_pad_lines[d] = die.pad_programs;
                die_unused_faults[d] = die.fail_count + error_requests[d] - error_taken[d];
                if (die.pending_read_errors != 0)
                    die_unused_faults[d] = die_unused_faults[d] + 1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Checks and progress
    // ------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    string  case_name;
    string  case_dir;
    integer stim_line = 0;
    integer requests = 0;
    integer loads_sent = 0;
    integer stores_pushed = 0;
    real    load_since = -1.0;
    integer prints = 0;

    task check(input reg condition, input string name);
        begin
            if (condition) begin
                passed = passed + 1;
                note({"check passed: ", name});
            end else begin
                failed = failed + 1;
                note({"CHECK FAILED: ", name});
            end
        end
    endtask

    task note(input string text);
        begin
            $display("[tb] %0.1f us %s", $realtime / 1000.0, text);
            $fflush();
        end
    endtask

    // ------------------------------------------------------------------
    // Expected responses, matched to the oldest open line of their tag
    // ------------------------------------------------------------------
    reg [4:0]   exp_tag    [0:MAX_EXPECT-1];
    reg [31:0]  exp_addr   [0:MAX_EXPECT-1];
    reg [7:0]   exp_status [0:MAX_EXPECT-1];
    reg [511:0] exp_data   [0:MAX_EXPECT-1];
    reg         exp_done   [0:MAX_EXPECT-1];
    integer     exp_count = 0;
    integer     exp_matched = 0;
    integer     tag_cursor [0:31];
    integer     mismatches = 0;
    integer     unexpected = 0;

    // time of the last response checked, and the end of the last trace check
    real        last_response_time = -1.0;
    real        trace_check_end = -1.0;

    // DATA is written byte 0 first
    function [511:0] byte_order(input [511:0] text);
        integer b;
        for (b = 0; b < 64; b = b + 1)
            byte_order[8*b +: 8] = text[8*(63-b) +: 8];
    endfunction

    function [63:0] mask_order(input [63:0] text);
        mask_order = text;
    endfunction

    task read_expected(input string path);
        integer fd, r;
        string  line, word;
        integer tag, status;
        reg [31:0]  addr;
        reg [511:0] data;
        begin
            fd = $fopen(path, "r");
            if (fd == 0) begin
                check(1'b0, {"expected file ", path, " opens"});
            end else begin
                while (!$feof(fd)) begin
                    line = "";
                    r = $fgets(line, fd);
                    if (r > 0) begin
                        word = "";
                        r = $sscanf(line, "%s", word);
                        if (r > 0 && (word == "reg" || word == "trace" || word == "trace_absent")) begin
                            read_expected_extra(line, word);
                        end else if (r > 0 && word.substr(0, 0) != "#") begin
                            r = $sscanf(line, "resp %d %h %d %h", tag, addr, status, data);
                            if (word != "resp" || r != 4 || tag < 0 || tag > 31) begin
                                check(1'b0, {"expected line parses: ", line});
                            end else if (exp_count < MAX_EXPECT) begin
                                exp_tag[exp_count] = tag;
                                exp_addr[exp_count] = addr;
                                exp_status[exp_count] = status;
                                exp_data[exp_count] = byte_order(data);
                                exp_done[exp_count] = 1'b0;
                                exp_count = exp_count + 1;
                            end
                        end
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Expected register accesses, in stimulus order, and trace records
    // ------------------------------------------------------------------
    localparam integer MAX_REG = 4096;
    localparam integer MAX_TRACE = 8192;
    reg         rexp_write  [0:MAX_REG-1];
    reg [15:0]  rexp_addr   [0:MAX_REG-1];
    reg [7:0]   rexp_status [0:MAX_REG-1];
    reg [31:0]  rexp_value  [0:MAX_REG-1];
    reg [31:0]  rexp_mask   [0:MAX_REG-1];
    integer     rexp_count = 0;
    integer     rexp_next = 0;
    integer     reg_mismatches = 0;

    reg [7:0]   texp_code   [0:MAX_TRACE-1];
    reg [7:0]   texp_unit   [0:MAX_TRACE-1];
    reg [31:0]  texp_a      [0:MAX_TRACE-1];
    reg [31:0]  texp_amask  [0:MAX_TRACE-1];
    reg [31:0]  texp_b      [0:MAX_TRACE-1];
    reg [31:0]  texp_bmask  [0:MAX_TRACE-1];
    reg         texp_done   [0:MAX_TRACE-1];
    integer     texp_count = 0;
    reg [255:0] trace_expected_code;
    reg [255:0] trace_absent_code;

    task read_expected_extra(input string line, input string word);
        integer r;
        string  kind;
        reg [31:0] a, b, c, d, e, f;
        begin
            if (word == "reg") begin
                kind = "";
                r = $sscanf(line, "reg %s", kind);
                c = 32'h0;
                d = 32'h0;
                if (kind == "write")
                    r = ($sscanf(line, "reg write %h %h", a, b) == 2);
                else if (kind == "read")
                    r = ($sscanf(line, "reg read %h %h %h %h", a, b, c, d) == 4);
                else
                    r = 0;
                if (rexp_count >= MAX_REG || r == 0) begin
                    check(1'b0, {"expected line parses: ", line});
                end else begin
                    rexp_write[rexp_count] = (kind == "write");
                    rexp_addr[rexp_count] = a[15:0];
                    rexp_status[rexp_count] = b[7:0];
                    rexp_value[rexp_count] = c;
                    rexp_mask[rexp_count] = d;
                    rexp_count = rexp_count + 1;
                end
            end else if (word == "trace") begin
                r = $sscanf(line, "trace %h %h %h %h %h %h", a, b, c, d, e, f);
                if (r != 6 || texp_count >= MAX_TRACE) begin
                    check(1'b0, {"expected line parses: ", line});
                end else begin
                    texp_code[texp_count] = a[7:0];
                    texp_unit[texp_count] = b[7:0];
                    texp_a[texp_count] = c;
                    texp_amask[texp_count] = d;
                    texp_b[texp_count] = e;
                    texp_bmask[texp_count] = f;
                    texp_done[texp_count] = 1'b0;
                    trace_expected_code[a[7:0]] = 1'b1;
                    texp_count = texp_count + 1;
                end
            end else begin
                r = $sscanf(line, "trace_absent %h", a);
                if (r != 1)
                    check(1'b0, {"expected line parses: ", line});
                else
                    trace_absent_code[a[7:0]] = 1'b1;
            end
        end
    endtask

    integer k;

    initial begin
        trace_expected_code = 256'h0;
        trace_absent_code = 256'h0;
        for (k = 0; k < 32; k = k + 1)
            tag_cursor[k] = 0;
        for (k = 0; k < 16; k = k + 1) begin
            fail_requests[k] = 0;
            error_requests[k] = 0;
            error_taken[k] = 0;
            read_output_time[k] = -1.0e9;
            erases_started[k] = 0;
            erases_taken[k] = 0;
            erase_taken_block[k] = -1;
            queued_cut_block[k] = -1;
            queued_cut_erases[k] = 0;
            programs_taken[k] = 0;
            programs_ended[k] = 0;
        end
    end

    // Compare every response as it arrives
    always @(host.rq_wr) begin : response_check
        integer slot, e, b;
        reg [4:0] tag;
        reg [511:0] got_text, want_text;
        while (host.rq_rd < host.rq_wr) begin
            slot = host.rq_rd % 256;
            tag = host.rq_tag[slot];
            e = tag_cursor[tag];
            while (e < exp_count && (exp_tag[e] != tag || exp_done[e]))
                e = e + 1;
            if (e >= exp_count) begin
                unexpected = unexpected + 1;
                if (prints < 20)
                    note($sformatf("unexpected response tag %0d address %h", tag, host.rq_addr[slot]));
                prints = prints + 1;
            end else begin
                exp_done[e] = 1'b1;
                tag_cursor[tag] = e + 1;
                exp_matched = exp_matched + 1;
                last_response_time = $realtime;
                if (host.rq_addr[slot] !== exp_addr[e] || host.rq_status[slot] !== exp_status[e] ||
                    host.rq_data[slot] !== exp_data[e]) begin
                    mismatches = mismatches + 1;
                    if (prints < 20) begin
                        note($sformatf("response tag %0d (expected line %0d) differs: address %h status %0d, expected %h status %0d",
                                       tag, e + 1, host.rq_addr[slot], host.rq_status[slot], exp_addr[e], exp_status[e]));
                        got_text = byte_order(host.rq_data[slot]);
                        want_text = byte_order(exp_data[e]);
                        for (b = 0; b < 64; b = b + 16)
                            note($sformatf("  bytes %0d..%0d got %h expected %h", b, b + 15,
                                           got_text[511-8*b -: 128], want_text[511-8*b -: 128]));
                    end
                    prints = prints + 1;
                end
            end
            host.rq_rd = host.rq_rd + 1;
        end
    end

    // ------------------------------------------------------------------
    // Chunks ever stored, for readback
    // ------------------------------------------------------------------
    reg [25:0] chunks [0:MAX_CHUNKS-1];
    integer    chunk_count = 0;

    task remember_chunk(input [31:0] addr);
        begin
            if (chunk_count < MAX_CHUNKS) begin
                chunks[chunk_count] = addr[31:6];
                chunk_count = chunk_count + 1;
            end else
                check(1'b0, "readback list has room");
        end
    endtask

    // Sort and remove duplicates (heap sort)
    task sort_chunks;
        integer n, i, root, child, unique_count;
        reg [25:0] swap;
        begin
            n = chunk_count;
            for (i = n / 2 - 1; i >= 0; i = i - 1) begin
                root = i;
                while (2 * root + 1 < n) begin
                    child = 2 * root + 1;
                    if (child + 1 < n && chunks[child + 1] > chunks[child])
                        child = child + 1;
                    if (chunks[root] < chunks[child]) begin
                        swap = chunks[root]; chunks[root] = chunks[child]; chunks[child] = swap;
                        root = child;
                    end else
                        root = n;
                end
            end
            for (i = n - 1; i > 0; i = i - 1) begin
                swap = chunks[0]; chunks[0] = chunks[i]; chunks[i] = swap;
                root = 0;
                while (2 * root + 1 < i) begin
                    child = 2 * root + 1;
                    if (child + 1 < i && chunks[child + 1] > chunks[child])
                        child = child + 1;
                    if (chunks[root] < chunks[child]) begin
                        swap = chunks[root]; chunks[root] = chunks[child]; chunks[child] = swap;
                        root = child;
                    end else
                        root = i;
                end
            end
            unique_count = 0;
            for (i = 0; i < n; i = i + 1)
                if (unique_count == 0 || chunks[i] != chunks[unique_count - 1]) begin
                    chunks[unique_count] = chunks[i];
                    unique_count = unique_count + 1;
                end
            chunk_count = unique_count;
        end
    endtask

    // ------------------------------------------------------------------
    // Register access over the USB bridge
    // ------------------------------------------------------------------
    localparam [15:0] REG_STATUS  = 16'h008;
    localparam [15:0] REG_CONTROL = 16'h00C;
    localparam [15:0] REG_SLOTS   = 16'h0C0;

    integer register_errors = 0;
    integer pin_resets = 0;
    reg     timed_out = 1'b0;

    task write_register(input [15:0] address, input [31:0] value);
        reg [7:0] status;
        integer tries;
        begin
            status = 8'h01;
            // BUSY means the core is in reset, so try again a little later
            for (tries = 0; tries < 1000 && status == 8'h01; tries = tries + 1) begin
                usb.write_register(address, value, status);
                if (status == 8'h01)
                    #(10000);
            end
            if (status != 8'h00) begin
                register_errors = register_errors + 1;
                note($sformatf("register write %h failed with status %h", address, status));
            end
        end
    endtask

    task read_register(input [15:0] address, output [31:0] value);
        reg [7:0] status;
        integer tries;
        begin
            status = 8'h01;
            value = 32'h0;
            for (tries = 0; tries < 1000 && status == 8'h01; tries = tries + 1) begin
                usb.read_register(address, value, status);
                if (status == 8'h01)
                    #(10000);
            end
            if (status != 8'h00) begin
                register_errors = register_errors + 1;
                note($sformatf("register read %h failed with status %h", address, status));
            end
        end
    endtask

    // Access a register and compare with the next expected register line
    task expected_register_access(input reg write, input [15:0] address, input [31:0] value);
        reg [7:0]  status;
        reg [31:0] got;
        integer    tries, e;
        begin
            status = 8'h01;
            got = 32'h0;
            for (tries = 0; tries < 1000 && status == 8'h01; tries = tries + 1) begin
                if (write)
                    usb.write_register(address, value, status);
                else
                    usb.read_register(address, got, status);
                if (status == 8'h01)
                    #(10000);
            end
            e = rexp_next;
            if (e >= rexp_count || rexp_write[e] != write || rexp_addr[e] != address) begin
                reg_mismatches = reg_mismatches + 1;
                note($sformatf("register %0s %h at stimulus line %0d has no expected line in step",
                               write ? "write" : "read", address, stim_line));
            end else begin
                rexp_next = rexp_next + 1;
                if (status != rexp_status[e] || (!write && (got & rexp_mask[e]) != rexp_value[e])) begin
                    reg_mismatches = reg_mismatches + 1;
                    if (write)
                        note($sformatf("register write %h at line %0d: status %h, expected %h",
                                       address, stim_line, status, rexp_status[e]));
                    else
                        note($sformatf("register read %h at line %0d: status %h value %h, expected status %h value %h under mask %h",
                                       address, stim_line, status, got, rexp_status[e], rexp_value[e], rexp_mask[e]));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Trace packets and responses on the USB bus, parsed as a host would
    // ------------------------------------------------------------------
    localparam integer MAX_RECORDS = 16384;
    reg [127:0] trace_record [0:MAX_RECORDS-1];
    integer     trace_records = 0;
    integer     usb_state = 0;
    integer     usb_left = 0;
    integer     usb_record_bytes = 0;
    reg [127:0] usb_partial;

    always @(posedge usb_clkout) begin : usb_monitor
        reg [7:0] value;
        if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
            value = usb_d;
            case (usb_state)
                0: begin
                    case (value)
                        8'h77, 8'h3F: begin usb_state = 1; usb_left = 1; end
                        8'h72: begin usb_state = 1; usb_left = 5; end
                        8'h74: usb_state = 2;
                        default: usb_state = 0;
                    endcase
                end
                1: begin
                    usb_left = usb_left - 1;
                    if (usb_left == 0)
                        usb_state = 0;
                end
                2: begin
                    usb_left = value * 16;
                    usb_record_bytes = 0;
                    usb_state = (usb_left == 0) ? 0 : 3;
                end
                default: begin
                    usb_partial[8*usb_record_bytes +: 8] = value;
                    usb_record_bytes = usb_record_bytes + 1;
                    if (usb_record_bytes == 16) begin
                        if (trace_records < MAX_RECORDS)
                            trace_record[trace_records] = usb_partial;
                        trace_records = trace_records + 1;
                        usb_record_bytes = 0;
                    end
                    usb_left = usb_left - 1;
                    if (usb_left == 0)
                        usb_state = 0;
                end
            endcase
        end
    end

    // A USB reset drops the packet in flight. Hold TXE# from the answer to the
    // reset's end, then restart both parsers, so a cut packet cannot shift them.
    task usb_reset_with_readout;
        begin
            write_register(REG_CONTROL, 32'h20);
            usb.txe_hold = 1'b1;
            #(20000);
            if (usb_state != 0) begin
                note($sformatf("USB reset cut a packet: %0d bytes of a record dropped", usb_record_bytes));
            end
            usb_state = 0;
            usb_record_bytes = 0;
            usb.in_state = 0;
            usb.txe_hold = 1'b0;
        end
    endtask

    // +trace_break=1 drops the first record received, 2 swaps the first two load
    // response records, 3 repeats the first row record, so that the trace checks
    // can be seen to fail
    integer trace_break = 0;
    initial
        if (!$value$plusargs("trace_break=%d", trace_break))
            trace_break = 0;

    task break_trace_records;
        integer i, first, second;
        reg [127:0] swap;
        begin
            note($sformatf("trace_break=%0d: the records are changed before the checks", trace_break));
            if (trace_break == 1) begin
                for (i = 0; i + 1 < trace_records && i + 1 < MAX_RECORDS; i = i + 1)
                    trace_record[i] = trace_record[i + 1];
                trace_records = trace_records - 1;
            end else if (trace_break == 3) begin
                first = -1;
                for (i = 0; i < trace_records && i < MAX_RECORDS; i = i + 1)
                    if (first < 0 && trace_record[i][55:48] >= 8'h40 && trace_record[i][55:48] <= 8'h43)
                        first = i;
                if (first >= 0 && trace_records < MAX_RECORDS) begin
                    for (i = trace_records; i > first; i = i - 1)
                        trace_record[i] = trace_record[i - 1];
                    trace_records = trace_records + 1;
                end
            end else begin
                first = -1;
                second = -1;
                for (i = 0; i < trace_records && i < MAX_RECORDS; i = i + 1)
                    if (trace_record[i][55:48] == 8'h03) begin
                        if (first < 0)
                            first = i;
                        else if (second < 0)
                            second = i;
                    end
                if (second >= 0) begin
                    swap = trace_record[first];
                    trace_record[first] = trace_record[second];
                    trace_record[second] = swap;
                end
            end
        end
    endtask

    localparam [15:0] REG_TRACE_WRITTEN = 16'h108;
    localparam [15:0] REG_TRACE_SENT    = 16'h10C;

    // Row records pair by group and block. An erase started (0x40) is not
    // received again before its erase done (0x41), and a done follows its
    // start, but the first record of a row may be a done whose erase started
    // before the capture. A capture-started record (0x7F) opens a new capture,
    // so the pairs start over there. Reclaim started and done (0x42, 0x43) pair
    // the same way. Index {reclaim, group, block}: 0 not seen, 1 open, 2 closed.
    reg [1:0] row_pair [0:4095];

    task row_record_check;
        integer    i, k, lost, first_lost, judged, errors, started, done, still_open;
        reg [7:0]  code;
        reg [11:0] key;
        string     kind;
        begin
            lost = 0;
            first_lost = -1;
            for (i = 0; i < trace_records && i < MAX_RECORDS; i = i + 1)
                if (trace_record[i][55:48] == 8'h7E) begin
                    lost = lost + 1;
                    if (first_lost < 0)
                        first_lost = i;
                end

            // Where the case forbids lost records, the records ahead of the first
            // records-lost record are still judged, so a row record sent again and
            // again shows here too. A record dropped at capture is reported after
            // later ones, so a case that allows losses is not judged at all.
            judged = trace_records;
            if (lost != 0 && trace_absent_code[8'h7E]) begin
                judged = first_lost;
                note($sformatf("row-record check judges the %0d records ahead of the first of %0d records-lost records (0x7E)",
                               judged, lost));
            end
            if (trace_records > MAX_RECORDS) begin
                note($sformatf("row-record check not judged: %0d records received, and only the first %0d are kept",
                               trace_records, MAX_RECORDS));
            end else if (lost != 0 && !trace_absent_code[8'h7E]) begin
                note($sformatf("row-record check not judged: %0d records-lost records (0x7E) among the %0d received, so row records may be missing",
                               lost, trace_records));
            end else begin
                for (k = 0; k < 4096; k = k + 1)
                    row_pair[k] = 2'd0;
                errors = 0;
                started = 0;
                done = 0;
                for (i = 0; i < judged; i = i + 1) begin
                    code = trace_record[i][55:48];
                    key  = {code[1], trace_record[i][56], trace_record[i][73:64]};
                    if (code[1])
                        kind = "reclaim";
                    else
                        kind = "erase";
                    if (code == 8'h7F) begin
                        for (k = 0; k < 4096; k = k + 1)
                            row_pair[k] = 2'd0;
                    end else if (code >= 8'h40 && code <= 8'h43) begin
                        if (row_pair[key] == (code[0] ? 2'd2 : 2'd1)) begin
                            errors = errors + 1;
                            if (errors <= 5)
                                note($sformatf("trace record %0d: %s %s of group %0d block %0d %s", i, kind,
                                               code[0] ? "done" : "started", key[10], key[9:0],
                                               code[0] ? "without its start" : "again before its done"));
                        end
                        row_pair[key] = code[0] ? 2'd2 : 2'd1;
                        if (code[0])
                            done = done + 1;
                        else
                            started = started + 1;
                    end
                end
                still_open = 0;
                for (k = 0; k < 4096; k = k + 1)
                    if (row_pair[k] == 2'd1)
                        still_open = still_open + 1;
                check(errors == 0, $sformatf("row records pair up: %0d started, %0d done, %0d still open, %0d out of turn",
                                             started, done, still_open, errors));
            end
        end
    endtask

    // Wait until every record written has been read out, then compare them with the expected file
    task trace_check;
        reg [31:0] written, sent, previous, status;
        integer    polls, i, e, extra, missing, order_errors, absent, responses, last_response;
        reg [47:0] stamp, last_stamp;
        reg [7:0]  code, unit;
        reg [31:0] field_a, field_b;
        reg        found;
        integer    per_code [0:255];
        begin
            // Records wait in the record FIFO until the SDRAM is ready, so the
            // counts are taken as final only with SDRAM_READY and unchanged over a poll.
            written = 32'hFFFF_FFFF;
            sent = 32'h0;
            previous = 32'hFFFF_FFFE;
            status = 32'h0;
            polls = 0;
            while (!timed_out && polls < 200 &&
                   !(written == sent && trace_records >= sent && status[5] && written == previous)) begin
                #(20000);
                previous = written;
                read_register(REG_STATUS, status);
                read_register(REG_TRACE_WRITTEN, written);
                read_register(REG_TRACE_SENT, sent);
                polls = polls + 1;
            end
            check(written == sent && trace_records >= sent,
                  $sformatf("trace readout drained: %0d records written, %0d sent, %0d received", written, sent, trace_records));
            check(trace_records == written, $sformatf("%0d trace records received for %0d written", trace_records, written));
            if (trace_break != 0)
                break_trace_records;

            for (i = 0; i < 256; i = i + 1)
                per_code[i] = 0;
            extra = 0;
            order_errors = 0;
            absent = 0;
            responses = 0;
            last_response = -1;
            last_stamp = 48'h0;
            for (i = 0; i < trace_records && i < MAX_RECORDS; i = i + 1) begin
                stamp = trace_record[i][47:0];
                code = trace_record[i][55:48];
                unit = trace_record[i][63:56];
                field_a = trace_record[i][95:64];
                field_b = trace_record[i][127:96];
                per_code[code] = per_code[code] + 1;
                if (code != 8'h7E) begin
                    if (stamp < last_stamp) begin
                        order_errors = order_errors + 1;
                        if (order_errors <= 5)
                            note($sformatf("trace record %0d code %h has timestamp %0d below %0d", i, code, stamp, last_stamp));
                    end
                    last_stamp = stamp;
                end
                if (trace_absent_code[code]) begin
                    absent = absent + 1;
                    if (absent <= 5)
                        note($sformatf("trace record %0d has code %h, which the case does not allow", i, code));
                end
                if (code == 8'h03) begin
                    if (last_response >= 0 && field_b[15:0] != ((last_response + 1) & 16'hFFFF)) begin
                        order_errors = order_errors + 1;
                        note($sformatf("trace record %0d: response number %0d after %0d", i, field_b[15:0], last_response));
                    end
                    last_response = field_b[15:0];
                    responses = responses + 1;
                end
                if (trace_expected_code[code]) begin
                    found = 1'b0;
                    for (e = 0; e < texp_count && !found; e = e + 1)
                        if (!texp_done[e] && texp_code[e] == code && (texp_unit[e] == 8'hFF || texp_unit[e] == unit) &&
                            (field_a & texp_amask[e]) == texp_a[e] && (field_b & texp_bmask[e]) == texp_b[e]) begin
                            texp_done[e] = 1'b1;
                            found = 1'b1;
                        end
                    if (!found) begin
                        extra = extra + 1;
                        if (extra <= 10)
                            note($sformatf("trace record %0d matches no expected line: code %h unit %h A %h B %h",
                                           i, code, unit, field_a, field_b));
                    end
                end
            end
            missing = 0;
            for (e = 0; e < texp_count; e = e + 1)
                if (!texp_done[e]) begin
                    missing = missing + 1;
                    if (missing <= 10)
                        note($sformatf("expected trace record not received: code %h unit %h A %h B %h",
                                       texp_code[e], texp_unit[e], texp_a[e], texp_b[e]));
                end
            for (i = 0; i < 256; i = i + 1)
                if (per_code[i] != 0)
                    note($sformatf("trace: %0d records of code %h", per_code[i], i[7:0]));
            check(extra == 0 && missing == 0,
                  $sformatf("trace records against the expected file: %0d unmatched, %0d expected lines missing", extra, missing));
            check(order_errors == 0, $sformatf("%0d trace records out of timestamp or response-number order", order_errors));
            check(absent == 0, $sformatf("%0d trace records of codes the case does not allow", absent));
            row_record_check;
            trace_check_end = $realtime;
        end
    endtask

    // ------------------------------------------------------------------
    // Stimulus commands
    // ------------------------------------------------------------------
    real    case_timeout_ns;
    real    t_start;

    // Link faults, resets and flushes act once the requests before them are on the wire
    task wait_sent;
        wait (host.sent_high >= host.tail || timed_out);
    endtask

    task wait_until_acked;
        begin
            while (!host.all_acked(1'b0) && !timed_out)
                #(1000);
        end
    endtask

    task wait_loads_answered;
        begin
            while ((host.loads_pending(1'b0) != 0 || !host.all_acked(1'b0)) && !timed_out)
                #(1000);
        end
    endtask

    task wait_buffer_idle;
        reg [31:0] status, slots;
        integer polls;
        begin
            wait_loads_answered;
            write_register(REG_CONTROL, 32'h1);
            status = 32'hFFFF_FFFF;
            slots = 32'hFFFF_FFFF;
            polls = 0;
            while ((status[3] || slots[7:0] != 0 || slots[23:16] != 0) && !timed_out && register_errors == 0) begin
                #(20000);
                read_register(REG_STATUS, status);
                read_register(REG_SLOTS, slots);
                polls = polls + 1;
                if (polls % 50 == 0)
                    note($sformatf("waiting for the buffer to drain: STATUS %h SLOTS %h", status, slots));
            end
        end
    endtask

    // cases of random traffic with flash resets, and the dies those resets left in data input
    reg     traffic_resets = 1'b0;
    integer inputs_cut = 0;

    // Poll STATUS until FLASH_READY is set
    task wait_flash_ready;
        reg [31:0] status;
        real       since;
        begin
            since = $realtime;
            status = 32'h0;
            while (!status[4] && !timed_out && register_errors == 0) begin
                read_register(REG_STATUS, status);
                if (!status[4])
                    #(5000);
            end
            note($sformatf("FLASH_READY set after a wait of %0.1f us", ($realtime - since) / 1000.0));
        end
    endtask

    // Write FLUSH and poll STATUS until FLUSH_BUSY clears, for at most limit_us
    task bounded_flush(input integer limit_us);
        reg [31:0] status;
        real       since;
        begin
            write_register(REG_CONTROL, 32'h1);
            since = $realtime;
            status = 32'h8;
            while (status[3] && $realtime - since < limit_us * 1000.0 && !timed_out && register_errors == 0) begin
                #(20000);
                read_register(REG_STATUS, status);
            end
            check(!status[3], $sformatf("FLUSH_BUSY clear %0.1f us after the FLUSH, within %0d us",
                                        ($realtime - since) / 1000.0, limit_us));
            if (status[3])
                note_buffer_registers;
        end
    endtask

    // Programs taken by the channels and not yet ended in their dies' arrays
    function integer programs_open(input dummy);
        integer die_index;
        begin
            programs_open = 0;
            for (die_index = 0; die_index < 16; die_index = die_index + 1)
                programs_open = programs_open + programs_taken[die_index] - programs_ended[die_index];
        end
    endfunction

    // Erases a channel has taken for a die, less those ended or running in its array and
    // those a flash reset cut while they waited
    integer erase_offset [0:15];

    initial
        for (k = 0; k < 16; k = k + 1)
            erase_offset[k] = 0;

    function integer erases_queued(input integer die_index);
        erases_queued = erases_taken[die_index] - erases_started[die_index] - erase_offset[die_index];
    endfunction

    // A read in data output on a die whose channel holds an erase not yet in the array. No
    // program may be open, because the reset would end it failed and its line would be
    // rebuilt.
    function integer cut_read_die(input dummy);
        integer die_index, other;
        begin
            cut_read_die = -1;
            for (die_index = 0; die_index < 16 && program_input == 16'h0 && programs_open(1'b0) == 0;
                 die_index = die_index + 1) begin
                other = (die_index + 8) % 16;
                if ($realtime - read_output_time[die_index] < 200.0 &&
                    (erases_queued(die_index) > 0 || erases_queued(other) > 0))
                    cut_read_die = die_index;
            end
        end
    endfunction

    // Note the reads in data output and the erases queued in the channels at a flash reset,
    // then take the queued erases out of the count, because the reset ends them
    integer cut_reads_seen = 0;
    integer queued_erases_cut = 0;
    integer queued_erases_missed = 0;

    task note_cut_operations;
        integer die_index, channels;
        reg [7:0] queued_channels;
        begin
            note($sformatf("flash reset with %0d programs taken by the channels and not ended", programs_open(1'b0)));
            if (cut_read_die(1'b0) >= 0) begin
                cut_reads_seen = cut_reads_seen + 1;
                note($sformatf("flash reset with die %0d in the data output of a read", cut_read_die(1'b0)));
            end
            queued_channels = 8'h0;
            for (die_index = 0; die_index < 16; die_index = die_index + 1)
                if (erases_queued(die_index) > 0) begin
                    if (queued_cut_block[die_index] >= 0 && queued_cut_erases[die_index] < 1)
                        queued_erases_missed = queued_erases_missed + 1;
                    queued_cut_block[die_index] = erase_taken_block[die_index];
                    queued_cut_erases[die_index] = 0;
                    queued_erases_cut = queued_erases_cut + 1;
                    queued_channels[die_index % 8] = 1'b1;
                    note($sformatf("flash reset with an erase of block %0d queued for die %0d", erase_taken_block[die_index], die_index));
                end
            channels = 0;
            for (die_index = 0; die_index < 8; die_index = die_index + 1)
                channels = channels + queued_channels[die_index];
            for (die_index = 0; die_index < 16; die_index = die_index + 1)
                erase_offset[die_index] = erases_taken[die_index] - erases_started[die_index];
            note($sformatf("flash reset with erases queued on %0d of 8 channels", channels));
        end
    endtask

    // CORE_RESET_BUSY and CORE_RESET_TIMEOUT after a register core reset
    reg     core_reset_ended = 1'b0;
    reg     core_reset_timeout = 1'b0;
    integer restarts_at_core_reset = 0;

    task wait_core_reset_end;
        reg [31:0] status;
        real       since;
        begin
            since = $realtime;
            status = 32'h4;
            while (status[2] && !timed_out && register_errors == 0) begin
                #(50000);
                read_register(REG_STATUS, status);
            end
            core_reset_ended = !status[2];
            core_reset_timeout = status[9];
            note($sformatf("core reset sequence over after %0.1f us, STATUS %h", ($realtime - since) / 1000.0, status));
        end
    endtask

    // The first store acknowledgement after a pin reset, timed from the credits' return
    integer restarts_at_pin = 0;
    real    t_pin_reset = -1.0;
    reg     credit_watch = 1'b0;
    real    t_credit = -1.0, t_first_ack = -1.0;
    integer acked_at_credit = 0;

    initial begin : credit_return_watch
        forever begin
            #(100);
            if (credit_watch && host.state == 2 && host.restarts_seen > restarts_at_pin &&
                ((host.credit_limit - host.head_seq) & 16'hFFFF) != 0 &&
                ((host.credit_limit - host.head_seq) & 16'hFFFF) <= 16'h8000) begin
                credit_watch = 1'b0;
                t_credit = $realtime;
                acked_at_credit = host.stores_acked;
                note($sformatf("credits returned %0.1f us after the pin reset", (t_credit - t_pin_reset) / 1000.0));
            end
            if (t_credit >= 0.0 && t_first_ack < 0.0 && host.stores_acked > acked_at_credit) begin
                t_first_ack = $realtime;
                note($sformatf("first store acknowledged %0.1f us after the credits returned", (t_first_ack - t_credit) / 1000.0));
            end
        end
    end

    task pulse_reset(input string domain);
        integer tries;
        begin
            if (domain == "pin") begin
                pin_resets = pin_resets + 1;
                restarts_at_pin = host.restarts_seen;
                t_pin_reset = $realtime;
                t_credit = -1.0;
                t_first_ack = -1.0;
                credit_watch = 1'b1;
                rst_n = 1'b0;
                #(2000);
                rst_n = 1'b1;
            end else if (domain == "core_reg") begin
                core_resets = core_resets + 1;
                erases_at_core_reset[0] = group_erases[0];
                erases_at_core_reset[1] = group_erases[1];
                restarts_at_core_reset = host.restarts_seen;
                write_register(REG_CONTROL, 32'h2);
                // wait for the sequence's end, then stop the bit errors of the drain
                if (case_name == "cr05_core_reset_long_drain") begin
                    wait_core_reset_end;
                    read_errors_everywhere = 0;
                end
            end
            else if (domain == "link")
                write_register(REG_CONTROL, 32'h4);
            else if (domain == "flash") begin
                // wait up to 5 ms for a read in data output beside a queued erase
                if (case_name == "cr04_flash_reset_cut_read_erase") begin
                    for (tries = 0; tries < 250000 && cut_read_die(1'b0) < 0 && !timed_out; tries = tries + 1)
                        #(20);
                    note($sformatf("flash reset after a wait of %0.1f us for a read beside a queued erase", tries * 0.02));
                end
                if (case_name == "flash_reset_stripe_in_flight")
                    wait_stripe_in_flight;
`ifndef TB_RTL_PROBES
                if (traffic_resets)
                    note_reset_dies;
`endif
                write_register(REG_CONTROL, 32'h8);
                flash_resets = flash_resets + 1;
                note_cut_operations;
            end
            else if (domain == "sdram")
                write_register(REG_CONTROL, 32'h10);
            else if (domain == "usb")
                usb_reset_with_readout;
            else
                check(1'b0, {"reset domain ", domain, " is known"});
        end
    endtask

    task readback;
        integer i;
        begin
            sort_chunks;
            note($sformatf("readback of %0d chunks", chunk_count));
            for (i = 0; i < chunk_count && !timed_out; i = i + 1) begin
                host.push_load({chunks[i], 6'b0}, i % 32);
                loads_sent = loads_sent + 1;
                if ((i + 1) % 512 == 0)
                    note($sformatf("readback %0d of %0d loads sent, %0d responses checked", i + 1, chunk_count, exp_matched));
            end
        end
    endtask

    task progress;
        begin
            if (requests % 256 == 0)
                note($sformatf("line %0d: %0d requests, %0d acknowledged, %0d responses checked",
                               stim_line, requests, host.stores_acked + host.loads_acked, exp_matched));
        end
    endtask

    task run_stimulus(input string path);
        integer fd, r, tag, number, number2;
        string  line, word, domain;
        reg [31:0]  addr;
        reg [63:0]  mask;
        reg [511:0] data;
        begin
            fd = $fopen(path, "r");
            if (fd == 0)
                check(1'b0, {"stimulus file ", path, " opens"});
            else begin
                while (!$feof(fd) && !timed_out) begin
                    line = "";
                    r = $fgets(line, fd);
                    if (r > 0) begin
                        stim_line = stim_line + 1;
                        word = "";
                        r = $sscanf(line, "%s", word);
                        if (r <= 0 || word.substr(0, 0) == "#") begin
                            // comment or empty line
                        end else if (word == "store") begin
                            r = $sscanf(line, "store %h %h %h", addr, mask, data);
                            if (r != 3)
                                check(1'b0, $sformatf("stimulus line %0d parses", stim_line));
                            host.push_store(addr, mask_order(mask), byte_order(data));
                            stores_pushed = stores_pushed + 1;
                            remember_chunk(addr);
                            requests = requests + 1;
                            progress;
                        end else if (word == "load") begin
                            r = $sscanf(line, "load %h %d", addr, tag);
                            if (r != 2 || tag < 0 || tag > 31)
                                check(1'b0, $sformatf("stimulus line %0d parses", stim_line));
                            host.push_load(addr, tag);
                            loads_sent = loads_sent + 1;
                            requests = requests + 1;
                            progress;
                        end else if (word == "idle") begin
                            r = $sscanf(line, "idle %d", number);
                            wait_sent;
                            #(8.0 * number);
                        end else if (word == "wait_acks") begin
                            note($sformatf("line %0d: wait_acks", stim_line));
                            end_of_stream;
                            wait_until_acked;
                        end else if (word == "wait_idle") begin
                            note($sformatf("line %0d: wait_idle", stim_line));
                            wait_buffer_idle;
                        end else if (word == "flush") begin
                            wait_sent;
                            note($sformatf("line %0d: flush", stim_line));
                            write_register(REG_CONTROL, 32'h1);
                        end else if (word == "wait_flush") begin
                            r = $sscanf(line, "wait_flush %d", number);
                            wait_sent;
                            note($sformatf("line %0d: flush, FLUSH_BUSY clear within %0d us", stim_line, number));
                            bounded_flush(number);
                        end else if (word == "wait_flash_ready") begin
                            wait_sent;
                            note($sformatf("line %0d: wait_flash_ready", stim_line));
                            wait_flash_ready;
                        end else if (word == "wait_exposed") begin
                            r = $sscanf(line, "wait_exposed %d", number);
                            wait_sent;
                            note($sformatf("line %0d: wait_exposed %0d", stim_line, number));
                            wait_exposed(number);
                        end else if (word == "crc_error") begin
                            host.mark_crc_error;
                        end else if (word == "drop") begin
                            host.mark_drop;
                        end else if (word == "clock_stop") begin
                            r = $sscanf(line, "clock_stop %d %d", number, number2);
                            wait_sent;
                            note($sformatf("line %0d: clock stop for %0d ns, restart %0d bit times later in the word",
                                           stim_line, number, number2));
                            host.clock_stop(number, number2);
                        end else if (word == "clock_slip") begin
                            wait_sent;
                            note($sformatf("line %0d: clock slip", stim_line));
                            host.clock_slip;
                        end else if (word == "skew") begin
                            r = $sscanf(line, "skew %d %d", number, number2);
                            wait_sent;
                            note($sformatf("line %0d: lane %0d skew %0d bit times", stim_line, number, number2));
                            host.set_skew(number, number2);
                        end else if (word == "drift") begin
                            r = $sscanf(line, "drift %d", number);
                            wait_sent;
                            note($sformatf("line %0d: host clock offset %0d ppm", stim_line, number));
                            host.set_drift(number);
                        end else if (word == "reset") begin
                            r = $sscanf(line, "reset %s", domain);
                            // the cut-read case waits for its own moment, while loads are still sent
                            if (case_name != "cr04_flash_reset_cut_read_erase")
                                wait_sent;
                            note($sformatf("line %0d: reset %s", stim_line, domain));
                            pulse_reset(domain);
                        end else if (word == "prog_fail") begin
                            r = $sscanf(line, "prog_fail %d %h %h", number, number2, tag);
                            fail_block[number] = number2;
                            fail_page[number] = tag;
                            fail_requests[number] = fail_requests[number] + 1;
                            fail_request[number] = ~fail_request[number];
                        end else if (word == "bit_errors") begin
                            r = $sscanf(line, "bit_errors %d %d", number, number2);
                            error_bits[number] = number2;
                            if (error_requests[number] - error_taken[number] >= ERROR_QUEUE)
                                check(1'b0, $sformatf("stimulus line %0d: room for another bit_errors line on die %0d", stim_line, number));
                            error_queue[ERROR_QUEUE*number + error_requests[number] % ERROR_QUEUE] = number2;
                            error_requests[number] = error_requests[number] + 1;
                            error_request[number] = ~error_request[number];
                        end else if (word == "crc_errors") begin
                            r = $sscanf(line, "crc_errors %d", number);
                            note($sformatf("line %0d: corrupt the CRC of the next %0d frames", stim_line, number));
                            host.corrupt_frames(number);
                        end else if (word == "hold_exchange") begin
                            note($sformatf("line %0d: hold the next exchange", stim_line));
                            host.hold_next_exchange;
                        end else if (word == "corrupt_exchange") begin
                            note($sformatf("line %0d: corrupt the host control frames of the next exchange", stim_line));
                            host.corrupt_next_exchange;
                        end else if (word == "clock_stop_at_exchange") begin
                            r = $sscanf(line, "clock_stop_at_exchange %d %d", number, number2);
                            note($sformatf("line %0d: stop the clock for %0d ns after the next exchange", stim_line, number));
                            host.clock_stop_after_exchange(number, number2);
                        end else if (word == "reg_write") begin
                            r = $sscanf(line, "reg_write %h %h", addr, data);
                            if (r != 2)
                                check(1'b0, $sformatf("stimulus line %0d parses", stim_line));
                            wait_sent;
                            expected_register_access(1'b1, addr[15:0], data[31:0]);
                        end else if (word == "reg_read") begin
                            r = $sscanf(line, "reg_read %h", addr);
                            if (r != 1)
                                check(1'b0, $sformatf("stimulus line %0d parses", stim_line));
                            wait_sent;
                            expected_register_access(1'b0, addr[15:0], 32'h0);
                        end else if (word == "trace_check") begin
                            note($sformatf("line %0d: trace_check", stim_line));
                            trace_check;
                        end else if (word == "readback") begin
                            note($sformatf("line %0d: readback", stim_line));
                            readback;
                        end else
                            check(1'b0, $sformatf("stimulus line %0d command %s is known", stim_line, word));
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Case-specific measurements
    // ------------------------------------------------------------------
    localparam integer RATE_FIRST = 256;
    localparam integer RATE_LAST  = 1280;
    real t_rate_first = -1.0;
    real t_rate_last = -1.0;

    always @(host.stores_acked) begin
        if (host.stores_acked == RATE_FIRST)
            t_rate_first = $realtime;
        if (host.stores_acked == RATE_LAST)
            t_rate_last = $realtime;
    end

    function real burst_rate;
        input dummy;
        burst_rate = (t_rate_last > t_rate_first && t_rate_first > 0.0) ?
                     (RATE_LAST - RATE_FIRST) * 64.0 / (t_rate_last - t_rate_first) * 1000.0 : 0.0;
    endfunction

    task block_erased(input integer die_index, input integer block, input integer erase_ns);
        integer page;
        begin
            for (page = 0; page < PAGES; page = page + 1) begin
                page_programmed[(die_index*BLOCKS + block)*PAGES + page] = 1'b0;
                pad_programmed[(die_index*BLOCKS + block)*PAGES + page] = 1'b0;
            end
            group_erases[die_index / 8] = group_erases[die_index / 8] + 1;
            erase_ended(die_index, block, erase_ns);
        end
    endtask

    // Count a stripe at the first pad line that one of its dies starts since the row's erase
    task pad_started(input integer die_index, input integer block, input integer page);
        integer other;
        reg     seen;
        begin
            seen = 1'b0;
            for (other = 8 * (die_index / 8); other < 8 * (die_index / 8) + 8; other = other + 1)
                if (pad_programmed[(other*BLOCKS + block)*PAGES + page] === 1'b1)
                    seen = 1'b1;
            if (!seen)
                padded_stripes = padded_stripes + 1;
            pad_programmed[(die_index*BLOCKS + block)*PAGES + page] = 1'b1;
        end
    endtask

    // Reads with injected errors. A stripe at page p has its parity on channel p mod 8 of
    // its group, so a read made before that die programs the page reads an open stripe,
    // whose parity exists only in the accumulator.
    integer error_reads = 0;
    integer uncorrectable_reads = 0;
    integer open_stripe_uncorrectable = 0;

    task error_read(input integer die_index, input integer block, input integer page, input integer bits);
        integer parity_die;
        reg     parity_programmed;
        begin
            parity_die = (die_index / 8) * 8 + page % 8;
            parity_programmed = page_programmed[(parity_die*BLOCKS + block)*PAGES + page];
            error_reads = error_reads + 1;
            if (bits > 16)
                uncorrectable_reads = uncorrectable_reads + 1;
            if (bits > 16 && !parity_programmed)
                open_stripe_uncorrectable = open_stripe_uncorrectable + 1;
            note($sformatf("die %0d read block %0d page %0d with %0d injected bit errors (%0s), parity page on die %0d %0s",
                           die_index, block, page, bits, bits > 16 ? "beyond correction" : "correctable",
                           parity_die, parity_programmed ? "programmed" : "not yet programmed"));
        end
    endtask

    // Sustained rate. Lines count from the start of their array program. The window opens
    // at the RATE_SKIP-th data line started while the host still holds unsent stores and
    // closes at the last such line, so the buffer stays full throughout.
    localparam integer RATE_SKIP = 24;
    localparam integer RATE_MIN_LINES = 64;
    integer data_lines = 0;
    localparam integer MAX_LINE_TIMES = 8192;
    real    line_time [0:MAX_LINE_TIMES-1];
    integer other_lines = 0;
    integer pressed_lines = 0;
    integer window_data_first = 0, window_data_last = 0;
    integer window_other_first = 0, window_other_last = 0;
    integer window_acks_first = 0, window_acks_last = 0;
    integer window_copies_first = 0, window_copies_last = 0;

    // Count the rows taken for erase while a load held its map entry, from its
    // map answer to its response. The stand-in and the flat netlist count none.
    integer erases_under_loads = 0;
`ifdef TB_RTL_PROBES
    reg loads_mapped;
    integer mapped_context;
    always @(posedge dut.core.buffer.clk) begin
        loads_mapped = |dut.core.buffer.reads.ent_ready;
        for (mapped_context = 0; mapped_context < 4; mapped_context = mapped_context + 1)
            if (dut.core.buffer.reads.lc_state[3*mapped_context +: 3] > 3'd1)
                loads_mapped = 1'b1;
        if (dut.core.buffer.sched.rows.erase_count && loads_mapped)
            erases_under_loads = erases_under_loads + 1;
    end
`endif

    // With +erase_trace, print every 100 us the scheduler's view of the erases:
    // program issues by group, cycles in which a store waited or no stripe could
    // be opened, the erasing groups and erase slots, slot states by kind, active
    // stripes by group, and the dies that erase or are owed a line.
`ifdef TB_RTL_PROBES
    integer trace_issues [0:1];
    integer trace_other = 0, trace_erases = 0, trace_waits = 0, trace_blocked = 0;
    reg     erase_trace = 1'b0;
    initial begin
        trace_issues[0] = 0;
        trace_issues[1] = 0;
        erase_trace = $test$plusargs("erase_trace");
    end
    always @(posedge dut.core.buffer.clk)
        if (erase_trace) begin
            if (dut.core.buffer.sched.issue && dut.core.buffer.sched.issue_data)
                trace_issues[dut.core.buffer.sched.issue_die[3]] = trace_issues[dut.core.buffer.sched.issue_die[3]] + 1;
            if (dut.core.buffer.sched.issue && !dut.core.buffer.sched.issue_data)
                trace_other = trace_other + 1;
            if (dut.core.buffer.sched.erase_go)
                trace_erases = trace_erases + 1;
            if (dut.core.buffer.sched.store_waits)
                trace_waits = trace_waits + 1;
            if (dut.core.buffer.sched.alloc_need && !dut.core.buffer.sched.cand_valid && !dut.core.buffer.sched.can_create)
                trace_blocked = trace_blocked + 1;
        end
    initial begin : erase_trace_print
        integer slot, state, stripe;
        integer kinds [0:5];
        integer stripes [0:1];
        #1;
        while (erase_trace) begin
            #(100000);
            for (state = 0; state < 6; state = state + 1)
                kinds[state] = 0;
            for (slot = 0; slot < 16; slot = slot + 1) begin
                state = dut.core.buffer.sched.slot_state[3*slot +: 3];
                if (state < 6)
                    kinds[state] = kinds[state] + 1;
            end
            stripes[0] = 0;
            stripes[1] = 0;
            for (stripe = 0; stripe < 6; stripe = stripe + 1)
                if (dut.core.buffer.sched.st_active[stripe])
                    stripes[dut.core.buffer.sched.st_group[stripe]] = stripes[dut.core.buffer.sched.st_group[stripe]] + 1;
            $display("[trace] %0.1f us: %0d data lines, %0d acks; issues %0d and %0d, parity and pad %0d, erases %0d; store waits %0d, no stripe %0d cycles; erasing %b, erase slots %b; slots free %0d open %0d closed %0d filling %0d ready %0d programming %0d; stripes %0d and %0d; dies erasing %h, owed %h",
                     $realtime / 1000.0, data_lines, host.stores_acked, trace_issues[0], trace_issues[1], trace_other, trace_erases,
                     trace_waits, trace_blocked, dut.core.buffer.sched.row_erasing, dut.core.buffer.sched.rows.es_state,
                     kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], stripes[0], stripes[1],
                     dut.core.buffer.sched.er_busy, dut.core.buffer.sched.die_owed);
            trace_issues[0] = 0;
            trace_issues[1] = 0;
            trace_other = 0;
            trace_erases = 0;
            trace_waits = 0;
            trace_blocked = 0;
        end
    end
`endif

    // count the erases each channel takes, by die, which the stand-in and the flat netlist lack
`ifdef TB_RTL_PROBES
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_erase_probe
            always @(posedge dut.core.g_channel[c].chan.core_clk)
                if (dut.core.g_channel[c].chan.cmd_accept && dut.core.g_channel[c].chan.cmd_op == 3'd0)
                    programs_taken[c + 8*dut.core.g_channel[c].chan.cmd_ce] =
                        programs_taken[c + 8*dut.core.g_channel[c].chan.cmd_ce] + 1;
                else if (dut.core.g_channel[c].chan.cmd_accept && dut.core.g_channel[c].chan.cmd_op == 3'd2) begin
                    erases_taken[c + 8*dut.core.g_channel[c].chan.cmd_ce] =
                        erases_taken[c + 8*dut.core.g_channel[c].chan.cmd_ce] + 1;
                    erase_taken_block[c + 8*dut.core.g_channel[c].chan.cmd_ce] = dut.core.g_channel[c].chan.cmd_block;
                end
        end
    endgenerate
`endif

    // count reclaim copies at the buffer's own pulse, which the stand-in and the flat netlist lack
    integer reclaim_copies = 0;
`ifdef TB_RTL_PROBES
    always @(posedge dut.core.buffer.clk)
        if (dut.core.buffer.reclaim_copy)
            reclaim_copies = reclaim_copies + 1;
`endif
    real    t_window_first = -1.0, t_window_last = -1.0;
    integer rate_target = 280;
    integer stream_tail = -1;

    initial
        if (!$value$plusargs("rate_target=%d", rate_target))
            rate_target = 280;

    task line_started(input reg data_line);
        begin
            if (data_line) begin
                if (data_lines < MAX_LINE_TIMES)
                    line_time[data_lines] = $realtime;
                data_lines = data_lines + 1;
            end
            else
                other_lines = other_lines + 1;
            if (data_line && host.sent_high < (stream_tail >= 0 ? stream_tail : host.tail)) begin
                pressed_lines = pressed_lines + 1;
                if (pressed_lines == RATE_SKIP) begin
                    t_window_first = $realtime;
                    window_data_first = data_lines;
                    window_other_first = other_lines;
                    window_acks_first = host.stores_acked;
                    window_copies_first = reclaim_copies;
                end else if (pressed_lines > RATE_SKIP) begin
                    t_window_last = $realtime;
                    window_data_last = data_lines;
                    window_other_last = other_lines;
                    window_acks_last = host.stores_acked;
                    window_copies_last = reclaim_copies;
                end
            end
        end
    endtask

    function real window_rate(input integer lines);
        window_rate = (t_window_last > t_window_first && t_window_first >= 0.0) ?
                      lines * 8192.0 / (t_window_last - t_window_first) * 1000.0 : 0.0;
    endfunction

    // The stream of a rate case ends with the requests given before its first wait_acks
    task end_of_stream;
        if (stream_tail < 0)
            stream_tail = host.tail;
    endtask

    task rate_check;
        real    data_rate, line_rate, ack_rate, span_us;
        integer window_lines, window_copies;
        begin
            window_lines = window_data_last - window_data_first;
            window_copies = window_copies_last - window_copies_first;
            span_us = (t_window_last - t_window_first) / 1000.0;
            data_rate = window_rate(window_lines - window_copies);
            line_rate = window_rate(window_lines + window_other_last - window_other_first);
            ack_rate = window_rate(window_acks_last - window_acks_first) / 128.0;
            note($sformatf("rate window %0.1f to %0.1f us: %0d data lines, %0d parity and pad lines, %0d stores acknowledged",
                           t_window_first / 1000.0, t_window_last / 1000.0, window_lines,
                           window_other_last - window_other_first, window_acks_last - window_acks_first));
            note($sformatf("flash lines %0.1f MB/s, store acknowledgements %0.1f MB/s", line_rate, ack_rate));
            note($sformatf("reclaim copies in the rate window: %0d of the %0d data lines", window_copies, window_lines));
            check(window_lines - window_copies >= RATE_MIN_LINES && span_us >= 1000.0 && data_rate >= rate_target,
                  $sformatf("sustained host data to flash %0.1f MB/s over %0d host data lines in %0.1f us with the buffer full, target %0d MB/s",
                            data_rate, window_lines - window_copies, span_us, rate_target));
        end
    endtask

    // Block erases of each group that start after the first data line, each from its first
    // die's start to its last die's end
    localparam integer ERASE_ROWS = 8;
    integer erase_block [0:2*ERASE_ROWS-1];
    integer erase_dies  [0:2*ERASE_ROWS-1];
    real    erase_start [0:2*ERASE_ROWS-1];
    real    erase_end   [0:2*ERASE_ROWS-1];
    integer erase_rows [0:1];
    integer group_block [0:1];

    initial begin
        erase_rows[0] = 0;
        erase_rows[1] = 0;
        group_block[0] = -1;
        group_block[1] = -1;
    end

    task erase_ended(input integer die_index, input integer block, input integer erase_ns);
        integer g, e, found;
        real    start;
        begin
            g = die_index / 8;
            start = $realtime - erase_ns;
            found = -1;
            for (e = g*ERASE_ROWS; e < g*ERASE_ROWS + erase_rows[g]; e = e + 1)
                if (erase_block[e] == block && erase_dies[e] < 8)
                    found = e;
            if (found < 0 && data_lines > 0 && start > line_time[0] && erase_rows[g] < ERASE_ROWS) begin
                found = g*ERASE_ROWS + erase_rows[g];
                erase_rows[g] = erase_rows[g] + 1;
                erase_block[found] = block;
                erase_dies[found] = 0;
                erase_start[found] = start;
            end
            if (found >= 0) begin
                erase_dies[found] = erase_dies[found] + 1;
                if (start < erase_start[found])
                    erase_start[found] = start;
                if (erase_dies[found] == 8) begin
                    erase_end[found] = $realtime;
                    note($sformatf("group %0d erased block %0d on its 8 dies from %0.1f to %0.1f us, %0.1f us",
                                   g, block, erase_start[found] / 1000.0, erase_end[found] / 1000.0,
                                   (erase_end[found] - erase_start[found]) / 1000.0));
                end
            end
        end
    endtask

    task block_reached(input integer g, input integer block);
        begin
            if (block > group_block[g]) begin
                if (group_block[g] >= 0)
                    note($sformatf("group %0d crosses from block %0d to block %0d (data line %0d)",
                                   g, group_block[g], block, data_lines));
                group_block[g] = block;
            end
        end
    endtask

    // The window of the boundary case runs from the first erase start to the last erase end
    task boundary_check;
        integer g, e, erased [0:1], lines;
        real    first, last, span, rate;
        reg     overlap, contained;
        begin
            first = -1.0;
            last = -1.0;
            lines = 0;
            overlap = 1'b0;
            contained = 1'b1;
            for (g = 0; g < 2; g = g + 1) begin
                erased[g] = 0;
                for (e = g*ERASE_ROWS; e < g*ERASE_ROWS + erase_rows[g]; e = e + 1)
                    if (erase_dies[e] == 8) begin
                        erased[g] = erased[g] + 1;
                        if (first < 0.0 || erase_start[e] < first)
                            first = erase_start[e];
                        if (erase_end[e] > last)
                            last = erase_end[e];
                        if (erase_start[e] < t_window_first || erase_end[e] > t_window_last)
                            contained = 1'b0;
                    end
            end
            for (e = 0; e < erase_rows[0]; e = e + 1)
                for (g = ERASE_ROWS; g < ERASE_ROWS + erase_rows[1]; g = g + 1)
                    if (erase_dies[e] == 8 && erase_dies[g] == 8 &&
                        erase_start[e] < erase_end[g] && erase_start[g] < erase_end[e])
                        overlap = 1'b1;
            for (e = 0; e < data_lines && e < MAX_LINE_TIMES; e = e + 1)
                if (line_time[e] >= first && line_time[e] <= last)
                    lines = lines + 1;
            span = last - first;
            rate = (span > 0.0) ? lines * 8192.0 / span * 1000.0 : 0.0;
            note($sformatf("block erases in the stream: %0d in group 0, %0d in group 1; blocks reached %0d and %0d",
                           erased[0], erased[1], group_block[0], group_block[1]));
            note($sformatf("host data to flash from the first erase start to the last erase end (%0.1f to %0.1f us): %0d data lines, %0.1f MB/s",
                           first / 1000.0, last / 1000.0, lines, rate));
            check(erased[0] >= 1 && erased[1] >= 1 && group_block[0] >= 1 && group_block[1] >= 1,
                  "both groups crossed a block boundary and erased a block during the stream");
            check(contained && first >= 0.0, "every erase of the stream lies inside the rate window");
            check(!overlap, "the two groups never erased at the same time during the stream");
        end
    endtask

    // SDRAM share of each client. The controller's grants count the words of the map, trace
    // capture and trace readout, the SDRAM model counts the column commands and refreshes at
    // the pins, and the USB monitor the records that arrive. The window runs from store
    // acknowledgement SHARE_FIRST to SHARE_LAST.
    localparam integer SHARE_FIRST = 512;
    localparam integer SHARE_LAST  = 4608;
    integer sdram_words [0:2];
    integer sdram_cycles = 0;
    integer capture_waits = 0;
    integer share_words [0:5];
    integer share_columns [0:1];
    integer share_refreshes [0:1];
    integer share_records [0:1];
    integer share_cycles [0:1];
    integer share_waits [0:1];
    integer share_erases [0:1];
    real    share_time [0:1];

    initial begin
        sdram_words[0] = 0;
        sdram_words[1] = 0;
        sdram_words[2] = 0;
        share_time[0] = -1.0;
        share_time[1] = -1.0;
    end

`ifdef TB_SDRAM_GRANTS
    // Sample the grant before the clock edge takes it
    always @(posedge dut.core.sdram.clk) begin
        sdram_cycles = sdram_cycles + 1;
        if (dut.core.sdram.push)
            sdram_words[dut.core.sdram.grant_q > 2 ? 2 : dut.core.sdram.grant_q] =
                sdram_words[dut.core.sdram.grant_q > 2 ? 2 : dut.core.sdram.grant_q] + 1;
        if (dut.core.sdram.tw_count != 2'd0)
            capture_waits = capture_waits + 1;
    end
`endif

    task share_mark(input integer side);
        begin
            share_time[side] = $realtime;
            share_words[3*side] = sdram_words[0];
            share_words[3*side + 1] = sdram_words[1];
            share_words[3*side + 2] = sdram_words[2];
            share_columns[side] = sdram.reads + sdram.writes;
            share_refreshes[side] = sdram.refreshes;
            share_records[side] = trace_records;
            share_cycles[side] = sdram_cycles;
            share_waits[side] = capture_waits;
            share_erases[side] = group_erases[0] + group_erases[1];
        end
    endtask

    // longest wait between two store acknowledgements in the window
    real share_ack_last = -1.0, share_ack_gap = 0.0;

    always @(host.stores_acked) begin
        if (host.stores_acked == SHARE_FIRST)
            share_mark(0);
        if (host.stores_acked == SHARE_LAST)
            share_mark(1);
        if (host.stores_acked > SHARE_FIRST && host.stores_acked <= SHARE_LAST &&
            $realtime - share_ack_last > share_ack_gap)
            share_ack_gap = $realtime - share_ack_last;
        share_ack_last = $realtime;
    end

    function real share_rate(input integer bytes);
        share_rate = (share_time[1] > share_time[0] && share_time[0] >= 0.0) ?
                     bytes / (share_time[1] - share_time[0]) * 1000.0 : 0.0;
    endfunction

    task share_check;
        integer map_words, capture_words, readout_words, columns, refreshes, records, cycles, waits;
        real    span_us, map_rate, capture_rate, readout_rate, usb_rate;
        begin
            map_words = share_words[3] - share_words[0];
            capture_words = share_words[4] - share_words[1];
            readout_words = share_words[5] - share_words[2];
            columns = share_columns[1] - share_columns[0];
            refreshes = share_refreshes[1] - share_refreshes[0];
            records = share_records[1] - share_records[0];
            cycles = share_cycles[1] - share_cycles[0];
            waits = share_waits[1] - share_waits[0];
            span_us = (share_time[1] - share_time[0]) / 1000.0;
            map_rate = share_rate(4 * map_words);
            capture_rate = share_rate(4 * capture_words);
            readout_rate = share_rate(4 * readout_words);
            usb_rate = share_rate(16 * records);
            note($sformatf("SDRAM window %0.1f to %0.1f us (store acknowledgements %0d to %0d), %0d sdram_clk cycles",
                           share_time[0] / 1000.0, share_time[1] / 1000.0, SHARE_FIRST, SHARE_LAST, cycles));
            note($sformatf("SDRAM words: map %0d (%0.1f MB/s), trace capture %0d (%0.1f MB/s), trace readout %0d (%0.1f MB/s)",
                           map_words, map_rate, capture_words, capture_rate, readout_words, readout_rate));
            note($sformatf("SDRAM refresh: %0d AUTO REFRESH commands, one per %0.2f us",
                           refreshes, refreshes > 0 ? span_us / refreshes : 0.0));
            note($sformatf("SDRAM pins: %0d READ and WRITE commands against %0d words granted",
                           columns, map_words + capture_words + readout_words));
            note($sformatf("trace readout at the USB monitor: %0d records, %0.1f MB/s; a capture word waited in %0.1f percent of the cycles",
                           records, usb_rate, cycles > 0 ? 100.0 * waits / cycles : 0.0));
            note($sformatf("longest wait between two store acknowledgements in the window: %0.1f us, %0d die erases ended in it",
                           share_ack_gap / 1000.0, share_erases[1] - share_erases[0]));
            check(span_us >= 500.0 && cycles > 0, $sformatf("SDRAM share window of %0.1f us, at least 500 us", span_us));
            check(capture_rate + readout_rate <= 200.0,
                  $sformatf("trace capture and readout together %0.1f MB/s, at most 200 MB/s", capture_rate + readout_rate));
            check(cycles > 0 && waits >= cycles * 9 / 10,
                  $sformatf("trace capture saturated: a capture word waited in %0d of %0d cycles", waits, cycles));
            check(readout_words > 0 && records > 0, "the trace readout ran in the window");
            check(columns - (map_words + capture_words + readout_words) <= 8 &&
                  (map_words + capture_words + readout_words) - columns <= 8,
                  "column commands at the SDRAM pins match the words granted, within 8");
        end
    endtask

    function reg starts_with(input string text, input string prefix);
        starts_with = (text.len() >= prefix.len()) && (text.substr(0, prefix.len() - 1) == prefix);
    endfunction

    // longest load span and store wait, sampled by request_watch
    real    load_span_max = 0.0, store_wait_max = 0.0;

    localparam [15:0] REG_DATA_LINES    = 16'h064;
    localparam [15:0] REG_PARITY_LINES  = 16'h068;
    localparam [15:0] REG_PAD_LINES     = 16'h06C;
    localparam [15:0] REG_ERASE_FAILS   = 16'h07C;
    localparam [15:0] REG_UNCORRECTABLE = 16'h084;
    localparam [15:0] REG_REBUILDS      = 16'h088;
    localparam [15:0] REG_LOST_LINES    = 16'h08C;
    localparam [15:0] REG_PROGRAM_FAILS = 16'h074;
    localparam [15:0] REG_ROW_ERASES    = 16'h078;
    localparam [15:0] REG_RECLAIM_COPIES = 16'h090;
    localparam [15:0] REG_STRIPES_SEALED = 16'h0A8;
    localparam [15:0] REG_ACCUMULATORS  = 16'h0C4;
    localparam [15:0] REG_ERASED_ROWS   = 16'h0C8;

    // print the buffer's occupancy and its erase and reclaim counts
    task note_buffer_registers;
        reg [31:0] status, slots, accumulators, erased, erases, copies;
        begin
            read_register(REG_STATUS, status);
            read_register(REG_SLOTS, slots);
            read_register(REG_ACCUMULATORS, accumulators);
            read_register(REG_ERASED_ROWS, erased);
            read_register(REG_ROW_ERASES, erases);
            read_register(REG_RECLAIM_COPIES, copies);
            note($sformatf("STATUS %h, SLOTS %h, ACCUMULATORS %h, ERASED_ROWS %h, ROW_ERASES %0d, RECLAIM_COPIES %0d",
                           status, slots, accumulators, erased, erases, copies));
        end
    endtask

    // Command sequences a flash reset can leave unfinished in a die
    localparam integer CUT_NONE            = 0;
    localparam integer CUT_READ_ADDRESS    = 1;
    localparam integer CUT_PROGRAM_ADDRESS = 2;
    localparam integer CUT_DATA_INPUT      = 3;
    localparam integer CUT_ERASE_ADDRESS   = 4;
    localparam integer CUT_ERASE_PLANES    = 5;
    localparam integer CUT_KINDS           = 6;

    function string cut_sequence(input integer kind);
        case (kind)
            CUT_READ_ADDRESS:    cut_sequence = "the address cycles of a read";
            CUT_PROGRAM_ADDRESS: cut_sequence = "the address cycles of a program";
            CUT_DATA_INPUT:      cut_sequence = "the data input of a program";
            CUT_ERASE_ADDRESS:   cut_sequence = "the address cycles of an erase";
            CUT_ERASE_PLANES:    cut_sequence = "a two-plane erase between its planes";
            default:             cut_sequence = "no command sequence";
        endcase
    endfunction

    // Flash reset with a stripe in flight (watchers further below). A program's outcome counts
    // as pending from its start in the array until a status byte with ARDY set is read from its die
    reg     [15:0] outcome_pending = 16'h0;
    reg     [15:0] left_in_sequence = 16'h0;
    integer        sequence_cut_errors = 0;
    integer        errors_at_cut [0:15];
    integer        cut_errors [0:15];
    integer        kind_at_cut [0:15];
    integer        kind_errors [0:16*CUT_KINDS-1];
    integer        seq_at_cut [0:15];
    integer        die_seq [0:15];
    integer        address_at_cut [0:15];
    integer        pending_row [0:15];
    integer        input_row [0:15];
    reg     [15:0] array_ready = 16'hFFFF;
    integer        input_cuts = 0;
    reg            stripe_watch = 1'b0;
    reg            stripe_cut_seen = 1'b0;

    task case_checks;
        integer e;
        reg [31:0] counter, lost, status;
        begin
            if (starts_with(case_name, "dr01"))
                check(host.retrains >= 1 && host.max_relink_time > 0.0 && host.max_relink_time < 1.0e6,
                      $sformatf("link retrained within 1 ms of the clock's return (%0.1f us)", host.max_relink_time / 1000.0));
            if (starts_with(case_name, "dr05"))
                check(burst_rate(1'b0) >= 396.0,
                      $sformatf("store payload entering the buffer %0.1f MB/s over acknowledgements %0d to %0d",
                                burst_rate(1'b0), RATE_FIRST, RATE_LAST));
            if (case_name == "dr04_loads_during_erase") begin
                check(load_span_max >= 2.0e6,
                      $sformatf("loads pending without a break for %0.1f us, at least 2 ms", load_span_max / 1000.0));
                check(erases_under_loads >= 4,
                      $sformatf("%0d rows taken for erase while a load held its map entry, at least 4", erases_under_loads));
                note($sformatf("longest wait for a store acknowledgement %0.1f us", store_wait_max / 1000.0));
            end
            if (case_name == "dr11_burst_no_replay")
                check(host.naks_seen == 0 && host.replays == 0 && host.timeouts == 0,
                      $sformatf("no replay request in a full-rate burst (%0d NAKs, %0d replays, %0d time-outs)",
                                host.naks_seen, host.replays, host.timeouts));
            if (starts_with(case_name, "dr11_link_reset"))
                check(host.retrains >= 1, "the link reset retrained the link");
            if (starts_with(case_name, "dr09"))
                check(host.restarts_seen >= 1, "the exchange after the core reset carried RESTART");
            if (starts_with(case_name, "dr09") && core_resets > 0)
                note($sformatf("block erases since the last core reset: %0d in group 0, %0d in group 1",
                               group_erases[0] - erases_at_core_reset[0], group_erases[1] - erases_at_core_reset[1]));
            if (case_name == "dr06_flash_reset_during_erase") begin
                for (e = 0; e < 16; e = e + 1)
                    if (cut_block[e] >= 0 && cut_block_erases[e] < 2)
                        cut_erases_missed = cut_erases_missed + 1;
                check(cut_erases_seen >= 1 && cut_erases_missed == 0,
                      $sformatf("%0d erases found in the array by a flash reset, %0d of them not issued again",
                                cut_erases_seen, cut_erases_missed));
            end
            if (case_name == "dr06_two_members_lost") begin
                read_register(REG_LOST_LINES, counter);
                read_register(REG_STATUS, status);
                check(counter == 2, $sformatf("LOST_LINES %0d for the 2 lines whose loads were lost", counter));
                check(status[7], $sformatf("STATUS %h has LINES_LOST set", status));
            end
            if (case_name == "dr06_two_fills_rebuild") begin
                read_register(REG_UNCORRECTABLE, counter);
                read_register(REG_LOST_LINES, lost);
                read_register(REG_REBUILDS, status);
                note($sformatf("REBUILDS %0d", status));
                check(counter == uncorrectable_reads && lost == 0,
                      $sformatf("UNCORRECTABLE %0d for the %0d reads beyond correction, LOST_LINES %0d",
                                counter, uncorrectable_reads, lost));
            end
            if (case_name == "flash_reset_stripe_in_flight") begin
                check(stripe_cut_seen, "the flash reset met a die awaiting its program status and two dies in the data input of its stripe");
                note_cut_errors("the flash reset");
                read_register(REG_PROGRAM_FAILS, counter);
                read_register(REG_REBUILDS, lost);
                note($sformatf("PROGRAM_FAILS %0d, REBUILDS %0d", counter, lost));
            end
            if (case_name == "log_wrap_close_barrier")
                note_buffer_registers;
            if (traffic_resets) begin
                check(inputs_cut >= 1, $sformatf("the flash resets cut %0d programs in their data input, at least 1", inputs_cut));
                note_cut_errors("a flash reset");
                note($sformatf("last acknowledgement at %0.1f us, %0d stores and %0d loads acknowledged of %0d and %0d sent, longest wait for a store acknowledgement %0.1f us",
                               last_ack_time / 1000.0, host.stores_acked, host.loads_acked, stores_pushed, loads_sent,
                               store_wait_max / 1000.0));
                read_register(REG_LOST_LINES, lost);
                check(lost == 0, $sformatf("LOST_LINES %0d, 0 after flash resets", lost));
                read_register(REG_PROGRAM_FAILS, counter);
                read_register(REG_REBUILDS, status);
                note($sformatf("PROGRAM_FAILS %0d, REBUILDS %0d", counter, status));
                note_buffer_registers;
            end
            if (case_name == "cr04_flash_reset_cut_read_erase") begin
                for (e = 0; e < 16; e = e + 1) begin
                    if (cut_block[e] >= 0 && cut_block_erases[e] < 2)
                        cut_erases_missed = cut_erases_missed + 1;
                    if (queued_cut_block[e] >= 0 && queued_cut_erases[e] < 1)
                        queued_erases_missed = queued_erases_missed + 1;
                end
                read_register(REG_ERASE_FAILS, counter);
                read_register(REG_REBUILDS, lost);
                check(cut_reads_seen >= 1 && queued_erases_cut >= 1,
                      $sformatf("a flash reset met a read in data output (%0d) and erases queued in the channels (%0d)",
                                cut_reads_seen, queued_erases_cut));
                check(cut_erases_missed == 0 && queued_erases_missed == 0,
                      $sformatf("cut erases issued again: %0d of %0d in the array and %0d of %0d queued not issued again",
                                cut_erases_missed, cut_erases_seen, queued_erases_missed, queued_erases_cut));
                check(counter == 0 && lost == 0, $sformatf("ERASE_FAILS %0d and REBUILDS %0d after the flash reset, both 0", counter, lost));
            end
            if (case_name == "cr05_core_reset_long_drain")
                check(core_reset_ended && !core_reset_timeout && host.restarts_seen > restarts_at_core_reset,
                      $sformatf("register core reset completed without CORE_RESET_TIMEOUT (ended %0d, time-out %0d, %0d exchanges with RESTART after it)",
                                core_reset_ended, core_reset_timeout, host.restarts_seen - restarts_at_core_reset));
            if (case_name == "cr02_first_store_after_pin_reset") begin
                check(t_credit >= 0.0 && t_first_ack >= t_credit && t_first_ack - t_credit <= 100000.0,
                      $sformatf("first store acknowledged %0.1f us after the credits returned from the pin reset, at most 100 us",
                                t_first_ack >= 0.0 && t_credit >= 0.0 ? (t_first_ack - t_credit) / 1000.0 : -1.0));
                note($sformatf("longest wait for a store acknowledgement %0.1f us", store_wait_max / 1000.0));
            end
            if (case_name == "dr06_uncorrectable_open_stripe")
                check(open_stripe_uncorrectable >= 1,
                      $sformatf("%0d reads beyond correction before their stripe's parity was programmed, of %0d reads with injected errors",
                                open_stripe_uncorrectable, error_reads));
            if (starts_with(case_name, "rate_"))
                rate_check;
            if (case_name == "rate_block_boundary")
                boundary_check;
            if (case_name == "dr03_trace_share")
                share_check;
            if (starts_with(case_name, "rv04"))
                check(host.retrains >= 1, "the word slip caused a retrain");
            if (case_name == "model_link_lost_tail")
                check(host.naks_seen == 0 && host.timeouts >= 1,
                      $sformatf("no replay request for the lost tail, resent after the host's time-out (%0d NAKs, %0d time-outs)",
                                host.naks_seen, host.timeouts));
            if (case_name == "model_link_request_in_exchange")
                check(host.naks_seen == 0 && host.retrains >= 2,
                      $sformatf("requests in the exchange dropped without a replay request, link trained again (%0d NAKs, %0d retrains)",
                                host.naks_seen, host.retrains));
            if (case_name == "model_link_exchange_while_up")
                check(host.retrains >= 1 && host.t_first_crc > 0.0 && host.t_link_up - host.t_first_crc < 1.0e6,
                      $sformatf("link up again %0.1f us after the first bad frame", (host.t_link_up - host.t_first_crc) / 1000.0));
            // +ack_timeout=WORDS runs the host's resend timer at that length, which must not expire
            if ($test$plusargs("ack_timeout"))
                check(host.timeouts == 0,
                      $sformatf("no host time-out with its timer at %0d words and a wire delay of %0d ns (longest run of the timer %0d words)",
                                host.ack_timeout, wire_ns, host.longest_timer));
            if (case_name == "model_link_stale_exchange_answer")
                check(host.retrains >= 2, $sformatf("both clock stops retrained the link (%0d retrains)", host.retrains));
            if (case_name == "trace_during_map_clear")
                check(trace_check_end > 0.0 && trace_check_end < last_response_time,
                      $sformatf("trace records checked by %0.1f us, before the load of a never-written chunk sent ahead of them was answered at %0.1f us, so while the map was cleared",
                                trace_check_end / 1000.0, last_response_time / 1000.0));
            if (case_name == "data_lines_count") begin : lines_counted
                integer die, programmed [0:2];
                for (e = 0; e < 3; e = e + 1)
                    programmed[e] = 0;
                for (die = 0; die < 16; die = die + 1) begin
                    programmed[0] = programmed[0] + die_data_lines[die];
                    programmed[1] = programmed[1] + die_parity_lines[die];
                    programmed[2] = programmed[2] + die_pad_lines[die];
                end
                read_register(REG_DATA_LINES, counter);
                check(counter == programmed[0], $sformatf("DATA_LINES %0d for %0d data lines programmed by the dies", counter, programmed[0]));
                read_register(REG_PARITY_LINES, counter);
                check(counter == programmed[1], $sformatf("PARITY_LINES %0d for %0d parity lines programmed by the dies", counter, programmed[1]));
                read_register(REG_PAD_LINES, counter);
                check(counter == programmed[2], $sformatf("PAD_LINES %0d for %0d pad lines programmed by the dies", counter, programmed[2]));
            end
            if (case_name == "data_lines_count" || starts_with(case_name, "rv05") ||
                starts_with(case_name, "stripes_sealed")) begin
                read_register(REG_STRIPES_SEALED, counter);
                check(counter == padded_stripes, $sformatf("STRIPES_SEALED %0d for %0d stripes with a pad line programmed by the dies",
                                                           counter, padded_stripes));
            end
            if (case_name == "link_response_interval")
                check(host.ctrl_gaps_response_ahead > 0,
                      $sformatf("a load response went ahead of a due control frame in %0d gaps (longest %0d words)",
                                host.ctrl_gaps_response_ahead, host.longest_ctrl_gap_response));
        end
    endtask

    // ------------------------------------------------------------------
    // Flash reset with a stripe in flight
    // ------------------------------------------------------------------

    initial
        for (k = 0; k < 16; k = k + 1) begin
            errors_at_cut[k] = 0;
            cut_errors[k] = 0;
            kind_at_cut[k] = CUT_NONE;
            die_seq[k] = 0;
            pending_row[k] = -1;
            input_row[k] = -1;
        end

    initial
        for (k = 0; k < 16*CUT_KINDS; k = k + 1)
            kind_errors[k] = 0;

    // Bring a die's count apart up to its present command error count
    task automatic count_cut_errors(input integer die_index, input integer errors);
        integer added;
        begin
            added = errors - errors_at_cut[die_index] - cut_errors[die_index];
            cut_errors[die_index] = cut_errors[die_index] + added;
            kind_errors[CUT_KINDS*die_index + kind_at_cut[die_index]] =
                kind_errors[CUT_KINDS*die_index + kind_at_cut[die_index]] + added;
            sequence_cut_errors = sequence_cut_errors + added;
        end
    endtask

    task note_cut_errors(input string reset);
        integer die_index, kind;
        for (die_index = 0; die_index < 16; die_index = die_index + 1)
            for (kind = 1; kind < CUT_KINDS; kind = kind + 1)
                if (kind_errors[CUT_KINDS*die_index + kind] != 0)
                    note($sformatf("die %0d: %0d command errors while %0s left it in %0s, counted apart",
                                   die_index, kind_errors[CUT_KINDS*die_index + kind], reset, cut_sequence(kind)));
    endtask

    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_stripe_watch
            // track program outcomes not yet read
            always @(g_die[w].die.programs)
                if (g_die[w].die.programs != 0) begin
                    outcome_pending[w] = 1'b1;
                    pending_row[w] = g_die[w].die.array_block[0] * PAGES + g_die[w].die.array_page[0];
                end

            always @(negedge onfi_re_n[w%8])
                if (onfi_ce_n[2*(w%8) + w/8] === 1'b0 && g_die[w].die.status_mode && g_die[w].die.ardy)
                    outcome_pending[w] = 1'b0;

            // Sample every 20 ns, while a flash reset waits for a stripe, the row of a program
            // in data input once its address is latched
            initial begin : input_watch
                wait (stripe_watch);
                forever begin
                    #(20);
                    if (g_die[w].die.seq == 4'd3 || g_die[w].die.seq == 4'd4 ||
                        (g_die[w].die.seq == 4'd2 && (g_die[w].die.second_plane || g_die[w].die.addr_count == 5)))
                        input_row[w] = g_die[w].die.row_block[0] * PAGES + g_die[w].die.row_page[0];
                    else
                        input_row[w] = -1;
                    array_ready[w] = g_die[w].die.ardy;
                end
            end

            always @(g_die[w].die.seq)
                die_seq[w] = g_die[w].die.seq;

            // Note the sequence a flash reset leaves unfinished: the data input as sampled
            // above, or the address cycles of a read, program or erase, or a two-plane erase
            // between its planes. A die still in the sequence that an earlier reset left keeps
            // that stay and its count.
            always @(input_cuts)
                if (input_cuts != 0 && !left_in_sequence[w]) begin
                    if (input_row[w] >= 0)
                        kind_at_cut[w] = CUT_DATA_INPUT;
                    else
                        case (die_seq[w])
                            4'd1:    kind_at_cut[w] = CUT_READ_ADDRESS;
                            4'd2:    kind_at_cut[w] = CUT_PROGRAM_ADDRESS;
                            4'd5:    kind_at_cut[w] = CUT_ERASE_ADDRESS;
                            4'd6:    kind_at_cut[w] = CUT_ERASE_PLANES;
                            default: kind_at_cut[w] = CUT_NONE;
                        endcase
                    if (kind_at_cut[w] != CUT_NONE) begin
                        left_in_sequence[w] = 1'b1;
                        cut_errors[w] = 0;
                        errors_at_cut[w] = g_die[w].die.command_errors;
                        seq_at_cut[w] = g_die[w].die.seq;
                        address_at_cut[w] = g_die[w].die.addr_count;
                    end
                end

            // Count apart the command errors of a die that a flash reset left inside a command
            // sequence, until it leaves that sequence, because the die model reports the status
            // read and the next command there by design. The die leaves at a new state, at
            // address cycles started again, or at its first command other than 70h.
            always @(g_die[w].die.seq or g_die[w].die.addr_count or g_die[w].die.command_errors)
                if (left_in_sequence[w]) begin
                    count_cut_errors(w, g_die[w].die.command_errors);
                    if (g_die[w].die.seq != seq_at_cut[w] || g_die[w].die.addr_count < address_at_cut[w])
                        left_in_sequence[w] = 1'b0;
                end

            // A command that opens the same sequence again changes neither the state nor an
            // empty address count, so take the command latch itself, once the die has taken it
            always @(posedge onfi_we_n[w%8]) begin : command_watch
                real latched_at;
                latched_at = $realtime;
                if (left_in_sequence[w] && onfi_ce_n[2*(w%8) + w/8] === 1'b0 && onfi_cle[w%8] === 1'b1 &&
                    onfi_ale[w%8] === 1'b0 && onfi_dq[8*(w%8) +: 8] !== 8'h70) begin
                    #(0.1);
                    if (left_in_sequence[w] && g_die[w].die.t_we_latch == latched_at) begin
                        count_cut_errors(w, g_die[w].die.command_errors);
                        left_in_sequence[w] = 1'b0;
                    end
                end
            end
        end
    endgenerate

    // A die whose program outcome is not yet read, with at least two other dies of its
    // group in the data input of the same row
    function integer stripe_in_flight(input dummy);
        integer waiting, other, members;
        begin
            stripe_in_flight = -1;
            for (waiting = 0; waiting < 16; waiting = waiting + 1)
                if (outcome_pending[waiting] && stripe_in_flight < 0) begin
                    members = 0;
                    for (other = 8 * (waiting / 8); other < 8 * (waiting / 8) + 8; other = other + 1)
                        if (other != waiting && input_row[other] == pending_row[waiting])
                            members = members + 1;
                    if (members >= 2)
                        stripe_in_flight = waiting;
                end
        end
    endfunction

    // Hold the flash reset, for at most 5 ms, until a stripe is in flight, then note the
    // dies left in data input
    task wait_stripe_in_flight;
        integer tries, waiting, die_index;
        string  inputs;
        begin
            stripe_watch = 1'b1;
            #(40);
            for (tries = 0; tries < 250000 && stripe_in_flight(1'b0) < 0 && !timed_out; tries = tries + 1)
                #(20);
            waiting = stripe_in_flight(1'b0);
            if (waiting < 0) begin
                note($sformatf("no stripe in flight after a wait of %0.1f us, flash reset written anyway", tries * 0.02));
            end else begin
                stripe_cut_seen = 1'b1;
                inputs = "";
                for (die_index = 8 * (waiting / 8); die_index < 8 * (waiting / 8) + 8; die_index = die_index + 1)
                    if (input_row[die_index] == pending_row[waiting])
                        inputs = {inputs, $sformatf(" %0d", die_index)};
                note($sformatf("flash reset after a wait of %0.1f us: die %0d %0s its program of block %0d page %0d, dies%0s in the data input of the same row",
                               tries * 0.02, waiting, array_ready[waiting] ? "has ended" : "runs",
                               pending_row[waiting] / PAGES, pending_row[waiting] % PAGES, inputs));
            end
            input_cuts = input_cuts + 1;
        end
    endtask

    // Hold the next stimulus line, for at most limit_us, until a die is in the data input of a
    // program with its row latched or programs its array, so that a flash reset written next
    // meets a page that is not yet programmed
    integer exposed_waits = 0;
    integer exposed_misses = 0;

    function reg page_exposed(input dummy);
        integer die_index;
        begin
            page_exposed = (program_busy != 16'h0);
            for (die_index = 0; die_index < 16; die_index = die_index + 1)
                if (input_row[die_index] >= 0)
                    page_exposed = 1'b1;
        end
    endfunction

    task wait_exposed(input integer limit_us);
        integer die_index;
        real    since;
        string  dies;
        begin
            stripe_watch = 1'b1;
            since = $realtime;
            #(40);
            while (!page_exposed(1'b0) && $realtime - since < limit_us * 1000.0 && !timed_out)
                #(20);
            exposed_waits = exposed_waits + 1;
            if (!page_exposed(1'b0)) begin
                exposed_misses = exposed_misses + 1;
                note($sformatf("no page exposed within %0d us", limit_us));
            end else begin
                dies = "";
                for (die_index = 0; die_index < 16; die_index = die_index + 1) begin
                    if (input_row[die_index] >= 0)
                        dies = {dies, $sformatf(" %0d (data input, block %0d page %0d)", die_index,
                                                input_row[die_index] / PAGES, input_row[die_index] % PAGES)};
                    if (program_busy[die_index])
                        dies = {dies, $sformatf(" %0d (programming block %0d page %0d)", die_index,
                                                pending_row[die_index] / PAGES, pending_row[die_index] % PAGES)};
                end
                note($sformatf("pages exposed after %0.1f us:%0s", ($realtime - since) / 1000.0, dies));
            end
        end
    endtask

    // Note the dies that a flash reset leaves in the data input of a program or in address
    // cycles, and those whose program status is still unread, then count apart the command
    // errors of the former
    task note_reset_dies;
        integer die_index;
        string  inputs, addresses, waiting, kind;
        begin
            inputs = "";
            addresses = "";
            waiting = "";
            for (die_index = 0; die_index < 16; die_index = die_index + 1) begin
                if (input_row[die_index] >= 0 && left_in_sequence[die_index] && kind_at_cut[die_index] == CUT_DATA_INPUT) begin
                    inputs = {inputs, $sformatf(" %0d (block %0d page %0d, since an earlier reset)", die_index,
                                                input_row[die_index] / PAGES, input_row[die_index] % PAGES)};
                end else if (input_row[die_index] >= 0) begin
                    inputs = {inputs, $sformatf(" %0d (block %0d page %0d)", die_index,
                                                input_row[die_index] / PAGES, input_row[die_index] % PAGES)};
                    inputs_cut = inputs_cut + 1;
                end

                // name the address cycles by their command
                case (die_seq[die_index])
                    1:       kind = "read";
                    2:       kind = "program";
                    5:       kind = "erase";
                    6:       kind = "between erase planes";
                    default: kind = "";
                endcase
                if (input_row[die_index] < 0 && kind.len() != 0 && left_in_sequence[die_index])
                    addresses = {addresses, $sformatf(" %0d (%0s, since an earlier reset)", die_index, kind)};
                else if (input_row[die_index] < 0 && kind.len() != 0)
                    addresses = {addresses, $sformatf(" %0d (%0s)", die_index, kind)};

                if (outcome_pending[die_index])
                    waiting = {waiting, $sformatf(" %0d (block %0d page %0d)", die_index,
                                                  pending_row[die_index] / PAGES, pending_row[die_index] % PAGES)};
            end
            if (inputs.len() == 0)
                inputs = " none";
            if (addresses.len() == 0)
                addresses = " none";
            if (waiting.len() == 0)
                waiting = " none";
            note($sformatf("flash reset: dies in data input:%0s; in address cycles:%0s; awaiting program status:%0s",
                           inputs, addresses, waiting));
            input_cuts = input_cuts + 1;
        end
    endtask

    // Take the dies at the end of the reset pulse itself, because the register write that
    // starts it takes about 1 us, in which another die may enter data input
`ifdef TB_RTL_PROBES
    reg flash_reset_seen = 1'b0;

    always @(posedge dut.flash_rst)
        if (traffic_resets && t_start > 0.0)
            flash_reset_seen = 1'b1;

    always @(negedge dut.flash_rst)
        if (flash_reset_seen) begin
            flash_reset_seen = 1'b0;
            note_reset_dies;
        end
`endif

    // ------------------------------------------------------------------
    // Case
    // ------------------------------------------------------------------
    integer timeout_ms;
    integer total_die_errors;
    integer total_programs, total_reads, total_erases, total_aborts, total_glitches, total_unused;

    // Heartbeat every 500 us of simulated time
    initial begin : heartbeat
        forever begin
            #(500000);
            note($sformatf("heartbeat: line %0d, link %0s, %0d requests acknowledged, %0d of %0d responses checked",
                           stim_line, host.state == 2 ? "up" : "training", host.stores_acked + host.loads_acked,
                           exp_matched, exp_count));
        end
    end

    // Sample every microsecond the longest span with a load pending at the host,
    // the longest wait for a store acknowledgement while a store is pushed, and
    // the time of the last acknowledgement (last_ack_time, declared above).

    initial begin : request_watch
        real    store_since;
        integer acked_before, requests_before;
        load_since = -1.0;
        store_since = -1.0;
        acked_before = 0;
        requests_before = 0;
        forever begin
            #(1000);
            if (host.stores_acked + host.loads_acked != requests_before) begin
                requests_before = host.stores_acked + host.loads_acked;
                last_ack_time = $realtime;
            end
            if (host.loads_pending(1'b0) != 0) begin
                if (load_since < 0.0)
                    load_since = $realtime;
                if ($realtime - load_since > load_span_max)
                    load_span_max = $realtime - load_since;
            end else
                load_since = -1.0;
            if (stores_pushed > host.stores_acked && host.stores_acked == acked_before) begin
                if (store_since < 0.0)
                    store_since = $realtime;
                if ($realtime - store_since > store_wait_max)
                    store_wait_max = $realtime - store_since;
            end else
                store_since = -1.0;
            acked_before = host.stores_acked;
        end
    end

    // A case that acknowledges no request, checks no response and reads no
    // stimulus line for stall_ms of simulated time ends as failed at once, so
    // that a stall costs minutes instead of the whole time-out.
    integer stall_ms;
    reg     stalled = 1'b0;

    initial begin : stall_watch
        integer signature, last_signature, quiet_us;
        if (!$value$plusargs("stall_ms=%d", stall_ms))
            stall_ms = 25;
        last_signature = -1;
        quiet_us = 0;
        forever begin
            #(500000);
            signature = stim_line + host.stores_acked + host.loads_acked + exp_matched;
            if (signature != last_signature) begin
                last_signature = signature;
                quiet_us = 0;
            end else
                quiet_us = quiet_us + 500;
            if (stall_ms > 0 && quiet_us >= stall_ms * 1000 && !timed_out) begin
                stalled = 1'b1;
                timed_out = 1'b1;
                note($sformatf("stalled: no progress for %0d ms at line %0d", stall_ms, stim_line));
                #(20000);
                finish_case;
            end
        end
    end

    initial begin : watchdog
        if (!$value$plusargs("timeout_ms=%d", timeout_ms))
            timeout_ms = 50;
        case_timeout_ns = timeout_ms * 1.0e6;
        #(case_timeout_ns);
        timed_out = 1'b1;
        note($sformatf("time-out after %0d ms of simulated time", timeout_ms));
        // give the main process 20 us to finish, then end the case from here
        #(20000);
        finish_case;
    end

    initial begin : main
        if (!$value$plusargs("case=%s", case_name))
            case_name = "smoke";
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        note($sformatf("case %s from %s, dies of %0d blocks of %0d pages, %0d line slots per die",
                       case_name, case_dir, BLOCKS, PAGES, LINES_PER_DIE));
        read_expected({case_dir, "/", case_name, ".exp"});
        note($sformatf("%0d expected responses", exp_count));

        // power-up
        rst_n = 1'b0;
        #(1000);
        rst_n = 1'b1;
        note("reset released, waiting for the link");
        wait (host.state == 2 || timed_out);
        check(!timed_out, "link up");
        note($sformatf("link up, host relinked %0d times", host.link_ups));

        t_start = $realtime;
        traffic_resets = starts_with(case_name, "flash_reset_traffic") || starts_with(case_name, "flash_reset_heavy") ||
                         starts_with(case_name, "flash_reset_exposed") || starts_with(case_name, "flash_reset_log_wrap");
        stripe_watch = traffic_resets;
        if (case_name == "cr05_core_reset_long_drain") begin
            note("16 bit errors in every sector read until the core reset is over");
            read_errors_everywhere = 16;
        end
        if (!timed_out)
            run_stimulus({case_dir, "/", case_name, ".stim"});
        note($sformatf("stimulus done at line %0d: %0d requests, %0d loads", stim_line, requests, loads_sent));

        // drain
        wait_loads_answered;
        while (exp_matched < exp_count && !timed_out)
            #(1000);
        #(2000);
        finish_case;
    end

    // Final checks, from the main process or from the watchdog when the main process is stuck
    reg finishing = 1'b0;

    task finish_case;
        begin
            if (!finishing) begin
                finishing = 1'b1;
                final_checks;
            end
        end
    endtask

    task final_checks;
        begin
            collect = 1'b1;
            #(1);
            total_die_errors = 0;
            total_programs = 0;
            total_reads = 0;
            total_erases = 0;
            total_aborts = 0;
            total_glitches = 0;
            total_unused = 0;
            for (k = 0; k < 16; k = k + 1) begin
                total_unused = total_unused + die_unused_faults[k];
                total_aborts = total_aborts + die_aborts[k];
                total_glitches = total_glitches + die_glitches[k];
                total_die_errors = total_die_errors + die_errors[k];
                total_programs = total_programs + die_programs[k];
                total_reads = total_reads + die_reads[k];
                total_erases = total_erases + die_erases[k];
            end

            check(!stalled, $sformatf("progress at least every %0d ms", stall_ms));
            check(!timed_out || stalled, $sformatf("case finished within %0d ms", timeout_ms));
            check(host.all_acked(1'b0), $sformatf("every request acknowledged (%0d stores, %0d loads)",
                                                 host.stores_acked, host.loads_acked));
            check(exp_matched == exp_count, $sformatf("%0d of %0d expected responses arrived", exp_matched, exp_count));
            check(loads_sent == exp_count, $sformatf("%0d loads sent for %0d expected responses", loads_sent, exp_count));
            check(mismatches == 0, $sformatf("%0d responses differ from the expected file", mismatches));
            check(unexpected == 0, $sformatf("%0d responses without an expected line", unexpected));
            check(total_die_errors - sequence_cut_errors == 0,
                  $sformatf("%0d die timing, page-order or command errors", total_die_errors - sequence_cut_errors));
            check(total_unused == 0, $sformatf("%0d injected program failures or bit errors never met a program or read",
                                                total_unused));
            check(total_aborts == 0 || pin_resets > 0,
                  $sformatf("%0d die operations aborted by FFh without a pin reset", total_aborts));
            check(sdram.errors(1'b0) == 0, $sformatf("%0d SDRAM timing or command errors", sdram.errors(1'b0)));
            check(host.protocol_errors == 0, $sformatf("%0d link protocol errors seen by the host", host.protocol_errors));
            check(host.ctrl_gap_errors == 0,
                  $sformatf("device control frames at most 200 words apart start to start, 235 with a load response ahead of the due frame, never two (longest %0d and %0d, %0d gaps failed)",
                            host.longest_ctrl_gap, host.longest_ctrl_gap_response, host.ctrl_gap_errors));
            check(usb.protocol_errors == 0 && register_errors == 0,
                  $sformatf("%0d USB protocol errors, %0d failed register accesses", usb.protocol_errors, register_errors));
            if (exposed_waits > 0)
                check(exposed_misses == 0, $sformatf("%0d of %0d wait_exposed lines found an exposed page",
                                                     exposed_waits - exposed_misses, exposed_waits));
            check(reg_mismatches == 0 && rexp_next == rexp_count,
                  $sformatf("register accesses against the expected file: %0d differ, %0d of %0d expected lines used",
                            reg_mismatches, rexp_next, rexp_count));
            case_checks;

            note($sformatf("link: %0d frames sent, %0d replays, %0d NAKs seen, %0d retrains, %0d time-outs, %0d bad frames received",
                           host.frames_sent, host.replays, host.naks_seen, host.retrains, host.timeouts, host.rx_bad_frames));
            note($sformatf("link: host's resend timer ran at most %0d words of %0d", host.longest_timer, host.ack_timeout));
            note($sformatf("flash: %0d page programs, %0d page reads, %0d block erases, %0d zero-width strobe pulses ignored",
                           total_programs, total_reads, total_erases, total_glitches));
            note($sformatf("flash lines: %0d data, %0d parity and pad; %0d reads with injected errors",
                           data_lines, other_lines, error_reads));
`ifdef TB_RTL_PROBES
            if (reclaim_copies > 0 && data_lines > reclaim_copies)
                note($sformatf("reclaim: %0d lines copied for %0d host data lines, %0.3f copies per host line",
                               reclaim_copies, data_lines - reclaim_copies, reclaim_copies * 1.0 / (data_lines - reclaim_copies)));
`endif
            if (burst_rate(1'b0) > 0.0)
                note($sformatf("store acknowledgement rate %0.1f MB/s", burst_rate(1'b0)));
            $display("[tb] case %s simulated %0.1f us", case_name, $realtime / 1000.0);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "case %s failed", case_name);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // Scheduler probe
    // ------------------------------------------------------------------

    // +sched_probe=US prints a summary of the scheduler every US microseconds, and
    // each stripe, row record and flush as it happens. It only reads the design.
`ifdef TB_RTL_PROBES
    integer probe_span_us = 0;
    real    probe_next;
    integer probe_cycles, probe_waits;
    integer probe_data [0:1], probe_other [0:1], probe_opened [0:1];
    integer probe_erasing [0:1], probe_erase_busy [0:1], probe_erase_owed [0:1];
    integer probe_transfers, probe_states [0:7], probe_acked;
    integer probe_g, probe_i, probe_n;
    reg [5:0] probe_building, probe_idle_q, probe_space_q, probe_idle, probe_space, probe_flush;
    reg       probe_flush_q;

    initial begin
        if (!$value$plusargs("sched_probe=%d", probe_span_us))
            probe_span_us = 0;
        probe_next = probe_span_us * 1000.0;
        probe_acked = 0;
        probe_building = 6'd0;
        probe_idle_q = 6'd0;
        probe_space_q = 6'd0;
        probe_flush_q = 1'b0;
        probe_idle = 6'd0;
        probe_space = 6'd0;
        probe_flush = 6'd0;
        probe_clear;
    end

    task probe_clear;
        begin
            probe_cycles = 0;
            probe_waits = 0;
            probe_transfers = 0;
            for (probe_g = 0; probe_g < 2; probe_g = probe_g + 1) begin
                probe_data[probe_g] = 0;
                probe_other[probe_g] = 0;
                probe_opened[probe_g] = 0;
                probe_erasing[probe_g] = 0;
                probe_erase_busy[probe_g] = 0;
                probe_erase_owed[probe_g] = 0;
            end
            for (probe_i = 0; probe_i < 8; probe_i = probe_i + 1)
                probe_states[probe_i] = 0;
        end
    endtask

    function real probe_mean(input integer count);
        probe_mean = probe_cycles > 0 ? count * 1.0 / probe_cycles : 0.0;
    endfunction

    always @(posedge dut.core.buffer.clk)
        if (probe_span_us > 0) begin
            probe_cycles = probe_cycles + 1;

            // count issues and waits
            if (dut.core.buffer.sched.issue) begin
                probe_g = dut.core.buffer.sched.issue_die[3];
                if (dut.core.buffer.sched.issue_data)
                    probe_data[probe_g] = probe_data[probe_g] + 1;
                else
                    probe_other[probe_g] = probe_other[probe_g] + 1;
            end
            if (dut.core.buffer.sched.alloc_need)
                probe_waits = probe_waits + 1;
            for (probe_g = 0; probe_g < 2; probe_g = probe_g + 1) begin
                if (dut.core.buffer.sched.row_erasing[probe_g])
                    probe_erasing[probe_g] = probe_erasing[probe_g] + 1;
                for (probe_i = 0; probe_i < 8; probe_i = probe_i + 1) begin
                    probe_erase_busy[probe_g] = probe_erase_busy[probe_g] + dut.core.buffer.sched.er_busy[8*probe_g + probe_i];
                    if (dut.core.buffer.sched.die_owed[8*probe_g + probe_i] &&
                        (dut.core.buffer.sched.er_todo[16*probe_g + probe_i] || dut.core.buffer.sched.er_todo[16*probe_g + 8 + probe_i]))
                        probe_erase_owed[probe_g] = probe_erase_owed[probe_g] + 1;
                end
            end
            for (probe_i = 0; probe_i < 8; probe_i = probe_i + 1)
                probe_transfers = probe_transfers + dut.core.buffer.sched.xf_active[probe_i];
            for (probe_i = 0; probe_i < 16; probe_i = probe_i + 1)
                probe_states[dut.core.buffer.sched.slot_state[3*probe_i +: 3]] =
                    probe_states[dut.core.buffer.sched.slot_state[3*probe_i +: 3]] + 1;

            // note why the selector sealed, from its reasons a cycle before the seal
            for (probe_i = 0; probe_i < 6; probe_i = probe_i + 1)
                if (dut.core.buffer.select.seal[probe_i]) begin
                    probe_idle[probe_i] = probe_idle_q[probe_i];
                    probe_space[probe_i] = probe_space_q[probe_i];
                    probe_flush[probe_i] = probe_flush_q;
                end
            probe_idle_q = dut.core.buffer.select.seal_now_d;
            probe_space_q = dut.core.buffer.select.space_seal_d;
            probe_flush_q = dut.core.buffer.select.flush_all_d;

            // print stripes opened and sealed
            if (dut.core.buffer.sched.create) begin
                probe_g = dut.core.buffer.sched.create_group_q;
                probe_opened[probe_g] = probe_opened[probe_g] + 1;
                $display("[probe] %0.1f us stripe opened: accumulator %0d, group %0d, block %0d, page %0d", $realtime / 1000.0,
                         dut.core.buffer.sched.free_acc_q, probe_g, dut.core.buffer.sched.grp_block[10*probe_g +: 10],
                         dut.core.buffer.sched.grp_page[6*probe_g +: 6]);
            end
            for (probe_i = 0; probe_i < 6; probe_i = probe_i + 1)
                if (probe_building[probe_i] && !dut.core.buffer.sched.st_building[probe_i]) begin
                    probe_n = 0;
                    for (probe_g = 0; probe_g < 8; probe_g = probe_g + 1)
                        probe_n = probe_n + dut.core.buffer.sched.st_taken[8*probe_i + probe_g];
                    $display("[probe] %0.1f us stripe sealed: accumulator %0d, group %0d, page %0d, %0d lines%0s%0s%0s", $realtime / 1000.0,
                             probe_i, dut.core.buffer.sched.st_group[probe_i], dut.core.buffer.sched.st_page[6*probe_i +: 6], probe_n,
                             probe_idle[probe_i] ? ", idle" : "", probe_space[probe_i] ? ", space" : "",
                             probe_flush[probe_i] ? ", flush" : "");
                    probe_idle[probe_i] = 1'b0;
                    probe_space[probe_i] = 1'b0;
                    probe_flush[probe_i] = 1'b0;
                end
            probe_building = dut.core.buffer.sched.st_building;

            // print row records and flushes
            if (dut.core.buffer.sched.rows.row_event)
                $display("[probe] %0.1f us row %0s: group %0d, block %0d, value %0d", $realtime / 1000.0,
                         dut.core.buffer.sched.rows.row_code == 2'd0 ? "erase started" :
                         dut.core.buffer.sched.rows.row_code == 2'd1 ? "erase done" :
                         dut.core.buffer.sched.rows.row_code == 2'd2 ? "reclaim started" : "reclaim done",
                         dut.core.buffer.sched.rows.row_group, dut.core.buffer.sched.rows.row_block,
                         dut.core.buffer.sched.rows.row_value);
            if (dut.core.buffer.sched.flush_req) begin
                probe_n = 0;
                // count Open slots
                for (probe_i = 0; probe_i < 16; probe_i = probe_i + 1)
                    probe_n = probe_n + (dut.core.buffer.sched.slot_state[3*probe_i +: 3] == 3'd1);
                $display("[probe] %0.1f us flush: %0d requests sent, %0d of them unacknowledged, %0d Open slots, stripes building %b",
                         $realtime / 1000.0, host.sent_high, host.sent_high - host.head, probe_n, dut.core.buffer.sched.st_building);
            end

            // print the span
            if ($realtime >= probe_next) begin
                $display("[probe] %0.1f us span: lines %0d/%0d data, %0d/%0d parity and pad, %0d/%0d stripes opened, %0d stores acknowledged, store waits %0.2f, erasing %0.2f/%0.2f, dies erasing %0.2f/%0.2f, erases held by an owed line %0.2f/%0.2f, channels in transfer %0.2f, slots free %0.1f open %0.1f closed %0.1f filling %0.1f ready %0.1f programming %0.1f",
                         $realtime / 1000.0, probe_data[0], probe_data[1], probe_other[0], probe_other[1],
                         probe_opened[0], probe_opened[1], host.stores_acked - probe_acked, probe_mean(probe_waits),
                         probe_mean(probe_erasing[0]), probe_mean(probe_erasing[1]),
                         probe_mean(probe_erase_busy[0]), probe_mean(probe_erase_busy[1]),
                         probe_mean(probe_erase_owed[0]), probe_mean(probe_erase_owed[1]), probe_mean(probe_transfers),
                         probe_mean(probe_states[0]), probe_mean(probe_states[1]), probe_mean(probe_states[2]),
                         probe_mean(probe_states[3]), probe_mean(probe_states[4]), probe_mean(probe_states[5]));
                probe_acked = host.stores_acked;
                probe_next = probe_next + probe_span_us * 1000.0;
                probe_clear;
            end
        end
`endif

endmodule
