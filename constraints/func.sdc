# Functional mode

create_clock -name core_clk -period 8.333 [get_ports clk]
create_clock -name smp_clk -period 25.0 [get_ports smp_clk]
create_clock -name tck -period 100.0 [get_ports jtag_tck]

# rpl_clk is high for one core cycle in three, rising with a core edge
create_generated_clock -name rpl_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 3 7} [get_ports rpl_clk]

# functional use: no scan
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer lets both clocks through the sample clock mux despite its held
# select, so the unused leg (scan clock) is cut here.
set_disable_timing -from A1 -to X [get_cells u_core/u_smp_clock_mux.u_mux]

source constraints/common.tcl

# sample bus, forwarded with the data
set sample_inputs [get_ports {smp_data[*] smp_frame}]
set_input_delay -clock smp_clk -max 11.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0 $sample_inputs

# reply bus, against rpl_clk at its pad
set reply_outputs [get_ports {rpl_data[*] rpl_valid}]
set_output_delay -clock rpl_clk -max 11.0 $reply_outputs
set_output_delay -clock rpl_clk -min 0.0 $reply_outputs

# Reply data changes on the core edge where rpl_clk falls and is taken on the
# next rising edge of rpl_clk, two core cycles later.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks rpl_clk]

# Reply data never changes on the core edge where rpl_clk rises, so the
# hold check goes back to the rpl_clk rise one core cycle before the
# launch. The bench fails if rpl_data or rpl_valid change in the two core
# cycles before rpl_clk rises or while it is high.
set_multicycle_path 2 -hold -start -from [get_clocks core_clk] -to [get_clocks rpl_clk]

# JTAG, launched and budgeted on the falling edge of TCK
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -clock_fall -max 40.0 $jtag_inputs
set_input_delay -clock tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock tck -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# asynchronous pins
set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi pps downlink_ready}]
set async_outputs [get_ports {spi_miso bist_done}]

# These inputs enter through synchronizers, so only the wire to the first stage is bounded.
set_max_delay 8.333 -ignore_clock_latency -from $async_inputs

# Synchronized inputs have no hold relation to any clock.
set_false_path -hold -from $async_inputs

# spi_miso and bist_done are read by the host with no clock of ours.
set_max_delay 8.333 -ignore_clock_latency -to $async_outputs

# No outside clock captures them, so no hold check applies.
set_false_path -hold -to $async_outputs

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

# The boundary update flops and the EXTEST select reach the reply pads, which
# they drive only under EXTEST.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks rpl_clk]

# Outside EXTEST nothing from TCK is captured by the framer.
set_false_path -hold -from [get_clocks tck] -to [get_clocks rpl_clk]
