#!/usr/bin/env python3
# Setup slack of every endpoint of a routed run
#
# usage: scripts/slack_report.py RUN_DIR [--clock NAME] [--top N] [--near NS] [--path N]
#
# RUN_DIR holds the routed netlist (routed.json) and the delays (routed.sdf)
# that scripts/pnr.sh writes. nextpnr reports only the worst path of each
# clock, so this walks every same-clock path from the SDF and lists each
# failing endpoint with its worst path, grouped by the units at its ends.
# With --near NS, endpoints with less than NS of slack are listed the same
# way, and --path N prints the cells and nets of the N worst paths.
# Exit status 1 means failing endpoints, 2 that the report could not be made.

import argparse
import collections
import json
import os
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+')
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLKI", "ECLK", "SCLK", "PCLK"}


def fail(message):
    print(f"slack_report: {message}", file=sys.stderr)
    sys.exit(2)


# Parse the SDF into a tree of lists
def parse_sdf(path):
    with open(path) as handle:
        text = handle.read()
    stack, top = [], None
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if not stack:
                fail(f"{path}: unbalanced parenthesis")
            done = stack.pop()
            if stack:
                stack[-1].append(done)
            else:
                top = done
        else:
            if not stack:
                fail(f"{path}: text outside the DELAYFILE: {token[:40]}")
            stack[-1].append(token)
    if stack or top is None or top[0] != "DELAYFILE":
        fail(f"{path}: not a complete DELAYFILE")
    return top


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def worst(triple):
    # (min:typ:max) in ps, the max in ns
    if not isinstance(triple, list) or len(triple) != 1:
        fail(f"unexpected delay value {triple}")
    values = triple[0].split(":")
    return float(values[-1] or 0) / 1000.0


def pin(text):
    inst, _, port = unescape(text).rpartition("/")
    if not inst and not port:
        fail(f"unexpected pin {text}")
    return inst, port


# Read the arcs and checks of the SDF
def read_arcs(sdf):
    cell_arcs = collections.defaultdict(list)   # inst -> [(in, out, delay)]
    checks = collections.defaultdict(list)      # inst -> [(data, clock, setup)]
    wires = []                                   # (src, dst, delay)
    types = {}
    for cell in sdf:
        if not isinstance(cell, list) or cell[0] != "CELL":
            continue
        ctype = inst = None
        for item in cell[1:]:
            if item[0] == "CELLTYPE":
                ctype = item[1].strip('"')
            elif item[0] == "INSTANCE":
                inst = unescape(item[1]) if len(item) > 1 else ""
            elif item[0] == "DELAY":
                for absolute in item[1:]:
                    for arc in absolute[1:]:
                        if arc[0] == "IOPATH":
                            cell_arcs[inst].append((arc[1], arc[2], worst(arc[3])))
                        elif arc[0] == "INTERCONNECT":
                            wires.append((pin(arc[1]), pin(arc[2]), worst(arc[3])))
                        else:
                            fail(f"unknown delay entry {arc[0]}")
            elif item[0] == "TIMINGCHECK":
                for check in item[1:]:
                    if check[0] not in ("SETUPHOLD", "SETUP"):
                        continue
                    data = check[1][1] if isinstance(check[1], list) else check[1]
                    clock = check[2][1] if isinstance(check[2], list) else check[2]
                    checks[inst].append((data, clock, worst(check[3])))
            else:
                fail(f"unknown cell entry {item[0]}")
        types[inst] = ctype
    return types, cell_arcs, checks, wires


# Map each clocked cell to the name of its clock net
def read_clocks(path):
    with open(path) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    bit_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                current = bit_name.get(bit)
                if current is None or (current.startswith("$") and not name.startswith("$")):
                    bit_name[bit] = name
    clocks, inverted, pin_nets = {}, set(), {}
    for inst, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if bits and isinstance(bits[0], int):
                pin_nets[(inst, port)] = bit_name.get(bits[0], str(bits[0]))
        for port, bits in cell["connections"].items():
            if port in CLOCK_PORTS and bits and isinstance(bits[0], int):
                clocks[(inst, port)] = bit_name.get(bits[0], str(bits[0]))
        if cell["parameters"].get("CLKMUX") == "INV":
            inverted.add(inst)
    return clocks, inverted, pin_nets


def unit(name):
    parts = name.split(".")
    if parts[0] == "core" and len(parts) > 2:
        return ".".join(parts[:3]) if parts[1] == "buffer" else ".".join(parts[:2])
    return parts[0].split("_TRELLIS")[0].split("$")[0]


# List endpoints grouped by the units at the ends of their worst paths
def report_group(title, selected, previous, top):
    groups = collections.defaultdict(lambda: [0, 0.0, None])
    paths = []
    for slack, node in selected:
        trace = [node]
        while previous.get(trace[-1]) is not None:
            trace.append(previous[trace[-1]])
        start = trace[-1]
        key = (unit(start[0]), unit(node[0]))
        group = groups[key]
        group[0] += 1
        if group[2] is None:
            group[1], group[2] = slack, (start, node)
        paths.append((slack, start, node, len(trace)))
    if not groups:
        return
    print(f"  {title}, from unit -> to unit: endpoints, worst slack")
    for key, (count, slack, _) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"    {key[0]} -> {key[1]}: {count}, {slack:.2f} ns")
    print(f"  {title}, worst {min(top, len(paths))} endpoints (slack, pins on path, start -> end)")
    shown = set()
    for slack, start, node, length in paths:
        label = (start[0].split("_TRELLIS")[0], node[0].split("_TRELLIS")[0])
        if label in shown:
            continue
        shown.add(label)
        print(f"    {slack:7.2f} {length:3d}  {start[0]}.{start[1]} -> {node[0]}.{node[1]}")
        if len(shown) >= top:
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--clock", action="append")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS for a clock not in report.json")
    parser.add_argument("--near", type=float, default=0.0, help="also list endpoints with less slack than NS")
    parser.add_argument("--path", type=int, default=0, help="print the cells and nets of the N worst paths")
    args = parser.parse_args()
    if args.near < 0 or args.path < 0:
        fail("--near and --path take a value of zero or more")

    sdf_path = os.path.join(args.run, "routed.sdf")
    json_path = os.path.join(args.run, "routed.json")
    report_path = os.path.join(args.run, "report.json")
    for path in (sdf_path, json_path, report_path):
        if not os.path.exists(path):
            fail(f"{path} missing")

    # clock periods from the targets nextpnr reports
    with open(report_path) as handle:
        report = json.load(handle)
    periods = {name: 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    reported = {name: entry["achieved"] for name, entry in report["fmax"].items()}
    for item in args.period:
        name, _, value = item.partition("=")
        periods[name] = float(value)

    types, cell_arcs, checks, wires = read_arcs(parse_sdf(sdf_path))
    clocks, inverted, pin_nets = read_clocks(json_path)
    print(f"slack_report: {len(types)} cells, {len(wires)} wires, {len(checks)} checked cells, "
          f"{len(clocks)} clock pins")
    if not wires or not checks or not clocks:
        fail("no wires, checks or clock pins read")

    # graph of pins: wires and combinational arcs
    fanout = collections.defaultdict(list)
    for src, dst, delay in wires:
        fanout[src].append((dst, delay))
    launch = collections.defaultdict(list)      # clock -> [(pin, arrival)]
    for inst, arcs in cell_arcs.items():
        for inp, out, delay in arcs:
            if inp in CLOCK_PORTS:
                clock = clocks.get((inst, inp))
                if clock is not None and inst not in inverted:
                    launch[clock].append(((inst, out), delay))
            else:
                fanout[(inst, inp)].append(((inst, out), delay))

    names = args.clock or sorted(periods)
    status = 0
    for clock in names:
        if clock not in periods:
            fail(f"no period for clock {clock}")
        if not launch.get(clock):
            fail(f"no register launches on clock {clock}")
        period = periods[clock]

        # longest arrival at every pin, by a worklist in order of arrival
        arrival, previous = {}, {}
        work = []
        for node, delay in launch[clock]:
            if delay > arrival.get(node, -1.0):
                arrival[node] = delay
                previous[node] = None
                work.append(node)
        order, seen = [], set()
        # depth-first topological order of the pins reachable from the launches
        stack = [(node, False) for node in work]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                order.append(node)
                continue
            if node in seen:
                continue
            seen.add(node)
            stack.append((node, True))
            for nxt, _ in fanout.get(node, ()):
                if nxt not in seen:
                    stack.append((nxt, False))
        for node in reversed(order):
            if node not in arrival:
                continue
            base = arrival[node]
            for nxt, delay in fanout.get(node, ()):
                if base + delay > arrival.get(nxt, -1.0):
                    arrival[nxt] = base + delay
                    previous[nxt] = node

        # slack at every checked data pin of a cell on the same clock
        endpoints = []
        for inst, entries in checks.items():
            for data, clock_port, setup in entries:
                if clocks.get((inst, clock_port)) != clock or inst in inverted:
                    continue
                node = (inst, data)
                if node in arrival:
                    endpoints.append((period - setup - arrival[node], node))
        if not endpoints:
            fail(f"no endpoint reached on clock {clock}")
        endpoints.sort()
        worst_slack = endpoints[0][0]
        achieved = 1000.0 / (period - worst_slack)
        print(f"\nclock {clock}: period {period:.2f} ns, {len(endpoints)} endpoints, worst slack "
              f"{worst_slack:.2f} ns ({achieved:.2f} MHz; nextpnr reports {reported.get(clock, 0):.2f} MHz)")
        failing = [item for item in endpoints if item[0] < 0]
        print(f"  failing endpoints: {len(failing)}")
        if failing:
            status = 1

        # group the failing and near-critical endpoints by the units at their ends
        listed = [("failing", failing)]
        if args.near > 0:
            near = [item for item in endpoints if item[0] < args.near]
            print(f"  endpoints within {args.near:.2f} ns: {len(near)}")
            listed.append((f"within {args.near:.2f} ns", near))
        for title, selected in listed:
            report_group(title, selected, previous, args.top)

        # cells and nets of the worst paths
        for slack, node in endpoints[:args.path]:
            trace = [node]
            while previous.get(trace[-1]) is not None:
                trace.append(previous[trace[-1]])
            print(f"  path to {node[0]}.{node[1]}, slack {slack:.2f} ns, {len(trace)} pins")
            for inst, port in reversed(trace):
                print(f"    {arrival[(inst, port)]:6.2f}  {types.get(inst, '?'):12s} {inst}.{port}"
                      f"  ({pin_nets.get((inst, port), '?')})")
    return status


if __name__ == "__main__":
    sys.exit(main())
