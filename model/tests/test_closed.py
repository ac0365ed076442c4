from model import closed
from model.guard import cfg_words
from model.schedule import Schedule
from model.signals import gain_word

SAMPLES = 3000


def closed_run(word):
    gain_db = 30.0
    words = cfg_words(bulk=9, target=gain_word(gain_db), start=gain_word(gain_db - 20.0), step=128)
    words[0x02] = word
    taps, wanted = closed.test_signal(3, SAMPLES, "exponential", 20.0, gain_db)
    loop = closed.ClosedLoop(taps, 9, words, delta=1 << 30)
    return words, [loop.step(s) for s in wanted]


def test_fixed_step_is_k_slow_up_to_15():
    for word in (6, 12, 15):
        _, samples = closed_run(word)
        assert {s.k_mu for s in samples} == {word}


def test_scheduled_step_follows_the_schedule_two_samples_late():
    word = 0x56B9                     # K_SLOW 9, K_FAST 5, DWELL 6, RISE 1, FOLLOW
    words, samples = closed_run(word)
    schedule = Schedule(word, words[0x04] & 0xFFFF)
    expected = [schedule.k_mu, schedule.k_mu]
    for s in samples:
        expected.append(schedule.step(s.out.e, s.adapt, s.gain))
    assert [s.k_mu for s in samples] == expected[:SAMPLES]
    assert len({s.k_mu for s in samples}) > 1
    assert [s.k_mu for s in samples] != expected[1:SAMPLES + 1]
