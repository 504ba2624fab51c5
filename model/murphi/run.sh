#!/bin/bash
# Protocol models

set -u
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
threads=4
limit=300
only=${1:-}

# check the tools first
if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur not found (install the Debian package rumur)" >&2
    exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
    echo "model: no C compiler" >&2
    exit 1
fi
mkdir -p "$out" || exit 1
echo "model: $(rumur --version 2>&1 | head -1), $threads threads, ${limit} s limit, output in $out"

failures=0
summary=()

# write a copy of a model with some constants changed
derive() {
    local source=$1 target=$2
    shift 2
    cp "$source" "$target"
    local setting name value
    for setting in "$@"; do
        name=${setting%%=*}
        value=${setting#*=}
        if ! grep -Eq "^  $name +: " "$target"; then
            echo "model: constant $name not found in $source" >&2
            return 1
        fi
        sed -Ei "s/^(  $name +: )[^;]+;/\1$value;/" "$target"
        if ! grep -Eq "^  $name +: $value;" "$target"; then
            echo "model: could not set $name=$value" >&2
            return 1
        fi
    done
}

# build one model, run it and judge the result
# expect is "pass", or the text of the property that must be violated.
check() {
    local name=$1 model=$2 expect=$3 deadlock=$4
    shift 4
    local base=$out/$name
    local verdict states seconds rc start

    # run only the runs whose name matches the argument
    if [ -n "$only" ] && ! [[ $name =~ $only ]]; then
        return
    fi

    if ! derive "$model" "$base.m" "$@"; then
        summary+=("$(printf '%-34s %-8s %12s %8s' "$name" "ERROR" "-" "-")")
        failures=$((failures + 1))
        return
    fi

    echo "model: $name: generating and compiling"
    if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
            --output "$base.c" "$base.m" > "$base.gen.log" 2>&1; then
        cat "$base.gen.log" >&2
        summary+=("$(printf '%-34s %-8s %12s %8s' "$name" "ERROR" "-" "-")")
        failures=$((failures + 1))
        return
    fi
    start=$(date +%s)
    if ! cc -std=gnu11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
        cat "$base.cc.log" >&2
        summary+=("$(printf '%-34s %-8s %12s %8s' "$name" "ERROR" "-" "-")")
        failures=$((failures + 1))
        return
    fi

    echo "model: $name: compiled in $(( $(date +%s) - start )) s, checking"
    start=$(date +%s%N)
    timeout "$limit" "$base" > "$base.log" 2>&1 &
    local pid=$! ticks=0
    while kill -0 "$pid" 2>/dev/null; do
        sleep 1
        ticks=$((ticks + 1))
        if [ $((ticks % 20)) -eq 0 ] && kill -0 "$pid" 2>/dev/null; then
            echo "model: $name: $(grep -E 'states explored|constraints remaining' "$base.log" | tail -1 | sed 's/^[[:space:]]*//')"
        fi
    done
    wait "$pid"
    rc=$?
    seconds=$(( ($(date +%s%N) - start + 500000000) / 1000000000 ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | awk '{print $1}' | tail -1)
    states=${states:--}

    if [ "$rc" -eq 124 ]; then
        verdict=TIMEOUT
    elif [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && grep -q 'No error found' "$base.log"; then
            verdict=PASS
        else
            verdict=FAIL
            grep -A3 'error trace for\|violated\|not hit' "$base.log" | head -6 >&2
        fi
    else
        if [ "$rc" -ne 0 ] && grep -Fq "$expect" "$base.log"; then
            verdict=CAUGHT
        else
            verdict=MISSED
            grep -A3 'error trace for\|violated\|not hit' "$base.log" | head -6 >&2
        fi
    fi
    case $verdict in
        PASS|CAUGHT) ;;
        *) failures=$((failures + 1)) ;;
    esac
    echo "model: $name: $verdict, $states states, $seconds s"
    summary+=("$(printf '%-34s %-8s %12s %8s' "$name" "$verdict" "$states" "$seconds")")
}

link=$here/link_messages.m
pipe=$here/buffer_pipeline.m

# message model
check link_messages "$link" pass stuck

# pipeline model at both line counts
for lines in 1 2; do
    check "pipeline_l${lines}_loads" "$pipe" pass stuttering \
        LINES_PER_DIE=$lines STORES=3 LOADS=1 FAILS=0
    check "pipeline_l${lines}_failure" "$pipe" pass stuttering \
        LINES_PER_DIE=$lines STORES=3 LOADS=0 FAILS=1
    check "pipeline_l${lines}_failure_load" "$pipe" pass stuttering \
        LINES_PER_DIE=$lines STORES=2 LOADS=1 FAILS=1
done

# every check must catch its broken variant
# Variants run on one thread, so the first violation found is always the same.
threads=1
check link_broken1_sequence "$link" "request taken out of order or twice" stuck BROKEN=1
check link_broken2_flush "$link" "FIFO holds the link's accepted frames" stuck BROKEN=2
check link_broken3_credit "$link" "credits within the FIFO" stuck BROKEN=3
check link_broken4_response "$link" "duplicate load response" stuck BROKEN=4
check link_broken6_timeout "$link" "deadlock" stuck BROKEN=6
check link_broken7_received "$link" "deadlock" stuck BROKEN=7

check pipeline_broken1_barrier "$pipe" "store written into a line that left the buffer" stuttering \
    BROKEN=1 STORES=3 LOADS=0 FAILS=0
check pipeline_broken2_version "$pipe" "programs of one LLA out of order" stuttering \
    BROKEN=2 STORES=3 LOADS=0 FAILS=0
check pipeline_broken11_tag_bypass "$pipe" "one open version and one older version at most" stuttering \
    BROKEN=11 STORES=3 LOADS=0 FAILS=0
check pipeline_broken3_fill "$pipe" "every acknowledged store is readable" stuttering \
    BROKEN=3 STORES=3 LOADS=0 FAILS=0
check pipeline_broken4_page_order "$pipe" "die programs a page below its next page" stuttering \
    BROKEN=4 LINES_PER_DIE=2 STORES=3 LOADS=0 FAILS=0
check pipeline_broken5_bypass "$pipe" "load of an unwritten line returned data" stuttering \
    BROKEN=5 STORES=3 LOADS=1 FAILS=0
check pipeline_broken6_map_read "$pipe" "load from flash returned stale data" stuttering \
    BROKEN=6 STORES=3 LOADS=1 FAILS=0
check pipeline_broken7_rebuild "$pipe" "every acknowledged store is readable" stuttering \
    BROKEN=7 STORES=3 LOADS=0 FAILS=1
check pipeline_broken8_rebuild_wait "$pipe" "deadlock" stuttering \
    BROKEN=8 STORES=3 LOADS=0 FAILS=1
check pipeline_broken9_rebuild_staging "$pipe" "deadlock" stuttering \
    BROKEN=9 LINES_PER_DIE=2 STORES=3 LOADS=0 FAILS=1

# the progress check needs the whole state space, so it keeps four threads
threads=4
check link_broken5_training "$link" "host sees every request acknowledged" stuck BROKEN=5

# summary
echo
printf '%-34s %-8s %12s %8s\n' "run" "result" "states" "seconds"
printf '%s\n' "${summary[@]}"
echo "model: $SECONDS s in all"
if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed"
    exit 1
fi
echo "model: all runs as expected"
