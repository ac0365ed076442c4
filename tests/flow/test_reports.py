import json
import os
import subprocess
import sys

import pytest

import netlist
import pins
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
    clocks, delays, _ = timing.parse_log(write(tmp_path, "good.log", SUMMARY))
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
    clocks, _, _ = timing.parse_log(write(tmp_path, "fail.log", text))
    assert clocks["clk_cxl"]["result"] == "FAIL"


def test_clock_without_paths_is_kept_apart(tmp_path):
    text = SUMMARY.replace("\n\nInfo: Max delay", "\nInfo: Clock 'clk_txfwd' has no interior paths\n\nInfo: Max delay")
    clocks, _, quiet = timing.parse_log(write(tmp_path, "quiet.log", text))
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
