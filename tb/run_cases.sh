#!/usr/bin/env bash
# Build the top-level testbench once and run cases
# usage: tb/run_cases.sh verilator|icarus CASE...
set -uo pipefail
cd "$(dirname "$0")/.."

sim=${1:-}
shift || true
[ "$sim" = verilator ] || [ "$sim" = icarus ] || { echo "usage: tb/run_cases.sh verilator|icarus CASE..." >&2; exit 2; }
[ $# -gt 0 ] || { echo "run_cases: no case given" >&2; exit 2; }
command -v "$([ "$sim" = verilator ] && echo verilator || echo iverilog)" >/dev/null ||
    { echo "run_cases: $sim not found" >&2; exit 1; }

build=build/tb/$sim
mkdir -p "$build"
timeout_ms=${TIMEOUT_MS:-50}
wall_limit=${WALL_LIMIT:-3600}

# sources: the RTL, the ECP5 primitive models and the testbench
mapfile -t rtl < <(find rtl -name '*.v' -not -path 'rtl/include/*' | LC_ALL=C sort)
mapfile -t prims < <(find sim/ecp5 -name '*.v' | LC_ALL=C sort)
mapfile -t includes < <(find rtl -name '*.vh' -printf '-I%h\n' | LC_ALL=C sort -u)
tb=(tb/models/onfi_die.v tb/models/sdram_model.v tb/models/host_partner.v tb/models/usb_host.v tb/top/tb_top.sv)
[ ${#rtl[@]} -gt 0 ] || { echo "run_cases: no RTL found" >&2; exit 1; }

# check that every ECP5 primitive the RTL names has a model
missing=()
for prim in $(grep -ho -E '^\s*(EHXPLLL|ECLKSYNCB|CLKDIVF|DELAYF|DELAYG|IDDRX2F|ODDRX2F|IDDRX1F|ODDRX1F|IB|OB|BB|OBZ|IFS1P3DX|OFS1P3DX|OFS1P3BX|OFS1P3IX|IFS1P3BX|DP16KD|PDPW16KD|DPR16X4C|TRELLIS_[A-Z0-9]+|DCCA|DCSC|USRMCLK|GSR|PUR)\b' "${rtl[@]}" | sort -u); do
    [ -f "sim/ecp5/$prim.v" ] || missing+=("$prim")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "run_cases: ECP5 primitives without a model in sim/ecp5: ${missing[*]}"
fi

echo "run_cases: building with $sim into $build"
start=$(date +%s)
if [ "$sim" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        "${includes[@]}" --top-module tb_top -Mdir "$build/obj" -o tb_top \
        "${rtl[@]}" "${prims[@]}" "${tb[@]}" > "$build/build.log" 2>&1
    status=$?
    binary=("$build/obj/tb_top")
else
    iverilog -g2012 "${includes[@]}" -s tb_top -o "$build/tb_top.vvp" \
        "${rtl[@]}" "${prims[@]}" "${tb[@]}" > "$build/build.log" 2>&1
    status=$?
    binary=(vvp -n "$build/tb_top.vvp")
fi
if [ $status -ne 0 ]; then
    echo "run_cases: build failed, last lines of $build/build.log:"
    grep -E 'Error|error' "$build/build.log" | head -20
    for case in "$@"; do echo "$case: FAIL (build failed)"; done
    echo "0 passed, $# failed"
    exit 1
fi
echo "run_cases: built in $(( $(date +%s) - start )) s"

passed=0; failed=0; failures=()
for case in "$@"; do
    log=$build/$case.log
    if [ ! -f "tests/cases/$case.stim" ] || [ ! -f "tests/cases/$case.exp" ]; then
        echo "$case: FAIL (tests/cases/$case.stim or .exp missing)"
        failed=$((failed + 1)); failures+=("$case")
        continue
    fi
    echo "run_cases: $case"
    start=$(date +%s)
    timeout "$wall_limit" "${binary[@]}" +case="$case" +cases=tests/cases +timeout_ms="$timeout_ms" 2>&1 |
        tee "$log" | grep --line-buffered -E '^\[tb\]|ERROR|link up'
    status=${PIPESTATUS[0]}
    wall=$(( $(date +%s) - start ))
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    simulated=$(sed -n 's/^\[tb\] case .* simulated \([0-9.]*\) us/\1/p' "$log" | tail -1)
    speed=""
    if [ -n "$simulated" ] && [ "$wall" -gt 0 ]; then
        speed=", $(awk -v s="$simulated" -v w="$wall" 'BEGIN { printf "%.1f", s / w }') us/s"
    fi
    if [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed$'; then
        echo "$case: PASS ($summary, ${simulated:-?} us simulated in $wall s$speed)"
        passed=$((passed + 1))
    else
        [ $status -eq 124 ] && summary="wall-clock limit of $wall_limit s"
        echo "$case: FAIL (${summary:-no summary line, exit $status}, ${simulated:-?} us simulated in $wall s$speed, log $log)"
        failed=$((failed + 1)); failures+=("$case")
    fi
done

echo "$passed passed, $failed failed ${failures[*]:-}"
[ $failed -eq 0 ]
