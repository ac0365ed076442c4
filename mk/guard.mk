# GUARD UNIT
GUARD_BUILD ?= $(BUILD)/guard
GUARD_CASES ?= sequence resets rounds step burst limits settings startup freeze
GUARD_FIELD_CASES ?= sequence rounds step burst startup freeze
GUARD_SCALE ?= 1.0
GUARD_FREQ  ?= 164
GUARD_SEED  ?= 1
GUARD_RTL   := $(sort $(wildcard rtl/guard/*.v))

.PHONY: guard-sim guard-sim-field guard-model guard-protection guard-protection-lists guard-ooc

TEST_TARGETS += guard-model guard-sim guard-sim-field

guard-model:
	$(PYTHON) -m pytest -q model/tests/test_guard.py

# Every protection case, outside CI (GUARD_TEST_JOBS processes, 3 by default)
guard-protection:
	$(PYTHON) -m pytest -q model/tests/test_guard_protection.py

# The listed misses that the protection tests read, and every case's figure
guard-protection-lists:
	mkdir -p $(GUARD_BUILD)
	PYTHONPATH=. $(PYTHON) model/tests/test_guard_protection.py $(GUARD_BUILD)/protection-figures.txt \
	    > $(GUARD_BUILD)/protection-misses.txt
	cp $(GUARD_BUILD)/protection-figures.txt runs/guard/protection-figures.txt
	cp $(GUARD_BUILD)/protection-misses.txt tests/cases/guard_protection_misses.txt

guard-sim:
	$(PYTHON) tb/unit/guard/run_cases.py --out $(GUARD_BUILD)/sim --scale $(GUARD_SCALE) $(GUARD_CASES)

# The estimate cases at the 26 lags of the field image, mixed spacing only
guard-sim-field:
	$(PYTHON) tb/unit/guard/run_cases.py --out $(GUARD_BUILD)/sim26 --taps 26 --spacings 0 \
	    --scale $(GUARD_SCALE) $(GUARD_FIELD_CASES)

GUARD_TAPS  ?= 24
GUARD_OOC    = $(GUARD_BUILD)/ooc-$(GUARD_TAPS)-$(GUARD_SEED)

# Out of context at a third above 122.88 MHz, one multiplier block allowed.
# GUARD_TAPS sets the lags of the isolation estimate, 26 for the field image.
guard-ooc:
	mkdir -p $(GUARD_OOC)
	yosys -q -l $(GUARD_OOC)/yosys.log -p "read_verilog $(GUARD_RTL); chparam -set TAPS $(GUARD_TAPS) guard; \
	    synth_ecp5 -top guard -nowidelut -json $(GUARD_OOC)/guard.json; \
	    tee -q -o $(GUARD_OOC)/stat.txt stat"
	echo 'ctx.addClock("clk", $(GUARD_FREQ))' > $(GUARD_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json $(GUARD_OOC)/guard.json --pre-pack $(GUARD_OOC)/clocks.py \
	    --seed $(GUARD_SEED) --placer static --report $(GUARD_OOC)/report.json \
	    --log $(GUARD_OOC)/nextpnr.log
