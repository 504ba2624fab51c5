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

# write the routed delay of every strobe gate input and output, of each DQ
# pad into its input register and of each captured bit into clk, in ps
cat > "$pins/paths.py" <<'PY'
import re

wanted = re.compile(r"pad_we_n_LUT4_Z$|re_gate_LUT4_Z$|g_dq\[\d\]\.pad|data_in|onfi_re_n")
with open(PINS + "/routes.txt", "w") as out:
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type == "DCCA":
            continue
        for user in net.users:
            if wanted.search(driver.name) or wanted.search(user.cell.name):
                out.write(f"{driver.name} {driver.type} {net.driver.port} {user.cell.name} {user.cell.type} "
                          f"{user.port} {ctx.getNetinfoRouteDelay(net, user)}\n")
PY
sed -i "1i PINS = '$pins'" "$pins/paths.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$pins/onfi_pins.json" --lpf "$pins/pins.lpf" \
    --placer static --seed 1 --post-route "$pins/paths.py" > "$pins/nextpnr.log" 2>&1 ||
    { echo "ooc_onfi: FAIL: nextpnr-ecp5 exited with an error on the pin layer, see $pins/nextpnr.log"; status=1; }
grep -E "Max frequency|Max delay" "$pins/nextpnr.log" | tail -n 8 | sed 's/^Info: /ooc_onfi: pins: /' | tee -a "$out/summary.txt"

# Sum the paths with nextpnr's clock-to-Q and LUT delays, add the delay
# taps of the netlist and the assumed figures, and check every margin of the
# interface budget except tWC and tRC, which equal the byte time. The
# environment may raise the required margin to show that the check fails.
python3 - "$pins/routes.txt" "$pins/onfi_pins.json" "$capture_cphase" "$capture_fphase" \
    "${ONFI_PIN_MARGIN:-0}" <<'PY' | tee -a "$out/summary.txt" || status=1
import json
import re
import sys

routes, netlist, cphase, fphase, required = sys.argv[1:6]
CLK_TO_Q, LUT = 0.40, 0.18

# assumed figures of the budget, ns
OUT_BUFFER, IO_REGISTER, IN_BUFFER, BOARD = 2.0, 2.5, 0.9, 0.35
DISTORTION, SKEW, PHASE_ERROR, JITTER = 0.2, 0.4, 0.1, 0.1
SETUP, HOLD, TAP = 0.3, 0.2, 0.025
FAST, FAST_BOARD = 0.65, 0.3
TREA, TRLOH = 16.0, 5.0

VCO = 40.0 * 5 / (11 * 10)
phase = (int(cphase) - 5 + int(fphase) / 8) * VCO


def fail(text):
    print(f"ooc_onfi: FAIL: {text}")
    sys.exit(1)


# delay taps from the netlist
taps = {"re_delay": set(), "dq_delay": set()}
for name, cell in json.load(open(netlist))["modules"]["onfi_pins_top"]["cells"].items():
    if cell["type"] == "DELAYG":
        kind = name.split(".")[-1]
        value = cell["parameters"]["DEL_VALUE"]
        taps.setdefault(kind, set()).add(int(value, 2) if re.fullmatch(r"[01]+", str(value)) else int(value))
if len(taps["re_delay"]) != 1 or len(taps["dq_delay"]) != 1:
    fail(f"expected one RE# and one DQ delay setting, found {taps}")
re_delay = TAP * taps["re_delay"].pop()
dq_delay = TAP * taps["dq_delay"].pop()

gates, pad_in, cell_in, crossing = {}, [], [], []
for line in open(routes):
    driver, driver_type, driver_port, sink, sink_type, port, delay = line.split()
    delay = int(delay) / 1000
    gate = re.search(r"g_ch\[(\d)\]\.io\.(pad_we_n|re_gate)_LUT4_Z$", sink if sink_type == "TRELLIS_COMB" else driver)
    if gate:
        entry = gates.setdefault(gate.groups(), {})
        if sink_type == "TRELLIS_COMB":
            entry["lead" if "lead" in driver else "trail"] = delay
        else:
            entry["out"] = delay
    elif re.search(r"g_dq\[\d\]\.pad$", driver) and driver_port == "O" and port == "PADDI":
        pad_in.append(delay)
    elif driver_type.endswith("IOLOGIC") and driver_port == "INDD":
        cell_in.append(delay)
    elif driver_type.endswith("IOLOGIC") and driver_port == "RXDATA1" and "data_in" in sink:
        crossing.append(delay)
    elif driver_type.endswith("IOLOGIC") and driver_port == "IOLDO" and "re_n" in driver:
        gates.setdefault((re.search(r"onfi_re_n\[(\d)\]", driver).group(1), "re_gate"), {})["pad"] = delay

complete = {key: value for key, value in gates.items() if {"lead", "trail", "out"} <= set(value)}
strobes = {kind: [v for (_, k), v in complete.items() if k == kind] for kind in ("pad_we_n", "re_gate")}
if len(strobes["pad_we_n"]) != 8 or len(strobes["re_gate"]) != 8 or len(pad_in) != 64 or len(cell_in) != 64 or len(crossing) != 64:
    fail(f"found {len(strobes['pad_we_n'])} of 8 WE# and {len(strobes['re_gate'])} of 8 RE# gates, "
         f"{len(pad_in) + len(cell_in)} of 128 DQ input cell routes and {len(crossing)} of 64 captured bits")


# round each figure as printed, so that the arithmetic can be redone from them
def paths(kind):
    out = [v["out"] + v.get("pad", 0.0) for v in strobes[kind]]
    lead = [round(CLK_TO_Q + v["lead"] + LUT + o, 2) for v, o in zip(strobes[kind], out)]
    trail = [round(CLK_TO_Q + v["trail"] + LUT + o, 2) for v, o in zip(strobes[kind], out)]
    width = [round(v["trail"] - v["lead"], 2) for v in strobes[kind]]
    return lead, trail, width


we_lead, we_trail, we_width = paths("pad_we_n")
re_lead, re_trail, re_width = paths("re_gate")
pad_cell = round(max(pad_in) + max(cell_in), 2)
crossing = [round(value, 2) for value in crossing]
phase = round(phase, 2)
print(f"ooc_onfi: pins: WE# leading path {min(we_lead):.2f} to {max(we_lead):.2f} ns, "
      f"trailing path {min(we_trail):.2f} to {max(we_trail):.2f} ns, pulse width error {min(we_width):+.2f} to {max(we_width):+.2f} ns")
print(f"ooc_onfi: pins: RE# leading path {min(re_lead):.2f} to {max(re_lead):.2f} ns, "
      f"trailing path {min(re_trail):.2f} to {max(re_trail):.2f} ns, pulse width error {min(re_width):+.2f} to {max(re_width):+.2f} ns, "
      f"then {re_delay:.2f} ns of delay taps")
print(f"ooc_onfi: pins: DQ pad to input register {round(min(pad_in) + min(cell_in), 2):.2f} to {pad_cell:.2f} ns, "
      f"then {dq_delay:.2f} ns of delay taps; captured bit to clk {min(crossing):.2f} to {max(crossing):.2f} ns "
      f"of {10 - phase:.2f}")

# margins, from the rising clk edge that starts the pin cycle
width_low = min(min(we_width), min(re_width))
width_high = max(max(we_width), max(re_width))
trail_min, trail_max = min(we_trail), max(we_trail)
round_max = max(re_lead) + re_delay + OUT_BUFFER + 2 * BOARD + IN_BUFFER + pad_cell + dq_delay
round_min = min(re_lead) + re_delay + OUT_BUFFER + 2 * BOARD + IN_BUFFER + pad_cell + dq_delay
round_fast = FAST * (min(re_lead) + re_delay + OUT_BUFFER + IN_BUFFER + pad_cell + dq_delay) + 2 * FAST_BOARD
capture = 30 + phase
tds_placed = 10 + phase + trail_min + OUT_BUFFER - (phase + IO_REGISTER) - SKEW
tds_fast = 10 + phase + FAST * (trail_min + OUT_BUFFER) - (phase + FAST * IO_REGISTER) - SKEW
tdh_placed = 20 + phase + IO_REGISTER - (10 + phase + trail_max + OUT_BUFFER) - SKEW
tdh_fast = 20 + phase + FAST * IO_REGISTER - (10 + phase + FAST * (trail_max + OUT_BUFFER)) - SKEW
# at a reset CE# rises from its flash_clk register two edges after the last strobe's cycle at the earliest
tch_placed = 40 + IO_REGISTER - (10 + phase + trail_max + OUT_BUFFER) - SKEW
tch_fast = 40 + FAST * IO_REGISTER - (10 + phase + FAST * (trail_max + OUT_BUFFER)) - SKEW
margins = [
    ("tWP, tRP", 10 + phase + width_low - DISTORTION - PHASE_ERROR - 10),
    ("tWH, tREH", 10 - phase - width_high - DISTORTION - PHASE_ERROR - 7),
    ("tDS", min(tds_placed, tds_fast) - 7),
    ("tDH, tCLH, tALH", min(tdh_placed, tdh_fast) - 5),
    ("tCH at a flash reset", min(tch_placed, tch_fast) - 5),
    ("read setup", capture - JITTER - PHASE_ERROR - (TREA + round_max) - SETUP),
    ("read hold, placed", 20 + TRLOH + round_min - capture - JITTER - PHASE_ERROR - HOLD),
    ("read hold, fast corner", 20 + TRLOH + round_fast - capture - JITTER - PHASE_ERROR - HOLD),
    ("captured bit into clk", 10 - phase - CLK_TO_Q - max(crossing) - PHASE_ERROR - SETUP),
]
print(f"ooc_onfi: pins: read round trip {round_min:.2f} to {round_max:.2f} ns placed, {round_fast:.2f} ns at the fast corner, "
      f"capture at {capture:.2f} ns")
short = []
for name, margin in margins:
    print(f"ooc_onfi: pins: margin {name}: {margin:+.2f} ns")
    if margin < float(required):
        short.append(name)
print(f"ooc_onfi: pins: margin tWC, tRC: {-JITTER:+.2f} ns, the PLL A period jitter at a 20 ns byte time")
if short:
    fail(f"margin below {float(required):.2f} ns: {', '.join(short)}")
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
