import random
from fractions import Fraction

import pytest

from model.core import (
    Exact, Fixed, Path, SolverCore, ZERO, cadd, cmul, conj, cscale, recip, rnd, rsh, lsh, sat)


# OPERATORS

def test_rounding_is_half_up_and_floors_negatives():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-5, 2) == -1
    assert rsh(5, -2) == 20
    assert lsh(-5, -1) == -3
    assert sat(1 << 20, 18) == (1 << 17) - 1
    assert sat(-(1 << 20), 18) == -(1 << 17)


def reciprocal_error(function):
    worst = 0
    for q in range(1 << 17, 1 << 18, 7):
        exponent = q.bit_length() - 1
        worst = max(worst, abs(function(q, exponent) - Fraction(2 ** (exponent + 17), q)))
    return worst


def seed_only(q, exponent):
    mantissa = lsh(q, 17 - exponent)
    return (1 << 26) // (2 * ((mantissa >> 9) - 256) + 513)


def test_reciprocal_within_three_lsb_over_every_seed():
    assert reciprocal_error(recip) < 3


def test_reciprocal_check_fails_without_the_newton_step():
    assert not reciprocal_error(seed_only) < 3


# STALE-TAP IDENTITY

class StreamRing:
    """Ring double that returns a fixed integer stream, for open-loop runs."""

    def __init__(self, xs):
        self.xs = xs

    def clear(self, index):
        pass

    def write(self, index, value):
        pass

    def read(self, index):
        return self.xs[index] if 0 <= index < len(self.xs) else ZERO


def fap_output(canceller, xs, n, delay, k_mu):
    """x(n)^T w(n-1) of unstaled FAP, from the canceller state before sample n."""
    taps = canceller.taps
    mu = Fraction(1, 2 ** k_mu)
    scale = Fraction(2) ** canceller.E_hist[0]
    eta = [(v[0] / scale, v[1] / scale) for v in canceller.eta_hist[0]]

    def x(m):
        return xs[m - delay] if m - delay >= 0 else ZERO

    y = ZERO
    for j in range(taps):
        w = tuple(Fraction(v, 2 ** 23) for v in canceller.w_hist[0][j])
        for i in range(3):
            w = cadd(w, cscale(cmul(conj(x(n - 1 - i - j)), eta[i]), mu))
        y = cadd(y, cmul(x(n - j), w))
    return y


def identity_mismatches(samples=32, corrupt=None):
    rng = random.Random(5)
    delay, k_mu = 8, 2
    xs = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(samples)]
    path = Path(24, delta=1000, arith=Exact)
    path.canceller.ring = StreamRing(xs)
    missed = []
    for n in range(samples):
        expected = fap_output(path.canceller, xs, n, delay, k_mu)
        if n == corrupt:
            expected = cadd(expected, (Fraction(1, 1 << 20), 0))
        d = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        out = path.step(d, 256, 0, n > 9, k_mu, delay)
        if cadd(out.f, out.c) != expected:
            missed.append(n)
    return missed


def test_filter_and_correction_equal_fap_output_in_exact_arithmetic():
    assert identity_mismatches() == []


def test_identity_check_fails_on_a_corrupted_expected_value():
    assert identity_mismatches(samples=24, corrupt=20) == [20]


def test_exact_mode_has_no_rounding():
    assert Exact.rnd(3, 1) == Fraction(3, 2)
    assert Fixed.rnd(3, 1) == 2


# SOLVER

def test_solver_sums_are_exact_window_sums():
    rng = random.Random(9)
    solver = SolverCore(26, delta=7)
    xs = []
    for _ in range(300):
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        xs.append(x)
        solver.step(x)
    for k in range(6):
        expected = ZERO
        for m in range(len(xs) - 26, len(xs)):
            expected = cadd(expected, cmul(xs[m], conj(xs[m - k])))
        assert solver.r[k] == expected


def test_taps_parameter_is_checked():
    with pytest.raises(ValueError):
        SolverCore(25)
