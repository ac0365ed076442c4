"""The check that flops stay apart from equal flops of other units."""
import os
import subprocess
import sys

import pytest

from conftest import ROOT

CASES = os.path.join(ROOT, "tests", "cases", "flow")


def synthesize(folder, top):
    path = str(folder / f"{top}.json")
    script = (f"read_verilog {CASES}/apart_top.v; hierarchy -top {top}; proc; flatten -scopename; "
              f"synth_ecp5 -top {top} -nowidelut; write_json {path}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdin=subprocess.DEVNULL, timeout=300)
    return path


def apart(path, table="apart_table.csv"):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "apart.py"), path, os.path.join(CASES, table)],
                          capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=300)


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("apart")
    return {top: synthesize(folder, top) for top in ("apart_merged", "apart_kept")}


def test_merged_flop_fails(netlists):
    result = apart(netlists["apart_merged"])
    assert result.returncode == 1
    assert "FAIL" in result.stderr


def test_flop_of_its_own_passes(netlists):
    result = apart(netlists["apart_kept"])
    assert result.returncode == 0, result.stderr
    assert "apart: g: 1 flops, 0 loads outside the unit" in result.stdout


def test_pattern_without_match_fails(netlists, tmp_path):
    table = tmp_path / "none.csv"
    table.write_text("flops,count,scope\n(?P<path>)g\\.nothing_,1,g\n")
    result = apart(netlists["apart_kept"], str(table))
    assert result.returncode == 1
    assert "no flop matches" in result.stderr
