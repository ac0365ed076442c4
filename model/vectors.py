import argparse
import math
import os
import random

from .core import BULK_MIN, SWEEPS, CancellerCore, Path, SolverCore, cadd, cmul
from .hexfmt import hex_complex, hex_entry, unpack_complex, unpack_entry


def sat16(v):
    return max(-32768, min(32767, int(round(v))))


def colored(rng, count, level, pole=0.8):
    state = 0j
    scale = level * math.sqrt(1 - pole * pole)
    out = []
    for _ in range(count):
        state = pole * state + complex(rng.gauss(0, 1), rng.gauss(0, 1))
        z = state * scale
        out.append((sat16(z.real), sat16(z.imag)))
    return out


# SOLVER VECTORS

def solver_stream(rng, samples):
    """Segments of (reset, delta, x list)."""
    quarter = max(samples // 4, 64)
    burst = colored(rng, quarter, 8000)
    tail = [(sat16(a / 100), sat16(b / 100)) for a, b in colored(rng, quarter, 8000)]
    full = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(quarter // 2)]
    quiet = colored(rng, quarter, 300)
    return [
        (4096, burst + tail),
        (1, full + quiet + [(0, 0)] * 40 + colored(rng, quarter // 2, 3000)),
    ]


def write_solver(folder, taps, seed, samples):
    rng = random.Random(seed)
    path = os.path.join(folder, "solver_t%d.hex" % taps)
    with open(path, "w") as out:
        for delta, xs in solver_stream(rng, samples):
            solver = SolverCore(taps, delta)
            for index, x in enumerate(xs):
                entry = solver.step(x)
                out.write("%04x %d %08x %s %s\n" % (
                    index & 0xFFFF, int(index == 0), delta, hex_complex(x, 16),
                    hex_entry(entry, index)))
    return path


# CANCELLER VECTORS

def control_plan(rng, samples):
    """Settings per sample: gain, mute, adapt, k_mu, bulk delay, clear."""
    bulk = 12
    change = samples // 2
    plan = []
    for n in range(samples):
        clear = 0
        if n == change:
            bulk, clear = 3, 1
        since = n if n < change else n - change
        delay = max(bulk, BULK_MIN)
        mute = int(since < delay + 32)
        adapt = int(since >= 2 * (delay + 32))
        k_mu = 2 if n < samples * 3 // 4 else 4
        gain = 0x0180 if n < samples * 5 // 8 else 0x0300
        if 0 < n and rng.random() < 0.01:
            adapt = 0
        plan.append((gain, mute, adapt, k_mu, bulk, clear))
    return plan


def leakage_taps(rng, count=6):
    return [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(count)]


def write_canceller(folder, taps, seed, samples, w_every):
    rng = random.Random(seed + 1000)
    plan = control_plan(rng, samples)
    wanted = colored(rng, samples, 600)
    leak = leakage_taps(rng)
    loop_delay = 12
    path = Path(taps, delta=1 << 16)
    tx_log = []
    main = os.path.join(folder, "canceller_t%d.hex" % taps)
    snap = os.path.join(folder, "canceller_w_t%d.hex" % taps)
    with open(main, "w") as out, open(snap, "w") as out_w:
        for n, (gain, mute, adapt, k_mu, bulk, clear) in enumerate(plan):
            coupled = (0, 0)
            for k, h in enumerate(leak):
                i = n - loop_delay - k
                if i >= 0:
                    coupled = cadd(coupled, cmul(tx_log[i], h))
            coupled = (coupled[0] >> 15, coupled[1] >> 15)
            d = tuple(max(-32768, min(32767, v)) for v in cadd(wanted[n], coupled))
            index = path.n
            o = path.step(d, gain, mute, adapt, k_mu, bulk, clear)
            tx_log.append(o.tx)
            out.write(" ".join([
                "%04x" % (index & 0xFFFF), hex_complex(d, 16), hex_entry(path.last_entry, index),
                "%04x" % gain, "%d" % mute, "%d" % adapt, "%d" % k_mu, "%03x" % bulk,
                "%d" % clear, hex_complex(o.tx, 16), hex_complex(o.e, 18),
                hex_complex(o.x, 16), hex_complex(o.f, 18), hex_complex(o.c, 18),
                hex_complex(o.feed, 16)]) + "\n")
            if (n + 1) % w_every == 0:
                words = [hex_complex(w, 24) for w in path.canceller.w]
                out_w.write("%04x %s\n" % (index & 0xFFFF, " ".join(words)))
    return main, snap


# CHECKS

def check_solver(name, taps):
    """Line numbers whose entry differs from the model."""
    missed = []
    solver = None
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            index, reset, delta, x, entry = line.split()
            if int(reset) or solver is None:
                solver = SolverCore(taps, int(delta, 16))
            expected = solver.step(unpack_complex(int(x, 16), 16))
            if hex_entry(expected, int(index, 16)) != entry:
                missed.append(number)
    return missed


def check_canceller(name, taps):
    """Line numbers whose outputs differ from the model, given the logged entries."""
    missed = []
    canceller = CancellerCore(taps)
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 15:
                missed.append(number)
                continue
            d = unpack_complex(int(fields[1], 16), 16)
            entry, _ = unpack_entry(int(fields[2], 16))
            gain, mute, adapt, k_mu, bulk, clear = (int(v, 16) for v in fields[3:9])
            o = canceller.step(d, entry, gain, mute, adapt, k_mu, bulk, clear)
            words = [hex_complex(o.tx, 16), hex_complex(o.e, 18), hex_complex(o.x, 16),
                     hex_complex(o.f, 18), hex_complex(o.c, 18), hex_complex(o.feed, 16)]
            if words != fields[9:]:
                missed.append(number)
    return missed


def main():
    parser = argparse.ArgumentParser(description="Write unit test vectors from the bit-exact model.")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, nargs="+", default=[24, 26])
    parser.add_argument("--solver-samples", type=int, default=2000)
    parser.add_argument("--canceller-samples", type=int, default=3000)
    parser.add_argument("--w-every", type=int, default=64)
    parser.add_argument("--sweep", choices=SWEEPS, help="Gauss-Seidel sweep of the solver, default that of model.core")
    args = parser.parse_args()
    if args.sweep:
        SolverCore.sweep = args.sweep
    os.makedirs(args.folder, exist_ok=True)
    for taps in args.taps:
        print(write_solver(args.folder, taps, args.seed, args.solver_samples))
        for name in write_canceller(args.folder, taps, args.seed, args.canceller_samples, args.w_every):
            print(name)


if __name__ == "__main__":
    main()
