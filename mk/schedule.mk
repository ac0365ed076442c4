# STEP-SIZE SCHEDULE
SCHEDULE_BUILD ?= $(BUILD)/schedule
SCHEDULE_SCALE ?= 1.0

.PHONY: schedule-lint schedule-sim schedule-equiv

TEST_TARGETS += schedule-sim schedule-equiv

schedule-lint:
	verilator --lint-only -Wall --top-module step_schedule rtl/canceller/step_schedule.v

schedule-sim: schedule-lint
	$(PYTHON) tb/unit/schedule/run_cases.py --out $(SCHEDULE_BUILD)/sim --scale $(SCHEDULE_SCALE)

# EQUIVALENCE WITH THE STAGE C RISE TEST
# k-induction in sby against the unit of 3df026e, then a run that must fail
# on mu_shift with the reference's rise test taken at equality. A run past
# SCHEDULE_EQUIV_TIMEOUT seconds fails.
SCHEDULE_EQUIV_TIMEOUT ?= 600

schedule-equiv: tb/unit/schedule/schedule_equiv.v tb/unit/schedule/schedule_equiv.sby
	$(PYTHON) tb/unit/schedule/run_equiv.py --out $(SCHEDULE_BUILD)/equiv --timeout $(SCHEDULE_EQUIV_TIMEOUT)

# Out of context at a third above 122.88 MHz
SCHEDULE_FREQ ?= 164
SCHEDULE_SEED ?= 1

.PHONY: schedule-ooc

schedule-ooc:
	sh flow/ooc/schedule/run.sh $(SCHEDULE_BUILD)/ooc-$(SCHEDULE_SEED) $(SCHEDULE_FREQ) $(SCHEDULE_SEED)
