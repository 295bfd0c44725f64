# Scan flush of a chip netlist in Icarus, lengths from the flow's chain report
SCAN_BUILD ?= build/scan
NETLIST ?= build/flow/results/6_final.v
CHAINS ?= build/flow/reports/scan_chains.txt
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_BUILD)/sg13g2_stdcell_q_delay.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-flush

# The kit's flops and latches switch Q in the same time step as their
# clock, so behind a built clock tree a late leaf takes its neighbour's new
# Q in Icarus. The run copy of the models gives Q 100 ps. The placed
# netlist, without a tree, flushes the same with either copy.
$(SCAN_BUILD)/sg13g2_stdcell_q_delay.v: $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tests/scan/scan.mk
	mkdir -p $(SCAN_BUILD)
	sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' $< > $@
	test "$$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' $@)" -eq "$$(grep -c 'buf (Q, int_fwire_IQ);' $<)" \
	  && grep -q 'buf #0.1 (Q' $@ || { echo "scan-flush: Q delay edit failed"; rm -f $@; exit 1; }

scan-flush: $(SCAN_BUILD)/sg13g2_stdcell_q_delay.v
	@test -f $(NETLIST) || { echo "scan-flush: no netlist $(NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-flush: no chain report $(CHAINS)"; exit 1; }
	awk '$$5 == "flop" { count[$$1]++ } END { for (chain = 0; chain < 4; chain++) printf "+length%d=%d ", chain, count[chain] }' \
	  $(CHAINS) > $(SCAN_BUILD)/scan_lengths.txt
	cat $(SCAN_BUILD)/scan_lengths.txt; echo
	iverilog -g2012 -DFUNCTIONAL -o $(SCAN_BUILD)/scan_flush.vvp -s scan_flush_tb \
	  $(NETLIST) $(SCAN_MODELS) tests/scan/bondpad_70x70.sv tests/scan/scan_flush_tb.sv > $(SCAN_BUILD)/scan_flush_build.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/scan_flush_build.log; exit 1; }
	timeout 1800 vvp -n $(SCAN_BUILD)/scan_flush.vvp $$(cat $(SCAN_BUILD)/scan_lengths.txt) \
	  | tee $(SCAN_BUILD)/scan_flush.log
	grep -q "^scan_flush: pass" $(SCAN_BUILD)/scan_flush.log

# scan check of a placed DEF, and the same check on broken copies, each of
# which must fail
SCAN_DEF ?= build/flow/results/3_place.def
.PHONY: scan-check scan-check-broken scan-flush-broken

scan-check:
	python3 scripts/check_scan.py --def $(SCAN_DEF) --chains $(CHAINS)

scan-check-broken:
	mkdir -p $(SCAN_BUILD)/broken
	@status=0; \
	for mode in def-scd def-lockup def-sync-end; do \
	  python3 tests/scan/break_scan.py $$mode --input $(SCAN_DEF) --chains $(CHAINS) \
	    --out $(SCAN_BUILD)/broken/$$mode.def || exit 1; \
	  python3 scripts/check_scan.py --def $(SCAN_BUILD)/broken/$$mode.def > $(SCAN_BUILD)/broken/$$mode.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q "^FAIL chain" $(SCAN_BUILD)/broken/$$mode.log; then \
	    echo "scan-check-broken: no chain violation reported for $$mode"; status=1; \
	  fi; \
	  grep "^FAIL" $(SCAN_BUILD)/broken/$$mode.log | head -5; \
	done; \
	exit $$status

# The flush must run and find wrong bits on a netlist copy with one SCD
# tied low.
scan-flush-broken:
	mkdir -p $(SCAN_BUILD)/broken
	python3 tests/scan/break_scan.py verilog-scd --input $(NETLIST) --chains $(CHAINS) \
	  --out $(SCAN_BUILD)/broken/netlist.v
	rm -f $(SCAN_BUILD)/broken/scan_flush.log
	-$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-flush NETLIST=$(SCAN_BUILD)/broken/netlist.v \
	  SCAN_BUILD=$(SCAN_BUILD)/broken
	grep -q "^scan_flush: FAIL" $(SCAN_BUILD)/broken/scan_flush.log
	grep -q "^scan_flush: chain 1, .*, [1-9][0-9]* wrong" $(SCAN_BUILD)/broken/scan_flush.log
