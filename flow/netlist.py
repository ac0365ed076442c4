import json
from collections import Counter, defaultdict

LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
PACKED_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FF_TYPES = {"TRELLIS_FF"}
EBR_TYPES = {"DP16KD", "PDPW16KD"}
MULT_TYPES = {"MULT18X18D"}
SKIPPED = {"$scopeinfo"}


class NetlistError(Exception):
    pass


def load(path, top=None):
    with open(path) as handle:
        design = json.load(handle)
    return top_of(design, path, top)


def top_of(design, path, top=None):
    """The top module of a loaded netlist, or the one named."""
    modules = design.get("modules")
    if not modules:
        raise NetlistError(f"{path}: no modules")
    if top is None:
        tops = [name for name, module in modules.items()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top module ({tops})")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


def scopes(module):
    """Instance path to module name, from the $scopeinfo cells."""
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            found[name] = cell["attributes"].get("module_hdlname")
    return found


def cell_scope(name, cell, known):
    """Instance path of a cell, "" for the top level, None when unknown."""
    attributes = cell.get("attributes", {})
    if "scopename" in attributes:
        return attributes["scopename"].replace(" ", ".")
    if "hdlname" in attributes:
        parts = attributes["hdlname"].split(" ")
        return ".".join(parts[:-1])
    if cell["type"] not in EBR_TYPES | MULT_TYPES:
        return None
    # memories keep their hierarchical name, and a multiplier without a
    # scope is at the top level
    path = name.lstrip("\\")
    while "." in path:
        path = path.rsplit(".", 1)[0]
        if path in known:
            return path
    return ""


def attribute_scopes(module):
    """Scope of every cell. Cells without one (abc's LUTs) take the scope
    that most of their loads have, then that of their drivers."""
    known = scopes(module)
    cells = {name: cell for name, cell in module["cells"].items()
             if cell["type"] not in SKIPPED}
    scope = {name: cell_scope(name, cell, known) for name, cell in cells.items()}

    drivers = defaultdict(set)
    loads = defaultdict(set)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit].add(name)
                else:
                    loads[bit].add(name)

    def neighbours(name, toward_loads):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        wanted = "output" if toward_loads else "input"
        table = loads if toward_loads else drivers
        result = Counter()
        for port, bits in cell["connections"].items():
            if directions.get(port) != wanted:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    for other in table[bit]:
                        if other != name and scope[other] is not None:
                            result[scope[other]] += 1
        return result

    for toward_loads in (True, False):
        changed = True
        while changed:
            changed = False
            for name in cells:
                if scope[name] is None:
                    votes = neighbours(name, toward_loads)
                    if votes:
                        scope[name] = votes.most_common(1)[0][0]
                        changed = True
    return cells, scope, known


def carry_feeds(module):
    """LUT positions that nextpnr's packer adds to each CCU2C: a feed-in
    cell ahead of a chain, and a feed-out cell behind one whose carry-out
    is connected to anything but the next CCU2C."""
    carry_in = set()
    for cell in module["cells"].values():
        if cell["type"] == "CCU2C":
            bit = cell["connections"]["CIN"][0]
            if isinstance(bit, int):
                carry_in.add(bit)
    chained = {}
    other_reader = set()
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or (cell["type"] == "CCU2C" and port == "CIN"):
                continue
            other_reader.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        other_reader.update(bit for bit in port["bits"] if isinstance(bit, int))
    for name, cell in module["cells"].items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"].get("COUT", ["x"])[0]
            if isinstance(bit, int):
                chained[bit] = name
    feeds = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        cin = cell["connections"]["CIN"][0]
        cout = cell["connections"].get("COUT", ["x"])[0]
        extra = 0 if isinstance(cin, int) and cin in chained else 2
        if isinstance(cout, int) and (cout in other_reader or cout not in carry_in):
            extra += 2
        if extra:
            feeds[name] = extra
    return feeds


def resources(cell_type):
    return {
        "lut": LUT_WEIGHT.get(cell_type, 0),
        "cells": PACKED_WEIGHT.get(cell_type, 0),
        "ff": 1 if cell_type in FF_TYPES else 0,
        "ebr": 1 if cell_type in EBR_TYPES else 0,
        "mult18": 1 if cell_type in MULT_TYPES else 0,
    }
