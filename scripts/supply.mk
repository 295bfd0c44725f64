# Supply check of the final chip on both activity sets at every corner
SHELL := /bin/bash
include flow/config.mk

SUPPLY_BUILD ?= build/power/supply
SUPPLY_ODB ?= $(FLOW_BUILD)/results/6_final.odb
SUPPLY_SCOPE ?= nkongsamba_tb/dut

# one activity file a set: a VCD of its run, or a vectorless stand-in (.tcl)
WORKLOAD_ACTIVITY ?= build/netlist/workload.vcd
BIST_ACTIVITY ?= build/netlist/bist.vcd

# Every set runs at every corner, because the peak current need not come
# at the typical corner where sign-off takes its power.
SUPPLY_CORNERS ?= slow typ fast
SUPPLY_RUNS := $(foreach set,workload bist,$(foreach corner,$(SUPPLY_CORNERS),$(set)_$(corner)))

SUPPLY_LIBS_slow := $(SLOW_LIBS)
SUPPLY_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SUPPLY_LIBS_fast := $(FAST_LIBS)

# sign-off's extracted parasitics, a file a corner; with no SPEF_DIR they
# are estimated from placement
SPEF_DIR ?=
SUPPLY_SPEF_slow := $(if $(SPEF_DIR),$(SPEF_DIR)/slow_1p08V_125C.spef)
SUPPLY_SPEF_typ := $(if $(SPEF_DIR),$(SPEF_DIR)/typ_1p20V_25C.spef)
SUPPLY_SPEF_fast := $(if $(SPEF_DIR),$(SPEF_DIR)/fast_1p32V_m40C.spef)

SUPPLY_ACTIVITY_workload := $(WORKLOAD_ACTIVITY)
SUPPLY_ACTIVITY_bist := $(BIST_ACTIVITY)
SUPPLY_SDC_workload := constraints/func.sdc
SUPPLY_SDC_bist := constraints/bist.sdc

SUPPLY_RUN := SUPPLY_BUILD=$(SUPPLY_BUILD) SUPPLY_ODB=$(SUPPLY_ODB) SUPPLY_SCOPE=$(SUPPLY_SCOPE) \
  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_supply.tcl

.PHONY: supply-check tm2-check

supply-check: $(addprefix supply-,$(SUPPLY_RUNS))
	SUPPLY_STEP=judge SUPPLY_SETS="$(SUPPLY_RUNS)" $(SUPPLY_RUN) | tee $(SUPPLY_BUILD)/supply.txt; \
	  exit $${PIPESTATUS[0]}

# one run a set and corner, such as supply-bist_fast
supply_set = $(firstword $(subst _, ,$1))
supply_corner = $(lastword $(subst _, ,$1))

supply-%:
	test -n "$(SUPPLY_LIBS_$(call supply_corner,$*))" || { echo "FAIL supply: no corner in $*"; exit 1; }
	test -n "$(SUPPLY_ACTIVITY_$(call supply_set,$*))" || { echo "FAIL supply: no activity set in $*"; exit 1; }
	mkdir -p $(SUPPLY_BUILD)/$*
	SUPPLY_STEP=analyze SUPPLY_SET=$* SUPPLY_CORNER=$(call supply_corner,$*) \
	  SUPPLY_LIBS="$(SUPPLY_LIBS_$(call supply_corner,$*))" SUPPLY_SPEF=$(SUPPLY_SPEF_$(call supply_corner,$*)) \
	  SUPPLY_ACTIVITY=$(SUPPLY_ACTIVITY_$(call supply_set,$*)) SUPPLY_SDC=$(SUPPLY_SDC_$(call supply_set,$*)) \
	  $(SUPPLY_RUN) > $(SUPPLY_BUILD)/$*/supply.log 2>&1 || { grep -E "^FAIL|Error" $(SUPPLY_BUILD)/$*/supply.log; exit 1; }

# wide TopMetal2 spacing on the final DEF
SUPPLY_DEF ?= $(FLOW_BUILD)/results/6_final.def
tm2-check:
	python3 scripts/check_tm2_spacing.py $(SUPPLY_DEF) --lef $(TECH_LEF)
