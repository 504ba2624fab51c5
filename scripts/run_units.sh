#!/usr/bin/env bash
# Run every unit testbench

set -uo pipefail
mapfile -t runners < <(find tb/unit -mindepth 2 -maxdepth 2 -name run.sh | LC_ALL=C sort)
[ ${#runners[@]} -gt 0 ] || { echo "units: no unit testbench found" >&2; exit 1; }
mkdir -p build

# Start every testbench at once. Each writes its own folder under build/, so
# the runs share nothing but the reference model's bytecode cache.
declare -A unit_of start_of
for runner in "${runners[@]}"; do
    unit=$(basename "$(dirname "$runner")")
    echo "units: running $unit"
    start_of[$unit]=$(date +%s)
    bash "$runner" > "build/unit-$unit.log" 2>&1 &
    unit_of[$!]=$unit
done

# UNIT_RECORDS=DIR writes each unit's exit status and seconds to DIR/UNIT,
# for the planted bugs whose check is that unit's runner on the same tree
record() {
    [ -z "${UNIT_RECORDS:-}" ] || echo "$2 $3" > "$UNIT_RECORDS/$1"
}
[ -z "${UNIT_RECORDS:-}" ] || mkdir -p "$UNIT_RECORDS"

# report each as it ends
passed=0; failed=0; failures=()
while [ ${#unit_of[@]} -gt 0 ]; do
    pid=""
    wait -n -p pid
    status=$?
    [ -n "$pid" ] || break
    unit=${unit_of[$pid]}
    unset "unit_of[$pid]"
    seconds=$(( $(date +%s) - start_of[$unit] ))
    record "$unit" "$status" "$seconds"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "units: $unit passed in $seconds s"
    else
        failed=$((failed + 1)); failures+=("$unit")
        echo "units: $unit FAILED (exit $status) in $seconds s, last lines of build/unit-$unit.log:"
        tail -n 15 "build/unit-$unit.log"
    fi
done

# a runner lost without an exit status counts as failed
for unit in "${unit_of[@]}"; do
    failed=$((failed + 1)); failures+=("$unit")
    record "$unit" 1 0
    echo "units: $unit FAILED, no exit status"
done
echo "units: ${passed} passed, ${failed} failed ${failures[*]:-}"
[ "$failed" -eq 0 ]
