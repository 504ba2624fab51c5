#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of buffer_core
#
# usage: scripts/ooc_buffer.sh [OUT] [SEED]

set -euo pipefail
out=${1:-build/buffer/ooc}
seed=${2:-1}
mkdir -p "$out"
export TMPDIR=/tmp
command -v yosys >/dev/null || { echo "ooc_buffer: yosys not found" >&2; exit 1; }
command -v nextpnr-ecp5 >/dev/null || { echo "ooc_buffer: nextpnr-ecp5 not found" >&2; exit 1; }

files=(rtl/core/buffer/*.v rtl/lib/pc_sync_fifo.v rtl/fpga/cells/pc_ram_2p.v rtl/fpga/cells/pc_ram_lut.v)
echo "ooc_buffer: synthesizing ${#files[@]} files"

# Keep the units apart for their counts. The memories get no_rw_check from the
# wrapper cell alone, as in the whole-design synthesis.
start=$(date +%s)
yosys -q -l "$out/yosys.log" -p "
    read_verilog -Irtl/include -Irtl/core/buffer ${files[*]}
    hierarchy -check -top buffer_core
    setattr -mod -set keep_hierarchy 1 *buffer_front *buffer_banks *buffer_stripe *buffer_select *buffer_sched *buffer_reads
    synth_ecp5 -nowidelut -top buffer_core
    tee -q -o $out/stat.txt stat
    write_json $out/buffer_core.json
"
echo "ooc_buffer: yosys finished in $(( $(date +%s) - start )) s"
budget=0
python3 scripts/ooc_buffer_check.py stat "$out/stat.txt" || budget=1

# check for same-address bypasses and read buses straight from block RAM
memories=0
python3 scripts/ooc_buffer_check.py mem "$out/yosys.log" "$out/buffer_core.json" || memories=1

# core_clk at 73 MHz, a third above 55 MHz
echo 'ctx.addClock("clk", 73)' > "$out/clocks.py"
echo "ooc_buffer: nextpnr seed $seed, log in $out/nextpnr.log"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/buffer_core.json" --pre-pack "$out/clocks.py" \
    --report "$out/report.json" -l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || status=$?
echo "ooc_buffer: nextpnr exited $status after $(( $(date +%s) - start )) s"
python3 scripts/ooc_buffer_check.py pnr "$out/report.json" "$out/nextpnr.log" || status=1
[ "$budget" -eq 0 ] || { echo "ooc_buffer: over budget"; status=1; }
[ "$memories" -eq 0 ] || { echo "ooc_buffer: memory mapping check failed"; status=1; }
exit $status
