import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.core import K, Path, BULK_MIN, ZERO_ENTRY  # noqa: E402

SNAPSHOT_EVERY = 32


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def cword(z, bits):
    return ((z[0] & ((1 << bits) - 1)) << bits) | (z[1] & ((1 << bits) - 1))


def pack_entry(entry, n, present):
    word = 0
    for i, p in enumerate(entry.pi):
        word |= cword(p, 18) << (36 * i)
    for i, r in enumerate(entry.rh):
        word |= cword(r, 18) << (144 + 36 * i)
    word |= cword(entry.g, 18) << 288
    word |= (entry.E & 0x3F) << 324
    tag = (n & 0xFF) if present else (~n & 0xFF)
    word |= tag << 330
    return word


CLIP_GAINS = (0, 1, 37, 63, 64, 65)
CLIP_REACH = (1 << 17) - 1 - (1 << 15)     # |f + c| above which some d saturates e


def schedule(samples, case):
    """Settings of every model step: gain, mute, adapt, k_mu, bulk delay, clear."""
    steps = []
    bulk, k_mu = 12, 2
    for n in range(samples):
        mute = n < 40
        adapt = n >= 80
        clear = 0
        if case in ("mode", "full") and n == samples // 2:
            clear = 1
            # mode writes one below the clamp, which the canceller must take as BULK_MIN
            bulk = BULK_MIN - 1 if case == "mode" else BULK_MIN
        if case in ("mode", "full") and samples // 2 <= n < samples // 2 + 40:
            mute, adapt = True, False
        if case == "full" and n == samples // 4:
            k_mu = 4
        if case in ("mute", "full") and samples // 3 <= n < samples // 3 + 20:
            mute = True
        if case in ("stress", "clip", "slow"):
            # every step size, a gain that clips, and a clear every 300 samples
            k_mu = (n // 50) % 8 + (8 if case == "slow" else 0)
            if n % 300 == 299:
                clear, bulk = 1, BULK_MIN + (n // 300) * 5
        gain = 512 + (n % 7) if case not in ("stress", "clip", "slow") else (256 << ((n // 100) % 6)) - 1
        steps.append(dict(gain=gain, mute=mute, adapt=adapt,
                          k_mu=k_mu, bulk=bulk, clear=clear))
    # The first tick also carries the bulk delay of steps 0 and 1 and the
    # step size of step 0.
    for n in (0, 1):
        steps[n]["bulk"] = steps[2]["bulk"]
    steps[0]["k_mu"] = steps[1]["k_mu"]
    return steps


def from_model(folder, out, taps):
    """Rewrite the model's canceller vectors in the testbench layout.

    The testbench drives bulk_delay of sample n + 2, mu_shift of n + 1 and
    clear of n + 1 with the tick of n, so those columns move up.
    """
    rows = []
    with open(os.path.join(folder, "canceller_t%d.hex" % taps)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 15:
                raise SystemExit("%s line %d: %d fields" % (stream.name, number, len(fields)))
            rows.append([int(v, 16) for v in fields])
    if not rows or rows[0][8] or rows[0][7] != rows[2][7] or rows[1][7] != rows[2][7] \
            or rows[0][6] != rows[1][6]:
        raise SystemExit("the first samples must share bulk delay and step size, without a clear")
    snaps = []
    with open(os.path.join(folder, "canceller_w_t%d.hex" % taps)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != taps + 1:
                raise SystemExit("%s line %d: %d fields" % (stream.name, number, len(fields)))
            snaps.append([int(v, 16) for v in fields])

    os.makedirs(out, exist_ok=True)
    count = len(rows)
    with open(os.path.join(out, "stimulus.hex"), "w") as f:
        for n, r in enumerate(rows):
            ahead1 = rows[min(n + 1, count - 1)]
            ahead2 = rows[min(n + 2, count - 1)]
            clear = ahead1[8] if n + 1 < count else 0
            word = (r[1] << 48) | (r[3] << 32) | (ahead2[7] << 16) | (ahead1[6] << 8) \
                | (clear << 2) | (r[5] << 1) | r[4]
            f.write(hex_word(word, 80) + "\n")
    with open(os.path.join(out, "entry.hex"), "w") as f:
        for r in rows:
            f.write(hex_word(r[2], 338) + "\n")
    with open(os.path.join(out, "expect.hex"), "w") as f:
        for r in rows:
            f.write(hex_word((r[9] << 132) | (r[10] << 96) | (r[11] << 64) | (r[14] << 32), 164) + "\n")
    with open(os.path.join(out, "taps.hex"), "w") as f:
        for snap in snaps:
            word = snap[0]
            for j, w in enumerate(snap[1:]):
                word |= w << (16 + 48 * j)
            f.write(hex_word(word, 16 + 48 * taps) + "\n")
    with open(os.path.join(out, "count.vh"), "w") as f:
        f.write("localparam SAMPLES = %d;\nlocalparam SNAPSHOTS = %d;\n" % (count, len(snaps)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=600)
    parser.add_argument("--taps", type=int, default=24)
    parser.add_argument("--case", default="full", choices=["plain", "mute", "mode", "full", "stress", "clip", "slow"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--from-model", metavar="FOLDER",
                        help="convert the vectors of python3 -m model.vectors in FOLDER")
    args = parser.parse_args()
    if args.from_model:
        from_model(args.from_model, args.out, args.taps)
        return

    rng = random.Random(args.seed)
    path = Path(args.taps, delta=1 if args.case in ("stress", "clip", "slow") else 1 << 12)
    steps = schedule(args.samples, args.case)

    # feedback path of the repeater and the wanted signal
    echo_delay = 12
    h = [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(8)]
    tx_hist = {}
    outs, entries, snaps = [], [], []
    clipped = set()
    for n, st in enumerate(steps):
        level = 3000
        if args.case in ("stress", "clip", "slow"):
            # bursts from a few LSBs to full scale move E over its whole range
            level = (2, 40, 800, 12000, 32767)[(n // 37) % 5]
        wanted = (rng.randint(-level, level), rng.randint(-level, level))
        echo = [0, 0]
        for k, hk in enumerate(h):
            t = tx_hist.get(n - echo_delay - k, (0, 0))
            echo[0] += (hk[0] * t[0] - hk[1] * t[1])
            echo[1] += (hk[0] * t[1] + hk[1] * t[0])
        d = tuple(max(-32768, min(32767, wanted[i] + (echo[i] >> 11))) for i in (0, 1))
        if args.case == "clip" and not st["mute"]:
            # f + c does not depend on d or the gain, so a copy of the
            # canceller shows it. Where d can saturate e, take the next
            # gain around 64 and the d that saturates.
            probe = copy.deepcopy(path.canceller)
            ahead = probe.step((0, 0), path.entries.get(n, ZERO_ENTRY), st["gain"], st["mute"],
                               st["adapt"], st["k_mu"], st["bulk"], st["clear"])
            fc = [ahead.f[i] + ahead.c[i] for i in (0, 1)]
            if max(abs(v) for v in fc) > CLIP_REACH:
                st["gain"] = CLIP_GAINS[n % len(CLIP_GAINS)]
                d = tuple((-32768 if fc[i] > 0 else 32767) if abs(fc[i]) > CLIP_REACH else d[i]
                          for i in (0, 1))
        out = path.step(d, st["gain"], st["mute"], st["adapt"], st["k_mu"], st["bulk"], st["clear"])
        tx_hist[n] = out.tx
        if st["gain"] < 64 and not st["mute"]:
            clipped |= {(st["gain"], e > 0) for e in out.e if e in (-(1 << 17), (1 << 17) - 1)}
        outs.append((d, out))
        entries.append(pack_entry(path.last_entry, n, n >= K))
        if n % SNAPSHOT_EVERY == SNAPSHOT_EVERY - 1:
            snaps.append((n, list(path.canceller.w)))

    # The clip case must reach a saturated e of each sign at every gain
    # below 64, or it tests nothing new.
    if args.case == "clip":
        missed = [(g, sign) for g in CLIP_GAINS if g < 64 for sign in (False, True)
                  if (g, sign) not in clipped]
        if missed:
            raise SystemExit("clip case: no saturated e for gain and sign %s" % missed)

    os.makedirs(args.out, exist_ok=True)
    samples = len(steps)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for n, (d, out) in enumerate(outs):
            st = steps[n]
            bulk_at_tick = steps[min(n + 2, samples - 1)]["bulk"]
            mu_at_tick = steps[min(n + 1, samples - 1)]["k_mu"]
            clear_at_tick = steps[n + 1]["clear"] if n + 1 < samples else 0
            word = (cword(d, 16) << 48) | (st["gain"] << 32) | (bulk_at_tick << 16) \
                | (mu_at_tick << 8) | (clear_at_tick << 2) | (int(st["adapt"]) << 1) | int(st["mute"])
            f.write(hex_word(word, 80) + "\n")
    with open(os.path.join(args.out, "entry.hex"), "w") as f:
        for word in entries:
            f.write(hex_word(word, 338) + "\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        for d, out in outs:
            word = (cword(out.tx, 16) << 132) | (cword(out.e, 18) << 96) \
                | (cword(out.x, 16) << 64) | (cword(out.feed, 16) << 32)
            f.write(hex_word(word, 164) + "\n")
    with open(os.path.join(args.out, "taps.hex"), "w") as f:
        for n, w in snaps:
            word = n
            for j, tap in enumerate(w):
                word |= cword(tap, 24) << (16 + 48 * j)
            f.write(hex_word(word, 16 + 48 * args.taps) + "\n")
    with open(os.path.join(args.out, "count.vh"), "w") as f:
        f.write("localparam SAMPLES = %d;\nlocalparam SNAPSHOTS = %d;\n" % (samples, len(snaps)))


if __name__ == "__main__":
    main()
