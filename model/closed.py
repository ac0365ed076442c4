import argparse
import math
from collections import namedtuple

import numpy as np

from .fast import FastPath
from .guard import Guard
from .hexfmt import pack_complex, unpack_complex
from .loop import WINDOW, erle_windows, settle_time
from .schedule import Schedule
from .signals import feedback, ofdm

FULL_SCALE = 32768.0
TAP_SHIFT = 15           # feedback taps in units of 2**-15
TAP_BITS = 18

Sample = namedtuple("Sample", "d echo gain mute adapt clear bulk_delay out k_mu")


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


# TEST SIGNAL

def test_signal(seed, count, profile, isolation_db, gain_db, tilt_db=0.0, load=1.0,
                snr_db=30.0, tx_dbfs=-15.0, length=24):
    """Integer feedback taps and wanted samples, drawn as in the model's loop."""
    rng = np.random.default_rng(seed)
    h = feedback(rng, profile, isolation_db, length)
    tx_rms = FULL_SCALE * 10 ** (tx_dbfs / 20)
    level = tx_rms / 10 ** (gain_db / 20)
    wanted = ofdm(rng, count, tilt_db, load) * level
    noise = level * 10 ** (-snr_db / 20)
    wanted += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
    taps = [(int(round(v.real * 2 ** TAP_SHIFT)), int(round(v.imag * 2 ** TAP_SHIFT))) for v in h]
    top = 1 << (TAP_BITS - 1)
    if any(not -top <= part < top for tap in taps for part in tap):
        raise ValueError("feedback tap outside %d bits" % TAP_BITS)
    samples = [(sat16(int(round(v.real))), sat16(int(round(v.imag)))) for v in wanted]
    return taps, samples


# CLOSED LOOP

class ClosedLoop:
    """Path and guard of one path with an integer feedback path around them.

    d(n) = sat16(s(n) + round(sum_k h_k tx(n - D - k) / 2**15)), where D is the
    external delay in samples and a transmit sample before the first one reads
    as zero. The testbench forms the same sum at the receive pins.
    """

    def __init__(self, taps, delay, words, filter_taps=24, delta=1 << 16, path_cls=FastPath):
        if delay < 1:
            raise ValueError("the external delay must be at least one sample")
        self.h = list(taps)
        self.delay = delay
        self.words = list(words)
        # k_mu of each sample comes from the step-size schedule of the MU_SHIFT
        # word, two samples after the e(n) it follows; with ENABLE clear it is K_SLOW.
        self.schedule = Schedule(self.words[0x02], self.words[0x04] & 0xFFFF)
        self.ahead = [self.schedule.k_mu, self.schedule.k_mu]
        self.mu_shift = self.ahead[0]
        self.path = path_cls(filter_taps, delta)
        self.guard = Guard(self.words, filter_taps)
        self.tx = []

    def echo(self, n):
        acc_re = acc_im = 0
        for k, (h_re, h_im) in enumerate(self.h):
            m = n - self.delay - k
            if m < 0:
                break
            t_re, t_im = self.tx[m]
            acc_re += h_re * t_re - h_im * t_im
            acc_im += h_re * t_im + h_im * t_re
        half = 1 << (TAP_SHIFT - 1)
        return (acc_re + half) >> TAP_SHIFT, (acc_im + half) >> TAP_SHIFT

    def step(self, wanted, controls=None):
        """One sample. controls (gain, mute, adapt, clear, D_b), if given, drive the
        path in place of the guard's, and the guard's own are still returned."""
        n = self.path.n
        echo = self.echo(n)
        d = (sat16(wanted[0] + echo[0]), sat16(wanted[1] + echo[1]))
        own = self.guard.out
        gain, mute, adapt, clear, bulk = controls or (own.gain, own.mute, own.adapt, own.clear,
                                                      own.bulk_delay)
        self.mu_shift = self.ahead.pop(0)
        out = self.path.step(d, gain, mute, adapt, self.mu_shift, bulk, clear)
        self.ahead.append(self.schedule.step(out.e, adapt, gain))
        self.guard.step(d, out.e, out.x, out.tx, n & 0xFFFF)
        self.tx.append(out.tx)
        return Sample(d, echo, own.gain, own.mute, own.adapt, own.clear, own.bulk_delay, out,
                      self.mu_shift)


def run(taps, delay, words, wanted, filter_taps=24, delta=1 << 16, path_cls=FastPath):
    loop = ClosedLoop(taps, delay, words, filter_taps, delta, path_cls)
    for s in wanted:
        yield loop.step(s)


# ERLE

class Measure:
    """Leakage, estimate, muted and clipped samples of a run, for its ERLE."""

    def __init__(self):
        self.leak = []
        self.estimate = []
        self.muted = 0
        self.clipped = 0

    def add(self, sample):
        out = sample.out
        self.leak.append(complex(*sample.echo))
        self.estimate.append(complex(out.f[0] + out.c[0], out.f[1] + out.c[1]))
        self.muted += sample.mute
        self.clipped += max(abs(v) for v in out.tx) >= 32767

    def erle(self, window=WINDOW):
        return erle_windows(np.array(self.leak), np.array(self.estimate), window)

    def summary(self, window=WINDOW):
        """Settling time to 30 dB, lowest of the last eight windows and the last window."""
        values = self.erle(window)
        whole = len(values)
        settled = settle_time(values, 0, whole * window, window) if whole else None
        tail = np.nan_to_num(values[-8:], nan=-np.inf)
        return dict(windows=whole,
                    settle_ms=None if settled is None else round(settled / 15.36e3, 2),
                    floor_db=round(float(tail.min()), 1) if whole else None,
                    last_db=round(float(tail[-1]), 1) if whole else None,
                    muted=self.muted, clipped=self.clipped)


# FILES

def read_taps(name):
    taps = []
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            try:
                taps.append(unpack_complex(int(text, 16), TAP_BITS))
            except ValueError:
                raise SystemExit("%s:%d: not a tap: %r" % (name, number, line))
    return taps


def write_taps(name, taps):
    with open(name, "w") as stream:
        stream.writelines("%09x\n" % pack_complex(t, TAP_BITS) for t in taps)


def read_samples(name):
    samples = []
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            try:
                samples.append(unpack_complex(int(text, 16), 16))
            except ValueError:
                raise SystemExit("%s:%d: not a sample: %r" % (name, number, line))
    return samples


def main():
    parser = argparse.ArgumentParser(description="Closed loop of one path around the model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=30720)
    parser.add_argument("--delay", type=int, default=9, help="external delay, samples")
    parser.add_argument("--bulk-delay", type=int)
    parser.add_argument("--profile", default="exponential")
    parser.add_argument("--isolation-db", type=float, default=20.0)
    parser.add_argument("--mu-shift", type=lambda v: int(v, 0), default=6,
                        help="MU_SHIFT word, e.g. 6 or the schedule word 0x5cba")
    parser.add_argument("--delta", type=int, default=1 << 30)
    parser.add_argument("--step", type=int, default=128, help="guard ramp step")
    args = parser.parse_args()

    from .guard import cfg_words
    from .signals import gain_word
    gain_db = args.isolation_db + 10.0
    words = cfg_words(bulk=args.bulk_delay or args.delay, target=gain_word(gain_db),
                      start=gain_word(gain_db - 20.0), step=args.step)
    words[0x02] = args.mu_shift
    taps, wanted = test_signal(args.seed, args.samples, args.profile, args.isolation_db, gain_db)
    measure = Measure()
    for sample in run(taps, args.delay, words, wanted, delta=args.delta):
        measure.add(sample)
    print(" ".join("%s %s" % item for item in measure.summary().items()))
    print("ERLE per window (dB):",
          " ".join("%.1f" % v if math.isfinite(v) else "-" for v in measure.erle()))


if __name__ == "__main__":
    main()
