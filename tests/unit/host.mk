# Host port, time base and reply path unit benches
# make -f tests/unit/host.mk host-test | host-mutants | host-synth   (from the repository root)

HOST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOST_BUILD := $(HOST_ROOT)/build/host
HOST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HOST_SRAM_MODELS := $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
HOST_STDCELL_LIB := $(HOST_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HOST_SRAM_LIB := $(HOST_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

HOST_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-ZERODLY

HOST_RTL := $(addprefix $(HOST_ROOT)/rtl/,msd_pkg.sv msd_sync.sv msd_reset_sync.sv msd_spi.sv msd_regs.sv msd_pps.sv)
REPLY_RTL := $(addprefix $(HOST_ROOT)/rtl/,msd_pkg.sv msd_sync.sv msd_reset_sync.sv msd_sram_sp256x64.sv \
               msd_reply_queue.sv msd_reply_out.sv)

.PHONY: host-test host-xcheck host-lint host-mutants host-synth

host-test: $(HOST_BUILD)/obj_host/Vhost_tb $(HOST_BUILD)/obj_reply/Vreply_tb host-xcheck
	cd $(HOST_ROOT) && timeout 120 $(HOST_BUILD)/obj_host/Vhost_tb | tee $(HOST_BUILD)/host_tb.log
	grep -q "^HOST TB PASS" $(HOST_BUILD)/host_tb.log
	cd $(HOST_ROOT) && timeout 120 $(HOST_BUILD)/obj_reply/Vreply_tb | tee $(HOST_BUILD)/reply_tb.log
	grep -q "^REPLY TB PASS" $(HOST_BUILD)/reply_tb.log

$(HOST_BUILD)/obj_host/Vhost_tb: $(HOST_RTL) $(HOST_ROOT)/tests/unit/host_tb.sv
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module host_tb -Mdir $(HOST_BUILD)/obj_host $^

$(HOST_BUILD)/obj_reply/Vreply_tb: $(REPLY_RTL) $(HOST_ROOT)/tests/unit/reply_tb.sv
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) +define+FUNCTIONAL --top-module reply_tb -Mdir $(HOST_BUILD)/obj_reply \
	  $(REPLY_RTL) $(HOST_SRAM_MODELS) $(HOST_ROOT)/tests/unit/reply_tb.sv

# Four-state run in Icarus: no output unknown in or after reset
host-xcheck:
	mkdir -p $(HOST_BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $(HOST_BUILD)/xcheck.vvp $(HOST_RTL) $(filter-out $(HOST_RTL),$(REPLY_RTL)) \
	  $(HOST_SRAM_MODELS) $(HOST_ROOT)/tests/unit/host_xcheck_tb.sv
	timeout 60 vvp -n $(HOST_BUILD)/xcheck.vvp | tee $(HOST_BUILD)/xcheck.log
	grep -q "^XCHECK TB PASS" $(HOST_BUILD)/xcheck.log

# The kit's behavioral SRAM core leaves A_DLY unread, and the register bus
# carries 16 data bits of which no register uses the top eight
host-lint:
	mkdir -p $(HOST_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDSIGNAL -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"\nlint_off -rule DECLFILENAME -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"\nlint_off -rule UNUSEDSIGNAL -file "*/msd_regs.sv" -match "*reg_wdata*"\n' > $(HOST_BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module msd_spi $(HOST_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module msd_regs $(HOST_BUILD)/kit.vlt $(HOST_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module msd_pps $(HOST_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM +define+FUNCTIONAL --top-module msd_reply_queue \
	  $(HOST_BUILD)/kit.vlt $(REPLY_RTL) $(HOST_SRAM_MODELS)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module msd_reply_out $(REPLY_RTL)

host-mutants:
	mkdir -p $(HOST_BUILD)
	timeout 1800 python3 $(HOST_ROOT)/tests/unit/host_mutants.py > $(HOST_BUILD)/mutants.log; \
	  status=$$?; cat $(HOST_BUILD)/mutants.log; exit $$status

# Quick synthesis of each unit and its timing at the slow corner
HOST_UNITS := msd_pps msd_spi msd_regs msd_sram_sp256x64 msd_reply_queue msd_reply_out
HOST_ABC := +strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,{D};dnsize,{D}

host-synth:
	mkdir -p $(HOST_BUILD)/synth
	set -e; for unit in $(HOST_UNITS); do \
	  yosys -q -l $(HOST_BUILD)/synth/$$unit.log -p "read_liberty -lib $(HOST_SRAM_LIB); \
	    read_slang $(REPLY_RTL) $(HOST_ROOT)/rtl/msd_spi.sv $(HOST_ROOT)/rtl/msd_regs.sv $(HOST_ROOT)/rtl/msd_pps.sv --top $$unit; \
	    synth -flatten -top $$unit; dfflibmap -liberty $(HOST_STDCELL_LIB); \
	    abc -D 8333 -liberty $(HOST_STDCELL_LIB) -script $(HOST_ABC); opt_clean; \
	    stat -liberty $(HOST_STDCELL_LIB); write_verilog -noattr $(HOST_BUILD)/synth/$$unit.v"; \
	  STDCELL_LIB=$(HOST_STDCELL_LIB) SRAM_LIB=$(HOST_SRAM_LIB) NETLIST=$(HOST_BUILD)/synth/$$unit.v TOP=$$unit \
	    openroad -no_splash -exit $(HOST_ROOT)/tests/unit/host_sta.tcl > $(HOST_BUILD)/synth/$$unit.sta.log 2>&1; \
	  grep -q "^worst slack max" $(HOST_BUILD)/synth/$$unit.sta.log; \
	  printf "%-20s %6s cells  %s\n" $$unit \
	    "$$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(HOST_BUILD)/synth/$$unit.log | tail -1 | awk '{print $$1}')" \
	    "$$(grep '^worst slack max' $(HOST_BUILD)/synth/$$unit.sta.log)"; \
	done > $(HOST_BUILD)/synth/summary.txt
	cat $(HOST_BUILD)/synth/summary.txt
