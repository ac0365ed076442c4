"""Prove the step-size schedule equal to its reference, and show the check fail on a changed reference."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
CONFIG = os.path.join(HERE, "schedule_equiv.sby")
REFERENCE = os.path.join(ROOT, "tests", "cases", "schedule", "step_schedule_before.v")

# The reference with the rise test taken at equality as well
MUTATION = ("risen <= {1'b0, short_mean} > threshold;", "risen <= {1'b0, short_mean} >= threshold;")


def config_text(reference):
    """The committed configuration with absolute file paths and the given reference."""
    lines, section = [], None
    for line in open(CONFIG).read().splitlines():
        if line.startswith("["):
            section = line.strip()
        elif section == "[files]" and line.strip():
            path = os.path.normpath(os.path.join(HERE, line.strip()))
            line = reference if path == REFERENCE else path
        lines.append(line)
    return "\n".join(lines) + "\n"


def run_task(out, name, task, reference, limit):
    work = os.path.join(out, name)
    config = work + ".sby"
    os.makedirs(out, exist_ok=True)
    with open(config, "w") as f:
        f.write(config_text(reference))
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-d", work, config, task], capture_output=True, text=True,
                                timeout=limit)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "", time.time() - start
    except OSError as error:
        return "ERROR %s" % error, "", time.time() - start
    with open(work + ".log", "w") as f:
        f.write(log)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    return (done[-1] if done else "NO STATUS"), log, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for each run")
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    mutant = os.path.join(out, "mutant_src", "step_schedule_before.v")
    source = open(REFERENCE).read()
    os.makedirs(os.path.dirname(mutant), exist_ok=True)
    with open(mutant, "w") as f:
        f.write(source.replace(*MUTATION))

    failed = 0

    # UNBOUNDED PROOF
    status, log, seconds = run_task(out, "prove", "prove", REFERENCE, args.timeout)
    proved = status == "PASS" and "successful proof by k-induction" in log
    print("%-10s %s in %.1f s (expected an unbounded proof: %s)" % ("prove", status, seconds,
                                                                   "proved" if proved else "NOT PROVED"))
    failed += not proved

    # BAD INPUTS
    # Each must give a trace on which mu_shift itself differs.
    runs = [("mutant", "bmc", mutant, "the reference's rise test at equality")]
    if source.count(MUTATION[0]) != 1:
        runs.pop()
        print("%-10s FAIL rise test not found in the reference" % "mutant")
        failed += 1
    for name, task, reference, what in runs:
        status, log, seconds = run_task(out, name, task, reference, args.timeout)
        step = re.search(r"failed assertion schedule_equiv\.mu_equal .* step (\d+)", log)
        caught = status == "FAIL" and step is not None
        print("%-10s %s in %.1f s (expected mu_shift to differ with %s: %s)" % (
            name, status, seconds, what, "caught at step %s" % step.group(1) if caught else "MISSED"))
        failed += not caught

    print("schedule equivalence: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
