# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 8

# slow corner
# Flops and clock cells come from LVT alone. Logic may mix LVT, RVT and SLVT, and the RVT buffer is also the board's driving cell.
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# macros last, since the first library sets the units
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
# a speed grade names its own pll views
set pll_views views/ctrl_pll
if {[info exists env(PLL_VIEWS)] && $env(PLL_VIEWS) ne ""} {
  set pll_views $env(PLL_VIEWS)
}
read_liberty ${pll_views}_ss.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $lef_dir/$lef.lef
}
read_lef views/ctrl_pll.lef

# cells
# DFFHQx4 has no scan twin, and the small xp cells crowd the pins, as in the flow's own list.
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# Every register of the text keeps its name and polarity, so that the sign-off rtl check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top hpf -blackbox ctrl_pll {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTH_EFFORT raises the effort for a level whose clock the first build misses.
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/hpf.v
