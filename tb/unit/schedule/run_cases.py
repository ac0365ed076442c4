"""Run the step-size schedule unit cases against the model and the corrupted-vector check."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl", "canceller", "step_schedule.v")

# samples per case, the loop case runs the model's closed loop and is slow
CASES = {"stress": 20000, "loop": 40000, "floor": 12000, "trim": 16000}
BRANCHES = ("climbs", "restarts", "rises", "moves", "waits", "floors")

# what the vectors of a directed case must contain, as the generator counts it
REACH = {"floor": "at the follow floor", "trim": "trims"}


def run(cmd, cwd=None):
    result = subprocess.run(cmd, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(log):
    lines = [line for line in log.splitlines() if line.startswith(("PASS", "FAIL"))]
    return lines[-1] if lines else "FAIL no verdict"


# Each directed case must fail on a copy of the unit without its rule.
RULES = {"floor": ("localparam FOLLOW_FLOOR = 4;", "localparam FOLLOW_FLOOR = 0;"),
         "trim": ("wire       trim_far   = ", "wire       trim_far   = 1'b1 || ")}


def simulate(case_dir, rtl=RTL):
    vvp = os.path.join(case_dir, "tb.vvp")
    code, log = run(["iverilog", "-g2005", "-Wall", "-o", vvp, os.path.join(HERE, "tb_schedule.v"), rtl])
    if code != 0:
        return "FAIL compile", log
    code, log = run(["vvp", "-n", vvp], cwd=case_dir)
    return verdict(log), log


def counts(log):
    """Branch counts of the run, by name."""
    for line in log.splitlines():
        if line.startswith("climbs"):
            return {name: int(value) for value, name in
                    (item.strip().rsplit(" ", 1)[::-1] for item in line.replace("samples at k_mu 0", "floors")
                     .split(","))}
    return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="share of each case's samples")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    failed = 0
    for case in args.cases:
        case_dir = os.path.abspath(os.path.join(args.out, case))
        samples = max(500, int(CASES[case] * args.scale))
        code, log = run([sys.executable, os.path.join(HERE, "schedule_vectors.py"), "--out", case_dir,
                         "--case", case, "--samples", str(samples)])
        if code != 0:
            print("%-9s FAIL vector generation\n%s" % (case, log))
            failed += 1
            continue
        generated = log
        result, log = simulate(case_dir)
        with open(os.path.join(case_dir, "sim.log"), "w") as f:
            f.write(log)
        reached = counts(log)
        # the stress case must reach every branch of the unit
        missing = [name for name in BRANCHES if not reached.get(name)]
        if case == "stress" and missing and result.startswith("PASS"):
            result = "FAIL branches not reached: %s" % " ".join(missing)
        if case in REACH:
            found = re.search(r"(\d+) %s" % REACH[case], generated)
            reached[REACH[case]] = int(found.group(1)) if found else 0
            if not reached[REACH[case]] and result.startswith("PASS"):
                result = "FAIL vectors hold no sample %s" % REACH[case]
        print("%-9s %s (%s)" % (case, result, ", ".join("%s %d" % item for item in reached.items())))
        failed += not result.startswith("PASS")

    # The compare must catch one wrong step size in the middle of the first case.
    source = os.path.abspath(os.path.join(args.out, args.cases[0]))
    bad = os.path.abspath(os.path.join(args.out, "corrupt"))
    shutil.rmtree(bad, ignore_errors=True)
    if os.path.isfile(os.path.join(source, "vectors.hex")):
        shutil.copytree(source, bad)
        path = os.path.join(bad, "vectors.hex")
        lines = open(path).read().split("\n")
        row = len(lines) // 2
        fields = lines[row].split(" ")
        fields[6] = format(int(fields[6], 16) ^ 1, "x")
        lines[row] = " ".join(fields)
        open(path, "w").write("\n".join(lines))
        result, log = simulate(bad)
        caught = result.startswith("FAIL") and "ERROR n=%d " % row in log
    else:
        result, caught, row = "FAIL no first case to corrupt", False, -1
    print("%-9s %s (expected FAIL at sample %d: %s)" % ("corrupt", result, row,
                                                       "caught" if caught else "MISSED"))
    failed += not caught

    for case, (text, without) in RULES.items():
        if case not in args.cases:
            continue
        case_dir = os.path.abspath(os.path.join(args.out, case))
        bad = os.path.abspath(os.path.join(args.out, "without_" + case))
        shutil.rmtree(bad, ignore_errors=True)
        source = open(RTL).read()
        if source.count(text) != 1 or not os.path.isfile(os.path.join(case_dir, "vectors.hex")):
            result, caught = "FAIL rule not found in the unit or no vectors", False
        else:
            shutil.copytree(case_dir, bad)
            rtl = os.path.join(bad, "step_schedule.v")
            open(rtl, "w").write(source.replace(text, without))
            result, log = simulate(bad, rtl)
            caught = result.startswith("FAIL") and "ERROR n=" in log
        print("%-9s %s (expected FAIL without the %s rule: %s)" % ("no " + case, result, case,
                                                                  "caught" if caught else "MISSED"))
        failed += not caught

    print("schedule unit: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
