import collections
import json
import re
import sys

COMBINATIONAL = {"LUT4": 1, "CCU2C": 2, "PFUMX": 0, "L6MUX21": 0}


# Every LUT4 and CCU2C is charged to the first register, multiplier or RAM
# that it feeds, and the totals are listed by register name.
def main():
    netlist = json.load(open(sys.argv[1]))
    top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("error: no single top module in " + sys.argv[1])
    cells = top[0]["cells"]

    names = {}
    for name, net in top[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    def inputs(cell):
        return [bit for port, direction in cell["port_directions"].items() if direction == "input"
                for bit in cell["connections"][port] if isinstance(bit, int)]

    owner = {}
    for name, cell in cells.items():
        if cell["type"] in COMBINATIONAL:
            continue
        if cell["type"] == "TRELLIS_FF":
            name = names.get(cell["connections"]["Q"][0], name)
        group = re.sub(r"\[\d+\]", "", name)
        stack, seen = inputs(cell), set()
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in seen:
                continue
            seen.add(source)
            if cells[source]["type"] in COMBINATIONAL:
                owner.setdefault(source, group)
                stack += inputs(cells[source])

    totals = collections.Counter()
    for source, group in owner.items():
        totals[group] += COMBINATIONAL[cells[source]["type"]]
    unowned = sum(COMBINATIONAL[c["type"]] for n, c in cells.items()
                  if c["type"] in COMBINATIONAL and n not in owner)

    print("%6d  total, of which %d feed no register" % (sum(totals.values()) + unowned, unowned))
    for group, count in totals.most_common():
        print("%6d  %s" % (count, group))


if __name__ == "__main__":
    main()
