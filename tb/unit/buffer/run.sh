#!/usr/bin/env bash
# Run the buffer unit testbenches
#
# usage: tb/unit/buffer/run.sh [SEED]
# The core testbench runs in full under Verilator for LINES_PER_DIE 1 and 2 and on
# small dies, its reclaim stream and its resets during reclaim on smaller dies,
# its resets during reclaim on the log-wrap dies of 8 blocks of 2 pages on SEED
# and SEED+2, its six-stripe flash reset, version race and failure streams at
# LINES_PER_DIE 1 on SEED to SEED+3, its walk stripe blocked by Kept slots on
# SEED+1, SEED+2, SEED+7 and SEED+9, its walk that waits with Kept slots on every
# die on SEED and SEED+1, and its short form under Icarus; the stripe builder and
# selector run under Icarus, the selector in its short form (select_long.sh runs
# the long one). BUFFER_JOBS (4) testbenches run at a time.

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

# Build and run the testbenches side by side, BUFFER_JOBS at a time. A job
# writes its build and run logs, and its result is counted in the order started.
declare -A pid
names=()
jobs_max=${BUFFER_JOBS:-4}
job() {
    local name=$1; shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do sleep 1; done
    "$@" &
    pid[$name]=$!
    names+=("$name")
}

# Runs that fail on the RTL of main and stay in as listed misses, one name and
# its reason a line (known_misses.txt); they are reported but do not fail the script
declare -A misses
[ -f tb/unit/buffer/known_misses.txt ] || { echo "buffer: tb/unit/buffer/known_misses.txt not found" >&2; exit 1; }
while read -r miss reason; do
    [ -n "$miss" ] && [ "${miss:0:1}" != "#" ] && misses[$miss]=$reason
done < tb/unit/buffer/known_misses.txt

# require the closing count line with no failure
check() {
    local name=$1 rc=$2
    if grep -q -E "^[0-9]+ passed, 0 failed" "$out/$name.log" && [ $rc -eq 0 ]; then
        echo "buffer: $name $(grep -E '^[0-9]+ passed' "$out/$name.log")"
        [ -n "${misses[$name]:-}" ] && echo "buffer: $name passes but is listed as a miss in known_misses.txt"
    elif [ -n "${misses[$name]:-}" ] && [ -s "$out/$name.log" ]; then
        echo "buffer: $name failed, a listed miss (${misses[$name]}), last lines of $out/$name.log:"
        tail -n 8 "$out/$name.log"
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

# One build, then each phase on its seeds in turn, each run with its own log and
# exit code (core_PHASE_seedN, or core_PHASE_LABEL_seedN for a build with a
# label). The runs are given as PHASE:SEED,SEED,...
runs_of() {
    local run seeds s
    for run in $1; do
        seeds=${run#*:}
        for s in ${seeds//,/ }; do
            echo "${run%%:*} $s"
        done
    done
}

phase_runs() {
    local name=$1 defines=$2 runs=$3 label=${4:-} phase s
    verilate "$name" $defines
    while read -r phase s; do
        "$out/$name/Vtb_buffer_core" +seed=$s +$phase > "$out/core_${phase}${label}_seed$s.log" 2>&1
        echo $? > "$out/core_${phase}${label}_seed$s.rc"
    done < <(runs_of "$runs")
}

rm -f "$out"/*.vvp "$out"/core_*_seed*.log "$out"/core_*_seed*.rc
build_jobs=${BUILD_JOBS:-3}
echo "buffer: building and running the testbenches, $jobs_max at a time"
job stripe icarus stripe tb/unit/buffer/tb_buffer_stripe.sv "" "" rtl/core/buffer/buffer_stripe.v \
    rtl/fpga/cells/pc_ram_2p.v
job core_icarus_short icarus core_icarus_short tb/unit/buffer/tb_buffer_core.sv "-DLPD=1 ${inc[*]}" "+seed=$seed +short" \
    "${rtl[@]}"
for lpd in 1 2; do
    job "select_lpd$lpd" icarus "select_lpd$lpd" tb/unit/buffer/tb_buffer_select.sv "-DLPD=$lpd" "+seed=$seed" \
        rtl/core/buffer/buffer_select.v
done

# 8 blocks of 4 pages: whole lines of a third of the dies' lines, so reclaim
# copies meet the stream, then flash resets and parity failures while reclaim
# copies
declare -A phases labels
phases[core_reclaim]="reclaim_stream:$seed reclaim_cut:$seed,$((seed + 1))"
job core_reclaim phase_runs vl_reclaim "-DLPD=1 -DTB_BLOCKS=8 -DTB_PAGES=4" "${phases[core_reclaim]}"

# the same resets on the log-wrap dies of 8 blocks of 2 pages, where seeds 1
# and 3 stop with no erased row in either group
phases[core_logwrap]="reclaim_cut:$seed,$((seed + 2))"
labels[core_logwrap]=_pages2
job core_logwrap phase_runs vl_logwrap "-DLPD=1 -DTB_BLOCKS=8 -DTB_PAGES=2" "${phases[core_logwrap]}" _pages2

# a flash reset when six stripes are each held or at risk, resets that leave a
# walk stripe only positions on dies with Kept slots, resets that leave a walk
# waiting with Kept slots on every die but one parity die, two streams whose
# stores wait long at T2, and four streams with data program failures
seeds="$seed,$((seed + 1)),$((seed + 2)),$((seed + 3))"
# +kept_block reaches its state on seeds 2, 3, 8, 10, 11 and 13 to 15 of 1 to 16
kept="$((seed + 1)),$((seed + 2)),$((seed + 7)),$((seed + 9))"
phases[core_phases]="six_cut:$seeds kept_block:$kept kept_walk_room:$seed,$((seed + 1)) version_race:$seeds failure_streams:$seeds"
job core_phases phase_runs vl_phases "-DLPD=1" "${phases[core_phases]}"

for lpd in 1 2; do
    job "core_lpd$lpd" verilated "vl_lpd$lpd" "" -DLPD=$lpd
done

# small dies: 16 blocks of 4 pages wrap the log, so rows are erased throughout
job core_wrap verilated vl_wrap "" -DLPD=1 -DTB_BLOCKS=16 -DTB_PAGES=4

for name in "${names[@]}"; do
    wait "${pid[$name]}"
    rc=$?
    if [ -n "${phases[$name]:-}" ]; then
        while read -r phase s; do
            check "core_${phase}${labels[$name]:-}_seed$s" \
                "$(cat "$out/core_${phase}${labels[$name]:-}_seed$s.rc" 2>/dev/null || echo 1)"
        done < <(runs_of "${phases[$name]}")
    else
        check "$name" $rc
    fi
done

[ "$status" -eq 0 ] && echo "buffer: all passed" || echo "buffer: FAILED"
exit $status
