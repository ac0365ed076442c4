import argparse

import numpy as np

from .signals import feedback, ofdm


def predictable_share(signal, delay, taps=24):
    """Share of the power of s(n) that a taps-long filter on s(n - delay - k) predicts."""
    count = len(signal)
    rows = np.array([signal[n - delay - np.arange(taps)] for n in range(delay + taps, count)])
    target = signal[delay + taps:]
    coefficients, *_ = np.linalg.lstsq(rows, target, rcond=None)
    return np.mean(np.abs(rows @ coefficients) ** 2) / np.mean(np.abs(target) ** 2)


def block_share(signal, delay, block, taps=24):
    """Share of the power of s(n) that a taps-long filter on s(n - delay - k), fitted
    afresh to every block of samples, predicts within that block. An update whose
    memory is about one block learns this much of the wanted signal."""
    index = np.arange(delay + taps, len(signal))
    rows = np.stack([signal[index - delay - k] for k in range(taps)], axis=1)
    target = signal[index]
    blocks = len(index) // block
    fitted = 0.0
    for b in range(blocks):
        part = slice(b * block, (b + 1) * block)
        coefficients, *_ = np.linalg.lstsq(rows[part], target[part], rcond=None)
        fitted += np.sum(np.abs(rows[part] @ coefficients) ** 2)
    return fitted / np.sum(np.abs(target[:blocks * block]) ** 2)


def case_signal(case, samples, snr_db=30.0):
    """The wanted signal of a campaign case, drawn as the closed loop draws it, at unit power."""
    rng = np.random.default_rng(case["seed"])
    feedback(rng, case["profile"], case["isolation_db"])
    if case.get("signal_seed") is not None:
        rng = np.random.default_rng(case["signal_seed"])
    signal = ofdm(rng, samples, case.get("tilt_db", 0.0), case.get("load", 1.0))
    noise = rng.standard_normal(samples) + 1j * rng.standard_normal(samples)
    return signal + 10 ** (-snr_db / 20) * noise / np.sqrt(2)


def memory_table(names, blocks, samples, loop_gain_db, bulk_min=None):
    from .campaign import cases
    table = {case["name"]: case for case in cases(24, 20, 6, 1 << 30, 128, bulk_min=bulk_min)}
    print("case | D_b | load | " + " | ".join("%d samples" % block for block in blocks))
    for name in names:
        case = table[name]
        signal = case_signal(case, samples)
        cells = ["%.1f dB" % (loop_gain_db - 10 * np.log10(block_share(signal, case["bulk_delay"], block)))
                 for block in blocks]
        print("%s | %d | %.1f | %s" % (name, case["bulk_delay"], case["load"], " | ".join(cells)))


def log_table(name, bulk, taps, start, stop, blocks):
    """Closed-loop Wiener ERLE of a logged campaign case (--save) for each block length."""
    from .loop import oracle_erle
    log = np.load(name)
    cells = ["%.1f dB" % oracle_erle(log["leak"], log["wanted"], log["tx"], bulk, taps, start, stop, block)
             for block in blocks]
    print("%s | %s" % (name, " | ".join(cells)))


def main():
    parser = argparse.ArgumentParser(description="ERLE bound set by the closed-loop bias.")
    parser.add_argument("--delays", type=int, nargs="+", default=[9, 12, 24, 40, 60, 120])
    parser.add_argument("--samples", type=int, default=80000)
    parser.add_argument("--snr-db", type=float, default=30.0)
    parser.add_argument("--loop-gain-db", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--cases", nargs="+", help="bound of campaign cases for an update memory of --blocks")
    parser.add_argument("--blocks", type=int, nargs="+", default=[1096, 2192, 4384, 8768, 17536, 70144])
    parser.add_argument("--bulk-min", type=int, help="raise every shorter bulk delay of --cases to this one")
    parser.add_argument("--log", nargs="+", help="closed-loop Wiener ERLE of logged cases over --blocks")
    parser.add_argument("--bulk", type=int, nargs="+", help="D_b of each --log case")
    parser.add_argument("--span", type=int, nargs=2, default=[175104, 307200], help="first and end sample")
    args = parser.parse_args()
    if args.log:
        if not args.bulk or len(args.bulk) != len(args.log):
            raise SystemExit("--log needs one --bulk per case")
        for name, bulk in zip(args.log, args.bulk):
            log_table(name, bulk, 24, args.span[0], args.span[1], args.blocks)
        return
    if args.cases:
        memory_table(args.cases, args.blocks, max(args.samples, 200000), args.loop_gain_db, args.bulk_min)
        return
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
