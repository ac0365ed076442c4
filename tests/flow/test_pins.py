import os
import subprocess

import pytest

from conftest import ROOT

LPF = os.path.join(ROOT, "constraints", "repeater_top.lpf")


def pins(tmp_path, text=None, env=None):
    lpf = LPF
    if text is not None:
        lpf = str(tmp_path / "bad.lpf")
        with open(lpf, "w") as handle:
            handle.write(text)
    result = subprocess.run(["make", "-C", ROOT, f"BUILD={tmp_path}/build", f"FLOW_LPF={lpf}", "pins"],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, env=env, timeout=300)
    return result.returncode, result.stdout + result.stderr


def planted(old, new):
    with open(LPF) as handle:
        text = handle.read()
    assert old in text, old
    return text.replace(old, new)


# Each bad LPF and a phrase that its report must contain
CASES = {
    "output on the complement pin": ('"tx_data[0]" SITE "F30"', '"tx_data[0]" SITE "E30"', "not the true side"),
    "output on a C/D pair": ('"tx_clk[0]" SITE "D29"', '"tx_clk[0]" SITE "K32"', "not the true side"),
    "3.3 V port in a 2.5 V standard": ('"spi_sck" IO_TYPE=LVCMOS33', '"spi_sck" IO_TYPE=LVCMOS25',
                                       "which is at 3.3 V"),
    "receive clock off its PCLK pin": ('"rx_clk[0]" SITE "P6"', '"rx_clk[0]" SITE "H6"', "expected PCLKT7_0"),
    "receive lane in the wrong bank": ('"rx_data[0]" SITE "K5"', '"rx_data[0]" SITE "W3"', "the pin plan has 7"),
    "pair shared by two ports": ('"rx_data[1]" SITE "J4"', '"rx_data[1]" SITE "L4"', "also used by"),
    "clock port without a frequency": ('FREQUENCY PORT "rx_clk[3]" 122.88 MHZ;', '', "no FREQUENCY"),
    "clock net at a wrong frequency": ('FREQUENCY NET "clk_slv" 92.16 MHZ;', 'FREQUENCY NET "clk_slv" 90 MHZ;',
                                       "expected 92.16 MHz"),
    "port without a site": ('LOCATE COMP "alarm[3]" SITE "AC6";', '', "alarm[3]: no pin"),
    "line the checker cannot read": ('LOCATE COMP "mute[3]" SITE "AB7";', 'LOCATE "mute[3]" AB7;',
                                     "unparsed line"),
}


def test_committed_lpf_passes(tmp_path):
    code, output = pins(tmp_path)
    assert code == 0, output
    assert "50 ports, 50 placed" in output


@pytest.mark.parametrize("name", sorted(CASES))
def test_planted_fault_fails(tmp_path, name):
    old, new, phrase = CASES[name]
    code, output = pins(tmp_path, planted(old, new))
    assert code != 0, f"{name}: accepted\n{output}"
    assert phrase in output, f"{name}: report lacks '{phrase}'\n{output}"


def test_missing_database_fails(tmp_path):
    env = dict(os.environ, TRELLIS_DB=str(tmp_path / "no-such-database"))
    code, output = pins(tmp_path, env=env)
    assert code != 0 and "pins:" in output, output
