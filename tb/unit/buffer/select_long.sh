#!/usr/bin/env bash
# Victim selector testbench, long form
#
# usage: tb/unit/buffer/select_long.sh [SEED...]

set -uo pipefail
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3 4)
out=${BUFFER_BUILD:-build/buffer}/select_long
mkdir -p "$out"
for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "select-long: $tool not found" >&2; exit 1; }
done

# build one simulation per LINES_PER_DIE
rm -f "$out"/*.vvp "$out"/*.log
for lpd in 1 2; do
    iverilog -g2012 -DLPD=$lpd -o "$out/select_lpd$lpd.vvp" tb/unit/buffer/tb_buffer_select.sv \
        rtl/core/buffer/buffer_select.v > "$out/select_lpd$lpd.build.log" 2>&1 ||
        { echo "select-long: build for LINES_PER_DIE $lpd failed"; cat "$out/select_lpd$lpd.build.log"; exit 1; }
done

# run every seed at both sizes side by side, at most SELECT_JOBS at once
jobs_limit=${SELECT_JOBS:-0}
names=()
for seed in "${seeds[@]}"; do
    for lpd in 1 2; do
        while [ "$jobs_limit" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do wait -n; done
        name=lpd${lpd}_seed$seed
        names+=("$name")
        echo "select-long: running LINES_PER_DIE $lpd, seed $seed"
        { vvp -n "$out/select_lpd$lpd.vvp" +long +seed="$seed"; echo "exit $?"; } > "$out/$name.log" 2>&1 &
    done
done
wait

# require the full length, the closing count line with no failure, and exit 0
failed=0
for name in "${names[@]}"; do
    log=$out/$name.log
    if grep -q -E "^  20000 cycles, " "$log" && grep -q -E "^[0-9]+ passed, 0 failed" "$log" &&
       grep -q -x "exit 0" "$log"; then
        echo "select-long: $name $(grep -E '^  20000 cycles' "$log" | sed 's/^ *//'), $(grep -E '^[0-9]+ passed' "$log")"
    else
        echo "select-long: $name FAILED, last lines of $log:"
        tail -n 8 "$log"
        failed=$((failed + 1))
    fi
done
echo "select-long: $(( ${#names[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
