#!/usr/bin/env python3
# Router congestion by location and by net group
#
# usage: scripts/congestion_report.py RUN_DIR [FIRST_ITERATION]
# Reads the router2 heat maps that scripts/pnr.sh writes into RUN_DIR
# (heat_congestion_by_coordinate_N.csv, heat_congestion_by_net_N.csv) and sums
# the overuse from FIRST_ITERATION (default 20) to the last iteration.

import collections
import glob
import os
import re
import sys

BLOCK = 8


def group(net):
    """Net group: the unit and register or signal that names the net."""
    if re.search(r"(^|[._])(rst|reset)", net):
        return "resets"
    match = re.match(r"core\.g_channel\[\d\]\.chan\.(\w+)", net)
    if match:
        return "channel." + match.group(1).split("_TRELLIS")[0].split("_LUT4")[0]
    match = re.match(r"core\.(\w+)(?:\[\d+\])?$", net)
    if match:
        return "core." + match.group(1)
    match = re.match(r"core\.((?:buffer\.)?\w+)\.(\w+)", net)
    if match:
        return match.group(1) + "." + match.group(2).split("_TRELLIS")[0].split("_LUT4")[0].split("_CCU2C")[0]
    return net.split(".")[0][:32]


def iterations(run_dir, kind):
    found = {}
    for path in glob.glob(os.path.join(run_dir, f"heat_congestion_by_{kind}_*.csv")):
        found[int(re.search(r"_(\d+)\.csv$", path).group(1))] = path
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: congestion_report.py RUN_DIR [FIRST_ITERATION]")
    run_dir = sys.argv[1]
    first = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    by_coordinate = iterations(run_dir, "coordinate")
    by_net = iterations(run_dir, "net")
    if not by_coordinate or not by_net:
        sys.exit(f"congestion: FAIL, no router2 heat maps in {run_dir}")
    last = max(by_coordinate)
    chosen = [i for i in sorted(by_coordinate) if i >= min(first, last)]
    print(f"congestion: iterations {chosen[0]} to {last}")

    # sum overuse per block of tiles, columns across, rows down
    blocks = collections.Counter()
    for iteration in chosen:
        with open(by_coordinate[iteration]) as handle:
            for x, line in enumerate(handle):
                for y, value in enumerate(v for v in line.strip().split(",") if v != ""):
                    if int(value):
                        blocks[(x // BLOCK, y // BLOCK)] += int(value)
    total = sum(blocks.values())
    width = 1 + max((bx for bx, _ in blocks), default=0)
    height = 1 + max((by for _, by in blocks), default=0)
    print(f"overuse per block of {BLOCK} x {BLOCK} tiles, {total} in all, blocks named by their first column and row")
    print("row " + " ".join(f"{BLOCK * bx:5d}" for bx in range(width)))
    for by in range(height):
        print(f"{BLOCK * by:3d} " + " ".join(f"{blocks[(bx, by)]:5d}" for bx in range(width)))

    # sum overuse per net group
    groups = collections.Counter()
    for iteration in chosen:
        if iteration not in by_net:
            continue
        with open(by_net[iteration]) as handle:
            for line in handle:
                net, value = line.rstrip("\n").rsplit(",", 1)
                groups[group(net)] += int(value)
    total = sum(groups.values()) or 1
    print("overuse by net group")
    for name, value in groups.most_common(20):
        print(f"{value:7d} {100 * value / total:5.1f} %  {name}")


if __name__ == "__main__":
    main()
