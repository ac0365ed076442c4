#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import random
import subprocess
import sys

import operators
import table

SOURCES = ["rtl/*/*.v", "rtl/*.v", "constraints/*.lpf", "mk/flow.mk"]


def source_files(root):
    """Committed files only, because the run copies only those."""
    listing = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True)
    if listing.returncode == 0:
        tracked = listing.stdout.split()
        found = [name for pattern in SOURCES for name in sorted(fnmatch.filter(tracked, pattern))]
    else:
        found = [os.path.relpath(path, root) for pattern in SOURCES
                 for path in sorted(glob.glob(os.path.join(root, pattern)))]
    return list(dict.fromkeys(found))


def candidates(root):
    found = []
    for relative in source_files(root):
        committed = subprocess.run(["git", "show", f"HEAD:{relative}"], cwd=root, capture_output=True, text=True)
        if committed.returncode == 0:
            lines = committed.stdout.splitlines()
        else:
            with open(os.path.join(root, relative)) as handle:
                lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            if not operators.is_code(relative, line):
                continue
            usable = [op for op in operators.for_file(relative) if op(line)]
            if usable:
                found.append((relative, index, lines, usable))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--table", default="scripts/mutants/table.csv")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=2)
    parser.add_argument("--settings", type=int, default=1)
    args = parser.parse_args()

    rows = table.read(args.table)
    taken = {(row["file"], row["anchor"]) for row in rows}
    pool = [item for item in candidates(args.root)
            if (item[0], item[2][item[1]].strip()) not in taken]
    rtl = [item for item in pool if item[0].startswith("rtl/")]
    settings = [item for item in pool if not item[0].startswith("rtl/")]
    if len(rtl) < args.rtl or len(settings) < args.settings:
        print(f"draw: {len(rtl)} RTL and {len(settings)} constraint or flow lines to draw from", file=sys.stderr)
        return 1

    generator = random.Random(args.seed)
    chosen = generator.sample(rtl, args.rtl) + generator.sample(settings, args.settings)
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    for path, index, lines, usable in chosen:
        operator = generator.choice(usable)
        original, mutated = operator(lines[index])
        rows.append({
            "id": str(next_id),
            "file": path,
            "anchor": lines[index].strip(),
            "before": lines[index - 1].strip() if index > 0 else "",
            "after": lines[index + 1].strip() if index + 1 < len(lines) else "",
            "operator": operator.__name__.replace("_", "-"),
            "original": original,
            "mutated": mutated,
            "status": "active",
            "note": f"drawn with seed {args.seed}",
        })
        print(f"row {next_id}: {path}:{index + 1} {operator.__name__}: {original!r} -> {mutated!r}")
        next_id += 1
    table.write(args.table, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
