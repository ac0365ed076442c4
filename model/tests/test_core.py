import copy
import random
from fractions import Fraction

import pytest

import model.core
from model.core import (
    Exact, Fixed, Path, SolverCore, ZERO, cadd, cmul, conj, cscale, csub, recip, rnd, rsh, lsh, sat)
from model.fast import FastPath, FastSolver
from model.vectors import solver_stream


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
    delay, k_mu = 9, 2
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


# BULK DELAY CLAMP

def transmitted(path_cls, bulk_delay, samples=200):
    rng = random.Random(11)
    path = path_cls(24, delta=1 << 20)
    out = []
    for n in range(samples):
        d = (rng.randint(-8000, 8000), rng.randint(-8000, 8000))
        out.append(path.step(d, 256, 0, n > 90, 2, bulk_delay).tx)
    return out


@pytest.mark.parametrize("path_cls", [Path, FastPath])
def test_bulk_delay_below_nine_is_taken_as_nine(path_cls):
    assert model.core.BULK_MIN == 9
    shortest = transmitted(path_cls, 9)
    assert transmitted(path_cls, 8) == shortest
    assert transmitted(path_cls, 0) == shortest
    assert transmitted(path_cls, 10) != shortest


@pytest.mark.parametrize("path_cls", [Path, FastPath])
def test_bulk_delay_above_480_is_taken_as_480(path_cls):
    assert transmitted(path_cls, 481, 600) == transmitted(path_cls, 480, 600)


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


def test_sweep_parameter_is_checked():
    with pytest.raises(ValueError):
        SolverCore(24, sweep="jacobi")


# LOOK-AHEAD SWEEP

def level_steps(rng):
    """A filling window, a 40 dB fall and a rise, so that dE takes both signs."""
    loud = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(30)]
    quiet = [(v[0] // 100, v[1] // 100) for v in loud[:20]]
    return loud + quiet + loud[:6]


def sweep_mismatches(corrupt=False):
    """Samples where the two sweeps differ with every rounding and saturation removed."""
    rng = random.Random(5)
    serial = SolverCore(24, 1000, Exact, sweep="serial")
    ahead = SolverCore(24, 1000, Exact, sweep="lookahead")
    coefficient = model.core.lookahead_coefficient
    if corrupt:
        # a look-ahead coefficient one unit off, as a wrong sign or term would give
        model.core.lookahead_coefficient = lambda *args: cadd(coefficient(*args), (1, 0))
    try:
        missed = []
        shifts = set()
        for m, x in enumerate(level_steps(rng)):
            before = serial.E_hist[0]
            if serial.step(x).pi != ahead.step(x).pi:
                missed.append(m)
            shifts.add((serial.E_hist[0] > before) - (serial.E_hist[0] < before))
    finally:
        model.core.lookahead_coefficient = coefficient
    assert shifts == {-1, 0, 1}
    return missed


def test_lookahead_sweep_equals_the_serial_sweep_in_exact_arithmetic():
    assert sweep_mismatches() == []


def test_sweep_check_fails_on_a_wrong_lookahead_coefficient():
    assert sweep_mismatches(corrupt=True) != []


def test_fast_lookahead_solver_is_bit_identical_to_the_core():
    rng = random.Random(2)
    for taps in (24, 26):
        for delta, xs in solver_stream(rng, 1200):
            core = SolverCore(taps, delta, sweep="lookahead")
            fast = FastSolver(taps, delta, sweep="lookahead")
            assert [core.step(x) for x in xs] == [fast.step(x) for x in xs]


def exact_sweep(rho, base, last, shift):
    """The serial sweep with pt = pi(m-1) * 2**shift and no rounding, as fractions."""
    state = [cscale(p, Fraction(2) ** shift) for p in last]
    for i in range(4):
        acc = (Fraction(base), Fraction(0)) if i == 0 else (Fraction(0), Fraction(0))
        for j in range(4):
            if j != i:
                acc = csub(acc, cmul(rho[i][j], state[j]))
        state[i] = cscale(acc, Fraction(1, 2 ** 14))
    return state


def worst_sweep_error(sweep, xs):
    """Largest error in LSB of one fixed-point sweep against the exact sweep from the same state,
    over the samples whose exact result fits 18 bits."""
    solver = SolverCore(24, 4096)
    worst = 0
    for x in xs:
        last, exponent = list(solver.pi), solver.E_hist[0]
        trial = copy.deepcopy(solver)
        trial.sweep = sweep
        entry = trial.step(x)
        solver.step(x)
        exact = exact_sweep(solver.last_rho, solver.last_u * 512, last,
                            max(-31, min(31, entry.E - exponent)))
        if all(abs(part) < 1 << 17 for value in exact for part in value):
            worst = max([worst] + [abs(a - b) for p, q in zip(entry.pi, exact) for a, b in zip(p, q)])
    return worst


def burst_end_stream():
    """A colored burst and the same signal 40 dB lower, with delta = 4096."""
    delta, xs = solver_stream(random.Random(4), 1200)[0]
    assert delta == 4096
    return xs


def test_lookahead_sweep_is_within_three_lsb_of_the_exact_sweep():
    assert worst_sweep_error("lookahead", burst_end_stream()) < 3


def test_sweep_error_check_fails_on_the_floor_of_the_serial_rescale():
    # the serial sweep floors pt at an exponent fall, which costs about 10 LSB here
    assert not worst_sweep_error("serial", burst_end_stream()) < 3
