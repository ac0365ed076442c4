#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

import netlist


def read_budget(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise netlist.NetlistError(f"{path}: empty budget")
    for row in rows:
        row["modules"] = row["modules"].split()
        for key in ("count", "luts", "ebr", "mult18", "plan_ebr", "plan_mult18"):
            row[key] = int(row[key])
    return rows


def unit_of_scope(path, known, module_unit):
    # deepest enclosing instance whose module belongs to a unit
    while path:
        unit = module_unit.get(known.get(path))
        if unit:
            return unit, path
        path = path.rsplit(".", 1)[0] if "." in path else ""
    return None, None


def tally(module, budget):
    cells, scope, known = netlist.attribute_scopes(module)
    module_unit = {name: row["unit"] for row in budget for name in row["modules"]}
    totals = defaultdict(lambda: defaultdict(int))
    instances = defaultdict(set)
    for path, name in known.items():
        unit = module_unit.get(name)
        if unit:
            # a unit nested in another instance of the same unit is not counted twice
            outer, _ = unit_of_scope(path.rsplit(".", 1)[0] if "." in path else "", known, module_unit)
            if outer != unit:
                instances[unit].add(path)
    feeds = netlist.carry_feeds(module)
    for name, cell in cells.items():
        unit = None
        if scope[name]:
            unit, _ = unit_of_scope(scope[name], known, module_unit)
        unit = unit or ("top level" if scope[name] is not None else "unattributed")
        for key, value in netlist.resources(cell["type"]).items():
            totals[unit][key] += value
        totals[unit]["cells"] += feeds.get(name, 0)
    return totals, instances


def render(budget, totals, instances):
    lines = []
    header = (f"{'unit':<12}{'inst':>5}{'LUT':>8}{'req':>8}{'FF':>8}{'EBR':>6}{'req':>5}{'plan':>6}{'MULT':>6}{'req':>5}"
              f"{'plan':>6}{'cells':>8}")
    lines.append(header)
    missing = []
    grand = defaultdict(int)
    for row in budget:
        unit = row["unit"]
        found = totals.get(unit, {})
        if len(instances.get(unit, ())) != row["count"]:
            missing.append(f"{unit}: {len(instances.get(unit, ()))} instances, expected {row['count']}")
        lines.append(f"{unit:<12}{len(instances.get(unit, ())):>5}{found.get('lut', 0):>8}{row['luts']:>8}"
                     f"{found.get('ff', 0):>8}{found.get('ebr', 0):>6}{row['ebr']:>5}{row['plan_ebr']:>6}"
                     f"{found.get('mult18', 0):>6}{row['mult18']:>5}{row['plan_mult18']:>6}{found.get('cells', 0):>8}")
        for key in ("lut", "ff", "ebr", "mult18", "cells"):
            grand[key] += found.get(key, 0)
    for unit in sorted(set(totals) - {row["unit"] for row in budget}):
        found = totals[unit]
        lines.append(f"{unit:<12}{'':>5}{found['lut']:>8}{'':>8}{found['ff']:>8}{found['ebr']:>6}{'':>5}{'':>6}"
                     f"{found['mult18']:>6}{'':>5}{'':>6}{found['cells']:>8}")
        for key in ("lut", "ff", "ebr", "mult18", "cells"):
            grand[key] += found[key]
    lines.append(f"{'total':<12}{'':>5}{grand['lut']:>8}{sum(r['luts'] for r in budget):>8}{grand['ff']:>8}"
                 f"{grand['ebr']:>6}{sum(r['ebr'] for r in budget):>5}{sum(r['plan_ebr'] for r in budget):>6}"
                 f"{grand['mult18']:>6}{sum(r['mult18'] for r in budget):>5}{sum(r['plan_mult18'] for r in budget):>6}"
                 f"{grand['cells']:>8}")
    return lines, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("budget")
    parser.add_argument("--top")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        module = netlist.load(args.netlist, args.top)
        budget = read_budget(args.budget)
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1
    totals, instances = tally(module, budget)
    lines, missing = render(budget, totals, instances)
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    for problem in missing:
        print(f"utilization: {problem}", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
