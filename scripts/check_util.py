#!/usr/bin/env python3
# Utilization check against the device and the LUT budget

import json
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}
BUDGET_LUTS = 52500
BUDGET_BRAMS = 140


def fail(message):
    print(f"check_util: FAIL: {message}")
    sys.exit(1)


def yosys_counts(path):
    counts = {}
    top_seen = False
    with open(path) as handle:
        text = handle.read()
    # the last "design hierarchy" block, or the only module block, has the totals
    blocks = re.split(r"\n=== ", text)
    block = blocks[-1]
    for line in block.splitlines():
        match = re.match(r"^\s+(\d+)\s+\$?([A-Za-z0-9_]+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
            top_seen = True
    if not top_seen:
        fail(f"no cell counts parsed from {path}")
    return counts


def nextpnr_counts(path):
    with open(path) as handle:
        report = json.load(handle)
    util = report.get("utilization")
    if not util:
        fail(f"no utilization section in {path}")
    return {name: (value["used"], value["available"]) for name, value in util.items()}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("yosys", "nextpnr"):
        fail("usage: check_util.py yosys|nextpnr FILE")
    kind, path = sys.argv[1], sys.argv[2]

    if kind == "yosys":
        counts = yosys_counts(path)
        luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
        rams = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
        print(f"check_util: yosys LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)}, "
              f"LUT equivalents {luts}, FF {counts.get('TRELLIS_FF', 0)}, block RAM {rams}, "
              f"DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}, PLL {counts.get('EHXPLLL', 0)}")
        if "LUT4" not in counts:
            fail("no LUT4 count in the synthesis report")
        if luts > DEVICE["LUT4"]:
            fail(f"{luts} LUTs exceed the device's {DEVICE['LUT4']}")
        if rams > DEVICE["DP16KD"]:
            fail(f"{rams} block RAMs exceed the device's {DEVICE['DP16KD']}")
    else:
        counts = nextpnr_counts(path)
        for name in sorted(counts):
            used, available = counts[name]
            if used:
                print(f"check_util: {name:16s} {used:6d} of {available:6d}")
            if used > available:
                fail(f"{name} over the device")
        luts = counts.get("TRELLIS_COMB", (0, 0))[0]
        rams = counts.get("DP16KD", (0, 0))[0]
        if not luts:
            fail("no TRELLIS_COMB in the utilization report")

    state = "within" if luts <= BUDGET_LUTS else "over"
    print(f"check_util: {luts} LUTs, {state} the specification's estimate of {BUDGET_LUTS}")
    state = "within" if rams <= BUDGET_BRAMS else "over"
    print(f"check_util: {rams} block RAMs, {state} the plan's {BUDGET_BRAMS}")
    print("check_util: pass")


if __name__ == "__main__":
    main()
