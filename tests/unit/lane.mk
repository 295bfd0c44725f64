# Lane unit bench and quick synthesis, run from the repository root
LANE_BUILD ?= build/lane
LANE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANE_RTL := $(addprefix rtl/,msd_pkg.sv msd_sram_dp512x32.sv msd_lane_schedule.sv msd_lane_fetch.sv \
  msd_lane_branch.sv msd_lane_acs.sv msd_lane_traceback.sv msd_lane.sv)
LANE_MACROS := $(LANE_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(LANE_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LANE_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: lane-test lane-synth

lane-test: $(LANE_BUILD)/obj/Vlane_tb
	$(LANE_BUILD)/obj/Vlane_tb +cases=tests/cases/lane | tee $(LANE_BUILD)/lane_tb.log
	grep -q "^lane_tb: PASS" $(LANE_BUILD)/lane_tb.log

$(LANE_BUILD)/obj/Vlane_tb: tests/unit/lane_tb.sv $(LANE_RTL)
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -DFUNCTIONAL --top-module lane_tb --Mdir $(LANE_BUILD)/obj -o Vlane_tb \
	  $(LANE_RTL) $(LANE_MACROS) tests/unit/lane_tb.sv > $(LANE_BUILD)/verilator.log 2>&1

lane-synth:
	mkdir -p $(LANE_BUILD)/synth
	LIBERTY=$(LANE_LIB) SOURCES="$(LANE_RTL)" OUT=$(LANE_BUILD)/synth \
	  yosys -q -l $(LANE_BUILD)/synth/yosys.log -c tests/unit/lane_synth.tcl
	LIBERTY=$(LANE_LIB) OUT=$(LANE_BUILD)/synth sta -no_init -exit tests/unit/lane_sta.tcl \
	  > $(LANE_BUILD)/synth/sta.log
