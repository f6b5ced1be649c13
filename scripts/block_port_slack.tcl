set mode $::env(BLOCK_MODE)
source scripts/block_timing.tcl

# constraints of the mode, as at sign-off
set sdc constraints/hpf_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc $::env(FUNC_SDC)
}
if {$mode eq "shift" && [info exists ::env(SHIFT_SDC)]} {
  set sdc $::env(SHIFT_SDC)
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

read_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the constraints as read, with every port budget and the register it counts from
write_sdc -no_timestamp -digits 4 $::env(BLOCK_SDC)

set out [open $::env(BLOCK_OUT) w]
puts $out "corner $corner"
puts $out "mode $mode"

# forwarded clock
set forwarded [sta::get_port_pin [get_ports core_clk_out]]
puts $out "figure core_clk_out_latency_max [get_property $forwarded arrival_max_rise]"
puts $out "figure core_clk_out_latency_min [get_property $forwarded arrival_min_rise]"

# registers that the port budgets count from, and the clock edges their arrivals include
# A budget on -clock_fall counts from the falling edge at its register, so both edges are written.
foreach clock [all_clocks] {
  set edges {}
  foreach time [$clock waveform] {
    lappend edges [sta::time_sta_ui $time]
  }
  puts $out "clock [get_name $clock] $edges"
}
set file [open $::env(BLOCK_SDC)]
set written [read $file]
close $file
set references {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references $name 1
}
foreach name [dict keys $references] {
  set pin [get_pins $name]
  set arrivals {}
  foreach edge {rise fall} {
    foreach side {max min} {
      lappend arrivals [get_property $pin arrival_${side}_$edge]
    }
  }
  puts $out "reference $name $arrivals"
}

# worst slack and capacitance of every port
source scripts/port_slacks.tcl
set ports [get_ports -filter "direction == input || direction == output" *]
if {[info exists ::env(BLOCK_PORTS)]} {
  set ports [get_ports $::env(BLOCK_PORTS)]
}
write_port_slacks $out $ports
set scene [sta::cmd_scene]
foreach port $ports {
  set net [[[sta::get_port_pin $port] term] net]
  if {[get_property $port direction] eq "input" && $net ne "NULL"} {
    set capacitance [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
    puts $out [format "capacitance %s %.4f" [get_name $port] [sta::capacitance_sta_ui $capacitance]]
  }
}
close $out
