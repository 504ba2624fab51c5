// USB FIFO bridge model self-test against a small register responder
`timescale 1ns/1ps

module usb_host_test;

    wire       clkout, rxf_n, txe_n;
    wire [7:0] d;
    reg        rd_n = 1'b1;
    reg        wr_n = 1'b1;
    reg        oe_n = 1'b1;
    reg  [7:0] d_drive = 8'h00;
    reg        d_oe = 1'b0;

    assign d = d_oe ? d_drive : 8'hzz;

    usb_host usb (
        .clkout(clkout), .d(d), .rxf_n(rxf_n), .txe_n(txe_n),
        .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(1'b1));

    // responder: read a command, answer it, one byte per clock
    reg [31:0] registers [0:3];
    reg [7:0]  command [0:6];
    integer    have = 0;
    integer    need = 1;
    reg [7:0]  answer [0:5];
    integer    answer_len = 0;
    integer    answer_pos = 0;
    reg        reading = 1'b0;
    reg        bad_byte = 1'b0;

    initial begin
        registers[0] = 32'h504F_4331;
        registers[1] = 32'h0;
        registers[2] = 32'h0;
        registers[3] = 32'h0;
    end

    task execute;
        reg [15:0] address;
        begin
            address = {command[2], command[1]};
            if (command[0] == 8'h57) begin
                if (address < 16 && address[1:0] == 0)
                    registers[address[3:2]] = {command[6], command[5], command[4], command[3]};
                answer[0] = 8'h77;
                answer[1] = (address < 16 && address[1:0] == 0) ? 8'h00 : 8'h02;
                answer_len = 2;
            end else begin
                answer[0] = 8'h72;
                answer[1] = (address < 16 && address[1:0] == 0) ? 8'h00 : 8'h02;
                {answer[5], answer[4], answer[3], answer[2]} = (address < 16) ? registers[address[3:2]] : 32'h0;
                answer_len = 6;
            end
            answer_pos = 0;
        end
    endtask

    always @(posedge clkout) begin
        // take a byte read at this edge
        if (!rd_n && !oe_n && !rxf_n) begin
            command[have] = d;
            if (have == 0)
                need = (d == 8'h57) ? 7 : (d == 8'h52) ? 3 : 1;
            have = have + 1;
            if (have == need) begin
                if (need == 1) begin
                    answer[0] = 8'h3F;
                    answer[1] = command[0];
                    answer_len = 2;
                    answer_pos = 0;
                end else
                    execute;
                have = 0;
            end
        end
        if (!wr_n && !txe_n)
            answer_pos = answer_pos + 1;
        #2;
        d_oe = 1'b0;
        wr_n = 1'b1;
        rd_n = 1'b1;
        if (answer_pos < answer_len && !txe_n) begin
            oe_n = 1'b1;
            d_oe = 1'b1;
            d_drive = answer[answer_pos];
            wr_n = 1'b0;
        end else if (answer_pos >= answer_len && !rxf_n) begin
            rd_n = oe_n ? 1'b1 : 1'b0;
            oe_n = 1'b0;
        end else
            oe_n = 1'b1;
    end

    integer passed = 0;
    integer failed = 0;
    reg [31:0] value;
    reg [7:0]  status;
    integer    previous;

    task expect_true(input reg condition, input string name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("%t pass: %s", $realtime, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL: %s", $realtime, name);
            end
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        #100;
        usb.read_register(16'h0000, value, status);
        expect_true(status == 0 && value == 32'h504F_4331, $sformatf("ID reads %h status %h", value, status));
        usb.write_register(16'h0008, 32'hCAFE_F00D, status);
        expect_true(status == 0, "write acknowledged");
        usb.read_register(16'h0008, value, status);
        expect_true(status == 0 && value == 32'hCAFE_F00D, $sformatf("read back %h", value));
        usb.read_register(16'h0006, value, status);
        expect_true(status == 2, "unaligned address answered with status 2");

        // checks seen to fail once
        previous = usb.protocol_errors;
        usb.send_byte(8'h41);
        #500;
        expect_true(usb.protocol_errors == previous && usb.last_kind == 8'h3F, "unknown command echoed with 3Fh");
        force usb.txe_hold = 1'b1;
        usb.read_register(16'h0000, value, status);
        release usb.txe_hold;
        expect_true(status == 8'hFF, "missing response times out");

        #1000;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "usb_host_test failed");
        $finish;
    end

endmodule
