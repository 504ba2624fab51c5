#!/usr/bin/env python3
# Constraint check against the package and the bank plan

import collections
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
BANK_VOLTAGE = {7: "2.5", 6: "1.8", 0: "1.8", 1: "1.8", 2: "2.5", 3: "3.3", 4: "3.3"}
STANDARD_VOLTAGE = {"LVDS": "2.5", "LVCMOS18": "1.8", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
CLOCKS = ["osc_25m", "rx_clk", "rx_sclk", "tx_sclk", "usb_clkout"]
PIN_COUNT = 255


def main():
    pins_lpf, clocks_lpf = sys.argv[1], sys.argv[2]
    iodb_path = os.environ.get("TRELLIS_IODB", DEFAULT_IODB)
    if not os.path.exists(iodb_path):
        sys.exit(f"check_lpf: FAIL: I/O database {iodb_path} not found")
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    package = iodb["packages"]["CABGA756"]

    errors = []
    sites, standards = {}, {}
    with open(pins_lpf) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)";', line)
            iobuf = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)( \w+=\w+)*;', line)
            if locate:
                if locate.group(1) in sites:
                    errors.append(f"line {number}: {locate.group(1)} located twice")
                sites[locate.group(1)] = locate.group(2)
            elif iobuf:
                standards[iobuf.group(1)] = iobuf.group(2)
            else:
                errors.append(f"line {number}: not understood: {line}")

    used = collections.Counter()
    bank_standards = collections.defaultdict(set)
    for port, site in sites.items():
        if site not in package:
            errors.append(f"{port}: site {site} is not a CABGA756 pin")
            continue
        loc = package[site]
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        bank = info["bank"]
        standard = standards.get(port)
        if standard is None:
            errors.append(f"{port}: no I/O standard")
            continue
        bank_standards[bank].add(standard)
        if STANDARD_VOLTAGE[standard] != BANK_VOLTAGE.get(bank):
            errors.append(f"{port}: {standard} on bank {bank} planned at {BANK_VOLTAGE.get(bank)} V")
        used[site] += 1
        if standard == "LVDS":
            if loc["pio"] != "A":
                errors.append(f"{port}: LVDS on PIO {loc['pio']}, not the true pin of an A/B pair")
            mate = [name for name, other in package.items()
                    if other["row"] == loc["row"] and other["col"] == loc["col"] and other["pio"] == "B"]
            if not mate:
                errors.append(f"{port}: no complement pin")
            else:
                used[mate[0]] += 1
    for site, count in used.items():
        if count > 1:
            errors.append(f"site {site} used {count} times")
    for port in standards:
        if port not in sites:
            errors.append(f"{port}: I/O standard without a site")
    if sum(used.values()) != PIN_COUNT:
        errors.append(f"{sum(used.values())} pins used, the plan has {PIN_COUNT}")

    with open(clocks_lpf) as handle:
        clock_text = handle.read()
    for clock in CLOCKS:
        if not re.search(rf'FREQUENCY (PORT|NET) "{clock}" [\d.]+ MHZ;', clock_text):
            errors.append(f"clock {clock} has no FREQUENCY constraint")

    for error in errors:
        print(f"check_lpf: FAIL: {error}")
    if errors:
        sys.exit(1)
    print(f"check_lpf: {len(sites)} ports on {sum(used.values())} pins, banks "
          + ", ".join(f"{bank}:{'/'.join(sorted(s))}" for bank, s in sorted(bank_standards.items())))
    print("check_lpf: pass")


if __name__ == "__main__":
    main()
