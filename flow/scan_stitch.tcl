set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set strip_width [expr {round(10.0 * $dbu)}]
set core_right [[$block getCoreArea] xMax]

# The clock of a flop is traced up through buffers, inverters and clock
# gates to the first cell that is none of these, which is the clock mux of
# its functional tree, or to a port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by functional tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend trees [clock_root $inst] $inst
  }
}

# Each tree is ordered along north-south strips, alternating in direction,
# from the east edge west. The smaller tree (the ring) goes first, so the
# chain that takes its end crosses to the core tree exactly once.
set sizes {}
dict for {root flops} $trees {
  lappend sizes [list [llength $flops] $root]
}
set order {}
foreach root [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}] {
  set keyed {}
  foreach inst [dict get $trees $root] {
    lassign [location $inst] x y
    set strip [expr {($core_right - $x) / $strip_width}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst $root]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $item 2 3]
  }
}

# split into balanced chains
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A bit that leaves one tree for the other passes a lockup latch clocked by
# the tree it leaves. DLLx1 is open while that clock is low, so the bit is
# held through the edge at which the next tree could still be late.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_file w]
set lockups 0

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }
  set previous_root ""
  set previous ""
  set position 0
  set flops 0
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach item [lindex $chains $chain] {
    lassign $item inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net [$latch findITerm Q] scan_lockup_${chain}_q]
      puts $report "  $position [$latch getName] [$latch_master getName] lockup"
      incr position
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$inst findITerm QN] scan_${chain}_$flops]
    puts $report "  $position [$inst getName] [[$inst getMaster] getName] $root"
    incr position
    incr flops
    set previous_root $root
    set previous $inst
  }
  if {[regexp {(^|\.)meta_q[^.]*$} [$previous getName]]} {
    utl::error FLW 401 "chain $chain ends on synchronizer stage [$previous getName]"
  }

  # scan_out is tied low in the netlist: walk back through any port buffer
  # to the tie cell and drive its loads from the last flop instead
  set out_net [$scan_out getNet]
  while {1} {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set out_net [[[$driver getInst] findITerm A] getNet]
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$out_net getBTerms] {
    lappend loads $bterm
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  if {$driver ne "" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out_net
  }

  puts $report "  end flops $flops inverting $flops"
}
close $report
global_connect
utl::info FLW 402 "[llength $order] scan flops stitched into $chain_count chains with $lockups lockup latches, order in $report_file"

# spare cells, placed once the chains stand so that they stay off them
source [file join [file dirname [info script]] spares.tcl]
