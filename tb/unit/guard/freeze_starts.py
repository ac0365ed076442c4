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
from model.signals import profile, qpsk_ofdm  # noqa: E402

FULL = 32768.0
ISOLATION_DB = 30.0
TRIP = 0x70F8694F            # the tested word, CUT_MIN 10.54 dB
MARGIN = 510
TAPS = 26
IN_BAND = False              # scale an OFDM leak over the occupied bins
THRESHOLD = guard.freeze_threshold


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def at_rail(z):
    return any(v in (32767, -32768) for v in (z.real, z.imag))


def occupied(fft=1024, used=600):
    return np.r_[1:used // 2 + 1, fft - used // 2:fft]


def start(case):
    """First cut and clipped samples of one start, counted from the unmute u."""
    hold_off, signal, shape, bulk, tap, loop_db, seed = case
    # held off, the FREEZE test never arms and the start runs to the end of FREEZE
    guard.freeze_threshold = (lambda *settings: 1 << 20) if hold_off else THRESHOLD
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

    freeze = 2 * (bulk + TAPS) + guard.HOLD_EXTRA
    samples = 3 * bulk + 400 + freeze
    amplitude = FULL * 10 ** (-15 / 20) * 256 / gain
    if signal == "white":
        wanted = amplitude * np.sqrt(1.5) * ((2 * rng.random(samples) - 1)
                                            + 1j * (2 * rng.random(samples) - 1))
    else:
        wanted = amplitude * qpsk_ofdm(samples, rng)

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
            if g.seq == guard.FREEZE and g._freeze_count() > bulk + 1:
                # the next decision acts on sample n + 3
                rise.append((n + 3 - u, guard.log2p(g.pts << 7) - guard.log2p(g.ptl)))
    return case, cut, clipped, freeze, power, rise, band_db


def explain(case):
    """Level of the first pass inside FREEZE and the largest rise there, in dB."""
    case, cut, clipped, freeze, power, rise, band_db = start(case)
    bulk = case[3]
    power = np.array(power)
    wanted = np.mean(power[:bulk])
    first = np.mean(power[bulk + 1:freeze])
    return (case, cut, 10 * np.log10(np.mean(power[:9]) / wanted),
            10 * np.log10(first / wanted), max(r for _, r in rise) / 85.04, band_db)


def largest_rise(case):
    """Largest rise at an armed decision of FREEZE, and at one that acts by
    u + 2T, where the second pass of the first tap starts, or by u + T + 14
    where T is below 14."""
    # a start that is never armed in FREEZE cannot pass any threshold
    rise = start(case)[5]
    bulk, tap = case[3], case[4] if case[2] == "single" else 0
    loop = bulk + tap
    early = [r for at, r in rise if at <= max(2 * loop, loop + 14)]
    return case, (max((r for _, r in rise), default=-1e9), max(early, default=-1e9))


def rates(draws, thresholds, jobs):
    """Starts whose largest rise in FREEZE passes the threshold of the guard
    with cleared taps, and each of the given thresholds, with the FREEZE trip
    held off so that every start runs to the end of FREEZE. A start above the
    isolation counts when it passes in time, one below it when it passes at
    all."""
    settings = guard.Settings([0] * 9 + [TRIP] + [0] * 6)
    cases = []
    for loop_db in (13.0, 10.0, -3.0, -10.0):
        for signal, shape, tap in (("ofdm", "dense", 0), ("ofdm", "single", 0), ("ofdm", "single", 23),
                                   ("white", "single", 0)):
            for bulk in (9, 14, 20, 31, 32, 46, 63, 64, 92, 120, 287):
                cases += [(True, signal, shape, bulk, tap, loop_db, s)
                          for s in range(1, draws + 1)]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(largest_rise, cases, chunksize=8)

    table = collections.defaultdict(list)
    for case, top in results:
        table[(case[5], case[1], case[2], case[4], case[3])].append(top)
    print("loop  signal shape  tap   D_b  draws  guard  " + "  ".join("%5.2f dB" % t for t in thresholds))
    for key in sorted(table, key=lambda k: (-k[0], k[1], k[2], k[3], k[4])):
        tops = np.array(table[key])
        column = 1 if key[0] > 0 else 0
        levels = [THRESHOLD(key[4], settings.rise_lp, settings.cut_min_lp, True)]
        levels += [t * 85.04 for t in thresholds]
        print("%+4.0f  %-6s %-6s %3d  %4d  %5d  " % (key + (len(tops),))
              + "  ".join("%5d   " % np.sum(tops[:, column] > t) for t in levels))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--explain", type=int, nargs="*", default=None,
                        help="seeds of the dense profile behind D_b 92 to take apart")
    parser.add_argument("--rates", type=int, default=0, metavar="DRAWS",
                        help="count the starts whose largest rise in FREEZE passes each threshold")
    parser.add_argument("--thresholds", type=float, nargs="*", default=[],
                        help="further thresholds of --rates, dB")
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
        for seed in args.explain:
            case, cut, snap, first, top, band_db = explain((False, "ofdm", "dense", 92, 0, 10.0, seed))
            print("%4d %4s %5.1f %21.1f %13.1f %14.1f"
                  % (seed, cut, snap, first, top, band_db))
        return

    cases = []
    for signal in ("white", "ofdm"):
        for bulk, tap in ((9, 0), (46, 0), (46, 20), (46, 23), (92, 2), (287, 1)):
            for loop_db in (13.0, 10.0, -3.0, -10.0):
                cases += [(False, signal, "single", bulk, tap, loop_db, s)
                          for s in range(1, args.seeds + 1)]
    for bulk, count in ((20, 12), (46, 12), (92, 24), (287, 12)):
        for loop_db in (10.0, -3.0, -10.0):
            cases += [(False, "ofdm", "dense", bulk, 0, loop_db, s) for s in range(1, count + 1)]

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(start, cases)

    table = collections.defaultdict(list)
    for case, cut, clipped, freeze, _, _, _ in results:
        _, signal, shape, bulk, tap, loop_db, seed = case
        table[(signal, shape, bulk, tap, loop_db)].append((cut, clipped, freeze))
    print("signal shape  D_b tap  loop   cut in FREEZE  in time  any cut  runs  clipped")
    for key in sorted(table, key=lambda k: (k[0], k[1], k[2], k[3], -k[4])):
        runs = table[key]
        # by u + 2T, where the second pass starts, or by u + T + 14 where T is below 14
        loop = key[2] + (key[3] if key[1] == "single" else 0)
        second = max(2 * loop, loop + 14)
        # a cut at sample c was decided two samples earlier
        frozen = sum(1 for cut, _, freeze in runs if cut is not None and cut - 2 < freeze)
        early = sum(1 for cut, _, _ in runs if cut is not None and cut <= second)
        cuts = sum(1 for cut, _, _ in runs if cut is not None)
        print("%-6s %-6s %3d %3d %+5.0f   %13d  %7d  %7d  %4d  %7d"
              % (key + (frozen, early, cuts, len(runs), sum(c for _, c, _ in runs))))


if __name__ == "__main__":
    main()
