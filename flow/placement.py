#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import netlist
import utilization

BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/(?P<site>\S+)$")
UNIT_COLOURS = {
    "canceller": (230, 60, 50), "solver": (60, 110, 240), "guard": (60, 200, 90),
    "receive": (240, 200, 40), "transmit": (240, 140, 30), "capture": (40, 200, 220),
    "control": (200, 80, 220), "clock": (255, 255, 255),
}
OTHER_COLOUR = (170, 170, 170)
SCALE = 5


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width]
                                  for channel in pixel) for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def placed_cells(routed):
    for name, cell in routed["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise netlist.NetlistError(f"cell {name} has no placement")
        match = BEL.match(bel)
        if not match:
            raise netlist.NetlistError(f"cell {name}: unparsed placement {bel}")
        yield name, cell["type"], int(match["x"]), int(match["y"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--rows", default="10,34,58")
    parser.add_argument("--grid", default="126,95")
    parser.add_argument("--output", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    try:
        routed = netlist.load(args.routed)
        module = netlist.load(args.netlist)
        budget = utilization.read_budget(args.budget)
        cells, scope, known = netlist.attribute_scopes(module)
        module_unit = {name: row["unit"] for row in budget for name in row["modules"]}
        placement = list(placed_cells(routed))
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"placement: {error}", file=sys.stderr)
        return 1

    def unit_of(name):
        if name not in cells or scope.get(name) is None:
            return "other"
        unit, _ = utilization.unit_of_scope(scope[name], known, module_unit)
        return unit or "other"

    # MULTIPLIERS PER ROW
    expected_rows = [int(row) for row in args.rows.split(",")]
    per_row = defaultdict(Counter)
    stray = []
    for name, kind, x, y in placement:
        if kind == "MULT18X18D":
            if y not in expected_rows:
                stray.append(f"{name} at row {y}")
            per_row[y][unit_of(name)] += 1
    units = sorted({unit for counts in per_row.values() for unit in counts})
    lines = [f"{'row':<6}{'total':>6}" + "".join(f"{unit:>11}" for unit in units)]
    for row in expected_rows:
        counts = per_row.get(row, Counter())
        lines.append(f"{row:<6}{sum(counts.values()):>6}" + "".join(f"{counts[unit]:>11}" for unit in units))
    lines.extend(f"FAIL multiplier off the multiplier rows: {item}" for item in stray)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

    # PICTURE
    grid_x, grid_y = (int(value) for value in args.grid.split(","))
    width = max([grid_x] + [x + 1 for _, _, x, _ in placement])
    height = max([grid_y] + [y + 1 for _, _, _, y in placement])
    logic = Counter()
    blocks = {}
    for name, kind, x, y in placement:
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            logic[(x, y)] += 1
        elif kind in ("MULT18X18D", "DP16KD", "ALU54B"):
            blocks[(x, y)] = UNIT_COLOURS.get(unit_of(name), OTHER_COLOUR)
    pixels = [(16, 16, 24)] * (width * SCALE * height * SCALE)
    for row in expected_rows:
        for dy in range(SCALE):
            start = (row * SCALE + dy) * width * SCALE
            pixels[start:start + width * SCALE] = [(36, 36, 70)] * (width * SCALE)
    for (x, y), count in logic.items():
        level = min(255, 50 + count * 6)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[(y * SCALE + dy) * width * SCALE + x * SCALE + dx] = (level, level, level)
    for (x, y), colour in blocks.items():
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[(y * SCALE + dy) * width * SCALE + x * SCALE + dx] = colour
    write_png(args.picture, width * SCALE, height * SCALE, pixels)
    return 1 if stray else 0


if __name__ == "__main__":
    sys.exit(main())
