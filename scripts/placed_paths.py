#!/usr/bin/env python3
"""Path estimate of one clock after placement

nextpnr prints a critical path only after routing, and the full design does
not route. This walks the placed netlist written by placed_netlist_dump.py,
adds nextpnr's predicted net delays to fixed cell delays, and lists the worst
endpoint of each pair of start and end units with its path. The cell delays
are typical speed-8 figures read off nextpnr's routed reports of this design,
so the totals sit about a nanosecond above nextpnr's own placement estimate
and serve to rank paths, not to sign them off.

usage: placed_paths.py DUMP [CLOCK_NET] [PATHS]
"""
import pickle
import re
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
dump = pickle.load(open(sys.argv[1], "rb"))
clock = sys.argv[2] if len(sys.argv) > 2 else "$glbnet$core_clk"
shown_max = int(sys.argv[3]) if len(sys.argv) > 3 else 12

# LUT input to output by pin, carry in, wide-function multiplexer
THROUGH = {"A": 0.45, "B": 0.42, "C": 0.28, "D": 0.18, "M": 0.25, "FCI": 0.06, "FXA": 0.2, "FXB": 0.2}
CLOCK_TO_Q = {"TRELLIS_FF": 0.45, "DP16KD": 4.26}
SETUP = {"DP16KD": 0.2}

# index the cells
kind, inputs, clock_of = {}, {}, {}
for name, (cell_type, _bel, ports) in dump["cells"].items():
    kind[name] = cell_type
    inputs[name] = {pin: net for pin, net, direction in ports if net and not direction.endswith("PORT_OUT")}
    clock_of[name] = next((inputs[name][pin] for pin in ("CLK", "CLKA", "CLKB", "WCK") if pin in inputs[name]), None)
driver = {name: net_driver for name, (net_driver, _users) in dump["nets"].items()}
wire = {}
for name, (_driver, users) in dump["nets"].items():
    for cell, pin, delay in users:
        wire[(name, cell, pin)] = delay or 0.0
print(f"placed_paths: {len(kind)} cells, {len(driver)} nets, clock {clock}")


def start_time(cell):
    if clock_of[cell] != clock or kind[cell] == "TRELLIS_RAMW":
        return None
    return CLOCK_TO_Q.get(kind[cell], 0.5)


# arrival time of every net driven from the clock, without recursion
arrival, previous = {}, {}


def arrive(net):
    stack, open_nets = [net], set()
    while stack:
        current = stack[-1]
        if current in arrival:
            stack.pop()
            continue
        source = driver.get(current)
        if source is None or kind[source[0]] != "TRELLIS_COMB":
            arrival[current] = start_time(source[0]) if source else None
            previous[current] = None
            stack.pop()
            continue
        cell = source[0]
        pins = [pin for pin in inputs[cell] if pin in THROUGH]
        waiting = [inputs[cell][pin] for pin in pins if inputs[cell][pin] not in arrival and inputs[cell][pin] not in open_nets]
        if waiting and current not in open_nets:
            open_nets.add(current)
            stack.extend(waiting)
            continue
        best, best_from = None, None
        for pin in pins:
            upstream = arrival.get(inputs[cell][pin])
            if upstream is None:
                continue
            total = upstream + wire.get((inputs[cell][pin], cell, pin), 0.0) + THROUGH[pin]
            if best is None or total > best:
                best, best_from = total, inputs[cell][pin]
        arrival[current], previous[current] = best, best_from
        stack.pop()
    return arrival[net]


# endpoints of the clock
ends = []
for cell, cell_type in kind.items():
    if clock_of[cell] != clock:
        continue
    if cell_type == "TRELLIS_FF":
        pins = [pin for pin in inputs[cell] if pin in ("DI", "M", "CE", "LSR")]
    elif cell_type == "TRELLIS_COMB":
        pins = [pin for pin in inputs[cell] if pin not in THROUGH and pin != "WCK"]
    else:
        pins = [pin for pin in inputs[cell] if not pin.startswith("CLK") and pin != "WCK"]
    for pin in pins:
        at = arrive(inputs[cell][pin])
        if at is not None:
            ends.append((at + wire.get((inputs[cell][pin], cell, pin), 0.0) + SETUP.get(cell_type, 0.1), cell, pin, inputs[cell][pin]))
if not ends:
    sys.exit(f"placed_paths: no endpoint of clock {clock}")
ends.sort(reverse=True)
print(f"placed_paths: {len(ends)} endpoints, worst {ends[0][0]:.2f} ns ({1000 / ends[0][0]:.2f} MHz)")


def unit(name):
    return re.sub(r"\[\d+\]", "[]", ".".join(name.split(".")[:3])).split("_")[0]


# the worst endpoint of each pair of start and end units
seen = set()
for total, cell, pin, net in ends:
    path = [net]
    while previous.get(path[-1]):
        path.append(previous[path[-1]])
    path.reverse()
    pair = (unit(driver[path[0]][0]), unit(cell))
    if pair in seen:
        continue
    seen.add(pair)
    print(f"\n{total:.2f} ns  {pair[0]} -> {pair[1]}, end {cell}.{pin}")
    for step in path:
        print(f"  {arrival[step]:6.2f}  {step[:110]}")
    if len(seen) >= shown_max:
        break
