# Chip testbench: Verilator build and runs, from the project root
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/nkongsamba_tb
BENCH_PERIOD_NS ?= 8.333
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

BENCH_RTL := rtl/msd_pkg.sv $(filter-out rtl/msd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/msd_tb_pkg.sv tb/nkongsamba_tb.sv

# Kit models by path: pads, cells, SRAM macros and their behavioral cores.
# The reply queue macro takes the bench's own model, which needs the bench
# package ahead of it.
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv

# one entry per run, as the sign-off bench list has them
BENCH_RUNS := workload ppm reset downlink downlink_hold spi jtag mbist_jtag mbist_spi fullscale reset_minimum reset_sweep
BENCH_ARGS_downlink := +seed=3
BENCH_ARGS_reset_minimum := +seed=7

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top-module nkongsamba_tb --build-jobs 4 \
	  -Mdir $(BENCH_DIR)/obj -o nkongsamba_tb \
	  tb/msd_tb_pkg.sv $(BENCH_MODELS) $(BENCH_RTL) tb/nkongsamba_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last bench line is BENCH PASS and no BENCH FAIL precedes it
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	first=$$(grep -m1 -E 'BENCH FAIL|%Error|Assertion' $(BENCH_DIR)/$*.log); \
	printf '%-14s %6.2f s  %s\n' $* $$seconds "$${first:-$$last}"; \
	grep -h '^FIGURE' $(BENCH_DIR)/$*.log || true; \
	[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]
