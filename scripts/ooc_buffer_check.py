#!/usr/bin/env python3
# Budget, memory and timing check of the out-of-context buffer_core run
#
# usage: ooc_buffer_check.py stat STAT_TXT
#        ooc_buffer_check.py mem YOSYS_LOG NETLIST_JSON
#        ooc_buffer_check.py pnr REPORT_JSON NEXTPNR_LOG

import json
import re
import sys

# unit budgets from the requirements and the architecture: LUTs, block RAMs
UNITS = {
    "combining buffer": (("buffer_front", "buffer_banks"), 8000, 72),
    "stripe builder": (("buffer_stripe",), 4000, 24),
    "selector and scheduler": (("buffer_select", "buffer_sched", "buffer_reads"), 5000, 4),
}
GLUE = "buffer_core"


def fail(message):
    print(f"ooc_buffer_check: FAIL: {message}")
    sys.exit(1)


def luts(counts):
    # a 16x4 distributed RAM takes two slices of storage and one write-port slice
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)


def brams(counts):
    return counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)


def parse_stat(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for block in re.split(r"\n=== ", "\n" + text)[1:]:
        name = block.split(" ===", 1)[0].strip()
        if name == "design hierarchy":
            continue
        # parameterized copies are named $paramod$<hash>\<module>
        name = name.split("\\")[-1]
        counts = {}
        for line in block.splitlines():
            match = re.match(r"^\s+(\d+)\s+\$?([A-Za-z_][A-Za-z0-9_]*)\s*$", line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
        modules[name] = counts
    return modules


def check_stat(path):
    modules = parse_stat(path)
    missing = [m for names, _, _ in UNITS.values() for m in names if m not in modules]
    if missing or GLUE not in modules:
        fail(f"no counts for {missing or GLUE} in {path}")
    ok = True
    print(f"{'unit':24s} {'LUT':>7s} {'budget':>7s} {'FF':>7s} {'BRAM':>5s} {'budget':>6s} {'DPR16X4':>8s}")
    total = {"lut": 0, "ff": 0, "bram": 0}
    for unit, (names, lut_budget, bram_budget) in UNITS.items():
        lut = sum(luts(modules[m]) for m in names)
        ff = sum(modules[m].get("TRELLIS_FF", 0) for m in names)
        bram = sum(brams(modules[m]) for m in names)
        dpr = sum(modules[m].get("TRELLIS_DPR16X4", 0) for m in names)
        mark = "" if lut <= lut_budget and bram <= bram_budget else "  OVER"
        ok = ok and not mark
        print(f"{unit:24s} {lut:7d} {lut_budget:7d} {ff:7d} {bram:5d} {bram_budget:6d} {dpr:8d}{mark}")
        total["lut"] += lut
        total["ff"] += ff
        total["bram"] += bram
        for m in names:
            print(f"  {m:22s} {luts(modules[m]):7d} {'':7s} {modules[m].get('TRELLIS_FF', 0):7d} "
                  f"{brams(modules[m]):5d}")
    multipliers = sum(counts.get("MULT18X18D", 0) for counts in modules.values())
    if multipliers:
        print(f"{multipliers} MULT18X18D in the netlist, where the budget has none")
        ok = False
    glue = luts(modules[GLUE])
    print(f"{'top-level glue':24s} {glue:7d}")
    print(f"{'total':24s} {total['lut'] + glue:7d} {17000:7d} {total['ff']:7d} {total['bram']:5d} {100:6d}")
    if not ok:
        fail("a unit is over its budget")
    print("ooc_buffer_check: every unit within its budget")


def read_ports(log_path):
    with open(log_path) as handle:
        text = handle.read()
    # block RAM read ports whose output register went into the RAM, with their write ports
    brams = set(re.findall(r"mapping memory (\S+) via \$__(?:DP16KD|PDPW16KD)_", text))
    ports = re.findall(r"Checking read port `\\?(\S+?)'\[\d+\] in module `\\?(\S+?)': merging output FF to cell\.\n"
                       r"((?:    Write port \d+: [^\n]*\n)*)", text)
    return [(memory, module, lines) for memory, module, lines in ports if f"{module}.{memory}" in brams]


def module_of(netlist, name):
    for key, module in netlist["modules"].items():
        if key.split("\\")[-1] == name:
            return module
    fail(f"no module {name} in the netlist")


def bram_fed(module, net):
    # count the bits of a register whose flip-flops take D straight from a block RAM
    if net not in module["netnames"]:
        fail(f"no net {net} in the netlist")
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, cell)
    bits = module["netnames"][net]["bits"]
    direct, brams = 0, {}
    for bit in bits:
        name, cell = drivers.get(bit, (None, None))
        if cell is None or "TRELLIS_FF" not in cell["type"]:
            continue
        source = drivers.get(cell["connections"]["DI"][0], (None, None))
        if source[1] is not None and source[1]["type"] == "DP16KD":
            direct += 1
            brams[source[0]] = int(source[1]["parameters"]["DATA_WIDTH_B"], 2)
    return direct, len(bits), brams


def drivers_of(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, cell, port)
    return drivers


RAM_CONTROL = re.compile(r"^(AD[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|CS[AB]\d)$")


def ram_controls(module, part):
    # count the address, write-enable and clock-enable pins of the block RAMs
    # of one memory that a flip-flop drives with no logic between
    drivers = drivers_of(module)
    direct, total, rams, example = 0, 0, 0, None
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD" or part not in name:
            continue
        rams += 1
        for port, bits in cell["connections"].items():
            if not RAM_CONTROL.match(port):
                continue
            for bit in bits:
                if bit in ("0", "1", "x", "z"):
                    continue
                total += 1
                source = drivers.get(bit)
                if source is not None and source[1]["type"] == "TRELLIS_FF" and source[2] == "Q":
                    direct += 1
                elif example is None:
                    example = f"{name}.{port} from {source[0] if source else 'a module port'}"
    return direct, total, rams, example


def check_mem(log_path, json_path):
    # every memory read port without a bypass for a same-address write
    ports = read_ports(log_path)
    if not ports:
        fail(f"no block RAM read port found in {log_path}")
    bypassed = [f"{module}.{memory}" for memory, module, lines in ports
                if any("don't care on collision" not in line for line in lines.splitlines())]
    print(f"{len(ports)} block RAM read ports, {len(bypassed)} with a same-address bypass")
    ok = not bypassed
    for name in bypassed[:8]:
        print(f"  bypass around {name}")

    # slot and accumulator read buses straight from the block RAMs
    try:
        with open(json_path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no netlist: {error}")
    direct, total, brams = bram_fed(module_of(netlist, "buffer_banks"), "rd_q")
    widths = sorted(set(brams.values()))
    print(f"slot read bus: {direct} of {total} bits straight from {len(brams)} DP16KD of width {widths}")
    ok = ok and direct == total
    direct, total, brams = bram_fed(module_of(netlist, "buffer_stripe"), "acc_q")
    widths = sorted(set(brams.values()))
    print(f"accumulator read bus: {direct} of {total} bits straight from {len(brams)} DP16KD of width {widths}")
    ok = ok and direct == total

    # block RAM addresses and enables straight from flip-flops
    for label, module_name, part in (("slot memory", "buffer_banks", "lines"),
                                     ("byte-valid map", "buffer_banks", "pair"),
                                     ("accumulators", "buffer_stripe", "accs")):
        direct, total, rams, example = ram_controls(module_of(netlist, module_name), part)
        print(f"{label}: {direct} of {total} address and enable pins of {rams} DP16KD straight from flip-flops")
        if rams == 0 or direct != total:
            print(f"  first through logic: {example}")
            ok = False
    if not ok:
        fail("a memory has a bypass, a read bus or a RAM input passes through logic")
    print("ooc_buffer_check: memories mapped without bypass or read multiplexer")


def check_pnr(report_path, log_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no nextpnr report: {error}")
    fmax = report.get("fmax")
    if not fmax:
        fail("no fmax section in the nextpnr report")
    util = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        if cell in util:
            print(f"utilization {cell}: {util[cell]['used']} of {util[cell]['available']}")
    ok = True
    for clock, value in fmax.items():
        achieved, constraint = value["achieved"], value["constraint"]
        verdict = "met" if achieved >= constraint else "MISSED"
        ok = ok and achieved >= constraint
        print(f"clock {clock}: Fmax {achieved:.2f} MHz against {constraint:.2f} MHz, {verdict}")
    for path in report.get("critical_paths", [])[:1]:
        steps = path.get("path", [])
        print(f"worst path {path.get('from')} -> {path.get('to')}, {len(steps)} steps")
        totals = {}
        for step in steps:
            totals[step.get("type")] = totals.get(step.get("type"), 0.0) + step.get("delay", 0.0)
        levels = sum(1 for step in steps if step.get("type") == "logic")
        print(f"  {sum(totals.values()):.2f} ns: {totals.get('logic', 0.0):.2f} logic in {levels} cells, "
              f"{totals.get('routing', 0.0):.2f} routing")
        for step in steps:
            if step.get("type") in ("clk-to-q", "source", "logic", "setup"):
                print(f"  {step.get('type'):9s} {step.get('delay', 0):6.2f} ns  {step.get('to', {}).get('cell', '')}")
    with open(log_path) as handle:
        if "ERROR" in handle.read():
            ok = False
            print("nextpnr log has an ERROR line")
    if not ok:
        fail("timing not met or nextpnr failed")
    print("ooc_buffer_check: timing met")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "stat":
        check_stat(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "mem":
        check_mem(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "pnr":
        check_pnr(sys.argv[2], sys.argv[3])
    else:
        fail("usage: ooc_buffer_check.py stat STAT_TXT | mem YOSYS_LOG NETLIST_JSON | pnr REPORT_JSON NEXTPNR_LOG")


if __name__ == "__main__":
    main()
