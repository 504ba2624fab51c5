// Link CRC-32 against the reference model's frames

`timescale 1ns/1ps

module tb_link_crc;

    reg  [31:0] crc_in, data;
    wire [31:0] crc_out;

    link_crc32 dut (.crc_in(crc_in), .data(data), .crc_out(crc_out));

    integer file, count, length, i, passed, failed, status;
    reg [8*32-1:0]  kind;
    reg [8*256-1:0] name;
    reg [31:0] words [0:31];
    reg [31:0] crc;

    initial begin
        passed = 0;
        failed = 0;
        if (!$value$plusargs("vectors=%s", name)) begin
            $display("no +vectors= file given");
            $display("0 passed, 1 failed");
            $fatal(1, "missing vectors");
        end
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("cannot open %0s", name);
            $display("0 passed, 1 failed");
            $fatal(1, "missing vectors");
        end

        // check every whole frame: the last word is the CRC of the others
        while (!$feof(file)) begin
            status = $fscanf(file, "%s", kind);
            if (status == 1 && kind == "frame") begin
                status = $fscanf(file, "%s %d", name, length);
                for (i = 0; i < length; i = i + 1)
                    status = $fscanf(file, "%h", words[i]);
                crc = 32'hFFFF_FFFF;
                for (i = 0; i < length - 1; i = i + 1) begin
                    crc_in = crc;
                    data   = words[i];
                    #1;
                    crc = crc_out;
                end
                if (~crc == words[length - 1]) begin
                    passed = passed + 1;
                    $display("PASS frame %0s", name);
                end else begin
                    failed = failed + 1;
                    $display("FAIL frame %0s: computed %08h, vector %08h", name, ~crc, words[length - 1]);
                end
            end else if (status == 1) begin
                // skip the rest of any other line
                status = $fgetc(file);
                while (status != 10 && status != -1)
                    status = $fgetc(file);
            end
        end
        $fclose(file);

        if (passed == 0)
            failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "link CRC testbench failed");
        $finish;
    end

endmodule
