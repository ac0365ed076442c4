import csv
import fnmatch
import os

MULTIPLIER_TYPES = ("MULT18X18D", "ALU54B")


def scope_of(cell):
    for key in ("scopename", "hdlname"):
        if key in cell.attrs:
            value = str(cell.attrs[key].as_string() if hasattr(cell.attrs[key], "as_string") else cell.attrs[key])
            parts = value.split(" ")
            return ".".join(parts if key == "scopename" else parts[:-1])
    return ""


table = os.environ["FLOORPLAN_TABLE"]
with open(table, newline="") as handle:
    rules = [row for row in csv.DictReader(handle)]

# MULTIPLIER ROWS
width = 0
multiplier_rows = set()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    if ctx.getBelType(bel) == "MULT18X18D":
        multiplier_rows.add(location.y)

rows = sorted({int(rule["row"]) for rule in rules})
for row in rows:
    if row not in multiplier_rows:
        raise RuntimeError(f"floorplan: row {row} has no multipliers (rows {sorted(multiplier_rows)})")
    ctx.createRectangularRegion(f"multiplier_row_{row}", 0, row, width - 1, row)

# CONSTRAIN MULTIPLIERS
placed = {index: 0 for index in range(len(rules))}
for name, cell in ctx.cells:
    if cell.type not in MULTIPLIER_TYPES:
        continue
    scope = scope_of(cell)
    for index, rule in enumerate(rules):
        if fnmatch.fnmatchcase(scope, rule["scope"]):
            ctx.constrainCellToRegion(name, f"multiplier_row_{rule['row']}")
            placed[index] += 1
            break

for index, rule in enumerate(rules):
    print(f"floorplan: {rule['scope']} -> row {rule['row']}: {placed[index]} multipliers")
    if placed[index] == 0:
        raise RuntimeError(f"floorplan: no multiplier matches {rule['scope']}")
