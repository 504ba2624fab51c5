#!/usr/bin/env bash
# Out-of-context synthesis and placement of one ONFI channel

set -uo pipefail
cd "$(dirname "$0")/.."
out=${ONFI_OOC_OUT:-build/onfi/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

# the environment may tighten these to show that the checks fail
lut_budget=${ONFI_LUT_BUDGET:-3000}
flash_mhz=${ONFI_FLASH_MHZ:-66.7}
core_mhz=${ONFI_CORE_MHZ:-73.3}

fail() { echo "ooc_onfi: FAIL: $*"; exit 1; }
for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# synthesize onfi_channel with its codec, no PFU muxes
files=(rtl/onfi/*.v rtl/lib/pc_async_fifo.v rtl/lib/pc_sync_fifo.v rtl/fpga/cells/*.v)
echo "ooc_onfi: yosys synth_ecp5 -nowidelut on onfi_channel, ${#files[@]} files"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -Irtl/include -Irtl/onfi ${files[*]}
    hierarchy -check -top onfi_channel
    synth_ecp5 -nowidelut -top onfi_channel -json $out/onfi_channel.json
    tee -q -o $out/stat.txt stat
" || fail "yosys exited with an error, see $out/yosys.log"

# count cells; a LUT is every LUT4 site the netlist fills: logic, carry
# halves, and six per 16x4 distributed RAM (four hold the bits, the two of
# the write-port slice are lost), as nextpnr counts them before packing
count() {
    local value
    value=$(awk -v cell="$1" '$2 == cell { n = $1 } END { if (n != "") print n }' "$out/stat.txt")
    echo "${value:-0}"
}
grep -q "Number of cells\|cells" "$out/stat.txt" || fail "no cell statistics in $out/stat.txt"
lut4=$(count LUT4); ccu2=$(count CCU2C); dpr=$(count TRELLIS_DPR16X4)
ff=$(count TRELLIS_FF); bram=$(count DP16KD); mult=$(count MULT18X18D)
[ "$lut4" -gt 0 ] || fail "no LUT4 count in $out/stat.txt"
luts=$((lut4 + 2 * ccu2 + 6 * dpr))
{
    echo "LUT4 $lut4"
    echo "CCU2C $ccu2"
    echo "TRELLIS_DPR16X4 $dpr"
    echo "LUTs $luts (LUT4 + 2 CCU2C + 6 DPR16X4), budget $lut_budget"
    echo "TRELLIS_FF $ff"
    echo "DP16KD $bram"
    echo "MULT18X18D $mult"
} | tee "$out/summary.txt"

status=0
if [ "$luts" -gt "$lut_budget" ]; then
    echo "ooc_onfi: FAIL: $luts LUTs over the budget of $lut_budget"; status=1
else
    echo "ooc_onfi: $luts LUTs within the budget of $lut_budget"
fi
[ "$bram" -le 2 ] || { echo "ooc_onfi: FAIL: $bram block RAMs over 2"; status=1; }
[ "$mult" -eq 0 ] || { echo "ooc_onfi: FAIL: $mult multipliers, none budgeted"; status=1; }

# place and route out of context, both clocks a third above nominal; the
# ports have no pins, so the clocks are set by a pre-pack script
cat > "$out/clocks.py" <<PY
ctx.addClock("flash_clk", $flash_mhz)
ctx.addClock("core_clk", $core_mhz)
PY
echo "ooc_onfi: nextpnr-ecp5 out of context, flash_clk $flash_mhz MHz, core_clk $core_mhz MHz"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --placer static --seed 1 \
    --json "$out/onfi_channel.json" --pre-pack "$out/clocks.py" --report "$out/report.json" \
    > "$out/nextpnr.log" 2>&1
pnr_status=$?

# read the achieved frequency of each clock from the last timing summary
for clock in flash_clk core_clk; do
    line=$(grep -E "Max frequency for clock +'$clock'" "$out/nextpnr.log" | tail -n 1)
    [ -n "$line" ] || { echo "ooc_onfi: FAIL: no frequency reported for $clock"; status=1; continue; }
    echo "ooc_onfi: $clock: ${line#*Info: }" | tee -a "$out/summary.txt"
    echo "$line" | grep -q "(PASS at" || { echo "ooc_onfi: FAIL: $clock misses its target"; status=1; }
done
awk "/Critical path report for clock 'flash_clk'/ {p = 1} p && /Source|Sink|ns logic/ {print} p && /ns logic/ {exit}" \
    "$out/nextpnr.log" > "$out/worst_path.txt"
# nextpnr's own count before packing must agree with the one checked above
placed=$(grep -m1 "Total LUT4s:" "$out/nextpnr.log" | sed -E 's/.*Total LUT4s: *([0-9]+).*/\1/')
echo "ooc_onfi: nextpnr LUT4s before packing: ${placed:-none}" | tee -a "$out/summary.txt"
[ "${placed:-x}" = "$luts" ] || { echo "ooc_onfi: FAIL: nextpnr counts ${placed:-no} LUT4s, yosys $luts"; status=1; }
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD): " "$out/nextpnr.log" | tail -n 4 | tee -a "$out/summary.txt"

# packing adds carry-chain entry cells, so the packed LUT sites are checked too
packed=$(grep -E "^Info:[[:space:]]+TRELLIS_COMB: " "$out/nextpnr.log" | tail -n 1 | sed -E 's/.*TRELLIS_COMB: *([0-9]+).*/\1/')
if [ -z "$packed" ]; then
    echo "ooc_onfi: FAIL: no TRELLIS_COMB count in $out/nextpnr.log"; status=1
elif [ "$packed" -gt "$lut_budget" ]; then
    echo "ooc_onfi: FAIL: $packed packed LUT sites over the budget of $lut_budget"; status=1
else
    echo "ooc_onfi: $packed packed LUT sites within the budget of $lut_budget"
fi
[ "$pnr_status" -eq 0 ] || { echo "ooc_onfi: FAIL: nextpnr-ecp5 exited $pnr_status, see $out/nextpnr.log"; status=1; }

[ "$status" -eq 0 ] && echo "ooc_onfi: pass" || echo "ooc_onfi: FAIL"
exit "$status"
