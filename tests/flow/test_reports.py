import json
import os
import subprocess
import sys

import pytest

import floorplan
import netlist
import pins
import sdf
import timing
from conftest import ROOT

SUMMARY = """Info: Max frequency for clock '$glbnet$clk_cxl': 141.64 MHz (PASS at 122.88 MHz)
Info: Max frequency for clock '$glbnet$clk_ctl': 478.24 MHz (PASS at 61.44 MHz)

Info: Max delay posedge $glbnet$clk_cxl -> posedge $glbnet$clk_ctl: 2.42 ns

Info: Slack histogram:
Info: Program finished normally.
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def test_log_summary_is_parsed(tmp_path):
    clocks, delays, _, related, hold = timing.parse_log(write(tmp_path, "good.log", SUMMARY))
    assert related == [] and hold == (0, [])
    assert clocks["clk_cxl"]["target"] == 122.88
    assert delays[("clk_cxl", "clk_ctl")] == 2.42


def test_unparsed_summary_line_fails(tmp_path):
    text = SUMMARY.replace("\n\nInfo: Max delay", "\nInfo: Something new: 3 ns\nInfo: Max delay")
    with pytest.raises(timing.ReportError, match="unparsed line"):
        timing.parse_log(write(tmp_path, "odd.log", text))


def test_missing_fmax_section_fails(tmp_path):
    text = "\n".join(line for line in SUMMARY.splitlines() if "Max frequency" not in line)
    with pytest.raises(timing.ReportError, match="no Fmax section"):
        timing.parse_log(write(tmp_path, "short.log", text))


def test_unfinished_run_fails(tmp_path):
    text = SUMMARY.replace("Info: Program finished normally.\n", "")
    with pytest.raises(timing.ReportError, match="did not finish"):
        timing.parse_log(write(tmp_path, "cut.log", text))


def test_failing_clock_is_parsed_as_fail(tmp_path):
    text = SUMMARY.replace("Info: Max frequency for clock '$glbnet$clk_cxl': 141.64 MHz (PASS",
                           "ERROR: Max frequency for clock '$glbnet$clk_cxl': 101.64 MHz (FAIL")
    clocks = timing.parse_log(write(tmp_path, "fail.log", text))[0]
    assert clocks["clk_cxl"]["result"] == "FAIL"


def test_clock_without_paths_is_kept_apart(tmp_path):
    text = SUMMARY.replace("\n\nInfo: Max delay", "\nInfo: Clock 'clk_txfwd' has no interior paths\n\nInfo: Max delay")
    clocks, _, quiet, _, _ = timing.parse_log(write(tmp_path, "quiet.log", text))
    assert quiet == {"clk_txfwd"} and "clk_txfwd" not in clocks


def lut(initval, inputs="ABCD"):
    return {"parameters": {"INITVAL": initval}, "connections": {port: [7] for port in inputs}}


def test_only_an_or_counts_as_or():
    assert timing.lut_is_or(lut("1111111111111110"))
    assert timing.lut_is_or(lut("1110111011101110", "AB"))
    assert not timing.lut_is_or(lut("1000000000000000"))
    assert not timing.lut_is_or(lut("0110100110010110"))
    assert not timing.lut_is_or(lut("1111111111111101"))


def test_edge_distance_of_related_clocks():
    related = {"clk_cxl": ("pll", 122.88, 0.0), "clk_txfwd": ("pll", 122.88, 90.0), "clk_slv": ("pll", 92.16, 0.0)}
    quarter = 1000.0 / 122.88 / 4
    assert timing.edge_distance(related, "clk_txfwd", "negedge", "clk_cxl", "posedge") == pytest.approx(quarter)
    assert timing.edge_distance(related, "clk_txfwd", "posedge", "clk_cxl", "posedge") == pytest.approx(3 * quarter)
    assert timing.edge_distance(related, "clk_cxl", "posedge", "clk_cxl", "posedge") == pytest.approx(4 * quarter)
    assert timing.edge_distance(related, "clk_slv", "posedge", "clk_cxl", "posedge") is None
    assert timing.edge_distance(related, "rx_clk[0]", "posedge", "clk_cxl", "posedge") is None


def test_quasi_static_row_needs_a_reason(tmp_path):
    path = write(tmp_path, "table.csv", "capture,source,reason\nclk_slv,delta.*,\n")
    with pytest.raises(timing.ReportError, match="no reason"):
        timing.read_quasi_static(path)


def test_netlist_without_top_fails(tmp_path):
    path = write(tmp_path, "empty.json", json.dumps({"modules": {"a": {}, "b": {}}}))
    with pytest.raises(netlist.NetlistError):
        netlist.load(path)


def test_utilization_fails_on_missing_unit(tmp_path):
    design = {"modules": {"top": {"attributes": {"top": "1"}, "cells": {}, "ports": {}}}}
    path = write(tmp_path, "design.json", json.dumps(design))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "utilization.py"), path,
                             os.path.join(ROOT, "flow", "budget.csv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "canceller: 0 instances, expected 4" in result.stderr


def test_lpf_unparsed_line_fails(tmp_path):
    path = write(tmp_path, "bad.lpf", 'LOCATE COMP "a" SITE "C5";\nIOBUF PORTS "a" IO_TYPE=LVDS;\n')
    with pytest.raises(pins.PinError, match="unparsed line"):
        pins.parse_lpf(path)


def run_pins(tmp_path, lpf_text):
    ports = {"modules": {"small_top": {"ports": {
        "ref_clk": {"direction": "input", "bits": [2]},
        "tx_p": {"direction": "output", "bits": [3]},
        "led": {"direction": "output", "bits": [4]}}}}}
    ports_path = write(tmp_path, "ports.json", json.dumps(ports))
    clocks = write(tmp_path, "clocks.csv", "clock,mhz,port\n,30.72,ref_clk\n")
    command = [sys.executable, os.path.join(ROOT, "flow", "pins.py"), "--lpf", write(tmp_path, "x.lpf", lpf_text),
               "--ports", ports_path, "--top", "small_top", "--clocks", clocks,
               "--banks", os.path.join(ROOT, "flow", "banks.csv")]
    return subprocess.run(command, capture_output=True, text=True)


GOOD_LPF = """LOCATE COMP "ref_clk" SITE "C5";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 30.72 MHZ;
LOCATE COMP "tx_p" SITE "{tx}";
IOBUF PORT "tx_p" IO_TYPE=LVDS;
LOCATE COMP "led" SITE "A10";
IOBUF PORT "led" IO_TYPE={led};
"""


def lvds_site(bank, pio):
    for site, item in pins.package_pins("LFE5U-85F", "CABGA756").items():
        if item["bank"] == bank and item["pio"] == pio:
            return site
    raise AssertionError("no such pin")


def test_pin_check_passes_a_good_plan(tmp_path):
    result = run_pins(tmp_path, GOOD_LPF.format(tx=lvds_site(2, "A"), led="LVCMOS33"))
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("tx, led, message", [
    ("B", "LVCMOS33", "not the true side"),
    ("A", "LVCMOS25", "which is at 3.3 V"),
    ("top", "LVCMOS33", "has no LVDS driver"),
])
def test_pin_check_catches_a_bad_plan(tmp_path, tx, led, message):
    site = lvds_site(0, "A") if tx == "top" else lvds_site(2, tx)
    result = run_pins(tmp_path, GOOD_LPF.format(tx=site, led=led))
    assert result.returncode == 1
    assert message in result.stdout


def test_pin_check_catches_a_wrong_frequency(tmp_path):
    text = GOOD_LPF.format(tx=lvds_site(2, "A"), led="LVCMOS33").replace("30.72", "15.36")
    result = run_pins(tmp_path, text)
    assert result.returncode == 1 and "expected 30.72" in result.stdout


def test_pin_check_catches_an_unplaced_port(tmp_path):
    text = GOOD_LPF.format(tx=lvds_site(2, "A"), led="LVCMOS33").replace('LOCATE COMP "led" SITE "A10";\n', "")
    result = run_pins(tmp_path, text)
    assert result.returncode == 1 and "led: no pin" in result.stdout


def test_pin_check_catches_a_port_in_the_wrong_bank(tmp_path):
    lpf = write(tmp_path, "y.lpf", GOOD_LPF.format(tx=lvds_site(2, "A"), led="LVCMOS33"))
    plan = write(tmp_path, "plan.csv", "port,bank\nref_clk,7\ntx_p,3\nled,0\n")
    ports = {"modules": {"small_top": {"ports": {
        "ref_clk": {"direction": "input", "bits": [2]},
        "tx_p": {"direction": "output", "bits": [3]},
        "led": {"direction": "output", "bits": [4]}}}}}
    command = [sys.executable, os.path.join(ROOT, "flow", "pins.py"), "--lpf", lpf,
               "--ports", write(tmp_path, "ports.json", json.dumps(ports)), "--top", "small_top",
               "--clocks", write(tmp_path, "clocks.csv", "clock,mhz,port\n,30.72,ref_clk\n"),
               "--banks", os.path.join(ROOT, "flow", "banks.csv"), "--pin-banks", plan]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1 and "the pin plan has 3" in result.stdout


def multiplier(clock_parameter, clk0, clk2):
    return {"type": "MULT18X18D",
            "connections": {"CLK0": [clk0], "CLK1": ["0"], "CLK2": [clk2]},
            "parameters": {"REG_INPUTA_CLK": clock_parameter, "REG_OUTPUT_CLK": "NONE"}}


def test_multiplier_on_another_slice_clock_fails():
    names = {10: "clk_slv", 20: "clk_cxl"}
    moved = {"cells": {"mult": multiplier("CLK2", 10, 20)}}
    assert timing.dsp_clock_mismatches(moved, names) == [("mult", "REG_INPUTA_CLK", "clk_cxl", "clk_slv")]
    alone = {"cells": {"mult": multiplier("CLK0", 20, 10)}}
    assert timing.dsp_clock_mismatches(alone, names) == []
    same = {"cells": {"mult": multiplier("CLK2", 20, 20)}}
    assert timing.dsp_clock_mismatches(same, names) == []


HOLD = """Info: Routing complete.

Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'clk_cxl':
Info:       type curr  total name
Info:   clk-to-q  0.33  0.33 Source a_TRELLIS_FF_Q.Q
Info:    routing  0.12  0.45 Net a (35,4) -> (35,4)
Info:       hold -0.23 -0.08 Source b_TRELLIS_FF_Q.M
Info: 0.10 ns logic, 0.12 ns routing

"""


def test_nextpnr_hold_violation_is_parsed(tmp_path):
    _, _, _, _, hold = timing.parse_log(write(tmp_path, "hold.log", HOLD + SUMMARY))
    assert hold == (1, [("clk_cxl", "clk_cxl", -0.08)])


def test_hold_count_without_its_paths_fails(tmp_path):
    text = "\n".join(line for line in HOLD.splitlines() if "hold -0.23" not in line) + "\n" + SUMMARY
    with pytest.raises(timing.ReportError, match="none was parsed"):
        timing.parse_log(write(tmp_path, "cut_hold.log", text))


def test_failing_related_clock_line_is_kept(tmp_path):
    text = SUMMARY.replace("\n\nInfo: Max delay", "\nERROR: Max frequency for posedge a          -> posedge b: "
                           "-694.44 MHz (FAIL at 100.00 MHz)\n\nInfo: Max delay")
    related = timing.parse_log(write(tmp_path, "related.log", text))[3]
    assert related == ["Max frequency for posedge a -> posedge b: -694.44 MHz (FAIL at 100.00 MHz)"]


def test_sampler_bound_is_the_spacing_of_the_group_edges():
    related = {"clk_cxl": ("pll", 122.88, 0.0), "clk_txfwd": ("pll", 122.88, 90.0), "clk_slv": ("other", 92.16, 0.0)}
    quarter = 1000.0 / 122.88 / 4
    assert timing.sampler_spacing(related, "clk_cxl") == pytest.approx(quarter)
    assert timing.sampler_spacing(related, "clk_txfwd") == pytest.approx(quarter)
    assert timing.sampler_spacing(related, "clk_slv") is None
    assert timing.sampler_spacing(related, "clk_ctl") is None


def test_related_clock_needs_a_skew(tmp_path):
    path = write(tmp_path, "clocks.csv", "clock,mhz,port,source,phase,skew\nclk_cxl,122.88,,pll,0,\n")
    with pytest.raises(timing.ReportError, match="has no skew"):
        timing.read_expected(path)


SDF = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clk\\$tr_io/O a/CLK (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT clk\\$tr_io/O late/A (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT late/F b/CLK (500:600:700) (500:600:700))
        (INTERCONNECT a/Q b/M (100:120:140) (100:120:140))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE late)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:165:180) (150:165:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE b)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
)
"""


def test_hold_slack_counts_the_late_capture_clock(tmp_path):
    timing_sdf = sdf.Sdf(write(tmp_path, "top.sdf", SDF))
    nets = {("a", "CLK"): "clk", ("b", "CLK"): "clk_late"}
    analysis = sdf.Analysis(timing_sdf, nets, {})
    hold, setup = timing.sdf_checks(timing_sdf, analysis, {}, {}, lambda name: 10.0)
    # launch 1.0 + 0.329 + 0.1 against capture 1.0 + 0.15 + 0.5 at the least
    # delays, 1.2 + 0.395 + 0.14 against 1.2 + 0.18 + 0.7 at the greatest
    assert hold["clk_late"][0] == pytest.approx(min(1.429 - 1.65, 1.735 - 2.08) - 0.231)
    assert setup == {}


def test_unparsed_sdf_line_fails(tmp_path):
    with pytest.raises(sdf.SdfError, match="unparsed line"):
        sdf.Sdf(write(tmp_path, "odd.sdf", SDF.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ps)\n  (SOMETHING 1)")))


def test_overlapping_regions_that_ask_too_much_fail():
    first = {("x", x) for x in range(0, 10)}
    second = {("x", x) for x in range(6, 16)}
    found = floorplan.overcommitted({"a": first, "b": second}, {"a": 9, "b": 8})
    assert found == ["a and b overlap and have 16 sites together for 17"]
    assert floorplan.overcommitted({"a": first, "b": second}, {"a": 10, "b": 6}) == []
    assert floorplan.overcommitted({"a": first, "b": {("x", 20)}}, {"a": 10, "b": 1}) == []
    assert floorplan.overcommitted({"a": first}, {"a": 11}) == ["a has 10 sites for 11"]


def test_only_cells_named_at_the_top_count_as_top_level():
    assert floorplan.top_level("fwd_back_TRELLIS_FF_Q")
    assert floorplan.top_level("tick_TRELLIS_FF_Q_DI_LUT4_Z$CCU2_COMB0")
    assert not floorplan.top_level("path[0].guard.gain_TRELLIS_FF_Q")
    assert not floorplan.top_level("$abc$1234$lut$aiger5$88")


def test_carry_feeds_follow_the_packer():
    def ccu2c(cin, cout):
        return {"type": "CCU2C", "port_directions": {"CIN": "input", "COUT": "output"},
                "connections": {"CIN": [cin], "COUT": [cout]}}
    lut = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
           "connections": {"A": [7], "Z": [8]}}
    module = {"ports": {}, "cells": {
        "low": ccu2c("0", 2), "high": ccu2c(2, "x"),       # chain, carry-out cut
        "count": ccu2c("0", 7), "test": lut,               # carry-out read by a LUT
        "spare": ccu2c(9, 10)}}                            # fabric carry-in, dangling carry-out
    assert netlist.carry_feeds(module) == {"low": 2, "count": 4, "spare": 4}
