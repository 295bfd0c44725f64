# Scan capture: the shift mode's clocks, budgets and exceptions with
# scan_en low, so that the functional paths between the chains are timed
# at the tester's 40 ns clk period and both trees run from the clk pad.
source constraints/shift.sdc
set_case_analysis 0 [get_ports scan_en]
