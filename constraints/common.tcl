# Board, margins and derates shared by the four modes

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# board driver and load, by class (interface notes, Board load of the outputs):
# the east reply bus, its forwarded clock and the BIST flag drive the board's
# 10 pF of the specification; every other output is loaded with 9.7 pF, since
# TDO and MISO leave through the kit's tri-state pads, whose delay tables end
# at 10 pF on the pad pin and whose own pin is up to 0.249 pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 9.7 [all_outputs]
set_load 10 [get_ports {rpl_* bist_done}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

