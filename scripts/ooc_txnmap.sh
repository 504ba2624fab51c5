#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the transaction layer and of
# the map cache with the SDRAM controller. Exits non-zero on a budget or timing
# miss, or when a tool or report line is missing.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/txnmap/ooc}
mkdir -p "$OUT"
cd "$OUT"

CORE_MHZ=73
SDRAM_MHZ=133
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

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# Wrapper that joins the map cache to the controller's map client
cat > map_ooc_top.v <<'EOF'
module map_ooc_top (
    input         core_clk, core_rst, clk, rst, init_cold, clear_maps, flush_req,
    output        flush_done, ready,
    input         map_req_valid, output map_req_ready, input [1:0] map_req_op,
    input  [19:0] map_req_key, input [31:0] map_req_data,
    output        map_rsp_valid, output [31:0] map_rsp_data,
    input         tw_valid, output tw_ready, input [22:0] tw_addr, input [31:0] tw_data,
    input         tr_valid, output tr_ready, input [22:0] tr_addr,
    output        tr_rsp_valid, output [31:0] tr_rsp_data,
    output        io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe,
    output [11:0] io_a, output [1:0] io_ba, output [3:0] io_dqm, output [31:0] io_dq_out,
    input  [31:0] io_dq_in
);
    wire        sd_ready, sd_cmd_valid, sd_cmd_ready, sd_rsp_valid;
    wire [1:0]  sd_cmd_op;
    wire [22:0] sd_cmd_addr;
    wire [31:0] sd_cmd_data, sd_rsp_data;

    map_cache cache (
        .clk(core_clk), .rst(core_rst), .clear_maps(clear_maps), .flush_req(flush_req), .flush_done(flush_done),
        .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_op(map_req_op),
        .map_req_key(map_req_key), .map_req_data(map_req_data),
        .map_rsp_valid(map_rsp_valid), .map_rsp_data(map_rsp_data),
        .sd_ready(sd_ready), .sd_cmd_valid(sd_cmd_valid), .sd_cmd_ready(sd_cmd_ready), .sd_cmd_op(sd_cmd_op),
        .sd_cmd_addr(sd_cmd_addr), .sd_cmd_data(sd_cmd_data),
        .sd_rsp_valid(sd_rsp_valid), .sd_rsp_data(sd_rsp_data));

    sdram_ctrl ctrl (
        .clk(clk), .rst(rst), .init_cold(init_cold), .ready(ready),
        .core_clk(core_clk), .core_rst(core_rst), .map_ready(sd_ready),
        .map_cmd_valid(sd_cmd_valid), .map_cmd_ready(sd_cmd_ready), .map_cmd_op(sd_cmd_op),
        .map_cmd_addr(sd_cmd_addr), .map_cmd_data(sd_cmd_data),
        .map_rsp_valid(sd_rsp_valid), .map_rsp_data(sd_rsp_data),
        .tw_valid(tw_valid), .tw_ready(tw_ready), .tw_addr(tw_addr), .tw_data(tw_data),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_addr(tr_addr),
        .tr_rsp_valid(tr_rsp_valid), .tr_rsp_data(tr_rsp_data),
        .io_cke(io_cke), .io_cs_n(io_cs_n), .io_ras_n(io_ras_n), .io_cas_n(io_cas_n), .io_we_n(io_we_n),
        .io_a(io_a), .io_ba(io_ba), .io_dqm(io_dqm), .io_dq_out(io_dq_out), .io_dq_oe(io_dq_oe),
        .io_dq_in(io_dq_in));
endmodule
EOF

CELLS="$ROOT/rtl/fpga/cells/pc_ram_2p.v $ROOT/rtl/fpga/cells/pc_ram_lut.v $ROOT/rtl/fpga/cells/pc_sync.v $ROOT/rtl/fpga/cells/pc_reset_sync.v"

# Synthesize both blocks
echo "== yosys: txn_layer"
yosys -q -l txn_yosys.log -p "read_verilog -I$ROOT/rtl/include $ROOT/rtl/core/txn_layer.v $ROOT/rtl/lib/pc_sync_fifo.v $CELLS; synth_ecp5 -nowidelut -top txn_layer -json txn.json; tee -q -o txn_stat.txt stat" \
    || { echo "FAIL: yosys txn_layer"; exit 1; }

echo "== yosys: map_cache + sdram_ctrl"
yosys -q -l map_yosys.log -p "read_verilog -I$ROOT/rtl/include map_ooc_top.v $ROOT/rtl/map/map_cache.v $ROOT/rtl/map/sdram_ctrl.v $ROOT/rtl/lib/pc_async_fifo.v $ROOT/rtl/lib/pc_block_reset.v $CELLS; synth_ecp5 -nowidelut -top map_ooc_top -json map.json; tee -q -o map_stat.txt stat" \
    || { echo "FAIL: yosys map_cache + sdram_ctrl"; exit 1; }

# Clock constraints, a third above the operating frequencies
cat > txn_clocks.py <<EOF
ctx.addClock("clk", $CORE_MHZ)
EOF
cat > map_clocks.py <<EOF
ctx.addClock("core_clk", $CORE_MHZ)
ctx.addClock("clk", $SDRAM_MHZ)
EOF

# Place and route both blocks
for block in txn map; do
    echo "== nextpnr-ecp5: $block"
    if ! nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static \
            --json $block.json --pre-pack ${block}_clocks.py --report ${block}_report.json \
            -l ${block}_pnr.log > /dev/null 2>&1; then
        fail "nextpnr-ecp5 $block (see $OUT/${block}_pnr.log)"
        grep -E "ERROR|Max frequency" ${block}_pnr.log | tail -n 5 || true
    fi
done

# Check resources against the budgets
check_budget() {
    local block=$1 name=$2 lut_budget=$3 bram_budget=$4
    local stat=${block}_stat.txt log=${block}_pnr.log
    local lut4 dpram ff bram comb
    lut4=$(cell_count $stat LUT4)
    dpram=$(cell_count $stat TRELLIS_DPR16X4)
    ff=$(cell_count $stat TRELLIS_FF)
    bram=$(cell_count $stat DP16KD)
    comb=$(grep -E "TRELLIS_COMB: *[0-9]+/" $log | tail -n 1 | sed -E 's#.*TRELLIS_COMB: *([0-9]+)/.*#\1#' || true)
    [[ "$comb" =~ ^[0-9]+$ ]] || { fail "$name: no TRELLIS_COMB count in the nextpnr log"; comb=999999; }
    echo "$name: yosys LUT4 $lut4, DPR16X4 $dpram, FF $ff, DP16KD $bram; nextpnr TRELLIS_COMB $comb (budget $lut_budget LUTs, $bram_budget block RAMs)"
    [ "$comb" -le "$lut_budget" ] || fail "$name: $comb LUTs over the budget of $lut_budget"
    [ "$bram" -le "$bram_budget" ] || fail "$name: $bram block RAMs over the budget of $bram_budget"
}

check_timing() {
    local block=$1 name=$2 log=$2
    log=${block}_pnr.log
    local lines
    # only the report after routing counts; the one after placement is an estimate
    lines=$(sed -n '/Routing complete/,$p' $log | grep -E "Max frequency for clock" || true)
    [ -n "$lines" ] || { fail "$name: no routed Max frequency line in the nextpnr log"; return; }
    echo "$lines" | sed 's/^Info: */  /'
    if echo "$lines" | grep -q "FAIL"; then
        fail "$name: timing missed"
    fi
}

echo "== results"
check_budget txn "txn_layer" 2500 2
check_timing txn "txn_layer"
check_budget map "map_cache + sdram_ctrl" 3000 8
check_timing map "map_cache + sdram_ctrl"

if [ $status -ne 0 ]; then
    echo "ooc_txnmap: FAILED"
else
    echo "ooc_txnmap: passed"
fi
exit $status
