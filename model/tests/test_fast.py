import random

from model.core import Path, SolverCore
from model.fast import FastPath, FastSolver
from model.vectors import solver_stream


def random_controls(rng, n):
    bulk = rng.choice([3, 8, 9, 40, 500]) if n % 700 == 0 else 12
    return (rng.choice([0, 256, 5000, 65535]), int(n < 30), int(n > 60 and rng.random() > 0.02),
            rng.randint(0, 7), bulk, int(n % 1000 == 999))


def first_difference(reference, candidate, samples, seed):
    rng = random.Random(seed)
    for n in range(samples):
        d = (rng.randint(-20000, 20000), rng.randint(-20000, 20000))
        controls = random_controls(rng, n)
        if reference.step(d, *controls) != candidate.step(d, *controls):
            return n
        if n % 101 == 0 and reference.canceller.w != candidate.canceller.w:
            return n
    return None


def test_fast_path_is_bit_identical_to_the_core():
    for taps in (24, 26):
        assert first_difference(Path(taps, 4096), FastPath(taps, 4096), 3000, taps) is None


def test_fast_path_compare_catches_a_different_delta():
    assert first_difference(Path(24, 4096), FastPath(24, 1 << 24), 3000, 1) is not None


def test_fast_solver_is_bit_identical_on_the_burst_stream():
    rng = random.Random(2)
    for delta, xs in solver_stream(rng, 2000):
        core, fast = SolverCore(26, delta), FastSolver(26, delta)
        assert [core.step(x) for x in xs] == [fast.step(x) for x in xs]
