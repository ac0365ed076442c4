#!/usr/bin/env python3
import argparse
import os
import sys

CHECKS = ("nextpnr", "timing", "endpoints", "placement", "io_budget")


def status(directory, check):
    path = os.path.join(directory, f"{check}.status")
    try:
        with open(path) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None


def clock_lines(directory):
    try:
        with open(os.path.join(directory, "timing.txt")) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return ["no timing report"]
    table = []
    for line in lines:
        if not line.strip():
            break
        table.append(line)
    return table[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("--output")
    parser.add_argument("directories", nargs="+")
    args = parser.parse_args()

    lines = [f"{'run':<28}" + "".join(f"{check:>11}" for check in CHECKS) + "   result"]
    passed = {}
    details = []
    for directory in args.directories:
        codes = [status(directory, check) for check in CHECKS]
        good = all(code == 0 for code in codes)
        passed[directory] = good
        name = os.path.basename(os.path.normpath(directory))
        lines.append(f"{name:<28}" + "".join(f"{'missing' if code is None else code:>11}" for code in codes)
                     + f"   {'PASS' if good else 'FAIL'}")
        details.append(f"{name}:")
        details.extend(f"  {line}" for line in clock_lines(directory))

    committed = [d for d in args.directories
                 if os.path.basename(os.path.normpath(d)).split("-")[1] == args.committed]
    others = [d for d in args.directories if d not in committed]
    problems = []
    if len(committed) != 1:
        problems.append(f"committed seed {args.committed} is not among the runs")
    elif not passed[committed[0]]:
        problems.append(f"committed seed {args.committed} fails")
    if others and not any(passed[d] for d in others):
        problems.append("no other seed passes")
    text = "\n".join(lines + [""] + details + [f"FAIL {problem}" for problem in problems]) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
