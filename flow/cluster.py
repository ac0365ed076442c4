"""Pre-route step of nextpnr: moves small groups of flops next to an anchor cell.

The synchronizer flops of each clock gate must sit beside its clock buffer,
but regions that hold flops in place made the static placer's final
legalisation stall on the whole design, so this step runs after placement
instead: each named flop moves to the free flop site nearest its anchor where
nextpnr finds the slice valid (shared clock, reset, enable and modes), at
most a given Manhattan distance away in tiles. Only flops that take their
data on the bypass input M move, since DI comes from the LUT of the same
slice.

The table (FLOORPLAN_CLUSTERS) has the columns cells, anchor and reach:
cells is a pattern of flop names with a path group, anchor the name of the
anchor cell with {path} in it. A row that matches nothing, an anchor that is
missing or unplaced, or a flop that takes DI stops the run. A flop that finds
no valid free site within reach stays where the placer put it, and the log
says so.
"""
import csv
import os
import re
from collections import defaultdict


class ClusterError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        for column in ("cells", "anchor", "reach"):
            if not (row.get(column) or "").strip():
                raise ClusterError(f"cluster: {path}: a row has no {column}")
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main(ctx):
    table = os.environ.get("FLOORPLAN_CLUSTERS", "")
    if not table:
        raise ClusterError("cluster: FLOORPLAN_CLUSTERS names no table")
    rules = read_table(table)

    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # free flop sites by tile
    sites = defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            sites[(location.x, location.y)].append((location.z, bel))

    def tile_of(bel):
        location = ctx.getBelLocation(bel)
        return location.x, location.y

    def port_net(cell, port):
        for name, info in cell.ports:
            if name == port:
                return info.net
        return None

    def move(cell, anchor_tile, reach):
        """Bind cell at the nearest valid free site within reach of anchor_tile."""
        old_bel, strength = cell.bel, cell.belStrength
        if distance(tile_of(old_bel), anchor_tile) == 0:
            return old_bel, 0
        tiles = sorted((tile for tile in sites if distance(tile, anchor_tile) <= reach),
                       key=lambda tile: (distance(tile, anchor_tile), tile))
        for tile in tiles:
            if distance(tile, anchor_tile) >= distance(tile_of(old_bel), anchor_tile):
                return old_bel, distance(tile_of(old_bel), anchor_tile)
            for _, bel in sorted(sites[tile]):
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.unbindBel(old_bel)
                ctx.bindBel(bel, cell, STRENGTH_STRONG)  # noqa: F821, nextpnr's global
                if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
                    return bel, distance(tile, anchor_tile)
                ctx.unbindBel(bel)
                ctx.bindBel(old_bel, cell, strength)
        return None, distance(tile_of(old_bel), anchor_tile)

    moved = 0
    stayed = 0
    for rule in rules:
        pattern = re.compile(rule["cells"])
        reach = int(rule["reach"])
        grouped = defaultdict(list)
        for name in cells:
            match = pattern.fullmatch(name)
            if match and cells[name].type == "TRELLIS_FF":
                grouped[match.groupdict().get("path") or ""].append(name)
        if not grouped:
            raise ClusterError(f"cluster: {rule['cells']!r} matches no flop")
        for path, names in sorted(grouped.items()):
            anchor_name = rule["anchor"].replace("{path}", path)
            anchor = cells.get(anchor_name)
            if anchor is None or not anchor.bel:
                raise ClusterError(f"cluster: anchor {anchor_name} is missing or unplaced")
            anchor_tile = tile_of(anchor.bel)
            for name in sorted(names, key=natural):
                cell = cells[name]
                if port_net(cell, "DI") is not None:
                    raise ClusterError(f"cluster: {name} takes DI from a LUT and cannot move alone")
                before = cell.bel
                after, steps = move(cell, anchor_tile, reach)
                if after is None:
                    stayed += 1
                    print(f"cluster: {name} stays at {before}, {steps} tiles from {anchor_name}: "
                          f"no valid free flop site within {reach} tiles")
                    continue
                if after != before:
                    moved += 1
                print(f"cluster: {name} {before} -> {after}, {steps} tiles from {anchor_name}")
    print(f"cluster: {moved} flops moved, {stayed} left where the placer put them")


if "ctx" in globals():
    main(ctx)  # noqa: F821, nextpnr's global
