# Flow from synthesis to the routed chip; included by the top Makefile
include flow/config.mk

FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_STAMPS := $(FLOW_BUILD)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

DESIGN_JSON ?= design.json
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: synth floorplan place cts groute shift route eco antenna slew final flow picture ci-place force

synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)
cts: $(FLOW_RESULTS)/4_cts.odb
groute: $(FLOW_RESULTS)/5_1_groute.odb
shift: $(FLOW_RESULTS)/5_2_shift.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_3_eco.odb
antenna: $(FLOW_RESULTS)/5_4_antenna.odb
slew: $(FLOW_RESULTS)/5_5_slew.odb
final flow: $(FINAL_ODB)

# A stage runs again when the content of its scripts and settings changes,
# not their dates, because every checkout gets new dates while build/ is
# kept. Each stamp holds a hash of its inputs and is only rewritten when
# that hash changes. A stage's results feed the next one by date as usual.
define stage_stamp
$(FLOW_STAMPS)/$(1).sha: force
	@mkdir -p $$(@D)
	@{ cat $(2); env | grep -E '^($(3))=' | sort; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# settings that each stage reads, by exact name, because other make files
# export variables of their own
SYNTH_SETTINGS := DESIGN_NAME|SLOW_LIBS|DONT_USE|SYNTH_UNITS|CLOCK_PERIOD_PS|ABC_DRIVER|ABC_LOAD_FF
FLOORPLAN_SETTINGS := MAX_ROUTING_LAYER|TECH_LEF|CELL_LEF|IO_LEF|SRAM_LEFS|BONDPAD|BONDPAD_LEF|SLOW_LIBS|FAST_LIBS|DIE_SIZE|CORE_MARGIN|PAD_OFFSET|SITE|FIELD_PIN_HALO|FIELD_HALO|MACRO_HALO|FIELD_WEST_CHANNEL|FIELD_CHANNEL|FIELD_COLUMN_GAP|FIELD_PAIR_GAP|SCAN_KEEP_PLAIN
REPAIR_SETTINGS := SETUP_SLACK_MARGIN|PAD_PATH_MARGIN|HOLD_SLACK_MARGIN|SRAM_HOLD_MARGIN|WIRE_CAP_SCALE|REPAIR_SLEW_MARGIN|REPAIR_CAP_MARGIN|REPAIR_MAX_WIRE|DONT_USE
PLACE_SETTINGS := PLACE_DENSITY|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|$(REPAIR_SETTINGS)
CTS_SETTINGS := CTS_CLUSTER_SIZE|CTS_CLUSTER_DIAMETER|CTS_BUF_DISTANCE|GATE_FANOUT|GATE_MAX_CAP|CLOCK_SLEW_TARGET|BALANCE_STEP|HALF_BALANCE_STEP|BALANCE_CELL|TCK_BALANCE_STEP|CLOCK_DELAY_CELL|SHIFT_BALANCE_STEP|SHIFT_DELAY_CELL|$(REPAIR_SETTINGS)
ROUTE_SETTINGS := MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|FILL_CELLS|$(REPAIR_SETTINGS)
ECO_SETTINGS := HOLD_DELAY_CELL|ECO_CLOCK_SLEW|ECO_CLOCK_MOVE_SLEW|ECO_CLOCK_SLEW_PER_UM|ECO_CLOCK_REPEATER|ECO_TIE_LOADS|ECO_TIE_REACH|PAD_GATE_DELAY|PAD_GATE_BUFFER|$(ROUTE_SETTINGS)

$(eval $(call stage_stamp,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/cell_table.py,$(SYNTH_SETTINGS)))
$(eval $(call stage_stamp,floorplan,flow/lib.tcl flow/floorplan.tcl flow/pads.tcl flow/pdn.tcl constraints/func.sdc constraints/common.tcl,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_stamp,place,flow/lib.tcl flow/place.tcl flow/scan.tcl,$(PLACE_SETTINGS)))
$(eval $(call stage_stamp,cts,flow/lib.tcl flow/cts.tcl constraints/func.sdc constraints/common.tcl,$(CTS_SETTINGS)))
$(eval $(call stage_stamp,groute,flow/lib.tcl flow/groute.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,shift,flow/lib.tcl flow/shift_hold.tcl flow/func_report.tcl constraints/shift.sdc constraints/func.sdc constraints/common.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,route,flow/lib.tcl flow/route.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,eco,flow/lib.tcl flow/eco_extract.tcl flow/eco.tcl constraints/func.sdc constraints/common.tcl,$(ECO_SETTINGS)))
$(eval $(call stage_stamp,antenna,flow/lib.tcl flow/antenna.tcl constraints/func.sdc constraints/common.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,slew,flow/lib.tcl flow/extract.tcl flow/slew.tcl flow/slew_check.tcl constraints/func.sdc constraints/common.tcl,SLEW_LIMIT|SLEW_BUFFER|$(ROUTE_SETTINGS)))
$(eval $(call stage_stamp,final,flow/lib.tcl flow/final.tcl,DESIGN_NAME|FILL_CELLS))

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS)
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	python3 flow/cell_table.py $(FLOW_BUILD)/reports/synth_stat.json | tee $(FLOW_BUILD)/reports/synth_cells.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(FLOW_STAMPS)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	cat $(FLOW_BUILD)/reports/place_tns.txt

$(FLOW_RESULTS)/4_cts.odb: $(PLACED_ODB) $(FLOW_STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_cts.log; exit 1; }
	cat $(FLOW_BUILD)/reports/cts_tns.txt

$(FLOW_RESULTS)/5_1_groute.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/groute.sha
	$(OPENROAD) flow/groute.tcl > $(FLOW_LOGS)/5_1_groute.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_1_groute.log; exit 1; }
	cat $(FLOW_BUILD)/reports/groute_tns.txt

# hold in scan shift, with the shift SDC, then func timing read again
$(FLOW_RESULTS)/5_2_shift.odb: $(FLOW_RESULTS)/5_1_groute.odb $(FLOW_STAMPS)/shift.sha
	$(OPENROAD) flow/shift_hold.tcl > $(FLOW_LOGS)/5_2_shift.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_shift.log; exit 1; }
	cat $(FLOW_BUILD)/reports/shift_hold.txt | head -2
	$(OPENROAD) flow/func_report.tcl > $(FLOW_LOGS)/5_2_func_report.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_func_report.log; exit 1; }
	head -4 $(FLOW_BUILD)/reports/shift_func_tns.txt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_shift.odb $(FLOW_STAMPS)/route.sha
	$(OPENROAD) flow/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_route.log; exit 1; }

# ECO on the routed chip, on parasitics extracted in a session of their own
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.sha
	$(OPENROAD) flow/eco_extract.tcl > $(FLOW_LOGS)/5_3_eco_extract.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_3_eco_extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_3_eco.log; exit 1; }
	cat $(FLOW_BUILD)/reports/eco_before.txt | head -2

# gate sizes for the antenna misses that the ECO's diodes leave
$(FLOW_RESULTS)/5_4_antenna.odb: $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_STAMPS)/antenna.sha
	$(OPENROAD) flow/antenna.tcl > $(FLOW_LOGS)/5_4_antenna.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_antenna.log; exit 1; }

# buffers for the slews over the limit on the antenna stage's extracted
# wires, checked on the repaired database's own extraction
$(FLOW_RESULTS)/5_5_slew.odb: $(FLOW_RESULTS)/5_4_antenna.odb $(FLOW_STAMPS)/slew.sha
	EXTRACT_DB=5_4_antenna $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/5_5_slew_extract.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_5_slew_extract.log; exit 1; }
	$(OPENROAD) flow/slew.tcl > $(FLOW_LOGS)/5_5_slew.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_5_slew.log; exit 1; }
	EXTRACT_DB=5_5_slew_routed $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/5_5_slew_check_extract.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_5_slew_check_extract.log; exit 1; }
	EXTRACT_DB=5_5_slew_routed $(OPENROAD) flow/slew_check.tcl > $(FLOW_LOGS)/5_5_slew_check.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_5_slew_check.log; exit 1; }
	grep FLW-0087 $(FLOW_LOGS)/5_5_slew.log
	cp $(FLOW_RESULTS)/5_5_slew_routed.odb $@

$(FINAL_ODB): $(FLOW_RESULTS)/5_5_slew.odb $(FLOW_STAMPS)/final.sha
	$(OPENROAD) flow/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final.log; exit 1; }

# layout picture of the latest database, for the run records; a palette keeps it small
PICTURE ?= $(FLOW_BUILD)/reports/place.png
PICTURE_ODB ?= $(PLACED_ODB)
picture: $(PICTURE_ODB)
	QT_QPA_PLATFORM=offscreen PICTURE=$(PICTURE) PICTURE_ODB=$(PICTURE_ODB) $(OPENROAD) flow/picture.tcl \
	  > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	convert $(PICTURE) -colors 64 PNG8:$(PICTURE)

# CI: a clean build to placement, then the constraint, supply and floorplan checks
ci-place:
	rm -rf $(FLOW_BUILD)
	$(MAKE) --no-print-directory place
	@status=0; \
	for mode in func shift bist jtag; do \
	  CI_MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_$$mode.log 2>&1 || { echo "ci_checks $$mode crashed"; status=1; }; \
	  if grep -E "Warning: There|^FAIL|WARNING STA-|WARNING PSM-|ERROR" $(FLOW_LOGS)/ci_$$mode.log; then \
	    echo "ci-place: mode $$mode fails"; status=1; \
	  fi; \
	done; \
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def || status=1; \
	python3 scripts/check_scan.py --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_BUILD)/reports/scan_chains.txt || status=1; \
	exit $$status
