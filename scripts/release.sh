#!/usr/bin/env bash
# Release runs side by side
#
# Run from a clean checkout with an empty build folder. Each stage writes its
# output to build/release/STAGE.log and its exit code to STAGE.status, and the
# script fails when any stage fails.

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
build=${BUILD:-build}
logs=$build/release
mkdir -p "$logs"
rm -f "$logs"/*.status
echo "release: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), logs in $logs"
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    echo "release: the checkout has uncommitted changes, so its figures belong to no commit"
fi

stage() {
    local name=$1 start status
    shift
    start=$(date +%s)
    echo "release: $name started $(date -u +%H:%M:%S)"
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    echo "$status" > "$logs/$name.status"
    echo "release: $name exited $status after $(( $(date +%s) - start )) s"
}

# stages that need no synthesis
stage ci make ci &
stage model make model &
stage ooc make ooc &
stage coverage env JOBS="${COVERAGE_JOBS:-4}" make coverage &
# the rate cases build their testbench in a folder of their own, because CI's
# cases build the same parameter set at the same time
stage rate env JOBS="${RATE_JOBS:-3}" TB_BUILD="$build/tb-rate" make rate &
stage fourstate make fourstate &
stage select-long make select-long &

# stages on the synthesized netlist, once CI's synthesis has finished
(
    while [ ! -f "$logs/ci.status" ] && ! grep -q "^stage synth: done" "$logs/ci.log" 2>/dev/null; do sleep 20; done
    make synth > "$logs/synth.log" 2>&1 || { echo 1 > "$logs/synth.status"; exit 1; }
    echo 0 > "$logs/synth.status"
    stage netlist-sim make netlist-sim &
    stage pnr-seeds make pnr-seeds
    stage cdc make cdc
    stage bitstream make bitstream
    wait
) &
wait

# report every stage
failed=0
for status_file in "$logs"/*.status; do
    name=$(basename "$status_file" .status)
    if [ "$(cat "$status_file")" = 0 ]; then
        echo "release: $name passed"
    else
        echo "release: $name FAILED, see $logs/$name.log"
        failed=$((failed + 1))
    fi
done
for name in ci model ooc coverage rate fourstate select-long synth netlist-sim pnr-seeds cdc bitstream; do
    [ -f "$logs/$name.status" ] || { echo "release: $name did not run"; failed=$((failed + 1)); }
done
echo "release: $failed stages failed"
[ "$failed" -eq 0 ]
