"""Starts with cleared taps against the FREEZE threshold of the guard model."""

import argparse
import collections
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..")))

from model import guard  # noqa: E402
from model.signals import profile  # noqa: E402

FULL = 32768.0
ISOLATION_DB = 30.0
TRIP = 0x70F8694F            # the tested word, CUT_MIN 10.54 dB
MARGIN = 510
TAPS = 26
IN_BAND = False              # scale an OFDM leak over the occupied bins


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def at_rail(z):
    return any(v in (32767, -32768) for v in (z.real, z.imag))


def occupied(fft=1024, used=600):
    return np.r_[1:used // 2 + 1, fft - used // 2:fft]


def ofdm(n, rng, fft=1024, used=600, cp=72):
    out = []
    while sum(len(s) for s in out) < n:
        bins = np.zeros(fft, complex)
        sub = occupied(fft, used)
        bins[sub] = (rng.choice([-1, 1], used) + 1j * rng.choice([-1, 1], used)) / np.sqrt(2)
        sym = np.fft.ifft(bins) * np.sqrt(fft / used) * np.sqrt(fft)
        out.append(np.r_[sym[-cp:], sym])
    return np.concatenate(out)[:n]


def start(case):
    """First cut and clipped samples of one start, counted from the unmute u."""
    slack, signal, shape, bulk, tap, loop_db, seed = case
    guard.FREEZE_SLACK = slack
    rng = np.random.default_rng(seed)
    gain = int(round(256 * 10 ** ((ISOLATION_DB + 10.0) / 20)))
    words = [0] * 16
    words[0x00], words[0x01], words[0x02], words[0x03] = 3, bulk, 6, 1 << 30
    words[0x04] = words[0x05] = gain
    words[0x06], words[0x07], words[0x08], words[0x09] = 128, MARGIN, 0, TRIP
    g = guard.Guard(words, TAPS)
    out = g.out

    if shape == "single":
        h = np.zeros(tap + 1, complex)
        h[tap] = np.exp(2j * np.pi * rng.random())
    else:
        h = profile(rng, shape, 24)
    # gain of the leak over the bins that OFDM occupies, against its gain over all
    total = np.sum(np.abs(h) ** 2)
    band = np.mean(np.abs(np.fft.fft(h, 1024)[occupied()]) ** 2)
    band_db = 10 * np.log10(band / total)
    norm = band if IN_BAND and signal == "ofdm" else total
    h *= 10 ** ((loop_db - 20 * np.log10(gain / 256)) / 20) / np.sqrt(norm)

    samples = 3 * bulk + 400
    amplitude = FULL * 10 ** (-15 / 20) * 256 / gain
    if signal == "white":
        wanted = amplitude * np.sqrt(1.5) * ((2 * rng.random(samples) - 1)
                                            + 1j * (2 * rng.random(samples) - 1))
    else:
        wanted = amplitude * ofdm(samples, rng)

    span = len(h)
    history = np.zeros(bulk + span + 1, complex)
    u = cut = None
    clipped = 0
    power, rise = [], []
    for n in range(samples):
        past = history[bulk - 1:bulk - 1 + span]
        total = np.dot(h, past) + wanted[n]
        d = complex(sat16(round(total.real)), sat16(round(total.imag)))
        if out.mute:
            tx = 0j
        else:
            u = n if u is None else u
            v = out.gain * d / 256
            tx = complex(sat16(round(v.real)), sat16(round(v.imag)))
            clipped += at_rail(tx)
            if cut is None and out.gain < 0.9 * gain:
                cut = n - u
        history = np.r_[tx, history[:-1]]
        pair = (int(d.real), int(d.imag))
        out = g.step(pair, pair, (int(past[0].real), int(past[0].imag)),
                     (int(tx.real), int(tx.imag)), n)
        if u is not None:
            power.append(abs(tx) ** 2)
            # the rise that the next decision tests, once the snap is taken
            if g.seq == guard.FREEZE and g.count < bulk + guard.HOLD_EXTRA - 1 - guard.FREEZE_SNAP:
                rise.append(guard.log2p(g.pts << 7) - guard.log2p(g.ptl))
    return case, cut, clipped, bulk + 32, power, rise, band_db


def explain(case):
    """Level of the first pass inside FREEZE and the largest rise there, in dB."""
    case, cut, clipped, freeze, power, rise, band_db = start(case)
    bulk = case[3]
    power = np.array(power)
    wanted = np.mean(power[:bulk])
    first = np.mean(power[bulk + 1:freeze])
    return (case, cut, 10 * np.log10(np.mean(power[:9]) / wanted),
            10 * np.log10(first / wanted), max(rise) / 85.04, band_db)


def largest_rise(case):
    # a start that is never armed in FREEZE cannot pass any threshold
    return case, max(start(case)[5], default=-1e9) / 85.04


def rates(draws, thresholds, jobs):
    """Starts whose largest rise in FREEZE passes each threshold, with the
    FREEZE trip held off so that every start runs to the end of FREEZE."""
    # a negative slack lifts the FREEZE threshold out of reach
    cases = []
    for loop_db in (13.0, 10.0, -3.0, -10.0):
        for signal, shape in (("ofdm", "dense"), ("ofdm", "single"), ("white", "single")):
            for bulk in (9, 46, 92, 287):
                cases += [(-(1 << 20), signal, shape, bulk, 0, loop_db, s)
                          for s in range(1, draws + 1)]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(largest_rise, cases)

    table = collections.defaultdict(list)
    for case, top in results:
        table[(case[5], case[1], case[2], case[3])].append(top)
    print("loop  signal shape   D_b  draws  " + "  ".join("above %5.2f dB" % t for t in thresholds))
    for key in sorted(table, key=lambda k: (-k[0], k[1], k[2], k[3])):
        tops = np.array(table[key])
        print("%+4.0f  %-6s %-6s %4d  %5d  " % (key + (len(tops),))
              + "  ".join("%14d" % np.sum(tops > t) for t in thresholds))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slack", type=int, nargs="+", default=[0, 192],
                        help="FREEZE threshold below CUT_MIN, 1/256 octave")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--explain", type=int, nargs="*", default=None,
                        help="seeds of the dense profile behind D_b 92 to take apart")
    parser.add_argument("--rates", type=int, default=0, metavar="DRAWS",
                        help="count the starts whose largest rise in FREEZE passes each threshold")
    parser.add_argument("--thresholds", type=float, nargs="+", default=[8.28],
                        help="thresholds of --rates, dB")
    parser.add_argument("--in-band", action="store_true",
                        help="set the loop gain of an OFDM start over its occupied bins")
    args = parser.parse_args()
    global IN_BAND
    IN_BAND = args.in_band

    if args.rates:
        rates(args.rates, args.thresholds, args.jobs)
        return

    if args.explain is not None:
        print("seed  cut  snap  first pass in FREEZE  largest rise  occupied bins"
              "  (dB over the first D_b samples; leak gain over the occupied bins, dB)")
        for slack in args.slack:
            for seed in args.explain:
                case, cut, snap, first, top, band_db = explain((slack, "ofdm", "dense", 92, 0, 10.0, seed))
                print("%4d %4s %5.1f %21.1f %13.1f %14.1f   slack %d"
                      % (seed, cut, snap, first, top, band_db, slack))
        return

    cases = []
    for slack in args.slack:
        for signal in ("white", "ofdm"):
            for bulk, tap in ((9, 0), (46, 0), (46, 20), (92, 2), (287, 1)):
                for loop_db in (13.0, 10.0, -3.0, -10.0):
                    cases += [(slack, signal, "single", bulk, tap, loop_db, s)
                              for s in range(1, args.seeds + 1)]
        for bulk, count in ((46, 12), (92, 24), (287, 12)):
            for loop_db in (10.0, -3.0, -10.0):
                cases += [(slack, "ofdm", "dense", bulk, 0, loop_db, s) for s in range(1, count + 1)]

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(start, cases)

    table = collections.defaultdict(list)
    for case, cut, clipped, freeze, _, _, _ in results:
        slack, signal, shape, bulk, tap, loop_db, seed = case
        table[(slack, signal, shape, bulk, tap, loop_db)].append((cut, clipped, freeze))
    print("slack signal shape  D_b tap  loop   decided in FREEZE  any cut  runs  clipped")
    for key in sorted(table, key=lambda k: (k[0], k[1], k[2], k[3], k[4], -k[5])):
        runs = table[key]
        # a cut at sample c was decided two samples earlier
        frozen = sum(1 for cut, _, freeze in runs if cut is not None and cut - 2 < freeze)
        cuts = sum(1 for cut, _, _ in runs if cut is not None)
        print("%5d %-6s %-6s %3d %3d %+5.0f   %17d  %7d  %4d  %7d"
              % (key + (frozen, cuts, len(runs), sum(c for _, c, _ in runs))))


if __name__ == "__main__":
    main()
