#!/usr/bin/env bash
# Out-of-context synthesis of the register bus, and of trace capture with the
# USB bridge. Exits non-zero on a budget miss or a missing tool or report line.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/regbus/ooc}
mkdir -p "$OUT"
cd "$OUT"
status=0

fail() {
    echo "FAIL: $*"
    status=1
}

# Pull one cell count out of a yosys stat report, zero when the cell is absent
cell_count() {
    local count
    count=$(awk -v cell="$2" '$2 == cell { print $1 }' "$1" | tail -n 1)
    echo "${count:-0}"
}

command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }

# Join trace capture to the bridge's trace port and bus monitor
cat > trace_ooc_top.v <<'EOF'
module trace_ooc_top (
    input          clk, rst, hard_rst, sd_clk, sd_ready, usb_clk, usb_rst,
    input  [47:0]  timestamp, input [2:0] trace_ctrl, input [7:0] trace_mask,
    input          trace_clear, counters_clear, input [4:0] counter_index,
    output [31:0]  counter_value, written_count, sent_count, output wrapped,
    input          req_valid, req_ready, req_op, req_last, input [25:0] req_chunk,
    input  [4:0]   req_tag, input [15:0] req_mask, input store_ack,
    input          rsp_valid, rsp_ready, rsp_last, input [4:0] rsp_tag, input [7:0] rsp_status,
    input  [25:0]  rsp_chunk, input [15:0] response_number,
    input  [7:0]   cmd_valid, cmd_ready, input [23:0] cmd_op, input [7:0] cmd_ce,
    input  [79:0]  cmd_block, input [47:0] cmd_page, input [23:0] cmd_sector, input [7:0] cmd_pad,
    input  [511:0] cmd_spare, input [47:0] cmd_id,
    input  [7:0]   evt_valid, evt_ready, evt_kind, input [47:0] evt_id, input [63:0] evt_status,
    input          link_up, link_clock, link_reset_req,
    input  [15:0]  stat_bad_frames, stat_naks, stat_old_frames, stat_overruns, stat_resets,
    input  [15:0]  stat_replays, ack_number, credit_limit,
    input          domain_event, input [2:0] domain_code, input flush_req, flush_busy,
    input  [7:0]   open_slots, input [10:0] buffer_events, input [2:0] sealed_count,
    input  [7:0]   ack_slot, input ack_new, load_seen, load_complete, row_event,
    input  [1:0]   row_code, input row_group, input [9:0] row_block, row_value,
    output         tw_valid, input tw_ready, output [22:0] tw_addr, output [31:0] tw_data,
    output         tr_valid, input tr_ready, output [22:0] tr_addr, input tr_rsp_valid,
    input  [31:0]  tr_rsp_data,
    input  [7:0]   d_in, output [7:0] d_out, output d_oe, input rxf_n, txe_n,
    output         rd_n, wr_n, oe_n, siwu_n,
    output         reg_valid, reg_write, output [15:0] reg_addr, output [31:0] reg_wdata,
    input          reg_done, input [7:0] reg_status, input [31:0] reg_rdata
);
    wire       trace_valid, trace_ready, trace_last;
    wire [7:0] trace_byte;

    trace_capture trace (
        .clk(clk), .rst(rst), .hard_rst(hard_rst), .timestamp(timestamp),
        .trace_ctrl(trace_ctrl), .trace_mask(trace_mask), .trace_clear(trace_clear),
        .counters_clear(counters_clear), .counter_index(counter_index), .counter_value(counter_value),
        .written_count(written_count), .sent_count(sent_count), .wrapped(wrapped),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_last(req_last),
        .req_chunk(req_chunk), .req_tag(req_tag), .req_mask(req_mask), .store_ack(store_ack),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_last(rsp_last), .rsp_tag(rsp_tag),
        .rsp_status(rsp_status), .rsp_chunk(rsp_chunk), .response_number(response_number),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector), .cmd_pad(cmd_pad),
        .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status),
        .link_up(link_up), .link_clock(link_clock), .link_reset_req(link_reset_req),
        .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks), .stat_old_frames(stat_old_frames),
        .stat_overruns(stat_overruns), .stat_resets(stat_resets), .stat_replays(stat_replays),
        .ack_number(ack_number), .credit_limit(credit_limit),
        .domain_event(domain_event), .domain_code(domain_code), .flush_req(flush_req),
        .flush_busy(flush_busy), .open_slots(open_slots),
        .buffer_events(buffer_events), .sealed_count(sealed_count),
        .ack_slot(ack_slot), .ack_new(ack_new), .load_seen(load_seen), .load_complete(load_complete),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value),
        .sd_clk(sd_clk), .sd_ready(sd_ready),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr), .tr_rsp_valid(tr_rsp_valid),
        .tr_rsp_data(tr_rsp_data),
        .usb_clk(usb_clk), .usb_rst(usb_rst),
        .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_byte(trace_byte),
        .trace_last(trace_last), .bus_wr_n(wr_n), .bus_txe_n(txe_n), .bus_data(d_out));

    usb_fifo usb (
        .clk(usb_clk), .rst(usb_rst), .d_in(d_in), .d_out(d_out), .d_oe(d_oe),
        .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(siwu_n),
        .trace_valid(trace_valid), .trace_ready(trace_ready), .trace_byte(trace_byte),
        .trace_last(trace_last),
        .core_clk(clk), .core_rst(rst),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata));
endmodule
EOF

# Join the trace wrapper to the SDRAM controller, so the trace clients' paths
# through the arbiter are timed; used for timing only
cat > trace_sdram_top.v <<'EOF'
module trace_sdram_top (
    input          clk, rst, hard_rst, sd_clk, sd_rst, init_cold, usb_clk, usb_rst,
    input  [47:0]  timestamp, input [2:0] trace_ctrl, input [7:0] trace_mask,
    input          trace_clear, counters_clear, input [4:0] counter_index,
    output [31:0]  counter_value, written_count, sent_count, output wrapped,
    input          req_valid, req_ready, req_op, req_last, input [25:0] req_chunk,
    input  [4:0]   req_tag, input [15:0] req_mask, input store_ack,
    input          rsp_valid, rsp_ready, rsp_last, input [4:0] rsp_tag, input [7:0] rsp_status,
    input  [25:0]  rsp_chunk, input [15:0] response_number,
    input  [7:0]   cmd_valid, cmd_ready, input [23:0] cmd_op, input [7:0] cmd_ce,
    input  [79:0]  cmd_block, input [47:0] cmd_page, input [23:0] cmd_sector, input [7:0] cmd_pad,
    input  [511:0] cmd_spare, input [47:0] cmd_id,
    input  [7:0]   evt_valid, evt_ready, evt_kind, input [47:0] evt_id, input [63:0] evt_status,
    input          link_up, link_clock, link_reset_req,
    input  [15:0]  stat_bad_frames, stat_naks, stat_old_frames, stat_overruns, stat_resets,
    input  [15:0]  stat_replays, ack_number, credit_limit,
    input          domain_event, input [2:0] domain_code, input flush_req, flush_busy,
    input  [7:0]   open_slots, input [10:0] buffer_events, input [2:0] sealed_count,
    input  [7:0]   ack_slot, input ack_new, load_seen, load_complete, row_event,
    input  [1:0]   row_code, input row_group, input [9:0] row_block, row_value,
    input  [7:0]   d_in, output [7:0] d_out, output d_oe, input rxf_n, txe_n,
    output         rd_n, wr_n, oe_n, siwu_n,
    output         reg_valid, reg_write, output [15:0] reg_addr, output [31:0] reg_wdata,
    input          reg_done, input [7:0] reg_status, input [31:0] reg_rdata,
    output         map_ready, input map_cmd_valid, output map_cmd_ready, input [1:0] map_cmd_op,
    input  [22:0]  map_cmd_addr, input [31:0] map_cmd_data, output map_rsp_valid,
    output [31:0]  map_rsp_data,
    output         io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe,
    output [11:0]  io_a, output [1:0] io_ba, output [3:0] io_dqm, output [31:0] io_dq_out,
    input  [31:0]  io_dq_in
);
    wire        sd_ready, tw_valid, tw_ready, tr_valid, tr_ready, tr_rsp_valid;
    wire [22:0] tw_addr, tr_addr;
    wire [31:0] tw_data, tr_rsp_data;

    trace_ooc_top trace (
        .clk(clk), .rst(rst), .hard_rst(hard_rst), .sd_clk(sd_clk), .sd_ready(sd_ready),
        .usb_clk(usb_clk), .usb_rst(usb_rst), .timestamp(timestamp), .trace_ctrl(trace_ctrl),
        .trace_mask(trace_mask), .trace_clear(trace_clear), .counters_clear(counters_clear),
        .counter_index(counter_index), .counter_value(counter_value), .written_count(written_count),
        .sent_count(sent_count), .wrapped(wrapped),
        .req_valid(req_valid), .req_ready(req_ready), .req_op(req_op), .req_last(req_last),
        .req_chunk(req_chunk), .req_tag(req_tag), .req_mask(req_mask), .store_ack(store_ack),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_last(rsp_last), .rsp_tag(rsp_tag),
        .rsp_status(rsp_status), .rsp_chunk(rsp_chunk), .response_number(response_number),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_ce(cmd_ce),
        .cmd_block(cmd_block), .cmd_page(cmd_page), .cmd_sector(cmd_sector), .cmd_pad(cmd_pad),
        .cmd_spare(cmd_spare), .cmd_id(cmd_id),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_id(evt_id),
        .evt_status(evt_status), .link_up(link_up), .link_clock(link_clock),
        .link_reset_req(link_reset_req), .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks),
        .stat_old_frames(stat_old_frames), .stat_overruns(stat_overruns), .stat_resets(stat_resets),
        .stat_replays(stat_replays), .ack_number(ack_number), .credit_limit(credit_limit),
        .domain_event(domain_event), .domain_code(domain_code), .flush_req(flush_req),
        .flush_busy(flush_busy), .open_slots(open_slots),
        .buffer_events(buffer_events), .sealed_count(sealed_count),
        .ack_slot(ack_slot), .ack_new(ack_new), .load_seen(load_seen), .load_complete(load_complete),
        .row_event(row_event), .row_code(row_code), .row_group(row_group), .row_block(row_block),
        .row_value(row_value),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr), .tr_rsp_valid(tr_rsp_valid),
        .tr_rsp_data(tr_rsp_data),
        .d_in(d_in), .d_out(d_out), .d_oe(d_oe), .rxf_n(rxf_n), .txe_n(txe_n),
        .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(siwu_n),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_done(reg_done), .reg_status(reg_status), .reg_rdata(reg_rdata));

    sdram_ctrl ctrl (
        .clk(sd_clk), .rst(sd_rst), .init_cold(init_cold), .ready(sd_ready),
        .core_clk(clk), .core_rst(rst), .map_ready(map_ready),
        .map_cmd_valid(map_cmd_valid), .map_cmd_ready(map_cmd_ready), .map_cmd_op(map_cmd_op),
        .map_cmd_addr(map_cmd_addr), .map_cmd_data(map_cmd_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr),
        .tr_rsp_valid(tr_rsp_valid), .tr_rsp_data(tr_rsp_data),
        .io_cke(io_cke), .io_cs_n(io_cs_n), .io_ras_n(io_ras_n), .io_cas_n(io_cas_n), .io_we_n(io_we_n),
        .io_a(io_a), .io_ba(io_ba), .io_dqm(io_dqm), .io_dq_out(io_dq_out), .io_dq_oe(io_dq_oe),
        .io_dq_in(io_dq_in));
endmodule
EOF

CELLS="$ROOT/rtl/fpga/cells/pc_ram_2p.v $ROOT/rtl/fpga/cells/pc_ram_lut.v $ROOT/rtl/fpga/cells/pc_sync.v $ROOT/rtl/fpga/cells/pc_reset_sync.v"
LIB="$ROOT/rtl/lib/pc_async_fifo.v $ROOT/rtl/lib/pc_sync_fifo.v $ROOT/rtl/lib/pc_block_reset.v"

echo "== yosys: reg_bus"
yosys -q -l reg_yosys.log -p "read_verilog -I$ROOT/rtl/include $ROOT/rtl/core/reg_bus.v $CELLS; synth_ecp5 -nowidelut -top reg_bus -json reg.json; tee -q -o reg_stat.txt stat"

echo "== yosys: usb_fifo alone"
yosys -q -l usb_yosys.log -p "read_verilog -I$ROOT/rtl/include $ROOT/rtl/usb/usb_fifo.v $LIB $CELLS; synth_ecp5 -nowidelut -top usb_fifo; tee -q -o usb_stat.txt stat"

echo "== yosys: trace capture with the USB bridge"
yosys -q -l trace_yosys.log -p "read_verilog -I$ROOT/rtl/include trace_ooc_top.v $ROOT/rtl/core/trace_capture.v $ROOT/rtl/usb/usb_fifo.v $LIB $CELLS; synth_ecp5 -nowidelut -top trace_ooc_top -json trace.json; tee -q -o trace_stat.txt stat"

echo "== yosys: trace capture with the USB bridge and the SDRAM controller, for timing"
yosys -q -l trace_sdram_yosys.log -p "read_verilog -I$ROOT/rtl/include trace_sdram_top.v trace_ooc_top.v $ROOT/rtl/core/trace_capture.v $ROOT/rtl/usb/usb_fifo.v $ROOT/rtl/map/sdram_ctrl.v $LIB $CELLS; synth_ecp5 -nowidelut -top trace_sdram_top -json trace_sdram.json"

# Fail on an input that a wrapper leaves unconnected, because yosys then
# trims the logic behind it and the count comes out low
for log in reg_yosys.log usb_yosys.log trace_yosys.log trace_sdram_yosys.log; do
    undriven=$(grep -c "is used but has no driver" "$log" || true)
    [ "$undriven" = 0 ] || fail "$log: $undriven wire bits used without a driver"
done

# LUT equivalents: a carry cell holds two LUTs, a 16x4 distributed RAM six
# (four in its two RAM slices and two for the write port)
report() {
    local stat=$1 name=$2 lut_budget=$3 bram_budget=$4
    [ -s "$stat" ] || { fail "$name: no stat report"; return; }
    grep -q "LUT4" "$stat" || { fail "$name: no LUT4 line in $stat"; return; }
    local lut4 ccu dpr ff bram luts
    lut4=$(cell_count "$stat" LUT4)
    ccu=$(cell_count "$stat" CCU2C)
    dpr=$(cell_count "$stat" TRELLIS_DPR16X4)
    ff=$(cell_count "$stat" TRELLIS_FF)
    bram=$(cell_count "$stat" DP16KD)
    luts=$((lut4 + 2 * ccu + 6 * dpr))
    echo "$name: LUT4 $lut4, CCU2C $ccu, DPR16X4 $dpr, FF $ff, DP16KD $bram, LUT equivalents $luts" \
         "(budget $lut_budget LUTs, $bram_budget block RAMs)"
    [ "$luts" -le "$lut_budget" ] || fail "$name: $luts LUTs over the budget of $lut_budget"
    [ "$bram" -le "$bram_budget" ] || fail "$name: $bram block RAMs over the budget of $bram_budget"
}

# the register bus shares 2,500 LUTs and 2 block RAMs with the transaction layer,
# whose run record gives it 2,324 LUTs and both block RAMs
report reg_stat.txt "reg_bus" 176 0
report usb_stat.txt "usb_fifo" 2500 8
report trace_stat.txt "trace capture and USB bridge" 2500 8

# With PNR=1, place and route both blocks out of context, clocks a third above
# their operating frequencies, and report nextpnr's LUT sites and Fmax
if [ "${PNR:-0}" = 1 ]; then
    command -v nextpnr-ecp5 >/dev/null || { echo "FAIL: nextpnr-ecp5 not found"; exit 1; }
    echo 'ctx.addClock("clk", 73)' > reg_clocks.py
    printf 'ctx.addClock("clk", 73)\nctx.addClock("sd_clk", 133)\nctx.addClock("usb_clk", 80)\n' > trace_clocks.py
    cp trace_clocks.py trace_sdram_clocks.py
    # LUT sites after packing; the joined block is for timing only and has no budget
    declare -A site_budget=([reg]=176 [trace]=2500)
    for block in reg trace trace_sdram; do
        echo "== nextpnr-ecp5: $block"
        nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static \
            --json $block.json --pre-pack ${block}_clocks.py -l ${block}_pnr.log > /dev/null 2>&1 \
            || fail "nextpnr-ecp5 $block (see $OUT/${block}_pnr.log)"
        grep -E "TRELLIS_COMB: *[0-9]+/" ${block}_pnr.log | tail -n 1 || fail "$block: no TRELLIS_COMB line"
        sites=$(sed -n 's/^Info:[[:space:]]*TRELLIS_COMB:[[:space:]]*\([0-9]*\)\/.*/\1/p' ${block}_pnr.log | tail -n 1)
        budget=${site_budget[$block]:-}
        if [ -n "$budget" ] && [ -n "$sites" ] && [ "$sites" -gt "$budget" ]; then
            fail "$block: $sites LUT sites over the budget of $budget"
        fi
        # only the report after routing counts; the one after placement is an estimate
        lines=$(sed -n '/Routing complete/,$p' ${block}_pnr.log | grep -E "Max frequency for clock" || true)
        [ -n "$lines" ] || fail "$block: no routed Max frequency line"
        echo "$lines"
        if echo "$lines" | grep -q FAIL; then fail "$block: timing missed"; fi
    done
fi

exit $status
