"""Tails of the FREEZE rise with cleared taps, by bulk delay, on many draws."""

import argparse
import collections
import multiprocessing
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import freeze_starts  # noqa: E402
from freeze_starts import guard  # noqa: E402

# loop gain, shape, bulk delays, first seed, draws
LINES = [
    (10.0, "dense", (9, 11, 12, 13, 15, 17, 24), 5001, 8000),
    (-10.0, "dense", (9, 12, 17, 24, 31), 5001, 1000),
    (10.0, "dense", (32, 34, 36, 40, 48, 56, 63, 64, 72, 92, 120, 200), 20001, 4000),
    (-10.0, "dense", (32, 40, 48, 63, 64, 92), 20001, 1000),
    (-10.0, "single", (32, 40, 48, 63, 64, 92), 20001, 1000),
    (10.0, "dense", (64, 66, 70, 80), 40001, 6000),
    (-10.0, "dense", (64, 70, 92, 120), 40001, 3000),
    (-10.0, "single", (64, 70, 92, 120), 40001, 3000),
]


def tops(case):
    """Largest rise of a held-off start at any armed decision and in time, dB."""
    _, (whole, early) = freeze_starts.largest_rise(case)
    return case, whole / 85.04, early / 85.04


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--scale", type=float, default=1.0, help="share of each line's draws to run")
    args = parser.parse_args()

    cases = []
    for loop_db, shape, bulks, first, draws in LINES:
        count = max(1, int(draws * args.scale))
        for bulk in bulks:
            cases += [(True, "ofdm", shape, bulk, 0, loop_db, seed) for seed in range(first, first + count)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(tops, cases, chunksize=16)

    settings = guard.Settings([0] * 9 + [freeze_starts.TRIP] + [0] * 6)
    firsts = sorted({line[3] for line in LINES})
    table = collections.defaultdict(list)
    for case, whole, early in results:
        first = max(f for f in firsts if f <= case[6])
        table[(case[5], case[2], case[3], first)].append((whole, early))
    print("A start above the isolation counts its largest rise in time, one below it")
    print("its largest rise in FREEZE; the last columns count the starts past each threshold.")
    print("loop  shape   D_b  draws  extreme dB  cleared taps  RISE  RISE - 128  RISE - 256")
    for key in sorted(table, key=lambda k: (-k[0], k[3], k[1], k[2])):
        loop_db, shape, bulk, _ = key
        column = 1 if loop_db > 0 else 0
        rises = np.array(table[key])[:, column]
        levels = [guard.freeze_threshold(bulk, settings.rise_lp, settings.cut_min_lp, True),
                  settings.rise_lp, settings.rise_lp - 128, settings.rise_lp - 256]
        if loop_db > 0:
            extreme, counts = rises.min(), [np.sum(rises * 85.04 <= t) for t in levels]
        else:
            extreme, counts = rises.max(), [np.sum(rises * 85.04 > t) for t in levels]
        print("%+4.0f  %-6s %4d  %5d  %10.2f  %12d  %4d  %10d  %10d"
              % ((loop_db, shape, bulk, len(rises), extreme) + tuple(counts)))


if __name__ == "__main__":
    main()
