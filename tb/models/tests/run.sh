#!/bin/sh
# Model self-tests
# usage: tb/models/tests/run.sh [icarus|verilator]...
set -u
cd "$(dirname "$0")/../../.."
build=build/tb/models
mkdir -p "$build"
sims="${*:-icarus verilator}"
passed=0
failed=0

for sim in $sims; do
    for test in onfi_die sdram_model host_partner usb_host; do
        [ -f "tb/models/$test.v" ] || continue
        log="$build/${test}_$sim.log"
        echo "== $test ($sim)"
        rm -f "$log"
        if [ "$sim" = icarus ]; then
            iverilog -g2012 -o "$build/$test.vvp" "tb/models/$test.v" "tb/models/tests/${test}_test.sv" &&
                vvp -n "$build/$test.vvp" > "$log" 2>&1
        else
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/vl_$test" \
                --top-module "${test}_test" "tb/models/$test.v" "tb/models/tests/${test}_test.sv" > "$build/vl_$test.build.log" 2>&1 &&
                "$build/vl_$test/V${test}_test" > "$log" 2>&1
        fi
        status=$?
        line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" 2>/dev/null | tail -1)
        echo "   ${line:-no result line} (log $log)"
        if [ $status -eq 0 ] && echo "$line" | grep -q ' 0 failed'; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
