import argparse

import numpy as np

from .signals import ofdm


def predictable_share(signal, delay, taps=24):
    """Share of the power of s(n) that a taps-long filter on s(n - delay - k) predicts."""
    count = len(signal)
    rows = np.array([signal[n - delay - np.arange(taps)] for n in range(delay + taps, count)])
    target = signal[delay + taps:]
    coefficients, *_ = np.linalg.lstsq(rows, target, rcond=None)
    return np.mean(np.abs(rows @ coefficients) ** 2) / np.mean(np.abs(target) ** 2)


def main():
    parser = argparse.ArgumentParser(description="ERLE bound set by the closed-loop bias.")
    parser.add_argument("--delays", type=int, nargs="+", default=[8, 12, 24, 40, 60, 120])
    parser.add_argument("--samples", type=int, default=80000)
    parser.add_argument("--snr-db", type=float, default=30.0)
    parser.add_argument("--loop-gain-db", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print("load | " + " | ".join("D_b %d" % d for d in args.delays))
    for load in (1.0, 0.5):
        signal = ofdm(rng, args.samples, 0.0, load)
        noise = rng.standard_normal(args.samples) + 1j * rng.standard_normal(args.samples)
        signal = signal + 10 ** (-args.snr_db / 20) * noise / np.sqrt(2)
        cells = []
        for delay in args.delays:
            share = predictable_share(signal, delay)
            cells.append("%.2f%% / %.1f dB" % (100 * share, args.loop_gain_db - 10 * np.log10(share)))
        print("%.1f | %s" % (load, " | ".join(cells)))


if __name__ == "__main__":
    main()
