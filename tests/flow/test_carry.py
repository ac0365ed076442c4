import json
import os
import subprocess
import sys

from conftest import ROOT

SCRIPT = os.path.join(ROOT, "flow", "carry.py")


def ccu2c(cin, cout):
    return {"type": "CCU2C", "port_directions": {"CIN": "input", "COUT": "output"},
            "connections": {"CIN": [cin], "COUT": [cout]}}


def run(path):
    return subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)


def test_only_unread_carry_outs_are_cut(tmp_path):
    design = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"flag": {"direction": "output", "bits": [5]}},
        "cells": {"low": ccu2c("0", 2), "high": ccu2c(2, 3), "out": ccu2c("0", 5)},
    }}}
    path = tmp_path / "design.json"
    path.write_text(json.dumps(design))
    result = run(path)
    assert result.returncode == 0, result.stderr
    assert "1 unused carry-outs" in result.stdout
    cells = json.loads(path.read_text())["modules"]["top"]["cells"]
    assert cells["low"]["connections"]["COUT"] == [2]
    assert cells["high"]["connections"]["COUT"] == ["x"]
    assert cells["out"]["connections"]["COUT"] == [5]


def test_netlist_without_top_fails(tmp_path):
    path = tmp_path / "design.json"
    path.write_text(json.dumps({"modules": {"a": {}, "b": {}}}))
    assert run(path).returncode != 0
