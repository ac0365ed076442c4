# Top-level flow. Each area's rules live in mk/.
BUILD ?= build
PYTHON ?= python3
TAPS ?= 24
IMAGE ?= $(if $(filter 26,$(TAPS)),1,0)
export TMPDIR ?= /tmp

TEST_TARGETS :=

.PHONY: all test clean

all: test

include $(sort $(wildcard mk/*.mk))

test: $(TEST_TARGETS)

clean:
	rm -rf $(BUILD)/*
