#!/usr/bin/env bash
# Run the buffer unit testbenches
#
# usage: tb/unit/buffer/run.sh [SEED]
# The core testbench runs in full under Verilator for LINES_PER_DIE 1 and 2 and on
# small dies, and in its short form under Icarus; the stripe builder and selector
# run under Icarus.

set -uo pipefail
seed=${1:-1}
out=${BUFFER_BUILD:-build/buffer}/sim
mkdir -p "$out"
for tool in iverilog vvp verilator; do
    command -v $tool >/dev/null || { echo "buffer: $tool not found" >&2; exit 1; }
done

rtl=(rtl/core/buffer/*.v rtl/lib/pc_sync_fifo.v rtl/fpga/cells/pc_ram_2p.v rtl/fpga/cells/pc_ram_lut.v)
inc=(-Irtl/include -Irtl/core/buffer)
status=0

# run one testbench and require its closing count line with no failure
run() {
    local name=$1; shift
    echo "buffer: running $name"
    "$@" > "$out/$name.log" 2>&1
    local rc=$?
    if grep -q -E "^[0-9]+ passed, 0 failed" "$out/$name.log" && [ $rc -eq 0 ]; then
        echo "buffer: $name $(grep -E '^[0-9]+ passed' "$out/$name.log")"
    else
        echo "buffer: $name FAILED (exit $rc), last lines of $out/$name.log:"
        tail -n 8 "$out/$name.log"
        status=1
    fi
}

rm -f "$out"/*.vvp
iverilog -g2012 -o "$out/stripe.vvp" tb/unit/buffer/tb_buffer_stripe.sv rtl/core/buffer/buffer_stripe.v \
    rtl/fpga/cells/pc_ram_2p.v || status=1
run stripe vvp -n "$out/stripe.vvp"

for lpd in 1 2; do
    iverilog -g2012 -DLPD=$lpd -o "$out/select_lpd$lpd.vvp" tb/unit/buffer/tb_buffer_select.sv \
        rtl/core/buffer/buffer_select.v || status=1
    run "select_lpd$lpd" vvp -n "$out/select_lpd$lpd.vvp"
done

iverilog -g2012 -DLPD=1 "${inc[@]}" -o "$out/core_short.vvp" tb/unit/buffer/tb_buffer_core.sv "${rtl[@]}" || status=1
run core_icarus_short vvp -n "$out/core_short.vvp" +seed=$seed +short

for lpd in 1 2; do
    rm -f "$out/vl_lpd$lpd/Vtb_buffer_core"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 "${inc[@]}" -DLPD=$lpd \
        --top-module tb_buffer_core -Mdir "$out/vl_lpd$lpd" tb/unit/buffer/tb_buffer_core.sv "${rtl[@]}" \
        > "$out/vl_lpd$lpd.build.log" 2>&1 || { echo "buffer: verilator build failed"; status=1; }
    run "core_lpd$lpd" "$out/vl_lpd$lpd/Vtb_buffer_core" +seed=$seed
done

# small dies: 16 blocks of 4 pages wrap the log, so rows are erased throughout
rm -f "$out/vl_wrap/Vtb_buffer_core"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 "${inc[@]}" -DLPD=1 -DTB_BLOCKS=16 -DTB_PAGES=4 \
    --top-module tb_buffer_core -Mdir "$out/vl_wrap" tb/unit/buffer/tb_buffer_core.sv "${rtl[@]}" \
    > "$out/vl_wrap.build.log" 2>&1 || { echo "buffer: verilator build failed"; status=1; }
run core_wrap "$out/vl_wrap/Vtb_buffer_core" +seed=$seed

[ "$status" -eq 0 ] && echo "buffer: all passed" || echo "buffer: FAILED"
exit $status
