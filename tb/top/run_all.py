#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(case, arguments):
    out = arguments.out / case.stem
    command = [sys.executable, str(Path(__file__).with_name("run_case.py")), str(case),
               "--out", str(out), "--sim", arguments.sim, "--reference", arguments.reference,
               "--taps", str(arguments.taps), "--image", str(arguments.image)]
    if arguments.samples:
        command += ["--samples", str(arguments.samples)]
    if arguments.source:
        command += ["--source", arguments.source]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    out.mkdir(parents=True, exist_ok=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    return case.stem, result.returncode, time.time() - start, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reference", default="model")
    parser.add_argument("--samples", type=int)
    parser.add_argument("--source")
    parser.add_argument("--taps", type=int, default=24)
    parser.add_argument("--image", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    arguments = parser.parse_args()

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: run(case, arguments), arguments.cases))

    lines = []
    for name, code, seconds, output in results:
        verdict = "PASS" if code == 0 else "FAIL"
        lines.append(f"{name:16s} {verdict}  {seconds:7.1f} s")
        if code != 0:
            for line in output.splitlines():
                if line.startswith("FAIL"):
                    lines.append(f"    {line}")
    failed = sum(code != 0 for _, code, _, _ in results)
    lines.append(f"{len(results) - failed} of {len(results)} cases pass")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
