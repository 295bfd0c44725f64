# Nkongsamba-MSD, the padded chip; the limits are the specification's
include = "signoff/nkongsamba.limits.toml"
design = "design.json"
patience = 4

# The final layout by default; -D stage=4_cts reads an earlier database.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/$stage.odb"
gds = "build/flow/results/$stage.gds"

# modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# The sample FIFO keeps running during memory BIST and drops its samples,
# so the sample clock is real in bist mode too.
[[timing.clock]]
name = "smp_clk"
modes = ["bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# Under EXTEST the core keeps running and only the pads see the boundary
# register, so the core clock is real in jtag mode.
[[timing.clock]]
name = "core_clk"
modes = ["jtag"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# The capture behind the west pads keeps running under EXTEST as well.
[[timing.clock]]
name = "smp_clk"
modes = ["jtag"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# The west sample bus keeps its functional budget while the FIFO runs in BIST.
[[timing.port]]
name = "smp_data*"
modes = ["bist"]
input_ns = [2.0, 11.0]

[[timing.port]]
name = "smp_frame"
modes = ["bist"]
input_ns = [2.0, 11.0]

# In shift the chains leave at rpl_data[3:0], which the tester strobes 16 ns
# after the shift clock, 40% of its period.
[[timing.port]]
name = "rpl_data[0]"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "rpl_data[1]"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "rpl_data[2]"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "rpl_data[3]"
modes = ["shift"]
output_ns = [0.0, 16.0]

# pad cells' timing views beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The output pads drive the board's 10 pF. Their Liberty limits lie below
# any board load, though their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_rpl_data_*/pad", "u_pad_rpl_valid/pad", "u_pad_rpl_clk/pad", "u_pad_spi_miso/pad",
        "u_pad_jtag_tdo/pad", "u_pad_bist_done/pad"]
reason = "the output pads' capacitance and slew limits lie below the board's 10 pF, which their tables cover"

# Scan chains are stitched after global placement. test_mode is held too,
# because with it high rpl_data[3:0] carry the chains, where the RTL ties
# scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains and their lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, open while the launching clock is low"

# ring banks, decision memories, reply queue
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Memory BIST on every macro at once draws more than the collision workload
# (106.6 against 79.7 mW at the typical corner, from gate-level activity on
# the clock tree database), so power and drop are judged on its run, from
# the start of BIST to bist_done. A project script repeats the drop on the
# workload's activity.
[power]
mode = "bist"
workload = "test=mbist_jtag"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"

