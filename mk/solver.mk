# SOLVER UNIT
SLV_BUILD   := $(BUILD)/solver
SLV_CASES   ?= model stream burst reset gaps
SLV_SAMPLES ?= 1200
SLV_FREQ    ?= 123
SLV_SEED    ?= 1

.PHONY: solver-sim solver-sim-field solver-ooc solver-ooc-field

TEST_TARGETS += solver-sim

solver-sim:
	$(PYTHON) tb/unit/solver/run_cases.py --out $(SLV_BUILD)/sim --samples $(SLV_SAMPLES) $(SLV_CASES)

solver-sim-field:
	$(PYTHON) tb/unit/solver/run_cases.py --out $(SLV_BUILD)/sim26 --taps 26 --samples $(SLV_SAMPLES) $(SLV_CASES)

# Out of context at a third above 92.16 MHz, release and field taps.
solver-ooc:
	sh flow/ooc/solver/run.sh $(SLV_BUILD)/ooc24 24 $(SLV_FREQ) $(SLV_SEED)

solver-ooc-field:
	sh flow/ooc/solver/run.sh $(SLV_BUILD)/ooc26 26 $(SLV_FREQ) $(SLV_SEED)
