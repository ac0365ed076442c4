import os
import subprocess
import sys

from conftest import ROOT

HEAD = "Info: Device utilisation:\n"
GOOD = [
    "Info: \t          TRELLIS_IO:      50/    365    13%",
    "Info: \t              DP16KD:     145/    208    69%",
    "Info: \t          MULT18X18D:     144/    156    92%",
    "Info: \t             EHXPLLL:       1/      4    25%",
    "Info: \t          TRELLIS_FF:   40000/  83640    47%",
    "Info: \t        TRELLIS_COMB:   60000/  83640    71%",
]


def fit(tmp_path, lines, head=HEAD):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Packing IOs..\n" + head + "\n".join(lines) + "\n\nInfo: Program finished normally.\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "fit.py"), str(log)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_a_design_within_every_count_fits(tmp_path):
    code, out = fit(tmp_path, GOOD)
    assert code == 0, out
    assert "fits the device" in out


def test_a_count_over_the_device_fails(tmp_path):
    lines = GOOD[:-1] + ["Info: \t        TRELLIS_COMB:  118402/  83640   141%"]
    code, out = fit(tmp_path, lines)
    assert code == 1
    assert "TRELLIS_COMB" in out and "over" in out


def test_a_missing_section_fails(tmp_path):
    code, out = fit(tmp_path, GOOD, head="Info: Placed 10 cells\n")
    assert code == 1
    assert "no device utilisation section" in out


def test_a_missing_resource_fails(tmp_path):
    code, out = fit(tmp_path, [line for line in GOOD if "MULT18X18D" not in line])
    assert code == 1
    assert "MULT18X18D missing" in out


def test_an_unparsed_line_fails(tmp_path):
    code, out = fit(tmp_path, GOOD[:2] + ["Info: \t          MULT18X18D: many of 156"] + GOOD[3:])
    assert code == 1
    assert "unparsed" in out
