# Clock tree checks of a built chip: every mode at every corner, then the trunk wires
#   make -f scripts/clocks.mk clock-check [ODB=...] [SPEF_DIR=...]
# SPEF_DIR holds one CORNER.spef a corner; without it the parasitics are
# estimated from placement and every line says so.
include flow/config.mk

ODB ?= build/flow/results/6_final.odb
SPEF_DIR ?=
CLOCK_BUILD ?= build/clocks/check
CLOCK_SESSIONS ?= 4
OPENROAD_CHECK := openroad -no_init -exit -threads 1

# limits may be tightened from the command line, never loosened
export CLOCK_MAX_INSERTION_NS CLOCK_MAX_SKEW_NS CLOCK_MAX_PIN_SLEW_NS

CLOCK_MODES := func shift bist jtag
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-$(mode)-$(corner)))

.PHONY: clock-check clock-runs clock-trunk $(CLOCK_RUNS)

clock-check:
	@rm -rf $(CLOCK_BUILD)
	@mkdir -p $(CLOCK_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory -f scripts/clocks.mk -k -j $(CLOCK_SESSIONS) clock-runs ODB=$(ODB) SPEF_DIR=$(SPEF_DIR) || status=1; \
	$(MAKE) --no-print-directory -f scripts/clocks.mk clock-trunk ODB=$(ODB) || status=1; \
	grep -h -E "^(PASS|FAIL)" $(CLOCK_BUILD)/*.log > $(CLOCK_BUILD)/summary.txt; \
	echo "clock-check: $$(grep -c ^PASS $(CLOCK_BUILD)/summary.txt) passed, $$(grep -c ^FAIL $(CLOCK_BUILD)/summary.txt) failed, logs in $(CLOCK_BUILD)"; \
	exit $$status

clock-runs: $(CLOCK_RUNS)

# One openroad session a mode and corner, since one session with several
# corners mixes their latencies on the forwarded clock.
$(CLOCK_RUNS):
	@mkdir -p $(CLOCK_BUILD)
	@mode=$(word 2,$(subst -, ,$@)); corner=$(word 3,$(subst -, ,$@)); \
	log=$(CLOCK_BUILD)/$$mode.$$corner.log; \
	CLOCK_ODB=$(ODB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	CLOCK_SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$$corner.spef) \
	$(OPENROAD_CHECK) scripts/check_clocks.tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "^check_clocks: all passed" $$log; then status=2; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL $@ ended with exit $$status" >> $$log; fi; \
	grep -E "^(PASS|FAIL)" $$log; \
	[ $$status -eq 0 ]

clock-trunk:
	@mkdir -p $(CLOCK_BUILD)
	@TRUNK_ODB=$(ODB) $(OPENROAD_CHECK) scripts/check_trunk.tcl > $(CLOCK_BUILD)/trunk.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "^PASS clock trunks" $(CLOCK_BUILD)/trunk.log; then status=2; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL clock-trunk ended with exit $$status" >> $(CLOCK_BUILD)/trunk.log; fi; \
	grep -E "^(PASS|FAIL)|trunk nets|more narrow|pin tapers|taper joining" $(CLOCK_BUILD)/trunk.log; \
	[ $$status -eq 0 ]
