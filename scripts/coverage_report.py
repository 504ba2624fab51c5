#!/usr/bin/env python3
# Line coverage summary of the RTL

import argparse
import os
import re
import sys


def parse_lines(spec):
    lines = set()
    for part in spec.split(","):
        part = part.strip()
        if not part:
            continue
        if "-" in part:
            first, last = part.split("-", 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines


def read_points(path):
    # a point is C '<key 0x02 value, separated by 0x01>' count
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    points = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        first = handle.readline()
        if not first.startswith("# SystemC::Coverage"):
            raise ValueError(f"{path}: not a Verilator coverage file")
        for number, text in enumerate(handle, 2):
            text = text.rstrip("\n")
            if not text:
                continue
            match = pattern.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            fields = {}
            for item in match.group(1).split("\x01"):
                if "\x02" in item:
                    key, value = item.split("\x02", 1)
                    fields[key] = value
            if "f" not in fields or "l" not in fields:
                raise ValueError(f"{path}:{number}: point without file or line")
            points.append((fields, int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged")
    parser.add_argument("--rtl", required=True, help="absolute path of the rtl folder")
    parser.add_argument("--exclude", action="append", default=[], help="path fragment to leave out")
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--header", default="", help="file with lines to put above the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = os.path.realpath(args.rtl)
    try:
        points = read_points(args.merged)
    except (OSError, ValueError) as error:
        print(f"coverage: FAIL, {error}")
        return 1

    # line is covered when a line or branch point on it was hit
    lines = {}
    for fields, count in points:
        if not fields.get("page", "").startswith(("v_line", "v_branch")):
            continue
        name = os.path.realpath(fields["f"])
        if not name.startswith(rtl + os.sep):
            continue
        if any(fragment in name for fragment in args.exclude):
            continue
        span = parse_lines(fields["S"]) if fields.get("S") else {int(fields["l"])}
        per_file = lines.setdefault(name, {})
        for line in span:
            per_file[line] = per_file.get(line, 0) + count

    # every RTL source, so a file missing from the build shows
    sources = []
    for folder, _, files in os.walk(rtl):
        for file in files:
            if file.endswith((".v", ".vh", ".sv")):
                sources.append(os.path.join(folder, file))

    rows = []
    total_lines = total_hit = 0
    for name in sorted(set(sources) | set(lines)):
        relative = "rtl/" + os.path.relpath(name, rtl)
        if any(fragment in name for fragment in args.exclude):
            continue
        per_file = lines.get(name)
        if not per_file:
            rows.append((relative, 0, 0, None))
            continue
        hit = sum(1 for count in per_file.values() if count > 0)
        rows.append((relative, len(per_file), hit, 100.0 * hit / len(per_file)))
        total_lines += len(per_file)
        total_hit += hit

    if total_lines == 0:
        print("coverage: FAIL, no coverage point lies in the RTL")
        return 1
    total = 100.0 * total_hit / total_lines

    text = []
    if args.header:
        with open(args.header) as handle:
            text.extend(line.rstrip("\n") for line in handle)
        text.append("")
    text.append(f"{'file':44s} {'lines':>6s} {'hit':>6s} {'percent':>8s}")
    for relative, count, hit, percent in rows:
        if percent is None:
            text.append(f"{relative:44s} {'-':>6s} {'-':>6s} {'-':>8s}  no coverage point in the build")
        else:
            text.append(f"{relative:44s} {count:6d} {hit:6d} {percent:8.1f}")
    text.append(f"{'total':44s} {total_lines:6d} {total_hit:6d} {total:8.1f}")
    verdict = "pass" if total >= args.threshold else "FAIL"
    text.append(f"line coverage {total:.1f} percent against the required {args.threshold:.0f} percent: {verdict}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if total >= args.threshold else 1


if __name__ == "__main__":
    sys.exit(main())
