import argparse
import hashlib
import os
import re
import sys

# FIGURES
# Each job's figures, taken from a build file, from the bitstream or from
# lines of the job's log. A missing file or pattern fails the run.
FILES = {
    "synth": "flow/synth/utilization.txt",
    "reports": "flow/seeds.txt",
    "field-synth": "flow/field/synth/utilization.txt",
    "field-pnr": "flow/field/seeds.txt",
}
BITSTREAMS = {
    "pack": "flow/repeater_top.bit",
    "field-pack": "flow/field/repeater_top_field.bit",
}
LINES = {
    "release-image": [r"^(pass|FAIL) \d+ boot cases", r"^caught the model without its CRC check"],
    "field-image": [r"^(pass|FAIL) \d+ boot cases", r"^caught the model without its CRC check"],
    "coverage": [r"^line coverage "],
    "sim-x": [r"^sim-x: no unknown control output after reset"],
    "sim-full": [r"MS/s at the receive pins", r"^simulation [\d.]+ s wall"],
    "sim-closed-full": [r"MS/s at the receive pins", r"model ERLE", r"^simulation [\d.]+ s wall"],
    "sim-gate-flat": [r"^== ", r"^compare_pins: "],
    "sim-gate-flat-planted": [r"pin record .* differs"],
    "model-release": [r"^\d+ taps, "],
    "model-field": [r"^26 taps, (start|up|down):", r"^26 taps, restart:"],
}
FMAX = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
OOC = re.compile(r"^(canceller|guard|solver)-ooc")


def read_known(path):
    known = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise ValueError(f"{path}: no reason for {name}")
            known[name] = reason.strip()
    return known


def read_number(path):
    with open(path) as handle:
        text = handle.read().strip()
    if not re.fullmatch(r"-?\d+", text):
        raise ValueError(f"{path}: not a number: {text!r}")
    return int(text)


def log_lines(full, name, patterns):
    with open(os.path.join(full, name + ".log"), errors="replace") as handle:
        lines = handle.read().splitlines()
    found = []
    for pattern in patterns:
        matches = [line for line in lines if re.search(pattern, line)]
        if not matches:
            raise ValueError(f"{name}: no line matches {pattern!r}")
        found.extend(matches)
    return found


def fmax_lines(full, name):
    """The last figure of each clock, which nextpnr prints after routing."""
    with open(os.path.join(full, name + ".log"), errors="replace") as handle:
        last = {}
        for line in handle:
            match = FMAX.search(line)
            if match:
                last[match.group(1)] = match
    if not last:
        raise ValueError(f"{name}: no Max frequency line")
    return [f"{clock}: {m.group(2)} MHz ({m.group(3)} at {m.group(4)} MHz)" for clock, m in sorted(last.items())]


def figures(build, full, name):
    if name in FILES:
        with open(os.path.join(build, FILES[name])) as handle:
            return handle.read().rstrip().splitlines()
    if name in BITSTREAMS:
        path = os.path.join(build, BITSTREAMS[name])
        with open(path, "rb") as handle:
            data = handle.read()
        if not data:
            raise ValueError(f"{path}: empty")
        return [f"{BITSTREAMS[name]}: {len(data):,} bytes, SHA-256 {hashlib.sha256(data).hexdigest()}"]
    if name in LINES:
        return log_lines(full, name, LINES[name])
    if OOC.match(name):
        return fmax_lines(full, name)
    return []


def main():
    parser = argparse.ArgumentParser(description="Judge the jobs of a full-size run.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--known", required=True, help="known misses, one job and its reason per line")
    parser.add_argument("--run", default="full", help="folder of the run's jobs inside the build")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    full = os.path.join(args.build, args.run)

    known = read_known(args.known)
    with open(os.path.join(full, "jobs.txt")) as handle:
        jobs = [line.strip() for line in handle if line.strip()]
    if not jobs:
        raise SystemExit(f"{full}/jobs.txt lists no job")
    with open(os.path.join(full, "commit.txt")) as handle:
        commit = handle.read().strip()

    table, sections, notes = [], [], []
    passed = missed = failed = 0
    for name in jobs:
        try:
            status = read_number(os.path.join(full, name + ".status"))
            seconds = read_number(os.path.join(full, name + ".seconds"))
        except (OSError, ValueError) as error:
            table.append(f"{name:28s} {'-':>6s} {'-':>7s}  FAIL, not run ({error})")
            failed += 1
            continue
        verdict = "pass" if status == 0 else "known miss" if name in known else "FAIL"
        try:
            lines = figures(args.build, full, name)
        except (OSError, ValueError) as error:
            lines = None
            verdict = "FAIL"
            notes.append(f"FAIL {name}: figures missing ({error})")
        if verdict == "pass":
            passed += 1
            if name in known:
                notes.append(f"NOTE {name} is listed as a known miss but passed")
        elif verdict == "known miss":
            missed += 1
            notes.append(f"KNOWN MISS {name}: {known[name]}")
        else:
            failed += 1
        table.append(f"{name:28s} {status:6d} {seconds:7d}  {verdict}")
        if lines:
            sections.append(f"== {name}\n" + "\n".join(lines))

    report = [f"Full-size run on {commit}", "",
              f"{'job':28s} {'status':>6s} {'seconds':>7s}  verdict", *table, "", *sections, "", *notes,
              f"{passed} passed, {missed} known misses, {failed} failed"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
