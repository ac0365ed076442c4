# MODEL
MODEL_BUILD ?= $(BUILD)/model
MODEL_SEED  ?= 1
MODEL_JOBS  ?= 8

.PHONY: model-test model-vectors model-targets

TEST_TARGETS += model-test

model-test:
	$(PYTHON) -m pytest -q model/tests

model-vectors:
	$(PYTHON) -m model.vectors $(MODEL_BUILD)/vectors --seed $(MODEL_SEED)

# Full closed-loop campaign, outside CI (about 40 minutes on eight cores)
model-targets:
	$(PYTHON) -m model.campaign --out $(MODEL_BUILD)/targets --jobs $(MODEL_JOBS)
