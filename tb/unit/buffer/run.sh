#!/usr/bin/env bash
# Run the buffer unit testbenches
#
# usage: tb/unit/buffer/run.sh [SEED]
# The core testbench runs in full under Verilator for LINES_PER_DIE 1 and 2 and on
# small dies, its reclaim stream on smaller dies, its six-stripe flash reset at
# LINES_PER_DIE 1 on SEED to SEED+3, and its short form under Icarus; the stripe
# builder and selector run under Icarus, the selector in its short form
# (select_long.sh runs the long one).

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

# Build and run every testbench side by side. A job writes its build and run
# logs, and its result is counted in the order started.
declare -A pid
names=()
job() {
    local name=$1; shift
    "$@" &
    pid[$name]=$!
    names+=("$name")
}

# require the closing count line with no failure
check() {
    local name=$1 rc=$2
    if grep -q -E "^[0-9]+ passed, 0 failed" "$out/$name.log" && [ $rc -eq 0 ]; then
        echo "buffer: $name $(grep -E '^[0-9]+ passed' "$out/$name.log")"
    else
        echo "buffer: $name FAILED (exit $rc), last lines of $out/$name.log:"
        tail -n 8 "$out/$name.log"
        status=1
    fi
}

icarus() {
    local name=$1 top=$2 options=$3 plusargs=$4; shift 4
    iverilog -g2012 $options -o "$out/$name.vvp" "$top" "$@" > "$out/$name.build.log" 2>&1 ||
        { echo "buffer: iverilog build of $name failed"; cat "$out/$name.build.log"; }
    vvp -n "$out/$name.vvp" $plusargs > "$out/$name.log" 2>&1
}

# Verilator leaves out -j under a calling make, whose job server CI's stages hold
verilate() {
    local name=$1; shift
    rm -f "$out/$name/Vtb_buffer_core"
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j "$build_jobs" "${inc[@]}" "$@" \
        --top-module tb_buffer_core -Mdir "$out/$name" tb/unit/buffer/tb_buffer_core.sv "${rtl[@]}" \
        > "$out/$name.build.log" 2>&1 || echo "buffer: verilator build of $name failed"
}

verilated() {
    local name=$1 plusargs=$2; shift 2
    verilate "$name" "$@"
    "$out/$name/Vtb_buffer_core" +seed=$seed $plusargs > "$out/core_${name#vl_}.log" 2>&1
}

# one build, then each seed in turn with its own log and exit code
six_seeds=($seed $((seed + 1)) $((seed + 2)) $((seed + 3)))
six_cut() {
    local s
    verilate vl_six_cut -DLPD=1
    for s in "${six_seeds[@]}"; do
        "$out/vl_six_cut/Vtb_buffer_core" +seed=$s +six_cut > "$out/core_six_cut_seed$s.log" 2>&1
        echo $? > "$out/core_six_cut_seed$s.rc"
    done
}

rm -f "$out"/*.vvp
build_jobs=${BUILD_JOBS:-3}
echo "buffer: building and running nine testbenches side by side"
job stripe icarus stripe tb/unit/buffer/tb_buffer_stripe.sv "" "" rtl/core/buffer/buffer_stripe.v \
    rtl/fpga/cells/pc_ram_2p.v
for lpd in 1 2; do
    job "select_lpd$lpd" icarus "select_lpd$lpd" tb/unit/buffer/tb_buffer_select.sv "-DLPD=$lpd" "+seed=$seed" \
        rtl/core/buffer/buffer_select.v
done
job core_icarus_short icarus core_icarus_short tb/unit/buffer/tb_buffer_core.sv "-DLPD=1 ${inc[*]}" "+seed=$seed +short" \
    "${rtl[@]}"
for lpd in 1 2; do
    job "core_lpd$lpd" verilated "vl_lpd$lpd" "" -DLPD=$lpd
done

# small dies: 16 blocks of 4 pages wrap the log, so rows are erased throughout
job core_wrap verilated vl_wrap "" -DLPD=1 -DTB_BLOCKS=16 -DTB_PAGES=4

# 8 blocks of 4 pages: whole lines of a third of the dies' lines, so reclaim copies
# meet the stream
job core_reclaim verilated vl_reclaim +reclaim_stream -DLPD=1 -DTB_BLOCKS=8 -DTB_PAGES=4

# a flash reset that cuts a page in six active stripes
rm -f "$out"/core_six_cut_seed*.log "$out"/core_six_cut_seed*.rc
job core_six_cut six_cut

for name in "${names[@]}"; do
    wait "${pid[$name]}"
    rc=$?
    if [ "$name" = core_six_cut ]; then
        for s in "${six_seeds[@]}"; do
            check "core_six_cut_seed$s" "$(cat "$out/core_six_cut_seed$s.rc" 2>/dev/null || echo 1)"
        done
    else
        check "$name" $rc
    fi
done

[ "$status" -eq 0 ] && echo "buffer: all passed" || echo "buffer: FAILED"
exit $status
