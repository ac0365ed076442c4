"""Memory rows of the floorplan: an instance's block RAMs kept to rows of its columns."""
import json
import os
import re
import subprocess

import pytest

from conftest import ROOT

CASES = os.path.join(ROOT, "tests", "cases", "flow")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("memory")
    path = str(folder / "memory_top.json")
    # read and flattened as flow/synth.tcl does, so that every scope names its module
    script = (f"read_verilog -defer {CASES}/memory_top.v; hierarchy -check -top memory_top; proc; "
              f"flatten -scopename; synth_ecp5 -top memory_top -json {path}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdin=subprocess.DEVNULL, timeout=300)
    return folder, path


def place(folder, path, table, timeout=300):
    env = dict(os.environ, FLOORPLAN_TABLE=os.path.join(CASES, table), FLOORPLAN_NETLIST=path)
    out = str(folder / (table + ".json"))
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--json", path,
                             "--lpf", os.path.join(CASES, "memory_top.lpf"), "--placer", "static",
                             "--pre-place", os.path.join(ROOT, "flow", "floorplan.py"), "--write", out],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=timeout, env=env)
    return result, out


def test_block_rams_land_in_their_memory_rows(netlist):
    folder, path = netlist
    result, out = place(folder, path, "memory_rows.csv")
    text = result.stdout + result.stderr
    assert result.returncode == 0, text[-3000:]
    assert "first (memory_store) -> block RAMs in rows 82 to 82: 1 block RAMs" in text
    assert "second (memory_store) -> block RAMs in rows 46 to 70: 1 block RAMs" in text
    with open(out) as handle:
        modules = json.load(handle)["modules"]
    sites = {}
    for module in modules.values():
        for name, cell in module["cells"].items():
            if cell["type"] == "DP16KD":
                bel = cell["attributes"]["NEXTPNR_BEL"]
                sites[name.split(".")[0]] = tuple(int(value) for value in re.match(r"X(\d+)/Y(\d+)/", bel).groups())
    assert sorted(sites) == ["first", "second", "third"]

    # Without the table both land in row 46 near x 50, beside the logic
    x, y = sites["first"]
    assert 100 <= x <= 126 and y == 82, sites
    x, y = sites["second"]
    assert 0 <= x <= 20 and y in (46, 70), sites


@pytest.mark.parametrize("table, message", [
    ("memory_no_rows.csv", "floorplan: memory rows 30-40 of first hold no block RAM in columns 0-60 (rows [22, 46, 70, 82]"),
    ("memory_no_columns.csv", "floorplan: memory rows 22-82 of first hold no block RAM"),
    ("memory_no_ram.csv", "floorplan: block RAMs: count has memory rows but no block RAM"),
    ("memory_overlap.csv", "floorplan: block RAMs: memory_first and memory_second overlap and have 1 sites "
                           "together for 2"),
])
def test_memory_rows_that_cannot_hold_their_block_rams_stop_the_run(netlist, table, message):
    folder, path = netlist
    result, out = place(folder, path, table)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
    assert not os.path.exists(out)


# Each pair of the three regions fits, so only the matching of all regions at
# once stops the table. Without it the static placer stays in its
# legalisation (still there after 300 s).
def test_three_regions_over_their_block_ram_sites_stop_the_run(netlist):
    folder, path = netlist
    try:
        result, out = place(folder, path, "memory_three.csv", timeout=20)
    except subprocess.TimeoutExpired:
        pytest.fail("the run did not stop within 20 s")
    assert result.returncode != 0
    assert "floorplan: block RAMs:" in result.stdout + result.stderr
    assert not os.path.exists(out)


def test_stop_names_the_table(netlist):
    folder, path = netlist
    result, _ = place(folder, path, "memory_no_ram.csv")
    assert result.returncode != 0
    assert "memory_no_ram.csv" in result.stdout + result.stderr
