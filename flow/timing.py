#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import re
import sys
from collections import defaultdict

import netlist
import sdf

FMAX = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock +'(?P<clock>[^']+)': (?P<fmax>[\d.]+) MHz "
                  r"\((?P<result>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
RELATED = re.compile(r"^(Info|ERROR|Warning): Max frequency for (?P<launch>.+?) -> (?P<capture>.+?): [-\d.]+ MHz "
                     r"\((?P<result>PASS|FAIL) at [\d.]+ MHz\)$")
DELAY = re.compile(r"^Info: Max delay (?P<launch>.+?) +-> (?P<capture>.+?) *: (?P<delay>[-\d.]+) ns$")
CLOCK_DELAY = re.compile(r"^Info: Clock to clock delay .+: [-\d.]+ ns$")
EMPTY_CLOCK = re.compile(r"^Info: Clock '(?P<clock>[^']+)' has no interior paths$")
BLANK = re.compile(r"^(Info:)?\s*$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
HOLD_HEAD = re.compile(r"^(Info|ERROR|Warning): Hold/min time violation for (clock '(?P<clock>[^']+)'|"
                       r"path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):$")
HOLD_LINE = re.compile(r"^Info: +hold +[-\d.]+ +(?P<slack>[-\d.]+) ")

SYNCHRONIZERS = {"sync_bit", "reset_sync"}
HANDSHAKES = {"cdc_handshake"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO",
              "EHXPLLL", "DCCA", "IOLOGIC", "SIOLOGIC", "OSCG", "USRMCLK"}


class ReportError(Exception):
    pass


def clock_edge(event):
    event = event.strip()
    if event == "<async>":
        return event, None
    edge, _, name = event.partition(" ")
    if edge not in ("posedge", "negedge") or not name:
        raise ReportError(f"unparsed clock event '{event}'")
    return name.replace("$glbnet$", ""), edge


def clock_name(event):
    return clock_edge(event)[0]


def parse_log(path):
    """Fmax and cross-domain summary of the last timing analysis in the log,
    the failing related-clock lines and nextpnr's hold violations."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise ReportError(f"{path}: nextpnr did not finish normally")
    starts = [index for index, line in enumerate(lines) if FMAX.match(line)]
    if not starts:
        raise ReportError(f"{path}: no Fmax section")
    start = starts[-1]
    while start > 0 and FMAX.match(lines[start - 1]):
        start -= 1
    clocks, delays, quiet, related = {}, {}, set(), []
    index = start
    while index < len(lines) and not lines[index].startswith("Info: Slack histogram"):
        line = lines[index]
        index += 1
        match = FMAX.match(line)
        if match:
            clocks[match["clock"].replace("$glbnet$", "")] = {
                "fmax": float(match["fmax"]), "target": float(match["target"]), "result": match["result"]}
            continue
        match = DELAY.match(line)
        if match:
            delays[(clock_name(match["launch"]), clock_name(match["capture"]))] = float(match["delay"])
            continue
        match = RELATED.match(line)
        if match:
            if match["result"] != "PASS":
                related.append(" ".join(line.split(": ", 1)[1].split()))
            continue
        match = EMPTY_CLOCK.match(line)
        if match:
            quiet.add(match["clock"].replace("$glbnet$", ""))
            continue
        if CLOCK_DELAY.match(line) or BLANK.match(line):
            continue
        raise ReportError(f"{path}: unparsed line in the timing summary: {line}")
    if index == len(lines):
        raise ReportError(f"{path}: no slack histogram after the timing summary")
    # the lines on clocks without interior paths come before the Fmax lines
    for line in lines[:start]:
        match = EMPTY_CLOCK.match(line)
        if match:
            quiet.add(match["clock"].replace("$glbnet$", ""))
    return clocks, delays, quiet, related, parse_hold(lines, start)


def parse_hold(lines, end):
    """nextpnr's own hold violations of the routed design, as (launch,
    capture, slack). They are listed after the routing and before the last
    Fmax section, at most ten of them."""
    routed = [index for index, line in enumerate(lines[:end]) if line.startswith("Info: Routing complete.")]
    first = routed[-1] if routed else 0
    count, found, current = None, [], None
    for line in lines[first:end]:
        match = HOLD_COUNT.match(line)
        if match:
            count = int(match["count"])
            continue
        match = HOLD_HEAD.match(line)
        if match:
            clock = match["clock"]
            current = (clock or match["launch"], clock or match["capture"])
            continue
        match = HOLD_LINE.match(line)
        if match and current:
            found.append(tuple(name.replace("$glbnet$", "") for name in current) + (float(match["slack"]),))
            current = None
    if count is not None and not found:
        raise ReportError(f"nextpnr lists {count} hold violations but none was parsed")
    if count is None and found:
        raise ReportError("hold violations without their count line")
    return count or 0, found


def read_expected(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ReportError(f"{path}: no clocks listed")
    expected, related, skew = [], {}, {}
    for row in rows:
        if not row["clock"]:
            continue
        expected.append((row["clock"], float(row["mhz"])))
        source, phase = (row.get("source") or "").strip(), (row.get("phase") or "").strip()
        if bool(source) != bool(phase):
            raise ReportError(f"{path}: clock {row['clock']} needs both a source and a phase, or neither")
        if source:
            related[row["clock"]] = (source, float(row["mhz"]), float(phase))
            if not (row.get("skew") or "").strip():
                raise ReportError(f"{path}: related clock {row['clock']} has no skew")
            skew[row["clock"]] = float(row["skew"])
    return expected, related, skew


def find_related(related, name):
    for pattern, figures in related.items():
        if fnmatch.fnmatchcase(name, pattern):
            return pattern, figures
    return None, None


def sampler_spacing(related, capture):
    """Least time between two edges of the clocks that share the source and
    frequency of the capture clock, both edges of each counted, or None when
    the capture clock has no such partner. A group of such clocks samples one
    signal at every edge, so its arrival bound is that spacing."""
    _, figures = find_related(related, capture)
    group = [phase for source, mhz, phase in related.values() if (source, mhz) == figures[:2]] if figures else []
    if len(group) < 2:
        return None
    phases = sorted({(phase + offset) % 360.0 for phase in group for offset in (0.0, 180.0)})
    gaps = [(phases[(index + 1) % len(phases)] - phase) % 360.0 or 360.0 for index, phase in enumerate(phases)]
    return min(gaps) / 360.0 * 1000.0 / figures[1]


def edge_distance(related, launch, launch_edge, capture, capture_edge):
    """Time from a launch edge to the next capture edge of a clock of the same
    source and frequency, or None when the clocks are not related."""
    first, second = find_related(related, launch)[1], find_related(related, capture)[1]
    if not first or not second or first[:2] != second[:2]:
        return None
    start = first[2] + (180.0 if launch_edge == "negedge" else 0.0)
    end = second[2] + (180.0 if capture_edge == "negedge" else 0.0)
    degrees = (end - start) % 360.0 or 360.0
    return degrees / 360.0 * 1000.0 / first[1]


def lut_is_or(cell):
    """True when a LUT gives the OR of its connected inputs, whatever the rest."""
    initval = str(cell.get("parameters", {}).get("INITVAL", ""))
    if initval.startswith("0b"):
        initval = initval[2:]
    if len(initval) != 16 or set(initval) - {"0", "1"}:
        return False
    connected = [index for index, port in enumerate("ABCD")
                 if any(isinstance(bit, int) for bit in cell["connections"].get(port, []))]
    for row in range(16):
        expected = any((row >> index) & 1 for index in connected)
        if (initval[15 - row] == "1") != expected:
            return False
    return True


class Cone:
    """Combinational fan-in of a cell input in the routed netlist."""

    def __init__(self, routed):
        self.cells = routed["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = name

    def clocked(self, registers, clock):
        """The flops among registers that run on the given clock."""
        return {name for name in registers
                if any(found == clock for found, _ in self.register_clocks({name}, self.clock_nets))}

    def register_clocks(self, registers, names):
        """Clock and edge of every flop among the given registers."""
        found = set()
        for name in registers:
            cell = self.cells[name]
            if cell["type"] != "TRELLIS_FF":
                continue
            bits = cell["connections"].get("CLK", [])
            if not bits or not isinstance(bits[0], int) or bits[0] not in names:
                continue
            edge = "negedge" if cell.get("parameters", {}).get("CLKMUX") == "INV" else "posedge"
            found.add((names[bits[0]], edge))
        return found

    def sources(self, cell_name, port, direct=False):
        """Logic, LUT RAMs and registers behind a cell input. With direct, only
        the registers reached without passing through a LUT RAM."""
        logic, rams, registers = set(), set(), set()
        stack = [(bit, False) for bit in self.cells[cell_name]["connections"].get(port, []) if isinstance(bit, int)]
        seen = set()
        while stack:
            bit, behind_ram = stack.pop()
            driver = self.driver.get(bit)
            if driver is None or (driver, behind_ram) in seen:
                continue
            seen.add((driver, behind_ram))
            cell = self.cells[driver]
            if cell["type"] in SEQUENTIAL:
                if not (direct and behind_ram):
                    registers.add(driver)
                continue
            is_ram = cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
            if is_ram:
                rams.add(driver)
            else:
                logic.add(driver)
            directions = cell.get("port_directions", {})
            for input_port, bits in cell["connections"].items():
                if directions.get(input_port) == "input" and input_port not in ("WCK", "WRE"):
                    # the write side of a LUT RAM is behind it, the read address is not
                    through = behind_ram or (is_ram and input_port not in ("A", "B", "C", "D"))
                    stack.extend((bit, through) for bit in bits if isinstance(bit, int))
        return logic, rams, registers


class Captures:
    """Flops whose output net carries async_reg, from the synthesized netlist."""

    def __init__(self, module):
        self.cells = module["cells"]
        marked = set()
        for net in module.get("netnames", {}).values():
            if str(net.get("attributes", {}).get("async_reg", "")).lower() in ("true", "1", "00000000000000000000000000000001"):
                marked.update(bit for bit in net["bits"] if isinstance(bit, int))
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, port))
        self.marked = marked

    def capture(self, name):
        """A marked flop whose output feeds only the data inputs of flops."""
        cell = self.cells.get(name)
        if cell is None or cell["type"] != "TRELLIS_FF":
            return False
        outputs = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
        if not outputs or not all(bit in self.marked for bit in outputs):
            return False
        loads = [load for bit in outputs for load in self.loads[bit]]
        return bool(loads) and all(self.cells[load]["type"] == "TRELLIS_FF" and port == "DI"
                                   for load, port in loads)


def clock_of(cell, port, clock_nets):
    """Name of the net on a cell's clock port, or None."""
    bits = cell["connections"].get(port, [])
    return clock_nets.get(bits[0]) if bits and isinstance(bits[0], int) else None


def dual_clock_rams(routed, cone):
    """Distributed and block RAMs written on one clock and read on another."""
    names = cone.clock_nets
    found = defaultdict(set)
    for name, cell in routed["cells"].items():
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            write = clock_of(cell, "WCK", names)
            readers = set()
            for port in ("A", "B", "C", "D"):
                for register in cone.sources(name, port)[2]:
                    clock = clock_of(routed["cells"][register], "CLK", names)
                    if clock:
                        readers.add(clock)
            memory = name.split("$")[0].rsplit(".", 2)[0]
            for read in readers - {write}:
                found[(write, read, "distributed RAM")].add(memory)
        elif cell["type"] == "DP16KD":
            write, read = clock_of(cell, "CLKA", names), clock_of(cell, "CLKB", names)
            if write and read and write != read:
                found[(write, read, "block RAM")].add(name.rsplit(".", 2)[0])
    return found


def dsp_clock_mismatches(routed, clock_nets):
    """Multiplier registers clocked by a net other than the cell's CLK0.

    nextpnr times every register of a MULT18X18D on CLK0, but when two
    multipliers of different clocks share a DSP slice, the packer moves one of
    them to CLK1..CLK3, so its paths are timed against the wrong clock."""
    found = []
    for name, cell in sorted(routed["cells"].items()):
        if cell["type"] not in ("MULT18X18D", "ALU54B"):
            continue
        first = clock_of(cell, "CLK0", clock_nets)
        for parameter, value in sorted(cell.get("parameters", {}).items()):
            if parameter.startswith("REG_") and parameter.endswith("_CLK") and value not in ("NONE", "CLK0"):
                clock = clock_of(cell, value, clock_nets)
                if clock != first:
                    found.append((name, parameter, clock, first))
    return found


def module_of(cell_name, synth_cells, scope, known):
    path = scope.get(cell_name)
    while path:
        if path in known:
            return known[path], path
        path = path.rsplit(".", 1)[0] if "." in path else ""
    return None, None


def read_quasi_static(path):
    """Settings read across a clock without a synchronizer, each with its reason."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    table = []
    for row in rows:
        if not row.get("reason", "").strip():
            raise ReportError(f"{path}: {row.get('source')} has no reason")
        table.append((row["capture"], re.compile(row["source"])))
    return table


def quasi_static(table, capture, sources):
    return bool(sources) and all(any(clock == capture and pattern.fullmatch(name) for clock, pattern in table)
                                 for name in sources)


def classify(endpoint, port, cone, synth_cells, scope, known, captures, sources=(), table=()):
    module, path = module_of(endpoint, synth_cells, scope, known)
    logic, rams, registers = cone.sources(endpoint, port)
    if rams and not sources:
        return "dual-clock RAM", path, True
    if module in SYNCHRONIZERS:
        # An OR of flops can only assert the reset early or release it for an
        # instant, and the two stages absorb such a release.
        if logic and port == "LSR" and all(cone.cells[cell]["type"] == "TRELLIS_COMB"
                                           and cone.cells[cell]["parameters"].get("MODE", "LOGIC") == "LOGIC"
                                           and lut_is_or(cone.cells[cell]) for cell in logic) \
                and all(cone.cells[cell]["type"] == "TRELLIS_FF" for cell in registers):
            return "OR of registered resets", path, True
        if logic:
            return "logic before synchronizer", path, False
        return "two-flop synchronizer", path, True
    if not logic and port in ("DI", "M") and captures.capture(endpoint):
        return "async_reg capture", path or "top", True
    capture_clock = cone.register_clocks({endpoint}, cone.clock_nets)
    if capture_clock and quasi_static(table, next(iter(capture_clock))[0], sources):
        return "quasi-static setting", path or "top", True
    if module in HANDSHAKES:
        held = all(module_of(source, synth_cells, scope, known)[1] == path for source in registers)
        if held and not logic:
            return "held data", path, True
        return "handshake data from outside its cell", path, False
    return "unsynchronized", path or "top", False


class ClockNets:
    """Net on a cell pin of the routed netlist, by the names of the report."""

    def __init__(self, routed, names):
        self.cells = routed["cells"]
        self.names = names

    def get(self, key):
        cell = self.cells.get(key[0])
        bits = cell["connections"].get(key[1], []) if cell else []
        return self.names.get(bits[0]) if bits and isinstance(bits[0], int) else None


def flop_edges(routed):
    return {name: "negedge" if cell.get("parameters", {}).get("CLKMUX") == "INV" else "posedge"
            for name, cell in routed["cells"].items() if cell["type"] == "TRELLIS_FF"}


def sdf_checks(timing, analysis, related, skew, periods):
    """Hold slack of every checked cell input and the setup figure of every
    related-clock endpoint, from the routed delays of the SDF.

    A launch counts for hold when it runs on the capture clock, on a clock
    related to it in the clock table or on a clock with the same source pin.
    Arrivals start at the clock source, so the insertion delays of launch and
    capture are both in the figures. Launch and capture are taken at the same
    corner, the least delays of the SDF or the greatest, because a clock path
    that both share cannot be fast and slow at once. Between two related
    clocks the table's assumed skew of both is added, because nextpnr gives
    the global network no delay."""
    hold, setup = {}, {}
    for (cell, pin), items in sorted(timing.checks.items()):
        for clock_pin, setup_time, hold_time in items:
            capture, capture_edge = analysis.launch(cell, clock_pin)
            origin, clock_early, clock_late = analysis.clock(cell, clock_pin)
            for (launch, launch_edge), (early, late) in sorted(analysis.arrival(cell, pin).items()):
                extra = 0.0
                if launch == capture or analysis.origins.get(launch) == {origin}:
                    margin = 0.0 if launch_edge == capture_edge else periods(capture) / 2
                else:
                    distance = edge_distance(related, launch, launch_edge, capture, capture_edge)
                    if distance is None:
                        continue
                    extra = skew[find_related(related, launch)[0]] + skew[find_related(related, capture)[0]]
                    setup[(cell, pin, launch, launch_edge)] = (
                        max(late - clock_late, early - clock_early) + setup_time + extra, distance)
                    margin = periods(capture) - distance
                slack = min(early - clock_early, late - clock_late) + margin - hold_time - extra
                if capture not in hold or slack < hold[capture][0]:
                    hold[capture] = (slack, f"{launch} -> {cell}.{pin}")
    return hold, setup


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--quasi-static")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        clocks, pair_delays, quiet, related_failures, (hold_count, hold_violations) = parse_log(args.log)
        expected, related, skew = read_expected(args.clocks)
        table = read_quasi_static(args.quasi_static) if args.quasi_static else []
        with open(args.report) as handle:
            report = json.load(handle)
        if "detailed_net_timings" not in report:
            raise ReportError(f"{args.report}: no detailed net timings (run with --detailed-timing-report)")
        for name, figures in report.get("fmax", {}).items():
            name = name.replace("$glbnet$", "")
            if name not in clocks:
                raise ReportError(f"clock {name} is in the report but not in the log summary")
            clocks[name]["target"] = figures["constraint"]
            clocks[name]["fmax"] = figures["achieved"]
        if len(report.get("fmax", {})) != len(clocks):
            raise ReportError("the report and the log list different clocks")
        module = netlist.load(args.netlist)
        routed = netlist.load(args.routed)
        timing = sdf.Sdf(args.sdf)
    except (OSError, ValueError, KeyError, re.error, ReportError, netlist.NetlistError, sdf.SdfError) as error:
        print(f"timing: {error}", file=sys.stderr)
        return 1

    failures = []
    lines = []

    # CLOCKS
    for pattern, mhz in expected:
        matches = [name for name in clocks if fnmatch.fnmatchcase(name, pattern)]
        for name in sorted(quiet):
            if fnmatch.fnmatchcase(name, pattern) and name not in clocks:
                clocks[name] = {"fmax": None, "target": mhz, "result": "no interior paths"}
        if not matches and not any(fnmatch.fnmatchcase(name, pattern) for name in quiet):
            failures.append(f"clock {pattern}: not in the timing report")
        for name in matches:
            if clocks[name]["fmax"] is not None and abs(clocks[name]["target"] / mhz - 1.0) > 1e-4:
                failures.append(f"clock {name}: constrained to {clocks[name]['target']} MHz, expected {mhz}")
    for name in clocks:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern, _ in expected):
            failures.append(f"clock {name}: not in the expected clock list")

    crossings = []
    cells, scope, known = netlist.attribute_scopes(module)
    cone = Cone(routed)
    captures = Captures(module)
    clock_nets = {}
    for name, net in routed.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                clock_nets.setdefault(bit, name.replace("$glbnet$", ""))
    cone.clock_nets = clock_nets
    for name, parameter, clock, first in dsp_clock_mismatches(routed, clock_nets):
        failures.append(f"multiplier {name}: {parameter} is on {clock}, but nextpnr times the cell on CLK0 ({first})")

    # HOLD
    # nextpnr checks hold itself and lists up to ten violations; the slack of
    # every clock comes from the SDF.
    failures.extend(f"nextpnr related-clock path: {line}" for line in related_failures)
    for launch, capture, slack in hold_violations:
        failures.append(f"nextpnr hold violation {launch} -> {capture}: {slack:.2f} ns")
    if hold_count > len(hold_violations):
        failures.append(f"nextpnr lists {hold_count} hold violations, {len(hold_violations)} shown")

    def period(name):
        if name not in clocks:
            raise ReportError(f"clock {name} has no constraint")
        return 1000.0 / clocks[name]["target"]

    try:
        analysis = sdf.Analysis(timing, ClockNets(routed, clock_nets), flop_edges(routed))
        hold, related_setup = sdf_checks(timing, analysis, related, skew, period)
    except (sdf.SdfError, ReportError, KeyError) as error:
        print(f"timing: hold analysis: {error}", file=sys.stderr)
        return 1
    try:
        for net in report["detailed_net_timings"]:
            launch, launch_edge = clock_edge(net["event"])
            for endpoint in net["endpoints"]:
                capture, capture_edge = clock_edge(endpoint["event"])
                longest = endpoint["delay"][1]
                if capture == "<async>":
                    continue
                if endpoint["cell"] not in routed["cells"]:
                    raise ReportError(f"endpoint {endpoint['cell']} is not in the routed netlist")
                # The report gives one launch clock per net, so flops of other
                # clocks behind the same logic are found from the netlist.
                registers = cone.sources(endpoint["cell"], endpoint["port"])[2]
                launches = cone.register_clocks(registers, clock_nets)
                if launch != "<async>":
                    launches.add((launch, launch_edge))
                for source, source_edge in sorted(launches):
                    if source == capture:
                        continue
                    distance = edge_distance(related, source, source_edge, capture, capture_edge)
                    delay = longest
                    if distance is not None and not cone.sources(endpoint["cell"], endpoint["port"])[1]:
                        # routed delay with both insertion delays, the setup
                        # time and the assumed skew of the two global clocks
                        kind, good = "related clock, edge bound", True
                        path = module_of(endpoint["cell"], cells, scope, known)[1] or "top"
                        figures = related_setup.get((endpoint["cell"], endpoint["port"], source, source_edge))
                        if figures is None:
                            raise ReportError(f"no SDF figure for {source} -> {endpoint['cell']}.{endpoint['port']}")
                        delay = figures[0]
                    else:
                        direct = cone.sources(endpoint["cell"], endpoint["port"], direct=True)[2]
                        kind, path, good = classify(endpoint["cell"], endpoint["port"], cone, cells, scope, known,
                                                    captures, cone.clocked(direct, source), table)
                        if kind == "async_reg capture":
                            # a sampler of a clock group with several phases
                            # must settle before the next edge of the group
                            distance = sampler_spacing(related, capture)
                            kind = "async_reg capture" if distance is None else "async_reg phase sampler"
                    crossings.append((source, capture, endpoint["cell"], endpoint["port"], kind, path, good, delay,
                                      distance))
    except (KeyError, ValueError, ReportError) as error:
        print(f"timing: unparsed report entry: {error}", file=sys.stderr)
        return 1

    lines.append(f"{'clock':<24}{'target MHz':>12}{'Fmax MHz':>10}{'setup ns':>10}{'hold ns':>9}  result")
    for name, figures in sorted(clocks.items()):
        if figures["fmax"] is None:
            shortest, where = hold.get(name, (None, None))
            text = "-" if shortest is None else f"{shortest:.2f}"
            if shortest is not None and shortest < 0:
                failures.append(f"clock {name}: hold slack {shortest:.2f} ns ({where})")
            lines.append(f"{name:<24}{figures['target']:>12.2f}{'-':>10}{'-':>10}{text:>9}  no interior paths")
            continue
        period = 1000.0 / figures["target"]
        slack = period - 1000.0 / figures["fmax"]
        shortest, where = hold.get(name, (None, None))
        if shortest is None:
            failures.append(f"clock {name}: no hold figure")
            shortest = float("nan")
        good = figures["result"] == "PASS" and slack >= 0 and shortest >= 0
        if not good:
            failures.append(f"clock {name}: setup slack {slack:.2f} ns, hold slack {shortest:.2f} ns ({where})")
        lines.append(f"{name:<24}{figures['target']:>12.2f}{figures['fmax']:>10.2f}{slack:>10.2f}{shortest:>9.2f}  "
                     f"{'PASS' if good else 'FAIL'}")
    # clocks that nextpnr does not constrain, such as one made by logic
    for name, (shortest, where) in sorted(hold.items()):
        if name not in clocks:
            good = shortest >= 0
            if not good:
                failures.append(f"clock {name}: hold slack {shortest:.2f} ns ({where})")
            lines.append(f"{name:<24}{'-':>12}{'-':>10}{'-':>10}{shortest:>9.2f}  {'PASS' if good else 'FAIL'}")

    # CROSSINGS
    lines.append("")
    lines.append(f"{'launch':<24}{'capture':<24}{'kind':<28}{'delay ns':>9}{'bound ns':>9}  result  endpoint")
    for pair in pair_delays:
        if "<async>" not in pair and not any((c[0], c[1]) == pair for c in crossings):
            failures.append(f"crossing {pair[0]} -> {pair[1]}: in the log but without endpoints")
    for launch, capture, cell, port, kind, path, good, longest, distance in sorted(crossings):
        if capture not in clocks:
            failures.append(f"crossing into {capture}: clock has no constraint")
            continue
        bound = distance if distance is not None else 1000.0 / clocks[capture]["target"]
        within = longest <= bound
        if not (good and within):
            failures.append(f"crossing {launch} -> {capture} at {cell}.{port}: {kind}, {longest:.2f} ns")
        lines.append(f"{launch:<24}{capture:<24}{kind:<28}{longest:>9.2f}{bound:>9.2f}  "
                     f"{'PASS' if good and within else 'FAIL':<6}  {path}: {cell}.{port}")
    rams = dual_clock_rams(routed, cone)
    for (write, read, kind), memories in sorted(rams.items()):
        for memory in sorted(memories):
            lines.append(f"{write:<24}{read:<24}{'dual-clock ' + kind:<28}{'':>9}{'':>9}  "
                         f"{'listed':<6}  {memory}")
    unclocked = sum(1 for pair in pair_delays if "<async>" in pair)
    lines.append("")
    lines.append(f"{len(crossings)} crossing endpoints, {unclocked} clock pairs with unclocked I/O")
    lines.extend(f"FAIL {failure}" for failure in failures)

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
