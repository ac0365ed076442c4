"""Setup endpoints of each clock of a routed run, from nextpnr's SDF.

nextpnr names only the worst path of each clock. This report counts, for
every clock of the clock table with a single name, the flop and block inputs
whose latest arrival from a launch on the same clock exceeds the time to
their capture edge (the period, or half of it between opposite edges), and
lists the worst of them and the instances that hold them. Arrivals start at
the clock source, so both insertion delays are in the figures, and the setup
time of the input is added, as in the hold and related-clock figures of
flow/timing.py.

A missing or unreadable input stops the report with an error (exit status
2). Any endpoint over its bound makes the exit status 1, and the flow's seed
summary counts the run as failing. A clock of the table that no endpoint of
the design captures on is named as such.
"""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import sdf  # noqa: E402
import timing  # noqa: E402


def read_periods(path):
    periods = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = (row["clock"] or "").strip()
            if not name or "*" in name:
                continue
            periods[name] = 1000.0 / float(row["mhz"])
    if not periods:
        raise ValueError(f"{path}: no clock with a single name")
    return periods


def instance(cell):
    return ".".join(cell.split(".")[:2]) if "." in cell else "top"


def endpoints(routed, timing_data, periods):
    """(clock, figure, bound, cell, pin) of every same-clock setup check."""
    names = {}
    for name, net in routed.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name.replace("$glbnet$", ""))
    analysis = sdf.Analysis(timing_data, timing.ClockNets(routed, names), timing.flop_edges(routed))
    rows = []
    for (cell, pin), items in timing_data.checks.items():
        for clock_pin, setup_time, _ in items:
            capture, capture_edge = analysis.launch(cell, clock_pin)
            if capture not in periods:
                continue
            _, _, clock_arrival = analysis.clock(cell, clock_pin)
            for (launch, launch_edge), (_, late) in analysis.arrival(cell, pin).items():
                if launch != capture:
                    continue
                bound = periods[capture] if launch_edge == capture_edge else periods[capture] / 2
                rows.append((capture, late - clock_arrival + setup_time, bound, cell, pin))
    return rows


def report(rows, periods, top):
    lines = []
    by_clock = collections.defaultdict(list)
    for row in rows:
        by_clock[row[0]].append(row)
    missing = sorted(set(periods) - set(by_clock))
    for clock in sorted(by_clock):
        found = sorted(by_clock[clock], key=lambda row: row[2] - row[1])
        over = [row for row in found if row[1] > row[2]]
        lines.append(f"clock {clock}: period {periods[clock]:.3f} ns, {len(found)} endpoints, "
                     f"{len(over)} over their bound")
        for _, figure, bound, cell, pin in found[:top]:
            lines.append(f"  {figure:7.2f} ns of {bound:5.2f}  {cell}.{pin}")
        groups = collections.Counter(instance(row[3]) for row in over)
        for name, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"  over in {name}: {count}")
    return lines, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        periods = read_periods(args.clocks)
        routed = netlist.load(args.routed)
        timing_data = sdf.Sdf(args.sdf)
        rows = endpoints(routed, timing_data, periods)
    except (OSError, ValueError, KeyError, netlist.NetlistError, sdf.SdfError) as error:
        print(f"endpoints: {error}", file=sys.stderr)
        return 2
    lines, missing = report(rows, periods, args.top)
    over = sum(1 for row in rows if row[1] > row[2])
    # clocks of the table that this design does not have are named, not failed
    for clock in missing:
        lines.append(f"clock {clock}: no endpoint in this design")
    if over:
        lines.append(f"FAIL {over} endpoints over their bound")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
