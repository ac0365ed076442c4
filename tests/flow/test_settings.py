import os
import re

from conftest import ROOT


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def variable(text, name):
    match = re.search(rf"^{name}\s*[:?]?=\s*(.*)$", text, re.M)
    assert match, f"{name} is not set"
    return match.group(1).strip()


def pnr_recipe():
    return read("mk/flow.mk").split("define flow_pnr", 1)[1].split("endef", 1)[0]


def test_device_is_the_production_part():
    assert variable(read("mk/flow.mk"), "NEXTPNR_DEVICE") == "--85k --package CABGA756 --speed 8"


def test_no_waiver_options():
    for path in ("mk/flow.mk", "flow/synth.tcl"):
        text = read(path)
        for option in ("allow-fail", "lpf-allow-unconstrained", "ignore-loops", "ignore-rel-clk", "--freq"):
            assert option not in text, f"{path} uses {option}"


def test_nextpnr_run_keeps_every_input_and_report():
    recipe = pnr_recipe()
    for option in ("$(NEXTPNR_DEVICE)", "--json $(1)", "--lpf $(FLOW_LPF)", "--seed $(3)",
                   "--pre-place flow/floorplan.py", "--report $(2)/report.json",
                   "--detailed-timing-report", "--sdf $(2)/routed.sdf", "--write $(2)/routed.json", "--textcfg"):
        assert option in recipe, f"nextpnr run lacks {option}"


def test_four_distinct_seeds():
    text = read("mk/flow.mk")
    committed = variable(text, "FLOW_SEED")
    seeds = variable(text, "FLOW_SEEDS").replace("$(FLOW_SEED)", committed).split()
    assert len(seeds) == 4 and len(set(seeds)) == 4


def test_synthesis_targets_ecp5_from_the_top():
    text = read("flow/synth.tcl")
    assert re.search(r"^synth_ecp5 -top \$top", text, re.M)
    assert "hierarchy -check" in text
    assert variable(read("mk/flow.mk"), "FLOW_TOP") == "repeater_top"


def test_nextpnr_python_hash_is_fixed():
    recipe = pnr_recipe()
    before = recipe.split("nextpnr-ecp5", 1)[0]
    assert re.search(r"\bPYTHONHASHSEED=\d+\s", before), "nextpnr's Python hashes strings at random"
