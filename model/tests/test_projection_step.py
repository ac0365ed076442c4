import numpy as np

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
