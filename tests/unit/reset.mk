# Reset edge unit benches, run from the repository root
RESET_BUILD ?= build/reset
RESET_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(RESET_CELLS)/sg13g2_udp.v $(RESET_CELLS)/sg13g2_stdcell.v \
  $(RESET_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(RESET_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(RESET_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(RESET_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RESET_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --timescale 1ns/1ps
RESET_CHIP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_CAPTURE_RTL := msd_sync.sv msd_reset_sync.sv msd_capture_fifo.sv msd_capture.sv

.PHONY: reset-test reset-bist-start reset-bist-trst-checker reset-sample-fifo reset-sample-fifo-checker

reset-test: reset-bist-start reset-bist-trst-checker reset-sample-fifo reset-sample-fifo-checker

# JTAG BIST start swept across the rise of rst_n, on the padded chip
$(RESET_BUILD)/bist_start/Vbist_start_tb: tests/unit/bist_start_tb.sv design.json $(RESET_CHIP_RTL)
	mkdir -p $(dir $@)
	$(RESET_VERILATOR) --top-module bist_start_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(RESET_CHIP_RTL) $(RESET_KIT_MODELS) tests/unit/bist_start_tb.sv > $(dir $@)build.log 2>&1

reset-bist-start: $(RESET_BUILD)/bist_start/Vbist_start_tb
	timeout 120 $< | tee $(RESET_BUILD)/bist_start.log
	grep -qx "BENCH PASS" $(RESET_BUILD)/bist_start.log && ! grep -q "^ERROR\|BENCH FAIL" $(RESET_BUILD)/bist_start.log

# Copy of the RTL whose TAP clears the BIST start toggle with jtag_trst_n
# instead of rst_n. It lives in the build folder only.
$(RESET_BUILD)/trst_toggle/rtl/msd_tap.sv: rtl/msd_tap.sv design.json $(RESET_CHIP_RTL)
	rm -rf $(RESET_BUILD)/trst_toggle/rtl
	mkdir -p $(RESET_BUILD)/trst_toggle
	cp -r rtl $(RESET_BUILD)/trst_toggle/rtl
	sed -i 's/always_ff @(negedge tck or negedge rst_n) begin/always_ff @(negedge tck or negedge trst_n) begin/; s/if (!rst_n) begin/if (!trst_n) begin/' $@
	test $$(grep -c "negedge rst_n\|!rst_n" $@) -eq 0
	grep -q "bist_start_toggle <= !bist_start_toggle;" $@

$(RESET_BUILD)/trst_toggle/Vbist_start_tb: tests/unit/bist_start_tb.sv $(RESET_BUILD)/trst_toggle/rtl/msd_tap.sv
	$(RESET_VERILATOR) --top-module bist_start_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(patsubst rtl/%,$(RESET_BUILD)/trst_toggle/rtl/%,$(RESET_CHIP_RTL)) $(RESET_KIT_MODELS) \
	  tests/unit/bist_start_tb.sv > $(dir $@)build.log 2>&1

# that TAP must start a second run when jtag_trst_n follows a finished one
reset-bist-trst-checker: $(RESET_BUILD)/trst_toggle/Vbist_start_tb
	timeout 120 $< > $(RESET_BUILD)/bist_trst_checker.log
	grep -q "after bist_done: STATUS 0x0004" $(RESET_BUILD)/bist_trst_checker.log
	grep -q "BENCH FAIL" $(RESET_BUILD)/bist_trst_checker.log

# sample FIFO reset on the capture
$(RESET_BUILD)/sample_fifo/Vsample_fifo_tb: tests/unit/sample_fifo_tb.sv $(addprefix rtl/,$(RESET_CAPTURE_RTL))
	mkdir -p $(dir $@)
	$(RESET_VERILATOR) --top-module sample_fifo_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(addprefix rtl/,$(RESET_CAPTURE_RTL)) tests/unit/sample_fifo_tb.sv > $(dir $@)build.log 2>&1

reset-sample-fifo: $(RESET_BUILD)/sample_fifo/Vsample_fifo_tb
	timeout 60 $< | tee $(RESET_BUILD)/sample_fifo.log
	grep -qx "BENCH PASS" $(RESET_BUILD)/sample_fifo.log && ! grep -q "^ERROR\|BENCH FAIL" $(RESET_BUILD)/sample_fifo.log

# copy of the FIFO whose write pointer keeps its value through a reset
$(RESET_BUILD)/no_pointer_reset/msd_capture_fifo.sv: rtl/msd_capture_fifo.sv
	mkdir -p $(dir $@)
	sed "/^      wr_binary <= '0;$$/d; /^      wr_gray <= '0;$$/d" $< > $@
	test $$(grep -c "wr_binary <= '0;\|wr_gray <= '0;" $@) -eq 0
	test $$(grep -c "wr_binary <= wr_binary_next;" $@) -eq 1

$(RESET_BUILD)/no_pointer_reset/Vsample_fifo_tb: tests/unit/sample_fifo_tb.sv $(RESET_BUILD)/no_pointer_reset/msd_capture_fifo.sv
	$(RESET_VERILATOR) --top-module sample_fifo_tb -Mdir $(dir $@) -o $(notdir $@) \
	  rtl/msd_sync.sv rtl/msd_reset_sync.sv $(RESET_BUILD)/no_pointer_reset/msd_capture_fifo.sv rtl/msd_capture.sv \
	  tests/unit/sample_fifo_tb.sv > $(dir $@)build.log 2>&1

# that FIFO must let something other than the first new sample out first
reset-sample-fifo-checker: $(RESET_BUILD)/no_pointer_reset/Vsample_fifo_tb
	timeout 60 $< > $(RESET_BUILD)/sample_fifo_checker.log
	grep -q "the first written after the reset\|came out before the first sample written after the reset" \
	  $(RESET_BUILD)/sample_fifo_checker.log
	grep -q "BENCH FAIL" $(RESET_BUILD)/sample_fifo_checker.log
