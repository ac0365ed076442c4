import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PORT = "rtl/solver/solver_port.v"
SHIFT = "rtl/solver/solver_shift_port.v"
CHAIN = "rtl/solver/solver_or_add.v"

# APPLIED ENTRIES
# Entry A + 2B + 4C + 8D of a LUT4. A tied-low input never selects the entries
# where it is high. The rescale port never sees over_high and over_low (A, B)
# together. The row sum sets b (B) only in its first chains, whose minus (D)
# is tied high, but a CCU2C half also reads entries 0 to 3 for its carry,
# whatever C and D are.
ALL = tuple(range(16))
LOW_D = tuple(range(8))
NOT_BOTH = (0, 1, 2, 4, 5, 6)
ROW_SUM = (0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15)

# word, and the entries that each check must catch
WORDS = [
    (PORT, "INIT(16'h7575)) limit_lut", {"port": LOW_D}),
    (PORT, "INIT(16'heaea)) other_lut", {"port": LOW_D}),
    (PORT, "INIT(16'haaaa)) sign_lut", {"port": (0, 1)}),
    (PORT, "INIT(16'heaea)) other_sign_lut", {"port": LOW_D}),
    (SHIFT, "INIT(16'hbaba)) left_lut", {"shift": NOT_BOTH}),
    (SHIFT, "INIT(16'hdcdc)) left_lut", {"shift": NOT_BOTH}),
    (SHIFT, "INIT(16'hffea)) rest_lut", {"shift": ALL}),
    (CHAIN, ".INIT0(16'he11e)", {"or_add": ALL, "row_sum": ROW_SUM}),
    (CHAIN, ".INIT1(16'he11e)", {"or_add": ALL, "row_sum": ROW_SUM}),
]

# bits of tb_cells.SWEEPS
SWEEP = {"port": 4, "shift": 4, "or_add": 2, "row_sum": 1}


def flip(text, word, entry):
    if text.count(word) != 1:
        return None
    literal = re.search(r"16'h([0-9a-f]{4})", word)
    value = int(literal.group(1), 16) ^ (1 << entry)
    return text.replace(word, word.replace(literal.group(0), "16'h%04x" % value))


def spoil(args, number, path, word, entry, checks):
    folder = os.path.join(args.out, "%d-%d" % (number, entry))
    os.makedirs(folder, exist_ok=True)
    with open(path) as f:
        text = flip(f.read(), word, entry)
    if text is None:
        print("FAIL %s not found once in %s" % (word, path))
        return checks
    spoiled = os.path.join(folder, os.path.basename(path))
    with open(spoiled, "w") as f:
        f.write(text)

    sources = [spoiled if source == path else source for source in args.sources]
    sweeps = sum(SWEEP[check] for check in checks)
    vvp = os.path.join(folder, "tb.vvp")
    params = ["-P", "tb_cells.VECTORS=0", "-P", "tb_cells.FIRST=1", "-P", "tb_cells.SWEEPS=%d" % sweeps]
    build = subprocess.run(["iverilog", "-g2012", "-DSYNTHESIS", "-I", args.include, "-o", vvp] + params + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print("FAIL %s entry %d does not build\n%s" % (word, entry, build.stderr))
        return checks
    run = subprocess.run(["vvp", "-n", vvp], capture_output=True, text=True)
    with open(os.path.join(folder, "sim.log"), "w") as f:
        f.write(run.stdout + run.stderr)

    failed = {line.split()[1] for line in run.stdout.splitlines() if line.startswith("FAIL")}
    return [check for check in checks if check not in failed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    jobs = []
    for number, (path, word, catches) in enumerate(WORDS):
        if path not in args.sources:
            print("FAIL %s is not in the cell check" % path)
            return 1
        for entry in sorted(set().union(*catches.values())):
            checks = [check for check, entries in catches.items() if entry in entries]
            jobs.append((number, path, word, entry, checks))

    with ThreadPoolExecutor(max_workers=os.cpu_count()) as pool:
        results = list(pool.map(lambda job: spoil(args, *job), jobs))

    misses = 0
    for number, (path, word, catches) in enumerate(WORDS):
        counts = []
        for check in catches:
            outcomes = [check not in missed for job, missed in zip(jobs, results)
                        if job[0] == number and check in job[4]]
            counts.append("%s %d of %d" % (check, sum(outcomes), len(outcomes)))
        print("%-34s caught by %s" % (word, ", ".join(counts)))
    for job, missed in zip(jobs, results):
        if missed:
            misses += 1
            print("FAIL %s entry %d not caught by %s" % (job[2], job[3], " ".join(missed)))
    if misses:
        print("FAIL %d of %d spoiled INIT entries not caught" % (misses, len(jobs)))
        return 1
    print("PASS %d spoiled INIT entries caught" % len(jobs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
