# MODEL
MODEL_BUILD ?= $(BUILD)/model
MODEL_SEED  ?= 1
MODEL_JOBS  ?= 8

.PHONY: model-test model-vectors model-targets model-release model-field

TEST_TARGETS += model-test

# The long cases of the guard protection tests are marked full and run in
# guard-protection instead.
model-test:
	$(PYTHON) -m pytest -q model/tests -m "not full"

model-vectors:
	$(PYTHON) -m model.vectors $(MODEL_BUILD)/vectors --seed $(MODEL_SEED)

# Full closed-loop campaign, outside CI (about 40 minutes on eight cores)
model-targets:
	$(PYTHON) -m model.campaign --out $(MODEL_BUILD)/targets --jobs $(MODEL_JOBS)

# The release campaign, outside CI (28 minutes on six cores in the release
# run): the 20 cases at 24 and 26 taps with the step-size schedule on two
# draws of the wanted signal, and the restart of the long-delay cases at 24
# taps. A campaign with misses exits 1 after writing its results, so only a
# run without results stops the target before the reports.
MODEL_RELEASE        := $(MODEL_BUILD)/release
MODEL_SCHEDULE       ?= 0x5cba
MODEL_RESTART_CASES  := c02 c03 c05 c08 c09 c12 c13 c15 c18 c19
MODEL_CAMPAIGN       := $(PYTHON) -m model.campaign --jobs $(MODEL_JOBS) --schedule $(MODEL_SCHEDULE) --sweep serial

model-release:
	rm -rf $(MODEL_RELEASE)
	mkdir -p $(MODEL_RELEASE)
	for seed in 2000 3000; do \
	    $(MODEL_CAMPAIGN) --out $(MODEL_RELEASE)/s$$seed --signal-seed $$seed > $(MODEL_RELEASE)/s$$seed.log 2>&1 \
	        || test -f $(MODEL_RELEASE)/s$$seed/results.json || exit 1; \
	done
	$(MODEL_CAMPAIGN) --out $(MODEL_RELEASE)/restart --signal-seed 2000 --restart --taps 24 \
	    --only $(MODEL_RESTART_CASES) > $(MODEL_RELEASE)/restart.log 2>&1 \
	    || test -f $(MODEL_RELEASE)/restart/results.json
	status=0; \
	$(PYTHON) -m model.campaign --report --out $(MODEL_RELEASE)/s2000 $(MODEL_RELEASE)/s3000 \
	    > $(MODEL_RELEASE)/report.txt || status=1; \
	$(PYTHON) -m model.campaign --report --out $(MODEL_RELEASE)/restart \
	    > $(MODEL_RELEASE)/restart-report.txt || status=1; \
	cat $(MODEL_RELEASE)/report.txt $(MODEL_RELEASE)/restart-report.txt; exit $$status

# The field campaign, outside CI: the same 20 cases at 26 taps only, on both
# draws of the wanted signal, and the restart of the long-delay cases at 26
# taps. The serial sweep is that of the field image too.
MODEL_FIELD := $(MODEL_BUILD)/field

model-field:
	rm -rf $(MODEL_FIELD)
	mkdir -p $(MODEL_FIELD)
	for seed in 2000 3000; do \
	    $(MODEL_CAMPAIGN) --taps 26 --out $(MODEL_FIELD)/s$$seed --signal-seed $$seed > $(MODEL_FIELD)/s$$seed.log 2>&1 \
	        || test -f $(MODEL_FIELD)/s$$seed/results.json || exit 1; \
	done
	$(MODEL_CAMPAIGN) --out $(MODEL_FIELD)/restart --signal-seed 2000 --restart --taps 26 \
	    --only $(MODEL_RESTART_CASES) > $(MODEL_FIELD)/restart.log 2>&1 \
	    || test -f $(MODEL_FIELD)/restart/results.json
	status=0; \
	$(PYTHON) -m model.campaign --report --out $(MODEL_FIELD)/s2000 $(MODEL_FIELD)/s3000 \
	    > $(MODEL_FIELD)/report.txt || status=1; \
	$(PYTHON) -m model.campaign --report --out $(MODEL_FIELD)/restart \
	    > $(MODEL_FIELD)/restart-report.txt || status=1; \
	cat $(MODEL_FIELD)/report.txt $(MODEL_FIELD)/restart-report.txt; exit $$status
