#!/usr/bin/env bash
# DP16KD model against Yosys's block RAM mapping
#
# DP16KD_BREAK=1 swaps two address bits of the model's 36-bit mode, which must fail.

set -uo pipefail
cd "$(dirname "$0")/.."
out=${BUILD:-build}/dp16kd
mkdir -p "$out"
for tool in yosys yosys-config iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "dp16kd: FAIL, $tool not found"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5

# map the design's memory shapes to DP16KD
echo "dp16kd: mapping the memory shapes with synth_ecp5"
yosys -q -l "$out/yosys.log" -p "
    read_verilog rtl/fpga/cells/pc_ram_2p.v sim/ecp5/tests/dp16kd_shapes.v
    synth_ecp5 -top dp16kd_shapes
    rename dp16kd_shapes dp16kd_shapes_net
    tee -q -o $out/stat.txt stat
    write_verilog -noattr $out/shapes_net.v
" || { echo "dp16kd: FAIL, yosys failed, see $out/yosys.log"; exit 1; }
grep -q DP16KD "$out/stat.txt" || { echo "dp16kd: FAIL, no DP16KD in the mapped shapes"; exit 1; }
echo "dp16kd: $(awk '$2 == "DP16KD" {print $1}' "$out/stat.txt") DP16KD in the mapped shapes"

# model under test, optionally broken
model=sim/ecp5/DP16KD.v
if [ "${DP16KD_BREAK:-0}" = 1 ]; then
    sed 's/mem\[{address\[13:5\], 1'"'"'b1}\]/mem[{address[13:5], 1'"'"'b0}]/' "$model" > "$out/DP16KD_broken.v"
    model=$out/DP16KD_broken.v
    echo "dp16kd: running with a broken model"
fi

# simulate the RTL memories against the mapped netlist
iverilog -g2012 -I "$cells" -s tb_dp16kd -o "$out/tb.vvp" \
    sim/ecp5/tests/tb_dp16kd.v sim/ecp5/tests/dp16kd_shapes.v rtl/fpga/cells/pc_ram_2p.v \
    "$out/shapes_net.v" "$model" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" > "$out/build.log" 2>&1 ||
    { echo "dp16kd: FAIL, build failed:"; head -20 "$out/build.log"; exit 1; }
timeout 600 vvp -n "$out/tb.vvp" | tee "$out/run.log"
status=${PIPESTATUS[0]}
grep -q '^1 passed, 0 failed' "$out/run.log" && [ "$status" -eq 0 ] || { echo "dp16kd: FAIL"; exit 1; }
echo "dp16kd: pass"
