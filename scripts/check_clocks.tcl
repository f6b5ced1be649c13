set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 150.0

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
read_def $::env(CLOCK_DEF)

# parasitics
# Before routing the wires can only be estimated from placement, and that is said in the output.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
  read_spef $::env(CLOCK_SPEF)
  sta::set_path_divider /
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  puts "FAIL  no parasitics: set CLOCK_SPEF, or CLOCK_ESTIMATE=placement before routing"
  exit 1
}

# constraints
# SHIFT_SDC names the shift constraints of a later release
set sdc constraints/hpf_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc $::env(FUNC_SDC)
}
if {$mode eq "shift" && [info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  set sdc $::env(SHIFT_SDC)
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# A file of extra constraints can stand in for a layout fault, to see the check fail.
if {[info exists ::env(CLOCK_EXTRA)] && $::env(CLOCK_EXTRA) ne ""} {
  source $::env(CLOCK_EXTRA)
}

# In shift the pll is bypassed, so the tree is timed from the mux input that
# test_clk enters.
if {$mode eq "shift"} {
  set reference [get_pins u_core_clock_mux.u_mux/A2]
} else {
  set reference [get_pins u_pll/CLKOUT]
}

# Pin properties read a stale graph before the first timing update, and the
# timer then crashes, so the timing is brought up to date first.
report_worst_slack -max -digits 1
set reference_arrival [get_property $reference arrival_max_rise]

# sinks of both trees
# Each tree is walked from its root through the clock muxes, buffers,
# inverters and clock gates, so the wires to core_clk_out are checked for
# parasitics too. The FIFO's write clock has no check of its own in the
# macro's view, so SRAM clock pins are taken by their master. Any other load
# on a core clock net is listed and fails the check.
proc walk_tree {root} {
  set sinks {}
  set strays {}
  set bare_nets {}
  set net_count 0
  set gate_pins {}
  set nets [list [list [get_nets -of_objects $root] ""]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net gate
    incr net_count
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
      lappend bare_nets [get_full_name $net]
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [get_full_name $cell] eq "u_core_clock_mux.u_mux"} {
        set below $gate
        if {[string match ICG* $master]} {
          lappend gate_pins $load
          set below [get_full_name $cell]
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend nets [list [get_nets -of_objects $output] $below]
      } elseif {[get_property $load is_register_clock] || [string match fake* $master]} {
        lappend sinks [list $load $gate]
      } else {
        lappend strays $load
      }
    }
  }
  return [list $sinks $strays $bare_nets $net_count $gate_pins]
}

lassign [walk_tree [get_pins u_pll/CLKOUT]] core_entries strays bare_nets net_count core_gates
lassign [walk_tree [get_pins u_ring_clock_mux.u_mux/Y]] ring_entries - - - ring_gates
set sinks {}
foreach entry $core_entries {
  lappend sinks [lindex $entry 0]
}

# insertion
# It is read from late arrivals, with the 5% late derate of the constraints.
set latest -1e9
set earliest_early 1e9
set derated_arrivals {}
set unclocked 0
set sram_sinks 0
foreach sink $sinks {
  set arrival [get_property $sink arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
    incr unclocked
    continue
  }
  set insertion [expr {$arrival - $reference_arrival}]
  if {$insertion > $latest} {
    set latest $insertion
    set latest_sink [get_full_name $sink]
  }
  lappend derated_arrivals $insertion
  set early_insertion [expr {[get_property $sink arrival_min_rise] - $reference_arrival}]
  if {$early_insertion < $earliest_early} {
    set earliest_early $early_insertion
  }
  if {[string match fake* [get_property [get_cells -of_objects $sink] ref_name]]} {
    incr sram_sinks
  }
}
set sram_clocks 0
foreach macro [get_cells -filter "ref_name =~ fake*"] {
  incr sram_clocks [llength [get_pins -of_objects $macro -filter "name =~ *clk"]]
}
set port_latency [expr {[get_property [sta::get_port_pin [get_ports core_clk_out]] arrival_max_rise] - [get_property [get_pins u_pll/CLKOUT] arrival_max_rise]}]
set hold_slack [sta::worst_slack -min]

# skew without derates
# The skew target is read from late arrivals with no derate, so the derates
# are taken off here and the timer is brought up to date again.
unset_timing_derate
report_worst_slack -max -digits 1

# branch of each sink
proc branch {name master gate tree} {
  if {[string match fake* $master]} {
    return "SRAM clock pins"
  } elseif {[string match u_rbus_s* $gate]} {
    return "station gates [lindex [split $gate .] 0]"
  } elseif {[string match u_crossing_* $name]} {
    return "crossing [lindex [split $name .] 0]"
  } elseif {$tree eq "ring"} {
    return "ring tree"
  }
  return "register tree"
}

set arrivals [dict create]
set trees [dict create]
set objects [dict create]
set branches [dict create core {} ring {}]
set ring_unclocked 0
foreach tree {core ring} entries [list $core_entries $ring_entries] {
  foreach entry $entries {
    lassign $entry sink gate
    set name [get_full_name $sink]
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
      if {$tree eq "ring"} {
        incr ring_unclocked
      }
      continue
    }
    set cell [get_cells -of_objects $sink]
    set group [branch [get_full_name $cell] [get_property $cell ref_name] $gate $tree]
    dict set arrivals $name [expr {$arrival - $reference_arrival}]
    dict set trees $name $tree
    dict set objects $name $sink
    dict update branches $tree groups {
      dict lappend groups $group $name
    }
  }
}

proc spread {arrivals names} {
  set low 1e9
  set high -1e9
  foreach name $names {
    set arrival [dict get $arrivals $name]
    if {$arrival < $low} {
      set low $arrival
      set low_name $name
    }
    if {$arrival > $high} {
      set high $arrival
      set high_name $name
    }
  }
  return [list [expr {$high - $low}] $low $low_name $high $high_name]
}

set core_names [dict keys [dict filter $trees value core]]

# timed pairs
# For each capture pin the timer's startpoints of every data pin that has a
# setup or hold check from it are collected. Pairs on two trees are counted
# only in shift, where both run from test_clk; in func they are crossings,
# bounded without clock latency.
proc local_skew {captures arrivals trees mode} {
  set pairs 0
  set setup_skew -1e9
  set hold_skew -1e9
  set setup_pair ""
  set hold_pair ""
  foreach entry $captures {
    lassign $entry capture_pin capture_arrival tree
    set capture [get_full_name $capture_pin]
    set launches [dict create]
    foreach pin [get_pins -of_objects [get_cells -of_objects $capture_pin] -filter "direction == input"] {
      set roles {}
      foreach edge [get_timing_edges -to $pin] {
        if {[get_full_name [get_property $edge from_pin]] ne $capture} {
          continue
        }
        if {[regexp { (setup|hold)( |$)} [get_property $edge full_name] -> role]} {
          lappend roles $role
        }
      }
      set timed {}
      foreach role {setup hold} slack_property {slack_max slack_min} {
        set slack [get_property $pin $slack_property]
        if {$role in $roles && [string is double -strict $slack] && abs($slack) < 1e6} {
          lappend timed $role
        }
      }
      if {$timed eq {}} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {$launch eq $capture || ![dict exists $arrivals $launch]} {
          continue
        }
        if {$mode ne "shift" && [dict get $trees $launch] ne $tree} {
          continue
        }
        dict set launches $launch 1
        set difference [expr {$capture_arrival - [dict get $arrivals $launch]}]
        if {"setup" in $timed && -$difference > $setup_skew} {
          set setup_skew [expr {-$difference}]
          set setup_pair "$launch to $capture"
        }
        if {"hold" in $timed && $difference > $hold_skew} {
          set hold_skew $difference
          set hold_pair "$launch to $capture"
        }
      }
    }
    incr pairs [dict size $launches]
  }
  return [list $pairs $setup_skew $setup_pair $hold_skew $hold_pair]
}

set captures {}
dict for {name arrival} $arrivals {
  lappend captures [list [dict get $objects $name] $arrival [dict get $trees $name]]
}
lassign [local_skew $captures $arrivals $trees $mode] pairs setup_skew setup_pair hold_skew hold_pair

# Clock gates sit above their registers, so their enables are kept apart.
set gate_captures {}
foreach tree {core ring} pins [list $core_gates $ring_gates] {
  foreach pin $pins {
    lappend gate_captures [list $pin [expr {[get_property $pin arrival_max_rise] - $reference_arrival}] $tree]
  }
}
lassign [local_skew $gate_captures $arrivals $trees $mode] gate_pairs gate_setup_skew gate_setup_pair gate_hold_skew gate_hold_pair

# report
set failures 0
proc result {name value limit passed} {
  puts [format "%-5s %-40s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$passed} {
    incr ::failures
  }
}
puts "clocks $mode $corner, parasitics $parasitics, from [get_full_name $reference]"
puts "  [llength $sinks] sinks of the core tree, behind [llength $core_gates] clock gates or none, [llength $ring_entries] of the ring tree"
result sram_clock_pins_on_core_tree "$sram_sinks of $sram_clocks" "all" [expr {$sram_sinks == $sram_clocks && $sram_clocks > 0}]
result core_tree_sinks_clocked "[expr {[llength $sinks] - $unclocked}] of [llength $sinks]" "all" [expr {$unclocked == 0 && [llength $sinks] > 0}]
result core_tree_nets_with_parasitics "[expr {$net_count - [llength $bare_nets]}] of $net_count" "all" [expr {[llength $bare_nets] == 0}]
foreach net [lrange $bare_nets 0 9] {
  puts "      $net"
}
result core_tree_other_loads [llength $strays] 0 [expr {[llength $strays] == 0}]
foreach stray [lrange $strays 0 9] {
  puts "      [get_full_name $stray]"
}

# memory clock gates
# A level that gates its memories must drive every macro clock pin from a
# gate of its own, so each pin is listed with its gate and arrival.
if {[info exists ::env(CLOCK_MEMORY_GATES)] && [string is true -strict $::env(CLOCK_MEMORY_GATES)]} {
  set gated {}
  set ungated {}
  foreach entry $core_entries {
    set sink [lindex $entry 0]
    if {![string match fake* [get_property [get_cells -of_objects $sink] ref_name]]} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == input"]]
    set arrival [expr {[get_property $sink arrival_max_rise] - $reference_arrival}]
    set line [format "%s behind %s (%s), %.1f ps" [get_full_name $sink] [get_full_name $driver] [get_property $driver ref_name] $arrival]
    if {[string match ICG* [get_property $driver ref_name]] && $loads == 1} {
      lappend gated $line
    } else {
      lappend ungated $line
    }
  }
  result memory_clock_pins_behind_own_gate "[llength $gated] of $sram_clocks" "all" \
    [expr {[llength $ungated] == 0 && [llength $gated] == $sram_clocks && $sram_clocks > 0}]
  foreach line [concat $ungated $gated] {
    puts "      $line"
  }
}
result ring_tree_sinks_clocked "[expr {[llength $ring_entries] - $ring_unclocked}] of [llength $ring_entries]" "all" [expr {$ring_unclocked == 0 && [llength $ring_entries] > 0}]

if {$unclocked == 0 && [llength $sinks] > 0} {
  result insertion_max_ps [format %.1f $latest] "<= $insertion_limit" [expr {$latest <= $insertion_limit}]
  puts "      latest at $latest_sink"

  lassign [spread $arrivals $core_names] skew low low_name high high_name
  result skew_ps [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit}]
  puts "      late arrivals without derates, latest [format %.1f $high] ps at $high_name"
  puts "      earliest [format %.1f $low] ps at $low_name"
  set derated_spread [expr {[tcl::mathfunc::max {*}$derated_arrivals] - [tcl::mathfunc::min {*}$derated_arrivals]}]
  puts "      with the derates [format %.1f $derated_spread] ps of late arrivals, [format %.1f [expr {$latest - $earliest_early}]] ps from the earliest early to the latest late"

  puts [format "      %-34s %6s %10s %10s" branch sinks earliest latest]
  set shown [dict get $branches core]
  if {$mode eq "shift"} {
    set shown [dict merge $shown [dict get $branches ring]]
  }
  foreach group [lsort [dict keys $shown]] {
    lassign [spread $arrivals [dict get $shown $group]] - low - high
    puts [format "      %-34s %6d %10.1f %10.1f" $group [llength [dict get $shown $group]] $low $high]
  }

  if {$mode eq "shift" && $ring_unclocked == 0} {
    lassign [spread $arrivals [dict keys $arrivals]] skew low low_name high high_name
    puts [format "INFO  %-40s %-12s %s" shift_spread_both_trees_ps [format %.1f $skew] "no target"]
    puts "      latest [format %.1f $high] ps at $high_name"
    puts "      earliest [format %.1f $low] ps at $low_name"
  }
}

result timed_launch_capture_pairs $pairs "> 0" [expr {$pairs > 0}]
if {$pairs > 0} {
  puts [format "INFO  %-40s %-12s %s" local_skew_setup_ps [format %.1f $setup_skew] "launch later than capture"]
  puts "      $setup_pair"
  puts [format "INFO  %-40s %-12s %s" local_skew_hold_ps [format %.1f $hold_skew] "capture later than launch"]
  puts "      $hold_pair"
  puts [format "INFO  %-40s %-12s %s" worst_hold_slack_ps [format %.1f $hold_slack] "with the derates and uncertainty"]
}
if {$gate_pairs > 0} {
  puts [format "INFO  %-40s %-12s %s" gate_enable_skew_setup_ps [format %.1f $gate_setup_skew] "launch later than capture"]
  puts "      $gate_setup_pair"
  puts [format "INFO  %-40s %-12s %s" gate_enable_skew_hold_ps [format %.1f $gate_hold_skew] "capture later than launch"]
  puts "      $gate_hold_pair"
  puts "      $gate_pairs pairs into [llength $gate_captures] clock gates"
}
result core_clk_out_latency_ps [format %.1f $port_latency] "<= $port_limit" [expr {$port_latency <= $port_limit}]

puts "clocks $mode $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
