import hashlib
import os
import re
import subprocess
import sys

import pytest

from conftest import ROOT

CASES = os.path.join(ROOT, "tests", "cases", "flow")

# BUILD CONTENTS
# Every log line below matches exactly one of its job's patterns, so a
# test can drop one line to remove one figure.
LOGS = {
    "synth": [],
    "reports": [],
    "pack": [],
    "release-image": ["pass 24 boot cases", "caught the model without its CRC check"],
    "coverage": ["line coverage 93.4% (2211 of 2367 lines)"],
    "sim-x": ["sim-x: no unknown control output after reset"],
    "sim-full": ["dl0: 15.36 MS/s at the receive pins", "simulation 812.3 s wall"],
    "sim-closed-full": ["dl0: 15.36 MS/s at the receive pins", "dl0: model ERLE 34.2 dB at 20 ms",
                        "simulation 1204.7 s wall"],
    "sim-gate-flat": ["== smoke on the flat netlist", "compare_pins: 4096 records equal"],
    "sim-gate-flat-planted": ["pin record 17 of tx0 differs"],
    "model-release": ["24 taps, ERLE 33.1 dB at 20 ms"],
    "lint": [],
}
UTILIZATION = "TRELLIS_SLICE 21874 of 41820\nMULT18X18D 124 of 156\nDP16KD 149 of 208\n"
BITSTREAM = bytes(range(256)) * 20
COMMIT = "3f1c2a9e0b7d4c6f8a1e2b3c4d5e6f708192a3b4"


def write_job(build, name, status=0, seconds=60, log=""):
    full = build / "full"
    (full / f"{name}.status").write_text(f"{status}\n")
    (full / f"{name}.seconds").write_text(f"{seconds}\n")
    (full / f"{name}.log").write_text(log)


def add_job(build, name, **job):
    write_job(build, name, **job)
    with open(build / "full" / "jobs.txt", "a") as handle:
        handle.write(name + "\n")


def drop_line(build, name, line):
    path = build / "full" / f"{name}.log"
    lines = path.read_text().splitlines()
    lines.remove(line)
    path.write_text("".join(text + "\n" for text in lines))


@pytest.fixture
def build(tmp_path):
    folder = tmp_path / "build"
    (folder / "full").mkdir(parents=True)
    (folder / "flow" / "synth").mkdir(parents=True)
    (folder / "flow" / "synth" / "utilization.txt").write_text(UTILIZATION)
    (folder / "flow" / "seeds.txt").write_text("seed 1 committed\nseed 2\nseed 3\nseed 4\n")
    (folder / "flow" / "repeater_top.bit").write_bytes(BITSTREAM)
    (folder / "full" / "commit.txt").write_text(COMMIT + "\n")

    for index, (name, lines) in enumerate(LOGS.items()):
        add_job(folder, name, seconds=100 + index, log="".join(line + "\n" for line in lines))
    with open(os.path.join(CASES, "full_ooc.log")) as handle:
        add_job(folder, "canceller-ooc", seconds=900, log=handle.read())
    return folder


JOBS = len(LOGS) + 1


def judge(build, known=""):
    known_path = build.parent / "known.txt"
    known_path.write_text(known)
    output = build.parent / "summary.txt"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "full.py"), "--build", str(build),
                             "--known", str(known_path), "--output", str(output)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=120)
    text = output.read_text() if output.exists() else ""
    return result, text


def row(text, name):
    rows = [line for line in text.splitlines() if line.split()[:1] == [name]]
    assert len(rows) == 1, text
    return rows[0]


def verdict(text, name):
    return row(text, name).split(None, 3)[3].lower()


def counts(text):
    lines = text.splitlines()
    assert lines, "no summary written"
    match = re.fullmatch(r"(\d+) passed, (\d+) known misses, (\d+) failed", lines[-1])
    assert match, text
    return tuple(int(number) for number in match.groups())


def notes(text, name):
    return [line for line in text.splitlines() if line.startswith("NOTE") and name in line]


def assert_failed(result, text, name, failures=1):
    assert result.returncode == 1, result.stderr
    assert verdict(text, name).startswith("fail"), text
    assert counts(text)[2] == failures


def assert_not_run(result, text, name):
    assert_failed(result, text, name)
    assert "not run" in verdict(text, name)
    assert counts(text) == (JOBS - 1, 0, 1)


# PASSING RUNS

def test_complete_set_passes(build):
    result, text = judge(build)
    assert result.returncode == 0, result.stderr
    assert counts(text) == (JOBS, 0, 0)

    for index, name in enumerate(LOGS):
        assert row(text, name).split()[1:3] == ["0", str(100 + index)]
        assert verdict(text, name).startswith("pass")
    assert row(text, "canceller-ooc").split()[1:3] == ["0", "900"]
    assert verdict(text, "canceller-ooc").startswith("pass")
    assert not [line for line in text.splitlines() if line.startswith("NOTE")]


def test_utilization_is_copied(build):
    result, text = judge(build)
    assert result.returncode == 0, result.stderr
    for line in UTILIZATION.splitlines():
        assert line in text.splitlines()


def test_bitstream_size_and_hash(build):
    result, text = judge(build)
    assert result.returncode == 0, result.stderr
    digest = hashlib.sha256(BITSTREAM).hexdigest()
    lines = [line for line in text.splitlines() if digest in line]
    assert len(lines) == 1, text
    assert re.search(r"\b5,?120 bytes", lines[0]), lines[0]


def test_last_fmax_of_each_clock(build):
    result, text = judge(build)
    assert result.returncode == 0, result.stderr
    lines = text.splitlines()
    assert [line for line in lines if "clk_canceller" in line and "124.61 MHz" in line]
    assert [line for line in lines if "clk_solver" in line and "93.05 MHz" in line]

    # placement figures
    assert "138.52" not in text
    assert "101.37" not in text


# KNOWN MISSES

def test_known_miss_does_not_fail(build):
    log = "".join(line + "\n" for line in LOGS["sim-closed-full"])
    write_job(build, "sim-closed-full", status=1, seconds=1310, log=log)
    result, text = judge(build, "sim-closed-full ERLE 27.9 dB at 20 ms on the steep profile\n")
    assert result.returncode == 0, result.stderr
    assert row(text, "sim-closed-full").split()[1:3] == ["1", "1310"]
    assert verdict(text, "sim-closed-full").startswith("known miss")
    assert counts(text) == (JOBS - 1, 1, 0)


def test_failing_fmax_of_known_miss_is_reported(build):
    log = ("Info: Max frequency for clock '$glbnet$clk_solver': 97.80 MHz (PASS at 92.16 MHz)\n"
           "Info: Routing..\n"
           "ERROR: Max frequency for clock '$glbnet$clk_solver': 88.40 MHz (FAIL at 92.16 MHz)\n")
    add_job(build, "solver-ooc", status=1, seconds=700, log=log)
    result, text = judge(build, "solver-ooc recursion loop misses 92.16 MHz by 4 percent\n")
    assert result.returncode == 0, result.stderr
    assert verdict(text, "solver-ooc").startswith("known miss")
    assert counts(text) == (JOBS, 1, 0)
    assert [line for line in text.splitlines() if "clk_solver" in line and "88.40 MHz" in line]
    assert "97.80" not in text


def test_listed_job_that_passes_is_noted(build):
    result, text = judge(build, "sim-full rate below 15.36 MS/s on the first build\n")
    assert result.returncode == 0, result.stderr
    assert verdict(text, "sim-full").startswith("pass")
    assert len(notes(text, "sim-full")) == 1
    assert counts(text) == (JOBS, 0, 0)


def test_comments_and_blank_lines_list_nothing(build):
    write_job(build, "sim-x", status=1)
    write_job(build, "sim-full", status=1, log="".join(line + "\n" for line in LOGS["sim-full"]))
    known = "# sim-x four-state run not yet clean\n#\n\n   \nsim-full rate below 15.36 MS/s\n"
    result, text = judge(build, known)
    assert_failed(result, text, "sim-x")
    assert verdict(text, "sim-full").startswith("known miss")
    assert counts(text) == (JOBS - 2, 1, 1)


@pytest.mark.parametrize("known", ["sim-full\n", "sim-full   \n", "# misses\n\nsim-full\n"])
def test_known_miss_without_reason_is_an_error(build, known):
    result, text = judge(build, known)
    assert result.returncode != 0
    assert "sim-full" in result.stderr + text
    if text:
        assert counts(text)[2] > 0


# FAILURES

def test_unlisted_failure_fails(build):
    write_job(build, "coverage", status=2, seconds=420, log="line coverage 93.4% (2211 of 2367 lines)\n")
    result, text = judge(build, "sim-full rate below 15.36 MS/s\n")
    assert_failed(result, text, "coverage")
    assert row(text, "coverage").split()[1:3] == ["2", "420"]
    assert counts(text) == (JOBS - 1, 0, 1)


@pytest.mark.parametrize("suffix", ["status", "seconds"])
def test_missing_file_is_not_run(build, suffix):
    os.remove(build / "full" / f"sim-x.{suffix}")
    result, text = judge(build)
    assert_not_run(result, text, "sim-x")


@pytest.mark.parametrize("suffix, content", [("status", ""), ("status", "ok\n"), ("status", "1.5\n"),
                                             ("status", "0 0\n"), ("seconds", "12 s\n")])
def test_non_integer_is_not_run(build, suffix, content):
    (build / "full" / f"sim-x.{suffix}").write_text(content)
    result, text = judge(build)
    assert_not_run(result, text, "sim-x")


def test_listed_job_not_run_fails(build):
    os.remove(build / "full" / "sim-x.status")
    result, text = judge(build, "sim-x four-state run not yet clean\n")
    assert_not_run(result, text, "sim-x")


@pytest.mark.parametrize("name, path", [("synth", "flow/synth/utilization.txt"), ("reports", "flow/seeds.txt"),
                                        ("pack", "flow/repeater_top.bit"), ("sim-full", "full/sim-full.log")])
def test_missing_figure_file_fails(build, name, path):
    os.remove(build / path)
    result, text = judge(build)
    assert_failed(result, text, name)
    assert row(text, name).split()[1] == "0"
    assert counts(text) == (JOBS - 1, 0, 1)


def test_empty_bitstream_fails(build):
    (build / "flow" / "repeater_top.bit").write_bytes(b"")
    result, text = judge(build)
    assert_failed(result, text, "pack")
    assert counts(text) == (JOBS - 1, 0, 1)


@pytest.mark.parametrize("name, line", [(name, line) for name, lines in LOGS.items() for line in lines])
def test_log_without_pattern_fails(build, name, line):
    drop_line(build, name, line)
    result, text = judge(build)
    assert_failed(result, text, name)
    assert counts(text) == (JOBS - 1, 0, 1)


@pytest.mark.parametrize("name, line", [("coverage", "total line coverage 93.4%"),
                                        ("sim-x", "  sim-x: no unknown control output after reset"),
                                        ("model-release", "model: 24 taps, ERLE 33.1 dB at 20 ms")])
def test_pattern_is_anchored_at_line_start(build, name, line):
    write_job(build, name, log=line + "\n")
    result, text = judge(build)
    assert_failed(result, text, name)


@pytest.mark.parametrize("name", ["canceller-ooc", "guard-ooc", "solver-ooc-seed3"])
def test_ooc_job_without_fmax_fails(build, name):
    log = "Info: Routing..\nInfo: Router2 time 212.40s\n"
    if name == "canceller-ooc":
        write_job(build, name, log=log)
    else:
        add_job(build, name, log=log)
    result, text = judge(build)
    assert_failed(result, text, name)


@pytest.mark.parametrize("name, known, change", [
    ("sim-closed-full", "sim-closed-full ERLE 27.9 dB at 20 ms\n", "drop"),
    ("pack", "pack bitstream not yet packed\n", "remove"),
])
def test_known_miss_without_figures_fails(build, name, known, change):
    if change == "drop":
        drop_line(build, name, "dl0: model ERLE 34.2 dB at 20 ms")
    else:
        os.remove(build / "flow" / "repeater_top.bit")
    (build / "full" / f"{name}.status").write_text("1\n")
    result, text = judge(build, known)
    assert_failed(result, text, name)
    assert counts(text) == (JOBS - 1, 0, 1)


def test_listed_job_with_missing_figures_is_not_noted_as_passed(build):
    os.remove(build / "flow" / "synth" / "utilization.txt")
    result, text = judge(build, "synth utilization report not yet written\n")
    assert_failed(result, text, "synth")
    assert not [line for line in notes(text, "synth") if "passed" in line], text
