import pytest

from model.hexfmt import hex_complex
from model.replay import read_control, read_events, read_samples, replay
from model.vectors import write_canceller


def test_replay_matches_the_vector_run(tmp_path):
    main, _ = write_canceller(str(tmp_path), 24, 4, 900, 64)
    rows = [line.split() for line in open(main)]
    rx = tmp_path / "rx.hex"
    rx.write_text("".join(row[1] + "\n" for row in rows))
    control = tmp_path / "control.hex"
    control.write_text("".join("%s %s %s %s\n" % (row[3], row[4], row[5], row[8]) for row in rows))
    events = tmp_path / "events.txt"
    events.write_text("0 bulk_delay 12\n0 mu_shift 2\n0 delta 65536\n0 reset\n"
                      "450 bulk_delay 3\n675 mu_shift 4\n")
    outputs = replay(read_samples(str(rx)), read_events(str(events)), 24, read_control(str(control)))
    assert [hex_complex(o.tx, 16) for _, o in outputs] == [row[9] for row in rows]


def test_replay_rejects_a_bad_event(tmp_path):
    events = tmp_path / "events.txt"
    events.write_text("0 gain 256\n10 bulkdelay 20\n")
    with pytest.raises(SystemExit, match="events.txt:2"):
        read_events(str(events))


def test_replay_rejects_a_bad_sample(tmp_path):
    rx = tmp_path / "rx.hex"
    rx.write_text("0001ffff\nzz\n")
    with pytest.raises(SystemExit, match="rx.hex:2"):
        read_samples(str(rx))
