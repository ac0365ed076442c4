import glob
import json
import os
import re
import subprocess
import sys

import pytest

from conftest import ROOT

CASES = os.path.join("tests", "cases", "flow")


def small_flow(build, sources, targets, clocks="small_clocks.csv", quasi_static="small_quasi_static.csv",
               top="small_top", budget="small_budget.csv"):
    settings = [
        f"BUILD={build}",
        f"FLOW_TOP={top}",
        f"FLOW_TOP_FILE={sources[0]}",
        "FLOW_RTL=" + " ".join(sources),
        f"FLOW_LPF={CASES}/{top}.lpf",
        f"FLOW_CLOCKS={clocks if os.path.isabs(clocks) else CASES + '/' + clocks}",
        f"FLOW_QUASI_STATIC={CASES + '/' + quasi_static if quasi_static else ''}",
        f"FLOW_BUDGET={CASES}/{budget}",
        f"FLOW_FLOORPLAN_TABLE={CASES}/small_floorplan.csv",
        "FLOW_GROUPS=",
        "FLOW_CLUSTERS=",
        "FLOW_SITES=",
        "FLOW_APART=",
        "FLOW_PARAMS=",
        "FLOW_PIN_BANKS=",
        "FLOW_PIN_FUNCTIONS=",
        "FLOW_SEED=1",
        "FLOW_SEEDS=1 2",
        "FLOW_IO_BUDGET=0",
    ]
    return subprocess.run(["make", "-C", ROOT] + settings + targets, capture_output=True, text=True,
                          stdin=subprocess.DEVNULL, timeout=900)


def common_cells():
    return sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "common", "*.v")))


@pytest.fixture(scope="module")
def good_run(tmp_path_factory):
    build = str(tmp_path_factory.mktemp("small"))
    result = small_flow(build, [f"{CASES}/small_top.v"] + common_cells(), ["pins", "synth", "pnr", "pack"])
    return build, result


def test_small_design_passes_every_stage(good_run):
    build, result = good_run
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert os.path.getsize(os.path.join(build, "flow", "small_top.bit")) > 0


def test_crossings_are_listed_and_synchronized(good_run):
    build, _ = good_run
    with open(os.path.join(build, "pnr-1", "timing.txt")) as handle:
        text = handle.read()
    assert "FAIL" not in text
    for kind in ("two-flop synchronizer", "held data", "dual-clock distributed RAM", "OR of registered resets",
                 "async_reg capture", "related clock, edge bound", "quasi-static setting", "no interior paths"):
        assert kind in text
    pairs = {tuple(line.split()[:2]) for line in text.splitlines()}
    for pair in (("clk_cxl", "clk_slv"), ("clk_slv", "clk_cxl"), ("clk_slv", "clk_ctl"), ("clk_cxl", "clk_ctl")):
        assert pair in pairs


def test_endpoint_report_names_every_clock(good_run):
    build, _ = good_run
    with open(os.path.join(build, "pnr-1", "endpoints.status")) as handle:
        assert handle.read().strip() == "0"
    with open(os.path.join(build, "pnr-1", "endpoints.txt")) as handle:
        text = handle.read()
    for clock in ("clk_cxl", "clk_slv", "clk_ctl"):
        assert re.search(rf"^clock {clock}: period [\d.]+ ns, \d+ endpoints, 0 over their bound$", text, re.M), text


def test_endpoint_report_without_its_sdf_fails(good_run, tmp_path):
    build, _ = good_run
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "endpoints.py"),
                             "--routed", os.path.join(build, "pnr-1", "routed.json"),
                             "--sdf", str(tmp_path / "missing.sdf"),
                             "--clocks", os.path.join(ROOT, CASES, "small_clocks.csv"),
                             "--output", str(tmp_path / "endpoints.txt")],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=300)
    assert result.returncode != 0
    assert "endpoints:" in result.stderr
    assert not (tmp_path / "endpoints.txt").exists()


def test_endpoint_report_fails_over_a_tight_clock(good_run, tmp_path):
    build, _ = good_run
    clocks = tmp_path / "tight_clocks.csv"
    with open(os.path.join(ROOT, CASES, "small_clocks.csv")) as handle:
        clocks.write_text(handle.read().replace("clk_cxl,122.88,", "clk_cxl,1000,"))
    out = tmp_path / "endpoints.txt"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "endpoints.py"),
                             "--routed", os.path.join(build, "pnr-1", "routed.json"),
                             "--sdf", os.path.join(build, "pnr-1", "routed.sdf"),
                             "--clocks", str(clocks), "--output", str(out)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=300)
    assert result.returncode == 1, result.stderr
    text = out.read_text()
    assert re.search(r"^clock clk_cxl: period 1\.000 ns, \d+ endpoints, [1-9]\d* over their bound$", text, re.M), text
    assert re.search(r"^FAIL [1-9]\d* endpoints over their bound$", text, re.M), text


def test_floorplan_puts_the_multiplier_on_its_row(good_run):
    build, _ = good_run
    with open(os.path.join(build, "pnr-1", "rows.txt")) as handle:
        rows = {line.split()[0]: line.split()[1] for line in handle.read().splitlines()[1:]}
    assert rows == {"10": "0", "34": "1", "58": "0"}
    with open(os.path.join(build, "pnr-1", "rows.txt")) as handle:
        assert handle.read().split()[2] == "mac"
    with open(os.path.join(build, "pnr-1", "routed.json")) as handle:
        design = json.load(handle)
    bels = [cell["attributes"]["NEXTPNR_BEL"] for module in design["modules"].values()
            for cell in module["cells"].values() if cell["type"] == "MULT18X18D"]
    assert len(bels) == 1
    assert 92 <= int(bels[0].split("/")[0][1:]) <= 126
    with open(os.path.join(build, "pnr-1", "placement.png"), "rb") as handle:
        assert handle.read(8) == b"\x89PNG\r\n\x1a\n"


def test_logic_region_keeps_the_logic_of_its_instance(good_run):
    build, _ = good_run
    with open(os.path.join(build, "pnr-1", "stdout.txt")) as handle:
        assert "mac (small_mac) -> logic in rows 35 to 40" in handle.read()
    with open(os.path.join(build, "pnr-1", "routed.json")) as handle:
        design = json.load(handle)
    placed = [cell["attributes"]["NEXTPNR_BEL"] for module in design["modules"].values()
              for name, cell in module["cells"].items()
              if name.startswith("mac.") and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF")]
    assert placed
    for bel in placed:
        x, y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", bel).groups())
        assert 92 <= x <= 126 and 35 <= y <= 40, bel


def test_hold_figure_for_every_clock(good_run):
    build, _ = good_run
    with open(os.path.join(build, "pnr-1", "timing.txt")) as handle:
        table = handle.read().split("\n\n")[0].splitlines()[1:]
    for line in table:
        if "no interior paths" not in line:
            assert float(line.split()[4]) >= 0, line


def test_late_capture_clock_fails_hold(tmp_path):
    build = str(tmp_path / "build")
    result = small_flow(build, [f"{CASES}/hold_top.v"], ["synth", "pnr-seed", "FLOW_FLOORPLAN=0"],
                        clocks="hold_clocks.csv", quasi_static="", top="hold_top", budget="hold_budget.csv")
    assert result.returncode != 0
    with open(os.path.join(build, "pnr-1-free", "timing.txt")) as handle:
        failures = [line for line in handle.read().splitlines() if line.startswith("FAIL")]
    # nextpnr 0.11.1 applies the delay between related clocks with the wrong
    # sign, so it flags the path back into clk, while the SDF figure finds
    # the late capture on chain[8]
    assert any(line.startswith("FAIL nextpnr hold violation") for line in failures), failures
    assert any(line.startswith("FAIL clock chain[8]: hold slack -") and "capture_TRELLIS_FF_Q" in line
               for line in failures), failures


def test_floorplan_without_enough_sites_fails(tmp_path):
    table = tmp_path / "floorplan.csv"
    table.write_text("module,instance,row,columns\nsmall_mac,*,34,0-3\n")
    build = str(tmp_path / "build")
    result = small_flow(build, [f"{CASES}/small_top.v"] + common_cells(),
                        ["synth", "pnr-seed", f"FLOW_FLOORPLAN_TABLE={table}"])
    assert result.returncode != 0
    with open(os.path.join(build, "pnr-1", "stdout.txt")) as handle:
        assert "multiplier_row_34_x0_3 has 0 sites for 1" in handle.read()


def test_logic_before_a_synchronizer_fails(tmp_path):
    with open(os.path.join(ROOT, CASES, "small_top.v")) as handle:
        text = handle.read()
    assert ".d(full_seen)" in text
    bad = tmp_path / "small_top.v"
    bad.write_text(text.replace(".d(full_seen)", ".d(fifo_full)"))
    build = str(tmp_path / "build")
    result = small_flow(build, [str(bad)] + common_cells(), ["synth", "pnr-seed"])
    assert result.returncode != 0
    with open(os.path.join(build, "pnr-1", "timing.txt")) as handle:
        assert "logic before synchronizer" in handle.read()


def test_unsafe_crossings_fail(tmp_path):
    with open(os.path.join(ROOT, CASES, "small_top.v")) as handle:
        text = handle.read()
    faults = {
        ".rst_in(stop_cxl || stop_ctl)": ".rst_in(stop_cxl ^ stop_ctl)",
        "slv_seen_ctl <= slv_seen;": "slv_seen_ctl <= slv_seen ^ din[3];",
    }
    for good, bad in faults.items():
        assert good in text
        text = text.replace(good, bad)
    design = tmp_path / "small_top.v"
    design.write_text(text)
    with open(os.path.join(ROOT, CASES, "small_clocks.csv")) as handle:
        clocks = handle.read()
    assert "clk_fwd,122.88,,pll,90" in clocks
    table = tmp_path / "clocks.csv"
    table.write_text(clocks.replace("clk_fwd,122.88,,pll,90", "clk_fwd,122.88,,pll,350"))

    build = str(tmp_path / "build")
    result = small_flow(build, [str(design)] + common_cells(), ["synth", "pnr-seed"], clocks=str(table),
                        quasi_static="")
    assert result.returncode != 0
    with open(os.path.join(build, "pnr-1", "timing.txt")) as handle:
        failures = [line for line in handle.read().splitlines() if line.startswith("FAIL crossing")]
    expected = [("aux_reset", "logic before synchronizer"), ("slv_seen_", "unsynchronized"),
                ("fwd_back", "related clock, edge bound"), ("slv_scaled", "unsynchronized")]
    for endpoint, kind in expected:
        assert any(endpoint in line and kind in line for line in failures), (endpoint, kind, failures)
