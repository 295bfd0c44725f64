# Four-state chip check in Icarus, on the RTL or on a netlist (XCHECK_DESIGN)
XCHECK_BUILD ?= build/xcheck
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_DESIGN ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $(XCHECK_BUILD)/chip_xcheck.vvp -s chip_xcheck_tb \
	  $(XCHECK_DESIGN) $(XCHECK_MODELS) tests/xcheck/chip_xcheck_tb.sv > $(XCHECK_BUILD)/build.log 2>&1 \
	  || { tail -20 $(XCHECK_BUILD)/build.log; exit 1; }
	timeout 300 vvp -n $(XCHECK_BUILD)/chip_xcheck.vvp | tee $(XCHECK_BUILD)/chip_xcheck.log
	grep -q "^chip_xcheck: [0-9]* passed, 0 failed" $(XCHECK_BUILD)/chip_xcheck.log
