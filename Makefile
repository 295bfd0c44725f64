# Nkongsamba-MSD build: model, cases, benches, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/nkongsamba.toml
JOBS ?= 8

.PHONY: all cases test-model bench-signoff ci ci-function ci-early signoff clean

all: ci

# reference model and generated cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# function checks of the sign-off tool: lock, design, bench
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/ci-function

include tb/bench.mk
include flow/flow.mk

# constraints and taps on the placed chip
ci-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/ci-early

# what CI runs on every landing
ci: test-model ci-function ci-place ci-early

# the whole sign-off, outside CI
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
