#!/usr/bin/env python3
"""Flops that must stay apart from equal flops of other units.

yosys merges flops of equal type and inputs across the flattened design, and
keep on a reg does not stop it. Each row of the table names flops by a
pattern with a path group, the number that each match of the group must have,
and the instance whose cells alone may load them. A merged flop fails the
check: either it is gone from its unit, or its loads lie in two units."""
import argparse
import csv
import re
import sys
from collections import defaultdict

import netlist


def check(module, rows):
    cells, scope, _ = netlist.attribute_scopes(module)
    loads = defaultdict(set)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].add(name)
    problems, lines = [], []
    for row in rows:
        pattern = re.compile(row["flops"])
        found = defaultdict(list)
        for name, cell in cells.items():
            match = pattern.match(name)
            if match and cell["type"] in netlist.FF_TYPES:
                found[match.group("path")].append(name)
        if not found:
            problems.append(f"{row['flops']}: no flop matches")
        for path, names in sorted(found.items()):
            owner = row["scope"].replace("{path}", path)
            own = [name for name in names if (scope[name] or "") == owner]
            if len(own) != int(row["count"]):
                problems.append(f"{owner}: {len(own)} flops of {row['flops']} in the unit, {row['count']} expected")
            strangers = set()
            for name in own:
                for bit in cells[name]["connections"].get("Q", []):
                    for load in loads.get(bit, ()):
                        where = scope[load] or ""
                        if where != owner and not where.startswith(owner + "."):
                            strangers.add(f"{name} -> {load} ({where or 'top level'})")
            problems.extend(sorted(strangers))
            lines.append(f"{owner}: {len(own)} flops, {len(strangers)} loads outside the unit")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    args = parser.parse_args()
    try:
        module = netlist.load(args.netlist)
        with open(args.table, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise netlist.NetlistError(f"{args.table}: no rows")
        lines, problems = check(module, rows)
    except (OSError, KeyError, ValueError, re.error, netlist.NetlistError) as error:
        print(f"apart: {error}", file=sys.stderr)
        return 1
    for line in lines:
        print(f"apart: {line}")
    for problem in problems:
        print(f"apart: FAIL {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
