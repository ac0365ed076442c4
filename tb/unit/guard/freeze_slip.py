"""Slips of a settled path whose learned leak starts at a later lag, on the guard model."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "model", "tests"))

from model import guard  # noqa: E402
import test_guard_protection as protection  # noqa: E402
from test_guard import ISOLATION_DB, feedback_path, ofdm  # noqa: E402

THRESHOLD = guard.freeze_threshold


def slip(case):
    """Whether the guard cuts a settled path at D_b 9 after a slip, with the
    canceller frozen at the path and the path's first tap at lag first_lag."""
    first_lag, seed, rule = case
    # the path settles under the thresholds with an estimate alone, so that
    # both rules meet the slip from the same state
    guard.freeze_threshold = lambda bulk, rise, cut_min, cleared: THRESHOLD(bulk, rise, cut_min, False)
    rng = np.random.default_rng(seed)
    h = np.r_[np.zeros(first_lag), feedback_path(ISOLATION_DB, rng, taps=24 - first_lag)]
    words = guard.cfg_words(bulk=protection.BULK, target=protection.TARGET, start=protection.TARGET,
                            **protection.TRIP)
    loop = protection.ProtectedLoop(h, h, words)
    level = protection.wanted_level(-25, protection.TARGET)
    loop.run(level * ofdm(3000 + 2 * protection.BLOCK, rng))
    assert loop.guard.seq == guard.RUN and not loop.out.mute
    settled = len(loop.gain)
    if rule == "cleared":
        guard.freeze_threshold = THRESHOLD
    wanted = level * ofdm(400, rng)
    loop.step(wanted[0], slip=True)
    loop.run(wanted[1:])
    return case, any(gain and gain < protection.TARGET for gain in loop.gain[settled:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    cases = [(first_lag, seed, rule) for first_lag in (0, 3) for rule in ("estimate", "cleared")
             for seed in range(1, args.seeds + 1)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(slip, cases)
    print("first tap  rule                        cut after the slip")
    for first_lag in (0, 3):
        for rule, name in (("estimate", "with an estimate only"), ("cleared", "cleared-taps threshold")):
            cuts = [cut for (l, _, r), cut in results if l == first_lag and r == rule]
            print("lag %d      %-26s  %d of %d" % (first_lag, name, sum(cuts), len(cuts)))


if __name__ == "__main__":
    main()
