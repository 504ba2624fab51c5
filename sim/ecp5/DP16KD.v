// DP16KD behavioural model

`timescale 1ns / 1ps

// The array is 1024 rows of 18 bits. A 36-bit word is two rows (DIA/DOA the
// lower), a 9-bit word half a row, and 4, 2 and 1-bit words use the 16 bits
// that are not the ninth bit of a byte. REGMODE OUTREG adds a register behind
// a port's read data, loaded under its OCE and cleared by its RST. In the
// 36-bit mode port B reads all 36 bits, so its clock, OCEB and RSTB drive both
// halves, and the two REGMODE settings must be equal. CSDECODE is matched
// against CS[2:0].
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter WID                 = 0,
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    reg [17:0] mem [0:1023];
    reg [17:0] out_a, out_b;
    reg [17:0] reg_a, reg_b;

    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        outreg_a = (REGMODE_A == "OUTREG");
    wire        outreg_b = (REGMODE_B == "OUTREG");
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = outreg_a ? reg_a : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = outreg_b ? reg_b : out_b;

    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

    // chip select from the decode string "0bXYZ"
    wire [2:0] select_a = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    wire [2:0] select_b = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
    wire enable_a = CEA && ({CSA2, CSA1, CSA0} == select_a);
    wire enable_b = CEB && ({CSB2, CSB1, CSB0} == select_b);

    // bit k of a narrow word sits at row bit k, skipping bit 8
    function integer data_bit;
        input integer k;
        data_bit = (k < 8) ? k : k + 1;
    endfunction

    // read one word of a port width
    function [35:0] read_word;
        input integer width;
        input [13:0] address;
        integer k, first;
        reg [17:0] row;
        begin
            read_word = 36'd0;
            row = mem[address[13:4]];
            case (width)
                36: read_word = {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]};
                18: read_word[17:0] = row;
                9:  read_word[8:0] = address[3] ? row[17:9] : row[8:0];
                default: begin
                    first = address[3:0];
                    first = first - first % width;
                    for (k = 0; k < width; k = k + 1)
                        read_word[k] = row[data_bit(first + k)];
                end
            endcase
        end
    endfunction

    // write one word under its byte enables, taken from the low address bits
    task write_word;
        input integer width;
        input [13:0] address;
        input [35:0] data;
        integer k, first;
        reg [17:0] row;
        begin
            case (width)
                36: begin
                    if (address[0]) mem[{address[13:5], 1'b0}][8:0]  <= data[8:0];
                    if (address[1]) mem[{address[13:5], 1'b0}][17:9] <= data[17:9];
                    if (address[2]) mem[{address[13:5], 1'b1}][8:0]  <= data[26:18];
                    if (address[3]) mem[{address[13:5], 1'b1}][17:9] <= data[35:27];
                end
                18: begin
                    if (address[0]) mem[address[13:4]][8:0]  <= data[8:0];
                    if (address[1]) mem[address[13:4]][17:9] <= data[17:9];
                end
                9: begin
                    if (address[3]) mem[address[13:4]][17:9] <= data[8:0];
                    else            mem[address[13:4]][8:0]  <= data[8:0];
                end
                default: begin
                    row = mem[address[13:4]];
                    first = address[3:0];
                    first = first - first % width;
                    for (k = 0; k < width; k = k + 1)
                        row[data_bit(first + k)] = data[k];
                    mem[address[13:4]] <= row;
                end
            endcase
        end
    endtask

    // data the port shows after a write, by its write mode
    function [35:0] written_word;
        input integer width;
        input [35:0] data;
        integer k;
        begin
            written_word = 36'd0;
            for (k = 0; k < width; k = k + 1)
                written_word[k] = data[k];
        end
    endfunction

    // load the initial contents, 16 rows of 20 bits in each INITVAL
    task load_init;
        input [5:0] index;
        input [319:0] value;
        integer row;
        begin
            for (row = 0; row < 16; row = row + 1)
                mem[index * 16 + row] = value[row * 20 +: 18];
        end
    endtask

    initial begin
        out_a = 18'd0;
        out_b = 18'd0;
        reg_a = 18'd0;
        reg_b = 18'd0;
        load_init(6'h00, INITVAL_00); load_init(6'h01, INITVAL_01); load_init(6'h02, INITVAL_02); load_init(6'h03, INITVAL_03);
        load_init(6'h04, INITVAL_04); load_init(6'h05, INITVAL_05); load_init(6'h06, INITVAL_06); load_init(6'h07, INITVAL_07);
        load_init(6'h08, INITVAL_08); load_init(6'h09, INITVAL_09); load_init(6'h0A, INITVAL_0A); load_init(6'h0B, INITVAL_0B);
        load_init(6'h0C, INITVAL_0C); load_init(6'h0D, INITVAL_0D); load_init(6'h0E, INITVAL_0E); load_init(6'h0F, INITVAL_0F);
        load_init(6'h10, INITVAL_10); load_init(6'h11, INITVAL_11); load_init(6'h12, INITVAL_12); load_init(6'h13, INITVAL_13);
        load_init(6'h14, INITVAL_14); load_init(6'h15, INITVAL_15); load_init(6'h16, INITVAL_16); load_init(6'h17, INITVAL_17);
        load_init(6'h18, INITVAL_18); load_init(6'h19, INITVAL_19); load_init(6'h1A, INITVAL_1A); load_init(6'h1B, INITVAL_1B);
        load_init(6'h1C, INITVAL_1C); load_init(6'h1D, INITVAL_1D); load_init(6'h1E, INITVAL_1E); load_init(6'h1F, INITVAL_1F);
        load_init(6'h20, INITVAL_20); load_init(6'h21, INITVAL_21); load_init(6'h22, INITVAL_22); load_init(6'h23, INITVAL_23);
        load_init(6'h24, INITVAL_24); load_init(6'h25, INITVAL_25); load_init(6'h26, INITVAL_26); load_init(6'h27, INITVAL_27);
        load_init(6'h28, INITVAL_28); load_init(6'h29, INITVAL_29); load_init(6'h2A, INITVAL_2A); load_init(6'h2B, INITVAL_2B);
        load_init(6'h2C, INITVAL_2C); load_init(6'h2D, INITVAL_2D); load_init(6'h2E, INITVAL_2E); load_init(6'h2F, INITVAL_2F);
        load_init(6'h30, INITVAL_30); load_init(6'h31, INITVAL_31); load_init(6'h32, INITVAL_32); load_init(6'h33, INITVAL_33);
        load_init(6'h34, INITVAL_34); load_init(6'h35, INITVAL_35); load_init(6'h36, INITVAL_36); load_init(6'h37, INITVAL_37);
        load_init(6'h38, INITVAL_38); load_init(6'h39, INITVAL_39); load_init(6'h3A, INITVAL_3A); load_init(6'h3B, INITVAL_3B);
        load_init(6'h3C, INITVAL_3C); load_init(6'h3D, INITVAL_3D); load_init(6'h3E, INITVAL_3E); load_init(6'h3F, INITVAL_3F);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
            ((DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36) && REGMODE_A != REGMODE_B)) begin
            $display("DP16KD %m: REGMODE_A %0s and REGMODE_B %0s are not modelled at widths %0d and %0d",
                     REGMODE_A, REGMODE_B, DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end
    end

    wire [35:0] wide_a = {di_b, di_a};

    // port A: writes, and reads unless it is the write side of a 36-bit pair
    generate
        if (RESETMODE == "ASYNC") begin : g_async
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) begin
                    if (DATA_WIDTH_A != 36) out_a <= 18'd0;
                end else if (enable_a) begin
                    if (WEA) write_word(DATA_WIDTH_A, ad_a, DATA_WIDTH_A == 36 ? wide_a : {18'd0, di_a});
                    port_a_read;
                end
            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    out_b <= 18'd0;
                    if (DATA_WIDTH_B == 36) out_a <= 18'd0;
                end else if (enable_b) begin
                    if (WEB && DATA_WIDTH_B != 36) write_word(DATA_WIDTH_B, ad_b, {18'd0, di_b});
                    port_b_read;
                end
        end else begin : g_sync
            always @(posedge clock_a)
                if (RSTA) begin
                    if (DATA_WIDTH_A != 36) out_a <= 18'd0;
                end else if (enable_a) begin
                    if (WEA) write_word(DATA_WIDTH_A, ad_a, DATA_WIDTH_A == 36 ? wide_a : {18'd0, di_a});
                    port_a_read;
                end
            always @(posedge clock_b)
                if (RSTB) begin
                    out_b <= 18'd0;
                    if (DATA_WIDTH_B == 36) out_a <= 18'd0;
                end else if (enable_b) begin
                    if (WEB && DATA_WIDTH_B != 36) write_word(DATA_WIDTH_B, ad_b, {18'd0, di_b});
                    port_b_read;
                end
        end
    endgenerate

    // output registers, both halves on port B in the 36-bit mode
    wire narrow = (DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36);

    generate
        if (RESETMODE == "ASYNC") begin : g_output_async
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) begin
                    if (narrow) reg_a <= 18'd0;
                end else if (OCEA && narrow) begin
                    reg_a <= out_a;
                end
            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    reg_b <= 18'd0;
                    if (!narrow) reg_a <= 18'd0;
                end else if (OCEB) begin
                    reg_b <= out_b;
                    if (!narrow) reg_a <= out_a;
                end
        end else begin : g_output_sync
            always @(posedge clock_a)
                if (RSTA) begin
                    if (narrow) reg_a <= 18'd0;
                end else if (OCEA && narrow) begin
                    reg_a <= out_a;
                end
            always @(posedge clock_b)
                if (RSTB) begin
                    reg_b <= 18'd0;
                    if (!narrow) reg_a <= 18'd0;
                end else if (OCEB) begin
                    reg_b <= out_b;
                    if (!narrow) reg_a <= out_a;
                end
        end
    endgenerate

    // read side of port A after its write, by WRITEMODE_A
    task port_a_read;
        reg [35:0] word;
        begin
            if (DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36) begin
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    word = read_word(DATA_WIDTH_A, ad_a);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    word = written_word(DATA_WIDTH_A, {18'd0, di_a});
                else
                    word = {18'd0, out_a};
                out_a <= word[17:0];
            end
        end
    endtask

    // read side of port B; a 36-bit read fills DOA and DOB
    task port_b_read;
        reg [35:0] word;
        begin
            if (DATA_WIDTH_B == 36) begin
                word = read_word(36, ad_b);
                out_a <= word[17:0];
                out_b <= word[35:18];
            end else begin
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    word = read_word(DATA_WIDTH_B, ad_b);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    word = written_word(DATA_WIDTH_B, {18'd0, di_b});
                else
                    word = {18'd0, out_b};
                out_b <= word[17:0];
            end
        end
    endtask

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
