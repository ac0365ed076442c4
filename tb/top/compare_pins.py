#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path


def pins(path):
    """Transmit frames and mute and alarm edges of one path log, as written."""
    frames, lines = [], []
    for line in path.read_text().splitlines():
        if line[:2] in ("P ", "M ", "A "):
            lines.append(line)
            if line.startswith("P ") and int(line.split()[2], 16) != 0:
                frames.append(line)
    return lines, frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="run of the RTL")
    parser.add_argument("netlist", type=Path, help="run of the synthesized netlist")
    arguments = parser.parse_args()

    failures = 0
    for path in range(4):
        name = f"path{path}.log"
        if not (arguments.reference / name).exists() or not (arguments.netlist / name).exists():
            print(f"FAIL path {path}: {name} missing")
            failures += 1
            continue
        want, want_data = pins(arguments.reference / name)
        got, got_data = pins(arguments.netlist / name)
        if not want_data:
            print(f"FAIL path {path}: the RTL run transmitted no data, nothing to compare")
            failures += 1
            continue
        first = next((i for i, (a, b) in enumerate(zip(want, got)) if a != b), None)
        if first is None and len(want) == len(got):
            print(f"path {path}: {len(want)} pin records equal, {len(want_data)} frames carry data")
        else:
            at = first if first is not None else min(len(want), len(got))
            print(f"FAIL path {path}: pin record {at} differs: RTL "
                  f"{want[at] if at < len(want) else 'none'}, netlist {got[at] if at < len(got) else 'none'}")
            failures += 1
    print(f"compare_pins: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
