# Front-end unit benches and quick synthesis, run from the repository root
FRONT_BUILD ?= build/front
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONT_RTL_DIR ?= rtl
FRONT_RTL := $(addprefix $(FRONT_RTL_DIR)/,msd_pkg.sv msd_sync.sv msd_clock_gate.sv \
  msd_capture_fifo.sv msd_capture.sv msd_sram_sp512x32.sv msd_ring.sv msd_detector.sv \
  msd_estimator.sv msd_dispatch.sv)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FRONT_MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
FRONT_MODULES := msd_capture msd_ring msd_detector msd_estimator msd_dispatch
FRONT_CASE ?= workload
FRONT_PPM ?= 0
FRONT_PLUSARGS ?=
FRONT_RUN := $(FRONT_BUILD)/$(FRONT_CASE)_$(FRONT_PPM)ppm$(if $(FRONT_PLUSARGS),_extra)

.PHONY: front-all front-test front-synth front-mutants front-estimator front-dispatch

front-all:
	$(MAKE) -f tests/unit/front.mk front-estimator
	$(MAKE) -f tests/unit/front.mk front-dispatch
	for run in workload:0 traffic:0 fullscale:0 reset:0 bist_mid:0 front_ties:0 front_clean:0 front_levels:0 front_missing:0 traffic:1000 traffic:-1000; do \
	  $(MAKE) -f tests/unit/front.mk front-test FRONT_CASE=$${run%%:*} FRONT_PPM=$${run##*:} || exit 1; \
	done
	$(MAKE) -f tests/unit/front.mk front-test FRONT_CASE=fullscale FRONT_PLUSARGS=+slip_after=1000
	for run in traffic front_missing; do \
	  $(MAKE) -f tests/unit/front.mk front-test FRONT_CASE=$$run FRONT_PLUSARGS=+direct || exit 1; \
	done

front-test: $(FRONT_BUILD)/front_tb
	mkdir -p $(FRONT_RUN)
	cd $(FRONT_RUN) && $(abspath $(FRONT_BUILD))/front_tb +case=$(CURDIR)/tests/cases/$(FRONT_CASE) \
	  +ppm=$(FRONT_PPM) $(FRONT_PLUSARGS) > front_tb.log
	python3 tests/unit/front_check.py $(FRONT_RUN)/front_tb.log tests/cases/$(FRONT_CASE)

front-mutants:
	python3 tests/unit/front_mutants.py --jobs $(or $(JOBS),1)

$(FRONT_BUILD)/front_tb: tests/unit/front_tb.sv $(FRONT_RTL) $(FRONT_RTL_DIR)/msd_reset_sync.sv
	mkdir -p $(FRONT_BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s front_tb $(FRONT_RTL) $(FRONT_RTL_DIR)/msd_reset_sync.sv $(FRONT_MACROS) \
	  tests/unit/front_tb.sv

front-synth:
	mkdir -p $(FRONT_BUILD)/synth
	for top in $(FRONT_MODULES); do \
	  TOP=$$top OUT=$(FRONT_BUILD)/synth SOURCES="$(FRONT_RTL)" \
	    yosys -q -l $(FRONT_BUILD)/synth/$$top.yosys.log -c tests/unit/front_synth.tcl || exit 1; \
	  TOP=$$top OUT=$(FRONT_BUILD)/synth sta -no_init -exit tests/unit/front_sta.tcl \
	    > $(FRONT_BUILD)/synth/$$top.sta.log || exit 1; \
	  grep "front_sta:" $(FRONT_BUILD)/synth/$$top.sta.log; \
	done

front-estimator: $(FRONT_BUILD)/estimator_tb
	cd $(FRONT_BUILD) && ./estimator_tb | tee estimator_tb.log
	grep -q "estimator_tb: [0-9]* passed, 0 failed" $(FRONT_BUILD)/estimator_tb.log

$(FRONT_BUILD)/estimator_tb: tests/unit/estimator_tb.sv $(FRONT_RTL_DIR)/msd_estimator.sv $(FRONT_RTL_DIR)/msd_clock_gate.sv
	mkdir -p $(FRONT_BUILD)
	iverilog -g2012 -o $@ -s estimator_tb $(FRONT_RTL_DIR)/msd_clock_gate.sv $(FRONT_RTL_DIR)/msd_estimator.sv \
	  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v tests/unit/estimator_tb.sv

front-dispatch: $(FRONT_BUILD)/dispatch_tb
	cd $(FRONT_BUILD) && ./dispatch_tb | tee dispatch_tb.log
	grep -q "dispatch_tb: [0-9]* passed, 0 failed" $(FRONT_BUILD)/dispatch_tb.log

$(FRONT_BUILD)/dispatch_tb: tests/unit/dispatch_tb.sv $(FRONT_RTL)
	mkdir -p $(FRONT_BUILD)
	iverilog -g2012 -o $@ -s dispatch_tb $(FRONT_RTL_DIR)/msd_pkg.sv $(FRONT_RTL_DIR)/msd_clock_gate.sv \
	  $(FRONT_RTL_DIR)/msd_dispatch.sv $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	  tests/unit/dispatch_tb.sv
