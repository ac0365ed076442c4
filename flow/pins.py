#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import os
import re
import shutil
import sys

STATEMENT = {
    "locate": re.compile(r'^LOCATE\s+COMP\s+"(?P<port>[^"]+)"\s+SITE\s+"(?P<site>[^"]+)"\s*;$'),
    "iobuf": re.compile(r'^IOBUF\s+PORT\s+"(?P<port>[^"]+)"(?P<attributes>(\s+\w+\s*=\s*[\w.]+)*)\s*;$', re.I),
    "frequency": re.compile(r'^FREQUENCY\s+(?P<kind>PORT|NET)\s+"(?P<port>[^"]+)"\s+(?P<mhz>\d+(\.\d+)?)\s*MHZ\s*;$', re.I),
    "sysconfig": re.compile(r"^SYSCONFIG(\s+\w+\s*=\s*[\w.]+)+\s*;$", re.I),
    "block": re.compile(r"^BLOCK\s+[\w\s]+;$"),
}
VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2",
         "LVCMOS33D": "3.3", "LVCMOS25D": "2.5", "LVDS": "2.5"}
TRUE_LVDS_BANKS = {2, 3, 6, 7}


class PinError(Exception):
    pass


def trellis_database():
    if os.environ.get("TRELLIS_DB"):
        return os.environ["TRELLIS_DB"]
    tool = shutil.which("ecppack")
    if tool is None:
        raise PinError("ecppack is not installed, so the Trellis database cannot be found")
    return os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(tool))), "share", "trellis", "database")


def package_pins(device, package):
    path = os.path.join(trellis_database(), "ECP5", device, "iodb.json")
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(item["col"], item["row"], item["pio"]): item for item in database["pio_metadata"]}
    pins, by_location = {}, {}
    for pin, location in database["packages"][package].items():
        key = (location["col"], location["row"], location["pio"])
        item = metadata.get(key)
        if item is not None:
            pins[pin] = dict(item)
            by_location[key] = pin
    partner = {"A": "B", "B": "A", "C": "D", "D": "C"}
    for pin, item in pins.items():
        item["complement"] = by_location.get((item["col"], item["row"], partner[item["pio"]]))
    return pins


def parse_lpf(path):
    parsed = {key: [] for key in STATEMENT}
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.splitlines(), 1):
        code = re.split(r"#|//", line)[0].strip()
        if not code:
            continue
        for key, pattern in STATEMENT.items():
            match = pattern.match(code)
            if match:
                parsed[key].append((number, match))
                break
        else:
            raise PinError(f"{path}:{number}: unparsed line: {line.strip()}")
    return parsed


def top_ports(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{port.get('offset', 0) + index}]"] = port["direction"]
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--banks", required=True)
    parser.add_argument("--pin-banks")
    parser.add_argument("--functions")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA756")
    args = parser.parse_args()

    try:
        lpf = parse_lpf(args.lpf)
        ports = top_ports(args.ports, args.top)
        pins = package_pins(args.device, args.package)
        with open(args.clocks, newline="") as handle:
            rows = list(csv.DictReader(handle))
        clocks = [row for row in rows if row.get("port")]
        nets = {row["clock"]: float(row["mhz"]) for row in rows if (row.get("constraint") or "") == "net"}
        functions = {}
        if args.functions:
            with open(args.functions, newline="") as handle:
                functions = {row["port"]: row["function"] for row in csv.DictReader(handle)}
        with open(args.banks, newline="") as handle:
            banks = {int(row["bank"]): row["vccio"] for row in csv.DictReader(handle)}
        planned = {}
        if args.pin_banks:
            with open(args.pin_banks, newline="") as handle:
                planned = {row["port"]: int(row["bank"]) for row in csv.DictReader(handle)}
    except (OSError, KeyError, ValueError, PinError) as error:
        print(f"pins: {error}", file=sys.stderr)
        return 1

    failures = []
    sites, types = {}, {}
    for number, match in lpf["locate"]:
        port = match["port"]
        if port in sites:
            failures.append(f"line {number}: {port} is located twice")
        sites[port] = match["site"]
    for number, match in lpf["iobuf"]:
        attributes = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", match["attributes"]))
        if "IO_TYPE" in attributes:
            types[match["port"]] = attributes["IO_TYPE"]

    used = {}
    for port, direction in sorted(ports.items()):
        site, io_type = sites.get(port), types.get(port)
        if site is None or io_type is None:
            failures.append(f"{port}: no {'pin' if site is None else 'IO_TYPE'}")
            continue
        if site not in pins:
            failures.append(f"{port}: {site} is not a pin of the {args.package} package")
            continue
        pin = pins[site]
        taken = [site] + ([pin["complement"]] if io_type == "LVDS" and pin["complement"] else [])
        for other in taken:
            if other in used:
                failures.append(f"{port}: {other} is also used by {used[other]}")
            used[other] = port
        if args.pin_banks and planned.get(port) != pin["bank"]:
            failures.append(f"{port}: {site} is in bank {pin['bank']}, the pin plan has {planned.get(port)}")
        if port in functions and pin.get("function", "") != functions[port]:
            failures.append(f"{port}: {site} is '{pin.get('function', '')}', expected {functions[port]}")
        if io_type not in VCCIO:
            failures.append(f"{port}: unknown IO_TYPE {io_type}")
            continue
        expected = banks.get(pin["bank"])
        if expected is None:
            failures.append(f"{port}: bank {pin['bank']} has no planned VCCIO")
        elif io_type != "LVDS" or direction == "output":
            if VCCIO[io_type] != expected:
                failures.append(f"{port}: {io_type} in bank {pin['bank']}, which is at {expected} V")
        # Inputs pair A with B or C with D, while the LVDS drivers sit on A only
        if io_type == "LVDS":
            true_sides = ("A",) if direction == "output" else ("A", "C")
            if pin["pio"] not in true_sides:
                failures.append(f"{port}: LVDS on {site}, which is not the true side of a pair")
            if direction == "output" and pin["bank"] not in TRUE_LVDS_BANKS:
                failures.append(f"{port}: LVDS output in bank {pin['bank']}, which has no LVDS driver")
    for port in sorted(set(sites) | set(types)):
        if port not in ports:
            failures.append(f"{port}: constrained but not a port of {args.top}")

    # CLOCKS
    frequencies = {match["port"]: float(match["mhz"]) for _, match in lpf["frequency"]
                   if match["kind"].upper() == "PORT"}
    for row in clocks:
        matches = [port for port in frequencies if fnmatch.fnmatchcase(port, row["port"])]
        if not matches:
            failures.append(f"clock port {row['port']}: no FREQUENCY")
        for port in sorted(ports):
            if fnmatch.fnmatchcase(port, row["port"]) and port not in frequencies:
                failures.append(f"clock port {port}: no FREQUENCY")
        for port in matches:
            if abs(frequencies[port] / float(row["mhz"]) - 1.0) > 1e-4:
                failures.append(f"{port}: FREQUENCY {frequencies[port]} MHz, expected {row['mhz']} MHz")
    for port in frequencies:
        if not any(fnmatch.fnmatchcase(port, row["port"]) for row in clocks):
            failures.append(f"{port}: FREQUENCY on a port that is not in the clock list")
    constrained = {match["port"]: float(match["mhz"]) for _, match in lpf["frequency"]
                   if match["kind"].upper() == "NET"}
    for net, mhz in nets.items():
        if net not in constrained:
            failures.append(f"clock net {net}: no FREQUENCY")
        elif abs(constrained[net] / mhz - 1.0) > 1e-4:
            failures.append(f"{net}: FREQUENCY {constrained[net]} MHz, expected {mhz} MHz")
    for net in constrained:
        if net not in nets:
            failures.append(f"{net}: FREQUENCY on a net that is not in the clock list")

    placed = sum(1 for port in ports if port in sites)
    print(f"pins: {len(ports)} ports, {placed} placed, {len(frequencies) + len(constrained)} clock constraints")
    for failure in failures:
        print(f"pins: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
