# Level miter of the lane: the unchanged lane against a mutated copy
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set out $::env(OUT)

proc read_lane {name sources} {
  global sram_liberty
  yosys design -reset
  yosys read_liberty -lib $sram_liberty
  yosys read_slang {*}$sources --top msd_lane
  yosys hierarchy -top msd_lane
  yosys proc
  yosys flatten

  # The RTL's own assertions are simulation checks, not part of the miter.
  yosys chformal -remove t:\$check t:\$assert t:\$assume t:\$cover %u %u %u a:src=*/formal_level_* %d
  yosys select -assert-count 1 w:u_level_view.level_a_read
  yosys expose w:u_level_view.level_a_read
  yosys opt_expr
  yosys opt_clean
  yosys opt_dff -nodffe -nosdff

  # Every register must have an asynchronous reset to zero, so that the
  # all-zero initial state of the proof is the state after a reset.
  yosys select -assert-none t:\$ff t:\$dff t:\$dffe t:\$sdff* t:\$aldff* t:\$dffsr* t:\$dlatch* t:\$adlatch t:\$sr t:\$mem* %u %u %u %u %u %u %u %u %u
  yosys select -assert-min 1 t:\$adff
  yosys tee -q -o $::env(BUILD)/$name.resets.txt dump t:\$adff t:\$adffe %u
  set file [open $::env(BUILD)/$name.resets.txt]
  set dump [read $file]
  close $file
  set values [regexp -all -inline {parameter \\ARST_VALUE (\S+)} $dump]
  if {[llength $values] != 2 * [regexp -all {cell \$adffe? } $dump]} {
    error "$name: unread reset values in $name.resets.txt"
  }
  foreach {line value} $values {
    if {![regexp {^(\d+'0+|0)$} $value]} {
      error "$name: a register resets to $value"
    }
  }

  # Every register but level A becomes an output, so that the miter also
  # compares them. The view stands in for level A.
  yosys expose -dff w:* w:u_branch.level_a %d

  # Cut the decision macro out. Its pins become ports: the miter drives
  # both lanes' data outputs from the same inputs and compares every pin
  # that the lanes drive.
  yosys expose -evert t:RM_IHPSG13_2P_512x32_c2_bm_bist
  yosys select -assert-none t:RM_*
  yosys rename msd_lane $name
  yosys design -stash $name
}

read_lane original $::env(ORIGINAL)
read_lane mutant $::env(MUTANT)

yosys design -reset
yosys design -copy-from original -as original original
yosys design -copy-from mutant -as mutant mutant
yosys miter -equiv -flatten -make_assert original mutant lane_miter
yosys hierarchy -top lane_miter
yosys zinit -all
yosys select -assert-none t:\$adff %co1:+\[Q\] w:* %i a:init %d
yosys tee -q -o $::env(BUILD)/lane_miter.stat stat
yosys write_rtlil $out
