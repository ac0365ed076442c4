#!/usr/bin/env python3

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parents[1] / "tests" / "cases" / "top"

# case, extra plusargs, case overrides, message that the post-check must give
SIMULATED = [
    ("traffic", "", {}, None),
    ("clock_stop", "", {}, None),
    ("traffic", "+drop1=500", {}, "dropped or repeated"),
    ("traffic", "+tag2=300", {}, "handoff entry"),
    ("path_reset", "+late2=2", {}, "at the first lock with the same receive phase"),
    ("clock_stop", "+nomute1=1", {}, "mute line not set"),
    ("traffic", "+ppm0=-8000", {}, "unexpected slips"),
    ("traffic", "", {"slip_paths": "3"}, "a slip was expected"),
]


def simulate(arguments, name, plusargs, overrides):
    case = CASES / f"{name}.case"
    text = case.read_text()
    for key, value in overrides.items():
        text += f"{key} = {value}\n"
    if plusargs:
        text += f"plusargs = {plusargs} " + next(
            (line.split("=", 1)[1] for line in case.read_text().splitlines()
             if line.startswith("plusargs")), "") + "\n"
    tag = (name + plusargs.replace("+", "_").replace("=", "") + "_".join(overrides)).strip("_")
    out = arguments.out / tag
    out.mkdir(parents=True, exist_ok=True)
    (out / "case").write_text(text)
    result = subprocess.run(
        [sys.executable, str(HERE / "run_case.py"), str(out / "case"), "--out", str(out),
         "--sim", arguments.sim, "--reference", "identity", "--source", "random"],
        capture_output=True, text=True)
    return out, result.returncode, result.stdout


def postcheck(directory, samples, *extra):
    result = subprocess.run(
        [sys.executable, str(HERE / "postcheck.py"), str(directory), "--reference", "identity",
         "--samples", str(samples), *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


# LOG CORRUPTIONS
def flip_transmit(directory):
    path = directory / "path0.log"
    lines = path.read_text().splitlines()
    for i, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "S" and fields[4] == "0":
            value = int(fields[10], 16) ^ 0x10
            target = fields[1]
            break
    lines[i] = " ".join(fields[:10] + [f"{value:08x}"])
    for j, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "P" and int(fields[1]) >= int(target) - 100:
            lines[j] = f"P {fields[1]} {value:08x}"
            break
    path.write_text("\n".join(lines) + "\n")


def remove_log(directory):
    (directory / "path2.log").unlink()


def empty_stream(directory):
    path = directory / "path1.log"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines()
                            if not line.startswith("S ")))


def garbage_line(directory):
    with open(directory / "path3.log", "a") as log:
        log.write("S 12 x\n")


def no_end(directory):
    path = directory / "path0.log"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines()
                            if not line.startswith("Z ")))


def late_transmit(directory):
    path = directory / "path1.log"
    lines = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] in ("P", "S"):
            fields[1] = str(int(fields[1]) + 400000)
        lines.append(" ".join(fields))
    path.write_text("\n".join(lines) + "\n")


def testbench_error(directory):
    with open(directory / "host.log", "a") as log:
        log.write("X 100 readback 0104 got 00000000\n")


def lost_write(directory):
    with open(directory / "path2.log", "a") as log:
        log.write("E 1000 first_access 0 7\n")


CORRUPTIONS = [
    (flip_transmit, "differ from the reference|reference"),
    (remove_log, "missing"),
    (empty_stream, "canceller processed 0 samples"),
    (garbage_line, "unparsed line"),
    (no_end, "no end record"),
    (late_transmit, "exceeds 0.5 us"),
    (testbench_error, "host: readback"),
    (lost_write, "did not take effect"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    rows, bad = [], 0
    baseline = None
    for name, plusargs, overrides, message in SIMULATED:
        out, code, report = simulate(arguments, name, plusargs, overrides)
        if message is None:
            good = code == 0
            if name == "traffic" and good:
                baseline = out
        else:
            good = code != 0 and any(message in line for line in report.splitlines()
                                     if line.startswith("FAIL"))
        label = f"{name} {plusargs} {overrides or ''}".strip()
        rows.append(f"{'ok ' if good else 'BAD'} {label:40s} expects "
                    f"{'PASS' if message is None else message}")
        bad += not good
        if not good:
            rows.append("    " + "\n    ".join(report.splitlines()[-6:]))

    if baseline is None:
        rows.append("BAD no passing baseline run, log corruptions not tried")
        bad += 1
    else:
        samples = int(next(line.split("=")[1] for line in (baseline / "case").read_text().splitlines()
                           if line.startswith("samples")))
        for corrupt, message in CORRUPTIONS:
            copy = arguments.out / f"corrupt_{corrupt.__name__}"
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(baseline, copy)
            corrupt(copy)
            code, report = postcheck(copy, samples)
            good = code != 0 and any(any(m in line for m in message.split("|"))
                                     for line in report.splitlines() if line.startswith("FAIL"))
            rows.append(f"{'ok ' if good else 'BAD'} {corrupt.__name__:40s} expects {message}")
            bad += not good
            if not good:
                rows.append("    " + "\n    ".join(report.splitlines()[-6:]))

    (arguments.out / "summary.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"selftest: {'FAIL' if bad else 'PASS'} ({bad} unexpected outcomes)")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
