# Pad list page, BSDL file and their checks, included by the top Makefile (bench-jtag comes from tb/bench.mk)
BSDL_DIR ?= build/views
BSDL_BUILD ?= build/bsdl
BSDL_FILE := $(BSDL_DIR)/nkongsamba.bsd
BSDL_SOURCES := scripts/write_bsdl.py flow/pads.tcl rtl/nkongsamba.sv rtl/msd_tap.sv rtl/msd_pkg.sv
PADS_DOC := doc/pads.rst

BSDL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BSDL_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BSDL_MODELS := $(BSDL_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BSDL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BSDL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BSDL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BSDL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BSDL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BSDL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BSDL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: bsdl bsdl-probe bsdl-check bsdl-check-bad bsdl-parse pads pads-check

# views
bsdl: $(BSDL_FILE)

$(BSDL_FILE): $(BSDL_SOURCES)
	python3 scripts/write_bsdl.py --out $(BSDL_DIR)

pads:
	python3 scripts/write_pads.py --out $(PADS_DOC)

pads-check:
	mkdir -p $(BSDL_BUILD)
	python3 scripts/write_pads.py --out $(BSDL_BUILD)/pads.rst
	@diff -u $(PADS_DOC) $(BSDL_BUILD)/pads.rst \
	  || { echo "pads-check: $(PADS_DOC) differs from a fresh copy, run make pads"; exit 1; }
	@echo "pads-check: $(PADS_DOC) is up to date"

# TAP probe of the RTL in Icarus
$(BSDL_BUILD)/tap_probe.vvp: tests/bsdl/tap_probe_tb.sv $(BSDL_DESIGN) design.json
	mkdir -p $(BSDL_BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s tap_probe_tb $(BSDL_DESIGN) $(BSDL_MODELS) tests/bsdl/tap_probe_tb.sv \
	  > $(BSDL_BUILD)/build.log 2>&1 || { tail -20 $(BSDL_BUILD)/build.log; exit 1; }

bsdl-probe: $(BSDL_BUILD)/tap_probe.vvp
	timeout 300 vvp -n $< > $(BSDL_BUILD)/tap_probe.log
	@grep -E "^(probe (idcode|boundary_length|error|unobserved|undriven)|tap_probe:)" $(BSDL_BUILD)/tap_probe.log
	@grep -q "^tap_probe: done, [0-9]* cells, 0 errors" $(BSDL_BUILD)/tap_probe.log

# The BSDL against the probe, and against the cell and codes that the
# chip testbench's jtag run passed with.
bsdl-check: bsdl bsdl-probe bench-jtag
	@python3 scripts/check_bsdl.py $(BSDL_FILE) --probe $(BSDL_BUILD)/tap_probe.log \
	  --bench-log $(BENCH_DIR)/jtag.log --bench-package tb/msd_tb_pkg.sv > $(BSDL_BUILD)/check.log; \
	  status=$$?; cat $(BSDL_BUILD)/check.log; exit $$status

# A copy with the cells of smp_data(0) and smp_data(1) swapped must fail.
bsdl-check-bad: bsdl bsdl-probe
	sed 's/smp_data(0), input/smp_data(TEMP), input/; s/smp_data(1), input/smp_data(0), input/; s/smp_data(TEMP), input/smp_data(1), input/' \
	  $(BSDL_FILE) > $(BSDL_BUILD)/swapped.bsd
	! cmp -s $(BSDL_FILE) $(BSDL_BUILD)/swapped.bsd
	! python3 scripts/check_bsdl.py $(BSDL_BUILD)/swapped.bsd --probe $(BSDL_BUILD)/tap_probe.log > $(BSDL_BUILD)/check_bad.log
	grep "^FAIL boundary order" $(BSDL_BUILD)/check_bad.log
	grep "^  cell 29\|^  cell 30" $(BSDL_BUILD)/check_bad.log

# Syntax of the BSDL as UrJTAG (Debian package urjtag) reads it. Its
# jtag shell exits 0 on a parse error, so the check reads its messages.
bsdl-parse: bsdl
	@command -v jtag > /dev/null || { echo "bsdl-parse: no jtag command (UrJTAG)"; exit 1; }
	mkdir -p $(BSDL_BUILD)
	printf 'bsdl test %s\nquit\n' $(BSDL_FILE) | jtag -q > $(BSDL_BUILD)/parse.log 2>&1
	@grep -v "Multiple opcode patterns" $(BSDL_BUILD)/parse.log
	@grep -q "passed BSDL stage correctly" $(BSDL_BUILD)/parse.log && ! grep -q -- "-E-" $(BSDL_BUILD)/parse.log
