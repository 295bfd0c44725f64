# Chip bench and four-state check on a gate netlist, from the project root
NETLIST ?= build/flow/results/6_final.v
NETLIST_BUILD ?= build/netlist
NETLIST_NAME := $(basename $(notdir $(NETLIST)))
NETLIST_RUN := $(NETLIST_BUILD)/$(NETLIST_NAME)
NETLIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_PERIOD_NS ?= 8.333

# kit models by path: pads, cells, SRAM macros and their behavioral cores
NETLIST_KIT_MODELS := \
  $(NETLIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# The chip bench's reply queue macro is the bench's own model, as in make
# bench, with the bench package ahead of it. The four-state check in
# Icarus keeps the kit's model, since Icarus does not read the bench's.
NETLIST_MODELS := $(NETLIST_KIT_MODELS) tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
NETLIST_XCHECK_MODELS := $(NETLIST_KIT_MODELS) $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

NETLIST_TB := tb/nkongsamba_tb.sv
NETLIST_PHYSICAL := tests/netlist/netlist_physical_cells.v
NETLIST_EXTRA := tests/netlist/netlist_delayed_reset.sv tests/netlist/netlist_activity.sv
NETLIST_BIN := $(NETLIST_RUN)/obj/netlist_tb

.PHONY: netlist-placed netlist-build netlist-mbist netlist-xcheck netlist-xcheck-rtl \
  netlist-bist-activity netlist-workload-activity netlist-mbist-bad netlist-xcheck-bad

# placed netlist, for use until the flow writes the final one
netlist-placed:
	mkdir -p $(NETLIST_BUILD)
	echo 'read_db build/flow/results/3_place.odb; write_verilog $(NETLIST_BUILD)/3_place.v' \
	  > $(NETLIST_BUILD)/write_placed.tcl
	openroad -no_init -exit $(NETLIST_BUILD)/write_placed.tcl > $(NETLIST_BUILD)/write_placed.log 2>&1 \
	  || { tail -20 $(NETLIST_BUILD)/write_placed.log; exit 1; }
	grep -q '^module nkongsamba ' $(NETLIST_BUILD)/3_place.v

# Verilator bench on the netlist
# The build keeps the dump code in, so the activity runs share the binary.
$(NETLIST_RUN)/netlist.v: $(NETLIST) tests/netlist/pad_inputs.py
	mkdir -p $(NETLIST_RUN)
	python3 tests/netlist/pad_inputs.py nkongsamba $(NETLIST) $@

$(NETLIST_BIN): $(NETLIST_RUN)/netlist.v tb/msd_tb_pkg.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv $(NETLIST_TB) \
  $(NETLIST_EXTRA) tests/netlist/netlist.mk
	verilator --binary --timing --trace --trace-depth 3 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL --top-module nkongsamba_tb \
	  --output-split 5000 --output-split-cfuncs 5000 --build-jobs 3 \
	  -Mdir $(NETLIST_RUN)/obj -o netlist_tb \
	  tb/msd_tb_pkg.sv $(NETLIST_MODELS) $(NETLIST_PHYSICAL) $(NETLIST_RUN)/netlist.v $(NETLIST_TB) $(NETLIST_EXTRA) \
	  > $(NETLIST_RUN)/build.log 2>&1 \
	  || { tail -40 $(NETLIST_RUN)/build.log; exit 1; }

netlist-build: $(NETLIST_BIN)

# One bench run a log. A run passes when its last bench line is BENCH PASS
# and nothing failed, the same rule as the RTL bench.
$(NETLIST_RUN)/%.log: $(NETLIST_BIN)
	@start=$$(date +%s); \
	$(NETLIST_BIN) +test=$* +period_ns=$(NETLIST_PERIOD_NS) > $@.part 2>&1; \
	echo $$? $$(( $$(date +%s) - start )) > $(NETLIST_RUN)/$*.status; \
	mv $@.part $@

define netlist_judge
	read code seconds < $(NETLIST_RUN)/$(1).status; \
	last=$$(grep -v -E '^(- |ACTIVITY )' $(NETLIST_RUN)/$(1).log | tail -1); \
	first=$$(grep -m1 -E 'BENCH FAIL|%Error|Assertion|ACTIVITY ERROR' $(NETLIST_RUN)/$(1).log); \
	printf '%-16s %-12s %4d s  %s\n' $(NETLIST_NAME) $(1) $$seconds "$${first:-$$last}"; \
	[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]
endef

# Both MBIST runs go at once, one core each.
netlist-mbist: $(NETLIST_BIN)
	@$(MAKE) --no-print-directory -j2 -f tests/netlist/netlist.mk NETLIST=$(NETLIST) \
	  $(NETLIST_RUN)/mbist_jtag.log $(NETLIST_RUN)/mbist_spi.log
	@failed=0; \
	( $(call netlist_judge,mbist_jtag) ) || failed=$$((failed + 1)); \
	( $(call netlist_judge,mbist_spi) ) || failed=$$((failed + 1)); \
	grep -h -E '^bench .*BIST|^ACTIVITY (macros|bist_window_ns)' $(NETLIST_RUN)/mbist_spi.log; \
	echo "netlist-mbist $(NETLIST_NAME): $$((2 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BIST on all macros at once, from the first BIST enable rising until all
# have fallen again, which is the mid-traffic BIST. The plain mbist_spi run
# must pass and show the same window.
netlist-bist-activity: $(NETLIST_RUN)/mbist_spi.log
	@$(call netlist_judge,mbist_spi)
	@macros=$$(grep -c -E '^ *RM_IHPSG13_' $(NETLIST)); \
	grep -q "^ACTIVITY macros $$macros with BIST enable, at most $$macros at once" $< \
	  || { echo "netlist-bist-activity: not all $$macros macros had their BIST enable high at once"; exit 1; }
	$(NETLIST_BIN) +test=mbist_spi +period_ns=$(NETLIST_PERIOD_NS) \
	  +activity_vcd=$(NETLIST_RUN)/bist_raw.vcd +activity_bist > $(NETLIST_RUN)/bist_activity.log 2>&1
	@! grep -E 'BENCH FAIL|%Error|Assertion|ACTIVITY ERROR' $(NETLIST_RUN)/bist_activity.log
	@[ "$$(grep '^ACTIVITY bist_window' $<)" = "$$(grep '^ACTIVITY bist_window' $(NETLIST_RUN)/bist_activity.log)" ] \
	  || { echo "netlist-bist-activity: the dumping run saw another BIST window"; exit 1; }
	set -- $$(sed -n 's/^ACTIVITY bist_window_ps //p' $<); \
	  python3 tests/netlist/vcd_window.py $(NETLIST_RUN)/bist_raw.vcd $(NETLIST_RUN)/bist.vcd $$1 $$2
	rm -f $(NETLIST_RUN)/bist_raw.vcd
	@echo "netlist-bist-activity: $(NETLIST_RUN)/bist.vcd, scope nkongsamba_tb/dut, window" \
	  $$(sed -n 's/^ACTIVITY bist_window_ns //p' $<) ns

# Workload in the bench's busy window, which the plain run prints
netlist-workload-activity: $(NETLIST_RUN)/workload.log
	@$(call netlist_judge,workload)
	@grep '^FIGURE' $<
	from=$$(sed -n 's/^FIGURE busy_from_ns //p' $<); \
	to=$$(sed -n 's/^FIGURE busy_to_ns //p' $<); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "netlist-workload-activity: no busy window in $<"; exit 1; }; \
	$(NETLIST_BIN) +test=workload +period_ns=$(NETLIST_PERIOD_NS) \
	  +activity_vcd=$(NETLIST_RUN)/workload_raw.vcd +activity_from_ns=$$from +activity_to_ns=$$to \
	  > $(NETLIST_RUN)/workload_activity.log 2>&1; \
	! grep -E 'BENCH FAIL|%Error|Assertion|ACTIVITY ERROR' $(NETLIST_RUN)/workload_activity.log \
	  && grep -q "^ACTIVITY dump stops at $$to.000 ns" $(NETLIST_RUN)/workload_activity.log \
	  && python3 tests/netlist/vcd_window.py $(NETLIST_RUN)/workload_raw.vcd $(NETLIST_RUN)/workload.vcd \
	    $$((from * 1000)) $$((to * 1000)) \
	  && rm -f $(NETLIST_RUN)/workload_raw.vcd \
	  && echo "netlist-workload-activity: $(NETLIST_RUN)/workload.vcd, scope nkongsamba_tb/dut, window $$from $$to ns"

# Four-state check in Icarus, on the netlist as it is or on the RTL
NETLIST_XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

define netlist_xcheck
	mkdir -p $(1)
	iverilog -g2012 -DFUNCTIONAL -o $(1)/xcheck.vvp -s netlist_xcheck_tb \
	  $(2) $(NETLIST_XCHECK_MODELS) $(NETLIST_PHYSICAL) tests/netlist/netlist_xcheck_tb.sv > $(1)/xcheck_build.log 2>&1 \
	  || { tail -20 $(1)/xcheck_build.log; exit 1; }
	timeout 600 vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1; \
	  code=$$?; \
	  grep -E '^(XCHECK|netlist_xcheck)' $(1)/xcheck.log | tail -12; \
	  [ $$code -eq 0 ] && grep -q '^netlist_xcheck: [0-9]* passed, 0 failed' $(1)/xcheck.log
endef

netlist-xcheck:
	$(call netlist_xcheck,$(NETLIST_RUN),$(NETLIST))

netlist-xcheck-rtl:
	$(call netlist_xcheck,$(NETLIST_BUILD)/rtl,$(NETLIST_XCHECK_RTL))

# Bad inputs: each target passes only when its check fails on a broken copy.
# Bank 3's read register loses data bit 5, as a stuck macro output would do,
# so March C- must flag bank 3.
NETLIST_BAD_BIST_CELL ?= u_core/u_ring/g_bank[3].u_bank.rd_data[5]_sg13g2_dfrbpq_1_Q
NETLIST_BAD_BIST_PIN ?= D
NETLIST_BAD_BIST_VALUE ?= 1'b0

netlist-mbist-bad:
	mkdir -p $(NETLIST_BUILD)
	python3 tests/netlist/tie_pin.py $(NETLIST) $(NETLIST_BUILD)/bad_bist_compare.v \
	  '$(NETLIST_BAD_BIST_CELL)' $(NETLIST_BAD_BIST_PIN) "$(NETLIST_BAD_BIST_VALUE)"
	! $(MAKE) --no-print-directory -f tests/netlist/netlist.mk netlist-mbist NETLIST=$(NETLIST_BUILD)/bad_bist_compare.v
	grep -h 'BENCH FAIL.*BIST_FAIL after BIST' $(NETLIST_BUILD)/bad_bist_compare/mbist_jtag.log \
	  $(NETLIST_BUILD)/bad_bist_compare/mbist_spi.log
	@echo "netlist-mbist-bad: both runs failed on the BIST result, as they must"

# The BIST engine's bist_done register holds its value until a run ends, so
# with its reset cut it stays X on the pad.
NETLIST_BAD_RESET_CELL ?= u_core/u_mbist/bist_done_sg13g2_dfrbpq_1_Q
NETLIST_BAD_RESET_PIN ?= RESET_B
NETLIST_BAD_RESET_VALUE ?= 1'b1

netlist-xcheck-bad:
	mkdir -p $(NETLIST_BUILD)
	python3 tests/netlist/tie_pin.py $(NETLIST) $(NETLIST_BUILD)/bad_reset_cut.v \
	  '$(NETLIST_BAD_RESET_CELL)' $(NETLIST_BAD_RESET_PIN) "$(NETLIST_BAD_RESET_VALUE)"
	! $(MAKE) --no-print-directory -f tests/netlist/netlist.mk netlist-xcheck NETLIST=$(NETLIST_BUILD)/bad_reset_cut.v
	grep -q '^XCHECK .*bist_done' $(NETLIST_BUILD)/bad_reset_cut/xcheck.log
	@echo "netlist-xcheck-bad: the check failed on bist_done, as it must"
