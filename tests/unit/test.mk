# Test logic unit benches (BIST engine, TAP, boundary register), run from the repository root
TOP_BUILD ?= build/top
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_IO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
TOP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TOP_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --timescale 1ns/1ps
TOP_CHIP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_BENCH := tests/unit/test_tb.sv

TOP_WRAPPER_RTL := rtl/msd_pkg.sv rtl/msd_sync.sv rtl/msd_mbist.sv rtl/msd_sram_sp512x32.sv

.PHONY: test-unit test-mbist-wrapper test-mbist-wrapper-stuck test-mbist-wrapper-checker \
  test-mbist-core test-mbist-core-stuck test-tap test-tap-checker test-views

test-unit: test-mbist-wrapper test-mbist-wrapper-stuck test-mbist-wrapper-checker \
  test-mbist-core test-mbist-core-stuck test-tap test-tap-checker

# Copy of the kit's single-port core with bit 5 of address 37 stuck at 1 in
# every macro that is STUCK_WIDTH bits wide. It lives in the build folder only.
$(TOP_BUILD)/stuck/sram_1p_core.v: $(TOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	mkdir -p $(dir $@)
	sed 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] | (((P_DATA_WIDTH == `STUCK_WIDTH) \&\& (ADDR_MUX == 37)) ? 32 : 0);/' $< > $@
	grep -q 'STUCK_WIDTH) && (ADDR_MUX == 37)' $@

# the same fault in the two-port core, on both ports
$(TOP_BUILD)/stuck/sram_2p_core.v: $(TOP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	mkdir -p $(dir $@)
	sed 's/dr_\([ab]\)_r<=mem_arr\[\([AB]\)_ADDR_MUX\];/dr_\1_r<=mem_arr[\2_ADDR_MUX] | ((\2_ADDR_MUX == 37) ? 32 : 0);/' $< > $@
	test $$(grep -c "ADDR_MUX == 37" $@) -eq 2

# BIST engine on one ring bank wrapper
$(TOP_BUILD)/mbist_wrapper/Vmbist_wrapper_tb: $(TOP_BENCH) $(TOP_WRAPPER_RTL)
	mkdir -p $(dir $@)
	$(TOP_VERILATOR) --top-module mbist_wrapper_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(TOP_WRAPPER_RTL) $(TOP_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(TOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(TOP_BENCH) > $(dir $@)build.log 2>&1

$(TOP_BUILD)/mbist_wrapper_stuck/Vmbist_wrapper_tb: $(TOP_BENCH) $(TOP_WRAPPER_RTL) $(TOP_BUILD)/stuck/sram_1p_core.v
	mkdir -p $(dir $@)
	$(TOP_VERILATOR) --top-module mbist_wrapper_tb -DSTUCK_WIDTH=32 -Mdir $(dir $@) -o $(notdir $@) \
	  $(TOP_WRAPPER_RTL) $(TOP_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(TOP_BUILD)/stuck/sram_1p_core.v $(TOP_BENCH) > $(dir $@)build.log 2>&1

test-mbist-wrapper: $(TOP_BUILD)/mbist_wrapper/Vmbist_wrapper_tb
	$< | tee $(TOP_BUILD)/mbist_wrapper.log
	grep -qx "BENCH PASS" $(TOP_BUILD)/mbist_wrapper.log && ! grep -q "^ERROR\|BENCH FAIL" $(TOP_BUILD)/mbist_wrapper.log

test-mbist-wrapper-stuck: $(TOP_BUILD)/mbist_wrapper_stuck/Vmbist_wrapper_tb
	$< +expect_fail | tee $(TOP_BUILD)/mbist_wrapper_stuck.log
	grep -qx "BENCH PASS" $(TOP_BUILD)/mbist_wrapper_stuck.log && ! grep -q "^ERROR\|BENCH FAIL" $(TOP_BUILD)/mbist_wrapper_stuck.log

# traffic that ignores the datapath reset must trip the idle check
test-mbist-wrapper-checker: $(TOP_BUILD)/mbist_wrapper/Vmbist_wrapper_tb
	$< +bad_traffic > $(TOP_BUILD)/mbist_wrapper_checker.log
	grep -q "operation next to a BIST_EN change" $(TOP_BUILD)/mbist_wrapper_checker.log
	grep -q "BENCH FAIL" $(TOP_BUILD)/mbist_wrapper_checker.log

# Padded chip: TAP, boundary register, and memory BIST through JTAG
TOP_KIT_MODELS := $(TOP_IO) $(dir $(TOP_CELLS))sg13g2_udp.v $(TOP_CELLS) \
  $(TOP_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(TOP_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(TOP_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(TOP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TOP_CHIP_EXTRA ?=

test-views:
	python3 scripts/write_bsdl.py --out build/views

$(TOP_BUILD)/chip/Vchip_tb: $(TOP_BENCH) design.json $(TOP_CHIP_RTL)
	mkdir -p $(dir $@)
	$(TOP_VERILATOR) --top-module chip_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(TOP_CHIP_RTL) $(TOP_CHIP_EXTRA) $(TOP_KIT_MODELS) $(TOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(TOP_BENCH) > $(dir $@)build.log 2>&1

# the reply queue's macro type (64 bits wide) gets the stuck bit, so only its flag may rise
$(TOP_BUILD)/chip_stuck/Vchip_tb: $(TOP_BENCH) design.json $(TOP_CHIP_RTL) $(TOP_BUILD)/stuck/sram_1p_core.v
	mkdir -p $(dir $@)
	$(TOP_VERILATOR) --top-module chip_tb -DSTUCK_WIDTH=64 -Mdir $(dir $@) -o $(notdir $@) \
	  $(TOP_CHIP_RTL) $(TOP_CHIP_EXTRA) $(TOP_KIT_MODELS) $(TOP_BUILD)/stuck/sram_1p_core.v \
	  $(TOP_BENCH) > $(dir $@)build.log 2>&1

$(TOP_BUILD)/chip_stuck_2p/Vchip_tb: $(TOP_BENCH) design.json $(TOP_CHIP_RTL) $(TOP_BUILD)/stuck/sram_2p_core.v
	mkdir -p $(dir $@)
	$(TOP_VERILATOR) --top-module chip_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(TOP_CHIP_RTL) $(TOP_CHIP_EXTRA) $(filter-out %ideal.v,$(TOP_KIT_MODELS)) $(TOP_BUILD)/stuck/sram_2p_core.v \
	  $(TOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(TOP_BENCH) > $(dir $@)build.log 2>&1

test-tap: test-views $(TOP_BUILD)/chip/Vchip_tb
	$(TOP_BUILD)/chip/Vchip_tb +test=tap | tee $(TOP_BUILD)/tap.log
	grep -qx "BENCH PASS" $(TOP_BUILD)/tap.log && ! grep -q "^ERROR\|BENCH FAIL" $(TOP_BUILD)/tap.log

# a pad list with two cells swapped must fail the bench
test-tap-checker: test-views $(TOP_BUILD)/chip/Vchip_tb
	sed 's/,in,29$$/,in,TEMP/; s/,in,30$$/,in,29/; s/,in,TEMP$$/,in,30/' build/views/pads.csv > $(TOP_BUILD)/pads_swapped.csv
	! cmp -s build/views/pads.csv $(TOP_BUILD)/pads_swapped.csv
	$(TOP_BUILD)/chip/Vchip_tb +test=tap +pads=$(TOP_BUILD)/pads_swapped.csv > $(TOP_BUILD)/tap_checker.log
	grep -q "BENCH FAIL" $(TOP_BUILD)/tap_checker.log

test-mbist-core: test-views $(TOP_BUILD)/chip/Vchip_tb
	$(TOP_BUILD)/chip/Vchip_tb +test=mbist | tee $(TOP_BUILD)/mbist_core.log
	grep -qx "BENCH PASS" $(TOP_BUILD)/mbist_core.log && ! grep -q "^ERROR\|BENCH FAIL" $(TOP_BUILD)/mbist_core.log

test-mbist-core-stuck: test-views $(TOP_BUILD)/chip_stuck/Vchip_tb $(TOP_BUILD)/chip_stuck_2p/Vchip_tb
	$(TOP_BUILD)/chip_stuck/Vchip_tb +test=mbist +stuck=queue | tee $(TOP_BUILD)/mbist_core_stuck.log
	grep -qx "BENCH PASS" $(TOP_BUILD)/mbist_core_stuck.log && ! grep -q "^ERROR\|BENCH FAIL" $(TOP_BUILD)/mbist_core_stuck.log
	$(TOP_BUILD)/chip_stuck_2p/Vchip_tb +test=mbist +stuck=lanes | tee $(TOP_BUILD)/mbist_core_stuck_2p.log
	grep -qx "BENCH PASS" $(TOP_BUILD)/mbist_core_stuck_2p.log && ! grep -q "^ERROR\|BENCH FAIL" $(TOP_BUILD)/mbist_core_stuck_2p.log
