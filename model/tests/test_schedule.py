import math

import numpy as np

from model.loop import run_loop
from model.schedule import Schedule, half_octaves, schedule_word
from model.signals import gain_word

TARGET = 0x6400
QUIET = (300, -200)
CLIMB = {5: 0, 6: 16, 7: 49, 8: 114, 9: 243}


def settled(word, gain=TARGET, e=QUIET):
    """A schedule whose meters have settled on a constant residual while frozen."""
    schedule = Schedule(word, TARGET)
    for _ in range(30000):
        schedule.step(e, 0, gain)
    return schedule


def climb(word, samples, gain=TARGET, e=QUIET):
    """k_mu after every sample of a path that adapts at a constant gain and residual."""
    schedule = settled(word, gain, e)
    return [schedule.step(e, 1, gain) for _ in range(samples)]


def first_samples(ks):
    """Sample index at which each new k_mu first appears."""
    return {k: ks.index(k) for k in sorted(set(ks))}


def test_step_doubles_its_dwell_at_every_halving():
    ks = climb(schedule_word(k_slow=9, k_fast=5, dwell=4), 2000)
    # 2**4 samples at k_mu 5, then 2**5 + 1 at 6, 2**6 + 1 at 7 and 2**7 + 1 at 8
    assert first_samples(ks) == CLIMB
    assert ks[-1] == 9


def test_dwell_check_fails_on_a_dwell_one_octave_longer():
    ks = climb(schedule_word(k_slow=9, k_fast=5, dwell=5), 2000)
    assert first_samples(ks) != CLIMB


def test_restart_on_adapt_drop_gain_move_and_residual_rise():
    word = schedule_word(k_slow=8, k_fast=4, dwell=2, follow=0)
    for event in ("adapt", "cut", "ramp", "rise"):
        schedule = settled(word)
        for _ in range(3000):
            schedule.step(QUIET, 1, TARGET)
        assert schedule.k_mu == 8
        if event == "adapt":
            k = schedule.step(QUIET, 0, TARGET)
        elif event == "cut":
            k = schedule.step(QUIET, 1, TARGET // 4)
        elif event == "ramp":
            # far below the target a rise within the half octave holds the level, and one
            # across it restarts
            schedule = settled(word, TARGET // 8)
            for _ in range(3000):
                schedule.step(QUIET, 1, TARGET // 8)
            k = schedule.step(QUIET, 1, TARGET // 8 + 1)
            assert k == 8 and schedule.level == 4
            k = schedule.step(QUIET, 1, TARGET // 4)
        else:
            # the short meter needs some samples to pass 1.5 times the long one
            for n in range(200):
                k = schedule.step((1500, -1000), 1, TARGET)
                if k == 4:
                    break
            assert 10 < n < 100
        assert k == 4 and schedule.count == 0


def test_trim_near_the_target_keeps_the_level():
    word = schedule_word(k_slow=8, k_fast=4, dwell=2, follow=0)
    schedule = settled(word)
    for _ in range(3000):
        schedule.step(QUIET, 1, TARGET)
    # 0.6 dB down across the boundary at 0x6000, back up, and up again past the target
    for gain in (24000, TARGET, 0x8000, TARGET):
        assert half_octaves(gain) != schedule.half_prev
        assert schedule.step(QUIET, 1, gain) == 8 and schedule.level == 4
    # a fall of two half octaves restarts, and so does one of a single half octave that
    # ends two below the target
    assert half_octaves(TARGET * 5 // 9) == half_octaves(TARGET) - 2
    assert schedule.step(QUIET, 1, TARGET * 5 // 9) == 4
    for _ in range(3000):
        schedule.step(QUIET, 1, 0x5000)
    assert schedule.level == 4 and half_octaves(0x5000) == half_octaves(TARGET) - 1
    assert half_octaves(0x3E00) == half_octaves(TARGET) - 2
    assert schedule.step(QUIET, 1, 0x3E00) == 4 and schedule.count == 0


def test_dwell_waits_while_the_gain_rises():
    schedule = settled(schedule_word(k_slow=9, k_fast=5, dwell=4))
    gains = [0x6000 + 4 * n for n in range(300)] + [0x6000 + 4 * 300] * 300
    ks = [schedule.step(QUIET, 1, gain) for gain in gains]
    assert set(ks[:300]) == {5}
    assert first_samples(ks[300:]) == CLIMB


def test_no_restart_while_the_residual_holds_its_level():
    rng = np.random.default_rng(3)
    schedule = Schedule(schedule_word(k_slow=8, k_fast=4, dwell=2, rise=1), TARGET)
    ks = []
    for _ in range(40000):
        e = rng.normal(0, 2000, 2).astype(int)
        ks.append(schedule.step((int(e[0]), int(e[1])), 1, TARGET))
    assert min(ks[5000:]) == 8


def test_half_octaves_against_the_logarithm():
    for v in list(range(1, 600)) + [0x6400, 0x7FFF, 0x8000, 0xFFFF]:
        exact = 2 * math.log2(v)
        # the bit below the leading one splits each octave at 1.5, not at the square root of 2
        assert exact - 2 * math.log2(1.5) < half_octaves(v) <= exact + 1e-9
    assert half_octaves(0) == 0


def test_step_follows_the_gain_below_its_target():
    word = schedule_word(k_slow=7, k_fast=7, dwell=2)
    # 6 dB below the target is two octaves of power, and from 9 dB on FOLLOW stops at k_mu = 4
    assert climb(word, 3, gain=TARGET // 2)[-1] == 7 - 2
    assert climb(word, 3, gain=TARGET // 4)[-1] == 4
    assert climb(word, 3, gain=TARGET // 10)[-1] == 4
    assert climb(word, 3, gain=0)[-1] == 4
    off = schedule_word(k_slow=7, k_fast=7, dwell=2, follow=0)
    assert climb(off, 3, gain=TARGET // 10)[-1] == 7


def test_floor_leaves_a_smaller_settled_step_as_it_is():
    for k_fast, k_slow in ((2, 9), (6, 1), (0, 0), (4, 4), (5, 9)):
        word = schedule_word(k_slow=k_slow, k_fast=k_fast, dwell=15)
        expected = min(k_fast, k_slow, 4)
        assert climb(word, 3, gain=TARGET // 100)[-1] == expected
        assert climb(word, 3, gain=TARGET)[-1] == min(k_fast, k_slow)


def test_disabled_schedule_gives_the_settled_step():
    word = schedule_word(k_slow=6, enable=0, k_fast=2)
    assert Schedule(word, TARGET).k_mu == 6
    assert set(climb(word, 500, gain=7)) == {6}


def test_loop_takes_each_step_size_two_samples_after_its_sample():
    word = schedule_word(k_slow=8, k_fast=5, dwell=6)
    case = dict(seed=5, samples=3000, taps=24, bulk_delay=40, profile="two_ray", isolation_db=25.0,
                load=1.0, mu_shift=6, delta=1 << 30, schedule=word, ramp_samples=1500)
    result = run_loop(case, use_guard=False)
    replay = Schedule(word, gain_word(35.0))
    expected = [replay.k_mu, replay.k_mu]
    for e, adapt, gain in zip(result["residual"].tolist(), result["adapt"].tolist(),
                              result["gain"].tolist()):
        expected.append(replay.step(tuple(e), adapt, gain))
    assert result["k_mu"].tolist() == expected[:3000]
    assert len(set(expected)) > 3
