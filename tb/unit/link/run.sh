#!/bin/sh
# Host link unit tests under Icarus
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_OUT:-$root/build/link/unit}
mkdir -p "$out"

# Elaborate the link RTL under Verilator first. Icarus has no bound on a loop
# in a constant function and hangs in elaboration when one never ends, before
# any testbench runs; Verilator stops such a loop at its unroll limit. The
# longest loop of a link constant function takes 32 steps.
echo "link: elaborating the link RTL under Verilator"
command -v verilator >/dev/null || { echo "link: verilator not found"; exit 1; }
if ! verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --unroll-limit 1024 -I"$root/rtl/include" \
        --top-module host_link "$root"/rtl/link/*.v "$root"/rtl/lib/pc_async_fifo.v "$root"/rtl/lib/pc_block_reset.v \
        "$root"/rtl/fpga/cells/*.v > "$out/elaborate.log" 2>&1; then
    grep -E "%Error|Loop" "$out/elaborate.log" | head -n 4
    echo "link: the link RTL does not elaborate, so no testbench runs"
    exit 1
fi

# check the CRC against the reference model's frames; a vector file with one
# CRC word zeroed makes this test report 1 failed
echo "link: writing CRC vectors from the reference model"
(cd "$root/model" && python3 -m pocono_ref.vectors crc "$out/crc_vectors.txt")
iverilog -g2012 -o "$out/tb_link_crc.vvp" -s tb_link_crc \
    "$root/tb/unit/link/tb_link_crc.sv" "$root/rtl/link/link_crc32.v"
vvp -n "$out/tb_link_crc.vvp" +vectors="$out/crc_vectors.txt" | tee "$out/tb_link_crc.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/tb_link_crc.log"

# run the link end to end with its PHY, the cells and the ECP5 models
echo "link: compiling tb_host_link"
iverilog -g2012 -o "$out/tb_host_link.vvp" -I "$root/rtl/include" -s tb_host_link \
    "$root"/tb/unit/link/tb_host_link.sv \
    "$root"/rtl/link/*.v "$root"/rtl/fpga/link_phy_rx.v "$root"/rtl/fpga/link_phy_tx.v \
    "$root"/rtl/lib/pc_async_fifo.v "$root"/rtl/lib/pc_block_reset.v "$root"/rtl/fpga/cells/*.v \
    "$root"/sim/ecp5/DELAYF.v "$root"/sim/ecp5/IDDRX2F.v "$root"/sim/ecp5/ODDRX2F.v \
    "$root"/sim/ecp5/ECLKSYNCB.v "$root"/sim/ecp5/CLKDIVF.v "$root"/sim/ecp5/IB.v "$root"/sim/ecp5/OB.v

echo "link: running tb_host_link"
vvp -n "$out/tb_host_link.vvp" "$@" | tee "$out/tb_host_link.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/tb_host_link.log"
