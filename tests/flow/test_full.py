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


def judge(build, known="", run=None):
    known_path = build.parent / "known.txt"
    known_path.write_text(known)
    output = build.parent / "summary.txt"
    output.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "full.py"), "--build", str(build),
                             "--known", str(known_path), "--output", str(output)]
                            + (["--run", run] if run else []),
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


# FIELD IMAGE
# The field run keeps its jobs in full-field and its figures in flow/field.
FIELD_LOGS = {
    "lint": [],
    "field-synth": [],
    "field-pnr": [],
    "field-pack": [],
    "golden": [],
    "field-image": ["pass 17 boot cases", "caught the model without its CRC check"],
    "model-field": ["26 taps, start: settling worst 9.10 ms, median 4.00 ms, floor worst 30.2 dB",
                    "26 taps, up: settling worst 6.20 ms, median 3.10 ms, floor worst 31.0 dB",
                    "26 taps, down: settling worst 5.90 ms, median 2.80 ms, floor worst 30.8 dB",
                    "26 taps, restart: settling worst 8.40 ms, median 3.90 ms, floor worst 31.5 dB"],
    "coverage": ["line coverage 97.9% (2760 of 2818 lines)"],
    "sim-x": ["sim-x: no unknown control output after reset"],
    "sim-full": ["dl0: 15.36 MS/s at the receive pins", "simulation 840.1 s wall"],
    "sim-closed-full": ["dl0: 15.36 MS/s at the receive pins", "dl0: model ERLE 33.0 dB at 20 ms",
                        "simulation 1250.0 s wall"],
    "sim-closed-wander": [],
    "sim-gate-flat": ["== traffic", "compare_pins: 4096 records equal"],
    "sim-gate-flat-planted": ["pin record 17 of tx0 differs"],
}
FIELD_OOC = ["canceller-ooc-field-1", "guard-ooc-1", "solver-ooc-field-1"]
FIELD_UTILIZATION = "TRELLIS_COMB 78588 of 83640\nMULT18X18D 156 of 156\n"
FIELD_BITSTREAM = bytes(range(255, -1, -1)) * 24


@pytest.fixture
def field(tmp_path):
    folder = tmp_path / "build"
    full = folder / "full-field"
    (full).mkdir(parents=True)
    (folder / "flow" / "field" / "synth").mkdir(parents=True)
    (folder / "flow" / "field" / "synth" / "utilization.txt").write_text(FIELD_UTILIZATION)
    (folder / "flow" / "field" / "seeds.txt").write_text("pnr-5 PASS\npnr-4 PASS\npnr-7 FAIL\npnr-8 PASS\n")
    (folder / "flow" / "field" / "repeater_top_field.bit").write_bytes(FIELD_BITSTREAM)
    (full / "commit.txt").write_text(COMMIT + "\n")
    (full / "jobs.txt").write_text("")
    for name, lines in FIELD_LOGS.items():
        add_field_job(folder, name, log="".join(line + "\n" for line in lines))
    with open(os.path.join(CASES, "full_ooc.log")) as handle:
        ooc = handle.read()
    for name in FIELD_OOC:
        add_field_job(folder, name, log=ooc)
    return folder


FIELD_JOBS = len(FIELD_LOGS) + len(FIELD_OOC)


def add_field_job(build, name, status=0, log=""):
    full = build / "full-field"
    (full / f"{name}.status").write_text(f"{status}\n")
    (full / f"{name}.seconds").write_text("300\n")
    (full / f"{name}.log").write_text(log)
    with open(full / "jobs.txt", "a") as handle:
        handle.write(name + "\n")


def drop_field_line(build, name, line):
    path = build / "full-field" / f"{name}.log"
    lines = path.read_text().splitlines()
    lines.remove(line)
    path.write_text("".join(text + "\n" for text in lines))


def test_field_set_passes(field):
    result, text = judge(field, run="full-field")
    assert result.returncode == 0, result.stderr
    assert counts(text) == (FIELD_JOBS, 0, 0)
    for line in FIELD_UTILIZATION.splitlines():
        assert line in text.splitlines()
    assert "pnr-7 FAIL" in text.splitlines()
    digest = hashlib.sha256(FIELD_BITSTREAM).hexdigest()
    assert [line for line in text.splitlines() if digest in line and "repeater_top_field.bit" in line], text
    assert [line for line in text.splitlines() if "124.61 MHz" in line]


def test_field_run_is_not_read_from_the_release_folder(field):
    result, text = judge(field)
    assert result.returncode != 0
    assert not text


@pytest.mark.parametrize("name, path", [("field-synth", "flow/field/synth/utilization.txt"),
                                        ("field-pnr", "flow/field/seeds.txt"),
                                        ("field-pack", "flow/field/repeater_top_field.bit")])
def test_field_figure_file_missing_fails(field, name, path):
    os.remove(field / path)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, name)
    assert counts(text) == (FIELD_JOBS - 1, 0, 1)


def test_release_bitstream_is_not_the_field_bitstream(field):
    os.remove(field / "flow" / "field" / "repeater_top_field.bit")
    (field / "flow" / "repeater_top.bit").write_bytes(BITSTREAM)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, "field-pack")


@pytest.mark.parametrize("line", FIELD_LOGS["field-image"])
def test_field_image_without_pattern_fails(field, line):
    drop_field_line(field, "field-image", line)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, "field-image")


def test_field_campaign_without_segments_fails(field):
    log = "".join(line + "\n" for line in FIELD_LOGS["model-field"] if "restart" in line)
    (field / "full-field" / "model-field.log").write_text(log)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, "model-field")


def test_field_campaign_at_24_taps_fails(field):
    log = "".join(line.replace("26 taps", "24 taps") + "\n" for line in FIELD_LOGS["model-field"])
    (field / "full-field" / "model-field.log").write_text(log)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, "model-field")


def test_field_campaign_without_restart_fails(field):
    log = "".join(line + "\n" for line in FIELD_LOGS["model-field"] if "restart" not in line)
    (field / "full-field" / "model-field.log").write_text(log)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, "model-field")


def test_missing_golden_target_fails(field):
    log = ("make: *** No rule to make target 'golden'.  Stop.\n"
           "FAIL golden: there is no make target golden on this commit\n")
    (field / "full-field" / "golden.status").write_text("2\n")
    (field / "full-field" / "golden.log").write_text(log)
    result, text = judge(field, run="full-field")
    assert_failed(result, text, "golden")


@pytest.mark.parametrize("name", FIELD_OOC)
def test_field_ooc_job_without_fmax_fails(field, name):
    (field / "full-field" / f"{name}.log").write_text("Info: Routing..\n")
    result, text = judge(field, run="full-field")
    assert_failed(result, text, name)


# JOB LISTS OF FLOW/FULL.SH

def job_list(image):
    result = subprocess.run(["bash", os.path.join(ROOT, "flow", "full.sh"), image, "--list"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.split()


def test_field_list_holds_the_sign_off():
    jobs = job_list("field")
    wanted = (["lint", "field-synth", "field-pnr", "field-pack", "golden", "field-image", "model-field",
               "sim-full", "sim-closed-full", "sim-closed-wander", "sim-gate-flat", "sim-gate-flat-planted",
               "coverage", "sim-x"]
              + [f"canceller-ooc-field-{seed}" for seed in range(1, 5)]
              + [f"guard-ooc-{seed}" for seed in range(1, 4)]
              + [f"solver-ooc-field-{seed}" for seed in range(1, 5)])
    assert sorted(jobs) == sorted(wanted)
    assert jobs[-1] == "field-image"


def test_release_list_is_unchanged():
    jobs = job_list("release")
    assert jobs[:5] == ["lint", "synth", "reports", "pack", "release-image"]
    assert not [job for job in jobs if "field" in job or job == "golden"]


def test_unknown_image_is_refused():
    result = subprocess.run(["bash", os.path.join(ROOT, "flow", "full.sh"), "fields", "--list"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "unknown image" in result.stderr


@pytest.mark.parametrize("image, path", [("release", "known_misses_full.txt"),
                                         ("field", "known_misses_field.txt")])
def test_known_misses_name_jobs_of_their_run(image, path):
    from full import read_known
    known = read_known(os.path.join(ROOT, "tests", path))
    assert not set(known) - set(job_list(image))


# FLOW/FULL.SH WITH A STAND-IN MAKE
# The stand-in records each call and fails the golden rebuild as make does
# for a missing target, so the order of the field jobs and the clean start
# can be checked in seconds.
STAND_IN_MAKE = """#!/usr/bin/env bash
echo "$*" >> "$CALLS"
case "$1" in
full-seed-folders) ;;
golden) echo "make: *** No rule to make target 'golden'.  Stop." >&2; exit 2 ;;
esac
exit 0
"""


@pytest.fixture
def stand_in(tmp_path):
    tools = tmp_path / "tools"
    tools.mkdir()
    make = tools / "make"
    make.write_text(STAND_IN_MAKE)
    make.chmod(0o755)
    build = tmp_path / "build"
    (build / "flow" / "old").mkdir(parents=True)
    (build / "full").mkdir()
    (build / "full" / "summary.txt").write_text("release summary\n")
    env = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}", BUILD=str(build),
               CALLS=str(tmp_path / "calls.txt"))
    result = subprocess.run(["bash", os.path.join(ROOT, "flow", "full.sh"), "field"], env=env,
                            capture_output=True, text=True, timeout=120)
    calls = (tmp_path / "calls.txt").read_text().splitlines()
    return build, result, calls


def test_field_run_keeps_only_the_release_summary(stand_in):
    build, result, calls = stand_in
    assert not (build / "flow" / "old").exists()
    assert (build / "full" / "summary.txt").read_text() == "release summary\n"


def test_field_run_lists_and_runs_every_job(stand_in):
    build, result, calls = stand_in
    jobs = (build / "full-field" / "jobs.txt").read_text().split()
    assert jobs == job_list("field")
    for name in jobs:
        assert (build / "full-field" / f"{name}.status").exists(), name
    assert calls[-1] == "field-image"
    assert "TAPS=26 IMAGE=1" in " ".join(call for call in calls if call.startswith("sim-closed-full"))
    assert calls.index("field-pnr") < calls.index("field-pack")


def test_field_run_names_a_missing_target(stand_in):
    build, result, calls = stand_in
    assert (build / "full-field" / "golden.status").read_text().strip() == "2"
    log = (build / "full-field" / "golden.log").read_text()
    assert "FAIL golden: there is no make target golden on this commit" in log


def test_field_run_with_missing_figures_fails(stand_in):
    build, result, calls = stand_in
    assert result.returncode == 1
    summary = (build / "full-field" / "summary.txt").read_text()
    assert verdict(summary, "golden").startswith("fail")
    assert verdict(summary, "field-pack").startswith("fail")
