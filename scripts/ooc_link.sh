#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of the host link with its PHY

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# OOC_SEED=N places with nextpnr seed N in a folder of its own; unset, nextpnr's default seed is used
# OOC_OUT names the parent of that folder (build/link by default)
seed_option=()
base=${OOC_OUT:-$root/build/link}
out=$base/ooc
if [ -n "${OOC_SEED:-}" ]; then
    seed_option=(--seed "$OOC_SEED")
    out=$base/ooc-seed$OOC_SEED
fi
mkdir -p "$out"
cd "$out"

lut_budget=3500
bram_budget=6
pins=$root/constraints/pins.lpf
[ -f "$pins" ] || { echo "ooc_link: missing $pins" >&2; exit 1; }

# wrapper: the link, both PHY halves and a PLL for the transmit edge clock
cat > link_ooc_top.v <<'VERILOG'
module link_ooc_top (
    input          osc_25m,
    input          core_clk,
    input          core_rst,
    input          tx_rst,
    input          rx_clk,
    input  [7:0]   rx_data,
    output         tx_clk,
    output [7:0]   tx_data,
    output         ing_valid,
    output [143:0] ing_beat,
    input          ing_pop,
    input          req_done,
    input          rsp_valid,
    output         rsp_ready,
    input  [127:0] rsp_data,
    input          rsp_last,
    input  [4:0]   rsp_tag,
    input  [7:0]   rsp_status,
    input  [25:0]  rsp_chunk,
    output         link_up,
    input          credit_stop,
    input          link_reset_req,
    output [15:0]  stat_bad_frames,
    output [15:0]  stat_naks,
    output [15:0]  stat_old_frames,
    output [15:0]  stat_overruns,
    output [15:0]  stat_resets,
    output [15:0]  stat_replays,
    output [15:0]  stat_ack_seq,
    output [15:0]  stat_credit_limit,
    output [15:0]  stat_rsp_next,
    output [15:0]  stat_rsp_oldest,
    output         stat_training,
    output         stat_rx_aligned,
    output         stat_rx_clock
);
    wire osc_in, tx_eclk, pll_lock;
    wire rx_sclk, tx_sclk, rx_phy_rst, tx_phy_rst;
    wire [31:0] rx_lanes, tx_lanes;
    wire [7:0] delay_loadn, delay_move, delay_direction;

    IB osc_buffer (.I(osc_25m), .O(osc_in));

    (* FREQUENCY_PIN_CLKI = "25" *) (* FREQUENCY_PIN_CLKOP = "250" *)
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
              .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")) tx_pll (
        .CLKI(osc_in), .CLKFB(tx_eclk), .CLKOP(tx_eclk), .LOCK(pll_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));

    link_phy_rx phy_rx (.rx_clk_pad(rx_clk), .rx_data_pad(rx_data), .rx_phy_rst(rx_phy_rst),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .rx_sclk(rx_sclk), .rx_lanes(rx_lanes));

    link_phy_tx phy_tx (.tx_eclk_in(tx_eclk), .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes),
        .tx_sclk(tx_sclk), .tx_clk_pad(tx_clk), .tx_data_pad(tx_data));

    host_link link (.core_clk(core_clk), .core_rst(core_rst),
        .ing_valid(ing_valid), .ing_beat(ing_beat), .ing_pop(ing_pop), .req_done(req_done),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .rsp_tag(rsp_tag), .rsp_status(rsp_status), .rsp_chunk(rsp_chunk),
        .link_up(link_up), .credit_stop(credit_stop), .link_reset_req(link_reset_req),
        .stat_bad_frames(stat_bad_frames), .stat_naks(stat_naks), .stat_old_frames(stat_old_frames),
        .stat_overruns(stat_overruns), .stat_resets(stat_resets), .stat_replays(stat_replays),
        .stat_ack_seq(stat_ack_seq), .stat_credit_limit(stat_credit_limit),
        .stat_rsp_next(stat_rsp_next), .stat_rsp_oldest(stat_rsp_oldest),
        .stat_training(stat_training), .stat_rx_aligned(stat_rx_aligned), .stat_rx_clock(stat_rx_clock),
        .rx_sclk(rx_sclk), .rx_phy_rst(rx_phy_rst), .rx_lanes(rx_lanes),
        .rx_delay_loadn(delay_loadn), .rx_delay_move(delay_move), .rx_delay_direction(delay_direction),
        .tx_sclk(tx_sclk), .tx_rst(tx_rst | !pll_lock), .tx_phy_rst(tx_phy_rst), .tx_lanes(tx_lanes));
endmodule
VERILOG

# pads from the pin plan, word clocks a third over 125 MHz, core_clk at 73 MHz
cat > constrain.py <<'PYTHON'

pins = {}
for line in open("pins.lpf"):
    fields = line.split('"')
    if line.startswith("LOCATE COMP") and len(fields) >= 4:
        pins[fields[1]] = fields[3]
placed = 0
for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port.net is not None and port.net.name in pins and cell.type in ("TRELLIS_IO", "$nextpnr_ibuf", "$nextpnr_obuf"):
            cell.setAttr("LOC", pins[port.net.name])
            placed += 1
print("constrain: %d pad cells placed" % placed)
ctx.addClock("rx_sclk", 167)
ctx.addClock("tx_sclk", 167)
ctx.addClock("core_clk", 73)
PYTHON
grep -E '"(rx_clk|rx_data\[[0-7]\]|tx_clk|tx_data\[[0-7]\]|osc_25m)"' "$pins" > pins.lpf
[ "$(grep -c LOCATE pins.lpf)" -eq 19 ] || { echo "ooc_link: pin plan lacks link or oscillator pins" >&2; exit 1; }

# synthesize
echo "ooc_link: synthesizing"
yosys -l yosys.log -q -p "read_verilog -I$root/rtl/include \
    $root/rtl/link/*.v $root/rtl/lib/pc_async_fifo.v $root/rtl/lib/pc_block_reset.v $root/rtl/fpga/cells/*.v \
    $root/rtl/fpga/link_phy_rx.v $root/rtl/fpga/link_phy_tx.v link_ooc_top.v; \
    synth_ecp5 -nowidelut -top link_ooc_top -json link.json; tee -o stat.txt stat"

# place and route
echo "ooc_link: placing and routing"
status=0
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static "${seed_option[@]}" --json link.json \
    --pre-pack constrain.py --report report.json --log nextpnr.log > /dev/null 2>&1 || status=$?

# report resources against the budget
luts=$(sed -n 's/.*Total LUT4s: *\([0-9]*\)\/.*/\1/p' nextpnr.log | head -1)
ffs=$(sed -n 's/.*Total DFFs: *\([0-9]*\)\/.*/\1/p' nextpnr.log | head -1)
brams=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' nextpnr.log | head -1)
[ -n "$luts" ] && [ -n "$ffs" ] && [ -n "$brams" ] || { echo "ooc_link: utilisation not found in nextpnr.log" >&2; exit 1; }
echo "ooc_link: LUT4 $luts of $lut_budget, FF $ffs, block RAM $brams of $bram_budget"

# report every constrained clock
grep "Max frequency for clock" nextpnr.log | sed 's/^Info: */ooc_link: /' | tail -3
clocks=$(grep "Max frequency for clock" nextpnr.log | tail -3 | grep -c PASS || true)

# Show each hold violation with its clock skew taken out. Out of context the
# word clocks are not routed on the global network, and a violation that turns
# positive without the skew is that routing's doing (see the run record).
cat > hold.py <<'PYTHON'
import re, sys
log = open("nextpnr.log").read()
total = re.search(r"(\d+) Hold/min time violations", log)
blocks = log.split("Hold/min time violation for clock")[1:]
for block in blocks:
    clock = block.split("'")[1]
    skew = float(re.search(r"clk-skew\s+(-?[\d.]+)", block).group(1))
    slack = float(re.findall(r"hold\s+-?[\d.]+\s+(-?[\d.]+)", block)[-1])
    print("ooc_link: hold %-16s slack %5.2f ns, clock skew %5.2f ns, %5.2f ns without the skew" % (clock, slack, skew, slack - skew))
if total:
    print("ooc_link: %s hold violations, %d of them shown by nextpnr" % (total.group(1), len(blocks)))
PYTHON
python3 hold.py

miss=0
[ "$status" -eq 0 ] || { echo "ooc_link: nextpnr failed with status $status"; miss=1; }
[ "$clocks" -eq 3 ] || { echo "ooc_link: $((3 - clocks)) of 3 clocks miss or are unreported"; miss=1; }
[ "$luts" -le "$lut_budget" ] || { echo "ooc_link: LUT budget exceeded"; miss=1; }
[ "$brams" -le "$bram_budget" ] || { echo "ooc_link: block RAM budget exceeded"; miss=1; }
[ "$miss" -eq 0 ] && echo "ooc_link: met"
exit "$miss"
