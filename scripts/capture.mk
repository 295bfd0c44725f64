# Scan capture timing of the final chip at the slow and fast corners
#   make -f scripts/capture.mk capture-check [SPEF_DIR=...]
include flow/config.mk

CAPTURE_ODB ?= build/flow/results/6_final.odb
CAPTURE_BUILD ?= build/capture
CAPTURE_SPEF_DIR = $(or $(SPEF_DIR),build/signoff/nkongsamba/parasitics)
CAPTURE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CAPTURE_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
CAPTURE_LIBS_fast_1p32V_m40C := $(FAST_LIBS)

.PHONY: capture-check $(addprefix capture-,$(CAPTURE_CORNERS))

capture-check: $(addprefix capture-,$(CAPTURE_CORNERS))
	@cat $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_BUILD)/$(corner).log) | grep -E "^(PASS|FAIL)" > $(CAPTURE_BUILD)/summary.txt
	@echo "capture-check: $$(grep -c ^PASS $(CAPTURE_BUILD)/summary.txt) passed, logs in $(CAPTURE_BUILD)"

# one session a corner, with that corner's Liberty and parasitics alone
$(addprefix capture-,$(CAPTURE_CORNERS)):
	@mkdir -p $(CAPTURE_BUILD)
	@corner=$(patsubst capture-%,%,$@); log=$(CAPTURE_BUILD)/$$corner.log; \
	CAPTURE_CORNER=$$corner CAPTURE_ODB=$(CAPTURE_ODB) CAPTURE_SPEF=$(CAPTURE_SPEF_DIR)/$$corner.spef \
	CAPTURE_LIBS="$(CAPTURE_LIBS_$(patsubst capture-%,%,$@))" \
	openroad -no_init -exit -threads 2 scripts/check_capture.tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "^check_capture: all passed" $$log; then status=2; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL $@ ended with exit $$status" >> $$log; fi; \
	grep -E "^(PASS|FAIL)|bounded" $$log; \
	[ $$status -eq 0 ]
