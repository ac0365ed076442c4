#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

# Bank plan: VCCIO per bank and the bank of every port group
VCCIO = {0: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
RX_BANK = {0: 7, 1: 6, 2: 2, 3: 3}          # path 0 DL0, 1 DL1, 2 UL0, 3 UL1
TX_BANK = {0: 2, 1: 3, 2: 7, 3: 6}
IO_VOLTAGE = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
FREQUENCY = {"ref_clk": 30.72, "rx_clk[0]": 122.88, "rx_clk[1]": 122.88, "rx_clk[2]": 122.88,
             "rx_clk[3]": 122.88, "clk_cxl": 122.88, "clk_txfwd": 122.88, "clk_slv": 92.16,
             "clk_ctl": 61.44}
FUNCTION = {"ref_clk": "ULC_GPLL0T_IN", "flash_cs_n": "SN/CSN", "flash_mosi": "D0/MOSI/IO0",
            "flash_miso": "D1/MISO/IO1"}

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)*)\s*;$')
FREQ = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;$', re.I)
PORT = re.compile(r'^\s*(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?', re.M)


class PinError(Exception):
    pass


def database_path():
    root = os.environ.get("TRELLIS_DB")
    if not root:
        tool = shutil.which("ecppack")
        if tool is None:
            raise PinError("ecppack not found and TRELLIS_DB not set, so the Trellis database is unknown")
        prefix = os.path.dirname(os.path.dirname(os.path.realpath(tool)))
        root = os.path.join(prefix, "share", "trellis", "database")
    path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
    if not os.path.isfile(path):
        raise PinError(f"no package database at {path}")
    return path


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    by_location = {}
    for name, place in database["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        info = metadata.get(key)
        if info is None:
            continue
        pins[name] = {"bank": info["bank"], "pio": place["pio"], "function": info.get("function", ""),
                      "site": key}
        by_location[key] = name
    for name, pin in pins.items():
        row, col, pio = pin["site"]
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[pio]
        pin["complement"] = by_location.get((row, col, partner))
    return pins


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module repeater_top"):text.index(");", text.index("module repeater_top"))]
    ports = {}
    for direction, _, high, low, name in PORT.findall(header):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise PinError(f"no ports found in {path}")
    return ports


def parse_lpf(path):
    sites, types, attributes, frequencies = {}, {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if match := LOCATE.match(line):
            if match[1] in sites:
                raise PinError(f"line {number}: {match[1]} located twice")
            sites[match[1]] = match[2]
        elif match := IOBUF.match(line):
            pairs = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", match[2]))
            if "IO_TYPE" not in pairs:
                raise PinError(f"line {number}: {match[1]} has no IO_TYPE")
            types[match[1]] = pairs["IO_TYPE"]
            attributes[match[1]] = pairs
        elif match := FREQ.match(line):
            frequencies[match[2]] = float(match[3])
        else:
            raise PinError(f"line {number}: cannot parse '{line}'")
    return sites, types, attributes, frequencies


def expected_bank(port):
    name, _, index = port.partition("[")
    index = int(index.rstrip("]")) if index else None
    if name in ("rx_clk", "rx_frame"):
        return RX_BANK[index]
    if name == "rx_data":
        return RX_BANK[index // 2]
    if name in ("tx_clk", "tx_frame", "mute", "alarm"):
        return TX_BANK[index]
    if name == "tx_data":
        return TX_BANK[index // 2]
    if name == "ref_clk":
        return 7
    if name.startswith("spi_") or name.startswith("host_"):
        return 0
    if name.startswith("flash_"):
        return 8
    raise PinError(f"{port} is not in the bank plan")


def check(lpf, top, pins):
    ports = top_ports(top)
    sites, types, attributes, frequencies = parse_lpf(lpf)
    errors = []
    used = {}

    for port in sorted(set(sites) | set(types)):
        if port not in ports:
            errors.append(f"{port} is constrained but is not a port of repeater_top")

    for port, direction in sorted(ports.items()):
        site, io_type = sites.get(port), types.get(port)
        if site is None or io_type is None:
            errors.append(f"{port} has no {'site' if site is None else 'IO_TYPE'}")
            continue
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: {site} is not a user pin of {PACKAGE}")
            continue
        bank = expected_bank(port)
        if pin["bank"] != bank:
            errors.append(f"{port}: {site} is in bank {pin['bank']}, the plan puts it in bank {bank}")
        if io_type not in IO_VOLTAGE:
            errors.append(f"{port}: IO_TYPE {io_type} is not used in this design")
        elif IO_VOLTAGE[io_type] != VCCIO.get(pin["bank"]):
            errors.append(f"{port}: {io_type} needs {IO_VOLTAGE[io_type]} V, bank {pin['bank']} is at {VCCIO.get(pin['bank'])} V")
        for other in (site, pin["complement"] if io_type == "LVDS" else None):
            if other is None:
                continue
            if other in used:
                errors.append(f"{port}: {other} is already used by {used[other]}")
            used[other] = port
        if io_type == "LVDS":
            if pin["bank"] not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS in bank {pin['bank']}, which has no differential pairs")
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{port}: {site} is the complement side of its pair, LVDS needs the true pin")
            if direction == "output" and pin["pio"] != "A":
                errors.append(f"{port}: LVDS output on {site}, which is not a true-LVDS A/B pair")
        expected_function = FUNCTION.get(port)
        if port.startswith("rx_clk["):
            expected_function = f"PCLKT{expected_bank(port)}_0"
        if expected_function and pin["function"] != expected_function:
            errors.append(f"{port}: {site} is '{pin['function']}', expected {expected_function}")

    for clock, mhz in FREQUENCY.items():
        if clock not in frequencies:
            errors.append(f"clock {clock} has no FREQUENCY")
        elif abs(frequencies[clock] - mhz) > 0.005:
            errors.append(f"clock {clock} is constrained at {frequencies[clock]} MHz, expected {mhz}")
    return errors, len(ports)


def main():
    parser = argparse.ArgumentParser(description="Check the LPF of repeater_top against the package database and the bank plan.")
    parser.add_argument("lpf")
    parser.add_argument("--top", default="rtl/repeater_top.v")
    args = parser.parse_args()
    try:
        pins = load_pins(database_path())
        errors, count = check(args.lpf, args.top, pins)
    except (PinError, OSError, ValueError, KeyError) as problem:
        print(f"check_pins: FAIL: {problem}")
        return 1
    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors in {args.lpf}")
        return 1
    print(f"check_pins: PASS, {count} ports of repeater_top checked in {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
