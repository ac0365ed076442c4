"""Detection and false-trip counts of the fast trip on the model, over many seeds."""

import argparse
import copy
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..")))

from model import guard as guard_here  # noqa: E402
from model.campaign import import_file, load_guard  # noqa: E402
from model.signals import feedback, gain_word, ofdm  # noqa: E402
from guard_vectors import level, sat16  # noqa: E402

ISOLATION_DB = 30.0
GAIN_DB = ISOLATION_DB + 10.0
BULK = 9
SETTLE = 3000 + 2 * 24 * 256


class Loop:
    """Feedback path and an ideal frozen canceller around the model guard."""

    def __init__(self, h, words, guard):
        self.h = h.copy()
        self.w = h.copy()
        self.history = np.zeros(BULK + len(h) + 1, complex)
        self.g = guard.Guard(words)
        self.n = 0
        self.gains = []
        self.peaks = []

    def step(self, wanted):
        taps = len(self.h)
        x_past = self.history[BULK - 1:BULK - 1 + taps]
        d = np.dot(self.h, x_past) + wanted
        d = complex(sat16(round(d.real)), sat16(round(d.imag)))
        est = np.dot(self.w, x_past)
        e = d - complex(round(est.real), round(est.imag))
        out = self.g.out
        if out.mute:
            tx = 0j
        else:
            v = out.gain * e / 256
            tx = complex(sat16(np.floor(v.real + 0.5)), sat16(np.floor(v.imag + 0.5)))
        self.history = np.r_[tx, self.history[:-1]]
        pair = lambda z: (int(z.real), int(z.imag))
        self.gains.append(out.gain)
        self.peaks.append(max(abs(tx.real), abs(tx.imag)))
        self.g.step(pair(d), pair(e), pair(x_past[0]), pair(tx), self.n & 0xFFFF)
        self.n += 1


def settled(seed, profile, dbfs, words, guard):
    rng = np.random.default_rng(seed)
    loop = Loop(feedback(rng, profile, ISOLATION_DB), words, guard)
    for v in level(dbfs, GAIN_DB) * ofdm(rng, SETTLE):
        loop.step(v)
    ok = loop.g.seq == guard.RUN and loop.g.out.gain == gain_word(GAIN_DB)
    return loop, rng, ok


def one_seed(job):
    seed, profile, trip, guard_file = job
    guard = import_file(guard_file) if guard_file else guard_here
    target = gain_word(GAIN_DB)
    words = guard.cfg_words(bulk=BULK, target=target, start=target, **trip)
    row = dict(seed=seed, settle_trip=0)

    # feedback step of +6 dB
    loop, rng, ok = settled(seed, profile, -28.0, words, guard)
    row["settle_trip"] += not ok
    start = loop.n
    loop.h = loop.h * 2
    for v in level(-28.0, GAIN_DB) * ofdm(rng, 200):
        loop.step(v)
    cut = next((i for i, g in enumerate(loop.gains[start:]) if g < target), None)
    row["cut"] = cut
    row["clipped"] = max(loop.peaks[start:]) >= 32767

    # wanted bursts of 40 dB and 10 dB
    for name, quiet, loud in (("burst40", -52.0, -12.0), ("burst10", -34.0, -24.0)):
        loop, rng, ok = settled(seed + 1000, profile, quiet, words, guard)
        row["settle_trip"] += not ok
        start = loop.n
        for v in level(loud, GAIN_DB) * ofdm(rng, 1000):
            loop.step(v)
        row[name] = min(loop.gains[start:]) < target and loop.g.cause
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--profile", default="exponential")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--guard", help="revision of model/guard.py, else the working tree")
    parser.add_argument("--folder", default=".", help="where the guard of --guard is written")
    args = parser.parse_args()
    trip = dict(rise_db=6.0, rho_db=1.0, share_db=10, rounds=8, margin_db=6.0)
    guard_file = load_guard(args.guard, args.folder)[1] if args.guard else None
    jobs = [(s, args.profile, trip, guard_file) for s in range(args.first, args.first + args.seeds)]
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(one_seed, jobs)
    cuts = [r["cut"] for r in rows]
    caught = sum(c is not None and c <= 8 for c in cuts)
    late = sorted(c for c in cuts if c is not None and c > 8)
    print("profile %s, %d seeds from %d, step at D_b = %d, G = I + 10 dB, guard %s" %
          (args.profile, args.seeds, args.first, BULK, args.guard or "of the working tree"))
    print("step cut by sample 8:      %d of %d" % (caught, len(rows)))
    print("step cut later (samples):  %s" % (late or "none"))
    print("step never cut:            %d" % sum(c is None for c in cuts))
    found = sorted(c for c in cuts if c is not None)
    if found:
        counts = {c: found.count(c) for c in found}
        print("step cut at (sample: runs): %s" % ", ".join("%d: %d" % kv for kv in sorted(counts.items())))
        print("step cut mean, median, max: %.2f, %d, %d" % (np.mean(found), found[len(found) // 2],
                                                          found[-1]))
    print("step output clipped:       %d" % sum(r["clipped"] for r in rows))
    for name, label in (("burst40", "40 dB"), ("burst10", "10 dB")):
        causes = sorted(r[name] for r in rows if r[name])
        print("%s burst cut the gain:  %d, causes %s" % (label, len(causes), causes or "none"))
    print("trips while settling:      %d of %d runs" % (sum(r["settle_trip"] for r in rows),
                                                      3 * len(rows)))


if __name__ == "__main__":
    main()
