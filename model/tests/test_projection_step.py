import numpy as np
import pytest

from model.core import SWEEPS
from model.fast import FastPath, FastSolver
from model.signals import feedback, ofdm

TAPS = 24
ORDER = 4


def misalignment_after(mu, loading, samples=16000, seed=1):
    """Float affine projection with eps = e(n) p(n), as the canceller arithmetic uses it.

    Returns the leakage left after the last 4,000 samples relative to the leakage,
    in dB (positive is cancellation)."""
    rng = np.random.default_rng(seed)
    x = ofdm(rng, samples)
    h = feedback(rng, "exponential", 25.0)
    d = np.convolve(x, h)[:samples]
    w = np.zeros(TAPS, complex)
    delta = 1e-6 + loading * TAPS
    errors = []
    for n in range(TAPS + ORDER, samples):
        rows = np.array([x[n - i - np.arange(TAPS)] for i in range(ORDER)])
        matrix = rows @ rows.conj().T + delta * np.eye(ORDER)
        p = np.linalg.solve(matrix, np.eye(ORDER)[0])
        e = d[n] - rows[0] @ w
        w = w + mu * rows.conj().T @ (p * e)
        if n >= samples - 4000:
            errors.append(abs(rows[0] @ (h - w)) ** 2 / abs(rows[0] @ h) ** 2)
    return -10 * np.log10(np.mean(errors))


def test_small_step_diverges_on_ofdm_without_diagonal_loading():
    assert misalignment_after(1 / 32, 0.0) < 0


def test_diagonal_loading_keeps_the_small_step_stable():
    assert misalignment_after(1 / 32, 0.3) > 15


def test_unit_step_needs_no_loading():
    assert misalignment_after(1.0, 0.0) > 15


# FIXED-POINT PATH

class StreamRing:
    """Ring double that returns a fixed reference stream, for open-loop runs."""

    def __init__(self, xs):
        self.xs = xs

    def clear(self, index):
        pass

    def write(self, index, value):
        pass

    def read(self, index):
        return self.xs[index] if 0 <= index < len(self.xs) else (0, 0)


def fixed_cancellation(sweep, delta, k_mu=5, samples=20000):
    """Open-loop fixed-point path on OFDM at -15 dBFS, D_b = 9. Returns the leakage over the
    residual in the last 4,000 samples, in dB."""
    rng = np.random.default_rng(1)
    x = ofdm(rng, samples) * 32768 * 10 ** (-15 / 20)
    xs = [(int(round(v.real)), int(round(v.imag))) for v in x]
    h = feedback(rng, "exponential", 25.0)
    delay = 9
    received = np.convolve(np.array([complex(*v) for v in xs]), h)[:samples]
    path = FastPath(TAPS, delta)
    path.solver = FastSolver(TAPS, delta, sweep=sweep)
    path.canceller.ring = StreamRing(xs)
    leak = residual = 0.0
    for n in range(samples + delay):
        reference = received[n - delay] if n >= delay else 0
        d = (int(round(reference.real)), int(round(reference.imag)))
        out = path.step(d, 256, 0, n > 100, k_mu, delay)
        if n >= samples + delay - 4000:
            leak += abs(reference) ** 2
            residual += out.e[0] ** 2 + out.e[1] ** 2
    return 10 * np.log10(leak / max(residual, 1.0))


@pytest.mark.parametrize("sweep", SWEEPS)
def test_fixed_point_path_is_stable_with_the_loading(sweep):
    assert fixed_cancellation(sweep, 1 << 30) > 20


@pytest.mark.parametrize("sweep", SWEEPS)
def test_fixed_point_path_diverges_without_the_loading(sweep):
    assert fixed_cancellation(sweep, 1 << 16) < 0
