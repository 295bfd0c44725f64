# Chip GDS: stream, seal ring and density fill, then the kit's density deck

FLOW_BUILD ?= build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results
DESIGN_NAME ?= nkongsamba

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_DRC := $(KIT_KLAYOUT)/tech/drc
GDS_DEF ?= $(FLOW_RESULTS)/6_final.def
GDS_OUT ?= $(FLOW_RESULTS)/6_final.gds
GDS_WORK ?= $(FLOW_BUILD)/gds
GDS_THREADS ?= 4
PYTHON_EXE ?= python3
SEAL_RING := $(GDS_WORK)/sealring.gds
MERGED_GDS := $(GDS_WORK)/6_merged.gds

.PHONY: gds gds-density gds-drc-quick

gds: $(GDS_OUT)

# The seal ring's boundary is the die, read from the DEF in microns.
$(SEAL_RING): $(GDS_DEF)
	mkdir -p $(GDS_WORK)
	set -- $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit, $$3 / unit, $$4 / unit; exit}' $(GDS_DEF)); \
	test $$# -eq 4 || { echo "no DIEAREA in $(GDS_DEF)"; exit 1; }; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$1 -rd height=$$2 -rd offset_x=$$3 -rd offset_y=$$4 -rd output=$(abspath $(@:.gds=.tmp.gds)) \
	  > $(GDS_WORK)/sealring.log 2>&1 || { tail -20 $(GDS_WORK)/sealring.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

$(MERGED_GDS): $(GDS_DEF) $(SEAL_RING) flow/gds.py
	klayout -b -r flow/gds.py -rd def=$(GDS_DEF) -rd seal=$(SEAL_RING) -rd out=$(@:.gds=.tmp.gds) \
	  > $(GDS_WORK)/gds.log 2>&1 || { tail -20 $(GDS_WORK)/gds.log; exit 1; }
	grep "^\[INFO\]" $(GDS_WORK)/gds.log | grep -v merging
	mv $(@:.gds=.tmp.gds) $@

$(GDS_OUT): $(MERGED_GDS) flow/fill.py
	klayout -b -r flow/fill.py -rd input=$(MERGED_GDS) -rd out=$(@:.gds=.tmp.gds) \
	  > $(GDS_WORK)/fill.log 2>&1 || { tail -20 $(GDS_WORK)/fill.log; exit 1; }
	grep "^\[INFO\]" $(GDS_WORK)/fill.log
	mv $(@:.gds=.tmp.gds) $@

# The kit's density rules alone; every marker fails, and so does a run that
# did not reach the deck's density table.
GDS_DENSITY ?= $(GDS_WORK)/density
gds-density:
	@test -f $(GDS_OUT) || { echo "gds-density: $(GDS_OUT) does not exist"; exit 1; }
	rm -rf $(GDS_DENSITY)
	mkdir -p $(GDS_DENSITY)
	klayout -b -r $(KIT_DRC)/rule_decks/density.drc -rd input=$(abspath $(GDS_OUT)) -rd topcell=$(DESIGN_NAME) \
	  -rd report=$(abspath $(GDS_DENSITY))/density.lyrdb -rd log=$(abspath $(GDS_DENSITY))/density.log \
	  -rd threads=$(GDS_THREADS) > $(GDS_DENSITY)/density.out 2>&1 || { tail -20 $(GDS_DENSITY)/density.out; exit 1; }
	@grep -q "run for density table completed" $(GDS_DENSITY)/density.log || { echo "gds-density: the deck did not finish"; exit 1; }
	@grep -E "Density % =" $(GDS_DENSITY)/density.log | sed 's/.*: //'
	@markers=$$(grep -c "<item>" $(GDS_DENSITY)/density.lyrdb); \
	if [ "$$markers" -ne 0 ]; then \
	  grep -A3 "<item>" $(GDS_DENSITY)/density.lyrdb | grep -o "<category>[^<]*" | sed "s/<category>//; s/'//g" | sort | uniq -c; \
	  echo "gds-density: $$markers markers in $(GDS_DENSITY)/density.lyrdb"; exit 1; \
	fi
	@echo "gds-density: no marker"

# The fill and seal ring tables of the kit's main deck, on the whole chip.
# The extra rules, with the fill shapes' own widths and spaces, are left to
# the sign-off run because they take over an hour on this die.
GDS_DRC_QUICK ?= $(GDS_WORK)/drc_quick
QUICK_TABLES := activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler sealring
# Each job of the deck takes its thread count from --density_thr.
QUICK_JOBS ?= 2
QUICK_THREADS ?= 2
gds-drc-quick:
	@test -f $(GDS_OUT) || { echo "gds-drc-quick: $(GDS_OUT) does not exist"; exit 1; }
	rm -rf $(GDS_DRC_QUICK)
	$(PYTHON_EXE) $(KIT_DRC)/run_drc.py --path=$(abspath $(GDS_OUT)) --topcell=$(DESIGN_NAME) \
	  --run_dir=$(abspath $(GDS_DRC_QUICK)) --mp=$(QUICK_JOBS) --density_thr=$(QUICK_THREADS) \
	  $(addprefix --table=,$(QUICK_TABLES)) \
	  > $(GDS_WORK)/drc_quick.out 2>&1 || { tail -20 $(GDS_WORK)/drc_quick.out; exit 1; }
	@for table in $(QUICK_TABLES); do \
	  grep -q "tables '$$table' completed" $(GDS_DRC_QUICK)/*_$$table.log || { echo "gds-drc-quick: $$table did not finish"; exit 1; }; \
	done
	@ls $(GDS_DRC_QUICK)/*_full.lyrdb > /dev/null || { echo "gds-drc-quick: no report"; exit 1; }
	@markers=$$(grep -c "<item>" $(GDS_DRC_QUICK)/*_full.lyrdb); \
	if [ "$$markers" -ne 0 ]; then \
	  grep -A3 "<item>" $(GDS_DRC_QUICK)/*_full.lyrdb | grep -o "<category>[^<]*" | sed "s/<category>//; s/'//g" | sort | uniq -c; \
	  echo "gds-drc-quick: $$markers markers in $(GDS_DRC_QUICK)"; exit 1; \
	fi
	@echo "gds-drc-quick: no marker"
