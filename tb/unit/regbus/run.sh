#!/usr/bin/env bash
# Register bus and trace capture unit test
#   run.sh           the testbench under Icarus
#   run.sh --break   run it on planted faults; every one must fail
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/regbus/unit}
mkdir -p "$OUT"
cd "$ROOT"

command -v iverilog >/dev/null || { echo "regbus: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "regbus: vvp not found"; exit 1; }

TOP=tb/unit/regbus/tb_regbus.sv
SOURCES="rtl/core/reg_bus.v rtl/core/trace_capture.v rtl/usb/usb_fifo.v rtl/map/sdram_ctrl.v rtl/lib/pc_block_reset.v rtl/fpga/sdram_io.v
 rtl/lib/pc_async_fifo.v rtl/lib/pc_sync_fifo.v
 rtl/fpga/cells/pc_ram_2p.v rtl/fpga/cells/pc_ram_lut.v rtl/fpga/cells/pc_sync.v rtl/fpga/cells/pc_reset_sync.v
 sim/ecp5/ODDRX1F.v sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v sim/ecp5/IFS1P3DX.v sim/ecp5/BB.v
 tb/models/sdram_model.v tb/models/usb_host.v"

passed=0
failed=0

# Compile and run the testbench on a list of sources; $1 run name, $2 sources
run_tb() {
    local name=$1 sources=$2
    echo "regbus: $name"
    if ! iverilog -g2012 -Irtl/include -o "$OUT/$name.vvp" "$TOP" $sources > "$OUT/$name.build.log" 2>&1; then
        echo "regbus: $name does not build, see $OUT/$name.build.log"
        return 1
    fi
    vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
    local status=$?
    grep -E "^phase|^  |^FAIL|passed, .* failed" "$OUT/$name.log" | head -n 60
    grep -q -E "^[0-9]+ passed, 0 failed$" "$OUT/$name.log" || status=1
    return $status
}

count() {
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "regbus: FAIL $2"; fi
}

# Run on a copy of the sources with one fault planted; the testbench must fail
break_tb() {
    local name=$1 file=$2 from=$3 to=$4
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
    local planted=${SOURCES/$file/$copy/$(basename "$file")}
    if run_tb "break_$name" "$planted" > "$OUT/break_$name.summary" 2>&1; then
        echo "regbus: planted fault $name was NOT caught"
        return 1
    fi
    echo "regbus: planted fault $name caught"
}

case "${1:-}" in
    --break)
        # a USB reset resumes after the records handed to the bridge instead of the first not sent
        count break_tb resume_point rtl/core/trace_capture.v "packet_rst ? done : hand" \
            "packet_rst ? hand : hand"
        # a record read out of the ring is never taken off the ring's count
        count break_tb held_count rtl/core/trace_capture.v "wire          held_down = (r_record || skip) && !w_record;" \
            "wire          held_down = skip && !w_record;"
        # the record FIFO's output register is never emptied, so a record repeats
        count break_tb record_repeat rtl/core/trace_capture.v "loaded <= fetch || (loaded && !rec_pop);" \
            "loaded <= fetch || loaded;"
        # the reset sequence flushes without waiting for outstanding loads
        count break_tb quiet_wait rtl/core/reg_bus.v \
            "wire       quiet   = !ingress_valid && stores_open == 6'd0 && loads_open == 6'd0;" \
            "wire       quiet   = 1'b1;"
        # counters answered from the wrong entry
        count break_tb counter_map rtl/core/trace_capture.v "assign counter_hit   = !clearing && counter_index == scan;" \
            "assign counter_hit   = !clearing && counter_index[3:0] == scan[3:0];"
        # an unaligned address answered as a register
        count break_tb unaligned rtl/core/reg_bus.v "if (!aligned || reg_addr[15:9] != 7'd0) begin" \
            "if (reg_addr[15:9] != 7'd0) begin"
        # an overrun reader that keeps passing records after it is 32 behind
        count break_tb skip_stop rtl/core/trace_capture.v "(overrun_q || (skipping && beyond_q))" \
            "(overrun_q || skipping)"
        # a link count visit that never remembers the value it added
        count break_tb link_visit rtl/core/trace_capture.v "link_visited[8*lw +: 8] <= link_counts_q[8*lw +: 8];" \
            "link_visited[8*lw +: 8] <= link_visited[8*lw +: 8];"
        # a link count record that moves its copy of the count by two
        count break_tb owed_step rtl/core/trace_capture.v "owed_seen[4*w +: 4] <= owed_seen[4*w +: 4] + 4'd1;" \
            "owed_seen[4*w +: 4] <= owed_seen[4*w +: 4] + 4'd2;"
        # events of several channels in one cycle: only the lowest is kept
        count break_tb event_wait rtl/core/trace_capture.v "evt_pending <= (evt_pending & ~lookup_grant) | evt_take;" \
            "evt_pending <= (evt_pending & ~lookup_grant) | (evt_take & ~(evt_take - 1'b1));"
        # a transfer record that is never held for its grant
        count break_tb xfer_hold rtl/core/trace_capture.v "xfer_armed <= table_load && class_on[1];" "xfer_armed <= 1'b0;"
        # the stripes sealed in one cycle counted as one
        count break_tb seal_count rtl/core/trace_capture.v "6'd0, sealed_count_q," "8'd0, |sealed_count_q,"
        # a reset sequence that ends at its time-out without setting CORE_RESET_TIMEOUT
        count break_tb timeout_flag rtl/core/reg_bus.v "reset_timeout <= 1'b1;" "reset_timeout <= 1'b0;"
        # a reset sequence whose time-out ignores flash events as progress
        count break_tb event_progress rtl/core/reg_bus.v \
            "wire       progress = flash_event || store_ack || rsp_taken || seq_last != seq_state;" \
            "wire       progress = store_ack || rsp_taken || seq_last != seq_state;"
        # a load record that never says the buffer completed it
        count break_tb load_complete rtl/core/trace_capture.v "load_complete_late <= load_complete_q;" \
            "load_complete_late <= 1'b0;"
        ;;
    *)
        count run_tb regbus "$SOURCES"
        ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
