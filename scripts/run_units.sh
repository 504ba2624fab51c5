#!/usr/bin/env bash
# Run every unit testbench

set -uo pipefail
mapfile -t runners < <(find tb/unit -mindepth 2 -maxdepth 2 -name run.sh | LC_ALL=C sort)
[ ${#runners[@]} -gt 0 ] || { echo "units: no unit testbench found" >&2; exit 1; }

passed=0; failed=0; failures=()
for runner in "${runners[@]}"; do
    unit=$(basename "$(dirname "$runner")")
    echo "units: running $unit"
    start=$(date +%s)
    if bash "$runner" > "build/unit-$unit.log" 2>&1; then
        passed=$((passed + 1))
        echo "units: $unit passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1)); failures+=("$unit")
        echo "units: $unit FAILED in $(( $(date +%s) - start )) s, last lines of build/unit-$unit.log:"
        tail -n 15 "build/unit-$unit.log"
    fi
done
echo "units: ${passed} passed, ${failed} failed ${failures[*]:-}"
[ "$failed" -eq 0 ]
