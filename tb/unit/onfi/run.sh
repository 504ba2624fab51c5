#!/usr/bin/env bash
# ONFI channel and BCH codec unit tests
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${ONFI_UNIT_OUT:-$root/build/onfi/unit}
mkdir -p "$out"
cd "$root"

codec=(rtl/onfi/onfi_bch.v rtl/onfi/onfi_bch_lfsr.v rtl/onfi/onfi_bch_chien.v rtl/onfi/onfi_gf_mul.v
       rtl/fpga/cells/pc_ram_2p.v)
inc=(-I"$root/rtl/include" -I"$root/rtl/onfi")
# Verilator leaves out -j under a calling make, whose job server CI's stages hold
verilate=(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator)
vflags=(--binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-TIMESCALEMOD "${inc[@]}")
passed=0
failed=0

# Count one run by its exit status and its closing count line. Each test was
# seen to fail on a planted fault: one expected status changed in the case
# file, FAILC read as FAIL for the earlier cache program, and reads waiting
# for RDY rather than ARDY. The checks of commands run ahead of the queue head
# and of reports read during the other die's transfer fail on a channel that
# starts every command in order.
check() {
    local name=$1 log=$2 status=$3 line
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [[ "$line" =~ ^[1-9][0-9]*\ passed,\ 0\ failed ]]; then
        passed=$((passed + 1)); echo "onfi: $name passed ($line)"
    else
        failed=$((failed + 1)); echo "onfi: $name FAILED, last lines of $log:"; tail -n 8 "$log"
    fi
}

# write the sector cases
echo "onfi: writing sector code cases, checked against the reference model"
python3 tb/unit/onfi/bch_cases.py "$out/bch" --ref model > "$out/bch_cases.log" 2>&1
check "sector cases against the reference model" "$out/bch_cases.log" $?

# start a testbench in the background; NAME is its log, TITLE its line
declare -A title pid
names=()
job() {
    local name=$1
    title[$name]=$2
    shift 2
    "$@" &
    pid[$name]=$!
    names+=("$name")
}

# codec at one and two Chien lanes under Verilator
codec_verilator() {
    local lanes=$1
    rm -rf "$out/vbch$lanes"
    "${verilate[@]}" "${vflags[@]}" -GCHIEN_LANES=$lanes --top-module tb_onfi_bch -Mdir "$out/vbch$lanes" -o tb \
        tb/unit/onfi/tb_onfi_bch.sv "${codec[@]}" > "$out/vbch$lanes.build.log" 2>&1
    "$out/vbch$lanes/tb" +cases="$out/bch" > "$out/bch_lanes$lanes.log" 2>&1
}
for lanes in 1 2; do
    echo "onfi: building codec testbench, $lanes Chien lane(s)"
    job "bch_lanes$lanes" "codec, $lanes lane(s)" codec_verilator $lanes
done

# a few codec cases in four-state simulation
codec_icarus() {
    iverilog -g2012 "${inc[@]}" -o "$out/tb_bch.vvp" -s tb_onfi_bch tb/unit/onfi/tb_onfi_bch.sv "${codec[@]}" \
        > "$out/tb_bch.build.log" 2>&1
    vvp -n "$out/tb_bch.vvp" +cases="$out/bch" +max=3 > "$out/bch_icarus.log" 2>&1
}
echo "onfi: codec under Icarus, first cases"
job bch_icarus "codec under Icarus" codec_icarus

# channel on two die models, through the pin layer and a board with the
# pin delays of the slow and the fast corner of the timing budget
chan=(tb/unit/onfi/tb_onfi_channel.sv tb/models/onfi_die.v rtl/onfi/*.v rtl/fpga/onfi_io.v
      rtl/lib/pc_async_fifo.v rtl/lib/pc_sync_fifo.v rtl/fpga/cells/*.v
      sim/ecp5/BB.v sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v sim/ecp5/DELAYG.v sim/ecp5/IDDRX1F.v)
# the built configuration only; the codec test above covers two lanes
channel_verilator() {
    local corner=$1
    rm -rf "$out/vchan$corner"
    "${verilate[@]}" "${vflags[@]}" -GCORNER=$corner --top-module tb_onfi_channel -Mdir "$out/vchan$corner" -o tb "${chan[@]}" \
        > "$out/vchan$corner.build.log" 2>&1
    "$out/vchan$corner/tb" > "$out/chan$corner.log" 2>&1
}
for corner in 1 2; do
    echo "onfi: building channel testbench, corner $corner"
    job "chan$corner" "channel, corner $corner" channel_verilator $corner
done

# power-up, programs and reads in four-state simulation, slow corner
channel_icarus() {
    iverilog -g2012 "${inc[@]}" -o "$out/tb_chan.vvp" -s tb_onfi_channel "${chan[@]}" \
        > "$out/tb_chan.build.log" 2>&1
    vvp -n "$out/tb_chan.vvp" +quick > "$out/chan_icarus.log" 2>&1
}
echo "onfi: channel under Icarus, short run"
job chan_icarus "channel under Icarus" channel_icarus

# count each result in the order started
for name in "${names[@]}"; do
    wait "${pid[$name]}"
    check "${title[$name]}" "$out/$name.log" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
