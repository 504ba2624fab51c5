#!/usr/bin/env python3
# Timing of every clock over the place-and-route seeds
#
# usage: scripts/timing_summary.py PNR_DIR SEED...
# The first seed is the committed one. The release passes when it and at least
# one other seed meet every clock with no hold violation.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import summarize  # noqa: E402


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: timing_summary.py PNR_DIR SEED...")
    pnr_dir, seeds = sys.argv[1], sys.argv[2:]
    results = {}
    problems = {}
    for seed in seeds:
        result, found = summarize(os.path.join(pnr_dir, f"seed{seed}"))
        results[seed] = result
        problems[seed] = found

    clocks = sorted({row[0] for result in results.values() if result for row in result["rows"]})
    print(f"{'clock':40s} {'target':>7s} " + " ".join(f"{'seed ' + seed:>10s}" for seed in seeds))
    for clock in clocks:
        target = None
        cells = []
        for seed in seeds:
            value = "none"
            for name, constraint, achieved, passed in (results[seed] or {"rows": []})["rows"]:
                if name == clock:
                    target = constraint
                    value = f"{achieved:.2f}{'' if passed else ' X'}"
            cells.append(f"{value:>10s}")
        print(f"{clock:40s} {target or 0:7.2f} " + " ".join(cells))
    print(f"{'hold violations':48s} " + " ".join(
        f"{(str(results[seed]['hold']) if results[seed] else 'none'):>10s}" for seed in seeds))

    met = [seed for seed in seeds if results[seed] and not problems[seed]]
    for seed in seeds:
        for problem in problems[seed]:
            print(f"seed {seed}: {problem}")
    if seeds[0] in met and len(met) >= 2:
        print(f"timing: met on seeds {' '.join(met)}")
        return 0
    print(f"timing: FAIL, met on {len(met)} of {len(seeds)} seeds"
          f"{'' if seeds[0] in met else ', not on the committed seed ' + seeds[0]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
