#!/usr/bin/env python3
# Timing of every clock over the place-and-route seeds
#
# usage: scripts/timing_summary.py PNR_DIR SEED...
#        scripts/timing_summary.py --best NETLIST PNR_DIR SEED...
# The first seed is the committed one. The release passes when it and at least
# one other seed meet every clock with no hold violation.

import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import summarize  # noqa: E402


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def routed_from(run_dir, netlist_hash):
    """Why the run is not a routed result of the current inputs, or None when it is."""
    inputs = os.path.join(run_dir, "inputs.sha256")
    if not os.path.exists(inputs):
        return "no record of its inputs"
    hashes = {}
    with open(inputs) as handle:
        for line in handle:
            digest, path = line.split(maxsplit=1)
            hashes[path.strip()] = digest
    if netlist_hash not in hashes.values():
        return "placed and routed from another netlist"
    for path, digest in hashes.items():
        if not os.path.exists(path) or sha256(path) != digest:
            return f"{path} changed since"
    with open(os.path.join(run_dir, "nextpnr.log")) as handle:
        log = handle.read()
    if "Router2 time" not in log and "Finished routing" not in log:
        return "routing did not finish"
    if not os.path.exists(os.path.join(run_dir, "pocono_top.config")):
        return "no configuration written"
    return None


def best(netlist, pnr_dir, seeds):
    """Print the best routed seed of the current inputs, preferring seeds that meet every clock."""
    if not os.path.exists(netlist):
        print(f"timing: FAIL, {netlist} missing", file=sys.stderr)
        return 1
    netlist_hash = sha256(netlist)
    ranked = []
    for seed in seeds:
        run_dir = os.path.join(pnr_dir, f"seed{seed}")
        if not os.path.exists(os.path.join(run_dir, "nextpnr.log")):
            print(f"timing: seed {seed} not run", file=sys.stderr)
            continue
        reason = routed_from(run_dir, netlist_hash)
        if reason:
            print(f"timing: seed {seed} not usable, {reason}", file=sys.stderr)
            continue
        result, problems = summarize(run_dir)
        if not result or not result["rows"]:
            print(f"timing: seed {seed} not usable, no timing figures", file=sys.stderr)
            continue
        margin = min(achieved / constraint - 1 for _, constraint, achieved, _ in result["rows"])
        print(f"timing: seed {seed} routed, {'every clock met' if not problems else '; '.join(problems)}, "
              f"smallest margin {100 * margin:.1f} percent", file=sys.stderr)
        ranked.append((not problems, margin, seed))
    if not ranked:
        print(f"timing: FAIL, no routed seed of the current netlist in {pnr_dir} (seeds {' '.join(seeds)})",
              file=sys.stderr)
        return 1
    met, _, seed = max(ranked)
    if not met:
        print(f"timing: seed {seed} is the best routed seed, but it misses timing", file=sys.stderr)
    print(seed)
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--best":
        if len(sys.argv) < 5:
            sys.exit("usage: timing_summary.py --best NETLIST PNR_DIR SEED...")
        return best(sys.argv[2], sys.argv[3], sys.argv[4:])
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
            # a seed without a report shows so, never as a figure or as 'none'
            value = "none" if results[seed] else "no report"
            for name, constraint, achieved, passed in (results[seed] or {"rows": []})["rows"]:
                if name == clock:
                    target = constraint
                    value = f"{achieved:.2f}{'' if passed else ' X'}"
            cells.append(f"{value:>10s}")
        print(f"{clock:40s} {target or 0:7.2f} " + " ".join(cells))
    print(f"{'hold violations':48s} " + " ".join(
        f"{(str(results[seed]['hold']) if results[seed] else 'no report'):>10s}" for seed in seeds))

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
