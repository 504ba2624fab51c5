#!/usr/bin/env bash
# Transaction layer, map cache and SDRAM controller unit tests
#   run.sh           the three testbenches under Icarus
#   run.sh --full    also the efficiency build with full trace shares
#   run.sh --break   run each testbench on planted faults; every one must fail
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/txnmap/unit}
mkdir -p "$OUT"
cd "$ROOT"

command -v iverilog >/dev/null || { echo "txnmap: iverilog not found"; exit 1; }

MODELS="sim/ecp5/ODDRX1F.v sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v sim/ecp5/IFS1P3DX.v sim/ecp5/BB.v"
CELLS="rtl/fpga/cells/pc_ram_2p.v rtl/fpga/cells/pc_ram_lut.v rtl/fpga/cells/pc_sync.v rtl/fpga/cells/pc_reset_sync.v"
TXN_SRC="rtl/core/txn_layer.v rtl/lib/pc_sync_fifo.v"
MAP_SRC="rtl/map/map_cache.v rtl/map/sdram_ctrl.v rtl/lib/pc_block_reset.v rtl/fpga/sdram_io.v rtl/lib/pc_async_fifo.v tb/models/sdram_model.v"
USB_SRC="rtl/usb/usb_fifo.v rtl/lib/pc_sync_fifo.v tb/models/usb_host.v"

passed=0
failed=0

# Compile and run one testbench; $1 name, $2 top file, $3 sources, $4 extra flags
run_tb() {
    local name=$1 top=$2 sources=$3 flags=${4:-}
    echo "txnmap: $name"
    if ! iverilog -g2012 $flags -Irtl/include -o "$OUT/$name.vvp" "$top" $sources $CELLS $MODELS \
            > "$OUT/$name.build.log" 2>&1; then
        echo "txnmap: $name does not build, see $OUT/$name.build.log"
        return 1
    fi
    vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
    local status=$?
    grep -E "^phase|^  |^FAIL|passed, .* failed" "$OUT/$name.log"
    grep -q -E "^[0-9]+ passed, 0 failed$" "$OUT/$name.log" || status=1
    return $status
}

count() {
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "txnmap: FAIL $2"; fi
}

# Run testbenches side by side, each one's lines held until it is counted in
# the order started
declare -A pid
names=()
spawn() {
    local name=$1
    run_tb "$@" > "$OUT/$name.summary" 2>&1 &
    pid[$name]=$!
    names+=("$name")
}

collect() {
    local name status
    for name in "${names[@]}"; do
        wait "${pid[$name]}"
        status=$?
        cat "$OUT/$name.summary"
        if [ $status -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "txnmap: FAIL $name"; fi
    done
}

# Run on a copy of the sources with one fault planted; the testbench must fail
break_tb() {
    local name=$1 file=$2 from=$3 to=$4 top=$5 sources=$6
    local copy=$OUT/break_$name
    mkdir -p "$copy"
    cp "$file" "$copy/"
    python3 - "$copy/$(basename "$file")" "$from" "$to" <<'EOF' || return 1
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("planted fault does not match exactly once: " + old)
open(path, "w").write(text.replace(old, new))
EOF
    local planted=${sources/$file/$copy/$(basename "$file")}
    if run_tb "break_$name" "$top" "$planted" > "$OUT/break_$name.summary" 2>&1; then
        echo "txnmap: planted fault $name was NOT caught"
        return 1
    fi
    echo "txnmap: planted fault $name caught"
}

case "${1:-}" in
    --break)
        count break_tb merge_order rtl/core/txn_layer.v "snap[64 + k] ? snap[8*k +: 8] : flash[8*k +: 8]" \
            "snap[64 + k] ? flash[8*k +: 8] : snap[8*k +: 8]" tb/unit/txnmap/tb_txn_layer.sv "$TXN_SRC"
        count break_tb done_order rtl/core/txn_layer.v "(done_head || acks != 5'd0)" "1'b1" \
            tb/unit/txnmap/tb_txn_layer.sv "$TXN_SRC"
        count break_tb turnaround rtl/map/sdram_ctrl.v "parameter T_TURN         = 5" \
            "parameter T_TURN         = 1" tb/unit/txnmap/tb_map_sdram.sv "$MAP_SRC"
        count break_tb read_latency rtl/map/sdram_ctrl.v "parameter READ_LATENCY   = 7" \
            "parameter READ_LATENCY   = 6" tb/unit/txnmap/tb_map_sdram.sv "$MAP_SRC"
        count break_tb capture_phase tb/models/sdram_model.v "parameter real    T_RETURN     = 3.1" \
            "parameter real    T_RETURN     = 0.0" tb/unit/txnmap/tb_map_sdram.sv "$MAP_SRC"
        count break_tb write_back rtl/map/map_cache.v "                end else if (line_valid && line_dirty) begin
                    push      = 1'b1;" "                end else if (line_valid && line_dirty) begin
                    push      = 1'b0;" tb/unit/txnmap/tb_map_sdram.sv "$MAP_SRC"
        count break_tb busy_answer rtl/usb/usb_fifo.v "{32'd0, 8'h01, 8'h77} : {32'd0, 8'h01, 8'h72};
                        reply_left <= is_write ? 3'd2 : 3'd6;
                        parse      <= P_REPLY;
                    end else
                        parse <= P_WAIT;" "{32'd0, 8'h01, 8'h77} : {32'd0, 8'h01, 8'h72};
                        reply_left <= is_write ? 3'd2 : 3'd6;
                        parse      <= P_REPLY;
                    end else
                        parse <= P_REPLY;" tb/unit/txnmap/tb_usb_fifo.sv "$USB_SRC"
        ;;
    *)
        spawn txn_layer tb/unit/txnmap/tb_txn_layer.sv "$TXN_SRC"
        spawn map_sdram tb/unit/txnmap/tb_map_sdram.sv "$MAP_SRC"
        spawn usb_fifo tb/unit/txnmap/tb_usb_fifo.sv "$USB_SRC"
        if [ "${1:-}" = "--full" ]; then
            spawn map_sdram_full tb/unit/txnmap/tb_map_sdram.sv "$MAP_SRC" -DFULL_SHARES
        fi
        collect
        ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
