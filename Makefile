# Nkongsamba-MSD build: model, cases, benches, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/nkongsamba.toml
JOBS ?= 4

.PHONY: all cases test-model unit formal-level ci ci-checks ci-function ci-early signoff final-floorplan-check final-scan-check clean

all: ci

# reference model and generated cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_levels.py

# unit benches of the front end, lane, host port and reply path, BIST and TAP,
# the reset edges, the four-state chip check and the lane's level proof;
# each has its own build folder, so they may run side by side
UNIT_PARTS := unit-front unit-lane unit-host unit-test unit-reset unit-xcheck formal-level
.PHONY: $(UNIT_PARTS)
unit: $(UNIT_PARTS)

unit-front:
	$(MAKE) --no-print-directory -f tests/unit/front.mk front-all

unit-lane:
	$(MAKE) --no-print-directory -f tests/unit/lane.mk lane-test

unit-host:
	$(MAKE) --no-print-directory -f tests/unit/host.mk host-test

unit-test:
	$(MAKE) --no-print-directory -f tests/unit/test.mk test-unit

unit-reset:
	$(MAKE) --no-print-directory -f tests/unit/reset.mk reset-test

unit-xcheck:
	$(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk xcheck

# unbounded proof that the branch unit's level A mutant changes no lane
# output, and the same miter's counterexample on a level A that takes LB
formal-level:
	$(MAKE) --no-print-directory -f tests/unit/formal.mk formal-level

# function checks of the sign-off tool: lock, design, bench, mutants
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci-function

include tb/bench.mk
include scripts/bsdl.mk
include flow/flow.mk
include flow/gds.mk
include flow/views.mk
include tests/scan/scan.mk
include tests/netlist/netlist.mk
include scripts/clocks.mk
include scripts/supply.mk
include scripts/capture.mk

# constraints and taps on the placed chip
ci-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/ci-early

# What CI runs on every landing, each part timed. Placement takes 8
# threads, the sign-off's function checks CI_JOBS, and the unit benches
# and the rest share what is left.
CI_PARTS := test-model pads-check ci-function ci-early $(UNIT_PARTS)
CI_JOBS ?= 6
ci-checks: $(addprefix ci-timed-,$(CI_PARTS))

ci-timed-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* JOBS=$(CI_JOBS); status=$$?; \
	echo "ci: $* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

ci:
	$(MAKE) --no-print-directory -O -j 5 ci-checks

# The whole sign-off, outside CI: the chip to GDS, the sign-off command,
# then the project's own checks on the final netlist and layout. Every
# check runs, and the target fails if any of them fails.
SIGNOFF_OUT := build/signoff/nkongsamba
PROJECT_CHECKS := scan-flush netlist-mbist netlist-xcheck netlist-bist-activity netlist-workload-activity \
  clock-check capture-check supply-check tm2-check final-floorplan-check final-scan-check bsdl-check
FINAL_ACTIVITY := build/netlist/6_final
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# Checks of the final netlist and layout run beside the sign-off command,
# one at a time; those that read its SPEF run after it.
SPEF_CHECKS := clock-check capture-check supply-check
LAYOUT_CHECKS := $(filter-out $(SPEF_CHECKS),$(PROJECT_CHECKS))
CHECK_ACTIVITY := WORKLOAD_ACTIVITY=$(FINAL_ACTIVITY)/workload.vcd BIST_ACTIVITY=$(FINAL_ACTIVITY)/bist.vcd

signoff:
	$(MAKE) --no-print-directory flow gds
	@status=0; mkdir -p build/signoff; \
	( checks=0; for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(CHECK_ACTIVITY) || { echo "project check $$check fails"; checks=1; }; \
	  done; exit $$checks ) > build/signoff/layout_checks.log 2>&1 & layout=$$!; \
	$(SIGNOFF) run $(CONFIG) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	wait $$layout || status=1; \
	cat build/signoff/layout_checks.log; \
	for check in $(SPEF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(CHECK_ACTIVITY) \
	    || { echo "project check $$check fails"; status=1; }; \
	done; \
	exit $$status

final-floorplan-check:
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/6_final.def

final-scan-check:
	python3 scripts/check_scan.py --def $(FLOW_RESULTS)/6_final.def --chains $(FLOW_BUILD)/reports/scan_chains.txt

clean:
	rm -rf build/*
