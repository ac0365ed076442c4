import numpy as np

from .core import BULK_MIN, Path
from .schedule import Schedule
from .signals import feedback, gain_word, ofdm

FULL_SCALE = 32768.0
WINDOW = 2048
TARGET_DB = 30.0


class FixedRamp:
    """Stand-in for the guard: path sequence and a fixed gain ramp, no trips."""

    def __init__(self, bulk, target, start, ramp_samples):
        self.bulk = max(bulk, BULK_MIN)
        self.target = target
        self.start = start
        self.ramp = ramp_samples
        self.n = 0

    def controls(self):
        hold = self.bulk + 32
        n = self.n
        mute = int(n < hold)
        adapt = int(n >= 2 * hold)
        if n < hold:
            gain = 0
        else:
            share = min(1.0, (n - hold) / self.ramp)
            gain = int(round(self.start * (self.target / self.start) ** share))
        return gain, mute, adapt, 0, self.bulk

    def step(self, *_):
        self.n += 1


class GuardControls:
    def __init__(self, words, module=None, taps=24):
        if module is None:
            from . import guard as module
        self.guard = module.Guard(words, taps)

    def controls(self):
        out = self.guard.out
        return out.gain, out.mute, out.adapt, out.clear, out.bulk_delay

    def step(self, d, e, x, tx, index):
        self.guard.step(d, e, x, tx, index)


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def run_loop(case, use_guard=True, path_cls=Path, guard=None):
    """Closed loop of one case. Returns per-sample leakage, f + c and tx."""
    rng = np.random.default_rng(case["seed"])
    samples = case["samples"]
    taps = case["taps"]
    bulk = case["bulk_delay"]
    h = feedback(rng, case["profile"], case["isolation_db"])
    if case.get("signal_seed") is not None:
        # same feedback path, another draw of the wanted signal and noise
        rng = np.random.default_rng(case["signal_seed"])
    gain_db = case["isolation_db"] + 10.0
    tx_rms = FULL_SCALE * 10 ** (case.get("tx_dbfs", -15.0) / 20)
    if case.get("signal", "ofdm") == "white":
        wanted = (rng.standard_normal(samples) + 1j * rng.standard_normal(samples)) / np.sqrt(2)
    else:
        wanted = ofdm(rng, samples, case.get("tilt_db", 0.0), case.get("load", 1.0))
    wanted *= tx_rms / 10 ** (gain_db / 20)
    noise_rms = tx_rms / 10 ** (gain_db / 20) * 10 ** (-case.get("snr_db", 30.0) / 20)
    wanted += noise_rms * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples)) / np.sqrt(2)

    target = gain_word(gain_db)
    start = gain_word(gain_db - 20.0)
    if use_guard:
        if guard is None:
            from . import guard
        words = guard.cfg_words(bulk=bulk, target=target, start=start, **case.get("guard", {}))

    def fresh_controls():
        if use_guard:
            return GuardControls(words, guard, taps)
        return FixedRamp(bulk, target, start, case.get("ramp_samples", 60000))

    control = fresh_controls()

    path = path_cls(taps, case.get("delta", 1 << 16))
    k_mu = case["mu_shift"]
    schedule = None
    if case.get("schedule") is not None:
        schedule = Schedule(case["schedule"], target)
        ahead = [schedule.k_mu, schedule.k_mu]
    k_log = np.zeros(samples, np.int8)
    residual_log = np.zeros((samples, 2), np.int32)
    adapt_log = np.zeros(samples, np.int8)
    steps = dict(case.get("steps", ()))
    scale = 1.0
    span = len(h)
    history = np.zeros(bulk + span + samples, complex)
    origin = bulk + span
    leak = np.zeros(samples, complex)
    estimate = np.zeros(samples, complex)
    tx_log = np.zeros(samples, complex)
    gain_log = np.zeros(samples, np.int32)
    mute_log = np.zeros(samples, np.int8)
    reversed_h = h[::-1]

    restarts = set(case.get("restarts", ()))
    for n in range(samples):
        if n in steps:
            scale = steps[n]
        if n in restarts:
            # a slip or rejoin that moves the tick resets the whole path, guard and schedule included
            path.reset()
            control = fresh_controls()
            if schedule is not None:
                schedule.reset()
                ahead = [schedule.k_mu, schedule.k_mu]
        first = origin + n - bulk - span + 1
        coupled = scale * np.dot(history[first:first + span], reversed_h)
        total = wanted[n] + coupled
        d = (sat16(int(round(total.real))), sat16(int(round(total.imag))))
        gain, mute, adapt, clear, delay = control.controls()
        index = path.n
        if schedule is not None:
            k_mu = ahead.pop(0)
        out = path.step(d, gain, mute, adapt, k_mu, delay, clear)
        if schedule is not None:
            ahead.append(schedule.step(out.e, adapt, gain))
        control.step(d, out.e, out.x, out.tx, index)
        history[origin + n] = complex(*out.tx)
        leak[n] = coupled
        estimate[n] = complex(out.f[0] + out.c[0], out.f[1] + out.c[1])
        tx_log[n] = history[origin + n]
        gain_log[n] = gain
        mute_log[n] = mute
        k_log[n] = k_mu
        residual_log[n] = out.e
        adapt_log[n] = adapt
    return dict(leak=leak, estimate=estimate, tx=tx_log, gain=gain_log, mute=mute_log, h=h, k_mu=k_log,
                residual=residual_log, adapt=adapt_log, wanted=wanted)


# ERLE

def oracle_erle(leak, wanted, tx, bulk, taps, start, stop, block=None):
    """ERLE of the least-squares filter on tx(n - bulk - k), fitted to d = wanted + leak
    over samples start..stop, or afresh over every block of that span.

    This is the closed-loop Wiener solution of the logged run: it carries the bias
    that the wanted signal in tx gives, and no adaptation noise or lag."""
    index = np.arange(start, stop)
    rows = np.stack([tx[index - bulk - k] for k in range(taps)], axis=1)
    target = wanted[index] + leak[index]
    block = block or len(index)
    rest = 0.0
    used = (len(index) // block) * block
    for first in range(0, used, block):
        part = slice(first, first + block)
        w, *_ = np.linalg.lstsq(rows[part], target[part], rcond=None)
        rest += np.sum(np.abs(leak[index[part]] - rows[part] @ w) ** 2)
    return float(10 * np.log10(np.sum(np.abs(leak[index[:used]]) ** 2) / rest))


def erle_windows(leak, estimate, window=WINDOW):
    """ERLE of each whole window in dB, NaN where no leakage arrived."""
    count = len(leak) // window
    p_leak = np.abs(leak[:count * window].reshape(count, window)) ** 2
    p_rest = np.abs((leak - estimate)[:count * window].reshape(count, window)) ** 2
    p_leak = p_leak.sum(axis=1)
    p_rest = p_rest.sum(axis=1)
    with np.errstate(divide="ignore", invalid="ignore"):
        erle = 10 * np.log10(p_leak / p_rest)
    erle[p_leak == 0] = np.nan
    erle[(p_rest == 0) & (p_leak > 0)] = np.inf
    return erle


def settle_time(erle, start, stop, window=WINDOW, target=TARGET_DB):
    """Samples from start until every later window up to stop holds the target."""
    first = start // window
    last = stop // window
    good = np.nan_to_num(erle[first:last], nan=-np.inf) >= target
    if not good.any() or not good[-1]:
        return None
    bad = np.nonzero(~good)[0]
    settled = first + (bad[-1] + 1 if len(bad) else 0)
    return max(settled * window - start, 0) + window
