# Nkongsamba-MSD sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 logic cells; the ceiling is twice that
cells = 64000

# slow for setup, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# 2% at 1.25 times peak power; static drop scales with current, so 1.6% at the workload's power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"

# a filled chip
[decks]
density = true

# core clock, functional and memory BIST
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# sample bus clock, forwarded by the digitizer
[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# reply bus clock, core clock divided by 3
[[timing.clock]]
name = "rpl_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "jtag", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz, on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west sample bus
[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [2.0, 11.0]

[[timing.port]]
name = "smp_frame"
modes = ["func"]
input_ns = [2.0, 11.0]

# east reply bus into 10 pF, against the forwarded rpl_clk
[[timing.port]]
name = "rpl_data*"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "rpl_valid"
modes = ["func"]
output_ns = [0.0, 11.0]

# JTAG
[[timing.port]]
name = "jtag_tms"
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 50.0]

# reply bus, its clock and the BIST flag drive the board's 10 pF in every mode
[[timing.port]]
name = "rpl_*"
load_ff = 10000

[[timing.port]]
name = "bist_done"
load_ff = 10000

# every other input and output, in every mode: the board's driver and load.
# TDO and MISO leave through tri-state pads, whose delay tables end at 10 pF
# on the pad pin and whose own pin is up to 0.25 pF, so the board may load
# them with at most 9.7 pF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 9700

# sustained collision workload: one pair per 920 / LANES core cycles; the
# first synthesis set LANES = 1
[[goal]]
figure = "bench_pair_cycles"
max = 920

# later reply's last sample at the west pads to the pair's last byte at the east pads, no contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 1600

# outline fixed at RTL freeze: a 2,610 um square die, whose core holds the
# cells and macros at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 6812100
