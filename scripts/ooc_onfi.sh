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

# Place and route the pin layer of all eight channels on their pins with
# PLL A, each channel driven by a register pattern, to measure the fabric
# paths of the strobes and of the read capture that the timing budget uses
pins=$out/pins
mkdir -p "$pins"
capture_cphase=${ONFI_CAPTURE_CPHASE:-5}
capture_fphase=${ONFI_CAPTURE_FPHASE:-7}
cat > "$pins/onfi_pins_top.v" <<'V'
// Generated by scripts/ooc_onfi.sh: pin layer placement probe
module onfi_pins_top #(
    parameter CAPTURE_CPHASE = 6,
    parameter CAPTURE_FPHASE = 0
) (
    input         osc_25m,
    inout  [63:0] onfi_dq,
    output [7:0]  onfi_cle, onfi_ale, onfi_we_n, onfi_re_n, onfi_wp_n, onfi_dqs,
    output [15:0] onfi_ce_n,
    input  [15:0] onfi_rb_n
);
    wire core_clk, flash_clk, flash_clk_capture, locked;
    fpga_pll #(
        .CLKI_DIV(5), .CLKFB_DIV(11), .CLKOP_DIV(10), .CLKOS_DIV(11), .CLKOS2_DIV(11),
        .CLKOS2_CPHASE(CAPTURE_CPHASE), .CLKOS2_FPHASE(CAPTURE_FPHASE)
    ) pll_a (.clki(osc_25m), .clkop(core_clk), .clkos(flash_clk), .clkos2(flash_clk_capture), .locked(locked));
    reg rst = 1'b1;
    always @(posedge flash_clk) rst <= !locked;
    genvar c;
    generate for (c = 0; c < 8; c = c + 1) begin : g_ch
        reg [31:0] pattern;
        wire [7:0] dq_in;
        wire [1:0] rb_n;
        always @(posedge flash_clk)
            if (rst) pattern <= 32'h1 + c;
            else pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]} ^ {22'd0, rb_n, dq_in};
        onfi_io io (
            .clk(flash_clk), .capture_clk(flash_clk_capture), .rst(rst),
            .dq_out(pattern[7:0]), .dq_oe(pattern[8]), .dq_in(dq_in), .cle(pattern[9]), .ale(pattern[10]),
            .we_pulse(pattern[11]), .re_pulse(pattern[12]), .wp_n(pattern[13]), .ce_n(pattern[15:14]), .rb_n(rb_n),
            .pad_dq(onfi_dq[8*c +: 8]), .pad_cle(onfi_cle[c]), .pad_ale(onfi_ale[c]),
            .pad_we_n(onfi_we_n[c]), .pad_re_n(onfi_re_n[c]), .pad_wp_n(onfi_wp_n[c]),
            .pad_dqs(onfi_dqs[c]), .pad_ce_n(onfi_ce_n[2*c +: 2]), .pad_rb_n(onfi_rb_n[2*c +: 2]));
    end endgenerate
endmodule
V
grep -E '"(osc_25m|onfi_[a-z_]+\[[0-9]+\])"' constraints/pins.lpf > "$pins/pins.lpf"
echo 'FREQUENCY PORT "osc_25m" 25 MHZ;' >> "$pins/pins.lpf"
[ "$(grep -c '^LOCATE' "$pins/pins.lpf")" -eq 145 ] || { echo "ooc_onfi: FAIL: expected 145 pin locations in $pins/pins.lpf"; status=1; }

echo "ooc_onfi: yosys and nextpnr-ecp5 on the pin layer of eight channels, capture_clk coarse $capture_cphase fine $capture_fphase"
yosys -q -l "$pins/yosys.log" -p "
    read_verilog $pins/onfi_pins_top.v rtl/fpga/onfi_io.v rtl/fpga/fpga_pll.v
    chparam -set CAPTURE_CPHASE $capture_cphase -set CAPTURE_FPHASE $capture_fphase onfi_pins_top
    synth_ecp5 -top onfi_pins_top -json $pins/onfi_pins.json
" || fail "yosys exited with an error on the pin layer, see $pins/yosys.log"

# write the routed delay of every strobe gate input and output and of every
# DQ input to its capture flip-flop, in ps
cat > "$pins/paths.py" <<'PY'
with open(PINS + "/routes.txt", "w") as out:
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None:
            continue
        for user in net.users:
            sink = user.cell.name
            if "pad_we_n_LUT4_Z" in sink or "pad_re_n_LUT4_Z" in sink or "pad_we_n_LUT4_Z" in driver.name \
                    or "pad_re_n_LUT4_Z" in driver.name or (driver.type == "TRELLIS_IO" and "captured" in sink):
                out.write(f"{driver.name} {driver.type} {sink} {user.cell.type} {user.port} "
                          f"{ctx.getNetinfoRouteDelay(net, user)}\n")
PY
sed -i "1i PINS = '$pins'" "$pins/paths.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$pins/onfi_pins.json" --lpf "$pins/pins.lpf" \
    --placer static --seed 1 --post-route "$pins/paths.py" > "$pins/nextpnr.log" 2>&1 ||
    { echo "ooc_onfi: FAIL: nextpnr-ecp5 exited with an error on the pin layer, see $pins/nextpnr.log"; status=1; }
grep -E "Max frequency|Max delay" "$pins/nextpnr.log" | tail -n 8 | sed 's/^Info: /ooc_onfi: pins: /' | tee -a "$out/summary.txt"

# sum the paths with nextpnr's clock-to-Q and LUT delays
python3 - "$pins/routes.txt" <<'PY' | tee -a "$out/summary.txt" || status=1
import re
import sys

CLK_TO_Q, LUT = 0.40, 0.18
gates = {}
captures = []
for line in open(sys.argv[1]):
    driver, driver_type, sink, sink_type, port, delay = line.split()
    delay = int(delay) / 1000
    if driver_type == "TRELLIS_IO":
        captures.append(delay)
        continue
    gate = re.search(r"g_ch\[(\d)\]\.io\.pad_(we|re)_n_LUT4_Z$", sink if sink_type == "TRELLIS_COMB" else driver)
    if not gate:
        continue
    entry = gates.setdefault(gate.groups(), {})
    if sink_type == "TRELLIS_COMB":
        entry["lead" if "lead" in driver else "trail"] = delay
    elif sink_type == "TRELLIS_IO":
        entry["out"] = delay
complete = {key: value for key, value in gates.items() if len(value) == 3}
if len(complete) != 16 or len(captures) != 64:
    print(f"ooc_onfi: FAIL: found {len(complete)} of 16 strobe gates and {len(captures)} of 64 DQ capture routes")
    sys.exit(1)
lead = [CLK_TO_Q + v["lead"] + LUT + v["out"] for v in complete.values()]
trail = [CLK_TO_Q + v["trail"] + LUT + v["out"] for v in complete.values()]
width = [v["trail"] - v["lead"] for v in complete.values()]
print(f"ooc_onfi: pins: strobe leading path {min(lead):.2f} to {max(lead):.2f} ns, "
      f"trailing path {min(trail):.2f} to {max(trail):.2f} ns, pulse width error {min(width):+.2f} to {max(width):+.2f} ns")
print(f"ooc_onfi: pins: DQ input to capture flip-flop {min(captures):.2f} to {max(captures):.2f} ns")
PY

# Cost of the 16 odd syndromes at the byte rate, against the codec as built:
# one register of 14 bits per syndrome, updated once a byte, either in the
# polynomial basis of alpha or as the remainder by the syndrome's minimal
# polynomial, which the decoder would then convert
syn=$out/syndromes
mkdir -p "$syn"
python3 - "$syn" <<'PY' || fail "the syndrome register generator failed"
import sys

POLY, M = 0x402B, 14
ORDER = (1 << M) - 1
power = [0] * ORDER
value = 1
for i in range(ORDER):
    power[i] = value
    value <<= 1
    if value >> M:
        value ^= POLY
log = {v: i for i, v in enumerate(power)}


def mul(a, b):
    return 0 if a == 0 or b == 0 else power[(log[a] + log[b]) % ORDER]


def minimal_polynomial(j):
    roots, k = [], j % ORDER
    while k not in roots:
        roots.append(k)
        k = 2 * k % ORDER
    poly = [1]
    for r in roots:
        root = power[r]
        nxt = [0] * (len(poly) + 1)
        for i, c in enumerate(poly):
            nxt[i] ^= mul(c, root)
            nxt[i + 1] ^= c
        poly = nxt
    assert len(poly) == M + 1 and set(poly) <= {0, 1}
    return sum(c << i for i, c in enumerate(poly))


def alpha_rows(j):
    # S' = S alpha^8j + sum of byte bit b times alpha^(jb), bit 7 first on the bus
    step = power[8 * j % ORDER]
    rows = []
    for bit in range(M):
        terms = [f"s[{i}]" for i in range(M) if mul(1 << i, step) >> bit & 1]
        terms += [f"d[{b}]" for b in range(8) if power[j * b % ORDER] >> bit & 1]
        rows.append(terms)
    return rows


def remainder_rows(j):
    # R' = R x^8 mod m_j plus the byte in the low bits
    poly = minimal_polynomial(j)

    def reduce(v):
        for k in range(2 * M, M - 1, -1):
            if v >> k & 1:
                v ^= poly << (k - M)
        return v
    rows = []
    for bit in range(M):
        terms = [f"s[{i}]" for i in range(M) if reduce(1 << (i + 8)) >> bit & 1]
        if bit < 8:
            terms.append(f"d[{bit}]")
        rows.append(terms)
    return rows


for name, rows_of in (("alpha", alpha_rows), ("remainder", remainder_rows)):
    lines = [f"// Generated by scripts/ooc_onfi.sh: byte-rate syndromes, {name} form",
             "module syndromes (input clk, input clear, input en, input [7:0] d, output [223:0] q);"]
    for index in range(16):
        j = 2 * index + 1
        lines.append(f"    reg [13:0] s{index};")
        lines.append(f"    assign q[{14 * index + 13}:{14 * index}] = s{index};")
        lines.append(f"    always @(posedge clk) if (clear) s{index} <= 14'd0; else if (en) begin")
        for bit, terms in enumerate(rows_of(j)):
            expr = " ^ ".join(t.replace("s[", f"s{index}[") for t in terms) or "1'b0"
            lines.append(f"        s{index}[{bit}] <= {expr};")
        lines.append("    end")
    lines.append("endmodule")
    open(f"{sys.argv[1]}/syndromes_{name}.v", "w").write("\n".join(lines) + "\n")
PY
for form in alpha remainder; do
    yosys -q -l "$syn/$form.log" -p "
        read_verilog $syn/syndromes_$form.v
        synth_ecp5 -nowidelut -top syndromes
        tee -q -o $syn/$form.stat stat
    " || fail "yosys exited with an error on the $form syndromes"
    echo "ooc_onfi: byte-rate syndromes, $form form: $(awk '$2 == "LUT4" {print $1}' "$syn/$form.stat") LUT4, $(awk '$2 == "TRELLIS_FF" {print $1}' "$syn/$form.stat") FF" |
        tee -a "$out/summary.txt"
done
yosys -q -l "$syn/codec.log" -p "
    read_verilog -Irtl/onfi rtl/onfi/onfi_bch.v rtl/onfi/onfi_bch_lfsr.v rtl/onfi/onfi_bch_chien.v rtl/onfi/onfi_gf_mul.v rtl/fpga/cells/pc_ram_2p.v
    synth_ecp5 -nowidelut -top onfi_bch
    tee -q -o $syn/codec.stat stat
" || fail "yosys exited with an error on the codec"
echo "ooc_onfi: codec as built: $(awk '$2 == "LUT4" {print $1}' "$syn/codec.stat") LUT4, $(awk '$2 == "CCU2C" {print $1}' "$syn/codec.stat") CCU2C" |
    tee -a "$out/summary.txt"

[ "$status" -eq 0 ] && echo "ooc_onfi: pass" || echo "ooc_onfi: FAIL"
exit "$status"
