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
    ("traffic", "+short2=400", {}, "short_tick"),
    ("traffic", "+xmute3=1", {}, "unknown mute"),
    ("traffic", "+delta_write1", {}, "DELTA of path 1 changed"),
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
    reference = [] if "--reference" in extra else ["--reference", "identity"]
    result = subprocess.run(
        [sys.executable, str(HERE / "postcheck.py"), str(directory), *reference,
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
    lines[i] = " ".join(fields[:10] + [f"{value:08x}"] + fields[11:])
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


def tag_error_bit(directory):
    path = directory / "host.log"
    lines = [line.rsplit(" ", 2)[0] + " 00000040 00" if " read 0110 " in line else line
             for line in path.read_text().splitlines()]
    path.write_text("\n".join(lines) + "\n")


def slip_count(directory):
    path = directory / "host.log"
    lines = path.read_text().splitlines()
    lines = [line.rsplit(" ", 2)[0] + " 00000005 00" if " read 0211 " in line else line
             for line in lines]
    path.write_text("\n".join(lines) + "\n")


def foreign_capture(directory):
    with open(directory / "path0.log", "a") as log:
        for k, word in enumerate(("12345678", "00000001", "00000002") * 4):
            log.write(f"K 1 {k} {word}\n")


CORRUPTIONS = [
    (flip_transmit, "differ from the reference|reference"),
    (remove_log, "missing"),
    (empty_stream, "canceller processed 0 samples"),
    (garbage_line, "unparsed line"),
    (no_end, "no end record"),
    (late_transmit, "exceeds 0.5 us"),
    (testbench_error, "host: readback"),
    (lost_write, "did not take effect"),
    (tag_error_bit, "STATUS tag error bit"),
    (slip_count, "SLIP_COUNT reads"),
    (foreign_capture, "captured d(n) match 0 runs"),
]


# MODEL REFERENCE
# The canceller vectors of the model are turned into a log as the testbench
# would write it, so the model replay in the post-check is seen to pass on
# the model's own outputs and to fail on one flipped bit.
def vector_log(directory):
    directory.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, "-m", "model.vectors", str(directory), "--taps", "24"],
                   cwd=HERE.parents[1], check=True, capture_output=True)
    rows = (directory / "canceller_t24.hex").read_text().split("\n")
    sample_ps = 8 * 1.0e6 / 122.88
    lines = ["E 0 path_reset 1", "M 0 1", "E 1000 path_reset 0", "E 1000 rx_ready 1"]
    count = 0
    for row in rows:
        fields = row.split()
        if not fields:
            continue
        n = int(fields[0], 16)
        t = round(2.0e6 + n * sample_ps)
        d, gain, mute, adapt, k_mu, bulk, clear, tx = (fields[1], fields[3], fields[4], fields[5],
                                                       fields[6], fields[7], fields[8], fields[9])
        lines.append(f"R {t - 300000} {n} {d} 0")
        lines.append(f"S {t} {n} {d} {mute} {adapt} {gain} {clear} {int(bulk, 16)} {int(k_mu, 16)} {tx} 1")
        lines.append(f"P {t + 16276} {tx}")
        count += 1
    end = round(2.0e6 + (count + 4) * sample_ps)
    lines += [f"C {end} {count} {count} {count} 0 {count} 0 {count}", f"Z {end} end"]
    (directory / "path0.log").write_text("\n".join(lines) + "\n")
    (directory / "host.log").write_text(f"H 100 read 0000 4a524301 00\nH {end} read 0110 00000000 00\n"
                                        f"H {end} read 0111 00000000 00\nZ {end} end 0\n")
    words, used = ["00000000"] * 64, ["0"] * 64
    words[3], used[3] = f"{1 << 16:08x}", "1"
    (directory / "settings.hex").write_text("\n".join(words) + "\n")
    (directory / "settings_used.hex").write_text("\n".join(used) + "\n")
    return count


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

    directory = arguments.out / "model_vectors"
    count = vector_log(directory)
    code, report = postcheck(directory, count, "--paths", "0", "--reference", "model")
    good = code == 0
    rows.append(f"{'ok ' if good else 'BAD'} {'model vectors as a log':40s} expects PASS")
    bad += not good
    if not good:
        rows.append("    " + "\n    ".join(report.splitlines()[-6:]))
    flip_transmit(directory)
    code, report = postcheck(directory, count, "--paths", "0", "--reference", "model")
    good = code != 0 and any("reference" in line for line in report.splitlines()
                             if line.startswith("FAIL"))
    rows.append(f"{'ok ' if good else 'BAD'} {'model vectors, one bit flipped':40s} expects reference")
    bad += not good
    if not good:
        rows.append("    " + "\n    ".join(report.splitlines()[-6:]))

    (arguments.out / "summary.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"selftest: {'FAIL' if bad else 'PASS'} ({bad} unexpected outcomes)")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
