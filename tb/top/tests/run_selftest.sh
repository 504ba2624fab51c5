#!/usr/bin/env bash
# Testbench self-test against the link-level stand-in
# usage: tb/top/tests/run_selftest.sh verilator|icarus
set -uo pipefail
cd "$(dirname "$0")/../../.."
sim=${1:-verilator}
build=build/tb/selftest-$sim
cases=$build/cases
mkdir -p "$cases"

# write the synthetic case and a copy with one wrong byte
python3 tb/top/tests/make_case.py "$cases" selftest || exit 1
sed '0,/^resp 3 /s/^\(resp 3 [0-9a-f]* 0 \)\(..\)/\1ee/' "$cases/selftest.exp" > "$cases/selftest_bad.exp"
cp "$cases/selftest.stim" "$cases/selftest_bad.stim"

src=(tb/models/onfi_die.v tb/models/sdram_model.v tb/models/host_partner.v tb/models/usb_host.v
     tb/top/tests/pocono_top_standin.sv tb/top/tb_top.sv)
if [ "$sim" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module tb_top -Mdir "$build/obj" -o tb_top "${src[@]}" > "$build/build.log" 2>&1 ||
        { tail -20 "$build/build.log"; exit 1; }
    run=("$build/obj/tb_top")
else
    iverilog -g2012 -s tb_top -o "$build/tb_top.vvp" "${src[@]}" > "$build/build.log" 2>&1 ||
        { tail -20 "$build/build.log"; exit 1; }
    run=(vvp -n "$build/tb_top.vvp")
fi

passed=0; failed=0
"${run[@]}" +case=selftest +cases="$cases" +timeout_ms=10 > "$build/selftest.log" 2>&1
status=$?
grep -E '^\[tb\]|passed,' "$build/selftest.log" | tail -30
if [ $status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed' "$build/selftest.log"; then
    echo "selftest: PASS"; passed=$((passed + 1))
else
    echo "selftest: FAIL (log $build/selftest.log)"; failed=$((failed + 1))
fi

# the same case with one wrong expected byte must fail
"${run[@]}" +case=selftest_bad +cases="$cases" +timeout_ms=10 > "$build/selftest_bad.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '1 responses differ' "$build/selftest_bad.log"; then
    echo "selftest_bad: PASS (the wrong byte was reported)"; passed=$((passed + 1))
else
    echo "selftest_bad: FAIL (the wrong byte was not reported, log $build/selftest_bad.log)"; failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
