#!/usr/bin/env python3
# Planted-bug check
#
# usage: scripts/mutants.py draw N [--seed S] [--population P]
#        scripts/mutants.py add FILE ANCHOR OPERATOR --check CHECK
#        scripts/mutants.py again ID... --check CHECK
#        scripts/mutants.py run [--group all|source|netlist] [--jobs N] [ID...]
#
# The table tests/cases/mutants.tsv lists every planted bug that has been drawn,
# or added by hand for a fault that a test was written to catch.
# A row is located again by its anchor text, so the fault follows a line that
# moves. Each run copies the tree, plants one bug and runs the row's check,
# which must fail; the same check must pass on the unmodified tree. A row whose
# check was seen to pass on its bug keeps its place with the status "missed",
# and one whose bug changes nothing the design does with "equivalent"; run
# lists both and runs neither. A missed bug can be planted again for another
# check under a new row, so its missed row stays as it was.

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

TABLE = "tests/cases/mutants.tsv"
HEADER = ["id", "file", "anchor", "operator", "check", "status"]

# operators, each a pattern and its replacement on one line
OPERATORS = {
    "negate_condition": (r"\bif \((.+)\)\s*(begin)?\s*$", r"if (!(\1)) \2"),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "add_to_sub": (r"(\w) \+ (\w)", r"\1 - \2"),
    "invert_bit": (r"<= 1'b1;", "<= 1'b0;"),
    "clear_bit": (r"<= 1'b0;", "<= 1'b1;"),
    "drop_assignment": (r"^(\s*)\w+(\[[^\]]*\])?\s*<=\s*[^;]+;\s*$", r"\1;"),
    "swap_site": (r'SITE "([A-Z]+)(\d+)"', None),
    "change_io_type": (r"IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33"),
    "slow_clock": (r"FREQUENCY (PORT|NET) \"(\w+)\" (\d+) MHZ", None),
}

RTL_OPERATORS = ["negate_condition", "and_to_or", "or_to_and", "eq_to_ne", "ne_to_eq", "add_to_sub",
                 "invert_bit", "clear_bit", "drop_assignment"]
LPF_OPERATORS = ["swap_site", "change_io_type"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "id":
                continue
            if len(fields) != len(HEADER):
                sys.exit(f"mutants: malformed row: {line.strip()}")
            rows.append(dict(zip(HEADER, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted bugs, drawn or added by scripts/mutants.py. Rows are only ever added.\n")
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row[key] for key in HEADER) + "\n")


def applies(operator, line):
    pattern = OPERATORS[operator][0]
    return re.search(pattern, line) is not None


def mutate_line(operator, line, lines):
    pattern, replacement = OPERATORS[operator]
    if operator == "swap_site":
        # move the port onto the pin of the first other LOCATE line
        for other in lines:
            found = re.search(r'SITE "([A-Z]+\d+)"', other)
            if found and found.group(0) not in line:
                return re.sub(r'SITE "[A-Z]+\d+"', found.group(0), line)
        return None
    if operator == "slow_clock":
        return re.sub(pattern, lambda m: f'FREQUENCY {m.group(1)} "{m.group(2)}" {int(m.group(3)) // 10} MHZ', line)
    return re.sub(pattern, replacement, line, count=1)


def draw(count, seed, population):
    # Seed with the number of rows as well. With the seed alone, each draw of
    # one row took the same place in a list one shorter, so successive draws
    # landed on neighbouring lines.
    rows = read_table()
    rng = random.Random(f"{seed}:{len(rows)}")
    candidates = []
    for path, check in population:
        with open(path) as handle:
            lines = handle.read().splitlines()
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        for line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            if sum(1 for other in lines if other.strip() == stripped) != 1:
                continue
            for operator in operators:
                if applies(operator, line):
                    candidates.append((path, stripped, operator, check))
    taken = {(row["file"], row["anchor"], row["operator"]) for row in rows}
    candidates = [c for c in candidates if (c[0], c[1], c[2]) not in taken]
    if len(candidates) < count:
        sys.exit("mutants: not enough candidate lines")
    start = len(rows)
    for index, (path, anchor, operator, check) in enumerate(rng.sample(candidates, count)):
        rows.append({"id": f"M{start + index + 1:02d}", "file": path, "anchor": anchor, "operator": operator,
                     "check": check, "status": "active"})
        print(f"mutants: drew M{start + index + 1:02d} {operator} in {path}: {anchor}")
    write_table(rows)


def add(path, anchor, operator, check):
    if operator not in OPERATORS:
        sys.exit(f"mutants: unknown operator {operator}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [line for line in lines if line.strip() == anchor]
    if len(matches) != 1:
        sys.exit(f"mutants: anchor found {len(matches)} times in {path}")
    new = mutate_line(operator, matches[0], lines)
    if new is None or new == matches[0]:
        sys.exit(f"mutants: operator {operator} does not change its line")
    rows = read_table()
    row = {"id": f"M{len(rows) + 1:02d}", "file": path, "anchor": anchor, "operator": operator,
           "check": check, "status": "active"}
    rows.append(row)
    write_table(rows)
    print(f"mutants: added {row['id']} {operator} in {path}: {new.strip()}")


def again(ids, check):
    rows = read_table()
    by_id = {row["id"]: row for row in rows}
    unknown = [name for name in ids if name not in by_id]
    if unknown:
        sys.exit(f"mutants: no row {' '.join(unknown)} in {TABLE}")
    for name in ids:
        row = dict(by_id[name], id=f"M{len(rows) + 1:02d}", check=check, status="active")
        rows.append(row)
        print(f"mutants: {row['id']} plants the bug of {name} for '{check}'")
    write_table(rows)


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        raise ValueError(f"anchor found {len(matches)} times in {row['file']}; update the anchor")
    index = matches[0]
    new = mutate_line(row["operator"], lines[index], lines)
    if new is None or new == lines[index]:
        raise ValueError(f"operator {row['operator']} does not change its line")
    lines[index] = new
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return lines[index].strip()


class Check:
    """One check running on its own copy of the tree."""

    def __init__(self, name, check, tree, log):
        self.name, self.check, self.tree, self.log = name, check, tree, log
        self.process = None
        self.status = None
        self.stopped = False

    def start(self):
        # MUTANT_ROOT lets a check use results of the unmodified tree, such as its synthesis
        env = dict(os.environ, MUTANT_ROOT=os.getcwd())
        self.handle = open(self.log, "w")
        self.process = subprocess.Popen(["bash", "-c", self.check], cwd=self.tree, stdout=self.handle,
                                        stderr=subprocess.STDOUT, env=env, start_new_session=True)
        self.began = time.time()

    def running(self):
        return self.process is not None and self.status is None and not self.stopped

    def poll(self):
        if self.running() and self.process.poll() is not None:
            self.status = self.process.returncode
            self.seconds = time.time() - self.began
            self.handle.close()
        return self.status is not None

    def stop(self, reason):
        try:
            os.killpg(self.process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        self.process.wait()
        self.handle.write(f"mutants: check stopped {reason}\n")
        self.handle.close()
        self.stopped = True
        self.seconds = time.time() - self.began


class Record(Check):
    """The clean run of a check, made by another stage that writes a record
    file of its exit status and seconds when it ends."""

    def __init__(self, name, check, path):
        super().__init__(name, check, None, path)

    def start(self):
        self.began = time.time()
        self.process = True

    def poll(self):
        if self.running() and os.path.exists(self.log):
            with open(self.log) as handle:
                fields = handle.read().split()
            if len(fields) < 2 or not all(field.isdigit() for field in fields[:2]):
                self.status = 1
                print(f"mutants: unreadable record {self.log}: {' '.join(fields) or 'empty'}")
            else:
                self.status = int(fields[0])
            self.seconds = float(fields[1]) if self.status == 0 else time.time() - self.began
        return self.status is not None

    def stop(self, reason):
        print(f"mutants: stopped waiting for {self.log} {reason}")
        self.stopped = True
        self.seconds = time.time() - self.began


def copy_tree(dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True,
                           check=True).stdout.split()
    for name in files:
        if not os.path.isfile(name):
            continue
        target = os.path.join(dest, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    os.makedirs(os.path.join(dest, "build"), exist_ok=True)


# A check that reads $MUTANT_ROOT is in the netlist group, which make starts after synthesis
def uses_results(row):
    return "MUTANT_ROOT" in row["check"]


def run(ids, group, jobs, records):
    table = read_table()
    for row in table:
        if row["status"] not in ("active", "missed", "equivalent"):
            sys.exit(f"mutants: {row['id']} has the unknown status {row['status']}")
        if row["status"] != "active" and (not ids or row["id"] in ids):
            print(f"mutants: {row['id']} is listed as {row['status']} and not run")
    rows = [row for row in table if row["status"] == "active"]
    if len(rows) < 3:
        sys.exit("mutants: fewer than three active planted bugs")
    if not any(row["file"].endswith(".lpf") for row in rows):
        sys.exit("mutants: no planted bug in the constraints")

    # IDs pick rows of the table, and one that is not there fails
    unknown = [name for name in ids if name not in {row["id"] for row in table}]
    if unknown:
        sys.exit(f"mutants: no row {' '.join(unknown)} in {TABLE}")
    rows = [row for row in rows if not ids or row["id"] in ids]
    if not rows:
        sys.exit("mutants: no active planted bug among " + " ".join(ids))
    if group != "all":
        rows = [row for row in rows if uses_results(row) == (group == "netlist")]
        print(f"mutants: group {group}: {' '.join(row['id'] for row in rows) or 'none'}")
        if not rows:
            return
    work = os.path.abspath("build/mutants")
    os.makedirs(work, exist_ok=True)

    # Every check must pass on the clean tree. A planted bug runs at the same
    # time as that clean run and gets three times the clean run's time, at
    # least 60 s; a check stopped at that limit has failed.
    checks = sorted({row["check"] for row in rows})
    cleans = {}
    for index, check in enumerate(checks):
        tree = os.path.join(work, f"clean-{group}-{index + 1}")
        log = os.path.join(work, "clean-" + re.sub(r"\W+", "_", check)[:60] + ".log")
        cleans[check] = Check(f"clean run of '{check}'", check, tree, log)

    # a row named in a record takes the clean run of its check from that record
    for name, path in records.items():
        row = next((row for row in rows if row["id"] == name), None)
        if row is None:
            if name not in {row["id"] for row in table}:
                sys.exit(f"mutants: no row {name} for the record {path}")
            continue
        cleans[row["check"]] = Record(f"clean run of '{row['check']}' from {path}", row["check"], path)
        print(f"mutants: {name} takes the clean run of its check from {path}")
    planted = {row["id"]: Check(row["id"], row["check"], os.path.join(work, row["id"]),
                                os.path.join(work, row["id"] + ".log")) for row in rows}

    # a bug that cannot be planted fails, and the others still run
    caught = missed = 0
    for row in list(rows):
        copy_tree(planted[row["id"]].tree)
        try:
            changed = plant(row, planted[row["id"]].tree)
        except ValueError as error:
            missed += 1
            print(f"mutants: {row['id']} FAILED, {error}")
            shutil.rmtree(planted.pop(row["id"]).tree)
            rows.remove(row)
            continue
        print(f"mutants: {row['id']} {row['operator']} in {row['file']}: {changed}")
    for check in list(cleans):
        if not any(row["check"] == check for row in rows):
            del cleans[check]
    for clean in cleans.values():
        if clean.tree:
            copy_tree(clean.tree)
    queue = list(cleans.values()) + list(planted.values())

    # stop every check when this script is stopped
    def stop_all(signum, frame):
        for task in queue:
            if task.running():
                task.stop(f"by signal {signum}")
        sys.exit(f"mutants: stopped by signal {signum}")
    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)

    limits = {}
    pending = list(queue)
    while any(task.running() for task in queue) or pending:
        while pending and (jobs == 0 or sum(task.running() for task in queue) < jobs):
            task = pending.pop(0)
            print(f"mutants: starting {task.name}")
            task.start()
        time.sleep(1)

        # clean runs set the limits
        for check, clean in cleans.items():
            if clean.running() and time.time() - clean.began > 3600:
                clean.stop("at its time limit of 3600 s")
            if clean.stopped or (clean.poll() and clean.status != 0):
                for task in queue:
                    if task.running():
                        task.stop("because a clean run failed")
                sys.exit(f"mutants: '{check}' fails on the clean tree, see {clean.log}")
            if clean.status == 0 and check not in limits:
                limits[check] = max(60.0, 3 * clean.seconds)
                print(f"mutants: clean run of '{check}' passed in {clean.seconds:.0f} s, "
                      f"limit {limits[check]:.0f} s")
                if clean.tree:
                    shutil.rmtree(clean.tree)

        # planted bugs end, or stop at their limit
        for row in rows:
            task = planted[row["id"]]
            if not task.running():
                continue
            if not task.poll():
                limit = limits.get(row["check"])
                if limit is None or time.time() - task.began <= limit:
                    continue
                task.stop(f"at its time limit of {limit:.0f} s")
            if task.status != 0:
                caught += 1
                how = f"exit {task.status}" if task.status is not None else "stopped at its time limit"
                print(f"mutants: {row['id']} caught by '{row['check']}' ({how}, {task.seconds:.0f} s)")
            else:
                missed += 1
                print(f"mutants: {row['id']} MISSED by '{row['check']}', see {task.log}")
            shutil.rmtree(task.tree)
    print(f"mutants: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--seed", type=int, default=1)
    draw_parser.add_argument("--population", action="append", required=True,
                             help="FILE=CHECK, a file to draw from and the check that must catch its bugs")
    add_parser = sub.add_parser("add", help="add a row for one given fault")
    add_parser.add_argument("file")
    add_parser.add_argument("anchor", help="the whole line to change, without its indent")
    add_parser.add_argument("operator", choices=sorted(OPERATORS))
    add_parser.add_argument("--check", required=True)
    again_parser = sub.add_parser("again", help="add rows that plant the bugs of earlier rows for another check")
    again_parser.add_argument("ids", nargs="+")
    again_parser.add_argument("--check", required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--group", choices=["all", "source", "netlist"], default="all",
                            help="only the bugs whose check does not read (source) or reads (netlist) "
                                 "results of the unmodified tree")
    run_parser.add_argument("--jobs", type=int, default=0, help="checks side by side, 0 for all at once")
    run_parser.add_argument("--clean-record", action="append", default=[], metavar="ID=FILE",
                            help="take the clean run of row ID's check from FILE, written as "
                                 "'STATUS SECONDS' by a stage that runs that check on this tree")
    args = parser.parse_args()
    if args.command == "draw":
        population = [tuple(item.split("=", 1)) for item in args.population]
        draw(args.count, args.seed, population)
    elif args.command == "add":
        add(args.file, args.anchor, args.operator, args.check)
    elif args.command == "again":
        again(args.ids, args.check)
    else:
        records = dict(item.split("=", 1) for item in args.clean_record)
        run(args.ids, args.group, args.jobs, records)


if __name__ == "__main__":
    main()
