#!/usr/bin/env bash
# Synthesize the whole design for the LFE5U-85F

set -euo pipefail
out=${1:-build/synth}
mkdir -p "$out"
export TMPDIR=/tmp

# collect the RTL
mapfile -t files < <(find rtl -name '*.v' -not -path 'rtl/include/*' | LC_ALL=C sort)
[ ${#files[@]} -gt 0 ] || { echo "synth: no RTL found" >&2; exit 1; }
includes=$(find rtl -name '*.vh' -printf '-I%h\n' | LC_ALL=C sort -u | tr '\n' ' ')
echo "synth: ${#files[@]} files, top pocono_top"

# Run yosys without wide-LUT multiplexers. On this design that gives fewer LUT4s
# (40,426 against 41,695 and 5,134 PFUMX) and leaves the placer free to split them.
start=$(date +%s)
yosys -q -l "$out/yosys.log" -p "
    read_verilog $includes ${files[*]}
    synth_ecp5 -nowidelut -top pocono_top -json $out/pocono_top.json
    tee -q -o $out/stat.txt stat
"
echo "synth: yosys finished in $(( $(date +%s) - start )) s"

# fail on conflicting drivers, which Yosys reports only as a warning
if grep -q -E "Drivers conflicting|multiple conflicting drivers" "$out/yosys.log"; then
    grep -m 5 -A 2 -E "Drivers conflicting|multiple conflicting drivers" "$out/yosys.log"
    echo "synth: FAIL, conflicting drivers, see $out/yosys.log"
    exit 1
fi

# check the cell counts against the device
python3 scripts/check_util.py yosys "$out/stat.txt"
