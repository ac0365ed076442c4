"""Count the six-cycle schedules of the Gauss-Seidel sweep for each set of look-ahead coefficients."""

import argparse
import itertools
import sys

# Two complex multiplier groups and two row adders. A product is formed in its
# multiplier cycle and added to its row in the next cycle, which is the time
# used here. A word made in adder cycle t is an operand in cycle t + 1, so a
# product that needs it is added in t + 2 at the earliest. pi_3(m-1) is made in
# cycle 0 and pi_3(m) in cycle 6. A row adds one product per cycle.
PERIOD = 6


def schedules(rows, needs, groups=2):
    """Every assignment of adder cycles to the twelve products that meets the rules above."""
    products = [p for terms in rows.values() for p in terms]
    row_of = {p: r for r, terms in rows.items() for p in terms}
    found = []
    for times in itertools.product(range(-2, 7), repeat=3):
        final = dict(zip(("pi_0", "pi_1", "pi_2"), times), pi_3=6)

        def earliest(p, cycle):
            low = -99
            for kind, word in needs[p]:
                if kind == "new":
                    low = max(low, final[word] + 2)
                elif kind == "last":
                    low = max(low, final[word] - PERIOD + 2)
                else:
                    low = max(low, max(cycle[q] for q in word) + 2)
            return low

        def place(cycle, busy, index):
            if index == len(products):
                if all(max(cycle[p] for p in rows[r]) == final[r] for r in rows):
                    found.append(dict(cycle))
                return
            p = products[index]
            row = row_of[p]
            for t in range(earliest(p, cycle), final[row] + 1):
                if busy.get(t % PERIOD, 0) >= groups:
                    continue
                if any(cycle.get(q) == t for q in rows[row]):
                    continue
                if row == "pi_0" and index > 0 and row_of[products[index - 1]] == "pi_0" \
                        and cycle[products[index - 1]] >= t:
                    continue
                cycle[p] = t
                busy[t % PERIOD] = busy.get(t % PERIOD, 0) + 1
                place(cycle, busy, index + 1)
                busy[t % PERIOD] -= 1
                del cycle[p]

        place({}, {}, 0)
    return found


def sweep(row_1, row_2):
    """Row 0 adds its products in the order of pt_1, pt_2, pt_3, and rows 1 and 2 are given."""
    rows = dict(pi_0=["r01", "r02", "r03"], pi_1=list(row_1), pi_2=list(row_2), pi_3=["r30", "r31", "r32"])
    needs = {"r01": [("last", "pi_1")], "r02": [("last", "pi_2")], "r03": [("last", "pi_3")],
             "r30": [("new", "pi_0")], "r31": [("new", "pi_1")], "r32": [("new", "pi_2")]}
    needs.update(row_1)
    needs.update(row_2)
    return rows, needs


LAST_2, LAST_3 = [("last", "pi_2")], [("last", "pi_3")]
CASES = {
    # rows as in the canceller arithmetic document
    "serial": sweep({"r10": [("new", "pi_0")], "r12": LAST_2, "r13": LAST_3},
                    {"r20": [("new", "pi_0")], "r21": [("new", "pi_1")], "r23": LAST_3}),
    # row 1 from v2 and la_13 only
    "la_13": sweep({"r10*v2": [("sum", ("r01", "r02"))], "r12": LAST_2, "la13": LAST_3},
                   {"r20": [("new", "pi_0")], "r21": [("new", "pi_1")], "r23": LAST_3}),
    # rows 1 and 2 from v2, with la_13 and la_23
    "la_13 la_23": sweep({"r10*v2": [("sum", ("r01", "r02"))], "r12": LAST_2, "la13": LAST_3},
                         {"r20*v2": [("sum", ("r01", "r02"))], "la23": LAST_3, "r21": [("new", "pi_1")]}),
    # row 1 from v1, with la_12 and la_13
    "la_12 la_13": sweep({"r10*v1": [("sum", ("r01",))], "la12": LAST_2, "la13": LAST_3},
                         {"r20": [("new", "pi_0")], "r21": [("new", "pi_1")], "r23": LAST_3}),
    # the look-ahead sweep of the solver document
    "la_12 la_13 la_23": sweep({"r10*v1": [("sum", ("r01",))], "la12": LAST_2, "la13": LAST_3},
                               {"r20*v2": [("sum", ("r01", "r02"))], "la23": LAST_3,
                                "r21": [("new", "pi_1")]}),
}
EXPECTED = {"serial": 0, "la_13": 0, "la_13 la_23": 0, "la_12 la_13": 0, "la_12 la_13 la_23": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail unless the counts are the expected ones")
    parser.add_argument("--groups", type=int, default=2, help="complex multiplier groups of the sweep")
    args = parser.parse_args()
    wrong = 0
    for name, (rows, needs) in CASES.items():
        found = schedules(rows, needs, args.groups)
        print("%-20s %d schedules" % (name, len(found)))
        for cycle in found:
            if len(found) <= 4:
                print("    " + " ".join("%s@%d" % (p, t) for p, t in sorted(cycle.items(), key=lambda item: item[1])))
        wrong += len(found) != EXPECTED[name]
    if args.check and wrong:
        print("FAIL %d counts differ from the expected ones" % wrong)
        sys.exit(1)


if __name__ == "__main__":
    main()
