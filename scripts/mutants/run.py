#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import table

TIMEOUT = 3 * 3600


def read_checks(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def checks_for(path, rules):
    for rule in rules:
        if fnmatch.fnmatchcase(path, rule["pattern"]):
            return rule["build"].split(), rule["checks"].split()
    raise ValueError(f"no check is listed for {path}")


def tracked_files(root):
    output = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                            capture_output=True, text=True).stdout
    return [name for name in output.split("\0") if name]


def copy_tree(root, destination):
    """The committed tree, so that work in progress never enters a run."""
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=root, check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", destination], input=archive, check=True)


def apply(tree, row, files):
    """Plant the row's fault. The anchor is looked for in its own file first and
    then in every tracked file of the same kind, so a moved line keeps its fault."""
    extension = os.path.splitext(row["file"])[1]
    search = [row["file"]] + [name for name in files
                              if name != row["file"] and name.endswith(extension)]
    for name in search:
        path = os.path.join(tree, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = table.locate(lines, row)
        if index is None:
            continue
        if row["original"] not in lines[index]:
            return f"fault does not apply to {name}:{index + 1}"
        lines[index] = lines[index].replace(row["original"], row["mutated"], 1)
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        return None if name == row["file"] else f"moved to {name}"
    return "anchor line not found"


def make(tree, targets, log):
    if not targets:
        return 0
    command = ["make", "-C", tree, f"BUILD={os.path.join(tree, 'build')}"] + targets
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            handle.write("time-out\n")
            return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--table", default="scripts/mutants/table.csv")
    parser.add_argument("--checks", default="scripts/mutants/checks.csv")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    rows = table.read(args.table)
    rules = read_checks(args.checks)
    files = tracked_files(root)
    active = [row for row in rows if row["status"] == "active"]
    if args.only:
        active = [row for row in active if row["id"] in args.only]
    problems = []
    if not args.only:
        if len(active) < 3:
            problems.append(f"{len(active)} active rows, at least three are needed")
        if not any(not row["file"].startswith("rtl/") for row in active):
            problems.append("no active row in the constraints or flow settings")

    # BASELINE
    # Every check runs once on an unchanged copy. A check that fails there
    # cannot catch anything, so it is reported and left out of the rows.
    plans = {row["id"]: checks_for(row["file"], rules) for row in active}
    targets = sorted({target for build_steps, check_steps in plans.values()
                      for target in build_steps + check_steps})
    os.makedirs(build, exist_ok=True)

    def run_baseline(target):
        tree = os.path.join(build, f"baseline-{target}")
        copy_tree(root, tree)
        log = os.path.join(build, f"baseline-{target}.log")
        open(log, "w").close()
        return target, make(tree, [target], log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = dict(pool.map(run_baseline, targets))
    for target, code in sorted(baseline.items()):
        if code != 0:
            problems.append(f"make {target} fails on the unchanged tree")

    # MUTANTS
    def run_row(row):
        tree = os.path.join(build, f"row-{row['id']}")
        log = os.path.join(build, f"row-{row['id']}.log")
        open(log, "w").close()
        copy_tree(root, tree)
        remark = apply(tree, row, files)
        if remark and not remark.startswith("moved"):
            return row, "not applied", remark
        build_steps, check_steps = plans[row["id"]]
        if any(baseline[target] != 0 for target in build_steps):
            return row, "not judged", "its build step fails on the unchanged tree"
        if make(tree, build_steps, log) != 0:
            return row, "does not build", remark or ""
        usable = [target for target in check_steps if baseline[target] == 0]
        if not usable:
            return row, "not judged", "every check fails on the unchanged tree"
        for target in usable:
            if make(tree, [target], log) != 0:
                return row, "caught", f"by {target}" + (f", {remark}" if remark else "")
        return row, "not caught", f"by {' '.join(usable)}" + (f", {remark}" if remark else "")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_row, active))

    lines = [f"{'row':<5}{'file':<34}{'operator':<22}result"]
    for row in rows:
        if row["status"] != "active":
            lines.append(f"{row['id']:<5}{row['file']:<34}{row['operator']:<22}{row['status']} ({row['note']})")
    for row, result, remark in results:
        lines.append(f"{row['id']:<5}{row['file']:<34}{row['operator']:<22}{result}"
                     + (f" ({remark})" if remark else ""))
        if result in ("not caught", "not applied", "not judged"):
            problems.append(f"row {row['id']}: {result}")
    lines.extend(f"FAIL {problem}" for problem in problems)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(build, "results.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
