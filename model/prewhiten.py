import argparse
import json
import multiprocessing
import os
import time

import numpy as np

from .core import BULK_MAX, BULK_MIN, K, Output, clamp
from .signals import ofdm

# Second-order prefilter for the 10 MHz carrier (600 of 1,024 subcarriers). Its
# zeros sit just inside the unit circle at the edges of the occupied band.
EDGE_PREFILTER = (1.0, 7 / 16, 27 / 32)

# Fourth-order prefilter with 6.4 dB of dip in the occupied band. It came from a
# run of the --design-order4 search on another signal draw, rounded to 1/64. The
# search has several optima of about the same bound.
EDGE4_PREFILTER = (1.0, -27 / 32, 57 / 64, -25 / 32, 7 / 16)
PREFILTERS = dict(off=None, edge=EDGE_PREFILTER, edge4=EDGE4_PREFILTER)


# BIAS BOUND

def autocorrelation(signal, lags):
    count = len(signal)
    spectrum = np.fft.fft(signal, 2 * count)
    return np.fft.ifft(np.abs(spectrum) ** 2)[:lags + 1] / count


def filtered_autocorrelation(r, prefilter, lags):
    """Autocorrelation of the prefiltered signal at lags -lags..lags."""
    order = len(prefilter) - 1
    span = lags + order
    full = np.r_[np.conj(r[span:0:-1]), r[:span + 1]]
    out = np.zeros(2 * lags + 1, complex)
    for m, a in enumerate(prefilter):
        for k, b in enumerate(prefilter):
            shift = m - k
            out += a * np.conj(b) * full[order - shift:order - shift + 2 * lags + 1]
    return out


def toeplitz(column_lags, size):
    centre = len(column_lags) // 2
    index = np.arange(size)
    return column_lags[centre + index[:, None] - index[None, :]]


def bias_bound(r, prefilter, delay, taps=24, loop_gain_db=10.0):
    """ERLE bound of the converged taps when the update runs on prefiltered e and x.

    r is the autocorrelation of the wanted signal plus noise at lags 0 and up. The
    taps move by the predictor of the prefiltered signal at lags delay..delay+taps-1,
    and the bias is that predictor applied to the unfiltered reference."""
    lags = delay + taps
    rw = filtered_autocorrelation(r, np.asarray(prefilter, complex), lags)
    matrix = toeplitz(rw, taps)
    target = rw[lags + delay:lags + delay + taps]
    bias = np.linalg.solve(matrix, target)
    plain = np.r_[np.conj(r[lags:0:-1]), r[:lags + 1]]
    share = np.real(np.conj(bias) @ toeplitz(plain, taps) @ bias) / r[0].real
    return loop_gain_db - 10 * np.log10(share)


def one_step_predictor(signal, order):
    """Prediction-error filter of a least-squares one-step predictor, as in the prediction-error method."""
    rows = np.stack([signal[order - 1 - k:len(signal) - 1 - k] for k in range(order)], axis=1)
    coefficients, *_ = np.linalg.lstsq(rows, signal[order:], rcond=None)
    return np.r_[1.0, -coefficients]


def passband_gain(prefilter, used=600, size=1024):
    """Power gain of the prefilter on a flat spectrum over the occupied subcarriers."""
    half = used // 2
    bins = np.r_[np.arange(-half, 0), np.arange(1, half + 1)]
    response = np.polyval(np.asarray(prefilter)[::-1], np.exp(-2j * np.pi * bins / size))
    return float(np.mean(np.abs(response) ** 2))


# FLOATING-POINT PATH

RING_SIZE = 512
ORDER = 4


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return -top - 1 if v < -top - 1 else top if v > top else v


class FloatPath:
    """Closed-loop path with the affine projection update in floating point.

    The filter output is x(n)^T w(n-1), which the fixed-point path gives through
    its correction term, and the update is w += mu X* p e(n) with p from the exact
    regularized 4 x 4 system. With a prefilter, e and x are filtered before the
    update and the correlation, while the filter itself still runs on x. delta is
    scaled by the passband gain of the prefilter, so that the loading relative to
    r_0 stays the same. load_shift adds r_0 >> load_shift to the loading, as in the
    proportional-loading experiment."""

    prefilter = None
    load_shift = None

    def __init__(self, taps=24, delta=1):
        if taps not in (24, 26):
            raise ValueError("taps must be 24 or 26")
        self.taps = taps
        if self.prefilter is None:
            self.coefficients = np.ones(1)
        else:
            self.coefficients = np.asarray(self.prefilter, float)
            if self.coefficients[0] != 1.0:
                raise ValueError("the prefilter must be monic")
        self.delta = float(delta) * passband_gain(self.coefficients)
        self.reset()

    def reset(self):
        self.n = 0
        self.ring = np.zeros(RING_SIZE, complex)
        self.written = np.full(RING_SIZE, -1, np.int64)
        self.valid_from = 0
        self.clear()

    def clear(self):
        self.valid_from = self.n
        order = len(self.coefficients) - 1
        self.x = np.zeros(order + 1, complex)               # x(n)..x(n-order)
        self.xw = np.zeros(self.taps + ORDER - 1, complex)  # prefiltered x(n)..
        self.e_hist = np.zeros(order + 1, complex)          # e(n)..e(n-order)
        self.head = np.zeros(self.taps, complex)            # x(n)..x(n-L+1)
        self.w = np.zeros(self.taps, complex)

    def read(self, index):
        slot = index % RING_SIZE
        if index < self.valid_from or self.written[slot] != index:
            return 0j
        return self.ring[slot]

    def step(self, d, gain, mute, adapt, k_mu, bulk_delay, clear=0):
        if clear:
            self.clear()
        n = self.n
        delay = clamp(bulk_delay, BULK_MIN, BULK_MAX)

        # regressor and filter
        x = self.read(n - delay)
        self.head[1:] = self.head[:-1]
        self.head[0] = x
        y = self.head @ self.w
        f = (sat(int(round(y.real)), 18), sat(int(round(y.imag)), 18))

        # subtract and regenerate
        e = (sat(d[0] - f[0], 18), sat(d[1] - f[1], 18))
        if mute:
            tx = (0, 0)
        else:
            tx = (sat(int(round(e[0] * gain / 256)), 16), sat(int(round(e[1] * gain / 256)), 16))

        # prefilter
        coefficients = self.coefficients
        self.x[1:] = self.x[:-1]
        self.x[0] = x
        self.e_hist[1:] = self.e_hist[:-1]
        self.e_hist[0] = complex(*e)
        self.xw[1:] = self.xw[:-1]
        self.xw[0] = coefficients @ self.x
        e_update = coefficients @ self.e_hist

        # update
        if adapt:
            taps = self.taps
            xw = self.xw
            rows = np.stack([xw[i:i + taps] for i in range(ORDER)])
            matrix = rows @ rows.conj().T
            loading = self.delta
            if self.load_shift is not None:
                loading += matrix[0, 0].real / 2 ** self.load_shift
            matrix[np.diag_indices(ORDER)] += loading
            p = solve_first_column(matrix)
            self.w += (2.0 ** -k_mu * e_update) * (rows.conj().T @ p)

        self.ring[n % RING_SIZE] = complex(*tx)
        self.written[n % RING_SIZE] = n
        feed = self.read(n + K - delay)
        self.n = n + 1
        word = lambda v: (int(v.real), int(v.imag))
        return Output(tx, e, word(x), f, (0, 0), word(feed))


def solve_first_column(matrix):
    """First column of the inverse of a Hermitian positive definite matrix."""
    return np.linalg.solve(matrix, np.eye(len(matrix))[0])


# CAMPAIGN

def worker(job):
    from .campaign import import_file, measure
    from .loop import run_loop
    case, guard_file = job
    guard = import_file(guard_file)
    began = time.time()
    prefilter = case.get("prefilter")
    path_cls = type("Prefiltered", (FloatPath,), dict(prefilter=tuple(prefilter) if prefilter else None,
                                                      load_shift=case.get("load_shift")))
    out = measure(case, run_loop(case, True, path_cls, guard))
    out["seconds"] = round(time.time() - began)
    return out


def campaign(args):
    from .campaign import cases, load_guard, passed, report
    if args.jobs > 6:
        raise SystemExit("at most 6 jobs")
    os.makedirs(args.out, exist_ok=True)
    guard_commit, guard_file = load_guard(args.guard, args.out)
    prefilter = PREFILTERS[args.prefilter] and list(PREFILTERS[args.prefilter])
    jobs = []
    for taps in args.taps:
        for case in cases(taps, 20, args.mu_shift, args.delta, args.guard_step):
            if not args.only or case["name"] in args.only:
                case["prefilter"] = prefilter
                case["load_shift"] = args.load_shift
                jobs.append((case, guard_file))
    results = []
    with multiprocessing.Pool(args.jobs) as pool:
        for out in pool.imap(worker, jobs):
            results.append(out)
            print("%d taps %s: %s / %s / %s ms, %d s" % (out["taps"], out["name"], out["start_ms"], out["up_ms"],
                                                         out["down_ms"], out["seconds"]), flush=True)
    summary = dict(guard=guard_commit, mu_shift=args.mu_shift, delta=args.delta, guard_step=args.guard_step,
                   load_shift=args.load_shift, window=2048, model="floating point", prefilter=prefilter,
                   results=results)
    with open(os.path.join(args.out, "results.json"), "w") as stream:
        json.dump(summary, stream)
    print("floating-point path, prefilter %s, loading r_0 >> %s" % (prefilter or "off", args.load_shift))
    print(report(summary))
    return 0 if all(passed(r) for r in results) else 1


def bound_table(args):
    rng = np.random.default_rng(args.seed)
    count = 1 << 19
    print("load | tilt dB | taps | prefilter | " + " | ".join("D_b %d" % d for d in args.delays))
    for load, tilt in ((1.0, 0.0), (0.5, 0.0), (1.0, 3.0), (1.0, -3.0)):
        signal = ofdm(rng, count, tilt, load)
        noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
        signal = signal + 10 ** (-args.snr_db / 20) * noise / np.sqrt(2)
        r = autocorrelation(signal, 600)
        candidates = [("off", (1.0,)), ("edge", EDGE_PREFILTER), ("edge4", EDGE4_PREFILTER)]
        candidates += [("predictor %d" % order, one_step_predictor(signal[:1 << 16], order)) for order in (2, 4, 8, 16)]
        for taps in (24, 26):
            for name, prefilter in candidates:
                cells = ["%.1f dB" % bias_bound(r, prefilter, d, taps) for d in args.delays]
                print("%.1f | %.0f | %d | %s | %s" % (load, tilt, taps, name, " | ".join(cells)))


def summary_rows(results):
    from .campaign import LIMITS, passed, segment_passed
    rows = []
    for taps in sorted({r["taps"] for r in results}):
        group = [r for r in results if r["taps"] == taps]
        for label in LIMITS:
            times = np.array([np.inf if r[label + "_ms"] is None else r[label + "_ms"] for r in group])
            floors = np.array([r[label + "_floor_db"] for r in group])
            rows.append((taps, label, float(times.max()), float(np.median(times)), float(floors.min()),
                         float(np.median(floors)), sum(segment_passed(r, label) for r in group), len(group)))
        rows.append((taps, "all", None, None, None, None, sum(passed(r) for r in group), len(group)))
    return rows


def compare(runs):
    """Worst and median per segment of several campaign runs, side by side."""
    fmt = lambda v: "miss" if v == np.inf else "%.2f" % v
    print("| run | taps | segment | worst ms | median ms | worst floor dB | median floor dB | pass |")
    print("|---|---|---|---|---|---|---|---|")
    for name, folder in runs:
        with open(os.path.join(folder, "results.json")) as stream:
            results = json.load(stream)["results"]
        for taps, label, worst, median, low, middle, good, count in summary_rows(results):
            if worst is None:
                print("| %s | %d | all three | | | | | %d of %d |" % (name, taps, good, count))
            else:
                print("| %s | %d | %s | %s | %s | %.1f | %.1f | %d of %d |" % (
                    name, taps, label, fmt(worst), fmt(median), low, middle, good, count))


def design(args):
    """Second-order prefilters on a grid of 1/32: bias bound against the dip in the occupied band."""
    rng = np.random.default_rng(args.seed)
    count = 1 << 18
    correlations = []
    for load, tilt in ((1.0, 0.0), (0.5, 0.0), (1.0, 3.0), (1.0, -3.0)):
        signal = ofdm(rng, count, tilt, load)
        noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
        correlations.append(autocorrelation(signal + 10 ** (-args.snr_db / 20) * noise / np.sqrt(2), 200))
    half = 300
    bins = np.r_[np.arange(-half, 0), np.arange(1, half + 1)]
    z = np.exp(-2j * np.pi * bins / 1024)
    points = []
    for a1 in np.arange(0, 26) / 32:
        for a2 in np.arange(0, 32) / 32:
            response = np.abs(1 + a1 * z + a2 * z * z) ** 2
            dip = 10 * np.log10(response.min() / response.mean())
            bound = min(bias_bound(r, (1.0, a1, a2), d, taps)
                        for r in correlations for d in (9, 12, 24) for taps in (24, 26))
            points.append((dip, bound, a1, a2))

    # best bound for each allowed dip
    print("| dip in band dB | bound dB | a_1 | a_2 |")
    print("|---|---|---|---|")
    best = -np.inf
    for dip, bound, a1, a2 in sorted(points, reverse=True):
        if bound > best + 0.5 or bound >= 30.0 and bound > best:
            best = bound
            print("| %.1f | %.1f | %s | %s |" % (dip, bound, a1, a2))


def in_band_dip(prefilter, used=600, size=1024):
    half = used // 2
    bins = np.r_[np.arange(-half, 0), np.arange(1, half + 1)]
    response = np.abs(np.polyval(np.asarray(prefilter)[::-1], np.exp(-2j * np.pi * bins / size))) ** 2
    return -10 * np.log10(response.min() / response.mean())


def design_order4(args, limit_db=6.0, restarts=4, iterations=300):
    """Fourth-order prefilter with the best bias bound for a dip of at most limit_db (Nelder-Mead)."""
    rng = np.random.default_rng(args.seed)
    count = 1 << 18
    correlations = []
    for load in (1.0, 0.5):
        signal = ofdm(rng, count, 0.0, load)
        noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
        correlations.append(autocorrelation(signal + 10 ** (-args.snr_db / 20) * noise / np.sqrt(2), 200))

    def score(c):
        a = np.r_[1.0, c]
        bound = min(bias_bound(r, a, d) for r in correlations for d in (9, 12, 24))
        return bound - 3 * max(0.0, in_band_dip(a) - limit_db)

    best = None
    for _ in range(restarts):
        points = [rng.normal(0, 0.5, 4)]
        points += [points[0] + 0.3 * np.eye(4)[i] for i in range(4)]
        values = [score(p) for p in points]
        for _ in range(iterations):
            order = np.argsort(values)[::-1]
            points = [points[i] for i in order]
            values = [values[i] for i in order]
            centre = np.mean(points[:-1], axis=0)
            trial = 2 * centre - points[-1]
            value = score(trial)
            if value > values[0]:
                longer = 3 * centre - 2 * points[-1]
                longer_value = score(longer)
                points[-1], values[-1] = (longer, longer_value) if longer_value > value else (trial, value)
            elif value > values[-2]:
                points[-1], values[-1] = trial, value
            else:
                inner = (centre + points[-1]) / 2
                inner_value = score(inner)
                if inner_value > values[-1]:
                    points[-1], values[-1] = inner, inner_value
                else:
                    points = [points[0]] + [(points[0] + p) / 2 for p in points[1:]]
                    values = [values[0]] + [score(p) for p in points[1:]]
        top = int(np.argmax(values))
        if best is None or values[top] > best[1]:
            best = (points[top], values[top])
    for name, a in (("search", np.r_[1.0, best[0]]), ("rounded", np.asarray(EDGE4_PREFILTER))):
        print("%s: %s, dip %.1f dB, bound %.1f dB" % (
            name, " ".join("%.4f" % v for v in a), in_band_dip(a),
            min(bias_bound(r, a, d) for r in correlations for d in (9, 12, 24))))


def main():
    parser = argparse.ArgumentParser(description="Closed-loop targets with a prefiltered update.")
    parser.add_argument("--bound", action="store_true", help="print the bias bound with and without the prefilter")
    parser.add_argument("--design", action="store_true", help="search second-order prefilters")
    parser.add_argument("--design-order4", action="store_true", help="search fourth-order prefilters")
    parser.add_argument("--delays", type=int, nargs="+", default=[8, 12, 24, 40, 60, 120, 200, 480])
    parser.add_argument("--snr-db", type=float, default=30.0)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--out")
    parser.add_argument("--prefilter", choices=tuple(PREFILTERS), default="edge")
    parser.add_argument("--taps", type=int, nargs="+", default=[24, 26])
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--mu-shift", type=int, default=6)
    parser.add_argument("--delta", type=int, default=1 << 30)
    parser.add_argument("--guard-step", type=int, default=128)
    parser.add_argument("--guard", default="HEAD")
    parser.add_argument("--load-shift", type=int, help="add r_0 >> N to the loading")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--compare", nargs="+", metavar="NAME=FOLDER", help="tabulate earlier runs")
    args = parser.parse_args()
    if args.compare:
        compare([item.split("=", 1) for item in args.compare])
        return 0
    if args.bound:
        bound_table(args)
        return 0
    if args.design:
        design(args)
        return 0
    if args.design_order4:
        design_order4(args)
        return 0
    if not args.out:
        parser.error("--out is needed for a campaign")
    return campaign(args)


if __name__ == "__main__":
    raise SystemExit(main())
