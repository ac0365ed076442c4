"""Write the guard unit vectors from the model in a closed loop."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..")))

from model import guard, loop as shared_loop  # noqa: E402
from model.core import Path  # noqa: E402
from model.signals import feedback, gain_word, ofdm  # noqa: E402

FULL = 32768.0
CFG_WORDS = (0x00, 0x01, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09)


def hexs(v, bits):
    return format(v & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


class Recorder:
    def __init__(self, path):
        self.file = open(path, "w")
        self.rows = 0

    def write(self, flags, index, d, e, x, tx, words, g):
        out = g.out
        control = out.mute | out.adapt << 1 | out.clear << 2 | out.alarm << 3
        fields = [
            hexs(flags, 4), hexs(index, 16),
            hexs(d[0], 16) + hexs(d[1], 16),
            hexs((e[0] & 0x3FFFF) << 18 | (e[1] & 0x3FFFF), 36),
            hexs(x[0], 16) + hexs(x[1], 16),
            hexs(tx[0], 16) + hexs(tx[1], 16),
        ]
        fields += [hexs(words[w], 32) for w in CFG_WORDS]
        fields += [hexs(out.gain, 16), hexs(control, 4), hexs(out.bulk_delay, 12),
                   hexs(g.status, 32), hexs(g.isolation, 32), hexs(g.event, 32)]
        self.file.write(" ".join(fields) + "\n")
        self.rows += 1


# SIMPLE LOOP WITH EVENTS

def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else int(v)


def simple_case(out, samples, seed, words, wanted, events, h, bulk):
    """Feedback path h, ideal frozen canceller w, events keyed by sample index."""
    rec = Recorder(out)
    g = guard.Guard(words)
    taps = len(h)
    w = h.copy()
    history = np.zeros(guard.BULK_MAX + taps + 1, complex)
    index = 0
    for n in range(samples):
        ev = events.get(n, {})
        if "words" in ev:
            words = list(ev["words"])
        if "scale" in ev:
            h = w * ev["scale"]
        flags = 0
        if ev.get("reset"):
            g = guard.Guard(words)
            flags |= 1
        ready = not ev.get("not_ready", False)
        flags |= ready << 1 | ev.get("slip", 0) << 2 | ev.get("lost", 0) << 3
        bulk_used = g.out.bulk_delay
        x_past = history[bulk_used - 1:bulk_used - 1 + taps]
        d = np.dot(h, x_past) + wanted[n]
        d = complex(sat16(round(d.real)), sat16(round(d.imag)))
        est = np.dot(w, x_past)
        e = d - complex(round(est.real), round(est.imag))
        e = complex(max(min(e.real, 131071), -131072), max(min(e.imag, 131071), -131072))
        if g.out.mute:
            tx = 0j
        else:
            v = g.out.gain * e / 256
            tx = complex(sat16(np.floor(v.real + 0.5)), sat16(np.floor(v.imag + 0.5)))
        x = x_past[0]
        history = np.r_[tx, history[:-1]]
        pair = lambda z: (int(z.real), int(z.imag))
        g.step(pair(d), pair(e), pair(x), pair(tx), index, rx_ready=ready,
               slip=bool(ev.get("slip")), clock_lost=bool(ev.get("lost")), words=words)
        rec.write(flags, index, pair(d), pair(e), pair(x), pair(tx), words, g)
        index = (index + 1) & 0xFFFF
    return rec.rows


def level(dbfs, gain_db):
    return FULL * 10 ** ((dbfs - gain_db) / 20)


def case_simple(name, out, samples):
    rng = np.random.default_rng(sum(map(ord, name)))
    iso_db = 30.0
    gain_db = iso_db + 10.0
    target = gain_word(gain_db)
    bulk = 8
    h = feedback(rng, "exponential", iso_db)
    sig = ofdm(rng, samples)
    trip = dict(rise_db=6.0, rho_db=1.0, share_db=10, rounds=2, margin_db=6.0)
    events = {}
    if name == "sequence":
        words = guard.cfg_words(bulk=bulk, target=target, start=gain_word(gain_db - 20), step=4096, **trip)
        wanted = level(-24, gain_db) * sig
        quarter = samples // 4
        events[quarter] = dict(slip=1)
        events[quarter + 300] = dict(not_ready=True)
        events[quarter + 301] = dict(not_ready=True, lost=1)
        moved = list(words)
        moved[0x01] = 20
        events[2 * quarter] = dict(words=moved)
        muted = list(moved)
        muted[0x00] |= 4
        events[2 * quarter + 400] = dict(words=muted)
        events[2 * quarter + 420] = dict(words=moved)
        events[3 * quarter] = dict(reset=1)
        events[3 * quarter + 500] = dict(slip=1)
    elif name == "step":
        words = guard.cfg_words(bulk=bulk, target=target, start=target, **dict(trip, rounds=8))
        wanted = level(-28, gain_db) * sig
        events[samples - 2000] = dict(scale=2.0)
    elif name == "burst":
        words = guard.cfg_words(bulk=bulk, target=target, start=target, **dict(trip, rounds=8))
        wanted = level(-52, gain_db) * sig
        wanted[samples - 2000:] *= 100.0
    elif name == "limits":
        words = guard.cfg_words(bulk=bulk, target=target, start=target, sat_count=2,
                                tx_limit_db=30.0, cut_max_db=9, **trip)
        wanted = level(-24, gain_db) * sig
        wanted[samples // 3:] *= 10.0
        events[2 * samples // 3] = dict(scale=6.0)
    elif name == "settings":
        # the limits case with the trip, margin and ramp settings changed every sample
        base = guard.cfg_words(bulk=bulk, target=target, start=target, sat_count=2,
                               tx_limit_db=30.0, cut_max_db=9, **trip)
        other = guard.cfg_words(bulk=bulk, target=gain_word(gain_db - 2), start=target, step=64,
                                sat_count=3, tx_limit_db=24.0, cut_max_db=15, rise_db=3.0,
                                rho_db=2.0, share_db=6, rounds=3, margin_db=3.0, cut_min_db=6.0)
        words = base
        wanted = level(-24, gain_db) * sig
        wanted[samples // 3:] *= 10.0
        events[2 * samples // 3] = dict(scale=6.0)
        for n in range(1, samples):
            events.setdefault(n, {})["words"] = other if n % 2 else base
    else:
        raise ValueError(name)
    return simple_case(out, samples, 0, words, wanted, events, h, bulk)


# SHARED CLOSED LOOP

def case_startup(out, samples):
    """Start-up from zero taps towards G = I + 10 dB in the shared loop."""
    rec = Recorder(out)

    class Controls(shared_loop.GuardControls):
        def step(self, d, e, x, tx, index):
            self.guard.step(d, e, x, tx, index)
            rec.write(2, index, d, e, x, tx, self.guard.words, self.guard)

    case = dict(seed=5, samples=samples, taps=24, bulk_delay=8, profile="exponential",
                isolation_db=30.0, mu_shift=2, tx_dbfs=-24.0,
                guard=dict(rounds=8, step=256, rise_db=6.0, rho_db=1.0, share_db=10,
                           margin_db=6.0))
    saved = shared_loop.GuardControls
    shared_loop.GuardControls = Controls
    try:
        shared_loop.run_loop(case, path_cls=Path)
    finally:
        shared_loop.GuardControls = saved
    return rec.rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--samples", type=int, default=6000)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "vectors.hex")
    if args.case == "startup":
        rows = case_startup(path, args.samples)
    else:
        rows = case_simple(args.case, path, args.samples)
    print("%s: %d samples" % (args.case, rows))


if __name__ == "__main__":
    main()
