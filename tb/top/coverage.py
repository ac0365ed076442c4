#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", type=Path)
    parser.add_argument("--under", default="rtl/")
    parser.add_argument("--target", type=float, required=True)
    arguments = parser.parse_args()

    lines = {}
    current = None
    for line in arguments.info.read_text().splitlines():
        if line.startswith("SF:"):
            name = line[3:]
            current = name[name.find(arguments.under):] if arguments.under in name else None
        elif line.startswith("DA:") and current:
            number, count = line[3:].split(",")[:2]
            key = (current, int(number))
            lines[key] = max(lines.get(key, 0), int(count))
    if not lines:
        print(f"coverage: no line of {arguments.under} in {arguments.info}")
        return 1

    files = sorted({name for name, _ in lines})
    for name in files:
        hit = sum(1 for (f, _), count in lines.items() if f == name and count > 0)
        total = sum(1 for f, _ in lines if f == name)
        print(f"{name:40s} {hit:6d} / {total:6d}  {100.0 * hit / total:5.1f} %")
    hit = sum(1 for count in lines.values() if count > 0)
    share = 100.0 * hit / len(lines)
    verdict = "meets" if share >= arguments.target else "misses"
    print(f"line coverage {hit} / {len(lines)} = {share:.1f} %, {verdict} the {arguments.target:.0f} % target")
    return 0 if share >= arguments.target else 1


if __name__ == "__main__":
    sys.exit(main())
