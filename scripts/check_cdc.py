#!/usr/bin/env python3
# Clock crossing check against doc/clock_crossings.rst
#
# --self-test plants one fault at a time in copies of the crossing list and
# of the routed log (a missing row, a wrong count, a delay over its bound, no
# delays, no routing, a tight stage limit for data and reset synchronizers)
# and fails unless the check reports each. --netlist-only checks the netlist
# against the list without a routed run, and its self-test plants the two
# faults of the list.

import argparse
import json
import os
import re
import sys
import tempfile
from collections import defaultdict

# nominal clock periods in ns, by netlist clock name, from the specification's clock table
PERIOD_NS = {
    "core_clk": 1000.0 / 55, "flash_clk": 20.0, "flash_clk_capture": 20.0,
    "sdram_clk_int": 10.0, "sdram_clk_shift": 10.0, "rx_sclk": 8.0, "tx_sclk": 8.0,
    "usb_clk": 1000.0 / 60, "rx_eclk": 4.0, "tx_eclk": 4.0,
}

# names the document uses for netlist clocks
DOC_NAME = {
    "sdram_clk_int": "sdram_clk", "sdram_clk_shift": "sdram_pin_clk",
    "flash_clk_capture": "flash_capture_clk",
}

# register names a crossing may end in, by synchronizer type (after the instance path)
ENDPOINTS = {
    "two-flop": r"\.chain",
    "reset": r"(\.hold)?",
    "gray": r"(\.sync)?\.chain",
    "handshake": r"\.chain",
    "fifo": r"\.(sync_rptr|sync_wptr)\.chain",
    "ram": r"",
    "phase": r"",
    "register": r"",
}

COMBINATIONAL = {"LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C", "DELAYF", "INV", "MULT18X18D", "ALU54B"}


def fail(message):
    print(f"check_cdc: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        self.module = modules[tops[0] if tops else "pocono_top"]
        self.cells = self.module["cells"]

        # readable name of each bit, top-level names first
        self.names = {}
        self.all_names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if "$" not in label:
                    self.all_names[bit].append(label)
                rank = (net.get("hide_name", 0), "." in name, len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)
        self.inputs = set()
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    def name(self, bit):
        return self.names[bit][1] if bit in self.names else f"net{bit}"

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits else None

    def clock_of(self, bit):
        """Name a clock net after its readable name."""
        if not isinstance(bit, int):
            return None
        return self.name(bit)


def scalar_ports(cell, prefix):
    return [port for port in cell["connections"] if re.fullmatch(prefix + r"\d+", port)]


def sequential_pins(netlist, cell_name):
    """Yield (input port, clock name, kind) for every clocked input of a cell."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    params = cell.get("parameters", {})
    if kind == "TRELLIS_FF":
        clock = netlist.clock_of(netlist.bit(cell_name, "CLK"))
        asynchronous = str(params.get("SRMODE", "")).startswith("ASYNC")
        for port in ("DI", "CE", "M"):
            if port in cell["connections"]:
                yield port, clock, "data"
        if "LSR" in cell["connections"]:
            yield "LSR", clock, "reset" if asynchronous else "data"
    elif kind == "DP16KD":
        clock_a = netlist.clock_of(netlist.bit(cell_name, "CLKA"))
        clock_b = netlist.clock_of(netlist.bit(cell_name, "CLKB"))
        wide_write = parameter_int(params.get("DATA_WIDTH_A", 18)) == 36
        for port in cell["connections"]:
            if re.fullmatch(r"(DIA|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", port):
                yield port, clock_a, "data"
            elif re.fullmatch(r"DIB\d+", port):
                yield port, clock_a if wide_write else clock_b, "data"
            elif re.fullmatch(r"(ADB|CSB)\d+|CEB|OCEB|WEB|RSTB", port):
                yield port, clock_b, "data"
    elif kind == "TRELLIS_DPR16X4":
        clock = netlist.clock_of(netlist.bit(cell_name, "WCK"))
        for port in ("DI", "WAD", "WRE"):
            yield port, clock, "data"
    elif kind in ("ODDRX1F", "ODDRX2F", "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "IFS1P3DX", "IFS1P3BX"):
        clock = netlist.clock_of(netlist.bit(cell_name, "SCLK"))
        for port in cell["connections"]:
            if port in ("SCLK", "ECLK"):
                continue
            if cell.get("port_directions", {}).get(port) == "input":
                yield port, clock, "reset" if port in ("RST", "PD", "CD") else "data"


def parameter_int(value):
    if isinstance(value, int):
        return value
    text = str(value)
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def output_clock(netlist, cell_name, port):
    """Clock that launches a sequential output, or None for combinational outputs."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    params = cell.get("parameters", {})
    if kind == "TRELLIS_FF":
        return netlist.clock_of(netlist.bit(cell_name, "CLK"))
    if kind == "DP16KD":
        if port.startswith("DOA") and parameter_int(params.get("DATA_WIDTH_B", 18)) != 36:
            return netlist.clock_of(netlist.bit(cell_name, "CLKA"))
        return netlist.clock_of(netlist.bit(cell_name, "CLKB"))
    if kind in ("IDDRX2F", "IDDRX1F"):
        return netlist.clock_of(netlist.bit(cell_name, "SCLK"))
    if kind in ("OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "IFS1P3DX", "IFS1P3BX", "ODDRX1F", "ODDRX2F"):
        return netlist.clock_of(netlist.bit(cell_name, "SCLK"))
    return None


def clock_edge(netlist, cell_name):
    """Active edge of a register's clock."""
    params = netlist.cells[cell_name].get("parameters", {})
    return "negedge" if str(params.get("CLKMUX", "")).strip() == "INV" else "posedge"


class Cones:
    """Launch points behind each bit: (clock, RAM cell or None) tokens with an example source,
    and the clock edges that launch them."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.edge_memo = {}

    def edges(self, bit):
        """Launch edges by clock behind a bit, after sources() has visited it."""
        return self.edge_memo.get(bit, {})

    def sources(self, bit):
        if not isinstance(bit, int):
            return {}
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        result = {}
        edges = defaultdict(set)

        def take(in_bit):
            for key, value in self.sources(in_bit).items():
                result.setdefault(key, value)
            for clock, found in self.edges(in_bit).items():
                edges[clock] |= found

        netlist = self.netlist
        if bit in netlist.inputs and bit not in netlist.driver:
            result[("pin", None)] = netlist.name(bit)
        elif bit in netlist.driver:
            cell_name, port, _ = netlist.driver[bit]
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            clock = output_clock(netlist, cell_name, port)
            if kind == "TRELLIS_IO":
                result[("pin", None)] = cell_name
            elif kind == "EHXPLLL":
                result[("async", None)] = f"{cell_name}.{port}"
            elif clock is not None:
                result[(clock, None)] = netlist.name(bit)
                edges[clock].add(clock_edge(netlist, cell_name))
            elif kind == "TRELLIS_DPR16X4":
                write_clock = netlist.clock_of(netlist.bit(cell_name, "WCK"))
                result[(write_clock, cell_name)] = cell_name
                edges[write_clock].add("posedge")
                for rad in cell["connections"].get("RAD", []):
                    take(rad)
            elif kind in COMBINATIONAL or kind.startswith("$"):
                directions = cell.get("port_directions", {})
                for in_port, bits in cell["connections"].items():
                    if directions.get(in_port) != "input":
                        continue
                    for in_bit in bits:
                        take(in_bit)
            elif kind in ("VHI", "VLO"):
                pass
            else:
                result[("unknown", None)] = f"{cell_name} ({kind})"
        self.memo[bit] = result
        self.edge_memo[bit] = dict(edges)
        return result


def first_stage_sources(netlist, bit, limit=64):
    """Registers and pins in the combinational cone of one bit, and whether logic is in it."""
    found, logic, stack, seen = set(), False, [bit], set()
    while stack and len(seen) < limit:
        current = stack.pop()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        if current not in netlist.driver:
            found.add(netlist.name(current))
            continue
        cell_name, port, _ = netlist.driver[current]
        cell = netlist.cells[cell_name]
        if output_clock(netlist, cell_name, port) is not None or cell["type"] in ("TRELLIS_IO", "EHXPLLL"):
            found.add(netlist.name(current))
            continue
        if cell["type"] in ("VHI", "VLO"):
            continue
        logic = True
        directions = cell.get("port_directions", {})
        for in_port, bits in cell["connections"].items():
            if directions.get(in_port) == "input":
                stack.extend(bits)
    return found, logic


# ---------------------------------------------------------------------------
# crossing list from the document

TYPE_WORDS = [("fifo", "fifo"), ("reset", "reset"), ("handshake", "handshake"), ("gray", "gray"),
              ("two-flop", "two-flop"), ("dual-clock", "ram"), ("phase", "phase"),
              ("quasi-static", "register"), ("asynchronous set", "register")]


def read_document(path):
    """Rows of the crossing table: instance patterns, count, from, to, type."""
    if not os.path.exists(path):
        fail(f"{path} missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\.\. list-table:: Clock crossings\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not match:
        fail(f"{path} has no 'Clock crossings' list-table")
    rows, row = [], None
    for line in match.group(1).splitlines():
        item = re.match(r"\s*(\*)? +- (.*)$", line)
        if not item:
            continue
        if item.group(1):
            row = []
            rows.append(row)
        if row is not None:
            row.append(item.group(2).strip())
    header, entries = rows[0], rows[1:]
    wanted = ["Instance", "Count", "From", "To", "Type"]
    if header[:5] != wanted:
        fail(f"{path}: the crossing table must start with the columns {', '.join(wanted)}")
    crossings = []
    for entry in entries:
        names = re.findall(r"``([^`]+)``", entry[0])
        kind = next((value for word, value in TYPE_WORDS if word in entry[4].lower()), None)
        if not names or not entry[1].isdigit() or kind is None:
            fail(f"{path}: unparsed crossing row {entry[:5]}")
        patterns = [re.escape(name).replace(r"\[\*\]", r"\[\d+\]") for name in names]
        crossings.append({
            "instance": names[0], "patterns": patterns, "count": int(entry[1]),
            "from": entry[2].strip("`"), "to": entry[3].strip("`"), "type": kind,
            "matches": set(),
        })
    return crossings


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


def clocks_fit(row, source_clock, dest_clock):
    source = DOC_NAME.get(source_clock, source_clock)
    dest = DOC_NAME.get(dest_clock, dest_clock)
    if row["type"] == "reset":
        return row["to"] in ("any", dest)
    if row["type"] == "fifo" and (row["to"], row["from"]) == (source, dest):
        return True
    return (row["from"], row["to"]) == (source, dest)


def matching_row(rows, names, source_clock, dest_clock, ram=None):
    """Row and instance that account for a crossing into a register of these names."""
    for row in rows:
        if not clocks_fit(row, source_clock, dest_clock):
            continue
        for pattern in row["patterns"]:
            if ram is not None:
                match = re.match("(" + pattern + r")(\.|$)", ram)
                if match and row["type"] in ("fifo", "ram"):
                    return row, match.group(1)
                continue
            for name in names:
                match = re.fullmatch("(" + pattern + ")(" + ENDPOINTS[row["type"]] + ")", strip_index(name))
                if match:
                    return row, match.group(1)
    return None, None


def qualifying_row(rows, netlist, cell_name, source_clock, dest_clock, limit=400):
    """Handshake row whose synchronized toggle enables the capture of data from another domain."""
    candidates = [row for row in rows if row["type"] == "handshake" and clocks_fit(row, source_clock, dest_clock)]
    if not candidates:
        return None, None
    cell = netlist.cells[cell_name]
    stack = [bit for port in ("DI", "CE", "M", "LSR") for bit in cell["connections"].get(port, [])]
    seen = set()
    while stack and len(seen) < limit:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        driver, port, _ = netlist.driver[bit]
        driver_cell = netlist.cells[driver]
        if output_clock(netlist, driver, port) is not None:
            if output_clock(netlist, driver, port) != dest_clock:
                continue
            for row in candidates:
                for pattern in row["patterns"]:
                    for name in netlist.all_names.get(bit, []):
                        match = re.fullmatch("(" + pattern + r")\.chain", strip_index(name))
                        if match:
                            return row, match.group(1)
            continue
        if driver_cell["type"] in COMBINATIONAL:
            directions = driver_cell.get("port_directions", {})
            for in_port, bits in driver_cell["connections"].items():
                if directions.get(in_port) == "input":
                    stack.extend(bits)
    return None, None


# ---------------------------------------------------------------------------
# routed figures

REPORTS = {}


def routed_pairs(run_dir):
    """Worst routed delay per clock pair and edge pair, from the nextpnr log, and whether it is routed."""
    pairs, problems = {}, []
    log_path = os.path.join(run_dir, "nextpnr.log")
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.exists(log_path):
        return pairs, False, None, [f"{log_path} missing"]
    with open(log_path) as handle:
        log = handle.read()
    routed_at = max(log.rfind("Router2 time"), log.rfind("Finished routing"), log.rfind("Routing complete"))
    if routed_at < 0:
        problems.append(f"{log_path} shows no completed routing")
    pattern = r"Max delay (posedge|negedge) (\S+)\s*-> (posedge|negedge) (\S+)\s*: ([0-9.]+) ns"
    for match in re.finditer(pattern, log[max(routed_at, 0):]):
        source, dest = clock_label(match.group(2)), clock_label(match.group(4))
        pairs[(source, match.group(1), dest, match.group(3))] = float(match.group(5))
    if not pairs:
        problems.append(f"{log_path} has no 'Max delay' lines between two clock edges")
    report = None
    if os.path.exists(report_path):
        # the self-test reads one report several times
        real_path = os.path.realpath(report_path)
        if real_path not in REPORTS:
            with open(real_path) as handle:
                REPORTS[real_path] = json.load(handle)
        report = REPORTS[real_path]
    else:
        problems.append(f"{report_path} missing")
    return pairs, routed_at >= 0, report, problems


def phase_window(phases, source, source_edge, dest, dest_edge):
    """Time from a launching edge to the next capturing edge of two clocks of one period and fixed phase."""
    if source not in phases or dest not in phases or PERIOD_NS[source] != PERIOD_NS[dest]:
        return None
    period = PERIOD_NS[source]
    launch = phases[source] + (period / 2 if source_edge == "negedge" else 0.0)
    capture = phases[dest] + (period / 2 if dest_edge == "negedge" else 0.0)
    window = (capture - launch) % period
    return window if window > 1e-6 else period


def clock_label(text):
    text = text.replace("$glbnet$", "")
    text = re.sub(r"\$TRELLIS_IO_IN$|\$tr_io$", "", text)
    return text


def net_delays(report):
    """Routed delay from each driver cell to each sink cell, where nextpnr wrote them."""
    delays = {}
    for net in (report or {}).get("detailed_net_timings", []):
        for endpoint in net.get("endpoints", []):
            # nextpnr writes a delay as one figure or as [min, max]
            delay = endpoint.get("delay", 0.0)
            if isinstance(delay, list):
                delay = max(float(value) for value in delay)
            delays[(net.get("driver"), endpoint.get("cell"))] = float(delay)
    return delays


def pll_phase_ns(netlist, pll_suffix, output):
    """Phase of a PLL output against its zero phase, in ns."""
    for name, cell in netlist.cells.items():
        if cell["type"] != "EHXPLLL" or not name.startswith(pll_suffix):
            continue
        params = {key: parameter_int(value) for key, value in cell["parameters"].items()
                  if re.fullmatch(r"[01]+|\d+", str(value))}
        vco_ns = 40.0 * params["CLKI_DIV"] / (params["CLKFB_DIV"] * params["CLKOP_DIV"])
        divider = params[f"{output}_DIV"]
        steps = params[f"{output}_CPHASE"] - (divider - 1) // 2 + params[f"{output}_FPHASE"] / 8.0
        return steps * vco_ns
    return None


# ---------------------------------------------------------------------------

def run_check(netlist_path, doc_path, routed, stage_share, say, loaded=None, netlist_only=False):
    """Check one netlist against the crossing list and a routed run; return the problems."""
    if not os.path.exists(netlist_path):
        return [f"{netlist_path} missing"]
    rows = read_document(doc_path)
    netlist, cones = loaded or (Netlist(netlist_path), None)
    cones = cones or Cones(netlist)
    problems = []
    say(f"check_cdc: {len(rows)} listed crossings, netlist {netlist_path}")

    # find every crossing at a clocked input, with the types at each clock edge pair
    register_of = {}
    crossings = defaultdict(set)
    reset_stages = defaultdict(lambda: defaultdict(set))
    edge_types = defaultdict(set)
    unlisted = []
    for cell_name, cell in netlist.cells.items():
        q_bits = cell["connections"].get("Q", [])
        q_bit = q_bits[0] if q_bits and isinstance(q_bits[0], int) else None
        register = netlist.name(q_bit) if q_bit is not None else cell_name
        names = netlist.all_names.get(q_bit, []) + [register, cell_name]
        register_of[cell_name] = register
        dest_edge = clock_edge(netlist, cell_name)
        for port, clock, kind in sequential_pins(netlist, cell_name):
            for in_bit in cell["connections"][port]:
                for (source_clock, ram), example in cones.sources(in_bit).items():
                    if source_clock == clock or source_clock == "pin":
                        continue
                    if source_clock == "unknown":
                        problems.append(f"{register}.{port} is fed by a cell the check does not know: {example}")
                        continue
                    row, instance = matching_row(rows, names, source_clock, clock, ram)
                    if row is None and ram is None:
                        row, instance = qualifying_row(rows, netlist, cell_name, source_clock, clock)
                    for source_edge in cones.edges(in_bit).get(source_clock, {"posedge"}):
                        edge_types[(source_clock, source_edge, clock, dest_edge)].add(row["type"] if row else "unlisted")
                    if row is None:
                        unlisted.append((f"{DOC_NAME.get(source_clock, source_clock)} -> {DOC_NAME.get(clock, clock)} "
                                         f"from {strip_index(example)}", f"{register}.{port}"))
                        continue
                    row["matches"].add(instance)
                    crossings[id(row)].add((cell_name, port, in_bit))
                    if row["type"] == "reset":
                        reset_stages[id(row)][instance].add(cell_name)

        # a block RAM with two port clocks is a crossing of its own
        if cell["type"] == "DP16KD":
            clock_a = netlist.clock_of(netlist.bit(cell_name, "CLKA"))
            clock_b = netlist.clock_of(netlist.bit(cell_name, "CLKB"))
            writes_a = any(bit != "0" for bit in cell["connections"].get("WEA", []))
            # a port whose clock is tied off moves no data, so it crosses nothing
            if clock_a != clock_b and clock_a is not None and clock_b is not None:
                source, dest = (clock_a, clock_b) if writes_a else (clock_b, clock_a)
                row, instance = matching_row(rows, [], source, dest, cell_name)
                edge_types[(source, "posedge", dest, "posedge")].add(row["type"] if row else "unlisted")
                if row is None:
                    unlisted.append((f"{DOC_NAME.get(source, source)} -> {DOC_NAME.get(dest, dest)} inside a block RAM",
                                     cell_name))
                else:
                    row["matches"].add(instance)

    # every listed synchronizer exists as often as listed
    say("")
    say(f"{'instance':58s} {'type':9s} {'from':>18s} {'to':>18s} {'found':>5s}")
    for row in rows:
        found = len(row["matches"])
        say(f"{row['instance']:58s} {row['type']:9s} {row['from']:>18s} {row['to']:>18s} {found:3d}/{row['count']}")
        if found != row["count"]:
            problems.append(f"{row['instance']}: {found} instances carry a crossing, the list says {row['count']}")
    grouped = defaultdict(set)
    for text, endpoint in unlisted:
        grouped[text].add(endpoint)
    for text, endpoints in sorted(grouped.items()):
        shown = ", ".join(sorted(endpoints)[:2])
        problems.append(f"unlisted crossing {text} into {len(endpoints)} register inputs ({shown}{', ...' if len(endpoints) > 2 else ''})")

    # logic of several registers ahead of a first stage
    for row in rows:
        if row["type"] not in ("two-flop", "gray", "fifo", "handshake"):
            continue
        for cell_name, port, in_bit in sorted(crossings[id(row)]):
            if port != "DI" or not re.search(r"\.chain(\[\d+\])?$", register_of[cell_name]):
                continue
            sources, logic = first_stage_sources(netlist, in_bit)
            if len(sources) > 1:
                problems.append(f"{register_of[cell_name]} samples combinational logic of {len(sources)} registers "
                                f"({', '.join(sorted(sources)[:3])}, ...), which can glitch")

    if netlist_only:
        return problems
    if not routed:
        problems.append("no routed run given (--routed), so no crossing delay is bounded")
        return problems

    # Routed delays per clock pair and edge pair. A fixed-phase crossing is
    # bounded by the time from its launching to its capturing edge, every
    # other synchronizer by the shorter period, and the asynchronous input of
    # a reset synchronizer by one destination period, so that the release
    # reaches the first stage within a cycle and leaves the synchronizer two
    # or three cycles after its source.
    pairs, is_routed, report, routed_problems = routed_pairs(routed)
    problems.extend(routed_problems)
    capture = pll_phase_ns(netlist, "pll_a", "CLKOS2")
    pin = pll_phase_ns(netlist, "pll_c", "CLKOS2")
    phases = {}
    if capture is not None:
        phases.update({"flash_clk": 0.0, "flash_clk_capture": capture})
    if pin is not None:
        phases.update({"sdram_clk_int": 0.0, "sdram_clk_shift": pin})
    say("")
    say(f"routed run {routed}")
    say(f"{'from':>18s} {'to':>18s} {'edges':>17s} {'worst ns':>9s} {'bound ns':>9s}  crossings, result")
    needed = set()
    for row in rows:
        if row["type"] == "reset" or row["from"] == "async":
            continue
        source = next((key for key, value in DOC_NAME.items() if value == row["from"]), row["from"])
        dest = next((key for key, value in DOC_NAME.items() if value == row["to"]), row["to"])
        needed.add((source, dest))
        if row["type"] == "fifo":
            needed.add((dest, source))
    needed.update((source, dest) for source, _, dest, _ in edge_types if source != "async")
    for source, dest in sorted(needed):
        names = f"{DOC_NAME.get(source, source):>18s} {DOC_NAME.get(dest, dest):>18s}"
        found = sorted(key for key in pairs if key[0] == source and key[2] == dest)
        if not found:
            say(f"{names} {'-':>17s} {'-':>9s} {'-':>9s}  FAIL, no routed figure")
            problems.append(f"no routed delay for {source} -> {dest} in {routed}")
            continue
        for key in found:
            _, source_edge, _, dest_edge = key
            types = edge_types.get(key, set())
            bounds = []
            for kind in types or {"none"}:
                if kind == "reset":
                    bounds.append(PERIOD_NS.get(dest, 0.0))
                elif kind == "phase" and phase_window(phases, *key) is not None:
                    bounds.append(phase_window(phases, *key))
                else:
                    bounds.append(min(PERIOD_NS.get(source, 0.0), PERIOD_NS.get(dest, 0.0)))
            bound = min(bounds)
            worst = pairs[key]
            edges = f"{source_edge[:3]} -> {dest_edge[:3]}"
            kinds = ", ".join(sorted(types)) or "none found in the netlist"
            if not is_routed:
                say(f"{names} {edges:>17s} {worst:9.2f} {bound:9.2f}  {kinds}, placement estimate only, not a routed figure")
                continue
            verdict = "met" if worst <= bound else "FAIL"
            say(f"{names} {edges:>17s} {worst:9.2f} {bound:9.2f}  {kinds}, {verdict}")
            if worst > bound:
                problems.append(f"{source} -> {dest} ({edges}) routed delay {worst:.2f} ns over its bound {bound:.2f} ns")
    if not is_routed:
        problems.append(f"{routed} has placement estimates only")

    # per synchronizer figures need nextpnr's detailed net timings
    delays = net_delays(report)
    if not delays:
        problems.append("report.json has no detailed net timings (nextpnr --detailed-timing-report), "
                        "so Gray skew and first to second stage delays are not measured per instance")
        return problems
    chain_of = {}
    for cell_name, cell in netlist.cells.items():
        q_bits = cell["connections"].get("Q", [])
        if q_bits and isinstance(q_bits[0], int):
            for name in netlist.all_names.get(q_bits[0], []):
                match = re.fullmatch(r"(.*\.chain)\[\d+\]", name)
                if match:
                    chain_of[cell_name] = (match.group(1), name)
    # A first stage resolves for the destination period less the delay to the
    # second stage. The limit leaves three quarters of the period for that,
    # 2.0 ns at the 125 MHz word clocks and 4.5 ns at core_clk.
    stages = []
    for row in rows:
        for cell_name, port, in_bit in crossings[id(row)]:
            if port != "DI" or cell_name not in chain_of:
                continue
            chain, first = chain_of[cell_name]
            clock = netlist.clock_of(netlist.bit(cell_name, "CLK"))
            limit = stage_share * PERIOD_NS.get(clock, min(PERIOD_NS.values()))
            for (driver, sink), delay in delays.items():
                if driver == cell_name and chain_of.get(sink, ("",))[0] == chain:
                    stages.append((delay / limit, delay, limit, first, chain_of[sink][1]))
    stages.sort(reverse=True)
    if not stages:
        problems.append("no first to second stage net found in the detailed net timings")
    for _, delay, limit, first, second in stages[:10]:
        say(f"stage {first} -> {second}: {delay:.2f} ns, limit {limit:.2f} ns")
    for _, delay, limit, first, second in stages:
        if delay > limit:
            problems.append(f"first to second stage delay {delay:.2f} ns of {first} over its limit {limit:.2f} ns")

    # Every stage of a reset synchronizer is set by its input, and the
    # release passes from one stage to the next, so the net between two
    # stages of one instance is bounded like a data synchronizer's.
    sinks_of = defaultdict(list)
    for (driver, sink), delay in delays.items():
        sinks_of[driver].append((sink, delay))
    reset_measured = []
    for row in rows:
        for instance, cells in sorted(reset_stages[id(row)].items()):
            found = []
            for cell_name in cells:
                clock = netlist.clock_of(netlist.bit(cell_name, "CLK"))
                limit = stage_share * PERIOD_NS.get(clock, min(PERIOD_NS.values()))
                for sink, delay in sinks_of.get(cell_name, []):
                    if sink in cells and sink != cell_name:
                        found.append((delay / limit, delay, limit, register_of[cell_name], register_of[sink]))
            if not found:
                problems.append(f"reset synchronizer {instance}: no stage to stage net in the detailed net timings")
            reset_measured.extend(found)
    reset_measured.sort(reverse=True)
    say(f"reset synchronizer stages measured: {len(reset_measured)}")
    for _, delay, limit, first, second in reset_measured[:5]:
        say(f"reset stage {first} -> {second}: {delay:.2f} ns, limit {limit:.2f} ns")
    for _, delay, limit, first, second in reset_measured:
        if delay > limit:
            problems.append(f"reset synchronizer stage delay {delay:.2f} ns of {first} over its limit {limit:.2f} ns")
    return problems


def self_test(args):
    """Plant one fault at a time in copies of the inputs; each must add a problem of its kind."""
    if not args.routed and not args.netlist_only:
        print("check_cdc: FAIL, the self-test needs --routed or --netlist-only")
        return 1
    print(f"check_cdc: self-test, loading {args.netlist}")
    netlist = Netlist(args.netlist)
    loaded = (netlist, Cones(netlist))
    base = set(run_check(args.netlist, args.doc, args.routed, args.stage_share, lambda text: None, loaded,
                         args.netlist_only))
    print(f"check_cdc: self-test, the inputs as given give {len(base)} problems")
    with open(args.doc) as handle:
        doc = handle.read()
    log = ""
    if not args.netlist_only:
        with open(os.path.join(args.routed, "nextpnr.log")) as handle:
            log = handle.read()
    row = re.compile(r"   \* - ``" + re.escape(args.self_test_row) + r"``\n(     - .*\n)+")
    count = re.compile(r"(   \* - ``" + re.escape(args.self_test_row) + r"``\n     - )(\d+)")
    worst = re.compile(r"(Max delay posedge \S+flash_clk\s*-> negedge \S+flash_clk_capture\s*: )([0-9.]+)")
    faults = [
        ("crossing list without the row " + args.self_test_row, row.sub("", doc, count=1), log, "unlisted crossing"),
        ("crossing list with one instance more in that row",
         count.sub(lambda match: match.group(1) + str(int(match.group(2)) + 1), doc, count=1), log,
         "instances carry a crossing"),
        ("flash_clk to the capture_clk falling edge 20 ns in the log", doc,
         worst.sub(lambda match: match.group(1) + "20.00", log), "over its bound"),
        ("log without Max delay lines", doc, re.sub(r".*Max delay.*\n", "", log), "no routed delay"),
        ("log of a run stopped before routing", doc,
         re.sub(r"Router2 time|Finished routing|Routing complete", "Stopped", log), "no completed routing"),
        ("first to second stage limit a tenth of its share", doc, log, "first to second stage delay"),
        ("reset synchronizer stage limit a tenth of its share", doc, log, "reset synchronizer stage delay"),
    ]
    if args.netlist_only:
        faults = faults[:2]
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        if not args.netlist_only:
            os.symlink(os.path.abspath(os.path.join(args.routed, "report.json")), os.path.join(work, "report.json"))
        for name, planted_doc, planted_log, expected in faults:
            share = args.stage_share / 10 if "stage limit" in name else args.stage_share
            if planted_doc == doc and planted_log == log and share == args.stage_share:
                print(f"check_cdc: self-test FAIL, could not plant: {name}")
                failed += 1
                continue
            with open(os.path.join(work, "doc.rst"), "w") as handle:
                handle.write(planted_doc)
            with open(os.path.join(work, "nextpnr.log"), "w") as handle:
                handle.write(planted_log)
            found = set(run_check(args.netlist, os.path.join(work, "doc.rst"), None if args.netlist_only else work,
                                  share, lambda text: None, loaded, args.netlist_only)) - base
            caught = [problem for problem in found if expected in problem]
            print(f"check_cdc: self-test {'caught' if caught else 'FAIL, missed'}: {name}"
                  + (f" ({caught[0]})" if caught else f", {len(found)} new problems"))
            failed += 0 if caught else 1
    print(f"{len(faults) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the synthesized design")
    parser.add_argument("--doc", default="doc/clock_crossings.rst")
    parser.add_argument("--routed", help="nextpnr run folder (report.json, nextpnr.log)")
    parser.add_argument("--netlist-only", action="store_true",
                        help="check the netlist against the crossing list and bound no routed delay")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--stage-share", type=float, default=0.25,
                        help="largest first to second stage delay, as a share of the destination period")
    parser.add_argument("--self-test", action="store_true",
                        help="run the check on planted faults in copies of the inputs and expect each to fail")
    parser.add_argument("--self-test-row", default="g_onfi_io[*].io.capture_hold",
                        help="crossing list row that the self-test removes")
    args = parser.parse_args()
    if args.netlist_only and args.routed:
        parser.error("--netlist-only takes no --routed run")
    if args.self_test:
        sys.exit(self_test(args))

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    problems = run_check(args.netlist, args.doc, args.routed, args.stage_share, say, netlist_only=args.netlist_only)
    say("")
    for problem in problems:
        say(f"FAIL: {problem}")
    scope = ", netlist against the list only, no routed delay bounded" if args.netlist_only else ""
    say(f"check_cdc: {'pass' if not problems else 'FAIL'}, {len(problems)} problems{scope}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("Generated by scripts/check_cdc.py, do not edit.\n" + "\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
