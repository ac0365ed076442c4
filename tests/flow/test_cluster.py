"""Pre-route clusters of the flow: flops moved next to their anchor after placement."""
import json
import os
import subprocess

import pytest

from conftest import ROOT

CASES = os.path.join(ROOT, "tests", "cases", "flow")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cluster")
    path = str(folder / "cluster_top.json")
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES}/cluster_top.v; synth_ecp5 -top cluster_top -json {path}"],
                   check=True, stdin=subprocess.DEVNULL, timeout=300)
    return folder, path


def place(folder, path, table):
    # The pad groups of the floorplan hold the toggle at one side of the
    # device and the samplers at the other, so the clusters have to move them.
    env = dict(os.environ, FLOORPLAN_TABLE=os.path.join(CASES, "group_floorplan.csv"),
               FLOORPLAN_NETLIST=path, FLOORPLAN_GROUPS=os.path.join(CASES, "cluster_held.csv"),
               FLOORPLAN_CLUSTERS=os.path.join(CASES, table))
    out = str(folder / (table + ".json"))
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--json", path,
                             "--lpf", os.path.join(CASES, "cluster_top.lpf"),
                             "--pre-place", os.path.join(ROOT, "flow", "floorplan.py"),
                             "--pre-route", os.path.join(ROOT, "flow", "cluster.py"), "--write", out],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=600, env=env)
    return result, out


def tile(cells, name):
    bel = cells[name]["attributes"]["NEXTPNR_BEL"]
    return tuple(int(part[1:]) for part in bel.split("/")[:2])


def test_samplers_end_beside_the_toggle(netlist):
    folder, path = netlist
    result, out = place(folder, path, "cluster_near.csv")
    log = result.stdout + result.stderr
    assert result.returncode == 0, log[-3000:]
    assert "floorplan: group_far -> x 122 to 124" in log
    assert "cluster: 2 flops moved" in log
    with open(out) as handle:
        cells = json.load(handle)["modules"]["top"]["cells"]
    toggle = tile(cells, "toggle_TRELLIS_FF_Q")
    for name in ("at_0_TRELLIS_FF_Q", "at_180_TRELLIS_FF_Q"):
        x, y = tile(cells, name)
        assert abs(x - toggle[0]) + abs(y - toggle[1]) <= 2, (name, (x, y), toggle)


def test_cluster_that_matches_nothing_fails(netlist):
    folder, path = netlist
    result, _ = place(folder, path, "cluster_none.csv")
    assert result.returncode != 0
    assert "matches no flop" in result.stdout + result.stderr


def test_flop_with_a_lut_input_is_refused(netlist):
    folder, path = netlist
    result, _ = place(folder, path, "cluster_di.csv")
    assert result.returncode != 0
    assert "takes DI from a LUT" in result.stdout + result.stderr
