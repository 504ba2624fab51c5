// USB FIFO bridge testbench

`timescale 1ns/1ps

module tb_usb_fifo;

    reg core_clk = 1'b0;
    always #9.091 core_clk = !core_clk;

    reg usb_rst  = 1'b1;
    reg core_rst = 1'b1;

    integer passed = 0;
    integer failed = 0;
    integer seed = 3;

    task check(input cond, input [8*48-1:0] what);
        begin
            if (cond)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 20)
                    $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    // USB chip model and bus
    wire       usb_clk, rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n, d_oe;
    wire [7:0] d, d_out;

    usb_host chip (.clkout(usb_clk), .d(d), .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n),
                   .oe_n(oe_n), .siwu_n(siwu_n));

    assign d = d_oe ? d_out : 8'hzz;

    // Trace packets: header, count, 16 bytes per record
    // a packet once started is always finished, so the source never withdraws valid
    reg        trace_want = 1'b0;
    wire       trace_on;
    wire [7:0] trace_byte;
    wire       trace_last;
    wire       trace_ready;
    integer    trace_index = 0;
    integer    trace_sent = 0;
    localparam TRACE_RECORDS = 3;

    assign trace_on   = trace_want || (trace_index != 0);
    assign trace_last = (trace_index == 2 + 16 * TRACE_RECORDS - 1);
    assign trace_byte = (trace_index == 0) ? 8'h74 : (trace_index == 1) ? TRACE_RECORDS : trace_index[7:0];

    always @(posedge usb_clk) begin
        if (trace_on && trace_ready) begin
            trace_index <= trace_last ? 0 : trace_index + 1;
            if (trace_last)
                trace_sent <= trace_sent + 1;
        end
    end

    // Register file on core_clk: 64 registers, answered after a random delay
    wire        reg_valid, reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    reg         reg_done = 1'b0;
    reg  [7:0]  reg_status;
    reg  [31:0] reg_rdata;
    reg  [31:0] regs [0:63];
    integer     delay = -1;
    reg         pend_write;
    reg  [15:0] pend_addr;
    reg  [31:0] pend_data;

    always @(posedge core_clk) begin
        reg_done <= 1'b0;
        if (reg_valid) begin
            delay      = $unsigned($random(seed)) % 20;
            pend_write = reg_write;
            pend_addr  = reg_addr;
            pend_data  = reg_wdata;
        end else if (delay == 0) begin
            delay = -1;
            reg_done <= 1'b1;
            if (pend_addr[1:0] != 2'd0 || pend_addr >= 16'h100) begin
                reg_status <= 8'h02;
                reg_rdata  <= 32'd0;
            end else begin
                reg_status <= 8'h00;
                if (pend_write)
                    regs[pend_addr[7:2]] = pend_data;
                reg_rdata <= regs[pend_addr[7:2]];
            end
        end else if (delay > 0)
            delay = delay - 1;
    end

    usb_fifo dut (
        .clk(usb_clk), .rst(usb_rst), .d_in(d), .d_out(d_out), .d_oe(d_oe),
        .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(siwu_n),
        .trace_valid(trace_on), .trace_ready(trace_ready), .trace_byte(trace_byte), .trace_last(trace_last),
        .core_clk(core_clk), .core_rst(core_rst),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata)
    );

    // Fail once the bridge has moved no byte in either direction for stall_us
    // of simulated time (+stall_us).
    integer stall_us = 200;
    time    last_progress = 0;
    always @(posedge usb_clk)
        if (!rd_n || !wr_n)
            last_progress = $time;

    initial begin
        if ($value$plusargs("stall_us=%d", stall_us))
            $display("progress watch: %0d us", stall_us);
        forever begin
            #1000;
            if ($time - last_progress > stall_us * 1000) begin
                $display("FAIL %0t no byte read from or written to the USB chip for %0d us", $time, stall_us);
                $display("  %0d responses received", chip.responses);
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1, "USB bridge made no progress");
            end
        end
    end

    reg  [31:0] model [0:63];
    reg  [31:0] value;
    reg  [7:0]  status;
    integer     i, n, responses;

    initial begin
        for (i = 0; i < 64; i = i + 1) begin
            regs[i]  = 32'd0;
            model[i] = 32'd0;
        end
        repeat (4) @(posedge usb_clk);
        usb_rst  <= 1'b0;
        core_rst <= 1'b0;
        repeat (8) @(posedge core_clk);

        $display("phase 1: register writes and reads");
        for (n = 0; n < 200; n = n + 1) begin
            i = $unsigned($random(seed)) % 64;
            if ($unsigned($random(seed)) % 2) begin
                value = $random(seed);
                chip.write_register(i * 4, value, status);
                check(status == 8'h00, "write status");
                model[i] = value;
            end else begin
                chip.read_register(i * 4, value, status);
                check(status == 8'h00 && value == model[i], "read data");
            end
        end

        $display("phase 2: bad address and unknown command");
        chip.read_register(16'h0202, value, status);
        check(status == 8'h02 && value == 32'd0, "unaligned address");
        responses = chip.responses;
        chip.send_byte(8'hA5);
        chip.wait_response(responses + 1, 10000, status[0]);
        check(chip.last_kind == 8'h3F && chip.last_status == 8'hA5, "unknown byte echoed");

        $display("phase 3: trace packets between responses");
        trace_want = 1'b1;
        for (n = 0; n < 50; n = n + 1) begin
            i = $unsigned($random(seed)) % 64;
            chip.read_register(i * 4, value, status);
            check(status == 8'h00 && value == model[i], "read during trace");
        end
        trace_want = 1'b0;
        repeat (200) @(posedge usb_clk);
        $display("  %0d trace packets sent, %0d records received", trace_sent, chip.trace_records);
        check(trace_sent > 0 && chip.trace_records == TRACE_RECORDS * trace_sent, "every trace record arrived");

        $display("phase 4: core reset, BUSY, then the first access after it");
        core_rst <= 1'b1;
        chip.write_register(16'h0010, 32'h1234_5678, status);
        check(status == 8'h01, "BUSY in core reset");
        core_rst <= 1'b0;
        chip.read_register(16'h0010, value, status);
        check(status == 8'h00 && value == model[4], "first read after core reset");

        $display("phase 5: USB reset in mid-command");
        chip.send_byte(8'h57);
        chip.send_byte(8'h20);
        repeat (20) @(posedge usb_clk);
        usb_rst <= 1'b1;
        repeat (3) @(posedge usb_clk);
        usb_rst <= 1'b0;
        chip.read_register(16'h0020, value, status);
        check(status == 8'h00 && value == model[8], "read after USB reset");

        check(chip.protocol_errors == 0, "no USB protocol error");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
