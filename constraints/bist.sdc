# Memory BIST mode: the core clock and TCK run, the sample and reply buses rest

create_clock -name core_clk -period 8.333 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports jtag_tck]

# BIST runs with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer lets both clocks through the sample clock mux despite its held
# select, so the unused leg (scan clock) is cut here.
set_disable_timing -from A1 -to X [get_cells u_core/u_smp_clock_mux.u_mux]

source constraints/common.tcl

# JTAG, launched and budgeted on the falling edge of TCK
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}[at_mean_arrival tck] -clock_fall -max 40.0 $jtag_inputs
set_input_delay {*}[at_mean_arrival tck] -clock_fall -min 0.0 $jtag_inputs
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0.0 [get_ports jtag_tdo]

# asynchronous pins; the datapath is held in reset, so the buses carry nothing timed
set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi pps downlink_ready
  smp_clk smp_data[*] smp_frame}]
set async_outputs [get_ports {spi_miso bist_done rpl_data[*] rpl_valid rpl_clk}]

# These inputs enter through synchronizers or a held datapath, so only the wire is bounded.
set_max_delay 8.333 -ignore_clock_latency -from $async_inputs

# Synchronized inputs have no hold relation to any clock.
set_false_path -hold -from $async_inputs

# No clock of ours times these pins outside the chip in this mode.
set_max_delay 8.333 -ignore_clock_latency -to $async_outputs

# No outside clock captures them.
set_false_path -hold -to $async_outputs

# clock crossings

# bist_done and bist_fail reach the TAP through msd_sync, and the boundary cells sample core outputs.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]

# The core clock and TCK come from different sources.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# The BIST start toggle crosses from TCK into core_clk through msd_sync.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]

# The start toggle has no hold relation to core_clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
