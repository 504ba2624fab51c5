#!/bin/sh
# Host link unit test under Icarus
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/link/unit
mkdir -p "$out"

# compile the link, its PHY, the cells and the ECP5 models
echo "compiling tb_host_link"
iverilog -g2012 -o "$out/tb_host_link.vvp" -I "$root/rtl/include" -s tb_host_link \
    "$root"/tb/unit/link/tb_host_link.sv \
    "$root"/rtl/link/*.v "$root"/rtl/fpga/link_phy_rx.v "$root"/rtl/fpga/link_phy_tx.v \
    "$root"/rtl/lib/pc_async_fifo.v "$root"/rtl/fpga/cells/*.v \
    "$root"/sim/ecp5/DELAYF.v "$root"/sim/ecp5/IDDRX2F.v "$root"/sim/ecp5/ODDRX2F.v \
    "$root"/sim/ecp5/ECLKSYNCB.v "$root"/sim/ecp5/CLKDIVF.v "$root"/sim/ecp5/IB.v "$root"/sim/ecp5/OB.v

# run, keeping the log
echo "running tb_host_link"
vvp -n "$out/tb_host_link.vvp" "$@" | tee "$out/tb_host_link.log"
tail -1 "$out/tb_host_link.log" | grep -q "passed, 0 failed"
