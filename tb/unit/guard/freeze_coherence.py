"""Correlation of tx with the reference x in the first pass of a FREEZE start,
against the power tests of the guard. Generates the tables of
runs/guard/freeze-coherence.rst."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..")))

import freeze_starts  # noqa: E402
from model import guard  # noqa: E402

LINES = (("ofdm", "dense", 0), ("ofdm", "single", 0), ("ofdm", "single", 23), ("white", "single", 0))
BULKS = (9, 16, 20, 31)
COUNTED = range(1, 501)
TRAIN_ABOVE = range(501, 1001)      # +10 dB draws that pick a variant
TRAIN_BELOW = range(501, 2501)      # -10 dB draws that set a threshold
LAG_SETS = (1, 2, 3, 4, 6, 8)
KINDS = ("iso", "coh", "ls", "lsloop")
STATS = [(kind, lags) for kind in KINDS for lags in LAG_SETS] + [("iso", 26), ("coh", 26)]
MINIMA = (1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16)
GRID = tuple(np.round(np.arange(0.1, 0.96, 0.05), 2))
LP_DB = 10 * np.log10(2) / 256


# TRACE OF ONE START

class Traced(guard.Guard):
    last = None

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.trace = []
        Traced.last = self

    def step(self, d, e, x, tx, index, *args, **kwargs):
        self.trace.append((complex(*tx), complex(*x)))
        return super().step(d, e, x, tx, index, *args, **kwargs)


def statistics(tx, x, bulk, count):
    """Every statistic at the decisions that read meters up to u + bulk .. u + bulk + count - 1."""
    t = tx[bulk:bulk + count] / 16.0
    lagged = np.zeros((count, 26), complex)
    for j in range(26):
        lagged[j:, j] = x[bulk:bulk + count - j] / 16.0

    # running sums over the first pass seen, from u + D_b
    corr = np.cumsum(t[:, None] * np.conj(lagged), axis=0)
    power_t = np.cumsum(np.abs(t) ** 2)
    power_x = np.cumsum(np.abs(lagged[:, 0]) ** 2)
    seen = np.arange(1, count + 1)

    out = np.full((count, len(STATS)), np.nan)
    for column, (kind, lags) in enumerate(STATS):
        matched = np.sum(np.abs(corr[:, :lags]) ** 2, axis=1)
        if kind == "iso":
            out[:, column] = matched / power_x ** 2
        elif kind == "coh":
            out[:, column] = matched / (power_t * power_x)
        else:
            block = lagged[:, :lags]
            gram = np.cumsum(np.conj(block)[:, :, None] * block[:, None, :], axis=0)
            valid = seen >= lags
            # a loop that runs away holds x at the rails, which leaves the lags collinear
            fit = (np.linalg.pinv(gram[valid], hermitian=True) @ corr[valid, :lags, None])[..., 0]
            fitted = np.real(np.sum(np.conj(corr[valid, :lags]) * fit, axis=1))
            out[valid, column] = fitted / (power_t[valid] if kind == "ls" else power_x[valid])
    return out


def run(case):
    """Decision trace of one start with the FREEZE trip held off, as freeze_starts.start draws it."""
    saved = freeze_starts.guard.Guard
    freeze_starts.guard.Guard = Traced
    try:
        _, _, _, freeze, power, rise, _ = freeze_starts.start(case)
    finally:
        freeze_starts.guard.Guard = saved
    trace = Traced.last.trace
    u = len(trace) - len(power)
    tx = np.array([p for p, _ in trace[u:]])
    x = np.array([q for _, q in trace[u:]])
    bulk = case[3]
    assert np.allclose(np.abs(tx) ** 2, power, rtol=1e-12, atol=0)
    assert np.all(x[:bulk] == 0) and np.array_equal(x[bulk:], tx[:-bulk])

    # decision reading meters up to u + m acts on u + m + 3
    count = freeze - 3 - bulk + 1
    ats = np.array([at for at, _ in rise])
    assert np.array_equal(ats, np.arange(bulk + 3, freeze + 1))
    rises = np.array([r for _, r in rise], float)

    # loop ratio of the prototype: 8-sample meters of q(tx) and q(x)
    def meter(z):
        level, out = 0, []
        for v in z:
            level += guard.q12(int(v.real)) ** 2 + guard.q12(int(v.imag)) ** 2 - (level >> guard.FAST_SHIFT)
            out.append(level)
        return out
    pts, pxs = meter(tx), meter(x)
    loop = np.array([guard.log2p(pts[m]) - guard.log2p(pxs[m]) for m in range(bulk, bulk + count)], float)
    return case, np.column_stack([rises, loop, statistics(tx, x, bulk, count)]).astype(np.float32)


def collect(folder, jobs):
    os.makedirs(folder, exist_ok=True)
    for bulk in BULKS:
        path = os.path.join(folder, "traces-%d.npz" % bulk)
        if os.path.exists(path):
            continue
        cases = []
        for signal, shape, tap in LINES:
            cases += [(True, signal, shape, bulk, tap, 10.0, s) for s in list(COUNTED) + list(TRAIN_ABOVE)]
            cases += [(True, signal, shape, bulk, tap, -10.0, s) for s in list(COUNTED) + list(TRAIN_BELOW)]
        with multiprocessing.Pool(jobs) as pool:
            results = pool.map(run, cases, chunksize=20)
        keys = np.array([(LINES.index(c[1:3] + (c[4],)), c[5], c[6]) for c, _ in results], int)
        np.savez(path, keys=keys, traces=np.stack([r for _, r in results]))
        print("collected D_b %d, %d starts" % (bulk, len(results)), flush=True)


# COUNTS

class Starts:
    """Decision traces of one bulk delay, with the decisions in time of every start."""

    def __init__(self, folder, bulk):
        data = np.load(os.path.join(folder, "traces-%d.npz" % bulk))
        self.bulk = bulk
        self.keys = data["keys"]
        self.traces = data["traces"].astype(float)
        decisions = self.traces.shape[1]
        self.seen = np.arange(1, decisions + 1)
        # the decision reading meters up to u + D_b + N - 1 cuts from u + D_b + N + 2
        self.early = np.zeros(self.traces.shape[:2], bool)
        for line, (_, _, tap) in enumerate(LINES):
            self.early[self.keys[:, 0] == line] = bulk + self.seen + 2 <= 2 * (bulk + tap)

    def rows(self, loop, seeds, line=None):
        chosen = (self.keys[:, 1] == loop) & np.isin(self.keys[:, 2], list(seeds))
        return chosen if line is None else chosen & (self.keys[:, 0] == line)

    def column(self, label):
        return 0 if label == "rise" else 1 if label == "loop ratio" else 2 + STATS.index(label)

    def hits(self, test):
        """Decisions at which a test passes: (label, threshold) pairs that must all
        pass, from the decision that has seen N_min first-pass samples on."""
        minimum, terms = test
        passed = np.broadcast_to(self.seen >= minimum, self.traces.shape[:2]).copy()
        for label, threshold in terms:
            values = self.traces[:, :, self.column(label)]
            passed &= np.nan_to_num(values, nan=-np.inf) > threshold
        return passed

    def counts(self, hits, seeds=COUNTED):
        """+10 dB starts cut in time per line, and -10 dB starts cut at all."""
        early = np.any(hits & self.early, axis=1)
        anywhere = np.any(hits, axis=1)
        above = [int(np.sum(early[self.rows(10, seeds, line)])) for line in range(len(LINES))]
        return above, int(np.sum(anywhere[self.rows(-10, seeds)]))

    def lowest(self, labels, minimum, seeds, second):
        """Lowest multiple of 32 in the first label that, with the second above
        its threshold, cuts none of the -10 dB starts of seeds."""
        rows = self.rows(-10, seeds)
        first = np.nan_to_num(self.traces[rows][:, :, self.column(labels[0])], nan=-np.inf)
        other = np.nan_to_num(self.traces[rows][:, :, self.column(labels[1])], nan=-np.inf)
        passed = (other > second) & (self.seen >= minimum)[None, :]
        top = np.max(first[passed], initial=-np.inf)
        return -np.inf if not np.isfinite(top) else 32 * np.ceil(top / 32)

    def corners(self, labels, minimum, seeds):
        """Threshold pairs that cut none of the -10 dB starts of seeds, each as
        low in the first label as the second allows."""
        rows = self.rows(-10, seeds)
        values = [np.nan_to_num(self.traces[rows][:, :, self.column(label)], nan=-np.inf) for label in labels]
        valid = np.broadcast_to(self.seen >= minimum, values[0].shape)
        if len(labels) == 1:
            return [(np.max(values[0][valid]),)]
        first, second = values[0][valid], values[1][valid]
        order = np.argsort(-second, kind="stable")
        first, second = first[order], second[order]
        top = np.maximum.accumulate(first)
        steps = np.nonzero(top[1:] > top[:-1])[0]
        return ([(-np.inf, second[0])] + [(top[i], second[i + 1]) for i in steps]
                + [(top[-1], -np.inf)])


def best_test(starts, labels, fit, pick, base=None, minima=MINIMA, grid=None):
    """Thresholds that cut none of the -10 dB starts of fit, chosen by the +10 dB
    dense starts of pick cut in time together with the base test. With a grid
    the second threshold takes its values and the rise the lowest 32-step value
    above the -10 dB starts, as the guard would hold them."""
    best = None
    base_early = np.zeros(len(starts.keys), bool) if base is None else np.any(base & starts.early, axis=1)
    for minimum in minima:
        if grid is None:
            corners = starts.corners(labels, minimum, fit)
        else:
            corners = [(starts.lowest(labels, minimum, fit, value), value) for value in grid]
        for corner in corners:
            test = (minimum, list(zip(labels, corner)))
            early = base_early | np.any(starts.hits(test) & starts.early, axis=1)
            lines = [int(np.sum(early[starts.rows(10, pick, line)])) for line in range(len(LINES))]
            score = (lines[0], sum(lines))
            if best is None or score > best[0]:
                best = (score, test)
    return best[1]


def level(name, value):
    if not np.isfinite(value):
        return "any"
    if name in ("rise", "loop ratio"):
        return "%.2f dB" % (value * LP_DB)
    return "%.3f" % value


def describe(test):
    minimum, terms = test
    return "N >= %d, " % minimum + ", ".join("%s > %s" % (named(name), level(name, t)) for name, t in terms)


# the tested word as the guard model reads it
SETTINGS = guard.Settings([0] * 9 + [freeze_starts.TRIP] + [0] * 6)
# the prototype of freeze-loop-ratio.patch below D_b 32
LOOP_LP, EASE_LP, RUNAWAY_LP = 768, 64, 192


def committed(starts):
    # the FREEZE threshold of the guard up to d10572e, which this study measured,
    # is the one it keeps with an estimate
    threshold = guard.freeze_threshold(starts.bulk, SETTINGS.rise_lp, SETTINGS.cut_min_lp, False)
    return starts.traces[:, :, 0] > threshold


def prototype(starts):
    rise, loop = starts.traces[:, :, 0], starts.traces[:, :, 1]
    cut_min = SETTINGS.cut_min_lp
    return ((rise > cut_min - EASE_LP) & (loop > LOOP_LP)) | (rise > cut_min + RUNAWAY_LP)


# TABLES

def wanted_windows(draws=4000, bulk=9):
    """One-lag coherence and three-lag fit of the wanted signal alone against
    itself bulk samples earlier, as the first pass of a start sees it."""
    rng = np.random.default_rng(1)
    print("\nWanted signal alone, one window per draw, %d draws" % draws)
    print("%3s  %-26s  %-26s  %-14s" % ("N", "N_eff white / OFDM", "coh 1 1 in 1000 white/OFDM",
                                        "ls 3 1 in 1000 white/OFDM"))
    for seen in (4, 5, 7, 14, 29):
        row = []
        for signal in ("white", "ofdm"):
            one, three = [], []
            for _ in range(draws):
                if signal == "white":
                    wanted = (2 * rng.random(1096) - 1) + 1j * (2 * rng.random(1096) - 1)
                else:
                    wanted = freeze_starts.qpsk_ofdm(1096, rng)
                at = rng.integers(bulk + 40, 1096 - seen)
                t = wanted[at:at + seen]
                lagged = np.array([wanted[at - bulk - j:at - bulk - j + seen] for j in range(3)]).T
                one.append(abs(np.vdot(lagged[:, 0], t)) ** 2 / (np.vdot(t, t).real * np.vdot(lagged[:, 0], lagged[:, 0]).real))
                fit, *_ = np.linalg.lstsq(lagged, t, rcond=None)
                three.append(np.vdot(lagged @ fit, lagged @ fit).real / np.vdot(t, t).real)
            row.append((1 / np.mean(one), np.quantile(one, 0.999), np.quantile(three, 0.999)))
        print("%3d  %5.1f / %-18.1f  %5.2f / %-18.2f  %5.2f / %.2f" % (
            seen, row[0][0], row[1][0], row[0][1], row[1][1], row[0][2], row[1][2]))


def dense_at(folder):
    """Dense starts at fixed first-pass samples, all draws of D_b 31."""
    starts = Starts(folder, 31)
    above = starts.rows(10, list(COUNTED) + list(TRAIN_ABOVE), 0)
    below = starts.rows(-10, list(COUNTED) + list(TRAIN_BELOW), 0)
    print("\nOFDM dense at D_b 31, %d draws at +10 dB and %d at -10 dB, decision that has seen N samples"
          % (np.sum(above), np.sum(below)))
    print("%3s  %-22s  %-22s  %-22s" % ("N", "ls 1 +10 median/5%", "ls 3 +10 median/5%", "ls 3 -10 median/1 in 1000"))
    for seen in (4, 5, 7, 14, 29):
        one = starts.traces[above, seen - 1, starts.column(("ls", 1))]
        three = starts.traces[above, seen - 1, starts.column(("ls", 3))]
        low = starts.traces[below, seen - 1, starts.column(("ls", 3))]
        print("%3d  %6.2f / %-13.2f  %6.2f / %-13.2f  %6.2f / %.2f" % (
            seen, np.median(one), np.quantile(one, 0.05), np.median(three), np.quantile(three, 0.05),
            np.median(low), np.quantile(low, 0.999)))


BOUND_TESTS = [("rise",), ("rise", "loop ratio"), (("ls", 1),), (("ls", 3),), (("iso", 26),), (("coh", 26),),
               ("rise", ("ls", 1)), ("rise", ("ls", 2)), ("rise", ("ls", 3)), ("rise", ("ls", 4)),
               ("rise", ("iso", 1)), ("rise", ("iso", 26)), ("loop ratio", ("ls", 3))]


def named(name):
    return name if isinstance(name, str) else "%s %d" % name


def bound(folder, bulk=9):
    """Thresholds set on the counted draws themselves, as the power study bounds them."""
    starts = Starts(folder, bulk)
    print("\nD_b %d, thresholds on the counted draws, none of the 2,000 -10 dB starts cut" % bulk)
    print("%-22s  %-20s  %s" % ("test", "+10 in time", "thresholds"))
    for names in BOUND_TESTS:
        minima = (1,) if all(isinstance(n, str) for n in names) else MINIMA
        test = best_test(starts, names, COUNTED, COUNTED, minima=minima)
        above, below = starts.counts(starts.hits(test))
        assert below == 0
        print("%-22s  %-20s  %s" % (" & ".join(named(n) for n in names), "/".join(map(str, above)), describe(test)))


def honest(folder, added=(("ls", 3),)):
    """The prototype, and the prototype with an added coherence term whose
    thresholds come from the training draws."""
    print("\nCounted draws, thresholds from the training draws (-10 dB: of 2,000 counted and 8,000 training)")
    print("%-4s %-30s %-20s %7s %9s  %s" % ("D_b", "test", "+10 in time", "-10 cut", "training", "added term"))
    held = {}
    for bulk in BULKS:
        starts = Starts(folder, bulk)
        rows = [("committed", committed(starts), ""), ("prototype", prototype(starts), "")]
        for term in added:
            test = best_test(starts, ("rise", term), TRAIN_BELOW, TRAIN_ABOVE, base=prototype(starts),
                             grid=GRID)
            rows.append(("prototype or rise & %s" % named(term), prototype(starts) | starts.hits(test),
                         describe(test)))
            if bulk == 9:
                held[term] = test
            else:
                rows.append(("  same, thresholds of D_b 9", prototype(starts) | starts.hits(held[term]),
                             describe(held[term])))
        for name, hits, text in rows:
            above, below = starts.counts(hits)
            training = starts.counts(hits, TRAIN_BELOW)[1]
            print("%-4d %-30s %-20s %7d %9d  %s" % (bulk, name, "/".join(map(str, above)), below, training, text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default=os.path.join("build", "fcorr"),
                        help="where the decision traces are kept")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    collect(args.folder, args.jobs)
    wanted_windows()
    dense_at(args.folder)
    bound(args.folder)
    honest(args.folder, added=(("ls", 1), ("ls", 2), ("ls", 3)))


if __name__ == "__main__":
    main()
