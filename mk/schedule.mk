# STEP-SIZE SCHEDULE
SCHEDULE_BUILD ?= $(BUILD)/schedule
SCHEDULE_SCALE ?= 1.0

.PHONY: schedule-lint schedule-sim

TEST_TARGETS += schedule-sim

schedule-lint:
	verilator --lint-only -Wall --top-module step_schedule rtl/canceller/step_schedule.v

schedule-sim: schedule-lint
	$(PYTHON) tb/unit/schedule/run_cases.py --out $(SCHEDULE_BUILD)/sim --scale $(SCHEDULE_SCALE)

# Out of context at a third above 122.88 MHz
SCHEDULE_FREQ ?= 164
SCHEDULE_SEED ?= 1

.PHONY: schedule-ooc

schedule-ooc:
	sh flow/ooc/schedule/run.sh $(SCHEDULE_BUILD)/ooc-$(SCHEDULE_SEED) $(SCHEDULE_FREQ) $(SCHEDULE_SEED)
