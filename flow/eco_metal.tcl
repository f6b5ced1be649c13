read_db $::env(ECO_METAL_INPUT)
set block [ord::get_db_block]
set work $::env(ECO_METAL_DIR)

# cells as released
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# patch rows of instance, pin and net
set rows {}
set handle [open $::env(ECO_METAL_PATCH)]
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend rows [split $line \t]
  }
}
close $handle

# A spare may be used only while every input is on its group's tie net and its
# output is open, and any other cell may only have an input moved to a new net.
set spares [dict create]
foreach row $rows {
  lassign $row name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 801 "eco: the patch names $name/$pin, which the layout lacks"
  }
  if {[regexp {^(spare_\w+?_\d+)_[a-z0-9]+$} $name -> group]} {
    dict set spares $name $group
  } elseif {![[$inst findITerm $pin] isInputSignal]} {
    utl::error FLW 802 "eco: $name/$pin is no input of a logic cell, and only spares may change their outputs"
  }
}
dict for {name group} $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || [$net getName] ne "${group}_low")} {
      utl::error FLW 803 "eco: $name is no free spare, pin [[$iterm getMTerm] getName] is in use"
    }
  }
}

# global routes follow the edits from here
# Without routing the connections alone are made, on a placed database for
# the equivalence check.
set route [expr {![info exists ::env(ECO_METAL_ROUTE)] || $::env(ECO_METAL_ROUTE)}]
if {$route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# reconnect
# The spares and their tie nets are held against repair, which also bars
# connecting them, so the hold is lifted for the edit and set again after it.
set held {}
dict for {name group} $spares {
  lappend held [$block findInst $name] [$block findNet ${group}_low]
}
foreach object $held {
  $object setDoNotTouch 0
}
set touched [dict create]
set created 0
foreach row $rows {
  lassign $row name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  $iterm connect $net
  dict set touched $net_name $net
}
foreach object $held {
  $object setDoNotTouch 1
}

# gates left without a load keep their inputs and place
set dead {}
dict for {name net} $touched {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
    lappend dead $driver
  }
}

# no cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
  dict unset cells_before $name
}
incr changed [dict size $cells_before]
if {$changed > 0} {
  utl::error FLW 804 "eco: $changed cells were added, removed, moved or resized"
}
puts "eco: [dict size $spares] spares connected, $created nets created, [dict size $touched] nets touched"
puts "eco: gates left without a load: [expr {[llength $dead] ? [join $dead {, }] : {none}}]"
if {!$route} {
  write_db $::env(ECO_METAL_OUTPUT)
  exit
}

# route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin without an access point, also on
# a net that the change did not touch. Such nets lose their wires and the route
# is run again.
set arguments [list -output_drc $work/route.drc -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend arguments -or_seed $::env(OR_SEED)
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$arguments} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error $message
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  puts "eco: DRT-1231 on attempt $attempt, [llength $nets] more nets routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# routing result
set drc [drt::detailed_route_num_drvs]
set opens [expr {[design_is_routed -verbose] ? 0 : 1}]
set antennas [check_antennas -report_file $work/route.antenna]
puts "eco: detailed route left $drc violations and $antennas antenna violations,\
      [expr {$opens ? "with" : "without"}] unrouted nets"
set summary [open $work/route.txt w]
puts $summary "spares [dict size $spares] nets [dict size $touched] dead [llength $dead] drc $drc antennas $antennas opens $opens"
close $summary
if {$drc > 0 || $opens || $antennas > 0} {
  utl::error FLW 805 "eco: routing after the change is not clean, see $work/route.drc"
}
write_db $::env(ECO_METAL_OUTPUT)
