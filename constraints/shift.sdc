# Scan shift mode: the clk pad clocks every core register at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports jtag_tck]

# shift: test clock mux on the scan clock, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The timer lets both clocks through the sample clock mux despite its held
# select, so the unused leg (sample clock) is cut here.
set_disable_timing -from A0 -to X [get_cells u_core/u_smp_clock_mux.u_mux]

source constraints/common.tcl

# The tester strobes the scan outputs 16 ns after the clk pad's rising
# edge that shifted them, so they are due 24 ns before the next edge.
set scan_outputs [get_ports {rpl_data[0] rpl_data[1] rpl_data[2] rpl_data[3]}]
set_output_delay -clock clk -max 24.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

# The tester drives the scan inputs 10 ns after the clk pad's rising edge,
# with 1 ns of skew (the shift waveform in the interface document).
set scan_inputs [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}]
set_input_delay -clock clk -max 11.0 $scan_inputs
set_input_delay -clock clk -min 9.0 $scan_inputs

# pins that no scan pattern times, the TAP's among them because it rests during shift
set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi pps downlink_ready
  smp_clk smp_data[4] smp_data[5] smp_data[6] smp_data[7] smp_frame jtag_tms jtag_tdi}]
set async_outputs [get_ports {rpl_data[4] rpl_data[5] rpl_data[6] rpl_data[7] rpl_valid rpl_clk
  spi_miso bist_done jtag_tdo}]

# rst_n reaches every register directly in test mode. Half a shift period
# bounds that tree, and the tester changes it only between shifts.
set_max_delay 20.0 -ignore_clock_latency -from $async_inputs

# The tester changes these pins only between shifts.
set_false_path -hold -from $async_inputs

# The tester does not strobe these pins during shift.
set_max_delay 20.0 -ignore_clock_latency -to $async_outputs

# No strobe, so no hold check.
set_false_path -hold -to $async_outputs

# TCK rests during shift, so the TAP's EXTEST select and the boundary
# update cells are static on the paths to the scan outputs, and one TCK
# period bounds those paths.
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks tck] -to $scan_outputs

# Nothing launched on TCK is strobed in shift.
set_false_path -hold -from [get_clocks tck] -to $scan_outputs

# clock crossings

# bist_done and bist_fail reach the TAP through msd_sync, and the boundary cells sample core outputs.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# The scan clock and TCK come from different sources.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The BIST start toggle crosses from TCK into the core through msd_sync.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# The start toggle has no hold relation to the scan clock.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
