#!/usr/bin/env python3
# Pin and bank plan generator

import argparse
import collections
import json
import os
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

BANKS = {
    7: ("left, upper", "2.5", "link RX"),
    6: ("left, lower", "1.8", "ONFI channels 0 to 2, oscillator"),
    0: ("top, left", "1.8", "ONFI channels 3 to 5"),
    1: ("top, right", "1.8", "ONFI channels 6 and 7"),
    2: ("right, upper", "2.5", "link TX"),
    3: ("right, lower", "3.3", "SDRAM, USB CLKOUT, reset, LEDs"),
    4: ("bottom, right", "3.3", "USB data and control"),
    8: ("bottom", "3.3", "configuration only"),
}

STANDARD = {"1.8": "LVCMOS18", "3.3": "LVCMOS33"}

def load_pins(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = collections.defaultdict(list)
    for name, loc in iodb["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[m["bank"]].append({
            "pin": name, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
            "function": m.get("function", ""),
        })
    for bank in pins:
        pins[bank].sort(key=lambda p: (p["row"], p["col"], p["pio"]))
    return pins


class Bank:
    def __init__(self, number, pins):
        self.number = number
        self.free = list(pins)

    def take(self, pin_name=None, function=None):
        for index, pin in enumerate(self.free):
            if (pin_name and pin["pin"] == pin_name) or (function and pin["function"] == function):
                return self.free.pop(index)
        if pin_name or function:
            sys.exit(f"pinplan: bank {self.number} has no free pin {pin_name or function}")
        if not self.free:
            sys.exit(f"pinplan: bank {self.number} is full")
        return self.free.pop(0)

    def take_pair(self, function=None):
        # true LVDS pairs are the A/B PIOs of one site
        for index, pin in enumerate(self.free):
            if pin["pio"] != "A" or (function and pin["function"] != function):
                continue
            mate = [p for p in self.free if p["row"] == pin["row"] and p["col"] == pin["col"] and p["pio"] == "B"]
            if mate:
                self.free.remove(pin)
                self.free.remove(mate[0])
                return pin, mate[0]
        sys.exit(f"pinplan: bank {self.number} has no free A/B pair {function or ''}")


def plan(pins):
    banks = {number: Bank(number, pins[number]) for number in pins}
    ports = []

    def add(port, bank, pin, standard, note="", complement=None):
        ports.append({"port": port, "bank": bank.number, "pin": pin["pin"], "standard": standard,
                      "note": note, "complement": complement["pin"] if complement else ""})

    # link RX, clock on a PCLK pair
    rx = banks[7]
    true_pin, comp_pin = rx.take_pair(function="PCLKT7_1")
    add("rx_clk", rx, true_pin, "LVDS", "forwarded clock, PCLKT7_1", comp_pin)
    for lane in range(8):
        true_pin, comp_pin = rx.take_pair()
        add(f"rx_data[{lane}]", rx, true_pin, "LVDS", f"lane {lane}", comp_pin)

    # link TX
    tx = banks[2]
    for lane in range(8):
        true_pin, comp_pin = tx.take_pair()
        add(f"tx_data[{lane}]", tx, true_pin, "LVDS", f"lane {lane}", comp_pin)
    true_pin, comp_pin = tx.take_pair()
    add("tx_clk", tx, true_pin, "LVDS", "forwarded clock", comp_pin)

    # oscillator on the lower-left PLL input
    add("osc_25m", banks[6], banks[6].take(function="LLC_GPLL0T_IN"), "LVCMOS18", "LLC_GPLL0T_IN")

    # ONFI channels, three per bank on the left and top
    for channel in range(8):
        bank = banks[6] if channel < 3 else banks[0] if channel < 6 else banks[1]
        for bit in range(8):
            add(f"onfi_dq[{8 * channel + bit}]", bank, bank.take(), "LVCMOS18", f"channel {channel}")
        for signal in ("cle", "ale", "we_n", "re_n", "wp_n", "dqs"):
            add(f"onfi_{signal}[{channel}]", bank, bank.take(), "LVCMOS18", f"channel {channel}")
        for group in range(2):
            add(f"onfi_ce_n[{2 * channel + group}]", bank, bank.take(), "LVCMOS18", f"channel {channel}")
        for group in range(2):
            add(f"onfi_rb_n[{2 * channel + group}]", bank, bank.take(), "LVCMOS18", f"channel {channel}")

    # USB clock on a PCLK pin of bank 3
    sd = banks[3]
    add("usb_clkout", sd, sd.take(function="PCLKT3_0"), "LVCMOS33", "PCLKT3_0")

    # SDRAM
    add("sdram_clk", sd, sd.take(), "LVCMOS33")
    for name, width in (("sdram_cke", 1), ("sdram_cs_n", 1), ("sdram_ras_n", 1), ("sdram_cas_n", 1),
                        ("sdram_we_n", 1), ("sdram_ba", 2), ("sdram_a", 12), ("sdram_dqm", 4), ("sdram_dq", 32)):
        for bit in range(width):
            port = name if width == 1 else f"{name}[{bit}]"
            add(port, sd, sd.take(), "LVCMOS33")

    # reset and LEDs
    add("rst_n", sd, sd.take(), "LVCMOS33", "hard reset")
    for bit in range(2):
        add(f"led[{bit}]", sd, sd.take(), "LVCMOS33")

    # USB FIFO data and strobes
    usb = banks[4]
    for bit in range(8):
        add(f"usb_d[{bit}]", usb, usb.take(), "LVCMOS33")
    for name in ("usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"):
        add(name, usb, usb.take(), "LVCMOS33")

    return ports, banks


def check(ports, pins):
    used = collections.Counter()
    seen = set()
    for port in ports:
        for pin in (port["pin"], port["complement"]):
            if not pin:
                continue
            if pin in seen:
                sys.exit(f"pinplan: pin {pin} used twice")
            seen.add(pin)
            used[port["bank"]] += 1
    for bank, count in used.items():
        standards = {p["standard"] for p in ports if p["bank"] == bank}
        voltage = BANKS[bank][1]
        for standard in standards:
            if standard == "LVDS" and voltage != "2.5":
                sys.exit(f"pinplan: LVDS on bank {bank} at {voltage} V")
            if standard != "LVDS" and STANDARD[voltage] != standard:
                sys.exit(f"pinplan: {standard} on bank {bank} at {voltage} V")
    total = sum(used.values())
    if total != 255:
        sys.exit(f"pinplan: {total} pins used, the plan has 255")
    return used, total


def write_lpf(path, ports):
    lines = ["# Pin and bank plan, generated by scripts/pinplan.py from the Trellis I/O database", ""]
    current = None
    for port in ports:
        if port["bank"] != current:
            current = port["bank"]
            side, voltage, use = BANKS[current]
            lines.append(f"# bank {current}, {side}, {voltage} V, {use}")
        lines.append(f'LOCATE COMP "{port["port"]}" SITE "{port["pin"]}";')
        extra = ""
        if port["standard"] == "LVDS" and port["port"].startswith("rx_"):
            extra = " DIFFRESISTOR=100"
        elif port["standard"] == "LVCMOS18" and port["port"].startswith("onfi_rb_n"):
            extra = " PULLMODE=UP"
        lines.append(f'IOBUF PORT "{port["port"]}" IO_TYPE={port["standard"]}{extra};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rst(path, ports, used, total, pins):
    out = ["Pin and bank plan", "=================", "",
           ".. This file is generated by scripts/pinplan.py. Edit the script, not this file.", "",
           f"The front end uses {total} of the {sum(len(v) for v in pins.values())} package pins of the "
           "LFE5U-85F in the CABGA756 package. Every bank holds one I/O voltage, and each interface stays on one "
           "side of the die. LVDS pairs use the A/B pair of a PIO site, where the true LVDS output driver is, and "
           "the complement pin is reserved with its pair.", "",
           ".. list-table:: Banks", "   :header-rows: 1", "",
           "   * - Bank", "     - Side", "     - VCCIO", "     - Pins used", "     - Pins", "     - Use"]
    for bank in sorted(BANKS):
        side, voltage, use = BANKS[bank]
        out += [f"   * - {bank}", f"     - {side}", f"     - {voltage} V", f"     - {used.get(bank, 0)}",
                f"     - {len(pins[bank])}", f"     - {use}"]
    out += ["", ".. list-table:: Ports", "   :header-rows: 1", "",
            "   * - Port", "     - Pin", "     - Complement", "     - Bank", "     - Standard", "     - Note"]
    for port in ports:
        out += [f"   * - ``{port['port']}``", f"     - {port['pin']}", f"     - {port['complement']}",
                f"     - {port['bank']}", f"     - {port['standard']}", f"     - {port['note']}"]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the pin plan as LPF and reStructuredText")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--lpf", default="constraints/pins.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    args = parser.parse_args()

    if not os.path.exists(args.iodb):
        sys.exit(f"pinplan: I/O database {args.iodb} not found")
    pins = load_pins(args.iodb)
    ports, _ = plan(pins)
    used, total = check(ports, pins)
    write_lpf(args.lpf, ports)
    write_rst(args.rst, ports, used, total, pins)
    print(f"pinplan: {len(ports)} ports on {total} pins")
    for bank in sorted(used):
        print(f"pinplan: bank {bank}: {used[bank]} of {len(pins[bank])} pins at {BANKS[bank][1]} V")


if __name__ == "__main__":
    main()
