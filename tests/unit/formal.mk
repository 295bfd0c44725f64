# Level miter proof of the lane, run from the repository root
include tests/unit/lane.mk

FORMAL_BUILD ?= build/formal
FORMAL_VIEW := tests/unit/formal_level_view.sv
FORMAL_INVARIANTS := tests/unit/formal_level_invariants.sv

.PHONY: formal-level formal-level-proof formal-level-checker

formal-level: formal-level-proof formal-level-checker

# Copy of the branch unit with the surviving mutant: level A loads while
# the pass setup is low and holds while it is high.
$(FORMAL_BUILD)/level_a/msd_lane_branch.sv: rtl/msd_lane_branch.sv
	mkdir -p $(dir $@)
	test $$(grep -c '^    end else if (level_load) begin$$' $<) -eq 1
	test $$(grep -c '^      level_a <= load_la;$$' $<) -eq 1
	sed -e 's/^    end else if (level_load) begin$$/    end else if (!level_load) level_a <= load_la; else begin/' \
	  -e '/^      level_a <= load_la;$$/d' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 3

# copy whose level A takes the job's LB, which the miter must find
$(FORMAL_BUILD)/wrong_level/msd_lane_branch.sv: rtl/msd_lane_branch.sv
	mkdir -p $(dir $@)
	test $$(grep -c '^      level_a <= load_la;$$' $<) -eq 1
	sed 's/^      level_a <= load_la;$$/      level_a <= load_lb;/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2

$(FORMAL_BUILD)/%/lane_miter.il: $(FORMAL_BUILD)/%/msd_lane_branch.sv $(LANE_RTL) $(FORMAL_VIEW) $(FORMAL_INVARIANTS) \
  tests/unit/formal_level.tcl
	BUILD=$(@D) ORIGINAL="$(LANE_RTL) $(FORMAL_VIEW) $(FORMAL_INVARIANTS)" \
	  MUTANT="$(patsubst rtl/msd_lane_branch.sv,$<,$(LANE_RTL)) $(FORMAL_VIEW)" OUT=$@ \
	  yosys -q -l $(@D)/yosys.log -c tests/unit/formal_level.tcl > /dev/null

# unbounded proof by k-induction, PASS only
formal-level-proof: $(FORMAL_BUILD)/level_a/lane_miter.il
	cp tests/unit/formal_level.sby $(FORMAL_BUILD)/level_a/
	cd $(FORMAL_BUILD)/level_a && sby -f formal_level.sby prove > sby.log 2>&1 || true
	grep "summary\|DONE" $(FORMAL_BUILD)/level_a/sby.log
	test "$$(cut -d' ' -f1 $(FORMAL_BUILD)/level_a/formal_level_prove/status)" = PASS
	grep -q "successful proof by k-induction" $(FORMAL_BUILD)/level_a/sby.log

# the same miter must give a counterexample on the wrong level
formal-level-checker: $(FORMAL_BUILD)/wrong_level/lane_miter.il
	cp tests/unit/formal_level.sby $(FORMAL_BUILD)/wrong_level/
	cd $(FORMAL_BUILD)/wrong_level && sby -f formal_level.sby find > sby.log 2>&1 || true
	grep "summary\|DONE" $(FORMAL_BUILD)/wrong_level/sby.log
	test "$$(cut -d' ' -f1 $(FORMAL_BUILD)/wrong_level/formal_level_find/status)" = FAIL
	grep -q "failed assertion lane_miter._witness_.assert_auto_miter" $(FORMAL_BUILD)/wrong_level/sby.log
	test -s $(FORMAL_BUILD)/wrong_level/formal_level_find/engine_0/trace.vcd
