// Link-level stand-in for pocono_top, for the testbench self-test
`timescale 1ns/1ps

module pocono_top #(
    parameter BLOCKS = 1024,
    parameter PAGES = 64,
    parameter LINES_PER_DIE = 1
) (
    input         osc_25m,
    input         rst_n,
    output [1:0]  led,
    input         rx_clk,
    input  [7:0]  rx_data,
    output        tx_clk,
    output [7:0]  tx_data,
    inout  [63:0] onfi_dq,
    output [7:0]  onfi_cle,
    output [7:0]  onfi_ale,
    output [7:0]  onfi_we_n,
    output [7:0]  onfi_re_n,
    output [7:0]  onfi_wp_n,
    output [7:0]  onfi_dqs,
    output [15:0] onfi_ce_n,
    input  [15:0] onfi_rb_n,
    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [11:0] sdram_a,
    output [1:0]  sdram_ba,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,
    input         usb_clkout,
    inout  [7:0]  usb_d,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n
);

    wire       link_clk;
    wire [7:0] link_data;

    host_partner #(.DEVICE_MODE(1)) link (
        .tx_clk(link_clk), .tx_data(link_data), .rx_clk(rx_clk), .rx_data(rx_data));

    assign tx_clk = link_clk;
    assign tx_data = link_data;
    assign led = {1'b1, link.state == 2};

    // flash and SDRAM pins idle
    assign onfi_dq = 64'hz;
    assign onfi_cle = 8'h00;
    assign onfi_ale = 8'h00;
    assign onfi_we_n = 8'hFF;
    assign onfi_re_n = 8'hFF;
    assign onfi_wp_n = 8'hFF;
    assign onfi_dqs = 8'hFF;
    assign onfi_ce_n = 16'hFFFF;
    assign sdram_clk = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_a = 12'h0;
    assign sdram_ba = 2'h0;
    assign sdram_dqm = 4'h0;
    assign sdram_dq = 32'hz;

    // register responder: every write done, STATUS shows link up and core ready, others read zero
    reg       rd_n = 1'b1, wr_n = 1'b1, oe_n = 1'b1, d_oe = 1'b0;
    reg [7:0] d_out = 8'h00;
    reg [7:0] command [0:6];
    reg [7:0] answer [0:5];
    integer   have = 0, need = 1, answer_len = 0, answer_pos = 0;

    assign usb_rd_n = rd_n;
    assign usb_wr_n = wr_n;
    assign usb_oe_n = oe_n;
    assign usb_siwu_n = 1'b1;
    assign usb_d = d_oe ? d_out : 8'hzz;

    always @(posedge usb_clkout) begin
        if (!rd_n && !oe_n && !usb_rxf_n) begin
            command[have] = usb_d;
            if (have == 0)
                need = (usb_d == 8'h57) ? 7 : (usb_d == 8'h52) ? 3 : 1;
            have = have + 1;
            if (have == need) begin
                answer[0] = (need == 7) ? 8'h77 : (need == 3) ? 8'h72 : 8'h3F;
                answer[1] = (need == 1) ? command[0] : 8'h00;
                {answer[5], answer[4], answer[3], answer[2]} =
                    ({command[2], command[1]} == 16'h008) ? 32'h3 : 32'h0;
                answer_len = (need == 3) ? 6 : 2;
                answer_pos = 0;
                have = 0;
            end
        end
        if (!wr_n && !usb_txe_n)
            answer_pos = answer_pos + 1;
        #2;
        d_oe = 1'b0;
        wr_n = 1'b1;
        rd_n = 1'b1;
        if (answer_pos < answer_len && !usb_txe_n) begin
            oe_n = 1'b1;
            d_oe = 1'b1;
            d_out = answer[answer_pos];
            wr_n = 1'b0;
        end else if (answer_pos >= answer_len && !usb_rxf_n) begin
            rd_n = oe_n ? 1'b1 : 1'b0;
            oe_n = 1'b0;
        end else
            oe_n = 1'b1;
    end

endmodule
