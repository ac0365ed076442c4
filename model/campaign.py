import argparse
import importlib.util
import json
import multiprocessing
import os
import subprocess
import time

import numpy as np

from .core import SWEEPS, SolverCore
from .fast import FastPath
from .loop import WINDOW, erle_windows, oracle_erle, run_loop, settle_time
from .schedule import Schedule
from .signals import PROFILES, SAMPLE_RATE

CONVERGE = 307200           # 20 ms
STEP = 153600               # 10 ms
ISOLATIONS = (20.0, 25.0, 30.0, 35.0)
BULK_DELAYS = (9, 12, 40, 120, 9, 480, 24, 9, 200, 60)


# label, first sample, end, limit in ms, samples of start-up hold left out of the mute count
TARGET_SEGMENTS = (("start", 0, CONVERGE, 20.0, 2000),
                   ("up", CONVERGE, CONVERGE + STEP, 10.0, 0),
                   ("down", CONVERGE + STEP, CONVERGE + 2 * STEP, 10.0, 0))
RESTART_SEGMENTS = (("start", 0, CONVERGE, 20.0, 2000),
                    ("restart", CONVERGE, 2 * CONVERGE, 20.0, 2000))


def cases(taps, count, mu_shift, delta, guard_step, schedule=None, signal_seed=None, restart=False,
          bulk_min=None):
    """The campaign cases. signal_seed, if given, offsets the seed of the wanted signal only.
    With restart the path is reset after 20 ms instead of the feedback steps. bulk_min, if
    given, raises every shorter bulk delay to it."""
    out = []
    for i in range(count):
        out.append(dict(
            name="c%02d" % i, seed=1000 + i, taps=taps,
            signal_seed=None if signal_seed is None else signal_seed + i,
            schedule=schedule,
            profile=PROFILES[i % len(PROFILES)],
            isolation_db=ISOLATIONS[(i // 2) % len(ISOLATIONS)],
            bulk_delay=max(BULK_DELAYS[i % len(BULK_DELAYS)], bulk_min or 0),
            tilt_db=(-3.0, 0.0, 3.0)[i % 3],
            load=1.0 if i % 4 else 0.5,
            mu_shift=mu_shift, delta=delta,
            samples=2 * CONVERGE if restart else CONVERGE + 2 * STEP,
            steps=[] if restart else [(CONVERGE, 2.0), (CONVERGE + STEP, 1.0)],
            restarts=[CONVERGE] if restart else [],
            segments=RESTART_SEGMENTS if restart else TARGET_SEGMENTS,
            guard=dict(step=guard_step)))
    return out


def load_guard(revision, folder):
    """The guard model as committed at revision, so that a run names its exact source."""
    commit = subprocess.run(["git", "rev-parse", "--short", revision], check=True,
                            capture_output=True, text=True).stdout.strip()
    text = subprocess.run(["git", "show", "%s:model/guard.py" % commit], check=True,
                          capture_output=True, text=True).stdout
    name = os.path.join(folder, "guard_%s.py" % commit)
    with open(name, "w") as stream:
        stream.write(text)
    return commit, name


def model_commit():
    """Commit of the model files, marked when they differ from it."""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "model"], capture_output=True,
                           text=True).stdout.strip()
    return commit + ("+" if dirty else "")


def import_file(name):
    spec = importlib.util.spec_from_file_location(os.path.basename(name)[:-3], name)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def mean_db(erle, stop, windows=8):
    chunk = np.nan_to_num(erle[stop // WINDOW - windows:stop // WINDOW], nan=-np.inf)
    return float(np.min(chunk))


def ms(samples):
    return None if samples is None else round(1e3 * samples / SAMPLE_RATE, 2)


def span_db(leak, estimate, start, stop):
    rest = np.sum(np.abs((leak - estimate)[start:stop]) ** 2)
    return float(10 * np.log10(np.sum(np.abs(leak[start:stop]) ** 2) / rest))


def measure(case, result):
    erle = erle_windows(result["leak"], result["estimate"])
    tx = np.stack([result["tx"].real, result["tx"].imag])
    clipped = (np.abs(tx) >= 32767).any(axis=0)
    out = dict(case)
    for label, start, stop, _, hold in case["segments"]:
        out[label + "_ms"] = ms(settle_time(erle, start, stop))
        out[label + "_floor_db"] = round(mean_db(erle, stop), 1)
        out[label + "_clipped"] = int(clipped[start:stop].sum())
        out[label + "_muted"] = int(result["mute"][start + hold:stop].sum())
        out[label + "_min_gain"] = int(result["gain"][start + hold:stop].min())

        # held ERLE and the closed-loop Wiener filter over the last eight windows
        tail = stop - 8 * WINDOW
        out[label + "_held_db"] = round(span_db(result["leak"], result["estimate"], tail, stop), 1)
        for block, key in ((None, "_oracle_db"), (4096, "_oracle4k_db")):
            out[label + key] = round(oracle_erle(result["leak"], result["wanted"], result["tx"],
                                                 case["bulk_delay"], case["taps"], tail, stop, block), 1)
    out["erle"] = [None if not np.isfinite(v) else round(float(v), 2) for v in erle]
    count = len(erle)
    out["gain_min"] = result["gain"][:count * WINDOW].reshape(count, WINDOW).min(axis=1).tolist()
    out["k_mu_max"] = result["k_mu"][:count * WINDOW].reshape(count, WINDOW).max(axis=1).tolist()
    return out


class LoadedPath(FastPath):
    load_shift = None

    def __init__(self, taps=24, delta=1):
        super().__init__(taps, delta)
        self.solver.load_shift = self.load_shift


def worker(job):
    case, guard_file = job
    if case.get("sweep"):
        SolverCore.sweep = case["sweep"]
    if case.get("trim_hold"):
        Schedule.trim_restarts = False
    guard = import_file(guard_file) if guard_file else None
    began = time.time()
    path_cls = FastPath
    if case.get("load_shift") is not None:
        path_cls = type("Loaded", (LoadedPath,), dict(load_shift=case["load_shift"]))
    result = run_loop(case, guard is not None, path_cls, guard)
    out = measure(case, result)
    out["seconds"] = round(time.time() - began)
    if case.get("save"):
        name = os.path.join(case["save"], "%s_%d.npz" % (case["name"], case["taps"]))
        np.savez_compressed(name, **{key: result[key] for key in
                                     ("leak", "estimate", "tx", "wanted", "gain", "mute", "k_mu", "adapt")})
    return out


def main():
    parser = argparse.ArgumentParser(description="Closed-loop convergence targets on the model.")
    parser.add_argument("--out", required=True, nargs="+", help="folder of the run, or with --report "
                        "several runs whose summary is also given together")
    parser.add_argument("--taps", type=int, nargs="+", default=[24, 26])
    parser.add_argument("--cases", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--mu-shift", type=int, default=6)
    parser.add_argument("--delta", type=int, default=1 << 30)
    parser.add_argument("--guard-step", type=int, default=128)
    parser.add_argument("--schedule", type=lambda v: int(v, 0),
                        help="MU_SHIFT word with the step-size schedule, e.g. 0x5ab9")
    parser.add_argument("--signal-seed", type=int, help="seed of the wanted signal of case c00, plus one per case")
    parser.add_argument("--restart", action="store_true",
                        help="reset the path after 20 ms instead of the feedback steps")
    parser.add_argument("--guard", default="HEAD", help="revision of model/guard.py, or 'ramp'")
    parser.add_argument("--only", nargs="*", help="case names to run")
    parser.add_argument("--bulk-min", type=int, help="raise every shorter bulk delay of the cases to this one")
    parser.add_argument("--sweep", choices=SWEEPS,
                        help="Gauss-Seidel sweep of the solver, default that of model.core")
    parser.add_argument("--save", action="store_true", help="keep the per-sample logs of every case")
    parser.add_argument("--trim-hold", action="store_true",
                        help="experiment: the schedule ignores a fall of the gain by one half octave")
    parser.add_argument("--load-shift", type=int,
                        help="experiment: add r_0 >> N to Q, which the arithmetic does not")
    parser.add_argument("--report", action="store_true", help="print the table of an earlier run")
    args = parser.parse_args()
    if args.report:
        summaries = []
        for folder in args.out:
            with open(os.path.join(folder, "results.json")) as stream:
                summaries.append(json.load(stream))
        print("\n\n".join(report(summary) for summary in summaries))
        if len(summaries) > 1:
            print("\nAll %d runs together\n" % len(summaries))
            print(summary_lines([r for summary in summaries for r in summary["results"]]))
        raise SystemExit(0 if all(passed(r) for summary in summaries for r in summary["results"]) else 1)
    if len(args.out) != 1:
        raise SystemExit("one --out folder for a run")
    args.out = args.out[0]
    if args.jobs > 8:
        raise SystemExit("at most 8 jobs")
    os.makedirs(args.out, exist_ok=True)

    guard_commit, guard_file = (None, None) if args.guard == "ramp" else load_guard(args.guard, args.out)
    model = model_commit()
    jobs = []
    for taps in args.taps:
        for case in cases(taps, args.cases, args.mu_shift, args.delta, args.guard_step, args.schedule,
                          args.signal_seed, args.restart, args.bulk_min):
            if not args.only or case["name"] in args.only:
                case["load_shift"] = args.load_shift
                case["sweep"] = args.sweep
                case["save"] = args.out if args.save else None
                case["trim_hold"] = args.trim_hold
                jobs.append((case, guard_file))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(worker, jobs, chunksize=1)

    summary = dict(guard=guard_commit or "fixed ramp", mu_shift=args.mu_shift, delta=args.delta,
                   load_shift=args.load_shift, schedule=args.schedule,
                   signal_seed=args.signal_seed, bulk_min=args.bulk_min, model=model,
                   sweep=args.sweep or SolverCore.sweep,
                   guard_step=args.guard_step, window=WINDOW, results=results)
    with open(os.path.join(args.out, "results.json"), "w") as stream:
        json.dump(summary, stream)
    print(report(summary))
    failed = [r for r in results if not passed(r)]
    raise SystemExit(1 if failed else 0)


def segments(r):
    """Segments of a result; runs before the segment table had the three target segments."""
    return r.get("segments", TARGET_SEGMENTS)


def labels(r):
    return [segment[0] for segment in segments(r)]


def segment_passed(r, label):
    """Settled within the limit and held 30 dB over the last eight windows of the segment."""
    limit = {segment[0]: segment[3] for segment in segments(r)}[label]
    settled = r[label + "_ms"]
    return settled is not None and settled <= limit and r[label + "_floor_db"] >= 30.0


def passed(r):
    return all(segment_passed(r, label) for label in labels(r))


def fmt(v):
    return "miss" if v is None else "%.2f" % v


def summary_lines(results):
    """Worst and median settling and floor of each segment, per tap count."""
    names = labels(results[0])
    lines = []
    for taps in sorted({r["taps"] for r in results}):
        group = [r for r in results if r["taps"] == taps]
        for label in names:
            times = [r[label + "_ms"] for r in group]
            floors = [r[label + "_floor_db"] for r in group]
            known = sorted(t for t in times if t is not None)
            worst = "miss" if len(known) < len(times) else "%.2f ms" % known[-1]
            middle = float(np.median([np.inf if t is None else t for t in times]))
            median = "miss" if np.isinf(middle) else "%.2f ms" % middle
            lines.append("%d taps, %s: settling worst %s, median %s, floor worst %.1f dB, median %.1f dB, "
                         "%d of %d pass" % (taps, label, worst, median, min(floors), float(np.median(floors)),
                                            sum(1 for r in group if segment_passed(r, label)), len(group)))
    return "\n".join(lines)


def report(summary):
    lines = ["guard %s, k_mu %d, delta %d, ERLE window %d samples" % (
        summary["guard"], summary["mu_shift"], summary["delta"], summary["window"]), ""]
    if summary.get("load_shift") is not None:
        lines[0] += ", experimental loading r_0 >> %d" % summary["load_shift"]
    if summary.get("schedule") is not None:
        lines[0] += ", schedule word 0x%x" % summary["schedule"]
    if summary.get("signal_seed") is not None:
        lines[0] += ", signal seed %d + case" % summary["signal_seed"]
    if summary.get("bulk_min") is not None:
        lines[0] += ", bulk delay %d or more" % summary["bulk_min"]
    if summary.get("model"):
        lines[0] += ", model %s" % summary["model"]
    if summary.get("sweep"):
        lines[0] += ", %s sweep" % summary["sweep"]
    names = labels(summary["results"][0])
    head = ["taps", "case", "profile", "iso dB", "D_b", "tilt", "load"]
    for label in names:
        head += ["%s ms" % label, "floor"]
    head += ["clipped", "muted", "pass"]
    lines.append("| " + " | ".join(head) + " |")
    lines.append("|" + "---|" * len(head))
    for r in summary["results"]:
        cells = [r["taps"], r["name"], r["profile"], r["isolation_db"], r["bulk_delay"], r["tilt_db"], r["load"]]
        for label in names:
            cells += [fmt(r[label + "_ms"]), r[label + "_floor_db"]]
        cells += [sum(r[label + "_clipped"] for label in names), sum(r[label + "_muted"] for label in names),
                  "yes" if passed(r) else "no"]
        lines.append("| " + " | ".join(str(v) for v in cells) + " |")
    lines.append("")
    lines.append(summary_lines(summary["results"]))
    if all(names[0] + "_oracle_db" in r for r in summary["results"]):
        lines += ["", "ERLE over the last eight windows of each segment: lowest window, held by the path, "
                  "and of the least-squares filter over those 16,384 samples and over blocks of 4,096", ""]
        lines.append("| taps | case | " + " | ".join("%s floor | held | oracle | oracle 4k" % label
                                                   for label in names) + " |")
        lines.append("|---|---|" + "---|---|---|---|" * len(names))
        for r in summary["results"]:
            cells = [r["taps"], r["name"]]
            for label in names:
                cells += [r[label + key] for key in ("_floor_db", "_held_db", "_oracle_db", "_oracle4k_db")]
            lines.append("| " + " | ".join(str(v) for v in cells) + " |")
    return "\n".join(lines)


if __name__ == "__main__":
    main()
