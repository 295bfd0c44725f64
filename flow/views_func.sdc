# Functional constraints for the chip's Liberty views

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock pads' included, so a user who sets his own driver would
# see two. OpenSTA has no command that removes a driving cell, and set_drive
# leaves it in place, so the board driver of the common constraints is
# skipped while the functional SDC is read.
rename set_driving_cell views_board_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename views_board_driving_cell set_driving_cell

# With rpl_clk defined at its own pad, the model times that pad from itself,
# which OpenSTA drops on reading as an arc from an output. Without it the
# pad gets its clock-to-output from clk, like the reply data. The user's SDC
# puts the divided clock back on the pin.
delete_generated_clock [get_clocks rpl_clk]
