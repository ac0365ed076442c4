import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

MULTIPLIER_TYPES = ("MULT18X18D", "ALU54B")
MEMORY_TYPE = "DP16KD"
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


class FloorplanError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def span(text, what):
    """An inclusive range "a-b", or None for "-" or an empty field."""
    text = (text or "-").strip()
    if text == "-":
        return None
    match = re.fullmatch(r"(\d+)-(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise FloorplanError(f"floorplan: {what} {text!r} is not a range a-b")
    return int(match.group(1)), int(match.group(2))


def overcommitted(regions, demand):
    """Regions that ask for more sites than they have, alone or together with
    a region that overlaps them. regions maps a name to its set of sites."""
    found = []
    names = sorted(regions)
    for name in names:
        if demand.get(name, 0) > len(regions[name]):
            found.append(f"{name} has {len(regions[name])} sites for {demand[name]}")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if not regions[first] & regions[second]:
                continue
            union = len(regions[first] | regions[second])
            together = demand.get(first, 0) + demand.get(second, 0)
            if together > union:
                found.append(f"{first} and {second} overlap and have {union} sites together for {together}")
    return found


def unmatched(regions, demand):
    """Cells left without a site when every region's cells are matched to the
    sites of their region at once, which the pairwise count above cannot see
    for three or more overlapping regions. Meant for the few hundred
    multipliers and block RAMs."""
    slots = [name for name in sorted(regions) for _ in range(demand.get(name, 0))]
    owner_of = {}

    def assign(slot, seen):
        for site in sorted(regions[slots[slot]]):
            if site in seen:
                continue
            seen.add(site)
            if site not in owner_of or assign(owner_of[site], seen):
                owner_of[site] = slot
                return True
        return False

    return sum(1 for slot in range(len(slots)) if not assign(slot, set()))


def fit_problems(label, regions, demand):
    """Regions that cannot hold their cells, pair by pair and all at once."""
    found = [f"{label}: {text}" for text in overcommitted(regions, demand)]
    left = unmatched(regions, demand)
    if left:
        found.append(f"{label}: {left} of {sum(demand.values())} find no site in their regions together")
    return found


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def synthesized_scopes(path):
    """Instance path of every synthesized cell and the module of every instance."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", "flow/floorplan.py"))))
    import netlist
    with open(path) as handle:
        design = json.load(handle)
    top = netlist.top_of(design, path)
    _, scope, known = netlist.attribute_scopes(top)
    return scope, known


def synthesized_name(name, scope):
    # nextpnr names the parts of a split cell after it ($CCU2_COMB0, $RAMW ...)
    while name not in scope and "$" in name:
        name = name.rsplit("$", 1)[0]
    return name if name in scope else None


def top_level(name):
    """A cell named after a net of the top module, which the votes of the
    utilization report could otherwise give to a unit it feeds."""
    base = "" if name.startswith("$") else name.split("$")[0]
    return bool(base) and "." not in base


def pad_locations(cells):
    """Tile of every placed I/O cell by the port name it carries."""
    pads = {}
    for name, cell in cells.items():
        if cell.type == "TRELLIS_IO" and "BEL" in cell.attrs:
            place = re.fullmatch(r"X(\d+)/Y(\d+)/\w+", str(cell.attrs["BEL"]))
            if place:
                pads[name.split("$")[0]] = (int(place.group(1)), int(place.group(2)))
    return pads


def pin_sites(ctx, cells, rules, slice_sites, problems):
    logic_columns = sorted({x for x, _, _ in slice_sites["TRELLIS_FF"]})
    pads = pad_locations(cells)
    flop_bels = defaultdict(list)
    comb_bels = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        location = ctx.getBelLocation(bel)
        if kind == "TRELLIS_FF":
            flop_bels[(location.x, location.y)].append((location.z, bel))
        elif kind == "TRELLIS_COMB":
            comb_bels[(location.x, location.y, location.z)] = bel

    def lut_of(cell):
        """The LUT that feeds the flop's DI input, which nextpnr packs into the
        flop's own half slice (its site is one below the flop's)."""
        for port, info in cell.ports:
            if port == "DI" and info.net is not None:
                driver = info.net.driver.cell
                if driver is None or driver.type != "TRELLIS_COMB":
                    raise FloorplanError(f"floorplan: {cell.name} takes DI from no logic cell")
                return driver
        return None

    for rule in rules:
        for column in ("cells", "anchor", "column", "row"):
            if not (rule.get(column) or "").strip():
                raise FloorplanError(f"floorplan: a pinned-site row has no {column}")
        pattern = re.compile(rule["cells"])
        grouped = defaultdict(list)
        for name in cells:
            match = pattern.fullmatch(name)
            if match and cells[name].type == "TRELLIS_FF":
                grouped[match.groupdict().get("path") or ""].append(name)
        if not grouped:
            problems.append(f"pinned site {rule['cells']!r} matches no flop")
            continue
        for path, names in sorted(grouped.items()):
            anchor = rule["anchor"].replace("{path}", path)
            if anchor not in pads:
                problems.append(f"pinned site {rule['cells']!r}: pad {anchor} has no location")
                continue
            x, y = pads[anchor]
            depth = int(rule["column"])
            near = sorted(logic_columns, key=lambda column: (abs(column - x), column))
            if not 1 <= depth <= len(near):
                problems.append(f"pinned site {rule['cells']!r}: no logic column {depth} from {anchor}")
                continue
            tile = (near[depth - 1], y + int(rule["row"]))
            # a flop with a LUT of its own needs the logic site of its half slice too
            free = [(z, bel) for z, bel in sorted(flop_bels.get(tile, []))
                    if ctx.checkBelAvail(bel) and ctx.checkBelAvail(comb_bels[(*tile, z - 1)])]
            if len(free) < len(names):
                problems.append(f"pinned site {rule['cells']!r}: tile X{tile[0]}/Y{tile[1]} has "
                                f"{len(free)} free flop sites for {len(names)}")
                continue
            for name, (z, bel) in zip(sorted(names, key=natural), free):
                cell = cells[name]
                lut = lut_of(cell)
                if cell.bel or (lut is not None and lut.bel):
                    problems.append(f"pinned site: {name} is already placed")
                    continue
                ctx.bindBel(bel, cell, STRENGTH_USER)  # noqa: F821, nextpnr's global
                if lut is not None:
                    ctx.bindBel(comb_bels[(*tile, z - 1)], lut, STRENGTH_USER)  # noqa: F821
                if not ctx.isBelLocationValid(bel, False):
                    problems.append(f"pinned site: {name} makes tile X{tile[0]}/Y{tile[1]} invalid "
                                    "(clock, reset or edge differ from its other flops)")
            print(f"floorplan: pinned X{tile[0]}/Y{tile[1]} beside {anchor}: {', '.join(sorted(names, key=natural))}")


def main(ctx):
    rules = read_table(os.environ["FLOORPLAN_TABLE"])
    # nextpnr's cell map can be walked only by a plain loop
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    scope, known = synthesized_scopes(os.environ["FLOORPLAN_NETLIST"])

    # INSTANCES
    # Instances of one module are numbered in natural order of their paths, so
    # that DL0, DL1, UL0 and UL1 (or path[0] to path[3]) get 0 to 3.
    def instances_of(module, number):
        paths = sorted((path for path, name in known.items() if name == module), key=natural)
        if not paths:
            raise FloorplanError(f"floorplan: no instance of {module}")
        if number == "*":
            return paths
        if int(number) >= len(paths):
            raise FloorplanError(f"floorplan: {module} has no instance {number}")
        return [paths[int(number)]]

    # A row of "-" leaves the multipliers of the instance to the placer. The
    # optional columns "x0-x1" keep them to that part of the row, the
    # optional logic rows "y0-y1" keep the logic of the instance to those rows
    # of the same columns, and the optional memory rows "y0-y1" keep its
    # block RAMs to those rows of the same columns.
    instances = {}
    for rule in rules:
        row = None if rule["row"].strip() == "-" else int(rule["row"])
        columns = span(rule.get("columns"), f"columns of {rule['module']}")
        logic = span(rule.get("logic"), f"logic rows of {rule['module']}")
        memory = span(rule.get("memory"), f"memory rows of {rule['module']}")
        for path in instances_of(rule["module"], rule["instance"]):
            instances[path] = (row, columns, logic, memory)

    def owner(path):
        while path and path not in instances:
            path = path.rsplit(".", 1)[0] if "." in path else ""
        return path

    # DEVICE
    width = 0
    multiplier_sites = defaultdict(set)
    memory_sites = set()
    slice_sites = defaultdict(set)
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        kind = ctx.getBelType(bel)
        width = max(width, location.x + 1)
        if kind == "MULT18X18D":
            multiplier_sites[location.y].add(location.x)
        elif kind == MEMORY_TYPE:
            memory_sites.add((location.x, location.y))
        elif kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            slice_sites[kind].add((location.x, location.y, location.z))

    def rectangle(kind, x0, y0, x1, y1):
        return {site for site in slice_sites[kind] if x0 <= site[0] <= x1 and y0 <= site[1] <= y1}

    # MULTIPLIER REGIONS
    def multiplier_region(row, columns):
        return f"multiplier_row_{row}" if columns is None else f"multiplier_row_{row}_x{columns[0]}_{columns[1]}"

    regions = {}
    for row, columns in sorted({place[:2] for place in instances.values() if place[0] is not None},
                                  key=lambda place: (place[0], place[1] or (-1, -1))):
        if row not in multiplier_sites:
            raise FloorplanError(f"floorplan: row {row} has no multipliers (rows {sorted(multiplier_sites)})")
        x0, x1 = columns if columns is not None else (0, width - 1)
        name = multiplier_region(row, columns)
        regions[name] = {(x, row) for x in multiplier_sites[row] if x0 <= x <= x1}
        ctx.createRectangularRegion(name, x0, row, x1, row)

    multipliers = Counter()
    for name, cell in cells.items():
        if cell.type not in MULTIPLIER_TYPES:
            continue
        path = owner(scope.get(synthesized_name(name, scope)) or "")
        if path:
            row, columns, _, _ = instances[path]
            if row is not None:
                ctx.constrainCellToRegion(name, multiplier_region(row, columns))
            multipliers[path] += 1

    # Instances that share a region, or overlapping regions together, must fit
    # their sites, or the placer would fail late and without naming the table.
    demand = Counter()
    for path, (row, columns, _, _) in instances.items():
        if row is not None:
            demand[multiplier_region(row, columns)] += multipliers[path]
    problems = fit_problems("multipliers", regions, demand)

    # MEMORY REGIONS
    # The block RAMs of an instance with memory rows are kept to those rows
    # within its columns. The placer legalises block RAMs and multipliers
    # together, early, before the logic, so the logic still follows them.
    memory_regions = {}
    for path, (_, columns, _, memory) in instances.items():
        if memory is not None:
            x0, x1 = columns if columns is not None else (0, width - 1)
            name = f"memory_{path}"
            memory_regions[path] = name
            sites_here = {(x, y) for x, y in memory_sites if x0 <= x <= x1 and memory[0] <= y <= memory[1]}
            if not sites_here:
                raise FloorplanError(f"floorplan: memory rows {memory[0]}-{memory[1]} of {path} hold no block RAM "
                                     f"in columns {x0}-{x1} (rows {sorted({y for _, y in memory_sites})}, "
                                     f"columns {min(x for x, _ in memory_sites)}-{max(x for x, _ in memory_sites)})")
            regions[name] = sites_here
            ctx.createRectangularRegion(name, x0, memory[0], x1, memory[1])

    memories = Counter()
    for name, cell in cells.items():
        if cell.type != MEMORY_TYPE:
            continue
        path = owner(scope.get(synthesized_name(name, scope)) or "")
        if path in memory_regions:
            ctx.constrainCellToRegion(name, memory_regions[path])
            memories[path] += 1
    memory_demand = {memory_regions[path]: count for path, count in memories.items()}
    for path, name in memory_regions.items():
        if not memories[path]:
            problems.append(f"block RAMs: {path} has memory rows but no block RAM")
    problems.extend(fit_problems("block RAMs", {name: regions[name] for name in memory_regions.values()},
                                 memory_demand))

    # LOGIC REGIONS
    # Every slice cell whose synthesized instance path lies under the
    # instance is kept there, so a unit is matched by its hierarchy and not by
    # the names of its cells.
    logic_regions = {}
    for path, (row, columns, logic, _) in instances.items():
        if logic is not None:
            x0, x1 = columns if columns is not None else (0, width - 1)
            logic_regions[path] = (f"logic_{path}", x0, logic[0], x1, logic[1])
            ctx.createRectangularRegion(*logic_regions[path])

    logic_cells = defaultdict(Counter)
    for name, cell in cells.items():
        if cell.type not in SLICE_TYPES or top_level(name):
            continue
        path = owner(scope.get(synthesized_name(name, scope)) or "")
        if path in logic_regions:
            # a RAM's write cell shares the slice of its logic cells
            ctx.constrainCellToRegion(name, logic_regions[path][0])
            if cell.type != "TRELLIS_RAMW":
                logic_cells[path][cell.type] += 1

    for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        sites = {name: rectangle(kind, *bounds) for name, *bounds in logic_regions.values()}
        wanted = {logic_regions[path][0]: counts[kind] for path, counts in logic_cells.items()}
        problems.extend(f"{kind} cells: {text}" for text in overcommitted(sites, wanted))
    if problems:
        raise FloorplanError("floorplan: " + "; ".join(problems))

    # PAD GROUPS
    # Cells that must sit together beside a pad, such as the arrival
    # samplers of a receive path and the toggle that they sample, whose
    # delay from the toggle is bounded by a quarter of clk_cxl. Each row
    # names its cells by a pattern with a path group, the pad by a port name
    # with {path} in it, and the box by the columns in from the pad's edge
    # and the rows on each side of the pad.
    group_table = os.environ.get("FLOORPLAN_GROUPS", "")
    if group_table:
        logic_columns = sorted({x for x, _, _ in slice_sites["TRELLIS_FF"]})
        pads = pad_locations(cells)
        for rule in read_table(group_table):
            pattern = re.compile(rule["cells"])
            grouped = defaultdict(list)
            for name in cells:
                match = pattern.fullmatch(name)
                if match and cells[name].type in SLICE_TYPES:
                    grouped[match.group("path")].append(name)
            if not grouped:
                problems.append(f"group {rule['cells']!r} matches no cell")
            for path, names in sorted(grouped.items()):
                anchor = rule["anchor"].replace("{path}", path)
                if anchor not in pads:
                    problems.append(f"group {rule['cells']!r}: pad {anchor} has no location")
                    continue
                x, y = pads[anchor]
                depth, half = int(rule["columns"]), int(rule["rows"])
                near = sorted(logic_columns, key=lambda column: abs(column - x))[:depth]
                bounds = (min(near), y - half, max(near), y + half)
                region = f"group_{anchor}"
                ctx.createRectangularRegion(region, *bounds)
                for name in names:
                    ctx.constrainCellToRegion(name, region)
                flops = sum(1 for name in names if cells[name].type == "TRELLIS_FF")
                room = len(rectangle("TRELLIS_FF", *bounds))
                if flops > room:
                    problems.append(f"group {region} has {room} flop sites for {flops}")
                print(f"floorplan: {region} -> x {bounds[0]} to {bounds[2]}, y {bounds[1]} to {bounds[3]}: "
                      f"{len(names)} cells ({', '.join(sorted(names))})")
    if problems:
        raise FloorplanError("floorplan: " + "; ".join(problems))

    # PINNED SITES
    # Flops bound to one tile beside a pad before placement, such as the
    # arrival samplers of a receive path and the toggle that they sample.
    # Their delay from the toggle is bounded by a quarter of clk_cxl, but the
    # crossing nets are not timed, so the placer does not pull them together,
    # and a falling-edge flop can join no tile that holds rising-edge flops.
    # Each row names its flops by a pattern with a path group, the pad by a
    # port name with {path} in it, the tile by its logic column counted in
    # from the pad's edge (1 is the nearest) and its row offset from the pad.
    # A flop that finds no free site, a tile with no flop sites, or a tile
    # that the binding makes invalid (a clock, reset or edge that its other
    # flops do not share) stops the run.
    site_table = os.environ.get("FLOORPLAN_SITES", "")
    if site_table:
        pin_sites(ctx, cells, read_table(site_table), slice_sites, problems)
    if problems:
        raise FloorplanError("floorplan: " + "; ".join(problems))

    # SUMMARY
    for path, (row, columns, logic, memory) in sorted(instances.items(), key=lambda item: natural(item[0])):
        where = "any row" if row is None else f"row {row}" + (
            "" if columns is None else f", x {columns[0]} to {columns[1]}")
        print(f"floorplan: {path} ({known[path]}) -> {where}: {multipliers[path]} multipliers")
        if logic is not None:
            print(f"floorplan: {path} ({known[path]}) -> logic in rows {logic[0]} to {logic[1]}: "
                  f"{logic_cells[path]['TRELLIS_COMB']} logic cells, {logic_cells[path]['TRELLIS_FF']} flops")
        if memory is not None:
            print(f"floorplan: {path} ({known[path]}) -> block RAMs in rows {memory[0]} to {memory[1]}: "
                  f"{memories[path]} block RAMs")


if "ctx" in globals():
    try:
        main(ctx)
    except FloorplanError as error:
        raise FloorplanError(f"{error} (floorplan table {os.environ.get('FLOORPLAN_TABLE', 'not set')})") from None
