"""Write the step-size schedule unit vectors from the model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..")))

from model.schedule import FOLLOW_FLOOR, TRIM_HALVES, Schedule, half_octaves, schedule_word  # noqa: E402


def hexs(v, bits):
    return format(v & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


class Recorder:
    """One line per sample. The expected k_mu is the one the canceller takes
    with the tick of this sample, which serves the next sample."""

    def __init__(self, path, word, target):
        self.file = open(path, "w")
        self.schedule = Schedule(word, target)
        self.next_k = self.schedule.k_mu
        self.rows = 0
        self.floors = 0
        self.trims = 0

    def sample(self, e, adapt, gain, word, target, reset=False):
        if reset:
            self.schedule = Schedule(word, target)
            self.next_k = self.schedule.k_mu
        fields = [hexs(int(reset), 4), hexs(adapt, 4), hexs(gain, 16), hexs(target, 16),
                  hexs(word, 16), hexs((e[0] & 0x3FFFF) << 18 | (e[1] & 0x3FFFF), 36),
                  hexs(self.next_k, 4)]
        self.file.write(" ".join(fields) + "\n")
        self.rows += 1

        # samples where the floor of FOLLOW acts, and trims that keep a level above zero
        schedule = self.schedule
        half, half_prev, level = half_octaves(gain), schedule.half_prev, schedule.level
        near = half >= half_prev - TRIM_HALVES and half >= half_octaves(target) - TRIM_HALVES
        if adapt and half != half_prev and near and level:
            self.trims += 1
        self.next_k = schedule.step(e, adapt, gain, word, target)
        s = schedule.s
        settled = min(s.k_fast + schedule.level, s.k_slow)
        if s.enable and settled - schedule.below < min(settled, FOLLOW_FLOOR):
            self.floors += 1


# CASES

def stress(out, samples, seed):
    """Random settings, residual levels, gain cuts, adapt drops and resets."""
    rng = random.Random(seed)
    word = schedule_word(k_slow=9, k_fast=2, dwell=3, rise=1)
    target = 0x6400
    rec = Recorder(out, word, target)
    gain = 0x0800
    level = 2000
    adapt = 0
    for n in range(samples):
        reset = n > 0 and rng.random() < 1 / 3000
        if rng.random() < 1 / 400:
            word = schedule_word(k_slow=rng.randrange(16), enable=int(rng.random() < 0.85),
                                 k_fast=rng.randrange(8), dwell=rng.choice([0, 1, 2, 3, 4, 15]),
                                 rise=rng.randrange(4), follow=int(rng.random() < 0.7))
        if rng.random() < 1 / 700:
            target = rng.choice([0x0100, 0x6400, 0xFFFF, rng.randrange(1 << 16)])
        if rng.random() < 1 / 150:
            adapt = int(rng.random() < 0.8)
        if rng.random() < 1 / 200:
            level = rng.choice([0, 3, 300, 2000, 20000, 131071])
        move = rng.random()
        if move < 0.01:
            gain = rng.randrange(gain + 1)
        elif move < 0.5:
            gain = min(gain + rng.randrange(40), 0xFFFF)
        if level == 131071 and rng.random() < 0.5:
            e = (rng.choice([-131072, 131071]), rng.choice([-131072, 131071]))
        else:
            e = (rng.randint(-level, level), rng.randint(-level, level))
        rec.sample(e, adapt, gain, word, target, reset)
    return rec


def closed_loop(out, samples, seed):
    """Residual, adapt and gain of a campaign case with the fixed ramp, shortened."""
    from model.campaign import cases
    from model.fast import FastPath
    from model.loop import run_loop
    from model.signals import gain_word

    word = schedule_word(k_slow=9, k_fast=5, dwell=8, rise=1)
    case = [c for c in cases(24, 20, 6, 1 << 30, 128, word) if c["name"] == "c02"][0]
    case.update(samples=samples, seed=case["seed"] + seed, ramp_samples=samples // 4,
                steps=[(samples // 2, 2.0)])
    result = run_loop(case, use_guard=False, path_cls=FastPath)
    target = gain_word(case["isolation_db"] + 10.0)
    rec = Recorder(out, word, target)
    for e, adapt, gain in zip(result["residual"].tolist(), result["adapt"].tolist(), result["gain"].tolist()):
        rec.sample(tuple(e), adapt, gain, word, target)
    return rec


def floor(out, samples, seed):
    """FOLLOW at deep and shallow gain deficits, for every k_fast and k_slow."""
    rng = random.Random(seed)
    target = 0x6400
    gains = (target, target // 2, target // 4, target // 8, target // 16, target // 100, 1, 0)
    word = schedule_word(k_slow=10, k_fast=5, dwell=2, rise=1)
    rec = Recorder(out, word, target)
    gain = target
    for n in range(samples):
        if rng.random() < 1 / 250:
            word = schedule_word(k_slow=rng.randrange(16), enable=int(rng.random() < 0.9),
                                 k_fast=rng.randrange(8), dwell=rng.randrange(4), rise=rng.randrange(1, 4),
                                 follow=int(rng.random() < 0.9))
        if rng.random() < 1 / 150:
            gain = rng.choice(gains)
        e = (rng.randint(-300, 300), rng.randint(-300, 300))
        rec.sample(e, int(rng.random() > 0.002), gain, word, target)
    return rec


def trim(out, samples, seed):
    """Gain moves across the half-octave boundaries near the target and far below it."""
    rng = random.Random(seed)
    targets = (0x6400, 0x5F00, 0x4000, 0x3100)
    target = targets[0]
    word = schedule_word(k_slow=9, k_fast=4, dwell=2, rise=1)
    rec = Recorder(out, word, target)
    gain = target
    for n in range(samples):
        if rng.random() < 1 / 2000:
            target = rng.choice(targets)
            word = schedule_word(k_slow=9, k_fast=rng.randrange(2, 6), dwell=rng.randrange(3), rise=1,
                                 follow=int(rng.random() < 0.7))
        if rng.random() < 1 / 80:
            # either side of a boundary near the target, a fall of two half octaves or
            # more, and small moves far below the target
            span = 1 if rng.random() < 0.7 else 2
            edges = [edge for edge in (0x2000, 0x3000, 0x4000, 0x6000, 0x8000, 0xC000)
                     if abs(half_octaves(edge) - half_octaves(target)) <= span]
            move = rng.random()
            if move < 0.6:
                gain = rng.choice(edges) - rng.choice((1, 0, 16, 300, -1, -16, -300))
            elif move < 0.75:
                gain = target
            elif move < 0.85:
                gain = gain * 5 // 9
            else:
                gain = rng.choice((0x0C00, 0x0BFF, 0x0800, 0x07FF, 0x0600))
            gain = min(max(gain, 0), 0xFFFF)
        e = (rng.randint(-300, 300), rng.randint(-300, 300))
        rec.sample(e, int(rng.random() > 0.001), gain, word, target)
    return rec


CASES = {"stress": stress, "loop": closed_loop, "floor": floor, "trim": trim}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--samples", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rec = CASES[args.case](os.path.join(args.out, "vectors.hex"), args.samples, args.seed)
    print("%s: %d samples, %d at the follow floor, %d trims" % (args.case, rec.rows, rec.floors, rec.trims))


if __name__ == "__main__":
    main()
