import numpy as np

from model.bias import block_share


def test_block_fit_of_white_noise_is_the_overfit_share():
    rng = np.random.default_rng(4)
    noise = rng.standard_normal(60000) + 1j * rng.standard_normal(60000)
    for block in (1000, 4000):
        assert abs(block_share(noise, 40, block) - 24 / block) < 0.25 * 24 / block


def test_block_fit_of_a_tone_is_whole():
    tone = np.exp(0.3j * np.arange(20000))
    assert block_share(tone, 40, 2000) > 0.999
