"""Run the guard unit cases against the model and the corrupted-vector check."""

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
RTL = [os.path.join(ROOT, "rtl", "guard", name)
       for name in ("guard.v", "guard_mul.v", "guard_dsp.v", "guard_log.v", "guard_msb.v")]

# samples per case, the start-up case runs the shared closed loop and is slow
CASES = {"sequence": 4000, "step": 16000, "burst": 16000, "limits": 4000, "settings": 4000,
         "startup": 20000}


def run(cmd, cwd=None):
    result = subprocess.run(cmd, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(log):
    lines = [line for line in log.splitlines() if line.startswith(("PASS", "FAIL"))]
    return lines[-1] if lines else "FAIL no verdict"


def simulate(case_dir, plusargs=()):
    vvp = os.path.join(case_dir, "tb.vvp")
    code, log = run(["iverilog", "-g2005", "-o", vvp, os.path.join(HERE, "tb_guard.v")] + RTL)
    if code != 0:
        return "FAIL compile", log
    code, log = run(["vvp", "-n", vvp] + list(plusargs), cwd=case_dir)
    return verdict(log), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="share of each case's samples")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    failed = 0
    for case in args.cases:
        case_dir = os.path.abspath(os.path.join(args.out, case))
        samples = max(200, int(CASES[case] * args.scale))
        code, log = run([sys.executable, os.path.join(HERE, "guard_vectors.py"), "--out", case_dir,
                         "--case", case, "--samples", str(samples)])
        if code != 0:
            print("%-9s FAIL vector generation\n%s" % (case, log))
            failed += 1
            continue
        result, log = simulate(case_dir)
        with open(os.path.join(case_dir, "sim.log"), "w") as f:
            f.write(log)
        print("%-9s %s" % (case, result))
        failed += not result.startswith("PASS")

    # The compare must catch one wrong bit in one expected gain word.
    source = os.path.abspath(os.path.join(args.out, args.cases[0]))
    bad = os.path.abspath(os.path.join(args.out, "corrupt"))
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(source, bad)
    path = os.path.join(bad, "vectors.hex")
    lines = open(path).read().split("\n")
    row = len(lines) // 2
    fields = lines[row].split(" ")
    fields[14] = format(int(fields[14], 16) ^ 1, "04x")
    lines[row] = " ".join(fields)
    open(path, "w").write("\n".join(lines))
    result, log = simulate(bad)
    caught = result.startswith("FAIL") and "ERROR n=%d " % row in log
    print("%-9s %s (expected FAIL at sample %d: %s)" % ("corrupt", result, row,
                                                       "caught" if caught else "MISSED"))
    failed += not caught

    def planted(name, plusargs, phrase, expected):
        directory = os.path.abspath(os.path.join(args.out, name))
        shutil.rmtree(directory, ignore_errors=True)
        shutil.copytree(source, directory)
        result, log = simulate(directory, plusargs)
        with open(os.path.join(directory, "sim.log"), "w") as f:
            f.write(log)
        caught = phrase in log
        print("%-9s %s (expected %s: %s)" % (name, result, expected, "caught" if caught else "MISSED"))
        return not caught

    # Strobes seven cycles apart put a block RAM write beside a read, which
    # the access check must report.
    failed += planted("short", ["+sample_cycles=7"], "block RAM read and write in one cycle",
                      "a block RAM access error")

    # A block RAM read in cycle 7 replaces the lag sum before its addition in
    # cycle 8, which the hold check must report.
    failed += planted("lateread", ["+late_read"], "lag sum changed before its addition",
                      "a lag sum hold error")

    # Without the isolation pick every isolation cut is converted from the
    # wrong log value, which the pick check must report.
    failed += planted("nopick", ["+no_iso_pick"], "converted from another pick", "a cut pick error")

    # Strobes eleven cycles apart must give the same results. With settings
    # that change every sample, this reaches the sums that cycles 1 and 2
    # form again after a gap in the strobes.
    gap_source = os.path.abspath(os.path.join(args.out, "settings"))
    gap_dir = os.path.abspath(os.path.join(args.out, "gap"))
    shutil.rmtree(gap_dir, ignore_errors=True)
    if os.path.isfile(os.path.join(gap_source, "vectors.hex")):
        shutil.copytree(gap_source, gap_dir)
        result, log = simulate(gap_dir, ["+sample_cycles=11"])
        with open(os.path.join(gap_dir, "sim.log"), "w") as f:
            f.write(log)
    else:
        result = "FAIL no settings case to repeat"
    print("%-9s %s (strobes 11 cycles apart)" % ("gap", result))
    failed += not result.startswith("PASS")

    # The LUT multiplier alone against the signed product, then once with one
    # expected product off by one, which the compare must report.
    mul_dir = os.path.abspath(os.path.join(args.out, "multiplier"))
    os.makedirs(mul_dir, exist_ok=True)
    vvp = os.path.join(mul_dir, "tb.vvp")
    code, log = run(["iverilog", "-g2005", "-o", vvp, os.path.join(HERE, "tb_guard_mul.v"),
                     os.path.join(ROOT, "rtl", "guard", "guard_mul.v")])
    if code != 0:
        print("%-9s FAIL compile\n%s" % ("mul", log))
        failed += 1
    else:
        code, log = run(["vvp", "-n", vvp], cwd=mul_dir)
        result = verdict(log)
        print("%-9s %s" % ("mul", result))
        failed += not result.startswith("PASS")
        code, log = run(["vvp", "-n", vvp, "+flip=1000"], cwd=mul_dir)
        result = verdict(log)
        caught = result.startswith("FAIL") and "ERROR n=1000 " in log
        print("%-9s %s (expected FAIL at product 1000: %s)" % ("mulflip", result,
                                                             "caught" if caught else "MISSED"))
        failed += not caught

    print("guard unit: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
