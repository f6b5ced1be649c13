read_db $::env(ECO_METAL_INPUT)
set block [ord::get_db_block]
set work $::env(ECO_METAL_DIR)

# Without routing the connections alone are made, on a placed database for
# the equivalence check.
set route [expr {![info exists ::env(ECO_METAL_ROUTE)] || $::env(ECO_METAL_ROUTE)}]

# cells as released
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# patch rows of instance, pin, net and, for a clock pin, the root of its tree
set rows {}
set handle [open $::env(ECO_METAL_PATCH)]
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend rows [split $line \t]
  }
}
close $handle

# The placed database has no clock-gate copies and no leaf nets yet. A row of a
# copy is left out there, and a clock pin goes onto the net of its tree's root.
proc root_net {block root} {
  lassign [split $root /] name pin
  set iterm [[$block findInst $name] findITerm $pin]
  return [$iterm getNet]
}

set kept {}
set skipped 0
foreach row $rows {
  lassign $row name pin net root
  if {!$route && [$block findInst $name] eq "NULL" && [regexp {^(.*)_copy[0-9]+$} $name -> base]
      && [$block findInst $base] ne "NULL"} {
    incr skipped
    continue
  }
  if {!$route && $root ne "" && [$block findNet $net] eq "NULL"} {
    set net [[root_net $block $root] getName]
  }
  lappend kept [list $name $pin $net $root]
}
set rows $kept
if {$skipped > 0} {
  puts "eco: $skipped rows of clock-gate copies left out, which the database lacks"
}

# A spare may be used only while every input is on its group's tie net and its
# output is open, and any other cell may only have an input moved to a new net.
set spares [dict create]
foreach row $rows {
  lassign $row name pin net root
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

# A clock pin joins a leaf net of its register's tree, which must hang below
# the root through buffers alone and never behind a clock gate.
foreach row $rows {
  lassign $row name pin net_name root
  if {$root eq ""} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 806 "eco: the clock net $net_name of $name is not in the layout"
  }
  set top [root_net $block $root]
  set path {}
  while {$net ne $top} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
    if {$master eq "" || [llength $path] > 32 || ![regexp {^(BUF|INV)} [$master getName]]} {
      utl::error FLW 807 "eco: $net_name, the clock of $name, does not hang below $root through buffers alone"
    }
    lappend path [[$driver getInst] getName]
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  if {$route && [llength $path] == 0} {
    utl::error FLW 808 "eco: $name would be clocked from the root net of $root, not from a leaf"
  }
  puts "eco: $name/$pin on $net_name, [llength $path] buffers below $root"
}

# global routes follow the edits from here
if {$route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# reconnect
# The spares and their tie nets are held against repair, which also bars
# connecting them, so every hold on what the rows name is lifted for the edit
# and set again after it.
set held [dict create]
foreach row $rows {
  lassign $row name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  foreach object [list [$block findInst $name] [$iterm getNet] [$block findNet $net_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      dict set held $object 1
    }
  }
}
foreach object [dict keys $held] {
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
foreach object [dict keys $held] {
  $object setDoNotTouch 1
}

# Spare flops keep SE and SI on their tie net, so they stay off the scan chains
# and the released chains shift as before.
set flops 0
dict for {name group} $spares {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SE SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
      utl::error FLW 809 "eco: $name/$pin left its tie net, which would put the flop on a scan chain"
    }
  }
  incr flops
}
if {$flops > 0} {
  puts "eco: $flops spare flops connected by D, CLK and QN, with SE and SI left on their tie nets"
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
  # The equivalence check pairs registers by name first, so on this copy each spare flop takes
  # the name of the register it stands for, and a register that the changed synthesis named
  # otherwise takes that name.
  if {[info exists ::env(ECO_METAL_NAMES)]} {
    set handle [open $::env(ECO_METAL_NAMES)]
    set renamed 0
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      lassign [split $line \t] name new_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 810 "eco: $name, to be named $new_name, is not in the layout"
      }
      $inst rename $new_name
      incr renamed
    }
    close $handle
    puts "eco: $renamed cells take the names of the changed netlist's registers"
  }
  write_db $::env(ECO_METAL_OUTPUT)
  exit
}

# route the touched nets again
# A net keeps its non-default rule when its wires go, so a clock net is routed
# again under the rule it had.
set names [open $work/touched.txt w]
foreach net [dict values $touched] {
  set rule [$net getNonDefaultRule]
  puts $names "[$net getName] [$net getSigType] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $names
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
