#!/usr/bin/env bash
# Build the top-level testbench and run cases
# usage: tb/run_cases.sh verilator|icarus CASE...
set -uo pipefail
cd "$(dirname "$0")/.."

sim=${1:-}
shift || true
[ "$sim" = verilator ] || [ "$sim" = icarus ] || { echo "usage: tb/run_cases.sh verilator|icarus CASE..." >&2; exit 2; }
[ $# -gt 0 ] || { echo "run_cases: no case given" >&2; exit 2; }
command -v "$([ "$sim" = verilator ] && echo verilator || echo iverilog)" >/dev/null ||
    { echo "run_cases: $sim not found" >&2; exit 1; }

# simulated-time limits: about three times the reference model's estimate, with the power-up and link training
declare -A limit_ms=([dr09_core_reset_pin]=40 [rv05_parity_fail_rebuild]=45 [dr09_core_reset_register_rows]=40 [dr10_log_wrap]=300 [bch_error_counts]=40 [rate_block_boundary]=120 [rate_log_wrap]=100 [dr04_loads_during_erase]=80 [dr06_flash_reset_during_erase]=60 [cr04_flash_reset_cut_read_erase]=60 [cr05_core_reset_long_drain]=150 [cr02_first_store_after_pin_reset]=40 [flash_reset_stripe_in_flight]=60 [log_wrap_close_barrier]=100
          [flash_reset_traffic_seed1]=40 [flash_reset_traffic_seed2]=40 [flash_reset_traffic_seed3]=40 [flash_reset_traffic_seed4]=40
          [flash_reset_traffic_seed5]=40 [flash_reset_traffic_seed6]=40
          [flash_reset_heavy_seed1]=60 [flash_reset_heavy_seed2]=60 [flash_reset_heavy_seed3]=60 [flash_reset_heavy_seed4]=60
          [flash_reset_heavy_seed5]=60 [flash_reset_heavy_seed7]=60 [flash_reset_heavy_seed9]=60 [flash_reset_heavy_seed10]=60
          [flash_reset_heavy_seed11]=60 [flash_reset_heavy_seed12]=60 [flash_reset_heavy_seed17]=60 [flash_reset_heavy_seed24]=60
          [flash_reset_exposed_seed1]=60 [flash_reset_exposed_seed2]=60 [flash_reset_exposed_seed3]=60
          [flash_reset_log_wrap_seed1]=150 [flash_reset_log_wrap_seed2]=150 [flash_reset_log_wrap_seed3]=150
          [flash_reset_log_wrap_seed4]=150 [flash_reset_log_wrap_seed5]=150 [flash_reset_log_wrap_seed6]=150)
coverage=${COVERAGE:-0}
root=${TB_BUILD:-build/tb}/$sim
[ "$coverage" = 1 ] && { [ "$sim" = verilator ] || { echo "run_cases: coverage needs verilator" >&2; exit 2; }; root=$root-coverage; }
mkdir -p "$root"

# sources: the RTL, the ECP5 primitive models (from SRC, the checkout by default) and the testbench
src=${SRC:-.}
mapfile -t rtl < <(find "$src/rtl" -name '*.v' -not -path '*/rtl/include/*' | LC_ALL=C sort)
mapfile -t prims < <(find "$src/sim/ecp5" -name '*.v' | LC_ALL=C sort)
mapfile -t includes < <(find "$src/rtl" -name '*.vh' -printf '-I%h\n' | LC_ALL=C sort -u)
tb=(tb/models/onfi_die.v tb/models/sdram_model.v tb/models/host_partner.v tb/models/usb_host.v tb/top/tb_top.sv)
[ ${#rtl[@]} -gt 0 ] || { echo "run_cases: no RTL found" >&2; exit 1; }

# TB_STANDIN=1 runs the cases against the link-level stand-in instead of the RTL
if [ "${TB_STANDIN:-0}" = 1 ]; then
    rtl=(tb/top/tests/pocono_top_standin.sv); prims=(); includes=(); root=$root-standin
    mkdir -p "$root"
fi

# Read the primitive models with Verilog-2005 keywords, as their rules ask, so a name like "ref" parses
mkdir -p "$root/prims"
wrapped=()
for model in "${prims[@]}"; do
    wrapper=$root/prims/$(basename "$model")
    printf '`begin_keywords "1364-2005"\n`include "%s"\n`end_keywords\n' "$(realpath "$model")" > "$wrapper"
    wrapped+=("$wrapper")
done
prims=("${wrapped[@]}")

# list every ECP5 primitive the RTL names without a model
missing=()
for prim in $(grep -ho -E '^\s*(EHXPLLL|ECLKSYNCB|CLKDIVF|DELAYF|DELAYG|IDDRX2F|ODDRX2F|IDDRX1F|ODDRX1F|IB|OB|BB|OBZ|IFS1P3DX|IFS1P3BX|OFS1P3DX|OFS1P3BX|OFS1P3IX|DP16KD|PDPW16KD|DPR16X4C|DCCA|DCSC|USRMCLK|GSR|PUR)\b' "${rtl[@]}" | sort -u); do
    [ -f "$src/sim/ecp5/$prim.v" ] || missing+=("$prim")
done
[ ${#missing[@]} -eq 0 ] || echo "run_cases: ECP5 primitives without a model in sim/ecp5: ${missing[*]}"

# Build once per set of "# param NAME VALUE" lines; they go to tb_top and, as TB_DUT_PARAMS, to
# pocono_top, except die timings (T_ names), which only the die models take
build_for() {
    local key=$1 dir=$root/$1 params=() defines=() list=() name value start status
    shift
    for pair in "$@"; do
        name=${pair%%=*}; value=${pair#*=}
        [[ $name == T_* ]] || list+=(".$name($value)")
        if [ "$sim" = verilator ]; then params+=("-G$name=$value"); else params+=("-Ptb_top.$name=$value"); fi
    done
    # the RTL's SDRAM controller grants and reclaim copies, which the stand-in and the flat netlist lack
    if [ "${TB_STANDIN:-0}" != 1 ] && [ "${TB_NETLIST:-0}" != 1 ]; then
        if [ "$sim" = verilator ]; then defines+=("+define+TB_SDRAM_GRANTS" "+define+TB_RTL_PROBES"); else defines+=("-DTB_SDRAM_GRANTS" "-DTB_RTL_PROBES"); fi
    fi
    if [ ${#list[@]} -gt 0 ]; then
        local joined
        joined=$(IFS=,; echo "${list[*]}")
        if [ "$sim" = verilator ]; then defines+=("+define+TB_DUT_PARAMS=$joined"); else defines+=("-DTB_DUT_PARAMS=$joined"); fi
    fi
    mkdir -p "$dir"
    echo "run_cases: building $key with $sim into $dir"
    start=$(date +%s)
    if [ "$sim" = verilator ]; then
        local extra=()
        [ "$coverage" = 1 ] && extra=(--coverage-line)
        # BUILD_JOBS compilers; TB_OPT_FAST=-O2 takes a fifth less CPU time per case for a longer build.
        # Under a calling make, Verilator leaves out -j and takes jobs from that make's job server,
        # which the other CI stages hold, so the call runs without MAKEFLAGS.
        env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing --timescale 1ns/1ps -O2 -j "${BUILD_JOBS:-3}" -MAKEFLAGS "OPT_FAST=${TB_OPT_FAST:--Os}" \
            --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            "${extra[@]}" "${includes[@]}" "${params[@]}" "${defines[@]}" --top-module tb_top -Mdir "$dir/obj" -o tb_top \
            "${rtl[@]}" "${prims[@]}" "${tb[@]}" > "$dir/build.log" 2>&1
        status=$?
    else
        iverilog -g2012 "${includes[@]}" "${params[@]}" "${defines[@]}" -s tb_top -o "$dir/tb_top.vvp" \
            "${rtl[@]}" "${prims[@]}" "${tb[@]}" > "$dir/build.log" 2>&1
        status=$?
    fi
    if [ $status -ne 0 ]; then
        echo "run_cases: build of $key failed, first errors of $dir/build.log:"
        grep -E 'Error|error' "$dir/build.log" | head -20
        return 1
    fi
    echo "run_cases: built $key in $(( $(date +%s) - start )) s"
}

declare -A built
declare -A case_key
passed=0; failed=0; failures=()

# Write the cases that are too large to commit into the build folder. They are
# written again when the content of the model changes, not when its dates do.
declare -A case_dir
generated=${CASE_BUILD:-build/cases}
mapfile -t built_cases < <(python3 model/gen_cases.py --list-built 2>/dev/null)
for case in "$@"; do
    if [ -f "tests/cases/$case.stim" ]; then
        case_dir[$case]=tests/cases
        continue
    fi
    printf '%s\n' "${built_cases[@]}" | grep -qx "$case" || continue
    mkdir -p "$generated"
    digest=$(cat model/gen_cases.py model/pocono_ref/*.py | sha256sum | cut -c1-16)
    if [ "$(cat "$generated/$case.digest" 2>/dev/null)" != "$digest" ] ||
       [ ! -f "$generated/$case.stim" ] || [ ! -f "$generated/$case.exp" ]; then
        echo "run_cases: writing $case into $generated"
        rm -f "$generated/$case.digest"
        python3 model/gen_cases.py --out "$generated" "$case" ||
            { echo "run_cases: the generator failed on $case"; continue; }
        echo "$digest" > "$generated/$case.digest"
    fi
    case_dir[$case]=$generated
done

# Build every parameter set the cases need, side by side, so that the cases of
# the first set do not wait for the builds of the others one after another.
declare -A build_pid
for case in "$@"; do
    [ -n "${case_dir[$case]:-}" ] || continue
    stim=${case_dir[$case]}/$case.stim
    [ -f "$stim" ] && [ -f "${case_dir[$case]}/$case.exp" ] || continue
    mapfile -t pairs < <(sed -n 's/^# param \([A-Z_][A-Z0-9_]*\) \([0-9][0-9]*\)$/\1=\2/p' "$stim" | LC_ALL=C sort)
    key=default
    [ ${#pairs[@]} -gt 0 ] && key=$(IFS=_; echo "${pairs[*]}" | tr '=' '-')
    case_key[$case]=$key
    if [ -z "${built[$key]:-}" ]; then
        # REUSE=1 runs an earlier build of the same parameters as it is
        if [ "${REUSE:-0}" = 1 ] && { [ -x "$root/$key/obj/tb_top" ] || [ -f "$root/$key/tb_top.vvp" ]; }; then
            echo "run_cases: reusing the build in $root/$key"
            built[$key]=ok
        else
            build_for "$key" "${pairs[@]}" &
            build_pid[$key]=$!
            built[$key]=building
        fi
    fi
done
for key in "${!build_pid[@]}"; do
    if wait "${build_pid[$key]}"; then built[$key]=ok; else built[$key]=failed; fi
done

# run one case and write its result line to its own file
run_case() {
    local case=$1 key=${case_key[$1]} binary timeout_ms wall_limit log plus start status wall summary simulated speed result
    if [ "$sim" = verilator ]; then binary=("$root/$key/obj/tb_top"); else binary=(vvp -n "$root/$key/tb_top.vvp"); fi
    timeout_ms=${TIMEOUT_MS:-${limit_ms[$case]:-30}}
    if [ "$sim" = verilator ]; then wall_limit=${WALL_LIMIT:-$((600 + 100 * timeout_ms))}; else wall_limit=${WALL_LIMIT:-$((600 + 2000 * timeout_ms))}; fi
    log=$root/$case.log
    plus=()
    [ "$coverage" = 1 ] && plus=(+verilator+coverage+file+"$root/$case.dat")
    echo "run_cases: $case"
    start=$(date +%s)
    timeout "$wall_limit" "${binary[@]}" +case="$case" +cases="${case_dir[$case]}" +timeout_ms="$timeout_ms" "${plus[@]}" ${PLUSARGS:-} 2>&1 |
        tee "$log" | grep --line-buffered -E '^\[tb\]|ERROR|FATAL|link up' | sed -u "s/^/$prefix/"
    status=${PIPESTATUS[0]}
    wall=$(( $(date +%s) - start ))
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    simulated=$(sed -n 's/^\[tb\] case .* simulated \([0-9.]*\) us/\1/p' "$log" | tail -1)
    speed=""
    if [ -n "$simulated" ] && [ "$wall" -gt 0 ]; then
        speed=", $(awk -v s="$simulated" -v w="$wall" 'BEGIN { printf "%.1f", s / w }') us/s"
    fi
    if [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed$'; then
        result="$case: PASS ($summary, ${simulated:-?} us simulated in $wall s$speed)"
    else
        [ $status -eq 124 ] && summary="stopped at the wall-clock limit of $wall_limit s"
        result="$case: FAIL (${summary:-no summary line, exit $status}, ${simulated:-?} us simulated in $wall s$speed, log $log)"
    fi
    echo "$result"
    echo "$result" > "$root/$case.result"
}

# run the cases, JOBS of them side by side, each [tb] line prefixed by its case when JOBS > 1
jobs=${JOBS:-1}
runnable=()
for case in "$@"; do
    if [ -z "${case_key[$case]:-}" ]; then
        echo "$case: FAIL (no stimulus: tests/cases/$case.stim or .exp missing, and not a generated case)"
        failed=$((failed + 1)); failures+=("$case")
    elif [ "${built[${case_key[$case]}]}" != ok ]; then
        echo "$case: FAIL (build ${case_key[$case]} failed)"
        failed=$((failed + 1)); failures+=("$case")
    else
        runnable+=("$case")
    fi
done
for case in "${runnable[@]}"; do
    rm -f "$root/$case.result"
    prefix=""
    [ "$jobs" -gt 1 ] && prefix="$case "
    if [ "$jobs" -gt 1 ]; then
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
        run_case "$case" &
    else
        run_case "$case"
    fi
done
wait

# count the results
for case in "${runnable[@]}"; do
    line=$(cat "$root/$case.result" 2>/dev/null)
    if [[ "$line" == "$case: PASS"* ]]; then
        passed=$((passed + 1))
    else
        [ -z "$line" ] && echo "$case: FAIL (no result written)"
        failed=$((failed + 1)); failures+=("$case")
    fi
done
[ "$jobs" -gt 1 ] && for case in "${runnable[@]}"; do cat "$root/$case.result" 2>/dev/null; done

echo "$passed passed, $failed failed ${failures[*]:-}"
[ $failed -eq 0 ]
