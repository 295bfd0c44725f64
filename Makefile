# Nkongsamba-MSD build: model, cases, benches, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/nkongsamba.toml
JOBS ?= 4

.PHONY: all cases test-model unit ci ci-checks ci-function ci-early signoff clean

all: ci

# reference model and generated cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# unit benches of the front end, lane, host port and reply path, BIST and TAP,
# and the four-state chip check
unit:
	$(MAKE) --no-print-directory -f tests/unit/front.mk front-all
	$(MAKE) --no-print-directory -f tests/unit/lane.mk lane-test
	$(MAKE) --no-print-directory -f tests/unit/host.mk host-test
	$(MAKE) --no-print-directory -f tests/unit/test.mk test-unit
	$(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck

# function checks of the sign-off tool: lock, design, bench, mutants
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci-function

include tb/bench.mk
include flow/flow.mk

# constraints and taps on the placed chip
ci-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/ci-early

# What CI runs on every landing. The three strands share the machine:
# the flow takes 8 threads, sign-off 4 and the unit benches the rest.
ci-checks: test-model unit ci-function ci-early

ci:
	$(MAKE) --no-print-directory -O -j 4 ci-checks

# the whole sign-off, outside CI
signoff:
	$(SIGNOFF) run $(CONFIG) -j 8

clean:
	rm -rf build/*
