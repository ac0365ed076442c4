import numpy as np
import pytest

from model.core import SWEEPS, Path, SolverCore, ZERO

TAPS = 24
ORDER = 4


def burst_end(rng, before, after):
    """Unit-modulus samples up to index 0, 40 dB lower after it."""
    x = np.exp(2j * np.pi * rng.random(before + after))
    x[before:] *= 0.01
    return x


def lag(x, m, k):
    index = m - np.arange(TAPS)
    return np.sum(x[index] * np.conj(x[index - k]))


def matrices(x, m, delta):
    current = np.empty((ORDER, ORDER), complex)
    stored = np.empty((ORDER, ORDER), complex)
    for i in range(ORDER):
        for j in range(ORDER):
            if j >= i:
                current[i, j] = lag(x, m, j - i)
                stored[i, j] = lag(x, m - i, j - i)
            else:
                current[i, j] = np.conj(lag(x, m, i - j))
                stored[i, j] = np.conj(lag(x, m - j, i - j))
    return current + delta * np.eye(ORDER), stored + delta * np.eye(ORDER)


def sweep(matrix, p):
    for i in range(ORDER):
        rest = sum(matrix[i, j] * p[j] for j in range(ORDER) if j != i)
        p[i] = ((1.0 if i == 0 else 0.0) - rest) / matrix[i, i]


def float_reference(seed):
    """Worst eigenvalues and GS solution sizes over the burst end, both matrices."""
    rng = np.random.default_rng(seed)
    before = 200
    x = burst_end(rng, before, 80)
    delta = 1e-6 * TAPS
    p_current = np.zeros(ORDER, complex)
    p_stored = np.zeros(ORDER, complex)
    worst = dict(eig_current=np.inf, eig_stored=np.inf, size_current=0.0, size_stored=0.0)
    for m in range(40, before + 60):
        current, stored = matrices(x, m, delta)
        sweep(current, p_current)
        sweep(stored, p_stored)
        if m < before:
            continue
        scale = lag(x, m, 0).real + delta
        worst["eig_current"] = min(worst["eig_current"], np.linalg.eigvalsh(current).min() / scale)
        worst["eig_stored"] = min(worst["eig_stored"], np.linalg.eigvalsh(stored).min() / scale)
        worst["size_current"] = max(worst["size_current"], np.abs(p_current).max() * scale)
        worst["size_stored"] = max(worst["size_stored"], np.abs(p_stored).max() * scale)
    return worst


def test_current_lags_lose_definiteness_and_blow_up_where_stored_lags_do_not():
    for seed in range(3):
        worst = float_reference(seed)
        assert worst["eig_current"] < 0
        assert worst["eig_stored"] > -1e-9
        assert worst["size_current"] > 1000
        assert worst["size_stored"] < 10


def fixed_burst(level, seed=4):
    rng = np.random.default_rng(seed)
    x = burst_end(rng, 600, 600) * level
    return [(int(round(v.real)), int(round(v.imag))) for v in x]


@pytest.mark.parametrize("sweep", SWEEPS)
def test_fixed_solver_stays_bounded_through_the_burst_end(sweep):
    solver = SolverCore(TAPS, delta=4096, sweep=sweep)
    largest = 0.0
    for x in fixed_burst(16000):
        entry = solver.step(x)
        q = solver.r[0][0] + solver.delta
        for part in entry.pi:
            assert max(abs(part[0]), abs(part[1])) < (1 << 17) - 1
            largest = max(largest, abs(complex(*part)) * q / 2 ** (entry.E + 12))
    assert largest < 10


def test_bound_check_fails_on_the_current_lag_matrix():
    worst = float_reference(0)
    assert not worst["size_current"] < 10


class StreamRing:
    def __init__(self, xs):
        self.xs = xs

    def clear(self, index):
        pass

    def write(self, index, value):
        pass

    def read(self, index):
        return self.xs[index] if 0 <= index < len(self.xs) else ZERO


def misalignment_db(w, h):
    taps = np.array([complex(*v) for v in w[:len(h)]]) / 2 ** 23
    rest = np.sum(np.abs(np.array([complex(*v) for v in w[len(h):]]) / 2 ** 23) ** 2)
    return 10 * np.log10((np.sum(np.abs(taps - h) ** 2) + rest) / np.sum(np.abs(h) ** 2))


@pytest.mark.parametrize("sweep", SWEEPS)
def test_taps_are_not_thrown_off_by_the_burst_end(sweep):
    rng = np.random.default_rng(6)
    before, after = 3000, 3000
    x = burst_end(rng, before, after) * 16000
    xs = [(int(round(v.real)), int(round(v.imag))) for v in x]
    h = 0.2 * np.exp(2j * np.pi * rng.random(6)) * 0.7 ** np.arange(6)
    delay = 9
    received = np.convolve(np.array([complex(*v) for v in xs]), h)[:before + after]
    path = Path(TAPS, delta=4096)
    path.solver = SolverCore(TAPS, delta=4096, sweep=sweep)
    path.canceller.ring = StreamRing(xs)
    trace = {}
    for n in range(before + after + delay):
        leak = received[n - delay] if n >= delay else 0
        d = (int(round(leak.real)), int(round(leak.imag)))
        path.step(d, 256, 0, n > 100, 2, delay)
        if n - delay in (before - 1, before + 200, before + after - 1):
            trace[n - delay] = misalignment_db(path.canceller.w, h)
    assert trace[before - 1] < -40
    assert trace[before + 200] < -30
    assert trace[before + after - 1] < -30
