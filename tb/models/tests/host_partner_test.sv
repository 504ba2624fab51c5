// Host partner self-test in loopback against its device mode
`timescale 1ns/1ps

module host_partner_test;

    wire       host_clk, device_clk;
    wire [7:0] host_data, device_data;

    host_partner #(.DEVICE_MODE(0), .ACK_TIMEOUT(2048)) host (
        .tx_clk(host_clk), .tx_data(host_data), .rx_clk(device_clk), .rx_data(device_data));

    host_partner #(.DEVICE_MODE(1)) device (
        .tx_clk(device_clk), .tx_data(device_data), .rx_clk(host_clk), .rx_data(host_data));

    integer passed = 0;
    integer failed = 0;
    integer k, n;
    integer mismatches = 0;
    integer responses = 0;
    reg [511:0] shadow [0:63];
    reg [511:0] expect_data [0:31];
    reg [31:0]  expect_addr [0:31];
    reg [31:0]  open_tags = 32'h0;
    reg [511:0] data;
    reg [63:0]  mask;
    integer     seed = 7;
    integer     naks, previous;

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

    function [511:0] random_line(input integer dummy);
        integer w;
        for (w = 0; w < 16; w = w + 1)
            random_line[32*w +: 32] = $random(seed);
    endfunction

    // Check every response that has arrived against the shadow taken at its load
    always @(host.rq_wr) begin
        while (host.rq_rd < host.rq_wr) begin
            n = host.rq_rd % 256;
            if (host.rq_data[n] !== expect_data[host.rq_tag[n]] || host.rq_addr[n] !== expect_addr[host.rq_tag[n]]) begin
                mismatches = mismatches + 1;
                $display("%t response tag %0d address %h differs: %h expected %h", $realtime, host.rq_tag[n], host.rq_addr[n], host.rq_data[n][63:0], expect_data[host.rq_tag[n]][63:0]);
            end
            responses = responses + 1;
            open_tags[host.rq_tag[n]] = 1'b0;
            host.rq_rd = host.rq_rd + 1;
        end
    end

    task store(input integer index, input reg masked);
        integer b;
        begin
            data = random_line(0);
            mask = masked ? {$random(seed), $random(seed)} : {64{1'b1}};
            for (b = 0; b < 64; b = b + 1)
                if (mask[b])
                    shadow[index][8*b +: 8] = data[8*b +: 8];
            host.push_store(index * 64, mask, data);
        end
    endtask

    task load(input integer index, input integer tag);
        begin
            wait (!open_tags[tag]);
            open_tags[tag] = 1'b1;
            expect_data[tag] = shadow[index];
            expect_addr[tag] = index * 64;
            host.push_load(index * 64, tag);
        end
    endtask

    task traffic(input integer count);
        integer c;
        for (c = 0; c < count; c = c + 1) begin
            if (c % 4 == 3)
                load({$random(seed)} % 64, c % 32);
            else
                store({$random(seed)} % 64, c % 5 == 0);
        end
    endtask

    task settle(input integer limit_ns);
        real t0;
        begin
            t0 = $realtime;
            while ((!host.all_acked(1'b0) || host.loads_pending(1'b0) != 0) && $realtime - t0 < limit_ns)
                #100;
        end
    endtask

    task readback;
        integer index;
        for (index = 0; index < 64; index = index + 1)
            load(index, index % 32);
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        for (k = 0; k < 64; k = k + 1)
            shadow[k] = 512'h0;

        wait (host.state == 2);
        expect_true($realtime < 5000.0, "first link-up within 5 us");

        traffic(400);
        settle(50000);
        expect_true(host.all_acked(1'b0) && mismatches == 0 && host.protocol_errors == 0,
                    $sformatf("400 mixed requests acknowledged and answered (%0d responses)", responses));

        previous = host.replays;
        naks = host.naks_seen;
        host.mark_crc_error;
        traffic(40);
        settle(50000);
        expect_true(host.naks_seen == naks + 1 && host.replays > previous && host.crc_injected == 1,
                    "CRC error answered with one NAK and a replay");

        naks = host.naks_seen;
        host.mark_drop;
        traffic(40);
        settle(50000);
        expect_true(host.naks_seen == naks + 1 && host.drops_injected == 1, "dropped frame found as a gap");

        traffic(8);
        host.mark_drop;
        store(3, 1'b0);
        settle(100000);
        expect_true(host.all_acked(1'b0) && host.timeouts >= 1, "last frame dropped, resent after the timeout");

        previous = host.retrains;
        host.set_skew(3, 2);
        host.set_skew(6, 1);
        traffic(200);
        settle(200000);
        expect_true(host.all_acked(1'b0) && mismatches == 0 && device.lane_skew[3] == 0 && device.lane_skew[0] == 2,
                    $sformatf("two bit times of skew absorbed after %0d retrain(s)", host.retrains - previous));

        host.set_drift(-300);
        traffic(200);
        settle(100000);
        expect_true(host.all_acked(1'b0) && mismatches == 0, "-300 ppm drift");

        previous = host.retrains;
        fork
            traffic(200);
            begin
                #3000;
                host.clock_stop(5000, 1);
            end
        join
        settle(200000);
        expect_true(host.all_acked(1'b0) && mismatches == 0 && host.retrains > previous && host.max_relink_time > 0.0,
                    $sformatf("clock stop, restart on a new phase, relinked in %0.1f ns", host.max_relink_time));

        previous = host.retrains;
        fork
            traffic(300);
            begin
                #2000;
                host.clock_slip;
            end
        join
        settle(200000);
        expect_true(host.all_acked(1'b0) && mismatches == 0 && host.retrains > previous,
                    "clock slip retrains through bad frames");

        readback;
        settle(100000);
        expect_true(mismatches == 0 && host.loads_pending(1'b0) == 0 && host.protocol_errors == 0,
                    $sformatf("readback of 64 chunks, %0d responses in all", responses));

        // checks seen to fail once
        previous = host.protocol_errors;
        open_tags[9] = 1'b1;
        device.device_bogus_response(5'd9);
        #5000;
        expect_true(host.protocol_errors == previous + 1, "response without a load flagged");

        previous = mismatches;
        shadow[5] = ~shadow[5];
        load(5, 0);
        settle(20000);
        expect_true(mismatches == previous + 1, "wrong data flagged by the response check");

        $display("host %0d frames sent, %0d replays, %0d NAKs seen, %0d retrains, %0d timeouts; device took %0d",
                 host.frames_sent, host.replays, host.naks_seen, host.retrains, host.timeouts, device.dev_accepted);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "host_partner_test failed");
        $finish;
    end

    initial begin
        #5000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "host_partner_test timed out");
    end

endmodule
