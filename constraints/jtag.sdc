# JTAG mode: the boundary register drives and captures the pads with TCK alone

create_clock -name tck -period 100.0 [get_ports jtag_tck]

# boundary scan with scan off, as the compliance pattern asks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# TAP pins, launched and budgeted on the falling edge of TCK
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}[at_mean_arrival tck] -clock_fall -max 40.0 $jtag_inputs
set_input_delay {*}[at_mean_arrival tck] -clock_fall -min 0.0 $jtag_inputs
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0.0 [get_ports jtag_tdo]

# pads under EXTEST
set extest_inputs [get_ports {clk rst_n spi_sclk spi_cs_n spi_mosi pps downlink_ready jtag_trst_n
  smp_clk smp_data[*] smp_frame}]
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
