import csv
import json
import os
import re

MULTIPLIER_TYPES = ("MULT18X18D", "ALU54B")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def scope_of(cell):
    for key in ("scopename", "hdlname"):
        if key in cell.attrs:
            value = cell.attrs[key]
            value = value.as_string() if hasattr(value, "as_string") else str(value)
            parts = value.split(" ")
            return ".".join(parts if key == "scopename" else parts[:-1])
    return ""


# TABLE AND INSTANCES
with open(os.environ["FLOORPLAN_TABLE"], newline="") as handle:
    rules = list(csv.DictReader(handle))
with open(os.environ["FLOORPLAN_NETLIST"]) as handle:
    design = json.load(handle)
top = next(module for module in design["modules"].values()
           if int(str(module.get("attributes", {}).get("top", "0")), 2))
module_of = {name: cell["attributes"].get("module_hdlname") for name, cell in top["cells"].items()
             if cell["type"] == "$scopeinfo"}

# Instances of one module are numbered in natural order of their paths, so
# that DL0, DL1, UL0 and UL1 (or path[0] to path[3]) get 0 to 3.
instances = {}
for rule in rules:
    paths = sorted((path for path, name in module_of.items() if name == rule["module"]), key=natural)
    if not paths:
        raise RuntimeError(f"floorplan: no instance of {rule['module']}")
    chosen = paths if rule["instance"] == "*" else [paths[int(rule["instance"])]]
    # a row of "-" leaves the multipliers of the instance to the placer; the
    # optional columns "x0-x1" (inclusive) keep them to that part of the row
    row = None if rule["row"].strip() == "-" else int(rule["row"])
    columns = (rule.get("columns") or "-").strip()
    if row is None or columns == "-":
        span = None
    else:
        match = re.fullmatch(r"(\d+)-(\d+)", columns)
        if not match or int(match.group(1)) > int(match.group(2)):
            raise RuntimeError(f"floorplan: columns {columns!r} of {rule['module']} are not x0-x1")
        span = (int(match.group(1)), int(match.group(2)))
    for path in chosen:
        instances[path] = None if row is None else (row, span)

# MULTIPLIER ROWS
width = 0
multiplier_sites = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    if ctx.getBelType(bel) == "MULT18X18D":
        multiplier_sites.setdefault(location.y, []).append(location.x)


def region_of(place):
    row, span = place
    return f"multiplier_row_{row}" if span is None else f"multiplier_row_{row}_x{span[0]}_{span[1]}"


regions = {}
for place in sorted(set(place for place in instances.values() if place is not None),
                    key=lambda place: (place[0], place[1] or (-1, -1))):
    row, span = place
    if row not in multiplier_sites:
        raise RuntimeError(f"floorplan: row {row} has no multipliers (rows {sorted(multiplier_sites)})")
    x0, x1 = span if span is not None else (0, width - 1)
    regions[place] = sum(1 for x in multiplier_sites[row] if x0 <= x <= x1)
    ctx.createRectangularRegion(region_of(place), x0, row, x1, row)

# CONSTRAIN MULTIPLIERS
placed = {path: 0 for path in instances}
for name, cell in ctx.cells:
    if cell.type not in MULTIPLIER_TYPES:
        continue
    path = scope_of(cell)
    while path and path not in instances:
        path = path.rsplit(".", 1)[0] if "." in path else ""
    if path:
        if instances[path] is not None:
            ctx.constrainCellToRegion(name, region_of(instances[path]))
        placed[path] += 1

# Instances that share a region must fit its sites, or the placer would fail
# late and without naming the table.
demand = {}
for path, place in instances.items():
    if place is not None:
        demand[place] = demand.get(place, 0) + placed[path]
for place, count in sorted(demand.items(), key=lambda item: (item[0][0], item[0][1] or (-1, -1))):
    if count > regions[place]:
        raise RuntimeError(f"floorplan: {region_of(place)} has {regions[place]} multiplier sites "
                           f"for {count} multipliers")

for path, place in sorted(instances.items(), key=lambda item: natural(item[0])):
    if place is None:
        where = "any row"
    else:
        where = f"row {place[0]}" + ("" if place[1] is None else f", x {place[1][0]} to {place[1][1]}")
    print(f"floorplan: {path} ({module_of[path]}) -> {where}: {placed[path]} multipliers")
