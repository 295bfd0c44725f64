# Quick synthesis of the lane at the slow corner
set liberty $::env(LIBERTY)
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set out $::env(OUT)

yosys read_liberty -lib $liberty
yosys read_liberty -lib $sram_liberty
yosys read_slang {*}$::env(SOURCES) --top msd_lane
yosys synth -flatten -top msd_lane
yosys chformal -remove
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty -D 8333 -script [file dirname [info script]]/lane_abc.script
yosys opt_clean
yosys autoname
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys tee -o $out/msd_lane.stat stat -liberty $liberty
yosys write_verilog -noattr $out/msd_lane.v
