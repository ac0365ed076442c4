"""Run the guard unit cases against the model vectors, at several strobe spacings, with the bench's own checks."""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl", "guard")

# samples per case at scale 1
CASES = {"sequence": 4000, "resets": 4000, "rounds": 26500, "step": 16000, "burst": 16000,
         "limits": 4000, "settings": 4000, "startup": 20000, "freeze": 4000}

# The events of these cases need their full length, whatever the scale.
MIN_SAMPLES = {"sequence": 4000, "resets": 4000, "rounds": 26500, "freeze": 4000}

# The lengths hold at 24 lags. Above that a block takes TAPS/24 times as
# many samples, so every case grows with it to keep its estimates and the
# block ends that the rounds case checks.
LAGS = 24

# Every case runs with strobes eight cycles apart. These run again nine and
# twelve cycles apart, and spacing 0 draws 8, 9, 11 or 12 for every sample.
SPACINGS = {9: ("sequence", "resets", "rounds", "settings"),
            12: ("sequence", "resets", "rounds", "settings"),
            0: ("sequence", "resets", "rounds", "limits", "freeze")}

# a simulation that runs longer than this has hung
SIM_TIMEOUT = 900


def run(cmd, cwd=None, timeout=SIM_TIMEOUT):
    try:
        result = subprocess.run(cmd, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "time-out after %d s" % timeout
    return result.returncode, result.stdout + result.stderr


def compile_bench(out, name, sources, taps, defines=(), include=None):
    vvp = os.path.join(out, name + ".vvp")
    cmd = ["iverilog", "-g2005", "-o", vvp, "-Ptb_guard.TAPS=%d" % taps] + ["-D" + d for d in defines]
    if include:
        cmd += ["-I", include]
    code, log = run(cmd + [os.path.join(HERE, "tb_guard.v")] + sources)
    return (vvp if code == 0 else None), log


def count_rows(path):
    with open(path) as f:
        return sum(1 for line in f if line.strip())


def simulate(vvp, case_dir, plusargs=(), expected_rows=None, taps=None):
    """Run one simulation and judge it; a pass needs every row compared at the given lags."""
    code, log = run(["vvp", "-n", vvp] + list(plusargs), cwd=case_dir)
    with open(os.path.join(case_dir, "sim.log"), "w") as f:
        f.write(log)
    if code is None:
        return "FAIL %s" % log, log
    lines = [line for line in log.splitlines() if line.startswith(("PASS", "FAIL"))]
    result = lines[-1] if lines else "FAIL no verdict"
    samples = [line.split()[1] for line in log.splitlines() if line.startswith("SAMPLES ")]
    lags = [line.split()[1] for line in log.splitlines() if line.startswith("TAPS ")]
    if code != 0:
        result = "FAIL simulator exit %d: %s" % (code, result)
    elif result.startswith("PASS") and taps is not None and lags != [str(taps)]:
        result = "FAIL bench built for %s lags, not %d" % (" ".join(lags) or "unknown", taps)
    elif result.startswith("PASS") and expected_rows is not None:
        if not samples or int(samples[-1]) == 0:
            result = "FAIL no samples compared"
        elif int(samples[-1]) != expected_rows:
            result = "FAIL %s of %d samples compared" % (samples[-1], expected_rows)
    return result, log


def check_count(log, phrase):
    counts = [int(line.split()[1]) for line in log.splitlines()
              if line.startswith("CHECK ") and line.endswith(" x " + phrase)]
    return sum(counts)


def first_mismatch(log):
    """The first output that differs, and the first error of the other checks."""
    found = []
    for kind in ("MISMATCH", "ERROR"):
        lines = [line for line in log.splitlines() if line.startswith(kind)]
        found += lines[:1]
    return "\n    first: ".join(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="share of each case's samples")
    parser.add_argument("--rtl", default=RTL, help="folder of the guard RTL")
    parser.add_argument("--probes", default=HERE, help="folder of guard_probes.vh for this RTL")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip the expected gain of this row in every case, to see the bench fail")
    parser.add_argument("--taps", type=int, default=LAGS, help="lags of the estimate, 1 to 31")
    parser.add_argument("--spacings", type=int, nargs="*", default=list(SPACINGS),
                        help="which of the further spacings to run")
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    pool = ThreadPoolExecutor(max_workers=args.jobs)
    failed = 0
    for case in args.cases:
        if case not in CASES:
            print("%-9s FAIL unknown case" % case)
            failed += 1
    for spacing in args.spacings:
        if spacing not in SPACINGS:
            print("spacing %d FAIL not one of %s" % (spacing, ", ".join(map(str, SPACINGS))))
            failed += 1
    cases = [case for case in args.cases if case in CASES]

    # BENCHES
    rtl = os.path.abspath(args.rtl)
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    print("guard unit at %d lags" % args.taps)
    port_vvp, log = compile_bench(out, "tb_guard", sources, args.taps)
    if port_vvp is None:
        print("compile   FAIL\n%s" % log)
        print("guard unit: FAIL")
        return 1
    probe_vvp, probe_log = compile_bench(out, "tb_guard_probes", sources, args.taps, ["GUARD_PROBES"],
                                         os.path.abspath(args.probes))
    if probe_vvp is None:
        print("probes    FAIL block RAM and estimate checks do not compile against this RTL\n%s"
              % "\n".join(probe_log.splitlines()[:10]))
        failed += 1
    replay_vvp, log = compile_bench(out, "tb_guard_replay", [os.path.join(HERE, "guard_replay.v")], args.taps)
    if replay_vvp is None:
        print("replay    FAIL compile\n%s" % log)
        failed += 1
    case_vvp = probe_vvp or port_vvp

    # The LUT multiplier alone against the signed product, then once with one
    # expected product off by one, which the compare must report.
    def multiplier():
        mul_dir = os.path.join(out, "multiplier")
        os.makedirs(mul_dir, exist_ok=True)
        mul_vvp = os.path.join(mul_dir, "tb.vvp")
        code, log = run(["iverilog", "-g2005", "-o", mul_vvp, os.path.join(HERE, "tb_guard_mul.v"),
                         os.path.join(rtl, "guard_mul.v")])
        if code != 0:
            return ["%-9s FAIL compile\n%s" % ("mul", log)], 1
        result, log = simulate(mul_vvp, mul_dir)
        lines = ["%-9s %s" % ("mul", result)]
        misses = not result.startswith("PASS")
        result, log = simulate(mul_vvp, mul_dir, ["+flip=1000"])
        caught = result.startswith("FAIL") and "ERROR n=1000 " in log
        lines.append("%-9s %s (expected FAIL at product 1000: %s)"
                     % ("mulflip", result, "caught" if caught else "MISSED"))
        return lines, misses + (not caught)

    mul_job = pool.submit(multiplier)

    def generate(case):
        samples = max(MIN_SAMPLES.get(case, 200), int(CASES[case] * args.scale))
        if args.taps > LAGS:
            samples = -(-samples * args.taps // LAGS)
        code, log = run([sys.executable, os.path.join(HERE, "guard_vectors.py"), "--out",
                         os.path.join(out, case), "--case", case, "--samples", str(samples),
                         "--taps", str(args.taps)])
        if os.path.isdir(os.path.join(out, case)):
            with open(os.path.join(out, case, "vectors.log"), "w") as f:
                f.write(log)
        return case, samples, code, log

    # VECTORS
    made = {}
    for case, samples, code, log in pool.map(generate, cases):
        path = os.path.join(out, case, "vectors.hex")
        rows = count_rows(path) if code == 0 and os.path.isfile(path) else 0
        if code != 0 or rows != samples:
            print("%-9s FAIL vector generation (%s rows of %d)\n%s" % (case, rows, samples, log))
            failed += 1
        else:
            made[case] = rows
            summary = [line for line in log.splitlines() if line.startswith("events:")]
            print("%-9s vectors, %s" % (case, summary[0] if summary else "no summary"))

    def spaced(case, spacing, vvp=case_vvp, plusargs=(), tag=None):
        name = tag or (case if spacing == 8 else "%s-%d" % (case, spacing))
        case_dir = os.path.join(out, name)
        if name != case:
            shutil.rmtree(case_dir, ignore_errors=True)
            os.makedirs(case_dir)
            shutil.copy(os.path.join(out, case, "vectors.hex"), case_dir)
        arguments = ["+spacing=%d" % spacing] + list(plusargs)
        if args.corrupt is not None:
            arguments.append("+corrupt=%d" % args.corrupt)
        result, log = simulate(vvp, case_dir, arguments, made[case], args.taps)
        return case, spacing, result, log

    # CASES AT EVERY SPACING
    runs = [(case, 8) for case in made]
    runs += [(case, spacing) for spacing, names in SPACINGS.items() for case in names
             if case in made and spacing in args.spacings]
    # the longest start first, and the results print in the order above
    jobs = {item: pool.submit(spaced, *item) for item in sorted(runs, key=lambda item: -made[item[0]])}

    # BENCH SELF-TEST
    # The replay plays the vectors back with the specified timing, so the
    # bench must pass it, and must fail it once a row, the compare window or
    # mute_pin is wrong.
    check = "sequence" if "sequence" in made else next(iter(made), None)
    self_jobs = []
    if replay_vvp is not None and check is not None:
        row = made[check] // 2
        plans = [
            ("replay", [], None, "PASS"),
            ("corrupt", ["+corrupt=%d" % row], "MISMATCH n=%d " % row, "FAIL at row %d" % row),
            ("early", ["+load_cycle=3"], "MISMATCH", "FAIL, compared a cycle early"),
            ("late", ["+load_cycle=5"], "MISMATCH", "FAIL, compared a cycle late"),
            ("pin", ["+plant_pin"], "mute_pin late after clock_lost", "FAIL, late mute_pin"),
        ]
        self_jobs = [(name, pool.submit(spaced, check, 8, replay_vvp, plusargs, "self-" + name),
                      phrase, expected) for name, plusargs, phrase, expected in plans]
    elif made:
        print("self-test FAIL no replay bench")
        failed += 1
    # PLANTED FAULTS
    # Each planted run must raise its check more often than the clean run of
    # the same vectors. The collision takes the rounds case, which ends
    # several blocks, because it needs a readout beside a lag-sum write.
    blocks = "rounds" if "rounds" in made else check
    plants = [
        ("collide", ["+plant_collide"], "block RAM read and write of one word", blocks),
        ("unreset", ["+plant_x"], "unknown estimate register in or after reset", check),
        ("stopped", ["+plant_stop"], "accumulated sample without its lag sum writes", check),
    ]
    plant_jobs = []
    if probe_vvp is None:
        for name, _, phrase, _ in plants:
            print("plant %-8s FAIL not run, the probes do not compile" % name)
            failed += 1
    elif check is not None:
        plant_jobs = [(name, phrase, case, pool.submit(spaced, case, 8, probe_vvp, plusargs, "plant-" + name))
                      for name, plusargs, phrase, case in plants]

    logs = {}
    for item in runs:
        case, spacing, result, log = jobs[item].result()
        logs[case, spacing] = log
        name = "%s (strobes %s)" % (case, "8, 9, 11 or 12 cycles apart" if spacing == 0
                                    else "%d cycles apart" % spacing)
        print("%-44s %s" % (name, result))
        if not result.startswith("PASS") and first_mismatch(log):
            print("    first: %s" % first_mismatch(log))
        failed += not result.startswith("PASS")

    for name, job, phrase, expected in self_jobs:
        _, _, result, log = job.result()
        if phrase is None:
            caught = result.startswith("PASS")
        else:
            caught = result.startswith("FAIL") and phrase in log
        print("self-test %-8s %s (expected %s: %s)" % (name, result, expected, "as expected" if caught else "MISSED"))
        if not caught and first_mismatch(log):
            print("    first: %s" % first_mismatch(log))
        failed += not caught

    for name, phrase, case, job in plant_jobs:
        _, _, result, log = job.result()
        planted, clean = check_count(log, phrase), check_count(logs[case, 8], phrase)
        caught = result.startswith("FAIL") and planted > clean
        print("plant %-8s %s (expected more of '%s' than the %d of the clean run, got %d: %s)"
              % (name, result, phrase, clean, planted, "caught" if caught else "MISSED"))
        failed += not caught

    lines, misses = mul_job.result()
    print("\n".join(lines))
    failed += misses

    pool.shutdown()
    print("guard unit: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
