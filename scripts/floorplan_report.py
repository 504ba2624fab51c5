#!/usr/bin/env python3
# Floorplan summary of one placed run
#
# usage: scripts/floorplan_report.py RUN_DIR
# Reads RUN_DIR/placement.csv (cell, type, x, y) and prints, for each unit, its
# cell count and the box that holds the middle 80 percent of its cells.

import collections
import os
import re
import sys

UNITS = [
    ("host link", r"^core\.link\.|^phy_rx\.|^phy_tx\."),
    ("transaction layer", r"^core\.txn\."),
    ("register bus", r"^core\.registers\."),
    ("combining buffer front", r"^core\.buffer\.front\."),
    ("slot banks and byte-valid map", r"^core\.buffer\.banks\."),
    ("stripe builder", r"^core\.buffer\.stripe\."),
    ("victim selector", r"^core\.buffer\.select\."),
    ("eviction scheduler", r"^core\.buffer\.sched\."),
    ("buffer loads and fills", r"^core\.buffer\.reads\."),
    ("map cache", r"^core\.map\."),
    ("SDRAM controller", r"^core\.sdram\.|^sdram_pins\."),
    ("trace capture", r"^core\.trace\."),
    ("USB bridge", r"^core\.usb\.|^usb_pins\."),
]
for channel in range(8):
    UNITS.append((f"ONFI channel {channel}", rf"^core\.g_channel\[{channel}\]\.|^g_onfi_io\[{channel}\]\."))


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    path = os.path.join(sys.argv[1], "placement.csv")
    if not os.path.exists(path):
        sys.exit(f"floorplan: {path} missing")
    cells = collections.defaultdict(list)
    unmatched = 0
    with open(path) as handle:
        for line in handle:
            name, kind, x, y = line.rstrip("\n").rsplit(",", 3)
            if kind == "TRELLIS_IO":
                continue
            for unit, pattern in UNITS:
                if re.search(pattern, name):
                    cells[unit].append((kind, int(x), int(y)))
                    break
            else:
                unmatched += 1
    if not cells:
        sys.exit("floorplan: no cell matched a unit")
    print(f"{'unit':32s} {'cells':>6s} {'RAMs':>5s}  {'columns':>9s}  {'rows':>9s}")
    for unit, _ in UNITS:
        found = cells.get(unit)
        if not found:
            print(f"{unit:32s} {'none':>6s}")
            continue
        xs = [x for _, x, _ in found]
        ys = [y for _, _, y in found]
        rams = sum(1 for kind, _, _ in found if kind == "DP16KD")
        print(f"{unit:32s} {len(found):6d} {rams:5d}  {percentile(xs, 0.1):4d}-{percentile(xs, 0.9):<4d}  "
              f"{percentile(ys, 0.1):4d}-{percentile(ys, 0.9):<4d}")
    print(f"cells outside these units: {unmatched}")


if __name__ == "__main__":
    main()
