import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCRIPT = os.path.join(HERE, "check_pins.py")
GOOD = os.path.join(ROOT, "constraints", "repeater_top.lpf")
TOP = os.path.join(ROOT, "rtl", "repeater_top.v")


def run(text=None, env=None):
    path = GOOD
    if text is not None:
        handle = tempfile.NamedTemporaryFile("w", suffix=".lpf", delete=False)
        handle.write(text)
        handle.close()
        path = handle.name
    result = subprocess.run([sys.executable, SCRIPT, path, "--top", TOP],
                            capture_output=True, text=True, env=env)
    if text is not None:
        os.unlink(path)
    return result.returncode, result.stdout


def planted(old, new):
    text = open(GOOD).read()
    assert old in text, old
    return text.replace(old, new)


# Each bad LPF and a phrase that its report must contain
CASES = {
    "output on the complement pin": (planted('"tx_data[0]" SITE "F30"', '"tx_data[0]" SITE "E30"'),
                                     "complement side"),
    "output on a C/D pair": (planted('"tx_clk[0]" SITE "D29"', '"tx_clk[0]" SITE "K32"'),
                             "not a true-LVDS A/B pair"),
    "3.3 V port in a 2.5 V standard": (planted('"spi_sck" IO_TYPE=LVCMOS33', '"spi_sck" IO_TYPE=LVCMOS25'),
                                       "bank 0 is at 3.3 V"),
    "receive clock off its PCLK pin": (planted('"rx_clk[0]" SITE "P6"', '"rx_clk[0]" SITE "H6"'),
                                       "expected PCLKT7_0"),
    "receive lane in the wrong bank": (planted('"rx_data[0]" SITE "K5"', '"rx_data[0]" SITE "W3"'),
                                       "the plan puts it in bank 7"),
    "pair shared by two ports": (planted('"rx_data[1]" SITE "J4"', '"rx_data[1]" SITE "L4"'),
                                 "already used"),
    "clock without a frequency": (planted('FREQUENCY PORT "rx_clk[3]" 122.88 MHZ;', ''),
                                  "rx_clk[3] has no FREQUENCY"),
    "port without a site": (planted('LOCATE COMP "alarm[3]" SITE "AC6";', ''),
                            "alarm[3] has no site"),
    "line the checker cannot read": (planted('LOCATE COMP "mute[3]" SITE "AB7";', 'LOCATE "mute[3]" AB7;'),
                                     "cannot parse"),
}


def test_good_lpf_passes():
    code, output = run()
    assert code == 0, output
    assert "PASS" in output


def test_planted_faults_fail():
    for name, (text, phrase) in CASES.items():
        code, output = run(text)
        assert code != 0, f"{name}: accepted\n{output}"
        assert phrase in output, f"{name}: report lacks '{phrase}'\n{output}"


def test_missing_database_fails():
    env = dict(os.environ, TRELLIS_DB=os.path.join(ROOT, "no-such-database"))
    code, output = run(env=env)
    assert code != 0 and "no package database" in output, output


if __name__ == "__main__":
    test_good_lpf_passes()
    test_planted_faults_fail()
    test_missing_database_fails()
    print(f"test_check_pins: PASS, good LPF accepted, {len(CASES)} planted faults and a missing database rejected")
