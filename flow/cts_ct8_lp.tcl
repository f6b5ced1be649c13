set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wire estimate
# Clock nets are routed on M4 to M7, so the tree is sized with M5's values
# in place of the platform's 51 ohm/um, which would overbuild it.
set_wire_rc -clock -layer M5

# memory clock gates
# Each memory's gate leaves its clock net and its macro pin leaves the gate,
# so that the tree builder sees neither. The gate waits on a net of its own
# until the tree stands, and then joins it beside its macro (post_cts_ct8_lp.tcl).
set ::memory_gates {}
set ::sram_clock_pins {}
set hold_net [odb::dbNet_create $block memory_gate_clock_hold]
foreach pin [get_pins -of_objects [get_cells -filter is_memory *] -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set macro_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 520 "$macro_name has no clock net"
  }
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    utl::error FLW 521 "$macro_name is not the only load of a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set root ""
  foreach driver [[$gate_clock getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set root [[$driver getInst] getName]
    }
  }
  lappend ::memory_gates [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] $root]
  $iterm disconnect
  $gate_clock disconnect
  $gate_clock connect $hold_net
}
utl::info FLW 522 "[llength $::memory_gates] memory clock gates taken off the tree"

# clock muxes
# The muxes are the first gates of the two trees. They keep their cells and
# their places, so that the tree builder neither copies nor moves them and
# repair keeps them LVT. The core mux stands at the south-west corner of the
# pll keep-out, next to CLKOUT.
set pll_keepout 5.0
set clock_muxes {}
foreach gate [get_cells -filter is_clock_gate *] {
  set net [[[sta::sta_to_db_inst $gate] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_muxes [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set fixed_cells {}
foreach mux [dict values $clock_muxes] {
  set near {}
  set pll ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        set pll $source
      } elseif {[$source findITerm A] ne "NULL" && [llength [[[$source findITerm A] getNet] getBTerms]] > 0} {
        lappend near $source
      }
    }
  }
  if {$pll ne ""} {
    set box [$pll getBBox]
    set x [expr {[$box xMin] - round($pll_keepout * $dbu) - [[$mux getMaster] getWidth]}]
    set y [expr {[$box yMin] - round($pll_keepout * $dbu) - [[$mux getMaster] getHeight]}]
    foreach inst [list $mux {*}$near] {
      $inst setLocation $x $y
    }
  }
  lappend fixed_cells $mux {*}$near
}

# register clock gates
# Each gate stays one cell at the middle of its registers, with the tree
# below it built for it, so that the whole of that tree stops with the gate.
# The x2 cell drives the root of that tree.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach gate [get_cells -filter is_clock_gate *] {
  set inst [sta::sta_to_db_inst $gate]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [[$inst findITerm CLK] getNet] eq $hold_net} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  $inst swapMaster $gate_master
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  utl::info FLW 523 "[$inst getName]: [llength $xs] registers on one gate"
}
global_connect
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $fixed_cells {$inst getName}]]
utl::info FLW 504 "clock muxes held: [lmap inst $fixed_cells {$inst getName}]"

# tree options
# The tree builder takes the cells of the tree from this list alone, and the
# stock options are repeated because CTS_ARGS replaces them.
set ::env(CTS_ARGS) [concat -buf_list [list $::env(CTS_BUF_LIST)] -sink_clustering_enable -repair_clock_nets \
  [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]]
