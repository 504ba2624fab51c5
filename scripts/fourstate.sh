#!/usr/bin/env bash
# Four-state run of the top level under Icarus
#
# FOURSTATE_US sets the simulated time (default 300 us), CASE the stimulus (smoke),
# FOURSTATE_BREAK=1 forces an unknown onto one output to show the check failing.

set -uo pipefail
cd "$(dirname "$0")/.."
out=${BUILD:-build}/fourstate
run_us=${FOURSTATE_US:-300}
case=${CASE:-smoke}
mkdir -p "$out/prims"

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "fourstate: FAIL, $tool not found"; exit 1; }
done

# collect the RTL, the primitive models and the testbench
mapfile -t rtl < <(find rtl -name '*.v' -not -path 'rtl/include/*' | LC_ALL=C sort)
mapfile -t includes < <(find rtl -name '*.vh' -printf '-I%h\n' | LC_ALL=C sort -u)
[ ${#rtl[@]} -gt 0 ] || { echo "fourstate: FAIL, no RTL found"; exit 1; }

# read the primitive models with Verilog-2005 keywords, as the testbench runner does
prims=()
for model in sim/ecp5/*.v; do
    wrapper=$out/prims/$(basename "$model")
    printf '`begin_keywords "1364-2005"\n`include "%s"\n`end_keywords\n' "$(realpath "$model")" > "$wrapper"
    prims+=("$wrapper")
done
tb=(tb/models/onfi_die.v tb/models/sdram_model.v tb/models/host_partner.v tb/models/usb_host.v
    tb/top/tb_top.sv tb/top/fourstate_monitor.sv)

# build with the monitor as a second root
echo "fourstate: building ${#rtl[@]} RTL files with Icarus"
start=$(date +%s)
iverilog -g2012 "${includes[@]}" -s tb_top -s fourstate_monitor -o "$out/fourstate.vvp" \
    "${rtl[@]}" "${prims[@]}" "${tb[@]}" > "$out/build.log" 2>&1 ||
    { echo "fourstate: FAIL, build failed:"; grep -i error "$out/build.log" | head -20; exit 1; }
echo "fourstate: built in $(( $(date +%s) - start )) s"

# run case $case for $run_us us; the monitor ends the run
echo "fourstate: running $case for $run_us us"
start=$(date +%s)
timeout "${WALL_LIMIT:-7200}" vvp -n "$out/fourstate.vvp" +case="$case" +cases=tests/cases +timeout_ms=30 \
    +fourstate_us="$run_us" ${FOURSTATE_BREAK:+"+fourstate_break"} > "$out/run.log" 2>&1
status=$?
grep -E '^\[fourstate\]' "$out/run.log"
echo "fourstate: run ended after $(( $(date +%s) - start )) s with exit $status, log $out/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$out/run.log" | tail -1)
[ $status -eq 124 ] && { echo "fourstate: FAIL, stopped at the wall-clock limit"; exit 1; }
[ -n "$summary" ] || { echo "fourstate: FAIL, no summary line"; exit 1; }
echo "$summary"
if [ $status -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$' || echo "$summary" | grep -q '^0 passed'; then
    echo "fourstate: FAIL"
    exit 1
fi
echo "fourstate: pass"
