"""Pad groups of the floorplan: cells kept in a box beside a pad."""
import json
import os
import subprocess

import pytest

from conftest import ROOT

CASES = os.path.join(ROOT, "tests", "cases", "flow")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("groups")
    path = str(folder / "group_top.json")
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES}/group_top.v; synth_ecp5 -top group_top -json {path}"],
                   check=True, stdin=subprocess.DEVNULL, timeout=300)
    return folder, path


def place(folder, path, table):
    env = dict(os.environ, FLOORPLAN_TABLE=os.path.join(CASES, "group_floorplan.csv"),
               FLOORPLAN_NETLIST=path, FLOORPLAN_GROUPS=os.path.join(CASES, table))
    out = str(folder / (table + ".json"))
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--json", path,
                             "--lpf", os.path.join(CASES, "group_top.lpf"),
                             "--pre-place", os.path.join(ROOT, "flow", "floorplan.py"), "--write", out],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=600, env=env)
    return result, out


def test_group_lands_beside_its_pad(netlist):
    folder, path = netlist
    result, out = place(folder, path, "group_pads.csv")
    assert result.returncode == 0, result.stderr[-3000:]
    assert "floorplan: group_rclk -> x 2 to 4, y 43 to 45: 3 cells" in result.stdout + result.stderr
    with open(out) as handle:
        cells = json.load(handle)["modules"]["top"]["cells"]
    found = {}
    for name in ("toggle", "at_0", "at_180"):
        bel = cells[f"{name}_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"]
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        found[name] = (x, y)
        assert 2 <= x <= 4 and 43 <= y <= 45, (name, bel)
    assert len(found) == 3


def test_group_that_matches_nothing_fails(netlist):
    folder, path = netlist
    result, _ = place(folder, path, "group_none.csv")
    assert result.returncode != 0
    assert "matches no cell" in result.stdout + result.stderr
