import numpy as np
import pytest

from model.fast import FastPath
from model.prewhiten import EDGE_PREFILTER, FloatPath, autocorrelation, bias_bound
from model.signals import feedback, ofdm


@pytest.fixture(scope="module")
def wanted_autocorrelation():
    rng = np.random.default_rng(3)
    count = 1 << 17
    signal = ofdm(rng, count)
    signal += 10 ** (-1.5) * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
    return autocorrelation(signal, 200)


def meets_target(r, prefilter, delays=(9, 12, 24), target=30.0):
    return all(bias_bound(r, prefilter, d, taps) >= target for d in delays for taps in (24, 26))


# BIAS BOUND

def test_unfiltered_bound_agrees_with_the_bias_record(wanted_autocorrelation):
    assert 22.0 < bias_bound(wanted_autocorrelation, (1.0,), 8) < 23.5


def test_edge_prefilter_lifts_the_bound_above_the_target(wanted_autocorrelation):
    assert meets_target(wanted_autocorrelation, EDGE_PREFILTER)


def test_bound_check_rejects_the_unfiltered_update(wanted_autocorrelation):
    assert not meets_target(wanted_autocorrelation, (1.0,))


def test_bound_check_rejects_a_detuned_prefilter(wanted_autocorrelation):
    assert not meets_target(wanted_autocorrelation, (1.0, 0.25, 0.625))


# FLOATING-POINT PATH

def float_path(prefilter):
    return type("Path", (FloatPath,), dict(prefilter=prefilter))(24, 1 << 24)


def drive(path, adapt, samples=600, seed=4):
    rng = np.random.default_rng(seed)
    outputs = []
    for n in range(samples):
        d = (int(rng.integers(-9000, 9000)), int(rng.integers(-9000, 9000)))
        outputs.append(path.step(d, 300, int(n < 20), adapt if n > 40 else 0, 4, 12))
    return outputs


def test_prefilter_leaves_the_output_alone_while_frozen():
    assert drive(float_path(None), 0) == drive(float_path(EDGE_PREFILTER), 0)


def test_frozen_compare_catches_a_prefilter_that_adapts():
    assert drive(float_path(None), 1) != drive(float_path(EDGE_PREFILTER), 1)


def test_prefilter_must_be_monic():
    with pytest.raises(ValueError):
        float_path((2.0, 1.0))


def test_clear_makes_the_ring_read_zero():
    path = float_path(EDGE_PREFILTER)
    drive(path, 1, 200)
    path.step((0, 0), 256, 0, 0, 4, 12, clear=1)
    assert not path.w.any()
    assert path.read(path.n - 12) == 0


# AGAINST THE FIXED-POINT PATH

def loop_erle(path, samples=12000, bulk=120, seed=9):
    """Closed loop at a long bulk delay, where the bias is small. ERLE of the last quarter."""
    rng = np.random.default_rng(seed)
    h = feedback(rng, "exponential", 25.0)
    wanted = 300 * ofdm(rng, samples)
    tx = np.zeros(samples, complex)
    leak = np.zeros(samples, complex)
    rest = np.zeros(samples, complex)
    for n in range(samples):
        past = tx[max(n - bulk - len(h) + 1, 0):max(n - bulk + 1, 0)][::-1]
        leak[n] = past @ h[:len(past)]
        total = wanted[n] + leak[n]
        d = (int(round(total.real)), int(round(total.imag)))
        gain = 0 if n < 160 else 4500
        out = path.step(d, gain, int(n < 160), int(n >= 320), 5, bulk)
        tx[n] = complex(*out.tx)
        rest[n] = leak[n] - complex(out.f[0] + out.c[0], out.f[1] + out.c[1])
    tail = slice(3 * samples // 4, samples)
    return 10 * np.log10(np.sum(np.abs(leak[tail]) ** 2) / np.sum(np.abs(rest[tail]) ** 2))


@pytest.fixture(scope="module")
def fixed_point_erle():
    return loop_erle(FastPath(24, 1 << 26))


def test_float_path_tracks_the_fixed_point_path(fixed_point_erle):
    float_erle = loop_erle(FloatPath(24, 1 << 26))
    assert fixed_point_erle > 10
    assert abs(float_erle - fixed_point_erle) < 2.0


def test_tracking_check_catches_a_different_step(fixed_point_erle):
    class Slow(FloatPath):
        def step(self, d, gain, mute, adapt, k_mu, bulk_delay, clear=0):
            return super().step(d, gain, mute, adapt, k_mu + 4, bulk_delay, clear)

    assert abs(loop_erle(Slow(24, 1 << 26)) - fixed_point_erle) >= 2.0
