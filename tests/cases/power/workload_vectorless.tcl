# Vectorless stand-in for the workload's activity: every net toggles 0.1 times a core cycle
set cycle_ns 8.333
set_power_activity -global -density [expr {0.1 / $cycle_ns}] -duty 0.5
