#!/usr/bin/env python3

import argparse
import math
import random
import shlex
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

REGISTERS = ["ctrl", "bulk_delay", "mu_shift", "delta", "gain_target", "gain_start",
             "gain_step", "iso_margin", "tx_limit", "trip_cfg", "align_cfg"]
# Checks of the guard's protection that postcheck.py takes from the case
GUARD_CHECKS = ("expect_isolation_db", "expect_isolation_cut", "expect_freeze_cut", "expect_no_freeze_cut",
                "expect_no_rail")
DEFAULTS = {"scenario": "traffic", "samples": "3000", "source": "model", "seed": "1",
            "plusargs": "", "slip_paths": "", "limit_us": "20000"}


def read_case(path):
    case = dict(DEFAULTS)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if "=" not in line:
            raise SystemExit(f"{path}:{number}: expected key = value")
        key, value = (part.strip() for part in line.split("=", 1))
        case[key] = value
    return case


def setting(case, path, name):
    for key in (f"path{path}.{name}", name):
        if key in case:
            return int(case[key], 0)
    return None


# RECEIVE STREAMS
def random_streams(case, count, taps):
    generator = random.Random(int(case["seed"]))
    return [[generator.getrandbits(32) for _ in range(count)] for _ in range(4)]


def model_stream(case, path, count, taps):
    """d(n) of one path from the model's closed loop, recorded as the canceller sees it."""
    from model.core import Path as ModelPath
    from model.hexfmt import pack_complex
    from model.loop import run_loop

    record = []

    class Recorder(ModelPath):
        def step(self, d, *rest):
            record.append(d)
            return super().step(d, *rest)

    word = setting(case, path, "mu_shift")
    loop_case = {
        "seed": int(case["seed"]) + path, "samples": count, "taps": taps,
        "bulk_delay": setting(case, path, "bulk_delay"),
        "mu_shift": word & 0xF,
        "schedule": word if word & 0x10 else None,
        "delta": setting(case, path, "delta"),
        "profile": case.get(f"path{path}.profile", case.get("profile", "exponential")),
        "isolation_db": float(case.get("isolation_db", "20")),
    }
    run_loop(loop_case, use_guard=False, path_cls=Recorder)
    return [pack_complex(d, 16) for d in record]


def model_streams(case, count, taps):
    with ProcessPoolExecutor(max_workers=4) as pool:
        return list(pool.map(model_stream, [case] * 4, range(4), [count] * 4, [taps] * 4))


SOURCES = {"random": random_streams, "model": model_streams}

# The host's register reads after the last sample keep the receive clocks
# running, so the wanted stream of a closed loop runs on past the case length.
CLOSED_EXTRA = 4096


def value(case, path, name, default=None):
    return case.get(f"path{path}.{name}", case.get(name, default))


def leak_signal(seed, count, wanted, isolation_db, gain_db, tx_dbfs):
    """One feedback tap of random phase and an OFDM or uniform white wanted signal."""
    import numpy as np
    from model.closed import FULL_SCALE, TAP_SHIFT, sat16
    from model.signals import ofdm

    rng = np.random.default_rng(seed)
    tap = 10 ** (-isolation_db / 20) * np.exp(2j * np.pi * rng.random())
    level = FULL_SCALE * 10 ** (tx_dbfs / 20) / 10 ** (gain_db / 20)
    if wanted == "white":
        # uniform parts of variance 1/2 each, unit power in all
        edge = math.sqrt(1.5)
        signal = rng.uniform(-edge, edge, count) + 1j * rng.uniform(-edge, edge, count)
    else:
        signal = ofdm(rng, count)
    taps = [(int(round(tap.real * 2 ** TAP_SHIFT)), int(round(tap.imag * 2 ** TAP_SHIFT)))] + [(0, 0)] * 23
    return taps, [(sat16(int(round(v.real))), sat16(int(round(v.imag)))) for v in signal * level]


def closed_loop(case, path, count):
    """Wanted samples and integer feedback taps of one path, for the closed loop.

    The isolation is given directly or as the loop gain that it leaves at
    GAIN_TARGET, and the wanted level as the output it gives at that gain
    with the loop open."""
    from model.closed import test_signal
    from model.hexfmt import pack_complex

    seed = int(case.get(f"path{path}.seed", int(case["seed"]) + path))
    gain_db = 20 * math.log10(setting(case, path, "gain_target") / 256)
    loop_gain = value(case, path, "loop_gain_db")
    isolation = gain_db - float(loop_gain) if loop_gain else float(value(case, path, "isolation_db", "20"))
    profile = value(case, path, "profile", "exponential")
    wanted = value(case, path, "wanted", "ofdm")
    tx_dbfs = float(value(case, path, "tx_dbfs", "-15"))
    if wanted not in ("ofdm", "white"):
        raise SystemExit(f"path {path}: unknown wanted signal {wanted}")
    if profile == "single":
        taps, samples = leak_signal(seed, count, wanted, isolation, gain_db, tx_dbfs)
    elif wanted == "ofdm":
        taps, samples = test_signal(
            seed, count, profile, isolation, gain_db, tx_dbfs=tx_dbfs,
            tilt_db=float(value(case, path, "tilt_db", "0")), load=float(value(case, path, "load", "1")))
    else:
        raise SystemExit(f"path {path}: a white wanted signal needs the single profile")
    return taps, [pack_complex(v, 16) for v in samples]


def prepare(case, out, samples, taps):
    out.mkdir(parents=True, exist_ok=True)
    for name in ("host.log", "path0.log", "path1.log", "path2.log", "path3.log"):
        (out / name).unlink(missing_ok=True)
    if "echo_delay" in case:
        from model.closed import write_taps
        with ProcessPoolExecutor(max_workers=4) as pool:
            loops = list(pool.map(closed_loop, [case] * 4, range(4), [samples + CLOSED_EXTRA] * 4))
        streams = [wanted for _, wanted in loops]
        for path, (feedback, _) in enumerate(loops):
            write_taps(out / f"feedback{path}.hex", feedback)
    else:
        streams = SOURCES[case["source"]](case, samples, taps)
    for path, stream in enumerate(streams):
        (out / f"stream{path}.hex").write_text("".join(f"{v:08x}\n" for v in stream))
    # Verilator has no unknown value, so the words left unset are marked in
    # a second file instead of being written as x.
    words, used = [], []
    for path in range(4):
        for offset in range(16):
            name = REGISTERS[offset] if offset < len(REGISTERS) else None
            value = setting(case, path, name) if name else None
            words.append(f"{value or 0:08x}")
            used.append("0" if value is None else "1")
    (out / "settings.hex").write_text("\n".join(words) + "\n")
    (out / "settings_used.hex").write_text("\n".join(used) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sim", required=True, help="simulator command, vvp file or binary")
    parser.add_argument("--samples", type=int)
    parser.add_argument("--reference", default="model")
    parser.add_argument("--source")
    parser.add_argument("--no-postcheck", action="store_true")
    parser.add_argument("--taps", type=int, default=24, help="taps per canceller of the simulated build")
    parser.add_argument("--image", type=int, default=0, help="image number of the simulated build")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    if arguments.source:
        case["source"] = arguments.source
    samples = arguments.samples or int(case["samples"])
    out = arguments.out
    prepare(case, out, samples, arguments.taps)

    # The testbench reads BUILD back against this word, so that a build of
    # another tap count is never judged against this model.
    build = (arguments.image << 8) | arguments.taps
    plusargs = [f"+dir={out}", f"+scenario={case['scenario']}", f"+samples={samples}",
                f"+limit_us={case['limit_us']}", f"+build={build:x}"] + shlex.split(case["plusargs"])
    reference = arguments.reference
    if "echo_delay" in case:
        plusargs += [f"+echo_delay={int(case['echo_delay'])}", f"+stream={samples + CLOSED_EXTRA}"]
        plusargs += [f"+echo_delay{path}={int(case[f'path{path}.echo_delay'])}" for path in range(4)
                     if f"path{path}.echo_delay" in case]
        reference = "closed"
    guard_checks = any(key.split(".")[-1] in GUARD_CHECKS for key in case)
    if guard_checks:
        plusargs.append("+guard_words=1")
    command = shlex.split(arguments.sim.replace("{out}", str(out))) + plusargs
    start = time.time()
    with open(out / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    sim_log = (out / "sim.log").read_text()
    if result.returncode != 0 or "TB_DONE" not in sim_log:
        print(sim_log[-3000:])
        print(f"{arguments.case.stem}: FAIL, the simulation did not finish (exit {result.returncode})")
        return 1

    if arguments.no_postcheck:
        return 0
    check = [sys.executable, str(Path(__file__).with_name("postcheck.py")), str(out),
             "--reference", reference, "--samples", str(samples),
             "--slip-paths", case["slip_paths"], "--taps", str(arguments.taps)]
    if reference == "closed":
        check += ["--guard", case.get("guard", "model")]
    if guard_checks:
        check += ["--case", str(arguments.case)]
    with open(out / "postcheck.log", "w") as log:
        result = subprocess.run(check, stdout=log, stderr=subprocess.STDOUT)
    report = (out / "postcheck.log").read_text()
    print(report, end="")
    print(f"simulation {seconds:.1f} s wall for {samples} samples per path")

    # The closed-loop comparison must catch a feedback tap that differs by
    # 2**-7 between the testbench and the model.
    if reference == "closed" and result.returncode == 0:
        planted = subprocess.run(check[:5] + ["--samples", str(samples), "--taps", str(arguments.taps), "--paths", "0",
                                              "--guard", "logged", "--plant-tap", "0"],
                                 capture_output=True, text=True)
        caught = [line for line in planted.stdout.splitlines()
                  if line.startswith("FAIL") and "differs from the model's closed loop" in line]
        if planted.returncode == 0 or not caught:
            print(f"{arguments.case.stem}: FAIL, a planted feedback tap on path 0 was not caught")
            return 1
        print(f"planted feedback tap on path 0: caught, {caught[0]}")

    # The schedule comparison must catch the schedule model's k_mu served one
    # sample early.
    scheduled = [path for path in range(4) if (setting(case, path, "mu_shift") or 0) & 0x10]
    if reference == "model" and scheduled and result.returncode == 0:
        planted = subprocess.run(check + ["--paths", ",".join(map(str, scheduled)), "--plant-schedule"],
                                 capture_output=True, text=True)
        caught = [line for line in planted.stdout.splitlines()
                  if line.startswith("FAIL") and "schedule model" in line]
        if planted.returncode == 0 or not caught:
            print(f"{arguments.case.stem}: FAIL, a schedule one sample early was not caught")
            return 1
        print(f"planted early schedule: caught, {caught[0]}")

    # A case that must fail passes only when its own check fires.
    if "expect_failure" in case:
        wanted = case["expect_failure"]
        fired = [line for line in report.splitlines() if line.startswith("FAIL") and wanted in line]
        if result.returncode != 0 and fired:
            print(f"{arguments.case.stem}: expected failure seen, {fired[0]}")
            return 0
        print(f"{arguments.case.stem}: FAIL, the expected failure '{wanted}' did not occur")
        return 1
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
