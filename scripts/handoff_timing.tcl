set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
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

# design
# The final timing reads the routed layout, the hand-off the netlist alone.
if {[info exists ::env(HANDOFF_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef views/ctrl_pll.lef
  read_def $::env(HANDOFF_DEF)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design hpf
}

# parasitics
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# constraints
# The project's SDC places the port budgets against the routed tree, so the
# tree is declared built and the clocks propagated. The hand-off SDC is read
# between two markers, so that its messages can be told from the libraries'.
# SHIFT_SDC names the shift constraints of a later release
set sdc constraints/hpf_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc $::env(FUNC_SDC)
}
if {$mode eq "shift" && [info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  set sdc $::env(SHIFT_SDC)
}
if {[info exists ::env(HANDOFF_DEF)]} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
} else {
  puts "sdc begin $::env(HANDOFF_SDC)"
  if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    puts "Error: $message"
    exit 1
  }
  puts "sdc end"
}

# slacks
puts [format "slack setup %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "slack hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "violations setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"

# slack through each port
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  puts "port [get_full_name $port] [get_property $pin slack_max] [get_property $pin slack_min]"
}

# hand-off constraints
if {[info exists ::env(HANDOFF_WRITE)]} {
  set output $::env(HANDOFF_WRITE)
  write_sdc -no_timestamp -digits 4 $output.body
  set body [open $output.body]
  set file [open $output w]
  puts $file "# hpf, $mode mode at $corner: $sdc as timed on $::env(HANDOFF_DEF),"
  puts $file "# written by scripts/handoff_timing.tcl with every port budget resolved on the routed clock tree"
  puts $file "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]\
    -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
  fcopy $body $file
  close $body
  close $file
  file delete $output.body
}
