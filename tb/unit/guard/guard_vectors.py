"""Write the guard unit vectors from the model in a closed loop."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..")))

from model import guard, loop as shared_loop  # noqa: E402
from model.core import Path  # noqa: E402
from model.signals import feedback, gain_word, ofdm, profile, qpsk_ofdm  # noqa: E402

FULL = 32768.0
CFG_WORDS = (0x00, 0x01, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09)

# A reset row lasts `cycles` from the strobe before it, and its reset of
# reset_length cycles ends in the cycle before the tick.
RESET_BEFORE_TICK = dict(cycles=12, reset_length=3)


def hexs(v, bits):
    return format(v & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def watch(g):
    """Note what the estimate did with each sample, for the block RAM checks.

    The model keeps its estimate in plain lists, so the flags are read from
    the lag, bank and readout counters around each call."""
    estimate = g._estimate

    def wrapped(tr, ti, pt, s, live):
        restarted = g.restart_wait == 1
        dropped = g.restart_wait > 1
        lag = 0 if restarted else g.lag_iso
        bank = 0 if restarted else g.bank
        readout = -1 if restarted else g.readout
        estimate(tr, ti, pt, s, live)
        accumulated = g.lag_iso != lag
        read = not dropped and live and readout >= 0
        assert live or not accumulated
        g.activity = (accumulated, read, g.acc[bank][lag] if accumulated else (0, 0))
        g.completed = read and g.readout < 0

    g._estimate = wrapped
    g.activity = (False, False, (0, 0))
    g.completed = False
    return g


EVENT_NAMES = {1: "reset", 2: "slip", 3: "rejoin", 4: "bulk delay", 5: "trip to mute"}
CAUSE_NAMES = {1: "isolation", 2: "correlation", 4: "saturation", 8: "transmit limit"}


class Recorder:
    def __init__(self, path):
        self.file = open(path, "w")
        self.rows = 0
        self.shown = None
        self.events = {}
        self.cuts = {}
        self.muted = 0
        self.estimates = 0

    def tally(self, g):
        """Count the events and cuts that the rows show, for the case summary."""
        shown = (g.event, g.shown.cause, g.out.alarm, g.out.gain)
        if self.shown is not None:
            if shown[0] != self.shown[0] and shown[0] >> 16:
                name = EVENT_NAMES[shown[0] >> 16]
                self.events[name] = self.events.get(name, 0) + 1
            if shown[2] and (shown[1] != self.shown[1] or shown[3] < self.shown[3] or not self.shown[2]):
                name = CAUSE_NAMES.get(shown[1], "none")
                self.cuts[name] = self.cuts.get(name, 0) + 1
        self.shown = shown
        self.muted += g.out.mute
        self.estimates += g.completed

    def summary(self):
        counts = lambda d: ", ".join("%s %d" % item for item in sorted(d.items())) or "none"
        return ("events: %s; cuts: %s; muted rows: %d; estimates: %d"
                % (counts(self.events), counts(self.cuts), self.muted, self.estimates))

    def write(self, flags, index, d, e, x, tx, words, g, timing=None):
        out = g.out
        control = out.mute | out.adapt << 1 | out.clear << 2 | out.alarm << 3
        t = dict(cycles=0, gap=0, reset_length=0, slip_at=0, lost_at=0)
        t.update(timing or {})
        assert not flags & 1 or 1 <= t["reset_length"] and t["cycles"] >= t["reset_length"] + 5
        assert t["cycles"] < 256 and t["gap"] < 256 and t["reset_length"] < 256
        assert t["slip_at"] <= 7 and t["lost_at"] <= 7
        accumulated, read, (lag_re, lag_im) = g.activity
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
        fields += [hexs(t["cycles"] << 24 | t["gap"] << 16 | t["reset_length"] << 8
                        | t["slip_at"] << 4 | t["lost_at"], 32),
                   hexs(accumulated | read << 1, 4), hexs(lag_re, 36), hexs(lag_im, 36)]
        self.file.write(" ".join(fields) + "\n")
        self.rows += 1
        self.tally(g)


# SIMPLE LOOP WITH EVENTS

def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else int(v)


def simple_case(out, samples, seed, words, wanted, events, h, bulk, places, schedule=None,
                lags=guard.TAPS, w=None):
    """Feedback path h, ideal frozen canceller w, events keyed by sample index.

    places draws the cycle of each slip and clock-loss pulse, and schedule,
    if given, may change the settings from the model's own state. The guard
    correlates lags taps of the canceller, which need not be the length of h.
    Without w the canceller holds h, and a leak event swaps h alone."""
    rec = Recorder(out)
    g = watch(guard.Guard(words, lags))
    taps = len(h)
    w = h.copy() if w is None else w
    history = np.zeros(guard.BULK_MAX + taps + 1, complex)
    index = 0
    for n in range(samples):
        ev = events.get(n, {})
        if "words" in ev:
            words = list(ev["words"])
        if schedule is not None:
            words = schedule(n, g, words)
        if "scale" in ev:
            h = w * ev["scale"]
        if "leak" in ev:
            h = ev["leak"]
        flags = 0
        timing = dict(slip_at=int(places.integers(8)), lost_at=int(places.integers(8)))
        timing.update({key: ev[key] for key in ("slip_at", "lost_at") if key in ev})
        if ev.get("reset"):
            g = watch(guard.Guard(words, lags))
            flags |= 1
            timing.update(ev.get("timing", RESET_BEFORE_TICK))
        elif "gap" in ev:
            timing["gap"] = ev["gap"]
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
        rec.write(flags, index, pair(d), pair(e), pair(x), pair(tx), words, g, timing)
        index = (index + 1) & 0xFFFF
    rec.file.close()
    return rec.rows, rec.summary()


def level(dbfs, gain_db):
    return FULL * 10 ** ((dbfs - gain_db) / 20)


def with_rounds(words, rounds):
    changed = list(words)
    changed[0x09] = (changed[0x09] & ~(0xF << 16)) | rounds << 16
    return changed


class RoundsSchedule:
    """ROUNDS writes at chosen rounds and lags of the block in progress.

    Each entry is (round, lag, new ROUNDS, rounds the block must end with),
    taken in turn once the path runs. The block that a write ends is
    checked against the model, so the case keeps its meaning if the model
    changes."""

    def __init__(self, steps):
        self.steps = list(steps)
        self.waiting = None
        self.ends = []
        self.before = None

    def __call__(self, n, g, words):
        # a block that ended in the step before has set its readout going
        if self.before is not None and self.before[2] < 0 and g.readout == 0:
            rounds = self.before[0] + 1
            self.ends.append((n - 1, rounds))
            if self.waiting is not None:
                assert rounds == self.waiting, (n - 1, rounds, self.waiting)
                self.waiting = None
        self.before = (g.round, g.lag_iso, g.readout)
        if self.steps and g.seq == guard.RUN and self.waiting is None:
            round_at, lag_at, rounds, length = self.steps[0]
            if g.round == round_at and g.lag_iso == lag_at and g.restart_wait == 0:
                self.steps.pop(0)
                self.waiting = length
                return with_rounds(words, rounds)
        return words


# FREEZE STARTS

FIELD_TRIP = 0x70F8694F      # CUT_MIN 10.54 dB
FIELD_MARGIN = 510
FIELD_GAIN = gain_word(40.0)  # 10 dB above an isolation of 30 dB

# shape, D_b, lag of a single tap, loop gain in dB, seed of the draw of
# freeze_starts.py; the slot of each start holds MUTE, FREEZE and some RUN
FREEZE_STARTS = [
    ("dense", 92, 0, 10.0, 3),
    ("single", 20, 23, 10.0, 3),
    ("dense", 31, 0, -10.0, 97),
    ("single", 46, 0, -10.0, 101),
    ("dense", 41, 0, 10.0, 14),
    ("dense", 9, 0, 10.0, 5),
    ("dense", 120, 0, -10.0, 48),
]


def field_words(bulk):
    words = [0] * 16
    words[0x00], words[0x01], words[0x02], words[0x03] = 3, bulk, 6, 1 << 30
    words[0x04] = words[0x05] = FIELD_GAIN
    words[0x06], words[0x07], words[0x08], words[0x09] = 128, FIELD_MARGIN, 0, FIELD_TRIP
    return words


class FreezeStarts:
    """Starts with cleared taps from a path reset, one per slot.

    A start above the isolation must be cut in FREEZE, whose decisions set the
    controls of samples u to u + 2 (D_b + TAPS) + 31, by u + 2T, where its
    second pass starts, or by u + T + 14 where T is below 14. A start below the
    isolation behind a bulk delay of 64 or more must keep its gain through its
    slot, and one behind a shorter delay may only be cut in FREEZE. The stream
    is checked against the model as it is written, so the case keeps its
    meaning if the model changes."""

    def __init__(self, samples, lags):
        self.lags = lags
        self.starts = []
        self.events = {}
        self.wanted = np.zeros(samples, complex)
        first = 0
        for number, (shape, bulk, tap, loop_db, seed) in enumerate(FREEZE_STARTS):
            last = number == len(FREEZE_STARTS) - 1
            length = samples - first if last else 3 * bulk + 2 * lags + 300
            rng = np.random.default_rng(seed)
            leak = np.zeros(guard.TAPS, complex)
            if shape == "single":
                leak[tap] = np.exp(2j * np.pi * rng.random())
            else:
                leak[:] = profile(rng, shape, guard.TAPS)
            loop = 10 ** ((loop_db - 20 * np.log10(FIELD_GAIN / 256)) / 20)
            leak *= loop / np.sqrt(np.sum(np.abs(leak) ** 2))
            self.wanted[first:first + length] = level(-15, 40.0) * qpsk_ofdm(length, rng)
            event = dict(words=field_words(bulk), leak=leak)
            if number:
                event["reset"] = 1
            self.events[first] = event
            name = "%s D_b %d lag %d %+.0f dB seed %d" % (shape, bulk, tap, loop_db, seed)
            self.starts.append(dict(first=first, bulk=bulk, loop=bulk + tap, above=loop_db > 0, u=None, cut=None,
                                    name=name))
            first += length
        assert first == samples, "%d samples leave no room for the starts" % samples
        self.now = None

    def __call__(self, n, g, words):
        # g.out holds the controls of sample n, from the guard of this start
        if n in (start["first"] for start in self.starts):
            self.now = next(start for start in self.starts if start["first"] == n)
            return words
        start, out = self.now, g.out
        if start["cut"] is None:
            if not out.mute and start["u"] is None:
                start["u"] = n
            elif start["u"] is not None and (out.mute or out.gain < 0.9 * FIELD_GAIN):
                start["cut"] = (n - start["u"], "muted" if out.mute else "cut to %d" % out.gain)
        return words

    def check(self):
        lines = []
        for start in self.starts:
            freeze = 2 * (start["bulk"] + self.lags) + guard.HOLD_EXTRA
            assert start["u"] is not None, "%s never unmuted" % start["name"]
            loop = start["loop"]
            bound = min(freeze - 1, max(2 * loop, loop + 14))
            if start["cut"] is None:
                lines.append("%s: gain kept, FREEZE to u + %d" % (start["name"], freeze - 1))
                assert not start["above"], "%s not cut" % start["name"]
            else:
                at, how = start["cut"]
                lines.append("%s: %s at u + %d, FREEZE to u + %d, bound u + %d"
                             % (start["name"], how, at, freeze - 1, bound))
                assert at < freeze, "%s %s at u + %d" % (start["name"], how, at)
                assert at <= bound or not start["above"], "%s %s at u + %d" % (start["name"], how, at)
                assert start["above"] or start["bulk"] < guard.FREEZE_LONG, \
                    "%s %s at u + %d" % (start["name"], how, at)
        return lines


def case_simple(name, out, samples, lags):
    rng = np.random.default_rng(sum(map(ord, name)))
    places = np.random.default_rng(sum(map(ord, name)) + 1)
    iso_db = 30.0
    gain_db = iso_db + 10.0
    target = gain_word(gain_db)
    bulk = 8
    h = feedback(rng, "exponential", iso_db)
    sig = ofdm(rng, samples)
    trip = dict(rise_db=6.0, rho_db=1.0, share_db=10, rounds=2, margin_db=6.0)
    events = {}
    schedule = None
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
        # a slip, then a clock loss, in each cycle of the sample
        for place in range(8):
            events[3 * quarter + 600 + 25 * place] = dict(slip=1, slip_at=place)
            events[3 * quarter + 800 + 25 * place] = dict(lost=1, lost_at=place)
    elif name == "resets":
        # A path reset starts in each cycle 1 to 8 after a strobe and lasts 1
        # to 3 cycles. The next tick comes in the first cycle after it ends.
        words = guard.cfg_words(bulk=bulk, target=target, start=gain_word(gain_db - 20), step=4096, **trip)
        wanted = level(-24, gain_db) * sig
        places_list = [(start, length) for length in (1, 2, 3) for start in range(1, 9)]
        spacing = samples // (len(places_list) + 1)
        for i, (start, length) in enumerate(places_list):
            n = (i + 1) * spacing + 37 * i % 53
            events[n] = dict(reset=1, timing=dict(cycles=start + length + 4, reset_length=length))
        for n in range(spacing // 2, samples, spacing):
            events.setdefault(n, {})["gap"] = 5
    elif name == "rounds":
        # ROUNDS lowered above and below the round in progress, and raised,
        # within the 8 to 10 that the guard accepts
        words = guard.cfg_words(bulk=bulk, target=target, start=target,
                                **dict(trip, rounds=9, margin_db=0.0))
        wanted = level(-24, gain_db) * sig
        schedule = RoundsSchedule([(100, 5, 8, 256), (40, 12, 9, 512), (300, 5, 8, 301)])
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
    elif name == "freeze":
        schedule = FreezeStarts(samples, lags)
        events, wanted = schedule.events, schedule.wanted
        words = events[0]["words"]
        h = events[0]["leak"]
        bulk = words[0x01]
    else:
        raise ValueError(name)
    cleared = np.zeros(len(h), complex) if name == "freeze" else None
    rows, summary = simple_case(out, samples, 0, words, wanted, events, h, bulk, places, schedule, lags,
                                cleared)
    print(summary)
    if name == "freeze":
        print("\n".join(schedule.check()))
    elif schedule is not None:
        assert not schedule.steps and schedule.waiting is None, "ROUNDS writes left: %r" % schedule.steps
        print("block ends (sample, rounds): %s" % schedule.ends)
    return rows


# SHARED CLOSED LOOP

def case_startup(out, samples, taps):
    """Start-up from zero taps towards G = I + 10 dB in the shared loop."""
    rec = Recorder(out)

    class Controls(shared_loop.GuardControls):
        def step(self, d, e, x, tx, index):
            if not hasattr(self.guard, "activity"):
                watch(self.guard)
            self.guard.step(d, e, x, tx, index)
            rec.write(2, index, d, e, x, tx, self.guard.words, self.guard)

    case = dict(seed=5, samples=samples, taps=taps, bulk_delay=9, profile="exponential",
                isolation_db=30.0, mu_shift=2, tx_dbfs=-24.0,
                guard=dict(rounds=8, step=256, rise_db=6.0, rho_db=1.0, share_db=10,
                           margin_db=6.0))
    saved = shared_loop.GuardControls
    shared_loop.GuardControls = Controls
    try:
        shared_loop.run_loop(case, path_cls=Path)
    finally:
        shared_loop.GuardControls = saved
    rec.file.close()
    print(rec.summary())
    return rec.rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--samples", type=int, default=6000)
    parser.add_argument("--taps", type=int, default=guard.TAPS, help="lags of the guard's estimate")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "vectors.hex")
    if args.case == "startup":
        rows = case_startup(path, args.samples, args.taps)
    else:
        rows = case_simple(args.case, path, args.samples, args.taps)
    print("%s: %d samples at %d lags" % (args.case, rows, args.taps))


if __name__ == "__main__":
    main()
