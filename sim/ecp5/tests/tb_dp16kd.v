// DP16KD model against the RTL memories
`timescale 1ns / 1ps

module tb_dp16kd;

    reg          clk = 1'b0;
    reg          we = 1'b0, re = 1'b0;
    reg  [15:0]  wbe = 16'hffff;
    reg  [11:0]  waddr = 12'd0, raddr = 12'd0;
    reg  [143:0] wdata = 144'd0;
    wire [1023:0] rdata_rtl, rdata_net;
    integer      cycle, checks = 0, errors = 0;

    always #5 clk = !clk;

    dp16kd_shapes     rtl (.clk(clk), .we(we), .wbe(wbe), .waddr(waddr), .wdata(wdata), .re(re), .raddr(raddr), .rdata(rdata_rtl));
    dp16kd_shapes_net net (.clk(clk), .we(we), .wbe(wbe), .waddr(waddr), .wdata(wdata), .re(re), .raddr(raddr), .rdata(rdata_net));

    function [143:0] random_word(input integer unused);
        random_word = {$random, $random, $random, $random, $random};
    endfunction

    // compare the read data one cycle after each read, and two cycles after
    // it for the memory with an output register (bits 711:640)
    reg read_q = 1'b0, read_qq = 1'b0;
    always @(posedge clk) begin
        read_q  <= re;
        read_qq <= read_q;
        if (read_q || read_qq) begin
            checks = checks + 1;
            if ((read_q && rdata_rtl[639:0] !== rdata_net[639:0]) ||
                (read_qq && rdata_rtl[1023:640] !== rdata_net[1023:640])) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("%0t ns: read of %h differs, rtl %h net %h", $time, raddr, rdata_rtl[711:0], rdata_net[711:0]);
            end
        end
    end

    initial begin
        // fill every address, so that no read returns an unwritten word
        @(negedge clk);
        for (cycle = 0; cycle < 4096; cycle = cycle + 1) begin
            we = 1'b1; wbe = 16'hffff; waddr = cycle; wdata = random_word(0);
            @(negedge clk);
        end
        we = 1'b0;

        // random writes with byte enables and reads of other addresses
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            we    = ($random & 1);
            wbe   = $random;
            waddr = $random;
            wdata = random_word(0);
            re    = ($random & 1);
            raddr = $random;
            if (re && we && raddr[8:0] == waddr[8:0])
                raddr = raddr ^ 12'h001;
            @(negedge clk);
        end
        we = 1'b0; re = 1'b0;
        @(negedge clk);
        @(negedge clk);
        $display("%0d reads compared, %0d differ", checks, errors);
        $display("%0d passed, %0d failed", errors == 0 && checks > 0, errors != 0 || checks == 0);
        if (errors != 0 || checks == 0)
            $fatal(1, "DP16KD model differs from the RTL memories");
        $finish;
    end

endmodule
