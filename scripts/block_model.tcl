set mode $::env(BLOCK_MODE)
source scripts/block_timing.tcl

# constraints of the mode
# Every port is timed here from zero delay at its own clock, so the port delays of the
# constraints only tell each port's clock. They are noted instead of set, because OpenSTA
# cannot take back an input delay with a reference pin. The board's driver and load are
# noted too and set only for the board's run at the end.
set port_clocks {}
proc note_port_clock {args} {
  set clock [lindex $args [lsearch -exact $args -clock]+1]
  foreach port [lindex $args end] {
    dict set ::port_clocks [get_name $port] $clock
  }
}
set board_drivers {}
set board_loads {}
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command sdc_$command
}
proc set_input_delay {args} { note_port_clock {*}$args }
proc set_output_delay {args} { note_port_clock {*}$args }
proc set_driving_cell {args} { lappend ::board_drivers $args }
proc set_load {args} {
  lappend ::board_loads $args
  sdc_set_load {*}$args
}
set sdc constraints/hpf_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc $::env(FUNC_SDC)
}
if {$mode eq "shift" && [info exists ::env(SHIFT_SDC)]} {
  set sdc $::env(SHIFT_SDC)
}
set ::clock_tree_built 1
source $sdc
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

read_parasitics

# The chip applies its own uncertainty.
set_clock_uncertainty 0 [all_clocks]

dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# ports
set signal_ports [get_ports -filter "direction == input || direction == output" *]
set clock_ports {}
set data_inputs {}
set data_outputs {}
foreach port $signal_ports {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    if {[get_property $port direction] eq "input"} {
      lappend clock_ports $port
    }
  } elseif {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}

set out [open $::env(BLOCK_OUT) w]
puts $out "corner $corner"
puts $out "mode $mode"
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "figure die_area [expr {[$die dx] * [$die dy] / pow([$block getDbUnitsPerMicron], 2)}]"

# table indices, in ps and fF
set transitions {5 20 80}
set clock_transitions {5 20 80}
set loads {1 5 20}
puts $out "index transition $transitions"
puts $out "index clock_transition $clock_transitions"
puts $out "index load $loads"

# pin capacitance from the routed netlist and its parasitics, late and early
set scene [sta::cmd_scene]
foreach port $signal_ports {
  set net [[[sta::get_port_pin $port] term] net]
  set capacitance {0.0 0.0}
  if {[get_property $port direction] eq "input" && $net ne "NULL"} {
    set capacitance {}
    foreach side {max min} {
      lappend capacitance [sta::capacitance_sta_ui [expr {[$net pin_capacitance $scene $side] + [$net wire_capacitance $scene $side]}]]
    }
  }
  set role [expr {[lsearch -exact $clock_ports $port] >= 0 ? "clock" : "data"}]
  puts $out [format "port %s %s %s %.4f %.4f" [get_name $port] [get_property $port direction] $role {*}$capacitance]
}

# forwarded clock
# The core clock starts at the pll output, and the model refers its ports to the
# core_clk_out pin, so every core_clk arc is shifted by that pin's mean latency.
set forwarded [sta::get_port_pin [get_ports core_clk_out]]
set_input_transition [lindex $clock_transitions 1] $clock_ports
set_input_transition [lindex $transitions 1] $data_inputs
set_load [lindex $loads 1] $data_outputs
read_parasitics
report_worst_slack -max -digits 1
set forwarded_late [get_property $forwarded arrival_max_rise]
set forwarded_early [get_property $forwarded arrival_min_rise]
set forwarded_latency [expr {($forwarded_late + $forwarded_early) / 2.0}]
puts $out "figure core_clk_out_latency_max $forwarded_late"
puts $out "figure core_clk_out_latency_min $forwarded_early"

# registers that the port budgets count from, and the spread of each tree
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated] || ![llength [all_registers -clock $name -clock_pins]]} {
    continue
  }
  set reference [lindex [at_mean_arrival $name] end]
  if {$reference eq $name} {
    continue
  }
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  puts $out "figure ${name}_register_latency [expr {($late + $early) / 2.0}]"
  set latest -1e9
  set earliest 1e9
  foreach pin [all_registers -clock $name -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  puts $out "figure ${name}_tree_max $latest"
  puts $out "figure ${name}_tree_min $earliest"
}

# what each port is timed against
# At the middle point of the tables the worst path of each port gives its clock, the kind of
# check and the constant that turns its slack into an arc: the capture edge for a clocked path,
# the bound for a path that the constraints bound by set_max_delay -ignore_clock_latency.
set measured [expr {[info exists ::env(BLOCK_PORTS)] ? [get_ports $::env(BLOCK_PORTS)] : $signal_ports}]
set timed {}
foreach port $measured {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  # path ends are freed by the next search, so each is read at once
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    continue
  }
  set slack [sta::time_sta_ui [$worst slack]]
  set arrival [sta::time_sta_ui [$worst data_arrival_time]]
  set bound [$worst is_path_delay]
  if {$direction eq "input"} {
    if {[$worst target_clk] eq "NULL"} {
      error "$name: its worst path ends at [get_full_name [$worst pin]], which no clock captures"
    }
    set clock [get_name [$worst target_clk]]
    set role [$worst check_role]
    set value [expr {$arrival + [sta::time_sta_ui [$worst margin]]}]
    if {!$bound} {
      set value [expr {$value - [sta::time_sta_ui [$worst target_clk_delay]]}]
    }
  } else {
    set clock [lindex [[[$worst path] start_path] tag] 3]
    set role delay
    set value [expr {$arrival - [sta::time_sta_ui [$worst source_clk_latency]]}]
  }
  if {$direction eq "input"} {
    set has_early [llength [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  } else {
    set has_early [llength [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  }
  set has_early [expr {$has_early > 0}]
  set shift 0.0
  if {$clock eq "core_clk" && !$bound} {
    set shift $forwarded_latency
  }
  set constant [expr {$slack + $value}]
  dict set timed $name [list $direction $clock $role $bound $constant $shift $has_early]
  puts $out [format "timed %s %s %s %s %s %.4f" $name $clock $role [expr {$bound ? "bound" : "clocked"}] \
    [expr {$has_early ? "early" : "late"}] $constant]
}

# arcs at every point of the tables
# Setup and delay are the constant less the slack; hold and the early delay are the slack
# itself, since both are checked at the launching edge. Core clock arcs then count from
# the core_clk_out pin.
foreach clock_transition $clock_transitions i {0 1 2} {
  foreach transition $transitions load $loads j {0 1 2} {
    set_input_transition $clock_transition $clock_ports
    set_input_transition $transition $data_inputs
    set_load $load $data_outputs
    read_parasitics
    report_worst_slack -max -digits 1
    dict for {name item} $timed {
      lassign $item direction clock role bound constant shift has_early
      set port [get_ports $name]
      set late {}
      set early {}
      foreach edge {rise fall} {
        set slack_max [get_property $port slack_max_$edge]
        set slack_min [get_property $port slack_min_$edge]
        if {$direction eq "input"} {
          lappend late [expr {$slack_max eq "INF" ? "-" : $constant - $slack_max + $shift}]
          lappend early [expr {$slack_min eq "INF" ? "-" : -$slack_min - $shift}]
        } else {
          lappend late [expr {$slack_max eq "INF" ? "-" : $constant - $slack_max - $shift}]
          lappend early [expr {$slack_min eq "INF" ? "-" : $slack_min - $shift}]
        }
      }
      if {$direction eq "input"} {
        puts $out "value $name $role $i $j $late"
        if {$has_early} {
          puts $out "value $name hold $i $j $early"
        }
      } else {
        puts $out "value $name delay_max $i $j $late"
        puts $out "value $name slew_max $i $j [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
        if {$has_early} {
          puts $out "value $name delay_min $i $j $early"
          puts $out "value $name slew_min $i $j [get_property $port slew_min_rise] [get_property $port slew_min_fall]"
        }
      }
    }
  }
}

# board's driver and load
# The chip's timer drives each input pin as the board's driver into the pin's capacitance
# lumped, while on the routed net the wire's resistance stands between them, which moves
# both the driver's delay and the edge at the first cell. The board's run times the routed
# nets behind the real driver, and the lumped run gives the driver's delay and edge as the
# chip's timer will compute them. Each arc at the board's point is the first less the second,
# and the writer moves its table onto that point.
foreach command $board_drivers {
  set_driving_cell {*}$command
}
foreach command $board_loads {
  set_load {*}$command
}
read_parasitics
report_worst_slack -max -digits 1
set board {}
dict for {name item} $timed {
  set port [get_ports $name]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set board $name $side $edge [get_property $port slack_${side}_$edge]
    }
  }
}

# the driver into the lumped pin, whose wires the lumped calculator times as zero
set_delay_calculator lumped_cap
read_parasitics
report_worst_slack -max -digits 1
set driver {}
foreach port [concat $data_inputs $clock_ports] {
  set name [get_name $port]
  set net [[[sta::get_port_pin $port] term] net]
  set loads {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_top_level_port] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  foreach side {max min} {
    set transitions {}
    foreach edge {rise fall} {
      set arrivals {}
      foreach pin $loads {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string match *INF $arrival]} {
          lappend arrivals $arrival
        }
      }
      dict set driver $name $side $edge [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] : "-"}]
      lappend transitions [get_property [sta::get_port_pin $port] slew_${side}_$edge]
    }
    puts $out "transition $name $side $transitions"
  }
}
foreach command $board_loads {
  foreach port [lindex $command end] {
    puts $out "load [get_name $port] [lindex $command end-1]"
  }
}

# arcs at the board's point
proc driver_delay {name side edge} {
  if {$name eq ""} {
    return 0.0
  }
  set delay [dict get $::driver $name $side $edge]
  if {$delay eq "-"} {
    error "$name: no $side $edge arrival behind the board's driver"
  }
  return $delay
}
set clock_port {}
foreach port $clock_ports {
  foreach clock [all_clocks] {
    if {[lsearch -exact [get_property $clock sources] [sta::get_port_pin $port]] >= 0} {
      dict set clock_port [get_name $clock] [get_name $port]
    }
  }
}
dict for {name item} $timed {
  lassign $item direction clock role bound constant shift has_early
  set clock_name [expr {!$bound && [dict exists $clock_port $clock] ? [dict get $clock_port $clock] : ""}]
  set late {}
  set early {}
  foreach edge {rise fall} {
    set slack_max [dict get $board $name max $edge]
    set slack_min [dict get $board $name min $edge]
    # a setup-like check takes the late data and the early clock, a hold the reverse
    if {$direction eq "input"} {
      lappend late [expr {$slack_max eq "INF" ? "-" : $constant - $slack_max + $shift
                          - [driver_delay $name max $edge] + [driver_delay $clock_name min rise]}]
      lappend early [expr {$slack_min eq "INF" ? "-" : -$slack_min - $shift
                           + [driver_delay $name min $edge] - [driver_delay $clock_name max rise]}]
    } else {
      lappend late [expr {$slack_max eq "INF" ? "-" : $constant - $slack_max - $shift - [driver_delay $clock_name max rise]}]
      lappend early [expr {$slack_min eq "INF" ? "-" : $slack_min - $shift - [driver_delay $clock_name min rise]}]
    }
  }
  if {$direction eq "input"} {
    puts $out "board $name $role $late"
    if {$has_early} {
      puts $out "board $name hold $early"
    }
  } else {
    puts $out "board $name delay_max $late"
    if {$has_early} {
      puts $out "board $name delay_min $early"
    }
  }
}
close $out
puts "model $mode $corner: [dict size $timed] ports timed, written to $::env(BLOCK_OUT)"
