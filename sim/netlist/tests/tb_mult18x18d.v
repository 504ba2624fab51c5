// MULT18X18D model against integer arithmetic
`timescale 1ns/1ps

module tb_mult18x18d;

    reg  [17:0] a, b;
    reg         signed_a, signed_b;
    wire [35:0] p;
    reg  signed [63:0] value_a, value_b, want;
    integer     i, errors;

    MULT18X18D dut (
        .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]),
        .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]),
        .A15(a[15]), .A16(a[16]), .A17(a[17]),
        .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]),
        .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]),
        .B15(b[15]), .B16(b[16]), .B17(b[17]),
        .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]),
        .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]),
        .P15(p[15]), .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]),
        .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]),
        .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
    );

    // compare random products in all four sign modes
    initial begin
        errors = 0;
        for (i = 0; i < 4000; i = i + 1) begin
            a = $random;
            b = $random;
            signed_a = $random;
            signed_b = $random;
            #1;
            value_a = $signed({46'd0, a}) - ((signed_a && a[17]) ? 64'sd262144 : 64'sd0);
            value_b = $signed({46'd0, b}) - ((signed_b && b[17]) ? 64'sd262144 : 64'sd0);
            want = value_a * value_b;
            if (p !== want[35:0])
                errors = errors + 1;
        end
        $display("%0d passed, %0d failed", 4000 - errors, errors);
        if (errors != 0)
            $fatal(1, "MULT18X18D products differ");
        $finish;
    end

endmodule
