# Hand-off views of the final chip, each read back by a tool that uses it;
# included by the top Makefile after flow/flow.mk and flow/gds.mk

FLOW_BUILD ?= build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results
VIEWS_DIR ?= build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CHECKS := $(VIEWS_DIR)/checks
VIEWS_ODB := $(FLOW_RESULTS)/6_final.odb
VIEWS_OPENROAD := openroad -no_init -exit -threads 4
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift bist jtag

# kit timing views by corner
VIEWS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_LIBS_slow_1p08V_125C := $(SLOW_LIBS)
VIEWS_LIBS_typ_1p20V_25C := $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast_1p32V_m40C := $(FAST_LIBS)
VIEWS_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEWS_PG_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME)_pg.v
VIEWS_EXTRACTED := $(VIEWS_DIR)/work/$(DESIGN_NAME).spef
VIEWS_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_ALL := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)

VIEWS_TIMING_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECKS)/timing.$(mode).$(corner).log))
VIEWS_LIBERTY_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECKS)/liberty.$(corner).log)
VIEWS_READBACK := $(VIEWS_CHECKS)/gds.log $(VIEWS_CHECKS)/lef.log $(VIEWS_LIBERTY_CHECKS) $(VIEWS_TIMING_CHECKS)

.PHONY: views views-check

views: $(VIEWS_ALL) views-check

views-check: $(VIEWS_READBACK)
	@grep -h "^views readback:" $(VIEWS_READBACK) | sed 's/^views readback: //' > $(VIEWS_CHECKS)/summary.txt
	@cat $(VIEWS_CHECKS)/summary.txt
	@echo "views-check: $(words $(VIEWS_READBACK)) readbacks passed, views in $(VIEWS_DIR)"

# GDS with seal ring and fill, as sign-off reads it
$(VIEWS_GDS): $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_LEF): $(VIEWS_ODB) flow/views_lef.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_LEF=$@.part $(VIEWS_OPENROAD) flow/views_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/lef.log; exit 1; }
	mv $@.part $@

$(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) &: $(VIEWS_ODB) flow/views_netlist.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_NETLIST=$(VIEWS_NETLIST).part VIEWS_PG_NETLIST=$(VIEWS_PG_NETLIST).part \
	  $(VIEWS_OPENROAD) flow/views_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/netlist.log; exit 1; }
	mv $(VIEWS_NETLIST).part $(VIEWS_NETLIST)
	mv $(VIEWS_PG_NETLIST).part $(VIEWS_PG_NETLIST)

# The kit's OpenRCX rules hold one process model, so one extraction serves
# every corner. Each corner's SPEF names its corner in a comment and has
# the same RC.
$(VIEWS_EXTRACTED): $(VIEWS_ODB) flow/views_spef.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_SPEF=$@.part VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) $(VIEWS_OPENROAD) flow/views_spef.tcl \
	  > $(VIEWS_LOGS)/spef.log 2>&1 || { tail -20 $(VIEWS_LOGS)/spef.log; exit 1; }
	mv $@.part $@

$(VIEWS_SPEF): $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_EXTRACTED)
	sed '1a // corner $*, with the RC of the single model in the kit'"'"'s OpenRCX rules' $< > $@.part
	mv $@.part $@

$(VIEWS_LIBERTY): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_ODB) \
  flow/views_liberty.tcl flow/views_func.sdc constraints/func.sdc constraints/common.tcl
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< VIEWS_LIBERTY=$@.part \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }
	mv $@.part $@

$(VIEWS_SDC): $(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc constraints/common.tcl flow/views_sdc.py
	@mkdir -p $(@D)
	python3 flow/views_sdc.py constraints/$*.sdc --out $@

# A readback passes on exit 0 with its closing line and no warning or error
# from the tool. The pad ring's corner and filler cells and the bond pads
# have no Liberty in the kit, so OpenSTA may take them for black boxes.
VIEWS_BLACK_BOXES := module (bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+) not found
define views_verdict
status=$$?; \
if [ $$status -eq 0 ] && ! grep -q "^views readback passed" $@.part; then status=2; fi; \
if [ $$status -eq 0 ] && grep -E "^(Warning|Error)" $@.part | grep -q -v -E '$(VIEWS_BLACK_BOXES)'; then status=3; fi; \
if [ $$status -ne 0 ]; then \
  grep -E "^(Warning|Error|FAIL)" $@.part | grep -v -E '$(VIEWS_BLACK_BOXES)' | head -10; \
  echo "views-check: $(notdir $@) fails ($$status), log in $@.part"; exit 1; \
fi; \
mv $@.part $@
endef

$(VIEWS_CHECKS)/gds.log: $(VIEWS_GDS) flow/views_readback.py
	@mkdir -p $(@D)
	@$(VIEWS_PYTHON) flow/views_readback.py gds --gds $< --top $(DESIGN_NAME) --die $(DIE_SIZE) > $@.part 2>&1; \
	$(views_verdict)

$(VIEWS_CHECKS)/lef.log: $(VIEWS_LEF) $(VIEWS_PG_NETLIST) flow/views_readback.py
	@mkdir -p $(@D)
	@$(VIEWS_PYTHON) flow/views_readback.py lef --lef $< --netlist $(VIEWS_PG_NETLIST) --top $(DESIGN_NAME) \
	  --die $(DIE_SIZE) > $@.part 2>&1; \
	$(views_verdict)

$(VIEWS_LIBERTY_CHECKS): $(VIEWS_CHECKS)/liberty.%.log: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_PG_NETLIST) \
  flow/views_readback_liberty.tcl
	@mkdir -p $(@D)
	@VIEWS_LIBERTY=$< VIEWS_CORNER=$* VIEWS_PG_NETLIST=$(VIEWS_PG_NETLIST) \
	  sta -no_init -exit flow/views_readback_liberty.tcl > $@.part 2>&1; \
	$(views_verdict)

# One session a mode and corner, each with the kit's Liberty of its corner
view_mode = $(word 2,$(subst ., ,$(notdir $(1))))
view_corner = $(word 3,$(subst ., ,$(notdir $(1))))
$(VIEWS_TIMING_CHECKS): $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) flow/views_readback_timing.tcl
	@mkdir -p $(@D)
	@VIEWS_MODE=$(call view_mode,$@) VIEWS_CORNER=$(call view_corner,$@) \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(call view_corner,$@))" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call view_corner,$@).spef \
	  VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call view_mode,$@).sdc \
	  sta -no_init -exit flow/views_readback_timing.tcl > $@.part 2>&1; \
	$(views_verdict)
