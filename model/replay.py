import argparse

from .core import Path
from .hexfmt import hex_complex, unpack_complex

SETTINGS = ("delta", "bulk_delay", "mu_shift", "gain", "mute", "adapt")
DEFAULTS = {"delta": 1 << 16, "bulk_delay": 9, "mu_shift": 3, "gain": 0x100, "mute": 0, "adapt": 1}


def read_samples(name):
    samples = []
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            try:
                samples.append(unpack_complex(int(text, 16), 16))
            except ValueError:
                raise SystemExit("%s:%d: not a hex sample: %r" % (name, number, line))
    return samples


def read_events(name):
    """Events as {index: [(name, value)]}, in file order within an index."""
    events = {}
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) not in (2, 3) or fields[1] not in SETTINGS + ("reset", "clear"):
                raise SystemExit("%s:%d: bad event: %r" % (name, number, line))
            try:
                index = int(fields[0])
                value = int(fields[2], 0) if len(fields) == 3 else None
            except ValueError:
                raise SystemExit("%s:%d: bad number: %r" % (name, number, line))
            if value is None and fields[1] not in ("reset", "clear"):
                raise SystemExit("%s:%d: %s needs a value" % (name, number, fields[1]))
            events.setdefault(index, []).append((fields[1], value))
    return events


def read_control(name):
    rows = []
    with open(name) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                raise SystemExit("%s:%d: expected gain mute adapt clear" % (name, number))
            rows.append(tuple(int(v, 16) for v in fields))
    return rows


def replay(samples, events, taps=24, control=None):
    """Expected canceller outputs of one path for a logged receive stream."""
    settings = dict(DEFAULTS)
    path = Path(taps, settings["delta"])
    outputs = []
    for position, d in enumerate(samples):
        clear = 0
        for name, value in events.get(position, ()):
            if name == "reset":
                path.reset(settings["delta"] if value is None else value)
            elif name == "clear":
                clear = 1
            else:
                if name == "bulk_delay" and position > 0 and value != settings["bulk_delay"] \
                        and control is None:
                    clear = 1
                settings[name] = value
        gain, mute, adapt = settings["gain"], settings["mute"], settings["adapt"]
        if control is not None:
            gain, mute, adapt, forced = control[position]
            clear |= forced
        index = path.n
        out = path.step(d, gain, mute, adapt, settings["mu_shift"], settings["bulk_delay"], clear)
        outputs.append((index, out))
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Expected transmit stream of one path from its receive log.")
    parser.add_argument("--rx", required=True, help="received samples, one hex {I,Q} word a line")
    parser.add_argument("--events", required=True, help="event list")
    parser.add_argument("--control", help="per-sample gain, mute, adapt, clear (overrides the events)")
    parser.add_argument("--taps", type=int, default=24, choices=(24, 26))
    parser.add_argument("--out", required=True)
    parser.add_argument("--full", action="store_true", help="also write index, e, x, f and c")
    args = parser.parse_args()

    samples = read_samples(args.rx)
    control = read_control(args.control) if args.control else None
    if control is not None and len(control) < len(samples):
        raise SystemExit("%s: %d rows for %d samples" % (args.control, len(control), len(samples)))
    outputs = replay(samples, read_events(args.events), args.taps, control)
    with open(args.out, "w") as stream:
        for index, out in outputs:
            if args.full:
                stream.write("%04x %s %s %s %s %s\n" % (
                    index & 0xFFFF, hex_complex(out.tx, 16), hex_complex(out.e, 18),
                    hex_complex(out.x, 16), hex_complex(out.f, 18), hex_complex(out.c, 18)))
            else:
                stream.write(hex_complex(out.tx, 16) + "\n")


if __name__ == "__main__":
    main()
