set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc cell_kind {master} {
  set name [$master getName]
  if {![dict exists $::cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind repeater
    } elseif {$cell ne "" && [get_property $cell is_sequential] && ![string match ICG* $name]} {
      set kind register
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}
set ::cell_kinds [dict create]

# memory clock gates onto the register tree
# Each gate is driven from the input of the leaf buffer of the free tree
# nearest its macro pin, stands beside the pin and takes the size of that
# buffer, so that the macro clock arrives as it did through the buffer copy.
set icg_sizes {4 ICGx4_ASAP7_75t_L 5.33 ICGx5p33DC_ASAP7_75t_L 8 ICGx8DC_ASAP7_75t_L}
set leaves [dict create]
foreach item $::memory_gates {
  lassign $item macro_name pin_name gate_name root_name
  if {![dict exists $leaves $root_name]} {
    set found {}
    set queue [list [output_net [$block findInst $root_name]]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set kind [cell_kind [[$iterm getInst] getMaster]]
        if {$kind eq "repeater"} {
          lappend queue [output_net [$iterm getInst]]
        } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend found $net
      }
    }
    dict set leaves $root_name $found
  }

  set pin [[$block findInst $macro_name] findITerm $pin_name]
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $root_name] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "" || ![regexp {^BUFx} [[$best getMaster] getName]]} {
    utl::error FLW 524 "no leaf buffer of the free tree for $macro_name/$pin_name"
  }
  regexp {BUFx([0-9]+)} [[$best getMaster] getName] - drive
  set size [lindex $icg_sizes 1]
  foreach {strength master} $icg_sizes {
    if {$strength <= $drive} {
      set size $master
    }
  }

  set gate [$block findInst $gate_name]
  $gate swapMaster [[ord::get_db] findMaster $size]
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [[$best findITerm A] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  $pin connect $gated_net
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  utl::info FLW 525 [format "%s/%s behind %s (%s) beside leaf %s" $macro_name $pin_name $gate_name $size [[output_net $best] getName]]
}
set hold_net [$block findNet memory_gate_clock_hold]
if {$hold_net ne "NULL"} {
  if {[llength [$hold_net getITerms]] > 0} {
    utl::error FLW 526 "memory clock gates left off the tree: [lmap iterm [$hold_net getITerms] {[[$iterm getInst] getName]}]"
  }
  odb::dbNet_destroy $hold_net
}

# port buffers, constraints and repair as for every level
source [file join [file dirname [info script]] post_cts.tcl]
