# Nkongsamba-MSD, the padded chip; the limits are the specification's
include = "signoff/nkongsamba.limits.toml"
design = "design.json"
patience = 4

# The final layout of build/flow by default; -D stage=4_cts reads an
# earlier database, and -D flow=... another build.
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/$stage.odb"
gds = "$flow/results/$stage.gds"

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
# after the shift clock's rising edge, so they are due 24 ns before the next.
[[timing.port]]
name = "rpl_data[0]"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "rpl_data[1]"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "rpl_data[2]"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "rpl_data[3]"
modes = ["shift"]
output_ns = [0.0, 24.0]

# In shift the tester drives the scan inputs 10 ns after the shift clock's
# rising edge, with 1 ns of skew.
[[timing.port]]
name = "smp_data[0]"
modes = ["shift"]
input_ns = [9.0, 11.0]

[[timing.port]]
name = "smp_data[1]"
modes = ["shift"]
input_ns = [9.0, 11.0]

[[timing.port]]
name = "smp_data[2]"
modes = ["shift"]
input_ns = [9.0, 11.0]

[[timing.port]]
name = "smp_data[3]"
modes = ["shift"]
input_ns = [9.0, 11.0]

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

# clock-domain crossings and asynchronous inputs

# The sample FIFO's Gray pointers and the single-bit flags between the
# domains each enter a two-stage msd_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.overflow_seen_sg13g2_dfrbpq_1_Q",
        "u_core.u_capture.u_fifo.rd_gray[*]_sg13g2_dfrbpq_1_Q", "u_core.u_capture.u_fifo.u_wr_gray_sync.d[*]_sg13g2_dfrbpq_1_Q",
        "u_core.u_mbist.bist_fail_sg13g2_dfrbpq_1_Q", "u_tap.bist_start_toggle_sg13g2_dfrbpq_1_Q"]
reason = "Gray-coded FIFO pointers and level flags, each into a two-stage msd_sync of the receiving clock"

# bist_done reaches the TAP through its status synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_done_sg13g2_dfrbpq_1_Q"]
to = ["u_tap.u_bist_status_sync.stage1[*]_sg13g2_dfrbpq_1_Q"]
reason = "bist_done is a level that holds until the next run, synchronized to TCK in two stages"

# SPI, PPS and downlink_ready enter the core through synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["spi_mosi", "spi_sclk", "spi_cs_n"]
to = ["u_core.u_spi.u_pin_sync.stage1[*]_sg13g2_dfrbpq_1_Q", "u_core.u_spi.spi_cs_n_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D"]
reason = "the SPI pins are sampled by a two-stage msd_sync on core_clk; cs_n's first stage stores the inverted pin because it resets high"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_pps.pps_sg13g2_inv_1_A_Y_sg13g2_dfrbpq_1_D"]
reason = "PPS enters a two-stage msd_sync on core_clk; the first stage stores the inverted pin"

[[crossing]]
scheme = "synchroniser"
from = ["downlink_ready"]
to = ["u_core.u_downlink_ready_sync.stage1_sg13g2_dfrbpq_1_Q"]
reason = "downlink_ready enters a two-stage msd_sync on core_clk"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tap.bist_start_toggle_sg13g2_dfrbpq_1_Q"]
reason = "rst_n clears the TAP's BIST start toggle at once, with the core's copy of it, and the toggle's D equals its Q except in an MBIST Update-DR; an Update-DR as rst_n rises may leave the toggle at either level, and the interface lets such a start be dropped (one less than 100 ns after rst_n rises); the core takes the toggle through its two-stage msd_sync and takes no edge from it until its settle count has run"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.stage1_sg13g2_dfrbpq_1_Q", "u_core.u_core_reset_sync.stage2_sg13g2_dfrbpq_1_Q",
      "u_core.u_smp_reset_sync.stage1_sg13g2_dfrbpq_1_Q", "u_core.u_smp_reset_sync.stage2_sg13g2_dfrbpq_1_Q"]
reason = "rst_n is asserted asynchronously and released through a two-stage msd_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP's own reset, as IEEE 1149.1 defines TRST: it clears the TAP and the boundary register's control at once, and the board releases it with TCK stopped"

# FIFO words are read only after the synchronized write pointer shows them.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.entries[*]_sg13g2_dfrbpq_1_Q"]
to = ["u_core.u_capture.popped[*]_sg13g2_dfrbpq_1_Q"]
reason = "FIFO words, held from their write until the synchronized Gray write pointer lets the core side read them"

# boundary register
[[crossing]]
scheme = "other"
from = ["g_bsr[*].u_cell.g_drive.update_q_sg13g2_dfrbpq_1_Q", "u_tap.instruction[*]_sg13g2_dfrbpq_1_Q",
        "u_tap.tdo_sg13g2_dfrbpq_1_Q_D_sg13g2_a21o_1_X_A2_sg13g2_a221oi_1_Y_B1_sg13g2_nor4_1_Y_A_sg13g2_dfrbpq_1_Q"]
to = ["rpl_data", "rpl_valid"]
reason = "the boundary register's update cells and the EXTEST select drive the reply pads only under EXTEST, and change only in Update-DR and Update-IR while the board holds the chip under test"

[[crossing]]
scheme = "other"
from = ["clk", "rst_n", "smp_clk", "smp_data", "smp_frame", "spi_mosi", "spi_sclk", "spi_cs_n", "pps", "downlink_ready",
        "u_core.u_mbist.bist_done_sg13g2_dfrbpq_1_Q",
        "u_core.u_reply_out.rpl_clk_sg13g2_dfrbpq_1_Q", "u_core.u_reply_out.rpl_data_sg*g*_dfrbpq_*_Q_*",
        "u_core.u_reply_out.rpl_data_sg13g2_dfrbpq_1_Q", "u_core.u_reply_out.rpl_valid_sg13g2_dfrbpq_1_Q",
        "u_core.u_spi.miso_enable_sg13g2_dfrbpq_1_Q", "u_core.u_spi.spi_miso_sg13g2_dfrbpq_1_Q"]
to = ["bsr_chain[*]_sg13g2_dfrbpq_1_Q"]
reason = "Capture-DR samples every signal pad on TCK at any time, as SAMPLE and EXTEST define; a board test holds the pins steady when it reads them"

# The jtag mode leaves the sample bus without input delays, and the
# capture keeps running on smp_clk, which the digitizer forwards with it.
[[crossing]]
scheme = "other"
modes = ["jtag"]
from = ["smp_data", "smp_frame"]
to = ["u_core.u_capture.data_in[*]_sg13g2_dfrbpq_1_Q", "u_core.u_capture.frame_in_sg13g2_dfrbpq_1_Q"]
reason = "the sample bus is launched with smp_clk by the digitizer and timed against it in func and bist; jtag mode does not time it"

# ring banks, decision memories, reply queue
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The reply queue's model is the kit's core with a stuck bit that the chip
# bench switches on for one BIST run, so that the queue wrapper's compare
# is seen to fail.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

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

