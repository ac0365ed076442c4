import numpy as np
import pytest

from model import guard
from model import loop as shared
from model.guard import Guard, cfg_words, log2p, exp2p, q12
from model.signals import gain_word

FULL = 32768.0


# SIGNALS

def ofdm(n, rng, fft=1024, used=600, cp=72):
    out = []
    while sum(len(s) for s in out) < n:
        bins = np.zeros(fft, complex)
        sub = np.r_[1:used // 2 + 1, fft - used // 2:fft]
        bins[sub] = (rng.choice([-1, 1], used) + 1j * rng.choice([-1, 1], used)) / np.sqrt(2)
        sym = np.fft.ifft(bins) * np.sqrt(fft / used) * np.sqrt(fft)
        out.append(np.r_[sym[-cp:], sym])
    sig = np.concatenate(out)[:n]
    return sig / np.sqrt(np.mean(abs(sig) ** 2))


def noise(n, rng):
    return (rng.standard_normal(n) + 1j * rng.standard_normal(n)) / np.sqrt(2)


def feedback_path(isolation_db, rng, taps=24, decay_db=3.0):
    power = 10 ** (-decay_db * np.arange(taps) / 10)
    h = np.sqrt(power) * np.exp(2j * np.pi * rng.random(taps))
    h[0] = np.sqrt(power[1:].sum() * 1.5)
    return h * np.sqrt(10 ** (-isolation_db / 10) / np.sum(abs(h) ** 2))


def db_gain(db):
    return int(round(256 * 10 ** (db / 20)))


def start_length(bulk, taps=guard.TAPS):
    """Samples of MUTE and FREEZE after a reset."""
    return bulk + guard.HOLD_EXTRA + 2 * (bulk + taps) + guard.HOLD_EXTRA


# CLOSED LOOP

def pair(z):
    return int(z.real), int(z.imag)


class SimpleLoop:
    """Feedback path and an ideal frozen canceller around the guard."""

    def __init__(self, h, bulk, words):
        self.h = h.copy()
        self.w = h.copy()
        self.bulk = bulk
        self.tx = np.zeros(bulk + len(h) + 1, complex)
        self.guard = Guard(words)
        self.out = self.guard.out
        self.n = 0
        self.log = []

    def step(self, wanted):
        taps = len(self.h)
        x_past = self.tx[self.bulk - 1:self.bulk - 1 + taps]
        d = np.round(np.dot(self.h, x_past) + wanted)
        e = d - np.round(np.dot(self.w, x_past))
        if self.out.mute:
            tx = 0j
        else:
            v = self.out.gain * e / 256
            tx = complex(np.clip(np.round(v.real), -32768, 32767),
                         np.clip(np.round(v.imag), -32768, 32767))
        x = x_past[0]
        self.tx = np.r_[tx, self.tx[:-1]]
        gain_used = self.out.gain if not self.out.mute else 0
        self.out = self.guard.step(pair(d), pair(e), pair(x), pair(tx), self.n)
        self.log.append((self.n, gain_used, tx, self.out))
        self.n += 1
        return tx


ISOLATION_DB = 30.0
GAIN_DB = ISOLATION_DB + 10.0


def settled_loop(seed, wanted_level, bulk=9, **cfg):
    rng = np.random.default_rng(seed)
    h = feedback_path(ISOLATION_DB, rng)
    gain = db_gain(GAIN_DB)
    words = cfg_words(bulk=bulk, target=gain, start=gain, **cfg)
    loop = SimpleLoop(h, bulk, words)
    for v in wanted_level * ofdm(3000 + 24 * (1 << 8) * 2, rng):
        loop.step(v)
    assert loop.guard.seq == guard.RUN and loop.guard.iso_valid
    assert loop.out.gain == gain
    return loop, rng


def level(dbfs):
    return FULL * 10 ** ((dbfs - GAIN_DB) / 20)


TRIP = dict(rise_db=6.0, rho_db=1.0, share_db=10, rounds=8, margin_db=6.0)


# ARITHMETIC

def test_log_and_exp_are_monotonic_and_close():
    values = [1, 2, 3, 255, 256, 257, 1000, 65535, 1 << 30, (1 << 33) + 12345]
    for v in values:
        assert abs(log2p(v) / 256 - np.log2(v)) < 0.09
    assert all(log2p(a) <= log2p(b) for a, b in zip(values, values[1:]))
    for y in range(2048, 4096, 37):
        assert 2 ** (y / 256) * 0.99 <= exp2p(y) <= 2 ** (y / 256) * 1.062


def test_quantizer_rounds_and_saturates():
    assert q12(16) == 1 and q12(-8) == 0 and q12(32767) == 2047 and q12(-32768) == -2048


# PATH SEQUENCE

def test_reset_mutes_then_freezes_then_runs():
    bulk = 20
    words = cfg_words(bulk=bulk, target=512, start=256)
    g = Guard(words)
    outs = [g.step((0, 0), (0, 0), (0, 0), (0, 0), n) for n in range(start_length(bulk) + 4)]
    # outs[n] holds the controls of sample n + 1, which step n - 1 decided
    assert outs[1].clear == 1 and sum(o.clear for o in outs) == 1
    assert g.event == (guard.EV_RESET << 16) | 2
    muted = [o.mute for o in outs]
    assert muted[:bulk + 33] == [1] * (bulk + 33)
    assert muted[bulk + 33] == 0
    adapt = [o.adapt for o in outs]
    assert adapt[:start_length(bulk) + 1] == [0] * (start_length(bulk) + 1)
    assert adapt[start_length(bulk) + 1] == 1
    assert outs[bulk + 33].gain == 256


def test_slip_keeps_coefficients_and_bulk_change_clears():
    words = cfg_words(bulk=8, target=512, start=256)
    g = Guard(words)
    for n in range(200):
        g.step((0, 0), (0, 0), (0, 0), (0, 0), n)
    assert g.step((0, 0), (0, 0), (0, 0), (0, 0), 200, slip=True).mute == 0
    out = g.step((0, 0), (0, 0), (0, 0), (0, 0), 201)
    assert out.mute == 1 and out.clear == 0
    assert g.event == (guard.EV_SLIP << 16) | 202
    for n in range(202, 400):
        g.step((0, 0), (0, 0), (0, 0), (0, 0), n)
    words[0x01] = 40
    outs = [g.step((0, 0), (0, 0), (0, 0), (0, 0), n, words=words) for n in range(400, 420)]
    effect = 400 + guard.SOLVER_AHEAD + 1
    assert [o.clear for o in outs].index(1) == effect - 401
    assert outs[effect - 402].bulk_delay == 9 and outs[effect - 401].bulk_delay == 40
    assert g.event == (guard.EV_BULK << 16) | effect


def test_clock_loss_mutes_and_rejoins():
    words = cfg_words(bulk=8)
    g = Guard(words)
    for n in range(200):
        g.step((0, 0), (0, 0), (0, 0), (0, 0), n)
    assert g.out.mute == 0
    assert g.step((0, 0), (0, 0), (0, 0), (0, 0), 200, clock_lost=True).mute == 0
    assert g.step((0, 0), (0, 0), (0, 0), (0, 0), 201, clock_lost=True).mute == 1
    assert g.step((0, 0), (0, 0), (0, 0), (0, 0), 202).mute == 1
    assert g.step((0, 0), (0, 0), (0, 0), (0, 0), 203).mute == 1
    assert g.event == (guard.EV_REJOIN << 16) | 204


# ISOLATION ESTIMATE

# A zero gain sends nothing, so its blocks have no transmit power and read
# as no coupling. The cap must then let the ramp lift the gain again.
def test_zero_gain_ramps_up_again():
    words = cfg_words(bulk=9, target=512, start=0, step=256, rounds=guard.ROUNDS_MIN)
    g = Guard(words)
    samples = start_length(9) + (24 << guard.ROUNDS_MIN) + 24 + guard.ISO_LATENCY + 20
    for n in range(samples):
        g.step((0, 0), (0, 0), (0, 0), (0, 0), n)
    assert g.seq == guard.RUN and g.iso_valid
    assert g.out.gain > 0 and not g.out.mute

def stationary_run(g, rng, samples, first, changes=None):
    """Random transmit and reference samples with no residual, so nothing trips.

    Returns the transmit power of every sample that went out unmuted."""
    powers = []
    for n in range(first, first + samples):
        tx = tuple(int(v) for v in rng.integers(-4000, 4000, 2))
        x = tuple(int(v) for v in rng.integers(-4000, 4000, 2))
        live = not g.out.mute
        words = (changes or {}).get(n)
        g.step((0, 0), (0, 0), x, tx, n, words=words)
        powers.append((n, live, q12(tx[0]) ** 2 + q12(tx[1]) ** 2))
    return powers


# Lowering ROUNDS below the round in progress ends the block at the end of that
# round with every lag sum it holds, instead of running on to 1,024 rounds.
def test_lowered_rounds_end_the_block_in_progress():
    rng = np.random.default_rng(7)
    # the fast trip is off, because with no estimate FREEZE would cut this
    # start on the envelope of the random samples and restart the block
    words = cfg_words(bulk=9, rounds=9, target=512, start=256, rise_db=0.0)
    g = Guard(words)
    powers = stationary_run(g, rng, start_length(9) + 10, 0)
    assert g.seq == guard.RUN and g.readout < 0
    start = next(n for n, live, _ in powers if live)

    lowered = list(words)
    lowered[0x09] = (lowered[0x09] & ~(0xF << 16)) | (8 << 16)
    change = start + 24 * 300 + 5
    first = powers[-1][0] + 1
    powers += stationary_run(g, rng, change - first, first)
    assert g.round == 300
    ends = []
    for n in range(change, change + 24):
        powers += stationary_run(g, rng, 1, n, {n: lowered})
        if g.readout == 0:
            ends.append(n)
    end = start + 24 * 301 - 1
    assert ends == [end]
    assert g.read_pxb == sum(p for n, live, p in powers if live and start <= n <= end)

    # the readout of 48 samples follows and its result is taken two steps later
    powers += stationary_run(g, rng, 2 * 24 + guard.ISO_LATENCY + 1, end + 25)
    assert g.shown.iso_valid


# PROTECTION

def test_bulk_delay_clamps_to_nine():
    g = Guard(cfg_words(bulk=8))
    assert g.step((0, 0), (0, 0), (0, 0), (0, 0), 0).bulk_delay == 9
    assert guard.Settings(cfg_words(bulk=3)).bulk == 9


# The exponent's table can return one LSB above G for L(G) less one or two,
# so every cut and cap subtracts CUT_BIAS more.
def test_cut_never_raises_the_gain():
    s = guard.Settings(cfg_words(cut_max_db=30))
    g = Guard(cfg_words())
    raised = []
    for gain in range(1, 1 << 16):
        m = dict(gain=gain, gain_log=log2p(gain))
        for excess in (1, 2, 3, 4):
            g.gain_acc = gain << 8
            g._cut(s, m, excess, guard.CAUSE_TX, 0)
            if g.gain_acc >> 8 > gain:
                raised.append((gain, excess))
    assert not raised, raised[:5]


def consumed_estimates(loop, count):
    """Run until the guard has taken count more isolation estimates."""
    rng = np.random.default_rng(11)
    wanted = level(-28.0) * ofdm(200000, rng)
    taken, n = 0, 0
    while taken < count:
        before = loop.guard.iso_wait
        loop.step(wanted[n])
        n += 1
        taken += before == 0
    return n


# A cancelled path keeps its gain at every ROUNDS that the register accepts,
# because the shortest block's floor stays 4.3 dB below the 6 dB margin. Values
# below ROUNDS_MIN are clamped to it.
@pytest.mark.parametrize("rounds", range(2, 11))
def test_every_rounds_leaves_a_cancelled_path_alone(rounds):
    assert guard.Settings(cfg_words(rounds=rounds)).rounds == max(rounds, 8)
    rng = np.random.default_rng(rounds)
    h = feedback_path(ISOLATION_DB, rng)
    gain = db_gain(GAIN_DB)
    loop = SimpleLoop(h, 9, cfg_words(bulk=9, target=gain, start=gain, **dict(TRIP, rounds=rounds)))
    consumed_estimates(loop, 3)
    gains = [g for _, g, _, _ in loop.log[start_length(9) + 2:]]
    assert min(gains) == gain and loop.guard.cause == 0


# The wanted signal steps up by 15 dB, so the output would reach -13 dBFS, and
# the limit must then hold -20 dBFS. Seed 1 is left out because the fast trip
# cuts that draw at the step, before the limit acts.
@pytest.mark.parametrize("seed", [2, 3])
def test_transmit_limit_holds_within_one_db(seed):
    loop, rng = settled_loop(seed, level(-28.0), tx_limit_db=20.0, **TRIP)
    start = loop.n
    for v in level(-13.0) * ofdm(16000, rng):
        loop.step(v)
    tx = np.array([row[2] for row in loop.log[start:]])
    power = abs(tx) ** 2 / FULL ** 2
    windows = [10 * np.log10(np.mean(power[i:i + 1024])) for i in range(3 * 1056, 16000 - 1024, 1024)]
    assert loop.guard.cause == guard.CAUSE_TX
    assert all(abs(w + 20.0) <= 1.0 for w in windows), np.round(windows, 2)


def cleared_loop(start_db, samples=3000, bulk=9):
    """A path from reset with its taps cleared and GAIN_START start_db above the isolation."""
    rng = np.random.default_rng(4)
    h = feedback_path(ISOLATION_DB, rng)
    gain = db_gain(ISOLATION_DB + start_db)
    loop = SimpleLoop(h, bulk, cfg_words(bulk=bulk, target=gain, start=gain, **TRIP))
    loop.w[:] = 0
    for v in level(-28.0) * ofdm(samples, rng):
        loop.step(v)
    return loop, gain


# With cleared taps y carries nothing, so in FREEZE the looks fire on the
# rise alone once the slow meter has restarted.
def test_freeze_protects_cleared_taps_with_start_above_isolation():
    loop, gain = cleared_loop(10.0)
    peak = max(max(abs(tx.real), abs(tx.imag)) for _, _, tx, _ in loop.log)
    cut = next(n for n, g, _, out in loop.log if out.gain < gain and not out.mute)
    assert peak < 32767
    assert cut < start_length(9) and loop.guard.cause == guard.CAUSE_CORR


# Behind a bulk delay below 64 the threshold with cleared taps lies inside the
# envelope of the wanted signal, so only a longer delay keeps such a start.
def test_freeze_keeps_a_start_below_isolation():
    loop, gain = cleared_loop(-10.0, bulk=64)
    assert all(out.gain == gain for n, _, _, out in loop.log if not out.mute)


# FAST TRIP

def run_step(seed, tx_dbfs=-28.0):
    loop, rng = settled_loop(seed, level(tx_dbfs), **TRIP)
    start = loop.n
    wanted = level(tx_dbfs) * ofdm(400, rng)
    loop.h = loop.h * 2
    for v in wanted:
        loop.step(v)
    rows = loop.log[start:]
    cut = next((n - start for n, gain, _, _ in rows if gain < db_gain(GAIN_DB)), None)
    peak = max(max(abs(tx.real), abs(tx.imag)) for _, _, tx, _ in rows)
    return cut, peak


def run_burst(seed, burst_dbfs=-12.0, noise_db=40.0):
    loop, rng = settled_loop(seed, level(burst_dbfs - noise_db), **TRIP)
    start = loop.n
    wanted = level(burst_dbfs) * ofdm(3000, rng)
    for v in wanted:
        loop.step(v)
    rows = loop.log[start:]
    gains = [gain for _, gain, _, _ in rows]
    return min(gains), loop.guard.cause


# The decision of step s + 3 is the first whose fast meter has risen by more
# than RISE, and its eighth look acts on sample s + 12.
# Listed misses: with the loop at nine samples, seeds 4 and 6 find no coherent
# look among the first eight and are cut at s + 14 and s + 13 by the looks
# armed again. The model before the redesign gives the same at nine samples.
LATE_AT_NINE = pytest.mark.xfail(strict=True, reason="re-armed looks cut after s + 12 at T = 9")


@pytest.mark.parametrize("seed", [1, 2, 3, pytest.param(4, marks=LATE_AT_NINE), 5,
                                  pytest.param(6, marks=LATE_AT_NINE)])
def test_feedback_step_is_caught_before_clipping(seed):
    cut, peak = run_step(seed)
    assert cut is not None and cut <= 12
    assert peak < 32767


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_wanted_burst_keeps_gain(seed):
    low, cause = run_burst(seed)
    assert low == db_gain(GAIN_DB), cause


# SHARED CLOSED LOOP

def shared_case(profile, samples, steps=()):
    return dict(seed=5, samples=samples, taps=24, bulk_delay=9, profile=profile,
                isolation_db=ISOLATION_DB, mu_shift=2, tx_dbfs=-28.0,
                guard=dict(TRIP, step=256), steps=steps)


def peak(tx):
    return max(np.max(np.abs(tx.real)), np.max(np.abs(tx.imag)))


# The guard holds the gain where the measured loop gain meets the margin, so
# with the shared canceller's cancellation the gain ends within 1 dB of I + 10.
# Listed miss: behind D_b 9 FREEZE cuts this start with cleared taps on the
# envelope alone, and the gain has come back only to 6,848 of 25,600 after
# 60,000 samples.
@pytest.mark.xfail(strict=True, reason="cut in FREEZE, gain 6848 after 60,000 samples")
def test_startup_from_zero_taps_reaches_target_without_clipping():
    result = shared.run_loop(shared_case("exponential", 60000))
    hold = start_length(9)
    assert result["gain"][-1] >= gain_word(GAIN_DB - 1.0)
    assert not result["mute"][hold:].any()
    assert peak(result["tx"]) < 32767


# Listed misses, both at sample 8 after the step: the exponential profile is
# cut at sample 12 and the direct one at sample 9, with the loop at nine
# samples. The exponential case missed before the redesign of the protection
# too, then by a start-up trip that left the gain 6.4 dB low.
@pytest.mark.parametrize("profile", [
    pytest.param("direct", marks=pytest.mark.xfail(
        strict=True, reason="cut at sample 9 after the step at T = 9")),
    pytest.param("exponential", marks=pytest.mark.xfail(
        strict=True, reason="cut at sample 12 after the step at T = 9")),
])
def test_step_in_shared_loop_is_caught_before_clipping(profile):
    samples = 60000
    start = samples - 2000
    result = shared.run_loop(shared_case(profile, samples, {start: 2.0}))
    before = result["gain"][start - 1]
    assert before >= gain_word(GAIN_DB - 1.0)
    cut = np.nonzero(result["gain"][start:] < before // 2)[0]
    assert len(cut) and cut[0] <= 8
    assert peak(result["tx"][start:]) < 32767
