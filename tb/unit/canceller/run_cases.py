import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))


def run(cmd, cwd=None):
    result = subprocess.run(cmd, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(log):
    lines = [line for line in log.splitlines() if line.startswith(("PASS", "FAIL"))]
    return lines[-1] if lines else "FAIL no verdict"


def simulate(case_dir, taps, rtl):
    vvp = os.path.join(case_dir, "tb.vvp")
    tail = ["-DCXL_TAIL"] if taps % 8 else []
    code, log = run(["iverilog", "-g2005", "-I", os.path.join(ROOT, "rtl", "common"), "-I", case_dir,
                     "-P", "tb_canceller.TAPS=%d" % taps, "-o", vvp] + tail
                    + [os.path.join(HERE, "tb_canceller.v")] + rtl)
    if code != 0:
        return "FAIL compile\n" + log, log
    code, log = run(["vvp", "-n", vvp], cwd=case_dir)
    return verdict(log), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=1200)
    parser.add_argument("--taps", type=int, default=24)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    rtl = sorted(os.path.join(ROOT, "rtl", "canceller", f)
                 for f in os.listdir(os.path.join(ROOT, "rtl", "canceller")) if f.endswith(".v"))
    rtl.append(os.path.join(ROOT, "rtl", "common", "dsp_mult18.v"))
    failed = 0
    for case in args.cases:
        case_dir = os.path.abspath(os.path.join(args.out, case))
        if case == "model":
            # the model's own canceller vectors, converted to this layout
            code, log = run([sys.executable, "-m", "model.vectors", case_dir, "--taps", str(args.taps),
                             "--solver-samples", "64", "--canceller-samples", str(args.samples)], cwd=ROOT)
            if code == 0:
                code, log = run([sys.executable, os.path.join(HERE, "canceller_vectors.py"), "--out", case_dir,
                                 "--taps", str(args.taps), "--from-model", case_dir])
        else:
            code, log = run([sys.executable, os.path.join(HERE, "canceller_vectors.py"), "--out", case_dir,
                             "--case", case, "--samples", str(args.samples), "--taps", str(args.taps)])
        if code != 0:
            print("%-8s FAIL vector generation\n%s" % (case, log))
            failed += 1
            continue
        result, log = simulate(case_dir, args.taps, rtl)
        with open(os.path.join(case_dir, "sim.log"), "w") as f:
            f.write(log)
        print("%-8s %s" % (case, result))
        failed += not result.startswith("PASS")

    # The compare must catch one wrong bit in the expected transmit stream.
    source = os.path.abspath(os.path.join(args.out, args.cases[0]))
    bad = os.path.abspath(os.path.join(args.out, "corrupt"))
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(source, bad)
    path = os.path.join(bad, "expect.hex")
    lines = open(path).read().split("\n")
    row = len(lines) // 2
    lines[row] = format(int(lines[row], 16) ^ (1 << 140), "0%dx" % len(lines[row]))
    open(path, "w").write("\n".join(lines))
    result, log = simulate(bad, args.taps, rtl)
    caught = result.startswith("FAIL") and "ERROR n=%d " % row in log
    print("%-8s %s (expected FAIL at sample %d: %s)" % ("corrupt", result, row, "caught" if caught else "MISSED"))
    failed += not caught

    # A wrong tag on one entry must trip both the testbench assertion and
    # the canceller's tag_error.
    bad_tag = os.path.abspath(os.path.join(args.out, "bad_tag"))
    shutil.rmtree(bad_tag, ignore_errors=True)
    shutil.copytree(source, bad_tag)
    path = os.path.join(bad_tag, "entry.hex")
    lines = open(path).read().split("\n")
    row = len(lines) // 3
    lines[row] = format(int(lines[row], 16) ^ (1 << 330), "0%dx" % len(lines[row]))
    open(path, "w").write("\n".join(lines))
    result, log = simulate(bad_tag, args.taps, rtl)
    caught = ("carries tag" in log) and ("FAIL tag_error set" in log)
    print("%-8s %s (expected FAIL on the tag of entry %d: %s)" % ("bad_tag", result, row, "caught" if caught else "MISSED"))
    failed += not caught

    print("canceller unit: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
