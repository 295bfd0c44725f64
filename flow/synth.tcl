# Synthesis of the padded chip, units kept apart for the cell count
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(FLOW_BUILD)/results
set reports $::env(FLOW_BUILD)/reports
file mkdir $results $reports
set cell_lib [lindex $::env(SLOW_LIBS) 0]

# Pads, SRAMs and the kit cells that wrappers instantiate stay black boxes.
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}

read_slang -top $top --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions are for simulation and proofs, not for the netlist.
chformal -remove

# Units keep their own module, so that cells can be counted per unit and
# equal registers of two lanes are never merged. The reader names each
# instance's module after its path (msd_lane$nkongsamba.u_core.g_lane[0].u_lane).
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# Equal registers stay apart, so that every register of the RTL keeps its own
# flop, because the sign-off proof against the RTL found no partner for merged
# ones (the ring banks' BIST registers, for example). keep holds them through
# synth, and the constant or unread registers that synth would drop go after.
yosys proc
setattr -set keep 1 t:*dff*
synth -top $top -flatten
setattr -unset keep t:*DFF*
opt_dff
opt_clean

# registers, then logic mapped for delay at the slow corner
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load [expr {$::env(ABC_LOAD_FF) / 1000.0}]"
close $file
abc -D $::env(CLOCK_PERIOD_PS) -liberty $cell_lib -constr $constraints {*}$dont_use

# ties and clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Cells are named after the nets they drive, so registers keep readable names.
autoname
check -assert

tee -q -o $reports/synth_stat.json stat -json -liberty $cell_lib
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
