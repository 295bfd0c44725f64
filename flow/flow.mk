# Flow from synthesis through global placement; included by the top Makefile
include flow/config.mk

FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_RESULTS := $(FLOW_BUILD)/results
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

DESIGN_JSON ?= design.json
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: synth floorplan place groute picture ci-place

synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)

$(FLOW_RESULTS)/1_synth.v: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/config.mk
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS)
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	python3 flow/cell_table.py $(FLOW_BUILD)/reports/synth_stat.json | tee $(FLOW_BUILD)/reports/synth_cells.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.v flow/floorplan.tcl flow/pads.tcl flow/pdn.tcl flow/lib.tcl constraints/func.sdc constraints/common.tcl
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb flow/place.tcl
	$(OPENROAD) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	cat $(FLOW_BUILD)/reports/place_tns.txt

# congestion of the placed chip, outside CI
groute: $(PLACED_ODB)
	$(OPENROAD) flow/groute.tcl > $(FLOW_LOGS)/4_groute.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_groute.log; exit 1; }
	grep -A8 "Final congestion report" $(FLOW_LOGS)/4_groute.log
	cat $(FLOW_BUILD)/reports/groute_core_end.txt

# layout picture of the placed chip, for the run records; a palette keeps it small
PICTURE ?= $(FLOW_BUILD)/reports/place.png
picture: $(PLACED_ODB)
	QT_QPA_PLATFORM=offscreen PICTURE=$(PICTURE) $(OPENROAD) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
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
	exit $$status
