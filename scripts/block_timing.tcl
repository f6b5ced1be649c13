set corner $::env(BLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set pll_views views/ctrl_pll
if {[info exists ::env(PLL_VIEWS)] && $::env(PLL_VIEWS) ne ""} {
  set pll_views $::env(PLL_VIEWS)
}
read_liberty ${pll_views}_[string tolower $corner].lib

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/ctrl_pll.lef
read_def $::env(BLOCK_DEF)

# parasitics
# The timer keeps each net's reduced model once an arrival has been asked for, and a later
# set_load does not reach it, so the parasitics are read again after every change of load.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BLOCK_SPEF)] 1]
  read_spef $::env(BLOCK_SPEF)
  sta::set_path_divider /
}
read_parasitics

# analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
