import re
import sys
from collections import defaultdict

TOKEN = r"(?:\\.|[^\s()\\])+"
TRIPLE = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
INTERCONNECT = re.compile(rf"^\s*\(INTERCONNECT ({TOKEN}) ({TOKEN}) {TRIPLE}(?: {TRIPLE})?\)\s*$")
IOPATH = re.compile(rf"^\s*\(IOPATH (?:\((?:posedge|negedge) )?({TOKEN})\)? ({TOKEN}) {TRIPLE}(?: {TRIPLE})?\)\s*$")
SETUPHOLD = re.compile(rf"^\s*\(SETUPHOLD \((?:posedge|negedge) ({TOKEN})\) \((?:posedge|negedge) ({TOKEN})\) "
                       rf"{TRIPLE} {TRIPLE}\)\s*$")
INSTANCE = re.compile(rf"^\s*\(INSTANCE ?({TOKEN})?\)\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)\s*$')
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "CLKI"}


class SdfError(Exception):
    pass


def unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


def split_pin(token):
    name = unescape(token)
    cell, _, pin = name.rpartition("/")
    if not cell:
        raise SdfError(f"no pin in {token}")
    return cell, pin


def bounds(groups):
    """Least min and greatest max field of one or two (min:typ:max) triples, in ns."""
    values = [float(groups[index]) for index in (0, 2, 3, 5) if index < len(groups) and groups[index]]
    if not values:
        raise SdfError("empty delay triple")
    return min(values) / 1000.0, max(values) / 1000.0


class Sdf:
    """Interconnect, cell delays and timing checks of nextpnr's SDF, in ns."""

    def __init__(self, path):
        self.drivers = {}
        self.arcs = defaultdict(list)
        self.checks = defaultdict(list)
        cell = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if "(" not in line:
                    continue
                try:
                    match = INTERCONNECT.match(line)
                    if match:
                        low, high = bounds(match.groups()[2:])
                        self.drivers[split_pin(match[2])] = (split_pin(match[1]), low, high)
                        continue
                    match = IOPATH.match(line)
                    if match:
                        low, high = bounds(match.groups()[2:])
                        self.arcs[(cell, unescape(match[2]))].append((unescape(match[1]), low, high))
                        continue
                    match = SETUPHOLD.match(line)
                    if match:
                        setup = bounds(match.groups()[2:5])[1]
                        hold = bounds(match.groups()[5:8])[1]
                        key = (cell, unescape(match[1]))
                        clock = unescape(match[2])
                        self.checks[key] = [item for item in self.checks[key] if item[0] != clock] + [
                            (clock, max([setup] + [item[1] for item in self.checks[key] if item[0] == clock]),
                             max([hold] + [item[2] for item in self.checks[key] if item[0] == clock]))]
                        continue
                    match = INSTANCE.match(line)
                    if match:
                        cell = unescape(match[1] or "")
                        continue
                    if CELLTYPE.match(line):
                        continue
                except SdfError as error:
                    raise SdfError(f"{path}:{number}: {error}") from None
                stripped = line.strip()
                if stripped.startswith(("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER",
                                        "(TIMESCALE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK")):
                    continue
                raise SdfError(f"{path}:{number}: unparsed line: {stripped}")
        self.clock_pins = defaultdict(set)
        for (name, _), items in self.checks.items():
            self.clock_pins[name].update(clock for clock, _, _ in items)
        for (name, _), items in self.arcs.items():
            self.clock_pins[name].update(pin for pin, _, _ in items if pin in CLOCK_PINS)


class Analysis:
    """Least and greatest arrival at every pin, for each launching clock.

    A launch is a clock pin with an arc to an output. Its arrival starts with
    the delay of the clock from its source, the last pin walking back through
    cells with arcs (clock buffers, LUTs), so that two clocks from one source
    are compared on the same origin."""

    def __init__(self, sdf, clock_net, clock_edge):
        self.sdf = sdf
        self.clock_net = clock_net            # (cell, pin) -> clock net name
        self.clock_edge = clock_edge          # cell -> "posedge" or "negedge"
        self.memo = {}
        self.clock_memo = {}
        self.origins = defaultdict(set)       # clock net -> source pins
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

    def clock(self, cell, pin):
        """Source pin, least and greatest insertion delay of a clock pin."""
        key = (cell, pin)
        if key in self.clock_memo:
            return self.clock_memo[key]
        self.clock_memo[key] = None
        driver = self.sdf.drivers.get(key)
        if driver is None:
            result = (key, 0.0, 0.0)
        else:
            (source_cell, source_pin), low, high = driver
            arcs = [arc for arc in self.sdf.arcs.get((source_cell, source_pin), [])
                    if arc[0] not in self.sdf.clock_pins.get(source_cell, ())]
            if not arcs:
                result = ((source_cell, source_pin), low, high)
            else:
                found = [(self.clock(source_cell, arc[0]), arc) for arc in arcs]
                found = [(upstream, arc) for upstream, arc in found if upstream is not None]
                if not found:
                    raise SdfError(f"clock of {cell}.{pin} runs through a loop")
                origins = {upstream[0] for upstream, _ in found}
                if len(origins) != 1:
                    raise SdfError(f"clock of {cell}.{pin} has {len(origins)} sources")
                result = (origins.pop(), low + min(up[1] + arc[1] for up, arc in found),
                          high + max(up[2] + arc[2] for up, arc in found))
        self.clock_memo[key] = result
        return result

    def launch(self, cell, pin):
        net = self.clock_net.get((cell, pin))
        if net is None:
            raise SdfError(f"clock pin {cell}.{pin} has no net in the routed netlist")
        return net, self.clock_edge.get(cell, "posedge")

    def arrival(self, cell, pin):
        """Arrivals at an input pin: {(clock net, edge): (least, greatest)}."""
        key = (cell, pin)
        if key in self.memo:
            if self.memo[key] is None:
                raise SdfError(f"combinational loop through {cell}.{pin}")
            return self.memo[key]
        self.memo[key] = None
        result = {}
        driver = self.sdf.drivers.get(key)
        if driver is not None:
            (source_cell, source_pin), low, high = driver
            for launch, (early, late) in self.output(source_cell, source_pin).items():
                result[launch] = (early + low, late + high)
        self.memo[key] = result
        return result

    def output(self, cell, pin):
        key = (cell, "->" + pin)
        if key in self.memo:
            if self.memo[key] is None:
                raise SdfError(f"combinational loop through {cell}.{pin}")
            return self.memo[key]
        self.memo[key] = None
        result = {}
        for source, low, high in self.sdf.arcs.get((cell, pin), []):
            if source in self.sdf.clock_pins.get(cell, ()):
                origin, early, late = self.clock(cell, source)
                launch = self.launch(cell, source)
                self.origins[launch[0]].add(origin)
                found = {launch: (0.0, 0.0)}
                low, high = low + early, high + late
            else:
                found = self.arrival(cell, source)
            for launch, (early, late) in found.items():
                old = result.get(launch)
                new = (early + low, late + high)
                result[launch] = new if old is None else (min(old[0], new[0]), max(old[1], new[1]))
        self.memo[key] = result
        return result
