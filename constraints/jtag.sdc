# JTAG mode: the boundary register drives and captures the pads with TCK

create_clock -name tck -period 100.0 [get_ports jtag_tck]

# The core keeps running under EXTEST, and only the pads see the boundary
# register, so the core and sample clocks are timed as in functional use.
create_clock -name core_clk -period 8.333 [get_ports clk]
create_clock -name smp_clk -period 25.0 [get_ports smp_clk]

# boundary scan with scan off, as the compliance pattern asks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer lets both clocks through the sample clock mux despite its held
# select, so the unused leg (scan clock) is cut here.
set_disable_timing -from A1 -to X [get_cells u_core/u_smp_clock_mux.u_mux]

source constraints/common.tcl

# TAP pins, launched and budgeted on the falling edge of TCK
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -clock_fall -max 40.0 $jtag_inputs
set_input_delay -clock tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock tck -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# pads under EXTEST; the two clock pads are observed through the crossings below
set extest_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi pps downlink_ready jtag_trst_n
  smp_data[*] smp_frame}]
set extest_outputs [get_ports {rpl_data[*] rpl_valid rpl_clk spi_miso bist_done}]

# The tester holds a pad still from Update-DR to Capture-DR, so the wire to
# the capture flop gets the same 40 ns as the TAP inputs.
set_max_delay 40.0 -ignore_clock_latency -from $extest_inputs

# Pads held still by the tester have no hold relation to TCK.
set_false_path -hold -from $extest_inputs

# Update-DR drives the pads on the falling edge, and the tester reads them
# a TCK cycle later, so they get the 50 ns of TDO.
set_max_delay 50.0 -ignore_clock_latency -to $extest_outputs

# The tester reads the pads long after they settle.
set_false_path -hold -to $extest_outputs

# clock crossings

# The sample FIFO crosses smp_clk to core_clk with Gray pointers, one bit a cycle.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]

# The Gray pointer crossing has no hold relation between the two oscillators.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# The FIFO read pointer crosses back to smp_clk in Gray code.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]

# The read pointer crossing has no hold relation either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# bist_done and bist_fail reach the TAP through msd_sync, and the boundary cells sample core outputs.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]

# The core clock and TCK come from different sources.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# The BIST start toggle crosses from TCK into core_clk through msd_sync.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]

# The start toggle has no hold relation to core_clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# The boundary cells sample the sample bus pads at any time, so one bus period bounds the wire.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks tck]

# SAMPLE captures the bus asynchronously.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks tck]
