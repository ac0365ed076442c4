# CANCELLER UNIT
CXL_BUILD   := $(BUILD)/canceller
CXL_CASES   ?= model plain mute mode full stress clip slow
CXL_SAMPLES ?= 1200
CXL_FREQ    ?= 164
CXL_SEED    ?= 1

.PHONY: canceller-sim canceller-sim-field canceller-ooc canceller-ooc-field canceller-stat

TEST_TARGETS += canceller-sim

canceller-sim:
	$(PYTHON) tb/unit/canceller/run_cases.py --out $(CXL_BUILD)/sim --samples $(CXL_SAMPLES) $(CXL_CASES)

canceller-sim-field:
	$(PYTHON) tb/unit/canceller/run_cases.py --out $(CXL_BUILD)/sim26 --taps 26 --samples $(CXL_SAMPLES) $(CXL_CASES)

# Out of context at a third above 122.88 MHz, release and field taps.
canceller-ooc:
	sh flow/ooc/canceller/run.sh $(CXL_BUILD)/ooc24-$(CXL_SEED) 24 $(CXL_FREQ) $(CXL_SEED)

canceller-ooc-field:
	sh flow/ooc/canceller/run.sh $(CXL_BUILD)/ooc26-$(CXL_SEED) 26 $(CXL_FREQ) $(CXL_SEED)

# Cells per module, hierarchy kept, both tap counts.
canceller-stat:
	sh flow/ooc/canceller/stat.sh $(CXL_BUILD)/stat24 24
	sh flow/ooc/canceller/stat.sh $(CXL_BUILD)/stat26 26
