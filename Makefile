# Top-level flow. Each unit's rules live in mk/.
BUILD ?= build
PYTHON ?= python3
TAPS ?= 24

.PHONY: all test lint model-test sim synth pnr full clean

all: test

include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/*
