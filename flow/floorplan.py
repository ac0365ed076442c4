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
    for path in chosen:
        # a row of "-" leaves the multipliers of the instance to the placer
        instances[path] = None if rule["row"].strip() == "-" else int(rule["row"])

# MULTIPLIER ROWS
width = 0
multiplier_rows = set()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    if ctx.getBelType(bel) == "MULT18X18D":
        multiplier_rows.add(location.y)

for row in sorted(set(row for row in instances.values() if row is not None)):
    if row not in multiplier_rows:
        raise RuntimeError(f"floorplan: row {row} has no multipliers (rows {sorted(multiplier_rows)})")
    ctx.createRectangularRegion(f"multiplier_row_{row}", 0, row, width - 1, row)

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
            ctx.constrainCellToRegion(name, f"multiplier_row_{instances[path]}")
        placed[path] += 1

for path, row in sorted(instances.items(), key=lambda item: natural(item[0])):
    where = f"row {row}" if row is not None else "any row"
    print(f"floorplan: {path} ({module_of[path]}) -> {where}: {placed[path]} multipliers")
