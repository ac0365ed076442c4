import json
import os
import subprocess

import pytest

from conftest import ROOT

CASES = os.path.join(ROOT, "tests", "cases", "flow")
PLACERS = [None, "static"]


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("sites")
    paths = {}
    for top in ("group_top", "site_top"):
        paths[top] = str(folder / f"{top}.json")
        subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES}/{top}.v; synth_ecp5 -top {top} -json {paths[top]}"],
                       check=True, stdin=subprocess.DEVNULL, timeout=300)
    return paths


def place(folder, netlist, table, lpf, placer=None):
    env = {key: value for key, value in os.environ.items() if not key.startswith("FLOORPLAN_")}
    env.update(FLOORPLAN_TABLE=os.path.join(CASES, "group_floorplan.csv"), FLOORPLAN_NETLIST=netlist,
               FLOORPLAN_SITES=os.path.join(CASES, table))
    out = str(folder / "placed.json")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--json", netlist,
               "--lpf", os.path.join(CASES, lpf),
               "--pre-place", os.path.join(ROOT, "flow", "floorplan.py"), "--write", out]
    if placer:
        command += ["--placer", placer]
    result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=600, env=env)
    return result, out


def placed_cells(result, out):
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    with open(out) as handle:
        return json.load(handle)["modules"]["top"]["cells"]


def bel(cells, name):
    return cells[name]["attributes"]["NEXTPNR_BEL"]


def tile(cells, name):
    return bel(cells, name).rsplit("/", 1)[0]


def assert_lut_follows(cells, flop):
    net = cells[flop]["connections"]["DI"]
    luts = [name for name, cell in cells.items()
            if cell["type"] == "TRELLIS_COMB" and cell["connections"].get("F") == net]
    assert net and len(luts) == 1, (flop, luts)
    assert bel(cells, luts[0]) == bel(cells, flop).replace(".FF", ".K"), (luts[0], bel(cells, flop))


@pytest.mark.parametrize("placer", PLACERS)
def test_flops_land_in_their_tiles(tmp_path, netlists, placer):
    result, out = place(tmp_path, netlists["group_top"], "site_pins.csv", "group_top.lpf", placer)
    cells = placed_cells(result, out)

    expected = {"toggle": "X3/Y44", "at_0": "X4/Y44", "at_180": "X3/Y45"}
    found = {name: tile(cells, f"{name}_TRELLIS_FF_Q") for name in expected}
    assert found == expected
    assert_lut_follows(cells, "toggle_TRELLIS_FF_Q")


@pytest.mark.parametrize("placer", PLACERS)
def test_anchor_named_by_path(tmp_path, netlists, placer):
    result, out = place(tmp_path, netlists["group_top"], "site_port.csv", "group_top.lpf", placer)
    cells = placed_cells(result, out)

    # q pad at X0/Y32
    assert tile(cells, "q_TRELLIS_FF_Q") == "X2/Y31"
    assert tile(cells, "at_0_TRELLIS_FF_Q") == "X2/Y31"
    assert_lut_follows(cells, "q_TRELLIS_FF_Q")


@pytest.mark.parametrize("placer", PLACERS)
def test_lanes_on_both_edges(tmp_path, netlists, placer):
    result, out = place(tmp_path, netlists["site_top"], "site_lanes.csv", "site_top.lpf", placer)
    cells = placed_cells(result, out)

    # rx_clk pads at X0/Y44 and X126/Y44, logic in X2 to X124
    expected = {
        "lane[0].toggle": "X3/Y44",
        "lane[1].toggle": "X123/Y44",
        "lane[0].at_0": "X2/Y43",
        "lane[1].at_0": "X124/Y43",
        "lane[0].held": "X2/Y32",
        "lane[1].held": "X2/Y32",
    }
    found = {name: tile(cells, f"{name}_TRELLIS_FF_Q") for name in expected}
    assert found == expected
    for lane in (0, 1):
        assert_lut_follows(cells, f"lane[{lane}].toggle_TRELLIS_FF_Q")


@pytest.mark.parametrize("top, table, lpf, message", [
    ("group_top", "site_none.csv", "group_top.lpf", "matches no flop"),
    ("group_top", "site_full.csv", "group_top.lpf", "free flop sites"),
    ("group_top", "site_clash.csv", "group_top.lpf", "invalid"),
    ("group_top", "site_clock.csv", "group_top.lpf", "invalid"),
    ("site_top", "site_reset.csv", "site_top.lpf", "invalid"),
])
def test_bad_site_stops_the_run(tmp_path, netlists, top, table, lpf, message):
    result, out = place(tmp_path, netlists[top], table, lpf)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr, (result.stdout + result.stderr)[-3000:]
    assert not os.path.exists(out)


def test_anchor_without_pad_stops_the_run(tmp_path, netlists):
    result, out = place(tmp_path, netlists["group_top"], "site_loose.csv", "group_top.lpf")
    assert result.returncode != 0
    assert "has no location" in result.stdout + result.stderr, (result.stdout + result.stderr)[-3000:]
    assert not os.path.exists(out)


@pytest.mark.parametrize("table", ["site_blank_column.csv", "site_blank_row.csv"])
def test_blank_field_stops_the_run(tmp_path, netlists, table):
    result, out = place(tmp_path, netlists["group_top"], table, "group_top.lpf")
    assert result.returncode != 0, (result.stdout + result.stderr)[-3000:]
    assert not os.path.exists(out)
