#!/usr/bin/env python3
import argparse
import json
import sys

import netlist


def unused_carry_outs(module):
    """CCU2C cells whose COUT bit nothing reads."""
    readers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit] = readers.get(bit, 0) + 1
    for port in module.get("ports", {}).values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                readers[bit] = readers.get(bit, 0) + 1
    found = []
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        bits = cell["connections"].get("COUT", [])
        if len(bits) == 1 and isinstance(bits[0], int) and not readers.get(bits[0]):
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = netlist.top_of(design, args.netlist)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"carry: {error}", file=sys.stderr)
        return 1

    # nextpnr gives every chain whose carry-out is connected a cell of its own
    # to bring the carry into the fabric, read or not.
    cut = unused_carry_outs(module)
    for name in cut:
        module["cells"][name]["connections"]["COUT"] = ["x"]
    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"carry: {len(cut)} unused carry-outs disconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
