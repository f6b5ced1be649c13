set mode $::env(ECO_MODE)
set work $::env(ECO_DIR)
set tag $::env(ECO_TAG)

# libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# wire values for the repair's estimates of new nets
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one set of extraction rules, so the same SPEF is read for each
# corner by name. Read once without a corner, it left fast-corner hold some
# picoseconds off.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

extract ${tag}_before

# constraints of the mode, with port budgets from the built tree
set ::clock_tree_built 1
if {$mode eq "shift" && [info exists ::env(ECO_SHIFT_SDC)] && $::env(ECO_SHIFT_SDC) ne ""} {
  read_sdc $::env(ECO_SHIFT_SDC)
} elseif {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc constraints/hpf_$mode.sdc
}
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
  puts "eco: extra constraints from $::env(ECO_EXTRA_SDC)"
  source $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# endpoints below zero slack, for one corner and side
proc misses {corner side} {
  set pins [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -slack_max 0 -scenes $corner \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
      dict set pins $name $slack
    }
  }
  return $pins
}

proc report_slack {when} {
  set total 0
  puts "eco: mode $::mode, $when"
  foreach corner $::env(CORNERS) {
    set line "eco:   $corner"
    foreach side {max min} check {setup hold} {
      set pins [misses $corner $side]
      set tns [tcl::mathop::+ 0 {*}[dict values $pins]]
      append line [format "  %s %.2f ps, %d violations, tns %.2f ps" $check [worst_slack -$side -scene $corner] \
                     [dict size $pins] $tns]
      incr total [dict size $pins]
      dict set ::violations $corner $side $pins
    }
    puts $line
  }
  return $total
}

set before [report_slack "before repair"]
set summary [open $work/$tag.txt w]
if {$before == 0} {
  puts "eco: no setup or hold violation in mode $mode at [join $::env(CORNERS) { and }], database unchanged"
  puts $summary "mode $mode before 0 unchanged"
  close $summary
  exit 0
}

# hold the spares
# Spare cells wait for logic changes, so repair must neither size nor remove them.
set_dont_use $::env(DONT_USE_CELLS)
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend spares $inst
  }
}

# cells and nets before the repair
remove_fillers
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# global routes follow the edits from here
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# setup, then hold
# This extraction and the sign-off one differ by a few picoseconds of hold in
# either direction (4.4 ps on the test clock tree in shift at SS), so repaired
# endpoints are taken past zero.
set setup_margin 5
set hold_margin 3
set setup_misses 0
set hold_misses 0
foreach corner $::env(CORNERS) {
  incr setup_misses [dict size [dict get $::violations $corner max]]
  incr hold_misses [dict size [dict get $::violations $corner min]]
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
}
if {$hold_misses > 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Hold repair can leave a few endpoints that it gives up on (RSZ-0064).
# Each gets a slow buffer of its own in front of the pin, and the rest are tried again.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_rounds 3
set hold_buffers 0
for {set round 1} {$round <= $hold_buffer_rounds} {incr round} {
  set left [dict create]
  foreach corner $::env(CORNERS) {
    set left [dict merge $left [misses $corner min]]
  }
  if {[dict size $left] == 0} {
    break
  }
  foreach name [dict keys $left] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold_buffer -net_name eco_hold_net
      incr hold_buffers
    }
  }
}

# legalize new and resized cells only
# Every other placed cell is locked, so that detailed placement cannot
# shift it and reroute its nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
set added 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
set names_after [dict create]
foreach inst [$block getInsts] {
  dict set names_after [$inst getName] 1
}
foreach name [dict keys $cells_before] {
  if {![dict exists $names_after $name]} {
    incr removed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach spare $spares {
  $spare setDoNotTouch 0
}
if {[dict size $touched] == 0} {
  puts "eco: the repair changed nothing, and $before violations stay in mode $mode"
  puts $summary "mode $mode before $before unrepaired"
  close $summary
  exit 0
}

# fill and supplies for the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin without an access point, also
# on a net that the repair did not touch. Those nets lose their wires too and
# the route is run again; where the message names no net, every signal net
# is routed again on its old guides.
proc route {} {
  set arguments [list -output_drc $::env(ECO_DIR)/$::tag.drc -verbose 1]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
      if {![catch {get_pins -quiet $word} pin] && [llength $pin] == 1} {
        lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
    }
    if {[llength $nets] == 0} {
      foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    puts "eco: DRT-1231 on attempt $attempt, [llength $nets] nets routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: detailed route still stops at DRT-1231 after three attempts"
}
route

# routing result
set drc [drt::detailed_route_num_drvs]
set opens [expr {[design_is_routed -verbose] ? 0 : 1}]
set antennas [check_antennas -report_file $work/$tag.antenna]
puts "eco: $added cells added ($hold_buffers hold buffers by hand), $resized resized, $removed removed,\
      [dict size $touched] nets routed again"
puts "eco: detailed route left $drc violations and $antennas antenna violations,\
      [expr {$opens ? "with" : "without"}] unrouted nets"

extract ${tag}_after
set left [report_slack "after repair"]

puts $summary "mode $mode before $before after $left added $added resized $resized removed $removed nets [dict size $touched] drc $drc antennas $antennas opens $opens"
close $summary
if {$drc > 0 || $opens || $antennas > 0} {
  utl::error FLW 701 "eco: routing after the repair is not clean, see $work/$tag.drc and $tag.antenna"
}
write_db $::env(ECO_OUTPUT)
