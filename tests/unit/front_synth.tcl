# Quick synthesis and timing of one front-end module at the slow corner
set top $::env(TOP)
set out $::env(OUT)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

yosys read_liberty -lib $liberty
yosys read_liberty -lib $sram_liberty
yosys read_slang {*}$::env(SOURCES) --top $top
yosys synth -flatten -top $top
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty -D 8333 -script [file dirname [info script]]/front_abc.script
yosys opt_clean
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys tee -o $out/$top.stat stat -liberty $liberty
yosys write_verilog -noattr $out/$top.v
