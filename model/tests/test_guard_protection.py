import copy
import itertools
import multiprocessing
import os
import sys
import types

import numpy as np
import pytest

from model import guard
from model import loop as shared
from model.guard import Guard, cfg_words, db_to_lp
from model.signals import profile, qpsk_ofdm
from test_guard import (FULL, GAIN_DB, ISOLATION_DB, TRIP, db_gain, feedback_path, ofdm, shared_case,
                        start_length)

JOBS = int(os.environ.get("GUARD_TEST_JOBS", "3"))

TARGET = db_gain(GAIN_DB)
BULK = guard.BULK_MIN                # the shortest loop that the guard accepts
HOLD = BULK + guard.HOLD_EXTRA
START = start_length(BULK)          # MUTE and FREEZE
BLOCK = 24 * (1 << 8) + 24          # samples of one estimate at ROUNDS 8, with the readout pause
SPAN = guard.TAPS + 1               # physical path, one tap past the canceller window

LEVELS = (-15, -25, -35)
SEEDS = tuple(range(1, 9))
POSITIONS = (0, 4, 8, 12, 15, 20, 23, 24, "step")
STATES = ("run", "freeze", "cleared", "start")
OCCUPANCY = {7: 42, 15: 90, 30: 180, 60: 360, 100: 600}    # percent of the channel, subcarriers
OCCUPANCY_SEEDS = SEEDS
ROUNDS_VALUES = (0, 1) + tuple(range(2, 11)) + (11, 15)     # field values, clamped to 8..10
LIMIT_LEVELS = (-15, -10)
CUT_GAINS = (144, 246, 256, 809, 2560, 25600, 65000)
CUT_SIZES = (1, 2, 3, 4, 8, 64, 512, 1920)
STARTUP_SEEDS = tuple(range(1, 11))
TRIP_BOUND = 12                     # fast-trip bound of the guard document, samples after onset

# An uncut loop at +10 dB reaches the rails from -35 dBFS within four trips of
# at most 33 samples, so 512 samples show every clip that a late cut allows.
WINDOW = 512


# LOOP

def pair(z):
    return int(z.real), int(z.imag)


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def at_rail(z):
    return any(v in (32767, -32768) for v in (z.real, z.imag))


class ProtectedLoop:
    """Physical feedback path and a frozen canceller window around the guard."""

    def __init__(self, h, w, words):
        self.h = np.zeros(SPAN, complex)
        self.h[:len(h)] = h
        self.w = np.zeros(guard.TAPS, complex)
        self.w[:len(w)] = w
        self.words = list(words)
        self.tx = np.zeros(BULK + SPAN, complex)
        self.guard = Guard(words)
        self.out = self.guard.out
        self.n = 0
        self.gain = []                  # gain used for each sample, zero while muted
        self.sent = []

    def step(self, wanted, slip=False):
        past = self.tx[BULK - 1:BULK - 1 + SPAN]
        total = np.dot(self.h, past) + wanted
        d = complex(sat16(round(total.real)), sat16(round(total.imag)))
        e = d - np.round(np.dot(self.w, past[:guard.TAPS]))
        if self.out.mute:
            tx = 0j
        else:
            v = self.out.gain * e / 256
            tx = complex(sat16(round(v.real)), sat16(round(v.imag)))
        self.tx = np.r_[tx, self.tx[:-1]]
        self.gain.append(0 if self.out.mute else self.out.gain)
        self.sent.append(tx)
        self.out = self.guard.step(pair(d), pair(e), pair(past[0]), pair(tx), self.n,
                                   slip=slip, words=self.words)
        self.n += 1

    def run(self, wanted):
        for v in wanted:
            self.step(v)


def wanted_level(dbfs, gain):
    return FULL * 10 ** (dbfs / 20) * 256 / gain


def reflector(rng, loop_gain_db, gain):
    return 10 ** ((loop_gain_db - 20 * np.log10(gain / 256)) / 20) * np.exp(2j * np.pi * rng.random())


# STATES BEFORE THE ONSET

def settled(state, dbfs, seed, trip=TRIP):
    """Loop just before the onset and the feedback path that the onset adds."""
    rng = np.random.default_rng(seed)
    h = feedback_path(ISOLATION_DB, rng)

    if state == "start":
        # taps cleared by the reset, GAIN_START at the target, I + 10 dB
        words = cfg_words(bulk=BULK, target=TARGET, start=TARGET, **trip)
        loop = ProtectedLoop(np.zeros(1), np.zeros(1), words)
        loop.run(wanted_level(dbfs, TARGET) * ofdm(HOLD + 2, rng))
        assert not loop.out.mute
        return loop, rng, h

    if state == "cleared":
        # taps cleared, gain started 10 dB below the isolation and capped by the estimate
        start = db_gain(ISOLATION_DB - 10.0)
        words = cfg_words(bulk=BULK, target=TARGET, start=start, **trip)
        loop = ProtectedLoop(h, np.zeros(1), words)
    else:
        words = cfg_words(bulk=BULK, target=TARGET, start=TARGET, **trip)
        loop = ProtectedLoop(h, h, words)
    gain = words[0x05]
    loop.run(wanted_level(dbfs, gain) * ofdm(3000 + 2 * BLOCK, rng))
    assert loop.guard.seq == guard.RUN and loop.guard.iso_valid and not loop.out.mute

    if state == "freeze":
        # a slip restarts the sequence with the taps kept, the onset falls in FREEZE
        wanted = wanted_level(dbfs, gain) * ofdm(HOLD + 7, rng)
        loop.step(wanted[0], slip=True)
        loop.run(wanted[1:])
        assert loop.guard.seq == guard.FREEZE and not loop.out.mute
    return loop, rng, h


def onset(state, position, loop, rng, h):
    gain = loop.out.gain
    if state == "start":
        if position == "step":
            loop.h[:len(h)] = h
        else:
            loop.h[position] = reflector(rng, 10.0, gain)
    elif position == "step":
        # grow the path until what the canceller leaves of it is at +10 dB
        now = 20 * np.log10(gain / 256) + 10 * np.log10(np.sum(np.abs(h) ** 2))
        scale = 10 ** ((10.0 - now) / 20)
        loop.h[:len(h)] = (scale if state == "cleared" else 1 + scale) * h
    else:
        loop.h[position] += reflector(rng, 10.0, gain)


def protection(state, dbfs, seed, trip=TRIP, positions=POSITIONS):
    """Cut and clipped samples after the onset, for every tap position."""
    base, rng, h = settled(state, dbfs, seed, trip)
    base.gain, base.sent = [], []
    results = {}
    for position in positions:
        loop = copy.deepcopy(base)
        draw = np.random.default_rng([seed, POSITIONS.index(position)])
        onset(state, position, loop, draw, h)
        before = loop.out.gain
        loop.run(wanted_level(dbfs, before) * ofdm(WINDOW, draw))
        cut = next((k for k, g in enumerate(loop.gain) if g < 0.9 * before), None)
        clipped = [k for k, z in enumerate(loop.sent) if at_rail(z)]
        results[position] = dict(cut=cut, clipped=len(clipped),
                                 first_clip=clipped[0] if clipped else None)
    return results


# OCCUPANCY

def converged(percent, seed, dbfs=-25, trip=TRIP):
    rng = np.random.default_rng(seed)
    h = feedback_path(ISOLATION_DB, rng)
    words = cfg_words(bulk=BULK, target=TARGET, start=TARGET, **trip)
    loop = ProtectedLoop(h, h, words)
    return loop, rng, wanted_level(dbfs, TARGET), OCCUPANCY[percent]


def occupancy(percent, seed, samples=307200, trip=TRIP):
    """Lowest and highest gain over 20 ms of a cancelled path, in dB to the target."""
    loop, rng, amplitude, used = converged(percent, seed, trip=trip)
    wanted = amplitude * ofdm(START + samples, rng, used=used)
    loop.run(wanted[:START])
    low = high = 0.0
    left = None
    for n, v in enumerate(wanted[START:]):
        loop.step(v)
        db = 20 * np.log10(max(loop.gain[-1], 1) / TARGET)
        low, high = min(low, db), max(high, db)
        if abs(db) > 1.0:
            left = n
            break
    return dict(low=low, high=high, left=left, cause=loop.guard.cause)


def coupling(percent, seed, loop_gain_db=-2.0):
    """Gain after an uncancelled tap lifts the loop gain to loop_gain_db."""
    loop, rng, amplitude, used = converged(percent, seed)
    settle = START + BLOCK + 400
    wanted = amplitude * ofdm(settle + 3 * BLOCK, rng, used=used)
    loop.run(wanted[:settle])
    before = loop.out.gain
    tap = reflector(rng, loop_gain_db, before)
    loop.h[4] += tap
    loop.run(wanted[settle:])
    after = loop.out.gain
    left = 20 * np.log10(max(after, 1) / 256 * abs(tap))
    return dict(before=before, after=after, loop_after=left, cause=loop.guard.cause)


# ROUNDS

def rounds(value, seed, dbfs=-25, trip=TRIP):
    """First sample at which a cancelled path's gain moves, over three estimates."""
    rng = np.random.default_rng(seed)
    h = feedback_path(ISOLATION_DB, rng)
    words = cfg_words(bulk=BULK, target=TARGET, start=TARGET, **dict(trip, rounds=0))
    words[0x09] |= value << 16
    loop = ProtectedLoop(h, h, words)
    effective = min(max(value, guard.ROUNDS_MIN), 10)
    samples = START + 3 * (24 * (1 << effective) + 24 + 48) + 8
    wanted = wanted_level(dbfs, TARGET) * ofdm(samples, rng)
    for n, v in enumerate(wanted):
        loop.step(v)
        if n > START and loop.gain[-1] != TARGET:
            return dict(moved=n, db=20 * np.log10(max(loop.gain[-1], 1) / TARGET),
                        cause=loop.guard.cause, samples=samples)
    return dict(moved=None, samples=samples, estimates=loop.guard.iso_valid)


# TRANSMIT LIMIT

def limit(dbfs, seed, limit_db=20.0, written=None):
    """1024-sample transmit power after TX_LIMIT is set, in dB to the limit."""
    rng = np.random.default_rng(seed)
    h = feedback_path(ISOLATION_DB, rng)
    words = cfg_words(bulk=BULK, target=TARGET, start=TARGET, **TRIP)
    loop = ProtectedLoop(h, h, words)
    loop.run(wanted_level(dbfs, TARGET) * ofdm(3000 + BLOCK, rng))
    loop.words[0x08] = db_to_lp(limit_db) if written is None else written
    loop.gain, loop.sent = [], []
    loop.run(wanted_level(dbfs, TARGET) * ofdm(2048 + 4 * BLOCK, rng))
    power = np.abs(np.array(loop.sent)) ** 2
    mean = np.convolve(power, np.ones(1024) / 1024, "valid")[2048:]
    db = 10 * np.log10(mean / FULL ** 2) + limit_db
    return dict(low=float(db.min()), high=float(db.max()), cause=loop.guard.cause)


def cut_sizes(gain, sizes):
    """Gain after transmit-limit cuts of each size, from a path held at gain."""
    words = cfg_words(bulk=100, target=gain, start=gain, **dict(TRIP, rounds=2))
    g = Guard(words)
    tx = (16384, 0)
    for n in range(start_length(100) + 200):
        g.step((0, 0), (0, 0), (0, 0), tx, n, words=words)
    assert g.seq == guard.RUN and g.out.gain == gain

    # raise TX_LIMIT by one step per sample, the first cut has an excess of one
    # and shows in the controls that the next step returns
    base = copy.deepcopy(g)
    n0 = n + 1
    threshold = None
    for value in range(1, 4096):
        words[0x08] = value
        out = g.step((0, 0), (0, 0), (0, 0), tx, n0 + value, words=words)
        if out.alarm:
            threshold = value - 2
            break
    assert threshold is not None

    after = {}
    for size in sizes:
        g = copy.deepcopy(base)
        cut = list(words)
        cut[0x08] = threshold + size
        outs = [g.step((0, 0), (0, 0), (0, 0), tx, n0 + k, words=cut) for k in range(4)]
        tripped = [o for o in outs if o.alarm]
        after[size] = (tripped[0].gain if not tripped[0].mute else 0) if tripped else None
    return after


# SHARED LOOP START-UP

class Recorded(Guard):
    """Guard that keeps the cause field of its status after every sample."""

    last = None

    def __init__(self, words, taps=guard.TAPS):
        super().__init__(words, taps)
        self.causes = []
        Recorded.last = self

    def step(self, *args, **kwargs):
        out = super().step(*args, **kwargs)
        self.causes.append((self.status >> 8) & 0xF)
        return out


def startup(seed):
    case = dict(shared_case("exponential", 60000), seed=seed)
    result = shared.run_loop(case, guard=types.SimpleNamespace(Guard=Recorded, cfg_words=cfg_words))
    causes = np.array(Recorded.last.causes)
    trips = np.nonzero(causes & guard.CAUSE_CORR)[0]
    tx = result["tx"]
    # the cause field keeps its value, so a later cut shows as a drop of the gain
    gain = np.asarray(result["gain"], dtype=float)
    drops = np.nonzero(gain[START + 1:] * 10 ** (6 / 20) < gain[START:-1])[0]
    return dict(end_db=20 * np.log10(max(result["gain"][-1], 1) / TARGET),
                muted=int(result["mute"][START:].sum()),
                peak=float(max(np.max(np.abs(tx.real)), np.max(np.abs(tx.imag)))),
                trip=int(trips[0]) if len(trips) else None,
                later_cut=int(drops[0]) + START + 1 if len(drops) else None,
                causes=sorted(set(int(c) for c in causes)))


# STARTS WITH CLEARED TAPS

# The stimulus of the field tests: RUN|ADAPT, MU_SHIFT 6, DELTA 2^30, the
# tested TRIP_CFG, ISO_MARGIN 510, no transmit limit, GAIN_STEP 128, and
# GAIN_START at the target 10 dB above the isolation. The leak sets the loop
# gain, over all frequencies, to loop_db. The draws are those of start() in
# tb/unit/guard/freeze_starts.py.
FIELD_TRIP = 0x70F8694F             # CUT_MIN 10.54 dB, RISE 5.64 dB
FIELD_MARGIN = 510
FIELD_DBFS = -15


class Sequenced(Guard):
    """Guard that notes the path sequence at every decision."""

    def __init__(self, words, taps=guard.TAPS):
        super().__init__(words, taps)
        self.phases = []

    def _decide(self, s, m, index):
        self.phases.append(self.seq)
        super()._decide(s, m, index)


def freeze_start(shape, bulk, tap, loop_db, seed, taps=guard.TAPS):
    """First cut or mute after the first unmuted sample u of a start from reset."""
    rng = np.random.default_rng(seed)
    gain = db_gain(ISOLATION_DB + 10.0)
    words = [0] * 16
    words[0x00], words[0x01], words[0x02], words[0x03] = 3, bulk, 6, 1 << 30
    words[0x04] = words[0x05] = gain
    words[0x06], words[0x07], words[0x08], words[0x09] = 128, FIELD_MARGIN, 0, FIELD_TRIP
    g = Sequenced(words, taps)
    out = g.out

    if shape == "single":
        h = np.zeros(tap + 1, complex)
        h[tap] = np.exp(2j * np.pi * rng.random())
    else:
        h = profile(rng, shape, 24)
    h *= 10 ** ((loop_db - 20 * np.log10(gain / 256)) / 20) / np.sqrt(np.sum(np.abs(h) ** 2))

    freeze = 2 * (bulk + taps) + guard.HOLD_EXTRA
    samples = 3 * bulk + 400 + freeze
    wanted = wanted_level(FIELD_DBFS, gain) * qpsk_ofdm(samples, rng)
    history = np.zeros(bulk + len(h) + 1, complex)
    u = None
    for n in range(samples):
        past = history[bulk - 1:bulk - 1 + len(h)]
        total = np.dot(h, past) + wanted[n]
        d = complex(sat16(round(total.real)), sat16(round(total.imag)))
        if out.mute and u is None:
            tx = 0j
        elif out.mute or out.gain < 0.9 * gain:
            # the controls of sample n were decided in step n - 2
            return dict(cut=n - u, muted=bool(out.mute), phase=g.phases[n - 2], freeze=freeze)
        else:
            u = n if u is None else u
            v = out.gain * d / 256
            tx = complex(sat16(round(v.real)), sat16(round(v.imag)))
        history = np.r_[tx, history[:-1]]
        out = g.step(pair(d), pair(d), pair(past[0]), pair(tx), n)
    return dict(cut=None, samples=samples - u, freeze=freeze)


# TASKS

RUNNERS = dict(protection=protection, occupancy=occupancy, coupling=coupling, rounds=rounds,
               limit=limit, cut_sizes=cut_sizes, startup=startup, freeze_start=freeze_start)


def task_of(case):
    """Runs that share one simulation: every tap position of one settled loop."""
    if case[0] == "protection":
        return case[:2] + case[3:]
    if case[0] == "cut_sizes":
        return case[:2] + (CUT_SIZES,)
    return case


class TaskError:
    """Exception of one task, raised again by every case that reads it."""

    def __init__(self, error):
        self.text = "%s: %s" % (type(error).__name__, error)


def run_task(task):
    # Keep a failure to one task, so a case whose setup breaks errors alone
    # instead of taking every case of the module with it.
    try:
        return RUNNERS[task[0]](*task[1:])
    except Exception as error:
        return TaskError(error)


@pytest.fixture(scope="module")
def outcomes(request):
    tasks = sorted({task_of(item.callspec.params["case"]) for item in request.session.items
                    if item.module is request.module and hasattr(item, "callspec")
                    and "case" in item.callspec.params}, key=repr)
    context = multiprocessing.get_context("fork")
    with context.Pool(JOBS) as pool:
        results = pool.map(run_task, tasks, chunksize=1)
    return dict(zip(tasks, results))


def result_of(outcomes, case):
    result = outcomes[task_of(case)]
    if isinstance(result, TaskError):
        raise RuntimeError("%s did not run: %s" % (case_name(case), result.text))
    if case[0] == "protection":
        return result[case[2]]
    if case[0] == "cut_sizes":
        return result[case[2]]
    return result


# VERDICTS

def verdict(case, result):
    """None for a pass, otherwise the figure that misses."""
    kind = case[0]
    if kind == "protection":
        state = case[1]
        cut, clipped = result["cut"], result["clipped"]
        late = state == "run" and (cut is None or cut > TRIP_BOUND)
        if not clipped and not late:
            return None
        where = "no cut by s + %d" % (WINDOW - 1) if cut is None else "cut at s + %d" % cut
        if not clipped:
            return "%s, beyond s + %d, no sample clipped" % (where, TRIP_BOUND)
        return "%s, %d sample%s clipped from s + %d" % (where, clipped, "s" if clipped > 1 else "",
                                                       result["first_clip"])
    if kind == "occupancy":
        if result["left"] is None:
            return None
        return "gain %+.1f dB from the target at sample %d, cause %d" % (
            result["low"] if result["low"] < -1 else result["high"], result["left"], result["cause"])
    if kind == "coupling":
        if result["after"] < result["before"] and result["loop_after"] <= -5.0:
            return None
        return "loop gain %+.1f dB three blocks after the coupling" % result["loop_after"]
    if kind == "rounds":
        if result["moved"] is None:
            return None
        return "gain cut by %.1f dB at sample %d, cause %d" % (-result["db"], result["moved"], result["cause"])
    if kind == "limit":
        if -1.0 <= result["low"] and result["high"] <= 1.0:
            return None
        return "1024-sample power %+.1f to %+.1f dB from the limit" % (result["low"], result["high"])
    if kind == "cut_sizes":
        gain, size = case[1], case[2]
        if result is None:
            return "no cut seen"
        if result <= gain:
            return None
        return "gain %d raised to %d by a cut of %d" % (gain, result, size)
    if kind == "freeze_start":
        # the second pass of the first leak tap starts at u + 2T
        shape, bulk, tap, loop_db = case[1:5]
        loop = bulk + (tap if shape == "single" else 0)
        bound = max(2 * loop, loop + 14)
        cut = result["cut"]
        if cut is None:
            return None if loop_db < 0 else "no cut by u + %d, FREEZE ends at u + %d" % (
                result["samples"] - 1, result["freeze"] - 1)
        if loop_db < 0 and (bulk >= guard.FREEZE_LONG or result["phase"] != guard.FREEZE):
            return "%s at u + %d" % ("muted" if result["muted"] else "cut", cut)
        if result["phase"] != guard.FREEZE:
            return "cut at u + %d, decided after FREEZE" % cut
        if loop_db > 0 and cut > bound:
            return "cut at u + %d, after u + %d" % (cut, bound)
        return None
    if kind == "startup":
        # behind a bulk delay below 64, FREEZE may cut a start with cleared taps
        # on the envelope alone, and the gain must then still reach the target
        freeze_cut = (BULK < guard.FREEZE_LONG and result["trip"] is not None and result["trip"] < START
                      and result["later_cut"] is None)
        causes = [c for c in result["causes"] if not (freeze_cut and c == guard.CAUSE_CORR)]
        if (causes == [0] and result["end_db"] >= -1.0 and not result["muted"]
                and result["peak"] < 32767):
            return None
        trip = "causes %s" % result["causes"] if result["trip"] is None else \
            "correlation trip at sample %d" % result["trip"]
        if result["later_cut"] is not None:
            trip += ", cut again at sample %d" % result["later_cut"]
        return "%s, gain ends %+.1f dB from the target, %d muted, peak %d" % (
            trip, result["end_db"], result["muted"], result["peak"])
    raise ValueError(kind)


# LISTED MISSES

MISS_FILE = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "guard_protection_misses.txt")


def case_name(case):
    return " ".join(str(v) for v in case)


def read_misses():
    misses = {}
    with open(MISS_FILE) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            name, reason = line.rstrip("\n").split(": ", 1)
            misses[name] = reason
    return misses


MISSES = read_misses()


def cases(kind, *axes, quick=()):
    params = []
    for values in itertools.product(*axes):
        case = (kind,) + values
        marks = []
        if case_name(case) in MISSES:
            marks.append(pytest.mark.xfail(strict=True, reason=MISSES[case_name(case)]))
        if case not in quick:
            marks.append(pytest.mark.full)
        params.append(pytest.param(case, marks=marks, id="-".join(str(v) for v in case[1:])))
    return params


def drawn_cases(kind, draws, quick=()):
    """Cases of listed draws instead of every combination of axes."""
    return [param for draw in draws for param in cases(kind, *[(value,) for value in draw], quick=quick)]


def all_cases():
    every = []
    for state in STATES:
        every += [("protection", state, p, lv, s) for p in POSITIONS for lv in LEVELS for s in SEEDS]
    every += [("occupancy", p, s) for p in OCCUPANCY for s in OCCUPANCY_SEEDS]
    every += [("coupling", p, s) for p in OCCUPANCY for s in SEEDS]
    every += [("rounds", r, s) for r in ROUNDS_VALUES for s in SEEDS]
    every += [("limit", lv, s) for lv in LIMIT_LEVELS for s in SEEDS]
    every += [("cut_sizes", g, c) for g in CUT_GAINS for c in CUT_SIZES]
    every += [("startup", s) for s in STARTUP_SEEDS]
    every += [("freeze_start",) + draw for draw in FREEZE_DRAWS]
    return every


def test_every_listed_miss_is_a_case():
    names = {case_name(case) for case in all_cases()}
    assert set(MISSES) <= names, sorted(set(MISSES) - names)[:5]


def check(case, outcomes):
    miss = verdict(case, result_of(outcomes, case))
    assert miss is None, miss


# FEEDBACK ONSET

QUICK = {("protection", state, position, -25, 1) for state in STATES for position in (0, 8)}


@pytest.mark.parametrize("case", cases("protection", ("run",), POSITIONS, LEVELS, SEEDS, quick=QUICK))
def test_onset_in_run_is_cut_within_the_bound_before_clipping(case, outcomes):
    check(case, outcomes)


@pytest.mark.parametrize("case", cases("protection", ("freeze", "cleared", "start"), POSITIONS, LEVELS,
                                       SEEDS, quick=QUICK))
def test_onset_in_freeze_with_cleared_taps_or_high_start_gain_is_cut_before_clipping(case, outcomes):
    check(case, outcomes)


# PARTIAL LOAD

QUICK |= {("occupancy", 7, 1), ("coupling", 100, 1), ("coupling", 7, 1)}


@pytest.mark.parametrize("case", cases("occupancy", tuple(OCCUPANCY), OCCUPANCY_SEEDS, quick=QUICK))
def test_converged_gain_stays_within_1_db_of_target_at_partial_load(case, outcomes):
    check(case, outcomes)


@pytest.mark.parametrize("case", cases("coupling", tuple(OCCUPANCY), SEEDS, quick=QUICK))
def test_coupling_above_gain_less_margin_is_cut_at_partial_load(case, outcomes):
    check(case, outcomes)


# ROUNDS

QUICK |= {("rounds", 2, 1), ("rounds", 8, 1)}


@pytest.mark.parametrize("case", cases("rounds", ROUNDS_VALUES, SEEDS, quick=QUICK))
def test_every_rounds_value_leaves_cancelled_gain_alone(case, outcomes):
    check(case, outcomes)


# TRANSMIT LIMIT AND CUT SIZE

QUICK |= {("limit", -15, 1)} | {("cut_sizes", gain, size) for gain in CUT_GAINS for size in CUT_SIZES}


@pytest.mark.parametrize("case", cases("limit", LIMIT_LEVELS, SEEDS, quick=QUICK))
def test_transmit_limit_holds_power_within_1_db(case, outcomes):
    check(case, outcomes)


@pytest.mark.parametrize("case", cases("cut_sizes", CUT_GAINS, CUT_SIZES, quick=QUICK))
def test_cut_never_raises_the_gain(case, outcomes):
    check(case, outcomes)


# START-UP IN THE SHARED LOOP

QUICK |= {("startup", 1)}


@pytest.mark.parametrize("case", cases("startup", STARTUP_SEEDS, quick=QUICK))
def test_startup_reaches_target_with_no_trip_after_freeze(case, outcomes):
    check(case, outcomes)


# STARTS WITH CLEARED TAPS

# Every draw here was missed by the guard whose FREEZE lasted D_b + 32 samples
# and armed on a rise above CUT_MIN less 3/4 octave over a nine-sample snap.
# Case: shape, D_b, lag of a single tap, loop gain in dB, seed, lags.
ABOVE_DENSE = [("dense", bulk, 0, 10.0, seed, guard.TAPS) for bulk, seeds in (
    (41, (14, 21, 74)), (46, (74,)), (60, (18, 72, 98)), (77, (8,)), (92, (3, 4, 74, 82, 88, 93)),
    (120, (34, 73))) for seed in seeds] + [("dense", 92, 0, 10.0, seed, 26) for seed in (3, 4, 74)]
ABOVE_LATE = [("single", bulk, lag, 10.0, seed, guard.TAPS) for bulk, lag, seed in (
    (9, 20, 55), (20, 20, 72), (120, 20, 23), (92, 21, 2), (120, 21, 12), (31, 22, 2), (32, 22, 14),
    (92, 22, 17), (120, 22, 12), (9, 23, 1), (20, 23, 3), (31, 23, 2), (32, 23, 2), (41, 23, 6),
    (46, 23, 7), (92, 23, 6), (120, 23, 5))] + [("single", 120, 23, 10.0, 5, 26)]
BELOW = [("dense", bulk, 0, -10.0, seed, guard.TAPS) for bulk, seed in (
    (9, 55), (9, 58), (20, 36), (20, 50), (20, 79), (31, 8), (31, 97), (92, 26), (120, 48))]
BELOW += [("single", bulk, lag, -10.0, seed, guard.TAPS) for bulk, lag, seed in (
    (9, 0, 10), (9, 23, 82), (14, 5, 65), (20, 12, 50), (31, 20, 89), (32, 0, 97), (32, 23, 89),
    (46, 0, 101), (46, 23, 131), (92, 12, 57), (120, 23, 48))] + [("dense", 20, 0, -10.0, 36, 26)]
FREEZE_DRAWS = ABOVE_DENSE + ABOVE_LATE + BELOW
QUICK |= {("freeze_start",) + draw for draw in FREEZE_DRAWS}


@pytest.mark.parametrize("case", drawn_cases("freeze_start", ABOVE_DENSE, quick=QUICK))
def test_dense_start_above_isolation_with_cleared_taps_is_cut_in_freeze(case, outcomes):
    check(case, outcomes)


@pytest.mark.parametrize("case", drawn_cases("freeze_start", ABOVE_LATE, quick=QUICK))
def test_start_above_isolation_at_a_late_lag_is_cut_in_freeze(case, outcomes):
    check(case, outcomes)


@pytest.mark.parametrize("case", drawn_cases("freeze_start", BELOW, quick=QUICK))
def test_start_below_isolation_with_cleared_taps_is_cut_only_in_freeze_and_below_d_b_64(case, outcomes):
    check(case, outcomes)


# BULK DELAY CLAMP

def bulk_in_effect(words, write=None):
    g = Guard(words)
    for n in range(START + 8):
        g.step((0, 0), (0, 0), (0, 0), (0, 0), n)
    if write is not None:
        changed = list(words)
        changed[0x01] = write
        for n in range(START + 8, START + 24):
            g.step((0, 0), (0, 0), (0, 0), (0, 0), n, words=changed)
    return g.out.bulk_delay


def test_bulk_delay_of_8_is_clamped_to_9_after_reset():
    assert bulk_in_effect(cfg_words(bulk=8)) == 9


def test_bulk_delay_write_of_8_is_clamped_to_9():
    assert bulk_in_effect(cfg_words(bulk=40), write=8) == 9


def test_bulk_delay_of_9_and_above_is_kept():
    assert bulk_in_effect(cfg_words(bulk=40), write=9) == 9
    assert bulk_in_effect(cfg_words(bulk=480)) == 480


# CHECKS ON BAD INPUT

# Each check must report a miss on a guard whose protection is switched off or
# misset through its settings, on a case that passes or is expected to pass.

def test_onset_check_fails_with_correlation_trip_off():
    case = ("protection", "run", 0, -25, 1)
    assert verdict(case, protection("run", -25, 1, positions=(0,))[0]) is None
    assert verdict(case, protection("run", -25, 1, dict(TRIP, rise_db=0), positions=(0,))[0])


@pytest.mark.xfail(strict=True, reason="the isolation estimate cuts a coupling of -12 dB by 0.1 dB "
                   "(25600 to 25280, cause 1), so the check sees a cut")
def test_coupling_check_fails_on_coupling_below_the_margin():
    assert verdict(("coupling", 100, 1), coupling(100, 1, loop_gain_db=-12.0))


def test_coupling_check_fails_on_coupling_far_below_the_margin():
    assert verdict(("coupling", 100, 1), coupling(100, 1, loop_gain_db=-20.0))


def test_rounds_check_fails_with_margin_above_the_floor():
    assert verdict(("rounds", 8, 1), rounds(8, 1, trip=dict(TRIP, margin_db=12.0)))


def test_limit_check_fails_with_limit_off():
    assert verdict(("limit", -15, 1), limit(-15, 1, written=0))


def test_occupancy_check_fails_with_margin_above_the_floor():
    assert verdict(("occupancy", 100, 1), occupancy(100, 1, samples=20000, trip=dict(TRIP, margin_db=12.0)))


# PRINT THE MISSES

def describe(case, result):
    """Figure of a case that passes."""
    kind = case[0]
    if kind == "protection":
        return "cut at s + %d, no sample clipped" % result["cut"] if result["cut"] is not None \
            else "no cut by s + %d, no sample clipped" % (WINDOW - 1)
    if kind == "occupancy":
        return "gain %+.2f to %+.2f dB from the target" % (result["low"], result["high"])
    if kind == "coupling":
        return "gain %d cut to %d, loop gain %+.1f dB, cause %d" % (
            result["before"], result["after"], result["loop_after"], result["cause"])
    if kind == "rounds":
        return "gain held over %d samples" % result["samples"]
    if kind == "limit":
        return "1024-sample power %+.1f to %+.1f dB from the limit" % (result["low"], result["high"])
    if kind == "cut_sizes":
        return "gain %d cut to %d by a cut of %d" % (case[1], result, case[2])
    if kind == "freeze_start":
        if result["cut"] is None:
            return "gain kept to u + %d" % (result["samples"] - 1)
        return "%s at u + %d, FREEZE ends at u + %d" % (
            "muted" if result["muted"] else "cut", result["cut"], result["freeze"] - 1)
    return "gain ends %+.1f dB from the target, causes %s" % (result["end_db"], result["causes"])


if __name__ == "__main__":
    every = all_cases()
    tasks = sorted({task_of(case) for case in every}, key=repr)
    with multiprocessing.get_context("fork").Pool(JOBS) as pool:
        results = dict(zip(tasks, pool.map(run_task, tasks, chunksize=1)))
    lines = []
    print("# Written by make guard-protection-lists. Each line is a listed miss of the")
    print("# present model and its figure.")
    for case in every:
        result = result_of(results, case)
        miss = verdict(case, result)
        if miss is not None:
            print("%s: %s" % (case_name(case), miss))
        lines.append("%s: %s" % (case_name(case), "miss, " + miss if miss else "pass, " + describe(case, result)))
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w") as out:
            out.write("# Written by make guard-protection-lists, every case with its figure.\n")
            out.write("\n".join(lines) + "\n")
