#!/usr/bin/env python3
# Timing summary of one nextpnr run

import json
import os
import re
import sys


def summarize(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "nextpnr.log")
    problems = []
    if not os.path.exists(report_path) or not os.path.exists(log_path):
        return None, [f"{run_dir}: report.json or nextpnr.log missing"]
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()

    fmax = report.get("fmax")
    if not fmax:
        problems.append("no fmax section in report.json")
        fmax = {}
    if "Routing complete" not in log and "Router2 time" not in log and "Finished routing" not in log:
        problems.append("the log shows no completed routing")

    # hold checks appear in the log only when violated
    hold = re.findall(r"Hold/min time violation for (?:path|clock) '([^']*)'", log)
    hold_count = re.findall(r"(\d+) Hold/min time violations", log)

    rows = []
    for clock, value in sorted(fmax.items()):
        achieved = value.get("achieved")
        constraint = value.get("constraint")
        if achieved is None or constraint is None:
            problems.append(f"clock {clock} lacks a figure")
            continue
        passed = achieved >= constraint
        rows.append((clock, constraint, achieved, passed))
        if not passed:
            problems.append(f"clock {clock} reaches {achieved:.2f} MHz against {constraint:.2f} MHz")
    if hold or hold_count:
        problems.append(f"{hold_count[-1] if hold_count else len(hold)} hold violations")
    return {"rows": rows, "hold": int(hold_count[-1]) if hold_count else len(hold)}, problems


def main():
    run_dir = sys.argv[1]
    result, problems = summarize(run_dir)
    lines = []
    if result:
        lines.append(f"{'clock':48s} {'target MHz':>10s} {'achieved MHz':>12s}  result")
        for clock, constraint, achieved, passed in result["rows"]:
            lines.append(f"{clock:48s} {constraint:10.2f} {achieved:12.2f}  {'met' if passed else 'MISSED'}")
        lines.append(f"hold violations: {result['hold']}")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(run_dir, "timing_summary.txt"), "w") as handle:
        handle.write(text + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
