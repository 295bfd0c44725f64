# Supply check of the final chip on both activity sets: make -f scripts/supply.mk supply-check
SHELL := /bin/bash
include flow/config.mk

SUPPLY_BUILD ?= build/power/supply
SUPPLY_ODB ?= $(FLOW_BUILD)/results/6_final.odb
# typical-corner parasitics; left empty, they are estimated from placement
SUPPLY_SPEF ?=
SUPPLY_SCOPE ?= nkongsamba_tb/dut

# one activity file a set: a VCD of its run, or a vectorless stand-in (.tcl)
WORKLOAD_ACTIVITY ?= build/netlist/workload.vcd
BIST_ACTIVITY ?= build/netlist/bist.vcd

export TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

SUPPLY_RUN := SUPPLY_BUILD=$(SUPPLY_BUILD) SUPPLY_ODB=$(SUPPLY_ODB) SUPPLY_SPEF=$(SUPPLY_SPEF) \
  SUPPLY_SCOPE=$(SUPPLY_SCOPE) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_supply.tcl

.PHONY: supply-check supply-workload supply-bist tm2-check

supply-check: supply-workload supply-bist
	SUPPLY_STEP=judge SUPPLY_SETS="workload bist" $(SUPPLY_RUN) | tee $(SUPPLY_BUILD)/supply.txt; \
	  exit $${PIPESTATUS[0]}

supply-workload:
	mkdir -p $(SUPPLY_BUILD)/workload
	SUPPLY_STEP=analyze SUPPLY_SET=workload SUPPLY_ACTIVITY=$(WORKLOAD_ACTIVITY) SUPPLY_SDC=constraints/func.sdc \
	  $(SUPPLY_RUN) > $(SUPPLY_BUILD)/workload/supply.log 2>&1 || { grep -E "^FAIL|Error" $(SUPPLY_BUILD)/workload/supply.log; exit 1; }

supply-bist:
	mkdir -p $(SUPPLY_BUILD)/bist
	SUPPLY_STEP=analyze SUPPLY_SET=bist SUPPLY_ACTIVITY=$(BIST_ACTIVITY) SUPPLY_SDC=constraints/bist.sdc \
	  $(SUPPLY_RUN) > $(SUPPLY_BUILD)/bist/supply.log 2>&1 || { grep -E "^FAIL|Error" $(SUPPLY_BUILD)/bist/supply.log; exit 1; }

# wide TopMetal2 spacing on the final DEF
SUPPLY_DEF ?= $(FLOW_BUILD)/results/6_final.def
tm2-check:
	python3 scripts/check_tm2_spacing.py $(SUPPLY_DEF) --lef $(TECH_LEF)
