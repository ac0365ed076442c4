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


def power_up(records):
    """First transmit frame, the time from which the path sends after its reset."""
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

        # Every record counts from power-up on, the mute and alarm levels at
        # time 0 included.
        first = power_up(want)
        difference = first_difference(want, got)
        if not any(line.startswith(("M 0 ", "A 0 ")) for line in want):
            failures.append(f"path {path}: the RTL run logged no mute or alarm level at power-up")
        elif difference is None:
            passes.append(f"path {path}: {len(want)} pin records equal from power-up on, first frame "
                          f"at {(first or 0) / 1e6:.2f} us, {len(want_data)} frames carry data")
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
        return lines[:at] + [record.format(start=start, half=start // 2, later=start // 2 + 1000000)
                             for record in records] + lines[at:]
    return change


def at_power_up(kind):
    """The level of mute or alarm at time 0 inverted."""
    def change(lines):
        at = next(i for i, line in enumerate(lines) if line.startswith(f"{kind} 0 "))
        lines[at] = f"{kind} 0 {1 - int(lines[at].split()[2])}"
        return lines
    return change


PLANTS = [
    ("alarm of path 1 raised before the reset end and held", "path1.log",
     before_first_frame(["A {start} 1"]), "path 1: pin record"),
    ("mute of path 3 released at the reset end", "path3.log",
     before_first_frame(["M {start} 0"]), "path 3: pin record"),
    ("alarm of path 2 low for 1 us during the reset", "path2.log",
     before_first_frame(["A {half} 0", "A {later} 1"]), "path 2: pin record"),
    ("alarm of path 0 inverted at power-up", "path0.log", at_power_up("A"), "path 0: pin record"),
    ("mute of path 2 inverted at power-up", "path2.log", at_power_up("M"), "path 2: pin record"),
    ("one data bit flipped on path 2", "path2.log", flip_data_bit, "path 2: pin record"),
    ("last mute edge of path 1 removed", "path1.log", drop_mute_edge, "path 1: pin record"),
    ("one register read bit flipped", "host.log", flip_read_bit, "host: access"),
    ("end record of path 3 removed", "path3.log",
     lambda lines: [line for line in lines if not line.startswith("Z ")], "no end record"),
    ("path 0 log removed", "path0.log", None, "path0.log missing"),
]


def selftest(reference, out):
    missed = 0
    if compare(reference, reference)[1]:
        print("FAIL selftest: the run differs from itself")
        missed += 1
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
