#!/usr/bin/env bash
# Run the CI cases of the top-level testbench, holding listed misses apart
#
# usage: scripts/run_ci_cases.sh CASE...
# A case listed in tests/cases/known_misses.txt may fail without failing this
# script; it is reported as a known miss. Any other failure fails the script.

set -uo pipefail
list=tests/cases/known_misses.txt
[ -f "$list" ] || { echo "ci cases: $list missing" >&2; exit 1; }

log=build/ci_cases.log
mkdir -p build
start=$(date +%s)
[ -z "${CLEAN_RECORD:-}" ] || rm -f "$CLEAN_RECORD"
# build on eight cores at -O2, as the build and the longer case make the longest stage
JOBS=${JOBS:-2} BUILD_JOBS=${BUILD_JOBS:-8} TB_OPT_FAST=${TB_OPT_FAST:--O2} bash tb/run_cases.sh verilator "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

passed=0; failed=0; missed=0
for case in "$@"; do
    line=$(grep -E "^$case: (PASS|FAIL)" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "ci cases: $case has no result line"
        failed=$((failed + 1))
    elif [[ "$line" == "$case: PASS"* ]]; then
        passed=$((passed + 1))
        grep -q -E "^$case " "$list" && echo "ci cases: $case is listed as a known miss but passed; take it off the list"
    elif grep -q -E "^$case " "$list"; then
        echo "ci cases: $case failed, a known miss: $(grep -E "^$case " "$list" | cut -d' ' -f2-)"
        missed=$((missed + 1))
    else
        echo "ci cases: $case FAILED"
        failed=$((failed + 1))
    fi
done
echo "ci cases: $passed passed, $failed failed, $missed known misses (runner exit $status)"

# CLEAN_RECORD=FILE records the exit status and seconds of this run for a
# planted bug whose check is this run on the same tree
if [ -n "${CLEAN_RECORD:-}" ]; then
    mkdir -p "$(dirname "$CLEAN_RECORD")"
    echo "$([ "$failed" -eq 0 ] && echo 0 || echo 1) $(( $(date +%s) - start )) $*" > "$CLEAN_RECORD"
fi
[ "$failed" -eq 0 ]
