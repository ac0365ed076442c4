import random

import numpy as np

from model.core import ZERO, Path, cadd, cmul, conj
from model.hexfmt import hex_complex
from model.replay import replay
from model.vectors import colored

GAIN = 0x0600           # loop gain about -3 dB with the taps below
K_MU = 5
DELTA = 1 << 26


class Loop:
    """Integer feedback loop around one path, with the path sequence after each event."""

    def __init__(self, seed, loop_delay, samples):
        rng = random.Random(seed)
        self.wanted = colored(rng, samples, 700, pole=0.3)
        self.taps = [(rng.randint(-2500, 2500), rng.randint(-2500, 2500)) for _ in range(5)]
        self.loop_delay = loop_delay
        self.bulk = loop_delay
        self.path = Path(24, delta=DELTA)
        self.tx = []
        self.log = []
        self.event_at = 0

    def event(self, n):
        self.event_at = n

    def step(self, n, clear=0):
        leak = ZERO
        for k, h in enumerate(self.taps):
            i = n - self.loop_delay - k
            if i >= 0:
                leak = cadd(leak, cmul(self.tx[i], h))
        leak = (leak[0] >> 15, leak[1] >> 15)
        d = cadd(self.wanted[n], leak)
        since = n - self.event_at
        hold = self.bulk + 32
        out = self.path.step(d, GAIN, int(since < hold), int(since >= 2 * hold), K_MU, self.bulk, clear)
        self.tx.append(out.tx)
        self.log.append((d, leak, out))
        return out

    def erle_db(self, first, last):
        leak = sum(abs(complex(*lk)) ** 2 for _, lk, _ in self.log[first:last])
        rest = sum(abs(complex(*lk) - complex(*o.f) - complex(*o.c)) ** 2 for _, lk, o in self.log[first:last])
        return 10 * np.log10(leak / rest)


def test_bulk_delay_change_in_traffic_is_a_mode_change():
    change, samples = 6000, 12000
    loop = Loop(1, 12, samples)
    for n in range(change):
        loop.step(n)
    before = loop.erle_db(change - 1000, change)

    loop.loop_delay = loop.bulk = 30
    loop.event(change)
    loop.step(change, clear=1)
    assert all(w == ZERO for w in loop.path.canceller.w)
    for n in range(change + 1, samples):
        loop.step(n)
    after = loop.erle_db(samples - 1000, samples)

    assert before > 10 and abs(after - before) < 2
    assert all(o.tx == ZERO for _, _, o in loop.log[change:change + 62])
    assert max(max(abs(v) for v in o.tx) for _, _, o in loop.log) < 32767

    events = {0: [("delta", DELTA), ("reset", None), ("bulk_delay", 12), ("mu_shift", K_MU),
                  ("gain", GAIN), ("mute", 1), ("adapt", 0)],
              44: [("mute", 0)], 88: [("adapt", 1)],
              change: [("bulk_delay", 30), ("mute", 1), ("adapt", 0)],
              change + 62: [("mute", 0)], change + 124: [("adapt", 1)]}
    outputs = replay([d for d, _, _ in loop.log], events)
    assert [hex_complex(o.tx, 16) for _, o in outputs] == [hex_complex(o.tx, 16) for _, _, o in loop.log]


def stale_store(loop):
    """Product store of a solver that kept running, as a reset without the store leaves it."""
    other = Path(24, delta=DELTA)
    for _, _, out in loop.log:
        other.solver.step(out.feed)
    return other.solver.store


def window_sums(xs, taps):
    sums = []
    for k in range(6):
        total = ZERO
        for m in range(max(len(xs) - taps, 0), len(xs)):
            older = xs[m - k] if m - k >= 0 else ZERO
            total = cadd(total, cmul(xs[m], conj(older)))
        sums.append(total)
    return sums


def test_path_reset_at_full_power_then_reconvergence():
    reset_at, samples = 6000, 12000
    loop = Loop(2, 10, samples)
    for n in range(reset_at):
        loop.step(n)
    before = loop.erle_db(reset_at - 1000, reset_at)
    assert loop.path.solver.r[0][0] > 24 * 4000 ** 2

    loop.path.reset()
    loop.event(reset_at)
    fed = []
    for n in range(reset_at, samples):
        out = loop.step(n)
        fed.append(out.feed)
        if len(fed) in (3, 30, 3000):
            assert loop.path.solver.r == window_sums(fed, 24)
    after = loop.erle_db(samples - 1000, samples)
    assert before > 10 and abs(after - before) < 2


def test_reset_sum_check_fails_when_only_the_sums_are_cleared():
    loop = Loop(2, 10, 400)
    for n in range(300):
        loop.step(n)
    loop.path.reset()
    loop.path.solver.store = [list(row) for row in stale_store(loop)]
    fed = []
    for n in range(300, 340):
        fed.append(loop.step(n).feed)
    assert loop.path.solver.r != window_sums(fed, 24)


def test_loop_restart_mutes_and_adapts_again_from_zero():
    from model.loop import run_loop
    from model.schedule import schedule_word

    case = dict(seed=9, samples=4000, taps=24, bulk_delay=40, profile="direct", isolation_db=25.0,
                load=1.0, mu_shift=6, delta=1 << 30, ramp_samples=1000, restarts=[2000],
                schedule=schedule_word(k_slow=9, k_fast=6, dwell=6))
    result = run_loop(case, use_guard=False)
    hold = 40 + 32
    assert not result["mute"][1900:2000].any()
    assert result["mute"][2000:2000 + hold].all() and not result["tx"][2000:2000 + hold].any()
    assert not result["adapt"][2000:2000 + 2 * hold].any() and result["adapt"][2000 + 2 * hold:].all()
    # the schedule starts again at k_fast, and the zero gain of the hold gives the floor of FOLLOW
    assert result["k_mu"][2000] == 6 and result["k_mu"][2002] == 4
    # f + c starts again from zero taps
    assert not result["estimate"][2000:2000 + hold].any()
