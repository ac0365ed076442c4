#!/usr/bin/env python3

import argparse
import bisect
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PERIOD_PS = 1.0e6 / 122.88
SAMPLE_PS = 8 * PERIOD_PS
LATENCY_LIMIT_PS = 500000
MUTE_SAMPLES = 16
SAME_PHASE_PS = 50
SOLVER_LEAD = 7
SETTLE_PS = 20.0e6               # a rejoin must be done within this time
RESTART_PS = 1.0e3               # a restart request to the path reset it asserts
LP_PER_DB = 256 / (10 * math.log10(2))   # ISOLATION counts 1/256 of a power octave
HOLD_EXTRA = 32                  # MUTE lasts D_b + 32 samples, FREEZE 2 (D_b + TAPS) + 32

HEX8 = r"[0-9a-f]{8}"
INT = r"-?\d+"
GRAMMAR = {
    "R": re.compile(rf"R ({INT}) (\d+) ({HEX8}) ({INT})"),
    "P": re.compile(rf"P ({INT}) ({HEX8})"),
    "S": re.compile(rf"S ({INT}) (\d+) ({HEX8}) ([01]) ([01]) ([0-9a-f]{{4}}) ([01]) (\d+) (\d+) ({HEX8}) ([01])"),
    "E": re.compile(rf"E ({INT}) ([a-z_]+)((?: {INT}| -?\d+\.\d+)*)"),
    "M": re.compile(rf"M ({INT}) ([01])"),
    "A": re.compile(rf"A ({INT}) ([01])"),
    "G": re.compile(rf"G ({INT}) (\d+) ([0-9a-f]{{2}}) ([01]) ([01])"),
    "X": re.compile(rf"X ({INT}) (.+)"),
    "C": re.compile(rf"C ({INT}) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)"),
    "Z": re.compile(rf"Z ({INT}) end(?: (\d+))?"),
    "N": re.compile(rf"N ({INT}) (.+)"),
    "K": re.compile(rf"K ({INT}) (\d+) ({HEX8})"),
    "H": re.compile(rf"H ({INT}) (read|write) ([0-9a-f]{{4}}) ({HEX8})(?: ([0-9a-f]{{2}}))?"),
}
EVENTS = {"path_reset", "rx_ready", "clock_lost", "slip", "restart", "rx_clock_run", "drift", "stall",
          "frame_error", "host_reset", "ref_stop", "run_write", "first_access", "bulk_write",
          "event_index", "capture_held", "feedback", "feedback_lock"}
BREAKS = {"path_reset", "clock_lost", "slip"}


# A path reset that starts with a logged restart request of rx_align is the
# restart after a relock that moved the tick, and it does not clear SLIP_COUNT.
def restarts(events):
    requests = [t for t, kind, _ in events if kind == "restart"]
    return {t for t, kind, values in events if kind == "path_reset" and values == ["1"]
            and any(abs(t - r) <= RESTART_PS for r in requests)}


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


class Run:
    def __init__(self):
        self.errors = []
        self.notes = []
        self.kinds = {}

    def error(self, text):
        kind = re.sub(r"\b[0-9a-f]*\d[0-9a-f]*\b", "#", text)
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        if self.kinds[kind] <= 5:
            self.errors.append(text)

    def summary(self):
        for kind, count in self.kinds.items():
            if count > 5:
                self.errors.append(f"{count - 5} more like: {kind}")
        return sum(self.kinds.values())

    def note(self, text):
        self.notes.append(text)


# PARSING
def parse(path, run, allowed):
    records = {tag: [] for tag in GRAMMAR}
    if not path.exists():
        run.error(f"{path.name}: missing")
        return records
    for number, line in enumerate(path.read_text().splitlines(), 1):
        tag = line[:1]
        match = GRAMMAR.get(tag).fullmatch(line) if tag in allowed else None
        if match is None:
            run.error(f"{path.name}:{number}: unparsed line: {line[:80]}")
            continue
        fields = match.groups()
        if tag == "E":
            values = fields[2].split()
            if fields[1] not in EVENTS:
                run.error(f"{path.name}:{number}: unknown event {fields[1]}")
                continue
            records["E"].append((int(fields[0]), fields[1], values))
        elif tag == "R":
            records["R"].append((int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3])))
        elif tag == "P":
            records["P"].append((int(fields[0]), int(fields[1], 16)))
        elif tag == "S":
            records["S"].append({
                "t": int(fields[0]), "n": int(fields[1]), "d": int(fields[2], 16),
                "mute": int(fields[3]), "adapt": int(fields[4]), "gain": int(fields[5], 16),
                "clear": int(fields[6]), "bulk": int(fields[7]), "mu": int(fields[8]),
                "tx": int(fields[9], 16), "ready": int(fields[10])})
        elif tag in "MA":
            records[tag].append((int(fields[0]), int(fields[1])))
        elif tag == "K":
            records["K"].append(int(fields[2], 16))
        elif tag == "C":
            records["C"].append(tuple(int(v) for v in fields))
        elif tag == "H":
            records["H"].append((int(fields[0]), fields[1], int(fields[2], 16), int(fields[3], 16),
                                 None if fields[4] is None else int(fields[4], 16)))
        else:
            records[tag].append(fields)
    if not records["Z"]:
        run.error(f"{path.name}: no end record, the simulation did not finish")
    return records


# REFERENCES
def identity_reference(stream, resets, settings):
    return [0 if s["mute"] else s["d"] for s in stream], None, None


class StepSchedule:
    """k_mu of every sample from the schedule model, fed as step_schedule is fed.

    The schedule takes e(n), a(n) and G(n) of sample n and gives the k_mu of
    sample n + 2, and after a reset its first value serves samples 0 and 1."""

    def __init__(self, words, lead=2):
        sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
        from model.schedule import Schedule
        self.schedule = Schedule(words[0x02], words[0x04] & 0xFFFF)
        self.lead = lead
        self.reset()

    def reset(self):
        self.schedule.reset()
        self.ahead = [self.schedule.k_mu] * self.lead

    def next(self):
        return self.ahead.pop(0)

    def step(self, e, adapt, gain):
        self.ahead.append(self.schedule.step(e, adapt, gain))


def check_schedule(stream, resets, settings, outputs):
    """Logged k_mu against the schedule model, up to the first MU_SHIFT write of the run."""
    errors, notes = [], []
    schedule = StepSchedule(settings["words"], settings.get("schedule_lead", 2))
    end = settings.get("mu_write", float("inf"))
    wrong = checked = 0
    for position, (sample, out) in enumerate(zip(stream, outputs)):
        if sample["t"] >= end:
            notes.append(f"step-size schedule checked up to the MU_SHIFT write at {end:.0f} ps")
            break
        if position in resets:
            schedule.reset()
        k_mu = schedule.next()
        schedule.step(out.e, sample["adapt"], sample["gain"])
        checked += 1
        if sample["mu"] != k_mu:
            wrong += 1
            if wrong <= 5:
                errors.append(f"k_mu {sample['mu']} at n = {sample['n']}, schedule model {k_mu}")
    if wrong > 5:
        errors.append(f"{wrong} samples differ from the schedule model")
    logged = [sample["mu"] for sample in stream[:checked]]
    moves = sum(a != b for a, b in zip(logged, logged[1:]))
    notes.append(f"step-size schedule word {settings['words'][0x02]:04x}, {checked} samples checked, "
                 f"k_mu {min(logged, default=0)} to {max(logged, default=0)} with {moves} changes")
    return errors, notes


def model_reference(stream, resets, settings):
    """Open-loop replay of the logged canceller inputs through the bit-exact model."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
    from model import replay
    from model.hexfmt import pack_complex, unpack_complex

    events, bulk, mu = {}, None, None
    for position, sample in enumerate(stream):
        if position == 0 or position in resets:
            events.setdefault(position, []).append(("reset", settings["delta"]))
        if sample["bulk"] != bulk:
            events.setdefault(position, []).append(("bulk_delay", sample["bulk"]))
            bulk = sample["bulk"]
        if sample["mu"] != mu:
            events.setdefault(position, []).append(("mu_shift", sample["mu"]))
            mu = sample["mu"]
    control = [(s["gain"], s["mute"], s["adapt"], s["clear"]) for s in stream]
    samples = [unpack_complex(s["d"], 16) for s in stream]
    outputs = replay.replay(samples, events, settings["taps"], control)
    errors, notes = [], []
    if settings["words"][0x02] & 0x10:
        starts = set(resets) | {0}
        errors, notes = check_schedule(stream, starts, settings, [out for _, out in outputs])
    return ([pack_complex(out.tx, 16) for _, out in outputs], [index & 0xFFFF for index, _ in outputs],
            [out.e for _, out in outputs], errors, notes)


def closed_reference(stream, settings, wanted, taps, delay, first_pin, guard="model"):
    """The model's closed loop, fed with the wanted samples from the first traced receive sample.

    The path is driven by the controls that the canceller logged, so that a
    guard that parts from its model is reported on its own and the path is
    still compared. While the two agree this is the model's closed loop. With
    guard "logged" the guard's differences are counted but not judged."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
    from model import closed
    from model.hexfmt import pack_complex

    errors, notes = [], []
    if stream[0]["n"] != 0 or not stream[0]["ready"]:
        errors.append(f"the closed loop needs the path from its first sample, the log starts at "
                      f"n = {stream[0]['n']}")
        return [], None, None, errors, notes
    if first_pin + len(stream) > len(wanted):
        errors.append(f"{len(wanted)} wanted samples for {len(stream)} processed from receive "
                      f"sample {first_pin} on")
        return [], None, None, errors, notes
    words = settings["words"]
    loop = closed.ClosedLoop(taps, delay, words, settings["taps"], max(words[0x03], 1))
    measure = closed.Measure()
    transmitted, residuals = [], []

    groups = {"path": ("d", "mu"), "guard": ("gain", "mute", "adapt", "clear", "bulk")}
    counts = {"path": 0, "guard": 0}
    for position, sample in enumerate(stream):
        logged = tuple(sample[name] for name in groups["guard"])
        model = loop.step(wanted[first_pin + position], logged)
        measure.add(model)
        transmitted.append(pack_complex(model.out.tx, 16))
        residuals.append(model.out.e)
        want = {"d": pack_complex(model.d, 16), "mu": model.k_mu, "gain": model.gain,
                "mute": model.mute, "adapt": model.adapt, "clear": model.clear,
                "bulk": model.bulk_delay}
        for group, fields in groups.items():
            wrong = [f"d {sample[name]:08x} model {want[name]:08x}" if name == "d"
                     else f"{name} {sample[name]} model {want[name]}"
                     for name in fields if sample[name] != want[name]]
            if wrong:
                counts[group] += 1
                if counts[group] <= 5:
                    what = "the model's closed loop" if group == "path" else "the guard model"
                    errors.append(f"sample n = {sample['n']} differs from {what}: " + ", ".join(wrong))
    if guard == "logged":
        errors = [text for text in errors if "the guard model" not in text]
        notes.append(f"guard controls taken from the log and not judged, {counts['guard']} samples "
                     f"differ from the guard model")
        counts["guard"] = 0
    for group, count in counts.items():
        if count > 5:
            what = "the model's closed loop" if group == "path" else "the guard model"
            errors.append(f"{count} samples differ from {what}")

    result = measure.summary()
    settle = "not reached" if result["settle_ms"] is None else f"{result['settle_ms']} ms"
    notes.append(f"closed loop at D = {delay}, {len(stream)} samples from receive sample "
                 f"{first_pin}, model ERLE over {result['windows']} windows: last {result['last_db']} dB, "
                 f"lowest of the last eight {result['floor_db']} dB, 30 dB {settle}, "
                 f"{result['muted']} samples muted, {result['clipped']} clipped")
    return transmitted, [i & 0xFFFF for i in range(len(stream))], residuals, errors, notes


def rate(times):
    """Samples per second in MS/s from a list of times in ps."""
    if len(times) < 2 or times[-1] == times[0]:
        return None
    return (len(times) - 1) / (times[-1] - times[0]) * 1.0e6


REFERENCES = {"identity": identity_reference, "model": model_reference}


# CHECKS OF ONE PATH
def segments(stream):
    """Split the canceller's samples where alignment changes, the index restarts or ticks pause."""
    result, current = [], []
    for sample in stream:
        if current and (sample["ready"] != current[-1]["ready"]
                        or sample["n"] != (current[-1]["n"] + 1) & 0xFFFF
                        or sample["t"] - current[-1]["t"] > 1.5 * SAMPLE_PS):
            result.append(current)
            current = []
        current.append(sample)
    if current:
        result.append(current)
    return result


def map_receive(run, name, segment, received):
    """Find the receive-pin sample of every d(n) and check that none is dropped or repeated."""
    first = segment[0]
    candidates = [k for k, r in enumerate(received)
                  if r[2] == first["d"] and 0 < first["t"] - r[0] < LATENCY_LIMIT_PS + SAMPLE_PS]
    for start in candidates:
        if all(start + i < len(received) and received[start + i][2] == s["d"]
               for i, s in enumerate(segment[:64])):
            break
    else:
        run.error(f"{name}: d({first['n']}) at {first['t']} ps matches no receive-pin sample")
        return None
    mapping = []
    for i, sample in enumerate(segment):
        k = start + i
        if k >= len(received) or received[k][2] != sample["d"]:
            run.error(f"{name}: d({sample['n']}) = {sample['d']:08x} is not the next receive-pin "
                      f"sample (dropped or repeated)")
            return None
        mapping.append(k)
    return mapping


def map_transmit(run, name, segment, sent, cut=lambda t: False):
    """Find the transmit-pin frame of every tx(n).

    The transmit pipeline depth is not specified, so the frame that starts
    at tx_strobe and the next two are tried, and the offset that agrees with
    the internal tx(n) wins. A muted sample may lack its frame when the
    serializer is re-phased at alignment.
    """
    times = [p[0] for p in sent]
    heads = [bisect.bisect_left(times, s["t"] - 100) for s in segment]
    best, best_score = 0, -1
    for offset in range(3):
        score = sum(h + offset < len(sent) and sent[h + offset][1] == s["tx"]
                    for h, s in zip(heads, segment))
        if score > best_score:
            best, best_score = offset, score
    steps = sorted(sent[h + best][0] - s["t"] for h, s in zip(heads, segment) if h + best < len(sent))
    lag = steps[len(steps) // 2] if steps else 0
    mapping = []
    for head, sample in zip(heads, segment):
        k = head + best
        step = sent[k][0] - sample["t"] if k < len(sent) else None
        if step is None or abs(step - lag) > SAMPLE_PS / 4:
            if not sample["mute"] and not cut(sample["t"]):
                run.error(f"{name}: no transmit frame for tx({sample['n']})")
            mapping.append(None)
            continue
        mapping.append(k)
    return mapping


def trimmed(log):
    """Samples and frames, without the last ones that may still be in the pipeline."""
    stream, sent = log["S"], log["P"]
    if log["Z"]:
        end = int(log["Z"][-1][0])
        stream = [s for s in stream if s["t"] < end - 3 * SAMPLE_PS]
        sent = [p for p in sent if p[0] < end - SAMPLE_PS]
    return stream, sent


def reset_positions(stream, events):
    times = sorted(t for t, kind, values in events if kind == "path_reset" and values == ["1"])
    positions, k = set(), 0
    for position in range(1, len(stream)):
        while k < len(times) and times[k] <= stream[position - 1]["t"]:
            k += 1
        if k < len(times) and times[k] <= stream[position]["t"]:
            positions.add(position)
    return positions


def check_capture(run, name, stream, words, residuals):
    """Captured d(n) must be consecutive processed samples, with e(n) as the model's."""
    if len(words) % 3:
        run.error(f"{name}: {len(words)} capture words, not whole samples")
        return
    captured = [(words[i], words[i + 1], words[i + 2]) for i in range(0, len(words), 3)]
    values = [s["d"] for s in stream]
    head = [k for k in range(len(values) - len(captured) + 1)
            if all(values[k + i] == c[0] for i, c in enumerate(captured))]
    if len(head) != 1:
        run.error(f"{name}: the {len(captured)} captured d(n) match {len(head)} runs of processed samples")
        return

    def signed18(v):
        v &= 0x3FFFF
        return v - (1 << 18) if v & (1 << 17) else v

    if residuals is not None:
        for i, (d, re_part, im_part) in enumerate(captured):
            want = residuals[head[0] + i]
            if (signed18(re_part), signed18(im_part)) != tuple(want):
                run.error(f"{name}: captured e(n) of n = {stream[head[0] + i]['n']} is "
                          f"({signed18(re_part)}, {signed18(im_part)}), model {tuple(want)}")
                return
    run.note(f"{name}: {len(captured)} captured samples match n = {stream[head[0]]['n']} on")


def check_path(run, path, log, expected, indices, expect, residuals=None):
    name = f"path {path}"
    received, events = log["R"], log["E"]
    stream, sent = trimmed(log)

    # NON-EMPTY STREAMS
    if len(received) < expect["samples"]:
        run.error(f"{name}: {len(received)} receive-pin samples, expected {expect['samples']}")
    least = max(100, expect["samples"] // 4)
    if len(stream) < least:
        run.error(f"{name}: canceller processed {len(stream)} samples, expected at least {least}")
    if not sent:
        run.error(f"{name}: no transmit-pin frame")
    if not stream or not received or not sent:
        return

    # INDEX CONTINUITY
    pieces = segments(stream)
    resets = sorted(t for t, kind, values in events if kind == "path_reset" and values == ["1"])
    for a, b in zip(stream, stream[1:]):
        if b["n"] != (a["n"] + 1) & 0xFFFF:
            if not any(a["t"] < t < b["t"] for t in resets):
                run.error(f"{name}: index {b['n']} follows {a['n']} without a path reset")
            elif b["n"] != 0:
                run.error(f"{name}: index restarts at {b['n']} after a path reset")

    # A reset asserted while a frame is on the pins cuts that frame and the
    # next, so those two are not held to the reference.
    cuts = sorted(t for t, kind, values in events
                  if values and values[0] == "1" and kind in ("path_reset", "host_reset", "ref_stop"))

    def cut(t):
        k = bisect.bisect_left(cuts, t - 2 * SAMPLE_PS)
        return k < len(cuts) and cuts[k] <= t + SAMPLE_PS

    cut_frames = 0

    # RECEIVE PINS TO CANCELLER TO TRANSMIT PINS
    if indices is not None:
        wrong = [(s["n"], i) for s, i in zip(stream, indices) if s["n"] != i]
        if wrong:
            run.error(f"{name}: {len(wrong)} samples carry another index than the model's, "
                      f"first n = {wrong[0][0]} where the model has {wrong[0][1]}")
    position = {id(s): i for i, s in enumerate(stream)}
    used_frames = set()
    latencies = []
    extremes = []
    mismatches = 0
    skipped = 0
    previous = None                  # last sample and receive index of the piece before
    break_times = sorted(t for t, kind, _ in events if kind in BREAKS)
    for piece in pieces:
        tx_map = map_transmit(run, name, piece, sent, cut)
        if not piece[0]["ready"]:
            # Ticks before the alignment carry no received sample, so only
            # the transmitted side of them is checked.
            skipped += len(piece)
            rx_map = [None] * len(piece)
        else:
            rx_map = map_receive(run, name, piece, received)
        # Ticks that pause with the path still aligned and no slip, loss or
        # reset in between must go on with the next received sample.
        if rx_map is not None and rx_map[0] is not None and previous is not None:
            last, k_last = previous
            explained = any(last["t"] < t <= piece[0]["t"] + 8 * PERIOD_PS for t in break_times)
            if (not explained and piece[0]["n"] == (last["n"] + 1) & 0xFFFF
                    and rx_map[0] != k_last + 1):
                run.error(f"{name}: d({piece[0]['n']}) after a pause in the ticks is receive sample "
                          f"{received[rx_map[0]][1]}, not the next one (dropped or repeated)")
        if rx_map is not None and rx_map[-1] is not None:
            previous = (piece[-1], rx_map[-1])
        if rx_map is None or tx_map is None:
            continue
        used_frames.update(k for k in tx_map if k is not None)
        first = True
        for sample, k_rx, k_tx in zip(piece, rx_map, tx_map):
            if k_tx is None:
                continue
            pin = sent[k_tx][1]
            if pin != sample["tx"] and cut(sent[k_tx][0]):
                cut_frames += 1
                continue
            if pin != sample["tx"]:
                run.error(f"{name}: tx({sample['n']}) internal {sample['tx']:08x} but "
                          f"{pin:08x} at the pins")
            want = expected[position[id(sample)]]
            if pin != want:
                mismatches += 1
                if mismatches <= 10:
                    run.error(f"{name}: tx({sample['n']}) = {pin:08x}, reference {want:08x}")
            if k_rx is None:
                continue
            latency = sent[k_tx][0] - received[k_rx][0]
            extremes.append(latency)
            if latency > LATENCY_LIMIT_PS:
                run.error(f"{name}: latency {latency} ps at n = {sample['n']} exceeds 0.5 us")
            if first:
                latencies.append((latency, received[k_rx][3], sample["t"]))
                first_offset = received[k_rx][3]
                first = False
            else:
                drift = received[k_rx][3] - first_offset
                if abs(latency + drift - latencies[-1][0]) > SAME_PHASE_PS:
                    run.error(f"{name}: latency moved by "
                              f"{latency + drift - latencies[-1][0]} ps at n = {sample['n']} "
                              f"beyond the receive-clock drift")
                    break
    if mismatches > 10:
        run.error(f"{name}: {mismatches} transmitted samples differ from the reference")

    # SAME LATENCY AFTER EVERY LOCK
    if latencies:
        base, base_offset, _ = latencies[0]
        for latency, offset, when in latencies[1:]:
            moved = (offset - base_offset) % PERIOD_PS
            same_phase = min(moved, PERIOD_PS - moved) < SAME_PHASE_PS
            if same_phase and abs(latency - base) > SAME_PHASE_PS:
                run.error(f"{name}: latency {latency} ps after the lock at {when} ps, "
                          f"{base} ps at the first lock with the same receive phase")
            elif abs(latency - base) >= PERIOD_PS:
                run.error(f"{name}: latency {latency} ps after the lock at {when} ps differs "
                          f"from {base} ps by a cycle or more")
        run.note(f"{name}: {len(latencies)} locks, latency at each lock (ps) "
                 + " ".join(str(v[0]) for v in latencies)
                 + f", range {min(extremes)} to {max(extremes)} ps")

    # NOTHING BUT ZEROS OUTSIDE THE PROCESSED SAMPLES
    stray = [k for k, (t, value) in enumerate(sent)
             if k not in used_frames and value != 0 and t < stream[-1]["t"]]
    if stray:
        t, value = sent[stray[0]]
        run.error(f"{name}: {len(stray)} transmit frames carry data that no processed sample "
                  f"explains, first {value:08x} at {t} ps")

    # HANDOFF TAGS
    # The solver is fed from sample K on, so entries 0..K-1 after a reset
    # were never written and read with a tag that cannot match.
    early = 0
    for fields in log["G"]:
        if int(fields[1]) < SOLVER_LEAD:
            early += 1
        else:
            run.error(f"{name}: handoff entry for n = {fields[1]} read with tag {fields[2]}")
    if early:
        run.note(f"{name}: {early} reads of entries below n = {SOLVER_LEAD}, never written after a reset")
    counters = log["C"][-1] if log["C"] else None
    if counters is None:
        run.error(f"{name}: no counter record")
    elif counters[3] == 0:
        run.error(f"{name}: no handoff entry was read")

    # SLIPS
    # A stopped receive clock or reference may underflow the buffer before
    # the clock loss is seen, so a slip inside such a window is explained.
    windows = []
    for t, kind, values in events:
        if kind in ("rx_clock_run", "ref_stop") and values in (["0"], ["1"]):
            stopped = (values == ["0"]) == (kind == "rx_clock_run")
            if stopped:
                windows.append([t, None])
            elif windows and windows[-1][1] is None:
                windows[-1][1] = t + SETTLE_PS
    slips = [t for t, kind, _ in events if kind == "slip"]
    explained = [t for t in slips if any(a <= t <= (b or t) for a, b in windows)]
    unexplained = [t for t in slips if t not in explained]
    if path in expect["slip_paths"]:
        if not unexplained:
            run.error(f"{name}: a slip was expected and none was counted")
    elif unexplained:
        run.error(f"{name}: {len(unexplained)} unexpected slips, first at {unexplained[0]} ps")
    if explained:
        run.note(f"{name}: {len(explained)} slips while a clock was stopped")

    # MUTE ON A STOPPED RECEIVE CLOCK
    mute_edges = log["M"]
    for t_stop, kind, values in events:
        if kind != "rx_clock_run" or values != ["0"]:
            continue
        deadline = t_stop + MUTE_SAMPLES * SAMPLE_PS
        level = 0
        for t, value in mute_edges:
            if t > deadline:
                break
            level = value
        if level != 1:
            run.error(f"{name}: mute line not set within {MUTE_SAMPLES} samples of the receive "
                      f"clock stop at {t_stop} ps")
        restart = next((t for t, k, v in events if k == "rx_clock_run" and v == ["1"]
                        and t > t_stop), None)
        late = [value for t, value in sent if deadline < t < (restart or t_stop + SETTLE_PS)]
        if any(late):
            run.error(f"{name}: data transmitted more than {MUTE_SAMPLES} samples after the "
                      f"receive clock stopped")
        if restart is not None and not any(s["t"] > restart and not s["mute"] for s in stream):
            run.error(f"{name}: did not rejoin after the receive clock returned at {restart} ps")

    # ACCESS AT A RESET RELEASE
    for t, kind, values in events:
        if kind == "first_access":
            later = [s for s in stream if s["t"] > t + SETTLE_PS / 4]
            if not later or later[-1]["mu"] != int(values[1]):
                run.error(f"{name}: MU_SHIFT write {values[1]} held to the reset release at {t} ps "
                          f"did not take effect")
            if len(values) > 2 and values[2] == "0":
                run.note(f"{name}: the access at {t} ps reached its decoding edge after the reset "
                          f"had ended, so it is not a first-cycle access")
            else:
                run.note(f"{name}: access decoded {values[0]} clk_ctl cycles after a reset release")

    # UNDISTURBED PATHS
    internal = restarts(events)
    for t, kind, values in events:
        if kind in ("path_reset", "clock_lost") and values == ["1"] and t > expect["lock_ps"]:
            if t not in internal and not any(abs(t - a) < SETTLE_PS for a in expect["actions"].get(path, [])):
                run.error(f"{name}: {kind} at {t} ps with no action on this path")

    if skipped:
        run.note(f"{name}: {skipped} ticks before alignment")
    if cut_frames:
        run.note(f"{name}: {cut_frames} transmit frames cut by a reset")
    run.note(f"{name}: {len(received)} receive-pin samples, {len(stream)} processed, "
             f"{len(sent)} transmit frames, {len(pieces)} segments, {len(slips)} slips")


# CLOSED LOOP
def closed_inputs(run, run_dir, path, log, plant_tap):
    """Wanted samples, feedback taps, external delay and first traced receive sample of one path."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
    from model import closed

    name = f"path {path}"
    summaries = [values for _, kind, values in log["E"] if kind == "feedback"]
    locks = [values for _, kind, values in log["E"] if kind == "feedback_lock"]
    if not summaries:
        run.error(f"{name}: no feedback record, the testbench did not run closed loop")
        return None
    if len(locks) != 1:
        run.error(f"{name}: {len(locks)} feedback locks, the closed loop needs exactly one")
        return None
    for file in (f"stream{path}.hex", f"feedback{path}.hex"):
        if not (run_dir / file).exists():
            run.error(f"{name}: {file} missing")
            return None
    taps = closed.read_taps(run_dir / f"feedback{path}.hex")
    if plant_tap == path:
        taps[0] = (taps[0][0] + 256, taps[0][1])
    wanted = closed.read_samples(run_dir / f"stream{path}.hex")
    return wanted, taps, int(summaries[-1][0]), int(locks[0][0])


def check_feedback(run, path, log):
    """The testbench's own account of the echo timing, and the sample rates at the pins."""
    name = f"path {path}"
    summaries = [values for _, kind, values in log["E"] if kind == "feedback"]
    if not summaries:
        return
    delay, uses, early, margin = summaries[-1]
    if int(uses) == 0:
        run.error(f"{name}: no echo of a transmitted frame reached the receive pins")
    else:
        run.note(f"{name}: {uses} echoes at D = {delay}, {early} needed before their frame had left, "
                 f"least time from the last bit of a frame to the first bit of its echo "
                 f"{float(margin) / 1000:.2f} ns ({float(margin) / PERIOD_PS:.2f} cycles)")
    check_rates(run, path, log, required=True)


def check_rates(run, path, log, required):
    """Sample rates at the pins, from the first transmit frame that carries data."""
    received = [r[0] for r in log["R"]]
    frames = [p[0] for p in log["P"]]
    first = next((k for k, p in enumerate(log["P"]) if p[1] != 0), None)
    rx_rate = rate(received)
    tx_rate = rate(frames[first:]) if first is not None else None
    if rx_rate is None or tx_rate is None:
        if required:
            run.error(f"path {path}: too few samples at the pins for a rate")
    else:
        run.note(f"path {path}: {rx_rate:.6f} MS/s at the receive pins over {len(received)} samples, "
                 f"{tx_rate:.6f} MS/s at the transmit pins over {len(frames) - first} frames")


def read_settings(path, run, taps):
    settings = {p: {"delta": 1 << 16, "taps": taps, "words": [0] * 16} for p in range(4)}
    if not path.exists():
        run.error(f"{path.name}: missing")
        return settings
    words = path.read_text().split()
    if len(words) != 64:
        run.error(f"{path.name}: {len(words)} words, expected 64")
        return settings
    used = path.with_name("settings_used.hex")
    flags = used.read_text().split() if used.exists() else ["1"] * 64
    for p in range(4):
        if flags[p * 16 + 3] == "1":
            settings[p]["delta"] = int(words[p * 16 + 3], 16)
        settings[p]["words"] = [int(words[p * 16 + i], 16) for i in range(16)]
    return settings


# HOST LOG
def check_host(run, log):
    for fields in log["X"]:
        run.error(f"host: {fields[1]} at {fields[0]} ps")
    if not log["H"]:
        run.error("host: no register access")
    for fields in log["Z"]:
        if fields[1] != "0":
            run.error(f"host: testbench counted {fields[1]} errors")


# GUARD PROTECTION
def guard_checks(case_file, path):
    """The guard checks of a case for one path, a path key before the common one."""
    from run_case import GUARD_CHECKS, read_case
    case = read_case(case_file)
    found = {}
    for name in GUARD_CHECKS + ("isolation_tolerance_db",):
        text = case.get(f"path{path}.{name}", case.get(name))
        if text is not None:
            found[name] = float(text)
    return found


def at_rail(word):
    return any(part in (0x7FFF, 0x8000) for part in (word >> 16, word & 0xFFFF))


def check_isolation(run, name, block, start, last, log, wanted):
    """ISOLATION and the isolation cut, read by the host at the end of the run."""
    status = last.get(block + 0x10)
    if "expect_isolation_db" in wanted:
        goal, tolerance = wanted["expect_isolation_db"], wanted.get("isolation_tolerance_db", 1.0)
        word = last.get(block + 0x14)
        if word is None:
            run.error(f"{name}: ISOLATION not read at the end")
        elif not word & 0x10000:
            run.error(f"{name}: ISOLATION {word:08x} not valid at the end")
        else:
            db = signed16(word & 0xFFFF) / LP_PER_DB
            run.note(f"{name}: ISOLATION {db:.2f} dB at the end")
            if abs(db - goal) > tolerance:
                run.error(f"{name}: ISOLATION {db:.2f} dB, expected {goal} dB within {tolerance} dB")

    if wanted.get("expect_isolation_cut"):
        gain = last.get(block + 0x13)
        alarm = log["A"][-1][1] if log["A"] else 0
        if gain is None or status is None:
            run.error(f"{name}: GAIN_NOW or STATUS not read at the end")
            return
        run.note(f"{name}: GAIN_NOW {gain & 0xFFFF}, STATUS {status:08x}, alarm line {alarm} at the end")
        if (gain & 0xFFFF) >= start:
            run.error(f"{name}: GAIN_NOW {gain & 0xFFFF} at the end, no cut below GAIN_START {start}")
        if not status & 0x100:
            run.error(f"{name}: STATUS {status:08x}, the isolation cause is not set")
        if not status & 0x2 or not alarm:
            run.error(f"{name}: STATUS {status:08x} and alarm line {alarm}, the alarm is not raised")


def check_freeze_cut(run, name, stream, log, u, start, bulk, loop, lags):
    """A cut decided in FREEZE and by the first sample of the second pass.

    FREEZE sends u to u + 2 (D_b + TAPS) + 31, so a cut that FREEZE decides
    reaches a sample in that span. The second pass starts at u + 2T, and a
    loop delay T below 14 leaves the cut until u + T + 14 instead. The mute
    line falls with u, and the alarm or mute line rises with the cut."""
    last_freeze = 2 * (bulk + lags) + HOLD_EXTRA - 1
    if loop < 14:
        bound, rule = loop + 14, f"T + 14 for T = {loop}"
    else:
        bound, rule = 2 * loop, f"2T for T = {loop}"
    if bound > last_freeze:
        bound, rule = last_freeze, "the end of FREEZE"
    bounds = (f"the cut is due by u + {bound} ({rule}), "
              f"FREEZE sends u to u + {last_freeze} and the second pass starts at u + {2 * loop}")
    cut = next((s for s in stream if s["n"] > u and (s["mute"] or s["gain"] < start)), None)
    if cut is None:
        run.error(f"{name}: no cut from u = {u} to n = {stream[-1]['n']}, {bounds}")
    else:
        offset = cut["n"] - u
        how = "mute" if cut["mute"] else f"gain {cut['gain']}"
        if offset > bound:
            run.error(f"{name}: first cut ({how}) at u + {offset}, {bounds}")
        else:
            run.note(f"{name}: u = {u}, first cut ({how}) at u + {offset}, {bounds}")

    falls = [t for t, level in log["M"] if level == 0]
    if not falls:
        run.error(f"{name}: the mute line never fell")
        return
    rises = sorted(t for t, level in log["A"] + log["M"] if level == 1 and t > falls[0])
    if not rises:
        run.error(f"{name}: no alarm or mute edge after the mute line fell at {falls[0]} ps")
        return
    spent = (rises[0] - falls[0]) / SAMPLE_PS
    if spent > last_freeze + 0.5:
        run.error(f"{name}: first alarm or mute edge {spent:.1f} samples after the mute line fell, "
                  f"FREEZE lasts {last_freeze + 1}")
    else:
        run.note(f"{name}: first alarm or mute edge {spent:.1f} samples after the mute line fell")


def check_no_freeze_cut(run, name, stream, log, u, start, bulk, lags):
    """No cut, mute or alarm from u to the end of FREEZE, for a start below the isolation.

    FREEZE sends u to u + 2 (D_b + TAPS) + 31. The alarm line must be low
    when the mute line falls with u and stay low until the last sample of
    FREEZE has left the pins."""
    last_freeze = 2 * (bulk + lags) + HOLD_EXTRA - 1
    bounds = f"FREEZE sends u = {u} to u + {last_freeze}"
    span = [s for s in stream if u <= s["n"] <= u + last_freeze]
    if not span or span[-1]["n"] < u + last_freeze:
        run.error(f"{name}: the run ends at n = {stream[-1]['n']}, before FREEZE ends, {bounds}")
        return
    muted = next((s for s in span if s["mute"]), None)
    if muted is not None:
        run.error(f"{name}: muted at u + {muted['n'] - u}, {bounds}")
    lowest = min(s["gain"] for s in span)
    cut = next((s for s in span if s["gain"] < start), None)
    if cut is not None:
        run.error(f"{name}: gain {cut['gain']} at u + {cut['n'] - u}, below GAIN_START {start}, "
                  f"lowest {lowest}, {bounds}")
    elif muted is None:
        run.note(f"{name}: {bounds}, lowest gain {lowest} against GAIN_START {start}, never muted")

    falls = [t for t, level in log["M"] if level == 0]
    if not falls:
        run.error(f"{name}: the mute line never fell")
        return
    end = falls[0] + (last_freeze + 1) * SAMPLE_PS
    high = [t for t, level in log["A"] if level == 1 and t > falls[0]]
    before = [level for t, level in log["A"] if t <= falls[0]]
    if before and before[-1]:
        run.error(f"{name}: the alarm line is high when the mute line falls at {falls[0]} ps")
    elif high and high[0] <= end:
        run.error(f"{name}: the alarm line rises {(high[0] - falls[0]) / SAMPLE_PS:.1f} samples after "
                  f"the mute line fell, FREEZE lasts {last_freeze + 1}")
    elif high:
        run.note(f"{name}: the alarm line stays low through FREEZE and rises "
                 f"{(high[0] - falls[0]) / SAMPLE_PS:.1f} samples after the mute line fell")
    else:
        run.note(f"{name}: the alarm line stays low from the mute line's fall to the end of the run")


def check_guard(run, path, log, words, last, run_dir, wanted, lags):
    """The guard checks that the case asks for, on one path.

    u is the first unmuted sample after the path reset and T the loop delay
    of the earliest feedback tap, so the second pass of the leak starts at
    u + 2T."""
    name = f"path {path}"
    stream, sent = trimmed(log)
    start = words[0x05] & 0xFFFF
    bulk = min(max(words[0x01] & 0x1FF, 9), 480)
    check_isolation(run, name, 0x100 * (path + 1), start, last, log, wanted)
    if not any(key in wanted for key in ("expect_freeze_cut", "expect_no_freeze_cut", "expect_no_rail")):
        return
    first = next((s for s in stream if s["ready"] and not s["mute"]), None)
    if first is None:
        run.error(f"{name}: the path never sent an unmuted sample")
        return
    u = first["n"]

    if wanted.get("expect_freeze_cut"):
        sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
        from model import closed
        delays = [values for _, kind, values in log["E"] if kind == "feedback"]
        taps = closed.read_taps(run_dir / f"feedback{path}.hex")
        lead = next((k for k, tap in enumerate(taps) if tap != (0, 0)), None)
        if not delays or lead is None:
            run.error(f"{name}: no feedback delay or tap, the loop delay is unknown")
        else:
            check_freeze_cut(run, name, stream, log, u, start, bulk, int(delays[-1][0]) + lead, lags)

    if wanted.get("expect_no_freeze_cut"):
        check_no_freeze_cut(run, name, stream, log, u, start, bulk, lags)

    if wanted.get("expect_no_rail"):
        railed = [t for t, word in sent if at_rail(word)]
        samples = [s["n"] for s in stream if at_rail(s["tx"])]
        if railed:
            where = f", the first for n = u + {samples[0] - u}" if samples else ""
            run.error(f"{name}: {len(railed)} transmit frames at a rail{where}")
        else:
            run.note(f"{name}: none of {len(sent)} transmit frames at a rail")


def last_reads(host):
    last = {}
    for t, kind, address, value, status in host["H"]:
        if kind == "read":
            last[address] = value
    return last


def check_status(run, host, logs, expect):
    """The STATUS and SLIP_COUNT words read at the end of the run."""
    last = last_reads(host)
    for path, log in logs.items():
        block = 0x100 * (path + 1)
        if block + 0x10 not in last or block + 0x11 not in last:
            run.error(f"path {path}: STATUS or SLIP_COUNT not read at the end")
            continue
        if last[block + 0x10] & 0x40:
            run.error(f"path {path}: STATUS tag error bit set")
        internal = restarts(log["E"])
        reset, asserted = 0, None
        for t, kind, values in log["E"]:
            if kind == "path_reset" and values == ["1"]:
                asserted = t
            elif kind == "path_reset" and values == ["0"] and asserted not in internal:
                reset = t
        slips = sum(1 for t, kind, _ in log["E"] if kind == "slip" and t > reset)
        if last[block + 0x11] != slips:
            run.error(f"path {path}: SLIP_COUNT reads {last[block + 0x11]}, {slips} slips logged "
                      f"since the last path reset other than a restart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--reference", choices=sorted(REFERENCES) + ["closed"], default="model")
    parser.add_argument("--guard", choices=("model", "logged"), default="model",
                        help="closed loop: judge the guard's controls against its model or not")
    parser.add_argument("--plant-tap", type=int, metavar="PATH",
                        help="add 2**-7 to the first feedback tap of PATH in the model only")
    parser.add_argument("--plant-schedule", action="store_true",
                        help="serve the schedule model's k_mu one sample early")
    parser.add_argument("--samples", type=int, required=True)
    parser.add_argument("--slip-paths", default="")
    parser.add_argument("--paths", default="0,1,2,3")
    parser.add_argument("--taps", type=int, default=24)
    parser.add_argument("--case", type=Path, help="case file whose guard checks apply")
    arguments = parser.parse_args()

    run = Run()
    host = parse(arguments.run_dir / "host.log", run, set("NHXZ"))
    check_host(run, host)

    settings = read_settings(arguments.run_dir / "settings.hex", run, arguments.taps)
    if arguments.plant_schedule:
        for path in settings:
            settings[path]["schedule_lead"] = 1
    logs = {}
    for path in [int(v) for v in arguments.paths.split(",")]:
        logs[path] = parse(arguments.run_dir / f"path{path}.log", run, set("RPSEMAGXCZK"))
        mute_edges = logs[path]["M"]
        for t, what in logs[path]["X"]:
            t = int(t)
            level = 0
            for edge, value in mute_edges:
                if edge > t:
                    break
                level = value
            if what.startswith("frame_") and level == 1:
                run.note(f"path {path}: transmit frame {what} at {t} ps while muted")
            else:
                run.error(f"path {path}: testbench error {what} at {t} ps")

    actions = {p: [] for p in range(4)}
    for path, log in logs.items():
        for t, kind, values in log["E"]:
            if kind in ("host_reset", "ref_stop", "run_write", "rx_clock_run", "bulk_write",
                        "frame_error", "stall"):
                actions[path].append(t)
    lock_ps = max((min((t for t, k, v in log["E"] if k == "rx_ready" and v == ["1"]),
                       default=0) for log in logs.values()), default=0)
    expect = {"samples": arguments.samples, "actions": actions, "lock_ps": lock_ps,
              "slip_paths": {int(v) for v in arguments.slip_paths.split(",") if v}}
    jobs = {}
    with ProcessPoolExecutor(max_workers=4) as pool:
        for path, log in logs.items():
            stream, _ = trimmed(log)
            if not stream:
                continue
            if arguments.reference == "closed":
                loop = closed_inputs(run, arguments.run_dir, path, log, arguments.plant_tap)
                if loop is not None:
                    jobs[path] = pool.submit(closed_reference, stream, settings[path], *loop,
                                             arguments.guard)
            else:
                writes = [t for t, kind, _ in log["E"] if kind == "first_access"]
                if writes:
                    settings[path]["mu_write"] = min(writes)
                jobs[path] = pool.submit(REFERENCES[arguments.reference], stream,
                                         reset_positions(stream, log["E"]), settings[path])
        for path, log in logs.items():
            expected, indices, residuals, errors, notes = [], None, None, [], []
            if path in jobs:
                result = jobs[path].result()
                expected, indices, residuals = result[:3]
                if len(result) > 3:
                    errors, notes = result[3:]
            for text in errors:
                run.error(f"path {path}: {text}")
            for text in notes:
                run.note(f"path {path}: {text}")
            check_path(run, path, log, expected, indices, expect)
            if arguments.reference == "closed":
                check_feedback(run, path, log)
            else:
                check_rates(run, path, log, required=False)
            if log["K"]:
                check_capture(run, f"path {path}", trimmed(log)[0], log["K"], residuals)
            if arguments.case:
                check_guard(run, path, log, settings[path]["words"], last_reads(host),
                            arguments.run_dir, guard_checks(arguments.case, path), settings[path]["taps"])

    check_status(run, host, logs, expect)
    total = run.summary()
    for line in run.notes:
        print(line)
    for line in run.errors:
        print("FAIL", line)
    print(f"postcheck {arguments.run_dir.resolve().name}: {'FAIL' if total else 'PASS'} "
          f"({total} errors)")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
