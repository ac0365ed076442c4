#!/usr/bin/env python3

import argparse
import shutil
import sys
from collections import Counter
from pathlib import Path


def levels(lines):
    """Pin records in time order, with only the last mute and alarm value at each time."""
    last = {}
    for index, line in enumerate(lines):
        if line[:2] in ("M ", "A "):
            last[tuple(line.split()[:2])] = index
    kept, level = [], {}
    for index, line in enumerate(lines):
        if line[:2] in ("M ", "A "):
            kind, stamp, value = line.split()
            if last[(kind, stamp)] != index or level.get(kind) == value:
                continue
            level[kind] = value
        kept.append(line)
    return sorted(kept, key=lambda line: (int(line.split()[1]), line))


def pins(path):
    """Transmit frames and mute and alarm edges of one path log."""
    frames, lines, ended = [], [], False
    for line in path.read_text().splitlines():
        if line[:2] in ("P ", "M ", "A "):
            lines.append(line)
            if line.startswith("P ") and int(line.split()[2], 16) != 0:
                frames.append(line)
        elif line.startswith("Z ") and line.endswith(" end"):
            ended = True
    return levels(lines), frames, ended


def from_reset(records, start):
    """Records from the end of the reset on, with the mute and alarm levels held at that time."""
    level, before, after = {}, [], []
    for line in records:
        kind, stamp = line[0], int(line.split()[1])
        if kind in "MA" and stamp <= start:
            level[kind] = line.split()[2]
        elif stamp <= start:
            before.append(line)
        else:
            after.append(line)
    return before + [f"{kind} {start} {value}" for kind, value in sorted(level.items())] + after


def reset_end(records):
    """Time of the first transmit record, which the path sends once its reset has ended."""
    return next((int(line.split()[1]) for line in records if line.startswith("P ")), None)


def host(path):
    """Register reads and writes as the host saw them on MISO."""
    return [line for line in path.read_text().splitlines() if line.startswith("H ")]


def first_difference(want, got):
    first = next((i for i, (a, b) in enumerate(zip(want, got)) if a != b), None)
    if first is None and len(want) == len(got):
        return None
    at = first if first is not None else min(len(want), len(got))
    return at, want[at] if at < len(want) else "none", got[at] if at < len(got) else "none"


def compare(reference, netlist):
    passes, failures = [], []
    for path in range(4):
        name = f"path{path}.log"
        if not (reference / name).exists() or not (netlist / name).exists():
            failures.append(f"path {path}: {name} missing")
            continue
        want, want_data, want_end = pins(reference / name)
        got, got_data, got_end = pins(netlist / name)
        if not want_end or not got_end:
            failures.append(f"path {path}: {'RTL' if not want_end else 'netlist'} log has no end record")
            continue
        if not want_data:
            failures.append(f"path {path}: the RTL run transmitted no data, nothing to compare")
            continue

        # Power-up values before the first reset release are not defined by
        # the RTL (mute_hold starts at its asynchronous set in the netlist and
        # at 0 in the RTL run), so mute and alarm are compared from the end of
        # the reset on, by their levels at that time and every edge after it.
        start = reset_end(want)
        want, got = from_reset(want, start), from_reset(got, start)
        difference = first_difference(want, got)
        if difference is None:
            passes.append(f"path {path}: {len(want)} pin records equal from {start / 1e6:.2f} us on, "
                          f"{len(want_data)} frames carry data")
        else:
            at, a, b = difference
            missing = sum((Counter(want) - Counter(got)).values())
            failures.append(f"path {path}: pin record {at} differs: RTL {a}, netlist {b} "
                            f"({missing} of {len(want)} RTL records not in the netlist run)")

    if not (reference / "host.log").exists() or not (netlist / "host.log").exists():
        failures.append("host.log missing")
    else:
        want, got = host(reference / "host.log"), host(netlist / "host.log")
        difference = first_difference(want, got)
        if not want:
            failures.append("the RTL run made no register access")
        elif difference is None:
            passes.append(f"host: {len(want)} register accesses equal")
        else:
            at, a, b = difference
            failures.append(f"host: access {at} differs: RTL {a}, netlist {b}")
    return passes, failures


# PLANTED DIFFERENCES
def edit(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def flip_data_bit(lines):
    index = next(i for i, line in enumerate(lines)
                 if line.startswith("P ") and int(line.split()[2], 16) != 0)
    stamp, word = lines[index].split()[1:3]
    lines[index] = f"P {stamp} {int(word, 16) ^ 1:08x}"
    return lines


def drop_mute_edge(lines):
    edges = [i for i, line in enumerate(lines) if line.startswith("M ")]
    del lines[edges[-1]]
    return lines


def flip_read_bit(lines):
    index = next(i for i, line in enumerate(lines) if line.startswith("H ") and " read " in line)
    fields = lines[index].split()
    fields[4] = f"{int(fields[4], 16) ^ 0x100:08x}"
    lines[index] = " ".join(fields)
    return lines


def before_first_frame(records):
    def change(lines):
        at = next(i for i, line in enumerate(lines) if line.startswith("P "))
        start = int(lines[at].split()[1])
        return lines[:at] + [record.format(start=start) for record in records] + lines[at:]
    return change


PLANTS = [
    ("alarm of path 1 raised before the reset end and held", "path1.log",
     before_first_frame(["A {start} 1"]), "path 1: pin record"),
    ("mute of path 3 released at the reset end", "path3.log",
     before_first_frame(["M {start} 0"]), "path 3: pin record"),
    ("one data bit flipped on path 2", "path2.log", flip_data_bit, "path 2: pin record"),
    ("last mute edge of path 1 removed", "path1.log", drop_mute_edge, "path 1: pin record"),
    ("one register read bit flipped", "host.log", flip_read_bit, "host: access"),
    ("end record of path 3 removed", "path3.log",
     lambda lines: [line for line in lines if not line.startswith("Z ")], "no end record"),
    ("path 0 log removed", "path0.log", None, "path0.log missing"),
]


# Differences that end before the reset does and must not fail
IGNORED = [
    ("alarm pulse on path 2 during the reset", "path2.log",
     before_first_frame(["A {start} 1", "A {start} 0"])),
]


def selftest(reference, out):
    missed = 0
    if compare(reference, reference)[1]:
        print("FAIL selftest: the run differs from itself")
        missed += 1
    for name, log, change in IGNORED:
        planted = out / name.replace(" ", "_")
        shutil.rmtree(planted, ignore_errors=True)
        shutil.copytree(reference, planted)
        edit(planted / log, change)
        failures = compare(reference, planted)[1]
        if failures:
            print(f"FAIL selftest: planted {name} not ignored {failures}")
            missed += 1
        else:
            print(f"planted {name}: ignored")
    for name, log, change, message in PLANTS:
        planted = out / name.replace(" ", "_")
        shutil.rmtree(planted, ignore_errors=True)
        shutil.copytree(reference, planted)
        if change is None:
            (planted / log).unlink()
        else:
            edit(planted / log, change)
        failures = compare(reference, planted)[1]
        if any(message in failure for failure in failures):
            print(f"planted {name}: caught, {failures[0]}")
        else:
            print(f"FAIL selftest: planted {name} not caught {failures}")
            missed += 1
    print(f"compare_pins selftest: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="run of the RTL")
    parser.add_argument("netlist", type=Path, nargs="?", help="run of the synthesized netlist")
    parser.add_argument("--selftest", type=Path, metavar="DIR",
                        help="plant differences in copies of the reference run under DIR")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest(arguments.reference, arguments.selftest)
    if arguments.netlist is None:
        parser.error("a netlist run is needed")

    passes, failures = compare(arguments.reference, arguments.netlist)
    for line in passes:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"compare_pins: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
